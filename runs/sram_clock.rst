SRAM clock pins on the register tree (run E2)
=============================================

The clock-tree stage takes the 16 SRAM clock pins off the clock net before
the tree is built and then hangs each of them on a leaf buffer of its own,
driven from the net of the nearest register leaf. Run E2 is the layout of
commit ``d7d8948`` with the SRAM pins left on the net, so that the tree
builder places them itself.

In E2 the tree builder also put the SRAMs on register leaves, but on shared
ones, and their arrival times spread from 253 to 291 ps *(estimate)* at the
slow corner, against 265 to 319 ps *(estimate)* in L2. Timing and hold came
out worse, and global routing needed more rounds.

.. list-table::
   :header-rows: 1

   * - Figure, at the finishing stage
     - E2, SRAMs placed by the tree builder
     - L2, SRAMs on leaves of their own
   * - Setup WNS, slow corner
     - +30.4 ps *(estimate)*
     - +85.6 ps
   * - Hold WNS, fast corner
     - +6.6 ps
     - +7.5 ps
   * - Hold buffers
     - 9,548 cells, 6.71% of standard-cell area *(estimate)*
     - 8,616 cells, 6.18% (after the ECO) *(estimate)*
   * - Skew and insertion, slow corner
     - 55.5 ps, 307.9 ps
     - 58.0 ps, 309.5 ps (after the ECO)
   * - Route stage
     - 124 s
     - 68 s

E2's worst setup path at the finishing stage runs from the generation
table's read data, with its clock pin reached at 290.3 ps *(estimate)*, to
the edge-2 registers of the lookup (+30.4 ps *(estimate)*). The route stage
of E2 also repaired more after global routing, where setup fell to -131.4 ps
against -94.5 ps in L2. The L2 figures at the ECO stage come from the clock
and area reports of the ECO layout.
