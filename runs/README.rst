Runs
====

Each run that decided something has a record beside this table. Slack is
setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the
SRAMs and the PLL, and 40 ps of uncertainty, in ps; hold is at the same
corner with ideal clocks until a clock tree exists. Overflow counts the
global-route congestion markers of the placement's trial route.

.. list-table::
   :header-rows: 1
   :widths: 18 9 18 10 10 8 10 6 14 9

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - commit
   * - tile-place-1
     - tile
     - detailed placement
     - +56.7
     - 0
     - +18.5
     - 5
     - not run
     - 150.4 x 100.4 um, 54.5%
     - e631657
   * - bench-1
     - engine
     - RTL bench
     - lane_rate 0.590
     -
     -
     -
     -
     -
     - 13a5523
   * - bench-2
     - engine
     - RTL bench
     - lane_rate 0.745
     -
     -
     -
     -
     -
     - 74b11fd
   * - tile-place-2
     - tile
     - detailed placement
     - +69.1
     - 0
     - +18.3
     - 2
     - not run
     - 158.4 x 105.6 um, 54.8%
     - 8b5609f
   * - engine-place-1
     - engine
     - placement, first repair
     - -57.0
     - -129
     - +22.7
     - 130
     - not run
     - 726.8 x 221.1 um, spine 40.0%
     - 74dd351
   * - mutants-1
     - engine
     - mutants
     - 4 survivors of 50, pass
     -
     -
     -
     -
     -
     - 356c418
   * - engine-place-2
     - engine
     - placement, first repair
     - +63.4
     - 0
     - +23.3
     - 131
     - not run
     - 726.8 x 221.1 um, spine 40.1%
     - 0cedaa2
   * - tile-route-4
     - tile
     - detailed routing, 312 violations
     - +34.1
     - 0
     - +13.1
     - not kept
     - 312 (router)
     - 158.4 x 105.6 um, 56%
     - 23ef82f
   * - tile-signoff-1
     - tile
     - sign-off, 4 checks failed
     - +47.8
     - 0
     - +14.0 (FF)
     - 5
     - 0
     - 158.4 x 105.6 um, 56.2%
     - 42c8d04
   * - tile-signoff-2
     - tile
     - sign-off, gatesim and ir failed
     - +33.1
     - 0
     - +12.7 (FF)
     - 1
     - 0
     - 158.4 x 105.6 um, 56.1%
     - 0d1a253
   * - tile-signoff-3
     - tile
     - sign-off, SIGNOFF PASS
     - +65.3
     - 0
     - +13.0 (FF)
     - not kept
     - 0
     - 158.4 x 105.6 um, 56.3%
     - 9140a58
   * - engine-signoff-1
     - engine
     - sign-off, 6 checks failed
     - +3.9
     - 0
     - -10.4 (FF, shift)
     - 92 tracks
     - 16,516
     - 727.2 x 221.1 um
     - 413fd59
   * - tile-signoff-4
     - tile
     - sign-off, SIGNOFF PASS
     - +65.3
     - 0
     - +13.0 (FF)
     - not kept
     - 0
     - 158.4 x 105.6 um, 56.3%
     - ecb7452
   * - engine-signoff-3
     - engine
     - sign-off, SIGNOFF PASS
     - +22.3
     - 0
     - +1.8 (FF, shift)
     - 86 tracks
     - 0
     - 727.2 x 221.1 um
     - 6ccd27e
   * - tile-signoff-5
     - tile
     - sign-off, SIGNOFF PASS
     - +65.3
     - 0
     - +13.0 (FF)
     - not kept
     - 0
     - 158.4 x 105.6 um, 56.3%
     - c23e2c2
   * - scan-check-2
     - engine, tile
     - own scan check, final netlists
     - 0 wrong capture bits, both bad inputs fail
     -
     -
     -
     -
     -
     - ec159e6
   * - mutants-2
     - engine, tile
     - mutants and faults
     - 2 survivors of 50 (engine), none (tile); faults 8 of 8 and 3 of 3
       caught, pass
     -
     -
     -
     -
     -
     - e46a94a
   * - handoff-1
     - both
     - hand-off views, read back
     - +22.2 (read back)
     - 0
     - +2.4 (FF, shift, read back)
     -
     -
     - 27 files, 435 MB
     - 1933122
   * - flat-timing-2
     - engine, flat
     - own flat timing, extracted
     - +22.2
     - 0
     - +1.8 (FF, shift)
     -
     -
     -
     - e635801
   * - engine-hold-1
     - engine
     - sign-off, timing and electrical
     - +2.8
     - 0
     - +3.8 (FF)
     -
     - not run to the end
     - 727.2 x 221.1 um
     - 0df6a0a
   * - engine-hold-2
     - engine
     - sign-off, timing and electrical
     - +13.8
     - 0
     - +5.2 (FF)
     -
     - not run to the end
     - 727.2 x 221.1 um
     - 94fbb78
   * - tile-signoff-6
     - tile
     - make signoff from an empty build, SIGNOFF PASS
     - +65.3
     - 0
     - +13.0 (FF)
     - 1 track
     - 0
     - 158.4 x 105.6 um, 56.3%
     - 7fb32a0
   * - engine-signoff-4
     - engine
     - make signoff from an empty build, SIGNOFF PASS
     - +20.6
     - 0
     - +7.5 (FF, shift)
     - 182 tracks
     - 0
     - 727.2 x 221.1 um
     - 7fb32a0
   * - release-1
     - engine, tile
     - release bars on that build, SIGNOFF PASS
     - as above
     - 0
     - as above
     -
     - 0
     -
     - 7fb32a0
   * - handoff-2
     - both
     - hand-off views of that build, read back
     - see record
     -
     -
     -
     -
     -
     - e68ab13
   * - eco-1
     - engine
     - ECO of release 1.1 on the routed 1.0 engine, 80 cells placed, none moved
     - +15.5
     - 0
     - +7.4 (FF, shift)
     - incremental
     - 0
     - 727.2 x 221.1 um
     - 59d45b0
   * - tile-signoff-7
     - tile
     - make signoff from an empty build, SIGNOFF PASS, as tile-signoff-6
     - +65.3
     - 0
     - +13.0 (FF)
     - 1 track
     - 0
     - 158.4 x 105.6 um, 56.3%
     - 59d45b0
   * - engine-signoff-5
     - engine
     - the same build, release 1.0's engine, SIGNOFF PASS, as engine-signoff-4
     - +20.6
     - 0
     - +7.5 (FF, shift)
     - 182 tracks
     - 0
     - 727.2 x 221.1 um
     - 59d45b0
   * - eco-signoff-1
     - engine, ECO
     - the same build, release 1.1's engine, SIGNOFF PASS with its goals
     - +15.5
     - 0
     - +7.4 (FF, shift)
     - incremental
     - 0
     - 727.2 x 221.1 um
     - 59d45b0
   * - release-2
     - engine, ECO, tile
     - release bars on that build
     - as above
     - 0
     - as above
     -
     - 0
     -
     - 59d45b0
   * - handoff-3
     - both
     - hand-off views of the release 1.1 build, read back
     - see record
     -
     -
     -
     -
     -
     - 0072e46
   * - reset-path-1
     - engine, ECO
     - own flat timing of the release 1.1 views, timed as at sign-off
     - +15.3
     - 0
     - +7.4 (FF, shift)
     -
     -
     -
     - a063e1e
   * - tile-signoff-8
     - tile
     - outline-1's tile, core one row inside the die, whole sign-off, SIGNOFF PASS
     - +37.3
     - 0
     - +12.8 (FF)
     - 8 tracks
     - 0
     - 158.4 x 105.6 um, 56.4%
     - 0d1666f
   * - outline-1
     - engine
     - no strip row on the die edges, merged with the fold of release 1.1; slack, electrical, layout, decks, goals and levels, SIGNOFF FAIL
     - -9.6
     - -9.6
     - +7.3 (FF)
     - 184 tracks
     - 0
     - 727.2 x 221.1 um
     - 0d1666f
   * - engine-hold-3c
     - engine
     - routed, slack and electrical sign-off
     - -54.8
     - -504
     - +6.5 (FF, shift)
     - incremental
     - not run
     - 727.2 x 221.1 um, 1,226 hold cells
     - 571bf90
   * - engine-hold-3d
     - engine
     - routed, slack, electrical and power sign-off
     - +24.0
     - 0
     - +4.0 (FF, shift)
     - incremental
     - no router marker
     - 727.2 x 221.1 um, 1,210 hold cells
     - 40ad089
   * - engine-hold-3e
     - engine
     - routed, slack, electrical and power sign-off (not kept)
     - +12.2
     - 0
     - +6.2 (FF)
     - incremental
     - no router marker
     - 727.2 x 221.1 um, 1,366 hold cells
     -
   * - engine-hold-3f
     - engine
     - routed, slack, electrical and power sign-off
     - +2.3
     - 0
     - +1.2 (FF, shift)
     - incremental
     - no router marker
     - 727.2 x 221.1 um, 1,168 hold cells
     - bb6f80e
   * - int-1
     - engine
     - 3f's hold repair on the merged tree (ports from the pin table, inset tile); slack, electrical, power, clocks; 1,374 hold cells
     - +8.6
     - 0
     - +6.3 (FF, shift)
     -
     - not run
     - 727.2 x 221.1 um
     - a86adda
   * - int-2
     - engine
     - no estimate margin: the routed stage stopped at 226 new cells, over its bound
     -
     -
     -
     -
     - not run
     -
     - a86adda
   * - int-3
     - engine
     - estimate margin 2 ps; slack, electrical, power; 1,291 hold cells
     - +5.3
     - 0
     - +4.1 (FF)
     -
     - not run
     - 727.2 x 221.1 um
     - 68c9cf3
   * - int-4
     - engine
     - clock delay buffers back at x4; slack, electrical, power, clocks; 1,133 hold cells
     - +19.3
     - 0
     - +5.6 (FF, shift)
     -
     - not run
     - 727.2 x 221.1 um
     - d2ef00c
   * - tile-pw
     - tile
     - leakage recovery on the routed tile (1,667 SLVT cells to LVT); slack, electrical, power, 63.077 mW
     - +43.8
     - 0
     - +12.9 (FF)
     -
     - not run
     - 158.4 x 105.6 um
     - a63c1b4
   * - engine-signoff-6
     - engine
     - first release build from a clean clone, whole sign-off, SIGNOFF FAIL on crossings (a stale entry) and electrical (12 pins over the slew limit)
     - +18.5
     - 0
     - +6.3 (FF, shift)
     -
     - 0
     - 727.2 x 221.1 um
     - a63c1b4
   * - fix-1
     - engine
     - engine-signoff-6's layout with the routed stage's electrical rounds; slack, electrical, power, crossings pass, 1,211 hold cells
     - +17.9
     - 0
     - +6.3 (FF, shift)
     -
     - not run
     - 727.2 x 221.1 um
     - 778c448
   * - tile-signoff-9
     - tile
     - release 2.0 build from a clean clone, whole sign-off, SIGNOFF PASS
     - +43.8
     - 0
     - +12.9 (FF)
     -
     - 0
     - 158.4 x 105.6 um, 54.3% at the floorplan
     - 778c448
   * - engine-signoff-7
     - engine
     - release 2.0 build from a clean clone, whole sign-off, SIGNOFF PASS; own checks pass but the clock insertion at the top's registers (633.0 ps)
     - +17.9
     - 0
     - +6.3 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 778c448
   * - release-3
     - engine, tile
     - release bars on the release 2.0 build
     - as above
     - 0
     - as above
     -
     - 0
     -
     - 778c448
   * - handoff-4
     - both
     - hand-off views of the release 2.0 build, read back
     - see record
     -
     -
     -
     -
     -
     - 3cd419f
   * - clk-1
     - engine
     - release build's placement with the clock gates on the column taps, to GDS; whole sign-off, SIGNOFF PASS; top's registers at 580.1 ps (own check), 1,130 hold cells
     - +29.3
     - 0
     - +7.5 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - c4c444f
   * - tile-signoff-10
     - tile
     - release 2.0 build from a clean clone at the merged clock change, whole sign-off, SIGNOFF PASS
     - +43.8
     - 0
     - +12.9 (FF)
     -
     - 0
     - 158.4 x 105.6 um, 54.3% at the floorplan
     - bba586d
   * - engine-signoff-8
     - engine
     - the same build, whole sign-off, SIGNOFF PASS; every own check passes
     - +29.3
     - 0
     - +7.5 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - bba586d
   * - release-4
     - engine, tile
     - release bars on that build
     - as above
     - 0
     - as above
     -
     - 0
     -
     - bba586d
   * - handoff-5
     - both
     - hand-off views of that build, read back
     - see record
     -
     -
     -
     -
     -
     - 4ff4891
   * - tile-budgets-1
     - engine
     - tile budget check on the release build, 561 tile pins over 250 ps
     - +29.3
     - 0
     - +7.5 (FF)
     - 381
     -
     - 727.2 x 221.1 um
     - d65a637
   * - tile-budgets-1a
     - engine
     - facing registers fenced by column, GDS, sign-off timing, electrical and clocks; 93 tile pins over, scan_en slew and the top's insertion (602.4 ps) fail
     - -0.04
     - -0.04
     - -2.5 (FF, shift)
     - 135
     - 0
     - 727.2 x 221.1 um
     - 267f855
   * - tile-budgets-1b
     - engine
     - as 1a with the spine registers of several columns moved to their middle, stopped at global route on congestion
     - +68.7 (placed)
     - 0
     -
     - 7% of the die
     - not run
     - 727.2 x 221.1 um
     - not kept
   * - tile-budgets-2
     - engine
     - budget view in the flow, facing registers beside their pins; GDS, SIGNOFF PASS; 16 tile pins over, the top's insertion (602.2 ps) and one scan capture bit fail
     - +9.0
     - 0
     - +5.7 (FF)
     - 374
     - 0
     - 727.2 x 221.1 um
     - 2159ba6
   * - tile-structure-1
     - engine
     - tile structure check on the synthesized netlist, PASS: 1,800 of 1,808 pins face one register (64 behind their unit's reset gate), 8 ``out_valid`` admitted; again PASS with flops on ``clk_core`` only, the ``out_valid`` load set and the reset stages checked
     -
     -
     -
     -
     -
     -
     - 28cf16d, 3125fb9
   * - scan-capture-1
     - engine
     - own scan check on the final netlists of tile-budgets-2 and the release; 0 wrong capture bits on both once the reference takes the PLL lock of the shift run
     -
     -
     -
     -
     -
     -
     - 1921c14
   * - clock-slew-1
     - both
     - clock slew check at SS on a clean build of 713fb7b (SIGNOFF PASS at both levels); 601 pins on 70 tree nets over 60 ps, worst 85.4 ps at clk_core_out, 74.1 ps in the tiles, 70.4 ps on the trunk
     - +29.3
     - 0
     - +7.5 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - ae29739
   * - tile-budgets-3
     - engine
     - budget flow with the review's corrections, facing registers kept in their column, minimum view; three layouts and a fourth, none to a routed database that meets timing; budgets met at the tree's estimate, routed hold stage 124 to 298 ps short before repair
     - -132.6 (routed, before repair)
     -
     - +7.3 (FF, b, flow)
     - 859 to 4,656
     -
     - 727.2 x 221.1 um
     - cc6b85c
   * - trunk-1
     - engine
     - clock trunk routed first, compared with the tree's estimate at the taps; on M6 alone at twice the width and spacing +1.7 to +4.4 ps on the release 2.0 placement
     - +4.8 (flow)
     -
     - +7.0 (FF, flow)
     -
     - 0
     - 727.2 x 221.1 um
     - 13f2748
   * - tile-signoff-11
     - tile
     - release 2.1 build from a clean clone, whole sign-off, SIGNOFF PASS
     - +50.4
     - 0
     - +13.8 (FF)
     -
     - 0
     - 158.4 x 105.6 um, 54.26% at the floorplan
     - c49443f
   * - engine-signoff-9
     - engine
     - the same build with the engine made again at the routed hold stage's change, whole sign-off, SIGNOFF PASS; own checks pass but the tile budgets and the clock slew
     - +15.5
     - 0
     - +1.1 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 07ea711
   * - release-5
     - both
     - release 2.1 build and its first engine sign-off (hold -1.5 ps, one slew 2.8 ps over); release bars and hand-off
     - +15.5
     - 0
     - +1.1 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 07ea711
   * - handoff-6
     - both
     - hand-off views of the release 2.1 build, read back
     - see release-5
     -
     -
     -
     -
     -
     - 37b7b04
   * - boundary-rule-1
     - engine
     - tile boundary rule after global placement, two layouts routed (RVT and LVT repeaters); budget check 668 and 561 pins over 250 ps, 12 over 560 ps with LVT
     - +7.3 (LVT, timing only)
     - 0
     - +4.5 (FF)
     - 236
     - not run
     - 727.2 x 221.1 um
     - dcfde12
   * - clock-slew-2
     - tile
     - a BUFx12 for each SRAM clock pin, tree builder's capacitance derate, output pin buffers BUFx4 at their pins, 740 ps budgets; tile tree 42.7 ps at SS (65.0 before), SIGNOFF PASS
     - +33.7
     - 0
     - +13.3 (FF)
     -
     - 0
     - 158.4 x 105.6 um, 56.5%
     - 307879d
   * - budget-derivation-1
     - both
     - make derive-budgets on the release 2.1 build: boundary wire RC, the rule's stages at SS and FF, the tile's side per port group; figures 740, 740 and 750 ps
     -
     -
     -
     -
     -
     -
     - 5d14e83
   * - engine-margins-1
     - engine
     - two east strip changes and the gate balance on the tree, from release 2.1's synthesis; run 2 and run 3 routed, timing and power only; gate balance kept
     - +6.3 (run 2), +0.7 (run 3)
     - 0
     - +5.5 (shift, FF, run 3)
     -
     - not run
     - 727.2 x 221.1 um
     - 4ab859e
   * - tile-signoff-12
     - tile
     - release 2.2 build from a clean clone, whole sign-off, SIGNOFF PASS
     - +33.7
     - 0
     - +13.3 (FF)
     -
     - 0
     - 158.4 x 105.6 um, 54.32% at the floorplan
     - 03cc111
   * - engine-signoff-10
     - engine
     - the same build, whole sign-off, SIGNOFF PASS; every own check passes, tile budgets 0 of 1,816 pins over
     - +15.2
     - 0
     - +8.8 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 03cc111
   * - release-6
     - both
     - release 2.2 build: make signoff, release bars, hand-off and checks-bad on one build
     - +15.2
     - 0
     - +8.8 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 03cc111
   * - handoff-7
     - both
     - hand-off views of the release 2.2 build, read back
     - see release-6
     -
     -
     -
     -
     -
     - 03cc111
   * - edges-1
     - both
     - memories 48 nm off the tile's south edge, engine M8 straps set back, outline check reads the deck's clearance per layer and edge; tile SIGNOFF PASS, engine sign-off stopped in the rule checks
     - +47.6 (tile), +27.1 (engine)
     - 0
     - +7.4 (engine, shift FF)
     -
     - 0 (tile)
     - 158.4 x 105.6 um, 55.1%
     - 99eb71d
   * - boundary-nets-1
     - engine
     - the boundary rule held: inverters back on their registers, registers near the middle step into their half, chain nets routed first on M4 to M7; three layouts, c signed off but for its rule checks, 8 of 3,236 chain nets over 65 um
     - +42.2 (c)
     - 0
     - +8.5 (c, FF)
     - 31 tracks (c)
     - not run
     - 727.2 x 221.1 um
     - 5d5bbe9
   * - views-1
     - both
     - func interface view of the streaming ports, a model per mode and corner, the model check at both levels; the tile's views from sign-off's extraction
     - see release-6
     -
     -
     -
     -
     -
     - a602bc3
   * - tile-signoff-13
     - tile
     - release 2.3 build from a clean clone, whole sign-off, SIGNOFF PASS
     - +47.6
     - 0
     - +13.4 (FF)
     -
     - 0
     - 158.4 x 105.6 um, 54.32% at the floorplan
     - e59f159
   * - engine-signoff-11
     - engine
     - the same build, the engine made again from its route stage at 0693b4e after a first sign-off failed on 5 scan enable slew pins; whole sign-off, SIGNOFF PASS; own checks pass but the boundary rule (2 long chain nets) and the clock slew (1 net)
     - +29.6
     - 0
     - +11.8 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 0693b4e
   * - release-7
     - both
     - release 2.3 build: make signoff, the engine again from its route stage, checks, checks-bad, hand-off with the model check, release bars
     - +29.6
     - 0
     - +11.8 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 0693b4e
   * - handoff-8
     - both
     - hand-off views of the release 2.3 build with the interface view, read back and checked against the layout
     - see release-7
     -
     -
     -
     -
     -
     - e59f159
   * - trunk-2
     - engine
     - release 2.4, first layout: the routed stage stopped on the taps' shifts 10.1 ps apart (bound 8 ps); the routed taps were 11.0 ps apart, and the stage now bounds them by the plan's 15 ps
     -
     -
     -
     -
     -
     -
     - db014a2
   * - boundary-nets-2
     - engine
     - release 2.4, second layout: three bc_data chains of 239.1 um took six repeaters (rule: five); the count capped at five, the engine rebuilt with 0 nets outside the rule and no chain net over 65 um (64.2 um)
     -
     -
     -
     -
     -
     -
     - 8314d83
   * - engine-signoff-12
     - engine
     - release 2.4, first layout (clean clone at afc6bf3, the routed stage at db014a2 after trunk-2 stopped it), whole sign-off, SIGNOFF FAIL: crossings (the port gates taken as reset synchronizers, the lock entry naming the pins), exceptions (two 2.5 ns bounds on no path), faults (a planted fault that no longer applied); every other check passed, DRC included
     - +10.1 (flow)
     - 0
     - +11.4 (flow, BC)
     -
     - 0
     - 727.2 x 221.1 um
     - db014a2
   * - engine-signoff-13
     - engine
     - release 2.4, second layout (bb265e7, the SDC without the two bounds): crossings and exceptions passed, stopped in its rule checks; the boundary check failed on 3 nets with six repeaters (boundary-nets-2)
     - +11.5 (flow)
     - 0
     - +11.6 (flow, BC)
     -
     - not run
     - 727.2 x 221.1 um
     - bb265e7
   * - tile-signoff-14
     - tile
     - release 2.4 build from a clean clone, whole sign-off, SIGNOFF PASS
     - +47.6
     - 0
     - +13.4 (FF)
     -
     - 0
     - 158.4 x 105.6 um, 54.32% at the floorplan
     - 3870591
   * - engine-signoff-14
     - engine
     - the same build, whole sign-off, SIGNOFF PASS; every own check passes
     - +19.5
     - 0
     - +7.8 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 3870591
   * - release-8
     - both
     - release 2.4 build: clean clone, both levels signed off, checks, checks-bad, hand-off with the model check after the interface view's mend, release bars
     - +19.5
     - 0
     - +7.8 (FF)
     -
     - 0
     - 727.2 x 221.1 um
     - 3870591
   * - handoff-9
     - both
     - hand-off views of the release 2.4 build: the first model check failed (interface view 4.59 ps optimistic), passed at d49b4fc with the side-input cones; read back, manifest, bad inputs
     - see release-8
     -
     -
     -
     -
     -
     - d49b4fc
   * - spine-checks-1
     - engine
     - reset reach check on the synthesized engine and status order simulation of the load demux with the APB registers: PASS on afc6bf3, FAIL on 5acc5c0 (182 loads of the core reset outside the rule, 12 of 25 delay pairs out of order), each bad input failing
     -
     -
     -
     -
     -
     -
     - afc6bf3, 5acc5c0
   * - reset-bench-1
     - engine
     - bench, coverage, mutants and faults with the core reset pulses
     - 12 of 12 runs, lines and branches 100%, survivors 14 and 17, faults
       13 of 13 caught
     -
     -
     -
     -
     -
     - 7e92327
   * - reset-bench-1, survivors
     - engine
     - test mode pulses over one edge in the core reset run, and the reset reach and status order checks on the twelve surviving hand-made mutants: G3, G5, G7 caught by the bench, S1 to S5 by the status order check, G4 equivalent at the ports, H1 to H3 left
     - 12 of 12 runs, lines and branches 100%, faults 13 of 13 caught
     -
     -
     -
     -
     -
     - 719d562
   * - spine-checks-1, second round
     - engine
     - reset reach check following the registers that the core reset clears: PASS on the design, FAIL on H1 to H3 (7, 38 and 134 loads) and P1, and on both damages; status order check failing on the status copy one cycle ahead and on the one rising late
     -
     -
     -
     -
     -
     -
     - 6a448c7
