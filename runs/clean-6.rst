clean-6: release 1.1, make signoff from an empty build
======================================================

``make signoff`` from an empty ``build/`` in a clean checkout of commit b0299d9, started with
``setsid`` in a folder and log of its own; 122 minutes in all. Commits made during the run
touched only ``runs/``, ``runs/signoff.csv`` and the README. Both levels gave SIGNOFF PASS,
every own check passed (``build/own_checks/misses.txt`` was not written), and the power goals
are met: 40.0 mW a bank (goal 45) and 333.2 mW for the slice (goal 400).

Routed top, supply nets hidden, clock tree in magenta (``make -f flow/top/top.mk
top-route-image`` on this build):

.. image:: img/clean-6-top-cells.png

Routed top with every layer:

.. image:: img/clean-6.png

Routed bank, supply nets hidden:

.. image:: img/clean-6-bank-cells.png

Routed bank with every layer (the flow's ``llc_bank_routed.png``, scaled to 1,000 pixels):

.. image:: img/clean-6-bank.png

Bank
----

The bank's netlist, database and three timing views have the same SHA-1 sums as clean-4's
(``6_final.v``, ``6_final.odb``, ``llc_bank_fast.lib`` compared; only the GDS file differs), so
the flow repeated exactly, and every bank figure and the SRAM clock pin table of run record
clean-4 stand for this run. Detailed routing ended with no violation, and the router guard
found nothing to do. Sign-off::

    PASS  slack        36 of 36 items passed, 316 s
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=18831 ... cell_area_um2=3314.5 wire_length_um=4.656e+05 power_mw=39.976
      period_ns=0.909 setup_slack_ns=0.005975 hold_slack_ns=0.004363 timed_endpoints=17029 ...
    SIGNOFF PASS llc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed because ``runs/signoff.csv`` already held clean-4's power. Own checks of the
bank, each with its bad input failing as it must::

    func SS: 1141 port registers of 2389 flops, mean 250.5 ps, flop mean 251.0 ps
      within 17.9 ps of their mean
    func FF: 1141 port registers of 2389 flops, mean 143.0 ps, flop mean 143.1 ps
      within 14.2 ps of their mean
    bank-port-skew: PASS
    PASS utilization: 53.59% (target 52%, band 50 to 56%), ...
    PASS slvt: 2826 of 25657 standard cells, 11.01% by count (at most 28%), 9.27% by area
    PASS hold: 3275 hold buffers (instances named hold<N>), 238.8 of 3314.5 um2, 7.21% of the cell area (under 10%)

The scan shift simulation and the four-state simulation passed too.

Top
---

The synchronizer join found the core reset synchronizer's stages already on one group and left
the ring synchronizers (their first stages reach the second through more than one cell)::

    [INFO FLW-0099] u_reset_ctrl.u_core_reset_sync.reset_stage1$_DFF_P_ already shares clk_group_67 with u_reset_ctrl.u_core_reset_sync.sync_rst_n$_DFF_P_
    [INFO FLW-0100] 0 first reset stages and 0 first ring stop stages moved to their second stage's group

After the tree, the drivers of banks 6 and 7's ``cmd_in_valid`` were upsized (``FLW-0103``, two
``INVx4_ASAP7_75t_R``). Detailed routing went 9,709, 1,907, 1,490, 38, 2, 2 and 0 violations, so
the router guard had nothing to reroute. The threshold-voltage swap::

    [INFO FLW-0111] setup at the slow corner     -7.1 ps before,      7.3 ps after (target 5 ps)
    [INFO FLW-0111] hold at any corner            2.1 ps before,      5.8 ps after (floor 10 ps a swapped cell)
    [INFO FLW-0111] setup rounds 1, cells swapped 5, cells left for hold 0
    [INFO FLW-0111] hold after the setup rounds      2.1 ps; hold rounds 1 (target 5 ps), cells swapped 2, cells left for setup 0

Every flow figure equals top-fix-2's, which ran the same top flow on clean-4's bank. Sign-off::

    PASS  slack        36 of 36 items passed, 82 s
    PASS  clocks       16 of 16 items passed, 573 s
    PASS  lvs          7 of 7 items passed, 705 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  routing      6 of 6 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 865 s
    PASS  drc          3 of 3 items passed, 2384 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=18030 ... cell_area_um2=3469.6 wire_length_um=4.3488e+05 power_mw=333.17
      period_ns=0.909 setup_slack_ns=0.00726 hold_slack_ns=0.00583 timed_endpoints=37743 exceptions=11 ...
    SIGNOFF PASS llc_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Sign-off's clock items for the top: the ``clk`` port registers within 19.9, 18.5 and 18.8 ps of
their mean at SS, TT and FF (at most 45.45 ps; mean 484.4 ps at SS), the ring stop's within 76.7
ps at FF (at most 200 ps); figures ``clock_latency_ns`` 0.5086 (``ring_clk`` at SS),
``clock_skew_ns`` 0.0877 and ``clock_slew_ps`` 46.1; static IR drop 1.559% on VDD.

Own checks of the top, each with its bad input failing as it must:

- Flat timing across both levels (ps)::

      mode   corner  setup_wns  hold_wns  boundary_setup  boundary_hold
      func   SS      6.0        28.8      64.6            90.3
      func   FF      251.8      4.1       295.3           37.2
      shift  SS      3941.3     24.6      3981.0          90.3
      shift  FF      4540.9     4.1       4603.7          37.2

