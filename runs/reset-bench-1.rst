reset-bench-1: core reset pulses between two clock edges
========================================================

Before afc6bf3, ``mat_ready``, ``vec_ready`` and ``res_valid`` were gated by
the core reset synchronizer's output. A pulse on ``rst_n`` with no rising
edge of ``clk_core`` inside it (falling after edge E0, rising before E1)
clears the synchronizer at once and is released at E2, but the units behind
the ports see their reset only at E3. At E3 the pins showed the units' state
from before the reset. The bench never made such a pulse. Its shortest core
reset held one edge, where the units are reset in time, so the ``core_reset``
run passed on that RTL. The bench also counted a transfer from the pins at
the falling edge and ``rst_n`` at the rising edge, which misjudges a pin that
the reset drops, or the test mode bypass raises, between the two.

The bench now takes the three pins as they stood just before each rising
edge, and from every core reset until ``START`` acts (the third ``clk_core``
edge after the ``pclk`` edge that completes the write) all three must be low
at every edge. The new case ``core_reset_pulse`` joins the core reset run and
makes eight pulses, each followed by ``START`` and traffic checked against
the model (Bench cases, section Core reset pulses). Six hold no edge, at
900 and 100 MHz, and two in test mode hold exactly the two edges that the
interface specification requires there. From the assertion on, both
senders offer beats and ``res_ready`` is high, so a port that opens early
shows a transfer.

The RTL before the port gates
-----------------------------

``rtl/`` of 5acc5c0 was built into a scratch copy with this bench, once in
Verilator and once in the simulator. The core reset run fails at the first
pulse in both, after ``core_reset`` and ``exception_core_reset`` have
passed::

   rst_n low from 13119.598 ns to 13120.409 ns with 0 clk_core edges inside, 0.150 ns after the edge before and 0.151 ns before the edge after
   ERROR at 13123.000 ns: mat_ready, vec_ready, res_valid 001 at clk_core edge 11789, before START has acted
   ERROR at 13123.000 ns: result beat 8000002cc0c00000800000203fc00000 sent while the ports are closed
   ERROR at 13580.000 ns: result beat 443 is 80000093c24400008000008840800000, expected 800000eb426a0000800000d942700000

Each pulse was also run alone, in a case of its own written by the same
generator into the scratch folder. Every one fails on 5acc5c0 and
on the new planted fault ``core_reset_ports_reopen``, and passes on the
mended RTL.

======================  =====  =======  =============================================================
clock, fall, rise (ps)  edges  traffic  first errors on 5acc5c0
======================  =====  =======  =============================================================
900 MHz, 150, 961       0      waiting  ``res_valid`` high at E3, an old result beat sent
900 MHz, 600, 1000      0      moving   ``mat_ready`` and ``vec_ready`` high at E3, a matrix and a
                                        vector beat taken without ``START``
100 MHz, 300, 9700      0      waiting  ``res_valid`` high at E3, an old result beat sent
100 MHz, 5300, 9600     0      moving   as at 900 MHz
100 MHz, 200, 4700      0      moving   as at 900 MHz
100 MHz, 4800, 5300     0      waiting  ``res_valid`` high at E3, an old result beat sent
test mode, 2500, 4000   2      waiting  ``res_valid`` high at E3, the edge after the release
test mode, 7000, 600    2      moving   ``mat_ready`` and ``vec_ready`` high at E3, beats taken
======================  =====  =======  =============================================================

Planted faults
--------------

``core_reset_ports_open`` no longer applied after afc6bf3. It now removes
the port gate from each pin, and still fails the ``core_reset`` case. The new
``core_reset_ports_reopen`` gates each pin with the synchronizer's output, as
before the port gates. ``core_reset`` and ``exception_core_reset`` pass with it,
and ``core_reset_pulse`` fails. The faults check catches all 13 faults.

Mutants
-------

Sign-off's draw is the same on the bench of afc6bf3 and on this one. It
holds one mutant in the new RTL (``!rst_n`` stuck at 0 in the merge's port
gate), caught by both, and none in the handshakes or the swap status copy.
Both runs pass with the same two survivors, 14 and 17 (mutants-2).

The new and changed RTL was therefore mutated by hand in 24 scratch copies,
each run through all twelve runs with both benches. The copies are not kept.

