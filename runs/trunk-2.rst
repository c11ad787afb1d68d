trunk-2: the routed taps against the skew budget
=================================================

The first layout of release 2.4 (a clean build of afc6bf3) stopped in the
routed stage on the trunk comparison::

   engine trunk: routed against balanced at the taps, column 0 304.4 ps (-10.1),
   column 1 301.3 ps (-9.8), column 2 312.3 ps (+0.0), column 3 307.6 ps (-4.5);
   shifts 10.1 ps apart
   [ERROR FLW-0833] engine trunk: the taps' shifts differ by 10.1 ps, over 8.0 ps

The tree had balanced the four taps to 311.1 to 314.5 ps on estimated
wires. The arrivals at every trunk buffer were read at SS on the tree
stage's estimate and on the routed stage's extraction of the same layout.
The common trunk came 3 to 5 ps early, alike for all columns. Behind the
split, the branch to columns 0 and 1 gained another 5 ps over its three
stages, while column 2's tap net came 1.9 ps later than its estimate:

.. list-table::
   :header-rows: 1

   * - net
     - length
     - resistance
     - wire delay, estimate
     - wire delay, routed
   * - ``clk_east_1`` (to columns 0 and 1)
     - 81.0 um
     - 1,217 ohm
     - 11.9 ps
     - 10.4 ps
   * - ``clk_west_1`` (to columns 2 and 3)
     - 90.7 um
     - 1,443 ohm
     - 12.2 ps
     - 13.5 ps
   * - ``clk_tap_1_0``
     - 89.5 um
     - 1,361 ohm
     - 10.0 ps
     - 10.5 ps
   * - ``clk_tap_2_0``
     - 88.4 um
     - 1,495 ohm
     - 9.7 ps
     - 11.6 ps
   * - ``clk_tap_3_0``
     - 82.6 um
     - 1,190 ohm
     - 9.9 ps
     - 8.9 ps

The routed M6 nets read 14.4 to 16.9 ohm/um with their vias and tapers,
where the estimate prices every net alike, and the buffers of the branch to
columns 0 and 1 drove less than estimated (about 1.5 ps faster a stage).
No net left its layer or detoured. The taps ended 11.0 ps apart.

The plan's skew budget allows 15 ps between taps. The bound of 8 ps on the
spread of the shifts came from trunk-1, where four layouts spread 2.6 to
5 ps, and stood for that budget less the estimate's own spread. The routed
stage now judges what the budget names, the routed taps' spread, against
15 ps, and keeps the 25 ps bound on the shift itself. The insertion and
skew checks at sign-off stay the judges of the tree.

Not tried: balancing the taps again on the routed trunk, which would move
clock cells and wires of a routed layout.
