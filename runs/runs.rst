Runs
====

Each row is one run of the flow that decided something. Figures are at the
slow corner (SS, 5% OCV, 3% setup uncertainty), with ideal clocks before the
clock tree and on extracted wires after routing; hold is the worst corner.
Routed runs give the sign-off command's figures where it was run. Cell counts of the top exclude the
partitions and SRAMs. SRAM timing uses the abstract fakeram model, so every
top figure is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - placed cells
     - area
   * - p01
     - tte_peer, 16 lags
     - detailed placement
     - -790.0
     - -565,868
     - not run
     - not run
     - not run
     - 78,106
     - core 251.3 x 54.0 um, 70.4% used
   * - p02
     - tte_peer, 16 lags
     - detailed placement
     - -1.2 (-252.9 before repair)
     - -1.6
     - not run
     - not run
     - not run
     - 47,049
     - core 231.2 x 49.7 um, 61.6% used
   * - p03
     - tte_peer, 8 lags
     - detailed placement
     - -107.2 (-414.3 before repair)
     - -4,456
     - not run
     - not run
     - not run
     - 38,332
     - about 60% used
   * - p04
     - tte_peer, 8 lags
     - detailed placement
     - +6.1 (-7.3 before repair)
     - 0
     - not run
     - not run
     - not run
     - 38,027
     - 60.3% used
   * - p05
     - tte_peer, 8 lags
     - clock tree
     - +0.9 (-21.4 before repair)
     - 0
     - +10.1 (-355.8 before repair)
     - not run
     - not run
     - 38,941
     - core 236.5 x 40.5 um, 61.2% used
   * - t01
     - tte_top
     - detailed placement
     - -519
     - -167,800
     - not run
     - not run
     - not run
     - 58,729
     - die 354.2 x 434.2 um, rows 21.4% used
   * - t02
     - tte_top
     - detailed placement
     - +1.4 (-306.1 before repair)
     - 0
     - not run
     - not run
     - not run
     - 53,994
     - die 359.4 x 360.7 um, rows 26.6% used

.. list-table:: Later runs
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - placed cells
     - area
   * - t03
     - tte_top, enable registers held inverted
     - detailed placement
     - -41.8 (-279.4 before repair)
     - -41.8
     - not run
     - not run
     - not run
     - 54,585
     - die 359.9 x 360.7 um, rows 26.8% used

