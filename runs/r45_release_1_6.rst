==================================================
t39 to r48: release 1.6, the clip age ECO
==================================================

1. Runs
=======

Release 1.6 mends the row clip by an ECO on the ECO'd routed databases of
release 1.5 (``doc/spec.rst``, section 15). Stage 2 of the clip judged each
raster row with the search age of the current edge against a tracker
snapshot one edge older, so in the cycle after a new CTU took effect a
region that was current at age 0 was judged previous at age 1, and its rows
were pushed as empty. The RTL of release 1.4, its layout scripts, the
testbench and both locked limits files are unchanged, and so are the patches
and the script of release 1.5. The following table gives every run that
decided something, in order. All ran on this machine at eight threads, the
sign-off runs each in a fresh clone beside the locked files with an empty
build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - What it decided
   * - t39, t40
     - trial ECOs, ``make clip-layout`` of both grades, then the proofs of
       ``make equiv-clip`` by hand and by make
     - 21 cells (10 hold) and 35 nets rerouted at 1.0 GHz, 11 cells and 23
       nets in the fast grade, none removed, resized or moved; proofs A and
       C passed in both grades and the old-age case parted at the five stage
       2 registers of the clip (section 3)
   * - t41 to t44
     - ``signoff run --only coverage`` of citrine_ibc, citrine_ibc_eco,
       citrine_ibc_fast and citrine_ibc_fast_eco without the rate_rank
       exclusion
     - every one passes with line 455's empty else as its one miss
       (section 5)
   * - r45
     - release 1.4 and 1.5, ``make signoff THREADS=8
       SIGNOFF_LEVELS="release_1_4 eco"`` at d400202, 1.0 GHz
     - ``SIGNOFF PASS`` for citrine_ibc and citrine_ibc_eco, each record
       compared (18 of 18); 26 of 27 own steps, equiv-eco gave no answer
       on proof A and passed at 024d80e in the same clone (section 4)
   * - r46
     - release 1.6, ``make signoff THREADS=8 SIGNOFF_LEVELS=clip
       SIGNOFF_ARGS=--record`` at f5fc3d3, 1.0 GHz
     - ``SIGNOFF PASS`` for citrine_ibc_clip (30 checks, record written),
       14 of 14 own steps; the steps after the sign-off run ran at 024d80e,
       which differs from f5fc3d3 in the proof steps of mk/eco.mk and
       mk/clip.mk only
   * - r47
     - the same with ``GRADE=fast``
     - ``SIGNOFF PASS`` for citrine_ibc_fast_clip (30 checks, record
       written), 14 of 14 own steps
   * - r48
     - releases 1.4 and 1.5, ``make signoff GRADE=fast THREADS=8
       SIGNOFF_LEVELS="release_1_4 eco"`` at 024d80e
     - ``SIGNOFF PASS`` for citrine_ibc_fast and citrine_ibc_fast_eco, each
       record compared (18 of 18), 27 of 27 own steps
   * - c48
     - CI (``.ci/run``, empty HOME) at f5fc3d3
     - ``ci: 26 passed, 0 failed`` in 29 minutes

2. Cause and mend
=================

The clip's snapshot registers (snap_owner, snap_k, and snap_coded with its
late copy for stage 3) take the tracker one edge late, to shorten the paths
into stage 2. The age that stage 2 read (cur_age, the slot age register of
the search) steps on the same edge as the tracker, so for one cycle after
each new CTU the pair was out of step. The bench run of the case in the
trial, strobe on edge a+3 after acceptance of an 8x8 search at (80, 32),
gave::

   ERROR 11715.8 ns edge 11715: 8x8 search, rate reference (0,0), new-CTU strobe 3 edges after acceptance: missed (3,-5) cost 24 (7,-5) cost 1671 (-1,-5) cost 1688, returned instead (0,0) cost 1690 (5,-4) cost 1692 (1,0) cost 1694

The mend registers the age as well (age_seen), and the age of the waiting
command (held_age_seen) for the first row of a search, whose own age is
loaded on its start edge. srch_start, which is high in the cycle after a
start, selects between them. A copy that judges every row with age_seen
alone passes a sweep started from reset, but fails the overtake cases,
which run searches in a row so that the slot's old age differs from the
command's (DR-72).

