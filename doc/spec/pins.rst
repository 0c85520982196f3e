Pins and banks
==============

The LFE5U-85F in the CABGA381 package bonds 205 user pins in seven banks. We
use 168 of them. The counts below come from the Trellis device database for
this package. The pin-level assignment lives in the constraints file and
follows this plan bank by bank.

Bank plan
---------

======  ============  =====  ====  ==========  ==========================================  ====
Bank    Side          VCCIO  Pins  Full pairs  Use                                         Used
======  ============  =====  ====  ==========  ==========================================  ====
0, 1    Top           3.3 V  60    29          SDRAM (57), 25 MHz oscillator on the PLL    58
                                               input pin ULC_GPLL1T_IN of bank 0
7       Left, upper   3.3 V  32    16          RGMII, MDC, MDIO, PHY reset (15), JTAG      31
                                               chains 0 to 3 (16)
6       Left, lower   2.5 V  33    16          Lanes 0 to 15 (chips 0 to 7), 16 pairs      32
2       Right, upper  2.5 V  34    17          Lanes 16 to 31 (chips 8 to 15), 16 pairs    32
3       Right, lower  2.5 V  33    16          Sensor clock x2, start x2 on A/B pairs,     10
                                               master clock on the LRC_GPLL0 pair
8       Bottom        3.3 V  13    6           Configuration, reset button, 4 LEDs         5
======  ============  =====  ====  ==========  ==========================================  ====

Bank 0 has 27 pins and bank 1 has 33. Full pairs are pairs with both pins
bonded. rgmii_rxc goes on a PCLK input of bank 7 (PCLKT7_0 or PCLKT7_1) so
that it reaches the primary clock network directly. The master clock pair is
the LRC_GPLL0 input (U16 and T17), which feeds PLL_M without fabric routing.
The reset button and LEDs use dual-purpose pins of bank 8 that the SPI flash
does not need after configuration (D4 to D7 and CS1N).

Deviation from the board constraint
-----------------------------------

The board constraint puts SDRAM, RGMII and JTAG at 3.3 V on the top and
bottom. They need 89 pins:

=====================================  ====
Interface                              Pins
=====================================  ====
SDRAM (DQ 32, A 13, BA 2, DQM 4,       57
clock, CKE, CS, RAS, CAS, WE)
Oscillator                             1
RGMII (12), MDC, MDIO, PHY reset       15
JTAG, four chains of TCK, TMS, TDI,    16
TDO
Total                                  89
=====================================  ====

The top banks 0 and 1 hold 60 pins. Bank 8 holds 13, every one of them a
configuration pin, and up to five of them (quad SPI) stay with the flash, so
as few as 8 are free. That is 68 pins against 89. SDRAM and the oscillator take 58 of the
60 top pins, and RGMII with JTAG (31 pins) moves to bank 7 at 3.3 V, where
they take 31 of its 32 pins.

This is possible because the LVDS side of the constraint has room. The 37
pairs (32 lanes, two sensor clocks, two starts, the master clock) need 37 of
the 65 full pairs on the left and right, and banks 2, 3 and 6 alone have 49.
Bank 7 therefore runs at 3.3 V, and the left lanes all sit in bank 6, which
has exactly the 16 full pairs they need. Both sensor clock pairs are in one
bank to keep their skew small.

I/O standards
-------------

==========================  ==========  ==========================================
Ports                       Standard    Settings
==========================  ==========  ==========================================
lane[31:0], master_clk      LVDS25      Input, 100-ohm on-chip termination
                                        (DIFFRESISTOR=100), banks 2, 3, 6
sensor_clk, sensor_start    LVDS25      Output, true LVDS on A/B pairs of
                                        bank 3
sdram_*                     LVCMOS33    8 mA, fast slew, DQ bidirectional
rgmii_tx*, rgmii_rx*        LVCMOS33    8 mA, fast slew on outputs
phy_mdc, phy_mdio,          LVCMOS33    8 mA, slow slew, pull-up on MDIO
phy_rst_n
jtag_tck, tms, tdi, tdo     LVCMOS33    8 mA, slow slew, pull-up on TDO
clk_lo                      LVCMOS33    Input
reset_btn_n, led[3:0]       LVCMOS33    Pull-up on the button, 8 mA on LEDs
==========================  ==========  ==========================================

Differential ports are declared by their true pin only. In the constraints
file LVDS25 is written ``IO_TYPE=LVDS``, the 2.5 V LVDS type.

