bank-grt-1 to bank-grt-4: the bank's setup misses at their cause, judged at global route
=========================================================================================

Run bank-route-4 failed sign-off on setup at two places, ``cmd_out_data[344]`` (-24.4 ps) and
``u_metadata.writeback_entry[13]`` from ``line_tag[4]`` (-22.7 ps). Its global route had read
-10.6 ps, which suggested that detailed routing lost 14 ps. Path by path the loss was much
larger, and the -10.6 ps was a third path. These runs took the bank from synthesis to global
route on 4 threads in a work folder of their own, with the RTL unchanged. No detailed route
was run.

Cause
-----

The figures below come from a fresh global route of bank-route-4's ``5_1_grt.odb`` with both
corners loaded, against the routed and extracted database:

.. list-table::
   :header-rows: 1

   * - Path
     - Global route (ps)
     - Routed, extracted (ps)
   * - ``cmd_out_data[344]`` register to its pin
     - +15.1
     - -24.4
   * - ``line_tag[4]`` to ``writeback_entry[13]``
     - +80.0
     - -22.7
   * - ``cmd_in_write`` to the command data gate enables
     - -26.9 (the flow read -10.6)
     - -1.3

The output register stands 129 um west of its pin. An SDFHx1, an RVT INVx1 from synthesis and
two BUFx2 drive it, and its 70 um M6 wire came out 35% heavier than estimated. Repair never
touched it, since global route showed more than the 10 ps margin. On the metadata path one
net spanning 35 um was routed over 60 um (12.3 fF against 6.7 fF), about 68 ps over three
cells. Across all nets above 4 fF the estimate and the extraction agree on average (median
capacitance ratio 1.03), with the 90th percentile 20 to 23% heavier, so the loss is a spread on
long strip nets and no single RC correction removes it.

The write bit enables the same 30 or so command data gate copies as the valid bit. The copies
are clocked about 100 ps ahead of the flops and need 67 ps of setup, and the valid bit had
already had its link split toward the receiver for that reason.

Changes
-------

- ``flow/bank/llc_bank.sdc``: ``cmd_in_write`` 50% outside and ``cmd_out_write`` 70% (both
  60% before), the same total for the link; ``signoff/llc_bank.toml`` and the budget table
  in ``doc/spec.rst`` follow.
- ``flow/bank/config.mk``: ``SETUP_SLACK_MARGIN = 40`` for the bank, so that repair reaches
  paths like the output path that global route reads 15 ps clear.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold, flow at global route (ps)
     - Output path (ps)
     - Metadata path (ps)
     - Hold buffers, SLVT
   * - bank-route-4
     - none
     - -10.6 / +20.1
     - +15.1
     - +56.1
     - 7.3%, 9.0%
   * - bank-grt-1
     - write bit budget, margin 40 on the tree and at global route
     - +39.4 / +11.6
     - +103.4
     - +123.7
     - 7.3%, 10.0%
   * - bank-grt-2
     - margin 10 on the tree, 25 at global route
     - +10.9 / +3.6
     - +90.8
     - +88.4
     - 7.6%, 9.1%
   * - bank-grt-3
     - margin 10 on the tree, 40 at global route
     - +12.5 / +2.5
     - +94.4
     - +119.2
     - 7.6%, 10.0%
   * - bank-grt-4
     - bank-grt-1 with global-route layer adjustments (M2 0.5, M3 0.3, M4 to M6 0.25)
     - +24.4 / +13.9
     - not read
     - not read
     - not read

bank-grt-1 is adopted. Utilization stays at 54%. Runs 2 and 3 show that the margin is needed
on the tree too: with 10 there, hold repair spent the chain inputs' setup first. bank-grt-4
cut M2 demand by 23% but cost 15 ps of setup, and its effect on routing time would need a
detailed route, so it is not adopted.

Open
----

- Hold at global route fell to +11.6 ps on ``md_req_valid`` to ``request_valid``.
- The 40 ps margin covers the output path's loss but not a detour like the metadata net's
  (about 100 ps). The worst metadata endpoints read +23.7 to +25.5 ps at global route.
- Not run: detailed route, sign-off, shift mode, flat timing, and the top on the new budget
  (bank 0's ``cmd_in_write`` must arrive 91 ps earlier than before).
- These runs used 4 threads; the production flow uses 12 and places differently, so its
  figures will not repeat these.

Detailed route time of bank-route-4
-----------------------------------

Its 128 minutes split as 28 minutes for the first pass (8,761 violations, 5,205 on M2), 55
for the second (1,431), 24 for the third (871), 13 for the fourth (12) and 7 for the last
three (0). It ran beside the top's detailed route and used 5.9 to 7.5 cores of its 12
threads. In ``make signoff`` the bank route runs before any top stage, with the machine to
itself.
