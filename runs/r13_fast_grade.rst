============================================
r13 and r14: the fast grade at 833 ps
============================================

1. Runs
=======

The fast grade is the RTL of release 1.1 on its outline at a clk period of
833 ps (``doc/spec.rst``, section 12). Every run below built the whole flow
with ``make layout GRADE=fast``, which takes two to four minutes from the
netlist, and was judged with groups of the sign-off command
(``signoff run signoff/citrine_ibc_fast.toml --only ...``). The sign-off
timing group needs routed nets, so each attempt was judged on the routed
layout, with the router's own timing after placement and global route
alongside. Trials t5 and t6 were run before the plan of section 12 was
written, to try the constraints at the new period; the others follow it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - What it decided
   * - t5
     - first layout at 833 ps, synthesis at high effort
     - setup +22.8 ps at SS; shift hold missed by 32.5 ps at FF on scan_en
       into clk-domain SE pins; chain 7 budgets below their share
       (section 2)
   * - t6
     - scan_en setup checks between the clocks cut in the flow, hold kept;
       chain 7 at its shares of ring_clk
     - every timing check passes (setup +18.1 ps, hold +11.6 ps); power
       needs the workload at 833 ps (section 3)
   * - t8, t9, t10
     - M8 pieces at every third pair; no M8 straps (twice)
     - drop 1.86% / 1.65% against 1.29% / 1.12% and 1.25% / 1.04% on VDD /
       VSS (section 4)
   * - t11
     - synthesis with the crossing bounds, no M8 straps, eight threads
     - every timing, routing, DRC and LVS check passes; hold +0.3 ps at FF
       on org_data[24] (section 5)
   * - r13
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` at commit
       8475b5b, fresh clone, empty build folder
     - ``SIGNOFF PASS``, 28 checks, 8 of 8 steps; the layout of t11, byte
       for byte (section 6)
   * - t12
     - hold round on the detailed routes, four threads
     - hold +12.4 ps at FF, setup +21.9 ps, DRC clean (section 5)
   * - r14
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` at commit
       53bc545 (no M8 straps, hold round, pins of release 1.1), fresh
       clone, empty build folder
     - ``SIGNOFF PASS``, 28 checks, 9 of 9 steps; the grade's layout
       (sections 6 and 7)
   * - r15
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--release`` at
       commit 400ef03, in the project's own checkout
     - ``SIGNOFF PASS``, 30 checks with lock, faults and record, 9 of 9
       steps (section 9)
   * - r16
     - ``make signoff THREADS=8`` without ``GRADE`` at commit 9a2703c, fresh
       clone, empty build folder
     - release 1.1 repeated: routed DEF byte-equal to r11, ``SIGNOFF
       PASS`` with 29 checks (section 11)

2. Constraints at 833 ps
========================

The flow reads the functional constraints with scan_en free, and its
multicycle on scan_en counts clk cycles. At 1,000 ps clk and ring_clk share
an edge every ten cycles. At 833 ps they share none within reach of the
timer, which then set up a ring_clk capture of scan_en against the nearest
clk edge before it, and the placed design of t5 showed -589 ps on the
ring_clk SE pins.

.. code-block:: text

   u_ring.u_regs.working[19]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_R) 9903.29 10492.72 -589.43 (VIOLATED)
   [WARNING STA-1010] clocks clk and ring_clk have no common period in reach.

Cutting both directions for setup and hold cleared that, but left the
ring_clk launch of scan_en untimed for hold at the clk registers, which
shift does time, both clocks at 10 ns. Sign-off of t5 found it:

.. code-block:: text

   fail hold/shift/FF: -0.032502 ns (at least 0), scan_en to u_ring.u_copy.cfg[1]$_DFF_P_/SE; 46 of 25013 endpoints miss
   fail input_delay/func: scan_in[7]: [0, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 4.5)

