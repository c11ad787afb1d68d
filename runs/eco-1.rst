eco-1: the functional ECO of release 1.1 on the routed engine
=============================================================

Release 1.1 adds ``STATUS.SUM_EXCEPTION`` and ``CTRL.CLEAR_EXCEPTION``
(interface specification, Register map) to the frozen engine. The RTL change
is a patch in ``eco/`` that make applies to a copy under ``build/eco/``.
``make gds-eco`` synthesizes the patched RTL as release 1.0 was synthesized,
then runs ``flow/spmspv_engine_eco/sum_exception.tcl`` on a copy of the
routed 1.0 database (``6_final.odb``) as the flow variant ``eco``, and the
flow's final report and GDS merge follow as for 1.0. eco-1 is the ECO as
the release build ran it, at eight threads from an empty build folder at
commit 59d45b0, and eco-signoff-1 is its sign-off. A build started empty at
commit 05c3112 with the same script gave the same log and the same final
DEF.

What the script does
--------------------

The change is written out as cells in the script, each found or connected
by query on the database: 6 registers, 56 gates and 4 feed buffers. The
registers take the synthesized netlist's names, so that the equivalence
proof pairs them with the patched RTL. Each new register goes into the scan
chain of its clock right after a register of the same clock leaf (the
anchor), by a local re-stitch, and takes the anchor's scan enable. Only
leaves named ``*_regs`` serve as anchors, because a gated leaf would stop
the new register's clock.

::

  eco: u_apb_regs.cmd_bits\[3\]$_DFFE_PP_ after u_apb_regs.cmd_bits\[2\]$_DFFE_PP_, clock clknet_leaf_0_pclk
  eco: u_core_control.sum_exception$_DFFE_PP_ after u_core_control.req_seen$_DFF_P_, clock clknet_leaf_0_clk_spine_3_regs
  eco: u_core_control.exception_near$_SDFF_PP0_ after u_load_demux.ld_data\[285\]$_DFF_P_, clock clknet_leaf_10_clk_face_2_regs
  eco: u_merge.result_exception$_SDFF_PP0_ after u_merge.skid_data\[22\]$_DFFE_PP_, clock clknet_leaf_7_clk_port_regs
  eco: net678 is driven 179.1 um from group merge, so eco_feed_net678_merge feeds it
  eco: 66 cells added, 126 nets touched
  eco: 80 cells and buffers placed, 3.62 um at most from their start; 863 fill cells removed, 61 added
  eco: 140 nets to route
  eco: chain 1 grows by 1 to 7457
  eco: chain 8 grows by 3 to 75

The constraints are read again, so that their patterns take in the new
registers, and repair runs on the ECO's own cells and nets alone (every
other instance is held): 9 buffers in 4 nets for slew and capacitance, 10
resizes and 4 hold buffers. The new cells go into the fence region of their
neighbours and are legalized into sites freed from fill and decap cells
within about 4 um, with every start cell held in place, and the gaps are
filled again. The 140 nets whose pins changed lose their wires and are
routed again by incremental global and detailed routing. The router closed
from 107 violations to none, with no marker left. The whole step takes
about 30 seconds.

The tiles, the PLL, the grid, the pins and the outline are not touched.
Of the 80 cells placed, 37 stand in the west strip's fence (the APB
registers' decode, the CTRL and STATUS logic and the exception bit's
synchronizer), 22 in the spine, outside any fence (the core's sticky bit,
the clear and the exception pipeline register, with 9 repair buffers on
the reset and scan enable copies that reach them), and 21 in the east
strip's fence (the result port's exception test and flag, with the 4 hold
buffers on ``res_ready``'s own branch).

Results
-------

