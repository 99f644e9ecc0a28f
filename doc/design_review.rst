Barwing-COW design review
=========================

The plan of Barwing-COW was reviewed by reading before design work began.
Concrete cases were worked through against the plan step by step, and its
budgets were computed again. Each row below is a case in which the plan
failed or was shown to be at risk, with the fix that the Barwing-COW
specification now carries and the run that covers it. No requirement was
eased. Rows R20 to R23 come from a second review of the plan, and their
fixes are stated in the Barwing-COW interface specification. Rows R24 to R27
are counterexamples that the pipeline model found beyond that review, and
rows R28 and R29 come from the RTL and its testbench runs. Row R30 is a
further case of the second review, row R31 comes from a testbench run
given inputs outside its normal stream, and row R32 from the power reports
of the signed-off layout. Rows R33 to R35 come from the change of release
1.2, which fixes R29, and from a review of that change by a reviewer who
had no part in it and got the requirements, the specification and the
change. Row R36 comes from a testbench run at the 1 GHz grade, and rows
R37 and R38 from the seed regression of release 2.1, rows R39 to R44
from its new bench phases, and row R45 from its release run. Rows R46 and
R47 come from a sweep of main resets through APB accesses. Their fixes
are described in the Barwing-COW specification, sections Pipeline, Wait
queue, Free list and remap log, Protocol models, Clock gating, and Clocks,
resets and modes.

