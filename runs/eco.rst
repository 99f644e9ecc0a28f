Release 1.2: functional ECO on layout L7 (runs E7 to E10, D1, L8, S9)
======================================================================

Bench run B1 measured 0.4766 records per cycle on ``log_`` after a
``log_ready`` stall of two cycles under a redirect in every cycle, and 0.498
decisions per cycle after a full log was released (review row R29). Once
records sit in the single-port log memory, each push takes the port, so the
memory is read only between pushes and a redirect stream runs at half rate
until it pauses. Release 1.2 holds admission while the memory drains: the
register ``u_remap_log.draining`` counts every free scoreboard entry as
taken, as if the scoreboard were full, so that pushes stop and the memory is
read every cycle. The rule and its reasons are in the specification,
sections Wait queue and Free list and remap log, and review rows R33 to R35.

The change is made on the routed database of release 1.1 and not by laying
the block out again. ``make eco-layout`` rebuilds layout L7 from the
release's own RTL, constraints and flow, which stay as they were, then runs
eco/function.tcl on it. The RTL and bench changes are patches in eco/,
applied by make to a copy of the project, whose synthesis is the netlist
that sign-off's ``equiv`` proves the layout against.

Why the patch is written, not copied
------------------------------------

Synthesis of the new RTL restructures far more than the change. Run D1
(``make eco-diff`` on the RTL of commit ``65e5ef5``) compares the two
synthesized netlists: of the new
netlist's 49,891 cells, only the logic driving 23,552 nets keeps the
structure that it had, and a patch copied from it would add 13,471 cells,
rewire 28,663 pins and leave 13,841 old gates dead. The ECO stage therefore
adds the change as 29 gates and one register of its own, found by query:
every connection point is a register's output pin, found by the register's
name, and the port buffer of ``log_ready``. The gates compute the drain
request from the log's pointers, head flags, read flag and taken flag, and
OR the request into the inverted outputs of the scoreboard's free-entry flags
``free_at_least[1:3]`` (and, with the two edge-3 and edge-4 holder flags,
``free_at_least[5:6]``), which feed nothing but admission. Each flag's old
net keeps all its loads behind the new gate, except the scan input that
follows the flag on its chain, which stays on the flag.

Trials at placement
-------------------

Each trial was judged at placement, with the start's extracted wires and
placement estimates for the touched nets, before routing.

.. list-table::
   :header-rows: 1
   :widths: 8 46 16 30

   * - Run
     - Form
     - WNS, TNS at SS
     - Cause
   * - E7
     - Request combinational in the log, gates placed at the mean of their
       pins
     - -113.7 ps, -4,619.5 ps
     - The request reached the first free-entry gate 164 ps after the flag
       it gates, on a path from ``write_pointer[7]`` through admission to
       bitmap bank 7's address that had +50 ps
   * - E8
     - Request registered on the log's gated clock, beside the log
     - -82.7 ps, -2,246.6 ps
     - The 60 um wire from the north edge to the scoreboard sat after the
       register
   * - E9
     - Request registered on ``clk`` beside the free-entry flags, the
       compare beside the log
     - +40.5 ps, 0
     - The long wire moved to the register's input, which has 670 ps
   * - E10
     - The review's rule (start after two records taken, keep until empty
       or stalled), its feedback gates at the mean of their pins
     - -78.7 ps, -1,923.6 ps
     - The keep gate, placed by the compare, hung 60 um of wire on the
       register's output
   * - L8
     - As E10, with the feedback gates placed beside the register
     - +37.9 ps, 0
     - The flow's worst path now starts at the new register

The new cells went to two places, given in um as the DEF of L8 has them: 19
gates beside the log's pointers on the north edge (x 166.1 to 171.1, y 163.6
to 184.1), and the register with 10 gates beside the free-entry flags in the
middle of the block (x 154.8 to 156.8, y 86.7 to 94.0)::

    eco_drain_differs_0 .. _7   XOR2x2_ASAP7_75t_L   166.10-168.26  178.47-184.14
    eco_drain_stored_low/_high  OR4x1_ASAP7_75t_L    167.35-167.45  180.63-182.79
    eco_drain_stored            OR2x2_ASAP7_75t_L    167.89         181.17
    eco_drain_room, _pending    AO22x1, INVx1        169.67-170.26  166.32
    eco_drain_pop, _fast, _not_ready, _start, _stalled  170.48-171.13  163.62-171.72
    u_remap_log.draining        SDFHx1_ASAP7_75t_L   155.68         93.69
    eco_drain_keep, _either, _next, _next_inverted     154.82-155.95   92.07-93.69
    eco_drain_hold              INVx2_ASAP7_75t_L    155.14         93.69
    eco_plenty_hold             NAND3x1_ASAP7_75t_L  156.76         86.67
    eco_u_scoreboard_free_at_least_{1,2,3,5,6}__gate  OR2x2  155.36-156.76  90.99-93.96

Faults found on the way
-----------------------

The first layout with the patch named a gate and its output net alike
(``eco_drain_differs_0``). The flow wrote it without a complaint, but
sign-off's reading of the netlist stopped ("Cannot add cell
``\eco_drain_differs_0`` because a signal with the same name was already
created"), so ``equiv``, ``gatesim`` and ``parasitics`` failed; the nets are
now named ``eco_net_*``.

