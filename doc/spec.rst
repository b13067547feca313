===================================
Citrine-IBC specification
===================================

1. Function
===========

Citrine-IBC is the intra block copy search engine of the VVC screen-content
encoder core. It rates block vectors for 8x8 and 16x16 luma blocks against a
128x128 reference buffer and returns the eight cheapest vectors of each search.
The block is hardened flat on ASAP7 at 1.0 GHz with eight fakeram_256x64 banks
and about 50,000 placed instances, and it is closed on the restricted cell
list. Ports, fields, registers and the outcome of requests that meet are given
in the Citrine-IBC interface specification and are not repeated here.

The following table gives the names that the sign-off limits use.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - level, top module and sign-off configuration
     - citrine_ibc
   * - core clock and reset (SDC clock)
     - clk, rst_n (clk)
   * - ring clock and reset (SDC clock)
     - ring_clk, ring_rst_n (ring_clk)
   * - modes
     - func, shift
   * - corners
     - SS (setup and hold), FF (hold), TT (power, clock slew)
   * - sizing parameter
     - LANES, 2, 4 or 6, built with 4

The design has one level. At 50,000 instances the router lays it out flat in
minutes, and flat sign-off fits the machine, so no partition is hardened.

2. Reference buffer
===================

The eight banks hold the upper eight bits of luma, eight samples a word. The
bank of a word is skewed by row, so that one read cycle returns a 16x4 segment
from which the crossbar cuts unaligned 8x4 windows. Writes enter a one-entry
queue and take the next bank cycle ahead of any read, so a read never
overtakes an earlier write.

The region tracker keeps an owner for each 64x64 region, the coding region k
and the coded map of region k. A strobe opens the region named with it, and a
strobe marked as a new CTU first moves every current region to the previous
CTU and releases the previous ones. Every read of a candidate is judged again
against the tracker, so a search overtaken by a strobe or a write ends in the
bounded outcome of the interface specification.

3. Search and cost
==================

A command first rates its predictors and then a raster over the valid area of
the window held on the ring. The generator clips each raster row to the span
that the owners and a coded frontier for each 8-row band allow, and skips rows
with no valid candidate. Stage V stays the exact check. A row is walked in
groups of LANES/2 horizontally adjacent vectors inside one aligned 16-wide
segment, so that one read serves the group. The upper and lower 8x4 halves
take two read cycles.

A 16x16 search rates every candidate on its top-left quadrant in stage 1, with
validity judged on the whole block, and keeps the best eight. Stage 2 makes
three passes over the eight (top-right, bottom-left, bottom-right) and adds
each pass into the ranker entry with the same vector. Stage 2 starts after
stage 1 has drained through the ranker. Sub-block 2 loads during the
top-right pass and sub-block 3 during the bottom-left pass. A pass whose
survivors have all been dropped still sends one marker token, which releases
the original buffer.

The cost is SATD plus a rate term, as the interface specification defines. The
rate term is measured from predictor 0, or from predictor 1 where command bit
64 asks for it from release 1.5 on (section 14). The
ranker inserts LANES/4 candidates a cycle, rounded up, through a one-entry
holding register, so it never stalls the lanes. It is double-buffered and a
search starts only when one buffer is free. Nothing after stage V stalls.

4. Pipeline
===========

The following table gives the core pipeline. Every stage is one clk cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - G
     - search control
     - register the group's reference position, half, vectors and tag
   * - V
     - reference and fetch
     - validity, bank enables, addresses and write data into the registers
       that drive the bank pins
   * - M
     - SRAM bank
     - read or write, 218 ps clock to output (240 ps with the 10% derate of
       the typical view)
   * - C
     - reference and fetch
     - capture each bank's 64 bits in registers at its pins
   * - X1, X2
     - crossbar
     - unskew the eight words, then cut LANES/2 windows of 8x4
   * - L1 to L5
     - lanes
     - differences, row transform, column transform, magnitudes with two
       8-term partial sums, then the 16-term sum with rounding
   * - A
     - lanes
     - add the two halves, matched by group tag, and the rate term
   * - R
     - ranker
     - insert LANES/4 candidates a cycle, rounded up

Two timing rules are fixed. The validity decision takes one cycle, from the
registered reference position and tracker state to the bank-enable registers.
No read samples a bank of a retired region more than 4 cycles after the edge
that samples its strobe. The chain of strobe register, tracker register, V
register and bank puts the last read decided on the old state 2 edges after
that edge, so the rule holds with 2 cycles to spare.

5. Throughput
=============

With LANES = 4 a group holds two vectors and one read cycle feeds four 4x4
SATDs, which is one 8x4 half for each vector. An 8x8 candidate needs two
halves, so the raster rates 2 candidates in 2 cycles, one a cycle. A
predictor is rated alone, at half that rate.

The workload search rates two predictors and a 16x8 raster window of 128
vectors, all valid. It takes 4 cycles for the predictors and 128 for the
raster, 132 cycles for 130 candidates. The generator starts the next search
while the last one drains, because the ranker is double-buffered, so the 12
stages from G to R are paid once per run. Over 32 searches that gives
32 x 130 = 4,160 candidates in 32 x 132 + 12 = 4,236 cycles, or 982 per
1,000 cycles. Every write costs a read cycle, and the workload has none in
the measured interval. The bench requires at least 950 (FIGURE
candidates_per_kcycle), which leaves 3% for the first command, the last
result beats and bubbles between searches. The figure counts from the edge
that accepts the first command to the last result beat.

6. Clocks, resets and modes
===========================

clk drives the core, the SRAM clock pins included. ring_clk drives only the
ring node. The core tree has one trunk that enters at the bottom edge and is
balanced at the inner corner of the L, where the V registers sit. Clock gates
are integrated clock gates behind a wrapper, with their test enable on
scan_en.

Each reset is synchronized in its own domain by two stages and reaches the
logic synchronously, because ASAP7 scan flip-flops have no asynchronous reset.
What a reset of one domain alone does is given in the Citrine-IBC interface
specification, section 7.

The following table gives the modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - ring_clk
     - scan_en
   * - func
     - 1.0 ns
     - 10 ns
     - held at 0
   * - shift
     - 10 ns
     - 10 ns
     - timed as an input (4 ns)

Uncertainty is 30 ps for setup and 8 ps for hold in both modes, with 5% OCV.
Timing the scan enable in shift mode also checks the change between shift and
capture.

The layout flow reads one set of constraints, the functional one with
scan_en left free, so that the scan enable tree is built and repaired for
hold. There its paths into clk registers have ten cycles for setup, the
shift period, and their hold check stays at the launch edge. The multicycle
is safe because scan_en is held at 0 in the functional mode and is timed in
the shift mode at its own period, where sign-off reads no such exception,
and the scan shift simulation of the routed netlist shifts every chain with
it (run r11).

Every register is a scan flop on one of eight chains, seven of equal length
on clk and one on ring_clk. The chains are stitched by position after the
first placement and ordered again by clock leaf once the tree is built, so
that a shift link, which has no logic, seldom joins two leaves and needs no
hold buffer (run r08).

7. Crossings
============

The ring node's committed bank crosses to clk as a held word qualified by a
synchronized request toggle, and the core acknowledges each copy back to the
ring in the same way. Status crosses the other way as a held snapshot under
the same handshake. The resets cross through their own synchronizers. Each
crossing has a set_max_delay with -ignore_clock_latency of one clk
period and its own entry in the sign-off configuration. No scan chain ends on
the first stage of a synchronizer.

8. Floorplan
============

8.1 Outline
-----------

The outline is an L: a rectangle of width 1.6 H and height H whose upper-right
quarter belongs to the reconstruction block. The L has an area of
0.75 x 1.6 H\ :sup:`2` = 1.2 H\ :sup:`2`.

The following table derives the first outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Basis
   * - standard cells
     - 7,300 um\ :sup:`2`
     - estimate after scan, taps and repair
   * - row area at 52%
     - 14,040 um\ :sup:`2`
     - 7,300 / 0.52
   * - SRAM
     - 5,618 um\ :sup:`2`
     - 8 x 16.72 x 42.0 um
   * - halos and channels without rows
     - 2,000 um\ :sup:`2`
     - 2 um halos, channel ends
   * - L area
     - 21,660 um\ :sup:`2`
     - sum
   * - H
     - 134.3 um
     - sqrt(21,660 / 1.2)
   * - bounding rectangle
     - 215 x 134 um
     - 1.6 H by H
   * - notch
     - 107.5 x 67.2 um
     - upper-right quarter

Utilization is the routed standard-cell area (scan flip-flops, clock tree,
repair and hold buffers and taps, without fill or decap) over the free rows.
The rows cover the L less the macros, their halos and the 1.08 um core
margin along every edge, in which no cell can stand. Counted over the L less
the macros and halos alone, the same cells would read about 1.4 points
lower. The outline is set from the first routed netlist at
RTL freeze and does not grow after that.

The first routed netlist (runs r03 and r05) held 6,390 um\ :sup:`2` of
standard cells and taps, less than the estimate. The following table derives
the outline that was fixed from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Basis
   * - routed standard cells and taps
     - 6,390 um\ :sup:`2`
     - run r05
   * - free row area at 52%
     - 12,290 um\ :sup:`2`
     - 6,390 / 0.52
   * - bounding rectangle
     - 205.632 x 128.52 um
     - 1.6 H by H, H a multiple of the 0.54 um row
   * - L area
     - 19,821 um\ :sup:`2`
     - 0.75 x 205.632 x 128.52
   * - notch
     - 102.8 x 64.3 um
     - upper-right quarter
   * - free row area
     - 12,416 um\ :sup:`2`
     - rows as placed
   * - utilization
     - 51.5%
     - run r05

The channels then measure 16.9 um with 12.9 um rows, below the 14 um that the
stock tap step needs, so the tap script adds taps to every short row.

