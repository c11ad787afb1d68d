release-5: the release 2.1 build
================================

Release 2.1 was built from clean clones of main. The first, at c49443f
(``make signoff THREADS=8`` from an empty build folder), gave ``SIGNOFF
PASS`` for the tile and failed the engine's sign-off on two small
misses::

   fail slew/func/SS: 1 pins over; worst hold4199/A 0.3228 ns (at most 0.32)
   fail hold/shift/FF: -0.001454 ns (at least 0), mat_data[249] to u_load_demux.beat_data[249]$_DFF_P_/D; 12 of 11922 endpoints miss, by 0.004865 ns in all

The routed hold stage had read +5.4 ps at that input and had left the
hold cell's input under the kit's 320 ps, so its extraction read the east
inputs 6.9 ps above sign-off's. 07ea711 raises the stage's aim from 6 to
9 ps and its bound of new cells from 200 to 400, and has it repair every
net over 300 ps of slew. The same clone was brought to 07ea711 and the
engine built again (``make gds-engine`` and ``make signoff-engine``); the
tile's inputs did not change, so its layout and sign-off stand. A second
clone at 07ea711 with an empty build folder gave a tile and an engine
layout whose final DEF files are byte for byte those of the first
(md5 8d19ba2f... and 3f396667...), and ``SIGNOFF PASS`` for the tile. Its
engine sign-off was stopped to leave the machine to the release bars.

Sign-off
--------

::

   SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (bba586d)
     - release 2.1 (07ea711)
   * - tile setup func SS, hold FF
     - +43.8, +12.9 ps
     - +50.4, +13.8 ps
   * - engine setup func SS, shift SS
     - +29.3, +144.2 ps
     - +15.5, +176.7 ps
   * - engine hold func FF, shift FF
     - +7.5, +7.5 ps
     - +9.9, +1.1 ps
   * - insertion at SS: tiles, SRAM clock pins, top's registers
     - 563.2, 577.1, 580.1 ps
     - 558.7, 572.2, 590.3 ps
   * - skew across the tiles (own check, sign-off)
     - 61.0, 47.6 ps
     - 59.9, 63.2 ps
   * - trunk at the taps after the tree's estimate
     - +27 ps (routed with the signals)
     - +12.7 to +16.1 ps (routed first)
   * - engine hold cells, area
     - 1,130, 89.91 um2
     - 1,252, 90.12 um2
   * - power
     - 513.66 mW
     - 513.89 mW
   * - static drop, top (VDD, VSS)
     - 1.27%, 1.23%
     - 1.21%, 1.23%
   * - tile pins over their -max figure
     - 561
     - 526
   * - tile pins under their -min figure
     - 34 (at 0 ps)
     - 0 (at -30 ps for outputs)
   * - clock tree pins over 60 ps at SS
     - 601
     - 124

The top's registers lost 10 ps of insertion margin at a gated merge queue
register on ``clk_face_2``, although the trunk reached the taps about 12 ps earlier:
the tile was built again with its new constraints and the branches were
balanced onto it again, and the gated part of ``clk_face_2`` sets that
branch's target (design review, row 39). The engine's setup margin fell
to +15.5 ps, the hold margin in shift to +1.1 ps.

Own checks
----------

``make checks`` on the build: flat timing, clock insertion and skew, the
PLL keep-out and supply, utilization and SLVT share, the scan shift and
capture (9 chains, 0 shift errors), the four-state reset check, the column
queue proof, the outline and the tile structure pass. Two fail, both in
``signoff/pending``::

   FAIL tile budgets func SS max: 526 of 1816 judged pins over their -max figure
   PASS tile budgets shift SS max
   PASS tile budgets func FF min
   PASS tile budgets shift FF min
   PASS tile structure
   FAIL clock slew func SS
   FAIL clock slew shift SS

``make checks-bad`` on the build saw every own check fail on its bad
inputs, with one mistake of its own: the budget check failed on
``out_end`` of ``u_tile_6`` as it must, but the target's grep took no minus
sign in the output's -min figure of -30 ps and stopped. 585b72f mends the
grep, and the target then passed on the same build::

   tile budget check: failed on every bad input as it must

Release bars and hand-off
-------------------------

The release bars ran on this build, each level in its own folder, as
``make release`` runs them::

   SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spmspv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff`` (handoff-6, at 37b7b04, which names the sign-off runs in
its manifest) wrote the views of both levels and the PLL's and read each
back (``PASS manifest: 27 files``), and ``make handoff-bad`` saw the
read-back and the manifest fail on every bad input.

Not run on this build: the engine sign-off of the second clone.
