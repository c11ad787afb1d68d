Release 2.0 build with the clock gates on the column taps (tile-signoff-10, engine-signoff-8, release-4, handoff-5)
==================================================================================================================

A clean clone of commit bba586d, with an empty build folder, ran ``make
signoff THREADS=8`` from 13:36 to 14:28 UTC (52 minutes). It holds the
first release 2.0 build's sources (runs/release-3.rst) with the clock gates
of each spine branch on the column taps (runs/clock-insertion-1.rst), the
routed hold stage's second routing pass after a router marker, the engine
stages' cleaning of later stages, and the pin copy step's exit status. Both
levels sign off, and the engine's layout equals clk-1's:

::

   tile:    SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   engine:  SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   engine routed hold: 2 router markers, their nets routed again
   engine routed hold: 40 cells added (...), 26 resized, 0.00 um at most from their start, 126 nets routed again, no router marker
   clock insertion SS: 53072 tile registers, insertion 563.2 ps (limit 595), skew 61.0 ps (limit 100)
     5180 top registers, latest 580.1 ps at u_load_demux.beat_data[78]$_DFF_P_/CLK, held to the insertion limit
   PASS clock insertion SS
   hold buffers   1130  in all
   hold cells area 89.91 um2

Every own check of ``make checks`` passed in the same run (flat timing in
both modes at SS and FF, clock insertion at SS and FF, the PLL keep-out,
supply and interface, utilization and SLVT share, scan shift and capture,
the four-state reset simulation, the column queue proof and the outline of
both GDS files). ``make checks-bad`` afterwards saw each of the nine checks
fail on its bad input. The tile's figures equal tile-signoff-9's.

.. list-table::
   :header-rows: 1

   * - figure
     - release-3 build (778c448)
     - this build (bba586d)
   * - engine setup, func SS (sign-off)
     - +17.9 ps
     - +29.3 ps
   * - engine hold, FF (sign-off)
     - +6.3 ps
     - +7.5 ps
   * - flat setup and hold, func
     - +17.9 and +6.3 ps
     - +27.1 and +7.5 ps
   * - clock insertion, tiles' registers, SRAMs, top's registers (SS)
     - 573.6, 587.4, 633.0 ps
     - 563.2, 577.1, 580.1 ps
   * - sign-off's clock skew over every clock pin
     - 88.0 ps
     - 47.6 ps
   * - engine hold cells (area)
     - 1,211 (97.80 um2)
     - 1,130 (89.91 um2)
   * - engine power, estimate
     - 513.67 mW
     - 513.66 mW
   * - engine drop, VDD
     - 1.28%
     - 1.27%
   * - engine placed cells
     - 19,268
     - 18,980

Release bars
------------

``make release THREADS=8`` on that build passed at both levels (release-4):

::

   SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spmspv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

Hand-off
--------

The hand-off (handoff-5) ran ``make handoff`` and ``make handoff-bad`` on
the same build at 4ff4891, whose flow files equal bba586d's but for the
hand-off's default run names. It wrote 27 files (428 MB) from
tile-signoff-10 and engine-signoff-8. Every view was read back (``PASS gds``
and ``PASS read back ... LEF and Liberty`` for both levels and the PLL), and
the manifest passed against sign-off's inputs (``PASS manifest: 27 files``).
``make handoff-bad`` failed on every damaged copy as it must.

What was not checked
--------------------

The tile budget check was added after this build and fails on it (561 of
1,816 tile pins over 250 ps, runs/tile-budgets-1.rst). The
routed hold stage's second routing pass is not listed in its summary.
