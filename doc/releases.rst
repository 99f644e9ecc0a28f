Barwing-COW releases
====================

Every release of Barwing-COW is one tagged commit, signed off by a single
run of ``make signoff`` and then ``make handoff`` on a clean checkout with
an empty build folder and an empty home folder. The README's release table
names each release's tag, commit, layout and sign-off runs, and the README
gives the targets and results of layout L13, which main builds.

Layout L13, the block's idle power
----------------------------------

Layout L13 is made from the same RTL as L12, in the same outline,
floorplan, pin placement and placement, with two changes to the flow that
meet the block's idle power target of 4 mW again, which L12 missed at
4.024 mW (runs/idle_l13.rst):

* Each spare flip-flop hangs on the gated clock of the register nearest
  it, so it takes no edge while the block idles. It is timed and balanced
  as a register behind that gate. An ECO that needs another clock for it
  moves its clock pin to a leaf of that clock (integration notes, section
  Spare cells).
* Each leaf of the free-running ``clk`` tree gets the smallest buffer that
  moves none of its loads by more than 3 ps, where it had the tree
  builder's ``BUFx12`` or ``BUFx12f`` whatever its load.

The tree ahead of the gates has 76 buffers against 110, and the block
draws 3.492 mW in the idle window *(estimate)*. L13 is signed off at both
grades by S18 and S19, each with ``--record``. It is not a release: no
clean-checkout run of ``make signoff`` and ``make handoff`` has been made
of it, so no tag names it.

Layout L12, the APB bridge at a main reset
------------------------------------------

Layout L12 is made from rtl/, which now carries the sixth RTL change after
freeze (review row R38, the remap log's head) and the seventh (review rows
R46 and R47, the APB bridge at a main reset). It is a new layout from the
RTL in L10's outline, floorplan and pin placement, with the same flow, and
its 581 spare cells stay unused. The ECO of release 2.1 (its
makefile, patches and sign-off configurations in eco/) is no longer part of
the build or CI. It runs at commit ``68c2880``, where ``make eco-layout``
makes L11 from L10.

* A main reset that fell after the ``clk`` side had answered an access, but
  before the answer was registered on ``pclk``, let the access end OKAY,
  with read data 0, or with a write that the reset then cleared (R46). The
  main reset no longer clears the answer registers, and the ``pclk`` side
  refuses the answer of an access that a reset has met.
* The first access after a short main reset could end with ``apb_pslverr``,
  because the bridge's catch of the reset released a ``pclk`` edge late
  (R47). The catch now takes the ``rst_n`` input. ``make
  bridge-clock-ratios`` scans the first access at slower main clocks and
  gives the least ratio of ``clk`` to ``pclk`` at which it completes
  normally, 6.67.
* The ``main_reset`` bench run ends with the sweeps that found both faults,
  and ``make bridge-reset-bad`` shows them failing on the release 2.1
  bridge.

L12 is signed off at both grades by S16 and S17, each with ``--record``.
It is not a release: no clean-checkout run of ``make signoff`` and ``make
handoff`` has been made of it, so no tag names it.

Release 2.1, the bench at every seed and a functional ECO
---------------------------------------------------------

Release 2.1 keeps layout L10 and its RTL, constraints and flow, so that
make rebuilds it byte for byte, and adds layout L11, a functional ECO on
L10's routed database (runs/eco_l11.rst).

* The bench announces each move of ``rst_n`` and ``presetn`` one time step
  ahead, and every check on a clock edge in that step waits 10 ps for it,
  because a check on an edge at which ``rst_n`` fell had read the outputs
  before they settled (review row R37). No check was dropped or loosened.
* ``make bench-seeds`` runs every bench run at seeds 1 to 8 at 1.000 and
  1.111 ns, and ``main_reset`` at the other bridge periods, and fails on
  any failed, missing or timed-out run not listed in tb/pending.
  ``make bench-seeds-bad`` shows it failing without the bridge's catch.
  Sign-off and CI run design.json's runs at seed 1 only.
* New bench phases drive a main reset in a log drain, SLVERR on a read and
  a write response in a drain with ``RESTART`` and ``RELEASE``, an APB
  reset across a drain, and ``rst_n`` falling on a ``clk`` edge and between
  edges (review rows R39 to R44). Each fails on an RTL patched to break its
  rule (tests/cases/, ``make drain-main-reset-bad`` and four more).
* The pipeline model derives the drain from a log memory by the RTL's rule
  and checks that every drain ends (run M3).
* The regression found one design fault: two ``log_ready`` stalls in one
  run of records started a drain (review row R38, five ``streams`` runs of
  the seed regression at 0.9590 to 0.9792 against 0.98). It is fixed at
  its cause as the sixth RTL change after freeze, in eco/rtl.patch, with
  eco/bench.patch for the one check that only the new RTL passes. No form
  that used the spare cells met timing (runs E11 to E13), so the ECO adds
  15 cells, and the 525 spares stay unused.
* The README was cut to two pages, and this document took the history.

The verdict lines of sign-offs S14 and S15 and of release runs R6 and R7
are in runs/README.rst, sections Release 2.1. Neither release run passed:
R6 was cut off before its RTL checks and the hand-off, and R7 passed both
sign-offs, the hand-off and every own check but ``bridge-clock-ratios``,
which failed on testbench variables read ahead of their declarations
(review row R45, fixed in ``142b4e8``). Release 2.1 is therefore not
tagged, and its release run is to be repeated on the fixed commit.

Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 is the same block closed at 1.000 ns at the slow corner, laid
out again from RTL as layout L10, in release 1.2's outline and pin
placement. Two configurations sign off the one layout:
signoff/barwing_cow_1ghz.toml holds the 1 GHz limits, and
signoff/barwing_cow.toml the 900 MHz limits with ``clk`` timed at
1.111 ns, so a 900 MHz controller keeps a signed-off block. The drain hold
of release 1.2 is now in rtl/ and tb/, the ECO stage and its patched copy
have left main, and releases 1.0 to 1.2 rebuild from their tags (see
Earlier releases).

