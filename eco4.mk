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

.PHONY: eco4-sources eco4-synth eco4-unit eco4 eco4-estimate eco4-route eco4-final eco4-gds eco4-equiv \
        eco4-layers eco4-gate-seeds signoff-$(ECO4) xprop-$(ECO4) checks-$(ECO4) ci-$(ECO4)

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

$(ECO4_DIR)/7_route.sha: $(ECO4_DIR)/reports/eco_estimate.rpt $(ECO4_DIR)/reports/eco_plan.txt $(ECO4_SCRIPTS) \
    flow/eco4/edit.tcl $(PNR_SETTINGS) $(METAL_ONLY_SETTINGS) FORCE
	@$(stamp)

$(ECO4_DIR)/7_route.odb: $(ECO4_DIR)/7_route.sha
	$(eco4_env) $(call pnr_run,$(ECO4_DIR)/logs/7_route.log,flow/eco4/edit.tcl)
	@cat $(ECO4_DIR)/reports/7_route.rpt

$(ECO4_DIR)/8_final.sha: $(ECO4_DIR)/7_route.odb flow/eco4/finish.tcl flow/eco4/timing.tcl $(ECO4_SCRIPTS) \
    constraints/iloilo_shift.sdc FORCE
	@$(stamp)

$(ECO4_DIR)/8_final.odb: $(ECO4_DIR)/8_final.sha
	$(eco4_env) $(call pnr_run,$(ECO4_DIR)/logs/8_final.log,flow/eco4/finish.tcl)
	for mode in func shift; do \
	  $(eco4_env) MODE=$$mode $(call pnr_run,$(ECO4_DIR)/logs/8_timing_$$mode.log,flow/eco4/timing.tcl) || exit 1; \
	done
	@cat $(ECO4_DIR)/reports/8_fillers.rpt $(ECO4_DIR)/reports/8_final_func.rpt $(ECO4_DIR)/reports/8_final_shift.rpt

$(ECO4_DIR)/8_stream.gds: $(ECO4_DIR)/8_final.def $(B)/$(PARTITION)/8_final.gds $(ABSTRACT) $(ECO4_DIR)/8_gds.sha
	$(call stream,$<,$@,$(CELL_LEFS) $(PAD_LEFS) $(B)/$(PARTITION)/$(PARTITION).lef,$(CELL_GDS) $(PAD_GDS) $(B)/$(PARTITION)/8_final.gds) \
	  > $(@D)/logs/8_stream.log 2>&1 || { cat $(@D)/logs/8_stream.log; exit 1; }
	@cat $(@D)/logs/8_stream.log

$(ECO4_DIR)/8_sealed.gds: $(ECO4_DIR)/8_stream.gds $(ECO4_DIR)/8_final.def
	read -r width height < <(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(ECO4_DIR)/8_final.def); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width -rd input=$< -rd output=$@ \
	  > $(@D)/logs/8_seal.log 2>&1 || { cat $(@D)/logs/8_seal.log; exit 1; }

$(ECO4_DIR)/8_final.gds: $(ECO4_DIR)/8_sealed.gds $(B)/iloilo/8_final.gds $(ECO4_DIR)/8_gds.sha
	$(PYTHON_EXE) scripts/gds_fill.py --gds $< --start $(B)/iloilo/8_final.gds --out $@ \
	  > $(@D)/logs/8_fill.log 2>&1 || { cat $(@D)/logs/8_fill.log; exit 1; }
	@cat $(@D)/logs/8_fill.log

$(ECO4_DIR)/iloilo.lef: $(ECO4_DIR)/8_final.odb flow/eco4/abstract.tcl
	$(eco4_env) $(call pnr_run,$(ECO4_DIR)/logs/abstract.log,flow/eco4/abstract.tcl)

# Wire length and vias by layer, release 2.0 against ECO 4
eco4-layers: $(ECO4_DIR)/8_final.def
	python3 scripts/wire_layers.py $(B)/iloilo/8_final.def $< | tee $(ECO4_DIR)/reports/eco_layers.rpt

# Equivalence of the final netlist with ECO 4's RTL, scan held off
eco4-equiv: $(ECO4_DIR)/8_final.v $(ECO4_DIR)/src/applied
	EQUIV_NETLIST=$(ECO4_DIR)/8_final.v EQUIV_RTL=$(ECO4_DIR)/src/rtl EQUIV_HINTS=$(B)/iloilo/stages \
	  EQUIV_WORK=$(B)/equiv-$(ECO4) $(call equiv_run,iloilo)

# Reset runs of ECO 4's bench on its final netlist from 32 random start
# states
eco4-gate-seeds: $(ECO4_DIR)/8_final.v $(ECO4_DIR)/src/applied
	NETLISTS="$(ECO4)/8_final" BENCH_DIR=$(ECO4_DIR)/src/tb WORK=$(B)/gate_seeds_eco4 tests/gate_seeds.sh

eco4-estimate: $(ECO4_DIR)/reports/eco_estimate.rpt
eco4-route:    $(ECO4_DIR)/7_route.odb
eco4-final:    $(ECO4_DIR)/8_final.odb
eco4-gds:      $(ECO4_DIR)/8_final.gds
eco4:          eco4-final eco4-gds eco4-equiv eco4-layers

# ----------------------------------------------------------------------------
# Sign-off of release 2.1
# ----------------------------------------------------------------------------

# The four-state check on the ECO's RTL, and the project's checks of the
# die on the ECO's layout, each in a folder of its own
xprop-$(ECO4): $(ECO4_DIR)/src/applied
	@mkdir -p $(B)/xprop-$(ECO4)
	@$(call sim_run,xprop_tb,$(KIT_MODELS),$(ECO4_RTL) tests/xprop/xprop_tb.sv) > $(B)/xprop-$(ECO4)/xprop.log 2>&1 \
	  || { tail -20 $(B)/xprop-$(ECO4)/xprop.log; exit 1; }
	@tail -1 $(B)/xprop-$(ECO4)/xprop.log

checks-$(ECO4):
	@$(MAKE) --no-print-directory checks TOP_LEVEL=$(ECO4) CHECKS=$(B)/checks-$(ECO4)

signoff-$(ECO4): $(ECO4_DIR)/8_final.def $(ECO4_DIR)/8_final.gds $(ECO4_DIR)/1_synth.v $(ECO4_DIR)/src/applied \
    $(VIEWS_MODES) eco4-equiv eco4-layers handoff
	@$(call signoff_run,$(ECO4))

# ECO 4's lock, design and bench checks, with its unit benches, as CI runs
# them
ci-$(ECO4): eco4-unit
	@$(SIGNOFF) run -j $(BENCH_THREADS) signoff/$(ECO4).toml --only lock,design,bench --out $(B)/signoff-$(ECO4)-bench
