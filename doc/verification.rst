=======================================
Aube-JDC channel block: verification
=======================================

The block is verified at its top level by one self-checking testbench,
``jdc_tb`` in ``tb/jdc_tb.sv``. It drives the ports as the interface
specification describes them and compares every output beat and every register
read with results that the reference model (``model/jdc_model.py``) computed
beforehand. The bench was written from the specification and the interface
specification only, never from the RTL.

The testbench
=============

The bench has no knowledge of the block's function. Each run reads its stimulus
and its expected results from ``tests/cases/<run>/`` and replays them cycle by
cycle. ``tests/gen_vectors.py`` writes those files. It builds each run as a
timeline of live lines, reference lines, register accesses and resets, applies
the specification's timing rules to that timeline to decide which lines the block
processes and which of them have no reference, and passes those decisions with
the pixels to the model.

A run is selected with ``+test=<run>``. The core clock period comes from
``+period_ns`` (0.8889 ns in sign-off), and ``reg_clk`` runs at 10 ns on its own
phase, 3.3 ns after time zero, so the two clocks drift against each other as they
would on the chip.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - core reset driver
     - rst_n low for the first 8 edges, then for each reset of the run, and for
       resets timed from a register request
   * - live stream driver
     - starts each line at its edge, with TUSER, TLAST, gaps and short or long
       lines as the run asks, and never waits, since the stream has no TREADY
   * - reference stream driver
     - offers each reference line from its time on and holds TVALID, TDATA and
       TLAST until TREADY takes the beat. A line may hold some of its beats back
       until a given edge.
   * - register sequence
     - one access at a time on ``reg_clk``, with request, address and data held
       until reg_ack and reg_req then low for at least one cycle. Register-port
       resets are applied from here.
   * - output checker
     - compares every pix_out beat with the expected line, in order
   * - end of run
     - checks that every expected line and access was seen, prints the figures
       of the workload run, then ``BENCH PASS``

Times in the vectors count core clock edges from a sync point, which the
register sequence sets once the settings of the run have been written. Register
accesses before the sync point run back to back, and later ones start at their
own times.

Checks on every run
-------------------

These hold in every run, and any failure ends the run with ``BENCH FAIL`` and
the run, beat, field and expected value.

* Each output line is 2,048 beats on consecutive cycles, with tdata and the
  16 TUSER bits equal to the model's, TUSER[15] on beat 0 only and TLAST on beat
  2,047 only. Lines come in the expected order, and no other line appears. A
  broken line cut short by a start of line in its padding ends with TLAST on
  the last beat it had, and the vectors give its length.
* While pix_out_tvalid is low, tdata, TUSER and TLAST are zero.
* The latency from each line's first beat at pix_in to its first beat at pix_out
  is the same for every line and at most 40 cycles. The specification gives 36.
* From the fourth edge of a core reset until two edges after it ends,
  pix_out_tvalid and ref_in_tready are low. After a reset and after a write that
  clears enable, ref_in_tready stays low until enable is written again. The
  exception is a reference line in progress at the disable, for which
  ref_in_tready must stay high until the line's TLAST has been taken, also while
  the sender holds its beats back. Once 511 of its beats are taken, TREADY is
  registered one edge ahead, so it must be low at the edge after every edge at
  which it was high, and high at the edge after every edge at which it was low.
* ref_in_tready is high at every edge that the vectors list as a ready span.
  The generator lists an edge there only where both readings of the ring's
  timing (below) have TREADY high, the ring can be at any state between the
  two, and neither reading still waits for the last beat of a line, whose
  look-ahead leaves the phase of TREADY open.
* No reference beat is taken in cycles 2037 to 2043 of a live line. The
  specification's window is cycles 2036 to 2043, and the bench leaves out its
  first cycle because "cycle 2036" can be read as either edge of that cycle.
* Every register read returns the expected value. reg_ack comes within 20
  reg_clk cycles of the request, is high for one cycle, and never comes without a
  request. reg_rdata keeps a read's value until the next request.
* Where the interface specification allows two outcomes, a read accepts either
  and no other: a read of word 0 at the map switch returns one line's record or
  the other's, words 1 to 3 then come from the same record, and a read that meets
  a core reset returns the value from before or after the reset.
