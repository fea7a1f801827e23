=====================================
Aube-JDC channel block: interface
=====================================

This document specifies what is seen at the ports and registers of ``jdc``.
The arithmetic behind the data is in the specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Function
   * - clk
     - in
     - 1
     - core clock, 1.125 GHz, enters at the southwest corner
   * - rst_n
     - in
     - 1
     - core reset, active low, at least four clk cycles
   * - pix_in_tdata
     - in
     - 32
     - pixel ``2i`` in bits 15:0, pixel ``2i + 1`` in bits 31:16
   * - pix_in_tvalid
     - in
     - 1
     - beat valid; there is no TREADY
   * - pix_in_tuser
     - in
     - 1
     - start of line, on beat 0
   * - pix_in_tlast
     - in
     - 1
     - end of line, on beat 2047
   * - ref_in_tdata
     - in
     - 128
     - reference pixel ``8j + m`` of word ``j`` in bits ``16m + 15 : 16m``
   * - ref_in_tvalid
     - in
     - 1
     - beat valid
   * - ref_in_tlast
     - in
     - 1
     - end of reference line, on beat 511
   * - ref_in_tready
     - out
     - 1
     - the ring accepts a beat, driven by a register
   * - pix_out_tdata
     - out
     - 32
     - output pixels, as pix_in_tdata
   * - pix_out_tvalid
     - out
     - 1
     - beat valid; the receiver has no TREADY
   * - pix_out_tuser
     - out
     - 16
     - window fields and start of line (below)
   * - pix_out_tlast
     - out
     - 1
     - end of line, on beat 2047 or on the last beat of a line cut short
   * - reg_clk
     - in
     - 1
     - register clock, 100 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - register-port reset, active low, at least four reg_clk cycles
   * - reg_req
     - in
     - 1
     - access request
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ack
     - out
     - 1
     - access done, one reg_clk cycle
   * - reg_rdata
     - out
     - 32
     - read data, valid with reg_ack of a read
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - test mode, bypasses the reset synchronizers and enables the scan
       outputs; held high for the whole test session, capture included
   * - scan_in
     - in
     - 16
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan chain outputs, 0 while test_mode is low (tied low in the RTL,
       driven after scan insertion; through release 1.3 they follow the chain
       ends in every mode)

Pixel input stream
==================

The stream follows AXI4-Stream without TREADY, so the block must take every beat.
A line is 2,048 beats on consecutive cycles, with TUSER on the first and TLAST
on the last. Lines may follow each other with no gap, and any gap between lines
is allowed. The framing errors and their outcome are listed in the
specification (Framing of the live stream).

Beats are dropped while the core is in reset, while the channel is disabled,
and until the first start of line after enable.

Reference input stream
======================

The reference-die buffer sends lines of 512 beats with TLAST on the last. It may
send them back to back. TREADY falls when the ring cannot take the next word:
the slot for the line is still being read, the channel is disabled or in reset,
or the cycle is one of the eight before a window-0 read. The sender must keep
TVALID and TDATA stable while TREADY is low, as AXI4-Stream requires.

ref_in_tdata, ref_in_tvalid and ref_in_tlast go straight into registers at the
pins, and ref_in_tready is driven by a register. TREADY for an edge is therefore
decided one edge earlier, before the block knows whether the beat offered at
that earlier edge is taken, and the block counts that beat as taken. When 511
beats of a line were taken and the next line's slot is not yet free, TREADY is
low at the edge after any edge at which it was high. A sender that holds the
last beat of such a line back sees TREADY high at every second edge until the
beat is taken. The block never takes a beat that it cannot write or, while
disabled, discard. The cycles are given in the specification (Reference ring,
Writing).

The nth reference line after enable pairs with the nth live line. A live line
whose reference lines are not complete in time passes with the no-reference
flag (specification, Reference ring).

In the 1.25 GHz grade every ring read and write is one cycle later. The eight
TREADY-low cycles stay where they are (cycles 2036 to 2043 of a live line), so
they end two cycles before the window-0 read, which the grade takes in cycle
2045. Live line 0 has its reference when the last beats of reference lines 0
and 1 are accepted at least six cycles before its first beat is registered at
pix_in, where the release needs five (specification, The 1.25 GHz grade).

The reference buffer must send a copy of the swath's last line after it, so
that the last live line has its following reference line. Without it the last
live line of a swath passes with the no-reference flag. Software disables and
re-enables the channel between swaths. The stream carries no swath boundary,
so the buffer sends a swath's first line only after enable is set for that
swath. When a swath ends early by a disable or a core reset, the buffer is
reset before enable is set again, because a beat that it has offered cannot be
withdrawn and would be taken as the next swath's line 0.

Pixel output stream
===================

Each line leaves as 2,048 beats on consecutive cycles, 36 cycles after the same
beats entered (39 cycles in the 1.25 GHz grade, specification, The 1.25 GHz
grade). A broken line that a start of line in its padding cuts short
leaves with the beats it had, TLAST on the last of them, and the new line
follows in the next cycle (specification, Framing of the live stream). TUSER
carries the fields of the window that the beat belongs to.
While pix_out_tvalid is low, pix_out_tdata, pix_out_tuser and pix_out_tlast are
zero.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - TUSER bits
     - Content
   * - 10:0
     - lateral shift of the window, signed, sixteenths of a pixel
   * - 12:11
     - line offset of the peak, signed (-1, 0, +1)
   * - 13
     - no_reference
   * - 14
     - low_quality
   * - 15
     - start of line, set on beat 0 only

