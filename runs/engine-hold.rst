Engine hold structure (engine-hold-1, engine-hold-2)
=====================================================

The engine that signed off in engine-signoff-3 needed 5,747 hold buffers at
the clock tree, with the repair's buffer limit raised to 40%, and still ended
at +5.1 ps (func, FF) and +1.8 ps (shift, FF, ``res_ready`` to
``res_valid_reg``). These runs broke the buffers down by the endpoint each
one serves (``make report-hold-engine``, which runs
``scripts/hold_buffers.tcl`` on the final database) and removed the causes
of the large classes.

Causes
------

The snapshot copies of the counters (``u_core_control.counter_copy``, 640
registers) sit behind one clock gate. The tree's grouping put a gate on a
facing branch when any one of its registers faced a tile, so the gate went
to column 3's facing branch, and the placer had put it at the west end of
its registers, which span 180 um. Its tree arrived 589 ps after the PLL at
SS against 492 ps for the spine's own registers, and the balancing pulled
the whole facing branch up to it. Every copy then captured about 90 ps after
the counter that it copies (1,916 buffers on the D pins) and after the
register ahead of it in its chain (1,689 of the 1,956 buffers on chain hops
between branches).

The other hops between branches ran from a spine branch into a facing one,
which the tree delays onto the tiles' registers, 30 to 50 ps after the
spine's own.

The port registers take the rest. Their hold follows from the port budget
itself: the input delay is 0 at the registers' mean arrival, the capture
clock is late by 5% of some 360 ps at FF, and the flow adds its own margins
for shift mode and for its estimate. That class is not structural to the
layout and stays with the repair.

Fixes
-----

engine-hold-1 (0df6a0a):

- A clock gate with more than 160 registers is split into copies (the
  snapshot gate into four, the matrix beat gate into two), each placed at
  the centre of its registers, and a gate joins the branch of most of its
  registers.
- The chains take the facing and port registers first and the spine's
  after them, so a hop between branches launches late and captures early.
- ``clk_core_out`` leaves from the port branch's root and is delayed onto
  the port registers' mean.
- The repair's buffer limit is back at its default.

That run signed off at hold +3.8 ps in both modes, on a chain hop from the
matrix beat gate's registers to the result data gate's, whose trees came
60 ps apart. Setup repair had rebuilt logic without buffering it (six pins
over the slew limit) and removed the input buffers of ``apb_psel`` and
``apb_penable``.

engine-hold-2 (94fbb78): the gates of each branch part are
delayed onto the latest of them, setup and hold repair rebuild no logic,
the electrical repair and a second setup pass follow (the electrical
repair had taken a reset recovery path 57 ps over its bound), and removed
input buffers are put back. The port hold margins are derived per group in
the flow's settings: 10 ps on every east input for shift mode's clock
spread ahead of the PLL output, which took 9.5 ps from every east input at
FF in engine-signoff-3, and 10 ps more on the data buses for the flow's
estimate, which overstated their hold slack by up to 14 ps.

Results
-------

Hold buffers by class, from the final databases:

.. list-table::
   :header-rows: 1

   * - class
     - engine-signoff-3
     - engine-hold-2
     - engine-signoff-4
   * - port registers, directly and through logic
     - 1,616
     - 2,005
     - 2,043
   * - snapshot copies behind their gate
     - 1,916
     - 0
     - 0
   * - other registers
     - 51
     - 4
     - 4
   * - chain hops between branches
     - 1,969
     - 84
     - 83
   * - chain hops within one branch
     - 194
     - 438
     - 439
   * - chain hop from a tile
     - 1
     - 0
     - 0
   * - all
     - 5,747
     - 2,531
     - 2,569

Sign-off figures (ps, FF for hold, SS for setup):

.. list-table::
   :header-rows: 1

   * - figure
     - engine-signoff-3
     - engine-hold-1
     - engine-hold-2
     - engine-signoff-4
   * - hold, func
     - +5.1
     - +3.8
     - +5.2
     - +8.1
   * - hold, shift
     - +1.8
     - +3.8
     - +5.2
     - +7.5
   * - hold at ``vec_data``, shift
     - +6.3
     - not read
     - +9.3
     - +7.5
   * - hold at ``res_ready``, shift
     - +1.8
     - not read
     - +17.4
     - +28.4
   * - setup, func
     - +22.3
     - +2.8
     - +13.8
     - +20.6
   * - hold buffers
     - 5,747 (limit 40%)
     - 2,429 (default limit)
     - 2,531 (default limit)
     - 2,569 (default limit)

engine-hold-2 still failed one electrical item: the scan enable of the
snapshot gate's last copy, 120 um from the original gate, reached 0.33 ns of
slew against 0.32, because the repairs after the tree skip nets under case
analysis. Its DRC was not run to the end. The flow now repairs those nets
once more after the tree, and every east input takes the estimate's margin,
since ``vec_valid`` came 8.6 ps short of the flow's estimate in a trial of
that fix (hold +2.0 ps in shift). engine-signoff-4, the release build
(7fb32a0, see release-1), then signed off with the figures above:
``clk_core_out`` at the middle of its window and no router marker.
