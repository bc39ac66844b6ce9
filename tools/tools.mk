# ============================================================================
# tools.mk : tool commands of the team's flow
# ============================================================================

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

# Every run is pinned to four threads because the build host is shared.
THREADS    := 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH      := gatesyn
PNR        := laypnr -threads $(THREADS) -no_init -no_splash
SIM        := poppy sim
EQUIV      := eqcheck
SIGNOFF    := signoff

# synthesis of one level: $(call synth_run,LOG)
synth_run   = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# one stage script with its log: $(call pnr_run,LOG,SCRIPT)
pnr_run     = $(PNR) -log $(1) -exit $(2) > /dev/null

# equivalence of a placed netlist: $(call equiv_run,DESIGN)
equiv_run   = tools/equiv.sh $(1)

# four-state simulation without cell delays: $(call sim_run,TOP,MODELS,FILES)
sim_run     = $(SIM) --top $(1) -nospecify $(addprefix -v ,$(2)) $(3)

# unit bench from its file list, on one thread: $(call unit_run,TOP,LIST)
unit_run    = $(SIM) --threads 1 --top $(1) -f $(2)

# one bench run, sources and plusargs appended by the caller. Beside its
# one simulating thread it keeps a second one busy: $(call compare_run,TOP,MODELS)
compare_run = $(SIM) --threads 1 --build-threads 1 --top $(1) -nospecify $(addprefix -v ,$(2))

# Layout settings that only laypnr has, which the stage scripts from the
# clock tree on source where this variable names them.
export PNR_SETTINGS := tools/pnr_settings.tcl

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------

# Warnings for a constraint whose object list is empty: the router's timer,
# and synthesis for a constraint line that it could not apply.
NO_MATCH   := \[WARNING STA-0(349|351|361|363|364|366|471|472)\]|Warning: \[SDC-002\]
