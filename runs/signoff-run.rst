Clean sign-off run
==================

``make signoff`` was started from a clean clone of commit 84e2211, with
``build/`` linked to an empty folder outside the checkout and ``../shared``
beside it for the lock. The script runs the lane's sign-off, the lane ECO and
the top's layout side by side after the lane's layout, and keeps a stamp for
every step, so a stopped run resumes where it stopped. The run did not reach
its end: the top's detailed route was stopped twice by the kernel's
out-of-memory handler, and the run was resumed a second time (the route's third
start), which had not finished when this record was written.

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
=====================  ============  ===========  =====================================================

The top's layout was held from 18:58 to 19:33, in its synthesis, while the next
attempt at the south-east corner was judged at global route, and then let go on
the flow as committed.

The first kill came with three detailed routes (the clean run's, a trial's and
the ECO stage's) and CI on the machine's 47 GB. The second came in the route's twelfth pass, with
one 4-thread trial route beside it: the router had 12.2 GB in its second pass,
32.0 GB at 40% of the twelfth and 36.2 GB when it was killed. The markers had
stood at 39 since the ninth pass, so the cap is now eleven passes (commit
15efbc0). The run was resumed at that commit at 22:27: the lane's layouts kept
their stamps, and the top's route started again from its global route. The
lane's sign-offs ran again, since the sources that their stamps count had
changed.

The top's synthesis is not repeatable between checkouts: the clean run's
``synth.v`` differs from the build folder's of the same sources in 30,950 lines
of cell numbering, and its global route reads setup +9.0 ps and hold +2.1 ps at
SS against +9.9 and +9.9 ps. The lane's synthesis came out the same.

Detailed route of the clean run
-------------------------------

The second start of the route ran into its twelfth pass (the first had ended
the same first pass with the same 18,463 markers). Its markers, beside the
top of record's (commit c492084, eleven passes) and the first three passes of
the same flow on the build folder's synthesis:

====  =================  ============  =============  ==========
pass  top of record      build folder  clean run      minutes
====  =================  ============  =============  ==========
0     19,578             19,055        18,463         19
1     4,540              4,419         4,085          28
2     4,154              3,857         3,740          23
3     1,141              stopped       361            16
4     798                              120            7
5     n/r                              60             5
6     n/r                              43             2
7     n/r                              53             1
8     n/r                              39             1
9     n/r                              39             1
10    85                               39             1
====  =================  ============  =============  ==========

After the fourth pass, 17 of the 120 markers lie in the east 35 um (x over 500
um) against 670 of 798 on the top of record: the knot at the south-east corner
is gone. The 39 left from the eighth pass are all on M3: 31 shorts and 8
spacing markers between signal wires and the M3 pads of the grid's M2 to M7 via
stacks (``VIA23_1_7_80_80``, 0.52 um wide, under every M7 strap on every rail),
most beside the lanes' pin rows (y = 30 to 40 um at x = 401.8 and 466.6 um,
under lanes 6 and 7) and at the east edge.

The third start (commit 15efbc0, eleven passes) repeated the same markers pass
for pass and ended at 39 after 128 minutes (the first 20 beside CI). On its
extracted parasitics the routed top reads setup +9.5 ps and hold +9.6 ps at SS,
setup +189.1 ps and hold +3.1 ps at FF. The repair stage's flavour swaps then
took hold at FF to +8.1 ps (setup +9.5 ps at SS, hold +9.9 ps at SS).

The repair stage now removes each via stack that one of the router's last
markers touches (commit a47e921). On the routed database it removed 37 stacks
(248 shapes) at the 39 markers. Tried first on the pass-8 markers and the
global-route database, it also found 37 stacks and removed 248 shapes
(vias and M5 and M6 pads), and the supply check then read every shape of VDD
and VSS connected. Each rail keeps its stacks under every other strap, 10.8 um
apart. The sign-off's routing, DRC and LVS checks have not yet seen its result: the
final stage was running when this record was written.

The release bars
----------------

``signoff run --release`` ran on the clean run's two lane databases, each in
its own folder (``-j 3``):

================  ============================================================
configuration     printed
================  ============================================================
rfc_lane          SIGNOFF FAIL, 28 passed; failed: mutants (25 of 30 caught,
                  83.3% against 85%); not applicable: frozen, antenna, rebuilt,
                  levels, faults. Setup +138.8 ps, hold +10.3 ps
rfc_lane_eco      SIGNOFF FAIL, 29 passed; failed: mutants (25 of 30, the
                  frozen lane's survivors); eco_changed_pct 1.18. Setup
                  +139.0 ps, hold +10.2 ps
================  ============================================================

A release run fails on an open item, as the rules say, and the lane's only open
item is the mutant bar under its ``tool:`` row. The two top configurations have
no routed database from this run yet and were not run with ``--release``.

Not run
-------

- The top's and the top ECO's sign-off, the own checks (flat timing and skew
  with the closed and the ECO lane, budgets in eight contexts, scan shift, SLVT)
  and the top's hand-off views: they wait for the route. ``make handoff`` has
  run for the two lane folders only (``HANDOFF_DATABASES="build/rfc_lane
  build/eco/rfc_lane"``, in the clean checkout at commit 15efbc0, whose lane flow
  is that of 84e2211); its manifests list each view's source file and stage.
- The ECO stage's route with the non-default rule off kept nets, past its first
  pass (1,232 markers; run record "Top to GDS").
