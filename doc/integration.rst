Integration
===========

The engine ``spmspv_engine`` is a hardened block of 727.164 by 221.13 um,
placed sixteen times on the die. It holds eight copies of the hardened tile
``spmspv_tile`` in two rows around a central spine, the shared top logic in
the spine and in two end strips, and the PLL ``core_pll`` at the west end.
The PLL is a black box from the clocking team. Its views in ``views/`` are
written from the figures of the requirements and are not characterized.

Ports, formats, registers and reset rules are given in the interface
specification, and sizes, clocking and budgets are derived in the plan. This
note gives what the die needs to place, connect, time and test the engine.
Figures name the run in ``runs/`` that made them. After a new release build
the runs are renewed, and so are the tables here.

Release 2.4 changes the spine's RTL, and with it the engine's constraints
and layout flow. Each of ``mat_ready``, ``vec_ready`` and ``res_valid`` now
leaves through a port gate of two registers, which the core reset clears at
once and which opens only after the unit behind the port has been reset. The
port handshakes follow the registered state behind the gates, and
``SWAP_PENDING`` falls two core cycles after ``ACTIVE_BUFFER`` changes. The
engine's constraints end the bound of ``rst_n`` at the gates' clears (see
Port budgets). The layout flow judges the routed trunk's column taps against
the 15 ps between taps of the skew budget (see Clocks) and places at most
five repeaters on a tile boundary net. The interface view also keeps the
cones of the other inputs of gates on the streaming paths (see Timing
views). Both levels were laid out again, so their netlists, parasitics and
views are new. The tile's RTL and constraints and the port budgets are those
of release 2.2.

What release 2.3 added still holds. Engines abut at their north and south
edges, where every shape keeps half the rule deck's spacing from the edge
(see Outline and pins). The engine's layout flow holds the tile boundary
rule through routing, with the chain nets routed first on M4 to M7, and
``make check-boundary-rule`` judges the rule on the final layout (see Port
budgets). In func the die times the streaming ports from an interface view,
the engine has a timing model for each mode and corner, the tile's views
are written from sign-off's extraction, and ``make check-models`` compares
every view with the layout timed flat (see Timing views). The signal pins
of both levels' final DEFs match, by name, layer, place and size, the pin
tables that the flows place them from, which have not changed since
release 1.1. The pins, their order, the outlines and the tiles' places are
therefore those of release 2.3.

Views
-----

``make handoff`` takes the layouts and sign-off runs that ``make signoff``
leaves in ``build/`` and writes the views into ``build/handoff/``, one folder
for each of ``spmspv_tile``, ``spmspv_engine`` and ``core_pll``. It rebuilds
no layout. Each view is then read back once by a tool that uses it, and
``manifest.csv`` lists every file with its size, SHA-256, the run and commit
that made it, its source, and whether it is the file that sign-off judged.
``SHA256SUMS`` beside it serves ``sha256sum -c``. The make variables
``HANDOFF_TILE_RUN``, ``HANDOFF_ENGINE_RUN`` and ``HANDOFF_RUN`` name the
runs, whose commits are taken from the run table. ``HANDOFF_ENGINE_RESULTS``
and ``HANDOFF_ENGINE_SIGNOFF`` choose the engine's layout and sign-off
folder, by default those of the engine. ``make handoff-bad``
shows the read-back and the manifest failing on damaged copies.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - files
     - source
   * - GDS
     - ``spmspv_tile.gds``, ``spmspv_engine.gds``
     - the routed layouts. The engine's GDS has the tile merged in.
   * - abstract
     - ``spmspv_tile.lef``, ``spmspv_engine.lef``, ``core_pll.lef``
     - the tile's as the engine read it at sign-off, with the M6 corridors
       and pins open. The engine's is written by ``flow/handoff/engine_views.tcl``.
   * - timing models
     - ``spmspv_tile_{SS,TT,FF}.lib``,
       ``spmspv_engine_{func,shift}_{SS,TT,FF}.lib``
     - one session a corner, and for the engine a mode, from the
       constraints without a driving cell and sign-off's extraction. The
       engine's read the tile's model of the same corner.
   * - interface view
     - ``spmspv_engine_interface.v``, ``spmspv_engine_interface_func.sdc``,
       ``spmspv_engine_interface_{SS,TT,FF}.spef``
     - the engine's routed netlist cut to the streaming ports' first and
       last registers and their clock path from ``u_pll/clk_out``, with
       sign-off's extraction of those nets (see Timing views)
   * - netlist
     - ``spmspv_tile.v``, ``spmspv_engine.v``
     - the sign-off runs' netlists. The engine's instantiates ``spmspv_tile``
       and ``core_pll`` as modules, and the tile's is its own file.
   * - parasitics
     - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - the sign-off runs' extraction, against which timing was signed off
   * - constraints
     - ``*_func.sdc``, ``*_shift.sdc``
     - the level's constraint file read with the mode fixed, on the routed
       layout with the SS and FF extraction, and written out resolved
   * - PLL model
     - ``core_pll.sv``
     - the behavioural model that the testbench uses

