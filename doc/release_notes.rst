==============================
Citrine-IBC release notes
==============================

1. Release 1.6
==============

Release 1.6 mends the row clip, which judged a raster row with the search
age of the current edge against a tracker snapshot one edge older. In the
cycle after a new CTU took effect, a region current at age 0 was then
judged previous at age 1, and its rows were dropped, so a search that ran
across the next CTU's first strobe could return worse vectors with no sign
(interface specification, section 3.5). The clip now takes the age one edge
late as well. The change is a second functional ECO, on the ECO'd routed
databases of release 1.5 of both grades, which make still rebuilds from the
frozen RTL of release 1.4 and the patches and script of release 1.5. The
RTL and test changes are patches in eco/, and ``flow/eco_clip_age.tcl``
adds 21 cells to the 1.0 GHz grade (ten of them hold buffers) and 11 to the
fast grade, and moves, resizes or removes none. ``make signoff`` builds the
three levels of a grade. Runs r46 (1.0 GHz) and r47 (fast grade) recorded the new level from empty build folders beside the locked files, each with ``SIGNOFF PASS`` and 14 of 14 own steps, and r45 and r48 ran the levels of releases 1.4 and 1.5 again, each with ``SIGNOFF PASS`` and its records compared (``runs/r45_release_1_6.rst``).

1.1 Changes from release 1.5
----------------------------

- Every vector that stays valid from the acceptance of a command to its
  last result beat is rated, also when a new CTU takes effect during the
  search. Results of searches that no new CTU overtakes are unchanged.
- Four flops (age_seen and held_age_seen, two bits each), four inverters,
  two AO22 and an inverter beside the clip, and ten hold buffers in the
  1.0 GHz grade (``doc/spec.rst``, section 15).
- The flops join four core chains, which grow by one flop and one inversion
  each, chain 0 of the fast grade by two (``doc/integration.rst``, section
  15). Test patterns for those chains change.
- Ports, pins, pin order, outline, supply pins and the abstract are those of
  release 1.4.
- The coverage exclusion of rate_rank is gone, since the command matches
  it by a line's text and the three lines that hold that text include two
  ordinary branches. The one branch that it was meant for, an empty else
  reached only in scan shift, counts as a miss (``signoff/pending``).
- The ECO proofs of release 1.5 take the stages of its synthesis as hints of
  their search, as those of release 1.4 do.

1.2 Figures
-----------

The following table gives the main figures against those of release 1.5.
The README, section 1, holds the full table of targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r45 (1.5)
     - 1.0 GHz, r46 (1.6)
     - fast, r48 (1.5)
     - fast, r47 (1.6)
   * - setup slack at SS, functional mode
     - +41.3 ps
     - +41.3 ps
     - +21.9 ps
     - +21.9 ps
   * - hold slack, worst mode and corner (FF)
     - +5.5 ps
     - +5.1 ps
     - +13.2 ps
     - +10.5 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.76%, 0.85%
     - 0.76%, 0.85%
     - 1.42%, 1.19%
     - 1.42%, 1.19%
   * - power of the workload at TT (estimate)
     - 62.23 mW
     - 62.23 mW
     - 74.15 mW
     - 74.16 mW
   * - cell area
     - 5,976.2 um2
     - 5,979.0 um2
     - 6,051.1 um2
     - 6,053.1 um2

1.3 Known limits
----------------

- No proof relates the netlist of release 1.6 to that of release 1.5, since
  the function differs on every edge on which the age steps. The overtake
  cases of the testbench give the changed function.
- The overtake cases check each row of the window with the strobe on each
  of the first seven edges after acceptance, and single vectors only on a
  textured reference at chosen edges.
- Everything listed for release 1.5 below still holds.

2. Release 1.5
==============

Release 1.5 makes command bit 64 the rate reference: at 1 the rate term of
every candidate is measured from predictor 1 instead of predictor 0, and
bits 95:65 stay reserved (interface specification, sections 4.1 and 4.4).
The change is a functional ECO on the routed databases of release 1.4 of
both grades, which make still rebuilds byte for byte from the frozen RTL of
a777531 and its scripts. The RTL and test changes are patches in eco/,
applied to a copy; ``flow/eco_rate_ref.tcl`` adds 26 cells to the 1.0 GHz
grade and 25 to the fast grade, and moves, resizes or removes none. Each
ECO'd database is proven equal to the patched RTL and, with bit 64 at 0, to
its database of release 1.4. ``make signoff`` builds both levels of a
grade. Runs r27 and r28 recorded the ECO level of both grades from empty build
folders beside the locked files, each with ``SIGNOFF PASS`` and every own
step passing (``runs/r27_release_1_5.rst``). The release runs r31
(1.0 GHz) and r35 (fast grade) built both levels in one go from empty build
folders, each level with ``SIGNOFF PASS`` and its record compared, and
every own step passing.

