spine-checks-1: the core reset's reach and the swap status order
================================================================

Two faults of the spine that afc6bf3 mends cannot be seen in a zero-delay
simulation: the asynchronous assertion of the core reset reached the D
inputs and clock gate enables of the port registers, and ``SWAP_PENDING``
could fall at the APB ahead of the new ``ACTIVE_BUFFER``. Each now has an
own check, run against the mended design at afc6bf3 and against the
design before the mend at 5acc5c0.

Reset reach
-----------

``make check-reset-reach`` reads the engine's synthesized netlist
(``build/spmspv_engine/synth/spmspv_engine.v``) with the SS cell libraries
and the tile's and the PLL's views. It finds the registers of
``u_core_reset_sync``, takes the outputs of both and the net on their
asynchronous clears, followed back through buffers and inverters to the
gate that forms the request, and follows these nets forward through every
gate. Each load reached must be an asynchronous clear or set, D of the
synchronizer's own second stage, of ``spine_rst_n`` or of
``u_apb_regs.u_reset_sync.meta``. Any other pin, or an output port, fails
with the gates on its way. The synchronizer's second stage is admitted
because its D is the first stage's output, which the same reset clears.
The check also fails when it finds no start net or none of the admitted
loads.

On afc6bf3 (14,546 cells) it passes in about a second::

   reset reach: start nets
     _05127_: synchronizer output u_core_reset_sync.stage[0]$_DFF_PN0_/QN
     _14603_: reset request from _23885_/Y (AO32x2_ASAP7_75t_SL), at u_core_reset_sync.stage[0]$_DFF_PN0_/RESETN, u_core_reset_sync.stage[1]$_DFF_PN0_/RESETN
     _05128_: synchronizer output u_core_reset_sync.stage[1]$_DFF_PN0_/QN
   reset reach: 6 gate outputs passed, 0 loads outside the rule
     1 D of APB synchronizer of the core reset, first stage: u_apb_regs.u_reset_sync.meta
     1 D of core reset synchronizer stage: u_core_reset_sync.stage[1]
     1 D of spine reset register: spine_rst_n
     8 asynchronous clear or set: u_core_reset_sync.stage[0], u_core_reset_sync.stage[1], u_load_demux.u_port_gate.open, u_load_demux.u_port_gate.reset_seen, u_merge.u_port_gate.open, u_merge.u_port_gate.reset_seen, u_vector_broadcast.u_port_gate.open, u_vector_broadcast.u_port_gate.reset_seen
   PASS reset reach

The engine of 5acc5c0 was synthesized once into a folder of its own
(14,327 cells) and fails on 182 loads through 262 gate outputs. The
pins ``mat_ready``, ``vec_ready`` and ``res_valid`` are reached through two
gates, and so are the enables of ``u_load_demux.u_beat_gate`` and
``u_merge.u_data_gate`` and the D pins of 177 registers (6 in the load
demux, 38 in the vector broadcast, 133 in the merge, most of them the
merge's skid entry)::

   FAIL port mat_ready: output port, reached from _05741_ through 2 gates: _14893_/Y (OA222x2_ASAP7_75t_SL), _14894_/Y (AND2x4_ASAP7_75t_SL)
   FAIL u_load_demux.ready_reg$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R): register D pin, reached from _05128_ through 6 gates: ...
   FAIL u_load_demux.u_beat_gate.u_icg/ENA (ICGx1_ASAP7_75t_R): clock gate enable (ENA), reached from _05128_ through 3 gates: _14892_/Y (INVx1_ASAP7_75t_R), _15622_/Y (AO32x1_ASAP7_75t_R), _15623_/Y (AND3x1_ASAP7_75t_R)
   FAIL u_merge.res_valid_reg$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R): register D pin, reached from _05128_ through 6 gates: ...
   FAIL reset reach: 182 loads of the asserted core reset outside its clears and reset registers

``make check-reset-reach-bad`` damages a copy of the afc6bf3 netlist with
an AND on ``core_rst_n`` ahead of the beat clock gate's enable and the
result valid register's D, and requires exactly these two failures::

   FAIL u_load_demux.u_beat_gate.u_icg/ENA (ICGx1_ASAP7_75t_R): clock gate enable (ENA), reached from _14603_ through 2 gates: _24080_/Y (OA222x2_ASAP7_75t_SL), damage_beat_enable_gate/Y (AND2x2_ASAP7_75t_R)
   FAIL u_merge.res_valid_reg$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R): register D pin, reached from _14603_ through 2 gates: _24080_/Y (OA222x2_ASAP7_75t_SL), damage_result_valid_gate/Y (AND2x2_ASAP7_75t_R)
   FAIL reset reach: 2 loads of the asserted core reset outside its clears and reset registers

