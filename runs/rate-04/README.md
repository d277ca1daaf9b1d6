# Rate run 4, exact receive judgement, commits cc22a03 and a44ea10

The long cases judged received frames by their share of line rate between the
first and last delivery in the window, against a mark of 99 %. A card that
delivers half a percent below line rate falls about 2.5 KB a port behind over
the 4 ms window, and that mark passes it. Commit cc22a03 replaces the mark with
the judgement of Rates, sizes and margins, section Received-frame latency: every
frame whose FCS ends at the receive pins in the window reaches the host within
its latency bound, and the wire bytes delivered equal the byte times of the
span at the pins exactly. Commit a44ea10 raised the bound from 28.8 to 35.2 µs
for a 1,514 or 1,518-byte frame, when the sum at the link's word rate proved no
bound for frames of several packets (release 3.0). The RTL is that of release
2.0.

The long-run testbench was built with production timers and the link packet
word check (`make -f tb/tb.mk tb-long-build`), and the cases ran three at a
time in Verilator, seed 1, with the warm-up and the 4,000 µs window of rate run
2. `receive_load` ran in the short-timer build (`make -f tb/tb.mk tb-build`),
where it now judges its 300 µs window the same way.

## Receive figures

Every port of every case delivered 100.0000 % of line rate: 325 frames of the
window, 498,960 byte times at the pins from the first frame's end to the last
for 498,960 wire bytes delivered, no PAUSE frame and the partner never idle.
The latency is the largest of the window, from the end of the FCS at the pins to
the packet's trailer at the host.

| Case | Port 0 | Port 1 | Port 2 | Port 3 | Bound | Wall time |
|---|---|---|---|---|---|---|
| `long_receive` | 15.63 µs | 18.25 µs | 10.51 µs | 13.07 µs | 35.22 µs | 122 s |
| `long_64x16_receive` | 16.53 µs | 19.47 µs | 10.58 µs | 13.58 µs | 35.22 µs | 172 s |
| `long_64x1_receive` | 16.78 µs | 19.84 µs | 10.64 µs | 13.78 µs | 35.20 µs | 204 s |
| `long_vxlan_64x16_receive` | 16.53 µs | 19.47 µs | 10.58 µs | 13.58 µs | 35.22 µs | 191 s |
| `long_vxlan_64x1_receive` | 16.33 µs | 19.27 µs | 10.64 µs | 13.64 µs | 35.22 µs | 182 s |
| `receive_load` (300 µs, 24 frames a port) | 13.50 µs | 16.46 µs | 19.46 µs | 10.57 µs | 35.20 µs | 18 s |

These runs were judged against the bound of commit cc22a03, 28.8 µs, which every
frame met. The latencies do not depend on the bound.

The four partners start together and stay in step, so each port's frames meet
the arbiter at the same point of its turn. A port's latency then hardly moves
(at most 0.6 µs between its smallest and largest), and the ports lie one packet
time (2.6 µs) apart, from 10.5 µs for the port served first to about 19.8 µs
for the one served last. The largest is 56 % of the bound. With the send traffic
of the 64-byte cases the latency grows by up to 1.6 µs, the read requests and
statuses that go ahead of received frames. Every case passed its other checks
as before, and the port and link counters read as expected.

In `phy_stop_receive`, whose host withholds credits for part of the window,
every port that keeps running sent PAUSE in the window, so the span is not held
to line rate there. Each delivered every frame of the window by its close plus
the bound (79, 78 and 80 frames), with latencies up to 43.5 µs while credits
were withheld. The case passed in 135 s. `pause_hold` (102 s),
`retrain_receive` (108 s) and `retrain_host_lane` (122 s) share the changed
frame bookkeeping and passed with the figures of release 2.0, and
`make -f tb/tb.mk tb-long-faults` caught its eight planted faults (5 min 52 s,
three at a time).

## Seen to fail

Two runs were made on bad inputs.

| Bad input | Result |
|---|---|
| `long_receive +receive_free_delay_ns=59650`: the host returns receive credits 59.65 µs after each packet, which holds delivery about 0.6 % below line rate | 99.38 to 99.40 % of line rate by delivery times, which the 99 % mark passes. On every port "FAIL receive rate: port 0 receive: 324 of 325 frames that ended at the pins in the window reached the host by its close plus their bound" and "FAIL latency: port 0 receive: 92 of 325 frames reached the host later than their bound after their end at the pins or never, the largest latency 43.08 us against 35.22 us" (ports 1 to 3: 45.71, 36.23 and 39.61 µs, 141, 16 and 55 frames late), 2,953 passed, 16 failed, 104 s. Built from commit 98baa11 with the bound of a44ea10 |
| `phy_stop_receive +plant_bad_fcs=0`, one frame with a bad FCS on port 0 at the stop | "FAIL receive rate: port 0 receive over 1,000 us around the stop: 79 of 80 frames that ended at the pins in the window reached the host by its close plus their bound", beside the frame count and RX_FCS_ERRORS, 5,613 passed, 3 failed |

The first run also failed for PAUSE. The backlog reached the PAUSE level on
each port in the second half of the window (first on port 1 at 2,949 µs, the
window ran from 1,475 to 5,475 µs and the traffic began at 1,175 µs), and each
port sent one request and its release after the window. On release
2.0 the request level is crossed once about one frame waits in the receive
buffer, so a deficit of this size raises PAUSE too, and the old case would have
failed this run on PAUSE even though its 99 % mark passed.

Two earlier settings of the same option, run against the bound of cc22a03, show
where the judgement stops seeing a deficit. With 59.5 µs delivery ran 0.32 %
below line rate: ports 0 and 1 reached 30.15 and 32.91 µs and sent PAUSE, while
ports 2 and 3 reached 23.81 and 26.95 µs and sent no PAUSE. Against the present
bound of 35.2 µs ports 0 and 1 still fail for their PAUSE frames, and ports 2
and 3 pass, so a deficit of 0.32 % over this window goes unseen on them (not
rerun). With 58.5 µs the credits never ran short and the run passed with the
figures of `long_receive`.

## Not run

The netlist was not run with the new judgement, and only seed 1 was run. The
0.5 µs allowance in the bound for the rx-domain commit, the link crossing and
the host's deserializer was not measured alone. No case fills the card-to-host
FIFO, which the bound takes as full.