The kit has one set of extraction rules for ASAP7, so the three SPEF files of
a level are the same extraction under three names, and the TT timing models
rest on it too. Both levels' timing models come from sign-off's extraction,
and the tile is signed off before the engine is built, so the engine is
signed off with the tile's models that are handed over.

The resolved constraints name the port register nearest the mean clock
arrival at both SS and FF as ``-reference_pin`` of every port delay, so they
hold with the netlist of the same build only. Sign-off picks its register at
each corner, and at FF the two can differ by a few ps (see handoff-1 and handoff-2). The
driving cell and the derates of the typical-only SRAM and PLL views name the
cell in every library, so one file serves every corner.

The GDS holds the SRAMs (``fakeram_256x128``, ``fakeram7_256x32``,
``fakeregfile_128x64``) and ``core_pll`` as empty cells, because the kit and
the clocking team deliver no layout for them. The die's GDS merge must fill
them from their owners' GDS.

Timing views
~~~~~~~~~~~~

The die times the engine's streaming ports in func from an interface view
and everything else from the engine's timing models. Every view below is in
``build/handoff/spmspv_engine/`` and is listed in the manifest (handoff-9).

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - mode
     - corner
     - files
     - ports timed
   * - func
     - SS, TT, FF
     - ``spmspv_engine_interface.v``, ``spmspv_engine_interface_func.sdc``,
       ``spmspv_engine_interface_SS.spef`` (``_TT``, ``_FF``)
     - ``mat_*``, ``vec_*``, ``res_*`` and ``clk_core_out``
   * - func
     - SS, TT, FF
     - ``spmspv_engine_func_SS.lib`` (``_TT``, ``_FF``)
     - ``apb_*``, ``scan_in[8]`` and ``scan_out[8]`` against ``pclk``, the
       arcs of ``presetn``, and the clock pins
   * - shift
     - SS, TT, FF
     - ``spmspv_engine_shift_SS.lib`` (``_TT``, ``_FF``)
     - every port, against ``ref_clk``, ``pclk`` and ``clk_core_out``

The interface view is the routed netlist from each streaming port to its
first registers and from its last registers to the port, the core tree from
``u_pll/clk_out`` to those registers and to ``clk_core_out`` with the PLL's
cell, and every load of those nets, with sign-off's extraction of them.
Where a gate on those paths has another input, such as a unit's ready
register in a port handshake, the view also keeps that input's cone back to
its registers on ``clk_core``, with their clock paths. The timer takes a
gate's output slew as the worst over its timed inputs, so a view without
those cones reads the ports optimistically. Its module is ``spmspv_engine``
with all 528 ports, so the die's netlist instantiates it in place of the
engine, and reads the view's extraction under the engine's instance path.
The view's constraints are sourced for that instance. They create
``clk_core`` at the PLL's output pin and ``clk_core_out`` as a generated
clock on the port, as the engine's own constraints do, hold the scan enables
and the PLL bypass at their func values, and give the streaming budgets
against ``clk_core_out`` (Port budgets). The die replaces those port delays
with its own fabric paths once it times the fabric flat.

In func the die therefore defines ``clk_core`` at ``u_pll/clk_out`` of each
engine instance, and reads the APB, scan and ``presetn`` arcs from the func
model with ``clk_apb`` on ``pclk`` and ``clk_ref`` on ``ref_clk``. In shift it
defines ``clk_scan`` on ``ref_clk`` and ``clk_core_out`` as a clock
generated from ``ref_clk`` on the engine's ``clk_core_out`` pin, and reads
the shift model. The models carry no derate: the die's 5% cell delay derate
applies to their clock-to-output and combinational arcs, and their setup
and hold arcs carry the engine's derates already.

``make check-models`` compares every port's setup and hold slack from these
views with the engine timed flat on sign-off's extraction, in func and
shift at SS and FF, and does the same for the tile's models. A view may be
at most 4 ps more optimistic than the flat session (views-1). On the
release 2.4 build every view is within it (handoff-9). The interface view
reads every streaming port within 0.1 ps of the flat session, and the most
optimistic port of any view is ``scan_out`` of chains 0 to 7 in the shift
model, whose setup it reads 3.18 ps optimistically at SS. The shift model
reads the streaming ports 34.1 to 75.7 ps pessimistically, because it
gives the timer no common clock path between ``clk_core_out`` and the port
registers, and the func view does not have that error.

Outline and pins
----------------

The origin is the lower left corner, and the abstract declares no
symmetry. The PLL keep-out, which is the PLL and its 8 um
halo, runs from 0.046 to 66.046 um in x and from 82.72 to 138.72 um in y.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 38

   * - pins
     - edge
     - layer
     - y span, um
   * - ``ref_clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``,
       ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - west
     - M4
     - 0.78 to 82.57 and 138.83 to 220.33, none beside the keep-out
   * - ``clk_core_out``, ``mat_*``, ``vec_*``, ``res_*``
     - east
     - M4
     - 86.8 to 129.3
   * - ``VDD``, ``VSS``
     - top
     - M8, M9
     - every strap of the net (see Power hookup)
   * - ``VDD_PLL``, ``VSS_PLL``
     - top
     - M8, M9
     - the PLL's own straps, over the PLL

