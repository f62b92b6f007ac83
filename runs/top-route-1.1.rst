The top's route for release 1.1
===============================

The top built from the sorted synthesis (commit ea6873c) routed far more
slowly than release 1.0's top: 1,425 markers after the fifth pass against 120.
Before routing again we read where those markers lay and what stood there, and
put the fixes into the tree and the grid. All figures below come from
databases on this machine: the stopped build of ea6873c, and copies of its
placement and tree run again with each fix (same synthesis, same lane views).
Release 1.0's own databases were not on the machine, so its figures are those
of its run records.

Where the markers lay
---------------------

The router's report after the fifth pass (``route.drc.rpt-4.rpt``) places
1,269 of the 1,425 markers in the tile directory at the band's centre
(x = 180 to 230 um, y under 30 um), in two columns 6 um wide:

==============================  =======  ==============================================
region                          markers  kinds
==============================  =======  ==============================================
x 194 to 200 um, y 8 to 24 um   625      M2 to M5 shorts, spacing and end-of-line
x 214 to 220 um, y 8 to 24 um   605      keep-outs between signal wires (1,125 of the
                                         1,269); 144 M3 markers against VDD stacks
west end of lane 7's pin rows   43       M3 shorts to the VDD stack column at
(x = 466.3 um, y 32 to 39 um)            x = 466.2 to 466.8 um
west end of lane 6's pin rows   23       the same, at x = 401.4 to 402.0 um
east edge (x over 530 um)       37       M2 to M4 shorts among AXI read data wires and
                                         the VDD stack column at x = 531.0 um
rest of the die                 28
==============================  =======  ==============================================

The global route had no overflow (M3 at 20.0% and M4 at 29.1% of their
capacity), so the markers come from local crowding that the global router does
not see.

What stood there
----------------

Cell area per 5 um bin of the band, read from the databases, shows the cause.
At placement no bin of the directory is over 55%. After the tree stage 11 of
them are over 80%, up to 99% at x = 195 um, y = 15 um. In the 595 um2 of
x = 190 to 225 um, y = 5 to 22 um the global-routed database holds 581 tag
registers, 321 BUFx12 clock buffers, 64 clock gate copies, 215 BUFx4 delay
buffers and 165 HB4 hold cells.

The directory has 64 entries of 26 tag bits, each entry behind its own clock
gate. The placer puts the bits in columns, so every entry spans the whole
directory (x = 192 to 247 um, y = 2 to 20 um). The tree stage cut each gate's
registers by the lane they lie under, and the boundary between lanes 2 and 3
(x = 203.3 um) crosses the directory. Every entry's two parts then had their
means at nearly the same two points, and the 64 gates, 64 copies, the tree
builder's root and leaf buffers for 128 gated nets and the delay buffers
placed ahead of each gate all went to those two points.

At the lanes' pin rows and at the east edge the markers sit on the grid's M2
to M7 via stacks. Each stack carried seven cuts across the 0.544 um M7 strap,
so its M3 pad (``VIA23_1_7_80_80``, 0.52 um wide) crossed fourteen M3 tracks,
on every rail, under every strap. The lane's pins come down on M3 every
0.072 um from 1.08 um east of its west edge, and a strap column that falls on
them leaves about seven pins no straight way down. Release 1.0's last 39
markers were all of this kind (runs/signoff-run.rst).

Fixes
-----

- A gate whose registers span less than one lane pitch (64.4 um) is cut by
  count only (commit a533657). The directory's gates stay whole, and the tree
  stage makes 81 gate copies in place of 147.
- The M2 to M7 stacks take two cuts in each array (``add_pdn_connect
  -max_columns 2``), so their M3 pad is 0.12 um wide and crosses four tracks.
  The global router then counts 1,204,568 M3 resources in place of 1,148,159
  (+4.9%).
- The route writes its marker report after every pass
  (``-drc_report_iter_step 1``).

Tried and not kept:

- Stacks left out of the slice strip below the lanes wherever a lane pin
  lies within 0.3 um (680 stacks). The static drop that OpenROAD's own
  analysis gives on the placed database, with its uniform 50 um bump model
  and default activity, rose from 12.5 to 61.1 mV on VDD at the slice strip,
  since the rails there were left up to 32 um between stacks. The two-cut
  stacks alone gave 15.2 mV VDD and 23.5 mV VSS against 12.5 and 20.1 mV for
  the seven-cut grid. These are relative figures of that model, not the
  sign-off's.
- Gates with fewer than 32 registers driving them without a tree, as ICGx4
  (commit a533657). The directory's bins stayed at 64% at most, but the tag
  registers' clock slew read 225 ps at SS at global route, against the
  sign-off's 60 ps at typical. A BUFx12 beside each gate gave 132 ps and a
  BUFx16f 124 ps (placement estimate): the wire from the gate across 55 um of
  registers dominates. Reverted in commit d8e9d08. Its route was stopped at
  pin access, once the slew was read.
