clock-insertion-1: the top's registers over the insertion limit
================================================================

The release build at 778c448 (engine-signoff-7) met every sign-off check,
but the own clock check found the top's own registers up to 633.0 ps after
the PLL output at SS with derates (``u_load_demux.beat_data[78]``), 1,755
of 5,180 over the specification's 595 ps. The tiles' registers reached
573.6 ps and their SRAM clock pins 587.4 ps.

Cause
-----

Each spine branch (facing and spine registers of a column, and the port
registers) feeds two parts from its root buffer, the plain registers and
the clock gates. ``clock_balance.tcl`` delays each part, a buffer at a time,
onto the later of the tiles' mean arrival in that column and the other
part's mean. Behind a gate come the gate itself and the tree that the tree
builder hangs below it (a root and leaf buffers), about 65 ps more at SS
than the plain registers' tree. In four branches the gated part arrived
after the tiles' mean even with no delay, and the plain registers were
delayed onto it. The placement estimate of the release build:

.. code-block:: text

   engine clock: clk_port_gates, 3 gates onto 555.0 ps with 2 delay buffers, 8.9 ps apart after
   engine clock: clk_port_regs, target 554.7 ps, arrival 485.8 ps before and 563.2 ps after 3 delay buffers
   engine clock: clk_spine_3_regs, target 542.9 ps, arrival 471.8 ps before and 549.2 ps after 3 delay buffers
   engine clock: clk_face_2_regs, target 544.8 ps, arrival 461.1 ps before and 539.5 ps after 3 delay buffers

The tiles' targets in those columns were 500 to 508 ps. At sign-off the
latest gated trees spread another 20 to 30 ps above their part's mean
(the beat gate's tree reached 633.0 ps, its other half 605.0 ps), since
their leaf buffers were legalized up to 35 um from their registers in the
east strip.

Fix
---

The clock gates' part of a branch now takes the column tap directly, and
only the plain registers go through the branch root (c4c444f). The gated
part's natural arrival falls by 25 to 40 ps at the estimate, and the port
branch's target comes from the tiles:

.. code-block:: text

   engine clock: clk_port_gates, 3 gates onto 515.4 ps with 2 delay buffers, 8.9 ps apart after
   engine clock: clk_port_regs, target 515.1 ps, arrival 486.9 ps before and 513.3 ps after 1 delay buffers
   engine clock: clk_spine_3_regs, target 518.1 ps, arrival 471.3 ps before and 523.2 ps after 2 delay buffers

Three targets (``clk_face_2``, ``clk_spine_3``, ``clk_port``) are still
set by a gated part, 7 to 19 ps after the tiles' mean, because the gates of
a part are balanced onto the latest of them. This was left as it is.

Run clk-1 rebuilt the engine from the release build's placement with the
change. Two flow faults showed on the way, and each was fixed before the
layout below:

- The CTS stage's ``all_defs`` wrote fresh DEF files for the old routed
  databases, so make took the old route as up to date and the first GDS was
  the old layout. Each engine stage now removes the later stages' results
  first (2823d8c).
- The routed hold stage's incremental route left two shorts, one of a new
  input wire against the untouched clock leaf ``clknet_leaf_0__05699__1`` on
  M6, and stopped (FLW-892). The stage now removes the wires of every net
  that a marker names and routes once more, and still stops on any marker
  left (32036ad). The second pass left none. The stage's summary does not
  list the nets of that second pass.

Results
-------

Arrivals are late, at SS with derates, from the own clock check on
sign-off's extraction. Sign-off figures are from the engine's sign-off run
on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - clk-1
   * - top's registers, latest (SS)
     - 633.0 ps
     - 580.1 ps
   * - top's registers over 595 ps
     - 1,755 of 5,180
     - none
   * - port branch, gated and plain, latest
     - 633.0 and 625.9 ps
     - 579.9 and 560.5 ps
   * - tiles' registers and SRAM clock pins, latest
     - 573.6 and 587.4 ps
     - 563.2 and 577.1 ps
   * - skew across the tiles' registers
     - 58.4 ps
     - 61.0 ps
   * - ``clk_core_out`` against the port registers' mean (SS, FF)
     - -20.1 and -4.4 ps
     - -27.2 and -10.6 ps
   * - setup, func SS (sign-off)
     - +17.9 ps
     - +29.3 ps
   * - hold, FF (sign-off)
     - +6.3 ps
     - +7.5 ps
   * - hold cells at the top (area)
     - 1,211 (97.80 um2)
     - 1,130 (89.91 um2)
   * - power, estimate
     - 513.67 mW
     - 513.66 mW

The engine's sign-off gave SIGNOFF PASS on clk-1, and the own clock and
flat timing checks passed at SS and FF in both modes. A clean build of the
merged commit repeated these figures (release-4).

The change was read against the budgets by a reviewer who had no part in
it (design review, rows 38 to 41). Its findings that remain open are the
tile input budget on the load data path, the three branches still set by
a gated part, and the port branch's chain hops from plain into gated
registers, which now hold the engine's worst hold slack (+7.5 ps,
``u_merge.res_data[123]`` into ``u_load_demux.beat_data[217]/SI``).