2.1 Changes from release 1.4
----------------------------

- cmd_data[64] is the rate reference (0 predictor 0, 1 predictor 1); a
  command with bit 64 alone is no longer malformed. Release 1.4 takes it as
  malformed, sets status bit 2 and answers with one empty beat.
- One scan flop (held_rate_ref), 18 AOI22 selects, a select inverter and
  buffer, a tie cell on the reserved reduction and three or four hold cells,
  placed in free sites between the held predictor fields and the search
  descriptor (``doc/spec.rst``, section 14).
- held_rate_ref joins the chain of held_malformed right after it: chain 0
  grows to 1,139 flops in the 1.0 GHz grade, so scan_out[0] now shows a bit
  inverted; in the fast grade chain 5 grows to 1,140 flops and
  scan_out[5] now shows a bit as shifted in (``doc/integration.rst``, section 14).
- Ports, pins, pin order, outline, supply pins and the abstract are those of
  release 1.4. The timing views and mode constraints are written again: the
  clock arrival moves by under 0.2 ps and 52 input capacitances by at most
  0.35 fF, where the router redrew nets near the change.
- Clock gating counts 7,164 of 8,136 flops behind the 99 gates, with no new
  hold group.
- The proofs of the placed and routed netlists from both resets take the
  stages of synthesis as hints for their search, because in CI on another
  host the proof of the placed netlist gave no answer without them. The
  netlists, the layouts and the claims of the proofs are unchanged.

2.2 Figures
-----------

The following table gives the main figures of the ECO'd databases against
those of release 1.4. The README, section 1, holds the full table of
targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r25 (1.4)
     - 1.0 GHz, r27 (1.5)
     - fast, r26 (1.4)
     - fast, r28 (1.5)
   * - setup slack at SS, functional mode
     - +41.3 ps
     - +41.3 ps
     - +21.8 ps
     - +21.9 ps
   * - hold slack, worst mode and corner (FF)
     - +5.5 ps
     - +5.5 ps
     - +13.2 ps
     - +13.2 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.76%, 0.85%
     - 0.76%, 0.85%
     - 1.42%, 1.19%
     - 1.42% VDD, 1.19% VSS
   * - power of the workload at TT (estimate)
     - 62.22 mW
     - 62.23 mW
     - 74.15 mW
     - 74.15 mW (74.15 mW in release 1.4)
   * - cell area
     - 5,972.7 um2
     - 5,976.2 um2
     - 6,047.7 um2
     - 6,051.1 um2
   * - hold repair cells
     - 1,382
     - 1,386
     - 1,394
     - 1,397

2.3 Known limits
----------------

- Proof D runs register by register on a copy in which held_rate_ref is
  settled at 0. The same claim from both resets with registers free, as
  proof A runs, ended without an answer (``doc/spec.rst``, section 14.7).
- The recorded runs of release 1.5 ran the ECO level alone
  (``SIGNOFF_LEVELS=eco``), on commits that are not in the project's
  history; the release runs r31 and r35 ran both levels at the present
  commits and compared their figures with those records.
- The testbench sees the rate reference of a 16x16 search through its final
  costs alone, not stage 1 apart.
- The unit bench's reset test fails on both RTL versions (a listed miss in
  ``mk/eco_units.mk``).
- Everything listed for release 1.4 below still holds for the ECO'd
  databases.

3. Release 1.4
==============

Release 1.4 puts every register group of 8 bits or more that held its value
through a recirculating mux behind a clock gate, in both grades, with the
function at every port and in every cycle unchanged. The new RTL (frozen at
commit a777531) is proven equal to the RTL of 9cf9b59 at every output
(``make equiv-rtl``), and the locked testbench and both locked limits files
are those of release 1.3. The removed hold muxes took the routed
utilization below its band, so the outline was derived again, and both
grades move to the smaller L of 201.312 x 125.82 um with every pin on the
same edge in the same order as in release 1.1. ``make signoff THREADS=8``
builds the 1.0 GHz grade and ``make signoff GRADE=fast THREADS=8`` the fast
grade. Runs r23 and r24 recorded both grades from empty build folders
beside the locked files, each with ``SIGNOFF PASS`` and every own step
passing, and the release run r26 applied the release bars to the fast
grade. The 1.0 GHz grade's release run r25 followed with release 1.5's work:
``SIGNOFF PASS`` with lock, faults (11 of 11) and the record of r23
compared (18 of 18), on a layout byte-equal to r23's. Of its 13 own steps,
equiv-final failed once: the lane adder case parted at the lane 0 partial
sums as required, but the checker ran out of time before naming the changed
cell on a loaded machine, and the same step passed alone in the same clone
(``runs/r27_release_1_5.rst``, section 2).

