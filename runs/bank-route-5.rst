bank-route-5: the bank with port buffers at its pins and the 40 ps setup margin, routed alone
==========================================================================================

The bank was built from an empty ``build/`` on 12 threads (``make -f flow/bank/bank.mk
bank-route bank-views``) with the tree of commit ff9e077. It is the first bank run on this
machine, which started without the earlier runs' databases. What changed since bank-route-4:

- Every input port buffer is moved to the core edge beside its pin before design repair
  (``flow/bank/port_buffers.tcl``, 1,059 buffers), so that the bank's input pin capacitance
  is the buffer's own and no longer follows placement.
- The command write bit's budget is split 50/70 like the valid bit's, and repair on the tree
  and at global route aims 40 ps past zero (run bank-grt-1).

Its detailed route had the machine nearly to itself (a 4-thread drop analysis ran beside it
part of the time) and took 72 minutes, against 128 minutes for bank-route-4 beside the top's
route.

.. image:: img/bank-route-5.png

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.6
   * - Floorplan, macros, taps, grid
     - 1.4
   * - Placement, resizing, detailed placement
     - 6.2
   * - Clock tree
     - 5.0
   * - Global route with repair
     - 5.8
   * - Detailed route (passes of 15.6, 26.5, 14.9, 7.6, 4.0, 0.4 and 2.1 minutes)
     - 72.0
   * - Fill, final report, GDS, route report, picture, views
     - about 7
   * - Whole run
     - 99.5

The detailed router's violations after each pass: 8,921, 1,292, 877, 37, 1, 1, 0. After the
first pass, M2 held 5,094 of them (2,211 end-of-line keep-out, 1,204 rechecks, 945 shorts).
Where they lay was not read.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - After the tree (flow)
     - +22.4
     - +11.2
     - hold buffers 6.8%
   * - Global route (flow)
     - +24.3 after repair with its 40 ps margin
     - not reported
     - no overflow, M4 the fullest at 48.5%
   * - Routed, extracted (flow)
     - -0.1 at ``ret_out_data[349]``
     - +6.8
     - hold buffers 7.1%, SLVT 10.5% of the cells
   * - Views
     - mean flop insertion 244.9 ps at SS, 178.8 ps at TT, 141.3 ps at FF
     -
     -

The flow's worst path after routing starts at ``ret_in_data[349]``::

    545.4  828.4 ^ input external delay
      1.7  830.1 ^ ret_in_data[349] (in)
     70.1  900.2 ^ input859/Y (BUFx2_ASAP7_75t_L)      25.9 fF, 172.8 ps slew
     92.8  993.0 ^ _23289_/Y (AND2x2_ASAP7_75t_R)
    ...
           -0.1   slack (VIOLATED)

The port buffer now stands at the pin and drives the wire to its loads, which routing made
heavier than global route's estimate. The metadata path that missed by 22.7 ps in
bank-route-4 (tag register to writeback entry) is the second worst, at +5.9 ps in the flow's report.

Sign-off
--------

``make signoff`` ran the bank's sign-off (``signoff run``, both modes, SS, TT and FF, three
jobs, 44 minutes) and the bank's own checks beside the top's flow. Sign-off read setup +1.5 ps
at SS, where the flow had read -0.1 ps:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 1072 s
           fail pending/setup/func/SS: nothing fails under the pending row llc_bank:slack:setup/func/SS: remove the row
           fail pending/output_setup/func/SS: nothing fails under the pending row llc_bank:slack:output_setup/func/SS: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL llc_bank (not signed off): 27 passed; failed: slack; open: record

Both failures are the pending rows of bank-route-4's setup misses, which this run cured; the
rows are gone. Every other check passed, gatesim among them on the bench's new SRAM models
(24 of 24 items).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Result
   * - Setup WNS at SS, hold WNS at FF
     - +1.5 ps, +6.9 ps
   * - Clock at SS
     - mean 261.7 ps, skew 61.6 ps, port registers within 36.8 ps (limit 45.5 ps)
   * - Static IR drop
     - 0.76% (5.3 mV)
   * - Power on the bench workload
     - 67.6 mW, 59.1 mW of it in the SRAMs
   * - Cells, utilization
     - 25,800 placed, 53.6%
   * - Router violations, drc, lvs
     - 0, pass, pass

The own checks all passed: physical targets (utilization 53.6%, SLVT 10.5% of the cells, hold
buffers 7.1% of the cell area), the scan shift through the bank's chain, and the four-state
simulation, each with its run on a bad input failing as it must.

With those rows removed, ``signoff run --record`` wrote the bank's figures to
``runs/signoff.csv`` (its only failure was the pending row for the record itself, also
removed), and a further full run at commit 51437be (``make signoff-bank``, three jobs, 53
minutes) gave::

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not met: the specification's own target of 30 ps for port registers against their mean,
which sign-off does not hold (its limit is 45.5 ps). ``ret_out_data[272]`` is clocked 36.8
ps before the mean at SS; why the tree puts it there was not read.

