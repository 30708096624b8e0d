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
