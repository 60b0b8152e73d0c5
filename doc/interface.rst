Interface specification
=======================

``llc_slice`` is one data slice of the last-level cache with a temporal correlation
prefetcher. It stores 16 ways of 256 sets of 64-byte lines (256 KB) for a tag pipeline that
sits to its west, returns read data eastward to the mesh stop, and can lend the ways of up to
half of its banks to the prefetcher, which keeps miss-successor pairs in them. This document
gives everything that can be seen at the ports and in the registers, with enough detail to
verify the block from it alone. The floorplan, clocking and derived budgets are in
``spec.rst``.

The document describes release 1.2. Release 1.1 is the same block without the error log
register ``ERR_LOG``, whose address it answers as a bad address.

All core-side ports are sampled and driven on the rising edge of ``clk``. The ring ports use
``ring_clk``. Every output is driven from a register unless this document says otherwise.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.1 GHz (0.909 ns). 100 MHz in scan shift.
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 250 MHz, asynchronous to ``clk``. 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, synchronized to ``clk`` inside.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low. Asserted asynchronously, synchronized to ``ring_clk`` inside.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 10
     - Scan chain inputs. Chains 0 to 7 run through bank 0 to 7, chain 8 through the
       top's ``clk`` flops and chain 9 through its ``ring_clk`` flops.
   * - ``scan_out``
     - out
     - 10
     - Scan chain outputs, tied low in the RTL and connected when the chains are inserted.

Both resets are held for at least four cycles of their own clock. Each reset synchronizer
has two stages. Counting the first ``clk`` edge that samples ``rst_n`` low as edge 1,
``w_cmd_ready`` is low after edge 3, the top's registers load their reset values at edge 4
(so every top output has its reset value after edge 4) and the banks' registers at edge 5.
A read in flight may therefore still leave east after edge 3, with correct data, and none
leaves after edge 4. On release, counting the first ``clk`` edge that samples ``rst_n`` high
as edge 1, ``w_cmd_ready`` is high after edge 4, when the top's registers run. The banks'
registers run from edge 5, so a command taken in the first cycle that it is high reaches its
bank at edge 6.

West port: commands
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``w_cmd_ready``
     - out
     - 1
     - High when the block takes commands. Low from the cycle in which the synchronized core
       reset takes effect until the top's registers have left reset, high otherwise.
   * - ``w_cmd_valid``
     - in
     - 1
     - A command this cycle. Taken only while ``w_cmd_ready`` is high.
   * - ``w_cmd_op``
     - in
     - 2
     - 0 line read, 1 line write, 2 metadata lookup, 3 training miss.
   * - ``w_cmd_set``
     - in
     - 8
     - Set of a line command.
   * - ``w_cmd_way``
     - in
     - 4
     - Way of a line command. Way ``w`` is bank ``w >> 1``, bank way ``w & 1``.
   * - ``w_cmd_tag``
     - in
     - 8
     - Request tag of a read, returned with its data.
   * - ``w_wr_data``
     - in
     - 512
     - Write data of a line write. Byte ``i`` of the line is ``w_wr_data[8i+7:8i]``.
   * - ``w_train_addr``
     - in
     - 40
     - Line address (physical address bits 45 to 6) of ops 2 and 3.
   * - ``w_train_pc``
     - in
     - 16
     - Hashed PC of the access behind ops 2 and 3.

The tag pipeline sends at most one command per cycle and needs no other flow control: every
read returns, and a write needs no answer. Fields that the op does not use are ignored.

Line read and write
~~~~~~~~~~~~~~~~~~~

A read returns exactly ``4 + C`` cycles after the cycle in which it was presented, where ``C``
is ``NUM_BANKS / 2`` (8 cycles with eight banks). Counting the edge that samples the command as
0, ``e_rd_valid`` is high after edge ``4 + C``. Returns therefore leave in the order of their
reads and never collide.

A write of a line takes effect for every read presented in a later cycle. A read and a write
of the same line in the same cycle is impossible (one command per cycle). A read presented in
the cycle after a write of that line returns the new data.

