=====================================
Hold repair of release 1.4, diagnosis
=====================================

1. Method
=========

Release 1.4 put every hold group of 8 bits or more behind a clock gate
(specification, section 13.4), and hold repair cells rose from 756 to 1,382
in the 1.0 GHz grade and from 858 to 1,394 in the fast grade (run record
*r21 to r26: release 1.4, clock gating throughout*, section 6). This record
finds the cause on the routed databases of the recorded runs r17 and r18
(release 1.3) and r23 and r24 (release 1.4). No layout was changed or
written.

Each database was read by the router with the restricted FF views, its own
SPEF and ``constraints/func.sdc`` (with ``CLK_PERIOD_PS=833`` for the fast
grade), clocks propagated and scan_en free, as the flow reads them for
repair. ``scripts/hold_branches.tcl`` takes the worst hold path through each
repair cell and gives the clock branch at each end (the nearest clock gate,
or the ungated tree, or a port), the clock cells that launch and capture
share from the clk port, the early launch and late capture arrivals, the
CRPR credit and the data delay without the repair cells. It takes
``HOLD_LIBS_FAST``, ``HOLD_DB``, ``HOLD_SDC``, ``HOLD_SPEF``,
``HOLD_BRANCHES`` and ``HOLD_BRANCH_SUMMARY``. The same quantities were also
taken for the worst hold path of every register and bank endpoint, so that
one endpoint can be set against itself across the two releases.

2. Cells by endpoint class
==========================

The following table gives the hold repair cells of each run by the class of
the endpoint that they protect (``make hold-classes``).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz, r17
     - 1.0 GHz, r23
     - fast, r18
     - fast, r24
   * - functional
     - 56
     - 453
     - 73
     - 245
   * - scan_link
     - 24
     - 81
     - 34
     - 57
   * - sram_input
     - 130
     - 260
     - 164
     - 404
   * - input_port
     - 518
     - 560
     - 563
     - 664
   * - output_port
     - 0
     - 6
     - 0
     - 0
   * - scan_enable, scan_input
     - 28
     - 22
     - 24
     - 24
   * - total
     - 756
     - 1,382
     - 858
     - 1,394

The growth lies in the three register classes, functional, scan_link and
sram_input: +584 cells at 1.0 GHz (210 to 794) and +435 in the fast grade
(271 to 706). The input ports add 42 and 101 cells. Both repair steps grew:
the repair after the clock tree reported the following lines, r17, r23, r18
and r24 in order, and the rest came at global routing and, in the fast
grade, in the round on the detailed routes (136 and 159 cells)::

   [INFO FLW-0945] Hold repair added 452 cells.
   [INFO FLW-0945] Hold repair added 813 cells.
   [INFO FLW-0945] Hold repair added 520 cells.
   [INFO FLW-0945] Hold repair added 657 cells.

3. Cells by clock branch pair
=============================

The following table gives the cells of each run by the branches at the two
ends of the path that they sit on (``scripts/hold_branches.tcl``). A gate
branch is every register behind one clock gate, and tree is the ungated
tree, which also clocks the banks.

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - r17
     - r23
     - r18
     - r24
   * - tree to tree
     - 166
     - 59
     - 210
     - 50
   * - gate to the same gate
     - 2
     - 7
     - 3
     - 3
   * - gate to another gate
     - 39
     - 339
     - 32
     - 134
   * - tree to gate
     - 0
     - 62
     - 8
     - 85
   * - gate to tree
     - 3
     - 327
     - 18
     - 434
   * - port to tree or gate
     - 546
     - 582
     - 587
     - 688
   * - gate to port
     - 0
     - 6
     - 0
     - 0

In release 1.4, 728 of the 794 register cells at 1.0 GHz and 653 of 706 in
the fast grade sit on paths between two different branches. Paths inside
one gate branch took 7 and 3 cells. Of the gate-to-tree cells, 249 (r23)
and 396 (r24) protect bank inputs (addr_in and wd_in) launched by
bank_addr behind u_addr_gate and bank_wdata behind u_wdata_gate. The bank
clock pins stay on the tree. The largest groups between two gates at
1.0 GHz are x1_token to x2_token (64 cells), x2_window to the lane diff
registers (56), g_token to v_token (26), the lane partial sums to satd (25)
and hold_cost to ins_cost (13).

