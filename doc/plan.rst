Trimline-RFC plan
=================

Trimline-RFC recompresses the reference frames of a video decoder. Deblocked
pixels are coded at a fixed 2:1 ratio on their way to memory, and motion
compensation reads them back through a tile buffer that decodes on the fly.
The engine is eight copies of one hardened lane, ``rfc_lane``, in a row over a
band of shared logic, ``rfc_top``. It is built in ASAP7 and runs at 1.0 GHz at
the SS corner (0.63 V, 100 C). The chip carries two engines, one for each decode
cluster.

Ports, registers and the rules where requests meet are in the interface note.

Block code
----------

A block is 4x2 samples of 8 bits (64 bits). It is coded into one 32-bit word.

=======  ====================================================================
bits     field
=======  ====================================================================
31:29    start plane ``p``, 0 to 7
28:21    plane ``p`` of the eight clipped samples, bit 21 from sample 0
20:16    index into the pattern table of the entry nearest to plane ``p-1``
15:0     two-bit residual ``t`` of each sample, bits 1:0 from sample 0
=======  ====================================================================

Coding with start plane ``p`` works on each sample ``s`` as follows.

1. Clip: ``c = min(s, 2**(p+1) - 1)``.
2. Extend: ``v = c * 8``, so that planes ``p-1`` to ``p-3`` exist for every
   ``p`` (plane ``k`` of ``c`` is bit ``k+3`` of ``v``). Planes below bit 0 are
   zero and drop out on decoding.
3. Top plane: bit ``p+3`` of ``v``, stored as is.
4. Pattern plane: bit ``p+2`` of ``v`` for each of the eight samples forms the
   8-bit vector ``m`` (sample ``k`` in bit ``k``). The index is the table entry
   with the smallest Hamming distance to ``m``; of equal distances the lowest
   index wins.
5. Residual: ``low = v mod 2**(p+2)`` (the bits below the pattern plane) and
   ``t = min(3, (low + h) >> p)`` with ``h = 2**(p-1)`` for ``p > 0`` and
   ``h = 0`` for ``p = 0``. This rounds the two planes ``p-2`` and ``p-3`` to
   nearest, and saturates so that rounding never carries into the pattern
   plane.

Decoding rebuilds each sample from the word:

``r = (top << (p+3)) | (pattern bit << (p+2)) | (t << p) | f`` and the sample is
``r >> 3``, where ``f`` is the fill of the truncated planes below ``p-3``. This
design fills at the lower end of the truncated interval, ``f = 0``. Bit 31 of
``cfg_word`` is reserved for a later choice of reconstruction point and is not
read.

The encoder codes the block with every start plane whose ``PLANE_ENABLE`` bit
is set, and always with plane 7. It decodes each candidate as above and takes
the sum of absolute errors against the unclipped samples,
``sum |s - decoded|`` (at most 2,040). The candidate with the smallest sum is
emitted. Of equal sums the lowest start plane wins.

Pattern table
~~~~~~~~~~~~~

Bit ``k`` of an entry is sample ``k``.

=====  =======  =====  =======  =====  =======  =====  =======
index  pattern  index  pattern  index  pattern  index  pattern
=====  =======  =====  =======  =====  =======  =====  =======
0      0x00     8      0x11     16     0x01     24     0x03
1      0xFF     9      0x22     17     0x08     25     0x0C
2      0x0F     10     0x44     18     0x10     26     0x30
3      0xF0     11     0x88     19     0x80     27     0xC0
4      0x33     12     0x77     20     0xFE     28     0x3F
5      0xCC     13     0xEE     21     0xF7     29     0xCF
6      0x55     14     0xA5     22     0xEF     30     0xF3
7      0xAA     15     0x5A     23     0x7F     31     0xFC
=====  =======  =====  =======  =====  =======  =====  =======

The table holds flat planes (0, 1), the two rows (2, 3), halves and columns
(4 to 13), the two checkerboards (14, 15), single corners and their complements
(16 to 23) and horizontal pairs and their complements (24 to 31).

Worked example
~~~~~~~~~~~~~~

Samples 0 to 7 of ``0x0000_0000_0000_0000`` code with ``p = 0`` (every candidate
has zero error, and the lowest plane wins) to ``0x00000000``. The block with
every sample 200 codes with ``p = 7``: ``v = 1600``, top plane 1, pattern plane
``m = 0xFF`` (index 1), ``low = 64``, ``t = min(3, (64 + 64) >> 7) = 1``. The word
is ``0xFFE1_5555`` and each sample decodes to ``(1024 + 512 + 128) >> 3 = 208``.

Start-plane search
------------------

The compressor tries all eight start planes. ``CANDIDATES`` sets how many
candidate units it has, each with its own clip, pattern match, reconstruction
and error sum. With eight units a block is coded in one pass. Each lane then
takes a block every cycle and the engine a 512-bit beat every cycle.

With fewer units the eight planes need ``ceil(8 / CANDIDATES)`` passes.

==============  ======  ======================
``CANDIDATES``  passes  blocks a lane a cycle
==============  ======  ======================
8               1       1
5 to 7          2       1/2
4               2       1/2
==============  ======  ======================

Values 5 to 7 add one to three units over 4 and code no faster, so the RTL
builds only at 4 and 8. We plan 8. At 4 the units code planes 0 to 3 in the
first pass and planes 4 to 7 in the second. The candidate minimum keeps the
first pass's winner and lets the second pass replace it only with a smaller
sum. Ties therefore still go to the lowest plane, and the word is the one coded
at 8. The distributor then raises ``dbk_ready`` in at most every second cycle, and
each lane takes a block in at most every second cycle.

A candidate whose ``PLANE_ENABLE`` bit is clear is still computed but never
wins. Plane 7 always takes part and gives every block a winner.

Lane
----

A lane holds the compressor, the staging ring, the tile buffer and the
decompressor. It has no arbitration. The top schedules every SRAM access and the
lane executes it at the fixed latency given in the interface note (Trimline-RFC
interface, section "Lane ports"). The one exception is a staging write that
waits behind a drain read.

Compressor pipeline
~~~~~~~~~~~~~~~~~~~

The compressor has eight register stages from the input register to the word.
The pattern match is the deepest logic of the lane. Rather than 32 Hamming
distances and a 32-way minimum, each nibble of the pattern plane is compared
once with all 16 nibble values, and the distances are kept as thermometer codes.
An entry's distance is then an AND of two short codes, and the search needs no
adder or comparator tree. Edges count from the input edge ``e``.

=========  ======================================================================
edge       register contents
=========  ======================================================================
``e``      port registers: block, staging row and word, valid
``e + 1``  for each candidate the clipped pattern plane ``m`` and the distances
           of its two nibbles to all 16 nibble values, as thermometer codes
``e + 2``  a flag for each table entry at the minimum distance
``e + 3``  the lowest flagged entry's index and pattern bits
``e + 4``  top plane and residuals coded again from the samples carried down
           the pipe, the reconstruction and the eight absolute errors
``e + 5``  each candidate's error sum from a carry-save tree, with bit 11 set for
           a plane left out of the search, and its word fields
``e + 6``  the best candidate of planes 0 to 3 and of planes 4 to 7, each from
           all pairs compared at once
