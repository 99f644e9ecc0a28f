Layout L13: the block's idle power
==================================

Every run here is from commit ``6cfa370`` or from the commits after it that
change only documents, records and the idle check's pending rows, with the
thread counts that the Makefile pins, and was made on 2026-12-25.

Cause
-----

Layout L12 drew 4.024 mW in the idle window of the idle-power check (run
I5), against at most 4 mW, and L10 had drawn 3.933 mW (run I3). In that
window no net switches but the clock nets ahead of the clock gates, so the
standard cells' 1.962 mW is the free-running part of the ``clk`` and
``pclk`` trees and the registers and gates that it reaches. L10's database
no longer exists, so probe B6 compared L12 with the trial layout P1 of
commit ``b0096b2`` (the release 2.1 RTL through the same flow, 75 spare
groups). It reads each layout at the typical corner with its extracted
wires, lets every net that a buffer chain joins to ``clk`` or ``pclk``
switch at its clock's rate and holds every other net, and reports the power
of each cell that those nets reach. Its clock group equals I5's to the
microwatt on L12 (1.455 mW); its register figures come out lower than the
simulation's, which holds real register states, so it is read only as a
comparison between layouts.

.. list-table:: Cells on the free-running clock nets, probe B6 (uW)
   :header-rows: 1

   * - Cells
     - P1
     - L12
   * - ``BUFx12`` / ``BUFx12f`` / ``BUFx24`` buffers
     - 60 / 42 / 2, 1,318.6
     - 51 / 57 / 2, 1,366.9
   * - Spare flip-flops
     - 75, 94.0
     - 83, 104.1
   * - Other flip-flops and the 90 clock gates
     - 352.1
     - 342.1
   * - All
     - 1,764.8
     - 1,813.0

Of the 48 uW between the two, the tree's buffers take 48 and the eight
extra spare flip-flops 10, and the other registers and gates draw 10 less.
L12's tree runs six more buffers ahead of the gates, and fifteen more of
them are the larger ``BUFx12f``. How much of I5's 92 uW rise over I3 lies
between L10 and P1 was not measured, because P1's idle window was not
simulated.

The probe also showed what the free-running tree carries. Its 110 buffers
draw 1.37 mW, three quarters of the idle standard-cell power. Every one of
its 63 leaves has a ``BUFx12`` or ``BUFx12f``, the tree builder's list,
however small its load: 21 of them drive one to four clock gates and
nothing else. The 83 spare flip-flops, each in a grid cell of its own, take
1.25 uW each, and seven leaves clock nothing but spares.

Fix
---

Two flow changes go into one new layout, L13 (commit ``6cfa370``):

* Each spare flip-flop hangs on the gated clock of the register nearest
  it, found among the 74 clock gates of ``clk`` that clock registers alone.
  It is timed and balanced as any register behind that gate, and it takes
  no edge while the gate is shut, as every gate is while the block idles.
  The farthest spare stands 51.0 um from a register of its gate.
* After the tree is built, each leaf of the free-running ``clk`` tree gets
  the smallest of ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx10`` that
  moves no load on its net by more than 3 ps and keeps its slew within
  45 ps at SS, and keeps its buffer otherwise. In L13, 28 of 43 leaves took
  a smaller buffer (17 ``BUFx4f``, 2 ``BUFx6f``, 7 ``BUFx8``, 2 ``BUFx10``).

Two other ways were tried on L12's database first and dropped, because
sign-off's check of the constraints would fail them:

* A spare flip-flop with its clock pin on the group's tie net (probe B7):
  ``check_setup`` reported 83 unclocked register pins.
* All spare flip-flops behind one clock gate whose enable is tied low
  (probe B7): the timer passes no edge through such a gate, and the same 83
  pins were unclocked.

The leaf sizing was first tried on L12's tree-stage database (probe B8):
39 of 63 leaves took a smaller buffer, and no flip-flop's arrival moved by
more than 4.6 ps.

Layout L13
----------

``make layout`` made L13 in about 12 minutes from L12's placement, which
the change does not touch:

::

    spares: 74 clock gates of clk clock registers alone
    spares: each flip-flop on the gated clock of the nearest register, at most 50.98 um away
    cts: 43 leaves of the free-running tree, resized: BUFx6f_ASAP7_75t_L 2 BUFx8_ASAP7_75t_L 7 BUFx4f_ASAP7_75t_L 17 BUFx10_ASAP7_75t_L 2
    metrics: 5_cts            setup_ss_wns    24.2 setup_ss_tns       0.0 hold_ff_wns    14.5
    metrics: 6_route_repaired setup_ss_wns    48.6 setup_ss_tns       0.0 hold_ff_wns    13.3
    metrics: final            setup_ss_wns    58.0 setup_ss_tns       0.0 hold_ff_wns     2.6
    metrics: 7_eco            setup_ss_wns    57.9 setup_ss_tns       0.0 hold_ff_wns    10.4
    eco: 352 cells added, 0 removed, 4142 nets to route again

Its free-running ``clk`` tree has 76 buffers against 110, and probe B9, the
same probe on L13, puts the cells on the free-running nets at 1,280.1 uW
against L12's 1,813.0.

Idle power
----------

