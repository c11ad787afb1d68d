handoff-1: the hand-off views written and read back
===================================================

handoff-1 is ``make handoff`` and ``make handoff-bad`` at commit 1933122,
on the layouts and sign-off runs of tile-signoff-5 and engine-signoff-3, as
the last signed-off build (commit 91a95b4) left them, with four threads.
The views took 39 seconds, 435 MB in 27 files. Every view was read back, the
manifest found every file that sign-off judged unchanged, and each of the
three bad inputs failed as it must. A clean clone of the same commit wrote
the same 27 checksums.

Engine views
------------

The engine's abstract is written on the routed database. M1 to M7 are
closed over the whole engine but for 1 um strips on M4 along the west and
east edges, the pin nets' own wires are left out so that they cover no pin,
and every M8 and M9 strap of the four supply nets is a pin shape. The
layout has no ports for ``VDD_PLL`` and ``VSS_PLL``, so the script makes
them in its session. Above M7 the PLL keep-out is closed but over the PLL,
where its bumps land.

::

  engine abstract: VDD, 320 strap shapes on M8 and M9
  engine abstract: VSS, 318 strap shapes on M8 and M9
  engine abstract: VDD_PLL, 12 strap shapes on M8 and M9
  engine abstract: VSS_PLL, 14 strap shapes on M8 and M9

The engine's constraints drove every input through ``BUFx4_ASAP7_75t_R``
whatever the session, so they now leave the driving cell out when
``SDC_NO_DRIVER`` is set, as the tile's do. Sign-off does not set it, and
``signoff run --only slack,sdc`` on the engine with the changed file passed
with the recorded figures::

  PASS  slack        42 of 42 items passed, 114 s
  PASS  sdc          21 of 21 items passed, 270 s
  figures: period_ns=10 setup_slack_ns=0.022267 hold_slack_ns=0.001835

The timing models have no arcs on the streaming ports in func mode, since
``clk_core`` is created at the PLL output inside the engine. They hold the
APB arcs against ``pclk``, the reset arcs to the gated outputs and the
clock pins. The integration note gives the streaming budgets against
``clk_core_out`` instead.

Constraints
-----------

Each level's constraint file is read with the mode fixed, on the routed
layout with the sign-off extraction, and written out resolved. The first
files were resolved at SS alone and named the slow corner's library in the
derates of the typical-only views, so the TT and FF read-back lost the PLL's
derate with ``library 'core_pll_SS' not found``. The port delays named the
register nearest the SS mean, whose arrival is off the FF mean, and
shift-mode hold at FF read 2.4 ps more than sign-off's. The files are now
resolved with SS and FF loaded together, which picks a register near the
mean at both, and the derates and the driving cell name the cell in every
library. The read-back fails on any ``not found`` warning.

.. list-table::
   :header-rows: 1

   * - read-back of the engine, shift mode, FF
     - SS alone
     - SS and FF
     - sign-off
   * - warnings ``not found``
     - 2
     - 0
     -
   * - worst hold slack
     - +4.2 ps
     - +2.4 ps
     - +1.8 ps (engine-signoff-3)

Sign-off picks its register at each corner, so its FF figures still differ
from the read-back of the resolved file by up to 2 ps.

Read-back
---------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - view
     - read by
     - result
   * - GDS
     - the layout viewer's reader
     - tile 246 cells, 22 nm beyond the outline at the south and north
       edges. Engine 291 cells,
       ``spmspv_tile`` placed 8 times with 312,286 shapes of its own
   * - abstracts and timing models
     - a placement session with the kit's LEFs, three corners
     - pins of every model equal to the abstract's (tile 237, engine 528,
       PLL 10)
   * - netlists, parasitics, constraints
     - a timing session for each mode and corner
     - every net with a load annotated, see below
   * - PLL model
     - the simulator's elaboration
     - elaborated without a message

::

  gds spmspv_engine: spmspv_tile placed 8 times, 312286 shapes of its own, 245 child cells
  PASS gds spmspv_engine read
  read back spmspv_engine LEF: BLOCK, 727.164 by 221.130 um, 528 signal pins, supply pins VDD VDD_PLL VSS VSS_PLL, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
  read back spmspv_tile LEF: BLOCK, 158.436 by 105.570 um, 237 signal pins, supply pins VDD VSS, obstructions on M1 M2 M3 M4 M5 M6
  read back spmspv_engine func SS: 23254 instances, 24169 nets, 528 ports, clocks clk_apb clk_core clk_core_out clk_ref
  Found 49 unannotated drivers.

The unannotated drivers are nets without a load, such as the 26 bits of
``apb_pwdata`` that no register reads (97 in the tile).

.. list-table::
   :header-rows: 1

   * - session
     - setup, ps
     - hold, ps
     - sign-off, setup and hold
   * - tile func SS
     - +64.4
     - +41.2
     - +65.3, +41.2 (tile-signoff-5)
   * - tile func FF
     - +508.9
     - +13.0
     - +510.9, +13.0
   * - engine func SS
     - +22.2
     - +31.8
     - +22.3, +31.8 (engine-signoff-3)
   * - engine func FF
     - +254.8
     - +5.0
     - +255.6, +5.1
   * - engine shift SS
     - +48.1
     - +31.8
     - +48.3, +31.8
   * - engine shift FF
     - +533.5
     - +2.4
     - +533.5, +1.8

Manifest
--------

Every GDS, the tile's abstract and timing models and the PLL's views are
the files that sign-off judged (``as signed off``). Netlists and
parasitics come from the sign-off runs' own folders. The engine's
abstract, timing models and both levels' constraint files are new, made by
handoff-1. The three SPEF files of a level have one checksum, since ASAP7
has one set of extraction rules. ``sha256sum -c SHA256SUMS`` passes on
all 27 files.

Bad inputs
----------

::

  FAIL gds spmspv_engine: spmspv_tile is not merged
  FAIL read back spmspv_engine Liberty SS: 1 model pins not in the abstract, mat_valid
  FAIL manifest: build/spmspv_tile/views/spmspv_tile.lef differs from the file that sign-off judged
  hand-off read-back and manifest: failed on every bad input as they must

Not checked
-----------

The engine's abstract was not used for a die-level placement, since no die
exists here, and its timing models were not compared with flat timing. The
GDS read-back checks the cells and the merge, not the shapes against the
layout, which sign-off's rule checks did. The PLL model was elaborated
only, and the testbench runs it at every sign-off. The SRAMs and the PLL are
empty cells in the GDS.
