Integration notes
=================

``llc_slice`` is one data slice of the last-level cache, a hard macro of 866.214 x 345.06 um
that the chip places 64 times along its mesh. Each slice sits between the tag pipeline on its
west side and a mesh stop on its east side, takes one command per cycle from the one and
returns one 64-byte line per cycle to the other. Inside are eight ``llc_bank`` partitions in
two rows of four columns, a 45 um strip on the west edge with the prefetcher, the ring stop
and four SRAMs, and a 24 um strip on the east edge with the read return register. What is
seen at the ports, the register map and the ring frames are in ``interface.rst``. The
floorplan, clocking and budgets are derived in ``spec.rst``. This note gives what the chip
needs to place, power, clock, reset, test and time the slice, with the measured figures.

The signed-off release is 1.1.1, the build of run clean-9 (``make signoff`` from an empty
build at commit f60c56c). It is release 1.1's design and layout with two timing inputs mended:
``ring_rst_n`` takes the ring ports' budget and a bound of one ring period (see Port budgets),
and both levels' Liberty views are written under sign-off's ``shift`` constraints, so that the
bank's views carry a setup check on ``scan_en`` and the slice's carry no exception of the flow.
For the chip, the resolved ``func`` SDC asks for ``ring_rst_n`` within 2.0 ns of ``ring_clk``
(360 ps in release 1.1), and a chip that times the banks or the slice from their views in
``shift`` sees the setup of ``scan_en``. Clean-9's bank database, the slice's netlist and
layout pictures and every sign-off figure equal release 1.1's (run clean-6), so the figures
below, taken from clean-6, stand for release 1.1.1. Release 1.1 gates every SRAM clock, which
brings the bench workload's power from 67.6 to 40.0 mW a bank and from 565.7 to 333.2 mW for
the slice (see Power). The figures below come from the routed databases of clean-6, unless
they are marked as release 1.0's or name another run.

Release 1.2 adds the register ``ERR_LOG`` at ring address 0x86 (``interface.rst``, Error log),
which software reads to learn the tag of the first read with an uncorrectable error since the
last clear. It is made as an ECO on release 1.1's routed top and changes no port, pin, pin
order or outline: in run clean-9, sign-off's ``frozen`` check found all four equal to
release 1.1.1's, with no cell of release 1.1.1 moved or resized. It is signed off with release
1.1.1's constraints, so its port budgets are release 1.1.1's, and the own port timing check
passes against them. The slice's power goes from 333.2 to 333.5 mW (run clean-9). Software
written for release 1.1 that probes 0x86 as a bad address sees ``ERR_LOG`` instead. Release
1.2 is not yet signed off, since the ECO's wiring still breaks spacing rules and shorts held
wiring in the CSR block (run clean-9), so the hand-off set below is release 1.1.1's.

Every power figure in this note is an estimate. Each SRAM's power rests on the kit's views,
which charge every clock edge the same whether the macro is enabled or not. Sign-off also
counts a fixed figure for each SRAM (3 mW for each 256x128, 2 mW for each 256x64 and 1 mW for
each top SRAM), which is 28 mW of a bank's 40.0 mW.

Release 1.0 (run clean-3, which commit f5ea653 rebuilds) was the previous signed-off release.
It was signed off before release 1.1 set its power goals, and its slice drew 565.7 mW on the
same workload.

Hand-off set
------------

