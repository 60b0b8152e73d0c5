# Flat timing, clock table and bank port checks, run from the repository root:
#   make -k -f scripts/timing.mk flat-timing clock-table port-timing bank-port-skew

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_CHECKS ?= build/own_checks
OWN := $(OWN_CHECKS)/flat_timing
SCRIPTS := scripts/flat_timing

# Inputs: both levels' final netlists and the sign-off's extracted parasitics, and the
# bank's layout as its sign-off exported it
BANK_NETLIST ?= build/flow/llc_bank/results/asap7/llc_bank/base/6_final.v
BANK_SIGNOFF ?= build/signoff/llc_bank_full
BANK_SPEF_DIR ?= $(BANK_SIGNOFF)/parasitics
BANK_LAYOUT ?= $(BANK_SIGNOFF)/layout/final.odb
TOP_NETLIST ?= build/flow/llc_slice/results/asap7/llc_slice/base/6_final.v
TOP_SPEF_DIR ?= build/signoff/llc_slice_full/parasitics
TOP_SDC ?= flow/top/llc_slice.sdc
BANK_SDC ?= flow/bank/llc_bank.sdc
CLOCK_LIMITS ?= $(SCRIPTS)/clock_limits.toml
BANK_VIEWS ?= build/flow/llc_bank/views
SESSION_TIMEOUT ?= 1800

# Corners: the top's lists without the bank's own view, since the bank is expanded here,
# and with the bank's SRAMs
BANK_RAM_LIBS := $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeram_256x64.lib
CORNER_LIBS = { $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  FLOW_HOME=$(FLOW_HOME) print-$(1) | sed -n 's/^[A-Z_]*: //p' ; echo $(BANK_RAM_LIBS) ; } | \
  tr ' ' '\n' | grep -v '/llc_bank_[a-z]*\.lib$$' | awk 'NF && !seen[$$0]++'
CORNER_LIST_SS := SLOW_LIB_FILES
CORNER_LIST_FF := FAST_LIB_FILES

SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: parasitics-wait flat-inputs flat-sessions flat-timing flat-timing-fails clock-table clock-table-fails clock-table-sram-fails \
  port-timing port-timing-fails bank-port-inputs bank-port-skew bank-port-skew-fails flat-development

# Given PARASITICS_AFTER (a file that make signoff touches as the top's sign-off starts),
# the checks first wait up to an hour for that sign-off to extract the top's parasitics.
# A sign-off that has written its report by then will write none. The report's path is
# made from the text of the parasitics folder, which a sign-off that failed early never
# creates (in run clean-7 each ECO check then waited its full hour).
PARASITICS_AFTER ?=
TOP_SIGNOFF_REPORT ?= $(dir $(TOP_SPEF_DIR:%/=%))report.json

