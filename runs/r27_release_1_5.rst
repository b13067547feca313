==================================================
r25 to r35: release 1.5, the rate reference ECO
==================================================

1. Runs
=======

Release 1.5 changes the function by an ECO on the routed databases of
release 1.4 (``doc/spec.rst``, section 14): command bit 64 selects predictor
1 as the rate reference. The RTL of release 1.4 (a777531), its layout
scripts, the testbench and both locked limits files are unchanged, and make
rebuilds both routed databases of release 1.4 byte for byte. The following
table gives every run that decided something, in order. All ran on this
machine at eight threads, the sign-off runs each in a fresh clone beside the
locked files with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - What it decided
   * - r25
     - release 1.4, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a
       fresh clone of the commit tagged v1.4 (14018c3)
     - ``SIGNOFF PASS``, 30 checks with lock, faults (11 of 11) and record
       (18 of 18 as r23 recorded them), layout byte-equal to r23's; 12 of
       13 own steps, equiv-final failed once (section 2)
   * - t22, t23
     - trial ECOs, ``make eco-layout-run`` on copies of the routed databases
       of r23 (1.0 GHz) and r24 (fast), then sign-off ``--only`` runs and
       ``make equiv-eco`` on the 1.0 GHz trial
     - the script as first written rewired the inverter that also feeds
       cur_p0 and the plan (DR-62); after the fix 26 and 25 cells added,
       none removed, resized or moved, 84 and 83 nets rerouted; the 1.0 GHz
       trial passed [frozen] 7 of 7, slack, electrical, clocks, corners,
       lvs, grid, placement and routing, and proofs A to D (section 6)
   * - t24 to t27
     - proof D from both resets with registers free, four job forms on the
       1.0 GHz trial
     - no answer in each (section 6)
   * - r27
     - ``make signoff THREADS=8 SIGNOFF_LEVELS=eco SIGNOFF_ARGS=--record``
       in a fresh clone of a14af59, 1.0 GHz grade
     - ``SIGNOFF PASS`` for citrine_ibc_eco, 30 checks with lock,
       [frozen] (7 of 7), goals (8 of 8) and faults (11 of 11); 14 of 14 own steps
   * - r28
     - the same with ``GRADE=fast``
     - ``SIGNOFF PASS`` for citrine_ibc_fast_eco, 30 checks with lock,
       [frozen] (7 of 7), goals (8 of 8) and faults (11 of 11); 14 of 14
       own steps
   * - r29, r30
     - release run of both levels (1.0 GHz) and the fast grade's layout,
       at f3ff719
     - nothing: stopped during synthesis at the end of a session
   * - CI host, 95a61a3
     - ``.ci/run`` on the CI host
     - ``ci: 22 passed, 2 failed`` after 3,567 s: the proof of the placed
       netlist from both resets gave no answer in both grades (section 9)
   * - t31, t32
     - the fast and the 1.0 GHz grade through placement with the stages of
       synthesis as hints of the placed-netlist proof
     - pass in 22 s and 19 s; netlists and placed DEF byte-equal to those
       written without stages (section 9)
   * - r31
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, both levels, in a
       fresh clone of 95a61a3, 1.0 GHz grade
     - ``SIGNOFF PASS`` for citrine_ibc (30 checks, record 18 of 18) and
       citrine_ibc_eco (31 checks, [frozen] 7 of 7, goals 8 of 8, record
       18 of 18); 27 of 27 own steps (section 9)
   * - c34
     - ``.ci/run`` in a fresh clone of a69bc35 with an empty HOME, beside r31
     - ``ci: 24 passed, 0 failed`` in 36 minutes
   * - r35
     - the same as r31 with ``GRADE=fast``, in a fresh clone of 9af1d41
     - ``SIGNOFF PASS`` for citrine_ibc_fast (30 checks, record 18 of 18)
       and citrine_ibc_fast_eco (31 checks, [frozen] 7 of 7, goals 8 of 8,
       record 18 of 18); 27 of 27 own steps (section 9)
   * - t36
     - proof D through the RTL of release 1.4 from both resets, stages of
       its synthesis as hints, fast grade, in r35's clone
     - no answer after 955 s (section 6)
   * - t37
     - t36 with ``unset_registers: chosen_after_reset``
     - no answer after 955 s (section 6)

