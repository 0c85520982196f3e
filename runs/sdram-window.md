# SDRAM read window

The read data used to be captured in fabric flops on clk_sdram_read. The
routed runs of the whole device (runs/pnr-second.md) put 0.75 to 2.17 ns
between the DQ pins and those flops, a spread of 1.4 ns against the 0.5 ns of
the read budget, and the spread moves with every placement. Reading the PLL
settings for this change also showed that PLL_L's CLKOS2 was set to CPHASE 8,
FPHASE 0, which is 180 degrees, while the clock chapter and the testbench
used 67.5 degrees. At 180 degrees the capture edge falls at 18.75 ns, past
the end of the budget's window (18.65 ns).

We now capture the read data in the DQ pins' I/O cells on clk_sdram, the
clock of the output and tristate registers in the same cells, and forward
the SDRAM clock from a PLL_L output 150 degrees (3.125 ns) after clk_sdram.
clk_sdram_read is gone, and with it the clk_sdram_read to clk_sdram crossing.
The budget is in the pin plan chapter: read margins 1.27 and 1.33 ns, write
margins 1.03 and 2.98 ns, all with assumed device and board figures.

## Window at both ends

The spill unit bench (Icarus, tests/unit/spill, test `wrap`) models the board
delays of the budget with the SDRAM model's tAC and tOH, and was run with the
SDRAM clock shift as a parameter:

| SDRAM clock shift | 500 ps | 900 ps | 1,100 ps | 3,125 ps | 5,000 ps | 5,300 ps | 5,600 ps | 6,000 ps |
|---|---|---|---|---|---|---|---|---|
| wrap | fail | pass | pass | pass | pass | pass | fail | fail |

The failing runs read unknown data (`event x word 3665: xxxxxxxxxxxxxxxx`).
The budget's window without the X variation is 0.8 to 5.4 ns of shift.

The top-level testbench (short build, case basic) was run with
`--sdram-clock-phase`:

| Phase, degrees | 35 | 42 | 150 | 255 | 262 |
|---|---|---|---|---|---|
| Harness | error | pass | pass | pass | error |
| Checker | 67 passed, 3 failed | 168 passed | 168 passed | 168 passed | 67 passed, 3 failed |

Outside the window the events read back from the SDRAM are corrupt and the
harness reports `uplink: no event left the device, 20 expected`; inside it
every event matches the model. The budget's window without the X variation
is 38.4 to 259.2 degrees. The harness self-test plants a phase of 300
degrees (`read_phase`) and sees the SDRAM read check fail.

The unit bench's planted phase fault moved to a shift of 6,250 ps and is
caught (`mutant_phase caught (unknown value on rd_valid or rd_data)`).

## Not checked

Neither simulation models the I/O cell's setup and hold or any variation of
the board delays; those are the budget's assumed figures. The routed
pin-to-register delays of the I/O cells are not in this record.
