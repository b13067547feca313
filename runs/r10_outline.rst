==============================================
r10 and r11: the outline of release 1.1
==============================================

1. Runs
=======

Run r10 is the first layout of the 203.04 x 126.9 um outline (commit
ed2990d), with the strap offsets taken from the outline and the notch pins
on the notch edges. Run r11 adds the flow's multicycle on scan_en (commit
a7d20aa) and is the layout of release 1.1. Both ran the whole flow at eight
threads, which takes about two minutes and a half from the netlist, and
were judged by the sign-off command's layout and timing groups. Run r11 was
then signed off by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an
empty build folder (section 8). Two trials, t3 and t4, are described in
section 6.

The derivation of the outline (``doc/spec.rst``, section 8.1) predicted
52.4% from the routed cells of r08. The floorplan check of the routed design
gave the following.

.. code-block:: text

   r10  PASS utilization          52.5% of 11908.5 um2 free area, band 51.5 to 52.5
   r11  PASS utilization          52.2% of 11908.5 um2 free area, band 51.5 to 52.5

The r10 figure is 52.4995% before rounding, on the edge of the band, and the
cause was hold repair (section 2).

The floorplan check with its band narrowed to 51.5% to 52.5% fails on the
routed layout of release 1.0 (r08), judged against the 1.0 outline, on
utilization and on the notch pins that stood back from their edges.

.. code-block:: text

   FAIL utilization          50.3% of 12416.2 um2 free area, band 51.5 to 52.5
   FAIL pin_sides            371 pins, 86 misplaced, first ref_adv not on the notch edge

2. Hold repair on scan_en
=========================

Run r10 added 1,275 hold cells against 959 in r08. The class report
(``make hold-classes``) put 284 of them on scan_en to the SE pins, against
100 in r08, and the scan_en tree had 799 buffers against 603. The worst hold
path into an SE pin showed the cause. The tree was built from SLVT
rebuffers, and hold cells were then inserted between them.

.. code-block:: text

   18.2   19.4 v hold5264/Y (BUFx4_ASAP7_75t_R)
    9.8   29.4 v input292/Y (BUFx12f_ASAP7_75t_SL)
   11.8   44.6 v rebuffer2578/Y (BUFx3_ASAP7_75t_SL)
   13.8   58.6 v rebuffer2349/Y (BUFx5_ASAP7_75t_SL)
   ...
   17.1   92.0 v hold5349/Y (BUFx2_ASAP7_75t_R)
   16.2  108.5 v rebuffer3358/Y (BUFx5_ASAP7_75t_SL)

The flow reads the functional constraints with scan_en free, so that its
tree is built and repaired for hold. There scan_en had the 450 ps budget of
the core inputs at the 1 ns clock, so repair made the tree to 8,135 SE pins
fast for setup, and hold repair then slowed its ends again. In the shift
mode the same port has 4 ns of a 10 ns clock. The fix gives the flow's
scan_en paths into clk ten cycles for setup and keeps their hold check at
the launch edge (``constraints/func.sdc``, last section, read by the flow
only). Sign-off times scan_en in the shift mode, where that block is not
read, so the exception reaches no sign-off figure. Run r11 then had 367
buffers in the scan_en tree and 3 hold cells of that class, and 747 hold
cells in all.

.. list-table::
   :header-rows: 1

   * - Class
     - r08
     - r10
     - r11
   * - input port with 0 ps minimum delay
     - 500
     - 559
     - 523
   * - register to register
     - 143
     - 162
     - 92
   * - register to SRAM input pin
     - 136
     - 207
     - 79
   * - scan_en to SE pins
     - 100
     - 284
     - 3
   * - scan link within a chain
     - 66
     - 41
     - 37
   * - scan_in to the first flop of a chain
     - 14
     - 22
     - 13
   * - total
     - 959
     - 1,275
     - 747

3. Notch pins
=============

The 86 notch pins stand on the notch edges in both runs. The router's
detailed routing ended with 0 markers, and the routing check of the sign-off
command passed, which holds every wire and pin inside the die. The M4 and M5
obstruction of the notch is cut back by 0.072 um beside and beyond each
notch pin (``flow/pins.tcl``), and nothing was routed into those cuts.

4. Overflow
===========

The following table gives the global router's overflow, in tracks, at the
first route and after the repairs that follow it.

.. list-table::
   :header-rows: 1

   * - Run
     - First route
     - After repair
   * - r08
     - 25
     - 17
   * - r10
     - 9
     - 17
   * - r11
     - 2
     - 7

Review finding DR-24 expected more overflow, because four M9 straps now
cross the read-bus band beside bank 4 and the band is 0.8 um lower. The
first route overflowed less than in r08 on both runs, and detailed routing
absorbed what was left with 0 markers.

5. Static drop
==============

The worst drop rose from 1.44% (VDD) and 1.47% (VSS) in r08 to 1.76% and
1.51% in r10 and 2.09% and 1.51% in r11, against the 3% limit.

.. code-block:: text

   r11  drop/VDD 2.0894 % (at most 3), 14.6 mV at clkbuf_leaf_49_clk (37.746, 12.69)
   r11  drop/VSS 1.5077 % (at most 3), 10.6 mV at clkbuf_leaf_69_clk (72.414, 47.52)

