# Murphi models checked with rumur; run from the repository root with make -f model/model.mk model

MODEL_BUILD := build/model
MURPHI := model/murphi
MODEL_TIMEOUT := 300

.PHONY: model model-pass model-counterexamples
.SECONDARY:

model: model-pass model-counterexamples

model-pass: $(MODEL_BUILD)/borrow_return.log $(MODEL_BUILD)/bank_rmw.log

# Each switch turned off must bring back its counterexample.
model-counterexamples: \
  $(MODEL_BUILD)/borrow_return_no_SEEN_LOW_RULE.cex \
  $(MODEL_BUILD)/bank_rmw_no_SAME_LINE_RULE.cex \
  $(MODEL_BUILD)/bank_rmw_no_NEXT_CYCLE_RULE.cex \
  $(MODEL_BUILD)/bank_rmw_no_THIRD_CYCLE_RULE.cex

$(MODEL_BUILD)/borrow_return_no_SEEN_LOW_RULE.cex: EXPECTED := an acknowledge of an earlier request taken for a later one
$(MODEL_BUILD)/bank_rmw_no_SAME_LINE_RULE.cex: EXPECTED := read of a stale line
$(MODEL_BUILD)/bank_rmw_no_NEXT_CYCLE_RULE.cex: EXPECTED := read of a stale line
$(MODEL_BUILD)/bank_rmw_no_THIRD_CYCLE_RULE.cex: EXPECTED := SRAM read and write-back in one cycle

$(MODEL_BUILD)/%.m: $(MURPHI)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

define switch_off
$(MODEL_BUILD)/$(1)_no_$(2).m: $(MURPHI)/$(1).m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $(2) : true;/  $(2) : false;/' $$< > $$@
	grep -q '^  $(2) : false;' $$@
endef
$(eval $(call switch_off,borrow_return,SEEN_LOW_RULE))
$(eval $(call switch_off,bank_rmw,SAME_LINE_RULE))
$(eval $(call switch_off,bank_rmw,NEXT_CYCLE_RULE))
$(eval $(call switch_off,bank_rmw,THIRD_CYCLE_RULE))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	@echo "$*: $$(grep 'states,' $@)"

# The verifier exits with 1 on an error it found, and timeout with 124.
$(MODEL_BUILD)/%.cex: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; test $$? -eq 1
	grep -q "$(EXPECTED)" $@.run
	mv $@.run $@
	@echo "$*: counterexample \"$(EXPECTED)\""
