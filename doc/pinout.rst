Pin and bank plan
=================

The engine sits in an LFE5U-85F in the CABGA381 package. The board fixes the
sides: the host connector reaches the left edge, the HyperRAM is alone on the
right and the sensors and oscillator are on top. We therefore run banks 6 and
7 at 2.5 V for the link, banks 2 and 3 at 1.8 V for the HyperRAM and banks 0
and 1 at 3.3 V for everything else. Bank 8 holds the configuration pins and
carries no user signal.

Every pin number, bank, pair position and special function below comes from
the Trellis device database for the LFE5U-85F in CABGA381. The script
``flow/pinplan.py`` holds the plan, checks it against that database and writes
the LOCATE block of ``constraints/msckf_top.lpf``. Run it without options to
check the plan, with ``--lpf constraints/msckf_top.lpf`` to check that the
constraint file carries the current block, and with ``--emit`` to print a new
block.

Bank supplies
-------------

====  ======  =====  ============================================
Bank  Side    VCCIO  Signals
====  ======  =====  ============================================
0     top     3.3 V  oscillator, board reset
1     top     3.3 V  IMU SPI, data ready, camera strobes
2     right   1.8 V  HyperRAM
3     right   1.8 V  unused, kept at 1.8 V with bank 2
6     left    2.5 V  link receive
7     left    2.5 V  link transmit
8     bottom  3.3 V  configuration only
====  ======  =====  ============================================

Pins
----

A differential port is named by its true pin, and the complement pin of the
pair carries no port of its own. Site is the Trellis PIO location (row and
column of the I/O tile, then the PIO letter).

.. table:: Pins of msckf_top

   ===============  ====  ==========  ====  =========  ===========  ========  =============
   Port             Pin   Complement  Bank  Site       Function     DQS       Standard
   ===============  ====  ==========  ====  =========  ===========  ========  =============
   osc_clk          A6                0     R0C4 A     ULC_GPLL1T   .         LVCMOS33
   reset_n          D6                0     R0C6 B     .            .         LVCMOS33
   imu_sclk         A12               1     R0C76 A    .            .         LVCMOS33
   imu_cs_n         A13               1     R0C76 B    .            .         LVCMOS33
   imu_mosi         B13               1     R0C78 A    .            .         LVCMOS33
   imu_miso         C13               1     R0C78 B    .            .         LVCMOS33
   imu_drdy         D13               1     R0C80 A    .            .         LVCMOS33
   cam_strobe[0]    A14               1     R0C83 A    .            .         LVCMOS33
   cam_strobe[1]    C14               1     R0C83 B    .            .         LVCMOS33
   cam_strobe[2]    D14               1     R0C85 A    .            .         LVCMOS33
   cam_strobe[3]    E14               1     R0C85 B    .            .         LVCMOS33
   link_rx_clk      G2    F1          6     R47C0 A    PCLKT6_1     LDQ53     LVDS25
   link_rx_data[0]  K2    J1          6     R53C0 A    .            LDQS53    LVDS25
   link_rx_data[1]  H1    K1          6     R53C0 C    .            LDQ53     LVDS25
   link_tx_data[0]  C4    B4          7     R14C0 A    .            LDQ17     LVDS25
   link_tx_clk      E4    D5          7     R17C0 A    .            LDQS17    LVDS25
   link_tx_data[1]  F4    E3          7     R20C0 A    .            LDQ17     LVDS25
   hram_ck          J19   K19         2     R44C126 A  PCLKT2_1     RDQ41     LVCMOS18D
   hram_cs_n        J18               2     R41C126 C  GR_PCLK2_0   RDQ41     LVCMOS18
   hram_reset_n     K18               2     R41C126 D  .            RDQ41     LVCMOS18
   hram_rwds        G19               2     R41C126 A  GR_PCLK2_1   RDQS41    LVCMOS18
   hram_dq[0]       C20               2     R35C126 A  .            RDQ41     LVCMOS18
   hram_dq[1]       D19               2     R35C126 B  .            RDQ41     LVCMOS18
   hram_dq[2]       E19               2     R35C126 D  .            RDQ41     LVCMOS18
   hram_dq[3]       E20               2     R38C126 A  .            RDQ41     LVCMOS18
   hram_dq[4]       F19               2     R38C126 B  .            RDQ41     LVCMOS18
   hram_dq[5]       F20               2     R38C126 C  .            RDQ41     LVCMOS18
   hram_dq[6]       G20               2     R38C126 D  .            RDQ41     LVCMOS18
   hram_dq[7]       H20               2     R41C126 B  .            RDQSN41   LVCMOS18
   ===============  ====  ==========  ====  =========  ===========  ========  =============

