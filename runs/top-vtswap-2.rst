top-vtswap-2: the -5,620 ps reading of the swap's planning session
===================================================================

This is an investigation on the routed and filled database of run clean-3, not a new flow run.
In clean-3 the planning session of the threshold-voltage swap (``flow/common/vt_swap_plan.tcl``)
printed a worst setup slack of -5,620.3 ps at SS after its eighth round, where sign-off reads
+6.1 ps on the final database. We ran the planning session again in a scratch folder on a copy
of clean-3's flow results and bank views, on two threads, reading the SPEF that clean-3's session
had extracted. It read the same figure after each round, swapped the same cells and wrote the
same plan as clean-3, whose log reads::

    [INFO FLW-0110] threshold-voltage swap round 7: 5 cells to SLVT, setup 4.0 ps at the slow corner
    [INFO FLW-0110] threshold-voltage swap round 8: 3 cells to SLVT, setup -5620.3 ps at the slow corner
    [INFO FLW-0110] threshold-voltage swap round 9: 0 cells to SLVT, setup -5620.3 ps at the slow corner

Cause
-----

The figure is not the slack of any path. ``vt_swap::setup_slack`` read
``sta::worst_slack_scene``, the worst slack that the timer keeps up to date from one change to
the next. After round 8 that figure belonged to the scan enable pin
``u_prefetch.u_update_queue.g_entry[4].shifted[26]$_DFF_P_/SE``. Its latest arrival at SS is
5,620.3 ps and its required time 6,389.2 ps (the 6,000 ps max delay from ``scan_en``, clock
``clk``, propagated), so its slack is +769.0 ps. The running figure is that arrival taken
against a required time of zero. Path search at the same moment found +6.7 ps at
``head_data[42]`` and no endpoint of 22,212 under -100 ps. The running total negative slack
was stale in the same way.

The fault lies in the timer of OpenROAD 26Q2, not in the script. Asking again gives the same
figure, while a new search of all arrivals (``sta::arrivals_invalid``) gives +6.7 ps, which is
also what a fresh session reads with the same 66 swaps applied before any timing. No arc or
parasitic went missing. The swapped masters are equivalent cells to the timer, and the fresh
session and the replay time the pin alike.

The register ``u_prefetch.u_scheduler.index_two_ago[1]$_SDFF_PN0_`` sets it off. In a replay
that read both figures after each swap of round 8, the first two swaps (``_19135_`` and
``_18564_``) left the running figure and path search alike at +6.7 ps, and the register's swap
alone took the running figure to -5,620.3 ps at the pin above, with path search still at +6.7
ps. The register's SE pin sits on the same scan enable net (``net3610``) as that pin, and its
SLVT master raises the SE pin's capacitance at SS from 1.053 to 1.083 fF, so the arrivals on
that net are timed again incrementally. Seven registers swapped in earlier rounds also load
the scan enable tree, without the fault.

Evidence
--------

After round 8 in the replay, at SS (``report_slack``, ``report_arrival`` and
``report_required`` on the pin named by ``sta::worst_slack_vertex``, as min:max)::

    worst slack max -5620.3
    tns max -174004.9
    (clk ^) r 792.9:815.2 f 796.9:769.0
    (clk ^) r 1347.1:5592.2 f 1370.9:5620.3
    (clk ^) r 554.2:6407.4 f 574.0:6389.2

``report_checks -path_delay max -group_path_count 1 -format end`` at the same moment::

    u_prefetch.u_update_queue.head_data[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1360.7 1354.0    6.7 (MET)
    u_ring_stop.frame[52]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 6382.2 6166.3  215.9 (MET)
    u_ring_stop.u_core_reset_sync.sync_stage1$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  890.8  489.2  401.5 (MET)

After ``sta::arrivals_invalid`` in the same session (``sta::delays_invalid`` then changed
nothing more)::

    worst slack max 6.7
    tns max 0.0

A fresh session, which applies clean-3's plan to the routed database before it reads the SPEF::

    u_prefetch.u_update_queue.g_entry[4].shifted[26]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 6389.2 5620.3  769.0 (MET)
    worst slack max 6.7
    tns max 0.0

Effect on the swap
------------------

In clean-3 the figure did not stop the swap short. It errs on the pessimistic side, so the loop
ran a ninth round. That round takes its candidates from path search, which found no path under
the 5 ps target, so it swapped nothing and the loop ended. The swap had reached its target
in round 8 (+6.7 ps), and only the figure after the swap in the report and the log was wrong.
Clean-1's -5,614 ps came in round 2 and the rounds went on after it. A stale figure on the
optimistic side would end the loop with paths still under the target.

Fix
---

``flow/common/vt_swap.tcl`` now takes both of its readings from path search
(``find_timing_paths``, the worst path of each group), as it already did for its candidates:
setup at SS for the loop and the report, and hold at either corner for the report. The loop's
stopping test then rests on the paths that it swaps. The planning session with the fix ran in
full on the same copy (5 minutes 43 seconds on two threads, 1.6 GB). Its extraction wrote the
same SPEF as clean-3's, the date line aside::

    [INFO FLW-0110] threshold-voltage swap round 7: 5 cells to SLVT, setup 4.0 ps at the slow corner
    [INFO FLW-0110] threshold-voltage swap round 8: 3 cells to SLVT, setup 6.7 ps at the slow corner
    [INFO FLW-0111] setup at the slow corner    -13.7 ps before,      6.7 ps after (target 5 ps)
    [INFO FLW-0111] hold at any corner           -7.8 ps before,     -7.8 ps after (floor 10 ps a swapped cell)
    [INFO FLW-0111] rounds 8, cells swapped 66, cells left for hold 3

Its plan is byte for byte clean-3's, so the swap goes no further: it stops where clean-3's
stopped, one empty round earlier. ``make -f flow/eco/eco.mk top-vt-idle-check``, pointed at
the copy, passes with the fix::

    [INFO FLW-0111] rounds 0, cells swapped 0, cells left for hold 0
    ECO idle check: 218756 cells and 34047 nets unchanged

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-3, as run
     - Replay before the fix
     - Replay with the fix
   * - Setup at SS read after round 7
     - +4.0 ps
     - +4.0 ps
     - +4.0 ps
   * - Setup at SS read after round 8
     - -5,620.3 ps
     - -5,620.3 ps
     - +6.7 ps
   * - Rounds
     - 9, the last swapping nothing
     - stopped after 8 for the probes
     - 8
   * - Cells swapped
     - 66
     - 66
     - 66, the same plan
   * - Hold at either corner after the swap
     - -7.8 ps
     - not read
     - -7.8 ps
   * - Setup at SS, fresh session with the 66 swaps
     - not run
     - +6.7 ps
     - +6.7 ps
   * - Setup at SS, sign-off of the final database
     - +6.1 ps
     - not run
     - not run

Sign-off's +6.1 ps comes from its own extraction and timing of the final database. The 0.6 ps
between it and the planning session's +6.7 ps was not looked into.

Not checked
-----------

The fault was not traced in the timer's source, and no small case was written for its authors.
The final report's session was not run with the fix and nothing was signed off, since the plan
is the same file as clean-3's. Clean-1's reading was not replayed. ``top-vt-idle-check-fails``
was not run, because the fix does not touch what it compares. Whether the running figure can
also err on the optimistic side was not seen in these runs.
