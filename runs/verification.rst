Verification of release 2.1
===========================

Release 2.0 was signed off with every bench run at seed 1. This record
covers the runs that took the bench to eight seeds at both grades, the
reset race that they first showed, the design fault that they found, the
new bench phases for resets and copy errors during a log drain, and the
pipeline model's drain. The fix of the fault is recorded in Release 2.1:
functional ECO on layout L10. The runs were made on 2026-12-23 with the thread
counts that the Makefile pins.

Reset race at a ``clk`` edge (run Q1)
-------------------------------------

Run Q1 (commit ``ee81e44``, the bench of release 2.0) repeated
``+test=main_reset`` at 1.08 ns at seeds 1 to 8. Seeds 2, 4, 5 and 8
failed, each on the same check::

    ERROR at 33455.7 ns: a ready or valid output is high during the main reset

A trace of the bench's ports (Verilator with ``--trace``, a probe bound
into the bench for this run only) shows the failing instant of seed 2.
The phase "rst_n asserted between edges, after an ENABLE write that
spanned a short main reset" drives ``rst_n`` low a whole number of
nanoseconds after a ``pclk`` edge. At 1.08 ns the ``clk`` edges fall at
0.54 + 1.08k ns, so the fall at 33455.7 ns lands exactly on a rising edge
of ``clk``::

    time (ns)  clk rst_n cmd_ready fl_ready axi_rready axi_bready be_valid log_valid
    33455.160   0    1       1        1         1          1         0        0
    33455.700   1    0       0        0         0          0         0        0
    33455.720   1    0       0        0         0          0         0        0

Every ready and valid output is low at the end of the time step in which
``rst_n`` falls, as the interface specification, section Resets, requires
from that instant. The check on the rising edge of ``clk`` ran inside that
time step after the bench had moved ``rst_n`` and before the block's
outputs had settled, so it read ``rst_n`` low and the old ``cmd_ready``.
The check on the falling edge of ``rst_n``, which waits 10 ps, passed. The
block was right and the bench was wrong. Seeds 4, 5 and 8 failed at
31943.7 to 34535.7 ns in the same phase and on the same check, each at a
``clk`` edge on which ``rst_n`` fell.

The bench now announces every move of ``rst_n`` and ``presetn`` from an
earlier time step (``move_rst_n``, ``announce_rst_n`` and the same for
``presetn``). Each monitor and check on a clock edge calls
``settle_rst_n`` or ``settle_presetn`` first, which waits 10 ps when a
move falls in the same time step, and otherwise nothing. The APB master
does the same after each ``pclk`` edge. The checks keep their conditions.
On a normal edge they sample exactly as before, and every figure of the
twelve sign-off runs is unchanged.

Two faults of the first form of the fix showed in the regression, where
seeds 2, 6 and 7 of ``main_reset`` at 0.98 ns failed on the same check,
and were mended before it ran clean. Verilator truncates ``$realtime`` to whole
nanoseconds inside ``longint'($realtime * 1000.0)`` (3.7 ns read as
3000 ps), so the bench reads ``$realtime`` into a real first. With the
truncation, a ``clk`` edge 10 ps ahead of the move matched it, and its
deferred check landed on the move itself.

Review row R37 gives the case. The bench's clock is made of two delays of
half a period, each rounded to 1 ps, so at 1.111 ns it runs at 1.112 ns,
which sign-off's 1% tolerance accepts.

Seed regression (run Q2)
------------------------

``make bench-seeds`` runs every bench run of design.json at seeds 1 to 8
at 1.000 and 1.111 ns, and ``+test=main_reset`` at the twelve periods of
``make bridge-clock-ratios`` at every seed: 256 runs, eight at a time, each
with ``+verilator+seed+N`` and ``+seed=N``. A run passes only with exit
status 0 and ``BENCH PASS`` as its last line that is not a figure or a
report line, within 120 s. A failed run that heads a row of tb/pending
stands open, and a listed run that passes fails. Sign-off and CI run
design.json's runs at seed 1 (``random`` at seeds 1 to 3).

``make bench-seeds-bad`` builds the bench on the RTL with the bridge's
catch of short main resets taken out (tests/cases/bridge_reset_unfixed.patch)
and runs ``+test=main_reset`` at the twelve periods and eight seeds. It
passes only if the regression fails on the ``cmd_ready`` check. It did, in
32 of the 96 runs, in 36 s.

