Top reset repair, laid out once
===============================

The top's RTL had five defects where a reset of one clock domain meets the
crossings or the tile directory (Trimline-RFC design review, rows S5 to S9).
Their repair is in two commits, and the top was laid out once with both, from
commit dfdf5f3. This record gives the defects' tests, the reset path check,
the layout and what the sign-off found on it. Figures marked as flow figures
come from the layout stages' own timing (estimated parasitics before the
route); the rest name the run that made them.

The repair
----------

Commit ab6cc39 (resets and crossings):

- Each crossing's receiver leaves its reset unarmed and acknowledges without
  capture a request that is already high before it has seen it low, so a word
  loaded before its reset ended is never captured (rows S5 and S7).
- ``hresetn`` passes a two-flop synchronizer (``u_regs.u_reset_sync``), whose
  output alone resets the crossing logic of the ``hclk`` side; the pin forces
  ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the instant it asserts
  (row S6).
- A toggle change stays pending in the tile manager until an invalidation runs,
  and the first copy after ``hresetn`` counts the toggle's reset value as done
  (row S8).

Commit dfdf5f3 (a write cut by ``hresetn``):

- With the bus registers reset only from the synchronizer, a data phase that
  ended in the two edges after the pin fell still wrote its register with the
  HWDATA that the master drives in its reset, and the configuration sender
  carried that set to the core (row S9). Each write is now held two edges
  after its data phase and commits only where the synchronized reset shows
  the pin high at that data phase's last edge.

Commit 459ae66 set the path from ``hresetn`` to ``ahb_hreadyout`` and
``ahb_hresp`` false in the functional SDC, with a bench assertion at every
release of the reset; the layout below uses that SDC.

Tests and the reset path check
------------------------------

Each test below failed on the RTL before its repair and passes after it. The
sign-off bench keeps its twelve runs: the new tests run inside the
``rst_core`` and ``rst_fabric`` runs, and stand alone as tests of their own.

==================  ===========================================================  ==========================
test                fails on the earlier RTL with                                repair
==================  ===========================================================  ==========================
rst_core_write      rows written at the base from before ``rst_n`` after a       ab6cc39
                    write made during it; ports open after CTRL = 0 was
                    written during it (30 of 30 seeds)
rst_core_copy       a copy opened the ports before the copy loaded after the     ab6cc39
                    reset (30 of 30 seeds)
rst_fabric_status   ``ROWS_DONE`` read a count from before a long ``hresetn``    ab6cc39
inv_fabric          a tile cached before an inversion hit after ``INV_DONE``     ab6cc39
                    showed it done
rst_fabric_cut      seeds 1 and 2: rows 28 to 33 written at 0x15_0000_3800       dfdf5f3
                    and on, a base never written; no beat accepted in the
                    last 6 ``hclk`` cycles of the reset after a cut CTRL
                    write
==================  ===========================================================  ==========================

On commit dfdf5f3 the twelve sign-off runs passed, and so did six more runs
and 180 runs of the six reset and configuration tests with seeds 100 to 129.
The ``rst_core`` runs of seeds 7 and 25 measure the copy after ``rst_n`` at
11.0 ``hclk`` cycles at most, against the bench's bound of 13 and the
interface's 14.

The top's mutant 95 of the control draw (the configuration word's
fabric-reset bit stuck at 1) survived the sign-off bench on commit dfdf5f3,
and the control draw caught 13 of 20 where 14 are needed. Commit 41a5e65
adds to ``inv_fabric`` a request of a cached tile after copies that leave
INV_TOGGLE at 1; the same change made in a copy of the RTL then fails
``rst_fabric`` (seed 8). ``.ci/run`` on a clean clone of that commit gave
"CI: 9 passed, 0 failed". Two other survivors of the control draw concern
the same bit (mutant 110, its reset value inverted) and the status
receiver's acknowledge (mutant 103); with the pending writes the first
transfer after ``hresetn`` always carries the reset values, so mutant 110
differs from the design only where that transfer is delayed, and no test
yet shows it.

The reset path check (``scripts/check_reset_paths.py``, run by the top's
synthesis stage) on the netlist of commit dfdf5f3::

    check_reset_paths: hresetn reaches 93 register inputs, 1 of them in the synchronizer
    check_reset_paths: PASS

On the netlist of commit 7e81fbd, before the repair, it failed with 90
crossing register inputs reached by the pin.

Layout of commit dfdf5f3
------------------------

``make top-final`` on the lane of the unchanged lane sources (its stage hashes
equal to those in the record "Repeatable rebuild and the release 1.2 run"),
with the flow of commit ef66037 and later: four threads for every stage but
the route, twelve for the route, capped at ten passes.

