Interface
=========

Iquique-SpMSpV multiplies a resident sparse matrix tile of 256 columns by
8,192 rows by a stream of sparse vectors. The matrix is held in compressed
sparse column form, split by rows over eight tiles. Tile ``p`` owns the
global rows ``r`` with ``r mod 8 = p`` and calls ``r div 8`` its local row.
Every data port is a valid/ready pair on ``clk_core``, and a transfer happens
at a rising edge of ``clk_core`` where both are high. The register port is
APB on ``pclk``.

Engine ports
------------

=================  =====  =====  ========  ============================================
port               dir    bits   clock     use
=================  =====  =====  ========  ============================================
``ref_clk``        in     1                100 MHz PLL reference, scan clock in shift
``pclk``           in     1                100 MHz APB clock
``rst_n``          in     1      async     core reset, active low
``presetn``        in     1      async     APB reset, active low
``clk_core_out``   out    1                ``clk_core`` for the memory fabric
``mat_valid``      in     1      clk_core  matrix load beat valid
``mat_ready``      out    1      clk_core  matrix load beat taken
``mat_data``       in     256    clk_core  matrix load beat
``vec_valid``      in     1      clk_core  vector beat valid
``vec_ready``      out    1      clk_core  vector beat taken
``vec_data``       in     32     clk_core  vector beat
``res_valid``      out    1      clk_core  result beat valid
``res_ready``      in     1      clk_core  result beat taken
``res_data``       out    128    clk_core  result beat
``apb_psel``       in     1      pclk      APB select
``apb_penable``    in     1      pclk      APB enable
``apb_pwrite``     in     1      pclk      APB write
``apb_paddr``      in     12     pclk      APB byte address
``apb_pwdata``     in     32     pclk      APB write data
``apb_prdata``     out    32     pclk      APB read data
``apb_pready``     out    1      pclk      APB ready
``apb_pslverr``    out    1      pclk      APB error
``test_mode``      in     1      static    scan test mode
``scan_en``        in     1      clk_scan  scan shift enable
``scan_in``        in     9      clk_scan  scan chain inputs
``scan_out``       out    9      clk_scan  scan chain outputs
=================  =====  =====  ========  ============================================

The port delays count from the mean clock arrival at the port registers, and
``clk_core_out`` leaves the east edge from the root of the same branch of the
clock tree, so the memory fabric launches and samples on that pin. Each port
register's own arrival may lie up to 55.6 ps from that mean (5% of the
1,111 ps period, the port skew that sign-off allows), and ``clk_core_out`` is
held to the same window: it is delayed onto the mean at the slow corner, so
a budget taken from ``clk_core_out`` differs from one taken from the mean by
no more than the window at any corner.

``mat_ready``, ``vec_ready`` and ``res_valid`` come from registers next to
the port. Each is forced low from the assertion of a core reset until the
unit behind it has been reset. ``apb_pready`` is forced low while
``presetn`` is low. A sender holds valid high and its data steady until the
transfer, and the engine does the same with ``res_valid``, which only a
core reset drops earlier. The data ports do not use ``pclk``, which may stop
while they run.

Vector beat
-----------

=========  ========  ==================================================
bits       field     meaning
=========  ========  ==================================================
31         last      last beat of the vector
30         empty     the beat carries no nonzero
29:24      reserved  ignored
23:16      column    matrix column, 0 to 255
15:0       value     BF16 vector value
=========  ========  ==================================================

A vector is a sequence of beats that ends with a beat whose ``last`` bit is
set. A beat with ``empty`` set contributes no product, so an empty vector is
one beat with ``last`` and ``empty`` set. A column may appear more than once
in a vector, and each appearance contributes its products. A value of zero
still contributes products, which are zeros.

Matrix stores
-------------

Each tile holds two nonzero stores and two pointer stores. One of each pair
is active and serves the vectors, and the other is loaded. After a core
reset, buffer 0 of every tile is active.

A pointer store has 256 entries of 32 bits, one for each column.

=========  ===========  ================================================
bits       field        meaning
=========  ===========  ================================================
31:17      reserved     written as zero, ignored
16:8       word count   number of nonzero words of the column, 0 to 256
7:0        start word   address of the column's first nonzero word
=========  ===========  ================================================

A nonzero store has 256 words of 128 bits. Slot ``s`` (0 to 3) of a word
lies in bits ``32s+31`` to ``32s``.

