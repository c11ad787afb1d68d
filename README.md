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

This is **release 2.2**, which derives the tile's port budgets from a
boundary rule that the engine's layout flow enforces, so that one set of
budgets holds in every position. The function, the pins, the pin order and
the outlines are release 2.1's. What changed from 2.1:

- The tile's figures are 740 ps on every spine input and output and
  750 ps on `out_valid` (250 and 420 ps before), derived by `make
  derive-budgets` from the rule and the tile's own sign-off netlist (plan,
  Timing budgets; runs/budget-derivation-1.rst). The rule puts every
  facing register within 300 um of its farthest tile pin and in its tile's
  half of the die, with an x3 driver beside it and BUFx4 repeaters at most
  50 um apart, at most one for every 50 um of Manhattan distance less one.
- The engine's flow applies the rule right after global placement (it
  moves facing registers, takes out the placer's buffers, sizes the drivers
  and inserts the repeaters) and reports every boundary net and tile pin
  against it after global placement, after the tree and after routing
  (runs/boundary-rule-1.rst, runs/budget-closure-1.rst).
- Every tile output but `scan_out` leaves through a BUFx4 or stronger
  within 10 um of its pin, which `make check-pin-buffers` checks, and each
  SRAM clock pin of the tile has a BUFx12 of its own (runs/clock-slew-2.rst).
- The engine's clock branch roots are sized up where their loads read
  over 50 ps, and `clk_core_out` leaves through a branch buffer beside its
  pin, so the core tree meets 60 ps of slew at SS on every pin.
- The spine's clock gates are balanced onto their latest gate, no later
  than the column's tile target (runs/engine-margins-1.rst). The top's own
  registers reach 539.5 ps of insertion, against 590.3 ps in release 2.1.
- The setup repair after the tree keeps 20 ps of margin, and the routed
  stage's sizing 10 ps.

The release was built from a clean clone of 03cc111 with `make signoff
THREADS=8` from an empty build folder, in 126 minutes on a machine shared with
three other layout runs. Both levels
give `SIGNOFF PASS` (tile-signoff-12, 29 passed; engine-signoff-10, 30
passed), every own check passes, and `signoff/pending` is empty. On the
same build `make release` passed the release bars of both levels, `make
handoff` wrote the release 2.2 views and read each back (handoff-7, at
2268124, whose run table names the release runs for the manifest), and
`make checks-bad` saw every own check fail on its bad inputs but one: the
pin buffer check's bad input could not edit the tile's fixed pin buffers,
and it failed as it must once mended (bfa7a93, runs/release-6.rst). The
final DEF files of both levels are byte for byte
those of an earlier build at 52b1c7f, whose flow files are the same. The
pictures above are drawn from the release build. Tile 158.436 by
105.57 um (16,726.1 um2), die 727.164 by 221.13 um (160,797.8 um2).

Release 2.3 is being built on this tree. It keeps the function, pins and
budgets of 2.2 and changes the layout and the hand-off: every shape keeps
half the rule deck's spacing from the abutting north and south edges, and
`make check-outline` reads that clearance per layer and edge with the
memories' abstracts (runs/edges-1.rst); the boundary rule is held by the
engine's flow and judged by `make check-boundary-rule`
(runs/boundary-nets-1.rst); and the hand-off has a func interface view of
the streaming ports, a timing model per mode and corner, and `make
check-models`, which compares them with the layout at both levels
(runs/views-1.rst). The design review's rows 62 to 74 cover the change.
Its release build has not been read yet, so the figures below are release
2.2's.

Release 2.1 was built at 07ea711 (runs/release-5.rst), release 2.0 at
bba586d (runs/release-4.rst), and release 1.1 was a functional ECO on the
frozen engine of release 1.0, which builds from its own commit, 8bd4bcd
(runs/eco-1.rst).

## Targets