Run Q2 on commit ``ff85b68`` (the bench with the race fixed)::

    bench-seeds: open test=streams,seed=2,period=1.000: FAIL, ERROR at 8325.5 ns: stalled_log_decisions_per_cycle is 0.9760, below 0.98 (listed in tb/pending)
    bench-seeds: open test=streams,seed=6,period=1.000: FAIL, ERROR at 8338.5 ns: stalled_log_decisions_per_cycle is 0.9770, below 0.98 (listed in tb/pending)
    bench-seeds: open test=streams,seed=8,period=1.000: FAIL, ERROR at 8346.5 ns: stalled_log_decisions_per_cycle is 0.9646, below 0.98 (listed in tb/pending)
    bench-seeds: open test=streams,seed=6,period=1.111: FAIL, ERROR at 8759.8 ns: stalled_log_decisions_per_cycle is 0.9792, below 0.98 (listed in tb/pending)
    bench-seeds: open test=streams,seed=8,period=1.111: FAIL, ERROR at 8780.9 ns: stalled_log_decisions_per_cycle is 0.9590, below 0.98 (listed in tb/pending)
    bench-seeds: 251 passed, 5 open, 0 failed, 87 s

Every ``main_reset`` run passes at every period and seed. The five runs of
``streams`` are the design fault below.

Stalled-log stream (run Q3)
---------------------------

The failing window is the stream "R6 whole-chunk redirects with log_ready
stalls": 1,200 commands, three in four whole-chunk redirects to changing
banks, with ``log_ready`` low one cycle in twelve. A probe of the remap
log at seed 8 (1.000 ns) shows the first loss::

    cycle  push log_ready head  stored draining cmd_ready
    7357    1      0      100     0       0        1
    7358    1      1      110     0       0        1
    7369    1      0      110     0       0        1
    7370    1      1      111     0       0        1      record written to the memory
    7372    1      1      100     1       1        1      drain starts
    7376    0      1      000     1       1        1      no piece on be_ from here
    7385    0      1      100     0       0        0      drain ends
    7390    0      1      000     0       0        0      pieces again

In an unbroken run of records one head place always holds the record on
``log_``, because each push enters the head a cycle before it can leave.
Each stall adds one record, so the second stall in a run of 14 redirects
fills the head. At cycle 7370 the head is full and gives up a record in
the same cycle, but ``bypass`` in rtl/cow_remap_log.sv requires
``!head_valid[2]``, so the push goes to the log memory. The drain that it
starts holds redirect admission for 13 cycles, and the window lost 48
cycles in four drains (1,309 pieces in 1,357 cycles). Seed 1 has no run
long enough to hold two stalls, which is why sign-off passed. The interface
specification says that three head records make a stall of one cycle cost
nothing, and the bench holds the stream to 0.98. The block holds only two
such stalls in a run. This is a design fault (review row R38).

A copy of the RTL with one term changed, ``bypass`` with
``(!head_valid[2] | pop)``, so that a push takes the place that the leaving
record frees, passed the stream at all eight seeds at both periods
(``stalled_log_decisions_per_cycle`` 1.0000 everywhere but 0.9835 at seed 8,
1.111 ns). The same copy fails ``+test=log_drain`` at every seed::

    ERROR at 5173.5 ns: stall 2 cycles: no drain found in the 512 cycles from cycle 4662

because a stall of two cycles then fits in the head and starts no drain.
``log_ready`` on the memory's pins fails timing, so release 2.1 gives the
new choice to the head and the write pointer alone (runs, Release 2.1:
functional ECO on layout L10). Its bench patch requires a record and a
piece at every edge after a stall of two cycles. On the RTL of release 2.0
that check fails as it should::

    ERROR at 5173.5 ns: stall 2 cycles: 492 records and 490 pieces in the 512 cycles from cycle 4662, expected one of each at every edge

Seed regression of release 2.1 (run Q4)
---------------------------------------

``make bench-seeds`` in the copy of the project that carries release 2.1's
RTL and bench (build/eco/src, made by ``make eco-source`` from commit
``8602cdc``), whose tb/pending no longer lists the five stream runs::

    bench-seeds: 256 passed, 0 open, 0 failed, 170 s

Every run passes at seeds 1 to 8 at 1.000 and 1.111 ns, and
``+test=main_reset`` at the twelve periods from 0.95 to 1.25 ns at every
seed. The five runs of release 2.0 that stand open in main's tb/pending
are those of L10's RTL, which main keeps so that make rebuilds L10.

RTL checks of the release 2.1 copy (run Q5)
-------------------------------------------

