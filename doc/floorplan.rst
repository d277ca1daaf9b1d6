Floorplan
=========

The floorplan follows the pins. Ports 0 and 1 have their RGMII balls on the left
edge and ports 2 and 3 on the right, so each port's engines sit in the quadrant of
its MAC and take their block RAMs from the EBR rows of that quadrant. The link
receiver sits by bank 6 in the lower left, the link transmitter by bank 3 in the
lower right, the SRAM controller under the top banks, and the queue manager, which
every port talks to, in the centre. The only long path is the completion write
from the link receiver to the fetch rings of ports 2 and 3, which crosses the die
and is registered on the way.

Device grid
-----------

The figures below come from the Project Trellis database for the LFE5U-85F
(tile grid, with the EBR sites of its MIB_EBR tiles, and the package I/O
tables). The tile grid has columns 0 to 126 and rows 0 to 95, with row 0 at the
top, and nextpnr places by the same column (x) and row (y). A block RAM is
placed at the column of its EBR site and the row of its tile row. The 208 EBRs
lie in four rows at tile rows 22, 46, 70 and 82, 52 to a row between columns 4
and 120. In every row 27 sites lie at or left of column 62 and 25 from column 64
on, and none at column 63. The two upper rows serve the upper quadrants and the
two lower rows the lower ones.

.. list-table:: Where the pins are
   :header-rows: 1

   * - Interface
     - Bank
     - Edge
     - Tile rows of its balls
   * - RGMII port 0
     - 7
     - Left, column 0
     - 35 to 44
   * - RGMII port 1
     - 6
     - Left, column 0
     - 47 to 77
   * - RGMII port 2
     - 2
     - Right, column 126
     - 35 to 44
   * - RGMII port 3
     - 3
     - Right, column 126
     - 47 to 77
   * - Host link receive
     - 6
     - Left, column 0
     - 47 to 89
   * - Host link transmit
     - 3
     - Right, column 126
     - 47 to 89
   * - SRAM data
     - 0
     - Top, row 0
     - Columns 4 to 65
   * - SRAM address, clock and controls
     - 1
     - Top, row 0
     - Columns 69 to 112
   * - 25 MHz reference
     - 7
     - Left, column 0
     - 11

Regions
-------

The flow's nextpnr pre-place script (``flow/floorplan.py``) holds the block RAMs
of each port in the quadrant of its MAC pins. It names each of the port's stores
with its count of block RAMs (table below) and stops the run when a store matches
no block RAM or another count, when a block RAM under a port's hierarchy belongs
to no store, or when a region has fewer EBR sites than the block RAMs it holds.
A renamed or added memory therefore cannot silently fall out of the floorplan.
The logic is left to the timing-driven static placer, which follows the block
RAMs and the pins. The link, queue manager and SRAM controller are not held;
their I/O cells fix their edges.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - EBR rows
     - EBR sites
     - Block RAMs held
   * - ``port0``
     - 1 to 62
     - 1 to 47
     - 22, 46
     - 54
     - 40
   * - ``port1``
     - 1 to 62
     - 48 to 94
     - 70, 82
     - 54
     - 40
   * - ``port2``
     - 64 to 125
     - 1 to 47
     - 22, 46
     - 50
     - 40
   * - ``port3``
     - 64 to 125
     - 48 to 94
     - 70, 82
     - 50
     - 40

Regions that held every cell of a unit were tried first and dropped. They left
carry chains split between a region and the rest of the die, which neither the
static nor the heap legaliser could place. The block-RAM regions were compared
with no regions on the same netlists (records under Full place and route 1 in
``runs/``). The results were mixed on commit c80f084 and better with regions on
commit cf8b2be, where seed 2 routed in 17 minutes and met every clock but the
core clock, whose limiting path was later fixed in the RTL. Without regions,
one seed of a later netlist did not finish routing in 31 minutes.

Block RAM use
-------------

Jumbo frames raise each port from 18 to 40 block RAMs, and the device from 90 to
178 of its 208. The stores of one port are listed below with the instance names
that the pre-place script matches after synthesis (port 0 shown).

.. list-table::
   :header-rows: 1

   * - Store
     - Instances
     - Block RAMs
   * - Line buffer, four 4 KB slots
     - ``g_port[0].segment_engine.buffer.*``
     - 8
   * - MAC transmit FIFO, 4,096 × 36
     - ``g_port[0].port_mac.transmit_fifo.*``
     - 8
   * - MAC receive FIFO, 1,024 × 36
     - ``g_port[0].port_mac.receive_fifo.*``
     - 2
   * - Receive buffer, 4,096 × 64
     - ``g_port[0].receive.buffer.*``
     - 16
   * - Fetch ring
     - ``fetcher.port[0].ring.*``
     - 4
   * - Flow cache
     - ``g_port[0].header_engine.cache.*``
     - 2
   * - Port total
     -
     - 40

A port fills 40 of the 54 EBR sites of a left quadrant (74 %) and 40 of the 50 of
a right one (80 %). The four ports take 160 sites, and 48 remain: 14 in each left
quadrant and 10 in each right one. The shared units need 18 of them (6 for the
link FIFOs, 8 for the send queues, one each for the posted-write staging, the
counters, the status ring and the SRAM response queue). They are not held, so
each takes a free site near its own logic.

The quadrants are those of release 2.0. Each already offers at least 50 sites,
so the added line-buffer, MAC transmit FIFO and receive-buffer block RAMs fit in
the quadrant of their port, and no region had to grow or move. What changes is
how full the EBR rows are. In release 2.0 a port used about a third of its
quadrant's sites, and the shared units took most of theirs from the middle of
rows 22 and 46. Now a port uses three quarters or more, and the shared units take
the sites that the ports leave. The regions were not narrowed to keep the middle
columns free for the queue manager, because that would leave a right port 48
sites for its 40 block RAMs and steer the placer where its timing does not ask.
The line buffers and the fetch ring of a port stay in its own quadrant, so the
segmenter's rotator and checksum loop never reach across the die.

Completion write path
---------------------

Completion payload is written into the fetch rings in the link_rx domain (8 ns)
from the link receiver in the lower left. The rings of ports 2 and 3 are more
than 60 columns away, so the write (enable, port, address and 64 data bits) is
registered at the output of the link core and once more in fetch before it
reaches a ring, and the placer is free to put the second register anywhere on
the way. The extra stage delays every ring write by one link_rx cycle, which the
tag-done event covers, since it crosses to the core through a FIFO that takes at
least three core cycles. The routed delay of each stage must meet the 8 ns
period like every other link_rx path.

Other paths
-----------

The card-to-host FIFO is written at the centre and read at the right edge, and the
posted FIFO is written at the left edge and read at the centre. Both are
dual-clock EBRs whose pointers cross through synchronizers, so their long wires
carry only data held in the memory and Gray-coded pointers, which the crossing
bounds in Clock and reset plan limit. Each port's TXC, TXD and TX_CTL output cells
and RXC input are fixed by the pin plan, and the MAC's FIFOs sit next to them in
the port's quadrant.
