=====================================
Citrine-IBC integration notes
=====================================

Citrine-IBC is one flat ASAP7 block with an L-shaped outline. Its
upper-right quarter belongs to the reconstruction block, which drives the
reference writes and strobes across the two notch edges. Ports, fields and
registers are given in the Citrine-IBC interface specification.

1. Hand-off set
===============

``make handoff`` writes the hand-off set into ``build/handoff`` from the
layout of the last full sign-off run, and ends with ``make handoff-check``
(section 6). The following table names that run.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - source of every file below
     - the layout of the last full sign-off run
   * - sign-off runs of that layout
     - release 1.4: r23 and the release run r25; for the fast grade
       (section 13), in ``build/fast/handoff``, r24 and the release run r26
       (``runs/r21_release_1_4.rst``); release 1.5 in ``build/eco/handoff``
       and ``build/fast/eco/handoff``: r27 and r28, and the release runs r31
       and r35 (section 14)

The following table lists the files. Files marked as copied are the routed
layout's own. The others are written by ``make handoff`` from that layout.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Made by
   * - ``citrine_ibc.gds``
     - layout with the cells merged in
     - copied
   * - ``citrine_ibc.def``
     - placed and routed design, with the L as its die area
     - copied
   * - ``citrine_ibc.odb``
     - routed database of the router, which OpenROAD cannot read (use the DEF)
     - copied
   * - ``citrine_ibc.v``
     - routed netlist, flat, with the scan chains stitched
     - copied
   * - ``citrine_ibc.spef``
     - parasitics extracted by the router from the routed design
     - copied
   * - ``citrine_ibc.lef``
     - abstract with the L outline given by obstructions (section 7)
     - written
   * - ``citrine_ibc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of the block, one corner each, clock tree included
     - written
   * - ``citrine_ibc_func_SS.sdc`` and the other five
     - plain constraints, one file for each mode (func, shift) and corner
       (section 5)
     - written
   * - ``citrine_ibc_scan_chains.txt``
     - scan chains traced from the routed database (section 9)
     - written
   * - ``citrine_ibc_audit.txt``
     - netlist audit against the restricted cell list (section 8)
     - written
   * - ``citrine_ibc_readback.txt``
     - worst setup and hold of the read-back check (section 6)
     - written
   * - ``restricted_views.tcl``
     - the script that builds the restricted Liberty views from the kit
     - copied from ``flow/views``
   * - ``restricted_views.txt``
     - its rules, and the cells that it removes from each library
     - written from its manifest

The netlist is timed with the restricted views of ``build/views`` and the
SRAM view ``fakeram_256x64.lib``. The kit's own cell LEF and GDS, and its
``fakeram_256x64`` LEF, complete the physical views.

2. Clocks
=========

The following table gives the clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Pin edge
   * - clk
     - 1.0 GHz, core and SRAM
     - 100 MHz
     - bottom
   * - ring_clk
     - 100 MHz, asynchronous to clk
     - 100 MHz
     - left

The core clock tree enters at the bottom edge and is balanced at the inner
corner. The ring node crosses to the core only through its own handshake, so
the two clocks need no phase relation. The following table gives the
insertion delay from the clock pin to the registers, from the clock report
of the routed design of release 1.4 (run r23), and the limits of the timing
views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, SS (ps)
     - Insertion delay, FF (ps)
     - Minimum period, SS (ps)
     - Largest minimum pulse width, SS (ps)
   * - clk
     - 210.1 to 279.4
     - 124.6 to 163.5
     - 967.9
     - 114.7
   * - ring_clk
     - 125.1 to 153.0
     - 69.5 to 87.2
     - 472.8
     - 88.7

The timing views carry this delay in their clock-to-output arcs and input
checks, so the parent's tree needs no allowance of its own for it.

3. Resets
=========

Both resets are active low and asynchronous at the port, and each is
synchronized inside the block. The following table gives the minimum widths
and the first accepted transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum width
     - First transfer after release
   * - rst_n
     - 3 clk cycles
     - ref_wr and org from the third clk edge, cmd once a ring copy has
       crossed
   * - ring_rst_n
     - 3 ring_clk cycles
     - ring beats from the third ring_clk edge

