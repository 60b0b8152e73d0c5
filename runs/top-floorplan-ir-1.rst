top-floorplan-ir-1: the top grid's static drop on the floorplan, samplers between bump rows
=========================================================================================

Sign-off of run top-route-2 read 11.8% of static drop at the metadata sampler SRAM against
the top's share of 2%. The grid has since been rebuilt (commit 20da543), and run top-route-3
had not reached sign-off when it was cut off. We judge the grid on the floorplan with the
flow's own drop analysis (``make -f flow/top/top.mk top-floorplan-ir``): only the macros draw
current, each bank 67 mW and each top SRAM 4.09 mW (the figures of top-route-2's sign-off),
fed at the bump points that sign-off uses. The floorplans were built on the abstract of
bank-route-5's floorplan (its supply pins are those of the routed bank) in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD worst
     - VSS worst
   * - Grid of 20da543, samplers stacked at y 72.3 to 86.3 um (as top-route-3)
     - 1.49%, data sampler
     - 2.39%, data sampler
   * - The same, M7 straps at 2.7 um in place of 5.4 um and M8/M9 straps of 2.0 um
     - 1.39%, data sampler
     - 2.12%, data sampler
   * - Grid of 20da543, each sampler centred half-way between a VDD and a VSS bump
     - 1.37%, bank 1 (samplers 0.93% and 0.86%)
     - 1.23%, bank 1 (samplers 1.06% and 1.05%)

The two samplers stood together 6 to 14 um from a VDD bump and 20 to 34 um from the nearest
VSS bump, and both drew their VSS current through the same two M9 straps of 1.8 um. At 0.4
ohm a square, 25 um of such a strap is about 5.6 ohm, so the pair's 12 mA alone accounts for
most of the drop. Denser M7 and wider mesh straps cut it by a tenth. Placing each sampler
half-way between a VDD and a VSS bump of the west bump column, one bump pitch apart (centres
at y = 72.5 and 32.5 um), gives each its own straps of both nets and brings both below the
banks. ``flow/top/macro_place.tcl`` now places them so; the grid is unchanged.

The estimated bank abstract (``flow/top/bank_estimate.py``) gave 2.94% at bank 5 on the same
grid, so the check is only meaningful on a routed or floorplanned bank's abstract.

The check fails above 2%, and ``top-floorplan-ir-fails`` holds it to 0.5%, where it must fail.
Not checked here: the top's own cells' current (sign-off adds it), and the drop at sign-off's
own power figures, which come from the workload.
