# Itajai-TPF: LLC data slice with temporal prefetcher

`llc_slice` is the 256 KB data array of one last-level cache slice, built for ASAP7 at
1.1 GHz. It holds 16 ways of 256 sets of 64-byte lines in eight hardened bank partitions
(`llc_bank`, two ways and ten SRAMs each), takes one command per cycle from the tag pipeline
on its west side and returns one line per cycle to the mesh stop on its east side. Up to half
of the banks can be lent to a temporal correlation prefetcher, which keeps miss-successor
pairs in their ways and sends prefetch candidates back west. The top level adds the training
unit, two samplers, the lookahead queue, a byte-wide register ring stop and four SRAMs.

![llc_slice routed in run clean-6, with the supply nets hidden and the clock tree in magenta](runs/img/clean-6-top-cells.png)

**Status: release 1.1.1 is run clean-9** (`make signoff` from an empty `build/` at commit
f60c56c, 229 minutes): SIGNOFF PASS on `llc_bank` (29 checks) and `llc_slice` (30
checks), and every own check of both levels passed, with 40.0 mW a bank and 333.2 mW for the
slice on the bench workload. Run clean-10, `make signoff` at commit 940d5c3, repeated both
levels byte for byte and built the release 1.2 error log ECO on the routed top with its GDS.
The ECO's routing check and lvs find spacing markers and shorts in the CSR block, the
whole-die spacing check finds one M3 gap of 14 nm there, and it routed 1,122 nets again against
a ceiling of 620, so the ECO's sign-off is OPEN, with drc 53 markers (6 M2.S.6, 45 M3.S.6, 2 M4.S.2). Release 1.2 is not signed off while its `signoff/pending`
rows stand.

## Targets and results

