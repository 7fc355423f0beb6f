# functional ECO of the routed top
# The release 1.2 change is kept as a patch in eco/, applied to a copy of the RTL and constraints, so that the
# frozen design's own files still rebuild the release 1.1 database. The patched RTL is synthesized in a flow
# variant of its own, its changed unit is imported into the routed release 1.1 top (eco/select_hold.tcl), the
# ECO stage's repairs run again, and the variant is finished to GDS.
ECO_VARIANT = select_hold
ECO_PATCHES = eco/select_hold.patch
ECO_SOURCE = build/eco/src
ECO_UNIT = u_select_hold
ECO_MAP = eco/select_hold.tcl
ECO_RESULTS = build/deskew_top/results/ihp-sg13g2/deskew_top/$(ECO_VARIANT)
ECO_LOGS = build/deskew_top/logs/ihp-sg13g2/deskew_top/$(ECO_VARIANT)
ECO_REPORTS = build/deskew_top/reports/ihp-sg13g2/deskew_top/$(ECO_VARIANT)
ECO_FINAL = build/deskew_top_eco
ECO_ORFS = $(call ORFS,deskew_top) FLOW_VARIANT=$(ECO_VARIANT) \
  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv))" \
  SDC_FILE=$(CURDIR)/$(ECO_SOURCE)/flow.sdc FLOW_SDC=$(CURDIR)/$(ECO_SOURCE)/flow.sdc \
  ECO_SHIFT_SDC=$(CURDIR)/$(ECO_SOURCE)/constraints/deskew_top/shift.sdc
ECO_LIBERTY = $(CELL_FOLDER)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACRO_LIBERTY = $(SRAM_FOLDER)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
  build/track_quad/views/track_quad_typ.lib

.PHONY: eco-source eco-synth eco-import eco-repair eco-final

# The copy is made afresh on every call and replaces the last one only where it differs, so that runs reading the
# last one beside it are not disturbed. The stages after it stamp the files that it is made from.
eco-source:
	mkdir -p build/eco
	copy=$$(mktemp -d build/eco/src.XXXXXX) && cp -r rtl constraints $$copy/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	  sed 's#"$(ECO_SOURCE)/#"#' designs/deskew_top_eco.json > $$copy/design.json && \
	  printf 'set ::flow_scan 1\nsource $(CURDIR)/$(ECO_SOURCE)/constraints/deskew_top/native.sdc\n' > $$copy/flow.sdc && \
	  if diff -rq $$copy $(ECO_SOURCE) > /dev/null 2>&1; then rm -rf $$copy; \
	  else rm -rf $(ECO_SOURCE) && mv $$copy $(ECO_SOURCE); fi