==============  ============================================================
stage           result (flow figures)
==============  ============================================================
synthesis       25,117 top cells (24,756 at commit ab6cc39); reset path check PASS
placement       setup +7.0 ps, hold +12.1 ps
clock tree      setup +5.3 ps, hold +5.7 ps
global route    0 overflow, 612,242 um of wire; setup +10.5 ps, hold +15.0 ps;
                design area 73,956 um2
detailed route  97 markers after eleven passes (below); 543,535 um of wire;
                setup -31.2 ps at SS, hold +8.3 ps at FF (extracted)
repair          3 supply stacks (21 shapes) removed at the markers; setup
                +7.2 ps at SS, hold +24.7 ps at SS and +8.3 ps at FF
                (extracted), design area 74,086 um2
final           the same slack; 77,719 fill cells
==============  ============================================================

Markers after each pass of the detailed route, with its minutes, mean busy
cores and peak memory:

====  =======  =======  =====  ======
pass  markers  minutes  cores  memory
====  =======  =======  =====  ======
1     14,607   22       9.0    15.3 GB
2     3,073    29       8.5    16.4 GB
3     2,042    23       7.4    16.4 GB
4     259      26       4.5    16.4 GB
5     173      21       1.8    16.4 GB
6     161      16       1.1    16.4 GB
7     154      16       1.2    16.4 GB
8     143      13       1.2    16.4 GB
9     114      14       1.1    16.4 GB
10    97       12       1.0    16.4 GB
11    97       40       1.0    16.8 GB
====  =======  =======  =====  ======

The cap of ten (``-droute_end_iter 10``) gives the router eleven passes, the
last in its guide-tile mode, which changed nothing here and took about 40
minutes by the log's times. The detailed route
took 3 hours 54 minutes (router's own count, 14 h 43 min of CPU), and the
route stage ran from 16:24 to 20:21. After the ninth pass all 114 markers lay in one
square of 20 um at x = 200 to 220 um, y = 0 to 20 um: the tile directory's
entry clock gates at the band's south edge. 125 of the markers' 228 net
references are the entries' gated clock nets and their tree nets
(``u_tile_manager.gen_tag[*].tag_clock``, ``clknet_0_*`` and
``clknet_1_0__leaf_*`` of them), and 13 more the gates' enables. The cause is
the packing of the 64 entry gates, their small trees and their registers in
that square, as in the earlier runs of the plan's section "Clock gate
copies" in the tree stage, not a setting of the router. The layout of commit
ab6cc39 (previous run, below) ended at 10 markers under lane 6's pin row
instead, so where the last markers fall changes with the placement.

The route's worst setup path (-31.2 ps at SS) ran from
``u_tile_manager.index_low[4]_reg`` to ``u_tile_manager.fill_start_reg``
through a BUFx2 with 148 ps of delay at 74 ps of slew in the same crowded
square; the repair stage's flavour swaps took setup to +7.2 ps.

Sign-off of this layout started at 20:29 (``signoff run signoff/rfc_top.toml
-j 4``) with the own checks beside it, and the ECO top's layout (3 minutes)
and sign-off followed at 20:32. All of them were stopped before they ended,
so this layout has no sign-off verdict and no own-check result. The
top's sign-off had printed these checks by 20:42, at commit 41a5e65 (the
rest, among them ``routing``, ``drc``, ``ir``, ``power``, ``bench``,
``mutants`` and ``levels``, were still running)::

    PASS  lock, placement, size, grid, structure, design, macros, crossings,
          parasitics, electrical, corners, slack (33 of 33), equiv, rtl
    FAIL  lvs          6 of 7 items passed, 264 s
          fail shorts: 8 shorts: clknet_1_0__leaf_u_tile_manager.gen_tag[22].tag_clock
          to u_tile_manager.miss_address[21], clknet_0_u_tile_manager.gen_tag[20].tag_clock
          to net6793, clknet_0_u_tile_manager.gen_tag[14].tag_clock to net8079, ...

The shorts lie among the router's markers in the tile directory. With 97
markers left there the top cannot pass ``routing``, ``lvs`` or ``drc``.

The tile directory's trees staggered (commit fd0d493)
-----------------------------------------------------

Cell area in 5 um bins, read from the databases of commit dfdf5f3, shows the
cause of the last markers. At placement no bin of the tile directory (x = 180
to 250 um, y under 25 um) is over 55%. After the tree stage the bins at x =
205 to 225 um, y = 10 to 20 um stood at 86 to 93%: each of the 64 entry gates
sat at about (209, 14) um with its root buffer beside it and its two leaf
buffers at about (200, 14) and (216, 14) um, since every entry's 26 registers
span the whole directory, and the balance put each gate's delay buffers
beside it. The tree stage's spreading stopped at 350 cells in bins of over
650 pins. With the offsets below it stopped at 347, all of them in bins at
the east end (x = 525 to 530 um), which held such bins in the earlier runs
too.

