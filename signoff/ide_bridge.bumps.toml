# Bumps on a 50 um lattice centred on the die, at x = 15.02, 65.02, 115.02, 165.02 and 215.02 um
# and y = 32.51 and 82.51 um. VDD and VSS alternate along both axes, with VDD at the south-west bump. Each bump
# feeds the M9 straps of its own rail under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 7.207, 32.510], ["M9", 13.457, 32.510], ["M9", 19.707, 32.510], ["M9", 57.207, 82.510],
    ["M9", 63.457, 82.510], ["M9", 69.707, 82.510], ["M9", 107.207, 32.510], ["M9", 113.457, 32.510],
    ["M9", 119.707, 32.510], ["M9", 157.207, 82.510], ["M9", 163.457, 82.510], ["M9", 169.707, 82.510],
    ["M9", 207.207, 32.510], ["M9", 213.457, 32.510], ["M9", 219.707, 32.510],
]
sources.VSS = [
    ["M9", 10.332, 82.510], ["M9", 16.582, 82.510], ["M9", 22.832, 82.510], ["M9", 60.332, 32.510],
    ["M9", 66.582, 32.510], ["M9", 72.832, 32.510], ["M9", 110.332, 82.510], ["M9", 116.582, 82.510],
    ["M9", 122.832, 82.510], ["M9", 160.332, 32.510], ["M9", 166.582, 32.510], ["M9", 172.832, 32.510],
    ["M9", 210.332, 82.510], ["M9", 216.582, 82.510], ["M9", 222.832, 82.510],
]
