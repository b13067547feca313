=====================================
Citrine-IBC interface specification
=====================================

Citrine-IBC rates block vectors for 8x8 and 16x16 luma blocks against a
128x128 reference buffer and returns the eight cheapest vectors of each
search. This document gives every port, field and register, and the outcome
wherever two requests meet on one address or resource. It is written so that
the block can be verified from it alone.

1. Conventions
==============

Every link except the ring is valid/ready. A beat transfers on a rising edge
of ``clk`` with valid and ready both high. Valid, once raised, may not fall and
data may not change until the beat transfers. Ready may rise and fall freely.
Signed fields are two's complement. Sample columns are x and rows are y, both
counted from the top-left sample of the current CTU.

A candidate at position (xr, yr) is the reference block whose top-left sample
lies at that position. Its vector is (xr - bx, yr - by), where (bx, by) is the
position of the block being searched. Positions with x below 0 lie in the CTU
to the left (the previous CTU).

2. Ports
========

The ports are listed in the following table. Budgets are in the clock of the
port's link. The ring and the scan ports are described in sections 6 and 8.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - clk
     - in
     - 1
     - bottom
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - bottom
     - core reset, active low, asynchronous, at least 3 clk cycles long
   * - ref_wr_valid, ref_wr_ready
     - in, out
     - 1, 1
     - notch
     - reference write handshake, 350 ps
   * - ref_wr_data
     - in
     - 64
     - notch
     - eight samples, leftmost sample in bits 7:0
   * - ref_wr_addr
     - in
     - 16
     - notch
     - sample row in bits 15:8, sample column in bits 7:0
   * - ref_adv
     - in
     - 1
     - notch
     - region-advance strobe, one cycle, no handshake
   * - ref_adv_region
     - in
     - 2
     - notch
     - region that the strobe opens, valid with ref_adv
   * - ref_adv_new_ctu
     - in
     - 1
     - notch
     - the strobe is the first of a new CTU, valid with ref_adv
   * - org_valid, org_ready
     - in, out
     - 1, 1
     - bottom
     - original load handshake, 450 ps
   * - org_data
     - in
     - 64
     - bottom
     - one row of an 8x8 original sub-block, leftmost sample in bits 7:0
   * - cmd_valid, cmd_ready
     - in, out
     - 1, 1
     - bottom
     - search command handshake, 450 ps
   * - cmd_data
     - in
     - 96
     - bottom
     - search command (section 4)
   * - res_valid, res_ready
     - out, in
     - 1, 1
     - left
     - result handshake, 550 ps
   * - res_data
     - out
     - 64
     - left
     - one ranked vector (section 5)
   * - ring_clk
     - in
     - 1
     - left
     - ring clock, 100 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - left
     - ring reset, active low, asynchronous, at least 3 ring_clk cycles long
   * - ring_in_valid, ring_in_data
     - in
     - 1, 16
     - left
     - ring beat from the previous node, 4 ns
   * - ring_out_valid, ring_out_data
     - out
     - 1, 16
     - left
     - ring beat to the next node, 4 ns
   * - scan_en
     - in
     - 1
     - bottom
     - scan enable, held at 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - bottom
     - scan chains 0 to 6 on clk, chain 7 on ring_clk

3. Reference buffer
===================

3.1 Reference write
-------------------

A reference write stores eight samples of one row. The following table gives
its fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - ref_wr_addr[15:8]
     - row y
     - 0 to 127
   * - ref_wr_addr[7:0]
     - column x
     - multiple of 8, 0 to 120
   * - ref_wr_data[8i+7:8i]
     - sample (x + i, y)
     - i = 0 to 7

A write whose column is not a multiple of 8, or whose row or column is 128 or
more, is accepted and dropped, and it sets status bit 0 (section 6.3). Every
other write is stored in the buffer, whatever the owners of its region.

ref_wr_ready is low while the core is in reset and high otherwise. Each
accepted write is stored in its bank exactly two edges after the edge that
accepts it, and takes that bank cycle from the search, which waits one cycle.
Writes are stored in acceptance order. A write queue of one entry is enough,
because a held write always takes the next bank cycle.

3.2 Buffer layout
-----------------

Sample (x, y) of the buffer lies in word column c = x / 8, in bank
(c + 2y) mod 8, at word address {y[6:0], c[3]} and byte x mod 8 of the word.
Two adjacent word columns (c and c + 1, modulo 16) over four consecutive rows
fall in eight different banks, so one bank cycle reads a 16x4 segment.

Region q of the buffer is its 64x64 quadrant: 0 top-left, 1 top-right,
2 bottom-left, 3 bottom-right. The current CTU's sample (x, y) lies at buffer
position (x, y), and the previous CTU's sample (x, y), with x from -128 to -1,
at buffer position (x + 128, y).

3.3 Region tracker
------------------

