# Four-state check and scan shift simulation, run from the repository root

SHELL := /bin/bash
OWN_CHECKS ?= build/own_checks

.PHONY: xcheck xcheck-fails scan-netlist bank-scan-netlist scan-shift scan-shift-fails

# Four-state check
# The RTL comes from XCHECK_ROOT, which an ECO points at its patched copy.
XCHECK_ROOT ?= .

xcheck:
	python3 scripts/xcheck/xcheck.py --root $(XCHECK_ROOT) --build $(OWN_CHECKS)/xcheck

XCHECK_BAD := $(OWN_CHECKS)/xcheck_bad

xcheck-fails:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r $(XCHECK_ROOT)/rtl $(XCHECK_BAD)/rtl
	patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_bank_req_no_reset.patch
	python3 scripts/xcheck/xcheck.py --root $(XCHECK_BAD) --build $(XCHECK_BAD) ; status=$$? ; \
	if [ $$status -eq 1 ] ; then echo "xcheck-fails: the bad input failed the check as it must" ; \
	else echo "xcheck-fails: FAIL, the check returned $$status on the bad input" ; exit 1 ; fi

# Scan shift
# The bank flow stitches its chain after global placement. At the top, the bank netlist
# goes in as a partition so that chains 0 to 7 run through the banks. Without NETLIST, the
# netlists are written from the flow's databases, of the variant SCAN_VARIANT at the level
# under test and of the base variant for the bank inside the top.
LEVEL ?= llc_bank
STAGE ?= 3_3_place_gp
SCAN_VARIANT ?= base
SCAN_DATABASE = build/flow/$(LEVEL)/results/asap7/$(LEVEL)/$(SCAN_VARIANT)/$(STAGE).odb
SCAN_NETLIST_OUT = $(OWN_CHECKS)/scan_shift/$(LEVEL)_$(STAGE).v

ifeq ($(origin NETLIST),undefined)
NETLIST := $(SCAN_NETLIST_OUT)
NETLIST_SOURCE := scan-netlist
endif

ifeq ($(LEVEL),llc_slice)
ifeq ($(origin BANK_NETLIST),undefined)
BANK_NETLIST := $(OWN_CHECKS)/scan_shift/llc_bank_$(STAGE).v
NETLIST_SOURCE += bank-scan-netlist
endif
PARTITIONS := --partition $(BANK_NETLIST)
endif

scan-netlist:
	test -f $(SCAN_DATABASE) || { echo "scan-netlist: FAIL, no database $(SCAN_DATABASE)" ; exit 1 ; }
	mkdir -p $(OWN_CHECKS)/scan_shift
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$(SCAN_NETLIST_OUT) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl \
	  > $(OWN_CHECKS)/scan_shift/$(LEVEL)_netlist.log 2>&1 || { tail $(OWN_CHECKS)/scan_shift/$(LEVEL)_netlist.log ; exit 1 ; }
	test -s $(SCAN_NETLIST_OUT)

bank-scan-netlist:
	$(MAKE) -f scripts/sim.mk scan-netlist LEVEL=llc_bank STAGE=$(STAGE) SCAN_VARIANT=base

scan-shift: $(NETLIST_SOURCE)
	python3 scripts/scan_shift/scan_shift.py --top $(LEVEL) --netlist $(NETLIST) $(PARTITIONS) \
	  --build $(OWN_CHECKS)/scan_shift/$(LEVEL)

SCAN_BAD := $(OWN_CHECKS)/scan_shift_bad

scan-shift-fails: $(NETLIST_SOURCE)
	mkdir -p $(SCAN_BAD)
	for pin in SI SE ; do \
	  python3 tests/cases/break_scan_chain.py $(NETLIST) $(SCAN_BAD)/$(LEVEL)_$$pin.v --pin $$pin || exit 1 ; \
	  python3 scripts/scan_shift/scan_shift.py --top $(LEVEL) --netlist $(SCAN_BAD)/$(LEVEL)_$$pin.v \
	    $(PARTITIONS) --build $(SCAN_BAD)/$(LEVEL)_$$pin ; status=$$? ; \
	  if [ $$status -eq 1 ] ; then echo "scan-shift-fails: $$pin tied low failed the check as it must" ; \
	  else echo "scan-shift-fails: FAIL, the check returned $$status with $$pin tied low" ; exit 1 ; fi ; \
	done
