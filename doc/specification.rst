Barwing-COW specification
=========================

Barwing-COW is the copy-on-write snapshot redirector of one back-end channel
group. It takes block commands from the front-end, cuts them at 256 KiB chunk
boundaries and decides for each piece whether it can go to its chunk in
place or must go to a new chunk, because the chunk is still shared with a
snapshot. A redirect takes a new chunk from a free list that firmware
refills, sets the chunk's ownership bit, copies the rest of the old chunk
into the new one over AXI4 in the background and posts a remap record to
firmware.

The block is one flat level, ``barwing_cow``, of about 50,000 standard cells
and 16 SRAM macros in ASAP7. It runs on ``clk`` at 900 MHz, with an APB3
slave on a separate clock, ``pclk``. What you see at its ports and registers
is given in the Barwing-COW interface specification. This document gives the
design behind them: units, pipeline, memories, clocking, floorplan, power
grid, timing budgets and verification.

Figures marked *(estimate)* rest on the SRAM views of the platform, which
are abstract and characterized at the typical corner only.

Units
-----

Each unit is one module in its own file. SRAMs, clock gates, synchronizers
and reset synchronizers stand behind wrappers (``cow_sram_*``,
``cow_clock_gate``, ``cow_sync`` and ``cow_reset_sync``), so that library
cells appear nowhere else in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``cow_cmd_in``
     - Two-entry skid buffer on the west command port
   * - ``cow_splitter``
     - Cuts a command into pieces, one per cycle, with no bubble between
       commands
   * - ``cow_lookup``
     - Generation-table read, bounds and write-permission checks, bitmap
       index
   * - ``cow_bitmap``
     - Eight bitmap banks with bit select, write-back buffers and bypass
   * - ``cow_scoreboard``
     - Entries, overlap check, wait queue, copy job queue and retire
   * - ``cow_decide``
     - Decision for each piece, redirected piece, remap record and bitmap
       write-back
   * - ``cow_free_list``
     - Free-chunk FIFO in two banks with a three-word head, north refill
       port
   * - ``cow_remap_log``
     - Record FIFO with three head records, north drain port
   * - ``cow_cmd_out``
     - Six-place east output, a four-entry queue ahead of a two-entry
       output buffer
   * - ``cow_copy_engine``
     - Four copy contexts, AXI4 read and write channels, sector skipping
   * - ``cow_staging``
     - Pool of four 2 KiB burst buffers, one filling and one draining at a
       time
   * - ``cow_apb_bridge``
     - APB3 slave in the ``pclk`` domain and its crossing to ``clk``
   * - ``cow_regs``
     - Control, status, counters, table and bitmap access and the fill
       engine, in the ``clk`` domain

Pipeline
--------

A command is taken on ``cmd_`` at edge 0, and its pieces follow one per
cycle. Edges below are rising edges of ``clk`` counted from edge 0 for the
first piece.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 0
     - ``cow_cmd_in`` captures the command in its two-entry skid buffer.
       ``cmd_ready`` comes from a register.
   * - 1
     - ``cow_splitter`` registers the first piece, and the generation table
       is read with the piece's volume as its address. A piece held at
       edge 1 keeps its entry in a saved register. In the following cycle
       the piece goes through the overlap compare, and its bounds, write
       permission, error cause and bitmap index are computed from the
       entry.
   * - 2
     - ``cow_lookup`` registers the piece with its cause, index, generation
       and dependency state. In the following cycle the scoreboard decides
       whether the piece is held at edge 2, moves to the wait queue or
       takes the bank-read slot.
   * - 3
     - The piece in the bank-read slot reads its bitmap bank if it is a
       write without an error. Reads and error pieces pass without a bank
       access. In the following cycle each bank selects the bit beside its
       pins, with the bypass from its write-back buffer, and an 8:1 choice
       picks the piece's bank.
   * - 4
     - The ownership bit and the bank word are registered. In the following
       cycle ``cow_decide`` decides whether the piece is a read, goes in
       place, redirects or waits for a scoreboard slot or a free-list word.
   * - 5
     - The outgoing piece is registered. A redirect pops the free list,
       inserts its scoreboard entry and loads its bank's write-back buffer.
   * - 6
     - The piece stands in the east output, and ``be_valid`` is high.

The first piece is therefore valid six cycles after the command was taken,
against the eight that the requirements allow. The two spare cycles are kept
for register stages that placed timing may ask for. If a stage is added
between edges 1 and 5, the overlap check must also compare against the piece
in that stage.

The east output has six places, a four-entry queue ahead of the two-entry
output buffer of ``cow_cmd_out``. A piece enters edge 3 only while edges 3
to 5 and the east output together hold fewer than six pieces. No stage after
the bank read ever stalls, so a stall on ``be_`` holds pieces at edge 2 and
before, and two decisions on one bank stay as far apart as their bank reads.
The write-back of the bitmap depends on this (see Bitmap read-modify-write).

While consecutive writes fall in different bitmap banks, the pipeline makes
one decision per cycle, whatever the mix of reads, owned writes and
redirects. Reads never use a bank, so reads to one bank also run at one per
cycle, while writes to one bank run at one every two cycles. Consecutive
chunks of one command fall in consecutive banks. A generation-table access
from the registers takes the table port for one edge, and the splitter waits
for that cycle.

Overlap check
~~~~~~~~~~~~~

The overlap check takes two cycles. In the cycle after edge 1 the piece is
compared with every scoreboard entry, every wait-queue place, the pieces at
edges 2 and 4 and the write at edge 3. The result is registered at edge 2 as
the piece's dependency state, which names the matching entries, the matching
queue places and the pending matches. The scoreboard acts on it in the cycle
after edge 2, so a piece with a dependency enters the wait queue at edge 3
instead of reading its bank. An entry covers its whole chunk, because the
copy writes the sectors that the redirected write does not, so a hit is an
equal volume and chunk.

A write in the lookup has no entry yet, so a match with it stays pending
until the write is decided. The piece is held at edge 2 while a write to its
chunk is at edge 3, because that write's ownership bit is not yet known. Once
the write is at edge 4, its bit is known. If the bit is clear, the write will
redirect or wait for resources, and the younger piece enters the wait queue
in the same cycle, recorded as younger than the write. If the bit is set,
the write leaves in place and the match clears, so a read or owned write
behind an in-place write to its chunk goes on without waiting.

Reads never wait at edge 5, so an older read in edges 3 to 5 always leaves
before a younger piece of its chunk. A read that enters the wait queue gives
the pieces behind it a match on its queue place.

Two more rules hold a piece at edge 2 for one cycle. A write is held when
the piece at edge 3 read the same bank, which is the same-bank hold. A piece
released from the wait queue takes the bank-read slot ahead of new pieces,
and the piece at edge 2 is held for that cycle.

Bitmap read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap index is the volume's bitmap base plus the piece's chunk number,
modulo 2\ :sup:`18`. Its split into bank, row and bit is given in the
Barwing-COW interface specification, section Ownership bitmap. A bank word
is 128 bits and is always written whole, so each change of a bit is a
read-modify-write. Only writes without an error read a bank.

A redirect reads its bank word at edge 3 and loads the word, with its bit
set, into the bank's one-word write-back buffer at edge 5. The buffer writes
the bank in the next cycle in which the bank is not read. The same-bank hold
keeps two reads of one bank at least two cycles apart, and because no stage
after the bank read stalls, the loads of the buffer are as far apart as the
reads. A read can therefore delay a write-back by one cycle at most, and the
buffer always drains before it is loaded again. An assertion in the RTL
flags a buffer that is overwritten before it has drained.

