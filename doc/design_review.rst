Trimline-RFC design review
==========================

The plan was worked through case by case against the requirements before any
design work. Each row is a fault shown by a failing case, with the fix now in the
plan and the testbench run or flow check that covers it. R1 to R12 are the
findings on the architecture plan. S1 to S6 come from a second reading of the
plan, and S7 and S8 from working each reset through both crossings of the
design. E1 and E2 come from working the reconstruction point ECO through the
reference model and the closed databases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``CANDIDATES`` chosen to match the planned size settles at 5 to 7 once hold
       buffers are counted. Eight start planes then need two passes and the
       engine codes four blocks a cycle, not eight. At 4, ``dbk_ready`` took a
       beat every cycle and every second block was lost.
     - high
     - ``CANDIDATES`` stays at 8 and the RTL builds only at 4 and 8. At 4 the
       distributor paces ``dbk_ready`` to every second cycle. A cell count far
       from the plan corrects the planned size.
     - workload, c4
   * - R2
     - The drain ran 16 beats behind the writer on a single-port staging SRAM. A
       one-cycle gap in ``dbk_valid`` moved a row write onto a drain read, and
       the lane, which has no arbitration, lost the row.
     - high
     - One ring of 512 rows over both staging SRAMs. Drain reads come only in
       odd cycles, and a row write waits one cycle behind a drain read in the
       row register. An assertion checks that no SRAM sees a read and a write in
       one cycle.
     - gaps
   * - R3
     - ``hresetn`` alone during a configuration transfer reset the held data
       register while the core sampled it. Every lane kept a torn ``cfg_word``
       and nothing sent it again. The status path failed the same way under
       ``rst_n``.
     - high
     - The crossing's data register has no reset and loads only while request
       and acknowledge are both low. Each reset clears only its own side of the
       handshake. After ``hresetn`` the ``hclk`` side sends its reset values,
       and after ``rst_n`` the core asks for a fresh copy.
     - xfer_sweep
   * - R4
     - ``rst_n`` alone in mid-burst. The fabric still waited for the W beats it
       was owed, and R beats of the cut fill landed in a later fill and
       corrupted its tile.
     - high
     - ``rst_n`` is the memory port's ARESETn, and the fabric resets its side of
       the port with it. Valid and ready outputs fall with the reset.
     - rst_core
   * - R5
     - A gated register whose valid was reset saw no clock edge and kept its
       power-up value, which gave an unknown ``mc_pix_valid`` or a garbage
       beat.
     - high
     - The clock-gate wrapper ORs the active reset into the enable. The
       ``rst_n`` minimum counts the gate's latch cycle.
     - four-state Icarus run, gate-level simulation
   * - R6
     - The reset asserted asynchronously 0.4 ns after an edge while
       ``dbk_ready`` was 1. Deblocking counted a beat that the cleared skid
       buffer dropped.
     - medium
     - Every valid and ready output of the core ports is the AND of its register
       and a reset synchronizer's output (the centre's for ``dbk_`` and ``mc_``,
       a second one at the east end for ``axi_``).
     - rst_core, rst_both
   * - R7
     - Short bursts. A frame of 64,800 blocks ends with 4 beats that never reach
       the 16-beat start, and a shortened burst could cross 4 KB.
     - medium
     - The last burst of a row is shorter (``AWLEN`` is the beats left less
       one), a row with an odd beat count ends in a half row, and every row base
       is a multiple of 512 bytes.
     - rows
   * - R8
     - The decompressor needs about 166 um2 of cells (277 um2 at 60%). The strip
       under tile buffer 0 is 134 um2 and holds the pins, and the SRAM data
       leave by the west faces.
     - medium
     - The decompressor sits against the tile buffers' west faces, in a region
       of about 930 um2 held at 60%. The strip keeps only pins and port
       registers.
     - floorplan check
   * - R9
     - ``tb_`` at 43 bits carries one access, but the plan had a read and a
       write for each SRAM in one cycle.
     - medium
     - One tile buffer command a lane a cycle (none, read, hold or write).
       Misses block, and fills never meet hits.
     - tiles
   * - R10
     - The SRAM read was budgeted at 240 ps, without the 5% OCV. With it the
       read is 252 ps.
     - medium
     - The latency table uses 218 x 1.05 x 1.10 = 252 ps.
     - placed timing of the lane at SS (edge 5 to edge 6), tiles
   * - R11
     - The top's drop was set at 2%. With bumps shared between the rails at
       71 um a rail and one source point each, the top read 3.7 to 4.4%, and
       1.8 to 2.1% at best.
     - medium
     - The 3% is split as 0.5% in the lane and 2.5% at the top. Each rail has its
       own 50 um bump pitch, with sources across each bump's footprint and wide
       M8 and M9 straps.
     - signoff ir at both levels
   * - R12
     - Drain and fill data travelled about 500 um in one cycle, against the
       plan's own rule that no path spans more than half the die.
     - medium
     - R and W data for the four western lanes pass a mid-band register. R data
       for the eastern lanes pass a matching register at the east end, and
       their W data are taken there straight from the lanes, which hold them
       for two cycles. No single-cycle wire is longer than about 300 um.
     - placed timing of the band, per-lane budget check in all eight contexts
   * - S1
     - A tile stays resident until another tile takes its directory entry.
       When software rewrites a frame buffer and reads it again, hits return
       the old pixels.
     - high
     - Invalidation of all 64 entries. Software inverts ``CTRL.INV_TOGGLE``,
       and ``STATUS.INV_DONE`` follows it when the entries are clear.
     - tiles
   * - S2
     - Back-to-back rows with an odd beat count overflow the staging row
       register. With three-beat rows, rows are complete in cycles 1, 2 (half),
       4 and 5 (half), while writes can go only in cycles 2, 4 and 6.
     - high
     - After each row with an odd beat count a pad slot holds ``dbk_ready`` low
       and gives every lane a dummy word that completes the half row. The drain
       discards the dummy.
     - rows
   * - S3
     - Gating ``ahb_hreadyout`` with a reset synchronizer holds it low after
       ``hresetn``. The first AHB-Lite write after the reset is lost, and the
       slave breaks the AHB-Lite rule that HREADYOUT is high during reset.
     - high
     - The slave's bus registers assert their reset with a synchronized copy
       of ``hresetn`` and release it with the pin itself, which AHB-Lite
       releases synchronously. The pin forces ``ahb_hreadyout`` high during the
       reset, and the first transfer after it is taken.
     - rst_fabric
   * - S4
     - A tile fetch can overtake the write of the same reference data, because
       AXI does not order a read after a write. The tile then holds the
       buffer's old contents.
     - medium
     - ``ROWS_DONE`` counts the rows whose last write response has returned. A
       row is read through the tile buffer only after ``ROWS_DONE`` shows it
       done.
     - tiles, with W back-pressure
   * - S5
     - After a core reset, traffic is accepted before the configuration copy
       returns. Blocks are then coded and written under an empty configuration,
       at base address 0. A request raised before ``rst_n`` ended is captured
       when it ends, and its word, loaded before a write made during the reset,
       opens the ports on a stale configuration.
     - high
     - ``dbk_ready`` and ``mc_req_ready`` stay low until a fresh copy with
       ENABLE has arrived. After its reset the core's receiver acknowledges
       without capture a request that is high before it has seen it low. The
       transfer that follows is loaded after the reset, so a write made during
       ``rst_n`` is in the copy that opens the ports.
     - rst_core, rst_both, rst_core_write (BASE, CTRL = 0 and several registers
       written during ``rst_n``, traffic from the first cycle after it),
       rst_core_copy (writes cut by either edge of ``rst_n``, the copy within
       13 ``hclk`` cycles)
   * - S6
     - A clock gate opened by reset clocks the crossing's data register during a
       transfer and changes the word that the other side is sampling. A data
       register whose load enable takes ``hresetn`` directly fails the same way
       when the pin falls close to a loading ``hclk`` edge. Some of its flops
       load and others do not, and the request can still rise.
     - high
     - The crossing's data registers hold through plain enables and never sit
       on a gate that reset opens. ``hresetn`` passes a two-flop synchronizer,
       and the configuration data register loads only at a clean ``hclk`` edge
       outside that synchronized reset and holds until the acknowledge falls.
       Each receiver captures only a request that it has seen rise after its
       own reset.
     - xfer_sweep, rst_fabric, the crossing clock check
       (``check_crossing_clocks.tcl``): every held data register of both
       crossings is clocked from the port through buffers only; seen to fail
       on a copy with one register moved behind a clock gate. The reset path
       check (``check_reset_paths.py``, after the top's synthesis): no crossing
       register input takes ``hresetn`` other than through the synchronizer;
       seen to fail on the netlist of the earlier RTL, where 90 register inputs
       took the pin
   * - S7
     - After a long ``hresetn`` the core's status request, raised before the
       reset, is captured as soon as it ends, so ``ROWS_DONE`` reads a count
       from before the reset.
     - medium
     - The ``hclk`` side's status receiver acknowledges without capture a
       request that is high before it has seen it low after its reset, and the
       next snapshot is taken after the reset.
     - rst_fabric_status (``hresetn`` of 100 to 400 ``hclk`` cycles during
       traffic, ``ROWS_DONE`` read from the first cycle after it)
   * - S8
     - ``hresetn`` returns INV_TOGGLE to 0 while the core's last invalidation
       was at 1. With a fill outstanding, the reset values' copy and the
       software's inverted toggle both arrive before the fill ends, the level
       comparison drops the request, and ``STATUS.INV_DONE`` shows an
       invalidation that never ran, so stale tiles hit.
     - high
     - A copy that inverts the toggle keeps an invalidation pending until one
       runs, and the first copy after ``hresetn`` counts the toggle's reset
       value 0 as done. The core reports INV_DONE unequal to its toggle while
       one is pending, and the ``hclk`` side reads it unequal to INV_TOGGLE from
       an inverting write until the second status transfer after that write's
       transfer was acknowledged.
     - inv_fabric (a fill outstanding across ``hresetn``, CTRL written first or
       last after it, STATUS read from the cycle after the write)
   * - S9
     - The bus registers assert their reset from the two-flop synchronizer, so
       for two ``hclk`` edges after ``hresetn`` falls they still complete a
       data phase with whatever HWDATA the master drives in its reset. The
       configuration sender then loads that set and raises a request of one
       cycle, which the core captures: rows accepted during the reset are
       written at a base that software never wrote, and a cut CTRL write can
       close the ports.
     - high
     - A write is held for two edges after its data phase and commits only if
       the synchronized reset shows the pin high at that data phase's last
       edge. A cut write changes no register and marks nothing as changed, and
       reads return the newest held write.
     - rst_fabric_cut, also run inside rst_fabric (``hresetn`` 0.3 ns after the
       edge that takes a write's address phase, BASE_LO and CTRL, HWDATA 0 in
       the reset, rows offered through it)

   * - E1
     - The encoder rounds the planes it keeps to the nearest value, so a decoder
       that fills the lower planes at the middle of the interval adds half a
       step to most samples. In a scratch copy of the reference model the mean
       absolute error rose from 4.80 to 6.61 per sample on smooth blocks.
     - medium
     - None in the ECO, which is built as the requirements state it; the plan's
       section "Reconstruction point ECO" gives the figures for the architects.
     - midpoint_ends (the exact samples of the interface note at both ends of
       every interval)
   * - E2
     - The closed databases' flat skew stood 0.3 ps under the 100 ps limit, so
       any change inside the lane could break it. With the ECO lane it reads
       100.2 ps at SS.
     - medium
     - The spread of the lanes' clock pins is cut: the spine is routed on M6
       and M7 only and the pins are balanced to 12 ps (not yet routed to the
       end).
     - ``make checks`` on the ECO databases (clock tree, flat)

The rest of the plan held when worked through. The 32-bit word carries every
field of the block code. The tile buffer holds 64 tiles of 8 groups in 512 words
a lane, and fills map onto it without collisions. The lane's 300 or so pins fit
its south edge, its macros come to 2,127 um2, and at the planned size the 54%
outline gave about 63 x 158 um. Eight lanes with their channels fit the die
width, and the band's east-end wiring needs about 32 of its 40 um. The built
lane is smaller (Trimline-RFC plan, sections "Lane floorplan" and "Size"), and
the die with it. The clock plan reaches about 540 ps of the 595 ps insertion
limit. A hit passes nine registers against the 10-cycle bound, and the top's 17
scan chains follow from the paired lane chains and the ``hclk`` chain.
