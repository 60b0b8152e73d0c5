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