The tracker holds an owner for each region (none, previous CTU or current CTU),
the coding region k, and a 64-bit coded map of the 8x8 blocks of region k
(bit 8 * row + column, in block units within the region). Reset sets every
owner to none, k to 0 and the map to zero.

A strobe (ref_adv high on a rising edge of clk) names the region r that it
opens. It takes effect on the following edge, in this order:

1. If ref_adv_new_ctu is high, every current region becomes previous and every
   previous region becomes none.
2. Region r becomes current, k becomes r, and the coded map is cleared.

A strobe without ref_adv_new_ctu into a region that is already current is a
protocol error. It sets status bit 1 and otherwise acts as listed. ref_adv is
ignored while the core is in reset.

A write of row 7 of an 8x8 block (y mod 8 = 7) sets that block's coded bit on
the edge on which the bank stores it, provided that all of the following hold:

- the block lies in region k on that edge;
- no strobe takes effect on that edge;
- no strobe has been sampled since the write was accepted, including strobes
  sampled on the edge that accepted the write and on the edge that stores it.

The write itself is always stored. The encoder writes the rows of each block in
ascending order and sends the command for a block only after the strobe that
opened the block's region.

3.4 Validity
------------

A candidate of size w x w (w = 8 or 16) at position (xr, yr) is valid when all
of the following hold:

- xr is from -128 to 128 - w, and yr is from 0 to 128 - w;
- yr + w is at most 8 * (H + 1), where H is the command's height field;
- if the candidate has any sample with x of 0 or more, xr + w is at most
  8 * (W + 1), where W is the command's width field;
- every part of the candidate passes the rule for its age below.

The candidate is cut into parts by the buffer regions. A part lies in region q
and either left of x = 0 (a previous-CTU part) or not (a current part). Each
search has an age, the number of new CTUs (strobes with ref_adv_new_ctu) that
have taken effect since its command was accepted, counted up to 2. A new CTU
ages every command accepted before the edge on which it takes effect. A
command accepted on that edge starts at age 0.

.. list-table::
   :header-rows: 1

   * - Age
     - Previous-CTU part
     - Current part
   * - 0
     - valid if the command's previous-CTU enable is set and region q is
       owned by the previous CTU
     - valid if region q is owned by the current CTU and, if q = k, every
       8x8 block that the part covers is coded
   * - 1
     - invalid
     - valid if region q is owned by the previous CTU
   * - 2
     - invalid
     - invalid

Validity is decided again at every bank read of a candidate: an 8x8 candidate
is read twice (upper and lower 8x4 halves) and a 16x16 candidate twice in each
of its four passes. A candidate with an invalid read is dropped. The decision
for a read uses the tracker state and the age as they stand after the edge two
edges before the one on which the bank samples the read, so the last read
decided on the state before a strobe samples its bank 2 edges after the edge
that samples the strobe, before a write accepted after that edge is stored. No
read samples a bank of a retired region more than 4 cycles after the edge
that samples its strobe.

3.5 Bounded outcome
-------------------

A search that a strobe or a write overtakes ends in a bounded outcome. Every
returned vector was valid at each of its reads, and every vector that was valid
from the acceptance of the command to its last result beat was rated.

4. Search command and original
==============================

4.1 Command
-----------

The following table gives the fields of cmd_data.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 7:0
     - tag
     - returned in every result beat
   * - 8
     - size
     - 0 for 8x8, 1 for 16x16
   * - 12:9
     - block x / 8
     - even for 16x16
   * - 16:13
     - block y / 8
     - even for 16x16
   * - 17
     - previous-CTU enable
     -
   * - 19:18
     - predictor count
     - 0 to 2
   * - 28:20
     - predictor 0 x
     - signed
   * - 37:29
     - predictor 0 y
     - signed
   * - 46:38
     - predictor 1 x
     - signed
   * - 55:47
     - predictor 1 y
     - signed
   * - 59:56
     - width W
     - CTU width inside the picture, in 8-sample units, less 1
   * - 63:60
     - height H
     - CTU height inside the picture, in 8-sample units, less 1
   * - 64
     - rate reference
     - 0 for predictor 0, 1 for predictor 1 (release 1.5)
   * - 95:65
     - reserved
     - zero

Every command of a CTU must transfer on or before the edge that samples the
strobe starting the next CTU, because the engine counts a command's age from
its acceptance. A command still offered across that strobe would be taken as
one of the new CTU.

A command with a nonzero reserved bit, a predictor count of 3, or an odd block
position in a 16x16 command is malformed. It sets status bit 2 and runs no
search: it is answered by one empty result beat with its tag. It takes no
original sub-block, so the encoder sends none for it. Bit 64 alone does not
make a command malformed from release 1.5 on. Releases 1.4 and earlier
reserve bits 95:64, so a command with bit 64 set is malformed there.

