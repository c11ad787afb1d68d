Release 1.1 build (tile-signoff-7, engine-signoff-5, eco-signoff-1, release-2)
================================================================================

A clean clone of commit 59d45b0, with an empty build folder, ran
``make signoff THREADS=8`` as one command, from 02:28 to 03:25 UTC (57
minutes): synthesis and the layout flow of both levels to GDS, the ECO of
release 1.1 on the routed engine (eco-1), the whole sign-off of the tile
(tile-signoff-7), of release 1.0's engine (engine-signoff-5) and of the
ECO'd engine (eco-signoff-1), the last two side by side, all recorded in
``runs/signoff.csv``, and the project's own checks on the views of both
engines. Every sign-off ends in ``SIGNOFF PASS`` and every own check
passes. The tile's and the 1.0 engine's figures equal those of tile-signoff-6
and engine-signoff-4: the flow repeats exactly at eight threads.

::

   make signoff, tile:    SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff, 1.0:     SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff, ECO:     PASS  frozen       5 of 5 items passed
                          PASS  equiv        6 of 6 items passed
                          PASS  goals        5 of 5 items passed
                          PASS  faults       12 of 12 items passed
                          SIGNOFF PASS spmspv_engine-eco: 31 passed; not applicable: antenna, rebuilt, record
   release, tile:         SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release, 1.0:          SIGNOFF PASS spmspv_engine: 31 passed; not applicable: frozen, antenna, rebuilt
   release, ECO:          PASS  record       16 of 16 items passed, 0 s
                          SIGNOFF PASS spmspv_engine-eco: 32 passed; not applicable: antenna, rebuilt

The release bars (release-2) are the three commands of ``make release``, run
side by side at five threads each on that build, from 03:25 to 04:33 UTC;
each compares its figures with the record that the build wrote.

The ECO's sign-off, item by item where it differs from 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - frozen
     - 0 changes in ports, pins, pin order, outline and placement against
       the routed 1.0 engine's DEF
   * - equiv, rtl
     - 166 of 166 outputs and 5,257 of 5,257 registers (next state, clock,
       reset) proved equal to the synthesized patched RTL and to the
       patched RTL, with ``scan_en`` at 0
   * - crossings
     - 13 of 13, with the new synchronizer of the exception bit under the
       single status bits' entry and the exception flag's reset assertion
       under an entry of its own
   * - bench, coverage
     - 12 of 12 runs, each release 1.0 case with the new cases joined;
       lines 773 of 773, branches 329 of 329
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic; the two
       survivors of mutants-2
   * - faults
     - 12 of 12 caught: the eight of 1.0 and four in the new bit
   * - goals
     - lane rate 0.745, die area 160,797.8 um2, cells added 80 (at most
       206), cells moved 0 (0), nets rerouted 495 (560)
   * - drc, lvs
     - 0 on 336 of 1,679 windows; LVS by metal trace
   * - ir
     - 1.29% VDD, 1.23% VSS, 0.26% VDD_PLL, 0.47% VSS_PLL

Own checks on the ECO'd engine's views (``make checks-eco``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - flat timing, extracted, top and all eight tiles
     - setup +8.5 ps (func SS), +40.4 ps (shift SS); hold +8.0 ps (func
       FF), +7.4 ps (shift FF); no failing endpoint
   * - clock insertion and skew over 53,072 tile registers
     - 562.2 ps and 67.4 ps at SS, 364.8 ps and 42.4 ps at FF
   * - ``clk_core_out`` against the 595 port registers' mean
     - -3.7 ps at SS, +3.6 ps at FF, window 55.6 ps
   * - PLL keep-out, supplies and interface
     - no cell, wire or digital grid in the keep-out; own supply nets;
       interface timing met in both modes
   * - SLVT share
     - 3.3% of 20,396 cells (engine)
   * - scan
     - 9 chains shift 64 bits past their length without error; two
       captures of 58,325 flops match the synthesized patched netlist,
       3,976 bits not predicted
   * - four-state reset run on the patched RTL, column queue proof
     - pass

``make checks-bad CHECK_STAGE=final`` on the 1.0 engine's views and
``make checks-bad-eco`` on the ECO'd engine's, both on the same build, show
each of the seven own checks failing on its bad input (the flat timing on
two, the scan check on both of its inputs).

What was not checked: the rule deck ran on the windows that it draws, LVS
traced metal without device extraction, power and drop rest on typical-only
SRAM views and the PLL's stated figures, the flow repairs only at estimated
parasitics, and the router's repair moved 355 nets that the ECO does not
touch, which no check compares with 1.0 net by net (see the README).
