Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. A second review of the plan added cases 15
to 19. Each row gives the failing case, the fix that the
plan took, and the test or run that covers it. The runs are listed under
Verification in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A swap requested during a long load packet drops ``mat_ready``, the
       packet never closes and the swap waits for it forever.
     - serious
     - While a swap is pending only header beats are refused. The open packet
       completes, and the swap waits until every tile has written its last
       load word.
     - bench run ``swap_mid_packet``; fault ``swap_marker_open_packet``
   * - 2
     - Tiles end a vector at different times, so a swap applied at the top's
       vector boundary makes a slow tile read the rest of a column from the
       new store.
     - serious
     - The swap travels as a marker in the vector broadcast. Each tile flips
       when its own fetch reaches it, and headers resume once all eight tiles
       report the flip.
     - bench run ``swap_uneven``; faults ``swap_marker_mid_vector`` and
       ``tile_swap_at_pointer``
   * - 3
     - A reset asserted just after a clock edge leaves a synchronously reset
       ready or valid output high until the next edge, where the partner
       counts a transfer that the logic in reset drops.
     - serious
     - ``mat_ready``, ``vec_ready`` and ``res_valid`` are ANDed with the
       asynchronously asserted core reset after their port registers, and
       ``apb_pready`` with the APB reset.
     - bench runs ``core_reset`` and ``apb_reset``; faults
       ``core_reset_ports_open`` and ``apb_reset_ready``
   * - 4
     - The accumulator SRAMs keep their contents through reset, so the first
       vector after a reset adds onto old sums.
     - serious
     - After every core reset each tile clears its banks in 128 cycles, and
       the ports stay closed until all eight tiles report clear.
     - bench run ``core_reset`` (a vector on the same rows after a
       mid-vector reset); gate-level runs from random starts in sign-off
   * - 5
     - Without pointer prefetch a one-word column costs two idle cycles, two
       queue entries per lane and bank sustain only 0.73 to 0.78, and the
       first definition of the figure counted fill, flush and all tiles
       together.
     - serious
     - Pointer reads run one cycle ahead of the word walk, each virtual
       output queue holds four entries, and ``lane_rate`` is the lowest
       tile's rate from its first grant to its last write, on 64-nonzero
       vectors.
     - bench run ``workload``, which prints ``FIGURE lane_rate``
   * - 6
     - Insertion delay of 350 ps of trunk plus 250 ps of tile tree, with 5%
       derate, is 630 ps, over the 595 ps limit.
     - serious
     - The trunk is held to about 280 ps and the tile tree to about 260 ps,
       567 ps with derates, with LVT clock buffers.
     - flat timing script, insertion at every corner with derates (not
       written yet)
   * - 7
     - Tile 0 and tile 6 share only the trunk to the middle of the die, so
       5% of 342 ps of unshared path adds 34 ps to 80 ps of skew.
     - serious
     - The skew budget with derates is 30 ps inside a tile, 15 ps between
       taps and up to 45 ps of variation on the unshared branches.
     - clock check script (``make check-clock``), insertion and skew across
       all tiles' registers at SS and FF
   * - 8
     - Spine flops on the column taps are clocked a whole tile tree before
       the tile's port registers, so hold fails at the fast corner on about
       1,440 boundary nets and no single tile budget holds.
     - serious
     - Spine flops that face a tile are clocked from a branch delayed to that
       tile's mean port-register arrival.
     - flat timing script (``make check-flat-timing``) in both modes at the
       slow and fast corners across all eight tiles (flat-timing-2)
   * - 9
     - At two lanes, slots 2 and 3 of each word have no lane and half the
       products are lost.
     - minor
     - The word walk feeds the lanes from a slot stream, so at two lanes a
       word takes two cycles and slot s goes to lane s mod 2.
     - unit runs of the tile at two, three and four lanes; the engine bench
       runs at the built value of four
   * - 10
     - A 12 um spine breaks the 10 um channel limit if the spine is read as
       a channel.
     - minor
     - The spine is at most 10 um wide, and an east strip holds the port
       registers and the merge root.
     - floorplan check script in CI
   * - 11
     - Counters read through per-bit synchronizers can read 0x1FF or 0x000 on
       the step from 0x0FF to 0x100, and a ``pclk`` counter misses
       one-cycle core events.
     - minor
     - Counters count in ``clk_core`` and are read as a snapshot taken
       through the command handshake.
     - bench run ``counters``
   * - 12
     - A product of 2^127 and 4 wraps the exponent to zero, and 2^-126 times
       0.5 is subnormal.
     - minor
     - The product follows the FP32 rules, overflow to infinity and flush
       below the normal range.
     - bench run ``arith``
   * - 13
     - About five hold buffers for each of the 936 SRAM inputs were left out
       of the cell count, and a narrow row beside a macro pin edge gets no
       tap.
     - minor
     - Counted on top of the estimate, and every macro pin edge faces a
       placement strip of at least 14 um.
     - floorplan check script (strips and utilization); hold at the fast
       corner in sign-off
   * - 14
     - Neither level counts the drop along the tile's M6 between the top's
       via stacks.
     - minor
     - The top's M8 straps lie over the tile's M6 straps at a stated pitch,
       the tile's drop is computed with feeds at those via points, and the
       limit is split as 2.4% for the top and 0.6% for the tile.
     - sign-off IR drop at both levels with the stated sources
       (tile-signoff-5, engine-signoff-3)
   * - 15
     - The 900 MHz ports have no clock at the boundary, so the memory fabric
       has no edge to launch or sample on, and port delays counted from the
       PLL output leave 4 ps on the result path.
     - serious
     - The port budgets count from the mean clock arrival at the port
       registers. The engine drives ``clk_core_out`` on the east edge from
       the port registers' clock branch, so the fabric is timed against that
       pin.
     - clock check script, ``clk_core_out`` against the port registers'
       mean at SS and FF; sign-off's port timing in both modes
   * - 16
     - Shifting chain 8 toggles the divider, the PLL loses lock, and the core
       reset from the lock term loads reset values in every capture cycle.
     - serious
     - In test mode the core reset follows ``rst_n`` alone and the divider
       is held at 9.
     - scan check: each capture compared with the synthesized netlist, and
       its bad input with the core reset register held
   * - 17
     - After a core reset in mid-packet the sender still holds a data beat,
       which the idle load demux takes as a header. A half-sent vector is
       taken the same way.
     - serious
     - After every core reset ``mat_ready`` and ``vec_ready`` stay low until
       software writes ``START``, once both senders are at a packet and
       vector boundary.
     - bench run ``core_reset``; fault ``ports_open_without_start``
   * - 18
     - A divider write, or an APB reset that returns the divider to 9,
       changes the PLL's divider while the core runs, and the clock
       overshoots before lock falls.
     - serious
     - Each change holds the core in reset first, changes the divider one
       ``pclk`` cycle later, and releases the core 64 ``pclk`` cycles later
       at the earliest, once lock is seen.
     - bench runs ``pll`` and ``apb_reset``
   * - 19
     - At three lanes, two cycles for each four-slot word cap the rate at
       0.667 products per lane per cycle.
     - serious
     - Successive words fill the lanes, each slot carrying its own vector
       value, so three full words take four cycles.
     - unit run of the tile at three lanes

