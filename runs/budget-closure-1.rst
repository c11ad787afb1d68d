budget-closure-1: the engine closed against release 2.2's budget set
=====================================================================

Release 2.2 replaced the tile's 250 ps port figures with 740 ps on inputs
and outputs and 750 ps on ``out_valid``, derived from a boundary rule that
the engine's flow enforces after global placement (runs/budget-derivation-1.rst).
This record follows the engine from release 2.1's layout to the release
2.2 build through the runs that decided the closure. Each step's hold cells
and power were measured before it landed where the run got that far, as
the design review asks (row 55). Figures of the earlier steps come from
their own records. The last column is the release build (release-6, at
03cc111), whose flow reports and sign-off are read here.

Steps
-----

1. Release 2.1 (07ea711): the facing registers stood where the placer put
   them, with BUFx2 chains along the spine, against 250 ps.
2. boundary-rule-1, layouts a and b: the rule after global placement with a
   reach of 400 um, still against 250 ps. Neither could meet 250 ps, since
   a repeater stage sets the rate, and the figures were derived again from
   a reach of 300 um.
3. The rule at 300 um in the tile's half of the die, with the bound on the
   repeater count and on each routed segment (41f34cc). Applied to layout
   b's database, its report found 57 nets outside, every one a facing
   register beyond the reach or in the other half, which the rule then
   moved.
4. engine-margins-1, runs 2 and 3: two east strip changes and the gate
   balance on the tree. Both strip changes lowered setup below release
   2.1's, so only the gate balance was kept (4ab859e), with a setup margin
   in the repair after the tree (edc303e).
5. The engine clock slew work (52b1c7f) on a layout from release 2.1's
   synthesis: branch roots sized past 50 ps and ``clk_core_out`` behind a
   branch buffer beside its pin. Its tree read one pin at 60.1 ps
   (``clk_trunk_2``) and ``clk_core_out`` at 24.4 ps. This layout had no
   sign-off run.
6. The release 2.2 build, with steps 3 to 5 and the tile of clock-slew-2.

Figures
-------

Pins over count the tile pins over their figure in the flow's boundary
report after global placement, after the tree and after routing, then in
``make check-tile-budgets`` on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - step
     - figures, ps
     - pins over, report (placement, tree, routed)
     - pins over, budget check
     - nets outside the rule, routed
     - hold cells
     - power, mW
     - setup func SS, hold FF (sign-off)
   * - 1, release 2.1
     - 250, ``out_valid`` 420
     - routed 589
     - 526
     - 980
     - 1,252 (90.12 um2)
     - 513.89
     - +15.5, +1.1
   * - 2, layout a
     - 250
     - 478, 511, 651
     - 668
     - 2
     - 1,287 (tree 1,148, routed stage 139)
     - not run
     - +3.0, +5.7 (timing only)
   * - 2, layout b
     - 250
     - 409, 452, 525
     - 561
     - 1
     - 1,166 (1,022 and 144)
     - not run
     - +7.3, +4.5 (timing only)
   * - 4, run 2
     - 740, 750
     - not recorded
     - not run
     - not recorded
     - 1,109
     - not run
     - +6.3, +8.9 (timing only)
   * - 4, run 3
     - 740, 750
     - not recorded
     - not run
     - not recorded
     - 1,135
     - 513.80
     - +0.7, +5.5 (timing only)
   * - 6, release 2.2
     - 740, 750
     - 0, 0, 0
     - 0
     - 7
     - 1,109 (90.96 um2)
     - 513.77
     - +15.2, +8.8

The bounds were 1,500 hold cells with their area below release 1.1's
(233.44 um2) and 514.6 mW. Every step that was measured kept them. The
boundary-rule-1 layouts counted 1.3 times a net's Manhattan length as
their detour bound, so their "nets outside" are not the same count as the
release build's, which judges each routed segment against 65 um.

The release build
-----------------

The rule's pass after global placement::

   engine boundary: 54 facing registers moved within 280 um of their pins, the farthest by 150.2 um
   engine boundary: 681 buffers taken out, 6 reset gates moved to their registers, 662 drivers sized up, 0 inserted
   engine boundary: 2103 repeaters BUFx4_ASAP7_75t_L on 1088 chains, the longest 238.8 um, 3214 nets kept from repair

and its reports, in each of the three sessions (func at SS against the
-max figures, func and shift at FF against the -min figures)::

   engine budgets global placement: pins over their figure: func max 0, func min 0, shift min 0
   engine budgets after the tree: pins over their figure: func max 0, func min 0, shift min 0
   engine budgets routed: pins over their figure: func max 0, func min 0, shift min 0
   engine boundary global placement: 1124 nets, 5 outside the rule, reach at most 237.9 um
   engine boundary after the tree: 1124 nets, 7 outside the rule, reach at most 240.1 um
   engine boundary routed: 1124 nets, 7 outside the rule, reach at most 240.1 um
   engine boundary routed: 3214 routed boundary nets, 377 over 65 um, the longest 124.1 um

The worst routed -max slack of the report is +118.8 ps (``u_tile_6``
``ld_data[50]``), the worst -min slack +24.2 ps (``clear_done`` of tiles 4
and 5). The seven nets outside the rule are five tile inputs whose driver
is an inverter that the report finds behind no register (``_14942_``,
``_15448_``, ``_15482_``, ``_15519_``, ``_15544_``), and the result queue
entries of ``u_tile_4/out_sum[17]`` and ``u_tile_5/out_sum[15]``, which the
tree stage's legalization left just past their tile's half line. The 377
long segments are routed detours. The twenty longest, which the report
lists, are 106.1 to 124.1 um long over 24.8 to 44.6 um of Manhattan
distance (2.4 to 4.5 times), twelve of them on result outputs (ten of
tiles 4 and 5) and eight on inputs, which the report names by their
driver (the longest, net ``_06334_`` of ``_15506_``,
124.1 um over 39.4 um). None of them makes a pin miss its figure, and the
budget check on sign-off's extraction passes in every position and mode
(worst 578.9 ps against 740 at ``u_tile_6/ld_data[50]``). The tree puts
550 of the 2,143 facing registers on another column's branch, all in the
tile's own half.

What failed or was not run
--------------------------

- The 250 ps figures failed in both boundary-rule-1 layouts, and the two
  strip changes of engine-margins-1 lowered setup below release 2.1's.
- Steps 3 to 5 were measured on layouts that had no full sign-off; only
  the release build has one.
- The engine's setup at SS in func, +15.2 ps, is 0.3 ps under release
  2.1's +15.5 ps, which the plan's review asked to hold (row 54). The
  worst path is named in release-6.
- The seven nets outside the rule and the 377 long segments are reported,
  not mended.
