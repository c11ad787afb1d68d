views-1: the streaming ports in an interface view, and every model checked against the layout
==============================================================================================

views-1 is ``make handoff`` at commit b610449 and ``make check-models``,
``make check-models-bad`` and ``make handoff-bad`` at commit a6cdb0e, four
threads, on the layouts and sign-off runs of the release 2.2 build
(tile-signoff-12 and engine-signoff-10), with the tile's views written again
from sign-off's extraction by ``make views-tile``. It also holds a ``signoff
run signoff/spmspv_engine.toml --only timing`` on that engine with those
views. This record is a draft.

Form of the views
-----------------

The engine's core clock ``clk_core`` starts at ``u_pll/clk_out``, and the
model writer relates arcs to clocks whose source is a port, so no func model
can time ``mat_*``, ``vec_*``, ``res_*`` against ``clk_core_out``
(handoff-1). The func view of those ports is therefore a netlist that the
timer reads, cut from the routed engine by ``flow/handoff/interface_view.tcl``:

* the cones from each streaming input to its first registers and from the
  last registers to each streaming output, which hold 468 capturing and 132
  launching cells,
* the core tree from ``u_pll/clk_out`` to every clock pin of those cells and
  to ``clk_core_out``, 54 buffers and clock gates, with ``core_pll``,
* every load of every net that these cells drive, so each driver sees the
  load that sign-off saw (2,241 cells and 2,051 nets in all, of about 97,000
  cells in the engine),
* sign-off's extraction of those nets, one file a corner, with every
  coupling capacitance put to ground on its own node, as the timer takes
  it without crosstalk analysis anyway,
* constraints with ``clk_core`` created at the PLL output pin, the generated
  ``clk_core_out``, the uncertainties and derates of the engine, the
  streaming budgets against ``clk_core_out``, and case analysis on the 607
  pins that func holds constant but whose nets are left out (scan enables of
  the port registers, the PLL bypass).

The netlist keeps all 528 ports of the engine, so the die instantiates it in
place of the engine. The reset, lock and divider-hold paths into the gated
``mat_ready``, ``vec_ready`` and ``res_valid`` are left out of it, and stay
in the func model with the APB and scan arcs.

Shift keeps a timing model, since its clock enters at ``ref_clk`` through
the PLL bypass. The engine's models are now written once a mode and corner
(``spmspv_engine_func_SS.lib`` to ``spmspv_engine_shift_FF.lib``), since the
shift arcs relate to ``ref_clk``, which in func is the 10 ns reference.

::

  interface view: 1277 side inputs of path cells left open
  interface view: 2241 cells (2221 on paths, 54 on clock paths), 2051 nets, 607 held pins, 94998 cells removed
  interface extraction: 2051 of 21355 nets kept, 56792 couplings grounded, written to build/handoff/spmspv_engine/spmspv_engine_interface_SS.spef
  PASS read back spmspv_engine interface func SS: every streaming port timed
  read back spmspv_engine Liberty spmspv_engine_shift_SS: 528 pins, clock pins clk_core_out pclk ref_clk

The model check
---------------

``make check-models`` times each level twice for each mode at SS and FF:
flat on sign-off's netlist and extraction, and from its views alone. The
tile's model and the engine's models are placed alone in a netlist whose
ports carry their names. Both sessions take the same port delays. The
tile's budgets and the engine's APB and scan budgets count from the mean
clock arrival at the port registers, which the flat session measures and
hands to the model's session. The engine's streaming ports take the
integration note's figures against ``clk_core_out`` on both sides (499.4,
389.4 and 444.4 ps, and 55.6 ps as the minimum on inputs and outputs). For
every port the check compares the worst setup and hold slack for each clock
on the far side.

The model writer leaves the derates out of its clock-to-output and
combinational arcs and keeps them in its setup and hold arcs: the tile's
model written with and without the derates of its constraints has equal
``out_sum[7]`` delay tables and setup tables at ``ld_valid`` 3.6 ps apart.
The model's session therefore puts the 5% back as a cell delay derate on the
model cell, as on any cell, and sets no check derate. This is also what the
engine's sign-off does to the tile's arcs, since its derates name no cell
and no check.

A port assigned to a model must be in the model's session, every slack must
be on both sides, and every line of both tables must be read, or the check
fails. Nine slacks in func and six in shift are excluded with their reasons
(``scripts/model_exclusions.txt``): the paths from ``rst_n`` and
``presetn`` and from the divider hold into the gated outputs. They are
bounded by ``set_max_delay -ignore_clock_latency``, and a model holds the
clock latency inside its arcs, so it cannot take that bound as the flat
session does.

Tolerance
---------

The check fails where a view reads a port more optimistically than the flat
session by more than 4 ps. The figure comes from what the views still leave
out, each measured on this build:

* The interface view has the cells, nets, extraction, constant pins and
  clock path of the layout, so common clock path pessimism is removed as
  flat. It leaves open the other inputs of the gates on a streaming path
  (1,277 pins). The timer takes a gate's output slew as the worst over its
  timed inputs, so a side input with a slower edge than the path's own
  makes the flat slew worse. On ``mat_valid`` at SS five gates lose 1.8 to
  4.7 ps of output slew (``_16634_/Y`` 19.9 against 15.2 ps), which adds up
  to 2.7 ps of path delay. No streaming slack is more optimistic than that.
* A model holds each arc as a table over input slew and load. It leaves out
  the same side-input slews inside the block and interpolates between the
  table's points. The largest optimism seen is 3.2 ps, at ``scan_out`` in
  shift at SS. It also leaves out the clock path that a port's arc shares
  with the reference clock, which makes it pessimistic only (see below).

4 ps is the larger of the two (3.2 ps) rounded up to the next picosecond.
It lies below the smallest flat port slack of every comparison, 18.2 ps
(``ld_data`` hold of the tile at FF).

Comparison per port group
-------------------------

Model or view slack less flat slack, in ps (negative is pessimistic), with
the tile's views written from sign-off's extraction. The worst flat slack of
the group follows in brackets.

.. list-table::
   :header-rows: 1

   * - level, ports
     - form
     - func SS, setup / hold
     - func FF, setup / hold
     - shift SS, setup / hold
     - shift FF, setup / hold
   * - engine ``mat_*``
     - view (func), model (shift)
     - 0.0 to +2.7 (113.0) / -0.2 to 0.0 (187.6)
     - 0.0 to +1.1 (314.9) / -0.1 to 0.0 (120.8)
     - -58.6 to -51.4 / -62.4 to -50.8
     - -41.0 to -35.8 / -43.5 to -35.9
   * - engine ``vec_*``
     - view, model
     - 0.0 to +2.3 (143.5) / -0.5 to 0.0 (218.6)
     - -0.1 to +1.8 (398.6) / -0.2 to 0.0 (129.3)
     - -79.1 to -56.8 / -87.9 to -54.5
     - -43.8 to -39.4 / -52.2 to -37.9
   * - engine ``res_*``
     - view, model
     - 0.0 to +0.5 (142.3) / -0.2 to 0.0 (166.3)
     - 0.0 to +0.3 (349.8) / -0.1 to 0.0 (96.5)
     - -57.3 to -48.0 / -63.1 to -48.5
     - -40.4 to -34.1 / -39.5 to -34.0
   * - engine ``apb_*``
     - model
     - -19.0 to +0.4 / -15.2 to -0.1 (74.5)
     - -7.5 to +0.3 / -8.1 to 0.0 (37.2)
     - as func SS
     - as func FF
   * - engine ``scan_*``
     - model
     - false paths in func
     - false paths in func
     - 0.0 to +3.2 / -0.4 to +2.8 (59.2)
     - 0.0 to +2.0 / -0.4 to +1.8 (27.3)
   * - tile, every port
     - model
     - -0.7 to 0.0 (47.5) / -0.1 to 0.0 (51.6)
     - -0.1 to 0.0 (194.2) / -0.1 to 0.0 (18.2)
     - -0.7 to 0.0 / -0.1 to 0.0 (51.6)
     - -0.1 to 0.0 / -0.1 to 0.0 (18.2)

::

  PASS model check engine-func-SS
  PASS model check engine-shift-FF
  PASS model check tile-func-SS
  model check: PASS at both levels

The shift model reads every streaming slack 34 to 88 ps pessimistically. Its
arcs and the generated ``clk_core_out`` both run through the core tree from
``ref_clk``, and a model gives the timer no common clock path to credit, so
the 5% derates on the common trunk count twice. The func view keeps the
tree and does not have this error.

Bad inputs
----------

::

  FAIL model check tile-func-SS: out_sum[7] setup clk_core: the model reads 89.35 ps against 79.23 ps flat, 10.12 ps optimistic
  FAIL model check: build/handoff-work/models-bad/unparsed.txt line 4 not parsed: slack ld_valid setup clk_core ---
  FAIL model check tile-func-SS: ld_valid is missing from build/handoff-work/models-bad/lost_port.txt
  model check: failed on every bad input as it must
  FAIL read back spmspv_engine interface func SS: 1 streaming ports without a timed path, {mat_data[5]}
  hand-off read-back and manifest: failed on every bad input as they must

The first is the tile's SS model with the delay tables of ``out_sum[7]`` moved
10 ps earlier (``tests/cases/handoff/model_arc_moved.py``), the last an
interface netlist without the register behind ``mat_data[5]``.

