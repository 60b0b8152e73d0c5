# Power on the bench workload by group, run from the repository root

SHELL := /bin/bash
OWN_CHECKS ?= build/own_checks
POWER ?= $(OWN_CHECKS)/power

BANK_SIGNOFF ?= build/signoff/llc_bank_full
SLICE_SIGNOFF ?= build/signoff/llc_slice_full
BANK_CONFIG ?= signoff/llc_bank.toml
SLICE_CONFIG ?= signoff/llc_slice.toml
BREAKDOWN := python3 scripts/power/power_breakdown.py --slice $(SLICE_SIGNOFF) \
  --bank-config $(BANK_CONFIG) --slice-config $(SLICE_CONFIG)

.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	$(BREAKDOWN) --bank $(BANK_SIGNOFF) --out $(POWER)/breakdown.txt

# A bank table cut inside a row must stop it (status 2), and one without its XNOR2 rows
# must miss sign-off's total (status 1).
power-breakdown-fails:
	rm -rf $(POWER)/bad && mkdir -p $(POWER)/bad
	python3 tests/cases/power_bad_table.py $(BANK_SIGNOFF) $(POWER)/bad/cut --cut
	$(BREAKDOWN) --bank $(POWER)/bad/cut --out $(POWER)/bad/cut.txt > $(POWER)/bad/cut.log ; status=$$? ; \
	cat $(POWER)/bad/cut.log ; \
	if [ $$status -eq 2 ] && grep -q "instances.tsv ends inside a row" $(POWER)/bad/cut.log ; then \
	  echo "power-breakdown-fails: the cut table stopped the breakdown as it must" ; \
	else echo "power-breakdown-fails: FAIL, the breakdown returned $$status on the cut table" ; exit 1 ; fi
	python3 tests/cases/power_bad_table.py $(BANK_SIGNOFF) $(POWER)/bad/dropped --drop-cell XNOR2
	$(BREAKDOWN) --bank $(POWER)/bad/dropped --out $(POWER)/bad/dropped.txt > $(POWER)/bad/dropped.log ; status=$$? ; \
	grep "^FAIL" $(POWER)/bad/dropped.log ; \
	if [ $$status -eq 1 ] && grep -q "^FAIL llc_bank total" $(POWER)/bad/dropped.txt ; then \
	  echo "power-breakdown-fails: the table without its XNOR2 rows failed the total as it must" ; \
	else echo "power-breakdown-fails: FAIL, the breakdown returned $$status on the table without its XNOR2 rows" ; exit 1 ; fi
