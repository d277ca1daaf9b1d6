Clock and reset plan
====================

The card runs from one 25 MHz board reference, two PLLs, the host's forwarded
link clock and the four PHY receive clocks. Every pair of clock domains is
treated as asynchronous, the outputs of one PLL included. Data crosses only
through dual-clock FIFOs, the dual-clock fetch rings and handshake or Gray-coded
synchronizers, and single control bits through two or three flops marked
``async_reg``. The 250 MHz edge clocks drive only the gearing cells, whose fabric
side runs on the CLKDIVF output of the same edge clock.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Used by
     - Netlist source
   * - ref
     - 25 MHz
     - Board oscillator on ball C2 (ULC_GPLL0T_IN)
     - PLL A, PLL B, power-on and PHY reset timers
     - ``ref_clk_25``
   * - core
     - 75 MHz
     - PLL B ``CLKOS``
     - Every engine, register bus, MDIO, update control, clock monitors
     - ``clocks.pll_b.CLKOS``
   * - sram
     - 100 MHz
     - PLL A ``CLKOS2``
     - SRAM controller and every SRAM I/O cell but the clock's
     - ``clocks.pll_a.CLKOS2``
   * - sram capture
     - 100 MHz, 4 ns after sram
     - PLL A ``CLKOS3``
     - The output cell of the forwarded SRAM clock only
     - ``clocks.pll_a.CLKOS3``
   * - gtx
     - 125 MHz
     - PLL A ``CLKOP`` (feedback)
     - Four MAC transmitters, TXD and TX_CTL output cells
     - ``clocks.pll_a.CLKOP``
   * - gtx90
     - 125 MHz, 2 ns (90°) after gtx
     - PLL A ``CLKOS``
     - The four TXC output cells only
     - ``clocks.pll_a.CLKOS``
   * - transmit edge
     - 250 MHz
     - PLL B ``CLKOP`` (feedback) through ECLKSYNCB
     - ODDRX2F cells of the link transmitter and its forwarded clock
     - ``clocks.pll_b.CLKOP``
   * - link_tx
     - 125 MHz
     - CLKDIVF (divide by 2) of the transmit edge clock
     - Link transmitter
     - ``link.tx_divider.CDIVX``
   * - receive edge
     - 250 MHz
     - Host's forwarded clock on PCLKT6_1 (H3) through ECLKSYNCB
     - IDDRX2F cells of the link receiver
     - ``link_rx_clk``
   * - link_rx
     - 125 MHz
     - CLKDIVF (divide by 2) of the receive edge clock
     - Link receiver, write ports of the four fetch rings, fetch tag-table read
     - ``link.rx_divider.CDIVX``
   * - rx0 to rx3
     - 125 MHz ±100 ppm
     - Each PHY's RXC on a PCLK ball of its own bank
     - One MAC receiver each
     - ``rgmii_rxc[0]`` to ``rgmii_rxc[3]``

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Input and feedback
     - VCO
     - Outputs (divider, phase)
   * - A
     - 25 MHz, ``CLKI_DIV`` 1, ``CLKFB_DIV`` 5 on ``CLKOP``
     - 500 MHz
     - ``CLKOP`` 4 (125 MHz), ``CLKOS`` 4 with one extra phase step (125 MHz, +2 ns),
       ``CLKOS2`` 5 (100 MHz), ``CLKOS3`` 5 with two extra phase steps (100 MHz, +4 ns)
   * - B
     - 25 MHz, ``CLKI_DIV`` 1, ``CLKFB_DIV`` 10 on ``CLKOP``
     - 750 MHz
     - ``CLKOP`` 3 (250 MHz), ``CLKOS`` 10 (75 MHz)

A coarse phase of ``DIV - 1`` gives zero phase, and each further step adds one VCO
period, which is 2 ns in PLL A. That step is a quarter of the 8 ns gtx period, so
``CLKOS`` of PLL A is the 90-degree copy. PLL A sits in the upper-left corner next
to the reference ball, and PLL B in the upper-right corner, fed over the primary
clock network.

The SRAM clock is the one place where the phase between two outputs of one PLL
is used. Its output cell runs on clk_sram_capture, so the SRAM edges come 4 ns
after the clk_sram edges and the read data meets the falling-edge capture on
clk_sram 11 ns after the SRAM edge that drives it (Timing budgets of the external
interfaces, section SRAM). The capture itself stays on clk_sram, because the
input, output and tristate registers of a DQ pin share the one clock of its I/O
cell, and nextpnr rejects a DQ pin whose IDDRX1F has another clock than its
ODDRX1F. No data passes between clk_sram_capture and clk_sram, so the two are
still treated as asynchronous, and the crossing table holds clk_sram_capture to
the SRAM clock's cell alone.

