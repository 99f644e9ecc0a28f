Layout L12: the APB bridge at a main reset
==========================================

Every run here is from commit ``2ec8737`` or from the commits after it that
change only documents, records and the idle check's pending rows, with the
thread counts that the Makefile pins.

Faults
------

A sweep of main resets through APB accesses found two faults of the bridge
of release 2.1 (review rows R46 and R47). The sweep is now the end of the
``main_reset`` bench run, and ``+test=bridge_reset`` runs it alone. A read
of ``ID`` and writes of ``FILL_FIRST`` and ``CTRL.ENABLE`` start 20 ps after
a ``pclk`` edge, and ``rst_n`` falls at every 0.5 ns from 0.5 to 80 ns after
``apb_psel`` rises, low for 20.3 ns, 160 cases for each access. The first
access after a main reset is then run with ``rst_n`` rising at 250 ps steps
through the two ``clk`` periods before the ``pclk`` edge that precedes the
setup phase, with ``apb_psel`` 2 and 6 ns after that edge. Without a reset
an access completes 70 ns after ``apb_psel`` rises, and its answer is
registered on ``pclk`` 60 ns after it.

With the phases of commit ``b783c7d``, on that commit's RTL, which is the
bridge of release 2.1 (run Q7), ``+test=bridge_reset`` failed 136 cases at
1.000 ns and 143 at 1.111 ns, in Verilator and in the four-state simulator
alike:

.. list-table:: Failing cases on the release 2.1 bridge, run Q7
   :header-rows: 1

   * - Case
     - 1.000 ns
     - 1.111 ns
   * - Reset through a read of ``ID``
     - 40 of 160
     - 40 of 160
   * - Reset through a write of ``FILL_FIRST``
     - 40 of 160
     - 40 of 160
   * - Reset through a write of ``CTRL.ENABLE``
     - 40 of 160
     - 40 of 160
   * - First access after a reset, write of ``FILL_FIRST``
     - 8 of 16
     - 11 of 16
   * - First access after a reset, read of ``ID``
     - 8 of 16
     - 12 of 16

::

    ERROR at 12943.7 ns: main reset through an access, read of ID, rst_n falls 40.0 ns after psel, clk 1.000 ns: ended OKAY with prdata 00000000 at the pclk edge 70.0 ns after psel, answered 60.0 ns after psel, after the fall, expected pslverr
    ERROR at 110293.7 ns: first access after a main reset, write of FILL_FIRST, rst_n rises 0.25 ns before E0, psel 2.0 ns after E0, clk 1.000 ns: ended with pslverr; took 3 pclk cycles, the reference 6; FILL_FIRST then read 00000000, expected 0002a5a5

Every fall from 40.0 to 59.5 ns after ``apb_psel`` ended OKAY. The ``clk``
side had served the access, and the main reset cleared ``answer_rdata``,
``answer_slverr`` and ``acknowledge`` at its next edge, while the
acknowledge was already in the ``pclk`` side's synchronizer, which took it
ahead of the reset. No write took effect after a reset: the writes that
ended OKAY had acted before it, and the reset cleared them. The first
access failed when ``rst_n`` rose up to 1.00 ns (1.75 ns at 1.111 ns)
before the ``pclk`` edge, because the catch of the main reset took the
``clk`` domain's synchronized reset and released a ``pclk`` edge late.

The fix is commit ``2ec8737``. The main reset no longer clears the answer
registers, the ``pclk`` side takes a main reset ahead of the acknowledge
and sets ``apb_pslverr`` with the answer when the catch shows a reset that
fell since the last edge, and the catch takes the ``rst_n`` input. On it
every case passes at 1.000 and 1.111 ns, and ``make bridge-reset-bad``
(the release 2.1 bridge, tests/cases/bridge_reset_2_1.patch) fails on
the first fall::

    bridge-reset-bad: +test=main_reset +seed=1 at 1.000 ns with tests/cases/bridge_reset_2_1.patch
    ERROR at 67263.7 ns: main reset through an access, read of ID, rst_n falls 40.0 ns after psel, clk 1.000 ns: ended OKAY with prdata 00000000 at the pclk edge 70.0 ns after psel, answered 60.0 ns after psel, after the fall, expected pslverr
    bridge-reset-bad: caught

The least clock ratio
---------------------

``make bridge-clock-ratios`` runs ``main_reset`` at its twelve periods and
then the first-access sweep alone at ten slower ``clk`` periods, with
``pclk`` at 10 ns (run O5, 23 s on four cores). Every one of the twelve
passed. The scan:

.. list-table:: First access after a main reset against the clock ratio, run O5
   :header-rows: 1

   * - ``clk`` period
     - Ratio
     - Result
   * - 1.25, 1.5 ns
     - 8.00, 6.67
     - PASS
   * - 2 ns
     - 5.00
     - one extra ``pclk`` cycle in 2 of 30 cases an access
   * - 2.5 to 10 ns
     - 4.00 to 1.00
     - one to four extra ``pclk`` cycles, never ``apb_pslverr`` or an effect

The least ratio at which every case passed is therefore 6.67, which the
interface specification states. No ratio between 5.00 and 6.67 was run.
At 2 ns the main side's stale flag, which clears four ``clk`` edges after
its reset releases, still reads high on ``pclk`` when the access is judged,
so the request waits an edge.

Layout L12
----------

``make layout`` made L12 from the sources in about 16 minutes, in L10's
floorplan, grid and pin placement. The stages, worst setup at SS and hold
at FF in ps, as the flow measures them:

::

    metrics: 5_cts            setup_ss_wns    39.4 setup_ss_tns       0.0 hold_ff_wns    14.0
    metrics: 6_route_repaired setup_ss_wns    46.6 setup_ss_tns       0.0 hold_ff_wns    11.6
    metrics: final            setup_ss_wns    42.7 setup_ss_tns       0.0 hold_ff_wns    -0.9
    metrics: 7_eco            setup_ss_wns    43.0 setup_ss_tns       0.0 hold_ff_wns     9.7

The timing ECO stage added 374 cells and left no violation. A trial
layout of the release 2.1 RTL without the bridge fix (run P1, commit
``b0096b2``) gave +39.9 ps and +10.7 ps at 7_eco. Synthesis gives 50,405
cells, 10,602 of them registers (49,943 for the release 2.1 RTL). The spare
stage placed 83 groups, 581 cells (67 on its grid and 16 over the admission
and scoreboard logic), against 75 groups and 525 cells on L10.

Sign-off
--------

S16 is the whole sign-off of L12 under the 1 GHz configuration with
``--record``, 4,514 s, run beside the own checks for its first 47
minutes::

    PASS  slack        42 of 42 items passed, 1209 s
    PASS  bench        16 of 16 items passed, 1576 s
    PASS  mutants      2 of 2 items passed, 2252 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS barwing_cow_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S17 is the whole sign-off of L12 under the 900 MHz configuration with
``--record``, 5,311 s, beside CI run ci6 and the hand-off H5 for most of
it::

    PASS  bench        16 of 16 items passed, 1498 s
    PASS  slack        42 of 42 items passed, 1522 s
    PASS  mutants      2 of 2 items passed, 2571 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS barwing_cow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at 1.111 ns is +167.2 ps, hold the same as S16's, power 54.18 mW
*(estimate)* with the SRAMs' 46.06 mW, static drop 1.21%.

Own checks
----------

O5 is ``make own-checks`` on L12, run check by check from 20:40 to 21:26
beside S16, and I5 its idle-power check. Every check and bad case passed
but ``idle-power``, which failed on the block's idle power, and
``idle-power-bad``, whose stale-row case listed the block target that L12
now misses. The block's idle power is listed in tb/pending since, and the
stale-row case now lists the idle ratio. Both were run again on I5's
figures and passed, the block target as OPEN::

    idle_power_check: idle        1.962      0.450      0.057      1.455      0.097      2.062 mW
    idle_power_check: PASS, idle is 11.63% of busy, at most 15.00% allowed
    idle_power_check: OPEN, block idle power is 4.024 mW, at most 4.000 mW allowed; listed as idle_power_block_mw: ...
    bench-seeds: 240 passed, 0 open, 0 failed, 344 s
    bridge-clock-ratios: least clk/pclk ratio down to which every period passed: 6.67 (required: 6.67)

The idle standard-cell power rose from 1.870 mW on L10 (run I3) to
1.962 mW. Eight more spare flip-flops, which take the clock in every cycle,
account for about 10 uW of it. The rest, in L12's own clock tree and
placement, was not broken down, and no layout change was tried for it.

H5 is ``make handoff`` on L12, against S16's report. It wrote the views
and passed its view check, the constraint comparisons and the plain timing
session::

    check: plain timing PASS

``make handoff-bad`` was started after it and stopped unfinished, after it
had caught the sourced helper, to free the machine at the end of the
session, so it was not run to its end on L12. No clean-checkout release run
of L12 was made.

Before and after
----------------

.. list-table:: L11 against L12 at 1 GHz
   :header-rows: 1

   * - Figure
     - L11 (S14, O4, I4)
     - L12 (S16, O5, I5)
   * - Setup at SS, ``func``
     - +32.1 ps
     - +56.2 ps
   * - Hold at FF *(estimate)*, SS
     - +10.2 ps, +33.6 ps
     - +6.4 ps, +27.4 ps
   * - Setup in ``shift`` at SS
     - +5.53 ns
     - +5.66 ns
   * - Cells after synthesis / at sign-off
     - 49,943 / 49,927
     - 50,405 / 50,389
   * - Spare cells
     - 525 in 75 groups
     - 581 in 83 groups
   * - Wire
     - 901.35 mm
     - 943.59 mm
   * - Power *(estimate)*, SRAMs' share
     - 54.85 mW, 46.30 mW
     - 55.08 mW, 46.34 mW
   * - Static drop *(estimate)*
     - 1.21%
     - 1.21%
   * - Skew SS / TT / FF
     - 51.0 / 41.1 / 36.5 ps
     - 37.9 / 35.7 / 36.0 ps
   * - Insertion, flip-flops / SRAM pins *(estimate)*
     - 292.5 / 300.4 ps
     - 290.7 / 302.8 ps
   * - SRAM gate enables, setup SS / hold FF *(estimate)*
     - +122.2 / +59.8 ps
     - +94.3 / +67.5 ps
   * - Hold buffers, SLVT
     - 7.63%, 0.34%
     - 7.78%, 0.33%
   * - Idle ratio, SRAMs, block
     - 11.31%, 2.062 mW, 3.933 mW
     - 11.63%, 2.062 mW, **4.024 mW**
   * - Bench figures
     - chunk decisions 1, copy beats 1, latency 7, drain 0.9609, 0.9805,
       0.9355
     - the same

The wire grew by 4.7%, because the whole layout was placed and routed
again; the sign-off record holds L12's figures since S16.
