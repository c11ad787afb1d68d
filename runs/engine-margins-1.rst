engine-margins-1: the engine's three narrow margins
===================================================

Release 2.1 signed off with three small margins in the engine: setup at SS
in func (+15.5 ps into ``u_vector_broadcast.skid_data[24]``), hold at FF in
shift (+1.1 ps at the matrix and vector data inputs) and the top registers'
insertion (590.3 of 595 ps). Each run below starts from the release 2.1
build's tile views and engine synthesis and runs the engine from its
floorplan to GDS, with a sign-off timing run (``--only timing``) on the
result and the insertion check on that run's extraction.

Extraction of the trunk
-----------------------

The routed hold stage read the shift hold of ``beat_data[163]`` at +8.8 ps
where sign-off read +1.0 ps on the same layout. The data path agrees, and
the clock at the column 0 tap comes 16 ps later on sign-off's extraction.
Both extractions use the same per-cut via resistances (17.2, 11.8 and
8.2 ohm from V1 to V7, which the platform's RC settings write into the
database before the flow extracts), and the trunk nets agree in total
resistance within 1% and in capacitance within 7%.

They differ in where the capacitance sits. Sign-off's extraction keeps a
long wire as one resistor and puts most of its capacitance at the far end
(``clk_trunk_2``: 862 ohm of M6 with 3.2 fF at its near node and 9.1 fF at
its far node), while the router's extraction cuts the wire into pieces of
under 50 ohm with the capacitance spread along them. The Elmore delay of
each trunk net is 1.5 to 5.3 ps higher on sign-off's extraction, and in one
timing session on the engine alone at FF the column 0 tile driver's clock
arrives at 214.1 ps on the flow's extraction and 230.1 ps on sign-off's.
Neither a larger resistor limit (198.6 ps) nor the router's older
extraction versions (216.5 ps) reproduce sign-off's figure, so no setting
of the router's extraction closes the gap. The routed hold stage's 9 ps
margin covers it.

Runs
----

Run 1 put the gate ahead of each east port register's D and the first gate
of each valid and ready input into the east strip, and balanced each
branch's clock gates up to the column's tile target. The first gates then
took a hold cell at the tree on ``mat_valid``'s path, which set setup into
``ready_reg`` (+4.6 ps in the flow), and balancing every gate up to the
target put 16 delay buffers on the face branches of columns 0 and 1, where
release 2.1 used two.

Run 2 kept only the gates ahead of D in the strip and balanced the gates
onto the latest of them, no later than the target. With the gate beside its
register, the wire that held ``vec_data`` off the skid entry was gone, and
the hold repair put two delay cells after the gate (HB3xp67 and HB4xp67,
190 ps at SS) where release 2.1 had one (105 ps), on the path that
``vec_valid`` shares. Sign-off read setup at +6.3 ps.

Run 3 is the release 2.1 strip with run 2's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - run 2
     - run 3
   * - setup, func SS (sign-off)
     - +15.5
     - +6.3
     - +0.7
   * - hold, func FF (sign-off)
     - +9.9
     - +8.9
     - +8.6
   * - hold, shift FF (sign-off)
     - +1.1
     - +8.9
     - +5.5
   * - top registers' insertion, SS
     - 590.3
     - 586.0
     - 577.3
   * - hold cells (bound 1,300)
     - 1,252
     - 1,109
     - 1,135
   * - clock delay buffers
     - 38
     - 17
     - 20
   * - power, mW (bound 514.05)
     - 513.89
     - not run
     - 513.80

In run 3 the latest top register is ``u_merge.g_queue[5].g_entry[0]``,
behind a gate with no delay buffer, and the port branch's gates take no
delay buffer (``clk_port_gates_gate_delay_buf3042`` added 17.8 ps to the
matrix beat's clock at FF in release 2.1). The worst setup path runs from
``u_load_demux.beat_valid`` to ``u_vector_broadcast.credit[27]``, whose
clocks arrive at the tree's estimate exactly as in release 2.1 (514.6 and
507.7 ps). The tree stage's setup repair left that path's cells small
(``FAx1`` in RVT where release 2.1 had SLVT, ``AND2x2`` for ``AND2x4``),
and the path came to -3.8 ps in the flow and +0.7 ps at sign-off, against
+211.2 ps in release 2.1.

What failed or was not run
--------------------------

Setup at SS in run 3 is below release 2.1's, which the release 2.2 plan
does not allow, and its cause lies in the setup repair after the tree, not
in the clocks of the path. Neither strip change is kept. Only the timing
and power groups of sign-off were run, and each layout was made once, so
the spread between runs of one setting is not known. The router's
extraction was not replaced.
