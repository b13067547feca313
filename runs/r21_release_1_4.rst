================================================
r21 to r26: release 1.4, clock gating throughout
================================================

1. Runs
=======

Release 1.4 puts every hold group of 8 bits or more behind a clock gate
(``doc/spec.rst``, section 13.4), proves the new RTL equal to the frozen RTL
of 9cf9b59, and derives the outline again, since the removed hold muxes
took the routed utilization below its band (section 8.1). The testbench and
both locked limits files are unchanged. The following table gives every run
that decided something, in order. All ran on this machine at eight threads,
and the recorded and release runs each in a fresh clone beside the locked
files with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - What it decided
   * - t18
     - 1.0 GHz layout of the gated RTL on the outline of release 1.1,
       ``make layout``, floorplan check and path classes
     - routed cells and taps fill 50.8% of the 11,908.5 um2 of free rows,
       below the band; the result beat gate's enable (res_ready in its cone)
       has 46.4 ps at SS (section 3)
   * - t19
     - placed floorplans of H = 126.36, 125.82 and 125.28 um
     - free rows 11,767.7, 11,587.0 and 11,427.4 um2; H = 125.82 um is the
       only candidate predicted inside the band (52.2%)
   * - t20
     - both grades laid out on the 201.312 x 125.82 um outline at 147281e,
       ``signoff run ... --only slack,electrical`` on each
     - 1.0 GHz: setup +31.8 ps, hold +7.1 ps, 52.4%; fast: +19.8 ps,
       +12.4 ps, 52.6%; every gate enable of the fast grade at least
       144.0 ps at SS
   * - r21
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at ad1ef3b
     - ``SIGNOFF FAIL`` on the RTL check alone (28 passed): its reader
       could not map the slot descriptors, an unpacked array written from
       two gated clocks, which it had inferred as a memory (section 4); the
       own steps were stopped after equiv-rtl and proof A, B and C of
       equiv-final had passed
   * - r22
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` at
       32ada08
     - stopped after its layout, before the sign-off command had judged
       anything, once r21 had failed on the RTL
   * - t21
     - ``signoff run ... --only rtl`` at a777531, with the descriptors as
       one packed register
     - RTL check passes (7 of 7, 113 of 25,422 points on random cycles, as
       in release 1.3)
   * - r23
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at a777531
     - ``SIGNOFF PASS``, 29 checks with the lock compared, 13 of 13 own
       steps; the record of the 1.0 GHz grade (7b40f5e)
   * - r24
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` at
       a777531
     - ``SIGNOFF PASS``, 29 checks with the lock compared, 13 of 13 own steps; the
       record of the fast grade (4eaea42)
   * - r25
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of
       the commit tagged v1.4 (14018c3), run with release 1.5's work
     - ``SIGNOFF PASS``, 30 checks with lock, faults (11 of 11) and record
       (18 of 18 figures as r23 recorded them); layout byte-equal to r23's;
       12 of 13 own steps, equiv-final failed on the lane adder case's
       suspect check and passed when run again alone
       (``runs/r27_release_1_5.rst``, section 2)
   * - r26
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--release`` at
       4eaea42, layout built in the fresh folder
     - ``SIGNOFF PASS``, 30 checks with lock, faults (11 of 11) and record
       (18 of 18 figures as r24 recorded them), 13 of 13 own steps; layout
       byte-equal to r24's
   * - CI
     - ``.ci/run`` in fresh clones with an empty HOME, at b4bf732 (the RTL
       still with the unpacked descriptors) while r23 ran, and at 4eaea42,
       the code of the release, while r26 ran
     - ci: 20 passed, 0 failed in both, 25 and 27 minutes on the loaded
       machine

Each grade needs a recorded run and a release run, because the sign-off
command writes the record only in a run of its own and a release run
compares the figures with it. The layouts repeat: the routed DEF of r26
equals that of r24, the layout built for r25 equals that of r23, and those
of t20 equalled r21's and r22's, each pair built from the same inputs. The recorded runs ended as
follows::

   r23  PASS  faults       11 of 11 items passed, 811 s
   r23  figures: ... cell_area_um2=5972.7 ... power_mw=62.225 period_ns=1 setup_slack_ns=0.041282 hold_slack_ns=0.005493 ...
   r23  SIGNOFF PASS citrine_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   r23  signoff: 13 passed, 0 failed
   r24  PASS  faults       11 of 11 items passed, 711 s
   r24  figures: ... cell_area_um2=6047.7 ... power_mw=74.151 period_ns=0.833 setup_slack_ns=0.02181 hold_slack_ns=0.013246 ...
   r24  SIGNOFF PASS citrine_ibc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   r24  signoff: 13 passed, 0 failed

