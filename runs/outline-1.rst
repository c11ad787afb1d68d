outline-1: every level's GDS inside its outline
===============================================

In the release 1.1 build (59d45b0) both levels' GDS reached past their
outline at the south and north edges, by up to 22 nm in the tile and 23 nm
in the engine. A die that abuts either block would see spacing and short
errors along those edges. The cause is the rows on the die edge. The tile's
core was its die, and the engine's strips had rows from the south to the
north edge. A row's M1 and M2 rails are centred on the row's edge, so half a
rail (9 nm) lies outside it, and so do the V1 arrays on the rails, the via
stacks from M2 up to the M5 straps with their M3 and M4 pads, and the M5
straps that pdngen stretched over those vias. The cells of the edge rows
(taps and fill) also draw gate, gate cut, LIG and V0 shapes up to 22 nm past
their boundary. No density fill runs in either flow, so the M3 shapes past
the edge are the pads of those via stacks.

The fix keeps every shape of a level inside its die:

- Tile: the core stops one row (0.27 um) short of the south and north
  edges, 389 rows in place of 391. The memories are placed on the database
  from the die origin, not the core's, where the M4 tracks start, so the
  banks and nonzero stores still stand on the south edge and every M4 pin
  stays on a track. ``place_macro`` refused this (MPL-0034, a memory outside
  the core), which is why the placement writes the database directly. The
  M6 straps take their offset from the die edge (2.0 um), so they, the
  corridors and the engine's M8 over them are where they were. pdngen's
  straps end at the inset core and need no trimming.
- Engine: the die cannot grow and the tiles stand flush with the die edges,
  so the core stays the die. The macro step removes the four strip rows on
  the south and north edges (``engine macros: 4 rows on the south and north
  die edges removed``). The straps from M5 up were already cut back to the
  die by ``grid_done.tcl``.
- ``make check-floorplan-tile`` now fails on a memory signal pin that holds
  no track of its layer, and ``check-floorplan-bad-tile`` moves a bank half
  an M4 pitch north and must see ``FAIL tracks: 1304 of 1512 memory signal
  pins on a track of their layer``.
- ``make check-outline`` reads each level's final GDS and the DIEAREA of its
  DEF and fails on any shape past it, printing layer, edge, count and the
  largest overhang. ``check-outline-bad`` pushes the highest shape of the
  tile's GDS 1 nm past the north edge and must see exactly that shape.

Before and after
----------------

Shapes past the die in the release 1.1 GDS, by layer and edge, with the
largest overhang in nm. The engine's figures hold for its 1.0 layout
(``base``) and its ECO'd layout (``eco``) alike, and include the merged
tiles. M1 and M2 also have two pin shapes each (datatype 251) 9 nm past the
tile's north edge.

.. list-table::
   :header-rows: 1

   * - layer
     - tile south
     - tile north
     - engine south
     - engine north
   * - gate (7/0)
     - 1,382, 5
     - 2,474, 6
     - 14,180, 5
     - 14,180, 5
   * - gate cut (10/0)
     - 74, 22
     - 164, 22
     - 756, 22
     - 756, 22
   * - LIG (16/0)
     - 74, 8
     - 164, 8
     - 756, 8
     - 756, 8
   * - V0 (18/0)
     - 1,308, 9
     - 2,310, 9
     - 13,424, 9
     - 13,424, 9
   * - M1 (19/0)
     - 82, 9
     - 172, 9
     - 792, 9
     - 792, 9
   * - M2 (20/0)
     - 22, 9
     - 34, 9
     - 101, 9
     - 101, 9
   * - V1 (21/0)
     - 2,073, 9
     - 3,710, 9
     - 10,634, 9
     - 10,634, 9
   * - V2 (25/0)
     - 84, 9
     - 156, 9
     - 363, 9
     - 363, 9
   * - M3 (30/0)
     - 42, 17
     - 78, 17
     - 195, 17
     - 195, 17
   * - V3 (35/0)
     - 56, 12
     - 104, 12
     - 242, 12
     - 242, 12
   * - M4 (40/0)
     - 28, 12
     - 52, 12
     - 130, 12
     - 130, 12
   * - V4 (45/0)
     - 14, 12
     - 26, 12
     - 74, 12
     - 74, 12
   * - M5 (50/0)
     - 28, 12
     - 52, 12
     - 121, 23
     - 121, 23
   * - all
     - 14,767 shapes, up to 22 nm
     -
     - 83,536 shapes, up to 23 nm
     -

No shape reached past the west or east edges. On this branch's build
(outline-1, tile-signoff-8) the check reads::

   PASS outline spmspv_tile: no shape past the die
   PASS outline spmspv_engine: no shape past the die

and on release 1.1's GDS (``TILE_RESULTS`` and ``ENGINE_RESULTS`` pointed
at that build)::

   FAIL outline spmspv_tile: 14767 shapes past the die, up to 22 nm
   FAIL outline spmspv_engine: 83536 shapes past the die, up to 23 nm