Commit fd0d493 moves each entry's gate and tree, after the tree is built and
before the balance, by an offset set by its index on an 8 x 8 grid (2 um in x,
3 um in y), inside the span of its registers. A trial with a 1.2 um step in x,
from the same placement, gave bins of at most 76% and, at global route, 0
overflow, setup +9.6 ps and hold +15.0 ps (flow figures). The layout of commit
fd0d493 (``make top-final``, from the unchanged placement of commit dfdf5f3):

==============  ============================================================
stage           result (flow figures)
==============  ============================================================
clock tree      256 gate and tree cells moved; directory bins at most 79%
                (one bin), the rest at most 70%; setup +7.7 ps, hold +6.2 ps
global route    0 overflow, 609,197 um; setup +9.5 ps, hold +13.4 ps;
                design area 74,072 um2
detailed route  0 markers after ten passes (below); 540,935 um of wire,
                443,152 vias; setup -32.4 ps at SS (``core_rst_n_reg`` to a
                W buffer entry's clock gate enable across the band), hold
                +7.0 ps at FF (extracted)
repair          8 flavour swaps, no supply stack removed; setup +5.6 ps at
                SS, hold +9.9 ps at FF and +29.5 ps at SS (extracted)
final           the same slack; 77,961 fill cells
==============  ============================================================

Markers after each pass, 12 threads: 14,027 / 2,566 / 1,763 / 220 / 118 /
27 / 12 / 10 / 10 / 0. The detailed route took 1 h 35 min (11 h 14 min of
CPU time) at a peak of 15.6 GB, against 3 h 54 min for commit dfdf5f3. The
ten markers of the eighth and ninth passes lay under lane 7's pin row (x =
466.3 to 466.7 um, y = 36.5 to 38.6 um), at the VDD stack column there, and
the tenth pass cleared them.

Sign-off of this layout, at commit fd0d493 (``signoff run
signoff/rfc_top.toml -j 4``, 61 minutes, and the ECO top's, 68 minutes):

- ``rfc_top``: **SIGNOFF FAIL**, 27 passed; failed ``clocks`` and
  ``record``; open ``levels``. ``routing``, ``lvs`` (0 shorts) and ``drc``
  (3 of 3, 3,623 s) pass, as do ``slack`` (setup +3.0 ps, hold +9.9 ps),
  ``crossings``, ``ir``, ``power`` (221.3 mW), ``bench``, ``gatesim``,
  ``coverage`` and ``mutants``.

  - ``clocks``: clock slew at TT of 72.4 ps, against 60, at
    ``u_tile_manager.entry_tag[303]_reg/CLK``; 54 of 10,141 clock pins over,
    in both modes. All 54 hang on nine leaf buffers (entries 1, 2, 4, 10, 11,
    13, 14, 15 and 62) that the offset moved up to 7 um west of, or 10.5 um
    above, their registers' mean.
  - ``record``: 16 exceptions and 646 excepted endpoints against the 15 and
    636 of runs/signoff.csv, which held release 1.1's figures; the path from
    ``hresetn`` to the bus outputs that commit 459ae66 set false is the new
    exception. The file now holds this run's figures for the top and the
    ECO top.
  - ``levels``: OPEN, since the lane is OPEN on its ``tool:`` row.

- ``rfc_top_eco``: **SIGNOFF FAIL**, 26 passed; failed ``crossings``,
  ``clocks`` (the same pins) and ``record`` (the same figures); open
  ``levels``. ``crossings`` found two crossings with no entry, from the
  configuration sender's register to ``u_core_config.inv_change_reg`` and
  ``inv_restart_reg``: the ECO top's configuration had not been given the
  entries that commit ab6cc39's RTL brought, which the top's has. With them
  given, ``signoff run signoff/rfc_top_eco.toml --only crossings`` passes (7
  of 7) on the same layout.

- Own checks (``make checks``, 65 minutes) on the same layout all pass:
  SLVT share 7.92%; the clock tree checks of the lane and of the flat design
  in both modes at SS and FF; flat timing, functional mode, setup +13.3 ps
  at SS and +174.4 ps at FF, hold +29.3 ps at SS and +6.7 ps at FF (shift
  mode: setup +759.8 and +880.2 ps, hold +33.5 and +11.0 ps); the lane port
  budgets in all eight contexts at SS and FF; 17 scan chains. The same
  checks on the ECO top with the ECO lanes (64 minutes) all pass too: flat
  setup +8.3 ps at SS, hold +7.5 ps at FF, SLVT share 7.89%.

No flavour swap mends the slew: with all 128 leaf buffers of the directory in
SLVT, the same extracted parasitics give 70.8 ps, and in RVT 74.6 ps, since
the wire from each moved leaf to its farthest register sets it. On that
layout's global route, placement parasitics at TT (the platform's wire
figures, clock on M5) gave 56.5 ps with the leaves at the full offset, 50.1 ps
with their offset in y alone, 36.8 ps with half the offset in x and y, and
31.1 ps with none.