At edge 4 the ownership bit is the bit just read, ORed with the same bit of
the bank's write-back buffer when the buffer holds the same row. Bits are
only set between fills, so the OR gives the current bit. A piece to the
chunk of a redirect that is still in edges 4 and 5 does not depend on this
select, because its dependency sends it to the wait queue. When a redirect
loads the write-back buffer at edge 5, its word is ORed with the buffer's
word if that holds the same row. The buffer keeps its word for this merge
after it has drained, until a fill or indirect write changes the bank. A
word read before an earlier write-back reached the bank therefore never
clears the earlier bit when it is written back whole.

The bit select, bypass and write-back logic of each bank sits in the
channel beside the bank's pins, so only the index and a one-bit result
cross the array.

The fill engine and the indirect bitmap access in ``cow_regs`` use the
banks only while the command path is drained. The request drops
``cmd_ready`` at once. The banks are taken when the input buffer, the
splitter, edges 1 to 5, the wait queue, the write-back buffers and the east
output are empty and no command is being accepted. The register file trusts
this state only from the fourth cycle of its hold, so a command taken while
``cmd_ready`` was falling cannot slip past. The firmware steps are given in
the Barwing-COW interface specification, section Bitmap fill and indirect
access. The east output is included so that a copy started after a snapshot
cannot read an old chunk before an earlier in-place write to it has left
the block.

Scoreboard
----------

The scoreboard holds each redirect from its decision until its record has
been taken. Its depth is the parameter ``SCOREBOARD_DEPTH``, planned at 32
and accepted from 16 to 48, and ``CONFIG`` reports it. The depth moves the
size of the block more than any other parameter, because each entry adds a
position to the compare at edge 1.

An entry holds the volume, the chunk, the new chunk, the sector range of the
redirected write, the generation read at lookup (for the record) and the
state of its write, copy and record. It is inserted at edge 5 and retires in
the cycle after its record is taken on ``log_``. A partial write's entry
carries its copy job. When all four copy contexts are busy, the job waits in
its entry, and the copy engine takes the oldest waiting job when a context
frees. The depth therefore bounds the copies in flight, queued and active
together.

Wait queue
~~~~~~~~~~

A piece that must wait on its chunk moves into the wait queue at edge 3. A
redirect that finds no free scoreboard slot or free-list word at its
decision moves in at edge 5. The queue has four places and records the
arrival order. A waiting piece is not compared with every entry again.
Instead it keeps dependency vectors of the entries that match it, the older
queue places of its chunk and the released pieces of its chunk still at
edges 3 and 4. An entry's bit clears when the entry retires and is set when
a matching write inserts its entry. A piece may leave when its vectors are
empty. The rules at the ports are given in the Barwing-COW interface
specification, section Order and contention. Inside the block they work as
follows.

* Order is kept per volume and chunk only. Later pieces that match nothing
  pass the waiting pieces, and pieces of one command to different chunks
  may pass one another when one of them waits.
* A piece that matches a waiting piece of its chunk waits behind it.
* A piece that must wait while all four places are taken is held at edge 2,
  and ``cmd_ready`` falls once the input buffer is full.
* A write reserves a wait place at edge 3 when fewer than five scoreboard
  slots or fewer than five free-list words are free beyond those reserved.
  A redirect that finds no slot or word at edge 5 then always has a place,
  and edge 5 never stalls.
* Waiting redirects get free slots and words oldest first. A new redirect
  does not take one while a redirect waits for them, or while a released
  redirect with its reservation is one edge behind it: it enters the queue
  behind them. A new write is admitted as sure to find resources only while
  no redirect waits and no released redirect with its reservation is at
  edge 3, because the redirect ahead of such a released one enters the
  queue. A waiting redirect is then never starved or passed.
* While the log memory drains, admission counts no free scoreboard slot,
  as if the scoreboard were full (see Free list and remap log). No redirect
  takes a slot and a word at edge 5, so each enters the queue, no waiting
  redirect is released, and no write is admitted as sure to find resources.
  Reads and in-place writes pass as before until the four places are taken.
  A write is also not admitted as sure to find resources while a write that
  holds a wait place is at edge 3 or 4, because a drain that starts before
  that write decides sends it into the queue, and the younger write would
  then take a word ahead of it.
* A redirect that entered the queue at edge 5 for lack of a slot or word is
  released only when a slot and a word are free beyond those already
  reserved, and carries that reservation to its decision, where it always
  redirects. A write that waited on its own chunk is released without a
  reservation. It holds a wait place instead, so that it can wait again at
  edge 5.
* A released piece takes the bank-read slot ahead of new pieces, and the
  same-bank hold applies to it as to any other piece.

Copy engine and staging
-----------------------

The copy engine has four contexts, each in a clock-gated group of its own.
A copy handles the 128 blocks of its chunk in ascending order. The context
computes the range of blocks whose four sectors the redirected write covers
and steps over it. For each other block it reads one 64-beat burst from the
old chunk through the volume window and writes one 64-beat burst to the new
chunk through the physical window. The covered-sector mask of the block
travels with each burst and clears the write strobes of covered sectors.
Burst shape, addresses and strobes are given in the Barwing-COW interface
specification, section Copy.

Every burst uses AXI ID 0, so read data returns in order and one staging
buffer fills at a time. The four staging macros form one pool of four 2 KiB
slots, not one buffer per context, so a single copy can stream one beat per
cycle. Slots are allocated and freed in order. A slot is allocated when its
read burst is issued and freed when its last beat has been read out, so at
most four read bursts are outstanding. The contexts take turns to issue read
bursts, at most one every two cycles. Because every burst has a slot before
it starts, ``axi_rready`` and ``axi_bready`` stay high after reset. On the
write side a staging read passes a one-hot bank select into a three-place
output buffer with three credits, and ``axi_wready`` drives only the load
enable of the output register.

At one beat per cycle a slot must turn over every 256 cycles (four slots of
64 beats). It spends 64 cycles filling and 64 draining, which leaves 128
cycles for the read latency and the block's few cycles of address and data
pipeline. The full copy rate therefore holds while the AXI slave answers a
read burst within 120 cycles. A copy completes when all its read beats and
write responses have arrived with OKAY. Error handling is given in the
Barwing-COW interface specification, section Copy errors.

Free list and remap log
-----------------------

The free list holds 512 physical chunk numbers in two 256x32 banks that
alternate by entry. Bit 0 of the entry picks the bank and bits 8 to 1 the
row. A refill word passes an input register and then goes straight into a
three-word head in flip-flops when the banks hold nothing older, or into the
banks otherwise. The head sustains a pop every cycle. A word whose bank is
being read goes into a one-word push buffer and is written in the next
cycle. Reads alternate banks, so the push buffer always drains in one cycle
and never drops ``fl_ready``.

A record is pushed into the remap log when its redirected piece has been
taken on ``be_`` and its copy, if it has one, has completed. Waiting for
``be_`` keeps the record behind the older in-place pieces of its chunk. The
scoreboard reads the heads of its record and copy-job orders one cycle
ahead, which adds two to three cycles to the record path but still lets
records leave one per cycle. A record belongs to a live entry, so the log
holds no more records than the scoreboard has entries (at most 48) and
cannot overflow.

The log is one 128x64 macro behind three head records in flip-flops. A push
goes around the macro only while the macro holds nothing older, and the
third head record lets the macro drain at one record per cycle. A
``log_ready`` stall of one cycle therefore costs nothing. After a longer
stall the single-port macro holds records, and a push takes its port in its
cycle, so it could be read only between pushes. The log therefore holds
admission while the macro drains. The register ``u_remap_log.draining`` is
set in the cycle after the macro held records while the head had room for a
read and a record was taken in that cycle and the one before, and the
scoreboard then counts no free slot (see Wait queue). The redirects
already admitted push their last records, and the macro is then read every
cycle until it is empty, one cycle before the hold ends. The hold also ends
when the head is full and no record is taken. A consumer that takes a
record at most every other cycle therefore starts no hold, so that its own
rate, not the hold's stop and start, sets the record rate, and a stall ends
the hold, so that the macro absorbs the stall up to the scoreboard's depth
as before. The register stands on the free-running clock
beside the admission logic, in the middle of the block, because the pointer
compare and the wire from the log's edge take most of a cycle. The figures
are in the Barwing-COW interface specification, section Remap log.

