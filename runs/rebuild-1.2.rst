Repeatable rebuild and the release 1.2 run
==========================================

Release 1.1's top did not rebuild to its own layout: in a rebuild from an
empty folder, ``optimize_mirroring`` at the end of the top's placement stage
flipped a few cells differently, and from the global route stage on the layout
differed (section "Rebuild from an empty folder" of the clean sign-off run's
record). We want one layout from one commit, and a ``make signoff`` from an
empty folder short enough to run in one piece.

Mirroring on a database read from file
--------------------------------------

A reloaded database had given one result in five probe runs of the bare
command, so the first fix (commit 7944d3d) moved each ``optimize_mirroring``
from the end of a placement or tree stage to the start of the next stage,
where the database has just been read from its file. The same commit fixed
every layout stage's thread count in the Makefile (below). Two builds from
empty folders of commit fbb8c36 were then run side by side, one as a
``make signoff``, the other as ``make lane-final top-groute``:

- The lane was equal byte for byte at every stage, from the netlist to the
  final database, the LEF and the three Liberty views.
- The top was equal through synthesis, floorplan, grid, placement and the tree
  stage, whose first command is now the mirroring of the placed database.
- The top's global route databases differed. Both runs read the same tree
  database, and the stage's first command gave different counts::

    run A   [INFO DPL-0020] Mirrored 13578 instances
    run B   [INFO DPL-0020] Mirrored 13579 instances

  From there the global routes differed (322,364 against 322,425 vias), and
  the repairs after them differed too: the two global route databases had
  37,792 and 37,820 instances, and 2,016 of the cells common to both stood in
  different places.

