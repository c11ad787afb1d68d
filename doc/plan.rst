Implementation plan
===================

Iquique-SpMSpV multiplies a resident sparse matrix tile of 256 columns by
8,192 rows by a stream of sparse vectors, in ASAP7 at 900 MHz. The engine
``spmspv_engine`` holds eight copies of the hardened partition
``spmspv_tile``, the shared top logic in a central spine, and a PLL. Each
tile owns 1,024 rows (global row ``r`` lives in tile ``r mod 8``) and holds
its part of the matrix in compressed sparse column form. The ports,
formats, registers and reset rules are given in the interface
specification. This document gives the structure, sizes, floorplan,
clocking and budgets behind them.

Data flow
---------

A vector nonzero enters at the east port and is broadcast along the spine
to all eight tiles. Each tile reads the column's pointer entry, walks the
column's nonzero words, multiplies each valid slot by the vector value in a
scatter lane, and sends the FP32 product through a crossbar to one of four
accumulator banks chosen by the row's two low bits. At the end of a vector
each tile drains its banks in row order, and the spine merges the eight
sorted streams into the result port.

Tile
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``spmspv_fetch``
     - Broadcast queue of 64 beats, which passes a beat straight through
       when it is empty. Pointer read one cycle ahead of the word walk, so a
       one-word column costs one cycle. Word walk over the active nonzero
       store, one word a cycle. Swap marker and vector end handling.
   * - ``spmspv_lane``
     - BF16 by BF16 multiply into FP32, one copy for each of ``LANES``
       lanes, fixed latency.
   * - ``spmspv_crossbar``
     - For each lane, a four-entry queue per bank (virtual output queues).
       For each bank, a round-robin arbiter over the lanes that grants in
       one cycle and skips a lane whose head row is in flight in that bank.
   * - ``spmspv_accumulate``
     - Four banks, each a read-modify-write pipeline on one 128 by 64
       register file: read, two FP32 add stages, half-word masked write.
       Drain in row order with zeroing, and the clear after reset.
   * - ``spmspv_tile_load``
     - Writes load words into the inactive stores, one a cycle.

The lanes are fed from a slot stream. At four lanes a word takes one cycle.
At two lanes it takes two, and slot ``s`` goes to lane ``s mod 2``. At three
lanes successive words fill the lanes, each slot carrying its own vector
value, so three full words take four cycles. The plan's first rule, two
cycles for a word at three lanes, would have capped the rate at 0.667
products per lane per cycle.

A single queue per lane would saturate at 0.655 products per lane per cycle
on uniform traffic through head-of-line blocking, which is why each lane
keeps one queue per bank. A cycle model gave about 0.87 with four entries
and 0.73 to 0.78 with two.

Every tile takes the same broadcast, so a tile that is still draining one
vector would stop the broadcast for all of them once its queue is full. The
queue holds 64 beats, one whole vector of the sustained workload, so that
the other tiles find the next vector waiting when their own drain ends. With
eight beats the workload's lowest tile reached only 0.590 products per lane
per cycle, against 0.745 with 64, while a tile alone reached 0.772.

A grant is withheld while the same bank row is between its read and its
write, so a row that is updated on consecutive cycles waits and never reads
a stale sum. Two rows of one register file word can be in flight together,
because each write masks the other half.

Engine
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - function
   * - ``spmspv_vector_broadcast``
     - Vector port register, broadcast with 64 credits for each tile, swap
       marker insertion, two spine stages.
   * - ``spmspv_load_demux``
     - Matrix port register, header decode, one word a cycle to one tile over
       a shared spine bus, outstanding word count, swap rule.
   * - ``spmspv_merge``
     - A four-entry queue for each tile, seven two-way merge nodes, and a
       root that packs two entries per result beat.
   * - ``spmspv_core_control``
     - Commands, counters and their copies, port opening after reset.
   * - ``spmspv_apb_regs``
     - APB slave, register map, command handshake to the core.
   * - ``spmspv_pll_control``
     - Divider register and the sequence that holds the core in reset
       around a divider change.

A vector beat accepted at the east port is in the port register after one
edge, passes two spine stages and the tile's input register, and reaches
the registered pointer read in every tile, the westmost included, after
five edges when no other beat is queued.

Sizing
------

