engine-route-2 and engine-signoff-1 to -3: the engine routed and signed off
===========================================================================

engine-route-2 rebuilt the engine from a clean checkout on the routed tile
of tile-signoff-3 and routed it with one router marker; engine-signoff-1 is
its first whole sign-off run (``make signoff-engine``, twelve jobs, 23
minutes, most of it in the layout rule deck). Commits 8ac195d to 413fd59.

Routing
-------

With the tile's new grid the first global route overflowed by 11,364
tracks, nearly all in the spine. The tile's abstract had lost its M6
corridors: written with the default bloat of ten pitches, the 1 um bands
between the new straps 3.24 um apart closed up, and the abstract covered
205 of the tile's 237 pins with obstructions besides. The abstract is now
written with M1 to M4 closed, M5 closed but for a 1 um strip at the pin
edge, the pin nets' own wires left out, and no bloat: the corridors keep
33.7% of the tile's height, and no pin is covered.

The second global route overflowed by 2,518 tracks at the mouth of the east
strip: 1,375 nets crossed its edge where the router counted 1,027 tracks.
501 of them were port nets, since the flow's port buffers and the later
hold buffers joined no fence and stood in the spine, so that each port net
ran into the spine and back to its register in the strip. Those buffers now
join the strip's fence after global placement and after the clock tree's
repair (548 of them), and global routing ended with 92 tracks of overflow
on 89 edges and none short. The router then left one marker, an M9 supply
strap that reaches 9 nm below the die edge at the west end, which the
sign-off's routing check does not count.

The tiles now stand where the macro placer's track snap puts them, which
for every tile is the derived spot on the 0.432 um grid, and no pin lacks
an access point.

Sign-off
--------

23 checks passed, among them LVS by metal trace, routing, the grid, IR
drop, power, equivalence with the synthesized netlist and the RTL, the
gate-level runs and the mutants. Six failed:

::

   FAIL  structure    unread_input: apb_pwdata[31:6]; drivers: scan_out[0] to scan_out[7]
   FAIL  crossings    unlisted: scan_in[k] to u_tile_k.scan_in[0]; reset/rst_n: presetn to
                      u_apb_regs.apb_prdata[*], cmd_bits, error_reg and u_pll_control registers
   FAIL  electrical   slew: 39 pins over at SS, worst rebuffer517/A 0.672 ns (at most 0.32)
   FAIL  slack        hold/func/FF -1.1 ps, hold/shift/FF -10.4 ps, vec_data[9] to
                      u_vector_broadcast.skid_data[9]
   FAIL  drc          M4.W.3: 16,516 M4 shapes with a vertical width of an even multiple
                      of the minimum, inside the tiles
   FAIL  levels       the tile's report is older than a change to rtl/spmspv_apb_regs.sv

.. list-table::
   :header-rows: 1

   * - figure
     - engine-signoff-1
     - limit
   * - setup slack, func, SS
     - +3.9 ps
     - 0
   * - setup slack, shift, SS
     - +59.9 ps
     - 0
   * - hold slack, func, FF
     - -1.1 ps
     - 0
   * - hold slack, shift, FF
     - -10.4 ps
     - 0
   * - clock arrival at the registers, func, SS
     - 541.2 ps
     - 595 ps
   * - clock skew
     - 92.8 ps
     - 100 ps
   * - IR drop
     - 1.26% (7.96 mV)
     - 2.4% for the top
   * - power
     - 514.0 mW (509 mW in the tiles and the PLL)
     -
   * - top cells (synthesis), placed cells
     - 14,296, 20,699
     -
   * - router markers, DRC markers judged
     - 0, 16,516
     - 0

The causes, and what changed for the next run:

- ``scan_out[k]``: the stitch moved each port to a new net and left the old
  net, from tile ``k`` into the top chain, with the port's name; a netlist
  written from the DEF joined the two. The stitch now renames such nets.
