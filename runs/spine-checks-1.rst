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

Second round
------------

Three hand-made mutants of reset-bench-1 (H1 to H3) take a port's
handshake from the gated pin instead of the unit's ready or valid register,
for example ``assign take = mat_valid && mat_ready;`` in the load demux.
They passed the reset reach check, because it stopped at the port gates'
asynchronous clears and never followed the gates' outputs. The status
order check's two newer judgments (``CMD_BUSY`` low after a swap must show
``SWAP_PENDING``, and the status copy must reach the APB side strictly
after the buffer and before the acknowledge) had no bad input that failed
on them.

The reset reach check now finds every register whose asynchronous clear
or set the core reset reaches, apart from the synchronizer's own stages,
and follows its outputs by the same rule. Behind such a register the rule
also admits ``mat_ready``, ``vec_ready`` and ``res_valid`` and D of the
registers in the same instance that the core reset clears too, so
``reset_seen`` may feed ``open``. The check fails when one of the three
pins is not reached through such a register. A failure's way now lists
the register between the gates::

   reset reach: registers cleared by the core reset, outputs followed
     u_load_demux.u_port_gate.open: DFFASRHQNx1_ASAP7_75t_R cleared at RESETN, outputs _05262_
     u_load_demux.u_port_gate.reset_seen: DFFASRHQNx1_ASAP7_75t_R cleared at RESETN, outputs _05263_
     ...
   reset reach: 5 gate outputs passed from the start nets, 9 from the cleared registers, 0 loads outside the rule
     6 D of a register of its own port gate: u_load_demux.u_port_gate.open, u_load_demux.u_port_gate.reset_seen, ...
     3 output port behind a port gate: mat_ready, res_valid, vec_ready
   PASS reset reach

The damage script gained a second damage (``port_gate``): D of the vector
broadcast's ``head_valid`` behind an AND with ``vec_ready`` and the merge's
data clock gate enable behind one with ``res_valid``. ``make
check-reset-reach-bad`` requires exactly these two pins, each on its way
through its own unit's ``open``::

   FAIL u_merge.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R): clock gate enable (ENA), reached from _14581_ through 4 cells: _24044_/Y (OA222x2_ASAP7_75t_R), u_merge.u_port_gate.open$_DFF_PP0_/QN (DFFASRHQNx1_ASAP7_75t_R), _15092_/Y (NOR2x1_ASAP7_75t_R), damage_data_enable_gate/Y (AND2x2_ASAP7_75t_R)
   FAIL u_vector_broadcast.head_valid$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R): register D pin, reached from _14581_ through 4 cells: _24044_/Y (OA222x2_ASAP7_75t_R), u_vector_broadcast.u_port_gate.open$_DFF_PP0_/QN (DFFASRHQNx1_ASAP7_75t_R), _15094_/Y (NOR2x1_ASAP7_75t_R), damage_head_valid_gate/Y (AND2x2_ASAP7_75t_R)
   FAIL reset reach: 2 loads of the asserted core reset outside its clears, reset registers and gated ports

Mutant H1 was synthesized once from a copy of the RTL (14,401 cells,
against 14,530 for the design) and fails on the beat clock gate's enable
and on D of six handshake registers::

   mkdir -p build/mutants/h1 && cp -a rtl build/mutants/h1/
   sed -i 's/assign take = mat_valid && ready_reg;/assign take = mat_valid \&\& mat_ready;/' build/mutants/h1/rtl/spmspv_load_demux.sv
   make synth-engine THREADS=4 ENGINE_SYNTH=build/mutants/h1/synth \
     ENGINE_SOURCES="<the files of designs/spmspv_engine.json, those under rtl/ taken from build/mutants/h1>"
   make check-reset-reach REACH_NETLIST=build/mutants/h1/synth/spmspv_engine.v CHECK_OUT=build/checks/h1 THREADS=4

   reset reach: 5 gate outputs passed from the start nets, 33 from the cleared registers, 7 loads outside the rule
   FAIL u_load_demux.beat_header$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R): register D pin, reached from _14447_ through 6 cells: _23779_/Y (OA222x2_ASAP7_75t_R), u_load_demux.u_port_gate.open$_DFF_PP0_/QN (DFFASRHQNx1_ASAP7_75t_R), _14961_/Y (NOR2x1_ASAP7_75t_L), _15684_/Y (AND2x2_ASAP7_75t_R), _23788_/Y (AO32x1_ASAP7_75t_R), _23789_/Y (OR2x2_ASAP7_75t_R)
   FAIL u_load_demux.beat_valid$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L): register D pin, reached from _14447_ through 8 cells: ...
   FAIL u_load_demux.ready_reg$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R): register D pin, reached from _14447_ through 8 cells: ...
   FAIL u_load_demux.slot[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R): register D pin, reached from _14447_ through 7 cells: ...
   FAIL u_load_demux.slot[1]$_DFF_P_/D (DFFHQNx2_ASAP7_75t_R): register D pin, reached from _14447_ through 8 cells: ...
   FAIL u_load_demux.slot[2]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L): register D pin, reached from _14447_ through 7 cells: ...
   FAIL u_load_demux.u_beat_gate.u_icg/ENA (ICGx1_ASAP7_75t_R): clock gate enable (ENA), reached from _14447_ through 4 cells: _23779_/Y (OA222x2_ASAP7_75t_R), u_load_demux.u_port_gate.open$_DFF_PP0_/QN (DFFASRHQNx1_ASAP7_75t_R), _14961_/Y (NOR2x1_ASAP7_75t_L), _15684_/Y (AND2x2_ASAP7_75t_R)
   FAIL reset reach: 7 loads of the asserted core reset outside its clears, reset registers and gated ports