The data is protected by eight SEC-DED (72,64) codes, one for each 64-bit word of the line.
A read corrects any single-bit error in each word and returns the corrected line with
``e_rd_err`` low. A double-bit error in any word sets ``e_rd_err``, and the data returned is
then undefined. The memory is not cleared by reset, so a read of a line that was never
written returns undefined data and an undefined ``e_rd_err``.

With ``NUM_BANKS`` = 6, ways 12 to 15 do not exist. A read of one returns at the normal
latency with its tag, all-zero data and ``e_rd_err`` set. A write to one is dropped and
counted in ``CNT_WRITE_DROP``.

A line read of a borrowed bank returns the metadata line, corrected, with entry ``i`` in bits
``32i+31:32i``, and counts in ``CNT_DATA_FIX`` when a word was corrected. A command that
reaches a borrowed bank is executed as a line command, and a metadata
operation that the bank has started in the same cycle is lost (a lookup answers miss, an
update is not written). The tag pipeline never does this after it has acknowledged the
borrow.

Metadata lookup and training miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Op 2 asks for prefetch candidates for the line at ``w_train_addr``. Op 3 does the same and
also trains the prefetcher with the miss. Both read the PC's hint (below) in the next cycle.
The hint decides what the command does:

.. list-table::
   :header-rows: 1

   * - Hint table state
     - Op 2
     - Op 3
   * - hints disabled (``CTRL.hint_enable`` = 0)
     - lookup
     - lookup and train with priority 1
   * - hint with insert bit 1
     - lookup
     - lookup and train with the hint's priority
   * - hint with insert bit 0
     - nothing
     - nothing

A lookup goes to the lookahead queue with depth 1. Training goes to the training FIFO.
Neither op ever delays a line command, and neither is answered when the block has no
borrowed bank.

West port: prefetch candidates and borrowing
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``w_pf_valid``
     - out
     - 1
     - A prefetch candidate is offered.
   * - ``w_pf_ready``
     - in
     - 1
     - The tag pipeline takes the candidate in a cycle with both high.
   * - ``w_pf_addr``
     - out
     - 40
     - Candidate line address.
   * - ``w_bank_req``
     - out
     - 1
     - Borrow or return request, held until acknowledged.
   * - ``w_bank_borrow``
     - out
     - 1
     - 1 borrow, 0 return. Stable while ``w_bank_req`` is high.
   * - ``w_bank_id``
     - out
     - 3
     - Bank to borrow or return. Stable while ``w_bank_req`` is high.
   * - ``w_bank_ack``
     - in
     - 1
     - One-cycle acknowledge of the request.

The candidate port is an ordinary valid/ready port: while ``w_pf_valid`` is high and
``w_pf_ready`` low, ``w_pf_addr`` holds. The candidate FIFO holds 8 addresses. When it is full
a new candidate is dropped and counted in ``CNT_PF_DROP``, and the queued ones keep their
order. Outputs are zero while ``w_pf_valid`` is low.

Borrow and return handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block raises ``w_bank_req`` with ``w_bank_borrow`` and ``w_bank_id``. The tag pipeline
answers with a one-cycle ``w_bank_ack``. ``w_bank_req`` is low after the edge that samples
the acknowledge, and the block holds it low for at least two cycles before the next
request. The tag pipeline takes a request only after it has seen ``w_bank_req`` low
since its last acknowledge, so a request that is still high in the cycle after an
acknowledge is never taken twice. An acknowledge while ``w_bank_req`` is low is ignored.

Borrow of bank ``b``: the tag pipeline writes back the dirty lines of both ways of ``b``,
invalidates them, stops allocating there, pulses ``w_bank_ack`` and from that cycle on sends
no command to ``b``. The block then waits 16 cycles, so that every earlier command has left
the bank, clears the bank's 512 lines to empty metadata, and only then maps slots to it.

