==============================================
r17 to r19: release 1.3, both grades
==============================================

1. Runs
=======

Release 1.3 keeps the RTL (9cf9b59), the testbench, the outline, the banks
and every pin of releases 1.1 and 1.2, and changes the supply grid, the
routing beside the notch and the project's own sign-off steps
(``doc/spec.rst``, sections 9, 11.4 and 13). The following table gives every
run that decided something, in order.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - What it decided
   * - t13, t14
     - 1.0 GHz (eight threads) and fast grade (seven threads) trial layouts
       on the grid of spec section 9.1, judged with ``signoff run ...
       --only ir`` and, for t14, ``--only drc``
     - drop 1.20% / 0.92% and 1.30% / 1.17% on VDD / VSS; DRC passes on
       t14 (section 2)
   * - t15
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at f2d08b0, fresh
       clone, empty build folder; stopped once the routing check failed
     - one M4 patch 0.071 um from the notch, where 0.072 um is needed
       (section 3)
   * - t16, t17
     - both grades laid out with the notch keep-outs, routing check alone
     - 0 violations in both (section 3)
   * - r17
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 9e365c8, fresh
       clone, empty build folder
     - ``SIGNOFF FAIL`` on the fault check alone: the protocol models need
       the Debian package rumur, which this machine lacked ("model: rumur
       is not installed"); 27 checks passed, and all eleven own steps
       after the sign-off command passed (section 4)
   * - r18
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` at
       1d3ed54, fresh clone beside the locked files, empty build folder
     - ``SIGNOFF PASS``, 29 checks with the lock compared, 12 of 12 steps;
       the fast grade's layout of release 1.3
   * - r19
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` at 362b2dc, which
       holds the figures of r17, fresh clone beside the locked files, empty
       build folder, rumur installed
     - ``SIGNOFF PASS``, 30 checks with lock, faults and record (18 of 18
       figures as r17 recorded them); the own steps equiv-final and
       audit-final passed before this record was written, and the others
       were still running (they passed on the same layout in r17)
   * - r20
     - ``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--release`` on the
       layout of r18
     - not run: the session's time ran out after r19. r18 ran beside the
       locked files with the lock, fault and every other check applied, and
       the record comparison is the release bar that it did not apply

The sign-off command writes the record only in a run of its own, and a
release run compares the figures with it, so each grade needs a recorded run
and a release run. The fast grade's release run r20 was not run for lack of
time. The 1.0 GHz grade's recorded run r17 failed its fault
check on a missing tool, so its release run r19 was started from an empty
build folder as well, and it is the clean run of that grade. In r18 and r19
the layout was built by ``make layout`` in the fresh folder while the
previous sign-off run finished, so that only one sign-off run ran at a
time, and ``make signoff`` then found it built. The routed DEF of r19 is
byte-equal to that of r17, and that of r18 to the trial t17 of the same
settings, so both layouts repeat.

2. Grid
=======

The plan of spec section 9 was written before the trials. Both grades build
the same grid: a stack from every rail to M9 at every M9 strap of its net,
as in release 1.2, and M8 straps 0.36 um wide laid centred over one rail of
their own net on rows 15 (VDD) and 36 (VSS) of every 40. The flow lays them
after the grid builder (``flow/pdn_m8.tcl``), which reports them::

   [INFO FLW-0946] M8 straps: 47 over rail segments of rows 15 and 36 of every 40, 0 segments without a stack left bare

The IR check of the sign-off command needs routed nets. On a placed design
it stops because extraction found no routed net, so each attempt was judged
on a routed trial layout, which the flow builds in about six minutes. The
following table gives the two trials, which decided that the first grid of
the plan meets 1.5% on each rail of both grades, so no second or third grid
was tried.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD drop, worst point
     - VSS drop, worst point
   * - t13, 1.0 GHz
     - 1.2037% (8.43 mV) at u_refmem.g_capture[7].u_capture.word[29],
       (182.33, 33.21)
     - 0.919% (6.43 mV) at clkbuf_0_u_refmem_g_capture_5__u_capture__001_,
       (132.84, 33.48)
   * - t14, fast grade
     - 1.298% at clkbuf_leaf_94_clk, (122.04, 2.43)
     - 1.174% at clkbuf_4_11_0_clk, (133.00, 3.78)

The worst points of t14 are those of r14, on the channel rails between banks
4 and 5, which the new grid cannot reach from a second stack (spec section
9.3). The DRC check on t14 found the new M8 straps clean (``--only drc``,
seed 0, 587 s). The deck's markers in the rules that stock blocks break too
rose from 15 rules to 16, with M8.S.8 (290) and M8.S.6 (142) beside the
stack pads; the command does not judge those rules.

``scripts/rail_feeds.py`` counts the crossings of a rail with an M9 strap of
its net. On release 1.3 every one has a stack. On the placed DEF of release
1.1 (commit 9832a15) the check fails, which shows both the property that
release 1.1 lost and the check failing on a real bad input::

   PASS rail_feeds  4044 of 4044 crossings of a rail and an M9 strap of its net have a stack
   FAIL rail_feeds  680 of 4044 crossings have no stack, first VDD strap x = 76.140 on the rail at y = 77.490 um

3. Routing beside the notch
===========================

The first recorded run of the 1.0 GHz grade (t15) failed the routing check
of the sign-off command on one item::

   fail rules/Metal_Spacing/M4: 1 ... u_refmem._0736_ at 101.484 64.956 um

The router's own count was 0. The shape is a patch that the router added on
M4 (x 101.399 to 101.449 um, y 64.944 to 64.968 um) beside the notch edge at
x = 101.52 um. The notch obstructions are wide, and the kit's spacing table
needs 0.072 um between wide metal and any wire on M4 to M7, while the patch
stands 0.071 um away. The router holds that spacing to wires but fell 1 nm
short to the obstruction. Release 1.1 had no shape there by chance.

The flow now lays keep-out strips beside the notch obstructions on M4 to M7
before detailed routing, as wide as the wide-metal spacing of each layer, on
every obstruction piece that reaches the notch edge, so that the pin pockets
stay open. They are removed after detailed routing and after the fast
grade's hold round (``flow/notch_keepout.tcl``,
``flow/detail_route_done.tcl``)::

   [INFO FLW-0953] Notch keep-outs: 109 strips on M4 to M7 for detailed routing.
   [INFO FLW-0955] Notch keep-outs removed: 109.

