clean-8: make signoff with the mended ring reset constraint and bank views
========================================================================

``make signoff`` from an empty ``build/`` on a new machine, at commit a355b6f, started with
``setsid`` at 17:08 in a log of its own and ended at 19:52 (164 minutes). The commit gives
``ring_rst_n`` the ring ports' budget and a bound of one ring period in ``func``, writes both
levels' Liberty views under sign-off's ``shift`` constraints, and adds the views check. Before
the check first ran (at 18:30), commit 415eca0 changed ``scripts/views_check.py`` alone, so
that the supply ports, which ``write_timing_model`` writes as inputs without arcs, are left
out: run on the bank's new views as a355b6f had it, the check failed on ``VDD`` and ``VSS``.
Every file that the run read when it read it is therefore that of 415eca0; later commits
touch only ``runs/``, documents and the README.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Figures against runs/signoff.csv (clean-6's records)
   * - ``llc_bank``
     - SIGNOFF PASS, 29 passed
     - views (new), port registers, physical targets, scan shift, four-state simulation: all
       pass, each also failed on its bad input
     - 18 of 18 equal
   * - ``llc_slice``
     - SIGNOFF FAIL, 29 passed, failed: ``record``
     - flat timing, clock table, port timing, physical targets, scan shift (10 chains), IR
       shares and power breakdown pass, each also failed on its bad input
     - 17 of 19 equal: ``max_delays_ns`` 34.713 to 37.804 and ``timed_endpoints`` 37,743 to
       37,751

The top's one failure is the record check::

    FAIL  record       20 of 21 items passed, 0 s
            fail max_delays_ns: 37.804, recorded as 34.713 (within 0.694)

``max_delays_ns`` is the sum of the bounds of the top's ``set_max_delay`` exceptions, and it
moved by 3.091 ns, which is the ring reset's bound moving from one core period to one ring
period (909 ps to 4,000 ps, 1,417.6 to 4,508.6 ps with the mean ``ring_clk`` arrival added;
below). The eight new timed endpoints are the ``scan_en`` pins of the eight banks, which the
bank's views now time for setup. Both figures were recorded afterwards from this build
(``--record``, below), and the record check passed in the release run.

The bank's database has the SHA-256 prefix ``fdb1404c78d4a1c7``, as in clean-7, and the top's
netlist ``5069040b9df50ab8``, as in clean-7. The top's database (``48b66ccd7ad2129c``) differs
from clean-7's (``2854345ff7a429ac``) while its netlist and every figure of sign-off (setup
+7.26 ps at SS, hold +5.83 ps at FF, 333.168 mW, 434,875.405 um of wire, 292,440 vias, 24,709
placed cells) are equal; what differs in the file was not looked into. Flat timing is clean-6's
to the tenth of a ps (setup +6.0 ps at SS, hold +4.1 ps at FF, both modes).

Times: bank flow 17:08 to 17:55, its views by 17:59, the bank's sign-off done at 18:30, top
flow 17:59 to 18:49, the top's sign-off done at 19:51 (drc 56 minutes, mutants 31).

Ring reset in the resolved constraints
--------------------------------------

