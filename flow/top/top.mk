# llc_slice flow targets, run from the repository root:
#   make -f flow/top/top.mk top-place

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(REPO_ROOT)/build/flow/llc_slice
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

include $(REPO_ROOT)/flow/common/dont_use.mk
include $(TOP_FLOW)/bank_views.mk

# Runs repeat exactly only at a fixed thread count. The top's detailed route takes most of
# its run, so it gets 12.
TOP_CORES := 12

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
  BANK_VIEWS=$(BANK_VIEWS) BANK_GDS=$(BANK_GDS)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/llc_slice/base

.PHONY: top-estimate top-stamps top-synth top-floorplan top-place top-place-repair top-cts top-route top-signoff \
  top-views top-handoff top-place-timing top-grt top-route-image top-picture top-clean

# Estimated bank abstract from the bank's RTL ports and planned outline
top-estimate: $(TOP_BUILD)/estimate/llc_bank.lef

$(TOP_BUILD)/estimate/llc_bank.lef: $(TOP_FLOW)/bank_estimate.py $(wildcard $(REPO_ROOT)/rtl/bank/*.sv)
	mkdir -p $(TOP_BUILD)/estimate
	yosys -q -p "read_liberty -lib $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeram_256x64.lib \
	  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  read_slang $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(REPO_ROOT)/rtl/bank/*.sv)) --top llc_bank; \
	  write_json $(TOP_BUILD)/estimate/llc_bank_rtl.json"
	python3 $(TOP_FLOW)/bank_estimate.py --ports $(TOP_BUILD)/estimate/llc_bank_rtl.json --out $(TOP_BUILD)/estimate

# Results whose inputs kept their content stay; the rest are built again. The bank's views,
# clock budget and layout count from synthesis on, so that no stage is kept that was built
# against another bank.
BANK_FILES = $(BANK_VIEWS)/llc_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/llc_bank_$(corner).lib \
  $(BANK_VIEWS)/llc_bank_clock_$(corner).txt) $(if $(findstring /estimate,$(BANK_VIEWS)),,$(BANK_GDS))

top-stamps: top-estimate
	python3 $(REPO_ROOT)/scripts/flow_stamps.py llc_slice $(TOP_BUILD) $(BANK_FILES)

top-synth: top-stamps
	$(ORFS) synth

top-floorplan: top-synth
	$(ORFS) floorplan

top-place: top-floorplan
	$(ORFS) place

# Timing repair after placement, as the stock flow does it
top-place-repair: top-place
	$(ORFS) place_repair_timing

# Clock tree with its timing repair, then routing, fill, the final report and the GDS.
# Each stage starts again only when its inputs have changed.
#
# Global route sets the list of barred cells again before its repair, so the HB delay
# cells that post_cts.tcl frees for hold repair are freed here by leaving them out of the
# list. In run top-route-4 the 237 hold buffers of global route were all BUFx2.
ROUTE_DONT_USE := $(filter-out *xp*_ASAP7*,$(ASAP7_DONT_USE)) *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* \
  *xp75_ASAP7* *xp2_ASAP7* AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7*
top-cts: top-place
	$(ORFS) cts

top-route: top-cts
	$(ORFS) finish DONT_USE_CELLS="$(ROUTE_DONT_USE)"

# Sign-off of the routed top, both modes, on the routed bank's views
# The sign-off configuration includes a committed copy of the bump feed points that
# bumps.tcl writes; it must equal the flow's.
top-signoff:
	cmp $(REPO_ROOT)/signoff/llc_slice.sources.toml $(TOP_BUILD)/power_sources.toml || \
	  { echo "top-signoff: signoff/llc_slice.sources.toml differs from the flow's $(TOP_BUILD)/power_sources.toml"; exit 1; }
	cd $(REPO_ROOT) && signoff run signoff/llc_slice.toml -D bank_views=$(BANK_VIEWS) -j 8 \
	  --out build/signoff/llc_slice_full $(SIGNOFF_ARGS)

# Hand-off views: Liberty at each corner, each in a session of its own, and the abstract LEF,
# then the layout, netlist, parasitics and constraints
TOP_VIEWS := $(TOP_BUILD)/views
HANDOFF := $(REPO_ROOT)/build/handoff/llc_slice

top-views:
	for corner in slow typical fast; do \
	  VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) VIEW_SDC=$(TOP_FLOW)/llc_slice.sdc $(ORFS) run \
	    RUN_SCRIPT=$(REPO_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

top-handoff: top-views
	mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(HANDOFF)/
	cp $(TOP_VIEWS)/llc_slice.lef $(TOP_VIEWS)/llc_slice_*.lib $(TOP_FLOW)/llc_slice.sdc $(HANDOFF)/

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

# Static IR drop of the floorplan's grid, macros only; the bad case holds it to 0.5%
# FLOORPLAN_IR_PDN=<script> builds a trial grid on the database before the grid.
TOP_BUMP_PITCH ?= $(shell sed -n "s/^export TOP_BUMP_PITCH = //p" $(TOP_FLOW)/config.mk)
FLOORPLAN_IR_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
FLOORPLAN_IR_OUT ?= $(TOP_BUILD)/floorplan_ir
FLOORPLAN_IR_SOURCES ?= $(if $(FLOORPLAN_IR_PDN),$(FLOORPLAN_IR_OUT)/trial_sources.toml,$(TOP_BUILD)/power_sources.toml)
FLOORPLAN_IR = FLOORPLAN_IR_ODB=$(FLOORPLAN_IR_ODB) TOP_POWER_SOURCES=$(FLOORPLAN_IR_SOURCES) \
  FLOORPLAN_IR_BANK_W=0.067 FLOORPLAN_IR_SRAM_W=0.00409 FLOORPLAN_IR_OUT=$(FLOORPLAN_IR_OUT) \
  TOP_BUMP_PITCH=$(TOP_BUMP_PITCH) $(if $(FLOORPLAN_IR_PDN),FLOORPLAN_IR_PDN=$(FLOORPLAN_IR_PDN))
.PHONY: top-floorplan-ir top-floorplan-ir-fails

top-floorplan-ir:
	mkdir -p $(FLOORPLAN_IR_OUT)
	$(FLOORPLAN_IR) FLOORPLAN_IR_MAX=2.0 openroad -no_init -no_splash -exit -threads 4 \
	  -log $(FLOORPLAN_IR_OUT)/run.log $(TOP_FLOW)/floorplan_ir.tcl

top-floorplan-ir-fails:
	mkdir -p $(FLOORPLAN_IR_OUT)
	! $(FLOORPLAN_IR) FLOORPLAN_IR_MAX=0.5 openroad -no_init -no_splash -exit -threads 4 \
	  -log $(FLOORPLAN_IR_OUT)/bad.log $(TOP_FLOW)/floorplan_ir.tcl

# Picture of the routed top
top-route-image:
	IMAGE_STAGE=6_final IMAGE_RESOLUTION=0.4 $(ORFS) run RUN_SCRIPT=$(REPO_ROOT)/flow/common/image.tcl \
	  RUN_LOG_NAME_STEM=route_image

# Placement picture
top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb PICTURE_BOXES=$(TOP_BUILD)/picture_boxes.txt \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl
	klayout -zz -r $(TOP_FLOW)/picture.py -rd boxes=$(TOP_BUILD)/picture_boxes.txt \
	  -rd png=$(TOP_BUILD)/llc_slice_place.png

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_BUILD)/stamps