- Each gate put back after the tree where it stood before it. The tree builder
  moves a gate beside its root buffer, so the directory's 64 gates sat at the
  directory's centre. Put back, some gates drove their trees over up to 50 um,
  the latest group's mean arrival rose from 450.5 to 530.5 ps, and the balance
  loop added 982 delay buffers in its first pass in place of 411. Stopped at
  the tree stage, not committed.

Layout routed
-------------

The layout of commit d8e9d08 (whole directory gates with trees, two-cut
stacks) gave, against the stopped build of ea6873c:

================================  ================  ================
figure                            ea6873c           d8e9d08
================================  ================  ================
clock gate copies                 147               81
delay buffers                     749               656
lane pins at SS, CTS              216.1 to 220.9    240.9 to 243.3
directory bins over 80%, CTS      11 (max 99%)      4 (max 92%)
global route setup (flow)         +0.6 ps           +5.8 ps
global route hold (flow)          -9.3 ps           +14.1 ps
global route, SDC alone           +0.6 / -1.5 ps    +9.5 / +13.1 ps
tag registers' clock slew, SS     n/r               57.6 ps
overflow                          0                 0
design area                       74,090 um2        74,028 um2
markers after the first pass      20,211            14,823
================================  ================  ================

The SDC-alone figures are setup at SS and hold at FF on the global route's
parasitics. The remaining dense bins are at the directory's centre (x = 200 to 220 um,
y = 10 to 20 um), where the tree builder put the 64 gates beside their root
buffers.

Detailed route
--------------

The layout of commit d8e9d08 was routed inside the clean ``make signoff``
build (below), on eight threads and at most eleven passes, with nothing but
the lane's sign-off and ECO beside it for its first hour. A first start on the
same database in another checkout gave the same 14,823 markers after the first
pass, so the route repeats at eight threads.

====  ===========  ===========  ========================  =======
pass  release 1.0  this layout  resident memory, end      minutes
====  ===========  ===========  ========================  =======
0     18,463       14,823       11.6 GB                   23
1     4,085        2,864        12.3 GB                   37
2     3,740        2,036        12.1 GB                   27
3     361          242          11.5 GB                   20
4     120          97           11.5 GB                   13
5     60           65           11.5 GB                   14
6     43           45           11.5 GB                   14
7     53           2            11.5 GB                   18
8     39           2            11.5 GB                   4
9     39           0            11.5 GB                   15
====  ===========  ===========  ========================  =======

The route ended with no marker after its tenth pass, the first of the
router's passes on its stubborn tiles, so the eleventh was not needed. The
stage took 190 minutes (pin access and extraction included), and the router's
peak stood at 14.8 GB from the second pass on. The reports after
each pass place the markers:

=========================================  ======  ======  ======  ======  ======  ======
region                                     pass 1  pass 2  pass 3  pass 4  pass 6  pass 8
=========================================  ======  ======  ======  ======  ======  ======
tile directory (x 180 to 235, y under 30)  1,061   763     152     50      44      1
lane 7's pin rows, west end                127     88      42      32      1       1
east edge (x over 500 um)                  404     409     23      14      0       0
other pin rows                             321     227     27      0       0       0
rest of the band                           891     549     15      1       0       0
=========================================  ======  ======  ======  ======  ======  ======

From the fifth pass on the router's load stood at one core, on the directory's
centre (x = 210 to 220 um, y = 10 to 20 um), where the tree builder put the
64 entries' gates beside their root buffers. The east edge, where both earlier tops left
markers, was clear after the sixth pass. The two markers of the eighth and
ninth passes were an M3 spacing marker between two of the directory's gated
clock nets (x = 215.7 um, y = 16.9 um) and an M6 spacing marker between a VDD
stack and a lane 7 input at the west end of its pin row (x = 466.4 um,
y = 38.1 um); the tenth pass cleared both.

The repair stage then found no marker to take a stack away at and removed none
(``supply stacks: 0 stacks (0 shapes) removed at the router's 0 last
markers``), so the grid stays whole. Its flavour swaps changed 2 cells:

::

  route ss: setup WNS 0.9 ps, hold WNS 20.4 ps
  route ff: setup WNS 175.1 ps, hold WNS 7.2 ps
  repair ss: setup WNS 2.3 ps, hold WNS 25.9 ps
  repair ff: setup WNS 175.7 ps, hold WNS 9.6 ps

These are the flow's figures on the router's extraction, with the flow's own
10 ps added to the core inputs' hold.

Third attempt: the lanes kept below the target
----------------------------------------------

