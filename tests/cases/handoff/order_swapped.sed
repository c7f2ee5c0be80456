# The first two pins of the list in each other's place
2{h;d}
3G
