handoff-2: the hand-off views of the release build
==================================================

handoff-2 is ``make handoff`` and ``make handoff-bad`` at commit e68ab13,
four threads, on the layouts and sign-off runs that ``make signoff`` left in
the release build (tile-signoff-6 and engine-signoff-4 at commit 7fb32a0,
see release-1). It wrote 27 files, 433 MB, in ``build/handoff/``, read every
view back, and found every file that sign-off judged unchanged. Each bad
input failed as it must. The scripts are those of handoff-1, which records
how each view is written.

::

  gds spmspv_engine: 297 cells, 52 layers, extent 0.000 -0.023 727.164 221.153 um
  gds spmspv_engine: cells without shapes: core_pll fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
  gds spmspv_engine: spmspv_tile placed 8 times, 312286 shapes of its own, 245 child cells
  read back spmspv_engine LEF: BLOCK, 727.164 by 221.130 um, 528 signal pins, supply pins VDD VDD_PLL VSS VSS_PLL, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
  read back spmspv_engine Liberty FF: library spmspv_engine_FF, 528 pins, clock pins clk_core_out pclk ref_clk
  read back spmspv_engine shift FF: 20325 instances, 21241 nets, 528 ports, clocks clk_apb clk_core_out clk_scan
  gds spmspv_tile: 246 cells, 36 layers, extent 0.000 -0.022 158.436 105.592 um
  read back spmspv_tile LEF: BLOCK, 158.436 by 105.570 um, 237 signal pins, supply pins VDD VSS, obstructions on M1 M2 M3 M4 M5 M6
  PASS read back core_pll LEF and Liberty
  PASS manifest: 27 files
  hand-off read-back and manifest: failed on every bad input as they must

The netlist, parasitics and resolved constraints of each level, read back
in one timing session a mode and corner, give these worst slacks (ps)
against the sign-off runs':

.. list-table::
   :header-rows: 1

   * - session
     - read back, setup / hold
     - sign-off, setup / hold
   * - engine func SS
     - +22.3 / +25.8
     - +20.6 / +25.8
   * - engine func FF
     - +235.3 / +8.2
     - +236.5 / +8.1
   * - engine shift FF
     - +526.4 / +8.2
     - +526.4 / +7.5
   * - tile func SS
     - +64.4 / +41.2
     - +65.3 / +41.2

As in handoff-1, the resolved constraints name one reference register for
every corner where sign-off picks one per corner, so the read-back differs
by up to 1.7 ps, and reads shift-mode hold at FF 0.7 ps better than
sign-off. The engine's timing models have no arcs on the streaming ports,
and no die-level session used the views.
