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
synthesizes, places, routes and packs the whole design (`make pack-ci`: placement
without timing, router1, timing not judged). The timing-driven full-size runs are
`make release` (four seeds, every
release check, coverage, netlist smoke test and four-state run) or `make pnr SEED=n`,
and the Murphi model is `make model`, all run outside CI.

## 2 Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog of the design, one folder per unit, `rtl/gen/` generated tables |
| `constraints/bfc_top.lpf` | pins, I/O standards and clock constraints |
| `model/` | bit-exact NumPy model, DDC coefficient and schedule generators, `model/murphi/` ring protocol model |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `tb/`, `tests/top/` | top-level testbench and its pytest driver |
| `tests/` | unit tests of the model, the generator and each unit; `tests/cases/` inputs |
| `flow/` | synthesis, place-and-route and report-check scripts |
| `doc/` | specification, interface and design review |
| `runs/` | records of the runs that decided something |

## 3 Status

The full-size figures come from the netlist of commit 00d5aae (`make synth`), placed
and routed by `flow/pnr.sh` of commit dbff57d with floorplan A and router1 on seeds 1
to 6 (run R44, `runs/full_size_pnr.md` section 14); `flow/pnr.sh` and the checks are
unchanged since. Seeds 2 and 3 were rerun with `make pnr` from a clean clone of commit
b9665d6: the placements were identical, but router1 gave another route, and the array
clock moved from 100.84 to 99.36 MHz on seed 2 and from 109.83 to 110.67 MHz on seed 3.
The committed seed is therefore 3, which met every clock, crossing and hold check in
both runs. Earlier commits are compared there. The other figures name their commit;
the test counts come from the commit that carries this README.