The engine's abstract has 528 signal pins and the four supply pins
(handoff-9). Each signal pin is 0.084 by 0.024 um at the die edge, in the
place that release 1.1 gave it.

Engines abut only at their north and south edges, as the die stacks its
rows, upright or turned over (MX). Both edges are the south edges of the
engine's tiles, which is the tile's abutting edge wherever it is placed. At
those edges every shape keeps half the rule deck's spacing of its layer from
the edge, so that it meets a like shape of the neighbour at the full
spacing. The table gives the nearest shape of each layer to the engine's
edges, with the memories' pins and obstructions at their placements in
brackets (``make check-outline``, engine-signoff-14). The tile's own south
edge reads the same on M1 to M6.

.. list-table::
   :header-rows: 1

   * - layers
     - rule, clearance
     - south edge, nm
     - north edge, nm
   * - M1, M2
     - M1.S.4-5, M2.S.4-5, 15.5 nm
     - 261 (48)
     - 261 (48)
   * - V1, V2
     - V1.S.3, V2.S.3, 15 nm
     - 261
     - 261
   * - M3
     - M3.S.4-5, 15.5 nm
     - 91 (48)
     - 91 (48)
   * - V3
     - V3.S.3, 15 nm
     - 96
     - 96
   * - M4
     - M4.S.1, 12 nm
     - 60 (48)
     - 60 (48)
   * - V4
     - V4.S.1-2-3, 16.5 nm
     - 84
     - 84
   * - M5
     - M5.S.2, 20 nm
     - 48
     - 48
   * - V5, M6
     - V5.S.1-2-3, 16.5 nm, M6.S.1, 16 nm
     - 64
     - 64
   * - V6
     - V6.S.1-2-3, 22.5 nm
     - 1,750
     - 810
   * - M7
     - M7.S.2, 20 nm
     - 500
     - 799
   * - V7
     - V7.S.1-2-3, 22.5 nm
     - 509
     - 1,009
   * - M8
     - M8.S.8, 500 nm
     - 500
     - 1,000
   * - V8
     - V8.S.1-2, 28.5 nm
     - 568
     - 1,068
   * - M9
     - M9.S.8, 500 nm, or the same strap across the edge
     - 0 (one strap, continued across the edge)
     - 0 (the same strap)

The M9 straps are 2 um wide, with centres 1.0 + 6k um (VDD) and
4.0 + 6k um (VSS) from the west edge. Only the westmost, VDD at x = 0 to
2 um, runs from edge to edge, and an abutting engine in either orientation
meets it with the same strap on the same net. Every other M8 and M9 strap
ends at least 500 nm inside. No shape of either GDS lies outside its
outline.

The west and east edges do not abut. The signal pins stand there on M4, and
the M1 and M2 rails and the M8 and M9 straps run to those edges. The die
keeps its own shapes at least 1 um (M8.S.8 and M9.S.8) from them, except for
its wires onto the pins, and routes those wires there.

Inside the engine the tiles stand as follows, the north row mirrored so that
every tile's pins face the spine. A tile's signal pins are on M5 along its
spine edge, with ``clk`` at its centre, and its supply pins are its M6
straps. The spine lies between y = 105.57 and 115.56 um.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left, um
     - orientation
   * - ``u_tile_0``, ``u_tile_1``
     - 552.528, 0 and 552.528, 115.56
     - R0, MX
   * - ``u_tile_2``, ``u_tile_3``
     - 391.824, 0 and 391.824, 115.56
     - R0, MX
   * - ``u_tile_4``, ``u_tile_5``
     - 231.12, 0 and 231.12, 115.56
     - R0, MX
   * - ``u_tile_6``, ``u_tile_7``
     - 70.416, 0 and 70.416, 115.56
     - R0, MX
   * - ``u_pll``
     - 8.046, 90.72
     - R0

Blockages
---------

The engine routes signals on M1 to M7, so the abstract closes M1 to M7 over
the whole outline. The only openings are strips of 1 um along the west and
east edges on M4, where the pins are, and the wires inside those strips stay
obstructions of their own. M8 and M9 carry power only. In the abstract they
hold the supply straps as pins and a ring of obstruction over the PLL halo,
which also closes the pad layer there. The die must route no signal over the
engine and none across the PLL keep-out, and must put no cell or bump of the
digital supplies over the keep-out.

The tile's abstract closes M1 to M4, and M5 but for a 1 um strip along its
pin edge. On M6 it leaves the routing corridors open, which are 33.7% of the
tile's height (tile-signoff-14), and closes the rest of the layer but the
straps.

