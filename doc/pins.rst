Pin and bank plan
=================

The card uses 145 signal balls of the LFE5U-85F in its CABGA554 package. Each
interface sits in the banks nearest its connector: the host link on the left and
right edges, the RGMII ports split over the four side banks, the SRAM along the
top and the SPI flash on the configuration bank at the bottom. Every ball, pair
and bank number below is taken from the Project Trellis device database for the
LFE5U-85F, package CABGA554. The LPF (``constraints/ouachita.lpf``) is the only
place where balls are written, and this document follows it.

Banks
-----

No bank mixes I/O voltages. The 2.5 V banks carry the LVDS pairs and the RGMII
ports, and the 3.3 V banks carry the SRAM and the flash.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Signals
     - Balls used
   * - 0
     - Top, left half
     - 3.3 V
     - SRAM ``DQ[31:0]``
     - 32 of 32
   * - 1
     - Top, right half
     - 3.3 V
     - SRAM ``DQ[35:32]``, ``A[18:0]``, clock and controls
     - 32 of 40
   * - 2
     - Right, upper
     - 2.5 V
     - RGMII port 2, ``reboot_n``
     - 13 of 32
   * - 3
     - Right, lower
     - 2.5 V
     - Host link transmit (11 LVDS pairs), RGMII port 3
     - 34 of 48
   * - 4
     - Bottom, right
     - None
     - Unused
     - 0 of 14
   * - 6
     - Left, lower
     - 2.5 V
     - Host link receive (11 LVDS pairs), RGMII port 1
     - 34 of 48
   * - 7
     - Left, upper
     - 2.5 V
     - 25 MHz reference, RGMII port 0, ``mdc``, ``mdio``, ``phy_reset_n[3:0]``
     - 19 of 32
   * - 8
     - Bottom, left
     - 3.3 V
     - SPI flash after configuration
     - 3 of 13

Clock inputs
------------

Every clock input is on a ball with a dedicated clock function, so that it reaches
a PLL, an edge clock or the primary clock network without fabric routing.

.. list-table::
   :header-rows: 1

   * - Signal
     - Ball
     - Function
     - Frequency
   * - ``ref_clk_25``
     - C2
     - ULC_GPLL0T_IN
     - 25 MHz
   * - ``link_rx_clk``
     - H3 (J3)
     - PCLKT6_1
     - 250 MHz
   * - ``rgmii_rxc[0]``
     - K4
     - PCLKT7_1
     - 125 MHz
   * - ``rgmii_rxc[1]``
     - H2
     - PCLKT6_0
     - 125 MHz
   * - ``rgmii_rxc[2]``
     - K23
     - PCLKT2_1
     - 125 MHz
   * - ``rgmii_rxc[3]``
     - H25
     - PCLKT3_0
     - 125 MHz

The reference ball feeds PLL A in the upper-left corner directly. PLL B is placed
in the upper-right corner and gets the reference over the primary clock network.

Host link
---------

Both directions use ``IO_TYPE=LVDS``. Only the true (P) side of each pair is a
port of ``ouachita_top``, and nextpnr drives or receives the complement ball of
the same A/B pair itself. True LVDS outputs exist only on the A/B pairs of the
left and right banks, which is why the transmitter sits in bank 3. The receive
pairs use the on-chip 100 ohm differential termination (``DIFFRESISTOR=100``).
Each direction holds its eleven pairs in one bank, so both edge clocks are
promoted inside their own bank without an edge-clock bridge.

.. list-table::
   :header-rows: 1

   * - Lane
     - Receive, bank 6 (true, complement)
     - Transmit, bank 3 (true, complement)
   * - Clock
     - H3, J3
     - H24, J24
   * - 0
     - K2, J1
     - K25, J26
   * - 1
     - L2, M1
     - L25, M26
   * - 2
     - N1, N2
     - N26, N25
   * - 3
     - P4, P5
     - P23, P22
   * - 4
     - R4, T5
     - R23, T22
   * - 5
     - V4, U5
     - V23, U22
   * - 6
     - W4, V6
     - W23, V21
   * - 7
     - T3, U3
     - T24, U24
   * - 8
     - P2, P1
     - P25, P26
   * - 9
     - V1, U2
     - V26, U25

