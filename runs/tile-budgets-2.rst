tile-budgets-2: the port budgets in the engine's own flow
=========================================================

tile-budgets-1 left 561 of the 1,816 tile pins over the 250 ps that the
tile leaves to the top, and named two causes in the flow: the engine's flow
timed each boundary path against the tile's timing view, which leaves about
600 ps of slack at every pin, so nothing placed or sized the top's side of
it, and the registers that face a tile were placed where their other paths
pulled them. The fences of tile-budgets-1a mended the second cause and
failed sign-off. This run mends both in the flow itself, without fences.
It was built at 2159ba6 on a copy of the release build, with the tile
unchanged and the engine rebuilt from its floorplan, and taken out of the
flow again at 2278d97 because the top's clock insertion misses its limit.

What the flow did
-----------------

- A slow-corner view of the tile for the layout flow alone
  (``flow/spmspv_engine/budget_view.py``, written into the build folder).
  Each input's setup arc starts where the budget ends, at the period less
  the uncertainty, the budget and the reference register's late latency,
  and each output's clock to output at the period less the uncertainty and
  the budget plus the reference's early latency. The reference latency is
  taken midway between the view's shortest and longest clock tree path
  (166.9 ps at a sharp edge). The view aims at 230 ps, and 270 ps at
  ``out_valid``. The scan pins keep the tile's arcs, since a chain leaves
  and enters the same tile. The fast view and every sign-off view are the
  tile's own, and the routed hold stage times the tile by its own view.
- Every register or clock gate whose tile pins all lie in one column
  (2,220 cells, none facing two columns) is moved along the spine to within
  60 um of its pins' mean x after the first global placement, and held
  there through the second one, since the chains are stitched by location
  in between. Moved after the second placement, they left the chain hops
  100 um long and the placement 472 ps short on ``ld_valid[7]``.
- A setup margin of 25 ps for every path after the tree, and a last sizing
  pass on the routed stage's final extraction.

The flow's script line for the view::

   budget view: 168 input and 104 output arcs at 230 ps for the top, reference latency 166.9 ps at a sharp edge

The steps on the way
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - the budget view alone
     - after the tree 92 pins over (own check on the tree's estimate). The
       repair stopped at the ``out_valid`` pins, which it took to be out of
       reach (116 ps short), and left 628 ends missing.
   * - and moves after the second global placement
     - 1,457 cells moved, chain hops across the spine, placement -472 ps
   * - moves held through the second placement (30 um)
     - 8 pins over after the tree, all ``out_valid``. Routed: a reset path
       from ``u_pll_control.hold`` at -289 ps on weak repeaters that had
       detoured, and one router marker left by the routed stage.
   * - 60 um, routed stage on the budget view
     - 35 router markers in the east strip after 152 cells of the routed
       stage
   * - routed stage on the tile's own view
     - sign-off setup -18.9 ps (``control_rst_n`` fan-out into
       ``u_core_control.vector_near``), recovery -8.4 ps
   * - setup margin 25 ps
     - sign-off setup -45.0 ps, ``res_ready`` into ``u_merge.skid_data[43]``:
       the sizing met it (-20 ps in the flow), and the hold cells' new wires
       took it back (-82 ps)
   * - last sizing pass after the hold cells are routed
     - 2 cells resized; the run below

The commit messages of 7c0daca and 87bac85 name the view at 250 ps and
``out_valid`` at 80 ps further. The view's make rule did not depend on
those settings, so the view was never written again, and every run from
7c0daca on used 230 ps and 40 ps. 2159ba6 puts the settings back to what
the view held (the script writes it byte for byte) and makes the rule
depend on them.

Result
------

Engine sign-off on the routed layout gives ``SIGNOFF PASS`` (30 passed,
DRC and LVS among them)::

   figures: ... power_mw=513.92 period_ns=10 setup_slack_ns=0.008961 hold_slack_ns=0.005698 ...
   SIGNOFF PASS spmspv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks on that layout::

   FAIL tile budgets func SS: 16 pins over 250.0 ps
   clock insertion SS: 53072 tile registers, insertion 579.8 ps (limit 595), skew 77.9 ps (limit 100)
     64 SRAM clock pins, latest 593.6 ps, held to the insertion limit but not to the skew
     5180 top registers, latest 602.2 ps at u_core_control.counter_copy[412]$_DFF_P_/CLK, held to the insertion limit
   FAIL clock insertion SS
   scan: mismatch u_pll_control.u_lock_sync.meta$_DFF_P_ captured 1 with rst_n released, the synthesized netlist gives 0

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated, ps)
     - release (bba586d)
     - tile-budgets-2
   * - tile pins over 250 ps
     - 561
     - 16
   * - worst input (tiles 0/1, 2/3, 4/5, 6/7)
     - 351.3, 258.7, 348.7, 602.7
     - 202.7, 195.8, 238.3, 264.8
   * - worst output (tiles 0/1, 2/3, 4/5, 6/7)
     - 683.6, 421.6, 410.3, 475.5
     - 274.2, 289.6, 282.2, 276.4
   * - sign-off setup func SS, hold FF
     - +29.3, +7.5
     - +9.0, +5.7
   * - flat setup func SS, hold func and shift FF
     - +27.1, +7.5
     - +8.9, +5.7
   * - insertion: tiles, SRAM clock pins, top's registers
     - 563.2, 577.1, 580.1
     - 579.8, 593.6, 602.2 (fails)
   * - skew across the tiles, ``clk_core_out`` SS and FF
     - 61.0, -27.2, -10.6
     - 77.9, -7.2, +1.9
   * - hold cells, area
     - 1,130, 89.91 um2
     - 1,229, 96.81 um2
   * - power
     - 513.66 mW
     - 513.92 mW
   * - global route overflow
     - 535
     - 543
   * - SLVT share, engine
     - 3.7%
     - 9.4%
   * - scan shift, capture
     - pass, pass
     - pass, one capture mismatch (fails)