Power hookup
------------

The engine has two digital supplies and the PLL's pair. Every supply is
brought in from bumps on M9, and the digital grid reaches the tiles' M6
straps through via stacks on its M7 pairs.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - layer
     - nets
     - width, um
     - pitch and placement
   * - M9
     - VDD, VSS
     - 2.0
     - vertical, each net every 6.0 um, VDD centred at x = 1.0 + 6k um
       and VSS at 4.0 + 6k um
   * - M8
     - VDD, VSS
     - 2.0
     - horizontal, each net every 6.48 um, the two nets 3.24 um apart,
       centred on the tiles' M6 straps. Over the north row every M8 strap
       lies over a tile strap of its own net and the via stacks are
       straight. Over the south row it lies over a strap of the other net
       (VDD centred at y = 2.0 + 6.48k um), and each stack steps 3.24 um
       along its M7 strap to the tile strap of its net
   * - M7
     - VDD, VSS
     - 0.544
     - vertical pairs every 5.4 um, which carry the via stacks from M8 onto
       the tiles' M6 straps
   * - M7 to M9
     - VDD_PLL, VSS_PLL
     - 0.544, 2.0
     - over the PLL only, from its M6 pins up to M9
   * - M6 (tile)
     - VDD, VSS
     - 0.576
     - horizontal, the two nets by turns 3.24 um apart. In the tile's own
       coordinates VSS is centred at y = 2.0 + 6.48k um and VDD at
       5.24 + 6.48k um (k = 0 to 15)

The bumps are 16 um pads, each digital rail on a 50 um grid, with VDD
centred at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um. Pads
that would touch the keep-out are left out, which leaves 54 VDD and 55 VSS
pads. The PLL has its own pair over its body, VDD_PLL at (21.046, 110.72) um
and VSS_PLL at (45.046, 110.72) um.

The engine's drop is computed with ideal supplies at three points of each M9
strap of the pad's net under every pad (483 VDD, 495 VSS, 9 VDD_PLL and
6 VSS_PLL points, in ``signoff/spmspv_engine.bumps.toml``, which
``make bumps-engine`` reads from the layout). The die's bumps must
therefore land on these straps at these pitches, or the drop figures below
no longer hold.

The tile's drop is computed with its feeds every 5.4 um along each M6
strap, at x = 2.7 + 5.4i um (i = 0 to 28) in the tile's coordinates. The
engine's via stacks land on each tile strap at the same pitch, but at an
offset that differs by column: in the tile's coordinates the VDD stacks
stand at x = 1.784 + 5.4i um in tiles 6 and 7, 3.08 + 5.4i um in tiles 4
and 5, 4.376 + 5.4i um in tiles 2 and 3 and 0.272 + 5.4i um in tiles 0
and 1, and the VSS stacks 1.044 um east of them. The tile's figure was
therefore not computed at the engine's own feed points.

``VDD_PLL`` and ``VSS_PLL`` are nets of their own from their bumps to the
PLL's pins, and were kept apart from VDD and VSS through LVS. The die must
not join them to the digital supplies. The digital grid has a cut-out over
the PLL and its halo.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - clock
     - pin
     - period
     - use
   * - ``clk_ref``
     - ``ref_clk`` in
     - 10 ns
     - PLL reference in func mode, 100 MHz from a bump
   * - ``clk_core``
     - PLL output
     - 1.111 ns
     - the core, ``ref_clk`` times ``PLL_DIV`` (9 after reset)
   * - ``clk_scan``
     - ``ref_clk`` in
     - 10 ns
     - the core in shift mode, through the PLL bypass
   * - ``clk_apb``
     - ``pclk`` in
     - 10 ns
     - APB registers in both modes, asynchronous to the core
   * - ``clk_core_out``
     - ``clk_core_out`` out
     - as ``clk_core``
     - the core clock for the memory fabric

``clk_core_out`` leaves the east edge from the branch of the core tree that
clocks the port registers. Its edge must lie within 5% of the period (55.6
ps) of the mean clock arrival at those registers, since the port budgets
count from that mean. The PLL's 15 ps of period jitter is part of the 40 ps
of setup uncertainty in the constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
     - run
   * - insertion from the PLL output to the tiles' registers
     - 524.5 ps
     - 345.4 ps
     - 595 ps
     - engine-signoff-14 (own check)
   * - insertion to the tiles' SRAM clock pins
     - 529.8 ps
     - 348.9 ps
     - 595 ps
     - engine-signoff-14 (own check)
   * - insertion to the top's own registers
     - 551.9 ps
     - 355.1 ps
     - 595 ps
     - engine-signoff-14 (own check)
   * - skew over the 53,072 tile registers
     - 55.8 ps
     - 36.3 ps
     - 100 ps
     - engine-signoff-14 (own check)
   * - mean arrival at the 596 port registers
     - 481.1 ps
     - 316.5 ps
     -
     - engine-signoff-14 (own check)
   * - ``clk_core_out`` against that mean
     - +2.8 ps
     - +3.8 ps
     - 55.6 ps
     - engine-signoff-14 (own check)
   * - clock slew, worst pin of the trunk and branches (on the root net
       of the clock gates of ``clk_face_2``)
     - 56.5 ps
     - not run
     - 60 ps
     - engine-signoff-14 (own check)
   * - clock slew, worst clock gate output (``u_merge.u_data_gate``)
     - 46.1 ps
     - not run
     - 60 ps
     - engine-signoff-14 (own check)
   * - clock slew at ``clk_core_out``
     - 24.4 ps
     - not run
     - 60 ps
     - engine-signoff-14 (own check)
   * - clock slew, worst pin inside a tile
     - 39.0 ps
     - not run
     - 60 ps
     - engine-signoff-14 (own check)

