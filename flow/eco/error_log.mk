# Release 1.2 error log, logical half, run from the repository root:
#   make -f flow/eco/error_log.mk error-log-synth error-log-netlist error-log-netlist-fails

ERROR_LOG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ERROR_LOG_ROOT := $(abspath $(ERROR_LOG_DIR)/../..)
include $(ERROR_LOG_ROOT)/flow/common/dont_use.mk

FLOW_HOME ?= /opt/orfs/flow
ERROR_LOG_WORK ?= $(ERROR_LOG_ROOT)/build/flow/llc_slice
ERROR_LOG_SOURCES ?= $(ERROR_LOG_ROOT)/build/eco/src
ERROR_LOG_VARIANT ?= eco1
ERROR_LOG_CORES ?= 4
ERROR_LOG_BANK_VIEWS ?= $(ERROR_LOG_ROOT)/build/flow/llc_bank/views

ERROR_LOG_BASE := $(ERROR_LOG_WORK)/results/asap7/llc_slice/base
ERROR_LOG_RESULTS := $(ERROR_LOG_WORK)/results/asap7/llc_slice/$(ERROR_LOG_VARIANT)
ERROR_LOG_REPORTS := $(ERROR_LOG_WORK)/reports/asap7/llc_slice/$(ERROR_LOG_VARIANT)

# Patched sources in the order of flow/top/config.mk
ERROR_LOG_VERILOG = $(sort $(wildcard $(ERROR_LOG_SOURCES)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ERROR_LOG_SOURCES)/rtl/models/*.sv)) \
  $(sort $(wildcard $(ERROR_LOG_SOURCES)/rtl/top/*.sv))

ERROR_LOG_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ERROR_LOG_ROOT)/flow/top/config.mk WORK_HOME=$(ERROR_LOG_WORK) FLOW_HOME=$(FLOW_HOME) \
  FLOW_VARIANT=$(ERROR_LOG_VARIANT) NUM_CORES=$(ERROR_LOG_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
  BANK_VIEWS=$(ERROR_LOG_BANK_VIEWS) VERILOG_FILES="$(ERROR_LOG_VERILOG)"

# Goals run in the order given, also under a parent's -j: in run clean-7 the final report
# started beside the route and found no filled database.
.NOTPARALLEL:

.PHONY: error-log-synth error-log-netlist error-log-netlist-fails

# Patched RTL through the base's synthesis
error-log-synth:
	test -f $(ERROR_LOG_SOURCES)/rtl/top/llc_slice.sv || \
	  { echo "error-log-synth: no patched sources in $(ERROR_LOG_SOURCES)"; exit 1; }
	$(ERROR_LOG_ORFS) synth

# Cones of the changed registers copied into the routed top, then checked against the
# patched netlist
ERROR_LOG_NEIGHBOURS ?= u_east_merge.data_err_tag=u_east_merge.e_rd_err u_csr.=u_csr.event_pulse[1]
ERROR_LOG_NETLIST = $(ERROR_LOG_ORFS) run RUN_SCRIPT=$(ERROR_LOG_DIR)/error_log_netlist.tcl \
  ERROR_LOG_BASE_DIR=$(ERROR_LOG_BASE) ERROR_LOG_PATCHED=$(ERROR_LOG_RESULTS)/1_2_yosys.v \
  ERROR_LOG_PREFIX=$(ERROR_LOG_VARIANT)_ ERROR_LOG_NEIGHBOURS="$(ERROR_LOG_NEIGHBOURS)"

error-log-netlist:
	$(ERROR_LOG_NETLIST) RUN_LOG_NAME_STEM=6_eco_netlist \
	  ERROR_LOG_WORK_DIR=$(ERROR_LOG_WORK)/objects/asap7/llc_slice/$(ERROR_LOG_VARIANT)/error_log \
	  ERROR_LOG_OUTPUT=$(ERROR_LOG_RESULTS)/6_eco_netlist.odb ERROR_LOG_REPORT=$(ERROR_LOG_REPORTS)/6_eco_netlist.rpt

# The check must fail on a cone with one gate of another function.
ERROR_LOG_FAILS_DIR = $(ERROR_LOG_WORK)/objects/asap7/llc_slice/$(ERROR_LOG_VARIANT)/error_log_fails

error-log-netlist-fails:
	mkdir -p $(ERROR_LOG_FAILS_DIR)
	! $(ERROR_LOG_NETLIST) RUN_LOG_NAME_STEM=6_eco_netlist_fails ERROR_LOG_WORK_DIR=$(ERROR_LOG_FAILS_DIR) \
	  ERROR_LOG_OUTPUT=$(ERROR_LOG_FAILS_DIR)/6_eco_netlist.odb ERROR_LOG_REPORT=$(ERROR_LOG_FAILS_DIR)/6_eco_netlist.rpt \
	  ERROR_LOG_FAULT=$(ERROR_LOG_ROOT)/tests/cases/error_log_swapped_gate.tcl > $(ERROR_LOG_FAILS_DIR)/run.log 2>&1
	grep -q "FLW-0711" $(ERROR_LOG_FAILS_DIR)/run.log
	grep "error_log_cones check FAILED" $(ERROR_LOG_FAILS_DIR)/run.log || \
	  { echo "error-log-netlist-fails: FAIL, the check passed a swapped gate"; tail -20 $(ERROR_LOG_FAILS_DIR)/run.log; exit 1; }
