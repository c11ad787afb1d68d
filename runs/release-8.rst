release-8: the release 2.4 build
================================

Release 2.4 mends the spine's reset and STATUS faults (design review, rows
75 to 80). The engine was laid out four times for it; the fourth, a clean
clone of 3870591 with an empty build folder, is the release build.

Layouts of the release
----------------------

.. list-table::
   :header-rows: 1

   * - layout
     - outcome
   * - clean clone of afc6bf3, routed stage at db014a2
     - the routed stage stopped on the trunk taps (trunk-2); after the
       stage's bound was mended, sign-off failed crossings (the port gates
       taken as reset synchronizers, the lock entry naming the pins),
       exceptions (two 2.5 ns bounds from lock and the divider hold to the
       pins, which now leave from the gates, on no path) and faults (a
       planted fault that no longer applied), engine-signoff-12; DRC and
       every other check passed. One routed chain net was 67.0 um long.
   * - the same folder at bb265e7 (crossing entries for the gates, the two
       bounds removed)
     - crossings and exceptions passed; stopped during its rule checks once
       the boundary check failed on three nets with six repeaters
       (boundary-nets-2), engine-signoff-13
   * - a scratch folder with the second build's tile, the repeater count
       capped (8314d83)
     - routed with 0 nets outside the rule and no chain net over 65 um; its
       sign-off was not counted (below)
   * - clean clone of 3870591
     - the release build, byte-identical final DEFs to the third at both
       levels

Two runs were not counted. A tile sign-off of a clean clone of 8314d83 and
the third layout's engine sign-off were running when ``/dev/null`` was
replaced for about 30 seconds on the machine, and tools in both failed to
start. The tile run also showed a fault of the bench: its gate-level runs
failed from one random start state, with ``res_valid`` read high at the
first ``clk_core`` edge, before the port gate's register had seen the
reset's falling edge. 616e4af leaves that edge out of the transfer count,
as the bench already did for its pin checks, and the tile's gate-level runs
then passed from every seed (a separate ``--only gatesim`` run on that
tile).

Release build
-------------

Stage by stage, as ``make signoff`` runs them::

   make gds-tile THREADS=10 && make signoff-tile THREADS=10
   make views-tile gds-engine THREADS=10 && make signoff-engine THREADS=12
   make checks CHECK_STAGE=final THREADS=4
   make checks-bad CHECK_STAGE=final THREADS=4
   make report-hold-engine
   make handoff THREADS=4
   make release THREADS=8

::

   SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat func SS setup: WNS 19.4 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   flat func FF hold: WNS 7.8 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   clock insertion SS: 53072 tile registers, insertion 524.5 ps (limit 595), skew 55.8 ps (limit 100)
   engine boundary check: 3211 routed boundary nets, 0 over 65 um, the longest 64.2 um
   PASS reset reach
   PASS status order

``make checks`` passed every own check and ``make checks-bad`` saw every
one fail on its bad inputs, the reset reach check's two damages and the
status order check's three patches included. The engine's sign-off took about
half an hour, 27 minutes of it in the rule deck.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (release-7)
     - release 2.4
   * - engine setup, func SS
     - +29.6 ps
     - +19.5 ps
   * - engine setup, shift SS
     - +104.2 ps
     - +278.4 ps
   * - engine hold, FF
     - +11.8 ps
     - +7.8 ps
   * - power
     - 514.12 mW
     - 514.22 mW
   * - IR drop, VDD and VSS
     - 1.25%, 1.29%
     - 1.26%, 1.29%
   * - hold cells
     - 1,253, 96.68 um2
     - 1,261, 94.14 um2
   * - insertion: tiles, SRAMs, top registers
     - 522.1, 527.5, 567.9 ps
     - 524.5, 529.8, 551.9 ps
   * - skew over the tile registers (own), every clock pin (sign-off)
     - 66.4 ps, 74.1 ps
     - 55.8 ps, 65.6 ps
   * - ``clk_core_out`` at SS and FF
     - -6.5 ps, -0.8 ps
     - +2.8 ps, +3.8 ps
   * - clock slew at SS, worst pin
     - 62.5 ps (failed)
     - 56.5 ps
   * - boundary nets outside the rule, chain nets over 65 um
     - 0, 2
     - 0, 0
   * - engine cells
     - 232,152
     - 232,283

The engine's worst setup path at SS runs from ``mat_valid``, with its
555 ps input delay, to ``u_load_demux.ready_reg`` (+19.5 ps). The worst
hold path at FF is a scan hop from ``u_merge.skid_data[30]`` to the scan
input of ``u_merge.res_data[90]`` (+7.8 ps), which the routed stage had
left at 7.8 ps on its own extraction against its aim of 11 ps.

Hand-off
--------

The first ``make handoff`` (handoff-9) wrote the views and read them back,
and the model check failed on the engine's func interface view::

   FAIL model check engine-func-SS: vec_data[31] setup clk_core: the model reads 194.96 ps against 190.37 ps flat, 4.59 ps optimistic
   FAIL model check engine-func-FF: mat_valid setup clk_core: the model reads 341.00 ps against 336.98 ps flat, 4.02 ps optimistic

The view had left the other inputs of the streaming gates open, and the
timer takes a gate's output slew as the worst over its timed inputs. The
port handshakes now form ``take`` from the units' ready registers, which
were such inputs. d49b4fc keeps each side input's fan-in cone back to its
registers on ``clk_core`` and their clock paths (590 side inputs through
614 cells; 812 inputs, driven from ``pclk`` registers or held, stay open).
``make handoff`` at d49b4fc then passed::

   interface view: 3804 cells (2799 on paths, 101 on clock paths), 2764 nets, 1140 held pins, 93285 cells removed
   model check: PASS at both levels
   PASS manifest: 35 files

Every streaming port of the view now reads within 0.10 ps of flat timing
(``vec_data`` setup at SS); the most optimistic figure of any model is the
shift model's ``scan_out`` setup at SS, 3.18 ps, against the 4 ps
tolerance. ``make handoff-bad`` and ``make check-models-bad`` failed on
every bad input as they must.


``make release`` passed the release bars at both levels::

   SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spmspv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

The README's pictures were drawn from this build after the hand-off.

What stays short
----------------

The engine's hold margin at FF, +7.8 ps in both modes, is 2.1 ps under
release 2.1's +9.9 ps in func, which the design review asks to hold (row
54); setup, +19.5 ps, is above release 2.1's +15.5 ps. No ECO was made for
the one scan hop that sets it.
