===================================
r12: release run of Citrine-IBC 1.1
===================================

1. Run
======

Run r12 applied the release bars of the sign-off command to the layout of
r11. It was run as ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in the
project's own checkout at commit 288bb16, where the locked limits and the
locked testbench are compared. The flow's inputs at that commit equal those
of r11 (commit a7d20aa), so the routed DEF was the same, byte for byte, and
every figure of the record repeated. The run took 36 minutes, 8 of them in
the fault check.

2. Results
==========

The sign-off command gave the following verdict. Frozen, antenna, rebuilt
and levels have nothing to judge in a flat block without a freeze or
antenna rules.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 457 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS citrine_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The following lines are excerpts of its report.

.. code-block:: text

   slack  setup/func/SS: 0.037994 ns, u_rate.g_lane[3].u_lane.col_coef[1][2][12]$_DFF_P_/QN to u_rate.g_lane[3].u_lane.partial[0][14]$_DFF_P_/D
   slack  hold/func/FF: 0.008176 ns, ref_wr_addr[6] to u_refmem.u_write_port.wr_word[0]$_DFF_P_/D
   slack  hold/func/SS: 0.027719 ns, scan_in[5] to u_search.u_plan.a_lambda[4]$_DFF_P_/SI
   clocks slew/func/TT: 42.68 ps (at most 60); 0 of 8135 pins over
   clocks port_skew/func/SS/clk: 0.0067025 ns (at most 0.05); 0 of 375 port registers over
   power  total: 63.69 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD: 2.0894 % (at most 3), 14.6 mV at clkbuf_leaf_49_clk (37.746, 12.69)
   ir     drop/VSS: 1.5077 % (at most 3), 10.6 mV at clkbuf_leaf_69_clk (72.414, 47.52)
   drc    deck: ran 258 rules
   coverage lines: 100 % (at least 90), 1208 of 1208 covered
   coverage branches: 100 % (at least 90), 417 of 417 covered
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   mutants control: 95 % (at least 70), 19 of 20 caught
   goals  bench_candidates_per_kcycle: 978 (at least 950)
   goals  die_area_um2: 25766 (at most 26428)
   lock   files: 0 of 9 locked files are missing or changed

The project's own scripts of the target passed as well (``signoff: 8
passed, 0 failed``): the netlist audit (40,951 instances, none banned, 5.37%
SLVT), the floorplan check (52.2% utilization, band 51.5% to 52.5%, every
pin on its edge), the clock report, the hold class report (747 cells), both
four-state reset checks and the scan shift on the routed netlist.

Three more runs of the DRC check alone on the same layout, with seeds 2, 3
and 4, drew other windows of the deck (``signoff run --only drc --seed N``),
and each passed (``PASS  drc  3 of 3 items passed``).

3. Hand-off
===========

``make handoff THREADS=4`` on the same build wrote the hand-off set and
passed its check: the read-back comparison in both modes at every corner,
the abstract check against the DEF and the GDS (408 pin shapes and 373
labels), and the parent routing test.

.. code-block:: text

   ABSTRACT CHECK PASS
   parent route: PASS, 371 nets to the block, 371 routed, 0 DRC markers (0 at block pins), 0 nets with wires into block obstructions, build/handoff/citrine_ibc.lef
   parent route: FAIL (DRC markers, wires into block obstructions), 371 nets to the block, 371 routed, 215 DRC markers (43 at block pins), 371 nets with wires into block obstructions, tests/cases/parent_abstract_v10.lef
   handoff-check: both modes at every corner match, the parent routes to every pin, and every bad input failed

The first run of ``make handoff`` on this layout failed its read-back check
at TT, where the worst functional setup of the plain constraints ran through
res_valid at 148.0 ps against 157.1 ps with the project's constraints. The
difference is the common-path credit that a plain port delay cannot carry,
and the check now compares both sides without that credit (commit fe9cb3f,
``doc/integration.rst``, sections 5 and 6).

4. What the release leaves open
===============================

The release run held nothing open. The following items qualify it and stay
listed in the README, section 3.

- ``signoff/pending`` keeps the bench at LANES = 6 and LANES = 2, the
  project's own runs at lane counts that the release does not build.
- The report's notes: the SRAM's power and timing are estimates from its
  typical view, power activity has no glitches, the DRC deck drew 55 of 273
  windows (three more draws with seeds 2, 3 and 4 also passed), the
  equivalence of the RTL with the netlist is not a full proof
  (116 of 25,422 compare points rest on 20,000 random cycles), and the scan
  outputs are compared only with scan_en at 0.
- Two mutants survive, both in redundant logic (``runs/r07_signoff.rst``,
  section 3).
- The static drop on VDD is 2.09%, higher than in release 1.0
  (``runs/r10_outline.rst``, section 5).

5. Repeat from a clean checkout of the release
==============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` ran in a fresh
clone of the release commit 9832a15 (tag ``v1.1``) with an empty build
folder, beside a continuous-integration run, in 41 minutes. The routed DEF
came out equal to that of r11, byte for byte, and so did the abstract and
the read-back figures of the hand-off set. The sign-off command gave
``SIGNOFF PASS citrine_ibc: 29 passed``, with lock not applicable because
the clone has no lock folder beside it, and the record check found all 18
figures equal to ``runs/signoff.csv`` (``PASS record 18 of 18``). All eight
steps of the target passed, and so did ``make handoff`` with its checks
(``handoff-check: both modes at every corner match, the parent routes to
every pin, and every bad input failed``).
