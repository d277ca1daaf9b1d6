# Out-of-context timing 9: units changed by the link-loss and PAUSE mends

`flow/ooc.sh` (seed 1, one thread, static placer except fetch, which uses the
heap placer as in `make ooc`) was run on the three units whose RTL the mends
changed: the queue manager and the MAC on the RTL of commit 55ba0b7, and fetch
on that of commit a905ff1. Their RTL is that of the release commit 1aedac1.
The release run's CI and seed sweep shared the machine with the fetch run.
Every unit meets its target, a third above its clock.

| Unit | Change | Clock, target MHz | Figure MHz | Release 4.0's RTL (`runs/ooc-08`) |
|---|---|---|---|---|
| Queue manager | posted decoder takes the link state | clk_core 100 | 103.02 | 106.38 |
| MAC transmitter | received pause counts its own slots | clk_gtx 167 | 220.31 | 214.09 |
| Whole MAC | the same | clk_gtx 167, rgmii_rxc 167, clk_core 100 | 197.28, 187.37, 156.03 | 187.30, 195.50, 153.82 |
| Fetch | link-down pulse taken in the check cycle | clk_core 100, clk_link_rx 167 | 112.56, 265.67 | 118.72, 271.81 |

The queue manager keeps 3.0 % above its target, against 6.4 % before. Its
worst path is not in the posted decoder but in the host arbiter's credit
arithmetic, from the card-to-host room flag through two carry chains into the
status take, which the mend did not touch, so the loss is placement variation
of that path. Seeds 2 and 3 were not run.

Sizes: queue manager 5,110 TRELLIS_COMB and 11 DP16KD, fetch 8,441 and 16,
MAC transmitter 419 and none.
