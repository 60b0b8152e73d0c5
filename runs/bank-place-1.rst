bank-place-1: first placement of the bank
=========================================

The first full-size synthesis of ``llc_bank`` gave 19,168 cells (2,388 flops, 5 clock
gates, 10 SRAMs) and 2,471 um2 of cells at the SS corner. With the top's first synthesis at
about 17,800 cells, the slice comes to about 171,000 cells at eight banks and 132,000 at six
at synthesis, and about 193,000 at eight once placement has added buffers and taps. Eight
banks are nearer the planned 192,000, so ``NUM_BANKS`` stays 8 and the bank outline is the
eight-bank one.

The bank was placed on 6 threads at 190.08 x 157.95 um. Utilization was 52.3% after global
placement and 52.4% after repair. Global routing of the repaired placement found no
overflow (M2 34%, M3 27%, M4 47%, M5 18%, M6 34% of the resources).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - Global placement
     - -90.7
     - -506
     - 21,678 and 1,453 taps
   * - repair_design and detailed placement
     - -72.6
     -
     -
   * - repair_timing
     - +1.2
     - 0
     - 21,832

Every path among the worst started at the hop count in the command register. The execute
decision (valid and hop count 0) was decoded after the register and then selected about 600
SRAM write-data, address and write inputs through a 350 ps buffer tree. The decision is now
decoded ahead of the register (``rtl/bank/llc_bank.sv``), which takes the compare off every
one of those paths. The SLVT share was 11.6% of cells after repair, against a limit of 28%.

The global placer left about 157 cells over the SRAM keep-outs, mostly in the SRAM pin
channels, despite the placement blockage. Detailed placement moved them up to 85 um, and
timing still met afterwards. Not checked in this run: the clock tree, routing, hold and
everything after placement.
