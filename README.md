# Itajai-TPF: LLC data slice with temporal prefetcher

`llc_slice` is the 256 KB data array of one last-level cache slice, built for ASAP7 at
1.1 GHz. It holds 16 ways of 256 sets of 64-byte lines in eight hardened bank partitions
(`llc_bank`, two ways and ten SRAMs each), takes one command per cycle from the tag pipeline
on its west side and returns one line per cycle to the mesh stop on its east side. Up to half
of the banks can be lent to a temporal correlation prefetcher, which keeps miss-successor
pairs in their ways and sends prefetch candidates back west. The top level adds the training
unit, two samplers, the lookahead queue, a byte-wide register ring stop and four SRAMs.

![llc_slice routed in run clean-3, with the supply nets hidden and the clock tree in magenta](runs/img/clean-3-top-cells.png)

**Status: both levels are signed off.** Run clean-3 (`make signoff` from an empty `build/`,
140 minutes, at commit 4b655f0) gave SIGNOFF PASS on `llc_bank` (29 checks) and on `llc_slice`
(30 checks), and every own check passed: flat timing across both levels at SS and FF in both
modes, the clock table, port timing and hold at every bank port, the physical targets, the IR
shares, the scan shift simulation and the four-state simulation. The release section below
gives the release runs on that build. One target of the specification that sign-off does not
bind is missed: the bank's port registers lie 36.8 ps from their mean against 30 ps (see open
items).

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Read bandwidth, bench workload | at least 70.4 GB/s | 70.41 GB/s | bench `workload`, sign-off of clean-3 |
| Read latency, west input to east output register | at most 8 cycles | 8 cycles, every read | bench `random`, sign-off of clean-3 |
| Lookup latency, west command to candidate | at most 10 cycles | 9 cycles | bench `meta`, sign-off of clean-3 |
| Coverage, lines and branches | at least 90% | 99.07% and 98.60% (top), 100% and 100% (bank) | clean-3 |
| Mutants caught, all and control | 85% and 70% | top 90% and 95%, bank 100% and 90% | clean-3 |
| Bank setup WNS at SS, sign-off | at least 0 | +1.5 ps | clean-3, 4b655f0 |
| Bank hold WNS at FF, sign-off | at least 0 | +6.9 ps, both modes | clean-3 |
| Bank slew | at most 320 ps | pass (sign-off electrical) | clean-3 |
| Bank utilization | 52% | 53.60% | clean-3 (`make physical-bank`) |
| Bank insertion and skew (SS, sign-off) | one budget within 20 ps, skew at most 80 ps | 261.7 ps mean (244.9 ps in the views, without the port driver), skew 61.6 ps | clean-3 |
| Bank port registers against their mean | within 30 ps (sign-off's limit 45.45 ps) | 36.8 ps at SS (sign-off's port skew figure): within sign-off's limit, a miss of the specification's 30 ps | clean-3 |
| Bank hold buffers | under 10% of cell area | 7.08% | clean-3 (`make physical-bank`) |
| Bank SLVT share | at most 28% | 10.52% of the cells, 8.96% of the area | clean-3 (`make physical-bank`) |
| Bank static IR drop | at most 1% | 0.755% | clean-3 |
| Bank drc, lvs, equiv, gatesim | pass | pass (gatesim on the bench's own SRAM models) | clean-3 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed); `--release` SIGNOFF PASS | clean-3 |
| Top setup WNS at SS, sign-off | at least 0 | +6.1 ps after the threshold-voltage swap (-13.7 ps routed, 66 cells swapped) | clean-3 |
| Top hold WNS at FF, sign-off | at least 0 | +7.3 ps, both modes | clean-3 |
| Flat timing across both levels | at least 0 | setup +6.1 ps at SS, hold +7.3 ps at FF, both modes; nothing unconstrained | clean-3 (`make flat-timing`) |
| Bank ports against their budgets, flat | every port within its budget | pass; least margin 4.0 ps at SS (`u_bank[7]/cmd_in_valid`) | clean-3 (`make port-timing`) |
| Top port registers against their mean | within 45.45 ps (sign-off), 30 ps (specification) | 23.6 ps at SS and 22.2 ps at FF (clock table, 1,458 registers); sign-off's port skew passes | clean-3 |
| Top insertion, port to any flop or SRAM clock pin | at most 595 ps | 586.6 ps at SS at `u_bank[0]/raw_data[58]` (clock table) | clean-3 |
| Skew within a level and across levels | at most 80 ps and 100 ps | within a bank 79.0 ps at SS, within the top 63.2 ps at FF; across levels 67.6 ps at SS and 49.4 ps at FF (clock table) | clean-3 |
| Bank budget in every instance | within 20 ps | internal insertion 250.5 to 257.2 ps at SS against 244.9 ps, 144.2 to 146.3 ps at FF against 141.3 ps (clock table) | clean-3 |
| Top hold buffers | under 8% of cell area | 7.03% routed (2,383 cells; 7.1% after the tree) | clean-3 (`make physical-top`) |
| Top SLVT share | at most 28% | 12.52% of the cells, 10.47% of the area, routed | clean-3 |
| Top static IR drop | at most 2% | 1.70% (11.9 mV) on VDD, 1.29% on VSS; 2.455% with the bank's share (IR shares check) | clean-3 |
| Top routing, lvs, drc | no violation | routing, lvs and drc pass | clean-3 |
| Top power on the bench workload | none set | 565.7 mW | clean-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed) | clean-3 |
| Bank size | 22,000 cells planned | 19,060 synthesized, 25,800 placed | clean-3 |
| Top size | 16,000 cells planned | 17,862 synthesized, 24,612 placed | clean-3 |
| Slice size, top and eight banks | 192,000 cells planned | 170,342 synthesized, 231,012 placed (placed counts include buffers and tie cells but not taps or fill) | clean-3 |
| `make signoff` from an empty build | within six hours | 140 minutes | clean-3 |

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
score fell from 90% to 85% (see Open items). The release 1.0 breakdown behind the change is in
run record power-1.0.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers), `bank/` the partition, `top/` the top level, `models/` simulation models of the kit's SRAM macros |
| `tb/` | Self-checking top-level testbench, written from `doc/interface.rst` |
| `model/` | Python reference model with its self-tests, and two Murphi models |
| `doc/` | `spec.rst` (structure, floorplan, clocking, budgets), `interface.rst` (ports, registers, ring frames, conflicts), `integration.rst` (notes for the slice integrator), `design_review.rst` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: `common/`, `bank/`, `top/`, and the ECO stage in `eco/` |
| `signoff/` | Sign-off configuration of each level, the specification's limits, open items |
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

