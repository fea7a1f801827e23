=====================================
Aube-JDC channel block: design review
=====================================

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below comes with the case that fails, and the last column names
the bench run (by its ``+test=`` name) or flow run that shows the fix holds.
Findings 15 to 20 come from a second reading of the plan and the requirements.
Findings 30 to 37 come from a review of the plan for the scan outputs, and
findings 38 on from a review of the 1.25 GHz grade (specification, The 1.25
GHz grade), which worked its cases on the grade's RTL, a grade build to the
clock tree and a release build beside it.

Severity is ``serious`` where the block would give wrong data or lose lines in
normal use, ``minor`` where a corner case or a budget is wrong, and ``risk``
where a budget is narrow but not yet broken.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Swapping the shift maps at the start of line seeds windows 0 and 1 of
       line y+1 from line y-1, and word 63 of line y lands in the wrong map, so
       the read-out of record 126 shows an old line tag.
     - serious
     - The writer switches after word 63. Windows 0 and 1 use a register copy
       of records 0 and 1. The prefetch and register reads follow the switch.
     - ``registers``, ``workload``
   * - 2
     - A reference line finishing just before its live line starts collides
       with the window-0 read of the single-port SRAMs, or turns into a false
       no-reference line.
     - serious
     - A slot opens after its last read. TREADY is low in the eight cycles
       before each window-0 read, and completeness is judged at that read.
     - ``reference``
   * - 3
     - With synchronous reset, flip-flops behind a closed clock gate never
       reset, so the enable bit and the port valid and ready flags stay
       unknown after power-up.
     - serious
     - The synchronized reset is ORed into every gate's enable. The enable bit
       and the port flags are on the ungated clock.
     - four-state reset simulation, ``resets``
   * - 4
     - Disabling the channel with the datapath gated repeats a frozen output
       beat and drops reference beats while TREADY stays high.
     - serious
     - Enable acts at the next start of line with the ring emptied. Disable
       lets the line drain, then closes the gate.
     - ``enable``
   * - 5
     - Window 0 read four cycles before a line is only right for lines exactly
       2,048 cycles apart. After a gap or a reset it meets stale data.
     - serious
     - Window 0 is read ahead and held in the first fan-out register until the
       start of line.
     - ``gaps``, ``framing``, ``resets``
   * - 6
     - The fakeram Liberty views charge their own clock energy and leakage on
       top of the stated SRAM figures, so the IR run sees about 78 mW of SRAM
       instead of 40.
     - serious
     - The flow uses run-time copies of the three views without internal and
       leakage power.
     - sign-off power check (macro power 40 mW), IR run
   * - 7
     - A flat or all-zero correlation gives a zero divisor. A restoring divider
       then returns 15/16 and the tie-break drives the seed to the clamp.
     - minor
     - Ties go to the centre lag and the paired line. A zero divisor or an edge
       peak forces the fraction to zero and marks the record low quality.
     - ``search``
   * - 8
     - Rounding the seed symmetrically has three outcomes for an exact half,
       which breaks the two-candidate seed.
     - minor
     - The seed rounds as ``floor(v + 1/2)``.
     - ``search``, model tests
   * - 9
     - The peak, four neighbours, tags and shifts fill 127 of 128 record bits,
       with no room for quality or the vertical fraction.
     - minor
     - Only the lateral neighbours are stored. The record layout is fixed in
       the specification.
     - ``registers``
   * - 10
     - A core reset during the acknowledge return gives reg_ack with reg_rdata
       cleared to zero.
     - minor
     - The read-data holding register has no reset.
     - ``resets``
   * - 11
     - Taking the SRAMs' 50 ps of hold from the clock tree puts them 50 to
       86 ps early at SS, which uses up the 80 ps skew window.
     - minor
     - The SRAM clock pins hang on the register tree, and delay cells on the
       SRAM inputs give the hold margin.
     - skew script at every corner, sign-off hold
   * - 12
     - Sizing the outline before the scan swap starts the placed design near
       56% utilization, not 54%.
     - minor
     - The outline counts each flop at its scan cell's area, and the taps.
     - floorplan check in CI
   * - 13
     - The SRAM views are typical only.
     - minor
     - Both modes derate the three fakeram cells by 10%.
     - sign-off sdc check
   * - 14
     - The ideal tree from the corner to the far SRAM clock pins comes to about
       335 ps against the 350 ps insertion limit.
     - risk
     - A trunk on M6 and M7 with the strongest clock buffers, placed by script.
     - insertion-delay script at every corner, from the first clock tree run
   * - 15
     - A reference line stalled part-way past its deadline: the ring advances,
       and the rest of the line fills the start of the next line's slot, so
       every later reference line is displaced by 212 words.
     - serious
     - Reference lines are numbered by their own framing and always written to
       their own slot. A late line keeps filling its slot while the live lines
       that need it pass without reference.
     - ``reference``
   * - 16
     - Disable or a core reset in the middle of a reference line leaves the
       buffer holding the rest of the line, which then becomes the start of
       reference line 0 after restart.
     - serious
     - On disable the ring takes and discards beats through TLAST. A reference
       line whose TLAST comes before its 512th beat is discarded and not
       counted.
     - ``enable``, ``resets``
   * - 17
     - A live line without TUSER is dropped, so the ring and the maps fall one
       line behind for good. A short line followed at once by the next start
       of line leaves window 0 and word 63 wrong, and once every line runs
       2,048 cycles, a line that starts in the padding of a broken line is
       lost and the pairing slips by one until the next enable.
     - serious
     - A beat without TUSER starts a broken line, so the count holds. A start
       of line in the padding of a broken line cuts the broken line short,
       with TLAST on its last beat, and the new line passes without reference,
       so the pairing holds from the line after it. A TUSER on an intact line
       is still taken as an error of that line, and the line it would start,
       if it is one, is lost (specification, Framing of the live stream).
     - ``framing``, ``cuts``
   * - 18
     - The raw reset assertion reaches flip-flop data pins and clock-gate
       enables asynchronously, which can make ref_in_tready metastable or emit
       short gated clock pulses.
     - serious
     - Reset assertion is synchronized too, by two plain flip-flops per domain
       with no asynchronous clear, and the reset pulse has a minimum width.
     - sign-off timing of the reset paths, ``resets``
   * - 19
     - The seed is undefined when both of its terms are low quality, so a band
       of blank windows can lose tracking for good.
     - minor
     - The seed then follows the previous line's shift, whatever its quality.
     - ``search``, model tests
   * - 20
     - The last live line of a swath has no following reference line.
     - minor
     - The reference buffer sends a copy of the swath's last line after it,
       stated in the interface specification.
     - ``enable``