With them the routing check passed on both grades (t16 and t17), and on
every later run. The drop of the 1.0 GHz grade was the same with and
without them (1.2037% and 0.919%).

The release run r19 ended as follows::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1033 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=6117.5 wire_length_um=3.0479e+05 power_mw=63.482 period_ns=1
     setup_slack_ns=0.042143 hold_slack_ns=0.007216 ...
   SIGNOFF PASS citrine_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the recorded run r18 of the fast grade::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1012 s
   SIGNOFF PASS citrine_ibc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 12 passed, 0 failed

4. Equivalence
==============

``make equiv-final`` runs three proofs and two bad inputs (spec section
11.4). The following table gives them for each grade, from the logs of r17
and r18.

.. list-table::
   :header-rows: 1

   * - Proof
     - Points
     - 1.0 GHz time
     - Fast time
     - Outcome
   * - A, RTL to routed netlist (replace, registers free)
     - 787
     - 43 s
     - 39 s
     - equivalent, certificate accepted, both grades
   * - B, RTL to synthesized netlist
     - 795
     - 19 s
     - 19 s
     - equivalent, certificate accepted, both grades
   * - C, synthesized to routed netlist, register by register
     - 17,057
     - 4 s
     - 4 s
     - equivalent, certificate accepted, both grades
   * - A on the routed netlist with cmd_ready and org_ready crossed
     - 787
     - 16 s
     - 18 s
     - different, both grades
   * - C on the routed netlist with one lane 0 adder cell inverted
     - 17,057
     - 22 s
     - 23 s
     - registers differ: 15 partial sum inputs of lane 0, the changed cell
       among the suspects, both grades

The pass line of proof C on the 1.0 GHz grade, which the step reads clause
by clause::

   EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by
   register, assuming inputs held at constants: scan_en=0; control_rule: off (glitches on clocks
   and resets that the candidate adds are not looked for); polarity: either (a register may hold
   the complement of its partner, from power-up on); boxes, compared at their pins alone: 8; the
   controls of both designs are plain (...)

