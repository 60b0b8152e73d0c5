bank-route-4: the bank at the RTL freeze, routed, with views and sign-off
=========================================================================

The bank was built again from synthesis to GDS on 12 threads at commit 6b20df6 (``make -f
flow/bank/bank.mk bank-route bank-views``, then ``bank-signoff``). The bank's RTL is the
same as in bank-route-3. What changed:

- The reset comes from a register beside each column of banks, so the bank's SDC gives
  ``rst_n`` 30% of the period outside (was 50%).
- Design repair aims 20% inside the slew and capacitance limits (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` in ``flow/common/asap7.mk``), since bank-route-3 ended at 380 ps of slew
  on one placement buffer.

Its detailed route shared the machine with the top's (run top-route-2) and took 128
minutes: 8,761, 1,431, 871, 12, 1, 1 and then 0 violations.

.. image:: img/bank-route-4.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - Global route (flow)
     - -10.6
     - +19.9 after repair with its 20 ps margin
     - no overflow, ``u_command_data_gate`` enable the worst
   * - Routed, extracted (flow)
     - -24.4 at ``cmd_out_data[344]``
     - not reported
     - worst slew 273 ps (limit 320 ps)
   * - Sign-off
     - -24.4 (output), -22.7 (32 register endpoints)
     - +12.5
     - SIGNOFF FAIL, see below

Sign-off (``signoff run``, both modes, SS, TT and FF) passed 25 checks, among them drc,
lvs, equiv, rtl, gatesim, crossings, clocks, routing, power, IR drop and mutants. It left:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 145 s
           fail pending/slew/func/SS: nothing fails under the pending row llc_bank:electrical:slew/func/SS: remove the row
   OPEN  slack        34 of 36 items passed, 147 s
           fail output_setup/func/SS: -0.024428 ns (at least 0), cmd_out_data[344]$_DFF_P_/QN to cmd_out_data[344]; 1 of 1082 endpoints miss
           fail setup/func/SS: -0.022699 ns (at least 0), u_metadata.line_tag[4]$_DFF_P_/QN to u_metadata.writeback_entry[13]$_SDFF_PP0_/D; 32 of 6158 endpoints miss
   SIGNOFF FAIL llc_bank (not signed off): 25 passed; failed: electrical; open: slack, record

The electrical failure is the six slew rows of ``signoff/pending`` that this run cured: the
rows are gone. The reset paths that missed by 32.7 ps in bank-route-3 now meet.

Diagnosis
---------

Both setup misses come from detailed routing: the global route's estimate was 14 ps better.
The output path runs from the command register's inverted output through an RVT INVx1 (100
ps at 135 ps of slew) and two BUFx2 to the east pin. The register paths go from the
metadata tag registers to the writeback entry. Both are the kind of small miss that resizing
on the routed database cures, so the next step is the ECO stage (``flow/eco``) rather than a
new placement.

.. list-table:: Routed bank, from the sign-off's figures
   :header-rows: 1

   * - Item
     - Result
   * - Cells (synthesis, placed)
     - 19,060 and 25,840
   * - Cell area, utilization
     - 3,319 um2, 53.6% with the SRAMs
   * - Hold buffers and SLVT (flow's figures)
     - 7.3% of the cell area, 9.0% SLVT
   * - Wire
     - 461 mm, 291,285 vias, M2 to M6
   * - Clock at SS, sign-off
     - mean 260.9 ps, skew 41.9 ps, port registers within 22.4 ps, clock-pin slew 22.1 ps
   * - Clock in the views (one corner a session)
     - flop mean 244.5 ps at SS, 178.7 ps at TT, 141.4 ps at FF
   * - Power on the top's workload
     - 66.97 mW, of which 59.05 mW in the SRAMs
   * - Static IR drop
     - 0.76% (limit 1%)
   * - Mutants drawn in the bank
     - 90% (the three ECC decoder survivors and two reset-branch survivors are listed in
       the report)