* A line that is still running when enable is set again must still leave
  pix_out as 2,048 beats in time, with TUSER[15] and TLAST in place. Its pixels
  and TUSER fields are compared only in the windows that reached the correlator
  at least 48 cycles before the enable can act, because the specification leaves
  the rest of that line undefined.
* A watchdog ends a run that goes 20,000 cycles past its planned end.

The generator decides TREADY for each edge from the state at the edge before,
as the registered port does. It counts a beat offered at that edge as taken, so
after the 511th beat of a line TREADY falls for one edge whenever it was high
and the next line's slot is still being read. For a line drained at a disable
it treats the next slot as never free, and a line whose first beat comes at the
edge after the disable sees TREADY low for one edge. The generator refuses a
disable that meets a short reference line or the discarding after a 512th beat
without TLAST, because the specification then leaves TREADY high for one more
edge, which the bench does not model.

Where the specification leaves a timing open, the generator brackets it with
both readings and requires the same outcome from each. It runs the reference
stream twice: once with a slot freed in cycle 2020 of the line that last reads
it and the TREADY-low window as cycles 2037 to 2043, and once with cycle 2060 and
cycles 2035 to 2044. A line without reference issues no reads, so for its slot
the first run frees it at the window-0 read and the second at cycle 2060. A
register access acts between 3 and 100 cycles after its time. A line is given no
reference only when its reference lines are complete at least 20 cycles after
the deadline in both runs, and a reference only when they are complete at least
20 cycles before it. The ``reference`` run alone places the last beats of its
lines right at the deadline.

The ready spans come from the same two runs. At an edge where both have TREADY
high but one is already writing the next reference line, the ring itself can
still be on the line before and find the next slot busy. For example, in the
``framing`` run the early reading finishes line 15 at cycle 27351 and is
writing line 16 at 27362, the late reading is still on line 15, and the ring
takes the 512th beat of line 15 at 27361 and drops TREADY, because the slot
for line 16, which line 13 frees, is not yet free in the ring. So an edge
counts as ready only when the latest line that either reading writes has its
slot free in the late reading as well.

A start of line in the padding of a broken line cuts that line short. The
generator gives the cut line its length and the windows it reached, forces the
line that cuts it to have no reference, frees the cut line's oldest slot three
cycles after the cut, and ends its TREADY-low window two cycles after the cut.
It refuses a read of a map record that the cut line did not write, because the
record then comes from an earlier line.

Runs
====

