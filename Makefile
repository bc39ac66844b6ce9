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
VIEWS_MODES_DIR := $(B)/$(PARTITION)/views_modes
VIEWS_MODES     := $(addprefix $(VIEWS_MODES_DIR)/$(PARTITION)_,slow.lib typ.lib fast.lib)
ABSTRACT  := $(B)/$(PARTITION)/$(PARTITION).lef $(addprefix $(VIEWS_MODES_DIR)/$(PARTITION)_,slow.lib fast.lib)
VIEWS     := $(ABSTRACT) $(VIEWS_MODES_DIR)/$(PARTITION)_typ.lib
stamp      = scripts/stamp.sh $@ $(filter-out FORCE,$^)

# The released top, which the hand-off, the picture and the scan
# description take
RELEASE_TOP := $(B)/iloilo

.PHONY: all ci synth place ci-flow equiv early design bench xprop floorplan-check FORCE \
        cts route final gds picture handoff scan-description spare-map signoff-training signoff-iloilo signoff release \
        gate-seeds mutant-proofs views-modes unit unit-faults
.SECONDARY:
.DELETE_ON_ERROR:

all: place

ci: model-test unit bench mutant-proofs xprop ci-flow equiv early floorplan-check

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
    flow/scripts/sram_regions.tcl flow/scripts/scan_common.tcl $(DESIGN_SCRIPTS)/%/floorplan.tcl FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/3_pdn.sha: $(B)/%/2_floorplan.odb flow/scripts/pdn.tcl $(DESIGN_SCRIPTS)/%/pdn.tcl FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/4_scan.sha: $(B)/%/3_pdn.odb flow/scripts/scan.tcl flow/scripts/scan_common.tcl FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/5_place.sha: $(B)/%/4_scan.odb flow/scripts/place.tcl flow/scripts/spares.tcl FORCE
	@$(stamp) $(SETTINGS)

# The top reads the partition's abstract, and its chain length from the
# report that comes with the partition's scan checkpoint.
$(B)/iloilo/2_floorplan.sha: $(ABSTRACT) $(DESIGN_SCRIPTS)/iloilo/pads.tcl
$(B)/iloilo/4_scan.sha: $(B)/$(PARTITION)/4_scan.odb

$(B)/%/2_floorplan.odb: $(B)/%/2_floorplan.sha
	@mkdir -p $(B)/$*/logs
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/2_floorplan.log,flow/scripts/floorplan.tcl)

$(B)/%/3_pdn.odb: $(B)/%/3_pdn.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/3_pdn.log,flow/scripts/pdn.tcl)

$(B)/%/4_scan.odb: $(B)/%/4_scan.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/4_scan.log,flow/scripts/scan.tcl)

$(B)/%/5_place.odb: $(B)/%/5_place.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/5_place.log,flow/scripts/place.tcl)
	@cat $(B)/$*/reports/5_place.rpt

place: $(foreach level,$(LEVELS),$(B)/$(level)/5_place.odb)

# A stage writes its database first and its other files after it. They
# hang on the database with an empty recipe, because make 4.4 remakes a
# pattern rule with several targets "due to unknown reasons" when it meets
# the second target of an up-to-date stage.
$(B)/%/4_scan.v: $(B)/%/4_scan.odb ;
$(B)/%/5_place.def: $(B)/%/5_place.odb ;
$(B)/%/8_final.def: $(B)/%/8_final.odb ;
$(B)/%/8_final.v: $(B)/%/8_final.odb ;
$(B)/%/8_final.spef: $(B)/%/8_final.odb ;

# ----------------------------------------------------------------------------
# Timing views and abstracts
# ----------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own. The top is built
# on the routed partition's views, whose arcs hold the partition's own clock
# tree and extracted wires.
define views_rules
$(B)/$(1)/views.sha: $(B)/$(1)/8_final.odb $(B)/$(1)/8_final.spef flow/scripts/views.tcl $(COMMON) \
    constraints/$(1)_func.sdc FORCE
	@$$(stamp)

$(B)/$(1)/$(1).lef $(B)/$(1)/$(1)_slow.lib &: $(B)/$(1)/views.sha
	DESIGN=$(1) CORNER=slow $$(call pnr_run,$(B)/$(1)/logs/views_slow.log,flow/scripts/views.tcl)

