# Rates at full frame size

`make rates` builds the full-size testbench (9,216-cycle slots, 570 words per
lane, 64 MiB spill ring) and runs two cases through the model, the harness
and the checker, then measures the rates with tools/rates.py. The figures
below come from the RTL of commit a30c698 and were the same, to the
figure, when the target was run again on the release RTL (commit 5472faf).

The rate into the spill buffer is not read from inside the design. The cases
read SPILL_USED (words in the ring) every 200 us (full_rates) or 100 us
(full_peak) through the register port, and at each reply the bytes written
so far are the ring's level plus the event bytes that have already left in
data datagrams. The write rate is the slope of a least-squares line through
those points. The uplink rate counts the event bytes of the data datagrams
sent between the first and the last SPILL_USED reply, while the ring holds
data. Both cases must also pass the checker, so every event arrived whole and
bit for bit and no slot was dropped.

| Case | Offered | Slots | Simulated | Into the spill buffer | Out to the host | Ring filling | Checker |
|---|---|---|---|---|---|---|---|
| full_rates | every chip at occupancy 0.52 | 40 | 11.6 ms | 166.2 MB/s | 116.3 MB/s | 49.9 MB/s | 1,980 passed, 0 dropped |
| full_peak | every frame of every chip at full length (1,140 data words) | 16 | 7.3 ms | 313.7 MB/s | 116.3 MB/s | 197.4 MB/s | 1,455 passed, 0 dropped |

The requirement is 160 MB/s of aligned payload into the spill buffer and
100 MB/s out, sustained with the ring filling at the difference, and the
merge carrying all sixteen chips with full lanes (320 MB/s). full_rates
writes 166.2 MB/s while 116.3 MB/s leave, and the ring grows at 49.9 MB/s,
the difference, from 5,126 to 31,121 words over 4.2 ms. The uplink runs back
to back at 1,518-byte frames, 12.34 us apart, the line rate of Gigabit
Ethernet for this frame size. In full_peak every frame is full, which offers
16 x 1,140 x 2 bytes per 115.2 us, 316.7 MB/s of frame data plus block
headers. The merge and the spill buffer took all of it: no event was dropped,
every event matched the model, and the measured write rate of 313.7 MB/s is
within the fit's scatter of the offered rate.

`make rates` fails when full_rates writes less than 160 MB/s or sends less
than 100 MB/s, when full_peak writes less than 300 MB/s, or when the ring
does not grow in either case. The first version of the script measured the
uplink from the first to the last datagram of the whole run, which includes
the slots after the chips stop, when only placeholder events leave, and gave
71.7 MB/s for a saturated link. It was seen to fail that way and was changed
to the span of the SPILL_USED replies.

## Not checked

The rates are simulated with the testbench's SDRAM and PHY models, not on a
board. The cases last 40 and 16 slots, so the 64 MiB ring fills to 0.4% and
1.4%; the time to fill it (about a second at 60 MB/s) was not simulated, and
the drops at a full ring are shown only in the short configuration
(spill_full, runs/tb.md).

## Release 1.1

`make rates` on the RTL of commit 1a2a061, with the mask lists empty and the
histograms stopped as at reset. Both cases passed and both rates hold:

| Case | Into the spill buffer | Out to the host | Ring filling |
|---|---|---|---|
| full_rates (bound 160 in, 100 out) | 165.5 MB/s | 114.8 MB/s | 50.8 MB/s |
| full_peak (bound 300 in, 100 out) | 317.7 MB/s | 114.9 MB/s | 202.8 MB/s |

The rate out is about 1.5 MB/s below that of release 1.0 (116.3 MB/s),
because a data datagram now waits for the link check after its last byte
(runs/link-down.md). The same figures came from commit aae5b62, before the
area changes and the reply FIFO fix.

## RTL of commit 83d405d

`make rates` after the later frame deadline, the clock switch reversal fix
and the histogram clear's wait. Both cases passed with the same figures as
on commit 1a2a061: full_rates 165.5 MB/s in, 114.8 MB/s out, the ring
filling at 50.8 MB/s, and full_peak 317.7 MB/s in, 114.9 MB/s out.

## RTL of commit cbc71b1

`make rates` after the decoders' clock switch tag: both cases passed with
the same figures, full_rates 165.5 MB/s in, 114.8 MB/s out, the ring
filling at 50.8 MB/s, and full_peak 317.7 MB/s in, 114.9 MB/s out.
