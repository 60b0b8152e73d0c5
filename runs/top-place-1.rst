top-place-1: first placement of the top level
=============================================

The top was synthesized (17,786 instances with the eight banks and four SRAMs), floorplanned
at about 866 x 345 um and placed with estimated bank views (an abstract from the bank's
RTL ports at the planned outline, 60 ps setup and 150 ps clock-to-output at SS). Global
placement reported that its routability mode could not reach its target (+54% inflation).

.. image:: img/top-place-1.png

Placed timing at SS was far off:

.. list-table::
   :header-rows: 1

   * - Paths counted
     - WNS (ps)
   * - All (TNS -593 ns, 1,064 endpoints)
     - -2,028
   * - Without paths from the core reset register (diagnostic only)
     - -506, the metadata request bus to banks 0 and 1
   * - Also without metadata paths to banks 0 to 3
     - -274 (``e_rd_tag``), then -91 and -46

The core reset register in the middle of the die drove the synchronous reset of every top
register, among them the 512 east data flops 800 um away, in one cycle. The metadata request
bus went to all eight banks, although only banks 4 to 7 can be borrowed. Global routing
before the clock tree found an overflow of 4,295, all horizontal on M6 where the chains cross
the column channels, with WNS -4,711 ps on routed parasitics.

Fixes in the RTL (commit 0cee43c): the east output register has its own reset register,
and the request bus reaches only the borrowable banks. The post-placement repair was
stopped after 8 minutes at iteration 0 and gave no figure. Not run: the clock tree, routing,
IR drop. The real bank abstract could not be placed mirrored (MPL-0005): the platform's M4
and M6 tracks start at different offsets, so a block with pins on both is off grid on one
of them when mirrored. ``flow/top/tracks.tcl`` moves M6 to the M4 phase; the bank flow must
take the same tracks before its views can be used at the top.
