bank-eco-1: first ECO round on the routed bank, stopped in detailed route
=========================================================================

The ECO stage (``make -f flow/eco/eco.mk bank-eco ECO_CORES=6``, commit 14efae7 with the
ECO margins of 5 ps for hold and 0 for setup) ran on the routed database of run
bank-route-4, with the flow's extracted parasitics, while the top's detailed route held 12
threads.

Repair
------

The tool's own lines::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 26 buffers in 17 nets.
    [INFO RSZ-0094] Found 36 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 7 buffers, 7 to split loads.
    [INFO RSZ-0051] Resized 16 instances: 4 up, 0 up match, 0 down, 12 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO FLW-0071] 113 nets are routed again, 0 of them clock nets

Setup went from -24.4 ps to -1.3 ps as the repair estimates it (changed nets on wire-load
models), with ``u_command_data_gate.u_icg_13/ENA`` the worst. The slew repair here counts
against the 20% margin, so its 17 nets were not over the limit itself.

Detailed route
--------------

The router's first pass took 59 minutes on 6 threads and ended with 1,755 violations (M1
metal spacing 208, M2 spacing 430, M2 and M3 shorts 330, end-of-line keep-out on M2 to M4),
for 113 rerouted nets. The run was stopped in the second pass, to give the cores to the top.

Diagnosis
---------

Legalisation moved 54 cells, one by 80 um, so new and moved cells landed under wires of
nets that were not rerouted, which would explain the M1 and M2 spacing markers (their
positions were not read, since the run was stopped before its report). The next round keeps
new cells next to their drivers (a displacement limit in ``detailed_placement``) and
destroys the wires of every net that crosses a moved cell, so that the router's first pass
has little left to mend.

Second round
------------

A second round at commit da4c667 (``ECO_CORES`` 12, ``detailed_placement -max_displacement
{20 5}``) made the same repair, reported the same 80.2 um of largest displacement, and its
router's first pass ended with exactly the same 1,755 violations in the same layers, after
24 minutes. It was stopped in the second pass to give the cores to the top's sign-off. The
displacement of new cells is therefore not the cause. The router reworks the whole die in
its first pass of an ECO round as in a full route; what it finds to mend there (208 M1
spacing markers among them) is still to be read from its marker report.
