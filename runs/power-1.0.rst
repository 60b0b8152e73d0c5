power-1.0: power of release 1.0 by group
========================================

Release 1.1 must bring the bank to 45 mW and the slice to 400 mW on the bench workload, from
67.6 mW and 565.7 mW in release 1.0. To choose the savings we split the power that sign-off
measured on run clean-3's build into groups with ``scripts/power/power_breakdown.py``. It only
regroups sign-off's own figures. It reads each level's ``power/instances.tsv`` (every instance's
internal, switching and leakage power at TT, from the extracted parasitics), the register and
clock cell lists of ``power/clocks.log``, the activity file and SRAM Liberty files that
``power/power.tcl`` names, and ``power.macro_mw`` from the level's sign-off configuration. It
stops with status 2 on a missing file or a line it cannot read, and fails with status 1 when
its groups miss sign-off's figures by more than 0.001 mW.

The run, on the kept build of clean-3 (``$CLEAN3``), with the configurations of the current
checkout, whose ``power.macro_mw`` entries are those of commit 4b655f0::

    make -f scripts/power.mk power-breakdown power-breakdown-fails \
      BANK_SIGNOFF=$CLEAN3/signoff/llc_bank_full SLICE_SIGNOFF=$CLEAN3/signoff/llc_slice_full \
      POWER=<scratch folder>

Sign-off gives the bank the power of the bench's instance ``dut.u_bank[0]`` (``instance`` in
``designs/llc_bank.json``), since the bank is tested where it stands, and the top counts each of
its eight banks at that figure. Every SRAM figure rests on the kit's views, which charge
1.345 pJ for every rise and every fall of an SRAM clock pin whether or not ``ce_in`` is high,
so all SRAM figures here are estimates.

Groups
------

An SRAM's clock pin power is its clock transitions per second times the Liberty energy, and the
rest of its dynamic power goes to its other pins. Clock network cells and registers are
sign-off's own lists, and leakage is taken out of every group. ``power.macro_mw`` adds a fixed
figure to each SRAM (3 mW per 256x128, 2 mW per 256x64, 1 mW per top SRAM), which sign-off
counts in ``power_mw`` beside the Liberty's own power.

.. list-table:: Bank (``llc_bank``), mW
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - Share
   * - Clock network (129 clock gates 0.100, buffers and inverters 1.951)
     - 752
     - 2.051
     - 3.0%
   * - SRAM clock pins
     - 10
     - 29.591
     - 43.8%
   * - SRAM write data pins
     - 10
     - 0.000
     - 0.0%
   * - SRAM address and controls
     - 10
     - 0.021
     - 0.0%
   * - SRAM read data outputs
     - 10
     - 0.150
     - 0.2%
   * - Registers
     - 2,389
     - 1.537
     - 2.3%
   * - Combinational logic
     - 89,534
     - 4.907
     - 7.3%
   * - Leakage (SRAM 1.289, SLVT 0.036, LVT 0.015, RVT 0.002)
     - 92,685
     - 1.342
     - 2.0%
   * - SRAM figures added by ``power.macro_mw``
     - 10
     - 28.000
     - 41.4%
   * - Total (sign-off's ``power_mw`` 67.598)
     -
     - 67.598
     -

.. list-table:: Top's own logic (``llc_slice`` without its eight ``llc_bank`` instances), mW
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - Share
   * - Clock network (172 clock gates 0.380, buffers and inverters 3.238)
     - 541
     - 3.617
     - 14.5%
   * - SRAM clock pins
     - 4
     - 11.836
     - 47.5%
   * - SRAM write data pins
     - 4
     - 0.000
     - 0.0%
   * - SRAM address and controls
     - 4
     - 0.002
     - 0.0%
   * - SRAM read data outputs
     - 4
     - 0.003
     - 0.0%
   * - Registers
     - 4,083
     - 2.552
     - 10.3%
   * - Combinational logic
     - 214,120
     - 2.306
     - 9.3%
   * - Leakage (SRAM 0.516, SLVT 0.050, LVT 0.016, RVT 0.001)
     - 218,748
     - 0.582
     - 2.3%
   * - SRAM figures added by ``power.macro_mw``
     - 4
     - 4.000
     - 16.1%
   * - Total
     -
     - 24.899
     -

The instance counts include fill, decap and tap cells, which draw nothing. The slice's
565.686 mW is the top's own 24.899 mW (20.899 mW of cells and 4.000 mW added for its four
SRAMs) and 540.787 mW for the eight banks, which is exactly 8 x 67.598 mW. The script's checks::

    PASS llc_bank total: groups 67.598 mW, sign-off's power_mw 67.598 mW
    PASS llc_bank SRAM internal power: the Liberty's energies at sign-off's activity, buses left out, 0.152 nW from each SRAM's internal_w at worst
    PASS llc_bank clock_power_mw: groups 2.053 mW, sign-off 2.053 mW
    PASS llc_bank sequential_power_mw: groups 1.543 mW, sign-off 1.543 mW
    PASS llc_bank combinational_power_mw: groups 4.951 mW, sign-off 4.951 mW
    PASS llc_bank macro_power_mw: groups 59.051 mW, sign-off 59.051 mW
    PASS llc_slice own total: groups 24.899 mW, sign-off's internal, switching and leakage 20.899 mW and power.macro_mw 4.000 mW
    PASS llc_slice power_mw 565.686 mW less the own total 24.899 mW leaves 540.787 mW, 8 x 67.598 mW = 540.787 mW for the banks
    power breakdown: PASS

