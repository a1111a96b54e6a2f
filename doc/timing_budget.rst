Timing budget of the external interfaces
========================================

Three interfaces leave the chip at speed: the host link in both directions,
the HyperRAM and the IMU's SPI bus. nextpnr times none of them, because it
knows neither the board nor the far device, so each one is budgeted here by
hand. A figure marked (assumed) is an engineering estimate that no document of
the project's tools gives. It must be replaced by the board's and the parts'
data before the board is released. Figures without the mark follow from the
clocks and the design.

Host link receive
-----------------

Each pair carries 400 Mb/s as double data rate on a 200 MHz forwarded clock,
so a bit lasts 2.5 ns. The host centres its clock edges in the data eye,
1.25 ns from each data edge. The receiver delays the data by a DELAYG in
ECLK_CENTERED mode, which stands in for the insertion delay of the edge clock
from pin G2 to the IDDRX2F, so the sampling point stays near the centre.

.. table:: Receive window, each side of the sampling point

   ========================================================  ======
   Item                                                      ns
   ========================================================  ======
   Half bit                                                  1.25
   Host clock to data skew at its pins (assumed)             −0.20
   Host jitter, half of 0.10 peak to peak (assumed)          −0.05
   Board skew, clock to data pair, 7 mm matched (assumed)    −0.05
   DELAYG residual over voltage and temperature (assumed)    −0.15
   IDDRX2F setup or hold at the pin, centred mode (assumed)  −0.32
   Edge clock skew across rows 47 to 53 (assumed)            −0.05
   Margin                                                    0.43
   ========================================================  ======

The margin holds with the same numbers on the setup and the hold side. If the
board cannot match the pairs to 7 mm, the margin shrinks by about 0.007 ns a
millimetre.

Host link transmit
------------------

The engine sends its data on edge clock 1 of bank 7 and its clock on edge
clock 0, which carries the same 200 MHz shifted by 90° (1.25 ns) in PLL A.
At the host the clock edges therefore sit in the centre of the bits.

.. table:: Transmit window at the host's pins, each side of the clock edge

   =======================================================  ======
   Item                                                     ns
   =======================================================  ======
   Half bit                                                 1.25
   PLL A CLKOP to CLKOS phase error (assumed)               −0.05
   Skew of bank 7 ECLK0 against ECLK1 (assumed)             −0.15
   Pin to pin output skew of ODDRX2F in one bank (assumed)  −0.10
   Output jitter, half of 0.10 peak to peak (assumed)       −0.05
   Board skew, 7 mm matched (assumed)                       −0.05
   Host receiver setup or hold (assumed)                    −0.30
   Margin                                                   0.55
   =======================================================  ======

The phase is set in the PLL and both edge clocks are on one side of one bank,
so nothing in the fabric enters this budget.

HyperRAM
--------

The HyperRAM runs at 100 MHz double data rate, one byte every 5 ns. The
engine drives data and commands from clk_hram and CK from clk_hram_q, 2.5 ns
later, so every CK edge falls in the middle of a byte. Reads are captured on
clk_hram through a DELAYF that the controller calibrates. RWDS is sampled as
data, not used as a strobe.

.. table:: Write and command window at the device, each side of a CK edge

   ================================================================  ======
   Item                                                              ns
   ================================================================  ======
   Half byte                                                         2.50
   PLL A CLKOS2 to CLKOS3 phase error (assumed)                      −0.05
   Skew of the clk_hram and clk_hram_q networks at bank 2 (assumed)  −0.30
   Output delay spread of ODDRX1F, DQ against CK (assumed)           −0.30
   Board skew, DQ and RWDS against CK (assumed)                      −0.10
   Device setup or hold, tIS/tIH and tDS/tDH (assumed)               −1.00
   Margin                                                            0.75
   ================================================================  ======

Chip select is driven from a clk_hram register at least one clock before the
first CK edge and held one clock after the last, so its setup and hold at the
device are 10 ns less the output spread, against a device tCSS and tCSH of
3 ns (assumed).

The read path goes out on CK and back on DQ, and the device's clock to output
time tCKD spans several nanoseconds over voltage and temperature (1 to 5.5 ns,
assumed), more than one byte. No fixed sampling point can cover that, so the
controller calibrates the capture at start-up: it reads a known pattern,
steps the DELAYF through its 128 taps (about 3.2 ns at 25 ps a tap, assumed),
chooses between the two clk_hram edges, and sets the tap in the middle of the
good range. It repeats the calibration often enough to follow temperature.

.. table:: Read eye at the IDDRX1F after calibration

   =========================================================  ======
   Item                                                       ns
   =========================================================  ======
   Byte                                                       5.00
   DQ to RWDS skew from the device, tDSS plus tDSH (assumed)  −1.20
   Board skew within the byte lane (assumed)                  −0.10
   IDDRX1F setup plus hold (assumed)                          −0.60
   Drift between calibrations (assumed)                       −0.30
   DELAYF tap step                                            −0.03
   Remaining eye                                              2.77
   =========================================================  ======

The tap is set in the middle of the remaining eye, so about 1.4 ns is left on
each side.

IMU SPI
-------

The SPI master runs from the 50 MHz control clock in SPI mode 3. SCLK is
50 MHz / 6 = 8.33 MHz, 60 ns low and 60 ns high, below the IMU's limit of
10 MHz (assumed). SCLK and MOSI change on the same control clock edge, MOSI
on the falling edge of SCLK, and the IMU samples on the rising edge. The
master takes MISO 20 ns after each rising edge, 80 ns after the falling edge
that released it.

.. table:: SPI paths, times from the control clock edge that lets SCLK fall

   =========================================================  ======
   Item                                                       ns
   =========================================================  ======
   SCLK rises at the IMU                                      60.0
   Output skew of SCLK against MOSI (assumed)                 −2.0
   IMU setup time (assumed)                                   −5.0
   MOSI setup margin                                          53.0
   MOSI hold margin, change 60 ns after the rise, less 2 + 5  53.0
   MISO sampled at                                            80.0
   SCLK output delay to the pin (assumed)                     −5.0
   Board delay out and back (assumed)                         −2.0
   IMU output valid after SCLK falls (assumed)                −40.0
   Input delay to the capture flop (assumed)                  −3.0
   MISO setup margin                                          30.0
   MISO hold margin, next change after 120 + 5 ns             45.0
   =========================================================  ======

Data ready and the camera strobes are asynchronous to the engine and pass a
two-flop synchronizer in the control domain. Their timestamps are exact to
one control clock plus the synchronizer, 20 to 60 ns, which is far below the
IMU's sample period.