As in r08, the worst points are clock leaf buffers, which switch every
cycle. The VDD point of r11 lies 4.8 um from one VDD strap and 6.0 um from
the next, close to the middle of the 10.8 um pitch, where the strap offset
of the new outline put it. (Correction, from the review of the fast grade,
DR-28: the rail under that point has no stack to M9 at those two straps,
because the M8 piece above it blocks them, and is fed from stacks 32.4 um
apart, at x = 22.14 and 54.54 um. The VSS point lies on such a span as
well. Specification section 12.4 gives the figures.) The rails are 4% shorter for the same power, and
review finding DR-23 expected about 1.53%. The share of the 3% left to the
parent falls to 0.91% on VDD and 1.49% on VSS (``doc/integration.rst``,
section 7.3). No change was made for it, because the limit holds and any
other offset is one guess more.

6. Trials
=========

Trial t3 took the fall-back outline, 203.904 x 127.44 um, to global route at
six threads, before the fix of section 2. It filled 51.6% of 12,070 um2 of
free rows with 927 hold cells, an overflow of 5 tracks at the first route
and 1 after repair, and +18.9 ps of setup at the router's estimate. Both
outlines were thus inside the band, each near one of its ends, and the
smaller one was kept as the derivation requires.

Trial t4 was r11 with the hold multiplier of the flow's scan_en exception in
ring_clk cycles, the default of a hold multiplier, for the scan_en paths
that the flow times from ring_clk. Their hold check moved 90 ns early, and
the flow left them unrepaired. The routed layout filled 52.2% with 730 hold
cells, and the read-back check of ``make handoff`` found negative hold in
the shift mode at every corner.

.. code-block:: text

   hand-off  shift SS  setup   767.115 ps  hold    -8.245 ps  unconstrained 0
   hand-off  shift FF  setup   914.010 ps  hold    -1.963 ps  unconstrained 0

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_rate.u_rank.g_slot[1].slot_vy[26]$_DFFE_PP_
          -6.3   slack (VIOLATED)

Both multipliers now count clk cycles (``-end``), which keeps the hold check
at the launch edge for either launching clock. Run r11 gave +27.7 ps of
shift hold at SS and +8.2 ps at FF in the sign-off command.

7. Before and after
===================

The following table compares release 1.0 (r08) with the two runs of the new
outline. Slacks, power, wire length, drop and cell counts are the sign-off
command's; utilization is from the floorplan check and SLVT from the
netlist audit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
     - r11
   * - bounding rectangle (um2)
     - 26,428
     - 25,766
     - 25,766
   * - free row area (um2)
     - 12,416
     - 11,909
     - 11,909
   * - utilization, cells and taps
     - 50.3%
     - 52.5%
     - 52.2%
   * - standard-cell instances
     - 41,478
     - 41,710
     - 40,951
   * - hold repair cells
     - 959
     - 1,275
     - 747
   * - setup WNS, func, SS / TT / FF (ps)
     - +31.0 / +161.7 / +217.9
     - +43.6 / +156.7 / +213.3
     - +38.0 / +160.2 / +217.9
   * - setup WNS, shift, SS (ps)
     - +809.2
     - +831.3
     - +699.3
   * - hold WNS, SS / TT / FF, both modes (ps)
     - +27.1 / +18.0 / +9.6
     - +26.2 / +18.2 / +10.0
     - +27.7 / +16.4 / +8.2
   * - overflow, first route and after repair (tracks)
     - 25, 17
     - 9, 17
     - 2, 7
   * - static drop, VDD and VSS
     - 1.44%, 1.47%
     - 1.76%, 1.51%
     - 2.09%, 1.51%
   * - power of the workload, TT (mW)
     - 63.94
     - 63.72
     - 63.69
   * - wire length (um)
     - 313,215
     - 311,978
     - 305,420
   * - clock slew at TT, port register skew (ps)
     - 40.1, 11.1
     - 42.7, 11.1
     - 42.7, 8.4
   * - SLVT share of instances
     - 5.82%
     - not measured
     - 5.37%

8. Sign-off of r11
==================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit a7d20aa with an empty build folder and took 37 minutes. The routed
DEF was byte-equal to that of the r11 layout judged above, and every figure
of section 7 repeated. The sign-off command gave the following, with lock,
frozen, antenna, rebuilt, levels and record not applicable (the clone has no
lock folder beside it, and the record was written, not compared).

.. code-block:: text

   PASS  faults       11 of 11 items passed, 438 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_candidates_per_kcycle=978 ... die_area_um2=25766 ...
     cell_area_um2=6140.2 wire_length_um=3.0542e+05 power_mw=63.692 period_ns=1
     setup_slack_ns=0.037994 hold_slack_ns=0.008176
   SIGNOFF PASS citrine_ibc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

All eight steps of the target passed: the netlist audit (0 banned, 5.37%
SLVT of 40,951 instances), the floorplan check of the routed design (52.2%,
every pin on its edge), the clock report, the hold classes of section 2, the
four-state reset check on the RTL and the routed netlist, and the scan shift
through all eight chains of the routed netlist. The run renewed
``runs/signoff.csv``. The DRC deck ran on 55 of the die's 273 windows, as the
sign-off command draws them.

9. Not run or left open
=======================

- The SLVT share and the hold classes of r10 were not measured by the audit,
  and r10 was not taken through DRC, LVS or the function checks.
- Trial t3 stopped at global route and ran at six threads, so its figures
  are not comparable cell for cell with the runs at eight.
- The drop of r11 leaves less to the parent than release 1.0 did (section 5).
- The SRAM has a typical view only, so the drop, the power and the timing of
  paths through the banks are estimates, as in release 1.0.
