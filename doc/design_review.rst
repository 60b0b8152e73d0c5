Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it. A second round of cases came later from a reading of the plan alone. Each row gives
the failing case, its severity, the fix taken (or the reason for none) and the test or run that
covers it. Bench runs are named by their ``+test=`` argument in ``tb/llc_slice_tb.sv``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Port delays counted from an ideal clock at the port put the east data of port
       registers clocked at the bank pins plus the bank budget (about 470 ps) at 594 ps
       against 432 ps, and west inputs need 150 ps of hold delay each.
     - high
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the SDC). Port registers lie within 30 ps of their mean, and
       the clock table gives that arrival to the integrator.
     - ``signoff run`` timing on ``llc_slice`` (sdc, clocks, slack); the clock table
   * - DR-2
     - The command port could not refuse a transfer during or just after reset, so a write
       in the cycle the reset synchronizer released was lost and a later read returned old
       data.
     - high
     - ``w_cmd_ready``, registered, low from the reset's effect until every bank is out of
       reset.
     - bench ``core_reset``: reset in mid-traffic, a command in the first ready cycle, and a
       bench error on any command sent while not ready
   * - DR-3
     - At seven banks the rows differ by one stage, so a read of way 12 at cycle 100 and of
       way 2 at cycle 101 reach the east register together.
     - high
     - ``NUM_BANKS`` is 6 or 8 only, refused otherwise at elaboration. Latency is
       ``4 + C``.
     - bench ``random``: full-rate reads over every way with exact return and latency checks
   * - DR-4
     - A ring reset splits frames: the tail of a frame after the reset is decoded as a header
       that writes a hint word, and the head before it makes the next stop misframe.
     - high
     - Fixed-length frames separated by idle cycles, short runs discarded, nothing accepted
       or forwarded in a ring reset, and nothing decoded after it until an idle cycle.
     - bench ``ring_reset``: reset in mid-frame both ways, no register or hint word change,
       no fragment east
   * - DR-5
     - A read of a missing way (six banks) never returned its tag, and a double error in a
       metadata line gave a false hit that was then written back as good data.
     - medium
     - A missing-way read returns with its tag and ``e_rd_err``. An uncorrectable metadata
       line answers miss, is written back empty and is counted.
     - bench ``ecc`` (data, single and double, in every bank) and ``banks`` (metadata, single
       and double, in every borrowable bank); the missing-way read only in the reference
       model at ``NUM_BANKS`` = 6, since the bench runs eight banks
   * - DR-6
     - One five-cycle read-modify-write per bank gave K/5 operations a cycle against 2 to 5
       operations per miss, so chained lookups were always dropped.
     - high
     - Each bank starts an operation every second cycle, reads and write-backs alternating.
       Only a same-line operation is held. Lookups that miss or hit at position 0 write
       nothing.
     - bench ``meta`` (back-to-back updates to one line); Murphi model ``bank_rmw``
   * - DR-7
     - Priority 0 meant an empty entry, but the reference's four accuracy levels include 0,
       so a level-0 pair was skipped by lookups and evicted by the next insert.
     - medium
     - Tag 0 marks an empty entry (a hashed tag of 0 is stored as 1). All four priority levels
       are stored.
     - bench ``meta`` (a level-0 PC's pair is found); model self-test of the eviction
       order
   * - DR-8
     - The insert hint was read too late to filter lookups, so PCs marked useless still took
       bank slots and sent candidates.
     - medium
     - The hint table is read at edge 1 of every op 2 and 3 and travels with the work. Lookup
       latency is 9 against 10.
     - bench ``meta``: latency measured without contention; a non-inserting PC gives no
       candidate
   * - DR-9
     - Mapping triggers by hash mod K moves 75% of them when K goes from 3 to 4, so every
       borrow throws away most of the table.
     - medium
     - A 16-slot table maps hash slots to borrowed banks, and a borrow or return moves only
       the slots it must.
     - model self-test of the fraction of pairs kept (0.76 at K from 3 to 4); bench ``borrow``
       and ``banks``: the slot map after every step, pairs in unmoved slots hit across a
       borrow or return
   * - DR-10
     - A 12 um east strip cannot hold the north and south merge: 522 nets cross it vertically
       on about 550 tracks, with the column 3 hold repair on top.
     - medium
     - East strip of 24 um, die about 865 x 344 um.
     - top global route with no overflow in the east strip; ``scripts/check_floorplan.py``
   * - DR-11
     - Six banks in the eight-bank outline give a 651 x 344 um die (1.9:1).
     - medium
     - The bank outline follows the count: 190 x 158 um at eight, 215 x 140 um at six.
     - ``scripts/check_floorplan.py`` (aspect ratio, utilization, channel widths)
   * - DR-12
     - The SRAM clock and address pins sit at the far end of the pin edge, so with the read
       data toward the logic strip the clock travels 84 um further.
     - medium
     - The orientation keeps the read data at the logic strip, and the bank clock budget
       includes the extra reach.
     - bank clock table: every SRAM clock pin within the budget and 20 ps

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - A one-cycle acknowledge can start a second flush: the tag pipeline is idle again in
       the cycle after its acknowledge and still sees the request. If that flush ends after
       the block has moved on to the next bank, its acknowledge is taken for the next bank,
       which is then cleared before its dirty lines are written back.
     - high
     - The tag pipeline takes a request only after it has seen ``w_bank_req`` low since its
       last acknowledge, and the block holds the request low for at least two cycles
       between requests.
     - Murphi model ``borrow_return`` (with the rule switched off it finds the case); bench
       ``borrow`` checks the request timing around each acknowledge
   * - DR-14
     - The request and response buses each span about 720 um, estimated at 730 to 810 ps,
       and fail together, but the lookup limit leaves room for only one extra register.
     - high
     - The borrowable (highest-numbered) banks sit in the two west columns and only they are
       connected to the buses, which then span about 400 um and need no register.
     - top placement timing of the request and response buses; bench ``meta`` latency
   * - DR-15
     - A core reset while the ring handshake's acknowledge is on its way back clears the
       core side, which then sees the request still high and performs the write again after
       the reset.
     - high
     - A core reset cancels a ring request. The core performs a request only after it has
       seen the request low since its reset, and answers a request that is already high as
       not done. The ring side drops a request when it sees the core in reset.
     - bench ``core_reset``: short core resets at several phases of a register write

Third round
-----------

These cases came from a reading of the requirements and the plan alone, against a description
of two changes made for the closure: the top's clock tree (clock gates driving their flops
directly, separate taps for gates and free flops, pads chosen by the larger miss at SS or FF,
and the bank budget taken from the bank's extracted mean flop insertion) and the top's power
grid (a dense M8/M9 mesh, M7 every 5.4 um, and a macro grid over the top SRAMs). The figures in
the failing cases are the reviewer's estimates. The runs named below were first top-route-3, which was cut off in
its detailed route before sign-off (see its record), and are now top-route-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - From FF to SS the bank flops slow by about 167 ps and the top's by 129 ps, so no pad
       count meets both corners: balanced by the larger miss, the top is 12 to 23 ps early
       at SS and 17 to 25 ps late at FF, and hold across the boundary loses about 20 ps.
     - high
     - None yet. Pads remove the miss at one corner only; the top's leaf stages would have
       to scale like the bank's tree. Hold repair covers the loss, and its share of the
       cell area is measured.
     - sign-off hold at FF and the hold-buffer share of run top-route-4; the clock table's
       skew across levels at SS and FF
   * - DR-17
     - Early top flops at SS cost the metadata response bus up to 23 ps of setup, against
       the plan's 730 to 810 ps estimate for it.
     - medium
     - None; the bus is timed at sign-off and by flat timing.
     - sign-off setup at SS and flat timing of run top-route-4
   * - DR-18
     - A split clock gate copy that lost its scan enable would shift wrongly, and the split
       comes after the netlist that equivalence reads.
     - medium
     - The split connects every input of the original gate (CLK, ENA, SE) to each copy.
     - the scan shift simulation and gate-level simulation on the routed netlist (``make
       signoff``)
   * - DR-19
     - A budget taken from the bank's own flop mean leaves out its SRAM clock pins and can
       no longer miss the 20 ps rule in its own bank.
     - medium
     - The clock table counts the SRAM clock pins in each bank's insertion and skew, and
       checks every instance against the bank's figure (``clock-table-sram-fails`` shows
       it stops without them).
     - the clock table of ``make signoff``
   * - DR-20
     - Port registers within 30 ps of their mean allow 60 ps of spread against the 45.5 ps
       limit.
     - medium
     - None; sign-off's port-skew check reads the limit itself.
     - sign-off clocks (port_skew) of run top-route-4
   * - DR-21
     - A later repair could put buffers back between a clock gate and its flops.
     - low
     - None; clock nets are not buffered by the later repairs, and sign-off checks clock
       slew.
     - sign-off electrical (clock slew) of run top-route-4
   * - DR-22
     - The floorplan IR check draws current only in the macros; the cells add perhaps 5 to
       7 mW a bank.
     - medium
     - None; the floorplan check is a comparison of grids, and sign-off's IR check with every
       cell decides.
     - sign-off ir of run top-route-4
   * - DR-23
     - The SRAM drop scales with the current that each SRAM is given.
     - medium
     - The floorplan check gives each top SRAM the 4.09 mW that sign-off's IR check assigns
       it in run top-route-2, so both checks count the same current.
     - sign-off ir of run top-route-4
   * - DR-24
     - The dense grid over the top SRAMs takes M5 to M7 over them, against west pin
       crossings and access to their M4 pins.
     - medium
     - None yet; the SRAMs' pins face east into the strip and no chain crosses the SRAM
       column.
     - global and detailed route of run top-route-4
   * - DR-25
     - M8 over the top SRAMs comes both from their grid and from the mesh.
     - low
     - pdngen cuts the mesh's straps inside the SRAMs' grid region; drc judges the result.
     - sign-off drc of run top-route-4