r27 and r28 ran the ECO level alone. A run of both levels takes about two
and a half hours a grade on this machine, and the level of release 1.4 of
the same databases, byte-equal to those that r27 and r28 built and started
from, had just been signed off with the release bars by r25 and r26. The
recorded runs of release 1.5 therefore started from the routed databases
of release 1.4 that make rebuilt in their fresh clones, and ran
``SIGNOFF_LEVELS=eco``. The release runs r31 and r35 (section 9) then ran
both levels in one go from empty build folders at the present commits.

The recorded runs of release 1.5 ended as follows::

   r27  PASS  frozen       7 of 7 items passed, 288 s
   r27  PASS  goals        8 of 8 items passed, 0 s
   r27  PASS  faults       11 of 11 items passed, 1050 s
   r27  figures: ... cell_area_um2=5976.2 ... power_mw=62.226 ... setup_slack_ns=0.041282 hold_slack_ns=0.005539 ...
   r27  SIGNOFF PASS citrine_ibc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   r27  signoff: 14 passed, 0 failed (eco)
   r28  PASS  frozen       7 of 7 items passed, 305 s
   r28  PASS  goals        8 of 8 items passed, 0 s
   r28  PASS  faults       11 of 11 items passed, 1115 s
   r28  figures: ... cell_area_um2=6051.1 ... power_mw=74.152 ... setup_slack_ns=0.021908 hold_slack_ns=0.013246 ...
   r28  SIGNOFF PASS citrine_ibc_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   r28  signoff: 14 passed, 0 failed (eco)

2. Release run of release 1.4, 1.0 GHz grade
============================================

r25 is the release run that release 1.4 left open. It ran in a fresh clone
of the commit tagged v1.4 beside the locked files, rumur installed, from an
empty build folder, and built a routed DEF byte-equal to r23's. Its sign-off
ended as follows::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1008 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS citrine_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: 12 passed, 1 failed

The failed step is equiv-final. Its proofs A, B and C passed (982, 990 and
17,252 points), and its lane adder case parted at the lane 0 partial sums
as required, but the step also requires the checker to name the changed
cell among its suspects, and this time the diagnosis ended early::

   diagnosis: no trace: no run was found that reaches a case in which the designs part; time ran out early

The machine carried the ECO trials and their proofs at the same time (load
about 20 on 15 cores). The same step run again alone in r25's clone passed,
with the case parted at 15 partial sum inputs and the changed cell named.
The suspect check of that case depends on the checker's time, which is
listed as a weakness in the README.


3. The ECO against its plan
===========================

The script found every object by query in both grades and stopped on
nothing. It repeats exactly at a fixed thread count: run again at eight
threads on a copy of the same start, it wrote a DEF and a netlist
byte-equal to r27's. The following table gives what it did against the plan of spec
section 14 and the figures that the sign-off command's [frozen] check
counted against the start.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - 1.0 GHz, r27
     - fast, r28
   * - clock leaf of the new flop
     - held_malformed's, below u_block_gate
     - clknet_0_u_search_u_command__003_
     - clknet_leaf_0_u_search_u_command__003_
   * - chain place
     - after held_malformed
     - chain 0, position 360, ahead of held_npred[0]
     - chain 5, position 248, ahead of held_tag[0]
   * - reserved-reduction pins of bit 64
     - tied low
     - 1 (an OR4 input)
     - 1
   * - cells added (goal at most 34)
     - 22 and the hold round's
     - 26: 1 SDFHx1, 18 AOI22x1, INVx2, BUFx2, TIELOx1, 4 hold buffers
     - 25: 1 SDFHx1, 18 AOI22x1, INVx2, BUFx2, TIELOx1, 3 hold buffers
   * - cells removed, resized, moved (goals 0)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted (goal at most 110)
     - 79 and one per hold cell
     - 84
     - 84
   * - [frozen] ports, pins, pin order, outline, placement, clock tree
     - unchanged but the one flop
     - 0 changes each, one allowed clock tree change used
     - 0 changes each, one allowed clock tree change used
   * - fill and decap cells placed again
     - around the new cells
     - 125
     - 40

4. Timing
=========

