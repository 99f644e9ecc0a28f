Barwing-COW interface specification
===================================

Barwing-COW sits between the front-end and one back-end channel group. For
every block command it decides whether the command can go to its chunk in
place or must be redirected to a new chunk, because the chunk is still shared
with a snapshot. This document gives what is seen at the ports and registers
of ``barwing_cow``, fully enough to verify the block from it. The plan of the
design, with its pipeline, floorplan and clocking, is in the Barwing-COW
specification.

Terms
-----

A sector is 512 bytes. A chunk is 256 KiB, which is 512 sectors. A chunk
number is volume-relative (LBA bits 47:9) unless it is called physical. A
piece is the part of a command that lies inside one chunk. A beat is one
256-bit AXI data transfer (32 bytes), so a sector is 16 beats and a chunk is
8,192 beats. A block is 2 KiB of a chunk (64 beats, 4 sectors), and a chunk
has 128 blocks.

Cycle counts are in ``clk`` cycles unless ``pclk`` is named.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output
comes from a flip-flop. The valid and ready outputs of the ``clk`` domain are
also gated low by the main reset (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 60

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 900 MHz (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``cmd_valid``
     - in
     - 1
     - clk
     - Command offered
   * - ``cmd_ready``
     - out
     - 1
     - clk
     - Command taken when both are high
   * - ``cmd_data``
     - in
     - 128
     - clk
     - Command (Command format)
   * - ``be_valid``
     - out
     - 1
     - clk
     - Piece offered to the back-end
   * - ``be_ready``
     - in
     - 1
     - clk
     - Piece taken when both are high
   * - ``be_data``
     - out
     - 128
     - clk
     - Piece (Piece format)
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - clk
     - Write address handshake
   * - ``axi_awid``
     - out
     - 4
     - clk
     - Always 0
   * - ``axi_awaddr``
     - out
     - 48
     - clk
     - Physical window address of a block of the new chunk
   * - ``axi_awlen``
     - out
     - 8
     - clk
     - Always 63 (64 beats)
   * - ``axi_awsize``
     - out
     - 3
     - clk
     - Always 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - clk
     - Always 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - clk
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - clk
     - Copy data
   * - ``axi_wstrb``
     - out
     - 32
     - clk
     - All ones, or all zeros on a beat of a sector that the write covers
   * - ``axi_wlast``
     - out
     - 1
     - clk
     - Last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - clk
     - Write response handshake
   * - ``axi_bid``
     - in
     - 4
     - clk
     - Ignored
   * - ``axi_bresp``
     - in
     - 2
     - clk
     - 0 OKAY, 1 EXOKAY, 2 SLVERR, 3 DECERR
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - clk
     - Read address handshake
   * - ``axi_arid``
     - out
     - 4
     - clk
     - Always 0
   * - ``axi_araddr``
     - out
     - 48
     - clk
     - Volume window address of a block of the old chunk
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - clk
     - Always 63, 5 and 1
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - clk
     - Read data handshake
   * - ``axi_rid``
     - in
     - 4
     - clk
     - Ignored
   * - ``axi_rdata``
     - in
     - 256
     - clk
     - Copy data
   * - ``axi_rresp``
     - in
     - 2
     - clk
     - As ``axi_bresp``
   * - ``axi_rlast``
     - in
     - 1
     - clk
     - Ignored; the block counts 64 beats a burst
   * - ``fl_valid``
     - in
     - 1
     - clk
     - Free-list word offered by firmware
   * - ``fl_ready``
     - out
     - 1
     - clk
     - Word taken when both are high
   * - ``fl_data``
     - in
     - 32
     - clk
     - Bits 28:0 physical chunk number; bits 31:29 ignored
   * - ``log_valid``
     - out
     - 1
     - clk
     - Remap record offered
   * - ``log_ready``
     - in
     - 1
     - clk
     - Record taken when both are high
   * - ``log_data``
     - out
     - 64
     - clk
     - Remap record (Remap record format)
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Access complete
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``apb_pready``
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs; each chain inverts

Hold ``scan_en`` at 0 in functional operation. While it is 0, ``scan_in`` has
no effect.

Handshakes
~~~~~~~~~~

The ``cmd_``, ``be_``, ``fl_``, ``log_`` and AXI channels are valid/ready
ports. A transfer happens in a cycle in which valid and ready are both high.
A sender that raises valid keeps it and its data unchanged until the
transfer. The block follows this rule on every port where it sends, and the
testbench must follow it where the block receives. Ready may rise and fall
at any time, and the block never waits for valid before it raises ready.
Every port can move one transfer per cycle.

Command format
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``lba``
     - First sector, relative to the volume
   * - 63:48
     - ``length``
     - Sectors, 1 to 65,535; 0 is an error. ``lba`` + ``length`` must not
       exceed 2\*\*48, which the block does not check.
   * - 79:64
     - ``tag``
     - Returned unchanged in every piece
   * - 87:80
     - ``volume``
     - Index into the generation table
   * - 91:88
     - ``opcode``
     - 0 read, 1 write; other values are errors
   * - 127:92
     -
     - Ignored

Piece format
------------

The splitter cuts each command at 256 KiB chunk boundaries. The first piece
starts at ``lba`` and ends at the end of the command or of its chunk,
whichever comes first. Each later piece starts a chunk. A command of length
0, or one whose opcode is not 0 or 1, gives exactly one piece with the
command's own ``lba`` and ``length``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``lba``
     - In place: the piece's first sector, relative to the volume.
       Redirected: the physical sector, new chunk times 512 plus the
       piece's offset in its chunk (bits 47:38 zero)
   * - 63:48
     - ``length``
     - Sectors in the piece, 1 to 512 (0 for a zero-length command)
   * - 79:64
     - ``tag``
     - The command's tag
   * - 87:80
     - ``volume``
     - The command's volume
   * - 91:88
     - ``opcode``
     - The command's opcode
   * - 92
     - ``redirect``
     - 1 when ``lba`` is physical
   * - 93
     - ``error``
     - 1 when the piece has an error cause
   * - 96:94
     - ``cause``
     - Error cause (below), 0 when ``error`` is 0
   * - 97
     - ``first``
     - First piece of its command
   * - 98
     - ``last``
     - Last piece of its command
   * - 127:99
     -
     - Zero

.. list-table:: Error causes, highest priority first
   :header-rows: 1

   * - Cause
     - Condition
   * - 1
     - Opcode is neither read nor write
   * - 2
     - Length is 0
   * - 3
     - The volume's generation-table entry is not valid
   * - 4
     - The piece's chunk number is at or above the volume's size
   * - 5
     - Write to a volume that is not writable

A piece with an error leaves in place with ``redirect`` 0, touches no
ownership bit, and is counted in ``CNT_ERRORS``. It is ordered like a read
of the chunk of its ``lba``.

Decisions
---------

For a piece without an error, the lookup reads the volume's generation-table
entry and the chunk's ownership bit. A set bit means that the volume's live
image owns the chunk.

.. list-table::
   :header-rows: 1

   * - Piece
     - Ownership bit
     - Result
   * - read
     - any
     - leaves in place
   * - write
     - set
     - leaves in place
   * - write, offset 0 and length 512
     - clear
     - redirected, no copy
   * - write covering part of the chunk
     - clear
     - redirected, copy of the other sectors

A redirect pops one word from the free list as its new chunk, sets the
ownership bit, takes a scoreboard entry and leaves on ``be_`` with
``redirect`` set. The entry covers the volume and chunk until it retires.

Every piece counts once in ``CNT_DECISIONS``, and every redirect in
``CNT_REDIRECTS``.

Generation-table entry
~~~~~~~~~~~~~~~~~~~~~~

One 64-bit entry for each of the 256 volumes, written by firmware through
``GT_*``. Its contents are unknown after power-up.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - The volume exists
   * - 1
     - ``writable``
     - Writes are allowed
   * - 7:2
     -
     - Reserved, write 0
   * - 15:8
     - ``generation``
     - Snapshot generation, copied into remap records
   * - 33:16
     - ``base``
     - First bitmap index of the volume
   * - 52:34
     - ``size``
     - Volume size in chunks, 0 to 262,144
   * - 63:53
     -
     - Reserved, write 0

Ownership bitmap
~~~~~~~~~~~~~~~~

The bitmap holds 262,144 bits in eight banks of 256 words of 128 bits. A
piece's bitmap index is ``(base + chunk) mod 2**18``. The index selects the
bit as follows.

.. list-table::
   :header-rows: 1

   * - Index bits
     - Selects
   * - 2:0
     - bank
   * - 9:3
     - bit within the 128-bit word
   * - 17:10
     - word (row) within the bank

Consecutive chunks of a volume therefore fall in consecutive banks. The
contents are unknown after power-up, and firmware writes every word before
it sets ``ENABLE``.

Remap record format
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``generation``
     - The volume's generation as read at the piece's lookup
   * - 25:8
     - ``chunk``
     - Volume-relative chunk number (bits 17:0)
   * - 54:26
     - ``new_chunk``
     - Physical chunk number from the free list
   * - 62:55
     - ``volume``
     - Volume
   * - 63
     - ``error``
     - 1 when firmware released the entry after a copy error

Copy
----

A partial redirected write starts a copy of the other sectors from the old
chunk into the new one. The copy reads through the volume window and writes
through the physical window of the AXI address map.

.. list-table:: AXI address windows
   :header-rows: 1

   * - Window
     - Bit 47
     - Bits 46:36
     - Bits 35:18
     - Bits 17:0
   * - volume (reads)
     - 1
     - 46:39 volume, 38:36 zero
     - chunk number
     - byte offset in the chunk
   * - physical (writes)
     - 0
     - 46:36 new chunk bits 28:18
     - new chunk bits 17:0
     - byte offset in the chunk

A copy handles the chunk's 128 blocks in ascending order and leaves out
every block whose four sectors the write covers. For each other block it
reads one 64-beat burst and then writes one 64-beat burst at the same
offset. A beat of a sector that the write covers is written with
``axi_wstrb`` zero, every other beat with all 32 strobes set. Every burst
uses ID 0, so read data returns in order.

A copy has completed when every read beat and every write response of its
bursts has arrived with OKAY (EXOKAY counts as OKAY). Up to four copies run
at once. A job that finds every context busy waits, and the oldest waiting
job starts when a context frees.

Copy rate
~~~~~~~~~

A single copy reaches one beat per cycle on each of R and W while the AXI
slave answers each read burst within 120 cycles of its address and accepts
write beats without back-pressure. The block holds four 64-beat staging
buffers in one pool, so at most four read bursts are outstanding.

Copy errors
~~~~~~~~~~~

A read beat or write response with SLVERR or DECERR stops its copy. The
context issues no new burst, takes every response still due, and then holds
the error in ``COPY_ERR``. The entry stays live and posts no record, so any
piece to the chunk keeps waiting. Firmware then writes ``COPY_ERR_CMD``:

* ``RESTART`` runs the whole copy again from its first block.
* ``RELEASE`` ends the copy and posts its record with ``error`` set, after
  which the entry retires as usual.

Other copies go on while one is stopped.

Remap log
---------

A redirect's record is pushed into the log when its redirected piece has
been taken on ``be_`` and its copy, if it has one, has completed. Records
leave on ``log_`` in the order in which they were pushed, one per cycle
while ``log_ready`` is high and the log memory is empty. Three records
wait in flip-flops ahead of the memory (the head). Under a push in every
cycle one of them holds the record on ``log_``, and a push takes the last
place also in a cycle in which a record leaves, so stalls of two cycles in
all within one unbroken run of records cost nothing. In release 2.0 a push
into a full head went to the memory even while a record left, so two
stalls of one cycle in such a run started a drain (review row R38).

After a longer stall under a push in every cycle, the head flip-flops fill
and later pushes go into the memory, which has a single port and is read
only in a cycle without a push. So that it drains at the consumer's rate,
the block admits no new redirect while the memory drains. The drain starts
in the cycle after the memory holds records, the head has room for a read
and a record has been taken in that cycle and the one before, and it ends
when the memory is empty, or when the head is full and no record is taken.
A write that needs a redirect then waits in the wait queue, as when the
scoreboard is full, and reads and in-place writes pass until the four wait
places are taken. The redirects already admitted push their last records,
the memory is read in every cycle and records leave at one per cycle until
it is empty, and admission resumes in the cycle after. A consumer that
takes a record at most every other cycle starts no drain, and a stall ends
one. A consumer that takes records in two cycles in a row but not in every
cycle starts a drain whenever the head fills, and the drain's stop and
start then set the record rate, which can be below that of a consumer at
one in two: 0.41 at two cycles in three, 0.45 at three in four, 0.61 at
seven in eight (run B5). During a stall the memory therefore fills until every scoreboard
entry holds a record and new redirects wait for entries. No record is lost,
duplicated or reordered. The log cannot overflow, because every record
belongs to a live scoreboard entry, so it holds at most
``SCOREBOARD_DEPTH`` records (29) of its 128 words.

The testbench run ``+test=log_drain +seed=1`` measures this with a
whole-chunk redirect offered in every cycle, to chunks in changing banks,
with the free list refilled as words are taken, so that it never runs
empty. Before each stall a record must leave in each of 64 cycles, which
shows a push in every cycle. A figure is the number of clock edges in its
window at which a transfer is taken, divided by the edges in the window,
and redirects must still be offered at the end of the window. The run
checks every record against the reference model and that each redirect
gave exactly one record. The drain starts two cycles after ``log_ready``
rises at the end of a stall, in the cycle after two records were taken in a
row. After a stall of two cycles the run requires a record and a piece at
every edge of the window. After a longer stall it requires that no piece is
taken on ``be_`` from eight cycles after the drain starts until the memory
is empty, and that records then leave in every cycle until none is owed.
Every window must give at least 0.95 records per cycle. Sign-off holds the
three drain figures to at least 0.90 at ``SCOREBOARD_DEPTH`` 29.
``log_full_release_decisions_per_cycle`` falls with the depth, to 0.8984 at
48 (run B4), because the drain holds admission while every entry's record
leaves.
Run B3 of release 2.1 gave the figures below, and run B2 of release
2.0 the same but after a stall of two cycles, as noted:

.. list-table:: Remap log under ``log_ready`` stalls, run B3
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Window
     - Measured
   * - ``log_drain_records_per_cycle``
     - Records taken on ``log_`` in the 512 cycles from the first cycle
       with ``log_ready`` high after a stall of 2, 4, 8 or 16 cycles. The
       figure is the lowest of the four.
     - 1.0000 after 2 cycles (B2: 0.9609), 0.9609 after 4 and 8, 0.9629
       after 16
   * - Decisions after a stall, printed in the run's log
     - Pieces taken on ``be_`` in the same windows
     - 1.0000 (B2: 0.9570), 0.9531, 0.9453, 0.9316
   * - ``log_full_decisions_per_cycle``
     - Pieces taken on ``be_`` in the last 256 of 320 cycles with
       ``log_ready`` held low, while ``LOG_LEVEL`` and ``SB_LEVEL`` read 29
     - 0.0000
   * - ``log_full_release_records_per_cycle``
     - Records taken on ``log_`` in the 512 cycles from the first cycle
       with ``log_ready`` high after the hold
     - 0.9805
   * - ``log_full_release_decisions_per_cycle``
     - Pieces taken on ``be_`` in the same window
     - 0.9355
   * - ``slow_log_decisions_per_cycle``
     - Pieces taken on ``be_`` in 512 cycles, from 64 cycles after
       ``log_ready`` begins to be high in one cycle of four. Records leave
       at the same rate.
     - 0.2500
   * - ``half_rate_log_records_per_cycle``
     - Records taken on ``log_`` in the same window with ``log_ready`` high
       one cycle in two
     - 0.4746
   * - ``third_rate_log_records_per_cycle``
     - The same with ``log_ready`` high one cycle in three
     - 0.3340

A drain costs a window about 20 cycles, in which the redirects held during
the drain are decided and their first records pushed. A consumer that takes
records at most one cycle in two sets the record rate, to within 10% of its
own, and the run fails below that. Such a consumer also sets the decision
rate of a redirect stream once the scoreboard is full. Before release 1.2 the log memory took
every push after a stall of two cycles or more, and records and decisions
ran at about one every two cycles until the stream paused (run B1, 0.4766
records per cycle after a stall of two cycles).

A drain depends on the log alone. A copy that stops with an error during a
drain neither ends the drain early nor keeps it up, and redirects to other
chunks are admitted again as soon as it ends. The stopped entry posts its
record only after ``COPY_ERR_CMD`` (see Copy errors). An APB reset leaves a
drain running, because the log is in the ``clk`` domain. A main reset ends
a drain with the rest of the log, so the first redirect after the reset
does not wait for one.

A scoreboard entry retires in the cycle after its record is taken on
``log_``. Until then, every piece to its volume and chunk waits.

Free list
---------

Firmware pushes physical chunk numbers on ``fl_``. The free list holds 512
words and leaves them in the order pushed. ``fl_ready`` is low while the list
is full and during the main reset. Words are not checked, so firmware must push
each free chunk once.

Order and contention
--------------------

Pieces to one volume and chunk leave on ``be_`` in the order in which
their commands arrived. The order between pieces to different chunks is
free, also between pieces of one command, because a piece that waits is
passed by the pieces behind it. Pieces of a command that nothing holds
leave in order. The back-end reassembles a command by its ``tag`` with the
``first`` and ``last`` flags and the pieces' ``lba`` and ``length``. The
testbench must check order per volume and chunk, and must not check it
between chunks.

Without contention the first piece of a command is valid on ``be_valid``
six cycles after the cycle in which the command was taken, and every further
piece one cycle after the one before. The requirement is at most eight.

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A piece to the volume and chunk of a live scoreboard entry
     - Waits until the entry retires, then reads the ownership bit again.
       It leaves after the redirected piece, and after the remap record has
       been taken on ``log_``.
   * - A write to the same chunk as an older write that is still in the
       lookup
     - If the older write redirects, the younger waits on its entry. If the
       older leaves in place, the younger never enters the wait queue. It
       is only held one cycle by the same-bank rule when it directly
       follows the older write.
   * - A read or owned write to the same chunk as an older write in the
       lookup that leaves in place
     - Never enters the wait queue. The same-bank rule still applies.
   * - Two pieces in a row to one bitmap bank
     - Only writes read a bank. A write directly behind a write to the same
       bank is held one cycle before its bank read, so the bank's
       write-back is never lost. Writes run at one per cycle while
       consecutive writes fall in different banks, and reads at one per
       cycle in any bank.
   * - Two pieces to one bitmap word (same bank and row)
     - The later one sees every bit that the earlier one set.
   * - A redirect when the scoreboard is full or the free list is empty
     - The piece waits until both are available. Waiting redirects take
       freed entries and new free-list words oldest first, ahead of new
       pieces, so a waiting redirect cannot be starved.
   * - A redirect while the log memory drains (see Remap log)
     - The piece waits as when the scoreboard is full, and leaves once
       the memory is empty, oldest first.
   * - Waiting pieces
     - Up to four wait. Later pieces to other chunks pass them. A fifth
       piece that must wait holds every later piece, and ``cmd_ready``
       falls when the input buffer is full.
   * - A piece that finds an older piece to its chunk waiting
     - Waits behind it.
   * - ``fl_`` push while the list is read
     - Both happen in the same cycle. The word waits at most one cycle in a
       push buffer, and ``fl_ready`` stays high.
   * - Several records ready
     - Pushed one per cycle in the order their conditions were met. A
       record whose piece was taken on ``be_`` and one whose copy completed
       within two cycles of each other may be pushed in either order.
   * - Several copy jobs waiting for a context
     - The oldest starts first.
   * - Fill or indirect bitmap access against commands
     - See Bitmap fill and indirect access. The access runs only once the
       command path is drained, so no piece sees a half-done fill.
   * - Generation-table write against commands
     - Pieces that read the table after the write's APB access has
       completed see the new entry. A piece already past its table read
       keeps the old entry, including the generation for its record.
   * - APB against the command path
     - Register reads and writes do not stop the command path, except a
       generation-table access, which holds the splitter for one cycle.

Bitmap fill and indirect access
-------------------------------

The fill engine sets or clears the ownership bits ``FILL_FIRST`` up to
``FILL_FIRST + FILL_COUNT - 1`` (indices modulo ``2**18``). Firmware runs it
in two steps.

1. Set ``CTRL.HOLD``. ``cmd_ready`` falls in the next cycle. Wait for
   ``STATUS.DRAINED``, which means that the input buffer, the splitter, the
   wait queue, the lookup and the east output buffer are empty. Then confirm
   with the back-end that every write it has taken is complete. A piece
   that waits on a copy stopped by an error keeps ``DRAINED`` low until
   ``COPY_ERR_CMD``, so answer ``COPY_ERR`` while you wait.
2. Write ``FILL_CMD`` with ``GO`` and ``VALUE``. ``STATUS.FILL_BUSY`` is set
   until the fill is done. Then clear ``CTRL.HOLD``.

``GO`` without ``HOLD`` is also safe for the block: it drops ``cmd_ready`` at
once, waits for ``DRAINED`` and raises ``cmd_ready`` again when the fill is
done. The back-end step is then left out.

Scoreboard entries, copies and records are not touched by a fill. A chunk
whose bit a fill clears while its entry is live is redirected again by the
next write to it, once that entry has retired. The record of the first
redirect keeps the generation that its piece read.

An indirect bitmap access (``BM_CMD``) follows the same rule as ``GO``: it
holds ``cmd_ready`` low, waits for ``DRAINED``, reads or writes the word
named by ``BM_ADDR``, and releases the hold. ``STATUS.BM_BUSY`` is set
meanwhile.

Registers
---------

The registers are in the ``clk`` domain, behind the APB bridge. An access
takes a few ``pclk`` cycles while the request and acknowledge cross. A
write acts in one ``clk`` cycle between the start and the completion of its
access, and which cycle is not fixed. An
address that no register decodes returns ``apb_pslverr`` with read data 0
and no effect. A write to a read-only register has no effect and no error.
Fields not listed read as 0. A read of a WO register returns 0 without an
error.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42574331
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     -
     - 7:0 scoreboard depth, 11:8 copy contexts (4), 15:12 wait places (4),
       25:16 free-list capacity (512)
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``: commands are taken; 1 ``HOLD``: ``cmd_ready`` held low
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - 0 ``OPEN`` (``ENABLE`` set, ``HOLD`` clear and no fill or bitmap
       access holding ``cmd_ready``), 1 ``DRAINED``, 2
       ``FILL_BUSY``, 3 ``BM_BUSY``, 4 ``COPY_ERROR``, 5 ``FL_EMPTY``, 6
       ``SB_FULL``
   * - 0x010
     - ``FL_LEVEL``
     - RO
     - 0
     - 9:0 words in the free list
   * - 0x014
     - ``LOG_LEVEL``
     - RO
     - 0
     - 8:0 records waiting in the log
   * - 0x018
     - ``SB_LEVEL``
     - RO
     - 0
     - 6:0 live scoreboard entries
   * - 0x01C
     - ``COPY_STATE``
     - RO
     - 0
     - 3:0 number of busy contexts (0 to 4), a context that holds a
       stopped copy among them, 15:8 jobs waiting for a context
   * - 0x020
     - ``CNT_DECISIONS``
     - RW
     - 0
     - Pieces decided; a write clears it
   * - 0x024
     - ``CNT_REDIRECTS``
     - RW
     - 0
     - Redirects; a write clears it
   * - 0x028
     - ``CNT_COPIES``
     - RW
     - 0
     - Copies completed with OKAY; a write clears it
   * - 0x02C
     - ``CNT_ERRORS``
     - RW
     - 0
     - Pieces with an error cause; a write clears it
   * - 0x030
     - ``CNT_STALLS``
     - RW
     - 0
     - Entries into the wait queue: a piece that waits for a free place
       counts when it enters one, and a write that waits again at its
       decision after its release counts again. Redirects held by a log
       drain are among them. A write clears it.
   * - 0x040
     - ``GT_INDEX``
     - RW
     - 0
     - 7:0 volume
   * - 0x044
     - ``GT_DATA_LO``
     - RW
     - 0
     - Entry bits 31:0
   * - 0x048
     - ``GT_DATA_HI``
     - RW
     - 0
     - Entry bits 63:32
   * - 0x04C
     - ``GT_CMD``
     - WO
     -
     - 0 ``READ``: entry to ``GT_DATA``; 1 ``WRITE``: ``GT_DATA`` to entry.
       The access is done when the APB write completes
   * - 0x050
     - ``BM_ADDR``
     - RW
     - 0
     - 2:0 bank, 10:3 row
   * - 0x054
     - ``BM_DATA0``
     - RW
     - 0
     - Word bits 31:0
   * - 0x058
     - ``BM_DATA1``
     - RW
     - 0
     - Word bits 63:32
   * - 0x05C
     - ``BM_DATA2``
     - RW
     - 0
     - Word bits 95:64
   * - 0x060
     - ``BM_DATA3``
     - RW
     - 0
     - Word bits 127:96
   * - 0x064
     - ``BM_CMD``
     - WO
     -
     - 0 ``READ``: word to ``BM_DATA``; 1 ``WRITE``: ``BM_DATA`` to word.
       Poll ``STATUS.BM_BUSY``
   * - 0x070
     - ``FILL_FIRST``
     - RW
     - 0
     - 17:0 first bitmap index
   * - 0x074
     - ``FILL_COUNT``
     - RW
     - 0
     - 18:0 number of bits, 0 to 262,144
   * - 0x078
     - ``FILL_CMD``
     - WO
     -
     - 0 ``GO``, 1 ``VALUE``. Ignored while ``FILL_BUSY``
   * - 0x080
     - ``COPY_ERR``
     - RO
     - 0
     - 0 ``VALID``, 2:1 context, 8:3 scoreboard entry, 10:9 response, 11
       channel (0 read, 1 write). Shows the lowest stopped context
   * - 0x084
     - ``COPY_ERR_CMD``
     - WO
     -
     - 0 ``RESTART``, 1 ``RELEASE``, for the context shown in ``COPY_ERR``

Writing both ``READ`` and ``WRITE`` in ``GT_CMD`` or ``BM_CMD`` performs the
write. A ``BM_CMD`` while ``BM_BUSY`` or ``FILL_BUSY`` is set is ignored, and
so is a ``FILL_CMD`` while ``BM_BUSY`` is set. ``BM_CMD`` and ``FILL_CMD``
use ``BM_ADDR``, ``BM_DATA0`` to ``BM_DATA3``, ``FILL_FIRST`` and
``FILL_COUNT`` as they are when the command is written. A bitmap read
replaces ``BM_DATA`` when ``BM_BUSY`` clears.

Counters are 32 bits and wrap. A counter counts an event one cycle after
it happens. When a clearing write and an event meet in one cycle, the
clear wins and the event is not counted.

``COPY_ERR_CMD`` acts on the context that ``COPY_ERR`` shows when the
write arrives. With both bits set, only ``RELEASE`` acts. A write while
``COPY_ERR.VALID`` is 0 has no effect.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a reset synchronizer of its
own domain, two ``clk`` or ``pclk`` cycles after the reset input rises.

Main reset alone
~~~~~~~~~~~~~~~~

* Every ready and valid output of the ``clk`` domain (``cmd_ready``,
  ``be_valid``, ``fl_ready``, ``log_valid``, every AXI valid and ready) falls
  in the same moment as ``rst_n``, without waiting for a clock edge, and
  stays low until the reset synchronizer releases. No port takes or offers a
  transfer during the reset.
* A fall of ``rst_n`` exactly at a rising edge of ``clk`` counts as before
  that edge, so no port takes or offers a transfer at it. A port partner
  whose flip-flops sample at that edge may see the outputs before they
  fall, and a transfer that it counts there is lost with the rest of the
  traffic in flight.
* Every pipeline, the wait queue, the scoreboard, the copy contexts, the free
  list and the log are cleared. Commands, copies and records in flight are
  lost. Every register resets to its reset value, so ``ENABLE`` is 0.
* The SRAM contents are kept but are no longer trusted. ``cmd_ready`` stays
  low until firmware has rebuilt the bitmap, refilled the free list and set
  ``ENABLE``. ``fl_ready`` rises as soon as the reset ends, so a word
  offered in the first cycle after the reset is taken at the third rising
  edge of ``clk`` after ``rst_n`` rises. ``log_valid`` stays low until a
  redirect decided after the reset has left on ``be_``.
* An APB access during the main reset completes with ``apb_pslverr`` and no
  effect. This holds for an access that begins before the reset and ends
  after it, however short the reset: a write of ``ENABLE`` that spans a
  main reset never sets it. The reset meets every access whose answer is
  not yet registered on ``pclk`` when ``rst_n`` falls. Only an access whose
  ``apb_pready`` has already risen, at the ``pclk`` edge before the one that
  completes it, may complete as answered when ``rst_n`` falls, and it then
  carries the register's value.
* After the main reset, an access whose setup phase starts after the
  ``clk`` domain's reset synchronizer has released completes normally, with
  no extra ``pclk`` cycle, while the ``clk`` frequency is at least 6.67
  times that of ``pclk``. With a slower ``clk`` it may instead end with
  ``apb_pslverr`` and no effect, and firmware repeats it.
* The AXI slave must be reset with ``rst_n``, because an AXI4 burst cut off
  by a reset cannot be resumed.

APB reset alone
~~~~~~~~~~~~~~~

* The APB transfer in progress is abandoned. ``apb_pready`` and
  ``apb_pslverr`` are low during the reset.
* The ``clk`` domain keeps running. It finishes an access that it has begun,
  and takes no new request until the acknowledge has returned low.
* After the reset the ``pclk`` side starts no request until it has seen the
  acknowledge low, so an old acknowledge cannot complete a new access. The
  first access after the reset may therefore take longer but completes
  correctly.

Throughput figures
------------------

The workload run of the testbench prints two figures over its steady phase.
``chunk_decisions_per_cycle`` is the number of pieces taken on ``be_``
divided by the cycles of a window in which commands are offered at full rate
with consecutive pieces in different banks and every ready held high.
``copy_beats_per_cycle`` is the number of W beats taken divided by the
cycles of a window in which at least one copy is running, with the AXI slave
at its stated latency. Both must be at least 0.98.

Integration contracts
---------------------

* The log consumer applies a record to the chunk map before it raises
  ``log_ready`` for it.
* The back-end resolves an in-place piece through the chunk map when it
  takes it on ``be_``, and keeps the order of the pieces it takes to one
  chunk.
* The AXI slave resolves volume-window addresses like an in-place piece, is
  reset with ``rst_n``, and answers read bursts within 120 cycles for the
  full copy rate.
* Firmware takes a snapshot by writing the volume's new generation with
  ``GT_CMD`` and then clearing the volume's ownership bits with a fill, in
  the two steps above.
