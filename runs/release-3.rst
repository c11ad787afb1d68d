Release 2.0 build (engine-signoff-6, fix-1, tile-signoff-9, engine-signoff-7, release-3, handoff-4)
=====================================================================================================

A clean clone of commit a63c1b4, with an empty build folder, ran ``make
signoff THREADS=8`` from 08:53 to 09:45 UTC (52 minutes). The tile signed
off, and its own leakage recovery swapped 1,667 of 1,840 SLVT cells to LVT
(63.077 mW). The engine's sign-off (engine-signoff-6) failed two items, and
DRC, LVS, IR, goals and faults passed:

::

   fail slew/func/SS: 12 pins over; worst _16134_/B 0.3431 ns (at most 0.32), _16572_/B 0.3431 ns (at most 0.32)
   fail other/rst_n: rst_n, u_pll.lock, u_pll_control.hold, u_merge.result_exception: matches no crossing that an earlier entry has not taken

The crossing entry was release 1.1's, written for the ECO's gate-level path
into ``u_merge.result_exception``. The synthesized RTL has no asynchronous
path into that flag, so the entry went (0968cb3). The slew misses were on
nets that the routed hold stage's new wires had made worse: after its
repair the flow's own extraction still showed 3 nets over a limit, among
them a scan flop's QN at 345 ps, and the stage did not stop on that. The
stage now repairs the nets that miss again, with hold repaired after the
sizing (a driver sized up for slew took a scan hop's hold from +7.6 to
+0.7 ps in the flow's reading), routes the changed cells, and stops if any
net is left over a limit (fix-1 on the same layout: 12 cells changed, no
miss, hold cells 1,211).

A second clean clone, of 778c448, ran ``make signoff THREADS=8`` from 09:47
to 10:36 UTC (49 minutes). Both levels sign off, and the layout of the
engine equals fix-1's:

::

   tile:    SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   engine:  SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   engine routed hold: electrical round 1 changed 12 cells and routed 20 nets again, no router marker
   hold buffers   1211  in all
   hold cells area 97.80 um2

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (tile-signoff-7, eco-signoff-1)
     - release 2.0 (tile-signoff-9, engine-signoff-7)
   * - tile setup, func, SS / hold, FF
     - +65.3 / +13.0 ps
     - +43.8 / +12.9 ps
   * - tile power, SLVT cells
     - 63.119 mW, 1.3%
     - 63.077 mW, 0.6%
   * - engine setup, func, SS / shift, SS
     - +15.5 / +40.7 ps
     - +17.9 / +154.2 ps
   * - engine hold, func and shift, FF
     - +8.0 / +7.4 ps
     - +6.3 / +6.3 ps
   * - engine hold cells (area)
     - 2,573 (233.44 um2)
     - 1,211 (97.80 um2)
   * - engine power
     - 514.05 mW
     - 513.67 mW
   * - engine drop, VDD / VSS
     - 1.29% / 1.23%
     - 1.28% / 1.23%
   * - shapes past the outline, tile / engine
     - 14,767 / 83,536
     - 0 / 0

The own checks (``make checks`` within ``make signoff``) pass but one:

::

   PASS flat timing func SS      (setup +17.9 ps)        PASS flat timing func FF   (hold +6.3 ps)
   PASS flat timing shift SS     (setup +155.4 ps)       PASS flat timing shift FF  (hold +6.3 ps)
   FAIL clock insertion SS       tiles 573.6 ps, SRAM pins 587.4 ps, top registers 633.0 ps (limit 595)
   PASS clock insertion FF
   PASS pll keep-out, supply and interface
   PASS slvt tile 0.6%, engine 3.9%; utilization tile 54.33% at the floorplan
   scan: PASS, 9 chains shift 64 bits each past their length; two captures match the synthesized netlist
   xcheck: PASS; column queue proof PASS
   PASS outline spmspv_tile and spmspv_engine: no shape past the die

The clock check reads the top's own registers since the review of this
release (5c9c4cf). 1,755 of the top's 5,180 registers arrive after 595 ps at
SS, on the port and facing branches, which are delayed onto the tiles'
registers by design. It stands in ``signoff/pending`` with its cause.

The release bars (release-3) are the two commands of ``make release`` on
that build, from 11:50 to 12:35 UTC, each comparing its figures with the
record that the build wrote:

::

   release, tile:    SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release, engine:  PASS  record       16 of 16 items passed, 0 s
                     SIGNOFF PASS spmspv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

The hand-off (handoff-4) ran ``make handoff`` and ``make handoff-bad`` on
the same build at 3cd419f, whose flow files equal 778c448's. It wrote 27
files (431 MB): GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the
constraints of both modes for the tile and the engine, and the PLL's views.
Every view was read back (``PASS gds``, ``PASS read back ... LEF and
Liberty`` for both levels and the PLL) and the manifest passed against
sign-off's inputs (``PASS manifest: 27 files``). ``make handoff-bad`` failed
on every damaged copy as it must.

The pictures: the engine's was drawn from this build. The tile's and the
column close-up were not, since the picture step stopped with GUI-0078
(failed to write the image) twice, also with an absolute folder, so the
README keeps release 1.1's and says so.
