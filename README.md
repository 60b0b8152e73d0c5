# Itajai-TPF: LLC data slice with temporal prefetcher

`llc_slice` is the 256 KB data array of one last-level cache slice, built for ASAP7 at
1.1 GHz. It holds 16 ways of 256 sets of 64-byte lines in eight hardened bank partitions
(`llc_bank`, two ways and ten SRAMs each), takes one command per cycle from the tag pipeline
on its west side and returns one line per cycle to the mesh stop on its east side. Up to half
of the banks can be lent to a temporal correlation prefetcher, which keeps miss-successor
pairs in their ways and sends prefetch candidates back west. The top level adds the training
unit, two samplers, the lookahead queue, a byte-wide register ring stop and four SRAMs.

![llc_slice routed, run top-route-4](runs/img/top-route-4.png)

**Status: the bank is signed off, the top is not.** `llc_bank` passes sign-off (SIGNOFF
PASS, run bank-route-5) and every own check of its level. The top (run top-route-4, built on
that bank's views and layout) routes clean and passes lvs, routing, the static drop (1.85%
against its 2% share), the clock checks but one and hold in the functional mode. It misses
setup by 81.4 ps at SS on 12 paths into a clock-gate enable of the scheduler (this run
skipped the global route's setup repair, see its record), hold in shift mode by 9.6 ps at
one scan input, slew at 41 pins (worst 374 ps against 320 ps), clock slew at TT at six pins
(62.4 ps against 60 ps), the hold-buffer share (8.33% against under 8%), and three own
timing checks (flat hold -13.0 ps at FF across the bank boundary, insertion 0.7 ps over at
one bank register, three bank ports over their budget and hold at eleven). Every failing item is in
`signoff/pending`. The RTL is frozen (see below) and the outline is fixed at 866.214 x
345.06 um.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Read bandwidth, bench workload | at least 70.4 GB/s | 70.41 GB/s | bench `workload`, sign-off of bank-route-5 |
| Read latency, west input to east output register | at most 8 cycles | 8 cycles, every read | bench `random` |
| Lookup latency, west command to candidate | at most 10 cycles | 9 cycles | bench `meta` |
| Coverage, lines and branches | at least 90% | 99.06% and 98.59% (top), 100% and 100% (bank) | top-route-2, bank-route-5 |
| Mutants caught, all and control | 85% and 70% | top 90% and 95% (top-route-2), bank 100% and 90% (bank-route-5) | top-route-2, bank-route-5 |
| Bank setup WNS at SS, sign-off | at least 0 | +1.5 ps | bank-route-5, ff9e077 |
| Bank hold WNS at FF, sign-off | at least 0 | +6.9 ps | bank-route-5 |
| Bank slew | at most 320 ps | pass (sign-off electrical) | bank-route-5 |
| Bank utilization | 52% | 53.6% | bank-route-5 |
| Bank insertion and skew (SS, sign-off) | one budget within 20 ps, skew at most 80 ps | 261.7 ps mean (244.9 ps in the views, without the port driver), skew 61.6 ps | bank-route-5 |
| Bank port registers against their mean | within 30 ps (sign-off's limit 45.5 ps) | 36.8 ps at SS (`ret_out_data[272]` early), a miss of the specification's 30 ps | bank-route-5 |
| Bank hold buffers | under 10% of cell area | 7.1% | bank-route-5 (`make physical-bank`) |
| Bank SLVT share | at most 28% | 10.5% of the cells, 9.0% of the area | bank-route-5 (`make physical-bank`) |
| Bank static IR drop | at most 1% | 0.76% | bank-route-5 |
| Bank drc, lvs, equiv, gatesim | pass | pass (gatesim on the bench's own SRAM models) | bank-route-5 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed) | bank-route-5, sign-off at 51437be |
| Top setup WNS at SS, sign-off | at least 0 | -81.4 ps, 12 endpoints (scheduler to its field clock-gate enable; global-route setup repair skipped) | top-route-4, 83d74d9 |
| Top hold WNS at FF, sign-off | at least 0 | pass in the functional mode; -9.6 ps at SS in shift mode at `scan_in[9]` | top-route-4 |
| Flat timing across both levels | at least 0 | setup -81.4 ps at SS (the top's own path), hold -13.0 ps at FF across the bank boundary | top-route-4 |
| Top port registers against their mean | within 45.5 ps (sign-off), 30 ps (specification) | within 26.2 ps at SS and 19.1 ps at FF (clock table) | top-route-4 |
| Top insertion, port to any flop or SRAM clock pin | at most 595 ps | 595.7 ps at SS at `u_bank[5]/raw_data[58]` (clock table) | top-route-4 |
| Skew across levels | at most 100 ps | at most 71.4 ps at SS and 50.3 ps at FF (clock table) | top-route-4 |
| Bank budget in every instance | within 20 ps | internal insertion 250.0 to 256.9 ps at SS against 244.9 ps, 143.9 to 146.3 ps at FF against 141.3 ps (clock table) | top-route-4 |
| Top hold buffers | under 8% of cell area | 8.33% routed (8.0% after the tree) | top-route-4 |
| Top SLVT share | at most 28% | 15.0% of the cells, 12.8% of the area, routed | top-route-4 |
| Top static IR drop | at most 2% | 1.85% on VDD, 1.41% on VSS | top-route-4 |
| Top routing, lvs, drc | no violation | routing and lvs pass; drc had judged 184 of 609 windows when it was stopped at the end of the session, and its verdict was not reached | top-route-4 |
| Top power on the bench workload | none set | 560.5 mW, 552.1 mW of it in the banks and SRAMs | top-route-2 |
| Top sign-off | SIGNOFF PASS | not signed off: electrical, slack and clocks fail (every item in `signoff/pending`); drc, levels and record not reached | top-route-4 |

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
checks, the physical targets (utilization, channel widths, SLVT share, hold-buffer share, IR
drop shares; `scripts/physical.mk`), the scan shift simulation through every chain of each
level, and the four-state simulation (`scripts/sim.mk`). It lists every miss at the end.
`make handoff RUN_NAME=<run>`, after `make signoff`, collects the hand-off views in
`build/handoff/` (`scripts/handoff.mk`): GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels, the clock table, the bank port budgets and a manifest with checksums.
`doc/integration.rst` describes them for the slice integrator. Each flow stage is built again only when
the content of its inputs has changed.

The ECO stage runs on a routed level by itself (`make -f flow/eco/eco.mk bank-eco` or
`top-eco`) and writes the ORFS variant `eco`; `make -f flow/bank/bank.mk bank-signoff
SIGNOFF_ARGS="-D variant=eco"` signs that variant off. `make -f flow/eco/eco.mk
bank-eco-idle-check` checks that a round with nothing to repair writes the database it read,
and `bank-eco-compare-fails` that the comparison fails on a changed one. No round with
changes has yet been routed to the end (see Open items), so `make signoff` does not call it.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`.

## Open items

- Top setup at SS misses by 81.4 ps on 12 paths from the scheduler's `index_two_ago` into
  its field clock gate's enable. Run top-route-4 skipped the global route's setup repair
  (`SETUP_SLACK_MARGIN=-250` on the command line for that stage only): the repair had sat for
  12 minutes in incremental global routing, chasing -107.5 ps at the east column's reset copy
  `u_reset_ctrl.bank_rst_n[3]`, whose input crosses about 700 um from `core_rst_n` through
  five levels of the reset's fan-out buffers. That path is estimate-only so far (sign-off
  passes it), but it has to be made to meet at global route (for example by taking the
  column copies from the synchronizer's output rather than through the fan-out) before the
  repair can serve the rest. The stage stamp of that global route was invalidated, so the
  next `make signoff` builds the top again from global route.
- Hold in shift mode misses by 9.6 ps at SS at `scan_in[9]` into the ring reset
  synchronizer's first stage, where the ring chain begins.
- Slew at SS is over 320 ps at 41 pins (worst 374 ps). top-route-2's 708 ps net is gone: the
  bank's input buffers now stand at its pins, so its input capacitance no longer follows
  placement.
- Clock slew at TT is 62.4 ps against 60 ps at six scheduler flops below their clock gate.
- Flat timing reads -13.0 ps of hold at FF from `u_bank[1]/ret_out_data[192]` to the east
  merge, which the top's sign-off on the bank's views passes; the port timing check shows it
  at 11 return data ports of banks 0 and 1, and also three bank inputs over their outside
  budget at SS (`cmd_in_valid` of banks 6 and 7 at up to 384.2 ps against 227.2 ps).
- The clock table reads 595.7 ps of insertion at one register of bank 5 against 595 ps.
- Hold buffers are 8.33% of the top's cell area against under 8%. Most stand in the west
  strip, where every input needs hold delay from a minimum input delay of 0 at the port
  registers' mean arrival.
- The bank's port registers lie within 36.8 ps of their mean at SS, inside sign-off's 45.5
  ps but over the specification's 30 ps (`ret_out_data[272]` early).
- `make signoff` has not yet run from an empty `build/` in one go. On this machine the bank
  took 99.5 minutes alone (detailed route 72), its sign-off 44 to 53 minutes on three jobs
  beside the top, the top's flow about 105 minutes without the stalled repair (detailed route
  59.5), and the top's sign-off (`runs/README.rst`, Run time). That is near six hours before
  the own checks, with no margin.
- The ECO stage (`flow/eco`) is not part of `make signoff`, since the bank passes without
  it. An idle round leaves the database unchanged (run bank-eco-2), but every router pass
  over the die reroutes every net, so a round with changes still takes a full detailed
  route; a round that routes only the changed nets is not yet written.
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
  sign-off of both levels (runs bank-route-5 and top-route-4).
- No `--record` row for the top in `runs/signoff.csv`.

Run records are in `runs/`.
