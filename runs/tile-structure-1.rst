tile-structure-1: the register at every tile pin on the release 2.0 netlist
===========================================================================

The tile budgets of 250 ps on each side of a tile pin (Implementation
plan, Timing budgets) assume that every tile port faces one spine register
on the top's side. ``make check-tile-structure`` checks that assumption in
the engine's synthesized netlist, pin by pin, before any timing is read. It
walks from each pin of the eight tile instances through buffers and
inverters only, with the rules below, and takes the cell kinds from the
Liberty views (buffer, inverter, clock gate, each gate's function and
each flop's timing arcs).

A facing register must be an edge-triggered flop (a cell with a clock to
output arc and no latch arcs) whose clock pin traces back through buffers,
inverters and clock gates to ``clk_out`` of the PLL, on the rising edge of
``clk_core``.

.. list-table::
   :header-rows: 1

   * - pin
     - passes when
   * - input
     - its driver, through buffers and inverters, is exactly one facing
       register output
   * - output
     - every load reached through buffers and inverters is the D pin of a
       facing register, or a two-input gate that one of the spine units'
       reset registers holds at the asserted reset, ahead of D pins of that
       unit's facing registers alone
   * - ``test_mode``, ``scan_en``
     - named as held constant, when the tile's constraints hold the pin
       with ``set_case_analysis`` and it is driven from a port that the
       engine's constraints hold too
   * - ``clk``, ``scan_in``, ``scan_out``
     - named as clock and scan chain, not checked
   * - admitted (``out_valid``)
     - it fails the rules above, and its whole fan-out, followed through
       every gate, ends at the load set of its own merge queue (below).
       An admitted pin that passes the rules above is a stale entry and
       fails.

The reset gate rule exists because the kit has no flop with a synchronous
reset, so synthesis puts an AND gate with the unit's reset ahead of D. The
gate is recognized from its function with the reset input at its asserted
value (the reset registers hold 0 in reset, and the inverters and the
flop's QN output are counted), and the reset register must be the one of
the unit that owns the captured register (``u_core_control`` from
``control_rst_n``, ``u_vector_broadcast`` from ``broadcast_rst_n``,
``u_load_demux`` from ``demux_rst_n``, ``u_merge`` from ``merge_rst_n``).

The check also holds these reset registers to the stage that the RTL gives
them (``rtl/spmspv_engine.sv``, the core reset pipeline). The registers that
face the tiles' ``rst_n`` pins (``tile_rst_n``) must all take D, through
buffers and inverters and at the same polarity, from one register
(``spine_rst_n``), and each unit reset register must take D from that same
register. The spine units and the tiles' ``rst_n`` pins then leave reset
on the same ``clk_core`` edge. A reset register at
any other stage fails as ``FAIL reset NAME``.

Run
---

The check first ran at 28cf16d on the synthesized engine netlist of the
release 2.0 build at 713fb7b (``build/spmspv_engine/synth/spmspv_engine.v``,
14,313 cells), with the SS cell libraries and the tile's and the PLL's SS
views. The stricter rules of 3125fb9 ran on the same netlist and give the
same counts. It takes about two seconds. The result is PASS::

   admitted u_tile_0/out_valid: 2 write_ptr up to 2 levels, 4 entry_gate up to 2 levels, 3 count up to 4 levels
   reset stages: tile_rst_n and control_rst_n, broadcast_rst_n, demux_rst_n, merge_rst_n take D from spine_rst_n
   1896 pins, 1808 checked: 1800 passed (64 of them behind their unit's reset gate), 8 admitted, 0 failed; 88 named as constant, clock or scan
   PASS tile structure

The same check on the layout flow's final netlist of that build
(``6_final.v``, with scan flops, the clock tree, repair buffers and hold
cells) gives the same counts and passes at both commits, so the layout
keeps the structure and every facing register is reached by the clock
tree from the PLL.

.. list-table::
   :header-rows: 1

   * - tile pins (8 tiles)
     - pins
     - result
     - top's side
   * - ``bc_valid``, ``bc_swap``, ``bc_data``
     - 272
     - passed
     - ``u_vector_broadcast.bc_valid``, ``bc_swap``, ``bc_data``
   * - ``ld_valid``, ``ld_mem``, ``ld_addr``, ``ld_data``
     - 1,104
     - passed
     - ``u_load_demux.ld_valid``, ``ld_mem``, ``ld_addr``, ``ld_data``
   * - ``out_credit``
     - 8
     - passed
     - ``u_merge.out_credit``
   * - ``rst_n``
     - 8
     - passed
     - ``tile_rst_n``
   * - ``out_end``, ``out_row``, ``out_sum``
     - 344
     - passed
     - the merge queue's entry registers (``u_merge.g_queue[t].g_entry[e].value``)
   * - ``bc_credit``
     - 8
     - passed behind the reset gate
     - ``u_vector_broadcast.credit_near``, ``broadcast_rst_n``
   * - ``ld_written``, ``buf_sel``
     - 16
     - passed behind the reset gate
     - ``u_load_demux.written_near``, ``buf_near``, ``demux_rst_n``
   * - ``clear_done``, ``stat_busy``, ``stat_grants``
     - 40
     - passed behind the reset gate
     - ``u_core_control.clear_near``, ``busy_near``, ``grants_near``,
       ``control_rst_n``
   * - ``out_valid``
     - 8
     - admitted
     - logic into the merge queue
   * - ``test_mode``, ``scan_en``
     - 16
     - named, held constant
     - ports ``test_mode`` and ``scan_en``
   * - ``clk``
     - 8
     - named, clock
     -
   * - ``scan_in``, ``scan_out``
     - 64
     - named, scan chain
     -

The lines of one tile from the check's log::

   reset gate u_tile_0/bc_credit: u_vector_broadcast.credit_near[0] behind reset broadcast_rst_n
   reset gate u_tile_0/ld_written: u_load_demux.written_near[0] behind reset demux_rst_n
   reset gate u_tile_0/stat_grants[2]: u_core_control.grants_near[2] behind reset control_rst_n
   admitted u_tile_0/out_valid: 5 loads other than register data: _23563_/A (FAx1_ASAP7_75t_R); _23470_/A2 (OA211x2_ASAP7_75t_R); _15732_/C (AND3x1_ASAP7_75t_R)

The admitted pin
----------------

``out_valid`` is the only pin without a register on the top's side. The
RTL lines are ``rtl/spmspv_merge.sv`` lines 49 (the enable of
``u_entry_gate``, ``out_valid[t] && write_ptr == e``), 70 (``write_ptr``)
and 72 (``count``). A register stage on ``out_valid`` would lengthen the
credit loop between the tile and its merge queue from five to six cycles
with four credits, so the pin takes an output budget of its own in the
tile's constraints (``out_valid_budget``, 420 ps). The check reads that
figure and fails without it, but reads no timing.

Because the pin is admitted, its fan-out is followed through every gate,
not only buffers and inverters, up to the flops and clock gates where it
ends. The out_valid pin of ``u_tile_N`` passes only where every end is in
the load set of merge queue ``N`` below, each group is reached, and every
flop and clock gate of the set is clocked by ``clk_core``. Any other end,
including a flop of another queue or clock, fails the pin.

.. list-table::
   :header-rows: 1

   * - end of the fan-out
     - pins
     - gates allowed
     - gates in the netlist
   * - ENA of ``u_merge.g_queue[N].g_entry[e].u_entry_gate.u_icg``
     - 4
     - 2
     - 2 (the enable decode)
   * - D of ``u_merge.g_queue[N].write_ptr``
     - 2
     - 3
     - 2, and 3 in ``u_tile_6``, where synthesis duplicated the decode
       AND ahead of an AO33 with the reset folded in
   * - D of ``u_merge.g_queue[N].count``
     - 3
     - 4
     - 4 at ``count[2]``: three FAx1 in a carry chain and the reset AND

The bounds are the measured depths of this netlist, each explained by its
RTL line. The check does not judge whether 420 ps covers them. That is
left to the timing runs.

Without the reset gate rule
---------------------------

With the unit reset table emptied, the same netlist fails at exactly the
64 pins that the rule admits, each on one AND2 gate ahead of D, and at no
other pin. Every failure other than ``out_valid`` is therefore explained by
the synchronous reset, and no RTL change is needed for them.

.. list-table::
   :header-rows: 1

   * - tile pin
     - register and RTL line
     - without the rule
     - with the rule
   * - ``bc_credit``
     - ``credit_near``, ``rtl/spmspv_vector_broadcast.sv`` line 131
     - 8 fail
     - 8 pass, ``broadcast_rst_n``
   * - ``ld_written``
     - ``written_near``, ``rtl/spmspv_load_demux.sv`` line 183
     - 8 fail
     - 8 pass, ``demux_rst_n``
   * - ``buf_sel``
     - ``buf_near``, ``rtl/spmspv_load_demux.sv`` line 185
     - 8 fail
     - 8 pass, ``demux_rst_n``
   * - ``clear_done``
     - ``clear_near``, ``rtl/spmspv_core_control.sv`` line 101
     - 8 fail
     - 8 pass, ``control_rst_n``
   * - ``stat_busy``
     - ``busy_near``, ``rtl/spmspv_core_control.sv`` line 103
     - 8 fail
     - 8 pass, ``control_rst_n``
   * - ``stat_grants``
     - ``grants_near``, ``rtl/spmspv_core_control.sv`` line 105
     - 24 fail
     - 24 pass, ``control_rst_n``
   * - ``out_valid``
     - ``rtl/spmspv_merge.sv`` lines 49, 70 and 72
     - 8 admitted
     - 8 admitted

Bad input
---------

``make check-tile-structure-bad`` damages a copy of the same netlist
(``tests/cases/checks/tile_structure_damage.tcl``) at seven tile pins, one
in each of seven tiles, and at one unit reset register. It requires the
check to fail on exactly these, with the expected reason for each::

   FAIL u_tile_1/out_valid output: admitted, but faces damage_out_valid_stage alone (stale entry)
   FAIL u_tile_2/out_end output: 1 load other than register data: damage_out_end_gate/A (OR2x2_ASAP7_75t_R)
   FAIL u_tile_3/bc_valid input: driven by damage_bc_valid_latch/Q (DHLx1_ASAP7_75t_R), not an edge-triggered flop
   FAIL u_tile_4/stat_busy output: 1 load other than register data: _20198_/A (AND2x2_ASAP7_75t_R), a gate held by merge_rst_n, where u_core_control resets from control_rst_n
   FAIL u_tile_5/ld_valid input: driven by damage_ld_valid_gate/Y (AND2x2_ASAP7_75t_R)
   FAIL u_tile_6/out_valid output: admitted, but 1 load outside its queue's load set: damage_out_valid_pclk/D (DFFHQNx1_ASAP7_75t_R) at level 0, clocked from port pclk
   FAIL u_tile_7/bc_swap input: driven by u_apb_regs.apb_prdata[0] (DFFHQNx1_ASAP7_75t_R), clocked from port pclk
   FAIL reset control_rst_n: D from _14864_/Y (OA222x2_ASAP7_75t_SL), where tile_rst_n take D from spine_rst_n
   FAIL tile structure: 8 failures

The check of 28cf16d, run on the same damaged copy, failed on the first
four damages only and let the other four through.

.. list-table::
   :header-rows: 1

   * - damage
     - 28cf16d
     - 3125fb9
   * - register stage on ``out_valid`` of ``u_tile_1``
     - fails, stale entry
     - fails, stale entry
   * - OR gate behind ``out_end`` of ``u_tile_2``
     - fails
     - fails
   * - reset gate of ``stat_busy`` of ``u_tile_4`` held by ``merge_rst_n``
     - fails
     - fails
   * - AND gate ahead of ``ld_valid`` of ``u_tile_5``
     - fails
     - fails
   * - ``pclk`` flop on ``out_valid`` of ``u_tile_6``
     - passes, admitted
     - fails, load outside the queue's set
   * - DHLx1 latch ahead of ``bc_valid`` of ``u_tile_3``
     - passes
     - fails, not an edge-triggered flop
   * - ``bc_swap`` of ``u_tile_7`` from ``u_apb_regs.apb_prdata[0]``
     - passes
     - fails, clocked by ``pclk``
   * - ``control_rst_n`` taking D from ``spine_rst_n``'s D
     - passes
     - fails, one stage early

The seven other ``out_valid`` pins stay admitted. With one Vt's libraries
left out, the check stops on 1,568 instances without a library cell, and a
missing netlist, constraints file or ``out_valid_budget`` ends it with an
error.

Not checked
-----------

Of ``make checks`` and ``make checks-bad``, only the two structure targets
were run. The sign-off run's own netlist was not read. The check reads the
top's side of each pin only: the tile's own port registers and every delay
are left to the tile's sign-off and the tile budget check. The scan pins
are not followed, a constant pin is judged by its source port alone, and
the tiles' own ``clk`` pins are named, not traced to the PLL. The clock
trace stops at a clock gate's clock pin and does not look at its enable,
and the PLL is recognized by its cell and pin name (``core_pll``,
``clk_out``), not by the constraints' clock definitions. The stage check
compares the unit resets with the register ahead of ``tile_rst_n`` and does
not check how ``spine_rst_n`` is fed from the reset synchronizer. The unit
reset table and the out_valid load set are kept in the script and must
follow the RTL.
