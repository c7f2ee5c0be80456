# The first pin's first rectangle stretched to x = 0
0,/^ *RECT /s/RECT  *[0-9.]* /RECT  0 /
