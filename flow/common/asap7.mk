# ASAP7 settings shared by the bank and the top

export PLATFORM = asap7

# Synthesis
# The first threshold voltage named gives the flops and clock buffers. The RTL's
# clock gate wrapper instantiates the RVT ICG, so RVT must stay loaded.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the hand-off views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM views
ASAP7_RAM_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_RAM_LEFS = $(foreach ram,$(ASAP7_RAMS),$(ASAP7_RAM_DIR)/lef/$(ram).lef)
ASAP7_RAM_LIBS = $(foreach ram,$(ASAP7_RAMS),$(ASAP7_RAM_DIR)/lib/NLDM/$(ram).lib)

# Clock tree
# The SRAM clock pins leave the clock net before the tree is built and join the
# register tree after it, and the clock gates are split next to their flops.
# Timing repair waits for them and for the port budgets on the built tree, which
# post_cts.tcl reads from the SDC again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)

# Timing repair
# Hold inside a bank reads a few ps worse in flat timing than alone, and the
# first routed bank (run bank-route-2) lost 11 ps of hold and 5 ps of setup
# between global route and sign-off, so the repair aims past both.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
# Run bank-route-3 ended with one placement buffer at 380 ps of slew against
# the Liberty's 320 ps after routing: design repair aimed at the limit with
# estimated wires. It now aims 20% inside the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
# In bank-route-2 the router sat on one marker from its sixth pass to its
# sixtieth (80 minutes); thirty passes bound a run that does not converge.
export DETAILED_ROUTE_END_ITERATION = 30

# Detailed routing
# The nets of any violation that the router leaves are routed once more, and the flow
# stops if violations remain (flow/common/route_guard.tcl).
COMMON_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_guard.tcl