3.1 Changes from release 1.3
----------------------------

- 65 clock gates on the hold groups of spec section 13.4, 99 in all; the
  groups that stay on a hold mux are listed in ``doc/hold_groups.tsv``.
- Enables come from registered state. The result beat gate leaves res_ready
  in its data term, and the tracker rows leave ref_adv there.
- Outline 201.312 x 125.82 um (25,329 um2 bounding rectangle) with the notch
  of 100.656 x 62.91 um, against 203.04 x 126.9 um. The notch pins and clk
  moved with the inner corner, the bottom and left pins by up to about 1 um
  along their edges, and the M9 straps 0.864 um left
  (``doc/integration.rst``, section 4).
- Both grades place the pin plan of release 1.4; the pin check compares
  each grade with it and every pin's edge and order with release 1.1.
- ``make gating-check`` (CI) and ``make gating-report`` (sign-off) fail on
  an unlisted hold group of 8 bits or more.
- ``make path-classes`` gives the enable slack of every gate, and ``make
  clock-report`` the insertion and skew of every gated branch.
- The RTL proof of the placed and routed netlists runs from both resets
  held together.

3.2 Figures
-----------

The following table gives the main figures of both grades against release
1.3. The README, section 1, holds the full table of targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r17
     - 1.0 GHz, r23
     - fast, r18
     - fast, r24
   * - setup slack at SS, functional mode
     - +42.1 ps
     - +41.3 ps
     - +26.5 ps
     - +21.8 ps
   * - hold slack, worst mode and corner (FF)
     - +7.2 ps
     - +5.5 ps
     - +12.4 ps
     - +13.2 ps
   * - worst clock gate enable at SS
     - +461.7 ps
     - +212.7 ps
     - not measured
     - +106.9 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.20%, 0.92%
     - 0.76%, 0.85%
     - 1.30%, 1.17%
     - 1.42%, 1.19%
   * - power of the workload at TT (estimate)
     - 63.48 mW
     - 62.22 mW
     - 75.83 mW
     - 74.15 mW
   * - logic power without the banks, TT
     - 16.83 mW
     - 15.68 mW
     - 20.14 mW
     - 18.49 mW
   * - flops behind a clock gate
     - 57.4%
     - 88.1%
     - 57.4%
     - 88.1%
   * - standard-cell instances, SLVT share
     - 40,890, 5.83%
     - 39,310, 4.87%
     - 41,968, 8.06%
     - 40,325, 6.56%
   * - utilization of the free rows
     - 52.0% of 11,909 um2
     - 52.2% of 11,587 um2
     - 52.6% of 11,909 um2
     - 52.8% of 11,587 um2

3.3 Known limits
----------------

The limits of release 1.3 (section 2.3) apply, but for clock gating. In
addition, the laid-out netlists are proven equal to the RTL from both
resets held together, while the proofs of the synthesized netlist keep the
claim from any power-up. 156 flops still hold through a mux (155 in the
fast grade), among them the listed groups of ``doc/hold_groups.tsv``. The
fast grade's drop of 1.42% on VDD leaves 0.08% to the goal of 1.5%. A parent
that placed releases 1.1 to 1.3 must follow the new outline and pins.

4. Release 1.3
==============

Release 1.3 signs off both grades again, on one supply grid that uses M8 and
M9, with the routed netlist of each grade proven equal to the RTL. The RTL
(commit 9cf9b59), the testbench and both locked limits files are those of
releases 1.1 and 1.2, and so are the outline, banks, signal pins and M9
supply pins. ``make signoff THREADS=8`` builds the 1.0 GHz grade and ``make
signoff GRADE=fast THREADS=8`` the fast grade. Runs r17 and r18 recorded
them from empty build folders, and the release run r19 applied the release
bars to the 1.0 GHz grade with the locked files compared
(``runs/r17_release_1_3.rst``). The recorded run of the 1.0 GHz grade
failed only its fault check, for lack of the tool that runs the protocol
models, and its release run r19 started from an empty build folder as well.
The fast grade's release run was not run. Its recorded run r18 compared the
locked files and passed every check.

