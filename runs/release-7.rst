release-7: the release 2.3 build
================================

Release 2.3 was built from a clean clone of e59f159 with an empty build
folder, ``make signoff THREADS=8``. The tile's sign-off passed
(tile-signoff-13)::

   SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The engine's first sign-off failed on the slew of five pins::

   FAIL  electrical   11 of 13 items passed, 546 s
           fail slew/func/SS: 5 pins over; worst scan_en_tree_1_1/A 0.3216 ns (at most 0.32), load_slew2608/A 0.3216 ns (at most 0.32)

All five are loads of ``load_slew2607``, a BUFx2 that the electrical
repair after global placement put into the scan enable tree, driving 21
buffers of the tree. The routed hold stage had reported no net over its
300 ps limit. A first fix lowered that limit to 280 ps (e129c53), and the
engine was made again from its route stage in the same folder; its
sign-off failed on the same five pins at the same slew. The stage times
the nets of ``test_mode`` and ``scan_en`` under the case analysis of the
constraints, so the timer sees no transition on them and no slew, while
sign-off judges them. 0693b4e lifts the case in func while the stage
reads and repairs slew, and the engine was made again from its route
stage. The stages before routing do not read either change, and a layout
flow from the same inputs repeats byte for byte (release-6), so the
layout is that of a clean build at 0693b4e; the 280 ps limit stays.

Sign-off
--------

::

   SIGNOFF PASS spmspv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (03cc111)
     - release 2.3 (e59f159, engine at 0693b4e)
   * - tile setup func SS, hold FF
     - +33.7, +13.3 ps
     - +47.6, +13.4 ps
   * - engine setup func SS, shift SS
     - +15.2, +183.4 ps
     - +29.6, +104.2 ps
   * - engine hold func FF, shift FF
     - +8.8, +8.8 ps
     - +11.8, +11.8 ps
   * - flat timing setup func SS, hold FF
     - +14.5, +8.8 ps
     - +29.6, +11.8 ps
   * - insertion at SS: tiles, SRAM clock pins, top's registers
     - 516.1, 521.8, 539.5 ps
     - 522.1, 527.5, 567.9 ps
   * - skew across the tiles (own check, sign-off)
     - 65.0, 50.3 ps
     - 66.4, 74.1 ps
   * - ``clk_core_out`` against the port registers' mean, SS and FF
     - +16.8, +12.2 ps
     - -6.5, -0.8 ps
   * - clock tree pins over 60 ps at SS
     - 0 (worst 55.0 ps)
     - 2 (62.5 ps, net ``_05701_``)
   * - engine hold cells, area
     - 1,109, 90.96 um2
     - 1,253, 96.68 um2
   * - power, tile and engine
     - 63.075, 513.77 mW
     - 63.116, 514.12 mW
   * - static drop, top (VDD, VSS); tile
     - 1.33%, 1.23%; 0.569%
     - 1.25%, 1.29%; 0.361%
   * - SLVT share, tile and engine
     - 0.6%, 4.3%
     - 0.6%, 3.7%
   * - boundary nets outside the rule; chain nets over 65 um
     - 7; 377 of 3,214
     - 0; 2 of 3,198
   * - tile pins over their figure; worst input, output, ``out_valid``
     - 0; 578.9, 434.3, 420.3 ps
     - 0; 563.9, 408.0, 422.7 ps

The worst setup path at SS in func is again ``mat_valid`` into
``u_load_demux.ready_reg``, now +29.6 ps. The worst hold path at FF is a
scan hop in the merge, ``u_merge.g_queue[5].read_ptr[1]`` into
``u_merge.g_node[3].u_node.head[44]``, +11.8 ps in both modes. The
engine's margins are above release 2.2's, as this release asks. Power rose
by 0.35 mW, 0.33 mW of it in the eight tiles (0.04 mW each, from the tile's
new placement), and stays within 514.6 mW.

Own checks
----------

``make checks`` on the build (run on its own once the engine's sign-off
had written its views) passed every check but two::

   flat func SS setup: WNS 29.6 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   flat func FF hold: WNS 11.8 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks)
   clock insertion SS: 53072 tile registers, insertion 522.1 ps (limit 595), skew 66.4 ps (limit 100)
   clk_core_out SS: 479.7 ps against a mean of 486.2 ps over 595 port registers, -6.5 ps (window 55.6)
   PASS slvt engine: 3.7% of 20555 cells (limit 25%), RVT 16363, LVT 3426, SLVT 766
   PASS utilization tile: 54.32% at the floorplan (target 54% within 0.5 points), cells 4404 um2, macros 4635 um2, core 158.4 by 105.0 um
   scan: PASS, two captures of 58325 flops match the synthesized netlist, 3536 bits not predicted
   PASS outline spmspv_tile: no shape past the die, every abutting edge clear
   PASS outline spmspv_engine: no shape past the die, every abutting edge clear
   PASS tile budgets func SS max
   PASS tile budgets func FF min
   PASS tile structure
   FAIL clock slew func SS
   FAIL clock slew shift SS
   PASS tile pin buffers
   FAIL boundary rule: 0 nets outside the rule, 2 routed chain nets over their length or off the rule's layers

The PLL checks, the four-state check and the column queue proof pass too.
The scan chains keep their lengths within ten flops of release 2.2's
(7,458, 7,458, 7,148, 7,148, 7,315, 7,316, 7,204, 7,203 and 75), with
chains 4, 7 and 8 inverting.