The requirements accept two to four scatter lanes per tile and plan four.
The first synthesis at four lanes, with an eight-beat broadcast queue, gave
22,005 cells. With the 64-beat queue the tile has 27,216 cells at four
lanes, 24,311 at three and 21,726 at two, so ``LANES`` stays at four, 1,216
cells over the estimate of 26,000. The top has 14,269 cells against 14,000,
and the engine 231,997 against about 222,000. The estimate leaves out about
4,700 hold buffers at the SRAM inputs of each tile (five for each of the
936 inputs, since the SRAM views need 50 ps of hold at every corner), which
come after the clock tree.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit dfff2fe, whose change the engine's first
whole sign-off called for: its crossing check found the APB reset's
asynchronous assertion reaching the APB registers' D inputs through
``apb_pready``. A later change needs a reason from a report, a review or a
failing test, named in its commit. Release 2.4 changes the spine alone, for
the data ports' side of the same fault and two more that its review found
(design review, rows 75 to 77): each data port has a gate that opens only
after the unit behind it has been reset, the port handshakes follow
registered state, and ``SWAP_PENDING`` crosses after ``ACTIVE_BUFFER``. The
outlines are unchanged. The outlines that 54% utilization gives at the
frozen RTL are:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area
   * - ``spmspv_tile``
     - 158.436 by 105.57 um (56.3% used once routed)
     - 16,726.1 um2
   * - ``spmspv_engine``
     - 727.164 by 221.13 um
     - 160,797.8 um2

Floorplan
---------

Tile
~~~~

The tile's core area is the standard cell area plus the macro area, divided
by 0.54. Its macros are two 256 by 128 nonzero stores (16.72 by 84 um), two
256 by 32 pointer stores (8.36 by 42 um) and four 128 by 64 accumulator
register files (8.36 by 33.6 um), 4,635 um2 together. Synthesis gives
3,915 um2 of cells, and 4,399 um2 once the 6,634 flops are scan flops
(0.073 um2 more each). At 54% the core needs 16,730 um2, which at 1.5 to 1
is 158.436 by 105.57 um, a whole number of placement sites wide and 391 rows
high. The core stops one row short of the south and north edges, because
the rails of a row and their via stacks reach half a rail past it, and
nothing of the tile may reach past its outline. Its 389 rows give 54.3% at
the floorplan. The memories are placed from the die origin, where the
tracks start, so that their M4 pins stay on the M4 tracks.

The long edge faces the spine and carries every signal pin, on M5, with
``clk`` at its centre. The nonzero stores stand at the west and east edges,
flush with the die edge, with their pins (all on the left edge, M4) turned
inward, so the west one is mirrored. The pointer stores are next to them on
the spine side, where the fetch logic sits. The accumulator banks are in the
far half, around the crossbar and the adders. Every macro pin edge faces a
placement strip of at least 14 um, since narrower rows beside a macro get no
taps.

A third of the M6 tracks over the tile are left to the top as routing
corridors. They are bands of M6 routing blockage in the tile that run along
its long axis, and they appear as gaps in its abstract.

Engine
~~~~~~

The die is two rows of four tiles facing a central spine, with the north row
mirrored (MX) so that every tile's pin edge faces the spine. Column ``c``,
counted from the east end, holds tile ``2c`` in the south row and tile
``2c+1`` in the north row. The spine and the channels between tiles are at
most 10 um wide. The PLL (50 by 40 um) with its 8 um halo, the APB logic,
the synchronizers and the west-edge ports take a strip at the west end,
centred on the spine. The matrix, vector and result ports, their port
registers, the load demux head and the merge root take a narrow strip at the
east end.

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - um
   * - width
     - west strip 70.416 (PLL 50 and two 8 um halos, 66.042 on the site
       grid, and a 4.32 um channel to the tiles, rounded up to 0.432 um),
       four tiles of 158.436, three channels of 2.268, east strip 16.2
     - 727.164
   * - height
     - two tiles of 105.57 and a spine of 37 rows (9.99 um)
     - 221.13

Each tile stands on a multiple of 0.432 um, eight sites, where the site
grid and the M5 tracks meet, since its pins are on M5; between whole sites
the router found no way into them. This widens the channels from 2.16 um.

The tiles stand flush with the south and north die edges, so the core
equals the die. The strips have no row on either edge, since the rails of
such a row would reach half a rail past the die.

