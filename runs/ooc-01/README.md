# Out-of-context timing 1, commit 98143d4

The three units the plan names were synthesized alone and placed and routed
out of context on the LFE5U-85F-7 with `make ooc` (`flow/ooc.sh`, seed 1), each
clock a third above its rate: 100 MHz for core logic and 167 MHz for 125 MHz
logic. The host link was timed at `host_link_core`, the module under the gearing
cells, because those cells cannot be placed without their pins. Fetch used the
heap placer, since out of context the static placer did not converge on its
distributed RAM within 36 minutes. `report_lines.txt` holds the report lines;
for each clock the first figure is the placer's estimate and the last the
routed result.

| Unit | Clock | Target MHz | Routed MHz | LUT4 and carry cells | EBR |
|---|---|---|---|---|---|
| segmenter (one port) | clk_core | 100 | 155.57 | 1,209 | 4 |
| fetch (four ports) | clk_core | 100 | 116.24 | 8,442 | 16 |
| fetch (four ports) | clk_link_rx | 167 | 281.69 | | |
| host_link_core | clk_core | 100 | 163.80 | 5,690 | 6 |
| host_link_core | clk_link_rx | 167 | 156.67 | | |
| host_link_core | clk_link_tx | 167 | 153.42 | | |

The segmenter's rotator and carry-save checksum are not on its critical path,
which runs from the copy queue's read pointer to the copy slot enable (6.4 ns).
Fetch's fetch-ahead pipeline closes with 16 % margin; its worst path runs from
the synchronized link-up flag into the request stage (8.6 ns).

The host link misses the unit target on both link clocks, though both pass
125 MHz. On link_tx the limit is the card-to-host FIFO's block RAM, whose read
output appears 5.05 ns after the clock because Yosys does not use the DP16KD
output register, so one routed hop to the next register leaves no room at
6 ns. On link_rx the limit is the control-word CRC-8 check feeding the framing
state. Three earlier attempts at the link (a parallel CRC and decode one stage
earlier, one-hot framing with registered next-word candidates, and split lane
alignment stages) raised the routed figures from 120 and 131 MHz to these.