Figures are from run clean-9 (record `runs/clean-9.rst`). Its bank database, the top's netlist
and both layout pictures are those of release 1.1 (run clean-6) byte for byte.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read bandwidth, bench workload | at least 70.4 GB/s | 70.41 GB/s | bench `workload`, clean-9 |
| Read latency, west input to east output register | at most 8 cycles | 8 cycles, every read | bench `random`, clean-9 |
| Lookup latency, west command to candidate | at most 10 cycles | 9 cycles | bench `meta`, clean-9 |
| Coverage, lines and branches | at least 90% | 99.07% and 98.60% (top), 100% and 100% (bank) | clean-9 |
| Mutants caught, all and control | 85% and 70% | top 90% and 95%, bank 100% and 85% | clean-9 |
| Bank power, bench workload | at most 45 mW | 40.0 mW (67.6 mW in release 1.0) | clean-9 |
| Slice power, bench workload | at most 400 mW | 333.2 mW (565.7 mW in release 1.0) | clean-9 |
| Bank setup WNS at SS, sign-off | at least 0 | +6.0 ps | clean-9 |
| Bank hold WNS at FF, sign-off | at least 0 | +4.4 ps, both modes | clean-9 |
| Bank slew | at most 320 ps | pass (sign-off electrical) | clean-9 |
| Bank utilization | 52% | 53.59% | clean-9 (`make physical-bank`) |
| Bank insertion and skew | one budget within 20 ps, skew at most 80 ps | budget 234.1 ps at SS and 135.6 ps at FF (views), instances 239.8 to 246.5 ps at SS; skew with the SRAMs 60.9 ps at SS and 43.8 ps at FF (clock table) | clean-9 |
| Bank port registers against their mean | within 30 ps | 17.9 ps at SS and 14.2 ps at FF (own check; sign-off's figure 17.4 ps) | clean-9 (`make bank-port-skew`) |
| Bank hold buffers | under 10% of cell area | 7.21% | clean-9 |
| Bank SLVT share | at most 28% | 11.01% of the cells, 9.27% of the area | clean-9 |
| Bank static IR drop | at most 1% | 0.350% | clean-9 |
| Bank drc, lvs, equiv, gatesim | pass | pass (gatesim on the bench's own SRAM models) | clean-9 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | clean-9 |
| Top setup WNS at SS, sign-off | at least 0 | +7.3 ps after the threshold-voltage swap (-7.1 ps routed, 5 cells swapped) | clean-9 |
| Top hold WNS at FF, sign-off | at least 0 | +5.8 ps, both modes (+2.1 ps routed; the hold round gave 2 cells a slower twin) | clean-9 |
| Flat timing across both levels | at least 0 | setup +6.0 ps at SS, hold +4.1 ps at FF, both modes | clean-9 (`make flat-timing`) |
| Bank ports against their budgets, flat | every port within its budget | pass; least margin 19.1 ps (`u_bank[4]/cmd_in_valid`, 208.2 ps against 227.2 ps at SS) | clean-9 (`make port-timing`) |
| Top port registers against their mean | within 30 ps | 21.3 ps at SS and 17.6 ps at FF (clock table, 1,458 registers) | clean-9 |
| Top insertion, port to any flop or SRAM clock pin | at most 595 ps | 565.9 ps at SS at `u_bank[6]/sram_read_way` | clean-9 |
| Skew within a level and across levels | at most 80 ps and 100 ps | within a bank 60.9 ps, within the top 48.6 ps at SS and 52.4 ps at FF, across levels 71.5 ps at SS | clean-9 |
| Top hold buffers | under 8% of cell area | 6.78% | clean-9 |
| Top SLVT share | at most 28% | 14.28% of the cells, 11.80% of the area | clean-9 |
| Top static IR drop | at most 2% | 1.559% on VDD, 1.050% on VSS; 1.910% with the bank's share | clean-9 |
| Top routing, lvs, drc | no violation | none; the router ended with 0 violations | clean-9 |
| Gaps on M1 to M3 over the whole die, both levels | none below 18 nm (own check) | none (bank 239,969, 123,558 and 105,468 merged shapes; top with its banks 2,430,547, 1,121,395 and 975,049) | clean-10 (`make metal-spacing-bank`, `metal-spacing-top`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | clean-9 |
| Bank views, every input with its setup and hold checks | own check | pass: 1,107 inputs at each corner, `scan_en` among them (setup 1,191.8 ps at SS) | clean-9 (`make views-bank`) |
| Setup to a bank's `scan_en` in the top's `shift` sign-off | at least 0 | +4,088.8 ps at SS (`u_bank[0]`) | clean-9 |
| Bank size | 22,000 cells planned | 18,831 synthesized, 25,657 placed (19,060 and 25,800 in clean-3) | clean-9 |
| Top size | 16,000 cells planned | 18,030 synthesized, 24,709 placed (17,862 and 24,612 in clean-3) | clean-9 |
| Slice size, top and eight banks | 192,000 cells planned | 168,678 synthesized, 229,965 placed (170,342 and 231,012 in clean-3); placed counts include buffers and tie cells but not taps or fill | clean-9 |
| `make signoff` from an empty build, the release 1.2 ECO included | within six hours | 229 minutes | clean-9 |

Figures at placement or clock tree use estimated parasitics. The SRAMs have typical timing
views only, which sign-off derates by 10%.

## RTL freeze

The RTL is frozen at commit b7951d4, with `NUM_BANKS` at 8. Later changes need a reason
from a report, a review or a failing test. Since then the bank reset copies take the core
reset synchronizer's output in two registers per column (a global-route setup miss of
run top-route-4), and column 0's two valids are registered from the west port fields (their
outside time at banks 6 and 7 in top-route-4); both keep every cycle of behaviour
(`doc/design_review.rst`, fifth and sixth rounds). The outline, derived from the routed bank, the
strips and the channels, is 866.214 x 345.06 um (`doc/spec.rst`, Floorplan).

Release 1.1 freezes the RTL again at commit 3ff0829, for its power goals (45 mW a bank and
400 mW for the slice on the bench workload, from 67.6 and 565.7 mW). That commit puts every
SRAM's clock behind a gate: one for each way of a bank in front of its five SRAMs, and one for
each top SRAM. Every enable is decoded from registers and never from `rst_n`, and the chip
enables are unchanged, so no port changes by a cycle. The bench's twelve runs pass unchanged,
and coverage is that of release 1.0 (top 99.07% of lines and 98.60% of branches, bank 100% and
100%). The top's mutant scores are those of release 1.0 (90% and 95%), and the bank's control
score fell from 90% to 85%, back to 90% with a bench test of release 1.2 (see Open items). The release 1.0 breakdown behind the change is in
run record power-1.0.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers), `bank/` the partition, `top/` the top level, `models/` simulation models of the kit's SRAM macros |
| `tb/` | Self-checking top-level testbench, written from `doc/interface.rst` (locked for release 1.1), and `tb/pending`, the list of open items |
| `model/` | Python reference model with its self-tests, and two Murphi models |
| `doc/` | `spec.rst` (structure, floorplan, clocking, budgets), `interface.rst` (ports, registers, ring frames, conflicts), `integration.rst` (notes for the slice integrator), `design_review.rst` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: `common/`, `bank/`, `top/`, and the ECO stage in `eco/` |
| `signoff/` | Sign-off configuration of each level and the specification's limits |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/` | The project's own checks and `flow_stamps.py`, which keeps a stage's results while its inputs keep their content |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Test inputs written for this project |