Memories
--------

All 16 macros are single-port macros of the ASAP7 platform. Their pins sit
on the left edge on M4, so a macro is placed unrotated or mirrored about its
vertical axis, with its pins facing west or east.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 16 36

   * - Memory
     - Master
     - Count
     - Size (um)
     - Role
   * - generation table
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - One 64-bit entry per volume
   * - bitmap banks
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - Ownership bits, interleaved by chunk index
   * - free list
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 512 physical chunk numbers, banks alternating by entry
   * - remap log
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - Records waiting for the north port
   * - staging
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - Pool of 64-beat burst buffers

The macros cover 19,226 um\ :sup:`2`. They have 2,391 input pins other than
their clocks (addresses, enables and write data), which sets the hold work
at the fast corner (see Hold at the fast corner).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - Everything but the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave, asynchronous to ``clk``

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty in both modes.
In the ``func`` mode ``scan_en`` is held at 0, and in the ``shift`` mode
at 1. Constraints are written for each mode and arranged by clock and
interface.

The APB request and acknowledge cross between the domains by a four-phase
handshake through two-flop synchronizers, with the address and data held
stable while the request is up. The crossing paths are constrained by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period together with
``set_false_path -hold``. Clock groups are not used, because they would
leave the crossing without a bound.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asserted asynchronously and released through a two-stage reset
synchronizer of its own domain. The other flip-flops reset synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. The ready and
valid outputs of the ``clk`` domain are gated by the output of the reset
synchronizer, which falls as soon as ``rst_n`` is asserted, so no port
completes a transfer during a reset. What each reset alone does is given in
the Barwing-COW interface specification, section Resets.

The APB bridge judges the main reset through a reset synchronizer of its own
on ``pclk`` (``u_main_reset_catch``). It takes the ``rst_n`` input itself,
not the ``clk`` domain's synchronized reset, so it clears at once and
releases two ``pclk`` edges after ``rst_n`` rises. A main reset that begins
and ends between two ``pclk`` edges therefore still reads as a reset for two
samples, so a main reset shorter than two ``pclk`` periods is never missed.
The ``pclk`` side registers the catch once more at every edge. Two edges
after an access starts, it refuses the access if that register shows a main
reset, and otherwise raises the request. While it waits for the answer, it
ends the access with ``apb_pslverr`` as soon as the register shows a main
reset. When the acknowledge arrives it also sets ``apb_pslverr`` if the
catch itself shows a reset that fell since the last edge. The answer
registers (``answer_rdata``, ``answer_slverr``) are not cleared by the main
reset, because the acknowledge that qualifies them can already be in the
``pclk`` side's synchronizer when the reset comes. An access therefore ends
with ``apb_pslverr`` and no effect whenever ``rst_n`` falls before the
``pclk`` edge at which ``apb_pready`` rises, and an access answered OKAY
carries the register's value.

Because the ``pclk`` side sees a main reset up to two edges late, it can
raise a request in between, and after a short reset the main side's stale
count may have settled before that request arrives. The main side therefore
refuses every request with an error until the catch's release has crossed
to ``clk`` and the request has been seen low (``reset_pending``). Neither
rule depends on the length of the reset or the ratio of the two clocks. An
access whose setup phase starts after the ``clk`` domain's reset
synchronizer has released completes normally, with no extra ``pclk`` cycle,
while the ``clk`` frequency is at least 6.67 times that of ``pclk``, as
``make bridge-clock-ratios`` shows. With a slower ``clk`` such an access can
also end with ``apb_pslverr`` and no effect.

Scan
----