``e + 7``  the lower half against the upper half, the 32-bit word
=========  ======================================================================

Bit 11 puts a plane that is not searched above every sum, so the minimum trees
need no enable. At ``CANDIDATES = 4`` the two passes share the stages. Planes 0
to 3 go down first and planes 4 to 7 one cycle behind. The ``e + 7`` stage then
holds the first pass's best, and the word register takes the smaller of the two
halves at ``e + 8``, the first pass on equal sums.

The word register feeds the row builder, which holds a first word until its
partner arrives and then loads the whole row into the row register. The row's
address is the ``cmp_row`` of the block with ``cmp_word = 1``, and the first
block's ``cmp_row`` is not used. Counted from the input edge ``e`` of that
second block, the row register loads at ``e + 8`` and the SRAM takes the row at
``e + 9``, or at ``e + 10`` behind a drain read. At ``CANDIDATES = 4`` both are
one edge later, ``e + 10`` or ``e + 11``. The ``STAGE_LATENCY`` of 12 cycles in
the interface note covers both with a cycle to spare.

Staging ring
~~~~~~~~~~~~

The two 256x64 staging SRAMs form one ring of 512 rows a lane. A row is two
compressed words. The macros have no write mask, and a row is always written
whole. The ring holds 512 x 2 = 1,024 words a lane, which is 1,024 beats or 64
bursts of 16 beats.

- A lane gets at most one word a cycle, so a row is complete at most every
  second cycle. The drain reads one row of every lane in each odd cycle, which
  is the same rate.
- Both SRAMs are single-port. A complete row is written at the edge after it
  enters the row register. A drain read in that cycle takes the port, whichever
  SRAM it reads, and the row waits one more cycle in the row register. Drain
  reads never come in two consecutive cycles, and one row register is enough
  while complete rows stay at least two cycles apart.
- A row with an odd beat count would end in a half row. Two such rows back to
  back would complete rows faster than one every second cycle. The distributor
  therefore inserts a pad slot after every row with an odd beat count. In that
  slot no beat leaves the skid buffer, and every lane gets a block of zeros
  with ``cmp_word = 1``, which completes the half row. The drain sends only the
  first word of that row and discards the pad word.

The case that needs the pad is a run of three-beat rows with a drain read in
every odd cycle. Cycles count at the word register. Rows a and b hold the first
three-beat row, c and d the second.

=====  ==========  =======================================  =======================
cycle  drain       without pad                              with pad
=====  ==========  =======================================  =======================
1      read        a complete, waits                        a complete, waits
2                  a written, b complete (half), waits      a written
3      read        b waits                                  pad completes b, waits
4                  b written, c complete, waits             b written
5      read        d complete (half), c and d both wait     c complete, waits
6                  c written                                c written
7      read                                                 pad completes d, waits
8                                                           d written
=====  ==========  =======================================  =======================

Without the pad, rows are complete in cycles 1, 2, 4 and 5 while writes can go
only in cycles 2, 4 and 6, and in cycle 5 two rows wait for the one row
register. With the pad, rows are complete in cycles 1, 3, 5 and 7 and each is
written in the next cycle. A pad slot takes one block slot, which is one cycle
at ``CANDIDATES = 8`` and two at 4.

Tile buffer
~~~~~~~~~~~

The two 128x64 SRAMs hold 2 x 128 x 2 = 512 words a lane, one word for each of
64 tiles x 8 groups. Tile word ``w = {index, group}`` maps to bank, row and word
as the interface note gives. A tile takes four rows of one bank.

- The top sends at most one command a lane a cycle: none, read, hold or write.
- A fill pairs two words, because a row is written whole. A beat with an even
  group number is a hold, which keeps the word in the fill register, and the
  next beat is a write of the row ``{beat, fill register}``. An 8-beat fill is
  four holds and four writes.
- Misses block the request stream. No read is issued while a fill is in
  progress, and hits and fills never meet on one SRAM.

Decompressor
~~~~~~~~~~~~

The decompressor has two stages and the lane output register. Edges count
from the lane input edge ``e``.

=========  ==================================================================
edge       stage
=========  ==================================================================
``e + 1``  the SRAM captures the address
``e + 2``  first decode stage, which selects ``tb_word`` of the row and splits
           its fields
``e + 3``  reconstruction stage, which rebuilds the eight samples
``e + 4``  lane output register, ``px_data``
=========  ==================================================================

Resets and clock gates
~~~~~~~~~~~~~~~~~~~~~~

- Only control and valid flops are reset, and the reset is synchronous because
  no ASAP7 scan flop has an asynchronous clear. Datapath registers have no
  reset. Their valid bits qualify them.
- Clock gates are the kit's ICG cell behind a wrapper. The test enable is
  ``scan_en``, which opens every gate during shift.
- The wrapper ORs the active reset into the enable. Gated registers then see
  clock edges during reset and their control flops clear. The enable passes the
  gate's latch, and the reset takes effect one cycle after it reaches the gate.
- The configuration crossing's data registers never sit on a gate that reset
  opens. They hold through a plain enable, and a reset cannot change them.
- The lane registers ``rst_n`` once at its pin, so its reset acts one cycle
  after the port. ``stg_data`` and ``px_data`` have no reset and are unknown
  until the first read.
- The lane has 16 clock gates. The block and fill-word input registers load
  through gates whose enables are ``cmp_valid`` and ``tb_op[1]`` straight from
  the pins, so the gate is the register's load enable.
- Of ``cfg_word`` the lane registers only bits 6:0. Plane 7 is always searched,
  so its enable bit and bits 31:8 are not read.

SRAM access and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's chip enable is asserted only in a cycle in which the lane reads or
writes it. A gated group's clock runs only in a cycle in which valid data enter
its registers, and it is stopped while the group is idle, which out of reset is
every other cycle. The counts over a run then follow from the traffic at the
lane's ports.

- A staging row is written once and read once by the drain. The two staging
  SRAMs of a lane are therefore enabled in two cycles a row between them,
  whichever of them holds the row.
- Tile buffer SRAM ``b`` is enabled once for each read in bank ``b`` and once
  for each of the four writes of a fill there. Holds and empty commands leave
  both SRAMs disabled. At the top a read is an accepted request and a fill an
  accepted read burst, in bank ``A[13]``.
- A staging row takes two blocks, the second one of an odd row being the pad
  block. A pass is one trip down the compressor pipeline, one a block at
  ``CANDIDATES = 8`` and two at 4.

=========================================  ============================  ==========================
gated group                                registers                     one clock edge for each
=========================================  ============================  ==========================
``u_block_gate``                           block input register          cycle with ``cmp_valid``
``u_compressor.g_gate[1]`` to ``[5]``      compressor stages             block and pass entering
                                                                         the stage
``u_select.u_quartet_gate``                candidate minimum stage       block and pass
``u_select.g_two_passes.u_first_gate``     first-pass result (4 only)    block's first pass
``u_select.u_word_gate``                   word register                 block's last pass
``u_staging.u_first_gate``                 first word register           first word of a row
``u_staging.u_row_gate``                   row register                  second word of a row
``u_staging.u_data_gate``                  ``stg_data``                  drain read
``u_tile_gate``                            fill data input register      hold or write on ``tb_op``
``u_tile_buffer.u_fill_gate``              fill register                 hold
``u_decompressor.u_decode_gate``,          decode and reconstruction     read
``u_rebuild_gate``, ``u_pixel_gate``       stages, ``px_data``
=========================================  ============================  ==========================