Leaves at half the offset (commit 37c3e23)
------------------------------------------

Commit 37c3e23 keeps the full offset for each entry's gate and root buffer,
which carry the gate's delay buffers with them, and moves the leaf buffers by
half of it. The layout of commit 37c3e23, again from the unchanged placement:

==============  ============================================================
stage           result (flow figures)
==============  ============================================================
clock tree      directory bins at most 80% (one bin), the rest at most 73%;
                setup +7.5 ps, hold +6.4 ps; tag registers' clock slew
                36.0 ps at TT on placement parasitics
global route    0 overflow, 609,653 um; setup +10.8 ps, hold +14.8 ps;
                design area 74,069 um2
detailed route  **7 markers** after eleven passes (below); 541,168 um of wire;
                setup -10.6 ps at SS, hold +7.0 ps at FF (extracted)
repair          7 flavour swaps; 3 supply stacks (21 shapes) removed at the
                markers; setup **-5.3 ps** at SS (``axi_wready`` into a W
                buffer clock gate copy's enable), hold +9.1 ps at FF and
                +22.9 ps at SS (extracted)
final           the same slack; 77,963 fill cells
==============  ============================================================

Markers after each pass, 12 threads: 14,463 / 2,688 / 1,952 / 245 / 102 /
58 / 38 / 32 / 19 / 7 / 7. The detailed route took 1 h 34 min (11 h 42 min of
CPU time) at a peak of 15.9 GB. After the fifth pass the directory still held
about 60 markers at x = 203 to 205 um, y = 15 to 19 um, which the later passes
cleared; the last seven lie under lane 7's pin row (x = 466.1 to 466.8 um, y =
36.1 to 38.2 um), at the VDD stack column there, and five of them are shorts
between signal or clock wires, which taking the stacks away does not mend.

The tag registers' clock slew on this layout, read with the TT Liberty on the
final stage's extracted parasitics (the same reading gives 72.4 ps and 54
pins on the layout of commit fd0d493, as sign-off did), is 66.7 ps: 8 pins
over 60, all behind the right leaf buffer of entry 15, which the half offset
moved 2.5 um west and 5.25 um up. The placement-parasitics estimate of 36.0 ps
did not foresee the routed figure, so it cannot judge a tree change in the
directory.

This layout was not signed off: with 7 markers and a setup miss it cannot
pass ``routing``, ``lvs`` or ``slack``, and with the slew above not
``clocks``. It is the flow of the tree stage as committed, so the next layout
starts from it.

Leaves split at their registers' means (commit 7c7d730)
--------------------------------------------------------

On the layout of commit fd0d493 the leaf net of entry 11 ran 74 um (13 um on
M2, 41 um on M3, 20 um on M4). The global router keeps every net that drives
registers on the signal layers, whatever its type, so a leaf net over an
entry's 13 x 26 um of registers is a long, resistive wire, and each entry's
26 registers spanned the whole directory because the placer packs each tag
bit's 64 registers in any order. A larger leaf buffer barely helps: BUFx16f
in place of BUFx12 took the worst reading from 72.4 to 68.9 ps. Commit
7c7d730 changes the tree stage alone. Inside each tag bit's cluster the
registers trade places so that the entries stand in one order (eight slices
by x, by y within a slice), each CTS leaf's registers are cut in two along
the longer side of their span and each half is driven by a BUFx6f at its own
mean (128 leaves split), and only the gates and root buffers (128 cells) take
the 8 x 8 offset grid. On placement parasitics with M3's resistance the
tag registers' clock slew at TT read 23.7 ps, against 59.0 and 37.0 ps for
the trees of commits fd0d493 and 37c3e23 in the same reading.

The layout was built by ``make signoff`` at commit eb98546, which holds the
tree stage of commit 7c7d730 with its comments rewritten, on a new machine
from empty folders. The lane and the ECO lane came out byte-equal to every
hash in the record "Repeatable rebuild and the release 1.2 run" (lane layout
24 minutes on 12 threads at 9.6 GB, ECO lane 23 minutes). The top:

==============  ============================================================
stage           result (flow figures)
==============  ============================================================
synthesis       25,117 top cells; reset path check PASS
placement       setup +7.0 ps, hold +12.1 ps; design area 73,168 um2
clock tree      26 tag bits ordered, 128 leaves split, 128 gates and root
                buffers moved; densest directory bin 77% (5 um bins by
                cell centre, x = 200 to 205 um, y = 10 to 15 um); setup
                +5.2 ps, hold +5.5 ps
global route    0 overflow, 635,082 um; setup +11.7 ps, hold +15.0 ps;
                design area 74,116 um2
