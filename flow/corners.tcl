# Slow and fast corners in one session, for the tree and the repairs after it: setup is
# repaired at SS and hold at both.

define_corners slow fast
foreach library_corner {slow fast} {
    set ::env(CORNER) $library_corner
    set library_corner [list -corner $library_corner]
    source flow/libraries.tcl
}
unset ::env(CORNER) library_corner