I6 is the idle-power check on L13. The check without L12's pending row for
the block target fails on I5's figures, and passes on L13 with the row
taken out of tb/pending::

    idle_power_check: idle        1.962      0.450      0.057      1.455      0.097      2.062 mW
    idle_power_check: FAIL, block idle power is 4.024 mW, at most 4.000 mW allowed

    idle_power_check: busy       16.308      5.958      6.808      3.542      0.086     10.754 mW
    idle_power_check: idle        1.430      0.349      0.057      1.024      0.097      2.062 mW
    idle_power_check: PASS, idle is 8.77% of busy, at most 15.00% allowed
    idle_power_check: OPEN, SRAM idle power is 2.062 mW, at most 2.000 mW allowed; listed as idle_power_sram_mw: ...
    idle_power_check: PASS, block idle power is 3.492 mW, at most 4.000 mW allowed

The idle window now has 78 switching nets, against 113 on L12. Busy power
of the standard cells fell too, from 16.862 to 16.308 mW.

Sign-off
--------

S18 is the whole sign-off of L13 under the 1 GHz configuration with
``--record``, 5,160 s, beside the own checks and the idle-power check for
its first 50 minutes::

    PASS  bench        16 of 16 items passed, 1198 s
    PASS  slack        42 of 42 items passed, 1512 s
    PASS  mutants      2 of 2 items passed, 2698 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS barwing_cow_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S19 is the whole sign-off of L13 under the 900 MHz configuration with
``--record``, 5,340 s, beside the hand-off H6 and CI run ci8::

    PASS  slack        42 of 42 items passed, 1624 s
    PASS  bench        16 of 16 items passed, 1999 s
    PASS  mutants      2 of 2 items passed, 2645 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS barwing_cow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at 1.111 ns is +178.8 ps, hold the same as S18's, power 53.70 mW
*(estimate)* with the SRAMs' 46.07 mW, static drop 1.21%.

Own checks
----------

O6 is ``make own-checks`` on L13, run check by check from 01:48 to 02:24
beside S18, with the idle-power check I6 run alone before it and again
among the others. Every check and every bad case passed::

    clock_report: clk skew 53.5 ps, insertion 309.2 ps
    area_report: spare cells 581 (area 69.0 um2)
    scan_chains: 83 spare flip-flops, on no chain
    scan-shift: PASS
    idle_power_check: PASS, block idle power is 3.492 mW, at most 4.000 mW allowed
    bench-seeds: 240 passed, 0 open, 0 failed, 348 s
    bridge-clock-ratios: least clk/pclk ratio down to which every period passed: 6.67 (required: 6.67)

H6 is ``make handoff`` on L13 against S18's report, followed by ``make
handoff-bad``, run to its end this time. The views, the constraint
comparisons and the plain timing passed, and every bad case was caught::

    check: views PASS
    PASS func slow setup: plain 58.3 ps, sign-off 67.8 ps, difference -9.5 ps
    check: plain timing PASS
    handoff-bad: the missing pin was caught
    handoff-bad: the sourced helper was caught
    handoff-bad: the moved arrival was caught

The abstract has the same checksum as L10's and release 1.2's.

When the idle-power check and the clock report were started side by side
on one build folder, both wrote the ECO stage's input stamp at once, and one
printed "inputs of eco changed" after a failed ``mv``. Neither stage ran
again, because the stamp's content had not changed, but the flow's stamps
are not safe for two ``make`` runs on one build folder at the same time.

Before and after
----------------

.. list-table:: L12 against L13 at 1 GHz
   :header-rows: 1

   * - Figure
     - L12 (S16, O5, I5)
     - L13 (S18, O6, I6)
   * - Setup at SS, ``func``
     - +56.2 ps
     - +67.8 ps
   * - Hold at FF *(estimate)*, SS
     - +6.4 ps, +27.4 ps
     - +9.7 ps, +30.4 ps
   * - Setup in ``shift`` at SS
     - +5.66 ns
     - +5.66 ns
   * - Cells at sign-off, placed
     - 50,389, 68,875
     - 50,389, 68,152
   * - Wire
     - 943.59 mm
     - 949.61 mm
   * - Power *(estimate)*, SRAMs' share, clock network
     - 55.08 mW, 46.34 mW, 2.57 mW
     - 54.54 mW, 46.34 mW, 2.18 mW
   * - Static drop *(estimate)*
     - 1.21%
     - 1.32%
   * - Skew SS / TT / FF (clock report)
     - 37.9 / 35.7 / 36.0 ps
     - 53.5 / 39.2 / 35.4 ps
   * - Sign-off's skew, port skew, clock-pin slew
     - 38.6 ps, 14.2 ps, 32.3 ps
     - 51.1 ps, 19.3 ps, 41.0 ps
   * - Insertion, flip-flops / SRAM pins *(estimate)*
     - 290.7 / 302.8 ps
     - 309.2 / 309.7 ps
   * - SRAM gate enables, setup SS / hold FF *(estimate)*
     - +94.3 / +67.5 ps
     - +121.6 / +71.2 ps
   * - Hold buffers, SLVT
     - 7.78%, 0.33%
     - 7.24%, 0.37%
   * - Idle ratio, SRAMs, block
     - 11.63%, 2.062 mW, **4.024 mW**
     - 8.77%, 2.062 mW, 3.492 mW
   * - Bench figures
     - chunk decisions 1, copy beats 1, latency 7, drain 0.9609, 0.9805,
       0.9355
     - the same

The cost of the fix is in the clock. Skew at SS rose from 37.9 to 53.5 ps
against the 80 ps limit, the worst clock-pin slew at the typical corner
from 32.3 to 41.0 ps against sign-off's 60 ps, and the flip-flops'
insertion by 18.5 ps, to 40.8 ps inside its 350 ps limit. The tree was
built again with the spares in new places, so how much of that the leaf
sizing takes, which moves each leaf's loads by at most 3 ps, was not
separated.