$(B)/$(1)/$(1)_%.lib: $(B)/$(1)/views.sha
	DESIGN=$(1) CORNER=$$* $$(call pnr_run,$(B)/$(1)/logs/views_$$*.log,flow/scripts/views.tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

$(B)/iloilo/views.sha: $(VIEWS)

# ----------------------------------------------------------------------------
# Extraction at each corner's RC
# ----------------------------------------------------------------------------

# Any routed level is extracted at maximum, nominal and minimum RC as
# sign-off does it.
$(B)/%/rc/spef.sha: $(B)/%/8_final.odb flow/scripts/extract_rc.tcl FORCE
	@$(stamp)

$(B)/%/rc/max.spef: $(B)/%/rc/spef.sha
	@mkdir -p $(B)/$*/logs
	LAYOUT=$(B)/$*/8_final.odb RC_DIR=$(@D) $(call pnr_run,$(B)/$*/logs/extract_rc.log,flow/scripts/extract_rc.tcl)

$(B)/%/rc/nom.spef: $(B)/%/rc/max.spef ;
$(B)/%/rc/min.spef: $(B)/%/rc/max.spef ;

# ----------------------------------------------------------------------------
# Timing views of both modes
# ----------------------------------------------------------------------------

# The same views at each corner's RC with the scan pins free, so that the
# top's shift mode times scan_en and scan_in into the partition. The top's
# layout stages and its sign-off read these.
.PHONY: views-modes

$(VIEWS_MODES_DIR)/views.sha: $(B)/$(PARTITION)/8_final.odb $(addprefix $(B)/$(PARTITION)/rc/,max.spef nom.spef min.spef) \
    flow/scripts/views_modes.tcl $(COMMON) constraints/$(PARTITION)_func.sdc constraints/$(PARTITION)_shift.sdc FORCE
	@$(stamp)

$(VIEWS_MODES_DIR)/$(PARTITION)_%.lib: $(VIEWS_MODES_DIR)/views.sha
	DESIGN=$(PARTITION) CORNER=$* $(call pnr_run,$(B)/$(PARTITION)/logs/views_modes_$*.log,flow/scripts/views_modes.tcl)

views-modes: $(VIEWS_MODES)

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
# Model self-test
# ----------------------------------------------------------------------------

.PHONY: model-test

model-test:
	python3 model/test_model.py

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

UNIT_BENCHES := feedback feedforward path_tracker preload_store register_port sample_port training
UNIT_DIR     := $(B)/unit
UNIT_TIMEOUT := 300

# one bench on the sources under ROOT: $(call unit_bench,ROOT,BENCH,LOG)
unit_bench = (cd $(1) && timeout $(UNIT_TIMEOUT) $(call unit_run,$(2)_tb,tests/unit/$(2)_tb.f)) > $(3) 2>&1; \
             scripts/unit_verdict.sh $(2) $(3) $$?

# Every bench runs even when an earlier one fails.
unit:
	@mkdir -p $(UNIT_DIR)
	@passed=0; missed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if $(call unit_bench,.,$${bench},$(UNIT_DIR)/$${bench}.log) | tee $(UNIT_DIR)/$${bench}.verdict; then \
	    if grep -q '^MISS' $(UNIT_DIR)/$${bench}.verdict; then missed=$$((missed + 1)); else passed=$$((passed + 1)); fi; \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$missed passed but for listed misses, $$failed failed"; \
	test $$failed -eq 0

# Each patch unit-BENCH-NAME.patch puts one fault into a copy of rtl/, and
# BENCH must fail on that copy. The copy links tests/ and tb/ back here,
# since the file lists name their sources from the repository's root.
UNIT_FAULT_DIR := $(B)/unit-faults

unit-faults:
	@rm -rf $(UNIT_FAULT_DIR)
	@mkdir -p $(UNIT_FAULT_DIR)
	@caught=0; missed=0; \
	for bench in $(UNIT_BENCHES); do \
	  for patch in tests/cases/faults/unit-$${bench}-*.patch; do \
	    test -f $$patch || continue; \
	    name=$$(basename $$patch .patch); \
	    root=$(UNIT_FAULT_DIR)/$$name; \
	    mkdir -p $$root; \
	    cp -r rtl $$root/; \
	    ln -s $(CURDIR)/tests $(CURDIR)/tb $$root/; \
	    if ! patch -s -p1 -d $$root < $$patch > $$root/patch.log 2>&1; then \
	      echo "FAIL fault $$name: the patch does not apply"; \
	      missed=$$((missed + 1)); \
	    elif $(call unit_bench,$$root,$${bench},$$root/$${bench}.log) > $$root/verdict; then \
	      echo "FAIL fault $$name: the $$bench bench passes"; \
	      missed=$$((missed + 1)); \
	    else \
	      echo "PASS fault $$name: $$(cat $$root/verdict)"; \
	      caught=$$((caught + 1)); \
	    fi; \
	  done; \
	done; \
	echo "unit-faults: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0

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

# Formal verdicts on the mutants that the benches leave alive, and on
# mutants that differ, which no proof may pass (formal/README.rst).
mutant-proofs:
	scripts/prove_mutants.sh

# Reset runs of the bench on the gate netlists of both levels from 32
# random start states. About 26 minutes on four threads, so not in ci.
gate-seeds: $(foreach level,$(LEVELS),$(B)/$(level)/1_synth.v $(B)/$(level)/8_final.v)
	tests/gate_seeds.sh

floorplan-check: $(foreach level,$(LEVELS),$(B)/$(level)/5_place.def) $(ABSTRACT)
	scripts/check_floorplan.sh

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

$(B)/%/6_cts.sha: $(B)/%/5_place.odb flow/scripts/cts.tcl flow/scripts/shift_hold.tcl \
    constraints/%_shift.sdc $(PNR_SETTINGS) FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/7_route.sha: $(B)/%/6_cts.odb flow/scripts/route.tcl $(PNR_SETTINGS) FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/8_final.sha: $(B)/%/7_route.odb flow/scripts/finish.tcl FORCE
	@$(stamp) $(SETTINGS)

$(B)/%/6_cts.odb: $(B)/%/6_cts.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/6_cts.log,flow/scripts/cts.tcl)
	DESIGN=$* MODE=shift $(call pnr_run,$(B)/$*/logs/6_cts_shift.log,flow/scripts/shift_hold.tcl)
	@cat $(B)/$*/reports/6_cts.rpt $(B)/$*/reports/6_cts_shift.rpt