.. list-table:: Routed runs
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - placed cells
     - area
   * - p06
     - tte_peer
     - GDS, sign-off FAIL
     - +11.2
     - 0
     - +6.5
     - 0
     - 0
     - 38,955
     - die 238.1 x 42.7 um
   * - p07
     - tte_peer
     - GDS, SIGNOFF PASS
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 38,573
     - die 238.1 x 42.7 um, 61.5% of the core used
   * - t04
     - tte_top, trunk trials on t03
     - clock tree
     - +2.2 (-98.6 before repair)
     - 0
     - +3.5
     - not run
     - not run
     - 58,906
     - die 359.9 x 360.7 um
   * - t05
     - tte_top
     - GDS, sign-off FAIL
     - -10.0
     - -15.6
     - -14.6
     - 0
     - 0
     - 60,486
     - die 359.0 x 364.5 um, rows 28.1% used
   * - t06
     - tte_top, repair stage after routing
     - GDS, sign-off FAIL (25 passed)
     - +4.3 (-7.7 before repair)
     - 0
     - -10.9
     - 0
     - 0
     - 61,443
     - die 359.0 x 364.5 um, rows 28.3% used
   * - t07
     - tte_top, floorplan at the outline (channel 14.7 um)
     - global route, stopped in hold repair (RSZ-0025)
     - -63.2 (-110.0 before repair; -28.3 at the tree stage)
     - -4,472
     - +4.7 at the tree stage
     - 0 (after 34 extra passes)
     - not run
     - 60,504
     - die 315.4 x 349.4 um, rows 52.2% at the floorplan
   * - t08
     - tte_top, floorplan with the rx column left out (channel 17.7 um)
     - clock tree
     - +0.3 (-122.4 before repair)
     - 0
     - +4.8
     - not run
     - not run
     - 59,154
     - die 318.4 x 349.4 um, rows 52.1% at the floorplan
   * - t09
     - tte_top, trunk nets as clock nets, M7 clock estimate, one pad at a time
     - GDS, extracted timing (no repair after routing)
     - -69.5 (-63.8 on the global route estimate)
     - -299 (global route)
     - -26.9 at FF, -11.5 at TT, +18.4 at SS
     - 0 (after 12 extra passes)
     - 0
     - 62,919
     - die 318.4 x 349.4 um, rows 52.1% at the floorplan
   * - t09b
     - tte_top, t09's route with the stage after routing writing before extraction; full sign-off
     - sign-off FAIL, 25 checks pass (routing, LVS and DRC among them); fails slack, clocks, electrical, record and stale IR rows
     - -61.2 (sign-off, with this commit's SDC)
     - not recorded
     - -26.9 at FF
     - 0
     - 0 (sign-off DRC)
     - 62,919
     - as t09
   * - t10
     - tte_top, partition inputs buffered at their pins, quarters on the spine, split leaves, enable repeaters, branches balanced again on a global route
     - GDS, sign-off without DRC, bench, coverage, mutants and gate simulation (18 checks pass)
     - -28.1 (-33.8 on one output budget)
     - -390.5 (45 endpoints)
     - -5.1 at FF, 3 endpoints; +15.6 at SS, +8.7 at TT
     - 0
     - 0 (router)
     - 62,461
     - as t09
   * - p09
     - tte_peer, rebuilt from an empty build folder
     - sign-off PASS, 28 checks, figures equal to the recorded run
     - +14.2
     - 0
     - +4.4
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t11
     - tte_top, rebuilt from an empty build folder; partition insertion from its pin, trunk quarters balanced, leaves cut by span, late branches rounded down, scan chains ending beside their ports
     - sign-off FAIL in full, 26 checks pass (DRC, LVS, routing, IR, gate simulation, bench, mutants among them); fails clocks (port-register skew), slack, electrical, record
     - -50.0 (-22.0 on the global route estimate)
     - -722.7 (48 endpoints)
     - -19.1 at FF, 92 endpoints (sign-off); -24.7 extracted in the flow
     - 0
     - 0 (sign-off DRC)
     - 62,539
     - die 318.4 x 349.4 um (111,240 um2)
   * - p10
     - tte_peer, rebuilt from an empty build folder with commit b073e5b's flow
     - sign-off PASS, 28 checks, figures equal to the recorded run
     - +14.2
     - 0
     - +4.4
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t12
     - tte_top, rebuilt from an empty build folder with commit 08af304's flow: repair on the routed top's extraction, dummy-load leaves cut
     - detailed route (0 violations); the repair stage stopped in its balance at the corr branch; not signed off
     - -152.0 extracted (-133.0 on the global route estimate)
     - -645.7 (global route)
     - -54.6 at FF extracted (-65.4 on the global route estimate)
     - 0
     - 0 (router)
     - 62,466
     - as t09
   * - t12b
     - tte_top, the repair stage alone with this commit's branch lookup, on t12's routed database
     - the balance ran through every branch (348 clock cells sized) and the repair changed 703 cells and took the wires off 12,559 nets; the router stopped in its third iteration on a pin with no access point (DRT-1231), after 2 hours, and the stage's lookup of that pin's name failed (fixed in this commit, not rerun)
     - -152.0 extracted before repair
     - n/a
     - -54.6 at FF extracted before repair
     - 0
     - 993 router violations after the second iteration
     - 62,466
     - as t09
   * - t13
     - tte_top, from its tree stage with commit 2556de7's flow (dummy-load cut taken back), partition p10
     - detailed route (0 violations, 78 min), extracted; the repair stage was started and not finished in the session; not signed off
     - -46.1 extracted (-48.3 on the global route estimate; peer_gate_open[1] to u_peer_1)
     - -94.4 (global route)
     - -27.8 at FF extracted (-26.1 on the global route estimate)
     - 0, 689,857 um
     - 0 (router)
     - 62,557
     - as t09
   * - t13b
     - tte_top, repair stage of commit 060a9c3's flow on t13's routed database
     - balance, repair and a whole new route (0 violations, 95 min); then stopped writing the router's report to an unsubstituted path, so no database was written
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - as t09
   * - t13c
     - tte_top, t13b again with the report path fixed (commit 060a9c3)
     - repair stage ended: 892 cells changed, 263 clock cells sized, 15,221 nets touched, every net routed again, 0 violations; final and GDS; sign-off timing groups only
     - -80.3 extracted after repair (-46.1 before; +3.3 on the repair's estimate)
     - -362.9 (sign-off, 19 endpoints)
     - -13.1 at FF extracted after repair (-27.8 before)
     - n/a (whole new route on the kept guides)
     - 0 (router)
     - 63,059 (t13's 62,557 and the 502 cells that the repair added)
     - as t09
   * - t14
     - tte_top, t13c's routed top with a round of targeted repair (stage 5_4_eco, commit 93257cf)
     - 94 cells added or changed, 2,308 nets routed again by the incremental router, 0 violations (52 min); final, GDS, whole sign-off and the project's checks
     - -38.7 extracted (-80.3 before; +5.3 on the round's estimate)
     - -38.7 (sign-off, 1 endpoint)
     - -4.6 at FF, -1.5 at TT, +0.7 at SS (1 endpoint)
     - n/a (incremental route)
     - 0 (router)
     - 60,251 outside the rx column (60,205 on t13c)
     - as t09
   * - t15
     - tte_top, t14's routed top with a second round of targeted repair (stage 5_5_eco, commit 856005d)
     - 51 cells added or changed, 1,264 nets routed again by the incremental router, 0 violations (55 min); final, GDS, whole sign-off and the project's checks
     - +6.3 extracted (-38.7 before; +6.3 on the round's estimate)
     - 0 (sign-off; its WNS +9.7 on tod[59]/D)
     - +4.2 at FF, +11.3 at TT, +9.2 at SS
     - n/a (incremental route)
     - 0 (router)
     - 60,295 outside the rx column
     - as t09
   * - t16
     - tte_top, t15's routed top with the ring reset's tree rebuilt as a trunk (stage 5_6_reset, commit 61246cb)
     - 4 cells changed, 129 nets routed again by the incremental router, 0 violations (50 min); final, GDS, release sign-off, the project's checks and the views
     - +6.2 extracted (+6.3 before); ``ring_rst_n`` at ``u_peer_7``'s pin 339.5 ps (603.5 before)
     - 0 (final stage; its WNS +9.7 on tod[59]/D)
     - +4.0 at FF, +11.2 at TT, +7.8 at SS
     - n/a (incremental route)
     - 0 (router)
     - 60,289 outside the rx column
     - as t09
   * - p11
     - tte_peer, ``make -k -j3 signoff`` from a clean checkout of commit 81b8842, taken up again at 20c43a6; the release run of release 1.0
     - sign-off PASS, 27 checks, in each span, and the release bars PASS with 27 (lock not applicable in the clone); every figure p10's
     - +14.2
     - 0
     - +4.4
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t17
     - tte_top, the same ``make signoff`` as p11 (25,565 s over two spans)
     - every stage's report as t13 to t16's; sign-off PASS, 29 checks, every figure t16's; the release bars PASS with 29 in 2,273 s (lock not applicable in the clone); checks 9 PASS and the clock report OPEN; ``make views`` written and checked
     - +9.7 (``tod[59]/D``), as t16
     - 0
     - +4.0 at FF, +11.2 at TT, +7.8 at SS, as t16
     - 0 (global route identical to t13's)
     - 0 (router)
     - as t15
     - as t09
   * - p12
     - tte_peer, ``make -k -j2 signoff`` from a clean checkout of commit 22118b6 (``runs/t18_rebuild.txt``)
     - sign-off PASS, 27 checks; every figure p11's
     - +14.2
     - 0
     - +4.4
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t18
     - tte_top, the same ``make signoff`` as p12, stopped in stage 5_5_eco by the end of its session, so it has no sign-off
     - reports of the tree, the balance and the global route equal to t13's; detailed route with 0 violations; 5_3_eco's summary equal to t17's
     - -48.3 at global route, as t13
     - -94.4 at global route
     - -26.1 at FF at global route
     - 0
     - 0 (router)
     - as t15
     - as t09
   * - p13
     - tte_peer, ``make`` from a clean checkout of commit f8c09bc, whose partition inputs are unchanged since (``runs/t19_rebuild.txt``)
     - SIGNOFF PASS, every figure p11's
     - +14.2
     - 0
     - +4.4 at FF
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t19
     - tte_top, the repaired RTL of commit f7a450e on p13, with the targeted rounds of commits 18eff3b to 3c68f53 and the trunk stage of c12e047, through 6_final; its RTL is not the one to sign off, so its sign-off was not run
     - placement +0.6 ps; clock tree latencies 514.0 to 571.1 ps; global route with 0 overflow and 715,087 um of wire; detailed route with 1 violation; 5_3_eco with 596 cells, 12,184 nets touched and 0 router violations; 5_4_eco's incremental route left 330 violations, its whole new route 0, with 70 cells changed; 5_5_eco with 49 cells changed and 0 violations; 5_6_reset stopped on the port's two buffers and then on 180 violations of its incremental route, and with the whole route it gives 0 violations and u_peer_7's reset pin at 358.5 ps
     - -17.2 at global route, -41.9 extracted, -83.3 after 5_3_eco, -48.0 after 5_4_eco, -18.8 after 5_5_eco, -25.1 at 6_final
     - -392.5 at global route
     - -26.1 at FF at global route, -29.6 after 5_3_eco, +4.1 after 5_4_eco, +0.4 after 5_5_eco, +0.6 after 5_6_reset
     - 3 pins after 5_5_eco, 6 after 5_6_reset
     - 0 (router, after 5_6_reset)
     - 59,094 placed
     - 322.272 x 349.380 um
   * - t20
     - tte_top, the RTL of commit 22f9f5a on p13, ``make`` of the top's GDS in a new clone with p13's partition folder copied in, through 5_5_eco, the second targeted round; tries at 617d4fd to c12e047 stopped at each RTL commit (``runs/t20_rebuild.txt``)
     - placement +0.8 ps with 59,686 cells; clock tree latencies 505.8 to 592.8 ps, setup repair from -213.3 to -24.1 ps; global route with 0 overflow and 706,926 um of wire; detailed route with 0 violations; 5_3_eco with 655 cells, 13,599 nets touched and 0 router violations; 5_4_eco with 23 cells changed, 11 enable loads moved and 0 router violations; 5_5_eco with 54 cells changed, one useful-skew buffer and 0 router violations; 5_6_reset not yet run
     - +1.8 at global route, -52.3 extracted, +2.8 after 5_3_eco, +4.4 after 5_4_eco, +5.6 after 5_5_eco
     - 0.0 at global route
     - -12.5 at FF at global route, -19.3 after 5_3_eco, -2.5 after 5_4_eco, +5.9 after 5_5_eco
     - 0
     - 0 (router)
     - 59,686 placed
     - 323.136 x 349.380 um
   * - p14
     - tte_peer, ``make -k -j3 signoff`` from a clean checkout of commit dd0213d, in run t21 (``runs/t21_rebuild.txt``)
     - SIGNOFF PASS, every figure p13's and p11's
     - +14.2
     - 0
     - +4.4 at FF
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t21
     - tte_top, the RTL of commit 22f9f5a on p14, the same ``make -k -j3 signoff`` from an empty build folder, through 5_4_eco; stopped in 5_5_eco (``runs/t21_rebuild.txt``)
     - every stage report from placement to 5_4_eco equal to t20's: placement +0.8 ps with 59,686 cells; clock tree -213.3 to -24.1 ps; global route with 0 overflow and 706,926 um of wire; detailed route with 0 violations; 5_3_eco with 655 cells and 0 router violations; 5_4_eco with 23 cells changed and 0 router violations
     - +1.8 at global route, -52.3 extracted, +2.8 after 5_3_eco, +4.4 after 5_4_eco
     - 0.0 at global route
     - -12.5 at FF at global route, -19.3 after 5_3_eco, -2.5 after 5_4_eco
     - 0
     - 0 (router)
     - 59,686 placed
     - 323.136 x 349.380 um
   * - p15
     - tte_peer, ``make -k -j3 signoff`` from a clean checkout of commit 9d37863, in run t22 (``runs/t22_rebuild.txt``)
     - SIGNOFF PASS, every figure p14's
     - +14.2
     - 0
     - +4.4 at FF
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t22
     - tte_top, the RTL of commit 22f9f5a on p15, the same ``make -k -j3 signoff`` from an empty build folder, through 5_2_route; stopped by an out-of-memory kill in 5_3_eco beside probes of stage 5_7_clock (``runs/t22_rebuild.txt``)
     - every stage report from placement to detailed route equal to t21's; the probe of 5_7_clock on its detailed route sized one clock leaf buffer, put in one repeater and left no clock pin over 60 ps at TT
     - +1.8 at global route
     - 0.0 at global route
     - -12.5 at FF at global route
     - 0
     - 0 (router)
     - 59,686 placed
     - 323.136 x 349.380 um
   * - p16
     - tte_peer, ``make -k -j3 signoff`` from an empty build folder at commit 140f04c, in run t24 (``runs/t24_rebuild.txt``)
     - SIGNOFF PASS, every figure p15's, 28 checks with the lock
     - +14.2
     - 0
     - +4.4 at FF
     - 0
     - 0 (sign-off DRC)
     - 38,571 synthesized
     - die 10,159 um2
   * - t24
     - tte_top, the RTL of commit 22f9f5a on p16, the same ``make -k -j3 signoff`` from an empty build folder, through 5_4_eco; stopped in 5_5_eco when its session stopped (``runs/t24_rebuild.txt``)
     - every stage report from placement to 5_4_eco equal to t21's: placement +0.8 ps with 59,686 cells; clock tree -213.3 to -24.1 ps; global route with 0 overflow and 706,926 um of wire; detailed route with 0 violations; 5_3_eco with 655 cells, 13,599 nets touched and 0 router violations; 5_4_eco with 23 cells changed and 0 router violations
     - +1.8 at global route, -52.3 extracted, +2.8 after 5_3_eco, +4.4 after 5_4_eco
     - 0.0 at global route
     - -12.5 at FF at global route, -19.3 after 5_3_eco, -2.5 after 5_4_eco
     - 0
     - 0 (router)
     - 59,686 placed
     - 323.136 x 349.380 um

In p05 the placement stage gave +2.1 ps with 38,242 cells before the clock
tree. In t03 the one failing endpoint is the functional-mode budget of
``scan_out[7]``, a wire from ``u_peer_7`` at the south to the north edge.

The records of runs p01 (first placement of the partition), p04
(delay-driven logic mapping), t01 (first placement of the top), p06 and p07
(the partition's first routes and sign-off), t04 (the top's clock trunk) and
t05 and t06 (the top's first route, the repair stage and sign-off), t07 to
t09 (the top at its outline), t09b and t10 (t09's sign-off misses at their
causes), t11 (the trunk's balance and the scan chain ends), t12 and t12b (the repair on
the routed top's extraction), t13 (the current flow to detailed route), t13b and t13c (its repair and a whole new route), t14 (a round of targeted repair on the routed top), t15 (a second round), t16 (the ring reset's trunk) and p11 and t17 (``make signoff`` from a clean checkout) explain the runs that changed the design or the flow.
