# Itajai-TPF: LLC data slice with temporal prefetcher

SHELL := /bin/bash
.DEFAULT_GOAL := ci
FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_OUT := build/signoff
LEVELS := llc_bank llc_slice

.PHONY: ci ci-function ci-eco ci-model ci-views ci-spacing ci-flow ci-early model bank-place top-place signoff signoff-bank \
  signoff-top handoff clean

# Checks of every landing, in the order that fails fastest
ci: ci-model ci-views ci-spacing ci-function ci-eco ci-flow ci-early

ci-model:
	python3 -m pytest -q model/test_llc_model.py

# The views check on a view of three flops: it passes when every input keeps its checks
# and fails when a setup false path has dropped one, as the bank's flow constraints did.
CI_VIEWS := build/ci_views
ci-views:
	mkdir -p $(CI_VIEWS)
	for false_setup in 0 1 ; do \
	  FLOW_HOME=$(FLOW_HOME) VIEWS_FALSE_SETUP=$$false_setup VIEWS_OUT=$(CI_VIEWS)/false_setup_$$false_setup.lib \
	    sta -no_splash -exit tests/cases/views_one_flop.tcl > $(CI_VIEWS)/false_setup_$$false_setup.log 2>&1 || exit 1 ; \
	done
	python3 scripts/views_check.py $(CI_VIEWS)/false_setup_0.lib --setup-only rst
	python3 scripts/views_check.py $(CI_VIEWS)/false_setup_1.lib --setup-only rst > $(CI_VIEWS)/false_setup_1.txt ; \
	[ $$? -eq 1 ] && grep -q "^FAIL .* se: no setup check" $(CI_VIEWS)/false_setup_1.txt || \
	  { echo "ci-views: FAIL, the view without se's setup check passed"; cat $(CI_VIEWS)/false_setup_1.txt; exit 1; }
	@echo "ci-views: the view without se's setup check failed as it must"

# CI writes no GDS, so the whole-die spacing check runs on a small layout of its own
ci-spacing:
	$(MAKE) -f scripts/physical.mk metal-spacing-case

ci-function:
	signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/llc_bank.toml --only lock,design

# Release 1.2: the patched bench on the patched RTL
ci-eco: eco-sources
	signoff run signoff/llc_slice_eco1.toml --only lock,design,bench

ci-flow:
	$(MAKE) -f flow/bank/bank.mk bank-place
	$(MAKE) -f flow/bank/bank.mk bank-floorplan-check-fails

# CI routes no bank, so the top's early run reads the estimate of the bank's views.
ci-early:
	$(MAKE) -f flow/top/top.mk top-synth
	signoff run signoff/llc_slice.toml -D bank_views=build/flow/llc_slice/estimate \
	  --early build/flow/llc_slice/results/asap7/llc_slice/base/1_2_yosys.v

# Murphi models, outside CI
model:
	$(MAKE) -f model/model.mk model

bank-place:
	$(MAKE) -f flow/bank/bank.mk bank-place

top-place:
	$(MAKE) -f flow/top/top.mk top-place

# Release 1.2 ECO sources
# The RTL and bench of release 1.1 stay as they are in rtl/ and tb/, so that make still builds
# release 1.1's top. The ECO reads a copy with its patches applied, made again whenever a
# patch or a source changes.
ECO_SOURCES ?= build/eco/src
ECO_PATCHES := eco/error_log_rtl.patch eco/error_log_tb.patch
.PHONY: eco-sources eco-route

eco-sources: $(ECO_SOURCES).stamp

$(ECO_SOURCES).stamp: $(ECO_PATCHES) $(shell find rtl tb)
	rm -rf $(ECO_SOURCES) $@
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES) ; do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || \
	    { echo "eco-sources: FAIL, $$patch does not apply"; exit 1; } ; \
	done
	touch $@

# ECO flow on release 1.1's routed top, into the top flow's variant eco1: the patched RTL
# through the base's synthesis, its cones copied into the routed top, then placement,
# routing, fill and the final report
ECO_VARIANT ?= eco1
ECO_RESULTS := build/flow/llc_slice/results/asap7/llc_slice/$(ECO_VARIANT)
ECO_LOGIC := flow/eco/error_log.mk
ECO_LAYOUT := flow/eco/error_log_route.mk

