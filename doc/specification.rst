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
     - Free-chunk FIFO in two banks, north refill port
   * - ``cow_remap_log``
     - Record FIFO, north drain port
   * - ``cow_cmd_out``
     - Two-entry output buffer on the east command port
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
     - ``cow_cmd_in`` captures the command.
   * - 1
     - ``cow_splitter`` registers the first piece. The generation table is
       read with the volume as its address. In the following cycle the
       piece's volume and chunk are compared with all scoreboard entries,
       the pieces in the wait queue and the writes in edges 2 to 5.
   * - 2
     - ``cow_lookup`` registers the table entry, checks bounds and write
       permission and computes the bitmap index. The overlap result is
       registered.
   * - 3
     - A piece whose hit holds moves to the wait queue. Any other piece
       reads its bitmap bank, after a hold of one cycle if the piece ahead
       of it read the same bank.
   * - 4
     - The ownership bit is selected, with the bypass from the bank's
       write-back buffer, and registered.
   * - 5
     - ``cow_decide`` decides. A redirect pops the free list, loads its
       bank's write-back buffer and inserts its scoreboard entry. The
       outgoing piece is registered.
   * - 6
     - The piece stands in the east output buffer and is valid on
       ``be_valid``.

The first piece is therefore valid six cycles after the command was taken,
against the eight that the requirements allow. The two spare cycles are kept
for register stages that placed timing may ask for. If a stage is added
between edges 1 and 5, the overlap check must also compare against the
write in that stage.

While consecutive pieces fall in different bitmap banks, the pipeline makes
one decision per cycle, whatever the mix of reads, owned writes and
redirects. Consecutive chunks of one command fall in consecutive banks.

Overlap check
~~~~~~~~~~~~~

The overlap check takes two cycles. The compare runs in the cycle after
edge 1, and its result is registered at edge 2. The stall acts in the next
cycle, so a piece with a hit goes to the wait queue at edge 3 instead of
reading its bank. An entry covers its whole chunk, because the copy writes
the sectors that the redirected write does not, so a hit is an equal volume
and chunk.

A write in edges 2 to 5 has no entry yet. A match with such a write is
pending on it. It becomes a hit on the write's entry if the write
redirects, and it clears if the write leaves in place. The write's
ownership bit, registered at edge 4, tells which. A read or owned write to
the same chunk as an older in-place write therefore goes on without
waiting.

A piece directly behind a write to its chunk would reach edge 3 before that
write's bit is known. The two pieces use the same bank, so the same-bank
hold at edge 3 delays the younger piece by one cycle, and its pending match
has resolved when it acts.

A waiting piece is compared with the entries again in each cycle. An entry
that retires in the compare cycle is masked, so the piece is released in
that cycle. A released piece reads its bitmap bank again before its
decision, because the entry that held it has set the bit or a fill may have
cleared it.

Bitmap read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap index is the volume's bitmap base plus the piece's chunk number,
modulo 2\ :sup:`18`. Its split into bank, row and bit is given in the
Barwing-COW interface specification, section Ownership bitmap. A bank word
is 128 bits and is always written whole, so each change of a bit is a
read-modify-write.

A redirect reads its bank word at edge 3 and loads the word, with its bit
set, into the bank's one-word write-back buffer at edge 5. The buffer writes
the bank in the next cycle in which the bank is not read. Because two reads
of one bank are at least two cycles apart, such a cycle always comes before
the buffer is loaded again, so no read waits for a write-back and no
write-back is overwritten. Without the same-bank hold, a run of pieces to
one bank would keep the bank busy and a waiting write-back would be
overwritten, losing an ownership bit.

At edge 4 the ownership bit is the bit just read, ORed with the same bit of
the bank's write-back buffer when the buffer holds the same row. Bits are
only set between fills, so the OR gives the current bit. A piece to the
chunk of a redirect that is still in edges 4 and 5 does not depend on this
select, because its pending match sends it to the wait queue. When a
redirect loads the write-back buffer at edge 5, its word is ORed with the
buffer's word if that holds the same row. The buffer keeps its word for this
merge after it has drained, until a fill or indirect write changes the bank.
A word read before an earlier write-back reached the bank therefore never
clears the earlier bit when it is written back whole.

The bit select, bypass and write-back logic of each bank sits in the
channel beside the bank's pins, so only the index and a one-bit result
cross the array.

