===================================
Citrine-IBC design review
===================================

The plan was reviewed against the requirements before design work. Every
finding was shown with a concrete case and the plan was fixed for each. The
following table gives the findings, with the bench run, model or flow check
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A strobe without a region index: a CTU coded 0, 2, 1, 3, a bottom CTU
       of two regions, or a core reset in mid-CTU puts the tracker on the
       wrong region, and old samples read as current.
     - serious
     - ref_adv_region names the region. Owners for each region, and reset
       sets every owner to none.
     - test=strobes, test=core_reset, message model
   * - DR-2
     - The raster walks the whole window: 23 valid candidates of 128 take
       132 cycles.
     - serious
     - Rows clipped to the valid span, empty rows skipped.
     - test=coding (coding_candidates_per_kcycle)
   * - DR-3
     - Stage 2 taken survivor by survivor waits for sub-block 3 while both
       buffers are held, and deadlocks.
     - serious
     - Three quadrant passes, summed in the ranker.
     - test=search16, cycle model (liveness)
   * - DR-4
     - LANES = 6 gives 16 candidates in 12 cycles to a one-insert ranker.
     - serious
     - LANES even, LANES/4 inserts a cycle, rounded up.
     - synthesis and bench at LANES = 2 and 6
   * - DR-5
     - A window crosses byte by byte and is torn for about 30 cycles.
     - serious
     - Commit register and a held bank.
     - test=commit
   * - DR-6
     - After a core reset a search can start before a ring copy lands, and
       a transfer cut by the reset is lost.
     - serious
     - The bank crosses again after either reset, cmd_ready waits for it.
     - test=core_reset, test=ring_reset
   * - DR-7
     - A predictor at (-64, +4) below the CTU wraps to region 0 and is
       rated.
     - serious
     - Stage V drops positions outside the CTU range.
     - test=limits
   * - DR-8
     - A wrap strobe during a search makes the search's own CTU the left
       one.
     - serious
     - Each search has an age (interface specification, section 3.4).
     - test=strobes, message model
   * - DR-9
     - A row-7 write accepted with a strobe is stored after the map is
       cleared and marks a block of the next region.
     - serious
     - Bit set only in region k and only without a strobe since acceptance.
     - test=strobes, both models, faults bench_fault_no_cancel,
       refmem_protocol_no_cancel and refmem_pipeline_no_cancel
   * - DR-10
     - A 10 um SRAM channel leaves 6 um rows with no taps.
     - serious
     - Channels with 14 um rows, or taps by script, and an M9 strap each.
     - floorplan check, signoff --early
   * - DR-11
     - The outline arithmetic used pre-scan area and gave 48.6%.
     - minor
     - Utilization on the routed cell area, outline from the first routed
       netlist.
     - utilization script on the first full pass
   * - DR-12
     - Registers at every SRAM pin need 1,200 to 3,000 hold buffers.
     - minor
     - V registers at the inner corner drive the pins, one write-data
       register.
     - hold at FF after the first route, run r07 (2,981 hold buffers, most
       of them on scan links, hold +8 ps at FF), and run r08 (959, of them
       136 at SRAM pins, hold +9.6 ps at FF)
   * - DR-13
     - L1 and L2 are as long as L3, 930 to 1,040 ps.
     - minor
     - Four lane stages.
     - first placed timing report
   * - DR-14
     - scan_en held in both modes leaves shift to capture untimed.
     - minor
     - Shift mode times scan_en as an input.
     - shift mode in every sign-off run
   * - DR-15
     - A write between a group's halves, and two candidates in one cycle.
     - minor
     - Tag match in stage A, holding register in the ranker.
     - test=random
   * - DR-16
     - R0 or MY in the right arm puts rd_out against the core edge.
     - minor
     - MX or R180 in the right arm.
     - floorplan check (orientation)

