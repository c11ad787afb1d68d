budget-derivation-1: the tile's port budgets from the boundary rule
====================================================================

The plan's 250 ps on each side of a tile pin rested on every facing
register standing within one tile edge of its pin, which six layouts of
releases 2.0 and 2.1 could not hold in the spine. The figures are derived
again here from a rule that the engine's flow enforces (Implementation
plan, Timing budgets), with ``make derive-budgets`` run on the release 2.1
build (8daa9db, reaches of 150 to 300 um from 0d6f40c).

Measurements
------------

``scripts/wire_rc.tcl`` extracts a routing channel of each boundary layer
with the extraction rules (neighbours at the minimum pitch on both sides,
crossing wires on every second track above and below) and takes, per um,
the larger of that and the flow's estimate:

.. list-table::
   :header-rows: 1

   * - layer
     - R, estimate / rules (ohm/um)
     - C, estimate / rules channel (fF/um)
   * - M4
     - 20.31 / 18.04
     - 0.189 / 0.263
   * - M5
     - 19.30 / 19.00
     - 0.172 / 0.263
   * - M6
     - 11.86 / 11.89
     - 0.176 / 0.272
   * - M7
     - 12.53 / 12.52
     - 0.147 / 0.259

``scripts/boundary_stages.tcl`` times chains of the rule's cells at SS on
those wires, with 5% counted once. M4 is the slowest layer. A BUFx4 (RVT)
stage takes 84.1 ps over a straight 50 um and 100.0 ps over the routed
65 um that the detour allows. Shorter stages are slower per um (2.7 ps per
um at 20 um), which is why the rule bounds the count of repeaters. The
spacing is short of the repeater's best (1.25 ps per um at 130 to 160 um),
but those stages reach 200 to 260 ps of slew.

.. list-table::
   :header-rows: 1

   * - part, M4, SS with 5%
     - ps
   * - SDFHx2 clock to QN, the slowest facing register
     - 94.3
   * - input over 300 um: register, INVx3 and six segments to the pin
     - 665.9
   * - the tile's BUFx2 input pin buffer (on the tile's side in the check)
     - 49.7
   * - output over 300 um: the tile's BUFx4 and six segments to the gate
     - 599.9
   * - AND2x2 unit reset gate, SDFHx1 setup behind it
     - 45.6, 41.0
   * - output over 200 um (``out_valid``): the BUFx4 and four segments
     - 399.9

``scripts/tile_side.tcl`` reads each port group of the tile's sign-off
netlist and SS extraction against the reference register that the check
uses (``u_crossbar.g_lane[3].g_voq[0].store[1][24]``, late 190.7 ps, early
163.2 ps). The tile's side is 1,071 ps less the figure and the slack. For
outputs it reads the reference early, as the check does, and about 21 ps
worse than the tile's own sign-off, which reads it late.

Derivation
----------

The first set (0d6f40c) took a 20 ps clock offset, counted the tile's input
pin buffer on the top's side and assumed BUFx4 output pin buffers at the
pins, which release 2.1's tile does not have. An independent reading of the
set (design review, rows 56 to 61) found those faults, the unshared clock
spread of a facing register in the other half of the die (about 20 ps) and
a rule that did not bound the number of repeaters. The set was derived
again (5d14e83):

.. list-table::
   :header-rows: 1

   * - figure
     - top's side, worst case
     - budget
     - top margin
   * - input
     - 665.9 + 20 (tile wire to the pin buffer) + 35 (clock offset) = 720.9
     - 740
     - 19.1
   * - output
     - 599.9 + 3 (10 um to the pin) + 45.6 + 41.0 + 35 = 724.4
     - 740
     - 15.6
   * - ``out_valid``
     - 399.9 + 3 + 138.9 (enables) + 77.5 (gate setup) + 112 (early gate
       clock) = 731.3
     - 750
     - 18.7

The enable levels, the entry gate's setup and its early clock are read from
the release 2.1 layout (``u_tile_0``), not printed by the target. The count
path comes to about 710 ps. U, the clock spread at the tile's reference
that the engine does not share with the tile's sign-off, reads 4 ps on the
tile's own tap and 9 ps on another column's tap in the same half, from the
flat arrivals of release 2.1, and is taken as 10 ps. At FF a facing
register beside its pin reaches the tile's pin buffer 34.0 ps after its
clock, so the 0 ps input minimum and the 30 ps output hold stay.

The closure per group, on release 2.1's tile, is in the plan. The tightest
is the result group: 740 + 287.1 + 10 = 1,037.1 ps, 33.9 ps under 1,071 ps.

Not done
--------

The rate was taken on a modelled channel, not on routed spine wires. Slew
limits at longer spacings were not checked. The tile's side was read on
release 2.1's tile; the release build's own reading is in release-6.