Figures come from the release build at 03cc111 (release-6) and name the
sign-off or own check that made them.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| core clock, tile | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, both modes | setup +33.7 ps (func, SS), +4.74 ns (shift) | tile-signoff-12 | met |
| hold, tile | 8 ps uncertainty, every corner | +13.3 ps (FF) | tile-signoff-12 | met |
| core clock, engine | as above | setup +15.2 ps (func, SS), +183.4 ps (shift, SS); flat across the top and all tiles +14.5 ps and +183.4 ps | engine-signoff-10 | met |
| hold, engine | as above | +8.8 ps (func and shift, FF); flat +8.8 ps in both | engine-signoff-10 | met |
| insertion from the PLL | under 595 ps | 516.1 ps at SS to the tiles' registers, 521.8 ps to their SRAM clock pins and 539.5 ps to the top's own registers (own check) | engine-signoff-10 | met |
| skew across tiles | under 100 ps | 65.0 ps at SS over the 53,072 tile registers (own check); sign-off's figure over every clock pin is 50.3 ps | engine-signoff-10 | met |
| `clk_core_out` | within the port window of 55.6 ps | +16.8 ps at SS, +12.2 ps at FF from the 595 port registers' mean (own check) | engine-signoff-10 | met |
| clock slew at SS | sign-off's 60 ps clock-pin limit (at TT), read at SS on every tree net | 0 of 63,768 pins over in func and shift, worst 55.0 ps on a branch of `clk_face_3`, 42.7 ps in the tiles, 24.4 ps at `clk_core_out` (own check) | engine-signoff-10 | met |
| static IR drop | 0.6% in a tile, 2.4% for the top | 0.569% (tile); 1.33% VDD, 1.23% VSS, 0.26% and 0.47% on the PLL's supply (top) | tile-signoff-12, engine-signoff-10 | met, estimate |
| SLVT share | at most 25% of cells per level | 0.6% (tile), 4.3% (engine), final netlists (own check) | engine-signoff-10 | met |
| sustained rate | 0.7 products per lane per cycle | 0.745 (lowest tile) | bench-2, every sign-off run since | met on the RTL and the gate-level runs |
| tile size | about 26,000 cells | 27,225 at four lanes (24,311 at three, 21,726 at two, release 2.0) | tile-signoff-12 | four lanes kept, 4.7% over |
| top size | about 14,000 cells | 14,340 after synthesis, 20,478 placed with 1,109 hold cells | engine-signoff-10 | |
| engine size | about 222,000 cells | 232,140 (eight tiles and the top), 64 SRAMs | engine-signoff-10 | 4.6% over, from the tiles |
| tile utilization | 54% at about 1.5:1 | 54.32% at the floorplan (own check); 158.4 by 105.6 um | tile-signoff-12 | met |
| die | two rows of four tiles, spine and channels at most 10 um | 727.2 by 221.1 um, spine 9.99 um, channels 2.268 um | engine-signoff-10 | met |
| outline | every shape of each level inside its outline | no shape past the die in either GDS (own check); clearance at the edges not checked | engine-signoff-10 | met, edges open |
| engine hold cells and power | at most 1,500 hold cells, their area below release 1.1's 233.44 um2; at most 514.6 mW | 1,109 hold cells, 90.96 um2 (`make report-hold-engine`); 513.77 mW | engine-signoff-10 | met |
| tile port budgets | one set in every position | 0 of 1,816 tile pins over their figure in any position and mode (own check): worst input 578.9 of 740 ps (`u_tile_6/ld_data[50]`), worst output 434.3 of 740 ps (`u_tile_0/stat_grants[1]`), `out_valid` 420.3 of 750 ps; the -min side at FF in both modes and the scan ports in shift pass | engine-signoff-10 | met |
| tile port structure | every tile port registered on the top's side | 1,800 of 1,808 signal pins face one register, the 8 `out_valid` pins are admitted with their own figure (own check) | engine-signoff-10 | met |
| tile pin buffers | every signal output behind a BUFx4 or stronger within 10 um of its pin | 52 outputs, the farthest buffer 2.0 um (own check) | tile-signoff-12, engine-signoff-10 | met |
| function | bit-exact results, every bench run | 16 of 16 bench items pass at the engine and 15 of 15 at the tile, each release 1.0 case with the exception cases joined; lines and branches 100% at both levels; mutants pass with two survivors listed below; the planted faults caught at the engine | engine-signoff-10 | met |
| layout rules, LVS | no violation | both levels clean on the windows that the deck draws (336 of 1,679 in the engine); LVS by metal trace; no router marker | tile-signoff-12, engine-signoff-10 | met |

## What is open

- The boundary rule is not held everywhere. After routing, the flow's
  report finds 7 of 1,124 boundary nets outside it: five tile inputs whose
  driver is an inverter that the report finds behind no register
  (`_14942_`, `_15448_`, `_15482_`, `_15519_`, `_15544_`), and the merge
  queue entries of `u_tile_4/out_sum[17]` and `u_tile_5/out_sum[15]`,
  which stand just past their tile's half line after the tree. 377 of the
  3,214 routed boundary nets have a segment over the rule's 65 um, the
  longest 124.1 um over 39.4 um of Manhattan distance. No pin misses its
  figure, since the derivation's margins absorb them, but the rule that the
  figures rest on is not what this engine holds (runs/budget-closure-1.rst).
