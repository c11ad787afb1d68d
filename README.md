# Iquique-SpMSpV

Iquique-SpMSpV multiplies a resident sparse matrix tile (256 columns by
8,192 rows, BF16, compressed by column) by a stream of sparse vectors and
returns the nonzero rows of each product in FP32, in row order. It is built
in ASAP7 for 900 MHz as eight hardened partitions `spmspv_tile`, each owning
1,024 rows with its own stores and accumulators, around a central spine that
holds the shared top logic of `spmspv_engine`, with a PLL at the west end.
The engine has 64 SRAMs and no SRAM in its top level.

![The engine after routing: eight tiles, the north row mirrored, the spine
between them and the PLL at the west end](doc/images/engine_final.png)

![The routed tile](doc/images/tile_final.png)

The routed tile with its pin edge, which faces the spine, at the top: the
nonzero stores at both ends, the pointer stores beside them, the
accumulator banks in the far half, and the M6 corridors as cyan bands.

![Column 1 of the engine around the spine](doc/images/engine_column.png)

Column 1 (tiles 2 and 3) around the spine, with the clock tree in green,
the column's broadcast stage registers in yellow and its tiles' result
queues in magenta. The hatched bands are the tiles' own M6, and the dark
bands between them are the corridors left to the top.

This is **release 2.1**, a respin of both levels that makes the tile's
port budgets a complete, checked set. The function, the pins, the pin
order and the outlines are release 2.0's. What changed from 2.0:

- `make check-tile-structure` checks in the engine's synthesized netlist
  that every tile signal pin faces one register on the top's side (one
  edge-triggered flop on the core clock, or one behind its own unit's
  reset gate), and it passes at 1,800 of 1,808 pins
  (runs/tile-structure-1.rst). The eighth kind, `out_valid`, ends at the
  merge queue's entry clock gates and count and takes a figure of its own,
  420 ps, derived in the plan (Timing budgets). A register stage there was
  not taken, since it would lengthen the merge queue's credit loop and
  clock 352 more registers every cycle (design review, rows 42 to 46).
- The tile holds its outputs 30 ps past its reference edge, so the top's
  side of an output may be that much faster. The tile signs off against
  both new figures, which its constraints carry.
- `make check-tile-budgets` reads every figure from the constraints that
  the tile's sign-off wrote, and judges the -max figures at SS, the -min
  figures at FF in both modes and the scan ports in shift, in all eight
  positions, each side with a bad input of its own.
- The engine's clock trunk is routed ahead of the signals on M6 at twice
  the width and spacing, and the routed stage stops if a column tap comes
  more than 25 ps after the arrival that the tree was balanced on
  (runs/trunk-1.rst). The taps came 12.7 to 16.1 ps after it, against
  27 ps in release 2.0.
- `make check-clock-slew` reads the slew at SS at every pin of the core
  clock tree (runs/clock-slew-1.rst).
- The scan check's reference takes the PLL lock that the shift run saw,
  which traced tile-budgets-2's capture mismatch to the check
  (runs/scan-capture-1.rst).
- The routed hold stage aims at 9 ps and repairs every net over 300 ps of
  slew, for the gap between its extraction and sign-off's that a first
  build of this release showed (hold -1.5 ps at 12 east inputs in shift,
  one pin 2.8 ps over the slew limit; release-5).

The release was built from a clean clone. `make signoff` at c49443f built
both levels; after the routed hold stage's change the engine was made
again in the same folder at 07ea711, and its sign-off gives `SIGNOFF PASS`
(30 passed), with the tile's (29 passed). A second `make signoff` from an
empty build folder at 07ea711 gave byte-identical final layouts of both
levels and `SIGNOFF PASS` for the tile; its engine sign-off was stopped to
free the machine for the release bars
(runs/release-5.rst). Every own check passes on that build but the tile
budgets (526 pins over their -max figure) and the clock slew (124 pins
over 60 ps), both listed below and in `signoff/pending`. The pictures
above are drawn from it. Both levels pass the release bars (release-5),
and `make handoff` wrote the release 2.1 views and read each back
(handoff-6). Tile 158.436 by
105.57 um (16,726.1 um2), die
727.164 by 221.13 um (160,797.8 um2).

Release 2.0 was built at bba586d (runs/release-4.rst), and release 1.1
was a functional ECO on the frozen engine of release 1.0, which builds
from its own commit, 8bd4bcd (runs/eco-1.rst).

