# Lane settings, 200 MHz grade
