Runs
====

Each run below was made on 2026-12-22 from the commit given, with the thread
counts that the Makefile pins. A run with a short record has its cause, fix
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
     - README.rst, section Open items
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
     - README.rst, section Open items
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