detailed route  **42 markers** after eleven passes, all in the tile directory
                (below); 565,335 um of wire, 471,479 vias; setup -29.0 ps
                at SS (``u_tile_manager.index_low[7]_reg`` to
                ``fill_start_reg``), hold +5.4 ps at FF (extracted)
repair          19 flavour swaps; 3 supply stacks (21 shapes) removed at the
                markers; setup +4.6 ps at SS, hold +8.0 ps at FF and
                +23.5 ps at SS (extracted); design area 74,116 um2
final           the same slack; 78,051 fill cells
==============  ============================================================

Markers after each pass, 12 threads: 17,287 / 4,425 / 3,391 / 670 / 274 /
178 / 130 / 102 / 108 / 82 / 42. The detailed route took 3 h 19 min (18 h 22
min of CPU time) at a peak of 15.7 GB. The first passes left
more than on any earlier layout of this RTL (17,287 and 4,425 against
14,027 and 2,566 for commit fd0d493), with the lane sign-offs and a CI run
beside them for the route's first 100 minutes. From the fifth pass on the markers stood in three
places: the tile directory at x = 216 to 219 um, y = 20 to 23 um (55 after
the seventh pass), where entries 0, 1, 4 and 29's root nets, the split leaf
``directory_leaf_1`` and the tag registers' data nets cross on M2 to M6 beside
a VDD stack; the directory at x = 200 to 205 um, y = 0 to 20 um and x = 230
um, y = 20 um; and lane 7's pin row at x = 460 to 467 um, y = 30 to 40 um
(28), at the VDD stack column where the earlier layouts left their last
markers. The split puts 128 more clock buffers into the directory, beside the
gates and root buffers on the offset grid, and the cells there crowd the
tracks that the tag registers' data nets need. The ordering and the split
serve the clock slew, but the next tree stage must also leave the directory's
densest bins room, and be judged by the marker count of the fourth pass
against 220, that of the layout of commit fd0d493, before the route runs on.
The eleventh pass cleared lane 7's pin row. The 42 markers that remain lie at
x = 201.9 to 241.2 um, y = 15.0 to 22.4 um, 27 of them at x = 217.8 to 225.3
um, y = 20.1 to 22.4 um; 10 are shorts, and clock nets make 14 of their 84
net references.

The tag registers' clock slew, read with the TT Liberty on the final stage's
extracted parasitics (the reading that gave 72.4 ps and 54 pins on the layout
of commit fd0d493, as sign-off did), is 47.9 ps at worst, at
``u_tile_manager.entry_tag[1328]_reg/CLK``, and no clock pin of the top is
over 60 ps. So the ordering and the split mend the clock slew, and the
directory's room is what is left.

Sign-off of this layout, in the same ``make signoff`` run at commit eb98546
(``signoff run signoff/rfc_top.toml -j 4``, 56 minutes):

- ``rfc_top``: **SIGNOFF FAIL**, 25 passed; failed ``routing``, ``drc``,
  ``lvs`` and ``record``; open ``levels``. ``clocks`` passes (16 of 16, clock
  slew 47.9 ps at TT), as do ``slack`` (setup +2.9 ps, hold +8.0 ps),
  ``crossings``, ``electrical``, ``ir`` (1.65%), ``power`` (221.4 mW),
  ``bench``, ``gatesim``, ``coverage`` and ``mutants``::

    FAIL  lvs          6 of 7 items passed, 226 s
          fail shorts: 6 shorts: net6799 to u_tile_manager.cell_326,
          clknet_0_u_tile_manager.gen_tag[54].tag_clock to net8021, ...
    FAIL  routing      4 of 17 items passed, 1300 s
    FAIL  drc          3 of 4 items passed, 3329 s
          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm'
          at (241.23, 22.04) in rfc_top, (241.26, 22.04) in rfc_top
    FAIL  record       18 of 19 items passed, 0 s
          fail wire_length_um: 5.6534e+05, recorded as 5.4094e+05

  The shorts, the routing items and the DRC markers are the router's last
  markers in the tile directory. ``record`` compared this run with the
  figures of the layout of commit fd0d493, and runs/signoff.csv now holds
  this run's figures for the top. ``levels`` is open because the lane is
  open on its ``tool:`` row.

- ``rfc_top_eco`` (the same layout finished again on the ECO lane's views,
  65 minutes): **SIGNOFF FAIL**, 25 passed; failed on the same four checks
  with the same markers and shorts; open ``levels``. ``crossings`` now
  passes (7 of 7), and so do ``clocks`` (47.9 ps) and ``slack`` (setup
  +2.9 ps, hold +8.0 ps); power 222.0 mW, IR drop 1.66%.

