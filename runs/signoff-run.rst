Clean sign-off run
==================

``make signoff`` was started from a clean clone of commit 84e2211, with
``build/`` linked to an empty folder outside the checkout and the locked
limits beside it. The script runs the lane's sign-off, the lane ECO and
the top's layout side by side after the lane's layout, and keeps a stamp for
every step, so a stopped run resumes where it stopped. The top's detailed route
was stopped twice by the kernel's out-of-memory handler, and the run was
resumed at commit 15efbc0 (route capped at eleven passes) and again at commit
4ca010f, whose sources that the steps count are those of 15efbc0. The third
start ran to its end. A last pass at commit 1171850 ran the sign-off steps and
the own checks again after the pending list and the sign-off record were
brought up to date with its results (no layout step ran, since every stamp
held).

Steps
-----

Wall times are those of the script's own record (``build/signoff-all/minutes.txt``).

=====================  ============  ===========  =====================================================
step                   start (UTC)   minutes      result
=====================  ============  ===========  =====================================================
lane-layout            18:12         47           pass; every lane database equals the lane of record's
                                                  byte for byte (``synth.v``, ``repair.odb``, ``final.v``,
                                                  the LEF and the SS and FF Liberty)
four-state             18:58         1            pass
lane-signoff           18:58         18           SIGNOFF OPEN, 28 checks pass, open on mutants only
lane-eco-layout        18:58         18           pass
lane-eco-signoff       19:17         24           SIGNOFF OPEN, 29 checks pass, open on mutants only
top-layout             18:58         80           fail: the detailed route was killed at 20:19
top-eco-layout         20:19         122          fail: ``make eco-top`` started the top's route again,
                                                  killed at 22:20 in its twelfth pass
top-signoff,           20:19         14, 5        run on missing databases and failed; the script now
own-checks                                        runs no step whose inputs are missing
*resumed at 15efbc0*   22:27                      lane steps kept their stamps; lane sign-offs ran again
                                                  (22 and 28 minutes, both OPEN on mutants only)
top-layout             22:27         stopped      route 128 minutes, repair 4 minutes; the run
                                                  was stopped in the final stage
*resumed at 4ca010f*   01:12                      every layout stamp held up to the final stage
top-layout             01:12         3            pass (final stage, 168 s)
top-eco-layout         01:15         3            pass (the ECO top is the closed top's routed
                                                  database finished on the ECO lane's views)
top-signoff            01:15         54           SIGNOFF FAIL: drc, electrical and record failed,
                                                  open: routing, lvs, levels (below)
top-eco-signoff        01:18         61           the same
own-checks             01:15         59           fail: flat skew 105.3 ps at SS
eco-checks             01:18         59           fail: flat skew 105.8 ps at SS
crossing-clocks        02:13         0            pass
*rerun at 1171850*     02:35                      every layout stamp held
lane-signoff           02:35         22           SIGNOFF OPEN, 28 checks pass, open on mutants only
lane-eco-signoff       02:57         33           SIGNOFF OPEN, 29 checks pass, open on mutants only
top-signoff            02:35         57           SIGNOFF FAIL: power, IR and levels could not run
                                                  (no ``build/signoff/rfc_lane/report.json``, below);
                                                  open: routing, lvs
top-eco-signoff        02:36         64           SIGNOFF OPEN, 27 checks pass, open: routing, lvs,
                                                  levels
own-checks             02:35         62           fail: flat skew 105.3 ps at SS, all else passes
eco-checks             02:36         63           fail: flat skew 105.8 ps at SS, all else passes
top sign-off alone     03:40         60           SIGNOFF OPEN, 27 checks pass, open: routing, lvs,
                                                  levels
=====================  ============  ===========  =====================================================

The top's two failures besides the open rows were of the pending list and the
record, not of the layout. The slew and DRC checks passed, so their pending
rows had to go ("nothing fails under the pending row"), and the record check
compared the cell area and wire length with the top of record's (6,464.4 um2
against 6,940.2, 541,941 um against 528,655). The pending list was brought up
to date (commit 4528e67), the record renewed with ``signoff run --only
placement,routing --record`` on both top configurations (commit f6f9106), and
the sign-off steps were run again.

In that last pass every layout stamp held, so the top's sign-off started at
once, beside the lane's. The lane's run empties ``build/signoff/rfc_lane``
first, and the top's power, IR and levels checks read the lane's report from
there:

::

  ERROR power        0 of 1 items passed, 1002 s
          error run: macro.report: there is no file build/signoff/rfc_lane/report.json

