Routing capacity (run E1)
=========================

The global router of the platform holds back a quarter of every routing
layer for the detailed router. With that reserve, run E1 could not route the
block without overflow, although the die as a whole uses under a fifth of
its tracks.

Run E1 is the layout of commit ``d7d8948`` with a layer adjustment of 0.25
on M2 to M7 in the routing stage, in place of 0. The route stage stops on
overflow, so E1 ended there::

    M6              902972        325918           36.09%             2 /  0 / 1849
    Total          6072311       1630009           26.84%             7 /  3 / 2375
    route: 2086 overflowing gcell edges in build/flow/reports/6_route_congestion.rpt

Most of the overflow lay on M6, the upper horizontal layer, which carries the
long east-west nets between the bitmap array and the east band and also
holds the clock trunk. Run L2, with every track given to the global router,
has none::

    M6             1340098        319393           23.83%             0 /  0 /  0
    Total          8457123       1585445           18.75%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustment
     - Overflowing gcell edges
     - Router violations
   * - E1
     - 0.25
     - 2,086
     - not routed
   * - L2
     - 0
     - 0
     - 0

The detailed router closes L2 with no violations, so the reserve was not
needed. The global router's own estimate still rates 14.6% of the die above
what detailed routing can fill, so a denser design may need the reserve back
on M6.