Return of bank ``b``: the block moves the bank's slots to the other borrowed banks, waits 16
cycles for the operations in flight, and raises the request with ``w_bank_borrow`` low.
After the acknowledge the tag pipeline may allocate in ``b`` again. Its lines then hold
metadata, so the tag pipeline must treat them as invalid.

Borrowed banks are always the highest-numbered: with ``K`` banks borrowed they are
``NUM_BANKS - 1`` down to ``NUM_BANKS - K``. ``K`` is at most ``NUM_BANKS / 2`` and changes
by one at a time. A core reset ends borrowing: ``K`` becomes 0 in the block, and the tag
pipeline, which shares the reset, treats every bank as a data bank again.

East port: read return
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``e_rd_valid``
     - out
     - 1
     - Read data this cycle.
   * - ``e_rd_data``
     - out
     - 512
     - The line, laid out as ``w_wr_data``.
   * - ``e_rd_tag``
     - out
     - 8
     - ``w_cmd_tag`` of the read.
   * - ``e_rd_err``
     - out
     - 1
     - Uncorrectable error in the line, or a read of a way that does not exist.

The port has no back-pressure. While ``e_rd_valid`` is low the other three outputs are zero.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in (west)
     - 1
     - A frame byte this ``ring_clk`` cycle.
   * - ``ring_in_data``
     - in (west)
     - 8
     - The byte.
   * - ``ring_out_valid``
     - out (east)
     - 1
     - A frame byte leaves.
   * - ``ring_out_data``
     - out (east)
     - 8
     - The byte, zero while ``ring_out_valid`` is low.

Frames
~~~~~~

A frame is a run of exactly 11 valid bytes, and frames are separated by at least one idle
cycle (``ring_in_valid`` low). The ring master leaves at least 24 idle cycles between two
frames, which gives a stop time to answer the first. A run of any other length is discarded
whole by the first stop that sees it and is not forwarded.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: bits 7:6 type (0 write, 1 read, 2 response, 3 reserved), bits 5:0 hop count.
   * - 1
     - Register address.
   * - 2 to 9
     - Data, least significant byte first (byte 2 is bits 7:0).
   * - 10
     - Status: bit 0 done, bit 1 bad address, bits 7:2 zero. The master sends 0.

A write or read frame with hop count 0 is for this slice. Any other write or read frame is
forwarded with its hop count decremented by one. Response and reserved frames are forwarded
unchanged. A frame for this slice is executed and leaves east as a response frame: type 2,
hop count 0, the same address, the register's value after the write (write) or its value
(read) in the data bytes, and the status. Done is set when the access took place. Bad address
is set, with done clear and the data bytes copied from the request, when the address names
no register. A frame for this slice that arrives while the core is in reset, or whose access
is cut off by a core reset, leaves with done clear and the data bytes copied from the request.

A stop forwards a frame only once it has seen all of it. A passing frame leaves east 15
ring cycles after its first byte arrived, and a frame for this slice a few cycles later,
after its access in the core. Frames that leave are separated by at least two idle cycles.
The stop holds one frame in its receive buffer and one in its frame register, and a run that
starts while both are full is discarded whole. The 24 idle cycles that the master leaves
between frames keep that from happening.

Addresses 0x87 and 0x90 to 0xFF are bad addresses, and in release 1.1 so is 0x86. A write
to a read-only register is done and changes nothing, and its response carries the current
value. The response of a write carries the written value with unimplemented bits as zero. A
response that is not done for a core reset has a status byte of zero.

Ring reset and core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

While the ring domain is in reset the stop accepts and forwards nothing, and its output is
idle. After the reset ends, the stop ignores ``ring_in_valid`` until it has seen one idle
cycle, so that the tail of a frame is never taken for a header. A frame that was being
received or sent when the reset began is lost. A ring reset alone changes no core register
and no hint word, and never creates a write. The core keeps running with its registers and
its hint table.