$(B)/%/7_route.odb: $(B)/%/7_route.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/7_route.log,flow/scripts/route.tcl)
	@cat $(B)/$*/reports/7_route.rpt

$(B)/%/8_final.odb: $(B)/%/8_final.sha
	DESIGN=$* $(call pnr_run,$(B)/$*/logs/8_final.log,flow/scripts/finish.tcl)
	@cat $(B)/$*/reports/8_final.rpt

cts:   $(foreach level,$(LEVELS),$(B)/$(level)/6_cts.odb)
route: $(foreach level,$(LEVELS),$(B)/$(level)/7_route.odb)
final: $(foreach level,$(LEVELS),$(B)/$(level)/8_final.odb)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_VIEWS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_NAMES   := 512x16 512x32 512x64 64x64
SRAM_LEFS    := $(foreach size,$(SRAM_NAMES),$(KIT_VIEWS)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
SRAM_GDS     := $(foreach size,$(SRAM_NAMES),$(KIT_VIEWS)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
CELL_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
CELL_GDS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)
PAD_LEFS     := $(KIT_VIEWS)/sg13g2_io/lef/sg13g2_io.lef
PAD_GDS      := $(KIT_VIEWS)/sg13g2_io/gds/sg13g2_io.gds

# stream of one level: $(call stream,DEF,GDS,LEFS,CELL_GDS)
stream = $(PYTHON_EXE) scripts/gds_stream.py --def $(1) --out $(2) --map $(PLATFORM_DIR)/sg13g2.map \
           $(addprefix --lef ,$(3)) $(addprefix --gds ,$(4))

# The streams are redone when their scripts' content changes, not their
# dates, so that a fresh checkout keeps a built GDS.
$(B)/%/8_gds.sha: scripts/gds_stream.py scripts/gds_fill.py FORCE
	@$(stamp)

$(B)/$(PARTITION)/8_stream.gds: $(B)/$(PARTITION)/8_final.def $(B)/$(PARTITION)/8_gds.sha
	$(call stream,$<,$@,$(CELL_LEFS),$(CELL_GDS)) > $(@D)/logs/8_gds.log 2>&1 || { cat $(@D)/logs/8_gds.log; exit 1; }
	@cat $(@D)/logs/8_gds.log

# The partition carries its own metal fill, because the top's fill keeps
# off its whole outline.
$(B)/$(PARTITION)/8_final.gds: $(B)/$(PARTITION)/8_stream.gds $(B)/$(PARTITION)/8_final.def $(B)/$(PARTITION)/8_gds.sha
	$(PYTHON_EXE) scripts/gds_fill.py --gds $< --out $@ \
	  --die $$(awk '/^DIEAREA/ {print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit}' $(@D)/8_final.def) \
	  > $(@D)/logs/8_fill.log 2>&1 || { cat $(@D)/logs/8_fill.log; exit 1; }
	@cat $(@D)/logs/8_fill.log

# The chip's stream takes the pads' and the partition's layouts, and then
# gets its seal ring and density fill in its own top cell.
$(B)/iloilo/8_stream.gds: $(B)/iloilo/8_final.def $(B)/$(PARTITION)/8_final.gds $(ABSTRACT) $(B)/iloilo/8_gds.sha
	$(call stream,$<,$@,$(CELL_LEFS) $(PAD_LEFS) $(B)/$(PARTITION)/$(PARTITION).lef,$(CELL_GDS) $(PAD_GDS) $(B)/$(PARTITION)/8_final.gds) \
	  > $(@D)/logs/8_stream.log 2>&1 || { cat $(@D)/logs/8_stream.log; exit 1; }
	@cat $(@D)/logs/8_stream.log

# The kit's seal ring spans the die. Its PCell takes the die's height as
# its width and the width as its height, so the two go in crosswise.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(B)/iloilo/8_sealed.gds: $(B)/iloilo/8_stream.gds $(B)/iloilo/8_final.def
	read -r width height < <(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(B)/iloilo/8_final.def); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width -rd input=$< -rd output=$@ \
	  > $(@D)/logs/8_seal.log 2>&1 || { cat $(@D)/logs/8_seal.log; exit 1; }

$(B)/iloilo/8_final.gds: $(B)/iloilo/8_sealed.gds $(B)/iloilo/8_gds.sha
	$(PYTHON_EXE) scripts/gds_fill.py --gds $< --out $@ > $(@D)/logs/8_fill.log 2>&1 || { cat $(@D)/logs/8_fill.log; exit 1; }
	@cat $(@D)/logs/8_fill.log

gds: $(foreach level,$(LEVELS),$(B)/$(level)/8_final.gds)

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------

# The die's floorplan from the top's final GDS and DEF and the partition's
# DEF. Spare groups whose inputs have left their tie nets are drawn as in use.
PICTURE_TOP ?= $(RELEASE_TOP)

picture: $(PICTURE_TOP)/8_final.gds $(PICTURE_TOP)/8_final.def $(B)/$(PARTITION)/8_final.def
	@mkdir -p $(B)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(word 1,$^) $(word 2,$^) \
	  $(B)/pictures/iloilo.png 800 --partition $(word 3,$^) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, netlist, SPEF at maximum, nominal and minimum RC, and SDC by
# mode of the die: the partition, with its Liberty of both modes at each
# corner's RC, and the top with its scan chains and spare map. The text views lose the tool's stamp on their first line, so that the
# committed copies under views/ can be held to a rebuild.
HANDOFF    := $(B)/handoff
RC_CORNERS := max nom min
unstamped   = sed '1{/generated-by:/d}' $(1) > $(2)

# views of one level: $(call handoff_rules,NAME,BUILD_FOLDER,LIBERTY[,FUNCTIONAL_SDC])
define handoff_rules
handoff-$(1): $(2)/8_final.gds $(2)/$(1).lef $(2)/8_final.v $(foreach rc,$(RC_CORNERS),$(2)/rc/$(rc).spef) $(3)
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	@$$(call unstamped,$(2)/$(1).lef,$(HANDOFF)/$(1)/$(1).lef)
	@$$(call unstamped,$(2)/8_final.v,$(HANDOFF)/$(1)/$(1).v)
	@for rc in $(RC_CORNERS); do \
	  $$(call unstamped,$(2)/rc/$$$$rc.spef,$(HANDOFF)/$(1)/$(1)_rc$$$$rc.spef); \
	done
	@for view in $(3); do \
	  $$(call unstamped,$$$$view,$(HANDOFF)/$(1)/$$$$(basename $$$$view)); \
	done
	@cp $(2)/8_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(or $(4),constraints/$(1)_func.sdc) $(HANDOFF)/$(1)/$(1)_func.sdc
	@cp constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
	@ls $(HANDOFF)/$(1)
endef

$(eval $(call handoff_rules,$(PARTITION),$(B)/$(PARTITION),$(VIEWS_MODES)))
$(eval $(call handoff_rules,iloilo,$(RELEASE_TOP),))

handoff: handoff-$(PARTITION) handoff-iloilo handoff-notes
	@$(MAKE) --no-print-directory scan-description spare-map

# Integration notes with the pad list (release 3.0). The notes include
# pads.rst from their own folder, so both are copied before rendering.
INTEGRATION_NOTES := $(HANDOFF)/integration.html

.PHONY: handoff-notes
handoff-notes: doc/integration.rst doc/pads.rst
	@mkdir -p $(HANDOFF)
	@cp doc/integration.rst doc/pads.rst $(HANDOFF)/
	@python3 -m docutils --writer=html5 --halt=warning $(HANDOFF)/integration.rst $(INTEGRATION_NOTES) \
	  || { echo "FAIL integration notes: docutils could not render $(HANDOFF)/integration.rst"; exit 1; }
	@echo "INFO integration notes: $(INTEGRATION_NOTES) with $$(grep -c 'u_pad' $(INTEGRATION_NOTES)) pad rows"

# Scan chains of the handed-off die, traced through both final netlists,
# for the test program. It runs after handoff-iloilo, which clears that
# folder. The description is written whenever all four chains trace from pad
# to pad. Registers left off the chains are judged by scan-shift, not here.
SCAN_DESCRIPTION := $(HANDOFF)/iloilo/iloilo_scan_chains.tsv

scan-description:
	@mkdir -p $(HANDOFF)/iloilo $(B)/checks/logs
	@python3 scripts/scan_chains.py --top $(RELEASE_TOP)/8_final.v --partition $(B)/$(PARTITION)/8_final.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --description $(SCAN_DESCRIPTION) \
	  > $(B)/checks/logs/scan_description.log 2>&1; \
	grep -E '^(PASS|FAIL) trace|^INFO description' $(B)/checks/logs/scan_description.log; \
	test -s $(SCAN_DESCRIPTION) || { echo "FAIL scan description: see $(B)/checks/logs/scan_description.log"; exit 1; }

# Location and contents of each spare group, written by the spare check
spare-map: $(RELEASE_TOP)/8_final.def
	@mkdir -p $(HANDOFF)/iloilo $(B)/checks/logs
	@python3 scripts/spare_cells.py $< --map $(HANDOFF)/iloilo/iloilo_spare_map.tsv > $(B)/checks/logs/spare_map.log 2>&1 \
	  || { cat $(B)/checks/logs/spare_map.log; exit 1; }
	@grep '^INFO spare map' $(B)/checks/logs/spare_map.log

# ----------------------------------------------------------------------------
# Sign-off of the routed levels
# ----------------------------------------------------------------------------

# The die is the partition and the top. The partition is judged whole
# before the top, which reads its report. The checks run on eight threads,
# as the bench does in CI. Every step runs even when an earlier one fails,
# and the target fails when any of them did.
SIGNOFF_THREADS := 8

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures. A level passes only on SIGNOFF PASS. OPEN, with every miss on the pending
# list, still fails here, since the level is not signed off.
signoff_run = $(SIGNOFF) run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$(1).toml --out $(B)/signoff-$(1) \
                2>&1 | tee $(B)/signoff-$(1).log; \
              tail -1 $(B)/signoff-$(1).log | grep -q '^SIGNOFF PASS'

signoff-training: $(B)/$(PARTITION)/8_final.def handoff-$(PARTITION)
	@$(call signoff_run,$(PARTITION))

signoff-iloilo: $(B)/iloilo/8_final.def $(B)/iloilo/8_final.gds $(B)/iloilo/1_synth.v $(VIEWS_MODES) handoff-$(PARTITION)
	@$(call signoff_run,iloilo)

signoff:
	@failed=""; \
	for step in signoff-training signoff-iloilo xprop checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all steps passed"

# The same under the sign-off command's release bars, where nothing may be
# open at either level. Those bars hold the figures to runs/signoff.csv, so
# a release follows a run with SIGNOFF_FLAGS=--record on the same layout;
# the command refuses both flags in one run.
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) --release"

