# Release 1.5's metal-only ECO of the top. The Makefile does not include this file: it runs at commit 977a123,
# where `make eco-final` builds it.
# metal-only ECO of the routed top
# The release 1.5 change is kept as a patch in eco/, applied to a copy of the RTL and the testbench, so that the
# design's own files still build the base. The patched RTL is synthesized in a flow variant of its own, and the
# changed unit's connections are made on a copy of the base's routed top with its own cells and spares alone
# (doc/spares.rst). The variant is then extracted and written to GDS.
ECO_VARIANT = clock_start
# The testbench's patch is kept apart, so that a change of the bench alone leaves the layout's stamps current.
ECO_RTL_PATCHES = eco/clock_start.patch
ECO_PATCHES = $(ECO_RTL_PATCHES) $(wildcard eco/clock_start_bench.patch)
ECO_SOURCE = build/eco/src
ECO_UNIT = u_clock_mux
# The select hold is synthesized logic, whose cell names change with every synthesis, so it is compared by function.
ECO_LOGIC_UNITS = u_select_hold
ECO_RESULTS = build/deskew_top/results/ihp-sg13g2/deskew_top/$(ECO_VARIANT)
ECO_LOGS = build/deskew_top/logs/ihp-sg13g2/deskew_top/$(ECO_VARIANT)
ECO_REPORTS = build/deskew_top/reports/ihp-sg13g2/deskew_top/$(ECO_VARIANT)
ECO_FINAL = build/deskew_top_eco
ECO_ORFS = $(call ORFS,deskew_top) FLOW_VARIANT=$(ECO_VARIANT) \
  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv))"
ECO_LIBERTY = $(CELL_FOLDER)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACRO_LIBERTY = $(SRAM_FOLDER)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
  build/track_quad/views/track_quad_typ.lib

.PHONY: eco-source eco-synth eco-metal eco-final eco-adopt

# The copy is made afresh on every call and replaces the last one only where it differs, so that runs reading the
# last one beside it are not disturbed. The stages after it stamp the files that it is made from.
eco-source:
	mkdir -p build/eco
	copy=$$(mktemp -d build/eco/src.XXXXXX) && cp -r rtl tb $$copy/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	  sed 's#"$(ECO_SOURCE)/#"#' designs/deskew_top_eco.json > $$copy/design.json && \
	  if diff -rq $$copy $(ECO_SOURCE) > /dev/null 2>&1; then rm -rf $$copy; \
	  else rm -rf $(ECO_SOURCE) && mv $$copy $(ECO_SOURCE); fi