* The main-reset fault that the locked bench showed at 1 GHz is fixed at
  its cause, the fifth RTL change after freeze (review row R36,
  specification section Clocks, resets and modes, interface specification
  section Resets): the bridge catches every main reset on ``pclk`` in a
  reset synchronizer of its own, and its main side refuses requests until
  that catch's release has crossed to ``clk``. ``make
  bridge-clock-ratios`` runs bench run ``main_reset`` at twelve periods
  from 0.95 to 1.25 ns, and ``make bridge-clock-ratios-bad`` shows the run
  failing at 1.00 ns without the catch.
* The flow repairs and reports on global routes from placement on, and
  routes globally twice in each stage, because Steiner estimates missed
  detours across the bitmap array by up to three times a net's length
  (runs/speed_grade.rst, runs C1, G1, T1 to T4). From the route stage's
  repaired global routes on, sign-off's five worst endpoints are predicted
  within 21 ps.
* The free list counts its level both ways ahead of the refill handshake
  (commit ``5890a21``), which took ``fl_valid`` off the worst path; the
  function is unchanged and proved equal on each placement.
* L10 carries 525 spare cells in 75 groups for metal-only ECOs
  (flow/spares.tcl, integration notes section Spare cells).

Release 2.0 is signed off at both grades. Run R5 checked commit
``d9dd647`` out clean, with an empty build folder and an empty home folder,
and ran ``make signoff`` (both configurations with ``--release``, then
every own check) and then ``make handoff``, in 6,684 s in all; both ended
with exit status 0. It rebuilt L10 byte for byte (database, DEF and
netlist; the GDS equal in every shape). Release 2.0 is that commit,
tagged ``v2.0``; later commits change only documents and run records. The
verdict lines (runs/README.rst, section Release 2.0)::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS barwing_cow_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bridge-clock-ratios: 12 passed, 0 failed
    idle_power_check: PASS, idle is 11.31% of busy, at most 15.00% allowed
    idle_power_check: OPEN, SRAM idle power is 2.062 mW, at most 2.000 mW allowed; listed as idle_power_sram_mw: ...
    idle_power_check: PASS, block idle power is 3.933 mW, at most 4.000 mW allowed
    own checks: all passed
    check: views PASS
    check: plain timing PASS

Open in release 2.0, as in 1.1 and 1.2: the SRAMs' idle power, 2.062 mW
against 2 mW (see Open items), and the weaknesses listed there.

The README gives release 2.0's targets and results. In that table
*(estimate)* marks the figures that rest on the SRAM views: slack on a path
that touches an SRAM, the SRAM insertion delays and gating slacks, the
static drop and every power figure that counts the SRAMs.

Targets and results of release 2.0
----------------------------------

Release 2.0 is signed off at both grades. The figures are from layout L10
(commit ``9029f2e``), its sign-offs S12 (1 GHz) and S13 (900 MHz) and the
own checks O3, I3 and H4 on it, and R5 repeated them (runs/speed_grade.rst). *(estimate)* marks figures that rest on
the SRAM views, which are characterized at the typical corner only and
derated by 10%.

