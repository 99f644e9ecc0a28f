Barwing-COW design review
=========================

The plan of Barwing-COW was reviewed by reading before design work began.
Concrete cases were worked through against the plan step by step, and its
budgets were computed again. Each row below is a case in which the plan
failed or was shown to be at risk, with the fix that the Barwing-COW
specification now carries and the run that covers it. No requirement was
eased. Rows R20 to R23 come from a second review of the plan, and their
fixes are stated in the Barwing-COW interface specification.

Runs named ``+test=NAME`` are runs of the testbench. The others are steps of
the flow or of sign-off.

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
     - ``+test=banks``, with ``chunk_decisions_per_cycle`` at least 0.98.
       Pipeline model.
   * - R2
     - serious
     - Two writes to one chunk a cycle apart. If the first owns its chunk,
       the second waits for an entry that never comes and the block hangs.
       If the first redirects, the second is released before the insert,
       sees the bit set by bypass and writes the snapshot's chunk in place.
     - A match with a write in edges 2 to 5 is pending on that write and
       becomes a hit only if the write redirects. A waiting piece is
       compared every cycle, a retiring entry is masked, and a released
       piece reads the bitmap again.
     - Pipeline model. ``+test=ordering``.
   * - R3
     - serious
     - Two writers alternate owned chunks in banks 0 and 1. Every piece
       matches the write two ahead of it and stalls, so at most 0.5
       decisions are made per cycle.
     - As R2. Only a match with a redirect holds a piece.
     - ``+test=banks``, with the figure at least 0.98.
   * - R4
     - serious
     - A read to a chunk whose copy runs for about 8,000 cycles, or a full
       scoreboard, holds the whole pipeline, so unrelated reads wait for
       hundreds of microseconds.
     - A wait queue of four places for pieces that wait on an entry, a full
       scoreboard or an empty free list. Order is kept per chunk and is free
       between chunks.
     - ``+test=waits``.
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
     - Two records in flip-flops pass the log macro while it is empty.
     - ``+test=log``.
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
     - ``+test=main_reset`` and ``+test=apb_reset``, which assert each reset
       between edges with valid high.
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
     - ``+test=workload``, with the AXI slave checking IDs in all runs.
   * - R13
     - serious
     - On sending ports the incoming ready goes straight into a flip-flop,
       so the write data, ``be_`` and ``log_`` outputs move at most every
       other cycle. A free-list push meets a pop on one bank.
     - On a sending port the incoming ready drives the load enables of a
       two-entry output buffer. A one-word push buffer stands in front of
       the free list.
     - ``+test=workload`` figures. ``+test=backpressure``.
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
       the stated latency.
   * - R17
     - moderate
     - The record is built when the copy completes, after a snapshot may
       have changed the volume's generation.
     - Each entry keeps the generation read at lookup.
     - ``+test=snapshot``.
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
     - ``+test=ordering`` and ``+test=backpressure``. Message model.
   * - R21
     - serious
     - Firmware takes a snapshot while an in-place write to a chunk still
       waits in the east output buffer. A later write to the chunk
       redirects, and its copy reads the old chunk before the earlier write
       has reached it.
     - The fill also waits for an empty east output buffer, and firmware
       confirms with the back-end that every write it has taken is complete
       before it starts the fill.
     - ``+test=snapshot``. Message model.
   * - R22
     - serious
     - A redirect released from the wait queue loses the freed scoreboard
       entry or free-list word to a younger piece. It waits again, falls
       behind a younger read of its chunk, or starves.
     - A scoreboard entry and a free-list word are reserved for a waiting
       redirect at its release, oldest first and ahead of new pieces. The
       queue keeps arrival order.
     - ``+test=waits``. Pipeline model.
   * - R23
     - serious
     - Consecutive pieces to one bitmap bank keep the bank busy, so its
       single write-back buffer is overwritten and an ownership bit is
       lost. A read one cycle behind a write to its chunk reaches its stall
       decision before the write's pending match has resolved.
     - A piece is held for one cycle before its bank read when the piece
       ahead of it read the same bank.
     - ``+test=banks`` and ``+test=ordering``. Pipeline model.
