Runs
====

Each run up to R2 was made on 2026-12-22, and each run from F1 on
2026-12-23, from the commit given, with the thread counts that the Makefile
pins. A run with a short record has its cause, fix
and figures in the file named beside it.

Figures marked *(estimate)* here and in the records rest on the SRAM views
of the platform, which are characterized at the typical corner only and
which the constraints derate by 10% on delays either way and on checks:
slack on a path that starts or ends at an SRAM, SRAM insertion delays, the
hold-buffer area, part of which serves the SRAM inputs' hold checks, and
power and static drop, which count the SRAMs' power. Slack is marked only
where the reported worst path touches an SRAM. The worst paths of P0, L1 to
L3, E4 to E6 and S1, and the hold path of E2, were not kept, so those slack
figures carry no mark either way.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 12 50 30

   * - Run
     - Commit
     - What was run
     - Record
   * - P0
     - ``3cb17bb``
     - Synthesis and placement before the last scoreboard fixes
     - placement.rst
   * - P1
     - ``d7d8948``
     - Synthesis and placement of the frozen RTL
     - placement.rst
   * - L1
     - ``84d1872``
     - Layout of the frozen RTL, with output ports moved off their nets
     - port_nets.rst
   * - L2
     - ``d7d8948``
     - Layout with each port kept on a net of its own name
     - port_nets.rst
   * - S1
     - ``8d76ab3``
     - Whole sign-off of L2
     - ir_drop.rst
   * - E1
     - ``d7d8948``
     - L2 with a quarter of each layer held back from global routing
     - routing_capacity.rst
   * - E2
     - ``d7d8948``
     - L2 with the SRAM clock pins left to the tree builder
     - sram_clock.rst
   * - E3 to E6
     - ``8d76ab3``, ``b159559``
     - L2 with four changes to the power grid, and ``--only grid,ir``
     - ir_drop.rst
   * - L3
     - ``fd9b98c``
     - Layout with M7 straps at 10.8 um
     - ir_drop.rst, idle_power.rst
   * - S2
     - ``fd9b98c``
     - Whole sign-off of L3, with ``--record``
     - signoff.rst
   * - L4
     - ``ae3f3c2``
     - Layout of the RTL with the clock gates added after freeze; the
       signed-off database
     - idle_power.rst, this file
   * - S3
     - ``ae3f3c2``
     - Whole sign-off of L4, with ``--record``
     - signoff.rst
   * - R1
     - ``ed6d63f``
     - ``make signoff`` on a clean checkout: synthesis to GDS, the whole
       sign-off and every own check
     - this file
   * - S4
     - ``01e84ae``
     - Whole sign-off of L4 with the outline goals of the locked limits
     - release.rst
   * - S5
     - ``01e84ae``
     - ``signoff run --release`` on L4
     - release.rst
   * - V1
     - ``01e84ae``
     - ``make mutant-lockstep``: the two surviving mutants beside the RTL
     - doc/releases.rst, section Open items
   * - M1
     - ``ea3f636``
     - ``make model`` and ``make model-faults`` with the arrival-order rule
     - model/README.rst
   * - B1
     - ``02e87ea``
     - The ``log_drain`` bench run: remap-log drain after ``log_ready``
       stalls, a full log and a slow consumer
     - interface specification, section Remap log
   * - L5
     - ``70a55a8``
     - Layout of the RTL with the admission fix of review row R31
     - this file
   * - S6
     - ``0938bc0``
     - ``signoff run --release`` on L5. Every check passed but ``record``,
       which found five new bench figures and the wire length 2.35% over
       the record of S3
     - this file
   * - S7
     - ``0938bc0``
     - Whole sign-off of L5, with ``--record``
     - this file
   * - V2
     - ``0938bc0``
     - ``make mutant-lockstep`` on the RTL of L5
     - doc/releases.rst, section Open items
   * - H1
     - ``8fd3ee6``
     - ``make handoff`` and ``make handoff-bad`` on L5
     - this file
   * - R2
     - ``8fd3ee6``
     - Release 1.0: ``make signoff`` (with ``--release``) and then ``make
       handoff`` on a clean checkout, with an empty build folder and an
       empty home folder
     - this file
   * - F1
     - ``cada931``
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL
       with a clock gate in every SRAM wrapper
     - this file
   * - L6
     - ``8827e75``, with ``ICGx4_ASAP7_75t_L`` as the SRAM gate cell
     - Layout of the gated-SRAM RTL, each SRAM's gate at leaf depth
     - this file
   * - T1
     - ``8827e75``, with ``ICGx4_ASAP7_75t_L``
     - Tree stage of L6 with each SRAM's gate one level higher
     - this file
   * - L7
     - ``8827e75``
     - Layout of the gated-SRAM RTL with ``ICGx5_ASAP7_75t_SL`` gates; the
       signed-off database of release 1.1
     - this file, idle_power.rst
   * - I1
     - ``47d7677``
     - ``make idle-power`` and ``make idle-power-bad`` on L7, with the SRAM
       and block targets
     - idle_power.rst
   * - S8
     - ``1ca9d51``
     - Whole sign-off of L7, with ``--record``
     - this file
   * - O1
     - ``dbf5076`` to ``a4cc746``
     - ``make own-checks`` on L7, the hand-off (run H2) among them; the
       commits between change documents and the clock report's name
       display only
     - this file
   * - R3
     - ``a4cc746``
     - Release 1.1: ``make signoff`` (with ``--release``) and then ``make
       handoff`` on a clean checkout, with an empty build folder and an
       empty home folder
     - this file
   * - E7 to E10
     - before ``2ce978a`` (E7, E8), ``2ce978a`` (E9), before ``65e5ef5``
       (E10); E7, E8 and E10 were not committed
     - Placement trials of release 1.2's patch on L7, four forms of the
       drain request and its placement
     - eco.rst
   * - M2
     - ``d6ced38``
     - ``make model`` and ``make model-faults`` with the log drain's hold
       in the pipeline model
     - model/README.rst
   * - V3
     - ``2ce978a``, and the final form of the rule by hand
     - Review of release 1.2's change: a temporary ``+test=review`` in a
       copy of the bench, on the first form of the rule, the final form and
       release 1.1 (not committed)
     - design_review.rst, rows R33 to R35
   * - D1
     - ``65e5ef5``
     - ``make eco-diff``: what a patch copied from the new synthesis would
       change
     - eco.rst
   * - L8
     - ``65e5ef5``
     - Release 1.2: ``make eco-layout``, the functional ECO on L7; the
       signed-off database of release 1.2
     - eco.rst
   * - S9, B2
     - ``65e5ef5``
     - Whole sign-off of L8, with ``--record``; B2 is the ``log_drain`` run
       of its bench
     - eco.rst
   * - O2, I2, H3
     - ``3bf1155``, with the patches of ``65e5ef5``
     - ``make own-checks`` on L8, with the idle-power check (I2) and the
       hand-off (H3) among them
     - this file, doc/integration.rst
   * - R4
     - ``ba35a73``
     - Release 1.2: ``make signoff`` (with ``--release``) and then ``make
       handoff`` on a clean checkout, with an empty build folder and an
       empty home folder
     - this file
   * - C1
     - ``ae7b76f``
     - L7's tree-stage database timed on Steiner wires and on a global
       route, with the lengths and layers of the worst path's nets
     - speed_grade.rst
   * - T1 to T4, T3b
     - ``ae7b76f`` to ``5890a21``
     - 1 GHz trials: synthesis and placement at 1.000 ns, then repairs on
       global routes in placement and the tree stage
     - speed_grade.rst
   * - G1
     - ``5890a21``
     - First against second global route, and patched against new routes,
       on the tree-stage databases of T2 and T3
     - speed_grade.rst
   * - L9
     - ``cdf4998``
     - 1 GHz layout with 525 spare cells
     - speed_grade.rst
   * - L10
     - ``9029f2e``
     - 1 GHz layout with the bridge's main-reset catch and the spare cells
     - speed_grade.rst
   * - S11
     - ``9029f2e``
     - Whole sign-off of L10 under the 1 GHz configuration, without the
       release bars, and the correlation table from it
     - speed_grade.rst
   * - S12
     - ``84fc3ad``
     - Whole sign-off of L10 under the 1 GHz configuration, with
       ``--record``
     - speed_grade.rst
   * - S13
     - ``c301355``
     - Whole sign-off of L10 under the 900 MHz configuration, with
       ``--record``
     - speed_grade.rst
   * - O3, I3, H4
     - ``84fc3ad``, with the hand-off's report path of ``c301355``
     - ``make own-checks`` on L10, with the idle-power check (I3) and the
       hand-off (H4) among them
     - speed_grade.rst, doc/integration.rst
   * - R5
     - ``d9dd647``
     - Release 2.0: ``make signoff`` (both configurations with
       ``--release``) and then ``make handoff`` on a clean checkout, with an
       empty build folder and an empty home folder
     - this file
   * - L10 again
     - ``ee81e44``
     - ``make layout`` into an empty build folder: 7_eco's database, DEF and
       netlist byte for byte as R5's manifest gives them (the GDS stream's
       checksum differs, as in R5)
     - this file
   * - Q1
     - ``ee81e44``
     - ``main_reset`` at 1.08 ns at seeds 1 to 8, with a trace of the
       failing instant
     - verification.rst
   * - Q2, Q3
     - ``ff85b68``
     - The seed regression of L10's RTL, and the probe of the stalled-log
       stream
     - verification.rst
   * - E11 to E14, L11
     - ``8602cdc``
     - The ECO stage on L10: three forms with spare cells, and the
       base-layer patch that gives L11
     - eco_l11.rst
   * - M3
     - ``a3a0de1``
     - ``make model`` and ``make model-faults`` with the pipeline model's
       drain
     - verification.rst
   * - Q4
     - ``8602cdc``
     - The seed regression in the copy with release 2.1's patches
     - verification.rst
   * - Q5
     - ``7775368``
     - The RTL checks of the release 2.1 copy, run one by one before the
       release run: the five phase bad cases, four-state, SRAM gate, and
       the seed regression with its bad case
     - verification.rst
   * - ci3
     - ``e9d4567``
     - ``.ci/run`` on a clean checkout with an empty home, alone on the
       machine: 8 passed, 0 failed in 984 s (16.4 min); the function lane
       took 983 s, and placement, equivalence, the floorplan check and the
       two early sign-offs 116, 241, 12 and 289 s
     - this file
   * - S14, S15
     - ``6231449``, ``4c34bc2``
     - Whole sign-off of L11 at 1 GHz and at 900 MHz, each with
       ``--record``
     - this file, eco_l11.rst
   * - O4, I4
     - ``6231449``
     - Clock report, area report, scan shift and idle power on L11
     - this file

