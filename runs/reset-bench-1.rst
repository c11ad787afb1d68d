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

======  =====================================================  ========  ========  ==========================
mutant  change                                                 afc6bf3   7e92327   719d562, caught by
======  =====================================================  ========  ========  ==========================
G1, G2  the gate's ``reset_seen`` not held, or never set       caught    caught
G3      ``open`` ignores ``reset_seen``                        survives  survives  bench, one-edge pulse
G4      ``open`` ignores the unit's ``rst_n``                  survives  survives  survives, equivalent
G5, G7  ``reset_seen`` not cleared, or cleared to 1, by the    survives  survives  bench, one-edge pulse
        core reset
G6      ``open`` not cleared by the core reset                 caught    caught
P1-P3   one pin without its gate                               caught    caught
P4-P6   one pin gated by ``port_rst_n``                        survives  caught
H1-H3   a handshake taken from the gated pin                   survives  survives  survives, also reset reach
S1      the status copy without ``pending_trail``              survives  survives  status order, arrivals
S2      the status copy of ``pending_next`` alone              survives  survives  status order, reads
S3      the status copy without ``pending_next``               survives  survives  status order, arrivals
S4      the status copy of ``pending_trail`` alone             survives  survives  status order, acknowledge
S5      the status copy of ``swap_pending`` alone              survives  survives  status order, arrivals
S6      ``swap_pending`` kept through a core reset             survives  caught
S7      the status copy stuck at 0                             survives  caught
S8      the status copy falling when the marker is sent        survives  caught
======  =====================================================  ========  ========  ==========================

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

The twelve survivors
--------------------

The interface specification now promises that after a test mode pulse over
fewer than two edges the data ports stay low from the assertion at least
until ``START`` acts. ``core_reset_pulse`` therefore ends with two test mode
pulses over exactly one ``clk_core`` edge (Bench cases, section Core reset
pulses), each followed by a pulse over two edges before ``START`` and any
data check. The twelve survivors were made again as patches in a scratch
folder from their descriptions, and the last column gives what catches each
on the bench of d65995b and the checks of 719d562. Rows without an entry
were not run again.

G3, G5 and G7 fail ``core_reset_pulse`` at both one-edge pulses and at no
earlier one. At the first edge after the pulse the unit's reset register is
still high, so each mutant's gate reopens there, and the pins show the
state from before the reset::

   rst_n low from 104667.500 ns to 104679.000 ns with 1 clk_core edges inside, 2.500 ns after the edge before and 6.000 ns before the edge after
   ERROR at 104695.000 ns: mat_ready, vec_ready, res_valid 111 at clk_core edge 15876, before START has acted
   ERROR at 104700.000 ns: matrix beat 3168 taken while the ports are closed
   ERROR at 104700.000 ns: vector beat 1184 taken while the ports are closed
   ERROR at 104700.000 ns: result beat 8000005941a800008000004dc2340000 sent while the ports are closed

G4 is equivalent at the ports. Its gate differs from the design only after
an edge at which the unit's ``rst_n`` is low while ``reset_seen`` is set. The
gate and the unit's ready and valid registers take the same ``rst_n`` on the
same clock, so that edge also clears ``ready_reg`` or ``res_valid_reg``, and
the pin is low either way until the edge where ``rst_n`` is high again, at
which both gates take the same value. Before that, both are cleared
asynchronously. No input sequence, in func or test mode, gives another pin
value, so no test was written for it.

