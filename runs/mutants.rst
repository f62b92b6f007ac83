Mutant survivors
================

``signoff run --only lock,design,bench,mutants`` at both levels, on the RTL of
commit fe5d53f with the bench of this record's commit. All twelve bench runs
pass at both levels, in 4.9 s (lane) and 4.7 s (top).

=======  ============  ================  ===============================
level    all mutants   control mutants   verdict
=======  ============  ================  ===============================
lane     25 of 30      14 of 20          all: 85% needed, open
top      27 of 30      15 of 20          pass
=======  ============  ================  ===============================

The first lane run left survivors in the tile buffer's bank enables and the
pattern search, so the bench gained three stimuli:

* pattern-rich blocks, built plane by plane with the pattern plane a table entry
  at 0 to 4 flipped bits (ties included) and some samples clipped, in every run;
* a sweep in the ``config`` run that enables one start plane at a time and gives
  every lane all 256 pattern-plane values;
* in the ``tiles`` runs, tiles 32 apart (the same rows in both banks) filled in
  alternating order and each read again after the other was filled.

A tile buffer whose bank-1 writes also write bank 0 fails both ``tiles`` runs,
and a pattern search that drops one entry's distance-1 flag fails ``config`` and
``workload``. The draw of survivors did not change, because none of them
reaches a port:

==========  ==================================================  =============================================
mutant      change                                               why no port sees it
==========  ==================================================  =============================================
lane 5,     a clock-gate enable held open                        only power; the gated register reloads an
top 107                                                          unchanged value
lane 9,     bank 0's SRAM enabled on idle and hold commands      adds reads only, never a write; ``px_data``
top 16      (top: "none" decoded as "read")                      differs only in a core reset before the first
                                                                 read after it (see below), where it is free
lane 13,    two flags of candidate 0's pattern search            candidate 0's pattern plane is bit 2 of
32                                                               ``c * 8``, always zero, so entry 0 always wins
lane 16     entry 13's distance-1 flag dropped                   exhaustive over 256 planes: no index changes
top 30      the distance-3 reach flag                            no plane lies farther than 3 from the table,
                                                                 and every plane at 3 has a lower entry at 3
lane 94     first-word register loaded by second words too       the row takes the old first word at that edge
lane 95     row write repeated every free cycle                  same data to the same row; new rows overwrite
                                                                 it before the drain
lane 97     fill register loaded by every command                the top never puts a command between a hold
                                                                 and its write
lane 102    first-word gate held open                            data register, reloaded before use
lane 106,   reset lost on ``block_valid``, ``access_valid``      reload from an input already low in reset,
top 92                                                           within the 16-cycle minimum
lane 109,   decode valid out of reset at 1                       ``px_data`` changes only while
top 2                                                            ``mc_pix_valid`` is low, where the
                                                                 specification does not define it
top 93      drain reads in the other cycle parity                row writes wait one cycle, within the staging
                                                                 latency; W beat timing is free
top 100     the tile bank bit inverted                           fills and reads swap banks together
top 101     status acknowledge drops early                       the same held snapshot is captured again
==========  ==================================================  =============================================

Per-cycle comparison
--------------------

The five lane survivors that count against the bar (5, 9, 13, 16, 32) were
simulated again (RTL and bench of commit 4ecd613, lane RTL unchanged since
commit 7302700) on the sign-off command's own mutated netlist of the lane,
each switched on in turn, in all twelve bench runs. Every output of the eight
lanes and of the top was printed at every ``clk`` edge and compared with the
run without a mutant. All 60 runs pass the bench.

* 5, 13, 16 and 32 change no lane or top output in any cycle of any run.
* 9 changes ``px_data`` of the lanes in core resets only, from the reset until
  the first read after it: 78 cycles in the ``errors`` run, 194 in ``rst_core``
  and 2,651 in ``rst_both``. In reset the lane's clock gates are open, so the
  decode registers reload from the SRAM's output, which the extra read has
  changed. The lane without the mutant also changes ``px_data`` in those
  windows without a read (46 changes in ``rst_core``, 8 in ``rst_both``). The
  interface note leaves ``px_data`` unknown from the lane's reset to the first
  read after it, and at the top the difference shows only on ``mc_pix_data``
  while ``mc_pix_valid`` is low, so no test of the specification sees it.

The sign-off command's proofs reported 5, 9, 13 and 32 as not equivalent and
left 16 undecided. Their miters take the clock gates' outputs as free clocks and
the SRAMs as cut, so the counterexamples lie at a gate's enable pin (5, frame
1), an SRAM's enable pin (9, frame 0) and the staging SRAM's write pins with
the search's first stage held at zero while later stages tick (13 and 32,
frame 7), none at a lane port. The lane stays 25 of 30. The bench was not weakened
and the RTL was not changed for them. The analysis also found that candidate
0's pattern search is constant (its index is always 0) and that the search's
distance-4 flag can never be reached; synthesis removes both.
