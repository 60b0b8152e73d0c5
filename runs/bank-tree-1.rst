bank-tree-1: the bank's SRAM clocks behind the way gates
========================================================

Trials of the bank's clock tree step after the RTL of commit 3ff0829 put each way's five SRAMs
behind one clock gate. Each ran synthesis through the tree step (``make -f flow/bank/bank.mk
bank-cts``) in a folder of its own, on 8 threads (the last on 6), and one was routed through
the views on 10. All figures before routing are placement estimates from the tree step's
report (``4_cts_figures.rpt``) or its FLW-0062 lines. Release 1.0 is run clean-3.

Gate placement
--------------

The plan put each way's gate in the middle of its five SRAMs' clock buffers. In the first trial
(an ICGx4 two rows below the buffers, tapped from the six nearest tree nets) both ways' SRAMs
ended 55 to 62 ps after the flops' mean at SS::

    [INFO FLW-0062] g_way_gate\[0\].u_way_gate.u_icg on clknet_2_2__leaf_clk: SRAM clock at 313.3 and 200.0 ps, flop mean 258.7 and 146.2 ps

The clock path of ``u_way0_data0`` showed 53 ps in the gate, 27 ps of wire to the buffer at
104 ps of slew, and the buffer and its channel wire as before. The nearest nets arrive too late
for a branch that long. With the taps ranked by the arrival they would give (``predict`` in
``clock_tree::choose_taps``) and an ICGx8DC, the way means met the flops' mean, but way 0's
five SRAMs spread from 212.4 to 280.1 ps at SS: the stacked check SRAM's clock pin lies much
nearer the strip than the others, and one gate cannot tap the tree for each. Release 1.0 gave
each SRAM a tap of its own.

So each SRAM now takes a copy of its way's gate (ICGx8DC) where release 1.0 had its BUFx12f, and
each copy is tapped on its own (commit 16e33d2). The RTL keeps one gate per way, and the flow
splits it, as it splits every other gate into copies beside their loads.

Tap buffers
-----------

The copies were routed through the views (10 threads, detailed route 29 minutes, no
violation). The flow's final report read -17.4 ps of setup at SS on the metadata write-back,
``u_metadata.line_tag[7]`` to ``u_metadata.writeback_entry[28]``, launched at 281.0 ps and
captured at 216.8 ps. The flops spread 54 ps, much as in release 1.0, whose routed bank
passed sign-off at +1.5 ps with its flops over 61.6 ps.

A diagnosis of release 1.0's port registers (36.8 ps from their mean at SS) gave the cause of
both. The SRAM branches are hung on nets of the balanced tree after it is built, and their
wires up to the channel mouths made the flops below the tapped nets up to 26 ps later at SS
(37 ps with the gate copies). Commit d7b87b0 hangs each SRAM branch on its tap through a BUFx4
of its own at the tap net's nearest pin, pads any clock gate more than 15 ps ahead of the
flops' mean (none was), and stops the flow timing ``scan_en``'s setup at the functional
period: the gate copies' SE pins had held global route at -8 ps, a path of no sign-off mode.

Figures
-------

.. list-table:: Tree step, SS / FF, ps
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Gate copies
     - Copies with tap buffers
   * - Flops, earliest to latest at SS
     - 233.0 to 293.8
     - 252.1 to 300.3
     - 248.1 to 278.6
   * - Flops' mean
     - 269.8 / 152.4
     - 272.7 / 153.1
     - 259.5 / 146.7
   * - SRAM clock pins at SS
     - 239.8 to 267.9
     - 238.2 to 279.6
     - 228.6 to 283.8
   * - SRAM clock pins at FF
     - 163.2 to 180.4
     - 162.1 to 188.5
     - 155.5 to 189.2
   * - Skew, SRAMs included
     - 60.8 / 47.6
     - 62.0 / 47.5
     - 55.2 / 50.2
   * - Setup after repair
     - +22.4
     - +12.4
     - +24.6
   * - Hold after repair
     - +11.2
     - +9.9
     - +8.8
   * - Hold cells, share of cell area
     - 6.8%
     - 6.6%
     - 7.1%

The routed trial of the gate copies kept the SRAMs where the tree step put them against the
flops: the earliest SRAM was 34.5 ps ahead of the flops' mean at the tree step and 37.3 ps after
routing (216.1 against 253.4 at SS), and at FF 9.0 and 6.5 ps after it. Its skew with the SRAMs
was 68.6 ps at SS and 55.0 ps at FF, against 79.0 and 61.6 in release 1.0.

Not done
--------

The SRAM pins do not all keep their release 1.0 arrival within a few ps. Against the flops'
mean, release 1.0's SRAMs lay from 30 to 2 ps before it at SS and from 11 to 28 ps
after it at FF. With tap buffers they lie from 31 ps before to 24 ps after at SS and from 9 to
43 ps after at FF. A branch of gate and channel wire scales less from SS to FF than the tree
above it, so a tap that lands at the mean at SS lands late at FF, and the tree's nets give few
arrivals to choose from. The tap-buffer version was judged at the tree step only; run clean-4
routes it. The port registers' figure with the tap buffers (about 19 ps at SS on the estimate)
comes from the diagnosis's own trial of the same scripts, not from this folder.
