=====================================
Aube-JDC channel block: design review
=====================================

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below comes with the case that fails, and the last column names
the bench run (by its ``+test=`` name) or flow run that shows the fix holds.
Findings 15 to 20 come from a second reading of the plan and the requirements.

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