eco-route: eco-sources
	$(MAKE) -f $(ECO_LOGIC) error-log-synth error-log-netlist
	$(MAKE) -f $(ECO_LAYOUT) error-log-route error-log-final
	@for file in 1_2_yosys.v 6_final.odb 6_final.gds 6_final.sdc ; do \
	  [ -s $(ECO_RESULTS)/$$file ] || { echo "eco-route: FAIL, no $(ECO_RESULTS)/$$file"; exit 1; } ; \
	done

# The ECO stage's own checks, with their bad inputs
ECO_STAGE_CHECKS := error-log-netlist-fails error-log-clock-check error-log-clock-check-fails
.PHONY: $(ECO_STAGE_CHECKS)

error-log-netlist-fails:
	$(MAKE) -f $(ECO_LOGIC) $@

error-log-clock-check error-log-clock-check-fails:
	$(MAKE) -f $(ECO_LAYOUT) $@

# Full build and sign-off
# Both levels from the checkout to GDS, bank first, then sign-off of each level and the
# project's own checks, each followed by its run on a bad input. The bank's sign-off and
# checks run beside the top's flow, on three threads, since the top's detailed route keeps
# only about seven of its twelve busy. The release 1.2 ECO is then built on the routed top
# and signed off beside the top's sign-off (signoff-eco), and the levels' figures are compared
# with those recorded in runs/signoff.csv (base-figures). Every check runs even when an
# earlier one fails; the list of misses, the ECO's among them, comes at the end.
BANK_CHECKS := signoff-bank views-bank views-bank-fails bank-port-skew bank-port-skew-fails \
  physical-bank physical-bank-fails metal-spacing-bank metal-spacing-bank-fails scan-shift-bank scan-shift-bank-fails \
  xcheck xcheck-fails
TOP_BESIDE := flat-timing flat-timing-fails clock-table clock-table-fails clock-table-sram-fails \
  port-timing port-timing-fails physical-top physical-top-fails metal-spacing-top metal-spacing-top-fails \
  scan-shift-top scan-shift-top-fails
TOP_AFTER := physical-ir physical-ir-fails power-breakdown power-breakdown-fails
OWN_CHECKS := $(filter-out signoff-% views-%,$(BANK_CHECKS)) $(TOP_BESIDE) $(TOP_AFTER)
MISSES := build/own_checks/misses.txt
TOP_SIGNOFF_START := build/signoff_top_start.stamp
.PHONY: $(OWN_CHECKS) signoff-top-flow signoff-bank-checks signoff-top-beside top-checks-beside

# The top always builds on the present bank's views and layout: command-line values
# override any BANK_VIEWS or BANK_GDS in the environment.
ROUTED_BANK_VIEWS := build/flow/llc_bank/views
SIGNOFF_BANK := BANK_VIEWS=$(CURDIR)/$(ROUTED_BANK_VIEWS) \
  BANK_GDS=$(CURDIR)/build/flow/llc_bank/results/asap7/llc_bank/base/6_final.gds

signoff:
	@date +%s > build/signoff_start.txt 2>/dev/null || { mkdir -p build && date +%s > build/signoff_start.txt ; }
	$(MAKE) -f flow/bank/bank.mk bank-route bank-views
	mkdir -p build/own_checks
	rm -f $(MISSES)
	$(MAKE) -j2 signoff-top-flow signoff-bank-checks
	$(MAKE) base-compare || echo base-compare >> $(MISSES)
	touch $(TOP_SIGNOFF_START)
	$(MAKE) -j3 signoff-top-beside top-checks-beside signoff-eco
	for check in $(TOP_AFTER) base-figures base-figures-fails ; do \
	  $(MAKE) $$check || echo $$check >> $(MISSES) ; \
	done
	@echo "signoff: $$(( ($$(date +%s) - $$(cat build/signoff_start.txt)) / 60 )) minutes"
	if [ -s $(MISSES) ] ; then echo "signoff: misses:" ; cat $(MISSES) ; exit 1 ; fi