| Item | State | Source |
|---|---|---|
| Bit-exact model, 219 unit tests pass, 2 listed misses | met | `make model-test` |
| Schedule tables for eight and nine beams, proved by enumeration | met | `make schedule-check` |
| DDC image rejection at least 67 dB, DC leakage at most 0.001 | met: 95.9 dB bit-exact, leakage 0 | model, `tests/model` |
| Top-level testbench, beams and dumps bit-exact on the real pins | met: 17 of 17 scenario runs, dump traffic at 160-frame integrations included, the PHY management run, the start-up run on Verilator seeds 1 to 4 and the basic run on seed 2, and 13 of 14 transient scenario runs with the SDRAM device model on the pins; the transient run at 160-frame integrations is a strict expected failure (known issue 12), and each reset of the reset table alone inside SDRAM bursts, the power-on reset from loss of PLL lock included (seven runs) | `make tb` |
| Pin plan: 180 pins on their banks, two converters per bank | met | `make constraints-check` |
| Units out of context at a third above their clocks (133 MHz on the array clock) | met: engine array 151.86 and 142.84 MHz on seeds 1 and 2 (cf3681c, dump reader flag copies; the array RTL is unchanged since), tile with collector and dump reader 173.16, downconverters 204.79 to 214.32, network 152.16 (`clk_tx` 189.39) on seed 1 of 00d5aae (151.52 and 147.78 on ed11612), registers 147.7 and 146.2 (00d5aae), capture 145.35 and 173.13 (6402148) and 165.04 on seed 1 of 00d5aae, SDRAM controller 179.21 and 169.64, transient unit 137.48 and 147.25 on seeds 1 and 2 of 00d5aae (129.74 before its half was freed a cycle after the last fetch) | `runs/ooc_*.md`, `runs/full_size_pnr.md` section 14 |
| Array clock at 100 MHz on the real pins | met on seeds 2 to 6 of R44 (commit 00d5aae): 100.84, 109.83 (the committed seed 3; 110.67 in its clean-clone rerun), 100.51, 113.80 and 108.97 MHz; seed 1 at 92.31 MHz (an SDRAM controller command path into the address register reset), and seed 2's clean-clone rerun at 99.36 MHz (the PPS edge into the PPS error counter) | `runs/full_size_pnr.md` section 14 |
| Other clocks at their targets on the real pins | met on all six seeds of R44 (`clk_tx` 164.93 MHz and above, geared clocks 75.94 MHz and above against 75.01, receive clocks 184.57 MHz and above, `spi_sck` 125.75 MHz and above) | `runs/full_size_pnr.md` section 14 |
| Same-clock hold (0.3 ns assumed skew), crossing bounds | crossings met on all six seeds of R44 and on the clean-clone reruns of seeds 2 and 3, the SDRAM capture crossing included; hold met on seeds 1, 2 and 3 and on both reruns, not met on seeds 4, 5 and 6 (24, 8 and 8 LUT RAM write-address pins at -0.042 to -0.037 ns, which tolerate 0.258 ns of skew; known issue 5) | `runs/full_size_pnr.md` section 14 |
| Bitstream packs | met: all six seeds of R44 (1.59 MB each, not committed) and the CI route in CI | `runs/full_size_pnr.md`, `make pack-ci` |
| Logic regions of the floorplan (specification 14.1) | not met: the regions are in the floorplan script and the specification but not applied, because they cost a third more wire and router2 diverged (R22, R26) | `flow/floorplan.py` |
| Planted bugs caught by CI | met: 9 of 9 (downconverter, engine array, network, transient unit, constraints, flow) | `make mutants` |
| 90% line coverage of the RTL by the top-level testbench | met: 96.1% (commit b67fe14) | `make coverage` |
| Four-state run, no unknown control output after reset | met to 450 us with the transient unit connected and the SDRAM pins open, 572 signals (commit d6bd745, `runs/testbench_release_checks.md` section 2.1) | `make fourstate` |
| Netlist smoke test | not run to a result | `make netlist-smoke` |
| PHY management (clause 22 MDIO) and STATUS link bits | met: unit tests, the PHY model's self-test (26 runs) and the top-level management scenario on the pins against that model (known issue 15) | `tests/regs`, `tests/mdio_phy`, `make tb` |
| SDRAM device model, 45 self-tests | met | `tests/sdram_model` |
| SDRAM controller against the device model | met: 9 tests, 97.0% data cycles with refresh; the two power-on resets in mid-traffic, one with the clock stopped, run against a stand-in here and against the device model at the top level (`tests/top/test_top_sdram_resets.py`) | `tests/sdram`, `make tb` |
| Murphi model of the transient ring, 4 blocks of 2 records | met: no error, 6,935,010 states, 157 s (commit 814bfed) | `make model` |
| Planted protocol errors caught by the ring model | met: 7 of 7 | `make model-plants` |
| Transient unit with the SDRAM controller and device model | met alone: 19 runs and 13 planted faults; connected at the top level, see the top-level testbench row | `tests/transient`, `make tb` |
| Full-length Verilator run at the stated rates | met on commit 5496532 (RTL of 484c34b): 408.008 Mb/s of beams per port, a 0.1 s integration at full-scale input equal to the model, largest sum 2^47.2, and while a trigger window of 960 blocks is read back bit-exact on both ports, 800.03 Mb/s written and 800.46 Mb/s read at the SDRAM pins (50.0% of the data cycles); 120.8 min | `make full-length`, `runs/full_length.md` |
| Ninth beam, ARP | not built | |

## 4 Known issues

