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

This is **release 2.0**, a respin of both levels. Release 1.1's change,
`STATUS.SUM_EXCEPTION` (a sticky bit set by any result whose sum is
infinite or NaN) and `CTRL.CLEAR_EXCEPTION` (interface specification,
Register map and Where requests meet), is now part of the RTL, the
testbench, the reference model and the cases, so the function is that of
release 1.1. What changed from 1.1:

- Each level's GDS lies inside its outline. Release 1.1's reached up to
  23 nm past the south and north edges (the rails and via stacks of the
  edge rows, and the edge cells' own shapes). The tile's core now stops one
  row short of both edges with its memories placed from the die origin, so
  that their pins stay on the M4 tracks, and the engine's strips have no
  row on either edge (runs/outline-1.rst). `make check-outline` reads both
  GDS files.
- Both levels keep release 1.1's pins, pin order and outline, placed from
  pin tables written from 1.1's final layouts.
- The engine's hold is repaired in sessions that time func and shift
  together, after the clock tree and again on the routed layout's
  extraction, with the kit's delay cells allowed for hold repair alone.
  The flow-only port margins are gone, and the engine's top has 1,130 hold
  cells (89.91 um2) against 2,573 (233.44 um2) in 1.1
  (runs/engine-hold-3.rst, runs/clock-insertion-1.rst).
- The routed tile swaps SLVT cells with setup slack to spare to their LVT
  twins, which brought its power from 63.143 to 63.077 mW.
- The clock gates of each spine branch take the column tap directly, ahead
  of the branch root, so that the gated registers no longer arrive after
  the tiles and pull the branch's plain registers with them. The top's own
  registers now reach 580.1 ps of clock insertion at SS, under 595 ps
  (633.0 ps in the first release 2.0 build, runs/clock-insertion-1.rst).

One `make signoff` from an empty build folder at commit bba586d gives
`SIGNOFF PASS` for the tile (tile-signoff-10) and for the engine
(engine-signoff-8) in 52 minutes at eight threads, and every one of the
project's own checks that it ran passes. The tile budget check, added after
that build, fails on it (561 of 1,816 tile pins over 250 ps, tile-budgets-1,
see What is open). The release bars pass at both levels on that
build (release-4), and `make handoff` wrote and read back its views
(handoff-5, runs/release-4.rst). All three pictures are drawn from that
build. OpenROAD's GUI writes no image on this machine (GUI-0078), so the
tile's picture is saved without it, and the column's highlights are drawn
by KLayout over a selection made in OpenROAD, which draws no highlights
without its GUI. The first release 2.0 build (778c448, runs/release-3.rst)
missed the clock insertion limit at the top's own registers.
Tile 158.436 by 105.57 um (16,726.1 um2), die 727.164 by 221.13 um
(160,797.8 um2).

Release 1.1 was a functional ECO on the frozen engine of release 1.0, and
it builds from its own commit, 8bd4bcd (runs/eco-1.rst records it).

## Targets

Figures come from the release build at bba586d and name the run in `runs/`
that made them.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| core clock, tile | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, both modes | setup +43.8 ps (func, SS), +4.73 ns (shift) | tile-signoff-10 | met |
| hold, tile | 8 ps uncertainty, every corner | +12.9 ps (FF) | tile-signoff-10 | met |
| core clock, engine | as above | setup +29.3 ps (func, SS), +144.2 ps (shift, SS); flat across the top and all tiles +27.1 ps and +144.4 ps | engine-signoff-8 | met |
| hold, engine | as above | +7.5 ps (func and shift, FF); flat +7.5 ps in both, engine ports +17.5 ps (func) and +8.2 ps (shift) | engine-signoff-8 | met |
| insertion from the PLL | under 595 ps | 563.2 ps at SS to the tiles' registers, 577.1 ps to their SRAM clock pins and 580.1 ps to the top's own registers (own check) | engine-signoff-8 | met |
| skew across tiles | under 100 ps | 61.0 ps at SS over the 53,072 tile registers (own check); sign-off's figure over every clock pin is 47.6 ps | engine-signoff-8 | met |
| `clk_core_out` | within the port window of 55.6 ps | -27.2 ps at SS, -10.6 ps at FF from the 595 port registers' mean (own check) | engine-signoff-8 | met |
| static IR drop | 0.6% in a tile, 2.4% for the top | 0.414% (tile); 1.27% VDD, 1.23% VSS, 0.26% and 0.47% on the PLL's supply (top) | tile-signoff-10, engine-signoff-8 | met, estimate |
| SLVT share | at most 25% of cells per level | 0.6% (tile), 3.7% (engine), final netlists (own check) | engine-signoff-8 | met |
| sustained rate | 0.7 products per lane per cycle | 0.745 (lowest tile) | bench-2, every sign-off run since | met on the RTL and the gate-level runs |
| tile size | about 26,000 cells | 27,208 at four lanes (24,311 at three, 21,726 at two) | tile-signoff-10 | four lanes kept, 4.6% over |
| top size | about 14,000 cells | 14,304 after synthesis, 18,980 placed with 1,130 hold cells | engine-signoff-8 | |
| engine size | about 222,000 cells | 231,637 (eight tiles and the top), 64 SRAMs | engine-signoff-8 | 4.3% over, from the tiles |
| tile utilization | 54% at about 1.5:1 | 54.33% at the floorplan (own check); 158.4 by 105.6 um | tile-signoff-10 | met |
| die | two rows of four tiles, spine and channels at most 10 um | 727.2 by 221.1 um, spine 9.99 um, channels 2.268 um | engine-signoff-8 | met |
| outline | every shape of each level inside its outline | no shape past the die in either GDS (own check) | engine-signoff-8 | met |
| engine hold cells | at most 1,300, their area below 1.1's, power no higher than 1.1's 514.05 mW | 1,130 hold cells, 89.91 um2; 513.66 mW | engine-signoff-8 | met |
| tile port budgets | one set in every position | 561 of 1,816 tile pins over 250 ps at SS (own check): inputs up to 602.7 ps into tile 7, outputs up to 683.6 ps from tile 1; flat timing passes. Best of three tries 16 pins, worst 289.6 ps, on a layout that misses the insertion limit | tile-budgets-1, tile-budgets-2 | missed (pending) |
| function | bit-exact results, twelve bench runs | 12 of 12 pass, each release 1.0 case with the exception cases joined; lines and branches 100% at both levels; mutants pass; 12 planted faults caught at the engine | engine-signoff-8 | met |
| layout rules, LVS | no violation | both levels clean on the windows that the deck draws (36 of 176 in the tile, 336 of 1,679 in the engine); LVS by metal trace; no router marker | tile-signoff-10, engine-signoff-8 | met |

## What is open

- `signoff/pending` lists two own figures, the clock slew below and this
  one: one set of tile port budgets does not hold in every position.
  `make check-tile-budgets` finds 561 of 1,816 tile pins over 250 ps at SS
  on the release build, inputs up to 602.7 ps (the load data into tiles
  6 and 7) and outputs up to 683.6 ps
  (`stat_grants` into the top's control). The registers that face a tile
  are placed where their other paths pull them, and the engine's flow
  times each boundary path by the tile's own view, which leaves about
  600 ps of slack there. Three tries missed it. Fences by column gave 93
  pins but failed sign-off, and moving the shared spine registers as well
  stopped at global route (runs/tile-budgets-1.rst). A flow that times the
  pins against their budgets through a generated view of the tile and
  moves the facing registers beside their pins gave 16 pins and
  `SIGNOFF PASS`, but its routed clock trunk detoured through M7 over the
  tiles and the top's registers reached 602.2 ps of insertion, over
  595 ps, so it was taken out again (runs/tile-budgets-2.rst, which lists
  what a fourth try would change). Every `out_valid` ends at a merge clock
  gate's enable and misses by the gate's setup and early clock in every
  position, which needs an RTL or plan change, and the RTL of this release
  is release 1.1's. Flat timing across the top and all eight tiles passes,
  so no path fails.
- Three spine branches (`clk_face_2`, `clk_spine_3`, `clk_port`) are still
  set by their gated registers, 7 to 19 ps after the tiles' mean at the
  placement estimate, and the port branch's chain hops from plain into
  gated registers hold the engine's worst hold slack, +7.5 ps at FF
  (design review, rows 39 and 40).
- The engine's margins are narrow: setup +29.3 ps (func, SS) and hold
  +7.5 ps (FF) in sign-off. Its flow repairs to its own extraction with a
  6 ps hold aim and no setup aim after routing (runs/engine-hold-3.rst).
- The routed hold stage's second routing pass after a router marker is not
  listed in its summary (design review, row 41).
- The core clock tree misses 60 ps of slew at SS, which `make
  check-clock-slew` reads at every pin of the tree (sign-off reads only the
  registers' clock pins, at TT). On a clean build of 713fb7b, 601 pins on
  70 nets are over, the same in func and shift: `clk_core_out` at 85.4 ps
  behind the layout flow's BUFx3 port buffer, five trunk and split nets up
  to 70.4 ps, whose repeaters stand 78 to 107 um apart, and in every tile
  four of the tree builder's BUFx8 nets up to 74.1 ps and the four register
  file clock buffers at 65.1 ps (runs/clock-slew-1.rst, which lists each
  net's driver, wire and load). It stands in `signoff/pending`.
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
GDS files, the tile port budgets in every position and the spine register
that faces every tile pin in the synthesized engine), and
`make checks-bad` shows each of them failing on its bad input. `make handoff`
writes the views that chip integration takes (GDS, abstracts, timing models,
netlists, parasitics and constraints of the tile and of the engine,
the PLL's views and a manifest) from the layouts and sign-off runs that
`make signoff` leaves, into
`build/handoff/`, and reads each of them back. Build output goes to `build/`.
