include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = deskew_top
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(WORK_HOME)/flow.sdc
export FLOW_SDC = $(WORK_HOME)/flow.sdc

# partition views
PARTITION_VIEWS = $(PROJECT_DIR)/build/track_quad/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/track_quad.lef
export BLOCK_SLOW_LIBS = $(PARTITION_VIEWS)/track_quad_slow.lib
export BLOCK_FAST_LIBS = $(PARTITION_VIEWS)/track_quad_fast.lib
export BLOCK_TYP_LIBS = $(PARTITION_VIEWS)/track_quad_typ.lib
export ADDITIONAL_LIBS = $(BLOCK_SLOW_LIBS)
# The merge reads the partition's shell, whose kit cells are empty and whose other cells carry its name, so
# that every cell of the top's GDS is defined once.
export ADDITIONAL_GDS += $(PROJECT_DIR)/build/track_quad/final/track_quad_shell.gds

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 7500
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = track_quad

# floorplan
# The outline is twice as wide as tall. Partitions stand 660 um apart, eleven supply strap pitches, which leaves
# channels of 19.68 um between them. They stand five rows above the core's south edge, so that the halo leaves
# two rows for the 384 detector port buffers.
export DIE_AREA = 0 0 2880.0 1440.18
export CORE_AREA = 2.88 3.78 2877.12 1436.4
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_LIBRARY)/deskew_top/pins.tcl
export SCAN_DOMAINS = clock_trk:16 clock_fmt:17 clock_ring:18
# The clock select hold stays off the chains like the clock mux that it drives.
export SCAN_EXCLUDE += u_select_hold/*
export POST_FLOORPLAN_TCL = $(FLOW_LIBRARY)/common/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIBRARY)/deskew_top/macros.tcl
export PARTITION_WEST = 48.96
export PARTITION_PITCH = 660.0
export PARTITION_SOUTH = 18.9
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(FLOW_LIBRARY)/common/halos.tcl
export PDN_TCL = $(FLOW_LIBRARY)/deskew_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_LIBRARY)/deskew_top/straps.tcl

# placement
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, which the flow's estimate lacks.
# On the estimator's millimetre nets that cost 0.38 ns between the flow's global route and sign-off, so repair
# keeps 0.4 ns of setup and a fifth of the slew limit in hand.
export PLACE_DENSITY = 0.50
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.4
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/deskew_top/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIBRARY)/common/post_detail_place.tcl
# Spare groups stand 160 um apart over the strips and regions around the partitions, as in the partition. One
# more group, with two flops, a clock buffer of the trunks' size and a second delay cell, stands in the row
# below the clock mux and the select hold, whose cells the grid cannot reach within a few um.
export SPARE_PITCH = 160
export SPARE_KEEPOUT = 10
export SPARE_CELLS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_8 sg13g2_dlygate4sd3_1
export SPARE_FLOP = sg13g2_dfrbp_1
export SPARE_TIE = sg13g2_tielo
export SPARE_ANCHOR = u_clock_mux/*
export SPARE_ANCHOR_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_8 \
  sg13g2_buf_16 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dfrbp_1 sg13g2_dfrbp_1

# clock tree
# Hold is repaired with 0.12 ns of margin, since the flow's two-corner session reads fast-corner hold up to
# 0.09 ns apart from sign-off's one-corner reading of the routed top (ring_out_data[0]).
export POST_CTS_TCL = $(FLOW_LIBRARY)/deskew_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.12
export SCAN_CLOCK_DELAY_CELLS = 3

# clock balance across the levels
# After the tree, each clock mux gate takes its pad clock through a pair of inverters beside it, each stage of
# the tree builder's delay line ahead of clk_trk's top registers becomes a pair of inverters, top leaves
# whose registers all arrive more than 0.35 ns before the latest top register get one buffer ahead of their
# leaf buffer, in up to three rounds, and the partitions' clock pins get trunks of their own that bring the
# partitions' mean register arrival to the top's. The partition's mean insertion from its clock pins is read
# from its views, where its slow-corner session on the routed partition writes it. The trunk stands 15 um
# above the partitions' pins, clear of their halos.
export CLOCK_BALANCE_TCL = $(FLOW_LIBRARY)/deskew_top/clock_balance.tcl
export MUX_INPUT_INVERTER = sg13g2_inv_4
export DELAY_LINE_INVERTER = sg13g2_inv_8
export LIFT_MARGIN = 0.35
export LIFT_ROUNDS = 3
export PARTITION_INSERTION = $(PARTITION_VIEWS)/track_quad_insertion.txt
export TRUNK_BUFFER = sg13g2_buf_16
export TRUNK_HEIGHT = 15
export TRUNK_MAX_DELAY_STAGES = 12
export TRUNK_STAGE_TOLERANCE = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/deskew_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/deskew_top/route_timing.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_LIBRARY)/deskew_top/detail_route.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_LIBRARY)/deskew_top/route_timing.tcl

# eco
# Leaf clusters are split where a sink lies more than 300 um from its leaf buffer.
export ECO_LEAF_REACH = 300