Interface timing budgets
------------------------

No external path is checked by the tools, because nextpnr has no input or
output delay constraints. Each interface is budgeted here instead. Figures
marked *assumed* are not from a data sheet of the fitted part or of the
device, and must be replaced when those are known. The delays inside the
FPGA come from the routed design once it exists.

SDRAM, 133.33 MHz
~~~~~~~~~~~~~~~~~

All SDRAM outputs leave from I/O registers on clk_sdram (``syn_useioff`` on
the controller's pin registers; DQ through a ``BB`` buffer whose I and T
inputs come straight from a register each), and read data are captured in
the same I/O cells on clk_sdram. ``sdram_clk`` is an ODDRX1F on clk_sdram_out
with D0 high and D1 low, so its rising edge reaches the pin 150 degrees
(3.125 ns) after the outputs change. Every register of the interface sits in
an I/O cell, so its timing at the pins does not depend on the placement.

=============================================  ========  ========
Write and command path                         Value     Source
=============================================  ========  ========
Output change to SDRAM clock edge              3.125 ns  Derived
Output skew between SDRAM pins                 0.5 ns    Assumed
Board mismatch, clock against signals          0.1 ns    Assumed
SDRAM input setup tIS                          1.5 ns    Assumed
SDRAM input hold tIH                           0.8 ns    Assumed
Setup margin (3.125 - 0.5 - 0.1 - 1.5)         1.03 ns
Hold margin (7.5 - 3.125 - 0.5 - 0.1 - 0.8)    2.98 ns
=============================================  ========  ========

Let E be a clk_sdram edge at the I/O registers. The SDRAM clock edge made
from E reaches the SDRAM at E + 3.125 ns plus the clock output delay and the
flight time. The data of that edge are valid at the capture registers from
E + 3.125 + X + tAC until one period later plus tOH, where X is the clock
output delay, two flight times and the data input delay into the I/O cell.

=============================================  ========  ========
Read path                                      Value     Source
=============================================  ========  ========
SDRAM tAC at CL 3                              5.4 ns    Assumed
SDRAM tOH                                      2.5 ns    Assumed
Clock output delay                             2.5 ns    Assumed
Flight time, each way                          0.7 ns    Assumed
Data input delay, pin to I/O register          0.3 ns    Assumed
X, with its variation                          4.2 ns    Assumed
                                               +-0.5 ns
Window at the registers                        12.73 to  Derived
                                               17.33 ns
Window after X variation                       13.23 to  Derived
                                               16.83 ns
Capture edge, E + 2 periods                    15.0 ns   Derived
Input register setup and hold                  0.5 ns    Assumed
                                               each
Setup margin (15.0 - 13.23 - 0.5)              1.27 ns
Hold margin (16.83 - 15.0 - 0.5)               1.33 ns
=============================================  ========  ========

With CAS latency 3, data for a READ launched on edge E arrive in the
controller's read register six cycles after E. The SDRAM clock phase was
chosen to centre the read window on the capture edge: a phase p puts the
window's centre at 15.03 + (p - 3.125 ns), and it can be moved in steps of 7.5
degrees (CLKOS2_FPHASE) if the fitted part's figures shift it. The write
margins move the other way, by the same amount. With the X variation and the
register setup and hold left out, the window holds the capture edge for
phases from 38.4 to 259.2 degrees. The testbench, which models the read path
with these figures, passes at 42 and 255 degrees and fails at 35 and 262
degrees (runs/sdram-window.md).

Because the DQ pins' input registers are in I/O cells, the spread between
pins is the I/O cells' own and does not depend on where the controller is
placed.

RGMII, 125 MHz
~~~~~~~~~~~~~~

Transmit data and TX_CTL leave through ODDRX1F on clk_tx, and TXC through an
ODDRX1F on clk_tx90 with D0 high and D1 low. TXC therefore trails the data by
2.0 ns at the pins, and the PHY's own transmit delay must be off (assumed PHY
setting).

=============================================  ========  ========
Transmit                                       Value     Source
=============================================  ========  ========
Data change to TXC edge                        2.0 ns    Derived
TXC edge to next data change                   2.0 ns    Derived
Output skew, data against TXC                  0.4 ns    Assumed
Board mismatch                                 0.1 ns    Assumed
PHY setup and hold, RGMII 2.0                  1.0 ns
                                               each
Setup margin (2.0 - 0.4 - 0.1 - 1.0)           0.5 ns
Hold margin (2.0 - 0.4 - 0.1 - 1.0)            0.5 ns
=============================================  ========  ========