Tile
----

The tile was built with ``make gds-tile views-tile THREADS=8`` and signed
off whole with ``make signoff-tile THREADS=8`` (tile-signoff-8,
``build/signoff/spmspv_tile``), which ends in ``SIGNOFF PASS spmspv_tile:
29 passed``. The outline, the die area, the M6 straps and corridors (33 on
M6, 33.7% of its tracks), the memories' places and the fixed pins (``clk``,
the scan ports) are unchanged. The other 228 signal pins are still on the
north edge on M5, but ``place_pins`` orders them by the placement, which the
shorter core moved: 215 of them moved, by 4.2 um on average, and
``bc_data[28]`` and ``[29]`` went from the east end to the west end.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (tile-signoff-7)
     - tile-signoff-8
   * - utilization at the floorplan (own check)
     - 54.0%, core 158.4 by 105.6 um
     - 54.3%, core 158.4 by 105.0 um
   * - utilization routed (sign-off)
     - 56.3%
     - 56.4%
   * - setup, func SS
     - +65.3 ps
     - +37.3 ps
   * - hold, FF
     - +13.0 ps
     - +12.8 ps
   * - DRC (judged, stock markers)
     - 0, 23,649
     - 0, 23,493
   * - LVS
     - pass
     - pass
   * - static IR drop
     - 0.455%
     - 0.480%
   * - placed cells
     - 30,385
     - 29,964

The worst setup path is the same kind in both, from ``aligned_q[0]`` to a
``sum`` register inside one accumulator bank's adder (bank 1 now, bank 0
before). The 28 ps lost there follow from the placement, which the row
change moved. The memories' macro area counts whole in the utilization,
although the south memories stand one row below the core.

Engine
------

The engine was built after merging main, which folds release 1.1's RTL into
the sources, so it is release 1.1's engine without the ECO path: ``make
gds-engine THREADS=8`` on the tile above, then ``signoff run
signoff/spmspv_engine.toml --only slack,electrical,layout,decks,goals,levels
-j 8 --out build/try/engine-so-1`` (outline-1). The die (727.164 by
221.13 um), the tiles' places, the spine (9.99 um) and the channels
(2.268 um) are unchanged, the router left no violation, and every port is
on its edge and in its band. The ports' places within those bands follow
the placement, as before.

.. list-table::
   :header-rows: 1

   * - check
     - outline-1
   * - placement, macros, grid, routing, power, IR
     - pass, static drop 1.23%
   * - DRC
     - 0 judged, 577,668 stock markers, 336 of 1,679 windows
   * - LVS
     - pass
   * - levels
     - pass, on tile-signoff-8
   * - goals
     - die area 160,798 um2 passes (at most 160,800); the lane rate cannot
       be judged without the bench, which ``--only`` left out
   * - slack
     - fail: setup -9.6 ps at SS in func, ``mat_valid`` to
       ``u_load_demux.ready_reg``, 1 of 11,926 endpoints; hold +7.3 ps (FF)
   * - electrical
     - fail: 3 pins over the 320 ps slew limit, worst ``hold3713/A`` at
       331 ps

The two failures are not from the outline change. The same flow on main
without it, with release 1.1's tile views, GDS and chains and the edge rows
kept (``BUILD=build/try/ref``, sign-off of slack and electrical in
``build/try/ref-so`` from a copy of the configuration pointed at that
build), fails the same two checks on the same east ports: setup -0.8 ps
from ``vec_valid`` to ``u_vector_broadcast.skid_data[15]`` and 12 pins over
the slew limit (worst 380 ps). Both builds carry the folded RTL, and both
failing paths are east-port inputs behind hold buffers, where the flow's
port margins are set in ``flow/spmspv_engine/config.mk``. The outline change
touched neither that file nor ``engine.mk``.

What was not run
----------------

- The engine's whole sign-off (``make signoff-engine``): the function,
  logic and timing-setup groups, and so the record and release bars, were
  not run, and the engine's ``runs/signoff.csv`` rows are release 1.1's.
- ``make checks`` and ``make checks-bad`` as a whole, which read the
  engine's whole sign-off run. ``check-outline``, ``check-outline-bad``,
  ``check-utilization`` (54.3%, with the engine netlist of outline-1),
  ``make ci-tile``, ``make equivalence-tile`` and the tile's early sign-off
  (``build/try/tile-early``) were run and pass. ``make ci-tile`` first failed on the
  placed-tile check, which held the memories inside the core (six of eight
  "leave the core"); it now holds them inside the die, as sign-off's macro
  check does.
- The tile was built before the merge of main, which changes none of its
  sources, constraints or flow files; its sign-off ran after it.
- The DRC deck ran on the windows that sign-off draws by default, not on
  the whole die of either level.
