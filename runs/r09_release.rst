===================================
r09: release run of Citrine-IBC 1.0
===================================

1. Run
======

Run r09 applied the release bars of the sign-off command to the layout of
r08. It was run as ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in the
project's own checkout at commit dbeb300, where the locked limits can be
compared. The flow's inputs at that commit equal those of r08 (commit
69907f8), so the layout was rebuilt to the same databases, and every figure
of the record repeated exactly. The run took 47 minutes, 7 of them in the
fault check.

2. Results
==========

The sign-off command gave the following verdict. Frozen, antenna, rebuilt
and levels have nothing to judge in a flat block without a freeze or
antenna rules.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 438 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS citrine_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The following lines are excerpts of its report.

.. code-block:: text

   slack  setup/func/SS: 0.030993 ns, u_rate.g_lane[3].u_lane.col_coef[0][3][12]$_DFF_P_/QN to u_rate.g_lane[3].u_lane.partial[0][14]$_DFF_P_/D
   slack  hold/func/FF: 0.009562 ns, ring_in_data[4] to u_ring.u_regs.working[44]$_SDFFE_PP1P_/D
   slack  hold/func/SS: 0.027066 ns, u_rate.u_rank.entry_seen[14]$_SDFFE_PP0P_/QN to u_rate.u_rank.ins_ok$_SDFF_PP0_/SI
   slack  setup/shift/SS: 0.80923 ns
   clocks slew/func/TT: 40.126 ps (at most 60); 0 of 8135 pins over
   clocks port_skew/func/SS/clk: 0.0074226 ns (at most 0.05); 0 of 375 port registers over
   power  total: 63.94 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD: 1.437 % (at most 3), 10.1 mV at clkbuf_leaf_2_u_rate__0740_ (77.544, 60.75)
   ir     drop/VSS: 1.4667 % (at most 3), 10.3 mV at clkbuf_leaf_145_clk (78.786, 46.44)
   drc    deck: ran 258 rules
   coverage lines: 100 % (at least 90), 1208 of 1208 covered
   coverage branches: 100 % (at least 90), 417 of 417 covered
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   mutants control: 95 % (at least 70), 19 of 20 caught
   goals  bench_candidates_per_kcycle: 978 (at least 950)
   goals  die_area_um2: 26428 (at most 26428)

The project's own scripts of the target passed as well (``signoff: 8
passed, 0 failed``): the netlist audit (41,478 instances, none banned, 5.82%
SLVT), the floorplan check (50.3% utilization), the clock report, the hold
class report (959 cells), both four-state reset checks and the scan shift
on the routed netlist.

3. What the release leaves open
===============================

The release run held nothing open. The following items qualify it and stay
listed in the README, section 3.

- ``signoff/pending`` keeps the bench at LANES = 6 and LANES = 2. These
  are the project's own runs at lane counts that the release does not
  build, and the sign-off command does not judge them.
- The report's notes: the SRAM's power and timing are estimates from its
  typical view, power activity has no glitches, the DRC deck drew 55 of 273
  windows (three more draws with seeds 2, 3 and 4 on the same layout also
  passed), the equivalence of the RTL with the netlist is not a full proof
  (116 of 25,422 compare points rest on 20,000 random cycles), and the
  scan outputs are compared only with scan_en at 0.
- Two mutants survive, both in redundant logic (``runs/r07_signoff.rst``,
  section 3).

4. Repeat from a clean checkout of the release
==============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` ran in a fresh
clone of the release commit ff97c4d (tag ``v1.0``) with an empty build
folder, in 50 minutes. The routed DEF came out equal to that of r08, byte for
byte. The sign-off command gave ``SIGNOFF PASS citrine_ibc: 29 passed``, with
lock not applicable because the clone has no lock folder beside it, and the
record check found all 16 figures equal to ``runs/signoff.csv``. All eight
steps of the target passed, and so did ``make handoff`` with its read-back
check (``handoff-check: both modes at every corner match, and every bad
input failed``). Every figure of the README's table was repeated.

After the release, commit 662a083 extended the abstract check of ``make
handoff-check`` to the GDS: every LEF pin rectangle must be a pin shape of
the GDS on its layer, every GDS pin shape a LEF pin, and each label must lie
on its pin. Run on the hand-off set of this clean checkout, it compared 409
pin shapes and 373 labels and passed, and its bad input (the GDS with one
pin shape removed) failed.