1. The array clock meets 100 MHz on five of six seeds of commit 00d5aae (R44: 100.84,
   109.83, 100.51, 113.80 and 108.97 MHz on seeds 2 to 6), and on the committed seed 3
   in both of its runs (109.83 and 110.67 MHz). Router1 does not give the same route
   twice from the same placement: seed 2 met at 100.84 MHz in R44 and missed at
   99.36 MHz in its clean-clone rerun (the PPS edge, a 3.91 ns net, into the enable of
   the PPS error counter, -0.064 ns), so a seed's result is a sample, not a fixed
   figure. Seed 1 misses by 0.833 ns on an SDRAM controller command path
   (`pending_write` through the refresh and activate choice into the synchronous reset
   of the address register, a 3.70 ns net), which was not changed. The route that got
   there was router1: router2 did not converge on the design with the transient unit
   (R35 to R41, up to 2,600 iterations), and router1 ran only because a written
   placement keeps the placement call's router setting (R41). The paths that router1's
   first routes showed (R41, R42: the PPS acquisition edge into a 64-bit adder, the
   transient writer's clear and half hand-over, the capture lane-select enables, the
   transmit FIFO fetch) were fixed at their cause in commit 00d5aae, each traced to
   one failing path; the slack left is small on seeds 2 and 4 (0.08 and 0.05 ns), so
   a change of the netlist, or another route of the same placement, can move the
   array clock either way. `make release` (four
   seeds with coverage, netlist smoke test and four-state run) was not run as one
   command: its place-and-route part was run seed by seed with the same scripts, and
   the netlist smoke test has no result (known issue 22).
2. The floorplan's logic regions (specification 14.1) made routing worse on the
   netlists tried, so they are not applied. The placement-only tries P1 to P7 showed why regions
   are hard to use with nextpnr-ecp5: a region bounds only the cells assigned to it,
   and a LUT paired with a flip-flop of another region can never be legalised, so
   only flip-flops are assigned. A region for the capture logic alone, beside its pins
   (R38), left the static placer's strict legalisation unfinished after 28 minutes.
3. With every inter-unit signal registered the design had 66,099 flip-flops (78%),
   and the static placer's strict legalisation did not end in 45 minutes (R24). The
   engine's tile-word delay went back to a LUT RAM ring (58,655 flip-flops, 70%),
   which costs routing (runs/full_size_pnr.md, R13 to R17). With the transient
   unit and the network's transient buffers connected the design had 61,841
   flip-flops (74%); the covariance word now goes from the ring straight into the
   adder, and `make synth` of commit 00d5aae gives 59,619 flip-flops (71%),
   32,354 LUT4, 7,462 CCU2C, 1,611 TRELLIS_DPR16X4, 104 DP16KD and 104 MULT18X18D
   (59,935 flip-flops and 32,737 LUT4 on ea3e634, before the narrow capture check).
4. CI places, routes and packs the design with `make pack-ci` (placement without
   timing, router1, bounded at 45 minutes per call). On a loaded machine it took 16.4
   minutes beside the other release runs; its array clock was 98.84 MHz, which CI does
   not judge. `.ci/run` in a clean clone with an empty HOME passed in 20.3 minutes on commit
   04ecd00, while two release routes ran beside it, and in 21.1 minutes on ef783cd
   alone, so it sits at the twenty-minute aim and not below it. Router2 had not converged within the CI time on the design with the
   transient unit (R31 to R37), which is why CI had stopped at synthesis before.
5. nextpnr-ecp5 gives every sink of a global clock net a route delay of zero
   (`flow/clock_arrival.py` writes the range after every route), so no clock skew can
   be taken from the routed clock nets. `flow/check_hold.py` charges an assumed 0.3 ns
   and reports the skew each clock tolerates; the SDRAM crossing limits assume 0.5 ns
   between two global networks. On R44 every hold check passes on seeds 1 to 3, and
   on seeds 4 to 6 the write-address pins of 8 to 24 engine snapshot-store LUT RAMs
   fail by up to 0.042 ns under that assumption (they tolerate 0.258 ns). Whether a
   seed passes depends only on where the router puts those short nets; no fix was
   tried.
6. The PPS window test is weak in zero-delay simulation: offsets from -80 to +20 ns
   behave alike, so the 3 and 12 ns cases prove the reference-phase logic, not the
   pin timing. The 2.0 ns margin that the reference-phase rule needs between the
   reference pin and the array clock edges is not checked by any run.
7. The simulations use a short start-up (2,000 cycles), a short second (32,640
   cycles), a short converter clock gate (2,000 cycles) and a short SPI settle time
   (200 cycles). The full-length runs used the device values of all but the second,
   on the RTL of 39cb13f and of 484c34b; the device second was never simulated at the
   top level.
