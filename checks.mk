# ============================================================================
# checks.mk : the project's own checks of the finished die
# ============================================================================

# The checks judge the die, the top with the partition.

# Run on its own (make -f checks.mk), the file takes the shell, tool
# commands and simulation models from the Makefile, which includes it.
ifndef CHECKS_MK
CHECKS_MK := 1
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
.DEFAULT_GOAL := checks
endif

B           ?= build
CHECKS      ?= $(B)/checks
TOP_LEVEL   ?= iloilo
TOP_FINAL   := $(B)/$(TOP_LEVEL)/8_final
PART_FINAL  := $(B)/training/8_final
PART_DIR    := $(B)/training

# Sign-off output folders, as the signoff targets name them
SIGNOFF_TOP  ?= $(B)/signoff-$(TOP_LEVEL)
SIGNOFF_PART ?= $(B)/signoff-training

CHECK_TARGETS := flat-timing clock-tree scan-shift ir-total dc-current final-floorplan pad-list bus-plan \
                 spare-cells

.PHONY: checks $(CHECK_TARGETS) checks-cases boundary-slack

# Every check runs even when an earlier one fails, and the target fails
# when any of them did.
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Setup at the slow corner with maximum RC and hold at the fast one with
# minimum RC, each in its own session, on SPEF files extracted as sign-off
# extracts them. FLAT_RC=nominal reads the final SPEF files of both levels
# instead, and FLAT_MODE=shift takes the shift constraints. TOP_DIR names
# another routed top.
TOP_DIR   ?= $(B)/$(TOP_LEVEL)
FLAT_RC   ?= corner
FLAT_MODE ?= func

FLAT_SPEFS = $(if $(filter corner,$(FLAT_RC)),$(foreach dir,$(TOP_DIR) $(PART_DIR),$(dir)/rc/max.spef $(dir)/rc/min.spef))

flat-timing: $(FLAT_SPEFS)
	@mkdir -p $(CHECKS)/logs
	@case "$(FLAT_RC)" in corner|nominal) ;; *) echo "FAIL flat timing: FLAT_RC is corner or nominal, not '$(FLAT_RC)'"; exit 1 ;; esac; \
	status=0; \
	for corner in slow fast; do \
	  if [ $(FLAT_RC) = nominal ]; then rc=nominal; spef=8_final.spef; \
	  elif [ $$corner = slow ]; then rc=max; spef=rc/max.spef; \
	  else rc=min; spef=rc/min.spef; fi; \
	  log=$(CHECKS)/logs/flat_$${corner}_$(FLAT_MODE)_$$rc.log; \
	  CORNER=$$corner RC=$$rc TOP_DIR=$(TOP_DIR) PARTITION_DIR=$(PART_DIR) \
	    TOP_SPEF=$(TOP_DIR)/$$spef PARTITION_SPEF=$(PART_DIR)/$$spef SDC=constraints/iloilo_$(FLAT_MODE).sdc \
	    REPORT_DIR=$(CHECKS) $(PNR) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) ' $$log || { echo "FAIL flat timing $$corner: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Slack at the partition's boundary through its Liberty views
# ----------------------------------------------------------------------------

# The top as its sign-off times it, with the partition as a Liberty model,
# at slow for setup and fast for hold in both modes. BOUNDARY_RC=corner
# reads the views and the top's SPEF at each corner's RC, nominal the
# nominal views and SPEF. BOUNDARY_VIEWS names the folder of the corner-RC
# views, views_modes, which also carry the shift arcs of the scan pins. In
# shift mode the slack at scan_en, scan_in and scan_out is given pin by pin,
# and a pin without a path fails. A record for
# comparison with the flat timing, not a check of its own.
BOUNDARY_RC    ?= corner
BOUNDARY_VIEWS ?= views_modes
corner_rc_slow := max
corner_rc_fast := min

