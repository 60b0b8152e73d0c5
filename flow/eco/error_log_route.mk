# Release 1.2 error log, physical half, run from the repository root after the logical half:
#   make -f flow/eco/error_log_route.mk error-log-route error-log-final error-log-clock-check

ERROR_LOG_ROUTE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ERROR_LOG_ROUTE_ROOT := $(abspath $(ERROR_LOG_ROUTE_DIR)/../..)
include $(ERROR_LOG_ROUTE_ROOT)/flow/common/dont_use.mk

FLOW_HOME ?= /opt/orfs/flow
ERROR_LOG_WORK ?= $(ERROR_LOG_ROUTE_ROOT)/build/flow/llc_slice
ERROR_LOG_VARIANT ?= eco1
ERROR_LOG_PREFIX ?= $(ERROR_LOG_VARIANT)_
ERROR_LOG_BANK_VIEWS ?= $(ERROR_LOG_ROUTE_ROOT)/build/flow/llc_bank/views
ERROR_LOG_BANK_GDS ?= $(ERROR_LOG_ROUTE_ROOT)/build/flow/llc_bank/results/asap7/llc_bank/base/6_final.gds
ERROR_LOG_NEIGHBOURS ?= u_east_merge.data_err_tag=u_east_merge.e_rd_err u_csr.=u_csr.event_pulse[1]

# Runs repeat exactly only at a fixed thread count.
ERROR_LOG_ROUTE_CORES ?= 6

# Start, input and output
ERROR_LOG_BASE_DIR ?= $(ERROR_LOG_WORK)/results/asap7/llc_slice/base
ERROR_LOG_VARIANT_DIR ?= $(ERROR_LOG_WORK)/results/asap7/llc_slice/$(ERROR_LOG_VARIANT)
ERROR_LOG_VARIANT_REPORTS ?= $(ERROR_LOG_WORK)/reports/asap7/llc_slice/$(ERROR_LOG_VARIANT)
ERROR_LOG_INPUT ?= $(ERROR_LOG_VARIANT_DIR)/6_eco_netlist.odb
ERROR_LOG_NETLIST_REPORT ?= $(ERROR_LOG_VARIANT_REPORTS)/6_eco_netlist.rpt

# The tag copies follow the routed path of the error event. Cells within 20 um of its ends
# count as its driver and loads, and new cells stay within 10 um along the rows and 2 um
# (seven rows) across them of their targets.
ERROR_LOG_ROUTE_PATH ?= u_east_merge.e_rd_err u_csr.event_pulse[1]
ERROR_LOG_NEAR ?= 20
ERROR_LOG_DISPLACEMENT ?= 10 2

# Master of a new flop that starts a net along the path
ERROR_LOG_FOLLOW_FLOP ?= SDFHx4_ASAP7_75t_SL

# Free sites on either side of each new cell, for the router's access to its pins
ERROR_LOG_CELL_PADDING ?= 1

# Passes of each detailed route, and routes again with the held nets that the router names
# in its violations
ERROR_LOG_ROUTE_PASSES ?= 5
ERROR_LOG_RELEASE_ROUNDS ?= 3

# Rule checks around the changed wires, each followed by a route of the nets it names
ERROR_LOG_CHECK_ROUNDS ?= 3