The ECO's sign-off (``signoff/spmspv_engine_eco.toml``) includes the
engine's locked limits unchanged, and its frozen table takes the routed 1.0
engine's DEF as its start.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (engine-signoff-4)
     - release 1.1 (eco-signoff-1)
   * - setup, func SS
     - +20.6 ps
     - +15.5 ps
   * - setup, shift SS
     - +42.7 ps
     - +40.7 ps
   * - hold, func FF
     - +8.1 ps
     - +8.0 ps
   * - hold, shift FF
     - +7.5 ps
     - +7.4 ps
   * - cells placed at the top
     - 20,316
     - 20,396
   * - cell area at the top
     - 3,354.35 um2
     - 3,362.86 um2
   * - wire length
     - 375,177 um
     - 377,031 um
   * - power, estimate
     - 514.04 mW
     - 514.05 mW
   * - cells added, moved (goal)
     -
     - 80 (206), 0 (0)
   * - nets rerouted (goal)
     -
     - 495 (560)

At the ECO's endpoints
~~~~~~~~~~~~~~~~~~~~~

``make eco-endpoints`` times both engines on their sign-off extraction, one
session a mode and corner, at the 1,878 endpoints in the fanout of the
nets that the ECO routed, with the data pins of the registers on the four
clock leaves that it routed (1,860 of them exist in 1.0). Worst slack in
ps, before and after:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func SS
     - +20.0
     - +8.5 (``u_merge.result_exception``)
     - +36.2
     - +35.9
   * - func TT
     - +161.6
     - +161.3
     - +22.0
     - +21.8
   * - func FF
     - +236.2
     - +236.1
     - +9.7
     - +8.5 (``u_core_control.counter[60]`` SI)
   * - shift SS
     - +262.3
     - +252.5
     - +36.2
     - +35.9
   * - shift TT
     - +489.9
     - +482.1
     - +22.0
     - +21.8
   * - shift FF
     - +622.4
     - +616.5
     - +9.7
     - +8.5

Where no endpoint is named, the worst setup lies at
``u_load_demux.ready_reg`` D, on the clock leaf that took
``exception_near``, and the worst hold at ``u_apb_regs.cmd_bits[0]`` SI at
SS and TT and ``u_core_control.counter[60]`` SI at FF, on the leaf that
took ``sum_exception``: the new loads moved those leaves' arrival by about
a picosecond.

The worst setup path at SS is now the ECO's own: the core reset's hold
register to ``u_merge.result_exception`` under the 1,111 ps maximum delay
of the reset crossing, through the new AND4 that joins the merge's reset
to the exception test. It meets by 15.5 ps in sign-off, and by 8.5 ps both in the
sessions above and in the own flat timing across the top and the tiles
(``make checks-eco``). Why sign-off reads this path 7.0 ps better than
those timer sessions was not looked into; 1.0's worst path differed by
0.6 ps. The new synchronizer's second
stage has 21.9 ps of hold at FF. Equivalence proves all 5,257 registers and
166 outputs of the final netlist equal to the synthesized patched RTL, and
to the patched RTL itself.

Failures on the way
-------------------

The script went through trial runs on the same database before eco-1.

- The first legalization let the placer move new cells to any free site,
  and cells whose neighbours lie in a fence region landed 80 to 358 um
  away. The new cells now join their anchor's fence, and repair buffers
  join the fence that contains them.
- A new cell and its output net once had the same name, which the
  equivalence check reads as a loop cut. Nets are now named apart.
- Far copies of a signal drove new loads up to 195 um away with 0.59 ns of
  slew. Such copies now feed the new cells through a buffer of their own
  placed near the driver, and repair keeps the flow's slew and capacitance
  margins.
- The first repair picked HB delay cells, which the flow's list bars. The
  ECO session now reads the flow's dont-use list.
- The first sign-off's gate runs took the PLL's black-box stub ahead of its
  model, and every run timed out waiting for lock. The macro models now
  come from the patched copy.
- The nets-rerouted goal was first bounded at 250. The router loads the
  existing wires and moves some of them to make way: 355 other nets were
  rerouted beside the 140 that the script routes (495 in sign-off's count).
  A trial that marked every other net as not to be touched gave 346, so the
  router does not take that as a hold. The bound is now 560, three
  neighbours for each routed net.

What was not checked
--------------------

The layout rules ran on the 336 windows of 1,679 that the deck draws, as
for 1.0. The router's repair moved wires of 355 nets that the change does
not touch. Their timing is covered by sign-off's, but no check compares
them with 1.0 one by one.