It runs the reference model's self-tests, `signoff run --only lock,design,bench,coverage,mutants` on
the top and `--only lock,design` on the bank (the bank is tested where it stands, by the
top-level bench), the bank flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and
scan check (and its failure on a bad case from `tests/cases/`), and `signoff run --early` on
both levels. Coverage has no exclusions. CI runs it through `.ci/run`.

## Full build and sign-off

```
make signoff
```

It builds the bank from the checkout to GDS and its views (each corner in a session of its
own), then the top on those views to GDS, runs `signoff run` on both levels (both modes, both
corners), and then the project's own checks, each followed by its run on a bad input: flat
timing across both levels (`scripts/timing.mk`), the clock table and the partition port
checks, the bank's port registers against the specification's 30 ps from their mean (`make
bank-port-skew`, from the bank's sign-off parasitics), the physical targets (utilization,
channel widths, SLVT share, hold-buffer share, IR drop shares; `scripts/physical.mk`), the
scan shift simulation through every chain of each level, the four-state simulation
(`scripts/sim.mk`), and the power of both levels by group (`scripts/power.mk`, from sign-off's
own instance power and activity, failing when its groups miss sign-off's total). The bank's
sign-off and checks run beside the top's flow, and the top's own checks beside the top's
sign-off (the timing ones once sign-off has extracted the top's parasitics, the IR share check
and the power breakdown after it). It lists every miss at the end.
`make handoff RUN_NAME=<run>`, after `make signoff`, collects the hand-off views in
`build/handoff/` (`scripts/handoff.mk`): GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels, the clock table, the bank port budgets and a manifest with checksums.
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
swap changed cells (run top-vtswap-1).

The ECO stage that repairs by new cells runs on a routed level by itself (`make -f
flow/eco/eco.mk bank-eco` or `top-eco`) and writes the ORFS variant `eco`; `make -f
flow/bank/bank.mk bank-signoff SIGNOFF_ARGS="-D variant=eco"` signs that variant off. `make -f
flow/eco/eco.mk bank-eco-idle-check` checks that a round with nothing to repair writes the
database it read, and `bank-eco-compare-fails` that the comparison fails on a changed one. No
round with new cells has yet been routed to the end (see Open items), so `make signoff` does
not call it.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`.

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

- The bank's port registers lie within 36.8 ps of their mean at SS, inside sign-off's 45.45
  ps but over the specification's 30 ps (`ret_out_data[272]` early in run bank-route-5; the
  same figure in clean-3). No own check holds the bank to 30 ps, and no attempt has been made
  to close it.
- The east free-flop clock tap that clocks `e_rd_valid`, `e_rd_err` and `e_rd_tag` aims one
  pad after the common target (commit c602ce0) because the tree step's estimate of that tap
  was about 45 ps late at SS against its routed arrival in run clean-2. The correction comes
  from that run's figures; the cause of the estimate's error was not isolated, so a change to
  the east strip's placement or trunk could move those registers again.
- Margins in run clean-3: skew within a bank 79.0 ps at SS against 80 ps;
  `u_bank[7]/cmd_in_valid` 4.0 ps inside its outside budget at SS; setup +6.1 ps and hold
  +7.3 ps at sign-off.
- The threshold-voltage swap's planning session read a worst slack of -5,620 ps after its
  eighth round in run clean-3 (and -5,614 ps once in clean-1), where sign-off, which times the
  final database afresh, reads +6.1 ps. The planning session's incremental timer gives that
  reading after some swaps; the cause was not found, and a swap round that reads it swaps
  nothing more, so the swap can stop short of its target.
- The kit gives one set of extraction rules, so the SPEF that sign-off writes at SS, TT and FF is
  the same file for each level (equal checksums in the hand-off manifest).
- The ECO stage (`flow/eco`) is not part of `make signoff`, since the bank passes without
  it. An idle round leaves the database unchanged (run bank-eco-2), but every router pass
  over the die reroutes every net, so a round with changes still takes a full detailed
  route; a round that routes only the changed nets is not yet written. On the top, a round's
  first pass reached 10% in 14.6 minutes on 4 threads with 11,786 violations (run top-route-6).
- Six-bank behaviour is checked only in the reference model. The RTL accepts `NUM_BANKS` of
  6 or 8 and is frozen at 8, and sign-off lets no bench override a parameter, so every RTL and
  gate-level run, the coverage and the mutant scores are for eight banks. The model's
  self-tests (`model/test_llc_model.py`) cover the 7-cycle read latency and the missing ways
  12 to 15 at six banks (a read returns zero data with `e_rd_err` set, and a write is dropped
  and counted in `CNT_WRITE_DROP`). Borrowing with six banks is not tested anywhere.
- The bench replays the reference model's vectors (`tests/cases/meta_chain.hex`, 193 lookup
  and training commands, 377 candidates) in its `meta` run and requires the model's
  candidates in order, the first 9 cycles after each command. In 11 chains the RTL sends a
  later candidate 8 cycles after the one before, where the model's generator describes 7:
  the RTL issues a command's training update two cycles later than the model, and when that
  update meets the bank of the next lookup, the bank's spacing rule delays the lookup by one
  cycle. The specification fixes neither, and the bench does not compare that spacing. The
  bench's own SystemVerilog model gives one candidate for record 0x1450 where the Python
  model and the RTL agree on four; during the replay it is kept in step and not compared.
- The bench stores bit errors in every word of every bank through its own SRAM models
  (`tb/llc_bank_sram_models.sv`, which sign-off's configurations name as the bank SRAMs'
  models): single errors at all 72 bit positions in every word, and double errors covering
  every syndrome of weight 2, 4 and 6. The check-bit columns that it flips come from the
  bench's own copy of the ECC columns. Gate-level simulation on these models passed in the
  sign-off of both levels (runs bank-route-5 and top-route-6).
- The top's row in `runs/signoff.csv` was recorded from run clean-2, whose sign-off was open on
  the port-register skew, with every check but drc (`signoff run --record --only`); run
  clean-3's record check passed against it (21 items).

Run records are in `runs/`.