The clause check was seen to fail once, on a pass line with one more
assumption than the job asks for, given by a stand-in for the checker::

   EQUIV FAIL: the pass line names an assumption that the job did not ask for: golden_x: free (an X of the golden matches either value)

It also failed in the first CI run after it was written (at 3b72136),
because the placed netlist's proof names the 2,522 taps and fillers that it
drops. That clause is now accepted, since the step counts those cells
against the netlist (f406d47).

The checker's search depends on its time budget. The proof of the placed
netlist passed in 48 s with the budget of 1,800 s, and gave no answer after
675 s with a budget of 900 s. The step keeps 1,800 s.

5. Before and after
===================

The following tables compare each grade with its previous release.
Slacks, power, wire length, drop, clock slew and port skew are the sign-off
command's; utilization is from the floorplan check, SLVT and instances from
the netlist audit, hold cells from the hold class report, overflow from the
global router's report of its first route and after repair, and the gating
figures from the gating report. Releases 1.1 and 1.2 gave the worst hold of
both modes at each corner.

.. list-table::
   :header-rows: 1

   * - Figure, 1.0 GHz grade
     - r11 (release 1.1)
     - r17 and r19 (release 1.3)
   * - grid layers and pitches
     - M9 straps 1.6 um, 10.8 um pitch; M8 pieces 1.6 um blocking stacks
       under them
     - M9 as in r11; M8 straps 0.36 um over own-net rails, 10.8 um pitch;
       every rail fed at every M9 strap of its net
   * - static drop, VDD, worst point
     - 2.09%, clkbuf_leaf_49_clk (37.75, 12.69)
     - 1.20%, u_refmem.g_capture[7].u_capture.word[29] (182.33, 33.21)
   * - static drop, VSS, worst point
     - 1.51%, clkbuf_leaf_69_clk (72.41, 47.52)
     - 0.92%, clkbuf_0_u_refmem_g_capture_5__u_capture__001_ (132.84, 33.48)
   * - setup WNS, func, SS / TT / FF (ps)
     - +38.0 / +160.2 / +217.9
     - +42.1 / +161.1 / +220.5
   * - setup WNS, shift, SS / TT / FF (ps)
     - +699.3 / +885.2 / +916.8
     - +670.7 / +881.0 / +913.8
   * - hold WNS, func, SS / TT / FF (ps)
     - +27.7 / +16.4 / +8.2 (both modes)
     - +19.5 / +12.0 / +7.2
   * - hold WNS, shift, SS / TT / FF (ps)
     - (with func)
     - +19.5 / +12.0 / +7.2
   * - overflow, first route and after repair (tracks)
     - 2, 7
     - 6, 6
   * - wire length (um)
     - 305,420
     - 304,788
   * - power of the workload, TT (mW)
     - 63.69
     - 63.48
   * - standard-cell instances, SLVT share
     - 40,951, 5.37%
     - 40,890, 5.83%
   * - utilization of 11,909 um2, cells and taps
     - 52.2%
     - 52.0%
   * - clock slew at TT, port register skew at SS (ps)
     - 42.7, 8.4
     - 43.5, 10.0
   * - equivalence of the routed netlist
     - sign-off check, 116 of 25,422 points on random cycles
     - proven, 787 points from the RTL, 17,057 register by register
   * - DRC windows drawn
     - 55 of 273 a run, seeds 1 to 4
     - 55 of 273, not named by the report
   * - clock gating: gated, hold, every cycle (flops)
     - not measured
     - 4,670, 2,649, 816

