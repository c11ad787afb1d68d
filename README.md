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

This is **release 2.4**, which mends the spine's handling of a core reset
at the data ports and the order of two STATUS bits. The pins, their order,
the outlines, the tile and its port budgets are release 2.3's. What changed
from 2.3:

- Each data port (`mat_ready`, `vec_ready`, `res_valid`) has a gate of two
  registers (`spmspv_port_gate`) that the core reset clears at once and
  that opens only after the unit behind the port has been reset, however
  short the reset. The port handshakes follow the units'
  registers alone, so the reset's asynchronous assertion reaches only the
  pins and the reset registers, and `SWAP_PENDING` falls at the APB two
  core cycles after `ACTIVE_BUFFER` changes (design review, rows 75 to
  80).
- The bench has a case of reset pulses between two edges at dividers of 9
  and 1 and in test mode (`core_reset_pulse`), and two own checks judge
  what a zero-delay bench cannot: `make check-reset-reach` traces the core
  reset's assertion through the synthesized engine, and `make
  check-status-order` simulates the two STATUS bits' crossing with either
  path delayed up to its bound (runs/reset-bench-1.rst,
  runs/spine-checks-1.rst). Both run in CI.
- The interface specification states the reset, STATUS and register map
  rules that a reader could not settle, and in test mode a core reset
  must hold two rising edges of `clk_core` and an APB reset two of `pclk`.
- The routed stage bounds the routed trunk taps by the plan's 15 ps
  between taps (runs/trunk-2.rst), and the boundary flow puts at most the
  rule's five repeaters on a chain (runs/boundary-nets-2.rst).

The release was built from a clean clone of 3870591 with an empty build
folder, stage by stage as `make signoff` runs them (THREADS=10 to 12). Both
levels give `SIGNOFF PASS` (tile-signoff-14, 29 passed; engine-signoff-14,
30 passed), and `make checks` passes every own check, so the pending list
is empty. The engine's first two layouts of this release did not sign off
(engine-signoff-12 and 13, runs/release-8.rst). `make checks-bad`,
`make handoff-bad` and `make check-models-bad` saw every check fail on its
bad inputs. `make handoff` (handoff-9) wrote 35 views with the interface
view and passed its model check once the view kept the cones of its gates'
other inputs (d49b4fc). `make release` passed the release bars at both
levels (tile 30, engine 31 passed).
The pictures above are drawn from the release build. Tile 158.436 by
105.57 um (16,726.1 um2), die 727.164 by 221.13 um (160,797.8 um2).

Release 2.3 was built at e59f159 with its engine remade at 0693b4e
(runs/release-7.rst), release 2.2 at 03cc111 (runs/release-6.rst), release
2.1 at 07ea711 (runs/release-5.rst), release 2.0 at bba586d
(runs/release-4.rst), and release 1.1 was a functional ECO on the frozen
engine of release 1.0, which builds from its own commit, 8bd4bcd
(runs/eco-1.rst).

## Targets

Figures come from the release build at 3870591 (release-8) and name the
sign-off or own check that made them.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| core clock, tile | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, both modes | setup +47.6 ps (func, SS), +4.73 ns (shift) | tile-signoff-14 | met |
| hold, tile | 8 ps uncertainty, every corner | +13.4 ps (FF) | tile-signoff-14 | met |
| core clock, engine | as above | setup +19.5 ps (func, SS), +278.4 ps (shift, SS); flat across the top and all tiles +19.4 ps and +278.3 ps | engine-signoff-14 | met |
| hold, engine | as above | +7.8 ps (func and shift, FF); flat +7.8 ps in both | engine-signoff-14 | met |
| insertion from the PLL | under 595 ps | 524.5 ps at SS to the tiles' registers, 529.8 ps to their SRAM clock pins and 551.9 ps to the top's own registers (own check) | engine-signoff-14 | met |
| skew across tiles | under 100 ps | 55.8 ps at SS over the 53,072 tile registers (own check); sign-off's figure over every clock pin is 65.6 ps | engine-signoff-14 | met |
| `clk_core_out` | within the port window of 55.6 ps | +2.8 ps at SS, +3.8 ps at FF from the 596 port registers' mean (own check) | engine-signoff-14 | met |
| clock slew at SS | sign-off's 60 ps clock-pin limit (at TT), read at SS on every tree net | every pin at most 56.5 ps in func and shift (own check); 34.1 ps at TT (sign-off) | engine-signoff-14 | met |
| static IR drop | 0.6% in a tile, 2.4% for the top | 0.361% (tile); 1.26% VDD, 1.29% VSS, 0.26% and 0.47% on the PLL's supply (top) | tile-signoff-14, engine-signoff-14 | met, estimate |
| SLVT share | at most 25% of cells per level | 0.6% (tile), 4.9% (engine), final netlists (own check) | engine-signoff-14 | met |
| sustained rate | 0.7 products per lane per cycle | 0.745 (lowest tile) | bench-2, every sign-off run since | met on the RTL and the gate-level runs |
| tile size | about 26,000 cells | 27,225 at four lanes (24,311 at three, 21,726 at two, release 2.0) | tile-signoff-14 | four lanes kept, 4.7% over |
| top size | about 14,000 cells | 14,483 after synthesis, 20,711 placed with 1,261 hold cells | engine-signoff-14 | |
| engine size | about 222,000 cells | 232,283 (eight tiles and the top), 64 SRAMs | engine-signoff-14 | 4.6% over, from the tiles |
| tile utilization | 54% at about 1.5:1 | 54.32% at the floorplan (own check); 158.4 by 105.6 um | tile-signoff-14 | met |
| die | two rows of four tiles, spine and channels at most 10 um | 727.2 by 221.1 um, spine 9.99 um, channels 2.268 um | engine-signoff-14 | met |
| outline and edges | every shape inside its outline, and half the deck's spacing at the abutting edges | no shape past the die, every abutting edge clear in both GDS files and the memories' abstracts (own check) | engine-signoff-14 | met |
| engine hold cells and power | at most 1,500 hold cells, their area below release 1.1's 233.44 um2; at most 514.6 mW | 1,261 hold cells, 94.14 um2 (`make report-hold-engine`); 514.22 mW | engine-signoff-14 | met |
| tile port budgets | one set in every position | 0 of 1,816 tile pins over their figure in any position and mode (own check): worst input 540.0 of 740 ps (`u_tile_7/ld_data[25]`), worst output 421.8 of 740 ps (`u_tile_0/stat_grants[0]`), `out_valid` 368.3 of 750 ps | engine-signoff-14 | met |
| tile boundary rule | the rule that the budgets are derived from, held by the engine | 0 of 1,124 boundary nets outside the rule, 0 of 3,211 routed chain nets over 65 um, the longest 64.2 um (own check) | engine-signoff-14 | met |
| tile port structure | every tile port registered on the top's side | 1,800 of 1,808 signal pins face one register, the 8 `out_valid` pins are admitted with their own figure (own check) | engine-signoff-14 | met |
| tile pin buffers | every signal output behind a BUFx4 or stronger within 10 um of its pin | every one of the 52 outputs (own check) | engine-signoff-14 | met |
| core reset at the data ports | no port accepts a transfer while the logic behind it is in reset | the core reset's assertion reaches only the reset registers, the port gates and, through them, the three pins in the synthesized engine; the two STATUS bits cross in order with either path delayed up to its bound (own checks); the bench's reset pulses pass | engine-signoff-14 | met |
| timing views | every model and the interface view within the stated tolerance of the layout | `make check-models` passes at both levels in func and shift at SS and FF: the interface view reads every streaming port within 0.10 ps of flat timing, and the most optimistic model figure is 3.18 ps (`scan_out` setup in shift at SS, against a tolerance of 4 ps); the tile's models at most 0.01 ps more optimistic than flat | handoff-9 | met, one-sided |
| function | bit-exact results, every bench run | 16 of 16 bench items pass at the engine and 15 of 15 at the tile; lines and branches 100% at both levels; mutants pass with two survivors listed below; the 13 planted faults caught at the engine | engine-signoff-14 | met |
| layout rules, LVS | no violation | both levels clean on the windows that the deck draws (336 of 1,679 in the engine); LVS by metal trace; no router marker | tile-signoff-14, engine-signoff-14 | met |

## What is open

- The boundary rule and the clock slew, open in release 2.3, pass on this
  layout, and no change was made for the clock gate output that read
  62.5 ps there (56.5 ps at most here). The chain nets' second route still
  does not bound the detailed router, so a later layout can leave a chain
  net over 65 um again (release 2.3 had two, the first layout of this
  release one). The engine's hold margin at FF fell from +11.8 ps to
  +7.8 ps, 2.1 ps under release 2.1's +9.9 ps in func that the design
  review asks to hold (row 54). The worst path is a scan hop from
  `u_merge.skid_data[30]` to the scan input of `u_merge.res_data[90]`,
  which the routed stage left at 7.8 ps against its aim of 11 ps; no ECO
  was made for it.
- The port gates hold a data port closed after a core reset in test mode
  that is shorter than the two edges that the specification requires, so
  only a reset that holds two edges opens it again; the core's state, the
  matrix stores included, is then unpredictable. An APB reset in test mode
  must likewise hold two edges of `pclk`, or the APB registers may keep
  their values (interface specification, Test mode; design review, rows 79
  and 81). The spine reset register samples the reset's assertion as a
  plain register, and its resolution time is not derived (row 80). The reset reach check reads the
  synthesized netlist, not the layout's, and the status order check
  models no clock skew between the two launching registers.
- The budget derivation times every stage wholly on M4, while the rule
  allows up to 2 um a pin on the layers below (the release build uses at
  most 0.5 um). The review estimates about 1 ps a stage, which would bring
  the top's side over the 720.9, 724.4 and 731.3 ps that the figures rest
  on (design review, row 71). It has not been timed.
- The tile's views fall back to the router's extraction when sign-off
  leaves no extraction of a corner (row 73), and the second route of the
  chain nets may allow a net over 65 um when its pins are more than 54 um
  apart (row 74).
- The model check's tolerance (4 ps, one-sided) comes from the largest
  optimism measured on one build, not from a bound for any layout.
  Pessimism is not bounded: the shift model reads the streaming ports up to
  75.7 ps pessimistically, since it has no common clock path between
  `clk_core_out` and the port registers. The TT views are written and read
  back but not compared, and five reset and divider-hold slacks bounded by
  `set_max_delay` (two in func, three in shift) are left out
  (runs/views-1.rst). The interface view still leaves 812 inputs of its
  gates open, those driven from `pclk` registers or held constant
  (runs/release-8.rst).
- The edge check judges one rule a layer on M1 to M9 and their vias,
  against a neighbour that is this engine. Cell layers are reported, not
  judged, the memories count by their kit abstracts, and sign-off's rule
  deck runs on sampled windows, so no two abutting engines were checked as
  one layout (runs/edges-1.rst).
- Over the south row of tiles each engine M8 strap lies over the tile strap
  of the other net, and the via stacks step 3.24 um along M7 to reach
  their own net; the north row is straight. The tile's drop is computed
  with feeds at x = 2.7 + 5.4i um, up to 2.7 um from the engine's via
  stacks that feed it (integration note, Power hookup).
- The rule's clock offset of 35 ps is judged by the budget check through
  each register's own clock, not by the boundary check; 546 of the 2,148
  facing registers hang on another column's branch, all in their tile's
  half.
- The top's own registers reach 551.9 ps of insertion at SS (567.9 ps in
  release 2.3). Three spine branches (`clk_face_2`, `clk_spine_3`,
  `clk_port`) are still set by their gated part: at the tree's estimate
  their registers are balanced 15.5 to 28.5 ps after their column's tile
  target. The routed trunk taps lie 5.6 ps apart, where the tree balanced
  them on estimated wires (runs/trunk-2.rst).
- The trunk is routed first on M6 at three times the spacing, but its rule
  sets no width, and whether the router kept the spacing into the pins is
  not measured (runs/trunk-1.rst).
- Loads at tile pins on nets that a mode holds constant are not checked
  for their wire across the pin in the own flat timing (flat-timing-2).
- The own scan check cannot predict the bits that a memory's read data
  loads in capture (3,536 bits in two captures of 58,325 flops), and its
  limit of 10% unpredicted bits has no bad input of its own (scan-check-2).
  The PLL's lock reaches the lock synchronizer in capture and is taken from
  the shift run into the reference, so a fault on the PLL's inputs is not
  seen by that check (scan-capture-1).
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
  faults stand for it there. The draw holds one mutant of the new spine
  logic, so 24 were made by hand: G4 (a port gate that ignores its unit's
  reset register) is equivalent at the ports, and every other one is caught
  by the bench, the reset reach check or the status order check
  (runs/reset-bench-1.rst, runs/spine-checks-1.rst).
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
of both levels, the four-state reset simulation of the RTL, the column
queue proof, the reach of the core reset's assertion in the synthesized
engine and the order of `SWAP_PENDING` and `ACTIVE_BUFFER` at the APB.
From a fresh clone with an empty `HOME`, `.ci/run` takes 7 to 10 minutes
at eight threads, most of them in the mutants.
`make place` builds both levels to placement, and `make signoff` builds
both levels to GDS from a clean checkout, then runs the sign-off of the
tile and of the engine and the project's own checks on their views
(50 minutes from an empty build folder to both sign-offs at ten to twelve
threads, release-8, more than half of it in the engine's sign-off, and 17
minutes for the own checks). `make release` then
judges that build against the release bars. The README's pictures are generated by
`make doc/images/engine_final.png`, `doc/images/tile_final.png` and
`doc/images/engine_column.png`, the last two from the final DEF of each
level after `make gds-tile gds-engine`. `make checks` runs the
project's own checks (flat timing across the engine and its tiles, clock
insertion and skew, the PLL keep-out and supply, utilization and SLVT share,
the scan shift and capture simulation against the synthesized netlist,
the four-state simulation, the column queue proof, the outline of both
GDS files, the tile port budgets in every position, the spine register
that faces every tile pin in the synthesized engine, the clock slew at
SS on every net of the tree, the tile's output pin buffers, the
boundary rule on the routed engine, the reach of the core reset's
assertion and the order of the swap status bits at the APB), and
`make checks-bad` shows each of them failing on its bad input. `make handoff`
writes the views that chip integration takes (GDS, abstracts, timing models
per mode and corner, the engine's interface view of its streaming ports,
netlists, parasitics and constraints of the tile and of the engine,
the PLL's views and a manifest) from the layouts and sign-off runs that
`make signoff` leaves, into `build/handoff/`, reads each of them back, and
compares every model with its level timed flat (`make check-models`).
Build output goes to `build/`.
