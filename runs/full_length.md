# Full-Length Run

`make full-length` runs the whole design, `bfc_top` with the device parameters except
the second (`tb/README.md`, section 8), over one covariance integration of 0.1 s and
checks what it sends on the RGMII pins and what crosses the SDRAM pins. Two runs are
recorded. The run of section 1 adds one transient window and the SDRAM rates to the
case of the earlier run of section 2.

## 1 Run with a Transient Window

The run was started from commit 5496532, whose RTL is that of 484c34b, with `nice -n 5 make full-length THREADS=6`.
Verilator 5.046 built `bfc_tb_top` with `--threads 6 -O3` and the default C++ options,
and the burst monitor (`tb/README.md`, section 6.1) logged the SDRAM pins. The later
commits 934a029 and afe595f changed only the checker's tests, its fault listing and
documents, and the captures were checked again with `full_length.py --check-only` of
afe595f with the same result. The machine had 15 cores and ran place-and-route jobs
and other testbench runs beside it, at a load average of 16 to 33. The run passed with
no fault.

### 1.1 Window and Rate Interval

The host writes TRANSIENT_WINDOW with P = 100 and Q = 860 and triggers once through
TRANSIENT_CONTROL at 12.0 ms. The trigger block is 36,741, so the window holds blocks
36,641 to 37,600 (c = 75,040,768 to 77,008,895). The writer completes them between
3.87 and 82.43 ms, all after the weight swap at block 36,628 and inside integration
30, and the readout must send them before the transient registers are read at
102.60 ms.

The bandwidth budget of the specification (section 9.2) counts the record writes and
the readout at the beam rate at the same time, 100 MB/s each, which is 800 Mb/s each
and 25% of the raw bus. A rate across a trigger window is therefore taken while the
window is read. The interval runs from the first READ of the window's first block to
the first READ of its last block (12.004 to 90.519 ms), so it holds the reads of 959
whole blocks, and the read rate is their words over the interval. The write rate is
taken over the write bursts inside the same interval, from the first WRITE to the
last, with the words of every burst but the last. Both are counted at the SDRAM pins
by the burst monitor, never from the controller's own counters.

### 1.2 Figures

The figures below come from the pins of this run. The beam figures are taken over
the pin times of integration 30 (c = 75,000,000 to 77,499,999, 2.16 to 102.16 ms),
as in section 2.

| Figure | Target | Measured |
|---|---|---|
| SDRAM written while the window is read | 800 Mb/s | 800.03 Mb/s (7,666 bursts of 256 words) |
| SDRAM read while the window is read | 800 Mb/s | 800.46 Mb/s (959 blocks of eight bursts) |
| SDRAM data cycles in that interval | at most 70% | 50.0% |
| Bursts at the pins, whole run | 256 words, writes at consecutive bursts | 9,834 write and 7,680 read bursts of 256 words, no break, equal to the device model's 2,517,504 and 1,966,080 words |
| Window blocks sent per port, equal to the model's records | 960 | 960 on each port, in order, none different, 12.06 to 90.60 ms |
| Transient wire rate per port | 408.0 Mb/s | 408.09 Mb/s on both ports |
| Beam frames per port in the window, equal to the model | every 512 samples | 1,220 on each port, c = 74,999,808 to 77,496,320, no gap, none different |
| Eight beams on every sample | beams 0 to 3 on port A, 4 to 7 on port B | every beam frame, both ports over the same counts |
| Beam wire rate per port | 408.0 Mb/s | 408.008 Mb/s on both ports |
| Port A and port B, every frame | | 729.35 and 728.64 Mb/s over the window |
| Integration 30, 125,000 snapshots, 528 baselines | equal to the model | three packets equal to the model, not partial |
| Largest covariance sum | below 2^53 | 157,364,233,563,106 (2^47.2) |
| Transient registers at the end | | TRANSIENT_WINDOW 0x035C0064, STATUS 0, DROPPED 0, OMITTED 0, TRIGGERS_IGNORED 0, PACKETS_DROPPED 0 and 0 |
| Final registers | | FRAMES_SENT 2,192 and 2,186, FRAMES_DROPPED 0 and 0, DUMPS_SENT 2, DUMPS_DROPPED 0, BANK 1 |

The readout takes the first blocks faster than the beam rate, 51.8, 72.2 and 76.3 us
apart, while port FIFO room allows it, and then one block every 81.92 us with the beam
frames, so the window's 100 earlier blocks keep the readout about 99 periods behind
the writer to the end. This is why the read rate lies 0.06% above 800 Mb/s. The controller refreshes
every 5.28 us on average in the interval (at most 7.37 us apart), not every 7.8 us as
the budget of section 9.2 assumes, because it refreshes as soon as 508 cycles have
passed (specification, section 10.3). The refresh share is therefore about 1.9% of the
cycles rather than 0.9%, which the 52.2% bound of section 10.3 allows for. The whole
share of bus cycles with activate, precharge and refresh was not counted.

