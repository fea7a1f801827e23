=====================================================================
T3: insertion delay of clk, the branch balance (attempt ten)
=====================================================================

Aim: the insertion delay of clk from the corner pin within 350 ps at SS.
Run F14 (release 1.1) gave 386.0 ps after the ECO and 385.6 ps before it.

Method
======

Each tree was built from run F14's placed database (3_place.odb, md5
7a24ece473fb2b72c58a015ee1886d74) with the tree stage of the commit under
test, then carried through the post-tree repair, global route and detailed
route of the flow (``make route``, a folder of its own per trial). The routed
database was measured at SS on the extraction that the ECO writes before any
change (5_3_eco.spef) with scripts/clock_branches.tcl: for each branch head on
the root net the mean, earliest and latest sink, and the latest sinks' paths
cell by cell. The delay chains of each branch were read from the same session
(arrival at the chain's first input against the arrival at the cell after
it). The same was done on run F14's own databases (4_1_cts.odb on placement
estimates, 5_2_detail_route.odb on 5_3_eco.spef) to find where its latency
came from.

Where run F14's latency came from
=================================

On F14's extraction before the ECO the sinks ran from 292.1 to 385.6 ps. The
latest, ring pair 2, sits behind a chain of four delay buffers (68.0 ps).
Taking each branch's chain out of its latest sink gives the latency that the
tree itself sets; the slowest branches without their chains were:

.. list-table:: Run F14, SS, extraction before the ECO (ps)
   :header-rows: 1

   * - Branch
     - Chain
     - Latest sink
     - Latest without the chain
   * - register tree (clkdelay_10)
     - 1 buffer, 22.8
     - 367.7
     - 344.9
   * - peak search gate 6 (clkdelay_52)
     - 1 buffer, 23.8
     - 365.2
     - 341.4
   * - peak search gate 4
     - none
     - 328.3
     - 328.3
   * - ring pair 2 (clkdelay_21)
     - 4 buffers, 68.0
     - 385.6
     - 317.6
   * - datapath gate
     - none
     - 319.3
     - 319.3
   * - ring pair 0 (clkdelay_27)
     - 4 buffers, 67.2
     - 372.9
     - 305.7

The chains were sized on placement estimates to bring every branch's mean
sink to the slowest mean, which the estimates gave to the datapath gate
(359.1 ps). On extraction the datapath gate's mean was 308.1 ps. Against
extraction, the estimates put the trunk 20 ps late (root input 101.3 against
81.3 ps) and the branch means 51.2 ps late to 28.8 ps early; beside the
trunk's common offset, a branch lay between 31 ps late and 49 ps early. The
chains, sized to the wrong slowest branch, lifted branches that were already
late, and a branch of wide spread (the ring pairs', 55 ps between earliest and
latest sink) ended a spread's worth over its mean. The latest branch after
routing cannot be made earlier by the ECO's clock balance, which only slows
cells.

Three other readings from the same databases:

- The trunk's 0.16 um rule is not seen by extraction. The 45.4 um M6 segment
  of clk_trunk_net_1 reads 540.9 ohm (11.9 ohm/um, M6's value at its minimum
  width of 0.032 um) in the flow's SPEF and in sign-off's, which are the same
  extraction. That is why the wide trunk of run F6 gained about 1 ps, and why
  a wider rule on the tree's own nets would gain nothing in the figures that
  sign-off and scripts/clock_skew.tcl read. No wider rule was tried.
- Some clock nets route on M4 and M5 although the router is given M6 and M7
  for clocks: the global route's guides of clknet_4_6__leaf_clk_trunk_net_2_regs
  lie on M4 (47), M5 (27), M6 (11) and M7 (3), and a feed of the late leaves
  (217.5 um) routed 82 um on M4 and 124 um on M5 for 65.5 ps of wire. This was
  not pursued.
- The split root of run T2 (trial E4, routed) did not carry to extraction:
  three BUFx24 on the trunk's last net raised that net's wire from 18.6 to
  29.2 ps, and the root cell fell only from 44.4 to 40.7 ps.

Changes
=======

