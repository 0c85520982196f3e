Counters
========

The counters keep per-chip and global statistics for the host. There are
close to 450 of them, far more than 1,500 LUTs of flip-flops could hold, so
they live in one 512 x 36 EBR (the live memory) and are updated by a serial
read-modify-write engine in clk_core. The host never reads the live memory.
It asks for a snapshot, which the engine copies into a second EBR, and reads
that through the counter snapshot window. The rules below are the ones the
RTL must follow.

Counter list
------------

Entry ``32 x chip + item`` holds one counter of one chip. Items 28 to 31 of
chips 0 to 3 hold the 16 global counters, global g at entry ``32 x (g / 4) +
28 + g mod 4``. Counters are 32 bits wide and wrap, because a per-chip frame
counter passes 2^32 after 5.7 days of running and hosts work with the
difference between two snapshots. Bits 35:32 of every entry are zero.

=========  ==================================  ==========================================
Item       Counter                             Counted when a classified descriptor
=========  ==================================  ==========================================
0          Frames                              is a Frame (kind 0)
1          Truncated frames                    is Truncated (kind 1)
2          Missing frames                      is Missing (kind 2, or kind 3,
                                               which the controller also takes
                                               as Missing)
3 to 18    Frames with status bit 0 to 15 set  is a Frame with status bit item - 3 set
           (one counter per error class)
19         Resynchronizations                  has ``relocked`` set
20         Slots with a lane lock lost         has ``lock_lost`` set
21 to 27   Placeholders with reason 1 to 7     gets reason item - 20 in an emitted event
28 to 31   Globals (chips 0 to 3), reserved
           (chips 4 to 15)
=========  ==================================  ==========================================

======  =====================  =================================================
Global  Counter                Counted when
======  =====================  =================================================
0       Events emitted         an event is emitted
1       Events dropped         an event is dropped by the emit-or-drop rule
2       Datagrams sent         a data datagram has left the MAC
3       Clock switches         the sensor clock source changes
4       Spill high-water mark  (a maximum, not a count) largest number of 64-bit
                               words in use in the spill ring, 24 bits
5-15    Reserved               zero
======  =====================  =================================================

Items 0 to 20 count every classified event, emitted or dropped. Heads that
the slot selection releases without an event are not counted, and the slots
they stand for show in the next event's drop count. Entries not listed,
including items 28 to 31 of chips 4 to 15, stay zero and are kept for the
field upgrade.

Sources
-------

Every per-chip count comes from the alignment controller, in clk_core. As it
classifies each chip it writes the descriptor's kind, flags and status word
and the chip's reason into an event record of all 16 chips, and it hands the
record over with the ``event_done`` or ``event_dropped`` pulse of that event.
The record stays unchanged until the next classification, which starts at
least 30 cycles after the pulse, and the engine copies it in the cycle after
the pulse. The descriptors have already crossed from clk_sensor inside the
reorder buffers, so no per-chip count crosses a clock domain on its own.

The global counts arrive as single pulses in clk_core. Datagrams sent cross
from clk_tx through a toggle synchronizer. Clock switches cross from clk_lo
as the monitor's two-bit Gray count of select changes, and every change of
it makes a pulse, so a reversed switch counts two.
Each pulse source has a pending count that holds up to 15 pulses until the
engine takes them. The high-water mark is updated once per emitted event from the
spill buffer's free space.

Engine
------

A scanner walks the held event record one item per cycle, 20 items for each
of the 16 chips, 320 cycles, and puts the index of every counter to increment
into a 64-entry queue. Pending global pulses are put into the queue while the
scanner is idle. The engine takes one index at a time, reads the entry, and
writes it back incremented, three cycles per increment.

The worst case is an event in which every chip hits 20 items, 320 increments
or 960 cycles, plus the global ones. That fits the 1,024-cycle slot of the
short configuration and a tenth of the full one. The controller can classify
events faster than one per slot when it drops a backlog, so an event record
that arrives while the scanner is busy must wait for it and must never
overwrite the record being scanned. If an increment or a global pulse is ever
lost, because the queue is full, a record arrives while another one is
already waiting, or a pulse arrives while 15 from the same source are still
pending, the sticky overflow bit in
COUNTER_CONTROL is set. A test must see that bit stay clear.

Snapshot
--------

The host writes 1 to the snapshot bit of COUNTER_CONTROL. The engine finishes
the increment in progress, raises busy and copies all 512 entries from the
live memory to the snapshot memory, one per cycle, in address order. It then
clears busy and goes on with the queue. A snapshot request during a copy is
ignored, or starts one more copy when it lands in the last cycle of the
copy. Either way the host then reads a complete snapshot.

A counter read during an increment is resolved this way:

* A host read goes to the snapshot memory and never meets an increment.
* A snapshot never splits an increment. It can fall between two increments
  of the same event, so two counters of one event may differ by that event
  in one snapshot.
* During the copy (busy high) an entry below the copy address already holds
  the new value and the others the old one. A host must wait for busy low
  before reading.
* Increments that arrive during the copy wait in the queue and appear in the
  next snapshot.

After a reset
-------------

Every clk_core reset, power-up or soft, clears the engine, the queue and the
pending bits and then clears the live memory by a walk of 512 cycles, during
which the clearing bit of COUNTER_CONTROL is high and increments wait. The
snapshot memory is not cleared and keeps the last snapshot until the next
one.