In the full run the top's route had kept it behind the lane's sign-off by
hours. The script now starts each top sign-off after its lane's has ended and
counts the lane's report in the step's stamp (commit f906368). The closed top's
run was then started alone on the same databases and at the same commit
(``signoff run signoff/rfc_top.toml -j 4 --out build/signoff/rfc_top``), and
its verdict stands for the step. The ECO top's run read the ECO lane's report
of the pass before for power and IR (its lane's run started 21 minutes later),
from the same databases, and the new one for levels. ``make signoff`` has not
been run again with the fixed script.

Detailed route
--------------

The third start (commit 15efbc0, eleven passes, 8 threads) repeated the
second start's markers pass for pass. The router's own lines give its resident
memory after each pass:

====  =============  =======  ===============  ============
pass  top of record  markers  resident memory  minutes
====  =============  =======  ===============  ============
0     19,578         18,463   11.2 GB          20
1     4,540          4,085    12.2 GB          31
2     4,154          3,740    11.7 GB          27
3     1,141          361      11.5 GB          20
4     798            120      11.5 GB          10
5     n/r            60       11.5 GB          6
6     n/r            43       11.4 GB          3
7     n/r            53       11.4 GB          2
8     n/r            39       11.4 GB          2
9     n/r            39       11.4 GB          2
10    85             39       11.4 GB          2
====  =============  =======  ===============  ============

Its peak stood at 14.9 GB from the second pass to the end, and the route took
122 minutes (13 h 10 min of CPU time). In the second start the twelfth pass
had grown to 36.2 GB when it was killed.

After the fourth pass, 17 of the 120 markers lie in the east 35 um (x over 500
um) against 670 of 798 on the top of record: the knot at the south-east corner
is gone. The 39 left from the eighth pass are all on M3: 31 shorts and 8
spacing markers between signal wires and the M3 pads of the grid's M2 to M7 via
stacks (``VIA23_1_7_80_80``, 0.52 um wide, under every M7 strap on every rail),
most beside the lanes' pin rows (y = 30 to 40 um at x = 401.8 and 466.6 um,
under lanes 6 and 7) and at the east edge. On its extracted parasitics the
routed top read setup +9.5 ps and hold +9.6 ps at SS, setup +189.1 ps and hold
+3.1 ps at FF. The repair stage's flavour swaps (5 cells) took hold at FF to
+8.1 ps.

Via stacks at the last markers
------------------------------

The repair stage removed 37 stacks (248 shapes) at the router's 39 last
markers, and the supply check read every shape of VDD and VSS connected. The
sign-off's routing check then found 2 of the 39 left, on the same spots:

::

  fail rules/Short/M3: 1 ... VDD and clknet_2_0__leaf_gen_slice[6].u_slice.block_clock at 401.805 33.210 um
  fail rules/Metal_Spacing/M3: 1 ... VSS and net10490 at 212.733 38.364 um

Read back from the repaired database, both stacks are whole. Three stacks
stand 0.54 um apart under each M8 strap, one on each cell row, and the strap's
M7 to M8 via (0.54 x 1.6 um) covers all three. At these two markers the
stage's search met that via first, took its centre as the stack's height and
removed only shapes centred there: the M7 to M8 via itself. The fix is to take
only the stack's vias (no taller than 80 nm) as a hit. Tried on a copy of the
routed database, not saved, the search so restricted found 37 stacks again,
now with both of these among them, and removed 259 shapes (seven a stack)
instead of 248. The supply check and the sign-off were not run on it. It
needs a new repair stage, so it comes after release 1.0.

The LVS check's one short is the routing check's VDD short. DRC, in the 216
sampled windows, found none of the kit's judged rules broken.

Static IR drop before and after the removal
-------------------------------------------

``signoff run --only ir`` on the routed database (nets renamed apart from
cells as the repair stage does, since the netlist written from the routed
database cannot hold a wire and a cell of one name), against the full sign-off
on the final database:

========  ===============  ===================================  ===================================
rail      top of record    clean run, routed                    clean run, final
========  ===============  ===================================  ===================================
VDD       1.65%            1.6516%, 11.6 mV at ``u_lane_7``     1.6519%, 11.6 mV at ``u_lane_7``
                           (492.993, 113.217)                   (492.993, 113.217)
VSS       1.46%            1.4606%, 10.2 mV at ``u_lane_2``     1.8366%, 12.9 mV at ``hold14759``
                           (171.153, 112.833)                   (534.033, 2.7)
========  ===============  ===================================  ===================================

The removal moved the VSS drop from 1.46% to 1.84%, within the top's 2.5%
share. Its worst point moved to the bottom row at the east edge, 8 um east of
two removed VSS stacks (markers at x = 525.7 um, y = 2.7 and 5.9 um). VDD did
not move. Between the two databases also lie the repair's 5 flavour swaps and
the fill, which draws no current. Both drops are estimates, since the lanes'
power comes from their views.