During a reset the gates are open. The lanes leave reset at the sixth ``clk``
edge after ``rst_n`` rises (two synchronizer and four reset tree stages, section
"Resets"), and from the seventh edge on every gate follows the table.

None of this shows at a port, and the sign-off bench may not look inside the
design, so the testbench checks it in a build of its own on the RTL (with
``RFC_ACTIVITY``). Monitors bound to the SRAM macros and the kit's clock-gate
cell count the enables and edges from that seventh edge after the last core
reset to the end of the run. The testbench compares them with these rules
applied to the beats, requests and fills seen at the top's ports.

Top
---

Distributor
~~~~~~~~~~~

The distributor registers each 512-bit deblocking beat in eight slices, one
under each lane, through a two-entry skid buffer at the band centre.
``dbk_ready`` is a register that looks only at the skid buffer's occupancy,
the configuration copy and the pacing at ``CANDIDATES = 4``, so no handshake
path crosses the band in one cycle. A beat accepted at edge ``n`` is on the
lanes' ``cmp_`` pins from edge ``n + 1`` and in their input registers at
``n + 2``.

- The central write pointer gives every beat its staging row and word
  (``cmp_row``, ``cmp_word``) as it leaves the skid buffer. The lanes work in
  lockstep and share one pointer.
- A beat leaves the skid buffer only while the ring has room and a row slot is
  free. When it cannot, the buffer fills and ``dbk_ready`` falls. The pad slot
  holds the next beat in the buffer for one cycle in the same way, so while the
  buffer has room the low cycle of ``dbk_ready`` can come some beats later.
- There are nine row slots. A row holds one from the exit of its first beat
  from the skid buffer to the decision of its last burst. Rows that wait in
  the skid buffer before the slot, and decided bursts that wait for
  ``AWREADY`` after it, do not count, so the ports can show more rows between
  an accepted first beat and the AW transfer of the last burst (Trimline-RFC
  interface, section "Deblocking").
- Each skid entry is 561 bits. Besides the beat and its row and frame ends it
  carries ``BASE`` and ``ROW_PITCH`` as they stand at the beat's accepting edge,
  because a beat can wait there after a new configuration copy has arrived. A
  row's start address therefore uses the copy current when its first beat was
  accepted.
- The row start ``BASE + k * ROW_PITCH`` is computed over five stages from a
  16-bit row index ``k``, which wraps. The beats of a row are counted in 20 bits,
  so a row has at most 2**20 - 1 beats.
- Broadcast signals (row address, ``cfg_word``, the lane reset) are registered
  again under each lane. Every lane input then comes from a register within
  about 40 um of its pin.

Write engine
~~~~~~~~~~~~

The write engine drains the eight lanes in lockstep. One drain read of all
lanes gives 8 x 64 = 512 bits, which are two 256-bit AXI beats (lane ``i``'s
first word in bits ``32*i+31 : 32*i`` of the first beat and its second word in
the second). With reads in odd cycles only, the drain moves one beat a cycle,
the rate at which beats arrive. The W buffer and the AXI write channels sit at
the east end.

- A burst is 16 beats (512 bytes, 8 drain reads). It begins once 16 beats of the
  row are staged, or once the row's last beat is staged. The last burst of a row
  carries the beats left, and a row with an odd beat count ends in a half row
  whose pad word is not sent.
- The write engine counts staged rows from the distributor's schedule and needs
  no status from the lanes. A ring row whose completing block leaves the
  command register at edge ``c`` is in SRAM by ``c + 2 + STAGE_LATENCY``. It
  counts as staged early enough that the first drain read of it reaches the
  SRAM one edge after that.
- Each row starts at its own base, a multiple of 512 bytes, and bursts start
  every 512 bytes from it. A 4 KB page holds eight such bursts, and no burst
  crosses 4 KB.
- Burst decisions follow the drain, and a 16-beat burst waits until its 16
  beats are staged. After a long row the nine row slots therefore fill with
  the short rows behind it, and the distributor stops even with the fabric
  always ready. A 16-beat row followed by ten two-beat rows, repeated, takes
  1,999 cycles for 1,506 beats and pad slots, and the mixes of one 6-beat row
  with ten two-beat rows and of one 32-beat row with 14 two-beat rows lose
  cycles too. Uniform rows of any length, and rows of 16 beats or more, lose
  only the pad slot.
- We allow eight bursts between the burst decision and the write response.
  The slots count bursts, not beats, and a short last burst takes a slot for a
  few beats. Rows whose bursts all carry 16 beats keep the drain at full rate
  with the write response up to 100 cycles after ``WLAST``. A short last burst
  lowers that figure (table below).
- With one ID, write responses return in burst order. A row is done when
  the response of its last burst returns, and ``ROWS_DONE`` then counts up.
  Every B response with SLVERR or DECERR counts one write error.

Measured at the ports with ``AWREADY`` and ``WREADY`` always high and each B
response the given number of cycles after ``WLAST``, in blocks a cycle:

==========  ====================  ===============
row beats   B after ``WLAST``     blocks a cycle
==========  ====================  ===============
16          100                   8.0
16          110                   7.62
16          120                   7.13
18          40                    8.0
18          50                    7.58
18          60                    6.75
44          90                    8.0
44          100                   7.88
79          110                   7.90
256         120                   8.0
==========  ====================  ===============

Rows of 79 beats lose only their pad slot at 110 cycles. Rows of 18 beats carry
a two-beat burst in every second slot, so their bound is far lower than that
of 16-beat rows.

A drain read takes six edges from its read register to the W buffer. Edges
count from the edge ``d`` at which the read register loads.

=========  ==================================================================
edge       register
=========  ==================================================================
``d``      drain read register
``d + 1``  lane slice register
``d + 2``  lane input register
``d + 3``  SRAM read
``d + 4``  ``stg_data``
``d + 5``  mid-band register, for the four western lanes
``d + 6``  W buffer, the eastern lanes taken straight from ``stg_data``
``d + 7``  first beat on ``axi_wdata``, at the earliest
``d + 8``  second beat
=========  ==================================================================

The eastern lanes need no register of their own. Reads come two cycles apart,
so a lane's ``stg_data`` is replaced by the next read's row only at ``d + 6``,
the edge at which the W buffer takes it.

The W buffer holds five entries of 514 bits (a read's 512 bits with its
last-beat and half-row flags). An entry returns as a credit ten edges after its
read, and reads come every second edge, so five entries keep the drain at full
rate. A read is issued only against a free entry.

Tile manager
~~~~~~~~~~~~

The tile manager at the band centre holds the directory of 64 tiles of 8
groups, direct mapped, with a 26-bit tag and a valid bit for each entry. The
lookup of the request register's address takes one cycle.

- A hit goes straight down the command pipe as a read to every lane.
- A miss blocks the request stream and issues one 8-beat INCR read (256 bytes).
  Beat ``g`` becomes a hold or a write of group ``g`` in every lane. When the
  last beat has been written, the entry takes the new tag, becomes valid, and
  the missed request goes down the pipe as a hit.
