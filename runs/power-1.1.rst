power-1.1: power of release 1.1 by group
========================================

The breakdown of run clean-4, made by ``make signoff`` itself (``power-breakdown`` after the top's
sign-off, with its bad inputs failing), from sign-off's own instance power, activity and SRAM
views on the bench workload at TT. Release 1.0's breakdown is run record power-1.0. As there,
sign-off takes the bank's power from ``dut.u_bank[0]`` and counts each of the eight banks at it,
and every SRAM figure rests on the kit's views, which charge every clock edge the same whether
the macro is enabled or not, so these figures are estimates.

.. list-table:: Bank (``llc_bank``), mW
   :header-rows: 1

   * - Group
     - Release 1.0 (clean-3)
     - Release 1.1 (clean-4)
   * - Clock network
     - 2.051
     - 1.871
   * - SRAM clock pins
     - 29.591
     - 2.280
   * - SRAM address, controls and read data
     - 0.171
     - 0.098
   * - Registers
     - 1.537
     - 1.517
   * - Combinational logic
     - 4.907
     - 4.871
   * - Leakage (SRAMs 1.289 in both)
     - 1.342
     - 1.339
   * - SRAM figures added by ``power.macro_mw``
     - 28.000
     - 28.000
   * - Total (goal at most 45)
     - 67.598
     - 39.976

.. list-table:: Top's own logic and the slice, mW
   :header-rows: 1

   * - Group
     - Release 1.0 (clean-3)
     - Release 1.1 (clean-4)
   * - Clock network
     - 3.617
     - 3.483
   * - SRAM clock pins
     - 11.836
     - 0.362
   * - SRAM address, controls and read data
     - 0.005
     - 0.003
   * - Registers
     - 2.552
     - 2.551
   * - Combinational logic
     - 2.306
     - 2.396
   * - Leakage
     - 0.582
     - 0.590
   * - SRAM figures added by ``power.macro_mw``
     - 4.000
     - 4.000
   * - Top's own total
     - 24.899
     - 13.385
   * - Slice, the top and eight banks (goal at most 400)
     - 565.686
     - 333.192

The gates took a bank's SRAM clock pins from 29.6 to 2.3 mW, close to the 2.28 mW that run record
power-1.0 predicted from each way's chip enable, and the top's from 11.8 to 0.4 mW. The way gates
open for 168.8 and 170.2 million edges a second against 156.2 and 157.6 million chip enable
transitions, because an edge that a line command takes from the metadata engine still passes.
The metadata sampler's gate opens about four times as often as its chip enable (113.0 against
25.8 million a second), since its enable leaves out the SRAM read data that qualifies a lookup.
That costs 0.15 mW.

What is left
------------

Of a bank's 40.0 mW, 28.0 mW is the fixed figure that the specification adds for each SRAM, and
no design change moves it. Leakage is 1.3 mW, 96% of it in the SRAMs' own views, and the SLVT
cells leak 0.033 mW, so swapping SLVT cells with setup to spare back to a higher threshold would
save nothing visible, and it was not done. The write data pins show no power in sign-off's figure,
because the kit's views give their energies on the bus groups, which the timer leaves out (2.0 mW
a bank by the Liberty), so holding the write data still without a write would change nothing that
sign-off measures, and it was not done either. Combinational logic (4.9 mW) and the clock network
(1.9 mW) are the largest groups left that the design can move.
