LLC data slice with temporal prefetcher: specification
======================================================

``llc_slice`` is the data array of one last-level cache slice of a server processor that
carries 64 slices on its mesh. It holds 16 ways of 256 sets of 64-byte lines (256 KB),
takes one command per cycle from the tag pipeline on its west side and returns one line per
cycle to the mesh stop on its east side, 70.4 GB/s at 1.1 GHz. Up to half of its banks can be
lent to a temporal correlation prefetcher, which stores miss-successor pairs in their ways
and sends prefetch candidates back west. The ports, registers and the outcome of every
conflict are in ``interface.rst``. This document gives the structure, the floorplan, the
clocking and the budgets that follow from them.

The block is built in ASAP7 in two levels. ``llc_bank`` is one hardened bank partition,
used ``NUM_BANKS`` times. ``llc_slice`` is the top level with the prefetcher, the register
ring stop, four SRAMs and the banks.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
   * - Bank partition
     - ``llc_bank``
     - Two ways, each four 256x128 SRAMs for data and one 256x64 for check bits. Command
       and return chain registers, eight SEC-DED (72,64) encoders and decoders, way select,
       the metadata read-modify-write engine.
   * - West input registers
     - top
     - Edge 0 of every command, the write data and the training stream.
   * - East output register
     - top
     - Edge ``4 + C``, merging the north and south return chains.
   * - Hint table
     - top
     - 128x64 SRAM, 16 hints of 4 bits a word, read at edge 1 of every op 2 and 3.
   * - Training unit
     - top
     - Training FIFO and the 256x64 training window.
   * - Lookahead queue, update queue, scheduler
     - top
     - Metadata work, the 16-slot table and the request bus to the banks.
   * - Candidate FIFO
     - top
     - Eight prefetch addresses toward ``w_pf_*``.
   * - Samplers and borrow controller
     - top
     - Two 64x28 SRAMs, the epoch decision and the ``w_bank_*`` handshake.
   * - Ring stop and registers
     - top
     - The ``ring_clk`` frame handling, the handshake into the core and the registers.

``NUM_BANKS`` is 6 or 8, with two rows of equal length, and the RTL refuses any other value
at elaboration. With 7 banks one row would be a stage shorter, and two reads one cycle apart
would reach the east register together. The default is 8. The choice between 6 and 8 is made
from the first synthesis (see Sizes).

Data path
---------

A line command enters the west input register at edge 0 and is steered into the row that
holds its bank. Each bank's command register feeds its own SRAMs and, on its east pins, the
next bank's command register, and a 2-bit hop count tells a bank whether the command is its
own. The read data returns through a second chain of registers in the same direction, so every
read takes the same number of edges whatever its column. Both chains run through the banks
because the 512-bit buses cannot run over them: above a bank the top owns only M7, which is
vertical in ASAP7.

.. list-table:: Read pipeline with four columns
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - West input register (top)
   * - 1 + c
     - Command register of the bank in column c
   * - 2 + c
     - SRAM read, address from the command register
   * - 3 + c
     - Way-selected raw line and eight syndromes registered
   * - 4 + c
     - Corrected line loaded into the return chain
   * - 5 to 7
     - Return register of each later column
   * - 8
     - East output register (top)

The read latency is therefore ``4 + C`` cycles, where ``C = NUM_BANKS / 2`` is the number of
columns: 8 cycles at eight banks against the limit of 8, and 7 at six. Returns leave in the
order of their commands and need no arbitration. A write encodes its line in the cycle after
the command register and writes the five SRAMs of its way at edge ``2 + c``.

Each SRAM access, register to register, has about 909 ps less 27 ps of setup uncertainty.
The SRAM's clock-to-output of 218 ps (240 ps with the 10% derate of a typical-only view)
leaves about 600 ps for the way select and the syndrome trees before the raw line register.

Metadata path
-------------

The prefetcher reaches the banks over a narrow request bus in the middle channel (operation,
line index, tag, successor, priority, error injection and a valid bit per bank), and the
banks answer on a response bus (valid, hit, successor, error) that is ORed in the channel.
A lookup takes these edges:

.. list-table:: Lookup pipeline
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - West input register
   * - 1
     - Hint table read
   * - 2
     - Lookahead queue register
   * - 3
     - Scheduler issue register, driving the request bus
   * - 4
     - Bank request register
   * - 5
     - SRAM read
   * - 6
     - Raw line register
   * - 7
     - Bank response register
   * - 8
     - Top response register, after the OR of the banks
   * - 9
     - Candidate register (``w_pf_addr``)

Without contention the candidate leaves 9 cycles after the command, against the limit of
10. The spare cycle is kept for a register in the middle channel, should either bus miss
its cycle after placement.

A bank writes a line back at request edge plus 4 and reads at request edge plus 1. A bank
therefore takes no operation one or three cycles after one it took, and starts one at most
every second cycle. ``K`` borrowed banks sustain ``K / 2`` operations a cycle, capped at one.
Because of this the borrowable banks sit in the two west columns (see Floorplan), so that the
buses span only about 400 um instead of 720 um, and only those banks are connected to them.
The other banks see an idle request bus.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - Half the 2.2 GHz clock of the DDR5-4400 channels
     - Everything but the ring stop
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - Asynchronous to ``clk``
     - Ring stop and its output register

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is high. Every flop is a scan flop, and large registers are loaded through
integrated clock gates (ICG cells behind ``llc_clock_gate``) whose test enable is
``scan_en``. Each bank has one scan chain, and the top has one chain in each clock domain.

Every SRAM takes its clock through a gate as well, so that a macro sees only the edges of
the cycles in which it may be enabled. The kit's SRAM views charge the same energy for every
clock edge whether the macro is enabled or not, and the clock pins were 44% of a bank's power
before the gates (run record power-1.0). Each way of a bank has one gate in front of its five
SRAMs, and each top SRAM has one of its own. A gate's enable is decoded from registers only.
It never takes the reset port, whose path inside the bank leaves no room for the gate's setup
against its earlier clock. The chip enables are unchanged and still decide every access, so a
gate may open in a cycle that its SRAM then refuses.

.. list-table:: SRAM clock gate enables
   :header-rows: 1

   * - SRAMs
     - Gate enable
   * - Way ``w`` of a bank
     - ``command_execute`` with ``command_way == w``, or the metadata engine's
       ``sram_request`` with ``sram_way == w``
   * - Hint table
     - its chip enable: a ring access or an op 2 or 3 in the west command register
   * - Training window
     - its chip enable: the reset sweep, the write phase or a miss at the FIFO's head
   * - Each sampler
     - the sweep, an access that may be taken (for the metadata sampler the training pair, a
       lookup miss, or any looked-up op while no bank is mapped, since the hint that
       qualifies the lookup is SRAM read data), or a write-back of any kind

In reset no SRAM is enabled, so an edge that a gate passes then does nothing. In ``shift``
mode ``scan_en`` opens every gate, as it does for the register gates.

The only crossings are in the ring stop. Frames are held in the ``ring_clk`` domain and
reach the core by a four-phase request and acknowledge pair, each through a two-stage
synchronizer, with the address and data held stable until the acknowledge is seen. The read
data comes back the same way. The synchronized core reset is also passed to the ring side,
so that a frame for a core in reset is answered as not done.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are each synchronized to their own clock by two stages. The kit's
scan flops have no asynchronous reset, so every flop has a synchronous reset or none. The
synchronized core reset reaches the banks through a pipeline register with one copy for each
column of banks, which drives the column's two banks, and all copies release at the same edge.
``w_cmd_ready`` rises with the top's registers, one edge before the banks' registers run
(``interface.rst``, Clocks, resets and test). Line data and the hint table are never reset. A core reset alone ends borrowing, in the block and in the tag pipeline, which
shares that reset. A ring reset alone leaves the core untouched.

Floorplan
---------

The outline is a rectangle of 2.51:1 with its long side west to east, fixed at RTL freeze:
the die is 866.214 x 345.06 um and the core 0.432 to 865.782 um by 0.54 to 344.52 um. From west
to east it holds a 45 um top strip, four columns of banks in two rows, and a 24 um east strip.
``flow/top/outline.py`` derives it from the routed bank's size, the strips and the channels,
and the top's settings hold the result.