``make handoff RUN_NAME=<run>``, after ``make signoff`` on the same ``build/``, collects the
views in ``build/handoff/``. The top's Liberty views and abstract are made there, one corner
to a session, and the rest is copied from the flow, the sign-off and the flat timing of
``make signoff``. It stops on a missing input, and on a layout, database or SDC file whose
checksum differs from the one that the level's sign-off recorded, so that every view comes
from the databases that were signed off. The manifest also carries each level's sign-off
verdict.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``llc_slice/llc_slice.gds``
     - Layout of the slice, with the bank layout merged into each ``llc_bank`` cell
   * - ``llc_slice/llc_slice.lef``
     - Abstract: outline, signal and supply pins, obstructions
   * - ``llc_slice/llc_slice_{slow,typical,fast}.lib``
     - Timing model at SS, TT and FF, written under sign-off's ``shift`` constraints, so
       that every input carries a setup and a hold check (``rst_n`` and ``ring_rst_n`` a
       setup check alone), ``scan_en`` among them. ``func`` differs only by holding the scan
       ports still, which the chip's own ``func`` constraints do by case analysis. The bank's
       views are written the same way, and the hand-off stops if a view lacks a check
   * - ``llc_slice/llc_slice.v``
     - Routed netlist, with ``llc_bank`` as a cell
   * - ``llc_slice/llc_slice_{SS,TT,FF}.spef``
     - Parasitics of the top, extracted by sign-off
   * - ``llc_slice/llc_slice_{func,shift}.sdc``
     - Constraints of each mode, as the timer resolves them at SS
   * - ``llc_bank/...``
     - The same set for the bank partition
   * - ``timing/clock_table.rst``, ``.csv``
     - Clock arrival at every bank instance and the top's registers, SS and FF
   * - ``timing/port_budgets.rst``, ``.csv``
     - Budget, arrival and slack of every port of every bank instance, both modes
   * - ``manifest.txt``
     - Size and SHA-256 of each file, the commit and the run

Note that sign-off extracts parasitics once, with the kit's single rule set, so the three
SPEF files of a level are the same file under three names. The resolved SDC files name
their reference registers (``-reference_pin``) inside the netlist, so they only apply to
the netlist and not to the Liberty views. The flow's own SDC files are Tcl scripts that pick
the mode and measure clock arrival when they are read, and we keep them out of the set.

