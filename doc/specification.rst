=====================================
Aube-JDC channel block: specification
=====================================

The block ``jdc`` is one channel of the wafer-inspection image computer. It
measures the lateral stage vibration in each TDI swath line by correlating the
line with the same line of the stored reference die, shifts the line back by the
measured amount with sub-pixel interpolation, deblurs it and passes it to the
defect detector at a fixed latency. The chip holds sixteen copies of the block,
one for each sensor tap.

The block runs on the core clock ``clk`` at 1.125 GHz (888.9 ps). Its register
port runs on ``reg_clk`` at 100 MHz, asynchronous to ``clk``. The ports and the
register map are specified in the interface specification.
This document describes how the block works inside, the arithmetic that the
reference model (``model/jdc_model.py``) reproduces bit for bit, the pipeline
schedules and the physical plan.

Line format and data flow
=========================

A line holds 4,096 pixels of 16 bits and enters two pixels a cycle, so a line
takes 2,048 cycles. A line is cut into 128 windows of 32 pixels (16 cycles).
Pixel ``x`` belongs to window ``k = x / 32``. The reference die arrives as lines
of 512 words of 128 bits, eight pixels a word.

The units are listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Memories
   * - ``jdc_pixel_ingress``
     - Port registers, framing, line and beat counts, enable and disable at
       line boundaries
     -
   * - ``jdc_reference_port``
     - Registers of the reference stream at the pins and the TREADY register
     -
   * - ``jdc_reference_ring``
     - Reference stream with TREADY, four line slots, reads of three lines
       aligned to each window's seed
     - 8 x fakeram_256x128
   * - ``jdc_correlator``
     - 6 x LAGS multipliers of 8 x 8 bits and 3 x LAGS accumulators of 21 bits
     -
   * - ``jdc_peak_search``
     - Maximum, lateral and vertical parabolic fits, quality, the window record
       and the seed of window k+2
     -
   * - ``jdc_shift_map``
     - Current-line and previous-line maps, seed prefetch, register read-out
     - 2 x fakeram7_64x256
   * - ``jdc_resampler``
     - Line delay and 4-tap interpolator at the window's phase
     - 1 x fakeregfile_64x64
   * - ``jdc_deblur``
     - 5-tap symmetric filter, rounding, clamping and the output stream
     -
   * - ``jdc_register_port``
     - The ``reg_clk`` side of the register port and its handshake with the core
     -
   * - ``jdc_registers``
     - Configuration, status, counters and the shift-map read window
     -

The wrappers ``jdc_sram_256x128``, ``jdc_sram_64x256``, ``jdc_sram_64x64``,
``jdc_clock_gate``, ``jdc_synchronizer`` and ``jdc_reset_synchronizer`` hold
every macro, clock gate and synchronizer, so the units contain plain logic only.

The top parameter ``LAGS`` (odd, 5 to 9) sets the number of lateral lags. Lag
index ``j`` runs from 0 to ``LAGS - 1`` and stands for the lateral offset
``j - H`` with ``H = (LAGS - 1) / 2``. The block is built with ``LAGS = 5`` (see
Size). Everything below holds for any odd ``LAGS`` from 5 to 9.

Arithmetic
==========

This section defines the output of the block exactly. All divisions written
``/`` on integers truncate toward zero unless written ``floor``. ``>>`` is an
arithmetic right shift (floor division by a power of two).

Notation
--------

``L[x]`` is live pixel ``x`` of the current line ``y`` (16 bits, unsigned).
``R_n[x]`` is pixel ``x`` of reference line ``n``. ``hi(p) = p >> 8`` is the
upper byte of a pixel. Any pixel with ``x < 0`` or ``x > 4095`` reads as zero,
for live and reference lines alike.

Lines are numbered from 0, counting live lines since the channel was enabled.
Live line ``y`` pairs with reference line ``y`` (the ``y``-th reference line
received since enable). Live line ``y`` is correlated with reference lines
``y - 1``, ``y`` and ``y + 1``. For ``y = 0`` reference line 0 stands in for the
missing line -1.

Correlation
-----------

Window ``k`` of line ``y`` is searched around its integer seed ``S_k``. For line
offset ``v`` in {0, 1, 2} (reference line ``y + v - 1``) and lag index ``j``::

   C[v][j] = sum over x = 32k .. 32k+31 of hi(L[x]) * hi(R_(y+v-1)[x + S_k + j - H])

Each sum is at most 32 x 255 x 255 = 2,080,800 and is held in 21 bits.

Maximum
-------

The peak ``(v*, j*)`` is the position of the largest ``C[v][j]``. Ties go to the
position that comes first in this priority order: smaller ``|j - H|`` first; for
equal ``|j - H|``, the negative offset (``j < H``) before the positive one; then
``v = 1`` (the paired line), ``v = 0``, ``v = 2``. The lag comes before the line,
so ``C[0][H]`` beats an equal ``C[1][H + 1]``, and the centre lag of the paired
line wins any tie it is part of.

Lateral fit
-----------

Let ``b = C[v*][j*]``. The peak is an edge peak when ``j* = 0`` or
``j* = LAGS - 1``. Otherwise ``a = C[v*][j* - 1]``, ``c = C[v*][j* + 1]`` and
``D = 2b - a - c``, which is never negative because ``b`` is the maximum. The
lateral fraction in sixteenths of a pixel is::

   f = 0                                 if edge peak or D = 0
   f = sign(c - a) * floor(8 |c - a| / D)  otherwise

Because ``|c - a| <= D``, ``f`` lies in -8 .. +8, so ``|f| / 16`` is at most half
a pixel. The measured lateral shift of the window, in sixteenths, is::

   s_k = 16 (S_k + j* - H) + f

The record is marked low quality when the peak is an edge peak, when ``D = 0``
or when the line has no reference.

Vertical fit
------------

The line offset is ``v* - 1`` (-1, 0 or +1). When ``v* = 1`` and
``Dv = 2b - C[0][j*] - C[2][j*]`` is not zero, the vertical fraction is
``sign(C[2][j*] - C[0][j*]) * floor(8 |C[2][j*] - C[0][j*]| / Dv)`` in sixteenths
of a line. Otherwise it is zero. An edge peak has its vertical fraction
computed in the same way.

Quality
-------

``quality = min(255, D >> 11)`` when the peak is not an edge peak, else 0.

Window record
-------------

Each window produces a 128-bit record. Reserved bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 10:0
     - shift
     - ``s_k``, signed, sixteenths of a pixel
   * - 12:11
     - line_offset
     - ``v* - 1``, signed
   * - 17:13
     - vertical_fraction
     - signed, sixteenths of a line
   * - 18
     - no_reference
     - the line had no complete reference
   * - 19
     - low_quality
     - edge peak, ``D = 0`` or no reference
   * - 20
     - edge_peak
     - ``j*`` is the first or the last lag
   * - 23:21
     - reserved
     -
   * - 31:24
     - line_tag
     - ``y`` modulo 256
   * - 52:32
     - peak
     - ``b``
   * - 63:53
     - reserved
     -
   * - 84:64
     - left
     - ``a`` (zero for an edge peak)
   * - 95:85
     - reserved
     -
   * - 116:96
     - right
     - ``c`` (zero for an edge peak)
   * - 119:117
     - reserved
     -
   * - 127:120
     - quality
     - as above

A line without reference gives records with every field zero except
``no_reference = 1``, ``low_quality = 1`` and ``line_tag``.

Seeds
-----

A record is good when ``low_quality`` is clear. ``p(k)`` is the shift of record
``k`` of the previous line, ``y - 1``. On the first line after enable there is no
previous line, and every ``p(k)`` is zero and not good. ``round(v)`` for a value
``v`` in sixteenths is ``floor((v + 8) / 16)``, so an exact half rounds up
(``-8`` rounds to 0, ``-24`` to -1).

Windows 0 and 1 are seeded from the previous line alone:
``S_0 = round(p(0))``, ``S_1 = round(p(1))``, whatever their quality.

For window ``k + 2`` (``k`` from 0 to 125) the seed is chosen from the quality of
``s_k`` (this line), ``p(k)`` and ``p(k + 2)``:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - s_k good
     - p(k) good
     - p(k+2) good
     - S_(k+2) before clamping
   * - yes
     - yes
     - yes
     - ``round(p(k+2) + s_k - p(k))``
   * - yes
     - any
     - no
     - ``round(s_k)``
   * - yes
     - no
     - yes
     - ``round(s_k)``
   * - no
     - any
     - any
     - ``round(p(k+2))``, whatever its quality

The seed is then clamped to the search limits, ``S = min(max(S, lo), hi)``,
with ``lo`` and ``hi`` from the SEARCH register (see the interface
specification). If software sets ``lo`` above ``hi``, every seed is ``hi``.
Windows 0 and 1 are clamped the same way. The limits are taken in cycle 2036
of the previous line, eight cycles before the line's window-0 read, and for the
first line after enable in the cycle after enable is set. They hold for the
whole line.

When both ``s_k`` and ``p(k + 2)`` are low quality the seed still follows the
previous line's shift. A band of blank windows therefore does not reset the
search to zero, and the lines after the band find their peak at once.

Resampling
----------

Output pixel ``x`` of window ``k`` is taken from the live line at position
``x - s_k / 16``. With ``t = 16x - s_k``, the integer position is
``n = floor(t / 16)`` and the phase is ``ph = t - 16n`` (0 to 15). The
interpolator table ``h[ph][0..3]`` holds signed 12-bit coefficients, 1.0 being
1024::

   I[x] = clamp((h[ph][0] L[n-1] + h[ph][1] L[n] + h[ph][2] L[n+1] + h[ph][3] L[n+2] + 512) >> 10, 0, 65535)

Live pixels outside the line read as zero, so a shifted line is filled with
zeros at its ends. After reset the table holds linear interpolation,
``h[ph] = (0, 1024 - 64 ph, 64 ph, 0)``.

Deblur
------

The deblur filter is symmetric with a centre coefficient ``c0`` and side
coefficients ``c1`` and ``c2`` (signed 12 bits, 1.0 being 1024)::

   O[x] = clamp((c0 I[x] + c1 (I[x-1] + I[x+1]) + c2 (I[x-2] + I[x+2]) + 512) >> 10, 0, 65535)

``I`` is zero outside the line. After reset ``c0 = 1024`` and ``c1 = c2 = 0``, so
the filter passes its input. ``O[x]`` leaves on ``pix_out_tdata`` at the same
beat position as ``L[x]`` entered, with the record fields of its window on
``pix_out_tuser``.