=========  ===========  ================================================
bits       field        meaning
=========  ===========  ================================================
31         valid        the slot holds a nonzero
30:26      reserved     written as zero, ignored
25:16      local row    row within the tile, 0 to 1,023
15:0       value        BF16 matrix value
=========  ===========  ================================================

A column occupies ``word count`` consecutive words from ``start word``, with
addresses taken modulo 256. Columns start on a word boundary, and unused
slots are invalid. A column with a word count of 0 has no nonzeros. A row
may appear more than once in a column, and each slot contributes a product.

Matrix load
-----------

A load packet is a header beat followed by its data beats. It writes words
into the inactive store of one tile.

Header beat:

=========  ===========  ================================================
bits       field        meaning
=========  ===========  ================================================
2:0        tile         target tile
3          reserved     ignored
4          memory       0 nonzero store, 1 pointer store
7:5        reserved     ignored
15:8       start        address of the first word
24:16      count        number of words, 0 to 256
255:25     reserved     ignored
=========  ===========  ================================================

A data beat carries two nonzero words (word ``2k`` in bits 127:0, word
``2k+1`` in bits 255:128) or eight pointer entries (entry ``i`` in bits
``32i+31`` to ``32i``). A packet has ``ceil(count / 2)`` or
``ceil(count / 8)`` data beats, and the unused part of its last beat is
ignored. Word ``j`` of the packet is written at ``(start + j) mod 256``. A
header with a count of 0 has no data beats and writes nothing, and a count
above 256 is taken as 256.

Words are written one per cycle, so the port takes a nonzero data beat at
most every second cycle and a pointer data beat at most every eighth. Words
of one packet, and of successive packets, are written in order, so a later
write to an address wins. A load never changes the store that vectors read.

Buffer swap
-----------

Software requests a swap with ``CTRL.SWAP``. From then on, the port takes no
new header beat, while the beats of an open packet are still taken. Once
the open packet is complete and every word that was taken has been written
in its tile, a swap marker is put into the vector stream at the next vector
boundary, or at once when no vector is open. A vector is open from the
transfer of its first beat to the transfer of its beat with ``last``.
Vectors are taken as usual until the marker goes in, and ``vec_ready``
stays low from the boundary where it goes in until it has left. Each tile exchanges its active and inactive stores when its
own processing reaches the marker, so every vector that was taken before the
marker uses the old stores in every tile, and every later vector uses the
new ones. When all eight tiles have exchanged, ``STATUS.ACTIVE_BUFFER``
changes, ``STATUS.SWAP_PENDING`` falls and headers are taken again.

Result beat
-----------

A result beat holds two entries, entry 0 in bits 63:0 and entry 1 in bits
127:64.

=========  ===========  ================================================
bits       field        meaning
=========  ===========  ================================================
63         valid        the entry holds a result
62         last         the last entry of the vector
61:45      reserved     zero
44:32      row          global row, 0 to 8,191
31:0       sum          FP32 sum of the row's products
=========  ===========  ================================================

For each vector the engine reports every row whose sum is neither +0 nor -0,
once, in strictly ascending row order, entry 0 ahead of entry 1 and beat by
beat. Infinite and NaN sums are reported. ``last`` is set on the vector's
final valid entry. Every beat of a vector but its last holds two valid
entries. A beat never holds entries of two vectors, so a vector
with an odd number of results ends with a beat whose entry 1 is zero, and a
vector with no results gives one beat with entry 0 holding only ``last``.
Results leave in the order of the vectors.

Arithmetic
----------

Values are BF16 (the upper 16 bits of FP32) and sums are FP32. The rules
below apply to the product and to every addition.

- Subnormal inputs are taken as zero of the same sign.
- A result whose magnitude is below 2^-126 becomes zero with the sign of the
  exact result.
- A result whose magnitude reaches 2^128 after rounding becomes infinity of
  its sign.
- Additions round to nearest, ties to even. A product of two BF16 values is
  exact in FP32, so it is never rounded.
- Every NaN result, including infinity times zero and the sum of opposite
  infinities, is the quiet NaN 0x7FC00000. A NaN input gives that NaN.
- An exact zero sum of nonzero terms is +0. The sum of two zeros of the same
  sign keeps that sign.

Each row's sum starts at +0 for every vector, and each product is added to
it once. The order in which one row's products are added is free. It
depends on bank conflicts and arbitration, so results are bit-exact against
any order only where every partial sum is exact.

Bank grants
-----------

