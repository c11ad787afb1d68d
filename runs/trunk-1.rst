trunk-1: the clock trunk routed first, against the tree's estimate
==================================================================

The engine's tree is balanced after the tree stage on estimated wires, and
the trunk that feeds every branch is routed later with the signals. In
tile-budgets-2 the router took ``clk_trunk_1`` over the tiles on M7, the
trunk came 13 ps later by its third buffer than the tree was balanced on,
and the top's registers missed the insertion limit. Nothing in the flow
compared the routed trunk with the estimate.

The tree stage now writes the trunk's late arrival at each column's tile
driver at SS (``4_cts_trunk.txt``), and the routed stage reads the same
arrivals on its extraction before it changes anything. In release 2.0's
layout (the clean build of 713fb7b) the routed taps came 27.3 ps after
the estimate, all four alike::

   estimate  313.1 308.1 309.8 309.7 ps
   routed    340.4 335.0 336.8 337.7 ps (6_final.spef)

The trunk nets (``clk_trunk_*``, ``clk_west_*``, ``clk_east_*``,
``clk_tap_*``, 12 nets) were then routed ahead of the signals, each held
to the span of its pins and 10% more, in these variants. The layouts are
those of tile-budgets-3 unless named.

.. list-table::
   :header-rows: 1

   * - layers, rule
     - taps after the estimate
     - what the routed trunk showed
   * - M5 and M6, default rule
     - +79.7 to +90.5 ps
     - M5 steps of 11 to 25 um with four times the release's vias;
       ``clk_trunk_2`` 25.8 fF and 2,331 ohm against 21.2 fF and 1,967 ohm
   * - M6 and M7, default rule
     - +76.6 to +81.9 ps
     - ``clk_trunk_2`` 28.9 fF, 18.7 fF of it coupling to the signals
       that the router packed beside it
   * - M6 and M7, twice the width and spacing
     - +49.5 to +57.8 ps
     - up to 37 um of M7 steps and 94 vias on ``clk_trunk_2``
   * - M6 alone, twice the width and spacing
     - +13.5 to +17.6, +14.4 to +19.7, +6.7 to +11.7 ps (layouts a, b, c)
     - straight along the spine, via stacks into the buffers
   * - the same on release 2.0's placement (a copy of its tree stage)
     - +1.7 to +4.4 ps, 2.6 ps apart
     - routed hold stage as in the release (49 cells, setup +4.8 ps and
       hold +7.0 ps in the flow), GDS written

The last setting is the release flow's. The routed stage stops where a tap
comes more than 25 ps after the estimate, which release 2.0's trunk,
routed with the signals, exceeds, or where the four taps' shifts differ by
more than 8 ps. A detour as long as tile-budgets-2's (13 ps by the third
buffer) on top of the 2 to 20 ps seen here would not always exceed the
bound, so the insertion check stays the judge of the tree.

The detailed router reports that 11 of the 12 nets leave their layer or
their length bound somewhere (DRT-9860), and writes wide M6 wires at the
least width and without the rule's spacing as tapers, where the cuts under
them would have to be as wide as the metal (DRT-9973). How much of each
net keeps twice the width was not measured. No check reads
how much of each trunk net stays on M6; the comparison at the taps is the
figure that the stage judges. The release build gives the insertion and
skew at sign-off (release-5).
Not run on the copy of the release placement: sign-off and the own checks.