.. csv-table::
   :header: Target, Required, At 1 GHz, Run, At 900 MHz (S13)

   Standard cells, "about 50,000", "50,492 after synthesis, 50,476 at sign-off, 525 spares", "S12, O3", same layout
   "``clk`` setup at SS (0.63 V, 100 C)", "1 GHz (900 MHz in S13), 35 ps uncertainty", "WNS +36.1 ps, TNS 0 in ``func``; +5.53 ns in ``shift`` at 100 MHz", S12, "met, +147.1 ps"
   Hold at FF and SS, 8 ps uncertainty, "+10.2 ps *(estimate)* FF, +33.6 ps SS, both modes", S12, "met, the same"
   Chunk decisions per cycle (``chunk_decisions_per_cycle``), "1, at least 0.98", 1.0000, S12 ``workload``, "met, 1.0000"
   Copy beats per cycle (``copy_beats_per_cycle``), "1, at least 0.98", 1.0000, S12 ``workload``, "met, 1.0000"
   Accepted to redirected command issued, at most 8 cycles, 7 cycles, S12 ``ordering``, "met, 7 cycles"
   "Log drain after a ``log_ready`` stall, and after a full log (1.2's own)", at least 0.90 each, "0.9609 records; 0.9805 records and 0.9355 decisions per cycle", S12 goals, "met, the same"
   Slow log consumers (1.2's own check), "0.25 at one cycle in four; 90% of the consumer's rate at one in two and one in three", "0.2500; 0.4746 and 0.3340", S12, "met, the same"
   "Port budgets (commands, AXI4, free list, log, APB)", "as the locked limits give, in ns", met in both modes, S12, met
   Outline, "at most 52,971 um2, 281.87 to 281.89 um wide, 187.91 to 187.93 um high", "281.88 x 187.92 um, 52,970.9 um2, 51.8% used at the start, 56.2% at the end", "S12 goals, O3", met
   Clock port, middle of the south edge, x = 140.94 um of 281.88, O3 floorplan check, same layout
   Routing layers, "M1 to M7, M8 and M9 for power", "signals on M2 to M7, 0 router violations, DRC clean", S12, met
   Static IR drop, at most 3% per rail, "1.21% ``VDD``, 1.02% ``VSS`` *(estimate)*", S12, "met, the same"
   "Workload power, typical corner", stated, "54.85 mW, 46.30 mW of it in the SRAMs *(estimate)*", S12, 53.97 mW
   SRAM workload power (``macro_power_mw``), at most 60 mW, 46.30 mW *(estimate)*, S12 goals, "met, 46.03 mW"
   Skew across all flip-flops, at most 80 ps, "51.0 ps SS, 41.1 ps TT, 36.5 ps FF", O3 clock report, same tree
   Insertion to every flip-flop and SRAM clock pin, at most 350 ps, "292.5 ps flip-flops, 300.4 ps *(estimate)* SRAMs, at SS", O3 clock report, same tree
   SRAM clock gates, every SRAM clock gated by its access, "16, each on its SRAM's chip enable; enables at least +122.2 ps setup at SS, +59.8 ps hold at FF *(estimate)*", O3 clock report, "setup not measured, hold the same"
   Hold buffers, under 10% of standard-cell area, 7.63%, O3 area report, same layout
   SLVT cells, at most 25% of cells, 0.34%, O3 area report, same layout
   Idle standard-cell power, at most 15% of full load, "11.31% (1.870 of 16.536 mW)", I3, not measured
   Idle SRAM power, at most 2 mW, "**missed**: 2.062 mW *(estimate)*, the views' leakage, in tb/pending", I3, "missed, the same"
   "Idle block power, cells and SRAMs", at most 4 mW, 3.933 mW *(estimate)*, I3, not measured
   Scan, "full scan, 16 chains", "10,596 flip-flops, all shift, 15 chains on ``clk``, one on ``pclk``; the 75 spare flip-flops and six reset synchronizer stages on none", O3 scan shift check, same netlist
   Coverage by the bench, 90% of lines and branches, "99.7% of lines, 98.9% of branches", S12, the same
   Mutants caught, at least 85%, "96.7% (29 of 30), control draw 95% (19 of 20)", S12, the same

At 900 MHz the layout passes (S13, SIGNOFF PASS), and every figure that
does not depend on the period holds unchanged. The idle-power check runs
at 1 GHz only. Its figures would not rise at 900 MHz, where the
clock-driven share of idle power is lower, but that was not run.

Earlier releases
----------------

Each earlier release rebuilds from its own tag, in a clean clone with an
empty build folder: ``git checkout v1.2`` (or ``v1.1``, ``v1.0``; where a
clone has no tags, the commits of the release table serve), then
``make signoff`` and ``make handoff``. The three were signed off at 900 MHz.
Each carries the main-reset fault that the locked bench shows at 1 GHz
(review row R36), which their own 900 MHz bench, with a main reset of
17.8 ns, misses.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit ``ba35a73``, tagged ``v1.2``: a functional ECO on
the routed layout L7 of release 1.1, in the same outline, floorplan, pin
placement, placement and clock tree. The remap log now holds admission
while its memory drains, so that after a ``log_ready`` stall the log is
read every cycle and records leave at one per cycle (specification,
sections Wait queue and Free list and remap log). The RTL, bench and flow
of release 1.1 stay as they were, and make rebuilds L7 from them; the
change is eco/rtl.patch and eco/bench.patch, which make applies to a copy
of the project, and the ECO stage eco/function.tcl, which adds 30 cells to
L7's routed database with every start cell locked (runs/eco.rst). Later
commits change only documents and run records.

Run R4 checked commit ``ba35a73`` out clean, with an empty build folder and
an empty home folder, and ran ``make signoff`` and then ``make handoff``,
in 4,943 s in all; both ended with exit status 0. It rebuilt L7 byte for
byte, and L8's database, DEF and netlist came out byte for byte as those
of S9's layout, with the GDS equal in every shape. The verdict lines::

    PASS  frozen       7 of 7 items passed, 323 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS barwing_cow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    idle_power_check: PASS, idle is 9.64% of busy, at most 15.00% allowed
    idle_power_check: OPEN, SRAM idle power is 2.062 mW, at most 2.000 mW allowed; listed as idle_power_sram_mw: ...
    idle_power_check: PASS, block idle power is 3.426 mW, at most 4.000 mW allowed
    own checks: all passed
    check: views PASS
    check: plain timing PASS

Closed in this release: the remap log's drain after a stall (review row
R29), at 0.9609 records per cycle against the change's own target of 0.90,
and 0.9805 records and 0.9355 decisions per cycle after a full log is
released, with every other bench figure as before and the slow consumers
at their own rate; review rows R33 to R35 and the two mutants that the
change let survive (29 and 94), each with a bench check that catches it;
sign-off's ``frozen`` check against L7, with one register added to the
clock tree and a scan chain; the pipeline model with the hold (run M2);
and the hand-off of L8 with the integration notes brought to it. Open: the
SRAMs' idle power, 2.062 mW against 2 mW, as in release 1.1 (see Open
items), and the weaknesses listed there.

Release 1.2's figures come from layout L8 and its sign-off S9, whose
figures R4 repeated, and from runs O2, I2 and H3 on the same layout; its
targets table is kept below, in section Targets and results of release
1.2. Release 1.1 stays commit ``a4cc746`` and release 1.0 commit
``8fd3ee6``, and each builds from its own checkout.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit ``a4cc746``, tagged ``v1.1``, in the same outline,
floorplan and pin placement as release 1.0. Run R3 checked it out clean,
with an empty build folder and an empty home folder, and ran ``make
signoff`` and then ``make handoff``; both ended with exit status 0. The
layout came out as L7, whose database, DEF and netlist it equals byte for
byte, and whose GDS it equals in every shape. The verdict lines::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    idle_power_check: PASS, idle is 9.63% of busy, at most 15.00% allowed
    idle_power_check: OPEN, SRAM idle power is 2.062 mW, at most 2.000 mW allowed; listed as idle_power_sram_mw: ...
    idle_power_check: PASS, block idle power is 3.424 mW, at most 4.000 mW allowed
    own checks: all passed
    check: views PASS
    check: plain timing PASS