Each run takes well under one second of CPU in Verilator, and the twelve
together took about 1.5 s of simulation in ``signoff run signoff/jdc.toml
--only design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What it covers
   * - ``workload``
     - The sustained peak workload, which also gives the activity for power.
       Eight back-to-back lines of a dense memory-array image (an 11-pixel cell
       with upper bytes from 0x0C to 0xF4 and a contact row every third line),
       with a lateral shift that changes every line, and reference lines sent
       as fast as TREADY allows. A cubic interpolator table and a sharpening
       deblur filter (1536, -224, -32) are written first. Prints ``FIGURE
       cycles_per_line`` (edges between the ends of the first and last output
       lines over seven lines), ``FIGURE latency_cycles`` and the start and end
       of the sustained part as ``peak_from_ns`` and ``peak_to_ns``.
   * - ``registers``
     - Interface, Registers: the reset value of every register, read and write
       masks, SEARCH saturation at -32 and +32, read-only and unlisted
       addresses, ignored address bits 1:0, RW1C of each STATUS bit, the
       counters and their clearing by enable, and the interpolator table. Six
       back-to-back lines with a shift that changes every line, the first of
       them without reference. Shift map read-out of records 0, 1, 126 and 127
       with their line tags, word-0 capture of a whole record, freeze, and a read
       of word 0 at the map switch (Interface, Collisions). Review findings 1
       and 9.
   * - ``resets``
     - Specification, Clocks, resets and modes: a core reset alone in the
       middle of a line and of a reference line, with the next start of line
       and an enabling write in the first cycle after it, and the settings back
       at their reset values. A register-port reset alone in the middle of a
       read, while lines pass, with a read in the first reg_clk cycle after it.
       Core resets at eight distances from a read request, which must return
       the value before or after the reset and never zero, and a request that
       waits for a core reset to end. Review findings 10, 16 and 18.
   * - ``framing``
     - Specification, Framing of the live stream: a line without TUSER, a gap
       inside a line, a stray TUSER, an early TLAST and a missing TLAST, each
       followed by a line that must pair with the right reference line. The
       sticky framing bit after each error. Three starts of line in the padding
       of a broken line: TLAST on beat 900 with TUSER on the next beat, then
       three lines with changing shifts, a start 1,300 cycles after an early
       TLAST, whose TUSER beat sets no framing bit, and a single stray beat
       just before a start of line. Each cut line must end at its last beat,
       the line that cuts it has no reference, and the lines after it pair with
       their own reference lines. The generator checks that a pairing slipped
       by one would change the first of them. Read-out of the last record of
       the line cut at beat 901 and the zero record beside it. A start in the
       padding of a broken line while the channel is being disabled, which is
       dropped while the broken line runs its 2,048 cycles. A short reference
       line and one without TLAST on its 512th beat (Specification, Slots and
       line numbering). Review findings 5 and 17.
   * - ``search``
     - Specification, Seeds and Lateral fit: seeds clamped at +32 and -32,
       SEARCH limits of -20 and +24, edge peaks, a flat correlation, and a
       steady shift of +6 pixels through a band of blank windows and two blank
       lines. A first line after enable built from single bright pixels, whose
       peaks tie exactly, so that the shifts that seed later windows are exact
       halves (-8, +8 and -24 sixteenths). The generator checks that symmetric
       rounding would change this line's output. SEARCH written with lo above
       hi (+20 and +10) before a line at +10, whose seeds must all be hi, and
       the generator checks that a clamp applying lo last would change the
       line. Review findings 7, 8 and 19.
   * - ``reference``
     - Specification, Reading and the no-reference decision: the last four
       beats of each reference line held back until cycle 2031 of the line
       before the deadline, a reference line late as a whole, and one stalled
       part-way past its deadline whose remaining beats must land in its own
       slot. Live line 0 starts before reference lines 0 and 1 are complete.
       Lines 0, 5 and 7 have no reference. The last beat of reference lines 3
       and 11 is held back while the next line's slot is still being read, so
       the registered TREADY is high at every second edge only. One release
       meets TREADY high and the other low, in both readings of the ring's
       timing, and the generator checks this. Review findings 2 and 15.
   * - ``enable``
     - Specification, Enable and disable: enable in the middle of a line,
       disable in the middle of a line and of a reference line, enable and
       disable between lines, no repeated or lost beat, TREADY low while
       disabled, and line pairing after each enable. A swath whose last line is
       followed by a copy of its reference line, and one without, whose last
       line has no reference. A window-0 read for a line that never comes counts
       nothing. A reference line that the sender stalls in its middle across a
       disable, whose rest must be taken through TLAST while disabled, with no
       reference framing error before or after the next enable. A reference
       line drained at a disable whose last beat the sender holds back, so that
       TREADY alternates until the beat is taken. Review findings 4, 16 and 20.
   * - ``gaps``
     - Lines with gaps of 0 to 1,500 cycles between them, the first line after
       enable after a long pause, and the first line after a core reset. Review
       finding 5.
   * - ``settings``
     - Specification, Configuration, and Interface, Collisions: interpolator
       phases, deblur coefficients and search limits written during eight
       back-to-back lines, each write taking effect from the next start of
       line. The shift wanders across each line, so a line uses many phases.
   * - ``reenable``
     - Specification, Enable and disable: enable cleared 150 cycles into the
       last line of a swath and set again 300 cycles later, while that line is
       still running. The next swath starts 40 cycles after that line the first
       time and back to back the second time, and the line and no-reference
       counts are read in each. The image moves by 2.5 pixels, beyond the lags
       of a window seeded at zero, so a first line seeded from the line before
       the enable differs in every window.
   * - ``cuts``
     - Specification, Framing of the live stream, Start of line in the
       padding: two bursts of one-beat lines, each beat with TUSER and TLAST,
       so every beat cuts the line before it at ``b = 1``. The bursts have six
       and three lines, and each follows a whole line with reference, so its
       first line has reference and the others have none. Seven whole lines
       between the bursts let the reference stream catch up (lines 9 and 10
       have no reference). Several window results then wait in the resampler
       at once, and each must leave with its own line. LINE_COUNT, NOREF_COUNT
       and STATUS are read after the bursts. After a disable and enable, a
       line whose shift ramps down to -33.3 pixels is cut at beat 2000, so its
       last windows measure -528 to -533 sixteenths and the interpolator taps
       of its last pairs reach more than 32 pixels past the cut. The next line
       is already in the line delay there, but those taps must read zero. The
       generator checks that the second burst's first two lines differ in
       TUSER, and that taps reading the next line would change the cut line's
       output. Review finding 17.
   * - ``cut_tail``
     - Specification, Start of line in the padding, with the line delay's read
       schedule: sixteen lines cut short at beats from 333 to 1905, each cut
       by a whole line without reference in the next cycle. SEARCH pins every
       seed at a positive shift (+14 for the first five, then +10 to +21 and
       +2 to +8), so the taps of a cut line's last pairs read words from
       inside the line while the next line's first reads of the line delay
       are already under way. DEBLUR is 900, DEBLUR_SIDE 120 and 40. The
       generator checks each cut, that each cut line has reference and each
       line after it none, and that every cut line's shifts lie within 2.5
       pixels of its seed.