The fill engine and the indirect bitmap access in ``cow_regs`` use the
banks only while the command path is drained. The request drops
``cmd_ready`` at once, and the banks are taken when the input buffer, the
splitter, the wait queue, edges 1 to 5 and the east output buffer are
empty. The firmware steps are given in the Barwing-COW interface
specification, section Bitmap fill and indirect access. The east output
buffer is included so that a copy started after a snapshot cannot read an
old chunk before an earlier in-place write to it has left the block.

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

A piece that must wait moves into the wait queue at edge 3. It waits on a
live entry of its chunk, on an older waiting piece of its chunk, or, as a
redirect, on a full scoreboard or an empty free list. The queue has four
places and keeps the pieces in arrival order. The rules at the ports are
given in the Barwing-COW interface specification, section Order and
contention. Inside the block they work as follows.

* Later pieces that match nothing pass the waiting pieces, so order is kept
  per chunk and is free between chunks.
* A piece that matches a waiting piece of its chunk waits behind it.
* A fifth piece that must wait holds the pipeline at edge 3, and
  ``cmd_ready`` falls once the input buffer is full.
* When a scoreboard entry frees or a free-list word arrives, it is reserved
  for the oldest waiting redirect that needs it, before any new piece can
  take it. A redirect is released only when it holds both a slot and a word.
  It then cannot be starved by younger pieces or fall behind a younger read
  of its chunk.
* A released piece rejoins the pipeline at the bank read ahead of new
  pieces. The same-bank hold applies to it as to any other piece.

Copy engine and staging
-----------------------

The copy engine has four contexts. A copy handles the 128 blocks of its
chunk in ascending order and leaves out each block whose four sectors the
redirected write covers. For each other block it reads one 64-beat burst
from the old chunk through the volume window and writes one 64-beat burst to
the new chunk through the physical window, with the strobes cleared on beats
of covered sectors. Burst shape, addresses and strobes are given in the
Barwing-COW interface specification, section Copy.

Every burst uses AXI ID 0, so read data returns in order and one staging
buffer fills at a time. The four staging macros form one pool of 2 KiB
buffers, not one buffer per context, so a single copy can stream one
beat per cycle. At most four read bursts are outstanding.

At one beat per cycle a buffer must turn over every 256 cycles (four
buffers of 64 beats). It spends 64 cycles filling and 64 draining, which
leaves 128 cycles for the read latency and the block's few cycles of
address and data pipeline. The full copy rate therefore holds while the AXI
slave answers a read burst within 120 cycles. A copy completes when all its
read beats and write responses have arrived with OKAY. Error handling is
given in the Barwing-COW interface specification, section Copy errors.

Free list and remap log
-----------------------

The free list holds 512 physical chunk numbers in two 256x32 banks that
alternate by entry. The words at its head are read ahead into flip-flops,
so redirects in consecutive cycles each find a word. A refill word that
needs the bank being read goes into a one-word push buffer and is written in
the next cycle, so ``fl_ready`` falls for at most one cycle.

The remap log is one 128x64 macro with two records in flip-flops that pass
it while it is empty, so records leave at one per cycle while ``log_ready``
is high. A record is pushed when its redirected piece has been taken on
``be_`` and its copy, if it has one, has completed. Waiting for ``be_``
keeps the record behind the older in-place pieces of its chunk. A record
belongs to a live entry, so the log holds no more records than the
scoreboard has entries (at most 48) and cannot overflow.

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

Scan
----

All flip-flops are scan flip-flops, except the two stages of each reset
synchronizer. The flip-flops are stitched into 16 chains: chains 0 to 14 on
``clk`` and chain 15 on ``pclk``, so no chain crosses a domain. Chains are
swapped in after the floorplan and stitched by location after the first
global placement. The ASAP7 scan flip-flops give only QN, so each stage
inverts, and a chain of odd length delivers its pattern inverted. No chain
ends on the first stage of a synchronizer. Shift runs at 100 MHz with
``scan_en`` at 1.

Clock gating
------------

Clock gates stand in the RTL, through ``cow_clock_gate``, for the pipeline
stages, each scoreboard entry, each copy context, the staging data paths and
the register file. Their test enable is ``scan_en``, so all gates pass
the clock in shift. There is one level of gating. The tree builder places
each gate near the registers it feeds, and the gate drives their leaf
buffers, so a gated register sees a trunk buffer, the gate and a leaf
buffer. The SRAM clock pins are not gated, because each macro's chip enable
already stops its array, and an ungated pin keeps its insertion in line with
the registers around it.

With the clocks running and no commands, the gated groups stop. The idle
standard-cell power must then be at most 15% of full load (see
Verification).

Clock tree
----------

