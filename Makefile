# Itajai-TPF: LLC data slice with temporal prefetcher

SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_OUT := build/signoff
LEVELS := llc_bank llc_slice

.PHONY: ci ci-function ci-model ci-flow ci-early model bank-place top-place signoff clean

# Checks of every landing, in the order that fails fastest
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest -q model/test_llc_model.py

ci-function:
	signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/llc_bank.toml --only lock,design

ci-flow:
	$(MAKE) -f flow/bank/bank.mk bank-place
	$(MAKE) -f flow/bank/bank.mk bank-floorplan-check-fails

ci-early:
	$(MAKE) -f flow/top/top.mk top-synth
	signoff run signoff/llc_slice.toml --early build/flow/llc_slice/results/asap7/llc_slice/base/1_2_yosys.v

# Murphi models, outside CI
model:
	$(MAKE) -f model/model.mk model

bank-place:
	$(MAKE) -f flow/bank/bank.mk bank-place

top-place:
	$(MAKE) -f flow/top/top.mk top-place

clean:
	rm -rf build/*