Start of line in the padding
============================

Built with the RTL from before the fix of review finding 17, the bench fails
the ``framing`` run where the first cut should end a line (``output line 12
beat 900: tlast 0``, cycle 26976), because that RTL pads the broken line to
2,048 beats and loses the line that starts in its padding. The other runs pass
there. With the fix, all ten runs pass in ``signoff run signoff/jdc.toml --only
design,bench`` (20 s for the ten runs), and sign-off coverage passes, with the
start in the padding during a disable now reached.

The mutant check on that RTL then caught only 25 of 30 mutants over all
modules, under its bar of 85%. Two new survivors were in the resampler: bit 2
of the result queue's count inverted in the test that advances its read
pointer, and bit 5 of a tap's reach stuck at 0 in its test for the end of the
line. Both act only in cases that the specification allows and no run reached.
The first needs several window results queued at once, which only lines under
about 12 beats in a row give, with a later line whose fields differ from the
one before. The second needs a cut line shifted by more than 32 pixels, and
coverage also showed the queue's deeper branch (``rtl/jdc_resampler.sv``, lines
159 and 160) unreached. The ``cuts`` run was added for both. Applied by hand,
the queue mutant fails it at output line 17, beat 0, and the reach mutant at
output line 23, beat 1984 (tdata 00001548, expected 00000000). The ``framing``
and ``search`` runs pass with either.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off function checks, RTL with the fix
     - ten runs
     - eleven runs, with ``cuts``
   * - mutants, all modules (bar 85%)
     - 25 of 30, fails
     - 27 of 30
   * - mutants, control logic (bar 70%)
     - 17 of 20
     - 17 of 20
   * - line coverage
     - 1,118 of 1,120
     - 1,120 of 1,120
   * - branch coverage
     - 424 of 427
     - 425 of 427

Both columns come from ``signoff run signoff/jdc.toml --only
design,bench,coverage,mutants`` with the default draw. The two branches left
are the saturation of the seed-loop counter in the reference ring (line 576),
which a loop within its budget never reaches, and the test-mode bypass of the
reset synchronizer.

Design misses found by the bench
================================

The ``reenable`` run found two misses in the RTL, both in the first line after
enable is set again while a line is still running. The specification allows
that case and requires the lines after the running one to be correct. Both are
fixed, and the run passes.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Case
     - Seen at the ports before the fix
     - Cause and fix
   * - first line after the enable, 40 cycles after the running line
     - Window 0 left with a shift of 38 sixteenths and good quality (TUSER
       0x0826). The model seeds it at zero and finds an edge peak at 32
       sixteenths with low quality (0x4820). The later windows followed from it.
     - The peak search still made its window-0 seed request in cycle 2034 of
       the running line, from the record of the line before the enable, and
       that request replaced the zero seed requested at the enable. The request
       is now held off from the enable until the next line starts.
   * - first line after the enable, back to back with the running line
     - The line passed without reference and NOREF_COUNT read 1, although
       reference lines 0 and 1 were complete several hundred cycles before the
       line started. The line after it was seeded from that line and differed
       too.
     - The first window-0 read after an enable waited until the ingress had no
       line, and back-to-back lines leave no such cycle. The read may now go
       out in any cycle but a start of line.

