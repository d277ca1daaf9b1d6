# Rate run 6, UDP long cases of release 4.0, commit b1dc96d

This run is the first of the UDP long cases. It ran `make -f tb/tb.mk
tb-long-udp TB_LONG_JOBS=3` at commit b1dc96d, whose own RTL is still that of
release 3.0, with the RTL tree of commit e6079a0 put in its place through
`TB_RTL`. That tree holds the header generator with UDP flows (commit db0fdfb)
and reads VERSION 0x0004_0001. The cases ran three at a time, seed 1, on a
machine shared with other jobs, and the target took 17 min 34 s after its
build. Every case passed.

## Results

Every port's send share over the 4,000 µs window was 100.0000 % of line rate,
every judged gap 12 byte times, and every port delivered the frames it
received at exactly line rate with no PAUSE frame, no drop and no CRC error.

| Case | Send frames a port in the window | Largest receive latency against its bound | Simulated | Wall time |
|---|---|---|---|---|
| `long_udp_1316` | 363 to 364 | 39.5 % | 7.83 ms | 331 s |
| `long_udp_1472` | 324 to 329 | 39.5 % | 7.80 ms | 335 s |
| `long_udp_256` | 458 to 459 | 40.4 % | 6.18 ms | 243 s |
| `long_udp_8972` | 59 to 60 | 70.6 % (66.16 µs against 93.70 µs, 9,018-byte frames) | 7.65 ms | 325 s |
| `long_udp_258_8972` | 118 to 119 | 40.0 % | 6.16 ms | 339 s |
| `long_udp_tcp` | 402 to 404 | 40.2 % | 6.19 ms | 332 s |
| `long_udp_vxlan` | 327 to 331 | 39.5 % | 7.56 ms | 394 s |
| `long_udp_smallest_mss` | see below | 39.5 % | 15.08 ms | 644 s |

## Smallest line-rate MSS

`long_udp_smallest_mss` held exactly 100 % of line rate on every port at each
of its eight steps, with every gap after a queued frame at 12 byte times:

```
figure smallest line-rate MSS over 42-byte IPv4 UDP headers: MSS 40 (the smallest step, so the figure is an upper bound), MSS tried 1316, 512, 256, 188, 128, 94, 64, 40
```

| MSS | Frames a port in the 400 µs window | Share of line rate |
|---|---|---|
| 1,316 | 35 to 36 | 100.0000 % |
| 512 | 85 to 86 | 100.0000 % |
| 256 | 154 to 155 | 100.0000 % |
| 188 | 196 | 100.0000 % |
| 128 | 256 to 257 | 100.0000 % (measured) |
| 94 | 311 to 312 | 100.0000 % (measured) |
| 64 | 383 to 384 | 100.0000 % (measured) |
| 40 | 470 to 471 | 100.0000 % (measured) |

The measured figure is therefore MSS 40 or less, 82-byte frames. MSS below 40
was not tried, because a 64 KB send at such an MSS holds a port for well over
a millisecond and the step before each window grows with it.

## Checks seen to fail

The cases were run on the release 3.0 RTL of commit b1dc96d, which rejects
control word bit 11 as a reserved bit. `long_udp_1316` (300 µs window) failed on its
image check, and on the rate and gap checks with no send frame in the window
on any port, while every received frame was delivered. `long_udp_smallest_mss`
(two steps) failed on its image check, found no full datagram of MSS 1,316 on
any port within 5,000 µs and stopped stepping, and failed its smallest-MSS
check with no step held. The two planted entries of
`tb-long-faults` were run alone on the UDP RTL with a 300 µs window:
`udp_rate_mark` (`+long_target=1.01` in `long_udp_1316`) failed the rate check
on every port at 100.0000 %, and `udp_smallest_mark` (the same target in
`long_udp_smallest_mss`, two steps) failed the rate check at MSS 1,316 and
512 and the smallest-MSS check with no step held.

## Not run

The full `tb-long-faults` target and `make rate` were not run. The cases have
not run on the header generator after commit e6079a0. After this run, the
smallest-MSS case stops stepping once a port sends no full datagram of a step
within 5,000 µs, in place of waiting through each step. It was run again on
the UDP RTL on two steps only, where both held line rate and the smallest-MSS
check failed as it must, because MSS 188 was not reached.