- ``apb_pwdata[31:6]`` are ignored by design; they are listed with the
  reason, and the interface specification now says so.
- ``scan_in``: each top chain starts in its tile, and its scan flops take
  ``scan_in`` only with ``scan_en`` high; listed for func mode.
- ``presetn``: the APB registers' accesses followed ``apb_pready``, which
  takes the reset synchronizer's asynchronously cleared output, so the
  reset's assertion reached their D inputs unsynchronized. The accesses now
  follow ``ready_reg`` alone and only ``apb_pready`` drops at once; the
  interface specification states what a transfer on the asserting edge does.
- Slew: global placement removes every free buffer before it starts, and
  took the 265-buffer ``scan_en`` tree with it; the repairs then buffered
  the whole net with wires of 200 um. The tree's buffers are now held.
- Hold: the flow times only func mode; its hold margin goes from 10 to
  25 ps.
- M4.W.3: the kit's memory supply pins are 0.096 um tall, and the tile
  grid's vias onto them had M4 pads of that height. The tile's via pads are
  now trimmed to 0.072 um. The tile's own sign-off had passed the same
  layout; its deck ran on 36 of the tile's 176 windows, and why it reported
  no M4.W.3 marker there was not established. The tile rebuilt with the
  trimmed pads passed its whole sign-off again, with no M4.W.3 marker.
- levels: follows from the RTL change; the tile is signed off again.

engine-signoff-2 (stopped)
--------------------------

The engine rebuilt with those changes (c23e2c2) needed 5,990 hold buffers
at the clock tree, past the hold repair's default limit of a fifth of the
cells, which had left -81 ps; the limit is now 40%. Its sign-off run was
stopped in the layout rule deck, once its other findings were in:

::

   PASS  structure, equiv, rtl, bench, gatesim, parasitics, grid, routing, lvs, ir, mutants
   FAIL  crossings    the presetn to apb_pready entry matched no crossing, and the
                      pending row of the reset crossing had nothing left to fail
   FAIL  electrical   slew: 53 pins over at SS, worst scan_en_tree_1_7/A 1.733 ns
   FAIL  slack        setup/func/SS -6.2 ps, res_ready to u_merge.skid_data[32]
   FAIL  exceptions   two exceptions without a reason, at line numbers that had moved:
                      the constraints were edited while the run read them

The ``scan_en`` tree now survives global placement, but its upper levels
drove wires across the die with no repeater, since the repairs do not see a
net under case analysis. Its buffers are freed after global placement and
repaired with ``test_mode``'s nets outside case analysis. ``res_ready``
gets 25 ps of setup margin in the flow alone. The stale crossing entry and
the pending row were removed (6ccd27e).