Registered reference port
=========================

When the reference inputs were registered at the pins, the generator's model of
TREADY took on the look-ahead on the last beat, and the bench's disable check
the alternating TREADY of a drained line. The ``reference`` and ``enable`` runs
gained the held last beats. Built with the RTL from before the change, the
bench fails the ``enable`` run at the drained line's held beat (``ref_in_tready
stayed high after an edge that could take the last beat of the drained
reference line``, cycle 7949), and the other runs pass. With the registered
port, all ten runs pass in ``signoff run signoff/jdc.toml --only design,bench``
(21 s for the ten runs). The coverage and mutant figures below are from the
RTL before this change.

Cut lines and the register handshake
====================================

Three faults of the RTL, in both grades, each got a test that fails on the RTL
from before its fix. The ``cut_tail`` run of the locked bench covers the last
pairs of a cut line, and tests/jdc_access_tb.sv (``[[extra_bench]]`` of
signoff/jdc.toml and signoff/jdc_1250.toml) covers register accesses in live
traffic and across a reset of either domain. The access bench drives the ports
and checks them itself, and reads no vector file.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``test=disable``
     - Enable, then one-beat lines back to back (TUSER and TLAST on every
       beat), and CONTROL = 0 written 750 cycles later. reg_ack must come
       within 20 reg_clk cycles, about three times the interface's access
       time. Then the running line leaves whole, no line starts after the
       acknowledge, TREADY stays low, and LINE_COUNT equals the lines that
       left.
   * - ``test=disable,stuck``
     - The same with TUSER stuck high, which gives two-beat lines back to
       back.
   * - ``test=status``
     - A STATUS clear in the same traffic, acknowledged within 20 reg_clk
       cycles, and a clear after the stream stops that reads back 0.
   * - ``test=port_reset``
     - A SEARCH write (address 0x00C, data 0x00000003) held by a start of
       line meets reg_rst_n low for four reg_clk cycles with reg_req dropped.
       The held write would be performed at the first clk edge after the
       reg_clk edge at which the port's reset acts, and the run checks that
       edge against its plan. CONTROL, STATUS, DEBLUR, DEBLUR_SIDE and
       LINE_COUNT must be unchanged, SEARCH must read its old or its new
       value, and no stray reg_ack may come.
   * - ``test=core_reset,at=ack``
     - A read of LINE_COUNT, which counts one line a cycle, with rst_n low
       for four cycles from two clk edges after the core's acknowledge.
       reg_rdata must be 0 or within 2 of the first read's count, and the
       access must complete.
   * - ``test=core_reset,at=sample``
     - The same, timed so that a repeated read would reload the read data at
       the last clk edge before the port takes it.
   * - ``test=disabled_write``
     - The channel stays disabled after reset while one-beat lines arrive back
       to back. From 500 cycles in, DEBLUR (0x00000384), DEBLUR_SIDE, SEARCH
       and INTERP_B[5] are written, and each write must be acknowledged within
       20 reg_clk cycles and read back. No line may leave pix_out, TREADY stays
       low, and LINE_COUNT, STATUS and CONTROL read 0.
   * - ``test=disabled_write,stuck``
     - The same with TUSER stuck high and no TLAST, so every beat still
       carries a start of line.

Two assertions in the RTL state the crossing's rule for the zero-delay runs.
The first (rtl/jdc_registers.sv) fires when the address, write flag or write
data changes while the synchronized request is high. The second
(rtl/jdc_register_port.sv) fires when the read data changes in the reg_clk
cycle before the port takes it or in the cycle after. Synthesis ignores both.

