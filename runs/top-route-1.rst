top-route-1: the top on the routed bank's views, through the clock tree and routing
=====================================================================================

The top was built from synthesis with the views of the bank of run bank-route-3 (``make -f
flow/top/top.mk top-route``, commit 01d73a5, 12 threads), with the clock tree of run
top-cts-1. A first attempt on 6 threads reached the same clock tree and global route (same
figures) and was stopped in detailed route to raise the thread count; a change to the top's
settings then rebuilt it from synthesis.

.. image:: img/top-route-1.png

The picture shows the database after global route: banks in blue, top SRAMs in orange, cells
in black, ports in red. The top's cells fill the west strip (prefetcher, west registers, ring
stop), the east strip (east merge) and a few places in the middle channel (reset registers,
trunk buffers).

Clock tree
----------

The tool's own lines::

    [INFO FLW-0071] bank budget 229.5 ps at SS, 151.0 ps at FF; target 498.4 ps at SS
    [INFO FLW-0072] slow: top flops 490.3 ps, ring 547.0 ps, column at x 747: pins 268.0, flops 497.5, column at x 545: pins 279.7, flops 509.2, column at x 343: pins 279.5, flops 509.0, column at x 141: pins 268.8, flops 498.4
    [INFO FLW-0072] fast: top flops 363.1 ps, ring 365.3 ps, column at x 747: pins 212.2, flops 363.2, column at x 545: pins 205.3, flops 356.3, column at x 343: pins 205.0, flops 356.0, column at x 141: pins 212.9, flops 363.9

.. list-table:: After the tree and its repair, placement parasitics (4_cts figures)
   :header-rows: 1

   * - Item
     - Result
   * - ``clk`` flops at SS
     - mean 492.8 ps, 459.8 to 520.0 ps (top SRAMs 489 to 493 ps)
   * - ``clk`` flops at FF
     - mean 364.3 ps, 338.3 to 382.5 ps
   * - Bank clock pins
     - 268 to 280 ps at SS, 205 to 213 ps at FF; with the bank's 245 ps, its flops about
       515 ps at SS
   * - ``ring_clk`` flops
     - 531 to 561 ps at SS, 362 to 403 ps at FF
   * - Setup, hold
     - -5.3 ps at SS, +9.6 ps at FF (hold repaired to 10 ps)
   * - Cells
     - 22,886, 3,411 um2; hold buffers 2,488 (253.9 um2, 7.4%, limit 8%); SLVT 18.4% (limit 28%)

Global route
------------

No overflow (M2 9.5%, M3 9.3%, M4 11.0%, M7 5.0% of the resources), 477 mm of wire. The repair
after global route left setup at -80.2 ps as it reports it with its 10 ps margin, at
``u_bank[0]/rst_n``: the single bank reset register (fixed by the floorplan in the middle
channel between columns 0 and 1) reaches the far banks' reset pins 700 um away, and each
bank's view wants the pin early, since the bank gave its own reset fanout half the cycle.
Hold was repaired to +10.0 ps with 199 more buffers.

This miss calls for an RTL change: one reset register for each column of banks, beside its
column's pins, made in commit b7951d4 with a bank reset budget of 30% outside. This run was
built from the RTL before it.

Detailed route
--------------

The first pass on 12 threads took 25 minutes and left 10,145 violations, the second pass had
reached 10% (8,098) after 9 minutes, and the run was stopped there, since it could not reach
GDS and sign-off within the session. The tool's own lines after the first pass::

    [INFO DRT-0199]   Number of violations = 10145.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    491      0    131      0     33      0      4      0
    EOL                  0    382      0    140      0     64      0     10      0      9      0      1
    Metal Spacing       41    235      0    737      0    477      0     85      0     64      0      1
    Recheck              4   1499      0   1013      0    273      0     64      0     13      0      2
    Short                0    809     30    288      4    138     17    105      7     37      1      5
    eolKeepOut           0   2136      0    434      0    269      0     51      0     38      0      3

Most violations are on M2 and M3. Not yet diagnosed: the router writes the markers' positions
only when it ends, so we do not know where they are. Cell density alone does not explain them:
on the globally routed database the west strip holds 19,562 cells (2,863 um2, 105,410 pins)
in about 13,000 um2 beside its SRAMs, about 22%, the east strip 2,484 cells (362 um2) and the
channels 1,045 cells (205 um2), against the bank's 25,830 cells at 54% that routed to zero.
A second detailed route of the same database, meant to stop after one pass and write the
marker report, repeated the first pass exactly (10,145 violations, the same table); with
DETAILED_ROUTE_END_ITERATION = 1 the router also starts its second pass, so it was stopped
before it wrote the markers. The next run should get the marker report (for example from the
router's own per-pass output), and look first at the channels, where 1,058 chain pins of each
bank edge on M4 and M6 meet hold buffers placed between them.

Run times on 12 threads: synthesis 1.5 min, floorplan 2.3 min, placement 10.6 min, clock
tree 12.7 min, global route with repair 9.0 min, detailed route stopped after 34 minutes.
