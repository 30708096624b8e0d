# Station timing unit at the device second

## 1 Run

The station timing unit (`bfc_timing`) was simulated alone at its device
parameters, 100,000,000 cycles and 25,000,000 slots per second, for ten
seconds after the acquisition edge. The testbench is
`rtl/regs/tb/tb_bfc_timing_second.sv`, run by `make timing-second` outside CI
(Verilator 5.046, one thread, on commit 4a6e944 of this branch, the RTL of
00d5aae). The other timing benches use a second of 2,000 or 4,000 cycles.

The reference rises every 10 cycles and PPS is driven against the expected
cycle E_k of each second as listed below. The unit is checked half a second
after each E_k, and a reference phase error anywhere fails the run.

| Second | PPS | PPS errors | pps_missing | PPS_PERIOD |
|---|---|---|---|---|
| 0 | acquisition | 0 | 0 | 0 |
| 1 | on time, rise at the used sample | 0 | 0 | 100,000,000 |
| 2 | on time, rise 9 cycles early (first cycle of the window) | 0 | 0 | 100,000,000 |
| 3 | on time, rise 4 cycles early | 0 | 0 | 100,000,000 |
| 4 | missing | 1 | 1 | 100,000,000 |
| 5 | on time, then an extra pulse 0.3 s later | 2 | 0 | 30,000,000 |
| 6 | on time | 2 | 0 | 70,000,000 |
| 7 | 10 cycles early, one sample outside the window | 4 | 1 | 99,999,990 |
| 8 | 1 cycle late, taken 10 cycles late | 6 | 1 | 100,000,020 |
| 9 | on time | 6 | 0 | 99,999,990 |

In every second pps_count was 25,000,000 x (k + 1), pps_locked stayed high,
the data path started unarmed at E_1 with c0 = 50,000,000, and slot_count
half a second after E_k was pps_count - 4 + 12,500,000. A missing, extra or
displaced pulse moved neither count, as specification 2.4 requires.

## 2 Result

```
second 8: pps_count 225000000 slot_count 237499996 errors 6 missing 1 period 100000020
second 9: pps_count 250000000 slot_count 262499996 errors 6 missing 0 period 99999990
PASS tb_bfc_timing_second: 10 seconds of 100000000 cycles
- Verilator: $finish at 10s; walltime 325.133 s; speed 30.759 ms/s
```

The ten seconds took 325 s of wall time, about 3.1 million cycles per
second, beside other jobs on a shared machine. The build takes about 4 s.
The check that the bench can fail moves the pulse of second 3 five cycles
later, one cycle outside the window, and stops after four seconds. It
reported two PPS errors, pps_missing and a period of 100,000,010 in second 3
and failed, as intended. The whole target, both runs, took 7 min 40 s.

## 3 Not covered

The bench checks the ports of the timing unit. PPS_ERRORS, STATUS and
PPS_PERIOD of the register file are not read, and the error count is taken
from `pps_error_pulse`. Arming, TIME_LOAD, INT_LENGTH changes, re-acquisition
and the array reset are not run at the device second. The reference is ideal,
so the 2.0 ns margin of the reference phase rule (section 2.3) is not tested,
and the run is in zero-delay simulation. The check that the data path is not
running before E_1 is made from the cycle before E_1, because the bench
samples on the falling edge.
