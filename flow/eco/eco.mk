# ECO round on the routed bank and top, run from the repository root:
#   make -f flow/eco/eco.mk bank-eco
#   make -f flow/eco/eco.mk top-eco
# Each writes the ORFS variant eco next to the routed base variant, with the
# flow's own final report and GDS.

ECO_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(abspath $(ECO_DIR)/../..)
include $(ECO_ROOT)/flow/common/dont_use.mk

FLOW_HOME ?= /opt/orfs/flow
ECO_BANK_WORK ?= $(ECO_ROOT)/build/flow/llc_bank
ECO_TOP_WORK ?= $(ECO_ROOT)/build/flow/llc_slice
ECO_CORES ?= 12

# A round aims just past sign-off: the flow's 20 ps of hold margin put 1,608 buffers
# into a routed bank, and its router then took as long as a full route.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 0

# Passes of each route of the changed nets, and routes again with the held nets that the
# router or its rule check names
ECO_ROUTE_PASSES ?= 10
ECO_RELEASE_ROUNDS ?= 3

# The top reads the bank's views and layout as the top's own flow passes them.
ECO_BANK_VIEWS ?= $(if $(BANK_VIEWS),$(BANK_VIEWS),$(ECO_BANK_WORK)/views)
ECO_BANK_GDS ?= $(if $(BANK_GDS),$(BANK_GDS),$(ECO_BANK_WORK)/results/asap7/llc_bank/base/6_final.gds)

# ORFS in one variant of one level: design, work folder, variant, extra variables
ECO_ORFS = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -C $(2) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2) FLOW_VARIANT=$(3) \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)" $(4)

# Repair and route, from the base variant into another: design, work folder,
# variant, extra variables, design name
ECO_ROUND = $(call ECO_ORFS,$(1),$(2),$(3),$(4)) run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
  ECO_SOURCE_DIR=$(2)/results/asap7/$(5)/base ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
  ECO_RELEASE_ROUNDS=$(ECO_RELEASE_ROUNDS)

# Repair, fill, the final report and the GDS
ECO_STAGE = \
  $(call ECO_ROUND,$(1),$(2),eco,$(3) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN),$(4)) && \
  $(call ECO_ORFS,$(1),$(2),eco,$(3)) do-6_report do-gds && \
  cp $(2)/results/asap7/$(4)/eco/6_1_fill.sdc $(2)/results/asap7/$(4)/eco/6_final.sdc

ECO_TOP_BANK = BANK_VIEWS=$(ECO_BANK_VIEWS) BANK_GDS=$(ECO_BANK_GDS)

.PHONY: bank-eco top-eco bank-eco-idle-check bank-eco-compare bank-eco-compare-fails top-vt-idle-check \
  top-vt-idle-check-fails

bank-eco:
	$(call ECO_STAGE,bank,$(ECO_BANK_WORK),,llc_bank)

top-eco:
	$(call ECO_STAGE,top,$(ECO_TOP_WORK),$(ECO_TOP_BANK),llc_slice)

# Idle round
# A round that is given nothing to repair must write the database that it read,
# fill and guides included. Margins cannot make the routed bank idle: at a slew
# margin of 0 the round still finds nine nets over the limit on bank-route-4,
# which sign-off passes, and repair_design takes no negative margin (RSZ-0067).
# So the idle round runs every step of a round but the repair itself.
ECO_IDLE_TARGETS ?= ECO_REPAIRS=
ECO_COMPARE_INPUT ?= $(ECO_BANK_WORK)/results/asap7/llc_bank/base/6_final.odb
ECO_COMPARE_OUTPUT ?= $(ECO_BANK_WORK)/results/asap7/llc_bank/eco_idle/6_1_fill.odb
ECO_COMPARE_DIR ?= $(ECO_BANK_WORK)/eco_idle_check

bank-eco-idle-check:
	$(call ECO_ROUND,bank,$(ECO_BANK_WORK),eco_idle,$(ECO_IDLE_TARGETS),llc_bank)
	$(MAKE) --no-print-directory -f $(ECO_DIR)/eco.mk bank-eco-compare

