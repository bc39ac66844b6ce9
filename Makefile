# ============================================================================
# Makefile : synthesis, layout stages and checks of both levels
# ============================================================================

include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
B              := build
LEVELS         := training iloilo
PARTITION      := training
DESIGN_SCRIPTS ?= flow
export THREADS DESIGN_SCRIPTS

RTL := rtl/iloilo_pkg.sv $(filter-out rtl/iloilo_pkg.sv,$(sort $(wildcard rtl/*.sv)))

blackbox_training :=
blackbox_iloilo   := $(PARTITION)

COMMON    := $(wildcard flow/common/*.tcl)
SETTINGS   = $(COMMON) flow/$*/config.tcl constraints/$*_func.sdc
ABSTRACT  := $(B)/$(PARTITION)/$(PARTITION).lef $(addprefix $(B)/$(PARTITION)/$(PARTITION)_,slow.lib fast.lib)
VIEWS     := $(ABSTRACT) $(B)/$(PARTITION)/$(PARTITION)_typ.lib
stamp      = scripts/stamp.sh $@ $(filter-out FORCE,$^)

.PHONY: all ci synth place ci-flow equiv early design bench xprop floorplan-check FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

ci: bench xprop ci-flow equiv early floorplan-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(foreach level,$(LEVELS),$(B)/$(level)/1_synth.v)

$(B)/%/1_synth.sha: $(RTL) constraints/%_func.sdc tools/synth.tcl FORCE
	@$(stamp)

$(B)/%/1_synth.v: $(B)/%/1_synth.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*_func.sdc SYNTH_FILES="$(RTL)" \
	  SYNTH_BLACKBOX="$(blackbox_$*)" $(call synth_run,$(@D)/logs/1_synth.log)
	scripts/count_cells.tcl $@ $(@D)/reports/1_synth_cells.rpt
	@cat $(@D)/reports/1_synth_cells.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage's stamp covers its checkpoint, its scripts and the shared
# settings, configuration and constraints of its level.
$(B)/%/2_floorplan.sha: $(B)/%/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
    flow/scripts/scan_common.tcl $(DESIGN_SCRIPTS)/%/floorplan.tcl FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/3_pdn.sha: $(B)/%/2_floorplan.odb flow/scripts/pdn.tcl $(DESIGN_SCRIPTS)/%/pdn.tcl FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/4_scan.sha: $(B)/%/3_pdn.odb flow/scripts/scan.tcl flow/scripts/scan_common.tcl FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/5_place.sha: $(B)/%/4_scan.odb flow/scripts/place.tcl FORCE
	@$(stamp) $(SETTINGS)

# The top reads the partition's abstract, and its chain length from the
# report that comes with the partition's scan checkpoint.
$(B)/iloilo/2_floorplan.sha: $(ABSTRACT)
$(B)/iloilo/4_scan.sha: $(B)/$(PARTITION)/4_scan.odb

$(B)/%/2_floorplan.odb: $(B)/%/2_floorplan.sha
	@mkdir -p $(B)/$*/logs
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/2_floorplan.log,flow/scripts/floorplan.tcl)

$(B)/%/3_pdn.odb: $(B)/%/3_pdn.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/3_pdn.log,flow/scripts/pdn.tcl)

$(B)/%/4_scan.odb $(B)/%/4_scan.v: $(B)/%/4_scan.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/4_scan.log,flow/scripts/scan.tcl)

$(B)/%/5_place.odb $(B)/%/5_place.def: $(B)/%/5_place.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/5_place.log,flow/scripts/place.tcl)
	@cat $(B)/$*/reports/5_place.rpt

place: $(foreach level,$(LEVELS),$(B)/$(level)/5_place.odb)

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

$(B)/$(PARTITION)/abstract.sha: $(B)/$(PARTITION)/5_place.odb flow/scripts/abstract.tcl $(COMMON) \
    constraints/$(PARTITION)_func.sdc FORCE
	@$(stamp)

$(B)/$(PARTITION)/$(PARTITION).lef $(B)/$(PARTITION)/$(PARTITION)_slow.lib &: $(B)/$(PARTITION)/abstract.sha
	DESIGN=$(PARTITION) CORNER=slow $(call pnr_run,$(@D)/logs/abstract_slow.log,flow/scripts/abstract.tcl)

$(B)/$(PARTITION)/$(PARTITION)_%.lib: $(B)/$(PARTITION)/abstract.sha
	DESIGN=$(PARTITION) CORNER=$* $(call pnr_run,$(@D)/logs/abstract_$*.log,flow/scripts/abstract.tcl)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STAGES := 1_synth 2_floorplan 3_pdn 4_scan check_func check_shift

ci-flow: $(foreach level,$(LEVELS),$(B)/$(level)/4_scan.odb)
	@for level in $(LEVELS); do \
	  for mode in func shift; do \
	    DESIGN=$$level MODE=$$mode CHECKPOINT=4_scan.odb \
	      $(call pnr_run,$(B)/$$level/logs/check_$$mode.log,flow/scripts/check.tcl) || exit 1; \
	    grep '^CHECK' $(B)/$$level/logs/check_$$mode.log; \
	  done; \
	done
	@for log in $(foreach level,$(LEVELS),$(foreach stage,$(CI_STAGES),$(B)/$(level)/logs/$(stage).log)); do \
	  test -f $$log || { echo "ci-flow: $$log is missing"; exit 1; }; \
	  if grep -E -H '$(NO_MATCH)' $$log; then echo "ci-flow: a constraint matches nothing"; exit 1; fi; \
	done
	@echo "ci-flow: passed"

equiv: ci-flow
	$(call equiv_run,$(PARTITION))
	$(call equiv_run,iloilo)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_*_c2_bm_bist.v)

xprop:
	@mkdir -p $(B)/xprop
	@$(call sim_run,xprop_tb,$(KIT_MODELS),$(RTL) tests/xprop/xprop_tb.sv) > $(B)/xprop/xprop.log 2>&1 || { tail -20 $(B)/xprop/xprop.log; exit 1; }
	@tail -1 $(B)/xprop/xprop.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

design:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) validate signoff/$$level.toml || exit 1; \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$level.toml --only lock,design --out $(B)/signoff-$$level-design || exit 1; \
	done

# The bench, its mutants and coverage run alone in CI, on eight threads.
BENCH_THREADS := 8

bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run -j $(BENCH_THREADS) signoff/$$level.toml --only lock,design,bench,mutants,coverage --out $(B)/signoff-$$level-bench || exit 1; \
	done

early: $(foreach level,$(LEVELS),$(B)/$(level)/5_place.def) $(VIEWS)
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$level.toml --early $(B)/$$level/5_place.def --out $(B)/signoff-$$level-early || exit 1; \
	done

floorplan-check: $(foreach level,$(LEVELS),$(B)/$(level)/5_place.def) $(ABSTRACT)
	scripts/check_floorplan.sh

include checks.mk
