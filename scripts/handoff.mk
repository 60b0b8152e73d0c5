# Hand-off views for the slice integrator, run from the repository root after make signoff:
#   make -f scripts/handoff.mk handoff RUN_NAME=top-route-3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
include flow/common/dont_use.mk

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORES ?= 3
SCRIPTS := scripts/handoff

# Inputs: the routed levels, the bank's views, each level's sign-off with its extracted
# parasitics, and the flat timing sessions that make signoff leaves behind
BANK_RESULTS ?= build/flow/llc_bank/results/asap7/llc_bank/base
BANK_VIEWS ?= build/flow/llc_bank/views
BANK_SIGNOFF ?= build/signoff/llc_bank_full
BANK_SDC ?= flow/bank/llc_bank.sdc
TOP_RESULTS ?= build/flow/llc_slice/results/asap7/llc_slice/base
TOP_SIGNOFF ?= build/signoff/llc_slice_full
TOP_SDC ?= flow/top/llc_slice.sdc
FLAT ?= build/own_checks/flat_timing
CLOCK_LIMITS ?= scripts/flat_timing/clock_limits.toml

CORNERS := slow typical fast
EXTRACTED := SS TT FF
MODES := func shift
SESSIONS := func_SS func_FF shift_SS shift_FF
BANK_PARASITICS = $(BANK_SIGNOFF)/parasitics
TOP_PARASITICS = $(TOP_SIGNOFF)/parasitics

INPUTS = $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.v $(BANK_VIEWS)/llc_bank.lef \
  $(foreach corner,$(CORNERS),$(BANK_VIEWS)/llc_bank_$(corner).lib) $(BANK_SIGNOFF)/report.json \
  $(foreach corner,$(EXTRACTED),$(BANK_PARASITICS)/$(corner).spef) \
  $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
  $(TOP_SIGNOFF)/report.json $(foreach corner,$(EXTRACTED),$(TOP_PARASITICS)/$(corner).spef) \
  $(foreach session,$(SESSIONS),$(FLAT)/$(session)/figures.tsv) $(FLAT)/budgets/func.sdc $(FLAT)/budgets/shift.sdc \
  $(BANK_SDC) $(TOP_SDC) $(CLOCK_LIMITS)

.PHONY: handoff inputs signoff-match views views-check mode-sdc collect gds-check timing-tables manifest handoff-fails FORCE

handoff:
	@[ -n "$(RUN_NAME)" ] || { echo "handoff: FAIL, name the run that made the databases (RUN_NAME=...)"; exit 1; }
	$(MAKE) -f scripts/handoff.mk inputs
	$(MAKE) -f scripts/handoff.mk signoff-match
	$(MAKE) -f scripts/handoff.mk views mode-sdc
	$(MAKE) -f scripts/handoff.mk views-check
	rm -rf $(HANDOFF)
	$(MAKE) -f scripts/handoff.mk collect gds-check timing-tables
	$(MAKE) -f scripts/handoff.mk manifest
	$(MAKE) -f scripts/handoff.mk handoff-fails

inputs:
	@missing=0; \
	for file in $(INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: FAIL, no $$file (make signoff writes it)"; missing=1; fi; \
	done; \
	exit $$missing

# The layouts, databases and constraints must be the ones that each level's sign-off judged.
signoff-match:
	python3 $(SCRIPTS)/signoff_match.py --report $(BANK_SIGNOFF)/report.json --level llc_bank \
	  $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.odb $(BANK_SDC)
	python3 $(SCRIPTS)/signoff_match.py --report $(TOP_SIGNOFF)/report.json --level llc_slice \
	  $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.odb $(TOP_SDC) $(BANK_SIGNOFF)/report.json

# Sources of the work folder's views and constraints, by name, size and time
# A stamp changes only when a source does, so views made from another database are made
# again even when that database is older than them.
define sources
$(HANDOFF_WORK)/$(1).sources: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@stat -L -c '%n %s %Y' $(2) > $$@.new && { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }
endef
$(eval $(call sources,llc_slice_views,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_SDC) \
  $(foreach corner,$(CORNERS),$(BANK_VIEWS)/llc_bank_$(corner).lib)))
$(eval $(call sources,llc_bank_sdc,$(BANK_RESULTS)/6_final.v $(BANK_PARASITICS)/SS.spef $(BANK_SDC)))
$(eval $(call sources,llc_slice_sdc,$(TOP_RESULTS)/6_final.v $(TOP_PARASITICS)/SS.spef $(TOP_SDC) \
  $(BANK_VIEWS)/llc_bank_slow.lib))

# Liberty of llc_slice at each corner, each in a session of its own, and its abstract
# from the typical session
TOP_WORK := $(HANDOFF_WORK)/llc_slice
TOP_VIEWS := $(TOP_WORK)/views
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(TOP_WORK)) RESULTS_DIR=$(abspath $(TOP_RESULTS)) \
  BANK_VIEWS=$(abspath $(BANK_VIEWS)) NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