Either reset may be applied alone. A core reset clears the region tracker, so
regions coded before it are never read until the encoder opens them again.
Each reset port is bounded by a maximum delay of 1 ns to its synchronizer and
has no hold check.

4. Ports and pins
=================

The following table gives the budgets, as input or output delay in the
port's clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
   * - ref_wr_*, ref_adv, ref_adv_region, ref_adv_new_ctu
     - notch edges, near the inner corner
     - 350 ps
   * - org_*, cmd_*
     - bottom, lower-left quadrant
     - 450 ps
   * - res_*
     - left
     - 550 ps
   * - ring_*
     - left
     - 4 ns
   * - scan_en, scan_in, scan_out
     - bottom
     - 4 ns in shift; in func scan_en is held at 0, scan_in 450 ps and
       scan_out 550 ps

The ready of each link has the same budget as its data, in the other
direction. The budgets count from the mean clock arrival at the block's
registers, not from the clock pin (section 5). For hold, every input may
change from that arrival on (minimum input delay 0 ps), and every output is
timed against a minimum output delay of 0 ps.

The following table gives the pins by edge, as the abstract places them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - bottom
     - M5
     - 183
     - clk, rst_n, org_*, cmd_*, scan_en, scan_in, scan_out
   * - left
     - M4
     - 102
     - res_*, ring_clk, ring_rst_n, ring_in_*, ring_out_*
   * - notch, horizontal edge (y = 62.91 um)
     - M5
     - 43
     - ref_adv, ref_adv_region, ref_adv_new_ctu, ref_wr_addr, part of
       ref_wr_data
   * - notch, vertical edge (x = 100.656 um)
     - M4
     - 43
     - ref_wr_valid, ref_wr_ready, the rest of ref_wr_data
   * - over the core
     - M9
     - 2
     - VDD and VSS, 19 straps each (section 7)

Every signal pin stands on its edge, the notch pins included. The notch pins
start 1.536 um from the inner corner and stand 0.384 um apart along each
notch edge, so they span 1.5 to 17.7 um from the corner. The bottom pins lie
between x = 2 and 93 um, clk at x = 96.636 um, and the left pins between
y = 18 and 80 um. The top and right edges hold no pin.

Release 1.4 moved the outline from 203.04 x 126.9 um (releases 1.1 to 1.3)
to 201.312 x 125.82 um, the notch with it (Citrine-IBC specification,
section 8.1). Every pin stays on its edge and in its order. The notch pins
and clk keep their offsets from the inner corner, so they moved by the
corner's shift, 0.864 um left and 0.54 um down. The bottom and left pins
were mapped from their spans of release 1.1 (2 to 94 um and 2 to 81 um)
onto the new spans (2 to 93 um and 2 to 80 um) and put on tracks, so each
moved by up to about 1 um along its edge (``flow/pins_release_1_4.tcl``,
written by ``scripts/pin_plan.py``). The M9 supply straps moved 0.864 um
left with the notch edge (section 7.2). A parent that placed release 1.1 to
1.3 must move its wires onto the new pins. The abstract opens each
pin to its edge on the pin's layer (section 7.1), and ``make handoff-check``
routes a small parent to every signal pin (section 7.4).

5. Constraints
==============

The project's constraints (``constraints/func.sdc``, ``constraints/shift.sdc``)
count each port budget from the mean clock arrival at the registers, through a
procedure file of the sign-off installation. The hand-off files are written from the
routed database with the clock tree built, and give the same budgets as plain
numbers. An input delay is the budget plus the clock arrival at the reference
register, its late arrival for -max and its early arrival for -min. An output
delay is the budget less that arrival, early for -max and late for -min. The
arrival depends on the corner, so there is one file for each mode and corner.
Clocks are propagated. The files hold only SDC commands and object queries,
and ``make handoff`` checks that they source no file and call no procedure or
variable.