8. Units against the plan's LUT estimates: register block 3,797 LUT4 and 4,618
   flip-flops (plan 1,500 LUTs), capture 4,205 LUT4 (3,200), network 6,366 LUT cells
   and 8,572 flip-flops (7,000). The growth in flip-flops comes from the arrival
   registers and copies.
9. The ECP5 primitive models (DELAYF, IDDRX2F, ECLKSYNCB, CLKDIVF, EHXPLLL, ODDRX1F,
   BB) are written from the documented behaviour and share the testbench's
   assumptions. The ODDRX1F model now starts cleared, which also affects the RGMII
   transmit clock in simulation.
10. The converter SPI register map and test pattern are assumptions for a typical
    octal 12-bit converter (specification, converter SPI table).
11. The independent schedule proof of `tests/model/test_schedule.py` does not model
    when the collector takes each half sum, so it does not reject the generator's
    "half sum taken too early" fault; those two cases are strict expected failures.
    The generator's own check does reject it (`make schedule-check`).
12. The transient unit is connected at the top level, with its registers (0x060
    to 0x067), the trigger pin, the SDRAM request port and the network's records
    and transient ports. Of the 14 top-level transient scenario runs of
    `tests/top/test_top_transient.py`, 13 pass bit-exact against the model's beam
    records. The load case is a strict expected failure: at INT_LENGTH 160 beam
    frames and dumps take 96% of port A (specification 8.1), transient frames go
    only after both, and the readout waits for both ports, so the six-block
    backlog leaves neither port within the run. The interface document now
    specifies dumps beside transient frames only down to 240 frames, so the case
    asks for more than the specification; the case at 240 frames with a window
    of four blocks passes. The expectation's readout bounds are assumptions (a
    block takes at least 30 us, the next starts within 90 us with dumps off,
    a port holds a frame up to 90 us after the readout's decision), and a port
    that stops taking frames within that hold may or may not have the frame, so
    such frames are checked only through FRAMES_DROPPED. No short run can make
    the writer drop a block (that takes a ring pass, 0.671 s); the unit is routed at
    full size from R39 on (runs/full_size_pnr.md section 14), but no routed netlist
    was simulated. The full-length run reads back one window of 960 blocks
    (P 100, Q 860) at the rates of the specification, but no window of the largest
    size, because a window of P earlier blocks ends P block periods after its last
    block is complete and half a ring takes 0.336 s. It shows the controller
    refreshing every 5.3 us on average rather than every 7.8 us, about 1.9% of the
    cycles, which the bandwidth budget of specification 9.2 now counts (53.06% of the
    bus cycles with eight beams, 59.46% with nine, where the refresh share was not
    measured). The reset scenarios cover
    the array, one capture, transmit and both receive resets during readout,
    and `tests/top/test_top_sdram_resets.py` runs each reset, the SPI reset
    and a power-on reset from loss of PLL lock among them, inside SDRAM
    bursts. Within the unit: its freeze test works on slots and can drop more
    blocks than rule 1 needs and sees a release three cycles late; records must
    come at least eight cycles apart (checked by the testbench only); whether a
    port can take frames is decided once per block; the ring model's cases are
    replayed with one model record as half a block; a stale three-bit tag, a
    count jump without a restart and a pin trigger in the cycle of a reset
    release are not tested; some restart rules pass every test alone. The
    window sizes are cut twice, in the register file as written and again in
    the unit.
13. After a start from a stopped data path the capture unit joins over 17 reads, so
    samples c0 - 3 to c0 + 13 are invalid. The specification now states it; the
    testbench's model of it was not compared line by line with the new text.
14. Network counts: DUMPS_SENT counts a dump when its last frame enters the FIFO; a
    dump cut by an array reset before any packet is staged is counted nowhere; the
    IPv4 identification restarts at an array reset; beam-strobe spacing is held by
    simulation assertions only; the MAC sees the link state about 100 ns late; reset
    losses are counted within 24 cycles of assertion and shorter resets were not
    tested; the top-level FRAMES_DROPPED checks are upper bounds (the exact balance
    is checked in `tests/net`). `DUMP_READY_LATENCY` of the network must match the
    engine array's registered handshake, and a mismatch shows only as the
    packetizer's index error in simulation.
