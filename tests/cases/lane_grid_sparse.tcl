# Lane grid of the first placement: M5 straps at the M6 pitch, none at row ends

set m5_strap_pitch 5.4
set m5_edge_straps 0