``write_sdc`` of the ``func`` constraints on this build's routed netlist at SS
(``scripts/handoff/mode_sdc.tcl``'s steps), with the constraints of a355b6f's parent and of
a355b6f::

    before: set_input_delay 360.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [...] [get_ports {ring_rst_n}]
            -from [get_ports {ring_rst_n}] 1417.5536
    after:  set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [...] [get_ports {ring_rst_n}]
            -from [get_ports {ring_rst_n}] 4508.5537

The worst path from ``ring_rst_n`` (to ``u_reset_ctrl.u_ring_reset_sync.reset_stage1``) had
399.2 ps of slack under the old bound and has 1,850.2 ps under the new one (OpenSTA, same
session). The ``shift`` figures are 4 ns in both and did not change. The other lines of both
SDC files that name a clock were read for copies across clocks: the two crossing bounds of one
core period are meant as they stand (a crossing ends at the first synchronizer stage or at a
register qualified by a synchronized signal, and the bound keeps the held data ahead of its
qualifier), and the scan ports of chain 9 are already on ``ring_clk``.

The bank's scan_en arcs
-----------------------

The slow view of this build's bank written as before (the parent's ``flow/common/views.tcl``,
which read the bank's SDC in its flow branch, in a scratch folder) against the slow view that
the run wrote (``shift``)::

    before:  pin("scan_en") { ... timing_type : hold_rising; }
    after:   pin("scan_en") { ... timing_type : hold_rising; ... timing_type : setup_rising;
                              rise_constraint: values("1191.78613"); fall_constraint: values("1169.10779") }

``scripts/views_check.py`` on the old view::

    FAIL .../before/bank/views/llc_bank_slow.lib scan_en: no setup check (arcs: hold_rising)
    FAIL .../before/bank/views/llc_bank_slow.lib: 1107 input pins, 1 without their checks

and on this run's views (``make views-bank``)::

    PASS build/flow/llc_bank/views/llc_bank_slow.lib: 1107 input pins, 0 without their checks
    PASS build/flow/llc_bank/views/llc_bank_typical.lib: 1107 input pins, 0 without their checks
    PASS build/flow/llc_bank/views/llc_bank_fast.lib: 1107 input pins, 0 without their checks

The other arcs of the two views are the same apart from the last digit of a few values.

Setup to a bank's scan_en in the top's shift sign-off
-----------------------------------------------------

From sign-off's own report of this run (``timing/shift/SS/setup.rpt``), the worst of the
eight::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_bank[0] (rising edge-triggered flip-flop clocked by clk)
                                  4.0000    4.5210 ^ input external delay
                        0.0991    0.0302    4.9352 ^ u_bank[0]/scan_en (llc_bank)
                                            4.9352   data arrival time
                        0.0234    0.0029   10.2428 ^ u_bank[0]/clk (llc_bank)
                                 -0.0270   10.2158   clock uncertainty
                                 -1.1918    9.0240   library setup time
                                            9.0240   data required time
                                            4.0888   slack (MET)

With the old views, OpenSTA on the same netlist and sign-off's SS parasitics, in ``shift``
with the old constraints, found no such path::

    === worst setup path to a bank's scan_en, shift
    No paths found.

The bank's 1.19 ns setup on ``scan_en`` is its fanout to every scan flop's SE and the SRAM clock
gates' test enables; it counts only in ``shift``, at 10 ns.

After the run, on its build
---------------------------

Each in a run of its own, from 20:03:

- ``signoff run signoff/llc_slice.toml --record --only exceptions`` (``exceptions``,
  ``excepted_endpoints``, ``max_delays_ns`` = 37.804) and ``--record --only constrained``
  (``timed_endpoints`` = 37,751) into ``runs/signoff.csv``; the other rows of both levels are
  clean-6's, which clean-8's reports equal.
- ``signoff run signoff/llc_bank.toml --release``: SIGNOFF PASS, 29 passed.
- ``signoff run signoff/llc_slice.toml --release`` (20:21 to 21:13): SIGNOFF PASS, 30 passed.
- ``make flat-timing TOP_SPEF_DIR=build/signoff/llc_slice_release/parasitics``, since the
  hand-off refused flat timing sessions older than the release run's parasitics (which equal
  ``make signoff``'s but for the SPEF's date line); the same figures.
- ``make handoff RUN_NAME=clean-8 TOP_SIGNOFF=build/signoff/llc_slice_release``: 26 files;
  views check PASS on the bank's three views (1,107 inputs) and the slice's (615 inputs, the
  two resets with their setup check alone); every bad input of ``handoff-fails`` stopped it.
  A first try with ``BANK_SIGNOFF`` at the bank's ``--release`` folder stopped, as it must,
  because the top's sign-off judged the bank by ``make signoff``'s bank report.

What failed or was not checked
------------------------------

- The top's record check (above), before the record was renewed.

Layout picture
--------------

``make -f flow/top/top.mk top-route-image`` on this run's routed top wrote a picture that is
byte for byte ``img/clean-6-top-cells.png``, so no new file is committed for it.

.. image:: img/clean-6-top-cells.png