A fault named in the table is a patch in ``tests/faults/`` that the sign-off
plants in a copy of the design, and the bench run beside it must fail on it.
Two more faults cover hazards that the requirements name as risks and that
have no row here. ``same_row_interlock`` lets a bank grant a row that is
still between its read and its write, and ``two_cycle_grant`` lets a bank
grant only every second cycle. The ``hazards`` run fails on both.

Release 1.1
-----------

The rows from 20 on come from the review of release 1.1's change, which
adds ``STATUS.SUM_EXCEPTION`` and ``CTRL.CLEAR_EXCEPTION`` as a functional
ECO on the frozen engine. The new paragraphs of the interface specification
and the RTL patch were worked through cycle by cycle for the crossings,
every kind of reset, refusal, the cases where a clear meets an exception or
a reset, and anything else that the patch might change. The bench runs
named below belong to the patched bench, whose runs each join a release 1.0
case and the new cases nearest in subject.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 20
     - At a divider of 1 (``clk_core`` at 100 MHz) a transfer sets the
       core's bit 20 ns later, and the crossing's wire delay can move the
       synchronizer's capture one ``pclk`` edge later. A STATUS read whose
       setup phase starts 30 ns after the transfer then samples the
       synchronizer on the edge where its output changes and returns 0. A
       core reset at that divider needs up to 30 ns for its three
       ``clk_core`` edges and misses its three-cycle rule the same way. A
       reset from lost lock clears the bit only if the PLL keeps clocking
       while lock is low, which the PLL's figures do not state.
     - minor
     - The specification is to state that both three-cycle read rules hold
       for a divider of 2 or more, and that at a divider of 1 they take four
       ``pclk`` cycles after a transfer and five after a reset. It is also
       to state that a reset from lost lock clears the bit on ``clk_core``
       edges, so its read rule holds only while the PLL output keeps
       running. At the reset value of 9 the set rule has about 16 ns of
       margin and the reset rule about 12 ns.
     - bench run ``pll,exception_divider``: at a divider of 1 the bit is
       read four ``pclk`` cycles after a transfer and five after a core
       reset asserts. A reset from lost lock at a steady divider is not
       produced, since the PLL model drops lock only on a divider change.
   * - 21
     - A testbench sees the ``pclk`` edge that completes the CTRL write, not
       the ``clk_core`` edge ``n`` where the clear acts. The request crosses
       with up to one ``clk_core`` period of wire delay (the 1,111 ps bound
       of the constraints) and its synchronizer may resolve one edge late,
       so in the netlist ``n`` is the third, fourth or fifth edge after that
       ``pclk`` edge. A bench that takes ``n`` as the third edge and expects
       an exception sent on the first or second edge after the write to be
       cleared fails. The table row "in one cycle" also reads as a transfer
       in the clear's cycle, two edges later than the case meant.
     - minor
     - The specification is to give the outcome by the write's edge: an
       exception sent at or before the last ``clk_core`` edge before the
       write completes is cleared, one sent at the third edge after it or
       later leaves the bit set, and for the first and second edges the
       outcome is free. The table row is to read "a clear and an exception
       sent two ``clk_core`` edges before the clear acts". The read rules
       are to say that a read inside their windows may return either value.
     - bench run ``backpressure,exception_race``, which moves the transfer
       from four edges before the write to five after it and checks every
       STATUS read with ``CMD_BUSY`` low. In the simulator without delays
       the clear always acts at the third edge, so the fourth and fifth are
       not produced.
   * - 22
     - The ECO's sign-off configuration lists no synchroniser for
       ``u_core_control.sum_exception``, so its crossing check finds an
       unlisted crossing into ``u_apb_regs.u_exception_sync`` and fails. The
       reason of its unread-input entry still says CTRL bits 2 to 0.
     - minor
     - Add ``u_core_control.sum_exception`` to the synchroniser entry for
       single status bits, and give the unread-input reason as CTRL bits
       3 to 0. The constraints need no change, since their ``u_*_sync`` and
       ``cmd_bits`` patterns already bound both new crossings to 1,111 ps.
     - sign-off crossing check of the ECO configuration
       (``spmspv_engine-eco``)
   * - 23
     - Nothing checks that the ECO leaves the rest of the engine as it was.
       The ECO's sign-off configuration has no ``[frozen]`` table, and it
       lists none of release 1.0's eight planted faults and none for the new
       logic. A patch that let the clear win over the exception, dropped the
       valid bit from the test or kept the bit through a core reset would
       pass its sign-off.
     - serious
     - Add ``[frozen]`` with the routed 1.0 engine as its start, keeping its
       ports, pins, pin order and outline, and its logic with the new
       registers excepted once the ECO's layout exists. List faults that
       reach the patched copy: the eight of release 1.0, and three new ones
       that reverse the clear's priority, ignore the valid bit and leave the
       bit out of the core reset.
     - sign-off frozen and fault checks of the ECO configuration. The
       frozen table keeps placement rather than logic, since the change adds
       logic. The valid bit is zero only in entries that the merge sends as
       zero, so no fault can show it dropped, and a fault that ignores
       entry 1 stands in. The new faults fail ``backpressure,exception_race``
       (the clear winning, and a bit set by a beat offered but not taken),
       ``arith,exception_inf,exception_nan`` (entry 1 ignored) and
       ``core_reset,exception_core_reset,core_reset_pulse`` (no reset)
   * - 24
     - No bench run exercises the new bits. The ECO's bench list is the
       twelve runs of release 1.0, and each of their STATUS reads is masked
       to other bits, although ``arith`` sends infinite and NaN sums.
       Coverage and mutants of the new lines would fail or survive.
     - serious
     - The patched bench and the reference model predict bit 7 and check
       it. ``sum_exception`` covers +inf, -inf and NaN in entry 0 and in
       entry 1, invalid entries and backpressure on ``res_ready``.
       ``clear_meets_exception`` covers the cases of row 21, a clear refused
       with ``apb_pslverr`` while ``CMD_BUSY`` is high, and a clear written
       with ``SNAPSHOT`` and with ``START``. ``exception_reset`` covers
       ``rst_n``, lost lock, a divider change and ``presetn`` with the bit
       set, and a STATUS read in the first cycle after each reset ends.
     - bench runs ``arith,exception_inf,exception_nan``,
       ``hazards,exception_finite``, ``basic,exception_first``,
       ``counters,exception_clear``, ``backpressure,exception_race``,
       ``core_reset,exception_core_reset,core_reset_pulse``,
       ``apb_reset,exception_apb_reset``
       and ``pll,exception_divider``. Every case ends with the bit checked
       against the reference model.

