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

# The top reads the bank's views and layout as the top's own flow passes them.
ECO_BANK_VIEWS ?= $(if $(BANK_VIEWS),$(BANK_VIEWS),$(ECO_BANK_WORK)/views)
ECO_BANK_GDS ?= $(if $(BANK_GDS),$(BANK_GDS),$(ECO_BANK_WORK)/results/asap7/llc_bank/base/6_final.gds)

# ORFS in the eco variant of one level: design, work folder, extra variables
ECO_ORFS = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -C $(2) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)" $(3)

# Repair, fill, the final report and the GDS
ECO_STAGE = \
  $(call ECO_ORFS,$(1),$(2),$(3)) run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
    HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_SOURCE_DIR=$(2)/results/asap7/$(4)/base && \
  $(call ECO_ORFS,$(1),$(2),$(3)) do-6_report do-gds && \
  cp $(2)/results/asap7/$(4)/eco/6_1_fill.sdc $(2)/results/asap7/$(4)/eco/6_final.sdc

ECO_TOP_BANK = BANK_VIEWS=$(ECO_BANK_VIEWS) BANK_GDS=$(ECO_BANK_GDS)

.PHONY: bank-eco top-eco

bank-eco:
	$(call ECO_STAGE,bank,$(ECO_BANK_WORK),,llc_bank)

top-eco:
	$(call ECO_STAGE,top,$(ECO_TOP_WORK),$(ECO_TOP_BANK),llc_slice)
