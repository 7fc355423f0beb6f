# stage stamps
# A stage keeps its results while the content of everything it reads is unchanged, whatever the file dates
# say. Its stamp in build/LEVEL/stamps lists the inputs of the stage and of every stage before it, each with
# its hash, so a change anywhere upstream reaches every later stage.
STAGES = synth floorplan place cts route eco finish abstract

previous.floorplan = synth
previous.place = floorplan
previous.cts = place
previous.route = cts
previous.eco = route
previous.finish = eco
previous.abstract = $(VIEW_STAGE:final=finish)

# kit and tools
KIT_FOLDER = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_FOLDER = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_FOLDER = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_VIEWS = $(KIT_FOLDER)/lef/sg13g2_tech.lef $(KIT_FOLDER)/lef/sg13g2_stdcell.lef \
  $(wildcard $(CELL_FOLDER)/lib/sg13g2_stdcell_*.lib) $(KIT_FOLDER)/config.mk $(KIT_FOLDER)/setRC.tcl \
  $(KIT_FOLDER)/cells_latch.v $(KIT_FOLDER)/cells_clkgate.v \
  $(SRAM_FOLDER)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(wildcard $(SRAM_FOLDER)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_*.lib)
FLOW_SCRIPTS = $(FLOW_HOME)/Makefile $(wildcard $(addprefix $(FLOW_HOME)/scripts/*.,tcl mk sh py script v))
KIT_LAYOUT = $(KIT_FOLDER)/gds/sg13g2_stdcell.gds $(SRAM_FOLDER)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
  $(KIT_FOLDER)/sg13g2.lyt $(FLOW_HOME)/util/def2stream.py

# The constraints source the sign-off command's own SDC procedures.
SIGNOFF_SDC = /opt/signoff/sdc.tcl

# Flow settings given on the make command line reach every ORFS call, so they count as synthesis inputs.
FLOW_VARIABLES = $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\):$$/\1/p' $(FLOW_HOME)/scripts/variables.yaml) \
  $(shell sed -n 's/^export \([A-Z][A-Z0-9_]*\).*/\1/p' flow/common/platform.mk flow/*/config.mk)
COMMAND_LINE = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
comma = ,
empty =
space = $(empty) $(empty)
FLOW_OVERRIDES = $(foreach name,$(filter-out NUM_CORES,$(filter $(FLOW_VARIABLES),$(COMMAND_LINE))), \
  $(name)=$(subst $(space),$(comma),$(strip $($(name)))))

# stage inputs
# inputs.STAGE holds files read at both levels, inputs.STAGE.LEVEL those of one level.
inputs.synth = constraints/$(1)/native.sdc constraints/$(1)/functional.sdc constraints/$(1)/common.sdc \
  $(SIGNOFF_SDC) flow/$(1)/config.mk flow/common/platform.mk flow/common/cell_count.tcl $(KIT_VIEWS) $(FLOW_SCRIPTS)
inputs.synth.track_quad = $(filter-out rtl/deskew_top.sv,$(sort $(wildcard rtl/*.sv))) flow/common/synth.tcl \
  flow/common/area_mapping.abc
inputs.synth.deskew_top = $(sort $(wildcard rtl/*.sv)) build/track_quad/views/track_quad.lef \
  $(foreach corner,slow typ fast,build/track_quad/views/track_quad_$(corner).lib)
tools.synth = yosys openroad
values.synth = $(FLOW_OVERRIDES)

inputs.floorplan = flow/common/tracks.tcl flow/common/fastroute.tcl flow/$(1)/pins.tcl \
  flow/common/post_floorplan.tcl flow/common/scan.tcl flow/$(1)/macros.tcl flow/common/halos.tcl \
  flow/common/rows.tcl flow/$(1)/pdn.tcl
inputs.floorplan.track_quad = flow/track_quad/channels.tcl flow/track_quad/channel_geometry.tcl
inputs.floorplan.deskew_top = flow/deskew_top/straps.tcl

inputs.place = flow/$(1)/post_global_place.tcl flow/common/post_global_place.tcl flow/common/scan.tcl flow/common/spares.tcl \
  flow/common/post_detail_place.tcl
inputs.place.track_quad = flow/track_quad/interface.tcl flow/track_quad/channel_geometry.tcl flow/track_quad/port_diodes.tcl
inputs.place.deskew_top = flow/deskew_top/port_buffers.tcl

inputs.cts = flow/common/post_cts.tcl flow/common/stray_clock_sinks.tcl flow/common/shift_mode.tcl constraints/$(1)/shift.sdc
inputs.cts.deskew_top = flow/deskew_top/post_cts.tcl flow/deskew_top/clock_balance.tcl flow/deskew_top/shift_reference.tcl \
  build/track_quad/views/track_quad_insertion.txt
values.cts = shift_mode=$(if $(filter $(1),$(SHIFT_MODE_LEVELS)),yes,no)

inputs.route = flow/common/fastroute.tcl flow/$(1)/global_route.tcl flow/$(1)/detail_route.tcl \
  flow/common/pin_diodes.tcl flow/$(1)/diode_pins.tcl
inputs.route.track_quad = flow/common/incremental_overflow.tcl flow/track_quad/port_diodes.tcl
inputs.route.deskew_top = flow/deskew_top/route_timing.tcl

inputs.eco = flow/common/eco.tcl flow/common/eco_loads.tcl flow/common/eco_find.tcl flow/common/eco_find_shift.tcl \
  flow/common/eco_hold.tcl flow/common/eco_sizing.tcl flow/common/eco_sizing_apply.tcl flow/common/pin_diodes.tcl flow/$(1)/diode_pins.tcl \
  flow/$(1)/eco.tcl

inputs.finish = $(KIT_LAYOUT)
inputs.finish.deskew_top = flow/deskew_top/route_timing.tcl build/track_quad/final/track_quad.gds flow/common/gds_shell.py
tools.finish = klayout

inputs.abstract = flow/common/views.tcl flow/common/abstract.tcl
values.abstract = view_source=$(VIEW_SOURCE) corners=slow,typ,fast

# stage results
# These are touched in their own order when the stage is kept, and removed when it runs again.
RESULT_FOLDER = build/$(1)/results/ihp-sg13g2/$(1)/base
LOG_FOLDER = build/$(1)/logs/ihp-sg13g2/$(1)/base
REPORT_FOLDER = build/$(1)/reports/ihp-sg13g2/$(1)/base

results.synth = $(addprefix $(RESULT_FOLDER)/,1_* clock_period.txt mem*.json) $(LOG_FOLDER)/1_* $(LOG_FOLDER)/cell_count.log \
  $(REPORT_FOLDER)/synth_* $(REPORT_FOLDER)/cell_count_1_synth.txt
results.floorplan = $(RESULT_FOLDER)/2_* $(LOG_FOLDER)/2_* $(REPORT_FOLDER)/2_*
results.place = $(RESULT_FOLDER)/3_* $(LOG_FOLDER)/3_* $(REPORT_FOLDER)/3_* $(REPORT_FOLDER)/scan_chains.txt
results.cts = $(RESULT_FOLDER)/4_* $(LOG_FOLDER)/4_* $(REPORT_FOLDER)/4_* $(REPORT_FOLDER)/cts_*
results.route = $(addprefix $(RESULT_FOLDER)/,5_1_* 5_2_* 5_3_* 5_route.* route.guide) $(addprefix $(LOG_FOLDER)/,5_1_* 5_2_* 5_3_*) \
  $(addprefix $(REPORT_FOLDER)/,5_* congestion* grt_antennas.log drt_antennas.log timing_*_route.txt)
results.eco = $(RESULT_FOLDER)/5_route.odb $(LOG_FOLDER)/5_4_*
results.finish = $(RESULT_FOLDER)/6_* $(LOG_FOLDER)/6_* $(REPORT_FOLDER)/6_* $(REPORT_FOLDER)/final_* \
  build/$(1)/final/$(1).* build/$(1)/synth/$(1).v
results.abstract = build/$(1)/views/$(1)* $(LOG_FOLDER)/views_*

# A kept stage must still have these.
products.synth = $(addprefix $(RESULT_FOLDER)/,1_2_yosys.v 1_synth.odb 1_synth.sdc)
products.floorplan = $(addprefix $(RESULT_FOLDER)/,2_floorplan.odb 2_floorplan.sdc)
products.place = $(addprefix $(RESULT_FOLDER)/,3_place.odb 3_place.sdc)
products.cts = $(addprefix $(RESULT_FOLDER)/,4_cts.odb 4_cts.sdc)
products.route = $(addprefix $(RESULT_FOLDER)/,5_route.odb 5_route.sdc)
products.eco = $(RESULT_FOLDER)/5_route.odb $(LOG_FOLDER)/5_4_eco.log
products.finish = $(addprefix $(RESULT_FOLDER)/,6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.gds) \
  $(LOG_FOLDER)/6_report.log build/$(1)/final/$(1).odb build/$(1)/final/$(1).gds build/$(1)/synth/$(1).v
products.abstract = build/$(1)/views/$(1).lef $(foreach corner,slow typ fast,build/$(1)/views/$(1)_$(corner).lib) \
  $(if $(filter track_quad,$(1)),build/$(1)/views/$(1)_insertion.txt)

# stamp commands
# Every stage target exports its own entries, results, products and later results to scripts/stamp.sh.
LEVELS = track_quad deskew_top
target.synth = synth
target.floorplan = floorplan
target.place = place
target.cts = cts
target.route = route
target.eco = eco
target.finish = final
target.abstract = abstract

stage_entries = stage:$(2) $(addprefix file:,$(call inputs.$(2),$(1)) $(call inputs.$(2).$(1),$(1))) \
  $(addprefix tool:,$(tools.$(2))) $(addprefix value:,$(call values.$(2),$(1)))
stamp_entries = $(if $(previous.$(2)),$(call stamp_entries,$(1),$(previous.$(2)))) $(call stage_entries,$(1),$(2))
stages_after = $(if $(filter $(1),$(firstword $(2))),$(wordlist 2,99,$(2)),$(call stages_after,$(1),$(wordlist 2,99,$(2))))
stamp_later = $(foreach stage,$(call stages_after,$(2),$(STAGES)),$(call results.$(stage),$(1)) build/$(1)/stamps/$(stage))

define stamp_variables
$(target.$(2))-$(1): private export STAMP_ENTRIES = $$(strip $$(call stamp_entries,$(1),$(2)))
$(target.$(2))-$(1): private export STAMP_RESULTS = $$(strip $$(call results.$(2),$(1)))
$(target.$(2))-$(1): private export STAMP_PRODUCTS = $$(strip $$(call products.$(2),$(1)))
$(target.$(2))-$(1): private export STAMP_LATER = $$(strip $$(call stamp_later,$(1),$(2)))
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stamp_variables,$(level),$(stage)))))

# A build made before stamps existed is taken as built from the checkout as it stands.
adopt-%:
	@$(foreach stage,$(STAGES),STAMP_ENTRIES='$(strip $(call stamp_entries,$*,$(stage)))' \
	  STAMP_PRODUCTS='$(strip $(call products.$(stage),$*))' scripts/stamp.sh adopt $* $(stage) &&) true
