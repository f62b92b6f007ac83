Lane ECO: reconstruction point
==============================

The ECO of the plan's section "Reconstruction point ECO" was laid into the
closed lane (flow of commit de7b2e5) by ``make eco-lane`` at commit 9fc7eaa,
three threads, in 25 minutes, 15 of them in detailed routing. The stage starts
from the lane's routed database before fill (``repair.odb``), so the router's
work is kept and no filler has to be removed.

- ``eco/patch_cones.py`` compares the closed and patched netlists by register
  name and finds 33 registers whose fan-in changed: the new ``midpoint`` flop
  and bits 3:0 of the 32 rebuilt samples. It copies the 144 cells of their cones
  that the database lacks and lists the closed cells that fall dead.
- ``eco/lane_eco.tcl`` removes the dead cells, places the new ones in the
  decompressor's region with every other cell locked, repairs slew on the
  touched nets only (the first try left 90 pins up to 0.441 ns, cured by nine
  buffers) and hold on the new endpoints only (``midpoint`` from
  ``cfg_word[31]`` read -42.3 ps; four delay cells), then routes the changed nets
  incrementally. The lane's own final stage and timing views follow unchanged.

Changes against the closed lane (``eco/count_changes.tcl``, 17,846 cells
without fill, taps and decaps):

==============================  =====
instances                       count
==============================  =====
added                           158
changed (new inputs)            35
removed                         53
added and changed               1.08%
sign-off's eco_changed_pct      1.18%
==============================  =====

The count fails at 2%; on a copy of the closed database with 400 cells moved it
read "400 changed; added and changed 2.24%, limit 2%" and exited 1. Sign-off
counts added and removed instances, which gives its 1.18%; both are under the
specification's 2%.

Sign-off (``signoff run signoff/rfc_lane_eco.toml -j 3 --record``, 26 minutes):
SIGNOFF OPEN, 28 checks pass, open on mutants only (25 of 30 on the patched RTL,
the frozen lane's survivors, ``signoff/pending``). Equivalence with the patched
RTL, the ``[frozen]`` check (ports, pins, pin order, outline and placement with
the 53 removed cells listed), DRC, LVS, routing and IR pass.

===========================  ===========  ===========
figure                       closed lane  ECO lane
===========================  ===========  ===========
setup, SS                    +138.8 ps    +139.0 ps
hold, FF                     +10.3 ps     +10.2 ps
hold, SS                     +32.7 ps     +32.9 ps
reconstruction stage, SS     408.1 ps     324.4 ps
===========================  ===========  ===========

The reconstruction stage's figure is ``make eco-lane-slack`` (OpenSTA with each
database's SPEF); the SRAM read ahead of it rests on the typical-only view, so
it is an estimate.

Not run on the ECO database: the scan shift simulation (the new flop joined a
chain, which is one flop longer), flat timing across the ECO lanes and the top,
and the lane budgets in the eight contexts. The top on the ECO lane's views
(``make eco-top``) has not been built, so ``signoff/rfc_top_eco.toml`` has not
run past its sources (lock, design, bench, coverage and mutants pass there).

The top on the ECO lane
-----------------------

``make eco-top`` finished the top of record (its repaired database of commit
c492084, layout unchanged) on the ECO lane's abstract, timing views and GDS:
setup +8.6 ps and hold +4.9 ps at SS, +204.1 ps and +8.7 ps at FF, the same as
on the closed lane. The project's own checks on the ECO databases (``make
checks`` with the ECO lane and top):

===============================  ====================  ====================
check                            closed (c492084)      ECO
===============================  ====================  ====================
flat setup, SS                   +9.4 ps               +9.4 ps
flat hold, SS / FF               -0.3 / +7.3 ps        +0.3 / +6.9 ps
flat skew, SS / FF               99.7 / 66.8 ps        **100.2** / 66.7 ps
lane budgets, 8 contexts         pass at SS and FF     pass at SS and FF
lane scan shift                  4 chains pass         4 chains pass (709)
SLVT share                       7.69%                 7.67%
===============================  ====================  ====================

The flat skew, which stood 0.3 ps under its limit on the closed databases, is
0.2 ps over it with the ECO lane: the lane's insertion moved by under a
picosecond. It is listed in ``signoff/pending``. The spread of the lanes' clock
pins (28 ps at SS, west lanes 213 to 219 ps, east lanes 235 to 241 ps) is the
share to cut; the current flow routes the spine on M6 and M7 and balances the
pins to 12 ps, but has not yet been routed to the end.

Sign-off of the top on the ECO lane (``signoff run signoff/rfc_top_eco.toml -j 6
--record``, 39 minutes): SIGNOFF FAIL, 24 checks pass; routing, DRC, LVS and
electrical fail on the closed top's own open items (66 rule markers and 47
shorts, 2 M4.S.1 markers, 4 shorts, 8 slew pins), and levels is open on the ECO
lane's verdict. Those items were not yet listed for this configuration when it
ran; they are now (``signoff/pending``), and it was not run again. Slack, clocks,
IR, bench, coverage, mutants (27 of 30) and gatesim pass. Its database is the
closed top's byte for byte, since the lane's abstract did not change, so the
configuration has no ``[frozen]`` table: the command refuses a start that is
the final layout itself. The scan shift simulation on the ECO netlists passes
through all 17 chains of the top (2,025 to 2,031 flops in chains 0 to 15, 248 in
chain 16) and the lane's four.
