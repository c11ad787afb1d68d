handoff-3: the hand-off views of release 1.1
============================================

handoff-3 is ``make handoff`` and ``make handoff-bad`` at commit 0072e46,
eight threads, on the layouts and sign-off runs that ``make signoff`` left
in the release 1.1 build (tile-signoff-7 and eco-signoff-1 at commit
59d45b0, see release-2). The engine's views are those of the ECO'd engine,
taken from its layout and its sign-off folder; the tile's and the PLL's are
unchanged from release 1.0. It wrote 27 files, 434 MB, in
``build/handoff/``, read every view back, and found every file that
sign-off judged unchanged. Each bad input failed as it must.

::

  gds spmspv_engine: 299 cells, 52 layers, extent 0.000 -0.023 727.164 221.153 um
  gds spmspv_engine: spmspv_tile placed 8 times, 312286 shapes of its own, 245 child cells
  read back spmspv_engine LEF: BLOCK, 727.164 by 221.130 um, 528 signal pins, supply pins VDD VDD_PLL VSS VSS_PLL, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
  read back spmspv_engine func SS: 20405 instances, 21321 nets, 528 ports, clocks clk_apb clk_core clk_core_out clk_ref
  gds spmspv_tile: 246 cells, 36 layers, extent 0.000 -0.022 158.436 105.592 um
  PASS read back core_pll LEF and Liberty
  PASS manifest: 27 files
  hand-off read-back and manifest: failed on every bad input as they must

The engine's GDS holds two cells more than release 1.0's (299 against
297), and its netlist 80 instances and 80 nets more. The netlist, parasitics and resolved constraints of each level,
read back in one timing session a mode and corner, give these worst slacks
(ps) against the sign-off runs':

.. list-table::
   :header-rows: 1

   * - session
     - read back, setup / hold
     - sign-off, setup / hold
   * - engine func SS
     - +8.5 / +28.5
     - +15.5 / +28.5
   * - engine func FF
     - +235.4 / +8.0
     - +236.5 / +8.0
   * - engine shift SS
     - +40.4 / +28.5
     - +40.7 / +28.5
   * - engine shift FF
     - +525.4 / +8.0
     - +525.5 / +7.4
   * - tile func SS
     - +64.4 / +41.2
     - +65.3 / +41.2

The engine's setup at SS reads 7.0 ps worse than sign-off's on the ECO's
own path into ``u_merge.result_exception``, as the own flat timing and the
endpoint sessions of eco-1 do. As in handoff-2, the resolved constraints
name one reference register for every corner, so shift-mode hold at FF
reads 0.6 ps better than sign-off. The engine's timing models have no arcs
on the streaming ports, and no die-level session used the views.