Fourth round
------------

These cases came from a reading of the requirements and the plan alone, against a description
of one floorplan change: the two sampler SRAMs, which stood together just below the west
column's chain pin band, now each sit half-way between a VDD and a VSS bump of the west bump
column (run top-floorplan-ir-1). The figures are the reviewer's estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The slice is not a whole number of bump pitches, so a chip-wide bump lattice would
       land on each of the 64 slices at a different phase, and a sampler could then sit on a
       bump of one net and 40 um from the other.
     - high
     - The integration notes give the bump lattice, its phase from the slice's origin and
       its parity, and say that the chip's bumps must land on it for the drop figures to
       hold. No drop analysis at other phases has been run.
     - ``doc/integration.rst`` (supply); sign-off ir of run top-route-4
   * - DR-27
     - The floorplan check draws current only in the macros, at sign-off's figures of run
       top-route-2, and leaves out the top's own cells, most of them in the west strip.
     - medium
     - None; the floorplan check compares grids, and sign-off's IR check, with every cell at
       the workload's power and the specification's added SRAM power, decides.
     - sign-off ir of run top-route-4
   * - DR-28
     - The placement script derives the bump rows again rather than reading the bump file,
       and its guard only keeps a sampler inside the core.
     - low
     - None; both scripts derive the lattice from the same pitch and die height, and the
       outline is fixed.
     - ``make top-floorplan-ir`` on each new floorplan
   * - DR-29
     - The two sampler origins are 39.98 um apart, so one sampler's M4 pins could sit off
       the track grid.
     - medium
     - None; ``place_macro`` snaps each macro onto the track grid, as for the banks.
     - detailed route of run top-route-4
   * - DR-30
     - Floorplan drop figures could be taken for sign-off figures.
     - medium
     - The run record names them floorplan estimates; the integration notes quote sign-off's
       figures only.
     - ``runs/top-floorplan-ir-1.rst``; sign-off ir of run top-route-4
   * - DR-31
     - The metadata sampler now sits about 140 um further from the middle channel, which
       lengthens its paths to the lookup logic.
     - low
     - None yet; the sampler paths are not on the latency-bound lookup path.
     - sign-off setup at SS of run top-route-4
   * - DR-32
     - Row pieces or west ports west of a sampler would be reachable only around it.
     - low
     - None; the west ports stand in the middle band only, and the rows end 1 um from each
       macro.
     - global route and detailed placement of run top-route-4

Fifth round
-----------

These cases came from a reading of the requirements, the plan and one RTL change: each bank
column's reset copy is now two registers fed from the core reset synchronizer's output rather
than one register behind ``core_rst_n`` (run top-route-5). The reviewer also synthesized the
reset controller alone and simulated the old and new controllers side by side for 4,000
cycles with random resets, and found no difference at any output.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - The release or assertion cycle of a reset could move: core logic at T+1, the banks and
       ``w_cmd_ready`` at T+2 and the east strip at T+3 after the synchronizer releases.
     - low
     - None; the first register of each copy takes the value of ``core_rst_n`` at the same
       edge.
     - bench ``core_reset``; sign-off bench, equivalence and gate-level simulation of run
       top-route-5
   * - DR-34
     - ``column_copy[c]`` has the same input as ``core_rst_n``, so synthesis could merge them
       and bring back the old structure.
     - medium
     - ``keep`` on ``core_rst_n`` and on both registers of each copy (without it, synthesis
       merged one copy into ``core_rst_n``).
     - count of four ``column_copy`` and four ``bank_rst_n`` registers in the synthesized
       netlist of run top-route-5
   * - DR-35
     - Only the second register of each copy is fixed beside its banks, so the first could
       be placed at either end of the 300 um run and leave it in one cycle.
     - medium
     - The first registers are fixed beside the synchronizer (``flow/top/anchors.tcl``), so
       each column's run is a two-pin net from there to its second register. Placed freely
       in run top-route-5's second try, they sat beside their banks and the east copy's
       input took 828 ps at placement.
     - global-route setup repair and sign-off setup of run top-route-5
   * - DR-36
     - The synchronizer's second stage now drives all four copies, so the placer could pull
       it away from the first stage and shorten the time left for it to settle.
     - medium
     - None; it already drove the east copy and ``core_rst_n``, and both stages stay beside
       the ``rst_n`` pin in the middle channel.
     - distance between the two stages after placement, and sign-off crossings, of run
       top-route-5

Sixth round
-----------