With the RTL from before the fixes, ``signoff run signoff/jdc.toml --only
design,bench`` fails ``cut_tail`` at output line 1, beat 602 (tdata 55a42e5d,
expected 50a92cb4), and the other eleven runs pass. The grade fails it at the
same beat. The access bench was built with sign-off's Verilator options and
run by hand on that RTL with the two assertions added: ``disable``, its
``stuck`` form and ``status`` fail (``write of 004 got no reg_ack within 20
reg_clk cycles``), ``port_reset`` fails on the first assertion and
``core_reset,at=sample`` on the second. Without the assertions the last two
pass at the ports, because a zero-delay run of the old RTL performs a read of
address 0x000 instead of the held write, and its repeated read never falls on
the port's sampling edge exactly. With the fixes, all twelve runs of the
locked bench and all six of the access bench pass on both grades.

The write hold also held settings writes on a disabled channel. It took
every beat with TUSER at the pix_in register as a start of line, including the
beats that a disabled ingress drops, so one-beat lines back to back or a TUSER
stuck high held a write of DEBLUR for as long as they came. The hold now
follows only the starts that the ingress takes. We built the access bench with
sign-off's Verilator options and ran it by hand on both grades, with the
ingress's old line in a copy of the RTL. Both ``disabled_write`` runs fail at
the first write, in the release with::

   BENCH FAIL disabled_write: write of 010 got no reg_ack within 20 reg_clk cycles (cycle 893)

and in the grade with the same line at cycle 929. The other six runs pass on
that RTL. With DEBLUR_SIDE, SEARCH or INTERP_B[5] moved to the first write in
a copy of the run, the release fails the same way on that register. With the
fix, each of the four writes is acknowledged after 4 or 5 reg_clk cycles in
both grades, and all eight runs of the access bench pass.

Not tested: a word of reg_rdata mixed from two values, and a held write taken
from fields whose bits change at different times, both need delays. They rest
on the two assertions, and no timed simulation was run.
Sign-off's ``bench`` check does not run an extra bench, so the access bench
runs in the coverage and mutant checks and was never run on a netlist. On an
enabled channel, lines shorter than 33 beats back to back still hold a settings
write for as long as they come, as the specification allows (Configuration),
and no run writes a setting in such a stream.

Running the bench
=================

The vectors are committed. After a change to the model or to a run they are
written again with::

   python3 tests/gen_vectors.py            # every run
   python3 tests/gen_vectors.py search     # one run

The generator refuses a timeline whose outcome depends on a reading the
specification leaves open, and prints each run's lines and their decisions. The
bench instantiates ``jdc`` without overriding LAGS, so the vectors follow the
default in ``rtl/jdc.sv`` (``--lags`` picks another), and they must be written
again when that default changes. Every run prints the LAGS its vectors were
made for. The generator checks what the ``search`` run covers (clamped seeds,
edge peaks, exact ties, limits with lo above hi) each time it writes it, and the
run covers all of it at 5, 7 and 9 lags. The same holds for the ``cuts`` run
(bursts that start with a line with reference, a cut line at -33 pixels).

Sign-off builds the bench and runs every entry of the bench's ``plusargs`` in
``design.json``::

   signoff run signoff/jdc.toml --only design,bench

