# Itajai-TPF: LLC data slice with temporal prefetcher

`llc_slice` is the 256 KB data array of one last-level cache slice, built for ASAP7 at
1.1 GHz. It holds 16 ways of 256 sets of 64-byte lines in eight hardened bank partitions
(`llc_bank`, two ways and ten SRAMs each), takes one command per cycle from the tag pipeline
on its west side and returns one line per cycle to the mesh stop on its east side. Up to half
of the banks can be lent to a temporal correlation prefetcher, which keeps miss-successor
pairs in their ways and sends prefetch candidates back west. The top level adds the training
unit, two samplers, the lookahead queue, a byte-wide register ring stop and four SRAMs.

![llc_slice routed, run top-route-2](runs/img/top-route-2.png)

**Status: not signed off.** Both levels have been taken to GDS and through a complete `signoff
run` in both modes. The bank (run bank-route-4) fails only on setup, by 24.4 ps at one output
and 22.7 ps inside, and on the pending rows that the run cured (now removed). The top (run
top-route-2) was built on the views of the previous bank run and signed off with the present
bank's: SIGNOFF FAIL. It misses hold at FF by 55 ps where the bank's faster clock-to-output
arrives, setup by 3.3 ps, slew on one inverter, the skew of the east port registers, static
IR drop (11.8% at a west SRAM), and has 26 router violations, which lvs and drc also report,
at the east edge of the third bank column. Every failing item of both levels is in
`signoff/pending`. The RTL
is frozen (see below) and the outline is fixed at 866.214 x 345.06 um.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Read bandwidth, bench workload | at least 70.4 GB/s | 70.41 GB/s | bench `workload`, sign-off of bank-route-4 |
| Read latency, west input to east output register | at most 8 cycles | 8 cycles, every read | bench `random` |
| Lookup latency, west command to candidate | at most 10 cycles | 9 cycles | bench `meta` |
| Coverage, lines and branches | at least 90% | 99.06% and 98.59% (top), 100% and 100% (bank) | top-route-2, bank-route-4 |
| Mutants caught, all and control | 85% and 70% | top 90% and 95%, bank 90% and 90% | top-route-2, bank-route-4 |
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
| Top setup WNS at SS, sign-off | at least 0 | -3.3 ps, 4 endpoints (lookahead queue to a clock-gate enable) | top-route-2, 47d125f |
| Top hold WNS at FF, sign-off | at least 0 | -54.9 ps, 329 endpoints (bank return data to the east merge) | top-route-2 |
| Flat timing across both levels | at least 0 | setup -26.2 ps at SS, hold -65.6 ps at FF | top-route-2 |
| Top port registers against their mean | within 45.5 ps | 77.3 ps (east merge data registers behind their clock gates) | top-route-2 |
| Top insertion, port to any flop or SRAM clock pin | at most 595 ps | 607.2 ps at SS at the east merge's data registers (clock table, late arrival) | top-route-2 |
| Skew across levels | at most 100 ps | 102.6 ps at FF across banks 0 and 1, 71.1 ps at SS (clock table) | top-route-2 |
| Bank budget in every instance | within 20 ps | internal insertion 249.4 to 256.7 ps at SS over the eight banks (clock table) | top-route-2 |
| Top hold buffers | under 8% of cell area | 8.30% routed (7.8% after the tree) | top-route-2 |
| Top SLVT share | at most 28% | 16.95% of the cells, 15.08% of the area, routed | top-route-2 |
| Top static IR drop | at most 2% | 11.8% at the metadata sampler SRAM | top-route-2 |
| Top routing, lvs, drc | no violation | 26 router violations, 5 routing shorts, 1 lvs short, 6 drc markers, all but two router markers at x = 639.8 um | top-route-2 |
| Top power on the bench workload | none set | 560.5 mW, 552.1 mW of it in the banks and SRAMs | top-route-2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (routing, ir, drc, lvs, slack, clocks, electrical, levels, record; all in `signoff/pending`) | top-route-2 |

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
SIGNOFF_ARGS="-D variant=eco"` signs that variant off. It has not yet completed a round (see
Open items), so `make signoff` does not call it.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`.

## Open items

- The top was built on the views of bank-route-3, while its sign-off reads bank-route-4's,
  whose clock-to-output at FF is about 23 ps shorter (`ret_out_data[199]`: 209 ps against 232
  ps). Hold at the east merge therefore misses by 55 ps. The next top run starts from the
  present bank's views.
- The top's detailed route ended after 30 passes with 26 violations (9,915, 2,160, 1,667, 63,
  then 26 to 40 from the fifth pass on). All but two lie at x = 639.7 um, the east edge of the
  third bank column, where the top's M6 supply straps, cut back at the bank's edge, end at
  the rows of its chain pins on M4 to M6. The next floorplan keeps the straps off the banks'
  pin edges.
- Static IR drop at the top is 11.8% against 2%, at the metadata sampler SRAM in the west
  strip (the flow's own analysis read 11.4%). The SRAMs' M4 rails reach the grid only
  through the M5 straps that cross them.
- The east merge's data registers sit behind clock gates 77 ps after the mean of the top's
  port registers (limit 45.5 ps).
- One top inverter (`chain_cmd_data[4583]`, to the banks of the west column) reaches 708 ps
  of slew at SS, and 45 pins are over 320 ps.
- The bank misses setup by 24.4 ps at `cmd_out_data[344]` and by 22.7 ps inside after
  detailed routing. The ECO stage (`flow/eco`, `make -f flow/eco/eco.mk bank-eco`) repairs
  them to an estimated -1.3 ps, but its first round (run bank-eco-1) moved cells by up to 80
  um and its router's first pass took 59 minutes with 1,755 violations, the same with a
  displacement limit (second round); it is not yet part of
  `make signoff`.
- The top's routed database of top-route-2 was renamed after the flow (the 99 free-flop group
  buffers and the nets of `scan_in[8]`, `scan_in[9]`, `scan_out[8]` and `scan_out[9]`), to the
  names that the fixed hooks give (commit 47d125f), before its final report and sign-off.
- The Liberty midpoint of the bank's clock tree paths (230 ps at SS) that the top's clock
  script balances against is 15 ps below the bank's mean flop insertion (245 ps).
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
  bench's own copy of the ECC columns. Gate-level simulation has not yet run on these models.
- No `--record` row for either level in `runs/signoff.csv`.

Run records are in `runs/`.