# ----------------------------------------------------------------------------
# Power at placement
# ----------------------------------------------------------------------------

# The workload's activity of a placed netlist comes from the sign-off
# command's gate-level run. Its power check then stops on the unrouted nets,
# so its exit status is ignored and only the activity file is kept.
PLACE_CLOCK_SLEW := 0.05

.PHONY: place-power

place-power: $(foreach level,$(LEVELS),$(B)/power-place/$(level)/power.rpt)

$(B)/signoff-iloilo-place/activity/activity.tcl: $(VIEWS_MODES)

$(B)/signoff-%-place/activity/activity.tcl: $(B)/%/5_place.odb
	-$(SIGNOFF) run -j $(THREADS) signoff/$*.toml -D stage=5_place --only power \
	  --out $(B)/signoff-$*-place > $(B)/signoff-$*-place.log 2>&1
	@test -s $@ || { echo "FAIL no workload activity of the placed $*, see $(B)/signoff-$*-place.log"; exit 1; }

$(B)/power-place/%/power.rpt: $(B)/%/5_place.odb $(B)/signoff-%-place/activity/activity.tcl flow/scripts/power.tcl
	@mkdir -p $(@D)
	DESIGN=$* POWER_DB=$< POWER_DIR=$(@D) POWER_ACTIVITY=$(word 2,$^) POWER_CLOCK_SLEW=$(PLACE_CLOCK_SLEW) \
	  $(call pnr_run,$(@D)/power.log,flow/scripts/power.tcl)
	@cat $@