Flat timing and clock
---------------------

The own checks (``make checks``) on the clean run's closed and ECO layouts,
from the last pass:

=====================================  ===========================  ===========================
check                                  closed                       ECO
=====================================  ===========================  ===========================
flat setup, func, SS / FF              +2.4 / +184.2 ps             +1.9 / +183.6 ps
flat hold, func, SS / FF               +9.9 / +8.1 ps               +9.9 / +8.1 ps
flat setup, shift, SS / FF             +798.3 / +901.6 ps           +798.3 / +901.6 ps
flat hold, shift, SS / FF              +23.2 / +9.6 ps              +23.6 / +9.6 ps
flat skew, func and shift, SS          **105.3 / 105.2 ps**         **105.8 / 105.8 ps**
flat skew, FF                          51.5 ps                      51.9 ps
flat insertion, SS                     455.2 to 560.4 ps            455.2 to 561.0 ps
lane skew at SS, every flop and SRAM   73.6 ps                      74.2 ps
lane port budgets, 8 contexts, SS, FF  pass                         pass
scan shift, lane / top                 4 / 17 chains pass           4 / 17 chains pass
SLVT share                             7.92%                        7.89%
=====================================  ===========================  ===========================

Flat hold, which missed by 0.3 ps on the top of record, now passes, and the
slew check passes at every corner without the post-route ECO stage. Its
pending row and the slew rows are gone.

Flat skew misses by 5.3 ps. Lane 6's clock pin arrives 20 ps before the
others' (221.7 ps against 241.9 to 253.4 ps at SS), and lane 6's staging SRAM
is the earliest sink. The tree's report at CTS already shows it (lane pins
241.5, 241.7, 236.2, 252.8, 244.6, 242.7, 218.6 and 240.6 ps at SS). The
balance loop only adds delay in steps of 22 ps. It aimed every group at the
latest group's 454 ps, took seven lanes' registers past it to 463.7 to 480.3
ps, and left lane 6 at 446.1 ps. The post-route spine balance kept the pins'
spread at 27.1 ps. A target taken again after each pass, or a finer step for
the lane pins, is the next change to the tree, after release 1.0.

The release bars
----------------

Each configuration ran once with ``--release`` on the clean run's databases,
at commit 1171850, each in its own folder (``build/signoff/NAME_release``):

================  ============================================================
configuration     printed
================  ============================================================
rfc_lane          SIGNOFF FAIL, 28 passed; failed: mutants (25 of 30 caught,
                  83.3% against 85%); not applicable: frozen, antenna, rebuilt,
                  levels, faults. Setup +138.8 ps, hold +10.3 ps