- Own checks (``make checks``, 60 minutes) all pass: SLVT share 7.90%; the
  clock tree checks of the lane and of the flat design in both modes at SS
  and FF (flat insertion 470.1 to 560.3 ps and skew 90.2 ps at SS, skew
  56.7 ps at FF); flat timing, functional mode, setup +6.1 ps at SS and
  +171.2 ps at FF, hold +23.5 ps at SS and +8.0 ps at FF (shift mode: setup
  +757.7 and +879.1 ps, hold +33.3 and +10.8 ps); the lane port budgets in
  all eight contexts at SS and FF; 17 scan chains; the crossing clock check.
  The same checks on the ECO top (61 minutes) all pass: flat setup +7.4 ps
  at SS, hold +8.0 ps at FF, SLVT share 7.88%.

``make signoff`` ended with 9 steps passed and 4 failed, the four sign-offs;
the top's layout step took 229 minutes, most of it the route.

After the run, the routing, LVS and DRC misses of both tops were entered in
signoff/pending with their figures, and the ``record`` figures in
runs/signoff.csv. The sign-off was not run again.

So the layout of commit eb98546 mends the clock slew, and the layout of
commit fd0d493 routes clean, but neither passes: the first misses on the
directory's last route markers, the second on the slew.

Chains stitched along the tree, routed clean (commits e525491 to fec2e91)
-------------------------------------------------------------------------

Before the tree stage was changed again, the wire of the tag registers' nets
was measured as half-perimeter length summed over each net, on the databases
of commit eb98546 before and after the tree stage:

================================  ==========  ==========
tag registers' nets               placement   clock tree
================================  ==========  ==========
data outputs, without scan loads  1,021 um    16,739 um
scan inputs                       2,651 um    12,804 um
clock                             4,159 um    6,724 um
scan enable                       950 um      2,686 um
================================  ==========  ==========

The entry order moves each register up to about 20 um from the first-level
gates of the lookup that read it, and the scan chains still ran in the order
of the placement, so both grew across the directory. A trial that moved each
first-level gate to the centre of its inputs took the data outputs to
13,343 um but lengthened the gates' own outputs from 775 to 5,908 um, and was
dropped.

A second trial (not committed) placed the directory's 64 gates on an 8 x 8
grid over the registers before the tree was built, with the root buffers
beside them. The tree builder moved the gates back to x = 205 to 213 um,
y = 10 to 17 um, since all 64 hang on one gated clock, and the gates, root
buffers and 190 delay buffers filled the bins at x = 205 to 225 um, y = 10 to
15 um to 93% (77% before). It was not routed.

Commit e525491 changes the top's scan stage alone. After the tree, each
chain's band part takes the clock leaves in order of nearest centre and the
flops of each leaf in order of nearest neighbour, where before it kept the
order in which the placement's chain met them. With the same leaf changes
(1,636 against 1,631):

==================  ========================  ========================
figure              commit eb98546            commit e525491
==================  ========================  ========================
clock tree slack    setup +5.2, hold +5.5 ps  setup +4.2, hold +7.2 ps
global route        635,082 um, 0 overflow    621,790 um, 0 overflow
global route slack  setup +11.7, hold +15.0   setup +10.2, hold +15.0
==================  ========================  ========================

The layout was built by ``make signoff`` at commit f6b3fed, which holds the
scan stage of commit e525491 and changes only the plan after it, on a new
machine from empty folders. The lane and the ECO lane came out byte-equal to
every hash in the record "Repeatable rebuild and the release 1.2 run" (lane
layout 24 minutes on 12 threads at 9.7 GB, ECO lane 19 minutes).

Markers after each pass, 12 threads: 15,829 / 3,480 / 2,281 / 255 / 131 / 73
/ 46 / 46 / 0. The route ended clean after nine passes in 2 h 50 min (19 h 11
min of CPU time) at a peak of 15.5 GB, with the lane sign-offs beside it for
its first 40 minutes. The fourth pass left 255 markers, against 220 for the
layout of commit fd0d493 and 670 for that of commit eb98546. After the seventh
pass the 46 left stood only in the tile directory, 31 of them at x = 210 to
220 um, y = 20 to 30 um (shorts between entry root nets,
the split leaf nets and the tag registers' data nets, and M3 wires against a
VDD stack at x = 218 um), and the ninth pass cleared them all.

The repair stage of that commit stopped at setup -3.9 ps at SS, and the
sign-off steps that ``make signoff`` had started on it were stopped::

  Startpoint: axi_wready (input port clocked by clk)
  Endpoint: clock_gate_copy_77
            (rising clock gating-check end-point clocked by clk)
       4   25.3   23.0   22.7 1208.1 ^ rebuffer11762/Y (BUFx12f_ASAP7_75t_SL)
                 105.6   34.6 1242.7 ^ clock_gate_copy_77/ENA (ICGx1_ASAP7_75t_R)
                        -79.7 1238.8   library setup time
                                -3.9   slack (VIOLATED)