Layout L4 by stage
------------------

Setup is the worst slack at the slow corner in the ``func`` mode and hold the
worst at the fast corner, both as the flow measures them after each step
(placement with ideal clocks). Area is that of the standard cells and taps,
without the 19,225.9 um2 of macros. DRC is the count of markers that the
detailed router leaves; the kit's deck runs at sign-off. After the ECO the
worst setup path runs between two bits of the error counter (+79.3 ps), and
the worst one into an SRAM, a free-list bank, is 0.5 ps behind it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow (gcell edges)
     - Router DRC markers
     - Area (um2)
   * - Placement
     - -1.9
     - -1.9
     - ideal clocks
     - not routed
     - not routed
     - 8,342
   * - Clock tree, before repair
     - -34.3
     - -77.7
     - -36.4 *(estimate)*
     - not routed
     - not routed
     - 8,516
   * - Clock tree, repaired
     - +24.0 *(estimate)*
     - 0
     - +12.9
     - not routed
     - not routed
     - 9,001
   * - Global route
     - -65.2
     - -233.3 *(estimate)*
     - -14.2 *(estimate)*
     - 0
     - not routed
     - 9,001
   * - Route, repaired and detailed
     - +77.1
     - 0
     - +11.1
     - 0
     - 0
     - 9,167
   * - Finishing
     - +79.3
     - 0
     - +7.7 *(estimate)*
     - 0
     - 0
     - 9,167
   * - ECO
     - +79.3
     - 0
     - +8.3
     - 0
     - 0
     - 9,188

Sign-off
--------