The channels hold no cells, since rows narrower than 14 um get no taps, so
repeaters and stage registers go in the spine and the strips. The PLL
channel of 4.32 um lets its pins, which span 11.5 um, reach the spine
without running into a tile.

Long east-west wires run on the spine's own tracks, on M7 over the tiles and
in the tiles' M6 corridors, with repeaters and stage registers in the spine
and the channels. The PLL and its halo hold no cells, and no signal wire or
digital grid crosses them.

.. figure:: images/engine_column.png

   Column 1 (tiles 2 and 3) of the routed engine around the spine. The clock
   tree is green, with the column tap at the centre, the column's copy of
   the broadcast stage registers is yellow and the result queues of its two
   tiles are magenta. Between the hatched bands of each tile's own M6 lie
   the corridors left to the top.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 50

   * - clock
     - source
     - period
     - modes
   * - ``clk_core``
     - PLL output
     - 1.111 ns
     - func; at the tile, port ``clk``
   * - ``clk_scan``
     - ``ref_clk`` through the PLL bypass
     - 10 ns
     - shift; at the tile, port ``clk``
   * - ``clk_ref``
     - ``ref_clk``
     - 10 ns
     - func, PLL reference
   * - ``clk_apb``
     - ``pclk``
     - 10 ns
     - func and shift

The core clock is a designed tree. From the PLL output the trunk runs east
along the spine to the middle of the die, then splits twice into four column
taps. Each tap drives the ``clk`` pins of its north and south tile and the
spine registers nearby, so every tile sees the same trunk length. Spine
registers that face a tile are clocked from a branch delayed to the mean
arrival at that tile's port registers, so one set of tile port budgets holds
in every position and the tile boundary sees no built-in skew. A clock gate
is placed at the centre of its registers and joins the branch of most of
them. A branch's clock gates take the column tap directly, while its plain
registers take it through the branch root: the gate and the tree behind it
add about 65 ps at SS, and behind the root too the gated registers would
arrive after the tiles' mean and pull the branch's plain registers with
them. Three branches (``clk_face_2``, ``clk_spine_3`` and ``clk_port``)
are still set by their gated part, 7 to 19 ps after the tiles' mean at the
estimate, because a part's gates are balanced onto the latest of them.
``clk_core_out`` leaves the east edge from the root of the port
registers' branch, delayed onto their mean arrival, the middle of its
window (see the interface specification, Engine ports).

The scan chains take the registers of the facing and port branches first
and the spine's own after them, so that a hop between branches launches on
the later clock and captures on the earlier one and needs no hold buffers.
Inside the port branch the gated registers arrive after the plain ones, so
a hop from a plain into a gated register is left to hold repair. One such
hop holds the engine's worst hold slack (+7.5 ps at FF, release-4).

The trunk, its two splits and the column taps are routed ahead of the
signals on M6 alone, at twice the width and spacing, and held to the span
of their pins. The tree is balanced on the trunk's estimated wires, so the
routed stage compares the routed trunk's arrival at each column tap with
the balanced one. It stops when a tap comes more than 25 ps after the
estimate, or when the routed taps lie more than the 15 ps between taps
of the skew budget below apart.

Insertion from the PLL output must stay under 595 ps with derates, at
every register of the tiles and of the top and at the tiles' SRAM clock
pins. The budget is about 280 ps of trunk and 260 ps inside a tile, 567 ps
with 5%.
Skew across the registers of all eight tiles must stay under 100 ps with
derates, made up of 30 ps inside a tile, 15 ps between taps and up to 45 ps
of variation on the unshared branches (5% of about 340 ps on each side of
the split at the middle of the die, plus margin). Clock buffers are LVT. The
tile's SRAM clock pins hang on its register tree. Each SRAM clock pin has a
BUFx12 of its own. Every pin of the core tree must see at most 60 ps of slew
at SS, the limit that sign-off holds at TT. Inside the tile the tree
builder's cells drive at most a derated share of their capacitance limit,
and after the tree a clock buffer whose net reads over 50 ps at SS on the
flow's estimate is sized up together with every buffer of its cell at its
depth.

Timing budgets
--------------

The period is 1,111 ps, with 40 ps of setup uncertainty (PLL jitter
included) and 8 ps of hold uncertainty, 5% derates on cells and nets, and
10% on the SRAMs and the PLL, whose views are typical only. An SRAM's clock
to output is 218 ps, so every read lands in a register before further logic.