15. The top-level PHY management run (`tests/top/test_top_mdio.py`) reads link, speed
    and duplex of both PHYs through the MDIO registers, writes a PHY register and reads
    it back, and checks the STATUS link bits through link changes, against a clause 22
    PHY model on the pins (`tb/README.md`, section 9). The interface document names no
    PHY part or address strap, so the model's addresses (1 and 3) and identifier are
    assumptions. The model leaves out clause 45, preamble suppression, the
    autonegotiation process and its timing, the wait after a PHY reset and vendor
    registers, and checks the pin timing only at the worst case of the budget (board
    delays up to 20 ns each way). MDC runs at its 2.5 MHz limit, and read data valid
    340 ns after the rising edge leaves the station's 380 ns sample point 40 ns. No
    top-level run cuts a frame with the power-on reset or starts one in the first cycle
    after it. `tb_bfc_register_file` covers the start in the first cycle, and no test
    cuts a frame with the power-on reset.
16. A review of the transient ring covered DR-14, DR-15, DR-17, DR-20, DR-25 and DR-26
    and gave DR-28 to DR-32. DR-18, DR-19 and DR-21 to DR-24, and the fixes of DR-28 to
    DR-32, have had no independent review. The pipelining of this release changed
    two handshakes (engine `dump_ready` and `weight_ready` registered) and the port
    write side, which were not reviewed as architecture changes. A review of the
    network's per-port transient buffer and third frame kind gave DR-33 to DR-36
    (`tests/net/test_transient_buffer_review.py`). DR-33, a stop in the cycle in
    which the readout starts a frame, which left both buffers waiting until a
    power-on reset, is fixed. DR-34 (beside 240-frame dumps port A sends one
    transient frame per integration, 43% of the beam rate, and a half-ring window
    then drops new blocks) is documented: specification 9.3 gives the readout rate
    beside dumps and the rule for a window to be read in time, which holds beside
    320-frame integrations and longer (64%, `test_readout_rate_beside_320_frame_dumps`);
    the 240-frame case stays a strict expected failure, and between 240 and 320
    frames the runs do not decide. DR-35 (beside beam frames the readout
    runs at exactly the beam rate, with no margin, and time lost to a dump is not
    made up) is stated in specification 9.3, and the RTL is unchanged. For DR-36
    (`window_open` falls while the buffers still hold the last frame)
    TRANSIENT_STATUS bit 3 reads 1 while either port's transient buffer holds a
    frame, and a window's frames have left the buffers once both bits read 0. A
    frame that has left its buffer can still wait in the transmit FIFO behind beam
    and dump frames, and a transmit reset then drops it, counted in FRAMES_DROPPED
    only. That review read the network side and the readout, not the writer, the
    table or the controller.
17. Of four downconverter faults that wider planted-bug trials left uncaught,
    `tests/ddc/test_ddc_faults.py` now catches a tap listed twice and a most-negative
    check one bit short; the in-phase load qualified by stage 2 and the span
    tracker's previous-count flag were shown equivalent by k-induction in scratch
    copies (not committed), and the flag has since been removed. The unit testbench
    holds `sample_count` between strobes, so a span tracker that reads the count
    without its strobe passes every unit test.
18. The engine array needs its input strobes consecutive and 16 cycles apart (held by a
    simulation assertion only); the first period after a start gives no beam output and
    covariance starts at the third sample; a swap never lands on the first strobe after
    a restart; `weight_ready` stays low for 48 cycles after each accepted weight write
    and the register bus must drop `weight_valid` the cycle after it. The reset copies
    rely on their start value. Some broadcasts inside the array are still used
    unregistered (the engines' dump words into the OR tree, the chain into the
    collector, the channel tile's `fresh` into the reset of the 200 pair counts, which
    is the worst path of the array on seed 2 out of context and makes the design
    before the reader fix miss 133 MHz on that seed). The dump reader sees a word
    that it waits for one cycle later than before its flag copies, which the
    specification does not bound.