## Targets

Figures come from the release build at 07ea711 (release-5) and name the
sign-off or own check that made them.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| core clock, tile | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, both modes | setup +50.4 ps (func, SS), +4.74 ns (shift) | tile-signoff-11 | met |
| hold, tile | 8 ps uncertainty, every corner | +13.8 ps (FF) | tile-signoff-11 | met |
| core clock, engine | as above | setup +15.5 ps (func, SS), +176.7 ps (shift, SS); flat across the top and all tiles +15.5 ps and +176.9 ps | engine-signoff-9 | met |
| hold, engine | as above | +9.9 ps (func, FF), +1.1 ps (shift, FF); flat +9.9 ps and +1.0 ps, the worst in shift at the engine's east inputs | engine-signoff-9 | met, narrow |
| insertion from the PLL | under 595 ps | 558.7 ps at SS to the tiles' registers, 572.2 ps to their SRAM clock pins and 590.3 ps to the top's own registers (own check) | engine-signoff-9 | met |
| skew across tiles | under 100 ps | 59.9 ps at SS over the 53,072 tile registers (own check); sign-off's figure over every clock pin is 63.2 ps | engine-signoff-9 | met |
| `clk_core_out` | within the port window of 55.6 ps | -12.5 ps at SS, -2.4 ps at FF from the 595 port registers' mean (own check) | engine-signoff-9 | met |
| static IR drop | 0.6% in a tile, 2.4% for the top | 0.468% (tile); 1.21% VDD, 1.23% VSS, 0.26% and 0.47% on the PLL's supply (top) | tile-signoff-11, engine-signoff-9 | met, estimate |
| SLVT share | at most 25% of cells per level | 0.5% (tile), 4.6% (engine), final netlists (own check) | engine-signoff-9 | met |
| sustained rate | 0.7 products per lane per cycle | 0.745 (lowest tile) | bench-2, every sign-off run since | met on the RTL and the gate-level runs |
| tile size | about 26,000 cells | 27,173 at four lanes (24,311 at three, 21,726 at two, release 2.0) | tile-signoff-11 | four lanes kept, 4.5% over |
| top size | about 14,000 cells | 14,320 after synthesis, 19,137 placed with 1,252 hold cells | engine-signoff-9 | |
| engine size | about 222,000 cells | 231,661 (eight tiles and the top), 64 SRAMs | engine-signoff-9 | 4.4% over, from the tiles |
| tile utilization | 54% at about 1.5:1 | 54.26% at the floorplan (own check); 158.4 by 105.6 um | tile-signoff-11 | met |
| die | two rows of four tiles, spine and channels at most 10 um | 727.2 by 221.1 um, spine 9.99 um, channels 2.268 um | engine-signoff-9 | met |
| outline | every shape of each level inside its outline | no shape past the die in either GDS (own check) | engine-signoff-9 | met |
| engine hold cells | at most 1,300, their area below 1.1's, power no higher than 1.1's 514.05 mW | 1,252 hold cells, 90.12 um2 (`make report-hold-engine`); 513.89 mW | engine-signoff-9 | met |
| tile port budgets | one set in every position | 526 of 1,816 tile pins over their -max figure at SS (own check): load data into tiles 6 and 7 up to 592.3 ps, `bc_credit` of tile 7 699.4 ps, `stat_grants` of tiles 0 to 3 up to 580.9 ps; the -min side at FF in both modes, the scan ports in shift and `out_valid` against its 420 ps pass; flat timing passes | tile-budgets-3, release-5 | missed (pending) |
| tile port structure | every tile port registered on the top's side | 1,800 of 1,808 signal pins face one register, the 8 `out_valid` pins are admitted with their own figure (own check) | tile-structure-1 | met |
| clock slew at SS | sign-off's 60 ps clock-pin limit (at TT), read at SS on every tree net | 124 pins on 48 nets over, worst 79.8 ps at `clk_core_out` (own check) | clock-slew-1, release-5 | missed (pending) |
| function | bit-exact results, every bench run | 16 of 16 bench items pass, each release 1.0 case with the exception cases joined; lines and branches 100% at both levels; mutants pass with two survivors listed below; the planted faults caught at the engine | engine-signoff-9 | met |
| layout rules, LVS | no violation | both levels clean on the windows that the deck draws (336 of 1,679 in the engine); LVS by metal trace; no router marker | tile-signoff-11, engine-signoff-9 | met |

