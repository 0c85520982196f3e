Data formats
============

Chip frame format
-----------------

Each chip sends a frame every slot on two lanes, D0 and D1. A lane word is
16 bits, sent least significant bit first. The reference reads the header
0x5555 on a logic analyser as ``1010...10`` (*Development of the Readout
Controller for the CBM Micro-Vertex Detector*, Section 5.4), and only an
LSB-first serializer puts the 1 first, so the specification fixes LSB first.

One frame on one lane, in lane words:

=========  ===================  ================================================
Word       Content              Rule
=========  ===================  ================================================
0          Header               0x5555
1          Frame counter half   D0 carries counter[15:0], D1 counter[31:16]
2          Length L             Data words on this lane, 0 to 570, same on both
3 .. L+2   Data                 Row and state words, interleaved across lanes
L+3        Trailer              0x8001
=========  ===================  ================================================

A slot is 115.2 µs, 9,216 clk_sensor cycles or 576 lane words. The frame
occupies at most 574 words, so at least two words of gap follow every full
frame. Headers of one chip repeat every 576 words exactly.

The data words form one sequence ``d[0] .. d[N-1]`` that alternates between
the lanes: ``d[2k]`` is D0 word 3+k and ``d[2k+1]`` is D1 word 3+k. N is 2L,
or 2L-1 when the last D1 word is the filler.