4.1 Changes from releases 1.1 and 1.2
-------------------------------------

- Grid: M8 straps 0.36 um wide, each laid over a rail of its own net on
  rows 15 and 36 of every 40, so that no M8 shape stands over a stack of
  the other net, and every rail reaches M9 at every M9 strap of its net
  (4,044 stacks, of which release 1.1 lacked 680). Both grades build it.
- Detailed routing keeps the wide-metal spacing (0.072 um) from the notch
  through keep-out strips that are removed after routing, because the
  router left one patch 0.071 um from the notch on the first layout of
  this release.
- ``make signoff`` proves the routed netlist equal to the RTL, and register
  by register to the synthesized netlist, with no compare point left to
  simulation (``make equiv-final``).
- ``make signoff`` compares the signal pins and the 37 M9 supply shapes
  with release 1.1 in both grades, counts the stacks of every rail, and
  writes the clock gating report.
- Both configurations carry a sign-off goal of at most 1.5% of static drop,
  so that the parent keeps at least half of the 3%.
- The fast grade's limits file is in the locked set.

4.2 Figures
-----------

The following table gives the main figures of both grades against their
previous releases. The README, section 1, holds the full table of targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r11
     - 1.0 GHz, r17
     - fast, r14
     - fast, r18
   * - setup slack at SS, functional mode
     - +38.0 ps
     - +42.1 ps
     - +26.6 ps
     - +26.5 ps
   * - hold slack, worst mode and corner (FF)
     - +8.2 ps
     - +7.2 ps
     - +12.4 ps
     - +12.4 ps
   * - static IR drop, VDD and VSS (estimate)
     - 2.09%, 1.51%
     - 1.20%, 0.92%
     - 1.30%, 1.17%
     - 1.30% VDD, 1.17% VSS
   * - power of the workload at TT (estimate)
     - 63.69 mW
     - 63.48 mW
     - 75.82 mW
     - 75.83 mW
   * - standard-cell instances, SLVT share
     - 40,951, 5.37%
     - 40,890, 5.83%
     - 41,900, 8.07%
     - 41,968, 8.06%
   * - utilization of the free rows
     - 52.2%
     - 52.0%
     - 52.6%
     - 52.6%

4.3 Known limits
----------------

The limits of release 1.2 (section 3.3) apply, but for the grid and the
equivalence. In addition, the DRC check still draws 55 of the 273 windows a
run, and its report does not name them, so the windows that no run drew
cannot be listed. The M8 straps carry almost no current with every M9 strap
fed, and their effect under an uneven feed was not measured. A third of the
flops hold their value through a mux rather than a clock gate, and 42 groups
would save about 1.6 mW if gated (``doc/spec.rst``, section 13).

5. Release 1.2
==============

Release 1.2 is the fast grade of Citrine-IBC: the RTL of release 1.1
(commit 9cf9b59) and its locked testbench at a core clock of 1.2 GHz
(833 ps), on the outline, banks and pins of release 1.1, so that it drops
into the same slot. Its layout is the one that run r14 signed off, and the
release run r15 applied the release bars to it with the locked limits and
testbench compared (``runs/r13_fast_grade.rst``). It is built with
``GRADE=fast`` (``make signoff GRADE=fast THREADS=8``, ``make handoff
GRADE=fast``), and the README names its commit. Release 1.1 stays as it
was, and every target without ``GRADE`` still builds it. The hand-off set is
that of release 1.1, written into ``build/fast/handoff``.

5.1 Changes from release 1.1
----------------------------

- clk runs at 833 ps in the functional mode. The port budgets keep their
  shares of the period: 292 ps on ref_*, 375 ps on org_* and cmd_*, 459 ps
  on res_*, each rounded up to a whole ps. Ring ports, ring_clk and the
  shift mode are unchanged.
- The constraint files read the period from CLK_PERIOD_PS, and release 1.1
  reads the same files without it.
- Synthesis runs at high effort for the grade and gives the crossing bounds
  by hierarchical name.
- The grid has no M8 straps, so every rail reaches M9 at every strap of its
  net. The M9 straps, the supply pins, are those of release 1.1.
- A hold round after detailed routing restores the repair's 10 ps margin on
  the extracted routes.
- Every signal pin is placed where release 1.1 has it, and the sign-off
  target compares the routed pins with release 1.1.
- The grade has its own sign-off configuration and limits file, and a
  design description with clk and the workload run at 833 ps.