Closed in this release: every SRAM clock gated by its access (review row
R32, the third RTL change after freeze), with each gate beside its SRAM,
the latest SRAM pin at 332.3 ps *(estimate)* and the flip-flops' skew at
49.0 ps at the slow corner; sign-off's ``macro_power_mw`` at 46.0 mW
against the new 60 mW goal; the block's idle power at 3.42 mW against
4 mW; the requirements' targets and the locked outline goals (5 of 5, 7
items) under ``signoff run --release``; and the hand-off of L7 with the
integration notes brought to it. Open: the SRAMs' idle power, 2.062 mW
against 2 mW, which is the leakage of their views and stands in tb/pending
(see Open items), and the weaknesses listed there.

The figures of release 1.1 are those of layout L7 (RTL of commit
``cada931``, flow of ``8827e75``) and its sign-off S8, whose figures R3
repeated, and of runs I1 and O1 on the same layout; runs/README.rst keeps
them, and ``git checkout v1.1`` builds that release.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit ``8fd3ee6``, tagged ``v1.0``. Run R2 checked it out
clean, with an empty build folder and an empty home folder, and ran ``make
signoff`` and then ``make handoff``. The whole sign-off with the release
bars gave SIGNOFF PASS (29 passed, not applicable: frozen, antenna,
rebuilt, levels, faults), every own check passed, and the hand-off passed
its view check and its plain timing session. The layout came out as L5,
whose database, DEF and netlist it equals byte for byte. runs/README.rst
records the run and its hand-off manifest.

Closed in this release: the outline goals of the locked limits, the
release bars, the stand-alone hand-off constraints and the timing views of
both modes, the pipeline model's arrival-order rule, the remap-log drain
figures, and review row R31, whose fix is the second RTL change below.
Open: no target. The figures of release 1.0 are those of layout L5 (RTL of
commit ``70a55a8``, flow and constraints as at ``8fd3ee6``) and its
sign-off S7, which R2 repeated with the same figures; runs/README.rst keeps
them, and ``git checkout v1.0`` builds that release.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This was the README's targets table while release 1.2 was the latest
release. It is kept here unchanged; ``git checkout v1.2`` gives it in its
place.

Every figure comes from the run named beside it, on layout L8, the
functional ECO of release 1.2 on layout L7 (RTL and bench patches and ECO
stage of commit ``65e5ef5``, on L7's RTL of ``cada931`` and flow of
``8827e75``), whose whole sign-off is run S9. The runs are listed in
runs/README.rst. Figures marked
*(estimate)* rest on the SRAM views of the platform, which are
characterized at the typical corner only and derated by 10% in the
constraints: the SRAM insertion delays and gating slacks, the hold-buffer
share, the static drop, the SRAMs' power and every power figure that counts
it, and the setup figure, whose worst path in S9 ends at an SRAM's address
pin. The hold figure is not an estimate: its worst path runs from a port to
a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 28 22 32 18

   * - Target
     - Required
     - Measured
     - Run
   * - Standard cells
     - about 50,000
     - 49,892 after synthesis of release 1.2's RTL; the layout keeps L7's
       netlist (50,201 after synthesis) and adds 30 cells
     - S9, L8
   * - Clock ``clk``, setup at SS (0.63 V, 100 C)
     - 900 MHz, 35 ps uncertainty
     - WNS +52.7 ps *(estimate)*, TNS 0 in ``func``; +5.63 ns in ``shift``
       at 100 MHz
     - S9
   * - Hold at FF and SS
     - 8 ps uncertainty
     - WNS +8.8 ps at FF and +27.3 ps at SS, in both modes
     - S9
   * - Chunk decisions per cycle (``chunk_decisions_per_cycle``)
     - 1, at least 0.98
     - 1.0000
     - S9, bench run ``workload``
   * - Copy beats per cycle (``copy_beats_per_cycle``)
     - 1, at least 0.98
     - 1.0000
     - S9, bench run ``workload``
   * - Command accepted to redirected command issued
     - at most 8 cycles
     - 7 cycles
     - S9, bench run ``ordering``
   * - Remap-log drain after a ``log_ready`` stall
       (``log_drain_records_per_cycle``), release 1.2's own target
     - at least 0.90 records per cycle
     - 0.9609 (0.4766 in release 1.1)
     - S9 goals, bench run ``log_drain`` (B2)
   * - Records and decisions after a full log is released
       (``log_full_release_records_per_cycle``, ``_decisions_``), release
       1.2's own targets
     - at least 0.90 each
     - 0.9805 and 0.9355 (0.502 and 0.498 in release 1.1)
     - S9 goals, B2
   * - Slow log consumers, release 1.2's own check
     - one cycle in four as before (0.25); at least 90% of the consumer's
       rate at one in two and one in three
     - 0.2500; 0.4746 and 0.3340
     - S9, B2
   * - Port budgets (commands, AXI4, free list, log, APB)
     - as the locked limits give
     - met in both modes
     - S9
   * - Outline
     - 3:2, 52% starting utilization, fixed at RTL freeze; die at most
       52,971 um2, 281.87 to 281.89 um wide, 187.91 to 187.93 um high
     - 281.88 x 187.92 um die (52,970.9 um2), 51.8% at the start, 56.1% at
       the end; outline, pins, placement and clock tree held to L7's
     - L8, S9 goals and ``frozen``
   * - Clock port
     - middle of the south edge
     - at x = 140.94 um of 281.88
     - L8, floorplan check
   * - Routing layers
     - M1 to M7, M8 and M9 for power
     - signals on M2 to M7, 0 router violations, DRC clean
     - L8, S9
   * - Static IR drop
     - at most 3% per rail
     - 1.21% on ``VDD``, 1.02% on ``VSS`` *(estimate)*
     - S9
   * - Workload power, typical corner
     - stated
     - 53.4 mW, 46.0 mW of it in the SRAMs *(estimate)*
     - S9
   * - SRAM power on the workload (``macro_power_mw``, with the limits'
       2.5 mW for each SRAM)
     - at most 60 mW
     - 46.0 mW *(estimate)*
     - S9 goals
   * - Clock skew across all flip-flops
     - at most 80 ps
     - 48.9 ps SS, 45.2 ps TT, 42.3 ps FF
     - L8, clock report (O2)
   * - Insertion delay to every flip-flop and SRAM clock pin
     - at most 350 ps
     - 307.0 ps (flip-flops) and 332.3 ps *(estimate)* (SRAMs) at SS
     - L8, clock report (O2)
   * - SRAM clock gates
     - every SRAM clock gated by its access
     - 16 gates, each enabled by its SRAM's chip enable; enables at least
       +174.9 ps setup at SS and +65.2 ps hold at FF against the gate's
       clock *(estimate)*
     - L8, clock report (O2)
   * - Hold buffers
     - under 10% of standard-cell area
     - 7.77% *(estimate)*
     - L8, area report (O2)
   * - SLVT cells
     - at most 25% of cells
     - 0.41%
     - L8, area report (O2)
   * - Idle standard-cell power
     - at most 15% of full load
     - 9.64% (1.364 of 14.152 mW)
     - I2, idle-power check
   * - Idle SRAM power
     - at most 2 mW
     - **missed**: 2.062 mW *(estimate)*, all of it the views' leakage;
       listed in tb/pending
     - I2, idle-power check
   * - Idle block power, standard cells and SRAMs
     - at most 4 mW
     - 3.426 mW *(estimate)*
     - I2, idle-power check
   * - Scan
     - full scan, 16 chains
     - 10,594 flip-flops on 15 chains on ``clk`` and one on ``pclk``, all shift
     - O2, scan shift check
   * - Coverage of the RTL by the bench
     - 90% of lines and branches
     - 99.7% of lines, 98.8% of branches
     - S9, R4
   * - Mutants caught
     - at least 85%
     - 96.7% (29 of 30), control draw 95% (19 of 20), after the bench's
       drain check; S9, before it, caught 18 of 20 in the control draw
     - R4

