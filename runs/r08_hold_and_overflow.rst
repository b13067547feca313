==============================================
r08: hold repair by class, and route overflow
==============================================

1. Run
======

Run r08 is the frozen RTL (commit 9cf9b59) on the fixed outline, with the
scan chains ordered again by clock leaf once the tree is built
(``flow/scan_order.tcl``). It was built with ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit 69907f8 with an empty
build folder (35 minutes), which renewed ``runs/signoff.csv``. The sign-off
command gave ``SIGNOFF PASS citrine_ibc: 27 passed``, with lock, frozen,
antenna, rebuilt, levels, faults and record not applicable (the clone has
no lock folder beside it, and the record was written, not compared). All
eight steps of the target passed. The outline goal was printed and met:

.. code-block:: text

   goals  die_area_um2: 26428 (at most 26428)

The hold repair cells are classed by ``make hold-classes``
(``scripts/hold_classes.tcl``). For every cell it takes the worst hold path
through the cell's input, at SS and FF in one session with the constraints
that the flow repairs against (scan_en free), and classes it by the path's
two ends. Run r07's routed database was classed by the same script.

2. Hold repair cells of r07
===========================

The following table gives the classes of the 2,981 cells of r07.

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Cells
   * - scan link, QN to SI within one chain
     - 2,162
   * - input port with 0 ps minimum delay, data
     - 505
   * - input port scan_en, to SE pins
     - 126
   * - register to register
     - 102
   * - register to SRAM input pin
     - 78
   * - scan_in port to the first flop of a chain
     - 8
   * - crossing or synchronizer
     - 0

No cell stood on a link between two flops of one clock leaf. The scan links
split by the leaves of their two flops as follows.

.. list-table::
   :header-rows: 1

   * - Leaves of the two flops
     - Links
     - Links with hold cells
     - Cells
   * - same leaf
     - 3,964
     - 0
     - 0
   * - two leaves of one branch
     - 1,989
     - 324
     - 347
   * - branches of two clock gates
     - 2,174
     - 1,566
     - 1,815

The chains were stitched after the first global placement, in horizontal
bands by position, and the tree was built later. Neighbours on the die often
belong to different clock gates, and a link between two gates' branches
carries the gate delay and the skew of both branches. A QN to SI link has no
logic, so each such link needed one or two buffers at FF.

3. Fix
======

The tree step now orders the chains again before timing repair. Flops are
grouped by clock leaf, leaves by the branch of their clock gate, and each
group is walked nearest-neighbour first: branches by their centre, leaves by
the leaf buffer and flops by position. Synchronizer pairs stay together, and
the chains are cut to the same lengths as before (1,138 or 1,139 on clk, 164
on ring_clk). Buffers that served only an SI pin are removed with the old
wire. The placed netlist keeps the first order, so the scan shift is now
simulated on the routed netlist with the chain file of the tree step
(``make scan-shift-final``).

A first version also cut each scan_out port from its output buffer when it
stitched again. The floorplan check and the scan shift simulation both failed
on that layout (scan_out undriven), and it was fixed before r08.

4. Results
==========

The following table compares r07 and r08. Slacks, power, cell area and
wire length are the sign-off command's. Utilization is the floorplan
check's (cells and taps over the free rows).

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - hold repair cells
     - 2,981
     - 959
   * - standard-cell instances
     - 43,526
     - 41,478
   * - cell area (um2)
     - 6,314.7
     - 6,162.8
   * - utilization of the free rows
     - 51.5%
     - 50.3%
   * - setup WNS, func, SS (ps)
     - +34.0
     - +31.0
   * - hold WNS, FF (ps)
     - +8.2
     - +9.6
   * - hold WNS, SS (ps)
     - +20.4
     - +27.1
   * - power of the workload, TT (mW)
     - 64.06
     - 63.94
   * - wire length (um)
     - 310,812
     - 313,215
   * - SLVT share
     - 6.33%
     - 5.82%

The worst setup path moved from res_ready into the result register (r07) to
a lane's column transform into its partial sum (r08). The clock tree and the
placement differ from r07 after the change, and the 3 ps lie within the
spread between such layouts.

The following table gives the classes of r08.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - input port with 0 ps minimum delay, data
     - 500
   * - register to register
     - 143
   * - register to SRAM input pin
     - 136
   * - input port scan_en, to SE pins
     - 100
   * - scan link
     - 66
   * - scan_in port to the first flop of a chain
     - 14

