# llc_slice top level on ASAP7, with the eight llc_bank partitions as hardened macros

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(REPO_ROOT)/build/flow/llc_slice
include $(REPO_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = llc_slice
export DESIGN_NICKNAME = llc_slice

include $(TOP_FLOW)/bank_views.mk
export BANK_VIEWS BANK_GDS

# Top SRAMs
ASAP7_RAMS = fakeram_256x64 fakeram7_128x64 fakeram7_64x28

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO_ROOT)/rtl/models/*.sv)) \
                       $(sort $(wildcard $(REPO_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = llc_bank
export SDC_FILE = $(TOP_FLOW)/llc_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDITIONAL_LEFS = $(BANK_VIEWS)/llc_bank.lef $(ASAP7_RAM_LEFS)
export ADDITIONAL_LIBS = $(BANK_VIEWS)/llc_bank_slow.lib $(ASAP7_RAM_LIBS)

# Corners: each takes the bank view of its own corner, the SRAMs their typical view
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_slow.lib $(ASAP7_RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_fast.lib $(ASAP7_RAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_typical.lib $(ASAP7_RAM_LIBS)

# Floorplan: strips and channels around the bank array
export TOP_WEST_STRIP = 45
export TOP_EAST_STRIP = 24
export TOP_COLUMN_CHANNEL = 12
export TOP_MIDDLE_CHANNEL = 28
export TOP_BANK_ROWS = 2
export TOP_BANK_COLUMNS = 4

# Outline, fixed at RTL freeze
# outline.py derived it from the routed bank (190.08 x 157.95 um), the strips and the
# channels above: python3 flow/top/outline.py die|core BANK_LEF 45 24 12 28 4 2.
export DIE_AREA = 0 0 866.214 345.06
export CORE_AREA = 0.432 0.540 865.782 344.520
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/anchors.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid and bumps
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export TOP_BUMP_PITCH = 40
export TOP_POWER_SOURCES = $(TOP_BUILD)/power_sources.toml

# Placement
# Timing-driven placement weights the wide reset nets and pulled the east merge gates 400 um
# west of their strip. Wirelength alone keeps them there, and timing is repaired after
# placement.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
# The top's cells fill 6% of the core, and its only congestion is in the chain crossings
# between fixed pins, which routability-driven placement cannot move, so we leave it off.
# It cost ten minutes of placement.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The bank partitions stay on the tree; the SRAMs and clock gates are handled as
# in the bank (settings in flow/common/asap7.mk).
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Timing repair
# The 5% derates on 360 ps of insertion cost every input with no minimum delay
# about 40 ps of hold at FF, so the top repairs hold to 10 ps, not to the
# banks' 20 ps.
export HOLD_SLACK_MARGIN = 10

# Setup repair aims 20 ps past the period, not 10. In run top-route-5 global route's repair
# left every endpoint at +10 ps on its estimate, and detailed routing took 14 ps from the
# lookahead queue's path to the scheduler (-4.1 ps at sign-off).
export SETUP_SLACK_MARGIN = 20

# Design repair aims 35% below the slew limit, not 20%. At run top-route-4's worst nets
# the extracted slew was up to 1.4 times the global route's estimate, even with the
# fitted wire values, and in run top-route-5 a bank 1 output to the east merge (134 um)
# read 345 ps at sign-off after repair at a 30% margin (at most 224 ps on the estimate).
export SLEW_MARGIN = 35

# Global route, with the wire values fitted to extraction
# Layers are assigned by resistance. In run top-route-6 the clock trunk to banks 0 and 1 ran
# its 96 um segments on M4 and the insertion came to 608.6 ps against 595; with this setting
# every trunk segment took M6 or M7 on a trial from that run's tree.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_rc.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl

# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the final report's
# grid analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
# The final report's PRE hook swaps cells of paths under 5 ps of setup slack at SS to their
# SLVT twins on the routed database, never a cell left with under 10 ps of hold slack at
# either corner (flow/common/vt_swap.tcl). On run top-route-6's routed database it swapped
# 73 cells in ten rounds and took the worst setup slack at SS from -14.6 ps to +6.5 ps, and
# sign-off's slack check read +6.5 ps of setup and +2.8 ps of hold on that database.
export VT_SWAP_SETUP_TARGET = 5
export VT_SWAP_HOLD_FLOOR = 10
export VT_SWAP_ROUNDS = 10
# Then cells of paths under 5 ps of hold slack at either corner take their next slower
# twin, never a cell left with under 5 ps of setup slack at SS. In run clean-4 sign-off read
# -1.5 ps of hold at SS in shift from scan_in[9], on two LVT buffers.
export VT_SWAP_HOLD_TARGET = 5
export ADDITIONAL_GDS = $(BANK_GDS)
export SKIP_REPORT_METRICS = 1