Release 2.0
-----------

Release 2.0 rebuilds both levels with release 1.1's change in the RTL,
keeps each level's GDS inside its outline and repairs the engine's hold in
both modes and on routed parasitics. The plan of the release was reviewed
before work began (rows 25 to 29). The floorplan change (rows 30 to 32),
the change to the clock branches and hold repair (rows 33 to 37) and the
clock gates' move to the column taps (rows from 38 on) were each read
against the budgets by a reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 25
     - Release 1.1's bench reads its cases from the patched copy under
       ``build/eco/source/tests/cases/``. Locked as it stands, it would
       look for a folder that no build of release 2.0 writes, and every
       bench run would fail before its first vector.
     - serious
     - The locked bench reads ``tests/cases/`` as release 1.0's did, and
       the nine exception cases join the tree's cases.
     - sign-off lock and bench on the folded tree (CI on 8fb8b50: bench 16
       of 16, coverage, mutants); the twelve planted faults (12 of 12)
   * - 26
     - The tile's memories are placed from the core origin. A core inset
       by one row (0.27 um) moves every memory by 0.27 um, and rows and M4
       tracks (48 nm pitch) meet only every 2.16 um, so every memory's M4
       pins leave their tracks and the router cannot reach them.
     - serious
     - The memories are placed from the die origin, where the tracks
       start, so they stand where they stood. The floorplan check fails on
       a memory signal pin that holds no track of its layer.
     - ``make check-floorplan-tile`` (1,512 of 1,512 pins on a track) and
       its bad input, a bank moved half an M4 pitch (1,304 of 1,512);
       routing and DRC of the tile's sign-off
   * - 27
     - The engine's tiles stand flush with its south and north die edges.
       Growing the die by one row at each edge gives 727.164 by 221.67 um,
       161,190 um2, over the die-area goal of 160,800 um2, and shrinking
       the core under flush tiles puts them outside it.
     - serious
     - The die and the core stay as they are. The strips lose their rows
       on the south and north die edges, and the straps from M5 up are cut
       back to the die.
     - ``make check-outline`` on the engine's GDS; the die-area goal of the
       engine's sign-off (160,798 um2)
   * - 28
     - The flow-only margins alone cannot reach 1,300 hold cells. 30 ps on
       291 east inputs is about 600 to 700 BUFx2 at 13 to 15 ps each at FF,
       which leaves about 1,900 of the 2,573, and the east inputs held by
       only +7.5 ps in shift at FF with every margin in place.
     - serious
     - Measure each east input's need and inserted delay on release 1.1's
       extraction first. The kit's delay cells serve hold repair alone
       (two or three buffers' delay in one cell), repair runs in both
       modes, and the routed layout's extraction takes what the estimate
       missed.
     - engine-hold-3 (the measured table, attempts 3a to 3f);
       ``make report-hold-engine`` on the release build
   * - 29
     - Shift mode's hold left to a stage after detailed routing would take
       about 10 ps more on every east input, some hundreds of cells, all to
       be placed in the east strip among routed wires and routed again.
     - serious
     - Shift's hold is repaired before routing, in a session that holds
       the shift constraints beside func's, so that no shift hold cell
       spends func's setup. The stage after routing repairs what the
       estimate missed on the extraction, stops above 200 new cells and on
       any router marker, and routes only the changed nets.
     - engine-hold-3 (3a stopped at the cell bound, 3f); the routed
       stage's log in the release build; the marker stop seen failing on
       a copy with a routing blockage; sign-off hold in shift
   * - 30
     - The outline check fails only on shapes past the die, and some touch
       it. The tile's M5 straps over its memories end on the south edge,
       and in the engine 236 M7, 229 M8 and 215 M9 shapes touch the south
       edge, with V7 arrays 9 nm inside it. Two engines abutted south edge
       to south edge (one mirrored) put V7 18 nm apart against the 45 nm of
       the layout rules. North edge to south edge, as the die stacks its
       rows, nothing on M7 or V7 lies within 0.2 um of the north edge and
       the M5 straps meet end to end on one net.
     - minor
     - The integration note allows abutment only north edge to south edge
       and asks for 45 nm between two south edges. Moving the edge V7
       arrays in would touch the grid under the tiles and was not done in
       this release.
     - integration note, Floorplan; no check of clearance at the edges
       (listed as open)
   * - 31
     - The pin tables and the outline change were first built apart. The
       engine had not been built on the inset tile with its ports in their
       fixed places, and the tile's pins had moved (215 of 228, two from one
       end of the edge to the other) before the tile's pin table.
     - minor
     - Both levels keep release 1.1's pin places from pin tables, and the
       release is judged on one build of the whole tree.
     - the release build's sign-off of both levels; the pins of its final
       DEFs compared with the tables
   * - 32
     - The utilization check allows one point either side of 54% where the
       plan allows half a point, so a floorplan at 54.9% would pass.
     - minor
     - The band is half a point, and a floorplan three rows short (54.75%)
       is the check's second bad input.
     - ``make check-utilization`` and ``check-utilization-bad``
   * - 33
     - With the ports in their fixed places and the respin's tile, the hold
       repair of engine-hold-3f needed 1,374 hold cells (int-1), over the
       goal of 1,300: the east inputs needed about 11 ps more before
       repair, and the estimate margin of 5 ps left ``mat_data`` up to
       14 ps above its need.
     - serious
     - The estimate margin was derived again on the merged tree (2 ps), and
       the clock delay buffers went back to x4 (row 34).
     - int-1 to int-4 in engine-hold-3 (int-4: 1,133 hold cells);
       ``make report-hold-engine`` on the release build
   * - 34
     - The x2 clock delay buffers drive the wire from a branch root to the
       part's first tree buffer, up to 74 um (76.0 ps of slew at SS at
       ``clk_face_3_regs_delay_buf3007``), and overshoot the balancing's
       first step by 12.4 ps. Sign-off reads clock slew at TT only.
     - minor
     - The delay buffers are x4 again, as in release 1.1.
     - int-4 (clocks check, port skew); ``make check-clock-slew`` reads
       every pin of the tree at SS (clock-slew-1: 54.1 ps on the delay
       buffers' worst wire, 601 other pins over 60 ps, listed as open)
   * - 35
     - The routed stage's bound of 200 cells was derived from hold cells
       alone, but it counts every new cell, the electrical repair's
       buffers too (51 of 3d's 66), and leaves resized cells unbounded.
     - minor
     - The settings say what the bound counts. Resized cells keep their
       place and wires, so they are reported and not bounded.
     - the routed stage's log (cells added and resized)
   * - 36
     - The plan and the README still describe the removed margins (20 ps
       on every east input, repair in func only, no repair on the routed
       extraction).
     - minor
     - The plan derives the new repair and its margins, and the README
       describes release 2.0.
     - the plan, Timing budgets; the README
   * - 37
     - The top's own registers are held to no insertion limit. The port
       and facing branches are delayed onto the tiles' mean arrival, and
       their own trees spread above it: ``u_vector_broadcast.head_data[28]``
       arrives 619.6 ps late at SS in int-1 (618.3 ps in release 1.1),
       over 595 ps.
     - minor
     - The insertion check now holds the top's registers to 595 ps too,
       and fails (623.4 ps at SS on int-4, 779 of 5,180 registers over).
       The branches were not rebuilt in this release, so the miss stands
       in the pending list with its cause.
     - ``make check-clock``; ``signoff/pending``
   * - 38
     - The tile's input budget (250 ps from the tile's mean clock arrival)
       does not hold in every position. The load demux register
       ``u_load_demux.ld_data[497]`` drives tiles 6 and 7 at the west end
       but is placed by column 1 and clocked from its facing branch, and
       its output crosses about 350 um through four BUFx2. The top's side
       into ``u_tile_6/ld_data[113]`` takes about 595 to 602 ps at SS
       (535 ps in the release build at 778c448), and tiles 0/1 and 4/5
       take about 350 ps. Flat timing passes with 272 ps to spare, since
       the paths inside the tile are short, and no check compares the
       top's side with the budget.
     - major
     - Open. ``make check-tile-budgets`` now reads the top's side of every
       tile pin and fails on the release build (561 of 1,816 pins over,
       outputs too). Fencing the facing registers by column brought it to
       93 but failed sign-off and was taken out. Timing the budgets in
       the engine's flow with the facing registers beside their pins gave
       16 pins and passed sign-off, but its clock trunk detoured in
       routing and the top's insertion reached 602.2 ps, so it was taken
       out too; two reviewers' findings on it are in its record. In
       release 2.1 ``out_valid`` has a figure of its own (rows 43 and 46),
       the tile holds its outputs 30 ps, and the budget flow with the
       review's corrections met the budgets at the tree's estimate but not
       on routed wires in three layouts (tile-budgets-3), so the release
       flow still leaves the facing registers where the placement puts
       them.
     - ``make check-tile-budgets``; runs/tile-budgets-1.rst,
       runs/tile-budgets-2.rst, runs/tile-budgets-3.rst;
       ``signoff/pending`` (``tile_budgets``)
   * - 39
     - Taking the gates from the tap leaves three branches whose target is
       still set by a gated part, 7 to 19 ps after the tiles' mean at the
       estimate (``clk_face_2``, ``clk_spine_3``, ``clk_port``), because
       the gates of a part are balanced onto the latest of them. Routed,
       ``clk_face_2``'s gated registers reach up to 33 ps after tile 4's
       mean.
     - minor
     - None in this release. Hold out of tiles 4 and 5 is +48.3 ps at FF
       in flat timing, and the plan says which branches are set by their
       gates.
     - ``make check-flat-timing``; the tree stage's ``engine clock`` lines
   * - 40
     - The port branch's gated registers now arrive after its plain ones,
       so a chain hop from a plain into a gated register launches on the
       earlier clock, against the plan's scan order. The engine's worst
       hold (+7.5 ps at FF, both modes) is such a hop,
       ``u_merge.res_data[123]`` into ``u_load_demux.beat_data[217]/SI``.
     - minor
     - The plan says these hops are left to hold repair. The chains were
       not stitched again in this release.
     - sign-off's hold at FF; ``make check-scan``
   * - 41
     - The routed stage's second routing pass after a marker removes the
       wires of nets that the repair never touched, a clock leaf of the
       port's gated tree among them, and its summary does not list them.
     - minor
     - The own clock check reads the tree after the stage (top's registers
       580.1 ps). The summary is not changed in this release.
     - ``make check-clock``; the routed stage's log

Release 2.1
-----------

Release 2.1 makes one set of tile port budgets hold in every position. Its
plan was reviewed before it was filed (rows 42 to 44), against the project
at 713fb7b. The structure check and ``out_valid``'s own figure were then
read against the plan and the interface specification by a reviewer who
had no part in them (rows 45 to 50).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 42
     - A structure check that admits only buffers and inverters ahead of a
       boundary register's D flags every register with a synchronous
       reset (``grants_near``, ``credit_near``, ``written_near``,
       ``buf_near``, ``clear_near``, ``busy_near``, 64 pins), because the
       kit has no flop with a synchronous reset. A new stage without
       reset would keep a stale entry through a two-cycle core reset,
       since the merge leaves reset one edge before the tiles, and
       overrun the four-entry queue.
     - serious
     - The check admits a register whose only gate ahead of D is its own
       unit's reset, and names that reset. No stage was added.
     - ``make check-tile-structure`` and its bad input;
       runs/tile-structure-1.rst
   * - 43
     - A register stage on ``out_valid`` lengthens the merge queue's
       credit loop from 5 to 6 cycles with 4 credits, so a vector whose
       rows all fall in one tile drains at 0.67 entries a cycle instead
       of 0.8. The workload case, whose rows spread over all eight tiles,
       would not show it.
     - serious
     - ``out_valid`` takes an output figure of its own in the tile's
       constraints, derived in the plan, and the tile signs off against
       it. No stage is added.
     - the tile's sign-off; ``make check-tile-budgets``
   * - 44
     - 352 stage registers clocked every cycle would cost about 0.3 mW
       (0.69 fJ at a clock pin at SS and 900 MHz) against the 0.39 mW
       between release 2.0's 513.66 mW and the 514.05 mW bound. An
       estimate, not read from a power report.
     - serious
     - As row 43, no stage.
     - the engine's sign-off power against 514.05 mW
   * - 45
     - The commit that first gave ``out_valid`` its figure (99b7183 as
       first written) also carried the engine flow of tile-budgets-2 back
       into the tree, unnamed in its message, with the insertion miss and
       the untraced scan mismatch that took that flow out.
     - serious
     - The commit was written again with the constraints, the plan and
       the sign-off entry alone. The flow changes of this release land in
       commits of their own with their runs.
     - ``git show 99b7183``
   * - 46
     - The first figure, 340 ps, counted one gate of enable logic and a
       gate clock 65 ps ahead of the tiles' mean. The netlist has two AND
       levels ahead of the entry gates' enables and a three-stage adder
       into the queue's count, and the release layout clocks the entry
       gates 73 to 112 ps ahead, with setups of 65 to 86 ps. The top's
       side of ``out_valid`` reads 279 to 406 ps on the release layout.
     - serious
     - The figure is derived again from those parts, 420 ps, and the
       tile keeps 651 ps of the period for its side, of which it uses
       about 185 ps. The layout flow places the queue beside its pins.
     - the tile's sign-off; ``make check-tile-budgets`` on the release
       build
   * - 47
     - The budget check judged every pin against 250 ps fixed in its
       script, so nothing at the top judged ``out_valid`` against its own
       figure.
     - major
     - The check reads every port's figures per mode from the
       constraints that the tile's sign-off wrote, and judges the -min
       figures at FF and the scan ports in shift as well.
     - ``make check-tile-budgets`` and its bad inputs
   * - 48
     - The structure check admits ``out_valid`` whatever it loads: a
       register on ``pclk`` added on ``u_tile_5/out_valid`` still passes.
     - major
     - ``out_valid`` is admitted only with its stated loads: its own
       queue's entry gate enables, write pointer and count, on the core
       clock.
     - ``make check-tile-structure-bad``
   * - 49
     - The structure check passes a latch in place of a facing register,
       a facing register on ``pclk``, and a unit reset moved one stage
       earlier than the tiles' reset, which row 42 needs in order.
     - minor
     - The check takes edge-triggered registers on the core clock alone,
       and checks each unit reset's stage.
     - ``make check-tile-structure-bad``
   * - 50
     - The integration note, the tile's constraint comments and the
       flow's settings still say that every tile port faces a spine
       register and give 250 ps for ``out_valid``.
     - minor
     - Each is brought up to the new figure in this release.
     - the integration note's budget table

Release 2.2
-----------

Release 2.2 derives the tile's port budgets again from a boundary rule that
the engine's flow enforces. Its plan was reviewed before it was filed
(rows 51 to 55). The new set was then read against the plan, the interface
specification and the tile's constraints, and recomputed, by a reviewer
who had no part in it (rows 56 to 61).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 51
     - A placement rule bounded by the tree's column boundaries allows at
       most 169 to 184 um of wire, about 258 ps with 5%, the 250 ps
       premise that six layouts missed. Left to a delay per um measured
       on the layout, the figure can be fitted: ``ld_data[434]`` at
       592.3 ps over 184 um is 2.67 ps per um, which only a weak driver
       gives.
     - serious
     - The rule is stated electrically as well as by distance: reach,
       driver, repeater cell and count, layers and the routed detour. The
       rate is that repeater's on a straight wire at SS. The flow reports
       the boundary nets outside the rule at every stage.
     - ``make derive-budgets``; the flow's boundary reports;
       ``make check-tile-budgets``; runs/budget-derivation-1.rst
   * - 52
     - The tile's side of an output taken from its path and from a timing
       read that counted from the ideal edge differ by about 200 ps, close
       to the tile's clock insertion, so a split built on one fails the
       other.
     - serious
     - The tile's side is read from the tile's own sign-off netlist and
       extraction against the reference edge that the check uses, after
       the clock slew work that changes the tile's tree.
     - ``make derive-budgets`` on the release build; the tile's sign-off
   * - 53
     - The planned top side (clock to output, wire and setup) leaves out
       what the check counts there: the tile's pin buffer, the unit reset
       gate ahead of D on 64 output pins, and the facing register's clock
       offset. ``out_valid`` derived with a register's setup misses the
       gate's setup, its early clock and the enable logic.
     - serious
     - Each figure is built the way the check measures it, with a stated
       clock offset tolerance. ``out_valid`` and the count take their own
       paths.
     - runs/budget-derivation-1.rst; ``make check-tile-budgets``
   * - 54
     - Budget plus tile side within 1,071 ps leaves out the clock spread
       at the tile's reference that the engine does not share with the
       tile's sharp-edge sign-off, so boundary paths at the split's limit
       would set the engine's worst path.
     - serious
     - The closure subtracts that spread, U = 10 ps, and a margin on each
       side. The engine's margins are held no lower than release 2.1's,
       with each worst path's cause named.
     - runs/budget-derivation-1.rst; the engine's sign-off and
       ``make check-flat-timing``
   * - 55
     - Hold cells and power had 48 cells and 0.16 mW left under release
       2.1's bounds, and each budget step can spend both.
     - serious
     - Each step's hold cells and power are measured before it lands,
       within 1,500 hold cells with their area below release 1.1's, and
       514.6 mW.
     - ``make report-hold-engine``; the engine's sign-off power;
       runs/budget-closure-1.rst
   * - 56
     - The output figure assumed a BUFx4 pin buffer at the pin. In release
       2.1's tile 46 of 52 signal outputs leave through a BUFx2 or BUFx3
       standing up to 81.7 um from the pin, and the check puts that buffer
       and its wire on the top's side: at 300 um ``stat_grants[1]`` would
       read 748.4 ps and an ``out_sum`` bit 749.6 ps against 730 ps.
     - serious
     - The tile's flow gives every signal output a BUFx4 or stronger
       within 10 um of its pin, and a check fails any weaker or farther
       buffer.
     - ``make check-pin-buffers`` and its bad input
   * - 57
     - The closure took U = 10 ps for every position, but a facing
       register in the other half of the die shares only the trunk with
       its tile: ``u_tile_0/stat_grants[1]`` into a register on
       ``clk_face_2`` spreads 41.8 ps at SS against 21.9 ps of credit,
       about 20 ps, and about 14 ps at FF, which an input that meets its
       0 ps minimum exactly would miss in flat hold.
     - major
     - Every facing register stands in its tile's half of the die, where U
       is at most 9 ps.
     - the flow's boundary reports; ``make check-flat-timing``
   * - 58
     - The rule bounded the repeater spacing only from above and said
       nothing of other cells, so a net with a BUFx4 every 20 um, or with
       hold cells, meets its words and takes about 1,035 ps over 300 um.
       Eleven boundary nets of the release 2.1 engine carry delay cells.
     - major
     - The rule bounds the count: one repeater for every 50 um of
       Manhattan distance, rounded up, less one, and no cell but the
       driver, the repeaters and a unit reset gate. The flow's report
       judges every net against it.
     - the flow's boundary reports
   * - 59
     - A clock offset tolerance of 20 ps is below what the plan's own tree
       gives: a gated facing branch reached 31.2 ps after tile 4's
       reference on the release 2.1 layout.
     - minor
     - The tolerance is 35 ps.
     - ``make check-tile-budgets``
   * - 60
     - The input figure counted the tile's input pin buffer, which the
       check does not measure, since it reads the arrival at that buffer.
     - minor
     - The input figure takes the tile's wire up to that buffer instead.
     - runs/budget-derivation-1.rst
   * - 61
     - The plan said that ``make derive-budgets`` prints every figure, but
       U, the clock offset and the parts of ``out_valid`` are not in its
       output, and the tile's constraints said that only ``scan_out`` has
       a path in func, while the chain hops into ``scan_in`` are timed
       there too.
     - minor
     - The plan names what the target prints and where the other parts
       come from, and the comment is corrected.
     - the plan, Timing budgets

Release 2.3
-----------

Release 2.3 lets engines abut at their north and south edges, has the
engine's flow hold the tile boundary rule through routing, and hands over
the streaming ports in a timing view that is checked against the layout.
Its plan was reviewed before it was filed (rows 62 to 70). The changes were
then read against the plan, the interface specification and the integration
note by a reviewer who had no part in them, with the figures recomputed
from the flow's scripts, the rule deck and the extraction rules (rows 71 to
74). The delays in row 71 are estimates and were not timed on a layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 62
     - ``clk_core`` starts at ``u_pll/clk_out``, and the model writer makes
       check and clock-to-output arcs only against clocks whose source is a
       port of the model. No func model can carry the streaming arcs or
       relate them to ``clk_core_out``, which clocks no register, and
       relating them to ``ref_clk`` ties them to the bypass and the 10 ns
       reference. Leaving the item pending as a fault of the sign-off
       command would misname a limit of the timer.
     - serious
     - In func the streaming ports are handed over as an interface view
       that a timer reads: the netlist from each streaming port to its
       register and back, the clock path from the PLL output with its cell,
       sign-off's extraction of those nets and the func constraints. Shift
       keeps a timing model. A miss after three attempts stays pending with
       its figure.
     - ``make check-models`` and its bad input; ``make handoff``, which
       reads every view back; views-1
   * - 63
     - The model writer sets the session's derates aside, so a tile arc at
       ``ld_valid`` lacks 5% of its 245.5 ps tile side and of the 190.7 ps
       reference clock, about 20 ps, more than the engine's setup margin.
       The tile's views came from the router's extraction, 16 ps off
       sign-off's at one clock arrival (engine-margins-1). A view compared
       with the session that wrote it shows only what the writer dropped,
       and port delays taken from the mean arrival on one side and from
       ``clk_core_out`` on the other differ by 68.1 ps on inputs and 43.1 ps
       on outputs.
     - serious
     - Views are written from sign-off's extraction, and the model's
       session puts the derates back. Both sides take the same port delays
       on the same extraction, in func and shift at SS and FF. The
       tolerance is derived from what the views still leave out and stays
       below the smallest flat port slack, and the record states how far
       the engine's sign-off read the tile's ports optimistically.
     - ``make check-models`` and its bad input; ``make check-flat-timing``;
       views-1
   * - 64
     - Half of a layer's minimum spacing is not the deck's figure for a
       shape that ends at an edge. Straps end in line ends (M5.S.2 and
       M7.S.2, 40 nm, against minimums of 24 and 32 nm), so two engines' M5
       straps 12 nm from each edge fail. The 2 um M9 straps need 1,000 nm
       beside a long edge (M8.S.8, M9.S.8), so 45 nm between south edges
       leaves about 240 strap ends in violation, and V7 arrays 9 nm inside
       need 22.5 nm.
     - serious
     - Each clearance is read from the deck by the name of the rule for the
       shape that ends at the edge: 20 nm for line ends on M5 to M7, 22.5
       nm for V7. M8 and M9 straps either end on the edge where the same
       strap on the same net continues into the neighbour, or stand 500 nm
       inside.
     - ``make check-outline`` and its bad inputs; edges-1
   * - 65
     - The routed stage judged the boundary rule inside the routing recipe,
       so a stop on one net outside the rule ended ``make signoff`` before
       GDS and sign-off, and a release with one segment over its bound after
       three attempts could not be built from a clean checkout.
     - major
     - The stage reports the rule and keeps its database, and a check of
       its own in ``make checks`` judges the rule on the final layout.
     - ``make check-boundary-rule`` and its bad input; boundary-nets-1
   * - 66
     - With the views and their check done first, the edge change (both
       grids) and the boundary change (the engine's routing) rebuild both
       levels, sign the tile off again and rewrite its views, so the
       comparison is done twice.
     - major
     - The changes land in order: edges, the boundary rule, then the views
       and their check on the release build.
     - the release build record, release-7
   * - 67
     - Abutment at any edge fails at the west and east edges, where 528
       signal pins stand and a neighbour's abstract would close M1 to M7
       over them, and at the tile's south edge, where the accumulator banks
       stand flush with the register file's M4 supply pin at y = 0 to 0.096
       um. The GDS holds the memories as empty cells, so a check of the GDS
       alone passes.
     - major
     - Engines abut at their north and south edges alone. The check reads
       the memories' abstracts at their placements, and a memory that
       reaches an abutting edge stands one M4 pitch (48 nm) off it, which
       keeps its pins on track.
     - ``make check-outline`` with a bank moved flush as a bad input;
       edges-1
   * - 68
     - A boundary change that restates a bound of the rule and moves the
       tile's figures breaks the aim that the tile's port budgets stay as
       they are, since a new figure changes the tile's constraints, its
       sign-off and its views.
     - major
     - A restated bound stands only if its derivation keeps the top's side
       at or under 720.9, 724.4 and 731.3 ps.
     - ``make derive-budgets``; ``make check-tile-budgets``;
       boundary-nets-1
   * - 69
     - A bad input that moves one strap onto the edge passes when the strap
       is on M8, M9 or the tile's M6, which are supply pins and exempt.
     - minor
     - The bad inputs move an engine M7 strap and a tile M5 strap onto the
       south edge, and a memory flush with it.
     - ``make check-outline-bad``
   * - 70
     - One model per corner puts shift arcs on ``ref_clk``, which in func
       is the 10 ns reference.
     - minor
     - One view per mode and corner, each named in the integration note.
     - ``make handoff``; views-1
   * - 71
     - The rule now lets each chain net carry up to 2 um per pin below M4
       inside its 65 um, and the plan (Timing budgets) says that the
       derivation counts this local wire at each end. It does not. The
       derivation's stage runs the whole 65 um on M4, and its 2 um of M2
       lie only between the facing register and its driver and behind the
       tile's input pin buffer, neither of them a chain net. A stage of
       61 um on M4 with 2 um of M2 at each pin meets the rule. At the
       driver's end the M2 adds (46.2 - 20.3) x 2 = 52 ohm ahead of about
       17 fF (63 um at 0.263 fF per um and the repeater's input), about
       0.9 ps by Elmore, and about 0.05 ps at the far end, so about 1 ps a
       stage. Six stages take the input's top side from 720.9 to about
       727 ps and the output's from 724.4 to about 730 ps, and four take
       ``out_valid`` from 731.3 to about 735 ps. M1, at 70.4 ohm per um,
       doubles this. These are estimates, not timed.
     - major
     - Time the rule's stage in the derivation with 2 um of the worst layer
       below M4 at both pins inside the 65 um. If the top's side then
       exceeds 720.9, 724.4 or 731.3 ps, bound the low wire per pin (or
       count it against the segment's length at the M1 rate) until the
       figures hold, and state the bound in the plan.
     - ``make derive-budgets`` with the low wire at every pin of every
       stage; ``make check-boundary-rule``
   * - 72
     - The integration note does not describe the views that release 2.3
       hands over. Views still gives one timing model per corner, with the
       tile's from the router's extraction, where the tile's views now come
       from sign-off's extraction and the engine has a model per mode and
       corner (``spmspv_engine_func_SS.lib`` to
       ``spmspv_engine_shift_FF.lib``). Port budgets (Engine) tells the die
       to time the streaming ports from the table or flat, and names
       neither the interface view (``spmspv_engine_interface.v``, its
       SPEF per corner and ``_func.sdc``) nor how to read it. What was
       checked says that the engine's models were not checked against its
       layout and that the flow does not hold the rule's layers, both
       untrue on this branch, and does not say that TT was handed over
       without a comparison. A die that follows the note looks for
       ``spmspv_engine_SS.lib``, which no longer exists.
     - major
     - Bring Views, Port budgets (Engine) and What was checked up to the
       change: every view per mode and corner by file name, the interface
       view and the session that reads it (cell derate of 5% on the model
       cells, as the model check applies), the extraction that the tile's
       views come from, the model check and its 4 ps, and TT as unchecked.
     - ``make handoff``, with the manifest's file names held against the
       note's Views table (no such check exists yet)
   * - 73
     - The tile's views fall back without a message to the router's
       extraction wherever sign-off left no SPEF. A tile sign-off that stops
       before its extraction, for example on a time-out, leaves its folder
       empty, since a run empties it, and ``make signoff`` then builds and
       signs off the engine on views whose clock-to-output arcs are up to
       10.6 ps longer, the case in which the engine read hold at the tile's
       outputs up to 8.9 ps optimistically. The overall run still fails on
       the tile, but the engine's figures of that run do not say what they
       rest on.
     - minor
     - Once the tile has a routed layout, the view rules fail when a
       corner's sign-off SPEF is missing or older than the tile's final
       database, instead of falling back.
     - a bad input: ``make views-tile`` with an empty sign-off folder must
       fail
   * - 74
     - The second route of the chain nets left over 65 um (the routed
       stage's second pass) is bounded by the larger of 1.2 times the pins'
       Manhattan size and that size plus 5 um, which exceeds the rule's
       65 um once the pins are over 54.2 um apart. A net whose pins stand
       58 um apart and which the first route left at 66 um is routed again
       under 69.6 um and can stay outside the rule. The plan (Timing
       budgets) does not mention this pass and still gives 8 chain nets
       outside the rule, which the pass took to 1 on layout c of
       boundary-nets-1.
     - minor
     - Bound the second route at the smaller of that figure and 65 um, and
       state the pass and the release build's count in the plan.
     - ``make check-boundary-rule`` on the release build

Release 2.4
-----------

Release 2.4 mends three faults of the spine's reset and status crossings
that were found after release 2.3 was laid out (rows 75 to 78). The mended
RTL was then worked through, edge by edge and in a zero-delay simulation,
by a reviewer who had no part in it (rows 79 and 80). Row 81 and the
matrix stores of row 79 were found after the release was built, as
statements of the interface specification that did not hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 75
     - ``rst_n`` falls 150 ps after a ``clk_core`` edge and rises 150 ps
       before the next, at a divider of 9 (any pulse between two edges at a
       divider of 1). The reset synchronizer releases at the second edge,
       one edge before the units behind the ports see their reset, so
       ``res_valid`` or ``vec_ready`` rises again with the units' state
       from before the reset, and a result or vector beat is transferred at
       the third edge with no ``START``.
     - serious
     - Each data port has a gate of two registers, cleared at once by the
       core reset, that opens only after the unit's own reset register has
       been low and is high again.
     - bench case ``core_reset_pulse`` (pulses between two edges at dividers
       of 9 and 1, with traffic waiting), which fails on the RTL before the
       mend; faults ``core_reset_ports_reopen`` and ``core_reset_ports_open``
   * - 76
     - ``rst_n`` (or lost lock, or the divider hold) falls inside the setup
       window of the edge where a load header is taken. The handshake
       (``take``) used the gated ``mat_ready``, so ``beat_valid`` and
       ``beat_header`` could resolve apart, and the beat register's contents
       could leave as data words outside any open packet before the unit's
       reset. The vector broadcast and the merge had the same structure.
     - serious
     - The handshakes follow ``ready_reg`` and ``res_valid_reg`` alone, so
       the assertion reaches only the pins, through the gates, and the reset
       registers.
     - ``make check-reset-reach`` on the synthesized engine (182 loads
       outside the rule before the mend, none after); no zero-delay bench
       can show it
   * - 77
     - ``SWAP_PENDING`` and ``ACTIVE_BUFFER`` change at one ``clk_core`` edge
       and cross to ``pclk`` in separate synchronizers, each bounded alone
       by 1,111 ps. A ``pclk`` edge between their arrivals gives one STATUS
       read with the swap complete and the old buffer.
     - major
     - The load demux sends a status copy that rises with the pending swap
       and falls two core cycles after the buffer changes, so the
       one-period bound on each path keeps the pair in order.
     - ``make check-status-order`` (a simulation with either crossing path
       delayed by up to 1,111 ps at 400 ``pclk`` phases, which fails on the
       load demux before the mend, and also judges the copy's lead on the
       acknowledge); the bench's swap reads
   * - 78
     - The snapshot copies' crossing reason and the SDC comment said that
       the copies are held until the next snapshot, but a core reset
       rewrites them to zero at an edge unrelated to ``pclk``.
     - minor
     - The reason, the comment and the register map say that a counter
       read that meets a core reset's assertion is unpredictable.
     - text only
   * - 79
     - Test mode, where the reset synchronizers are bypassed: an ``rst_n``
       pulse over exactly one ``clk_core`` edge resets the spine units at
       that edge and the tiles' registers one edge later, so a stale
       ``ld_written`` counts one load word too many (513 of 512) and a
       ``START`` in flight sees the tiles' stale ``clear_done`` and opens
       the ports before they are clear. A pulse with no edge clears the
       port gates, which then wait for a unit reset that never comes,
       while the load demux's handshake behind the closed gate runs on
       with its ready register from before the pulse: a load header
       waiting at the matrix port is taken at each edge and written into
       the inactive matrix store, which the next reset over two edges makes
       active. The first is older than this release.
     - serious (test mode only)
     - The interface specification requires a core reset in test mode to
       hold two rising edges of ``clk_core``, as the tester's patterns do,
       and promises for a shorter pulse only that the data ports stay low
       until ``START`` acts, which the port gates keep; the core's state,
       the matrix stores included, is unpredictable until a reset over two
       edges. In func mode the synchronizer stretches every reset over two
       edges. No RTL change.
     - bench case ``core_reset_pulse``: test mode pulses over exactly two
       edges, and over exactly one edge, after which only the ports are
       judged (low until ``START`` acts) and a reset over two edges follows
       before any data check
   * - 80
     - ``spine_rst_n`` is a plain register that samples the asynchronous
       assertion of the synchronized core reset and feeds 13 reset
       registers across the spine. Its resolution time is one core period
       less its wire, which is not derived.
     - minor
     - It is the reset pipeline's stage that the plan names, and the
       crossing entry lists it as a destination of the assertion. A late
       resolution only makes the units enter reset one edge apart, since
       every release is synchronous. No change.
     - crossings in sign-off (listed, not verified)
   * - 81
     - Test mode, where the APB reset synchronizer is bypassed: a
       ``presetn`` pulse with no ``pclk`` edge inside never resets the APB
       registers, and a pulse over one edge lets ``apb_pready`` rise at the
       first edge after the release, the edge at which the registers take
       their reset, so a write that completes there is lost. ``apb_pready``
       is gated by ``presetn`` itself, while the registers reset from the
       register behind it, one ``pclk`` edge later.
     - minor (test mode only)
     - The interface specification requires ``presetn`` in test mode to be
       held low over two rising edges of ``pclk`` and states what a
       shorter pulse may do. In func mode the synchronizer stretches every
       pulse over two edges. No RTL change.
     - none (text only)