The hand-off of release 1.1.1 is that of run clean-9 (``make handoff RUN_NAME=clean-9`` on
clean-9's build). It wrote 26 files, its manifest gives PASS as the sign-off verdict of both
levels, the views check passed on both levels' views and the layout check on both GDS files.
The resolved ``llc_slice_func.sdc`` gives ``ring_rst_n`` an input delay of 2,000 ps against
``ring_clk`` and a bound of 4,508.6 ps, which is the ring period plus the mean ``ring_clk``
arrival at the top's registers. The hand-off is not part of ``make signoff``.

Outline and pins
----------------

The die is 866.214 x 345.06 um with its origin at the lower left, and the core is 0.432 to
865.782 um by 0.54 to 344.52 um. The long side runs west to east. The slice routes signals
on M2 to M7 and uses M8 and M9 for its supply mesh only. The abstract obstructs every layer
from M1 to M9 over the whole outline, so the chip cannot route across the slice and must
reach it at its pins.

.. list-table:: Pins of the slice, from the layout of run clean-6
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Placement
   * - West
     - M4
     - 649
     - ``w_wr_data`` at the heights of the banks' command pins, 90.5 to 254.6 um.
       The other west ports and ``ring_in_*`` in the middle channel, 172.4 to 185.5 um
   * - East
     - M4
     - 531
     - ``e_rd_data`` at the heights of the banks' return pins, 90.6 to 254.5 um.
       ``e_rd_valid``, ``e_rd_tag``, ``e_rd_err`` and ``ring_out_*`` at 178.8 to 180.5 um
   * - South
     - M5
     - 25
     - ``clk``, ``rst_n`` and ``scan_en`` at x = 441.6 to 441.8 um, under the clock trunk.
       ``ring_clk``, ``ring_rst_n`` and chains 6 to 9 at x = 41.9 to 42.7 um, under the
       west strip. Chains 4 and 5 at 243.0 um, 2 and 3 at 441.1 um, 0 and 1 at 647.1 um
   * - North
     -
     - 0
     -

The data bus pins on M4 are 0.24 x 0.024 um, the other M4 pins 0.084 x 0.024 um and the M5
pins 0.024 x 0.084 um. Every data bit of the write and read buses sits at the height of the
bank pin that it meets, even bits facing the south row and odd bits the north row, so the
bits along these edges follow the banks' pins and not the bit index. The abstract gives each
position, and the tag pipeline and the mesh stop should place their own pins in the same
order, so that the 512 wires on each side run straight.

The chip's drivers and loads were assumed as a BUFx4 of the kit at every input and 5 fF at
every output.

Supply
------

The slice has one supply, VDD and VSS, fed from a bump array above it. The top grid has M1
and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh under the bumps. The banks bring
their own grid up to M6 straps, which the top's M7 joins from above, and each top SRAM has a
grid of its own from its M4 rails up to M8 straps that land on the mesh.

The bumps are 16 um pads on a 40 um grid, 22 columns by 9 rows, with the first pad centre at
(13.107, 12.530) um from the slice's origin. VDD pads sit where column plus row is even, and
VSS pads where it is odd, 99 of each. The mesh alternates VDD and VSS straps 1.8 um wide
every 3.33 um on both layers (M8 horizontal, M9 vertical), six pairs to a bump pitch, so
that every pad covers two M9 straps of its own net. The static IR drop analysis feeds each
of those straps at three points under the pad (``signoff/llc_slice.sources.toml``), so the
chip's bump array must land on this grid for the drop figures to hold.

Each sampler SRAM sits half-way between a VDD and a VSS bump of the west bump column, so
that it draws on its own straps of both nets (run top-floorplan-ir-1).

The limit of 3% of the supply per rail is shared between the levels, because their drops
add: 1% inside a bank and 2% in the top grid. The analysis counts the fixed SRAM figures given
at the top of this note.

.. list-table:: Static IR drop (run clean-6)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``llc_bank``
     - 1%
     - 0.350% (2.5 mV)
     - 0.350%
     - clean-6
   * - ``llc_slice`` top grid
     - 2%
     - 1.559% (10.9 mV)
     - 1.050% (7.3 mV)
     - clean-6

The sum of the two levels' worst drops is 1.910% on VDD and 1.399% on VSS, inside the 3%
limit (``make physical-ir``), and each level stays inside its own share. The top's worst VDD
drop is at a clock trunk buffer above the ``clk`` port (``bank_clock_545_0``), and the bank's
at its way 1 check SRAM (``u_way1_check``).

Power
-----

Sign-off measures power at TT in ``func`` mode, with the activity of the bench's sustained
workload from a simulation without cell delays, so glitch power is left out. It takes the
bank's power from one instance (``dut.u_bank[0]``) and counts each of the eight banks at it.

.. list-table:: Power on the bench workload, mW
   :header-rows: 1

   * - Level
     - Release 1.0 (clean-3)
     - Release 1.1 (clean-6)
     - Goal of release 1.1
   * - ``llc_bank``
     - 67.6
     - 40.0
     - at most 45
   * - Top's own logic
     - 24.9
     - 13.4
     -
   * - ``llc_slice``, the top and eight banks
     - 565.7
     - 333.2
     - at most 400

In release 1.1 every SRAM clock is gated. Each bank has one clock gate for each way, in front
of that way's five SRAMs, and each of the four top SRAMs has a gate of its own. ``scan_en``
opens every gate, so shift clocks every SRAM as before. The chip sees no difference at the
slice's ports from the gates. They took a bank's SRAM clock pins from 29.6 to 2.3 mW and the
top's from 11.8 to 0.4 mW, as the breakdown below shows (run records power-1.1 and clean-6).

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - Bank, 1.0
     - Bank, 1.1
     - Top's own logic, 1.0
     - Top's own logic, 1.1
   * - Clock network
     - 2.051
     - 1.871
     - 3.617
     - 3.503
   * - SRAM clock pins
     - 29.591
     - 2.280
     - 11.836
     - 0.362
   * - SRAM address, controls and read data
     - 0.171
     - 0.098
     - 0.005
     - 0.003
   * - Registers
     - 1.537
     - 1.517
     - 2.552
     - 2.550
   * - Combinational logic
     - 4.907
     - 4.871
     - 2.306
     - 2.354
   * - Leakage
     - 1.342
     - 1.339
     - 0.582
     - 0.589
   * - Fixed SRAM figure
     - 28.000
     - 28.000
     - 4.000
     - 4.000
   * - Total
     - 67.598
     - 39.976
     - 24.899
     - 13.361

Of a bank's 40.0 mW, 28.0 mW is the fixed SRAM figure, and 1.3 mW of leakage is almost all in
the SRAMs' views. The write data pins of the SRAMs show no power in sign-off's figure, because
the kit's views give their energies on the bus groups, which the timer leaves out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - every bank, the top's core logic and the four SRAMs
   * - ``ring_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - the ring stop and its output register

Every port budget of the slice counts from the mean clock arrival at the top's registers,
not from the ``clk`` port. The chip's tree must therefore deliver ``clk`` at the slice's
port early by that mean, against the clock at the tag pipeline's and the mesh stop's
registers. For example, a west input at SS may arrive 360 ps after the clock edge reaches
the slice's registers, which is 484.4 ps after the edge at the ``clk`` pin (run clean-6).
When the tag pipeline's register that drives the input is clocked at that same moment, its
path to the slice's pin may take 360 ps. The Liberty views time every port from the ``clk``
pin, so this insertion is already in their arcs.

.. list-table:: Mean clock arrival at the top's registers, from the port (sign-off of clean-6)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``ring_clk``
   * - SS
     - 484.4 ps
     - 508.6 ps
   * - TT
     - 399.3 ps
     - 396.8 ps
   * - FF
     - 355.7 ps
     - 335.6 ps

Inside, ``clk`` enters at the middle of the south edge, where a BUFx24 drives one chain of
SLVT BUFx16f for each column of banks and for each strip. Each column's chain ends at a fork
between the clock pins of its two banks. The bank then adds its own insertion, one budget for
all instances (234.1 ps at SS and 135.6 ps at FF, the mean flop insertion in the timing
views of the bank in run clean-6). The top clocks its own flops at the bank pins' arrival
plus that budget, so that the registers on both sides of every bank boundary are close. At SS
it adds up like this (clock table of clean-6):

.. list-table:: How the insertion adds up, SS
   :header-rows: 1

   * - Part
     - Measured
     - Target
   * - Port to the banks' clock pins
     - 245.6 to 272.1 ps
     - 263.9 to 275.6 ps (the flow's estimate after the tree)
   * - Bank pin to its registers, mean
     - 239.8 to 246.5 ps
     - within 20 ps of 234.1 ps
   * - Registers within a bank
     - 60.5 to 60.9 ps
     - at most 80 ps
   * - Port to the top's port registers, mean
     - 485.8 ps (1,458 registers, each counted once)
     -
   * - Top's port registers from their mean
     - 21.3 ps
     - at most 30 ps
   * - Port to the latest flop or SRAM clock pin
     - 565.9 ps (late arrival, ``u_bank[6]/sram_read_way``)
     - at most 595 ps
   * - Registers across a bank boundary
     - 71.5 ps (banks 6 and 7)
     - at most 100 ps

At FF the bank pins see 180.2 to 213.6 ps and the banks add 138.6 to 140.6 ps against their
budget of 135.6 ps. The skew within a bank is 43.8 ps, the top's port registers lie within
17.6 ps of their mean of 354.5 ps, and the largest difference across a boundary is 49.1 ps
(banks 6 and 7). The latest clock pin at FF is an SRAM's (``u_bank[6]/u_way1_data1``), at
414.4 ps. Hold from the return data of banks 0 and 1 into the east merge's read data
registers, which failed at FF in earlier runs, passes in clean-6 with 39.7 ps at
FF (see Port budgets). Sign-off's port-register skew check passes too, with 19.9 ps at SS,
18.5 ps at TT and 18.8 ps at FF against its limit of 45.45 ps. Inside the bank, its own port
registers lie within 17.9 ps of their mean at SS and 14.2 ps at FF (our own check), inside
the specification's 30 ps, and the bank's sign-off reads 17.4 ps at SS. The full table, with
each instance's distance from the budget, is ``timing/clock_table.rst``.

``ring_clk`` serves only the ring stop and needs no balance with ``clk``, since every path
between the two passes a two-stage synchronizer or a handshake with held data.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low,
may be asserted asynchronously, and are synchronized inside by two stages to their own
clock. Each must be held for at least four cycles of its clock. The core reset reaches the
banks through one register for each column of banks, and all columns release at the same
edge.

.. list-table:: Core reset, counting the first ``clk`` edge that samples ``rst_n`` low as 1
   :header-rows: 1

   * - Edge
     - Effect
   * - 3
     - ``w_cmd_ready`` low
   * - 4
     - The top's registers hold their reset values, so every output has its reset value
   * - 5
     - The banks' registers hold their reset values

On release, counting the first ``clk`` edge that samples ``rst_n`` high as edge 1,
``w_cmd_ready`` is high after edge 4, when the top's registers run, and the banks' registers
run from edge 5, so a command taken in the first cycle that it is high reaches its bank at
edge 6. A read in flight may still leave east after edge 3, with correct data. The
chip needs no order between the two resets. A ring reset alone leaves the core and its
registers untouched. A core reset alone answers the frames for this slice as not done while
it lasts, and the core then waits 32 cycles before it carries out a ring access. The tag
pipeline must share ``rst_n``, because a core reset ends every bank borrow in the slice
(``interface.rst``, Borrow and return handshake). Line data and the hint table are never
reset.

Scan
----

The slice has ten chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, with one ``scan_en``.
Shift runs both clocks at 100 MHz with ``scan_en`` high, and the resolved shift SDC gives
every scan port 4 ns of the 10 ns period outside the slice.

.. list-table:: Chains, from the scan shift simulation of clean-6
   :header-rows: 1

   * - Chain
     - Runs through
     - Clock
     - Flops
   * - 0 to 7
     - bank 0 to 7
     - ``clk``
     - 2,389 each
   * - 8
     - the top's ``clk`` flops
     - ``clk``
     - 3,866
   * - 9
     - the ring stop
     - ``ring_clk``
     - 217

A scan flop has only an inverting output, so each chain inverts its data once per flop.
Chains 0 to 7 and 9 have an odd length and deliver a pattern inverted, while chain 8 has an
even length and delivers it as it was loaded. Within chains 8 and 9 the flops that share a
clock gate or clock buffer follow one another, which keeps hold cells off most shift paths,
so the order of their flops must be taken from the routed netlist. The simulation shifted a
pattern through every chain with both resets held low and every other input at 0. The
longest chain takes 3,866 cycles to load, 38.7 us at 100 MHz.

Register ring
-------------

The slice is one stop on the byte-wide register ring: ``ring_in_valid`` and
``ring_in_data`` enter west and ``ring_out_valid`` and ``ring_out_data`` leave east, so the
chip chains the slices' ring ports from one slice's east edge to the next one's west edge.
Frames, hop counts, the register map and what each reset does to a frame are specified in
``interface.rst`` (Register ring, Ring reset and core reset, Registers). Three figures matter
for the chip: a passing frame leaves 15 ring cycles after its first byte arrived, the ring
master must leave at least 24 idle cycles between frames, and ``ring_in_valid`` must be low
at the first three ``ring_clk`` edges that sample ``ring_rst_n`` high (two synchronizer
stages and the idle cycle), since a frame that starts earlier is discarded whole. The ring ports have 2.0 ns of
the 4 ns period outside the slice.

Port budgets
------------

The chip's share of each cycle at the slice's ports, counted from the mean clock arrival at
the top's registers, at SS in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``w_*``
     - 360 ps
     - 360 ps
   * - ``e_*``
     -
     - 450 ps
   * - ``ring_*``
     - 2.0 ns
     - 2.0 ns
   * - scan ports (``shift``)
     - 4.0 ns
     - 4.0 ns

The minimum delay is 0 at every port, so the slice is timed for hold with no delay outside
it, and any delay on the chip's side adds to the hold margin. ``rst_n`` and ``ring_rst_n``
have no hold check. They take the budgets of their clocks' ports (``rst_n`` the ``w_*``
budget against ``clk``, ``ring_rst_n`` the ``ring_*`` budget against ``ring_clk``), and each
reset's path is bounded to one period of its own clock after the launching edge: 909 ps for
``rst_n``, 4 ns for ``ring_rst_n`` in ``func``.

The bank partition is budgeted the same way, as the share of the period that each port
spends outside the bank (``spec.rst``, Clock tree and budgets). ``timing/port_budgets.rst``
lists every bus with its worst margin and slack over the eight instances, and
``timing/port_budgets.csv`` every bit of every instance, with its arrival, outside time,
margin, setup and hold slack at SS and FF.

.. list-table:: Worst bank ports in flat timing, ``func`` (clean-6)
   :header-rows: 1

   * - Port
     - Budget outside
     - Worst margin at SS
     - Worst hold slack at FF
   * - ``cmd_in_valid``
     - 227.2 ps (25%)
     - +19.1 ps (bank 4)
     - +55.9 ps (bank 6)
   * - ``ret_in_valid``
     - 227.2 ps (25%)
     - +19.9 ps (bank 5)
     - +75.6 ps (bank 0)
   * - ``cmd_in_inject``
     - 545.4 ps (60%)
     - +27.7 ps (bank 7)
     - +100.4 ps (bank 6)
   * - ``cmd_in_data``
     - 545.4 ps (60%)
     - +183.8 ps (bank 5)
     - +60.3 ps (bank 1)
   * - ``ret_out_data``
     - 545.4 ps (60%)
     - +39.5 ps (bank 1)
     - +39.7 ps (bank 0)
   * - ``ret_out_fix``
     - 545.4 ps (60%)
     - +189.7 ps (bank 0)
     - +95.4 ps (bank 2)

Every port meets its budget and its hold check. Column 0's valids leave registers in the west
strip, so banks 6 and 7 see a register and a wire at ``cmd_in_valid``, and the flow upsized
those two drivers after the clock tree in clean-6.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Liberty view
   * - SS
     - 0.63 V, 100 C
     - ``slow``
   * - TT
     - 0.70 V, 25 C
     - ``typical``
   * - FF
     - 0.77 V, 0 C
     - ``fast``

Sign-off times setup and hold at all three corners in both modes. The specification sets
its targets at SS, and hold also at FF. Timing uses 5% on-chip variation and 27 ps (setup)
and 10 ps (hold) of clock uncertainty. The kit's SRAMs have a typical view only (0.70 V,
25 C), which every corner uses derated by 10%, and they have no layout, so their cells are
empty in both GDS files. Every timing figure on a path through an SRAM is therefore an
estimate. That covers the bank's setup paths, the SRAM clock pins in the insertion figures
and the clock table, and every Liberty view of both levels. The power and IR drop figures
count the fixed SRAM power above and are estimates too.