Spare gates and decap fill
==========================

The plan for release 1.3 (specification, Spare gates and decap fill) was read
against the requirements by a reviewer with no part in it, who worked each case
on release 1.2's routed database before fill. The fixes are in the plan and in
``flow/scripts/eco1_1_spares.tcl`` and ``eco1_2_fill.tcl``. Severity
``serious`` here means that the ECO would break sign-off or leave spares that
a fix cannot use.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Free sites alone do not make a pin reachable. With release 1.2's wires
       fixed, 12 of 3,774 spare pins had every M2 track over their M1 taken
       (an SDFHx1 D pin at 27.972, 32.130 among them), so their tie net would
       stay open or move a net of release 1.2, and a fix could not reach them.
     - serious
     - A place is taken only if the cell's own M2 and a V1 landing on an M2
       track over each M1 pin clear release 1.2's M2 by M2's spacing. The
       tie route holds release 1.2's nets as special wires, and a group that
       the router or its checker still finds in violation is removed (32 in
       run F17).
     - sign-off frozen (nets rerouted) and routing (no open) on the ECO's runs
   * - 22
     - Cells placed one at a time can land on both sides of a narrow macro:
       a target at the line delay's centre split its group 13 um apart across
       the macro, which blocks M1 to M4.
     - risk
     - No cell of a group may lie across a macro from the group's tie cell.
     - ``make eco1-figures`` (each tie net reaches only its own group)
   * - 23
     - The grid's origin was not stated, and the claim of 14 um from any cell
       to a group depends on it (17.7 um with targets at tile corners).
     - minor
     - Tiles start at the core's corner and each target is the centroid of
       its tile's rows. The largest distance from a standard cell to a group
       is measured and held to 50 um (44.7 um in run F17, since groups whose
       tie nets could not be routed clean were removed).
     - ``make eco1-figures``
   * - 24
     - A fix in the register file that uses the spare flip-flop on the
       nearest clk leaf gets the wrong clock (reg_clk), and a flip-flop 37 um
       from its leaf adds 6 to 7 fF, not 0.5.
     - minor
     - The plan names the fixed logic's own clock and gate, the wire load, and
       a new check of the clock balance and slew after such a fix.
     - specification, Spare groups
   * - 25
     - One extra group for a tile with 40 control flip-flops gave seven extra
       groups, all in the register file. No ingress or shift-map tile
       reached 40.
     - minor
     - One more group for every 15 control flip-flops of a tile, at most three.
     - run log of the spare stage
   * - 26
     - Targets inside ring SRAMs were pulled into the pin channels, which
       collected 22% of all groups among the SRAM pins and the clock root.
     - minor
     - A tile's target is the centroid of its standard-cell rows, so no
       target lies in a macro. Dropping such targets outright left a cell
       39.1 um from every group (run X6).
     - run log of the spare stage, ``make eco1-figures``
   * - 27
     - No tie-high in a group, so a fix needing a constant 1 spends the only
       inverter.
     - minor
     - Each group holds a TIEHIx1 with its output open.
     - ``make eco1-figures``
   * - 28
     - Widest-first decap fill leaves sites uncovered (an 8-site gap gets a
       DECAPx2 and two fillers): 976,642 of 1,053,631 sites against 1,006,680
       for the best cover.
     - minor
     - Each gap takes the set of decap widths that covers the most sites.
     - ``make eco1-figures`` (decap share of the fill)
   * - 29
     - The spare scan flip-flop is off every chain, so a fix that uses it adds
       a register without scan.
     - minor
     - The plan says how a fix stitches it, or records the register left out.
     - specification, Spare groups

