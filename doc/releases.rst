=================================
Aube-JDC channel block: releases
=================================

A release of ``jdc`` is one commit of main together with its release run,
``make signoff THREADS=8 RECORD=1`` from a clean clone. That run builds the
block to GDS and the hand-off views, runs the whole sign-off and then the
project scripts, and writes runs/signoff.csv. A release is signed off when the
run gives ``SIGNOFF PASS`` at every level and every project script passes.
The repository holds no tags, so each release is named by its commit hash.
Runs are cited by name, and their records in runs/ by title and section.

Release 1.5 (in progress)
=========================

Release 1.5 adds a 1.25 GHz grade of the block, ``jdc_1250``, which the chip
can place in any slot in place of release 1.4, shift-mode timing models in
every hand-off, and three fixes of the RTL in both grades: the last pairs of a
line cut short, register writes held by a stream of short lines, and the
register handshake across a reset of either domain (verification notes, Cut
lines and the register handshake). The layouts of runs F20 and F20a were
signed off on the RTL of abcbc9c, before the write hold's fix for a disabled
channel (77d2279). Run F22 built the current RTL on a tree whose long-net cut
copies clock gates, and failed on the slew of one net, the clock-pin slew of
one leaf, ECO 2's count of rerouted nets and, by 2.8 ps, the insertion delay
(record F22); the ECO's chain trim and leaf split came after it (records K4
and K5). Release 1.4 builds from its own commit, 89ae0df. Release 1.5 has no release
run yet, and its grade is not signed off.

What stands on main:

- The grade's RTL changes under the define ``JDC_1250`` (specification, The
  1.25 GHz grade): SRAM inputs from registers, a deeper pixel path (latency
  39), shallower correlator, tournament and dividers, and clock-gate enables
  from a reset net of their own. Without the define the RTL is release
  1.4's with the three fixes below.
- design_1250.json and signoff/jdc_1250.toml with the locked grade limits,
  the grade's own modes, release 1.4's ports, pins, pin order and outline as
  a ``[frozen]`` table, and an extra bench for the line-0 deadline and the
  Booth-row mutant. The locked bench passes on the grade's RTL unchanged.
- The grade's flow in build/grade/flow with its scan output gates, spare
  groups and decap as stages before routing, its project checks, and its
  place in ``make ci`` and ``make signoff``.
- Shift-mode models at each corner in every hand-off, with their read-back
  (record V2).
- Two fixes of the routed ECO met by the grade: bracketed clock buffer names
  in the clock-pin slew step, and decap cleared beside the ECO's new cells.
- The three RTL fixes, the ``cut_tail`` run of the locked bench and the
  access bench tests/jdc_access_tb.sv. ECO 2's repair route is no longer
  stopped by a marker against its own obstructions (record F20), and its
  first route leaves its markers to the repair rounds (record F21).
- The tree stage's long-net cut with copies of clock gates and root-net
  buffers (record K1 to K3), and the ECO's chain trim and leaf split (records
  K4 and K5), in both grades.
- The ECO's buffer at the loads of a net that stays over the slew bound with
  an SLVT driver, in both grades, ECO 2's limit of seven spare groups for its
  scan gates, and its restart without the spares under markers that outlive
  the repair routes (record F23). Run F23 signed off ``jdc`` and
  ``jdc_eco1`` on the current RTL, and ``jdc_eco2`` with the restart pulled
  into the run's clone; no release run has been made on them.

The trial builds and their figures are in the run record G1 onwards. Design
review findings 38 to 47 come from the review of the grade.

Release 1.4
===========

Release 1.4 is commit ``89ae0df``, signed off by run F19 (record Y1 to Y6,
section F19: the release run of release 1.4). It is release 1.3 with every
``scan_out`` held at 0 while ``test_mode`` is low, by a metal-only ECO on
release 1.3's final database that uses 16 of its spare gates (ECO 2,
specification, Scan outputs in func mode). ECO 2 has its own configuration,
signoff/jdc_eco2.toml, with the same limits, a ``[frozen]`` table that keeps
the base layers, and goals of no cell added, moved, removed or resized and at
most 40 nets rerouted. The release also tidies ECO 1's scripts (release 1.3's
figures are rebuilt the same), stamps the macro views and hand-off files by
content, widens the four-state bench's control vector to every control output
(it had dropped ``ref_in_tready``), adds capture and func steps to the scan
flush bench, and tables the router checker's markers on release 1.2 (record
M1).