Run S3, the whole sign-off of L4, gives SIGNOFF PASS with 28 checks passed
and 6 not applicable (signoff.rst). Run S2 on L3 had passed too, before the
idle-power check failed on L3, and run S1, on L2, failed the static drop on
``VDD`` at 3.32% *(estimate)* (ir_drop.rst). The worst setup and hold paths
of S3 start and end at flip-flops and ports, not at an SRAM, so its slack
figures are not estimates.

.. list-table:: Sign-off figures of run S3
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - Setup WNS and TNS, slow corner
     - +83.3 ps, 0
     - +5,586.7 ps, 0
   * - Hold WNS, fast corner
     - +8.7 ps
     - +8.7 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 2.30%, 1.94% *(estimate)*
     -
   * - DRC markers of the kit's deck, LVS shorts and opens
     - 0, 0 and 0
     -
   * - Workload power, typical corner
     - 88.6 mW *(estimate)*
     -

Every own check passes on L4 (``make own-checks``). The clock report gives
a skew of 51.8 ps and an insertion delay of 304.1 ps at the slow corner
(309.3 ps *(estimate)* at the slowest SRAM clock pin), the area report
6.47% *(estimate)* hold buffers and 0.13% SLVT cells, and the idle-power
check 11.8%.

Run S3 wrote runs/signoff.csv with ``--record``, and run S7 wrote it again
for layout L5.

Run R1 rebuilt everything with ``make signoff`` from a clean checkout of
commit ``ed6d63f``, in an empty build folder and with an empty home folder.
The layout came out as L4 (setup +79.3 ps and hold +8.3 ps after the ECO),
and the run ended::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    idle_power_check: PASS, idle is 11.84% of busy, at most 15.00% allowed
    own checks: all passed

Layout L5 by stage
------------------

Layout L5 carries the admission fix of review row R31 (commit ``70a55a8``).
Synthesis gives 50,195 cells, 412 more than for L4, and the flow holds the
frozen outline. The columns are those of the L4 table. At placement the
worst path is again ``fl_valid`` into the free-list level counter, and at
global route it runs from the bitmap's copy of a bank read to its
ownership flag. The worst paths of the stages with positive slack were not
kept, so only those two carry a statement about SRAMs: neither touches one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow (gcell edges)
     - Router DRC markers
     - Area (um2)
   * - Placement
     - -23.8
     - -25.1
     - ideal clocks
     - not routed
     - not routed
     - 8,381
   * - Clock tree, before repair
     - -44.9
     - -65.9
     - -44.1
     - not routed
     - not routed
     - 8,553
   * - Clock tree, repaired
     - +37.8
     - 0
     - +10.5
     - not routed
     - not routed
     - 9,047
   * - Global route
     - -144.7
     - -916.8
     - -16.7
     - 0
     - not routed
     - 9,047
   * - Route, repaired and detailed
     - +65.2
     - 0
     - +10.2
     - 0
     - 0
     - 9,241
   * - Finishing
     - +69.3
     - 0
     - +4.0
     - 0
     - 0
     - 9,241
   * - ECO
     - +69.3
     - 0
     - +9.1
     - 0
     - 0
     - 9,254

Sign-off of L5
--------------