Each SRAM's internal power in the table equals its clock pin plus ``ce_in`` and ``we_in`` at the
Liberty's energies, within 0.2 nW. The views give the energies of ``addr_in`` and ``wd_in`` on
their bus groups, and sign-off's timer leaves those out, so write data toggling costs nothing
in sign-off's figure::

    note: the Liberty states 2.048 mW on the SRAMs' write data buses, which sign-off's figure leaves out
    note: the Liberty states 0.168 mW on the SRAMs' address and controls buses, which sign-off's figure leaves out

SRAM clocks
-----------

Every SRAM clock pin toggles 2.200e9 times a second, the free-running 1.1 GHz clock. A gated
clock passes one pulse for each cycle in which its enable is high, so it makes the enable's duty
of those transitions. The five SRAMs of a way share their ``ce_in``.

.. list-table:: Bank SRAM clocks on the bench workload
   :header-rows: 1

   * - Way
     - clk transitions/s at each clock pin
     - ``ce_in`` transitions/s
     - ``ce_in`` duty
     - Gated clk transitions/s
     - Five clock pins, mW
     - Gated, mW
   * - 0 (``u_way0_check``, ``u_way0_data0`` to ``u_way0_data3``)
     - 2.200e9
     - 1.562e8
     - 0.0767
     - 1.688e8
     - 14.795
     - 1.135
   * - 1 (``u_way1_check``, ``u_way1_data0`` to ``u_way1_data3``)
     - 2.200e9
     - 1.576e8
     - 0.0774
     - 1.702e8
     - 14.795
     - 1.145

The top's four SRAMs have ``ce_in`` duties from 0.0101 (data sampler) to 0.0406 (metadata
sampler), 0.330 mW of clock pin power when gated against 11.836 mW now. The script's estimates::

    estimate with each SRAM clock gated by its ce_in: SRAM clock pins 2.280 mW (from 29.591), power 40.287 mW
    estimate with each SRAM clock gated by its ce_in: own SRAM clock pins 0.330 mW (from 11.836), slice 335.691 mW with 8 gated banks

Where the savings lie
---------------------

- The SRAM clock pins are 43.8% of the bank and 47.5% of the top's own power. Gating each way's
  clock by its chip enable brings the bank to about 40.3 mW (goal 45 mW) and the slice to about
  335.7 mW (goal 400 mW), before the gates' own power. The ten SRAM clock buffers (0.266 mW of the
  bank's clock network) also toggle at the gated rate if they sit behind the gate.
- The 28.0 mW that ``power.macro_mw`` adds to each bank, and 4.0 mW at the top, do not follow the
  activity. No design change moves them, so about 28 of the bank's 40.3 mW after gating is fixed,
  and the rest of the bank has about 17 mW to stay within 45 mW.
- Write data toggling is free in sign-off's figure (above), so holding the write data still
  saves nothing there.
- Leakage is 2.0% of the bank, 96% of it the SRAMs' own. SLVT cells leak 0.036 mW in a bank and
  0.050 mW at the top at TT, so putting them back to LVT would save nothing worth their timing.
- Of what the design controls, the bank's largest group after the SRAM clocks is
  combinational logic (4.9 mW). By instance name, 3.3 mW of it is buffers, mostly the port
  buffers on the outputs (1.1 mW) and inputs (0.7 mW).

Failing inputs
--------------

``make -f scripts/power.mk power-breakdown-fails`` builds two bad copies of the bank's folder
with ``tests/cases/power_bad_table.py``. A table cut halfway, inside a row, stopped the script
with status 2, and one without its XNOR2 rows failed with status 1::

    power breakdown: stopped, .../bad/cut/power/instances.tsv ends inside a row
    power-breakdown-fails: the cut table stopped the breakdown as it must
    FAIL llc_bank total: groups 67.299 mW, sign-off's power_mw 67.598 mW
    FAIL llc_bank combinational_power_mw: groups 4.651 mW, sign-off 4.951 mW
    power-breakdown-fails: the table without its XNOR2 rows failed the total as it must

Not checked
-----------

The gating estimate takes each gate's enable as its SRAMs' ``ce_in``. The release 1.1 enable
also covers a metadata request that loses the cycle to a line command, so its duty can be a
little higher, and the gates' own power is left out. Sign-off measures bank 0 only. On the same
workload the chain's valid bit is high 15.4% of the time at ``u_bank[0]`` and up to 57.0% at
``u_bank[6]``, and only ``u_bank[7]`` serves metadata (``md_req_valid`` duty 0.033), so the other
banks may draw more than bank 0 once their SRAM clocks are gated. The figures are at TT only,
from a simulation without cell delays, so glitches are left out. ``make signoff`` does not yet
run the breakdown.