The following table gives the overtake cases (104 searches, run alone as
``+test=overtake``, LANES = 4) on each RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - Searches wrong, strobe edges after acceptance
   * - release 1.5
     - ``BENCH FAIL``, 29 errors
     - 14 of 104: 3 and 4 on the textured reference, 2 to 6 on the flat one
   * - release 1.6 without the start select
     - ``BENCH FAIL``, 29 errors
     - 14 of 104: 1 to 7 on the flat reference
   * - release 1.6
     - ``BENCH PASS``, 2.5 s
     - none

An earlier form of the cases, 1,452 searches, passed on release 1.6 at
LANES 2, 4 and 6 and failed on release 1.5 at LANES 4. It ran 18 s, which
the sign-off bench's budget of 40 s for all runs does not allow, so the
committed form keeps the offsets that failed and runs after the newctu run.

3. The ECO against its plan
===========================

The script finds the clip's age select (two AOI21 per bit, from the slot
age registers and cur_slot's QN) and checks its structure, then adds the
cells of ``doc/spec.rst``, section 15.2. In the first trial each new flop
joined the shortest chain after the flop nearest to it, and at 1.0 GHz the
SI of held_age_seen[0] came from an issue stage flop on another clock leaf
with -2.0 ps of hold, which the hold round could not mend because the net
was held. The round now frees the nets that feed a new SI. The review of
the plan then showed that a link through a buffer which also drives logic
would have moved that logic (DR-73), and that the shortest-chain rule sent
links far out of the clip (DR-74). The following table gives the trials.

.. list-table::
   :header-rows: 1

   * - Script
     - 1.0 GHz cells (hold) / nets
     - Fast cells (hold) / nets
   * - shortest chain, start nets held
     - stopped, hold -2.0 ps on the new paths
     - 11 (0) / 21
   * - shortest chain, SI sources free
     - 21 (10) / 32
     - not run
   * - nearest flop within a spread of two, links of their own
     - 26 (15) / 40
     - not run
   * - the same, own clock leaf first (committed, t39 and t40)
     - 21 (10) / 35
     - 11 (0) / 23

The worst hold on the new paths after the change is +20.4 ps (1.0 GHz,
after the round) and +11.3 ps (fast), and the script's own extraction gives
+32.2 ps setup and +7.2 ps hold over the 1.0 GHz design and +10.3 and
+11.3 ps over the fast one, as release 1.5's databases gave. The core
chains stand at 1,140, 1,140, 1,139, 1,138, 1,140, 1,140 and 1,139 flops
(1.0 GHz) and 1,140, 1,139, 1,139, 1,138, 1,140, 1,140 and 1,140 (fast).

4. Sign-off
===========

The clip level of each grade was recorded from an empty build folder in a
fresh clone beside the locked files, and the levels of releases 1.4 and 1.5
ran again with the coverage configurations of this release. r46 ended as
follows::

   r46  PASS  frozen       7 of 7 items passed, 80 s
   r46        note: clock_tree: frozen.except allows 4 changes
   r46  PASS  goals        8 of 8 items passed, 0 s
   r46  PASS  faults       11 of 11 items passed, 535 s
   r46  PASS  coverage     lines 100 % 1231 of 1231, branches 99.741 % 385 of 386; not .../clip_src/rtl/rate_rank.sv:455 (else)
   r46  PASS  mutants      29 of 30 caught (all), 19 of 20 (control)
   r46  N/A   record       16 figures were written to runs/signoff.csv, not compared
   r46  figures: ... cell_area_um2=5979 ... power_mw=62.233 period_ns=1 setup_slack_ns=0.041282 hold_slack_ns=0.005122 ...
   r46  SIGNOFF PASS citrine_ibc_clip: 30 passed; not applicable: antenna, rebuilt, levels, record
   r46  signoff: 14 passed, 0 failed (clip)

The goals counted 21 cells added, none removed, resized or moved, and 36
nets rerouted (the script's own count is 35). Setup at SS is +41.3 ps, as in
release 1.5, and the worst hold fell from +5.5 to +5.1 ps at FF, on the
input path from org_data[37], whose clock arrival the four flops on the
clip's leaf move. The drop is 0.76% on VDD and 0.85% on VSS. Proofs A to C
passed (982, 990 and 17,262 points, 9, 8 and 1 s), and the old-age case
parted at the five stage 2 registers with the changed gate as suspect.

The following table compares the 1.0 GHz figures of the three levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r45)
     - 1.5 (r45)
     - 1.6 (r46)
   * - setup slack at SS, functional
     - +41.3 ps
     - +41.3 ps
     - +41.3 ps
   * - hold slack, worst (FF)
     - +5.5 ps
     - +5.5 ps
     - +5.1 ps
   * - power of the workload at TT (estimate)
     - 62.22 mW
     - 62.23 mW
     - 62.23 mW
   * - cell area
     - 5,972.7 um2
     - 5,976.2 um2
     - 5,979.0 um2
   * - timed endpoints
     - 42,260
     - 42,265
     - 42,285