Before the release run, the RTL checks that ``make own-checks`` runs in the
copy were run there one after another (``make -C build/eco/src CHECK``,
copy made by ``make eco-source`` from commit ``7775368``, on an otherwise
idle machine, 2026-12-24 05:18 to 05:34), since release run R6 had not
reached them. Each patch of tests/cases/ applied to the fixed
cow_remap_log.sv, and each phase failed on its own message::

    drain-main-reset-bad        exit 0  115 s
      ERROR ...: main reset in a log drain: the first command after the main reset was taken at cycle 14470 and did not leave on be_ within 200 cycles
    drain-copy-error-early-bad  exit 0  110 s
      ERROR ...: SLVERR on a read beat in a log drain, then RESTART: 5 pieces taken on be_ from cycle 20884 to 20898, after the drain started at cycle 20876 and before the log memory was empty
    drain-copy-error-held-bad   exit 0   99 s
      ERROR ...: SLVERR on a read beat in a log drain, then RESTART: no piece taken on be_ in the 32 cycles after the drain ended at cycle 20908, with the copy stopped
    drain-apb-reset-bad         exit 0  110 s
      ERROR ...: APB reset alone in a log drain: 5 pieces taken on be_ from cycle 14528 to 14547, after the drain started at cycle 14520 and before the log memory was empty
    reset-edge-bad              exit 0  115 s
      ERROR ...: rst_n falls on a clk edge at 51040500 ps: be_valid fl_ready axi_arvalid axi_rready axi_bready still high 10 ps later
    bench-fourstate             exit 0    3 s
      control_known: PASS, 21416 main and 2141 APB samples, no control output unknown
    sram-gate-bad               exit 0  108 s
      sram-gate-bad: the late clock enable was caught
    bench-seeds-bad             exit 0  154 s
      bench-seeds: 64 passed, 0 open, 32 failed, 53 s
    bench-seeds                 exit 0  212 s
      bench-seeds: 240 passed, 0 open, 0 failed, 118 s

This is the first run of the regression in its final form of 240 runs;
Q4's 256 included duplicate ``main_reset`` periods. bench-fourstate's one
run in the four-state simulator took 3 s. ``bench-fourstate-bad``,
``bridge-clock-ratios`` and its bad case were not run here; they run in
the release run.

RTL checks after the bench's declarations moved (run Q6)
--------------------------------------------------------

Release run R7 failed ``bridge-clock-ratios`` at all twelve periods on
testbench variables read ahead of their declarations (review row R45).
After commit ``142b4e8`` moved them, ``make bridge-clock-ratios`` passed
12 of 12 on L10's RTL in the working checkout, and every RTL check of
``make own-checks`` was run again one by one in the release 2.1 copy
(made by ``make eco-source`` from ``142b4e8``, 2026-12-24 10:03 to 10:19,
the machine otherwise idle); each ended with exit status 0::

    bench-fourstate             control_known: PASS, 21416 main and 2141 APB samples, no control output unknown
    bench-fourstate-bad         the undriven apb_pslverr was caught
    sram-gate-bad               the late clock enable was caught
    bridge-clock-ratios         12 passed, 0 failed
    bridge-clock-ratios-bad     the ENABLE write that spanned a short main reset was caught
    bench-seeds                 240 passed, 0 open, 0 failed, 85 s
    bench-seeds-bad             32 runs caught the ENABLE write across a short main reset
    drain-main-reset-bad        caught
    drain-copy-error-early-bad  caught
    drain-copy-error-held-bad   caught
    drain-apb-reset-bad         caught
    reset-edge-bad              caught

The four-state runs reused the simulator's cached builds of the fixed
bench, so some took only seconds. The layout checks and the sign-offs
were not run again after the move; CI run ci4 ran sign-off's bench,
coverage and mutants on ``142b4e8`` with every bench figure unchanged.

Pipeline model with the drain (run M3)
--------------------------------------

Until release 2.0 the pipeline model took the log's drain as a free input
of each cycle, so it did not check that a drain ends. It now keeps the log
memory as a count of 0 to 2 records with the drain register, and computes
``draining`` by the RTL's rule in rtl/cow_remap_log.sv. The head and the
consumer are an event chosen in each cycle: room, room with a record taken
in this cycle and the one before, no room, or a stall. The bound check runs
with the consumer ready and retires the oldest entry once its record has
left the memory, and besides requiring every piece to leave within 24
cycles it requires ``draining`` to fall within three cycles. A bound of two
fails with "log drain never ends", so three is tight for the model, whose
records are pushed at the decision. To fit the five-minute limit the order
check compares a deciding piece with the older pieces of its chunk still in
the lookup or the queue, in place of a record of the last piece that left,
which halved the states. Run M3 (commit ``a3a0de1``, four threads, on a
machine loaded to an average of about 5)::

    model messages: PASS, 1677158 states, 5012640 rules fired, 42 s
    model pipeline: PASS, 2783526 states, 26835198 rules fired, 193 s
    2 passed, 0 failed

``make model-faults`` passed all 13 fault runs, among them the new
``drain-kept-when-empty`` (a keep term that ignores an empty memory), which
reports "log drain never ends". A first version with the log took 8,032,888
states and 886 s. The same pipeline run took 185 to 231 s at load averages
of 5 to 18, so its margin to the limit is only 1.3 to 1.6 times.

The model leaves out the log memory's contents and order, the head's
records, ``read_pending`` and ``pop_taken`` (so a drain may start one cycle
earlier than in the RTL), pushes made during a drain by redirects decided
before it, the push into a head place that a leaving record frees (the
model's environment chooses freely between head and memory, which covers
both the RTL of release 2.0 and that of 2.1), and, as before, the
plentiful-admission path, resets, copy errors, the APB bridge and
throughput. The stall term of the drain rule affects only throughput: a run
with it removed passed unchanged.
