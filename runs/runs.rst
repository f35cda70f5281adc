Runs
====

Every run is at LANES = 4 on 8 threads (E1 on 7, the ECO's stages of E9 to E11 and R15, and E12 to E16, on 6), timed at SS (0.63 V, 100 C) with
5% derates, 10% on the fakeram macros and the specification's
uncertainties. Timing before the clock tree uses ideal clocks and
placement parasitics. The fakeram macros have only typical views, so all
timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Cells
   * - S1
     - working tree
     - synthesis, ABC speed script
     - not timed
     -
     -
     -
     -
     - 6,354
     - 54,327
   * - S2
     - working tree, LANES = 5
     - synthesis, ABC speed script
     - not timed
     -
     -
     -
     -
     - 7,728
     - 65,816
   * - P1
     - working tree
     - placement
     - +2.2
     - 0
     - not run
     - not run
     - not run
     - 6,799
     - 52,400
   * - P2
     - working tree
     - placement
     - +2.0
     - 0
     - not run
     - not run
     - not run
     - 6,648
     - 50,702
   * - P3
     - be9ccf1
     - placement, global route probe
     - +21.9
     - 0
     - not run
     - 0
     - not run
     - 6,649
     - 50,668
   * - R1
     - 0cd36d0 RTL, flow in the working tree
     - clock tree, global route; detailed route stopped at iteration 16
     - +5.4 (global route)
     - 0
     - +11.1 ps at FF
     - 0
     - 93 router markers, stopped
     - not read
     - 55,528
   * - R2
     - 0cd36d0 RTL, flow 6e18ac6
     - GDS and a whole sign-off run
     - +37.2
     - 0
     - -1.3 ps at FF (func), -163 ps (shift)
     - 0
     - 0 router, 0 judged
     - 6,970
     - 55,528
   * - B4
     - 0cd36d0 RTL, flow 30b3a3c
     - clock tree, global route (from R2's placement)
     - +7.6 (global route)
     - 0
     - +9.4 ps at FF, shift +9.4 ps
     - 0
     - not run
     - not read
     - 55,736
   * - E1
     - R2's routed database, flow 30b3a3c
     - routed repair and a second detailed route
     - +35.6
     - 0
     - +10.3 ps at FF (func), -22.5 ps (shift)
     - not read
     - 0 router
     - not read
     - 55,560 (R2 and 32 buffers)
   * - R3
     - 014b5d8 RTL, flow e5eceeb
     - make signoff from a clean checkout: GDS and a whole sign-off run, SIGNOFF PASS
     - +23.5
     - 0
     - +8.3 ps at FF (func and shift)
     - 0
     - 0 router, 0 judged
     - 7,116
     - 56,764
   * - R4
     - 014b5d8 RTL, flow 49d9ec8
     - R3 again from a clean checkout in another folder, SIGNOFF PASS
     - +23.5
     - 0
     - +8.3 ps at FF (func and shift)
     - 0
     - 0 router, 0 judged
     - 7,116
     - 56,764
   * - T2
     - working tree between 23d5b0a and 85fac2e
     - R3's placement, designed trunk, to global route
     - +12.7 (global route)
     - 0
     - +14.7 ps (global route)
     - 0 (12.60%)
     - not run
     - not read
     - 54,381 (tree)
   * - T4
     - working tree between 23d5b0a and 85fac2e
     - R3's placement, trunk with sized taps and leaves, clock tree stage
     - +71.7 (tree)
     - 0
     - +15.0 ps (tree)
     - not run
     - not run
     - not read
     - 54,472 (tree)
   * - T6
     - working tree after ce2787b
     - floorplan and placement with a 40 um band blocked, stopped in legalization (DPL-0033, taps under the blockage)
     - not timed
     -
     -
     -
     -
     -
     -
   * - R5
     - 85fac2e
     - make final from a clean checkout, then a whole sign-off run: every check passed but the record of R3's figures
     - +32.3
     - 0
     - +8.2 ps at FF (func and shift)
     - 0 (12.56%)
     - 3 router (Rect Only at the core_clk pin), 0 judged
     - 6,970
     - 54,689
   * - R6
     - ce2787b
     - make final and make signoff from a clean checkout, SIGNOFF PASS; own clock check fails (skew 32.3 ps)
     - +26.2
     - 0
     - +8.8 ps at FF (func and shift)
     - 0 (12.56%)
     - 0 router, 0 judged
     - 6,972
     - 54,720
   * - R7
     - 698526a
     - make signoff from a clean checkout, stopped in global route (EST-0104 in the clock rebalancing)
     - not timed
     -
     -
     -
     -
     -
     -
   * - R8
     - 1003c82
     - as R7, stopped in global route (EST-0104)
     - not timed
     -
     -
     -
     -
     -
     -
   * - R9
     - 7af9b5c
     - make signoff from a clean checkout, stopped in the clock tree stage (EST-0104)
     - not timed
     -
     -
     -
     -
     -
     -
   * - R10
     - ce1e413 (release 1.0)
     - make signoff from a clean checkout, then --release: SIGNOFF PASS in both; repeats R6 exactly; own clock check fails (skew 32.3 ps)
     - +26.2
     - 0
     - +8.8 ps at FF (func and shift)
     - 0 (12.56%)
     - 0 router, 0 judged
     - 6,972
     - 54,720
   * - R11
     - working tree after c454c5f
     - R10's placement, designed root buffer and SRAM arms, routed clock balance (9 swaps): core_clk skew 24.5 / 26.0 ps; reg_clk leaf at 83.3 ps slew (TT, found in R12)
     - +24.2 (flow)
     - 0
     - +8.7 ps (flow)
     - 0 (12.69%)
     - 0 router
     - 6,973
     - 54,729
   * - R12
     - f7bc78a
     - make signoff from a clean checkout: SIGNOFF FAIL (routing, drc, lvs from wires written after an in-session extraction; clocks 83.3 ps slew; electrical 320.2 ps)
     - +24.2
     - 0
     - +8.6 ps at FF
     - 0 (12.69%)
     - 21,279 in sign-off
     - 6,973
     - 54,729
   * - R13
     - 2b4a023
     - as R12 with the extraction in a session of its own: SIGNOFF FAIL with 26 passed; routing, drc and lvs pass, clocks (83.3 ps) and electrical (320.2 ps) fail as in R12
     - +24.2
     - 0
     - +8.6 ps at FF
     - 0 (12.69%)
     - 0 router, 0 judged
     - 6,973
     - 54,729
   * - R14
     - d5a4a1c (release 1.1)
     - make signoff from a clean checkout, then --release: SIGNOFF PASS in both (28 and 29 checks); repeats R10 up to the routed database; routed clock balance, 15 swaps; own clock check passes (skew 23.9 / 24.8 ps)
     - +32.8
     - 0
     - +8.8 ps at FF (func and shift)
     - 0 (12.56%)
     - 0 router, 0 judged
     - 6,972
     - 54,720

   * - E11
     - 94fc6ba
     - release 1.2's ECO on R14's database (6 threads): 118 cells, 221 nets rerouted, one other net moved; sign-off 29 passed, record not yet written
     - +33.3
     - 0
     - +8.9 ps at FF (func and shift)
     - 0 (12.78%, fresh route)
     - 0 router, 0 judged
     - 6,983
     - 54,838
   * - R15
     - b5dbad4 (release 1.2)
     - make signoff from a clean checkout, then --release on both configurations: SIGNOFF PASS in all four (28, 29; 29, 30 checks); repeats R14 for release 1.1 and E11 for the ECO byte for byte
     - +33.3
     - 0
     - +8.9 ps at FF (func and shift)
     - 0 (12.78%, fresh route)
     - 0 router, 0 judged
     - 6,983
     - 54,838
   * - E12
     - working tree after cf3739b
     - routed repair with other wires held, forced by a 12 ps hold margin, on R15's release 1.1 database (6 threads): repair took barred HB4xp67 cells, rerun as E13
     - +32.8
     - 0
     - +9.0 ps at FF
     - 0
     -
     -
     -
   * - E13
     - working tree after cf3739b
     - as E12 with the barred cells applied: 5 hold buffers, 10 nets rerouted, 55,357 wires held, no other net moved (``routed_hold.rst``)
     - +32.8
     - 0
     - +12.2 ps at FF
     - 0
     - 0 router
     -
     -
   * - E14
     - working tree after cf3739b
     - leakage stage on R15's release 1.1 ``5_route.odb``: no swap, the layout comparison took in the threshold implant layers
     - +32.8
     - 0
     - +9.0 ps at FF
     - 0
     -
     -
     -
   * - E15
     - working tree after cf3739b
     - leakage stage as E14 with the implant layers left out: standard-cell leakage at TT 137.6 to 37.0 uW, SLVT 20.1 to 3.4% (``leakage.rst``)
     - +20.0
     - 0
     - +11.9 ps at FF
     - 0
     -
     -
     -
   * - E16
     - working tree after cf3739b
     - leakage stage on E13's repaired database, every wire unchanged
     - +20.0
     - 0
     -
     - 0
     -
     -
     -
   * - D1
     - working tree after cf3739b
     - release 1.3's RTL to global route, stopped: SRAM gates at the macro pins gave 380 ps of clock slew and capture SRAM clocks 133 to 145 ps after their target (``gating_runs.rst``)
     - +17.4 (clock tree)
     - 0
     - +15.0 ps (clock tree)
     -
     -
     -
     -
   * - D2
     - working tree after cf3739b
     - SRAM gates ahead of the branch buffers, stopped in global route to add the coefficient memory's gate
     -
     -
     -
     -
     -
     -
     -
   * - D3
     - be33a72
     - to the routed repair, stopped in the clock balance at 31.4 ps: history gates spanning both halves, skew 52.1 ps before the balance
     - +12.8 (global route)
     - 0
     - +14.3 ps (global route)
     - 0 (12.17%)
     -
     -
     -
   * - D4
     - 52d2146, routed stages of 5fcb3fe
     - to the final stage and sign-off: skew 24.9 ps after 23 swaps, one hold buffer by the routed repair with 53,958 wires held; clock check failed on insertion (313.5 ps core_clk, 324.7 ps reg_clk) and sign-off on 11 slew misses left by the leakage stage; power 33.6 mW
     - +20.0
     - 0
     - +11.3 ps at FF
     - 0
     - 0 router, 0 judged
     - 6,840
     - 53,466
   * - C1 to C3
     - working tree after 5fcb3fe
     - clock tree stage alone on D4's placement: the register gates on a buffer per feed (C1), on buffers beside the centre buffer (C2), and SLVT SRAM gates (C3); latest tap 369.2 to 323.9 ps
     -
     -
     -
     -
     -
     -
     -
   * - R16
     - 5fcb3fe
     - release run from a clean checkout, stopped in detailed route once D4 showed the insertion miss; R18 (47e1b36) was stopped in detailed route once E17 had failed, and R19 (2cd8898) in floorplan once E18 had
     -
     -
     -
     -
     -
     -
     -
   * - R17
     - c9f7dd6 (release 1.3)
     - make signoff from a clean checkout, then --release: SIGNOFF FAIL on electrical alone (27 passed; --release 28 passed), every own script passed; power 33.5 mW; views at the commit stopped on the SS shift model (``final_r17.rst``)
     - +20.0
     - 0
     - +13.3 ps at FF (func and shift)
     - 0 (11.97%)
     - 0 router, 0 judged
     - 6,868
     - 53,881
   * - E17
     - 47e1b36
     - routed repair with ``repair_design`` on a copy of R17's routed database: one buffer on the 112-pin select net, its route between the held wires left 7 markers and the stage stopped
     - +39.8
     - 0
     - +8.3 ps at FF
     - 0
     - 7 router
     -
     -
   * - E18
     - 2cd8898
     - routed repair with driver swaps for slew on the same copy: the driver to SLVT, 34 pins over the slew limit, then 33
     - +39.8
     - 0
     - +8.3 ps at FF
     - 0
     - 0 router
     -
     -
   * - R20
     - 37ac8c7
     - make signoff from a clean checkout with a 20% slew margin from placement: 44 pins over the slew limit at FF, and a ``reg_clk`` leaf at 87.6 ps of clock pin slew after a balance swap; the flow went back to c9f7dd6's scripts
     - +20.0
     - 0
     - +7.3 ps (leakage stage)
     - 0 (11.99%)
     -
     -
     -
   * - T21
     - 8afa9b5
     - first run of release 1.4's RTL (``scan_en`` test enables, one-hot capture select, fanout limit 64): the global-route check stopped the flow on 24 pins at SS and 16 at FF, long 2-pin nets behind small buffers (``grt_check.rst``)
     - +11.3 (global route)
     - 0
     - +15.0 ps (global route)
     - 0 (12.07%)
     -
     -
     -
   * - T21, second pass
     - 18d56c6
     - the same build from placement, with long wires split at 60 um: global-route check passed; sign-off failed ``clocks`` on a ``reg_clk`` leaf at 84.1 ps of clock pin slew at TT (6 pins), every other check passed, ``electrical`` with no pin over (worst slew 0.284 ns at SS); ``make view-set``: 172 of 172 (``shift_timing.rst``)
     - +20.0
     - 0
     - +10.6 ps at FF
     - 0 (12.08%)
     - 0 router, 0 judged
     - 6,961
     - 54,860
   * - T21, third pass
     - edadd02
     - the same build from the clock tree stage, with far leaf drivers moved to their flip-flops (12 moved): every sign-off check passed but ``record`` (run without ``--record``), every own script passed, power 33.9 mW
     - +20.0
     - 0
     - +12.6 ps at FF
     - 0 (12.09%)
     - 0 router, 0 judged
     - 6,968
     - 54,953
   * - R21
     - bde1a6d
     - release run of 1.4: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, SIGNOFF PASS with every own script passing, ``--release`` PASS (29 checks), ``make views`` 172 of 172; the flow repeated T21's third pass exactly (``final_r21.rst``)
     - +20.0
     - 0
     - +12.6 ps at FF
     - 0 (12.09%)
     - 0 router, 0 judged
     - 6,968
     - 54,953
   * - T22
     - 97b0326
     - development run of release 1.5: 1,400 spare cells in 40 clusters of 35, and the trunk script's root buffer; sign-off passed every check but ``record`` (cell area 2.0% over R21's), ``scripts/check_floorplan.py`` failed on the spare flip-flops outside the chains (DR40), the other own scripts passed, power 33.9 mW (``spares.rst``)
     - +20.0
     - 0
     - +13.6 ps at FF
     - 0 (12.06%)
     - 0 router, 0 judged
     - 7,110
     - 56,160
   * - R22, attempts 1 to 5
     - 8624a30, 22ccad8, e8360f6, 4b9c56e, 2340e2a
     - release runs of 1.5 from clean checkouts, each stopped by the global-route electrical check (18, 1, 8, 52 and 26 pins over once scaled), each cause fixed in the next commit (``final_r22.rst``)
     - not routed
     -
     -
     - 0 (12.15 to 12.18%)
     - not run
     -
     -
   * - R22
     - 5a68b43
     - release run of 1.5, sixth attempt: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, SIGNOFF PASS with every own script passing (9), 1,880 spare cells checked in place (``final_r22.rst``)
     - +20.0
     - 0
     - +13.2 ps at FF
     - 0 (12.18%)
     - 0 router, 0 judged
     - 7,174
     - 56,976
   * - R23
     - 5a68b43
     - release 1.5 rebuilt: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, SIGNOFF PASS, 9 own scripts passing, figures equal to R22's record; the start of the ECO (``eco_overflow.rst``)
     - +20.0
     - 0
     - +13.2 ps at FF
     - 0 (12.18%)
     - 0 router, 0 judged
     - 7,174
     - 56,976
   * - E19
     - working tree
     - release 1.6's ECO on R23: two spares connected, 5 nets rerouted, 0 markers; sign-off failed ``design`` (13 bench runs) and ``record`` (no row yet), and ``scripts/check_spares.py --used`` failed on the used spares without dont_touch (``eco_overflow.rst``)
     - +20.0
     - 0
     - +13.2 ps at FF
     - 0 (12.21%)
     - 0 router, 0 judged
     - 7,174
     - 56,976
   * - E20
     - working tree
     - the ECO as released: same route as E19, spare check passing, ``design``, ``bench``, ``coverage``, ``frozen`` and ``equiv`` passing, probe counting 8 race cycles, views 172 of 172
     - +20.0
     - 0
     - +13.2 ps at FF
     - 0 (12.21%)
     - 0 router, 0 judged
     - 7,174
     - 56,976
   * - R24
     - c51b4d9
     - release run of 1.6: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, release 1.5 rebuilt (its final database byte-equal to R23's) and the ECO made on it (its routed database byte-equal to E20's); SIGNOFF PASS for both configurations, 18 own scripts passing (``eco_overflow.rst``)
     - +20.0
     - 0
     - +13.2 ps at FF
     - 0 (12.21%)
     - 0 router, 0 judged
     - 7,174
     - 56,976

Runs marked "working tree" used RTL and scripts between two commits, while
the RTL and flow were still being written; P3 is the first run of committed
files. Records: ``eco_overflow.rst`` (R23, E19, E20 and R24, release 1.6's ECO), ``final_r22.rst`` (R22 and its five stopped attempts, release 1.5), ``spares.rst`` (T22, spare cells and the clock root), ``clock_edges.rst`` (the clock edge bench and its mutant draws), ``final_r21.rst`` (R21, release 1.4), ``grt_check.rst`` (T21's first pass and the global-route check on R17), ``select_net.rst`` (R17's select net), ``shift_timing.rst`` (T21's second pass, shift timing of the gated chains), ``final_r17.rst`` (R17, release 1.3, E17, E18, R20), ``gating_runs.rst`` (D1 to D4, C1 to C3, release 1.3's layout), ``routed_hold.rst`` (E12, E13), ``leakage.rst`` (E14 to E16), ``power.rst`` (power breakdowns), ``mutants_gating.rst``, ``final_r15.rst`` (R15, release 1.2), ``eco_clip.rst`` (E8 to E11, release 1.2's ECO), ``final_r14.rst`` (R14, release 1.1), ``final_r10.rst`` (R10, release 1.0), ``clock_trunk.rst`` (T1 to T12, R5 to R9, T16, T20, R11 to R13), ``routed_repair.rst`` (E2 to E7), ``lane_zones.rst`` (T6, T13 to T15, T17 to T19),
``views.rst``, ``mutant_draws.rst``, ``final_r3.rst`` (R3 and R4), ``clock_fixes.rst`` (B1 to B4 and E1),
``final_r2.rst`` (R2), ``clock_route.rst`` (R1), ``synthesis.rst`` (S1, S2, recipe and lane count) and
``placement.rst`` (P1 to P3). Cell counts and areas leave out the macros, taps and fill.
