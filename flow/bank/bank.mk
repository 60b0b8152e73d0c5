# llc_bank flow targets, run from the repository root:
#   make -f flow/bank/bank.mk bank-place
#   make -f flow/bank/bank.mk bank-route bank-views bank-signoff

BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BANK_ROOT := $(abspath $(BANK_FLOW_DIR)/../..)
include $(BANK_ROOT)/flow/common/dont_use.mk

FLOW_HOME ?= /opt/orfs/flow
BANK_WORK ?= $(BANK_ROOT)/build/flow/llc_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/llc_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/llc_bank/base
BANK_PLACED := $(BANK_RESULTS)/3_3_place_gp.odb
BANK_VIEWS := $(BANK_WORK)/views

# Runs repeat exactly only at a fixed thread count. Detailed route takes most of
# the run (117 minutes on 8 threads in run bank-route-3), so the bank gets 12.
BANK_CORES := 12

BANK_ORFS = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -C $(BANK_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_FLOW_DIR)/config.mk WORK_HOME=$(BANK_WORK) \
  NUM_CORES=$(BANK_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"
BANK_PYTHON = openroad -no_init -no_splash -exit -threads $(BANK_CORES) -python

.PHONY: bank-stamps bank-synth bank-place bank-place-checks bank-floorplan-check bank-floorplan-check-fails \
  bank-early bank-place-timing bank-cts bank-global-route bank-route bank-route-report bank-views bank-signoff \
  bank-handoff bank-image bank-route-image bank-clean

# Results whose inputs kept their content stay; the rest are built again.
bank-stamps:
	mkdir -p $(BANK_WORK)
	python3 $(BANK_ROOT)/scripts/flow_stamps.py llc_bank $(BANK_WORK)

bank-synth: bank-stamps
	$(BANK_ORFS) synth
	$(BANK_PYTHON) $(BANK_FLOW_DIR)/cell_count.py $(BANK_RESULTS)/1_synth.odb

# Synthesis through global placement, the flow's own checks, and the early
# sign-off run on the placed database
bank-place: bank-stamps
	$(BANK_ORFS) $(BANK_PLACED)
	$(MAKE) -f $(BANK_FLOW_DIR)/bank.mk bank-place-checks bank-floorplan-check bank-early

bank-place-checks:
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_FLOW_DIR)/place_checks.tcl RUN_LOG_NAME_STEM=place_checks

bank-floorplan-check:
	$(BANK_PYTHON) $(BANK_ROOT)/scripts/check_floorplan.py $(BANK_PLACED) $(BANK_FLOW_DIR)/config.mk

# The checker must reject settings that break the floorplan rules.
bank-floorplan-check-fails:
	! $(BANK_PYTHON) $(BANK_ROOT)/scripts/check_floorplan.py $(BANK_PLACED) \
	  $(BANK_ROOT)/tests/cases/bank_floorplan_bad.mk

bank-early:
	cd $(BANK_ROOT) && signoff run signoff/llc_bank.toml --early $(BANK_PLACED)

# The stock repair after global placement (repair_design, detailed placement,
# repair_timing), then setup timing at the slow corner
bank-place-timing:
	$(BANK_ORFS) $(BANK_RESULTS)/3_6_place_repair_timing.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_FLOW_DIR)/place_timing.tcl RUN_LOG_NAME_STEM=place_timing

# Clock tree with its timing repair
bank-cts: bank-stamps
	$(BANK_ORFS) $(BANK_RESULTS)/4_cts.odb

# Through global route and its repair, where setup changes are judged before a
# detailed route is started
bank-global-route: bank-stamps
	$(BANK_ORFS) $(BANK_RESULTS)/5_1_grt.odb

# Through routing, fill, the final report and the GDS. Each stage starts again
# only when its inputs have changed.
bank-route: bank-stamps
	$(BANK_ORFS) finish
	$(MAKE) -f $(BANK_FLOW_DIR)/bank.mk bank-route-report bank-route-image

bank-route-report:
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_FLOW_DIR)/route_report.tcl RUN_LOG_NAME_STEM=route_report

# Liberty at each corner, each in a session of its own, and the abstract LEF
bank-views:
	for corner in slow typical fast; do \
	  VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DIR=$(BANK_VIEWS) VIEW_SDC=$(BANK_FLOW_DIR)/llc_bank.sdc $(BANK_ORFS) run \
	    RUN_SCRIPT=$(BANK_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

bank-signoff:
	cd $(BANK_ROOT) && signoff run signoff/llc_bank.toml -j $(BANK_CORES) --out build/signoff/llc_bank_full $(SIGNOFF_ARGS)

# Hand-off: layout, netlist, parasitics, views and constraints
BANK_HANDOFF := $(BANK_ROOT)/build/handoff/llc_bank

bank-handoff: bank-views
	mkdir -p $(BANK_HANDOFF)
	cp $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.spef $(BANK_HANDOFF)/
	cp $(BANK_VIEWS)/llc_bank.lef $(BANK_VIEWS)/llc_bank_*.lib $(BANK_FLOW_DIR)/llc_bank.sdc $(BANK_HANDOFF)/

# Pictures of the placed or the routed bank, the full one and one of the macros, cells and clock tree
bank-image:
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/common/image.tcl RUN_LOG_NAME_STEM=image

bank-route-image:
	IMAGE_STAGE=6_final $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/common/image.tcl RUN_LOG_NAME_STEM=route_image

bank-clean:
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/reports $(BANK_WORK)/objects $(BANK_WORK)/stamps
