# ============================================================================
# compare.mk : design and one mutant side by side
# ============================================================================

.PHONY: compare

LEVEL        ?= iloilo
SIGNOFF_RUN  ?= $(B)/signoff-$(LEVEL)
MUTANT       ?=
MUTANT_PATCH ?=
COMPARE_RUNS ?=
COMPARE_DIR  := $(B)/compare/$(LEVEL)-$(if $(MUTANT_PATCH),$(basename $(notdir $(MUTANT_PATCH))),$(MUTANT))

# Each side run keeps a second thread busy beside its simulation, so half
# as many side runs as threads go at once.
COMPARE_JOBS ?= $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))

# Outputs timed against a clock of their own in the functional SDC
compare_clocks_iloilo   := fec_clk=fec_decision,fec_soft,fec_seg_sync,fec_field_sync,fec_valid spi_sclk=spi_miso
compare_clocks_training :=

compare_source = $(if $(MUTANT_PATCH),--patch $(MUTANT_PATCH),--signoff-run $(SIGNOFF_RUN) --mutant $(MUTANT))

# The mutant is a number of the sign-off run's mutant table (MUTANT) or a
# patch on rtl/ (MUTANT_PATCH). COMPARE_RUNS=test=swap,test=limits takes
# some of the runs alone.
compare:
	@test -n "$(MUTANT)$(MUTANT_PATCH)" || { echo "compare: give MUTANT=NUMBER or MUTANT_PATCH=FILE"; exit 1; }
	@python3 scripts/compare_mutant.py --level $(LEVEL) $(compare_source) --out $(COMPARE_DIR) \
	  --jobs $(COMPARE_JOBS) $(if $(COMPARE_RUNS),--runs $(COMPARE_RUNS)) \
	  $(addprefix --own-clock ,$(compare_clocks_$(LEVEL))) -- $(call compare_run,iloilo_tb,$(KIT_MODELS))