A timer that reads the plain files gives no common-path credit between the
reference register and the register at the other end of a port path, which
it gives when the delay names that register. Port paths therefore read worse
than with the project's constraints. On the layout of run r11 this sets the
worst functional setup at TT (res_valid, 148.0 ps against 157.1 ps) and at
FF (209.5 ps against 215.3 ps). The worst setup at SS and the worst hold at
every corner are the same on both sides (section 6).

The timing views are written one corner a session from the plain functional
constraints of that corner, without their driving cells, which would
otherwise be counted into every arc from an input.

6. Read-back check
==================

``make handoff-check`` times the hand-off set alone (netlist, SPEF, plain
constraints and Liberty views, one corner a session) and compares it with the
project's constraints read with the tree built on the same database and
corner. With common-path credit turned off on both sides, where a plain port
delay and one that names its reference register are the same constraint,
every figure must agree within 1 ps. With the credit on, the hand-off side
may only read worse. Every endpoint must be constrained, and ``check_setup``
must report the same gaps on both sides. The only gaps are the two reset
ports, which have no input delay, and the first stages of their
synchronizers, which have a maximum delay and no hold check. The check also
holds the abstract to the DEF and to the pin shapes and labels of the GDS,
routes the parent of section 7.4, and each of its bad inputs in
``tests/cases`` must fail. The following table gives the worst slack with
the credit, on the hand-off side and, where it differs, on the source side
(``build/handoff/citrine_ibc_readback.txt``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +32.1
     - +20.2
   * - func
     - TT
     - +170.5
     - +11.8
   * - func
     - FF
     - +223.2
     - +4.5
   * - shift
     - SS
     - +514.9
     - +20.2
   * - shift
     - TT
     - +897.0
     - +11.8
   * - shift
     - FF
     - +924.4
     - +4.5

These are the router's own figures on its extraction, for the hand-off set
of the 1.0 GHz grade of release 1.4 (layout of run r23), where both sides
agree. Sign-off extracts afresh and gave +41.3 ps of setup at SS and
+5.5 ps of hold at FF on the same layout (README, section 1). The fast
grade's set (layout of run r24) reads +10.3 ps of setup at SS and
+13.4 ps of hold at FF in the functional mode, also equal on both
sides. Without the common-path credit the worst hold reads -4.3 ps at SS,
-8.2 ps at TT and -9.7 ps at FF on the 1.0 GHz set (release 1.3: +0.1,
-3.6 and -6.5 ps), on port paths whose credit a plain file can not give
(section 5).

7. Abstract, routing and power
==============================

7.1 Outline in the abstract
---------------------------

LEF 5.8 has no polygonal SIZE, and the kit's technology LEF defines no
OVERLAP layer. The abstract therefore gives SIZE as the bounding rectangle,
201.312 x 125.82 um, and the L by its obstructions. Every layer from the
wells and implants to M9 is closed over two rectangles, the lower arm
(0 to 201.312 by 0 to 62.91 um) and the upper arm (0 to 100.656 by 62.91 to
125.82 um). The notch (100.656 to 201.312 by 62.91 to 125.82 um) holds no
obstruction, pin, wire or strap on any layer. Pad is open over the whole
block, which draws nothing on V9 or Pad.

On M4 and M5 each signal pin is open to its edge. The obstruction of the
pin's layer stands 0.072 um back beside the pin and behind its inner end,
the spacing that the router keeps from a wide neighbour, so that a parent
wire can run onto the pin along its track. Block metal of another net that
lies inside such an opening is given as an obstruction of its own.

A parent tool thus sees a rectangular macro whose upper-right quarter is free
on every layer, routes nothing over the L on M1 to M9 but onto the pins, and
may use Pad over the whole block. Where the parent's floorplan needs the
notch for its own cells, it must allow the macro's bounding rectangle to
overlap them.

7.2 Layers over the block
-------------------------

The block's signals use M2 to M7, and M1 holds the cells and the rails. M8
and M9 carry only the power grid of ``flow/pdn.tcl`` and
``flow/pdn_m8.tcl``. The M9 straps are vertical, 1.6 um wide, with a VSS
and a VDD strap in each 10.8 um pitch. The following table gives them.

.. list-table::
   :header-rows: 1

   * - Net
     - Left edges (um)
     - Over the upper arm
     - Over the lower arm only
   * - VSS
     - 4.276 + 10.8 k
     - 9 straps, y 1.04 to 124.78 um
     - 10 straps, y 1.04 to 61.91 um
   * - VDD
     - 9.676 + 10.8 k
     - 9 straps, y 1.071 to 124.749 um
     - 9 straps, y 1.071 to 61.91 um

The offsets put each inner core edge of the L in the middle of a gap between
two straps (Citrine-IBC specification, section 9). Both grades build the
same grid from release 1.3, and the M9 straps of release 1.4 are those of
release 1.1 moved 0.864 um left with the notch edge
(``flow/supply_pins_release_1_4.txt``).

M8 holds horizontal straps 0.36 um wide, each centred on one M1/M2 rail of
its own net and as long as that rail segment. They lie on rows 15 (VDD) and
36 (VSS) of every 40 rows (10.8 um), which puts the VDD straps at
y = 5.13 + 10.8 k um and the VSS straps at y = 10.8 k um. The following
table gives them for the routed layout of run r23 (release 1.4), which the
fast grade's repeats.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Rows
     - Lengths (um)
   * - VDD
     - 25
     - 12
     - 199.15 across the lower arm, 98.5 to 98.6 across the upper arm,
       11.77 and 13.06 in the channels between banks
   * - VSS
     - 23
     - 11
     - 199.2 across the lower arm, 98.5 to 98.6 across the upper arm,
       11.77 and 12.41 in the channels

M8 also holds the landing pads of the via stacks under each M9 strap at
every rail. No M8 shape of one net stands over a stack of the other, and
no strap crosses a bank. The 3.8 um between M9 straps hold block metal on
M8 wherever a strap runs, and the abstract closes M9 and M8 over the L, so
a parent that routes there must take the block's shapes from the GDS and
check them itself.

7.3 Power connection
--------------------

The supply pins are the M9 straps, 18 of VDD and 19 of VSS, and the parent
must land each rail on every strap. The M8 straps are not pins. The static
drop of each grade was analyzed with the supply fed over every strap pin, at
the power of its own workload at TT with each bank at its Liberty power and
the requirements' allowance (3 mW a bank at 1.0 GHz, 3.6 mW at 1.2 GHz).
The requirements allow 3% of drop per rail for the chip as a whole, and from
release 1.3 the block keeps at most 1.5% on each rail, a goal of its
sign-off run. The following table gives the share that each grade uses and
what is left for the parent's own drop down to the straps.

.. list-table::
   :header-rows: 1

   * - Grade
     - Power
     - Rail
     - Block (at the straps to the worst cell)
     - Left for the parent
   * - release 1.4, 1.0 GHz (run r23)
     - 62.22 mW
     - VDD
     - 0.76% (5.33 mV)
     - 2.24% (15.7 mV)
   * - release 1.4, 1.0 GHz (run r23)
     - 62.22 mW
     - VSS
     - 0.85% (5.92 mV)
     - 2.15% (15.1 mV)
   * - release 1.4, fast grade, 1.2 GHz (run r24)
     - 74.15 mW
     - VDD
     - 1.42% (9.97 mV)
     - 1.58% (11.0 mV)
   * - release 1.4, fast grade, 1.2 GHz (run r24)
     - 74.15 mW
     - VSS
     - 1.19% (8.33 mV)
     - 1.81% (12.7 mV)
   * - release 1.3, 1.0 GHz (run r17)
     - 63.48 mW
     - VDD
     - 1.20% (8.43 mV)
     - 1.80% (12.6 mV)
   * - release 1.3, 1.0 GHz (run r17)
     - 63.48 mW
     - VSS
     - 0.92% (6.43 mV)
     - 2.08% (14.6 mV)
   * - release 1.3, fast grade, 1.2 GHz (run r18)
     - 75.83 mW
     - VDD
     - 1.30% (9.11 mV)
     - 1.70% (11.9 mV)
   * - release 1.3, fast grade, 1.2 GHz (run r18)
     - 75.83 mW
     - VSS
     - 1.17% (8.22 mV)
     - 1.83% (12.8 mV)

Releases 1.1 and 1.2 left the parent 0.91% and 1.70% on VDD. In release 1.1
the worst VDD point, a clock leaf buffer, lay on a rail fed from stacks
32.4 um apart under an M8 piece. In release 1.3 every rail reaches M9 at
every strap of its net in both grades (Citrine-IBC specification, sections
9.1 and 9.2). The fast grade draws about 1.19 times the current of the
1.0 GHz grade, so the parent's own drop down to the straps rises by about as
much when the fast grade takes the slot.

A trial feed through bumps 50 um apart on each rail gave 15 to 18% of drop
on VDD on earlier grids (run r06, section 5), so every strap must be fed.

7.4 Parent routing test
-----------------------

``make handoff-check`` places the hand-off LEF as a fixed macro in a small
parent design (``scripts/parent_route.tcl``). The block stands 8.64 um in
from the parent's lower-left corner, and the notch holds rows of the parent.
Each of the 371 signal pins gets one net: a bottom or left pin goes to a
parent pin on the die edge straight beyond it, on the same layer and track,
and a notch pin goes to a buffer placed in the notch. The router routes the
parent, and the test fails on an unrouted net, a router marker, or a parent
wire inside an obstruction of the block. The following table gives the
results.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Nets routed
     - Router markers
     - Nets through block obstructions
     - Result
   * - release 1.4, 1.0 GHz and fast grade (``build/handoff/citrine_ibc.lef``
       and ``build/fast/handoff/citrine_ibc.lef``)
     - 371 of 371
     - 0
     - 0
     - pass (both)
   * - release 1.0 (kept as ``tests/cases/parent_abstract_v10.lef``)
     - 371 of 371
     - 215, at the 43 M5 notch pins
     - 371
     - fail, as required

The test approaches each pin straight along its track. Parent wires that run
beside a pin, and the supply layers, are not tried.

8. Cell list and audit
======================

The foundry's restricted list is applied by ``restricted_views.tcl``, which
only removes cells, so the kit's decks apply unchanged. The following table
gives its rules and the cell types each removes, from ``restricted_views.txt``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Removes
     - Cell types
   * - below_half_drive
     - drive strength below 0.5
     - 105
   * - and_or_invert_over_four_inputs
     - AOI or OAI gates with more than four inputs
     - 66
   * - slvt_sequential
     - SLVT flip-flops, scan flops, clock gates and latches
     - 33

Of 606 cell types, 150 are removed. The audit of the routed netlist found no
banned instance. The following table gives its counts of the 40,951
standard-cell instances, without the eight banks.

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Instances
     - Share
   * - LVT
     - 12,649
     - 30.89%
   * - RVT
     - 26,101
     - 63.74%
   * - SLVT
     - 2,201
     - 5.37% (limit 35%)

9. Scan
=======

There are eight chains. They are stitched by position after the first global
placement, and stitched again by clock leaf once the tree is built, so that a
link seldom joins two leaves. Their lengths are fixed by the routed netlist. Every scan flop is
an SDFH flop (8,130 SDFHx1 and five resized to x2 or x3) and drives QN only,
so a bit is inverted once by each flop it passes, and also by each inverter
that timing repair left on a link. Each
chain ends in a scan_out gate, the AND of the last link and scan_en, so
scan_out is 0 whenever scan_en is low. The following table gives the chains
from ``citrine_ibc_scan_chains.txt``, which ``make handoff`` traces from the routed
database and compares with the record of the stitch. The inversions count
from scan_in to scan_out.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Length
     - Inversions
     - scan_out shows a bit
   * - 0
     - clk
     - scan_in[0], scan_out[0]
     - 1,138
     - 1,148
     - as shifted in
   * - 1
     - clk
     - scan_in[1], scan_out[1]
     - 1,139
     - 1,195
     - inverted
   * - 2
     - clk
     - scan_in[2], scan_out[2]
     - 1,139
     - 1,147
     - inverted
   * - 3
     - clk
     - scan_in[3], scan_out[3]
     - 1,138
     - 1,138
     - as shifted in
   * - 4
     - clk
     - scan_in[4], scan_out[4]
     - 1,139
     - 1,151
     - inverted
   * - 5
     - clk
     - scan_in[5], scan_out[5]
     - 1,139
     - 1,139
     - inverted
   * - 6
     - clk
     - scan_in[6], scan_out[6]
     - 1,139
     - 1,141
     - inverted
   * - 7
     - ring_clk
     - scan_in[7], scan_out[7]
     - 164
     - 164
     - as shifted in

The 8,135 flops are every register of the block. The file lists each chain's
flops in shift order, position 0 next to scan_in, with the inversions from
scan_in to each flop's SI pin.

A shift runs as follows.

1. Hold rst_n and ring_rst_n high. No scan flop has an asynchronous reset,
   and the synchronizer stages are themselves on the chains, so while
   scan_en is high the resets act on nothing.
2. Run clk and ring_clk at 100 MHz with their rising edges less than 4 ns
   apart (the shift simulation puts ring_clk 2.5 ns behind). Chains 0 to 6
   shift on the rising edge of clk, chain 7 on the rising edge of ring_clk.
3. Raise scan_en after both rising edges of a cycle and within 4 ns of each,
   because it is timed against both clocks. Its high level also opens the
   test enable of all 34 clock gates, so every register is clocked.
4. Change scan_in[0] to scan_in[6] within 4 ns after a rising edge of clk,
   and scan_in[7] within 4 ns after one of ring_clk. scan_out changes on the
   rising edge of its clock and is settled 4 ns before the next one, where it
   is sampled.
5. After LENGTH edges the flop at position p holds the bit applied on edge
   LENGTH - 1 - p, inverted once for each inversion before its SI pin. To
   load a value into it, apply the value inverted that many times.
6. A bit applied to scan_in appears on scan_out LENGTH edges later,
   inverted when the chain's inversion count is odd.
7. For capture, lower scan_en in the same window as in step 3, give the
   capture edges, and raise it again for the next shift.

10. Ring
========

The ring node registers each beat and forwards it one ring_clk cycle later,
with the hops field less 1. The parent connects ring_out of one engine to
ring_in of the next. A window or lambda change takes effect only after a
write to the commit register, and a search uses the copy that the core held
when it started.

11. Encoder obligations
=======================

The encoder must keep the following rules. The engine checks some of them
and sets a status bit, and the others are assumed.

- The rows of each 8x8 block are written in ascending order, and every
  write lies in the region opened by the last strobe.
- The strobe that opens a region comes after the last write of the region
  before it. A write in the same cycle as the strobe is stored and sets no
  coded bit.
- The first strobe of every CTU is marked with ref_adv_new_ctu. A strobe
  without it into a current region is an error (status bit 1).
- The command for a block is sent only after the strobe that opened the
  block's region. Every command of a CTU has transferred before the strobe
  that starts the next CTU.
- Each command carries the picture width and height fields of its CTU. The
  previous-CTU enable is set only when the CTU to the left lies in the same
  CTU row.
- Originals are sent in command order, four sub-blocks in z-order for a
  16x16 search.

12. Estimates and limits
========================

The following figures are estimates or rest on partial checks.

- Neither release carries spare cells, so a later fix cannot be made by a
  change of the metal layers alone. Any netlist change needs a new
  placement of the changed cells.

- The SRAM has a typical view only. The banks' timing carries twice the
  derate of the logic, and their power, and so the drop of section 7.3, are
  estimates.
- The power of 63.69 mW comes from the activity of a zero-delay workload
  simulation, which has no glitches, so it is an estimate.
- The DRC deck of the sign-off command ran on 55 of the die's 273 windows.
  Three more runs with other seeds drew other windows of the release 1.1
  layout and passed. Windows that no run drew are unchecked.
- The read-back check compares the router's own timing on both sides.
  OpenSTA read the hand-off netlist, SPEF and functional file at SS of the
  r11 layout once, by hand and not in the check, and gave +31.05 ps of setup
  and +24.34 ps of hold, within 0.05 ps of the router (r08: +21.7 ps and
  +28.0 ps, within 0.1 ps). The other corners and the shift files were not
  read by OpenSTA.

13. Fast grade
==============

The fast grade (release 1.2) is the same RTL at a clk period of 833 ps
(1.2 GHz), with the outline, banks, pin sides and pin positions of the
1.0 GHz grade of the same release, so that it drops into the same slot. Sections 1 to 12 hold for it but
for the figures below. ``make handoff GRADE=fast`` writes its hand-off set
into ``build/fast/handoff`` from the layout of its last full sign-off run,
with the same files and the same read-back check, abstract check and parent
routing test. From release 1.4 its signal pins are those of the pin plan of
release 1.4 and its supply straps those of ``flow/supply_pins_release_1_4.txt``
(``make check-pins GRADE=fast`` compares both, and the pins' edges and order
with release 1.1).

13.1 Clocks and budgets
-----------------------

The following table gives the clocks and budgets of the grade. Ring ports
and the shift mode are as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Fast grade
   * - clk, functional mode
     - 1.0 GHz (1,000 ps)
     - 1.2 GHz (833 ps)
   * - ref_* budget
     - 350 ps
     - 292 ps
   * - org_*, cmd_* budget
     - 450 ps
     - 375 ps
   * - res_* budget
     - 550 ps
     - 459 ps
   * - scan_in[0] to [6], scan_out[0] to [6] in func
     - 450 ps, 550 ps
     - 375 ps, 459 ps
   * - scan_in[7], scan_out[7] in func (ring_clk)
     - 450 ps, 550 ps
     - 4.5 ns, 5.5 ns
   * - bounds of the crossings and resets
     - 1,000 ps
     - 833 ps

Each budget is its share of the period rounded up to a whole ps. The
constraint files are those of release 1.1 and read the period from
CLK_PERIOD_PS. The plain hand-off files give the figures as numbers.

13.2 Clock tree and timing views
--------------------------------

The following table gives the insertion delay of the grade's tree, from the
clock report of its routed design in release 1.4 (run r24), and the limits
of its timing views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, SS (ps)
     - Insertion delay, FF (ps)
     - Minimum period, SS (ps)
     - Largest minimum pulse width, SS (ps)
   * - clk
     - 205.9 to 264.8
     - 119.2 to 153.1
     - 822.7
     - 121.2
   * - ring_clk
     - 119.3 to 146.9
     - 66.4 to 83.8
     - 477.8
     - 98.7

The following table gives the worst slack of the read-back check of the
grade's hand-off set of release 1.4 (layout of run r24), with common-path
credit. The source side gives the
same figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +10.3
     - +35.7
   * - func
     - TT
     - +114.5
     - +22.1
   * - func
     - FF
     - +165.2
     - +13.4
   * - shift
     - SS
     - +387.3
     - +35.7
   * - shift
     - TT
     - +719.0
     - +22.1
   * - shift
     - FF
     - +751.9
     - +13.4

13.3 Grid
---------

From release 1.3 the grade builds the grid of section 7.2, with the M8
straps over rails of their own net, and every rail reaches M9 at every
strap of its net. The M9 straps, which are the supply pins, are those of
section 7.2, and the parent must land on every one of them.

14. Release 1.5
===============

Release 1.5 is the routed database of release 1.4 of each grade with the
rate reference ECO (specification, section 14). Command bit 64 selects
predictor 1 as the reference of the rate term, and bits 95:65 stay reserved
(interface specification, sections 4.1 and 4.4). An encoder that keeps bit
64 at 0 sees exactly the behaviour of release 1.4, which sets status bit 2
for a command with bit 64 set.

``make eco-handoff`` writes the hand-off set of the ECO'd database into
``build/eco/handoff`` (``build/fast/eco/handoff`` for the fast grade) with
the read-back check and the parent routing test of sections 6 and 7.4,
after ``make handoff`` has written that of release 1.4. Both passed in the
clones of r27 and r28: every corner and mode read back within 1 ps, and the
parent routed 371 of 371 nets with 0 markers. The following table gives
what differs from release 1.4.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 against release 1.4
   * - ports, pins, pin order, outline, supply pins
     - unchanged (sign-off [frozen]: ports, pins, pin_order and outline, 0
       changes)
   * - abstract (LEF)
     - equal to release 1.4 in size, every pin with its shapes and every
       obstruction layer (``scripts/compare_abstract.py``, in make
       eco-handoff, runs r27 and r28)
   * - timing views and mode constraints
     - written again from the ECO'd database, and the parent must take
       them: the clock arrival that the port delays count from moves by
       +0.05 ps at SS and +0.14 ps at FF (1.0 GHz) and by -0.66 and -0.18 ps
       (fast grade), and 52 and 18 input pin capacitances change by at most
       0.35 and 0.17 fF, where the router redrew nets near the change
   * - scan chains
     - held_rate_ref follows held_malformed: 1.0 GHz chain 0 grows from
       1,138 to 1,139 flops and inversions, so scan_out[0] now shows a bit
       inverted; fast grade chain 5 grows from 1,139 to 1,140 flops and from
       1,145 to 1,146 inversions, so scan_out[5] now shows a bit as shifted
       in. Test patterns for those chains change; the chain file of each
       hand-off set names the new flop
   * - cells and nets
     - 26 cells added in the 1.0 GHz grade and 25 in the fast grade (the
       flop, 18 AOI22, an inverter, a buffer, a tie cell and four or three
       hold cells); none removed, resized or moved

15. Release 1.6
===============

Release 1.6 is the ECO'd database of release 1.5 of each grade with the
clip age ECO (specification, section 15). Searches that a new CTU overtakes
now rate every vector that stays valid, and results are otherwise those of
release 1.5. The encoder's obligations and every port are unchanged.

``make clip-handoff`` writes the hand-off set into ``build/clip/handoff``
(``build/fast/clip/handoff`` for the fast grade) with the read-back check
and the parent routing test of sections 6 and 7.4, after ``make handoff``
has written that of release 1.4. Both passed in the clones of r46 and r47: every corner and mode read back equal to the source, and the parent routed 371 of 371 nets with 0 markers. The following table gives
what differs from release 1.5.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 against release 1.5
   * - ports, pins, pin order, outline, supply pins
     - unchanged (sign-off [frozen] against release 1.5: ports, pins,
       pin_order and outline, 0 changes)
   * - abstract (LEF)
     - equal to release 1.4 in size, every pin with its shapes and every
       obstruction layer (``scripts/compare_abstract.py``, in make
       clip-handoff)
   * - timing views and mode constraints
     - written again from the ECO'd database, and the parent must take them
   * - scan chains
     - age_seen[0] and [1] and held_age_seen[0] and [1] each join a core
       chain beside a flop of their own clock leaf or the nearest flop that
       keeps the chains within two flops of each other. At 1.0 GHz chains
       0, 1, 4 and 5 grow by one flop and one inversion, to 1,140 flops,
       so their scan_out shows a bit the other way round from release 1.5.
       In the fast grade chain 0 grows by two flops and two inversions,
       and chains 4 and 6 by one each, to 1,140 flops. Test patterns for
       those chains change, and the chain file of each hand-off set names
       the new flops
   * - cells and nets
     - 21 cells added in the 1.0 GHz grade and 11 in the fast grade (four
       flops, four inverters, two AO22, one inverter, and ten hold buffers
       at 1.0 GHz); none removed, resized or moved