The following table gives the worst slack at every corner in both modes
before the ECO (the release runs r25 and r26 on the same databases) and
after it.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - 1.0 GHz, r25
     - 1.0 GHz, r27
     - fast, r26
     - fast, r28
   * - setup func SS / TT / FF
     - +41.3 / +173.1 / +225.8
     - +41.3 / +174.3 / +225.9
     - +21.8 / +116.1 / +167.1
     - +21.9 / +116.6 / +167.1
   * - hold func SS / TT / FF
     - +22.6 / +12.7 / +5.5
     - +22.7 / +13.9 / +5.5
     - +35.9 / +21.9 / +13.2
     - +35.9 / +21.9 / +13.2
   * - setup shift SS, hold shift FF
     - +578.7, +5.5
     - +578.1, +5.5
     - +442.2, +13.2
     - +442.2, +13.2
   * - worst clock gate enable at SS (path classes)
     - +212.7 (r23)
     - +213.6
     - +106.9 (r24)
     - +106.3

The worst paths are those of release 1.4. The new paths, on the script's own
extraction after its hold round (the sign-off timing of the whole design is
above), had the following slack: setup at the worst corner and hold at the
worst corner.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 GHz, r27 setup / hold
     - fast, r28 setup / hold
   * - cmd_data[64] to held_rate_ref/D before the hold round
     - +403.7 / -11.9
     - +313.7 / -13.8
   * - cmd_data[64] to held_rate_ref/D after it
     - +295.5 / +33.3
     - +208.1 / +32.7
   * - held predictors through the AOI22 to srch_desc[17:0]/D, worst
     - +638.6 / +24.6
     - +381.4 / +38.4
   * - scan link into held_rate_ref/SI
     - +843.9 / +27.7
     - +668.6 / +27.4
   * - scan link out of held_rate_ref
     - +858.4 / +22.3
     - +634.1 / +41.8

5. Drop, utilization and power
==============================

The following table gives the figures that the ECO could move.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r25
     - 1.0 GHz, r27
     - fast, r26
     - fast, r28
   * - static drop VDD, VSS
     - 0.76%, 0.85%
     - 0.76%, 0.85%
     - 1.42%, 1.19%
     - 1.42%, 1.19%
   * - utilization of the free rows (floorplan check)
     - 52.2%
     - 52.2%
     - 52.8%
     - 52.8%
   * - cell area, placed cells
     - 5,972.7 um2, 39,310
     - 5,976.2 um2, 39,336
     - 6,047.7 um2, 40,325
     - 6,051.1 um2, 40,350
   * - power of the workload at TT
     - 62.23 mW
     - 62.23 mW
     - 74.15 mW
     - 74.15 mW
   * - hold repair cells (hold classes)
     - 1,382
     - 1,386
     - 1,394
     - 1,397

6. Proofs
=========

The following table gives the proofs of ``make equiv-eco`` in each recorded
run, with their compare points and times.

.. list-table::
   :header-rows: 1

   * - Proof
     - 1.0 GHz, r27
     - fast, r28
   * - A, ECO'd routed netlist against the patched RTL, both resets
     - pass, 982 points, 92 s
     - pass, 982 points, 89 s
   * - B, patched synthesis against the patched RTL
     - pass, 990 points, 16 s
     - pass, 990 points, 16 s
   * - C, ECO'd routed netlist against the patched synthesis, register by
       register
     - pass, 17,254 points, 3 s
     - pass, 17,254 points, 3 s
   * - D, with cmd_data[64] at 0 against the routed netlist of release 1.4,
       register by register, held_rate_ref settled at 0
     - pass, 33,522 points, 2 s
     - pass, 33,522 points, 2 s
   * - D's case, one more cell (bit 65's port buffer an inverter)
     - parted at held_malformed and err_command, 11 s
     - parted at held_malformed and err_command, 9 s

Proof D from both resets with registers free, in the form that proof A takes, was
tried four times on the trial of the 1.0 GHz grade (t24 to t27). Each ended
without an answer::

   replace, unset registers fixed, 4 reset cycles:      search share used up at 624 s, no relation between the registers
   reset mode, unset registers coupled, golden_x free:   719 s, no relation
   replace, unset registers chosen after reset:          698 s, no relation
   replace, 8 reset cycles, search share 1,300 s (twice): 1,240 s, no relation