All flip-flops are scan flip-flops, except the two stages of each of the
three reset synchronizers (``rst_n`` on ``clk``, ``presetn`` on ``pclk``,
and the APB bridge's catch of the main reset on ``pclk``). The flip-flops
are stitched into 16 chains: chains 0 to 14 on ``clk`` and chain 15 on
``pclk``, so no chain crosses a domain. Chains are
swapped in after the floorplan and stitched by location after the first
global placement. The ASAP7 scan flip-flops give only QN, so each stage
inverts, and a chain of odd length delivers its pattern inverted. No chain
ends on the first stage of a synchronizer. Shift runs at 100 MHz with
``scan_en`` at 1.

Clock gating
------------

Clock gates stand in the RTL, through ``cow_clock_gate``, for the pipeline
stages, each scoreboard entry and wait place, each copy context, the staging
data paths and the register file. Every other group of registers that holds
its value while no command is in flight has a gate of its own: the input
buffer, the scoreboard's entry state, compare results, record queue and job
offer, the free list, the remap log, the copy engine's burst bookkeeping and
the main side of the APB bridge. Each enable is built from registers, except
in the input buffer, where it takes ``cmd_valid`` from the port. Their test
enable is ``scan_en``, so all gates pass the clock in shift. There is one
level of gating. The tree builder places
each gate near the registers it feeds, and the gate drives their leaf
buffers, so a gated register sees a trunk buffer, the gate and a leaf
buffer.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM has a clock gate of its own, instantiated in its wrapper
(``cow_sram_*``, instance ``u_gate``), so library cells still appear only in
wrappers. Its enable is the SRAM's chip enable, which the unit passes to the
wrapper as ``clock_enable`` beside ``ce``, and its test enable is
``scan_en``, so ``shift`` is unchanged. The gate is open in exactly the
cycles in which its SRAM is read or written. The SRAM models hold their read
data while the chip enable is low, and a closed gate gives them no edge at
all, so the function is unchanged.

The platform's SRAM views charge 1.345 pJ at each rising and at each falling
clock edge whatever the chip enable, 2.42 mW for each SRAM at 900 MHz. With
the pins ungated, the 16 SRAMs drew 40.8 mW in the idle window of layout L5,
against 1.59 mW for all standard cells, and 80.96 mW of sign-off's
88.6 mW on the workload (run S7, 40 mW of it the 2.5 mW for each SRAM that
the limits add) *(estimate)*. With the gates, layout L7 gives the macros
46.0 mW on the workload in sign-off S8, 6.0 mW from their views and 40 mW
the limits' adder, with each SRAM clocked in 0 to 26.1% of the cycles, and
2.06 mW in the idle window, all of it the views' leakage *(estimate)*.

Every chip enable arrives in time for its gate, so none is computed a cycle
earlier or widened. Each is built in the cycle of the access from
registers, none from a port: the bitmap's read slot and write-back buffers,
the free list's pointers and held words, the remap log's pointers, the
generation table's steal request and next piece, and the copy engine's
registered read beat and drain pointer. In layout L5 the tightest chip
enable, a bitmap bank's, had 98 ps of setup slack at the SRAM pin at the
slow corner, and its logic ended 123 ps before that pin, ahead of the hold
buffers that the SRAM input needs. The gate takes its clock about 50 ps
before the SRAM pin, so its enable, which needs no such hold buffers, keeps
room. In layout L7 the worst enable has +181.7 ps of setup slack at the
slow corner and +65.2 ps of hold slack at the fast corner, each against the
gate's own clock (clock report of run L7) *(estimate)*.

Each wrapper asserts, at every rising edge of the ungated clock, that
``clock_enable`` is high whenever ``ce`` is (``gate_open_on_access``), so
the gate is never closed in a cycle in which the SRAM is accessed. Every
bench run checks it, and ``make sram-gate-bad`` shows it failing when the
generation table's gate takes its chip enable a cycle late.

Idle state
~~~~~~~~~~

With the clocks running and no commands, every gate's enable is low and
every SRAM gate is closed. The registers that still take the clock are the
pipeline valid bits, the registers that sample a port in every cycle, the
APB side on ``pclk``, and the bitmap channels' registers, which stay ungated
because the tree stage hangs the bitmap banks' gates beside their leaf
buffers. The spare flip-flops hang behind the clock gates, and the leaves of
the tree ahead of the gates have buffers sized to their loads, because that
tree draws most of the idle standard-cell power. The idle standard-cell
power must then be at most 15% of full load, the SRAMs' idle power at most
2 mW and the block's at most 4 mW (see Verification). The SRAM views give each
instance a constant leakage of 128.9 uW, 2.06 mW for the 16, with no state
that lowers it and no power switch in the kit, so the 2 mW for the SRAMs is
below what any gating reaches. Every SRAM view of the kit states the same
128.9 uW whatever its size, so no other macro choice lowers it while the
outline keeps 16 macros. It stands as a listed miss.

Clock tree
----------

The clock enters at the middle of the south edge (x = 136 um in a 272 um
core), from the chip's clock spine. The trunk runs north up the centre
column on M7, with branches on M6 to the west and east. Flip-flops and the
16 SRAM gates hang on one tree, not on a separate macro tree, so that macro
and register insertion stay close and the macro hold paths stay short. The
tree stage keeps the SRAM gates off the tree while it is built, then hangs
each gate on the net that drives the nearest register leaf buffer, and
places it beside its SRAM's clock pin, 2 um outside the pin edge. An SRAM
therefore sees the trunk buffers and its gate, where a register sees the
trunk buffers and a leaf buffer. The ``pclk`` tree is small and serves the
APB bridge at the south of the centre column.

A gate is slower than a leaf buffer into an SRAM pin. With each gate sized
to ``ICGx4_ASAP7_75t_L``, the latest SRAM pin came to 343.2 ps at the slow
corner in layout L6, 7 ps inside the limit. ``ICGx5_ASAP7_75t_SL`` took it
to 332.3 ps (layout L7) for 16 SLVT cells. Hanging the gates one level
higher (tree trial T1), on the net above their leaf buffer's driver, took
the latest SRAM pin 10.6 ps earlier at the tree stage (336.2 against
346.8 ps) but the latest flip-flop 24.2 ps later (326.2 against 302.0 ps),
so the gates stay at leaf depth. Every SRAM insertion is an
*(estimate)*, since the pin's load comes from the SRAM views.

Insertion delay must be at most 350 ps from the port to each flip-flop and
SRAM clock pin, and skew at most 80 ps across the flip-flops, at each
corner, as the requirements set them.
The farthest registers stand near the north-west and north-east corners.
The corner is 136 + 182 = 318 um from the port along the routing, and the
last registers stand a few micrometres inside it, at about 314 um. That wire
takes about 190 ps with repeaters, which leaves about 160 ps for a trunk
buffer, one clock gate and a leaf buffer. No further level of buffering or
gating fits.

Floorplan
---------

Core size
~~~~~~~~~

The outline is a rectangle of 3:2, width to height, at 52% starting
utilization, counting standard cells, taps and macros over the core. The
core area follows from

   A = (standard cells + taps + macros) / 0.52,  H = sqrt(A / 1.5),  W = 1.5 H

With the planned 6,000 um\ :sup:`2` of standard cells, 400 um\ :sup:`2` of
taps and 19,226 um\ :sup:`2` of macros, A is 49,281 um\ :sup:`2`, so the core
is 271.9 x 181.3 um, rounded up to 272 x 182 um. This plan uses those
figures. At RTL freeze the outline is computed again from the synthesized
area and then fixed, and the region boundaries below are derived from it.
At 16 scoreboard entries the core comes to about 267.7 x 178.5 um.

Regions
~~~~~~~

The bitmap array is two rows of four banks. Each row is two pairs, and the
two banks of a pair face a 12 um vertical channel with their pins (the west
bank mirrored), so a row is 2 x (16.72 + 12 + 16.72) = 90.88 um wide,
planned as 91 um. The rows stand flush with the south and north edges, so
the corridor between them is H - 168 um, which must be at least 10 um. The
array therefore needs a core at least 178 um high.

The east band holds a staging pair (2 x 33.25 + 10 = 76.5 um) set 10 um in
from the east edge, 86.5 um in all. The west strip is 36 um, and the centre
column takes what is left, W - 213.5 um.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Region
     - In a 272 x 182 um core
     - Contents
   * - west strip
     - x 0 to 36
     - Command input, splitter, generation table with its pins facing east
   * - bitmap array
     - x 36 to 127
     - Two rows of four banks flush with the south and north edges, a 14 um
       corridor between the rows, and the bank logic in the two 12 um
       channels
   * - centre column
     - x 127 to 185.5
     - Lookup tail, decision, scoreboard, APB bridge at the south, free list
       and log along the north edge under their ports
   * - east band
     - x 185.5 to 272
     - Copy engine and AXI logic between the staging pairs, the ``be_``
       output buffer beside its pins
   * - staging pairs
     - south-east and north-east corners, 10 um in from the east edge
     - Each pair faces a 10 um vertical channel that opens toward the middle
       of the east band

A core under 178 um high
~~~~~~~~~~~~~~~~~~~~~~~~

The core falls under 178 um only if standard cells and taps together come to
less than about 5,490 um\ :sup:`2`. The two rows then no longer fit with
their corridor, and the array becomes one row of eight banks along the south
edge, four pairs with their channels (182 um wide, 84 um high), with the
corridor along its north side. The generation table and the command input
move above the corridor at the west edge. The staging banks move to the
north edge, east of the free list and log, as two pairs side by side with
their channels opening south. The copy engine, the AXI logic and the ``be_``
output buffer fill the south-east corner beside the array, with the APB
bridge and the south pins other than ``clk``. The clock trunk crosses the
array on M7, which the macros leave free. This arrangement changes the data
flow of the plan, so it is reviewed again in the same way before the
floorplan uses it.

Pins
~~~~

A script finds each port group by name and places it on its side in
datapath order. Pins on the west and east edges are on M4, and on the north
and south edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Side
     - Ports
     - Pins
     - Placement
   * - west
     - ``cmd_``
     - 130
     - Beside the command input
   * - east
     - ``be_`` and the five AXI channels
     - 828
     - About 0.22 um apart along the whole edge
   * - north
     - ``fl_`` and ``log_``
     - 100
     - Above the free list and log in the centre column
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_`` and ``scan_``
     - 118
     - ``clk`` at the middle of the edge, the others beside the APB bridge

Power grid
----------

The grid uses the M1 and M2 rails along the rows, sparse M5 and M6 straps,
M7 straps at 10.8 um that carry the vias from M6 to M8, and M8 and M9
straps at 21.6 um, which also form the block's ``VDD`` and ``VSS`` pins.
Each SRAM gets M5 straps over its M4 supply pins. Signals route on M2 to
M7.

The M7 straps were first laid at the 21.6 um of the M9 straps. Three SRAMs
stand close together on the north edge (the two free-list banks and the
remap log), and there the drop on ``VDD`` reached 23.2 mV (3.32%) at the
remap log, over the 21 mV limit. M7 straps at half that pitch double the
feeds from M6 and brought the drop to 16.2 mV (2.32%). The runs are
recorded in runs/, under the static IR drop.

The static IR drop must be at most 3% of the supply on each rail, which is
21 mV at the typical 0.7 V at which the drop is checked. Each active SRAM is
taken at 2.5 mW, so the 16 macros draw 40 mW, or 57 mA. The standard-cell
power is not known before the first power run of the workload. Until then
the grid is sized on the assumption that the standard cells draw as much
again, 114 mA on each rail in all. Each
bitmap bank draws 3.6 mA, and the eight banks together draw 29 mA within
the 91 um of the array, the densest load in the block.

.. list-table:: First split of the 21 mV on each rail
   :header-rows: 1
   :widths: 40 15 45

   * - Level
     - Drop
     - Reason
   * - M8 and M9 straps, with their vias
     - 4 mV
     - Wide straps, fed at the block pins
   * - M7 vias, M6 and M5 straps
     - 7 mV
     - Carries each SRAM's current into its M4 pins, set by the bitmap
       array
   * - M2 and M1 rails, with the vias down to them
     - 10 mV
     - Narrowest conductors, all cells draw through them to the nearest
       M5 strap

The static IR check of sign-off, at the power of the workload, gives the
measured drop on each rail. The chip's drop to the M8 and M9 pins adds
to the block's, as the Barwing-COW integration notes state.

Timing budgets
--------------

Stages
~~~~~~

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at both the
slow and the fast corner, with 5% derates early and late on cells and nets,
and 10% on the SRAMs, whose views are typical only. A scan flip-flop takes
about 90 ps from clock to output and about 20 ps of setup. The tree is
planned at about 300 ps, so its 5% derates cost 15 ps on each side. The SRAM
gives 218 ps from clock to output and 50 ps of setup, which become 240 ps
and 55 ps with the derate *(estimate)*.

.. list-table:: Stage budgets at the slow corner, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * -
     - Flip-flop to flip-flop
     - Bank read to ownership bit (edge 4)
     - Flip-flop to SRAM input
   * - Period
     - 1,111
     - 1,111
     - 1,111
   * - Clock to output
     - 90
     - 240 *(estimate)*
     - 90
   * - Setup
     - 20
     - 20
     - 55 *(estimate)*
   * - Uncertainty
     - 35
     - 35
     - 35
   * - Skew
     - 80
     - 80
     - 80
   * - Clock derate
     - 30
     - 30
     - 30
   * - Left
     - 856
     - 706
     - 821
   * - Logic and wire after the 5% data derate
     - 815
     - 672
     - 782
   * - Planned
     - 800
     - 600 *(estimate)*
     - 780 *(estimate)*

The bank read is planned at 600 ps, not 670, because the abstract view gives
the same output delay for any load, while the select logic loads all 128
outputs. No stage goes from a macro output to a macro input. The two hardest
stages, the bank read to the registered ownership bit (edge 4) and the
compare with all entries (edge 1), are built and placed first.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not come out of them. What is left inside the block for
wire and buffers is the period less the budget, the 35 ps uncertainty, the
clock-to-output (90 ps) or setup (20 ps), the port register's distance from
the mean arrival and the derate of its clock branch. Sign-off holds port
registers within 55 ps (5% of the period) of the mean arrival, and the
derate of a 300 ps branch is 15 ps. The buffers and wire that use this time
are themselves derated by 5%.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Interface
     - Side
     - Direction
     - Budget (ps)
     - Left (ps)
   * - ``cmd_valid``, ``cmd_data``
     - west
     - in
     - 400
     - 586
   * - ``cmd_ready``
     - west
     - out
     - 400
     - 516
   * - ``be_valid``, ``be_data``
     - east
     - out
     - 450
     - 466
   * - ``be_ready``
     - east
     - in
     - 450
     - 536
   * - AXI outputs
     - east
     - out
     - 500
     - 416
   * - AXI inputs
     - east
     - in
     - 550
     - 436
   * - ``fl_`` and ``log_`` outputs
     - north
     - out
     - 450
     - 466
   * - ``fl_`` and ``log_`` inputs
     - north
     - in
     - 450
     - 536
   * - ``apb_``
     - south
     - both
     - 4,000 of 10,000 on ``pclk``
     - about 5,800

The AXI ports leave the least, so the AXI registers sit in the east band
beside their pins, and the 256-bit read data is registered there before it
goes to the staging banks. The ``be_`` output buffer sits beside its pins
for the same reason. The minimum budgets are
0 ps, so an input whose register is clocked late against the mean needs that
lateness and 8 ps in wire and buffers at the fast corner, less the
register's hold. Hold repair adds this, and it counts as hold-buffer area.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

An SRAM input needs 50 ps of hold, 55 ps with the derate *(estimate)*,
against about 30 ps from clock to output of a flip-flop at the fast corner.
With 8 ps of hold uncertainty each of the 2,391 SRAM inputs needs about
33 ps of added delay, more where the macro's clock pin arrives later than
its launching register. A small hold buffer gives 17 to 24 ps at the fast
corner, so each input takes one or two, of 0.058 to 0.073 um\ :sup:`2`
each. That is 140 to 350 um\ :sup:`2`, 2.3% to 5.8% of the planned
standard-cell area, within the 10% that hold buffers may take *(estimate)*.
The estimate holds only with the SRAM clock pins on the register tree.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT, which also gives the flip-flops and clock buffers.
SLVT is used only where timing repair needs it, and at most 25% of the cells
may be SLVT. RVT is allowed for hold buffers and leakage recovery.

Registers
---------

The registers live in ``cow_regs`` in the ``clk`` domain, behind the APB
bridge. The register map, with its fields and reset values, is given in
the Barwing-COW interface specification, section Registers. ``CONFIG``
reports ``SCOREBOARD_DEPTH``, so firmware and the testbench read the depth
rather than assume it.

Verification
------------

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reference model of the interface specification comes before the RTL. The
self-checking testbench is written from the interface specification, apart
from the RTL. The model predicts what leaves each port and in which order,
not in which cycle, so the drain hold of release 1.2, which changes only
when redirects are decided, leaves it as it was, and the bench checks the
hold's cycles from the ports. It drives the ports, models the
back-end, the AXI slave, the log consumer and firmware, and checks each
piece, record and AXI transfer against the model. It checks order only per
volume and chunk, and takes the pieces of one command in any order across
chunks. Its AXI slave is reset with ``rst_n``, uses the read latency that
the run states, checks that every AXI ID is 0 and flags a beat that belongs
to no burst.

Each run is selected by its plusargs and ends with ``BENCH PASS`` or
``BENCH FAIL``. Throughput figures are printed as ``FIGURE`` lines and
checked against the limit given in the Barwing-COW interface specification,
section Throughput figures.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - What it covers
     - Review findings
   * - ``+test=workload +seed=1``
     - Commands and copies at full rate, then an idle phase. Prints
       ``chunk_decisions_per_cycle`` and ``copy_beats_per_cycle`` over the
       steady phase and marks the busy and idle windows for power.
     - R13, R16
   * - ``+test=streams +seed=1``
     - Redirects alternating banks 0 and 1, owned writes alternating two
       banks, reads behind owned writes to the same chunks, whole-chunk
       redirects with ``log_ready`` low one cycle in twelve, and runs of
       pieces to one bank. Each stream but the last prints its decision rate.
     - R1, R3, R6, R23, R29
   * - ``+test=ordering +seed=1``
     - Latency of an isolated read and of a redirect, back-to-back writes
       to one owned and to one shared chunk, a read one cycle behind a write
       to its chunk, error pieces behind a redirect, a read held in the east
       output ahead of a redirect of its chunk, five writes to rows of one
       bank, five writes to one bitmap word, writes alternating two banks in
       one row, a write across three chunks, zero lengths and bad opcodes.
     - R2, R20, R23
   * - ``+test=wait_queue +seed=1``
     - A read waiting on a copy with unrelated traffic passing it, five
       waiting pieces holding later pieces, a full scoreboard, an empty free
       list with a younger redirect competing for the refill word, the
       exact count in ``CNT_STALLS``, and two redirects that take the last
       two free scoreboard entries in consecutive cycles without waiting.
     - R4, R22, R28
   * - ``+test=fill +seed=1``
     - All five error causes, including a bitmap index that wraps past
       2\ :sup:`18` - 1, generation-table and indirect bitmap access,
       ``FILL_CMD`` ignored while an indirect access waits, ``DRAINED``
       waiting for the east output, two snapshots during a copy, and a fill
       under full traffic with every word of its range read back.
     - R5, R17, R21
   * - ``+test=copy_errors +seed=1``
     - One copy at read latencies of 40 and 100 cycles, SLVERR and DECERR
       on R and on B followed by ``RESTART`` or ``RELEASE``, the error
       record, two stopped copies, and a slave that returns random IDs,
       random ``rlast`` and EXOKAY.
     - R10, R12, R16
   * - ``+test=main_reset +seed=1``
     - ``rst_n`` asserted between edges 20 beats into a write burst and
       again with ``be_``, ``log_``, ``cmd_`` and ``fl_`` all waiting, APB
       accesses during the reset, reset values, the bitmap rebuild and a
       waiting command taken after ``ENABLE``, then 15 ``ENABLE`` writes
       begun 4 to 60 ns before a main reset of 16.3 cycles, none of which
       may take effect after it.
     - R7, R8, R9, R36
   * - ``+test=apb_reset +seed=1``
     - The register map, masks, writes to read-only registers, unmapped
       addresses and counter clearing, then twelve ``presetn`` resets at
       varied phases under traffic, each followed by an access in the first
       cycle after it.
     - R11
   * - ``+test=random +seed=1``
     - Random commands against the model with back-pressure on every port,
       colliding chunks, snapshots under traffic and register reads in the
       background.
     - R13
   * - ``+test=random +seed=2``
     - As seed 1, with other ready rates.
     - R13
   * - ``+test=random +seed=3``
     - As seed 1, with the free list kept short.
     - R13
   * - ``+test=log_drain +seed=1``
     - Whole-chunk redirects offered in every cycle with ``log_ready`` low
       for 2, 4, 8 and 16 cycles, then held low until the log holds a
       record for every scoreboard entry, then high one cycle in four, in
       two and in three. Prints the record and decision rates defined in
       the Barwing-COW interface specification, section Remap log, checks
       the drain after each stall and the slow consumers' record rates as
       that section states, and checks every record and that each redirect
       gave exactly one. A last phase runs
       84 streams of 160 commands, each with ``log_ready`` low for 6
       cycles and a read to another volume every 7 to 14 commands at
       every offset, so that redirects wait for entries behind released
       ones while younger writes arrive. It checks that every redirect
       took its free-list word in the order its command arrived, and
       prints how many streams put redirects into the wait queue and in
       how many a write passed a waiting redirect.
     - R29, R31, R33, R34

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the ordering rules at the smallest size at which
requests collide. The message model follows a piece from the command port
through the scoreboard, the copy engine, the remap log and the back-end's
chunk map, with firmware refilling the free list and taking a snapshot. A
message that its receiver does not expect in its state is an error. The
pipeline model follows edges 1 to 5 cycle by cycle, with the scoreboard,
the pending matches, the wait queue, the bitmap banks with their write-back
buffers and bypass, the same-bank hold, and the order in which redirects get
scoreboard slots and free-list words. Both check ownership, data, order per
chunk and deadlock, and the pipeline model also checks that no redirect
takes a slot or word while an older redirect waits for one. ``make model``
runs them outside CI, each under a limit of five minutes, and
``make model-faults`` turns each fix off in turn and passes only when its
counterexample appears.

.. list-table:: Sizes and run times
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Message model
     - Pipeline model
   * - Volumes and chunks
     - 2 volumes of one chunk each
     - 1 volume of 4 chunks. Chunks 0 and 2 share a word of bank 0, chunk 3
       is on the other row of bank 0 and chunk 1 is in bank 1.
   * - Commands or pieces
     - 3 commands (whole-chunk read, write of either half, whole-chunk
       write)
     - 4 pieces
   * - Bitmap
     - One bit for each chunk
     - 2 banks of 2 rows of 2 bits
   * - Scoreboard
     - 2 entries
     - 2 entries
   * - Copy contexts
     - 1
     - None. An entry may retire in any cycle after its insert while more
       entries are live than the log memory holds records.
   * - Wait queue
     - 2 places
     - 3 places, 2 for the wait-credit case
   * - Output buffer and log
     - 2 places each
     - Edge 5 reduced to whether it may move; the log memory as a count of
       0 to 2 records with its drain register, the head as an event chosen
       each cycle
   * - Free list
     - 2 words, 3 fresh chunks pushed in all
     - 2 words
   * - Snapshots and copy errors
     - 1 snapshot and 1 copy error followed by a restart
     - None
   * - States
     - 1,677,158
     - 2,783,526
   * - Run time with four threads
     - 42 s, and about 5 s to generate and compile
     - 193 s, and about 5 s to generate and compile

The states and run times are those of run M3 of release 2.1, on a machine
loaded to an average of about 5. Run M1 (commit ``ea3f636``) gave the
messages model 23 s, and the pipeline model, then without the drain,
4,046,104 states in 154 s.

The pipeline model derives ``draining`` from the log memory's count by the
RTL's rule, and its bound check also requires that ``draining`` is never
high for more than three cycles in a row once the consumer is ready. The
bound is the model's own, because the model pushes a record at its
decision, where the RTL pushes it after the piece is taken and the copy is
done, so it shows that a drain ends, not how long it lasts in the RTL. The
head's records, ``read_pending`` and ``pop_taken`` are not state, and the
head's room is an event of the environment.

The models leave out the splitter, commands of more than one chunk, error
pieces, the generation table and the generation in the record. A copy is
one read and one write of the other half of the chunk, without blocks,
bursts, strobes or staging. They also leave out ``RELEASE`` after a copy
error, the back-end's own queue (the back-end completes an access when it
takes it), indirect bitmap access and the fill engine's use of the banks
(the fill is one step once ``DRAINED`` holds), resets, the APB crossing,
the counters and throughput. Neither model carries the APB bridge, so its
answer to a main reset shorter than two ``pclk`` periods (review row R36) is
checked by the testbench and ``make bridge-clock-ratios`` alone. Four pieces
cannot fill a wait queue of three places and still hold edge 5, so the
deadlock is shown with two places. In the pipeline model deadlock is checked
as a bound instead of a liveness property, which cannot be proved at this
size within the time limit. From every state, an environment that keeps
``be_`` ready, pushes a word, keeps the log consumer ready and retires the
oldest entry once its record has left the memory, in every cycle, must let
every piece leave within 24 cycles and every drain end, and the other
checks must hold in each of those cycles.