Each tile accumulates in four banks, and local row ``r`` belongs to bank
``r mod 4``. A bank takes at most one product a cycle, and a granted product
is written to the bank four cycles after its grant. A product is eligible
once every product of its row granted before it has been written, from the
cycle after that write, so grants to one row are at least five cycles
apart. Except
while the tile drains its banks at the end of a vector, the bank grants a
product in every cycle in which some lane holds an eligible one for it. A lane whose product stays eligible is granted within ``LANES``
cycles (four), however many lanes compete, and the order among the lanes is
otherwise free.

Register map
------------

Registers are 32 bits at word-aligned byte addresses. Reads of reserved bits
return 0. Addresses not in the table, and every address whose bits 1 and 0
are not both 0, are outside the map.

=========  ===============  ======  =============  ===========================================
address    name             access  reset          contents
=========  ===============  ======  =============  ===========================================
0x000      ID               RO      0x53504D56     identification
0x004      CTRL             WO      0              commands, read as 0
0x008      STATUS           RO      see below      state
0x00C      PLL_DIV          RW      9              bits 5:0, PLL feedback divider
0x010      VECTORS          RO      0              vectors taken (beats with ``last``)
0x014      NONZEROS         RO      0              beats taken without ``empty``
0x018      RESULTS          RO      0              valid result entries sent
0x01C      LOAD_WORDS       RO      0              words written by loads
0x040+4t   TILE_PRODUCTS    RO      0              products accumulated in tile ``t``
0x060+4t   TILE_CYCLES      RO      0              busy cycles of tile ``t``
=========  ===============  ======  =============  ===========================================

A write sets only the bits that its register defines, bits 3 to 0 of
``CTRL`` and bits 5 to 0 of ``PLL_DIV``; the other bits of ``apb_pwdata``
are ignored. Release 1.1 added ``CTRL.CLEAR_EXCEPTION`` and
``STATUS.SUM_EXCEPTION``. In release 1.0, CTRL bit 3 is ignored and STATUS
bit 7 reads 0.

CTRL bits, each a command when written as 1:

=====  ===============  ===================================================
bit    name             command
=====  ===============  ===================================================
0      START            open the data ports after a core reset
1      SWAP             request a buffer swap
2      SNAPSHOT         copy every counter into the readable registers
3      CLEAR_EXCEPTION  clear ``STATUS.SUM_EXCEPTION``
=====  ===============  ===================================================

STATUS bits:

=====  ===============  ================================================
bit    name             meaning
=====  ===============  ================================================
0      PLL_LOCK         PLL lock, synchronized to ``pclk``
1      PLL_BUSY         a divider change is in progress
2      CMD_BUSY         a command is on its way to the core
3      CORE_RESET       the core is in reset
4      RUNNING          the data ports are open
5      SWAP_PENDING     a swap has acted and is not complete
6      ACTIVE_BUFFER    the buffer that vectors use
7      SUM_EXCEPTION    a result with an infinite or NaN sum was sent
=====  ===============  ================================================

Commands cross to ``clk_core`` by a request and acknowledge handshake, and
``CMD_BUSY`` is high until the core has acted. Several command bits in one
write act together. A CTRL write while ``CMD_BUSY`` is high is refused with
``apb_pslverr`` and has no effect. A command that reaches the core while it
is in reset is dropped. A ``SWAP`` that acts before an earlier swap is
complete has no further effect. ``SWAP_PENDING`` rises when ``SWAP`` acts in the core, so
it is read in a STATUS read that shows ``CMD_BUSY`` low. It falls two
``clk_core`` cycles after ``ACTIVE_BUFFER`` changes, so a STATUS read that
shows it low shows the new ``ACTIVE_BUFFER``.

``SUM_EXCEPTION`` tells software after a batch whether any result that it
received was infinite or NaN. The core sets it at a ``clk_core`` edge where
``res_valid`` and ``res_ready`` are high and the beat holds an entry whose
valid bit is set and whose sum has an exponent of all ones (bits 30 to 23 of
the entry). Entries without the valid bit are ignored. The bit stays set
until ``CLEAR_EXCEPTION`` acts or a core reset clears it. The transfer is
registered twice on its way from the result port, so the bit is set in the
core two ``clk_core`` cycles after the transfer, and STATUS shows it in
every read whose setup phase starts three ``pclk`` cycles or more after the
transfer.

