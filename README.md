# Itajai-TPF: LLC data slice with temporal prefetcher

`llc_slice` is the 256 KB data array of one last-level cache slice, built for ASAP7 at
1.1 GHz. It holds 16 ways of 256 sets of 64-byte lines in eight hardened bank partitions
(`llc_bank`, two ways and ten SRAMs each), takes one command per cycle from the tag pipeline
on its west side and returns one line per cycle to the mesh stop on its east side. Up to half
of the banks can be lent to a temporal correlation prefetcher, which keeps miss-successor
pairs in their ways and sends prefetch candidates back west. The top level adds the training
unit, two samplers, the lookahead queue, a byte-wide register ring stop and four SRAMs.

![Placed llc_slice, run top-place-2](runs/img/top-place-2.png)

**Status: not signed off.** The RTL, the testbench and both levels through placement exist
at full size (eight banks, 84 SRAMs). The bank is routed, with a GDS, views for the top and a
first full sign-off run whose misses stand in `signoff/pending`. The top's clock tree,
routing and sign-off are the next work (see [Open items](#open-items)).

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Read bandwidth, bench workload | at least 70.4 GB/s | 70.41 GB/s | bench `workload`, 663fd53 |
| Read latency, west input to east output register | at most 8 cycles | 8 cycles, every read | bench `random`, 663fd53 |
| Lookup latency, west command to candidate | at most 10 cycles | 9 cycles | bench `meta`, 663fd53 |
| Setup WNS at SS, placed bank | at least -45 ps (5% of the period) | +1.2 ps | bank-place-1, f253292 |
| Setup WNS at SS, placed top (estimated bank views) | at least -45 ps | +2.3 ps | top-place-2 |
| SLVT share of cells, bank | at most 28% | 11.6% (placed), 9.5% (clock tree) | bank-place-1 |
| Bank utilization | 52% | 52.3% | bank-place-1 |
| Bank insertion delay and skew (SS) | budget held within 20 ps, skew at most 80 ps | 232 ps mean, 49 ps skew (first tree, an estimate before routing) | bank clock tree, da7ed66 |
| Hold buffers, bank | under 10% of cell area | 2.6% (first tree, before routing) | bank clock tree, da7ed66 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | bench, fbff344 |
| Cells at first synthesis | plan 22,000 a bank, 16,000 top | 19,168 a bank, 17,628 top logic | bank-place-1 |
| Insertion from the port, cross-level skew, IR drop, top hold buffers | spec limits | not measured yet | |
| Bank insertion and skew, routed (sign-off) | budget within 20 ps, skew at most 80 ps | 262 ps at SS (246 ps without the port driver), 55.3 ps skew | bank-route-2, 0d65f17 |
| Bank hold buffers, routed | under 10% of cell area | 3.9% | bank-route-2 |
| Bank static IR drop | at most 1% | 0.75% | bank-route-2 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF FAIL: setup -52.4 ps, hold -1.3 ps, 1 M4 spacing marker, bank-only mutants 9 of 30; drc and lvs pass | bank-route-2 |
| Top sign-off | SIGNOFF PASS | not run yet | |

Figures at placement use placement parasitics and are estimates. The SRAMs have typical
timing views only, which sign-off derates by 10%.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers), `bank/` the partition, `top/` the top level, `models/` simulation models of the kit's SRAM macros |
| `tb/` | Self-checking top-level testbench, written from `doc/interface.rst` |
| `model/` | Python reference model with its self-tests, and two Murphi models |
| `doc/` | `spec.rst` (structure, floorplan, clocking, budgets), `interface.rst` (ports, registers, ring frames, conflicts), `design_review.rst` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: `common/`, `bank/`, `top/` |
| `signoff/` | Sign-off configuration of each level, the specification's limits, open items |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/` | The project's own checks (floorplan and scan targets) |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Test inputs written for this project |

## Tools

The flow needs the tools installed on this machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the ASAP7 kit,
and the sign-off command `signoff`, which is the project's sign-off. `make model` also needs
`rumur` (Debian package of the same name).

## Test command

```
make ci
```

It runs the reference model's self-tests, `signoff run --only lock,design,bench,coverage,mutants` on
the top and `--only lock,design` on the bank (the bank is tested where it stands, by the
top-level bench), the bank flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and
scan check (and its failure on a bad case from `tests/cases/`), and `signoff run --early` on
both levels. CI runs it through `.ci/run`.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`.

## Open items

- The bench catches 27 of 30 drawn mutants (bar 26) and 19 of 20 control mutants (bar 14).
  The survivors are unreachable from the ports as far as analysis shows, and the margin on
  the first bar is one mutant.
- The bank's sign-off misses in `signoff/pending` (setup into the return register's clock
  gates, one hold path into an SRAM, one M4 spacing marker between the stacked check SRAMs,
  and mutants drawn in the bank alone), and the mirrored placement of the real bank
  abstract: the platform's M4 and M6 tracks start at different offsets, so the bank flow must
  take the top's track phase (`flow/top/tracks.tcl`) before its abstract can be placed MX.
- The top's clock tree, routing and GDS; flat timing across both levels, the clock table,
  static IR drop; a full `signoff run` of each level.
- The reference model and the RTL are checked against the specification separately (model
  self-tests, bench); the model's vectors in `tests/cases/meta_chain.hex` are not replayed by
  the bench yet.
- Six-bank behaviour (missing ways) is checked only in the reference model, since the bench
  runs the default of eight banks.

Run records are in `runs/`. The project's own checks: `make -f scripts/sim.mk xcheck`
(four-state simulation), `make -f scripts/sim.mk scan-shift` (every chain of a netlist),
`scripts/check_floorplan.py` (floorplan and scan targets, in CI), `make model` (Murphi).
