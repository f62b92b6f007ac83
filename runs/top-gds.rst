Top to GDS
==========

The top was taken from its floorplan to GDS on the lane's routed views (LEF and
SS, FF and TT Liberty of the lane of record "Lane sign-off"), with eight threads.
Figures are the flow's own unless a section names the sign-off command or an
own script. Every figure that includes an SRAM path or the lanes' views rests
on the SRAMs' typical-only Liberty and is an estimate.

Fixes judged at global route
----------------------------

A trial run (its own folder, the lane views of the earlier lane sign-off, the
RTL of commit 99e376a) took the top from floorplan to global route with two
changes to the top flow of commit 4c76771:

* The skid buffer's entries are fenced by their real width (561 bits): lane
  ``i``'s block under lane ``i``, the row and frame ends at the centre, and BASE
  and ROW_PITCH (47 bits an entry), which run from the configuration copy at the
  west end to the row start calculator, free like that calculator. Counted as
  centre units, those 98 bits stood west of the centre's window (the centre
  spanned 77.9 to 281.5 um against 200.2 to 335.2 um) and failed the band check.
* Hold repair first runs within the loads' setup slack (20 ps kept), and only
  then fixes what is left at any cost to setup. Before, three hold buffers on
  the ``axi_wready`` wire, put there for ``axi_wvalid_reg``, cost the W buffer's
  clock-gate enables 89 ps; now the delay sits on that register's branch and
  the enables keep +14 to +18 ps.

Global route then read -5.0 ps of setup (was -38.5 ps), TNS -13.8 ps and hold
-1.2 ps. The four worst paths ran from the core reset synchronizer at the
centre through the AND gates of ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``
and ``axi_arvalid`` to the east edge, about 270 um, against the ports' 550 ps
budget. The RTL now gives the AXI ports a second synchronizer of the same kind
at the east end (commit 4ecd613); bench, coverage and mutants pass with it.

Reset budget
------------