A core reset alone cancels a register access in progress: the frame leaves marked not done,
and the access is not repeated after the reset. Frames for this slice during a core reset
also leave marked not done. Frames for other slices pass unchanged through either reset of
the core domain. After its reset the core waits 32 cycles before it carries out a ring
access, so that a request raised before the ring side saw the reset is answered not done.
Not done after a core reset means not confirmed: a hint word written just before the reset
may hold the new value, and every other register has been reset anyway. An access whose
frame ends after the core reset has ended is carried out normally. A frame for this slice
that ends less than four ring cycles before a core reset begins, or less than four ring
cycles before ``w_cmd_ready`` rises at its end, is either answered not done or carried out
once after the reset.

A ring reset during an access lets an access that the core has already taken complete, and
only its response is lost. One that the core has not seen is dropped. ``ring_in_valid`` must
be low at the first three ``ring_clk`` edges that sample ``ring_rst_n`` high (two synchronizer
stages and the idle cycle). A frame that starts earlier is discarded whole.

Registers
---------

Registers are 64 bits wide. Addresses 0x00 to 0x7F are the hint table words, 0x80 and up the
control and status registers. Reading a write-only field returns zero, and writing a
read-only register has no effect except where the table says so.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 to 0x7F
     - ``HINT[n]``
     - rw
     - none
     - Hints of PCs with ``pc[10:4]`` = n. Hint ``i`` (``pc[3:0]`` = i) is bits
       ``4i+3:4i``: bit 3 insert, bit 2 reserved, stored and read back, bits 1:0 priority.
   * - 0x80
     - ``CTRL``
     - rw
     - 0
     - Bit 0 ``hint_enable``, bit 1 ``auto_borrow``, bits 4:2 ``target_banks``.
   * - 0x81
     - ``EPOCH``
     - rw
     - see text
     - Bits 23:0 epoch length in cycles (reset 0x010000), bits 39:32 margin (reset 16).
   * - 0x82
     - ``INJECT``
     - rw
     - 0
     - Bit 0 arm data, bit 1 arm metadata, bit 2 double. An armed bit clears when used.
   * - 0x83
     - ``STATUS``
     - ro
     - 0
     - Bits 2:0 borrowed banks ``K``, bit 3 borrow or return in progress, bit 4
       ``w_cmd_ready``. ``K`` counts a bank from the end of its borrow's slot moves until the
       acknowledge of its return. Bit 3 is set from the decision to borrow or return until
       then.
   * - 0x84
     - ``SLOTS``
     - ro
     - 0
     - Slot ``s`` is bits ``4s+3:4s``: bit 3 mapped, bits 2:0 bank.
   * - 0x85
     - ``REUSE``
     - ro
     - 0
     - Bits 15:0 data reuse, bits 31:16 metadata reuse, of the last full epoch.
   * - 0x86
     - ``ERR_LOG``
     - rc
     - 0
     - From release 1.2. Bit 0 valid, bit 1 overflow, bits 15:8 ``e_rd_tag`` of the first
       read counted in ``CNT_DATA_ERR`` since the last clear.
   * - 0x88
     - ``CNT_DATA_FIX``
     - rc
     - 0
     - Reads whose line had a corrected error.
   * - 0x89
     - ``CNT_DATA_ERR``
     - rc
     - 0
     - Reads returned with ``e_rd_err`` for an uncorrectable error.
   * - 0x8A
     - ``CNT_WRITE_DROP``
     - rc
     - 0
     - Writes to ways that do not exist.
   * - 0x8B
     - ``CNT_HINT_CONFLICT``
     - rc
     - 0
     - Ops 2 and 3 whose metadata work was dropped for a ring access to the hint table.
   * - 0x8C
     - ``CNT_QUEUE_DROP``
     - rc
     - 0
     - Work dropped at a full training FIFO, lookahead queue or update queue.
   * - 0x8D
     - ``CNT_META_ERR``
     - rc
     - 0
     - Metadata lines with an uncorrectable error.
   * - 0x8E
     - ``CNT_PF_DROP``
     - rc
     - 0
     - Candidates dropped at a full candidate FIFO.
   * - 0x8F
     - ``CNT_META_HIT``
     - rc
     - 0
     - Lookups that hit.