and the release run of the fast grade::

   r26  PASS  faults       11 of 11 items passed, 912 s
   r26  PASS  record       18 of 18 items passed, 0 s
   r26  SIGNOFF PASS citrine_ibc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   r26  signoff: 13 passed, 0 failed

2. Plan, review and RTL
=======================

The gating plan was written into spec section 13.4 first, then reviewed
against the requirements and the release's targets with the RTL of the plan
and trial t18 at hand. The review gave eleven findings, DR-51 to DR-61
(``doc/design_review.rst``), one of them serious: the result beat gate took
res_ready into its enable, with 43.2 ps at 1.0 GHz and -32.8 ps with the
fast grade's budgets on t18. res_ready now stays in the data term, and the
gate opens on registered state alone (commit 668aa5c).

The RTL adds 65 gates to the 34 of release 1.3. The synthesized netlist
then holds 7,163 gated flops, 155 that hold through a mux and 817 loaded
every cycle (``make gating-check``), and one hold group of 8 bits or more,
pass_bx and pass_by, which spec 13.4 lists. Every locked testbench run
passes on the new RTL, and the fault patches each still fail their named
run (three were rewritten to apply to the new lines, with the same fault).

``make equiv-rtl`` proves the RTL equal to the frozen RTL at every output
(795 points, 93 output bits, under a minute), with scan_en held at 0 and
registers free. Its bad case puts the lambda field's enable a ring_clk
cycle late and is found different::

   verdict  EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 8
   verdict  NOT-EQUIVALENT (exit 1)
   equiv-rtl-case: the late enable was found different

3. Outline and pins
===================

Trial t18 laid the gated RTL out on the outline of release 1.1, and its
floorplan check gave::

   FAIL utilization          50.8% of 11908.5 um2 free area, band 51.5 to 52.5

The outline was derived again by the method of spec section 8.1 from the
6,049 um2 of routed cells and taps of t18 and the free rows of a placed
floorplan of each candidate (t19). 201.312 x 125.82 um is the smallest L
inside the band, and the only candidate there. Its routed layouts gave::

   t20  PASS utilization          52.4% of 11587.0 um2 free area, band 51.5 to 52.5
   r23  PASS utilization          52.2% of 11587.0 um2 free area, band 51.5 to 52.5

The pin plan of release 1.4 (``flow/pins_release_1_4.tcl``) keeps every
pin of release 1.1 on its edge and in its order. On the placed DEF of t18
the pin placer, left to itself, had moved 275 of the 371 pins and put the
bottom and left edges in another order::

   FAIL pin_order  2 edges differ from the reference, first bottom edge: 183 pins against 183, first difference at position 1 (cmd_data[14], wanted scan_out[1])

so both grades now place the plan, and ``make check-pins`` compares each
grade with it and the order with release 1.1::

   PASS pin_positions  37 supply shapes (VDD VSS on M9) as in flow/supply_pins_release_1_4.txt
   PASS pin_positions  371 signal pins as in flow/pins_release_1_4.tcl
   PASS pin_order  371 signal pins on 4 edges, each in the order of the reference

A plan with two bottom pins swapped fails the order check
(``tests/cases/pins_order_swapped.py``).

4. Failures and their fixes
===========================

Run r21 failed the sign-off command's RTL check::

   ERROR rtl          0 of 1 items passed, 271 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The two slot descriptors of the rate unit were an unpacked array whose
elements were written from two gated clocks and read at a variable index.
The check's reader took the array for a memory with two write clocks,
which it can not map to flip-flops. The descriptors are now one packed
register with two slices, and the same reader then infers no memory. The
mutant check of r21 had noted the same memory as a cell that it could not
model.

The clock report of release 1.3 counted a sink net driven by a clock gate
as a net without a tree. On t20 the tree builder drove eight small gated
groups (8 or 9 flops) straight from their gates, and the report failed on
them. A gate-driven group now counts as a tree of one level when the rising
slew at every sink stays within the tree's 60 ps aim, and is listed with
its slew (38.9 to 47.3 ps on t20); with an aim of 30 ps the same layout
fails.

