clean-4: release 1.1, make signoff from an empty build
======================================================

``make signoff`` from an empty ``build/`` at commit 6a8aa4d, the RTL of commit 3ff0829 with the
SRAM clock gates, the bank tree of commits 16e33d2 and d7b87b0 and the top tree of ca42b90.
Commits made during the run touched only ``runs/`` and documents. The bank signs off but for
its record, which the run moved as expected. The top does not sign off: it misses hold at FF
by 5.8 ps on the core reset synchronizer and carries one routing short, and two own checks
miss.

.. image:: img/clean-4-top-cells.png

Bank
----

The bank's sign-off gave SIGNOFF OPEN with 28 checks passed and only ``record`` open, where
power moved from the 67.6 mW of release 1.0::

    OPEN  record       19 of 20 items passed, 0 s
            fail power_mw: 39.976, recorded as 67.598 (within 1.35)
    figures: ... synth_cells=18831 ... cell_area_um2=3314.5 wire_length_um=4.656e+05 power_mw=39.976
      period_ns=0.909 setup_slack_ns=0.005975 hold_slack_ns=0.004363 ...

Every own check of the bank passed: the new port-register check, the physical targets, the scan
shift simulation and the four-state simulation, each with its bad input failing. The port
registers came in well inside the specification's 30 ps::

    func SS: 1141 port registers of 2389 flops, mean 250.5 ps, flop mean 251.0 ps
      within 17.9 ps of their mean
    func FF: 1141 port registers of 2389 flops, mean 143.0 ps, flop mean 143.1 ps
      within 14.2 ps of their mean
    bank-port-skew: PASS

.. list-table:: Bank, sign-off and own checks
   :header-rows: 1

   * - Figure
     - clean-3 (release 1.0)
     - clean-4
   * - Power on the bench workload
     - 67.6 mW
     - 40.0 mW (goal at most 45)
   * - Setup WNS at SS
     - +1.5 ps
     - +6.0 ps
   * - Hold WNS at FF
     - +6.9 ps
     - +4.4 ps
   * - Port registers from their mean, SS / FF (sign-off's figure)
     - 36.8 / 19.7 ps
     - 17.4 / 14.0 ps
   * - Skew within a bank with the SRAMs, SS / FF (clock table, flat)
     - 79.0 / 62.2 ps
     - 60.9 / 43.8 ps
   * - Bank budget, SS / FF (views)
     - 244.9 / 141.3 ps
     - 234.1 / 135.6 ps
   * - Internal insertion over the eight banks, SS
     - 250.5 to 257.2 ps
     - 239.8 to 247.2 ps
   * - Hold cells
     - 7.08%
     - 7.21%
   * - SLVT cells
     - 10.52%
     - 11.01%
   * - Synthesized and placed cells
     - 19,060 and 25,800
     - 18,831 and 25,657

The bank's power was recorded from this run (``signoff run --record --only power``, commit
780e4be). Every other figure lay within 2% of release 1.0's record.

SRAM clock pins
---------------

Bank 0's SRAM clock pins from flat timing on sign-off's parasitics, less the bank's clock pin
arrival (270.3 ps at SS and 212.5 ps at FF in clean-3, 275.5 and 217.2 ps in clean-4):

.. list-table:: Bank 0 SRAM clock pins after the bank's clock pin, ps
   :header-rows: 1

   * - SRAM
     - SS, clean-3
     - SS, clean-4
     - FF, clean-3
     - FF, clean-4
   * - ``u_way0_data0``
     - 250.4
     - 196.6
     - 178.0
     - 131.0
   * - ``u_way0_data1``
     - 212.1
     - 203.5
     - 139.2
     - 134.7
   * - ``u_way0_data2``
     - 236.1
     - 215.9
     - 167.2
     - 153.4
   * - ``u_way0_data3``
     - 196.4
     - 223.1
     - 135.3
     - 158.6
   * - ``u_way0_check``
     - 249.0
     - 239.5
     - 154.9
     - 153.2
   * - ``u_way1_data0``
     - 259.6
     - 222.8
     - 186.7
     - 158.2
   * - ``u_way1_data1``
     - 247.7
     - 244.0
     - 174.9
     - 174.3
   * - ``u_way1_data2``
     - 247.8
     - 208.1
     - 171.7
     - 147.7
   * - ``u_way1_data3``
     - 213.6
     - 246.9
     - 153.1
     - 164.5
   * - ``u_way1_check``
     - 246.8
     - 228.0
     - 173.5
     - 162.2