Configuration
-------------

The deblur coefficients and the interpolator table are copied from the
registers into working registers at each start of line, and the search limits
in cycle 2036 of the previous line (see Seeds). The interpolator table is
copied when the line's first pair passes cycle 28 and the deblur coefficients
when it passes cycle 32, so the last pairs of the previous line keep their own
settings. A write of SEARCH, DEBLUR, DEBLUR_SIDE or an interpolator
coefficient that the core would perform while a start of line that the ingress
takes is between the pix_in register and cycle 32 waits until no start is in
that span. This takes at most 33 cycles unless lines shorter than 33 beats
follow each other. Such a write therefore takes effect from a later line, and
a line never mixes old and new settings. Every other write and every read is
performed at once, so software can disable the channel or clear STATUS
whatever the stream carries. Software changes settings while the channel is
disabled, or between lines with a margin of 16 cycles (for SEARCH, before
cycle 2020 of the line before), when it needs to know the first line that uses
them.

Reference ring
==============

Slots and line numbering
------------------------

The ring has four line slots. A slot is a pair of 256 x 128 SRAMs, one for the
even words of a line and one for the odd words, so word ``w`` of a line lies at
address ``w >> 1`` of the even (``w`` even) or odd SRAM. Reference line ``n``
goes to slot ``n mod 4``.

Reference lines are numbered by their framing, not by the ring's position.
Each accepted beat is the next word of the line in progress. A line is complete
after its 512th beat. Framing errors are handled as follows, and each one sets
the sticky reference framing bit. Faults of a line drained while the channel is
disabled set no bit.

* TLAST before the 512th beat: the beats so far are discarded, the line number
  is not advanced, and the next beat starts the same line number again from
  word 0. This also removes the tail of a line that was cut by a reset or by
  disable.
* No TLAST on the 512th beat: the line is complete and kept. The beats that
  follow are discarded up to and including the next TLAST.

Writing
-------

Reference line ``n`` may be written once live line ``n - 3`` has issued its last
ring read, which frees the slot of line ``n - 4``. Lines 0 to 3 may be written
at once after enable. The last read of a live line (window 127) is sampled in
its cycles 2028 to 2030, so the first beat of line ``n`` can be accepted in
cycle 2030 of live line ``n - 3`` at the earliest. A line without reference
frees the slot in its cycle 2027, as a line that reads does. A line that is cut
in its cycle ``b`` (Framing of the live stream) issues no reads after the cut.
If ``b`` is at most 2027, the cut frees the slot as cycle 2027 of a whole line
does, so the first beat can be accepted in cycle ``b + 3`` of the cut line.
TREADY is high while all of these hold:

* the core is out of reset and the channel is enabled,
* the slot of the line in progress may be written,
* the cycle is not one of the eight cycles before a window-0 read (below),
* the look-ahead on the last beat of a line (below) does not hold it low.

The three reference inputs go from their pins straight into the registers of
``jdc_reference_port``, and ref_in_tready is driven by a register. The ring
therefore sees a beat one cycle after the edge that takes it and writes it to
its SRAM one cycle later. TREADY for edge ``e + 1`` is decided at edge ``e``,
before the ring knows whether a beat is taken at ``e``, so the ring counts that
beat as taken whenever TREADY is high at ``e``. This gives the look-ahead rule.
When 511 beats of the line in progress were taken before edge ``e``, TREADY is
high at ``e`` and the slot of the following line is not free, TREADY is low at
``e + 1``. After the 512th beat TREADY stays low until that slot is free. The
port never takes a beat that the ring cannot write, so no skid register is
needed.

For example, let line 6 be in progress while the slot of line 7 is still being
read. If beat 510 of line 6 (its 511th) is taken at edge ``e`` and beat 511 at
``e + 1``, TREADY is low from ``e + 2`` on. If the sender holds beat 511 back,
TREADY is low at ``e + 2``, high at ``e + 3``, and so on at every second edge
until beat 511 is taken. A sender that streams without pauses never sees this.

While the channel is being disabled, TREADY stays high, also in cycles 2036 to
2043, for the rest of a reference line that is in progress, and those beats are
discarded through TLAST. Then TREADY stays low until enable is set again. This
keeps the reference buffer's stream aligned to line boundaries across a disable.
If enable is set again before that TLAST, the ring is emptied as usual and the
rest of the line arrives as a short line, which is discarded with a framing
error. While the beats after a 512th beat without TLAST are discarded, TREADY
follows the rules above for the next line number.

The register write that clears enable acts at an edge ``d``. Beats taken up to
edge ``d`` are handled as in an enabled channel, and TREADY at ``d + 1`` still
follows the enabled rules. A line is in progress when some of its beats were
taken and its TLAST was not. The look-ahead rule also holds for the line that is
drained, so TREADY falls right after a TLAST on its 512th beat. Two cases are
seen one edge late, because the ring sees each beat one cycle after it is taken:

* a line whose first beat is taken at ``d + 1`` finds TREADY low at ``d + 2``,
  then high from ``d + 3`` until its TLAST is taken,
* a TLAST that comes before the 512th beat of a drained line, or that ends the
  discarding after a 512th beat without TLAST, leaves TREADY high at the next
  edge. A beat taken there starts a new line, which is drained in the same way
  (TREADY low for one edge, then high through its TLAST).

The ring counts in 16 bits how many lines the reference stream lags behind the
live stream, so the lag must stay below 32,768 lines.

Reading and the no-reference decision
-------------------------------------

Window 0 of live line ``y + 1`` is read in cycle 2044 of live line ``y``
(cycle 0 registers line ``y``'s first beat at pix_in, and lines are 2,048 cycles
apart when they follow back to back). TREADY is low in cycles 2036 to 2043 of every
live line while the channel is enabled, so a beat accepted before that window
has been written when the read is taken. A line cut in its cycle ``b`` keeps
only the cycles of that window up to ``b + 2``, and the cycles after them belong
to the new line. For live line 0 the window-0 read is taken as soon as reference
lines 0 and 1 are complete, and is held until the start of line. That read is
sampled three cycles after the last beat of line 1 is accepted and its data are
ready four cycles later, so live line 0 has its reference only when the last
beats of reference lines 0 and 1 were accepted at least five cycles before its
first beat is registered at pix_in. A beat accepted in cycle 2035, the last one
before the TREADY-low window, is written in cycle 2037.

At its window-0 read a live line checks its three reference lines. If any of
them is not complete, the line has no reference: its records and TUSER carry
``no_reference``, shift zero and ``low_quality``, its no-reference count and
sticky status are updated when it starts, and the ring issues no reads for it. A reference line
that is late keeps being written into its own slot while the live line goes on
without reference, and serves the following lines once complete. Live line 0
that starts before reference lines 0 and 1 are complete has no reference. A
line that starts in the padding of a broken line has no reference either,
whatever the state of its reference lines, and the ring still counts it as a
line.

For window ``k`` each read slot supplies reference pixels
``32k + S_k - H`` to ``32k + 31 + S_k + H``, which span at most six words. The ring
reads two words a cycle (even and odd SRAM together), so a slot is busy for
three of every 16 cycles. The three slots are read in parallel. Words outside
0 to 511 read as zero.

The read data is aligned by ``(S_k - H) mod 8`` pixels, and only the upper byte
of each pixel is kept. The aligned bytes of the three lines pass through the
fan-out registers, which shift two pixels a cycle, to the correlator.

Window 0 of a line is read ahead and held in the first fan-out register until
the ingress sees the start of line, which releases it to meet the first pixel
pair. This holds for any gap between lines, including none.

Seed loop schedule
------------------

Cycle 0 is the edge that registers the last pixel pair of window ``k`` in the
correlator's input registers. The first pixel pair of window ``k + 2`` reaches
the multipliers 17 cycles later, so the seed must be known and the ring read
issued within that time. The requirement allows at most 13 cycles from cycle 0
to the first ring read of window ``k + 2``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 1, 2
     - multiply, two stages
   * - 3
     - accumulate; the window sums are final
   * - 4 to 6
     - maximum of the 3 x LAGS sums, two compare levels a cycle
   * - 7
     - neighbours, numerator and denominator of the lateral fit, both seed
       candidates' base sums
   * - 8, 9
     - divide, two quotient bits a cycle, while both candidates' addresses
       are computed and clamped
   * - 10
     - the quotient selects the seed and the ring address
   * - 11
     - the SRAMs sample the first address pair of window k+2 (first ring read)
   * - 12
     - read data registered
   * - 13
     - spare
   * - 14
     - alignment to the seed offset
   * - 15, 16
     - fan-out registers
   * - 17
     - first pixel pair of window k+2 at the multipliers

The seed of window ``k + 2`` has two candidates only. With
``Q = 16 (S_k + j* - H) + p(k+2) - p(k)`` the seed is
``floor((Q + 8 + f) / 16)``, and since ``f`` lies in -8 .. +8 this is either
``floor(Q / 16)`` or ``floor(Q / 16) + 1``. The larger one is taken when
``f >= 8 - (Q mod 16)``. Both are computed and clamped while the divider runs,
and the quotient's sign and size pick one in cycle 10. The
fallback rows of the seed table are resolved in the same way. An RTL assertion
measures the loop on every window and fails above 13 cycles.

Shift map
=========

One fakeram7_64x256 holds the 128 records of a line, two to a 256-bit word
(record ``2i`` in bits 127:0 of word ``i``, record ``2i + 1`` in bits 255:128).
The pairing register collects two records and writes a word every 32 cycles.

The current-line map is written during line ``y`` and the previous-line map
holds line ``y - 1``. Word 63 of line ``y`` is written after line ``y`` ends,
when line ``y + 1`` may already have started (interface specification, Reading
the shift map). The writer therefore switches maps after it writes word 63, not
at the start of line. Windows 0 and 1 of line ``y + 1`` are seeded before that
switch, from a register copy of records 0 and 1 taken when word 0 of line ``y``
was written. The seed prefetch reads one word every two windows, from window 2
on, from the map that holds line ``y``. Register reads of the map follow the
writer's switch.

A line that is cut after its window ``k`` (Framing of the live stream) writes
its words 0 to ``k / 2``. When ``k`` is even, its last word holds record ``k``
and zero in place of record ``k + 1``. The writer switches maps after that word
(interface specification, Reading the shift map), and the words after it keep
the records that an earlier line wrote there. The line after a cut line has no
reference, so it never seeds from those words.

