Verification of release 2.1
===========================

Release 2.0 was signed off with every bench run at seed 1. This record
covers the runs that took the bench to eight seeds at both grades, the
reset race that they first showed, the design fault that they found, the
new bench phases for resets and copy errors during a log drain, and the
pipeline model's drain. The runs were made on 2026-12-23 with the thread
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

because a stall of two cycles then fits in the head and starts no drain,
so the fix also needs that check and its part of the specification to
change. In L10's netlist the ``bypass`` term is the AND4 ``_058066_``
(x 167.7, y 159.0 um), whose input B is ``head_valid[2]``'s QN. One spare
AO22, ``spare_g67_ao22`` 17.1 um away, can give that input
``!head_valid[2] | (head_valid[0] & log_ready)``, from ``_018713_``
(``head_valid[0]``), ``port_net_802`` (``log_ready`` after its port buffer)
and ``_010424_``, as a metal-only ECO. It puts ``log_ready`` on the path
to the log memory's write enable, chip enable and clock gate, which no
path of L10 has today.

No ECO was made in release 2.1. The RTL change, the bench change for the
two-cycle stall, the ECO stage and its sign-off at both grades did not fit
in the work of this release. The five runs stand open in tb/pending and the
README, and L10 is signed off again with the new bench.
