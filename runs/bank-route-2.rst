bank-route-2: the bank routed, its views and a full sign-off run
==================================================================

The bank was taken from synthesis of the RTL with the registered execute decision to a
routed database, GDS and views for the top, on 8 threads (``BANK_CORES := 8`` in
``flow/bank/bank.mk``). The placement density was 0.45, with one site of padding at
detailed placement. Sign-off ran on the result with ``make -f flow/bank/bank.mk
bank-signoff``.

.. image:: img/bank-route-2.png

Clock tree
----------

All flops and the ten SRAM clock pins are on one tree. Before the tree is built we take the
SRAM clock pins off the clock net and split every clock gate into copies of at most 24 flops
each (129 gates from 5). After the tree, each SRAM gets its own BUFx12f at the mouth of its
pin channel. From the six nearest tree nets that arrive at least 20 ps ahead of the flops'
mean, we keep the one that brings the SRAM closest to that mean at both corners. Clock wires
are estimated on M5. Timing is then repaired at both corners, after the SDC has been read
again on the built tree.

.. list-table:: Insertion delay from the bank's ``clk`` pin, routed and extracted
   :header-rows: 1

   * - Corner
     - Flop mean, sign-off (ps)
     - Flop mean, without the port driver (ps)
     - Flops, min to max (ps)
     - SRAM pins (ps)
     - Skew, all sinks (ps)
   * - SS
     - 262.0
     - 246.0
     - 212.2 to 267.5
     - 205.5 to 250.2
     - 61.9
   * - TT
     - 190.5
     - 180.0
     - 155.4 to 198.3
     - 165.8 to 205.1
     - 49.7
   * - FF
     - 149.8
     - 142.7
     - 123.1 to 159.9
     - 141.5 to 180.6
     - 57.5

The bank budget, measured, is 180 ps at TT and 246 ps at SS from the pin, without the
port driver that the views leave out. That is 16 ps above the planned 230 ps at SS, so the
top tree plus the bank comes to about 486 ps against the limit of 595 ps. Because there is
one hardened bank, every instance has the same budget. Sign-off gives 55.3 ps of skew and
23.1 ps of clock-pin slew at TT (limits 80 ps and 60 ps). The port registers are within
33.8 ps of their mean at SS (limit 45.5 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - Placement, ideal clock
     - -15.2
     - -128
     - -2.5
     - 2,974 um2 of cells
   * - After the tree (flow)
     - -55.9
     - -1,197
     - +9.6
     - 1,551 hold buffers
   * - Global route (flow)
     - -54.9
     - -1,242
     - +10.0
     - no overflow, 59 more hold buffers
   * - Routed, extracted (flow)
     - -56.5
     - -1,846
     - -4.5
     - 1 router violation
   * - Sign-off
     - -52.4
     - -1,501
     - -1.3
     - 83 setup and 1 hold endpoint

.. list-table:: Routed bank
   :header-rows: 1

   * - Item
     - Result
   * - Cells (synthesis, placed)
     - 19,060 and 24,379
   * - Cell area
     - 3,228 um2, utilization 53.3% with the SRAMs
   * - Hold buffers
     - 1,715 cells, 125.0 um2, 3.9% of the cell area (limit 10%)
   * - SLVT
     - 2,325 cells, 9.5% (limit 28%)
   * - Wire
     - 462 mm, 285,417 vias, M1 to M6 only
   * - Global route overflow
     - 0 (M2 36%, M3 30%, M4 47%, M5 17%, M6 26%)
   * - Router violations
     - 1 (M4 spacing), 0 antenna (the kit has no antenna rules)
   * - Sign-off drc and lvs
     - pass (19,636 markers of stock rules not judged)
   * - Power on the top's workload
     - 66.85 mW, of which 59.05 mW in the SRAMs, IR drop 0.75% (limit 1.0%)

.. list-table:: Run times on 8 threads
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis and floorplan
     - 3.2 min
   * - Placement
     - 8.5 min (global placement 5.2 min)
   * - Clock tree with repair
     - 4.0 min
   * - Global route with repair
     - 5.2 min
   * - Detailed route
     - 92.2 min (8,048 violations after the first pass, 1,299, 956, 24, 4, then 1 from the sixth pass to the sixtieth)
   * - Fill, final report, GDS
     - 3.8 min
   * - Views (three sessions)
     - 1.5 min
   * - Sign-off
     - 18.7 min

Sign-off failures
-----------------

``SIGNOFF FAIL``: 23 checks passed. The following failed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and fix
   * - ``slack:setup/func/SS``
     - -52.4 ps, 83 endpoints, -1.501 ns in all
     - ``ret_in_valid`` to the enables of the return register's clock gate copies. The copies are clocked about 126 ps before the register mean, because the tree builder still puts two buffer levels under each one, and ICGx1 needs 70 ps of setup at SS. The port has 60% of the cycle outside. Fix: larger gate copies (ICGx4) that drive their flops directly, with the gated nets left out of the tree builder. Otherwise the enable needs a change in the RTL.
   * - ``slack:output_setup/func/SS``
     - -5.1 ps, 2 endpoints (``cmd_out_data[350]``)
     - Command register to the east pin. Repair with extracted parasitics, or placement of the register nearer the east edge.
   * - ``slack:hold/func/FF``, ``slack:hold/shift/FF``
     - -1.3 ps, 1 endpoint (``cmd_out_data[153]`` to ``u_way1_data1`` ``wd_in[25]``)
     - At FF the SRAM clock arrives 66 ps after the launching flop. The global router took seven of the ten SRAM clock nets up the pin channels on M3 at minimum width, so the 3x-wide M5 rule is seldom used. Fix: keep those nets on M4 to M6, as the tree's own nets are, and raise the hold margin to 15 ps.
   * - ``routing:rules/Metal_Spacing/M4``
     - 1 marker at (90.73, 115.46) um
     - ``u_way1_check`` sits flush on ``u_way0_check``, and its ``rd_out[0]`` pin is 0.048 um above the edge they share. Fix in ``macros.tcl``: leave one placement step between the stacked 256x64 SRAMs, or mirror the upper one (MX).
   * - ``design:macros``
     - ``fakeram7_128x64``, ``fakeram7_64x28`` missing from ``macros``
     - The bank is tested in the top's bench, which instantiates the top's SRAMs. ``signoff/llc_bank.toml`` now has ``[[macro]]`` models for both and ``designs/llc_bank.json`` lists them, so this item is closed for the next run.
   * - ``mutants:all``, ``mutants:control``
     - 9 of 30 caught (30%, at least 85%), 13 of 20 (65%, at least 70%)
     - The top's bench reaches the bank's ECC and metadata logic too weakly. Survivors are in ``mutants.csv`` (for example ``llc_ecc_decode.sv:19``, ``llc_bank_metadata.sv:172``, ``llc_bank.sv:400``).
   * - ``record``
     - no row for ``llc_bank`` in ``runs/signoff.csv``
     - Run once with ``--record``.

Earlier attempts in this run
----------------------------

With one buffer for each pin channel, and taps chosen by estimate, the SRAMs arrived up to
70 ps late at SS and 96 ps late at FF. That needed 3,200 hold buffers (7.1%). One buffer for
each SRAM, with the tap chosen by measurement, brought this down to 1,126 (2.6%) at a density
of 0.60. Without the clock gate split, the return register's gate was clocked near the root:
its enable started at -222 ps and ended at -72 ps after repair. With the split it started at
-159 ps and ended at -40 ps.

Not checked: the flow's pictures keep the rows and supply straps, because
``set_display_controls`` has no effect without the GUI.
