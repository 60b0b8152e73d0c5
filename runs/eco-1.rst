eco-1: error log ECO on release 1.1's routed top, first trial
==============================================================

The release 1.2 ECO was run stage by stage on the build of run clean-6 (release 1.1, commit
b0299d9), whose top is the ECO's start. The stages ran from the working tree while they were
written, each into a scratch folder of its own, and never into ``build/flow``. The scripts as
they stood at the end are in the commit that adds this record. The ECO's last try wrote a routed
database with 38 router violations left, which was judged in part and not signed off.

Function
--------

``signoff run signoff/llc_slice_eco1.toml --only lock,design,bench,coverage,mutants -j 3`` on
the patched sources (``make eco-sources``) passed every check it ran::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 684 s
    figures: bench_read_gbps=70.41 ... bench_cycles=4901 bench_read_latency_cycles=8 bench_lookup_latency_cycles=9

The patched bench fails on release 1.1's RTL (``read of register 86 answered with status
02``) and on four broken copies of the patched RTL (clear wins in the clear cycle, overflow
never set, counter clear wins, log not reset by a core reset), each in the run that should
catch it.

Synthesis and the netlist stage
-------------------------------

The patched RTL went through the base's synthesis in 40 s. On release 1.1's RTL the same
stage gives the base's ``1_2_yosys.v`` again, apart from source path attributes. With the
patch the netlist has 4,109 flops, 26 more, but synthesis restructured about 1,970 register
cones that the patch does not touch, so a structural comparison alone would have copied most
of the top. The netlist stage (``flow/eco/error_log_netlist.tcl`` with
``flow/eco/error_log_cones.py``, 58 s) counts a cone as changed only when random patterns tell
the two netlists apart or no proof of equality is found::

    error_log_cones: 1967 restructured cones proved equal, 12 changed and 26 new registers, 158 cells to copy, 184 new nets
    [INFO FLW-0706] 38 registers, 184 cells added, 85 removed, 184 nets created, 85 removed, 186 changed
    error_log_cones check: 13812 of 13812 inputs of registers, macros and ports equal under 4096 random patterns
    error_log_cones check: 38 of 38 register cones proved equal to the patched netlist

The changed registers are the CSR's response (``rsp_done``, ``rsp_bad_address``,
``rsp_rdata`` bits 0, 1 and 8 to 15) and the 26 new flops. Each ``data_err_tag`` copy hangs on
exactly the net that drives its ``e_rd_tag`` register's D pin. The check failed as it must on
``tests/cases/error_log_swapped_gate.tcl`` (one copied AND2 made an OR2): ``30 of 38 register
cones proved equal ... check FAILED``.

Two facts of the netlist differ from the plan. Release 1.1 has no ``data_err`` register,
since synthesis folded it into ``e_rd_err`` (``missing_valid`` is constant with eight banks),
so ``e_rd_err`` is the copies' neighbour. And with the keep attribute that saves the copy from
being merged, the port register is named ``e_rd_tag[i]$_DFF_P_`` in the patched netlist, where
the routed database keeps ``$_SDFF_PN0_``; the stage matches registers without the suffix.

Placement and routing
---------------------

The routing stage (``flow/eco/error_log_route.tcl``) found the error event's route from
``u_east_merge.e_rd_err`` to ``u_csr.event_pulse[1]``, 27 cells with 26 repeaters, and gave each
of the eight tag copies a repeater beside each of them::

    [INFO FLW-0726] path u_east_merge.e_rd_err to u_csr.event_pulse[1]: 27 cells, 26 repeaters
    [INFO FLW-0727] 8 new nets follow the path, 208 repeaters added
    [INFO FLW-0729] 5504 fill cells removed around 392 targets
    [INFO FLW-0732] 581 nets are routed again

To keep the router off every other net, the stage holds all other signal nets as special
wiring and routes only the changed ones. With 32,691 nets held and 581 routed, the detailed
router ended its passes with 273 violations, all in the CSR block at the west strip, where the
copied cones' 158 gates and the ends of the 208 repeaters' nets crowd the existing wiring::

    [INFO DRT-0199]   Number of violations = 1129.
    [INFO DRT-0199]   Number of violations = 386.
    ...
    [INFO DRT-0199]   Number of violations = 273.
    [INFO FLW-0736] route round 0: 273, 96 nets released

The stage then releases the held nets that the violations name and routes again. Earlier
tries of this session reached 55 violations and then left nets unrouted (FLW-0733), and one
stopped the router in ``updateDbAccessPoints`` (signal 11). The last try released nets in
four more rounds and wrote its database with 38 violations left, again in the CSR block::

    [INFO DRT-0199]   Number of violations = 38.
    [INFO FLW-0736] route: 4 nets released before it, 38, 2 nets to release
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0734] error log route: 392 cells added, 775 nets with new wires, 0 antenna nets, 1953 s

