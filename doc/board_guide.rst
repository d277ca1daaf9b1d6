Board hand-off
==============

The card's image runs on an LFE5U-85F in its CABGA554 package with a 25 MHz
reference, four RGMII gigabit PHYs, a 36-bit pipelined SRAM, a host link of ten
LVDS pairs in each direction and an SPI flash that holds two images. This guide
gives what your board must provide for the image to work as built. Balls, pairs
and banks follow the pin and bank plan, and the LPF (``constraints/ouachita.lpf``)
is the only file that places them. A figure marked (assumed) is not confirmed by
a data sheet of a chosen part, because the board parts are not chosen yet, and
you should check it against the parts you fit.

Bank voltages
-------------

Every bank holds one I/O voltage, set in the LPF with a ``BANK ... VCCIO`` line.

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Contents
   * - 0, 1
     - 3.3 V
     - SRAM (LVCMOS33)
   * - 2
     - 2.5 V
     - RGMII port 2, ``reboot_n``
   * - 3
     - 2.5 V
     - Host link transmit (LVDS), RGMII port 3
   * - 4
     - Not used
     - No signal, tie VCCIO as the device data sheet recommends for an unused bank
   * - 6
     - 2.5 V
     - Host link receive (LVDS, on-chip 100 ohm termination), RGMII port 1
   * - 7
     - 2.5 V
     - 25 MHz reference, RGMII port 0, MDC, MDIO, PHY resets
   * - 8
     - 3.3 V
     - Configuration and the SPI flash (``CONFIG_IOVOLTAGE=3.3``)

The RGMII PHYs must therefore run their MAC-side I/O at 2.5 V, and the SRAM and
the flash at 3.3 V. The host link pairs need no external termination at the card.

Reference clock
---------------

Fit a 25 MHz oscillator with a 2.5 V LVCMOS output on ball C2
(``ULC_GPLL0T_IN``), which feeds PLL A directly. PLL B takes the same clock over
the primary clock network. PLL A multiplies the reference by 5 to give the 125 MHz
transmit clock of every port, so the reference error appears unchanged on every
TXC. IEEE 802.3 (clause 40) allows the gigabit transmit clock ±100 ppm, so the
oscillator must stay within ±100 ppm over temperature and ageing, and ±50 ppm
(assumed) leaves room for both. Its jitter goes straight into the RGMII transmit
budget, which allows 100 ps of PLL phase error (assumed), so choose a low-jitter
part. The power-on and PHY reset timers count the reference too, so the reset
times below hold only with a 25 MHz reference.

RGMII PHYs
----------

The card forwards TXC with the delay already in it. TXD and TX_CTL leave through
output DDR cells on the 125 MHz gtx clock, and TXC leaves through its own output
DDR cell on gtx90, which is the ``CLKOS`` output of PLL A one VCO period (2 ns,
90 degrees) after ``CLKOP``. Each TXC edge therefore sits in the middle of its
data half-cycle. On receive the card samples RXD and RX_CTL in input DDR cells on
both edges of RXC with no delay cell, so the data must already be centred on
RXC when it reaches the card.

.. list-table::
   :header-rows: 1

   * - PHY setting
     - Required
     - Reason
   * - Internal transmit clock delay
     - Off
     - The card sends TXC 2 ns after the data edge
   * - Internal receive clock delay
     - On
     - The card adds no delay to RXC
   * - MAC interface I/O voltage
     - 2.5 V
     - RGMII balls are LVCMOS25

In the names that many PHY drivers use this is RGMII with receive delay only
(``rgmii-rxid``). Set it by strap or by MDIO writes after reset, as the PHY
allows. With these settings the transmit budget has 200 ps of setup and hold
margin and the receive budget 430 ps, both with the TXC or RXC trace matched to
its data within about 7 mm (assumed) and several device figures assumed (see the
timing budgets). Keep each RXC on the ball that the pin plan gives it, because
only those balls reach the receive cells over the primary clock network.

MDC runs at 2.34 MHz, and MDIO has the weak pull-up of its ball enabled. Fit
the external pull-up that the PHY data sheet asks for (assumed 1.5 kohm to
2.5 V). The card holds every ``phy_reset_n`` low for 10.5 ms after
configuration, which covers the 10 ms that typical gigabit PHYs need (assumed).

SRAM
----

