Trimline-RFC integration
========================

Trimline-RFC sits between deblocking, motion compensation and the memory fabric
of one decode cluster, and the chip carries two engines, one for each cluster.
Each engine is one hard block, ``rfc_top``, 535.410 x 191.430 um in ASAP7. It
holds eight hardened lanes (``rfc_lane``, 58.050 x 145.260 um, all in R0) in a
row over a band of shared logic and is built for 1.0 GHz at SS (0.63 V,
100 C). Ports, registers and behaviour are specified in Trimline-RFC interface,
and the floorplan and clocking in Trimline-RFC plan.

The engine is not signed off. The views in this note are those of release
1.1: the top laid from the sources of commit c7f0d15 on the lane of release
1.0's sources, with views written by ``make handoff`` at commit c03f1ed
(manifests in runs/handoff-manifest-1.1.txt). The same databases are behind the
targets table of the project summary (section "Targets and results"). The items
still open are listed at the end.

Ports
-----

===================  ========  ======  ========  ===========  ============
interface            prefix    edge    clock     input delay  output delay
===================  ========  ======  ========  ===========  ============
deblocking           ``dbk_``  south   ``clk``   400 ps       450 ps
motion compensation  ``mc_``   south   ``clk``   400 ps       450 ps
memory fabric        ``axi_``  east    ``clk``   550 ps       550 ps
register port        ``ahb_``  west    ``hclk``  1.0 ns       1.0 ns
===================  ========  ======  ========  ===========  ============

- Lane ``i``'s 64-bit slices of ``dbk_data`` and ``mc_pix_data`` lie on the south
  edge under lane ``i``. The handshakes, ``clk`` and ``rst_n`` are at the centre
  of the south edge.
- The ``axi_`` pins are on M4 and M6 at the east edge, within the height of the
  band of shared logic at the south of the block.
- ``ahb_``, ``hclk``, ``hresetn``, ``scan_in[16:0]``, ``scan_out[16:0]``,
  ``scan_en`` and ``test_mode`` are on the west edge.
- The delays are the neighbours' share of the period. The SDC counts them from
  the clock arrival at one band register, the one nearest the mean arrival of
  all band registers at each corner (see "Clocks").
- ``rst_n`` has the same 400 ps, counted from the clock edge at the pin, and is
  bounded by a 1 ns maximum delay with no hold check.
- ``hresetn`` has the register port's 1.0 ns, for its release. Its path to
  ``ahb_hreadyout`` and ``ahb_hresp`` is set false, since only its asynchronous
  assertion acts on them.

The engine is an AXI4 master with 256-bit data, 40-bit addresses and one ID in
each direction. ID, size, burst, cache, protection, lock, QoS and strobe
signals are not ports, so the fabric ties them to ID 0, size 5 (32 bytes), INCR,
all strobes set and its own defaults. Writes are bursts of 1 to 16 beats with
up to eight awaiting their responses, and reads are single 8-beat bursts, one at
a time. ``axi_bready`` and ``axi_rready`` are high whenever the core is out of
reset. Burst addresses, error counting and stray R beats are specified in
Trimline-RFC interface, sections "Memory fabric" and "Frame addressing".

Clocks
------