5.2 Figures
-----------

The following table gives the main figures of run r14 against those of
release 1.1. The README, section 1, holds the full table of targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r11)
     - Release 1.2 (r14)
   * - core clock
     - 1.0 GHz
     - 1.2 GHz
   * - setup slack at SS, functional mode
     - +38.0 ps
     - +26.6 ps
   * - hold slack, worst mode and corner (FF)
     - +8.2 ps
     - +12.4 ps
   * - static IR drop, VDD and VSS (estimate)
     - 2.09% and 1.51%
     - 1.30% and 1.17%
   * - power of the workload at TT (estimate)
     - 63.69 mW
     - 75.82 mW
   * - standard-cell instances, SLVT share
     - 40,951, 5.37%
     - 41,900, 8.07%
   * - utilization of the free rows
     - 52.2% of 11,909 um2
     - 52.6% of 11,909 um2
   * - hold repair cells
     - 747
     - 790
   * - 8x8 candidates per 1,000 cycles (LANES = 4)
     - 978
     - 978

5.3 Known limits
----------------

The limits of release 1.1 (section 4.3) apply, but for the drop. In
addition, the grade's limits file is the project's and not in the locked
set, the grade draws 1.19 times the current of release 1.1 from the
parent's grid, which has no M8 lateral paths in the grade, and neither
release carries spare cells for a metal-only fix (Citrine-IBC integration
notes, sections 7.3, 12 and 13).

6. Release 1.1
==============

Release 1.1 is the same RTL (commit 9cf9b59) on a smaller L, 203.04 x
127.9 um, derived so that the routed cells and taps fill 51.5% to 52.5% of
the free rows, with the notch pins on the notch edges and an abstract that a
parent router can reach. Its layout is the one that run r11 signed off, and
the release run r12 applied the release bars to it with the locked limits and
testbench compared (``runs/r10_outline.rst``, ``runs/r12_release.rst``). The
release is tagged ``v1.1``, and the README names its commit. The contents and
the hand-off set are those of release 1.0 (sections 3.1 and 3.2), with the
additions below.

6.1 Changes from release 1.0
----------------------------

- The outline shrinks from 205.632 x 128.52 um to 203.04 x 126.9 um, and its
  bounding rectangle from 26,428 to 25,766 um2. The derivation is in the
  Citrine-IBC specification, section 8.1, after the record of release 1.0.
- The floorplan check holds the routed utilization to 51.5% to 52.5%, and
  every pin, the notch pins included, to its edge.
- The notch pins stand on the notch edges. The floorplan's notch obstruction
  is cut back by the router's spacing beside each of them.
- The M8 and M9 strap offsets are derived from the outline, so that each
  inner core edge of the L lies in the middle of a gap between straps.
- The layout flow times scan_en at the shift period. Hold repair cells fell
  from 959 to 747.
- The abstract opens each signal pin to its edge on the pin's layer, and
  ``make handoff-check`` routes a small parent design to every signal pin. The
  abstract of release 1.0 fails that test.
- The locked set now holds the testbench beside the limits.

6.2 Figures
-----------

The following table gives the main figures of run r11 against those of
release 1.0. The README, section 1, holds the full table of targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r08)
     - Release 1.1 (r11)
   * - bounding rectangle
     - 26,428 um2
     - 25,766 um2
   * - utilization of the free rows
     - 50.3% of 12,416 um2
     - 52.2% of 11,909 um2
   * - setup slack at SS, functional mode
     - +31.0 ps
     - +38.0 ps
   * - hold slack, worst mode and corner (FF)
     - +9.6 ps
     - +8.2 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.44% and 1.47%
     - 2.09% and 1.51%
   * - power of the workload at TT (estimate)
     - 63.94 mW
     - 63.69 mW
   * - standard-cell instances, SLVT share
     - 41,478, 5.82%
     - 40,951, 5.37%
   * - hold repair cells
     - 959
     - 747
   * - 8x8 candidates per 1,000 cycles (LANES = 4)
     - 978
     - 978

6.3 Known limits
----------------

The limits of release 1.0 (section 5.5) still apply, except that the
overflow beside the crossbar is now 7 tracks after repair and the notch pins
no longer stand back from their edges. In addition, the drop on VDD rose to
2.09%, which leaves 0.91% of the 3% to the parent (Citrine-IBC integration
notes, section 7.3), and the parent routing test approaches each pin only
straight along its track.

7. Release 1.0
==============