Reset sequence
--------------

Every domain reset is active high, asserted asynchronously and released through a
synchronizer on its own clock (three flops, or two in the link unit). Every
synchronizer flop starts asserted at configuration, so a domain is held in reset
from the start even when its reset request has not yet risen. At configuration
the power-on timer and the PHY hold timer start from their configuration values,
because the reference domain has no reset of its own.

In the link_rx domain the link receiver and its lane alignment each take a
registered local copy of ``rst_link_rx``, so that one synchronizer flop does not
drive the reset of the whole receiver. Each copy starts asserted at configuration,
is set asynchronously with ``rst_link_rx`` and is released one link_rx cycle after
it. Every link_rx port that accepts a transfer (the posted and tag-done FIFO write
sides and the fetch ring writes) is held closed by the receiver's own outputs,
which keep their reset values until the receiver has left reset and trained, so
the extra cycle opens no port early.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted while
     - Released
   * - ``rst_gtx``, ``rst_sram``
     - Power-on timer runs (4,096 ref cycles, 164 µs), or PLL A is out of lock
     - Three gtx or sram cycles after both end
   * - ``rst_core``
     - Power-on timer runs, or PLL B is out of lock
     - Three core cycles after both end
   * - ``rst_link_request`` (both link domains)
     - Core in reset, link_rx clock not running steadily, a link fault, and 15 core cycles after it
     - Two link_rx or link_tx cycles after it ends, three in the link receiver and lane alignment
   * - ``rst_rx[p]``
     - Core in reset, or RXC ``p`` not running steadily
     - Three RXC cycles after it ends
   * - ``port_flush[p]``
     - Core in reset, or RXC ``p`` stopped
     - When RXC ``p`` runs steadily and the port holds no send
   * - ``phy_reset_n[p]``
     - Core in reset, the PHY hold timer runs (262,144 ref cycles, 10.5 ms), or PHY_RESET bit ``p`` is set
     - One core cycle after all end

The clock monitors run in the core domain. Each divides its watched clock by 8
and samples the result through three flops, so an edge arrives every 32 ns (more
than two core periods) and none is missed. A clock with no edge for 300 core
cycles (4 µs) is stopped. It runs steadily again after 3,750 core cycles (50 µs)
of edges for the link_rx clock, and after 75,000 core cycles (1 ms) for an RXC.

After configuration, therefore, the PLLs lock and the timer ends after 164 µs, the
core, sram and gtx domains run, the link domains follow 50 µs after the host clock
is seen, and the link trains. The PHYs leave reset after 10.5 ms, and each port
is released 1 ms after its RXC starts. What a reset of one domain alone does to
the card and to the host is given in Specification of the segmentation offload
card, section Resets.

For simulation only, the top-level parameter ``SHORT_TIMERS=1`` shortens the
power-on, PHY hold, clock-monitor and training timers (the training timeout and
the dwell on each delay tap). Their figures are then free, and only their order
holds. The 100 µs read timeout keeps its length in every build.

Clock crossings
---------------

The table lists every crossing in the RTL. A Gray-coded pointer or count is
correct only when the routed delays of its bits differ by less than one period of
its source clock, and a handshake or quasi-static bus only when its data arrives
before the control that qualifies it, so those routed delays are the bounds that
the routed design must meet. Latency is counted in destination cycles.

The timing summary of every place-and-route run (``scripts/report_timing.py``)
lists the worst routed delay between each pair of clocks and fails a run whose
crossing delay reaches the period of the faster clock. In the seed sweep of
release 4.0 (commit 1aedac1) the largest was 7.37 ns, from the core to the
clk_rx[1] domain on seed 4, against 8 ns, and 6.20 ns on the committed seed 2. That check bounds the whole path; the skew between the bits of
one pointer is smaller and is not reported separately.