parasitics-wait:
	@if [ -n "$(PARASITICS_AFTER)" ]; then \
	  for minute in $$(seq 60); do \
	    if [ $(TOP_SPEF_DIR)/FF.spef -nt $(PARASITICS_AFTER) ] && \
	      grep -q "SCRIPT FINISHED" $(TOP_SPEF_DIR)/SS.log 2>/dev/null; then \
	      sleep 30; break; \
	    fi; \
	    [ $(TOP_SIGNOFF_REPORT) -nt $(PARASITICS_AFTER) ] && break; \
	    sleep 60; \
	  done; \
	  for corner in SS FF TT; do \
	    [ $(TOP_SPEF_DIR)/$$corner.spef -nt $(PARASITICS_AFTER) ] || \
	      { echo "parasitics-wait: FAIL, sign-off wrote no $(TOP_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	  done; \
	fi

flat-inputs: parasitics-wait
	@missing=0; \
	for file in $(BANK_NETLIST) $(TOP_NETLIST) $(BANK_SPEF_DIR)/SS.spef $(BANK_SPEF_DIR)/FF.spef \
	  $(TOP_SPEF_DIR)/SS.spef $(TOP_SPEF_DIR)/FF.spef $(TOP_SDC) $(BANK_SDC) $(CLOCK_LIMITS); do \
	  if [ ! -s $$file ]; then echo "flat-inputs: FAIL, no $$file"; missing=1; fi; \
	done; \
	exit $$missing

# One session for each mode and corner, two at a time
# sta reads its script as it runs, so each session runs a copy that later edits cannot reach.
$(OWN)/%/figures.tsv: $(SCRIPTS)/flat_session.tcl $(TOP_SDC) $(BANK_NETLIST) $(TOP_NETLIST) \
  $(BANK_SPEF_DIR)/SS.spef $(BANK_SPEF_DIR)/FF.spef $(TOP_SPEF_DIR)/SS.spef $(TOP_SPEF_DIR)/FF.spef
	rm -rf $(OWN)/$* && mkdir -p $(OWN)/$*
	cp $(SCRIPTS)/flat_session.tcl $(OWN)/$*/
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	libs="$$($(call CORNER_LIBS,$(CORNER_LIST_$(word 2,$(subst _, ,$*)))))"; \
	[ -n "$$libs" ] || { echo "flat timing: FAIL, no Liberty list for $$corner"; exit 1; }; \
	start=$$(date +%s); \
	FLAT_OUT=$(OWN)/$* FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SDC) \
	FLAT_BANK_NETLIST=$(BANK_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	FLAT_BANK_SPEF=$(BANK_SPEF_DIR)/$$corner.spef FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/$$corner.spef \
	  timeout $(SESSION_TIMEOUT) sta -no_splash -threads 2 -exit $(OWN)/$*/flat_session.tcl \
	  > $(OWN)/$*/session.log 2>&1; \
	status=$$?; echo "flat timing: $* took $$(( $$(date +%s) - start )) s, status $$status"; \
	grep -q '^complete' $@ 2>/dev/null || { grep -i "error" $(OWN)/$*/session.log | tail -5; rm -f $@; exit 1; }

SESSION_JOBS ?= 2

flat-sessions: flat-inputs
	$(MAKE) -f scripts/timing.mk -j$(SESSION_JOBS) $(foreach session,$(SESSIONS),$(OWN)/$(session)/figures.tsv)

# Flat setup and hold
flat-timing: flat-sessions
	python3 $(SCRIPTS)/flat_timing.py --out $(OWN)/flat_timing.txt $(addprefix $(OWN)/,$(SESSIONS))

# A hold uncertainty beyond any path must fail it.
FLAT_BAD := $(OWN)/bad

flat-timing-fails: flat-inputs
	$(MAKE) -f scripts/timing.mk $(FLAT_BAD)/func_FF/figures.tsv OWN=$(FLAT_BAD) TOP_SDC=tests/cases/flat_timing_hold_margin.sdc
	python3 $(SCRIPTS)/flat_timing.py --out $(FLAT_BAD)/flat_timing.txt $(FLAT_BAD)/func_FF ; status=$$? ; \
	if [ $$status -eq 1 ] ; then echo "flat-timing-fails: the bad input failed the check as it must" ; \
	else echo "flat-timing-fails: FAIL, the check returned $$status on the bad input" ; exit 1 ; fi

# Clock table, from the functional sessions
clock-table: flat-sessions
	python3 $(SCRIPTS)/clock_table.py --limits $(CLOCK_LIMITS) --budgets $(BANK_VIEWS) --out $(OWN) $(OWN)/func_SS $(OWN)/func_FF

clock-table-fails: flat-sessions
	python3 $(SCRIPTS)/clock_table.py --limits tests/cases/flat_timing_clock_limits.toml --budgets $(BANK_VIEWS) --out $(OWN)/bad_clock \
	  $(OWN)/func_SS $(OWN)/func_FF ; status=$$? ; \
	if [ $$status -eq 1 ] ; then echo "clock-table-fails: the bad input failed the check as it must" ; \
	else echo "clock-table-fails: FAIL, the check returned $$status on the bad input" ; exit 1 ; fi

# Without the bank SRAMs' clock pins the table must stop rather than pass on the flops alone.
SRAM_BAD ?= $(OWN)/bad_sram

clock-table-sram-fails: flat-sessions
	rm -rf $(SRAM_BAD) && mkdir -p $(SRAM_BAD)/func_SS
	cp $(OWN)/func_SS/figures.tsv $(OWN)/func_SS/bank_ports.tsv $(OWN)/func_SS/port_registers.tsv $(SRAM_BAD)/func_SS/
	grep -v 'u_bank\[[0-9]*\]/[^[:space:]]*u_ram/clk' $(OWN)/func_SS/clock_sinks.tsv > $(SRAM_BAD)/func_SS/clock_sinks.tsv
	python3 $(SCRIPTS)/clock_table.py --limits $(CLOCK_LIMITS) --budgets $(BANK_VIEWS) --out $(SRAM_BAD) $(SRAM_BAD)/func_SS ; status=$$? ; \
	if [ $$status -eq 2 ] ; then echo "clock-table-sram-fails: the bad input stopped the check as it must" ; \
	else echo "clock-table-sram-fails: FAIL, the check returned $$status on the bad input" ; exit 1 ; fi

# Bank port hold and budgets
# The budgets are the bank's own port delays for each mode, as its constraints set them.
$(OWN)/budgets/%.sdc: $(SCRIPTS)/bank_budgets.tcl $(BANK_SDC) $(BANK_NETLIST)
	mkdir -p $(dir $@)
	FLAT_MODE=$* FLAT_LIBS="$$($(call CORNER_LIBS,SLOW_LIB_FILES))" FLAT_BANK_SDC=$(BANK_SDC) \
	FLAT_BANK_NETLIST=$(BANK_NETLIST) FLAT_BUDGETS=$@ \
	  timeout 600 sta -no_splash -exit $(SCRIPTS)/bank_budgets.tcl > $(OWN)/budgets/$*.log 2>&1 ; \
	grep -q set_input_delay $@ 2>/dev/null || { grep -i error $(OWN)/budgets/$*.log | tail -5; rm -f $@; exit 1; }

port-timing: flat-sessions $(OWN)/budgets/func.sdc $(OWN)/budgets/shift.sdc
	python3 $(SCRIPTS)/port_timing.py --budgets $(OWN)/budgets/func.sdc $(OWN)/budgets/shift.sdc --out $(OWN) \
	  $(addprefix $(OWN)/,$(SESSIONS))

# The bank's delays cut to a tenth of the period must fail it.
PORT_BAD := $(OWN)/bad_ports

port-timing-fails: flat-sessions
	$(MAKE) -f scripts/timing.mk $(PORT_BAD)/budgets/func.sdc $(PORT_BAD)/budgets/shift.sdc OWN=$(PORT_BAD) \
	  BANK_SDC=tests/cases/flat_timing_bank_budgets.sdc
	python3 $(SCRIPTS)/port_timing.py --budgets $(PORT_BAD)/budgets/func.sdc $(PORT_BAD)/budgets/shift.sdc \
	  --out $(PORT_BAD) $(addprefix $(OWN)/,$(SESSIONS)) > $(PORT_BAD)/port_timing.log ; status=$$? ; \
	tail -3 $(PORT_BAD)/port_timing.log ; \
	if [ $$status -eq 1 ] ; then echo "port-timing-fails: the bad input failed the check as it must" ; \
	else echo "port-timing-fails: FAIL, the check returned $$status on the bad input" ; exit 1 ; fi

# Bank port registers against their mean
# One session a corner on the bank alone, with the layout and parasitics of its sign-off
# and the Liberty lists of its own flow
BANK_PORTS ?= $(OWN)/bank_ports
BANK_CORNER_LIBS = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk \
  FLOW_HOME=$(FLOW_HOME) print-$(1) | sed -n 's/^[A-Z_]*: //p'

bank-port-inputs:
	@missing=0; \
	for file in $(BANK_LAYOUT) $(BANK_SPEF_DIR)/SS.spef $(BANK_SPEF_DIR)/FF.spef $(BANK_SDC) $(CLOCK_LIMITS); do \
	  if [ ! -s $$file ]; then echo "bank-port-inputs: FAIL, no $$file"; missing=1; fi; \
	done; \
	exit $$missing

$(BANK_PORTS)/%/figures.tsv: $(SCRIPTS)/bank_ports_session.tcl $(BANK_SDC) $(BANK_LAYOUT) $(BANK_SPEF_DIR)/%.spef
	rm -rf $(BANK_PORTS)/$* && mkdir -p $(BANK_PORTS)/$*
	cp $(SCRIPTS)/bank_ports_session.tcl $(BANK_PORTS)/$*/
	libs="$$($(call BANK_CORNER_LIBS,$(CORNER_LIST_$*)))"; \
	[ -n "$$libs" ] || { echo "bank port skew: FAIL, no Liberty list for $*"; exit 1; }; \
	BANK_OUT=$(BANK_PORTS)/$* BANK_MODE=func BANK_CORNER=$* BANK_LIBS="$$libs" BANK_ODB=$(BANK_LAYOUT) \
	BANK_SPEF=$(BANK_SPEF_DIR)/$*.spef BANK_SDC=$(BANK_SDC) \
	  timeout $(SESSION_TIMEOUT) openroad -no_init -no_splash -exit -threads 2 $(BANK_PORTS)/$*/bank_ports_session.tcl \
	  > $(BANK_PORTS)/$*/session.log 2>&1; \
	grep -q '^complete' $@ 2>/dev/null || { grep -i error $(BANK_PORTS)/$*/session.log | tail -5; rm -f $@; exit 1; }

bank-port-skew: bank-port-inputs
	$(MAKE) -f scripts/timing.mk $(BANK_PORTS)/SS/figures.tsv $(BANK_PORTS)/FF/figures.tsv
	python3 $(SCRIPTS)/bank_port_skew.py --limits $(CLOCK_LIMITS) --out $(BANK_PORTS)/bank_port_skew.txt \
	  $(BANK_PORTS)/SS $(BANK_PORTS)/FF

# A window far below any built tree must fail it.
bank-port-skew-fails: bank-port-inputs
	$(MAKE) -f scripts/timing.mk $(BANK_PORTS)/SS/figures.tsv $(BANK_PORTS)/FF/figures.tsv
	python3 $(SCRIPTS)/bank_port_skew.py --limits tests/cases/bank_port_skew_limits.toml \
	  --out $(BANK_PORTS)/bad/bank_port_skew.txt $(BANK_PORTS)/SS $(BANK_PORTS)/FF ; status=$$? ; \
	if [ $$status -eq 1 ] ; then echo "bank-port-skew-fails: the bad input failed the check as it must" ; \
	else echo "bank-port-skew-fails: FAIL, the check returned $$status on the bad input" ; exit 1 ; fi

# Development inputs
# Until the top is routed, its placed database stands in: a netlist written from it and
# placement-estimate parasitics, one file for both corners. The bank's previous complete
# run stands in while a new one rewrites the final folders.
DEVELOPMENT := $(OWN)/development
DEVELOPMENT_ODB ?= build/flow/llc_slice/results/asap7/llc_slice/base/3_place.odb
DEVELOPMENT_VARS := TOP_NETLIST=$(DEVELOPMENT)/llc_slice.v TOP_SPEF_DIR=$(DEVELOPMENT) \
  BANK_NETLIST=build/flow/llc_bank_r2/results/asap7/llc_bank/base/6_final.v \
  BANK_SPEF_DIR=build/signoff/llc_bank_r2/parasitics

flat-development:
	mkdir -p $(DEVELOPMENT)
	DEV_LIBS="$$($(call CORNER_LIBS,SLOW_LIB_FILES))" \
	DEV_ODB=$(DEVELOPMENT_ODB) DEV_NETLIST=$(DEVELOPMENT)/llc_slice.v DEV_SPEF=$(DEVELOPMENT)/SS.spef \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit -threads 2 $(SCRIPTS)/dev_top.tcl > $(DEVELOPMENT)/development.log 2>&1
	cp $(DEVELOPMENT)/SS.spef $(DEVELOPMENT)/FF.spef
	@echo "flat-development: run the checks with $(DEVELOPMENT_VARS)"