$(TOP_VIEWS)/llc_slice_%.lib: $(HANDOFF_WORK)/llc_slice_views.sources flow/common/views.tcl flow/common/stage_report.tcl
	rm -f $@
	start=$$(date +%s); \
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_SDC=$(abspath $(TOP_SDC)) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$* > /dev/null; \
	status=$$?; echo "handoff: llc_slice $* views took $$(( $$(date +%s) - start )) s, status $$status"; \
	[ $$status -eq 0 ] && [ -s $@ ] || { echo "handoff: FAIL, no $@, see $(TOP_WORK)/logs"; rm -f $@; exit 1; }

$(TOP_VIEWS)/llc_slice.lef: $(TOP_VIEWS)/llc_slice_typical.lib
	@[ -s $@ ] || { echo "handoff: FAIL, the typical session wrote no $@"; exit 1; }

views: $(foreach corner,$(CORNERS),$(TOP_VIEWS)/llc_slice_$(corner).lib) $(TOP_VIEWS)/llc_slice.lef

# Every input of both levels' views with its setup and hold checks; the two resets, whose
# hold is no path, with their setup check
views-check:
	python3 scripts/views_check.py $(foreach corner,$(CORNERS),$(BANK_VIEWS)/llc_bank_$(corner).lib) \
	  --report $(HANDOFF_WORK)/views_llc_bank.txt
	python3 scripts/views_check.py $(foreach corner,$(CORNERS),$(TOP_VIEWS)/llc_slice_$(corner).lib) \
	  --setup-only rst_n ring_rst_n --report $(HANDOFF_WORK)/views_llc_slice.txt

# Constraints of each mode, written out by the timer on the routed netlist at SS
# The SDC files of the flow are scripts that pick the mode and find their reference
# registers by clock arrival, so we hand off what they resolve to instead.
SDC_WORK := $(HANDOFF_WORK)/sdc
CORNER_LIBS = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) BANK_VIEWS=$(abspath $(BANK_VIEWS)) print-SLOW_LIB_FILES | sed -n 's/^[A-Z_]*: //p'
SDC_LEVEL_llc_bank := bank
SDC_LEVEL_llc_slice := top
SDC_FILE_llc_bank = $(BANK_SDC)
SDC_FILE_llc_slice = $(TOP_SDC)
SDC_NETLIST_llc_bank = $(BANK_RESULTS)/6_final.v
SDC_NETLIST_llc_slice = $(TOP_RESULTS)/6_final.v
SDC_SPEF_llc_bank = $(BANK_PARASITICS)/SS.spef
SDC_SPEF_llc_slice = $(TOP_PARASITICS)/SS.spef

define mode_sdc
$(SDC_WORK)/$(1)_$(2).sdc: $(SCRIPTS)/mode_sdc.tcl $(HANDOFF_WORK)/$(1)_sdc.sources
	mkdir -p $(SDC_WORK)
	libs="$$$$($$(call CORNER_LIBS,$(SDC_LEVEL_$(1))))"; \
	[ -n "$$$$libs" ] || { echo "handoff: FAIL, no Liberty list for $(1)"; exit 1; }; \
	HANDOFF_LIBS="$$$$libs" HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$$(SDC_NETLIST_$(1)) \
	HANDOFF_SPEF=$$(SDC_SPEF_$(1)) HANDOFF_SDC=$$(SDC_FILE_$(1)) HANDOFF_OUT=$$@ \
	  timeout 1800 sta -no_splash -threads $(HANDOFF_CORES) -exit $(SCRIPTS)/mode_sdc.tcl > $(SDC_WORK)/$(1)_$(2).log 2>&1; \
	grep -q create_clock $$@ 2>/dev/null || { echo "handoff: FAIL, no $$@"; grep -i error $(SDC_WORK)/$(1)_$(2).log | tail -5; \
	  rm -f $$@; exit 1; }
endef
$(foreach level,llc_bank llc_slice,$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

mode-sdc: $(foreach level,llc_bank llc_slice,$(foreach mode,$(MODES),$(SDC_WORK)/$(level)_$(mode).sdc))

# Layout, abstracts, timing views, netlists, parasitics and constraints of both levels
collect:
	mkdir -p $(HANDOFF)/llc_bank $(HANDOFF)/llc_slice
	cp $(BANK_RESULTS)/6_final.gds $(HANDOFF)/llc_bank/llc_bank.gds
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF)/llc_bank/llc_bank.v
	cp $(BANK_VIEWS)/llc_bank.lef $(foreach corner,$(CORNERS),$(BANK_VIEWS)/llc_bank_$(corner).lib) $(HANDOFF)/llc_bank/
	for corner in $(EXTRACTED); do cp $(BANK_PARASITICS)/$$corner.spef $(HANDOFF)/llc_bank/llc_bank_$$corner.spef || exit 1; done
	cp $(SDC_WORK)/llc_bank_func.sdc $(SDC_WORK)/llc_bank_shift.sdc $(HANDOFF)/llc_bank/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/llc_slice/llc_slice.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/llc_slice/llc_slice.v
	cp $(TOP_VIEWS)/llc_slice.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/llc_slice_$(corner).lib) $(HANDOFF)/llc_slice/
	for corner in $(EXTRACTED); do cp $(TOP_PARASITICS)/$$corner.spef $(HANDOFF)/llc_slice/llc_slice_$$corner.spef || exit 1; done
	cp $(SDC_WORK)/llc_slice_func.sdc $(SDC_WORK)/llc_slice_shift.sdc $(HANDOFF)/llc_slice/