Status order
------------

``make check-status-order`` simulates ``spmspv_load_demux`` with
``spmspv_apb_regs`` (``tests/status_order/status_order_tb.sv``). The bench
stands in for the tiles, the broadcast and the spine's reset pipeline. It
delays one crossing by 100 to 1,100 ps in 100 ps steps or by the full
1,111 ps bound with the other at 0, in both orders, and both by 0, which
gives 25 pairs. Each pair runs 400 swaps at PLL_DIV 9 (1,111 ps) against a
10 ns ``pclk``. A swap lasts 225 core cycles, 25 ps less than 25 ``pclk``
periods, so the buffer changes meet all 400 phases of the ``pclk`` period
25 ps apart, which the bench counts. Every fourth swap, one that would
take the buffer from 1 to 0, is dropped by a core reset instead. Since both
synchronizers sample on one ``pclk`` edge, only the difference of the two
arrivals matters, and the pairs cover it from -1,111 to +1,111 ps.

At every ``pclk`` edge the synchronizer outputs, and in every STATUS read
the register, must show the new buffer (0 after a dropped swap) whenever
they show ``SWAP_PENDING`` low after having shown the swap pending. The
bench fails when a swap is not seen pending and then complete by both,
since the rule would then go unjudged. It takes 5 seconds.

On afc6bf3::

   status order: 25 delay pairs, 400 swaps each, every fourth dropped by a core reset; buffer changes met at least 400 of the 400 pclk phases 25 ps apart in every pair
   status order: 10000 swaps, 2500 of them dropped; seen pending and then judged by the synchronizers in 10000 and 10000, by STATUS reads in 10000 and 10000
   status order: 0 synchronizer edges and 0 STATUS reads out of order, 0 of these after a dropped swap
   PASS status order

``make check-status-order-bad`` runs the bench on the load demux of
5acc5c0, restored from afc6bf3 by
``tests/cases/checks/status_order_together.patch`` (the file is identical
to 5acc5c0's). It fails on every pair that delays the buffer path and on
none that delays the status path, after completed and dropped swaps::

   status order: status delay    0 ps, buffer delay  100 ps: 6 observations with SWAP_PENDING 0 and the old ACTIVE_BUFFER
   status order: status delay    0 ps, buffer delay  600 ps: 36 observations with SWAP_PENDING 0 and the old ACTIVE_BUFFER
   status order: status delay    0 ps, buffer delay 1111 ps: 67 observations with SWAP_PENDING 0 and the old ACTIVE_BUFFER
   status order: 309 synchronizer edges and 154 STATUS reads out of order, 121 of these after a dropped swap
   FAIL status order: 12 of 25 delay pairs

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - 5acc5c0, before the mend
     - afc6bf3
     - bad input on afc6bf3
   * - reset reach
     - FAIL, 182 loads (3 ports, 2 clock gate enables, 177 D pins)
     - PASS, 8 clears and sets, 3 admitted D pins
     - FAIL on exactly the 2 damaged pins
   * - status order
     - FAIL, 12 of 25 pairs, 309 edges and 154 reads out of order
     - PASS, 10,000 swaps
     - the 5acc5c0 load demux, as before the mend

Neither check finds a fault in the mended RTL.

Commands::

   make synth-engine THREADS=4
   make check-reset-reach check-reset-reach-bad check-status-order check-status-order-bad THREADS=4
   git archive 5acc5c0 rtl designs constraints | tar -x -C build/premend
   make synth-engine THREADS=4 ENGINE_SOURCES="<the files of build/premend/designs/spmspv_engine.json under build/premend>" \
     ENGINE_SYNTH=build/premend/synth ENGINE_SDC=build/premend/constraints/spmspv_engine.sdc
   make check-reset-reach REACH_NETLIST=build/premend/synth/spmspv_engine.v CHECK_OUT=build/checks/premend THREADS=4

Not checked
-----------

- The reset reach check reads the synthesized netlist alone. The layout's
  netlists, with scan flops, repair buffers and hold cells, were not read,
  so a scan enable reached by the reset was never seen in a real netlist,
  although the check would fail it as a register pin.
- The check follows gates, not registers. That the port gates' outputs
  drop the pins at once is left to the simulations.
- The admitted registers are named in the script and must follow the RTL.
- The bench simulates without cell delays and does not model a
  metastable synchronizer, whose late resolution the phase sweep stands
  for. The skew between the clocks of ``swap_status`` and
  ``active_buffer``, which the 1,111 ps bound leaves out, is not modelled.
- The tiles flip together in the bench, and an APB reset during a swap is
  not run.
- ``make checks``, ``make checks-bad`` and ``make ci`` were not run as a
  whole, since most of their checks need layout runs that were not started.