The pipeline model counts a retired slot as free in the second cycle after
the retire, as the scoreboard does. It leaves out two parts of how the RTL
counts resources. A write is admitted at edge 2 as sure to find a slot and a
word while at least five of each are free beyond the reservations (see Wait
queue), and the model, with two slots and two words, never has that many.
The model therefore does not check that such a write cannot pass a waiting
redirect. The RTL also counts a pushed free-list word in the next cycle but
can pop it only one cycle later, after the input register of the free list.
The model lets the next cycle pop it. This matters only when the list is
empty, and there it is the same as a word pushed one cycle later, which the
model also covers.

The plan left some choices open, and the pipeline model needs each of them.
The rules below are the answers under which the fixed model passes. The
right column says how the RTL keeps each one, in several cases by other
means that give the same order at the ports.

.. list-table:: Rules of the protocol models
   :header-rows: 1
   :widths: 5 50 45

   * - Rule
     - Statement
     - As built
   * - 1
     - A write-back buffer that holds a word must write its bank before the
       next read of that bank. The same-bank hold alone is not enough,
       because a stall at edge 5 moves two decisions closer together than
       their reads.
     - No stage after the bank read stalls, so a read delays a write-back
       by one cycle at most, before the next load. An assertion checks it
       (Bitmap read-modify-write).
   * - 2
     - The ownership bit at edge 4 is the bit read at edge 3, replaced by
       the bank's write-back buffer as it stood at edge 3 when the row
       matches, and updated by every redirect decided at edges 3 and 4 on
       the same bank and row.
     - The bank's bit is ORed with the buffer's bit when the row matches,
       which equals the replacement because bits are only set between
       fills. A redirect of the same chunk ahead of the piece sends it to
       the wait queue.
   * - 3
     - The compare at edge 1 holds a match pending on every older piece of
       the chunk in edges 2 to 5, reads as well as writes. A pending match
       on a read clears when the read is decided and becomes a wait if the
       read enters the wait queue.
     - Reads never wait at edge 5, so an older read in edges 3 to 5 always
       decides before a younger piece. A read that enters the queue gives
       the piece behind it a match on its queue place (Overlap check).
   * - 4
     - A piece with a match still pending does its bank read and enters the
       wait queue, if it must, at edge 5. Only a piece without a pending
       match enters the queue at edge 3, so the queue stays in arrival
       order for each chunk.
     - A piece behind a write at edge 3 is held at edge 2. A piece behind a
       write at edge 4 enters the queue in the same cycle as that write and
       is recorded as younger.
   * - 5
     - A registered hit clears when its slot retires, so a reused slot does
       not hold an unrelated piece.
     - Kept. The entry's bit in the dependency vector clears on retire.
   * - 6
     - A waiting piece is compared in every cycle with the live entries, the
       pieces ahead of it in the queue and the pieces released earlier that
       are still in edges 3 to 5. Younger pieces in the lookup do not hold
       it.
     - Kept by the dependency vectors of the Wait queue section instead of a
       compare in every cycle. Younger pieces do not hold it.
   * - 7
     - A waiting piece leaves only if it was free to leave in the cycle
       before as well. While one is, the piece at edge 2 is held, and a
       released piece does its bank read at edge 3 in its place.
     - Kept.
   * - 8
     - A piece leaves edge 2, for its bank read or for the wait queue, only
       while the queue has a free place for it and for every piece in
       edges 3 to 5. A piece at edge 5 then always finds a place.
     - Edge 5 never stalls. A write that may wait at edge 5 holds a wait
       place from edge 3, and a redirect released with its reservation
       always redirects (Wait queue).
   * - 9
     - The oldest waiting redirect is released only while a slot and a word
       are free beyond those held by the released redirects at edges 3 and
       4. It holds them until its decision, where it always redirects.
     - Kept. A write that waited on its own chunk needs no reservation and
       is released without one.
   * - 10
     - A new redirect takes a slot and a word only while no redirect waits
       in the queue and no released redirect is at edge 3. Otherwise it
       enters the queue behind them, so slots and words go to redirects in
       the order in which they reach their decision.
     - Kept, except for a write admitted as sure to find resources, which
       the model leaves out.

