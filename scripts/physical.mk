# Physical targets that sign-off does not judge, run from the repository root

SHELL := /bin/bash
OWN_CHECKS ?= build/own_checks
PHYSICAL := $(OWN_CHECKS)/physical
OPENROAD_PYTHON := openroad -python -no_splash -threads 2

BANK_ODB ?= build/flow/llc_bank/results/asap7/llc_bank/base/6_final.odb
TOP_ODB ?= build/flow/llc_slice/results/asap7/llc_slice/base/6_final.odb
BANK_GDS ?= build/flow/llc_bank/results/asap7/llc_bank/base/6_final.gds
TOP_GDS ?= build/flow/llc_slice/results/asap7/llc_slice/base/6_final.gds
TOP_SETTINGS ?= flow/top/config.mk
BANK_REPORT ?= build/signoff/llc_bank_full/report.json
SLICE_REPORT ?= build/signoff/llc_slice_full/report.json
BANK_LIMITS ?= signoff/llc_bank.limits.toml
SLICE_LIMITS ?= signoff/llc_slice.limits.toml

.PHONY: physical physical-fails physical-bank physical-top physical-ir \
  physical-bank-fails physical-top-fails physical-ir-fails \
  metal-spacing-bank metal-spacing-top metal-spacing-bank-fails metal-spacing-top-fails metal-spacing-case

physical: physical-bank physical-top physical-ir

physical-fails: physical-bank-fails physical-top-fails physical-ir-fails

# Each failing run must end with status 1 and name every target that its bad input breaks
# ($(1) check, $(2) report, $(3) targets)
define expect_misses
status=$$? ; \
if [ $$status -ne 1 ] ; then echo "$(1)-fails: FAIL, the check returned $$status on the bad input" ; exit 1 ; fi ; \
for target in $(3) ; do \
  grep -q "^FAIL $$target" $(2) || { echo "$(1)-fails: FAIL, $$target did not fail on the bad input" ; exit 1 ; } ; \
done ; \
echo "$(1)-fails: the bad input failed $(3) as it must"
endef

# Bank: utilization, SLVT and hold buffers
physical-bank:
	$(OPENROAD_PYTHON) scripts/physical/layout_targets.py $(BANK_ODB) $(PHYSICAL)/llc_bank.txt \
	  --hold-limit 10 --utilization

physical-bank-fails:
	mkdir -p $(PHYSICAL)/bad
	rm -f $(PHYSICAL)/bad/llc_bank.*
	$(OPENROAD_PYTHON) tests/cases/physical_degrade.py $(BANK_ODB) $(PHYSICAL)/bad/llc_bank.odb \
	  --shrink-core --slvt --hold
	$(OPENROAD_PYTHON) scripts/physical/layout_targets.py $(PHYSICAL)/bad/llc_bank.odb $(PHYSICAL)/bad/llc_bank.txt \
	  --hold-limit 10 --utilization ; \
	$(call expect_misses,physical-bank,$(PHYSICAL)/bad/llc_bank.txt,utilization slvt hold)

# Top: channels between the banks, SLVT and hold buffers
physical-top:
	$(OPENROAD_PYTHON) scripts/physical/layout_targets.py $(TOP_ODB) $(PHYSICAL)/llc_slice.txt \
	  --hold-limit 8 --channels $(TOP_SETTINGS)

physical-top-fails:
	mkdir -p $(PHYSICAL)/bad
	rm -f $(PHYSICAL)/bad/llc_slice.*
	$(OPENROAD_PYTHON) tests/cases/physical_degrade.py $(TOP_ODB) $(PHYSICAL)/bad/llc_slice.odb \
	  --widen-channels --slvt --hold
	$(OPENROAD_PYTHON) scripts/physical/layout_targets.py $(PHYSICAL)/bad/llc_slice.odb $(PHYSICAL)/bad/llc_slice.txt \
	  --hold-limit 8 --channels $(TOP_SETTINGS) ; \
	$(call expect_misses,physical-top,$(PHYSICAL)/bad/llc_slice.txt,channel slvt hold) ; \
	if grep "^PASS channel .*: column" $(PHYSICAL)/bad/llc_slice.txt ; then \
	  echo "physical-top-fails: FAIL, a widened column channel passed" ; exit 1 ; fi

# Static IR drop of both levels against their shares
physical-ir:
	python3 scripts/physical/ir_share.py --bank-report $(BANK_REPORT) --slice-report $(SLICE_REPORT) \
	  --bank-limits $(BANK_LIMITS) --slice-limits $(SLICE_LIMITS) --report $(PHYSICAL)/ir.txt

