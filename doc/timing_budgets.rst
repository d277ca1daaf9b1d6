Timing budgets of the external interfaces
=========================================

Each external interface of the card is budgeted here from the card's pins
outwards. A figure taken from a published document names the document and its
section. A figure marked (assumed) is an allowance that no stored document
confirms, with the place where it should be confirmed. The flow does not time
any path to or from a pin, because the LPF carries no input or output timing,
so these budgets are the only check of the pin timing. Board trace figures are
assumed throughout, because the card has no board layout yet.

Host link receive
-----------------

The host sends ten lanes at 500 Mb/s with its 250 MHz clock edge-aligned to the
data. The clock enters on PCLKT6_1 and drives the receive edge clock through
ECLKSYNCB with no PLL. Each data lane passes through its own DELAYF into an
IDDRX2F. Training steps every lane's delay across its eye and sets it to the
centre of the window in which the lane reads the alignment pattern without error,
then removes whole bit times by slipping the lane (0 to 3), and whole cycles
through the lane FIFOs (within ±2 cycles, ±16 ns). The insertion delay of the
edge clock, the static skew between lanes and the board skew are therefore all
removed by training. The delay only has to cover one unit interval (2 ns), since
whole bit times are slipped. What training cannot remove is what changes after it
and what blurs the eye, and that must fit in one unit interval.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Unit interval
     - 2,000 ps
     - 500 Mb/s a lane
   * - DELAYF range
     - 128 taps of 25 ps, 3,200 ps, more than one unit interval
     - (assumed) the nominal step of the simulation model. The ECP5 and ECP5-5G
       High-Speed I/O Interface technical note, section on input delay, is the
       source to confirm, and the stored pages did not show the step
   * - IDDRX2F sampling window (setup plus hold, with the edge clock's uncertainty)
     - 688 ps
     - (assumed) 2 × 0.344 ns, the GDDRX2 receive window given in ECP5 and ECP5-5G
       High-Speed I/O Interface, section Receive Aligned Interface
   * - Tap quantization of the centre
     - 25 ps
     - One tap
   * - Host data-to-clock jitter and skew variation at the host's pins
     - 300 ps
     - (assumed) no published figure exists for the company-owned link
   * - Inter-symbol interference and crosstalk on the board and connector
     - 200 ps
     - (assumed)
   * - Drift of the DELAYF setting after training over voltage and temperature
     - 200 ps
     - (assumed) 10 % of the largest delay in use
   * - Drift of the board skew after training
     - 100 ps
     - (assumed)
   * - Total
     - 1,513 ps
     -
   * - Margin
     - 487 ps (24 % of the unit interval)
     -

The link does not track the eye after training. A drift larger than the margin
shows as CRC errors, and the link trains again (Specification of the segmentation
offload card, section Link loss). The top-level testbench applies ±16 ns of static
lane skew, ±40 ps of random edge jitter and a ±100 ppm drifting host clock, which
exercises training and the lane FIFOs but not the allowances above.

Host link transmit
------------------

The card sends ten lanes and its clock from ODDRX2F cells on the transmit edge
clock, so the forwarded 250 MHz clock is edge-aligned with the data at the
card's pins. The host's receiver centres its own sampling. The budget gives the
eye that the card delivers at its pins and the board adds.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Unit interval
     - 2,000 ps
     - 500 Mb/s a lane
   * - Output skew between data and forwarded clock within bank 3
     - 400 ps (±200 ps)
     - (assumed) GDDRX2 aligned transmit figures of the ECP5 and ECP5-5G Family
       Data Sheet, External Switching Characteristics, not confirmed
   * - PLL B output jitter at 250 MHz
     - 200 ps
     - (assumed) ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing, not
       confirmed
   * - Duty-cycle distortion of the forwarded clock
     - 100 ps
     - (assumed)
   * - Inter-symbol interference and crosstalk
     - 200 ps
     - (assumed)
   * - Eye left at the host's receiver pins
     - 1,100 ps
     -

The host's receiver must therefore need no more than 1,100 ps of the eye for its
own setup, hold and drift after its training. The testbench host samples a
quarter clock period after each clock edge, which is the centre of this eye.

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F cells on the 125 MHz gtx clock, and TXC
through its own ODDRX1F on the gtx90 clock, 2 ns later. Each TXC edge therefore
sits in the middle of its 4 ns data half-cycle, and the card provides the transmit
delay itself (RGMII-ID at the transmitter). You must configure each PHY with its
internal transmit delay off. TXC, TXD and TX_CTL use the same I/O standard
(LVCMOS25, fast slew) in the same bank.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
     - Source
   * - Nominal, TXC 2 ns after the data edge
     - 2,000 ps
     - 2,000 ps
     - PLL A ``CLKOS`` one VCO step after ``CLKOP``
   * - Phase error between ``CLKOP`` and ``CLKOS``
     - −100 ps
     - −100 ps
     - (assumed) ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing, not
       confirmed
   * - Skew of gtx and gtx90 at the two output cells
     - −200 ps
     - −200 ps
     - (assumed) primary clock network skew across one bank
   * - Output buffer skew between TXC and data
     - −150 ps
     - −150 ps
     - (assumed)
   * - Duty cycle of gtx (falling-edge half)
     - −100 ps
     - −100 ps
     - (assumed)
   * - Board mismatch between TXC and data
     - −50 ps
     - −50 ps
     - (assumed) traces matched within about 7 mm
   * - At the PHY's pins
     - 1,400 ps
     - 1,400 ps
     -
   * - Required at the transmitter with integrated delay (TsetupT, TholdT)
     - 1,200 ps
     - 1,200 ps
     - RGMII version 2.0 timing table, as reproduced in the KSZ9031RNX data sheet,
       section RGMII Timing
   * - Margin
     - 200 ps
     - 200 ps
     -

RGMII receive
-------------

RXD and RX_CTL go straight into IDDRX1F cells, which sample on both edges of RXC.
RXC enters on a PCLK ball of the port's own bank and reaches the cells over the
primary clock network, with no delay cell and no PLL. The card adds no delay, so
each PHY must add its internal receive clock delay (RGMII-ID at the PHY). RXC runs
at 125 MHz ±100 ppm with a duty cycle of 45 % to 55 %, and these limits apply per
edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
     - Source
   * - Data valid at the card's pins around each RXC edge (TsetupR, TholdR)
     - 1,000 ps
     - 1,000 ps
     - RGMII version 2.0 timing table, as reproduced in the KSZ9031RNX data sheet,
       section RGMII Timing
   * - Board mismatch between RXC and data
     - −50 ps
     - −50 ps
     - (assumed)
   * - Required by the IDDRX1F with a PCLK clock input, data centred at the pins
     - 520 ps
     - 520 ps
     - (assumed) GDDRX1 centred receive figures of the ECP5 and ECP5-5G Family
       Data Sheet, External Switching Characteristics, not confirmed
   * - Margin
     - 430 ps
     - 430 ps
     -

The margin depends on the device figure, which includes the insertion delay of
the primary clock network. If that figure proves larger than assumed, the fix is
a DELAYF on each data input, which the RXD balls allow.

SRAM
----

The controller runs in the sram domain at 100 MHz and issues one access a cycle
from an in-order queue. Every SRAM pin is registered in its I/O cell. Address,
controls and write data leave through ODDRX1F cells with both halves equal, so
they change on the rising edge of clk_sram at the cell. The SRAM clock leaves
through an ODDRX1F of the same kind, clocked by clk_sram_capture with its halves
set to 1 and 0. clk_sram_capture is PLL A's ``CLKOS3``, 100 MHz and two VCO
steps (4 ns) after clk_sram, so the SRAM clocks each access 4 ns after the card
launched it. Because clock and data leave through the same cell type on two
outputs of one PLL, the fabric routing does not enter the pin timing, and only
the skew between output cells and the phase between the two outputs do. ADV/LD#
is held low and OE# low, so every access is a single load. Write data follows
its address by two cycles, as a pipelined ZBT part takes it.

A pipelined ZBT part puts the data of an address on the bus after the SRAM edge
that follows the address edge. Each DQ pin is read by an IDDRX1F clocked by
clk_sram, and the controller uses only its falling-edge sample. That edge comes
2.5 cycles after the address edge at the pins and 11 ns after the
clk_sram_capture edge that makes the SRAM edge on which the data is driven. The
IDDRX1F presents the sample at the next rising edge. Each DQ pin has its own
OFS1P3BX tristate register, which nextpnr places in the I/O cell next to the
ODDRX1F and the IDDRX1F. The three cells of a DQ pin share the controller's
sram-side hold, which follows the sram reset and the core reset, so DQ is
released as soon as either reset starts. The other output cells have no reset,
because an ODDRX1F resets to 0 and would assert CE# and WE#. Their pins take the
idle levels of the fabric flops behind them at the first clk_sram edge of a
reset.

The paths between the fabric and the I/O cells are ordinary clk_sram paths,
which nextpnr times. The worst of them runs from a DQ input cell through the
parity check into the response queue, 7.55 ns of the 10 ns cycle on the
committed seed (``runs/pnr-03``, commit 051b84e). No data passes between
clk_sram_capture and clk_sram. The only cell on clk_sram_capture is the SRAM
clock's output cell, whose inputs are constants, and the crossing check holds
that (Clock and reset plan, section Clock crossings).

The I/O cells add one cycle to the controller's pipeline. The table gives the
clk_sram rising edges of one access, counted from the edge (E1) on which the
controller issues it.

.. list-table:: Access pipeline
   :header-rows: 1

   * - Edge
     - Read
     - Write
   * - E1
     - Fabric flops take the address and controls
     - Fabric flops take the address and controls
   * - E2
     - Address at the pins (SRAM edge 4 ns later)
     - Address at the pins
   * - E3
     -
     - Fabric flops take the write data and the DQ enable
   * - E4
     - SRAM drives the data after its edge at E3 + 4 ns
     - Write data and DQ enable at the pins, taken at the SRAM edge at E4 + 4 ns
   * - E4 + 5 ns
     - IDDRX1F samples DQ on the falling edge
     -
   * - E5
     - Sample at the IDDRX1F output
     - DQ released unless the next access writes
   * - E6
     - Response enters the response queue
     - Acknowledgement enters the response queue

A write waits two cycles after a read and a read waits one cycle after a write,
so the card never drives DQ while the SRAM does. The controller applies both
gaps at issue, and the I/O cells shift every pin by the same cycle, so the gaps
at the pins are unchanged.

A figure taken from a document names it. None of the card figures below could
be read from a stored document, so each is marked (assumed) with the place where
it should be confirmed.

.. list-table:: Figures used
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM clock to output, output hold, output to high impedance, clock to low impedance
     - 3.2 ns, 1.5 ns, 3.0 ns, 1.0 ns
     - (assumed) typical of a 512K × 36 pipelined ZBT part, to be confirmed in the
       chosen part's data sheet
   * - SRAM setup and hold of address, controls and data
     - 1.5 ns, 0.5 ns
     - (assumed) same
   * - Read data driven after the SRAM clock edge that follows the address edge
     - 1 edge
     - (assumed) the pipelined ZBT data slot, to be confirmed in the chosen
       part's data sheet
   * - ODDRX1F clock to pad at LVCMOS33, from the clock edge at the cell
     - 2.5 ns to 3.5 ns
     - (assumed) the output register tCO rows of ECP5 and ECP5-5G Family Data
       Sheet, section External Switching Characteristics, table General I/O
       Pin Parameters, at speed grade 7, not shown by the stored pages
   * - Skew between two ODDRX1F outputs across banks 0 and 1
     - ±0.5 ns
     - (assumed) the GDDRX1 aligned transmit figures tDIA and tDIB of the same
       data sheet section, which bound data against a forwarded clock from the
       same cells. ECP5 and ECP5-5G High-Speed I/O Interface, section DDR Clock
       to Out Constraints for Transmit Interfaces, defines them but quotes only
       the GDDRX2 edge-clock example (0.16 ns at 400 MHz). The figure also
       covers the arrival of clk_sram at the DQ input cells against that of
       clk_sram_capture at the clock output cell
   * - Phase of clk_sram_capture against clk_sram
     - ±0.1 ns
     - (assumed) ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing, not
       confirmed, the figure taken for ``CLKOS`` against ``CLKOP`` in RGMII
       transmit
   * - IDDRX1F window at the pad, from the clk_sram edge at the cell
     - Setup 1.0 ns, hold 0.5 ns
     - (assumed) the data sheet's GDDRX1 receive figures refer to a clock on a
       PCLK pin, not to a clock at the cell
   * - Duty cycle of clk_sram at the DQ input cells
     - ±0.2 ns
     - (assumed) PLL A ``CLKOS2`` and the primary clock network
   * - Board, each way, and mismatch between SRAM clock and other traces
     - 0.5 ns, 0.2 ns
     - (assumed) about 75 mm, traces matched within about 30 mm

The write path is timed at the SRAM from the rising edges of clk_sram and
clk_sram_capture at the output cells. Address, controls and write data change
2.5 ns to 3.5 ns after the clk_sram edge, and the SRAM clock rises the same delay
after the clk_sram_capture edge, so each SRAM edge sits 4 ns after the change
and 6 ns before the next one, less the skew between cells, the phase between
the clocks and the trace mismatch. Both are rising edges, so the duty cycle does
not enter.

The read path is timed from the clk_sram_capture rising edge at the clock output
cell that makes SRAM edge n+1 (the edge that drives the data) to the clk_sram
falling edge at the DQ input cells 11 ns later. The read round trip (clock out,
board, clock to output, board) is 7.7 ns at most (3.5 + 0.5 + 3.2 + 0.5), and
the next data starts 5.0 ns at least after the following SRAM edge
(2.5 + 0.5 + 1.5 + 0.5), which is 1.0 ns before the capture edge. Setup and hold
each also carry the skew, the phase and the duty cycle of clk_sram, because
the capture takes a falling edge.

.. list-table:: Budget
   :header-rows: 1

   * - Path
     - Available
     - Used
     - Margin
   * - Address, controls and write data, setup at the SRAM
     - 4.0 ns (SRAM edge after the change)
     - 0.5 ns skew + 0.1 ns phase + 0.2 ns mismatch + 1.5 ns setup
     - 1.7 ns
   * - Address, controls and write data, hold at the SRAM
     - 6.0 ns (next change after the SRAM edge)
     - 0.5 ns skew + 0.1 ns phase + 0.2 ns mismatch + 0.5 ns hold
     - 4.7 ns
   * - Read data, setup at the IDDRX1F falling edge
     - 11.0 ns
     - 7.7 ns round trip + 0.5 ns skew + 0.1 ns phase + 0.2 ns duty cycle + 1.0 ns setup
     - 1.5 ns
   * - Read data, hold at the IDDRX1F falling edge
     - 4.0 ns (next data 5.0 ns after the following SRAM edge)
     - 0.5 ns skew + 0.1 ns phase + 0.2 ns duty cycle + 0.5 ns hold
     - 2.7 ns
   * - Card releases DQ before the SRAM drives a read one cycle after a write
     - SRAM low impedance 37.9 ns after the write's address edge at the pins
       (E2 + 34 ns + 2.5 + 0.5 + 1.0 − 0.1)
     - Card driver off 34.0 ns after it at the SRAM (E2 + 30 ns + 3.5 + 0.5)
     - 3.9 ns
   * - SRAM releases DQ before the card drives a write two cycles after a read
     - Card drives 53.0 ns after the read's address edge at the pins
       (E2 + 50 ns + 2.5 + 0.5)
     - SRAM high impedance 31.1 ns after it (E2 + 24 ns + 3.5 + 0.5 + 3.0 + 0.1)
     - 21.9 ns

The phase of clk_sram_capture is chosen from these figures. With the SRAM edge
``p`` ns after the clk_sram rising edge, the capture edge comes ``15 − p`` ns
after the SRAM edge that drives the data, so the read setup margin is
``5.5 − p`` ns and the read hold margin ``p − 1.3`` ns. The write setup margin
is ``p − 2.3`` ns and the write hold margin ``8.7 − p`` ns. Both read margins
reach 1.5 ns for ``p`` from 2.8 to 4.0 ns, and the write setup for ``p`` of
3.8 ns or more. PLL A sets ``p`` in coarse steps of one VCO period (2 ns) and
fine steps of an eighth of it. Two coarse steps (``SRAM_CAPTURE_STEPS`` 2) give
``p`` = 4.0 ns, the one setting in which every SRAM margin is at least 1.5 ns.
The read setup margin then sits at exactly 1.5 ns, and the next fine step
(3.75 ns) would raise it to 1.75 ns by taking the write setup to 1.45 ns.

With these cell figures, capture works for any read round trip up to 9.2 ns,
with the next data starting at least 2.3 ns after the following SRAM edge. The
rising edge of clk_sram 5 ns later would need the next data to start at least
7.3 ns after that SRAM edge, against the 5.0 ns above, so that edge is not
used.

The read data is not captured by a clk_sram_capture edge in the DQ input cells
themselves, which would keep the write timing. An ECP5 I/O cell has one clock
for its input, output and tristate registers, and nextpnr stops packing with
"IOLOGIC has conflicting clocks" when the IDDRX1F of a DQ pin takes another
clock than its ODDRX1F and OFS1P3BX. Moving the DQ output cells as well would
take the write data setup down by the same amount and add crossings both ways.
Moving the SRAM clock earlier gives the read the same gain with no crossing,
at a cost of 0.9 ns of the write setup (2.6 ns before).

Both SRAM models of the testbenches drive read data with the lumped round trip,
measured from the SRAM clock at the card's pins. A read word becomes valid 7.7 ns
after the ``sram_clk`` edge that drives it and invalid 5.0 ns after the next
edge, also when the next edge drives another word. Each drive keeps its own copy
of the word, so the valid edge can be moved past the next ``sram_clk`` edge (the
unit model's ``+valid_delay`` and ``+hold_delay``, the card model's
``+sram_clock_to_data_ns`` and ``+sram_data_hold_ns``). Invalid data is X in a
four-state simulator. Verilator keeps no X, so there the models drive the
complement of the word, whose parity bits are all wrong. The models' cells have
no delay, so ``sram_clk`` rises 4.0 ns after each clk_sram rising edge and the
IDDRX1F model samples on the exact falling edge. The table gives the read edges
at the card's pins for a model, for the data driven after the ``sram_clk`` edge
at E3 + 4 ns.

.. list-table:: Read data edges for the testbench models
   :header-rows: 1

   * - Edge
     - After that ``sram_clk`` edge
     - After the clk_sram rising edge E3
   * - Latest start of valid data in the budget (round trip)
     - 7.7 ns
     - 11.7 ns
   * - Capture, clk_sram falling edge
     - 11.0 ns
     - 15.0 ns
   * - Earliest end of valid data in the budget (5.0 ns after the next ``sram_clk`` edge)
     - 15.0 ns
     - 19.0 ns

Data that becomes valid later than 11.0 ns after its ``sram_clk`` edge, or that
ends earlier than 1.0 ns after the next one, is captured wrongly, and a read
check fails. The unit model also checks the capture against the budget's read
window. Every clk_sram falling edge inside valid data must come at least 1.8 ns
after the data became valid and 1.3 ns before it ends (skew, phase, duty cycle
and the IDDRX1F setup or hold). This is the budget's limit of a 9.2 ns round
trip and a next word 2.3 ns after the following SRAM edge. At each ``sram_clk``
rising edge the unit model checks the address and controls against the write
window, 2.3 ns of setup and 1.3 ns of hold (skew, phase, trace mismatch and the
SRAM's setup or hold). The card model has no clk_sram and checks only the data,
so there a round trip up to 10.9 ns passes.

The table gives the runs of both testbenches against each edge. The unit runs
are the testbench's ``faults`` target, and the card runs the short case, with
``tb-sram-faults`` for the two planted faults.

.. list-table:: Runs at the read data edges
   :header-rows: 1

   * - Read data or clock
     - Unit testbench
     - Card testbench, short case
   * - Valid 7.7 ns, invalid 5.0 ns after the next edge
     - Passes (29 checks)
     - Passes (390 checks)
   * - Valid 9.2 ns
     - Passes
     - Not run
   * - Valid 10.9 ns
     - Fails the read window, data correct
     - Passes
   * - Valid 11.1 ns (planted ``valid_late``)
     - Fails, read words return with parity errors
     - Fails, template words read back wrong
   * - Invalid 2.3 ns after the next edge
     - Passes
     - Not run
   * - Invalid 1.1 ns after the next edge
     - Fails the read window, data correct
     - Passes
   * - Invalid 0.9 ns after the next edge (planted ``hold_short``)
     - Fails, read words return with parity errors
     - Fails, template words read back wrong
   * - SRAM clock 2 ns after clk_sram (planted ``capture_steps_1``)
     - Fails the write window, address 2.0 ns before the SRAM edge
     - Not run
   * - SRAM clock 6 ns after clk_sram (planted ``capture_steps_3``)
     - Fails the read window, data 1.3 ns before the capture
     - Not run

The unit testbench takes ``SRAM_CAPTURE_STEPS`` as a parameter and delays its
clk_sram_capture by 2 ns a step, so the two clock faults are builds of the
testbench with the parameter set to 1 and 3. With one step the reads are still
captured inside valid data, with 0.7 ns of hold margin in the budget, and only
the write setup fails. Neither clock fault is planted in the card testbench,
because its model has no window check and both would pass there.

The SRAM's release before a write moves 1 ns earlier as well. In simulation the
card drives a write 26.0 ns after the SRAM edge that follows the last read data.
The unit testbench's planted fault ``contention`` therefore holds the bus 26.3
ns after that edge and fails, while 26.0 ns passes. The unit test wrapper runs
the ``faults`` target after the test, so CI runs every planted fault of the unit
testbench, about 90 s from a clean build with three builds of the testbench.
``tb-sram-faults`` runs outside CI.

MDIO
----

The MDIO master runs in the core domain and makes MDC from 16 core cycles high
and 16 low. It drives MDIO one core cycle after each falling edge of MDC, and it
samples MDIO through two flops in the last low cycle before each rising edge, so
the sample shows the pin two cycles earlier. MDIO has the weak pull-up enabled.

.. list-table::
   :header-rows: 1

   * - Item
     - Card
     - Required
     - Source
   * - MDC period
     - 426.7 ns (2.34 MHz)
     - 400 ns at least
     - IEEE 802.3, clause 22, subclause 22.2.2.11
   * - MDC high and low time
     - 213.3 ns
     - 160 ns at least
     - IEEE 802.3, subclause 22.3.4
   * - MDIO setup to the rising edge of MDC, card driving
     - 200 ns
     - 10 ns
     - IEEE 802.3, subclause 22.3.4
   * - MDIO hold after the rising edge of MDC, card driving
     - 226.7 ns
     - 10 ns
     - IEEE 802.3, subclause 22.3.4
   * - Sample point after the rising edge on which the PHY drives
     - 386.7 ns to 400 ns
     - After 300 ns, the PHY's longest output delay
     - IEEE 802.3, subclause 22.3.4
   * - Sample point before the next rising edge
     - 26.7 ns
     - Before the edge, since the PHY may change the pin 0 ns after it
     - IEEE 802.3, subclause 22.3.4

The read margin is 86.7 ns after the 300 ns output delay, of which the board and
the rise time on MDIO take less than 20 ns (assumed).

SPI flash
---------

Update control drives the flash in SPI mode 0 with SCK at the core clock divided by
8 (106.7 ns, 4 core cycles high and 4 low). MOSI changes one core cycle after each
falling edge of SCK, and MISO is sampled through two flops two core cycles after
each rising edge. SCK leaves through USRMCLK on the dedicated MCLK ball.

.. list-table::
   :header-rows: 1

   * - Item
     - Card
     - Required
     - Source
   * - MOSI setup to the rising edge of SCK
     - 40.0 ns
     - A few ns
     - (assumed) typical serial flash, not checked against the W25Q128JV data sheet
   * - MOSI hold after the rising edge of SCK
     - 66.7 ns
     - A few ns
     - (assumed) same
   * - MISO sample after the falling edge on which the flash drives
     - 80.0 ns
     - After the flash's output delay of about 8 ns plus the MCLK path
     - (assumed) same, with the USRMCLK path below 10 ns
   * - MISO sample before the next falling edge
     - 26.7 ns
     - Before the edge
     - SPI mode 0

Resets and reboot
-----------------

The PHY resets are held low for 10.5 ms after configuration and for as long as
PHY_RESET asks. That is longer than the 10 ms that typical gigabit PHYs need
(assumed, the PHY is not chosen). The reboot output holds PROGRAMN low for 128
core cycles (1.7 µs), far longer than the minimum PROGRAMN pulse of the device
(assumed, ECP5 and ECP5-5G sysCONFIG Usage Guide, not confirmed).