When the freeze bit is set at a switch, the maps stop swapping. The frozen map
keeps its line for read-out, and the writer rewrites the other map each line.
The prefetch then reads line ``y``'s records from the writer's map before they
are overwritten: word ``i`` of line ``y`` is read for the seeds of windows
``2i`` and ``2i + 1`` of line ``y + 1`` more than 30 cycles before line
``y + 1``'s records overwrite it. Seeding is therefore the same with and without
freeze. Clearing freeze resumes swapping at the next switch.

The register read of a record is served between prefetch reads. The prefetch
has priority and a register read waits at most 32 cycles.

Pixel path and latency
======================

Latency is counted from the edge that registers a pixel pair at pix_in to the
edge that presents the same pair at pix_out. It is 36 cycles for every pixel.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0, 1
     - port register, framing
   * - 2
     - window k's first pair at the correlator
   * - 17
     - window k's last pair at the correlator (seed loop cycle 0)
   * - 26
     - shift of window k known (seed loop cycle 9)
   * - 27
     - the line delay samples the address of the window's first word,
       computed from the shift in the same cycle
   * - 28
     - the line delay samples the window's second word
   * - 29
     - five taps aligned from the words read, phase coefficients selected
   * - 30 to 32
     - interpolator multiply in byte halves, partial sums, sum, round and
       clamp
   * - 33
     - each interpolated pixel multiplied by ``c0``, ``c1`` and ``c2`` in byte
       halves
   * - 34
     - products combined into the pair's terms for its own outputs and for
       the pairs on either side
   * - 35
     - own terms, the previous pair's terms and the rounding constant
   * - 36
     - the next pair's terms, shift and clamp into the output register

The deblur of pair ``i`` needs the interpolated pixels of pair ``i + 1``, which
are one cycle behind, so their terms are added last, in cycle 36. Pixels
outside the line contribute zero at both stages.

The line delay (fakeregfile_64x64) holds 64 words of four pixels, 128 cycles of
the stream. It is written as a ring across lines, and every line starts on a
new word, so word ``w`` of a line holds its pixels ``4w`` to ``4w + 3`` at the
line's first address plus ``w``, modulo 64. A word is written when its odd pair
leaves the ingress. Only a cut line can end on an even pair, and its last word
is written with zero in its upper half as the next line starts. Because the
addresses do not restart with each line, a cut line keeps its last words while
the next line is written, and taps beyond the end of a line read as zero. A
pair needs five live pixels (``n - 1`` to ``n + 3`` for its first pixel), which
span two words. The
window's first two words are read in cycles 27 and 28, and after that the upper
word of each pair is read one cycle before the pair's taps are aligned, so the
16 pairs of a window need at most 16 reads and the next window's first read in
cycle 27 never collides with them. A line cut before the last pair of its
window would lose the reads of that window's later steps, which its last pair
may need. The line that cuts it has no reference and so a zero shift, and its
first read would only serve tap -1, which reads as zero. That read slot
therefore serves the cut line's last pair with the read that the cut window's
next step would have issued. The seed is clamped to 32 pixels and the lag adds ``H + 1``, so the
shift is under 36.5 pixels; with the interpolator's taps and the deblur's reach
the furthest pixel needed ahead is 40 pixels (arriving 20 cycles after the
pixel it serves) and the furthest behind is under 60 cycles old.

Framing of the live stream
==========================

A line starts with a beat whose TUSER is set while the ingress is idle. Beats
1 to 2047 must follow on consecutive cycles, with TUSER low, and TLAST must be
set on beat 2047 alone. Cycle ``c`` of a line is the edge that registers its
beat ``c`` at pix_in, or would register it, counted from its first beat (cycle
0). Every line that starts is counted in LINE_COUNT, takes the next reference
line and advances the ring, the seed loop and the shift maps once, whether it
is broken or not.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Error
     - Cycle of the error
     - Outcome
   * - a beat while idle without TUSER
     - 0
     - starts a broken line, and all of its pixels read as zero
   * - a gap inside a line
     - the first cycle without a beat
     - the line is broken from the gap on
   * - TUSER on beat 1 to 2047
     - that beat
     - the line is broken from that beat on, and the beat starts no line. A
       TLAST on that beat is the line's TLAST.
   * - TLAST before beat 2047
     - that beat
     - the line is broken from the beat after it
   * - no TLAST on beat 2047
     - 2047
     - the line ends, and beats are then dropped through the next TLAST

Each error sets the sticky pixel framing bit. From the point where a line is
broken its pixels read as zero and beats without TUSER are dropped without
setting the framing bit again. The cycles after the error, up to cycle 2047,
are the line's padding. A broken line with no start of line in its padding
runs for 2,048 cycles and leaves pix_out as 2,048 beats with TLAST on the last.
If its TLAST has not been seen by then, beats without TUSER are dropped through
the next TLAST. While beats are dropped through a TLAST, a beat with TUSER ends
the dropping and starts a new line. After reset and after enable, beats without
TUSER are dropped until the first beat with TUSER, and this is not a framing
error.

Start of line in the padding
----------------------------

A beat with TUSER in the padding of a broken line ends the broken line at once
and starts a new line, of which it is beat 0. We call this a cut. A source that
ends a line early with TLAST and starts the next line at once gives this case,
and without the cut the new line would be lost and the pairing of live and
reference lines would slip. When the TUSER beat is registered in cycle
``b`` of the broken line (``b`` from 1 to 2047), the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Outcome
   * - broken line at pix_out
     - beats 0 to ``b - 1`` at the usual latency of 36 cycles, with TLAST on
       beat ``b - 1``. The new line's beat 0 follows in the next cycle.
   * - broken line, pixels
     - as for any broken line, except that the line ends at pixel ``2b - 1``.
       Live and interpolated pixels from ``2b`` on read as zero, as they do
       beyond pixel 4095 of a whole line.
   * - broken line, windows
     - windows 0 to ``k = (b - 1) / 16`` have records and TUSER fields, and
       later windows do not exist. Window ``k`` gives the record of the whole
       window, because the pixels it misses are zero anyway.
   * - new line
     - processed as the next live line, without reference, because its
       window-0 read falls due only at the end of the padding. It counts in
       LINE_COUNT and NOREF_COUNT and sets the sticky no-reference bit.
   * - lines after the new line
     - paired as usual, so the next line has its reference when its reference
       lines are complete in time (Reading and the no-reference decision)
   * - framing bit
     - the TUSER beat sets none. TLAST on the same beat is an early TLAST of
       the new line.
   * - reference ring
     - the broken line frees its slot at the cut (Writing)
   * - shift maps
     - the broken line's last word is written and the maps switch (Shift map)

A line can be cut at any length down to one beat, and a line that started in
the padding can itself be broken and cut. For example, a line with TLAST on
beat 900 and the next TUSER on the beat after it leaves pix_out as 901 beats,
with windows 0 to 56, and the next line passes without reference. A single
stray beat without TUSER just before a start of line makes a broken line of
one beat, which counts as a line like any other.

While the channel is being disabled, a beat with TUSER in the padding is
dropped without setting the framing bit, and the broken line runs its 2,048
cycles.

A beat with TUSER on an intact line cannot be told apart from the start of a
line whose predecessor lost its end and its TLAST. The ingress takes it as an
error of the running line, so a stray TUSER costs that line alone. If it did
start a line, that line is lost: its beats are dropped through its TLAST, and
the pairing slips by one until the channel is enabled again.

Enable and disable
==================

Setting enable (a write that changes it from 0 to 1) empties the ring, zeroes
the line count and starts the reference line numbering from 0. The ingress
accepts live pixels from the next start of line. Clearing enable lets a line in
progress finish and drain through the 36-cycle pipeline, and then closes the
datapath clock gate. The ingress drops every beat while disabled. A line never
leaves pix_out partly, apart from a broken line that a start in its padding cuts
short (Framing of the live stream).

Software sets enable again only once the channel is idle, at least 2,100 core
cycles (about 1.9 us) after it cleared enable, so the last line has drained.
If enable is set while a line is still running, that line still leaves pix_out
in time, and whole unless a start in its padding cuts it, but its remaining
records and TUSER fields are not defined, and the lines after it are correct.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - func mode
     - shift mode
   * - clk
     - 0.8889 ns (1.125 GHz)
     - 10 ns
   * - reg_clk
     - 10 ns, asynchronous to clk
     - 10 ns

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low. Each passes
two plain flip-flops in its own domain, with no asynchronous clear, so both
assertion and release are synchronous to the domain's clock and no flip-flop
or clock-gate enable ever sees the raw reset edge. A reset pulse must last at
least four cycles of its domain's clock with the clock running. In test_mode
the synchronizers are bypassed so the tester owns reset. The flip-flops take
the synchronized reset through their data logic, so every flip-flop can become
an ASAP7 scan flip-flop.

While the core is in reset, ref_in_tready and pix_out_tvalid are low, pixels are
dropped, and a register request waits unacknowledged until the core is out of
reset. The core then starts no access for 64 cycles. An acknowledge that the
reset cleared may already be in the register port's synchronizer, and the port
takes the read data up to three reg_clk cycles after it, so the core must not
perform the access again and reload the data before then. After reset the channel is disabled, so the core accepts pixels from the
first start of line after software sets enable. A reset of the register
domain alone drops its request and leaves the core running. An access that the
core had already taken completes in the core. The address, write flag and write
data have no reset and change only when the port takes a new request, because
the core still sees the dropped request for a few clk cycles.

Clock gates are instantiated through ``jdc_clock_gate`` (ICGx1_ASAP7_75t_R, SE
from scan_en) for the configuration registers, the peak search and shift-map
stages and the datapath. Reset is synchronous, so the synchronized reset is
ORed into every gate's enable, or a flip-flop behind a closed gate would never
reset. The enable bit, pix_out_tvalid, pix_out_tlast and ref_in_tready are on the
ungated clock.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Scheme
     - Reason
   * - request level, reg_clk to clk
     - synchronizer
     - four-phase handshake, two flip-flops
   * - acknowledge level, clk to reg_clk
     - synchronizer
     - four-phase handshake, two flip-flops
   * - address, write flag, write data
     - qualified
     - held from request to acknowledge, and through a register-port reset
   * - read data
     - qualified
     - held from acknowledge until the next request, and through a core reset
       by the core's wait of 64 cycles after it
   * - rst_n, reg_rst_n
     - synchronizer
     - two flip-flops in the domain, bypassed in test_mode