# Each side runs its own steps one at a time: under the parent's -j2 the flow's make checked
# 2_1_floorplan.sdc, which only the floorplan step writes, before that step had run.
signoff-top-flow:
	$(MAKE) -j1 -f flow/top/top.mk top-route $(SIGNOFF_BANK)

# The top's sign-off spends most of its time in drc, so the own checks that need only its
# parasitics, or nothing of it, run beside it, and so does the ECO once those parasitics
# are written. The top keeps eight threads, the ECO's flow takes six and its sign-off four.
signoff-top-beside:
	$(MAKE) signoff-top SIGNOFF_ARGS="-j 8" || echo signoff-top >> $(MISSES)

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

# The bank's views: every input with its setup and hold checks, at each corner, so that the
# top's sign-off times every path into a bank in both modes. The bad input is the slow view
# without scan_en's setup check.
VIEWS_CHECK := build/own_checks/views
.PHONY: views-bank views-bank-fails

views-bank:
	mkdir -p $(VIEWS_CHECK)
	python3 scripts/views_check.py $(foreach corner,slow typical fast,$(ROUTED_BANK_VIEWS)/llc_bank_$(corner).lib) \
	  --report $(VIEWS_CHECK)/llc_bank.txt

views-bank-fails:
	mkdir -p $(VIEWS_CHECK)/bad
	python3 tests/cases/views_drop_arc.py $(ROUTED_BANK_VIEWS)/llc_bank_slow.lib $(VIEWS_CHECK)/bad/llc_bank_slow.lib scan_en
	python3 scripts/views_check.py $(VIEWS_CHECK)/bad/llc_bank_slow.lib > $(VIEWS_CHECK)/bad/llc_bank.txt ; \
	[ $$? -eq 1 ] && grep -q "^FAIL .* scan_en: no setup check" $(VIEWS_CHECK)/bad/llc_bank.txt || \
	  { echo "views-bank-fails: FAIL, the view without scan_en's setup check passed"; exit 1; }
	@echo "views-bank-fails: the view without scan_en's setup check failed as it must"

signoff-top:
	$(MAKE) -f flow/top/top.mk top-signoff $(SIGNOFF_BANK)

# The top against a reference build, by checksum, so that a run shows that the ECO starts
# from the signed-off database:
#   make signoff BASE_REFERENCE=<folder of the reference build>
# Without a reference nothing is compared. The layout is left out, since its file holds the
# time at which it was written.
BASE_REFERENCE ?=
BASE_FILES := flow/llc_slice/results/asap7/llc_slice/base/6_final.odb \
  flow/llc_slice/results/asap7/llc_slice/base/6_final.v flow/llc_bank/results/asap7/llc_bank/base/6_final.odb
.PHONY: base-compare

base-compare:
	@if [ -z "$(BASE_REFERENCE)" ] ; then echo "base-compare: no reference build given, nothing compared" ; exit 0 ; fi ; \
	differ=0 ; \
	for file in $(BASE_FILES) ; do \
	  ours=$$(sha256sum 2>/dev/null < build/$$file | cut -c1-64) ; \
	  theirs=$$(sha256sum 2>/dev/null < $(BASE_REFERENCE)/$$file | cut -c1-64) ; \
	  if [ -f build/$$file ] && [ -f $(BASE_REFERENCE)/$$file ] && [ "$$ours" = "$$theirs" ] ; then \
	    echo "base-compare: equal   $$ours $$file" ; \
	  else echo "base-compare: differs $$file (here $${ours:-missing}, reference $${theirs:-missing})" ; differ=1 ; fi ; \
	done ; \
	exit $$differ

# The levels rebuilt: every figure recorded for them in runs/signoff.csv against this
# build's sign-off, for builds whose reference folder is gone
BASE_REPORTS := llc_bank=build/signoff/llc_bank_full/report.json llc_slice=build/signoff/llc_slice_full/report.json
BASE_FIGURES_BAD := build/own_checks/base_figures/moved.csv
.PHONY: base-figures base-figures-fails

base-figures:
	python3 scripts/base_compare.py $(BASE_REPORTS)