19. At an armed restart while running the channel tile takes the first downconverter
    output after the timing unit's start strobe as the start of a run. The marker that
    finds it relies on the fixed two-read capture hold line and the 23-cycle
    downconverter latency. A restart that keeps the count abandons the packet and the
    integration and zeroes no span, which the specification (2.4), the interface
    document and the model now state. A reset first asserted 22 cycles after a start strobe
    lets a downconverter strobe arrive in the second cycle of the array reset.
20. The channel tile now forms the first output of every run (top-level scenario
    `first_output`, engine test `restart_on_packet`), which raised the beam latency
    from 40 to 54 cycles and lowered the tile unit out of context from 183.35 to
    173.16 MHz. The full-length run used the RTL of 39cb13f, before this change;
    the new tile is in the routed netlists of R39 to R44. At a restart whose count jumps by other than a multiple of four the
    engine array drops the one or two outputs of the old run still in flight, and a
    packet that would end with them is not sent. Known issue 18's first-period
    statement was not re-checked against the new tile.
21. The SDRAM DQ output registers run on the capture clock (5.25 ns), because one ECP5
    I/O cell has one clock for all its registers; the margins on assumed figures are
    0.95 ns of DQ setup at the SDRAM and 1.15 ns of read setup. No output delay is
    checked on the routed command and DQ pins. The device model builds only in
    Verilator, so the four-state Icarus run has the SDRAM pins open: it issues
    no trigger and makes no read burst, which would return unknown words. The
    power-on reset from loss of PLL lock is run at the top level against the
    device model with the clock stopped for two seconds. The device model
    takes any clock stop as a loss of its contents, and the release of the
    pin registers' asynchronous reset (half a `clk` cycle to the falling
    edge) is not checked on a routed design.
22. The netlist smoke test has no result: the Verilator build of the 96,000-cell
    netlist was estimated at over 1.5 hours and stopped. The four-state run ends
    before the first Ethernet frame, and under Icarus the power-on reset needs the PLL
    lock made unknown at 1 ps; the dump reader's per-pair counts stay unknown until the
    first integration ends.
23. The ring model leaves out counters and the ignored-trigger rule, models a block's
    two packets as one frame, allows one restart and one abort per run, and takes four
    timing facts as guards that only the unit testbench checks. It runs in 2.5 to 3
    minutes against its 5-minute limit, depending on the machine's load.
24. The tests/engine and tests/ddc harnesses share run folders between tests of one
    file, so they must be run with `--dist loadfile` (as `make unit-tests` does);
    tests/ddc now uses a folder per process.
25. The network's transient path: a start on a busy buffer, a word outside a frame,
    a last mark off word 1,023 and a release of a buffer that is not full are
    simulation errors only, with no flag or counter, and a missing last mark would
    hold that port's readout for good. The buffers are reset by power-on only while
    the framer follows the array reset, so a frame cut by an array reset is sent
    again whole with a new identification (tested in the review bench of known
    issue 16). The buffer handshake relies on exactly one arrival register on each
    side, in `bfc_core` and `bfc_net`, and no top-level run forces a held word,
    because the SDRAM read latency keeps the first word late. Beside transient readout,
    dumps are specified down to 240-frame integrations (the 160-frame figure holds
    without readout); a trial showed one dump taking 140.7 us to leave during
    readout; the 240-frame figure rests on runs, not on a derivation.
26. The engine ring's first-snapshot clear relies on entry 15 of each ring holding
    zero from configuration and never being written; a configuration that did not
    load the LUT RAM contents would break it. The converter SPI sequencer now starts a
    job from the second idle cycle, one cycle later than before. Both were tested in
    the unit and top-level testbenches only; both are in the routed netlists of R39 to
    R44, which were not simulated.