The structure of every crossing is checked on the synthesized netlist by
``make crossings`` (``scripts/check_crossings.py``), which ``make pack`` and
therefore CI run after synthesis. It gives every flop, block RAM port,
distributed RAM write port and gearing cell the domain of the netlist source
that its clock comes from (last column of the domain table), and traces every
data, clock-enable and reset input back through the logic to the registers
that drive it. A register that takes a signal from another domain passes only
if the last column of a row for that pair of domains names it, or names with
``from`` every register it takes from the other domain (the quasi-static
case). An asynchronous reset from another domain must also land in a chain of
reset flops, and logic that joins two registers of the other domain in front of
a listed register fails, because it can glitch. A pattern that matches no
crossing fails as well. In a pattern ``*`` matches any text and ``[low:high]``
any index in that range, and an unpacked array is flattened with element 0 in
its highest bits. A row may instead name its elements with ``clock only``.
Every element clocked by that row's source domain must then match one of them,
and each must take nothing but constants. Output pins and the delay controls of the DELAYF cells are
not checked. On commit 857a97c the check accepted 1,029 crossings and found
none unlisted (``runs/xcheck-01``).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal or FIFO
     - Mechanism
     - Bound
     - Receiving registers
   * - async
     - ref
     - PLL A and PLL B lock
     - Two flops
     - Lock changes are slow, latency 2
     - ``clocks.lock_a_ref[0]`` ``clocks.lock_b_ref[0]``
   * - ref
     - core, sram, gtx
     - Power-on and lock hold
     - ``reset_release``, asynchronous assert, three-flop release
     - Release 3 cycles after the hold ends
     - ``clocks.core_release.chain[*]`` ``clocks.gtx_release.chain[*]`` ``clocks.sram_release.chain[*]``
   * - async, ref
     - core
     - PLL locks (STATUS register), PHY hold
     - Two flops each
     - Latency 2
     - ``clocks.lock_a_core[0]`` ``clocks.lock_b_core[0]`` ``clocks.phy_hold_core[0]``
   * - core
     - rx0 to rx3
     - ``rx_hold`` to ``rst_rx[p]``
     - ``reset_release`` in the rx domain
     - Release 3 RXC cycles after the hold ends
     - ``clocks.g_port[*].rx_release.chain[*]``
   * - rx0 to rx3, link_rx
     - core
     - Clock monitors
     - Watched clock divided by 8, three flops, edge detect
     - Half period of the divided clock 32 ns, more than two core periods
     - ``clocks.g_port[*].rx_monitor.sampled[0]`` ``clocks.link_monitor.sampled[0]``
   * - core
     - link_rx, link_tx
     - ``rst_link_request``
     - ``link_sync_reset``, asynchronous assert, two-flop release, then a local copy in the link receiver and lane alignment
     - Release 2 cycles after the request ends, 3 behind the local copies
     - ``link.core.rx_reset_synchronizer.*`` ``link.core.tx_reset_synchronizer.*``
   * - link_rx, core
     - core, link_rx
     - Posted FIFO, 512 × 66 bits
     - ``link_fifo``, Gray pointers through two flops, packet committed at its end, both sides reset together
     - Pointer bit skew below 8 ns, latency 3
     - ``link.core.posted_fifo.commit_pointer_synchronizer.meta[*]`` ``link.core.posted_fifo.read_pointer_synchronizer.meta[*]`` ``link.core.posted_fifo.inferred.memory.*`` ``link.core.posted_fifo.*_reset_bridge.*``
   * - core
     - link_tx
     - Posted words freed, 16-bit count
     - ``link_sync_count``, Gray count through two flops, at most one step a core cycle
     - Bit skew below 13.3 ns
     - ``link.core.posted_freed_synchronizer.gray_synchronizer.meta[*]``
   * - core
     - link_tx
     - Register-read slots freed, 8-bit count
     - ``link_sync_count``
     - Bit skew below 13.3 ns
     - ``link.core.reg_read_freed_synchronizer.gray_synchronizer.meta[*]``
   * - link_rx, core
     - core, link_rx
     - Tag-done FIFO, 8 × 7 bits
     - ``link_fifo``, committed on each entry
     - Pointer bit skew below 8 ns, latency 3
     - ``link.core.tag_done_fifo.commit_pointer_synchronizer.meta[*]`` ``link.core.tag_done_fifo.read_pointer_synchronizer.meta[*]`` ``link.core.tag_done_fifo.inferred.memory_data[*]`` ``link.core.tag_done_fifo.*_reset_bridge.*``
   * - link_rx
     - core
     - Fetch rings, 1,024 × 64 bits each
     - Dual-clock EBR, written in link_rx and read in core only after the read's tag-done entry has crossed
     - Last ring write at least 3 core cycles (40 ns) before the read
     - ``fetcher.port[*].ring.memory.*``
   * - core
     - link_rx
     - Fetch tag table (ring base and span of each tag)
     - Distributed RAM written in core at the grant and read in link_rx when the completion arrives
     - Written at least one host round trip (1 µs or more) before it is read
     - ``fetcher.tag_lookup_base[*]`` ``fetcher.tag_lookup_words[*]``
   * - link_rx, core
     - core, link_rx
     - Link state, credit limits, host's last statuses (93 bits)
     - ``link_sync_bus``, toggle request and acknowledge through two flops each
     - Data delay below 13.3 ns, latency about 4
     - ``link.core.state_synchronizer.request_synchronizer.meta`` ``link.core.state_synchronizer.acknowledge_synchronizer.meta`` ``link.core.state_synchronizer.destination_data[*]``
   * - link_rx
     - core
     - Epoch
     - Two flops, level
     - Changes at the start of training, more than 20 µs before ``link_up``
     - ``link.core.epoch_synchronizer.meta``
   * - link_rx
     - link_tx
     - Receiver training state (restart toggle, aligned, peer alive, ready, peer ready)
     - Registered in link_rx, then two flops a bit, each bit used alone
     - Each level held for many cycles, latency 2 after the link_rx register
     - ``link.core.rx_state_synchronizer.meta[*]``
   * - link_tx
     - link_rx
     - Transmitter up
     - Registered in link_tx, then two flops
     - Latency 2 after the link_tx register
     - ``link.core.tx_up_synchronizer.meta``
   * - link_rx, link_tx
     - link_tx, link_rx
     - Each link domain's reset, as a level for the other domain
     - Two flops (``rx_reset_level_synchronizer``, ``tx_reset_level_synchronizer``)
     - Held for the whole reset, latency 2
     - ``link.core.rx_reset_level_synchronizer.meta`` ``link.core.tx_reset_level_synchronizer.meta``
   * - core, link_tx
     - link_tx, core
     - Card's last accepted send ids (68 bits)
     - ``link_sync_bus``
     - Data delay below 8 ns
     - ``link.core.last_id_synchronizer.request_synchronizer.meta`` ``link.core.last_id_synchronizer.acknowledge_synchronizer.meta`` ``link.core.last_id_synchronizer.destination_data[*]``
   * - core, link_tx
     - link_tx, core
     - Card-to-host FIFO, 512 × 130 bits
     - ``link_fifo``, whole packets only, both sides reset together, read through the block RAM output register
     - Pointer bit skew below 13.3 ns, latency 3, and one more read cycle for the output register
     - ``link.core.c2h_fifo.commit_pointer_synchronizer.meta[*]`` ``link.core.c2h_fifo.read_pointer_synchronizer.meta[*]`` ``link.core.c2h_fifo.registered.block[*].ram`` ``link.core.c2h_fifo.*_reset_bridge.*``
   * - core, gtx
     - gtx, core
     - MAC transmit FIFO, 4,096 × 36 bits, each port
     - ``mac_frame_fifo``, Gray pointers through two flops, frame committed at its end, both sides reset together, each side open only when the other is out of reset, read through the block RAM output registers
     - Pointer bit skew below 13.3 ns, latency 2, and one more read cycle for the output register
     - ``g_port[*].port_mac.transmit_fifo.commit_gray_sync[13:25]`` ``g_port[*].port_mac.transmit_fifo.read_gray_sync[13:25]`` ``g_port[*].port_mac.transmit_fifo.registered.block[*].ram`` ``g_port[*].port_mac.transmit_fifo.read_release.chain[*]`` ``g_port[*].port_mac.transmit_fifo.write_release.chain[*]``
   * - core
     - gtx
     - PAUSE request, each port
     - Three flops, level
     - Latency 3
     - ``g_port[*].port_mac.request_sync[0]``
   * - core
     - gtx
     - Transmit enable (PORT_CONTROL bit 0), each port
     - Two flops, level, cleared to disabled by the gtx reset
     - Latency 2
     - ``g_port[*].port_mac.transmit_enable_sync[0]``
   * - core
     - gtx
     - PAUSE quanta and MAC address (64 bits), each port
     - Quasi-static, three flops, taken when two samples agree
     - Stable for 3 gtx cycles before use
     - ``g_port[*].port_mac.setting_sync[128:191]``
   * - rx0 to rx3
     - gtx
     - PAUSE received (toggle) and its quanta (16 bits)
     - Toggle through three flops, quanta held until the next PAUSE frame
     - Quanta stable for at least 672 ns after the toggle
     - ``g_port[*].port_mac.pause_gtx_sync[0]`` from ``g_port[*].port_mac.receiver.held_quanta[*]``
   * - rx0 to rx3, core
     - core, rx0 to rx3
     - MAC receive FIFO, 1,024 × 36 bits
     - ``mac_frame_fifo`` in cut-through mode, whose commit registers follow every write, so the Gray write pointer crosses through two flops one step at a time. Nothing is taken back, and both sides reset together
     - Pointer bit skew below 8 ns, latency 2
     - ``g_port[*].port_mac.receive_fifo.commit_gray_sync[11:21]`` ``g_port[*].port_mac.receive_fifo.read_gray_sync[11:21]`` ``g_port[*].port_mac.receive_fifo.inferred.memory.*`` ``g_port[*].port_mac.receive_fifo.read_release.chain[*]`` ``g_port[*].port_mac.receive_fifo.write_release.chain[*]``
   * - rx0 to rx3
     - core
     - PAUSE received (toggle) for PAUSE_RECEIVED
     - Three flops, edge detect
     - PAUSE frames at least 672 ns apart
     - ``g_port[*].port_mac.pause_core_sync[0]``
   * - gtx
     - core
     - PAUSE sent (toggle) for PAUSE_SENT
     - Three flops, edge detect
     - PAUSE frames at least 672 ns apart
     - ``g_port[*].port_mac.sent_core_sync[0]``
   * - core, sram
     - sram, core
     - SRAM request queue, 16 × 56 bits
     - ``sram_crossing_fifo``, Gray pointers through two flops
     - Pointer bit skew below 10 ns, latency 3
     - ``sram.request_queue.write_gray_meta[*]`` ``sram.request_queue.read_gray_meta[*]`` ``sram.request_queue.read_data[*]``
   * - sram, core
     - core, sram
     - SRAM response queue, 512 × 36 bits
     - ``sram_crossing_fifo``
     - Pointer bit skew below 10 ns, latency 3
     - ``sram.response_queue.write_gray_meta[*]`` ``sram.response_queue.read_gray_meta[*]`` ``sram.response_queue.memory.*``
   * - sram
     - core
     - sram reset, and the sram side running
     - Reset held through three flops (``sram_reset_pulse`` at its end), running flag through two
     - Latency 3
     - ``sram.sram_reset_in_core[*]`` ``sram.sram_running_in_core[0]``
   * - core
     - sram
     - core reset
     - Two flops, asynchronous assert
     - Latency 2
     - ``sram.core_reset_in_sram[*]``
   * - async
     - core
     - MDIO input, flash MISO
     - Two flops each
     - Sampled 2 core cycles late, allowed for in Timing budgets of the external interfaces
     - ``clocks.mdio.mdio_sync[0]`` ``clocks.flash.miso_sync[0]``
   * - sram capture
     - sram
     - Forwarded SRAM clock, against the read capture
     - No data crosses. clk_sram_capture clocks only the SRAM clock's ODDRX1F, whose inputs are constants, and read data returns through the pads into the DQ input cells on clk_sram
     - Fixed phase of 4 ns from PLL A, no routed path between the domains, read window in Timing budgets of the external interfaces
     - clock only ``sram.clock_forward``
   * - async
     - sram, rx0 to rx3, receive edge
     - SRAM read data, RGMII receive data and control, link receive lanes
     - Input register or gearing cell on the interface's own clock
     - Setup and hold in Timing budgets of the external interfaces
     - ``sram.g_data[*].data_in_cell`` ``g_port[*].port_mac.g_rxd[*].data_in`` ``g_port[*].port_mac.control_in`` ``link.rx_lane[*].gearing``
   * - receive edge, link_tx
     - link_rx, transmit edge
     - IDDRX2F and ODDRX2F gearing
     - Hard cells clocked by the edge clock and its own CLKDIVF
     - Not a crossing, both clocks come from one edge clock
     - ``link.rx_lane[*].gearing`` ``link.tx_lane[*].gearing`` ``link.tx_clock_gearing``

The receive check runs entirely in the core domain and adds no crossing, since
its input is the core side of the MAC receive FIFO. RX_OVERSIZE is counted from
a core-domain pulse of the MAC's core side and adds none either.