Counters are 32 bits in bits 31:0, saturate at their maximum, and clear when written (the
data is ignored; the response carries the value before the clear). An event at the edge at
which the clear takes effect is counted after the clear and leaves the counter at one. A
write to ``INJECT`` replaces the armed bits.

Hints apply only while ``hint_enable`` is set. With ``auto_borrow`` clear, the block borrows
or returns one bank at a time until ``K`` equals ``target_banks`` (values above
``NUM_BANKS / 2`` count as ``NUM_BANKS / 2``). With ``auto_borrow`` set, the samplers decide
at the end of each epoch.

Error injection
~~~~~~~~~~~~~~~

With ``INJECT`` bit 0 set, the next line write is stored with bit 0 of its first 64-bit word
inverted after encoding (bits 0 and 1 with bit 2 set), and bit 0 clears. With bit 1 set, the
next metadata update that is issued to a bank gets the same change in its write-back (never a
lookup or a clear), and bit 1 clears. Bit 2 is not an armed bit and stays as written. A single error is corrected on every read of
the line. A double error is reported: a data read returns ``e_rd_err``, and a metadata line
answers miss, is written back empty and is counted in ``CNT_META_ERR``. A write dropped at a
missing way leaves bit 0 armed.

Error log
~~~~~~~~~

``ERR_LOG`` exists from release 1.2. It names the request that met the first uncorrectable
data error since the register was last cleared, which ``CNT_DATA_ERR`` alone cannot. It logs
exactly the reads that ``CNT_DATA_ERR`` counts. These are the line reads that return from a
bank with ``e_rd_err`` set, because a word of the line had an uncorrectable error. A read of a
way that does not exist also returns ``e_rd_err``, but it is neither counted nor logged. For a
line that was never written ``e_rd_err`` is undefined, and the read is counted and logged
exactly when it is set.

The first counted read since the last clear sets bit 0 (valid) and writes its ``e_rd_tag``
into bits 15:8. Every later counted read while valid is set sets bit 1 (overflow) and leaves
the tag as it is. All other bits read zero. Counting the edge after which a counted read
leaves east as ``E``, the read reaches ``CNT_DATA_ERR`` and ``ERR_LOG`` at edge ``E + 2``. For
example, two reads with tags 0x3C and 0x41 that meet a double error one cycle apart leave
``ERR_LOG`` at 0x3C01 after edge ``E + 2`` of the first and at 0x3C03 one edge later.

A write clears ``ERR_LOG`` as it clears a counter. The data is ignored and the response
carries the value before the clear. A counted read that reaches the register at the edge at
which the clear takes effect is logged after the clear, so the register then holds that read
with valid set and overflow clear. A counted read is therefore never lost across a clear. It
shows either in the response of the clearing write or in the register after it, never in
both. A core reset clears ``ERR_LOG``, and a ring reset leaves it as it is.

Prefetcher
----------

Hashing
~~~~~~~