# Digests of cells, pins, wires, guides and special wires, input against output
bank-eco-compare:
	mkdir -p $(ECO_COMPARE_DIR)
	DIGEST_DB=$(ECO_COMPARE_INPUT) DIGEST_FILE=$(ECO_COMPARE_DIR)/input.txt \
	  openroad -no_init -no_splash -exit $(ECO_DIR)/digest.tcl > $(ECO_COMPARE_DIR)/input.log 2>&1
	DIGEST_DB=$(ECO_COMPARE_OUTPUT) DIGEST_FILE=$(ECO_COMPARE_DIR)/output.txt \
	  openroad -no_init -no_splash -exit $(ECO_DIR)/digest.tcl > $(ECO_COMPARE_DIR)/output.log 2>&1
	@if cmp -s $(ECO_COMPARE_DIR)/input.txt $(ECO_COMPARE_DIR)/output.txt; then \
	  echo "ECO idle check: $$(grep -c '^inst ' $(ECO_COMPARE_DIR)/output.txt) cells and $$(grep -c '^net ' $(ECO_COMPARE_DIR)/output.txt) nets unchanged"; \
	else \
	  diff $(ECO_COMPARE_DIR)/input.txt $(ECO_COMPARE_DIR)/output.txt | cut -c1-200 > $(ECO_COMPARE_DIR)/difference.txt; \
	  echo "ECO idle check FAILED: $$(grep -c '^[<>]' $(ECO_COMPARE_DIR)/difference.txt) digest lines differ ($(ECO_COMPARE_DIR)/difference.txt)"; \
	  head -20 $(ECO_COMPARE_DIR)/difference.txt; \
	  exit 1; \
	fi

# The comparison must fail on the output of a round that changed cells.
ECO_CHANGED_OUTPUT ?= $(ECO_BANK_WORK)/results/asap7/llc_bank/eco/6_1_fill.odb
ECO_FAILS_DIR ?= $(ECO_BANK_WORK)/eco_compare_fails

bank-eco-compare-fails:
	mkdir -p $(ECO_FAILS_DIR)
	$(MAKE) --no-print-directory -f $(ECO_DIR)/eco.mk bank-eco-compare ECO_COMPARE_OUTPUT=$(ECO_CHANGED_OUTPUT) \
	  ECO_COMPARE_DIR=$(ECO_FAILS_DIR) > $(ECO_FAILS_DIR)/compare.log 2>&1 ; \
	grep "ECO idle check FAILED" $(ECO_FAILS_DIR)/compare.log || \
	  { echo "bank-eco-compare-fails: FAIL, a round that changed cells passed"; cat $(ECO_FAILS_DIR)/compare.log; exit 1; }

# Idle threshold-voltage swap
# The top's final report swaps cells of paths under its setup target to SLVT
# (flow/common/vt_swap.tcl). With no path under the target it must write the database that
# it read: the idle run gives it a target below every slack and compares its output with
# the routed and filled database. The bad case compares that database with a final
# database whose swap changed cells, and passes only when the comparison fails.
VT_IDLE_SOURCE := $(ECO_TOP_WORK)/results/asap7/llc_slice/base
VT_IDLE_DIR ?= $(ECO_TOP_WORK)/vt_idle_check
VT_SWAPPED_OUTPUT ?= $(VT_IDLE_SOURCE)/6_final.odb
VT_SWAPPED_REPORT ?= $(ECO_TOP_WORK)/reports/asap7/llc_slice/base/6_vt_swap.rpt

top-vt-idle-check:
	mkdir -p $(VT_IDLE_DIR)
	$(call ECO_ORFS,top,$(ECO_TOP_WORK),base,$(ECO_TOP_BANK)) run RUN_SCRIPT=$(ECO_DIR)/vt_idle.tcl \
	  RUN_LOG_NAME_STEM=vt_idle VT_IDLE_OUTPUT=$(VT_IDLE_DIR)/idle.odb \
	  VT_SWAP_SETUP_TARGET=-1000000 VT_SWAP_REPORT=$(VT_IDLE_DIR)/vt_swap.rpt
	$(MAKE) --no-print-directory -f $(ECO_DIR)/eco.mk bank-eco-compare ECO_COMPARE_INPUT=$(VT_IDLE_SOURCE)/6_1_fill.odb \
	  ECO_COMPARE_OUTPUT=$(VT_IDLE_DIR)/idle.odb ECO_COMPARE_DIR=$(VT_IDLE_DIR)

top-vt-idle-check-fails:
	mkdir -p $(VT_IDLE_DIR)/fails
	grep -q "^swap " $(VT_SWAPPED_REPORT) || \
	  { echo "top-vt-idle-check-fails: the swap of $(VT_SWAPPED_OUTPUT) changed no cell, so it is no bad case"; exit 1; }
	$(MAKE) --no-print-directory -f $(ECO_DIR)/eco.mk bank-eco-compare ECO_COMPARE_INPUT=$(VT_IDLE_SOURCE)/6_1_fill.odb \
	  ECO_COMPARE_OUTPUT=$(VT_SWAPPED_OUTPUT) ECO_COMPARE_DIR=$(VT_IDLE_DIR)/fails > $(VT_IDLE_DIR)/fails/compare.log 2>&1 ; \
	grep "ECO idle check FAILED" $(VT_IDLE_DIR)/fails/compare.log || \
	  { echo "top-vt-idle-check-fails: FAIL, a swap that changed cells passed"; cat $(VT_IDLE_DIR)/fails/compare.log; exit 1; }
