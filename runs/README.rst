Runs
====

Each run below was made on 2026-12-22 from the commit given, with the thread
counts that the Makefile pins. A run with a short record has its cause, fix
and figures in the file named beside it.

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
     - Layout with M7 straps at 10.8 um; the signed-off database
     - this file
   * - S2
     - ``fd9b98c``
     - Whole sign-off of L3, with ``--record``
     - signoff.rst

Layout L3 by stage
------------------

Setup is the worst slack at the slow corner in the ``func`` mode and hold the
worst at the fast corner, both as the flow measures them after each step
(placement with ideal clocks). Area is that of the standard cells and taps,
without the 19,225.9 um2 of macros. DRC is the count of markers that the
detailed router leaves; the kit's deck runs at sign-off.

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
     - -5.4
     - -5.4
     - ideal clocks
     - not routed
     - not routed
     - 8,340
   * - Clock tree, before repair
     - -46.0
     - -70.2
     - -38.5
     - not routed
     - not routed
     - 8,513
   * - Clock tree, repaired
     - +33.0
     - 0
     - +12.5
     - not routed
     - not routed
     - 9,019
   * - Global route
     - -181.4
     - -5,214.5
     - -8.4
     - 0
     - not routed
     - 9,019
   * - Route, repaired and detailed
     - +64.1
     - 0
     - +10.4
     - 0
     - 0
     - 9,193
   * - Finishing
     - +80.1
     - 0
     - +5.2
     - 0
     - 0
     - 9,193
   * - ECO
     - +79.9
     - 0
     - +7.4
     - 0
     - 0
     - 9,209

Sign-off
--------

Run S2, the whole sign-off of L3, gives SIGNOFF PASS with 28 checks passed
and 6 not applicable (signoff.rst). Run S1, on L2, failed the static drop
on ``VDD`` at 3.32% (ir_drop.rst).

.. list-table:: Sign-off figures of run S2
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - Setup WNS and TNS, slow corner
     - +83.7 ps, 0
     - +5,589.6 ps, 0
   * - Hold WNS, fast corner
     - +9.3 ps
     - +9.3 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 2.32%, 1.96%
     -
   * - DRC markers of the kit's deck, LVS shorts and opens
     - 0, 0 and 0
     -
   * - Workload power, typical corner
     - 91.08 mW
     -

The project's own checks on L3 are listed in the README under Own checks.
The clock report gives a skew of 48.6 ps and an insertion delay of
297.2 ps at the slow corner (299.5 ps at the slowest SRAM clock pin), and
the area report 6.87% hold buffers and 0.31% SLVT cells. The idle-power
check fails at 32.6% (signoff/pending).

runs/signoff.csv holds the figures that ``signoff run --record`` wrote in
run S2; later runs are held within 2% of them.