Release run
-----------

F19 was one ``make signoff THREADS=8 RECORD=1`` from a clean clone of
89ae0df, with no change to the checkout while it ran (204 minutes). ``make
signoff`` builds the two ECOs in the background while release 1.2 is signed
off. ``signoff run --release`` then ran on each configuration in the same
clone, each as soon as its sign-off step had passed. Release 1.2's
``5_3_eco.odb`` (which F18 had matched to F17's) and ``6_final.odb`` are
F18's, and so are ECO 1's and ECO 2's final DEFs (md5); ECO 2's is also trial
Y6's. runs/signoff.csv came out unchanged from F18's rows, and the make log,
times and memory aside, holds the same lines as F18's but for the new flush
steps and the four-state step that F18 failed.

The first release run, F18 at 43927db, signed off all three configurations
but failed ``eco2-four-state``: ``patch`` would not write through the
``build/`` link in a relative path, so the patched bench never ran. 637bb08
resolves the path, and F19 repeats the run on a later commit.

.. list-table:: Run F19 (commit 89ae0df)
   :header-rows: 1
   :widths: 45 55

   * - Check or figure
     - Result
   * - ``signoff run`` of ``jdc``, ``jdc_eco1``, ``jdc_eco2`` (RECORD=1)
     - ``SIGNOFF PASS``, 29, 30 and 30 checks
   * - ``signoff run --release`` of ``jdc``, ``jdc_eco1``, ``jdc_eco2``
     - ``SIGNOFF PASS``, 30, 31 and 31 checks
   * - ECO 2 frozen (base layers, ports, pins, pin order, outline, placement, clock tree, logic)
     - 0 changes each, 16 logic changes allowed under ``scan_out*``
   * - ECO 2 cells added, moved, removed, resized; nets rerouted
     - 0, 0, 0, 0; 40 (at most 40)
   * - setup at SS, hold at FF, func, on ECO 2's database
     - +6.7 ps, +7.7 ps (F17: +6.7, +7.7)
   * - skew and insertion delay at SS, TT, FF, on ECO 2's database
     - 43.8, 45.8, 50.0 ps; 345.2, 281.3, 248.9 ps, as F17
   * - shift mode at the scan outputs, worst of 16 (``eco2-scan-out-paths``)
     - setup 5,555.7 ps at SS (release 1.3: 5,599.2), hold 63.3 ps at FF
       (36.1)
   * - scan flush on ECO 2's netlist with ``--scan-out-zero``
     - pass: 16 chains, and 0 of 16 ports wrong at each capture, strobe and
       func step
   * - four-state reset with all 16 ``scan_out`` bits (``eco2-four-state``)
     - pass on the RTL, the synthesized netlist and ECO 2's final netlist
   * - ECO 1 (release 1.3 as rebuilt)
     - 87 groups, 88,498 decaps, 957 cells added, 87 nets rerouted, as F17
   * - steps of ``make signoff`` (builds, sign-offs and project scripts on
       the three databases)
     - all 26 pass
   * - time
     - 204 minutes on 8 threads

Closed
------

- Every ``scan_out`` reads 0 in func mode on release 1.4's final netlist: the
  four-state reset bench with all 16 bits (the patch in eco/) passes there
  and fails on release 1.3's on all 16 bits, and the flush bench's func steps
  pass there and fail on release 1.3's on all 16 chains.
- The flush bench drives ``scan_en`` and ``test_mode`` apart (design review,
  finding 34): a gate on ``scan_en`` fails its capture step.
- The router checker's 375 markers on release 1.2 are explained: every one
  lies at the edge of one of its own tile windows (record M1).
- ECO 1's scripts have one report parse, one group removal and one box
  transform, and the spare stage is one pass.
- The views and hand-off files rebuild on a change of content only.

Left open
---------

- Review findings 32, 33 and 36 (design review): ECO 2 times nothing before
  it routes, the ``test_mode`` wire is not in its cost, and no shift-mode
  timing model is written.
- Releases 1.2 and 1.3 keep their four-state miss on their final netlists.
- Every other item that release 1.3 left open stays open (README, Open).

Release 1.3
===========

Release 1.3 is commit ``75030de``, signed off by run F17 (record X1 to X12,
section F17: the release run of release 1.3). It is release 1.2 with spare
gate groups and decap fill, added by an ECO on release 1.2's routed database
before fill, which moves nothing of release 1.2 (specification, Spare gates
and decap fill). The ECO is signed off with its own configuration,
signoff/jdc_eco1.toml, which has the same limits as release 1.2, a
``[frozen]`` table and goals of its own.

Release run
-----------

A clean clone of bbfd37d ran ``make gds handoff THREADS=8`` in 118 minutes,
with release 1.2's flow as it stands at 2a16e51. The clone was then
fast-forwarded to f8b9e47, which adds only the ECO's scripts, configuration
and documents, and ran ``make signoff THREADS=8 RECORD=1`` in 78 minutes.
During that sign-off, before any ECO step, it was fast-forwarded twice more,
to cb093bc (the plan's figures in flow/eco1.mk) and to 75030de
(read_back.py), so the ECO's stages and checks ran at 75030de. No stage of
release 1.2 ran again. Its database is F16's, with the same 84,963 cells,
setup +6.8 ps, hold +7.7 ps, 71.6 mW and clock figures.

.. list-table:: Run F17 (commit 75030de)
   :header-rows: 1
   :widths: 45 55

   * - Check or figure
     - Result
   * - ``signoff run signoff/jdc.toml``
     - ``SIGNOFF PASS``, 29 checks
   * - ``signoff run signoff/jdc_eco1.toml``
     - ``SIGNOFF PASS``, 30 checks, the frozen check and the goals among them
   * - setup at SS, hold at FF, on the ECO's database
     - +6.7 ps (F16: +6.8), +7.7 ps
   * - skew at SS, TT and FF, on the ECO's database
     - 43.8, 45.8 and 50.0 ps, as in F16
   * - insertion delay at SS, TT and FF, on the ECO's database
     - 345.2, 281.3 and 248.9 ps, as in F16
   * - power and SLVT share, on the ECO's database
     - 71.6 mW, 4.53%
   * - scan flush, floorplan rules, hand-off read-back and ``make
       eco1-figures``, on the ECO's database
     - pass
   * - spare groups (plan: at least 80, every standard cell within 50 um of
       one)
     - 87 groups, 1,044 cells (1.45% of the cells after synthesis), farthest
       standard cell 44.7 um from a group
   * - decap (plan: at least 220 pF at TT)
     - 225.0 pF in 88,498 cells, 95.4% of the fill area (estimate)
   * - frozen (no cell of release 1.2 moved or removed, no rerouted net but
       the tie nets)
     - 957 spare cells added (the frozen check counts 11 of each group's 12),
       none moved, removed or resized; 87 nets rerouted, the 87 tie nets

runs/signoff.csv holds the figures of both sign-offs.

Release 1.2's ``check-handoff`` failed in the run. read_back.py read the
unread register inputs from signoff/jdc.toml alone, which has held no
``[[allow]]`` entry since the configuration was split, and so reported their
timing arcs as missing. The script was mended in 75030de, after which the
ECO's read-back passed within the same run, and ``make check-handoff`` on
F17's release 1.2 views then passed 10 of 10 reads. This is the one step of
the release that the run itself did not pass.

The layout picture in the README is F17's ECO database, with each spare group
in a magenta box.

What it adds
------------

``make eco1`` works on release 1.2's routed database before fill, in
build/eco1/flow/.

- 87 spare groups, placed at targets on a 20 um grid and near the control
  flip-flops. Each is a TIELO cell tying every input of TIEHI, INV, BUF,
  NAND2, NOR2, AND2, OR2, AO22, OA21, XOR2 and an unclocked SDFH scan
  flip-flop, with every output open. Every spare pin has a free M2 track above
  it, and no cell of a group lies across a macro from its tie cell.
- The tie nets are routed with every net of release 1.2 held as fixed special
  wiring, so no wire of release 1.2 moves. A group whose tie net the router
  cannot route clean is removed and tried again elsewhere.
- Decap cells fill every gap, with the set of widths that covers most sites,
  in the flavour of the cell on the left. Fillers take the rest.
- signoff/jdc_eco1.toml has a ``[frozen]`` table (start
  build/flow/5_3_eco.odb, with ports, pins, pin order, outline, placement,
  clock tree and logic kept and the spares excepted) and goals of 0 cells
  moved and removed and no rerouted net beyond the tie nets. ``make
  eco1-figures`` holds the spare count, the reach and the decap capacitance to
  the plan.

Left open
---------

Every item that release 1.2 left open stays open, except the integration
notes, which took F16's tables after release 1.2. Two items are added.

- The four-state reset bench fails at every cycle on the final netlists of
  release 1.2 (F16) and of the ECO, because it counts scan_out[0] as a control
  output. The RTL ties that port low, but a stitched netlist drives it from
  chain 0's last flip-flop, which is not reset in func mode. The release's
  four-state step runs on the RTL and the synthesized netlist, which the ECO
  does not change, and both pass. The bench was not changed.
- Spare groups whose tie net the router could not route clean around release
  1.2's wires were removed in the ECO's rounds (record X1 to X12), so some
  tiles keep fewer groups than the plan's targets.

Release 1.2
===========

Release 1.2 is commit ``2a16e51``, signed off by run F16 (record T3, section
F16: the release run of release 1.2). It closes the insertion delay of clk,
the one target that release 1.1 missed, at the tenth attempt.

Release run
-----------

F16 ran ``make signoff THREADS=8 RECORD=1`` from a clean clone of 2a16e51 in
124 minutes on 8 threads. It gives ``SIGNOFF PASS`` on ``jdc`` with all 29
applicable checks, and every project script passes, check-skew included. The
run wrote runs/signoff.csv, and signoff/pending is empty from this release on.

.. list-table:: Run F16 (commit 2a16e51)
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Result
   * - setup at SS, hold at FF
     - +6.8 ps, +7.7 ps
   * - clock-pin slew at TT, port skew
     - 52.6 ps, 31.1 ps
   * - insertion delay of clk at SS, TT and FF (limit 350 ps)
     - 345.2, 281.3 and 248.9 ps (release 1.1: 386.0 ps at SS)
   * - skew at SS, TT and FF
     - 43.8, 45.8 and 50.0 ps

The release bars, ``signoff run signoff/jdc.toml --release``, were then run
on F16's build from a clone of 4632221, which is release 1.2 with later
records and documents only. This run, F16R, gives ``SIGNOFF PASS`` with 30
checks passed and 4 not applicable (frozen, antenna, rebuilt, levels), in 23.6
minutes on 8 threads, and its record check compares 19 of 19 figures with
runs/signoff.csv. As in every run, DRC covered the deck's default sample of 98
of the die's 486 windows.

The hand-off views are those that ``make handoff`` writes from F16's final
database, and the integration notes, the worst paths and the IR report are
F16's. The commits after 2a16e51 up to bbfd37d change only records and
documents.

What changed since release 1.1
------------------------------

These come from run T3.

- The tree stage balances each branch on its latest sink, not its mean, and
  gives a branch a delay chain only down to 30 ps under the slowest branch
  without one. Chains sized on placement estimates, which erred by 31 ps late
  to 49 ps early a branch, had set release 1.1's insertion delay (386.0 ps).
- The chains are of BUFx2, which puts 0.53 fF on the root net where BUFx12f
  put 2.34 fF.
- Tree buffers below the root whose nets span over 100 um are copied on their
  own input net, each copy serving a group of its loads within 80 um, so no
  level is added. The register tree's 161.5 um net had taken 51.1 ps of wire.
- With shorter leaf-driver nets the worst clock-pin slew at TT is 52.6 ps, and
  the ECO's clock-pin sizing had nothing to size.

Closed
------

With release 1.2 every target of the specification is met.

- Sign-off on F16, ``SIGNOFF PASS``: setup and hold in both modes at SS, TT
  and FF, clocks (clock-pin slew 52.6 ps at TT, port skew 31.1 ps), slew,
  routing, DRC, LVS, parasitics, equivalence, the comparison with the RTL,
  crossings, structure, power and static IR drop (0.89%, estimates), coverage
  (lines 100%, branches 99.5%), mutants (27 of 30, 17 of 20) and the die-area
  goal. runs/signoff.csv was written for the record check of later runs.
- Skew over every sink at SS, TT and FF (43.8, 45.8 and 50.0 ps) and the
  insertion delay of clk within 350 ps at each (345.2 ps at SS).
- The margin of the clock-pin slew, which release 1.1 left at 57.5 ps against
  60 ps.

Left open
---------

- The insertion delay at SS has 4.8 ps of margin (345.2 ps). The register
  tree sets it through a driver copy whose 75.8 um net takes 30.4 ps of wire,
  and some clock nets still route on M4 and M5 although the router is given
  M6 and M7 for clocks (run T3).
- The extraction that sign-off and the project's clock script read gives the
  trunk's 0.16 um wires the resistance of a minimum-width wire (11.9 ohm/um on
  M6), so the trunk's wide rule gains nothing in the figures (run T3).
- The integration notes still held run F14's figures at the release. They
  took every table from F16 after it (commit 96d639f).
- The post-tree repair's mirroring, the tree trials on the branch tree-1.2,
  and the items on framing, the correlation, the surviving mutants and the DRC
  sample, as release 1.1 left them.

Release 1.1
===========

Release 1.1 is commit ``95dfa0a``, with run F14 as its release run (record
F14: the release run of release 1.1). It was not signed off, because the
project's clock script failed on the insertion delay of clk at SS, although
sign-off passed.

Release run
-----------

F14 ran ``make signoff THREADS=8 RECORD=1`` from a clean clone of 95dfa0a in
143 minutes on 8 threads. It gives ``SIGNOFF PASS`` on ``jdc`` with 29
checks, setup +12.6 ps at SS, hold +7.8 ps at FF, a clock-pin slew of 57.5 ps
at TT and a port skew of 34.3 ps, and wrote runs/signoff.csv. Every project
script passes except check-skew, for the insertion delay of clk at SS (386.0
ps against 350), which was then the one row in signoff/pending. ``signoff run
signoff/jdc.toml --release``, under which nothing may be open, was not run
while that row stood.

The hand-off of release 1.1 is that of F14, and so were the integration notes
up to release 1.2. The commits after 95dfa0a up to release 1.2's two
tree-stage commits changed only records, documents and project scripts that
``make signoff`` does not run.

The first release run, F13, was ``make signoff THREADS=8 RECORD=1`` from a
clean clone of commit 1ebd5ac. It stopped at the first timing model, since
load.tcl's loop variable overwrote the model script's corner. Commit 95dfa0a
fixed that at its cause, and F14 ran again from a clean clone.

What changed since run F12
--------------------------

This is the flow that release 1.2 keeps.

- The tree stage repeats its database. Every loop of the tree, restitch,
  balance and ECO scripts runs in an order taken from names or database
  order. Two tree stages side by side at 8 threads from one placement, and
  those of runs F13 and F14 from the same placement, gave one database (run
  T1). The tree is neither of the two forms of runs F11 and F12. Its ECO
  starts from sinks at 292.1 to 385.6 ps at SS (F11 291.5 to 387.5, F12 294.9
  to 388.2).
- load.tcl takes a list of corners, and the typical-corner ECO session and the
  timing models use it. It loads them inside a procedure, since its loop
  variable overwrote the timing-model script's corner and stopped run F13 at
  its first model.
- One reader of the ECO's "name old new" lists serves the Vt swaps and the
  clock-pin sizes, and the flow's scripts and the scan tracer find a net's
  driver with one procedure (driver_of).
- The repair constraints split a reset bound's list of several ports, and stop
  on a bound that reads no port. A tclsh test in ``make ci`` covers both and
  was seen to fail on copies without them (verification, Flow script tests).
- The integration notes take every table from run F14.

Closed
------

- Hold (+7.8 ps at FF) and skew at SS (45.2 ps), both run F14.
- The starting utilization, 54.67% in the core within the die of RTL freeze,
  first in run F7 (commit 30ca269). The die stays the outline of RTL freeze,
  which the die-area goal holds, and the core sits 1.08 um from its west and
  east edges and 2.16 um from its south and north edges. In the core of RTL
  freeze, 259.632 um wide, the present RTL starts at 55.12%.

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * -
       - Width (um)
       - Height (um)
       - Area (um2)
     * - core
       - 261.792
       - 174.960
       - 45,803.1
     * - die
       - 263.952
       - 179.280
       - 47,321.3

- Repeatability of the tree stage (run T1), and the repair constraints' port
  lists and their error branch, tested.

Left open
---------

- The insertion delay of clk, 386.0 ps at SS against 350 (318.2 ps at TT and
  287.2 ps at FF pass, run F14), after nine attempts, the best being 347.4 ps
  (run F5a). The ninth attempt, trial E4 of run T2 routed to the final
  database, gave 383.7 ps at SS.
- The margin of the clock-pin slew, 57.5 ps at TT against 60 ps (run F14).
- The post-tree repair does not repeat itself exactly. From one tree database
  its mirroring turned 33,658 cells in F14 and 33,657 in F13, and the two
  4_cts.odb differ. The global route databases after them are identical (run
  T1), so the runs did not part.
- The tree trials of run T2 stand on the branch tree-1.2, not merged.
- A line that follows one that lost both its end and its TLAST is lost
  (specification, Framing of the live stream), the correlation is not
  mean-removed, three mutants and three control mutants survive
  (verification), and DRC runs on a sample of windows, as release 1.0 left
  them.

Release 1.0
===========

Release 1.0 is commit ``d2f33b1``, with run F6 as its release run (record F6:
make signoff, the closing and release run). It was not signed off, since
sign-off failed on hold (-35.6 ps at FF).

Release run
-----------

F6 was ``make signoff THREADS=8 RECORD=1`` from a clean clone of 8a346b8,
moved to 27be1ee before its ECO and to 86d8b00 before sign-off, in 104.5
minutes on 8 threads. Sign-off gave ``SIGNOFF FAIL``, with 27 checks passing
and only slack failing, on hold. runs/signoff.csv is its record.

Closed
------

- The specification, the interface specification and the design review, with
  the reference model and its 66 tests. Review finding 17 is fixed.
- The RTL at LAGS 5 with all 11 macros, matching the model bit for bit over
  the eleven bench runs, and on the synthesized and final netlists
  (gate-level simulation).
- Every sign-off check but slack on F6, among them setup in both modes at SS,
  TT and FF (+10.7 ps at SS), static IR drop (0.98%, an estimate), clocks
  (clock-pin slew 42.4 ps, port skew 30.4 ps), coverage and mutants.
- Scan, with 16 chains (15 of 667 to 668 flops on clk, one of 76 on reg_clk),
  restitched by clock leaf after the tree and flushed end to end on the final
  netlist. SLVT share 4.73%.
- The hand-off views, each read back, first in run V1 on run F3b's database.

Left open
---------

The three-attempt rule left these rows, with their best figures:

- hold, -35.6 ps at FF (run F6)
- insertion delay, 347.4 ps (run F5a), 367.1 ps in F6
- skew at SS, 86.6 ps (run F6)
- the starting utilization, 55.07% in the core of RTL freeze

F6 kept the peak search's whole-array copy, which Icarus does not compile, so
its four-state step failed. Commit 86d8b00 rewrites it and passes on the RTL
and on F6's synthesized netlist, but at release 1.0 no full run had been
made from that commit. The items on framing, the correlation and the
surviving mutants listed under release 1.1 were open here too, and DRC ran on
sign-off's default sample of windows.

RTL after freeze
----------------

RTL freeze was declared at commit da66ba9. Two RTL changes came after it,
each with its reason.

- Reference port registered at the pins (commits 4729151, b95928a). Run F3b's
  sign-off timing report missed setup by 32.9 ps at SS on 21 paths from
  ref_in_tvalid through 12 cells to u_reference_ring.write_room, while the
  input budget leaves only 450 ps of the 888.9 ps period inside the block.
  ref_in_tdata, ref_in_tvalid and ref_in_tlast now go straight into flops
  (``jdc_reference_port``), ref_in_tready comes from a flop, and the ring
  decides TREADY one edge ahead, so no skid register is needed. When the next
  slot is not free and the sender holds back a line's last beat, TREADY is
  high only every second edge, and live line 0 needs its reference lines five
  cycles before its first beat instead of four (interface specification,
  Reference input stream).
- Start of line in the padding of a broken line (commits 782ff01, 669f417),
  design review finding 17. Such a line was lost, and the pairing of live and
  reference lines slipped by one until the channel was enabled again. The
  start now cuts the broken line short (TLAST on its last beat) and the new
  line passes without reference, so the ring, the line count and the maps
  advance once per line and pairing holds from the next line (specification,
  Framing of the live stream). Lines can now be as short as one beat, so the
  line delay became a ring across lines and window data travel with their
  pairs. The change added 765 flip-flops.

A later commit, 86d8b00, writes one array copy in the peak search element by
element, which Icarus needs for the four-state reset simulation. Its function
is the same.
