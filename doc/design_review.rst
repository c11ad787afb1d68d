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
