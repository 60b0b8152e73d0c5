top-cts-1: the top's clock tree, from the stock builder to trunks
===================================================================

These runs decided the structure of the top's clock tree (``flow/top/pre_cts.tcl``,
``flow/top/post_cts.tcl``, ``flow/common/clock_tree.tcl``). They started from the top's
placement with the views of the bank of run bank-route-2, whose M6 pins had been moved down
by 4 nm in a development copy of the abstract, since that bank predates the shared M6 track
phase. They ran in a separate work folder on 6 threads and stopped after the clock tree, so
their figures are placement estimates with the clock wires estimated on M5. Each step
changed one thing that the report of the step before showed to be the cause.

Limits: insertion at most 595 ps from the ``clk`` port to every flop and SRAM clock pin, skew
within the top at most 80 ps, top flops and bank flops within 100 ps of each other.

.. list-table:: Clock arrival at SS, placement estimate
   :header-rows: 1

   * - Step
     - Top flops, mean (ps)
     - Bank flops (pin plus budget, ps)
     - What the report showed
   * - Stock builder, banks and gates on its macro tree
     - 760
     - not measured
     - The builder put the banks (with their 239 ps of insertion from the views) and 172
       clock gates on a macro tree, in clusters up to 380 um across, and then delayed the
       flops' tree to match.
   * - Own trunks: a BUFx12f chain from the port to each bank column, the builder for the
       rest
     - 715
     - 450 to 554
     - The register tree alone still spanned the die, from the west strip to the east
       strip. A chain stage of 60 um took 32 ps.
   * - Chains of BUFx16f every 100 um to each strip, the builder below the taps only
     - 635
     - 450 to 554
     - The port drove six chains of 100 um (74 ps to the first buffer). Below the west
       tap the builder made five levels.
   * - A BUFx24 at the port, SLVT chains, three taps in the west strip
     - 526
     - 411 to 498
     - The flops behind clock gates (ICGx1, RVT) arrived about 40 ps after the free ones.
   * - Clock gates as ICGx2 SLVT, the builder's buffers SLVT
     - 493
     - 411 to 498
     - Free flops 445 to 482 ps, gated flops 454 to 528 ps, and six flops in the channels
       (the reset synchronizer beside the reset port) up to 666 ps.
   * - Free flops in groups of 24 under a BUFx4, no group wider than 60 um; a chain of its
       own for each group in the channels; LVT pad buffers to balance
     - 507
     - 506 to 507
     - Every group within 466 to 535 ps at SS. At FF the west strip's port registers were
       40 ps later than the mean, because the LVT pads slow down twice as much from FF to SS
       as the SLVT trunk: hold at the 512 write data inputs read -81 ps.
   * - SLVT pads
     - 503
     - 506 to 517
     - At FF the top's flops (371 ps) are within 16 ps of the banks' (356 to 364 ps).

The tool's own lines for the last step::

    [INFO FLW-0072] slow: top flops 502.9 ps, column at x 747: pins 267.3, flops 506.1, column at x 545: pins 278.0, flops 516.8, column at x 343: pins 277.6, flops 516.4, column at x 141: pins 268.2, flops 507.0
    [INFO FLW-0072] fast: top flops 371.2 ps, column at x 747: pins 211.7, flops 363.3, column at x 545: pins 204.4, flops 356.0, column at x 343: pins 204.0, flops 355.6, column at x 141: pins 212.5, flops 364.1

Hold at the top's inputs
------------------------

The inputs' minimum delay is 0 from the mean clock arrival. With 5% derates on 360 ps of
insertion at FF, every input then needs about 40 ps of delay, and the write data inputs
about 70 ps more where the reference register and the capturing register lie 80 ps apart.
The repair inserted over 2,600 hold buffers for about 2,100 endpoints. The top repairs hold
to 10 ps (the banks to 20 ps).

Not done in these runs: routing, the routed clock table and flat timing, which belong to the
run on the routed bank's views.
