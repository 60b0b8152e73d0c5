top-route-3: the top on bank-route-4's views with the new clock tree and grid, cut off in detailed route
=======================================================================================================

The top was built from synthesis on 12 threads (``make -f flow/top/top.mk top-route``) on the
views of run bank-route-4, with the tree of commit b0ac50a (east and west clock gates and free
flops on taps of their own, no tree below the gates), the grid of commit 20da543 (M8/M9 mesh
of 1.8 um straps every 3.33 um, M7 at 5.4 um, the top SRAMs' own grid up to M8) and the pad
delays of commit 627130c. The machine it ran on was replaced while the detailed router was
in its first pass, about half-way through the die, and its logs and databases went with it.
The figures below were read from its logs before that and are all that is left; no picture
was made.

Clock tree
----------

The tool's own per-corner lines after the tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - Top flops, mean
     - 503.8
     - 374.9
   * - Bank column flops (pin arrival plus the bank's budget), by column
     - 515.5 to 526.7
     - 349.6 to 357.8

After the tree setup was +6.9 ps and hold +3.1 ps (flow, placement parasitics), with hold
buffers at 7.9% of the cell area. The east merge's data registers are no longer below a
builder tree of their own, which was the cause of top-route-2's 607.2 ps insertion and 77.3
ps port-register skew; no sign-off figure for them exists from this run.

At FF the top flops arrive 17 to 25 ps after the bank flops, so paths from a bank into the
top start early against their capture, which is where hold repair spends its buffers; at SS
the order is the other way round.

Global route
------------

No overflow. The global-route repair left -68.7 ps as it reports it at
``u_reset_ctrl.bank_rst_n[3]``, the east column's reset copy, whose input comes from
``core_rst_n`` beside the west reset synchronizer through about 700 um of buffered wire;
this is the flow's estimate, and run top-route-2 showed the same estimate 160 ps too
pessimistic at ``u_csr.event_pulse[1]``. It added 133 hold buffers.

Floorplan grid check
--------------------

``make -f flow/top/top.mk top-floorplan-ir`` (the flow's drop analysis on the floorplan,
only the banks at 67 mW and the top SRAMs at 4.09 mW drawing current, the figures of
top-route-2's sign-off) read 1.49% on VDD and 2.39% on VSS, both worst at the data sampler
SRAM in the west strip, against the top's share of 2%. Run top-route-2's grid read 11.4%
in the flow's own analysis at the same place.

What it decided
---------------

- The clock tree without builder levels below the gates keeps the east merge within the
  planned insertion at placement; it stays to be judged by sign-off.
- The grid of commit 20da543 is not yet enough at the samplers on VSS; see the next top run.
- The top's detailed route was not reached far enough to judge its run time.
