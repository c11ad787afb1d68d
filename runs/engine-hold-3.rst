Engine hold in both modes and on routed parasitics (engine-hold-3)
==================================================================

Release 1.1's engine carried 2,573 hold buffers, about 2,000 of them on the
291 east inputs (``mat_*``, ``vec_*``, ``res_ready``). The flow repaired hold
in func only, at placement estimates, so every east input was held to 10 ps
(``HOLD_SLACK_MARGIN``) plus 10 ps for shift mode's clock spread
(``FLOW_PORT_HOLD_MARGIN``) plus 10 ps for the estimate's error
(``FLOW_ESTIMATE_HOLD_MARGIN``), and the kit's delay cells were barred by the
``*xp*`` pattern of the dont-use list. These runs repair hold before
routing and again on the routed layout's extraction, and free the delay
cells for hold repair alone. The first three took each mode in a session
of its own; from 3d each session times both modes at once.

Measured need
-------------

``make port-hold-engine`` on the ECO'd engine of the release build (its
``6_final.odb`` with ``signoff/spmspv_engine-eco/parasitics/FF.spef``, the
constraints without the flow's margins, FF libraries, setup at SS) gives for
each east input its worst hold path, the hold cells on it, and the need, the
slack that the path would have without them (ps):

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - hold, func (min / mean / max)
     - hold, shift
     - inserted delay
     - hold cells
     - need, func
     - need, shift
     - setup at SS, min
   * - ``mat_data``
     - 256
     - 27.8 / 39.3 / 45.8
     - 18.3 / 29.8 / 36.3
     - 90.7 / 107.7 / 113.9
     - 1,774
     - -75.8 / -68.4 / -56.1
     - -85.3 / -77.9 / -65.6
     - 144.8
   * - ``mat_valid``
     - 1
     - 55.1
     - 45.6
     - 23.1
     - 2
     - +32.0
     - +22.5
     - 20.1
   * - ``vec_data``
     - 32
     - 16.9 / 40.0 / 62.7
     - 7.4 / 30.5 / 53.2
     - 30.5 / 69.9 / 109.5
     - 156
     - -60.0 / -29.9 / -1.8
     - -69.5 / -39.3 / -11.3
     - 114.1
   * - ``vec_valid``
     - 1
     - 32.9
     - 23.4
     - 41.3
     - 2
     - -8.4
     - -17.9
     - 24.0
   * - ``res_ready``
     - 1
     - 23.9
     - 14.4
     - 23.6
     - 3
     - +0.3
     - -9.2
     - 76.6

Most ``mat_data`` paths carry six BUFx4 and one BUFx2 (194 of 256 ports),
``res_ready`` three BUFx6f. Shift costs every east input 9.5 ps more than
func. The need itself follows from the clock structure: the port registers
are clocked on ``clk_port``, which is delayed onto column 0's tiles, while
the port budget counts from the mean arrival of all the engine's registers.
The paths from the spine into column 0's tiles keep 70.7 ps of hold at FF,
so that delay is what they rest on, and the clock structure was left as it
is. The same table on the placement estimate, and on the flow's own
extraction of release 1.0, gives the errors that the margins derive from:
the estimate read ``mat_data``'s hold 1.9 to 13.9 ps above sign-off (mean
7.9) and ``res_ready``'s 8.7 ps above; the flow's extraction read the east
inputs 1.2 to 6.0 ps above sign-off's.

The means chosen from the table: a 60 to 95 ps need at FF is two or three
HB4xp67 (40 to 48 ps each at FF with a pin and a short wire, 83 to 99 ps at
SS), against six or seven buffers; and the shift mode's spread is repaired
where it is seen, not by a margin on every port.

Flow
----

- The delay cells HB1xp67 to HB4xp67 are freed around hold repair alone
  (``ENGINE_HOLD_CELLS``), and barred again after it; the rest of the sub-1x
  cells stay barred. The flow's own buffers are held (do not touch) while
  hold repair runs, so that it cannot turn them into delay cells.
