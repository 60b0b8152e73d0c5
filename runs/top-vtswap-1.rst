top-vtswap-1: threshold-voltage swap on top-route-6's routed database
=====================================================================

Trials of the final report's threshold-voltage swap (``flow/common/vt_swap.tcl``, called from
``flow/top/final_rc.tcl``) on the routed and filled database of run
top-route-6, in a variant of its own beside that run's results, on three threads. Global
route's repair had left the update queue paths at +4.5 ps on its estimate, and detailed routing
took them to -14.6 ps at SS at sign-off (run top-route-6). An ECO round that resized cells
fixed them on the flow's parasitics but needed a detailed route of the whole die, which was
stopped (run top-route-6, ECO section).

Why a swap needs no route
-------------------------

The kit's LVT, RVT and SLVT cell libraries describe each cell with the same outline, the
same pins and the same obstructions on every metal; compared with the cell names' threshold
suffix taken out, the three abstracts differ only in the implant layers (LVTN, RVTN, SLVTN and
their P twins) of each cell's obstructions. A cell that takes its SLVT twin keeps every wire
and via, and the final report extracts the same wires again.

What the step does
------------------

A session of its own, started by the final report's PRE hook, extracts the routed database,
reads the parasitics at both corners, and walks every path
under 5 ps of setup slack at SS from its endpoint to its launching register or macro. Each
LVT or RVT cell on the way, the launching register included, takes its SLVT twin, unless a
pin of the cell has under 10 ps of hold slack at either corner before or after the swap
(then the swap is undone). The capturing register, clock gates, macros and the clock network
are never swapped. Rounds repeat until no path is under 5 ps, a round swaps nothing, or ten
rounds have run. It writes the swaps as a list of cell names and masters, and the final
report's session applies them to its own database before writing it.

The first version (commit 36614d3) extracted and swapped in the final report's own session.
Its idle run (below) showed that the database it wrote differed from the routed one in the
wires of every net: extraction puts each net's wire entries in path order. The shapes may be
the same, but the routed wires should reach sign-off as the router wrote them, so the
extraction moved to the planning session, which never writes the database.

Result
------

``make do-6_report`` of the variant (the flow's final report with the hook of commit
36614d3), then ``make do-gds``::

    [INFO FLW-0110] threshold-voltage swap round 1: 29 cells to SLVT, setup -12.6 ps at the slow corner
    [INFO FLW-0110] threshold-voltage swap round 5: 5 cells to SLVT, setup -1.8 ps at the slow corner
    [INFO FLW-0110] threshold-voltage swap round 10: 6 cells to SLVT, setup 6.5 ps at the slow corner
    [INFO FLW-0111] setup at the slow corner    -14.6 ps before,      6.5 ps after (target 5 ps)
    [INFO FLW-0111] rounds 10, cells swapped 73, cells left for hold 3

73 cells took SLVT (53 from RVT, 20 from LVT; 16 OA211x2, 9 SDFHx1 launching registers, 8 OR3x1,
the rest single gates). The flow's worst hold figure stayed at -21.8 ps; that figure carries
the flow's 0.70 early derate on the banks' clock-to-output arcs, which sign-off does not apply.
The final report took 26 minutes on three threads (11 minutes on twelve in top-route-6), the
extraction and ten rounds of timing included.

Sign-off's timing on the swapped database (``signoff run`` of a copy of the top's
configuration pointing at the variant's files, ``--only parasitics,slack,electrical``, bank
views of bank-route-5, 4.5 minutes on three jobs)::

    PASS  electrical   13 of 13 items passed, 266 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  slack        36 of 36 items passed, 268 s
    figures: period_ns=0.909 setup_slack_ns=0.006495 hold_slack_ns=0.002794
    setup/func/SS pass 0.006495 ns (at least 0), u_prefetch.u_slot_table.slot_entry[13][1]$_DFFE_PP_/QN
      to u_prefetch.u_update_queue.head_data[36]$_DFF_P_/D
    hold/func/FF pass 0.007918 ns (at least 0), u_prefetch.u_response.g_track[0].value[7]$_DFF_P_/QN
      to u_prefetch.u_response.g_track[1].value[7]$_DFF_P_/D

Setup at SS went from -14.6 ps to +6.5 ps at sign-off, as the flow's own extraction read it.
Hold at FF stayed at +7.9 ps in func mode and +2.8 ps in shift mode, as in top-route-6.

Idle run
--------

``make -f flow/eco/eco.mk top-vt-idle-check`` runs the final report's hook on the routed and
filled database with a setup target below every slack, writes the database and compares
digests of cells, pins, wires, guides and special wires with the database it read. With the
swap in the final report's own session (commit 36614d3) it failed, every wire's entries
reordered::

    < wire _00003_ {96 16 68 17397 69 246060 69 246972 12 0 96 16 68 13077 ...
    > wire _00003_ {96 12 68 16641 69 251955 9 91672 136 9 16 0 68 16389 ...

With the planning session (2 minutes 47 seconds on three threads)::

    [INFO FLW-0111] rounds 0, cells swapped 0, cells left for hold 0
    [INFO FLW-0112] threshold-voltage swap: 0 cells take their SLVT twin
    ECO idle check: 219121 cells and 35037 nets unchanged

The same final report with the planning session (26 minutes on three threads) made the same
73 swaps in the same ten rounds::

    [INFO FLW-0111] setup at the slow corner    -14.6 ps before,      6.5 ps after (target 5 ps)
    [INFO FLW-0112] threshold-voltage swap: 73 cells take their SLVT twin

``make -f flow/eco/eco.mk top-vt-idle-check-fails`` compared its final database with the
routed one and failed, as it must: 150 digest lines differ, 146 of them the 73 swapped cells
(before and after) and the other four the supply nets' pin lists, since the final report's
global_connect joins the fill cells' supply pins. No wire, guide or special wire differs.

Not run
-------

The variant was not signed off in full (drc, lvs, equivalence, power and the rest), and
sign-off's timing was run on the database of the first version only (the second made the
same 73 swaps). The own checks were not run on the variant.

Decision
--------

The swap is the top's last flow step, with the planning session of its own.