======  ==========  ==========  ================================================
mode    ``clk``     ``hclk``    held
======  ==========  ==========  ================================================
func    1.0 ns      2.0 ns      ``scan_en`` 0, ``test_mode`` 0
shift   10 ns       10 ns       ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` 1
======  ==========  ==========  ================================================

``clk`` enters on the south edge at the centre of the block and ``hclk`` on the
west edge. The two are asynchronous, and both must run during their resets.
From the edge at the pin the chip's tree sees 4.85 fF on ``clk`` and 7.07 fF on
``hclk`` at SS (5.30 fF and 7.30 fF at FF), as the Liberty views give them.

The hand-off's ``rfc_top_arrivals.txt`` gives the arrival at the band's
registers from an ideal edge at the pins, measured on the final database with
its SPEF in the OpenROAD runs that write the Liberty views:

======  ======  =========  =========  ========  =========
clock   corner  registers  earliest   mean      latest
======  ======  =========  =========  ========  =========
clk     SS      9,807      402.8 ps   420.6 ps  447.2 ps
clk     TT      9,807      305.7 ps   318.9 ps  341.4 ps
clk     FF      9,807      249.4 ps   260.6 ps  281.9 ps
hclk    SS      248        94.0 ps    99.0 ps   103.8 ps
hclk    TT      248        70.3 ps    75.1 ps   79.2 ps
hclk    FF      248        57.0 ps    61.7 ps   65.4 ps
======  ======  =========  =========  ========  =========

Deblocking and motion compensation register the same buses, and their budgets
count from the mean. Their capture and launch registers must therefore be
clocked at the mean arrival, 420.6 ps after the edge at our ``clk`` pin at SS
and 260.6 ps at FF, on top of whatever the chip's tree adds ahead of the pin.
An offset from the mean comes straight off the 400 ps and 450 ps budgets.

The limits are 595 ps from the pin to any flop or SRAM and 100 ps of skew across
both levels. The targets table gives these figures for the engine, from the
top's sign-off and the project's own checks on the same layout (run record
"Clean sign-off run", section "Release 1.1 layout"):

==========================================  ==============================  ============
item                                        figure                          source
==========================================  ==============================  ============
insertion to the band's registers, mean     436.7 ps at SS                  sign-off
skew among the top's own registers          44.3 ps                         sign-off
skew among the port registers               17.3 ps                         sign-off
insertion to every flop and SRAM, flat      441.2 to 520.1 ps at SS         clock check
skew across both levels, flat               78.9 ps at SS, 50.5 ps at FF    clock check
==========================================  ==============================  ============

The lanes' clock pins lie at 209.3 to 213.5 ps at SS. The tree's balance loop
gives them no more delay buffers than fit below its target, so their registers
stand about 13 ps ahead of the band's mean at the tree stage, not past it.

Sign-off drives ``clk`` through the SDC's ``BUFx4_ASAP7_75t_R``, so its
insertion includes that cell. The flat figures are from
``scripts/clock_tree_check.tcl`` on both netlists with their SPEF.

Lanes
-----

The lane is hardened once and placed eight times. Its ports are registered on
the lane side and its budgets split the period 55% outside and 45% inside,
counted from the mean clock arrival at the lane's registers. The derivation is
in Trimline-RFC plan, section "Port budgets".

=============================================  =====  ===========  ===========  ==========
lane ports                                     dir    outside max  outside min  shift max
=============================================  =====  ===========  ===========  ==========
``cmp_``, ``stg_rd_``, ``tb_``, ``cfg_word``,  in     550 ps       10 ps        5,500 ps
``rst_n``, test inputs
``stg_data``, ``px_data``, ``scan_out``        out    550 ps       -65 ps       5,500 ps
=============================================  =====  ===========  ===========  ==========

The lane's SDC drives its inputs with a ``BUFx4_ASAP7_75t_R`` and loads each
output with 10 fF. ``scripts/lane_budgets.tcl`` found the budgets held in all
eight placed contexts at SS and at FF on the routed top, with the ECO lanes
too. The closest is the 10 ps minimum on the inputs at FF, with 24.8 ps in lane
1's context (``tb_data[21]``).

The lane's ``rfc_lane_arrivals.txt`` comes from its final stage. It counts from
an edge at the SDC's driving cell, whose delay the top's own buffer takes over in
context (14.3 ps at SS and 7.4 ps at FF to the cells behind the pin):

======  =========  =========  ========  =========
corner  registers  earliest   mean      latest
======  =========  =========  ========  =========
SS      2,830      224.3 ps   240.5 ps  263.8 ps
TT      2,830      162.8 ps   175.6 ps  194.0 ps
FF      2,830      128.8 ps   139.8 ps  155.8 ps
======  =========  =========  ========  =========

With the four SRAM clock pins the lane's insertion spans 233.2 to 308.0 ps at
SS against its 350 ps limit (targets table), a spread of 74.8 ps. The lane's
clock pin loads the top's tree with 7.30 fF at SS. The top balances its band
registers to the lanes' mean, and on the routed top the lanes' clock pins lie
within 4.2 ps of each other at SS (209.3 to 213.5 ps).

Power
-----

- The engine's supply pins are its M9 straps. Each bump site is one 1.6 x 16 um
  pin on the strap under its pad, 44 for VDD and 40 for VSS. The bumps of each
  rail lie on their own 50 um pitch, with VSS 25 um from VDD, in an array
  centred on the die (Trimline-RFC plan, section "Power"). The chip's bumps must
  land on these sites, since the drop below was computed with them as sources.
- The lanes' supply pins are their M6 straps, and the top joins them from its
  M7 straps.
- Signals route on M2 to M7. M8 and M9 over the engine carry its power mesh and
  are not free for chip routing.

The static drop limit of 3% per rail is shared between the levels, whose drops
add. The chip's supply must hold the bumps at the rail.

=======  =====  ==================================  =====================================
level    share  measured                            source
=======  =====  ==================================  =====================================
top      2.5%   1.65% VDD, 1.46% VSS at the 336     top sign-off (targets table)
                bump points
lane     0.5%   0.496%, worst rail                  run record "Lane SRAM clocks and
                                                    hold budgets"
=======  =====  ==================================  =====================================

Both drops are estimates, because the SRAMs' power (2.0 mW per 256x64 and
1.2 mW per 128x64, 51.2 mW for the 32) rests on their typical-only views, and
the top's drop takes the lanes' power from their views. On the workload the top's
sign-off reads 220.8 mW at TT, 202.9 mW of it in the lanes' views, which is an
estimate too.

Resets, configuration and software
----------------------------------

- ``rst_n`` asserts asynchronously and must rise synchronously to ``clk``,
  because it is also the memory port's ARESETn and the fabric resets its side
  with it. ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
  requires. The resets may come alone or together, in any order. Their
  minimum lengths and what each one clears are in Trimline-RFC interface,
  section "Resets".
- No core port takes or offers a transfer from the instant ``rst_n`` asserts.
  ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the instant ``hresetn``
  asserts, which may be at any time. A write whose data phase has not ended
  when ``hresetn`` asserts changes nothing, so the engine keeps working on the
  configuration from before until the reset values reach it.
- Software writes the configuration with ``CTRL.ENABLE`` set before traffic.
  After ``rst_n`` the engine fetches its copy by itself. After ``hresetn`` the
  registers are back at their reset values and software must configure the
  engine again (section "Configuration crossing").
- A row may be read through the tile buffer only once ``ROWS_DONE`` shows it
  done, because AXI does not order a read after a write (section "Frame
  addressing").
- After a frame buffer is rewritten, software inverts ``CTRL.INV_TOGGLE`` and
  waits until ``STATUS.INV_DONE`` equals it before reading the buffer again
  (section "Tile directory"). This also holds after ``hresetn``, with a fill
  outstanding or not, counting the inversion from the register's reset value 0.
- ``LANE_CFG[31]`` selects the reconstruction point (section "Reconstruction
  point"). It comes with the ECO. The lanes of the closed database, whose views
  this note hands over, leave ``cfg_word[31]`` unread, so the bit acts only in
  the ECO's views.

The outcome of every case where requests meet is in section "Where requests
meet".

Test
----

The engine has full scan with 17 chains. Chains 0 to 15 are on ``clk``, each
through one chain of two neighbouring lanes and a share of the band's flops.
Chain 16 is the ``hclk`` domain. In shift both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1, and the scan ports take 3.0 ns each way.
``test_mode`` bypasses the core reset synchronizers, so ``rst_n`` acts directly
in test. The chains hold 2,025 to 2,029 flops (0 to 15) and 248 flops (16), and
``scripts/scan_shift.sh`` shifted through all of them on the final netlists.

Hand-off views
--------------

``make handoff`` gathers the views of each level under ``build/handoff/``, one
folder for each database folder in ``HANDOFF_DATABASES`` (by default
``build/rfc_lane`` and ``build/rfc_top``). The ECO's databases join by adding
``build/eco/rfc_lane`` and ``build/eco/rfc_top`` to that list, and they land in
``build/handoff/eco/``. Every step is a stamped stage, so a rerun on unchanged
inputs does nothing, and a missing input stops the target. For the release 1.1 run
it took about 5 minutes on two threads for the four folders, nearly all of it
in the tops' timing models.

=========  ===================================  =========================================
view       files                                made by
=========  ===================================  =========================================
GDS        ``rfc_top.gds``, ``rfc_lane.gds``    ``make top-final`` and ``make lane-final``,
                                                the top's includes the lanes
LEF        ``rfc_top.lef``, ``rfc_lane.lef``    ``write_abstract_lef``, top in
                                                ``flow/top/abstract.tcl``, lane in its
                                                final stage
Liberty    ``rfc_top_{ss,ff,tt}.lib``,          ``write_timing_model``, one corner a
           ``rfc_lane_{ss,ff,tt}.lib``          run, from the func SDC without its
                                                driving cell
netlist    ``rfc_top.v``, ``rfc_lane.v``        the final stages, the top's with the
                                                lanes as ``rfc_lane`` instances
SPEF       ``rfc_top.spef``, ``rfc_lane.spef``  ``extract_parasitics`` in the final stages
SDC        ``rfc_top_{func,shift}.sdc``,        ``constraints/``, as they are
           ``rfc_lane_{func,shift}.sdc``
arrivals   ``rfc_top_arrivals.txt``,            the top's Liberty runs, the lane's
           ``rfc_lane_arrivals.txt``            final stage
=========  ===================================  =========================================

Each folder's ``manifest.txt`` lists the views with their sizes and sha256, and
notes on how they were made. The kit has one extraction rules file
(``rcx_patterns.rules``), so one SPEF serves SS, FF and TT. The SDCs source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. Without that file, the budgets
can be set against the mean from the arrivals file instead.

We read the views of release 1.1 back as follows, as we had read release
1.0's.

- The netlists, SPEF and GDS are the files that the sign-off and the own
  checks read (equal sha256), so their timing is that of the targets table.
  The ECO top's netlist equals the closed top's, since the ECO changes only
  the lanes.
- LEF, read for its outline and pins. Both tops give 535.410 x 191.430 um
  with 1,809 signal pins and their supplies on M9. The lane views are those of
  release 1.0's lane sources, 58.050 x 145.260 um with 300 signal pins and
  their supplies on M6, read so for release 1.0.
- Liberty, the six views of the two tops and the SS views of the two lanes
  read into OpenSTA, each with its one cell.
- GDS, opened in KLayout. Each top has one top cell with eight ``rfc_lane``
  instances, and the SRAMs are empty cells.

On the hand-off of the top of record (commit c492084) we also linked each
netlist alone and flat, timed it with its SPEF and SDC in both modes at SS and
FF, and compared the Liberty's arcs with the netlist's. The figures under
"Limits of the views" come from that hand-off. Those reads were not repeated
on release 1.0's views, whose flow differs in its route and repair.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

From commit ef66037 the layout repeats: two builds of one commit from empty
folders give byte-equal databases at every stage of the lane and the ECO lane,
and of the top up to its global route (runs/rebuild-1.2.rst). The Makefile
fixes every layout stage's thread count, so a rebuild must not change it, and
the placer's cell orientations stand, since ``optimize_mirroring`` did not
repeat. After a rebuild, ``scripts/stage_hashes.sh`` prints the SHA-256 of each
stage's database, netlist and view, to be compared line by line with the run
record. GDS and SPEF files carry their dates, so they are compared through the
databases they are written from. A machine with other tool builds may give
other files, and then the sign-off figures are the comparison.

Limits of the views
~~~~~~~~~~~~~~~~~~~

- The Liberty views model the functional mode only. ``scan_en`` and
  ``test_mode`` carry no arcs, nor do the outputs held constant (such as
  ``axi_araddr[7:0]``) and the inputs the engine ignores. Shift timing needs the
  netlist, SPEF and shift SDC.
- Each arc has one value for early and late. Read in OpenSTA, an output's
  earliest arrival equals its latest, where the netlist with its SPEF reads it
  31 to 293 ps earlier at SS on 13 outputs of the top, and 60 to 67 ps earlier
  on 6 outputs of the lane. Hold at
  the neighbours' registers must therefore be timed on the netlists.
- On the same outputs of the top, the Liberty's latest arrival lies between 24.3 ps
  earlier and 3.4 ps later than the netlist's at SS (16.3 ps earlier to 0.6 ps
  later at FF). The lane's lies 3.6 to 12.4 ps later at SS. Setup at the
  neighbours' registers should also be timed on the netlists, or with that
  margin. The inputs' arcs were not compared.
- The SRAMs (``fakeram_256x64``, ``fakeram7_128x64``) have abstract views only,
  so the GDS holds them as empty cells and DRC and LVS treat them as black boxes.

Open items
----------

Each stands in ``signoff/pending`` with its figure, unless noted.

- Lane sign-off is OPEN on the mutant bar, 25 of 30 caught against 26 needed.
  Two survivors change only gated clock edges and idle SRAM enables, which the
  testbench's activity build checks and catches but the sign-off bench may not
  look at; three change no output (run record "Mutant survivors"). The top's
  ``levels`` check stays open with it.
- The reconstruction point ECO is built (``make eco-lane``, ``make eco-top``):
  the ECO lane is OPEN on the same mutant bar, and the top on it carries the
  closed top's open item above, with a flat skew of 79.5 ps at SS. With the
  bit set, decoded samples sit half a step higher on average, since the encoder
  already rounds (Trimline-RFC plan, section "Reconstruction point ECO").
- Release 1.0's top does not rebuild to its layout (run record "The top's
  synthesis from run to run"); the top's synthesis now gives one netlist in
  every run (not in the pending list).
- The limits of the views above (not in the pending list).
