Engine hold in both modes and on routed parasitics (engine-hold-3)
==================================================================

Release 1.1's engine carried 2,573 hold buffers, about 2,000 of them on the
291 east inputs (``mat_*``, ``vec_*``, ``res_ready``). The flow repaired hold
in func only, at placement estimates, so every east input was held to 10 ps
(``HOLD_SLACK_MARGIN``) plus 10 ps for shift mode's clock spread
(``FLOW_PORT_HOLD_MARGIN``) plus 10 ps for the estimate's error
(``FLOW_ESTIMATE_HOLD_MARGIN``), and the kit's delay cells were barred by the
``*xp*`` pattern of the dont-use list. These runs repair each mode in a
session of its own, before routing and again on the routed layout's
extraction, and free the delay cells for hold repair alone.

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
  cells stay barred.
- ``clock_balance.tcl`` repairs setup only. ``tree_hold.tcl`` then repairs
  hold on the tree's database in shift, then in func, each session reading
  the constraints with its own ``SIGNOFF_MODE``; routing reads the result.
- ``routed_hold.tcl`` runs after detailed routing, in func then in shift: the
  flow's extraction, read with ``read_spef -corner`` for each corner, hold
  repair aimed at 6 ps (``ROUTED_HOLD_MARGIN``, the flow's extraction against
  sign-off's), the new cells legalized with every other cell held, their
  nets routed incrementally, an error on more than 200 new cells
  (``ROUTED_HOLD_CELLS``) and on any router marker.
- ``FLOW_PORT_HOLD_MARGIN`` goes. ``FLOW_ESTIMATE_HOLD_MARGIN`` shrinks from
  10 to 5 ps, since the routed repair takes what the estimate missed.
- ``scripts/hold_buffers.tcl`` follows HB cells through chains, reports the
  hold cells' masters and area, and fails on a delay cell whose name is not
  ``hold*`` (none was found).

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
``res_ready``), where engine-hold-3b had +10.7 ps.

Results
-------

Hold cells by class, from ``make report-hold-engine``:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - engine-hold-3c
   * - port registers, directly and through logic
     - 2,042
     - 638
   * - other registers
     - 4
     - 12
   * - chain hops between branches
     - 83
     - 41
   * - chain hops within one branch
     - 439
     - 535
   * - several
     - 5
     - 0
   * - all
     - 2,573
     - 1,226
   * - area
     - 233.44 um2
     - 95.06 um2

Sign-off slack (ps), release 1.1 from its sign-off run, engine-hold-3c from
``signoff run signoff/spmspv_engine.toml --only slack,electrical --out
build/try/hold-3``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - engine-hold-3c
   * - setup, func, SS
     - +15.5
     - -54.8 (``vec_valid``, 32 endpoints, -504 in all)
   * - setup, func, TT / FF
     - not read
     - +151.6 / +259.7
   * - setup, shift, SS
     - not read
     - +110.8
   * - hold, func, FF / TT / SS
     - +7.4 (FF)
     - +6.7 / +16.5 / +25.7
   * - hold, shift, FF / TT / SS
     - +7.4 (FF)
     - +6.5 / +16.5 / +25.7
   * - ``res_ready`` setup, func, SS
     - +76.6
     - -50.1
   * - electrical
     - pass
     - 23 pins over the 0.32 ns slew limit at SS (0.369 ns at most, driven
       by delay cells)

The east inputs' own figures from ``make port-hold-engine`` on that run, at
FF in shift: ``mat_data`` +6.5 to +24.1 ps with 541 hold cells (1,774 in
release 1.1), ``vec_data`` +7.1 ps at least with 49, ``res_ready`` +50.2 ps
with 136 ps of hold cells at SS on its worst path.

Open
----

The count (1,226 against at most 1,300) and area targets are met, hold is
met in both modes at every corner, and no timing exception or port budget
changed. Setup is not met, so the target as a whole is not: the shift
session cannot see func setup, and its repair padded the enables behind
``vec_valid`` and ``res_ready`` (the skid entries of the vector broadcast
and the merge) with delay cells, whose weak drive also broke the slew limit
on 23 pins. The next step is to keep those two ports' fanout out of the
shift sessions' reach and let the func sessions, which see setup, hold them,
or to time both modes in one session. Power, DRC and the full sign-off were
not run. The clock structure is unchanged.
