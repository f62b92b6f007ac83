Trimline-RFC interface
======================

This note specifies what is seen at the ports and registers of ``rfc_top`` and of
the hardened lane ``rfc_lane``. The block code itself is specified in the plan
(section "Block code"). A testbench that follows this note and the plan needs
nothing else.

Conventions
-----------

* A transfer on a valid/ready pair happens at a rising ``clk`` edge where both
  are high. Cycle ``n`` is the interval after edge ``n``. A valid may fall, and
  its payload change, before a transfer.
* Bit ``i`` of a bus is its weight ``2**i``. Lane ``i`` (``u_lane_i``, west to
  east) owns bits ``64*i+63 : 64*i`` of every 512-bit bus and bits
  ``32*i+31 : 32*i`` of every 256-bit AXI data bus.
* Sample ``k`` of a 64-bit block is bits ``8*k+7 : 8*k``. Samples 0 to 3 are the
  upper row of the 4x2 block, left to right, and samples 4 to 7 the lower row.
* All core ports are timed on ``clk`` and all ``ahb_`` ports on ``hclk``.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  =============================================================
port                dir    width   description
==================  =====  ======  =============================================================
``clk``             in     1       core clock, 1.0 GHz
``rst_n``           in     1       core reset, active low, asynchronous assertion
``hclk``            in     1       AHB-Lite clock, 500 MHz, asynchronous to ``clk``
``hresetn``         in     1       AHB-Lite reset, active low, released synchronously to ``hclk``
``scan_en``         in     1       scan shift enable, 0 in functional mode
``test_mode``       in     1       1 in scan modes, bypasses the core reset synchronizer
``scan_in``         in     17      chain inputs; chains 0 to 15 are ``clk`` chains, 16 is ``hclk``
``scan_out``        out    17      chain outputs
==================  =====  ======  =============================================================

Deblocking (``dbk_``)
~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  =============================================================
port                dir    width   description
==================  =====  ======  =============================================================
``dbk_valid``       in     1       a beat of eight blocks is offered
``dbk_ready``       out    1       the engine accepts the beat at this edge
``dbk_data``        in     512     eight blocks, block ``i`` on lane ``i``'s bits
``dbk_row_end``     in     1       this beat is the last of a macroblock row
``dbk_frame_end``   in     1       this beat is the last of the frame; must come with ``dbk_row_end``
==================  =====  ======  =============================================================

``dbk_ready`` comes from a register. It is low while the core is in reset, while
the core holds no valid configuration copy, while ``CTRL.ENABLE`` is 0 in the
core's copy, and while the staging rings have no room. It follows the copy one
cycle later. With ``CANDIDATES = 4`` it is high in at most every second cycle.
After a row with an odd beat count the pad slot takes one issue cycle (see the
plan, section "Staging ring"). With beats offered back to back, ``dbk_ready``
is low for one cycle for each pad slot, at once or, while the skid buffer has
room, some beats later.

At most nine rows can lie between the exit of their first beat from the skid
buffer and the decision of their last burst, and at most eight bursts can wait
for their write responses. When either bound is reached, ``dbk_ready`` falls
until a slot frees. The ports can show more rows between an accepted first beat
and the AW transfer of the row's last burst, because rows wait in the skid
buffer ahead of the bound and decided bursts wait for ``AWREADY`` behind it
(for example 13, with one- and two-beat rows and ``AWREADY`` low now and then).

With the fabric always ready the only loss is the pad slot, except that a run
of rows shorter than 16 beats after a longer row can reach the row bound. Rows
whose bursts all carry 16 beats keep the full rate with the write response up
to 100 cycles after ``WLAST``. A short last burst lowers that figure, to 40
cycles for rows of 18 beats and about three cycles for one-beat rows (plan,
section "Write engine").

