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

Each port holds 40 block RAMs in its quadrant, and the device uses 178 of its
208 (Rates, sizes and margins, section Block RAMs). The stores of one port are
listed below with the instance names that the pre-place script matches after
synthesis (port 0 shown).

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

A port fills 40 of the 54 EBR sites of a left quadrant (74 %) and 40 of the 50
of a right one (80 %). The four ports take 160 sites and leave 48, 14 in each
left quadrant and 10 in each right one. The shared units need 18 of them: 6 for
the link FIFOs, 8 for the descriptor queues, and one each for the posted-write
staging, the counters, the status keep and the SRAM responses. The four block
RAMs of the card-to-host FIFO are held in the port 3 region (section Other
paths). The others are not held, so each takes a free site near its own logic. The line buffers and the
fetch ring of a port stay in its own quadrant, so the segmenter's rotator and
checksum loop never reach across the die.

The pre-place script reported these counts on the synthesized release 3.0
netlist, with nextpnr stopped before placement, and ``make check-fixed``
reports the same counts from the script's own tables (``runs/ooc-04``, section
Floorplan). A placed and routed release 3.0 netlist is not part of that record.

Changes from release 2.0
------------------------

Jumbo frames need larger stores on every port (specification, section Jumbo
frames), and the stores that grew are block RAMs that the floorplan holds in the
port's quadrant. The four regions, the pins beside them and the rule that only
block RAMs are held are those of release 2.0, and ``make check-fixed`` compares
the regions with releases 1.1 and 2.0. What moved is the content of each region.

.. list-table:: Block RAMs held in one port's region
   :header-rows: 1

   * - Store
     - Release 2.0
     - Release 3.0
     - Reason
   * - Line buffer
     - 4
     - 8
     - Four slots of 4 KB, so that a 9,018-byte frame spans at most three slots
   * - MAC transmit FIFO
     - 2
     - 8
     - 4,096 words of 36 bits, so that a 9,018-byte frame (2,255 words) is sent
       while the next one is stored whole
   * - Receive buffer
     - 4
     - 16
     - 4,096 words of 64 bits (32 KB), for a jumbo frame and the 2,328 words
       that can follow a PAUSE request
   * - MAC receive FIFO, fetch ring and flow cache
     - 8
     - 8
     - Unchanged. The receive FIFO now passes each frame on as it arrives
   * - Port total
     - 18
     - 40
     -

In release 2.0 a port took a third of its quadrant's sites (18 of 54, or 18
of 50), and 136 sites were free for the 18 shared block RAMs. Now the ports
leave 48 sites, so the shared block RAMs have far less choice, and those of the
queue manager and the link may be placed farther from their logic than before.
The regions did not have to grow, because every quadrant already offered at
least 50 sites for the 40 block RAMs of its port. They were not moved either,
because each must stay beside its port's RGMII balls, and a region that gave up
its middle columns to the shared units would hold a right port's 40 block RAMs
in fewer than 50 sites.

The pre-place script changed with the stores. In release 2.0 it held every
block RAM under a port's hierarchy and stopped only when a port matched none.
It now names each store with its count, and it stops on a store that matches no
block RAM or a different count, on a block RAM of a port that no store names,
and on a region with fewer EBR sites than the block RAMs it holds. A store that
grows again therefore stops the run until the script and this document are
brought up to date.

The larger transmit FIFO also changes a timing path next to the pins. Its
4,096 words take eight 2,048 × 9 block RAMs, two in depth and four in width,
and the read word passes a LUT that selects between the two in depth, where
release 2.0's two block RAMs fed the read-data register directly. Read from the
block RAM array, that path took 6.49 ns out of context, 5.05 ns of it the block
RAM's clock-to-output time (``runs/ooc-04``). Each block RAM's word is therefore
taken through the block RAM's own output register, 0.78 ns after the clock,
before the select and the fabric register, at the cost of one read cycle, and
the whole MAC meets its out-of-context target (``runs/ooc-06``). Because the
FIFO's block RAMs are held in the port's quadrant, the placer can put the
select LUT and the register beside them and the MAC's output cells.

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
bounds in Clock and reset plan limit.

The card-to-host FIFO's four block RAMs are held in the region of port 3, the
lower-right quadrant beside bank 3 and the link transmitter, and take four of
its ten free EBR sites. Placed freely, they sat mid-die: on two trial seeds of
release 3.0 at column 48, row 46, where clk_link_tx missed at 114.47 and
115.57 MHz through the CRC-32 beat terms (``runs/pnr-08``, ``runs/pnr-09``),
and in a trial sweep of release 4.0 between columns 37 and 62. There the
transmitter's beat stage register, which takes each beat before any logic,
was placed by the block RAMs and clk_link_tx missed at 120.92 MHz on seed 1
and met 125.20 MHz on seed 2, with 3.8 to 4.2 ns of routing from the stage
register to the CRC terms at column 88 (``runs/pnr-10``). The other shared
block RAMs are not held. The FIFO's write side is in the core domain, whose
75 MHz period leaves room for the longer wires from the centre.

Each port's TXC, TXD and TX_CTL output cells
and RXC input are fixed by the pin plan, and the MAC's FIFOs sit next to them in
the port's quadrant.