The engine's port budgets are the requirements' (matrix 555 ps, vector
445 ps, result 500 ps, APB 5 ns), counted from the mean clock arrival at the
port registers, and each ready signal takes its interface's figure in the
other direction.

Every tile port is registered on both sides of the boundary but
``out_valid``, which reaches the enables of the merge queue's entry clock
gates and its write pointer. A register stage there would lengthen the
queue's credit loop from 5 to 6 cycles with 4 credits, so a vector whose
rows all fall in one tile would drain at 0.67 entries a cycle instead of
0.8, and it would add 352 registers clocked every cycle. ``out_valid``
takes a figure of its own instead.

The tile's figures follow from a boundary rule that the engine's layout
flow enforces for every facing register, so that one set holds in all
eight positions. The facing register stands within 300 um (Manhattan) of
the farthest tile pin that it faces, and in the same half of the die as
its tile, on the same side of the trunk's first split. The stage that
drives the boundary wire is at least an x3 inverter or a BUFx4 beside the
register. The net carries at most one BUFx4 repeater for every 50 um of
Manhattan distance, rounded up and less one, and no other cell but the
driver and a unit reset gate, which stands beside its capture register.
Each routed net of a chain is at most 65 um long (the spacing times 1.3)
and runs on M4 to M7, with at most 2 um for each of its pins on the layers
below, the local wire that the derivation counts at each end. The
tile's output pin buffers are BUFx4 or stronger within 10 um of their
pins. The merge queue's entry gates and count stand within 200 um of their
tile's ``out_valid`` pin. A facing register may stand in another column
than its tile and takes the clock branch of the column where it stands, so
its clock may be offset from the tile's reference edge by the 8 ps that the
routed column taps may differ by and by a branch's balance, up to 31.2 ps
late on a gated part in release 2.1. The tolerance is 35 ps. Facing
registers are stitched into the scan chains by location as before.

The engine's flow places the rule's cells once global placement is done
and places again, before routing, any that later legalization has moved
apart. A register in reach that stands within 5 um of the middle of the
die steps that far into its half, since legalization moves spine cells by
a few um. The router takes every chain net ahead of the other signals,
held to the rule's layers and to 61.8 um of wire (65 um where its pins lie
farther apart), and keeps 10% of the M4 and M6 tracks in reserve, not
25%, because the 10 um spine holds every east-west wire between the
columns and its M4 and M6 carry no pins. ``make check-boundary-rule``
judges the rule on the final layout, all but the clock item, which
``make check-tile-budgets`` covers by timing. In release 2.3, 8 of the
3,236 chain nets are routed 66.3 to 72.0 um and stand outside the rule
(boundary-nets-1). A longer segment bound, with the chain's total held, was not
taken: a stage gains 1.04 ps for each um over 65 um and loses only 0.87 to
0.91 ps for each um under 50 um, so gathering the wire into fewer, longer
segments makes the 300 um chain slower (about 608 ps for six stages of up
to 80 um within 390 um, against 600.0 ps) and its top's side rises above
the 720.9 ps that the input figure is derived from.