Motion compensation (``mc_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  =============================================================
port                dir    width   description
==================  =====  ======  =============================================================
``mc_req_valid``    in     1       a group request is offered
``mc_req_ready``    out    1       the engine accepts the request at this edge
``mc_req_addr``     in     35      byte address bits 39:5 of the requested group
``mc_pix_valid``    out    1       ``mc_pix_data`` carries a group of decoded pixels
``mc_pix_data``     out    512     eight decoded blocks, block ``i`` from lane ``i``
==================  =====  ======  =============================================================

A group is 32 bytes of compressed data (one AXI beat, eight words) and decodes
into one 512-bit pixel beat. A tile is eight consecutive groups, 256 bytes
aligned to 256 bytes. Pixels are returned exactly once for each accepted
request, in request order. ``mc_pix_valid`` has no ready: motion compensation
takes every beat.

A hit accepted in cycle ``n`` (valid and ready high before edge ``n+1``), after
the last R beat of every earlier miss's fill, has ``mc_pix_valid`` high in
cycle ``n+9``. The bound that motion compensation schedules on is 10 cycles.

``mc_req_ready`` comes from a register. It is low while the core is in reset,
without a valid configuration copy, with ``CTRL.ENABLE`` at 0, and from the
cycle after a miss is found until the miss's fill has been written and the
missed request has been issued as a hit. It follows the copy one cycle later.
At most one further request can be accepted after the one that misses. It waits
and is served after the fill. After a fill, ``mc_req_ready`` is high again from
cycle ``r + 2`` and the missed request's pixels come in cycle ``r + 9``, ``r``
being the edge that takes the fill's last R beat.

Memory fabric (``axi_``)
~~~~~~~~~~~~~~~~~~~~~~~~

The engine is an AXI4 master with 256-bit data and 40-bit addresses. It uses one
ID in each direction, INCR bursts and full 32-byte beats, so the ID, size, burst,
cache, protection, lock, QoS and strobe signals are not ports. The fabric ties
them to ID 0, size 5, INCR, all strobes set and its own defaults. ``rst_n`` is
the port's ARESETn: the fabric resets its side of the port together with the
engine.

==================  =====  ======  =============================================================
port                dir    width   description
==================  =====  ======  =============================================================
``axi_awvalid``     out    1
``axi_awready``     in     1
``axi_awaddr``      out    40      bits 4:0 are always 0
``axi_awlen``       out    8       beats less one, 0 to 15
``axi_wvalid``      out    1
``axi_wready``      in     1
``axi_wdata``       out    256     lane ``i``'s word on bits ``32*i+31 : 32*i``
``axi_wlast``       out    1
``axi_bvalid``      in     1
``axi_bready``      out    1       high whenever the core is out of reset
``axi_bresp``       in     2       each SLVERR or DECERR response counts one write error
``axi_arvalid``     out    1
``axi_arready``     in     1
``axi_araddr``      out    40      bits 7:0 are always 0
``axi_arlen``       out    8       always 7
``axi_rvalid``      in     1
``axi_rready``      out    1       high whenever the core is out of reset
``axi_rdata``       in     256     lane ``i``'s word on bits ``32*i+31 : 32*i``
``axi_rresp``       in     2       each beat with SLVERR or DECERR counts one read error
``axi_rlast``       in     1       not needed by the engine, which counts beats
==================  =====  ======  =============================================================

Every ``valid`` and ``ready`` output of the core ports is the AND of its register
and a core reset synchronizer's output (the centre's for ``dbk_`` and ``mc_``, the
east end's for ``axi_``), so it falls in the same instant that ``rst_n`` is asserted. An R beat that arrives with no fill outstanding is
ignored, apart from its error count.

AHB-Lite register port (``ahb_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  =============================================================
port                dir    width   description
==================  =====  ======  =============================================================
``ahb_hsel``        in     1       slave select from the fabric's decoder
``ahb_haddr``       in     8       byte address within the register block
``ahb_htrans``      in     2       IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``      in     1
``ahb_hwdata``      in     32
``ahb_hready``      in     1       the bus's HREADY
``ahb_hreadyout``   out    1
``ahb_hrdata``      out    32
``ahb_hresp``       out    1       OKAY (0) or ERROR (1)
==================  =====  ======  =============================================================

Only 32-bit word transfers are supported, so HSIZE is not a port and
``ahb_haddr[1:0]`` is ignored. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high at an ``hclk`` edge, so BUSY is
treated as IDLE. ``ahb_hrdata`` is 0 outside the data phase of a read. Writes
take effect at the end of the data phase. Reads and writes to the registers below
complete with no wait state and OKAY. An access to an unmapped offset, or a
write to a read-only register, gets the two-cycle ERROR response and changes
nothing.

``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the instant ``hresetn``
asserts, through the reset and in the first cycle after it. The slave holds
each write for two ``hclk`` edges after its data phase ends and commits it to
the register only if a synchronized copy of ``hresetn`` shows that the pin was
high at that data phase's last edge. A transfer whose data phase has not ended
when ``hresetn`` asserts changes nothing. Where the pin falls in the setup
window of that edge, the write is taken or cut as a whole. Reads return the
newest write, committed or still held. The slave's data-phase registers are
reset through the synchronizer but released by ``hresetn`` itself, which
AHB-Lite releases synchronously, so a transfer in the first cycle after
``hresetn`` rises is taken and completes normally.

Registers
---------

All registers are in the ``hclk`` domain. Writable registers are copied to the
core as one configuration word set (see "Configuration crossing"). Read-only
registers show the core's status as of its last status transfer. A read shows
the core's status of at most 32 ``hclk`` cycles before its data phase. After
either reset, reads show a state from after the reset within 32 ``hclk`` cycles
of its end.

=======  ==============  ====  ===========  ===================================================
offset   name            acc   reset        fields
=======  ==============  ====  ===========  ===================================================
0x00     ``CTRL``        RW    0x00000000   [0] ENABLE, [8] INV_TOGGLE, other bits read 0
0x04     ``LANE_CFG``    RW    0x000000FF   the lanes' ``cfg_word``, all 32 bits stored
0x08     ``BASE_LO``     RW    0x00000000   [31:9] frame base address bits 31:9, [8:0] read 0
0x0C     ``BASE_HI``     RW    0x00000000   [7:0] frame base address bits 39:32, other bits read 0
0x10     ``ROW_PITCH``   RW    0x00000000   [15:0] row pitch in units of 512 bytes, other bits read 0
0x14     ``STATUS``      RO    0x00000000   see below
0x18     ``ROWS_DONE``   RO    0x00000000   rows whose last write response has returned
0x1C     ``ERRORS``      RO    0x00000000   [15:0] write error responses, [31:16] read error responses
=======  ==============  ====  ===========  ===================================================

``STATUS`` fields: [0] CONFIGURED (the core holds a configuration copy),
[1] ENABLED (the core holds a copy with ENABLE set), [2] WRITE_ERROR,
[3] READ_ERROR (both sticky until ``rst_n``), [4] FILL_BUSY (from the cycle
after a miss until its request is issued after the fill), [8] INV_DONE (see
"Tile directory").

``LANE_CFG`` fields: [7:0] PLANE_ENABLE, one bit for each start plane; start
plane 7 is always searched, whatever its bit. [30:8] are stored and sent to the
lanes but not used. [31] MIDPOINT picks the decoder's reconstruction point:
at 0 the truncated planes are filled at the lower end of their interval, at 1
in its middle (section "Reconstruction point").

The counters in ``ROWS_DONE`` and ``ERRORS`` wrap and are cleared only by
``rst_n``.

Frame addressing
----------------

A row is the run of deblocking beats up to and including one with
``dbk_row_end``, at most 2**20 - 1 beats. Row ``k`` of a frame (``k`` counts
from 0 after each ``dbk_frame_end``, and from 0 after ``rst_n``, modulo 2**16)
starts at ``(BASE + k * ROW_PITCH * 512) modulo 2**40``. ``BASE`` and
``ROW_PITCH`` are those of the core's configuration copy current at the edge
that accepts the row's first beat. Beat ``j`` of the row, its ``j``-th accepted beat, is written as one
32-byte AXI beat at ``row start + 32 * j``: lane ``i``'s compressed word of
block ``i`` on bits ``32*i+31 : 32*i``.

Bursts: a row is written as 16-beat bursts from its start, and its last burst
carries the remaining 1 to 16 beats (``AWLEN`` is the beats left less one). No
burst crosses a 4 KB boundary, because every burst starts at a multiple of 512
bytes. The write data follow the address order. A row is done when the write
responses of all its bursts have returned, OKAY or not, and ``ROWS_DONE`` then
counts up by one. Rows complete in order.

A row may be read through the tile buffer only after ``ROWS_DONE`` shows it
done. AXI does not order reads after writes, so a tile fetched earlier can hold
the buffer's old contents.

Tile directory
--------------

The directory is direct mapped with 64 entries. For a group at byte address
``A``: tile ``A[39:8]``, index ``A[13:8]``, tag ``A[39:14]`` and group
``A[7:5]``. A request hits when its entry is valid and the tag matches.

On a miss the engine issues one read burst ``ARADDR = {A[39:8], 8'h00}``,
``ARLEN = 7``. Beat ``g`` of the burst is group ``g`` of the tile, and lane
``i`` keeps bits ``32*i+31 : 32*i`` of it. When all eight beats have arrived and
been written, the entry gets the new tag and becomes valid, and the missed
request is served as a hit. If any beat of the fill has a read error the entry
is left invalid, the missed request still returns the pixels decoded from the
data received, and the error is counted.

An invalidation clears all 64 entries. Software asks for one by inverting
``CTRL.INV_TOGGLE`` and then waits until ``STATUS.INV_DONE`` equals it. Software
must invalidate after a frame buffer is rewritten and before it is read again.

The core keeps an invalidation pending from every copy that changes INV_TOGGLE
until one runs. The first copy after ``hresetn`` restarts the toggle from its
reset value 0, which counts as done, so an invalidation runs after ``hresetn``
when that copy changes the toggle or brings it at 1. It runs between two
requests, at once with no fill outstanding and otherwise after the fill's last
R beat. It acts on every request accepted after the copy that asks for it
arrives or, with a fill outstanding then, after that fill's last R beat.
Requests accepted earlier may be served from the old entries. While an
invalidation is pending the core reports INV_DONE as the inverse of its copy's
toggle, and otherwise as the toggle of the last invalidation, which is 0 after
``rst_n``. The first copy after ``rst_n`` with INV_TOGGLE at 1 therefore runs
an invalidation of the already empty directory.

After a write that inverts ``CTRL.INV_TOGGLE``, ``STATUS.INV_DONE`` reads as the
inverse of ``CTRL.INV_TOGGLE`` until the second status transfer after the core
has acknowledged the configuration transfer that carried the write. No status
snapshot older than the copy can then show the inversion as done, and the
procedure above holds after ``hresetn`` as well, with a fill outstanding or not.

Reconstruction point
--------------------

A word coded with start plane ``p`` carries planes ``p`` to ``p-3`` of each
sample. For ``p`` of 4 or more the ``w = p - 3`` planes below them are
truncated, so the word gives only an interval of ``2**w`` samples. Its lower end
is ``b = top * 2**p + pattern * 2**(p-1) + t * 2**(p-3)``, with ``top`` and
``pattern`` the sample's bits of the top and pattern planes and ``t`` its
residual. MIDPOINT sets the decoded sample within the interval. For ``p`` of 3
or less nothing is truncated, and MIDPOINT has no effect.

======  =====  ==================  ===========  ==============
``p``   ``w``  interval            MIDPOINT 0   MIDPOINT 1
======  =====  ==================  ===========  ==============
0 to 3  0      one sample          as coded     as coded
4       1      ``b`` to ``b+1``    ``b``        ``b + 1``
5       2      ``b`` to ``b+3``    ``b``        ``b + 2``
6       3      ``b`` to ``b+7``    ``b``        ``b + 4``
7       4      ``b`` to ``b+15``   ``b``        ``b + 8``
======  =====  ==================  ===========  ==============

In the decoding rule of the plan (section "Block code") the fill is
``f = 2**(p-1)`` with MIDPOINT set and 0 with it clear. The middle of an even
number of samples lies between two of them, and the decoder takes the upper
one, ``b + 2**(w-1)``. The fill sets a bit that is 0 in ``b``, so it never
carries out of the interval and no sample is clipped at 255. The largest
decoded sample is 248, from ``b = 240`` at plane 7.

MIDPOINT changes only the decoding. The compressor still judges its candidates
by the lower end, so the words in memory are the same under either value, and
a change applies to tiles already in the tile buffer.

The encoder rounds ``t`` to nearest and holds it at 3, and it clips a sample to
``2**(p+1) - 1``. A sample at the upper end of an interval is therefore coded
in the next interval up, and samples near the top of the range stay in the last
one. For flat blocks coded at plane ``p`` (the pattern plane then matches
exactly), the decoded samples with MIDPOINT 0 and 1 are:

=====  ===================  ===================  =======================
``p``  lower end            upper end            top of the range
=====  ===================  ===================  =======================
4      2 gives 2 and 3      3 gives 4 and 5      31 to 255 give 30 and 31
5      4 gives 4 and 6      7 gives 8 and 10     63 to 255 give 60 and 62
6      8 gives 8 and 12     15 gives 16 and 20   127 to 255 give 120 and 124
7      16 gives 16 and 24   31 gives 32 and 40   255 gives 240 and 248
=====  ===================  ===================  =======================

The plan's worked example, every sample 200, decodes to 208 and 216.

A pixel beat with ``mc_pix_valid`` high in cycle ``m`` is decoded in all eight
lanes under MIDPOINT of the configuration copy that the core holds in cycle
``m - 5``, for hits and for requests served after a fill alike. A write that
changes MIDPOINT reaches the copy within the window of section "Configuration
crossing". With ``E`` the ``hclk`` edge that ends the write's data phase, that
gives three cases at the ports:

* a beat whose cycle ``m - 5`` begins before ``E`` or within three ``hclk``
  cycles after it is decoded under the old value;
* a beat whose cycle ``m - 5`` begins more than 32 ns after ``E`` is decoded
  under the new value;
* the beats in between change over once, in return order.

After ``rst_n`` the ports open only with a copy loaded after the reset, so
every request accepted then is decoded under the value that the copy brought.

Where requests meet
-------------------

=============================================  ==================================================
case                                            outcome
=============================================  ==================================================
a hit and a fill on one lane                    cannot meet: misses block requests, so no hit is
                                                issued while a fill is in progress
a request during a miss                         at most one is accepted and then held; it is
                                                served after the fill, in order
two requests to one tile, the first a miss      the second waits and then hits
a drain read and a row write on one lane        the read wins, whichever staging SRAM it reads;
                                                the row waits one cycle in the lane's row
                                                register (drain reads come only in odd cycles,
                                                so the next cycle is free)
a configuration write during traffic            ENABLE, PLANE_ENABLE and INV_TOGGLE act when the
                                                copy arrives; a block accepted after the copy
                                                arrives is coded under the new ``cfg_word``, an
                                                earlier one under either (order free), and with
                                                ``CANDIDATES = 4`` a block may have planes 0 to 3
                                                searched under the old value and planes 4 to 6
                                                under the new; BASE and ROW_PITCH apply to rows
                                                whose first beat is accepted after the copy
                                                arrives
ENABLE cleared during traffic                   no further beat or request is accepted; beats
                                                and requests already accepted, with their fills,
                                                are finished
an invalidation during traffic                  takes effect between two requests, for the
                                                requests that section "Tile directory" gives;
                                                which of the earlier requests see it is free
a change of ``LANE_CFG[31]`` during traffic     each pixel beat is decoded under one value in all
                                                eight lanes, and the beats change over once, in
                                                return order, within the window of section
                                                "Configuration crossing"
a row write and a tile fetch of the same row    order free at the fabric; software waits for
                                                ``ROWS_DONE`` (see "Frame addressing")
``rst_n`` during a transfer                     see "Resets"
``hresetn`` during a transfer                   see "Resets"
=============================================  ==================================================

Configuration crossing
----------------------

A write to any RW register marks the set as changed, even one that leaves the
value as it was. When the crossing is idle (request and the synchronized
acknowledge both low) and the set has changed or the core asks for a copy, the
``hclk`` side loads all RW registers into the crossing's data register and
raises the request. The core captures the data once it sees the request and
raises the acknowledge. The ``hclk`` side then drops the request and the core
drops the acknowledge. The data register has no reset, is never clock gated by
a reset, and holds from its load until the acknowledge falls, so the core never
samples a changing word.

A write reaches the core's copy at a ``clk`` edge more than three ``hclk`` cycles
and at most 16 ``hclk`` cycles (32 ns) after the ``hclk`` edge that ends its
data phase. A value overwritten within that window may never reach the copy.
After ``hresetn`` the copy returns to the reset values within the same window,
counted from the ``hclk`` edge at which the reset ends.

Status crosses back the same way and without pause. The core loads a snapshot
of its status whenever its side of the crossing is idle and it is out of reset.

Resets
------

=====================  ==================  ===========================================================
reset                  minimum length      effect
=====================  ==================  ===========================================================
``rst_n`` alone        16 ``clk`` cycles   every core control and valid register is cleared, the
                                           staging rings are emptied, the directory is invalidated,
                                           counters and sticky errors clear and the core's
                                           configuration copy is dropped. Requests accepted before
                                           it return no pixels, and beats not yet written are lost.
                                           The AXI port is reset with the fabric. The ``hclk`` side
                                           keeps its registers.
``hresetn`` alone      4 ``hclk`` cycles   the registers return to their reset values. The core keeps
                                           running on its copy until the ``hclk`` side has sent the
                                           reset values in a fresh transfer (ENABLE then 0). The
                                           toggle restarts from 0 (see "Tile directory").
both                   both minima         as both rows above
=====================  ==================  ===========================================================

``clk`` and ``hclk`` must run during their resets. ``hclk`` may stop outside
``hresetn``. The core keeps its copy, and status resumes when ``hclk`` runs
again. The ``rst_n`` minimum covers the two-stage synchronizer, the registered
reset tree to the lanes (four stages), the clock-gate latch cycle and margin for
the lane pipelines.

After its own reset, the receiver of each crossing (the core's for the
configuration, the ``hclk`` side's for status) acknowledges without capture a
request that is already high before it has seen it low. The sender then drops
the request, and a transfer loaded after the reset follows, because the core
still asks for a copy and always sends status. No transfer cut by either reset
leaves a torn word in the core. The data register loads only at a clean
``hclk`` edge outside the synchronized copy of ``hresetn`` and holds until the
acknowledge falls, and the core captures only a request that it has seen rise
after its own reset.

After ``rst_n`` ends, ``dbk_ready`` and ``mc_req_ready`` stay low until the core
holds a fresh copy with ENABLE set. While the core has no copy, a level crosses
to ``hclk`` and starts a transfer. A request already raised when ``rst_n`` ends
is acknowledged without capture and a fresh transfer follows, so the copy that
opens the ports is always loaded after the reset, and a write made while
``rst_n`` is low is in the first copy after it. With ``hresetn`` high, the core
holds its fresh copy within 14 ``hclk`` cycles (28 ns) of the end of
``rst_n``. The bound covers the request acknowledged without capture and one
extra cycle in each synchronizer of the two round trips.

After ``hresetn`` ends, the first AHB-Lite transfer is taken. Status reads show
zeros until the first status transfer after the reset, which carries a snapshot
taken after it.

Lane ports (``rfc_lane``)
-------------------------

Every lane input is registered on the lane side (edge ``e`` below is the edge
at which the lane's input register takes the value), and every lane output
comes from a lane register. The lane executes each command at a fixed latency
and has no arbitration of its own, apart from the one-row wait of a staging
write behind a drain read.

=================  =====  =====  ===============================================================
port               dir    width  description
=================  =====  =====  ===============================================================
``clk``            in     1
``rst_n``          in     1      synchronous reset, active low, from a top register; the lane
                                 registers it once, so its reset lags the port by one cycle
``scan_en``        in     1
``test_mode``      in     1
``scan_in``        in     4
``scan_out``       out    4
``cfg_word``       in     32     ``LANE_CFG`` from the core's configuration copy; only bits 6:0
                                 and 31 are read
``cmp_valid``      in     1      a block to compress
``cmp_block``      in     64
``cmp_row``        in     9      staging row, 0 to 511, read only with ``cmp_word = 1``
``cmp_word``       in     1      0: first word of the row, 1: second word (completes the row)
``stg_rd_valid``   in     1      drain read
``stg_rd_row``     in     9
``stg_data``       out    64     row read, word 0 on bits 31:0; no reset, unknown until the
                                 first read
``tb_op``          in     2      0 none, 1 read, 2 hold, 3 write
``tb_bank``        in     1      tile buffer SRAM
``tb_row``         in     7
``tb_word``        in     1      word of the row to decode (read)
``tb_data``        in     32     fill word (hold and write)
``px_data``        out    64     decoded block; no reset, unknown from the lane's reset until
                                 the first read after it
=================  =====  =====  ===============================================================

Timing, from the input edge ``e``:

* ``cmp_``: a block with ``cmp_word = 0`` is held until its row partner with
  ``cmp_word = 1`` arrives, which must be the next block the lane gets. The row
  ``{second word, first word}`` is written at the partner's ``cmp_row``, and it
  is in the staging SRAM by edge ``e + 12`` at the latest (``STAGE_LATENCY``),
  ``e`` being the partner's input edge. ``cmp_valid`` may be high in every cycle
  with ``CANDIDATES = 8`` and in at most every second cycle with
  ``CANDIDATES = 4``.
* ``stg_rd_``: the SRAM is read at edge ``e + 1`` and ``stg_data`` holds the row
  from edge ``e + 2`` until the next read. Drain reads come at most every second
  cycle. A drain read delays a pending row write by one cycle, whichever staging
  SRAM either uses.
* ``tb_``: the SRAM ``tb_bank`` is accessed at ``tb_row`` at edge ``e + 1``. A
  hold keeps ``tb_data`` in the lane's fill register. A write stores the row
  ``{tb_data, fill register}``. A read decodes word ``tb_word`` of the row, and
  ``px_data`` holds the block from edge ``e + 4`` until the next read or the
  lane's reset. In reset the lane's clock gates are open, so the decode stages
  reload from the SRAM's output and ``px_data`` may change without a read.
* ``cfg_word[6:0]`` is registered in the lane. A block with input edge ``e`` is
  searched under the latest value registered at or before edge ``e + 4``. With
  ``CANDIDATES = 4`` its planes 4 to 7 are searched one edge later, under the
  value registered at ``e + 5``.
* ``cfg_word[31]`` is registered in the lane. A ``tb_`` read with input edge
  ``e`` is decoded under the latest value registered at or before edge
  ``e + 2``.

Staging row ``r`` is SRAM ``r[8]`` (``u_stage_0`` or ``u_stage_1``), address
``r[7:0]``. Tile word ``w = {index, group}`` is bank ``w[8]``, row ``w[7:1]``,
word ``w[0]``.