boundary_views = $(if $(filter nominal,$(BOUNDARY_RC)),views,$(BOUNDARY_VIEWS))
boundary_lib  = $(if $(filter nominal,$(BOUNDARY_RC)),$(PART_DIR)/training_$(1).lib,$(PART_DIR)/$(BOUNDARY_VIEWS)/training_$(1).lib)
boundary_spef = $(if $(filter nominal,$(BOUNDARY_RC)),$(TOP_DIR)/8_final.spef,$(TOP_DIR)/rc/$(corner_rc_$(1)).spef)
boundary_rc   = $(if $(filter nominal,$(BOUNDARY_RC)),nominal,$(corner_rc_$(1)))
boundary-slack: $(foreach corner,slow fast,$(call boundary_lib,$(corner)) $(call boundary_spef,$(corner)))
	@mkdir -p $(CHECKS)/logs
	@case "$(BOUNDARY_RC)" in corner|nominal) ;; *) echo "FAIL boundary: BOUNDARY_RC is corner or nominal, not '$(BOUNDARY_RC)'"; exit 1 ;; esac; \
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then lib=$(call boundary_lib,slow); spef=$(call boundary_spef,slow); rc=$(call boundary_rc,slow); \
	    else lib=$(call boundary_lib,fast); spef=$(call boundary_spef,fast); rc=$(call boundary_rc,fast); fi; \
	    log=$(CHECKS)/logs/boundary_$(boundary_views)_$${corner}_$${mode}_$$rc.log; \
	    CORNER=$$corner MODE=$$mode RC=$$rc LAYOUT=$(TOP_DIR)/8_final.odb TOP_SPEF=$$spef PARTITION_LIB=$$lib \
	      VIEWS=$(boundary_views) REPORT_DIR=$(CHECKS) $(PNR) -exit scripts/boundary_slack.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(INFO|FAIL) boundary' $$log || { echo "FAIL boundary $$corner $$mode: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Latency, skew and depth of the top's tree on its own SPEF, at the slow
# corner against the 4 ns target and at the fast one for the record.
clock-tree:
	@mkdir -p $(CHECKS)/logs
	@status=0; \
	for corner in slow fast; do \
	  DESIGN=iloilo CLOCK_STAGE=8_final CLOCK_CHECKPOINT=$(TOP_FINAL).odb CLOCK_CORNER=$$corner $(PNR) -exit scripts/clock_tree.tcl \
	    > $(CHECKS)/logs/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) clock' $(CHECKS)/logs/clock_tree_$$corner.log \
	    || { echo "FAIL clock tree $$corner: no result, see $(CHECKS)/logs/clock_tree_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chains are traced through the final netlists of both levels, and the
# shift simulation takes its lengths from that trace. A register may stay
# off the chains only under a pattern in SCAN_EXCEPTIONS, which is empty:
# every register of the design is on a chain.
SCAN_DIR        := $(CHECKS)/scan
SCAN_LIBERTY    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_LENGTHS     = $(SCAN_DIR)/$(TOP_LEVEL)_lengths.txt
SCAN_FILES       = $(PART_FINAL).v $(TOP_FINAL).v tests/scan/scan_shift_tb.sv

SCAN_EXCEPTIONS ?= flow/iloilo/off_chain.tsv

# trace of the chains: $(call scan_trace,TOP_NETLIST,EXCEPTIONS,OPTIONS)
scan_trace = python3 scripts/scan_chains.py --top $(1) --partition $(PART_FINAL).v --liberty $(SCAN_LIBERTY) \
               $(if $(2),--exceptions $(2)) $(3)

# The simulator starts a thread for every core unless told otherwise, so the
# run is held to THREADS cores of the shared host.
SCAN_CORES  = taskset -c 0-$(shell echo $$(($(THREADS) - 1)))

# The simulation runs whenever all four chains could be traced, so that a
# failed count and a failed shift are both seen in one run.
scan-shift:
	@mkdir -p $(CHECKS)/logs $(SCAN_DIR)
	@$(call scan_trace,$(TOP_FINAL).v,$(SCAN_EXCEPTIONS),--lengths $(SCAN_LENGTHS) \
	  --description $(SCAN_DIR)/$(TOP_LEVEL)_chains.tsv) > $(CHECKS)/logs/scan_chains.log 2>&1; \
	count=$$?; \
	grep -v -E '^INFO (chain|.*without a Liberty view)' $(CHECKS)/logs/scan_chains.log; \
	test -s $(SCAN_LENGTHS) || { echo "FAIL scan shift: no chain lengths, so no simulation"; exit 1; }; \
	$(SCAN_CORES) $(call sim_run,scan_shift_tb,$(KIT_MODELS),$(SCAN_FILES)) $$(cat $(SCAN_LENGTHS)) \
	  > $(CHECKS)/logs/scan_shift.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECKS)/logs/scan_shift.log; \
	simulation=0; \
	test $$status -eq 0 -a $$(grep -c '^PASS chain' $(CHECKS)/logs/scan_shift.log) -eq 4 \
	  || { echo "FAIL scan shift: see $(CHECKS)/logs/scan_shift.log"; simulation=1; }; \
	test $$count -eq 0 || echo "FAIL scan shift: the chain count failed, see $(CHECKS)/logs/scan_chains.log"; \
	test $$count -eq 0 -a $$simulation -eq 0

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------