Each figure is built the way the budget check measures the top's side, at
SS with 5% counted once and the worst of the four layers (M4, 20.3 ohm and
0.263 fF per um, the extraction rules' channel capacitance). The check
reads an input at the first load inside the tile, the input pin buffer, so
the tile's own wire up to that buffer (up to 33 um on ``ld_data``) is on the
top's side, and it reads an output from the input of the tile's pin buffer.
A BUFx4 stage over a routed 65 um takes 100.0 ps, so the rule's rate is 2.0
ps per Manhattan um. The tile's side is read from the tile's own sign-off
netlist and extraction against the reference edge that the check uses.
The closure leaves the budget period (1,111 ps less 40 ps of setup
uncertainty) minus U, the clock spread at the tile's reference that the
engine does not share with the tile's sharp-edge sign-off. U is 4 ps at a
register on the tile's own tap and 9 ps on another column's tap in the same
half, taken as 10 ps. Across the halves it would be about 20 ps, which the
rule excludes. ``make derive-budgets`` prints the stages and the tile's
side; the enable logic and the early gate clock of ``out_valid`` are read
from the release 2.1 layout.

.. list-table::
   :header-rows: 1

   * - tile port budget
     - derivation at SS with 5%
     - budget
   * - input
     - facing register (SDFHx2) clock to output 94.3 ps, its INVx3 and
       six routed segments of 65 um to the pin 665.9 ps in all, the tile's
       wire to its pin buffer up to 20 ps, clock offset 35 ps, 720.9 ps
     - 740 ps
   * - output
     - the tile's BUFx4 pin buffer and six segments 599.9 ps, its 10 um
       to the pin 3 ps, the unit reset gate 45.6 ps, the register's setup
       41.0 ps, clock offset 35 ps, 724.4 ps
     - 740 ps
   * - output ``out_valid``
     - the pin buffer and four segments over 200 um 399.9 ps, its 10 um
       3 ps, two levels of enable logic 138.9 ps, the entry gate's setup
       77.5 ps, and that gate's clock up to 112 ps ahead of the tiles' mean
       arrival, 731.3 ps. The queue's count takes the same wire, a
       three-stage adder and a register's setup, about 710 ps.
     - 750 ps
   * - output hold
     - the earliest output arc of the tile's fast view (``clear_done``,
       a register and the pin buffer) comes 50 ps after the reference
       register's late clock, 43 ps with 5% derates
     - 30 ps
   * - input minimum
     - a facing register beside the pin reaches the tile's pin buffer 34.0
       ps after its clock at FF, with an early clock offset of 20 ps and
       the unshared spread of the same half still above 0
     - 0 ps
   * - scan ports in shift (engine)
     - the tester takes 4 ns of the 10 ns cycle each way, leaving about
       6 ns for up to 750 um of repeated wire
     - 4 ns
   * - scan ports in shift (tile)
     - 4 ns at the engine's ports and up to 710 ps of wire to a tile
     - 5 ns

A reach of 350 um would add one segment, 100 ps, which the result group's
tile margin cannot take. The tile's side below is read on the release 2.2
tile (release-6) against the check's reference edge. With release 2.1's
tile the result group kept 33.9 ps; the BUFx4 pin buffers and the new
clock tree leave it 23.2 ps.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - budget
     - tile's side
     - budget + tile + U
     - tile's margin
   * - load
     - ``ld_*``
     - 740 ps
     - 245.5 ps (``ld_valid``)
     - 995.5 ps
     - 75.5 ps
   * - broadcast
     - ``bc_valid``, ``bc_swap``, ``bc_data``
     - 740 ps
     - 171.0 ps
     - 921.0 ps
     - 150.0 ps
   * - result credit
     - ``out_credit``
     - 740 ps
     - 165.3 ps
     - 915.3 ps
     - 155.7 ps
   * - reset
     - ``rst_n``
     - 740 ps
     - 162.4 ps
     - 912.4 ps
     - 158.6 ps
   * - broadcast credit
     - ``bc_credit``
     - 740 ps
     - 212.3 ps
     - 962.3 ps
     - 108.7 ps
   * - status and clear
     - ``stat_*``, ``clear_done``, ``buf_sel``, ``ld_written``
     - 740 ps
     - 246.3 ps (``stat_busy``)
     - 996.3 ps
     - 74.7 ps
   * - result
     - ``out_end``, ``out_row``, ``out_sum``
     - 740 ps
     - 297.8 ps (``out_sum[28]``)
     - 1,047.8 ps
     - 23.2 ps
   * - ``out_valid``
     - ``out_valid``
     - 750 ps
     - 211.7 ps
     - 971.7 ps
     - 99.3 ps

The tile's constraints carry every figure, and the tile signs off against
them. Port delays do not enter the tile's timing models, so a top that
reuses the tile must meet the same rule.

The engine's layout flow repairs hold twice, and each time it times func
and shift together, so that a hold cell added for shift never spends
func's setup. After the clock tree it repairs at estimated parasitics, with
its own hold margin of 10 ps and 2 ps more on every east input for the
estimate's error. With the ports in their fixed places, 5 ps there left the
data buses up to 14 ps more hold than sign-off needs (int-1), and none left
73 ends to the routed stage (int-2). After detailed routing it repairs
once more on its own extraction, which read the east inputs' hold up to
6 ps above sign-off's, so that session aims at 6 ps. It may add at most 200
cells, hold cells and the electrical repair's buffers together. A router
marker left by its incremental route is taken up once more by routing every
net that the marker names again, and the stage stops on any marker left
after that. Only hold repair may use the kit's delay cells
(HB1xp67 to HB4xp67): each gives the delay of two or three buffers in one
cell, and on any other path their weak drive costs about 70 ps at SS.
``res_ready``, which enables the whole result skid entry, takes 25 ps of
setup margin after a 6.2 ps miss at sign-off behind a met estimate.