4. Clock branches of the grown classes
======================================

The following table gives the worst hold path into representative
endpoints at FF. Arrivals are the early one at the launch clock pin and the
late one at the capture clock pin,
derates included. Levels count the clock cells from the clk port to the
register, clock gate and trunk buffer included. Shared levels are those
that launch and capture have in common, and CRPR is the credit that the
timer gives back for them. Rows of several endpoints give means.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 10 20 10 8 8

   * - Path (endpoints)
     - Run
     - Launch branch (levels)
     - Launch (ps)
     - Capture branch (levels)
     - Capture (ps)
     - Shared levels
     - CRPR (ps)
   * - x1_token[5] to x2_token[5]
     - r17
     - tree (6)
     - 113.4
     - tree (6)
     - 133.4
     - 6
     - 18.8
   * -
     - r23
     - u_x1_token_gate (8)
     - 132.9
     - u_x2_token_gate (8)
     - 158.1
     - 2
     - 4.7
   * - into v_token[1], [10] to [19] (11)
     - r17
     - tree (6)
     - 114.0
     - tree (6)
     - 132.5
     - 5.5
     - 16.8
   * -
     - r23
     - search issue u_token_gate (9)
     - 130.0
     - reference issue u_token_gate (9)
     - 154.3
     - 3
     - 7.5
   * - into ins_cost[1], [10] to [19] (11)
     - r17
     - tree (6)
     - 111.7
     - tree (6)
     - 129.7
     - 5.3
     - 15.4
   * -
     - r23
     - u_hold_gate (9)
     - 129.9
     - u_ins_cost_gate (8)
     - 149.8
     - 3
     - 7.5
   * - bank_addr to bank 2 addr_in (8)
     - r17
     - tree (7)
     - 115.3
     - tree (7)
     - 137.8
     - 3.4
     - 9.2
   * -
     - r23
     - u_addr_gate (7)
     - 130.0
     - tree (8)
     - 147.3
     - 3
     - 7.5
   * - bank_wdata to bank 2 wd_in (11)
     - r17
     - tree (6)
     - 116.7
     - tree (7)
     - 137.8
     - 3
     - 8.5
   * -
     - r23
     - u_wdata_gate (8)
     - 135.7
     - tree (8)
     - 147.3
     - 2
     - 4.7
   * - x1_token[5] to x2_token[5]
     - r18
     - tree (7)
     - 122.2
     - tree (7)
     - 142.3
     - 7
     - 20.1
   * -
     - r24
     - u_x1_token_gate (8)
     - 124.7
     - u_x2_token_gate (8)
     - 143.7
     - 5
     - 13.2

Over all cells between two different gates, the shared path ends at level
3.0 on average in r23 (2.7 in r24), with 7.5 ps of CRPR (6.6 ps), and the
same holds for the gate-to-tree and tree-to-gate pairs. Inside one gate
branch the shared path reaches level 6.3 with 17.5 ps.

The gated branches are not late against the ungated tree. In r23 the gates
receive clk at 67 to 132 ps at FF and their registers at 145 to 164 ps
late, while all clk registers lie between 124.6 ps early and 163.5 ps late
(``make clock-report``). The tree builder hangs each gate from an upper
branch and balances the gate delay and the one to three buffers below it,
so the raw skew between launch and capture stays at 20 to 25 ps in both
releases. The insertion
rose by about 16 ps at FF (six or seven levels in release 1.3, eight or
nine in release 1.4), which adds little.

5. Cause
========