ir-total:
	@python3 scripts/ir_total.py --top $(SIGNOFF_TOP) --partition $(SIGNOFF_PART)

# ----------------------------------------------------------------------------
# Pad and strap DC current
# ----------------------------------------------------------------------------

# Sign-off's own segment currents are taken when they exist. Before that the
# router solves the grid with the power of sign-off's workload run.
dc-current:
	@mkdir -p $(CHECKS)/dc $(CHECKS)/logs
	@if [ -f $(SIGNOFF_TOP)/ir/VDD.current.csv ]; then \
	  currents=$(SIGNOFF_TOP)/ir; source="sign-off segment currents"; table=""; \
	elif [ -f $(SIGNOFF_TOP)/power/instances.tsv ]; then \
	  currents=$(CHECKS)/dc; source="the router's grid analysis"; table=$(SIGNOFF_TOP)/power/instances.tsv; \
	else \
	  echo "FAIL dc_current: no workload power yet ($(SIGNOFF_TOP)/ir or power missing); run make signoff first"; \
	  exit 1; \
	fi; \
	OUT_DIR=$(CHECKS)/dc DATABASE=$(TOP_FINAL).odb $${table:+POWER_TABLE=$$table} \
	  $(PNR) -exit scripts/dc_current.tcl > $(CHECKS)/logs/dc_current.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS)/logs/dc_current.log || echo "FAIL dc_current: see $(CHECKS)/logs/dc_current.log"; exit 1; }; \
	python3 scripts/dc_current.py --straps $(CHECKS)/dc/straps.tsv --currents $$currents --source "$$source"

# ----------------------------------------------------------------------------
# Floorplan and pad list on the final layout
# ----------------------------------------------------------------------------

final-floorplan:
	@scripts/check_floorplan.sh --top $(TOP_FINAL).def --partition $(PART_FINAL).def \
	  > $(CHECKS)/logs/floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^floorplan:' $(CHECKS)/logs/floorplan.log; \
	exit $$status

# The pad list in the documents must match the final layout, apart from its
# first line, which names the DEF that it was written from.
pad-list:
	@mkdir -p $(CHECKS)
	@python3 scripts/pad_list.py $(TOP_FINAL).def --out $(CHECKS)/pads.rst
	@if diff <(tail -n +2 $(CHECKS)/pads.rst) <(tail -n +2 doc/pads.rst) > $(CHECKS)/pads.diff; then \
	  echo "PASS pad list: doc/pads.rst matches the final layout"; \
	else \
	  echo "FAIL pad list: doc/pads.rst differs from the final layout, see $(CHECKS)/pads.diff"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

BUS_PLAN := $(CHECKS)/bus_plan

bus-plan:
	@mkdir -p $(BUS_PLAN) $(CHECKS)/logs
	@DATABASE=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef PARTITION_LIB=$(PART_DIR)/views_modes/training_slow.lib \
	  OUT_DIR=$(BUS_PLAN) $(PNR) -exit scripts/bus_plan.tcl > $(CHECKS)/logs/bus_plan.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECKS)/logs/bus_plan.log \
	  || { echo "FAIL bus plan: no result, see $(CHECKS)/logs/bus_plan.log"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare groups that the flow places at the top, and their map
spare-cells:
	@mkdir -p $(CHECKS)
	@python3 scripts/spare_cells.py $(TOP_FINAL).def --map $(CHECKS)/spare_map.tsv

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check is run once on a bad input and must fail on it.
checks-cases: $(B)/iloilo/rc/max.spef $(PART_DIR)/rc/max.spef $(RELEASE_TOP)/8_final.v $(RELEASE_TOP)/8_final.def
	@PNR="$(PNR)" SIM_RUN='$(SCAN_CORES) $(call sim_run,scan_shift_tb,$(KIT_MODELS),$(SCAN_FILES))' \
	  BUILD=$(B) tests/cases/checks/run.sh

endif
