# llc_bank: one bank partition, two ways of the slice
BANK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(BANK_DIR)/../..)
include $(PROJECT_DIR)/flow/common/asap7.mk

export DESIGN_NAME = llc_bank
export DESIGN_NICKNAME = llc_bank

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv $(PROJECT_DIR)/rtl/bank/*.sv))
export SDC_FILE = $(BANK_DIR)/llc_bank.sdc

ASAP7_RAMS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(ASAP7_RAM_LEFS)
export ADDITIONAL_LIBS = $(ASAP7_RAM_LIBS)

# Floorplan
# The core holds the nine SRAM columns (150.5 um) and five pin channels of
# 7.8 um. Its height puts the SRAM row's lower edge on a multiple of 2.16 um,
# where rows and M4 tracks meet, 0.24 um short of the top row edge, and gives
# 52% of the core to cells and SRAMs. A margin of one row (four sites at the
# sides) keeps the edge rails, their vias and the core straps inside the die.
export DIE_AREA = 0 0 190.08 157.95
export CORE_AREA = 0.216 0.27 189.864 157.68
export POST_FLOORPLAN_TCL = $(BANK_DIR)/post_floorplan.tcl

# SRAM row and keep-out
# Half a pin channel of halo on each side leaves no rows in the channels, which
# would be too short for taps.
export MACRO_PLACEMENT_TCL = $(BANK_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BANK_DIR)/keepout.tcl
export MACRO_ROWS_HALO_X = 4.5
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 4.5 2.16

# Power grid, then the pins between its straps
export PDN_TCL = $(BANK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BANK_DIR)/pins.tcl

# Placement
# The SRAM pins pull the logic toward the row. At a density of 0.60 the 5 um
# bins beside the row reached 84% after repair and the detailed router crawled
# (10,000 violations after its first pass), while the south half of the strip
# stayed below 15%. The strip is a quarter full, so we spread it further and
# pad each cell by a site at detailed placement.
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(BANK_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(BANK_DIR)/port_buffers.tcl

# Clock tree
# One tree for the flops and the SRAMs (settings in flow/common/asap7.mk).
export PRE_CTS_TCL = $(BANK_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BANK_DIR)/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Timing repair
# The east output path of run bank-route-4 read 40 ps better at global route than
# after routing and extraction, where its long strip wires came out up to a third
# heavier than estimated. Repair on the tree and at global route aims that far past
# zero. With 10 ps on the tree and 40 only at global route, hold repair on the tree
# spent the chain inputs' setup slack first, and global route ended at 12 ps.
export SETUP_SLACK_MARGIN = 40