- An R beat taken at edge ``r`` is registered at the east end, moves with its
  command to a fill register at ``r + 1`` (mid-band for the western lanes, east
  end for the eastern ones), reaches the lane slices at ``r + 2`` and the lanes'
  input registers at ``r + 3``.
- With one fill outstanding at a time, ``axi_rready`` can stay high. An R beat
  that arrives with no fill outstanding is ignored. Every R beat with SLVERR or
  DECERR counts one read error.
- An invalidation clears the 64 valid bits at once, between two requests. A
  copy that changes INV_TOGGLE leaves an invalidation pending until one runs,
  at once with no fill outstanding and otherwise after the fill's last R beat.
  A toggle that two copies invert and restore during a fill therefore still
  clears the directory. The copy that carries the flag of the first transfer
  after ``hresetn`` sets the last invalidated toggle to 0, the register's reset
  value, so a toggle of 1 in that copy also asks for an invalidation.
- While an invalidation is pending the core reports INV_DONE as the inverse of
  its copy's toggle, and otherwise as the toggle of the last invalidation. That
  resets to 0 with ``rst_n``, so the first copy after the reset with INV_TOGGLE
  at 1 clears the empty directory once more.
- While ENABLE is 0 no request is accepted, but requests already accepted,
  and their fills, are still finished. The distributor likewise still issues
  the beats it holds.

Merge
~~~~~

The merge registers each lane's ``px_data`` under the lane and returns the
eight slices as one 512-bit beat. ``mc_pix_valid`` comes from a valid pipeline
at the centre that tracks every read issued. It has no ready.

Register file and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave and the registers sit at the west end in the ``hclk``
domain. The writable registers cross to ``clk`` as one configuration set by a
four-phase handshake.

- The ``hclk`` side loads the data register and raises the request when the set
  has changed or the core asks for a copy, the request is low, the synchronized
  acknowledge is low and its synchronized reset has released (section
  "Resets"). Any write to a writable register marks the set as changed when it
  commits, even one that leaves the value as it was.
- A write is held in two pending stages for two ``hclk`` edges after its data
  phase ends, and commits to the register only if the synchronized ``hresetn``,
  which by then shows the pin as it was at that data phase's last edge, is high.
  A data phase that the reset cuts changes no register and marks nothing as
  changed, so no path leads from it into the crossing, and one synchronized bit
  decides, so a write whose end meets the pin's fall is taken or cut whole.
  Reads return the newest pending write to the register before the register
  itself, and STATUS reads INV_DONE unequal to the newest INV_TOGGLE while a
  pending write inverts it.
- The core synchronizes the request in two stages, captures the data into its
  copy and raises the acknowledge. The request then falls, and the core drops
  the acknowledge once it sees that.
- The data register has no reset and holds until the acknowledge falls, so the
  core never samples a changing word. Its load enable takes the synchronized
  reset, not the pin, so it loads only at a clean ``hclk`` edge. Either reset
  alone clears only its own side's request or acknowledge.
- A receiver leaves its reset unarmed. A request that is high before the
  receiver has seen it low can carry a word loaded before the reset ended (for
  the core, one older than a write made during ``rst_n``), so it is
  acknowledged without capture. The sender then drops it, and because the core
  still asks for a copy and always sends status, a transfer loaded after the
  reset follows.
- A write reaches the copy at most 16 ``hclk`` cycles (32 ns) after its data
  phase ends (Trimline-RFC interface, section "Configuration crossing"). It
  commits two edges after that. A transfer loaded at the commit edge with the
  older set then needs at most 4.5 ``hclk`` cycles to its acknowledge and 5 more
  until the acknowledge is seen low, with one extra cycle in each synchronizer,
  and the transfer that carries the write is captured at most 1.5 ``hclk``
  cycles after its load: about 13.5 ``hclk`` cycles in all, inside the 16. The
  earliest capture is more than three ``hclk`` cycles after the data phase.
- The configuration word carries one bit beyond the registers. It is set in
  the first transfer after ``hresetn`` and tells the core that INV_TOGGLE
  restarted from 0 (section "Tile manager").
- Status crosses back in the same way, with the core as sender. The core loads a
  snapshot whenever its side is idle and it is out of reset.
- After a write that inverts INV_TOGGLE, ``STATUS.INV_DONE`` reads as the
  inverse of INV_TOGGLE until the second status transfer after the core has
  acknowledged the configuration transfer that carried the write. The first
  such transfer can hold a snapshot loaded just before the core captured the
  copy, and the second cannot, so no snapshot older than the copy shows the
  inversion as done. Software keeps the procedure of the interface note and
  needs no further field.
- The slave takes a transfer on ``ahb_htrans[1]``, so BUSY is treated as IDLE.
  ``ahb_hrdata`` is 0 outside the data phase of a read.

Resets
~~~~~~

``rst_n`` asserts asynchronously. It passes a two-flop synchronizer at the
centre, whose flops alone have asynchronous clears and which ``test_mode``
bypasses. Every valid and ready output of the core ports is the AND of its
register and a synchronizer's output, so no core port takes or offers a
transfer from the instant the reset asserts. The ``axi_`` ports take a second
synchronizer of the same kind at the east end, since the centre's output missed
their 550 ps budget by 5 ps over the band (run record "Top to GDS"). The two may
release a cycle apart, which no port shows: the AXI registers stay cleared by the
registered tree, which releases two cycles after the centre's synchronizer. A registered tree of four stages
(two at the centre, one under each lane and one in the lane) carries the reset
to the lanes.

``hresetn`` can assert at any instant, so no register takes the pin alone. It
passes a two-flop synchronizer without an asynchronous clear, whose output
asserts and releases at ``hclk`` edges two cycles after the pin. That
synchronized reset clears the crossing logic of the ``hclk`` side: the
configuration sender's request and the load of its data register, the status
receiver, the status register and the changed flag. The AHB-Lite data-phase
registers and the configuration registers take a reset that asserts with the
synchronized one and releases with the pin itself. A write commits to a
register only where the synchronized copy shows the pin high at the end of its
data phase (section "Register file and crossings"), so the two edges before
that copy asserts carry no write into the registers or the crossing. AHB-Lite
releases ``hresetn`` synchronously to ``hclk``, so the first transfer after the
reset is taken and completes normally. The pin itself forces ``ahb_hreadyout`` high and
``ahb_hresp`` OKAY from the instant the reset asserts, since AHB-Lite lets
``hresetn`` assert asynchronously. The two core reset synchronizers are the only flops with
asynchronous clears.

========================  =================================================  ==========
reset                     effect                                             minimum
========================  =================================================  ==========
``rst_n`` alone           clears the core, its side of both handshakes and   16 ``clk``
                          its configuration copy. The fabric resets its
                          side of the AXI port with it.
``hresetn`` alone         returns the registers to their reset values and    4 ``hclk``
                          clears the ``hclk`` side of both handshakes. The
                          set counts as changed and the reset values cross
                          in a fresh transfer, which asks the core for an
                          invalidation when it changes the core's toggle or
                          brings it at 1.