.. list-table:: Outline at eight banks
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Bank
     - 190.08 x 157.95 um
     - (12,640 um2 of SRAMs + about 2,960 um2 of placed cells) / 52%
   * - Channel between columns
     - 12 um
     - Plain channel, at most 12 um
   * - Middle channel
     - 28 um
     - Request and response buses, the ring, the clock trunk, reset registers
   * - West strip
     - 45 um
     - Input registers, prefetcher, ring stop, four top SRAMs
   * - East strip
     - 24 um
     - 522 output nets cross it vertically from both rows
   * - Die
     - 866.214 x 345.06 um
     - 45 + 4 x 190.08 + 3 x 12 + 24 wide, 2 x 157.95 + 28 high, plus a margin of eight
       sites and two rows on each side, rounded up to the site grid

With six banks a bank is about 215 x 140 um and the die about 726 x 292 um, keeping the
ratio near 2.5:1.

Bank ``b`` sits in column ``C - 1 - (b >> 1)``. Even banks are in the north row, placed R0,
and odd banks in the south row, placed MX, so that both logic strips face the middle channel.
The banks that can be borrowed, ``NUM_BANKS - 1`` down to ``NUM_BANKS / 2``, fill the two west
columns next to the prefetcher.

Inside a bank the ten SRAMs form one row along the outer edge. The four 256x128 of way 0,
mirrored, face the four of way 1 in pairs across shared pin channels, so that the way select
sits between its two inputs, and the two 256x64 are stacked in one column. The SRAMs are
oriented with their read data pins toward the logic strip, because the read is the critical
path. Their clock and address pins are then about 84 um further out, which the bank's clock
budget includes. The logic strip along the inner edge carries both chains west to east, and
each feedthrough bit leaves the east edge at the height at which it entered the west edge,
so the crossings of the 12 um channels are straight.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - Top
     - West
     - 649: command, write data, training stream, candidates, borrow handshake, ring input
   * - Top
     - East
     - 531: read return, ring output
   * - Top
     - South
     - 25: clocks, resets, scan
   * - Bank
     - West
     - 1,058: command chain in (535), return chain in (523)
   * - Bank
     - East
     - 1,058: the same chains out
   * - Bank
     - Channel edge
     - 73: metadata buses, clock, reset, scan

Partitions route M1 to M6 with their supply pins on M6. The top routes M1 to M7, and M8 and
M9 carry its power grid, fed from a bump array.

Clock tree and budgets
----------------------

Each bank has one internal insertion budget, held within 20 ps in every instance, and the top
clocks its own flops at the bank pins' arrival plus that budget, so that registers on both
sides of every boundary are within 100 ps. The bank's budget is its mean flop insertion,
measured on its extracted parasitics when its timing views are written, one figure a corner
(``llc_bank_clock_<corner>.txt`` beside the views): 244.9 ps at SS, 178.8 ps at TT and 141.3 ps
at FF for the routed bank of run bank-route-5. The top's clock script balances against it, and the clock
table holds every instance to it.

The ``clk`` port is in the middle of the south edge. A BUFx24 beside it drives one chain of
SLVT BUFx16f for each column of banks and for each strip, a buffer every 100 um, north up
the channel between the middle columns and then along the middle channel. A column's chain
ends at a fork between the clock pins of its two banks, in the middle of their channel edges.
The west strip's chain ends in three taps, one for each third of its clock loads by height,
and the east strip's in one. The tree builder makes only the local trees below the taps,
below the clock gates and for ``ring_clk``. Every top flop sits below one cell: a clock gate
(ICGx2, SLVT) or, for flops that no gate drives, a BUFx4 that serves at most 24 of them, so
that gated and free flops arrive together. The four top SRAMs hang on the register tree at
the flops' mean arrival, as in the bank, each through its own clock gate placed beside it.