- The flow's report judges the rule only in part. Boundary nets are routed
  on M2 to M7, while the rule's rate assumes M4 to M7; the repeater count
  is bounded by five on every net, not by each net's own distance; and the
  35 ps clock offset tolerance is not measured, although 550 of the 2,143
  facing registers hang on another column's branch (all in their tile's
  half). The integration note states the rule as the flow holds it.
- The engine's setup in func at SS is +15.2 ps, 0.3 ps under release 2.1's
  +15.5 ps, which the plan's review asked to hold (design review, row 54).
  The worst path runs from `mat_valid` into `u_load_demux.ready_reg`: 555
  ps of input delay, a BUFx2 hold cell on the input and ten levels of the
  demux's ready logic (release-6).
- The tile's setup margin fell from +50.4 ps to +33.7 ps with its new
  constraints and pin buffers, and the result group has 23.2 ps left
  between the tile's side and its budget (plan, Timing budgets).
- Three spine branches (`clk_face_2`, `clk_spine_3`, `clk_port`) are still
  set by their gated part: at the tree's estimate their registers are
  balanced onto 516.7, 513.7 and 511.2 ps, 19.5 to 26.5 ps after their
  column's tile target, and their gates stand up to 38 ps after it.
- The trunk is routed first on M6 at three times the spacing (17 nets),
  but its rule sets no width, and whether the router kept the spacing into
  the pins is not measured on the release build (release 2.1's routes
  tapered at the pins, runs/trunk-1.rst).
- Shapes end on the south edges of both levels (M5 straps over the tile's
  memories, the engine's M7 to M9 straps, V7 arrays 9 nm inside), and the
  accumulator banks stand flush on the tile's south edge. No check reads
  clearance at the edges, and the GDS files hold the memories as empty
  cells, so their metal is not seen there either.
- The engine's timing models (`make handoff`) have no arcs on the streaming
  ports, since the core clock starts at the PLL inside the engine. The
  integration note gives those ports' budgets against `clk_core_out`, and
  the die can time them only flat. No check compares any model, the
  tile's included, with the layout.
- Loads at tile pins on nets that a mode holds constant are not checked
  for their wire across the pin in the own flat timing (flat-timing-2).
- The own scan check cannot predict the bits that a memory's read data
  loads in capture (3,156 bits in two captures of 58,325 flops), and its limit of
  10% unpredicted bits has no bad input of its own (scan-check-2). The
  PLL's lock reaches the lock synchronizer in capture and is taken from the
  shift run into the reference, so a fault on the PLL's inputs is not seen
  by that check (scan-capture-1).
- Power and static drop rest on typical-only SRAM views and the PLL's
  stated figures; the PLL's timing views are written from the requirements,
  not characterized.
- The tile has 27,225 cells at four lanes against the estimate of 26,000
  (4.7% over); three lanes would give 24,311. Four lanes are kept, since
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
- The SRAMs and the PLL are empty cells in both GDS files.
- A transfer on the edge at which `presetn` falls completes no handshake
  but may still take effect; the interface specification states it.
- The layout flow keeps the timer's delay term for gate inputs on one net,
  which sign-off does not count, so its setup estimate stays slightly
  pessimistic (runs/reset-path-1.rst).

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
(52 minutes at eight threads from an empty build folder on an idle
machine, release-4; 126 minutes for release-6 on a shared one). `make release` then judges that build against the
release bars. The README's pictures are generated by
`make doc/images/engine_final.png`, `doc/images/tile_final.png` and
`doc/images/engine_column.png`, the last two from the final DEF of each
level after `make gds-tile gds-engine`. `make checks` runs the
project's own checks (flat timing across the engine and its tiles, clock
insertion and skew, the PLL keep-out and supply, utilization and SLVT share,
the scan shift and capture simulation against the synthesized netlist,
the four-state simulation, the column queue proof, the outline of both
GDS files, the tile port budgets in every position, the spine register
that faces every tile pin in the synthesized engine, the clock slew at
SS on every net of the tree and the tile's output pin buffers), and
`make checks-bad` shows each of them failing on its bad input. `make handoff`
writes the views that chip integration takes (GDS, abstracts, timing models,
netlists, parasitics and constraints of the tile and of the engine,
the PLL's views and a manifest) from the layouts and sign-off runs that
`make signoff` leaves, into
`build/handoff/`, and reads each of them back. Build output goes to `build/`.