The clock slew figures come from the project's own check at SS, which holds
every pin of the core tree to the kit's 60 ps for clock pins, and are the
same in both modes. Sign-off judges clock slew at TT and passes, with
34.1 ps at worst (engine-signoff-14).

The trunk is balanced on estimated wires, so the layout flow compares the
routed trunk's arrival at each column tap with the balanced one. It stops
when a tap comes more than 25 ps after the estimate, or when the routed
taps lie more than 15 ps apart, the share of the skew budget between taps.
The routed taps lie 5.6 ps apart, each 3.1 to 8.0 ps earlier than the
estimate (engine-signoff-14).

Port budgets
------------

Engine
~~~~~~

Every streaming port has a register next to it in the east strip. The
budgets count from the mean clock arrival at those registers and are the
specification's. Minimum delays are 0. The constraints drive every input
through ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

Against the ``clk_core_out`` pin the fabric must take the window off every
budget, since the pin may be up to 55.6 ps from the mean either way. The
edge comes 2.8 ps after the mean at SS and 3.8 ps after it at FF
(engine-signoff-14), so the fabric's hold on the engine's outputs and the
engine's setup on its inputs are the short sides.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - ports
     - dir
     - clock
     - budget
     - against ``clk_core_out``
   * - ``mat_valid``, ``mat_data``
     - in
     - clk_core
     - 555 ps
     - 499.4 ps
   * - ``mat_ready``
     - out
     - clk_core
     - 555 ps
     - 499.4 ps
   * - ``vec_valid``, ``vec_data``
     - in
     - clk_core
     - 445 ps
     - 389.4 ps
   * - ``vec_ready``
     - out
     - clk_core
     - 445 ps
     - 389.4 ps
   * - ``res_valid``, ``res_data``
     - out
     - clk_core
     - 500 ps
     - 444.4 ps
   * - ``res_ready``
     - in
     - clk_core
     - 500 ps
     - 444.4 ps
   * - ``apb_*``
     - both
     - clk_apb
     - 5 ns
     -
   * - ``scan_in``, ``scan_out``
     - both
     - clk_scan, clk_apb
     - 4 ns
     -
   * - minimum delay, every port above
     -
     -
     - 0
     - 55.6 ps of hold either way

``rst_n`` and ``presetn`` are asynchronous. The constraints bound the paths
from ``rst_n`` to 2.5 ns, and they end at the clears of the core reset
synchronizer and of the port gates, which stand beside ``mat_ready``,
``vec_ready`` and ``res_valid``. The three pins leave from the gates'
registers and the port registers on ``clk_core``, so they are timed as
outputs within the budgets above. The path from
``presetn`` to ``apb_pready`` is bounded to 7 ns with the output's budget
included.

The core clock starts at the PLL output inside the engine, so the engine's
func models have no arcs on the streaming ports. They model the APB ports
and chain 8's scan ports against ``pclk``, the arcs of ``presetn``, and the
clock pins. ``rst_n`` has no arc in them, because its bound ends at the port
gates' clears inside the engine. The streaming ports must be timed from the
interface view (see Timing views), from the table above, or flat with the
engine's netlist, parasitics and constraints.

Tile
~~~~

Every tile port is registered inside the tile. Every port but
``out_valid`` and the scan and test ports faces one spine register (``make
check-tile-structure``), and one set of budgets holds in all eight
positions. ``out_valid`` ends at the merge queue's entry clock gates and
its count, and takes a figure of its own. The tile holds its outputs 30 ps
past its reference edge, so the top may be that much faster there. The
figures are derived in the plan, section Timing budgets, and stand in the
tile's constraints, against which the tile signs off.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - max
     - min
   * - every input but ``scan_in``
     - both
     - 740 ps
     - 0
   * - every output but ``scan_out`` and ``out_valid``
     - both
     - 740 ps
     - -30 ps
   * - ``out_valid``
     - both
     - 750 ps
     - -30 ps
   * - ``scan_in``
     - func, shift
     - 740 ps, 5 ns
     - 0
   * - ``scan_out``
     - func, shift
     - 740 ps, 5 ns
     - -30 ps