Each of the following counterexamples was found with its fix turned off.
The review finding of each is given with its name. The first five match
rows R20 to R23 of the Barwing-COW design review. The last four were found
by the pipeline model alone and are rows R24 to R27.

.. list-table:: Counterexamples of the protocol models
   :header-rows: 1
   :widths: 20 40 16 24

   * - Counterexample
     - Failing case
     - Fix
     - Bench case
   * - ``record-before-issue`` (R20)
     - A record is applied while an older in-place read of its chunk waits
       in the east output, and the read resolves to the unwritten new chunk.
     - Record pushed after its piece leaves (Free list and remap log)
     - ``ordering``, read held in the east output ahead of a redirect
   * - ``fill-before-output`` (R21)
     - ``DRAINED`` is reported with an in-place write in the east output,
       and a later copy reads the old chunk before that write lands.
     - ``DRAINED`` includes the east output
     - ``fill``, ``DRAINED`` waits for the east output
   * - ``no-bank-hold`` (R23)
     - Writes to two rows of one bank read it in consecutive cycles, and
       the second redirect overwrites a buffer that a read kept full.
     - Same-bank hold
     - ``ordering``, five writes to rows of one bank, and ``streams``, runs
       to one bank
   * - ``no-reservation`` (R22)
     - A redirect released without a reservation loses the refill word to
       a younger redirect at edge 4. With the order check off, it then
       waits again behind a younger read of its chunk, and the read leaves
       first.
     - Rule 9
     - ``wait_queue``, empty free list with a competing redirect
   * - ``no-arrival-order`` (R22)
     - A younger redirect takes the refill word while an older one waits
       for it. With the order check off, the younger redirect takes the
       word in the cycle in which the older one is released for it, and the
       older one is left holding a word that is gone.
     - Rule 10
     - ``wait_queue``, redirects that must take the refill words in
       arrival order
   * - ``stall-before-write-back`` (R24)
     - A ``be_`` stall at edge 5 pulls two decisions on one bank together,
       a read blocks the write-back, and a bit is lost despite the
       same-bank hold.
     - Rule 1
     - ``ordering``, same-bank redirects with ``be_ready`` toggled, every
       bit read back
   * - ``reads-not-matched`` (R25)
     - An older read enters the queue at edge 5 and is passed by a younger
       read whose hit the retire has cleared.
     - Rule 3
     - ``ordering``, younger reads of a chunk while its entry retires
   * - ``queue-out-of-order`` (R26)
     - A younger piece enters the queue at edge 3, one cycle before an
       older piece of its chunk enters at edge 5, and leaves first.
     - Rule 4
     - ``wait_queue``, younger pieces behind a write waiting for a word
   * - ``no-wait-credit`` (R27)
     - The queue fills with redirects holding reservations, a redirect at
       edge 5 finds no word and no place, and nothing moves again.
     - Rule 8
     - ``wait_queue``, queue filled with redirects that lack words

