clock-slew-1: clock slew at SS on every net of the core tree
=============================================================

Sign-off judges clock slew at the registers' clock pins alone, at TT, where
this build reads 38.7 ps in the engine and 26.1 ps in the tile against the
kit's 60 ps. The plan states the insertion and skew budgets at SS, and
design review row 34 found an x2 delay buffer reaching 76.0 ps at SS on the
inner wire of a branch, which no check read. ``make check-clock-slew`` now
reads the slew at every pin of the core tree at SS and holds it to the same
60 ps.

The run was made on a clean ``make signoff`` build of 713fb7b (tile and
engine SIGNOFF PASS, engine setup +29.3 ps at SS, hold +7.5 ps at FF), with
the check at ae29739. The eight tiles share one netlist and one extraction,
so every figure inside a tile holds in all eight.

What the check reads
--------------------

The flat design is read as the flat timing check reads it: both levels'
final netlists, the engine's and the tile's SS extraction under each tile
instance, and the engine's constraints. The trace starts at the PLL's
``clk_out`` and follows every load through buffers, inverters and clock
gates, in the top and inside the tiles, down to every register, SRAM and
clock gate clock pin. Each pin is put in a class by the cell that drives
its net.

.. list-table::
   :header-rows: 1

   * - class
     - nets driven by
   * - trunk and top branches
     - the top's repeaters, tap, tile and branch buffers, delay buffers and
       the tree builder's buffers
   * - forwarded clock port
     - the buffer that drives ``clk_core_out``
   * - tile tree
     - the tile's tree buffers and memory buffers
   * - clock gate outputs
     - a clock gate
   * - SRAM clock pins
     - (the SRAMs' own clock pins, whatever drives them)

The check fails on a pin over 60 ps, on a pin with no slew, on a register
or SRAM clock pin of the clock that the trace does not reach, and on
missing parasitics. In shift, ``clk_scan`` enters at ``ref_clk`` and
reaches the same PLL output through the bypass. The trace from there is the
same 2,610 nets, and the report is the same line for line, because the
timer gives ``clk_out`` the bypass arc's slew in both modes (16.1 ps) and
the mode's constants change no clock net. Shift still runs, so that a
difference would show. The net from ``ref_clk`` to the PLL (69.3 ps, with
the constraints' BUFx4 as the port's driver) is printed and not judged,
since the PLL's view allows 320 ps at that pin.

Release build
-------------

2,610 nets and 63,568 pins were read in each mode: 58,252 register clock
pins, 96 SRAM clock pins (64 ``clk`` or ``rclk`` and 32 ``wclk``), 47 clock
gates and ``clk_core_out``. Every clock pin of ``clk_core`` was reached and
every pin had a slew. 601 pins on 70 nets are over 60 ps, the same in func
and shift.

::

   clock slew func SS: clk_core from u_pll/clk_out, 2610 nets and 63568 pins read, limit 60 ps
     class                     nets    pins  over worst ps  at pin (net, driver)
     trunk and top branches     386    5960     7     70.4  clk_west_1_buf/A (clk_trunk_3, BUFx16f_ASAP7_75t_L)
     forwarded clock port         1       2     2     85.4  clk_core_out (clk_core_out, BUFx3_ASAP7_75t_SL)
     tile tree                 2176   57416   592     74.1  u_tile_6/clkbuf_memory_0/A (u_tile_6/clknet_4_6__f_clk, BUFx8_ASAP7_75t_L)
     clock gate outputs          47      94     0     41.2  clkbuf_0__05699_/A (_05699_, ICGx1_ASAP7_75t_R)
     SRAM clock pins              -      96     0     50.2  u_tile_0/u_accumulate.gen_bank[2].u_bank.u_ram.u_macro/wclk (u_tile_0/clknet_memory_6, BUFx12_ASAP7_75t_L)
     nets over 60.0 ps: 70, 14 apart from tile copies
   FAIL clock slew func SS

Every net over the limit is listed below. Load is the timer's from the
extraction, and the lengths are the router's on each level's final DEF
(detailed route) and the distance from the driver to its farthest load.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - routed, farthest load
     - load (wire)
     - slew at driver, worst load
     - pins over
   * - ``clk_core_out``
     - ``output365``, BUFx3 SLVT
     - 72.2 um, 72.2 um
     - 19.3 fF (9.3), 10 fF of it the constraints' port load
     - 75.8, 85.4 ps at the port
     - 2
   * - ``clk_trunk_3``
     - ``clk_trunk_3_buf``, BUFx16f
     - 197.2 um, 82.0 um
     - 40.8 fF (36.3)
     - 46.7, 70.4 ps
     - 2
   * - ``clk_east_2``
     - ``clk_east_2_buf``, BUFx16f
     - 185.0 um, 81.6 um
     - 33.9 fF (29.4)
     - 39.2, 66.8 ps
     - 2
   * - ``clk_trunk_2``
     - ``clk_trunk_2_buf``, BUFx16f
     - 137.2 um, 107.1 um
     - 23.0 fF (20.7)
     - 28.3, 66.6 ps
     - 1
   * - ``clk_trunk_1``
     - ``clk_trunk_1_buf``, BUFx16f
     - 109.4 um, 107.3 um
     - 22.5 fF (20.2)
     - 28.3, 62.1 ps
     - 1
   * - ``clk_west_2``
     - ``clk_west_2_buf``, BUFx16f
     - 195.8 um, 81.1 um
     - 30.6 fF (26.1)
     - 36.3, 61.7 ps
     - 1
   * - ``clknet_4_6__f_clk`` in each tile
     - ``clkbuf_4_6__f_clk``, BUFx8
     - 147.0 um, 56.9 um
     - 37.0 fF (17.4), 21 leaf buffers and 2 memory buffers (BUFx12)
     - 69.0, 74.1 ps
     - 24 a tile
   * - ``clknet_4_7__f_clk`` in each tile
     - ``clkbuf_4_7__f_clk``, BUFx8
     - 122.7 um, 43.1 um
     - 33.8 fF (15.8), 21 loads
     - 62.4, 65.0 ps
     - 22 a tile
   * - ``clknet_4_11__f_clk`` in each tile
     - ``clkbuf_4_11__f_clk``, BUFx8
     - 126.6 um, 54.5 um
     - 32.0 fF (14.8), 20 loads
     - 59.5, 63.0 ps
     - 16 a tile
   * - ``clknet_4_3__f_clk`` in each tile
     - ``clkbuf_4_3__f_clk``, BUFx8
     - 106.4 um, 26.6 um
     - 31.7 fF (14.5), 21 loads
     - 58.9, 60.9 ps
     - 8 a tile
   * - ``clknet_memory_4`` to ``_7`` in each tile
     - ``clkbuf_memory_4`` to ``_7``, BUFx12
     - 2.4 to 3.3 um
     - 50.4 fF (0.4), ``rclk`` and ``wclk`` of one register file
     - 64.5 to 65.1 ps at the driver, 50.2 ps at the SRAM
     - 1 a net (the driver)

The delay buffers that row 34 was about are x4 again in this build, and
their worst wire reads 54.1 ps at SS (``clk_face_3_regs_delay2986``).

Cause
-----

The trunk's repeaters stand 78 to 107 um apart. A BUFx16f leaves them at 26
to 47 ps, and the wire adds 24 to 38 ps by its far end, so the slew is set
by the wire, not by the driver. The split nets (``clk_trunk_3`` to the
east and west halves, ``clk_east_2`` and ``clk_west_2`` to two taps) carry
185 to 197 um of wire to two loads 80 um away on either side.

Inside the tile, four of the tree builder's twelve buffers at its fourth
level are BUFx8 with 20 to 23 loads on 106 to 147 um of wire.
``clknet_4_6__f_clk`` also carries the memory buffers of the first nonzero
store and the first pointer store, so it is the worst. Each
accumulator's register file takes its read and write clock from one BUFx12,
50 fF of pin, which leaves 65 ps at the buffer's output. The register file's
own pins read 50.2 ps because its view measures slew from 20% to 80%, which
is about 67 ps in the cells' 10% to 90%.

``clk_core_out`` is driven by the layout flow's port buffer, a BUFx3 SLVT,
72 um from the east-edge pin, into the 10 fF that the constraints put on
every output.

What the layout flow would need
-------------------------------

Nothing was changed in this run. The misses point at these settings, each
of which moves clock insertion and must be run through ``make check-clock``
again (the top's registers are at 580.1 ps of 595 ps on this build):

- the trunk's repeater step (``trunk_step`` in the engine's clock script),
  so that no trunk or split wire is longer than about 70 um, or a wider or
  higher layer for the trunk and split nets
- a stronger buffer or smaller clusters at the tile tree's upper level, and
  the memory buffers hung where they do not add to a buffer that already
  drives 21 loads
- one buffer for each register file clock pin, or a BUFx16f for the pair
- a clock buffer of x8 or more at the ``clk_core_out`` pin in place of the
  port buffer

Bad input
---------

``column_tap_weak.tcl`` swaps ``clk_tap_2_1_buf``, the BUFx16f that drives
column 2's tile driver and branches, for an HB1xp67. The check fails on
that net:

::

   weak tap: clk_tap_2_1_buf (BUFx16f_ASAP7_75t_L) swapped for HB1xp67_ASAP7_75t_R on net clk_tap_2_1
     over: clk_tap_2_1  worst 142.9 ps, 5 of 5 loads over, driver clk_tap_2_1_buf/Y (HB1xp67_ASAP7_75t_R) at 142.9 ps, load 4.8-6.2 fF of which wire 0.6 fF
   FAIL clock slew func SS

A BUFx2 on the same net gave 52 ps, under the limit, because the tap's five
loads sit within 2 um of it.

Not checked
-----------

- TT and FF were not run. Slews are not derated.
- The PLL's output slew in func is the bypass arc's, since its view
  describes no other. The clocking team's figures give none.
- The slew at ``clk_core_out`` rests on the constraints' 10 fF, and the
  receiver on the die is not known here.
- SRAM pins are read in their view's 20% to 80% thresholds, as the timer
  gives them, and judged against the same 60 ps.
