=====================================================
T1: the tree stage repeats its database
=====================================================

Runs F11 and F12 built the same placement (same md5 of 1_synth.v and
3_place.odb) and ended in two forms, because flow/scripts/4_1_cts.tcl pruned
the clock nets that the root balance had emptied in the order of
``lsort -unique`` over database handles, whose text holds addresses (the
record of run F12).

Change
======

Commit 1ebd5ac takes every order in the tree, restitch, balance and ECO
scripts from names or database order, never from the text of a handle:

* 4_1_cts.tcl prunes the emptied nets of the gates' re-hang and of the
  late-leaf moves in the order of their names (proc prune_by_name); a net that
  an earlier prune already removed is skipped.
* clock_balance.tcl keeps each sink once by its full name, where it sorted the
  timer's pin handles.
* 5_3_eco_clock_slew.tcl writes its list of tree buffers to size in the order
  of their names, where it followed the timer's register order.

The other loops of these scripts were read for the same fault: they walk the
database (getInsts, getNets, getITerms, which follow the database's own order),
lists built from those walks, dictionaries keyed by names or chain numbers
(insertion order), or ``lsort -integer -index`` on places and chain numbers
(a stable sort). None sorts a handle.

Run
===

One placed database, 3_place.odb of the release commit 1ebd5ac (md5
7a24ece473fb2b72c58a015ee1886d74), built twice: in a scratch build of the
working tree and in release run F13 from a clean clone. The two placements
have the same md5, as have their 1_synth.v (a53c02366c304a659b056f5eada566c2).

The tree stage (openroad -threads 8 on flow/scripts/4_1_cts.tcl, each in a
folder of its own holding a copy of that 3_place.odb) ran twice side by side,
A and B, while run F13 ran its own tree stage at 8 threads from its own
placement. The databases were compared byte for byte by md5 and the logs line
for line, leaving out only the lines of thread count, time and memory:

::

  2f301eb614b6a4041574638f6f6f9e8b  A   4_1_cts.odb
  2f301eb614b6a4041574638f6f6f9e8b  B   4_1_cts.odb
  2f301eb614b6a4041574638f6f6f9e8b  F13 4_1_cts.odb

  trunk: 3 buffers over 224.3 um to the root at (127.5, 105.8)
  leaf patches: 92 driver copies for sinks spread over more than 25 um, 18 sinks moved to leaves
  root balance: 2 single-load head buffers bypassed
  root balance: 31 delay buffers removed, 23 branches on clk_trunk_net_2
  root balance: median leaf 318.0 ps, 15 late leaf groups moved to copies of their heads
  root balance pass 1: slowest branch 353.4 ps, 96 delay buffers added
  root balance pass 2: slowest branch 354.4 ps, 17 delay buffers added
  root balance pass 3: slowest branch 354.4 ps, 0 delay buffers added

The three tree databases are identical and the three logs are the same line
for line. Run F14, from a clean clone of commit 95dfa0a (whose tree stage is
that of 1ebd5ac; only load.tcl changed, inside a procedure), built the same
3_place.odb and the same 4_1_cts.odb (md5 2f301eb614b6a4041574638f6f6f9e8b),
a fourth tree stage with one result.

The tree is neither of the two forms of runs F11 and F12. Its ECO starts
from sinks at 292.1 to 385.6 ps at SS (F11 291.5 to 387.5, F12 294.9 to 388.2).

After the tree
==============

The stages after the tree were compared between runs F13 and F14 (same
commit content for them, 8 threads each):

::

  4_cts.odb             differ   F14 4_2 log: Mirrored 33658 instances, F13: 33657
  5_1_global_route.odb  same     7efcc937b186b2b48dd9e264050fbab6

From the same tree database, the post-tree repair stage's mirroring
(optimize_mirroring) turned one cell more in F14 than in F13, and the two
4_cts.odb differ; every other line of the two logs is the same. The global
route stage, which legalizes the placement again, then wrote identical
databases. So one step of the repair stage does not repeat itself, without
effect on the runs so far; it is listed as open in the README.