To run one test by hand, build the bench with the RTL and the macro and clock
gate models, then run it from the project root::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module jdc_tb \
       -Mdir build/tb/obj -o jdc_tb tb/jdc_tb.sv rtl/*.sv sim/*.v \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/tb/obj/jdc_tb +test=reference +period_ns=0.8889

A run that fails names the run, the output line and beat (with its pixels and
window) or the register access, the field that differs, and the value the model
expected.

Scan and reset benches
======================

Two benches of their own run on the netlists in ``make signoff`` (and the
four-state one on the RTL and the synthesized netlist in ``make ci``):

* ``scripts/four_state_reset.sh`` simulates ``tb/jdc_reset_xcheck_tb.sv`` in
  Icarus with every flip-flop and SRAM unknown at the start and the data
  inputs unknown throughout, no input stream valid and no register request,
  and fails if ``ref_in_tready``, ``reg_ack`` or any field of the output
  stream (valid, last, user and data) is unknown in any of the 2,000 core
  cycles that follow 64 cycles after both resets. The base bench checks
  ``scan_out[0]`` only, which the RTL ties low. ECO 2's step applies
  eco/four_state_scan_out.patch to a copy, which adds all 16 ``scan_out``
  bits and also fails a bit that reads 1. The grade's step does the same,
  and its RTL run takes the files and defines of design_1250.json
  (``--design``), so the RTL is compiled with ``JDC_1250``.
* ``scripts/scan_flush.sh`` shifts a 0011 pattern, each chain a step apart,
  through every chain of the final netlist (chain lengths from the database)
  and checks 64 bits at each ``scan_out``. With the clocks then stopped it
  lowers ``scan_en`` with ``test_mode`` high (capture) and raises it again
  (the unload strobe), and every ``scan_out`` must keep its chain end's bit.
  ECO 2's step and the grade's pass ``--scan-out-zero``, with which the bench
  also lowers ``test_mode`` and wants every ``scan_out`` at 0. Two more shift
  edges turn every chain end's bit over and the steps repeat, so a port that
  follows its chain end in func mode, or is gated by ``scan_en``, fails
  whichever bit its chain ends on.

Both were seen to fail: the patched four-state bench and the flush bench
with ``--scan-out-zero`` on release 1.3's final netlist (all 16 bits each),
and the flush bench on ECO 2's netlist with chain 3's gate moved to
``scan_en`` (record Y1 to Y6, sections Checks seen to fail and Flush bench's
capture and func steps).

The 1.25 GHz grade's bench
==========================

The grade passes the locked bench unchanged (design_1250.json sets the
define and clk at 800 ps). Two cases of the grade lie outside the locked
vectors, so tests/jdc_1250_extra_tb.sv (``[[extra_bench]]`` of
signoff/jdc_1250.toml) adds three directed runs. It computes its expected
values from the specification's formulas and reads no vector file.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``test=deadline,lead=6``
     - Live line 0 after reset and enable, its first beat registered six
       edges after the last beat of reference line 1 is taken. Every output
       beat has no_reference low, LINE_COUNT reads 1, NOREF_COUNT 0 and
       STATUS bit 2 is clear, with 2,048 beats, TLAST on the last and a
       latency of at most 40.
   * - ``test=deadline,lead=5``
     - The same five edges ahead. TUSER reads no_reference and low_quality
       on every beat, the pixels pass unshifted, NOREF_COUNT reads 1 and
       STATUS bit 2 is set.
   * - ``test=booth``
     - Twelve lines at shift zero, each with its own interpolator phase-0
       taps and deblur coefficients, written and read back through the
       register port. The twelve sets reach every radix-4 Booth digit in
       every digit position of the seven coefficients (the lowest position
       cannot hold +2 or -0 in 12 bits), and every output word is compared
       with the formulas.

The five-cycle run fails on the released RTL (``tuser 800a, expected
e000``), which has its reference at five cycles, and copies without the
TUSER and count checks failed on the NOREF_COUNT and STATUS reads. The booth
run fails on the resampler mutant that the locked bench let survive (a bit
of a Booth row's magnitude inverted in one product). The runs of the extra
bench count for sign-off's mutant check but not at a release, where only the
locked bench is scored. Sign-off's ``bench`` check does not run an extra
bench, so these runs were built and run by hand with sign-off's Verilator
command and inside the mutant check, and never on a netlist.

Flow script tests
=================

``make test-flow-procs``, part of ``make ci``, runs tests/repair_constraints.tcl
in tclsh. It tests the SDC reading of the repair constraints
(flow/scripts/repair_constraints.tcl) on two inputs in
tests/cases/repair_constraints/, written by the project in the form that
OpenROAD's write_sdc gives (continued lines, one port or a list of them):

* the ports of the reset bounds (``set_max_delay -ignore_clock_latency`` from
  ports), with a bound from a list of two ``get_ports`` and one from a single
  ``get_ports`` of two names, both split; bounds from clocks, to ports or
  without ``-ignore_clock_latency`` give no port,
* a bound whose ``-from`` names ports but gives no name, which must stop the
  repair with an error that names the bound,
* the port delay lines with the reset ports taken out of a list, a line with
  only a reset port dropped, and a line with two port lists refused.

Each of these was seen to fail on a bad input: a copy of the procedures without
the error for a bound that reads no port failed the two cases of that bound,
and a copy that did not split a port list failed the reset bounds and the
bound without a port, and stopped on the list case. The real func SDC, as
write_sdc gives it from the floorplan's database, reads the two reset ports
rst_n and reg_rst_n, and all 656 of its port delay lines are single lines.

Mutants and their survivors
===========================

The sign-off mutant check (``signoff run signoff/jdc.toml --only mutants``,
default draw) caught 27 of 30 mutants drawn over all modules and 17 of 20 in
control logic in its last run, on the RTL with the fix of review finding 17 and
all eleven runs. The two survivors of the first run that a test could reach (the
crossed search limits and the disable in the middle of a reference line) got the
checks in the ``search`` and ``enable`` runs, and the two that came with the fix
of finding 17 got the ``cuts`` run.

Six survivors are left. Each of the five that the draw also gave before the
re-enable fixes was applied by hand to a copy of the RTL and run against the
nine runs of that time, which all pass with it, and monitors on the changed
signals gave the figures below. The sixth came with the fix and is argued from
the RTL only; it was not run by hand. For each we looked for a
sequence that the specification allows in which the mutant changes a port, and
found none. A check on internal signals would not help either: the mutant check
simulates a flattened netlist that Yosys writes without the RTL's assertions,
and the gate-level runs use the same bench, so the bench has to judge the ports
alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor (number in the default draw)
     - Why no test reaches it
   * - register port, request state bit 0 stuck at 0 in the load of the
       write data (6)
     - The write data is loaded again in every cycle that a request waits for
       its acknowledge. The requester must hold reg_wdata until reg_ack, so the
       value loaded is the one already held. Over all runs there were 951 such
       loads, none with other data. Only a requester that breaks the interface
       could tell the difference.
   * - acknowledge synchronizer, reset value of its output inverted (10)
     - The synchronizer leaves a register-port reset showing an acknowledge
       for one reg_clk cycle, so an access that starts in the first reg_clk
       cycle after the reset is taken one reg_clk cycle later, with the same
       result (one such access, in the ``resets`` run). The interface gives the
       access time only as about six reg_clk cycles.
   * - datapath clock gate, test enable inverted (13)
     - The gate is open in every cycle of function mode, so the datapath keeps
       running while the channel is disabled. It then carries zero pixels and
       no valid beat, and no port changed in any cycle, although the real gate
       was closed in 40,064 cycles of the runs. The mutant changes power only.
   * - ring, seed buffer loaded in every cycle (94)
     - The buffer then follows the peak search's seed register, which changes
       only with the next seed request. Each window's request comes after the
       load of the window before it and before its own load, and window 0's
       request in cycle 2034 of the line before is the last of that line, so
       the two are equal at every load with reference (0 of 9,791 differ). The
       only other order arises when enable is set again while a line is
       running, and the ``reenable`` run passes with this mutant too.
   * - peak search, reset of the first-line flag left out (90)
     - The flag is set by every enable and read only while a line runs, and no
       line runs between a reset and the next enable. Without the reset it is
       unknown for that time only, and no port depends on it.
   * - shift map, an extra prefetch in cycle 8 of every line (95)
     - The extra read shifts word 1 into the prefetch registers, and both
       registers are loaded again in cycles 13 and 14, before the seed of window
       2 reads them. Its only other effect is that a register read of the map
       in that cycle waits one cycle. None did in the runs (82 extra reads),
       and one that waits across the map switch returns the other line's
       record, which the interface allows (Collisions).

The registered reference port brought a seventh survivor in control logic:
``!quiet_next`` inverted in the look-ahead branch, where the ring decides
TREADY for an edge that may take a line's 512th beat (103 in the draw on the
RTL with the port). The mutant drops TREADY for one edge after every such edge
while the ring has room for the next line, so each reference line arrives an
edge later, and no run failed while the bench checked only that TREADY is low
where it must be. The ready spans now catch it. We applied it by hand to a copy
of the RTL and ran ``signoff run signoff/jdc.toml --only design,bench``, and
all eleven runs fail on the ready spans, for example::

   BENCH FAIL workload: ref_in_tready is low at vector edge 546, inside a span
   (515 to 610) where it must be high

The same command passes all eleven runs on the RTL as it is. Sign-off's mutant
check in run F6, with the ready spans, caught 27 of 30 mutants over all modules
and 17 of 20 in control logic.