======  =====================================================  ========  ========
mutant  change                                                 afc6bf3   7e92327
======  =====================================================  ========  ========
G1, G2  the gate's ``reset_seen`` not held, or never set       caught    caught
G3      ``open`` ignores ``reset_seen``                        survives  survives
G4      ``open`` ignores the unit's ``rst_n``                  survives  survives
G5, G7  ``reset_seen`` not cleared, or cleared to 1, by the    survives  survives
        core reset
G6      ``open`` not cleared by the core reset                 caught    caught
P1-P3   one pin without its gate                               caught    caught
P4-P6   one pin gated by ``port_rst_n``                        survives  caught
H1-H3   a handshake taken from the gated pin                   survives  survives
S1-S5   the status copy without one or two of its three terms  survives  survives
S6      ``swap_pending`` kept through a core reset             survives  caught
S7      the status copy stuck at 0                             survives  caught
S8      the status copy falling when the marker is sent        survives  caught
======  =====================================================  ========  ========

The survivors went from 18 to 12. S7 is caught by the ``SWAP_PENDING`` read
right after ``CMD_BUSY`` falls, and S8 by the rule that a read without
``SWAP_PENDING`` shows the new ``ACTIVE_BUFFER``. The twelve left are not
visible at the ports of a bench without delays under resets that the
interface specification allows, and the RTL was left as it is.

- G3, G5 and G7 change only ``reset_seen``, which matters only where the
  port reset ends before the unit's reset has begun. In func mode the
  synchronizer holds the port reset until the unit's reset register is low,
  and in test mode that needs a pulse over fewer than two edges, after which
  the specification leaves the core unpredictable. A first version of the
  case had a test mode pulse with one edge inside, which caught all three.
  Under the specification ``reset_seen`` is redundant.
- G4 opens the gate one edge early, but ``reset_seen`` is set at the unit's
  first reset edge, so the ready and valid registers behind the gate are
  already low then. The pins are the same at every edge.
- H1 to H3 differ from the mended handshakes only at edges where the gate is
  closed and the registered ready or valid is high, between a reset's
  assertion and the unit's own reset. What the unit takes there is cleared
  at that reset before it reaches a tile or a counter. The mend keeps the
  asynchronous assertion off the port registers' D inputs and clock gate
  enables, which only a simulation with delays or the timing checks see.
- S1 to S5 move the copy's rise by up to two core cycles, never past the
  acknowledge, and its fall by up to two cycles, never ahead of
  ``ACTIVE_BUFFER``. Without delays both synchronizers sample at the same
  ``pclk`` edges, so a lead of zero or one core cycle reads the same as
  the designed lead of two. Only wire and synchronizer delay can reverse the
  order. The status order check of spine-checks-1 simulates those delays,
  and the reset reach check judges what H1 to H3 change. Neither was run
  on these mutants.

Commands and figures
--------------------

=================================================================================  =========================================
command                                                                            result
=================================================================================  =========================================
``signoff run signoff/spmspv_engine.toml --only lock,design,bench,coverage -j 4``  PASS, 12 runs in 29 s (the core reset run
``--out build/fn``                                                                 simulates 116 us in 0.34 s), lines 785 of
                                                                                   785, branches 331 of 331
``signoff run signoff/spmspv_engine.toml --only mutants -j 4 --out build/mut``     PASS, 436 s, survivors 14 and 17, as on
                                                                                   afc6bf3 (429 s)
``signoff run signoff/spmspv_engine.toml --only faults -j 4 --out build/faults``   PASS, 13 of 13 caught, 229 s
``signoff run signoff/spmspv_tile.toml --only design,bench -j 4``                  PASS, 15 of 15
the twelve runs in the simulator, ``tb/spmspv_engine_tb.sv`` on the RTL            all pass
the core reset run on the RTL of 5acc5c0, in Verilator and in the simulator        fails at the first pulse
=================================================================================  =========================================

The workload's ``lane_rate`` stays 0.745.

Not run or not checked
----------------------

- The gate-level check (``--only gatesim``) and the layout were not run.
- Test mode pulses over fewer than two edges are not run. In a scratch run a
  pulse with no edge inside left the gates closed, ``RUNNING`` high and
  ``START`` without effect, as the specification allows.
- No pulse edge lies within 50 ps of a clock edge, since the bench runs
  without delays.
