top-route-2: the top at the RTL freeze, routed, GDS and sign-off
================================================================

The top was built from synthesis at commit 6b20df6 on 12 threads (``make -f flow/top/top.mk
top-route``) with the views of the bank of run bank-route-3, since the bank of bank-route-4
was being routed at the same time. The bank's abstract is the same in both runs (its LEF
files are equal), and the top's GDS holds bank-route-4's layout. Sign-off read bank-route-4's
views (``make -f flow/top/top.mk top-signoff BANK_VIEWS=...``).

.. image:: img/top-route-2.png

Clock tree
----------

The tool's own lines::

    [INFO FLW-0071] bank budget 229.5 ps at SS, 151.0 ps at FF; target 501.9 ps at SS
    [INFO FLW-0072] slow: top flops 498.5 ps, ring 545.2 ps, column at x 747: pins 271.5, flops 501.0, column at x 545: pins 283.6, flops 513.1, column at x 343: pins 283.2, flops 512.7, column at x 141: pins 272.4, flops 501.9
    [INFO FLW-0072] fast: top flops 373.3 ps, ring 364.3 ps, column at x 747: pins 216.0, flops 367.1, column at x 545: pins 209.4, flops 360.4, column at x 343: pins 209.0, flops 360.0, column at x 141: pins 216.8, flops 367.8

After the tree, setup was +8.2 ps and hold +9.9 ps (flow, placement parasitics), with hold
buffers at 7.8% of the cell area and 18.1% SLVT.

Global route and detailed route
-------------------------------

Global route had no overflow (M4 the fullest at 11.1%). Its repair left setup at -130.7 ps
as it reports it, at ``u_csr.event_pulse[1]`` (two endpoints), and inserted 330 hold
buffers. Sign-off did not see that miss.

Detailed route took 197 minutes, its first passes sharing the machine with the bank's
detailed route. The violations after each pass: 9,915, 2,160, 1,667, 63, 40, 40, 29, then
between 26 and 38 up to the thirtieth pass, where it stopped with 26::

    Short                    M4   639.6850, 238.5120     inst:u_bank\[2\] net:chain_ret_data\[1411\]
    Short                    M6   639.8400, 130.5090     net:chain_cmd_data\[1740\] net:VSS
    Metal Spacing            M6   639.8270, 108.9880     net:chain_cmd_data\[1904\] net:VSS
    Short                    M3   27.8790, 231.3730      net:_15656_ net:VDD

(from the report of the fifth pass). All but two lie at x = 639.7 um, the east edge of the
third bank column (banks 2 and 3), at y = 108.9, 130.5, 152.2, 195.3, 217.1 and 238.5 um:
21.6 um apart, the pitch of the top's M6 straps. The straps, cut back at the bank's edge,
end where the chain wires reach the bank's pins, so the router has no room there. The two
others are M3 at supply via stacks in the west strip.

Renamed after the flow
----------------------

The first sign-off of this database stopped in equiv: the free-flop group buffers had the
names of the nets they drive (``clk_group_0`` both cell and wire). The scan shift check
found the top's two own chains open at ``scan_in[8]`` and ``scan_in[9]``: their ports sat
on nets named ``scan_in[8]_port``, which the Verilog writer leaves unconnected at an input.
Commit 47d125f fixed both hooks. The databases from placement on were renamed to match
(99 buffers, four nets) by a one-off OpenROAD script (``dbInst rename``, ``dbNet rename``),
the stage hashes adopted, and the final report and GDS made again. Nothing else changed.

Sign-off
--------

``signoff run`` on both modes, SS, TT and FF, 12 jobs, 96 minutes, most of it in drc (609 of
the die's 3,045 windows):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 224 s
           fail slew/func/SS: 45 pins over; worst _21066_/Y 0.7076 ns (at most 0.32), _21143_/Y 0.476 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 229 s
           fail setup/func/SS: -0.003265 ns (at least 0), u_prefetch.u_lookahead_queue.head_data[31]$_DFF_P_/QN to u_prefetch.u_lookahead_queue.g_entry[7].u_entry_gate.u_icg_1/ENA; 4 of 16140 endpoints miss
           fail hold/func/FF: -0.054866 ns (at least 0), u_bank[0]/ret_out_data[199] to u_east_merge.e_rd_data[199]$_SDFF_PN0_/D; 329 of 16138 endpoints miss, by 6.2 ns in all
   FAIL  clocks       13 of 16 items passed, 1215 s
           fail port_skew/func/SS/clk: 0.077311 ns (at most 0.04545), u_east_merge.e_rd_data[423]$_SDFF_PN0_/CLK at 0.562, mean 0.4847; 293 of 1457 port registers over
   FAIL  ir           0 of 2 items passed, 1461 s
           fail drop/VDD: 11.837 % (at most 2), 82.9 mV at u_prefetch.u_metadata_sampler.u_sampler_sram.u_ram (9.747, 75.456)
   FAIL  lvs          6 of 7 items passed, 1756 s
           fail shorts: 1 shorts: VSS to chain_cmd_data[1740] to chain_cmd_data[1904] to chain_ret_data[1082]
   FAIL  routing      4 of 13 items passed, 1891 s
           fail shorts: 5 shorts: VSS to chain_cmd_data[1904] on M6 at 639.854 109.004 um, ...
   FAIL  drc          3 of 5 items passed, 5757 s
           fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (639.80, 195.39) in llc_slice, ...
           fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (639.89, 195.29) in llc_slice, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail llc_bank: build/signoff/llc_bank_full/report.json says FAIL
   SIGNOFF FAIL llc_slice (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, levels, record

Passed: lock, size, design, structure, placement, equiv, grid, parasitics, corners,
crossings, coverage (99.06% of lines, 98.59% of branches), bench, gatesim, macros, power
(560.5 mW, 552.1 mW of it in the banks and SRAMs), rtl, exceptions, constrained, sdc, goals
and mutants (90% of all, 95% of control). Every failing item is in ``signoff/pending``.

Diagnosis
---------

- Hold at FF: the bank of bank-route-4 drives ``ret_out_data`` 23 ps sooner at FF than the
  views the top was built on (209 ps against 232 ps at the smallest load), and the top
  repaired hold to 10 ps on the older views. The top has to be built on the views it is
  signed off with.
- Slew: ``_21066_`` is an RVT INVx2 in the west strip driving ``chain_cmd_data[4583]`` to
  the two banks of the west column.
- Port skew: the east merge's data registers hang below ICGx2 gates that add about 70 ps,
  while the east tap's free flops do not.
- Router violations, lvs and drc: every marker but two sits where a VSS M6 strap of the
  top grid ends 0.14 um from bank 3's east edge (checked on the floorplan database). The top
  grid now keeps 1 um off the banks' east and west edges; pdngen on the same floorplan then
  starts that strap 3.6 um from the edge.
- IR drop: the worst point is the metadata sampler SRAM at the west edge, whose M4 supply
  rails reach the grid only through the M5 straps that cross them; the flow's own analysis
  read 11.4%.
- Physical targets (``make physical-top``): channels as planned, SLVT 16.95% of the cells,
  hold buffers 8.30% of the cell area against under 8% (2,992 cells).
- Flat timing (``make flat-timing``, each level's netlist and sign-off SPEF) read setup
  -26.2 ps at SS from the input ``w_cmd_valid`` to the west registers' clock-gate enables,
  which sign-off's own timing did not report (+23.9 ps at the worst path across a bank's
  boundary) and hold -65.6 ps at FF across the bank boundary.
