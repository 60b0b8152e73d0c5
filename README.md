# Itajai-TPF: LLC data slice with temporal prefetcher

`llc_slice` is the 256 KB data array of one last-level cache slice, built for ASAP7 at
1.1 GHz. It holds 16 ways of 256 sets of 64-byte lines in eight hardened bank partitions
(`llc_bank`, two ways and ten SRAMs each), takes one command per cycle from the tag pipeline
on its west side and returns one line per cycle to the mesh stop on its east side. Up to half
of the banks can be lent to a temporal correlation prefetcher, which keeps miss-successor
pairs in their ways and sends prefetch candidates back west. The top level adds the training
unit, two samplers, the lookahead queue, a byte-wide register ring stop and four SRAMs.

![llc_slice after global route, run top-route-1](runs/img/top-route-1.png)

**Status: not signed off.** The bank has been taken to GDS, views and a complete `signoff
run` (run bank-route-3): SIGNOFF OPEN, with every failing item in `signoff/pending`. The top
has its clock tree and global route on the routed bank's views (run top-route-1); its detailed
route did not finish, so it has no GDS or sign-off yet. The RTL is frozen (see below) and the
outline is fixed at 866.214 x 345.06 um.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Read bandwidth, bench workload | at least 70.4 GB/s | 70.41 GB/s | bench `workload`, sign-off of bank-route-3 |
| Read latency, west input to east output register | at most 8 cycles | 8 cycles, every read | bench `random` |
| Lookup latency, west command to candidate | at most 10 cycles | 9 cycles | bench `meta` |
| Coverage, lines and branches | at least 90% | 99.06% and 98.59% (top), 100% and 100% (bank) | sign-off of bank-route-3, b7951d4 check |
| Mutants caught, all and control | 85% and 70% | top 27 of 30 and 19 of 20; bank 27 of 30 and 18 of 20 | bank-route-3, cf3b480 |
| Bank setup WNS at SS, sign-off | at least 0 | -32.7 ps (rst_n fanout; open) | bank-route-3, 7d422de |
| Bank hold WNS at FF, sign-off | at least 0 | +13.3 ps | bank-route-3 |
| Bank utilization | 52% | 53.7% | bank-route-3 |
| Bank insertion and skew (SS, sign-off) | one budget within 20 ps, skew at most 80 ps | 262 ps mean (245 ps in the views, without the port driver), skew 41.9 ps | bank-route-3 |
| Bank port registers against their mean | within 30 ps | 21.9 ps | bank-route-3 |
| Bank hold buffers | under 10% of cell area | 7.0% | bank-route-3 |
| Bank SLVT share | at most 28% | 9.3% | bank-route-3 |
| Bank static IR drop | at most 1% | 0.76% | bank-route-3 |
| Bank drc, lvs, equiv, gatesim | pass | pass | bank-route-3 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF OPEN (setup, slew, record in `signoff/pending`) | bank-route-3 |
| Top insertion, port to any flop or SRAM clock pin | at most 595 ps | 520 ps top flops, about 525 ps bank flops at SS (clock tree estimate) | top-route-1, 01d73a5 |
| Skew across levels | at most 100 ps | top flop mean 493 ps against bank flops 513 to 525 ps at SS (estimate) | top-route-1 |
| Top hold buffers | under 8% of cell area | 7.4% after the tree | top-route-1 |
| Top SLVT share | at most 28% | 18.4% after the tree | top-route-1 |
| Top setup at global route | at least 0 | -70 ps at the bank reset pins (single reset register; RTL changed in b7951d4) | top-route-1 |
| Top routing, GDS, sign-off, flat timing, clock table, top IR drop | see limits | not reached: detailed route had 10,145 violations after its first pass and did not finish in the session | top-route-1 |

Figures at placement or clock tree use estimated parasitics. The SRAMs have typical timing
views only, which sign-off derates by 10%.

## RTL freeze

The RTL is frozen at commit b7951d4, with `NUM_BANKS` at 8. Later changes need a reason
from a report, a review or a failing test. The outline, derived from the routed bank, the
strips and the channels, is 866.214 x 345.06 um (`doc/spec.rst`, Floorplan).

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
checks, the physical targets (utilization, channel widths, SLVT share, hold-buffer share, IR
drop shares; `scripts/physical.mk`), the scan shift simulation through every chain of each
level, and the four-state simulation (`scripts/sim.mk`). It lists every miss at the end.
`make handoff` collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) with the
clock table and port timing in `build/handoff/`. Each flow stage is built again only when
the content of its inputs has changed.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`.

## Open items

- The top's detailed route: 10,145 violations after the first pass on 12 threads (25 min),
  most of them on M2 and M3 (end-of-line keep-out, spacing, shorts), and the second pass had
  reached 10% after 9 minutes when it was stopped. The west strip holds 3,400 flops and their
  logic in 45 um. The top has no GDS, no `signoff run`, and flat timing, the clock table, the
  port checks, the top's physical targets and its scan shift have not run on a routed top.
- The routed bank of bank-route-3 misses setup by 32.7 ps (rst_n to the return register's
  data) and slew on a 105-load select net; both stand in `signoff/pending`. Commit b7951d4
  gives the bank's reset 70% of the cycle inside (a reset register beside each column at the
  top), which the next bank run has to confirm; the slew needs rebuffering by ECO or repair.
- The next pass rebuilds both levels: the RTL (one reset register a column), the bank's
  reset budget and the top's anchors changed after the runs above.
- The Liberty midpoint of the bank's clock tree paths (230 ps at SS) that the top's clock
  script balances against is 15 ps below the bank's mean flop insertion (245 ps).
- The bench does not replay the reference model's vectors (`tests/cases/meta_chain.hex`),
  and six-bank behaviour is checked only in the reference model.
- ECC decoder mutants in words 1 to 7 can only be reached through a stored bit error, which
  the ports cannot make (the INJECT register flips bits of word 0 only); a draw with more of
  them would miss the bank's mutant bar.
- No `--record` row for either level in `runs/signoff.csv`.

Run records are in `runs/`.