# stage stamps, as mk/stamps.mk keeps them for the flow's own stages
eco_inputs.synth = $(ECO_RTL_PATCHES) $(sort $(wildcard rtl/*.sv)) \
  $(wildcard constraints/deskew_top/*.sdc) flow/deskew_top/config.mk flow/common/platform.mk \
  $(KIT_VIEWS) $(FLOW_SCRIPTS) build/track_quad/views/track_quad.lef \
  $(foreach corner,slow typ fast,build/track_quad/views/track_quad_$(corner).lib)
eco_inputs.metal = build/deskew_top/final/deskew_top.odb build/deskew_top/synth/deskew_top.v \
  flow/common/eco_metal.py flow/common/eco_metal.tcl scripts/netlist.py scripts/liberty_models.py
eco_inputs.final = $(KIT_LAYOUT) $(call inputs.finish.deskew_top)
eco_entries.synth = stage:eco_synth $(addprefix file:,$(eco_inputs.synth)) tool:yosys tool:openroad
eco_entries.metal = $(eco_entries.synth) stage:eco_metal $(addprefix file:,$(eco_inputs.metal)) tool:openroad
eco_entries.final = $(eco_entries.metal) stage:eco_final $(addprefix file:,$(eco_inputs.final)) tool:klayout
eco_results.synth = $(ECO_RESULTS)/1_* $(ECO_RESULTS)/clock_period.txt $(ECO_RESULTS)/mem*.json $(ECO_LOGS)/1_* \
  $(ECO_FINAL)/synth/deskew_top.v
eco_results.metal = $(ECO_RESULTS)/6_start.* $(ECO_RESULTS)/metal_eco.tcl $(ECO_RESULTS)/6_1_fill.* \
  $(ECO_LOGS)/6_0_metal_eco.log $(ECO_REPORTS)/metal_eco*
eco_results.final = $(ECO_RESULTS)/6_final.* $(ECO_LOGS)/6_* $(ECO_REPORTS)/6_* $(ECO_FINAL)/final/deskew_top.*
eco_products.synth = $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.sdc $(ECO_FINAL)/synth/deskew_top.v
eco_products.metal = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_REPORTS)/metal_eco.txt
eco_products.final = $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/final/deskew_top.odb $(ECO_FINAL)/final/deskew_top.gds
eco_later.synth = $(eco_results.metal) $(eco_later.metal) build/deskew_top/stamps/eco_metal
eco_later.metal = $(eco_results.final) build/deskew_top/stamps/eco_final
eco_later.final =

define eco_stamp_variables
eco-$(1): private export STAMP_ENTRIES = $$(strip $$(eco_entries.$(1)))
eco-$(1): private export STAMP_RESULTS = $$(strip $$(eco_results.$(1)))
eco-$(1): private export STAMP_PRODUCTS = $$(strip $$(eco_products.$(1)))
eco-$(1): private export STAMP_LATER = $$(strip $$(eco_later.$(1)))
endef
$(foreach stage,synth metal final,$(eval $(call eco_stamp_variables,$(stage))))

eco-synth: eco-source build/track_quad/views/track_quad.lef
	scripts/stamp.sh current deskew_top eco_synth || { test $$? = 1 && \
	  $(ECO_ORFS) synth && \
	  mkdir -p $(ECO_FINAL)/synth && cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_FINAL)/synth/deskew_top.v && \
	  scripts/stamp.sh done deskew_top eco_synth; }

# The start is the base top that final-deskew_top builds from this checkout's unchanged design files, and the
# comparison is with the synthesis that it was built from.
eco-metal: eco-synth final-deskew_top
	scripts/stamp.sh current deskew_top eco_metal || { test $$? = 1 && \
	  mkdir -p $(ECO_RESULTS) && \
	  $(PYTHON_EXE) flow/common/eco_metal.py build/deskew_top/synth/deskew_top.v $(ECO_RESULTS)/1_2_yosys.v \
	    --top deskew_top --unit $(ECO_UNIT) $(addprefix --logic-unit ,$(ECO_LOGIC_UNITS)) --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	    --write $(ECO_RESULTS)/metal_eco.tcl && \
	  cp build/deskew_top/final/deskew_top.odb $(ECO_RESULTS)/6_start.odb && \
	  cp $(call RESULTS,deskew_top)/6_final.sdc $(ECO_RESULTS)/6_start.sdc && \
	  $(ECO_ORFS) ECO_EDITS=$(CURDIR)/$(ECO_RESULTS)/metal_eco.tcl \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_metal_eco run && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && \
	  scripts/stamp.sh done deskew_top eco_metal; }

# Extraction, the final report and the GDS. The flow's do- targets run one step each and never rebuild the
# earlier stages, which the variant never had.
eco-final: eco-metal
	scripts/stamp.sh current deskew_top eco_final || { test $$? = 1 && \
	  $(PARTITION_SHELL) && \
	  $(ECO_ORFS) do-6_report && $(ECO_ORFS) do-gds && \
	  mkdir -p $(ECO_FINAL)/final && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/final/deskew_top.odb && \
	  cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/final/deskew_top.gds && \
	  scripts/stamp.sh done deskew_top eco_final; }

# A build made before the stamps' entries last changed is taken as built from the checkout as it stands.
eco-adopt:
	@$(foreach stage,synth metal final,STAMP_ENTRIES='$(strip $(eco_entries.$(stage)))' \
	  STAMP_PRODUCTS='$(strip $(eco_products.$(stage)))' scripts/stamp.sh adopt deskew_top eco_$(stage) &&) true