27. The top-level runs use Verilator seed 1 for the random start values of the
    flops, except the start-up scenario (seeds 1 to 4) and one run of the basic
    scenario (seed 2). The start values rest on the assumption that configuration
    leaves every flip-flop at its set or reset value (specification 13.1), which was
    not confirmed on a board. The downconverter array's reset arrival registers and
    the capture unit have no declared start values, so the downconverters can act on
    random state for their first two cycles, and a converter whose clock stops after
    alignment keeps a stale alignment flag inside the capture unit (the register file
    reads it as 0 while the clock is absent). CONV_STATUS bitslip and frame delay are
    undefined until the first alignment. The MDIO release in a read has no margin
    against the assumed 20 ns board delay, and the PHY model's turnaround probe
    drives the line low, which a real PHY would not do.
28. The two array-clock fixes after R30 (dump reader flag copies, beam packetizer
    header pair, `runs/ooc_engine.md` section 10, `runs/ooc_net.md` section 6) are
    in the routed netlists of R42 and R44, where neither path failed. The dump reader relies on takes at least two
    cycles apart, held by a simulation assertion only, and its flag copies are not
    covered by the replica check. Out of context `clk_tx` meets 167 MHz by 0.016 and
    0.071 ns on seeds 2 and 3, limited by the FIFO block RAM's output delay, and the
    results of one design swing from 128 to 152 MHz between seeds.
29. Transient and SDRAM checks and their limits. The reset runs inside SDRAM bursts
    place the first-cycle access as a trigger pulse only (a register access cannot
    land there, because the release is itself an SPI frame), the trigger is ignored
    in every control-reset case, the pulse offsets are calibrated values, the probes
    rely on `bfc_core` net names, the capture reset is tried on converter 1 only and
    the power-on run covers one instant with stopped clocks (a PLL running off
    frequency is not modelled). The SDRAM pin registers take the power-on reset
    asynchronously, but nextpnr reports no path into their reset inputs, so the
    half-cycle release is not timed, and its packer moves an I/O register's reset net
    without its polarity setting, which is correct today only because Yosys keeps the
    inverter in a LUT. DQ stays driven through a lock loss in a write burst. The
    clearing pass's start bound after a power-on reset (8 cycles) is not read by a
    test. TRANSIENT_STATUS `buffered` covers the transient buffers only, not the
    transmit FIFO, and both ports together, and no top-level run reads it as 1. One
    transient frame per packet period beside beam frames is measured, not derived.
    The full-length run's SDRAM monitor samples the pins without board delay, shares
    the device model's burst rules and counts words from commands and DQM, not data
    values; its read-rate check is a floor only; the readout takes its first blocks
    faster than the beam rate and then holds the beam rate, so a backlog is never
    caught up; the first incomplete block after a start is written but never
    checked. Specification 9.2 now takes its burst (262 cycles) and refresh (10
    cycles) figures from the controller of section 10.3, and design review section
    1.1 no longer cites the readout rate of before the DR-28 fix; the nine-beam
    slack of that case was not worked again.
    `tests/net/test_transient_buffer_review.py` must be run with `--dist loadfile`.
30. The fixes of commit 00d5aae rest on schedule facts held by simulation checks
    only: the transient writer frees a fetched half a cycle after its last fetch,
    which needs the controller's next write fetch at least two cycles later; the
    transmit FIFO's occupancy register must equal the words in flight; the capture
    word check now skips three writes, one more than before, so alignment takes one
    sample period longer, and a lane's select is written a cycle after its check.
    Alignment now takes about 0.64 us longer than before the narrow lane check of
    6402148, and the capture testbench's `capture_reset` scenario resets converter 3
    after 100 valid samples instead of at a fixed 130 us, because the longer
    alignment had moved the join past the fixed time. On R42 seed 3 the network
    FIFO's write commit (`accept` into its synchronous reset, -0.189 ns) failed once
    and was left as it is; it met on every seed of R44. `flow/pnr.sh` routes a
    written placement, whose clock constraints `flow/route_clocks.py` sets again from
    `flow/clocks.tsv`, so a clock added to the LPF must be added to that table too
    (the route stops on an unknown global clock net). No routed netlist was
    simulated.