The outline above is the record of release 1.0. The re-ordering of the scan
chains by clock leaf (run r08) removed 2,048 instances, and the routed cells
and taps then filled 50.3% of the 12,416 um\ :sup:`2` of free rows. Release
1.1 takes the smallest L that brings the routed utilization back to between
51.5% and 52.5%. The height H is kept a multiple of 0.54 um, so that both
arms hold whole rows, and the width 1.6 H is then a multiple of 0.108 um, so
that both arms hold whole sites. The free row area of each candidate was
read from its floorplan after the banks and taps were placed, and the
utilization is predicted from the 6,163 um\ :sup:`2` of routed cells of
run r08 and the taps of the candidate. The following table gives the
candidates.

.. list-table::
   :header-rows: 1

   * - H (um)
     - Bounding rectangle (um)
     - L area (um\ :sup:`2`)
     - Free rows (um\ :sup:`2`)
     - Taps (um\ :sup:`2`)
     - Predicted utilization
   * - 128.52
     - 205.632 x 128.52
     - 19,821
     - 12,416
     - 78
     - 50.3% (release 1.0, run r08)
   * - 127.44
     - 203.904 x 127.44
     - 19,489
     - 12,070
     - 74
     - 51.7%
   * - 126.90
     - 203.04 x 126.9
     - 19,324
     - 11,909
     - 74
     - 52.4%
   * - 126.36
     - 202.176 x 126.36
     - 19,160
     - 11,768
     - 73
     - 53.0%

The outline of release 1.1 is 203.04 x 126.9 um, the smallest candidate
inside the band. Its bounding rectangle is 25,766 um\ :sup:`2`, and the
notch is 101.52 x 63.45 um with the inner corner at (101.52, 63.45). One step
of H moves the utilization by about 0.7 points, so two candidates lie in the
band. The chosen one has 0.1 point of headroom, about 12 um\ :sup:`2` of
cells, and a routed result above 52.5% falls back to H = 127.44 um.

The banks keep their size, orientation and order. An arm's core is
101.52 - 2 x 1.08 = 99.36 um wide, and the four banks take 66.88 um of it,
which leaves two channels of 16.24 um with 12.24 um rows (1.0: 16.89 um and
12.89 um). The inner strip between the banks' halos and the inner core edge
is 18.4 um in the upper arm and 17.3 um in the right arm (1.0: 19.2 and
18.1 um). The read bus of the farthest bank (bank 0 in the upper arm, bank 7
in the right arm) runs 104 um from rd_out[0] to the inner corner and 122 um
from rd_out[63], which stands 18.2 um further along the pin edge, against 106
and 124 um in release 1.0.

Release 1.4 removes the hold muxes of 2,500 flops (section 13.4), and its
first routed layout on the outline of release 1.1 (trial t18) filled 50.8%
of the 11,908.5 um\ :sup:`2` of free rows, 6,049 um\ :sup:`2` of routed
cells and taps, below the band. Release 1.4 therefore takes the smallest L
again by the same method, with the free rows read from a placed floorplan
of each candidate (trial t19). The following table gives the candidates.

.. list-table::
   :header-rows: 1

   * - H (um)
     - Bounding rectangle (um)
     - Free rows (um\ :sup:`2`)
     - Predicted utilization
   * - 126.90
     - 203.04 x 126.9
     - 11,908.5
     - 50.8% (trial t18, routed)
   * - 126.36
     - 202.176 x 126.36
     - 11,767.7
     - 51.4%
   * - 125.82
     - 201.312 x 125.82
     - 11,587.0
     - 52.2%
   * - 125.28
     - 200.448 x 125.28
     - 11,427.4
     - 52.9%

The outline of release 1.4 is 201.312 x 125.82 um, the only candidate
inside the band, with the notch of 100.656 x 62.91 um and the inner corner
at (100.656, 62.91). The fast grade keeps the same outline, and its routed
cells, about 1% more, stay inside its band of 51.5% to 56%. The banks keep
their size, orientation and order, and their positions follow the outline by
the rules of section 8.2.

8.2 Banks and logic
-------------------

The banks are placed from the data flow. Four stand along the top edge of the
upper arm and four along the bottom edge of the right arm, flush with the core
edge. They stand in face-to-face pairs whose pin edges share a channel, and
the two pairs of an arm stand back to back. Each bank is oriented so that its
rd_out pins, at the low end of its pin edge, face the logic band: R0 or MY in
the upper arm, MX or R180 in the right arm.

A channel takes rows of 14 um so that the stock tap rule holds, which with
2 um halos makes it 18 um wide. One arm then needs
4 x 16.72 + 2 x 18 = 102.9 um of its 107.5 um. The banks are 42.0 um deep,
which leaves an inner strip of 67.2 - 42.0 - 2 = 23.2 um in each arm. The
channels hold the capture registers and the SRAM hold buffers, and an M9
strap runs over each.

The logic region is one band around the inner corner: the lower-left quadrant
and the inner strips of both arms. The crossbar, the validity logic and the V
registers sit at the inner corner, the lanes fill the lower-left quadrant, and
the ranker and ring node sit at the left edge. The V registers drive the bank
pins directly, so their wires to the far banks give most of the SRAMs' 50 ps
input hold. The write data is one shared 64-bit register.

8.3 Pins and notch
------------------

Reference-write and strobe pins are spread along both notch edges near the
inner corner, next to the write queue and the tracker. Original-load, command
and scan pins lie on the bottom edge of the lower-left quadrant. Results and
the ring are on the left edge, facing mode decision. The notch holds no row,
cell, pin, strap or wire. A polygon die is used if the router and sign-off
take it, and otherwise the notch is blocked on every layer.

The following table gives the pin spans of release 1.1, measured along each
edge. Pins stand on the outline edge, the notch edges included.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - notch, horizontal edge
     - M5
     - 43
     - 1.5 to 17.7 um right of the inner corner, 0.384 um apart
   * - notch, vertical edge
     - M4
     - 43
     - 1.5 to 17.7 um above the inner corner, 0.384 um apart
   * - bottom
     - M5
     - 183
     - x = 2 to 94 um, and clk at 4 um left of the inner corner
   * - left
     - M4
     - 102
     - y = 2 to 81 um, below the halo of the upper banks at 81.8 um

The floorplan closes the notch with an obstruction on every layer, and the
router keeps 0.072 um, the spacing of a wide neighbour, from it. On M4 and M5
that obstruction is cut back by this spacing beside and beyond each notch
pin, so that the notch pins stand on the notch edges (release 1.0 kept them
0.1 um back). The bottom span ends 8 um short of the inner corner, and the
left span 46 um below the top edge, both from the outline. At two tracks a pin, the bottom
and left pins take a fifth of their spans or less, and the notch pins a
quarter of theirs.

Release 1.4 keeps every pin on the same edge and in the same order as
release 1.1, and the pin plan ``flow/pins_release_1_4.tcl`` places them on
the new outline. The notch pins and clk follow the outline by the pin
script's own rules, so they keep their offsets from the inner corner. The
bottom and left groups, which the pin placer would order anew for another
netlist, keep the order of release 1.1, and each pin's place in its old span
is mapped linearly onto the new span (bottom 2 to 93 um, left 2 to 80 um)
and put on the nearest track, two tracks from its neighbour at least
(``scripts/pin_plan.py``). Both grades place that plan, and ``make
check-pins`` compares each grade's pins with it and their edges and order
with release 1.1.

9. Power grid
=============

Standard-cell rails are on M1 and M2 (0.018 um wide, one supply every
0.54 um). Straps are on M8 (horizontal) and M9 (vertical) only, and via stacks
join them to the rails and to the SRAMs' M4 supply pins. Signals route on M1 to
M7. Static IR drop is at most 3% of the supply on each rail, with each SRAM
counted at 3 mW on top of its Liberty power (3.6 mW in the fast grade,
section 12). From release 1.3 the block keeps at most 1.5% on each rail in
both grades, so that the parent keeps at least half.

9.1 Grid of release 1.3
-----------------------

Both grades build the same grid (``flow/pdn.tcl``, ``flow/pdn_m8.tcl``).
The following table gives its layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M8
     - straps, each laid centred over a rail of its own net, on rails 15
       (VDD) and 36 (VSS) of every 40 rows, wherever the rail segment has a
       stack
     - 0.36
     - 10.8
   * - M9
     - straps over the whole core and the banks, block supply pins
     - 1.6
     - 10.8, VDD and VSS 5.4 apart, offset 4.86 from the core edge

Every rail has a via stack up to M9 at every M9 strap of its net, at most
four cuts wide at a cut pitch of 0.114 um, and each bank's M4 bars have the
same stacks. ``make check-grid`` (placed design, in CI) and
``make check-grid-final`` (routed design, in ``make signoff``) count them
with ``scripts/rail_feeds.py``: 4,044 crossings of a rail with an M9 strap
of its net, each with a stack. The grid of release 1.1 lacks 680 of them. An M8 strap is joined to its rail and to M9 by the rail's own
stacks, which it covers. It is 0.36 um wide, so its edges stand 0.07 um
from the M8 pads (0.04 um tall) of the stacks on the other net's rails
0.27 um away, which is more than the deck's spacing of 0.043 um. No M8
shape of one net therefore stands over a stack of the other. A strap runs
along one rail segment and ends with it, so M8 covers no bank. The
channel rails between banks carry straps where rows 15 and 36 fall in a
channel. The M9 straps and supply pins, their offset and every signal pin
are those of release 1.1, which ``make check-pins-final`` compares for
both grades (371 signal pins, 37 supply shapes,
``flow/supply_pins_release_1_1.txt``).

9.2 Cause of the drop in releases 1.1 and 1.2
---------------------------------------------

The drop is set by the rails and the stacks, because the sign-off analysis
feeds the block over the whole length of every M9 strap pin. The following
table gives the resistances of that analysis.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Per unit
   * - M1 rail, 0.018 um
     - 1.268 ohm/sq
     - 70.4 ohm/um
   * - M2 rail, 0.018 um
     - 0.832 ohm/sq
     - 46.2 ohm/um
   * - rail r, M1 and M2 in parallel
     -
     - 27.9 ohm/um
   * - M8 strap, 0.36 um
     - 0.401 ohm/sq
     - 1.11 ohm/um
   * - M9 strap, 1.6 um
     - 0.401 ohm/sq
     - 0.25 ohm/um
   * - cuts V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2 and 6.3 ohm
     - per cut
   * - rail stack M2 to M9, four cuts a level
     -
     - about 20 ohm

