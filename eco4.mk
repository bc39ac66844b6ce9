# ============================================================================
# eco4.mk : ECO 4, metal-only fix on release 2.0's routed top
# ============================================================================

# Release 2.1 is release 2.0 with this ECO. Its RTL, bench and unit benches
# are copies of release 2.0's with the patches of eco/ applied, which the
# ECO's synthesis, equivalence and sign-off read. The partition is not
# touched.
ECO4              := iloilo-eco4
ECO4_DIR          := $(B)/$(ECO4)
ECO4_RTL_PATCHES  := eco/ff_load_sync_hold_rtl.patch eco/held_slot_sum_rtl.patch eco/window_load_lock_loss_rtl.patch \
                     eco/scan_out_hold_rtl.patch eco/id_2_1_rtl.patch
ECO4_TEST_PATCHES := $(wildcard eco/eco4_tests.patch)
ECO4_PATCHES      := $(ECO4_RTL_PATCHES) $(ECO4_TEST_PATCHES)
ECO4_RTL           = $(patsubst rtl/%,$(ECO4_DIR)/src/rtl/%,$(RTL))
ECO4_START        := $(B)/iloilo/8_final.odb

.PHONY: eco4-sources eco4-synth eco4-unit eco4-estimate

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(ECO4_DIR)/src.sha: $(RTL) $(wildcard tb/*) $(wildcard tests/unit/*) $(ECO4_PATCHES) FORCE
	@$(stamp)

$(ECO4_DIR)/src/applied: $(ECO4_DIR)/src.sha
	@rm -rf $(ECO4_DIR)/src
	@mkdir -p $(ECO4_DIR)/src/tests
	@cp -r rtl tb $(ECO4_DIR)/src/
	@cp -r tests/unit $(ECO4_DIR)/src/tests/
	@for patch in $(ECO4_PATCHES); do \
	  patch -s -p1 -d $(ECO4_DIR)/src < $$patch || exit 1; \
	done
	@touch $@

eco4-sources: $(ECO4_DIR)/src/applied

$(ECO4_RTL): $(ECO4_DIR)/src/applied ;

$(ECO4_DIR)/1_synth.sha: $(ECO4_RTL) constraints/iloilo_func.sdc tools/synth.tcl FORCE
	@$(stamp)

$(ECO4_DIR)/1_synth.v: $(ECO4_DIR)/1_synth.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=iloilo SYNTH_OUT=$(@D) SYNTH_SDC=constraints/iloilo_func.sdc SYNTH_FILES="$(ECO4_RTL)" \
	  SYNTH_BLACKBOX="$(blackbox_iloilo)" $(call synth_run,$(@D)/logs/1_synth.log)
	scripts/count_cells.tcl $@ $(@D)/reports/1_synth_cells.rpt
	@cat $(@D)/reports/1_synth_cells.rpt

eco4-synth: $(ECO4_DIR)/1_synth.v

# The unit benches on the ECO's copy, judged against the copy's list of
# misses
ECO4_UNIT_DIR := $(B)/unit-$(ECO4)

eco4-unit: $(ECO4_DIR)/src/applied
	@mkdir -p $(ECO4_UNIT_DIR)
	@export MISSES=$(CURDIR)/$(ECO4_DIR)/src/tests/unit/misses.tsv; \
	passed=0; missed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if $(call unit_bench,$(ECO4_DIR)/src,$${bench},$(ECO4_UNIT_DIR)/$${bench}.log) | tee $(ECO4_UNIT_DIR)/$${bench}.verdict; then \
	    if grep -q '^MISS' $(ECO4_UNIT_DIR)/$${bench}.verdict; then missed=$$((missed + 1)); else passed=$$((passed + 1)); fi; \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco4-unit: $$passed passed, $$missed passed but for listed misses, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Metal-only edit
# ----------------------------------------------------------------------------

# The edit connects spare cells of release 2.0 in place and reroutes only
# the nets that it touches. Fillers and base layers stay as they are, and
# the GDS keeps release 2.0's fill on every layer whose shapes are unchanged.
ECO4_SCRIPTS := flow/eco4/plan.tcl $(COMMON) flow/iloilo/config.tcl constraints/iloilo_func.sdc $(VIEWS_MODES)
eco4_env      = DESIGN=iloilo ECO_DIR=$(ECO4_DIR) ECO_START=$(ECO4_START) ECO_PREFIX=eco4

$(ECO4_DIR)/estimate.sha: $(ECO4_START) $(ECO4_SCRIPTS) flow/eco4/estimate.tcl FORCE
	@$(stamp)

$(ECO4_DIR)/reports/eco_estimate.rpt: $(ECO4_DIR)/estimate.sha
	@mkdir -p $(ECO4_DIR)/logs $(@D)
	$(eco4_env) $(call pnr_run,$(ECO4_DIR)/logs/eco_estimate.log,flow/eco4/estimate.tcl)
	@cat $@

$(ECO4_DIR)/reports/eco_plan.txt: $(ECO4_DIR)/reports/eco_estimate.rpt ;

eco4-estimate: $(ECO4_DIR)/reports/eco_estimate.rpt
