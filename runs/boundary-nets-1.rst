boundary-nets-1: the tile boundary rule held by the engine
==========================================================

The release 2.2 engine met its tile budgets on timing but left boundary
nets outside the rule that the budgets are derived from: after routing,
five tile inputs driven by an INVx1 that the boundary report found behind
no register, two merge queue entries outside their tile's half, and 377 of
3,214 routed chain nets over 65 um. The causes were read from the release
2.2 databases and reports, fixed in the engine's flow, and each layout
below was built from the release 2.2 synthesis and floorplan, restarting
at global placement (a, b) or at global routing (c), with 4 threads.

Causes
------

**Inverters behind a buffer.** ``_14942_``, ``_15448_``, ``_15482_``,
``_15519_`` and ``_15544_`` are the inverters that synthesis puts after a
facing register to give its output the register's own polarity, because
the flops are mapped to DFFHQN and swapped to SDFH, which have only QN.
The same QN net carries the scan hop to the next register of the chain.
Where that hop runs far (``u_vector_broadcast.bc_data[20]`` to
``stage_data[29]``, 75 um), the timing-driven global placement buffered the
QN net and kept the buffer (``rebuffer591`` to ``rebuffer595``, BUFx2 and
BUFx3), and the inverter ended behind it. The rule walks back from the
tile pin and expects the inverter's input to come from a register, so it
left these five nets alone: the inverters stayed x1 and 43 to 99 um from
their registers, and two of the registers stood in the other half::

   engine boundary check: input _15448_ (u_load_demux.ld_valid\[5\]$_DFF_P_, 0 repeaters):
     u_load_demux.ld_valid\[5\]$_DFF_P_ outside its tile's west half, 1 buffers between
     the register and its inverter (rebuffer593), driver INVx1_ASAP7_75t_R, driver 97.0 um
     from its register

The rule now puts each such inverter back on its register's QN net, leaves
the buffer with the scan hop and keeps the QN net from repair. The five
nets were inside the rule at every stage of layouts a to c. This cause is
in the flow, not the RTL.

**Merge queue entries past the middle.** The rule moved only registers
that stood outside their half. ``u_merge.g_queue[4].g_entry[0].value[17]``
and ``g_queue[5].g_entry[2].value[15]`` stood 0.2 and 0.3 um west of the
die's middle (x = 390.69 um) after global placement, and the detailed
placement moved them 0.5 and 0.2 um east of it. A first fix (layout a)
moved every register within 20 um of the middle to that distance. It moved
257 registers instead of 54, crowded the spine beside the middle, and the
tree's legalization then left 15 nets outside the rule (repeaters up to
52.3 um apart, reset gates up to 12.5 um from their registers), with a
routing hot spot at x = 375 um. In layouts b and c a register in reach
within 5 um of the middle steps 5 um into its half (54 registers), and
before global routing the drivers, reset gates and repeaters of any net
that legalization moved outside the rule are placed again and legalized
(on layout a's tree database all 15 came back, with at most 1.1 um of
displacement).

**Routed nets four times their Manhattan length.** The spine is 10 um tall
(y = 105.57 to 115.56 um) and carries every east-west wire between the
columns. On the release 2.2 layout 264 chain nets and 74 others cross the
spine at x = 250 um, and 405 nets at x = 390 um. Its horizontal layers are
M2, M4 and M6, and M6 also holds the 17 clock trunk nets at three times
the spacing and a supply pair. With 25% of every layer held back, the
global router found the spine full and sent chain nets up M7 over a tile,
along the tile's M6 corridors and back down. ``u_tile_5/out_sum[10]``
(106.9 um over 26.1 um) was guided up M7 from y = 115 to 156 um, along M6
at y = 155.6 um from x = 329 to 350 um and back, and the detailed router
followed the guide. Layer assignment was outside the rule as well, which
the report did not measure: 1,015 of 3,224 chain nets ran more than 2 um a
pin on M2 and M3 (16% of all chain wire), where the rule names M4 to M7
and M2 has 2.3 times M4's resistance per um.

The routing stage now takes every chain net ahead of the other signals on
M4 to M7, with a length bound 5% under the rule's 65 um (layout a on). In
layouts a and b the spine still could not hold them and 195 and 145 nets
left it, all over a tile. Layout c holds back 10% of M4 and M6 instead of
25%, since the spine's M4 and M6 carry through wires and no pins. Global
routing overflow fell from 172 to 31 tracks and wire from 489,883 to
448,503 um, and the detailed router left no violation.