cmd_ready is low while the core is in reset, until a fresh copy of the
committed ring registers has crossed after the core reset, and while a command
is waiting to start. One command can wait while a search runs.

4.2 Original load
-----------------

An 8x8 original sub-block is loaded in eight org beats, top row first. An 8x8
search takes one sub-block and a 16x16 search takes four, in z-order, so the
sub-blocks of consecutive commands arrive in command order. Two sub-blocks are
held at once. org_ready is low while the core is in reset and while both
buffers are full or being read. A search starts when its command and its first
sub-block are both held and a result buffer is free. Commands and original
loads are otherwise independent, and either may arrive first.

4.3 Search order
----------------

A search first rates predictor 0 and then predictor 1, as far as the predictor
count and the predictor enable allow. It then rates the raster, if enabled:
vectors with vx from the window's vx_min to vx_max and vy from vy_min to
vy_max, row by row with vy ascending and vx ascending within a row. Candidates
that are not valid are not rated. The order of rating defines which candidate
is earlier.

A 16x16 search rates every candidate on its top-left 8x8 quadrant in stage 1,
with validity judged on the whole 16x16 block, and keeps the best eight.
Stage 2 rates those eight on the top-right, bottom-left and bottom-right
quadrants in three passes, adds each quadrant's SATD to their costs, and
ranks them again.

4.4 Cost
--------

The cost of a candidate is SATD plus a rate term.

- SATD of a 4x4 block is (S + 1) >> 1, where S is the sum of the absolute
  values of the 2-D 4x4 Hadamard transform (entries of +1 and -1, no scaling)
  of the differences reference minus original.
- SATD of an 8x8 block is the sum of its four 4x4 SATDs, and of a 16x16 block
  the sum of its sixteen.
- The rate term is (lambda * (L(vx - rx) + L(vy - ry))) >> 2, where (rx, ry)
  is the rate reference of the command, lambda is ring register 0, and L(d)
  is the length of the signed exp-Golomb code of d: 2 * floor(log2(u + 1)) +
  1 with u = 2d - 1 for d above 0 and u = -2d otherwise.
- The rate reference is predictor 0 (bits 37:20) when command bit 64 is 0,
  and predictor 1 (bits 55:38) when it is 1. It applies to every candidate of
  the search, in both stages of a 16x16 search, whatever the predictor count
  and the ring's predictor enable, so the reference can be a predictor that
  is not rated. Releases 1.4 and earlier always use predictor 0.
- A 16x16 block adds the rate term once. Costs are exact in 20 bits (the
  largest is 524,662), so nothing saturates.

4.5 Ranking
-----------

The ranker keeps the eight lowest costs in ascending order. An equal cost keeps
the earlier candidate ahead. A candidate whose vector is already held is
ignored. Candidates are judged in rating order, so a vector pushed out by an
earlier candidate no longer counts as held. After stage 2 of a 16x16 search the eight are ranked again by their
total cost, and equal totals keep their stage-1 order. A survivor with an
invalid stage-2 read is dropped.

5. Result beats
===============

A search returns one beat for each vector held, rank 0 first, and the last
beat has the last flag set. A search with no valid candidate returns one beat
with the empty and last flags set. Searches return their results in command
order. The following table gives the fields of res_data.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag
   * - 10:8
     - rank
   * - 11
     - last
   * - 12
     - empty
   * - 21:13
     - vector x, signed
   * - 30:22
     - vector y, signed
   * - 50:31
     - cost
   * - 63:51
     - zero

In an empty beat the rank, vector and cost fields are zero. res_valid, once
raised, stays high until the beat transfers or a core reset takes effect. The
engine keeps working while results wait: it holds two result buffers and
starts a search only when one is free.

6. Ring
=======

6.1 Beats
---------

The ring node registers each beat on ring_in and forwards it on ring_out one
ring_clk cycle later. The following table gives the beat's fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - write (1) or read (0)
   * - 14:12
     - hops
   * - 11:8
     - register address
   * - 7:0
     - data

The node acts on a beat whose hops field is 0. It forwards every beat with the
hops field less 1, modulo 8. A write stores its data in the addressed register.
A read forwards the register's value in the data field. Beats act in the
order in which they arrive, so a read returns the value of every earlier write.
Writes to read-only or reserved registers are ignored, and reads of reserved
registers return 0.

6.2 Registers
-------------