In the constraint file LVDS25 is written ``IO_TYPE=LVDS``, the name that
nextpnr and Trellis use for the 2.5 V LVDS buffer.

Why these pins
--------------

Link receive. The host's forwarded clock must reach the bank's edge clock
through dedicated routing, so it lands on G2, the true pin of the primary
clock input PCLKT6_1. Both data pairs use PIO row 53 in the same DQS group
(LDQ53), next to the clock, so the three inputs see the same edge clock with
little skew. The receivers use the on-chip 100 Ω differential termination
(``DIFFRESISTOR=100``), which the left and right banks provide. The VREF pin
of bank 6 (K5) is left free.

Link transmit. A true LVDS driver exists only on the A pin of a pair. The
Trellis bit database gives the setting ``OUTPUT_LVDS`` for PIOA of the left
and right I/O tiles and never for PIOC, and the pin plan script checks every
transmit pin against that. The three transmit pairs are the A pins of rows 14,
17 and 20, one DQS group (LDQ17), with the forwarded clock in the middle. The
PLL reference pins A4/A5 of the same group stay free.

HyperRAM. All thirteen signals are in bank 2, in one DQS group (RDQ41), so DQ
and RWDS share the group's local routing. RWDS takes the group's DQS pin G19.
CK uses the pair J19/K19 as a pseudo-differential LVCMOS18D output, which
needs the A pin of the pair and a bank at 1.8 V. The VREF pin D20 is left
free. Bank 3 carries nothing but is held at 1.8 V so that the right side has
one supply. Trellis only programs drive strength on 3.3 V pins, so the 1.8 V
outputs use the default drive with ``SLEWRATE=FAST`` on CK, DQ, RWDS and CS#.

Top. The 25 MHz oscillator enters on A6, the reference input of the upper
left PLL (ULC_GPLL1T_IN), so PLL A takes it on dedicated routing. The reset
pin has a pull-up. The IMU and the strobes sit together in bank 1, the
strobes and data ready with pull-downs so that an absent camera reads as idle.

PLL and edge clock placement
----------------------------

The placement below is what nextpnr chose in the first place and route of
the top level, as its log reports it.

.. table:: Clock resources

   ============  =================  ======================================
   Resource      Placed at          Driven by
   ============  =================  ======================================
   PLL A         EHXPLL_UL (X1Y4)   A6 on dedicated routing
   PLL B         EHXPLL_LL (X2Y94)  A6 through the primary clock network
   bank 7 ECLK0  ECLKSYNC0_BK7      PLL A CLKOS, 200 MHz at 90°, TX clock
   bank 7 ECLK1  ECLKSYNC1_BK7      PLL A CLKOP, 200 MHz, TX data
   bank 6 ECLK0  ECLKSYNC0_BK6      G2, host clock, RX data
   CLKDIV_L1     left divider 1     bank 7 ECLK1, gives clk_tx
   CLKDIV_L0     left divider 0     bank 6 ECLK0, gives clk_rx
   ============  =================  ======================================

On the left side CLKDIV_L0 takes only edge clock 0 of bank 6 or 7 and
CLKDIV_L1 only edge clock 1, so the two dividers must sit on different edge
clock indices. nextpnr gives each bank its edge clocks in order of first use,
so the only receive edge clock becomes ECLK0 of bank 6 and takes CLKDIV_L0.
Transmit data then has to be on ECLK1 of bank 7 with CLKDIV_L1, and the
90° clock on ECLK0. The instance names in ``link_phy_tx`` are chosen so that
the clock gearing (``clock_gear``) is met first, which gives exactly that
order, and the place and route log shows it in the lines
``Promoted 'link_tx_phy.tx_eclk_90' to bank 7 ECLK0`` and
``Promoted 'link_rx_phy.rx_eclk' to bank 6 ECLK0``. This is the mirror image
of an assignment with transmit data on ECLK0, and it is the one that the tool
can build. In a trial with the two transmit edge clocks swapped, both
dividers wanted CLKDIV_L0 and packing stopped with
``failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI``.

Grade 7
-------

The grade 7 image keeps every pin. Only PLL B's dividers change (see the
clock and reset plan).