Register port
=============

The requester sets reg_write, reg_addr and reg_wdata and raises reg_req, and
holds all four until reg_ack. reg_ack is high for one reg_clk cycle, with
reg_rdata valid for a read. The requester then drops reg_req for at least one
cycle before the next access. Inside, the request crosses to the core, which
performs the access and returns an acknowledge. An access takes about six
reg_clk cycles plus a few clk cycles, and the first one after a core reset 64
clk cycles more.

The requester drops reg_req while reg_rst_n is low. A request still high when
the reset ends is taken as a new access.

Registers
=========

Addresses are byte addresses. Reserved bits read as zero and ignore writes. An
address that is not listed reads as zero and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A44_4301
   * - 0x004
     - CONTROL
     - RW
     - [0] enable, [1] freeze. Reset 0.
   * - 0x008
     - STATUS
     - RW1C
     - [0] pixel framing error, [1] reference framing error, [2] line without
       reference. Sticky, cleared by writing 1. Reset 0.
   * - 0x00C
     - SEARCH
     - RW
     - [7:0] lo, [23:16] hi, signed pixels. A write stores each field
       saturated to -32 .. +32. Reset lo = -32 (0xE0), hi = +32 (0x20).
   * - 0x010
     - DEBLUR
     - RW
     - [11:0] c0. Reset 0x400 (1.0).
   * - 0x014
     - DEBLUR_SIDE
     - RW
     - [11:0] c1, [27:16] c2. Reset 0.
   * - 0x020
     - LINE_COUNT
     - RO
     - live lines started since enable, 32 bits, wraps. Reset 0.
   * - 0x024
     - NOREF_COUNT
     - RO
     - live lines without reference since enable, 32 bits, wraps. Reset 0.
   * - 0x100 + 8 ph
     - INTERP_A[ph]
     - RW
     - [11:0] h[ph][0], [27:16] h[ph][1]. Reset 0 and 1024 - 64 ph.
   * - 0x104 + 8 ph
     - INTERP_B[ph]
     - RW
     - [11:0] h[ph][2], [27:16] h[ph][3]. Reset 64 ph and 0.
   * - 0x800 + 16 r + 4 w
     - MAP[r][w]
     - RO
     - word ``w`` (0 to 3) of record ``r`` (0 to 127) of the previous-line map

Coefficients and limits are signed two's complement. The counters are cleared
when enable is set. Counters and STATUS bits take their new value at most three
cycles after the edge that registers the beat that causes the change.

Reading the shift map
---------------------

A read of MAP[r][0] copies the whole 128-bit record ``r`` into a holding
register and returns bits 31:0. Reads of MAP[r][1] to MAP[r][3] return words 1
to 3 of the holding register, whatever ``r`` they name, so software reads word 0
first and a record is never read torn. The line tag in bits 31:24 of word 0 tells
which line the record came from.

The map read is the previous-line map, or the frozen map while CONTROL.freeze
is set. The previous-line map changes when the writer switches maps, in cycle
2060 of a whole line, and in cycle ``b + 12`` of a line cut in its cycle ``b``.
This holds in both grades. The words of a cut line after its last window keep
the records of an earlier line, as their line tags show. Before the first line
after enable is complete, the map holds no defined data.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - read of MAP word 0 during the map switch
     - the read returns a whole record of one line or the other; the line tag
       tells which
   * - write of DEBLUR, DEBLUR_SIDE or an interpolator coefficient during a
       line
     - takes effect from the next start of line
   * - write of SEARCH
     - takes effect from the first line whose previous line reaches cycle 2036
       after the write, and from line 0 when written while the channel is
       disabled (specification, Seeds)
   * - write of SEARCH, DEBLUR, DEBLUR_SIDE or an interpolator coefficient in
       the first 33 cycles of a line
     - held until the line's start has passed cycle 32, which delays its
       reg_ack (specification, Configuration). Other writes and reads are
       performed at once
   * - write of CONTROL.enable during a line
     - acts at line boundaries (specification, Enable and disable)
   * - STATUS write-1-to-clear in the cycle a new error is flagged
     - the new error stays set
   * - core reset with an access in flight
     - the request waits, and the core starts no access until 64 clk cycles
       after its reset ends. An access whose acknowledge had already reached
       the register port returns with that access's read data. If the reset
       clears the acknowledge before the port has seen it, the core performs
       the access again after the wait, and a read returns the value at that
       second access. The read-data register has no reset.
   * - register-port reset with an access in flight
     - the request is dropped and no reg_ack is given. Address, write flag and
       write data keep their values through the reset, so the core performs
       the requested access or none. An access the core had already taken
       completes, and a write may or may not take effect.
   * - reg_req raised while the previous acknowledge is still being returned
     - the request waits until the handshake is idle, then proceeds
