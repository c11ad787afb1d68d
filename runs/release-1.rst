Release 1.0 build (tile-signoff-6, engine-signoff-4, release-1)
=================================================================

A clean clone of commit 7fb32a0, with an empty build folder, ran
``make signoff THREADS=8`` as one command, from 21:57 to 22:42 UTC (45
minutes): synthesis and the layout flow of both levels to GDS, the whole
sign-off of the tile (tile-signoff-6) and of the engine on the tile's views
(engine-signoff-4), both recorded in ``runs/signoff.csv``, and the project's
own checks on the same views. Both sign-offs end in ``SIGNOFF PASS`` with the
die-area goals, and every own check passes. ``make checks-bad`` on the same
views then showed each own check failing on its bad input. The release bars
(``make release``, run as its two commands on that build) give
``SIGNOFF PASS`` at both levels with nothing open (release-1).

::

   make signoff, tile:    SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff, engine:  PASS  goals        2 of 2 items passed, 0 s
                          PASS  faults       8 of 8 items passed, 67 s
                          SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   release, tile:         SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release, engine:       PASS  record       16 of 16 items passed, 0 s
                          SIGNOFF PASS spmspv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

Two attempts before it did not get that far. The first passed
``--release`` with ``--record``, which the sign-off command refuses
("CI and releases compare figures with the record"), so the release bars
are now a target of their own. The second built the engine on views of the
placed tile: the view stage was chosen when make read its files, before the
tile was routed, and the tile's clock pin carried no tree latency (3.7 ns of
insertion at the engine's flow). ``make signoff`` now builds the engine in
a second make once the tile is routed (7fb32a0).

The layout is the same as in the trial build of the hold work
(engine-hold.rst): with eight threads the flow repeats exactly, and the
tile's figures equal tile-signoff-5's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tile
     - engine
   * - setup, func SS
     - +65.3 ps
     - +20.6 ps
   * - setup, shift SS
     - +4.74 ns
     - +42.7 ps
   * - hold, func FF
     - +13.0 ps
     - +8.1 ps
   * - hold, shift FF
     - +13.0 ps
     - +7.5 ps
   * - static drop, VDD and VSS
     - 0.455% and 0.410%
     - 1.28% and 1.23%
   * - static drop, VDD_PLL and VSS_PLL
     -
     - 0.26% and 0.47%
   * - power, estimate
     - 63.1 mW
     - 514.0 mW
   * - cells after synthesis, placed
     - 27,208, 30,385
     - 14,331, 20,316 (231,952 over all levels)
   * - die area (goal)
     - 16,726.1 um2 (16,727)
     - 160,797.8 um2 (160,800)
   * - global route overflow, router violations
     - 1 track, 0
     - 182 tracks, 0
   * - layout rules
     - 0 on 36 of 176 windows
     - 0 on 336 of 1,679 windows
   * - hold buffers at the engine
     -
     - 2,569 (engine-hold.rst)

Own checks on the same views:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - flat timing, extracted, top and all eight tiles
     - setup +20.0 ps (func SS), +42.5 ps (shift SS); hold +8.2 ps (func
       FF), +7.5 ps (shift FF); no failing endpoint
   * - clock insertion and skew over 53,072 tile registers
     - 562.1 ps and 67.4 ps at SS, 364.8 ps and 42.4 ps at FF
   * - ``clk_core_out`` against the 594 port registers' mean
     - -4.7 ps at SS, +3.3 ps at FF, window 55.6 ps
   * - PLL keep-out, supplies and interface
     - no cell, wire or digital grid in the keep-out; own supply nets;
       interface timing met in both modes
   * - SLVT share
     - 1.3% of 30,385 cells (tile), 3.3% of 20,316 (engine)
   * - scan
     - 9 chains shift 64 bits past their length without error; two
       captures of 58,319 flops match the synthesized netlist, 4,242 bits
       not predicted
   * - four-state reset run, column queue proof
     - pass

What was not checked: the rule deck ran on the windows that it draws, LVS
traced metal without device extraction, power and drop rest on typical-only
SRAM views and the PLL's stated figures, and the flow repairs only at
estimated parasitics (see the README).