The route of d8e9d08 left two own checks short: flat setup at SS (-6.9 ps)
and one lane input's minimum budget in lane 1's context at FF (9.5 ps against
10). Both are timed against the lanes' registers, which stood 11 ps past the
band's mean at the tree stage (467.4 against 456.5 ps). The tree log of the
third attempt, which prints the lanes' mean after each balance pass, shows how
they got there:

::

  balance pass 0: target 450.5 ps, 221 groups from 315.2 to 450.5 ps, 411 delay buffers added
  balance pass 0: lanes' registers at 412.1 ps
  balance pass 1: target 450.5 ps, 221 groups from 413.6 to 449.0 ps, 213 delay buffers added
  balance pass 1: lanes' registers at 443.1 ps

The lanes start 38.4 ps under the target. The first buffer ahead of each lane
pin adds 31.0 ps, not the loop's nominal 22 ps, and left them 7.4 ps under,
just past the 6 ps tolerance. The old rule then added a second buffer, which
added 24.3 ps more and put them 16.9 ps past the target. The lanes now take
only as many buffers as fit below the target at their own measured step, and
a last one only when they stand more than half that step short (commit
c7f0d15). The band's groups keep the old rule, so the band's tree is the same
as before: its tap means agree to 0.1 ps, and only the eight second lane
buffers are gone.

=================================  ================  ================
figure                             d8e9d08           c7f0d15
=================================  ================  ================
lane pins at SS, CTS               240.9 to 243.3    216.1 to 218.7
lanes' registers at SS, CTS        467.4             443.1
band register mean at SS, CTS      456.5             456.5
delay buffers                      656               648
hold buffers, tree stage           2,264             2,264
hold buffers, global route         1,012 + 70        1,050 + 51
global route setup (flow)          +5.8 ps           -1.7 ps
global route hold (flow)           +14.1 ps          +12.7 ps
global route, SDC alone            +9.5 / +13.1 ps   +4.2 / +12.7 ps
tag registers' clock slew, SS      57.6 ps           61.1 ps
overflow                           0                 0
design area                        74,028 um2        74,030 um2
=================================  ================  ================

The flow's global route miss (-1.7 ps, one endpoint) is the path from
``axi_wready`` to the write engine's ``buffer_count[2]_reg``. Its input
reference (``entry_tag[1231]_reg`` at 483.9 ps) and its capture clock are the
band's, which this change leaves as they were; the path's own cells changed
with the tree stage's repair. We routed it, since the repair stage's flavour
swaps had taken the last route from +0.9 to +2.3 ps.

The route ran in a clean clone on eight threads with ``ROUTE_ITERATIONS=10``,
the command of the sign-off script's top-layout step. Beside it ran the last
layout's two release-bar runs (three threads each) for its first 40 minutes,
CI at low priority for at most 43 minutes, and the lane's and the ECO lane's
sign-offs (three threads each) for 25 minutes:

====  ===========  ===========  ===========  ====================  =======
pass  release 1.0  d8e9d08      c7f0d15      memory, c7f0d15 end   minutes
====  ===========  ===========  ===========  ====================  =======
0     18,463       14,823       15,481       11.4 GB               24
1     4,085        2,864        3,191        12.4 GB               37
2     3,740        2,036        2,188        12.4 GB               29
3     361          242          316          12.2 GB               23
4     120          97           89           11.7 GB               14
5     60           65           56           11.7 GB               28
6     43           45           35           11.7 GB               19
7     53           2            27           11.5 GB               12
8     39           2            27           11.5 GB               9
9     39           0            2            11.7 GB               25
10    n/a          n/a          1            11.7 GB               0
====  ===========  ===========  ===========  ====================  =======

The stage took 220 minutes (pin access and extraction included), with a peak
of 14.6 GB from the second pass on. After the third pass 209 of the 316
markers lay in the tile directory, 47 at the east edge and 39 at the west end
of lane 7's pin rows. After the ninth, 16 lay at the west end of lane 7's pin
rows (x = 460 to 470 um, y = 30 to 40 um), 14 of them between VDD or VSS and a
slice signal, and 10 in the directory between the gated clock nets and the
enables of entries 60 and 63. The route ended after the eleventh pass with one
marker, an M4 short between VDD and ``gen_slice[7].u_slice.cmp_block[4]`` at
x = 466.4 um, y = 35.9 um, at the west end of lane 7's pin rows, the spot where
both earlier tops left their last markers.

The repair stage took the stack at that marker away (``supply stacks: 1 stacks
(7 shapes) removed at the router's 1 last markers``) and swapped 2 cells
between flavours:

::

  route ss: setup WNS 5.1 ps, hold WNS 31.1 ps
  route ff: setup WNS 181.3 ps, hold WNS 7.6 ps
  repair ss: setup WNS 7.6 ps, hold WNS 31.1 ps
  repair ff: setup WNS 181.3 ps, hold WNS 10.4 ps
