# power by group, clock domain and unit, at the typical corner with the workload's activity
# The final database takes the sign-off run's extracted parasitics. A placed or tree database (POWER_STAGE=place or
# cts) takes parasitics estimated from placement and writes to a folder of its own (power_place, power_cts). The top
# reads the partition's own breakdown, which is made first when it is missing.
POWER_STAGE ?= final
POWER_THREADS ?= 4
POWER_STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
power_odb = $(if $(filter final,$(POWER_STAGE)),$(FINAL_DIR_$(1))/$(1).odb,$(call RESULTS,$(1))/$(if $(filter cts,$(POWER_STAGE)),4_cts,3_place).odb)
power_spef = $(if $(filter final,$(POWER_STAGE)),build/signoff/$(1)/parasitics/typ_1p20V_25C.spef)
power_libs = $(POWER_STDCELL_LIB) $(POWER_SRAM_LIB) $(if $(filter deskew_top,$(1)),$(PARTITION_LIB))
POWER_PARTITION_TABLE ?= build/track_quad/power/instances.tsv
power_dir = build/$(1)/power$(if $(filter-out final,$(POWER_STAGE)),_$(POWER_STAGE))

.PHONY: power-breakdown-%
power-breakdown-%:
	$(if $(filter deskew_top,$*),test -f $(POWER_PARTITION_TABLE) || $(MAKE) --no-print-directory power-breakdown-track_quad)
	mkdir -p $(call power_dir,$*)
	POWER_ODB=$(abspath $(call power_odb,$*)) POWER_SPEF="$(if $(call power_spef,$*),$(abspath $(call power_spef,$*)))" \
	  POWER_SDC=$(abspath $(CONSTRAINTS_$*)/native.sdc) POWER_ACTIVITY=$(abspath build/signoff/$*/activity/activity.tcl) \
	  POWER_LIBS="$(foreach library,$(call power_libs,$*),$(abspath $(library)))" POWER_OUT=$(CURDIR)/$(call power_dir,$*) \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl \
	  > $(call power_dir,$*)/openroad.log 2>&1 || { tail -5 $(call power_dir,$*)/openroad.log; exit 1; }
	grep '^power_breakdown' $(call power_dir,$*)/openroad.log
	$(PYTHON_EXE) scripts/power_breakdown.py $(call power_dir,$*) --level $* \
	  $(if $(wildcard build/signoff/$*/report.json),--signoff-report build/signoff/$*/report.json) \
	  $(if $(filter deskew_top,$*),--partition-table $(POWER_PARTITION_TABLE))