Release 1.0 is the first hand-off of Citrine-IBC, the intra block copy search
engine of the VVC encoder core, as one flat ASAP7 block at 1.0 GHz on the
L-shaped outline of 205.632 x 128.52 um. Its RTL is the frozen design of
commit 9cf9b59, and its layout is the one that run r08 signed off. The
release run r09 applied the release bars of the sign-off command to the same
layout and gave ``SIGNOFF PASS`` with 30 checks passed, the locked limits,
the known faults and the record among them (``runs/r09_release.rst``). The
release is tagged ``v1.0``, and the README names its commit.

7.1 Contents
------------

The following table gives what the release holds.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, with the SRAM, clock gate and synchronizer
       wrappers
     - ``rtl/``
   * - testbench, reference model and bank model
     - ``tb/``
   * - protocol models of the reference memory
     - ``models/``
   * - constraints of the functional and shift modes
     - ``constraints/``
   * - restricted views, synthesis settings, floorplan, banks, pins, power
       grid, scan, clock tree, placement and routing scripts
     - ``flow/``, ``tools/``
   * - sign-off configuration, locked limits and open items
     - ``signoff/``
   * - specification, interface, microarchitecture, review, integration
     - ``doc/``
   * - run table and run records
     - ``runs/``

7.2 Hand-off set
----------------

``make handoff`` writes the hand-off set from the routed layout into
``build/handoff`` and checks it (``make handoff-check``). The following table
lists it. The Citrine-IBC integration notes, section 1, give each file in
full.

.. list-table::
   :header-rows: 1

   * - Files
     - Content
   * - ``citrine_ibc.gds``, ``.def``, ``.odb``
     - layout, placed and routed design, routed database
   * - ``citrine_ibc.v``, ``.spef``
     - routed netlist and its parasitics
   * - ``citrine_ibc.lef``
     - abstract with the L outline and the notch open
   * - ``citrine_ibc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one corner each, clock tree included
   * - ``citrine_ibc_func_*.sdc``, ``citrine_ibc_shift_*.sdc``
     - plain constraints, one file for each mode and corner
   * - ``citrine_ibc_scan_chains.txt``
     - the eight chains with their ports, clocks, lengths and flop order
   * - ``citrine_ibc_audit.txt``
     - audit of the routed netlist against the restricted cell list
   * - ``restricted_views.tcl``, ``restricted_views.txt``
     - the script that builds the restricted views, and its rules
   * - ``citrine_ibc_readback.txt``
     - worst slacks of the hand-off set timed alone, against the source

7.3 Figures
-----------

The following table gives the main figures of run r08, which the release run
repeated. The README, section 1, holds the full table of targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, functional mode
     - +31.0 ps
   * - hold slack, worst mode and corner (FF)
     - +9.6 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.44% and 1.47%
   * - power of the workload at TT (estimate)
     - 63.94 mW
   * - standard-cell instances, SLVT share
     - 41,478, 5.82%
   * - utilization of the free rows
     - 50.3%
   * - 8x8 candidates per 1,000 cycles (LANES = 4)
     - 978

7.4 Changes since the first sign-off
------------------------------------

The first full sign-off was run r07. Release 1.0 differs from it as follows.

- The scan chains are ordered again by clock leaf once the tree is built.
  Hold repair cells fell from 2,981 to 959 (``runs/r08_hold_and_overflow.rst``).
- The hand-off set gained the routed database, the netlist audit, the
  restricted-view script with its rules, plain constraints for each mode and
  corner, the scan chain file and a read-back check. The abstract now gives
  the L by its obstructions.
- The timing views are written with the clock tree built. The views of r07
  had ideal clocks, so their clock-to-output arcs were too short (clk to
  cmd_ready read 151 ps at SS, against about 380 ps with the tree).
- The sign-off command plants the eleven known faults of the RTL and the
  protocol models (``runs/faults.rst``).
- The locked limits carry the outline as a goal (26,428 um2 at most).

7.5 Known limits
----------------

The following items stay open or qualify the figures. The README, section 3,
gives each with its reason.

- ``signoff/pending`` lists the bench at LANES = 6 and LANES = 2, whose bars
  are written for the built four lanes.
- The SRAM has a typical view only, and the activity for power has no
  glitches, so power, drop and bank timing are estimates.
- The DRC deck runs on windows that the sign-off command draws.
- Two mutants survive, both in redundant logic.
- 117 of 25,422 equivalence compare points rest on random simulation.
- The global router leaves 17 tracks of overflow beside the crossbar, which
  detailed routing absorbs.