``make check-boundary-rule`` judges every item of the rule but the clock on
the engine's final layout. On the release 2.4 build (engine-signoff-14) all
1,124 boundary nets are inside the rule, with a reach of at most 241.2 um,
none of the 3,211 routed chain nets is longer than 65 um (64.2 um at most),
and no chain net has more than 2 um a pin below M4 (0.5 um at most). The
layout flow's report after routing reads the same.

Every signal output but ``scan_out`` leaves the tile through a BUFx4 or
stronger within 10 um of its pin (``make check-pin-buffers``, the farthest
2.0 um from its pin in tile-signoff-14), since the budgets put that
buffer and its wire on the top's side.

The tile's constraints load every output with 4 fF and drive every input
through ``BUFx4_ASAP7_75t_R``. Its timing models are written without the
driving cell, so that no buffer delay is counted into their arcs.

Port delays do not enter the tile's timing models, so a top that places
the tile must meet the boundary rule that the figures come from. The rule
binds the top's side of every tile pin but the clock, scan and test pins.
As the engine holds it, the rule is this.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - reach
     - every facing register within 300 um (Manhattan) of the farthest
       tile pin that it faces, and in its tile's half of the die, on the
       tile's side of x = 390.7 um, where the trunk first splits between
       columns 1 and 2
   * - driver of an input
     - an inverter of x3 or stronger on the facing register's own output
       net, within 10 um of it
   * - repeaters
     - BUFx4 of any threshold, at most 50 um apart and at most five on a
       net
   * - other cells
     - none on the net but the driver, the repeaters and a unit reset gate
   * - reset gate of an output
     - within 10 um of its capture register
   * - routed segments
     - on M4 to M7, up to 2 um a pin on the layers below, with at most
       65 um of routed wire between two stages (the 50 um spacing with 1.3
       for detours)
   * - ``out_valid``
     - the merge queue's entry gates and count within 200 um of the pin
   * - clock
     - the facing register's clock within 35 ps of the tile's reference
       edge

The engine's layout flow enforces the rule after global placement. It moves
each facing register that is out of reach toward its pins, takes the
repair's buffers out of the boundary nets, sizes the drivers, sets each
reset gate beside its register, places the repeaters (``BUFx4_ASAP7_75t_L``)
evenly along each chain, aiming at 45 um apart but never more than five on a
net, and keeps the chains from later repair. It reports every boundary net
against the rule after global placement, after the tree and after routing,
and after routing it also measures every routed net of a chain against
65 um. A net outside the rule is reported and not mended. The chain nets are
routed ahead of the other signals on M4 to M7, each held to the segment
bound, and those still over 65 um after the detailed route are routed once
more. The routed stage reports the rule and keeps its database, and
``make check-boundary-rule`` judges the rule on the final layout. Two parts
of the rule are held otherwise than the plan words them:

- The clock offset is not judged by the boundary check. The budget check
  below times every pin with the clock that its register has.
- The repeaters are counted against five on every net, which is what the
  reach takes at 50 um, and not against one for every 50 um of the net's
  own Manhattan distance, less one.

``make check-tile-budgets`` judges the top's side of every pin of all eight
tiles against the figures that the tile's own sign-off read, taken port by
port from the constraints that it wrote for each mode and corner. It runs
one flat session each for the -max figures at SS in func, the scan ports'
-max figures at SS in shift, and the -min figures at FF in func and in
shift. A port without a figure, other than ``clk`` and the ports held by
case analysis, fails the check, and so does a line of those constraints
that it cannot read. On the -min side the top's wire at the pin is left
out, which errs safe, but the load term of the driving cell that the tile's
sign-off adds after an input figure (about 1 ps at FF) is not counted. A
hold path that ends in a tile is judged at that tile's input, so
``scan_out[0]`` to ``scan_out[2]``, which feed the next chain of the same
tile, have no -min side of their own.

On the release 2.4 build (engine-signoff-14) no pin is over its figure in
any of the four sessions. At SS in func the worst input takes 540.0 ps of
its 740 ps (``ld_data[25]`` of tile 7), the worst output 421.8 ps of 740 ps
(``stat_grants[0]`` of tile 0), and ``out_valid`` 368.3 ps of its 750 ps
(tile 4). At FF every output stays at least 8.5 ps inside its -30 ps and
every input at least 43.3 ps above 0 ps.

