# hualpen-bfc

Production image of a 32-element aperture-array station beamformer on one
LFE5U-85F-8BG756. Four octal 12-bit converters feed 32 fs/4 downconverters over 40
LVDS pairs. A shared array of 24 complex multiply-accumulate engines forms eight beams
on every sample and the 528-baseline covariance on one snapshot in five. Two RGMII
gigabit ports carry the requantized beams and the covariance dumps as UDP, and the
station controller reaches the registers over SPI.

## 1 Test command

    make ci

`.ci/run` checks that the tools are installed, installs the Python packages of
`requirements.txt` and runs this command. It lints the RTL, checks the pin plan, the
constraints and the flow settings, runs the model and schedule checks, the unit
testbenches and the top-level testbench, runs the planted-bug checks, and
synthesizes, places, routes and packs the whole design without timing-driven
placement. The timing-driven full-size runs are `make release` (four seeds, every
release check) or `make pnr SEED=n`, run outside CI.

## 2 Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog of the design, one folder per unit, `rtl/gen/` generated tables |
| `constraints/bfc_top.lpf` | pins, I/O standards and clock constraints |
| `model/` | bit-exact NumPy model, DDC coefficient and schedule generators |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `tb/`, `tests/top/` | top-level testbench and its pytest driver |
| `tests/` | unit tests of the model, the generator and each unit; `tests/cases/` inputs |
| `flow/` | synthesis, place-and-route and report-check scripts |
| `doc/` | specification, interface and design review |
| `runs/` | records of the runs that decided something |

## 3 Status

The current design's full-size figures come from commit 94a4c6b (runs R20 and R21);
earlier runs (R13 to R19, commits 6af1862, 8f09cdb and 8bca75f) are compared in
`runs/full_size_pnr.md`. The test and out-of-context figures come from the commit that
carries this README. The runs are recorded in `runs/`.

| Item | State | Source |
|---|---|---|
| Bit-exact model, 218 unit tests pass, 2 listed misses | met | `make model-test` |
| Schedule tables for eight and nine beams, proved by enumeration | met | `make schedule-check` |
| DDC image rejection at least 67 dB, DC leakage at most 0.001 | met: 95.9 dB bit-exact, leakage 0 | model, `tests/model` |
| Top-level testbench, beams and dumps bit-exact on the real pins | met for 16 of 17 scenario runs, 1 listed below | `make tb` |
| Pin plan: 180 pins on their banks, two converters per bank | met | `make constraints-check`, `runs/capture_pnr.md` |
| One engine out of context at 133 MHz | met: 179.02 MHz | `runs/ooc_engine.md` |
| 24-engine array out of context at 133 MHz | not met: 119.36 MHz (seed 1), dump reader control | `runs/ooc_engine.md` |
| DDC, network, registers, capture out of context at a third above their clocks | met | `runs/ooc_*.md`, `runs/capture_pnr.md` |
| Full-size place and route with the real pins | met: R21 timing-driven, R20 in CI mode; earlier R13 to R19 | `runs/full_size_pnr.md` |
| Array clock at 100 MHz on the real pins | not met: 70.74 MHz in R21, 78.51 MHz at best on earlier commits (R14) | `runs/full_size_pnr.md` |
| Other clocks at their targets on the real pins | met in R21, R13 and R16; `clk_tx` 120.11 MHz against 125 in R14 | `runs/full_size_pnr.md` |
| Same-clock hold with a 0.3 ns skew margin, crossing bounds | met on R21, R13, R14 and R16 | `runs/full_size_pnr.md` |
| Bitstream packs | met for R20, R21 and earlier runs, and in CI | `runs/full_size_pnr.md` |
| Planted bugs caught by CI | met: 6 of 6 | `make mutants` |
| 90% line coverage, netlist smoke test, four-state run of the top level | not run | |
| SDRAM transient buffer, Murphi model, ninth beam | not built | `doc/specification.rst` |

## 4 Known issues

1. The array clock misses 100 MHz at full size: 70.74 MHz in R21 on the current
   design, and 78.51 MHz in R14, 78.23 MHz in R16 and 66.77 MHz in R13 on earlier
   commits (`runs/full_size_pnr.md`). The worst paths are long nets between units. In
   R21 and R13 the downconverter strobe and the channel tile's element index cross the
   die into the tile's sample pick (14.14 ns in R21, nets of 6.88 and 6.38 ns). In R16 the dump packetizer's payload multiplexer takes fields from
   the beam packetizer of port 0 (12.78 ns, nets of 3.88 and 1.76 ns). In R14
   the downconverter's 64-bit count-continuity compare runs from `u_ddc.count` through
   the span tracker into `u_sequencer.start_valid` (12.74 ns, one net of 5.63 ns). In the
   non-timing-driven R15 the register read multiplexer gathers status from the whole
   die without local registers (23.65 ns). No timing fix has been tried at full size yet.
2. `clk_tx` met 125 MHz in R21 (154.54 MHz), R13 and R16 but not in R14 (120.11 MHz),
   where the transmit reset synchronizer fans out to both FIFOs' read pointers
   (8.33 ns).
