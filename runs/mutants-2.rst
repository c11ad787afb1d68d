mutants-2: survivors turned into tests, and planted faults
==========================================================

The mutant check was run on both levels at d167f98, whose RTL is that of
the signed-off build. It passed the bars with five survivors, three in the
engine's draw and two in the tile's.

::

   PASS  mutants      2 of 2 items passed, 504 s
   survivor 14 (all): rtl/spmspv_core_control.sv:156: u_core_control.counter[61] stuck at 0 in 'rst_n ? counter[i] : 32'd0'
   survivor 17 (all): rtl/spmspv_shift_queue.sv:37: 'count == COUNT_BITS'(i + 1)' stuck at 1 in 'push && count == COUNT_BITS'(i + 1)', u_tile_3.u_fetch.u_column_queue.g_entry[1].entry
   survivor 97 (control): rtl/spmspv_crossbar.sv:128: '|bank_grant' stuck at 0 as the condition of 'last_lane <= grant_lane;', u_tile_0.u_crossbar.g_bank[1].last_lane
   survivor 20 (all, tile): rtl/spmspv_tile.sv:272: 'any_grant || vector_active || pipe_busy' stuck at 1 in 'if (!reset_n) begin', in the logic of stat_busy
   survivor 106 (control, tile): rtl/spmspv_accumulate.sv:107: u_accumulate.gen_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_accumulate.hold_valid

The RTL and the draw were left as they are. The bench, the cases and the
interface specification changed, and three survivors are now caught.

Round-robin pointer (97)
------------------------

With the pointer stuck, bank 1 of tile 0 grants its lanes in fixed order,
lane 0 first. The specification left the order free and gave no bound on
a lane's wait, so no result could tell the two apart. The interface now
states the grant rule: a bank grants in every cycle in which some lane
holds an eligible product for it, a lane whose product stays eligible is
granted within ``LANES`` cycles, and a granted product is written four
cycles after its grant.

The ``hazards`` run adds one vector for each bank. In every tile it walks
32 words whose slots 0 to 2 hold distinct rows of that bank and whose
slot 3 holds one hot row in every fourth word, 104 products in all. Under
the rule the bank grants in every cycle, since the hot row comes back only
long after its write, so the tile is busy for 104 + 4 = 108 cycles. The
bench reads ``TILE_CYCLES`` before and after each vector and allows 112,
one round of the rule (four cycles) more. Every tile takes exactly 108 at
every bank. Under fixed order lane 3 waits until the other lanes run dry,
the hot row then waits on its own write, and the bank idles::

   ERROR at 12595.000 ns: tile 0 took 132 busy cycles since the last checked snapshot, at most 112 allowed

Busy cycles without grants (20)
-------------------------------

With ``stat_busy`` stuck high a tile counts every cycle out of reset as
busy. The bench checked only that busy cycles were enough for the
products. At every snapshot that it checks against the model, all tiles
are idle, so it now also requires that a tile granted nothing since the
previous such snapshot shows no new busy cycle. The ``counters`` run
catches the mutant at its first snapshot::

   ERROR at 1577.000 ns: TILE_CYCLES[0] went from 0 to 373 with no product granted

Held drain word after a reset (106)
-----------------------------------

Without its reset, the drain's ``hold_valid`` keeps a word whose rows were
not yet sent. Every core reset of the bench lasted several ``pclk`` cycles,
because the bench reads two registers while ``rst_n`` is low, and within
eight cycles of reset the tile's restored credits let the held rows go
unseen. The ``core_reset`` run now ends with a short reset, ``rst_n`` low
for one core cycle, while every drain waits on a stalled result port. Six
rows in words 0 to 5 fill the path to the port, so each drain holds word 6
with eight rows to send. With the mutant the old rows leave the result port
after the reset::

   ERROR at 6160.000 ns: result beat 80000193436100008000019243160000 sent while the ports are closed

Remaining survivors
-------------------

Survivor 14 is not equivalent. It clears bit 29 of the ``NONZEROS`` copy
that ``SNAPSHOT`` takes, so it shows only once the counter has passed 2^29
(536,870,912) nonzeros since the last core reset. The counter counts at most
one nonzero a cycle and is cleared by every core reset, so this takes at
least 0.60 s of traffic at 900 MHz. A bench run simulates about 25 us in
under a second, and the bench may not preset a counter inside the engine.
No run can reach it, and it stays a survivor.