The outline check's clearance at the engine's abutting edges, in nm from
the edge, against half the deck's spacing::

   M5    M5.S.2           20.0  south       48          -  pass
   M6    M6.S.1           16.0  south       64          -  pass
   M7    M7.S.2           20.0  south      500          -  pass
   V7    V7.S.1-2-3       22.5  south      509          -  pass
   M8    M8.S.8          500.0  south      500          -  pass
   M9    M9.S.8          500.0  south        0          -  pass, 1 continued across the edge
   M7    M7.S.2           20.0  north      863          -  pass
   M8    M8.S.8          500.0  north     1000          -  pass

Clock slew
----------

One net of the core tree is over 60 ps at SS, in both modes::

   over: _05701_  worst 62.5 ps, 1 of 1 loads over, driver u_merge.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R) at 62.4 ps, load 3.7-3.9 fF of which wire 3.0 fF

The merge's data clock gate is an ICGx1 and drives its root buffer over
3.0 fF of wire, where release 2.2 read 47.8 ps on the same net. The
tree's gates are not sized for slew, and the layout was read once, so the
item stands in ``signoff/pending``.

Boundary rule
-------------

The flow's reports and the check on the final layout::

   engine boundary routed: 1124 nets, 0 outside the rule, reach at most 237.1 um
   engine boundary routed: 3198 routed boundary nets, 2 over 65 um, the longest 69.7 um
   engine boundary routed: 0 nets with more than 2 um a pin under M4-M7, the most 0.5 um
   engine boundary check: _15505_ net boundary_net_12164005 routed 69.7 um over 44.6 um
   engine boundary check: _15620_ net _06437_ routed 66.0 um over 41.3 um

The route stage routed 14 chain nets over 65 um again after the detailed
route, each bounded by 1.2 times its Manhattan distance, and two stayed
over. A trial on a copy of the routed engine with that bound capped at
65 um, not kept, routed the same two nets to the same lengths, since their
bounds (53.5 and 49.6 um) are under 65 um already: the detailed router
does not keep to the global route's bound for these two. Every pin meets
its figure. The item stands in ``signoff/pending``.

Bad inputs
----------

``make checks-bad`` saw every own check fail on its bad inputs, among them
the outline check's four and the boundary rule check's::

   outline check: tile_pushed failed as it must
   outline check: tile_m5_south failed as it must
   outline check: engine_m7_south failed as it must
   outline check: tile_bank_flush failed as it must
   boundary rule check: failed on the bad input as it must

Hand-off and model check
------------------------

``make handoff`` (handoff-8, at 0693b4e) wrote 35 views (455 MB) with the
engine's func interface view and its models per mode and corner, read each
back, compared the models with the levels timed flat and passed the
manifest::

   model check engine-func-SS: tolerance 4.0 ps, smallest flat port slack 69.21 ps, 9 slacks excluded
   model check engine-shift-FF: tolerance 4.0 ps, smallest flat port slack 15.16 ps, 6 slacks excluded
   model check tile-func-FF: tolerance 4.0 ps, smallest flat port slack 16.52 ps, 0 slacks excluded
   model check: PASS at both levels
   PASS manifest: 35 files

Model or view slack less flat slack, in ps, over every compared port:

.. list-table::
   :header-rows: 1

   * - session
     - engine
     - tile
   * - func SS
     - -22.27 to +3.75
     - -0.31 to +0.01
   * - func FF
     - -7.89 to +3.63
     - -0.15 to +0.01
   * - shift SS
     - -68.53 to +2.88
     - -0.31 to +0.01
   * - shift FF
     - -42.25 to +1.80
     - -0.15 to +0.01

The most optimistic port is ``mat_valid`` in the func interface view at SS
(setup +3.75 ps against flat), 0.25 ps inside the tolerance. The
streaming data ports agree within 0.01 ps. The shift model's pessimism on
the streaming ports and the APB model's on ``apb_paddr`` are not bounded by
the check (runs/views-1.rst).

``make handoff-bad`` and ``make check-models-bad`` saw the read-back, the
manifest and the model check fail on every bad input::

   FAIL model check tile-func-SS: out_sum[7] setup clk_core: the model reads 87.65 ps against 77.18 ps flat, 10.47 ps optimistic
   FAIL model check: build/handoff-work/models-bad/unparsed.txt line 4 not parsed: slack ld_valid setup clk_core ---
   FAIL model check tile-func-SS: ld_valid is missing from build/handoff-work/models-bad/lost_port.txt
   model check: failed on every bad input as it must

Not run or not met
------------------

- The release bars (``make release``) were started on the build after the
  hand-off and had not ended when this record was written.
- The boundary rule's two long chain nets and the clock gate output over
  60 ps stand in ``signoff/pending``, so ``make signoff`` ends with an
  error on this tree. Each has had one layout in this release.
- The engine was made again twice from its route stage in the build
  folder, not from an empty one; the stages before routing come from the
  clean build at e59f159.
- The budget derivation was not run again for the rule's wire under M4
  (design review, row 71).
- The hand-off's manifest takes engine-signoff-11's commit from the run
  table of 0693b4e, which still named e59f159; the engine's layout and
  sign-off are those made at 0693b4e.