The largest sum, the saturation counts (624,647 and 624,746 on beams 0 and 6) and the
beam figures equal those of section 2, since the scene and the weights are the same.

### 1.3 Short Cut

The case's short cut (`full_length.py --short --threads 6`, now also `make
full-length-short`) ran first on the same build, 5.26 ms with integrations of 2,000
frames and a window of P = 4 and Q = 8 triggered at 3.1 ms. It took 569 s, 924
cycles/s. Every check passed except the two SDRAM rates, 802.46 Mb/s written and
729.11 Mb/s read. Its window of 12 blocks lasts less than 1 ms, so one write burst of
timing jitter is 0.3% there, and the dump of the 2,000-frame integration left port A
during the readout and held one block back 178.6 us. Both the 0.1% bound and the
window length are those of the whole run, and the short cut is not a rate result.

### 1.4 Simulation Speed

The 10,277,652 cycles took 7,247 s on six threads (120.8 min, 1,418 cycles/s), and the
script with plan, model and checks 7,416 s (123.6 min), of which the transient
expectation from the model before the simulation took about 80 s. The speed changed
with the load of the machine, from about 660 to 1,870 cycles/s over the run. The earlier
run of section 2 ran at 2,076 cycles/s with an idle SDRAM. How much of the difference
comes from the SDRAM traffic through the device model and how much from the load was
not measured.

### 1.5 Not Covered

One window of 960 blocks was read, with 100 blocks before the trigger. A window of the
largest size (4,096 blocks, 0.336 s) cannot be written and read back within a run of
one 0.1 s integration, and because the readout follows the beam rate once its backlog
has settled, a window of P earlier blocks ends P block periods after its last block is
complete. No block was dropped by the writer or omitted by the readout, since neither
happens within a ring pass (0.671 s) without a fault, and the pin trigger, aborts,
resets and link changes during readout were not part of this run. The readout did
not overlap a dump of the 0.1 s integration, so dumps beside transient frames are
covered only by the short cut and the top-level load cases. The monitor counts words
at the pins from commands and DQM and does not compare the data words, which the
transient frames check end to end. The PPS second, the integration length of 1 s and
the ninth beam are not covered, as in section 2.

## 2 Earlier Run (RTL of 39cb13f)

`make full-length` ran the whole design, `bfc_top` with the RTL of commit 39cb13f and
the device parameters except the second (`tb/README.md`, section 8), over one
covariance integration of 0.1 s. Verilator 5.046 built it with `--threads 6 -O3` and
the default C++ options. The machine had 15 cores and ran place-and-route jobs beside
the run. The run passed with no fault.

The simulation was started with the script as it stood just before commit 2c4e13f,
which differs from that commit only in the checker's integration length argument.
Its captures were checked again with `full_length.py --check-only` of commit 5403d1a
with the same result.

### 2.1 Simulation Speed

A cut of the same case to 3.2 ms (320,000 array cycles, the data path running from
2.03 ms) took 151 s on six threads, 2,114 cycles/s, so the 10,277,652 cycles of the
whole case were expected to take 81 min. The run took 82.5 min (4,951 s, 2,076
cycles/s), and the script with stimulus, model and checks 84.6 min (5,078 s).

### 2.2 Figures

The figures below were measured from the frames captured on the two RGMII ports
between the pin times of the first and last count of integration 30 (c = 75,000,000
to 77,499,999, 2.16 ms to 102.16 ms of simulated time).

| Figure | Target | Measured |
|---|---|---|
| Beam frames per port in the window, equal to the model | every 512 samples | 1,220 on each port, c = 74,999,808 to 77,496,320, no gap, none different |
| Beam wire rate per port | 408.0 Mb/s | 408.008 Mb/s on both ports |
| Beam payload, both ports | 800 Mb/s | 799.5 Mb/s (1,220 whole frames in 1,220.7 frame periods) |
| Port A with dumps, port B | | 408.48 and 407.77 Mb/s over the window |
| Integration 30, 125,000 snapshots, 528 baselines | equal to the model | three packets equal to the model, not partial |
| Largest covariance sum | below 2^53 | 157,364,233,563,106 (2^47.2) |
| Final registers | | FRAMES_SENT 1,232 and 1,226, FRAMES_DROPPED 0 and 0, DUMPS_SENT 2, DUMPS_DROPPED 0, BANK 1 |
| SDRAM written and read | 800 and 800 Mb/s | not measured |

The scene drives 13 of the 32 elements into clipping, and beams 0 and 6, which point
at the tone, saturate in the requantizer on most samples, as the model does. Scaled
to an integration of 1 s the largest sum would be 1.57 x 10^15 (2^50.5), which leaves
a factor of 5.7 to the 54-bit accumulator. That figure is extrapolated and was not
simulated.

### 2.3 Not Covered

The SDRAM rates (800 Mb/s written and 800 Mb/s read across a trigger window) were not
measured. The transient unit is not connected at the top level, so the SDRAM
controller's request port is idle and the device model sees only power-up and
refresh.

The PPS second is the testbench's short second of 32,640 cycles, because with the
device second the data path would first start 10^8 cycles after the acquisition
edge. Only the 0.1 s integration was run. An integration of 1 s, the longest that
the specification allows, would take about 13 hours at this speed. The run has one
scene and no fault, reset or link change, and the transient readout and the ninth
beam are not part of it. The speed was measured with six threads only, and no
single-threaded build was compared.

## 3 Links Down over a Readout (Ring Drop)

`make ring-drop` runs the whole design with both links down from before a trigger
until after its window has been handled, then a later trigger, and checks at the pins
what the readout sent, dropped and omitted. The case is
`tests/cases/full_length/ring_drop.json`, run by `tests/full_length/ring_drop.py` with the
build, parameters and scene of the full-length run. The same target first runs the
checker's tests and the unit cases of `tests/transient/test_ring_drop.py` on the
design's ring of 8,192 blocks.

A port that cannot take frames does not hold the readout (specification, section 9.3,
rule 2). Each block's packet for that port is dropped and counted, and the readout goes
on as soon as the block is complete. Links that stay down for a ring pass therefore
make the writer drop nothing. The writer drops blocks only when a port that can take
frames keeps its transient buffer busy, and on the pins only beam and dump traffic does
that (section 9.3, beside 240-frame dumps from block k of about 3,090 of a half-ring
window, at least 0.93 s after the start). That case was tested in the unit testbench
only (section 3.3).

### 3.1 Setting and Run

The case with the links down for a whole ring pass (0.671 s, 677 ms in all,
67.7 million array cycles) would take 9 to 22 hours at the speeds of this file. Its
plan was stopped by the kernel at 39.7 GB after 145 s, because the scene, the stimulus
lists and the model hold every sample of the run at once, so the script now refuses a
plan that cannot fit the free memory, and that case was not run. The run below is the
case's short cut (`ring_drop.py --short`), the shortest setting that still reads a
later window over the blocks of the first and across the ring's wrap. The data path
starts at c = 83,824,880 through TIME_LOAD, 30 blocks below the fifth wrap of the ring
(block 40,960), so the later window reads slots 8,182 to 8,191 with tag 4 and slots 0
to 13 with tag 5. The settings are given below.

| Item | Setting |
|---|---|
| Links of ports A and B | down at 2,500 us (taken at 2,689.64 us, see 3.4), up at 5,000 us |
| Window A | P = 4, Q = 8, trigger at 3.102 ms in block 40,942, blocks 40,938 to 40,949 |
| Window B | P = 32, Q = 4, trigger at 5.402 ms in block 40,970, blocks 40,938 to 40,973 |
| Dumps | off |
| Run length | 8.5 ms, 850,000 array cycles |

The simulation was started from commit f5900b4 (the RTL of 00d5aae) with
`nice -n 10 python3 tests/full_length/ring_drop.py --short --threads 6`, on a build with
`--threads 6 -O3`. The 850,000 cycles took 1,010 s (842 cycles/s) at a load average of
15 to 18. Its first check reported one fault, described in 3.4. The captures were
checked again with `ring_drop.py --short --check-only` of commit 35d07b8, which passed
with no fault.

### 3.2 Figures

The figures below come from the pins and the final register reads of this run.

| Figure | Expected | Measured |
|---|---|---|
| Window A, packets | dropped on both ports | none sent, TRANSIENT_PACKETS_DROPPED 12 and 12 |
| Window B, blocks of window A | omitted, entries cleared at their release | 12 omitted, TRANSIENT_OMITTED 12 |
| Window B, other blocks | sent whole on both ports, in order | 24 blocks (40,950 to 40,973) on each port, equal to the model's records, counts on block edges |
| Writer | no block dropped | TRANSIENT_DROPPED 0, STATUS 0, 627 write bursts of 256 words without a break from burst 65,296 through the wrap to burst 386 |
| SDRAM reads | eight bursts of each sent block | 192 bursts in window order, none for window A |
| Words at the pins | equal to the device model | 49,152 read and 160,512 written |
| FRAMES_DROPPED | beam frames missing, frames on the pins while the link was down and the dropped packets | 41 and 41 (28 + 1 + 12 on each port) |
| Beam frames outside the link-down time | equal to the model | none missing or different |
| TRIGGERS_IGNORED, TRANSIENT_WINDOW | 0, 0x00040020 | 0, 0x00040020 |

The checker was seen to fail on two planted captures of this run. With the sixth
transient frame of port B removed it reported block 40,955 missing on port 1 and the
identification gap, and with one beam value of the eleventh transient frame of port A
changed and its FCS made good it reported `block 40960 port 0: 1 beam values differ`.

### 3.3 Unit Testbench

`tests/transient/test_ring_drop.py` holds the readout off at the unit's port side, with
both ports able and their buffers busy, from before a trigger that opens blocks 0 to 3.
The writer must drop the blocks that begin in the window's slots after they are frozen
(rule 1), the window is then sent whole from its frozen slots, a later window over the
last lap omits and counts the dropped blocks and sends the rest, and a third window is
sent whole. Every word is compared with the record of its count, and the case with both
ports unable is run beside it. The results are given below.

| Run | Ring | Held | Dropped and omitted | Time |
|---|---|---|---|---|
| CI, commit 35d07b8 | 16 blocks | two laps, blocks 2 to 36 | 16 to 19 and 32 to 35 dropped, 32 to 35 omitted | 7 tests in 6 s |
| `RING_DROP_BLOCKS=8192`, commit 35d07b8 | 8,192 blocks | one lap, blocks 2 to 8,196 | 8,192 to 8,195 dropped and omitted | 348, 342 and 300 s per case, 648 s on two workers |

Both rings passed every check, the drop flag read 1 after the held window and 0 after
the next trigger, and the case with both ports unable dropped 4 packets per port and no
block. On the ring of 16 blocks, each planted fault of the file (frozen slots written, a
port that cannot take frames waited for, drops and omissions not counted) made its case
fail. The planted faults were not run on the ring of 8,192 blocks.

### 3.4 Faults Found and Not Covered

The first check counted the frames on the pins while the link was down from the case's
time, 2,500 us, and found 41 in FRAMES_DROPPED against 43. The script made the link
change at 2,689.64 us, when the SPI bus was free, and two beam frames left whole before
it. The checker now takes the change from the testbench's log, and the counts balance
exactly. No fault of the design was found.

The readout reads no SDRAM for a block whose packets are dropped on both ports, which
the specification leaves open and the checker expects. No writer drop was seen on the
pins, and the ring-pass case, dumps beside the readout, aborts, resets and the pin
trigger were not run at the top level.

## 4 Nine-Beam Run (RTL of 086a210)

`nice -n 5 make full-length THREADS=6` ran the case of section 1 on the nine-beam design
of commit 086a210, in a checkout of its own. The later commit f0ec891 changed only the
receive status and the register bus, neither of which this case exercises. The
checker's own 26 tests passed. Verilator built `bfc_tb_top` in 64 s. The machine ran
the release run R58, `make tb` and a clean-clone CI beside it for about 2.5 of its 4
hours, at load averages of 5 to 16.

The simulation reached 100.15 ms of its 102.79 ms and was stopped by the script's bound
of 14,400 s (about 695 array cycles/s, half the speed of section 1). The captures were
then checked with `full_length.py --check-only` of the same commit. The simulator's
output, which carries the SDRAM model's word totals, is written only at the end, so an
empty `simulator.txt` was put in the folder, and the last line of the burst log, cut off
by the stop (`99914350000 W 1 1`), was removed. The figures below come from that check.

| Figure | Target | Measured |
|---|---|---|
| Window blocks sent per port, equal to the model's records | 960 | 960 on each port, blocks 36,641 to 37,600 |
| Transient wire rate | port A five beams, port B four | 508.16 and 408.02 Mb/s |
| Port A and port B while the window is read | about 917 and 916 Mb/s | 916.29 and 916.04 Mb/s |
| SDRAM written while the window is read | 900 Mb/s | 900.03 Mb/s over 12.003 to 90.533 ms |
| SDRAM read while the window is read | 900 Mb/s | 900.36 Mb/s (960 blocks) |
| SDRAM data cycles in that interval | at most 70% | 56.3% |
| Beam wire rate per port | 408 and 508 Mb/s | 408.03 and 508.01 Mb/s |
| Beam frames, equal to the model | every 512 samples | 1,196 on each port, c = 74,999,808 to 77,447,168, none different |

Every frame captured up to the stop matched the model. The check also listed the
faults that the stop causes: the 24 beam packets of each port and the three dump
packets of integration 30 after 100.15 ms are missing, the final register reads were
never made, and the device model's totals are absent. The 0.1 s integration was
therefore not compared with the model and gives no largest sum, and the register
figures of section 1.2 have no nine-beam counterpart. A whole run needs either an idle
machine (section 1.4 gives 1,418 cycles/s for eight beams) or a longer bound.
