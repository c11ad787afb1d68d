scan-check-2: captures compared with the synthesized netlist
=============================================================

The scan check shifts a random pattern through every chain of the final
netlist, captures once with ``rst_n`` released and once with it asserted,
and unloads each capture. Until this run it compared the two captures with
each other. In engine-signoff-1 it passed the bad netlist whose
``spine_rst_n`` register is held in capture: in one capture cycle the held
register changes only its own bit, and the two captures differ in a few
bits with or without the fault.

Fix
---

Each captured bit is now compared with an expected value from the
synthesized netlist (the layout flow's ``1_2_yosys.v`` at both levels),
which has no scan flops and is not the netlist under test. The shift run
names every flop from the chain reports, where the engine's report stands
for each tile's four chains by the tile's own report. It writes each flop's
loaded bit and its two captured bits to ``captures.txt``. A second run reads
that file, sets the same state in every register of the synthesized
netlist, clocks it once with ``rst_n`` released and once with it asserted,
and compares bit by bit. The check fails on a wrong bit, on a chain flop
without a register of the same name in the synthesized netlist, on a
register outside every chain, and when more than 10% of the captured bits
are not predicted.

The kit's flop keeps its state in a primitive that a testbench cannot set,
so the copy of the synthesized netlist uses a flop model of the project's
own (``tests/scan/scan_reference_flop.sv``). Its clock stays low until the
first capture edge. The memories then stay unknown, and the registers that
take their read data are counted as not predicted (the accumulator bank
words and the word and column queue entries). They make 3.6% of the
captured bits at the engine and 1.0% at the tile.

Two problems came up on the way. The unload waited a whole
cycle after the capture, so one extra shift ran before the first read and
the first flop of each chain was never seen. This did not matter while the
two captures were only compared with each other. The shift task now uses
the falling edge at which the capture ends. With the reference in the same
simulation as the netlist under test, every shift edge grew slower and the
engine run took 21 minutes 49 seconds, so the reference now runs alone and
sees only its two capture edges.

Results
-------

The runs read the signed-off views of engine-signoff-3 and tile-signoff-5
with ``CHECK_STAGE=final`` (``make check-scan check-scan-bad`` with
``SCAN_LEVEL=engine`` and ``SCAN_LEVEL=tile``, then ``make checks-bad``).

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - final netlists, engine
     - pass, the two captures 15 bits apart
     - pass, 0 wrong bits in 2 x 58,319, 4,242 not predicted, 12 s
   * - final tile netlist
     - pass
     - pass, 0 wrong bits in 2 x 6,634, 128 not predicted, 2 s
   * - chain 1 cut, engine
     - fail, 31 shift errors
     - fail, 31 shift errors, 3,573 wrong bits in chain 1
   * - chain 1 cut, tile
     - fail, 42 shift errors
     - fail, 42 shift errors, 776 wrong bits in chain 1
   * - ``spine_rst_n`` held, engine
     - **pass**
     - fail, one wrong bit
   * - ``reset_n`` held, tile
     - fail, the two captures equal
     - fail, one wrong bit

The held reset at the engine::

   scan: PASS, 9 chains shift 64 bits each past their length
   scan: mismatch spine_rst_n$_DFF_P_ captured 0 with rst_n released, the synthesized netlist gives 1
   scan: chain 0 capture, 1 and 0 bits wrong (rst_n released, asserted), 512 not predicted
   ERROR: tests/scan/scan_capture_tb.sv:214: scan: FAIL, 1 findings in the capture

``make checks-bad`` then failed every own check on its bad input as it
must: flat timing, clock, PLL, utilization, scan (both inputs) and the
four-state run. ``make checks`` on the same views passed all six checks,
with the figures of engine-signoff-3.

Not checked
-----------

The 10% limit on bits that are not predicted has no bad input of its own.
A copy of the bench with the limit at 1% failed on the engine's 3.6%, so
the rule is seen to act. The memories' read data is not compared, and a
fault that synthesis itself made would stand in both netlists (the
equivalence check covers synthesis). At the placed stage only the tile was
run (``CHECK_STAGE=placed``, its ``3_place.v``), and it passed with the same
figures. The engine's placed netlist and the clock tree stage were not run.