So the command is not repeatable on a database read from file either, once the
stage has read its libraries and constraints. Its gain is small: each call
took 0.8 to 1.5% off the HPWL (lane 1.2% and 1.5%, top 0.8% and 1.0% in
run A's logs). It is left out at both levels (commit ef66037), and the
placer's orientations stand. The first run was stopped at the top's route.

Thread counts
-------------

The placer and the router give one result at one thread count, so the
Makefile now fixes each layout stage's count with ``override``, and no command
line changes it. ``make signoff`` passes no thread count of its own.

===========================  =======  =================================================
stages                       threads  reason
===========================  =======  =================================================
lane, synthesis to views     12       the lane runs while little else does
lane ECO                     4        runs beside the top's route
top, all but the route       4        as in the recorded runs
top detailed route           12       beside the lane sign-offs at three threads each
===========================  =======  =================================================

The route stays capped at ten passes (``ROUTE_ITERATIONS``, now set in the
Makefile): release 1.1's markers stood still from the ninth pass, and in an
earlier run the twelfth grew to 36 GB.

Two builds of commit ef66037
----------------------------

Two clean clones of commit ef66037, each with ``build/`` linked to an empty
folder, were built side by side from 16:12. Run A is the ``make signoff`` of
record (below). Run B ran ``make lane-final``, ``make top-groute`` and
``make eco-lane`` at the lowest scheduling priority, so that it took only the
cores that run A left. Every file that ``scripts/stage_hashes.sh`` lists was
equal in both runs, byte for byte:

::

  SHA-256, runs A and B                                             file
  0b794837ffbc8dd8a68f721ddae5af8527310b9ab6a845466afce69f5de08303  build/rfc_lane/synth.v
  9692f58610d3dad9ce60bfcd3a00491955a9abf798e39634e4589629e03edf53  build/rfc_lane/floorplan.odb
  bcfa0d74088e8d5251edc318340dc54119556f3d44744cb2ecface74d0a93605  build/rfc_lane/pdn.odb
  7ddc2cacd2a9a5134109004b6e94dd7fcf20066e89a6e162e78ade4b6e2bc1eb  build/rfc_lane/place.odb
  b686024ca4c4b277261848a74bd2eedf5b2143b72458498aeba94c814506bb80  build/rfc_lane/cts.odb
  cfb3566bcbd4c23da236d6fea8d75bbd1af8aab5e1bcd8e7f56839894d0a450f  build/rfc_lane/groute.odb
  3616d26a2ea12a5ef38e2ca2c4660e652cd7e0215cc7061ed9981bf8aa57dd4f  build/rfc_lane/route.odb
  22f0f1c471f6cf58192571f435560614e1b55e9edecdba8a83860453e650c000  build/rfc_lane/repair.odb
  876fbcf7734cd9c53193729903eb35ba442e40a86228a9fac0cb037c2656a940  build/rfc_lane/final.odb
  cf28480b5d91d8739ac1d2f88fa6f9b46fda0fbfa3ce04fad696a9ce5d9dbd7f  build/rfc_lane/final.v
  caac68de2626c5643dc11ea97fd09d7211b5eaf96c11a6cfeefb44e653187cb7  build/rfc_lane/rfc_lane.lef
  a409a00e295de1ee4c18b73c2654f7bfaea48281a216639aed8534143aeb201e  build/rfc_lane/rfc_lane_ss.lib
  55911b2fcec2858d688d7690ecd342bab3cfafb7a6fa071bca6623fda40d97be  build/rfc_lane/rfc_lane_ff.lib
  6c96c98da4e15a1f1b5f7f54c15e1a2b1e526f1f0c77e8250365666e341e470c  build/rfc_lane/rfc_lane_tt.lib
  01b7a6cc7c62eaf296b5e46f022dcd52365740ab316efac1a39a9b7d78dccb11  build/rfc_top/synth.v
  2b8c374ef6b9f99809b1c0afb5b4e5512d719fc36ce6c47afb6a404981905659  build/rfc_top/floorplan.odb
  129bbd6d00329800e820c4e552566c6ec53fe6dffe7bf0668c2826508b7e9ed9  build/rfc_top/pdn.odb
  9248eb7b78e0fd1ca987d7b79bb7dc33b97b025fe6dbf725b292bd255be903db  build/rfc_top/place.odb
  91b609493c0e4fdd0b1484323bb9352056708a378b730a5cd01f86f483d84050  build/rfc_top/cts.odb
  9f225330d23f9533a31ec84b43e06fd128d4f8927acc38a9d3829866203bb250  build/rfc_top/groute.odb
  cc3dfc60a71a60fe1e8b2603dd9e49ea4bd9776b205534b71990cb64d9ae386b  build/eco/rfc_lane/synth.v
  c25165bd934c55f2ac2247d4e20e67975989fb4956a0ecb8a3aadfe31e8e0eb3  build/eco/rfc_lane/repair.odb
  2e1545378bbf00d442a753afd000363ebb9cbbd276077a32b3a8eb25efacad3d  build/eco/rfc_lane/final.odb
  c7364aafb8b35feddfcc8ef1deb4406169ce8aa6dba06c3528c905bd21b0a562  build/eco/rfc_lane/final.v
  caac68de2626c5643dc11ea97fd09d7211b5eaf96c11a6cfeefb44e653187cb7  build/eco/rfc_lane/rfc_lane.lef
  915a15091bc67bdcd58a7836aa0da4c7130b45dfbf9a9980bc422633e2d31455  build/eco/rfc_lane/rfc_lane_ss.lib
  a12df85f9720841d149898ff42546cfe185a2ed232e7c8ef27ab9b9df020246c  build/eco/rfc_lane/rfc_lane_ff.lib

Run B's ECO lane was built from run B's own closed lane. The top was compared
up to global route, since a second route of the top would have taken the
cores from run A's. The stages after it (route, repair, final and the ECO top)
have been built once, so their repeatability rests on the route and repair
stages of the lane, which did repeat. GDS and SPEF files carry their dates and
are not listed. A rebuild on another machine can run ``scripts/stage_hashes.sh``
and compare its lines with these.

Without mirroring the layouts are these, against run A of commit fbb8c36
(mirroring at the start of the next stage) and release 1.1. Slacks in ps are
the flow's own, on the extracted lane and on the top's global route:

===============================  ==============  ==============  ==============
figure                           release 1.1     fbb8c36, A      ef66037
===============================  ==============  ==============  ==============
lane, routed wire (sign-off)     96,281.8 um     n/r             96,474.5 um
lane final, setup SS, hold FF    +138.0, +11.2   +138.0, +11.2   +139.2, +12.8
top, global route wire           607,304 um      607,382 um      614,382 um
top, global route overflow       0               0               0
top, global route setup, hold    -1.7, +12.7     +0.2, +15.0     +3.5, +15.0
===============================  ==============  ==============  ==============

Leaving the command out cost the top 1.2% of global route wire and the lane
0.2% of routed wire, and cost no slack.

The make signoff of record
--------------------------

Run A is ``make signoff`` in a clean clone of commit ef66037 with ``build/``
linked to an empty folder, started at 16:12 with nothing else running but
run B, CI on the same commit and, from 17:30, the lanes' release bars, all at
the lowest priority. The script now records each step's start, wall time,
peak memory (the largest single process, from GNU time) and result in
``build/signoff-all/minutes.txt``:

==================  ======  =======  ============  ==================================================
step                start   minutes  peak memory   result
==================  ======  =======  ============  ==================================================
lane-layout         16:12   41       9.6 GB        pass (route 15 and repair 15 minutes on 12
                                                   threads, against 24 and 27 on 4)
four-state          16:53   3        0.4 GB        pass
lane-signoff        16:53   23       4.3 GB        SIGNOFF OPEN, 28 passed, open: mutants
lane-eco-layout     16:53   23       7.5 GB        pass (158 added, 35 changed: 1.08% of cells)
lane-eco-signoff    17:16   48       4.4 GB        SIGNOFF OPEN, 29 passed, open: mutants
top-layout          16:53   stopped  16.1 GB       synthesis to global route 21 minutes, then the
                                     (router)      route from 17:14, stopped in its eighth pass by
                                                   the end of the session
==================  ======  =======  ============  ==================================================

The steps after the top's layout (the top's sign-off and own checks, the ECO
top and its sign-off and checks) did not start, and their times are those of
earlier runs: about 75 minutes side by side.