physical-ir-fails:
	rm -f $(PHYSICAL)/bad/ir_*.txt
	python3 scripts/physical/ir_share.py --bank-report $(BANK_REPORT) \
	  --slice-report tests/cases/physical_ir_high_drop.json \
	  --bank-limits $(BANK_LIMITS) --slice-limits $(SLICE_LIMITS) --report $(PHYSICAL)/bad/ir_high_drop.txt ; \
	$(call expect_misses,physical-ir,$(PHYSICAL)/bad/ir_high_drop.txt,"top VDD" "total VDD")
	python3 scripts/physical/ir_share.py --bank-report $(BANK_REPORT) \
	  --slice-report tests/cases/physical_ir_high_drop.json \
	  --bank-limits tests/cases/physical_ir_bank_tight.limits.toml --slice-limits $(SLICE_LIMITS) \
	  --report $(PHYSICAL)/bad/ir_bank_tight.txt ; \
	$(call expect_misses,physical-ir,$(PHYSICAL)/bad/ir_bank_tight.txt,"bank VDD" "bank VSS")

# Whole-die spacing on M1 to M3 of each level's GDS. Sign-off's drc reads only some windows
# of a large die, and its deck leaves out gaps at wire ends (see signoff/pending).
METAL_SPACING := python3 scripts/physical/metal_spacing.py

metal-spacing-bank:
	$(METAL_SPACING) $(BANK_GDS) $(PHYSICAL)/metal_spacing_llc_bank.txt --top llc_bank

metal-spacing-top:
	$(METAL_SPACING) $(TOP_GDS) $(PHYSICAL)/metal_spacing_llc_slice.txt --top llc_slice

# The bad input is the level's GDS with a wire end and a wire side 14 nm from other wires on
# M2 and M3, left of the die: the check must fail on both layers and list each planted gap.
# ($(1) check, $(2) GDS, $(3) top cell)
define spacing_fails
mkdir -p $(PHYSICAL)/bad
rm -f $(PHYSICAL)/bad/spacing_$(3).*
python3 tests/cases/metal_spacing_plant.py $(2) $(PHYSICAL)/bad/spacing_$(3).gds $(PHYSICAL)/bad/spacing_$(3).expected \
  --top $(3)
$(METAL_SPACING) $(PHYSICAL)/bad/spacing_$(3).gds $(PHYSICAL)/bad/spacing_$(3).txt --top $(3) ; \
$(call expect_misses,$(1),$(PHYSICAL)/bad/spacing_$(3).txt,M2 M3)
[ $$(grep -cxF -f $(PHYSICAL)/bad/spacing_$(3).expected $(PHYSICAL)/bad/spacing_$(3).txt) -eq 4 ] || \
  { echo "$(1)-fails: FAIL, a planted gap is not listed" ; exit 1 ; }
rm -f $(PHYSICAL)/bad/spacing_$(3).gds
endef

metal-spacing-bank-fails:
	$(call spacing_fails,metal-spacing-bank,$(BANK_GDS),llc_bank)

metal-spacing-top-fails:
	$(call spacing_fails,metal-spacing-top,$(TOP_GDS),llc_slice)

# The same on a small layout of its own, for CI, which writes no GDS: every gap exactly
# 18 nm must pass, and the planted 14 nm gaps must fail.
SPACING_CASE := $(OWN_CHECKS)/spacing_case

metal-spacing-case:
	mkdir -p $(SPACING_CASE)
	python3 tests/cases/metal_spacing_plant.py --new $(SPACING_CASE)/legal.gds $(SPACING_CASE)/legal.expected --gap-nm 18
	$(METAL_SPACING) $(SPACING_CASE)/legal.gds $(SPACING_CASE)/legal.txt
	python3 tests/cases/metal_spacing_plant.py --new $(SPACING_CASE)/bad.gds $(SPACING_CASE)/bad.expected
	$(METAL_SPACING) $(SPACING_CASE)/bad.gds $(SPACING_CASE)/bad.txt ; \
	$(call expect_misses,metal-spacing-case,$(SPACING_CASE)/bad.txt,M2 M3)
	[ $$(grep -cxF -f $(SPACING_CASE)/bad.expected $(SPACING_CASE)/bad.txt) -eq 4 ] || \
	  { echo "metal-spacing-case: FAIL, a planted gap is not listed" ; exit 1 ; }