.. list-table::
   :header-rows: 1

   * - tiles
     - worst input, func SS (figure 740 ps)
     - worst output, func SS
     - worst -min output at FF (figure -30 ps)
     - worst ``scan_in[0]``, shift SS (figure 5 ns)
   * - 0, 1
     - 351.8 ps (``bc_valid``)
     - 421.8 ps of 740 ps (``stat_grants[0]`` of tile 0)
     - -4.8, -8.0 ps (``scan_out[3]``)
     - 4,660.6, 4,608.4 ps
   * - 2, 3
     - 226.3 ps (``scan_in[2]`` of tile 2)
     - 310.1 ps of 750 ps (``out_valid`` of tile 2)
     - -3.8, -3.8 ps (``scan_out[3]``)
     - 4,564.3, 4,508.4 ps
   * - 4, 5
     - 279.8 ps (``ld_data[12]`` of tile 4)
     - 368.3 ps of 750 ps (``out_valid`` of tile 4)
     - -21.5 ps (``scan_out[3]`` of tile 4), -3.6 ps (``clear_done`` of
       tile 5)
     - 4,249.8, 4,253.7 ps
   * - 6, 7
     - 540.0 ps (``ld_data[25]`` of tile 7)
     - 382.3 ps of 740 ps (``bc_credit`` of tile 6)
     - 8.9, 9.3 ps (``scan_out[3]``)
     - 4,141.3, 4,119.3 ps

The ``scan_in[0]`` figures hold the engine's own 4 ns scan input budget.

Reset and start
---------------

The interface specification, sections Resets and Clocks and PLL, states the
rules. The integrator's sequence from power-up is this.

1. Hold ``rst_n`` and ``presetn`` low with ``ref_clk`` and ``pclk``
   running and ``test_mode`` low.
2. Release ``presetn``. The APB registers come out of reset with the
   divider at 9, and ``apb_pready`` rises as the register map of the
   interface specification states. The divider sequence holds the core in reset
   for 64 ``pclk`` cycles and then until the PLL reports lock.
3. Release ``rst_n``. The release is synchronized to ``clk_core``, and each
   tile then clears its accumulators in 128 cycles.
4. Write ``START`` to ``CTRL``. The ports open once every tile is clear, and
   ``STATUS.RUNNING`` rises. The first beat after that is taken as a header
   and as the first beat of a vector.

The port gates pull ``mat_ready``, ``vec_ready`` and ``res_valid`` low at
the assertion of every core reset, without waiting for a clock edge, and the
pins stay low until ``START`` has acted again and every tile is clear. A
loss of lock, a write of a new divider to ``PLL_DIV`` and an APB reset each
put the core into reset, and ``START`` is needed again afterwards. The
matrix stores keep their contents through a core reset, and buffer 0 becomes
active.

Scan
----

``test_mode`` is held high by the tester for the whole test. It bypasses
the PLL, so the core shifts on ``ref_clk``, holds the divider at 9, lets
``rst_n`` alone reset the core without its synchronizers, and with
``scan_en`` high opens every clock gate. The core registers then take the
reset only at rising edges of ``ref_clk``, and the tiles one edge after the
spine, so the tester must hold ``rst_n`` low over two rising edges, and
``presetn`` over two rising edges of ``pclk``, since the APB reset
synchronizer is bypassed too.
``scan_en`` is high while the chains shift. Each scan register passes its
bit on inverted, so a chain with an odd number of registers returns the
complement of its input.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - registers
     - output
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``ref_clk``
     - 7,445
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``ref_clk``
     - 7,445
     - inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``ref_clk``
     - 7,153
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``ref_clk``
     - 7,154
     - true
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``ref_clk``
     - 7,322
     - true
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``ref_clk``
     - 7,323
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``ref_clk``
     - 7,204
     - true
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ref_clk``
     - 7,206
     - true
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 75
     - inverted

Chain ``k`` (0 to 7) runs through the four chains of tile ``k`` and then
part of the top's core registers. The tile's chains hold 1,658, 1,658,
1,658 and 1,660 registers. Chain 8 holds the APB domain. The top's
registers are stitched by their places, so the lengths of chains 0 to 7
and their polarity follow the layout. They are those of the release 2.4
build (engine-signoff-14), where the own scan check shifted every chain 64
bits past its length without error. The reset synchronizers and the port
gates have asynchronous clears and are in no chain.

Power and IR drop
-----------------

Power is computed on the testbench's sustained workload in func mode at SS.
It rests on the SRAM views, which are typical only, and on the PLL's stated
2 mW, so every power figure is an estimate. The static drop is computed with
ideal supplies at the bump points above, so the die's drop ahead of the
bumps comes on top. The limit of 3% per rail is split as 2.4% for the
engine's grid and 0.6% inside a tile.

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - figure
     - value
     - run
   * - engine power, estimate
     - 514.2 mW
     - engine-signoff-14
   * - of which the tiles and the PLL, estimate
     - 508.9 mW
     - engine-signoff-14
   * - tile power, estimate
     - 63.1 mW, 55.1 mW in its SRAMs
     - tile-signoff-14
   * - PLL power on VDD_PLL, estimate
     - 2 mW, as stated
     - views
   * - engine drop, VDD and VSS
     - 1.26% and 1.29% (7.91 and 8.10 mV)
     - engine-signoff-14
   * - engine drop, VDD_PLL and VSS_PLL
     - 0.26% and 0.47%
     - engine-signoff-14
   * - tile drop, VDD and VSS
     - 0.361% and 0.338%
     - tile-signoff-14

