=====================
Citrine-IBC run table
=====================

Every layout run that decided something is listed below, newest last. Slack
figures are from the sign-off command where a sign-off run is named, and
otherwise from the router's own extraction at the last stage reached. WNS and
TNS are setup at SS in the functional mode, hold is the worst hold slack over
every mode and corner, overflow is the global router's count in tracks at
the end of its first route (and, from r07 on, after the repairs that
follow),
DRC is the router's marker count, and area is the standard-cell area (no
fill) with its share of the free row area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, %)
   * - r01
     - 373b613
     - GDS
     - +21
     - 0
     - -125 (shift, scan_en)
     - 37
     - 0
     - 6,308 (44.3)
   * - r02
     - 49f608e
     - GDS
     - -221 (scan_en to scan_out only)
     - -1,760
     - not run
     - 51
     - 0
     - 6,066 placed (42.6)
   * - r03
     - 84b85fd
     - GDS, sign-off
     - +30
     - 0
     - +4
     - 51
     - 0 (deck: 1,894 M7.W.2)
     - 6,277 (44.1)
   * - r05
     - 84b85fd
     - GDS
     - +14 (router)
     - 0
     - not run
     - not recorded
     - 0
     - 6,390 with taps (51.5)
   * - r06
     - 6135a77
     - GDS
     - +30 (router)
     - 0
     - not run
     - 20
     - 0
     - not recorded
   * - r07
     - 44234da
     - GDS, sign-off
     - +34
     - 0
     - +8 (FF, scan_in[7])
     - 18 (25 after repair)
     - 0 (deck passes)
     - 6,315 (51.5 with taps)
   * - t1
     - none (trial, section 7 of r08)
     - GDS
     - +20.8 (router)
     - 0
     - not run
     - 4 (0 after repair)
     - 0
     - not recorded
   * - t2
     - none (trial, section 7 of r08)
     - GDS
     - +33.1 (router)
     - 0
     - not run
     - 31 (26 after repair)
     - 0
     - not recorded
   * - r08
     - 69907f8
     - GDS, sign-off
     - +31.0
     - 0
     - +9.6 (FF, ring_in_data[4])
     - 25 (17 after repair)
     - 0 (deck passes)
     - 6,163 (50.3 with taps)
   * - r09
     - dbeb300
     - GDS, release sign-off
     - +31.0
     - 0
     - +9.6 (FF, ring_in_data[4])
     - 25 (17 after repair)
     - 0 (deck passes)
     - 6,163 (50.3 with taps)
   * - r10
     - ed2990d
     - GDS, layout and timing groups
     - +43.6
     - 0
     - +10.0 (FF)
     - 9 (17 after repair)
     - 0
     - 6,178 (52.5 with taps)
   * - t3
     - none (trial, section 6 of r10)
     - global route
     - +18.9 (router)
     - 0
     - not run
     - 5 (1 after repair)
     - not run
     - 51.6 with taps
   * - t4
     - none (trial, section 6 of r10)
     - GDS, hand-off read-back
     - +31.6 (router)
     - 0
     - -8.2 (shift, SS, scan_en)
     - 3 (3 after repair)
     - 0
     - 52.2 with taps
   * - r11
     - a7d20aa
     - GDS, sign-off
     - +38.0
     - 0
     - +8.2 (FF)
     - 2 (7 after repair)
     - 0
     - 6,140 (52.2 with taps)
   * - r12
     - 288bb16
     - GDS, release sign-off
     - +38.0
     - 0
     - +8.2 (FF, ref_wr_addr[6])
     - 2 (7 after repair)
     - 0 (deck passes)
     - 6,140 (52.2 with taps)
   * - t5
     - none (trial, section 2 of r13_fast_grade)
     - GDS, sign-off timing
     - +22.8 (833 ps)
     - 0
     - -32.5 (shift, FF, scan_en)
     - not recorded
     - 0
     - not recorded
   * - t6
     - none (trial, sections 2 and 3 of r13_fast_grade)
     - GDS, sign-off timing and power
     - +18.1 (833 ps)
     - 0
     - +11.6 (FF)
     - not recorded
     - 0
     - 52.4 with taps
   * - t8
     - none (trial, section 4 of r13_fast_grade)
     - GDS, sign-off power and drop
     - +12.9 (router, 833 ps)
     - 0
     - not run
     - 2
     - 0
     - 52.8 with taps
   * - t9
     - none (trial, section 4 of r13_fast_grade)
     - GDS, sign-off power and drop
     - +16.7 (router, 833 ps)
     - 0
     - not run
     - 2
     - 0
     - 52.4 with taps
   * - t10
     - none (trial, section 4 of r13_fast_grade)
     - GDS, sign-off power and drop
     - +16.4 (router, 833 ps)
     - 0
     - not run
     - 1
     - 0
     - 52.5 with taps
   * - t11
     - none (trial, section 5 of r13_fast_grade)
     - GDS, sign-off timing, routing, DRC and LVS
     - +22.1 (833 ps)
     - 0
     - +0.3 (FF, org_data[24])
     - 1
     - 0 (deck passes)
     - 52.5 with taps
   * - r13
     - 8475b5b
     - GDS, sign-off (fast grade)
     - +22.1 (833 ps)
     - 0
     - +0.3 (FF, org_data[24])
     - 1
     - 0 (deck passes)
     - 6,182 (52.5 with taps)
   * - t12
     - none (trial, section 5 of r13_fast_grade, four threads)
     - GDS, sign-off timing, routing, DRC and LVS
     - +21.9 (833 ps)
     - 0
     - +12.4 (FF)
     - 1
     - 0 (deck passes)
     - 52.6 with taps
   * - r14
     - 53bc545
     - GDS, sign-off (fast grade)
     - +26.6 (833 ps)
     - 0
     - +12.4 (FF)
     - 6
     - 0 (deck passes)
     - 6,185 (52.6 with taps)
   * - r15
     - 400ef03
     - GDS, release sign-off (fast grade)
     - +26.6 (833 ps)
     - 0
     - +12.4 (FF)
     - 6
     - 0 (deck passes)
     - 6,185 (52.6 with taps)
   * - r16
     - 9a2703c
     - GDS, sign-off (release 1.1 repeated)
     - +38.0
     - 0
     - +8.2 (FF)
     - 2 (7 after repair)
     - 0 (deck passes)
     - 6,140 (52.2 with taps)
   * - t13
     - none (trial, section 2 of r17_release_1_3)
     - GDS, sign-off drop
     - +36.4 (router)
     - 0
     - not run
     - not recorded
     - 0
     - not recorded
   * - t14
     - none (trial, section 2 of r17_release_1_3, seven threads)
     - GDS, sign-off drop and DRC
     - +21.2 (router, 833 ps)
     - 0
     - not run
     - not recorded
     - 0 (deck passes)
     - not recorded
   * - t15
     - f2d08b0
     - GDS, sign-off stopped at the routing check
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (sign-off: 1 spacing fault at the notch)
     - not recorded
   * - t16, t17
     - none (trials, section 3 of r17_release_1_3)
     - GDS, sign-off routing
     - not run
     - not run
     - not run
     - 6
     - 0 (sign-off routing passes)
     - not recorded
   * - r17
     - 9e365c8
     - GDS, sign-off (fault check failed: rumur missing)
     - +42.1
     - 0
     - +7.2 (FF)
     - 6 (6 after repair)
     - 0 (deck passes)
     - 6,118 (52.0 with taps)
   * - r18
     - 1d3ed54
     - GDS, sign-off (fast grade, release 1.3)
     - +26.5 (833 ps)
     - 0
     - +12.4 (FF)
     - 6 (6 after repair)
     - 0 (deck passes)
     - 6,194 (52.6 with taps)
   * - r19
     - 362b2dc
     - GDS, release sign-off (release 1.3, 1.0 GHz)
     - +42.1
     - 0
     - +7.2 (FF)
     - 6 (6 after repair)
     - 0 (deck passes)
     - 6,118 (52.0 with taps)
   * - t18
     - none (trial, section 3 of r21_release_1_4, RTL of release 1.4 on the
       outline of release 1.1)
     - GDS, floorplan check and path classes
     - not recorded
     - 0
     - not run
     - not recorded
     - 0
     - 6,049 (50.8 with taps)
   * - t20
     - 147281e (both grades, section 1 of r21_release_1_4)
     - GDS, sign-off slack and electrical
     - +31.8 (1.0 GHz), +19.8 (833 ps)
     - 0
     - +7.1, +12.4 (FF)
     - not recorded
     - 0
     - not recorded (52.4 and 52.6 with taps)
   * - r21
     - ad1ef3b
     - GDS, sign-off (RTL check failed: memory of two write clocks)
     - +31.8
     - 0
     - +7.1 (FF)
     - not recorded
     - 0 (deck passes)
     - 6,004 (52.4 with taps)
   * - r23
     - a777531
     - GDS, sign-off (release 1.4, 1.0 GHz, recorded)
     - +41.3
     - 0
     - +5.5 (FF)
     - not recorded
     - 0 (deck passes)
     - 5,973 (52.2 with taps)
   * - r24
     - a777531
     - GDS, sign-off (release 1.4, fast grade, recorded)
     - +21.8 (833 ps)
     - 0
     - +13.2 (FF)
     - not recorded
     - 0 (deck passes)
     - 6,048 (52.8 with taps)
   * - r26
     - 4eaea42
     - GDS, release sign-off (release 1.4, fast grade)
     - +21.8 (833 ps)
     - 0
     - +13.2 (FF)
     - not recorded
     - 0 (deck passes)
     - 6,048 (52.8 with taps)
   * - r25
     - 14018c3
     - GDS, release sign-off (release 1.4, 1.0 GHz)
     - +41.3
     - 0
     - +5.5 (FF)
     - not recorded
     - 0 (deck passes)
     - 5,973 (52.2 with taps)
   * - t22
     - 93451d6 to a14af59
     - ECO on a copy of r23's routed database, sign-off ``--only`` runs
     - +41.3
     - 0
     - +5.5 (FF)
     - not recorded
     - 0 (deck passes)
     - 5,976 (52.2 with taps)
   * - t23
     - 93451d6 to a14af59
     - ECO on a copy of r24's routed database (fast grade)
     - +10.3 (router's extraction)
     - 0
     - +13.4 (router's extraction)
     - not recorded
     - not recorded
     - not recorded
   * - r27
     - a14af59
     - ECO of release 1.5, sign-off of the ECO level (1.0 GHz, recorded)
     - +41.3
     - 0
     - +5.5 (FF)
     - not recorded
     - 0 (deck passes)
     - 5,976 (52.2 with taps)
   * - r28
     - dc12e2e
     - ECO of release 1.5, sign-off of the ECO level (fast grade, recorded)
     - +21.9 (833 ps)
     - 0
     - +13.2 (FF)
     - not recorded
     - 0 (deck passes)
     - 6,051
   * - r29
     - f3ff719
     - release run of both levels, 1.0 GHz; stopped during synthesis (session end)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r30
     - f3ff719
     - layout build for the fast grade's release run; stopped during synthesis (session end)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - t31
     - 95a61a3 with the stages of synthesis (2d09519, a69bc35)
     - placement, fast grade, and the placed-netlist proof from both resets
       with the stages as hints: pass in 22 s; synthesized netlist equal
       byte for byte to one written without stages
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - t32
     - 95a61a3 with the stages of synthesis (2d09519, a69bc35)
     - placement, 1.0 GHz, and the same proof: pass in 19 s; synthesized
       netlist and placed DEF equal byte for byte to those of r31
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r31
     - 95a61a3
     - release run of both levels, 1.0 GHz: ``SIGNOFF PASS`` for citrine_ibc
       and citrine_ibc_eco, records compared, 27 of 27 own steps
     - +41.3
     - 0
     - +5.5 (FF)
     - not recorded
     - 0 (deck passes)
     - 5,976 (ECO level)
   * - c34
     - a69bc35
     - CI (``.ci/run``, empty HOME) through placement in both grades:
       24 passed, 0 failed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r35
     - 9af1d41
     - release run of both levels, fast grade: ``SIGNOFF PASS`` for
       citrine_ibc_fast and citrine_ibc_fast_eco, records compared, 27 of 27
       own steps
     - +21.9 (833 ps)
     - 0
     - +13.2 (FF)
     - not recorded
     - 0 (deck passes)
     - 6,051 (ECO level)
   * - t36
     - 9af1d41 (clone of r35)
     - proof of the fast grade's ECO'd netlist with cmd_data[64] at 0 against
       the RTL of release 1.4 from both resets, stages as hints: no answer
       after 955 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - t37
     - 9af1d41 (clone of r35)
     - t36 with unset registers chosen after the reset: no answer after
       955 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - c38
     - e633f5d
     - CI (``.ci/run``, empty HOME) through placement in both grades:
       24 passed, 0 failed in 35 minutes
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - t39
     - f5fc3d3 (trial before it)
     - ECO of release 1.6 on the 1.0 GHz database of release 1.5
       (``make clip-layout``): 21 cells (10 hold), 35 nets rerouted
     - +32.2 (router's extraction)
     - 0
     - +7.2 (router's extraction)
     - not recorded
     - not recorded
     - not recorded
   * - t40
     - f5fc3d3 (trial before it)
     - the same in the fast grade: 11 cells, 23 nets rerouted
     - +10.3 (router's extraction)
     - 0
     - +11.3 (router's extraction)
     - not recorded
     - not recorded
     - not recorded
   * - t41 to t44
     - d400202 (trial before it)
     - ``signoff run --only coverage`` of the four configurations of
       releases 1.4 and 1.5 without the rate_rank exclusion: all pass
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r45
     - d400202
     - levels release_1_4 and eco, 1.0 GHz: ``SIGNOFF PASS`` for both,
       records compared; equiv-eco passed on its rerun at 024d80e
     - +41.3
     - 0
     - +5.5 (FF)
     - not recorded
     - 0 (deck passes)
     - 5,976 (ECO level)
   * - r46
     - f5fc3d3
     - clip level, 1.0 GHz, recorded: ``SIGNOFF PASS``, 14 of 14 own steps
     - +41.3
     - 0
     - +5.1 (FF)
     - not recorded
     - 0 (deck passes)
     - 5,979
   * - r47
     - 024d80e
     - clip level, fast grade, recorded: ``SIGNOFF PASS``, 14 of 14 own
       steps
     - +21.9 (833 ps)
     - 0
     - +10.5 (FF)
     - not recorded
     - 0 (deck passes)
     - 6,053
   * - c48
     - f5fc3d3
     - CI (``.ci/run``, empty HOME): 26 passed, 0 failed in 29 minutes
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r48
     - 024d80e
     - levels release_1_4 and eco, fast grade: ``SIGNOFF PASS`` for both,
       records compared, 27 of 27 own steps
     - +21.9 (833 ps)
     - 0
     - +13.2 (FF)
     - not recorded
     - 0 (deck passes)
     - 6,051 (ECO level)
   * - t49
     - 3651ddd (trial configuration, not committed)
     - ``signoff run --only coverage`` of citrine_ibc with one more
       exclusion, module rate_rank, text ``rate_rank.sv:455``, sign-off
       command 1.6d: FAIL, "this exclusion matches 0 points"; the
       ``tool:`` row coverage_rate_rank_455 stands
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - c49
     - 3211950
     - CI (``.ci/run``, empty HOME, fresh clone): 26 passed, 0 failed in
       30 minutes
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - t50
     - 3b35f33
     - ``signoff run signoff/citrine_ibc.toml --only faults -j 8`` in a
       fresh clone beside the locked files, with the Debian package rumur
       removed: FAIL, the six model faults "fail without the fault" at
       ``mk/model.mk:34`` (the test for rumur); the five bench faults "bench
       does not run without the fault either", since --only faults runs no
       bench
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r51
     - 2eaedb1
     - ``make signoff THREADS=8`` (levels release_1_4, eco and clip) in a
       fresh clone beside the locked files, empty build folder, with the
       Debian package rumur removed first: make needs installed it, then
       ``SIGNOFF PASS`` for citrine_ibc (30 passed), citrine_ibc_eco and
       citrine_ibc_clip (31 passed each), faults 11 of 11 and record 18 of
       18 in each; ``signoff: 41 passed, 0 failed``; 2 h 39 min
     - +41.3 (SS, each level)
     - 0
     - +5.5, +5.5, +5.1
     - not recorded
     - 0 (deck passes)
     - not recorded
   * - c52
     - 2eaedb1
     - CI (``.ci/run``, empty HOME, fresh clone, after r51 had installed
       rumur): 29 passed, 0 failed in 47 minutes; needs, needs-case and
       model passed (refmem_protocol 27 s, refmem_pipeline 100 s)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