# stage stamps, as mk/stamps.mk keeps them for the flow's own stages
eco_inputs.synth = $(ECO_PATCHES) designs/deskew_top_eco.json $(sort $(wildcard rtl/*.sv)) \
  $(wildcard constraints/deskew_top/*.sdc) $(SIGNOFF_SDC) flow/deskew_top/config.mk flow/common/platform.mk \
  $(KIT_VIEWS) $(FLOW_SCRIPTS) build/track_quad/views/track_quad.lef \
  $(foreach corner,slow typ fast,build/track_quad/views/track_quad_$(corner).lib)
eco_inputs.import = build/deskew_top/final/deskew_top.odb $(ECO_MAP) flow/common/eco_import.tcl \
  flow/common/eco_unit.py scripts/netlist.py scripts/liberty_models.py
eco_inputs.repair = $(call inputs.eco,deskew_top)
eco_inputs.final = $(KIT_LAYOUT) $(call inputs.finish.deskew_top)
eco_entries.synth = stage:eco_synth $(addprefix file:,$(eco_inputs.synth)) tool:yosys tool:openroad
eco_entries.import = $(eco_entries.synth) stage:eco_import $(addprefix file:,$(eco_inputs.import)) tool:openroad
eco_entries.repair = $(eco_entries.import) stage:eco_repair $(addprefix file:,$(eco_inputs.repair))
eco_entries.final = $(eco_entries.repair) stage:eco_final $(addprefix file:,$(eco_inputs.final)) tool:klayout
eco_results.synth = $(ECO_RESULTS)/1_* $(ECO_RESULTS)/clock_period.txt $(ECO_RESULTS)/mem*.json $(ECO_LOGS)/1_* \
  $(ECO_FINAL)/synth/deskew_top.v
eco_results.import = $(ECO_RESULTS)/6_start.odb $(ECO_RESULTS)/eco_unit.tcl $(ECO_RESULTS)/5_3_fillcell.odb \
  $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/functional_eco.txt $(ECO_LOGS)/5_4_functional_eco.log
eco_results.repair = $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_4_* $(ECO_LOGS)/5_4_eco*
eco_results.final = $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_* $(ECO_REPORTS)/6_* $(ECO_FINAL)/final/deskew_top.*
eco_products.synth = $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.sdc $(ECO_FINAL)/synth/deskew_top.v
eco_products.import = $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/functional_eco.txt
eco_products.repair = $(ECO_RESULTS)/5_route.odb
eco_products.final = $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/final/deskew_top.odb $(ECO_FINAL)/final/deskew_top.gds
eco_later.synth = $(eco_results.import) $(eco_later.import) build/deskew_top/stamps/eco_import
eco_later.import = $(eco_results.repair) $(eco_later.repair) build/deskew_top/stamps/eco_repair
eco_later.repair = $(eco_results.final) build/deskew_top/stamps/eco_final
eco_later.final =

define eco_stamp_variables
eco-$(1): private export STAMP_ENTRIES = $$(strip $$(eco_entries.$(1)))
eco-$(1): private export STAMP_RESULTS = $$(strip $$(eco_results.$(1)))
eco-$(1): private export STAMP_PRODUCTS = $$(strip $$(eco_products.$(1)))
eco-$(1): private export STAMP_LATER = $$(strip $$(eco_later.$(1)))
endef
$(foreach stage,synth import repair final,$(eval $(call eco_stamp_variables,$(stage))))

eco-synth: eco-source build/track_quad/views/track_quad.lef
	scripts/stamp.sh current deskew_top eco_synth || { test $$? = 1 && \
	  $(ECO_ORFS) synth && \
	  mkdir -p $(ECO_FINAL)/synth && cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_FINAL)/synth/deskew_top.v && \
	  scripts/stamp.sh done deskew_top eco_synth; }

# The start is the release 1.1 top that final-deskew_top builds from this checkout's unchanged design files.
eco-import: eco-synth final-deskew_top
	scripts/stamp.sh current deskew_top eco_import || { test $$? = 1 && \
	  $(PYTHON_EXE) flow/common/eco_unit.py $(ECO_RESULTS)/1_2_yosys.v --top deskew_top --unit $(ECO_UNIT) \
	    --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) --write $(ECO_RESULTS)/eco_unit.tcl && \
	  cp build/deskew_top/final/deskew_top.odb $(ECO_RESULTS)/6_start.odb && \
	  $(ECO_ORFS) ECO_UNIT_TCL=$(CURDIR)/$(ECO_RESULTS)/eco_unit.tcl ECO_MAP=$(CURDIR)/$(ECO_MAP) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_import.tcl RUN_LOG_NAME_STEM=5_4_functional_eco run && \
	  scripts/stamp.sh done deskew_top eco_import; }

# The ECO stage of release 1.1 (load and hold repair on extracted wires, leaf splits) runs again on the changed
# database, unchanged.
eco-repair: eco-import
	scripts/stamp.sh current deskew_top eco_repair || { test $$? = 1 && \
	  $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  scripts/stamp.sh done deskew_top eco_repair; }

# Fill, the final report and the GDS. The flow's do- targets run one step each and never rebuild the earlier
# stages, which the variant never had.
eco-final: eco-repair
	scripts/stamp.sh current deskew_top eco_final || { test $$? = 1 && \
	  $(ECO_ORFS) do-finish && $(ECO_ORFS) do-gds && \
	  mkdir -p $(ECO_FINAL)/final && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/final/deskew_top.odb && \
	  cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/final/deskew_top.gds && \
	  scripts/stamp.sh done deskew_top eco_final; }

# A build made before the stamps' entries last changed is taken as built from the checkout as it stands.
eco-adopt:
	@$(foreach stage,synth import repair final,STAMP_ENTRIES='$(strip $(eco_entries.$(stage)))' \
	  STAMP_PRODUCTS='$(strip $(eco_products.$(stage)))' scripts/stamp.sh adopt deskew_top eco_$(stage) &&) true

# The partition's netlist, GDS and views, hashed by content, to show that the ECO left it as release 1.1 built it.
PARTITION_FILES = build/track_quad/results/ihp-sg13g2/track_quad/base/6_final.v build/track_quad/final/track_quad.gds \
  build/track_quad/views/track_quad.lef $(foreach corner,slow typ fast,build/track_quad/views/track_quad_$(corner).lib) \
  build/track_quad/views/track_quad_insertion.txt
.PHONY: digest-track_quad
digest-track_quad:
	$(PYTHON_EXE) scripts/digest.py $(PARTITION_FILES)
