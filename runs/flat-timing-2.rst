flat-timing-2: the engine's ports timed flat as at sign-off
=============================================================

The own flat timing reads the engine's and the tile's final netlists with
the extracted parasitics of the signed-off views (engine-signoff-3 and
tile-signoff-5, RTL unchanged since 91a95b4), one session for each mode and
corner. The first flat run left the engine's ports to sign-off and counted
six shift-mode hold misses there (worst -9.0 ps) where sign-off passes, and
it read 769 of 275,945 nets without parasitics. Both are explained here,
and the check changed in commits cf110cb to e635801.

::

   make check-flat-timing check-flat-timing-bad CHECK_STAGE=final THREADS=4 \
     SIGNOFF_RUNS=<signed-off views>/signoff ENGINE_RESULTS=... TILE_RESULTS=...

Nets without parasitics
-----------------------

The 769 nets are the same before and after, and none of them has a load.
Sign-off's timing check reports no net without parasitics either.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - reason
   * - input port
     - 26
     - ``apb_pwdata[31:6]``, which no register reads
   * - memory output
     - 560
     - per tile, bits 26 to 30 of each 32-bit slot of both nonzero stores
       (20 each) and bits 31 to 17 of both pointer memories (15 each), which
       the word formats leave free
   * - cell output
     - 183
     - the carry output of 20 full adders in each tile and of 22 in the
       top, whose sum alone is used, and the sum output of one top adder
       whose carry alone is used

Nets that cross a tile's boundary are joined at the tile pin. The top part
comes from the engine's SPEF and the part inside from the tile's, read under
the instance path. On ``bc_valid`` into ``u_tile_0`` (func, FF) the wire
from ``rebuffer3014/Y`` to ``u_tile_0/input72/A`` takes 13.9 ps with a slew
of 54.0 ps. Without the tile's SPEF the same load has no wire delay and a
slew of 31.1 ps, and no driver is reported as unannotated or partly
annotated, because the top's part still reaches the tile pin.

The check used to pass while fewer than 1% of the nets lacked parasitics.
It now lists each class and fails on any loaded net without parasitics, on
any partly annotated driver, and on any load at a tile pin that its driver
reaches with no wire delay. Loaded nets that the mode holds constant, such
as those of tie cells, pass as their own class, since they carry no
transition. Of the 2,688 loads at tile pins, 2,533 are joined in func and
2,541 in shift, and the rest sit on constant nets (155 and 147), where no
arrival can be compared. The scan links that leave a tile and enter it again
through the top count among them. The new bad input
``tile_spef_drop_net.tcl`` takes the first inner net and the first input pin
net out of the tile's SPEF, and the check fails on both in all eight tiles:

::

   parasitics: 777 of 275945 nets without, 8 of them with a load, 0 partly annotated
     no parasitics on a loaded net: u_tile_0/out_sum\[0\]$_DFFE_PP_/QN
     tile pins: 2525 loads joined across the boundary, 155 constant, 8 not joined
     no wire to a load across a tile pin: u_tile_0/input45/A
   FAIL flat timing func SS

Port timing
-----------

The port budgets count from the mean clock arrival at the registers, which
the constraints compute with ``at_mean_arrival``. Sign-off times the engine with
the tile's timing model, whose clock pin is no sink of the tree, so the mean
runs over the 5,177 registers of the top. Read flat, the tiles' 53,136
registers join that mean. In shift mode at FF the mean moves from 400.8 to
389.2 ps, and the reference becomes a register inside ``u_tile_5``. Every
input delay then starts 10.7 ps earlier while the capture clock stays the
same, so input hold loses 10.7 ps. The path from ``res_ready`` to
``u_merge.res_valid_reg`` is the same cell by cell in both runs:

.. list-table::
   :header-rows: 1

   * - shift, FF, hold (ps)
     - sign-off
     - flat, before
     - flat, after
   * - registers in the mean
     - 5,177
     - 58,313
     - 5,177
   * - mean arrival
     - 400.8
     - 389.2
     - 400.9
   * - reference register
     - ``u_load_demux.beat_data[243]``
     - ``u_tile_5/u_accumulate.gen_bank[1].u_bank.u_add.big_q[5]``
     - ``u_merge.g_queue[7].g_entry[2].value[40]``
   * - input delay starts at
     - 372.9
     - 362.2
     - 373.0
   * - data at ``res_valid_reg/D``
     - 453.5
     - 442.7
     - 453.6
   * - capture clock at ``res_valid_reg/CLK``
     - 440.4
     - 440.5
     - 440.5
   * - required (8 ps uncertainty and the hold time)
     - 451.6
     - 451.7
     - 451.7
   * - slack
     - +1.8
     - -9.0
     - +1.8

The flat run now cuts the tiles' clock inputs while it reads the
constraints and restores them before timing, so that the mean runs over the
top's registers, as at sign-off. It also sets the analysis that sign-off
sets (on-chip variation, recovery and removal, clock gating checks), judges
setup and hold at both corners, and judges the port paths with the rest.
The reference registers differ only among registers within 0.1 ps of the
mean.

Figures
-------

Before is the earlier reading, with the tiles' registers in the mean. It
judged setup at SS and hold at FF, without the port paths, and the other
figures of that column come from the new script with the earlier reading.
WNS is in ps, with the port paths' worst in parentheses. TNS is 0 and no
endpoint fails, except where shown.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before
     - after
     - sign-off
   * - func, SS, setup
     - +22.2 (+45.0)
     - +22.2 (+24.4)
     - +22.3 (+24.9)
   * - func, SS, hold
     - +31.8 (+36.3), not judged
     - +31.8 (+53.5)
     - +31.8 (+53.7)
   * - func, FF, setup
     - +268.1 (+268.1), not judged
     - +255.4 (+255.4)
     - +255.6 (+255.6)
   * - func, FF, hold
     - +5.0 (+0.5)
     - +5.0 (+11.3)
     - +5.1 (+11.3)
   * - shift, SS, setup
     - +48.1 (+567.0)
     - +48.1 (+567.0)
     - +48.3 (+584.5)
   * - shift, SS, hold
     - +19.8 (+19.8), not judged
     - +31.8 (+37.1)
     - +31.8 (+37.2)
   * - shift, FF, setup
     - +533.5 (+1261.4), not judged
     - +533.5 (+1261.4)
     - +533.5 (+1262.0)
   * - shift, FF, hold
     - +5.0 between registers (-9.0), TNS -19.5 ps, 6 failing at the ports
     - +1.8 (+1.8)
     - +1.8 (+1.8)

Every session passes, with the tile boundaries and the PLL interface, and
both bad inputs fail as they must. The worst hold is +1.8 ps in shift at
FF, on ``res_ready``, as at sign-off.

What is not checked
-------------------

- Loads at tile pins on nets that the mode holds constant (155 in func,
  147 in shift, such as those of ``scan_en``) are not
  checked for their wire across the pin.
- In shift mode at SS, the bound from ``rst_n`` to ``mat_ready`` gives
  +567.0 ps flat and +584.5 ps at sign-off. The path lies wholly in the top.
  Read with the tile's timing model it gives +567.0 ps in the place-and-route
  tool and +584.5 ps in OpenROAD on sign-off's layout database. Every
  stage agrees within 0.5 ps but one, ``_14894_`` (OA222x2, A2 to Y, with an
  input slew of 154 ps), which takes 115.2 ps in the first and 98.7 ps in
  the second, with the same Liberty. The difference therefore lies between
  the two timers, not in the constraints or the parasitics, and the bound is
  far from its limit.
- Sign-off's copies of the sequential cells' Liberty drop the condition on
  the clock gates' clock arcs. The flat run reads the kit's files, and the
  figures agree within 0.2 ps.
- The placed stage (``CHECK_STAGE=placed``) passes in all four sessions. Its
  estimated parasitics leave out five nets from tie cells, which pass as
  constant, and its 74,576 loads on ideal clocks are not checked for their
  wire across a tile pin. The clock-tree stage was not run.