The scan shift check then failed on the next layout: ``chain 5: broken
after u_scoreboard.free_at_least[5]$_SDFF_PP1_ (510 flip-flops), its output
reaches no scan input``, with 191 flip-flops on no chain, because the flag's
scan input had moved behind the new OR gate with its other loads. With the
scan input kept on the flag it failed again after ``free_at_least[6]``, whose
scan input hangs behind a buffer. The stage now keeps on the flag every scan
input and every buffer that leads to scan inputs alone, and the check passes
on 16 chains and 10,594 flip-flops. Sign-off's ``equiv`` compares with
``scan_en`` at 0 and does not see the chains.

Sign-off of L8
--------------

Run S9 is the whole sign-off of L8 with ``--record``, at commit
``65e5ef5``, in 1,234 s. It gives SIGNOFF PASS and rewrote
runs/signoff.csv (commit ``d2c75d3``)::

    PASS  equiv        6 of 6 items passed, 239 s
    PASS  frozen       7 of 7 items passed, 255 s
    PASS  slack        42 of 42 items passed, 388 s
    PASS  rtl          6 of 6 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 968 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` holds the start's ports, pins, pin order, outline, placement and
clock tree, with the one listed exception: the new register, which is a sink
of the clock tree. Its figures are 30 cells added, 0 removed, 0 resized, 0
moved and 76 nets rerouted. The worst setup path in ``func`` at the slow
corner runs from the new register ``u_remap_log.draining$_SDFF_PP0_/QN``
through the free-entry gate and admission to the address of bitmap bank 6
(+52.7 ps *(estimate)*, since it ends at an SRAM; S8's worst was +60.8 ps,
from ``u_free_list.level[6]`` to the same kind of endpoint). In the flow's own
timing after routing, the path through the new register is +37.4 ps at SS,
its input path (from ``log_ready``, through the compare and the long wire)
+276.3 ps, and its shortest path, to a wait-queue register, +112.8 ps of
hold at FF. The worst hold path is
unchanged (+8.8 ps at FF, ``apb_pwdata[2]`` to the APB bridge). The
worst path into an SRAM gate's enable at SS (clock report of L8, O2) also
starts at the new register, into bitmap bank 0's gate, at +174.9 ps
*(estimate)* against +181.7 ps in L7. The register's output takes 98.2 ps
there, with four loads on an SDFHx1.

.. list-table:: Layout L7 and sign-off S8 against layout L8 and sign-off S9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L7, S8
     - L8, S9
   * - Setup WNS at SS, ``func`` / ``shift``
     - +60.8 *(estimate)* / +5,631.4 ps
     - +52.7 *(estimate)* / +5,631.4 ps
   * - Hold WNS at FF / SS
     - +8.8 / +27.3 ps
     - +8.8 / +27.3 ps
   * - Static drop ``VDD`` / ``VSS``
     - 1.21% / 1.02%
     - 1.21% / 1.02% *(estimate)*
   * - Workload power, of it SRAMs (``macro_power_mw``)
     - 53.4 / 46.0 mW
     - 53.4 / 46.0 mW *(estimate)*
   * - Idle standard cells / SRAMs / block (runs I1, I2)
     - 1.36 / 2.06 / 3.42 mW, 9.63% of busy
     - 1.364 / 2.062 / 3.426 mW, 9.64% of busy
   * - Flip-flop skew SS / TT / FF (clock report)
     - 49.0 / 45.2 / 42.3 ps
     - 48.9 / 45.2 / 42.3 ps
   * - Insertion at SS, flip-flops / SRAM pins
     - 307.0 / 287.2 to 332.3 ps
     - 307.0 / 287.2 to 332.3 ps *(estimate)*
   * - SRAM gate enables, setup at SS / hold at FF
     - +181.7 / +65.2 ps
     - +174.9 / +65.2 ps *(estimate)*
   * - Hold-buffer share / SLVT share (area report)
     - 7.77% / 0.41%
     - 7.77% / 0.41%
   * - Cells after synthesis / counted by sign-off
     - 50,201 / 50,185
     - 49,892 / 49,876
   * - Registers / on scan chains
     - 10,597 / 10,593
     - 10,598 / 10,594
   * - Standard-cell area in the layout
     - 9,069.4 um2
     - 9,072.9 um2
   * - Wire
     - 910.2 mm
     - 910.6 mm
   * - ``log_drain_records_per_cycle``
     - 0.4766 (B1)
     - 0.9609 (B2)
   * - ``log_full_release_records_per_cycle`` / ``_decisions_``
     - 0.502 / 0.498 (B1)
     - 0.9805 / 0.9355 (B2)
   * - ``slow_log_decisions_per_cycle``
     - 0.25
     - 0.25
   * - Records per cycle, ``log_ready`` high one cycle in two / three
     - not a bench figure; 0.465 / 0.334 in the review's stimulus
     - 0.4746 / 0.3340 (B2), and 0.465 / 0.332 in the review's stimulus
   * - Chunk decisions, copy beats, latency, ``stalled_log_decisions``
     - 1, 1, 7 cycles, 1
     - 1, 1, 7 cycles, 1

B2 is the ``log_drain`` run of S9's bench. The drain figures lose about 20
cycles of each 512-cycle window: at the start, the redirects already
admitted push their last records, and at the end, the redirects held during
the drain are decided and their first records pushed.

Not checked here: timing of the patch in the ``shift`` mode beyond
sign-off's slack items, which pass; a reset or a copy error during a drain,
which the review reasoned through but no bench phase drives.