A trigger line address ``a`` (40 bits) is folded to 24 bits,
``f = a[23:0] ^ {8'h00, a[39:24]}``. Its slot is ``f[3:0]``, its set ``f[11:4]``, its bank
way ``f[12]`` and its tag ``f[22:13]``, with a tag of 0 stored as 1.

The slot table maps each of the 16 slots to one borrowed bank. The line of a trigger is the
line with that set and bank way in the slot's bank.

Metadata lines
~~~~~~~~~~~~~~

A metadata line holds 16 entries of 32 bits, entry ``i`` in bits ``32i+31:32i``: bits 31:30
priority, bits 29:20 tag, bits 19:0 the low 20 bits of the successor's line address. Tag 0 is
an empty entry. The entries are in recency order, entry 0 the most recent. The upper 20 bits
of a successor are those of its trigger, so a pair whose upper 20 bits differ is never
recorded. A line of all zeros (a cleared line, with its check bits) is empty.

- An update (trigger, successor, priority) that matches a tag rewrites that entry with the new
  successor and priority and moves it to position 0. Entries ahead of it move down by one.
- An update that matches no tag inserts at position 0. The victim is the empty entry with the
  highest position if there is one, else, among the entries of the lowest priority, the one
  with the highest position. Entries ahead of the victim move down by one.
- A lookup that matches returns the successor and moves the entry to position 0 with its
  priority unchanged. A lookup that misses, or hits at position 0, writes nothing.

The insert bit and the four priority levels follow Profile-Guided Temporal Prefetching,
sections Profile-Guided Insertion Policy and Profile-Guided Replacement Policy: a PC whose
profiled accuracy is below the threshold has its demand requests discarded, and the
replacement takes the lowest priority first and the least recent among equals.

Only the first matching entry (lowest position) counts. A line with an uncorrectable error
answers miss, is written back empty and is counted.

Training
~~~~~~~~

The training unit takes one miss every second cycle from its 8-entry FIFO. It reads the
training window entry at ``pc[7:0]`` (valid, ``pc[15:8]`` and the previous miss of that PC)
and writes it with the new miss in the next cycle. When the entry is valid, its PC bits match,
the previous miss differs from the new one and both have the same upper 20 bits, the pair
(previous miss, new miss) goes to the update queue with the priority that travelled with the
miss. Until the first miss of a PC, and after a core reset, the entry is invalid. A core
reset clears the window by a sweep of 256 cycles, and misses that arrive in that time wait in
the FIFO (beyond eight they are dropped and counted). With no borrowed bank the window still
records misses, but the pairs are dropped without a count, and ops 2 and 3 queue no lookup.

Lookahead
~~~~~~~~~

A lookup of depth ``d`` that hits sends its successor (trigger's upper 20 bits, stored low 20
bits) to the candidate FIFO and, when ``d`` is below 4, queues a lookup of the successor with
depth ``d + 1``. A miss ends the chain. The lookahead queue and the update queue hold 8
entries each. Lookups are issued ahead of updates, oldest first. A deeper lookup is queued
ahead of a new one in the same cycle, and it is queued even when its candidate was dropped.
A queue or FIFO counts as full when it holds eight entries at the start of the cycle that
ends with the edge that would write the new entry, so a take at that edge makes no room. The
candidate FIFO's eight include the address on ``w_pf_addr``.

Without contention a lookup of an op 2 or 3 presented at edge 0 reaches ``w_pf_addr`` after
edge 9. The limit is 10.

Scheduling
~~~~~~~~~~

The block issues at most one metadata operation a cycle, clears first, then lookups, then
updates, each queue oldest first. A bank takes no operation one or
three cycles after one it took, because its SRAMs read one cycle and write back four cycles
after an operation is taken. A bank therefore starts at most one operation every second cycle.
An operation is also held back while an operation on the same line of the same bank was
issued two cycles earlier, so no line is read while its write-back is pending.
Sustained, ``K`` borrowed banks serve ``K / 2`` operations a cycle, capped at one.

Slot moves
~~~~~~~~~~

A borrow that takes ``K`` to ``K + 1`` moves ``floor(16 / (K + 1))`` slots to the new bank,
one at a time: each time, the highest-numbered slot of the bank that holds the most slots
(the highest bank number among equals). The first borrow maps all 16 slots. A return gives
the returned bank's slots, lowest slot first, each to the remaining bank that holds the
fewest (the lowest bank number among equals). The last return unmaps every slot. Pairs in
slots that did not move are kept.

Samplers and automatic borrowing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data sampler watches the sets with ``set[1:0]`` = 0, using bits 7:2 of the set as its
index (64 entries of 28 bits: a valid bit and 27 bits of the missed line address). An op 3
whose line address falls in a sampled set (line address bits 7:0 taken as the set) counts
one data reuse when the entry holds the same address bits, and then stores the address. The
metadata sampler has 64 entries indexed by ``f[9:4]`` of the trigger hash, holding a valid
bit and 27 bits of the address of a lookup that missed. An update whose trigger matches the
entry counts one metadata reuse and clears it. With no borrowed bank, every lookup that the
hint allows counts as a lookup that missed, and every training pair as an update. The data
sampler stores line address bits 34:8 and the metadata sampler bits 26:0. A sampler skips
any access in the cycle after one that it took. The data sampler takes every op 3 of a
sampled set, whatever its hint. Both samplers are emptied by the reset sweep
after a core reset and take no access until it ends.

At the end of each epoch, with ``auto_borrow`` set, the block borrows one bank when the
metadata reuse exceeds the data reuse by more than the margin and ``K`` is below
``NUM_BANKS / 2``, and returns one when the data reuse exceeds the metadata reuse by more
than the margin and ``K`` is above 0. The counts then restart, and ``REUSE`` takes the
counts of the epoch that ended whether or not ``auto_borrow`` is set. A decision that falls
while a borrow or return is in progress is dropped. An epoch length of 0 counts as 1, and a
new length applies at once. Reuse counts saturate at 0xFFFF.

Requests that meet on one address or resource
---------------------------------------------

Rows that name ``ERR_LOG`` apply from release 1.2.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write, then read of one line in the next cycle
     - The read returns the new data.
   * - Two metadata operations on one line
     - Executed in issue order. The second is held until the first has written back.
   * - Update and lookup of one trigger in one cycle
     - The lookup is issued first, so it sees the line before the update.
   * - Training update of an op 3 and a lookup of its own chain on one line
     - The order is free, and each sees the line whole.
   * - Line command to a borrowed bank
     - Executed as a line command. A metadata operation in the bank in that cycle is lost.
   * - Borrow or return with commands in flight
     - The block waits 16 cycles after the acknowledge (borrow) or before the request
       (return), so no line command meets metadata.
   * - Ring access to the hint table and op 2 or 3 in one cycle
     - The ring access wins. The op's metadata work is dropped and counted.
   * - Counter event and the counter's clearing write at one edge
     - The response carries the count before the clear, and the counter is left at one.
   * - Counted read and the clearing write of ``ERR_LOG`` at one edge
     - The response carries the log before the clear. The register then holds that read
       with valid set, its tag and overflow clear.
   * - Counted read while ``ERR_LOG`` is valid
     - Overflow is set, and the tag is kept.
   * - Full training FIFO, lookahead queue or update queue
     - The newest work is dropped and counted. Line commands are never delayed.
   * - ``w_pf_ready`` low
     - Candidates wait in the FIFO. When it is full new ones are dropped and counted.
   * - Core reset in mid-traffic
     - Commands and metadata in flight are lost. Counting the first ``clk`` edge that
       samples ``rst_n`` low as edge 1, reads due after edge 4 never return. A write taken at
       edge ``4 - C`` or later (``C`` columns) may be lost, never in part, and an earlier one
       is stored. ``K``
       becomes 0, queues, FIFOs and the training window's valid bits clear, counters,
       ``ERR_LOG``, ``CTRL``, ``EPOCH`` and ``INJECT`` return to reset values. Line data and
       the hint table are kept.
   * - First command after a core reset
     - Taken in the first cycle that ``w_cmd_ready`` is high, like any other.
   * - ``ERR_LOG`` and a core reset alone
     - ``ERR_LOG`` is zero after edge 4 of the reset. No read presented before the reset is
       counted or logged after it, including one that still leaves east after edge 3. An
       access to ``ERR_LOG`` during the reset leaves not done.
   * - First counted read after a core reset
     - No read is counted in the first cycle after the reset ends, because reads in flight
       were lost. The first read taken after the reset that is counted is logged as the
       first, with valid set, its tag and overflow clear.
   * - Ring read of ``ERR_LOG`` right after a core reset
     - Carried out once the core has waited its 32 cycles. It returns zero unless a read has
       been counted since the reset.
   * - Ring reset in mid-frame
     - A frame being received is lost and nothing is written. A frame being sent is cut off,
       and the next stop discards the short run.
   * - First frame after a ring reset
     - ``ring_in_valid`` must be low at the first three ``ring_clk`` edges that sample
       ``ring_rst_n`` high (two synchronizer stages and the idle cycle). A frame that starts
       earlier is discarded whole.
   * - ``ERR_LOG`` and a ring reset alone
     - ``ERR_LOG`` is in the ``clk`` domain and keeps its value and its logging. A clearing
       write that the core has already taken completes, and only its response is lost. One
       that the core has not seen is dropped, and the log is kept.
   * - Counted read in the first cycle after a ring reset
     - Logged as at any other time, since the core does not see the ring reset.
   * - Ring read of ``ERR_LOG`` right after a ring reset
     - ``ring_in_valid`` must be low at the first three ``ring_clk`` edges that sample
       ``ring_rst_n`` high (two synchronizer stages and the idle cycle). A frame that starts
       earlier is discarded whole. A frame taken returns the value kept through the
       reset.

Bank partition ports
--------------------

Each ``llc_bank`` sits in column ``c`` of one of two rows. Bank ``b`` is in column
``C - 1 - (b >> 1)``, in the north row for even ``b`` and the south row for odd ``b``, so
the banks that can be borrowed fill the west columns. The line command chain and the return
chain run west to east through the banks of each row. Every output is driven from a register,
except ``cmd_out_valid`` and ``cmd_out_hop``, which pass one gate after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock, and a synchronous reset from the top's reset tree.
   * - ``cmd_in_valid``, ``cmd_in_write``
     - in (west)
     - 1, 1
     - A line command, and write (1) or read (0).
   * - ``cmd_in_hop``
     - in (west)
     - 2
     - Columns still to pass. 0 means this bank.
   * - ``cmd_in_set``, ``cmd_in_way``
     - in (west)
     - 8, 1
     - Set and bank way.
   * - ``cmd_in_tag``
     - in (west)
     - 8
     - Read tag.
   * - ``cmd_in_inject``
     - in (west)
     - 2
     - Error to store with this write: 0 none, 1 single, 2 double.
   * - ``cmd_in_data``
     - in (west)
     - 512
     - Write data.
   * - ``cmd_out_*``
     - out (east)
     - as above
     - The command for the next column: valid when the hop count was not 0, hop count less
       one.
   * - ``ret_in_valid``, ``ret_in_tag``, ``ret_in_err``, ``ret_in_fix``, ``ret_in_data``
     - in (west)
     - 1, 8, 1, 1, 512
     - Return chain from the west neighbour, all zero when not valid.
   * - ``ret_out_*``
     - out (east)
     - as above
     - Return chain to the east. ``fix`` marks a corrected single error.
   * - ``md_req_valid``
     - in
     - 1
     - A metadata operation for this bank.
   * - ``md_req_op``
     - in
     - 2
     - 0 lookup, 1 update, 2 clear the line.
   * - ``md_req_index``
     - in
     - 9
     - Line: bank way in bit 8, set in bits 7:0.
   * - ``md_req_tag``, ``md_req_succ``, ``md_req_prio``
     - in
     - 10, 20, 2
     - Entry fields.
   * - ``md_req_inject``
     - in
     - 2
     - Error to store with this operation's write-back: 0 none, 1 single, 2 double.
   * - ``md_rsp_valid``, ``md_rsp_hit``, ``md_rsp_succ``, ``md_rsp_err``
     - out
     - 1, 1, 20, 1
     - Response of a lookup or update, three cycles after the request was taken, all zero
       otherwise, so that the top can OR the banks' responses.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1 each
     - Scan chain of the bank.

Counting the edge that loads the bank's command register as ``q``, a read accesses the
SRAMs at ``q + 1``, registers the way-selected raw line and syndromes at ``q + 2`` and loads
the corrected line into the return register at ``q + 3``. A write stores its encoded line at
``q + 1``. Counting the edge that loads the metadata request register as ``r``, the bank reads
the line at ``r + 1``, registers it at ``r + 2``, loads the response at ``r + 3`` and writes
the line back at ``r + 4``. A clear writes the empty line at ``r + 4``.