The project's own checks ran on this run's views (``make checks
CHECK_STAGE=final``) and all passed: flat timing with extracted parasitics
across the top and all eight tiles in both modes (setup WNS +41.8 ps in
shift at SS, hold WNS +4.6 ps at FF in both modes, inside the top and the
tiles; 768 of 276,327 nets had no parasitics; at the engine's ports, which
the script leaves to sign-off, it counted hold misses of up to 11.7 ps in
shift and 1.7 ps in func, the ones this run's margin is for), insertion 565.7 ps and skew
76.8 ps at SS across the 53,072 tile registers (368.3 ps and 49.2 ps at
FF), ``clk_core_out`` 43.6 ps after the mean port-register arrival at SS
within its 55.6 ps window, the PLL keep-out and its supplies, SLVT 1.3%
(tile) and 3.0% (engine), the scan shift and capture through all nine
chains, and the four-state reset run.

engine-signoff-3: the engine signed off
---------------------------------------

The engine rebuilt at 6ccd27e passed its whole sign-off run in both modes
(``make signoff-engine``, fourteen jobs, 19 minutes): ``SIGNOFF PASS``, 29
checks, with frozen, antenna, rebuilt, faults and record having nothing to
judge (the record check's first run writes the figures to
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - engine-signoff-3
     - limit
   * - setup slack, func, SS
     - +22.3 ps
     - 0
   * - setup slack, shift, SS
     - +48.3 ps
     - 0
   * - hold slack, func, FF
     - +5.1 ps
     - 0
   * - hold slack, shift, FF
     - +1.8 ps (res_ready to res_valid_reg)
     - 0
   * - clock arrival at the registers, func, SS
     - 530.6 ps mean
     - 595 ps
   * - port skew, func, SS
     - 16.1 ps over 593 port registers
     - 55.6 ps
   * - clock skew, sign-off's figure over every clock pin
     - 109.4 ps (shift, through the PLL's bypass)
     - not limited there; the own check judges the tiles' registers
   * - IR drop VDD, VSS, VDD_PLL, VSS_PLL
     - 1.22%, 1.23%, 0.26%, 0.47%
     - 2.4% for the top
   * - power
     - 514.0 mW (508.9 mW in the tiles and the PLL)
     -
   * - top cells (synthesis), placed cells
     - 14,331, 23,245
     -
   * - all levels
     - 231,952 cells, 64 SRAMs
     -
   * - router markers, DRC markers judged
     - 0, 0 (336 of 1,679 windows drawn)
     - 0

The rule deck ran on a fifth of the die's windows, which the command draws
at random; 574,762 markers lie in 16 rules that the kit's own cells break
too, and are not judged. Hold in shift mode passes by 1.8 ps on
``res_ready``, which has no flow-only margin; a later change that moves
the east strip should give it one.

The own checks on engine-signoff-3's views (``make checks
CHECK_STAGE=final``) all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, top and all eight tiles, extracted
     - setup WNS +22.2 ps (func, SS), +48.1 ps (shift, SS); hold WNS +5.0 ps
       (FF, both modes); 769 of 275,945 nets without parasitics; at the
       engine's ports, which sign-off judges, 6 hold misses in shift, worst
       -9.0 ps, where sign-off, with the ports' own budgets, passes
   * - insertion and skew over the 53,072 tile registers
     - 555.7 ps and 67.5 ps at SS, 363.2 ps and 43.3 ps at FF (limits 595 and
       100 ps)
   * - ``clk_core_out`` against the port registers' mean arrival
     - +55.1 ps at SS, +35.8 ps at FF, inside the 55.6 ps window by 0.5 ps
       at SS
   * - PLL keep-out, supplies and interface timing
     - no cell, signal wire or digital grid over the PLL or its halo;
       VDD_PLL and VSS_PLL on their own nets
   * - SLVT share, tile utilization
     - 1.3% (tile), 3.5% (engine); 54.0% at the tile's floorplan
   * - scan shift and capture, nine chains
     - 0 shift errors, logic values captured
   * - four-state reset run
     - no unknown control output

The bad inputs of the own checks (``make checks-bad CHECK_STAGE=final``)
on the same views: flat timing, clock, utilization and four-state checks
failed on their bad inputs as they must. The PLL check's damaged copy could
not be made at first, since the script drew its intruding wire with a new
wire on a net that the final layout had already routed; it now replaces
that net's wiring, and the check then failed on all four kinds of damage.
The scan check failed on a chain cut in the middle (chain 1, 31 shift
errors), but **passed the netlist whose core reset register is held**
(the fault of design review row 16): it judges one capture cycle, in which
a held ``spine_rst_n`` changes only itself, since the core's registers take
the value scanned into it. That bad input stays in ``make checks-bad`` and
fails there, as a listed miss. A trial with two capture edges did not
catch it either: with the reset released or asserted, the chains then
differed in 1 to 14 bits, with or without the fault, since the core reset
reaches most registers through further reset registers in the tiles and
the datapath registers have none. The check compares the two captures
only, and needs expected values of its own to catch this fault.
scan-check-2 gave it those values from the synthesized netlist, and it now
fails on this input.