# The comparison must fail when one recorded figure of the top moves by 1%.
base-figures-fails:
	mkdir -p $(dir $(BASE_FIGURES_BAD))
	awk -F, -v OFS=, '$$1 == "llc_slice" && !moved { $$3 = $$3 * 1.01 ; moved = 1 } 1' runs/signoff.csv > $(BASE_FIGURES_BAD)
	@if python3 scripts/base_compare.py --recorded $(BASE_FIGURES_BAD) $(BASE_REPORTS) ; then \
	  echo "base-figures-fails: FAIL, a moved figure passed" ; exit 1 ; \
	else echo "base-figures-fails: the moved figure failed as it must" ; fi

# Release 1.2 ECO sign-off
# It starts once the top's sign-off has extracted the top's parasitics. Each own check of
# the top runs again on the ECO's database, netlist, parasitics and configuration, with its
# run on a bad input, into build/own_checks/eco1, after the ECO stage's own checks. The
# bank's own checks read only the bank, which the ECO leaves as it is, so they run once.
# The ECO's flow takes its steps one at a time: under the parent's jobs the flow's make
# wrote the GDS beside the final report, before the DEF that the GDS is made from existed.
ECO_SIGNOFF ?= build/signoff/llc_slice_eco1_full
ECO_OWN_CHECKS ?= build/own_checks/eco1
ECO_SIGNOFF_START := build/signoff_eco1_start.stamp
ECO_CHECK_VARS = OWN_CHECKS=$(ECO_OWN_CHECKS) TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
  TOP_SPEF_DIR=$(ECO_SIGNOFF)/parasitics TOP_ODB=$(ECO_RESULTS)/6_final.odb TOP_GDS=$(ECO_RESULTS)/6_final.gds \
  SCAN_VARIANT=$(ECO_VARIANT) \
  SLICE_REPORT=$(ECO_SIGNOFF)/report.json SLICE_SIGNOFF=$(ECO_SIGNOFF) SLICE_CONFIG=signoff/llc_slice_eco1.toml \
  XCHECK_ROOT=$(ECO_SOURCES)
ECO_OWN_BESIDE := $(addprefix eco1-,$(TOP_BESIDE) xcheck xcheck-fails)
ECO_BESIDE := $(ECO_STAGE_CHECKS) $(ECO_OWN_BESIDE)
ECO_AFTER := $(addprefix eco1-,$(TOP_AFTER))
.PHONY: signoff-eco signoff-eco-beside eco-checks-beside signoff-eco-top $(ECO_OWN_BESIDE) $(ECO_AFTER)

signoff-eco:
	$(MAKE) -f scripts/timing.mk parasitics-wait PARASITICS_AFTER=$(CURDIR)/$(TOP_SIGNOFF_START) || \
	  echo "signoff-eco: the ECO starts without the top's parasitics"
	$(MAKE) -j1 eco-route || echo eco-route >> $(MISSES)
	touch $(ECO_SIGNOFF_START)
	$(MAKE) -j2 signoff-eco-beside eco-checks-beside
	for check in $(ECO_AFTER) ; do \
	  $(MAKE) $$check || echo $$check >> $(MISSES) ; \
	done

signoff-eco-beside:
	$(MAKE) signoff-eco-top SIGNOFF_ARGS="-j 4" || echo signoff-eco-top >> $(MISSES)

eco-checks-beside:
	for check in $(ECO_BESIDE) ; do \
	  $(MAKE) -j1 $$check PARASITICS_AFTER=$(CURDIR)/$(ECO_SIGNOFF_START) || echo $$check >> $(MISSES) ; \
	done

signoff-eco-top:
	signoff run signoff/llc_slice_eco1.toml -D bank_views=$(ROUTED_BANK_VIEWS) --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS)

$(ECO_OWN_BESIDE) $(ECO_AFTER): eco1-%:
	$(MAKE) $* $(ECO_CHECK_VARS)

flat-timing flat-timing-fails clock-table clock-table-fails clock-table-sram-fails port-timing port-timing-fails \
  bank-port-skew bank-port-skew-fails:
	$(MAKE) -f scripts/timing.mk $@

physical-bank physical-bank-fails physical-top physical-top-fails physical-ir physical-ir-fails \
  metal-spacing-bank metal-spacing-bank-fails metal-spacing-top metal-spacing-top-fails:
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