Scan outputs in func mode
=========================

The plan for release 1.4 (specification, Scan outputs in func mode) was
worked case by case on release 1.3's final database (run F17) and on the
ECO's trial routes (record Y1 to Y4, and a trial of the planned stage after
them). Timing was taken in OpenROAD on the flow's extraction, setup at SS and
hold at FF, with ``scan_en`` left free in shift mode so that the clock gates
pass edges. Severity is as for ECO 1.

Several cases held and are not listed. Every chain finds a spare from a reach
of 45 um, and at 60 um all 16 are still gated with any one or two of the
groups used taken away. Shift setup at the scan outputs stays above 5.55 ns
against the 4 ns budget, and the worst hold at FF rises from 36.5 to 63.7 ps.
Chain 15 (``reg_clk``, ending on ``u_register_port.reg_rdata[7]``)
keeps its shift and register-port margins. Gating with ``test_mode`` rather
than ``scan_en`` is right for the reason that the plan gives, and no standard
cell is farther than 39.2 um from an unused AND function afterwards.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Every net but the changed ones is held as special wires, and the router
       keeps neither corner nor end-of-line spacing against them. The
       checker, run in a session of its own, found 9 markers on six changed
       nets in Y2 (``_006045_``, ``_063839_``, ``_064400_``, the
       ``test_mode`` net, ``scan_out_gated[5]`` and ``spare_060_tie``) and
       10 on the same six in the trial of the planned stage, whose first
       repair route left violations on ``_006045_`` and ``net20564``. The
       stage then stops, so release 1.4 cannot be built.
     - serious
     - Proposed: release the held nets that a marker names and route them
       again. Built instead, so that no held net moves: the changed nets are
       routed again with a 0.02 um routing obstruction over each marker so
       far, in up to three rounds, each checked in a new session
       (specification, Scan outputs in func mode).
     - runs Y5 and Y6: one repair round, then no marker on a changed net;
       sign-off routing and DRC on Y6
   * - 31
     - The frozen table keeps logic and lists the 16 used spares under
       except. On the trial of the planned stage, sign-off's frozen check
       failed: logic found 16 changes, each named by its port
       (``scan_out[0]``, "its logic differs from spare_113_oa21.Y on", and
       so on), and none of the 16 names under except matched a change.
     - serious
     - The except list names ``scan_out*``, as the check prints the
       changes, and the reason names the 16 spares.
     - sign-off frozen on Y6: pass, 16 changes allowed, 40 nets rerouted
   * - 32
     - Chains 5 to 15 end on flip-flops whose QN also feeds logic, and the
       gate moves the far end of that net from the south-edge buffer to the
       spare. In the trial of the planned stage the net of chain 5
       (``record_window[2]``) fell from 94.7 to 35.7 um and that of chain 6
       (``previous_shift[7]``) from 73.8 to 13.3 um, and hold at FF through
       them fell from 24.8 to 11.3 ps (into the address of a shift-map SRAM)
       and from 41.2 to 17.6 ps. Chain 8 fell from 25.3 to 17.5 ps, and
       setup at SS on chain 14's functional path from 37.9 to 30.6 ps
       although its net got shorter. The stage times nothing, the 60 um
       reach bounds wire alone, and a metal-only ECO cannot add a delay cell.
     - risk
     - Before it routes, the stage times func and shift mode at SS and FF
       through every chain end, on the start's parasitics with estimates for
       the changed nets, and the assignment's cost penalizes a spare that
       leaves a chain end's setup or hold in func mode under the flow's
       15 ps margins (for chain 5, a spare nearer the south edge keeps the
       net long). The same figures are taken after the route on the
       extracted database and go in the run record.
     - Not built in release 1.4: the stage still times nothing. Sign-off's
       slack check passed on Y6 at every corner and mode, and the block's
       worst setup and hold are release 1.3's (README, Open).
   * - 33
     - The assignment's cost counts the wire from the chain end through the
       spare to the buffer, but not the ``test_mode`` branch to the spare.
       In the trial of the planned stage the ``test_mode`` net grew from
       25.8 to 130.7 um and from 4 to 20 loads (x from 135 to 205 um, y up
       to 31 um), which the reported 343.7 um of added wire leaves out. Its
       slew at SS rose from 54.0 ps to 197.5 ps at the input buffer and
       206.1 ps at ``spare_046_ao22/A2``, under the ECO's 288 ps bound and
       the libraries' 320 ps. Sign-off checks this net's slew although
       ``test_mode`` is held in both modes, but not its capacitance (27.0 to
       30.5 fF against 92.16 fF for BUFx2), which the timer skips on a held
       net, and no path through it is timed in either mode.
     - risk
     - The cost adds each spare's distance to the nearest pin of the
       ``test_mode`` net, and the stage reports the net's worst slew at SS
       after the route and stops above the 288 ps ECO bound.
     - Not built in release 1.4. Sign-off's electrical check (slew) passed
       on Y6.
   * - 34
     - The chain trace passes a spare gate whose other input is high from
       ``test_mode`` or from ``scan_en``, and the flush bench ties both
       high. A stage run with ``scan_en`` as the gating signal would pass
       the trace, the flush and the four-state bench, although it holds
       ``scan_out`` low through capture and puts the first unload bit behind
       the rise of ``scan_en``, the case for which the plan chose
       ``test_mode``. No run drives the two apart.
     - minor
     - The trace takes ``test_mode`` alone as the enabling level. After the
       last shift, the flush bench lowers ``scan_en`` with ``test_mode``
       high and checks that every ``scan_out`` keeps its chain end's bit,
       then lowers ``test_mode`` and checks that every ``scan_out`` is 0.
     - The trace part is built: on Y5's database with chain 3's gate moved
       to ``scan_en`` the trace fails (record Y1 to Y6). The flush bench's
       steps are built, with two more shift edges after the first round so
       that each chain end is seen at 0 and at 1. On run F18's netlists
       (commit 89ae0df): ECO 2 passes with ``--scan-out-zero``; the same
       netlist with chain 3's gate input moved from the ``test_mode`` net to
       the ``scan_en`` net fails chain 3 in capture; release 1.3's fails the
       func step on all 16 chains (record Y1 to Y6, section Flush bench's
       capture and func steps).
   * - 35
     - The patched four-state bench fails a ``scan_out`` bit only when it is
       unknown, while the plan sets it to 0 in func mode. Run on release
       1.3's final netlist, it failed on bits 0 to 6, 8 and 14 and passed
       bits 7, 9 to 13 and 15, which read 1 after reset because their chain
       ends are reset and SDFH drives QN. An ECO that missed those seven
       chains would pass.
     - minor
     - The patch also fails on any ``scan_out`` bit that is not 0 in a
       checked cycle, and names it.
     - the patched bench fails on release 1.3's final netlist with all 16
       bits named (9 unknown, 7 at 1) and passes on Y5's
   * - 36
     - The hand-off's timing models are written in func mode, where the ECO
       holds every ``scan_out`` at 0, so they give the scan outputs no
       clock-to-output arc (OpenSTA's model of a flip-flop, AND2 and buffer
       had none on its output with the gate input held low), and the
       read-back now lists them as constant. Until release 1.3 the func arc
       also served shift mode, so after the ECO the chip has no model to
       time the scan outputs with, although the plan says that the model
       keeps their output drive.
     - minor
     - The hand-off adds a shift-mode model at each corner, written with
       ``test_mode`` held high and ``scan_en`` left free so that the clock
       gates pass edges, and the integration notes name it for the scan
       ports.
     - Not built in release 1.4 (README, Open). Built since in the hand-off
       rules of every configuration: ``jdc_shift_<corner>.lib`` at each
       corner, and a read-back that fails unless every ``scan_in`` has setup
       and hold and every ``scan_out`` clock-to-output from its chain's
       clock. On copies of run F19's databases all nine models passed, and a
       model written with ``scan_en`` held at 1 failed (record V2). The
       read-back still checks that the func models give ``scan_out`` no arc.
   * - 37
     - The interface specification still gives ``scan_out`` as tied low in
       the RTL and driven after scan insertion, and ``test_mode`` as the
       reset-synchronizer bypass alone. A tester program or chip bench
       written from it has no cue that ``scan_out`` reads 0 unless
       ``test_mode`` is high, through capture and the unload strobe as well
       as shift.
     - minor
     - The ``scan_out`` and ``test_mode`` rows give the func-mode value and
       say that ``test_mode`` must stay high for the whole test session.
     - the interface rows as changed; the flush bench's capture and func
       steps (finding 34)
   * - 38
     - The grade's configuration includes the shared sign-off settings, whose
       func mode names the released SDC, and included files cannot override
       one another. ``signoff run --early`` on the grade's netlist failed
       ``sdc`` at 888.9 ps (at most 0.8), and a full run would have timed
       setup at the release's period.
     - serious
     - The modes move out of the shared settings into each configuration, and
       the grade's func mode reads ``jdc_1250_func.sdc``.
     - the grade's early run in ``make ci``, whose ``sdc`` check passes at
       0.8 ns
   * - 39
     - The grade's seed-loop assertion stopped at the SRAM sample (cycle 12),
       but the requirement counts the SRAM read into the loop, so the grade
       is at 13 of 13, not 12. A copy with the seed request one cycle later
       raised no loop error.
     - serious
     - The grade's assertion counts to the edge that registers the read data
       and fails above 13. The specification gives 13 of 13.
     - every bench run of the grade, and the planted limit fault, which still
       fails the bench
   * - 40
     - The four-state reset bench could not run on the grade. The script read
       design.json alone, so it simulated the released RTL, and with the
       define Icarus could not elaborate the peak search's four-way
       tournament (a field of an array element) or the deblur's whole-array
       copy.
     - serious
     - The script takes a design file and its defines (``--design``), and the
       two constructs are rewritten.
     - the grade's four-state run on the RTL (passes), the synthesized and the
       final netlists (``make grade-four-state`` in ``make signoff``)
   * - 41
     - A scan output gate placed in front of the port buffer is cut out by the
       stitch after global placement and by the restitch after the tree,
       which move the buffer's input to each new chain end, so ``scan_out``
       would follow the chain in func mode again.
     - serious
     - The gate takes the port buffer's place, with the chain end on the pin
       that both stitches move.
     - ``make grade-scan-flush`` with its scan-out-zero steps and the
       four-state run with all 16 ``scan_out`` bits on the grade's final
       netlist
   * - 42
     - Decap put in before routing is locked when the routed ECO adds its hold
       cells, which then cannot be legalized near their pins (release 1.3's
       fill took 95% of the free area).
     - serious
     - The decap stage keeps the first 8 sites of every gap of 60 sites or
       more free for the ECO.
     - run G4b: 3,252 gaps kept free and 228.9 pF of decap at TT; the ECO's
       legalization and ``make grade-figures``
   * - 43
     - The grade adds 1,181 flip-flops and five clock gates, many of them at
       the far end of the tree. Built to the tree stage beside the release,
       the grade's insertion delay after the post-tree repair was 361.2 ps at
       SS against the release's 355.4 ps, and the release came down only to
       345.2 ps by sign-off, so the grade would end near 351 ps against 350.
     - serious
     - No change yet: the grade's tree is built with the released settings,
       and the routed ECO's balance can only delay sinks, so the figure is
       judged on each routed build.
     - ``make grade-check-skew`` on run G4c's final database: 348.0 ps at
       SS (2.0 ps of margin), skew 43.7 ps; stays a risk until the release
       run
   * - 44
     - The grade's ring SRAM inputs come from registers next to the pins, so
       the write data no longer passes a long buffer tree, and before hold
       repair 1,024 of 1,024 write-data pins and 49 of 64 address pins fail
       hold at FF (release: 92 and 3). The post-tree repair put 2,313 hold
       cells in front of the ring SRAMs against 283.
     - risk
     - None in the RTL. The hold cells sit in the ring channels, which the
       global route must carry without overflow.
     - runs G3 and G4b: no overflow at global route; FF hold in the grade's
       sign-off
   * - 45
     - The integration notes give the block a share of the chip's IR drop
       (1.03% VDD and 1.12% VSS at 1.25 times peak, release 1.2). The grade
       draws about 12% more power, so its drop is above that share, and
       sixteen copies raise the chip's own drop as well.
     - serious
     - The integration notes give the grade's own power and drop beside the
       release's, so the chip budgets either grade.
     - sign-off's ``ir`` on the grade's database
   * - 46
     - The grade moves two things at the reference port: live line 0 needs its
       reference lines six cycles ahead (five in the release), and the
       TREADY-low window ends two cycles before the window-0 read. A directed
       case with the last beat five cycles ahead gives no-reference on the
       grade and a reference on the release. Neither was written down, and
       the locked vectors keep 20 cycles of margin, so no test covers it.
     - minor
     - The interface and the specification state both for the grade.
     - the grade's extra bench, runs ``test=deadline,lead=6`` and
       ``test=deadline,lead=5`` (TUSER, NOREF_COUNT and STATUS); the
       five-cycle run fails on the released RTL
   * - 47
     - A mutant that flips a bit of the resampler's Booth rows in the grade
       survives the locked bench.
     - minor
     - A bench of the grade's own that loads twelve interpolator and deblur
       coefficient sets covering every Booth digit in every position and
       checks each output word against the specification's formulas.
     - the grade's extra bench, run ``test=booth``, which fails on the
       mutant; it counts for the mutant check but not at a release, where
       the locked bench alone is scored