Inside the bank each SRAM's clock comes from a copy of its way's gate (ICGx8DC) at the mouth of
its pin channel, at the top of the logic strip, with a triple-width wire on M5 and M6 up the
channel to the clock pin. The copy takes the place of the clock buffer that each SRAM had
before the gates, and is tapped from the register tree where the SRAM's arrival meets the
flops' mean at SS and FF as nearly as the tree's nets allow. The gates thus replace delay that
was already in each SRAM's branch, and the SRAM clock pins keep their arrival. A single gate
for a way's five SRAMs spread them over 68 ps, because the clock pins of the stacked check
SRAMs lie much nearer the strip than the others.

After the tree is built, a script measures the flops below each tap and each column's bank
flops (pin arrival plus budget) at SS, and puts a BUFx4 at the head of any branch that is
more than 15 ps early, until all meet the latest.

.. list-table:: Clock budget
   :header-rows: 1

   * - Item
     - Budget
   * - Top tree, port to the bank pins
     - 268 to 280 ps at SS (run top-route-1, placement estimate)
   * - Bank insertion, pin to flop and SRAM clock pin
     - one budget (the views' figure, 244.9 ps at SS and 141.3 ps at FF in run bank-route-5),
       within 20 ps in every bank
   * - Insertion, port to any flop or SRAM clock pin
     - at most 595 ps
   * - Skew within a partition
     - at most 80 ps
   * - Skew across levels
     - at most 100 ps
   * - Port registers against their mean arrival
     - within 30 ps

Port budgets count from the mean clock arrival at the port registers, which the clock table
gives to the integrator. With that reference the late top flops cost the ports nothing.

.. list-table:: Port budgets (``func``, slow corner)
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

The bank's ports are budgeted as the share of the period spent outside the bank, counted
from the mean clock arrival at its registers. A chain's valid bit enables the receiver's
clock gates, which need 70 ps of setup at SS and are clocked ahead of their
flops, while the sender drives it straight from a register. Its cycle is split the other
way round. The command write bit enables the command data gates together with the valid
bit, and its sender also selects the SRAM write with it, so it moves only 10% of its link
toward the receiver.

.. list-table:: Bank port budgets, share of the period outside the bank
   :header-rows: 1

   * - Ports
     - Inputs
     - Outputs
   * - ``cmd_in_valid``, ``ret_in_valid`` and their outputs
     - 25%
     - 75%
   * - ``cmd_in_write`` and ``cmd_out_write``
     - 50%
     - 70%
   * - Other ``cmd_*`` and ``ret_*`` chain bits
     - 60%
     - 60%
   * - ``md_*`` metadata buses
     - 70%
     - 70%
   * - ``rst_n``
     - 30%
     -
   * - Scan ports
     - 50%
     - 50%


Power and IR drop
-----------------

The static IR drop limit of 3% of the supply per rail is shared between the levels, because
their drops add: 1% inside a bank and 2% in the top grid. The macro power counted is 3 mW per
256x128, 2 mW per 256x64 and 1 mW per top SRAM.

The power goals on the bench workload at 1.1 GHz are at most 45 mW for a bank and 400 mW for
the slice. Sign-off takes a bank's power from ``u_bank[0]`` and counts each bank of the top at
that figure. Every SRAM figure rests on the kit's views, which charge every clock edge the same
whether the macro is enabled or not, so those figures are estimates. The power of each build by
group comes from ``make -f scripts/power.mk power-breakdown`` (run records power-1.0 and
power-1.1).

Error log
---------

Release 1.2 adds the register ``ERR_LOG`` (Interface specification, Error log) as an ECO on
release 1.1's routed top. The banks, the ports and the outline stay those of release 1.1. The
log sits in the CSR block beside ``CNT_DATA_ERR`` and is written at the same edge as that
counter, from the registered event pulse and a registered copy of the read's tag beside it.

The tag reaches the CSR exactly as the error event does. The east merge gets a copy of the
``e_rd_tag`` register, fed from that register's D net, clocked at the same edge as the
``data_err`` register that starts the event and placed beside it. The eight copies then cross
the die over the route and in the cycle that the event's single-cycle path already closes in
release 1.1. The port register's Q net, which has 432 ps to the east port, keeps its load and
its wire, so the east port's timing and budgets are those of release 1.1.

.. list-table:: Error log flops
   :header-rows: 1

   * - Flops
     - Place
     - Count
   * - Tag copy
     - East merge, beside ``data_err``
     - 8
   * - Registered tag
     - CSR, beside the event pulses
     - 8
   * - ``ERR_LOG`` valid, overflow and tag
     - CSR, beside ``CNT_DATA_ERR``
     - 10

That is 26 flops and no port. Every new flop is a scan flop on the ungated ``clk`` leaf that
clocks the register next to it, and it joins the top's ``clk`` chain. A flop on an SRAM's
gated branch would miss events while that SRAM is idle, and one on a ``ring_clk`` leaf would
take the event through an unsynchronized crossing, so the ECO script checks both against the
synthesized netlist's clocks.

Routed timing of the error log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag's paths are judged on the routed ECO database and not from a wire estimate, since
they follow routes that release 1.1 already closes. The slacks below are from run eco-6, one
corner to a timing session with sign-off's ``func`` constraints on the routed parasitics.
Slack at SS is the worst setup slack and slack at FF the worst hold slack. A one-cycle
budget is the 909 ps period less 27 ps of setup uncertainty, and the return chain's is its
share outside the bank (Clock tree and budgets).

.. list-table:: Error log paths, routed (run eco-6)
   :header-rows: 1

   * - Path
     - Start
     - End
     - Budget
     - Slack, SS
     - Slack, FF
   * - Return chain to tag copy
     - ``ret_out_tag`` of banks 0 and 1
     - Tag copy
     - 545 ps (60%)
     - +146.7 ps
     - +123.5 ps
   * - Tag across the die
     - Tag copy
     - Registered tag
     - 882 ps
     - +27.0 ps
     - +326.8 ps
   * - Error event, as in release 1.1
     - ``data_err``
     - Event pulse of ``CNT_DATA_ERR``
     - 882 ps
     - +25.7 ps
     - +348.5 ps
   * - Log write
     - Registered tag and event pulse
     - ``ERR_LOG``
     - 882 ps
     - +561.8 ps
     - +21.4 ps

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized, release 1.0 (clean-3)
     - Placed, release 1.0 (clean-3)
     - Synthesized, release 1.1 (clean-6)
     - Placed, release 1.1 (clean-6)
   * - ``llc_bank``
     - 22,000 cells, 10 SRAMs
     - 19,060 cells
     - 25,800 cells
     - 18,831 cells
     - 25,657 cells
   * - Top logic
     - 16,000 cells, 4 SRAMs
     - 17,862 cells
     - 24,612 cells
     - 18,030 cells
     - 24,709 cells
   * - Slice at eight banks
     - 192,000 cells, 84 SRAMs
     - 170,342 cells
     - 231,012 cells
     - 168,678 cells
     - 229,965 cells

The measured counts are the sign-off figures ``synth_cells`` and ``placed_cells`` of runs
clean-3 and clean-6, and the slice adds eight banks to the top. A placed count takes every
standard cell of the final database except taps and fill, so it includes the clock tree, the
repair and hold buffers and, at the top, the tie cells (1,245 in clean-3). The SRAM clock
gates of release 1.1 are in its counts. Release 1.2 changes only the top logic, by the error
log's 26 flops and their repeaters, and its placed top count is 25,016 cells (run eco-5).

``NUM_BANKS`` is set to 6 or 8, whichever brings the slice nearer 192,000 cells at the first
synthesis, and the bank outline follows that choice.

Verification
------------

A Python reference model (``model/llc_model.py``) defines every output from this
specification. The self-checking SystemVerilog testbench (``tb/``) is written from
``interface.rst`` and does not read the RTL. Two Murphi models check the borrow and return
handshake and the bank's read-modify-write pipeline with the scheduler's same-line rule
(``make model``).

RTL freeze
----------

The RTL is frozen at commit b7951d4, with ``NUM_BANKS`` at 8 and the outline of the Floorplan
section (866.214 x 345.06 um). That commit made the last change that the first routed runs
called for: one bank reset register for each column of banks, after the top at global route
(run top-route-1, built from the RTL before it) missed setup by 70 ps from a single register
to the far banks. A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and the outline does not change.