Status
------

The RTL is frozen at commit ``3d0500f`` (see the specification, section RTL
freeze), and the outline is fixed at a die of 281.88 x 187.92 um. Five RTL
changes followed the freeze, each with its reason:

* Commit ``ae3f3c2`` adds nine clock gates and narrows three enables,
  because the idle-power check of layout L3 measured idle standard-cell
  power at 32.6% of full load, over the 15% limit (runs/idle_power.rst).
* Commit ``70a55a8`` admits no write as sure to find resources while a
  released redirect with its reservation is at edge 3, because the last
  phase of bench run ``log_drain`` failed on the RTL's own assertion: a
  write took a free-list word ahead of an older waiting redirect (review
  row R31). The pipeline model found the same case in run M1.
* Commit ``cada931`` puts a clock gate in each SRAM wrapper, enabled by the
  SRAM's chip enable, with ``scan_en`` as its test enable and an assertion
  that it is open at every access, because the idle-power check of layout
  L5 gave the 16 SRAMs 40.8 mW in the idle window, as much as busy, and
  sign-off S7 gave them 80.96 mW of the 88.6 mW on the workload
  *(estimate)*: the SRAM views charge every clock edge whatever the chip
  enable (review row R32, runs/idle_power.rst).
* Commit ``65e5ef5`` (release 1.2) holds admission while the remap log's
  memory drains, through one new register, ``u_remap_log.draining``, and
  admits no write as sure to find resources while a write that holds a wait
  place is at edge 3 or 4, because bench run B1 measured 0.4766 records per
  cycle after a ``log_ready`` stall of two cycles and 0.498 decisions per
  cycle after a full log was released (review rows R29, R33 and R34). It is
  a functional ECO on L7 (runs/eco.rst). On main the change is in rtl/
  and tb/; tag ``v1.2`` keeps it as patches in eco/, which make applies to
  a copy of that checkout.
* Commits ``b979402``, ``185fba3`` and ``5f309f5`` (release 2.0) have the
  APB bridge catch every main reset on ``pclk`` in a reset synchronizer of
  its own and refuse requests on the main side until that catch's release
  has crossed to ``clk``, because the locked bench's run ``main_reset``,
  seed 1, failed at 1.000 ns: an ``ENABLE`` write that spanned a main
  reset shorter than two ``pclk`` periods (17.8 ns from ``rst_n`` falling
  to the synchronized release) took effect after it, and ``cmd_ready`` rose
  (review row R36). The same run failed at 0.95 and 0.98 ns and passed from 1.02 ns
  up, so releases 1.0 to 1.2 carry the fault too.

For the 1 GHz grade, commit ``5890a21`` has the free list count its level
both ways ahead of the refill handshake, so that ``fl_valid`` and the pop
only select the next level. The function is unchanged, cycle for cycle;
equivalence is proved on each placement by ``make equiv``.