# The slice's layout must hold every bank's layout, not an empty cell of its name.
gds-check:
	$(PYTHON_EXE) $(SCRIPTS)/gds_check.py $(HANDOFF)/llc_slice/llc_slice.gds --top llc_slice --macro llc_bank=8
	$(PYTHON_EXE) $(SCRIPTS)/gds_check.py $(HANDOFF)/llc_bank/llc_bank.gds --top llc_bank

# Clock table and bank port budgets from the flat timing sessions
timing-tables:
	python3 $(SCRIPTS)/timing_tables.py --flat $(FLAT) --limits $(CLOCK_LIMITS) --budgets $(BANK_VIEWS) --out $(HANDOFF)/timing \
	  --inputs $(BANK_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v $(BANK_PARASITICS)/SS.spef $(BANK_PARASITICS)/FF.spef \
	  $(TOP_PARASITICS)/SS.spef $(TOP_PARASITICS)/FF.spef

manifest:
	python3 $(SCRIPTS)/manifest.py --dir $(HANDOFF) --run "$(RUN_NAME)" \
	  --verdict llc_bank=$(BANK_SIGNOFF)/report.json --verdict llc_slice=$(TOP_SIGNOFF)/report.json

# Each of the hand-off's own checks must stop on a bad input: a missing view, a database
# that sign-off did not judge, a slice layout whose bank cells are empty, and flat timing
# sessions older than the netlist. Each must stop for that reason and not for a fault of
# its own.
FAILS := $(HANDOFF_WORK)/fails

handoff-fails:
	rm -rf $(FAILS) && mkdir -p $(FAILS)
	$(MAKE) -s -f scripts/handoff.mk inputs BANK_VIEWS=$(FAILS)/no_views > $(FAILS)/inputs.log 2>&1 ; \
	grep "FAIL, no $(FAILS)/no_views/llc_bank.lef" $(FAILS)/inputs.log || \
	  { echo "handoff-fails: FAIL, a missing view passed"; cat $(FAILS)/inputs.log; exit 1; }
	python3 $(SCRIPTS)/signoff_match.py --report $(TOP_SIGNOFF)/report.json --level llc_slice $(BANK_RESULTS)/6_final.odb ; \
	[ $$? -eq 1 ] || { echo "handoff-fails: FAIL, the bank's database passed for the top's"; exit 1; }
	$(PYTHON_EXE) $(SCRIPTS)/gds_check.py $(FAILS)/hollow.gds --write-hollow --top llc_slice --macro llc_bank=8
	$(PYTHON_EXE) $(SCRIPTS)/gds_check.py $(FAILS)/hollow.gds --top llc_slice --macro llc_bank=8 ; \
	[ $$? -eq 1 ] || { echo "handoff-fails: FAIL, the hollow layout did not fail the layout check"; exit 1; }
	mkdir -p $(FAILS)/stale && cp -r $(addprefix $(FLAT)/,$(SESSIONS) budgets) $(FAILS)/stale/
	touch -d '2000-01-01' $(FAILS)/stale/*/figures.tsv
	python3 $(SCRIPTS)/timing_tables.py --flat $(FAILS)/stale --limits $(CLOCK_LIMITS) --budgets $(BANK_VIEWS) --out $(FAILS)/timing \
	  --inputs $(BANK_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v | tee $(FAILS)/stale.log ; \
	grep -q "is older than" $(FAILS)/stale.log || { echo "handoff-fails: FAIL, stale sessions passed"; exit 1; }
	python3 tests/cases/views_drop_arc.py $(TOP_VIEWS)/llc_slice_slow.lib $(FAILS)/llc_slice_slow.lib scan_en
	python3 scripts/views_check.py $(FAILS)/llc_slice_slow.lib --setup-only rst_n ring_rst_n > $(FAILS)/views.log ; \
	[ $$? -eq 1 ] && grep -q "^FAIL .* scan_en: no setup check" $(FAILS)/views.log || \
	  { echo "handoff-fails: FAIL, a view without scan_en's setup check passed"; exit 1; }
	@echo "handoff-fails: every bad input stopped the hand-off as it must"