The repair grew because adjacent pipeline stages were put behind different
clock gates. In release 1.3 both ends of most of the stage-to-stage paths
that now carry cells were ungated flops placed side by side, which shared
the clock tree down to the leaf or the level above it (levels 5 to 7), and
CRPR returned 15 to 20 ps of the early and late derates. In release 1.4
each stage hangs from its own gate, and the builder joins the gates' clock
pins to the tree near its top, so the two clock paths part at level 2 or 3
and CRPR returns only 4.7 to 7.5 ps. Between 80 and 120 ps of clock path at
each end is then derated apart. Against the same endpoint in release 1.3,
the clock term of the hold check (required time less launch arrival) rose
by 9.8 ps on average for the functional endpoints that gained cells at
1.0 GHz and 11.7 ps for the scan links, and by 11.4 and 14.2 ps in the fast
grade.

The removal of the hold muxes also shortened the data paths. A stage whose
D pin was fed by the OAI22 or AO32 of its hold mux is now fed by an inverter
or one OAI22, 5 to 16 ps faster at FF. The bank address and data flops no
longer drive their own mux feedback, so their launch nets are lighter. For
the bank inputs the shorter data path is the larger term (21.9 ps on
average at 1.0 GHz, 23.6 ps in the fast grade), and the clock term rose by
only 1.1 and 7.5 ps, since those paths already parted at level 2 or 3 in
release 1.3.

6. What a later release could recover
=====================================

Each cell that release 1.4 added over release 1.3 at a matched endpoint was
credited to the clock term and the data term in proportion to how much each
one moved. Endpoints that lost cells (168 at 1.0 GHz, 172 in the fast
grade) are not netted against them. The following table gives the result.
Area uses the mean repair cell of each run (0.0827 um\ :sup:`2` in r23,
0.0871 um\ :sup:`2` in r24).

.. list-table::
   :header-rows: 1

   * - Cells added
     - 1.0 GHz, r17 to r23
     - fast, r18 to r24
   * - clock term: functional, scan_link, sram_input
     - 273 + 67 + 40 = 380
     - 136 + 44 + 105 = 285
   * - data term: functional, scan_link, sram_input
     - 151 + 13 + 139 = 303
     - 50 + 9 + 193 = 252
   * - not matched: ports, and registers renamed in release 1.4
     - 110
     - 169
   * - clock term as area
     - 31.4 um\ :sup:`2`, 0.5% of cell area
     - 24.8 um\ :sup:`2`, 0.4% of cell area

A later release could recover the clock term, up to about 380 cells and
31 um\ :sup:`2` at 1.0 GHz and 285 cells and 25 um\ :sup:`2` in the fast
grade, which would leave about 1,000 and 1,110 cells. The data term is the
price of removing the muxes and stays. The clock term would come back if the
gates of stages that feed each other shared a low buffer of the tree, so
that their clock paths part at level 5 or 6 as in release 1.3. The pairs
are x1_token and x2_token, the x2_window row gates and u_gate_l1, the two
token gates of the issue stages, u_hold_gate with the insert gates, and the
lane stage gates. u_addr_gate and u_wdata_gate belong on the buffer that
clocks the banks. This can be done by placing each set of gates together
and clustering them in the tree, or by driving their clock pins from one
buffer after the tree is built. A latency target or a tighter skew bound
would not help, because the gated branches are already balanced and the
skew bound does not act on the shared path. Sharing one gate would need one
enable, and adjacent stages load on different ones (c_valid and x1_valid,
for example).

7. Measured, estimated and left open
====================================

- Measured: the cells per class and per branch pair, the arrivals, shared
  levels and CRPR at FF, all on the routed databases of r17, r18, r23 and
  r24.
- Estimated: the split between the clock and data terms, and so the
  recoverable count. It assumes that hold cells scale with the two terms at
  each endpoint. No tree was rebuilt, and the figure is not a run.
- Repair ran on placement and global-route estimates, but these figures
  come from the routed SPEF. At FF the repaired paths keep 25 to 50 ps of
  slack, well above the 10 ps margin, so the data delay without repair
  cells at routing is not the delay that repair saw. Removing the cells
  also takes load off the launch nets, which makes the data term of the
  bank inputs look larger than it was.
- The SS corner was not examined.
- The growth at the input ports (42 and 101 cells, cmd_data into the
  command gates) was not attributed.
