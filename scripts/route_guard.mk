# The router guard on a bad input and on a clean one, run from the repository root after the
# top's route: make -f scripts/route_guard.mk route-guard-fails
# It reads the top's routed database; the router is a stand-in (tests/cases/route_guard_session.tcl).

SHELL := /bin/bash
GUARD_ODB ?= build/flow/llc_slice/results/asap7/llc_slice/base/5_route.odb
GUARD_OUT ?= build/own_checks/route_guard

.PHONY: route-guard-fails

route-guard-fails:
	@[ -s $(GUARD_ODB) ] || { echo "route-guard-fails: FAIL, no $(GUARD_ODB)"; exit 1; }
	rm -rf $(GUARD_OUT) && mkdir -p $(GUARD_OUT)/bad $(GUARD_OUT)/clean
	GUARD_ODB=$(GUARD_ODB) GUARD_OUT=$(GUARD_OUT)/bad GUARD_CLEAN=0 GUARD_REPORT=tests/cases/route_guard_violations.rpt \
	GUARD_SCRIPT=flow/common/route_guard.tcl openroad -no_init -no_splash -exit tests/cases/route_guard_session.tcl \
	  > $(GUARD_OUT)/bad/session.log 2>&1 ; status=$$? ; \
	if [ $$status -ne 0 ] && grep -q "FLW-0117" $(GUARD_OUT)/bad/session.log && \
	  grep -q "router run 1, clk wire removed" $(GUARD_OUT)/bad/session.log ; then \
	  echo "route-guard-fails: the bad input stopped the guard as it must" ; \
	else echo "route-guard-fails: FAIL, the guard returned $$status on the bad input" ; tail -5 $(GUARD_OUT)/bad/session.log ; exit 1 ; fi
	GUARD_ODB=$(GUARD_ODB) GUARD_OUT=$(GUARD_OUT)/clean GUARD_CLEAN=1 GUARD_REPORT=tests/cases/route_guard_violations.rpt \
	GUARD_SCRIPT=flow/common/route_guard.tcl openroad -no_init -no_splash -exit tests/cases/route_guard_session.tcl \
	  > $(GUARD_OUT)/clean/session.log 2>&1 ; status=$$? ; \
	if [ $$status -eq 0 ] && grep -q "returned after 0 router runs" $(GUARD_OUT)/clean/session.log ; then \
	  echo "route-guard-fails: with no violation the guard did nothing, as it must" ; \
	else echo "route-guard-fails: FAIL, the guard acted on a clean route (status $$status)" ; tail -5 $(GUARD_OUT)/clean/session.log ; exit 1 ; fi
