# Itajai-TPF: LLC data slice with temporal prefetcher

`llc_slice` is the 256 KB data array of one last-level cache slice, built for ASAP7 at
1.1 GHz. It holds 16 ways of 256 sets of 64-byte lines in eight hardened bank partitions
(`llc_bank`, two ways and ten SRAMs each), takes one command per cycle from the tag pipeline
on its west side and returns one line per cycle to the mesh stop on its east side. Up to half
of the banks can be lent to a temporal correlation prefetcher, which keeps miss-successor
pairs in their ways and sends prefetch candidates back west. The top level adds the training
unit, two samplers, the lookahead queue, a byte-wide register ring stop and four SRAMs.

![Placed llc_bank](runs/img/llc_bank_place.png)

**Status: not signed off.** The RTL, the testbench and both levels through global placement
exist. Routing, the clock trees and sign-off of both levels are the next work (see
[Open items](#open-items)).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read bandwidth (bench workload) | at least 70.4 GB/s | see `runs/` | |
| Read latency, west input to east output register | at most 8 cycles | 8 cycles (bench `random`) | |
| Lookup latency, west command to candidate | at most 10 cycles | 9 cycles (bench `meta`) | |
| Setup slack at SS, placed bank | at least -45 ps (5% of the period) | see `runs/` | |
| Setup slack at SS, placed top | at least -45 ps | see `runs/` | |
| SLVT share of cells | at most 28% | see `runs/` | |
| Bank utilization | 52% | see `runs/` | |
| Insertion delay, skew, hold buffers, IR drop | spec limits | not measured yet (no clock tree) | |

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

It runs the reference model's self-tests, `signoff run --only lock,design,bench,mutants` on
the top and `--only lock,design` on the bank (the bank is tested where it stands, by the
top-level bench), the bank flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and
scan check (and its failure on a bad case from `tests/cases/`), and `signoff run --early` on
both levels. CI runs it through `.ci/run`.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`.

## Open items

See `signoff/pending` and `runs/README.rst`.