## Tools

The flow needs the tools installed on this machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
the ASAP7 kit, and the sign-off command `signoff`, which is the project's sign-off. `make model`
also needs `rumur` (Debian package of the same name).

## Test command

```
make ci
```

It runs the reference model's self-tests, the views check on a view of three flops written by
`sta` (`ci-views`: it must pass with every input's setup and hold checks and fail when a setup
false path has dropped one), the whole-die spacing check on a small layout of its own
(`ci-spacing`: wire ends and parallel wires on M2 and M3 must pass at 18 nm and fail at 14 nm),
`signoff run --only lock,design,bench,coverage,mutants` on
the top and `--only lock,design` on the bank (the bank is tested where it stands, by the
top-level bench), `--only lock,design,bench` on the release 1.2 ECO's configuration (the
patched bench on the patched RTL, from `make eco-sources`), the bank flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and
scan check (and its failure on a bad case from `tests/cases/`), and `signoff run --early` on
both levels. Coverage has no exclusions. CI runs it through `.ci/run`.

## Full build and sign-off

```
make signoff
```

It builds the bank from the checkout to GDS and its views (each corner in a session of its
own, under sign-off's `shift` constraints), then the top on those views to GDS, runs `signoff
run` on both levels (both modes, both corners), and then the project's own checks, each
followed by its run on a bad input: the views check (every input of the bank's views with its
setup and hold checks; `make views-bank`, whose bad input is the slow view without `scan_en`'s
setup check), flat
timing across both levels (`scripts/timing.mk`), the clock table and the partition port
checks, the bank's port registers against the specification's 30 ps from their mean (`make
bank-port-skew`, from the bank's sign-off parasitics), the physical targets (utilization,
channel widths, SLVT share, hold-buffer share, IR drop shares; `scripts/physical.mk`), every
gap on M1 to M3 of each level's GDS against 18 nm over the whole die (`make metal-spacing-bank`
and `metal-spacing-top`, whose bad input is the GDS with 14 nm gaps planted beside the die),
the scan shift simulation through every chain of each level, the four-state simulation
(`scripts/sim.mk`), and the power of both levels by group (`scripts/power.mk`, from sign-off's
own instance power and activity, failing when its groups miss sign-off's total). The bank's
sign-off and checks run beside the top's flow, and the top's own checks beside the top's
sign-off (the timing ones once sign-off has extracted the top's parasitics, the IR share check
and the power breakdown after it). It lists every miss at the end.
Beside the top's sign-off, once it has extracted the top's parasitics, `make signoff` builds
the release 1.2 error log ECO on the routed top (`make eco-route`: synthesis of the patched
RTL, the netlist stage, then placement, clocking, scan stitching and routing of the changed
nets; see Release 1.2, in progress), signs it off with `signoff/llc_slice_eco1.toml` into
`build/signoff/llc_slice_eco1_full`, and runs the top's own checks again on the ECO's
database into `build/own_checks/eco1`. After the top's sign-off it compares every figure that
`runs/signoff.csv` holds for `llc_bank` and `llc_slice` with this build's sign-off
(`base-figures`, which must fail when one recorded figure moves by 1%). The ECO's sign-off
and checks add their misses to the list at the end, apart from a sign-off that ends OPEN,
whose every failed check stands in `signoff/pending`. `make signoff BASE_REFERENCE=<build folder>` also
compares the top and bank databases with those of another build by checksum.
`make handoff RUN_NAME=<run>`, after `make signoff`, collects the hand-off views in
`build/handoff/` (`scripts/handoff.mk`): GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels, the clock table, the bank port budgets and a manifest with checksums. It writes the
top's views under sign-off's `shift` constraints and stops when a view of either level lacks
an input's setup or hold check.
`doc/integration.rst` describes them for the slice integrator. Each flow stage is built again only when
the content of its inputs has changed.

The top's last flow step is a threshold-voltage swap on the routed and filled database
(`flow/common/vt_swap.tcl`, from the final report's PRE hook): a session of its own extracts
the layout and swaps the LVT and RVT cells of every path under 5 ps of setup slack at SS to
their SLVT twins, which have the same outline, pins and metal, so that nothing is routed
again; a cell that would keep under 10 ps of hold slack at either corner is left alone. The
final report's session applies the list before it writes the final database. `make -f
flow/eco/eco.mk top-vt-idle-check` checks that with nothing to swap the final database equals
the routed one, and `top-vt-idle-check-fails` that the comparison fails on a database whose
swap changed cells (run top-vtswap-1). The planning session reads its slack by path search,
since the timer's running worst slack went stale after one swap in run clean-3 and read
-5,620 ps where the paths were at +6.7 ps (run top-vtswap-2). A hold round follows: the cells
of every path under 5 ps of hold slack at either corner take their next slower twin (SLVT to
LVT, LVT to RVT), each kept only while it keeps 5 ps of setup slack at SS. On clean-4's routed
database it took the flow's worst hold from -5.8 to +1.6 ps with four swaps, and in clean-6 from
+2.1 to +5.8 ps with two.

After detailed routing, at both levels, the nets that the router's report names lose their
wires and are routed once more if the router left any violation, and the flow stops if one
remains (`flow/common/route_guard.tcl`; run clean-4 had gone on to sign-off with a short). `make
-f scripts/route_guard.mk route-guard-fails` runs the guard on the top's routed database with a
stand-in router, once with two violations left (it must stop) and once with none (it must do
nothing).

The ECO stage that repairs by new cells runs on a routed level by itself (`make -f
flow/eco/eco.mk bank-eco` or `top-eco`) and writes the ORFS variant `eco`; `make -f
flow/bank/bank.mk bank-signoff SIGNOFF_ARGS="-D variant=eco"` signs that variant off. A round
repairs slew, load, setup and hold on the routed database with its extracted parasitics, and
legalizes only the cells that repair added or resized. Every net whose pins changed, or whose
cells moved or were resized, loses its wire and gets new guides from the incremental global
router. The detailed router then routes those nets alone, with every other signal net held
as special wiring that it sees but cannot change (`flow/eco/held_route.tcl`, the same route
as the release 1.2 stage's). Held nets that the router names in its violations are released
and routed again. The router does not see corner spacing against held wiring, so its rule
check then runs with every net in place on tiles around the routed wires, and the held nets
that share a marker with a routed net are released in the same way, for up to three rounds.
Antenna repair, fill and the supply connections follow. Each route and check runs in an
OpenROAD session of its own, since the router keeps state between runs in one session.

In run bank-eco-3 a round of 22 new and 5 resized cells on the routed bank changed the wires
of 79 nets and no others, in 39 minutes on 4 threads, where one router pass over the whole
die takes about 40 minutes on 4 threads (run bank-eco-2). Sign-off passed its timing and layout groups
but routing, where one corner spacing marker was left. `make -f flow/eco/eco.mk
bank-eco-idle-check` checks that a round with nothing to repair writes the database it read,
and `bank-eco-compare-fails` that the comparison fails on a changed one. `make signoff` does
not call the stage.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`.

## Release 1.2, in progress

Release 1.2 adds one register, `ERR_LOG` at ring address 0x86, which logs the tag of the first
read with an uncorrectable error since the last clear and sets an overflow bit on any later one
(`doc/interface.rst`, Error log). It is made as a functional ECO on the signed-off routed top
(release 1.1's layout, which release 1.1.1 keeps unchanged): the RTL, bench, flow and sign-off
inputs stay as they are, so `make` still builds the signed-off top, and the change is two patches in `eco/` that `make eco-sources` applies to a
copy, a script stage on the routed top (`flow/eco/error_log*`) and a sign-off configuration of
its own (`signoff/llc_slice_eco1.toml`, with the top's limits, a `[frozen]` table and ceilings
on cells added and nets routed again that were set before the first routed run).

| Part | State | Where |
|---|---|---|
| Specification, reference model | done; the routed timing table of `doc/spec.rst` is from run eco-6 | `doc/interface.rst`, `doc/spec.rst`, `model/` |
| RTL and bench patches | done; the patched bench passes on the patched RTL and fails on release 1.1's and on four broken copies | `eco/`, CI's `ci-eco` |
| Function of the patched design | lock, design, bench, coverage and mutants pass | run clean-10 |
| Synthesis and netlist stage | done: 38 changed registers, 184 cells added, 85 removed, every changed cone proved equal to the patched netlist | runs eco-1, clean-10 |
| Placement, clocking, scan and routing | 392 cells added (ceiling 420), none of release 1.1's moved or resized; the tag copies start on SDFHx4 SLVT flops and the copied gates are SLVT; held nets under new cells are routed again, and so are the nets of the stage's rule check markers, for three rounds | run clean-10 |
| Timing | met at sign-off: setup +6.5 ps at SS (release 1.1.1: +7.3), hold +1.4 ps at FF (+5.8); flat timing +6.0 and +1.4 ps | run clean-10 |
| Equivalence, `frozen`, every other function, timing and power check of the ECO's sign-off | pass | run clean-10 |
| Own checks on the ECO's database | flat timing, clock table, port timing, physical targets, scan shift and the four-state simulation pass, each with its bad input, and so do the ECO stage's own checks; the whole-die spacing check fails (next rows but one) | run clean-10 |
| Routing rules | missed: 83 markers (57 corner spacing) and 7 shorts between routed and held wiring in the CSR block; the router checks neither corner nor end-of-line spacing against held wiring | run clean-10, `signoff/pending` |
| drc and lvs | missed: drc 53 markers (6 M2.S.6, 45 M3.S.6, 2 M4.S.2), lvs 7 shorts; drc does not list the 14 nm gap on M3 | run clean-10, `signoff/pending` |
| Whole-die spacing on M1 to M3 (own check) | missed: one M3 gap of 14.0 nm at (27.761, 243.024) um, between VSS and `net3519`, where sign-off's routing check also marks metal spacing; sign-off's drc does not see it | run clean-10, `signoff/pending` |
| Nets routed again | missed in four attempts against the ceiling of 620: 773 (eco-1), 799 by the stage's count (eco-4), 787 (eco-5) and 1,122 (clean-9, again in clean-10) | `signoff/pending` |
| Records, `--release`, hand-off | not run | |

`make signoff` builds the ECO from the routed top once the top's sign-off has extracted its
parasitics, on release 1.1.1's constraints and views. In clean-10 synthesis and the netlist
stage took 3 minutes, the routing stage 97 minutes on six threads (three rule check rounds,
each followed by a route) and the final report and GDS 9. The ECO's sign-off on four jobs took 124
minutes, most of them in drc.

Release 1.2 is not signed off while its `signoff/pending` rows stand. Release 1.1.1 below is
the signed-off release.

## Release 1.1.1

Release 1.1.1 is release 1.1's design and layout with two timing inputs mended.
`ring_rst_n` has the ring ports' budget of 2.0 ns against `ring_clk` and a bound of one ring
period (4 ns) in `func`, as the specification's port budgets give. Both levels' Liberty views
are written under sign-off's `shift` constraints, one corner to a session (`VIEW_MODE`,
`flow/common/views.tcl`), so the bank's views carry a setup check on `scan_en` and the top's
hand-off views carry no exception of the flow. A views check (`scripts/views_check.py`) fails
a view in which an input lacks its setup or hold check, in `make signoff` for the bank, in
the hand-off for both levels and in CI on a view of three flops.

For the chip, the resolved `func` SDC gives `ring_rst_n` an input delay of 2,000 ps and a
bound of 4,508.6 ps. The bank's slow view gives `scan_en` a setup check of 1,191.8 ps, and
the top's `shift` sign-off meets setup to a bank's `scan_en` with 4,088.8 ps to spare.

Release 1.1.1 is the build of run clean-9, `make signoff` from an empty `build/` at commit
**f60c56c**. Run the same to rebuild it.

- `llc_bank`: SIGNOFF PASS (29 checks).
- `llc_slice`: SIGNOFF PASS (30 checks).
- Every own check of both levels passed, and each failed on its bad input: the views check,
  flat timing, the clock table, port timing, the bank's port registers, the physical targets,
  the IR shares, scan shift, the four-state simulation and the power breakdown.
- Every figure that `runs/signoff.csv` holds for both levels was met again (`base-figures`).
- `make handoff RUN_NAME=clean-9` on the run's build: 26 files and `manifest.txt` in
  `build/handoff/`, with sign-off PASS for both levels. The views check passed on both levels'
  views (1,107 and 615 inputs at each corner), the layout check passed on both GDS files, and
  every bad input of `handoff-fails` stopped it.
- The release 1.2 ECO, built and signed off in the same run, is not signed off (see Release
  1.2, in progress).

Signed off: both levels against every limit of the specification that `signoff` judges, with
the power goals, and the own checks. Open: the rows of `signoff/pending` (top mutant 14, an
equivalent mutant with its proof, and the ECO's rows) and the items below.

## Release 1.1

Release 1.1 gates every SRAM clock for power goals of 45 mW a bank and 400 mW for the slice on
the bench workload at the signed-off period, and holds the bank's port registers to the
specification's 30 ps. It is the build of run clean-6: `make signoff` from an empty `build/` in
a clean checkout of commit **b0299d9**, 122 minutes, SIGNOFF PASS on both levels and no miss of
an own check. Commits made during the run touched only `runs/` and the README.

| Level | Power, release 1.0 (clean-3) | Power, release 1.1 (clean-6) | Sign-off of clean-6 |
|---|---|---|---|
| `llc_bank` | 67.6 mW | 40.0 mW (goal at most 45) | SIGNOFF PASS, 28 checks |
| `llc_slice` | 565.7 mW | 333.2 mW (goal at most 400) | SIGNOFF PASS, 29 checks |

Power by group on the bench workload, from sign-off's own instance power and activity
(`make power-breakdown`, run records power-1.0 and power-1.1; clean-6's groups equal
clean-4's for the bank and lie within 0.03 mW of them for the top), in mW:

| Group | Bank, 1.0 | Bank, 1.1 | Top's own logic, 1.0 | Top's own logic, 1.1 |
|---|---|---|---|---|
| Clock network | 2.051 | 1.871 | 3.617 | 3.503 |
| SRAM clock pins | 29.591 | 2.280 | 11.836 | 0.362 |
| SRAM address, controls and read data | 0.171 | 0.098 | 0.005 | 0.003 |
| Registers | 1.537 | 1.517 | 2.552 | 2.550 |
| Combinational logic | 4.907 | 4.871 | 2.306 | 2.354 |
| Leakage | 1.342 | 1.339 | 0.582 | 0.589 |
| Fixed SRAM figure of the specification | 28.000 | 28.000 | 4.000 | 4.000 |
| Total | 67.598 | 39.976 | 24.899 | 13.361 |

The slice is the top's own logic plus eight banks. **The SRAM power figures rest on the kit's
views, which charge every clock edge the same whether the macro is enabled or not**, so the
saving of the gates and every SRAM figure above are estimates; so is the fixed figure that the
specification adds for each SRAM (28 mW of a bank's 40.0 mW). Leakage is 1.3 mW a bank, 96% of
it in the SRAM views, and the write data pins carry no power in sign-off's figure, so no
further saving was taken (run record power-1.1).

On clean-6's build, after the run, each in a run of its own:

- `signoff run signoff/llc_bank.toml --record` and `signoff run signoff/llc_slice.toml -D
  bank_views=build/flow/llc_bank/views --record`: SIGNOFF PASS (28 and 29 checks); both
  levels' rows of `runs/signoff.csv` come from clean-6.
- `signoff run signoff/llc_bank.toml --release`: SIGNOFF PASS (29 checks).
- `signoff run signoff/llc_slice.toml -D bank_views=build/flow/llc_bank/views --release`:
  SIGNOFF PASS (30 checks).
- `make handoff RUN_NAME=clean-6`: 26 files and `manifest.txt` in `build/handoff/` (both levels'
  sign-off PASS), the layout check passed on both GDS files, and every bad input of
  `handoff-fails` stopped it.

In release 1.1 the top's configuration read the bank estimate made for the early run unless
`-D bank_views=build/flow/llc_bank/views` named the routed bank's views, as `make signoff`
did; without it the top failed hold at the east merge by about 98 ps. Since release 1.2 the
routed views are the default, and only the early run names the estimate.

Signed off: both levels against every limit of the specification that `signoff` judges, with
the power goals, and the project's own checks (flat timing, clock table, port timing, the bank's
port registers, physical targets, IR shares, scan shift, four-state simulation, power
breakdown). Open: the rows of `tb/pending` at that commit and the items below.

To rebuild release 1.0, check out commit f5ea653 and run `make signoff` from an empty `build/`.
It was signed off under the limits of its day, before the power goals and the locked bench
of release 1.1 existed, so its power (565.7 mW) fails today's goals.

## Release 1.0

Release 1.0 is the build of run clean-3: `make signoff` from an empty `build/` at commit
4b655f0 (both levels SIGNOFF PASS, every own check passed, 140 minutes), then, on the same
build at commit 4034fd5, which differs from 4b655f0 only in `signoff/pending` (the clock
table's row removed) and the run's picture:

- `signoff run signoff/llc_bank.toml --release`: SIGNOFF PASS (29 checks).
- `signoff run signoff/llc_slice.toml --release`: SIGNOFF PASS (30 checks).
- `make handoff RUN_NAME=clean-3`: 26 files in `build/handoff/` with `manifest.txt` (sizes,
  SHA-256, run clean-3, commit 4034fd5, both levels' sign-off PASS), and every bad input of
  `handoff-fails` stopped it.

Signed off: both levels against every limit of the specification that `signoff` judges, and
the project's own checks (flat timing, clock table, port timing, physical targets, IR shares,
scan shift, four-state simulation). Open: the bank's port registers against the
specification's 30 ps (36.8 ps, inside sign-off's 45.45 ps), and the items below.

The hand-off set (not committed; `doc/integration.rst` describes it):

- `llc_slice/`: GDS with the bank layout merged, LEF abstract, Liberty at SS, TT and FF (a
  session each), netlist, SPEF at SS, TT and FF, SDC of the `func` and `shift` modes.
- `llc_bank/`: the same set for the bank partition.
- `timing/`: the clock table (each bank instance's clock port arrival and internal insertion
  at SS and FF, skew within the partition and across levels, the bank budget and each
  instance's distance from it) and the bank port budgets (every port's budget, its arrival at
  SS and FF from extracted parasitics, and its setup and hold slack), as `.rst` and `.csv`.
- `manifest.txt`: each file's size and checksum, with the commit and run that made it.

## Open items

- The synchronizer join of the top's tree (`flow/top/pre_cts.tcl`, design review R11-7) has
  not yet changed a run: in top-fix-1, top-fix-2 and clean-6 the core reset synchronizer's two
  stages already shared a clock group, and the ring synchronizers' first stages reach their
  second stages through more than one cell, so the join leaves them (FLW-0097). The hold miss
  of clean-4 did not come back in those runs.
- The flow's own final timing and sign-off differ on hold at the east merge (-8.0 against
  +7.9 ps in top-fix-1). The cause is the flow's own early derate of 0.70 on the banks'
  clock-to-output arcs (run top-route-6), which sign-off's modes leave out; the extracted
  parasitics are the same file in both (run eco-1). It is a margin of the flow and stays.
- The router guard (`flow/common/route_guard.tcl`) has not met a violation in a full run (clean-6
  routed both levels to 0 violations on the router's own passes); its
  second route and its stop were seen only with a stand-in router (`make -f
  scripts/route_guard.mk route-guard-fails`). Cells are not kept further from the banks' edges,
  where clean-4's short came from (design review R11-9).
- Bank control mutant 91 (`sram_enable[0]` stuck at 1), which survived release 1.1's locked
  bench, is caught since the bench mirrors its line-command-meets-lookup case onto way 0
  (commit 6158b0d; bank control mutants 18 of 20). Top mutant 14 (`!table_mapped` stuck at 0
  in the metadata sampler's gate enable) changes nothing at any port, so no test can catch it.
  `signoff/pending` lists it with its proof, a Yosys equivalence of two copies of the sampler
  whose clock gates are taken as enables. That proof was run outside the repository and is
  not committed.
- The SRAM clock pins keep release 1.0's range (196.6 to 246.9 ps after the bank's clock pin at
  SS in clean-4 and clean-6, whose bank is the same database, 196.4 to 259.6 ps before), but
  single pins moved by up to 54 ps, since each SRAM takes its own tap from a tree that offers
  few arrivals (run records bank-tree-1 and clean-4). The plan asked for each pin within a few
  ps; no further attempt was made.
- The top's hint table and training window SRAMs are clocked about 14 ps earlier at SS than in
  release 1.0 by the tree step's estimate, where the west strip's tree has no net that lands
  nearer with a gate in the branch.
- The east free-flop clock tap that clocks `e_rd_valid`, `e_rd_err` and `e_rd_tag` aims one
  pad after the common target (commit c602ce0) because the tree step's estimate of that tap
  was about 45 ps late at SS against its routed arrival in run clean-2. The cause of the
  estimate's error was not isolated.
- The threshold-voltage swap's stale reading of -5,620 ps is a fault of the timer in OpenROAD
  26Q2 (run top-vtswap-2). The script no longer depends on it, and no report of it was written
  for the tool.
- Sign-off's drc does not hold the whole die to the kit's rules. It runs the flow's KLayout
  deck on 36 or a fifth of a large die's 10 um windows, and that deck drops each M1, M2 and M3
  spacing marker that touches an edge shorter than 36 nm, as a wire's 18 nm end does. The own
  checks `metal-spacing-bank` and `metal-spacing-top` stand in for the spacing on M1 to M3
  over the whole die (`signoff/pending`, row `drc-whole-die`). They judge each gap against
  18 nm, the least spacing of any rule on those layers, so gaps of 18 to 31 nm at short edges
  are not judged, and every other rule is judged on sign-off's windows alone.
- The kit gives one set of extraction rules, so the SPEF that sign-off writes at SS, TT and FF is
  the same file for each level (equal checksums in the hand-off manifest).
- The repair ECO stage (`make -f flow/eco/eco.mk bank-eco` or `top-eco`) is not part of
  `make signoff` or CI, since both levels pass without it. It last ran at commit cf99461 (run
  bank-eco-3); later commits changed only its comments. Its repair round routes only the
  changed nets, but its rule check left one corner spacing marker after three rounds, and drc
  and lvs have not been run on a round's result. On the top, a round's first pass over the
  die reached 10% in 14.6 minutes on 4 threads with 11,786 violations (run top-route-6),
  before the round routed only the changed nets; `top-eco` has not been run since.
- Six-bank behaviour is checked only in the reference model. The RTL accepts `NUM_BANKS` of
  6 or 8 and is frozen at 8, and sign-off lets no bench override a parameter, so every RTL and
  gate-level run, the coverage and the mutant scores are for eight banks. The model's
  self-tests (`model/test_llc_model.py`) cover the 7-cycle read latency and the missing ways
  12 to 15 at six banks (a read returns zero data with `e_rd_err` set, and a write is dropped
  and counted in `CNT_WRITE_DROP`). Borrowing with six banks is not tested anywhere.
- The bench replays the reference model's vectors (`tests/cases/meta_chain.hex`, 193 lookup
  and training commands, 377 candidates) in its `meta` run and requires the model's
  candidates in order, the first 9 cycles after each command. In 11 chains the RTL sends a
  later candidate 8 cycles after the one before, where the model's generator describes 7,
  because the RTL issues a command's training update two cycles later and the bank's spacing
  rule then delays the next lookup by one cycle. The specification leaves that order free,
  and the bench does not compare the spacing. The
  bench's own SystemVerilog model gives one candidate for record 0x1450 where the Python
  model and the RTL agree on four; during the replay it is kept in step and not compared.
- The bench stores bit errors in every word of every bank through its own SRAM models
  (`tb/llc_bank_sram_models.sv`, which sign-off's configurations name as the bank SRAMs'
  models): single errors at all 72 bit positions in every word, and double errors covering
  every syndrome of weight 2, 4 and 6. The check-bit columns that it flips come from the
  bench's own copy of the ECC columns. Gate-level simulation on these models passed in the
  sign-off of both levels (runs bank-route-5 and top-route-6).
- Gate-level simulation on the bench's SRAM models passed again in clean-6's sign-off of both
  levels.

Run records are in `runs/`.