Runs named ``+test=NAME`` are runs of the testbench, each with
``+seed=1`` unless seeds are given. The others are steps of the flow or of
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Redirects alternate between banks 0 and 1. The third piece's bank
       read meets the first piece's write-back on the single-port bank and
       waits, so only two decisions are made in three cycles.
     - A one-word write-back buffer for each bank, written in the bank's
       next free cycle and covered by the read bypass.
     - ``+test=streams``, with ``alternating_redirect_decisions_per_cycle``
       at least 0.98. Pipeline model.
   * - R2
     - serious
     - Two writes to one chunk a cycle apart. If the first owns its chunk,
       the second waits for an entry that never comes and the block hangs.
       If the first redirects, the second is released before the insert,
       sees the bit set by bypass and writes the snapshot's chunk in place.
     - A match with a write in the lookup is pending on that write and
       becomes a wait only if the write redirects or waits. A waiting piece
       keeps dependency vectors whose entry bits clear when the entry
       retires, and a released write reads its bank again.
     - Pipeline model. ``+test=ordering``.
   * - R3
     - serious
     - Two writers alternate owned chunks in banks 0 and 1. Every piece
       matches the write two ahead of it and stalls, so at most 0.5
       decisions are made per cycle.
     - As R2. Only a match with a redirect holds a piece.
     - ``+test=streams``, with ``alternating_owned_decisions_per_cycle`` at
       least 0.98.
   * - R4
     - serious
     - A read to a chunk whose copy runs for about 8,000 cycles, or a full
       scoreboard, holds the whole pipeline, so unrelated reads wait for
       hundreds of microseconds.
     - A wait queue of four places for pieces that wait on an entry, a full
       scoreboard or an empty free list. Order is kept per chunk and is free
       between chunks.
     - ``+test=wait_queue``.
   * - R5
     - serious
     - The fill engine waits for an empty pipeline while ``cmd_ready``
       stays high, so it never starts under traffic. When it does start, a
       command taken in the same cycle writes back a word read before the
       fill and restores a cleared bit.
     - A two-step start. The request drops ``cmd_ready`` at once, and the
       engine takes the banks only when the command path is empty. Indirect
       bitmap access follows the same rule.
     - ``+test=fill``.
   * - R6
     - moderate
     - The single-port log cannot take and give a record in one cycle.
       After one cycle of ``log_ready`` low, whole-chunk redirect streams
       run at 0.5 per cycle.
     - Three records in flip-flops ahead of the log macro. A push goes
       around the macro while it holds nothing older.
     - ``+test=streams``, with ``log_ready`` low one cycle in twelve.
   * - R7
     - serious
     - A main reset during a copy leaves the ownership bit set with no
       record, so later writes go in place to the snapshot's chunk. The
       free-list contents are lost too.
     - After a main reset ``ENABLE`` is clear and ``cmd_ready`` stays low
       until firmware has rebuilt the bitmap, refilled the free list and
       set ``ENABLE``.
     - ``+test=main_reset``.
   * - R8
     - serious
     - A main reset cuts a write burst short. AXI4 write beats carry no ID,
       so the slave takes the next burst's beats as the rest of the old
       one, and stale read beats match reused IDs.
     - The AXI slave must be reset with ``rst_n``. The integration notes
       state it.
     - ``+test=main_reset``, whose AXI slave flags any beat that belongs to
       no burst.
   * - R9
     - serious
     - ``rst_n`` is asserted between clock edges. ``cmd_ready`` stays high
       to the next edge, the front-end counts a transfer, and the input
       buffer is reset at that edge and loses it. ``fl_ready`` behaves the
       same.
     - Each ready and valid output of the ``clk`` domain is gated by the
       reset synchronizer's output, which falls at once.
     - ``+test=main_reset``, which asserts ``rst_n`` between edges with
       valid high on ``be_``, ``log_``, ``cmd_`` and ``fl_``.
   * - R10
     - serious
     - A copy burst answered with SLVERR or DECERR counts as complete, the
       record is posted, and firmware maps the chunk to a new chunk with
       unwritten sectors.
     - A copy completes only when all responses are OKAY. On an error the
       context stops, the entry stays live without a record, and firmware
       restarts the copy or releases the entry with an error flag.
     - ``+test=copy_errors``.
   * - R11
     - moderate
     - An APB reset during a slow access. The ``pclk`` side leaves reset
       while the ``clk`` side still holds the acknowledge high, so the first
       new transfer completes on the old acknowledge and its write is lost.
     - After its reset the ``pclk`` side starts no request until it has
       seen the acknowledge low.
     - ``+test=apb_reset``.
   * - R12
     - moderate
     - Copy contexts with separate read IDs. The slave may interleave the
       beats of different IDs, the staging pool fills one buffer at a time,
       and the read channel deadlocks.
     - All copy reads and writes use ID 0.
     - ``+test=copy_errors``, whose slave returns random IDs. The AXI slave
       checks IDs in all runs.
   * - R13
     - serious
     - On sending ports the incoming ready goes straight into a flip-flop,
       so the write data, ``be_`` and ``log_`` outputs move at most every
       other cycle. A free-list push meets a pop on one bank.
     - On a sending port the incoming ready drives the load enables of a
       two-entry output buffer. A one-word push buffer stands in front of
       the free list.
     - ``+test=workload`` figures. ``+test=random`` with seeds 1, 2 and 3.
   * - R14
     - moderate
     - The output budgets were read as if the clock insertion came out of
       them, which leaves 118 to 221 ps.
     - None needed. Budgets count from the mean clock arrival at the
       registers. The specification states what is left, and the ``be_``
       output buffer sits beside its pins.
     - Port timing in all modes at sign-off.
   * - R15
     - moderate
     - The bitmap array fills its 91 um and the whole 182 um height, the
       east band is 0.5 um short, and at 16 scoreboard entries the core is
       only about 178.5 um high.
     - Region boundaries are derived from the outline fixed at RTL freeze,
       the corridor is at least 10 um, and the centre column gives up
       0.5 um. The specification gives the arrangement for a core under
       178 um.
     - Floorplan check in CI.
   * - R16
     - moderate
     - One copy reaches a beat per cycle only if a staging buffer turns
       over within 256 cycles, which needs an AXI read latency under about
       120 cycles.
     - The interface specification states the assumption, and the
       testbench states its latency.
     - ``+test=workload``, with ``copy_beats_per_cycle`` at least 0.98 at
       the stated latency. ``+test=copy_errors`` at latencies of 40 and 100
       cycles.
   * - R17
     - moderate
     - The record is built when the copy completes, after a snapshot may
       have changed the volume's generation.
     - Each entry keeps the generation read at lookup.
     - ``+test=fill``, with two snapshots during a copy.
   * - R18
     - moderate
     - The SRAM inputs need about 25 ps more hold at the fast corner than a
       flip-flop gives.
     - A hold buffer on each SRAM input, planned at a few percent of
       standard-cell area, with the SRAM clock pins on the register tree.
     - Hold-buffer area script. Hold at the fast corner at sign-off.
   * - R19
     - moderate
     - The plan read the SRAM clock-to-output wrongly and claimed about
       900 ps per stage.
     - 218 ps from the SRAM view, 240 ps derated. About 800 ps per stage
       and 600 ps after a bank read, estimates on the typical-only SRAM
       view.
     - Setup at the slow corner at sign-off.
   * - R20
     - serious
     - A whole-chunk redirect's record is applied to the chunk map while an
       older in-place read of the same chunk still waits in the east output
       buffer. The back-end then resolves the read to the new chunk, which
       holds no data yet.
     - The record is pushed only after the redirected piece has left on
       ``be_``. The back-end resolves each in-place piece when it takes it.
     - ``+test=ordering``, with a read held in the east output ahead of a
       redirect of its chunk. Message model.
   * - R21
     - serious
     - Firmware takes a snapshot while an in-place write to a chunk still
       waits in the east output buffer. A later write to the chunk
       redirects, and its copy reads the old chunk before the earlier write
       has reached it.
     - The fill also waits for an empty east output buffer, and firmware
       confirms with the back-end that every write it has taken is complete
       before it starts the fill.
     - ``+test=fill``, with ``DRAINED`` waiting for the east output.
       Message model.
   * - R22
     - serious
     - A redirect released from the wait queue loses the freed scoreboard
       entry or free-list word to a younger piece. It waits again, falls
       behind a younger read of its chunk, or starves.
     - A scoreboard entry and a free-list word are reserved for a waiting
       redirect at its release, oldest first and ahead of new pieces. The
       queue keeps arrival order.
     - ``+test=wait_queue``, with an empty free list and a younger redirect
       competing for the refill word, and with redirects that must take
       the refill words in arrival order. Pipeline model (``no-reservation``
       and ``no-arrival-order``).
   * - R23
     - serious
     - Consecutive pieces to one bitmap bank keep the bank busy, so its
       single write-back buffer is overwritten and an ownership bit is
       lost. A read one cycle behind a write to its chunk reaches its stall
       decision before the write's pending match has resolved.
     - A write is held for one cycle before its bank read when the piece
       ahead of it read the same bank. Any piece is held at edge 2 while a
       write to its chunk is at edge 3.
     - ``+test=ordering``, with five writes to rows of one bank, and
       ``+test=streams``, with runs of pieces to one bank. Pipeline model.
   * - R24
     - serious
     - A ``be_`` stall holds a write at edge 5 while a write to another row
       of its bank reads the bank. The two decisions on the bank come
       closer together than their reads, a read in the next cycle blocks the
       first write-back, and the second redirect overwrites the buffer. An
       ownership bit is lost despite the same-bank hold.
     - No stage after the bank read stalls. The east output has six places,
       and a piece enters edge 3 only while edges 3 to 5 and the east output
       hold fewer than six pieces, so a ``be_`` stall holds pieces at
       edge 2.
     - Pipeline model, and ``ordering`` (same-bank redirects with ``be_ready`` toggled, every bit read back).
   * - R25
     - serious
     - Only writes are compared at edge 1. An older read of a chunk enters
       the wait queue at edge 5 behind a redirect, and a younger read whose
       hit the entry's retire has cleared goes on and leaves first.
     - Reads never wait at edge 5, so an older read in edges 3 to 5 always
       leaves first. A read that enters the queue gives the piece behind it
       a match on its queue place.
     - Pipeline model, and ``ordering`` (younger reads of a chunk while its entry retires).
   * - R26
     - serious
     - A younger piece with a hit enters the wait queue at edge 3, one cycle
       before an older piece of its chunk enters at edge 5, and leaves
       first.
     - A piece behind an unresolved write at edge 3 is held at edge 2.
       Behind a write at edge 4 it enters the queue in the same cycle as the
       write and is recorded as younger.
     - Pipeline model, and ``wait_queue`` (younger pieces behind a write waiting for a word).
   * - R27
     - serious
     - The free list is empty and the wait queue is full of redirects that
       hold reservations. A redirect at edge 5 finds no free word and no
       queue place, holds edges 3 to 5, and the waiting redirects can never
       reach their bank read. The block deadlocks.
     - Edge 5 never stalls. A write reserves a wait place at edge 3 when
       fewer than five slots or words are free beyond the reservations, and
       a redirect released with its reservation always redirects.
     - Pipeline model, and ``wait_queue`` (queue filled with redirects that lack words, refilled one word at a time).
   * - R28
     - serious
     - A four-bit sequence tag kept the pieces of each command in order. It
       aliased after sixteen commands, so unrelated pieces were held behind
       a read waiting on a copy, the wait queue filled and traffic stopped.
       Found by ``+test=wait_queue``.
     - The tag is removed. Order is kept per volume and chunk only, as
       specified, and pieces of one command to different chunks may pass
       one another.
     - ``+test=wait_queue``, with unrelated traffic passing a read that
       waits on a copy.
   * - R29
     - moderate
     - After a ``log_ready`` stall of two or more cycles under a push in
       every cycle, the single-port log memory must take every push, and
       records leave at about one every two cycles until pushes pause.
     - None in releases 1.0 and 1.1, where it was stated as a limit of the
       single-port log memory. Release 1.2 holds admission while the
       memory drains, so that pushes stop and the memory is read every
       cycle (rows R33 and R34).
     - ``+test=log_drain``, run B1 (commit ``02e87ea``). Over the 512
       cycles after a stall of 2, 4, 8 or 16 cycles, records leave at
       0.4766 to 0.5039 per cycle (``log_drain_records_per_cycle`` 0.4766)
       and redirects are decided at 0.50 to 0.52. With ``log_ready`` held
       low until the log holds 29 records, decisions stop
       (``log_full_decisions_per_cycle`` 0.0000), and after the release
       records leave at 0.5020 and decisions at 0.4980 per cycle. No record
       was lost, duplicated or reordered. ``+test=streams`` covers
       one-cycle stalls, which cost nothing.
   * - R30
     - serious
     - An APB write of ``ENABLE`` whose request is already up when a short
       main reset begins is served by the ``clk`` domain once the reset
       ends, before the ``pclk`` side has seen the reset. ``cmd_ready``
       then rises over a bitmap that is no longer trusted.
     - A request that is up at a main reset is held as stale and answered
       with ``apb_pslverr`` and no access once it has been seen low. The
       ``pclk`` side starts no request while the stale flag is set.
     - ``+test=main_reset``, with ``ENABLE`` writes begun 4 to 60 ns before
       a reset of 16 ``clk`` cycles.
   * - R31
     - serious
     - A read placed in the whole-chunk redirect stream of
       ``+test=log_drain`` once every 50 commands. The scoreboard fills
       after a ``log_ready`` stall, and released redirects alternate with
       new ones. In one cycle a write to a fresh chunk at edge 2 is
       admitted as plentiful, because enough entries and words are free and
       no redirect is in the wait queue, while the redirect at edge 4 holds
       a wait place and must defer into the queue, because a released
       redirect with its reservation is at edge 3. Two cycles later the
       write, which holds no wait place, redirects at edge 4 and takes an
       entry and a free-list word ahead of the older waiting redirect, so
       waiting redirects are passed, against the Barwing-COW interface
       specification, section Order and contention (R22). The RTL's own
       assertion "redirect admitted as plentiful found no resources" fires.
     - A write is not admitted as plentiful while a released redirect
       with its reservation is at edge 3, so it holds a wait place and
       defers behind the waiting redirect (commit ``70a55a8``, after RTL
       freeze, with this row as its reason).
     - ``+test=log_drain``, last phase. On the RTL of commit ``689a02f``
       the assertion stops the run at 20,107 ns, in the stream with a read
       every 9 commands. Run on past the assertion, 7 of 84 streams have a
       write take an older free-list word than a waiting redirect ahead of
       it. With the fix the run passes, and no write passes a waiting
       redirect in any of the 84 streams. A second stimulus, with the free
       list empty and refilled at one word per cycle under whole-chunk
       writes every 0 to 4 cycles, fired the same assertion on the old RTL
       in each of six seeds and none on the fixed RTL. It is not a bench
       run, because the bench has its twelve runs.
   * - R32
     - moderate
     - The power reports of layout L5. The plan left the 16 SRAM clock pins
       ungated, trusting each chip enable to stop its array, but the SRAM
       views charge 1.345 pJ at each clock edge whatever the chip enable.
       The idle-power check gave the SRAMs 40.8 mW in the idle window, as
       much as busy, against 1.59 mW for all standard cells, and sign-off
       S7 gave the macros 80.96 mW of 88.6 mW on the workload
       *(estimate)*.
     - Each SRAM wrapper holds a clock gate of its own, enabled by the
       chip enable, with ``scan_en`` as test enable and an assertion that
       it is open at every access. The tree stage hangs each gate at leaf
       depth beside its SRAM's clock pin (commit ``cada931``, after RTL
       freeze, with this row as its reason).
     - Every bench run checks the wrappers' assertion, and ``make
       sram-gate-bad`` shows it firing on a late enable. The clock report
       lists each gate with its enable's setup and hold slack, and the
       idle-power check and sign-off's ``macro_power_mw`` goal give the
       power (runs L7 and S8).
   * - R33
     - serious
     - Found in working the drain hold through the wait queue's rules. A
       write at edge 2 is admitted holding a wait place while the log
       drains. In the next cycle the drain has ended, and a younger write
       is admitted as sure to find resources. The drain starts again before
       the older write decides at edge 5, so it enters the wait queue,
       and two cycles later the younger write redirects and takes an entry
       and a free-list word ahead of it, against the Barwing-COW interface
       specification, section Order and contention (R22).
     - A write is not admitted as sure to find resources while a write
       that holds a wait place is at edge 3 or 4, so a redirect that may
       still defer is always older than the pieces that pass no check.
     - ``+test=streams``. With the term removed, the RTL's assertion
       "redirect admitted as plentiful found no resources" stops the run at
       9,142 ns. With it, every run passes, and the last phase of
       ``+test=log_drain`` finds no write passing a waiting redirect in
       any of its 84 streams.
   * - R34
     - moderate
     - Review of the change. In its first form the hold started whenever
       the memory held records and the head had room for a read. With
       ``log_ready`` high one cycle in two, the hold then rose and fell
       every cycle, and a waiting redirect, which needs two cycles without
       a hold to be released, was never released until the memory was
       empty. Records left at 0.354 per cycle, against 0.465 on release
       1.1, and 161 to 168 in 512 cycles with one cycle in three, against
       171. Reads behind such a stream were held at edge 2 by release
       slots that went unused (460 commands in 728 cycles against 677).
     - The hold starts only after a record was taken in two cycles in a
       row, and lasts until the memory is empty or the head is full with
       no record taken. A slow consumer then starts no hold, and a stall
       ends one, so the memory absorbs a stall as before: 238 records with
       one cycle in two, 170 with one in three, and 677 cycles for the
       reads.
     - ``+test=log_drain``, the phases with ``log_ready`` high one cycle in
       two and in three, which require at least 90% of the consumer's own
       rate (``half_rate_log_records_per_cycle`` 0.4746,
       ``third_rate_log_records_per_cycle`` 0.3340). On the first form the
       one-in-two phase fails at 0.3516; the one-in-three phase measures
       0.3164 there, within its 10%, so it does not tell the forms apart. The
       stall phases also require no piece on ``be_`` from eight cycles after
       the drain starts until the memory is empty, which catches a hold that
       ends after one cycle.
   * - R35
     - minor
     - Review of the change. ``CNT_STALLS`` also counts the redirects that
       a drain sends into the wait queue (16 to 24 more in a mixed stream
       with a 16-cycle stall), which the register table did not say.
     - The Barwing-COW interface specification states it, section
       Registers, and gives the drain's case in section Order and
       contention.
     - Document.
   * - R36
     - serious
     - ``+test=main_reset`` at a main clock period of 1.000 ns:
       ``ERROR at 34639.5 ns: cmd_ready rose after an ENABLE write begun 20
       ns before a short main reset``, 104 errors. The main reset lasted
       17.8 ns, under two ``pclk`` periods, and the bridge's two-flop sample
       of it on ``pclk`` saw it at one edge. The ``pclk`` side judged the
       access from the older sample and raised the request 2.2 ns after the
       reset, the main side's stale count had settled as it arrived, and
       the write set ``ENABLE`` after the reset while the access ended with
       ``apb_pslverr``.
     - The bridge catches the main reset in a reset synchronizer of its own
       on ``pclk``, which reads as a reset for two ``pclk`` samples however
       short the reset, and refuses an access that meets it. The main side
       answers every request with an error until the catch's release has
       crossed to ``clk`` and the request has been seen low.
     - ``+test=main_reset`` (its phase of 15 ENABLE writes across a short
       main reset) in sign-off at 1.000 and 1.111 ns, and
       ``make bridge-clock-ratios``, the same run at twelve periods from
       0.95 to 1.25 ns, with ``make bridge-clock-ratios-bad``, in which the
       run at 1.00 ns fails on ``cmd_ready`` without the catch.
   * - R37
     - minor (testbench)
     - ``+test=main_reset +seed=2`` at 1.08 ns:
       ``ERROR at 33455.7 ns: a ready or valid output is high during the
       main reset``. The bench drives ``rst_n`` low at whole nanoseconds
       after a ``pclk`` edge, and at 1.08 ns that instant is a ``clk`` edge.
       The check on that edge read ``rst_n`` already low and ``cmd_ready``,
       ``fl_ready``, ``axi_rready`` and ``axi_bready`` not yet cleared in
       the same time step. At the end of the step every one of them is low,
       as the interface specification, section Resets, requires. Seeds 4, 5
       and 8 at 1.08 ns and seeds 2, 6 and 7 at 0.98 ns failed the same
       way. The block was right and the bench was wrong.
     - The bench announces each move of ``rst_n`` and ``presetn`` one time
       step ahead. Every check on a clock edge in the step of a move waits
       10 ps for the move to settle, as the check on the falling edge of
       ``rst_n`` already did. No check was dropped or loosened.
     - ``make bench-seeds``: every run at seeds 1 to 8 at 1.000 and
       1.111 ns and ``+test=main_reset`` at twelve periods and eight seeds,
       with ``make bench-seeds-bad``.
   * - R38
     - moderate
     - ``+test=streams`` at seeds 2, 6 and 8 (1.000 ns) and 6 and 8
       (1.111 ns): ``stalled_log_decisions_per_cycle`` is 0.9590 to 0.9792
       against 0.98 in the stream of whole-chunk redirects with
       ``log_ready`` low one cycle in twelve. In a steady stream of records
       one head place always holds the record on ``log_``, and a push into
       a full head goes to the log memory even in a cycle in which the head
       gives up a record. Two stalls in one unbroken run of records (14
       redirects at seed 8, cycles 7357 to 7370) therefore send a record to
       the memory, and the drain that it starts holds redirect admission
       for 12 to 14 cycles. Seed 1 has no such run, so sign-off passed.
     - Release 2.1: a push takes the last head place also in the cycle in
       which a record leaves, and the write pointer moves only for a push
       that stays in the memory. ``log_ready`` comes too late for the
       memory's pins, so the memory port keeps the old choice and is written
       in that cycle too, and the pointer does not move. A stall of two
       cycles then starts no drain, and ``+test=log_drain`` requires a
       record and a piece at every edge after it. Made as an ECO on L10 with
       15 new cells, because the pointer needs a mux in front of each bit
       and the spare cells near it are too few and too far.
     - ``make bench-seeds`` on the release 2.1 copy, all 256 runs, with the
       five runs that failed on release 2.0.
   * - R39
     - minor
     - A copy stops with SLVERR 12 edges into a log drain. The
       specification gave the drain's end from the log memory and the
       stopped entry's outcome from the copy error, but not whether the
       error ends or holds the drain. A hold that the error abandons lets
       redirects push into the memory while it still holds records (5
       pieces taken on ``be_`` inside the drain, 14 records owed where the
       run of records broke). A hold that the error keeps up until
       ``COPY_ERR_CMD`` admits no redirect once the memory is empty.
     - The Barwing-COW interface specification states that a drain depends
       on the log alone, section Remap log. The RTL already behaves so and
       is unchanged.
     - ``+test=copy_errors``, its four drain phases (SLVERR on a read beat
       and on a write response, each answered once with ``RESTART`` and
       once with ``RELEASE``), which check the drain, the redirects after
       it and the entry's record; ``make drain-copy-error-early-bad`` and
       ``make drain-copy-error-held-bad``.
   * - R40
     - minor
     - A main reset falls 15 cycles into a drain, with 19 records owed. The
       specification cleared the log but did not name the drain hold. A
       hold that the reset keeps holds every redirect after ``ENABLE``: the
       first command after the reset, a redirect, never leaves on ``be_``.
     - The specification states that a main reset ends a drain, section
       Remap log. The RTL clears the hold with the memory and is unchanged.
     - ``+test=log_drain``, its main reset phase, which also checks the
       first command, free-list word, log transfer and APB access after the
       reset; ``make drain-main-reset-bad``.
   * - R41
     - minor
     - ``presetn`` falls as a drain starts and stays low for five ``pclk``
       periods. A drain hold taken only while the APB domain is out of reset
       drops for the whole drain, and 5 pieces are taken on ``be_`` while the
       memory still holds records.
     - The specification states that an APB reset leaves a drain running,
       section Remap log. The RTL is unchanged.
     - ``+test=apb_reset``, its drain phase, which also requires pieces on
       ``be_`` after the drain and before ``presetn`` rises, and a correct
       first access after the APB reset; ``make drain-apb-reset-bad``.
   * - R42
     - minor
     - ``rst_n`` falls exactly at a rising edge of ``clk``. The
       specification had the outputs fall in the same moment as ``rst_n``
       but did not say whether that edge takes a transfer. Output gates
       behind a latch that is open while ``clk`` is low leave ``be_valid``,
       ``fl_ready``, ``axi_arvalid``, ``axi_rready`` and ``axi_bready`` high
       for half a period after such a fall, while a fall in the low phase
       gates them at once.
     - The specification states that such a fall counts as before the edge,
       and that a transfer a port partner counts at it is lost with the rest
       of the traffic in flight, section Resets. The RTL gates at once and
       is unchanged.
     - ``+test=main_reset``, its phases that time the fall from the last two
       rising edges to land on the next one and 0.7 of a period after it, at
       1.000 and 1.111 ns in sign-off and at twelve periods in
       ``make bench-seeds``; ``make reset-edge-bad``.
   * - R43
     - minor
     - The first cycle after a main reset. The specification had
       ``fl_ready`` rise as soon as the reset ends without naming the edge,
       and said nothing of ``log_valid``.
     - The specification states that a word offered then is taken at the
       third rising edge of ``clk`` after ``rst_n`` rises, and that
       ``log_valid`` stays low until a redirect decided after the reset has
       left on ``be_``, section Resets.
     - The main reset phases of ``+test=log_drain`` and ``+test=main_reset``.
   * - R44
     - minor
     - At ``+period_ns=1.111`` the testbench's clock runs at 1.112 ns,
       because each half period of 0.5555 ns is rounded to 556 ps. The reset
       phases of ``+test=main_reset`` print the period that they measure.
     - None. The error is 0.09%, within the 1% that sign-off allows for a
       clock, and a clock built from whole periods would move every timed
       figure of the 900 MHz runs.
     - ``+test=main_reset`` at 1.111 ns, which reports ``period 1112 ps``.
   * - R45
     - minor
     - Release run R7 failed ``make bridge-clock-ratios`` at all twelve
       periods with "no verdict", though each run ended with BENCH PASS and
       exit status 0. The new phases of release 2.1 read eight of the
       testbench's variables (``log_low_edges``, ``log_window``,
       ``HEAD_RECORDS``, ``drain_end_seen``, ``piece_edges``, ``log_trace``,
       ``record_edges``, ``drain_records_min``) ahead of their declarations,
       which the language does not allow. Verilator accepts that; the
       four-state simulator warns 26 times, and its summary of the warnings
       comes after BENCH PASS, so the check rightly took the run as
       unfinished.
     - The declarations moved ahead of the first phase that reads them,
       with eco/bench.patch made again for the new line numbers. No check,
       figure or stimulus changed.
     - ``make bridge-clock-ratios`` on L10's RTL and in the release 2.1 copy,
       12 of 12 each after the move (run Q6).
   * - R46
     - moderate
     - A main reset that falls after the ``clk`` side has answered an APB
       access, but before the answer is registered on ``pclk``, let the
       access end OKAY: a read of ``ID`` returned 0, and writes of
       ``FILL_FIRST`` and ``CTRL.ENABLE`` ended OKAY while the reset cleared
       the register. The main reset cleared the answer registers at the next
       ``clk`` edge while the acknowledge was already in the ``pclk`` side's
       synchronizer, which took the acknowledge ahead of the reset.
     - The main reset no longer clears the answer registers. The ``pclk``
       side takes a main reset ahead of the acknowledge, and sets
       ``apb_pslverr`` with the answer if the catch shows a reset that fell
       since the last edge. Only an access whose ``apb_pready`` has risen
       when ``rst_n`` falls completes as answered.
     - ``+test=main_reset``, its sweep of 480 main resets through a read of
       ``ID`` and writes of ``FILL_FIRST`` and ``CTRL.ENABLE``, at 1.000 and
       1.111 ns in sign-off and at twelve periods in ``make
       bridge-clock-ratios``; ``make bridge-reset-bad``.
   * - R47
     - minor
     - The first APB access after a main reset ended with ``apb_pslverr``
       when ``rst_n`` rose up to about 1.75 ns before the ``pclk`` edge
       that precedes the access's setup edge. The bridge's catch of the main
       reset took the ``clk`` domain's synchronized reset, which releases
       two ``clk`` edges after ``rst_n`` rises, so the catch released a
       ``pclk`` edge late.
     - The catch takes the ``rst_n`` input itself. An access whose setup
       phase starts after the ``clk`` domain's synchronizer has released
       completes normally, with no extra ``pclk`` cycle, while the ``clk``
       frequency is at least 6.67 times that of ``pclk``.
     - ``+test=main_reset``, its sweep of the rise of ``rst_n`` before a
       write of ``FILL_FIRST`` and a read of ``ID``, and ``make
       bridge-clock-ratios``, which runs it alone at ten slower ``clk``
       periods and gives the least ratio.