A second review of the interface found five more cases. The following table
gives them and how the design now handles each. Each named fault is planted by
the sign-off command (runs/faults.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Blocks beyond the picture edge are never written, and become valid
       when the next region opens.
     - serious
     - Validity bounded by the command's width and height fields.
     - test=limits, message model, faults bench_fault_no_picture_width
       and refmem_protocol_no_picture_bounds
   * - DR-18
     - A core reset in mid-CTU loses track of which strobe starts the next
       CTU.
     - serious
     - ref_adv_new_ctu marks the first strobe of a CTU.
     - test=core_reset, message model, faults bench_fault_new_ctu_from_owner
       and refmem_protocol_no_new_ctu_flag
   * - DR-19
     - A core reset shorter than a ring_clk cycle can leave cmd_ready low,
       because the refresh request is missed.
     - serious
     - The core holds its refresh request until the ring node answers.
     - test=core_reset, test=ring_reset, fault bench_fault_request_in_reset
   * - DR-20
     - A waiting command takes the parity of the CTU in which it starts,
       not the one in which it was sent.
     - serious
     - A saturating age, counted from acceptance.
     - test=newctu, message model, faults bench_fault_age_from_start
       and refmem_protocol_age_from_start
   * - DR-21
     - An old row-7 write sets a coded bit in the new map when the same
       region reopens in the next CTU.
     - serious
     - Pending coded-bit updates are cancelled at a strobe.
     - test=strobes, both models, faults bench_fault_no_cancel,
       refmem_protocol_no_cancel and refmem_pipeline_no_cancel

The plan of the release 1.1 outline (spec section 8 and the strap offsets of
section 9) was reviewed against the requirements before its first layout,
with the floorplan of the new outline at hand. The following table gives the
findings and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The notch pins were moved onto the notch edges. The flow closes the
       notch with an obstruction on every layer, so each M4 and M5 notch
       pin abuts its layer's obstruction at 0 um, where release 1.0 kept
       0.1 um, and the router keeps 0.072 um from an obstruction.
     - serious
     - The notch obstruction of M4 and M5 is cut back by that spacing beside
       and beyond each notch pin (``flow/pins.tcl``), so the pins stand on
       the edge and the router can reach them. The floorplan check now
       requires every pin on its edge.
     - floorplan check (case floorplan_notch_setback), router markers and
       the routing check of the sign-off command on run r10
   * - DR-23
     - The drop limit is shared with the parent. The rows shrink from
       12,416 to 11,909 um\ :sup:`2` for the same logic power, so the rail
       current density rises by about 4%, and the block's 1.47% on VSS
       would become about 1.53%, less than the 1.53% left to the parent in
       release 1.0.
     - minor
     - The share left to the parent is given again from the measured drop
       of release 1.1 (``doc/integration.rst``, section 7.3). The limit of
       the requirements applies to the block as built.
     - IR check of the sign-off command on run r10
   * - DR-24
     - Four M9 straps cross the read-bus band beside bank 4 (three in
       release 1.0), and the band is 17.3 um high (18.1 um). Release 1.0
       already overflowed by 17 to 25 tracks on three strap columns there.
     - minor
     - Judged at global route before detailed routing (``runs/r10_outline.rst``).
     - global route of run r10
   * - DR-25
     - Counted over the L less macros and halos (12,336 um\ :sup:`2`), the
       predicted cells fill 50.6%, below the band.
     - minor
     - The free area is the rows, as in release 1.0, and the spec now says
       that the 1.08 um core margin is not free area, since no cell can
       stand in it.
     - floorplan check of the routed design
   * - DR-26
     - Both H = 127.44 um (51.7%) and H = 126.9 um (52.4%) lie inside the
       band, and the chosen outline has 0.1 point of headroom.
     - minor
     - The spec says so, and names the fall-back outline.
     - floorplan check of the routed design on run r10
   * - DR-27
     - The read-bus length of 104 um is measured to rd_out[0]; rd_out[63]
       stands 18.2 um further along the pin edge, 122 um from the inner
       corner. The notch pins take a quarter of their span, not a fifth.
     - minor
     - Both figures corrected in the spec.
     - setup at SS on run r10

The plan of the fast grade (spec section 12) was reviewed against the
requirements and the grade's targets before its recorded runs, with the
routed layouts of release 1.1 and the grade's first trial layouts at hand.
The following table gives the findings and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The plan put the VDD hot spot of r11 half a pitch from its straps and
       named a halved M9 pitch as the remedy. The rail under that clock leaf
       buffer has stacks at x = 22.14 and 54.54 um only, because the M8
       piece above blocks the two between, so it sees 226 ohm of rail
       against 74 ohm. Every worst point of r11 and of the grade's first
       layouts lies on such a 32.4 um span, and the grade's drop did not
       follow its power (VSS 2.22% at 1.19 times the power of r11).
     - serious
     - The grade builds no M8 straps, so every rail has a stack at every
       M9 strap of its net (10.8 um), and keeps the M9 straps and their
       offsets. Spec section 12.4 gives the cause and the grids tried.
     - IR check of the sign-off command on trials t8 to t10 and on the
       grade's recorded runs
   * - DR-29
     - The plan gave no share of the drop to the parent for the grade. By
       its own estimate the parent would keep 0.4% on VDD, and the first
       trial layout left 0.78% on VSS, at 1.19 times the current of
       release 1.1.
     - serious
     - With the grid of DR-28 the block drops about 1.25% and 1.04%. The
       integration notes give the drop, the share left and the power of
       each grade (section 7.3).
     - IR check of the grade's recorded run
   * - DR-30
     - The grade's configuration read design.json with clk at 1 ns, so the
       workload ran at 1 ns and the power check refused it ("the workload's
       power is not known").
     - moderate
     - ``scripts/grade_design.py`` writes the grade's description with clk
       and the workload run at 833 ps into the grade's build folder.
     - power check of the sign-off command (workload at 0.834 ns)
   * - DR-31
     - The grade's limits file is not in the locked set, so the plan was
       thought unable to pass the release bars' lock check.
     - moderate
     - Closed in release 1.3. ``signoff/citrine_ibc_fast.limits.toml`` as
       released in 1.2 is now in the locked set, and the lock check
       compares it byte for byte.
     - lock check (``signoff lock``) and the grade's release run of
       release 1.3
   * - DR-32
     - Continuous integration read only release 1.1's branch of the
       constraints, so a constraint of the grade that matches nothing could
       land unnoticed.
     - moderate
     - ``make ci`` runs the grade's synthesis, placement, placed-design
       checks, equivalence and early sign-off run.
     - continuous integration
   * - DR-33
     - Synthesis drops the crossing bounds, which name flat cells, and at
       833 ps timed a crossing between unaligned edges as its worst path
       (113 ps short), which may steer the netlist.
     - minor
     - For a grade the synthesis script gives the bounds again by
       hierarchical name. The estimate misses by 44 ps, and the worst path
       is the reset synchronizer to res_valid.
     - synthesis log of the grade
   * - DR-34
     - The plan kept a port register skew bar of 50 ps, which the sign-off
       command holds to 5% of the period (41.7 ps at 833 ps), and gave the
       fall-back clocks no whole-ps period.
     - minor
     - Both stated in spec section 12 (869, 909 and 952 ps).
     - clocks check of the grade's recorded run
   * - DR-35
     - The read-bus row of the path table showed the crossbar's own stage.
       Control paths are the worst at most crossbar endpoints, so the read
       bus had no figure of its own.
     - minor
     - ``scripts/path_classes.tcl`` times the read bus from the capture
       registers on its own: +179.2 ps at 833 ps on r11.
     - path classes of r11 and of the grade's recorded run

Release 1.3 closes four findings on the signed-off releases 1.1 and 1.2,
R5-1 to R5-4, and one on the grid of the fast grade, R4-1. The following
table gives them and what release 1.3 does with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - 116 of the 25,422 compare points of the sign-off command's own
       equivalence check, in the rate term and the lanes' partial sums,
       rest on 20,000 random cycles in both grades.
     - serious
     - ``make equiv-final``, a step of ``make signoff``, proves the routed
       netlist of each grade equal to the RTL with no point left to
       simulation (spec section 11.4).
     - equiv-final of runs r17 and r18
   * - R5-2
     - The M8 pieces of release 1.1 block the stacks of the rails beneath
       them, so some rails are fed only every 32.4 um, and VDD drops 2.09%
       (DR-28).
     - serious
     - One grid for both grades, with M8 straps over rails of their own
       net (spec section 9.1).
     - IR check and drop goal of runs r17 and r18, ``make check-grid-final``
   * - R4-1
     - The fast grade builds no M8 straps, so M8 carries no supply, and
       nothing on M8 bypasses a missing stack.
     - moderate
     - The grid of spec section 9.1 in both grades.
     - ``make check-grid-final`` and the IR check of run r18
   * - R5-3
     - The DRC check draws a fifth of the 10 um windows a run, and about
       two fifths of each die was never drawn.
     - moderate
     - Not closed. The report of the DRC check does not name the windows
       that it drew, so no union of windows can be formed.
     - listed open in the README and the run record of r17
   * - R5-4
     - The RTL has 34 clock gates, and other registers with an enable hold
       through a recirculating mux. No figure shows how many flops or how
       much power.
     - moderate
     - ``make gating-report``, a step of ``make signoff``, classifies every
       flop and gives power by unit (spec section 13).
     - gating report of runs r17 and r18

The plan of release 1.3 (spec sections 9 and 11.4) was reviewed against the
requirements and the release's targets before the recorded runs, with the
trial layouts of the new grid at hand. The following table gives the
findings and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - The M9 supply pins were compared by no check, and the pin check ran
       only for the fast grade, although the 1.0 GHz grade places its
       signal pins from its own netlist.
     - serious
     - The supply shapes of release 1.1 are listed in
       ``flow/supply_pins_release_1_1.txt``, written by
       ``scripts/pin_positions.py`` from the placed DEF of commit 9832a15.
       ``make check-pins`` (CI) and ``check-pins-final`` (``make
       signoff``) compare 371 signal pins and 37 supply shapes in both
       grades, and fail on a routed DEF with one supply shape moved.
     - check-pins-final of runs r17 and r18
   * - DR-37
     - Nothing judged the drop target of 1.5% a rail. The locked limit is
       3%, and the configuration cannot tighten a limit that an included
       file sets (the sign-off command refuses it as already set).
     - serious
     - A goal ``ir_drop_pct`` of at most 1.5 in both configurations. The
       placed-design run of CI leaves the goals to the full run, because
       the drop has no figure before routing.
     - goals check of runs r17 and r18
   * - DR-38
     - Spec section 12 still described the grid of release 1.2 and a 3%
       target.
     - moderate
     - Sections 12.1, 12.3 and 12.4 and the integration notes updated.
     - text
   * - DR-39
     - The fast grade's margin of about 0.2% rests on where one clock
       buffer lands on a channel rail fed from one side (up to 300 ohm).
     - moderate
     - Stated in spec section 9.3. The drop goal fails a layout that
       crosses 1.5%.
     - IR check and drop goal of run r18
   * - DR-40
     - The r14 VDD hot spot gave 8.8 um and 245 ohm of rail, where its
       coordinates give 8.1 um and 226 ohm.
     - minor
     - Corrected in spec section 9.2.
     - text
   * - DR-41
     - The plan said that the M8 straps carry current where the parent's
       feed lands unevenly, citing a trial that read the M8 pieces of
       release 1.1 worse on VDD.
     - minor
     - The sentence is replaced. The benefit under an uneven feed is stated
       as not measured.
     - text
   * - DR-42
     - The plan said that M8 stays off the bank rows, while the script lays
       straps on the channel rails between banks.
     - minor
     - Text corrected: no strap crosses a bank, and channel rails carry
       straps.
     - text
   * - DR-43
     - No check counted that every rail reaches M9 at every M9 strap of its
       net, the property that release 1.1 lost.
     - serious
     - ``scripts/rail_feeds.py``, run by ``make check-grid`` (CI) and
       ``check-grid-final`` (``make signoff``), fails on a crossing without
       a stack, and on a DEF with one stack removed. The grid of release
       1.1 lacks 680 of its 4,044.
     - check-grid-final of runs r17 and r18
   * - DR-44
     - The spacing of the new M8 straps to the other net's stack pads was
       computed, not checked by a deck.
     - moderate
     - The DRC check on trial t14 and on the recorded runs.
     - DRC check of runs r17 and r18 (the windows that it draws)
   * - DR-45
     - The plan judged grid attempts on routed layouts, where the release
       asks for placement and global route, and did not derive the M8
       pitch.
     - minor
     - Spec section 9.3 states that the IR check does not run before
       routing, and gives the reason for the pitch.
     - text
   * - DR-46
     - The plan said that a proof passes only on an accepted certificate,
       but the script judged the exit code and the verdict alone.
     - moderate
     - The script requires the pass line's clause that the certificate of
       the job's mode was accepted.
     - equiv-final of runs r17 and r18
   * - DR-47
     - Only the proof from the RTL links the routed netlist to the RTL, and
       it was never seen to fail on a routed netlist.
     - moderate
     - equiv-final also proves the synthesized netlist against the RTL, so
       that the register proof completes a second chain, and requires the
       proof from the RTL to find a routed netlist with cmd_ready and
       org_ready crossed different.
     - equiv-final of runs r17 and r18
   * - DR-48
     - The assumptions of each proof were not all stated, and any pass line
       was accepted.
     - moderate
     - The script accepts only the assumptions that its job asks for, and
       failed on a pass line with one more (an X of the golden matching
       either value). Spec section 11.4 lists them.
     - equiv-final of runs r17 and r18, the run record of r17
   * - DR-49
     - The lane adder case passed on any differing register, and the proof
       ends without a verdict of its own.
     - moderate
     - The case requires the differing register inputs to be lane 0's
       partial sums alone, with the changed cell among the suspects. The
       proof gives, for each, register values under which the two
       netlists part, but no run from power-up, which spec section 11.4
       states.
     - equiv-final of runs r17 and r18
   * - DR-50
     - The figures of the proofs had no recorded run.
     - minor
     - The run record gives points, time and pass line of each proof and
       grade.
     - run record of r17

Release 1.4 closes one finding on the signed-off release 1.3, R6-1. The
following table gives it and what release 1.4 does with it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - Clock gating does not hold throughout: 2,649 of the 8,135 flops
       hold through a recirculating mux with their clock pins toggling
       every cycle, and 42 groups of 8 bits or more (2,466 flops) were
       worth an estimated 1.60 mW at 1.0 GHz and 1.86 mW in the fast grade
       (gating reports of runs r17 and r18).
     - moderate
     - 65 clock gates on every hold group of 8 bits or more but those that
       spec section 13.4 lists, with the hold muxes removed and the RTL
       proven equal to the frozen RTL of 9cf9b59 (``make equiv-rtl``). The
       gating report fails on an unlisted group.
     - ``make gating-check`` in CI, gating report and equiv-rtl of the
       recorded runs of release 1.4

The gating plan of release 1.4 (spec section 13.4) was reviewed against the
requirements and the release's targets before the recorded runs, with the
RTL of the plan and its first trial layout at hand. The reviewer's timing
figures came from the trial layout of the 1.0 GHz grade on the outline of
release 1.1 with 833 ps budgets applied. The following table gives the
findings and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-51
     - The result beat gate took res_ready (input, 55% of the period
       outside) into its enable: 43.2 ps at 1.0 GHz and -32.8 ps with the
       fast grade's budgets at SS.
     - serious
     - res_ready leaves the enable and stays in the data term, so the gate
       opens on ready at the head and not all loaded, or rst.
     - gate_enable class of ``make path-classes`` in both grades, equiv-rtl
   * - DR-52
     - The plan gave no time budget for an enable, and its tightest enables
       (search issue entries 23.1 and 47.3 ps, pass 44.7 ps, clip entries
       58.5 to 88.6 ps at 833 ps) were not the ones it named.
     - moderate
     - Spec 13.4 derives the budget (about 630 ps to ENA at 833 ps and SS).
       On the fast grade's recorded layout (run r24) the worst enable has
       106.9 ps at SS (search issue entry 1; 144.0 ps on trial t20), so no
       enable is moved a cycle earlier.
     - gate_enable class of the fast grade's recorded run
   * - DR-53
     - The 64-flop rule was argued from branch skew, which does not grow
       with the branch, while the insertion below a gate does.
     - minor
     - Spec 13.4 states the rule as a bound on the insertion below a new
       gate, tied to the enable budget.
     - gated branches of ``make clock-report``
   * - DR-54
     - "Every enable comes from registers" did not hold for the ring field
       gates, which decode the ring_in ports.
     - minor
     - Spec 13.4 states the ring_clk exception and its 5.8 ns of room.
     - gate_enable class on ring_clk
   * - DR-55
     - The reset rule did not name the result beat registers.
     - minor
     - Named in spec 13.4.
     - equiv-rtl, the testbench's core_reset run
   * - DR-56
     - The ring field groups save less than the mean gate cost of spec 13.1,
       which was taken over clk gates.
     - minor
     - Spec 13.1 gives the cost of a ring_clk gate (0.038 uW): the groups
       save about 0.15 uW each at 1.0 GHz and break even in the fast grade,
       and they stay gated.
     - gating report of both grades
   * - DR-57
     - The reason for pass_bx and pass_by (duty 1.0) holds only for the
       workload, which has no 16x16 stage-2 pass.
     - minor
     - The listed reason says when the enable is off and gives the saving
       by the rule of spec 13.1.
     - gating report (duty and saving of the group)
   * - DR-58
     - The listed control group of the clip and the sequencer gave 8 bits
       where its registers hold 11, and its reason was none of the listed
       kinds.
     - minor
     - Bit count corrected, reason given per unit (4 and 7 bits). The
       saving that release 1.3's netlist showed for it (7.9 uW) is forgone
       and listed.
     - ``make gating-check``, gating report
   * - DR-59
     - Two reset terms in gate enables can not be seen at the ports by the
       locked testbench: the rst term of the tracker rows (the owners make
       every candidate fail after reset, and the first strobe clears the
       map) and, while res_valid is low, the rst term of the result gate.
     - minor
     - Both terms stay, as the interface specification asks a reset to
       clear them. A mutant that drops either may survive, and the record
       of the release lists every survivor with its reasoning.
     - mutants of the recorded runs, equiv-rtl for the result gate
   * - DR-60
     - Eight registers are written from several gated always_ff blocks,
       which Verilator reports as MULTIDRIVEN; no bit has two drivers.
     - minor
     - Kept as intended (one block per gate on a part of one register, as
       the original buffer rows of release 1.0). Synthesis, the simulator
       and equiv-rtl accept it.
     - equiv-rtl, the testbench
   * - DR-61
     - Spec section 11.4 did not describe the proof of the RTL against the
       frozen RTL and still counted 34 clock gates.
     - minor
     - Section 11.4 describes equiv-rtl with its claim, assumptions and bad
       case; the counts of proof C follow the recorded runs.
     - equiv-rtl and equiv-final of the recorded runs

Release 1.5 records two rows on the signed-off release 1.4. R7-1 is the
change of function that the release carries as an ECO, and R7-2 the cause
of the hold repair growth that the record of release 1.4 left without one.
The following table gives them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - Command bit 64 is to select predictor 1 as the rate reference, and
       bits 95:65 stay reserved, on the closed layouts of release 1.4 of
       both grades.
     - change
     - Functional ECO (spec section 14): eco/rtl.patch and eco/tb.patch on
       a copy, flow/eco_rate_ref.tcl on each grade's routed database, the
       ECO's own sign-off configurations with [frozen] and goals.
     - equiv-eco (A to D and the one-more-cell case), the patched bench
       on the RTL, the synthesized and the ECO'd netlists, the ECO level of
       make signoff
   * - R7-2
     - Hold repair cells rose from 756 to 1,382 at 1.0 GHz (r17 to r23) and
       from 858 to 1,394 in the fast grade (r18 to r24) once the clock gates
       went in. The growth is in the functional, scan_link and sram_input
       classes (+584 and +435 cells). Almost all of it lies on paths between
       different clock branches: adjacent stages now sit behind separate
       gates that join the tree at level 2 or 3, so the common path credit
       at FF falls from 15 to 20 ps to 4.7 to 7.5 ps. The removed hold
       muxes also shortened the data paths, by up to 16 ps at registers and
       about 22 ps at the banks.
     - minor
     - Not changed in release 1.5, whose layouts are those of release 1.4.
       A later release can hang the gates of stages that feed each other,
       and the bank-side gates, from one low tree buffer, which recovers an
       estimated 380 cells (31 um2) at 1.0 GHz and 285 (25 um2) in the fast
       grade. The data-side cells (303 and 252) stay. The split between the
       two causes is an estimate, and no tree was rebuilt.
     - ``runs/hold_repair_1_4.rst`` (scripts/hold_branches.tcl and make
       hold-classes on r17, r18, r23 and r24)

The ECO plan of release 1.5 (spec section 14) was reviewed against the
requirements and the function of release 1.5 before the recorded runs, with
the patch, the script and the trial ECOs t22 and t23 of both grades at hand.
Six cases were worked through it: a malformed command with bit 64 and
another reserved bit, bit 64 with predictor counts of 0, 1 and 2 and the
predictor enable off, a command held while the core is reset, the new flop
in scan shift, hold on the new paths at FF, and the fast grade at 833 ps.
The following table gives the findings and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-62
     - The first script put each select in front of the inverter after
       predictor 0's QN, which also drives cur_p0 and, for 14 of 18 bits,
       the plan's predictor 0 position. With bit 64 set and a count of 1 or
       2 the predictor 0 candidate would have taken predictor 1's vector.
     - serious
     - The select (AOI22 for the odd inversion count of both grades)
       drives srch_desc[i]/D alone, and the script stops if the old D net
       would float.
     - equiv-eco proofs A and C, the patched bench on the ECO'd netlist
       (sign-off gate-level runs)
   * - DR-63
     - eco/tb.patch was missing, so the model rated from predictor 0 and no
       test covered the cases, and the copy rule skipped a missing patch.
     - serious
     - The test patch holds the model, the top bench and the search unit
       bench; the copy rule stops on a missing patch.
     - make eco-bench, eco-bench-unpatched, eco-units,
       eco-units-unpatched, sign-off bench, coverage and mutants
   * - DR-64
     - The script logged timing and never stopped on it, timed only the new
       endpoints, took its hold margin from its own variable and did not
       count resized cells.
     - moderate
     - The script stops on any setup or hold miss over the whole design in
       its own extraction, takes HOLD_SLACK_MARGIN, and reports
       cells_resized. Its hold round lists u_ring.u_regs.working[20]/SI at
       7.2 ps (RSZ-0064), a start endpoint held dont_touch and unchanged.
     - the ECO log and summary, sign-off slack and hold classes of the ECO
       level
   * - DR-65
     - None of the proofs had run on a trial, and the trial of proof D had
       no verdict.
     - moderate
     - equiv-eco runs A to D on each grade. D runs register by register on
       a copy with held_rate_ref settled at 0. The form from both resets
       with registers free had no answer in four job forms, nor did a
       chain through the RTL of release 1.4 with the stages of its
       synthesis as hints (t36), and stays open (spec section 14.7).
     - equiv-eco of the recorded runs and the release runs r31 and r35;
       equiv-eco-from-reset (open)
   * - DR-66
     - Interface section 4.1 read as if the release 1.4 command set status
       bit 2 twice.
     - minor
     - The malformed rule comes first, then one sentence on release 1.4.
     - none needed
   * - DR-67
     - Spec section 14 gave the new flop as LVT (the fast grade's sibling is
       RVT), counted the router's and sign-off's rerouted nets as one, and
       mixed two scan links in one row.
     - minor
     - The flop takes the sibling's cell, the nets are counted again (79 of
       the change) and the timing table gives each grade's own rows.
     - ECO summary and [frozen] figures of the recorded runs
   * - DR-68
     - The claim that the router's extraction reads within about 4 ps of
       sign-off's rested on one trial of release 1.1 (t11, run record r13).
     - minor
     - The spec cites that trial as it is, and the ECO level's sign-off
       timing judges the ECO'd databases.
     - sign-off slack of the ECO level
   * - DR-69
     - Spec section 14.1 did not describe held_rate_ref through a reset,
       and the gating counts of release 1.4 grow by one flop.
     - note
     - 14.1 describes the reset behaviour, and the release notes give the
       gated flop count of release 1.5.
     - reset-xcheck-eco, gating-report-eco
   * - DR-70
     - The ECO's stitch record lost the escapes of the names in the record
       of release 1.4.
     - note
     - Lines are split by pattern and the names written as read.
     - scan-shift-eco, eco-handoff

The ECO plan of release 1.6 (spec section 15) was reviewed against the
requirements and the interface rules on validity and age before the
recorded runs, with both patches, the script and the trial ECOs of both
grades at hand. The cases worked through it were a new-CTU strobe taking
effect on the edge before the start edge, on the start edge, on the edge
after it and on the last row edge, searches back to back, a search started
right after acceptance, a command age of 2, a core reset on or before the
start edge and stage 1 of a 16x16 search. Every term of the clip paired age
and tracker state of the same edge in all of them. The following table
gives the findings and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-71
     - The plan and mk/clip.mk named the test patch before it was written,
       so make clip-src and everything built from the patched copy stopped.
     - serious
     - The overtake cases were written from the interface specification
       and the test patch added before the layout level was wired in.
     - clip-bench, clip-bench-unpatched
   * - DR-72
     - A clip that drops the start select and judges the first row with the
       slot's old age passes a sweep that starts from reset, because that
       age is 0 like the command's. In normal running the slot's age is
       that of the search two commands back, often 1 or 2.
     - minor
     - The overtake cases run many searches in a row, each overtaken by a
       new CTU, so the slot's old age differs from the command's. That
       copy fails them (strobe 1 to 7 edges after acceptance).
     - overtake cases on a copy without the start select (run record)
   * - DR-73
     - The scan stitch accepted a link through a buffer or inverter that
       also drives logic, and would then have moved that logic onto the new
       flop (46 such links at 1.0 GHz, 85 in the fast grade, one 30 um from
       a new flop).
     - minor
     - A position is taken only where every net from the flop's QN to the
       next SI carries the link alone, else the next nearest.
     - equiv-clip (proofs A and C), scan-shift-clip
   * - DR-74
     - The shortest-chain rule sent two new flops far out of the clip onto
       other clock leaves, where eight of the ten hold buffers then stood.
     - note
     - A flop joins the nearest flop on its own leaf among the chains that
       stay within two flops of the others, the floorplan check's bound.
       The 1.0 GHz grade still needs ten hold buffers, since the chains
       that may grow hold no flop on that leaf for two of the flops.
     - check-floorplan-clip, eco summary of the recorded runs
   * - DR-75
     - Spec section 15 gave hold figures after the hold round as before it,
       placed the ten buffers on one link, and called the new paths into
       stage 2 no longer than before, though one starts at srch_start about
       32 um away.
     - note
     - Section 15 gives the figures of the trial logs before and after the
       round and states where the worst stage 2 path starts.
     - trial logs t39 and t40
   * - DR-76
     - The integration notes did not give the chains that grow, whose
       scan_out inversion and test patterns change.
     - note
     - The integration notes give the chains of release 1.6 (section 15).
     - clip-handoff chain file
