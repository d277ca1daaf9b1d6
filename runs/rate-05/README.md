# Rate run 5, release 3.0 long cases, commit 4065cfd

This run is the first of the jumbo long cases on the release 3.0 RTL. It ran
`make rate` from a clean checkout of commit 4065cfd, whose RTL is that of the
release 3.0 merge (e990256). `make rate` builds the rate, short-timer and
long-run testbenches and runs, one target after another, `tb-rate`,
`tb-flash-sector`, `tb-long`, `tb-long-vxlan`, `tb-long-jumbo` and
`tb-long-faults`, the long targets six cases at a time, seed 1, with the
warm-up of 300 µs and the 4,000 µs window in four parts of rate run 2. The
whole step took 56 min 10 s (3,370 s) on a machine shared with other jobs,
and it failed (exit status 2) on one planted fault of `tb-long-faults`. In
`make full` it runs beside the P&R seeds, coverage, the netlist smoke test
and the four-state runs, so expect it to take longer there.

## Results

| Target | Result line | Wall time |
|---|---|---|
| `tb-rate` | 564 passed, 0 failed, 100.0000 % of line rate on every port | 2 min 27 s |
| `tb-flash-sector` | 102 passed, 0 failed | 8 min 0 s |
| `tb-long` | 19 passed, 0 failed | 17 min 56 s |
| `tb-long-vxlan` | 8 passed, 0 failed | 11 min 5 s |
| `tb-long-jumbo` | 9 passed, 0 failed | 11 min 35 s |
| `tb-long-faults` | 9 passed, 1 failed (`pause_ignored: NOT caught`) | 5 min 8 s |

Each wall time includes the target's testbench build (about 1 to 2 minutes),
and the long targets run six cases at a time, so a target takes about as long
as its slowest two or three cases.

The 64-byte sends stay at or above 70 % on the release 3.0 RTL:
`long_64x16_receive` sent 86.94 to 86.95 % of line rate on every port while
every port received 1,514 and 1,518-byte frames at exactly line rate, and
`long_64x1_receive`, `long_flows_64`, `long_flows_64_large` (99.68 to
99.69 %) and `long_flows_reused_large` did the same for single 64-byte sends.
The largest receive latency of those cases was 16.38 µs against the bound of
35.22 µs, where release 2.0 reached 19.84 µs (rate run 4), because the release
3.0 receive path stores frames as they arrive.

## Planted fault not caught

`pause_ignored` lets the partner of port 0 in `retrain_receive` ignore PAUSE
without telling the case, which must then fail because a port behind a partner
that should honor PAUSE drops frames. On release 3.0 it dropped none:

```
figure retrain receive port 0: 160 frames offered, 160 delivered, 0 lost with the link, 0 dropped for room, RX_FRAMES 160, RX_DROPPED 0, PAUSE_SENT 2, partner ignores PAUSE, PAUSE from 91.6 us after the fault to 826.6 us after link up
```

The link was down for 232 µs. Port 0 requests PAUSE once 1,664 of its 4,096
buffer words are in use, about 100 µs into the outage at line rate, and its
remaining 2,432 words take another 156 µs to fill, so the 32 KB buffer of
release 3.0 holds the whole outage. With the 8 KB buffer of release 2.0 the
same entry was caught (rate run 4). The card is right, and the planted input
is no longer a fault for it. The entry stays in the list. Since commit 0a53bc8
`tb-long-faults` still runs and shows it, but leaves it out of its count as
seen by no check of its case on this image. The check of
`retrain_receive` for frames dropped behind a partner that honors PAUSE is
therefore not seen to fail on release 3.0, although the planted fault
`pause_hold_ignored` fails the same kind of check in the PAUSE hold case.

After this run `retrain_receive` gained `+credit_hold_us=N`, which withholds
host receive credits for N µs once the link is up again, and `tb-long-faults`
a further entry, `pause_ignored_held` (`+plant_ignore_pause=0,+credit_hold_us=300`),
beside the one that is not caught. It was run alone on a 300 µs window and
failed as it should: port 0 dropped 18 of 187 frames, which the scoreboard and
the count of frames dropped behind a partner that honors PAUSE caught (5,187
passed, 122 failed). The same case with `+credit_hold_us=300` and no planted
fault passed (5,099 passed, 0 failed), with port 3, whose partner ignores PAUSE
by the case's own setting, dropping 18 frames. `make rate` was not run again,
but `make -f tb/tb.mk tb-long-faults TB_LONG_JOBS=6` was, at commit 5c1e99a,
in 6 min 49 s: "10 passed, 1 failed", `pause_ignored` not caught and
`pause_ignored_held` caught.

