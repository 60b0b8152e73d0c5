clean-10: make signoff at 940d5c3, and the whole-die spacing check
=====================================================================

``make signoff`` from an empty ``build/`` at commit 940d5c3 on a new machine, started with
``setsid`` at 01:22. The commit is clean-9's flow with 1e4d4cb, which gives the ECO's flow a
make of one job. During the run the whole-die spacing check (``metal-spacing``) and the bench's
epoch spacing of automatic borrows and returns were written on a branch of their own, and ran
on this build, as told below. The run's own ``make`` read neither.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Whole-die spacing on M1 to M3 (own check)
   * - ``llc_bank``
     - SIGNOFF PASS, 29 passed
     - pass: 239,969, 123,558 and 105,468 merged shapes, no gap below 18 nm
   * - ``llc_slice``
     - SIGNOFF PASS, 30 passed
     - pass: 2,430,547, 1,121,395 and 975,049 merged shapes with the banks, no gap below 18 nm
   * - ``llc_slice_eco1``
     - SIGNOFF OPEN, 26 passed, open: routing, drc, lvs, goals, record
     - fail: one M3 gap of 14.0 nm at (27.761, 243.024) um, in the CSR block

::

    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN llc_slice_eco1 (not signed off): 26 passed; open: routing, drc, lvs, goals, record; not applicable: antenna, rebuilt, faults

Both levels repeat clean-9: the bank's database (SHA-256 prefix ``fdb1404c78d4a1c7``), the
top's netlist (``5069040b9df50ab8``) and the top's database (``2854345ff7a429ac``) are
clean-9's, and so are setup +7.26 ps and hold +5.83 ps on the top, +5.98 and +4.36 ps on the
bank, and 333.168 mW for the slice.

Times: bank flow 01:22 to 02:09, its views by 02:12, its sign-off done at 02:41; top flow to
03:01, its sign-off done at 04:09. The ECO's netlist was done at 03:11; its routing stage took
97 minutes on six threads (clean-9: 80) with the same three rule check rounds (258, 213 and
205 markers) and the same 1,122 nets with new wires. Its final database was written at 04:49
and its GDS at 04:58, so the one-job make of 1e4d4cb wrote the GDS in the run.

Whole-die spacing
-----------------

Sign-off's drc runs the flow's KLayout deck on 36 or a fifth of the die's 10 um windows. Its
M1 to M3 spacing rules drop each marker that touches an edge shorter than 36 nm. We drew
two pairs on M2 and two on M3 at 14 nm, a wire end against a wire side and two parallel
wires (``tests/cases/metal_spacing_plant.py --new``), and the deck gave no marker at all,
since even the parallel pair's marker touches the wires' 18 nm ends.

``scripts/physical/metal_spacing.py`` merges the drawn and pin shapes of M1, M2 and M3 over
the whole GDS and lists every gap below 18 nm, the least spacing of any rule there. On this
build, from the branch, it took 24 s on the bank, 69 s on the top and 77 s on the ECO::

    PASS M1: no gap below 18 nm among 2431922 merged shapes
    PASS M2: no gap below 18 nm among 1122689 merged shapes
    FAIL M3: 1 gaps below 18 nm, the smallest 14.0 nm at (27.761, 243.024) um
      M3 gap 14.0 nm at (27.761, 243.024) um

Its bad input plants a wire end and a wire side 14 nm from other wires on M2 and M3 beside
the die. It failed on both layers and listed all four planted gaps, on the bank, the top and
the stock gcd of ORFS (which passes unplanted). The check judges only the 18 nm floor. The
stock gcd has gaps of 21 nm between a short and a long M3 edge, which a literal reading of
the deck's rules for shorter edges would count, so those rules are left to sign-off's windows.

The release 1.2 ECO
-------------------

The ECO's sign-off ran on four jobs from 05:00, with the GDS that this run wrote. Every check
but drc had ended by 06:14::

    OPEN  lvs          6 of 7 items passed, 877 s
    OPEN  routing      4 of 19 items passed, 2762 s
    PASS  mutants      2 of 2 items passed, 4436 s

Equivalence, ``frozen``, the bench, coverage, gate-level simulation, timing (setup +6.5 ps at
SS, hold +1.4 ps at FF), power, IR drop and the grid passed.

Its routing check found clean-9's 83 markers (57 corner spacing on M2 to M5, 11 end-of-line,
2 metal spacing, 1 cut short, 12 short) and 7 shorts (10 in clean-9), all in the CSR block.
Two of the markers sit on the whole-die check's gap, between ``VSS`` and ``net3519``::

    fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net3519 at 27.765 243.024 um
    fail rules/Lef58EolKeepOut/M3: 1 in .../routing/violations.txt: VSS and net3519 at 27.776 243.024 um

lvs found 7 shorts and drc 53 markers (6 M2.S.6, 45 M3.S.6, 2 M4.S.2), in 124 minutes of sign-off on four jobs. drc does not
list the 14 nm gap on M3. Every own check of the top that ran on the ECO's database in the run passed, each with its bad
input, and so did the ECO stage's own checks. The whole-die spacing check, run after them
from the branch, failed on the gap above, and its planted bad input failed on M2 and M3.

Bench
-----

The bench's ``auto`` run now requires two automatic borrow requests to lie an epoch apart,
less 8 cycles, and two automatic returns half an epoch apart. On the RTL built with
``llc_reuse_monitor``'s ``borrow_step <= 1'b0`` removed, the held step started a second
borrow within the same 2,000-cycle epoch::

    BENCH FAIL automatic borrow requested 1070 cycles after the last, within one epoch of 2000 cycles

With ``return_step <= 1'b0`` removed the run fails at 41 to 43 cycles. The RTL passes on seeds
1 to 40 and in all twelve runs. On the branch, sign-off's bench, coverage and mutants on the
top passed (mutants 90% and 95%, the same draw as before), the ECO's patched bench passed, and
``--only bench,gatesim`` on this run's netlists passed 24 of 24.

What failed or was not checked
------------------------------

- The run ended at 07:05, 343 minutes in. Its list of misses: empty, since the ECO's misses are its sign-off's, all in signoff/pending, and the whole-die spacing check was not yet part of it.
- The ECO's sign-off is OPEN, and release 1.2 is not signed off.
- The whole-die spacing check and the new bench ran from the branch, not in this run's
  ``make signoff``.
- No hand-off, ``--record`` or ``--release`` run was made on this build.