Layout L4 (commit ``ae3f3c2``) was signed off in runs S3 to S5, the last
with the release bars. Layout L5 carries the second change and is the
signed-off database. Its ``signoff run --release`` (S6) passed every check
but ``record``, because the bench gained five figures and the wire length
grew 2.35%, so run S7 wrote the record again. Layout L7 carries the third
change and is the signed-off database of release 1.1: its whole sign-off
S8, with ``--record``, gave SIGNOFF PASS with the goal on
``macro_power_mw``. Layout L8 carries the fourth change as 30 cells added
to L7's routed database, with no start cell moved or removed, and is the
signed-off database of release 1.2: its whole sign-off S9, with
``--record``, gave SIGNOFF PASS with ``frozen`` and the three drain goals.
Layout L10 is laid out again from RTL with the fifth change, at 1 GHz, and
is the signed-off database of release 2.0: its whole sign-offs S12 (1 GHz)
and S13 (900 MHz), each with ``--record``, gave SIGNOFF PASS.

Open items
----------

One target is open, listed in tb/pending and reported as OPEN by the
idle-power check:

* SRAM power in the idle window, at most 2 mW: 2.062 mW *(estimate)* on
  layouts L7 (run I1), L8 (run I2), L10 (run I3), L11 (run I4), L12 (run
  I5) and L13 (run I6). With every SRAM gate closed, the SRAMs' clock power
  there is 0.000 mW, and all 2.062 mW is the leakage that their views state,
  128.9 uW for each of the 16 instances, with no condition that lowers it.
  No gating, sizing or placement reaches below it, and the kit has no power
  switch, so this target cannot be met with these views. Every SRAM view in
  the kit's Liberty folder states the same 128.9 uW, whatever its words and
  bits, so another macro or shape does not lower it either; only fewer than
  the 16 macros of the frozen outline would. The gating is the one attempt
  that was run on this figure: no second or third attempt was made, because
  none of the changes open to this release (enables, tree, layout, macro
  choice) can change a constant leakage. The block's idle power, 3.492 mW
  on L13 (run I6), which main builds, meets its own 4 mW target.

No sign-off item stands open, so there is no signoff/pending.

Weaknesses found by the runs, the checks and by reading the design, with no
other failing target:

* The latest SRAM clock pin is 309.7 ps at the slow corner *(estimate)*
  in L13 (run O6), 40.3 ps inside the 350 ps limit: each SRAM's gate is
  slower than a leaf buffer, so the SRAMs are clocked up to 8.1 ps after
  the latest flip-flop (at the fast corner).
* The worst setup path at both grades, ``axi_wready`` into the copy
  engine's skid counter (+36.1 ps at 1 GHz, S12), carries two hold buffers
  (64.4 ps) on the input's shared stem, which the tree stage's and the
  route stage's hold repairs put there. The port's minimum input delay of
  0 needs them for the registers that the input reaches late; on the stem
  they delay the setup path too. It meets, so nothing was changed
  (runs/speed_grade.rst).
* The flow's first global route in the route stage read the remap log's
  address pins 33 ps below sign-off; only from the repaired global route
  on are the five worst endpoints within 21 ps (runs/speed_grade.rst).
* The locked bench reads its outputs in the same time step as ``rst_n``
  falls, so a main reset that falls exactly on a ``clk`` edge can fail its
  checks whatever the design does: bench run ``main_reset`` fails seeds 2,
  3, 5 and 8 at 1.08 ns on the RTL before and after the bridge fix. Seed 1
  passes at every period of ``make bridge-clock-ratios``, and the sign-off
  runs use seed 1 only. No Murphi model carries the bridge.
* Below a ``clk`` to ``pclk`` frequency ratio of 6.67 the first access
  after a main reset is not clean: ``make bridge-clock-ratios`` saw one to
  four extra ``pclk`` cycles at ratios of 5 down to 1, and never an error
  or an effect there, while with ``clk`` below ``pclk`` (25 ns was tried on
  an earlier bridge) such an access ended with ``apb_pslverr``. The scan
  runs no ratio between 5 and 6.67.
* The bridge's error flag at the edge that registers an answer reads the
  catch of the main reset, whose flip-flops the reset clears
  asynchronously. A fall of ``rst_n`` inside that ``pclk`` edge's setup
  window can leave ``apb_pslverr`` metastable for a while; it has the rest
  of the ``pclk`` period, about 10 ns, to settle before the edge that
  completes the access, and either value is then allowed.
* The APB reset clears the bridge's request fields together with the
  request, which the ``clk`` side may still see for two edges. The cleared
  fields are a read of ``ID``, which has no effect, so this was reasoned
  through and is driven by no dedicated bench phase.
* The block's idle power is 3.492 mW *(estimate)* on L13 (run I6), 508 uW
  inside its 4 mW target at 1 GHz, and 2.062 mW of it is the SRAMs'
  leakage. Most of the rest, 1.024 mW, is the free-running part of the
  ``clk`` tree, which the tree builder lays out anew with each layout:
  L12's drew 92 uW more than L10's and missed the target
  (runs/idle_l13.rst).
* The drain hold is checked by simulation: the bench's stall, full-log and
  slow-consumer phases on seed 1, and the review's stimulus, which is not
  part of the bench. A main reset or a copy error during a drain was
  reasoned through in the review but is driven by no bench phase, and the
  pipeline model takes the drain as a free input and does not check that
  it ends. The one-in-three consumer phase passes on the first form of the
  rule too, within its 10%. Release 2.1 adds bench phases for these cases
  and the drain's end to the pipeline model (runs, Verification of release
  2.1).
* Each SRAM gate's enable is the chip enable itself, so the wrappers'
  assertion that the gate is open at every access can fail only if a later
  change feeds the gate another signal. It is checked in simulation, on
  the bench's runs (and seen to fire on a late enable), not proved.
* The remap log's memory takes no clock in the workload, because its
  consumer is always ready there; the runs that stall ``log_ready`` clock
  it, but sign-off's power figure does not count them.