Proof A of ``make equiv-final`` (RTL to routed netlist, registers free)
passed in r21 in 42 s from any power-up, but on the same netlist in
another run, with the machine loaded, it ended without an answer after
570 s ("no relation between the registers was found"), and so did the
proof of the placed netlist. From both resets held together both pass in
71 and 80 s, so equiv-final and equiv-place now prove the laid-out netlist
from the resets. The proof of the synthesized netlist (B) and the register
proof (C) keep their claims from any power-up, and B with C remain a
complete chain.

5. Clock gating
===============

``make gating-report`` of each recorded run classifies every flop of the
routed netlist and gives power by unit at TT on the workload. The following
table compares the grades with release 1.3 (runs r17 and r18).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r17
     - 1.0 GHz, r23
     - fast, r18
     - fast, r24
   * - flops behind a clock gate
     - 4,670 (57.4%)
     - 7,163 (88.1%)
     - 4,670 (57.4%)
     - 7,163 (88.1%)
   * - flops that hold through a mux
     - 2,649 (32.6%)
     - 156 (1.9%)
     - 2,648 (32.6%)
     - 155 (1.9%)
   * - flops loaded every cycle
     - 816
     - 816
     - 817
     - 817
   * - clock gates
     - 34
     - 99
     - 34
     - 99
   * - hold groups of 8 bits or more, unlisted
     - 42 (43 with pass_bx and pass_by)
     - 0 (pass_bx and pass_by listed)
     - 41
     - 0 (pass_bx and pass_by listed, 19 bits)
   * - clock network, TT (mW)
     - 3.00
     - 3.60
     - 3.87
     - 4.24
   * - registers, TT (mW)
     - 9.39
     - 7.71
     - 10.72
     - 8.82
   * - other logic, TT (mW)
     - 4.45
     - 4.37
     - 5.55
     - 5.43
   * - logic without the banks (mW)
     - 16.83
     - 15.68
     - 20.14
     - 18.49

The gates add clock network power, since each gated branch has its own
buffers, and take more from the registers, whose clock pins no longer toggle
in the cycles without a load. The measured saving, 1.15 mW at 1.0 GHz and 1.65 mW in the fast grade,
is below the estimate of spec section 13.3 (1.60 and 1.86 mW), which
counted only the clock pins and hold muxes. In the fast grade synthesis
keeps 19 of the 20 bits of pass_bx and pass_by.

6. Layout and timing
====================

The following table compares the recorded runs of release 1.4 with those
of release 1.3. Slack is the sign-off command's, in both modes at each
corner; gate enable slack is the worst of ``make path-classes`` at SS, skew
of the gated branches from ``make clock-report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r17
     - 1.0 GHz, r23
     - fast, r18
     - fast, r24
   * - outline (um)
     - 203.04 x 126.9
     - 201.312 x 125.82
     - 203.04 x 126.9
     - 201.312 x 125.82
   * - standard-cell instances, cell area
     - 40,890, 6,117.5 um2
     - 39,310, 5,972.7 um2
     - 41,968, 6,193.7 um2
     - 40,325, 6,047.7 um2
   * - utilization of the free rows
     - 52.0%
     - 52.2%
     - 52.6%
     - 52.8%
   * - setup func SS / TT / FF (ps)
     - +42.1 / +161.1 / +220.5
     - +41.3 / +173.1 / +225.8
     - +26.5 / +129.2 / +169.8
     - +21.8 / +116.1 / +167.1
   * - hold func SS / TT / FF (ps)
     - +19.5 / +12.0 / +7.2
     - +22.6 / +12.7 / +5.5
     - +34.6 / +21.7 / +12.4
     - +35.9 / +21.9 / +13.2
   * - setup shift SS / TT / FF (ps)
     - +670.7 / +881.0 / +913.8
     - +578.7 / +898.4 / +925.4
     - +670.5 / +728.6 / +757.2
     - +442.2 / +720.0 / +753.2
   * - hold shift, as func (ps)
     - the same
     - the same
     - the same
     - the same
   * - gate enable setup, worst at SS (ps)
     - +461.7 (34 gates)
     - +212.7 (99 gates)
     - not measured
     - +106.9 (99 gates)
   * - gated branch skew, worst at SS / FF (ps)
     - 15.4 / 11.8
     - 15.4 / 12.7
     - not measured
     - 7.6 / 8.8
   * - clock skew, port register skew, clock slew (ps)
     - 21.1, 10.9, 43.5
     - 27.0, 14.1, 36.8
     - 15.6, 9.0, 38.7
     - 17.5, 10.5, 40.1
   * - static drop VDD / VSS
     - 1.20% / 0.92%
     - 0.76% / 0.85%
     - 1.30% / 1.17%
     - 1.42% / 1.19%
   * - power of the workload at TT
     - 63.48 mW
     - 62.22 mW
     - 75.83 mW
     - 74.15 mW
   * - SLVT share
     - 5.83%
     - 4.87%
     - 8.06%
     - 6.56%
   * - hold repair cells
     - 756
     - 1,382
     - 858
     - 1,394