The clock enters at the middle of the south edge (x = 136 um in a 272 um
core), from the chip's clock spine. The trunk runs north up the centre
column on M7, with branches on M6 to the west and east. Flip-flops and the
16 SRAM clock pins hang on one tree. The SRAM pins are leaves of the
register tree, not of a separate macro tree, so that macro and register
insertion match and the macro hold paths stay short. Each bitmap channel has
leaf buffers that serve both banks' clock pins and the channel's registers,
and each staging channel likewise. The ``pclk`` tree is small and serves the
APB bridge at the south of the centre column.

Insertion delay must be at most 350 ps from the port to each flip-flop and
SRAM clock pin, and skew at most 80 ps across all of them, at each corner.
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
M7 only for the vias from M6 to M8, and M8 and M9 straps, which also form
the block's ``VDD`` and ``VSS`` pins. Each SRAM gets M5 straps over its M4
supply pins. Signals route on M2 to M7.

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
self-checking testbench is written from the interface specification by an
engineer other than the RTL's author. It drives the ports, models the
back-end, the AXI slave, the log consumer and firmware, and checks each
piece, record and AXI transfer against the model. It checks order only per
volume and chunk. Its AXI slave is reset with ``rst_n``, uses the read
latency that the run states, and flags a beat that belongs to no burst.

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - What it does
     - Review findings
   * - ``workload``
     - Commands and copies at full rate, then an idle phase. Prints
       ``chunk_decisions_per_cycle`` and ``copy_beats_per_cycle`` over the
       steady phase, both at least 0.98, and marks the busy and idle windows
       for power
     - R12, R13, R16
   * - ``banks``
     - Redirect streams alternating two banks, owned writes alternating two
       banks, runs of pieces to one bank
     - R1, R3, R23
   * - ``ordering``
     - Back-to-back writes to one owned and one shared chunk, a read one
       cycle behind a write to its chunk, an in-place read ahead of a
       whole-chunk redirect with ``be_ready`` low
     - R2, R20, R23
   * - ``waits``
     - A read to a copying chunk with unrelated traffic behind it, a full
       scoreboard, an empty free list, younger redirects competing for freed
       resources, a fifth waiting piece
     - R4, R22
   * - ``fill``
     - A fill started under full traffic, then every word of its range read
       back
     - R5
   * - ``log``
     - Whole-chunk redirect streams with ``log_ready`` stalls
     - R6
   * - ``main_reset``
     - ``rst_n`` in mid-copy and mid-burst and between clock edges with
       valid high, a command in the first cycle after the reset and after
       ``ENABLE``
     - R7, R8, R9
   * - ``apb_reset``
     - ``presetn`` during an indirect access and between clock edges, an
       access in the first cycle after it
     - R9, R11
   * - ``copy_errors``
     - SLVERR and DECERR on R and on B, then ``RESTART`` and ``RELEASE``
     - R10
   * - ``backpressure``
     - Random ready on all ports
     - R13, R20
   * - ``random``
     - Random commands, refills and log stalls against the model
     - all
   * - ``snapshot``
     - A snapshot during a copy, and an in-place write held in the east
       output buffer across a snapshot before a redirect copies its chunk
     - R17, R21

Protocol models
~~~~~~~~~~~~~~~

The ownership, redirect, copy and retire rules are model-checked in Murphi
before their RTL is written, at the smallest size at which requests collide.
The message model covers the pipeline, scoreboard, copy engine, log and
firmware as messages, with two volumes, two chunks and one copy context, and
treats an unexpected message as an error. The pipeline model covers edges 1
to 5 cycle by cycle, with the scoreboard, the wait queue, the write-back
buffers, the bypass and only the stalls that this plan states. Both check
ownership, data, order and deadlock. They leave out sector ranges, copy
data beats, the APB crossing and the counters. ``make model`` runs them
outside CI. What they find and what their writer had to decide will be added
to this section, and each counterexample becomes a test case.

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
       SRAM clock pin and the gating structure, from the routed database
   * - hold buffers
     - Area of the hold buffers as a share of standard-cell area, at most
       10%
   * - threshold mix
     - Share of SLVT cells, at most 25%
   * - utilization
     - Utilization of the placed core against the 52% start
   * - idle power
     - Standard-cell power in the idle window of the workload against the
       busy window, at most 15%

A further script in CI holds the placed design and the flow's settings to
this plan: utilization, keep-outs, pin sides, macro orientation, scan chains
and routing layers.

RTL freeze
----------

RTL freeze has not been declared. When it is, this section will give the
commit, the synthesized area and the outline computed from it.