* While the log drains, every redirect waits in the wait queue, so a
  stream of writes holds the pieces behind it at edge 2 once the four
  places are taken, and the drain costs each 512-cycle window about 20
  cycles. No decision is made while the consumer holds ``log_ready`` low
  long enough for the scoreboard to fill (Barwing-COW interface
  specification, section Remap log).
* The copy engine keeps its full rate only while the AXI read latency is
  under 120 cycles (Barwing-COW interface specification, section Integration
  contracts).
* ``fl_valid`` only selects between the free list's level counted up and
  down a cycle early (commit ``5890a21``); before that it ran through a
  ripple adder after its 450 ps input budget and was the worst path of
  T1 at 1 GHz (-61.3 ps).
* Two clock-gate enables in the command input take ``cmd_valid`` straight
  from the port (360 ps of slack at SS in L8; not measured on L10). The
  free list's input word stops only while the list is full, and the 93
  flip-flops on ``pclk`` are not gated.
* The pipeline model follows the RTL's arrival-order rule for slots and
  words, but with two slots and two words it never reaches the admission of
  a write as sure to find resources, where review row R31 was found, nor
  the free list's extra cycle before a pushed word can be popped
  (specification, section Protocol models). Those are covered by the bench
  alone.
* The scan shift check is two-state and zero-delay, with the scan flip-flop
  and clock-gate models written by the project. Shift timing is left to
  sign-off's ``shift`` mode.
* The hand-off timing views leave out the APB crossing's bounds and the
  resets' bounds of one ``clk`` period (1,000 ps at 1 GHz), which the
  integration notes give for the chip.
  The one SPEF serves every corner, since the kit has one extraction model.
* In ``shift``, the plain timing session of ``make handoff`` leaves most
  registers behind the clock gates untimed, because OpenSTA passes no
  rising edge through the kit's clock gate while its test enable is 1; since
  release 1.1 that also leaves the SRAMs behind their gates untimed there. Its
  comparison with sign-off in ``shift`` therefore covers few paths. Sign-off
  times every register in both modes.
* The idle-power figures are at the typical corner with zero-delay activity,
  so glitch power is not counted. The ratio is 8.77% against the 15%
  limit on L13 (I6), and the check runs at 1 GHz only.
* Two mutants of sign-off's draw survive the bench in runs S3, S4, S6, S7,
  R2, F1, S8, R4, S11, S12 and S13, and both are argued to be equivalent at the ports. In
  release 1.2's draw the second is numbered 97, not 96. Mutant 22 removes the reset
  of the copy engine's read-valid register, which an AXI slave reset with
  ``rst_n`` never exposes. Mutant 96 (97) lets scoreboard entry 12 load its
  new-chunk register while the entry is free, and that register is read only
  while the entry is live. The argument rests on reasoning and on the
  side-by-side simulation below, not on a proof.

  ``make mutant-lockstep`` (run V2, commit ``0938bc0``, outside CI) applies
  each mutant from tests/mutants/ to a copy of the RTL and runs it beside the
  unmutated RTL in one testbench, on each of the 12 bench runs of
  design.json. Every output is compared at each falling edge of ``clk`` and
  ``pclk``, with ``log_data`` compared only while ``log_valid`` is high. No
  output differed in the 375,574 compared ``clk`` cycles of mutant 96.
  Mutant 96 changed entry 12's new-chunk register in 167 cycles, never
  while the entry was live or read, and entry 12 was filled 465 times in 7
  of the 12 runs. Mutant 22 never acts in the bench, because its AXI slave
  drops RVALID as soon as ``rst_n`` falls. It was run on the 12 runs and
  again with a bench variant whose slave holds RVALID to the first clock
  edge of the reset, 751,148 ``clk`` cycles in all. It changed the read
  registers in 2 cycles of the variant's ``main_reset`` run, both inside
  the reset, and no output differed. The runs are two-state from an
  all-zero start, with the bench's seeds only. ``make mutant-lockstep-bad``
  (run V1, commit ``01e84ae``) shows that the same run finds two mutants at
  those registers that the bench catches. V1 and V2 ran on release 1.0's RTL and were not
  repeated on release 1.2's or 2.0's, whose changes (the remap log's drain
  hold, the free list's level and the APB bridge) touch neither mutant's
  logic.

Weaknesses found in release 2.1:

* Mutant 96 of the older draw is mutant 97 in the current draw; the
  argument above covers both survivors. No stimulus that the interface
  specification allows makes either differ at the ports: mutant 22 acts
  only at the first ``clk`` edge inside a main reset with RVALID high,
  which a slave reset with ``rst_n`` never gives, and the phase with
  ``rst_n`` falling on an edge shows that edge as a normal one for both.
* Each new bench phase drives one case: one main reset 15 cycles into a
  drain, SLVERR only (no DECERR) at one edge of a drain, and an APB reset
  that spans the whole drain and never rises inside it. After a main reset
  the phases refill the bitmap for volume 2 only and rely on the memories
  keeping the rest. The new case of ``rst_n`` falling 0.7 of a period
  after an edge has no bad case that fails it alone.
* The new phases make every bench run 5 to 7% slower (sum of the twelve
  runs 28.7 s at 1.000 ns, against 26.0 s), because the simulator checks
  every copy of a task's waits at every edge.
* The bench's clock runs at 1.112 ns when 1.111 ns is asked for, because
  each half period is rounded to 1 ps (review row R44).
* The race fix relies on every move of a reset being announced from an
  earlier time step; a later phase that moves a reset without
  ``move_rst_n`` or ``move_presetn`` is not protected.
* The pipeline model's run took 185 to 231 s on a loaded machine against
  its 300 s limit, and its drain bound of three cycles is its own (records
  are pushed at the decision in the model).
* The release 2.1 ECO could not use the spare cells (runs E11 to E13), so
  it is a base-layer ECO with 15 new cells; the spares are still unused.
  Its extra loads on ``bypass`` made the log memory's address the worst
  path at 1 GHz, +32.1 ps in S14 against +36.1 ps in S12. In the cycle in
  which a push takes a leaving record's place, the log memory is written a
  word that is never read, which costs an SRAM access.
* The bench phases of release 2.1 were merged after the phase checks and
  the seed regression passed, but without ``make bridge-clock-ratios``,
  whose simulator then warned of variables read ahead of their
  declarations and whose verdict failed all twelve periods in release run
  R7 (review row R45). Only the release run runs every own check.
* CI grew to 34.9 minutes in release 2.1's first form (run ci2, with two
  sign-offs beside it) and took 2,057 s in CI's own run of ``7775368``,
  because sign-off's function checks on the copy (about 16 minutes, most of
  it building and mutating the bench) ran before the flow. It now runs them
  beside the flow, and took 16.4 minutes on an idle machine (run ci3): 3.6
  minutes under the limit of 20, all of them in the function lane, which
  nothing in CI can shorten short of leaving the mutants out.