7. Equivalence
==============

The following table gives the proofs of the recorded runs (``make
equiv-rtl`` and ``make equiv-final``).

.. list-table::
   :header-rows: 1

   * - Proof
     - Points
     - 1.0 GHz time (r23)
     - Fast time (r24)
     - Outcome
   * - RTL against the frozen RTL of 9cf9b59
     - 795
     - 41 s
     - 37 s
     - equivalent, certificate accepted and checked again
   * - the same with the lambda field's enable a cycle late
     - 795
     - 12 s
     - 8 s
     - different, as required
   * - A, RTL to routed netlist, from both resets
     - 982
     - 93 s
     - 76 s
     - equivalent
   * - B, RTL to synthesized netlist
     - 990
     - 18 s
     - 15 s
     - equivalent
   * - C, synthesized to routed netlist, register by register
     - 17,252
     - 4 s
     - 3 s
     - equivalent
   * - A on the routed netlist with cmd_ready and org_ready crossed
     - 982
     - 8 s
     - 4 s
     - different, as required
   * - C on the routed netlist with one lane 0 adder cell inverted
     - 17,252
     - 21 s
     - 20 s
     - registers differ at partial sums of lane 0 alone (15 in r23, 5 in
       r24), the changed cell among the suspects; no verdict of its own (no
       answer), as in release 1.3

8. Hand-off sets
================

``make handoff`` in the folder of r23 and ``make handoff GRADE=fast`` in
that of r24 wrote both sets from the recorded layouts, and their read-back
checks passed: both modes at every corner match the project's constraints,
the abstract matches the DEF and the GDS pins, and the parent routes 371 of
371 nets with 0 markers on each abstract, while the kept abstract of
release 1.0 fails as required::

   parent route: PASS, 371 nets to the block, 371 routed, 0 DRC markers (0 at block pins), 0 nets with wires into block obstructions, build/handoff/citrine_ibc.lef
   parent route: PASS, 371 nets to the block, 371 routed, 0 DRC markers (0 at block pins), 0 nets with wires into block obstructions, build/fast/handoff/citrine_ibc.lef
   parent route: FAIL (DRC markers, wires into block obstructions), 371 nets to the block, 371 routed, 215 DRC markers (43 at block pins), 371 nets with wires into block obstructions, tests/cases/parent_abstract_v10.lef

The kept abstract cases were drawn on the outline of release 1.1 and are
now judged against it (``tests/cases/abstract_cases.mk``); against the new
outline of ``flow/config.mk`` one of them had failed for the wrong reason.

9. Not run or left open
=======================

- The tracker rows' reset term and the result gate's reset term can not be
  seen by the locked testbench at the ports (DR-59). Neither mutant was
  drawn in r23 or r24, whose survivors are those of release 1.3: the group
  id of the issue stage (survivor 12) and the malformed term of the plan
  stage's raster enable (survivor 92), with the reasoning of
  ``runs/r07_signoff.rst``, section 3. No new survivor appeared.
- Proof A runs from both resets held together. From any power-up it passed
  once (r21, 42 s) and gave no answer once on the same netlist, so the
  checker's search decides this claim by chance and load.
- The lane adder case still ends without a verdict of the checker's own.
- The listed control group of the clip and the sequencer (11 flops) saved
  7.9 uW in release 1.3 and stays on its muxes.
- The DRC check still draws 55 of the 273 windows a run and names none.
- The mutant sample draws 30 and 20 mutants a run, so a surviving mutant of
  the new gate enables may exist that no run drew.