# ----------------------------------------------------------------------------
# Pad power and clock tree levels
# ----------------------------------------------------------------------------

# The power of each pad and the clock trees level by level, from sign-off's
# workload power run of each level. POWER_FIGURES_RUNS can name the sign-off
# folders of another build, for example those of an earlier release.
POWER_FIGURES_RUNS ?= $(B)/signoff-iloilo $(B)/signoff-$(PARTITION)
POWER_FIGURES_DIR  := $(B)/power-figures

# The write bus toggles with and without a word load are counted on the
# workload run of the RTL, since the activity holds only average rates
# (release 3.0). The script checks the count against each run's activity.
POWER_FIGURES_BENCH  := tb/sample_source.sv tb/spi_host.sv tb/fec_monitor.sv tb/iloilo_tb.sv
POWER_FIGURES_COUNTS := $(POWER_FIGURES_DIR)/write_bus_count.log

.PHONY: power-figures

power-figures:
	@mkdir -p $(POWER_FIGURES_DIR)
	@taskset -c 0-3 $(call sim_run,iloilo_tb,$(KIT_MODELS),$(RTL) $(POWER_FIGURES_BENCH) tests/power/write_bus_count.sv) \
	  +test=workload > $(POWER_FIGURES_COUNTS) 2>&1 || { tail -20 $(POWER_FIGURES_COUNTS); exit 1; }
	@for run in $(POWER_FIGURES_RUNS); do \
	  name=$$(basename $$run); \
	  python3 scripts/power_figures.py $$run --bus-counts $(POWER_FIGURES_COUNTS) --out $(POWER_FIGURES_DIR)/$$name \
	    > $(POWER_FIGURES_DIR)/$$name.txt || exit 1; \
	  echo "power-figures: $$run in $(POWER_FIGURES_DIR)/$$name.txt and $(POWER_FIGURES_DIR)/$$name/"; \
	done

include checks.mk
include compare.mk
