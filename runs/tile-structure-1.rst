tile-structure-1: the register at every tile pin on the release 2.0 netlist
===========================================================================

The tile budgets of 250 ps on each side of a tile pin (Implementation
plan, Timing budgets) assume that every tile port faces one spine register
on the top's side. ``make check-tile-structure`` checks that assumption in
the engine's synthesized netlist, pin by pin, before any timing is read. It
walks from each pin of the eight tile instances through buffers and
inverters only, with the rules below, and takes the cell kinds from the
Liberty views (buffer, inverter, register, clock gate and each gate's
function).

.. list-table::
   :header-rows: 1

   * - pin
     - passes when
   * - input
     - its driver, through buffers and inverters, is exactly one register
       output
   * - output
     - every load reached through buffers and inverters is the D pin of a
       register, or a two-input gate that one of the spine units' reset
       registers holds at the asserted reset, ahead of D pins of that
       unit's registers alone
   * - ``test_mode``, ``scan_en``
     - named as held constant, when the tile's constraints hold the pin
       with ``set_case_analysis`` and it is driven from a port that the
       engine's constraints hold too
   * - ``clk``, ``scan_in``, ``scan_out``
     - named as clock and scan chain, not checked
   * - admitted (``out_valid``)
     - it fails the rules above, with the reason kept in the script.
       An admitted pin that passes is a stale entry and fails.

The reset gate rule exists because the kit has no flop with a synchronous
reset, so synthesis puts an AND gate with the unit's reset ahead of D. The
gate is recognized from its function with the reset input at its asserted
value (the reset registers hold 0 in reset, and the inverters and the
flop's QN output are counted), and the reset register must be the one of
the unit that owns the captured register (``u_core_control`` from
``control_rst_n``, ``u_vector_broadcast`` from ``broadcast_rst_n``,
``u_load_demux`` from ``demux_rst_n``, ``u_merge`` from ``merge_rst_n``).

Run
---

The check ran at 28cf16d on the synthesized engine netlist of the release
2.0 build at 713fb7b (``build/spmspv_engine/synth/spmspv_engine.v``,
14,313 cells), with the SS cell libraries and the tile's and the PLL's SS
views. It takes about two seconds. The result is PASS::

   1896 pins, 1808 checked: 1800 passed (64 of them behind their unit's reset gate), 8 admitted, 0 failed; 88 named as constant, clock or scan
   PASS tile structure

The same check on the layout flow's final netlist of that build
(``6_final.v``, with scan flops, repair buffers and hold cells) gives the
same counts and passes, so the layout keeps the structure.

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

``out_valid`` is the only pin without a register on the top's side. In
every tile it loads five gates: the adder of the queue's ``count``, the
next-state gate of ``write_ptr[0]``, and the enable decode of the four
entry clock gates, which also feeds ``write_ptr``. The RTL lines are
``rtl/spmspv_merge.sv`` lines 49 (the enable of ``u_entry_gate``,
``out_valid[t] && write_ptr == e``), 70 (``write_ptr``) and 72
(``count``). A register stage on ``out_valid`` would lengthen the credit
loop between the tile and its merge queue from five to six cycles with four
credits, so the pin takes an output budget figure of its own in the tile's
constraints instead. At 713fb7b the tile's constraints do not have that
figure yet, and this check reads no timing, so the timing of these eight
pins is not judged here.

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

``make check-tile-structure-bad`` damages one pin in each of four tiles of
a copy of the same netlist (``tests/cases/checks/tile_structure_damage.tcl``)
and requires the check to fail on exactly these four::

   FAIL u_tile_1/out_valid output: admitted, but faces damage_out_valid_stage alone (stale entry)
   FAIL u_tile_2/out_end output: 1 load other than register data: damage_out_end_gate/A (OR2x2_ASAP7_75t_R)
   FAIL u_tile_4/stat_busy output: 1 load other than register data: _20198_/A (AND2x2_ASAP7_75t_R), a gate held by merge_rst_n, where u_core_control resets from control_rst_n
   FAIL u_tile_5/ld_valid input: driven by damage_ld_valid_gate/Y (AND2x2_ASAP7_75t_R)
   FAIL tile structure: 4 pins

The seven other ``out_valid`` pins stay admitted. With one Vt's libraries
left out, the check stops on 1,568 instances without a library cell, and a
missing netlist or constraints file ends it with an error.

Not checked
-----------

Of ``make checks`` and ``make checks-bad``, only the two new targets were
run. The sign-off run's own netlist was not read. The check reads the
top's side of each pin only: the tile's own port registers and every delay
are left to the tile's sign-off and the tile budget check. The scan pins
are not followed, and a constant pin is judged by its source port alone.
The unit reset table is kept in the script and must follow the engine's
reset pipeline (``rtl/spmspv_engine.sv``).