Row word (specification's choice of bit positions):

========  ===========  =========================================
Bits      Field        Range
========  ===========  =========================================
15        Overflow     Set only with 9 states
14:4      Row          0 to 575
3:0       States       1 to 9, count of state words that follow
========  ===========  =========================================

State word (specification's choice):

========  ===========  =========================================
Bits      Field        Range
========  ===========  =========================================
15:13     Reserved     0
12:2      Column       0 to 1151, first pixel of the run
1:0       Pixels       Run length minus one (1 to 4 pixels)
========  ===========  =========================================

Filler word (specification's choice): 0x0000. It reads as a row word with
zero states, which is illegal anywhere else, so the filler can only be the
last D1 data word, which is where it must be when N is odd.

Gap content (specification's choice): the reference does not say what a lane
carries between the trailer and the next header. The receiver must work with
any of these, and the model generates each of them:

=============  ====================================================
Gap            Lane content
=============  ====================================================
``zero``       constant 0
``one``        constant 1
``toggle``     0x5555 words, in phase with the header
``toggle_b``   0xAAAA words (the same toggle, one bit later)
=============  ====================================================

Data checker status word
------------------------

The decoder makes one 32-bit status word per frame with exactly the bit
layout of the reference's data checker table (Appendix E.1). A good frame
gives 0xC0000000. The reference names each case but does not define it at the
word level, so the specification defines each one below. ``L0`` and ``L1``
are the lengths on D0 and D1.

====  =====================================================================
Bit   Set when
====  =====================================================================
0     Timeout. The frame has not ended on both lanes when its deadline
      passes, which is when the later of the chip's two lane windows of the
      next slot opens. The descriptor is Truncated.
1     Header not where expected. A header was accepted on one lane and the
      other lane had no header within the lane skew limit (8 words).
2     Frame counter not ascending. The counter differs from the previous
      Frame descriptor's counter plus one, where that descriptor belongs to
      the previous slot. Not checked on the first frame after lock.
3     ``L0 != L1``.
4     ``L0 > 570`` or ``L1 > 570`` (the limit scales with the slot, see the
      short-frame configuration). The data of such a frame are not parsed.
5     The data sequence ends while the current row still expects states.
6     A trailer word 0x8001 appears on a lane before its L data words are
      complete. That lane's frame ends there.
7     After L data words the next word on a lane is not the trailer.
8     A row word has a state count of 0 or above 9.
9     A row address above 575.
10    Overflow is set with fewer than 9 states.
11    A column address above 1151.
12    A row address lower than the previous row of the same frame.
13    A column address lower than the previous column in the same row.
14    N is odd and the last D1 data word is not the filler 0x0000.
15    A state word has nonzero reserved bits (15:13). The reference names
      only channel 2; the check is applied on both lanes.
30    The trailer was found at word L+3 on both lanes.
31    The frame ended on both lanes before its deadline (trailer found, bit
      6 or bit 7), so the frame was extracted.
====  =====================================================================

Data words are checked in sequence order. After a row word with a state count
of 0 or above 9, the next word is taken as a row word. Every error bit is
sticky for the frame. Only bits 0 to 15, 30 and 31 are ever set.

Descriptor
----------

The decoder commits exactly one descriptor per chip per slot into its reorder
buffer. A descriptor is 128 bits, held as four 32-bit entries of the
descriptor memory, entry 0 holding bits 31:0. The memory's entries are 36
bits wide, and their bits 35:32 hold the spare field.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
1:0        kind          0 Frame, 1 Truncated, 2 Missing
2          relocked      A lane of this chip acquired or moved its lock
                         since the previous descriptor, so the counter
                         offset must be learned again
3          lock_lost     A lane of this chip was unlocked when the slot's
                         header window closed
4          clock_switch  The sensor clock source changed during the slot,
                         or a word of the frame came in the window after a
                         switch event (receive and alignment rules,
                         descriptor flags)
5          local_clock   The sensor clock came from the local oscillator
7:6        reserved      0
18:8       words         Data words N stored for this frame, 0 to 1,140
29:19      start_line    First line of the frame in the data ring
31:30      reserved      0
63:32      slot          Slot number from the frame timer
95:64      counter       Frame counter, D1 half in 31:16, D0 half in 15:0
127:96     status        Data checker status word
spare      removed       Pixels removed by the mask, 0 to 4,104, in bits
                         35:32 of the four entries (bits 12:0 used)
=========  ============  ===================================================

A Frame descriptor stores its data words in ``ceil(N/4)`` consecutive lines
of the data ring (wrapping at 1,536), four words a line, ``d[4j]`` in bits
15:0 of line j. Unused words of the last line are zero. Truncated and Missing
descriptors store no lines (words = 0), and their counter and status are
whatever was received (zero for Missing).

Event format
------------

Every event is a whole number of 64-bit words. Words are sent least
significant byte first, and all multi-byte fields of the event and fragment
headers are little-endian.

Event header, two words:

======  =======  ===========================================================
Word    Bits     Field
======  =======  ===========================================================
0       63:48    Marker 0xEB01 (event header, format version 1)
0       47:40    Number of chips, 16
0       39:32    Flags: bit 0 local clock during the slot (any chip), bit 1
                 clock switch (any chip's descriptor)
0       31:0     Event length in 64-bit words, headers included
1       63:32    Drop count: slots skipped since the previous emitted
                 event, saturating at 0xFFFFFFFF
1       31:0     Event number, the slot number
======  =======  ===========================================================

Then 16 blocks, chip 0 first. Each block starts with a two-word block header:

======  =======  ===========================================================
Word    Bits     Field
======  =======  ===========================================================
0       63:56    Marker 0xB1
0       55:52    Chip number, 0 to 15
0       51:48    Reason: 0 data, 1 missing, 2 truncated, 3 format error,
                 4 counter mismatch, 5 resynchronizing, 6 disabled,
                 7 clock switch
0       47:44    Descriptor flags 5:2 (local_clock, clock_switch,
                 lock_lost, relocked)
0       43:32    Data lines that follow, 0 to 285
0       31:16    Pixels removed by the noisy-pixel mask, 0 for a
                 placeholder and whenever nothing is masked
0       15:0     Data words N, 0 to 1,140
1       63:32    Data checker status word
1       31:0     Frame counter
======  =======  ===========================================================

A data block (reason 0) is followed by its ``ceil(N/4)`` data lines exactly
as stored. A placeholder (reason 1 to 7) has no data lines and N = 0, but
keeps the counter and status of whatever was received. The full event is
``2 + 16 x 2 + sum of data lines`` words, at most 4,594 words (36,752 bytes).

UDP datagrams
-------------

Events leave as UDP datagrams from the device's data port to the host's data
port. The IPv4 header has no options, TTL 64, DF set, identification equal to
the low 16 bits of the datagram sequence number, and a correct header
checksum. The UDP checksum is zero. Each datagram carries a 16-byte fragment
header and then a piece of one event:

=======  ======  ===========================================================
Bytes    Width   Field
=======  ======  ===========================================================
0        8       Version, 1
1        8       Flags: bit 0 first fragment, bit 1 last fragment
2        16      Payload bytes after this header, a multiple of 8
4        32      Datagram sequence number, +1 per data datagram
8        32      Event number
12       32      Byte offset of this payload within the event
=======  ======  ===========================================================

An event is cut into payloads of 1,456 bytes (182 words), the last one
shorter, so the UDP payload is at most 1,472 bytes and the Ethernet frame
1,518 bytes with FCS. Data datagrams go out in event order, and never
interleave two events.

Register protocol
-----------------

The host sends requests to the device's control port and gets one reply per
executed or rejected request, from the control port to the request's source
address and port. A request holds up to 64 operations.

Request and reply header, 12 bytes:

=======  ======  ===========================================================
Bytes    Width   Field
=======  ======  ===========================================================
0        16      Magic 0x5243
2        8       Version 1
3        8       Request: flags, bit 0 OPEN. Reply: result code
4        32      Session number
8        32      Sequence number
=======  ======  ===========================================================

Then the operations, 8 bytes each, until the end of the datagram:

=======  ======  ===========================================================
Bytes    Width   Field
=======  ======  ===========================================================
0        16      Register address
2        8       Opcode: 0 read, 1 write
3        8       Request: 0. Reply: status, 0 OK, 1 no such register,
                 2 unit in reset, 3 read-only
4        32      Request: write data. Reply: read data, or the value now in
                 the register after a write
=======  ======  ===========================================================

All fields are little-endian. Result codes: 0 executed, 1 replayed (the
stored reply of the last executed request, sent again), 2 rejected as stale
session, 3 rejected as out of sequence, 4 malformed. A rejected reply repeats
the request's session and sequence (zero for a malformed request shorter than
12 bytes) and carries, in place of operations, one 8-byte record: the open
session (bytes 12 to 15) and the last executed sequence number (bytes 16 to
19). A host can then pick a newer session, and a late rejection of an old
copy is never taken for the answer to a newer request. Only the last reply is
stored, so a host keeps one request outstanding.

Session rules. One session owns the port at a time.

The rules are applied in this order.

* A request equal to the last executed one in source IP, source port,
  session and sequence gets the stored reply again (result 1) and is not
  executed again.
* A request with OPEN set, from any source, opens a session if no session is
  open, or if its session number is newer than the open one in 32-bit serial
  arithmetic (``0 < new - open < 2^31``). Its sequence number becomes the
  last executed one and its operations are executed.
* Any other request is executed only if its session is the open one and its
  sequence number is the last executed one plus one.
* Everything else is rejected (result 2 for another session, 3 otherwise)
  and not executed. While no session is open, every request without OPEN is
  rejected with result 2.
* The open session, last sequence and stored reply are cleared only by the
  power-up reset. A request that writes a soft-reset bit is answered before
  the reset takes effect.