These cases came from a reading of the requirements, the plan and three later changes:
column 0's valids registered from the port fields, an inverter of its own for the bank
reset copies, and a cap on clock pads at the SS target (run top-route-5). The reviewer
compared the old and new west registers with a SAT check from any state, at four and at
three columns, and in a four-state simulation of 200,000 cycles, and found no difference at
any output from the second cycle on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The registered valids could differ from the decoded ones at reset, with ``cmd_ready``
       low, for a way that does not exist, or with an error injection armed.
     - low
     - None; every register of both versions is loaded each cycle from the same fields.
     - bench ``core_reset``, ``banks``, ``ecc`` and ``random``; sign-off equivalence of run
       top-route-5
   * - DR-38
     - The two new registers capture west ports, so the port-register window applies to
       them, and their hold into banks 6 and 7 is now a register and a wire.
     - low
     - None; ``cmd_in_data`` has the same structure and kept 36 ps of hold at FF.
     - clock table and port timing of run top-route-5
   * - DR-39
     - With the pad cap the middle columns end about 15 ps before the target at SS and 24 ps
       at FF, which takes that much hold from the return chain of banks 2 and 3 into banks 0
       and 1 and setup from banks 6 and 7 into 4 and 5.
     - medium
     - None in this run; the least hold slack on those ports was 56.2 ps at FF in run
       top-route-4. A pad of half the delay would close the gap.
     - port timing at SS and FF of run top-route-5
   * - DR-40
     - The cap judges the columns' mean arrival with a nominal pad delay, while the limit
       binds the latest flop; four pads gave 10.8 ps where 9.2 ps was predicted.
     - low
     - None; the clock table judges the latest flop of every bank against the limit.
     - clock table of run top-route-5
   * - DR-41
     - The new inverter and the copies' first registers are placed freely, leaving a net of
       about 600 um with four loads to placement and repair.
     - low
     - The first registers are fixed beside the synchronizer (see DR-35), so the new
       inverter's net spans a few um.
     - setup at ``u_reset_ctrl.column_copy*`` after the tree and at global route of run
       top-route-5

Seventh round
-------------