The clock and chain check (``flow/eco/error_log_clock_check.tcl``) passed on that database
and failed on each of its three bad inputs (a new flop on the hint table's gated branch, on a
``ring_clk`` leaf, and in the ``ring_clk`` chain)::

    [INFO FLW-0743] u_east_merge.data_err_tag\[6\]$_DFF_P_: leaf clk_group_72, 15 buffers from port clk, chain 8
    [INFO FLW-0745] error log clock check: 26 new flops on ungated clk leaves of their neighbours and on clk chains
    [ERROR FLW-0744] error log clock check: 2 misses on 26 new flops      (gated branch)
    [ERROR FLW-0744] error log clock check: 29 misses on 26 new flops     (ring_clk leaf)
    [ERROR FLW-0744] error log clock check: 1 misses on 26 new flops      (ring_clk chain)

Partial sign-off of that database
---------------------------------

The routed and filled database was copied to the ECO's result folder as ``6_final.odb``
without the final report or a GDS, and judged with ``--only`` in runs of their own:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - ports, pins, pin order and outline unchanged; placement and clock tree pass with the
       ``except`` list (85 swept gates, 26 new flops), and no start cell moved or was resized
   * - ``cells_added``
     - 392 against the ceiling of 420 (184 in the cones, 208 repeaters)
   * - ``nets_rerouted``
     - 773 against the ceiling of 620: **missed**
   * - parasitics, electrical, corners
     - pass
   * - slack
     - 35 of 36 items; setup at SS in ``func`` **missed** by 59.2 ps, hold met

The nets routed again go past the ceiling by the 153 nets that the release rounds freed
around the CSR block's violations, which the ceiling's reasoning did not foresee. The ceiling
stays as it was set.

Two tag copies miss setup at SS. The worst starts at ``u_east_merge.data_err_tag[6]``, whose
QN drives two loads and 10.7 fF with 116 ps of slew, so its
clock-to-output takes 113 ps, where ``data_err_tag[1]`` takes 74 ps. The 26 repeaters then take
about 720 ps, and the path reaches the CSR 59 ps
late::

    0.5210 ^ u_east_merge.data_err_tag[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.6343 v u_east_merge.data_err_tag[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.6782 v eco1_follow_0_0/Y (BUFx3_ASAP7_75t_SL)
    ...
    1.3521 v eco1_follow_0_25/Y (BUFx6f_ASAP7_75t_SL)
    1.3847 ^ u_csr.event_tag[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    1.3255   data required time
   -0.0592   slack (VIOLATED)

The event's own path had only +4.5 ps in the flow of top-route-6, so a copy with no margin of
its own over that path cannot close by following it. The next try should give each copy's QN its first repeater alone and close by, and find
what its second load is and where it lies.

What is open
------------

- A routed ECO database without violations, and with it the final report, the GDS, the full
  sign-off of the ECO (equivalence against the patched netlist among its checks) and every own
  check on it.
- The setup miss of the tag copies and the ceiling on nets routed again, both above.
- The timing table of ``doc/spec.rst`` (Routed timing of the error log) waits for a routed
  database that meets timing.

Flow against sign-off on hold at the east merge
-----------------------------------------------

The flow's ``6_final.spef`` is the same file as sign-off's ``SS.spef``, ``TT.spef`` and
``FF.spef`` apart from its date line, and the flow's threshold-voltage swap, which gave the
-8.0 ps of top-fix-1, already reads it once for each corner. So the parasitics do not cause
the difference. The cause is the flow's own early derate on the banks' clock-to-output arcs
(run top-route-6), which the top's SDC sets only outside sign-off's modes and which the
flow's final SDC carries::

    set_timing_derate -cell_delay -early 0.7000 [get_lib_cells {llc_bank_slow/llc_bank}]

On clean-6's database at FF the path ``u_bank[1]/ret_out_data[267]`` to
``u_east_merge.e_rd_data[267]`` reads +22.5 ps with the flow's constraints (bank arc
155.7 ps) and +78.1 ps with sign-off's ``func`` constraints (211.3 ps), and 155.7 / 211.3 is
0.70 / 0.95. Read once with both corners loaded, as the stock final report does, the SPEF
moved that path by 4.4 ps only (+26.9 ps). In top-fix-1 the flow's -8.0 ps had the derated
arc (157.9 ps), so sign-off's figure at that endpoint would be about +48 ps, and its +7.9 ps
was the worst hold elsewhere. The top-fix-1 database no longer exists, so its two figures
were not read again directly. The difference is the intended margin of the flow, and the base
flow is left as it is.

Stage times
-----------

Synthesis 0.7 minutes and the netlist stage 1.0. The routing stage of the last try took
32.6 minutes on six threads (four routes of 670, 561, 364 and 272 s, each in a session of its
own), and its final report and GDS 6.9 minutes, with the threshold-voltage swap kept off (its
database equals the filled one by digest: 219,250 cells and 34,451 nets unchanged). The ECO
thus took about 41 minutes, against about 44 for the top's full flow on twelve threads in
clean-6. That try started from the netlist stage's database as it stood at 17:29, before the
stage's last changes, so the stage must run again from the final one.
