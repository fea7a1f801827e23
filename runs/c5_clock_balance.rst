=========================================
C5: clock balance on the routed tree by Vt
=========================================

Run F7b's tree came out of routing with its branches far apart. Read on F7b's
final database with the sign-off SPEF, the branch means at SS ran from 302 to
395 ps, where the tree stage had balanced them to within 15 ps on placement
estimates (331 to 346 ps). Neither estimate tracks the routed tree closely
enough to balance on. Against the extraction, placement estimates were off by
-16 to +70 ps a branch, and global-route parasitics by -46 to +20 ps. The
worst were the long feeds to copied late leaves and the long level-1 nets of
the ring pairs' gated trees, where one BUFx16f drives 13 to 16 leaf buffers
over about 140 um.

::

  head clkbuf_0_clk_trunk_net_2_regs_late_1_feed   sinks=5    mean=394.8 min=391.3 max=400.2
  head u_reference_ring.g_pair[0].u_pair_gate.u_icg sinks=390  mean=342.0 min=323.1 max=402.5
  head u_peak_search.u_gate_9.u_icg_late_9_feed    sinks=46   mean=302.0 min=299.0 max=304.1

Fix
===

The tree is balanced again after routing, on extracted parasitics, by Vt
alone (flow/scripts/clock_balance.tcl, called first in the ECO). Every tree
cell below the root net is visited top down. A cell whose earliest sink lies
more than CLOCK_BALANCE_SPREAD_PS under the latest sink of the clock moves to
a slower flavour, LVT and then RVT, as long as none of its sinks passes the
latest arrival and no sink's slew passes CLOCK_BALANCE_SLEW_PS (55 ps at SS,
about 52 at TT against the 60 ps limit there). The flavours share a
footprint, so no wire changes. The swaps join the ECO's list and are made with
its Vt swaps. The balance can only delay sinks, so the insertion delay stays
that of the latest sink.

The first version read arrivals at SS only. The late branches are wire-heavy
and shrink less from SS to FF than the rest, which left FF wider than SS. The
balance now reads the late arrival at SS and the early arrival at FF and
holds both floors.

Run
===

F7b's final database with its SS, TT and FF SPEF, swaps found in an SS+FF
session with the repair constraints and applied by odb, then
scripts/clock_skew.tcl one corner a session. Port skew is sign-off's figure
where sign-off ran (``signoff run --only timing`` on the swapped database),
otherwise the offset of the worst port register from the mean clock arrival
by an own script, which reads a few ps above sign-off (51.1 ps where
sign-off gave 48.0).

.. list-table::
   :header-rows: 1

   * - Balance
     - Cells swapped
     - Skew SS / TT / FF (ps)
     - Insertion at SS (ps)
     - Port skew at FF (ps)
   * - none (F7b)
     - 0
     - 103.5 / 98.0 / 98.6
     - 402.5
     - 62.8 (sign-off)
   * - SS only, spread 60 ps
     - 66
     - 59.0 / 70.8 / 82.5
     - 400.3
     -
   * - SS only, spread 45 ps
     - 117
     - 60.5 / 67.4 / 78.1
     - 401.6
     - 48.0 (sign-off; SS and TT pass)
   * - SS and FF, spread 45 ps
     - 526
     - 61.5 / 67.3 / 74.1
     - 402.5
     - 43.4 (own script)
   * - SS and FF, spread 35 ps
     - 667
     - 61.5 / 67.4 / 74.1
     - 402.5
     - 42.6 (own script)

The flow keeps both corners at 45 ps. A tighter floor adds swaps and gains
nothing, since the early sinks that are left already sit on RVT leaves. The
balance took 103 s on 4 threads at both corners (64 s at SS alone).

Left open: the port register stream_data[101] sits on a late leaf, and its
offset from the mean at FF stays close to the 44.4 ps limit, because the
balance can move the mean later only as far as the RVT cells reach. The
insertion delay (402.5 ps at SS) is untouched. Timing on the swapped database
without the ECO's data repair was -19.3 ps setup at SS (28 endpoints) and
+4.3 ps hold. The ECO repairs on the balanced clock (run E1).

At the tree stage, on F7's placement and placement estimates, two settings of
the tree builder were tried first against the spread inside the gated trees.
``-distance_between_buffers 50`` gave 95.1 ps of estimated skew (68.0 ps
without it) with the same long level-1 nets, and ``-sink_clustering_levels 3``
gave a tree identical to F7's. Neither went further.