A fifth form, run after r35 in its clone (t36, fast grade), went through the
RTL of release 1.4: the ECO'd routed netlist with cmd_data[64] held at 0
against that RTL from both resets, with the stages of release 1.4's
synthesis as hints, which would have joined proof A of release 1.4 into a
chain from the resets. It also ended without an answer::

   time     955 s
   verdict  INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 952 s; no-proof no relation between the registers was found

The same job with ``unset_registers: chosen_after_reset`` added, as the
verdict proposed (t37, run by hand on t36's job file), ended the same way
after 955 s, with 28 points resting on registers without a partner.

Register by register with the new flop left in, the checker named the 19
points that rest on held_rate_ref as the only ones without a partner, which
led to the settled copy. ``make equiv-eco-from-reset`` keeps the job that
has no answer; it is not part of ``make signoff``.

7. Function
===========

The patched bench passes every run on the patched RTL, on the patched
synthesis and on the ECO'd routed netlist from three random starts and
from all ones (sign-off bench and gate-level checks, 16 and 24 items), with
978 candidates per 1,000 cycles in the workload run. On the RTL of release
1.4 it fails in five runs (``make eco-bench-unpatched``)::

   search16       BENCH FAIL  ... errors 912
   core_reset     BENCH FAIL  ... errors 1
   ring_reset     BENCH FAIL  ... errors 2
   malformed      BENCH FAIL  ... errors 7170
   rate_ref cases run inside malformed, as the bench takes twelve runs

Coverage on the patched copy is 100% of lines and branches, with the two
exclusions of release 1.4. Mutants drawn from the patched copy: 29 of 30
and 19 of 20, the survivors those of release 1.4 (12 and 92), so no new
survivor came from the change. The fault check planted the eleven known
faults, the bench faults through ``make eco-src``, and each was caught.

8. Hand-off sets
================

``make handoff`` and then ``make eco-handoff`` ran in the clones of r27 and
r28 after their sign-off. Every mode and corner of each ECO'd set read back
within 1 ps of the project's constraints, the parent routing test routed
371 of 371 nets with 0 markers (and the abstract of release 1.0 failed, as
required), the chain file names held_rate_ref, and the abstract equals that
of release 1.4::

   chain 0  clk       1139 flops   1139 inversions      (1.0 GHz, 1,138 in release 1.4)
   chain 5  clk       1140 flops   1146 inversions      (fast, 1,139 and 1,145)
   parent route: PASS, 371 nets to the block, 371 routed, 0 DRC markers (0 at block pins), ...
   PASS compare_abstract  size, 373 pins and 19 obstruction layers equal

Both were run again in the clones of the release runs r31 and r35, at
the commits of those runs, with the same results: every mode and corner
matched, 371 of 371 parent nets routed with 0 markers, chain 0 of 1,139
flops and chain 5 of 1,140 with held_rate_ref, and the abstract equal to
release 1.4's.

The timing views and mode constraints differ from release 1.4's by the
clock arrival that the port delays count from (under 1 ps) and by the input
capacitance of the nets that the router redrew (at most 0.35 fF), as
``doc/integration.rst``, section 14, gives.

9. Release runs and CI
======================

The release runs ran ``make signoff`` with both levels in fresh clones
beside the locked files, each from an empty build folder with rumur
installed: r31 at 95a61a3 for the 1.0 GHz grade, and r35 at 9af1d41 for the
fast grade, one after the other, so that only one sign-off command ran at a
time. Between the two commits synthesis writes its inner stages and the
proofs from both resets take them as hints (2d09519, a69bc35); the netlists
and layouts are unchanged by this (t31, t32). Each level compared its
figures with the record in ``runs/signoff.csv``: that of release 1.4 (r23,
r24) and that of the ECO (r27, r28). The figures of the ECO level repeated
those of r27 and r28, which ran on commits that are no longer in the
history, at the present commits. The runs ended as follows::

   r31  SIGNOFF PASS citrine_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   r31  PASS  frozen       7 of 7 items passed, 211 s
   r31  PASS  goals        8 of 8 items passed, 0 s
   r31  PASS  faults       11 of 11 items passed, 682 s
   r31  PASS  record       18 of 18 items passed, 0 s
   r31  figures: ... cell_area_um2=5976.2 ... power_mw=62.226 period_ns=1 setup_slack_ns=0.041282 hold_slack_ns=0.005539 ...
   r31  SIGNOFF PASS citrine_ibc_eco: 31 passed; not applicable: antenna, rebuilt, levels
   r31  signoff: 27 passed, 0 failed (release_1_4 eco)
   r35  SIGNOFF PASS citrine_ibc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   r35  PASS  frozen       7 of 7 items passed, 215 s
   r35  PASS  goals        8 of 8 items passed, 0 s
   r35  PASS  faults       11 of 11 items passed, 715 s
   r35  PASS  record       18 of 18 items passed, 0 s
   r35  figures: ... cell_area_um2=6051.1 ... power_mw=74.152 period_ns=0.833 setup_slack_ns=0.021908 hold_slack_ns=0.013246 ...
   r35  SIGNOFF PASS citrine_ibc_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels
   r35  signoff: 27 passed, 0 failed (release_1_4 eco)

r31 took 2 hours 3 minutes and r35 2 hours 2 minutes. The [frozen] figures of r31
were those of r27 (26 cells added, 0 removed, resized or moved, 84 nets
rerouted), and so were the slacks at every corner in both modes (functional
setup +41.3, +174.3 and +225.9 ps at SS, TT and FF; hold +22.7, +13.9 and
+5.5 ps in both modes) and the static drop (0.85% on the worse rail). Those of r35
were r28's (25 cells added, none removed, resized or moved, 84 nets
rerouted; functional setup +21.9, +116.6 and +167.1 ps, hold +35.9,
+21.9 and +13.2 ps; drop 1.42% on the worse rail). The proofs of
``make equiv-final`` and ``make equiv-eco`` passed in both runs; proof A of
the routed netlist of release 1.4 took 89 s in r31, without hints, and
19 s in r35, with them. ``make handoff`` and ``make eco-handoff`` ran again
in the clones after the runs, with the results of section 8.