Power
-----

Static IR drop is limited to 3% of the supply on every rail, the PLL's
included, shared as 2.4% for the top grid (bumps to the tile pins) and
0.6% inside a tile. The tile grid has M1 and M2 rails, M5 straps every
5.4 um with pairs of its own every 1.44 um over each memory, and M6 straps
0.576 um wide, VDD and VSS by turns 3.24 um apart, which are its pins. The
top adds M8 and M9 straps for power only. Over each tile row its M8 mesh
has the pitch of the tile's M6 straps, 6.48 um per rail, so every tile
strap lies under an M8 strap of its own net, with a via stack through each
of the top's M7 pairs, every 5.4 um. The tile's own drop is computed with
its feeds at those via points. The digital grid has a cut-out
over the PLL and its halo, and the PLL's supply ``VDD_PLL`` and ``VSS_PLL``
comes from its own bumps and stays a separate net. SRAMs draw 5, 1.5 and
3 mW (256 by 128, 256 by 32, 128 by 64) and the PLL 2 mW. Bumps are 16 um
pads, each rail on a 50 um grid with VDD and VSS interleaved.

Test
----

With ``test_mode`` high the PLL is bypassed, the divider is held at 9, the
core reset follows ``rst_n`` alone, and ``scan_en`` opens every clock gate.
The flops are ASAP7 scan flops without asynchronous reset, so the RTL uses
synchronous resets everywhere but in the reset synchronizers and the gates
of the three data ports, which stay out of the chains. Each tile has four chains. Top chain ``k`` (0 to 7) runs
through tile ``k``'s four chains and part of the core registers of the top,
and chain 8 holds the APB domain on ``clk_apb``.

Verification
------------

A reference model writes the test cases and their expected results. The
self-checking engine testbench drives only the engine's ports and checks
every result beat bit-exact. It has these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``workload``
     - sustained rate: four nonzeros of each column in every tile (one full
       word), rows uniformly random, 64 nonzeros per vector over distinct
       columns, vectors back to back, ``res_ready`` high; prints
       ``FIGURE lane_rate``
   * - ``basic``
     - empty vectors and columns, duplicate columns, multi-word columns,
       zero values, a swap
   * - ``swap_mid_packet``
     - a swap requested in the middle of a long packet
   * - ``swap_uneven``
     - a swap between vectors of very uneven column lengths
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, ports closed until ``START``, the
       first access after reset, no stale sums, a short reset while every
       drain waits on a stalled result port, and (case ``core_reset_pulse``)
       pulses between two ``clk_core`` edges at dividers of 9 and 1 and test
       mode pulses over one and two edges, with traffic waiting at every
       port
   * - ``apb_reset``
     - ``presetn`` alone in mid-traffic, the divider sequence, the first
       access after reset
   * - ``pll``
     - divider change under traffic, refused writes, a late lock, the period
       of ``clk_core_out``, and traffic with a divider write in test mode
   * - ``backpressure``
     - random ``res_ready``
   * - ``hazards``
     - one row updated many times in a row, one bank loaded heavily, two
       rows of one word, and each bank under a persistent conflict from all
       lanes, whose busy cycles must stay within the grant rule's bound
   * - ``arith``
     - rounding, cancellation, signed zeros, overflow, flush and NaN, on
       rows with exactly two products so that the order does not matter
   * - ``counters``
     - snapshots under traffic, refused commands, APB errors
   * - ``random``
     - random loads, swaps and vectors with random gaps and back-pressure

``lane_rate`` is the lowest over the tiles of the tile's products divided by
``LANES`` times its busy cycles, summed over the batch, where a tile's busy
cycles for a vector run from its first grant to its last bank write, so the
drain is left out. The tile is tested where it stands, through this bench.
At every snapshot that the bench checks against the model, a tile that was
granted nothing since the previous one must show no new busy cycle.