r45 ran the levels of releases 1.4 and 1.5 at d400202 beside CI and other
work. Both sign-off runs passed with their records compared (18 of 18
each), but proof A of ``make equiv-eco``, which then took no hints, ended::

   verdict  INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1175 s; no-proof no relation between the registers was found

From aa57d73 A and B of the ECO of release 1.5 take the stages of its
synthesis as hints, as those of release 1.4 and of the clip ECO do. Run
again in the same clone, A passed in 10 s, and the case of D then ended
``NOT-EQUIVALENT`` with a trace that parts cmd_ready, at held_malformed and
err_command, where r31 had no trace and the step required exactly that. The
step now takes either outcome where the differing registers are the
required ones (024d80e), and passed. A first rerun, at four threads, was
stopped as it began to lay out release 1.4 again, and the rerun at eight
threads followed. The routed DEF of release 1.4 and the DEF and netlist of
release 1.5 in the clone were then byte-equal to those of r46's clone.

r47 gave ``SIGNOFF PASS citrine_ibc_fast_clip: 30 passed`` and 14 of 14
own steps: setup +21.9 ps at SS, hold +10.5 ps at FF on the new scan link
from srch_desc[17] into held_age_seen[0]/SI (+11.3 ps on the script's
extraction, above its 10 ps margin, so no round ran), drop 1.42% VDD and
1.19% VSS, 11 cells added and 27 nets rerouted, proofs A to C with 982, 990
and 17,262 points. r48 ran the levels of releases 1.4 and 1.5 of the fast
grade at 024d80e: ``SIGNOFF PASS`` for citrine_ibc_fast (30 checks) and
citrine_ibc_fast_eco (31 checks), each record compared (18 of 18), and 27
of 27 own steps. After r46 and r47, ``make handoff`` and ``make
clip-handoff`` passed in both clones: read-back equal at every corner and
mode, abstract equal to release 1.4 (373 pins, 19 obstruction layers), and
the parent routing test 371 of 371 nets with 0 markers.


5. Coverage exclusion
=====================

The exclusion of rate_rank matched the text ``end else if (sort_active[s])
begin``, which stands on lines 438, 455 and 481 of ``rtl/rate_rank.sv``.
Only line 455, whose slot costs and vectors are clocked through a gate
opened by an insert or a sort, has an else that no functional input
reaches. The command matches an exclusion by the text of a line: on a probe
configuration with one test, the texts ``rtl/rate_rank.sv:455`` (with and
without a tab), ``rate_rank.sv:455`` and ``455``, and the signal
``slot_cost``, each matched no point::

   fail exclude/rate_rank/rate_rank.sv:455: this exclusion matches 0 points

No entry can name line 455 alone, so none stands, and the check counts its
else as a miss. The runs t41 to t44 gave::

   citrine_ibc           branches 99.737 % (at least 90), 379 of 380 covered; not rtl/rate_rank.sv:455 (else)
   citrine_ibc_fast      branches 99.737 % (at least 90), 379 of 380 covered; not rtl/rate_rank.sv:455 (else)
   citrine_ibc_eco       branches 99.74 % (at least 90), 383 of 384 covered; not .../eco_src/rtl/rate_rank.sv:455 (else)
   citrine_ibc_fast_eco  branches 99.74 % (at least 90), 383 of 384 covered; not .../eco_src/rtl/rate_rank.sv:455 (else)

Lines were 100% in every one. The branches of lines 438 and 481 are
covered. ``signoff/pending`` lists the narrowing as a tool row.

6. Not run and open
===================

- r45's equiv-eco passed only on its rerun, after the proof changes of
  aa57d73 and 024d80e; the rest of r45 ran at d400202.
- r46 ran its sign-off at f5fc3d3 and its later steps at 024d80e.
- CI ran here at f5fc3d3 (c48), not at the final commit; the later commits
  change proof steps that CI does not run, records and documents.
- The overtake cases run one search at a time with res_ready high, and
  check single vectors only on the textured reference at chosen edges.
- No proof relates release 1.6 to release 1.5 (``doc/spec.rst``, section
  15.7).
