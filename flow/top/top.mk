# llc_slice flow targets, run from the repository root:
#   make -f flow/top/top.mk top-place

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD := $(REPO_ROOT)/build/flow/llc_slice
BANK_BUILD := $(REPO_ROOT)/build/flow/llc_bank
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

include $(REPO_ROOT)/flow/common/dont_use.mk

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=6 DONT_USE_CELLS="$(ASAP7_DONT_USE)"
TOP_RESULTS := $(TOP_BUILD)/results/asap7/llc_slice/base

.PHONY: top-estimate top-views top-synth top-floorplan top-place top-place-repair top-place-timing top-grt top-picture top-clean

# Estimated bank abstract from the bank's RTL ports and planned outline
top-estimate: $(TOP_BUILD)/estimate/llc_bank.lef

$(TOP_BUILD)/estimate/llc_bank.lef: $(TOP_FLOW)/bank_estimate.py $(wildcard $(REPO_ROOT)/rtl/bank/*.sv)
	mkdir -p $(TOP_BUILD)/estimate
	yosys -q -p "read_liberty -lib $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeram_256x64.lib \
	  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  read_slang $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(REPO_ROOT)/rtl/bank/*.sv)) --top llc_bank; \
	  write_json $(TOP_BUILD)/estimate/llc_bank_rtl.json"
	python3 $(TOP_FLOW)/bank_estimate.py --ports $(TOP_BUILD)/estimate/llc_bank_rtl.json --out $(TOP_BUILD)/estimate

# Bank abstract and timing views from the bank's latest placed or later database
BANK_RESULTS := $(BANK_BUILD)/results/asap7/llc_bank/base
BANK_VARIABLE = $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(REPO_ROOT)/flow/bank/config.mk \
  WORK_HOME=$(BANK_BUILD) print-$(1) | sed -n 's/^[A-Z_]*: //p'

TOP_VIEWS_DIR ?= $(TOP_BUILD)/views

top-views:
	mkdir -p $(TOP_VIEWS_DIR)
	odb=""; \
	for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do \
	  if [ -z "$$odb" ] && [ -f $(BANK_RESULTS)/$$stage.odb ]; then odb=$(BANK_RESULTS)/$$stage.odb; fi; \
	done; \
	if [ -z "$$odb" ]; then echo "top-views: no placed llc_bank database in $(BANK_RESULTS)"; exit 1; fi; \
	lefs="$$($(call BANK_VARIABLE,TECH_LEF)) $$($(call BANK_VARIABLE,SC_LEF)) $$($(call BANK_VARIABLE,ADDITIONAL_LEFS))"; \
	for corner in slow typical fast; do \
	  libs=$$($(call BANK_VARIABLE,$$(echo $$corner | tr a-z A-Z)_LIB_FILES)); \
	  VIEW_CORNER=$$corner BANK_ODB=$$odb TOP_VIEWS=$(TOP_VIEWS_DIR) BANK_SDC=$(REPO_ROOT)/flow/bank/llc_bank.sdc \
	  VIEW_LEFS="$$lefs" VIEW_LIBS="$$libs" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit -threads 6 -log $(TOP_VIEWS_DIR)/bank_views_$$corner.log \
	    $(TOP_FLOW)/bank_views.tcl || exit 1; \
	done

top-synth: top-estimate
	$(ORFS) synth

top-floorplan: top-synth
	$(ORFS) floorplan

top-place: top-floorplan
	$(ORFS) place

# Timing repair after placement, as the stock flow does it
top-place-repair: top-place
	$(ORFS) place_repair_timing

# Slow corner timing of the placed design
TOP_VARIABLE = $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_BUILD) print-$(1) | sed -n 's/^[A-Z_]*: //p'

TOP_TIMING_STAGE ?= 3_place
TIMING_SETUP = TIMING_ODB=$(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb SDC_FILE=$(TOP_FLOW)/llc_slice.sdc \
  TIMING_LEFS="$$($(call TOP_VARIABLE,TECH_LEF)) $$($(call TOP_VARIABLE,SC_LEF)) $$($(call TOP_VARIABLE,ADDITIONAL_LEFS))" \
  TIMING_LIBS="$$($(call TOP_VARIABLE,SLOW_LIB_FILES))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

top-place-timing:
	$(TIMING_SETUP) openroad -no_init -no_splash -exit -threads 6 -log $(TOP_BUILD)/place_timing.log \
	  $(TOP_FLOW)/place_timing.tcl

# Global route of the placed design, for congestion; the clock tree is not built.
# ROUTE_REPAIR=1 repairs setup with the routed parasitics afterwards.
ROUTE_REPAIR ?= 0
top-grt:
	$(TIMING_SETUP) ROUTE_REPORT=$(TOP_BUILD)/congestion$(ROUTE_TAG).rpt ROUTE_REPAIR=$(ROUTE_REPAIR) \
	  DONT_USE_CELLS="$(ASAP7_DONT_USE)" openroad -no_init -no_splash -exit -threads 6 \
	  -log $(TOP_BUILD)/route_check$(ROUTE_TAG).log $(TOP_FLOW)/route_check.tcl

# Placement picture
top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb PICTURE_BOXES=$(TOP_BUILD)/picture_boxes.txt \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl
	klayout -zz -r $(TOP_FLOW)/picture.py -rd boxes=$(TOP_BUILD)/picture_boxes.txt \
	  -rd png=$(TOP_BUILD)/llc_slice_place.png

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
