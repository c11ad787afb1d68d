reset-path-1: the reset crossing path, 7 ps apart in two timers
================================================================

The ECO'd engine's worst setup path at SS in func starts at the divider hold
register ``u_pll_control.hold`` (on ``pclk``, clock ``clk_apb``) and ends at
``u_merge.result_exception``. It is bounded by the reset crossing's
``set_max_delay 1111 -ignore_clock_latency`` to the core clock. Sign-off
(eco-signoff-1) met it by 15.5 ps. The own flat timing and the endpoint
sessions of ``make eco-endpoints`` met it by 8.5 ps on the same views of the
release 1.1 build (59d45b0).

Two sessions of this run read the path with ``report_checks -from -to
-path_delay max -format full_clock_expanded -fields {slew cap input_pins
nets}`` and ``report_dcalc`` on its gates. The first is the own flat
session (``scripts/flat_read.tcl`` in the place-and-route tool, on both
final netlists and both SPEF files) and read +8.50 ps. The second is
OpenROAD on sign-off's database, SPEF and Liberty copies with the same SDC,
propagated clocks and on-chip variation, as sign-off's timing check sets
them. It read +15.53 ps, which is sign-off's ``timing/func/SS/setup.rpt`` to
the digit. Neither session script is kept, because both read files of one
build.

The two reports
---------------

Times are in ps. Each gate's figure includes the wire to its input.

.. list-table::
   :header-rows: 1

   * - point
     - sign-off
     - own flat, before
     - own flat, after
   * - launch at ``hold/CLK`` (latency ignored)
     - 0.0
     - 0.0
     - 0.0
   * - ``hold/QN`` (SDFHx4, L)
     - 61.6
     - 61.6
     - 61.6
   * - arrival at ``load_slew2887/Y``, ten stages on
     - 884.3
     - 884.6
     - 884.6
   * - ``_14894_`` OA222x2, C1 to Y
     - 107.2 (slew 36.2)
     - 113.2 (slew 38.1)
     - 107.3 (slew 35.9)
   * - ``_14895_`` NOR2x1, B to Y
     - 59.0
     - 59.8
     - 58.9
   * - arrival at ``result_exception/D``
     - 1081.3
     - 1088.3
     - 1081.5
   * - max_delay, no capture latency, no uncertainty
     - 1111.0
     - 1111.0
     - 1111.0
   * - library setup time
     - -14.2
     - -14.2
     - -14.2
   * - required
     - 1096.8
     - 1096.8
     - 1096.8
   * - slack
     - +15.5
     - +8.5
     - +15.3

The launch, the 5% late derate on cells and wires, the parasitics, the
startpoint's clock and the required time agree. The capture clock's latency is
left out, and neither timer applies the clock uncertainty. All stages up to
``load_slew2887`` agree within 0.3 ps. The whole 7.0 ps lies in two gates.

Cause
-----

``_14894_`` computes (A1 + A2)(B1 + B2)(C1 + C2), and two pairs of its inputs
share a net: A2 and C1 on ``net2878`` from ``load_slew2887``, and B2 and C2 on
``_05127_`` from ``u_core_reset_sync.stage[1]``. Both timers find the same
Liberty arc (C1 rising to Y rising, 80.9 ps from the table at an input slew of
156 ps and 2.63 fF). OpenROAD takes it as it stands, times 1.05, which gives
84.9 ps. The place-and-route tool's timer adds a term by default for inputs on
one net that switch together, 5.66 ps on the delay and 2.82 ps on the slew,
which gives 90.9 ps. The slower edge then costs ``_14895_`` 0.8 ps. The same
term explains the difference at this gate (A2 to Y) that flat-timing-2 left
open on the shift-mode bound from ``rst_n`` to ``mat_ready``.

The own check is the side to change. It is meant to time the engine flat as
sign-off times it, and the sign-off timer reads each Liberty arc alone. At
this gate it also has nothing to act on. In func, A1 is held at 1 and B1 at
0, so the A term is already true when A2 switches, and Y reduces to B2. The
edge through C1 therefore never reaches Y in func. Both timers time the path,
since neither follows logic beyond constants, and no exception is written for
it.

Fix
---

``tools/timer.tcl`` turns the term off (commit 494fabc), and
``scripts/flat_read.tcl`` sources it first, through ``TIMER_SETTINGS``, which
every flat session passes (a063e1e). A session without the variable stops at
that line and fails. The layout flow keeps the tool's default, and only the own
timing sessions change.

The own flat timing was run on release 1.1's views before and after, in
reset-path-1:

::

   make check-flat-timing CHECK_STAGE=final THREADS=4 \
     CHECK_ENGINE_RUN=spmspv_engine-eco SIGNOFF_RUNS=<release 1.1 build>/signoff \
     CHECK_OUT=<build>/reset-path/after

WNS in ps, with the worst at the engine's ports in parentheses. TNS is 0 and
every session passes in all three columns.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before
     - after
     - sign-off (eco-signoff-1)
   * - func, SS, setup
     - +8.5 (+19.6)
     - +15.3 (+20.1)
     - +15.5 (+20.3)
   * - func, SS, hold
     - +28.5 (+54.5)
     - +28.5 (+59.3)
     - +28.5 (+59.3)
   * - func, FF, setup
     - +236.1 (+236.1)
     - +236.4 (+236.4)
     - +236.5 (+236.5)
   * - func, FF, hold
     - +8.0 (+16.9)
     - +8.0 (+16.9)
     - +8.0 (+16.9)
   * - shift, SS, setup
     - +40.4 (+448.5)
     - +40.7 (+465.7)
     - +40.7 (+464.6)
   * - shift, SS, hold
     - +28.5 (+37.9)
     - +28.5 (+42.7)
     - +28.5 (+42.7)
   * - shift, FF, setup
     - +525.4 (+1200.0)
     - +525.5 (+1200.2)
     - +525.5 (+1199.8)
   * - shift, FF, hold
     - +7.4 (+7.4)
     - +7.4 (+7.4)
     - +7.4 (+7.4)

Hold at the ports read 4.8 ps less before, at SS in both modes, so the term
acted on early edges too. The PLL check's lock path to ``result_exception``
goes from 93.1 to 99.9 ps at SS. After the change, ``check-flat-timing-bad``
still fails on both bad inputs as it must, and ``check-clock`` gives the same
figures as release 1.1. ``check-pll`` passes.

Not run or still open
---------------------

- ``flow/spmspv_engine_eco/endpoints.tcl`` was not changed or run again. It
  still counts the term and reads +8.5 ps at ``result_exception``. It leaves
  with the ECO path in the next release.
- Flat, the shift-mode bound from ``rst_n`` to ``mat_ready`` reads 1.1 ps
  more slack than at sign-off (+465.7 against +464.6 ps). This was not
  followed up.
- The checks that do not read ``flat_read.tcl`` (scan, four-state,
  utilization, column queue) were not run again. Neither were the placed and
  clock-tree stages of the flat check, nor any sign-off run.
