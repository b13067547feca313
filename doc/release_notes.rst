==============================
Citrine-IBC release notes
==============================

1. Release 1.0
==============

Release 1.0 is the first hand-off of Citrine-IBC, the intra block copy search
engine of the VVC encoder core, as one flat ASAP7 block at 1.0 GHz on the
L-shaped outline of 205.632 x 128.52 um. Its RTL is the frozen design of
commit 9cf9b59, and its layout is the one that run r08 signed off. The
release run r09 applied the release bars of the sign-off command to the same
layout and gave ``SIGNOFF PASS`` with 30 checks passed, the locked limits,
the known faults and the record among them (``runs/r09_release.rst``). The
release is tagged ``v1.0``, and the README names its commit.

2. Contents
===========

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

3. Hand-off set
===============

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

4. Figures
==========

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

5. Changes since the first sign-off
===================================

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

6. Known limits
===============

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