Test
====

The block has full scan in 16 chains. Synthesis maps flip-flops to DFFHQNx1 to
x3 only, because DFFHQx4 has no scan twin, and a scripted stage swaps each of
them for the SDFH cell of the same drive and Vt after the floorplan. The scan
ports stand in the RTL with the outputs tied low.

Chains 0 to 14 hold the ``clk`` flip-flops in nearly equal shares and chain 15
holds the 76 ``reg_clk`` flip-flops, so no chain mixes clocks and none needs a
lock-up latch. No chain ends on the first stage of a synchronizer, whose output
``scan_out`` would then sample. SDFH has an inverted output only, so a chain
with an odd number of flip-flops inverts.

The chains are stitched twice. After global placement they are stitched by
place. The ``clk`` flip-flops are split west to east into 15 shares, and each chain runs north
through the west half of its share and back south through the east half to its
pins on the south edge. Such a chain often hops from one leaf net to another,
and where the two leaves belong to different clock gates the hop sees the full
skew between them and the derates of both branches. So once the clock tree
stands, the post-tree repair restitches the chains by leaf before it repairs
hold:

* The flip-flops of each clock are dealt out again west to east by whole leaf
  nets, in equal shares, so a leaf is split only where a share ends.
* Each chain first visits its leaves north through the west half and back
  south through the east half, as at placement. That order is then improved
  by reversing runs of leaves and moving runs of up to three leaves, at a cost
  of the wire between leaf centres plus 4 um for every ps of hold risk.
* The hold risk of a hop from leaf A to leaf B is B's early clock arrival less
  A's, plus 5% of both leaves' latency below their common clock net. A hop from
  a ``scan_in`` port carries no risk.
* Within a leaf the flip-flops are taken nearest first.

The clock arrivals for this are read with the scan enable free, because under
shift mode's case analysis the timer passes no rising edge through a clock
gate whose SE is held at 1.

The chain order is fixed only in the post-tree repair, so the test program
must take it from the final database, as the scan flush does.

.. list-table:: Chains on run F3b's clock tree, before and after the restitch (run H1, placement parasitics, estimates)
   :header-rows: 1

   * - Figure
     - Stitched at placement (F3b)
     - Restitched (H1)
   * - hops between leaf nets
     - 5,296 of 9,303
     - 620
   * - scan wire (um)
     - 31,594
     - 27,679
   * - ``clk`` chain lengths
     - 605 to 617
     - 616 and 617
   * - hold buffers after the post-tree repair
     - 10,625
     - 6,883
   * - worst hold in shift mode at FF after that repair (ps)
     - -29.4 (13 endpoints)
     - -1.7 (1 endpoint)

The scan flush of run H1's netlist passed on all 16 chains. The restitched
chains have not been routed, extracted or signed off yet.

Size
====

The planned size is about 50,000 cells, and LAGS is set once to the value
within 5 to 9 whose cell count comes nearest. The counts below come from the
first synthesis of the full RTL (Yosys with the flow's synthesis script at
commit 82404d6, LVT, mapped for 800 ps at SS), all cells of the netlist counted,
buffers and ties included.

.. list-table::
   :header-rows: 1

   * - LAGS
     - Multipliers
     - Cells
     - Cell and macro area (um2)
   * - 5
     - 30
     - 68,416
     - 23,300
   * - 7
     - 42
     - 76,339
     - 24,300
   * - 9
     - 54
     - 84,453
     - 25,400

Every value is above the estimate, so the block is built with ``LAGS = 5``, the
nearest. The lags add about 4,000 cells each, and the rest of the count is the
ring's alignment and fan-out registers, the interpolator and deblur multipliers,
the configuration registers with their working copies, and the line and window
control. Nothing was added or removed to move the count.

Floorplan, clocking and power grid
==================================

Outline
-------

The outline is a rectangle 1.5 times as wide as high at 54% starting
utilization. It was derived from the synthesized netlist and fixed at RTL
freeze, with 2.16 um between the core and the die on every side, as follows. Every flip-flop
counts at the area of its SDFH scan twin, because the scan swap comes after
the floorplan. The tap and end cells are estimated before they exist, as an
end cap at both ends of every row segment (each macro and its halo split the
rows they cross) and a tap every 50 um, twice the tap distance, in every other
row below the ring. The core height is rounded to 2.16 um (eight rows and the
M4 track pitch), and the width is the area over that height, rounded to the
0.432 um site and M5 grid. The rounding therefore keeps the area rather than
the ratio, which comes out at 1.484.

The first synthesis at LAGS 5 (run S2, described in the record of run P2) had
8,729 um2 of standard cells with 9,306 flip-flops, and 14,582 um2 of macros.
That gave a core of 259.632 x 174.960 um in a die of 263.952 x 179.280 um,
which was fixed at RTL freeze; the locked die-area goal (at most 47,322 um2)
holds the block to that die. The two RTL changes after freeze added 765
flip-flops, which would have put the starting utilization at 55.12% in that
core. The die stays, and the core now sits 1.08 um (20 sites) from its west
and east edges and 2.16 um (eight rows) from its south and north edges
(settings ``DIE_WIDTH``, ``DIE_HEIGHT``, ``CORE_MARGIN_X``, ``CORE_MARGIN_Y``),
so the starting utilization of the present RTL is 54.67% and the core's ratio
1.496. The floorplan check holds the die to the outline and the starting
utilization to within a point of 54%.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 261.792
     - 174.960
     - 45,803
   * - die
     - 263.952
     - 179.280
     - 47,321

In run P2 the utilization was 54.05% after the scan swap and the taps, and
54.95% after placement with its repair buffers.

Macros
------

The script finds the macros by their cell names, places them and fixes them
before placement.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 18 20 14 34 14

   * - Macros
     - Cell
     - Size (um)
     - Place
     - Orientation
   * - 8 ring SRAMs
     - fakeram_256x128
     - 16.72 x 84
     - flush with the north edge, four facing pairs centred at 1/8, 3/8, 5/8
       and 7/8 of the core width
     - MY west, R0 east
   * - 2 shift maps
     - fakeram7_64x256
     - 33.25 x 46.8
     - on the south edge, a facing pair whose east side is 2.16 um west of
       the core's centre
     - MY west, R0 east
   * - line delay
     - fakeregfile_64x64
     - 8.36 x 28
     - on the south edge, its west side at 80% of the core width
     - MY

Every pin of these macros lies on one long side, in M4. The west macro of a
pair is mirrored, so both pin edges face a 14 um channel between them. In the
ring, read data leaves at the south end of each pin edge, next to the
correlator, and address and write data enter at the north end, under the
reference pins. The line delay is mirrored so that its pins face east to the
resampler and the deblur. The correlator and the peak search sit in the band
south of the ring, which is where timing-driven placement puts them.

Rows are cut within 2.16 um (eight rows) of every macro, so no cell stands
against a macro edge. The channels of the ring pairs and of the shift maps
carry soft placement blockages, set in from the macros by the same 2.16 um.
Global placement keeps logic out of them, while repair and hold buffers may
still go there, next to the pins they serve.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 22 8 60

   * - Edge
     - Ports
     - Pins
     - Place
   * - north
     - ref_in_*
     - 131
     - a quarter of the bits (33, the last group 32) over each ring channel,
       within 4 um of its sides
   * - west
     - pix_in_*
     - 35
     - 35% to 55% of the core height
   * - east
     - pix_out_*
     - 50
     - 15% to 45% of the core height
   * - south
     - clk, rst_n
     - 2
     - 1 to 6 um east of the core's west edge
   * - south
     - reg_*
     - 81
     - the west 70% of the span from 4 um east of the shift maps to 4 um
       west of the line delay
   * - south
     - scan_*, test_mode
     - 34
     - the east 30% of that span

Pins are on M5 on the north and south edges and on M4 on the west and east
edges. The pin placer chooses the bit order inside each region.

Clocking
--------

The clock must reach every sink, SRAM clock pins included, within 80 ps of skew
and 350 ps of insertion delay from the clk pin, at every corner. The
clk pin is at the southwest corner, as far from the ring and the correlator as
the die allows, so the clock first runs along a buffered trunk to the middle of
the block, where the tree starts. The clock tree script builds the trunk, the
tree and its balance after placement.