H1 to H3 pass the bench and the reset reach check, run on an engine
synthesized from each mutant with the tile's placed views. The check stops
at the port gates' asynchronous clears and does not follow the gate's
register output, through which the mutants take the asserted reset to the
port register's clock gate enable and D inputs. On all three, as on the
design, it reports the same 8 clears and sets and 3 admitted D pins, after
5 or 6 gate outputs (the design's lines)::

   reset reach: 5 gate outputs passed, 0 loads outside the rule
   PASS reset reach

S1 to S5 move the status copy's rise after the command acts by zero to two
core cycles and its fall after the buffer change by zero to two. Only S2,
which falls with the buffer, was caught by the status order check as it
stood, on the 12 pairs that delay the buffer path, as the RTL before the
mend. The check's bench now also sends the core's acknowledge two edges
after the command acts, over the buffer path's delay, and requires that a
read with ``CMD_BUSY`` low shows the swap pending before it shows it
complete. It also records when each crossing reaches the APB side and counts
a swap out of order unless the status rises strictly before the
acknowledge and falls strictly after the buffer, because two synchronizers
that sample transitions arriving at one instant each resolve on their own.

S4 rises with the acknowledge and is seen in reads on every pair that
delays the status path (66 observations at 1,100 ps). S1, S3 and S5 lead
by one core cycle, which the bound of 1,111 ps on each path can consume but
not exceed. They can only arrive together with the other crossing, with one
path at the full bound and the other at 0 ps, and there the arrival times
catch them (400 swaps on one pair for S1 and S3, two pairs for S5). With
ideal clocks a one-cycle lead thus leaves no margin for the synchronizers'
sampling window, where the design's two cycles leave at least 1,111 ps.

=======  ================  ================  ============  =========================
mutant   rise after the    fall after the    reads out of  swaps with arrivals out
         command acts      buffer changes    order         of order
=======  ================  ================  ============  =========================
design   0                 2                 0             0
S1       0                 1                 0             400 (0 and 1,111 ps)
S2       0                 0                 154           5,200 (13 pairs)
S3       1                 2                 0             400 (1,111 and 0 ps)
S4       2                 2                 154           5,200 (13 pairs)
S5       1                 1                 0             800 (both pairs at the bound)
=======  ================  ================  ============  =========================

The rise and fall are in core cycles, and the acknowledge leaves two cycles
after the command acts. The pairs name the status and the buffer delay.

``make check-status-order-bad`` still fails on exactly the twelve pairs
that delay the buffer path, and now also on the arrivals of the pair with
no delay.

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
``signoff run signoff/spmspv_engine.toml --only lock,design,bench,coverage -j 4``  PASS at 719d562, 12 runs in 33 s (the core
``--out build/fn``                                                                 reset run simulates 163 us), lines 785 of
                                                                                   785, branches 331 of 331
``signoff run signoff/spmspv_engine.toml --only faults -j 4 --out build/faults``   PASS at 719d562, 13 of 13 caught, 247 s
``core_reset_pulse`` in Verilator on each of the twelve survivors                  G3, G5 and G7 fail, the others pass
``make synth-engine check-reset-reach THREADS=4`` on H1 to H3 and the design,      PASS on all four
with ``ENGINE_SOURCES`` and ``ENGINE_SYNTH`` in the scratch folder
``make check-status-order`` on S1 to S5 and the design, in a copy of the tree      design PASS at 719d562, S1 to S5 FAIL
``make check-status-order check-status-order-bad THREADS=4``                       PASS, and the bad input fails as it must
=================================================================================  =========================================

The workload's ``lane_rate`` stays 0.745.

Not run or not checked
----------------------

- The gate-level check (``--only gatesim``) and the layout were not run,
  and sign-off's mutants were not drawn again at 719d562.
- A test mode pulse with no edge inside is not run. In a scratch run it left
  the gates closed, ``RUNNING`` high and ``START`` without effect, as the
  specification allows.
- H1 to H3 survive every check. The reset reach check would need to follow
  the port gates' register outputs, which it does not.
- The status order bench's new judgments were seen to fail on S1, S3, S4 and
  S5 in the scratch folder only. ``make check-status-order-bad`` runs the RTL
  before the mend, which breaks neither new rule but for the tie at no delay.
- No pulse edge lies within 50 ps of a clock edge, since the bench runs
  without delays.