The flow now cuts only the setup checks between the clocks, and the timer
takes the hold checks at the common edge at time zero, as in shift (-29.9 ps
at that pin in the flow, close to sign-off's -32.5 ps, before repair). The
second line comes from the grade's limits, which give every functional
budget as a share of the delay's own clock. Chain 7 is timed from ring_clk,
so its shares are 4.5 and 5.5 ns in the grade. Both paths are held by
scan_en at 0 in the functional mode. Release 1.1 keeps 450 and 550 ps. With
both changes t6 passed every timing check of the sign-off command.

3. Power at the grade's clock
=============================

The first power run of t6 failed, because the grade's configuration still
read the design description of release 1.1:

.. code-block:: text

   fail period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.833 ns

``scripts/grade_design.py`` now writes ``build/fast/design.json`` with clk
and the workload run at 833 ps. With it t6 gave 16 of 16 bench items,
978 candidates per 1,000 cycles, 75.58 mW, and a drop of 1.71% on VDD (at a
register) and 2.22% on VSS (at clkbuf_leaf_76_clk).

4. Grid
=======

The worst drop points of r11 and t6 lay on rails whose stacks to M9 stand
32.4 um apart, because the M8 piece above them blocks the two stacks
between (review finding DR-28). Three trials on the grade's placement gave
the following, at 75.8 to 76.0 mW.

.. code-block:: text

   t8   M8 every third pair  drop/VDD 1.8636 % at u_rate.u_rank.ins_vx[0]$_DFFE_PP_ (27.648, 54.27)
                             drop/VSS 1.6517 % at u_refmem.u_crossbar.x2_window[224]$_DFFE_PP_ (112.239, 49.14)
   t9   no M8 straps         drop/VDD 1.2904 % at clkbuf_leaf_32_clk (181.872, 1.35)
                             drop/VSS 1.1249 % at clkbuf_5_4__f_clk (132.84, 27)
   t10  no M8 straps         drop/VDD 1.252 % at clkbuf_5_7__f_clk (70.038, 92.61)
                             drop/VSS 1.0374 % at u_refmem._1655_ (99.873, 70.74)

Trial t9 was meant to cut the M8 pieces at every second pair. Each piece
then touched only one strap of its net, and the grid builder dropped every
piece, which a count of the M8 stripes in its DEF showed after r13 had run
on the same setting. Trial t9 also ran on the netlist before the crossing
bounds of section 5. The grade therefore builds no M8 straps, and says so in
its settings. Global route overflow was 2, 2 and 1 tracks.

5. Synthesis and hold
=====================

Synthesis drops the crossing bounds, which name flat cells, and at 833 ps
timed a crossing between unaligned edges as its worst path (review finding
DR-33). Given again by hierarchical name, the estimate improved from 113 to
44 ps short and the total from -38.8 to -9.9 ns.

Trial t11 passed every timing, routing, DRC and LVS check, but with
+0.3 ps of hold at FF:

.. code-block:: text

   hold/func/FF 0.000289 ns (at least 0), org_data[24] to u_search.u_original.stage_data[24]$_DFF_P_/D

Repair left 10 ps at global route, and the flow's own report after detailed
routing read +0.16 ps on the same path. Detailed routing had taken the
margin from input port paths, whose least delay counts from the mean clock
arrival. A hold round after detailed routing (``flow/post_route.tcl``)
reads the constraints again, extracts the routes for each corner, repairs
hold to the same 10 ps without breaking setup, places only the new cells
and routes the touched nets again. On t12 it gave:

.. code-block:: text

   [INFO FLW-0981] Hold before the round on the detailed routes:
   worst slack min -1.64
   [INFO FLW-0982] Hold round added 113 cells.
   [INFO FLW-0983] 220 nets lost their wires and are routed again.
   worst slack min 12.45
   worst slack max 16.42

Sign-off then read +12.4 ps of hold at FF and +21.9 ps of setup at SS, with
0 router markers and the DRC deck passing.

6. Pins and run r13
===================

``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh
clone of commit 8475b5b with an empty build folder and took 41 minutes. Its
routed DEF was byte-equal to that of t11. The sign-off command gave
``SIGNOFF PASS citrine_ibc_fast: 28 passed`` (lock, frozen, antenna,
rebuilt, levels and record not applicable in a clone), and all eight steps
of the target passed. The comparison of its pins with release 1.1 then
showed that the pin placer of the floorplan, which spreads the bottom and
left pins by the netlist, had put most of them elsewhere:

.. code-block:: text

   FAIL pin_positions  253 of 371 pins differ from flow/pins_release_1_1.tcl, first cmd_data[0] at ('M5', 19.98, 0.042, 0.024, 0.084), wanted ('M5', 15.948, 0.042, 0.024, 0.084)

The grade would not have dropped into the slot of release 1.1, so r13 is
not the release layout. The grade now places every signal pin from
``flow/pins_release_1_1.tcl``, written from the routed DEF of r11 by
``scripts/pin_positions.py``, and the sign-off target of a grade compares the
routed pins with that file (``make check-pins-final``). The PINS section of
the grade's DEF, the supply straps included, now equals that of r11.

7. Sign-off of r14
==================

``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh
clone of commit 53bc545 with an empty build folder and took 41 minutes. The
routed DEF was byte-equal to that of the same flow run in the project's own
checkout, which the hand-off set was written from. The sign-off command
gave the following, with lock, frozen, antenna, rebuilt, levels and record
not applicable (the clone has no lock folder beside it, and the record was
written, not compared).

.. code-block:: text

   PASS  faults       11 of 11 items passed
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_candidates_per_kcycle=978 ... die_area_um2=25766 cell_area_um2=6185.5
     wire_length_um=3.0805e+05 power_mw=75.816 period_ns=0.833 setup_slack_ns=0.026603
     hold_slack_ns=0.012395
   SIGNOFF PASS citrine_ibc_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The following lines are excerpts of its report.

.. code-block:: text

   slack  setup/func/SS: 0.026603 ns, u_rate.g_lane[0].u_lane.col_coef[2][2][12]$_DFF_P_/QN to u_rate.g_lane[0].u_lane.partial[1][14]$_DFF_P_/D
   slack  hold/func/FF: 0.012395 ns, u_search.u_command.err_command$_SDFFE_PP0P_/QN to u_search.u_sequencer.srch_desc[3]$_DFFE_PP_/SI
   clocks slew/func/TT: 39.854 ps (at most 60); 0 of 8135 pins over
   clocks port_skew/func/SS/clk: 0.0062469 ns (at most 0.04165); 0 of 375 port registers over
   power  total: 75.82 mW on the run test=workload,period_ns=0.833, mode func, corner TT
   ir     drop/VDD: 1.298 % (at most 3), 9.09 mV at clkbuf_leaf_94_clk (122.04, 2.43)
   ir     drop/VSS: 1.1737 % (at most 3), 8.22 mV at clkbuf_4_11_0_clk (133.002, 3.78)
   drc    deck: ran 258 rules
   coverage lines: 100 % (at least 90), 1208 of 1208 covered
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   mutants control: 95 % (at least 70), 19 of 20 caught
   goals  bench_candidates_per_kcycle: 978 (at least 950)
   goals  die_area_um2: 25766 (at most 25766)

All nine steps of the target passed: the netlist audit (41,900 instances,
none banned, 8.07% SLVT), the floorplan check (52.6% of the free rows, band
51.5% to 56%, every pin on its edge), the clock report, the hold classes,
both four-state reset checks, the scan shift through all eight chains of
the routed netlist, and the pin comparison with release 1.1. The run
renewed the grade's rows of ``runs/signoff.csv``. Both worst drop points now
lie in the bottom rows of the lower arm, at the die edge, where the rails
end one strap beyond the last stack.

8. Before and after
===================

The following table compares release 1.1 (r11) with the grade (r14). Slacks,
power, wire length, drop, clock slew and port skew are the sign-off
command's; utilization is from the floorplan check, SLVT and instances from
the netlist audit, hold cells from the hold class report, and overflow from
the global router's final report of its first route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (1.0 GHz)
     - r14 (1.2 GHz)
   * - clk period
     - 1,000 ps
     - 833 ps
   * - setup WNS, func, SS / TT / FF (ps)
     - +38.0 / +160.2 / +217.9
     - +26.6 / +128.3 / +169.4
   * - setup WNS, shift, SS / TT / FF (ps)
     - +699.3 / +885.2 / +916.8
     - +670.6 / +728.6 / +757.3
   * - hold WNS, SS / TT / FF, both modes (ps)
     - +27.7 / +16.4 / +8.2
     - +32.7 / +21.7 / +12.4
   * - standard-cell instances
     - 40,951
     - 41,900
   * - SLVT share of instances
     - 5.37%
     - 8.07%
   * - cell area (um2)
     - 6,140
     - 6,185
   * - utilization of 11,909 um2, cells and taps
     - 52.2%
     - 52.6%
   * - hold repair cells: functional, input ports, scan enable, scan inputs,
       scan links, SRAM inputs
     - 747: 92, 523, 3, 13, 37, 79
     - 790: 59, 530, 4, 18, 35, 144 (68 of them from the round on the
       detailed routes)
   * - overflow at the first global route (tracks)
     - 2
     - 6
   * - static drop, VDD and VSS
     - 2.09%, 1.51%
     - 1.30%, 1.17%
   * - power of the workload, TT (mW)
     - 63.69
     - 75.82
   * - wire length (um)
     - 305,420
     - 308,047
   * - clock slew at TT, port register skew at SS (ps)
     - 42.7, 6.7
     - 39.9, 6.2
   * - 8x8 candidates per 1,000 cycles
     - 978
     - 978

The following table gives the worst setup path of each class at SS, from
``make path-classes`` on each routed database at 833 ps, with the router's
extraction (r11 was built for 1,000 ps, so its column is what the plan
started from).

.. list-table::
   :header-rows: 1

   * - Class
     - r11 at 833 ps (ps)
     - r14 (ps)
     - Worst path of r14
   * - lane adder trees
     - -136.0
     - +21.3
     - col_coef to partial, lane 0
   * - lane to pair compare
     - -119.4
     - +35.9
     - satd to u_pair.cand_cost
   * - cost adder
     - -99.0
     - +28.2
     - length_sum to rate
   * - validity decision into the bank enables
     - -94.1
     - +53.1
     - search token to bank_ce
   * - validity decision into the token
     - +20.1
     - +42.3
     - search token to v_token
   * - ranker
     - -92.1
     - +42.4
     - ins_slot to slot_cost
   * - res_ready into the result register
     - -28.6
     - +40.5
     - res_ready to res_cost
   * - outputs
     - -24.0
     - +79.3
     - reset synchronizer to res_valid
   * - read bus, capture to the crossbar's first stage
     - +179.2
     - +178.4
     - capture word of bank 6 to x1_rows
   * - crossbar, first to second stage
     - -34.8
     - +106.6
     - x1_shift to x2_window
   * - search sequencer
     - -35.8
     - +89.2
     - walk_count to walk_vx
   * - other inputs
     - +56.5
     - +30.8
     - org_valid to ready_q
   * - SRAM inputs
     - +351.7
     - +357.1
     - bank_wdata to wd_in
   * - SRAM outputs
     - +444.5
     - +490.5
     - rd_out to capture word

Synthesis at 833 ps with its crossing bounds and repair closed every class
with 8.07% SLVT, against the 35% allowed. No attempt beyond the plan's
first was needed, so the skew plan and the fall-back clocks were not used.

9. Release run r15
==================

Run r15 applied the release bars of the sign-off command to the layout of
r14. It was run as ``make signoff GRADE=fast THREADS=8
SIGNOFF_ARGS=--release`` in the project's own checkout at commit 400ef03,
where the locked limits and the locked testbench are compared. The flow's
inputs at that commit equal those of r14, and the routed DEF was the same,
byte for byte. The run took 43 minutes, with three DRC runs of other seeds
beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 818 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS citrine_ibc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   lock   files: 0 of 9 locked files are missing or changed
   record setup_slack_ns 0.026603, recorded as 0.026603 (within 0.0167)
   record hold_slack_ns 0.012395, recorded as 0.012395 (within 0.0167)

The nine steps of the target passed again (``signoff: 9 passed, 0
failed``). The lock check compares the locked files, the limits of release
1.1 and the testbench. The grade's own limits file is not in the locked set
(review finding DR-31). Three more runs of the DRC check alone on the same
layout, with seeds 2, 3 and 4 (``signoff run signoff/citrine_ibc_fast.toml
--only drc --seed N``), drew other windows of the deck and each passed
(``PASS  drc  3 of 3 items passed``).

``make handoff GRADE=fast`` wrote the hand-off set from the same layout
into ``build/fast/handoff`` and passed its check: both modes at every corner
agreed between the source and the hand-off side, the abstract held every
pin to its edge, and the parent routing test routed 371 of 371 nets with 0
markers, while the abstract of release 1.0 failed it as required
(``doc/integration.rst``, section 13).

10. Continuous integration
==========================

``.ci/run`` ran in a fresh clone of commit 9a2703c with an empty HOME and
only PATH, FLOW_HOME and PDK_ROOT in its environment, beside run r16 of
section 11 (eight threads each on fifteen cores). It passed every step of
both grades in 15.5 minutes, against the 20 minutes allowed for taking the
grade into continuous integration. Release 1.1 alone took 10.8 to 12.7
minutes before.

.. code-block:: text

   --- place GRADE=fast passed
   --- check-constraints GRADE=fast passed
   --- check-floorplan GRADE=fast passed
   --- check-pins GRADE=fast passed
   --- audit-place GRADE=fast passed
   --- equiv-place GRADE=fast passed
   --- signoff-early GRADE=fast passed
   ci: 16 passed, 0 failed

   real	15m30.837s

11. Release 1.1 repeated (r16)
==============================

``make signoff THREADS=8`` ran without ``GRADE`` in a fresh clone of commit
9a2703c with an empty build folder, to show that the grade's changes leave
release 1.1 as it was. Its synthesized netlist and its routed DEF were
byte-equal to those of r11, and the sign-off command compared every
recorded figure of release 1.1 (lock not applicable in a clone). It took
39 minutes.

.. code-block:: text

   figures: ... synth_cells=36491 die_area_um2=25766 cell_area_um2=6140.2 wire_length_um=3.0542e+05
     power_mw=63.692 period_ns=1 setup_slack_ns=0.037994 hold_slack_ns=0.008176
   SIGNOFF PASS citrine_ibc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff: 8 passed, 0 failed

12. Not run or left open
========================

- The sign-off timing group needs routed nets (``extraction found no routed
  net`` on the placed design), so no attempt was judged by it before
  routing. Placement and global route were judged by the router's own
  timing, and each routed layout by the sign-off groups named above.
- Trials t5 and t6 were run before the plan of ``doc/spec.rst``, section 12,
  was written and reviewed. Trial t7 was to lay out the default-effort
  netlist beside t5. It first stopped in the clock tree step on an error of
  the constraints, and then synthesized again at high effort, because the
  constraints had changed, so it repeated t5 and decided nothing. High
  effort rests on synthesis's own comparison, whose estimate rates the
  default effort 4.2% worse (``tools/README.rst``), not on a layout of
  both.
- Run r13 passed sign-off but is not the release layout, because its pins
  were not those of release 1.1 (section 6).
- The skew plan and the fall-back clocks of the plan were not needed and
  were not tried.
- The power, and so the drop, rest on the SRAM's typical-only view and a
  workload simulation without glitches, with the supply fed over every M9
  strap pin.
- The hold round works on the router's extraction, which read the worst
  hold of t11 4 ps below sign-off's. No round on sign-off's own extraction
  was tried.
- The hand-off set of the grade was not read by OpenSTA. The read-back check
  compares the router's timing on both sides.
- Continuous integration takes the grade through placement only.
