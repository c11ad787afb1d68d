clock-slew-2: the tile's clock tree and output pin buffers
=========================================================

On the release 2.1 build the clock slew check found two causes inside the
tile, the same in all eight copies. Each register file's read and write
clock shared one BUFx12 (``clkbuf_memory_4`` to ``_7``), 50.5 fF of pin
load, which left 65.0 ps at the buffer's output at SS. The tree builder
drove its nets above the leaves with BUFx8 over up to 147 um of wire, and
``clknet_4_7__f_clk`` (18 loads, 27 to 31 fF) read 63.4 ps at its loads.
The same build left 50 of the 52 signal outputs on a BUFx2 or BUFx3 pin
buffer, up to 81.4 um from the pin, while the tile's port budgets count a
BUFx4 or stronger within 10 um of it.

Clock tree
----------

Every SRAM clock pin now has its own BUFx12, hung on the register tree as
before, and reads 38 ps at SS on the flow's estimate. For the nets above
the leaves, sizing the tree builder's BUFx8 after the tree was tried
first. Taking every BUFx8 at one depth to BUFx12 brought those nets to
48.5 ps, but made that part of the tree about 10 ps faster than the gated
branch of the load data register (137 registers), whose nets were not
over. The registers' spread after sizing grew from 3.4 to 13.8 ps on one
placement and from 9.7 to 27.8 ps on the other, once the memory buffers
had pushed the sized nets to BUFx16f. The tree builder's own settings
balance the gated branch with the rest, so they were tried next, on the
placement of release 2.1 (a) and on this release's first placement (b),
both with the flow's estimate at SS.

.. list-table::
   :header-rows: 1

   * - tree setting
     - register arrival, mean and spread (a)
     - worst tree net (a)
     - register arrival, mean and spread (b)
     - worst tree net (b)
   * - stock
     - 200.9, 9.7 ps
     - 58.7 ps
     - 199.2, 3.4 ps
     - 63.9 ps
   * - BUFx16f above the leaves
     - 190.5, 7.5 ps
     - 50.8 ps
     - 189.3, 11.9 ps
     - 55.2 ps (48.8 at BUFx24)
   * - the same, 45 um between tree cells
     - 199.6, 9.9 ps
     - 40.0 ps
     - 232.8, 10.6 ps
     - 57.7 ps
   * - capacitance limit derated to 0.04
     - 202.2, 5.8 ps
     - 31.2 ps
     - 215.7, 5.0 ps
     - 32.4 ps
   * - capacitance limit derated to 0.05
     - 198.9, 2.2 ps
     - 36.7 ps
     - 192.7, 3.1 ps
     - 36.4 ps
   * - capacitance limit derated to 0.06
     - 197.2, 9.1 ps
     - 37.9 ps
     - 208.9, 2.2 ps
     - 41.7 ps

The nets above the leaves behind a BUFx16f or BUFx24 are set by their
wire, not their driver. A limit on the distance between tree cells gave
the tree another level on placement b (32 ps more insertion). Derates of
0.03 (not in the table) and 0.04 added 16 to 35 ps of insertion on one
placement or both. A derate of 0.05 was taken. On the placement of
the final build it gave 180.6 to 187.3 ps and 6.7 ps of skew as built.
The post-tree sizing step stays in the flow for any net over 50 ps at SS,
and sizes every buffer of the same cell at the same depth together. It
changed no cell in the final build.

Output pin buffers
------------------

A hook ahead of the placement's repair sizes each signal output's buffer
to BUFx4 of its threshold flavour, moves it 1 um inside the core from its
pin, legalizes it and fixes it there. Buffer and pin net are kept from
repair, which in release 2.1 had sized some buffers down and put hold
buffers between buffer and pin on ``out_sum[18]`` and ``out_sum[29]``. The
scan outputs and the input pin buffers keep the flow's own treatment.
``make check-pin-buffers``::

   tile pin buffers: 52 outputs judged (scan_out left out), farthest buffer 2.0 um
   PASS tile pin buffers

Results
-------

The final build starts from synthesis with the tile budgets of this
release (740 ps on the spine ports). The tile's sign-off gives
``SIGNOFF PASS spmspv_tile: 29 passed``. The clock slew and insertion
checks ran flat on this tile's sign-off netlist and extraction under the
release 2.1 engine, since the engine was not built again. Insertion and
skew in the flat rows carry the 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - this build
     - from
   * - worst tile tree pin at SS
     - 65.0 ps, 112 pins over 60 ps
     - 42.7 ps, none over
     - ``make check-clock-slew``
   * - worst SRAM clock pin at SS (20% to 80%)
     - 50.1 ps
     - 29.5 ps
     - ``make check-clock-slew``
   * - worst tree net on the flow's extraction at SS
     - 65.1 ps
     - 43.6 ps
     - 6_final.spef
   * - clock slew at TT
     - 28.1 ps
     - 26.9 ps
     - sign-off
   * - tile clock latency, sign-off
     - 177.0 ps
     - 168.1 ps
     - sign-off
   * - tile clock skew, sign-off
     - 11.3 ps
     - 12.7 ps
     - sign-off
   * - register arrival in the flow, SS
     - 187.2 to 199.3 ps, mean 192.8
     - 178.6 to 192.6 ps, mean 183.6
     - 6_report_timing.log
   * - latest tile register from the PLL, SS
     - 558.7 ps
     - 548.6 ps
     - ``make check-clock``
   * - skew over the tile registers, SS and FF
     - 59.9, 38.9 ps
     - 59.4, 38.6 ps
     - ``make check-clock``
   * - ``u_tile_0`` early to late, SS
     - 478.0 to 558.7 ps
     - 468.3 to 548.6 ps
     - ``make check-clock``
   * - setup at SS, func
     - +50.4 ps
     - +33.7 ps
     - sign-off
   * - hold at FF
     - +13.8 ps
     - +13.3 ps
     - sign-off
   * - power
     - 63.09 mW
     - 63.08 mW (clock 2.39)
     - sign-off
   * - output pin buffers under BUFx4 or over 10 um
     - 50 of 52, up to 81.4 um
     - 0 of 52, up to 2.0 um
     - ``make check-pin-buffers``

The worst setup path runs inside the bank adder
(``u_accumulate.gen_bank[2].u_bank.u_add.subtract_q`` to ``sum[29]``),
launched at 179.4 ps on a late leaf and captured 154.6 ps after the next
edge. An intermediate build with the release 2.1 budgets and the buffers
sized but not moved gave +45.3 ps and hold +11.4 ps, also with
``SIGNOFF PASS``. Each build took about 3.5 minutes from synthesis to GDS
and views, and each sign-off 29 to 30 minutes.

Not checked
-----------

- The engine was not built with this tile. Its facing branches are
  balanced on release 2.1's tile, whose registers arrive about 9 ps later,
  so the flat timing check and ``make check-tile-budgets`` were not run.
- The clock slew check still fails in the engine on the trunk, the spine
  branch ``clknet_0_clk_spine_1_regs`` and ``clk_core_out`` (8 nets, as in
  release 2.1). Those nets are the engine's own.
- Slew was read at SS only, and at the tile's ``clk`` pin as the engine's
  tap buffer drives it.
