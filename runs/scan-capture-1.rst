scan-capture-1: the PLL lock in the scan check's reference
==========================================================

The layout of tile-budgets-2 failed the own scan check on one bit of the
lock synchronizer, where the release layout passed. The layout was built
again for this run at 2159ba6 (``make gds-engine`` on a copy of the
release build's routed tile and engine synthesis, unchanged between the
two commits). The flow gave the same figures as the recorded run: the
budget view at 230 ps, 316 registers on ``clk_face_2`` and 87 on
``clk_face_3``, and a finish slack of -79.37 ps on the budget view. The
check read the netlists that sign-off writes from each level's final
layout (``signoff run --only placement`` into a folder of its own), as
``CHECK_STAGE=final`` does::

   scan: PASS, 9 chains shift 64 bits each past their length
   scan: mismatch u_pll_control.u_lock_sync.meta$_DFF_P_ captured 1 with rst_n released, the synthesized netlist gives 0
   scan: mismatch u_pll_control.u_lock_sync.meta$_DFF_P_ captured 1 with rst_n asserted, the synthesized netlist gives 0
   scan: chain 8 capture, 1 and 1 bits wrong (rst_n released, asserted), 0 not predicted

The tile-budgets-2 record quotes the first of the two lines alone.

Cause
-----

``u_pll_control.u_lock_sync`` synchronizes the PLL's lock into the APB
domain. It is a data synchronizer, not a reset synchronizer, so it belongs
in chain 8, with its second stage right behind it (positions 49 and 50 in
both layouts). The cone of its first stage is the same in both netlists,
the lock gated by the APB domain's reset register:

.. list-table::
   :header-rows: 1

   * - netlist
     - D of ``u_lock_sync.meta``
     - SI
   * - synthesized
     - ``_23683_`` AND2x2: A from ``apb_domain_rst_n$_DFF_P_`` through an
       inverter, B from ``u_pll.lock``
     - none (no scan flops)
   * - 2159ba6 layout
     - the same AND2x2, A through the inverter and two buffers of the
       repair
     - ``u_apb_regs.u_running_sync.q``
   * - release layout
     - the same AND2x2, A through the inverter and two buffers
     - ``u_apb_regs.apb_prdata[15]``

The flop is clocked by ``pclk`` through its tree in both captures, and
``scan_en`` reaches it through the scan enable tree. In capture it loads
the lock ANDed with the bit that ``apb_domain_rst_n`` was loaded with.
Both reset synchronizers (``u_apb_reset_sync``, ``u_core_reset_sync``)
stand in no chain and are bypassed in test mode, and
``apb_domain_rst_n`` captured ``rst_n`` in both captures of both runs, so
the reset path agrees.

The two runs of the check give the PLL different histories. The PLL model
locks after 16 reference edges with a steady nonzero divider, and test
mode holds the divider at 9. The shift run clocks ``ref_clk`` through the
whole shift, so the lock is high at both capture edges. The reference run
holds its clock low until its first capture edge, so that the clock gates'
latches follow their enables, and its PLL model has seen no edge and
gives the lock low. Values read at the capture edges:

.. list-table::
   :header-rows: 1

   * - run
     - PLL lock
     - ``apb_domain_rst_n`` loaded
     - ``u_lock_sync.meta`` D
   * - shift run, 2159ba6 layout
     - 1, 1
     - 1
     - 1, 1
   * - reference run
     - 0, 0
     - 1
     - 0, 0

The release passed because ``apb_domain_rst_n`` stands at position 61 of
chain 8 there and the pattern loaded it with 0. At 2159ba6 the chain is
stitched from another placement, the register stands at position 53 and
loads 1. With the simulator's seed 2 in place of 1 the release layout
fails in the same way, on the same bit. The layout netlist, the stitching
and the synchronizer's place in the chain are right, and the fault lies
in the check's reference run. It also hid a real fault: a 2159ba6 netlist
with the lock input of ``_23683_`` tied low passed the check, since the
reference predicted 0 as well.

Fix
---

The lock stands in no chain but reaches a chain flop in capture, so it is
a stimulus of the capture like ``rst_n``, and both runs must see the same
value. The shift bench reads ``u_pll.lock`` at each capture edge and
writes it as the first line of ``captures.txt`` (``pll lock 1 1``). The
capture bench forces the reference PLL's lock to that value before each
edge, and fails if the line is missing. A lock that the shift run sees as
unknown leaves the bit unpredicted. The tile's check, which has no PLL, is
unchanged.

Results
-------

All runs use ``make check-scan`` or ``check-scan-bad`` at the engine
level. The first two rows read sign-off's netlists (the release's from its
``make signoff`` build) and gave the same figures on the flow's
``6_final.v``. The other rows read the flow's ``6_final.v``.

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - 2159ba6 layout
     - fail, 1 and 1 bits wrong in chain 8
     - pass, 0 wrong bits in 2 x 58,325, 2,950 not predicted
   * - release layout
     - pass, 3,712 not predicted
     - pass, 3,712 not predicted
   * - release layout, seed 2
     - fail, 1 and 1 bits wrong in chain 8
     - pass, 4,464 not predicted
   * - 2159ba6 layout, lock tied low at ``_23683_``
     - **pass**
     - fail, ``meta`` captured 0 where the reference gives 1, both captures
   * - chain 1 cut, both layouts
     - not run
     - fail, 31 (release) and 35 shift errors
   * - ``spine_rst_n`` held, both layouts
     - not run
     - fail, one wrong bit
   * - release tile alone (``SCAN_LEVEL=tile``)
     - not run
     - pass, 0 wrong bits in 2 x 6,634, 574 not predicted

Not checked
-----------

No full sign-off run was made on the rebuilt 2159ba6 layout. The tied-low
lock is not a bad input of ``check-scan-bad``, because it fails only where
the pattern loads ``apb_domain_rst_n`` with 1 (at 2159ba6, not at the
release). The check now takes the lock from the run under test, so a
fault on the PLL's inputs (``fb_div``, ``bypass``) that changed the lock
would be taken into the reference and not seen. The lock in bypass is
the model's behaviour, since the PLL's stated figures say nothing of it.
