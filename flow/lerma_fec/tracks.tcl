# ============================================================================
# tracks.tcl : routing tracks of the top level
# ============================================================================

# Metal1 to Metal5 follow the cells' grid, as in the partition. TopMetal1
# carries the top's signals across the bank rows, so its tracks keep the
# layer's own pitch of 3.28 um (1.64 um width and space). On the platform's
# 2.28 um tracks the global router would count tracks that no wire can use.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