Of the 8,127 scan links, 7,673 stay on one leaf and carry no hold cell, 420
join two leaves of one branch (45 with cells, 48 cells), and 34 join two
branches (17 with cells, 18 cells).

5. What remains
===============

- Input ports, 500 cells. The constraints let every input change from the
  mean clock arrival at the registers on (minimum input delay 0 ps), because
  the requirements give the neighbours no hold budget (Citrine-IBC
  integration notes, section 4). A capture register clocked 20 ps after
  that mean needs about 35 ps at FF before its D pin, and the port buffer
  gives about 17 ps, so most input bits take one or two cells. Clocking
  these registers earlier would move the port registers away from the mean,
  which the port skew limit of 50 ps bounds. They were left as they are.
- scan_en, 100 cells. In shift, scan_en is timed against both clocks, and
  the ring_clk registers are clocked about 70 ps ahead of the core ones, so
  each core SE branch needs some delay at FF. A trial (section 6) put four
  buffers at the port. It saved about 60 cells on scan_en, but the total
  did not fall, and it was not kept.
- SRAM input pins, 136 cells. The bank inputs need 50 ps of hold at every
  corner, with the bank's doubled derate. Most of these cells sit on banks 4
  and 5, which are next to the inner corner where the issue registers stand
  (DR-12), so their wires are short. Banks 4 to 7 are also clocked 10 to
  14 ps after the earliest bank (clock report). The count moved between 63
  and 150 across the trial layouts.
- Register to register, 143 cells, mostly within the lanes and the cost
  stage, where short paths meet the 8 ps hold uncertainty and the 10 ps
  margin of the repair.

The uncertainty, the derates, the SRAM's doubled derate and the repair's hold
margin are unchanged.

6. Global route overflow
========================

The following table gives the overflow of the global router, in tracks over
the adjusted capacity. All of it had free tracks below the 10% adjustment,
and detailed routing ended with no violation in both runs.

.. list-table::
   :header-rows: 1

   * - Run
     - First route
     - After repair_design
     - After hold repair
     - Before detailed routing
   * - r07
     - 18
     - 21
     - 30
     - 25
   * - r08
     - 25
     - 19
     - 17
     - 17

In both runs the overflowed gcell edges lie in three columns, x 104.9 to
106.0, 110.0 to 111.2 and 115.7 to 116.9 um, between y 30 and 63 um. In r08,
22 of the 25 tracks are on M6 and 3 on M4. The columns are the M9 straps at
x 105.68 (VSS), 111.08 (VDD) and 116.48 (VSS). Each strap drops a stack
from M2 to M9 at every rail of its net, every 0.54 um, with pads of about
0.40 x 0.05 um on M4 and M6, which close about a fifth of the horizontal
tracks along the strap. Over bank 4 (up to y 43.08) the bank's own stacks
to its supply bars do the same, and M6 is the only free horizontal layer
there. The band from bank 4 to the notch carries the read buses of the four
banks of the right arm to the crossbar at the inner corner (1,013 crossbar
cells between x 102 and 120 and y 40 and 64), so the demand of the whole arm
crosses those columns.

One trial attacked the cause (section 7). The stacks themselves cannot be
thinned there: a rail that loses its stack at one strap is fed over twice
the span, and the two worst drop points of the block already lie in this
band (``runs/r06_power_grid.rst``, section 2.2). The overflow was therefore
left as it is. Detailed routing absorbs it in its first iterations.

7. Trials that were not kept
============================

Both trials were run on a layout with the first version of the new chain
order (section 3), at the router's own extraction. That layout gave 909 hold
cells, a setup WNS of +34.2 ps and an overflow of 15 tracks at the first
route and 23 before detailed routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Setup WNS (ps)
     - Overflow, first and last
   * - t1
     - density cap of 50% on the rows between bank 4 and the notch, set
       after the banks are placed and removed after global placement
     - 993
     - +20.8
     - 4, 0
   * - t2
     - four BUFx2 buffers between the scan_en port and its tree
     - 961
     - +33.1
     - 31, 26

Trial t1 removed the overflow but lost 13 ps of setup, and the global
router placed 304 gcell loads in the notch, outside the outline, where the
capacity is 0. Trial t2 took scan_en from 166 to 107 cells, but the other
classes grew by more. Neither change is in the flow.