The SRAM is a 512K × 36 synchronous pipelined part with ZBT (no-turnaround)
timing, clocked at 100 MHz by ``sram_clk``. The card forwards that clock from a
second PLL output, so the SRAM samples each access 4 ns after the card changed
address, controls and write data, and read data reaches the card's capture edge
11 ns after the SRAM edge that drives it. The card holds ADV/LD# and OE# low. The timing budget assumes these figures of the part
and the board:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock to output, output hold (assumed)
     - 3.2 ns, 1.5 ns
   * - Output to high impedance, clock to low impedance (assumed)
     - 3.0 ns, 1.0 ns
   * - Setup and hold of address, controls and data (assumed)
     - 1.5 ns, 0.5 ns
   * - Read data slot (assumed)
     - The cycle after the SRAM edge that follows the address edge
   * - Board delay each way (assumed)
     - 0.5 ns, about 75 mm

The read round trip runs from the card's clock output through the board and the
SRAM's clock to output back to the card's data inputs. Read capture works for
any round trip up to 9.2 ns, with the next data starting at least 2.3 ns after
the following SRAM edge. The figures above give 7.7 ns and 5.0 ns, which leaves
1.5 ns and 2.7 ns. Address, controls and write data keep 1.7 ns of setup and
4.7 ns of hold at the SRAM. A part with a longer clock to output or a longer
board still fits as long as the round trip stays within those limits (Timing
budgets of the external interfaces, section SRAM).

SPI flash
---------

The flash sits on the configuration balls of bank 8 and is read by the device at
configuration in master SPI mode. Set the configuration mode pins for master SPI
(assumed, see the ECP5 sysCONFIG usage guide). After configuration the card
reaches the same flash through ``flash_cs_n`` (AB2), ``flash_mosi`` (AE2),
``flash_miso`` (AD2) and the MCLK ball, which it drives through ``USRMCLK``.

The part must hold 16 MB (128 Mbit) and accept the 3-byte-address commands that
the card passes: read (``0x03``, ``0x0B``), page program (``0x02``), 4 KB, 32 KB
and 64 KB erase (``0x20``, ``0x52``, ``0xD8``), status, identification, wake,
write enable and disable, and reset. The card clocks it in SPI mode 0 at 9.4 MHz,
which any common serial flash meets (assumed, the part is not chosen).

.. list-table::
   :header-rows: 1

   * - Range
     - Content
   * - ``0x000000`` to ``0x3FFFFF``
     - Shipping image from ``0x000100``, the fallback, which the card never writes
   * - ``0x400000`` to ``0x7FFFFF``
     - Primary image from ``0x400100``, written by update control
   * - ``0x800000`` to ``0xFFFFFF``
     - Unused

``make flash`` builds the flash file (``build/flash/ouachita_flash.bin``) from
the two bitstreams with ``ecpmulti --flashsize 128`` and reads it back, and you
program that file into the flash from address 0. At power-up the device loads
the shipping image, and the reboot key written from it loads the primary, as the
Update control section of the specification describes. The flash file has no
jump table, so a primary that fails to load is not followed by the shipping
image by itself, and the next power-up loads the shipping image again. This
layout has not been tried on a device, so check it on your first board: program
a corrupt primary, write the reboot key, and see that a power cycle brings the
shipping image back.

Reboot
------

Wire ``reboot_n`` (ball C23, bank 2) to PROGRAMN. When the host writes the
reboot key, the card drives ``reboot_n`` low for 128 core cycles (1.7 µs), and
the device reloads from the flash. The device releases its user balls (assumed)
once reconfiguration starts, so the pulse can end early, and PROGRAMN needs a
pull-up (assumed 10 kohm to 3.3 V) to return high. ``reboot_n`` is a push-pull
LVCMOS25 output, so while it is high a 3.3 V pull-up on PROGRAMN back drives it
by about 80 µA. If your board should avoid that, put an open-drain buffer or a
Schottky diode (cathode at C23) between the two.

Rebuilding the image
--------------------

The image builds from a clean clone with the installed tools alone (Yosys with
``read_slang``, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and g++). Every
result goes into ``build/``, which may be a link to a folder outside the clone.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make ci``
     - Lint, unit and top-level tests, synthesis, pack with the real pins and the planted-fault check
   * - ``make pnr``
     - Place and route of the committed seed with its timing summary
   * - ``make bitstream``
     - ``build/ouachita.bit`` from the committed seed
   * - ``make full``
     - Everything above, four seeds, coverage, the netlist smoke test, the four-state runs of the netlist and the RTL, the long rate runs and the flash file

Before you take a bitstream to a board, check that ``make pnr`` reports every
clock met with no hold violation, because the timing summary of one seed is the
only timing check of the whole device.
