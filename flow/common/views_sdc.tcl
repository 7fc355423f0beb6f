set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

# Every corner is loaded, so that each port's reference register is the one nearest the mean arrival at all three.
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_ODB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# The mode's own constraints, with the clock tree built and without the flow's settings, written out by the timer
# so that the file reads nothing else.
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)/$mode.sdc
write_sdc -digits 4 $views/${design}_$mode.sdc