3. The dump-traffic scenario of the top-level testbench fails and stays in as a strict
   expected failure. The dump reader now stages a packet of 176 baselines in 3.5 to
   4.1 us, but port A's frame writer takes one byte per array cycle (800 Mb/s), so beam
   frames hold it for 50.8% of the time and the three frames of a dump of 200 frames
   (160 us) would need another 54.9%. Each dump is then later than the one before, and
   one in a few is replaced before its third packet. The specification's estimate of
   about 150 frames as the shortest integration whose dump can leave assumes the full
   1 Gb/s.
4. CI places and routes without timing-driven placement and lets timing fail, so it
   shows that the design routes and packs, not that it meets timing. The route takes
   13 to 16 minutes after the six-minute synthesis (R17, R19 and R20 of
   `runs/full_size_pnr.md`), so CI runs over its 20-minute aim: a clean clone of
   commit 94a4c6b ran `.ci/run` with an empty HOME in 22.5 minutes.
5. nextpnr-ecp5 checks setup only. `flow/check_hold.py` computes hold slack from the
   SDF with an assumed 0.3 ns clock skew, which is not derived from the device.
6. The PPS window test is weak in zero-delay simulation: offsets from -80 to +20 ns
   behave alike, so the 3 and 12 ns cases prove the reference-phase logic, not the
   pin timing.
7. The simulations use a short start-up (2,000 cycles), a short second (32,640
   cycles), a short converter clock gate (2,000 cycles) and a short SPI settle time
   (200 cycles). The production values of the clock gate and the settle time were
   never simulated at the top level.
8. The register block is about 3,400 LUTs against the plan's 1,500, the capture array
   4,205 LUT4 against 3,200, and the network unit 5,500 against 7,000.
9. The ECP5 primitive models (DELAYF step and polarity, IDDRX2F bit order, ECLKSYNCB
    and CLKDIVF start-up, EHXPLLL phase) are written from the documented behaviour and
    share the testbench's assumptions, so a wrong assumption there is not caught.
10. The converter SPI register map and test pattern are assumptions for a typical octal
    12-bit converter (specification, converter SPI table).
11. The independent schedule proof of `tests/model/test_schedule.py` does not model
    when the collector takes each half sum, so it does not reject the generator's
    "half sum taken too early" fault; those two cases are strict expected failures.
    The generator's own check does reject it (`make schedule-check`).
12. The SDRAM controller, the transient DMA and trigger, the ring metadata table and
    their Murphi models are specified but not built; `make model` fails with that
    message. Their review cases (DR-14, DR-15, DR-17, DR-20, DR-25, DR-26) are not
    covered.
13. After a start from a stopped data path the capture unit joins over 17 reads, so
    samples c0 - 3 to c0 + 13 are invalid. The top-level testbench models this, but
    the specification does not state it yet.
14. Some network losses are not counted: frames already in a transmit FIFO when the
    transmitter resets, a block pending at an array reset, and frames sent into a PHY
    whose link is down (counted as sent). DUMPS_SENT counts a dump when its last
    frame enters the FIFO. The minimum beam-strobe spacing and the beam buffer bound
    are held by simulation assertions only. The IPv4 identification restarts at an
    array reset, which the specification leaves open.
15. STATUS link_a and link_b show LINK_STATUS bit 0 only, while the interface asks
    for 1,000 Mb/s, full duplex and a running receive clock.
16. The rules that followed the second review (DR-18 to DR-27) have had no
    independent review of their own. The 2.0 ns margin that the reference-phase rule
    needs between the reference pin and the array clock edges is not checked by any
    run, because nextpnr does not report that phase.
17. Wider planted-bug trials outside the committed table left some downconverter
    faults uncaught that may be real gaps: a coefficient package that lists a tap
    twice, a narrowed most-negative limit, a stage index off by one in the sequencer
    and the reset value of the span tracker's previous-count flag.
18. The engine array needs its input strobes consecutive and 16 cycles apart (held by a
    simulation assertion only); the first period after a start gives no beam output and
    covariance starts at the third sample; a swap never lands on the first strobe after
    a restart, so a target there waits 512 samples; `weight_ready` stays low for 48
    cycles after each accepted weight write.
19. At an armed restart while running the channel tile takes the first downconverter
    output after the timing unit's start strobe as the start of a run. The marker that
    finds it relies on the fixed two-read capture hold line and the 23-cycle
    downconverter latency, and the checks catch a drift only at a restart that moves
    the count. A restart that keeps the count abandons the packet and the integration
    but zeroes no span, while the interface document says that samples after every
    restart are zero. A dump cut by a restart is dropped by the design but still
    allowed, not required, by the top-level model.
20. The first output of every run is never formed, and the first snapshot comes from
    the third output. A beam packet that would start exactly there is not sent (one
    start in 512), and when one of the first two outputs is a snapshot sample (two
    starts in five) the first partial dump's snapshot count and count label differ
    from the model. No current test reaches either case.
21. The engine array out of context misses its 133 MHz margin: 119.36 MHz on seed 1
    after the dump readout rework, 128.17 MHz before it (commit 8bca75f). Both worst
    paths are the dump reader's completion and drop flags into the enable of its state
    register, routed across the array (8.38 ns with 7.26 ns of routing).
