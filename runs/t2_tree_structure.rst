=====================================================================
T2: insertion delay of clk, the tree's structure (attempt nine)
=====================================================================

Aim: the insertion delay of clk from the corner pin within 350 ps at SS,
fixed in the tree's structure rather than after routing. Run F11 left 387.7 ps
at SS after the ECO; the ECO's clock balance can only delay early branches.

Method
======

All trees were built from one placed database, 3_place.odb of commit 1ebd5ac
(md5 7a24ece473fb2b72c58a015ee1886d74, the placement of run F13), with the tree
stage of the commit under test (openroad -threads 4 on 4_1_cts.tcl in a folder
of its own). Each was judged at SS with scripts/clock_branches.tcl: the mean,
earliest and latest sink of each branch head on the root nets, the path of the
latest sink cell by cell, and the clock nets over 60 um of half perimeter; on
placement estimates after the tree stage, and on global-route parasitics
after the post-tree repair (4_2_cts_repair.tcl at 4 threads, then a global
route with the flow's layers and adjustments in the measuring session). This
is the method of run C5. The tree builder's dummy loads (clkload*, inverters)
are not counted as sinks.

Where the latency goes
======================

The release tree (E0, the tree of run F13), latest sink on placement
estimates, u_reference_ring.buffer_bits[419] (reference ring pair 0):

::

  clk_trunk_0        BUFx16f  in    6.3  cell 22.5  wire 19.4  net 104.0 um
  clk_trunk_1        BUFx16f  in   48.2  cell 28.7  wire 24.3  net 120.5 um
  clk_trunk_2 (root) BUFx24   in  101.3  cell 52.4  wire  7.5  net  27.1 um, 38 loads
  clkdelay_27..101   4 x BUFx12f, 67.0 ps of root balance
  pair 0 gate        ICGx5    in  228.3  cell 20.2  wire  0.8
  clkbuf_0           BUFx16f  in  249.4  cell 19.9  wire  4.8  net  38.6 um
  clkbuf_1_0__f      BUFx16f  in  274.1  cell 30.8  wire 48.9  net 143.4 um, 13 loads
  clkbuf_leaf_1      BUFx12f  in  353.8  cell 33.0  wire  3.4  net  37.2 um, 20 loads
  sink 390.2 ps

On global-route parasitics the same tree's latest sink is 367.2 ps (ring
pair 1), with 70.4 ps of wire on its level-1 net (155.0 um, 12 leaf
buffers). The slowest branch without any delay buffer is the datapath gate's
(mean 359.1 ps on placement estimates, latest 371.3), whose gate at the root
drives 119.9 um of wire to its tree's first buffer (41.1 ps of gate and 26.5
of wire). Within a branch, the tree builder leaves the sinks 40 to 70 ps
apart; the root balance aligns the branch means, so the latest sink lies 20
to 35 ps over its branch's mean.

Trees tried
===========