N1 (commit dc87653): the branch balance of the tree stage works on each
branch's latest sink, not its mean. A branch gets a chain up to a band of
CTS_BALANCE_BAND_PS = 30 ps under the latest sink of the slowest branch
without a chain (30 ps is the spread of the estimates' error seen above);
a branch within the band gets none, and the ECO's clock balance takes the
skew that the band leaves, on extraction. The chains are of BUFx2 (0.53 fF
on the root net, where a BUFx12f put 2.34 fF). The target follows the slowest
branch without a chain from pass to pass, since the small chain inputs speed
up the root.

N2 (commit 3f9d239): N1, and long inner clock nets cut by copies of their
driver. A tree buffer below the root that drives only tree buffers over more
than CTS_NET_SPAN_UM = 100 um of half perimeter has its loads cut in two along
the longer side, again and again, until each group spans at most
CTS_GROUP_SPAN_UM = 80 um; the driver serves the first group, a copy each
other, each at its group's centre and all on the driver's input net, so no
level is added (T2's intermediate level added one). On F14's placement 21
nets were cut by 49 copies.

Results
=======

.. list-table:: Latest sink of clk at SS (ps), from run F14's placement
   :header-rows: 1

   * - Tree
     - Placement estimates
     - Extraction before the ECO
     - Slowest branches on extraction
   * - F14 (release 1.1)
     - 390.2
     - 385.6
     - ring pair 2 (4-buffer chain) 385.6, late-leaf feed 382.7
   * - N1: balance on latest sinks with a band, BUFx2 chains
     - 355.2
     - 359.1
     - register tree 359.1, ring pair 2 (2-buffer chain) 353.0, peak search
       gate 4 338.1
   * - N2: N1 and long inner nets cut by driver copies
     - 351.0
     - 346.5
     - register tree 346.5, ring pair 0 (2-buffer chain) 343.4, ring pair 2
       333.9

N1 took the latest sink from 385.6 to 359.1 ps; its slowest branch, the
register tree, had no chain and reached its latest sinks through one net of
161.5 um to 10 leaf buffers with 51.1 ps of wire. N2 cut that net: the
register tree's latest path now runs through a copy driving 75.8 um (30.4 ps
of wire), and its latest sink is 346.5 ps. The trunk's last net, the same
trunk in both, took 27.3 ps of wire in N1 and 20.3 ps in N2 (routing of the
same net in two databases).

N1 was run at 8 threads and N2 at 6. N1's tree stage and global route matched
run F15's (the same commit from a clean clone, 8 threads) by md5; F15 was
stopped at the detailed route once N1's extraction had shown 359.1 ps. N1's
ECO was not completed: its session stopped at the hold cells' routing when
the trial's build link was pointed at N2's folder, and it was not run again.
N1's ECO clock balance had taken its sinks from 257.7 to 359.1 ps to 291.9 to
358.8 ps at SS (66.9 ps apart) before that.

N2 carried on
=============

N2 went on through the flow's ECO and final database (``make route`` at 6
threads, then 6_1_final.tcl and scripts/clock_skew.tcl by hand, in N2's
folder). Sign-off was not run on it.

::

  clock balance: 923 cells, 10321 sinks from 258.6 to 346.5 ps at SS, 155.1 to 216.2 ps at FF
  clock balance: 50 cells to a slower Vt, sinks from 301.5 to 345.5 ps at SS, 171.6 to 215.3 ps at FF
  clock-pin slew at TT: 10093 pins, worst 52.4 ps at u_shift_map.pairing[109]$_DFF_P_/CLK, bound 57 ps
  ECO hold cells: 292 cells added, 2 resized or moved, 588 nets routed again
  ECO, after the swaps and the hold cells, on extracted parasitics: worst slack max 6.8, worst slack min 7.7
  clock-pin slew at TT: 10093 pins, worst 52.6 ps at u_shift_map.pairing[109]$_DFF_P_/CLK, bound 57 ps

  clock_skew SS: clk all 301.4 to 345.2 ps, skew 43.8 ps: PASS
  clock_skew TT: clk all 235.6 to 281.3 ps, skew 45.8 ps: PASS

Against run F14 at the same points: the ECO's balance started from 93.5 ps
of spread (N2: 87.9) and swapped 285 cells (N2: 50); the clock-pin slew at TT
was 60.0 ps before the ECO's sizing (N2: 52.4, so no leaf driver was sized);
the ECO added 895 hold cells (N2: 292). The worst setup slack in the flow's
session, 6.8 ps against F14's 12.6, is against the flow's repair constraints,
not sign-off's.

F16: the release run of release 1.2
===================================

Run F16 ran ``make signoff THREADS=8 RECORD=1`` from a clean clone of commit
2a16e51 (N2's flow; the commit after 3f9d239 changes only comments in
4_1_cts.tcl and backend.mk) beside the project, with an empty build folder, in
124 minutes on 8 threads (N2's final stage and clock checks shared the machine
for part of it). Its tree and routing gave the same clock figures as N2 at 6
threads. A first start of F16, from a clean clone of 3f9d239,
was stopped after about 25 minutes, before routing, so that the release
commit would carry the corrected comments of 2a16e51; its folder was removed.
The layout picture (runs/images/routed.png) is F16's final database.

::

  ECO hold cells: 292 cells added, 2 resized or moved, 588 nets routed again
  SIGNOFF PASS jdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  clock_skew SS: clk all 301.4 to 345.2 ps, skew 43.8 ps: PASS
  clock_skew TT: clk all 235.6 to 281.3 ps, skew 45.8 ps: PASS
  clock_skew FF: clk all 198.9 to 248.9 ps, skew 50.0 ps: PASS
  SLVT 3896 4.59%

  signoff-run 0 947 s
  check-skew 0 129 s
  scan-flush 0 74 s
  four-state 0 13 s
  vt-share 0 1 s
  check-floorplan 0 11 s
  check-handoff 0 110 s

Sign-off's figures: setup +6.8 ps func SS, +91.3 TT, +130.2 FF, shift +5.60
ns; hold +13.9 ps SS, +12.8 TT, +7.7 FF; clock-pin slew 52.6 ps at TT; port
skew 31.1 ps; power 71.6 mW (6.9 mW clock, 40.3 mW SRAM) and IR drop 0.89%
(estimates, typical SRAM views); 84,963 placed cells. The run wrote
runs/signoff.csv, so its record check had nothing to compare.

Result
======

The insertion delay of clk is 345.2 ps at SS, within the 350 ps limit, with
every other figure passing: release 1.2. Its margin is 4.8 ps. What sets it is
the register tree (a driver copy's 75.8 um net with 30.4 ps of wire), then the
ring pairs behind their chains. Not built: a leaf split by wire length and a
clock rule of width, which extraction would not credit.