CI failed on the CI host at 95a61a3 (``ci: 22 passed, 2 failed``, after
3,567 s). Both failures were the proof of the placed netlist from both
resets, in the 1.0 GHz and the fast grade::

   time     1192 s
   verdict  INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1191 s; no-proof no relation between the registers was found

The same proof had passed here in 71 to 80 s. Synthesis now writes its
inner stages (``synthesize -stages``, which leaves the netlist as it is),
and the proofs of the placed and routed netlists from both resets take them
as hints of the search, which the checker uses to find the register
relation and believes nothing of. In t31 and t32 the proof passed in 22 s
and 19 s, and the synthesized netlists and the placed DEF were byte-equal
to those written without the stages. CI then passed here at a69bc35 (c34,
``ci: 24 passed, 0 failed`` in 36 minutes beside r31), with the placed
proofs in 38 s and 15 s, and again at e633f5d, which differs in documents
only (c38, ``ci: 24 passed, 0 failed`` in 35 minutes).

10. Not run and open
====================

- The recorded runs (``--record``) of release 1.5 are r27 and r28, which
  ran the ECO level alone on commits that are not in the project's
  history (a14af59 and dc12e2e, made on a machine that was shut down
  before they reached it; their files were committed again as c04b8e4,
  8cbe1b4 and f3ff719, and byte equality cannot be checked). No recorded
  run of both levels ran at the present commits. The release runs r31 and
  r35 ran both levels there and compared their figures with those records.
- r29 and r30 were started at f3ff719 and stopped during synthesis at the
  end of a session; they judged nothing.
- r31 ran at 95a61a3, before the proofs took the stages of synthesis as
  hints; r35 and c34 ran with them.
- Proof D from both resets with registers free has no
  answer (section 6); the settled copy stands in, and the step from a reset
  to the settled flop is argued in the specification, section 14.1.
- CI runs the ECO configuration's lock, design and bench checks; coverage
  and mutants of the patched copy run in ``make signoff`` only (r27, r28,
  r31, r35). The ECO's bench checks take about 20 of CI's 36 minutes here.
- The checker's search for a register relation depends on the host's load
  and its time budget. With the stages as hints the proofs from both
  resets passed in under 40 s in every run since, but the CI host has not
  yet run them.
- The machine was shared by the trials, CI and the runs, which slowed the
  sign-off command (r28's equivalence check took 1,913 s against 984 s in
  r27) and made r25's equiv-final fail once (section 2).