Every cell of the data path was SLVT already, so no flavour swap was left on
it, and the gate's own setup time on a 105.6 ps enable slew is the largest
step. On the repaired database the gate in LVT read +20.8 ps and in SLVT
+35.3 ps, with the design's worst hold unchanged at +10.4 ps. Commit c21af33
lets the repair try the gate that ends a failing setup path in its faster
flavours, after the data path's cells, and keeps the swap only where the
design's worst hold slack stays at its target or above. Only the repair and
final stages ran again, on the same routed database, and the repair ended at
setup +11.6 ps and hold +10.5 ps.

The sign-off of that layout (``signoff run signoff/rfc_top.toml -j 4``) passed
``lvs`` (7 of 7, no short), ``slack``, ``clocks`` and ``crossings`` in its
first 16 minutes, and failed ``electrical`` on one pin::

  FAIL  electrical   11 of 13 items passed, 372 s
        fail slew/func/SS: 1 pins over; worst u_write_engine.cell_6500/A 0.3349 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst u_write_engine.cell_6500/A 0.3349 ns (at most 0.32)

The pin's net runs 81 um from the LVT flop ``u_write_engine.axi_wdata[19]_reg``
at x = 447 um to the inverter before the ``axi_wdata[19]`` port at the east
end, and also feeds the next flop's scan input. The run was stopped there,
with the own checks beside it. Commit fec2e91 adds a slew step to the repair:
the driver of a net with a pin over the limit is tried in its faster flavours,
and a swap is kept only where the driver's output keeps the hold target. The
flop in SLVT takes the pin to 293.5 ps, with the slack unchanged. The
repair and final stages ran again:

==============  ============================================================
stage           result (flow figures)
==============  ============================================================
synthesis       25,117 top cells; reset path check PASS
placement       setup +7.0 ps, hold +12.1 ps; design area 73,168 um2
clock tree      setup +4.2 ps, hold +7.2 ps; design area 73,994 um2
global route    0 overflow, 621,790 um; setup +10.2 ps, hold +15.0 ps;
                design area 74,128 um2
detailed route  **0 markers** after nine passes; 552,949 um of wire,
                458,207 vias; setup -22.9 ps at SS (``core_rst_n_reg`` to
                ``clock_gate_copy_49``), hold +6.9 ps at FF (extracted)
repair          13 flavour swaps (two clock gates to LVT, one flop to SLVT
                for slew); setup +11.6 ps at SS, hold +10.5 ps at FF and
                +26.3 ps at SS (extracted); design area 74,128 um2
final           the same slack; 78,021 fill cells
==============  ============================================================

Sign-off of this layout at commit fec2e91, with ``--record``, since the
layout's wire length (552,950 um) lay more than 2% from the figure that
runs/signoff.csv held for the layout of commit eb98546 (565,335 um), and
with the six rows of that layout's route markers taken out of
signoff/pending. Both runs and both sets of own checks ran side by side:

- ``rfc_top`` (``signoff run signoff/rfc_top.toml -j 4 --record``, 61
  minutes): **SIGNOFF OPEN**, 28 passed, open ``levels`` alone, which reads
  the lane's OPEN verdict; ``record`` not compared, since the run wrote its
  17 figures to runs/signoff.csv. ``routing`` (0 shorts, 0 of 37,886 nets
  open), ``lvs`` (7 of 7, 0 shorts) and ``drc`` (258 rules on 216 of the
  die's 1,080 windows, 0 violations) pass, and so do ``clocks`` (clock slew
  46.1 ps at TT at ``u_tile_manager.entry_tag[1432]_reg/CLK``, port
  registers within 25.1 ps), ``slack`` (setup +11.6 ps at SS, hold +10.5 ps
  at FF), ``electrical`` (worst data slew 311.7 ps at SS against 320),
  ``ir`` (1.65%), ``power`` (221.3 mW), ``bench``, ``gatesim``,
  ``coverage`` and ``mutants`` (27 of 30, control 14 of 20)::

    PASS  routing      6 of 6 items passed, 1140 s
    PASS  lvs          7 of 7 items passed, 351 s
    PASS  drc          3 of 3 items passed, 3479 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail rfc_lane: build/signoff/rfc_lane/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN rfc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

- ``rfc_top_eco`` (the same layout finished again on the ECO lane's views,
  ``signoff run signoff/rfc_top_eco.toml -j 4 --record``, 66 minutes):
  **SIGNOFF OPEN**, 28 passed, open ``levels`` alone; ``routing``, ``lvs``
  and ``drc`` pass with the same figures, and so do ``crossings``,
  ``clocks`` (46.1 ps), ``slack`` (setup +11.6 ps, hold +10.5 ps),
  ``power`` (221.9 mW) and ``ir`` (1.66%).

