eco-4: error log ECO with the new cells spread out
==================================================

Third attempt at routing the ECO within its ceiling of 620 nets with new wires, beside
eco-3 and from the same start (clean-7's netlist stage, commit d08308e, four threads). It
asked whether the held routes need fewer released nets when the new cells are not packed
into the CSR block's full rows.

Cause and fix tried
-------------------

In eco-1 and eco-3 the first held route left about 270 violations, all where the copied
cones' gates and the CSR's new flops sit (112 new cells in one 10 um square at x 20 to 30 um,
y 240 to 250 um, in rows that were 55 to 67% full before the change). We first gave each new
cell eight free sites on either side. With the displacement window of eco-3 (10 um along the
rows, 2 um across) legalization then failed for 47 cells (DPL-0036), all of them CSR flops
and read multiplexer gates, so that strip has no room left at all. The run was made with
eight sites of padding, a window of 30 um by 4 um and up to eight release rounds:

    make -f flow/eco/error_log_route.mk error-log-route error-log-final ERROR_LOG_CELL_PADDING=8 \
      ERROR_LOG_DISPLACEMENT='30 4' ERROR_LOG_RELEASE_ROUNDS=8 ERROR_LOG_ROUTE_CORES=4 ...

Results
-------

Legalization moved new cells up to 15.2 um and removed 18,380 fill cells (5,504 in eco-3).
The first route was no better, but the release rounds converged to zero::

    route: 0 held nets released before it, 581 nets routed, result 260
    route: 125 held nets released before it, 236 nets routed, result 9
    route: 6 held nets released before it, 16 nets routed, result 2
    route: 2 held nets released before it, 3 nets routed, result 0
    [INFO FLW-0734] error log route: 392 cells added, 799 nets with new wires, 0 antenna nets, 2068 s

.. list-table:: Timing, one corner a session, sign-off's ``func`` constraints on the flow's SPEF
   :header-rows: 1

   * - Figure
     - eco-3
     - eco-4
   * - router violations left
     - 18
     - 0
   * - nets with new wires
     - 774
     - 799
   * - worst tag copy at SS (ps)
     - +13.1
     - +29.9
   * - worst setup at SS (ps)
     - -8.6 (``rsp_rdata[8]``)
     - -78.7 (``rsp_rdata[8]``), five bits miss, -320.4 in all
   * - worst hold at FF (ps)
     - +5.2
     - -0.2 (``u_slot_table.step[2]/SI``)

Spreading the cells cleared the router's violations, but it stretched the CSR's read path,
which already missed in RVT, by 70 ps more, and it released 30 more nets. The ceiling on
nets with new wires was missed for the third time, by 179 nets. Every attempt has rerouted
at least 150 held nets around the CSR block, because the 581 changed nets alone cannot be
routed there while every other wire stays where it is.

The spread was not taken further. The next run (eco-5) keeps eco-3's placement and adds a
repair route with every net free, and SLVT for the copied cone gates. No sign-off run was
made on eco-4's database.
