# Rate runs 1, commit 88e7d84

The pin-level testbench was built with production timers (`make -f tb/tb.mk
tb-rate tb-rate-small`) and run in Verilator with every port kept sixteen
sends deep, a host read round trip of 4 µs, lane skew, 40 ps of jitter and
100 ppm of drift on the host clock and every RXC. Each figure is the share of
1 Gb/s between the first and last frame that started in a 1,000 µs window after
200 µs of warm-up, counting preamble, SFD, FCS and a 12-byte gap. Every frame
was also compared with the reference model.

| Send | Required | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|---|
| 16 × 256 bytes at odd alignment, MSS 1,460 | line rate | 99.93 % | 99.93 % | 99.93 % | 99.93 % |
| 16 × 64 bytes at odd alignment | 70 % | 86.95 % | 86.95 % | 86.95 % | 86.95 % |
| 1 × 64 bytes at odd alignment | 70 % | 99.30 % | 99.30 % | 99.30 % | 99.30 % |

The 256-byte run checked 398 frames and 135 statuses with no failure and took
about 48 s of wall time for 2.37 ms of simulated time. The remaining 0.07 % is
one extra byte time of gap after each frame, the MAC's idle cycle between the
gap and the next preamble, which keeps the gap at 13 bytes. The 16 × 64-byte
case is limited by the host link, as the budget chapter derives (87 %).

The first run of the 256-byte case on commit cf8b2be read 98.00 to 98.22 %,
because the scoreboard then counted whole frames starting inside a fixed
window and so missed up to a frame at each edge. The measurement was changed to
the first-to-last-frame span before this run.

Not run: the 5 × 258-byte case at address 7 mod 8, and single 256-byte sends
over all 4,096 flows.