.. list-table:: Clock tree settings
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Value
   * - trunk buffers
     - BUFx16f_ASAP7_75t_SL, with BUFx24_ASAP7_75t_SL at the root
   * - trunk buffer spacing
     - at most 115 um
   * - trunk wire rule on M6 and M7
     - 0.16 um wide, 0.072 um spacing
   * - clock gates
     - ICGx5_ASAP7_75t_SL
   * - tree buffers
     - BUFx12f_ASAP7_75t_SL, with BUFx16f_ASAP7_75t_SL at each tree's root
   * - sink clusters
     - at most 20 sinks within 50 um
   * - leaf patches
     - 25 um
   * - late leaf
     - more than 35 ps after the median leaf
   * - delay buffer
     - BUFx2_ASAP7_75t_SL, planned at 15 ps at SS (17 to 25 ps on run
       F22's routed tree)
   * - long inner nets
     - cut over 100 um into groups of at most 80 um, in up to six passes
   * - clock routing layers
     - M6 and M7

The trunk runs north on M7 from the clk pin, then east on M6 to the tree
root, which is the centre of the box around the ring SRAMs and the
correlator's cells. Its buffers are spread evenly along that path, the first at
the pin and the BUFx24 at the root, at most 115 um apart. The path was
224.5 um long in run C1, which at this spacing gives three buffers. Because the
trunk's wire delay comes into every sink's insertion delay, the trunk nets are
drawn 0.16 um wide, the next width after 0.032 um in the M6 and M7 width table.
Every clock net is routed on M6 and M7, so the tree is built and balanced with
M6's wire values.

The RTL's 21 clock gates are sized up from ICGx1 to ICGx5 and placed at the
root, each with a tree of its own. We first cloned them beside their
flip-flops (run C1), but the clones sat at depths 4 to 10 of the tree, their
branches differed by up to 145 ps at SS, and the skew over flip-flops and SRAM
clock pins came to 125.4 ps at SS.

The 12 SRAM clock pins are taken off their nets before the tree is built, so
the tree builder makes no macro tree for them. The builder then makes the
register tree and the tree under each gate, with sink clusters and balanced
levels. ``reg_clk`` gets a small tree of its own in the same step, with no
trunk.

The builder gives the small gated domains no leaf buffers, so one driver can
reach sinks far from it with clock-pin slews over 130 ps. Where the sinks of a
leaf driver spread over 50 um or more (width plus height), the driver moves to
the largest 25 um patch of its sinks, and a copy on the same input net serves
each other patch, so the sinks keep their depth in the tree. A sink on a net
that also drives tree buffers moves to the nearest leaf below it. On run F2's
placement this took the worst clock-pin slew from 145 to 46 ps at SS, with
placement parasitics.

Each SRAM clock pin then gets a buffer of its own beside it, the same cell as
the nearest leaf buffer of its clock and driven from that leaf buffer's input
net, so the SRAM is clocked with the flip-flops of that leaf. The SRAM inputs
need 50 ps of hold. Hold repair gives it with HB delay cells at those inputs,
not with an early SRAM clock.

Root balance comes last. The builder's own delay buffers are removed, every
gate hangs straight on the root net, and a branch head that drives a single
buffer is bypassed. Long inner nets are then cut: a tree buffer or clock gate
below the root whose loads are all tree buffers spread over more than 100 um
gets copies on its own input net, one for each group of loads within 80 um,
and the cut runs again up the tree, in at most six passes, until no such net
is left. Copies of a gate, which share its enable and scan enable, and copies
of a buffer on the root net stay beside their source at the root, so that
each copy's output runs to its group alone; other copies sit at the centre of
their group. Before gates and root-net buffers were copied, a ring pair's
level-0 net grew to 176.9 um with seven loads and set the latest sink at
384.5 ps at SS (run F21); with the copies the latest sink at global route fell
from 380.1 to 334.6 ps on the same placement (trial K3, run F22's tree).
A leaf whose sinks arrive more than 35 ps after the median leaf, such as the
pixel ingress at the west edge, moves to a copy of its branch head beside it,
in groups of up to eight leaves within 30 um. A BUFx16f at the root drives the
long wire out to each copy. Every branch on the root net then gets a chain of
delay buffers that brings its latest sink to 30 ps under that of the slowest
branch without a chain, as placement estimates give them, in at most four
passes.

The tree stage balances on estimated wires, and routing moves the branches
apart again. In run F7b the branch means at SS spread from 302 to 395 ps after
routing, against 331 to 346 ps at the tree stage, mostly on the long feeds to
copied leaves and on the ring pairs' level-1 nets. The ECO therefore balances
the routed tree once more, on extracted parasitics and by Vt alone, so no wire
changes. Top down, a tree cell whose earliest sink lies more than 45 ps under
the clock's latest sink, at SS or at FF, moves to LVT and then RVT, as long as
none of its sinks passes the latest arrival and no sink's slew passes 55 ps at
SS. On F7b's tree this took skew from 103.5 to 61.5 ps at SS and from 98.6 to
74.1 ps at FF (run C5). It can only delay sinks, so the insertion delay stays
that of the latest sink.

Before that balance, a chained branch whose latest sink at SS is later than
335 ps on the extracted tree loses delay buffers from the end of its chain,
the fewest that bring it to 335 ps or under, and the balance counts that
branch's sinks as early as the removal makes them. The removal goes in with
the ECO's other netlist changes, whose nets are routed again. On run F22's
routed tree the four latest branches were chained (353.9 to 344.8 ps); the
trim took one buffer from each, and the insertion delay came out at 345.3 ps
(trial K4, not a sign-off run). After the balance, a tree buffer that drives
a register clock pin over 57 ps at TT takes the next drive of its family, or,
when it is more than 5 ps over, is split: a copy on its input net takes the
half of its sinks farther from it. On F22's tree a larger drive moved the
worst clock pin from 68.1 to 67.3 ps, and the split to 40.6 ps (trial K5).

Skew counts the sequential sinks, which are the flip-flops and the SRAM clock
pins. A gate's clock pin is a node of the tree and is listed apart.

Since every branch is padded to the slowest one, the latest branch sets the
insertion delay. The trunk takes about 122 ps of the 350 ps at SS (122.1 ps to
its end in run F3b, 121.4 ps in run F5a), which leaves about 228 ps for the
gates and the trees below the root. In run F3b the two long trunk wires took
9.9 and 14.4 ps. The wide rule brought them to 10.1 and 13.3 ps in run F5a, a
gain of about 1 ps, because on these layers the trunk's delay is the buffers'
drive into the wire's capacitance, not the wire's resistance. The rule is kept
because it routes clean and costs nothing. The 4 ps that run F5a gained on the
latest sink came from the tree being built and balanced again, not from the
trunk.

.. list-table:: Skew and insertion delay of clk (make check-skew, extracted parasitics)
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Skew SS / TT / FF (ps)
     - Insertion SS / TT / FF (ps)
   * - F3b, sign-off database
     - 75.5 / 71.1 / 71.8
     - 351.5 / 290.0 / 261.0
   * - F5a, trunk rule, the flow's own extraction
     - 71.9 / 67.8 / 67.9
     - 347.4 at SS, TT and FF not recorded

In the closing run F6, on the RTL with the fix of review finding 17, skew is
86.6 ps at SS, 79.4 ps at TT and 77.2 ps at FF, and insertion delay is 367.1,
303.0 and 271.6 ps. Skew and insertion delay at SS miss their limits and are
open items (runs/f6_worst_paths.rst). Insertion delay moves by about 10 ps from
one placement to the next, since the latest sinks sit behind gated trees whose
gate at the root drives a long wire to the first buffer of its tree.

In run F14, the release run of release 1.1, which sign-off passes, with the
clock balance after routing, skew is 45.2 ps at SS, 44.7 ps at TT and 57.7 ps
at FF, and insertion delay is 386.0, 318.2 and 287.2 ps. The worst clock-pin
slew at TT is 57.5 ps, after the ECO gave the worst leaf a larger driver. The
insertion delay at SS stays an open item (runs/f14_make_signoff.rst); run T2
records the trials of the tree's structure against it.

Implementation margins
----------------------

The flow repairs to margins of its own, on top of the 27 ps setup and 10 ps
hold uncertainty and the derates of the constraints. Sign-off times the block
without them.

.. list-table:: Margins of the flow
   :header-rows: 1
   :widths: 16 12 28 44

   * - Margin
     - Value
     - Used by
     - Derivation
   * - setup
     - 15 ps
     - setup repair after placement and after the clock tree, at global
       route when timing repair is on there, and the ECO's Vt swaps
     - Setup repair aims above zero by the loss from placement to routing.
       In run F3b one in ten of the 807 endpoints within 60 ps of failing
       lost more than 13.6 ps between the repaired tree and the routed
       database.
   * - hold
     - 15 ps
     - hold repair after the clock tree, and at global route when timing
       repair is on there
     - With a 40 ps margin (run F4, from run F3's placement) the flow's
       routed hold at FF came out at -67.4 ps. Run F3, at 15 ps, had
       -22.5 ps at FF in sign-off, so the margin stays at 15 ps.
   * - slew and capacitance
     - 20%
     - repair after the clock tree and at global route
     - Routing adds to the placement estimates, so slew and capacitance are
       repaired to 80% of their limits.
   * - clock balance floor
     - 45 ps under the latest sink, at SS and FF
     - the ECO's clock balance after detailed routing
     - The late branches are wire-heavy and shrink less from SS to FF. On
       run F7b's tree a floor at SS alone left 82.5 ps of skew at FF with
       60 ps and 78.1 ps with 45 ps. Both corners at 45 ps gave 74.1 ps at
       FF; 35 ps gained nothing more (run C5).
   * - clock balance slew bound
     - 55 ps at SS
     - the same
     - Clock-pin slew is limited to 60 ps at TT, and on this tree TT reads
       about 5% under SS (57.0 ps at TT for 59.7 ps at SS in run F7b).
   * - ECO slew bound
     - 288 ps at SS
     - the ECO after detailed routing
     - 10% under the libraries' 320 ps limit at SS. Routing can leave a weak
       driver on a longer wire than placement estimated (run F3b, an AO21x1
       at 323 ps on a 42 um net), and the driver of any pin over the bound
       moves to SLVT in the same footprint. A net still over the bound with
       an SLVT driver gets a ``BUFx12f`` SLVT buffer (``ECO_SLOW_NET_BUFFER``)
       at the centre of its loads, which takes them all: in run F22 an SLVT
       ``BUFx16f`` drove 62 loads in the channel between the two shift-map
       SRAMs from the far side of one of them, at 334.9 ps at SS.

In run F5a the post-tree repair with the 15 ps setup margin ended at -50.8 ps
(run F3b, -53.6 ps), still on the ref_in_tvalid path. The ECO found 4 nets over
288 ps and the final report had no slew violation, where run F3b had one pin at
323.2 ps.

Power grid
----------

The grid is designed from the chip's bump array. The bumps lie on a 50 um
checkerboard over the block, VDD where the column and row indices add up to an
even number, and land on M9. Every copy of the block is placed with its origin
on a VDD bump, at a multiple of 100 um from the bump array's origin, so one
grid serves all sixteen copies. Six bump columns and four bump rows lie over
the block, with 12 VDD and 12 VSS bumps. We take the landing pad as 16 um
square.

M8 and M9 carry power only, as a mesh under the bumps. Below them, M5 to M7
straps join the M1 and M2 followpins, and each SRAM gets a grid of its own down
to its M4 supply pins. The M9 straps are the block's supply pins.

.. list-table:: Grid layers (um, distances between strap centres)
   :header-rows: 1
   :widths: 14 12 50 12 12

   * - Layer
     - Direction
     - Straps
     - Width
     - Pitch
   * - M1, M2
     - horizontal
     - followpins on every row
     - 0.018
     - 0.27 (rows)
   * - M5
     - vertical
     - VDD and VSS pairs, 0.72 apart
     - 0.216
     - 2.7
   * - M6
     - horizontal
     - pairs, 0.864 apart
     - 0.288
     - 8.64
   * - M7
     - vertical
     - pairs, 0.72 apart, over every second M5 pair
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - pairs, 3.125 apart, centred on every multiple of 6.25 from the bump
       array's origin
     - 1.6
     - 6.25
   * - M9
     - vertical
     - two pairs under each bump column and three pairs between columns
     - 1.6
     - 50 (per column)
   * - M5 over each SRAM
     - vertical
     - pairs, 0.72 apart
     - 0.12
     - 2.16

Under a bump column the M9 straps are VSS at 6.4 um and VDD at 3.2 um west of
the column, and VDD at 3.2 um and VSS at 6.4 um east of it, so a 16 um pad
covers two straps of its own net. For example, the column at x = 100 um has VSS
straps at 93.6 and 106.4 um and VDD straps at 96.8 and 103.2 um. The west
column lies on the die's west edge, where only its east pair is on the die, so
each of its bumps lands on one strap of its own net. Between the columns, a VDD
and VSS pair is centred at a quarter, a half and three quarters of the bump
pitch, VDD to the west, to carry current along the columns. A pad also covers
straps of the other net, so the chip must join each bump to M9 only on the
straps of its own net.

The sizes come from run F3b's drop, which run IR1 (the grid rebuilt from run
F3b's IR figures) traced layer by layer from the worst point, at the clock
root, back to its bump. M8 took the largest share there, because the old grid
had one M8 strap of each net in every 25 um and one M9 strap of each net under
each bump column. With an M8 pair every 6.25 um and M9 pairs about every 12.5
um, no load is more than about 6 um of M8 from an M9 strap. Once M8 was fixed,
the rails and M5 carried half of the remaining drop, so M5 now has half the
old pitch and the next width in the kit's table. M7 pairs lie over every second
M5 pair, so current from M7 reaches M5 through stacked vias instead of running
along M6.

Note that pdngen drops, without a message, any strap of a later
``add_pdn_stripe`` that comes within twice the 1 um wide-metal spacing of a
strap from an earlier call. Straps closer than 2 um must therefore come from
one call. This is how run F3b's grid lost the second M8 and M9 strap of each
net.

Vias join M1 to M2, M2 to M5, and each pair of adjacent layers from M5 to M9.
The default via arrays between M6 and M7 put cuts 34 nm apart against the 45 nm
rule, and those between M8 and M9 fail the GDS check. The M6 to M7 vias
therefore use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um.

The SRAM grid runs M5 straps across each macro's horizontal M4 supply pins and
joins them to the core's M6 straps. It has no halo, so the core straps run up
to the macro edge. The clock root sits in the pin channel beside a ring SRAM,
and a halo there took away the M5 strap nearest to its cells.

The limit is 3% static drop per rail at 1.25 times the peak workload's power,
SRAM supply pins included. On a fixed grid the drop is linear in current, and
sign-off measures at the workload's own power, so the limit at that power is 3
/ 1.25 = 2.4%, which is 16.8 mV of the 0.7 V TT supply. The block takes the
whole 3% as its limit. At 1.25 times the workload it uses 1.12% on VSS and
1.03% on VDD in run F16, which leaves 1.88% for the chip's own grid (the
integration notes, section Power and IR drop). The SRAMs are counted at their
stated full-rate figures of 4, 3 and 2 mW, and the block draws 71.6 mW at the
workload, of which 40.3 mW is SRAM (run F16, an estimate). Sign-off feeds each bump's pad as three points on
every M9 strap of its own net under it.

.. list-table:: Static IR drop at the workload's power (limit 2.4%)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - VDD
     - VSS
     - Source
   * - run F3b's grid
     - 3.72% (26.0 mV)
     - 3.39% (23.7 mV)
     - sign-off, run F3b
   * - this grid
     - 0.98% (6.8 mV)
     - 1.13% (7.9 mV)
     - run IR1, on run F3b's placement
   * - this grid
     - 0.96% (6.7 mV)
     - 0.98% (6.8 mV)
     - sign-off, run F6
   * - this grid
     - 0.83% (5.8 mV)
     - 0.89% (6.3 mV)
     - sign-off, run F16

.. list-table:: VDD drop at the worst point by layer (mV, run IR1, estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Run F3b's grid
     - This grid
   * - M9
     - 0.2
     - 0.2
   * - M8
     - 9.9
     - 2.8
   * - M7
     - 3.5
     - 0.9
   * - M6 and M5
     - 5.9
     - 1.7
   * - via stack above M2
     - 2.7
     - 0.7
   * - M1 and M2 rails
     - 3.8
     - 0.6

Every figure here rests on the typical SRAM power and is an estimate. Run IR1's
figures for this grid come from a scratch session on run F3b's database after
the post-tree repair, at run F3b's instance power. The same method on the old
grid read within 0.02 points of sign-off. A global route of that database with
this grid had no overflow, and the new straps take 6.5% of the routing
resource. Every run from F6 on has routed this grid, and sign-off's IR, grid,
routing and DRC checks pass on it (run F16, runs/f16_ir.txt).

Spare gates and decap fill
==========================

Every channel is one copy of the same hardened block, so a logic fix found
after tape-out must be made in metal on all sixteen copies at once. Release 1.3
therefore adds spare gates and decoupling capacitors to release 1.2's routed
database as an engineering change order (ECO). Release 1.2's RTL, constraints
and flow are not touched, so ``make`` still builds its database, and the ECO
is a stage of its own (settings in ``flow/eco1.mk``) that starts from that
database before fill. No cell of release 1.2 moves, resizes or is removed,
and only the new tie nets are routed.

Spare groups
------------

A metal fix most often adds a term to a control equation, inverts or delays a
signal, or adds a register stage or a sticky bit. The logic that such fixes
touch is the framing in the pixel ingress, the register file and register
port, and the shift-map and enable control, so the groups cover the whole core
and lie denser where these flip-flops are. Each group holds the cells below,
all LVT, the block's main flavour.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Sites
     - Use in a metal fix
   * - ``TIELOx1_ASAP7_75t_L``
     - 3
     - ties every input of the group low
   * - ``TIEHIx1_ASAP7_75t_L``
     - 3
     - a constant 1, so the inverter stays free
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - inverted polarity, or the select of a 2:1 multiplexer
   * - ``BUFx2_ASAP7_75t_L``
     - 5
     - hold delay, or a repeater on a rerouted net
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 6, 6
     - qualifying and masking terms
   * - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 6, 6
     - the same, without an extra inverter
   * - ``AO22x1_ASAP7_75t_L``
     - 9
     - a 2:1 multiplexer with the inverter, since the library has none
   * - ``OA21x2_ASAP7_75t_L``
     - 7
     - a qualified set or clear
   * - ``XOR2x2_ASAP7_75t_L``
     - 11
     - a polarity or parity fix
   * - ``SDFHx1_ASAP7_75t_L``
     - 25
     - a register stage or a sticky bit

Each group gets its own TIELO cell, which drives the group's 23 inputs and
nothing else, so no tie net leaves its group, and a fix that uses one gate
cuts one V1 via of a short tie net. The tie cell has no capacitance limit in
the library, and the design already has nets of this fanout. Every spare output
is left open, because an unloaded output is harmless and tying it would only
add a net to cut. The new cells' supply pins join VDD and VSS by the
database's global connection rules, through the rails they abut.

The spare scan flip-flop has its clock, data, scan input and scan enable tied
low, so timing sees an unclocked register with no load. A trial with one such
flip-flop on release 1.2's database passed sign-off's constrained, structure
and equivalence checks, so the flip-flop is kept. A fix that uses it connects
its clock pin to a leaf net of the fixed logic's own clock (clk or reg_clk) and
clock gate, not just the nearest leaf, because the register file runs on
reg_clk and 21 gated branches run on clk. The clock pin adds 0.46 to 0.49 fF
and the wire about 0.16 fF per um, so a flip-flop 30 um from its leaf adds
about 5 fF, and the clock balance and the clock-pin slew must be checked
again. The flip-flop is not on a scan chain. A fix either stitches it (scan
enable to ``scan_en``, scan input from the output of a chain flip-flop nearby,
its output to that flip-flop's old successor) or leaves one register out of
scan, which is then recorded with the fix.

Placement
---------

The groups are placed by ``flow/scripts/eco1_1_spares.tcl`` as follows.

- The core is cut into 20 um tiles (setting ``SPARE_PITCH_UM``), starting at
  its lower left corner. A tile's target is the centroid of its
  standard-cell rows, where they cover at least a tenth of the tile. Rows stop
  at the macros, so no target lies in one, and the rows of a pin channel do
  not collect the groups of the macros around them.
- A tile gets one more target for every 15 control flip-flops that it holds
  (``SPARE_CONTROL_FLOPS``), at most three (``SPARE_CONTROL_MAX``), at their
  centroid. The control flip-flops are those of the pixel ingress, register
  port, registers, shift map, reference port and the reset synchronizers
  (``SPARE_CONTROL``).
- Each cell of a group takes the free place nearest its target, within 10 um
  (``SPARE_RADIUS_UM``), that leaves one empty site on both sides. A new cell
  then never abuts a cell of release 1.2. Sites under routing's M1 count as
  taken.
- The tie cell goes first. No other cell of the group may lie across a macro
  from it, so a tie net never has to cross a macro.
- The cell's own M2 (the scan flip-flop has pins and wiring on M2) must clear
  release 1.2's M2 by M2's spacing, and every other signal pin, outputs
  included, must have an M2 track over its M1 on which a V1 landing clears
  release 1.2's M2. The tie net, and later a metal fix, can then reach every
  pin without moving a wire of release 1.2. A place that fails this is skipped
  for the next one.
- A target whose group does not fit within the radius gets no group.

The tie nets are routed with every other signal net held as a special net
whose shapes are special wires, so the router keeps its spacing to release
1.2's wires as to the power grid and cannot rip them up. The held nets keep
their wires and are plain nets again afterwards. A group whose tie net is
still in violation after six passes of the router is removed with its cells,
and its target has no group. A second round that placed such groups
elsewhere crashed the router, so there is one round (runs/x1_spare_eco.rst).

.. list-table:: Spare count (run log and ``make eco1-figures``)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value (run F17)
   * - free sites in release 1.2's routed rows
     - 1,053,631 in 58,573 runs (15,360 um2)
   * - runs of 60 sites or more
     - 2,556
   * - targets on the grid and for control flip-flops
     - 135: 105 in tiles, 30 for control flip-flops (21 tiles with under a
       tenth of rows have none)
   * - groups placed
     - 87: 119 placed, 16 targets without room, 13 groups removed after
       the tie route, 19 after the router's checker
   * - spare cells
     - 1,044 (957 spares and 87 tie-low cells), 1.45% of the 71,835 cells
       after synthesis
   * - farthest spare cell from its target
     - 9.6 um
   * - farthest standard cell from a group
     - 44.7 um (the plan's bound is 50 um)

Decap fill
----------

The gaps left after the spares are filled by ``flow/scripts/eco1_2_fill.tcl``
with decap cells (DECAPx10, x6, x4, x2 and x1, 22, 14, 10, 6 and 4 sites) and
plain fillers. In each gap the decaps are the set of widths that covers the
most sites, wider cells first where two sets cover as many, so that an 8-site
gap takes two DECAPx1 rather than a DECAPx2 and two fillers. The rest of the
gap takes fillers. A gap takes the implant of the cell on its left (on its
right at a row's start), as release 1.2's fillers do, so decaps come in all
three flavours. A decap has M1 shapes of its own, at least 40 nm inside its
outline, so a site that routing's M1 reaches, after M1's spacing and that
inset, takes a filler instead. Release 1.2 has no M1 wire in a gap, so this
rule places no filler in practice, and it stays as a guard.

The decap capacitance is not in the Liberty views, so it was computed by
circuit simulation (``scripts/decap_capacitance.py``).

.. list-table:: Decap cells, LVT (SLVT and RVT within 1.5%)
   :header-rows: 1
   :widths: 22 12 14 13 13 13 13

   * - Cell
     - Sites
     - Area (um2)
     - TT (fF)
     - SS (fF)
     - FF (fF)
     - TT (fF/um2)
   * - ``DECAPx1``
     - 4
     - 0.058
     - 0.566
     - 0.495
     - 0.668
     - 9.7
   * - ``DECAPx2``
     - 6
     - 0.087
     - 1.146
     - 1.004
     - 1.350
     - 13.1
   * - ``DECAPx4``
     - 10
     - 0.146
     - 2.215
     - 1.931
     - 2.624
     - 15.2
   * - ``DECAPx6``
     - 14
     - 0.204
     - 3.284
     - 2.858
     - 3.897
     - 16.1
   * - ``DECAPx10``
     - 22
     - 0.321
     - 5.420
     - 4.709
     - 6.441
     - 16.9

The figures are AC analyses in ngspice at 1 MHz (flat within 1% from 100 kHz
to 100 MHz) of the kit's extracted cell netlists, with the kit's BSIM-CMG model
compiled by OpenVAF. TT is 0.7 V at 25 C, SS 0.63 V at 100 C and FF 0.77 V at
0 C. The kit's netlists are extracted at typical only, so SS and FF use the
typical wiring capacitance. The extracted netlist gives about 40% more than
the devices alone (0.566 against 0.402 fF for DECAPx1), because the cell's own
wiring between its gate nets and the rails counts as decap too. The block's
figure below uses the TT column and the flavour of each placed cell.

The decap fill of run F17 is summed by ``make eco1-figures`` from each placed
cell's figure in the table.

.. list-table:: Decap fill (run F17, estimates)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - decap cells
     - 88,498
   * - decap area
     - 14,544.2 um2, 95.4% of the fill area (fillers 702.3 um2)
   * - decap capacitance at TT
     - 225.0 pF, 15.5 fF per um2 of decap, 4.9 fF per um2 of core
   * - sites left to fillers for M1 wiring
     - 0

For scale, the block's logic and clock switch about 57 pF in each cycle at
the workload (31.3 mW of the 71.6 mW that is not SRAM, at 0.7 V and
1.125 GHz, run F16, an estimate), so the decap holds about four times the
charge switched in a cycle. A group whose tie net was removed leaves its
sites to decap and fillers. The plan holds the ECO to at least 80 groups,
every standard cell within 50 um of a group and at least 220 pF, and
``make eco1-figures`` fails below these.

Scan outputs in func mode
=========================

Through release 1.3 each ``scan_out`` port followed the last flip-flop of its
chain in every mode. Most chain ends have no reset, so in func mode the ports
were unknown after reset in a gate-level simulation, and all sixteen toggled
with the data path. Release 1.4 holds them low in func mode with a metal-only
ECO on release 1.3's spare gates (ECO 2, settings in ``flow/eco2.mk``).

.. list-table:: Scan outputs from release 1.4
   :header-rows: 1
   :widths: 25 75

   * - Mode
     - ``scan_out[i]``
   * - func (``test_mode`` = 0)
     - 0
   * - shift and capture (``test_mode`` = 1)
     - the output of chain i's last flip-flop, as before (inverted when the
       chain holds an odd number of flip-flops)

Gating signal
-------------

The gate is ``scan_out[i] = chain_end[i] AND test_mode``. ``test_mode`` is
high for the whole test session, so the port shows the chain's end in capture
cycles as well as in shift cycles, and the tester's strobe of the first unload
bit, which comes after capture and before the first shift edge, sees the chain
end however early or late ``scan_en`` rises. Gating with ``scan_en`` would
hold the port low through capture and put the first unload bit behind
``scan_en``'s rise, a path that the shift constraints hold constant and so do
not time. Both inputs are constant within a mode (case analysis in
``jdc_common.sdc``), so in func mode the scan outputs are constant 0 and no
longer timed, and in shift mode the gate is one more cell on an output path
with a 4 ns budget at 100 MHz.

Spare gates
-----------

Every ``scan_out`` port is driven by an output buffer (``BUFx2``) at the
south edge, so the gate goes between the chain's end and that buffer. The
port keeps its driver, and the hand-off timing model keeps its output drive.
The stage (``flow/scripts/eco2_1_scan_gates.tcl``) uses release 1.3's spares
as they stand: an ``AND2x2``, or an ``AO22x1`` with B1 and B2 left on the tie
net, or an ``OA21x2`` with A2 left on the tie net, each of which is then an
AND of two inputs. For each chain it

1. finds every such spare whose inputs are all still on its group's tie net,
2. takes the spare that adds the least wire to the chain's path from its end
   through the gate to the output buffer, over all chains at once (an
   assignment of least total by the Kuhn-Munkres method, since nearest pair
   first left chain 9 without a spare within reach in a trial), with spares
   of at most seven groups (``SCAN_GATE_GROUPS``): while the assignment uses
   more, the used group with the fewest gates, on a tie the one with the most
   added wire, is taken out and the assignment made again (on run F22's
   layout the least wire alone used eight),
3. takes the two inputs off the tie net, connects the chain's end net and the
   ``test_mode`` branch nearest the spare, and connects the spare's output to
   the output buffer through a new net ``scan_out_gated[i]``.

A chain whose every spare adds more than 60 um of wire (``SCAN_GATE_REACH_UM``)
stops the stage with the chain's number, and no cell is added for it.
``test_mode`` has no buffer tree: its input buffer drives one net with the
four reset-bypass gates near the south edge, so that net is the branch for
every gate.

Only the changed nets are routed: the 16 chain-end nets, the 16 new nets, the
``test_mode`` net and the tie nets of the groups used. Every other net is held
as in ECO 1's tie route, and a changed net still in violation stops the
stage. The router's own checker then runs in a session of its own, since run
in the routing session it saw the held nets as special wires and reported
nothing. The route keeps the usual spacing to special wires but not the
corner-spacing and end-of-line rules, so the checker finds a few markers
between a changed net and a held one (9 at six places in run Y2). The stage
then routes the changed nets again with a routing obstruction over each
marker found so far, widened by 0.02 um (``SCAN_GATE_REPAIR_MARGIN_UM``),
which moves the route off that corner or line end, and removes the
obstructions afterwards. A wider obstruction (0.1 um) covered a pin on M2 and
left the route in violation. After three such repair routes
(``SCAN_GATE_REPAIR_ROUNDS``), markers still on changed nets over spare cells
start the stage again from ECO 1's database with those spares left out of the
choice, at most twice (``SCAN_GATE_RESTARTS``); in run F23 the ``test_mode``
pin B of one ``OA21x2`` and the tie pin A2 beside it kept a marker through
three repair routes. A marker still on a changed net after the last restart,
or one over no spare, stops the stage. The checker's other markers lie on
release 1.2's own wiring at the edges of its tiles (record M1) and are
counted. No cell is added, moved,
removed or resized, and no base layer changes, which sign-off's frozen check
holds to.

The 1.25 GHz grade
==================

The grade ``jdc_1250`` runs clk at 800 ps for the chip's faster sensor
option. The chip places it in any of its sixteen slots in place of release
1.4, so everything that the chip sees stays as released: the ports, pin
shapes and pin order, the outline and die area, the register map, reg_clk and
scan shift at 100 MHz, 2,048 cycles a line, and the port budgets in
picoseconds. Two things change at the ports. The latency is 39 cycles
instead of 36, still fixed and within the 40 that the requirements allow, and
live line 0 has its reference only when the last beats of reference lines 0
and 1 are accepted at least six cycles before its first beat, one more than
released (Reading and the no-reference decision). TREADY rises and falls at
the same edges as released for every input.

The grade is the released RTL with the define ``JDC_1250``, which
``design_1250.json`` sets and the grade's flow passes to synthesis. Without
the define the RTL is the released RTL with release 1.5's fixes, and releases
1.2 to 1.4 rebuild from their own commits. Sign-off holds the grade to its own
limits (the released ones with clk at 800 ps and the SRAM powers scaled by
1.25/1.125 to 4.45, 3.34 and 2.23 mW) and to release 1.4's ports, pins, pin
order and outline.

Where the release misses at 800 ps
----------------------------------

Release 1.4's routed database, timed at 800 ps with its own parasitics,
fails 1,025 endpoints at SS, worst -82.2 ps (run G1). Every unit that repair
had brought to the edge of 888.9 ps misses by up to the period's 88.9 ps.
Only two classes have a cause that a register at the pins removes: the ring
SRAMs' inputs, behind a line-beat compare, the window issue and an address
add, and the ring's read data, with 327 ps of wire from the four slots to the
capture. The multipliers of the correlator, resampler and deblur, the peak
search's tournament and the fit dividers miss by depth (20 to 23 levels), and
the clock-gate enables by the reset's buffer tree. Synthesis at a tighter
target alone changes nothing (71,846 cells at 720 ps as at 800 ps), because
ABC maps every path up to its own worst delay.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Unit
     - Change
     - Cycles
   * - reference ring
     - Each SRAM's enable, write flag and address come from registers of its
       own, and the write data from one register for both SRAMs of a slot,
       clocked through a gate of its own only for that slot's beats. Reads
       and writes both pass the registers, so their schedule against each
       other is as released.
     - seed loop 13 of 13, read data included (released 12)
   * - reference ring
     - The alignment select and each lane's slot are decoded one-hot into
       registers ahead of use, the next read address is added after its
       register, the window-0 time is registered from beat 2041, line start
       comes from the ingress's register, and TREADY's room tests use the
       present count for each direction of the update.
     - none
   * - line delay
     - Every input of the 64 x 64 SRAM comes from a register, so every read
       and write is one cycle later.
     - latency +1
   * - interpolator
     - Each tap is multiplied as six radix-4 Booth rows kept in carry-save
       form, and the final sum is split over two cycles.
     - latency +1
   * - deblur
     - The same arithmetic. The next pair's terms join in cycle 37, and the
       output register is loaded in cycle 39.
     - latency +1
   * - correlator
     - The input registers hold the odd multiples 1 to 15 of each live byte,
       so a product by a reference nibble is a selection. Stage 1 adds the
       pair's two low-nibble products and its two high-nibble products, and
       stage 2 adds two terms instead of four.
     - none
   * - peak search
     - Each cycle of the tournament compares every pair among four
       candidates once, in the released tie order, and selects the winner
       one-hot.
     - none
   * - fit dividers
     - Stage 1 forms 3d, 5d and 7d, and stage 2 compares 8n with all eight
       multiples of d at once, in place of two subtractions in series.
     - none
   * - clock gates
     - Every gate ORs ``gate_reset`` into its enable, a net of its own formed
       in the top from the reset synchronizer's second stage with the same
       ``test_mode`` bypass. The resampler's table gate and the deblur's
       coefficient gates open from flops of their own. The synchronizer
       keeps its hierarchy through synthesis, so the two reset nets stay
       apart.
     - none

The SRAM input registers take the seed loop's spare cycle. Cycle 0 is as in
the released schedule. The SRAMs sample the first address pair of window
``k + 2`` in cycle 12 and the read data is registered in cycle 13, and the
data is aligned on the window's first pair in cycle 17 as released. (The
released RTL already aligns in cycle 17. The table in Seed loop schedule
shows alignment in cycle 14, which the RTL never did.) The requirement counts
the SRAM read into the loop, so the grade's loop assertion counts to the edge
that registers the read data and fails above 13 cycles. The loop is 13 of 13
on every window, with no cycle to spare. The released assertion counts to
the SRAM sample, where the release reads 11, and its read data is
registered in cycle 12. The window-0 read is taken in
cycle 2045 of the line before, the last read of window 127 in cycles 2029 to
2031, and a beat accepted in cycle 2035 is written in cycle 2038, so the
TREADY-low window of cycles 2036 to 2043 still covers every beat that could
meet a read. Back-to-back lines have window 0's data two cycles before the
line starts (three in the release).

The pixel path of the grade takes 39 cycles. The window's shift is known in
cycle 26 as released. The line delay's first address is registered in cycle
27 and sampled in 28, the working interpolator table is copied as the line's
first pair enters cycle 29, the interpolated pairs leave in cycle 34, and the
deblur takes cycles 35 to 39. The deblur still captures its coefficients in
cycle 32, so settings writes wait over the same span as released, and it
moves them to a working copy in cycle 34.

Each new assertion holds a precomputed signal equal to its released form in
every cycle, and each was seen to fire on a broken copy. The locked bench
passes unchanged on the grade's RTL.

Implementation
--------------

The grade's flow runs in ``build/grade/flow`` with the released floorplan,
pin, macro and grid scripts and settings, so its outline and pins equal
release 1.4's. Its settings differ only where the period does: clk at 800 ps
in the func SDC, synthesis with the define, a delay target of 700 ps, and
ABC's default script without its ``dc2`` step, which rebuilds the fast adders
as ripple-like chains (a 21-bit accumulator alone maps at 482 ps with it and
340 ps without). The grade builds in what releases 1.3 and 1.4 added by ECO,
as stages before routing: every scan_out gated by ``test_mode`` in the scan
stage, and spare groups and decap fill to the plan of Spare gates and decap
fill (at least 80 groups, every standard cell within 50 um of one, at least
220 pF at TT).

The grade synthesizes to 66,820 cells with 11,263 flip-flops (release 1.4:
71,846 and 10,082). The new registers add 1,181 flip-flops, and the shorter
arithmetic more than pays for their area, so the cell area is 10,186 um2 at
scan area against 10,206 um2, and the starting utilization in the released
core is 54.62% (54.67% released).

The added flip-flops are clock sinks near the ring SRAMs and in the pixel
path, which are the far end of the tree from the southwest clock pin. The
released tree had 345.2 ps of insertion delay at SS against the 350 ps limit
(run F19), so the grade's tree is built with the released settings and
judged at the first clock tree run against 350 ps and 80 ps of skew at
every corner.

Static IR drop scales with power. Release 1.4 dropped 0.89% at 71.6 mW (run
F19). Dynamic power rises with the clock by 1.25/1.125 and the SRAM figures
by the same factor, so the grade's workload is expected near 80 mW and its
drop near 1.0%, which is 1.25% at 1.25 times the peak, against the 3% per
rail that the requirements allow there (2.4% at the workload, as the check
runs).

Flow of the 1.25 GHz grade
==========================

The 1.25 GHz grade (``jdc_1250``) is the block with its core clock at 800 ps
and the RTL changes under the define ``JDC_1250``. Everything that the chip
sees is release 1.4's. The grade is built by release 1.2's stage scripts in a
folder of its own (``build/grade/flow``) with its own settings
(``flow/settings_1250.mk``): the func SDC ``jdc_1250_func.sdc``, synthesis
with the design file's define and mapped for 700 ps at SS (release 1.2 maps
for 800 ps at 888.9 ps), and the repair margins, which stay release 1.2's
until a routed grade database measures its own loss. The floorplan, pin,
macro and grid scripts and their settings are release 1.2's, so the outline,
ports, pin shapes and pin order are those of release 1.4, which sign-off's
frozen check holds the grade to.

Release 1.4's scan output gates and release 1.3's spare groups and decap are
stages of the grade's flow before routing, not ECOs. Release 1.2's stage
scripts read and write fixed names in their folder, so where a grade stage
follows one of them, that stage's database is moved to a name of its own and
the grade stage writes the name that the next stage reads.

.. list-table:: Stages of the grade's flow, in order
   :header-rows: 1
   :widths: 34 36 30

   * - Stage
     - Script
     - Database written
   * - synthesis
     - ``1_synth.tcl``
     - ``1_synth.v``
   * - floorplan and power grid
     - ``2_1_floorplan.tcl``, ``2_2_pdn.tcl``
     - ``2_floorplan.odb``
   * - scan flip-flops
     - ``3_1_scan.tcl``
     - ``3_1_1_scan.odb``
   * - scan output gates
     - ``grade_1_scan_gates.tcl``
     - ``3_1_scan.odb``
   * - global placement, chains stitched
     - ``3_2_global_place.tcl``
     - ``3_2_global_place.odb``
   * - repair and detailed placement
     - ``3_3_detail_place.tcl``
     - ``3_3_detail_place.odb``
   * - spare groups
     - ``grade_2_spares.tcl``
     - ``3_place.odb``
   * - clock tree
     - ``4_1_cts.tcl``
     - ``4_1_cts.odb``
   * - chains restitched, repair
     - ``4_2_cts_repair.tcl``
     - ``4_2_cts_repair.odb``
   * - spare flip-flops
     - ``grade_3_spare_flops.tcl``
     - ``4_cts.odb``
   * - global route and repair
     - ``5_1_global_route.tcl``
     - ``5_1_1_global_route.odb``
   * - decap fill
     - ``grade_4_decap.tcl``
     - ``5_1_global_route.odb``
   * - detailed route, timing ECO, fill, final
     - release 1.2's
     - ``5_2_detail_route.odb`` to ``6_final.odb``

Scan output gates
-----------------

Each ``scan_out`` is the AND of its chain's end and ``test_mode``, as in
release 1.4 (Scan outputs in func mode). In the grade the gate, an
``AND2x2``, takes the place of the port's output buffer instead of standing in
front of it. The stitch after global placement and the restitch after the
clock tree take the cell that drives ``scan_out`` as the chain's last stage
and move its A pin to the chain's new end, so a gate in front of the buffer
would be bypassed by the restitch. With the chain end on A and ``test_mode``
on B, both stitches keep the gate. Until the chains are stitched, A stays on
the RTL's tie-low.

Spare groups
------------

The groups are placed after detailed placement by release 1.3's targets,
group and radius (Spare groups, Placement). Nothing is routed yet, so the
checks against release 1.2's M1 and M2 and the tie route with held nets are
not needed, and the tie nets are routed with every other net. Every spare is
placed FIRM, so the tree and the repairs legalize around it, and every spare
but the flip-flop, with every tie net, is dont_touch, so no repair sizes or
buffers them. A dont_touch flip-flop would stop the tree builder (ODB-0370).

The spare flip-flop goes in after the post-tree repair. The restitch in that
repair checks that its chains hold every scan flip-flop of the block, and a
spare one is on no chain. Until then a hard placement blockage holds its
place, and ``grade_3_spare_flops.tcl`` puts the flip-flop there with its
inputs on the group's tie net.

Decap fill
----------

The decaps go into the gaps after global routing, by release 1.3's rule (Decap
fill), and the router then routes around them. The timing ECO after detailed
routing adds about 1,000 hold cells of 4 to 7 sites and legalizes them with
every other cell locked, so a gap of 60 sites or more keeps its first 8 sites
free (settings ``DECAP_RESERVE_GAP`` and ``DECAP_RESERVE_SITES``). On a
placed database of release 1.2 with spare groups from the grade's stage, a
fill without this reserve gave 240.8 pF, and one with it 235.3 pF and 2,765
free places. Fillers take the sites left after the ECO, as in release 1.2.

The reserve alone was not enough. In run G4b the ECO's hold cells (about 625)
gathered where the decap left no room, and 57 of them found no site. The ECO
therefore removes every decap within 1 um of a cell that it adds, in that
cell's row and the rows beside it, before it legalizes the new cells
(``ECO_DECAP_CLEAR_UM``). The decap figure of the plan is taken on the final
database, after these removals.

Checks
------

The grade's cells start above 54% in release 1.2's outline, so the floorplan
check reports the starting utilization without holding it to 54%
(``CHECK_START_UTILIZATION=report``). The other floorplan rules, the clock
skew and insertion delay, SLVT share, scan flush with the scan-out-zero steps,
the four-state reset with all 16 scan outputs (on the RTL with ``JDC_1250``,
the synthesized and the final netlists), the hand-off read-back and the spare
and decap figures against the plan are the same as for the ECOs
(``make grade-check-skew`` and the other ``grade-`` targets).

The figures of each build of the grade are in the run record G1 onwards.
