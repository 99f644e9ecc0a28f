Placement of the frozen RTL (run P1)
====================================

Run P1 synthesizes the frozen RTL (commit ``3d0500f``) and places it with
the flow of commit ``d7d8948``, with scan flip-flops, clock gates, 5% OCV and
the clock uncertainty in, and ideal clocks. The target was a worst setup
slack no worse than -55 ps (5% of 1.111 ns) at the slow corner.

::

    [INFO GPL-1019] Final overflow: 0.0998
    checks: every endpoint is constrained
    worst slack max -2.864
    tns max -2.864
    Design area 27567 um^2 54% utilization.

The one failing path is the free-list level, which counts ``fl_valid``
through a ripple adder of nine full adders after the 450 ps input budget:

::

    450.000 v input external delay
    459.129 v fl_valid (in)
    ...
    966.486 v _066959_/SN (FAx1_ASAP7_75t_L)
   1050.079 ^ u_free_list.level[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
     -2.864   slack (VIOLATED)

P0 placed the RTL before the last two fixes of the scoreboard and the
wait queue, which added 197 cells. P1 is within the target, and the
clock-tree stage clears it: once the input
budget follows the tree's mean arrival, setup at the slow corner is +31.8 ps
after the tree and +86.1 ps after the ECO (run L2). It is listed among the
weaknesses in the README, because it is the only input path whose logic
depth follows the width of a counter.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Scoreboard depth
     - Cells
     - Setup WNS, slow corner
     - TNS
   * - P0
     - ``3cb17bb``
     - 29
     - 49,822
     - +42 ps, as that commit records
     - 0
   * - P1
     - ``3d0500f`` (RTL), ``d7d8948`` (flow)
     - 29
     - 50,019
     - -2.9 ps
     - -2.9 ps