A command acts at one ``clk_core`` edge, the third, fourth or fifth after
the ``pclk`` edge that completes its CTRL write (the third when the request
meets no wire delay and no late synchronizer). When ``CLEAR_EXCEPTION`` acts
at the edge where the bit would be set, the bit is set, so a clear that acts
at edge ``n`` leaves the bit set for an exception sent at edge ``n - 2`` or
later. Counted from the write, an exception sent at or before the last
``clk_core`` edge before the write completes is cleared, one sent at the
third edge after it or later leaves the bit set, and for the first and
second edges after it the outcome is free. A read whose setup phase starts
earlier than these rules allow may return either value. A STATUS read that shows
``CMD_BUSY`` low after a clear also shows the cleared bit, unless a later
exception set it again.

A core reset clears ``SUM_EXCEPTION`` by the third ``clk_core`` edge after
it asserts, since the reset reaches the bit through the spine's reset
pipeline, and keeps it clear while it lasts. A STATUS read whose setup phase starts three ``pclk`` cycles or more after the
reset asserted returns it as 0 until a transfer after the reset sets it. These read rules
hold for a ``PLL_DIV`` of 2 or more. At a divider of 1 a read shows the bit
set four ``pclk`` cycles after the transfer and cleared five ``pclk``
cycles after the reset asserts. A reset from lost lock clears the bit on
``clk_core`` edges, so its read rule holds only while the PLL output keeps
running without lock. An
APB reset clears the bit's synchronizer and resets the core, so the bit
reads 0 once ``apb_pready`` is high again.

The counters count in ``clk_core`` and wrap at 2^32. Reads of the counter
registers return the values that the last ``SNAPSHOT`` copied, all from one
``clk_core`` edge. A counter read while ``CMD_BUSY`` is high after a
``SNAPSHOT`` returns an unpredictable value, and so does a counter read
that meets the assertion of a core reset. A tile's products are those granted to its banks, and
its busy cycles are counted for each vector from the cycle of its first
grant to the cycle of its last bank write, inclusive. The counters and the
copies are cleared by a core reset.

An APB transfer completes in its access phase with no wait state, except
after an APB reset. The release passes a synchronizer and the reset
register behind it, so ``apb_pready`` rises at the fourth rising edge of
``pclk`` after ``presetn`` rises (the second in test mode), and a transfer
completes at the fifth edge at the earliest (the third in test mode).
``apb_pslverr`` is set for an address outside the map, a write to a read-only
register, a refused CTRL write, and a PLL_DIV write of 0 or while
``PLL_BUSY`` is high, and such a transfer changes nothing.

Clocks and PLL
--------------

``clk_core`` is the PLL output, ``ref_clk`` times the divider, 900 MHz at the
reset value of 9. Writing PLL_DIV with a new value starts a divider change,
since the PLL needs static divider inputs. The core is put into reset first,
the divider follows one ``pclk`` cycle later, and the core stays in reset for
64 ``pclk`` cycles and then until lock is seen. ``PLL_BUSY`` is high
throughout. A write while ``PLL_BUSY`` is high is refused, whatever its
value. Otherwise a write of the value that is already set does nothing.

Resets
------

``rst_n`` resets the core. Its assertion acts at once and its release is
synchronized to ``clk_core``. The core is also in reset while the PLL
reports no lock and while a divider change holds it. While the core is in
reset, ``mat_ready``, ``vec_ready`` and ``res_valid`` are low, so no transfer
happens at any edge where the reset is asserted. A transfer completed at an
earlier edge counts. An open load packet, an open vector and any results not
yet sent are lost, as are the counters, a pending swap and the active buffer
choice. Of the last data beat taken before a core reset, the words not yet
written may be lost. The matrix stores keep their contents, and buffer 0 becomes active.
The APB registers keep their values.

After the core reset ends, each tile clears its accumulators, which takes
128 cycles. The data ports stay closed until software writes ``START``. The
core then opens them as soon as every tile is clear, and ``RUNNING`` rises.
This lets software bring the matrix and vector senders back to a packet and
vector boundary before any beat is taken. The first beat after ``RUNNING``
rises is taken as a header and as the first beat of a vector.

``presetn`` resets the APB domain. ``apb_pready`` is low while it is
asserted. The registers return to their reset values, which returns the
divider to 9. The divider sequence then runs as for a divider change, so an
APB reset puts the core into reset at the second ``pclk`` edge after
``presetn`` falls, and ``START`` is needed afterwards.

