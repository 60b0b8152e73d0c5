# Bank views and layout for the top: the routed bank's once they exist, the planned estimate
# until then
BANK_BUILD ?= $(REPO_ROOT)/build/flow/llc_bank
BANK_VIEWS ?= $(if $(wildcard $(BANK_BUILD)/views/llc_bank.lef),$(BANK_BUILD)/views,$(TOP_BUILD)/estimate)
BANK_GDS ?= $(BANK_BUILD)/results/asap7/llc_bank/base/6_final.gds