The first full run with the second synchronizer (sources of commit 1705cc8) missed global route by
-87.2 ps, all of it on ``rst_n`` into the east synchronizer. ``rst_n`` is bounded by
``set_max_delay 1000 -ignore_clock_latency``, but its 400 ps input delay was taken
from a register's mean clock arrival, which the bound does not ignore: the
budget started 528 ps after the edge and left 72 ps for the wire. The 400 ps now
count from the clock edge at the pin (commit 99e2237). The shift mode had
3,000 ps there, which no path could meet within the 1 ns bound; it has the same
400 ps now.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` on the trial's placed netlist and the lane's final
netlist passed chains 0 to 3 and 16 and failed the other twelve: the pattern never
reached ``scan_out[4]`` to ``scan_out[15]``. Each of those ports is taken over by
a closing flop after the lanes, and the lanes' output net kept the port's name,
so the written netlist drove each port twice. The stitching now renames that
net (commit 1705cc8), and the placed netlist drives each port once.

Full run
--------

``make THREADS=8 top-final`` on the sources of commit 99e2237 (the views of the
lane of record "Lane sign-off"): die 535.410 x 191.430 um, lanes at
x = 13.392 + 64.368 i, channels of 6.318 um.

============================  ===========  ==========  =========  ===========
stage                         setup WNS    TNS         hold WNS   cells
============================  ===========  ==========  =========  ===========
synthesis                     n/a          n/a         n/a        24,226
placement                     +4.6 ps      0           +12.0 ps
clock tree, after repair      +2.1 ps      0           +6.9 ps    42,734
global route, after repair    +6.2 ps      0           +7.9 ps    43,235
============================  ===========  ==========  =========  ===========

Global route has no overflow on any layer (12% of the M2 to M7 resources) and
602 mm of wire. The tree reaches the lanes' pins at 236 to 252 ps at SS and the
band's registers at a mean of 475.5 ps; 119 clock-gate copies and 869 delay
buffers balance it, and hold repair after the tree added 10,646 buffers. At
FF the lanes' pins are at 154 to 168 ps and the band's mean at 294.5 ps. These are
the flow's own figures on estimated wires; no flat clock measurement has been
made on this run.

Detailed route
--------------

The detailed route did not converge. The router's markers after each pass:

============  ========  ==========
pass          markers   time
============  ========  ==========
0             36,275    28 minutes
1             16,430    38 minutes
2             16,985    26 minutes
============  ========  ==========

The run was stopped 70% through the third pass, at 14,126 markers. Most are
shorts, end-of-line keep-outs and spacing on M2 to M4. The cause lies in the
placement: counted in bins of 5 x 5 um on the global-route database, the
densest bins hold cells over 95 to 100% of their area with 540 to 855 pins (up to
34 pins a um2), all in the AXI engines at the east end and in the centre. In
them sit 40 or so registers of the unit, 20 to 80 hold buffers and up to 23
clock buffers each. The AXI fence (100 x 26.5 um) held its 7,411 cells at 66%
of its area after placement, the global placer's target of 0.65, and the tree
and hold repair then filled it.

Placement for the next run
--------------------------

The AXI fence is 150 um wide, which puts its cells at 44% of its area (1,741.9
um2 in 3,969 um2), and the placer's target density is 0.5, since the band has
about three times the area its cells need. A site of padding on each side of
every core cell in every legalization was tried first and crashed the
legalizer (a segmentation fault in its padding check, in the fenced groups,
with ``-global`` and with the core cells named), so it is not used. At 0.5 two
cells failed legalization within the default reach of 500 sites and 100 rows,
so the first legalization after placement may move cells up to 2,000 sites and
700 rows. The centre's registers then spread west to under lane 2 (177.1 to
253.0 um), which failed the band check's window under lanes 3 and 4; the window
now takes in lanes 2 to 5.

The trial of these settings (sources of commit 1af3ece, own folder, eight
threads; the tree and global route were run from its placed database by hand,
past the band check of the older window, which the new window passes):

============================  ===========  ==========  =========  ===========
stage                         setup WNS    TNS         hold WNS   cells
============================  ===========  ==========  =========  ===========
placement                     +18.2 ps     0           +12.1 ps
clock tree, after repair      +12.7 ps     0           +5.9 ps
global route, after repair    +7.4 ps      0           +3.6 ps    43,329
============================  ===========  ==========  =========  ===========

Global route has no overflow (11.8% of the resources) and 587 mm of wire. Hold
repair after the tree added 6,011 buffers (10,646 in the full run). The
5 x 5 um bins, counted as above:

=====================  ==========  ============
bins with cells over   full run    this trial
=====================  ==========  ============
95% of their area      17          1
90%                    43          4
85%                    73          5
80%                    104         9
70%                    162         29
=====================  ==========  ============

The densest bins left are in the centre (97% at x = 185 um). Global route
holds 3.6 ps of hold against the flow's 10 ps margin.

The trial's detailed route (``flow/top/route.tcl`` on that global route, eight
threads, with a CI run beside it during the first pass) was stopped after its
third pass, at the end of the session's time, before it had converged:

============  ======================  ======================
pass          full run (99e2237)      trial (1af3ece)
============  ======================  ======================
0             36,275 (28 minutes)     28,197 (20 minutes)
1             16,430 (38 minutes)     9,111 (28 minutes)
2             16,985 (26 minutes)     8,114 (23 minutes)
============  ======================  ======================

The trial's markers after the third pass are still mostly end-of-line
keep-outs, shorts and spacing on M2 to M4 (M4 keep-outs 1,145, M2 885).
Whether later passes take them to zero is not known; the router was not given
an iteration cap. No top database has been routed to the end, so there is no
top GDS, and the sign-off command, flat timing, the per-lane budgets in the
eight contexts, the flat clock check and the top's drop have not been run on a
routed top.

Global route with capacity held back
------------------------------------

With every layer at full capacity, the global route of that trial put 96% of
its wire on M2 to M4 (M5 2%, M6 7%, M7 0% of their resources used), and the
detailed route's markers were end-of-line keep-outs, shorts and spacing on M2 to
M4. Three global routes of the same tree database (four threads, five
congestion iterations each) judged how much capacity to hold back:

===================================================  ==========  ==============
held back                                            overflow    M2 demand
===================================================  ==========  ==============
M2 0.6, M3 0.5, M4 0.4, M5 to M7 0.15                1,265       138,244
M2 0.4, M3 0.3, M4 0.2, M5 to M7 0.1                 34          172,426
M2 0.5, M3 0.3                                       0           150,106
none (the trial)                                     0           245,801
===================================================  ==========  ==============

The overflow of the first two lay at the east edge (x over 525 um, y under
20 um), where the column of AXI pins is reached only on M4 and M6. The flow now
holds back 0.5 of M2 and 0.3 of M3 (commit 9273d7e). On the full run's tree
database (sources of commit 9273d7e, eight threads) global route has no
overflow; M4 carries 377,258 of demand (327,043 before), M6 110,369 (66,040)
and M5 47,619 (27,553). After repair it reads -2.8 ps of setup (TNS -7.1 ps,
one path from ``axi_awready`` through a hold buffer to the write responses)
and +4.8 ps of hold, with 908 more hold buffers.

Detailed route, four passes
---------------------------

The router's markers after each pass, on that global route:

============  =====================  =====================  ============================
pass          trial (1af3ece)        this run (9273d7e)     time, this run
============  =====================  =====================  ============================
0             28,197                 21,045                 18 minutes
1             9,111                  6,024                  28 minutes
2             8,114                  5,318                  22 minutes
3             stopped                3,053                  16 minutes
============  =====================  =====================  ============================

The first attempt ran on eight threads without a cap and was stopped in its
fourth pass; it was started again with the passes capped at four
(``ROUTE_ITERATIONS=3``, ``-droute_end_iter 3``, commit d4d9786) so that the
stage ends with a database, on 14 threads. Both attempts gave the same marker
counts pass by pass, and 14 threads took no less time than eight.

The 3,053 markers left lie almost all at the east end: 2,680 (88%) in the last
35 um of the band (x over 500 um), 1,998 of them under y = 10 um, 1,403 in the
corner square of 25 x 10 um at x over 525 um. Most of the rest lie along the
band's top edge at x = 400 to 475 um (195) and at x = 225 um (58). By kind:
end-of-line keep-outs on M4 (537), M3 (246), M5 (216) and M2 (198), spacing on
M4 (253) and M3 (194), and shorts on M2 (242), M4 (187) and M3 (149).

With extracted parasitics the routed top reads -11.6 ps of setup at SS (TNS
-26.9 ps) and -1.1 ps of hold at FF.

Why the east end is full
------------------------

Counted on the global-route database, the 30 um at the east end (x over 505
um, 1,230 um2 of band) hold 4,873 cells in about 660 um2: 852 flops, 627 port
buffers, 197 clock buffers and 1,642 hold buffers. The densest 5 x 5 um bins
of the whole top, by pins, are all there (959, 894 and 874 pins at x = 520 to
530 um, y under 15 um).

Over the whole top, global route holds 12,140 hold buffers. Followed through
their chains to the pins they end on, 7,387 (61%) feed only scan inputs (SI)
and 772 feed SI and other pins; 3,981 are on functional paths alone. The shift
paths from one scan flop to the next take most of the hold repair, and the
flow bars the kit's delay cells (HB1xp67 to HB4xp67), so each is built of
plain buffers.

For the next run, two changes follow from this, neither yet tried: free the
delay cells for hold repair, so that a shift path takes one delay cell rather
than a string of buffers; and lower the cell density at the east end, where
the AXI pins, their buffers and registers and the band's column of scan chain 15
meet.

Post-route repair
-----------------

The ECO stage (``flow/top/repair.tcl``) ran on the routed database: with
extracted parasitics it read -11.6 ps of setup and -1.1 ps of hold, and
``repair_timing`` resized 15 cells and added 37 hold buffers (51 cells new,
resized or moved, 116 nets to route again). The router then took up every net
again from its guides rather than the 116 (track assignment of all 181,238
vertical and 141,653 horizontal wires), and its first pass stood at 298,924
markers 20% of the way through, so the stage was stopped. The final stage
therefore takes the routed database (``FINAL_FROM=route``, commit c510dba);
the repair stage stays in the flow, unproven on the top. Why the router did
not keep the routed nets is not yet known.

Final views
-----------

The final stage on the routed database (fill, DEF, SPEF, netlist, GDS with the
lane's GDS, picture). The netlist first held 111 nets named after the tree's
buffers that drive them (``band_tap_*``, ``spine_*``, ``clock_gate_copy_*``),
which a Verilog module cannot hold beside a cell of that name: the sign-off
command's Yosys read stopped on it, and the flow's own SPEF read dropped about
1,000 coupling capacitors to those nets with a warning. The final stage now
gives such nets a suffix (commit c510dba). With the coupling read, the flow's
timing on the final SPEF is -16.3 ps of setup at SS (TNS -45.1 ps) and -1.3 ps
of hold at FF, against -11.6 and -1.1 ps with it dropped.

Sign-off of the routed top
--------------------------

``signoff run signoff/rfc_top.toml -j 8`` on the final views of the sources of
commit c510dba, with the lane's views and the lane's sign-off report of record
"Lane sign-off". The first full run failed structure, crossings, equiv and rtl
on the configuration, which was then completed (commits 7f895b5 and
ca73e95): the ports that the AXI and AHB use fixes (29 constant outputs, six
unread inputs) are listed with their reasons, the clock-domain handshakes are
listed as synchronizer and qualified crossings, the equivalence holds the
lanes' scan inputs at 0 (the top's stitching rewires them), and the shift
mode holds ``rst_n`` inactive, since with ``test_mode`` high it reached the
AXI handshake outputs through the synchronizer bypass and failed a 1 ns bound
against a 3 ns output budget (-2.81 ns). Runs of those checks alone then
passed. A second full run on the completed configuration, with ``--record``
(``runs/signoff.csv``), ended **SIGNOFF OPEN**: 23 checks pass, and routing,
drc, lvs, slack, electrical and levels fail with rows on the pending list.
Its figures equal the first run's:

===============================  ==============================================
check                            result
===============================  ==============================================
bench, coverage, gatesim         pass (16 runs; 99.9% lines, 99.2% branches)
mutants                          pass, 27 of 30 and 15 of 20
power                            220.9 mW at TT on the workload (202.4 mW in
                                 the lanes' views, an estimate)
ir                               pass, 1.65% on VDD and 1.46% on VSS at the
                                 336 bump points (limit 2.5%)
clocks                           pass, insertion 483.6 ps at SS, skew 45.4 ps,
                                 port skew 16.8 ps at SS
slack                            setup -16.3 ps at SS (4 endpoints), hold
                                 -1.3 ps at FF (4 shift-path endpoints)
electrical                       216 pins over the slew limit at SS, one over
                                 the capacitance limit
routing                          2,952 router markers
drc                              33,618 markers in 216 of 1,080 windows
lvs                              135 shorts
levels                           open: the lane is OPEN
===============================  ==============================================

The slew misses are led by one ``TIEHIx1`` whose constant-one net reaches 79
gate inputs across the band (2.39 ns at SS); the flow has no tie fanout repair.
The other 215 pins reach up to 0.39 ns against 0.32.

Own checks on the final layouts
-------------------------------

``make checks`` (four threads) on the same views:

* SLVT share: 7.71% of 134,951 cells (the top and eight lanes), pass.
* Clock tree: inside the lane, pass at SS and FF in both modes. Flat, from the
  top's clock pin: insertion 471.3 to 579.0 ps at SS (limit 595), but skew
  107.8 ps in both modes (limit 100); the lanes' clock pins lie at 245.4 to
  262.5 ps and the lane's SRAM clock pins spread its own arrivals over 90.5
  ps. At FF both modes pass.
* Flat timing: setup -16.2 ps at SS in func, as the top alone; hold -11.1 ps
  at SS and -9.6 ps at FF in func, from ``dbk_row_end`` and ``dbk_data``
  inputs to the skid buffer's entries, where the top alone reads +6.1 ps or
  more; shift passes (hold +10.6 ps at SS, +3.2 ps at FF).
* Lane budgets in the eight contexts: the check first took the registers'
  falling-edge clock arrival into their mean and moved it half a period late;
  it now takes the rising edge (commit ca73e95). The lane's output hold
  budget (-25 ps) is exceeded in every context at SS, by up to 31 ps (lane 5
  needs -56.3 ps, lane 3 the least at -31.5 ps), because the band's capture
  registers are clocked later than the lane's mean register arrival, and by up
  to 7 ps at FF in three contexts; lane 3's input hold budget by 4 ps at FF.
  An earlier version of this record gave 18 ps at SS, the figure of lane 0
  alone.
* Scan shift: the lane's four chains pass on its final netlist, and the top's
  17 chains (2,025 to 2,029 flops in chains 0 to 15, 248 in chain 16) pass on
  the top's final netlist with the lane's.

Delay cells and tie cells, judged at global route
-------------------------------------------------

Two changes followed from the routed top (commit 7995b7f), judged in a folder
of their own on four threads from the same synthesis:

* Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
  the platform's list bars. It took ``HB4xp67`` throughout: 7,287 of them after
  the tree, where the routed top had 11,232 ``BUFx2`` hold buffers.
* Each constant load gets its own tie cell (``repair_tie_fanout``; 81 TIEHI and
  27 TIELO), and the floorplan stage stops if a tie cell still drives more than
  one load. That check failed on the routed top's floorplan database (two tie
  cells shared) and passes on the trial's.

============================  ==================  ==================  ==================
stage                         routed top          delay cells only    both
============================  ==================  ==================  ==================
placement                     +18.2 / +12.1 ps    +18.2 / +12.1 ps    +6.9 / +12.1 ps
clock tree, after repair      +12.7 / +5.9 ps     +12.2 / +8.2 ps     +16.7 / +4.0 ps
global route, after repair    -2.8 / +4.8 ps      +0.4 / +4.6 ps      +9.8 / +7.1 ps
cells after global route      43,500              39,013              39,321
overflow                      0                   0                   0
============================  ==================  ==================  ==================

Figures are setup at SS and hold at FF. With delay cells alone, the east end's
30 um held 792 hold cells in 80.8 um2 where it had 1,642 in 119.7 um2, and its
densest 5 x 5 um bin 794 pins where it had 959. The flops there (852 of them,
310.6 um2) are unchanged, so the east end is still the densest part of the
band.

The detailed route of that global route (``ROUTE_ITERATIONS=3``, the router on
eight threads) was started and stopped after its second pass, at the end of
the session's time, so it has no database:

============  =========================  =====================
pass          routed top (c510dba)       delay and tie cells
============  =========================  =====================
0             21,045                     19,367
1             6,024                      3,720
============  =========================  =====================

Delay and tie cells, routed to the end
--------------------------------------

The same global route (commit 7995b7f, four threads to global route) was
routed again with eleven passes allowed and the router on eight threads
(``make TOP_OUT=build/top_try4 THREADS=4 ROUTE_THREADS=8 ROUTE_ITERATIONS=10
FINAL_FROM=route top-final``). It converged, though not to zero:

====  =======  ========  ====  =======  ========
pass  markers  minutes   pass  markers  minutes
====  =======  ========  ====  =======  ========
0     19,367   18        6     550      7
1     3,720    27        7     504      3
2     3,205    22        8     482      2
3     1,011    16        9     426      3
4     744      8         10    320      3
5     661      7
====  =======  ========  ====  =======  ========

The route stage read setup +13.7 ps at SS and hold -1.5 ps at FF on the
extracted parasitics, and the final database +9.2 ps and -0.4 ps. Of the 320
markers, 291 lie in the east 10 um, nearly all at the AXI pins on the die
edge (M4 spacing 112, M5 end-of-line keep-out 69, V4 cut spacing 22, M4
rect-only 12), and 22 beside lane 7's pins. The M4 pins were drawn 32 nm wide,
as for M6, but M4 wires are 24 nm and the layer's width table has no 32 nm
entry, so every M4 pin stood 20 nm from a wire on the next track. The floorplan
now draws each pin at its layer's width (commit 9f6aa34).

The post-route repair was tried on this database. It changed two cells and
four nets, and its router still read 294,196 markers at 20% of its first
pass, so it was stopped, as on the first routed top. On the lane's routed
database, 34 nets stripped of their wires and routed again on one thread
finished the first pass with 122 markers, with and without the global router's
incremental calls, so the router does keep routed nets there. On the top's
routed database the same cut of three nets stopped in the router's pin access,
twice alike on four threads:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_slice\[4\].u_slice.tb_data\[10\]_reg/SE does not have access point

So the router, started afresh on the routed top, does not find the access
points that its first run used, and the repair's 294,196 markers are likely the
same fault without the stop. The next step is to run the repair in the routing
session, where the first run's access points are still held, as the OpenROAD
flow scripts do for antenna repair.

``signoff run signoff/rfc_top.toml -j 8 --record`` on this layout (lane views of
record "Lane sign-off") ended SIGNOFF FAIL, 23 checks passing, because two
pending rows no longer had a miss under them (setup and capacitance now pass).
With those rows removed, ``--only slack,electrical`` reads OPEN for both:

.. code-block:: text

   FAIL  slack        31 of 34 items passed, 153 s
           fail pending/setup/func/SS: nothing fails under the pending row rfc_top:slack:setup/func/SS: remove the row
           fail hold/func/FF: -0.000486 ns (at least 0), dbk_row_end to u_distributor.u_skid.entries[512]_reg/D; 1 of 21453 endpoints miss
   OPEN  drc          3 of 11 items passed, 1693 s
           fail rule/V6.S.1-2-3: 33578 of 'Min. spacing between V6 : 45nm' at (531.08, 6.75) in rfc_top, (531.41, 7.29) in rfc_top, ...
                (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The DRC count of the first routed top (33,618) was almost all this rule, not
the route: the band's M2 to M7 via stacks had V6 cuts at 66 nm, 34 nm apart
against 45 nm. The lanes' own M6 to M7 vias already had a wider pitch. The top's
stacks now use 80 nm (commit 9f6aa34); on the grid database the stack via has
seven cuts 48 nm apart, which the deck has not yet judged.

=============================  ======================  ======================
item                           routed top (c510dba)    delay and tie cells
=============================  ======================  ======================
router markers                 3,053 (four passes)     320 (eleven passes)
setup, SS                      -16.3 ps                +9.1 ps
hold, FF                       -1.3 ps (4 endpoints)   -0.5 ps (1 endpoint)
pins over the slew limit, SS   216 (tie net 2.39 ns)   173 (up to 0.41 ns)
capacitance                    one pin over            pass
DRC markers                    33,618                  33,655 (33,578 V6)
LVS shorts                     135                     26
placed cells                   43,500                  39,321
static drop VDD / VSS          1.65% / 1.46%           1.65% / 1.59%
power, workload                220.9 mW                220.7 mW
clock latency, skew            483.6 ps, 45.4 ps       463.4 ps, 57.4 ps
=============================  ======================  ======================

The drop and power are estimates (the lanes' power from their views). The own
checks on the final layouts (``make checks``, the lane of record "Lane
sign-off"):

* SLVT share 7.88% (limit 32%), pass. Scan shift passes on the lane's 4 and
  the top's 17 chains.
* Clock tree: the lane passes alone; flat, insertion 432.3 to 582.1 ps at SS,
  but skew 149.8 ps in both modes (107.8 ps on the first routed top). The
  lanes' clock pins spread 206.4 to 265.6 ps after routing, where the tree
  stage had them at 216.6 to 238.9 ps (lanes 2 and 7 late); in the first
  routed top they were within 17 ps. The new top build (below) has them
  within 6 ps at the tree. At FF the flat skew is 94.0 ps, a pass.
* Flat timing: setup +23.4 ps at SS; hold -14.7 ps at SS and -8.9 ps at FF on
  ``dbk_`` inputs to the skid buffer, where the top alone reads +0.4 ps.
  Shift passes (+1.6 ps at SS, +1.5 ps at FF).
* Lane budgets in context: against the budgets that lane was built to (25 ps
  in, -25 ps out) 7 of 8 contexts miss at SS and 4 of 8 at FF, with outputs
  needing down to -68.9 ps (lane 3); against the new budgets (10 ps, -65 ps)
  only lane 3 misses, at SS.

The flat hold miss and much of the output budget miss have one cause. The
band's registers are delayed to the lanes' mean register arrival, which the top
read from the lane's own report, but that report counts from an edge at the
driving cell of the lane's clock port, whose delay (15.6 ps at SS) the top's
spine already includes. The band's registers therefore stood about 20 ps late
against the lanes' registers. The top now subtracts the arrival at the lane's
clock port loads, which the lane's final stage writes (commit de7b2e5).

Rebuilt on the new lane
-----------------------

The top was built again from its floorplan, in a checkout of its own, on the
lane of commit de7b2e5 and with the pin widths and the band's clock target of
commits de7b2e5 and 9f6aa34. Its grid stage ran before the V6 cut pitch was
changed, so its via stacks are the old ones, and its DRC was not run. The same
settings as above (four threads to global route, eleven capped passes with
the router on eight threads) gave:

======================  ======================  ======================
item                    delay and tie cells     rebuilt on new lane
======================  ======================  ======================
band target at the      469 ps (lane pins       448 ps (lane pins
tree, SS                216.6 to 238.9 ps)      215.2 to 220.8 ps)
global route            +9.8 / +7.1 ps          +10.9 / +2.1 ps
route markers, pass 0   19,367                  17,833
route markers, last     320                     178 (140 in sign-off)
route stage, SS / FF    +13.7 / -1.5 ps         +3.2 / +4.3 ps
final, setup SS         +9.1 ps                 -3.4 ps (1 endpoint)
final, hold FF          -0.5 ps (1 endpoint)    -3.5 ps (2 endpoints)
pins over slew, SS      173                     121
LVS shorts              26                      22
placed cells            39,321                  39,292
static drop VDD / VSS   1.65% / 1.59%           1.65% / 1.48%
flat skew, SS / FF      149.8 / 94.0 ps         95.4 / 63.4 ps
flat hold, SS / FF      -14.7 / -8.9 ps         -3.6 / -3.5 ps
flat setup, SS          +23.4 ps                -1.5 ps
lane budgets            1 of 8 miss at SS       all 8 pass, SS and FF
======================  ======================  ======================

Sign-off ran on it without drc, bench, coverage, mutants, gatesim and rtl
(``--only`` the layout and timing groups, ``-j 8``), so its verdict is partial.
Placement, grid, macros, equivalence, crossings, IR, power, clocks (skew
50.4 ps, port skew 25.2 ps), corners and the constraint checks pass; slack,
electrical, LVS, routing and levels do not. The setup miss is one AXI read data
input (``axi_rdata[166]`` to ``u_tile_manager.beat_data[166]_reg``), and the
hold misses are two shift paths at FF. Of the 178 router markers, 129 are in a
knot of the input buffers for ``axi_rdata`` and ``axi_araddr`` at the south end
of the east edge (x 524 to 530 um, y 2 to 9 um), and 44 beside lane 7's pins,
where the band's via stacks stand next to the skid buffer's registers. The east
edge pins above it are clean.

The band's target change brought the flat skew, hold and budgets near or
inside their limits. Still open: the knot at the south-east corner, the via
stacks beside lane 7, the slew of 121 pins, and a setup and hold repair that
works on the routed top. The database of this run is not kept with the
project; ``make`` rebuilds it.

Post-route repair by flavour swaps
----------------------------------

The post-route repair reroutes nets after its edits, and on the top the router
does not keep the routed nets: run on the rebuilt top's routed database with
four nets touched, it read 635,411 markers at 30% and 819,931 at 50% of its
first pass (stopped). On the lane the same stage routes every net again too
(5,182 markers after its first pass against 5,264 in the route stage), which
is affordable there and not at the top.

The repair therefore changes masters only. The kit's R, L and SL flavours of a
cell share one layout, so a swap keeps the cell's place, pins and wires. On each
endpoint under 8 ps, the cells of its worst path are swapped one flavour at a
time, faster for setup and slower for hold, and a swap is kept only where every
path through the cell's output keeps the other check's 8 ps (commit 3db9bb2).

The first trial read the routed database as saved, where 111 clock buffer
output nets carry their buffer's name. The SPEF reader then took those nets for
the buffers' pins (STA-1652) and left the spine without parasitics
(``spine_half_0`` at 11.1 ps against 57.6 ps after the final stage's renaming),
so the repair judged a clock that was 77 ps too early. The repair now renames
those nets first, as the final stage does (commit 23bfcba). The same reading
explains why the route stage's own timing read +3.2 / +4.3 ps on the rebuilt
top where the final stage read -4.9 / -3.5 ps.

On the rebuilt top's routed database (a trial in its own folder, final stage
and ``--only slack`` run on its result):

==========================  =====================  =====================
item                        before                 after 23 swaps
==========================  =====================  =====================
flow, setup WNS at SS       -4.9 ps                +8.7 ps
flow, hold WNS              -3.5 ps (FF)           +2.4 ps (SS)
sign-off slack, setup       -3.4 ps                +10.3 ps
sign-off slack, hold        -3.5 ps (shift, FF)    +4.2 ps
sign-off slack check        fail                   pass, 33 of 33 items
==========================  =====================  =====================

Two hold endpoints stay under the repair's 8 ps, each with every cell of its
path at the slowest flavour: ``scan_in[4]`` through one buffer into a scan input
(+2.4 ps at SS), and a ``row_start`` register, now swapped to R, into a scan
input (+6.0 ps at FF). No cell is added, moved or routed, so routing, DRC and
LVS are those of the routed database.

Crowded corners spread, repaired by flavour swaps
-------------------------------------------------

The top was built again from its floorplan on the lane of commit de7b2e5 with
the V6 cut pitch, the spreading of crowded bins, the slew and load margins and
the 15 ps hold margin at global route (commit b4c9cb4), the same thread counts
and eleven capped route passes, then repaired by flavour swaps and finished
(commits b15bdbd and earlier, ``make top-final ROUTE_THREADS=8
ROUTE_ITERATIONS=10``).

The spreading pads the cells of every 5 um bin over 650 cell pins by a site on
each side and legalizes again. After the tree it emptied such bins in two
rounds (738, then 316 cells); after global route four rounds left 145 cells in
crowded bins, and the densest bin went from 841 to 704 pins. The router's
markers fell 19,578, 4,540, 4,154, 1,141, 798, 608, 439, 348, 340, 302 and 85
over the eleven passes (the rebuilt top: 17,833 to 178). Of the 85, 61 are
still at the south-east corner (x 525 to 535 um, y 0 to 20 um) and 12 beside
lane 7's pins. The corner's markers lie where the 256 AXI read data nets drop
from their M4 and M6 pins to the input buffers and hold delay cells, within
about 5 um of the edge (x 526 to 531 um, y 3 to 11 um), so the spreading of
cells did not reach their cause.

Global route read setup -24.1 ps on one endpoint, an AXI read data input whose
fast-corner hold had taken two HB4 delay cells (about 160 ps each at SS). The
route stage read -66.6 ps and +0.8 ps, with the clock spine's parasitics lost
to the net names (see above). With the names separated, the repair read
-67.2 ps and -2.8 ps, and 42 flavour swaps (35 for setup, 7 for hold) took it
to +8.0 ps and +8.7 ps in one round.

The first final database lost the router's patches, since the repair saved
the database it had extracted: sign-off then read 13 M2 shapes missing from the
GDS and 16,182 minimum-area markers. The repair now applies its swaps to a fresh
copy of the routed database (commit b15bdbd).

The lanes' clock pins spread 40.1 ps after routing (212.1 to 252.2 ps at SS,
against 215.2 to 220.8 ps at the tree), and the flat skew of that database read
114.9 ps. The spine's root net reached the east half's buffer 27.6 ps after the
west half's, with 166 ps of slew at its input: the router put its east branch
on M4 and its west branch on M6 (the rebuilt top had them the other way round,
and a 15 ps difference). The repair now balances the pins first, by the
flavours of the 15 cells between the clock port and the lanes' clock pins
(commit c492084). Three settings were tried on the same routed database:

===============================  ============  ===========  ==========  ==========
balance                          pin spread    swaps        setup SS    hold SS
===============================  ============  ===========  ==========  ==========
none (commit b15bdbd)            40.1 ps       42           +8.0 ps     +16.3 ps
both sides, to the least spread  5.2 ps        183          +17.8 ps    -3.2 ps
both sides, to 20 ps             10.5 ps       56           +8.1 ps     -2.2 ps
faster flavours only, to 20 ps   20.0 ps       43           +8.6 ps     +4.9 ps
===============================  ============  ===========  ==========  ==========

Setup and hold are the final stage's, but for the third row, whose final stage
was not run (its figures are the repair's, with the SDC read again after the
balance). The second row's repair had kept the reference register picked before
the balance and read +7.1 ps and +14.3 ps, so the SDC is now read again after
it. The hold miss is ``scan_in[4]`` into a scan input of the tile manager.
Slowing the early side moves the band's registers there away from the mean that
the port budgets count from, so only the late side is moved, and only as far as
the flat skew needs.

Sign-off of the balanced top (``signoff run signoff/rfc_top.toml -j 8
--record`` and ``make checks`` on the layouts of commit c492084):

=======================  ======================  ======================
item                     rebuilt on new lane     balanced, commit c492084
=======================  ======================  ======================
route markers, last      178 (140 in sign-off)   85 (66 and 47 shorts)
setup, SS                -3.4 ps (1 endpoint)    +9.4 ps
hold                     -3.5 ps (shift, FF)     +8.4 ps (SS)
pins over slew, SS       121                     8
LVS shorts               22                      4
DRC markers, sampled     not run                 2 (M4.S.1)
clock skew, port skew    50.4 / 25.2 ps          56.4 / 29.3 ps
static drop VDD / VSS    1.65% / 1.48%           1.65% / 1.46%
placed cells             39,292                  40,295
verdict                  partial                 SIGNOFF OPEN
flat skew, SS / FF       95.4 / 63.4 ps          99.7 / 66.8 ps
flat setup, SS           -1.5 ps                 +9.4 ps
flat hold, SS / FF       -3.6 / -3.5 ps          -0.3 / +7.3 ps
lane budgets             all 8 pass              all 8 pass, SS and FF
SLVT share               7.73%                   7.69%
=======================  ======================  ======================

The verdict is open on routing, DRC, LVS, slew and levels (the lane's open
mutant bar). The two DRC markers and most of the routing markers and shorts sit
in the south-east corner; the V6 markers of the grid's via stacks are gone.
The flat hold miss is ``scan_in[4]`` into ``u_tile_manager.entry_tag[826]_reg``
through one buffer already at its slowest flavour: flat timing takes its
reference register 14 ps earlier than the top alone, since its mean includes
the lanes' registers. The 8 slew pins are long nets from weak drivers
(``place6276/A`` on ``u_write_engine.response_row_last``), which the repair's
swaps do not address yet.

Still open: the south-east corner, where the read data wires need room to drop
from their pins (pins spread over the edge, or their first cells kept away from
it); routing the spine's nets on M6 and M7 only, so that the balance is not left
to the router's layer choice; slew repair on the routed top; and the flat hold
of the one scan input. The databases of this run are not kept with the project;
``make`` rebuilds them.

Hold cells by cause, the east edge and the spine's layers
---------------------------------------------------------

The top of commit c492084 placed 40,303 cells against 24,226 at synthesis.
Counted on its global-route database, following each hold cell through its
string to the pins it ends on and back to its source, the hold cells were:

================================  ==================  ==================
group                             commit c492084      commit c57e092
================================  ==================  ==================
shift paths only (SI)             6,394               1,028
port inputs                       1,536               1,489
other functional paths            755                 651
band to lane                      0                   0
total (all HB4xp67)               8,685               3,168
placed cells, fill and taps out   40,303              34,998
================================  ==================  ==================

Shift paths. On the tree database before hold repair, 2,215 of the 10,051 scan
inputs missed hold at FF and 4,400 more lay under the repair's 15 ps margin. A
typical miss ran from ``u_distributor.u_row_address.sample_base[19]_reg`` to
``u_distributor.u_skid.entries[535]_reg``, neighbours in the chain but under
two different clock-gate copies below one tap: the 5% OCV on the 150 ps of
buffers below their common point left -2.8 ps. Neighbours on one leaf read +16
to +19 ps. The chains had been stitched by position before the tree existed, so
7,608 of their links changed leaf. The band part of each core chain is now
stitched again after the tree (``restitch_by_clock_branch``): flops of one leaf
follow each other in the order the chain first met them, and the part's first
and last flops stay, so the wires from the scan_in port and to the lane's pin
keep their buffers. Leaf changes fell to 1,373, and the scan inputs under 15 ps
from 6,600 to 1,040.

The first version moved every buffer off the links, including the long-wire
buffers between the west-edge scan_in ports and the east columns' first flops;
the tree stage then read -435 ps of setup on ``scan_in[15]`` into
``u_tile_manager.axi_araddr[20]_reg/SI`` (an unbuffered 2 ns wire), and was
stopped.

Port inputs. The input budgets count from a reference register at the mean
arrival, and OpenSTA gives the path from that register's clock to the capture
register's no reconvergence credit, so each input carries the 5% OCV of both
trees, about 10% of 330 ps at FF. ``axi_rdata[100]`` read -43.4 ps and
``dbk_data[100]`` -36.7 ps before repair, and each input still takes two HB4
cells. Moving the capture registers' clocks earlier would cut this, but the
port registers must stay within 50 ps of their mean (sign-off ``clocks``),
which leaves too little room at FF; it was not tried. The south and scan inputs
now get 10 ps more margin in the flow's hold repair (a ``-min -10`` input delay
at global route only), since flat timing counts their budgets from a reference
14 ps earlier.

East edge. A placement keep-out now stands along the east edge of the band from
the tree stage on. Two widths were judged at global route (same placed
database, four threads):

================================  ==============  ============  ==============
keep-out                          overflow        wire          setup, initial
================================  ==============  ============  ==============
none (commit c492084)             0               586 mm        +12.4 ps
8 um, clock nets over 40 um on    97 (M6 34, M4   639 mm        not reached
M6 and M7                         27, M2 17)
8 um, spine only on M6 and M7     0               686 mm        -1,006.6 ps
4 um, spine only on M6 and M7     0               614 mm        +8.4 ps
================================  ==============  ============  ==============

At 8 um the cells it displaced piled up at its west side (x = 520 um), where
every overflow lay, across the read data's wires. At 4 um the densest 5 um bins
hold 712 pins (959 before, 650 is the spread's bar) and stand west of the
keep-out at x = 515 to 530 um.

Spine. The router takes one layer range for all nets typed clock. For the global
route the tree's nets under 100 um are typed as signals and the spine's seven
nets keep the clock type with ``-clock M6-M7``; all seven then have their guides
on M6 and M7 alone (M1 to M5 only at their pins). With every clock net over
40 um held there, the gated trunks at the east end overflowed M6.

Global route of commit c57e092 (tree and global route in a scratch folder
with the committed scripts, four threads): no overflow, 614 mm of wire, setup
+10.4 ps and hold -3.8 ps at SS, on a functional path that the repair left
(``u_distributor.u_skid.entries[979]_reg`` into a lane slice, with 90 ps of
clock skew between them). The electrical repairs now keep every wire under 150 um.