The lanes' figures from this run, against release 1.1's (sign-off):

=============================  ===================  ===================
figure                         release 1.1          ef66037
=============================  ===================  ===================
lane setup SS, hold FF         +138.5, +11.2 ps     +139.8, +12.8 ps
ECO lane setup SS, hold FF     +139.1, +11.3 ps     +139.1, +11.5 ps
lane static IR drop            0.496%               0.448%
lane placed cells              17,847               17,882
lane clock latency, skew       240.5 ps, 39.6 ps    241.4 ps, 33.6 ps
lane mutants                   25 of 30             25 of 30, survivors 5, 9, 13, 16, 32
ECO lane mutants               25 of 30             25 of 30, survivors 6, 9, 13, 16, 33
=============================  ===================  ===================

Both lanes' ``signoff run --release`` runs, on the same databases in folders
of their own, ended ``SIGNOFF FAIL rfc_lane (not signed off): 28 passed;
failed: mutants`` and ``SIGNOFF FAIL rfc_lane_eco (not signed off): 29 passed;
failed: mutants``, the mutant row being open.

The top's route
~~~~~~~~~~~~~~~

The route ran on 12 threads. Its first passes went as fast as release 1.1's
rebuild on 8: the router's processor time per pass was the same (3 hours in
pass 0), and it kept only 6 to 8 cores busy, since each batch of its work waits
for its slowest region. The last markers kept one core busy.

====  ===========  ===========  ===============  ========  ========
pass  rebuild 1.1  ef66037      resident memory  minutes   cores
====  ===========  ===========  ===============  ========  ========
0     15,101       14,889       11.5 GB          29        6.2
1     2,756        3,171        12.8 GB          37        7.6
2     2,081        1,926        12.2 GB          24        7.8
3     211          127          12.1 GB          21        5.3
4     60           44           12.1 GB          13        2.3
5     25           5            12.1 GB          30        1.1
6     7            5            12.1 GB          10        1.0
====  ===========  ===========  ===============  ========  ========

The five markers left after passes 5 and 6 lie in the tile directory at the
band's centre, between tag clock nets and their neighbours::

  Metal Spacing  u_tile_manager.cell_3486 / clknet_0_u_tile_manager.gen_tag[54].tag_clock  M2  (204.74, 17.48)
  Metal Spacing  u_tile_manager.cell_1114 / u_tile_manager.gen_tag[54].tag_clock           M3  (204.71, 17.37)
  Metal Spacing  clknet_0_u_tile_manager.gen_tag[28].tag_clock                             M6  (212.29, 17.44)
  Lef58CutSpacingTable  clknet_0_u_tile_manager.gen_tag[28].tag_clock                      V5  (212.30, 17.44)

None lies at a grid via stack, so the repair stage would not clear them. The
directory was the densest place of release 1.1's attempts too.

What is open
~~~~~~~~~~~~

- The route did not end within the session: it was 80% through its eighth
  pass with 2 markers left at about 20:30, when the run was stopped, so the top's routed
  database, its sign-off, the ECO top and the own checks of this layout do
  not exist yet, and release 1.1 stays the release of record.
- ``make signoff`` from an empty folder is not yet within five hours. By this
  run's steps, the lane and the top up to global route take 62 minutes, the
  route at least 164 minutes (seven passes) and the sign-off steps after it
  about 75, so at least 5 hours and 10 minutes in all. More router threads do
  not help. The route's tail, with a handful of markers on one core, and the
  sign-off steps are where time can still be taken.
- The top's stages after global route were built once, so their
  repeatability is not shown.
