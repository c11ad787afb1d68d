boundary-rule-1: the tile boundary rule enforced after global placement
=========================================================================

Release 2.1's budget check found 526 of 1,816 tile pins over their 250 ps
figure at SS, the worst on chains of BUFx2 that the repair had strung
along the spine. This run places every boundary net by a rule instead,
right after global placement, and reports the pins against their figures
and the nets against the rule after global placement, after the tree and
after routing. The rule's values are the flow's settings: a reach of
400 um from each facing register to its farthest tile pin, a driver of at
least x3 within 10 um of the register, BUFx4 repeaters at most 50 um
apart, reset gates within 10 um of their registers, and each routed net at
most 1.3 times its Manhattan length. Both layouts were built from copies
of the release 2.1 build's tile and engine synthesis, the engine from its
floorplan, with 4 threads. Layout a used RVT repeaters (f8afc0a), layout b
LVT ones (dcfde12). The figures of the tile's constraints were still
250 ps (``out_valid`` 420 ps).

What the rule did
-----------------

The same in both layouts, at global placement::

   engine boundary: 0 facing registers moved within 380 um of their pins, the farthest by 0.0 um
   engine boundary: 692 buffers taken out, 8 reset gates moved to their registers, 663 drivers sized up, 0 inserted
   engine boundary: 2198 repeaters BUFx4_ASAP7_75t_L on 1092 chains, the longest 381.5 um, 3314 nets kept from repair
   engine boundary global placement: 1124 nets, 0 outside the rule, reach at most 382.0 um

The placer already keeps every facing register within 382.6 um of its
pins, so no register was moved. The far ones are those of columns 0 and 3:
the ``grants_near``, ``busy_near`` and ``clear_near`` registers of tiles 0
and 1 stand in column 2 with the rest of ``u_core_control``, and so do 509
facing registers of tiles 6 and 7 (their load and broadcast copies and
their merge queues). The tree puts 579 of the 2,148 facing registers on
another column's branch. The
repeaters and their nets stayed untouched through every later repair;
after routing one net was outside the rule (``u_tile_2/stat_grants[1]``,
two stages 52.1 um apart after legalization).

Results
-------

The budget check is ``make check-tile-budgets`` on the extraction of
``signoff run --only timing``, each layout in a folder of its own, with
the tile's sign-off run of the release build. The lines "what if" read the
same extraction against copies of the tile's figures set to 500 ps
(``out_valid`` 450 ps) and 560 ps (``out_valid`` 500 ps). The release
column is the release 2.1 build; the boundary report was run on its
routed database.

.. list-table::
   :header-rows: 1

   * -
     - release 2.1
     - a, RVT repeaters
     - b, LVT repeaters
   * - pins over, boundary report (placement, tree, routed)
     - routed 589
     - 478, 511, 651
     - 409, 452, 525
   * - pins over, budget check, func at SS
     - 526
     - 668
     - 561
   * - worst output, budget check
     - 699.4 ps ``u_tile_7/bc_credit``
     - 733.0 ps ``u_tile_0/stat_grants[1]``
     - 625.6 ps ``u_tile_1/stat_grants[2]``
   * - worst input, budget check
     - 592.3 ps ``u_tile_6/ld_data[50]``
     - 622.9 ps ``u_tile_6/ld_data[31]``
     - 573.7 ps ``u_tile_6/ld_data[100]``
   * - what if 500 ps, 560 ps
     -
     - 112, 30 pins
     - 17, 12 pins
   * - minimum figures at FF, both modes
     - pass
     - pass
     - pass
   * - nets outside the rule, routed
     - 980
     - 2
     - 1
   * - routed nets over 1.3 times Manhattan
     - 452 of 1,676
     - 725 of 2,672
     - 720 of 2,677
   * - global route overflow
     - 299 tracks, 222 edges
     - 323 tracks, 257 edges
     - 404 tracks, 313 edges
   * - setup after the routed hold stage (flow)
     - +12.8 ps
     - +0.9 ps
     - +3.1 ps
   * - setup, hold at sign-off (timing only)
     - +15.5, +1.1 ps
     - +3.0, +5.7 ps
     - +7.3, +4.5 ps
   * - hold cells (tree, routed stage)
     - 1,089, 173
     - 1,148, 139
     - 1,022, 144

Twelve pins of layout b stay over 560 ps: the three ``stat_grants`` and
``stat_busy`` of tiles 0 and 1 (576.2 to 625.6 ps), whose registers stand
about 380 um away in column 2, and ``ld_data[100]`` and ``ld_data[31]`` of
tiles 6 and 7 (560.0 to 573.7 ps).

Cause
-----

The repeaters, not the wire, set the rate. At the tree's estimate a 45 um
stage took 62 to 65 ps of cell delay in RVT and 46 ps in LVT, into 7.5 to
8 fF, with 5 to 6 ps of wire::

   boundary_repeater_3333340/Y (BUFx4_ASAP7_75t_R)   77.9   1449.2
   boundary_repeater_3323339/Y (BUFx4_ASAP7_75t_R)   62.4   1517.5
   boundary_repeater_3313338/Y (BUFx4_ASAP7_75t_R)   61.6   1584.9

so a chain of 380 um costs about 570 ps in RVT and 440 ps in LVT, before
the facing register (``SDFHx1`` clock to QN 147 ps into its inverter and
scan hop) or the tile's pin buffer. Layout b takes LVT repeaters for that.
A reach of 400 um with these stages cannot meet figures near 500 ps on
the far registers, so the reach, the spacing or the cell must follow from
the figures that the budget derivation sets.

Layout a lost its setup margin on the core reset path from
``u_pll_control.hold`` to the core reset synchronizer (+3.0 ps at sign-off
against +176.6 ps in the release), whose 30 buffers the repair after the
tree left at BUFx2 to BUFx6f where the release has BUFx12f. In layout b
that path was no longer the worst, and the worst setup path at sign-off
is ``u_load_demux.beat_valid`` into ``u_vector_broadcast.credit[34]``.

The routed detours were not traced: the first net of a chain (driver or
tile pin to the first repeater) and short chain nets of 10 to 27 um were
routed 4 to 7 times their Manhattan length, in the spine's crowded lower
layers. The release layout had 452 such nets as well.

The boundary report times the pins on the flow's extraction and reads
10 to 56 ps above the budget check (release layout ``bc_credit`` 716 ps
against 699.4, layout b ``stat_grants[2]`` 644 ps against 625.6), so it
errs on the safe side.

Not run
-------

The routed stage stops on pins over their figure, as it should at 250 ps,
so the final database and GDS of each layout were made by running the
stage's remaining steps by hand. Not run: the whole sign-off (DRC, LVS,
power, IR drop), the power figure (the flow's vectorless estimate was
24.0 mW against 23.3 mW in the release, for the top's cells alone), flat
timing and the other own checks, and the tile with new figures.