Run S6, ``signoff run --release`` on L5 at commit ``0938bc0``, passed every
check but ``record``::

    FAIL  record       28 of 30 items passed, 0 s
      listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_log_drain_records_per_cycle, ...
      wire_length_um: 9.1791e+05, recorded as 8.9683e+05 (within 1.79e+04)
    SIGNOFF FAIL barwing_cow (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The five figures are the new ones of bench run ``log_drain``, and the wire
length moved with the new layout, 2.35% over the record of S3. Both follow
from the RTL change, so run S7, the whole sign-off of L5 with ``--record``,
wrote the record again. S7 gives SIGNOFF PASS, with every check item equal
to S6's. The worst setup and hold paths start and end at flip-flops and
ports, not at an SRAM.

.. list-table:: Sign-off figures of run S7
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - Setup WNS and TNS, slow corner
     - +73.5 ps, 0
     - +5,612.6 ps, 0
   * - Hold WNS, fast corner and slow corner
     - +8.8 ps, +32.2 ps
     - +8.8 ps, +32.2 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 2.30%, 1.94% *(estimate)*
     -
   * - DRC markers of the kit's deck, LVS shorts and opens
     - 0, 0 and 0
     -
   * - Workload power, typical corner
     - 88.6 mW *(estimate)*
     -

::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barwing_cow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passes on L5. The clock report gives a skew of 60.7 ps and
an insertion delay of 312.2 ps at the slow corner (306.0 ps *(estimate)* at
the slowest SRAM clock pin), the area report 6.89% *(estimate)* hold
buffers and 0.11% SLVT cells, and the idle-power check 11.0%.

Release 1.0 (runs H1 and R2)
----------------------------

Run H1 is ``make handoff`` and ``make handoff-bad`` on L5 in the working
build, at commit ``8fd3ee6``. Run R2 is release 1.0: a clean checkout of
commit ``8fd3ee6`` (tagged ``v1.0``), an empty build folder and an empty
home folder, ``make signoff`` and then ``make handoff``. ``make signoff``
built synthesis to GDS, ran the whole sign-off with ``--release`` and
every own check. The database, the DEF and the netlist came out byte for
byte as those of L5, and the GDS equal in every shape (only the stream's
dates differ). Both commands ended with exit status 0. The verdict lines::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    idle_power_check: PASS, idle is 11.00% of busy, at most 15.00% allowed
    own checks: all passed
    check: views PASS
    check: plain timing PASS

The plain timing session of the hand-off reads only the kit's Liberty, the
handed netlist, SPEF and generated constraints, one corner at a time, and
is held to the sign-off run of the same build within 2% of the period:

.. list-table:: Plain timing of the hand-off against sign-off (R2)
   :header-rows: 1

   * - Mode and corner
     - Worst setup, plain and sign-off (ps)
     - Worst hold, plain and sign-off (ps)
     - Tolerance (ps)
   * - ``func`` slow
     - 69.4 and 73.5
     - 33.2 and 32.2
     - 22.2
   * - ``func`` fast
     - 315.2 and 316.0
     - 9.3 and 8.8
     - 22.2
   * - ``shift`` slow
     - 5,608.9 and 5,612.6
     - 33.2 and 32.2
     - 200
   * - ``shift`` fast
     - 5,770.9 and 5,772.7
     - 9.3 and 8.8
     - 200

In ``shift`` the plain session clocks only 344 of the 10,613 rising-edge
registers, because OpenSTA passes no rising edge through the kit's clock
gate while its test enable is 1, so that comparison covers few paths. The
generated constraints equal the flow's to within 0.001 ps at every port
that is timed, in each mode at each corner. Run H1 on the same layout gave
the same figures, and ``handoff-bad`` caught its three bad inputs.

The hand-off manifest of R2::

    Barwing-COW hand-off views
    commit 8fd3ee64f5352cf6d251aebd36886d56b633b234
    layout 3b597783f2b15ca2328ae0152880387711756610dbb9656994bef879f5a20ff3  build/flow/7_eco.odb
    layout 7e5e388397f6f5b174dfb36ee965446dbc03b3cd56ff7e2ee0ac1025c07abbaf  build/flow/7_eco.def
    layout 222d6943898f4c22145cdbdf254d739605c798c06baaa611fa1b06bc68c467ee  build/flow/7_eco.v
    layout 22033ce2cc8b7b370fbed2c41540ba9d5a81ef0dcab00bd392793b5ca7897af1  build/flow/7_eco.gds
    
    22033ce2cc8b7b370fbed2c41540ba9d5a81ef0dcab00bd392793b5ca7897af1  barwing_cow.gds
    7a1baf0eeb265a9321dba17aec7eb311bd309869077d8305158b939e7685bb09  barwing_cow.lef
    222d6943898f4c22145cdbdf254d739605c798c06baaa611fa1b06bc68c467ee  barwing_cow.v
    96e8d66b424df7b410b8dc7c684e2aa58ff1b403d4c446edc7b3b7f53ad36fba  barwing_cow.spef
    7e4fe7b10a9b63d2b06c7cc021a5baf0922e9f4a43ac94b0a1aba3b92994c476  barwing_cow_func.sdc
    302db36c95ea350666f51d28ebfa1b99b269886f72351cb802fcda775d3ebc8b  barwing_cow_shift.sdc
    75153b6fb124cef69c2d8995ba95d5cca268939114e1ccb33d3666150a29ad4c  barwing_cow_clock.rpt
    6e26a4c99e77b1ab3902e684045fdea200650b1fed2d0f06ebdfb8c75fd01a0f  barwing_cow_func_slow.lib
    166ac23291564fb413aeb85bd81babc0009658d10cce20128bd88d75a79be3b3  barwing_cow_func_typical.lib
    2b6581768007d8938ca2d618807161c2e3e1056eb8c730f55414407733fe02ce  barwing_cow_func_fast.lib
    49b345a08c538502f3c4f716fb3dd5bb0fe919e885c6e88528cb4fd371d0369d  barwing_cow_shift_slow.lib
    7daadbfb4ac6f9efc2521bef13f53a55d5350c75376ba1e86549dc9a13267e29  barwing_cow_shift_fast.lib

Layout L7 by stage
------------------

Layouts L6 and L7 carry the third RTL change after freeze (commit
``cada931``, review row R32): every SRAM behind a clock gate of its own in
its wrapper, enabled by its chip enable. Synthesis gives 50,201 cells, six
more than for L5, and the flow holds the frozen outline. Run F1 passed the
function checks on that RTL first: lock, design, the twelve bench runs with
the wrappers' new assertion, coverage 99.7% of lines and 98.8% of branches,
and mutants 29 of 30 and 19 of 20, with the same two survivors as S7.

The tree stage detaches each SRAM's gate from the clock before the tree is
built, then hangs it on the net that drives the nearest register leaf
buffer and places it 2 um outside its SRAM's pin edge. Layout L6 sized the
gates to ``ICGx4_ASAP7_75t_L``. It routed clean with +60.6 ps of setup at
SS and +9.0 ps of hold at FF after the ECO, but the latest SRAM clock pin
came to 343.2 ps *(estimate)* at the slow corner (free-list bank 1), 6.8 ps
inside the 350 ps limit, against 306.0 ps for the leaf buffers of L5. The
gates' inputs arrive at 239 to 277 ps, where L5's leaf buffers took their
input, and the gate needs 62 to 66 ps to the pin, where a ``BUFx12`` leaf
buffer needed about 40. Later SRAM clocks also raised the hold-buffer share
from 6.89% to 8.08% *(estimate)*, since the SRAM inputs' hold checks grew.

Two remedies were judged at the tree stage, from L6's placement. Tree trial
T1 hung each gate one level higher, on the net above its leaf buffer's
driver: the latest SRAM pin came to 336.2 ps, 10.6 ps earlier than L6's
346.8 ps at the same stage, but the long branches to the gates slowed the
trunk, and the latest flip-flop went from 302.0 to 326.2 ps. Sizing the
gate to ``ICGx5_ASAP7_75t_SL`` at leaf depth gave 332.3 ps for the SRAMs
and left the flip-flops at 302.3 ps, for 16 SLVT cells, so layout L7 takes
that. A swap of the routed L6 to other gate cells in one timing session
gave the same order: ``ICGx4`` LVT 343.2 ps, SLVT 331.9 ps, ``ICGx5`` SLVT
329.1 ps, ``ICGx8DC`` SLVT 327.4 ps with a later gate input, and ``ICGx2``
SLVT 355.0 ps.

.. list-table:: Layout L7 by stage (flow figures, slow and fast corners)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow (gcell edges)
     - Router DRC markers
     - Area (um2)
   * - Placement
     - -7.9
     - -7.9
     - ideal clocks
     - not routed
     - not routed
     - 8,358
   * - Clock tree, before repair
     - -37.8
     - -75.6
     - -55.0
     - not routed
     - not routed
     - 8,532
   * - Clock tree, repaired
     - +28.7
     - 0
     - +11.9
     - not routed
     - not routed
     - 9,068
   * - Global route
     - -252.1
     - -2,166.9
     - -9.2
     - 0
     - not routed
     - 9,068
   * - Route, repaired and detailed
     - +50.9
     - 0
     - +10.8
     - 0
     - 0
     - 9,318
   * - Finishing
     - +50.8
     - 0
     - +6.7
     - 0
     - 0
     - 9,318
   * - ECO
     - +51.1
     - 0
     - +9.4
     - 0
     - 0
     - 9,333

At placement the worst path is again ``fl_valid`` into the free-list level
counter. At global route it runs from the register file's state to the
write data of bitmap bank 2 (the indirect access), through 588 ps of hold
buffers and a wire 6.3 times the distance; repair before detailed routing
closes it. After the ECO the worst setup path at SS runs from the free-list
level to a bitmap bank's address, through three hold buffers of the
bank's input *(estimate)*.

The clock report of L7 (``make clock-report``, files
build/flow/reports/clock_7_eco_CORNER.rpt and their ``_sram_paths`` beside
them) lists each SRAM with its gate. Excerpt at the slow corner, late
arrivals with the derates of the constraints and extracted wires
*(estimate)*::

    clk    10505 flip-flops  earliest  258.1 ps  u_scoreboard.job_head[0]$_SDFF_PP0_/CLK
    clk                      latest    307.0 ps  u_bitmap.g_buffer[3].row_q[2]$_SDFFE_PP0P_/CLK
    clk   skew   49.0 ps (limit 80)  insertion  307.0 ps (limit 350)

    SRAM                                                 gate                  gate in  SRAM in   setup    hold
    u_bitmap.g_bank[0].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      265.3    312.9   183.4   195.0
    u_bitmap.g_bank[1].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      265.7    313.1   205.8   195.5
    u_bitmap.g_bank[2].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      239.2    287.2   233.5   167.4
    u_bitmap.g_bank[3].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      239.0    287.5   188.5   154.7
    u_bitmap.g_bank[4].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      270.8    319.0   181.7   151.9
    u_bitmap.g_bank[5].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      280.3    330.8   209.5   147.7
    u_bitmap.g_bank[6].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      278.4    328.3   205.7   216.1
    u_bitmap.g_bank[7].u_bank.u_macro                    ICGx5_ASAP7_75t_SL      278.3    328.2   200.5   173.1
    u_copy_engine.u_staging.gen_bank[0].u_sram.u_macro   ICGx5_ASAP7_75t_SL      240.3    288.6   541.6   198.2
    u_copy_engine.u_staging.gen_bank[1].u_sram.u_macro   ICGx5_ASAP7_75t_SL      240.3    287.4   547.0   188.9
    u_copy_engine.u_staging.gen_bank[2].u_sram.u_macro   ICGx5_ASAP7_75t_SL      264.5    316.3   515.6   176.7
    u_copy_engine.u_staging.gen_bank[3].u_sram.u_macro   ICGx5_ASAP7_75t_SL      264.5    314.8   523.9   198.9
    u_free_list.g_bank[0].u_bank.u_macro                 ICGx5_ASAP7_75t_SL      280.7    330.6   380.7   148.4
    u_free_list.g_bank[1].u_bank.u_macro                 ICGx5_ASAP7_75t_SL      280.7    332.3   395.1   172.0
    u_lookup.u_table.u_macro                             ICGx5_ASAP7_75t_SL      267.3    317.2   512.9   365.8
    u_remap_log.u_memory.u_macro                         ICGx5_ASAP7_75t_SL      243.2    294.2   628.0   167.6

The gates' enables have at least +181.7 ps of setup slack at the slow
corner and +65.2 ps of hold slack at the fast corner, each against the
gate's own clock arrival. The latest SRAM clock pin is 332.3 ps at the slow
corner, 249.4 ps at the typical and 202.9 ps at the fast corner; the
earliest 287.2, 214.7 and 174.2 ps *(estimate)*. The worst paths, from the
same report:

* Setup into a gate's enable, slow corner: +181.7 ps, from the free-list
  level (``u_free_list.level[6]``) through the admission and bank-read
  logic to the enable of bitmap bank 4's gate, which arrives at 1,094.5 ps
  against the gate's clock at 270.8 ps in the next cycle. It is the same
  logic as the worst setup path of the block, which goes on through hold
  buffers to a bank's address.
* Hold into a gate's enable, fast corner: +65.2 ps, from the free list's
  write pointer to the enable of free-list bank 0's gate.
* Hold from an SRAM's output, fast corner: +169.5 ps, from bitmap bank 3
  to the register file's row buffer *(estimate)*. SRAMs are clocked later
  than the registers near them, so their outputs' hold is easy, and the
  hold work sits on their inputs instead.

Excerpts of those paths, from build/flow/reports/clock_7_eco_slow_sram_paths.rpt
and clock_7_eco_fast_sram_paths.rpt (late and early arrivals, ps)::

    Endpoint: u_bitmap.g_bank[4].u_bank.u_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
       1.2  274.9 ^ u_free_list.level[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      52.5 1091.8 ^ _088743_/Y (OR2x2_ASAP7_75t_L)
       2.7 1094.5 ^ u_bitmap.g_bank[4].u_bank.u_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
       5.1 1342.3 ^ u_bitmap.g_bank[4].u_bank.u_gate.u_icg/CLK (ICGx5_ASAP7_75t_SL)
     -35.0 1307.3   clock uncertainty
      10.9 1318.2   clock reconvergence pessimism
     -41.9 1276.2   library setup time
            181.7   slack (MET)

    Startpoint: u_bitmap.g_bank[3].u_bank.u_macro
    Endpoint: u_regs.row_data[417]$_DFF_P_
       3.8  149.5 ^ u_bitmap.g_bank[3].u_bank.u_macro/clk (fakeram_256x128)
     196.2  345.7 v u_bitmap.g_bank[3].u_bank.u_macro/rd_out[33] (fakeram_256x128)
       0.0  360.7 v u_regs.row_data[417]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       6.8  191.3   library hold time
            169.5   slack (MET)

Sign-off of L7
--------------

Run S8 is the whole sign-off of L7 with ``--record``, at commit
``1ca9d51``, which adds the goal ``macro_power_mw`` at most 60 mW to the
configuration. It gives SIGNOFF PASS and rewrote runs/signoff.csv::

    PASS  slack        42 of 42 items passed, 528 s
    PASS  power        4 of 4 items passed, 930 s
    PASS  ir           2 of 2 items passed, 1086 s
    PASS  clocks       16 of 16 items passed, 1453 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barwing_cow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals item reads ``macro_power_mw: 46.005 (at most 60)``; the outline
goals and the two throughput goals pass as in S7. Its worst setup path in
``func`` at the slow corner runs from ``u_free_list.level[6]`` to the
address of bitmap bank 6 (+60.8 ps *(estimate)*, since it ends at an SRAM),
and its worst hold path at the fast corner from ``apb_pwdata[2]`` to the
APB bridge (+8.8 ps). Sign-off's workload gives each SRAM's share of
clocked cycles (``scripts/sram_clock_share.py`` on the activity that its
power check annotated; the script fails on a file without the clock, as
``/dev/null`` shows)::

    u_bitmap.g_bank[0:7].u_bank.u_macro                 2.4% to 2.9% each
    u_copy_engine.u_staging.gen_bank[0:3].u_sram.u_macro  23.0% each
    u_free_list.g_bank[0].u_bank.u_macro                  8.6%
    u_free_list.g_bank[1].u_bank.u_macro                  8.5%
    u_lookup.u_table.u_macro                             26.1%
    u_remap_log.u_memory.u_macro                          0.0%
    mean 9.8% of cycles, 1.57 SRAMs clocked in an average cycle

The remap log's SRAM takes no clock in the workload, because its consumer
is always ready there and every record passes the memory by its bypass. The
staging buffers are clocked while copies run (6,144 beats in the workload,
each written once and read once, 3,072 accesses a bank), and the
generation table about once for each piece.

.. list-table:: Release 1.0 (L5, S7) against release 1.1 (L7, S8)
   :header-rows: 1

   * - Figure
     - L5 and S7
     - L7 and S8
   * - Setup WNS at SS, ``func`` and ``shift``
     - +73.5 ps, +5,612.6 ps
     - +60.8 ps *(estimate)*, +5,631.4 ps
   * - Hold WNS at FF and at SS (both modes)
     - +8.8 ps, +32.2 ps
     - +8.8 ps, +27.3 ps
   * - Flip-flop insertion, latest at SS (clock report)
     - 312.2 ps
     - 307.0 ps
   * - Flip-flop skew at SS, TT, FF (clock report)
     - 60.7, 49.5, 43.9 ps
     - 49.0, 45.2, 42.3 ps
   * - SRAM insertion at SS, TT, FF, earliest to latest (clock report)
     - 275.8 to 306.0, 205.9 to 234.6, 166.6 to 194.6 ps *(estimate)*
     - 287.2 to 332.3, 214.7 to 249.4, 174.2 to 202.9 ps *(estimate)*
   * - Mean ``clk`` arrival at the registers, SS (``clocks``)
     - 255.3 ps
     - 253.8 ps
   * - Workload power, all (``power_mw``)
     - 88.6 mW *(estimate)*
     - 53.4 mW *(estimate)*
   * - Macros (``macro_power_mw``, 40 mW of limits' adder included)
     - 80.96 mW *(estimate)*
     - 46.01 mW *(estimate)*
   * - Clock tree (``clock_power_mw``)
     - 2.17 mW
     - 1.99 mW
   * - Idle window: standard cells, SRAMs, block (idle-power check)
     - 1.59, 40.80, 42.39 mW *(estimate for the SRAMs)*
     - 1.36, 2.06, 3.42 mW *(estimate for the SRAMs)*
   * - Idle against busy standard-cell power
     - 11.0% (1.59 of 14.43 mW)
     - 9.63% (1.36 of 14.15 mW)
   * - Static drop, ``VDD`` and ``VSS``
     - 2.30%, 1.94% *(estimate)*
     - 1.21%, 1.02% *(estimate)*
   * - Hold buffers, share of standard-cell area (area report)
     - 6.89% *(estimate)*
     - 7.77% *(estimate)*
   * - SLVT cells (area report)
     - 0.11%
     - 0.41%
   * - Cells after synthesis; sign-off's count
     - 50,195; 50,179
     - 50,201; 50,185
   * - Wire length
     - 917.9 mm
     - 910.2 mm

The SRAMs' idle power is all leakage of their views (16 times 128.9 uW),
so it misses its 2 mW target by 0.062 mW and stands in tb/pending
(runs/idle_power.rst). The static drop fell by half with the macros'
clock power, and both rails are still worst at the remap log on the north
edge. The hold-buffer share rose because the SRAMs are now clocked up to
25 ps after the registers around them, which lengthens the hold checks on
their inputs; the SLVT share is the 16 gates and more setup repair.

Own checks and hand-off of L7 (runs O1 and H2)
----------------------------------------------

Run O1 ran ``make own-checks`` on L7 in the working build, and every check
passed: the floorplan check and its turned macro, the clock report at three
corners, the area report, ``backend-checks-bad`` (tight limits, and the
SRAM moved off its gate: ``clock_report: FAIL
u_lookup.u_table.u_macro is not behind a clock gate of its own`` and
``u_bitmap.g_bank[0].u_bank.u_gate.u_icg/ENA misses setup by 4816.6 ps``),
the scan shift through all 16 chains and its two bad inputs, the idle-power
check with the SRAM target OPEN as listed and its bad inputs, the
four-state run and its bad input, ``sram-gate-bad`` (the assertion fired at
730 ns in the generation table's wrapper), and run H2, the hand-off and its
bad inputs. The scan chains keep the lengths and polarities of L5.

The plain timing session of H2 against sign-off S8, tolerance 2% of the
period:

.. list-table:: Plain timing of the hand-off against sign-off (H2)
   :header-rows: 1

   * - Mode and corner
     - Worst setup, plain and sign-off (ps)
     - Worst hold, plain and sign-off (ps)
     - Tolerance (ps)
   * - ``func`` slow
     - 51.7 and 60.8
     - 28.8 and 27.3
     - 22.2
   * - ``func`` fast
     - 308.6 and 309.8
     - 9.5 and 8.8
     - 22.2
   * - ``shift`` slow
     - 5,627.8 and 5,631.4
     - 29.8 and 27.3
     - 200
   * - ``shift`` fast
     - 5,778.0 and 5,779.7
     - 9.5 and 8.8
     - 200

In ``func`` the plain session clocks all 10,613 rising-edge registers; in
``shift`` only 328, because OpenSTA passes no rising edge through the
kit's clock gate while its test enable is 1, which now holds for the SRAM
gates too. The generated constraints equal the flow's within 0.001 ps at
every timed port, in each mode at each corner. The views of each corner
were written in a session of their own, from constraints without driving
cells.

Release 1.1 (run R3)
--------------------

Run R3 is release 1.1: a clean checkout of commit ``a4cc746`` (tagged
``v1.1``), an empty build folder and an empty home folder, ``make signoff``
and then ``make handoff``, in 4,404 s in all. ``make signoff`` built
synthesis to GDS, ran the whole sign-off with ``--release`` and every own
check. The database, the DEF and the netlist came out byte for byte as
those of L7, and the GDS equal in every shape (a layout comparison in
KLayout; only the stream's dates differ). Both commands ended with exit
status 0. The verdict lines::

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

Its sign-off figures equal S8's (setup +60.8 ps, hold +8.8 ps, power
53.4 mW, ``macro_power_mw`` 46.0 mW), and its plain timing session gave the
figures of H2. The hand-off manifest of R3, whose clock report differs
from H2's only in the folder names that it prints::

    Barwing-COW hand-off views
    commit a4cc74615d0eb2d206fc1d462e4f1dee826548b5
    layout 0dafe26f367c82280fb210c8921c52ae34a7354e250a3312e123d314d2f87f6e  build/flow/7_eco.odb
    layout 8e843d88537daf8a6f920a5e3548fea7855eee80548fac7eee1b093a8b9ada67  build/flow/7_eco.def
    layout df3a21bcfcc42b06e1923231ac462155b5d0e1c5d411f2c932bd0689c49a2045  build/flow/7_eco.v
    layout 443f33e7360b3fe8f67533eeef33512d44079c7f0abcd9de662cfff181981198  build/flow/7_eco.gds
    
    443f33e7360b3fe8f67533eeef33512d44079c7f0abcd9de662cfff181981198  barwing_cow.gds
    7a1baf0eeb265a9321dba17aec7eb311bd309869077d8305158b939e7685bb09  barwing_cow.lef
    df3a21bcfcc42b06e1923231ac462155b5d0e1c5d411f2c932bd0689c49a2045  barwing_cow.v
    4b05b6e9bc906088d0816da841d19d68b2ff3007955380f08d58241e304cd48c  barwing_cow.spef
    311b3abdf09b85e7389f32a76bbb339e49600f783fde1c48787c8d48e392e35a  barwing_cow_func.sdc
    648e98d9eab416e197be34395d77eb33c2f946f42acff24f405dc197713479d0  barwing_cow_shift.sdc
    15c9fe7ff0f679914d11fb8c6b39c287bee10de4aa2b2128b79682baa991af7f  barwing_cow_clock.rpt
    f3241585cf1a8733ff7c2d09300d5b77ecbff49ca1fbb437ac0731e1cf2a9ee5  barwing_cow_func_slow.lib
    e41426acb3dfdaa635664231f99f5383b2dbf177f4bea90f1dd267e8f49f3694  barwing_cow_func_typical.lib
    7d4319d30fc3f4ad7b1d8b54baaf4aed165236c201e76985eedab0fd1f7c04b0  barwing_cow_func_fast.lib
    06416453d099e1a75d0b945b8949fac2151426638bbf3d190a7064ef78b5d61b  barwing_cow_shift_slow.lib
    4d8ff7161ae7e69387d7199e7b62a298fee28bb8016e17b258e0b5bd5902b9ff  barwing_cow_shift_fast.lib

Release 1.2 (run R4)
--------------------

Run R4 is release 1.2: a clean checkout of commit ``ba35a73`` (tagged
``v1.2``), an empty build folder and an empty home folder, ``make signoff``
and then ``make handoff``, in 4,943 s in all, while CI's run of the same
commit went on beside it for its first 14 minutes. ``make signoff`` built
L7 from release 1.1's files, synthesized the new RTL in the copy, ran the
ECO stage, the whole sign-off with ``--release`` and every own check. L7's
database came out byte for byte as before, and L8's database, DEF and
netlist byte for byte as those of S9's layout, with the GDS equal in every
shape (a layout comparison in KLayout; only the stream's dates differ).
Both commands ended with exit status 0. The verdict lines::

    PASS  frozen       7 of 7 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 1475 s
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

Its sign-off figures equal S9's (setup +52.7 ps, hold +8.8 ps, power
53.4 mW, ``macro_power_mw`` 46.0 mW, 30 cells added and 76 nets rerouted).
Its mutant check, with the bench's drain check that S9 did not have yet,
caught 29 of 30 and 19 of 20, with survivors 22 and 97, and the four-state
run, its bad case and the SRAM gate's bad case ran on release 1.2's RTL in
the copy. The plain timing session of its hand-off gave 44.2 ps of setup in
``func`` at the slow corner against sign-off's 52.7 ps. The abstract equals
release 1.1's. The hand-off manifest of R4::

    Barwing-COW hand-off views
    commit ba35a73349f8bedd632edd69e0534f34596dd668
    layout 8c83025f9cfa4bc5e5afa93d6cf902d2335b578f05954ecac9ee47c2d9bdaaf9  build/flow/8_function.odb
    layout 8b3b8b8dc8c415f168de2d469d66c5a0e5777a75613c5f1bba0bcb681e273113  build/flow/8_function.def
    layout af46ee1d38219cf256e7c3321a435ce695a449bf09c3c46501a4153bb3d04223  build/flow/8_function.v
    layout 37fc65418f28da6ff8f932b00b1bff7f08bb2caf89699dda7b897ed8a5755d99  build/flow/8_function.gds

    37fc65418f28da6ff8f932b00b1bff7f08bb2caf89699dda7b897ed8a5755d99  barwing_cow.gds
    7a1baf0eeb265a9321dba17aec7eb311bd309869077d8305158b939e7685bb09  barwing_cow.lef
    af46ee1d38219cf256e7c3321a435ce695a449bf09c3c46501a4153bb3d04223  barwing_cow.v
    8ec92e4b5aa07caf99768aade6762f5dceec1d50ae60b69cdbc83b5d6a18e496  barwing_cow.spef
    a774fdda7effc45d700ba96bc22f9a96c6eab8310d9b87887d3ca5ab9118bdb4  barwing_cow_func.sdc
    7eb8aab89db8af3eddf4aa3619a30807609cb928060821bc3500ae74b89b654a  barwing_cow_shift.sdc
    5255e1be4799cb19581e12fc9407c9b6fa2ca932f89062f5aac8053b7f7bd0ea  barwing_cow_clock.rpt
    67cc815c3ca007de05d272df502836af31a420ff7022590ca2b7ad0170fc3890  barwing_cow_func_slow.lib
    5b5024bf740673fba07954c5c2b0bc1fde74c2846d8b87ede9685f976abf882f  barwing_cow_func_typical.lib
    02829a7bf0b065a279e9053ccca327957109b2a035af92f783e7607624abc0d3  barwing_cow_func_fast.lib
    b596173024a5fa9dc99f5b30c0205b72ceac7f9f19c007385c2cf14e2863e6cd  barwing_cow_shift_slow.lib
    c7fac0b83007b4ea78518f9c464294d45a20b55f800bb5f29c048446df53eda0  barwing_cow_shift_fast.lib

Release 2.0 (run R5)
--------------------

Run R5 is release 2.0: a clean checkout of commit ``d9dd647``, an empty
build folder and an empty home folder, ``make signoff`` and then ``make
handoff``, in 6,684 s in all, while CI's run of commit ``ad520a9`` (which
changes only documents after it) went on beside it for its first 16
minutes. ``make signoff`` built L10 from the RTL, ran the whole sign-off
with ``--release`` under the 1 GHz configuration and then under the 900
MHz one, and every own check. L10's database, DEF and netlist came out byte
for byte as those of S12's layout, and its GDS equal in every shape (a
layout comparison in KLayout; the stream's checksum differs). The flow's
stage figures were those of L10 (runs/speed_grade.rst). Both commands
ended with exit status 0. The verdict lines::

    PASS  slack        42 of 42 items passed, 536 s
    PASS  bench        16 of 16 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS barwing_cow_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 442 s
    PASS  slack        42 of 42 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bridge-clock-ratios: 12 passed, 0 failed
    idle_power_check: PASS, idle is 11.31% of busy, at most 15.00% allowed
    idle_power_check: OPEN, SRAM idle power is 2.062 mW, at most 2.000 mW allowed; listed as idle_power_sram_mw: ...
    idle_power_check: PASS, block idle power is 3.933 mW, at most 4.000 mW allowed
    own checks: all passed
    check: views PASS
    check: plain timing PASS

Its sign-off figures equal S12's and S13's: setup +36.1 ps at 1.000 ns
and +147.1 ps at 1.111 ns, hold +10.2 ps *(estimate)*, power 54.851 and
53.969 mW *(estimate)*, 50,476 cells, wire 901.2 mm, 29 of 30 mutants
caught with survivors 22 and 97. The abstract's checksum equals release
1.2's. The hand-off manifest of R5::

    Barwing-COW hand-off views
    commit d9dd6477ed7fa8e0e14a9b19d14adf059de83047
    layout 32ed64a6b7ce083c5b5103b3cd733bf7c920bf6b6b094b0b00941b8a3b71ad10  build/flow/7_eco.odb
    layout a36f8e8f9b28500fed73a0bcc5285ff80c94c4214b54ce3930ad2c959275bd1f  build/flow/7_eco.def
    layout 89c2b676fd189fc72fed550465c5a87233b151a9b2da7eb35d5361fcd35000ef  build/flow/7_eco.v
    layout 4e25157c38259ac0b94b15dfb96ea59ad95d603e5de09bd58cc3c4e6d6ac342d  build/flow/7_eco.gds

    4e25157c38259ac0b94b15dfb96ea59ad95d603e5de09bd58cc3c4e6d6ac342d  barwing_cow.gds
    7a1baf0eeb265a9321dba17aec7eb311bd309869077d8305158b939e7685bb09  barwing_cow.lef
    89c2b676fd189fc72fed550465c5a87233b151a9b2da7eb35d5361fcd35000ef  barwing_cow.v
    caf6b41bcafb8e7185a0138a7d5eed4b068fe43284baa852ea501f3e697e1478  barwing_cow.spef
    20bcbd1f93d591097bd3dbebc912093a96979cd90e64ca8ad9b413f795b51477  barwing_cow_func.sdc
    5dd53f17d5b37c8887b574eaf6a2ab5e454724175b9808af464971e9e11b19d3  barwing_cow_shift.sdc
    e125f2a1784d6e6daccd58d63d3293f430f7435cde31bbd4653ce448183259d1  barwing_cow_clock.rpt
    2cee094668aa3cecd5549b8afd8f1c199dc7754603039a11b2ab7d699019e96e  barwing_cow_func_slow.lib
    5454b321a0e09a097b94ec4f342ee416e2e6d593800cc259fd8db5d805d8c95f  barwing_cow_func_typical.lib
    76cf51c7c0d7e92088d633916166c86bf9858477bf95b3b7e89e4e1432f6511f  barwing_cow_func_fast.lib
    9781293502bc2b22f040a50cde77fe7647c1bdb5c653b0869f4d94c189e6523d  barwing_cow_shift_slow.lib
    ea0340d3a610b45e453ea740ab723799067e4647e090dca7eba88ffdb2763e30  barwing_cow_shift_fast.lib

Release 2.1 (run R6, not complete)
----------------------------------

Run R6 checked commit ``5a07107`` out clean into an empty build folder,
with an empty home folder, and ran ``make signoff``, to be followed by
``make handoff``. It started at 02:24 and rebuilt L10 and L11 in about 9
minutes. Both whole sign-offs under the release bars passed::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS barwing_cow_eco_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS barwing_cow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its own checks had passed check-floorplan, clock-report, area-report,
scan-shift, idle-power (11.31%, SRAM 2.062 mW OPEN as listed, block
3.933 mW) and their bad cases, and were at ``handoff``, when the session
that ran it ended at 04:45. The checks of the RTL copy (bench-fourstate,
sram-gate-bad, bridge-clock-ratios, bench-seeds and the five phase checks)
and ``make handoff`` had not run in R6, so R6 is not a passing release run
and release 2.1 is not tagged. A second ``make own-checks`` in the same
checkout, started beside R6's 900 MHz sign-off, was also at ``handoff``
then. The seed regression passed on the copy outside R6 (run Q4), and the five
phase checks were seen to catch their patches on L10's RTL only; on the
release 2.1 copy they have not been run.
