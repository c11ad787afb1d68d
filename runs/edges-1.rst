edges-1: clearance at the abutting edges
=======================================

Engines abut at their north and south edges as the die stacks its rows, and
both edges are formed by tiles' south edges (the south row at y = 0, the
north row mirrored at the top). Every shape at one of those edges must keep
half of the rule deck's spacing for its kind of shape, so that it meets a
like shape of the neighbour at the full spacing. Each figure below is read
from the kit's rule deck by rule name when the check runs. The west and east
edges carry the signal pins and do not abut, so they are only held to the
outline.

Release 2.2's layouts (03cc111) had these shapes inside their clearance,
found by the extended ``make check-outline`` on that build:

- Tile, south edge: both nonzero stores and all four accumulator banks stood
  flush on it (macro placement put them at the die's y), so their M4 supply
  pins (the register file's VSS at y = 0 to 0.096 um) and their M1 to M4
  obstructions lay on the edge. The memories' own M5 straps run from their
  lowest supply pin, so 132 M5 shapes ended on the edge, each with a
  supply pin shape of 24 nm that pdngen drew where the strap met the die.
  Their M4 via pads stood 12 nm inside.
- Engine, south edge: the same tiles' shapes, and the engine's own grid.
  The grid places a strap's centre at its offset, but the tile rows' M8
  offset was taken as the strap's lower edge, so every M8 strap over the
  tiles stood 1 um south of the tile strap that it feeds, and the south
  row's first one lay on the edge (0 to 2 um). The core grid's first M8
  strap started 384 nm inside the edge. M7 and M9 straps end at their last
  via onto M8, so 118 M7 and 108 M9 straps ended on the edge and 16 M7 and
  13 M9 straps 384 nm inside it, with V7 arrays 9 nm inside.
- Engine, north edge: the mirrored tiles' shapes. The engine's own M8 stood
  1.666 um inside, and one M9 strap (VDD, x = 0 to 2 um) ends on the edge.

Fix
---

- Tile: the memories along the south edge stand one M4 pitch (48 nm, read
  from the technology) above it, which keeps every M4 pin on its track.
  ``make check-floorplan-tile`` still finds 1512 of 1512 memory signal pins on
  a track. The row above each bank is now cut by the bank's halo, 858 sites
  (0.12%) fewer, with utilization 55.1% at placement as before. Nothing else
  moved. A step after the grid (``south_edge.tcl``) cuts any supply shape
  back to its clearance and fails on one that it cannot mend. On this build
  it found nothing to cut, because the memories' M5 straps now start at
  their pins, 48 nm up.
- Engine: the tile rows' M8 straps are centred on the tile's M6 straps,
  which puts the outermost ones 1 um inside both edges, and the core grid's
  M8 starts half of M8.S.8 (500 nm) inside. The grid script stops if either
  leaves a strap closer than that. M7, V7 and M9 follow M8, so no M7 strap
  reaches an edge. The westmost M9 strap still runs from edge to edge,
  which the rule allows, since an abutting engine meets it with its own,
  on the same net, whichever way it is turned.
- The sign-off power sources were read again from the new grid
  (``make bumps-engine``), which added three VSS points on the west strip.

Clearance per layer and edge
----------------------------

The smallest distance in nm from the edge, of the GDS and of the memories'
abstracts at their placements (in brackets), before and after. Layers not
listed have no shape within 2 um of the edge. The engine's lower layers are
its tiles' shapes.

.. list-table::
   :header-rows: 1

   * - layer
     - rule, clearance
     - tile south
     - engine south
     - engine north
   * - M1, M2
     - M1.S.4-5, M2.S.4-5, 15.5
     - 261 (0), 261 (48)
     - 261 (0), 261 (48)
     - 261 (0), 261 (48)
   * - V1, V2
     - V1.S.3, V2.S.3, 15
     - 261, 261
     - 261, 261
     - 261, 261
   * - M3
     - M3.S.4-5, 15.5
     - 43 (0), 91 (48)
     - 43 (0), 91 (48)
     - 43 (0), 91 (48)
   * - V3
     - V3.S.3, 15
     - 48, 96
     - 48, 96
     - 48, 96
   * - M4
     - M4.S.1, 12
     - 12 (0), 60 (48)
     - 12 (0), 60 (48)
     - 12 (0), 60 (48)
   * - V4
     - V4.S.1-2-3, 16.5
     - 36, 84
     - 36, 84
     - 36, 84
   * - M5
     - M5.S.2, 20
     - 0, 48
     - 0, 48
     - 0, 48
   * - V5, M6
     - V5.S.1-2-3 16.5, M6.S.1 16
     - 64, 64
     - 64, 64
     - 64, 64
   * - V6
     - V6.S.1-2-3, 22.5
     -
     - 1,750, 1,750
     - 874, 810
   * - M7
     - M7.S.2, 20
     -
     - 0, 500
     - 863, 799
   * - V7
     - V7.S.1-2-3, 22.5
     -
     - 9, 509
     - 1,675, 1,009
   * - M8
     - M8.S.8, 500
     -
     - 0, 500
     - 1,666, 1,000
   * - V8
     - V8.S.1-2, 28.5
     -
     - 68, 568
     - 1,734, 1,068
   * - M9
     - M9.S.8, 500, or the same strap across the edge
     -
     - 0 (13 straps at 384), 0 (the westmost alone)
     - 0, 0 (the westmost alone, both times)

The check on each build reads::

   FAIL outline spmspv_tile: 5 findings          (release 2.2)
   FAIL outline spmspv_engine: 14 findings       (release 2.2)
   PASS outline spmspv_tile: no shape past the die, every abutting edge clear
   PASS outline spmspv_engine: no shape past the die, every abutting edge clear

``make check-outline-bad`` fails each level on each of its four bad inputs
and on that damage alone: a tile shape 1 nm past the north edge
(``50/0 north: 1 shapes past the die``), the tile's M5 strap over its west
nonzero store moved 48 nm onto the south edge (``M5 south: 1 shapes inside
20.0 nm (M5.S.2)``), the engine's M7 strap at x = 1.728 um moved 500 nm onto
the south edge (``M7 south: 1 shapes inside 20.0 nm (M7.S.2)``), and the
tile's first accumulator bank flush on the south edge (its M1 to M4 shapes
in the tile, and in all eight tiles at both engine edges).

Timing, layout rules and power
------------------------------

The tile was rebuilt from its floorplan and the engine from its floorplan
on the new tile views, with the same netlists, at 4 threads. The tile's
layout flow read setup +35.8 ps and hold +13.3 ps on its own extraction, and
the engine's routed stage setup +13.6 ps (func, SS) and hold +8.2 ps (FF),
with no router violation. The tile's abstract lost the 24 nm VDD and VSS pin
shapes on M5 that stood on its south edge, and keeps its M6 supply pins and
every signal pin where they were. The whole sign-off of the tile
(``build/edge-signoff/spmspv_tile``) reads::

   SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - edges-1
   * - tile setup (func, SS)
     - +33.7 ps
     - +47.6 ps
   * - tile hold (FF, both modes)
     - +13.3 ps
     - +13.4 ps
   * - tile setup (shift, SS)
     - +4.736 ns
     - +4.733 ns
   * - tile power
     - 63.075 mW
     - 63.116 mW
   * - tile static IR drop
     - 0.569%
     - 0.361%
   * - tile router violations, rule violations judged
     - 0, 0
     - 0, 0
   * - tile cell area, wire
     - 4,697.8 um2, 193,172 um
     - 4,687.8 um2, 190,268 um
   * - engine setup (func, SS)
     - +15.2 ps
     - +27.1 ps
   * - engine hold (FF, func and shift)
     - +8.8 ps
     - +7.5 ps and +7.4 ps
   * - engine static IR drop (VDD, VSS)
     - 1.33%
     - 1.32%, 1.29% (0.26% and 0.47% on the PLL's pair)
   * - engine power
     - 513.77 mW
     - not yet read

The tile's setup gain and IR change come from a new placement of the same
netlist and are not claimed as effects of the edge fix.

The engine's sign-off (``build/edge-signoff/spmspv_engine``, on the tile's
new sign-off report) passed every check up to the layout rules, which were
still running when this record was written. Its hold margin at FF is 1.3 ps
under release 2.2's, so the release's goal of margins no lower than 2.2's
is missed there, though hold is met. The worst paths are the same scan and
east-input hops that the routed hold stage aims at 9 ps, which it left at
+8.2 ps on its own extraction::

   func  FF  +7.5 ps  u_merge.res_data[127] -> u_vector_broadcast.skid_data[23] (SI)
   shift FF  +7.4 ps  vec_data[8] -> u_vector_broadcast.skid_data[8]

What was not checked
--------------------

- The check judges drawn shapes on M1 to M9 and V1 to V8. Cell layers (wells,
  fins, gates, active, V0) stand at least 248 nm inside both edges and are
  reported, not judged. Pin and label datatypes are held to the outline
  only.
- Each layer takes one rule: the line-end or end-to-end spacing for the
  layers whose lines end at the edge, the vertical spacing for M4 and M6
  (which run along it), the largest via spacing for each cut layer, and the
  wide-metal spacing for M8 and M9. Rules that depend on both shapes'
  widths or on the neighbour's layout, and corner-to-corner rules across the
  edge, are not judged separately.
- A wide strap on the edge passes only where the opposite edge of the same
  block holds the same strap, by position and by its net in the DEF, or no
  shape of the layer within the spacing. A neighbour that is not this
  engine is not covered.
- The memories' abstracts are read from the kit's LEF; their real layout is
  not on this machine.
- The west and east edges are held to the outline, not to a clearance.
- Sign-off's layout rules ran on 36 of the tile's 176 windows, drawn by its
  seed, so the rules themselves were not seen across the south edge. No
  layout of two abutting engines was built or checked.
