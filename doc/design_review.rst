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
     - No change. The lock check passes for the grade's configuration,
       because the locked set holds no limits file of its name. The
       grade's limits are the project's statement of spec section 12.1 and
       are not locked, which the README says.
     - lock check of the grade's release run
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