What was checked
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - check
     - run
     - result
   * - whole sign-off of the tile, both modes, SS, TT and FF
     - tile-signoff-14
     - SIGNOFF PASS
   * - whole sign-off of the engine on the tile's views
     - engine-signoff-14
     - SIGNOFF PASS
   * - release bars at both levels
     - release-8
     - SIGNOFF PASS at both levels
   * - flat timing across the engine and all eight tiles, ports included
     - engine-signoff-14 (own check)
     - setup +19.4 ps (func, SS), hold +7.8 ps (FF, both modes)
   * - clock insertion, skew and ``clk_core_out``
     - engine-signoff-14 (own check)
     - met at the tiles' registers and SRAMs and at the top's registers,
       see Clocks
   * - clock slew at every pin of the core tree at SS, both modes
     - engine-signoff-14 (own check)
     - every pin within 60 ps, the worst 56.5 ps, see Clocks
   * - tile port budgets in all eight positions, both modes
     - engine-signoff-14 (own check)
     - no pin over its figure, see Port budgets
   * - tile boundary rule on the engine's final layout
     - engine-signoff-14 (own check)
     - every boundary net inside the rule, no routed chain net over
       65 um, see Port budgets
   * - tile output pin buffers
     - tile-signoff-14 (own check)
     - every output but ``scan_out`` within 10 um, the farthest 2.0 um
   * - PLL keep-out and supply
     - engine-signoff-14 (own check)
     - no cell, wire or digital grid in the keep-out, own supply nets
   * - scan shift and capture through every chain
     - engine-signoff-14 (own check)
     - 9 chains, no shift error, no wrong bit in two captures against the
       synthesized netlist, 4,322 bits not predicted
   * - SLVT share, tile utilization, tile pin structure, four-state reset
       run, column queue proof
     - engine-signoff-14 (own checks)
     - passed (SLVT 0.6% of the tile's cells and 4.9% of the engine's,
       tile 54.32% at the floorplan)
   * - the core reset's reach in the synthesized engine, and the order of
       ``SWAP_PENDING`` and ``ACTIVE_BUFFER`` at the APB
     - engine-signoff-14 (own checks)
     - passed: the asserted core reset reaches only clears, admitted D pins
       and the three pins behind their port gates, and no STATUS read of
       10,000 swaps shows the two out of order
   * - every shape of either GDS inside its outline and clear of the
       abutting edges
     - engine-signoff-14 (own check)
     - passed, see Outline and pins
   * - every own check on its bad inputs
     - release-8
     - each failed as it must
   * - every hand-off view read back, manifest against sign-off's inputs
     - handoff-9
     - every view read back, manifest of 35 files passed
   * - models and interface view against the layout timed flat
     - handoff-9
     - passed at both levels within 4 ps, see Timing views

These were not checked, or only in part.

- The layout rules ran on the windows that the deck draws, 36 of 176 in the
  tile and 336 of 1,679 in the engine. Markers in the rules that stock
  blocks also break are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, and no device was
  extracted. The SRAMs and the PLL were taken as their LEF pins in the rule
  checks and in LVS.
- Clearance at the abutting edges is judged on M1 to M9 and their vias with
  one rule a layer, against a neighbour that is this engine. The memories
  count by their abstracts (see Outline and pins).
- ``make check-models`` compares the port slacks of every model and of the
  interface view with the level timed flat in func and shift at SS and FF,
  with a one-sided tolerance of 4 ps. Pessimism is not bounded (the shift
  model reads the streaming ports up to 75.7 ps pessimistic), the TT views
  are written and read back but not compared, and the slacks of ``rst_n``
  and ``presetn`` bounded by ``set_max_delay`` are left out (two in func,
  three in shift). No die-level timing with the views was run.
- The tolerance of 4 ps is the largest optimism seen in views-1 (3.2 ps)
  rounded up. On the release 2.4 build the most optimistic port, the setup
  of ``scan_out`` in the shift model at SS, reads 3.18 ps optimistic, within
  that figure.
- The bad inputs of the model check and of the hand-off read-back (``make
  check-models-bad``, ``make handoff-bad``) failed as they must on the
  release 2.4 build (release-8).
- The PLL's timing views are written from the requirements, not
  characterized, and carry a 10% derate.
- The tile's drop was computed with feeds at x = 2.7 + 5.4i um, and not at
  the engine's via stacks, which stand up to 2.7 um from those points (see
  Power hookup).
- The boundary rule is enforced at global placement, its chain nets are
  routed first on M4 to M7, and ``make check-boundary-rule`` judges it on
  the final layout, all but its clock offset (see Port budgets, Tile). The
  derivation does not count the wire of up to 2 um a pin that the rule
  allows under M4 (design review, row 71).
- Hold passes by 7.8 ps at FF in both modes (engine-signoff-14), on a scan
  hop into ``u_merge.res_data[90]``. The layout flow repairs hold after
  routing on its own extraction, which reads the same +7.8 ps on the same
  layout (release-8).
