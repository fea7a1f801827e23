=============
Runs of jdc
=============

Each row is one run of the flow on the full design (LAGS = 5 from S2 on). Timing
is at SS (0.63 V, 100 C) in func mode with 5% OCV and 27 ps setup uncertainty.
Before the clock tree the clocks are ideal. Area is the placed standard-cell and
macro area. The last column names the record of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 10 8 8 6 10 29

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - 82404d6
     - synthesis, LAGS 5, 7, 9
     - -538 (LAGS 7)
     -
     -
     -
     -
     - 23,300 to 25,400
     - S1: first synthesis and the choice of LAGS
   * - S2
     - 1708831
     - synthesis
     - -57.8
     - -1,087
     -
     -
     -
     - 23,311
     - P2: first placement of the full block
   * - P1
     - 1708831 (earlier scripts)
     - detailed placement, no chains
     - -7.8
     - -15.8
     -
     -
     -
     - 24,959
     - P2: first placement of the full block
   * - P2
     - 1708831
     - detailed placement, 16 chains
     - -7.1
     - -20.0
     -
     - 0 (trial route)
     -
     - 24,960
     - P2: first placement of the full block
   * - C1
     - 1708831
     - clock tree, trial
     - -461 (before repair)
     -
     - -95.9
     -
     -
     -
     - C1 and G1: first clock tree and global route
   * - G1
     - 1708831
     - global route after C1, no repair
     - -545.5
     - -70,000
     - -90.7
     - 0
     -
     -
     - C1 and G1: first clock tree and global route
   * - C2
     - f32c4ad, C1's tree
     - clock tree and bounded repair on P2
     - -60.2
     - -2,416
     - -78.9
     -
     -
     - 25,866
     - C2 and G2: clock tree, repair and global route
   * - G2
     - f32c4ad, C1's tree
     - global route after C2
     - -99.0
     - -12,339
     - -65.9
     - 0
     -
     -
     - C2 and G2: clock tree, repair and global route
   * - D1
     - f32c4ad
     - detailed route of G2
     -
     -
     -
     -
     - 0 router violations after 5 passes
     -
     - C2 and G2: clock tree, repair and global route
   * - C3
     - f32c4ad
     - balanced clock tree, trial on a copy of P2
     -
     -
     -
     -
     -
     -
     - C2 and G2: clock tree, repair and global route
   * - F1
     - f32c4ad, C1's tree
     - fill, extraction and GDS of D1
     - -59.4
     - -2,383
     - -62.1
     - 0
     - 0 (router)
     -
     - F1: the first routed database and GDS
   * - F2
     - 2736abe
     - make signoff from a clean checkout: GDS, hand-off views, full sign-off
     - -30.5 (sign-off)
     - -440 (sign-off, 60 endpoints)
     - -49.3 (FF)
     - 0
     - 0 (98 of 486 windows)
     - 25,749
     - F2: make signoff from a clean checkout, first full run
   * - F3
     - 5030fc6
     - make signoff from a clean checkout; ECO took the wires off 1,570 nets
     - -26.5 (sign-off)
     - -238 (19 endpoints)
     - -22.5 (FF)
     - 0
     - fail (ECO stubs)
     - 25,834
     - F3: make signoff at 5030fc6, the ECO that lost 1,570 nets
   * - F4
     - 7c66bc0
     - back end from F3's placement with 40 ps hold margin, stopped after the ECO
     - -3.5 (ECO estimate)
     - -5 (ECO estimate)
     - -67.4 (flow, FF)
     - 0
     -
     -
     - F3 record, and the commit that set the margin back
   * - F3b
     - 827c22f
     - F3's routed database through the corrected ECO, fill, GDS, hand-off views, full sign-off
     - -32.9 (sign-off)
     - -454 (21 endpoints)
     - -22.5 (FF, 128 endpoints)
     - 0
     - 0 (98 of 486 windows)
     - 25,834
     - F3b: the corrected ECO on F3's routed database
   * - H1
     - 309bc69, F3b's tree
     - scan restitch by leaf and the post-tree repair on F3b's 4_1_cts.odb
     - -56.8 (placement estimate)
     - -3,081
     - -1.7 (shift FF, estimate)
     -
     -
     - 25,798
     - H1: scan chains restitched on the tree
   * - IR1
     - e5d33cf, F3b's placement
     - new power grid rebuilt on F3b's database: IR estimate and global route
     -
     -
     -
     - 0
     -
     -
     - IR1: grid rebuilt from run F3b's IR figures
   * - V1
     - f85fba7, F3b's database
     - hand-off views built and read back
     -
     -
     -
     -
     -
     -
     - V1: hand-off views of run F3b and their read-back
   * - F5a
     - 2ff740a, F3's placement
     - wide trunk rule, 15 ps setup margin and the slew ECO, to the final database
     - -29.6 (flow)
     - -290 (flow)
     - -15.0 (flow, FF)
     - 0
     - 0 (router)
     -
     - F5a: wide trunk wires and the slew ECO
   * - F5
     - 664e1f2
     - make signoff from a clean checkout: registered reference port, new grid, restitch, no ECO hold step
     - +12.8 (sign-off)
     - 0
     - -21.5 (FF, 199 endpoints)
     - 0
     - 0 (sign-off's windows)
     -
     - F5: make signoff with the registered port and the new grid
   * - F6
     - 8a346b8 (86d8b00 at sign-off)
     - make signoff from a clean checkout, RECORD=1: the closing and release run
     - +10.7 (sign-off)
     - 0
     - -35.6 (FF, 18 endpoints)
     - 0
     - 0 (sign-off's windows)
     - 25,186 (cells 11,604 + macros 14,582)
     - F6: make signoff, the closing and release run
   * - C3
     - e967079, F6's placement
     - tree built on the routed clock wire values, to detailed route (no ECO)
     - -36.4 (extracted)
     - -2,148 (extracted)
     - -20.5 (FF, 83 endpoints)
     - 0
     - 0 (router)
     -
     - C3: the clock tree built on the routed wire values
   * - H2
     - e967079, F6's ECO database
     - hold delay cells routed again, three ways (H2a to H2c)
     - +10.8 (H2c)
     - 0 (H2c)
     - +8.6 (FF, H2c)
     - 0
     - 0 (router)
     -
     - H2: hold delay cells in the routed ECO
   * - C4
     - C3's routed database
     - delay buffers taken out of late branches after routing, routed again (not in the flow)
     - -31.0 (extracted)
     -
     - -26.2 (FF, 311 endpoints)
     - 0
     - 0 (router)
     -
     - C4: root balance again after routing (failed)
   * - F7
     - 30ca269
     - make signoff from a clean checkout; stopped in the ECO's detailed route (DRT-1231)
     - -22.1 (after the Vt swaps, parasitics before them)
     - -40.8
     - -48.0 (FF, before the ECO)
     - 0
     -
     -
     - F7: make signoff with the new tree, floorplan and ECO
   * - F7b
     - f19ed6b, F7's routed database
     - the ECO with setup sizing and the new route, then make signoff
     - -6.5 (sign-off)
     - -6.5
     - +3.1 (repair view; sign-off passes)
     - 0
     - 12 (sign-off, at the trunk)
     - 26,244 (cells 11,662 + macros 14,582)
     - F7: make signoff with the new tree, floorplan and ECO
   * - F7c
     - F7b's ECO database
     - ECO route with the trunk nets routed again, fill, final, GDS (not kept)
     - -5.0 (flow's extraction)
     - -5.0
     - +0.6 (repair view)
     - 0
     - 0 (sign-off routing)
     -
     - F7c and F7d: the ECO route beside the trunk
   * - F7d
     - dacd1f6, F7b's ECO database
     - ECO route with the kept trunk patched at full width, fill, final, GDS
     - -6.5 (flow's extraction)
     - -6.5
     - +3.1 (repair view)
     - 0
     - 0 (sign-off routing)
     - 26,244 (cells 11,662 + macros 14,582)
     - F7c and F7d: the ECO route beside the trunk
   * - C5
     - f69848d, F7b's final database
     - clock balance by Vt on the routed tree, no data repair after it
     - -19.3 (sign-off, SS-only balance)
     -
     - +4.3 (sign-off)
     - 0
     - 0 (no wire changed)
     -
     - C5: clock balance on the routed tree by Vt
   * - E1
     - parent of f69848d, F7's routed database
     - the ECO with the clock balance at SS, to its route
     - +11.0 (func SDC, extracted)
     -
     - +6.9 (repair view, FF)
     - 0
     - 0 (router)
     -
     - E1: the ECO with the clock balance on F7's routed database
   * - F8
     - ad88af0, ECO on at 445f23b
     - make signoff from a clean clone, with the clock balance and the trunk patches in the ECO
     - +9.6 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,233 (cells 11,651 + macros 14,582)
     - F8: make signoff with the clock balance in the ECO
   * - F9
     - 7148b8a from F8's detailed route
     - ECO with slew checked after the hold swaps, to sign-off
     - +12.8 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,233 (cells 11,651 + macros 14,582)
     - F9: the ECO with slew checked after the hold swaps
   * - F10
     - 7148b8a, clean clone
     - make signoff from a clean clone, record on
     - +6.8 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 26,232 (cells 11,650 + macros 14,582)
     - F10: make signoff from a clean clone at 7148b8a
   * - F11
     - 32cba84 to the detailed route, dbb0da7 from the ECO
     - make signoff with the clock-pin slew step in the ECO, record on
     - +11.9 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,233 (cells 11,651 + macros 14,582)
     - F11: make signoff with the clock-pin slew step in the ECO
   * - F12
     - 95a1f47, clean clone (flow of dbb0da7)
     - make signoff from a clean clone, record compared
     - +8.2 (sign-off)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,232 (cells 11,650 + macros 14,582)
     - F12: make signoff from a clean clone, record compared
   * - T1
     - 1ebd5ac
     - tree stage twice from F13's placement, and F13's own
     -
     -
     -
     -
     -
     -
     - T1: the tree stage repeats its database
   * - T2
     - 3d445ee and the branch tree-1.2, F13's placement
     - tree stage, post-tree repair and global route of five trees; E4 routed to the final database (insertion 383.7 ps at SS)
     - -6.2 (post-tree repair, flow's constraints)
     -
     -
     -
     -
     -
     - T2: insertion delay of clk, the tree's structure
   * - F13
     - 1ebd5ac, clean clone
     - make signoff, record on; stopped at the first timing model, completed by hand
     - +12.6 (sign-off, completed by hand)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,226 (cells 11,644 + macros 14,582)
     - F14: the release run of release 1.1 (F13 in it)
   * - F14
     - 95dfa0a, clean clone
     - make signoff, record on: release run of release 1.1
     - +12.6 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,226 (cells 11,644 + macros 14,582)
     - F14: the release run of release 1.1
   * - N1
     - dc87653 (branch tree-1.3), F14's placement, 8 threads
     - tree stage with the branch balance on latest sinks and a band, routed; ECO stopped at its hold cells' routing
     -
     -
     -
     -
     -
     -
     - T3: insertion delay of clk, the branch balance
   * - F15
     - dc87653, clean clone
     - make signoff, stopped in the detailed route once N1 had shown 359.1 ps at SS (tree and global route identical to N1's by md5)
     -
     -
     -
     -
     -
     -
     - T3: insertion delay of clk, the branch balance
   * - N2
     - 3f9d239 (branch tree-1.3), F14's placement, 6 threads
     - N1 and long inner clock nets cut by driver copies, routed to the final database (insertion 345.2 ps at SS, skew 43.8 ps; sign-off not run)
     - +6.8 (flow's ECO session)
     -
     - +7.7 (flow's ECO session)
     -
     -
     -
     - T3: insertion delay of clk, the branch balance
   * - F16 (first start)
     - 3f9d239, clean clone
     - make signoff, stopped after about 25 minutes before routing, to run from 2a16e51 (comments corrected)
     -
     -
     -
     -
     -
     -
     - T3: insertion delay of clk, the branch balance
   * - F16
     - 2a16e51, clean clone
     - make signoff, record on: release run of release 1.2 (insertion 345.2 ps at SS)
     - +6.8 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,138 (cells 11,556 + macros 14,582)
     - T3: insertion delay of clk, the branch balance
   * - F16R
     - 4632221, F16's build
     - signoff run signoff/jdc.toml --release on F16's final database: SIGNOFF PASS, 30 checks, record 19 of 19, 23.6 minutes on 8 threads
     - +6.8 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,138
     - Release notes, Release 1.2
   * - X1 to X12
     - cdc9a90 to cb093bc, F16's build
     - ECO trials of spare groups and decap fill on F16's routed database before fill: routing only the tie nets, pin reach, the scan flip-flop's M2, the router's checker
     - +6.7 (flow report, X12)
     - 0
     - +7.7 (flow report, FF, X12)
     -
     - 0 (sign-off, X12)
     -
     - X1: spare gates and decap as an ECO
   * - F17
     - bbfd37d, f8b9e47, 75030de; clean clone
     - make gds handoff at bbfd37d, then make signoff RECORD=1 from f8b9e47 (ECO steps at 75030de): release run of release 1.3, SIGNOFF PASS on jdc and jdc_eco1
     - +6.7 (sign-off, ECO)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,254 (cells 11,671.6 + macros 14,582)
     - X1: spare gates and decap as an ECO, section F17
   * - M1
     - 41179cf, F17's build
     - drt::check_drc on release 1.2's routed database (5_3_eco.odb, 6_final.odb), and once with the checker's tiles moved by half a tile
     -
     -
     -
     -
     - 375 (router's checker, all at its tile windows' edges; sign-off 0)
     -
     - M1: markers of the router's checker on release 1.2
   * - Y1 to Y6
     - 8137bd9 to 43927db, F17's build
     - ECO 2 trials of the scan output gates on release 1.3's final database: spare assignment, route of the changed nets, the router's checker and the repair route; Y6 through make and sign-off
     - +6.7 (sign-off, Y6)
     - 0
     - +7.7 (sign-off, FF, Y6)
     - 0
     - 0 (sign-off, Y6)
     - 26,254
     - Y1 to Y6: scan output gates as an ECO
   * - F18
     - 43927db; clean clone
     - make signoff RECORD=1: SIGNOFF PASS on jdc, jdc_eco1 and jdc_eco2; eco2-four-state failed on a script fault (fixed in 637bb08), so not a release
     - +6.7 (sign-off, ECO 2)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,254
     - Y1 to Y6: scan output gates as an ECO, section F18
   * - F19a
     - 372d305; clean clone
     - make signoff RECORD=1, stopped by hand in global placement after 15 minutes, so that the release run would take in the flush bench's capture and func steps (89ae0df); no result
     -
     -
     -
     -
     -
     -
     - Y1 to Y6: scan output gates as an ECO, section F19
   * - F19
     - 89ae0df; clean clone
     - make signoff RECORD=1: SIGNOFF PASS on jdc, jdc_eco1 and jdc_eco2, every project step passing, --release passing on all three; the release run of release 1.4
     - +6.7 (sign-off, ECO 2)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,254
     - Y1 to Y6: scan output gates as an ECO, section F19
   * - V2
     - f6341a3, F19's databases
     - hand-offs of release 1.2, ECO 1 and ECO 2 with shift-mode models, read back
     -
     -
     -
     -
     -
     -
     - V2: shift-mode timing models on run F19's databases
   * - G1
     - 5cfb51d, F19's databases
     - release 1.4's routed database timed at 800 ps
     - -82.2
     - -38,780
     - +13.9
     -
     -
     - 26,254
     - G1 onwards: the 1.25 GHz grade, section G1
   * - G0
     - 8fe567d; release 1.4 RTL at 800 ps
     - placement repair, stopped after 30 minutes in its first pass
     - -229.2 (before repair)
     - -83,629
     -
     -
     -
     -
     - G1 onwards, section G2 and G3
   * - G2
     - cbf266d; grade RTL of the ring and pixel path
     - placement repair, stopped in its first pass
     - -169.9 (before repair)
     - -64,072
     -
     -
     -
     -
     - G1 onwards, section G2 and G3
   * - G3
     - ca3d196 and a97892e; every grade change, ABC without dc2
     - detailed route, then the ECO stopped on a bracketed clock buffer name (fixed in b93f0e4); stopped in the rerun's hold passes
     - +38.3 (placed), -58.8 (global route), -60.9 before the ECO, +8.6 after its swaps
     - -130.0 (global route)
     - -29.0 (global route, estimate)
     - 0
     -
     - 24,970 (placed)
     - G1 onwards, section G2 and G3
   * - G4
     - 47baad1 with the grade's flow; 6 threads
     - the grade's flow, stopped in the placement repair: global placement spread the cells at a working density of 0.615
     - -441.2 (global placement), -293.1 (before repair)
     - -35,564
     -
     -
     -
     -
     - G1 onwards, section G4 and G4b
   * - G4b
     - G4 with placement density 0.65 (401a1b2)
     - the grade's flow through detailed routing; the ECO's hold cells failed legalization beside the decap (DPL-0036, 57 cells)
     - +18.6 (placed), -23.5 (global route), -12.0 before the ECO, +15.5 after its swaps
     - -33.8 (before the ECO)
     - -31.8 (FF, before the ECO)
     - 0
     - 0 (detailed route)
     - 26,129 (after the tree)
     - G1 onwards, section G4 and G4b
   * - G4c
     - G4b with the ECO's decap clearing (f1fb2f9)
     - final database: hold cells legalized with 1,758 decaps removed; 23 reference input paths miss setup
     - -24.3 (final, SS)
     - -296.2
     - +7.3 (final, FF)
     - 0
     - 0 (ECO route)
     - 26,239
     - G1 onwards, section G4c
   * - F20
     - abcbc9c; clean clone
     - make signoff RECORD=1 on the fixed RTL: SIGNOFF PASS on jdc and jdc_eco1 with every project step passing; ECO 2's build stopped in its repair route and the grade's routed ECO was stopped by the machine's memory; stopped after ECO 1's steps
     - +9.1 (sign-off, jdc)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,154
     - F20: the layouts of the fixed RTL
   * - F20a
     - b7680f0 on F20's ECO 1 database
     - ECO 2 again with the repair route's fix: SIGNOFF PASS on jdc_eco2, every project step passing
     - +9.1 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 26,273
     - F20, section F20a
   * - F20b
     - abcbc9c, F20's routed grade database; 6 threads
     - the grade's ECO, final database and hand-off again; sign-off of frozen, equiv, rtl, slack, electrical, clocks, structure, routing and ir: setup on 59 reference input paths and the register comparison fail, port buffers now pass; the clock tree misses its insertion and skew bars
     - -71.0 (flow, final), -73.9 (sign-off)
     - -1,551.7
     - +6.1 (FF)
     - 0
     - 0 (ECO route)
     - 26,358 (flow's design area)
     - F20, section F20b
   * - G5
     - 01019fe on F20b's grade databases; 3 threads
     - trials, no route: the ECO's hold repair against sign-off's reference register (601 hold cells where F20b added 870), the clock tree's latest branches, and the register comparison's unpartnered bits
     - +10.8 (guided database, estimates), +20.4 on the reference inputs
     - 0 (estimates)
     - +5.2 (estimates)
     -
     -
     -
     - G5: the grade's input hold, clock tree and RTL match
   * - F21
     - e257f52; clean clone
     - make signoff RECORD=1 on the disabled-channel hold fix, with the memory lock: jdc fails setup (-11.25 ps, 1 endpoint) and clock-pin slew at TT (75.6 ps), and the project's clock check fails on insertion (385.1 ps), all behind one late ring-pair branch; ECO 2's first route stopped on a short of a tie net; the grade fails setup on 41 reference input paths (-20.9 ps), its tree (452.4 ps of insertion delay) and decap (214.5 pF)
     - -11.3 (flow, final), -11.25 (sign-off)
     - -11.3
     - +7.6 (sign-off, TT)
     - 0
     - 0 (sign-off)
     - 26,442 (flow's design area)
     - F21: the layouts of the disabled-channel hold fix
   * - T4
     - af9b78b on F21's placement; 4 threads
     - the tree stage to global route with three passes of the long-net cut: latest sink 367.1 ps at global route (F21: 380.1 ps), the long net moved up to the ring pair's clock gate; at one pass the tree database is F21's byte for byte
     - -101.7 (global route, after repair)
     - -6,922.7
     - -63.8 (global route)
     -
     -
     -
     - F21, section Trial T4
   * - T5
     - 72fb297 on F21's ECO 1 database; 8 threads
     - ECO 2 with its first route leaving markers to the check and repair rounds: 11, 2, 2 and 3 markers on the 40 changed nets, no database
     -
     -
     -
     -
     - 3 markers on changed nets
     -
     - F21, section ECO 1 and ECO 2
   * - K1
     - 05f7d09 and a trial change, on F21's placement; 8 threads
     - the tree stage with the trunk's wide rule on 31 clock nets over 100 um: global routing kept its overflow through 50 extra iterations and dropped the trunk's own rule; stopped
     -
     -
     -
     - not removed
     -
     -
     - K1 to K3: long clock nets below the clock gates and heads
   * - K2
     - 05f7d09 and a trial change, on F21's placement; 8 threads
     - the tree stage with clock gates cut too, four passes: latest sink 389.0 ps at global route, behind the register tree's head net (241.6 um, seven loads)
     - -5.4 (tree stage)
     -
     - +11.6 (tree stage)
     -
     -
     -
     - K1 to K3: long clock nets below the clock gates and heads
   * - K3
     - 913d821's tree stage, on F21's placement; 8 threads
     - the tree stage with copies of root-net cells kept at the root, six passes: latest sink 334.6 ps at global route (F21 380.1)
     - +7.1 (tree stage)
     -
     - +12.8 (tree stage)
     -
     -
     -
     - K1 to K3: long clock nets below the clock gates and heads
   * - F22
     - 913d821; clean clone
     - make signoff RECORD=1 on the tree of trial K3: jdc, ECO 1 and ECO 2 fail slew on one net (334.9 ps, 32 pins) and clock-pin slew at TT (67.3 ps, 11 pins), ECO 2 routes 41 nets (goal 40), and the project's clock check fails on insertion (352.8 ps); setup and hold pass
     - +12.8 (flow, final), +12.75 (sign-off)
     - 0
     - +6.4 (flow), +6.38 (sign-off)
     - 0
     - 0 (sign-off)
     - 26,469 (flow's design area)
     - F22: the layouts on the tree with copied clock gates
   * - K4
     - 5b6f273 on F22's routed database; 4 threads
     - the ECO with the chain trim: four delay buffers out, insertion delay 345.3 ps at SS, skew 46.8 ps; the slow net and the slow leaf stay
     - +10.3 (flow, final)
     - 0
     - +9.1 (flow)
     -
     - 0 (ECO route)
     -
     - K4 and K5: the ECO's chain trim, leaf split and slew repair
   * - K5
     - 0e4dc93 and a repair_design call, on F22's routed database; 4 threads
     - the ECO with the chain trim and the leaf split: worst clock pin at TT 40.6 ps, insertion 345.4 ps, skew 50.2 ps; F22's slow net stays
     - +12.2 (flow, final)
     - 0
     - +6.0 (flow)
     -
     - 0 (ECO route)
     -
     - K4 and K5: the ECO's chain trim, leaf split and slew repair
   * - F23
     - 94a5462; clean clone, 7dae5d4's ECO 2 stage pulled in during the run
     - make signoff RECORD=1: SIGNOFF PASS on jdc and jdc_eco1 with every project script passing; ECO 2's first build stopped on a marker at one spare's pins, and ECO 2 built with the restart of 7dae5d4 gives SIGNOFF PASS jdc_eco2 (signed off by hand after the run's own step); insertion 345.3 ps, skew 49.7 ps, slew 263.1 ps
     - +9.9 (flow, final), +9.88 (sign-off)
     - 0
     - +5.6 (flow), +5.58 (sign-off; ECO 2 +1.44)
     - 0
     - 0 (sign-off)
     -
     - F23: the ECO's chain trim, leaf split and slow-net buffer
   * - E3
     - 94a5462 with spare_110_oa21 left out of ECO 2's choice by hand, on F23's ECO 1 database; 4 threads
     - ECO 2 without spare_110_oa21: seven groups, 40 changed nets, clean in the second repair round
     -
     -
     -
     -
     - 0 (ECO 2's checker)
     -
     - F23: the ECO's chain trim, leaf split and slow-net buffer