The following table gives the ring registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Function
   * - 0
     - lambda
     - read/write
     - 0x10
     - rate weight
   * - 1
     - vx_min
     - read/write
     - 0xF0
     - raster window, signed
   * - 2
     - vx_max
     - read/write
     - 0x0F
     - raster window, signed
   * - 3
     - vy_min
     - read/write
     - 0xF0
     - raster window, signed
   * - 4
     - vy_max
     - read/write
     - 0x0F
     - raster window, signed
   * - 5
     - enables
     - read/write
     - 0x03
     - bit 0 predictors, bit 1 raster
   * - 6
     - commit
     - write, read
     - 0x00
     - a write commits registers 0 to 5; data bit 0 also clears the status
       bits. Reads give bit 0 transfer busy, bit 1 commit waiting. Bit 1 is
       set from a commit or a ring reset until the transfer starts, and while
       the core waits for a copy after its own reset. A commit has landed in
       the core when both bits read 0.
   * - 7
     - status
     - read only
     - 0x00
     - sticky bits: 0 reference write, 1 strobe, 2 command
   * - 8 to 15
     - reserved
     -
     - 0x00
     -

A window with vx_min above vx_max or vy_min above vy_max is empty, and the
raster then rates nothing.

6.3 Commit and crossing
-----------------------

Registers 0 to 5 are working registers. A write to the commit register copies
them into the committed bank and starts a transfer to the core. A commit that
arrives during a transfer is held and starts the next transfer when the current
one is acknowledged, so the core always receives a whole committed bank. A
search uses the copy that the core holds when the search starts, for its whole
run. The status register is a snapshot of the core's sticky bits, renewed with
each transfer's acknowledgement and at least every 16 ring_clk cycles. A status
clear requested with a commit takes effect when that copy lands in the core.
A clear stays requested until a transfer lands, also when a later commit
replaces the held one. A clear that has not landed in the core when a ring
reset takes effect may be lost, and is then written again after the reset.

ring_clk may stop between beats. The core keeps searching with its copy, and a
copy that a commit or a core reset asks for crosses once ring_clk runs again.

7. Resets
=========

The two resets are independent. Each is synchronized in its own domain by two
flip-flop stages and reaches the logic synchronously. A reset takes effect on
the second rising edge of its clock after the reset port falls. A transfer
accepted on that edge or on the edge before it is cleared by the reset, except
that a reference write accepted before that edge is still stored.

Core reset (rst_n low) empties the pipeline, the write queue, the original
buffers, the waiting command and the result beats not yet transferred, clears
the tracker, the ranker and the status bits, holds ref_wr_ready, org_ready,
cmd_ready and res_valid low, and ignores ref_adv. The ring node keeps its
registers. The reference buffer keeps its contents. The core is in reset from
the second rising edge of clk after rst_n falls to the second rising edge
after rst_n rises, and ref_wr_ready, org_ready, cmd_ready and res_valid are
low in every cycle between those edges. ref_wr_ready and org_ready are high
from the second rising edge after rst_n rises, so a write or an original row
offered then is accepted on the third edge. cmd_ready stays low
until a fresh copy of the committed bank has crossed. The core requests that
copy itself during its reset, and holds the request until the ring node answers
it, so a core reset of any length of 3 clk cycles or more brings a fresh copy.
At power-up, rst_n must stay low until ring_rst_n has been low for 3 ring_clk
cycles. A core that leaves reset earlier may take a copy of the ring node's
power-up state and search with it until the defaults of the ring reset have
crossed.

Ring reset (ring_rst_n low) returns the ring registers to their defaults,
still forwards the beat that it takes on the edge on which the reset takes
effect, drops every later beat, and accepts beats again from the third rising
edge of ring_clk after ring_rst_n rises. The defaults are then
committed and cross to the core. The core keeps its copy until they have
crossed, and cmd_ready is not affected.

A transfer that either reset cuts short is started again after the reset, so
the core never holds a torn copy.

8. Scan
=======

scan_en selects shift. Chains 0 to 6 are on clk and chain 7 on ring_clk. A
chain's output changes on the rising edge of its clock. Both clocks run at
100 MHz in shift. Chain lengths are given in the integration notes.

9. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one
address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read in one bank cycle
     - the write takes the cycle and the read follows one cycle later; a
       read never returns a half-written word
   * - write to a word that a waiting read will read
     - the read returns the new data, since writes are stored in acceptance
       order ahead of later reads
   * - strobe and write in one cycle
     - the write is stored; it sets no coded bit (section 3.3)
   * - row-7 write accepted before a strobe and stored after it
     - the write is stored and sets no coded bit
   * - strobe that overtakes a search
     - bounded outcome (section 3.5); the search ages by one for each new CTU
   * - write that overtakes a search
     - bounded outcome; a read after the write's row-7 store may see the
       block as coded
   * - two strobes in consecutive cycles
     - both take effect, in order
   * - ring write to a working register during a transfer
     - changes only the working register; the transfer carries the bank
       committed before it
   * - commit during a transfer
     - held, and carried by the next transfer
   * - command before its original, or original before its command
     - either order; the search starts when both are held
   * - core reset alone
     - section 7; the ring registers are kept and cross again
   * - ring reset alone
     - section 7; the core keeps searching with its copy