A stack carries the current of about one strap pitch of its rail, some
12 uA at the mean density of the fast grade (1.1 uA/um), which drops
0.25 mV in it. Between two stacks a pitch P apart a rail drops
i r P\ :sup:`2` / 8 under an even load, 0.46 mV for P = 10.8 um. The drop is
therefore set by single heavy loads, mostly clock buffers of 10 to 30 uA,
on rails that are fed from far away, because a load at distance a from one
stack and b from the other sees r a b / (a + b) of rail, and r a at a rail
end fed from one side only.

The worst points of the two released layouts follow that rule. The
following table gives them (sign-off IR reports of r11 and r14).

.. list-table::
   :header-rows: 1

   * - Layout
     - Rail
     - Worst point
     - Drop
     - Nearest stacks on the rail
   * - r11, release 1.1
     - VDD
     - clkbuf_leaf_49_clk, x = 37.75, y = 12.69 um
     - 2.09%
     - 22.14 and 54.54 um, the two between blocked by an M8 piece of the
       grid of release 1.1 (226 ohm of rail)
   * - r11, release 1.1
     - VSS
     - clkbuf_leaf_69_clk, x = 72.41, y = 47.52 um
     - 1.51%
     - 59.94 and 92.34 um, likewise
   * - r14, release 1.2
     - VDD
     - clkbuf_leaf_94_clk, x = 122.04, y = 2.43 um
     - 1.30%
     - 130.14 um only, on a rail of the 12.2 um channel between banks 4
       and 5 (8.1 um of rail fed from one side, 226 ohm)
   * - r14, release 1.2
     - VSS
     - clkbuf_4_11_0_clk, x = 133.00, y = 3.78 um
     - 1.17%
     - 124.74 um only, in the same channel (8.3 um, 230 ohm)

In release 1.1 each 1.6 um M8 piece covered six rails of both nets and
blocked their stacks wherever it crossed an M9 strap, so the rails beneath
were fed only every 32.4 um (finding DR-28). The fast grade of release 1.2
built no M8 straps, so every rail was fed at every strap of its net, and
the worst points moved to the channels between banks, whose rails meet
one M9 strap of each net.

9.3 Plan and expected drop
--------------------------

The grid of release 1.3 keeps the stack of every rail at every M9 strap of
its net, as in release 1.2, and adds M8 straps that cannot block one. With
the supply fed over every M9 strap, an M8 strap between two M9 straps of
its net joins two points of equal voltage and carries almost no current,
so the drop is expected to equal that of a grid without M8: about 1.3% and
1.2% in the fast grade and less in the 1.0 GHz grade, whose logic draws
0.83 times the current. The M8 straps are therefore not sized by the
sign-off figures, which feed every strap. They take the pitch of the M9
straps across the rows (40 rows, 10.8 um), one strap of each net in every
pitch, so that the M8 and M9 straps of each net form a mesh of 10.8 um, in
which an M8 strap (1.11 ohm/um) joins the M9 straps of its net along its
row. Whether they lower the drop under an
uneven feed from the parent is not measured. The bump trial of
``runs/r06_power_grid.rst`` (section 5) read the M8 pieces of release 1.1
worse on VDD than M9 alone, because those pieces blocked stacks. The
channel rails stay fed from one stack of each net, because the channels
are 12.2 um wide and the M9 straps keep the pitch and offset of release
1.1. A rail there can be fed from one side over up to about 10.8 um
(300 ohm), against 226 ohm at the r14 hot spot, so a clock buffer placed
at the far end of such a rail could read about 1.6% in the fast grade.
The margin of about 0.2% therefore rests on the placement. Each attempt
is judged with the IR check of the sign-off command. That check does not
run on a placed or globally routed design (it reports that extraction
found no routed net), so attempts are judged on routed trial layouts,
which take about 6 minutes each.

The straps use M8 only along rails of their own net. A wider strap covers
rails of both nets, and then blocks the stacks of the other net, the cause
of DR-28. The strap width is therefore bounded by the other net's stack
pads, 0.27 um from the rail centre, less the pad half height (0.02 um) and
the deck's spacing, which leaves at most 0.41 um. A strap over a bank row
would have to clear the banks' own stacks at every M4 bar of the other net
(0.384 um apart), so no M8 strap crosses a bank.

10. Restricted cell list
========================

The restricted library views are built by script from the installed kit at
build time and only remove cells, so the kit's decks still apply. The
following table gives the rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells
   * - banned
     - every cell below half drive strength (xp33, xp25 and smaller)
   * - banned
     - every AOI or OAI gate with more than four inputs
   * - banned
     - every SLVT flip-flop, scan flip-flop and clock gate
   * - limited
     - SLVT combinational cells, at most 35% of instances
   * - kept
     - physical-only cells (taps, fill, decap)
   * - free
     - LVT cells

A script audits the routed netlist, clock tree and hold buffers included,
against both rules.

11. Verification
================

11.1 Models
-----------

The reference-memory protocol is model-checked in Murphi with two models,
run by make model.

The message model (models/refmem_protocol.m) has four regions of two 8x8
blocks each and two rows a block (rows 0 to 6 as one, and row 7), so that the
picture width can cut region 1 or 3 in half. The encoder opens the regions of
a CTU in any order and may skip regions outside the picture. It starts CTU
rows and chooses widths of 3 or 4 blocks and heights of 1 or 2. The model has
the two-entry write queue, the command link, one held command (standing for
the waiting and the running one), and one core reset, during which strobes
are ignored and queued writes are lost. A strobe without a new CTU into a
current region, and a write into a region of the previous CTU, are errors.
Reads are judged as invariants on every state with an empty write queue,
because a read waits while a write is queued. It checks 4,462,147 states in
about 30 s.

The cycle model (models/refmem_pipeline.m) has stages G, V and M with the
write queue, the strobe and tracker registers, the release of original
buffers at X2 and the stage-1 drain. It has two regions of two blocks, and
one row-7 write stands for the eight writes of a block. A 16x16 candidate is
folded onto the two blocks of one region. It checks 483,604 states in about
100 s, most of it in the liveness check.

The following table gives the properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Cycle model
   * - owners follow the encoder's CTUs
     - invariant
     - invariant
   * - a valid read returns samples of its own CTU, never retired or unwritten
     - invariant
     - checked at M
   * - a coded block holds the current CTU's samples
     - invariant
     - checked at M
   * - no read of a retired region later than 4 cycles after its strobe
     - not timed
     - checked at M
   * - write order (blocks and rows stored in order)
     - by the queue
     - checked at M
   * - freedom from deadlock
     - deadlock check
     - deadlock check, and every search ends (liveness)

The models leave out the following, to finish in under five minutes: the
picture width below 3 blocks, more than one core reset, the ring, result
buffers and predictors. In the cycle model the encoder opens region 0 first
in every CTU, a command transfers only while no search runs, originals follow
their command, and stage 1 drains in 3 edges instead of 10.

11.2 Findings
-------------

The models hold only if every command of a CTU has transferred before the
strobe that starts the next CTU, which the interface must state. Without that
rule, a command held by cmd_ready across the strobe is accepted with age 0 and
reads its own CTU as the previous one.

In the cycle model the write queue never holds more than one write, because
stage V takes a queued write on every edge. ref_wr_ready is therefore low only
in reset, and a write can never be held across a strobe outside reset.

Ages count on the edge on which a new CTU takes effect, for commands accepted
on earlier edges. A command accepted on that same edge starts at age 0, and
one accepted on the edge that samples the strobe is aged on the next edge.

The condition that a row-7 write sets its bit only in region k never decides
anything while the encoder writes its open region, because the cancel rule
already covers every write accepted before the strobe. It is kept, and it
protects the map from a write into another region.

The following table gives the faults that the models find. Each is kept as a
patch in tests/cases/ and is run by make model-faults, which fails if a fault
goes unfound. The sign-off command plants the same patches (runs/faults.rst).

.. list-table::
   :header-rows: 1

   * - Fault
     - Found as
   * - validity without the picture width
     - unwritten block read as valid (message model)
   * - new CTU inferred from a strobe into a current region
     - owners out of step after a CTU of fewer regions (message model)
   * - command aged only from its start
     - previous CTU read as its own (message model)
   * - no cancel of queued row-7 writes
     - coded bit set by an older CTU's write (both models)
   * - command held across the new-CTU strobe
     - previous CTU read as its own (message model)

11.3 Testbench
--------------

The testbench is self-checking against a reference model, written from the
specification. The following table gives its runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - test=workload
     - full reference, at least 32 back-to-back 8x8 searches with two
       predictors and a 16x8 window, no writes in the measured interval;
       prints FIGURE candidates_per_kcycle (at least 950) and gives the
       activity for power
   * - test=coding
     - blocks in the coding region with a partly coded window; prints FIGURE
       coding_candidates_per_kcycle
   * - test=search16
     - 16x16 searches back to back with slow original loads
   * - test=strobes
     - region orders 0-1-2-3 and 0-2-1-3, a CTU of two regions, a row-7 write
       with a strobe in the same cycle, and a row-7 write accepted before a
       strobe that reopens its region
   * - test=newctu
     - the new-CTU strobe during a search, and waiting commands that age
       across one and two new CTUs
   * - test=limits
     - predictors at and one past each range limit, picture width and height
       fields
   * - test=commit
     - window and lambda commits during searches, each search checked against
       one committed set
   * - test=core_reset
     - core reset alone in mid-traffic and in mid-transfer, a 3-cycle reset, a
       mid-CTU reset followed by new-CTU strobes, accesses in the first
       allowed cycle
   * - test=ring_reset
     - ring reset alone in mid-traffic, beats in the first allowed cycle
   * - test=backpressure
     - result ready held low for long stretches
   * - test=malformed
     - malformed writes and commands, status read over the ring
   * - test=random
     - random writes during searches, checked against the bounded outcome

Scan shift through every chain, a four-state simulation in which no control
output is unknown after reset, and the floorplan and scan checks are the
project's own scripts. Every other check is run by the sign-off command.

