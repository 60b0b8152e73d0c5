top-fix-2: data_fix in the column channel, on clean-4's bank
=============================================================

The trial of top-fix-1 again at commit 933331e, where ``u_east_merge.data_fix`` is fixed in the
column channel west of the east column instead of the east strip. Same folder and bank as
top-fix-1 (clean-4's bank views and layout); the flow started again at the floorplan, since
only ``flow/top/anchors.tcl`` and a log line of ``flow/top/pre_cts.tcl`` had changed. Sign-off
ran the same checks as in top-fix-1, from a checkout at b0299d9, whose ``tb/pending`` no longer
holds the top's rows; then ``flat-timing``, ``port-timing`` and ``clock-table``.

.. image:: img/top-fix-2-top-cells.png

Flow
----

``data_fix`` stood at 646.974, 172.260 um and took a clock chain of its own (``clk_group_buffer_70
at 647 173 gets clk_stray_0_net_3``). The east strip's clock loads split as in clean-4 (11, 9 and
12 clock gates and 3 free flops). The core reset synchronizer's stages shared one group again::

    [INFO FLW-0099] u_reset_ctrl.u_core_reset_sync.reset_stage1$_DFF_P_ already shares clk_group_67 with u_reset_ctrl.u_core_reset_sync.sync_rst_n$_DFF_P_

Detailed routing ended with no violation. The threshold-voltage swap::

    setup at the slow corner     -7.1 ps before,      7.3 ps after (target 5 ps)
    hold at any corner            2.1 ps before,      5.8 ps after (floor 10 ps a swapped cell)
    setup rounds 1, cells swapped 5, cells left for hold 0
    hold after the setup rounds      2.1 ps; hold rounds 1 (target 5 ps), cells swapped 2, cells left for setup 0
    swap scan_in_9_delay BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
    swap scan_in_9_buffer BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R

Sign-off
--------

Every check that ran passed::

    PASS  slack        36 of 36 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 398 s
    PASS  routing      6 of 6 items passed, 566 s
    PASS  ir           2 of 2 items passed, 570 s
    PASS  clocks       16 of 16 items passed, 614 s
    figures: ... cell_area_um2=3469.6 wire_length_um=4.3488e+05 period_ns=0.909 setup_slack_ns=0.00726 hold_slack_ns=0.00583 ...
    SIGNOFF PARTIAL llc_slice (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, antenna, power, drc, rebuilt, levels, goals, faults, record

Own checks
----------

All three passed. Flat timing: setup +6.0 ps at SS, hold +4.1 ps at FF in both modes. Bank
port timing: ``ret_out_fix`` of banks 0 and 1 355.7 and 353.5 ps against 545.4 ps,
``u_bank[7]/cmd_in_valid`` 188.9 ps against 227.2 ps; the least margin was 19.1 ps, at
``u_bank[4]/cmd_in_valid``. Clock table::

    The latest sink is u_bank[6]/sram_read_way$_DFF_P_/CLK at 565.9 ps (late arrival).
    The top's 1458 port registers have a mean arrival of 485.8 ps and lie within 21.3 ps of it.
    The top's 1458 port registers have a mean arrival of 354.5 ps and lie within 17.6 ps of it.
    clock-table: PASS

drc, power, the RTL checks and the other own checks were not run on this trial; the full runs
clean-5 (stopped) and clean-6 carry them.
