release-6: the release 2.2 build
================================

Release 2.2 was built from a clean clone of 03cc111 with an empty build
folder: ``make signoff THREADS=8`` (both levels to GDS, the tile's and the
engine's sign-off, then ``make checks``), followed on the same build by
``make release`` (the release bars of both levels), ``make handoff`` and
``make checks-bad``, at the same thread count, and ``make derive-budgets``
for the tile's side. ``make signoff`` took 126 minutes on a machine shared with three other
layout runs (730 minutes of CPU) and exited 0.
The final DEF files of both levels are byte for byte those of an earlier
build at 52b1c7f, whose flow files are those of 03cc111 (md5 1328e59b...
for the tile, e0bdffab... for the engine).

Sign-off
--------

::

   SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (07ea711)
     - release 2.2 (03cc111)
   * - tile setup func SS, hold FF
     - +50.4, +13.8 ps
     - +33.7, +13.3 ps
   * - engine setup func SS, shift SS
     - +15.5, +176.7 ps
     - +15.2, +183.4 ps
   * - engine hold func FF, shift FF
     - +9.9, +1.1 ps
     - +8.8, +8.8 ps
   * - flat timing setup func SS, hold FF (func, shift)
     - +15.5, +9.9, +1.0 ps
     - +14.5, +8.8, +8.8 ps
   * - insertion at SS: tiles, SRAM clock pins, top's registers
     - 558.7, 572.2, 590.3 ps
     - 516.1, 521.8, 539.5 ps
   * - skew across the tiles (own check, sign-off)
     - 59.9, 63.2 ps
     - 65.0, 50.3 ps
   * - ``clk_core_out`` against the port registers' mean, SS and FF
     - -12.5, -2.4 ps
     - +16.8, +12.2 ps
   * - clock tree pins over 60 ps at SS
     - 124
     - 0 (worst 55.0 ps)
   * - tile pins over their -max figure
     - 526 (against 250 ps)
     - 0 (against 740 ps, ``out_valid`` 750 ps)
   * - engine hold cells, area
     - 1,252, 90.12 um2
     - 1,109, 90.96 um2
   * - power
     - 513.89 mW
     - 513.77 mW
   * - static drop, top (VDD, VSS); tile
     - 1.21%, 1.23%; 0.468%
     - 1.33%, 1.23%; 0.569%
   * - SLVT share, tile and engine
     - 0.5%, 4.6%
     - 0.6%, 4.3%

The engine's worst setup path at SS in func runs from ``mat_valid`` into
``u_load_demux.ready_reg``, +15.2 ps, 0.3 ps under release 2.1's worst
(+15.5 ps into ``u_vector_broadcast.skid_data[24]``)::

   0.5126 ^ u_load_demux.beat_data[107]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
   1.0676 ^ input external delay
   1.1490 v hold5793/Y (BUFx2_ASAP7_75t_R)
   1.4619 ^ _23729_/Y (OA331x2_ASAP7_75t_SL)
   1.4698 ^ u_load_demux.ready_reg$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.5585 ^ u_load_demux.ready_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0152   slack (MET)

The matrix inputs' 555 ps count from the clock of a port register, here
``u_load_demux.beat_data[107]`` on the gated part of the port branch
(512.6 ps), while ``ready_reg`` on the plain part is clocked at 447.5 ps,
65.1 ps earlier. Both stand within the port window of the 594 port
registers' mean (478.7 ps). On the path stand the input's pin buffer, a
BUFx2 hold cell (45.7 ps) that the hold repair put there for the 0 ps
minimum at FF, and ten levels of the demux's ready logic in SLVT. The
port branch is one of the three that its gated part still sets (see
below). The plan's review asked to hold the engine's
margins no lower than release 2.1's (design review, row 54), which this
build misses by 0.3 ps in func setup, and meets in hold (+8.8 ps against
+1.1 ps in shift).

Own checks
----------

``make checks`` passed every check on the build::

   flat func SS setup: WNS 14.5 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   flat shift SS setup: WNS 183.4 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   flat func FF hold: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   flat shift FF hold: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   clock insertion SS: 53072 tile registers, insertion 516.1 ps (limit 595), skew 65.0 ps (limit 100)
   clk_core_out SS: 498.7 ps against a mean of 481.9 ps over 595 port registers, +16.8 ps (window 55.6)
   clk_core_out FF: 326.9 ps against a mean of 314.7 ps over 595 port registers, +12.2 ps (window 55.6)
   PASS slvt tile: 0.6% of 30203 cells (limit 25%), RVT 27674, LVT 2356, SLVT 173
   PASS slvt engine: 4.3% of 20478 cells (limit 25%), RVT 16100, LVT 3492, SLVT 886
   PASS utilization tile: 54.32% at the floorplan (target 54% within 0.5 points), cells 4404 um2, macros 4635 um2, core 158.4 by 105.0 um
   scan: PASS, 9 chains shift 64 bits each past their length
   scan: PASS, two captures of 58325 flops match the synthesized netlist, 3156 bits not predicted
   xcheck: PASS, no unknown control output from reset through 12 vectors and 37 result beats
   PASS outline spmspv_tile: no shape past the die
   PASS outline spmspv_engine: no shape past the die
   PASS tile budgets func SS max
   PASS tile budgets shift SS max
   PASS tile budgets func FF min
   PASS tile budgets shift FF min
   PASS tile structure
   PASS clock slew func SS
   PASS clock slew shift SS
   tile pin buffers: 52 outputs judged (scan_out left out), farthest buffer 2.0 um
   PASS tile pin buffers

The PLL keep-out, supply and interface and the column queue proof pass as
well. The budget check's worst pins at SS in func are 578.9 of 740 ps
(``u_tile_6/ld_data[50]``) on the inputs, 434.3 of 740 ps
(``u_tile_0/stat_grants[1]``) on the outputs and 420.3 of 750 ps on
``out_valid`` (tile 6). The clock slew check reads 0 of 63,768 pins over
60 ps, the worst 55.0 ps at ``clkbuf_0_clk_face_3_regs/A``, 42.7 ps in the
tiles and 24.4 ps at ``clk_core_out``. The top has 1,109 hold cells
(90.96 um2, ``make report-hold-engine``): 601 on port register paths, 447
on scan hops within one branch and 61 elsewhere.

Boundary report after routing
-----------------------------

The flow's report after routing, on the flow's extraction, by tile: pins
over their figure and the worst slack, with the worst pin.

.. list-table::
   :header-rows: 1

   * - tile
     - inputs, func SS -max
     - outputs, func SS -max
     - inputs, func FF -min
     - outputs, func FF -min
     - shift FF -min
   * - ``u_tile_0``
     - 0, +326.1 (``ld_addr[2]``)
     - 0, +290.8 (``stat_grants[1]``)
     - 0, +53.0 (``rst_n``)
     - 0, +82.2 (``out_end``)
     - as func
   * - ``u_tile_1``
     - 0, +326.1 (``ld_addr[2]``)
     - 0, +311.1 (``stat_grants[2]``)
     - 0, +57.8 (``out_credit``)
     - 0, +85.4 (``out_sum[11]``)
     - as func
   * - ``u_tile_2``
     - 0, +452.5 (``ld_data[93]``)
     - 0, +418.5 (``out_valid``)
     - 0, +46.8 (``ld_valid``)
     - 0, +45.2 (``out_sum[30]``)
     - as func
   * - ``u_tile_3``
     - 0, +452.3 (``ld_data[93]``)
     - 0, +413.1 (``out_valid``)
     - 0, +45.9 (``rst_n``)
     - 0, +48.5 (``out_row[5]``)
     - as func
   * - ``u_tile_4``
     - 0, +422.8 (``ld_data[49]``)
     - 0, +407.3 (``out_valid``)
     - 0, +65.0 (``rst_n``)
     - 0, +24.2 (``clear_done``)
     - as func
   * - ``u_tile_5``
     - 0, +422.3 (``ld_data[49]``)
     - 0, +400.1 (``out_valid``)
     - 0, +66.3 (``rst_n``)
     - 0, +24.3 (``clear_done``)
     - as func
   * - ``u_tile_6``
     - 0, +118.8 (``ld_data[50]``)
     - 0, +299.7 (``out_valid``)
     - 0, +96.6 (``rst_n``)
     - 0, +87.2 (``stat_grants[1]``)
     - as func
   * - ``u_tile_7``
     - 0, +118.9 (``ld_data[50]``)
     - 0, +327.0 (``out_valid``)
     - 0, +119.8 (``rst_n``)
     - 0, +84.8 (``stat_grants[1]``)
     - as func

::

   engine boundary routed: 1124 nets, 7 outside the rule, reach at most 240.1 um
   engine boundary routed: 3214 routed boundary nets, 377 over 65 um, the longest 124.1 um

The seven nets outside the rule and the long segments are described in
runs/budget-closure-1.rst. None of them makes a pin miss its figure.

Tile side
---------

``make derive-budgets`` read the tile's side on this build's tile against
the check's reference edge::

   tile side func SS: reference u_crossbar.g_lane[1].g_voq[1].store[3][32]$_DFFE_PP_/CLK, late 180.7 early 155.4 ps
     group          dir    ports   figure     slack tile side  worst port and its register
     load           input    138    740.0      85.5     245.5  ld_valid, u_load.u_data_gate.u_icg/ENA
     broadcast      input     28    740.0     160.0     171.0  bc_data[11], u_fetch.in_beat[11]$_DFF_P_/D
     result_credit  input      1    740.0     165.7     165.3  out_credit, out_credit_in$_DFF_P_/D
     reset          input      1    740.0     168.6     162.4  rst_n, reset_n$_DFF_P_/D
     bc_credit      output     1    740.0     118.7     212.3  bc_credit, u_fetch.bc_credit$_DFF_P_/QN
     status         output     7    740.0      84.7     246.3  stat_busy, stat_busy$_DFF_P_/QN
     result         output    43    740.0      33.2     297.8  out_sum[28], out_sum[28]$_DFFE_PP_/QN
     out_valid      output     1    750.0     109.3     211.7  out_valid, out_valid$_DFF_P_/QN

These are the figures of the plan's closure table. At FF every input's
tile side is -16.0 to -23.2 ps and every output's 60.8 to 65.7 ps.

Release bars, hand-off and bad inputs
-------------------------------------

``make release`` ran the release bars of both levels on this build::

   SIGNOFF PASS spmspv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spmspv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff`` at 03cc111 could not have passed, since the manifest
takes each run's commit from the run table and the table had no rows for
tile-signoff-12 and engine-signoff-10. The rows were added (2268124, no
flow file changed) and ``make handoff`` (handoff-7) wrote 27 views
(440 MB), read each back and passed the manifest::

   PASS read back spmspv_engine LEF and Liberty
   PASS gds spmspv_tile read
   PASS read back spmspv_tile LEF and Liberty
   PASS manifest: 27 files

``make handoff-bad`` saw the read-back and the manifest fail on every bad
input. ``make checks-bad`` saw every own check fail on its bad inputs but
the pin buffer check, whose damage script stopped before it made its bad
input::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance output219

The tile's flow fixes its pin buffers and marks them dont_touch since
release 2.2, and the script had been seen to work only on release 2.1's
tile. bfa7a93 lifts both marks in the damaged copy, and the target then
failed the check on exactly the two damaged buffers, as it must::

   over: out_row[4]: driven by output219 BUFx2_ASAP7_75t_R, not a BUFx4 or stronger
   over: stat_grants[1]: pin buffer output260 31.6 um from the pin, over 10 um
   pin buffer check: failed on the bad input as it must

Not run or not met
------------------

- The engine's setup in func at SS is 0.3 ps under release 2.1's, which
  the plan's review asked to hold (above).
- The build ran at 8 threads beside three other layout runs, so its time
  is not that of an idle machine (52 minutes for release-4).
- The seven boundary nets outside the rule and the 377 long segments were
  reported, not mended, and the rule's clock offset is not measured.
- Clearance at the edges was not checked, and the timing models were not
  compared with the layout.