rfc_lane_eco      SIGNOFF FAIL, 29 passed; failed: mutants (25 of 30, the
                  frozen lane's survivors); eco_changed_pct 1.18. Setup
                  +139.0 ps, hold +10.2 ps
rfc_top           SIGNOFF FAIL, 27 passed; failed: routing, lvs, levels; not
                  applicable: frozen, antenna, rebuilt, faults. Setup +9.2 ps,
                  hold +8.1 ps
rfc_top_eco       SIGNOFF FAIL, 27 passed; failed: routing, lvs, levels; not
                  applicable: frozen, antenna, rebuilt, faults. Setup +9.2 ps,
                  hold +8.1 ps
================  ============================================================

A release run fails on any open item, and each of the four fails on its open
rows alone: the lanes on the mutant bar under its ``tool:`` row, the tops on
the two via stacks' markers and short and on the lane's verdict.

Hand-off views
--------------

``make handoff HANDOFF_DATABASES="build/rfc_lane build/rfc_top
build/eco/rfc_lane build/eco/rfc_top"`` ran on the clean run's databases in
about 5 minutes on two threads (the two lane folders' views were stamped from
an earlier call on the same databases). The four manifests name commit 1171850,
whose sources are those of 15efbc0 for every stage. The top's netlist, SPEF
and GDS are the same files (by sha256) that the sign-off and the own checks
read, and the ECO top's netlist equals the closed top's. The LEF, Liberty and
GDS views were read back: both tops' LEF give 535.410 x 191.430 um with 1,809
signal pins and the supplies on M9, the lanes' 58.050 x 145.260 um with 300
signal pins and the supplies on M6; the six top and two lane Liberty files
load in OpenSTA; each top GDS has one top cell with eight ``rfc_lane``
instances.

Not run
-------

- ``make top-eco`` (the post-route ECO stage with its own route): no layout
  change comes before release 1.0.
- The sorted synthesis of the top (run record "The top's synthesis from run
  to run") through placement and route.

Release 1.1 run
---------------

``make signoff`` was run again for release 1.1 in a clean clone with
``build/`` linked to an empty folder outside the checkout. The lane was laid
first with ``make THREADS=4 lane-final`` at commit aad81f5 (16:28 to 17:25),
the command that the script's first step runs. Its databases, LEF, Liberty
views and register arrivals equal those of the lane laid on this machine after
release 1.0, byte for byte (its GDS and SPEF differ only in the dates they
carry). The top's stages from synthesis to global route of commit d8e9d08 were
made in a second clone of the same sources from the same lane views, and
copied in. Their stamps, which hash each stage's inputs and command, held in
the clean build. The top's route, repair and final stages then ran there with
``make THREADS=4 ROUTE_THREADS=8 ROUTE_ITERATIONS=10 top-final``, the command of
the script's top-layout step (route record: runs/top-route-1.1.rst).

The script itself was started twice. The first start (commit a533657, 17:26)
ran the lane's sign-off and the lane ECO while the top's first route of the
direct-drive tree was stopped at pin access. The second (commit eb911a4,
20:54) found every layout stamp current. Its two top sign-offs were stopped
after 8 and 4 minutes, because the pending list still held the routing and LVS
rows that this top no longer fails, and a row with nothing under it fails
(``nothing fails under the pending row rfc_top:lvs:shorts: remove the row``).
Both ran again alone at commit 50fe08a, with the rows removed, on the same
databases.

=====================  ============  ===========  =====================================================
step                   start (UTC)   minutes      result
=====================  ============  ===========  =====================================================
lane-final (make)      16:28         57           pass; the lane of record on this machine, byte for byte
*first start, a533657* 17:26
lane-layout            17:26         0            pass (every stage current)
four-state             17:26         1            pass
lane-signoff           17:26         21           SIGNOFF OPEN, 28 checks pass, open on mutants only
lane-eco-layout        17:26         21           pass
lane-eco-signoff       17:47         27           SIGNOFF OPEN, 29 checks pass, open on mutants only
top-layout             17:26         2            stopped: the route of commit a533657 (no trees on
                                                  the directory's gates) was killed at pin access
top-final (make)       17:37         197          pass, commit d8e9d08: route 190 minutes to 0 markers,
                                                  repair (no stack removed), final 157 s
*second start, eb911a4* 20:54                     every layout stamp current
top-eco-layout         20:54         3            pass
top-signoff            20:54         8            stopped, stale pending rows (above)
top-eco-signoff        20:57         4            stopped, the same
own-checks             20:54         67           fail: flat setup -6.9 ps at SS; lane 1's budget at
                                                  FF 0.5 ps short; flat skew 88.4 ps passes
eco-checks             20:57         61           fail: the same (-6.7 ps; 0.7 ps); flat skew 89.2 ps
*alone, 50fe08a*       21:02
top sign-off           21:02         52           SIGNOFF OPEN, 29 checks pass, open: levels (the
                                                  lane's verdict); setup +2.8 ps, hold +9.6 ps
ECO top sign-off       21:02         61           SIGNOFF OPEN, 29 checks pass, open: levels
=====================  ============  ===========  =====================================================

Both tops pass routing (0 markers), LVS (no short) and DRC (0 violations in
the 216 sampled windows), setup +2.8 ps at SS and +175.6 ps at FF, hold +25.9
ps at SS and +9.6 ps at FF, clock slew 54.5 ps at TT, static IR 1.65% VDD and
1.46% VSS (1.656% worst with the ECO lanes), 220.8 mW at TT (221.4 mW with the
ECO lanes), and the top's mutants (27 of 30). Each is open only on ``levels``,
which follows its lane's OPEN verdict. Their record check passed against
``runs/signoff.csv`` after ``signoff run --only ... --record`` had renewed the
top's size, placement, routing and constraint figures (24,714 cells at
synthesis against release 1.0's 24,226).

The lanes' sign-offs are those of release 1.0's lane sources, rebuilt: setup
+138.5 ps and hold +11.2 ps on the lane, +139.1 ps and +11.3 ps on the ECO
lane, 17,847 and 17,952 placed cells, and the same open mutant row as at
release 1.0 (25 of 30 caught, 8 more proved equivalent).

Own checks
~~~~~~~~~~

``make checks`` on the closed and the ECO layouts (steps own-checks and
eco-checks of the second start):

=========================================  ============================  ============================
check                                      closed                        ECO lanes
=========================================  ============================  ============================
flat skew, functional, SS                  88.4 ps (466.5 to 554.9 ps)   89.2 ps (466.5 to 555.7 ps)
flat skew, functional, FF                  45.9 ps                       46.2 ps
flat skew, shift, SS and FF                88.7 ps, 46.0 ps              89.5 ps, 46.3 ps
lane insertion, SS                         233.2 to 308.0 ps (74.8 ps)   the same
flat setup, functional, SS                 **-6.9 ps** (TNS -8.6 ps)     **-6.7 ps** (TNS -8.1 ps)
flat setup, functional, FF                 +169.2 ps                     pass
flat hold, functional, SS and FF           +31.4 ps, +9.6 ps             +31.4 ps, +9.6 ps
flat timing, shift                         pass (hold +10.7 ps at FF)    pass
lane budgets in 8 contexts, SS             pass                          pass
lane budgets in 8 contexts, FF             **lane 1: 9.5 ps against 10** **lane 1: 9.3 ps against 10**
SLVT share                                 7.89%                         7.86%
lane scan, four chains                     pass (707 to 708 flops)       pass (707 to 709 flops)
=========================================  ============================  ============================

Both failing endpoints of flat setup are enables of two copies of the W
buffer's beat clock gate, behind ``axi_wready``:

::

  480.7  1030.7 ^ input external delay      (550 ps after the mean of every register)
                1230.1 ^ clock_gate_copy_78/ENA (ICGx1_ASAP7_75t_R)
         1300.3 ^ clock_gate_copy_78/CLK    (clock network delay 330.3 ps)
          -77.1   library setup time
          -6.9    slack (VIOLATED)

The port budget counts from the mean of every register, the lanes' included,
while the top's own sign-off counts from the band's registers. At the tree
stage the lanes' registers stood at 467 ps against the band's 456.5 ps: the
balance loop adds at least one 22 ps buffer to a group that lies 6 ps or more
under its target, and the eight lanes, 8 ps under it, went 14 ps past it. The
lane 1 budget misses are on the hold side of the same offset, since a lane's
minimum input budget counts from its own mean register clock. The fix is in
the balance loop (a step no larger than twice its tolerance for the lanes'
group, or a target taken again after each pass), and needs a new tree and
route.

Release bars and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes ran once each with ``--release`` on this run's databases, at commit
d8e9d08, each in its own folder (``build/signoff/NAME_release``):

================  ============================================================
configuration     printed
================  ============================================================
rfc_lane          SIGNOFF FAIL, 28 passed; failed: mutants; not applicable:
                  frozen, antenna, rebuilt, levels, faults
rfc_lane_eco      SIGNOFF FAIL, 29 passed; failed: mutants; not applicable:
                  antenna, rebuilt, levels, faults
================  ============================================================

The tops' ``--release`` runs followed on the same databases at commit df5dfed,
side by side at ``-j 3`` each, in folders of their own
(``build/signoff/rfc_top_release`` and ``build/signoff/rfc_top_eco_release``),
while the third route attempt ran beside them. Each took 65 minutes, nearly all in
``drc`` (3,903 s):

================  ============================================================
configuration     printed
================  ============================================================
rfc_top           SIGNOFF FAIL rfc_top (not signed off): 29 passed; failed:
                  levels; not applicable: frozen, antenna, rebuilt, faults
rfc_top_eco       SIGNOFF FAIL rfc_top_eco (not signed off): 29 passed; failed:
                  levels; not applicable: frozen, antenna, rebuilt, faults
================  ============================================================

Each fails on ``levels`` alone, which follows its lane's open mutant row. ``make
handoff`` on the four database folders wrote the views; they were not read back
as release 1.0's were.

Release 1.1 layout
------------------

The own checks of the release 1.1 run missed on flat setup and on one lane
input's budget, both from the lanes' registers standing past the band's mean.
The tree's balance loop was changed for the lanes alone (commit c7f0d15,
runs/top-route-1.1.rst, section "Third attempt"), and the top was laid again
from its tree on.

The layout was made in a clean clone (commit c7f0d15, later c03f1ed, which
changes only run records) with ``build/`` linked to a new folder outside the
checkout. The lane's databases and the top's stages up to placement were
copied from the release 1.1 run. Their stamps held, since their inputs and
commands are the same, and ``make THREADS=4 ROUTE_THREADS=8
ROUTE_ITERATIONS=10 top-final``, the command of the sign-off script's
top-layout step, ran the tree, global route, route, repair and final stages.

The script itself was not started. The pending list had changed since its
lane steps' stamps, so it would have run the lane's and the ECO lane's
sign-offs again ahead of the two top sign-offs, and the run would have ended
past the time available. Its steps were run instead with its own commands, side by
side as it runs them, the lanes' sign-offs while the top routed:

=====================  ============  ===========  =====================================================
step                   start (UTC)   minutes      result
=====================  ============  ===========  =====================================================
top tree, global route 22:54         14           pass, commit c7f0d15 (lanes kept below the target)
top route, repair,     23:10         232          pass: route 220 minutes to 1 marker, repair took the
final                                             stack at it away, final 172 s
lane-signoff           01:06         21           SIGNOFF OPEN, 28 checks pass, open on mutants only
lane-eco-signoff       01:06         28           SIGNOFF OPEN, 29 checks pass, open on mutants only
top-sources            03:03         0            pass
top-signoff            03:03         54           SIGNOFF OPEN, 29 checks pass, open: levels (the
                                                  lane's verdict); setup +7.7 ps, hold +10.4 ps
top-eco-layout         03:03         3            pass
top-eco-signoff        03:06         62           SIGNOFF OPEN, 29 checks pass, open: levels; setup
                                                  +7.7 ps, hold +10.4 ps, 221.3 mW, IR 1.656%
own-checks             03:03         66           pass (crossing-clocks after it: pass)
eco-checks             03:06         64           pass
=====================  ============  ===========  =====================================================

The top passes routing (0 markers, no open, no short), LVS (no short, no
open) and DRC (0 violations in the 216 sampled windows), setup +7.7 ps at SS
and +181.5 ps at FF, hold +31.1 ps at SS and +10.4 ps at FF, clock latency
436.7 ps, skew 44.3 ps among its registers and 17.3 ps among its port
registers, clock slew 54.6 ps at TT, static IR 1.65% VDD and 1.46% VSS with
the one stack gone, 220.8 mW at TT, 35,897 placed cells, and its mutants (27
of 30). The record check passed against ``runs/signoff.csv`` without a new
record. The lanes' sign-offs give the figures and the open mutant row of the
release 1.1 run again (25 of 30 caught on both).

Own checks of the release 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ============================  ============================
check                                      closed                        ECO lanes
=========================================  ============================  ============================
flat skew, functional, SS                  78.9 ps (441.2 to 520.1 ps)   79.5 ps (441.4 to 520.9 ps)
flat skew, functional, FF                  50.5 ps                       50.4 ps
flat skew, shift, SS and FF                78.9 ps, 50.3 ps              79.5 ps, 50.3 ps
lane insertion, SS                         233.2 to 308.0 ps (74.8 ps)   the same
lane clock pins in the top, SS             209.3 to 213.5 ps             209.1 to 213.3 ps
flat setup, functional, SS                 +17.4 ps                      +17.0 ps
flat setup, functional, FF                 +185.7 ps                     +185.5 ps
flat hold, functional, SS and FF           +24.4 ps, +6.9 ps             +24.6 ps, +7.0 ps
flat timing, shift                         pass (hold +10.4 ps at FF)    pass (hold +10.4 ps at FF)
lane budgets in 8 contexts, SS             pass                          pass
lane budgets in 8 contexts, FF             pass (lane 1: 24.8 ps         pass
                                           against 10)
SLVT share                                 7.89%                         7.86%
lane scan, four chains                     pass (707 to 708 flops)       pass (707 to 709 flops)
top scan, 17 chains                        pass (2,025 to 2,029, 248)    pass (2,025 to 2,031, 248)
=========================================  ============================  ============================

Against the layout before, flat setup moved from -6.9 to +17.4 ps and the flat
skew from 88.4 to 78.9 ps, since the lanes' registers no longer stand past the
band's. Flat hold at FF fell from +9.6 to +6.9 ps; its path was not read.

Hand-off and release bars of the release 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the four database folders rewrote the tops' views (the
lanes' stamps held, so their views and manifests are those of the release 1.1
run). The manifests are in runs/handoff-manifest-1.1.txt. We read the views
back: the tops' netlists, SPEF and GDS equal the files that the sign-offs and
the own checks read (sha256), and the ECO top's netlist equals the closed
top's; each top LEF gives 535.41 x 191.43 um with 1,811 pins (1,809 signals and
the two supplies); each of the six top Liberty views and the lanes' SS views
reads into OpenSTA with its one cell; each top GDS has one top cell with eight
``rfc_lane`` instances and the two SRAMs as empty cells.

The lanes' ``--release`` runs are those of the release 1.1 run, on the same
lane databases (section "Release bars and hand-off" above). The tops'
``--release`` runs followed later on the same databases (section "Sign-off
script on the release 1.1 layout").

Sign-off script on the release 1.1 layout
-----------------------------------------

``make signoff`` ran once to its end at commit 22af0b9, whose flow, sources and
pending list are those of release 1.1 (the commits after b96e2c4 change only
the README and run records). It ran in a clean clone with ``build/`` linked to
a copy of the release 1.1 layout's build folder, from which the sign-off
reports, the own checks' results and the script's own step stamps had been
deleted. Each layout step's make found every stage stamp current, since each
stage's inputs and command are unchanged, so the layout steps took no time,
and every sign-off and own-check step ran in full.

=====================  ============  ===========  =====================================================
step                   start (UTC)   minutes      result
=====================  ============  ===========  =====================================================
lane-layout            04:57         0            pass (every stage current)
four-state             04:57         2            pass
lane-signoff           04:57         22           SIGNOFF OPEN, 28 checks pass, open on mutants only
                                                  (25 of 30, the same five survivors)
lane-eco-layout        04:57         0            pass (every stage current)
lane-eco-signoff       05:20         38           SIGNOFF OPEN, 29 checks pass, open on mutants only
top-layout             04:57         0            pass (every stage current)
top-sources            04:57         0            pass
own-checks             04:57         73           pass
crossing-clocks        06:11         0            pass
top-signoff            05:20         65           SIGNOFF OPEN, 29 checks pass, open: levels (the
                                                  lane's verdict)
top-eco-layout         04:58         0            pass (every stage current)
top-eco-signoff        05:58         69           SIGNOFF OPEN, 29 checks pass, open: levels; 221.3
                                                  mW, IR 1.656%
eco-checks             04:58         74           pass
=====================  ============  ===========  =====================================================

The script ended at 07:07, 2 hours 10 minutes after it started, with
``signoff: 9 passed, 4 failed``. The four failed steps are the four
sign-offs, none of which says SIGNOFF PASS. Every figure of the four
sign-offs and of both own checks equals that of the release 1.1 layout's runs
above: the top's setup +7.7 ps at SS and +181.5 ps at FF, hold +31.1 ps at SS
and +10.4 ps at FF, 0 routing markers, no LVS short or open, 0 DRC violations in
the 216 sampled windows, static IR 1.65%, 220.8 mW (ECO top 221.3 mW); the lanes' setup +138.5 ps
(ECO +139.1 ps) and hold +11.2 ps (+11.3 ps); flat skew 78.9 ps at SS and
50.5 ps at FF (ECO lanes 79.5 and 50.4 ps), flat setup +17.4 ps (+17.0 ps), flat
hold +6.9 ps at FF (+7.0 ps). The steps ran longer than before (lane ECO
sign-off 38 minutes against 27) because the release bars and the rebuild below
shared the machine with them.

Release bars
~~~~~~~~~~~~

The tops' ``--release`` runs were made on the release 1.1 layout's own build
folder (its clone at commit 22af0b9), each in its own folder
(``build/signoff/NAME_release``), beside the script above:

================  ==========  ========  ============================================================
configuration     start       minutes   printed
================  ==========  ========  ============================================================
rfc_top           04:59       73        SIGNOFF FAIL rfc_top (not signed off): 29 passed; failed:
                                        levels; not applicable: frozen, antenna, rebuilt, faults
rfc_top_eco       06:19       61        SIGNOFF FAIL rfc_top_eco (not signed off): 29 passed;
                                        failed: levels; not applicable: frozen, antenna, rebuilt, faults
================  ==========  ========  ============================================================

Each fails on ``levels`` alone (``build/signoff/rfc_lane/report.json says
OPEN``, and ``rfc_lane_eco`` for the ECO top), which follows the lanes' open
mutant row. Their ``drc`` took 4,353 s and 3,658 s.

Flat hold at FF
~~~~~~~~~~~~~~~

The flat hold figure of the own checks, +6.9 ps at FF in the functional mode,
was read on the script's databases with the check's own script and a path
report added (``report_checks -path_delay min``). Its path is the scan input
of chain 1 into the chain's first register, through the flop's scan input:

::

  Startpoint: scan_in[1] (input port clocked by clk)
  Endpoint: u_distributor.u_row_address.partial[77]_reg
     244.2 v input external delay   (0 ps after the mean register clock)
     304.1 v .../partial[77]_reg/SI (SDFHx1_ASAP7_75t_L)
     297.2   data required time     (clock 284.4 ps, uncertainty 8.0 ps)
       6.9   slack (MET)

In this mode ``scan_en`` is held at 0, so the path carries no data, but the
constraint keeps a 0 ps minimum on the scan inputs and it is timed. The worst
path between registers is +10.9 ps, from ``u_distributor.u_skid.entries[733]_reg``
to ``gen_slice[2].u_slice.cmp_block[44]_reg`` under lane 2, and the worst on
``hclk`` is +10.4 ps, from ``ahb_haddr[4]`` into the register file.

Rebuild from an empty folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``make signoff`` from an empty build folder was not run. Its steps' recorded
times add up to about six and a half hours: the lane 60 minutes, the top to
global route 28, the top's detailed route 220 (eight threads), repair and
final 7, the ECO top's layout 3, and the ECO top's sign-off 62 to 69 after
them. That is longer than a
working session on this machine lasts, and any stop ends the run. We rebuilt
the layout's first stages from an empty folder instead, in a third clone of
commit 22af0b9, with the script's own commands (``make THREADS=4 lane-final``,
05:09 to 06:09, then ``make THREADS=4 ROUTE_THREADS=8 ROUTE_ITERATIONS=10
top-groute``, 06:20 to 06:48), and compared each file with the release 1.1
layout's by sha256:

- The lane rebuilds byte for byte: every database and netlist from synthesis
  to final, its LEF and its three Liberty views. Its GDS and SPEF differ only
  in the dates they carry. It was not signed off again, since its files are
  those that the lane's sign-off read.
- The top's synthesis, floorplan, grid and placed netlist are the same files,
  but five cells of the placed database lie in a different orientation at the
  same place (``gen_slice[6].u_slice.tb_data[2]_reg``, four cells of the skid
  buffer's slice at x = 24 um), one after the tree stage. From there the
  layout differs: the global route stage's repairs gave a netlist with 28 fewer
  nets.

So the top does not rebuild byte for byte, and a ``make signoff`` from an
empty folder would route a layout near release 1.1's, not the same one.

We ran the top's placement stage twice more on the same inputs, then twice
with the database written just ahead of its last command,
``optimize_mirroring``. The databases ahead of it were equal in both runs, and
after it the two differed in four cells' orientation (skid buffer cells at x =
220 um), and one of them had release 1.1's orientations. Of the three full
runs of the stage on these inputs, the rebuild's and two more, one gave
release 1.1's placed database byte for byte. The same command on the
written database, read back in five separate runs at one and at four threads,
gave one result each time. So the
variation comes from ``optimize_mirroring`` on the live database, which
settles some equal-gain flips differently from run to run; the tree stage
runs it too. Writing the database and reading it back ahead of the command,
or leaving the command out, would be the fix. Neither was made, since either
changes the layout and calls for a new route.

The top's route from the rebuild was started at 06:48, at the script's own
thread count (section "Route of the rebuilt top").

Route of the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~

The rebuilt top went on with ``make THREADS=4 ROUTE_THREADS=8
ROUTE_ITERATIONS=10 top-final`` (06:48 to 09:38), alone on the router's eight
threads. Its route reached no marker in its ninth pass, in 162 minutes, and
the repair stage found no marker and so took no stack away: the grid is
whole.

====  ====================  ====================  ===============  ========
pass  release 1.1 attempt   rebuild, markers      resident memory  minutes
====  ====================  ====================  ===============  ========
0     15,481                15,101                10.6 GB          28
1     3,191                 2,756                 12.1 GB          40
2     2,188                 2,081                 11.9 GB          28
3     316                   211                   11.6 GB          20
4     89                    60                    11.6 GB          11
5     56                    25                    11.6 GB          8
6     35                    7                     11.6 GB          3
7     27                    7                     11.6 GB          3
8     27                    0                     11.6 GB          15
9     2
10    1
====  ====================  ====================  ===============  ========

The router's peak was 14.3 GB. After repair the flow reads setup +9.7 ps at SS
and +179.3 ps at FF, and hold +31.1 ps at SS and +10.5 ps at FF, against
release 1.1's +7.6 ps and +10.4 ps after its repair.

On the rebuilt databases we then ran ``signoff run signoff/rfc_top.toml
--only routing,lvs`` in a folder of its own, which gave routing PASS (6 of 6)
and LVS PASS (7 of 7), and the own checks' clock and flat timing targets
(``make check-clock`` and ``make check-flat``), which passed. Their figures
are below. The top's other sign-off checks (among them DRC, which takes about
an hour), the ECO top, the budgets, scan and SLVT checks were not run on the
rebuild.

==================================  ======================  ======================
figure                              release 1.1             rebuild
==================================  ======================  ======================
flat skew, SS (both modes)          78.9 ps                 85.4 ps
flat skew, FF                       50.5 ps                 58.1 ps
insertion from the top pin, SS      441.2 to 520.1 ps       440.4 to 525.8 ps
flat setup, functional, SS and FF   +17.4 ps, +185.7 ps     +16.9 ps, +185.0 ps
flat hold, functional, SS and FF    +24.4 ps, +6.9 ps       +24.9 ps, +7.6 ps
flat timing, shift                  pass                    pass (hold +10.6 ps)
==================================  ======================  ======================

So a layout that differs from release 1.1 by a few flipped cells routes to no
marker with the grid whole and meets the flat targets. Flat skew is 6.5 ps
wider than on release 1.1 and still within 100 ps.