## What is open

- `signoff/pending` lists two own figures, the clock slew below and this
  one: one set of tile port budgets does not hold in every position.
  `make check-tile-budgets` finds 526 of 1,816 tile pins over their -max
  figure at SS on the release build: the load demux's copies of the load
  data for tiles 6 and 7 stand far from them (up to 592.3 ps), and so do
  the registers that take `bc_credit` of tiles 6 and 7 (up to 699.4 ps)
  and `stat_grants` of tiles 0 to 3 (up to 580.9 ps). The release flow
  leaves the facing registers where the placement puts them. Release 2.0's
  three tries are in runs/tile-budgets-1.rst and runs/tile-budgets-2.rst.
  This release's budget flow, with that record's corrections, a minimum
  view and the facing registers kept inside their column, met every
  budget at the tree's estimate, but in three layouts the routed wires
  left the merge tree and the reset fan-out across the spine 124 to 298 ps
  short (runs/tile-budgets-3.rst), so the release keeps its flow. The
  minimum budgets, the scan ports and `out_valid` pass. Flat timing across
  the top and all eight tiles passes, so no path fails.
- Three spine branches (`clk_face_2`, `clk_spine_3`, `clk_port`) are still
  set by their gated registers, 7 to 19 ps after the tiles' mean at the
  placement estimate, and the port branch's chain hops from plain into
  gated registers hold the engine's worst hold slack, +7.5 ps at FF
  (design review, rows 39 and 40).
- The engine's margins are narrow: setup +15.5 ps (func, SS) and hold
  +1.1 ps (shift, FF) in sign-off, against +29.3 ps and +7.5 ps in release
  2.0. The worst hold is at the east inputs in shift, where the flow's
  extraction reads about 7 ps above sign-off's; the routed hold stage aims
  at 9 ps for that (runs/release-5.rst).
- The routed hold stage's second routing pass after a router marker is not
  listed in its summary (design review, row 41).