The 16 pins over: ``out_valid`` of all eight tiles (255.8 to 289.6 ps),
``out_sum[11]`` of tile 5 (282.2) and ``out_sum[7]`` of tile 1 (258.4),
and ``ld_data[68]``, ``[70]`` and ``[1]`` of tiles 6 and 7 (251.0 to
264.8).

Why it was not kept
-------------------

The top's registers reach 602.2 ps of clock insertion at SS, 7.2 ps over
the limit of 595 ps, and the SRAM clock pins 593.6 ps. The trunk is 13 ps
slower than in the release by its third buffer (204.4 against 191.2 ps):
the router took ``clk_trunk_1`` through M7 over the tiles, from y = 91 to
120 um and back, where the release's ran straight along the spine on M6,
and that segment took 65.5 ps against 53.4 ps with less load at its end
(19.1 against 23.0 fF). Every branch is balanced onto the
tiles' mean, so the whole tree moved with the trunk, and ``clk_spine_3``
is still set 41 ps after the tiles' mean by its clock gate (design
review, row 39). The flow estimates the trunk before routing, so nothing
in the flow saw it. The release meets the insertion limit and misses the
budgets, this run misses both, so the release flow stays.

The scan capture mismatch at the lock synchronizer's first stage was not
traced here. It lies in the scan check's reference run, whose PLL had
never locked, and not in the layout (scan-capture-1).

What a further try would change
-------------------------------

Two reviewers with no part in the change read it against the plan's
budgets. Their findings, with the figures they recomputed:

- The engine's constraints derate the tile's cell arcs by 5%, so each
  output arc of the view came out about 49 ps later than written. Most of
  the flow's pessimism at the outputs, and of the ``out_valid`` miss that
  it took to be out of reach, is that derate. The view's reference latency
  (166.9 ps) also differs from the tile's sign-off reference (176.9 ps),
  and its output rows start at 0.49 fF, which counts the tile's output
  buffer on the tile's side where the check counts it on the top's.
- No stage after the tree times the budgets: the routed stage's sizing
  reads the tile's own view. ``ld_data[68]`` into tiles 6 and 7 is driven
  by an INVx1 through 23.4 fF at 256 ps of slew, unchanged since the tree.
- The moves reach 60 um past the pins' mean, but the tree gives each
  register the branch of the nearest column centre, 80.35 um from the
  column boundary. 110 of column 3's 128 ``ld_data`` registers stand past
  that boundary and are clocked from ``clk_face_2`` (316 registers, against
  87 on ``clk_face_3``), about 4.5 ps early, with 20 scan hops across
  branches needing hold cells.
- Every ``out_valid`` ends at a merge entry's clock gate 13 um from its
  pin, so its miss comes from the gate's setup (69 ps at SS) and its clock
  ahead of its own tree, not from the wire. The plan's output figure
  assumes a register at the capture end. Only a separate figure for that
  pin or a register before the gate's enable can meet it.
- The flow's finish stage reports its slack on the budget view (-79.4 ps,
  -4,880 ps in all), which is not the layout's timing.

A fourth try would take the derate and the reference from the tile's
sign-off into the view, keep the moves inside their column, size the
boundary paths once more on the routed extraction against the budget view,
and route the clock trunk ahead of the signals on M6. It was not run.

Not run on this layout: the hand-off views and the release bars. The tile
was not rebuilt.