On receive the PHY delays RXC internally (assumed PHY setting), so data are
valid around each RXC edge at the pins. RXC reaches the IDDRX1F registers
later than the data, by the primary clock insertion, so each data input
passes through a DELAYG element whose fixed value matches that insertion in
the routed design.

=============================================  ========  ========
Receive                                        Value     Source
=============================================  ========  ========
Data valid before and after RXC at the pins    1.2 ns    Assumed
Residual mismatch after DELAYG                 0.4 ns    Assumed
IDDRX1F setup and hold                         0.3 ns    Assumed
                                               each
Margin each side (1.2 - 0.4 - 0.3)             0.5 ns
=============================================  ========  ========

MDIO runs at 2.5 MHz at most and is sampled on the MDC rising edge after the
one that made the PHY drive it, which leaves 400 ns against the PHY's 300 ns
output delay.

LVDS lanes, 80 Mb/s sampled four times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bit lasts 12.5 ns and the IDDRX1F at 160 MHz takes a sample every 3.125 ns.
Wherever the transitions fall, one of the four positions lies at least
(12.5 - 3.125) / 2 = 4.69 ns from the nearest nominal transition, and the
phase picker keeps that one. The lane's phase is unknown and may drift, and
the picker follows it one position at a time.

=============================================  ========  ========
Eye budget, each side of the chosen sample     Value     Source
=============================================  ========  ========
Distance to the nearest nominal transition     4.69 ns   Derived
Chip output jitter and duty-cycle distortion   1.0 ns    Assumed
Cable intersymbol interference                 0.5 ns    Assumed
Sampling clock jitter                          0.15 ns   Assumed
Half the IDDRX1F aperture                      0.25 ns   Assumed
Margin                                         2.79 ns
=============================================  ========  ========

The two lanes of a chip may arrive up to 8 words apart, which is the
specification's deskew limit, and lanes of different chips are independent.

Sensor clock and start
~~~~~~~~~~~~~~~~~~~~~~

Both leave bank 3 through ODDRX1F on clk_sensor. The clock has D0 low and D1
high, and the start has both inputs equal, so the start changes at the pins
half a period before the rising clock edge at which the chips sample it.

=============================================  ========  ========
Start at the chip                              Value     Source
=============================================  ========  ========
Start change to clock edge, each side          6.25 ns   Derived
Pin skew within bank 3                         0.3 ns    Assumed
Board mismatch between the pairs of a side     0.2 ns    Assumed
Chip setup and hold on start                   2.0 ns    Assumed
                                               each
Margin each side (6.25 - 0.3 - 0.2 - 2.0)      3.75 ns
=============================================  ========  ========

The two sensor clock pairs differ by the bank 3 pin skew plus their board
mismatch. That shifts the phase of one side's lanes against the other's,
which the per-lane phase picker absorbs.

JTAG, TCK at most 10 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The reference gives 10 MHz as the highest TCK of the chip (*Development of
the Readout Controller for the CBM Micro-Vertex Detector*, Section 3.2.1).
TCK is made in clk_core with a half period of at least four cycles. TMS and
TDI change with the falling edge of TCK, so the chips sample them half a
period later. TDO changes on the falling edge at the last chip of a chain. We
sample it on the clk_core edge at which TCK falls for the next bit, a full
TCK period after it started to change, which suits the long flat cables of a
beam test (the reference's four-ladder chain used about 2 m).

=============================================  ========  ========
TDO round trip at 10 MHz                       Value     Source
=============================================  ========  ========
Time from TCK fall to TDO sample               100 ns    Derived
TCK output delay                               5 ns      Assumed
Cable to the last chip, 2 m                    10 ns     Assumed
Chip TCK-to-TDO delay                          20 ns     Assumed
Cable back, 2 m                                10 ns     Assumed
Input delay and synchronizer setup             3 ns      Assumed
Setup margin                                   52 ns
Hold, fastest round trip against register      3 ns
hold                                           or more
=============================================  ========  ========

TMS and TDI have 50 ns of setup and hold at the chips at 10 MHz, less the
cable skew between the lines of a chain.

Clock inputs
~~~~~~~~~~~~

The oscillator is assumed to be within 50 ppm and the master clock within
100 ppm of 80 MHz. The master clock qualification allows 0.35 % (two edges
of the divided master in one slot), so the tolerance is set by gross faults
only.
