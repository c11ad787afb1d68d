tile-budgets-3: the budget flow with its corrections, three layouts
===================================================================

This run takes up tile-budgets-2 with the corrections that its review
listed, and with the tile's figures of this release (``out_valid`` at
420 ps, outputs held 30 ps past the reference edge). Each layout was
built from copies of the release 2.0 build's tile and engine synthesis,
the engine from its floorplan. Commit cc6b85c holds the scripts as the
last layout (c) was built; a and b differ from it only in the settings
that the table names, and b's routed hold stage was run again with its
bound of new cells at 400 as cc6b85c sets it. Layout d's one change, the
fast view's generator leaving the inputs with the tile's own hold arcs,
was made after that commit and not committed, so d does not rebuild from
the history. 911ef00 takes the flow out again.

What the flow did
-----------------

- The slow budget view of tile-budgets-2, with the reference latency that
  the tile's own views session finds (``u_fetch.queue[27][21]`` at 173.7 ps
  late and 147.7 ps early at a sharp edge), the output arcs written 5%
  shorter so that the engine's derate counts once, and 26 ps added to each
  output arc for the tile's BUFx2 pin buffer, which the budget check counts
  on the top's side.
- A fast view with the minimum budgets in the inputs' hold arcs (0 ps) and
  the outputs' arcs, read by the hold stage after the tree and the routed
  hold stage.
- The facing registers moved beside their pins as in tile-budgets-2, and
  kept inside their own column's boundaries, the ones that the tree uses to
  give a register its branch (a shared ``engine::column_of``).
- A session after the routed hold stage that sizes the boundary paths on
  the routed extraction against the slow view, with no new cell.
- The clock trunk routed first on M6 at twice the width and spacing
  (trunk-1).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - settings
     - second placement
     - tree stage
     - routed
   * - a
     - ``out_valid`` aimed at 400 ps, output hold 0 ps
     - 390.7 mm of half-perimeter wire (317.7 to 320.6 in b and the
       others, 299.1 in the release); the merge tree spread, with
       ``u_merge.g_node[6]`` 214 ps short at the first report
     - 1,252 hold cells; global route 4,656 tracks over (535 in the
       release), 719 mm of wire against 452
     - stopped: 301 cells in the routed hold stage (bound 200), 163 nets
       over a slew limit, and -298.5 ps at the core reset synchronizer
       from ``u_pll_control.hold`` through 37 BUFx2 that had detoured
   * - b
     - ``out_valid`` aimed at 270 ps, output hold 0 ps
     - 317.7 mm
     - 1,457 hold cells; 859 tracks over
     - routed hold met (+5.2 ps setup, +7.3 ps hold in the flow) with its
       bound raised to 400 cells; the budget session then found 215 tile
       inputs over the slow view, worst ``u_tile_6/ld_data[52]`` 301.6 ps
       short, and its sizing left 2,132 router markers
   * - c
     - ``out_valid`` aimed at 270 ps, output hold 30 ps
     - 317.9 mm
     - 1,260 hold cells
     - routed hold before repair: -132.6 ps at ``u_merge.g_node[3]``,
       -124.0 ps at the core reset synchronizer in shift, 120 nets over a
       slew limit; stopped during the repair, to free the machine for d
   * - d
     - as c, with the inputs' own hold arcs in the fast view
     - 317.9 mm
     - 1,245 hold cells
     - routed hold before repair: -124.5 ps at ``u_merge.g_node[3]``, 111
       nets over a slew limit; the repair added 206 cells and was stopped
       when the release build needed the machine

Layout a and a copy of it without the column boundaries (the merge tree
did not spread there, 320.6 mm, but its detailed route had not converged
after 25 minutes and was stopped) set the later ones apart: with the view
at 400 ps for ``out_valid`` nothing held the merge queue's entries near
their merge nodes once the facing registers were fixed beside their pins.

The budget check on the tree stage's estimate of layout a passed every pin
but ``out_valid`` (277.5 to 292.0 ps, all under 420 ps). Inputs read at
most 208.2 ps and outputs 247.4 ps. The routed layouts lost that: the
estimate after the tree does not see the detours that the spine's
congestion gives the routed wires, and every layout had 100 to 160 nets
over a slew limit on its routed extraction.

The minimum view added 140 to 350 hold cells at the tree (1,109 in the
release). With a minimum output figure of 0 ps layout b came to 1,457,
over the engine's bound of 1,300, which is why the tile now holds its
outputs 30 ps. Layout d kept the inputs' own hold arcs and came to 1,245,
so the inputs' minimum budget was not what added them, and the inputs of
layout b that were over the slow view after routing have another cause,
not traced. No layout was taken to the hold cell report.

Why none was kept
-----------------

No layout reached a routed database that meets timing in the flow and
passes the budgets, in the time of this release. In every one the merge
tree's paths (``u_merge.g_node[3]``, 124 to 133 ps short on routed wires)
and the reset fan-out across the spine failed first, once the merge
queue's entries stood beside their tile pins. The release flow stays
bba586d's, with the trunk routed first (trunk-1), and the ``tile_budgets``
row stays in ``signoff/pending`` with the release build's figures. The
causes that a further try would take up are the routed detours in the
spine once the facing registers stand beside their pins (global route
overflow from 535 to 859 and more, and the reset fan-out and merge tree
paths that cross the spine), and the minimum view's hold cells.

Not run: sign-off on any of these layouts, the own checks on the routed
ones, and the hand-off.
