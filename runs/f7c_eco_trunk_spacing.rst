============================================
F7c and F7d: the ECO route beside the trunk
============================================

Run F7b's ECO route took the wires off every signal net and routed them again
with the clock nets' wires kept. The router ended with 0 violations, but
sign-off's routing check found 12 metal spacing markers between signal nets
and the trunk, 10 at clk_trunk_net_1 and 2 at clk_trunk_net_2. Run F6, whose
router laid the trunk itself, had none.

::

  Metal Spacing/M6: clk_trunk_net_1 and u_reference_ring.g_slot[0].g_parity[0].u_sram.read_data[13] at 58.480 92.144 um
  Metal Spacing/M6: clk_trunk_net_2 and net28113 at 130.022 93.616 um
  Metal Spacing/M7: clk_trunk_net_1 and u_reference_ring.g_slot[3].g_parity[0].u_sram.read_data[95] at 75.760 91.888 um

Cause
=====

Every marker is 0.032 um wide, between a signal wire and the edge of a
0.16 um trunk segment, while the M6 and M7 spacing table asks 0.072 um for a
wire over 0.033 um. The trunk's rule in the database already has that value
(clock_trunk: width 160 and spacing 72 database units on M6 and M7), so the
rule is not at fault. The router reads a kept wire at its layer's default
width and ignores the rule that the wire was drawn with. It therefore saw the
trunk as a 0.032 um wire, and a signal on the second track from the trunk's
centre line was 0.096 um from that wire in its view. Sign-off holds the
trunk at its drawn width and measures 0.032 um.

To confirm this, the 24 wide segments of the four trunk nets (clk and
clk_trunk_net_0 to 2) were added to F7b's ECO database as rectangles of their
own size. The router's checker, run over the trunk's area, then found spacing
markers at all 12 places that sign-off had named.

Two fixes
=========

F7c took the wires off the four trunk nets as well, so the router laid them
again under their rule. Sign-off's routing check then found no marker.
However, the router moved clk_trunk_net_1 off M6 onto M4 and M5 for four
short hops (0.5 to 1.2 um each) and laid clk_trunk_net_2 differently. The clock
arrival at clk_trunk_2/A came 1.5 ps later and at its output 4.7 ps later.
At the sinks the arrivals moved by -4.5 to +1.9 ps at SS, and skew at FF went
from 98.6 to 101.0 ps. Because the clock nets' delays did not stay the same,
this fix was dropped.

F7d (commit dacd1f6) keeps the trunk's wires. Before the route,
5_3_eco_route.tcl adds a patch of each wide segment's own size to the trunk
nets, so the router reads the trunk at full width. The trunk's wires come out
of the route unchanged, with the 24 patches added on the same metal. The
extraction leaves the patches out, so the trunk's resistance is the same as
in F7b. Only the coupling changed: clk_trunk_net_1's coupling capacitance
went from 5.40 to 3.95 fF, because the signals that ran 0.032 um from it
now keep their distance. Every sink's clock arrives 0.5 to 0.8 ps earlier at
SS, and skew is within 0.2 ps of F7b's at every corner.

Both runs started from F7b's ``5_3_eco_guided.odb``. The route and the later
stages (5_4_fill.tcl, 6_1_final.tcl, 6_2_gds.py) were run on their own, on 6
threads. Skew and insertion delay come from scripts/clock_skew.tcl on the
final database. The per-sink comparison used each ECO database with its own
extraction at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - F7b
     - F7c (trunk routed again)
     - F7d (trunk kept, patched)
   * - router violations
     - 0
     - 0
     - 0
   * - ECO route session (minutes)
     - 15 (14 threads)
     - 28.9 (6 threads)
     - 25.8 (6 threads)
   * - sign-off routing rules markers
     - 12 (M6 11, M7 1)
     - 0
     - 0
   * - setup / hold, 5_3_eco_after.txt (ps)
     - -6.5 / +3.1
     - -5.0 / +0.6
     - -6.5 / +3.1
   * - skew / insertion delay, SS (ps)
     - 103.5 / 402.5
     - 101.6 / 402.1
     - 103.7 / 401.9
   * - skew / insertion delay, TT (ps)
     - 98.0 / 338.6
     - 100.4 / 338.7
     - 98.0 / 337.9
   * - skew / insertion delay, FF (ps)
     - 98.6 / 308.6
     - 101.0 / 308.1
     - 98.6 / 308.0
   * - clock arrival change per sink, SS (ps)
     -
     - -4.5 to +1.9
     - -0.8 to -0.5

In F7d, sign-off's placement, grid and macros checks pass, and antenna is
N/A for the kit. On the new GDS, drc passes on its sample of 98 of the die's
486 windows, and lvs passes. The routing check fails only on its pending row, which now
covers nothing and has been removed. The timing checks and the rest of
sign-off were not run on F7d. Its setup miss (-6.5 ps on one endpoint) and the
skew and insertion-delay misses stand as in F7b.