both                      as both rows, in any order and overlap             both
========================  =================================================  ==========

The minimum lengths come from what each reset must pass through.

- The last lane flop has cleared after 2 synchronizer stages + 4 reset tree
  stages + 1 clock-gate latch cycle = 7 ``clk`` cycles. We add 9 cycles of
  margin for the lane pipelines, for 16. The margin also covers the status
  handshake, whose ``hclk`` side drops its acknowledge within 4 ``hclk`` cycles
  (8 ``clk`` cycles) of the core's request falling.
- Under ``hresetn``, edges count from the first ``hclk`` edge at which the pin
  is low. The synchronized reset reaches the sender by the third edge at the
  latest, and the request clears there. The core sees it fall and drops the
  acknowledge within 4 ``clk`` cycles (2 synchronizer stages, the acknowledge
  register and one cycle of phase), which is 2 ``hclk`` cycles. One more
  ``hclk`` cycle lets the low acknowledge settle in the ``hclk`` synchronizer,
  so the handshake is idle after the sixth edge. With the pin low for 4
  ``hclk`` cycles the synchronized reset releases after the sixth edge, two
  edges after the pin, and the first transfer after the reset starts from an
  idle handshake.

After ``rst_n`` ends the ports stay closed until a fresh configuration copy with
ENABLE has arrived. While the core has no copy, a level crosses to ``hclk`` and
starts a transfer. A request already raised when ``rst_n`` ends is acknowledged
without capture and a fresh transfer follows. ``dbk_ready`` and
``mc_req_ready`` rise only after the copy is captured, and no block is coded or
written under a stale or empty configuration.

Tile-hit latency
----------------

A hit returns its pixels through nine registers against a bound of 10 cycles,
which keeps one cycle in reserve. Edge 1 is the edge that accepts the request.

====  ==============================================  ==================
edge  register                                        place
====  ==============================================  ==================
1     request input register                          band centre
2     directory lookup result                         band centre
3     lane slice register                             under each lane
4     lane input register                             lane
5     SRAM captures address and bank                  lane
6     SRAM data and first decode stage                lane
7     reconstruction stage                            lane
8     lane output register                            lane
9     output register, ``mc_pix_data`` slice          under each lane
====  ==============================================  ==================

The SRAM read is 218 ps in the typical-only Liberty. With 5% OCV and the 10%
derate for a typical-only model it is 218 x 1.05 x 1.10 = 251.8, and we budget
252 ps. The stage from edge 5 to edge 6 then leaves 1,000 - 30 - 252 = 718 ps
for the word select, the first decode and the setup.

The reconstruction stage (edge 6 to edge 7) keeps 100 ps of setup slack at SS
from the first placement on, because the later ECO adds logic there.

Clocks and modes
----------------