.. list-table::
   :header-rows: 1

   * - Figure, fast grade
     - r14 (release 1.2)
     - r18 (release 1.3)
   * - grid layers and pitches
     - M9 straps 1.6 um, 10.8 um pitch; no M8 straps
     - M9 as in r14; M8 straps 0.36 um over own-net rails, 10.8 um pitch
   * - static drop, VDD, worst point
     - 1.30%, clkbuf_leaf_94_clk (122.04, 2.43)
     - 1.30%, clkbuf_leaf_94_clk (122.04, 2.43)
   * - static drop, VSS, worst point
     - 1.17%, clkbuf_4_11_0_clk (133.00, 3.78)
     - 1.17%, clkbuf_4_11_0_clk (133.00, 3.78)
   * - setup WNS, func, SS / TT / FF (ps)
     - +26.6 / +128.3 / +169.4
     - +26.5 / +129.2 / +169.8
   * - setup WNS, shift, SS / TT / FF (ps)
     - +670.6 / +728.6 / +757.3
     - +670.5 / +728.6 / +757.2
   * - hold WNS, func, SS / TT / FF (ps)
     - +32.7 / +21.7 / +12.4 (both modes)
     - +34.6 / +21.7 / +12.4
   * - hold WNS, shift, SS / TT / FF (ps)
     - (with func)
     - +34.6 / +21.7 / +12.4
   * - overflow, first route and after repair (tracks)
     - 6, not recorded
     - 6, 6
   * - wire length (um)
     - 308,047
     - 308,135
   * - power of the workload, TT (mW)
     - 75.82
     - 75.83
   * - standard-cell instances, SLVT share
     - 41,900, 8.07%
     - 41,968, 8.06%
   * - utilization of 11,909 um2, cells and taps
     - 52.6%
     - 52.6%
   * - clock slew at TT, port register skew at SS (ps)
     - 39.9, 6.2
     - 38.7, 6.0
   * - hold round cells on the detailed routes
     - 68
     - 136
   * - equivalence of the routed netlist
     - sign-off check, 116 of 25,422 points on random cycles
     - proven, 787 points from the RTL, 17,057 register by register
   * - DRC windows drawn
     - 55 of 273
     - 55 of 273, not named by the report
   * - clock gating: gated, hold, every cycle (flops)
     - not measured
     - 4,670, 2,648, 817

6. DRC windows
==============

The DRC check of the sign-off command runs the kit's deck on 55 of the die's
273 windows of 10 um a run, and ``--seed N`` draws others. Its report gives
the count alone ("the deck ran on 55 of the die's 273 windows; --seed draws
others"), and neither report.json nor the window cuts that it writes name
the windows drawn: each cut holds the whole die. The union of windows
therefore cannot be formed, no further seeds were run for it, and the item
stays open in the README. No other deck was run in place of the command.
r17, r18 and r19 drew their default windows and passed, as did t14 with
seed 0.

7. Clock gating
===============

The gating report classifies the 8,135 flops of the 1.0 GHz grade as 4,670
gated, 2,649 holding through a mux and 816 loaded every cycle, and those of
the fast grade as 4,670, 2,648 and 817, since its synthesis at high effort
turned one hold flop into one loaded every cycle. On r17 the logic
draws 16.83 mW at TT (3.00 clock network, 9.39 registers, 4.45 other logic),
and 42 hold groups of 8 bits or more, 2,466 flops, would save an estimated
1.60 mW if gated, the two crossbar groups 0.55 mW of it. On r18 the logic
draws 20.14 mW at TT (3.87 clock network, 10.72 registers, 5.55
other logic), and the groups would save 1.86 mW in 41 groups of 2,471 flops, the two crossbar groups 0.65 mW
of it. Spec section 13 gives
the method and the groups, and states that clock gating does not hold
throughout.

8. Hand-off sets
================

``make handoff`` (the layout of r19) and ``make handoff GRADE=fast`` (the
layout of r18) wrote both sets, and their read-back checks passed: both modes at
every corner match the project's constraints, the abstract matches the DEF
and the GDS pins, and the parent routes 371 of 371 nets with 0 markers on
each abstract, while the kept abstract of release 1.0 fails as required.

9. Not run or left open
=======================

- The fast grade's release run (r20).
- The DRC windows of section 6.
- The IR check at placement and global route, which the command does not
  run before routing (section 2).
- The effect of the M8 straps under an uneven feed was not measured.
- The lane adder case ends without a verdict of the checker's own, and
  proof A gave no answer on it (spec section 11.4).
- r17 failed its fault check because a tool was missing on the machine, not
  because of the design. The 1.0 GHz grade therefore has no passing run
  with ``--record``; its release run r19, from an empty build folder,
  passed and compared its figures with those that r17 recorded.
- The gating savings are estimates from the workload's activity, without
  the clock gates' own enable logic.