The range is about that of release 1.0 and its late end is earlier (196.4 to 259.6 ps at SS and
135.3 to 186.7 ps at FF before, 196.6 to 246.9 and 131.0 to 174.3 ps now), but single pins moved
by up to 54 ps, since each SRAM took a different tap. The tree step's figures are in run record
bank-tree-1.

Top
---

The top's flow routed with two violations left (``DRT-0199 Number of violations = 2``), the
threshold-voltage swap took setup at SS from -5.7 ps to +6.4 ps in one round of 22 cells, and
the flow read -5.8 ps of hold at FF before and after it. Sign-off failed three checks::

    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.005794 ns (at least 0), u_reset_ctrl.u_core_reset_sync.reset_stage1$_DFF_P_/QN
              to u_reset_ctrl.u_core_reset_sync.sync_rst_n$_DFF_P_/D; 2 of 16152 endpoints miss
            fail hold/shift/SS: -0.001539 ns (at least 0), scan_in[9] to u_reset_ctrl.u_ring_reset_sync.reset_stage1$_DFF_P_/SI
            fail hold/shift/FF: -0.005794 ns ..., 3 of 20212 endpoints miss
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to net3678
    FAIL  routing      4 of 6 items passed
            fail shorts: 1 shorts: VDD to net3678 on M6 at 437.520 214.348 um

The hold miss is one inverter between the two stages of the core reset synchronizer. In
clean-3 both flops sat on one clock leaf (304.3 ps early, 344.9 ps late at FF), so the common
clock path cancelled the derates. In clean-4 the second stage sits on another branch (312.2 ps
early at the first, 363.6 ps late at the second), the common path gives back only 2.3 ps, and
the 57 ps of the inverter path falls 5.8 ps short. The flow's hold repair read +10.0 ps after
the tree and did not see it again after routing. A fix for the next run is to fix the first
stage beside the second in ``flow/top/anchors.tcl``, so that the tree puts both on one leaf,
or to repair hold once more after detailed routing; neither was tried.

The short is a repeater net (``wire3678`` to ``wire3679``) that the router took up M7 along the
channel east of bank 4 and dropped to M6 at x = 437.520 um, 0.096 um inside the bank's east
edge (437.616 um), onto the bank's M6 VDD pin. The driving buffer stands 1.3 um east of the
bank's edge, and the router kept the two markers of that short from its first pass through its
30th iteration, then ended with them, and the flow went on. Keeping repeaters a little further
from the banks' edges, and stopping the flow on any violation the router leaves, are the
candidate fixes. Neither was tried.

Own checks of the top: flat timing missed the same hold paths (func FF -5.8 ps, shift SS
-1.5 ps, shift FF -5.8 ps), and the bank port timing check missed the outside budget of the
return outputs of banks 0 and 1 (``ret_out_fix`` at 580.5 and 602.3 ps against 545.4 ps at SS)
and ``u_bank[7]/cmd_in_valid`` (243.0 ps against 227.2 ps). The clock table passed: the latest
sink is ``u_bank[0]/sram_read_way`` at 569.7 ps at SS (586.6 ps in clean-3), the top's 1,458
port registers lie within 23.6 ps of their mean at SS and 18.4 ps at FF, skew is at most
60.9 ps inside a bank and 50.2 ps inside the top at SS, and 62.1 ps across levels.

After the run
-------------

On the same build, ``signoff run --record --only power`` wrote each level's power into
``runs/signoff.csv`` (39.976 mW for the bank, 333.18 mW for the top), and with the bank's record
row out of ``tb/pending`` the bank's release run passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made, since it fails three checks. ``make handoff
RUN_NAME=clean-4`` wrote 26 files and its manifest (sign-off of llc_bank OPEN, of llc_slice FAIL,
as the full runs gave them), and every bad input of ``handoff-fails`` stopped it. The IR share
check passed (1.993% on VDD with the bank's share), but its failing run did not fail: its bad
top report had 2.4% of drop, which with release 1.0's bank share broke the 3% total, and the
bank now drops only 0.350%. Its bad inputs now take 2.9% at the top and a 0.1% bank share, and
fail as they must on this build (commit 2e1db06).

Not done
--------

No run after clean-4 was made, so the top's misses have causes but no tested fix. The ECO stage
still reroutes the whole die and was not tried on the short.
