tile-budgets-1: the tile port budgets in every position
=======================================================

Every tile port is registered on both sides of the boundary, and the tile
is signed off with 250 ps on each side for the top (Implementation plan,
Timing budgets). Flat timing passed on the release layout, but only
because the paths inside the tile are short, and no check compared the
top's part of a boundary path with the 250 ps. The new check ``make
check-tile-budgets`` does that at every signal pin of all eight tiles, in
func mode at SS, on the final netlists and the sign-off extractions, in one
flat session as the flat timing and clock checks read them.

What the check counts
---------------------

The tile's budgets count from one register of the tile, the one nearest
the mean clock arrival that its constraints took at the tile's own
sign-off (``u_crossbar.g_lane[3].g_voq[3].store[2][21]`` at SS). The check
reads that register from the constraints as sign-off read them and takes
its arrival in each instance. The late arrival is the reference for
inputs and the early one for outputs, as the timer applies an input and an
output delay with a reference pin.

.. list-table::
   :header-rows: 1

   * - pin
     - the top's side
   * - input
     - latest arrival (rise or fall, late, with derates) at the tile's
       first loads, less the reference's late arrival. The tile's short wire
       from its pin to those loads is counted on the top's side.
   * - output
     - from the input of the tile's buffer at the pin to the capturing
       register or clock gate of the top, plus its setup time, plus the
       reference's early arrival less the capturing clock's early arrival.
       The buffer is counted on the top's side, because its delay follows
       the top's wire and the tile's sign-off loads it with 4 fF, so its
       own delay is counted twice. A pin driven by a register (``scan_out``)
       counts from the register's output.

Clock reconvergence credit is left out on both sides, since the tile's
constraints give none. Pins that the mode holds constant, the inputs with
no load in the tile (``bc_data[29:24]``, ``test_mode``) and ``clk`` are not
judged. The bad input ``tile_pin_detour.tcl`` puts 40 buffers before
``bc_valid`` and after ``out_end`` of ``u_tile_2`` in the engine's
netlist, and the check fails with those two as the tile's worst pins
(1,280.2 and 1,208.7 ps).

Release layout
--------------

On the release build (engine extracted again with ``--only
parasitics,slack``, setup +29.3 ps, hold +7.5 ps), 561 of the 1,816 judged
pins are over 250 ps:

::

   u_tile_6 reference late 548.2 early 478.9 ps, mean of 6634 registers 513.5 ps
     input  171 pins, 168 over, worst 602.3 u_tile_6/ld_data[113], ...
     output  56 pins,  43 over, worst 475.2 u_tile_6/out_valid, ...
   over: u_tile_1/stat_grants[1] 683.6 ps, to u_core_control.grants_near[4]$_DFF_P_/D
   over: u_tile_7/ld_data[113] 602.7 ps, from u_load_demux.ld_data[497]$_DFF_P_/QN
   FAIL tile budgets func SS: 561 pins over 250.0 ps

The registers that face a tile were placed wherever their other paths
pulled them. Those of column 3 stood between x = 220 and 439 um, while the
column spans 70 to 229 um, and the clock tree, which gives each register
the branch of the nearest column, hung 8 registers on ``clk_face_3``.
``ld_data[497]`` drives tiles 6 and 7 from column 1 through four BUFx2
repeaters, about 350 um.

Column fences
-------------

Try 1 (267f855) gives each column a placement region in the spine, and
every register that faces the tiles of that column alone goes into it
(555 cells a column, none faces two columns). The placer keeps every other
cell out of a region, and a region over the whole spine under a column left
54 um2 of rows for the rest of the top (GPL-0301). The regions therefore
take only five rows at each edge of the spine, past the four rows under the
tiles' halo, about 200 um2 of registers in 428 um2. Each facing branch now
drives 203 registers and 8 clock gates.

Try 2 also moved every other spine register that loads or takes facing
registers of several columns (178, among them 128 of the load demux's
``stage_data``) to the middle of those columns after global placement,
because the one setup miss of try 1 runs from ``stage_data[102]``, placed
beside the east ports, to ``ld_data[486]`` in column 3 through six BUFx2
and BUFx3 repeaters. Placement closed at +68.7 ps, but the data bus then
ran from the east ports to the middle and back, and global routing
stopped on congestion: 11,906 against 535 in the release, with 6.7% of the
die over what detailed routing can fill (0.1% in the release), worst at
(462, 102) um on the spine's south edge. The placement's trial route had
warned of 7%.
Try 2 was not kept, and the build holds try 1 again.

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated, ps)
     - release
     - try 1
   * - tile pins over 250 ps
     - 561
     - 93
   * - worst input (tiles 0/1, 2/3, 4/5, 6/7)
     - 351.3, 258.7, 348.7, 602.7
     - 283.1, 231.7, 263.4, 292.3
   * - worst output (tiles 0/1, 2/3, 4/5, 6/7)
     - 683.6, 421.6, 410.3, 475.5
     - 515.2, 489.4, 599.6, 457.9
   * - sign-off setup, func SS
     - +29.3
     - -0.04, one endpoint (``ld_data[486]``)
   * - sign-off hold, shift FF
     - +7.5
     - -2.5, 7 endpoints (``vec_data`` to ``head_data``)
   * - sign-off slew
     - passes
     - 20 pins of the ``scan_en`` tree, up to 330.4 against 320
   * - sign-off clocks
     - passes
     - passes (16 of 16)
   * - flat setup func SS, hold func FF
     - +27.1, +7.5
     - -18.9 (``mat_ready``, ``res_valid``, ``ld_data[486]``), +6.4
   * - insertion at the tiles, at the top's registers, skew
     - 563.2, 580.1, 61.0
     - 584.8, 602.4 (fails), 92.3
   * - routed hold stage, last WC setup and BC hold (flow's extraction)
     - +7.2, +8.6
     - -11.5, +7.9
   * - global route congestion, share of the die over capacity
     - 535, 0.1%
     - 597, 0.2%

What failed and what remains
----------------------------

Try 1 keeps the facing registers in their columns, but it does not sign
off. The remaining input misses (up to 292.3 ps) come from weak drivers:
``ld_data[452]`` drives 12.4 fF from an SDFHx1 (159.5 ps) and an INVx1
drives the pin wire (130.7 ps). The engine's own flow times these paths
against the tile's timing view, which leaves about 600 ps of slack, so
nothing upsizes them. Every ``out_valid`` goes through gates to the enable of
a merge entry's clock gate, whose clock comes before the tree
behind it, so that pin is 446 to 600 ps in every position. That port is
not registered at the top, against the plan, and no placement mends it.
The new ``clk_spine_1`` clock gate sets that branch's target to 549.9 ps,
and its registers reach 602.4 ps at SS (``u_core_control.counter[195]``),
over the 595 ps insertion limit, as the balance onto the latest gate does.
Sign-off's setup does not list the flat run's ``mat_ready`` and
``res_valid`` misses (the reset path from ``u_core_reset_sync.stage[1]``),
and the difference was not traced.

Not checked: the budgets at FF, in shift mode, and on the hold side (the
minimum delays of 0). The tile was not rebuilt, and the engine's full
sign-off (DRC, LVS, IR and the rest) was not run on try 1.