- Clock table, ``func`` mode::

      SS: bank port arrivals 245.6 to 272.1 ps, internal insertion 239.8 to 246.5 ps (budget 234.1),
          skew 60.5 to 60.9 ps in a bank and 48.6 ps in the top, across levels at most 71.5 ps
      The latest sink is u_bank[6]/sram_read_way$_DFF_P_/CLK at 565.9 ps (late arrival).
      The top's 1458 port registers have a mean arrival of 485.8 ps and lie within 21.3 ps of it.
      FF: internal insertion 138.6 to 140.6 ps (budget 135.6), skew 43.8 ps in a bank and 52.4 ps
          in the top, across levels at most 49.1 ps
      The latest sink is u_bank[6]/u_way1_data1.u_ram/clk at 414.4 ps (late arrival).
      The top's 1458 port registers have a mean arrival of 354.5 ps and lie within 17.6 ps of it.

- Bank port timing: every port within its budget; the least margin was 19.1 ps, at
  ``u_bank[4]/cmd_in_valid`` (208.2 ps against 227.2 ps at SS). ``ret_out_fix``, which missed in
  clean-4, and ``u_bank[7]/cmd_in_valid`` (188.9 ps against 227.2 ps) are inside.
- Physical targets: every channel as planned, SLVT 3,529 of 24,709 cells (14.28%, 11.80% of the
  area), hold buffers 6.78% of the cell area (under 8%).
- IR shares: bank 0.350% and top 1.559% on VDD, 1.910% together (at most 3%).
- Scan shift simulation and the four-state simulation of the top.
- Power by group (``power-breakdown``): the top's own logic 13.361 mW, of which clock network
  3.503, SRAM clock pins 0.362, registers 2.550, combinational logic 2.354, leakage 0.589 and the
  specification's fixed 1 mW for each of the four SRAMs 4.000; the bank's groups equal clean-4's
  (run record power-1.1).

.. list-table:: Top, clean-4 and clean-6
   :header-rows: 1

   * - Figure
     - clean-4
     - clean-6
   * - Sign-off
     - SIGNOFF FAIL (slack, lvs, routing)
     - SIGNOFF PASS (29 checks)
   * - Setup WNS at SS
     - +6.4 ps
     - +7.3 ps
   * - Hold WNS at FF
     - -5.8 ps
     - +5.8 ps
   * - Router violations
     - 2 (one short)
     - 0
   * - Flat timing, setup and hold
     - +6.0 and -5.8 ps
     - +6.0 and +4.1 ps
   * - Top port registers from their mean, SS / FF
     - 23.6 / 18.4 ps
     - 21.3 / 17.6 ps
   * - Latest sink at SS
     - 569.7 ps
     - 565.9 ps
   * - Across levels at SS
     - 62.1 ps
     - 71.5 ps
   * - Hold cells, SLVT cells
     - 6.50%, 14.49%
     - 6.78%, 14.28%
   * - Static IR drop, VDD
     - 1.643%
     - 1.559%
   * - Synthesized and placed cells
     - 18,030 and 24,604
     - 18,030 and 24,709
   * - Power
     - 333.18 mW
     - 333.17 mW

Stage times
-----------

Wall minutes of the flow stages from the stage logs: bank synthesis 0.8, floorplan 0.8,
placement 3.0, clock tree 2.5, routing 27.6 (global 3.2, detailed 24.4), fill and final report
2.0; top synthesis 0.6, floorplan 1.2, placement 3.5, clock tree 4.2, routing 28.4 (global 5.2,
detailed 23.2), fill, final report and the threshold-voltage swap 6.4. Sign-off: the bank's
beside the top's flow on three jobs (drc 22.9 minutes), the top's on eleven with its own checks
beside it (drc 39.7 minutes).

After the run
-------------

On the same build (the repository at 959ca24 and later, which differ from b0299d9 only in
``runs/`` and the README):

- ``signoff run signoff/llc_bank.toml --record`` and ``signoff run signoff/llc_slice.toml -D
  bank_views=build/flow/llc_bank/views --record``, each in a run of its own: SIGNOFF PASS (28
  and 29 checks), and both levels' rows of ``runs/signoff.csv`` now come from this run (commits
  bb92091 and 959ca24).
- ``signoff run signoff/llc_bank.toml --release``: SIGNOFF PASS (29 checks).
- ``signoff run signoff/llc_slice.toml -D bank_views=build/flow/llc_bank/views -j 8 --release
  --out build/signoff/llc_slice_release``: SIGNOFF PASS (30 checks; drc 3 of 3, record 21 of 21,
  goals 7 of 7, the same figures as the full run). A first start of it stopped when the session ended, and a
  second, started without ``-D bank_views``, read the bank estimate that the configuration
  names for the early run and failed hold by 97.6 ps at ``u_east_merge.e_rd_data[97]``; it was
  stopped and started again with the routed bank's views.
- ``make handoff RUN_NAME=clean-6``: 26 files and ``manifest.txt`` in ``build/handoff/`` (both
  levels' sign-off PASS from the full runs), the layout checks passed on both GDS files, and
  every bad input of ``handoff-fails`` stopped it.
