Static IR drop (runs S1, E3 to E6)
==================================

The first whole sign-off (run S1, on layout L2) failed only the static IR
drop on ``VDD``::

    FAIL  ir           1 of 2 items passed, 1117 s
            fail drop/VDD: 3.3179 % (at most 3), 23.2 mV at u_remap_log.u_memory.u_macro (182.456, 174.96)

A map of the cells' supply voltages from the same run showed the drop
gathered in one region, the north-middle of the die from about x = 140 to
190 um and y = 140 um to the edge, at 13 to 23 mV *(estimate)*, while the
rest of the die stayed under 10 mV. Three SRAMs stand there close together,
the two free-list banks and the remap log, each taken at 2.5 mW, with the
free list and log logic between them. Each macro is fed from its M5 straps
into the M6 straps that cross it, and the M6 straps reach M8 only where an
M7 strap crosses them, every 21.6 um. The highest ``VDD`` M6 strap also lies
9.9 um below the north edge, across the upper half of the remap log.

Four changes to the grid were tried on layout L2's flow, each a whole
layout from placement, and judged by sign-off's ``grid`` and ``ir`` checks
(run with ``--only``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Drop VDD *(estimate)*
     - Drop VSS *(estimate)*
     - Setup WNS SS, ECO
     - Hold WNS FF, ECO
     - Clock skew SS
     - Router
   * - S1 (L2)
     - none
     - 3.32%
     - 2.79%
     - +86.1 ps
     - +8.1 ps
     - 58.0 ps
     - clean
   * - E3
     - M6 pitch 10.8 to 5.4 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - 744 violations, 312 shorts at extraction
   * - E4
     - M6 straps moved 5.4 um north
     - 2.56%
     - 2.99%
     - +81.6 ps
     - +7.8 ps
     - not measured
     - clean
   * - E5
     - M7 pitch 21.6 to 10.8 um
     - 2.32%
     - 1.96%
     - +79.9 ps
     - +7.4 ps
     - 48.6 ps
     - clean
   * - E6
     - E4 and E5 together
     - 1.84%
     - 2.04%
     - +82.3 ps
     - +8.2 ps
     - 70.3 ps
     - clean

Doubling the M6 straps (E3) took too many M6 tracks and vias from the
router. Moving them (E4) helped ``VDD`` but left ``VSS`` at 2.99%. E5 and E6
both leave a third of the budget. E5 is the smaller change, and its clock
tree, whose trunk shares M6 and M7 with the straps, kept 31 ps of the 80 ps
skew limit against 10 ps in E6, so the flow takes E5's grid. In E5 the worst
point is still the remap log (16.2 mV on ``VDD`` and 13.7 mV on ``VSS``
*(estimate)*), and hold buffers grew from 6.18% to 6.87% *(estimate)* of the
standard-cell area.