Known limits
------------

In run clean-6 the top passed setup (+7.3 ps at SS), hold (+5.8 ps at FF in both modes), slew,
capacitance and static drop in sign-off, and the bank passed with +6.0 ps of setup at SS and
+4.4 ps of hold at FF. Flat timing across both levels passed with +6.0 ps of setup at SS and
+4.1 ps of hold at FF in both modes. The open rows of release 1.1 (``tb/pending``) concern the
bench's mutant scores and the size check of the locked limits, not the layout or its timing.
The margins that clean-6 left are small in places, and the chip should not count on more:

- The worst flat hold paths, +4.1 ps at FF, end at a write data pin of ``u_way1_data1``
  (``wd_in[46]``, worst in bank 2). The worst flat setup path, +6.0 ps at SS, ends
  at a write data pin of ``u_way1_check`` (``wd_in[33]``).
- ``u_bank[4]/cmd_in_valid`` spends 208.2 ps outside the bank at SS against its budget of
  227.2 ps, a margin of 19.1 ps, and ``u_bank[7]/cmd_in_inject[0]`` has 27.7 ps.
- The latest clock pin is reached 565.9 ps after the ``clk`` port at SS, 29.1 ps inside the
  595 ps limit.
- Registers across a bank boundary differ by up to 71.5 ps at SS (banks 6 and 7), against
  the 100 ps of the specification.

Those figures rest on the typical-only SRAM models wherever an SRAM is on the path or is the
clock pin, so they are estimates (see Corners). Note that in run top-route-5 the fast bank
view gave the return data ports of banks 0 and 1 about 25 ps more clock-to-output than the
flat path, so hold figures taken from the bank's Liberty views can be optimistic there.

The abstract gives the supply pins only as the ends of the M8 and M9 straps at the die edge,
and the straps themselves lie under the obstruction. A chip tool that connects the bumps from
the abstract alone will therefore not see the straps under the pads, and needs the bump grid
above.