The bench cases of the last four counterexamples sweep the timing of the
colliding request, because the ports do not show the pipeline stages. A
stall between the bank read and the decision, as in
``stall-before-write-back``, cannot happen in this design, so its case can
only show at the ports that no bit is lost while ``be_ready`` toggles.

Sign-off runs
~~~~~~~~~~~~~

Sign-off runs the testbench on the RTL, draws mutants from the first landing
whose testbench passes, and measures coverage from RTL freeze on. It also
simulates the synthesized and the final netlist from random starts and from
all ones, proves equivalence, and checks crossings, timing
in both modes at the slow and fast corners, the layout, the static IR drop,
DRC and LVS.

Project scripts
~~~~~~~~~~~~~~~

The project's scripts measure what sign-off does not. Each writes its
figure, and a miss stands in the pending list of sign-off until it is met.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Script
     - Measures
   * - scan shift
     - A pattern shifted through each of the 16 chains of the final netlist
       in ``shift``, with the inversion of each chain's length
   * - reset states
     - A short four-state simulation in which no control output is unknown
       after reset
   * - clock report
     - Skew and insertion delay at each corner, the insertion delay of each
       SRAM clock pin and the gating structure, each SRAM's own gate with
       its enable and the enable's setup and hold slack against the gate's
       clock, from the routed database
   * - SRAM gate assertion
     - ``make sram-gate-bad``: the wrappers' assertion fails when a gate
       takes its chip enable a cycle late
   * - bridge clock ratios
     - ``make bridge-clock-ratios``: ``+test=main_reset`` at main clock
       periods of 0.95, 0.98, 1.00, 1.02, 1.05, 1.08, 1.10, 1.111, 1.12,
       1.15, 1.2 and 1.25 ns in the simulator, all of which must pass, and
       ``make bridge-clock-ratios-bad``, in which the run at 1.00 ns must
       fail on ``cmd_ready`` with the catch taken out
   * - hold buffers
     - Area of the hold buffers as a share of standard-cell area, at most
       10%
   * - threshold mix
     - Share of SLVT cells, at most 25%
   * - utilization
     - Utilization of the placed core against the 52% start
   * - idle power
     - Standard-cell power in the idle window of the workload against the
       busy window, at most 15%; the SRAMs' power in the idle window, at
       most 2 mW; the block's, standard cells and SRAMs together, at most
       4 mW
   * - SRAM clock share
     - ``scripts/sram_clock_share.py``: each SRAM's share of clocked cycles
       in sign-off's workload, from the activity that its power check
       annotated