- Own checks (``make checks``) all pass: SLVT share 7.91%; the clock tree
  checks of the lane and of the flat design in both modes at SS and FF
  (flat insertion 469.8 to 559.5 ps and skew 89.7 ps at SS, skew 49.2 ps
  at FF); flat timing, functional mode, setup +11.6 ps at SS and +177.1 ps
  at FF, hold +17.2 ps at SS and +8.6 ps at FF (shift mode: setup +760.5
  and +881.4 ps, hold +35.2 and +12.7 ps); the lane port budgets in all
  eight contexts at SS and FF; the shift simulation of the lane's four
  chains and the top's 17 (2,026 to 2,030 flops in chains 0 to 15, 330 in
  chain 16); the crossing clock check (152 crossing data registers checked,
  0 not clocked from a port). ``make checks`` on the ECO top's databases
  all pass too: flat setup +11.6 ps at SS, hold +9.3 ps at FF, flat skew
  88.7 ps at SS, SLVT share 7.88%, top chains of 2,026 to 2,032 flops. The
  crossing clock check was run on the top's database only, as
  ``make signoff`` runs it.

So the top of the repaired RTL passes every check that its layout decides,
on the top and on the ECO top, and is open only where the lanes are. The
``make signoff`` script was not run to its end on this layout: its run at
commit f6b3fed built the lanes, signed them off and laid the top, and the
sign-offs and own checks above were run by hand after the repair stage
changed, since the script has no ``--record``.

Lane sign-off at commit f6b3fed
-------------------------------

The same ``make signoff`` run signed off both rebuilt lanes, with signoff
1.6d: ``rfc_lane`` SIGNOFF OPEN, 28 passed, open on mutants alone (25 of 30,
8 others proved equivalent, survivors 5, 9, 13, 16 and 32; setup +139.8 ps,
hold +12.8 ps; 22 minutes), and ``rfc_lane_eco`` SIGNOFF OPEN, 29 passed,
open on mutants alone (25 of 30, 9 others proved equivalent, survivors 6, 9,
13, 16 and 33; setup +139.1 ps, hold +11.5 ps; 36 minutes). The ``tool:``
rows stand.

Lane sign-off at commit eb98546
-------------------------------

The same run signed off both lanes on their rebuilt databases, with signoff
1.6d: ``rfc_lane`` SIGNOFF OPEN, 28 passed, open on mutants alone (25 of 30,
8 others proved equivalent, survivors 5, 9, 13, 16 and 32; setup +139.8 ps,
hold +12.8 ps; 26 minutes), and ``rfc_lane_eco`` SIGNOFF OPEN, 29 passed,
open on mutants alone (25 of 30; setup +139.1 ps, hold +11.5 ps; 37
minutes). The ``tool:`` rows stand.

An ECO on a routed database
---------------------------

On the routed database of commit ab6cc39 (10 markers, 7 signal nets), a
trial in a scratch folder destroyed those nets' wires, gave them new guides by
an incremental global route, cleared every other net's guides and ran the
detailed router with a cap of five passes on four threads. Pin access took 5
minutes, and the first pass then worked over the whole die: 30% of it after 14
minutes, with its marker count rising to 612. With the other nets' guides
kept, track assignment took up every net again (169,170 vertical wires). It
was stopped. No such ECO stage is in the flow; the last markers need a
placement that leaves the tile directory's gates room, before the route.

Earlier layout of commit ab6cc39
--------------------------------

The previous run laid out commit ab6cc39 alone (placement to route with the
SDC before commit 459ae66). Its route ended after ten passes at 10 markers
(15,289 / 2,773 / 2,247 / 330 / 146 / 128 / 49 / 35 / 31 / 10), all under
lane 6's pin row, and the top's sign-off on it failed LVS on one short. It is
superseded by the layout above, which also holds the repair of commit
dfdf5f3.

Lane sign-off at commits 41a5e65 and fd0d493
--------------------------------------------

The bench changed, so both lanes were signed off again on their unchanged
databases: ``rfc_lane`` SIGNOFF OPEN, 28 passed, open on mutants alone (25 of
30, survivors 5, 9, 13, 16 and 32, as before; setup +139.8 ps, hold +12.8 ps,
24 minutes, 4.4 GB); ``rfc_lane_eco`` SIGNOFF OPEN, 29 passed, open on
mutants alone (25 of 30; setup +139.1 ps, hold +11.5 ps, 34 minutes). The
``tool:`` rows stand as they were, with signoff 1.6d.

The lanes were signed off again at commit fd0d493, whose change touches no
lane input, with the same results: ``rfc_lane`` SIGNOFF OPEN, 28 passed, open
on mutants alone (25 of 30, survivors 5, 9, 13, 16 and 32; setup +139.8 ps,
hold +12.8 ps; 24 minutes); ``rfc_lane_eco`` SIGNOFF OPEN, 29 passed, open on
mutants alone (25 of 30; setup +139.1 ps, hold +11.5 ps; 43 minutes).