The registers see ``presetn`` through a synchronizer and one more register,
so they take the reset from the second ``pclk`` edge after it falls. A
transfer whose access phase ends on the first edge completes no handshake,
since ``apb_pready`` is already low, but is taken by the registers as if it
had completed. The register reset undoes it on the next edge, except for a
command written to ``CTRL``, which the core may carry out before the APB
reset resets the core too. Software that resets the APB domain in the middle
of a transfer must therefore treat that transfer's command as possibly
carried out.

Test mode
---------

With ``test_mode`` high, the PLL is bypassed and ``clk_core`` is ``ref_clk``,
the divider is held at 9, the core reset follows ``rst_n`` alone with its
synchronizers bypassed, the APB reset synchronizer is bypassed too, and
``scan_en`` opens every clock gate. The core registers then take a reset
only at rising edges of ``clk_core`` while ``rst_n`` is low, and the tiles
take it one edge after the spine, so ``rst_n`` must be held low over two
rising edges. After a shorter pulse the data ports still stay low from
the assertion at least until ``START`` acts, but the state of the core, the
matrix stores included, is unpredictable, and the ports may stay closed,
until a core reset that holds two edges. ``presetn`` must likewise be held
low over two rising edges of ``pclk``. After a shorter pulse the registers
may keep their values, and ``apb_pready`` may rise at the first edge after
the release. A ``PLL_DIV`` write is taken by the register and
``PLL_BUSY`` runs its sequence as in func mode, but the PLL keeps the
divider of 9 and the core is not reset, and neither is it by an APB reset.
Scan chain ``k`` (0 to 7) runs through tile ``k`` and part of the core
registers, and chain 8 holds the APB domain. Chains shift on the rising
edge of ``ref_clk`` (chains 0 to 7) and ``pclk`` (chain 8). Every scan
register passes its bit on inverted, so a chain with an even number of
registers returns at ``scan_out`` the pattern shifted into ``scan_in``, and
a chain with an odd number returns its complement. Each tile chain holds an even number, and
the layout flow reports the order and length of every chain.

Where requests meet
-------------------

===========================================  ==========================================================
case                                         outcome
===========================================  ==========================================================
products of one row in one vector            added one at a time, in a free order
products of one bank in one cycle            round-robin grant over the lanes, in a free order
a row updated on consecutive cycles          the second update waits for the first write
load words to one address                    written in packet order, the later wins
a load and the vectors                       loads write the inactive store only
a swap and an open packet                    the packet completes, and headers wait for the swap
a swap and the vectors                       between two vectors, the same two in every tile
two commands                                 one at a time, a second is refused while CMD_BUSY is high
a command and a core reset                   the command is acted on before the reset or dropped
a clear and a core reset                     ``SUM_EXCEPTION`` is 0 after the reset either way
a clear at edge n, an exception at n - 2     the exception wins and ``SUM_EXCEPTION`` stays set
a divider write and traffic                  the core is reset first, and traffic is lost
===========================================  ==========================================================

Tile boundary
-------------

Each tile ``spmspv_tile`` is a hardened partition. Every port is registered
inside the tile, and every tile input comes from a register in the spine.

=================  =====  =====  ====================================================
port               dir    bits   use
=================  =====  =====  ====================================================
``clk``            in     1      ``clk_core`` in func, ``clk_scan`` in shift
``rst_n``          in     1      synchronous core reset, active low
``test_mode``      in     1      scan test mode
``scan_en``        in     1      scan shift enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
``bc_valid``       in     1      vector broadcast beat
``bc_swap``        in     1      the beat is a swap marker
``bc_data``        in     32     vector beat in the port's format
``bc_credit``      out    1      one broadcast queue entry freed
``ld_valid``       in     1      load word for this tile
``ld_mem``         in     1      0 nonzero store, 1 pointer store
``ld_addr``        in     8      word address
``ld_data``        in     128    word, a pointer entry in bits 31:0
``ld_written``     out    1      one load word written
``out_valid``      out    1      result entry
``out_end``        out    1      end of the tile's results for a vector
``out_row``        out    10     local row
``out_sum``        out    32     FP32 sum
``out_credit``     in     1      one result queue entry freed in the merge
``clear_done``     out    1      accumulators cleared since the last reset
``buf_sel``        out    1      active buffer
``stat_busy``      out    1      between the first grant and the last bank write
``stat_grants``    out    3      products granted this cycle, 0 to 4
=================  =====  =====  ====================================================

The tile's broadcast queue holds 64 beats and the merge's queue for each tile
holds 4 entries, and each side starts with that many credits after reset.
An entry with ``out_end`` set carries no result.
