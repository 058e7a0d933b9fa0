# Routing tracks

# Put Metal1 to Metal5 on the cell grid, 0.48 um across and 0.42 um up. The kit's own
# tracks miss the cell pins, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Put TopMetal1 at its width plus spacing (1.64 + 1.64 um). The kit's pitch of 2.28 um lets
# global routing count 1.44 times the wires that fit, and the detailed router then left
# spacing markers and shorts on TopMetal1 where nets cross the read buffer SRAMs.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
