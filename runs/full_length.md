# Full-Length Run

`make full-length` ran the whole design, `bfc_top` with the RTL of commit 39cb13f and
the device parameters except the second (`tb/README.md`, section 8), over one
covariance integration of 0.1 s. Verilator 5.046 built it with `--threads 6 -O3` and
the default C++ options. The machine had 15 cores and ran place-and-route jobs beside
the run. The run passed with no fault.

The simulation was started with the script as it stood just before commit 2c4e13f,
which differs from that commit only in the checker's integration length argument.
Its captures were checked again with `full_length.py --check-only` of commit 5403d1a
with the same result.

## 1 Simulation Speed

A cut of the same case to 3.2 ms (320,000 array cycles, the data path running from
2.03 ms) took 151 s on six threads, 2,114 cycles/s, so the 10,277,652 cycles of the
whole case were expected to take 81 min. The run took 82.5 min (4,951 s, 2,076
cycles/s), and the script with stimulus, model and checks 84.6 min (5,078 s).

## 2 Figures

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

## 3 Not Covered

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