## Jumbo cases

Send share is the share of line rate at the transmit pins over the window,
the same on every port unless a range is given. Receive latency is the largest
of the window's frames, from the end of the FCS at the receive pins to the
packet's trailer at the host, against the bound of Rates, sizes and margins,
section Received-frame latency, as that section gave it at the time, 74.08 µs for
a 9,018-byte frame. The bound has since been derived again (93.7 µs).
Every receiving port delivered 55 frames of the window at exactly 100 % of line
rate (488,268 byte times for 488,268 wire bytes), with no PAUSE frame.

| Case | Send share | Send frames a port | Receive latency, ports 0 to 3 | Largest against the bound | Wall time |
|---|---|---|---|---|---|
| `long_jumbo_64k` | 100.0000 % | 59 to 60 | | | 406 s |
| `long_jumbo_256` | 100.0000 % | 119 to 120 | | | 335 s |
| `long_jumbo_mix` | 100.0000 % | 197 to 200 | | | 409 s |
| `long_jumbo_vxlan` | 100.0000 % | 59 | | | 395 s |
| `long_jumbo_receive` | 100.0000 % | 59 to 60 | 64.67, 66.16, 61.79, 63.21 µs | 89.3 % | 404 s |
| `long_jumbo_64x16_receive` | 77.59 to 77.61 % | 352 | 70.65, 72.30, 67.37, 68.97 µs | 97.6 % | 304 s |
| `long_jumbo_64x1_receive` | 96.90, 95.65, 94.14, 92.84 % | 3,269 to 3,412 | 71.60, 73.26, 68.34, 70.06 µs | 98.9 % | 224 s |

A port's latency moves by at most 1.3 µs over the window. Every send window of
line rate had every judged gap at exactly 12 byte times.

In `pause_hold_jumbo` (227 s) every port requested and released PAUSE in each
of the five cycles, all ten PAUSE frames a port went out right behind a send
frame, and no frame was lost (21 or 22 offered a port). In
`pause_hold_jumbo_ignored` (300 s) port 3 dropped 15 of its 58 frames and
counted them in RX_DROPPED, and the other ports lost none.

`long_jumbo_64x16_receive` and `long_jumbo_64x1_receive` are new. They send
64-byte sends on the jumbo flows, sixteen fragments a send or one, while every
port receives tagged 9,018-byte frames back to back. Sixteen fragments a send
reach 77.6 % of line rate, about nine points below the same sends under 1,514-byte
frames, and single sends 92.8 to 96.9 % against 100 %. Both stay above 70 %.

The receive latency of a 9,018-byte frame is close to its bound. The four
partners start together, so the four ports commit their frames at about the
same time, and the card-to-host arbiter then takes one packet of each port in
turn. Each frame's last packet therefore leaves after about four frames' worth
of packets (4 × 1,138 words, 58 µs at the link's word rate), and the read
requests and statuses of the 64-byte sends go ahead of them. The largest
latency was 73.26 µs on port 1 of `long_jumbo_64x1_receive`, 98.9 % of the
bound. The bound's derivation counts one packet of each other port ahead of
the frame, but a five-packet frame can wait behind one packet of each other
port for every packet of its own. The latencies stay within the bound because its
commit term (the frame read at one word a core cycle, 30.3 µs) no longer
applies to release 3.0's receive path, which stores a frame as it arrives.
The derivation in the budget chapter should be redone for frames of several
packets before the margin is relied on.

## Fixes before the run

`tb-long-jumbo` was first run on the merged RTL at commit e990256
(`make -f tb/tb.mk tb-long-jumbo TB_LONG_JOBS=6`). Six cases passed, with the
figures above, and `pause_hold_jumbo_ignored` failed:

```
FAIL receive count: port 3: no frame dropped behind a partner that ignores PAUSE
figure PAUSE hold receive port 3: 38 frames offered, 38 delivered, 0 lost, RX_FRAMES 38, RX_DROPPED 0, PAUSE_SENT 10, partner ignores PAUSE
```

The card was right. The case withheld credits only 40 µs after the last port
had sent PAUSE, and port 3 had sent its own PAUSE 40 to 60 µs before that. The
release 3.0 receive buffer still has 2,431 words (19,448 bytes) free when the
request is made. The partner fills them in about 156 µs, and a frame is dropped
only once it does not fit, which can take one more 9,022-byte frame (72 µs).
Port 3's request came at most about 170 µs before the credits returned (its
PAUSE frame can also wait behind one send frame), so a drop was never assured,
and none happened. With the 8 KB buffer of release 1.1 the same hold dropped
8 of 100 frames on port 3 (release 1.1 run record). The PAUSE hold cases now
withhold credits 250 µs after the last PAUSE when a partner ignores it (commit
4065cfd).

