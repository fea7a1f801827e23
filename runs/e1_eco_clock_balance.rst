===========================================================
E1: the ECO with the clock balance on F7's routed database
===========================================================

Run E1 ran the ECO stage (flow/scripts/5_3_eco.tcl and the sessions it
starts) of commit f69848d's parent, with the clock balance reading SS only
(spread 45 ps), on run F7's routed database (``5_2_detail_route.odb``), on 8
threads.

::

  ECO, before:                         worst slack max -60.5   worst slack min -48.0
  clock balance: 941 cells, 10321 sinks from 297.9 to 402.0 ps, floor 357.0 ps
  clock balance: 121 cells to a slower Vt, sinks from 340.2 to 400.4 ps
  ECO, after the setup and slew swaps:  worst slack max 10.5    worst slack min -37.1
  ECO hold passes 1 to 4: 933 cells moved to RVT
  sizing for setup: 30 up, 26 VT, 26 pin swaps, WNS 15.0 ps
  ECO hold cells: 1127 cells added, 2411 nets routed again
  ECO route: 83907 signal nets routed again, 0 violations
  ECO, after the swaps and the hold cells, on extracted parasitics:
                                       worst slack max -30.5   worst slack min 6.9

Without the balance, F7's ECO had left -22.1 ps after its Vt swaps. With it
the swaps reached +10.5 ps, since most of the setup misses were captures on
branches that the tree had left early.

The -30.5 ps after the route is not the block's. It is rst_n through the
reset tree to u_registers.map_record[69], under the repair constraints, which
shift every port delay by the registers' mean clock arrival (343.1 ps at SS
after the balance). The reset ports' bound is a set_max_delay
-ignore_clock_latency, and in sign-off the reference pin's latency is ignored
with it, so the shift only added pessimism. Read with the func SDC in a
one-corner SS session, the same database has +11.0 ps setup (line_beat[6] to
a ring SRAM address) and the bounded reset paths +177.2 ps. The repair
constraints now keep the input delays of ports under such a bound on the clock
edge (commit f69848d). With that, the repair view reads +11.0 ps setup and
+6.9 ps hold.

Not run: fill, final and sign-off on this database; the clean run F8 carries
the balance at both corners.
