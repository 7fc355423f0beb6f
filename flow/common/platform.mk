export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_LIBRARY = $(PROJECT_DIR)/flow
export PLATFORM = ihp-sg13g2
export PDK_ROOT ?= /opt/pdk

# sram views
export SRAM_MASTER = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS += $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS += $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds
SRAM_SLOW_LIB = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
SRAM_FAST_LIB = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
SRAM_TYP_LIB = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# corners
# Every timing step reads the cells' Liberty from the PDK (revision 0.1.4), where the chip is timed. The flow
# platform's copy is the older 0.1.3, without the input capacitance ranges. The platform's LEF and GDS are kept.
# Synthesis maps against the slow corner, and repair sees slow and fast together.
export CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS ?= slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB) $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIB) $(BLOCK_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export MAKE_TRACKS = $(FLOW_LIBRARY)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIBRARY)/common/fastroute.tcl
export TAPCELL_TCL = $(FLOW_LIBRARY)/common/rows.tcl

# scan
# A synchronizer's first stage stays out of scan, so that no chain ends on it.
export SCAN_EXCLUDE = */stage1*

# The partitions' TopMetal1 straps and the top's share this pitch.
export SUPPLY_STRAP_PITCH = 60.0

# placement
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, so repair keeps that much margin
# under the Liberty limits.
export CAP_MARGIN = 15
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The kit's fanout limit of 8 holds on the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Registers that the tree hangs on an upper-level buffer this far away (um) get a leaf buffer of their own.
export STRAY_SINK_REACH = 200

# Tie cells within 20 um of each other share one after detailed placement.
export TIE_SHARE_REACH = 20

# Timing repair keeps every buffer, because its buffer removal took the port buffers off three scan outputs,
# and every port must keep one.
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 0.03

# routing
# Fill only: decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# eco
# The ECO's detailed route is pinned to four threads, so that a rebuild routes it the same way. Loads are
# repaired again on extracted wires with 15% in hand, a little over the 12% that sign-off adds to the
# extracted capacitance at the slow corner.
export ECO_ROUTE_THREADS = 4
export ECO_CAP_MARGIN = 15
export ECO_LOAD_BUFFER = sg13g2_buf_8
# Endpoints within 30 ps of a hold miss at the fast corner get a delay cell where setup keeps 1 ns in hand.
export ECO_HOLD_MARGIN = 0.03
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
export ECO_HOLD_SETUP_ROOM = 1.0

# reports
export SKIP_REPORT_METRICS ?= 0
