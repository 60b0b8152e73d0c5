# Itajai-TPF: LLC data slice with temporal prefetcher

SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_OUT := build/signoff
LEVELS := llc_bank llc_slice

.PHONY: ci ci-function ci-model ci-flow ci-early model bank-place top-place signoff signoff-bank \
  signoff-top handoff clean

# Checks of every landing, in the order that fails fastest
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest -q model/test_llc_model.py

ci-function:
	signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/llc_bank.toml --only lock,design

ci-flow:
	$(MAKE) -f flow/bank/bank.mk bank-place
	$(MAKE) -f flow/bank/bank.mk bank-floorplan-check-fails

ci-early:
	$(MAKE) -f flow/top/top.mk top-synth
	signoff run signoff/llc_slice.toml --early build/flow/llc_slice/results/asap7/llc_slice/base/1_2_yosys.v

# Murphi models, outside CI
model:
	$(MAKE) -f model/model.mk model

bank-place:
	$(MAKE) -f flow/bank/bank.mk bank-place

top-place:
	$(MAKE) -f flow/top/top.mk top-place

# Full build and sign-off
# Both levels from the checkout to GDS, bank first, then sign-off of each level and the
# project's own checks, each followed by its run on a bad input. The bank's sign-off and
# checks run beside the top's flow, on three threads, since the top's detailed route keeps
# only about seven of its twelve busy. Every check runs even when an earlier one fails; the
# list of misses comes at the end.
BANK_CHECKS := signoff-bank bank-port-skew bank-port-skew-fails physical-bank physical-bank-fails \
  scan-shift-bank scan-shift-bank-fails xcheck xcheck-fails
TOP_BESIDE := flat-timing flat-timing-fails clock-table clock-table-fails clock-table-sram-fails \
  port-timing port-timing-fails physical-top physical-top-fails scan-shift-top scan-shift-top-fails
TOP_AFTER := physical-ir physical-ir-fails power-breakdown power-breakdown-fails
OWN_CHECKS := $(filter-out signoff-%,$(BANK_CHECKS)) $(TOP_BESIDE) $(TOP_AFTER)
MISSES := build/own_checks/misses.txt
TOP_SIGNOFF_START := build/signoff_top_start.stamp
.PHONY: $(OWN_CHECKS) signoff-top-flow signoff-bank-checks signoff-top-beside top-checks-beside

# The top always builds on the present bank's views and layout: command-line values
# override any BANK_VIEWS or BANK_GDS in the environment.
SIGNOFF_BANK := BANK_VIEWS=$(CURDIR)/build/flow/llc_bank/views \
  BANK_GDS=$(CURDIR)/build/flow/llc_bank/results/asap7/llc_bank/base/6_final.gds

signoff:
	@date +%s > build/signoff_start.txt 2>/dev/null || { mkdir -p build && date +%s > build/signoff_start.txt ; }
	$(MAKE) -f flow/bank/bank.mk bank-route bank-views
	mkdir -p build/own_checks
	rm -f $(MISSES)
	$(MAKE) -j2 signoff-top-flow signoff-bank-checks
	touch $(TOP_SIGNOFF_START)
	$(MAKE) -j2 signoff-top-beside top-checks-beside
	for check in $(TOP_AFTER) ; do \
	  $(MAKE) $$check || echo $$check >> $(MISSES) ; \
	done
	@echo "signoff: $$(( ($$(date +%s) - $$(cat build/signoff_start.txt)) / 60 )) minutes"
	if [ -s $(MISSES) ] ; then echo "signoff: misses:" ; cat $(MISSES) ; exit 1 ; fi

# Each side runs its own steps one at a time: under the parent's -j2 the flow's make checked
# 2_1_floorplan.sdc, which only the floorplan step writes, before that step had run.
signoff-top-flow:
	$(MAKE) -j1 -f flow/top/top.mk top-route $(SIGNOFF_BANK)

# The top's sign-off spends most of its time in drc, so the own checks that need only its
# parasitics, or nothing of it, run beside it on the four threads that it leaves.
signoff-top-beside:
	$(MAKE) signoff-top SIGNOFF_ARGS="-j 11" || echo signoff-top >> $(MISSES)

top-checks-beside:
	for check in $(TOP_BESIDE) ; do \
	  $(MAKE) -j1 $$check PARASITICS_AFTER=$(CURDIR)/$(TOP_SIGNOFF_START) || echo $$check >> $(MISSES) ; \
	done

signoff-bank-checks:
	for check in $(BANK_CHECKS) ; do \
	  $(MAKE) -j1 $$check SIGNOFF_ARGS="-j 3" || echo $$check >> $(MISSES) ; \
	done

signoff-bank:
	$(MAKE) -f flow/bank/bank.mk bank-signoff

signoff-top:
	$(MAKE) -f flow/top/top.mk top-signoff $(SIGNOFF_BANK)

flat-timing flat-timing-fails clock-table clock-table-fails clock-table-sram-fails port-timing port-timing-fails \
  bank-port-skew bank-port-skew-fails:
	$(MAKE) -f scripts/timing.mk $@

physical-bank physical-bank-fails physical-top physical-top-fails physical-ir physical-ir-fails:
	$(MAKE) -f scripts/physical.mk $@

power-breakdown power-breakdown-fails:
	$(MAKE) -f scripts/power.mk $@

scan-shift-bank scan-shift-bank-fails:
	$(MAKE) -f scripts/sim.mk $(subst -bank,,$@) LEVEL=llc_bank STAGE=6_final

scan-shift-top scan-shift-top-fails:
	$(MAKE) -f scripts/sim.mk $(subst -top,,$@) LEVEL=llc_slice STAGE=6_final

xcheck xcheck-fails:
	$(MAKE) -f scripts/sim.mk $@

# Hand-off to the slice integrator, after make signoff on the same build/: both levels'
# layout, abstracts, timing views, netlists, parasitics and constraints, with the clock
# table, the bank port budgets and a manifest. Name the run: make handoff RUN_NAME=top-route-3
handoff:
	$(MAKE) -f scripts/handoff.mk handoff RUN_NAME="$(RUN_NAME)"

clean:
	rm -rf build/*