11.4 Equivalence
----------------

The routed netlist of each grade is proven equal to the RTL by
``make equiv-final``, a step of ``make signoff``. A proof passes only when
the checker ends with exit 0, its pass line says that the certificate of
the job's mode was accepted, and the pass line names no assumption beyond
those of the job. An undecided or timed-out proof fails the step. The
following table gives the three proofs.

.. list-table::
   :header-rows: 1

   * - Proof
     - Golden
     - Claim
     - Compare points
   * - A, RTL to routed netlist
     - the RTL, as the synthesis tool's reference writer gives it
     - from release 1.4, every run of the netlist from both resets held
       together acts as one of the RTL, registers free (merged or dropped
       registers allowed); in release 1.3 from every power-up state
     - 982 in release 1.4 (787 in 1.3): the outputs, 600 bank pins and
       register inputs; the other registers are covered through the points
       that they reach
   * - B, RTL to synthesized netlist
     - as in A
     - every power-up state of the netlist acts as one of the RTL,
       registers free
     - 990 in release 1.4 (795 in 1.3, the 8 scan_out bits as well)
   * - C, synthesized to routed netlist
     - the synthesized netlist of the same grade
     - register by register, each routed flop the same as its synthesized
       partner or its complement from power-up on
     - 17,252 in release 1.4 (17,057 in 1.3, with 8,169 registers: 8,135
       flops and 34 clock gates); 99 clock gates in release 1.4

Proof A alone is a complete chain from the routed netlist to the RTL, and
B with C is a second one, which holds from every power-up state. On the
routed netlist of release 1.4 proof A from every power-up passed once in
42 s (run r21) and gave no answer after 570 s in another run on the same
netlist with the machine loaded ("no relation between the registers was
found"), so from release 1.4 it runs from both resets held together, where
it passes in about 70 s. From release 1.5 the proofs of the placed and
routed netlists from both resets also take the stages of synthesis as hints
for the search. Without them the proof of the placed netlist gave no answer
in CI on another host after about 1,190 s in both grades, and with them it
passed in about 20 s (runs t31, t32 and c34). The checker believes nothing
in the hints, so the claims and their assumptions are unchanged. No compare
point rests on simulation. The
assumptions that the pass lines name are the following.

- scan_en is held at 0 in the routed netlist, and scan_out is dropped,
  because the chains exist only there. The scan path is covered by the
  scan shift simulation.
- The eight banks are compared at their pins.
- Glitches on clocks and resets are not looked for (``control_rule: off``),
  since the block has two clocks. In C both designs have plain controls,
  so every clock and reset of a register is compared as a signal, and
  the crossings are left to the crossing check of the sign-off command.
- In A and B the golden powers up in whatever state serves. In C a routed
  flop may hold the complement of its partner, because the scan flops
  have QN alone.

The reference of A and B is written by the synthesis tool, so a misreading
of the RTL that synthesis and the reference share would pass both. The
gate simulation check of the sign-off command, which runs the testbench on
the synthesized and the routed netlist, covers that case as far as the
testbench reaches.

Two bad copies of the routed netlist must fail in the step. With cmd_ready
and org_ready crossed at their output buffers
(``tests/cases/equiv_swapped_ready.sed``), A must end with the verdict
different. With one cell of lane 0's SATD adder tree inverted (an XOR2
that feeds a full adder made an XNOR2, ``tests/cases/equiv_lane_adder.py``),
C must report register inputs that differ, every one of them a partial
sum of lane 0, and the changed cell among its suspects. For each such input
the checker gives the register values under which the two netlists part,
but it ends without a verdict of its own (no answer), because it claims a
difference only with a run from power-up that reaches a port, and a lane
sum reaches the result port only after a whole search. A gave no answer
on that netlist either, after 9 minutes, and after 20 minutes with both
resets named.

The proofs take under a minute each on a routed netlist, and the step
about three minutes with its cases. A proof of the placed netlist that
passes in 48 s with the budget of 1,800 s gave no answer after 675 s with a
budget of 900 s, so the checker's search depends on its budget, and the
step keeps 1,800 s. The step is not part of CI, which proves the placed
netlist against the RTL (``make equiv-place``).

The sign-off command's own equivalence check remains as it is. It leaves
116 of 25,422 compare points to random simulation, and that note stays in
its report.

