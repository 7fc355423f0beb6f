include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = track_quad
export VERILOG_FILES ?= $(filter-out %/deskew_top.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(WORK_HOME)/flow.sdc
export FLOW_SDC = $(WORK_HOME)/flow.sdc

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 7500
export SYNTH_HIERARCHICAL = 1
# The dropout sequencer and the track registers keep the flow's ABC script, and every other module is mapped
# for area. The script's sizing serves the sequencer's one-cycle path from the loop's integrator through the
# flywheel to the frame number, and the registers' paths from rst_trk_n, which has half a cycle, to clock gate
# enables high in the tree. The flow's script throughout placed the partition at 54.5%. Area mapping left the
# flywheel path 1.1 ns short at placement, and in the registers it left weak gates on long enable wires, which
# missed by 0.37 ns at sign-off.
export SYNTH_SCRIPT = $(FLOW_LIBRARY)/common/synth.tcl
export SYNTH_DELAY_MODULES = dropout_sequencer track_registers
export ABC_AREA_SCRIPT = $(FLOW_LIBRARY)/common/area_mapping.abc

# floorplan
export DIE_AREA = 0 0 640.32 1039.5
export CORE_AREA = 2.88 3.78 637.44 1035.72
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_LIBRARY)/track_quad/pins.tcl
export SCAN_DOMAINS = clk_trk:0,1,2 clk_fmt:3
export POST_FLOORPLAN_TCL = $(FLOW_LIBRARY)/common/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIBRARY)/track_quad/macros.tcl
export NORTH_CHANNEL = 40
export SRAM_CHANNEL = 50
# The channel scripts run in later stages, where the flow has dropped its floorplan variables, so the halo
# has a name of its own.
export SRAM_HALO = 10
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_LIBRARY)/track_quad/channels.tcl
export PDN_TCL = $(FLOW_LIBRARY)/track_quad/pdn.tcl
export SUPPLY_STRAP_OFFSET = 20.0

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIBRARY)/track_quad/interface.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/track_quad/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIBRARY)/common/post_detail_place.tcl
# The spare grid's pitch is set by the utilization budget of 52% within a point. Without spares the partition
# places at about 51.7%. Squares of 212 by 206 um give at most 15 groups (about 1,700 um2, 0.4 point), with every
# cell within about 148 um of every kind.
export SPARE_PITCH = 215
export SPARE_KEEPOUT = $(SRAM_HALO)
export SPARE_CELLS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_8 sg13g2_dlygate4sd3_1
export SPARE_FLOP = sg13g2_dfrbp_1
export SPARE_TIE = sg13g2_tielo

# clock tree
# Left to itself the tree builder made every buffer a buf_16, which took 44% of the partition's workload power.
# Its leaves and levels are buf_8 instead, with buf_16 at the root, and no dummy loads, which only burn power
# for a few picoseconds of balance. Leaves of buf_4 saved 1.1 mW more but widened the gap between the rise and
# fall arrival at the partition's registers from 0.062 to 0.114 ns, which narrows one phase of clk_trk.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list "sg13g2_buf_8 sg13g2_buf_16" \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load
# The flow's session holds both corners, and its reference pins for port delays sat 40 ps off a one-corner
# reading at the fast corner, so hold is repaired with 0.08 ns to spare.
export POST_CTS_TCL = $(FLOW_LIBRARY)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, which the flow's estimate lacks, and
# on the area-mapped writers' weak gates with long wires that cost up to 0.5 ns between the flow's final timing
# and sign-off, so repair keeps 0.4 ns of setup in hand, as at the top.
export SETUP_SLACK_MARGIN = 0.4

# routing
# Antennas are repaired at global route, and what detailed routing leaves is repaired after it. The flow's own
# repair at global route stopped the stage twice when its incremental route left one tile a track over
# capacity by the north pins, so the repair in global_route.tcl, global route itself and the repairs'
# incremental routes let such overflow through to detailed routing, which clears it. The partition with the
# sized clock tree left six tiles a track over, four by the north pins and two beside the SRAM column.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/common/incremental_overflow.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/track_quad/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_LIBRARY)/track_quad/detail_route.tcl

# views
# The partition's TopMetal1 holds only its supply straps, and the top routes between them.
export LEF_OPEN_LAYERS = TopMetal1
# The slow-corner view also gives the top's clock balance the mean register insertion from each clock pin, at
# transitions that span the 0.15 to 0.3 ns which the top's trunk gives those pins.
export VIEW_INSERTION_CLOCKS = clk_trk clk_fmt
export VIEW_INSERTION_TRANSITIONS = 0.05 0.10 0.15 0.20 0.25 0.30 0.40 0.50