Own checks
----------

Every release run ends with the project's own checks, which cover what the
sign-off command does not measure. Each has been seen to fail on a bad
input.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Command
     - What it checks
     - Bad input that it must fail on
   * - ``make check-floorplan``
     - Utilization, keep-outs, pin sides, macro orientation, scan chains,
       supply pins and routing layers of the placed design
     - ``check-floorplan-bad``: a turned macro (tests/cases/macro_turned.def)
   * - ``make clock-report``
     - Skew and insertion delay at the slow, typical and fast corners, each
       SRAM's insertion delay, each SRAM's own gate with its enable's setup
       and hold slack against the gate's clock, and the gating structure
     - ``backend-checks-bad``: tight limits (tests/cases/clock_limits_tight.tcl),
       and an SRAM moved off its gate with 5 ns asked of every enable
       (tests/cases/sram_gate_bypassed.tcl)
   * - ``make area-report``
     - Utilization against the 52% outline, hold-buffer area and SLVT share
     - ``backend-checks-bad``: tight limits (tests/cases/area_limits_tight.tcl)
   * - ``make scan-shift``
     - Every chain traced in the netlist and shifted in both polarities
     - ``scan-shift-bad``: two scan inputs exchanged, and a scan enable tied
       low (tests/cases/break_chain.py)
   * - ``make idle-power``
     - Idle against busy standard-cell power over the workload's windows,
       at most 15%; the SRAMs' idle power, at most 2 mW, and the block's,
       at most 4 mW. A missed target passes only as a row of tb/pending,
       and a listed target that is met fails
     - ``idle-power-bad``: tight limits (tests/cases/idle_power_limits_tight.tcl),
       and a pending row for a met target, the idle ratio
       (tests/cases/idle_power_stale_row.tcl)
   * - ``make sram-gate-bad``
     - The SRAM wrappers' assertion that each gate is open at every access
       fires when a gate takes its chip enable a cycle late
     - It is the bad input itself (tests/cases/sram_gate_late.patch, applied
       to a copy of the RTL); every bench run checks the assertion on the
       real RTL
   * - ``make bench-fourstate``
     - A bench run in the four-state simulator, with every control output
       known after reset
     - ``bench-fourstate-bad``: ``apb_pslverr`` left floating
       (tests/cases/control_undriven.sv)
   * - ``make bridge-clock-ratios``
     - Bench run ``main_reset`` at twelve main clock periods, 0.95 to
       1.25 ns; a failed, missing or timed-out run fails. Then the first
       access after a main reset alone at ten slower periods, 1.25 to 10 ns,
       which prints the least clock ratio down to which every period passes
       and fails on a period at a ratio of 6.67 or more
     - ``bridge-clock-ratios-bad``: the bridge without its main-reset catch
       (tests/cases/bridge_reset_unfixed.patch, applied to a copy of the
       RTL), whose run at 1.00 ns must fail on ``cmd_ready``
   * - ``make bench-seeds``
     - Every bench run of design.json at seeds 1 to 8 at 1.000 and 1.111
       ns, and ``main_reset`` at the other periods of
       ``bridge-clock-ratios``: 240 runs; a failed, missing or timed-out run
       fails unless tb/pending lists it, and a listed run that passes fails
     - ``bench-seeds-bad``: the bridge without its main-reset catch, whose
       ``main_reset`` runs must fail on ``cmd_ready``
   * - ``make drain-main-reset-bad``, ``drain-copy-error-early-bad``,
       ``drain-copy-error-held-bad``, ``drain-apb-reset-bad``,
       ``reset-edge-bad``, ``bridge-reset-bad``
     - The bench phases of release 2.1 and the sweep of main resets through
       APB accesses, each on a copy of the RTL patched to break its rule
       (the last on the release 2.1 bridge)
     - Each is the bad input itself (the patches in tests/cases/), and passes only
       when its run fails on its own phase's message
   * - ``make handoff``
     - The hand-off views against the netlist's ports, the die and the
       corners. The generated constraints against the flow's, port by port
       within 0.1 ps, and a plain timing session of the handed files against
       the sign-off report, within 2% of the period
     - ``handoff-bad``: an abstract with a pin removed, generated
       constraints with the ``source`` line left in, and a clock arrival
       moved by 0.2 ps

``make own-checks`` runs them all, and ``make signoff`` runs them after the
whole sign-off. The layout checks read L12 (7_eco), and the checks of the
RTL and bench run on rtl/ and tb/.