- Each hold session times both modes at once (``hold_sessions.tcl``): func
  keeps the scenes of the two corners, ``WC`` (SS) and ``BC`` (FF), and
  shift gets ``shift_WC`` and ``shift_BC`` from the same libraries; the
  constraints are read once for each mode with its own ``SIGNOFF_MODE``.
  The repair therefore sees func setup at SS while it adds shift's hold
  cells, and the hold of both modes at both corners.
- ``clock_balance.tcl`` repairs setup only. ``tree_hold.tcl`` then repairs
  hold on the tree's database at the placement estimate, with the repair's
  own 10 ps margin; routing reads the result.
- ``routed_hold.tcl`` runs after detailed routing on the flow's extraction,
  read for each scene. It repairs slew and load on the nets that miss a
  limit, setup by sizing alone, and hold aimed at 6 ps
  (``ROUTED_HOLD_MARGIN``, the flow's extraction against sign-off's). The
  new and resized cells are legalized with every other cell held and their
  nets routed incrementally. It stops on more than 200 new cells
  (``ROUTED_HOLD_CELLS``) and on any router marker.
- ``FLOW_PORT_HOLD_MARGIN`` goes. ``FLOW_ESTIMATE_HOLD_MARGIN`` shrinks from
  10 to 5 ps, since the routed repair takes what the estimate missed.
- ``scripts/hold_buffers.tcl`` follows HB cells through chains, reports the
  hold cells' masters and area, and fails on a delay cell whose name is not
  ``hold*``.

Attempts
--------

engine-hold-3a (a321b85, before the merge of main): func hold in
``clock_balance.tcl``, then shift in its own session. 1,133 cells in func and
275 in shift, one for nearly every east input, since func had left each at
its 10 ps aim and shift took 9.5 ps of it: 1,420 before routing. The routed
func session then stopped on its bound: ``repair_timing`` pads ends that meet
its margin narrowly, and on the extraction it added 1,133 cells for 30 chain
hops that missed by under 2 ps. Given a margin just under zero and the hold
uncertainty raised by the margin instead, it added 159.

engine-hold-3b: shift first, then func, both with that margin of zero and
raised uncertainty. The east inputs took 625 cells in one pass instead of
927, but the repair put 1,419 cells on chain hops within one branch (422
with its own margin): 2,129 before routing. Both routed sessions added
nothing (east inputs +15.1 ps in func and +6.0 ps in shift on the flow's
extraction). Stopped before the GDS.

engine-hold-3c (this branch, after the merge of main): shift first, then
func, with the repair's own margin before routing, and the raised
uncertainty after routing. 1,181 cells before routing, 7 (func) and 38
(shift) HB1xp67 after, no router marker::

  engine tree hold shift: 1151 hold cells added to 30
  engine tree hold func: 0 hold cells added to 1181
  engine routed hold func before: +4.3 ps at the east inputs
  engine routed hold func after: +6.1 ps at the east inputs
  engine routed hold shift before: -3.1 ps at the east inputs
  engine routed hold shift after: +5.8 ps at the east inputs

The shift session cannot see func setup, and it delayed each of the 80
``u_merge.skid_data`` enables behind ``res_ready``: func setup at the tree's
estimate fell to -50.9 ps (80 endpoints, with the flow's 25 ps margin on
``res_ready``), where engine-hold-3b had +10.7 ps. Its 1,226 hold cells also
left delay out of the count: ``make report-hold-engine`` on its final
layout stops on 179 delay cells that are not named ``hold*``. They are
port buffers (``input*``) of the east inputs that the routed shift session
had resized into HB1xp67 (48) and HB2xp67 (131) in place of adding cells.

engine-hold-3d (40ad089): one session that times both modes, before routing
and on the routed extraction, with the flow's buffers held during hold
repair. Before routing the repair added 1,165 cells (1,153 with the buffers
free, 11 of them resized port buffers), and func setup at SS stayed at
+12.9 ps at the estimate, where 3c's shift session had left -50.9 ps. It
now puts HB2xp67 cells on the ``vec_valid`` and ``res_ready`` trunks ahead
of their fanout, instead of one cell on each enable::

  engine tree hold before shift_BC  ... hold -69.2 at u_load_demux.beat_data[96]$_DFF_P_/D
  engine tree hold after WC         setup 12.9 at u_vector_broadcast.skid_data[1]$_DFFE_PP_/D ...
  engine tree hold after shift_BC   ... hold 10.0 at u_load_demux.beat_data[98]$_DFF_P_/D
  engine tree hold: 1165 hold cells added to 30

