top-fix-1: the top's fixes for clean-4's misses, on clean-4's bank
===================================================================

A trial of the top's flow at commit 446c6e7 (``make -f flow/top/top.mk top-route`` in a folder
of its own, on the bank views and layout of run clean-4), then sign-off without drc, power and
the RTL checks (``signoff run ... --only placement,macros,grid,routing,ir,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``), then the own checks
``flat-timing``, ``port-timing`` and ``clock-table`` on its parasitics. The trial's checkout
still held the top's rows in ``tb/pending``; commit f91b60e removed them afterwards.

The fixes, from run clean-4's record and design review rows R11-7 to R11-11:

- a synchronizer's first stage joins its second stage's clock group (``flow/top/pre_cts.tcl``);
- ``u_east_merge.data_fix`` fixed in the east strip (``flow/top/anchors.tcl``);
- x4 drivers on the banks' ``cmd_in_valid`` and ``ret_in_valid`` (``flow/top/post_cts.tcl``);
- a hold round in the threshold-voltage swap, target 5 ps (``flow/common/vt_swap.tcl``);
- the router guard after detailed routing (``flow/common/route_guard.tcl``).

Flow
----

The core reset synchronizer's two stages came out of the halving in one clock group this time,
so the join changed nothing (``FLW-0100 0 first reset stages ... moved``); the ring
synchronizers' first stages feed their second stages through more than one cell and were left
alone (``FLW-0097``). Both inverters on the west command valid outputs took their x4 size::

    [INFO FLW-0103] _16183_ driving u_bank\[6\]/cmd_in_valid is now INVx4_ASAP7_75t_R
    [INFO FLW-0103] _16184_ driving u_bank\[7\]/cmd_in_valid is now INVx4_ASAP7_75t_R

Detailed routing ended with no violation (``Number of violations = 0``), so the guard had
nothing to do. The threshold-voltage swap's report read::

    setup at the slow corner     -2.2 ps before,      8.0 ps after (target 5 ps)
    hold at any corner           -8.0 ps before,     -8.0 ps after (floor 10 ps a swapped cell)
    setup rounds 1, cells swapped 20, cells left for hold 0
    hold after the setup rounds     -8.0 ps; hold rounds 2 (target 5 ps), cells swapped 10, cells left for setup 0

The flow's -8.0 ps of hold at FF is ``u_bank[1]/ret_out_data[267]`` through one RVT OA21x2 to
``u_east_merge.e_rd_data[267]``, a path with nothing left to swap (the bank is its start). Its
capturing register was clocked at 381.9 ps at FF in the flow's extraction, against 370.1 ps in
clean-4's flat timing. Sign-off, below, read +7.9 ps of hold at FF on the same database.

Sign-off
--------

Every check that ran passed its items; the three failures are only the stale rows::

    FAIL  slack        36 of 37 items passed, 275 s
            fail pending/hold/*: nothing fails under the pending row llc_slice:slack:hold/*: remove the row
    FAIL  lvs          7 of 8 items passed, 508 s
            fail pending/shorts: nothing fails under the pending row llc_slice:lvs:shorts: remove the row
    FAIL  routing      6 of 7 items passed, 770 s
            fail pending/*: nothing fails under the pending row llc_slice:routing:*: remove the row
    PASS  clocks       16 of 16 items passed, 802 s
    PASS  ir           2 of 2 items passed, 818 s
    figures: ... setup_slack_ns=0.007964 hold_slack_ns=0.003298 ...

Hold was +7.9 ps at FF in func and +3.3 ps at SS in shift; setup +8.0 ps at SS.

Own checks
----------

Flat timing passed (setup +6.0 ps at SS, hold +4.1 ps at FF and +3.3 ps at SS in shift), and
so did bank port timing. ``ret_out_fix`` of banks 0 and 1 took 451.9 and 306.2 ps against
545.4 ps, and ``u_bank[7]/cmd_in_valid`` 203.0 ps against 227.2 ps (580.5, 602.3 and
243.0 ps in clean-4). The clock table missed::

    The top's 1458 port registers have a mean arrival of 478.3 ps and lie within 36.5 ps of it.
    MISS func SS: top port registers up to 36.5 ps from their mean 478.3 ps
    clock-table: FAIL

The latest port registers were the east merge's ``e_rd_tag`` at +36.5 ps and ``e_rd_data`` at
+31.5 ps, the earliest the west command data at -31.6 ps (23.6 ps in all in clean-4). With
``data_fix`` in the east strip the strip's clock loads split by height into other groups
(12, 8 and 12 clock gates and 4 free flops, against 11, 9 and 12 and 3 in clean-4). That is
the only change to the east strip's taps that the tree step's log shows, and it is taken as the
cause; the arrivals under each tap were not compared.

Action
------

Commit 933331e fixes ``data_fix`` in the column channel west of the east column instead, where
it stays a clock load of its own as in clean-4 (in clean-3 it stood at x = 641 um, and bank 1's
flag took 416.5 ps). That change was run as trial top-fix-2 and in run clean-5. The layout
picture of this trial was not drawn: its folder was reused by top-fix-2 before it was.
