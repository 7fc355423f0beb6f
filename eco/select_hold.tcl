# clock select hold: the unit that the release 1.2 change adds to the routed release 1.1 top
set eco_unit u_select_hold

# The ring's new output is the next state of its clock select register, which the database holds at that
# register's data pin.
set eco_anchor(clock_select_next) {u_register_ring/clock_select D}

# The unit's registers join the clk_ring tree at its nearest leaves, within the tree's fanout limit of 8.
set eco_clock(clock_ring) {u_scan_mux_ring/u_cell X}
set eco_clock_fanout 8

# The unit stands beside the register that it follows, inside the clk_ring tree's reach.
set eco_place_near u_register_ring/clock_select

# A new branch longer than this many um gets a buffer beside its driver.
set eco_branch_reach 200