RGMII ports
-----------

The RGMII pins are LVCMOS25, and the outputs use ``SLEWRATE=FAST``. The top level
packs the four ports into vectors: port ``p`` uses ``rgmii_txc[p]``,
``rgmii_tx_ctl[p]``, ``rgmii_rx_ctl[p]``, ``rgmii_rxc[p]``,
``rgmii_txd[4p+3:4p]`` and ``rgmii_rxd[4p+3:4p]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Bank
     - TXC
     - TX_CTL
     - TXD[3:0]
     - RXC
     - RX_CTL
     - RXD[3:0]
   * - 0
     - 7
     - F5
     - F4
     - K6, J6, H6, H5
     - K4
     - L4
     - K5, M4, M6, N5
   * - 1
     - 6
     - P6
     - N4
     - U4, U6, T4, R6
     - H2
     - H1
     - L1, K1, L3, K3
   * - 2
     - 2
     - F22
     - F23
     - K21, J21, H21, H22
     - K23
     - L23
     - J23, K22, N22, N21
   * - 3
     - 3
     - P21
     - N23
     - U23, U21, T23, R21
     - H25
     - H26
     - L26, K26, L24, K24

The transmit data and TX_CTL leave through ODDRX1F cells clocked by the 125 MHz
gtx clock. TXC leaves through its own ODDRX1F clocked by the 90-degree copy, so
each TXC edge sits 2 ns into its data half-cycle. The FPGA therefore provides the
transmit delay, and you must configure each PHY with its internal TX delay off.
On receive, the data is sampled by IDDRX1F cells on the RXC edges without a
delay cell, so the PHY must add its internal RX clock delay (RGMII-ID receive
timing).

PHY management sits in bank 7: ``mdc`` on D4, ``mdio`` on D3 (with the weak
pull-up enabled) and ``phy_reset_n[0]`` to ``phy_reset_n[3]`` on B1, B3, D2 and
E1.

SRAM
----

The SRAM bus is LVCMOS33 with ``SLEWRATE=FAST`` and takes 64 balls of banks 0
and 1. ``DQ[31:0]`` fill bank 0 in ball order from A2 to A13. Bank 1 holds
``sram_clk`` on E13, the parity bits ``DQ[35:32]`` on E14, D13, D14 and C13, the
byte writes ``BW#[3:0]`` on C14, B13, B14 and A14, ``CE#`` on A15, ``WE#`` on
D16, ``ADV/LD#`` on E16, ``OE#`` on B16, and ``A[18:0]`` from C16 to C21. The
LPF lists every ball.

Flash and reboot
----------------

After configuration the SPI flash is reached through the configuration balls of
bank 8: ``flash_cs_n`` on AB2 (SN/CSN), ``flash_mosi`` on AE2 (D0/MOSI) and
``flash_miso`` on AD2 (D1/MISO). The flash clock has no ball in the LPF because
it leaves on the dedicated MCLK ball through the USRMCLK primitive. The LPF sets
``MASTER_SPI_PORT=DISABLE`` and ``SLAVE_SPI_PORT=DISABLE`` so that these balls
return to user I/O once the device is configured, and
``CONFIG_IOVOLTAGE=3.3``.

``reboot_n`` on C23 (bank 2) is wired to PROGRAMN on the board. It is driven low
for 128 core cycles (1.7 µs) when the host writes the reboot key.

Checking the plan
-----------------

``scripts/check_pins.py`` reads the LPF and the Trellis database and fails when a
ball is not in the package, a ball or an LVDS complement is used twice, a bank
holds two voltages or differs from its ``BANK ... VCCIO`` line, an LVDS signal is
not on the true ball of an A/B pair in a side bank, a clock input is off its
PCLK or PLL ball, an RXC is not on a PCLK ball of its own bank, or a signal is
outside the bank that this plan gives it. With ``--top`` it also checks that
every bit of every top-level port is placed.

.. code-block:: sh

   python3 scripts/check_pins.py constraints/ouachita.lpf --top rtl/top/ouachita_top.sv
