# Repair hooks of the ECO stage

# Repair setup with every cell where it stands: no cell moves, no cone of logic rebuilt, and the clock tree left
# as it is, so that an ECO keeps its start cells in place
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_remap -skip_last_gasp
}