======  ==========  ==========  ===============================================
mode    ``clk``     ``hclk``    held
======  ==========  ==========  ===============================================
func    1.0 ns      2.0 ns      ``scan_en`` 0, ``test_mode`` 0
shift   10 ns       10 ns       ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` 1 (top)
======  ==========  ==========  ===============================================

In shift the top's core reset is held inactive. With ``test_mode`` high it
bypasses the core reset synchronizers, and it would reach the AXI handshake
outputs through their gates without a register.

==========  ==============  ==============  ===================================
clock       setup           hold            derate
            uncertainty     uncertainty
==========  ==============  ==============  ===================================
``clk``     30 ps           8 ps            5% OCV, SRAM arcs a further 10%
``hclk``    60 ps           8 ps            5% OCV
==========  ==============  ==============  ===================================

The uncertainties apply in both modes. Setup and hold are timed at SS
(0.63 V, 100 C), and hold also at FF. The SRAMs carry the extra 10% because
their Liberty is typical only.

Clock tree
~~~~~~~~~~

- ``clk`` enters on the south edge at the die centre. The top tree runs a spine
  along the band and taps each lane's clock pin at the middle of its south
  edge.
- SRAM clock pins hang on the register tree, not on a tree of their own. Each
  joins the nearest net of the tree that arrives at least 60 ps before the
  registers' mean, and buffers beside it then delay it to that mean. The
  nearest net alone had put tile buffer 0 on a delayed subtree, 45 ps after
  the mean, where no buffer could bring it back.
- The band's flops are delayed to the lanes' mean register arrival, rather than
  the lanes being hurried to meet the band. The lane reports that arrival from
  an edge at its clock port's driving cell, which the top's own buffer replaces
  in context, so the top takes the arrival at the port's loads (15.7 ps at SS)
  off it.
- Deblocking and motion compensation balance their clocks to the mean arrival
  at our port registers. The port budgets count from that arrival.
- The tile directory's 64 entries each have a clock gate and a small tree of
  their own. The placer packs each tag bit's 64 registers into a cluster, so
  the tree stage first orders the registers inside every cluster by entry:
  eight slices by x, one for each group of eight entries that the first
  select level combines, and by y within a slice. Each entry's 26 registers
  then have a mean of their own.
- The tree builder gives each entry two leaf buffers. The tree stage cuts
  each leaf's registers in two along the longer side of their span and drives
  each half from a BUFx6f at its registers' mean. The global router keeps
  nets that drive registers on the signal layers, so the leaf nets are kept
  short for the clock slew limit at the tag registers.
- Each entry's gate and root buffer move by an offset that the entry's index
  sets, on an 8 x 8 grid of 2 um in x and 3 um in y, inside the span of the
  entry's registers, so that no two gates stand on one point and the detailed
  router finds room around them. The leaf buffers stay at their registers'
  means.
- After the route, the repair stage changes only cell flavours. Where a setup
  path ends on a clock gate's enable and no cell of the data path has a faster
  flavour left, the gate itself takes one, so its setup time shrinks. On the
  layout of the current flow two band gates are LVT for this reason
  (``clock_gate_copy_77`` and the write engine's beat gate), both behind the
  ``axi_wready`` input.

=====================================  =======  =======
insertion                              planned  limit
=====================================  =======  =======
top clock pin to lane clock pin        240 ps
lane clock pin to any flop or SRAM     300 ps   350 ps
top clock pin to any flop or SRAM      540 ps   595 ps
=====================================  =======  =======

The plan leaves 55 ps against the total and 50 ps inside the lane. For skew we
plan a spread of 60 ps among a lane's registers and 20 ps among the eight lane
clock pins, with the band's flops within 20 ps of the lanes' mean. Two lane
registers are then at most 60 + 20 = 80 ps apart. A band flop is at most
20 + 30 + 10 = 60 ps from a lane register (its own offset, half the lane's
spread and half the pins' spread). Both are within the 100 ps limit, and skew
across both levels is checked by flat timing.

The lane's first tree, before routing, reached 234 to 326 ps with 92 ps of
spread at SS (run record "Lane first pass"). Those figures are estimates,
because the SRAM clock pins rest on the typical-only Liberty. The spread is
above the 60 ps planned, so the skew between lanes rests on the top tree and
flat timing.

On the routed lane the nearest-leaf rule for the SRAM clocks left a spread of
90.5 ps at SS, with tile buffer 0 the latest sink. With the SRAMs joined by
arrival the spread is 73.6 ps, and its ends are a staging SRAM and a register
(run record "Lane SRAM clocks and hold budgets").

``hclk`` has its own small tree at the west end.

Port budgets
------------

Lane ports take 55% of the period outside the lane and 45% inside, in both
directions. The lane's constraints state the outside part, counted from the
mean clock arrival at the lane's registers.

========================================  =====  ===========  ===========  ==========
lane ports                                dir    outside max  outside min  shift max
========================================  =====  ===========  ===========  ==========
``cmp_``, ``stg_rd_``, ``tb_``,           in     550 ps       10 ps        5,500 ps
``cfg_word``, ``rst_n``, test inputs
``stg_data``, ``px_data``, ``scan_out``   out    550 ps       -65 ps       5,500 ps
========================================  =====  ===========  ===========  ==========

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. Shift
keeps the functional split at its 10 ns period, and its minimum is the
functional one, since hold does not scale with the period.

The split is enough because every lane port is registered on the lane side and
no port path has logic on either side. Outside, a path is the slice register's
clock-to-output (about 60 ps) and up to about 100 um of band wire with one
repeater, since the top's register for each lane port sits in the band
directly under the lane. Inside, an input is a pin, a short wire and hold
buffers into a port register in the south strip, or into the clock gate of
one (``cmp_valid`` and ``tb_op[1]`` are gate enables), and an output is a
register's clock-to-output and a wire to the pin.

The minimums take the band side with no wire. An input can change as early as
the fastest flop's clock-to-output at FF (29 ps) less the early derate on the
top's clock to the slice register (5% of about 300 ps), so the lane must hold
its inputs from 10 ps after the mean. An output must hold at the top's register
until its clock has arrived late, which is up to 20 ps behind the lanes' mean
by plan, plus 5% of about 470 ps of late derate at SS, the register's hold time
and the 8 ps uncertainty, so the lane holds its outputs 65 ps after the mean.
The first minimums (25 ps and -25 ps) left out the derate and the capturing
register's offset, and the budget check on the first routed top found outputs
needing up to -56 ps at SS and inputs arriving 21 ps after the mean at FF
(run record "Top to GDS"). The same minimums apply at both corners, so the
output hold buffers are sized at FF, where the need is smaller. The lanes all stand in R0 with the same slice layout under each, so
the budgets should hold in all eight placed contexts. The per-lane budget check
is to confirm it in each on the placed top.

The top's ports are budgeted against the neighbours' registers.

===========  =================  ==================  ===============
prefix       input delay        output delay        clock
===========  =================  ==================  ===============
``dbk_``     400 ps             450 ps              ``clk``
``mc_``      400 ps             450 ps              ``clk``
``axi_``     550 ps             550 ps              ``clk``
``ahb_``     1.0 ns             1.0 ns              ``hclk``
===========  =================  ==================  ===============

The memory fabric sits at the far side of the die, hence its larger budget.
In shift mode the scan ports take 3.0 ns each way.

Scan
----

Scan is full scan with mux-D flops.

- Each lane has four chains of 707 or 708 flops, 2,830 in all.
- At the top, chain ``4k + c`` (``k`` 0 to 3, ``c`` 0 to 3) runs through chain
  ``c`` of lane ``2k`` and then chain ``c`` of lane ``2k+1``, 16 ``clk`` chains
  in all.
- The band's ``clk`` flops are cut into 16 columns from west to east, 611 or 612
  flops each, and column ``c`` opens chain ``c`` ahead of its lanes.
- Chains 4 to 15 end on one band flop at the west end, next to their
  ``scan_out`` pins. Otherwise the last flop of lanes 3 to 7 would drive a wire
  across the band to the west edge.
- Once the clock tree is built, the band part of each ``clk`` chain is stitched
  again so that the flops on one leaf of the tree follow each other. The chain
  takes the leaves in order of nearest centre, and each leaf's flops in order of
  nearest neighbour.
- The ``hclk`` domain is chain 16, 330 flops.
- The top therefore has ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en`` and
  ``test_mode``.

Chains never mix clocks, and none ends on a synchronizer's first stage. The
core reset synchronizers' flops have asynchronous clears. They are not scan
flops and stay off the chains.

Floorplan
---------

Lane floorplan
~~~~~~~~~~~~~~

The lane is a 1:2.5 rectangle at 54% starting utilization, counting cells and
macros over the core. The floorplan script sets the outline from the area of
the synthesized netlist, with scan flops.

======  ================================================================  ===========
item    arithmetic                                                        area
======  ================================================================  ===========
cells   the synthesized cells with their scan flops (floorplan report)    2,191.1 um2
macros  2 x 16.72 x 42.0 (``fakeram_256x64``) + 2 x 16.72 x 21.6          2,126.8 um2
        (``fakeram7_128x64``) = 1,404.5 + 722.3
core    (2,191.1 + 2,126.8) / 0.54                                        7,996 um2
======  ================================================================  ===========

With a 1:2.5 outline, a 1.08 um margin to the core on every side and the site
grid, the lane is 58.050 x 145.260 um (8,432.3 um2) and its core 55.890 x
143.100 um, at 54.0%.

The four SRAMs stand in one column flush with the east edge of the core, in R0
with their pins facing west. The lowest sits 8 um above the south edge, rounded
up to 8.64 um on a 2.16 um grid (the M4 pitch times the row height), so that
pins fall on tracks and edges on rows. The macros stand 0.96 um apart, because
the M4 pin shapes of stacked macros touched and left three spacing markers in
the first route (run record "Lane first pass"). The column is
8.64 + 21.6 + 0.96 + 21.6 + 0.96 + 42.0 + 0.96 + 42.0 = 138.72 um tall, and
with its 1.08 um halo it ends at 139.8 um, under the core's north edge at
144.18 um. A smaller cell area would need a taller outline.

==================  ==================  ======================
macro               x, y of lower left  use
==================  ==================  ======================
tile buffer 0       40.304, 8.64        bank 0
tile buffer 1       40.304, 31.20       bank 1
staging 0           40.304, 53.76       ``u_stage_0``
staging 1           40.304, 96.72       ``u_stage_1``
==================  ==================  ======================

Partial blockages hold three areas below full density:

=======================================  ==============================  ========
area                                     extent                          density
=======================================  ==============================  ========
decompressor region, west of the tile    18.0 x 51.72 um, core south     60%
buffers' halo                            edge to the top of tile
                                         buffer 1, 931 um2
strip under tile buffer 0                core south edge to the halo     30%
                                         of tile buffer 0
hold buffer strip beside the staging     3.24 um wide, from tile         60%
SRAM pins                                buffer 1 to the top of the
                                         column
=======================================  ==============================  ========

- The strip under tile buffer 0 holds the pin rows and port registers only.
- The decompressor region was placed at 37.5%, 349 um2 of its 559 um2
  allowance. The ECO adds under 2% of the lane's cells, 347 instances of
  17,377, about 53 um2 at the lane's mean cell size. The remaining 210 um2
  lets its cells be placed without moving anything.
- The hold buffer strip gives about five hold buffers on each staging SRAM
  input a place beside its pin.
- The compressor fills the logic column west of the SRAMs and north of the
  decompressor.
- Pins lie on the south edge on M3 and M5. ``cmp_``, ``stg_`` and
  ``cfg_word[30:0]`` (180 pins) take the west half. ``tb_``, ``px_`` and
  ``cfg_word[31]`` (108 pins) take the east half. Bit 31 sits there for the
  ECO, beside the decompressor. ``clk``, ``rst_n`` and the test pins (12) sit
  in an 8 um window at the middle, where the top's spine taps the lane.
- Signals route on M2 to M6. The lane's supply pins are its M6 straps.

Top floorplan
~~~~~~~~~~~~~

The eight lanes stand in one row, west to east, all in R0 so that one abstract
serves all eight. Lanes have pins only on their south edge, and the channels
carry no signals. Each lane's origin and the lane pitch are multiples of
0.432 um, the common grid of the M3 and M5 tracks and the sites, so that the
lanes' pins stand on the top's tracks (half a pitch off, the router found no
access point). The channels are then 6.318 um (12 um at most), with 12.312 um at
each end, so the core is 8 x 58.050 + 7 x 6.318 + 2 x 12.312 = 533.250 um
wide.

The band under the lanes is sized by routing, not cells. At the east end about
700 horizontal wires (256-bit R and W data, addresses and commands) fan out
west. M4 and M6 have 20.8 and 15.6 tracks per um, and we count about 22 of the
36.5 as usable after power, vias and the band's own wiring. That needs
700 / 22 = 32 um. A fifth of the band is kept for the lane pin escapes, supply
vias and the clock, so the band is 700 / 22 / 0.8 = 39.8 um, 39.96 um on the
row grid. The top's 24,251 synthesized cells take about 4,980 um2, under a
quarter of the band's 21,200 um2.

With a 4.05 um margin at the north, the core is 39.96 + 145.26 + 4.05 =
189.27 um tall. A 1.08 um inset on every side makes the die 535.4 x 191.4 um
(535.410 x 191.430, 102,493.5 um2). Lane ``i`` stands at x = 13.392 + 64.368 i, y = 41.04.

=============  ====================================================================
band place     units
=============  ====================================================================
under lane i   distributor slice, drain slice, fill slice, merge slice, the lane's
               re-registered commands, ``cfg_word`` and reset
centre         tile manager, request logic, ``dbk_ready``, write pointer, reset
               synchronizer, clock entry, mid-band registers for the western lanes
east end       AXI write engine with the W buffer, AXI read port with the R
               registers, the eastern lanes' fill register and the AXI ports'
               reset synchronizer
west end       AHB-Lite slave, register file, both crossings
=============  ====================================================================

R data for the four western lanes pass the mid-band register, and those for the
four eastern lanes a register at the east end, which gives every lane the same
latency. W data of the western lanes pass the mid-band register, and the
eastern lanes' are taken at the east end straight from the lanes (section
"Write engine"). Broadcast commands start from the centre. No single-cycle wire
is then longer than about 300 um (the centre to lane 0's slice is about
240 um).

Placement follows the wires except in three kinds of fence, which hold units
whose wires alone cannot place them (run record "Top first placement"):

=============================  ==============================  =====================
fence                          size                            place
=============================  ==============================  =====================
lane slice                     lane width x 10.26 um,          directly under each
                               identical for all eight         lane
AXI engines (W buffer, AXI     150 x 26.5 um                   east end, below the
channels, R registers)                                         slices of lanes 6, 7
                                                               and the east of 5
mid-band registers             40 x 10 um                      band centre
=============================  ==============================  =====================

The AXI fence was 100 um wide. Its cells filled it to 66% at placement, and the
clock tree and hold repair then took bins of it to 95 to 100%, where the first
top's detailed route stalled (run record "Top to GDS"). At 150 um they fill
44% of it, and the placer's target density is 0.5 in place of 0.65. At that
density the centre's registers spread west to under lane 2, so the centre's
window takes in lanes 2 to 5.

Rows stop under the lanes, so the channels and the strip above the band have no
rows at all. Placement blockages would serve as well, but the global placer
counted their area against every fence and arrived at negative target
densities.

============  ======================================================================
top edge      ports
============  ======================================================================
south         ``dbk_`` and ``mc_``. Lane ``i``'s slices of ``dbk_data`` and
              ``mc_pix_data`` lie under lane ``i``. Handshakes, ``clk`` and
              ``rst_n`` sit at the centre
east          ``axi_`` on M4 and M6, within the band's height
west          ``ahb_``, ``hclk``, ``hresetn``, ``scan_`` and ``test_mode``
============  ======================================================================

The east edge carries 624 ``axi_`` pins, spread evenly over the band's height
less 1 um and alternately on M4 and M6. Each layer takes 312 pins at 0.125 um,
about 2.6 M4 tracks or 1.95 M6 tracks apart. Read and write data bits take
turns over the whole height, so that the read data's input buffers and hold
delay cells and the W buffer's output cells share the east end evenly. With
the read data in the south half alone, that corner held the densest cells of
the die and the last markers of the detailed route.

Signals at the top route on M2 to M7. M8 and M9 carry power only.

Power
-----

- The top grid is M7 straps joined to the lanes' M6 supply pins, with wide M8
  and M9 straps as the mesh.
- Supply enters from bumps, each rail on its own 50 um pitch, with the VSS
  bumps 25 um from the VDD bumps. Over the 535.5 x 191.4 um die the array,
  centred and keeping each 16 um pad inside, has 44 VDD and 40 VSS bumps.
- Each bump is modelled as source points across its footprint on the M9
  straps, not as a single point.
- The static drop limit is 3% per rail. The lane's drop and the top's add, and
  we split it as 0.5% inside the lane and 2.5% at the top.
- Each 256x64 SRAM counts 2.0 mW and each 128x64 counts 1.2 mW. A lane's SRAMs
  take 6.4 mW and the engine's 51.2 mW. Cell power comes from the
  workload's activity.

Size
----

The planned sizes were estimates made before the RTL, counted as placed with
hold buffers included. ``CANDIDATES`` stays at 8, and the counts at 8 are far
from the plan, so the planned sizes are corrected here with their derivation.
The design is neither padded nor cut.

==============  ========  ==============  ========  ==========================
level           planned   at synthesis    placed    SRAMs
==============  ========  ==============  ========  ==========================
``rfc_lane``    26,000    14,309          17,377    2 x 256x64, 2 x 128x64
``rfc_top``     14,000    24,251          28,905    none outside the lanes
engine          222,000   138,723         167,921   32
==============  ========  ==============  ========  ==========================

Synthesis counts are after the scan swap. The lane's placed count is taken
after global route and includes 1,814 hold buffers and the clock tree, against
about 2,000 hold buffers expected. The top's is after placement, with the lanes
as an abstract written from the lane's tree database (run record "Top first
placement"). The lane's hold buffers rest on the SRAMs' typical-only Liberty
and the top's count on that abstract, so both placed counts are estimates.
SLVT is 16.9% of the lane's cells at synthesis (LVT 21.5%, RVT 61.6%), and the
top's synthesized netlist has none.

The lane is smaller than planned because its search is cheaper. The plan
sized each candidate unit around 32 Hamming distances and a 32-way minimum.
The nibble search of section "Compressor pipeline" needs no adder or
comparator, and the error sum is a carry-save tree. In the estimate before
placement the lane counted 12,828 cells at ``CANDIDATES = 8`` and 9,015 at 4
(run record "Lane RTL timing before placement"), so a candidate unit is about
950 cells and the eight are a little over half the lane.

The top is larger than planned because the architecture gives the band wide
registers. Its 10,051 flops include:

=============================================  ======
register                                       flops
=============================================  ======
W buffer, 5 x 514                              2,570
tile directory, 64 x (26 + 1)                  1,728
skid buffer, 2 x 561                           1,122
block and pixel slices, 2 x 8 x 64             1,024
R port and fill registers, 2 x 256             512
mid-band W register                            256
``cfg_word`` copies, 8 x 32                    256
=============================================  ======

The rest are the other slice registers, the register file with both crossings,
the AXI channel registers and the row address pipeline. Keeping each lane's
re-registered copies, which synthesis would otherwise merge, costs 388 flops.
The kit's scan flop has only an inverted output, which adds about 3,800
inverters. Flops and inverters alone come to about the top's planned size, and
the logic and the 5,551 buffers of the placed design come in addition.

Throughput
----------

Each direction moves eight blocks a cycle. The workload measures two figures,
with the fabric and motion compensation always ready, and each must be at least
7.9.

- ``compress_blocks_per_cycle`` counts the blocks accepted at ``dbk_`` from the
  first accepted beat to the last.
- ``decompress_blocks_per_cycle`` counts the blocks returned over a run of
  hits.

The drain matches the input rate. With the fabric always ready the only loss
is the pad slot, except that a run of rows shorter than 16 beats after a longer
row can reach the row bound (section "Write engine"). A row of ``B`` beats with
``B`` odd takes ``B + 1`` cycles, so rows of 79 beats or more hold
8 x 79 / 80 = 7.9. Hits take one request a cycle and one tile buffer read a
lane a cycle, which is eight blocks a cycle. At ``CANDIDATES = 4`` compression
is four blocks a cycle, and that run checks only that every block arrives.

RTL freeze
----------

The RTL is frozen at commit 4ecd613. The lane's RTL has not changed since
commit 7302700, and the top's last change, the AXI ports' own reset
synchronizer, is that commit's. Both levels were then taken to GDS and the
sign-off command was run on them (run records "Lane sign-off" and "Top to
GDS"). None of the misses that those runs found calls for an RTL change: the
top's detailed route, its timing, the tie cell's slew, the flat skew and the
lane budgets in context are matters of the floorplan, the clock tree and the
flow, and the lane's five surviving mutants change no value that the
specification defines. From here the RTL changes only as an ECO: a patch
applied to a copy of the frozen sources, with its own sign-off configuration.

Two later changes were made to the frozen top, because it gave wrong data
under legal input: the repair of the resets and crossings at commit ab6cc39,
and the commit of register writes only where ``hresetn`` was high at the end
of their data phase at commit dfdf5f3 (sections "Register file and crossings"
and "Resets"). They change no lane file and no port. The top's layouts since
then hold both: they are laid out from the RTL of commit dfdf5f3 (run record
"Top reset repair, laid out once").

Reconstruction point ECO
------------------------

After closure the decoder's reconstruction point moves from the lower end of
the truncated interval to its middle, switched by bit 31 of ``cfg_word``
(``LANE_CFG[31]``, MIDPOINT). The interface note gives the decoded samples and
the window after a write (section "Reconstruction point"). The frozen RTL,
bench and scripts stay as they are, so make still rebuilds the closed database.
The change is two patches in ``eco/``, one to ``rtl/`` and one to ``model/`` and
``tb/``, which ``make eco-sources`` applies to a copy in ``build/eco/src``. It
fails on a patch that needs an offset or fuzz, so a patch never lands on other
sources than it was made for. ``make eco-lane-synth`` synthesizes the patched
lane with the lane's own script into ``build/eco/rfc_lane/synth.v``, the netlist
that the layout ECO and the sign-off configuration ``signoff/rfc_lane_eco.toml``
start from.

- The lane registers ``cfg_word[31]`` beside bits 6:0, in one flop without a
  reset. Its pin already lies on the east half of the south edge, next to the
  decompressor.
- The reconstruction stage ORs the fill ``f = 2**(p-1)`` into each rebuilt
  sample ahead of the shift by 3. The fill bits are 0 in the coded value, so an
  OR is enough and nothing carries. ``f`` is one plane decode shared by the
  eight samples, and it reaches bits 3:0 of a sample only.
- The compressor is not changed. It still judges its candidates by the lower
  end, so compressed words are the same under either value, and a change also
  applies to tiles that are already buffered.
- A read with lane input edge ``e`` takes the value registered at edge
  ``e + 2``. At the top that is the core's copy five cycles ahead of
  ``mc_pix_valid``.

The change lands in the reconstruction stage (edge 6 to edge 7 of section
"Tile-hit latency"), which was kept loose for it. The figures below are from the
synthesized netlists at SS with ideal clocks and no wires, so they are
estimates before layout. The stage's worst path starts at the plane register in
both, which synthesis left unbuffered (fanout 36 frozen, 84 patched), so most
of the difference is that net's load. The path from the new flop has 678 ps of
slack.

=============================================  ==========  ==========
figure                                         frozen      patched
=============================================  ==========  ==========
lane cells at synthesis                        14,245      14,358
reconstruction stage, worst setup slack        501.8 ps    330.6 ps
first decode stage, worst setup slack          269.0 ps    269.0 ps
=============================================  ==========  ==========

On the routed databases (``eco/reconstruction_slack.tcl`` in OpenSTA at SS with
each database's SPEF and propagated clocks; the SRAM read that feeds the first
decode stage rests on the typical-only view, so these are estimates) the
reconstruction stage keeps 408.1 ps of setup slack in the closed lane and
324.4 ps in the ECO's, above the 100 ps kept for it.

The registers whose next state differs are the new flop and the 32 registers
of bits 3:0 of the rebuilt samples (33 of 2,851). Their fan-in cones in the
patched netlist hold 144 cells that the closed database lacks, and 54 cells of
the closed lane feed only the old cones and fall dead. The layout ECO therefore
adds about 145 instances and removes about 54, some 200 in all against the
specification's bound of 2% of the lane's 17,842 placed cells (356). The
decompressor region keeps 210 um2 of its allowance free for them (section
"Lane floorplan").

The ECO's bench repeats every frozen run with the bit clear and with it set,
and adds two runs. One writes blocks at both ends of every truncated interval
for each start plane and reads the same tiles under both values. The other
changes the bit during a run of hits, by single writes, writes in quick
succession, whole sets and a change while ENABLE is 0. Its checker takes the
value for each beat from the history of register writes and the window of the
interface note, and holds every beat to one value in all lanes and the
change-over to return order.

The encoder is not changed and already rounds the planes it keeps to the
nearest value, so filling the lower planes at the middle of the interval moves
the decoded samples up by about half a step on average. In a scratch copy of
the reference model (not kept in the project), the mean absolute error per
sample rose from 14.14 to 16.28 on uniform random blocks and from 4.80 to 6.61
on smooth ones with the bit set. The ECO is built as specified, and this effect
is listed with the open items.