ERROR_LOG_ROUTE_ORFS = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ERROR_LOG_ROUTE_ROOT)/flow/top/config.mk WORK_HOME=$(ERROR_LOG_WORK) FLOW_HOME=$(FLOW_HOME) \
  FLOW_VARIANT=$(ERROR_LOG_VARIANT) NUM_CORES=$(ERROR_LOG_ROUTE_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
  BANK_VIEWS=$(ERROR_LOG_BANK_VIEWS) BANK_GDS=$(ERROR_LOG_BANK_GDS)

# Goals run in the order given, also under a parent's -j: in run clean-7 the final report
# started beside the route and found no filled database.
.NOTPARALLEL:

.PHONY: error-log-route error-log-final error-log-image error-log-swap-check error-log-clock-check error-log-clock-check-fails \
  error-log-timing error-log-timing-base

# Placement, clock, scan and incremental route of the new cells, then fill
error-log-route:
	$(ERROR_LOG_ROUTE_ORFS) run RUN_SCRIPT=$(ERROR_LOG_ROUTE_DIR)/error_log_route.tcl RUN_LOG_NAME_STEM=6_error_log_route \
	  ERROR_LOG_INPUT=$(ERROR_LOG_INPUT) ERROR_LOG_BASE_DB=$(ERROR_LOG_BASE_DIR)/6_final.odb \
	  ERROR_LOG_SDC=$(ERROR_LOG_BASE_DIR)/6_final.sdc ERROR_LOG_PREFIX=$(ERROR_LOG_PREFIX) \
	  ERROR_LOG_NEIGHBOURS="$(ERROR_LOG_NEIGHBOURS)" ERROR_LOG_ROUTE_PATH="$(ERROR_LOG_ROUTE_PATH)" \
	  ERROR_LOG_NEAR=$(ERROR_LOG_NEAR) ERROR_LOG_DISPLACEMENT="$(ERROR_LOG_DISPLACEMENT)" \
	  ERROR_LOG_CELL_PADDING=$(ERROR_LOG_CELL_PADDING) ERROR_LOG_FOLLOW_FLOP=$(ERROR_LOG_FOLLOW_FLOP) \
	  ERROR_LOG_ROUTE_PASSES=$(ERROR_LOG_ROUTE_PASSES) ERROR_LOG_RELEASE_ROUNDS=$(ERROR_LOG_RELEASE_ROUNDS) \
	  ERROR_LOG_CHECK_ROUNDS=$(ERROR_LOG_CHECK_ROUNDS) \
	  ERROR_LOG_SCAN_ORDER=$(ERROR_LOG_ROUTE_ROOT)/flow/top/scan_order.tcl ERROR_LOG_CHAINS="8 9" \
	  ERROR_LOG_OUTPUT_DIR=$(ERROR_LOG_VARIANT_DIR) ERROR_LOG_ROUTE_REPORT=$(ERROR_LOG_VARIANT_REPORTS)/6_error_log_route.rpt

# Final report and GDS of the variant
# The top's final report would swap cells of its slowest paths to SLVT, which in an ECO
# counts as a resized cell, so its target is left empty here and the final database is
# compared with the routed one.
error-log-final:
	$(ERROR_LOG_ROUTE_ORFS) do-6_report do-gds VT_SWAP_SETUP_TARGET= VT_SWAP_HOLD_TARGET=
	cp $(ERROR_LOG_VARIANT_DIR)/6_1_fill.sdc $(ERROR_LOG_VARIANT_DIR)/6_final.sdc
	$(MAKE) --no-print-directory -f $(ERROR_LOG_ROUTE_DIR)/error_log_route.mk error-log-swap-check

error-log-swap-check:
	$(MAKE) --no-print-directory -f $(ERROR_LOG_ROUTE_DIR)/eco.mk bank-eco-compare \
	  ECO_COMPARE_INPUT=$(ERROR_LOG_VARIANT_DIR)/6_1_fill.odb ECO_COMPARE_OUTPUT=$(ERROR_LOG_VARIANT_DIR)/6_final.odb \
	  ECO_COMPARE_DIR=$(ERROR_LOG_WORK)/$(ERROR_LOG_VARIANT)_final_check

# Pictures of the die and of the CSR block, new cells and nets highlighted
ERROR_LOG_IMAGE_AREA ?= 0 170 70 270

error-log-image:
	QT_QPA_PLATFORM=offscreen ERROR_LOG_IMAGE_DB=$(ERROR_LOG_VARIANT_DIR)/6_final.odb \
	  ERROR_LOG_BASE_DB=$(ERROR_LOG_BASE_DIR)/6_final.odb ERROR_LOG_IMAGE_AREA="$(ERROR_LOG_IMAGE_AREA)" \
	  ERROR_LOG_IMAGE=$(ERROR_LOG_VARIANT_REPORTS)/error_log \
	  openroad -no_init -no_splash -exit $(ERROR_LOG_ROUTE_DIR)/error_log_image.tcl

# Clock and chain of every new flop, and the same check on a database with one new flop
# moved to a gated leaf, which must fail
ERROR_LOG_CLOCK_CHECK = $(ERROR_LOG_ROUTE_ORFS) run RUN_SCRIPT=$(ERROR_LOG_ROUTE_DIR)/error_log_clock_check.tcl \
  ERROR_LOG_BASE_DB=$(ERROR_LOG_BASE_DIR)/6_final.odb ERROR_LOG_SDC=$(ERROR_LOG_ROUTE_ROOT)/flow/top/llc_slice.sdc \
  ERROR_LOG_NEIGHBOURS="$(ERROR_LOG_NEIGHBOURS)" ERROR_LOG_SCAN_ORDER=$(ERROR_LOG_ROUTE_ROOT)/flow/top/scan_order.tcl \
  ERROR_LOG_CHAINS="8 9"
ERROR_LOG_FINAL_DB ?= $(ERROR_LOG_VARIANT_DIR)/6_final.odb
ERROR_LOG_CLOCK_FAULTS ?= $(wildcard $(ERROR_LOG_ROUTE_ROOT)/tests/cases/error_log_clock_*.tcl)

error-log-clock-check:
	$(ERROR_LOG_CLOCK_CHECK) RUN_LOG_NAME_STEM=6_error_log_clock_check ERROR_LOG_FINAL_DB=$(ERROR_LOG_FINAL_DB)

error-log-clock-check-fails:
	@for fault in $(ERROR_LOG_CLOCK_FAULTS) ; do \
	  name=$$(basename $$fault .tcl) ; \
	  if $(ERROR_LOG_CLOCK_CHECK) RUN_LOG_NAME_STEM=6_$$name ERROR_LOG_FINAL_DB=$(ERROR_LOG_FINAL_DB) \
	      ERROR_LOG_CLOCK_FAULT=$$fault > /dev/null 2>&1 ; then \
	    echo "error-log-clock-check-fails: FAIL, the check passed with $$name" ; exit 1 ; \
	  fi ; \
	  log=$(ERROR_LOG_WORK)/logs/asap7/llc_slice/$(ERROR_LOG_VARIANT)/6_$$name.log ; \
	  grep -q "FLW-0744" $$log || { echo "error-log-clock-check-fails: $$name stopped before the check"; tail -3 $$log; exit 1; } ; \
	  echo "$$name:" ; \
	  grep -m 3 "FLW-0742" $$log ; \
	  grep "FLW-0744" $$log ; \
	done ; \
	test -n "$(ERROR_LOG_CLOCK_FAULTS)" || { echo "error-log-clock-check-fails: no bad input"; exit 1; }

# One corner a session, as sign-off times it. The flow extracts with the same rules as
# sign-off, whose SPEF of the base was the same at every corner, so both corners read the
# variant's own.
ERROR_LOG_TIMING = $(ERROR_LOG_ROUTE_ORFS) run RUN_SCRIPT=$(ERROR_LOG_ROUTE_DIR)/error_log_timing.tcl \
  ERROR_LOG_SDC=$(ERROR_LOG_ROUTE_ROOT)/flow/top/llc_slice.sdc

error-log-timing:
	for corner in SS FF ; do \
	  $(ERROR_LOG_TIMING) RUN_LOG_NAME_STEM=6_error_log_timing_$$corner ERROR_LOG_CORNER=$$corner \
	    ERROR_LOG_DB=$(ERROR_LOG_VARIANT_DIR)/6_final.odb ERROR_LOG_SPEF=$(ERROR_LOG_VARIANT_DIR)/6_final.spef \
	    ERROR_LOG_TIMING_REPORT=$(ERROR_LOG_VARIANT_REPORTS)/6_error_log_timing_$$corner.rpt || exit 1 ; \
	done

# The same sessions on release 1.1's database, and at FF with the flow's own constraints
error-log-timing-base:
	for corner in SS FF ; do \
	  $(ERROR_LOG_TIMING) RUN_LOG_NAME_STEM=6_error_log_timing_base_$$corner ERROR_LOG_CORNER=$$corner \
	    ERROR_LOG_DB=$(ERROR_LOG_BASE_DIR)/6_final.odb ERROR_LOG_SPEF=$(ERROR_LOG_BASE_DIR)/6_final.spef \
	    ERROR_LOG_TIMING_REPORT=$(ERROR_LOG_VARIANT_REPORTS)/6_error_log_timing_base_$$corner.rpt || exit 1 ; \
	done
	$(ERROR_LOG_TIMING) RUN_LOG_NAME_STEM=6_error_log_timing_base_FF_flow ERROR_LOG_CORNER=FF ERROR_LOG_MODE=flow \
	  ERROR_LOG_DB=$(ERROR_LOG_BASE_DIR)/6_final.odb ERROR_LOG_SPEF=$(ERROR_LOG_BASE_DIR)/6_final.spef \
	  ERROR_LOG_TIMING_REPORT=$(ERROR_LOG_VARIANT_REPORTS)/6_error_log_timing_base_FF_flow.rpt