- The core clock tree misses 60 ps of slew at SS, which `make
  check-clock-slew` reads at every pin of the tree (sign-off reads only the
  registers' clock pins, at TT). On the release build 124 pins on 48 nets
  are over, the same in func and shift (601 on 70 in release 2.0):
  `clk_core_out` at 79.8 ps behind the layout flow's BUFx3 port buffer, one
  branch net of `clk_spine_1` at 70.1 ps, the trunk nets up to 66.1 ps,
  and in every tile the four register file clock buffers at 65.0 ps and
  one BUFx8 net of the tree builder at 63.4 ps (runs/clock-slew-1.rst
  lists each net's driver, wire and load). It stands in `signoff/pending`.
- The trunk's rule of twice the width and spacing is kept only in part:
  the router writes tapers at the least width into the pins, and reports
  11 of the 12 trunk nets leaving their layer or length somewhere
  (runs/trunk-1.rst). The stage judges the arrival at the taps, not the
  wire.
- The top's own registers reach 590.3 ps of insertion at SS, 4.7 ps under
  595 ps, at a gated merge queue register on `clk_face_2`.
- Shapes end on the south edges of both levels (M5 straps over the tile's
  memories, the engine's M7 to M9 straps, V7 arrays 9 nm inside). Engines
  may abut north edge to south edge; two south edges need 45 nm between
  them (integration note, Outline and pins). No check reads clearance at
  the edges.
- Loads at tile pins on nets that a mode holds constant are not checked
  for their wire across the pin in the own flat timing (flat-timing-2).
- The own scan check cannot predict the bits that a memory's read data
  loads in capture (3.6% of the engine's captured bits), and its limit of
  10% unpredicted bits has no bad input of its own (scan-check-2). The
  PLL's lock reaches the lock synchronizer in capture and is taken from the
  shift run into the reference, so a fault on the PLL's inputs is not seen
  by that check (scan-capture-1).
- Power and static drop rest on typical-only SRAM views and the PLL's
  stated figures; the PLL's timing views are written from the requirements,
  not characterized.
- The tile has 27,208 cells at four lanes against the estimate of 26,000
  (4.6% over); three lanes would give 24,311. Four lanes are kept, since
  the lane rate is met there and the rest of the plan is sized for it.
- The engine bench runs at four lanes only; two and three lanes are run in
  the tile's unit benches.
- Two mutants of the engine survive (runs/mutants-2.rst; the same two in
  CI on the folded RTL). Bit 29 of the `NONZEROS` snapshot copy needs 2^29
  nonzeros after a reset, 0.6 s at 900 MHz, which no bench run reaches. A
  column queue entry differs only when the queue is pushed while full,
  which a proof by induction shows never happens
  (`make check-column-queue`). The tile has no survivor. No mutant of the
  default draw falls in the logic of `SUM_EXCEPTION`; its four planted
  faults stand for it there.
- The bench runs without delays, so a clear always acts at the third
  `clk_core` edge after its write. The fourth and fifth edges, which the
  interface allows, are not produced. A core reset from lost lock at a
  steady divider is not produced either, since the PLL model drops lock
  only when the divider changes. An entry whose valid bit is low never
  reaches the port with an all-ones exponent (the merge sends unused
  entries as zero), so a design that ignored the valid bit would pass.
- The engine's timing models (`make handoff`) have no arcs on the streaming
  ports, since the core clock starts at the PLL inside the engine. The
  integration note gives those ports' budgets against `clk_core_out`.
- The SRAMs and the PLL are empty cells in both GDS files.
- A transfer on the edge at which `presetn` falls completes no handshake
  but may still take effect; the interface specification states it.
- Release 1.1's worst setup path (the ECO's reset crossing path) read 7 ps
  apart in sign-off and the own flat timing, because the own check counted
  a delay for gate inputs on one net that sign-off does not count. The own
  timing sessions now time as sign-off does (runs/reset-path-1.rst). The
  layout flow keeps that term, so its setup estimate stays slightly
  pessimistic.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`) and the integration note for the die (`integration.rst`) |
| `rtl/` | the RTL, one module per file; `spmspv_pkg.sv` holds the sizes (`LANES`) |
| `models/` | simulation models of the SRAMs and the PLL |
| `model/`, `tests/cases/` | the reference model and the bench cases that it generates (`python3 model/gen_cases.py`) |
| `tests/faults/`, `tests/formal/` | faults that the sign-off plants in a copy of the design for the bench to catch, and the column queue proof |
| `tb/` | the self-checking engine testbench |
| `constraints/` | one constraint file per level, for the modes `func` and `shift` |
| `flow/` | the layout flow's settings and hooks per level |
| `views/` | the PLL's abstract and timing views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the machine's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, and the four tools listed in
`tools/README.rst`. These come with the machine image, and `.ci/run` stops
with a message naming any that is missing. The Debian packages that the
build uses (Verilator with its compiler, KLayout, ImageMagick, Tcl, PyYAML
and `time` for the layout flow, and a few base tools) are installed by
`.ci/run` when they are missing, through `sudo` when it does not run as
root. The column queue proof needs SymbiYosys with Yices, which come with
the machine image too. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the tile's flow through placement with its floorplan and integrity checks, the
equivalence of the placed tile with the RTL, and the early constraint checks
of both levels, the four-state reset simulation of the RTL and the column
queue proof. From a fresh clone with an empty `HOME`, `.ci/run` takes 7
to 10 minutes at eight threads, most of them in the mutants.
`make place` builds both levels to placement, and `make signoff` builds
both levels to GDS from a clean checkout, then runs the sign-off of the
tile and of the engine and the project's own checks on their views
(52 minutes at eight threads from an empty build folder, release-4). `make release` then judges that build against the
release bars. The README's pictures are generated by
`make doc/images/engine_final.png`, `doc/images/tile_final.png` and
`doc/images/engine_column.png`, the last two from the final DEF of each
level after `make gds-tile gds-engine`. `make checks` runs the
project's own checks (flat timing across the engine and its tiles, clock
insertion and skew, the PLL keep-out and supply, utilization and SLVT share,
the scan shift and capture simulation against the synthesized netlist,
the four-state simulation, the column queue proof, the outline of both
GDS files, the tile port budgets in every position, the spine register
that faces every tile pin in the synthesized engine and the clock slew at
SS on every net of the tree), and
`make checks-bad` shows each of them failing on its bad input. `make handoff`
writes the views that chip integration takes (GDS, abstracts, timing models,
netlists, parasitics and constraints of the tile and of the engine,
the PLL's views and a manifest) from the layouts and sign-off runs that
`make signoff` leaves, into
`build/handoff/`, and reads each of them back. Build output goes to `build/`.