H2 and H3 were made and run the same way, and so was P1, which drops the
gate from ``mat_ready``. Synthesis then removes that gate's registers, and
the check fails because ``mat_ready`` is reached through no gate::

   FAIL reset reach: no load of kind port mat_ready behind a port gate reached, so the start nets are not the core reset or a port lacks its gate

The status order check has two more bad inputs, each a patch of the load
demux run by ``make check-status-order-bad`` beside the old one.
``status_order_lead_one.patch`` drops ``pending_trail`` (S1), so the copy
falls one core cycle after the buffer changes. Only the arrival judgment
fails, on the one pair that delays the buffer path by 1,111 ps, where both
arrive at one instant::

   status order: acknowledge and arrivals with status delay    0 ps, buffer delay 1111 ps: 0 observations with CMD_BUSY 0 ahead of SWAP_PENDING, 400 swaps with arrivals out of order
   status order: 0 synchronizer edges and 0 STATUS reads out of order, 0 of these after a dropped swap
   status order: 0 synchronizer edges and 0 STATUS reads with the acknowledge ahead of SWAP_PENDING, 400 swaps with arrivals out of order
   ERROR: tests/status_order/status_order_tb.sv:456: FAIL status order: 1 of 25 delay pairs

``status_order_late_rise.patch`` copies ``pending_trail`` alone (S4), which
rises at the edge where the acknowledge leaves. The acknowledge judgment
fails on the twelve pairs that delay the status path, in synchronizer
edges and in reads, and on none that delay the buffer path::

   status order: acknowledge and arrivals with status delay  100 ps, buffer delay    0 ps: 6 observations with CMD_BUSY 0 ahead of SWAP_PENDING, 400 swaps with arrivals out of order
   status order: acknowledge and arrivals with status delay 1111 ps, buffer delay    0 ps: 66 observations with CMD_BUSY 0 ahead of SWAP_PENDING, 400 swaps with arrivals out of order
   status order: 308 synchronizer edges and 154 STATUS reads with the acknowledge ahead of SWAP_PENDING, 5200 swaps with arrivals out of order
   ERROR: tests/status_order/status_order_tb.sv:456: FAIL status order: 13 of 25 delay pairs

Results of the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine was synthesized at 1c65a4e (14,530 cells), whose RTL is
afc6bf3's. The reset reach column before is the check at 1c65a4e.

.. list-table::
   :header-rows: 1

   * - input
     - reset reach before
     - reset reach after
   * - the design
     - PASS, 5 gate outputs
     - PASS, 6 registers followed, 9 more gate outputs
   * - ``core_reset`` damage
     - FAIL on its 2 pins
     - FAIL on its 2 pins
   * - ``port_gate`` damage
     - PASS
     - FAIL on its 2 pins, each through its unit's ``open``
   * - H1 (load demux)
     - PASS
     - FAIL, 7 loads (1 clock gate enable, 6 D pins)
   * - H2 (vector broadcast)
     - PASS
     - FAIL, 38 loads (``head_valid``, ``skid_valid``, ``ready_reg``,
       ``port_open``, ``vector_taken``, ``nonzero_taken`` and 32 skid bits)
   * - H3 (merge)
     - PASS
     - FAIL, 134 loads (the data clock gate enable, ``res_valid_reg``,
       ``skid_valid``, the two bits of ``result_entries``,
       ``result_exception`` and 128 skid bits)
   * - P1 (``mat_ready`` without its gate)
     - PASS
     - FAIL, ``mat_ready`` reached through no gate

``make check-reset-reach check-reset-reach-bad check-status-order
check-status-order-bad THREADS=4`` on 6a448c7 exits 0 in 26 seconds::

   PASS reset reach
   reset reach check: failed on both bad inputs as it must
   PASS status order
   status order check: failed on all three bad inputs as it must

Not checked in the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Behind a gate any of the three pins is admitted, so a gate that drives
  another unit's pin would pass. The D pins of the spine reset register
  and of the APB synchronizer stay admitted behind a gate as well, since
  the rule is the same.
- The layout's netlists were not read, as in the first round.
- S2, S3 and S5 have no bad input of their own. S3 and S5 lead by one
  cycle as S1 does, and S2 falls with the buffer as the old bad input does.
- ``make checks``, ``checks-bad`` and ``ci`` were not run as a whole.