The bound was not restated as a total per chain. On M4 a stage takes
57.5 ps at 20 um, 84.1 ps at 50 um, 100.0 ps at 65 um and 115.6 ps at
80 um (``make derive-budgets``), so it gains 1.04 ps for each um over 65 um
and loses only 0.87 to 0.91 ps for each um under 50 um. A chain of six
stages within 390 um and segments of up to 80 um comes to about 608 ps
(interpolated from those figures) against 600.0 ps, and the input's top
side to about 728 ps, above the 720.9 ps that the input figure stands on.
The rule stays per segment.

Results
-------

The figures are the flow's boundary report after routing and the flow's
last timing (``engine routed hold final``). "Chain nets" are the nets of
every repeater chain, from the driver or tile pin to the far end, each
judged against 65 um.

.. list-table::
   :header-rows: 1

   * -
     - release 2.2
     - a
     - b
     - c
   * - commit
     - 03cc111
     - 360305a
     - 99e595d
     - 0a2fa9b
   * - nets outside the rule at placement, tree, routed
     - 5, 7, 7
     - 0, 15, 15
     - 0, 0, 0
     - 0, 0, 0
   * - routed chain nets over 65 um
     - 377 of 3,214
     - 195 of 3,218
     - 145 of 3,236
     - 8 of 3,236
   * - longest chain net
     - 124.1 um
     - 128.0 um
     - 96.7 um
     - 72.0 um
   * - chain nets with over 2 um a pin under M4
     - 1,015 (check on the sign-off layout)
     - 0
     - 0
     - 0
   * - global route overflow, wire
     - 174 tracks, 495,736 um
     - 223 tracks, 512,221 um
     - 172 tracks, 489,883 um
     - 31 tracks, 448,503 um
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - flow setup at SS, hold at FF
     - +9.0, +10.3 ps
     - +7.5, +10.3 ps
     - +25.2, +10.6 ps
     - +15.7, +10.3 ps
   * - hold cells (``make report-hold-engine``)
     - 1,109
     -
     - 1,183, 93.01 um2
     - 1,144, 90.70 um2
   * - pins over their figure (report, all modes)
     - 0
     - 0
     - 0
     - 0

Chain nets over 65 um by tile and side (a net into a north and a south
tile counts under both):

.. list-table::
   :header-rows: 1

   * - tile, side
     - b
     - c
   * - ``u_tile_0`` inputs, outputs
     - 15 of 388, 3 of 169
     - 0, 0
   * - ``u_tile_1`` inputs, outputs
     - 14 of 388, 4 of 171
     - 0, 1 (``stat_grants[1]``)
   * - ``u_tile_2``, ``u_tile_3``
     - 0
     - 0
   * - ``u_tile_4`` inputs, outputs
     - 1 of 351, 10 of 135
     - 0, 0
   * - ``u_tile_5`` inputs, outputs
     - 1 of 351, 11 of 127
     - 0, 0
   * - ``u_tile_6`` inputs, outputs
     - 71 of 898, 13 of 213
     - 6, 0
   * - ``u_tile_7`` inputs, outputs
     - 69 of 899, 17 of 213
     - 6, 1 (``out_sum[8]``)