The constraints are read before the estimate, as in 3c. Read after it, the
port budgets took their reference from another register, and the repair
saw 8.6 ps more hold at the east inputs (-107.8 against -99.2 ps at SS in
shift) and added 1,423 cells. Read before, the reference register arrives
at FF in shift within 1 ps of sign-off's (373.0 against 372.2 ps).

On the routed extraction func setup at SS was -62.4 ps on ``res_ready``'s
paths and -56.7 ps on ``vec_valid``'s, with 25 nets over the 0.32 ns slew
limit (0.373 ns at most). The estimate had given both ports +12.9 to +25.9
ps. The routed wires cost it: ``res_ready``'s port buffer (BUFx2) drove
18.8 fF where the estimate gave 8.4 fF (+17 ps), and the INVx1 at
``u_merge.skid_data[37]`` drove 11.6 fF against 5.9 fF (+37 ps, and 14 ps
more setup time at 0.18 ns of slew). The two hold cells on the path add
112 ps at SS, 110 ps at the estimate. The slew misses, here as in 3c, are
mostly weak logic cells on routed detours rather than delay cells: in 3c
the AO32x1 ``_16788_`` drove 22.4 fF at sign-off where the estimate gave
8.2 fF. A first routed session with the electrical repair let loose
stopped on its bound: ``repair_design`` took 3,217 nets that met every
limit (3,317 buffers) for wire lengths and edges of its own. Held to the
nets that miss a limit, it took 43 nets (51 buffers, 30 cells resized).
Setup was then repaired by sizing alone (10 cells), and hold added 15 cells::

  engine routed hold before WC        setup -62.4 at u_merge.skid_data[37]$_DFFE_PP_/D ...
  engine routed hold before: 25 nets over a slew or load limit
  engine routed hold: 66 cells added (...), 22 resized, 0.00 um at most from their start, 153 nets routed again, no router marker
  engine routed hold after WC         setup 15.5 at u_vector_broadcast.skid_data[15]$_DFFE_PP_/D ...
  engine routed hold after shift_BC   ... hold 6.3 at u_load_demux.beat_data[102]$_DFF_P_/D
  engine routed hold after: 0 nets over a slew or load limit