A further script in CI holds the placed design and the flow's settings to
this plan: utilization, keep-outs, pin sides, macro orientation, scan chains
and routing layers.

RTL freeze
----------

The RTL is frozen at commit ``3d0500f``. Its synthesis gives 50,019 cells,
10,597 of them registers, with 6,909.3 um2 of standard cells beside
19,225.9 um2 of macros. At 52% utilization with taps, and a 3:2 die whose
core height is a whole number of macro-grid steps, the outline is fixed as
follows.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 281.880
     - 187.920
     - 52,970.9
   * - Core, from (2.16, 2.16)
     - 277.344
     - 183.600
     - 50,920.4

The flow holds the standard-cell area at the frozen value, so a later RTL
change does not move the outline. A later RTL change needs a reason from a
report, a review or a failing test, and is listed with it in the project's
README.

One RTL change followed the freeze. The idle-power check of layout L3
measured idle standard-cell power at 32.6% of full load, over the 15%
limit, because 2,334 flip-flops stayed clocked while idle. Nine clock gates
were added and three enables narrowed (see Clock gating), which took the
ratio to 11.8%. Synthesis then gives 49,783 cells.

A second change followed a failing testbench run. The last phase of
``+test=log_drain`` showed a write admitted as sure to find resources
passing a redirect that deferred into the wait queue behind a released one
(review row R31). A write is no longer admitted so while a released
redirect with its reservation is at edge 3. Synthesis then gives 50,195
cells, 10,597 of them registers, with 6,935.6 um2 of standard cells, and
the outline stays as frozen.

A third change followed the power reports of layout L5. Its idle-power
check gave the 16 SRAMs 40.8 mW in the idle window, as much as in the busy
window, against 1.59 mW for all standard cells, and sign-off S7 gave the
macros 80.96 mW of the 88.6 mW on the workload *(estimate)*, because every
SRAM clock pin took every edge and the SRAM views charge each edge whatever
the chip enable. Each SRAM wrapper now holds a clock gate of its own,
enabled by the SRAM's chip enable, with ``scan_en`` as its test enable and
an assertion that it is open at every access (see SRAM clock gates). The
copy engine passes ``scan_en`` to the staging unit for its four gates; no
port or register changes. Synthesis then gives 50,201 cells, 10,597 of
them registers, with 6,935.4 um2 of standard cells, and the outline stays
as frozen.

A fourth change followed testbench run B1. After a ``log_ready`` stall of
two cycles under a redirect in every cycle it measured 0.4766 records per
cycle on ``log_``, and 0.498 decisions per cycle after a full log was
released, because the single-port log memory took every push and was read
only between pushes (review row R29). The log now holds admission while its
memory drains (see Wait queue, and Free list and remap log), through one
new register, ``u_remap_log.draining``, and terms in the scoreboard's
free-entry flags, and a write is not admitted as sure to find resources
while a write that holds a wait place is at edge 3 or 4 (review row R33).
This change is release 1.2, made as a functional ECO on the routed layout
L7 of release 1.1, with the change kept as patches that the build applied
to a copy of the project (tag ``v1.2``). For the 1 GHz grade the change is
in the sources. Synthesis of the
new RTL gives 49,892 cells, 10,598 of them registers, with 6,894.8 um2 of
standard cells. The layout keeps L7's cells and places and adds 30 cells.

A fifth change followed a failing testbench run at the 1 GHz grade.
``+test=main_reset +seed=1`` at a main clock period of 1.000 ns ended with
104 errors, the first ``ERROR at 34639.5 ns: cmd_ready rose after an ENABLE
write begun 20 ns before a short main reset`` (review row R36). The ENABLE
write had started on ``pclk`` at 34593.7 ns, and ``rst_n`` was low from
34613.7 ns until ``main_rst_n`` released at 34631.5 ns, less than two
``pclk`` periods. The bridge sampled ``main_rst_n`` through a two-flop
synchronizer on ``pclk``, which saw it low at one edge only, and judged the
access from the sample of the edge at which the reset began, so it raised
the request at 34633.7 ns. The main side's synchronizer had refilled with
zeros after the reset, so its stale count settled at 34635.5 ns, as the
request arrived, and the write was served at 34636.5 ns. The access then
ended with ``apb_pslverr``, but ``ENABLE`` was set and ``cmd_ready`` rose at
34638.5 ns. The reset lasts 16.3 main clock cycles and ``main_rst_n`` about
1.7 more, which is under two ``pclk`` periods below a period of about 1.11
ns. Whether such a reset meets one ``pclk`` edge or two depends on its
phase, so seed 1 passed from 1.02 ns on, while with seeds 2 to 8 the old
bridge also fails six of the seven runs at 1.02 ns and two at 1.05 ns. The
bridge now catches the main reset with a reset synchronizer on ``pclk`` and
refuses requests on the main side until the catch has released (see Clocks,
resets and modes). This adds two flip-flops with an asynchronous clear on
``pclk``, replaces the two-flop synchronizer of the main reset on ``pclk``
by one register, and adds a two-flop synchronizer and ``reset_pending`` on
``clk``. No port or register of the interface changes. Synthesis then gives
50,492 cells, 10,602 of them registers, against 50,232 and 10,598 before the
change, and ``make bridge-clock-ratios`` passes at every main clock period
from 0.95 to 1.25 ns that it runs.

For the 1 GHz grade the free list also counts its level both ways ahead of
the refill handshake, so that ``fl_valid`` and the pop only select the next
level, because at 1.000 ns the path from ``fl_valid`` through the level's
adder missed setup by 61.3 ps on the first placement (run T1). The function
is unchanged cycle for cycle, and equivalence of each placed netlist with
the RTL proves it.

The 1 GHz layout also carries 581 spare cells in 83 groups for metal-only
ECOs (integration notes, section Spare cells). They are outside the
function: their inputs are tied low, their outputs are open, and the spare
flip-flops are on no scan chain. Each spare flip-flop takes the gated clock
of the register nearest it, so it takes no edge while the block idles.

A sixth change followed the seed regression of release 2.1, in which
``+test=streams`` at seeds 2, 6 and 8 measured 0.9590 to 0.9792 decisions
per cycle against 0.98 in its stream of whole-chunk redirects with
``log_ready`` low one cycle in twelve (review row R38). In a steady stream
one head place of the remap log always holds the record on ``log_``, and a
push into a full head went to the log memory even in a cycle in which the
head gave up a record, so two stalls in one unbroken run of records started
a drain. A push now takes the last head place also in the cycle in which a
record leaves (``to_head``), and the write pointer moves only for a push
that stays in the memory (``memory_push``). ``log_ready`` arrives too late
for the memory's own pins, which sit behind the SRAM's hold buffers, so the
memory port keeps the old choice (``to_memory``) and is written in that
cycle too, but the pointer does not move and the word is never read. This
change is release 2.1, made as a functional ECO on the routed layout L10 of
release 2.0, with the change kept as patches in eco/. Synthesis of the new
RTL gives 49,943 cells, 10,602 of them registers. The layout keeps L10's
cells and places and adds 15 cells (runs, Release 2.1: functional ECO on
layout L10). The change is now in the sources.

A seventh change followed a sweep of main resets through APB accesses
(review rows R46 and R47). The main reset no longer clears the bridge's
answer registers, the ``pclk`` side takes a main reset ahead of the
acknowledge, and the bridge's catch of the main reset takes the ``rst_n``
input (see Clocks, resets and modes). No port or register of the interface
changes. Synthesis of the RTL with the sixth and seventh changes gives
50,405 cells, 10,602 of them registers, and layout L12 is made from it.