.. list-table:: Latest sink of clk at SS (ps)
   :header-rows: 1

   * - Tree
     - Placement estimates
     - Global-route parasitics
     - Post-tree repair, worst setup (flow's constraints)
   * - E0: release tree (commit 1ebd5ac)
     - 390.2
     - 367.2
     - -1.5
   * - E1: root split into three BUFx24 on the trunk's last net but one, and
       every inner tree buffer at the centre of its loads' box
     - 378.6
     - 356.0
     - -6.2
   * - E2: E1 with leaf clusters of 12 sinks within 40 um (20 within 50)
     - 389.0
     -
     -
   * - E3: E1 with an intermediate level on inner nets over 100 um with six or
       more buffer loads, cut into groups of at most 60 um
     - 387.2
     - 364.1
     - -6.2
   * - E4: E3 with a group of one left on its net, and groups of at most 80 um
       (CTS_GROUP_SPAN_UM=80)
     - 384.3
     - 358.1
     - -6.9

E1's root drivers take 8 or 9 heads each: the root stage fell from 44.7 ps
of cell and 13.4 ps of wire to 33.7 and 3.9 ps on global-route parasitics,
while the trunk's last wire, which now ends on three buffer inputs, rose from
8.4 to 10.4 ps. The recentring moved 95 inner buffers but shortened no long
net, since their loads themselves spread over 120 to 155 um. E2's smaller
clusters deepened the tree and the slowest branch rose to 364.3 ps at the tree
stage. E3 brought the ring pairs' latest sinks from 356.0 to 344.9 and 340.8
ps, but on the scattered nets of the register tree it made groups of one
(clkbuf_4_4__f: a 145.5 um net to six split buffers, one of them driving a
single leaf), which add a level without shortening the wire; its latest sink
moved to the register tree at 364.1 ps. E4 leaves such a load on its net and
cuts groups of up to 80 um: on global-route parasitics every branch but the
register tree then has its latest sink at or under 332.4 ps (ring pairs,
datapath gate, peak search), and the register tree's latest is 358.1 ps,
behind a split buffer that drives 75.8 um with 23.3 ps of wire.

Routed trial of E4
==================

To see how far the global-route figure carries, the branch tree-1.2 at E4's
settings (commit fdff666) was built from a clean clone with ``make final
THREADS=6`` and measured by ``make check-skew``; sign-off was not run on it.
Its placement is the release run's (same flow up to the tree).

::

  clock balance: 990 cells, 10321 sinks from 296.0 to 383.6 ps at SS, 179.2 to 240.7 ps at FF
  ECO, after the swaps and the hold cells, on extracted parasitics: worst slack max 6.7, worst slack min -0.0
  clock-pin slew at TT (final parasitics): worst 61.9 ps at u_shift_map.pairing[109]$_DFF_P_/CLK

  clock_skew SS: clk all 338.6 to 383.7 ps, skew 45.1 ps; insertion delay 383.7 ps over 350: FAIL
  clock_skew TT: clk all 263.5 to 312.9 ps, skew 49.3 ps: PASS
  clock_skew FF: clk all 223.4 to 277.2 ps, skew 53.9 ps: PASS

On extracted parasitics E4's latest sink is 383.6 ps before the ECO's balance,
2.0 ps under the release tree's 385.6, where global routing had put it 9.1 ps
under (358.1 against 367.2): the routed clock nets, not the tree's topology,
take most of the latency that the global-route estimate leaves out (25.5 ps
on E4, 18.4 on the release tree). The trial also broke the clock-pin slew
limit at TT (61.9 ps on another leaf of the shift map's pairing tree) and left
hold at 0.0 ps in the flow's own session, so it would not have signed off.

Result
======

No tree came near enough to the limit. The best on global-route parasitics,
E1, gives 356.0 ps there, where the release tree's 367.2 ps came out at 385.6
ps on run F13's extraction before the ECO's balance. E4, routed and extracted,
gave 383.7 ps at SS after the ECO, 2.3 ps under the release run's 386.0: the
structure changes that global routing credited with 9 to 11 ps were mostly
lost in the routed clock nets. No sign-off run was made of any of them, and the
release flow keeps its tree; E1, E3 and E4 are kept on the branch tree-1.2
(not merged), with the split root handled in the ECO's clock balance.

What limits it, from these paths: about 73 ps of trunk to the root on
global-route parasitics (101 ps on placement estimates) for the 224 um from the
southwest pin to the centre of the ring and correlator; 34 to 45 ps at the
root; gates at the root that drive 110 to 155 um of wire to their trees' first
buffers; level-1 nets of the ring pairs and the register tree of 120 to 155 um
with 10 to 16 loads; and the spread inside each branch, which the root balance
by means cannot take out. A tree that meets 350 ps needs the gates' trees
rooted where their first buffer now stands (the root driving that wire, not
the gate), a balance inside each branch on the latest sinks rather than the
means, and the intermediate level cut by load count as well as by span; and,
first of all, clock nets routed as the tree was built: the 18 to 26 ps that
extraction adds to the global-route figure is where the next attempt should
start (which layers, rule and detours the routed clock nets took).