These cases came from a reading of the requirements, the plan and one change to the top's flow
for run top-route-6: the east merge's gated taps clocked ahead of the common target, the clock
trunks spread over six lanes, a flow-only early derate on the bank partitions' clock-to-output
arcs, hold cells made smaller after global route, and larger setup and slew margins. The
figures are the reviewer's estimates from the reports, logs and databases of run top-route-5.
The reviewer also confirmed in a small timer session on one ASAP7 buffer that a derate set on a
library cell replaces the global derate rather than multiplying it. The change was reviewed
before the run; the fixes taken after the review are named in each row, and the run used them.
The hold-cell pass of DR-48 to DR-50 stopped the run's first try at global route: its cell
swaps left the parasitics estimator inconsistent, and the design repair after it ended with
EST-0104. The pass was taken out and the run went on from global route without it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-42
     - The lead moves only the data registers of the east port. ``e_rd_valid``, ``e_rd_tag``
       and ``e_rd_err`` hang on the east flops tap and stay at the common target. With pads of
       24 ps at SS and 14.6 ps at FF, the gated taps of run top-route-5's tree before pads
       (421 to 430 ps at SS and 317 to 325 ps at FF, against targets of 520.7 and 361.8 ps)
       get two pads fewer, which puts them 43 to 51 ps ahead at SS but only 8 to 16 ps ahead
       at FF, not 40 and 25 ps. On top-route-5's extracted arrivals, the 512 data registers moved 48 ps earlier
       leave the port registers within 29.3 ps of their mean at SS, 0.7 ps inside the
       specification's 30 ps, with the free east registers now at the late end. A move of 24
       to 28 ps would give 23 to 25 ps.
     - medium
     - One pad fewer instead of two: the gated taps now aim 20 ps ahead at SS and 12 ps at
       FF, which centres the window at about 24.6 ps on the same arrivals and leaves about
       15 ps more of the FF hold to the derated repair (DR-46). The insertion limit is not
       touched, since only early branches move.
     - clock table of run top-route-6 (port registers against their mean at SS and FF);
       sign-off clocks (port_skew); the tree's lines FLW-0072 and FLW-0073
   * - DR-43
     - The SDC's reference register is the one nearest the mean of all 3,866 top flops, so
       the lead moves it about 6.4 ps earlier at SS and 3.9 ps at FF. Each west input then
       loses about 4 ps of hold at FF. The east data outputs, launched 29.2 ps earlier at FF,
       lose about 25 ps of output hold, and banks 0 and 1 lose 48 ps of output budget on
       ``ret_out_data`` at SS.
     - low
     - None; the least output hold at FF in run top-route-5 was 42.5 ps (at
       ``w_bank_id[2]``), so the data outputs keep at least 17 ps. Their output setup grows
       from 212 ps to about 254 ps at SS, and the ``ret_out_data`` budget margins go from
       242 ps to about 194 ps. The 4 ps of input hold is counted in DR-50.
     - sign-off output_hold and output_setup at SS and FF, and port timing at SS, of run
       top-route-6
   * - DR-44
     - Chain 8 crosses the east merge, and in run top-route-5 four of its links go from a data
       register to one that is not led (three to ``e_rd_tag`` bits and one to the east reset
       register). Each has one HB4 and loses about 29 ps of hold at FF. The other way round,
       the east reset register's synchronous reset to the 512 data registers and
       ``e_rd_valid`` into the data gate's enable lose 48 ps of setup at SS.
     - low
     - None; the flow leaves the scan ports free, so its hold repair sees the four links, and
       the 508 links between data registers keep their skew. The reset and enable paths stay
       within the east strip and are estimated at several hundred ps of setup slack.
     - sign-off hold at FF in shift mode and flat timing (shift, FF); sign-off setup at SS,
       of run top-route-6
   * - DR-45
     - The clk pin is at x 441.6 um, and the rows of its column channel run from 438.6 to
       448.6 um, since ``u_bank[3]`` starts at 449.6 um with a 1 um halo. Lanes 3 to 5
       (450.6 to 456.6 um) put the first trunk buffer of six clk chains inside ``u_bank[3]``,
       at 64 to 86 um up (the trunks to the columns at x 747, 545 and 343, and strays 1 to 3),
       and lane 2 overhangs the row end by 0.2 um. The lane count runs on through ring_clk,
       whose two chains get lanes 1 and 2 (44.9 and 47.9 um) against ``u_bank[7]`` at
       45.5 um. Detailed placement moves each of them to the nearest row, so seven first
       buffers end in one 1.2 um column at about x 447.4 um, and lane 0 still holds three
       chains. The latest branches get no later, since the column at x 141 keeps lane 0 and
       the column at x 747, which holds the latest sink, is 9 um shorter.
     - medium
     - Lanes are counted per port, and no lane moves a chain sideways: each lane only brings
       the chain's first buffer 6 um nearer the port along the channel's rows, so ring_clk's
       two chains stay in the west strip and no first buffer is placed inside a bank.
     - sign-off ir (VDD at the first trunk buffers) and the own IR shares of run top-route-6;
       the trunk buffers' places in its database
   * - DR-46
     - OpenSTA takes a derate set on a library cell in place of the global one, which the
       SRAM lines already rely on (0.90 being twice the 5%). The bank arcs therefore count
       0.75 in the flow against 0.95 at sign-off, 20% and not 25%. On
       ``u_bank[0]/ret_out_data[141]`` at FF (225.6 ps before derating) that is 45.1 ps, not
       56 ps, against the 50.6 ps between the flow (+10 ps) and flat timing (-40.6 ps) in run
       top-route-5. Hold repair to the flow's 10 ps margin then leaves the return paths at
       about +5 ps in flat timing at FF rather than the intended +15 ps.
     - medium
     - The derate is now 0.70, which takes 56.4 ps from that arc, and the comment says that
       it stands in place of the 0.95.
     - flat timing hold at FF in both modes and port timing at FF (``ret_out_data`` of banks
       0 and 1) of run top-route-6; sign-off hold at FF
   * - DR-47
     - The derate reaches every arc of the bank, not only the return data. In run
       top-route-5's flat timing at FF the next closest bank outputs were ``ret_out_valid``
       (44.9 ps) and ``ret_out_tag`` (46.1 ps) into the east registers that are not led,
       ``md_rsp_succ`` (54.5 ps), ``ret_out_data`` of banks 2 and 3 into banks 0 and 1
       (55.5 ps), ``cmd_out_write`` (61.0 ps) and ``scan_out`` (96.9 ps in shift), so the
       comment's 50 ps does not hold for every output. At SS the derate takes about 76 ps
       of a 380 ps arc. Outside the flow, the hand-off Liberty session and the own placement
       timing runs read the SDC without a mode.
     - low
     - The comment now leaves out the return ports of banks 0 and 1 from its 50 ps. With the
       0.70 derate, about 56 ps at FF, each of the others keeps 10 ps or more in the flow even
       without the views' 27 ps of optimism, and the two east ports keep about 50 ps with it.
       At SS every bank output but the led return data had 131 ps or more. Sign-off, flat
       timing, the bank budgets and the hand-off constraints set the mode and read no derate,
       and write_timing_model writes one late table per arc, as the bank's views show, so the
       hand-off Liberty does not change.
     - port timing (hold at every bank port) and flat timing hold at SS and FF of run
       top-route-6; the hold repair's endpoints in its global route log
   * - DR-48
     - Making a hold cell smaller could break a path that runs through a second hold cell, a
       path that binds at the other corner, or a slew or capacitance limit.
     - low
     - The pass reviewed swapped and timed one cell at a time, which took over eight minutes
       on run top-route-5's database; it now works in one batch. Hold cells joined by a net
       form a group with one budget, the group's least slack over both corners less the
       margin plus 10 ps, and the cut of each smaller cell at FF is taken from that budget, so
       two cells on one path share it. After all swaps the design is timed once, and every
       group under the margin plus 5 ps at either corner (where SS binds, whose cut is about
       twice FF's) gets its cells back. HB1 to HB4 share the 23.04 fF capacitance limit, and
       HB1 has the faster output slew (16.5 ps against 22.4 ps at FF with 1.5 fF).
     - FLW-0082 and sign-off electrical (slew, capacitance) of run top-route-6; sign-off hold
       at SS and FF
   * - DR-49
     - The cells are cut to between 15 and 20 ps of hold on the global route's estimate, and
       nothing repairs hold after that. Design repair at the new 35% slew margin, incremental routing and
       detailed placement follow in the same step, and the new ``report_worst_slack -min``
       only reports. The surplus that goes had covered the estimate's error, which was 24 ps
       on the east merge in run top-route-5 (+10 ps in the flow, -13.6 ps at sign-off). The
       design repair may also buffer the 134 um bank outputs into the east merge, the paths
       with the least hold, after their hold cells are set.
     - medium
     - The pass keeps 10 ps over the margin as budget and puts back a group under 5 ps over
       it, so 15 to 20 ps stay for the estimate's error; the return data is covered by the
       derate (DR-46). A hold repair (``repair_timing -hold``) after the design repair at the
       end of the step, which would leave every cell above the margin alone, is not made.
     - ``report_worst_slack -min`` at the end of global route, sign-off hold at SS and FF,
       and flat timing hold, of run top-route-6
   * - DR-50
     - The hold-buffer share was 8.18% (283.0 of 3,460.4 um2), so at least 6.2 um2 must go.
       HB1 to HB4 give 19.4, 27.1, 35.2 and 43.9 ps at FF (RVT, 1.5 fF) for 0.058, 0.073,
       0.087 and 0.102 um2. The west write data inputs had +33.2 ps of hold at FF on the
       routed database (the comment's 33 ps over the margin would be 43 ps). With a budget of
       the margin plus 10 ps, only an HB3 fits there, which saves 7.5 um2 over 512 inputs and
       leaves the share near 7.96% before any new cell on the return data.
     - medium
     - The comment now gives the slack as 33 ps at FF, 23 ps over the margin. The saving is
       measured in this run; a trial on run top-route-5's global-route database with
       placement estimates made 917 of 2,772 cells smaller and saved 31.3 um2.
     - FLW-0082 in the global route log and the physical targets (hold-buffer share) of run
       top-route-6
   * - DR-51
     - In run top-route-5 the slew at the east merge gate 134 um from a bank 1 output was
       345 ps at sign-off where the estimate had at most 224 ps, a ratio of 1.54. A 35%
       margin aims at 208 ps, and 208 ps times 1.54 is 320 ps, the limit itself, so a net
       just under the new aim with the same ratio ends at the limit. The driver is the bank's
       output, which the top cannot size.
     - low
     - None in this run; nets estimated above 208 ps are now buffered. The proposed fix, not
       made here, is a buffer at each return pin of banks 0 and 1 in the top, as run
       top-route-5's record suggests.
     - sign-off electrical (slew at SS) of run top-route-6

Eighth round
------------

These cases came from a reading of the requirements, the plan and one change to the order of
the top's scan chains. Once the clock leaves stand, in the clock tree preparation after the
free flops' group buffers of clk and ring_clk are made and before the trunks and the tree,
``scan_order::restitch`` walks chains 8 and 9 from their heads, takes the leaves (the clock
gate or group buffer that drives each flop) in the order of the location sweep, and stitches
the flops of each leaf in a row. The change was tried in a variant of its own on run
top-route-6's placement, through the clock tree step and global route, and the main run does
not have it. Chain 8 has 3,866 flops in 246 leaves and changed leaf 1,802 times before and
245 after. Chain 9 has 217 flops in 22 leaves, with 71 changes before and 21 after. The
tree's hold repair left 2,081 hold cells (212.4 um2, 6.3% of the cell area) instead of 3,100
(316.4 um2, 9.2%). At global route there were 2,300 hold cells (234.0 um2, 6.78% against the
specification's 8%), and the flow's estimate gave +9.8 ps of hold and -2.8 ps of setup, the
latter at ``u_csr.event_pulse[1]``, an endpoint that the flow's constraints time and
sign-off's do not. The scan shift simulation passed all ten chains on that database, with
3,866 flops and parity 0 on chain 8 and 217 flops and parity 1 on chain 9, the same lengths
and inversion counts as before. The other figures below are read from the trial's logs beside
the main run's. Note that the trial called the restitch at the end of the preparation step,
after the trunks and detailed placement, and ran on 4 threads where the main run used 12. The
reviewer also checked in a small OpenROAD session how database objects print in Tcl and which
slot a new object takes (DR-52). No other check was run for this review. The fixes taken
after the review are named in the rows; the restitch is called at the end of the preparation
step, after the trunks, as in the trial.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-52
     - The restitch removes the buffers left without a load in the order that ``lsort
       -unique`` gives their nets' Tcl handles. A handle spells the object's address from its
       lowest byte up, and the address changes with every process, so the order of removal
       changes from run to run. The database gives a new object the slot of the last one
       destroyed, so the trunk buffers made next in the step, and the builder's and the
       repairs' cells after them, take those slots in a different order each time. Tools that
       walk instances or nets in slot order, such as detailed placement, repair and global
       route, can then build a different database from the same inputs on the same thread
       count. The trial
       removed 89 cells (21,765 against 21,854 after the same tree), so the case is real.
     - medium
     - The old nets are now kept by name in stitching order, with a dict to skip repeats, and
       each is looked up again before its buffers are removed.
     - two builds of the clock tree step from one placement on the flow's thread count,
       compared by the database checksum in the step's log (not yet a check of the project)
   * - DR-53
     - The flow keeps a stage's results while the hash of its inputs is unchanged, and the
       inputs of the top's clock tree step are ``clock_tree.tcl``, ``stage_report.tcl``,
       ``pre_cts.tcl`` and ``post_cts.tcl``. A new script that ``pre_cts.tcl`` sources is not
       among them, so a later edit of the restitch alone leaves the old clock tree database
       and every stage after it in place, and a full run would sign off chains stitched by
       the earlier script.
     - medium
     - ``flow/top/scan_order.tcl`` is listed with the top's stage 4 inputs in
       ``scripts/flow_stamps.py``.
     - the stage lists in ``scripts/flow_stamps.py``; the FLW-0095 lines in the clock tree
       log of the next full run
   * - DR-54
     - The walk follows a chain through BUF and HB cells only and ends at the first net on
       which it finds no SI. If any other cell stood on a link, the walk would stop there, the
       restitch would stitch only the flops before it and join ``scan_out_N_buffer`` to them,
       and the rest would hang from the old net. FLW-0094 compares a second walk from the same
       head with the first, so it agrees, and the step goes on. Likewise a flop whose clock
       net has no driving cell gets an empty leaf name, and all such flops would be put in one
       group wherever they stand. Only placement's design repair, which adds buffers, runs
       between the stitching and this step, so the walk is right on the present flow.
     - medium
     - The walk now must end at ``scan_out_N_buffer`` (FLW-0090, seen to stop the step on
       run top-route-6's tree database with one SI taken off its net), a flop without a leaf
       stops the step (FLW-0096), and the walk after stitching must find the same number of
       flops (FLW-0094).
     - the scan shift simulation of the next full run (every flop on one chain, each chain
       ending at its own ``scan_out``), which the trial passed on its global-route database
   * - DR-55
     - A new order could move a chain's ends away from its ports. A new head flop would no
       longer sit behind the head delay buffer that cured the 9.6 ps shift hold miss at
       ``scan_in[9]`` in run top-route-4, and a new tail could lengthen the link to
       ``scan_out``.
     - low
     - None; the first flop of the sweep leads the first leaf, so the head flop and both
       buffers at ``scan_in`` stay as they were. The tail is the last flop of the leaf that the
       sweep reaches last, in the upper half of the west strip like the old tail, and the
       output buffer stays at its port. A buffer that placement's repair had put between the
       head delay buffer and the first flop would be removed, since the first SI is joined to
       ``scan_chain_N_in`` itself, and the tree's hold repair then sees the head link as it is.
     - the scan shift simulation; sign-off hold in shift mode at FF at ``scan_in[8]`` and
       ``scan_in[9]``, of the next full run
   * - DR-56
     - Each SI now hangs on the root net of its new predecessor's QN, a functional net, and the
       buffers that placement's repair had put on the old links are gone. A leaf spans at most
       60 um each way, so a link inside one is at most about 120 um (about 19 fF at the fitted
       0.16 fF/um, against 46 fF allowed at an SDFHx1 output). The long links are the jumps
       between leaves and each chain's two crossings between the strips, as before. In the
       trial the placement wire length after the tree grew from 386,186 to 390,520 um and
       global route's from 483,758 to 487,987 um. The tree's design repair found 178 slew and
       8 capacitance violations (164 and 2 in the main run) and inserted 146 buffers (30).
       Setup was -0.9 ps after the tree against +2.2 ps, and -2.8 ps at global route against
       +4.5 ps, both at ``u_csr.event_pulse[1]``.
     - low
     - None; the design repairs after the tree and after global route buffer the new links
       before any timing is judged, global route had no overflow, and the worst setup
       endpoint is one that sign-off does not time. The flow times chain 8's links at the core
       period of 909 ps, a tenth of the shift period, and chain 9's at the ring's 4 ns, so the
       100 MHz shift keeps a wide margin.
     - sign-off electrical (slew and capacitance at SS) and sign-off setup at SS in ``func``;
       global route overflow, of the next full run
   * - DR-57
     - Within a leaf, launch and capture share the clock path down to the leaf's driver and
       differ only along the leaf net, so a link holds on the clock-to-output of about 30 ps
       at FF against the SI hold time and the 10 ps uncertainty, and many links still need a
       hold cell (the trial's tree repair found 1,370 hold endpoints against 2,441 in the main
       run). The 266 links that still change leaf keep the old exposure. The largest is chain
       9's crossing into the east ring leaves, which the trial's tree clocked up to 402.2 ps at
       FF against 343.8 ps for the earliest ring flop, as in the main run, so the link's 800 um
       or so of wire and buffers must cover as much as 58 ps.
     - low
     - None; the flow leaves the scan ports free, so its hold repair at both corners sees
       every link in the new order, and the hold cells came to 6.78% at global route against
       the specification's 8%.
     - sign-off hold in shift mode at SS and FF and flat timing hold (shift, FF) of the next
       full run; the physical targets (hold-buffer share)
   * - DR-58
     - The restitch could change function or join the two clocks: an SI joined to a flop of
       the other clock, a removed buffer that also fed a functional load, or a synchronizer
       first stage left at a chain's end, whose output would then reach a port.
     - low
     - None; each chain keeps its own flops, which the stitching after placement took by
       their clock port, and the leaf is the cell that drives a flop's clock pin, so no link
       joins clk and ring_clk. A buffer is removed only when its output has no load at all,
       and the removal goes back only while the net behind it is left empty. The ``*stage1*``
       rule is applied again after the leaf order and matches all five first stages in the
       netlist (``sync_stage1`` and ``reset_stage1``). With ``scan_en`` and ``scan_in`` held
       at 0 the function is unchanged. The reason given for the inserted scan ports in the
       top's sign-off configuration now names the clock tree step too.
     - sign-off equivalence and crossings of the next full run
   * - DR-59
     - The integration notes (Scan) give ten chains with their lengths and ports, and say that
       every chain inverts its data an odd number of times. The change keeps the count, the
       lengths (2,389 in each bank, 3,866 and 217), the ports and the parities, but chain 8
       has 3,866 flops with QN only, so it inverts an even number of times and a pattern
       leaves it as it entered (parity 0 in the trial's simulation, as before the change). The
       order of the flops in chains 8 and 9 changes, and the hand-off carries it only in the
       routed netlist.
     - low
     - The integration notes now say that chain 8 delivers a pattern as it was loaded, and
       that the order of chains 8 and 9 follows the clock leaves. Test patterns must take the
       chain order from the netlist of the run that is handed off.
     - the scan shift simulation of the next full run (length and parity of every chain),
       from which the notes' chain table is taken

Ninth round
-----------

These cases came from a reading of the requirements, the plan and one change to the top's
clock tree step. The east merge's gated taps no longer aim 20 ps (SS) and 12 ps (FF) ahead of
the common balancing target, so they are expected to take one clock pad more than in run
clean-1. The figures are estimates from the records of runs clean-1, top-route-5 and
top-route-6, the messages of commits 083d535 and 64ff471, the tap arrivals of run top-route-5
given in DR-42, and ``post_cts.tcl``, ``pre_cts.tcl``, ``llc_slice.sdc`` and
``scripts/flat_timing/clock_table.py``. The tree log, clock table report and database of run
clean-1 are not kept, so the tap that holds its worst port register and the spread of its port
registers were not read. No run was made for this review, and no flow or timer session was
started. The change is judged by the next full run. The fixes taken after the review are named
in the rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-60
     - The 512 ``e_rd_data`` registers are 512 of the 1,458 port registers that sign-off
       judges, so one more pad on their taps (24 ps at SS) also moves the port-register mean
       about 8.4 ps later (5.1 ps at FF). On run clean-1's figures ``e_rd_data[27]`` then sits
       about 32 ps before the mean, not the 23 ps that the comment gives. That is inside
       sign-off's 45.45 ps but over the plan's 30 ps, which the clock table holds. The
       comment's other estimate takes 25 ps of east trunk delay out of run top-route-5 because
       that trunk was on M4, and the records do not show this. Run top-route-5's routing was
       not kept, and the M4 segments of run top-route-6 were on the trunk to the column at
       x 747 (banks 0 and 1), which ``pre_cts.tcl`` builds apart from the east register trunk.
       If that delay is still there, the zero lead gives back run top-route-5's window, with
       the data registers up to 35.3 ps after the mean at SS.
     - medium
     - The comment no longer gives an estimate or the M4 cause; it states run clean-1's
       figure and the reason for the change. Not made: the gated taps aimed at the flow's own
       mean arrival at the port registers instead of the latest branch less a lead.
     - sign-off clocks (port skew at SS and FF) and the clock table (port registers against
       their mean) of the next full run
   * - DR-61
     - A zero lead does not give every gated tap one pad more. ``pads_for`` picks the count
       with the least miss over SS and FF and stops 2 ps past the SS target, and a pad adds
       24 ps at SS but 14.6 ps at FF. On run top-route-5's arrivals before pads (421 to 430 ps
       at SS and 317 to 325 ps at FF, targets 520.7 and 361.8 ps), a tap at the early end of
       both ranges goes from three pads to four (517.0 ps), but a tap at the late end keeps
       three (502.0 ps). A fourth would end 5.3 ps past the target at SS and 21.6 ps late at
       FF. If the tap of ``e_rd_data[27]`` keeps its pads in the next run while the other two
       gated taps (about 340 registers) take one, its registers stay where they were and the
       mean moves about 5.6 ps later, which leaves them about 53 ps before it, over sign-off's
       45.45 ps.
     - medium
     - The tree log now gives each tap's arrival after its pads (FLW-0079), since FLW-0073
       gives the arrivals only before them. Not made: a step finer than one BUFx4 pad, which
       would be needed to place the gated taps within a few ps at both corners.
     - sign-off clocks (port skew at SS) of the next full run, and the FLW-0079 lines of its
       clock tree log
   * - DR-62
     - At FF the padded taps clock the ``e_rd_data`` registers about 14.6 ps later against
       the return registers of banks 0 and 1. The 0.70 derate was sized on run top-route-5,
       which had no lead, so the flow's repair should keep flat hold met, but at a cost in
       area. In run top-route-6, with the lead, the repair put 171 hold cells at these
       registers and most of another 187 in front of the merge gates. Each such path now needs
       about 14.6 ps more, at least one HB1 (19.4 ps at FF). One more cell of HB1 to HB4
       (0.058 to 0.102 um2) on each of the 512 data bits takes the top's hold-buffer share
       from run clean-1's 6.22% to 7.1 to 7.7% of about 3,460 um2 of cells. One on each of
       the 1,024 merge gate inputs takes it to 7.9 to 9.2%, against the specification's 8%.
     - medium
     - None. The change leaves the return data to the flow's repair, and run clean-1 left
       about 61.6 um2 of room under the 8%. If the share fails, a lead at FF alone cannot be
       set with the present pads, since each pad moves both corners.
     - the physical targets check (hold-buffer share), flat timing hold at FF in both modes
       and sign-off hold at FF, of the next full run
   * - DR-63
     - Hold cells on the return data cost about twice as much at SS as they give at FF
       (run top-route-6). A return path of bank 0 or 1 that takes one more HB1 to HB4 for the
       14.6 ps at FF spends about 39 to 88 ps more outside the bank at SS, against the 24 ps
       that the later capture gives back. In run top-route-6 ``u_bank[1]/ret_out_data[383]``
       spent 562.9 ps outside the bank against its 545.4 ps budget at SS. Run clean-1 passed
       port timing, but its margin on these ports is not in its record.
     - medium
     - None. Setup into the ``e_rd_data`` registers had about 560 ps to spare in run
       top-route-5, so only the port budget is at stake, and it is measured in the next run.
     - port timing at SS (``ret_out_data`` of banks 0 and 1) of the next full run
   * - DR-64
     - With the gated registers back at the common target, they could become the latest
       sinks, widen the top's skew, or widen the skew across the east boundary.
     - low
     - None. ``pads_for`` ends every tap at most 2 ps after the SS target, and the latest sink
       is a bank flop (581.5 ps in run top-route-5, which had no lead, against 595 ps). In that
       run the data registers were clocked 6 to 24 ps after the flops of banks 0 and 1 at SS
       and 30 to 47 ps after them at FF, and the largest difference across levels was 65.9 ps
       against 100 ps. In run clean-1 these registers held the early end of the port
       registers, so moving them later toward the mean is not expected to widen the top's skew.
     - the clock table (latest sink, skew within the top and across levels) of the next full
       run

Tenth round
-----------

These cases came from a reading of the requirements, the plan, the ninth round and one more
change to the top's clock tree step. The east merge's free-flop tap
(``clk_tap_east_flops``, which clocks ``e_rd_valid``, ``e_rd_err`` and ``e_rd_tag``) now aims
one pad after the common target through a negative lead, and the leads are kept by net name.
The figures come from run clean-2's clock tree log (FLW-0073, FLW-0079 and FLW-0072), its
sign-off and clock table figures, ``post_cts.tcl``, ``pre_cts.tcl``, ``clock_tree.tcl`` and
``llc_east_merge.sv``. ``pads_for`` and the new lead code were run in ``tclsh`` with stub nets
and run clean-2's tap arrivals. No flow run was made for this review. A trial of the clock
tree step on run clean-2's placement was started beside it and is reported in the run record,
not here. The fixes taken after the review are named in the rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-65
     - The lead gives this tap one pad more, but not the 24 ps that the comment counts. On
       run clean-2's arrivals before pads (440.8 ps at SS, 330.5 ps at FF) and the led target
       (544.4 and 374.5 ps), ``pads_for`` picks four pads instead of three in the first
       round and none after. In run clean-2 its three pads gave 62.6 ps at SS and 40.2 ps at
       FF, so a pad is worth about 20.9 and 13.4 ps on this tap. The four registers that
       failed then sit about 27 ps before the port-register mean at SS and 19 ps at FF, not
       24 and 17 ps, which leaves about 3 ps under the plan's 30 ps. The count drops back to
       three if the tap arrives after about 448 ps at SS before its pads, because the FF miss
       of the fourth pad then decides.
     - medium
     - The comment now gives the expected position from the trial's pad gain (20.8 ps at SS,
       13.3 ps at FF): about 27 ps before the mean at SS and 19 ps at FF.
     - FLW-0073 and FLW-0079 lines of the trial and of the next full run, sign-off port skew
       at SS and FF, and the clock table
   * - DR-66
     - The new lead code is correct Tcl. With stub nets, the padded net
       (``clk_pad_net_11`` in place of ``clk_pad_net_10``) takes the lead of the tap that it
       replaces, keeps it in later rounds, and stale names do no harm because
       ``clock_tree::chain`` numbers its nets from the instance count. The pattern
       ``clk_tap_east_flops*`` however matches every free-flop tap of ``clk`` in the east
       strip. ``pre_cts.tcl`` splits the east loads by height into three groups with a flops
       tap each, and in run clean-2 only one group held free flops (three loads). A new
       placement that puts free flops in a second group gives that tap the same lead without
       any figure behind it.
     - low
     - The led free tap is now the ``clk_tap_east_flops`` tap with ``u_east_merge.e_rd_valid``
       among the flops below it (``clock_tree::flops_below``). FLW-0089 lists every led tap,
       so a wrong match shows in the log.
     - FLW-0089 line of the trial and of the next full run
   * - DR-67
     - The late rule in ``pads_for`` is judged against the led target, so this tap may end
       up to 26 ps after the latest branch at SS (546.4 ps by the estimate), and the comment
       above ``pads_for`` no longer holds for it. By the estimate it ends at about 524 ps at
       SS, and after routing at about 475 ps. The latest sink in run clean-2 is a bank flop
       (586.6 ps against 595 ps), which the column pads set and this change does not touch.
     - low
     - None needed for the limit. The comment above ``pads_for`` now says that a tap with a
       negative lead may end that much after the target.
     - the clock table (latest sink, skew within the top and across levels) of the next full
       run
   * - DR-68
     - At FF the ten registers capture about 13.4 ps later from the north and south
       valid, tag and error outputs of banks 0 and 1, so hold on those paths loses the same.
       Even two HB cells on each path cost about 2 um2, under 0.1% of the top's cell area,
       against run clean-2's 7.1% and the 8% limit. ``e_rd_valid`` also launches the enable of
       the data registers' clock gates (``data_enable``), which now starts about 21 ps later
       at SS against gates at the common target, so the clock gating setup check on the
       east strip loses as much. Its margin in run clean-2 is not in hand.
     - low
     - None. The flow's repair covers hold, and the gating setup check runs in sign-off.
     - sign-off hold at FF and setup at SS (clock gating checks), and the physical targets
       check (hold-buffer share), of the next full run
   * - DR-69
     - The lead corrects one tap from one run's figures. For this tap the tree step's
       estimate and the routed arrival differ by about 45 ps at SS and 26 ps at FF, while the
       top's flops as a whole differ by about 5 ps (506.6 ps against a port-register mean of
       501.5 ps at SS). The cause was not isolated, so it may not repeat in a new placement,
       or may appear on another tap. If it does not repeat, the tap ends about 18 ps after
       the mean at SS and 7 ps at FF, within the plan's 30 ps. A larger error on any port
       register tap would not be seen until sign-off.
     - medium
     - None in this change. Compare the arrival of ``u_east_merge.e_rd_valid`` and
       ``e_rd_tag[2]`` in the tree step's database (``TRUNK_DEBUG``) with the routed one, and
       check under which of the tap's three loads the four failing registers sit.
     - the trial's run record, and the clock table of the next full run

Release 1.1 round
-----------------

These cases came from a reading of the requirements, the plan with its section on power on the
bench workload, and the release 1.0 RTL, constraints and run records, tracing the SRAM clock
gates through operation, mode changes and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - A gate and its buffer added in front of the SRAM clock pins move them later. The SRAM
       read (240 ps derated clock-to-output, the way select, then ``raw_data``) is the bank's
       critical path at +1.5 ps of setup at SS, and ``u_bank[0]/raw_data[58]`` is the slice's
       latest sink at 586.6 ps against 595 ps, so every ps added to the SRAM clock is lost from
       the read.
     - high
     - Each SRAM's clock comes from a copy of its way's gate standing where release 1.0 had
       the SRAM's clock buffer, tapped from the register tree to meet the flops' mean, so the
       gate replaces delay already in the branch (``flow/bank/post_cts.tcl``). A single gate
       for a way's five SRAMs spread them over 68 ps in a trial, since the stacked check SRAMs'
       pins lie near the strip.
     - SRAM arrivals at the tree step before and after (run record clean-4); sign-off setup
       at SS and the clock table of run clean-4
   * - R11-2
     - At FF the SRAM pins are the latest sinks (426.3 ps, bank 0). An ICGx1 cannot drive five
       clock pins (125 fF), so a gate and buffer add more than the 17.8 ps of FF skew headroom
       inside a bank, and the same comes off the hold of about 587 SRAM input nets at +6.9 ps,
       with 86 um2 left under the 10% hold-cell share.
     - high
     - As R11-1, with an ICGx8DC for each SRAM driving only its own pin, where the x12
       buffer stood. Skew, hold and the hold-cell share are judged at FF as well as SS after
       the tree.
     - clock table at FF, sign-off hold at FF and the physical targets (hold-cell share) of run
       clean-4
   * - R11-3
     - The way enable contained the reset port (``line_access = rst_n && command_execute``).
       The reset path inside the bank and the gate's 70 ps of setup, against a clock that
       arrives ahead of the SRAM pins, leave 80 to 100 ps, which the gate and its buffer use up.
     - high
     - Gate enables come from registers only (``command_execute`` and ``command_way``, the
       metadata engine's ``sram_request`` and ``sram_way``), and ``rst_n`` stays on the chip
       enables.
     - sign-off setup at SS on the gate enables (clock gating checks) of run clean-4; the
       bench's twelve runs unchanged
   * - R11-4
     - At the tree step the earliest sink of the bank is now an SRAM (238.2 ps against the
       earliest flop's 252.1 ps at SS), where release 1.0's was a flop. In release 1.0 routing
       moved the earliest SRAM 24.2 ps earlier against the flops, and the routed skew reached
       79.0 ps against 80 ps with that SRAM as its early end, so the same shift would give
       about 86 ps.
     - high
     - The SRAM branches hang on the tree through tap buffers, which took the flops' spread at
       SS from 61 to 30.5 ps at the tree step (run record bank-tree-1). A routed trial of the
       gate copies kept the SRAMs where the tree step put them against the flops (34.5 ps
       ahead of the mean before routing, 37.3 ps after) and read 68.6 ps of skew at SS.
     - clock table of run clean-4 (skew within each bank at SS and FF, SRAMs included)
   * - R11-5
     - R11-1 and R11-2 name the SRAM read as the bank's critical path. Release 1.0's five
       worst setup paths at SS (``ret_in_data[349]`` to ``ret_out_data[349]`` at +1.5 ps, the
       metadata write-back at +5.9 ps, ``cmd_out_data`` and ``raw_syndrome`` paths) start at
       no SRAM, and its worst hold (+6.9 ps) is a metadata port input. The worst SRAM-launched
       path has +142.4 ps at the tree step. The margin that fell is on the port paths (+22.4
       to +12.4 ps at the tree step, at ``cmd_out_valid``).
     - low
     - The tree change for the port registers (tap buffers, pads for early gates) acts on
       those paths, and the port registers are held to 30 ps by an own check. R11-1 and R11-2
       stand as written, since a late SRAM clock still costs skew and SRAM input hold.
     - sign-off setup at SS and hold at FF, and the bank port-register check, of run clean-4
   * - R11-6
     - The flow times ``scan_en`` at the functional period with half the period outside. The
       SRAM gate copies' clock arrives about 100 ps ahead of their SRAMs, so their SE pins
       held global route at -8.2 ps for more than 80 repair iterations, a path of no sign-off
       mode (``func`` holds ``scan_en`` low and ``shift`` runs at 10 ns).
     - low
     - The flow's own mode no longer times ``scan_en``'s setup (``set_false_path -setup``
       from the port, flow mode only); its hold is still repaired.
     - the bank's global route log and routed slack in run clean-4

Release 1.1, second round
-------------------------

These cases came from run clean-4's failing sign-off and own-check reports of the top, read
path by path, with the placement of the cells on each path taken from its routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-7
     - The two stages of the core reset synchronizer, 12 um apart in the middle channel, fell
       into two clock groups, each with its own chain from the root. The second stage was
       clocked 51 ps after the first at FF with the derates, the common path gave back
       2.3 ps, and the 57 ps of the inverter between them missed hold by 5.8 ps in both
       modes.
     - high
     - A synchronizer's first stage joins its second stage's clock group when the two stand
       within 30 um (``flow/top/pre_cts.tcl``), and a hold round of the threshold-voltage
       swap gives the cells of any path under 5 ps of hold their next slower twin where setup
       allows (``flow/common/vt_swap.tcl``).
     - sign-off hold at FF and flat timing of run clean-6 (+5.8 and +4.1 ps); in that run the
       join found the two stages already in one group, so the hold round alone acted
   * - R11-8
     - Sign-off read -1.5 ps of hold at SS in shift from ``scan_in[9]`` to the ring reset
       synchronizer's first stage, through two LVT buffers, where the flow's repair had left
       its margin before detailed routing.
     - medium
     - The hold round of R11-7; on clean-4's routed database it gave both buffers their RVT
       twins.
     - sign-off hold at SS in shift of run clean-6 (+24.6 ps), where the hold round swapped
       both buffers
   * - R11-9
     - A repeater 1.1 um east of bank 4's edge left the router one short on M6 onto the
       bank's VDD pin. The router held it from its first pass to its last iteration, and the
       flow went on to sign-off.
     - high
     - After detailed routing, the nets that the router's report names lose their wires and
       are routed once more, and the flow stops if any violation remains
       (``flow/common/route_guard.tcl``, both levels). Cells are not kept further from the
       banks' edges; that is not tried.
     - sign-off routing and lvs of run clean-6 (no violation, so the guard did nothing), and
       ``make -f scripts/route_guard.mk route-guard-fails`` with a stand-in router
   * - R11-10
     - ``u_east_merge.data_fix`` takes the fix flags of banks 0 and 1, whose pins stand on the
       east column's east edge, and placement left it at the centroid of its nets, 450 um
       west of them. The flags took 580.5 and 602.3 ps of the cycle against the 545.4 ps that
       the banks were signed off with.
     - high
     - The register is fixed in the column channel west of the east column, at 646.974,
       172.260 um (``flow/top/anchors.tcl``, commit 933331e), between the two banks' pins and
       the status registers in the west strip, which its output reaches with a whole cycle.
       In the east strip (run top-fix-1) the top's port registers lay 36.5 ps from their
       mean; the split of the strip's clock loads is the cause taken there, not proven.
     - bank port timing of run clean-6 (``ret_out_fix`` of banks 0 and 1 inside their budget)
   * - R11-11
     - An INVx1 drove bank 7's ``cmd_in_valid`` over about 45 um, with 131 ps of slew at SS,
       and the top's side took 243.0 ps against the quarter cycle of 227.2 ps. The top's own
       timing, through the bank's view, met setup with 160 ps to spare, so repair left it.
     - medium
     - The inverter or buffer that drives a bank's ``cmd_in_valid`` or ``ret_in_valid`` takes
       its x4 size before the repair on the built tree (``flow/top/post_cts.tcl``).
     - bank port timing of run clean-6 (``u_bank[7]/cmd_in_valid`` 188.9 ps against 227.2 ps)

Release 1.2 round
-----------------

These cases came from a reading of the requirements and the plan with its section on the
error log, made as a functional ECO on release 1.1's routed top. The log was traced through
capture, read, clear, both resets, scan shift and the ECO's sign-off. The middle channel's
capacity and the added power were judged no concern. The figures in the failing cases are
the reviewer's estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The plan sent the east port register's ``e_rd_tag`` to the CSR in one cycle, priced by
       the RTL estimate for a long bus (720 um in 730 to 810 ps at SS). At 800 um with 5% OCV
       and the two strips' clock branches, that misses the 882 ps of the cycle by 10 to
       100 ps before clock-to-output and setup.
     - high
     - The tag takes a copy register beside the register that starts the error event (in the
       netlist ``e_rd_err``, into which synthesis folds ``data_err``), and reaches the CSR
       over the event's own route and cycle, which release 1.1 closes routed. Each copy's
       repeaters stand beside the event route's 26 repeaters
       (``flow/eco/error_log_route.tcl``).
     - sign-off setup at SS and flat timing on the ECO database
   * - R12-2
     - Repeaters placed next to their loads would leave the east port register to drive
       800 um itself, and its Q net, with 432 ps to the east port, would be routed again and
       change the port budgets handed to the integrator.
     - high
     - The copy register hangs on the port register's D net, whose Q net stays as it is, and
       the repeaters are spaced along the route, the first beside the driver.
     - ``frozen`` figures of the ECO's sign-off (no ``e_rd_tag`` Q net among the nets routed
       again) and port timing on the ECO database
   * - R12-3
     - Ceilings on cells added and nets routed again taken from the synthesized cone alone
       miss the repeaters, the split nets, the broken chain links, the clock leaf nets and
       the reset and scan enable nets, so sign-off would reject a correct ECO, and raising a
       ceiling after the run defeats it.
     - medium
     - Each ceiling is the cone plus an allowance from the floorplan, written in
       ``signoff/llc_slice_eco1.toml`` before the first routed run (commit 582f07e).
     - goals ``cells_added`` and ``nets_rerouted`` of the ECO's sign-off
   * - R12-4
     - Taking the nearest clock leaf and chain by distance can put the log on the hint
       table's gated branch, where nothing is logged on a read-only workload and the SRAM
       pin's arrival moves, or on a ``ring_clk`` leaf, where about 23% of events are caught
       through an unsynchronized crossing and the shift path joins trees hundreds of ps apart.
     - medium
     - Each new flop takes the ungated ``clk`` leaf of its neighbour and that neighbour's
       ``clk`` chain, and the ECO script checks both against the netlist's clocks.
     - ``make error-log-clock-check`` and its three bad inputs, sign-off crossings, scan
       shift on the ECO database

The plan gave no outcome for a counter's event in the cycle of its clearing write (the RTL
leaves the counter at one). The log takes the same rule, logged after the clear, and the
interface specification now states it for both (bench ``ecc``, which times the case to the
edge).
