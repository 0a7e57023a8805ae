# Top settings, 200 MHz grade