Survivor 17 is equivalent on every reachable state. The mutant changes
entry 1 of the column queue only when a push and a pop meet in one cycle.
Then the original writes entry 2 into entry 1 unless the count is 2, where
both write the pushed column. At a count of 1 the entry written is beyond
the new count of 1, and an entry at or above the count holds no column. A
pop moves such an entry down only into a place that is again at or above
the new count, a push overwrites the entry at the count, and only entry 0
is read, only while the count is not 0. The mutant is therefore seen only at a count of 3, a push
into a full queue. A pointer read is issued only while the count plus the
read already in flight is below 3, and each push is the read of the cycle
before, so at every push the count is at most 2. ``make check-column-queue``
proves this by induction on ``spmspv_fetch`` (``column_push`` implies
``column_count`` at most 2, after a reset), and ``make
check-column-queue-bad`` shows the proof failing at step 7 on a pointer
read that ignores the read in flight.

========  =======  ==========================  ==========================
level     draw     d167f98                     e46a94a
========  =======  ==========================  ==========================
engine    all      28 of 30, survivors 14, 17  28 of 30, survivors 14, 17
engine    control  19 of 20, survivor 97       20 of 20
tile      all      29 of 30, survivor 20       30 of 30
tile      control  19 of 20, survivor 106      20 of 20
========  =======  ==========================  ==========================

Planted faults
--------------

Eight faults in ``tests/faults/`` are listed in the engine's sign-off
configuration and the three that lie in the tile's RTL in the tile's too.
Each names the bench run that must fail on it, and both faults checks
pass.

=============================  ==================  ===================  ===========================================================
fault                          review row          run that fails       first error
=============================  ==================  ===================  ===========================================================
``same_row_interlock``         requirements' risk  ``hazards``          result beat 0 wrong
``two_cycle_grant``            requirements' risk  ``hazards``          tile 0 took 211 busy cycles, at most 112 allowed
``core_reset_ports_open``      3                   ``core_reset``       a ready or valid high at a clock edge during ``rst_n``
``apb_reset_ready``            3                   ``apb_reset``        ``apb_pready`` high during ``presetn``
``ports_open_without_start``   17                  ``core_reset``       ``mat_ready`` or ``vec_ready`` high before ``START``
``swap_marker_mid_vector``     2                   ``swap_uneven``      result beat 0 wrong
``swap_marker_open_packet``    1                   ``swap_mid_packet``  result beat 0 wrong
``tile_swap_at_pointer``       2                   ``swap_uneven``      result beat 0 wrong
=============================  ==================  ===================  ===========================================================

The bench did not catch ``ports_open_without_start`` at first. Software
always wrote ``START`` before the tiles had finished their 128-cycle clear,
so the ports opened at the same edge with or without it. The ``core_reset``
and ``apb_reset`` runs now wait 400 core cycles after the reset before
``START``, with both senders holding a beat. The ``two_cycle_grant`` fault
is caught only by the new busy-cycle bound, since a slower grant changes no
result.

Commands and figures
--------------------

===============================================================================  ===========================================
command                                                                          result
===============================================================================  ===========================================
``signoff run signoff/spmspv_engine.toml --only mutants -j 4``, at d167f98       PASS, 504 s, survivors 14, 17, 97
``signoff run signoff/spmspv_tile.toml --only mutants -j 4``, at d167f98         PASS, 105 s, survivors 20, 106
``signoff run signoff/spmspv_engine.toml --only design,bench,coverage,mutants``  PASS, bench 12 of 12 in 25 s, lines and
                                                                                 branches 100%, mutants 418 s, survivors 14, 17
``signoff run signoff/spmspv_tile.toml --only design,bench,coverage,mutants``    PASS, lines and branches 100%, mutants 97 s,
                                                                                 no survivor
``signoff run signoff/spmspv_engine.toml --only faults -j 4``                    PASS, 8 of 8 caught, 94 s
``signoff run signoff/spmspv_tile.toml --only faults -j 4``                      PASS, 3 of 3 caught, 63 s
``signoff run signoff/spmspv_tile.toml --only gatesim -j 4``                     PASS, 24 of 24, 186 s
``signoff run signoff/spmspv_engine.toml --only gatesim -j 4``                   PASS, 24 of 24, 64 s
``make check-column-queue``, ``make check-column-queue-bad``                     proof by induction; fails at step 7
===============================================================================  ===========================================

The workload's ``lane_rate`` stays 0.745. The new vectors add well under a
second to the bench, whose check took 25 to 39 s on a busy machine, and
the engine's mutant check took 418 to 548 s against 504 s before. The core
reset fault removes all three port gates at once. Each of them removed
alone was also tried once by hand and fails ``core_reset``, ``res_valid``
only at the short reset, the one reset that meets it high.

The gate-level check was run with the new bench on the netlists of the
signed-off build, whose RTL is unchanged. Both levels pass all 24 items
(every run on the synthesized and the final netlist, from three random
starts and from all ones), in 186 s for the tile and 64 s for the engine.
