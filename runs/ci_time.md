# CI Time

CI (`.ci/run`, `make ci`) aims at twenty minutes. This record gives the runs that
measured it and the changes that followed. Each run is `.ci/run` on a clean clone with
an empty HOME on the 15-core build machine with nothing else running, unless a row says
otherwise.

## 1 Runs

| Run | Commit | Implementation step | Result | Wall time |
|---|---|---|---|---|
| C0 | 7fe69e6 | place, route and pack (`make pack-ci`) | failed: planted fault M010 reached the 240 s check time-out | 51.7 min |
| C1 | d2722cd | place, route and pack (`make pack-ci`) | passed | 47.2 min |
| C2 | 99a1997 | pack into the device's cells (`make device-pack`) | passed | 15.5 min |
| C3 | bd035ac | pack into the device's cells, check time-out 480 s | passed | 17.9 min |
| C4 | 76d83c3 | as C3, top-level runs sent out longest first | passed | 16.2 min |
| C5 | 329493e | as C4, with the trigger tests at a start (unit tests 13:14, top-level 15:28) | passed | 15.5 min |

## 2 Planted Fault Time-Out (C0)

The check of M010 (`tests/capture -k capture_testbench`, sample_valid held at zero in
`bfc_capture_port`) took 240.0 s and the mutation run counted the fault as not caught,
so CI failed. Under that fault converter 3 never delivers a valid sample, and the
capture_reset scenario of the capture testbench waited for 100 of them without a bound,
so the scenario ran into the 180 s time-out of the run script. With the testbenches,
synthesis and the route beside it, the whole check then passed 240 s. The checks of
M001 to M003 and M012 took 200 to 215 s in the same run.

The wait now ends at 250 us of simulated time with a failed assertion. M010 was caught
in 79 s alone (the capture_reset scenario fails on the new assertion) and in 110 s in
C1. The check time-out of `flow/mutate.py` was raised from 240 s to 480 s after C2,
because a time-out counts as a fault not caught and load alone had brought four checks
within 40 s of the old bound.

## 3 Critical Path (C1)

Each recipe line of C1 was timed through a logging shell (`make SHELL=...`), and the
machine's load was sampled every 20 s (vmstat).

| Step | Start | Wall time |
|---|---|---|
| `make synth` | 0 s | 696 s |
| `make pnr-ci` (place 7 min, router1 1,394 s) | 704 s | 2,124 s |
| unit tests (`-n 5`) | 4 s | 1,064 s |
| top-level testbench (`-n 6`) | 4 s | 1,197 s |
| planted faults (`--jobs 3`) | 27 s | 833 s |

The machine was 88 to 93% busy for the first 15 minutes. After the top-level testbench
ended at 20 minutes only nextpnr ran (7%, one core) for another 27 minutes, so synthesis
followed by the route set the length of CI. The route of router1 took 1,380 to 1,694 s
on the four seeds of R58 as well, so no setting of the CI route could bring the
critical path under twenty minutes.

## 4 Device Pack (C2)

CI now synthesizes the design and packs it with `nextpnr-ecp5 --pack-only` and the pin
constraints (`make device-pack`). `flow/check_pack.py` fails unless nextpnr ended
normally and every cell type of the utilisation table fits the device. The step took
22 s after synthesis. With a pin moved to a site that the package does not have
(`ref_clk_10m` at ZZ99), nextpnr stopped with "IO pin 'ref_clk_10m$tr_io' constrained
to pin 'ZZ99', which does not exist for package 'CABGA756'" and the check failed.
Placement, routing and the bitstream stay with the full-size runs of `make release`,
and `make pack-ci` still places, routes and packs without timing when run by hand.

| Cell type | Used | On the device |
|---|---|---|
| TRELLIS_COMB | 62,065 | 83,640 |
| TRELLIS_FF | 57,760 | 83,640 |
| DP16KD | 109 | 208 |
| MULT18X18D | 104 | 156 |
| TRELLIS_IO | 140 | 365 |
| CLKDIVF | 4 | 4 |

In C2 the top-level testbench (15 min 28 s, 159 runs) set the length, beside the unit
tests (13 min 5 s) and the planted faults (16 of 16 caught, longest check 126 s). Its
slowest runs took 186 s (`test_bad_lane_retried_until_it_shows_the_pattern`) and 174 s
(`test_two_boards_rejoin_on_grid`).

C3, on the commit that raised the check time-out, took 17.9 minutes on the same idle
machine, with the unit tests at 15 min 18 s and the top-level testbench at 17 min 51 s.
Nothing else changed that these steps run, so the 2.4 minutes between C2 and C3 are the
spread of the machine.

## 5 Run Order of the Top-Level Testbench

Run alone with `-n 6` on commit bd035ac, the top-level testbench took 13 min 31 s for
66.7 minutes of runs, where six workers could end in 11.1 minutes. Its runs were sent
out in the order of collection, so the longest run (`test_two_boards_rejoin_on_grid`,
180 s), in the last file, started late and the session ended on it. The runs are now
sent out longest first: eight runs of 100 s or more alone, then the files with the
long scenario runs, then the rest (`tests/top/conftest.py`). On the same commit the
testbench then took 12 min 16 s alone, and 16 min 6 s in C4 (17 min 51 s in C3), where
it still set the length of CI beside the unit tests (14 min 42 s).

| Run order | Wall time alone | User time |
|---|---|---|
| order of collection | 13 min 31 s | 66.3 min |
| longest first | 12 min 16 s | 60.9 min |

## 6 Not Checked

CI no longer shows on each landing that the design places and routes. That is shown
only by `make release` and `make pack-ci`. C2 ran on an idle machine, and CI on a
loaded machine takes longer, as C1's four-fold slower planted-fault checks show.
