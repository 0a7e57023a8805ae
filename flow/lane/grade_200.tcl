# Lane settings, 200 MHz grade

# Scan
# Each scan input is buffered at its pin rather than at its chain head, so the pin's capacitance in the
# lane's timing view is one buffer input and not the wire across the lane.
set scan_input_buffer_at_pin 1