With the longer hold the port behind the ignoring partner then stayed above
the release level for the whole 400 µs that the case allowed (with 1,514-byte
frames it released only after the partners stopped). Its partner goes on
sending at line rate, and the other three ports resume at line rate too, so the
full buffer drains only at its share of the link's spare capacity. The case
now allows 1,500 µs for the release where a partner ignores PAUSE.

| Case | Before | After |
|---|---|---|
| `pause_hold_jumbo_ignored` | 4,618 passed, 1 failed, no frame dropped on port 3 | 5,565 passed, 0 failed, 15 of 58 frames dropped on port 3 and counted in RX_DROPPED, released 240 to 437 µs after the credits came back |
| `pause_hold_ignored` (250 µs hold, 400 µs release) | 10,156 passed, 6 failed, five release time-outs, port 3 requested and released PAUSE once in five cycles | 12,808 passed, 0 failed, 59 of 467 frames dropped on port 3, released 674 to 696 µs after the credits came back |

`pause_hold_ignored` was not run with the old 40 µs hold on release 3.0. Port
3 of that case makes its request at about the same time as the others, so it
would have been held at most about 60 µs, against the 156 µs that the buffer
needs, and the case would have failed in the same way.

## Seen to fail

The two new cases use the send and receive judgements of the other long cases.
Each was run on a bad input over the full window, on commit 3d1ddec's
testbench, which differs from 4065cfd only in the PAUSE hold cases.

| Bad input | Result |
|---|---|
| `long_jumbo_64x16_receive +receive_free_delay_ns=55000`, credits returned 55 µs after each packet | 99.27 % of line rate by delivery times on every port, which a 99 % mark would pass. "FAIL latency: port 0 receive: 55 of 55 frames reached the host later than their bound after their end at the pins or never, the largest latency 107.10 us against 74.08 us", ports 1 to 3 at 102.17, 103.77 and 105.43 µs, port 0 also 54 of 55 frames by the window's close plus the bound, and ports 0, 2 and 3 sent PAUSE late in the window |
| `long_jumbo_64x16_receive +receive_free_delay_ns=60000` | 92.6 % of line rate delivered and frames dropped once the buffer filled, because the partner of a rate case ignores PAUSE. The scoreboard failed first, then the delivery, latency and PAUSE checks |
| `long_jumbo_64x16_receive +round_trip_ns=13000`, a host read round trip of 13 µs against the 12.6 µs that sixteen 64-byte reads cover at 70 % | "FAIL rate: port 0 send: 46.6043 % of line rate, 266406 byte times short of the wire arithmetic", and the same on ports 1 to 3 |

`tb-long-faults` now carries two planted faults on the new case,
`jumbo_receive_late` (`+receive_free_delay_ns=100000`) and
`jumbo_small_send_slow` (`+round_trip_ns=30000`), both caught in this run (see
the result line above).

## Not run

Only seed 1 was run, and the netlist was not run with the long cases. No case
fills the card-to-host FIFO, which the latency bound takes as full, and no
case offsets the four partners so that frames of one port meet the arbiter
while the other ports are idle. `tb-rate-small` is not part of `make rate` and
was not run. The latency bound for frames of several packets was not derived
again, see above.
