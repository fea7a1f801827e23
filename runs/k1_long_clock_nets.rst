==========================================================
K1 to K3: long clock nets below the clock gates and heads
==========================================================
Run F21's latest sink (384.5 ps at SS after routing) sat behind one ring
pair's level-0 clock net, ``clknet_0_u_reference_ring.g_pair[0].pair_clock``:
176.9 um of half perimeter, seven loads, 333.6 um of wire on M5 to M7 and
88.6 ps from its driver to the farthest load. The CTS stage's long-net cut
had put the copies of the level-1 drivers on it. The placement estimate that
the branch balance reads gave that branch's latest sink as 329.5 ps, so the
balance added two delay buffers ahead of its gate; on the extraction of the
routed database it came at 384.5 ps, where every other branch stayed at or
under 336.0 ps. Record F21 gives the rest.

The three trials ran the tree stage, its repair and a global route
(``scripts/clock_branches.tcl`` with ``BRANCH_PARASITICS=global_route`` at
SS) on F21's placement, copied from F21's build folder, at 8 threads.

Trial K1: wide wires on the long nets
=====================================
Every clock net below the root with over 100 um of half perimeter got the
trunk's rule (0.16 um wide on M6 and M7, 0.072 um apart)::

  wide clock nets: 31 nets over 100 um of half perimeter, 4321.5 um in all
  worst slack max 6.0, worst slack min 4.6   (4_cts, as F21: the repair's estimates ignore the rule)

Global routing did not remove its overflow in 50 extra iterations, and the
router then dropped the trunk's own rule to make room::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_net_1

The wide nets start at the root, where the trunk, the 21 clock gates and the
branch heads sit, and each takes about five M6 or M7 tracks, on the only two
layers that clock nets use. The trial was stopped there and not pursued.

Trial K2: clock gates cut too
=============================
The cut ran in four passes and also cut a clock gate's output net, by copies
of the gate beside it at the root (enable and scan enable shared). Copies of
buffers still went to the centres of their groups::

  tree: pass 1, 19 inner nets over 100 um cut by 49 driver copies
  tree: pass 2, 13 inner nets over 100 um cut by 27 driver copies
  tree: pass 3, 7 inner nets over 100 um cut by 14 driver copies
  tree: pass 4, 1 inner nets over 100 um cut by 5 driver copies
  root balance pass 1: target 351.3 ps, 110 delay buffers added, latest sinks of the branches 321.2 to 366.2 ps
  worst slack max -5.4, worst slack min 11.6   (4_cts)
  global route at SS: latest sink 389.0 ps at stream_data[71]
  clkbuf_0_clk_trunk_net_2_regs  BUFx16f  cell 30.8  wire 88.3  net 241.6 um, 7 loads

The ring pairs' nets were cut (their latest sink 351.1 ps), but the long net
moved to the register tree's head buffer, a load of the root net, whose
copies had gone out to their groups.

Trial K3: copies of root-net cells stay at the root
===================================================
As K2, with the copies of a gate or of a buffer on the root net kept beside
their source, so that each copy's output runs to its group alone, and up to
six passes. This is commit 913d821's tree stage (the trial's scripts
differed from it only in comments)::

  tree: pass 1, 19 inner nets over 100 um cut by 49 driver copies
  tree: pass 2, 13 inner nets over 100 um cut by 27 driver copies
  tree: pass 3, 7 inner nets over 100 um cut by 14 driver copies
  tree: pass 4, 1 inner nets over 100 um cut by 5 driver copies
  tree: pass 5, 1 inner nets over 100 um cut by 6 driver copies
  tree: pass 6, 0 inner nets over 100 um cut by 0 driver copies
  root balance: 34 delay buffers removed, 39 branches on clk_trunk_net_2
  root balance: median leaf 331.2 ps, 9 late leaf groups moved to copies of their heads
  root balance pass 1: target 354.9 ps, 118 delay buffers added, latest sinks of the branches 322.7 to 367.2 ps
  worst slack max 7.1, worst slack min 12.8   (4_cts; F21 6.0 and 4.6)
  global route at SS: 48 branch heads, latest sink 334.6 ps (F21 380.1, T4 367.1, K2 389.0)
  u_datapath_gate.u_icg_late_7_feed  BUFx16f  cell 22.0  wire 97.5  net 226.9 um, 1 loads

The latest sink now sits behind a late leaf's feed, a two-pin net that the
balance times as a branch of its own, and no net with several loads over
100 um is left below the root. The branches' latest sinks at global route
run from 267.7 to 334.6 ps. The copies add clock pins on the root net, whose
BUFx24 drives 48 of them (39.0 ps at SS). Figures after detailed routing
come from the next full run.