Both stops were seen to fail on a bad input. The check in
``scripts/hold_buffers.tcl`` stopped on a copy of 3d's final database in
which one HB2xp67 (``hold3501``) had been renamed ``delay_renamed`` ("1
delay cells are not named hold*"), and on 3c's layout as above. The routed
session was run (``ROUTED_HOLD_FROM``) on a copy of 3d's detailed route with
routing blockages on M1 to M3 over a 4 um square at
``u_load_demux.beat_data[102]``, which the session gives a hold cell, and
stopped with FLW-892 on 393 router markers. It had first stopped on its
check for unrouted nets, so the marker count now comes first. A metal
strap on VSS across the strip, tried first, never reached the router: the
extraction refused the shorted layout.

engine-hold-3e (not kept): power. 3d's only miss is power, 0.05 mW over,
and 23 delay buffers on ``clk_face_2``'s gates draw 0.048 mW of it, so the
tree step balanced only the port registers' gates (``clk_port``), which
sign-off holds within 30 ps of their mean, and left the others to the hold
sessions. Power fell to 514.01 mW and every slack stayed met (func SS +12.2
ps on ``mat_valid``, hold +6.2 ps at FF in both modes), but the hold cells
rose to 1,366 (107.78 um2). The gates of ``clk_face_2`` and ``clk_spine_3``
no longer carried 24 buffers, so the registers' mean arrival fell, and with
it the reference of the east inputs' budgets: the repair saw 9.7 ps more
hold need at the port registers at FF in shift (-78.9 against -69.2 ps) and
put three cells on most ``mat_data`` ports instead of two (port registers
891 cells against 614; chain hops within one branch 419 against 539). On
sign-off's extraction the ``mat_data`` ports then held +17.6 to +36.4 ps at
FF in shift, against +4.0 to +22.0 ps in 3d. Two checks on that tree gave no
way back to the count: the repair's margin at 8 or 6 ps in place of 10 left
1,323 and 1,317 cells before routing, against 1,337, and without HB3xp67 it
left 1,327 with func setup at +0.8 ps. Slack run: ``build/try/hold-3e``.

engine-hold-3f (bb6f80e): 3d's flow with the clock delay buffers at x2
(BUFx2_ASAP7_75t_L) in place of x4. Each of them drives one pin, the next
delay buffer, a gate's clock or a part's root, so the x4's drive served
nothing, and its power on a clock that switches every cycle is the largest
part of 3d's excess. The balancing measures each step, so it placed 58
buffers instead of 49 (26 on ``clk_face_2``'s gates, 21.8 ps apart after)
and kept the registers' mean arrival, and with it the east inputs' need
(-69.1 ps at FF in shift before the repair, -69.2 ps in 3d). The delay
buffers drew 0.074 mW against 0.102 mW. The tree session added 1,113 cells
and the routed one 30 HB1xp67, with one cell resized for setup. On this
layout the routed extraction had no slew or load miss and func setup at SS
missed by 1.3 ps only::

  engine tree hold: 1113 hold cells added to 25
  engine routed hold before WC        setup -1.3 at u_merge.g_node[1].u_node.head[14]$_DFFE_PP_/D ...
  engine routed hold before: 0 nets over a slew or load limit
  engine routed hold: 30 cells added (HB1xp67_ASAP7_75t_R), 1 resized, 0.00 um at most from their start, 62 nets routed again, no router marker
  engine routed hold after WC         setup 0.8 at u_vector_broadcast.skid_data[26]$_DFFE_PP_/D ...
  engine routed hold after shift_BC   ... hold 6.1 at u_load_demux.beat_data[121]$_DFF_P_/D

Every target is met in the slack run ``build/try/hold-3f``, some narrowly:
func setup at SS +2.3 ps (``vec_valid``), hold in shift at FF +1.2 ps
(``mat_data[121]``), the worst slew 0.318 ns against 0.32 ns, and power
514.04 mW against 514.05 mW.

Results
-------

Hold cells by class, from ``make report-hold-engine``. The 3c column leaves
out the 179 resized port buffers that its check stopped on.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - engine-hold-3c
     - engine-hold-3d
     - engine-hold-3f
   * - port registers, directly and through logic
     - 2,042
     - 638
     - 614
     - 641
   * - other registers
     - 4
     - 12
     - 12
     - 18
   * - chain hops between branches
     - 83
     - 41
     - 45
     - 41
   * - chain hops within one branch
     - 439
     - 535
     - 539
     - 468
   * - several
     - 5
     - 0
     - 0
     - 0
   * - all
     - 2,573
     - 1,226
     - 1,210
     - 1,168
   * - area
     - 233.44 um2
     - 95.06 um2
     - 94.16 um2
     - 90.69 um2

Sign-off figures (slack in ps), release 1.1 from the ECO'd engine's sign-off
run, engine-hold-3c from ``signoff run signoff/spmspv_engine.toml --only
slack,electrical --out build/try/hold-3``, engine-hold-3d and 3f from the
same with ``--only slack,electrical,power`` and ``--out build/try/hold-3d``
and ``build/try/hold-3f``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - engine-hold-3c
     - engine-hold-3d
     - engine-hold-3f
   * - setup, func, SS
     - +15.5
     - -54.8 (``vec_valid``, 32 endpoints, -504 in all)
     - +24.0 (``vec_valid``)
     - +2.3 (``vec_valid``)
   * - setup, func, TT / FF
     - not read
     - +151.6 / +259.7
     - +192.6 / +267.0
     - +196.1 / +271.2
   * - setup, shift, SS / TT / FF
     - not read
     - +110.8 / +406.8 / +575.4
     - +122.4 / +414.2 / +581.6
     - +242.0 / +500.5 / +642.2
   * - recovery, SS (both modes)
     - not read
     - +11.0
     - +52.5
     - +214.3
   * - hold, func, FF / TT / SS
     - +7.4 (FF)
     - +6.7 / +16.5 / +25.7
     - +6.9 / +16.8 / +25.9
     - +6.9 / +17.8 / +30.4
   * - hold, shift, FF / TT / SS
     - +7.4 (FF)
     - +6.5 / +16.5 / +25.7
     - +4.0 / +16.8 / +25.9
     - +1.2 (``mat_data[121]``) / +15.2 / +30.4
   * - ``res_ready`` setup, func, SS
     - +76.6
     - -50.1
     - +54.3
     - +50.0
   * - electrical
     - pass
     - 23 pins over the 0.32 ns slew limit at SS (0.369 ns at most)
     - pass (0.305 ns and 10.5 fF at most)
     - pass (0.318 ns and 9.2 fF at most)
   * - power, workload, func, SS
     - 514.05 mW
     - not run
     - 514.10 mW
     - 514.04 mW

The east inputs' own figures from ``make port-hold-engine`` at FF in shift:
on 3c's run ``mat_data`` +6.5 to +24.1 ps with 541 hold cells (1,774 in
release 1.1), ``vec_data`` +7.1 ps at least with 49, ``res_ready`` +50.2 ps
with 136 ps of hold cells at SS on its worst path. On 3f's run
(``PORT_HOLD_SIGNOFF=build/try/hold-3f``) ``mat_data`` +1.2 to +23.9 ps
(mean 7.6) with 556 hold cells, ``vec_data`` +3.4 ps at least with 43,
``res_ready`` +34.6 ps with one HB2xp67 (47.3 ps at FF on its path), and
setup at SS of at least +2.3 ps (``vec_valid``, no hold cell on that path)
and +50.0 ps (``res_ready``).

Power
-----

3d's power was 0.05 mW above release 1.1's (514.10 against 514.05 mW), and
the hold cells were not where it went. By instance in the sign-off runs'
power reports, 3d's hold cells draw 0.0041 mW against 1.1's 0.0244 mW, and
its routed session's 66 new cells 0.0012 mW. The rest came from the build
of main's folded RTL, which this branch builds and release 1.1 (an ECO of
release 1.0's layout) did not:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - engine-hold-3d
     - engine-hold-3f
   * - clock delay buffers (``clock_balance.tcl``)
     - 35 at x4, 0.0727 mW
     - 49 at x4, 0.1022 mW
     - 58 at x2, 0.0739 mW
   * - of which on ``clk_face_2``'s gates
     - 10, 0.0223 mW
     - 23, 0.0483 mW
     - 26, 0.0337 mW
   * - other logic cells
     - 85,663, 0.2844 mW
     - 87,061, 0.3011 mW
     - not split
   * - hold cells
     - 2,573, 0.0244 mW
     - 1,210, 0.0041 mW
     - 1,168, 0.0029 mW
   * - engine
     - 514.05 mW
     - 514.10 mW
     - 514.04 mW

The tree step balances ``clk_face_2``'s 16 clock gates onto the latest one,
which took 23 delay buffers in 3d (10 in release 1.1). A clock buffer
switches every cycle and a hold cell only with its data, so one x4 delay
buffer draws about as much as 600 hold cells (2.1 against 0.0034 uW each).
3e removed the gates' buffers and paid in hold cells, since the registers'
mean arrival sets the east inputs' budgets; 3f keeps every step and halves
the cell. Power recovery by sizing on the tree's estimate found nothing to
give (``repair_timing -recover_power`` with a 40 ps setup margin and
``-skip_remap`` took its changes back), and with logic rebuilt it saved
0.03 mW at default activity, which the flow does not allow after the tree.

Open
----

3f meets every target of this run: 1,168 hold cells (at most 1,300), 90.69
um2 (below 233.44 um2), setup and hold met in both modes at every corner,
``res_ready`` setup at SS +50.0 ps, no slew, load or fanout miss, power
514.04 mW (at most 514.05 mW), no new timing exception, and no change to
the constraints. Several of these are met narrowly and may not hold through
another change of the layout: func setup at SS +2.3 ps on ``vec_valid``'s
paths into the vector skid entries, hold in shift at FF +1.2 ps on
``mat_data[121]``, slew 0.318 ns at ``u_merge.res_data[2]`` and power 0.01
mW under its bound. The routed session repairs slew and setup on the
extraction, but it aims at no margin for sign-off on either.

The estimate and the routed extraction differ from layout to layout: 3d's
routed extraction showed 25 nets over the slew limit and func setup at
-62.4 ps, 3f's none and -1.3 ps. On 3c's layouts the estimate read the
``mat_data`` port registers' hold 13.8 ps above the flow's extraction
(mean, without the 5 ps estimate margin), and chain hops within a branch
0.5 ps below it (5% of them over 1.9 ps above). The 10 ps margin before
routing pads about 340 chain hops that would pass at sign-off, but in
3e's tree lowering it to 8 or 6 ps saved only 14 and 20 cells, so it was
left as it is.

The clocks check passes on 3f (``--only clocks --out
build/try/hold-3f-clocks``): the port registers lie within 34.7 ps of their
mean at SS (at most 55.6 ps), and the clock pins' slew is 32.9 ps at most at
TT (at most 60 ps). DRC, LVS and the full sign-off were not run. The clock
tree's structure is unchanged, and only its delay buffers are smaller.

On the merged tree
------------------

3f was built with the placer choosing the port places and with release
1.1's tile. On main the ports keep release 1.1's places from the pin table,
and the tile is the respin's, with its core one row inside the die. The
slack runs below are ``signoff run signoff/spmspv_engine.toml --only
slack,electrical,power`` (and ``clocks`` for int-1 and int-4) with
``--out build/try/int-N`` in main's build.

int-1 (a86adda, 3f's flow on the merged tree) needed 1,374 hold cells, 898
of them on the port registers (641 in 3f). Before repair the east inputs
needed about 11 ps more hold than in 3f (shift at FF -79.8 ps at
``beat_data[56]`` against -69.1 ps), and after it ``mat_data`` held +14.0
to +33.8 ps at FF in shift, so the 5 ps estimate margin was no longer
needed there. int-2 took the margin away: the tree's repair added 832
cells, but the routed stage found 73 ends under its aim and stopped at 226
new cells, over its bound. int-3 (68c9cf3) set the margin to 2 ps and gave
1,291 hold cells.

The independent review of this change found that the x2 clock delay buffers
of 3f drive the wire from a branch root to the part's first tree buffer, up
to 74 um (``clk_face_3_regs_delay_buf3007``, 76.0 ps of slew at SS, where
sign-off reads clock slew at TT only), and overshoot the balancing's first
step by 12.4 ps. int-4 (d2ef00c) puts the x4 back. Its branches then land
as in release 1.1, and the count falls to 1,133.

.. list-table::
   :header-rows: 1

   * - figure
     - int-1
     - int-3
     - int-4
   * - hold cells (area)
     - 1,374 (106.65 um2)
     - 1,291 (101.14 um2)
     - 1,133 (91.12 um2)
   * - port registers, directly and through logic
     - 898
     - 836
     - 690
   * - chain hops within one branch / between branches
     - 418 / 55
     - 410 / 42
     - 401 / 41
   * - setup, func, SS / FF
     - +8.6 / +255.3
     - +5.3 / +249.1
     - +19.3 / +242.3
   * - setup, shift, SS / FF
     - +20.9 / +520.0
     - +166.5 / +567.5
     - +111.4 / +544.5
   * - hold, func, FF / SS
     - +7.0 / +32.5
     - +4.1 / +32.2
     - +6.6 / +29.5
   * - hold, shift, FF / SS
     - +6.3 / +32.5
     - +4.1 / +32.2
     - +5.6 / +29.5
   * - electrical
     - pass
     - pass
     - pass
   * - power, workload, func, SS
     - 514.20 mW
     - 514.21 mW
     - 514.21 mW

The engine's own cells drew 5.05 mW in int-1 against 5.10 mW in release
1.1, so the hold repair lowered the top's power. The excess over 514.05 mW
came from the respin's tile, 63.143 mW against 63.119 mW, eight times over:
setup repair had left 1,840 SLVT cells in it against 372, and its leakage
was 0.055 mW higher. The tile now swaps every SLVT cell with more than
60 ps of setup slack to its LVT twin on the routed layout (1,667 of 1,840),
which gave 63.077 mW with setup +43.8 ps and hold +12.9 ps (tile-pw, a
slack and power run of the tile alone). The release build gives the
figures of the two levels together.