The pins against their figures, from the same report (worst slack of each
tile's inputs and outputs, ps; shift at FF reads as func at FF):

.. list-table::
   :header-rows: 1

   * - tile
     - release 2.2, func SS
     - c, func SS
     - release 2.2, func FF
     - c, func FF
   * - ``u_tile_0``
     - +326.1, +290.8
     - +349.6, +305.2
     - +53.0, +82.2
     - +56.5, +84.0
   * - ``u_tile_1``
     - +326.1, +311.1
     - +349.4, +318.3
     - +57.8, +85.4
     - +60.0, +75.4
   * - ``u_tile_2``
     - +452.5, +418.5
     - +481.7, +420.8
     - +46.8, +45.2
     - +44.7, +50.5
   * - ``u_tile_3``
     - +452.3, +413.1
     - +481.9, +406.0
     - +45.9, +48.5
     - +45.5, +49.6
   * - ``u_tile_4``
     - +422.8, +407.3
     - +455.9, +427.2
     - +65.0, +24.2
     - +65.1, +24.4
   * - ``u_tile_5``
     - +422.3, +400.1
     - +389.6, +396.9
     - +66.3, +24.3
     - +66.5, +23.3
   * - ``u_tile_6``
     - +118.8, +299.7
     - +183.3, +315.4
     - +96.6, +87.2
     - +103.3, +84.9
   * - ``u_tile_7``
     - +118.9, +327.0
     - +183.3, +336.1
     - +119.8, +84.8
     - +123.0, +86.3

Layout c's eight chain nets over 65 um, all outside the rule::

   engine boundary routed: _15502_ net boundary_net_16894778 routed 72.0 um over 38.9 um
   engine boundary routed: _15550_ net boundary_net_15774666 routed 71.5 um over 43.5 um
   engine boundary routed: _15519_ net _06347_ routed 71.0 um over 40.2 um
   engine boundary routed: _15547_ net _06375_ routed 69.0 um over 42.0 um
   engine boundary routed: u_tile_7/out_sum[8] net _05668_ routed 68.2 um over 45.0 um
   engine boundary routed: _15469_ net boundary_net_10994188 routed 67.5 um over 40.4 um
   engine boundary routed: _15611_ net boundary_net_13254414 routed 67.5 um over 37.7 um
   engine boundary routed: u_tile_1/stat_grants[1] net boundary_net_4463535 routed 66.3 um over 38.0 um

The check
---------

The routed stage no longer stops on a pin over its figure. It writes its
database and DEF and then reports, and ``make check-boundary-rule`` judges
the rule on the sign-off run's final DEF. It reads the rule's values from
the engine flow's settings and fails on any net outside the rule, on any
chain net over 65 um or without wire, and on any chain net with more than
2 um a pin under M4. Its bad input moves the facing register of
``u_tile_0/ld_valid`` 200 um west and gives the first chain net of
``u_tile_3/out_end`` a 100 um spur on M7, and the check must find exactly
those two more than on the undamaged layout. On the release 2.2 sign-off
layout it fails with 7 nets outside the rule and 1,356 chain nets over
their length or off the rule's layers.

Layout c was signed off with ``signoff run signoff/spmspv_engine.toml -j 4``
on the release 2.2 tile's views and sign-off. At the time of this record
the run had passed lock, placement, size, structure, design, equiv,
crossings, slack, macros, bench, routing, lvs, power, coverage, clocks,
constrained, exceptions, sdc, ir, gatesim and mutants, and drc was still
running. On its layout and extraction ``make check-tile-budgets`` passes
in all four sessions (worst top side at SS 521.8 of 740 ps at
``u_tile_7/ld_data[91]`` on inputs and 425.4 of 740 ps at
``u_tile_0/stat_grants[0]`` on outputs), and ``make check-boundary-rule``
fails on the 8 chain nets listed above, with no net outside the rule otherwise::

   FAIL boundary rule: 0 nets outside the rule, 8 routed chain nets over their length or off the rule's layers

Its bad input fails as it must, with exactly one net more outside the rule
and one chain net more over its length than the undamaged layout.

What failed or went unchecked
-----------------------------

- Layout c leaves 8 chain nets over 65 um (66.3 to 72.0 um), so the check
  fails on the layout that this record signs. They stay open.
- The clock item of the rule (a facing register within 35 ps of the
  tile's reference edge) is judged by ``make check-tile-budgets`` on
  timing, not by the boundary check.
- The sign-off run's timing of layout c reads setup +42.2 ps in func at SS
  (``mat_valid`` into ``u_load_demux.beat_header``, release 2.2 +15.2 ps)
  and hold +8.5 ps at FF in both modes (``u_core_control.busy_near[7]``
  into ``busy_far[7]``), 0.3 ps under release 2.2's +8.8 ps, so the hold
  margin is not held. The power figure and drc were not read before this
  record was written.
- Layout a was not signed off, and layout b's sign-off was stopped when
  layout c was started. Each layout was built once.
- The 10% reserve on M4 and M6 holds over the whole die, the tiles' M6
  corridors included. The detailed router left no violation there, and
  DRC at sign-off is in the line above.
- The tile was not built again. Its views, constraints, sign-off and the
  derivation's figures are release 2.2's.