``make equiv-rtl`` (a step of ``make ci`` and of ``make signoff``) proves the
RTL of the checkout equal to the frozen RTL of 9cf9b59, the RTL of releases
1.0 to 1.3, at every output. The golden is the reference writer's print of
the frozen RTL, taken from the history with git. The candidate is the RTL
of the checkout lowered by the synthesis tool to generic gates, after its
word-level rewriting but before any gate-level optimisation or mapping, with
the clock gates and banks kept as library cells. The claim is that of A
(mode replace, registers free), with 795 compare points in the golden, the
93 output bits among them. The assumptions that its pass line names are
scan_en held at 0 (with scan_en at 1 every gate is open, where the frozen
RTL's hold muxes still hold), the golden powering up in whatever state
serves, no look for glitches on clocks and resets, and the eight banks
compared at their pins. The proof does not let a clock gate stand for an
enable. The step fails unless every output is compared, no point stays open,
and the kept certificate passes a second check without search. It takes
under a minute. Its bad case (``tests/cases/equiv_rtl_late_enable.patch``)
gives the ring's lambda field gate its enable a ring_clk cycle late, and the
proof must find it different, which it does at ring_out_data within ten
frames.

12. Fast grade
==============

The fast grade is the RTL of release 1.1 (frozen at commit 9cf9b59), its
testbench and its outline, banks, pin sides and pin positions, laid out
again for a clk period of 833 ps (1.2 GHz). It is built with
``make ... GRADE=fast`` in ``build/fast`` and judged by
``signoff/citrine_ibc_fast.toml``; release 1.1 builds without the variable,
unchanged. It becomes release 1.2.

12.1 Targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Fast grade
   * - clk period, func mode, SS 0.63 V 100 C
     - 1,000 ps
     - 833 ps
   * - uncertainty (setup, hold), OCV, SRAM derate
     - 30 ps, 8 ps, 5%, 10%
     - the same
   * - ref_* budget, in and out
     - 350 ps (35%)
     - 292 ps (35%)
   * - org_*, cmd_* budget
     - 450 ps (45%)
     - 375 ps (45%)
   * - res_* budget
     - 550 ps (55%)
     - 459 ps (55%)
   * - other functional ports
     - 450 ps in, 550 ps out
     - 45% in, 55% out of the delay's clock
   * - ring ports; ring_clk; shift
     - 4 ns; 10 ns; 10 ns
     - the same
   * - SRAM power counted for the drop
     - 3.0 mW each
     - 3.6 mW each
   * - static drop per rail
     - at most 3%, and 1.5% from release 1.3 (section 9)
     - at most 3%, and 1.5% from release 1.3 (section 9)
   * - die area goal
     - at most 26,428 um\ :sup:`2`
     - at most 25,766 um\ :sup:`2` (the outline of release 1.1)
   * - routed utilization of the 11,909 um\ :sup:`2` of free rows
     - 51.5% to 52.5%
     - 51.5% to 56%

Every other target holds as in release 1.1: no banned instance, SLVT at most
35% of routed instances, signals on M1 to M7 and the grid on M8 and M9,
clock slew at most 60 ps at TT, port register skew at most 50 ps, hold in
both modes at SS, TT and FF, at least 950 candidates per 1,000 cycles, DRC
and LVS clean, coverage and mutants. The hold margin of repair stays 10 ps.
The sign-off command holds port register skew to 5% of the period on this
kit, 41.7 ps at 833 ps, which is tighter than the 50 ps of the requirements.
The grade's design description gives clk its period, and the testbench's
workload run, whose activity gives the power and whose count gives the
throughput figure, runs at 833 ps (``scripts/grade_design.py``).

Each budget is the share of the period rounded up to a whole ps, so that no
budget lies below its share: 55% of 833 ps is 458.15 ps, and the grade
gives 459 ps. In the functional mode scan_in[7] and scan_out[7] are timed
from ring_clk, so their shares of 45% and 55% give 4.5 and 5.5 ns; both
paths are held by scan_en at 0 there. The constraint files are those of
release 1.1: they read the period from CLK_PERIOD_PS, which
``flow/grade_fast.mk`` sets for synthesis and the flow, and the grade's
sign-off configuration passes to each mode. Without it they give the
figures of release 1.1, and a clean build reproduces the routed DEF of run
r11 byte for byte.

12.2 Paths at 833 ps on the layout of release 1.1
-------------------------------------------------

The following table gives the worst setup path of each class at SS when the
routed database of run r11 is timed at 833 ps with the grade's budgets, by
``make path-classes`` (``scripts/path_classes.tcl``, the flow's extraction,
one corner a session). Each endpoint counts once, under its worst path,
except for the read bus, whose worst path from the capture registers to the
crossbar is timed on its own, because control paths are the worst at most
of its endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack
     - Ends missing
     - Worst path
     - Needs
   * - lane adder trees
     - -136.0 ps
     - 554 of 4,582
     - col_coef to partial, lane 3
     - 17% of a 790 ps path
   * - lane to pair compare
     - -119.4 ps
     - 27 of 242
     - satd to u_pair.cand_cost
     - 15%
   * - cost adder
     - -99.0 ps
     - 13 of 206
     - length_sum to rate
     - 13%
   * - validity decision into the bank enables
     - -94.1 ps
     - 14 of 274
     - search token through refmem_validity to bank_ce
     - 12%
   * - validity decision into the token
     - +20.1 ps
     - 0 of 68
     - search token to v_token.ok
     - none
   * - ranker
     - -92.1 ps
     - 419 of 1,517
     - ins_slot to slot_cost
     - 12%
   * - result register
     - -62.9 ps
     - 26 of 87
     - head to res_cost
     - 8%
   * - res_ready into the result register
     - -28.6 ps
     - 12 of 35
     - res_ready to res_vy (459 ps budget)
     - 8% of the 374 ps left
   * - outputs
     - -24.0 ps
     - 1 of 55
     - reset synchronizer to res_valid
     - 7% of the 374 ps left
   * - read bus, capture registers to the crossbar's first stage
     - +179.2 ps
     - 0
     - capture word of bank 6 to x1_rows
     - none
   * - crossbar, first to second stage
     - -34.8 ps
     - 8 of 2,226
     - x1_shift to x2_window
     - 5%
   * - search sequencer
     - -35.8 ps
     - 12 of 4,394
     - walk_count to walk_xr
     - 5%
   * - other inputs
     - +56.5 ps
     - 0
     - cmd_data to err_command
     - none
   * - SRAM inputs
     - +351.7 ps
     - 0
     - bank_wdata to wd_in
     - none
   * - SRAM outputs
     - +444.5 ps
     - 0
     - rd_out to capture word
     - none

About 1,100 endpoints miss, by -43.6 ns in all. The SRAM paths keep more
than 350 ps. Every miss lies in logic that synthesis and repair sized for
1,000 ps: the largest, the lane adder trees, needs about a sixth of its
delay, which the kit's faster threshold gives on a path of plain gates
(SLVT cells are some 20% faster than RVT at SS).

12.3 Method
-----------

The RTL does not change. A path that only an RTL change could close is
recorded with its class and figures and stays open.

- Synthesis: the period of the grade and its budgets reach synthesis
  through the same constraint file, and synthesis runs at high effort
  (``tools/README.rst``), which also builds at the default effort and keeps
  the better netlist. Adders and comparators are thus mapped for 833 ps.
- Threshold voltages: registers, scan flops and clock buffers stay LVT
  (the restricted list bars SLVT sequential cells, and LVT is the flow's
  first threshold). Combinational cells are drawn from LVT, RVT and SLVT by
  synthesis and by the threshold swaps of setup repair. The budget is 35%
  of instances. In run r11 the combinational cells of the four lanes
  numbered 8,458 of 40,951 instances (21%), and those of the ranker, the
  pair compare and the cost adder 6,354 more (16%), so the lanes with the
  worst paths could be SLVT throughout and stay inside the budget, but not
  the whole rate unit. The audit script reports the share of every run.
- Useful skew: none at first. The tree is balanced as in release 1.1, and
  repair works on the data paths. Skew is the third attempt if the first
  two leave misses: the capture clocks of the lane partial and satd
  registers would be delayed by buffers on their leaf nets, where the next
  stage has slack.
- Placement: density and timing-driven placement as in release 1.1. Faster
  and larger cells may add one to three points of utilization; the
  grade's band reaches 56%.
- Pins: the pin placer of release 1.1 spreads the bottom and left pins by
  the netlist, and put 253 of the 371 signal pins elsewhere for the grade's
  netlist (run r13). The grade places every signal pin where release 1.1
  has it, from ``flow/pins_release_1_1.tcl``, which
  ``scripts/pin_positions.py`` writes from the routed DEF of run r11, and
  ``make check-pins`` and ``check-pins-final`` compare the placed and the
  routed pins with that file.
- Grid: in release 1.2 no M8 straps, and the M9 straps of release 1.1
  (section 12.4). From release 1.3 both grades build the grid of
  section 9.1.
- Hold: the repair margin stays 10 ps. Repair works at global route, and
  detailed routing took up to 10 ps of that margin from input port paths
  (org_data[24] at +0.3 ps at FF in sign-off on a trial layout). The grade
  therefore repairs hold once more on the extracted detailed routes, to the
  same margin and without breaking setup, and routes the touched nets again
  (``flow/post_route.tcl``): 68 cells and +12.4 ps at FF in run r14.
- Scan enable: the flow's multicycle on scan_en (section 6) counts clk
  cycles, and at 833 ps the two clocks share no edge within reach of the
  timer, so the flow cuts the setup checks of scan_en between the two
  clocks and keeps their hold checks, which the timer takes at the common
  edge at time zero as shift does (``constraints/func.sdc``, last block).
  Sign-off reads neither block.

Fall-back: if three different attempts (the threshold plan, the synthesis
plan and the skew plan) leave a miss with every other target holding, the
grade is released at the highest of 1.15, 1.1 and 1.05 GHz that passes
sign-off, with the budgets at the same shares and the SRAM power scaled to
that clock, and 1.2 GHz stays in ``signoff/pending`` with its best figure
and the class that limits it. The periods are taken in whole ps and rounded
down, so that the clock is at least the named one: 869, 909 and 952 ps,
with 3.45, 3.30 and 3.15 mW a bank.

In the synthesis session the crossing bounds of the constraints match no
cell, since they name flat cells there. At 1,000 ps the crossings are then
timed between edges one clk period apart, the bound itself. At 833 ps the
edges do not align, and one crossing through one inverter became the worst
path of synthesis (113 ps short). For a grade the synthesis script gives
the bounds again by hierarchical name (``tools/README.rst``).

12.4 Power, drop and grid
-------------------------

Run r11 drew 63.69 mW at TT on the workload: 17.01 mW in the logic (3.21 mW
clock, 4.33 combinational, 9.47 sequential) and 46.68 mW in the banks, of
which 24.0 mW is the 3 mW per bank added by the requirements and 22.68 mW
their Liberty power. At 1.2 GHz the switching parts scale with the clock:
about 20.4 mW in the logic, a few percent more for larger cells and SLVT
leakage, 27.2 mW of Liberty bank power and 28.8 mW added (3.6 mW a bank),
some 77 mW in all, a fifth more. The grade's trial layouts drew 75.6 to
76.0 mW.

The worst drop points of r11 were clock leaf buffers: clkbuf_leaf_49_clk on
VDD (2.09%, at x = 37.75, y = 12.69 um) and clkbuf_leaf_69_clk on VSS
(1.51%, at 72.41, 47.52 um). Neither lies half a strap pitch from its
stacks, as the record of r11 read it. Each M8 strap is cut only at every
third M9 pair, and a rail beneath an M8 piece has no stack to M9 there, so
both rails are fed from stacks 32.4 um apart: at x = 22.14 and 54.54 um for
the VDD rail at y = 12.69 um, and at 59.94 and 92.34 um for the VSS rail at
y = 47.52 um (routed DEF of r11). A load at distance a from one stack and b
from the other sees r a b / L of rail resistance, with about 28 ohm/um for
the M1 and M2 rails in parallel (section 9): 226 ohm at the VDD point of
r11, against 74 ohm with a stack at every VDD strap. The drop therefore
follows where the leaf buffers land on such spans rather than the total
power. The first layouts of the grade, on the grid of release 1.1, read
1.71% and 2.22%, and 1.86% and 1.65%, on VDD and VSS, both worst points again
on 32.4 um spans.

In release 1.2 the grade therefore built no M8 straps (a setting of its
grid script then), so that every rail reached M9 at every strap of its
net, 10.8 um apart, and M8 kept only the landing pads of the via stacks.
Release 1.3 adds M8 straps that block no stack (section 9.1). The M9
straps keep their pitch of 10.8 um and their offset
of section 9 (4.86 um), so the abstract's supply pins, which the parent
lands on, stay where they are in release 1.1. The following table gives the
grids tried on the grade, each with the drop of the sign-off command at
75.8 to 76.0 mW. A cut at every second pair was tried as well, but each
piece then touched only one strap of its net, and the grid builder dropped
every piece, so that trial had no M8 straps either.

.. list-table::
   :header-rows: 1

   * - Grid
     - Longest stack span
     - VDD drop
     - VSS drop
     - Global route overflow
   * - M8 pieces cut at every third M9 pair (release 1.1), trial t8
     - 32.4 um
     - 1.86%
     - 1.65%
     - 2
   * - no M8 straps, trial t9 (netlist before the crossing bounds of
       section 12.3)
     - 10.8 um
     - 1.29%
     - 1.12%
     - 2
   * - no M8 straps, trial t10 (the grade's netlist)
     - 10.8 um
     - 1.25%
     - 1.04%
     - 1

Without the M8 pieces the worst points move to the rows beside the banks
and the inner corner, where release 1.1 has no M8 either. With every strap
fed, as the integration notes require, M8 straps carry almost no current,
and the bump trial of ``runs/r06_power_grid.rst`` (section 5) read the M8
pieces of release 1.1 no better than M9 alone.

The requirements give the 3% to the chip as a whole, so the share that the
block leaves to the parent is stated for each grade in the integration
notes (section 7.3). The grade draws about 1.19 times the current of
release 1.1, so a parent grid that used its whole share of release 1.1 would
drop that much more with the grade in the same slot. The grade's signed-off
layout (run r14) drops 1.30% on VDD and 1.17% on VSS at 75.82 mW, which
leaves the parent 1.70% on VDD (0.91% in release 1.1) and 1.83% on VSS
(1.49% in release 1.1).

13. Clock gating
================

The RTL gates the clock of every register group of 8 bits or more that
has an enable, with 99 clock gates behind ``citrine_clock_gate`` from
release 1.4 (34 in releases 1.0 to 1.3: the lane stages, the capture words,
the original buffer, part of the ranker and the ring). The groups that stay
on a recirculating hold mux are listed in section 13.4. This section
measures the coverage from the routed netlist of each grade, gives the
release 1.3 figures that led to the change, and the plan of release 1.4.

13.1 Method
-----------

``make gating-report``, a step of ``make signoff``, runs
``scripts/gating.py`` and ``scripts/gating_power.tcl`` on the routed
netlist. Every flop is traced from its clock pin through buffers and
inverters. A flop behind a clock gate is gated. Otherwise the cone of its D
pin is evaluated with scan_en at 0, and a flop whose next state equals its
output for some value of one enable net is a hold flop, grouped by that
enable. The rest are loaded every cycle. A flop whose clock meets any other
cell stays unclassified and fails the step, which a netlist with one flop
clocked from a data net (``tests/cases/gating_data_clock.py``) is seen to
do. The workload run of the testbench on the routed netlist, at the grade's
clk period, gives the activity of every net and the duty of every enable.
Power is the timer's at TT on the extracted routes, with the banks at their
Liberty power and the requirements' allowance, split by unit into clock
network, register and logic. A hold group is worth gating where
(1 - duty) x clock pin power + hold mux power exceeds the cost of a gate
(the mean internal and leakage power of the block's gates, 0.6 uW at
1.0 GHz and 0.8 uW in the fast grade). That mean is taken over the clk
gates. A ring_clk gate costs 0.038 uW (the bank and transfer gates in run
r18), so each of the ring's six 8-bit working groups saves about 0.15 uW
at 1.0 GHz and breaks even in the fast grade, whose ring runs no faster.

13.2 Coverage
-------------

The two grades have the same 8,135 registers. In the 1.0 GHz grade of
release 1.4, 7,163 of them (88.1%) are behind a clock gate, 156 (1.9%) hold
through a mux and 816 (10.0%) are loaded every cycle (gating report of run
r23), and 7,163, 155 and 817 in the fast grade (run r24). The only hold group of 8 bits or more is pass_bx and pass_by,
which section 13.4 lists. The logic draws 15.68 mW at TT on the workload in
the 1.0 GHz grade against 16.83 mW in release 1.3: the clock network rises
from 3.00 to 3.60 mW with the gates and their branches, the registers fall
from 9.39 to 7.71 mW and the other logic from 4.45 to 4.37 mW. The saving of
1.15 mW is about 70% of the 1.60 mW that section 13.3 estimated, which
counted the clock pins and hold muxes alone. In the fast grade the logic
draws 18.49 mW against 20.14 mW (4.24 mW clock network, 8.82 mW registers,
5.43 mW other logic), a saving of 1.65 mW against the estimate of 1.86 mW.

The following table gives the classes of release 1.3 in the 1.0 GHz grade
(gating report of run r17). The fast
grade's netlist (run r18) gives 4,670, 2,648 and 817, since one hold flop
became one loaded every cycle in its synthesis at high effort.

.. list-table::
   :header-rows: 1

   * - Class
     - Flops
     - Share
     - Where
   * - gated
     - 4,670
     - 57.4%
     - the four lanes (573 each), ranker (608), original buffer (1,024),
       capture words (8 x 64), cost stage (103), ring (131)
   * - hold through a mux
     - 2,649
     - 32.6%
     - crossbar (1,110), sequencer (271), clip (217), issue stages (191
       and 177), ranker (133), pair stage (118), others
   * - loaded every cycle
     - 816
     - 10.0%
     - clip (255), rate control (169), plan (155), write port (91),
       original buffer (65), others

Clock gating therefore does not hold throughout: a third of the flops hold
their value through a mux, and their clock pins toggle every cycle.

13.3 Power by unit and groups worth gating
------------------------------------------

In the 1.0 GHz grade the logic draws 16.83 mW at TT on the workload: 3.00 mW
in the clock network, 9.39 mW in the registers and 4.45 mW in the other
logic. The crossbar takes the most (3.73 mW, 2.11 mW of it in its
registers), then the four lanes (1.60 to 1.70 mW each). The following table
gives the largest hold groups and what gating each would save in the 1.0 GHz
grade.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Enable duty
     - Saving (mW)
   * - crossbar row registers (x1_rows)
     - 512
     - 0.607
     - 0.303
   * - crossbar window (x2_window)
     - 512
     - 0.607
     - 0.250
   * - sequencer descriptor (srch_desc and the cur_* fields)
     - 167
     - 0.398
     - 0.103
   * - issue write data (bank_wdata and the store fields)
     - 73
     - 0.235
     - 0.059
   * - search issue entries (entry)
     - 57
     - 0.152
     - 0.049
   * - clip entries (entry_*), four groups
     - 46 each
     - 0.005 to 0.009
     - 0.046 each
   * - search issue tokens (g_token)
     - 62
     - 0.304
     - 0.045
   * - pair stage candidate (cand_*)
     - 75
     - 0.607
     - 0.041
   * - ranker insert (ins_*)
     - 41
     - 0.598
     - 0.040

In all, 42 groups of 8 bits or more, 2,466 flops, would save an estimated
1.60 mW, 9.5% of the logic power and 2.5% of the block's 63.5 mW. A group
whose enable is always on saves nothing (pass_bx and pass_by, duty 1.0).
A power release would gate the two crossbar groups first, which give a
third of the saving. In the fast grade the logic draws 20.14 mW, and 41
groups of 2,471 flops would save 1.86 mW (9.3%), 0.65 mW of it in the two
crossbar groups (``runs/r17_release_1_3.rst``, section 7). No RTL change is
made in release 1.3, and the groups are a listed finding for the next
release.

13.4 Gating plan of release 1.4
-------------------------------

Release 1.4 puts every hold group of 8 bits or more behind
``citrine_clock_gate`` and removes its hold mux. The function at every port
and in every cycle is that of the RTL of 9cf9b59, which ``make equiv-rtl``
proves (section 11.4). The gates follow five rules.

- Enable. A gate's enable is the condition under which release 1.3 loaded
  the group, in the same cycle, so that it stands at the gate in the cycle
  before the edge that loads the registers. The ICG latches it while clk is
  low, and the timer checks it against the rising edge at the gate's own CLK
  pin, which the tree delivers earlier than the flops behind it by the
  gated branch's insertion. At 833 ps and SS the budget from the launching
  register's edge to ENA is about 833 - 30 (uncertainty) - 115 (insertion
  below a 64-flop gate) - 60 (ICG setup) = 630 ps, against about 790 ps to a
  flop's D pin. Every enable on clk comes from registers. Where release 1.3
  took a term from an input port into the condition, the term moves into the
  data and leaves the enable (tracker rows and result beat below), so that
  the gate opens in a superset of the load cycles and the data term keeps
  the old value in the others. An enable that misses at the gate otherwise
  is computed a cycle earlier from registered state, or gets such a superset.
  The ring field gates on ring_clk decode the ring_in ports, as the bank gate
  of release 1.3 does, since 10 ns less the 4 ns input delay leaves about
  5.8 ns.
- Size. A new gate drives at most 64 flops, taken along one word of the
  group (a bank word, a window row, a field set), so that its flops lie
  together and the insertion below the gate stays near 115 ps at SS, which
  the enable budget above assumes. Skew does not set the limit: in run r17
  the 64-flop capture words and the 852-flop lane stage gate both had
  15.4 ps, but the insertion below a gate grew from 61 to 66 ps at 42 to 47
  flops and 93 to 112 ps at 64 to 149 to 164 ps at 745 to 852. A larger
  group gets several gates on one enable. The gates of release 1.3 keep
  their size, since their enables come from single registers.
- Placement. A gate is an ordinary cell and is placed by global placement
  between its enable register and its flops. ``make clock-report`` gives the
  insertion and skew of every gated branch, and ``make path-classes`` the
  enable slack of every gate (class gate_enable).
- Scan. Every gate takes scan_en as its test enable. In shift mode scan_en
  is 1 and every gate passes clk, so every flop shifts each cycle. In the
  capture cycle scan_en is 0 and each gate follows its functional enable,
  as the hold mux did. The scan shift simulation of the routed netlist
  (``make scan-shift-final``) shifts every chain through the gates.
- Reset. A register cleared by a synchronous reset behind a closed gate
  would keep its old value, so the reset is ORed into the enable of each
  gated register that has one. The cases are the tracker rows and owners
  and the result beat registers (core reset), and the ring's working
  registers (ring_rst). Every other
  gated register has no reset, as in release 1.3, and its flops hold an
  unknown value until their first load, which is also what the hold mux gave.

Release 1.4 adds 65 gates to the 34 of release 1.3. In the synthesized
netlist 7,163 flops are then gated, 155 hold through a mux and 817 are
loaded every cycle (``make gating-check``). The following table gives the
new gates by unit.

.. list-table::
   :header-rows: 1
   :widths: 30 24 10 36

   * - Registers (bits)
     - Enable (source)
     - Gates x flops
     - Notes
   * - crossbar x1_rows (512)
     - c_load (register)
     - 8 x 64
     - one gate per bank word
   * - crossbar x2_window (512)
     - x1_load (register)
     - 8 x 64
     - one gate per member and window row
   * - crossbar x1_token, x1_shift (52)
     - c_valid (register)
     - 1 x 52
     -
   * - crossbar x2_token (34)
     - x1_valid (register)
     - 1 x 34
     -
   * - reference unit m_token, m_offset, m_rotate (40)
     - v_valid (register)
     - 1 x 40
     -
   * - reference unit c_token, c_select, c_offset (45)
     - m_valid (register)
     - 1 x 45
     -
   * - issue bank_addr (64)
     - wr_pending or g_valid (registers, one gate)
     - 1 x 64
     - data picks the write address when wr_pending
   * - issue bank_wdata (64); store_region, store_block, store_cancel (9)
     - wr_pending (register)
     - 1 x 64, 1 x 9
     - one 73-bit group split by field
   * - issue v_token, v_offset, v_rotate (40)
     - g_valid and not wr_pending (registers)
     - 1 x 40
     -
   * - tracker coded map (64)
     - rst, adv or a store to the row (registers, about four levels)
     - 8 x 8
     - one gate per block row; release 1.3 also held a row on ref_adv
       (350 ps input), which now clears the row's data term instead
   * - tracker owner, k (10)
     - rst or adv (registers)
     - 1 x 10
     - reset in the enable
   * - command held fields (29) and predictor vectors (36)
     - capture (register, a copy of not held)
     - 1 x 29, 1 x 36
     - cmd_valid reaches only the D pin of capture
   * - sequencer descriptor srch_desc and cur_* (167)
     - state is idle (state register, one compare)
     - 1 x 55, 2 x 38, 1 x 36
     - context, two predictors, descriptor
   * - sequencer walk_final, walk_empty, walk_vy, walk_by (21)
     - row_pop (clip queue and walker registers, about ten levels)
     - 1 x 21
     -
   * - sequencer walk_vx, walk_xr, walk_count (28)
     - walk_emit or a row waiting with no walk (about four levels)
     - 1 x 28
     - equal to row_pop or walk_emit, without the count compare
   * - sequencer pass_vx, pass_vy (18)
     - surv_load (about five levels)
     - 1 x 18
     -
   * - clip walk_vy, walk_top, walk_left (24)
     - start or walk_issue (registers)
     - 1 x 24
     -
   * - clip entry_* of each entry (4 x 46)
     - store to the entry (row_pop and write_ptr)
     - 4 x 46
     -
   * - search issue entry of each slot (2 x 57)
     - store to the entry (push, count, g_ready)
     - 2 x 57
     - 64 bits in the RTL, 7 constant
   * - search issue g_token, group_last, group_release (63)
     - load (as the entries)
     - 1 x 63
     - half, last and org_release load apart and stay
   * - rate slot_desc of each slot (2 x 34)
     - srch_start to the slot (sequencer registers)
     - 2 x 34
     - slot_size16 in the ranker (1 bit) stays
   * - pair held_slot, held_gid, held_half, held_ok, held_sum (44)
     - a data token without its partner (stage 5 registers, an 8-bit compare)
     - 1 x 44
     -
   * - pair cand_cost (40); cand_vx, cand_vy, cand_pass, cand_slot (30)
     - a data token (stage 5 registers)
     - 1 x 40, 1 x 30
     - 70 bits at four lanes
   * - ranker hold_* (41)
     - hold free and a candidate beyond the inserts (registers)
     - 1 x 41
     -
   * - ranker ins_cost (20); ins_vx, ins_vy, ins_pass, ins_slot (21)
     - hold busy or a candidate to insert (registers)
     - 1 x 20, 1 x 21
     - split as at six lanes
   * - result res_tag, res_rank, res_empty, res_last, res_vx, res_vy,
       res_cost (51)
     - a beat ready at the head and not all loaded, or rst (result
       registers)
     - 1 x 51
     - reset in the enable; res_ready (input, 55% of the period outside)
       stays in the data term, which holds a beat that waits for it, since
       at 1.0 GHz it left the enable 46.4 ps at SS on a trial layout
   * - ring working registers, six fields (6 x 8, ring_clk)
     - a ring write to the field or ring_rst (ring_in ports, 4 ns budget)
     - 6 x 8
     - reset in the enable

The groups in the following table stay on a hold mux, for the reason given.
``make gating-check`` (synthesized netlist) and ``make gating-report``
(routed netlist) fail on a hold group of 8 bits or more that the table does
not list.

.. csv-table::
   :file: hold_groups.tsv
   :delim: tab
   :header-rows: 1
   :widths: 50 10 40

14. Rate reference ECO
======================

Release 1.5 changes the function by a functional ECO on the routed databases
of release 1.4. Command bit 64, reserved until release 1.4, selects
predictor 1 instead of predictor 0 as the reference of the rate term
(interface specification, sections 4.1 and 4.4). The design of release 1.4,
the RTL of a777531 with its layout scripts, stays frozen, so that make
rebuilds both routed databases unchanged. The change is carried in three
parts:

- ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-src`` applies to a
  copy of rtl/, tb/ and model/ in build/eco_src. The project's rtl/ and tb/
  are never edited, and tb/ stays equal to the locked testbench.
- ``flow/eco_rate_ref.tcl``, which ``make eco-layout`` runs on each grade's
  routed database of release 1.4 in a flow variant of its own (eco), before
  the flow's final report and GDS merge write the ECO's DEF, netlist, SPEF
  and GDS.
- ``signoff/citrine_ibc_eco.toml`` and ``signoff/citrine_ibc_fast_eco.toml``,
  with the locked limits of the grade, the patched copy and its bench, a
  [frozen] table whose start is the grade's routed database of release 1.4,
  and the ECO's own targets (section 14.6).

14.1 RTL change
---------------

The patch adds one register and one select, and nothing else moves.

- search_command samples ``held_rate_ref <= cmd_data[64]`` with the block
  fields, behind the block field gate (u_block_gate), and the reserved
  reduction becomes ``|cmd_data[95:65]``.
- search_sequencer loads the rate reference of the search descriptor
  (srch_desc.p0x and p0y, 18 bits) from predictor 1 when held_rate_ref is
  set and from predictor 0 otherwise. The held predictor fields are loaded
  from every command whatever its predictor count, and the ranker keeps one
  descriptor per slot for both stages of a 16x16 search, so the reference
  holds for every candidate of the search.
- citrine_search wires held_rate_ref from the command register to the
  sequencer.

held_rate_ref has no reset, like the other held fields. It follows
cmd_data[64] on every clk edge while no command is held, from the second
edge of a core reset on (the capture register has no reset and opens
u_block_gate once held is cleared), and freezes with the other fields on
the edge that accepts a command. A command accepted on the first edge with
cmd_ready high after a reset is therefore taken with its bit 64, and a
command held when rst_n is asserted is dropped with all of its fields.

The descriptor fields keep the names p0x and p0y, so that every register of
release 1.4 keeps its name in the patched synthesis and the proofs can pair
them.

14.2 Netlist change
-------------------

The script finds every object by query in the routed database and stops on
anything that differs from the plan, so that the same script serves both
grades. The following table gives the change.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Object
     - Cells
     - Connection
   * - held_rate_ref (u_search.u_command.held_rate_ref$_DFF_P_)
     - 1 scan flop, the cell of held_malformed (SDFHx1)
     - D from the port buffer of cmd_data[64], CLK on the clock leaf of
       held_malformed below u_block_gate, SE as held_malformed, SI from
       held_malformed's QN, QN to the select cells and to the next flop's SI
   * - select and deselect
     - INVx2 and BUFx2 (RVT)
     - both from the new flop's QN: select is the held bit, deselect its
       complement, each to 18 select inputs
   * - 2:1 select of each reference bit (eco_rate_ref_mux_0 to 17)
     - 18 AOI22x1 (RVT)
     - NOT ((select AND predictor 1 QN) OR (deselect AND predictor 0 QN)),
       straight into srch_desc[i]/D
   * - reserved reduction
     - 1 TIELOx1 (RVT)
     - the pins that cmd_data[64] fed in the reduction are tied low
   * - hold cells
     - as the hold round needs (section 14.5)
     - on the nets of the change only

Bit i of the descriptor (p0y in bits 8:0, p0x in bits 17:9) is loaded in
release 1.4 from predictor 0's held flop through one inverter, which also
drives the sequencer's cur_p0 register and, for most bits, the plan's
predictor 0 position. The select therefore drives srch_desc[i]/D alone, and
the inverter keeps its other loads. The script walks back from
srch_desc[i]/D through buffers and inverters, requires the predictor 0 flop
at the end, and checks that the predictor 0 and predictor 1 flops both take
their port through buffers alone, so that their QN pins carry the same
polarity. An odd number of inversions from QN to D, as in both grades, takes
an AOI22, an even one an AO22. The script stops if the old D net would be
left without a load. No start cell is removed, resized or moved.

14.3 Placement
--------------

Each new cell starts at the centre of the cells it connects: the flop between
its port buffer, held_malformed, the next flop of the chain and the clock leaf
driver; each AOI22 between the two predictor flops and its srch_desc flop;
the select cells between the flop and the AOI22s; the tie cell at the
reduction gate. Detailed placement then legalizes the new cells alone, with
every start cell locked and the flow's padding of one site, into the free
sites that removing the fill leaves. The held fields lie at the bottom edge
below the command register and the descriptor flops about 20 um above them,
so the selects land between the two and no new wire crosses the core. Fill
and decap cells are placed again around the new cells and are not counted as
moved.

14.4 Scan
---------

held_rate_ref joins the chain of held_malformed directly after it, with SI
from held_malformed's QN and its QN into the SI of the flop that followed
held_malformed. In the 1.0 GHz grade that is chain 0 at position 360, ahead
of held_npred[0]; in the fast grade the order differs, and the script reads
the place from the stitch record. The chain grows by one flop and one
inversion. The script writes the ECO's stitch record, which the chain file
of the hand-off, the hold classes and the shift simulation read. The new
scan link lies within one clock leaf.

14.5 Timing of the new paths
----------------------------

The new paths are one-cycle paths of clk between registers of the command
register and the sequencer, and the input path from cmd_data[64]. The
following table gives their slack on the script's own extraction in the
recorded runs r27 (1.0 GHz) and r28 (fast grade), setup and hold each at its
worst corner. The sign-off timing of the whole ECO'd database is in the
README, section 1.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 GHz setup / hold (ps)
     - 833 ps setup / hold (ps)
   * - cmd_data[64] to held_rate_ref/D, before the hold round
     - +403.7 / -11.9
     - +313.7 / -13.8
   * - cmd_data[64] to held_rate_ref/D, after it
     - +295.5 / +33.3
     - +208.1 / +32.7
   * - held flops through the AOI22 to srch_desc[17:0]/D, worst
     - +638.6 / +24.6
     - +381.4 / +38.4
   * - scan link into held_rate_ref/SI
     - +843.9 / +27.7
     - +668.6 / +27.4
   * - scan link out of held_rate_ref
     - +858.4 / +22.3
     - +634.1 / +41.8

The input path needs hold cells, as the other command fields have two or
three on their D pins. The script times the new endpoints on its own
extraction after the first route, and where one is below 10 ps of hold (the
flow's hold margin) runs one hold round in which every start cell and every
start net but the one into the new flop's D are held (dont_touch), so that
repair can buffer only the nets of the change. That round added four cells
in the 1.0 GHz grade and three in the fast grade. The budget at sign-off is then the grade's own, hold and setup
of at least 0 ps at every corner. The 10 ps margin covers the difference
between the two extractions, which read about 4 ps apart on the worst hold
path of trial t11 (run record r13), and the ECO level's sign-off timing
judges the result.

14.6 Targets of the ECO
-----------------------

The [frozen] table keeps ports, pins, pin order, outline, placement and the
clock tree (except the one flop added). The following goals bound the
figures that the sign-off command counts against the start.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Figure
     - Bound
     - Reason
   * - cells_added
     - 34
     - 22 cells of the change (section 14.2) and at most 12 hold cells, four
       times what the trials needed
   * - cells_removed
     - 0
     - the change only adds; fill and decap cells are not counted
   * - cells_resized
     - 0
     - repair may not resize a start cell
   * - cells_moved
     - 0
     - start cells are locked while the new cells are legalized
   * - nets_rerouted
     - 110
     - 79 nets of the change (22 new, 57 start nets with a pin changed), one
       for each hold cell, and about ten more for neighbours whose wires the
       detailed router redraws

14.7 Build and proofs
---------------------

``make signoff`` builds both levels of a grade: the routed database of
release 1.4 with its sign-off and the project's checks, then the ECO with
its own sign-off configuration and the same checks on the ECO'd database.
``make equiv-eco`` proves the ECO:

- A: the ECO'd routed netlist equal to the patched RTL, from both resets held
  together, as proof A of release 1.4 runs (section 11.4);
- B: the patched synthesis equal to the patched RTL;
- C: the ECO'd routed netlist equal to the patched synthesis, register by
  register;
- D: with cmd_data[64] held at 0, the ECO'd routed netlist equal to the
  routed netlist of release 1.4 of the same grade, register by register. The
  proof runs on a copy in which held_rate_ref is replaced by the tie high
  that its QN holds once the flop has been clocked with bit 64 at 0
  (scripts/eco_settled_copy.py, which first checks that the flop's D takes
  cmd_data[64] through buffers alone). The flop is clocked from the second
  edge of a core reset on (section 14.1), so the claim holds after every
  reset; that step is argued here and not proven by the checker.
- the case of D: the copy with the port buffer of cmd_data[65] made an
  inverter (tests/cases/eco_one_more_cell.py) must part, at held_malformed.

The form of D from both resets held together with registers free,
as proof A runs, ended without an answer in four job forms on the trial of
the 1.0 GHz grade (replace and reset modes, unset registers fixed, chosen
after reset or coupled, 4 or 8 reset cycles, the search given up to 1,300
s): the checker found no relation between the registers, because the new
flop has no reset and no partner. ``make equiv-eco-from-reset`` keeps that
job, which stays open.

15. Clip age ECO
================

Release 1.6 mends the row clip of release 1.5 by a second functional ECO, on
the ECO'd routed databases of release 1.5. Stage 2 of the clip judged a
raster row with the search age of the current edge against the tracker
snapshot, which is one edge older. On the edge on which a new CTU takes
effect the age steps at once, so for one cycle a region that was current at
age 0 was judged as previous at age 1, and every row in it was pushed as
empty. A search that ran across the next CTU's first strobe then lost valid
candidates and returned worse vectors with no sign (interface specification,
section 3.5). The age is now taken one edge late as well, so that every term
of the clip pairs the age with the tracker state of the same edge. The
change is carried as release 1.5's was (section 14), in three parts:

- ``eco/clip_rtl.patch`` and ``eco/clip_tb.patch``, which ``make clip-src``
  applies after the patches of release 1.5 to a copy in build/clip_src.
- ``flow/eco_clip_age.tcl``, which ``make clip-layout`` runs on each grade's
  ECO'd routed database of release 1.5 in a flow variant of its own (clip).
- ``signoff/citrine_ibc_clip.toml`` and ``signoff/citrine_ibc_fast_clip.toml``,
  with the locked limits of the grade, a [frozen] table whose start is the
  grade's ECO'd database of release 1.5, and the ECO's own targets (section
  15.6).

15.1 RTL change
---------------

search_clip registers the search age (age_seen) and the age of the waiting
command (held_age_seen) on every clk edge, and stage 2 reads snap_age, which
is held_age_seen in the cycle after a search starts and age_seen otherwise.
The search's own age is loaded on its start edge from the command's age,
stepped if a new CTU takes effect on that edge, so on the first row the age
that belongs to the snapshot is the command's. The start is srch_start, the
sequencer's registered start to the ranker, which is high in exactly that
cycle. Stage 3 keeps snap_coded_late, which already paired the coded map
with the owners and k of stage 2. citrine_search wires held_age and
srch_start to the clip. Neither register has a reset. Both follow their
inputs on every edge in reset, and no row is judged until a search starts.

The age paths into stage 2 now start at the new registers and srch_start,
which sits about 32 um from the clip. The worst path into stage 2 still
starts at walk_top, as in release 1.5.

15.2 Netlist change
-------------------

The script finds every object by query and stops on anything that differs
from the plan. The following table gives the change.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Object
     - Cells
     - Connection
   * - age select of release 1.5
     - kept
     - per bit two AOI21 in the clip that select the slot age registers by
       cur_slot's QN. The second gives the complement of the age and feeds
       the clip alone, which the script checks.
   * - age_seen[1:0] and held_age_seen[1:0]
     - 4 scan flops, the cell of snap_k[1]
     - D from an INVx1 on the old age net and from an INVx1 on held_age's
       QN, CLK on the clock leaf of snap_k[1], which the script traces to
       the clk port through no clock gate
   * - started
     - 1 INVx2 (RVT)
     - from srch_start's QN. The QN itself is the complement.
   * - snap_age select (eco_clip_age_mux_0 and 1)
     - 2 AO22x1 (RVT)
     - (started AND held_age_seen QN) OR (NOT started AND age_seen QN), the
       complement of snap_age, to every load of the old age net, which keeps
       the polarity that those gates read
   * - hold cells
     - as the hold round needs (section 15.5)
     - on the nets of the change and the scan links only

The old age net keeps one load, the inverter into age_seen. No start cell is
removed, resized or moved.

15.3 Placement
--------------

Each new cell starts at the centre of the cells it connects: a flop between
its source, the clock leaf driver and the loads of the old age net, each
inverter at its source, each AO22 at those loads, the started inverter
between srch_start and the AO22s. Detailed placement legalizes the new cells
alone with every start cell locked, as in section 14.3.

15.4 Scan
---------

Each new flop joins a core chain after the flop nearest to it on its own
clock leaf, or nearest at all where that leaf has no flop of a chain that
may grow. A chain may grow where the core chains then stay within two flops
of each other, the bound of the floorplan check, and the ring_clk chain is
left alone. SI comes from that flop's QN and the new QN feeds the SI that
the flop fed. A link that passes a buffer or inverter which also drives
logic is passed over, because moving it would move that logic too. Each
flop adds one inversion to its chain. The script writes the stitch record of the ECO, which the chain file
of the hand-off, the hold classes and the shift simulation read.

15.5 Timing of the new paths
----------------------------

The new paths are one-cycle paths of clk into the new flops, from the new
flops through the AO22 into stage 2, and the scan links. The script times
them on its own extraction after the first route and runs one hold round
where one is below the flow's 10 ps margin, with every start cell and
every start net held but those that now feed a new SI. The following table
gives the worst slack of each class on the script's extraction in the trial
runs t39 (1.0 GHz) and t40 (fast grade), setup and hold each at its worst
corner. The sign-off timing of the whole database is in the README, section
1.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 GHz setup / hold (ps)
     - 833 ps setup / hold (ps)
   * - into age_seen and held_age_seen D, before the hold round
     - +666.9 / +14.3
     - +416.4 / +31.1
   * - stage 2 D pins (s2_use, s2_limited)
     - +268.6 / +26.4
     - +189.1 / +37.4
   * - scan links into and out of the new flops, before the hold round
     - +796.6 / -2.0
     - +605.0 / +11.3
   * - D pins and scan links after the hold round
     - +666.9 / +25.0 and +757.1 / +20.4
     - no round

In the 1.0 GHz grade the SI of held_age_seen[0] comes from a flop of the
issue stage on another clock leaf, and the round added ten buffers. The
fast grade needed no round.

15.6 Targets of the ECO
-----------------------

The [frozen] table keeps ports, pins, pin order, outline, placement and the
clock tree of release 1.5 (except the four flops added). The following goals
bound what the sign-off command counts against that start.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Figure
     - Bound
     - Reason
   * - cells_added
     - 31
     - 11 cells of the change (section 15.2) and at most 20 hold cells,
       twice what the 1.0 GHz trial needed
   * - cells_removed
     - 0
     - the change only adds; fill and decap cells are not counted
   * - cells_resized
     - 0
     - repair may not resize a start cell
   * - cells_moved
     - 0
     - start cells are locked while the new cells are legalized
   * - nets_rerouted
     - 55
     - 25 nets of the change at most (11 new, up to 14 start nets with a pin
       changed), one for each hold cell, and ten for neighbours that the
       detailed router redraws

The targets of release 1.5 stand as they were: the 1.0 GHz and 833 ps
periods, at least 950 candidates per 1,000 cycles, and the bounds of
section 14.6 on the level of release 1.5.

15.7 Build and proofs
---------------------

``make signoff`` builds the three levels of a grade in order: the routed
database of release 1.4, the ECO of release 1.5 and this ECO, each with its
sign-off configuration and the project's checks. ``make equiv-clip`` proves
the ECO:

- A: the routed netlist of release 1.6 equal to its RTL, from both resets
  held together, with the stages of its synthesis as hints;
- B: the synthesis of the RTL of release 1.6 equal to that RTL;
- C: the routed netlist equal to that synthesis, register by register;
- the case of C: the netlist with one load of the new snap_age select moved
  back to the old age net (tests/cases/clip_old_age.py) must part, at the
  stage 2 registers of the clip alone.

No proof against the netlist of release 1.5 stands in for D of section 14.7,
because the change alters the function on every edge on which the age
steps and adds registers with no partner there. The testbench's
overtake cases give the changed function instead. They run after the newctu
run, since the sign-off bench takes twelve runs, and alone as
``+test=overtake``. Every search lies in region 1, which is current at age 0
before a new CTU opens region 0 and previous at age 1 after it, so every
vector stays valid and the result must equal that of the same search without
the new CTU, both exactly and as a bounded outcome. The strobe takes effect
0 to 8, 20 and 38 edges after acceptance on a textured reference (the
original is the reference's block at (83, 27), so the first vector is (3,
-5) at cost 24), and 1 to 7 edges after acceptance on a flat reference, with
six rate references that between them rank every row of the window first.
Both sizes run, 104 searches in all, and ``make clip-bench-unpatched``
requires the cases to fail on the RTL of release 1.5.