The tile's models
-----------------

The tile's models of release 2.2 come from the router's extraction
(``6_final.spef``). Against the tile timed flat on sign-off's extraction
they fail the check at SS and FF:

.. list-table::
   :header-rows: 1

   * - tile ports, SS (FF)
     - router's extraction, setup / hold
     - sign-off's extraction, setup / hold
   * - ``out_sum``
     - -11.3 to -4.0 / +2.7 to +8.9 (-5.2 to -0.5 / +0.7 to +4.5)
     - -0.7 to 0.0 / -0.1 to 0.0
   * - ``ld_data``
     - -1.3 to +3.8 / -3.6 to +0.6 (-0.5 to +2.6 / -2.8 to +0.1)
     - 0.0 / 0.0
   * - ``ld_valid``
     - -0.9 / -0.6
     - 0.0 / 0.0
   * - ``scan_out``
     - -4.0 to +0.1 / -0.9 to +3.2
     - -0.3 to 0.0 / -0.1 to 0.0
   * - every port, worst optimism
     - +8.9 ps (``out_sum[7]`` hold)
     - 0.0 ps

The cause is the extraction, not the derate. The router's extraction makes
the clock-to-output arc of ``out_sum[7]`` at SS 363.1 ps at the first table
point, sign-off's 352.5 ps. Written from sign-off's extraction with the
same script, the models agree with the tile flat within 0.7 ps at every
port, with the derate put back as a cell derate alone. The check arcs were
not short of the 5%: at ``ld_valid`` the release 2.2 model reads setup 0.9 ps
pessimistically, not the 20 ps that a missing derate on its 245.5 ps data
path and 190.7 ps clock would give.

``make views-tile`` now writes the tile's views from sign-off's extraction
once the tile's sign-off has run, and ``make signoff`` signs the tile off
before it builds the engine. The engine's sign-off on the new views, timing
only, passed with the same worst figures (setup 15.2 ps at func SS, hold
8.8 ps at FF) since no worst path crosses a tile port. At the tile ports
the engine's release 2.2 sign-off read as follows, against the new views:

.. list-table::
   :header-rows: 1

   * - paths, engine sign-off
     - release 2.2 views
     - sign-off extraction views
     - release 2.2 views read
     - flat across the top and all tiles
   * - out of a tile, hold at FF, worst
     - 41.1 ps
     - 39.2 ps
     - up to 5.3 ps optimistic (``u_tile_6/out_sum[7]``)
     - 38.2 ps (``u_tile_5``)
   * - out of a tile, setup at SS, worst
     - 442.5 ps
     - 449.1 ps
     - up to 12.1 ps pessimistic
     - 426.9 ps (``u_tile_0``)
   * - into a tile, setup at SS, worst
     - 323.9 ps
     - 322.7 ps
     - up to 4.3 ps optimistic (``u_tile_4/ld_data[71]``)
     - 321.7 ps (``u_tile_6``)
   * - into a tile, hold at FF, worst
     - 63.2 ps
     - 63.7 ps
     - up to 0.8 ps optimistic
     - 65.2 ps (``u_tile_2``)

The flat timing across the top and all eight tiles (``make
check-flat-timing`` on the release 2.2 build) passed at every one of these
paths, so no failing path was hidden.

::

  PASS  slack        42 of 42 items passed, 272 s
  figures: period_ns=10 setup_slack_ns=0.015243 hold_slack_ns=0.008772 timed_endpoints=24197 exceptions=23 excepted_endpoints=673 max_delays_ns=22.833
  SIGNOFF PARTIAL spmspv_engine (not signed off): 8 passed; not run: lock, design, ...

Not checked
-----------

* The manifest failed on this branch, because the run table does not yet
  hold tile-signoff-12 and engine-signoff-10, and because the tile's views
  were written again after the engine's sign-off. Both go away with the
  release build's records and its full sign-off.
* ``make handoff-bad`` ran with ``HANDOFF_TILE_RUN=tile-signoff-11`` for
  the same reason, so that its manifest case fails on the changed abstract
  and not on the missing run. Every bad input then failed as it must.
* The reset, lock and divider-hold arcs into the gated outputs are compared
  by neither form (see the exclusions). The func model keeps them as before.
* The tolerance rests on the largest effects measured on this build, not on
  a bound that holds for any layout. The check is one-sided: a view may be
  pessimistic by any amount, and the shift model is, by up to 88 ps.
* The model's session restores the 5% on the PLL's bypass arc inside the
  shift model, where the engine's constraints give that arc 10%.
* TT was written and read back, not compared. The view was not read by a
  die-level session, since no die exists here.
* The engine was not built or signed off in full on the new tile views, only
  timed by sign-off.
