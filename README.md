# hualpen-bfc

Production image of a 32-element aperture-array station beamformer on one
LFE5U-85F-8BG756. Four octal 12-bit converters feed 32 fs/4 downconverters over 40
LVDS pairs. A shared array of 24 complex multiply-accumulate engines forms nine beams
(eight and an interference reference) on every sample and the 528-baseline covariance
on one snapshot in six. Two RGMII gigabit ports carry the requantized beams (beams 0 to
3 on port A, 4 to 8 on port B), the covariance dumps and the transient readout of a
0.596 s SDRAM ring as UDP, and the station controller reaches the registers over SPI.

## 1 Test command

    make ci

`.ci/run` checks that the tools are installed, installs the Python packages of
`requirements.txt` and runs this command. It lints the RTL, checks the pin plan, the
constraints and the flow settings, runs the model and schedule checks, the unit
testbenches and the top-level testbench, runs the planted-bug checks, and synthesizes
the whole design and packs it into the device's cells with the real pins (`make
device-pack`, every cell type checked against the device). It took 15.5 minutes on an
idle machine on commit 329493e (run C5, `runs/ci_time.md`), and 15.5 to 17.9 minutes
on three earlier commits. Placement, routing and the bitstream are full-size runs
outside CI: `make release` (four seeds with every timing, crossing, hold and interface
check, beside the coverage, netlist smoke, four-state and alignment-fault checks,
judged by `flow/release_summary.py`), `make pnr SEED=n`, or `make pack-ci` (placement
without timing, router1, timing not judged). The Murphi model (`make model`), the
full-length runs (`make full-length`, `make ring-drop`) and the device-second run of
the timing unit (`make timing-second`) also run outside CI. How to build the release
image is in `doc/release.rst`.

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

This is release 2.0, the nine-beam image, on the pins and clocks of release 1.0, with
the receive status and register read mends of commit f0ec891 (`runs/receive_status.md`)
and the trigger mend of commit a803406, which ignores and counts a trigger between a
start and its start strobe (`runs/trigger_at_start.md`). Its figures come from run R59:
`make release` from a clean clone of commit 88c3031 (the RTL of a803406) with an empty
HOME, which synthesized the design, placed, routed and packed it on seeds 1 to 4 side by
side with every release check in 64 min 19 s, beside the testbenches
(`runs/full_size_pnr.md` section 19, `doc/release.rst`). Every check was met on all four
seeds and the summary reads PASS. The committed seed is 4, and its bitstream (not
committed) has the SHA-256
6458f1a6a46e3ddb4c1fb770395b2eff875e04e081b2b0dbd5c83fe349bc9241; the flow gives the
same placement, route and bitstream for the same netlist and seed (R50). Commits after
88c3031 change tests and documents only, and the test counts come from the commit that
carries this README. The images of runs R58 (commit f0ec891) and R57 (commit 2bd994f)
are replaced, and no ECO was made, so no ECO script exists. Release 1.0 (commit
792afde, run R49, eight beams) is kept as history in `doc/release.rst`.

| Item | State | Source |
|---|---|---|
| Bit-exact model at nine beams, 288 unit tests pass | met | `make model-test` |
| Schedule tables for eight and nine beams, proved by enumeration and by an independent proof that follows the collector's half sums; the production build uses the nine-beam tables | met | `make schedule-check`, `tests/model` |
| DDC image rejection at least 67 dB, DC leakage at most 0.001 | met: 95.9 dB bit-exact, leakage 0 | model, `tests/model` |
| Top-level testbench at nine beams, all nine beams and the covariance bit-exact on the real pins | met: 162 of 163 pass on commit 329493e in 15 min 28 s (CI run C5), the transient run at 160-frame integrations is a strict expected failure (known issue 12) | `make tb` |
| Two boards, one rejoining after an array reset at c0 = 25,000,000 with INT_LENGTH 104,167 | met: slot 16, frame 104,163, ring slot 4,926, epoch 1, frames equal to the other board's | `tests/top`, `tests/regs/test_rejoin.py` |
| Every length field of every frame kind on both ports | met | `tests/top/test_top_checks.py`, `tests/net` |
| Pin plan: 180 pins on their banks, two converters per bank; LPF pin, bank and I/O-standard lines and `flow/clocks.tsv` unchanged from release 1.0 | met | `make constraints-check`, `runs/full_size_pnr.md` section 17 |
| Array clock at 100 MHz on the real pins | met on all four seeds of R59: 106.76, 109.41, 107.52 and 105.71 (committed seed 4) MHz | `make release` |
| Other clocks at their targets on the real pins | met on all four seeds of R59 (`clk_tx` 142.25 MHz and above, geared clocks 99.84 and above against 75.01, receive clocks 199.00 and above, `spi_sck` 92.71 and above) | `make release` |
| Same-clock hold (0.3 ns assumed skew), crossing bounds | met on all four seeds of R59, worst hold slack 0.017 ns; every listed crossing within its bound | `make release` |
| External interface budgets on routed delays (specification 10.4) | met on all four seeds of R59: SDRAM pin reset release 0.684 to 2.204 ns against 4.60 ns, reference phase 3.53 to 5.54 ns against 2.00 to 8.00 ns | `flow/check_io.py`, `make release` |
| Bitstream packs, same SHA-256 from the same commit and seed | met: all four seeds of R59 (1.60 to 1.61 MB, not committed); the flow gives the same bitstream for the same commit and seed (R50) | `make release` |
| CI within twenty minutes, the design packed into the device with the real pins | met: 15.5 minutes on an idle machine (C5, commit 329493e), 15.5 to 17.9 minutes in C2 to C4; 62,049 of 83,640 LUT/carry cells, 57,761 flip-flops, 109 of 208 DP16KD, 104 of 156 MULT18X18D | `.ci/run`, `make device-pack` |
| Logic regions of the floorplan (specification 14.1) | not met: the unit regions are not applied (R22, R26); one region holds the SDRAM pin reset register | `flow/floorplan.py` |
| Planted bugs caught by CI | met: 16 of 16 | `make mutants` |
| 90% line coverage of the RTL by the top-level testbench | met: 97.1% over `rtl/`, every top-level run of commit 88c3031 merged (R59) | `make coverage` |
| Four-state run, no unknown control output after reset | met to 600 us with the engines' ring counters started at their configuration value (known issue 22), planted fault reported (R59) | `make fourstate` |
| Netlist smoke test, nine-beam basic scenario | met: the nine-beam basic scenario bit-exact on the synthesized netlist (13 and 13 beam frames, three complete dumps), inverted pin reported (R59) | `make netlist-smoke` |
| Converter training faults at the top level, CONV_STATUS keeping the last alignment's fields | met: 11 cases, the dead-lane and bad-lane cases now read the last alignment's fields during the fault (R59) | `make align-faults` |
| Receive status and register reads: RX_FRAMES through the receive reset, the frame decision on STATUS.link's clock presence, SPI reads while the PLL is unlocked | met: 11 top-level tests (`tb/README.md` section 5.5) | `tests/top/test_top_link_and_reads.py`, `make tb` |
| Every trigger at a start or armed restart ignored and counted in TRIGGERS_IGNORED | met: pin edges in each of the three cycles before the start strobe at three starts and three armed restarts (`tb/README.md` section 5.6), a unit test of the transient unit and the timing unit's start_pending against its model | `tests/top/test_top_trigger_at_start.py`, `tests/transient`, `tests/regs` |
| PHY management (clause 22 MDIO) and STATUS link bits | met: unit tests, the PHY model's self-test and the top-level management scenario (known issue 15) | `tests/regs`, `tests/mdio_phy`, `make tb` |
| SDRAM device model, 45 self-tests; controller against it | met | `tests/sdram_model`, `tests/sdram` |
| Murphi model of the transient ring, 4 blocks of 2 records | met on commit 814bfed; the protocol is unchanged at nine beams and the model was not rerun | `make model` |
| Transient unit at nine beams (7,281-block ring, 18 B records, restart after a count jump) | met: 82 unit tests, 36 top-level transient runs | `tests/transient`, `make tb` |
| Station timing unit at the device second | met: ten seconds and the two-board rejoin at c0 = 25,000,000 | `make timing-second` |
| Full-length Verilator run at the stated rates (nine beams) | partly met: the run of commit 086a210 stopped at 100.15 ms of 102.8 ms at its 4-hour bound; from its captures the beams ran at 408.03 and 508.01 Mb/s, both ports at 916.29 and 916.04 Mb/s while the window was read, the SDRAM pins at 900.03 Mb/s written and 900.36 Mb/s read, and every captured frame equal to the model; the 0.1 s integration was not reached (known issue 40) | `make full-length`, `runs/full_length.md` section 4 |
| ARP replies | not built | |

## 4 Known issues

1. Release 2.0 was placed and routed by `make release` (R59) with every check on
   four seeds (section 3). Its netlist first did not place at all: the static placer's
   strict legalisation of the first nine-beam netlist (61,290 flip-flops) stalled on all
   four seeds (R51), with two floorplan variants too, and a probe without the engines'
   2,592 tile-word flip-flops legalised. The engines now read the tile a cycle later so
   that the block RAM's output register replaces that fabric register, and the channel
   tile loads the downconverter outputs without an arrival copy (commits dc7e0b4 and
   d31ab71, 57,917 flip-flops). The netlist between them (58,941 flip-flops) legalised on
   one seed of four (R53), so the margin is thin: a netlist that grows by about a
   thousand flip-flops may stall again, and a stalled seed now ends at the 90-minute
   bound of each nextpnr call as a failed seed. Router1 gives the same route for the
   same netlist, seed and flow since nextpnr runs in a fixed environment (R50, section
   16), but a netlist change still moves every figure. Router2 did not converge on the
   design with the transient unit (R35 to R41); router1 runs because `flow/pnr.sh` names
   it in both of its calls.
2. The floorplan's logic regions (specification 14.1) made routing worse on the
   netlists tried, so they are not applied. The placement-only tries P1 to P7 showed why regions
   are hard to use with nextpnr-ecp5: a region bounds only the cells assigned to it,
   and a LUT paired with a flip-flop of another region can never be legalised, so
   only flip-flops are assigned. A region for the capture logic alone, beside its pins
   (R38), left the static placer's strict legalisation unfinished after 28 minutes.
3. With every inter-unit signal registered the design had 66,099 flip-flops (78%),
   and the static placer's strict legalisation did not end in 45 minutes (R24); the
   nine-beam netlists of R51 stalled in the same way (known issue 1). `make synth` of
   commit d31ab71 gives 57,917 flip-flops, 33,788 LUT4, 109 DP16KD and 104 MULT18X18D.
4. CI no longer places or routes the design. The route of router1 alone takes 23 to 28
   minutes, and with it CI took 47.2 minutes on an idle machine (C1) and failed once at
   51.7 minutes when a planted fault's check passed its time-out under the load (C0,
   `runs/ci_time.md`). CI now packs the synthesized design into the device's cells
   with the real pins, and only `make release` and `make pack-ci` show that it places
   and routes. The 15.5 to 17.9 minutes of C2 to C5 were measured on an idle
   machine, so the margin to twenty minutes is small, and CI on a loaded machine takes
   longer. The top-level testbench sets the length.
5. nextpnr-ecp5 gives every sink of a global clock net a route delay of zero
   (`flow/clock_arrival.py` writes the range after every route), so no clock skew can
   be taken from the routed clock nets, and no data-sheet figure for it is cited. The
   0.3 ns within one global network (`flow/check_hold.py`) and 0.5 ns between two
   (the SDRAM crossing limits) are assumed round planning figures, marked so in
   specification 10.2, and must be confirmed. The hold failures of R44 seeds 4 to 6
   (snapshot-store LUT RAM write addresses, -0.042 ns) were removed at their cause: the
   write address now passes a LUT, and every hold check of R46 and R48 has 0.059 ns
   or more after the assumed skew.
6. The PPS window test is weak in zero-delay simulation: offsets from -80 to +20 ns
   behave alike, so the 3 and 12 ns cases prove the reference-phase logic, not the
   pin timing. The 2.0 ns reference-phase margin is now checked on the routed delay
   from the reference pin to `ref_sample` less the delay to the PLL input
   (`flow/check_io.py`), but the phase of `clk` against the pin, which nextpnr does not
   report, stays assumed.
7. The top-level simulations use a short start-up (2,000 cycles), a short second
   (32,640 cycles), a short converter clock gate (2,000 cycles) and a short SPI settle
   time (200 cycles). The full-length runs used the device values of all but the
   second. The station timing unit alone ran ten device seconds of 100,000,000 cycles
   with PPS at both edges of its window, just outside it, missing and extra
   (`make timing-second`, 325 s, `runs/timing_second.md`); that bench checks the unit's
   ports only, not the registers, and runs no arm, re-acquisition or array reset.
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
11. The independent schedule proof of `tests/model/test_schedule.py` now follows
    every beam product into the collector's half-sum registers and rejects the
    generator's "half sum taken too early" fault and a sum a cycle early. It takes the
    capture-phase formula from the RTL (specification 5 does not state when the
    collector takes its half sums), allows a collector time one cycle beyond the RTL's
    elaboration check, and covers steady state only.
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
    such frames are checked only through FRAMES_DROPPED. Dead links never hold the
    readout (specification 9.3 rule 2), so the writer drops blocks only when a port
    that can take frames keeps its buffer busy, which on the pins takes beam and dump
    load over about 0.93 s. `tests/transient/test_ring_drop.py` holds the readout off
    over two passes of a 13-block ring: the dropped blocks are omitted and counted and
    later windows are sent whole (the same cases on the 7,281-block ring run only
    under `make ring-drop`). `make ring-drop` also runs the whole design with both links
    down over a window across the ring wrap; it passed on the eight-beam design (8.5 ms,
    1,010 s, `runs/full_length.md` section 3) and was not run at nine beams; the ring-pass case at the
    top level needs about 40 GB for its plan and 9 to 22 hours, and is refused. No
    writer drop has been seen on the pins, and the scripted link changes can land up
    to about 190 us late. The full-length run reads back one window (section 3) at the rates of the
    specification, but no window of the largest size, because a window of P earlier
    blocks ends P block periods after its last block is complete and half the ring
    takes 0.298 s. The eight-beam run showed the controller refreshing every 5.3 us on
    average rather than every 7.8 us, about 1.9% of the cycles, which the bandwidth
    budget of specification 9.2 counts (59.46% of the bus cycles with nine beams). The reset scenarios cover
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
    dump cut by an array reset before any packet is staged is counted nowhere;
    beam-strobe spacing is held by simulation assertions only; the MAC sees the link
    state about 100 ns late; reset losses are counted within 24 cycles of assertion
    and shorter resets were not tested; the top-level FRAMES_DROPPED checks are
    upper bounds (the exact balance is checked in `tests/net`). `DUMP_READY_LATENCY`
    of the network must match the engine array's registered handshake, and a
    mismatch shows only as the packetizer's index error in simulation.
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
16. The nine-beam change was reviewed before it was built (DR-39 to DR-42: the
    transient take threshold of the release 1.0 FIFOs, the restart divider on 20 slots,
    the register map without beam 8, four-beam frame and buffer sizes), and the changed
    specification was read against the requirements by a reading with no part in the
    change (DR-43, the divider's wrapped label at TIME_LOAD 0 to 2, also a fault of
    release 1.0; DR-44, the SDRAM budget text); each is fixed with its test. A review of
    the transient ring covered DR-14, DR-15, DR-17, DR-20, DR-25 and DR-26
    and gave DR-28 to DR-32. A later review (design review section 1.3) worked cases
    through the fixes of DR-18, DR-19, DR-21 to DR-24 and DR-28 to DR-32 and the three
    pipelined handshakes (engine `dump_ready` and `weight_ready` registered, the port
    write side), which held, and gave DR-37 (a lost test-mode-off write let a
    converter join with the test pattern as data) and DR-38 (a trigger in the first
    cycles after an array reset omitted new blocks), both fixed with their tests. That
    review did not read `bfc_sdram`, `bfc_sdram_io`, the Murphi models or the frame
    writer, and ran no top-level or nine-beam case. After joining, the data lanes are
    still not watched, and a restart of the alignment is not counted anywhere. A review of the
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
    now drives a random count, valid flags and samples in every cycle without a
    strobe, and two planted span trackers that read their inputs outside the strobe
    are caught. The real capture unit changes its count only on slot strobes, so the
    bench goes beyond what the design sees, and a sample read a cycle late is not
    planted.
18. The engine array needs its input strobes consecutive and 16 cycles apart (held by a
    simulation assertion only); the first output of a run is a beam sample, and
    covariance starts at the first snapshot at or after it (specification 6.2); a swap
    never lands on the first strobe after a restart; `weight_ready` stays low for 48
    cycles after each accepted weight write and the register bus must drop
    `weight_valid` the cycle after it. The reset copies rely on their start value. Some
    broadcasts inside the array are still used unregistered (the engines' dump words
    into the OR tree, the chain into the collector, the channel tile's `fresh` into the
    reset of the 200 pair counts, which is the worst path of the array on seed 2 out of
    context and makes the design before the reader fix miss 133 MHz on that seed). The
    dump reader sees a word that it waits for one cycle later than before its flag
    copies, which the specification does not bound.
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
    packet that would end with them is not sent. The top-level testbench expects
    the first snapshot of a run at the first frame f with 6f at or above
    b1 = ceil((c0 - 3) / 4), as specification 6.2 and known issue 18 state.
21. The SDRAM DQ output registers run on the capture clock (5.25 ns), because one ECP5
    I/O cell has one clock for all its registers; the margins on assumed figures are
    0.95 ns of DQ setup at the SDRAM and 1.15 ns of read setup. The routed command,
    address and DQM paths and the release of the pin registers' asynchronous reset
    are now bounded from the SDF by `flow/check_io.py` (half a `clk` cycle less skew
    and recovery, 4.60 ns); the DQ transfers are covered only by the crossing check.
    The device model builds only in Verilator, so the four-state Icarus run uses a
    plain responder (`tb/bfc_sdram_responder.sv`) that checks no timing and does not
    compare read data with what was written. The device model takes any clock stop as
    a loss of its contents.
22. The netlist smoke test runs the whole basic scenario on the synthesized netlist
    (testbench parameters, so a variant of the production netlist) and compares it
    bit-exact with the model; the Verilator build takes about 5 minutes with the
    generated C++ at -O0. It uses the project's own DP16KD model in every width,
    checked only against Yosys's own memory mapping, a pad model without the
    high-impedance test, zero delay, and undefined LUT RAM contents taken as 0 (what
    nextpnr writes). Only the basic scenario with Verilator seed 1 runs, so the 9-bit
    block RAM mode of the transient table is covered only by the model check. The
    routed netlist was read back (121,416 cells) but not simulated: nextpnr's
    IOLOGIC, SIOLOGIC, TRELLIS_RAMW and TRELLIS_ECLKBUF cells have no simulation
    model, Yosys's models lack settings that nextpnr uses (the flip-flop input select
    among them), and a routed netlist with the testbench parameters would need a
    full-size run of its own. Under Icarus the power-on reset needs the PLL lock made
    unknown at 1 ps; the dump reader's per-pair counts stay unknown until the first
    integration ends. With six-period frames the first dump now leaves inside the
    four-state run, and its sums were unknown because each engine's `ring_write` counter
    has no reset and an unknown never wraps; `flow/fourstate.py` starts those 24
    counters at 0, the value configuration loads, and names them in its report. That
    run compares no frame with the model, and a new reset-free register must be added to
    its table.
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
    load the LUT RAM contents would break it. The netlist smoke test takes that zero
    from the netlist's INITVAL and the flip-flop start values from their REGSET, so the
    synthesized netlist works from the contents that configuration loads; no routed
    netlist was simulated.
27. The top-level runs use Verilator seed 1 for the random start values of the
    flops, except the start-up scenario (seeds 1 to 4) and one run of the basic
    scenario (seed 2). The start values rest on the assumption that configuration
    leaves every flip-flop at its set or reset value (specification 13.1), which was
    not confirmed on a board. The downconverter array's reset arrival registers and
    the capture unit have no declared start values, so the downconverters can act on
    random state for their first two cycles, and a converter whose clock stops after
    alignment keeps a stale alignment flag inside the capture unit (the register file
    reads it as 0 while the clock is absent). CONV_STATUS bitslip and frame delay read 0 until the
    first alignment after power-on and then keep the last alignment's values through a
    loss, a reset and a realignment, as the interface document now states (commit
    2b5f6e3, checked by `make align-faults` on the dead-lane and bad-lane cases).
    The MDIO master now releases the line 40 ns after the last address edge, 10 ns
    more than the assumed hold and board delay, and the PHY model's turnaround probe
    drives the line low, which a real PHY would not do.
28. The two array-clock fixes after R30 (dump reader flag copies, beam packetizer
    header pair, `runs/ooc_engine.md` section 10, `runs/ooc_net.md` section 6) are
    in the routed netlists of R42 and R44, where neither path failed. The dump reader relies on takes at least two
    cycles apart, held by a simulation assertion only, and its flag copies are not
    covered by the replica check. Out of context `clk_tx` meets 167 MHz by 0.016 and
    0.071 ns on seeds 2 and 3, limited by the FIFO block RAM's output delay, and the results of one design swing from 128 to 152 MHz between seeds. The nine-beam
    network unit misses 166.67 MHz on `clk_tx` out of context on seed 1 (165.21 MHz)
    and meets it on seeds 2 and 3, for the same reason; the DP16KD output register would
    remove it, but the project's model and Yosys's mapping do not use it there.
29. Transient and SDRAM checks and their limits. The reset runs inside SDRAM bursts
    place the first-cycle access as a trigger pulse only (a register access cannot
    land there, because the release is itself an SPI frame), the trigger is ignored
    in every control-reset case, the pulse offsets are calibrated values, the probes
    rely on `bfc_core` net names, the capture reset is tried on converter 1 only and
    the power-on run covers one instant with stopped clocks (a PLL running off
    frequency is not modelled). The SDRAM pin registers take the power-on reset
    asynchronously from an active-high register kept beside the pins, so no inverter
    lies in the path and the I/O cells need no polarity of their own; nextpnr reports
    no path into their reset inputs, so `flow/check_io.py` bounds the release from
    the SDF. DQ stays driven through a lock loss in a write burst. The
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
31. Release 1.0 rests on schedule facts held by simulation assertions only: the
    SDRAM controller's gap flags equal the compare of `since_column`, the registered
    PPS edge equals its sources, the sequencer's pattern flags equal `known & mode`,
    the dump packetizer's `taken` copy equals `taken`, and the requantizer's early fit
    test equals the test of the shifted value. STATUS and PPS_ERRORS show the PPS
    state one cycle after the timing unit, and TRIGGERS_IGNORED counts a cycle late.
32. The four-state self-test had stopped failing from commit 0323686, because the
    declared start value of `tx_en` hid the removed reset; its planted copy now
    removes both. Line coverage (97.1%, 50 runs, `runs/testbench_release_checks.md`
    section 4) does not count continuous assignments, Verilator never counts `return`
    lines in functions, and 35 missed lines need a test that is missing. The
    alignment fault cases were sized from one probe run; bit errors on the frame lane,
    a lane failing only in the word check, a fault during a converter SPI write and
    a fault shorter than one attempt are not tested.
33. The planted-bug draw over the capture, register, timing, SDRAM, MDIO and
    collector logic (M010 to M016) is caught. The three places where it had found the
    documents looser than the RTL are now stated and tested: the interface document says
    that a LO read of CONV_DROP or CONV_REJOIN latches the HI word (checked by
    `tb_converter_counts`), gives the MDIO start latency (busy 6, first MDIO bit 7 and
    first rising MDC 27 array-clock edges after the SPI write, one more when the
    synchronizer resolves late, checked exactly by `tb_bfc_regs`), and specification
    10.3 gives INIT_CYCLES + 1 edges of NOP with CKE high (20,101 cycles, checked
    exactly by `tests/sdram`). Row M010 costs the capture script's 180 s time-out, so
    `make mutants` takes about 294 s. The rule that tells a build failure from a catch
    goes by function names and message text.
34. The requirements exclude committed bitstreams, so the released bitstream is
    identified by its SHA-256, placement and route checksums, commit, seed and generator
    command (`doc/release.rst`) and rebuilt with `make pack SEED=4`. Two clean
    clones of one commit gave the same bitstream on seed 3 of the release 1.0 netlist
    (R50); the release 2.0 bitstream of commit 88c3031 was built once, by R59. The release 1.0 bitstream
    came from the flow before the fixed environment and cannot be rebuilt bit for bit.
35. Nine-beam network and transient figures rest partly on models and runs, not on
    derivations. The writer rules were stepped over 200 packet periods
    (`tests/net/test_writer_model.py`) with the two ports independent, while the real
    readout waits for both buffers before each block; with the release 1.0 FIFOs port A
    averaged 75% of the beam rate, below the 80% of the review's case. A transient frame
    is taken with at most 1,478 words queued on either port. The readout budgets 148 and
    120 words per burst in flight for ports A and B against 143 and 114 at most. The
    writer needs records at least 15 cycles apart to lose no block during readout (16 at
    the beam rate), and a write burst can wait 534 cycles behind a queued read and a
    refresh, not the 272 of specification 9.2 (true of release 1.0 as well). The
    testbench's service and hold bounds for transient frames (90 us) were not derived
    again for ports loaded to 91.6%, its clearing pass is taken as 8,192 cycles, its
    check of each write burst's slot only confirms that the slot belongs to the run,
    and its saturation check allows samples up to 5 us before the read.
36. Restarts at nine beams: after an armed restart the writer keeps the previous run's
    block tracker for the old run's last records, which it writes at their own slot;
    at most two of those records go unwritten and uncounted, as in release 1.0, and
    their block can never become valid. A count jump without a start still drops and
    counts once per block and is not tested. The old run's tracker covers two blocks,
    and a trigger's window must start within one ring length of the tracked block; both
    are held by simulation assertions only. A restart that keeps the count across block
    m0 is tested only in the unit. The two-board case runs two simulations on one scene,
    not two designs in one bench, on a short second, and shows the end of the first
    integration through the dump sums only; the rejoin at the device second runs in the
    timing unit alone (`make timing-second`, 495 s).
37. The legalisation fixes rest on schedule facts held by simulation checks: the
    channel tile's sample register loads the downconverter output in the last of the 16
    cycles that it holds (an assertion in `bfc_channel_tile` compares it with the value
    at the strobe and was seen to fail with the load a cycle later), and each engine's
    tile read a cycle later relies on `dump_index` holding for three cycles after a
    dump read. TRANSIENT_WINDOW now takes effect a cycle later than the other
    read-write registers. The SPI rate case passes at 45.5 MHz only with a chip-select
    gap of 30 ns; at 20 ns the read is about 6 ns late.
38. Documents: the nine-beam specification was checked against the requirements by a
    reading that did not include the RTL, the Murphi model, the schedule tables or the
    clocks and budgets of section 10 (design review section 1.4, DR-39 to DR-44). The
    step models behind some of its figures (dumps beside readout at 240 frames, 211 us
    in one model against the 181 us estimate; the dump reader's staging time of about
    6.1 us) were not committed. The beam latency of 54 cycles (specification 11) was not
    checked again at nine beams. The Murphi model was not rerun, because the protocol
    it checks is unchanged; its text still gives release 1.0's wait figures.
39. The timing unit's restart divider passes its ring remainder through a carry chain and
    four LUT levels into the divider's state register in one cycle. That path missed
    the array clock on seed 3 of R55 and R57 (98.36 MHz, slack -0.167 ns) and met on
    every seed of R58 and R59, whose netlists differ, so its margin depends on placement. The
    divider has 1,000 cycles for a few hundred steps, and a registered trial result
    would remove the path; that change was not made. The committed seed 4 was chosen
    after R55, in which seed 3 was committed and missed.
40. The nine-beam full-length run (`make full-length` on the RTL of commit 086a210,
    `runs/full_length.md` section 4) was stopped by its 4-hour bound at 100.15 ms of its
    102.8 ms, on a machine that ran a release run, `make tb` and CI beside it. Its
    captures were checked with an empty simulator output and the last, cut-off line of
    the burst log removed: the beam, readout and SDRAM rates met and every captured
    frame matched the model, but the dump of the 0.1 s integration, the final register
    reads and the device model's word totals fall after the stop. The largest sum of a
    1 s integration at full scale is therefore taken from the model (52 bits with sign
    against the 54-bit accumulator, `tests/model/test_covariance.py`), not from a run,
    and no 1 s integration was simulated. `make ring-drop` was not run at nine beams.
41. Receive status and register reads (commit f0ec891). The port's link view falls one
    array cycle after STATUS.link_a or link_b and rises with it, so a frame decided in
    that cycle is still taken. The read word of the register bus is cleared by the
    power-on reset without a clock edge; nextpnr does not time that asynchronous
    clear. The top-level run reads 0 from 2 us after the reference stops, and earlier
    reads were not tried. With the receive clock
    absent through a receive reset and after it, RX_FRAMES reads 0 until the clock
    returns. The clock-stop tests place their stop from the planned latencies (a
    packet's last sample formed about 0.9 us after it reaches the pins, an estimate)
    and check that the stop fell where planned. The images of R57, R58 and R59 all
    read VERSION 0x00020000, so only their bitstream checksums tell them apart.
42. Triggers at a start (commit a803406). A trigger between a start or armed restart
    and its start strobe is ignored and counted in TRIGGERS_IGNORED, as is one in the
    clearing pass that follows (specification 9.3, rules 4 and 5, and 9.8, rule 6).
    The top-level sweep places its pin edges from the planned start cycle and checks
    them against the transient unit's trigger probe, but reads no probe of `running` or
    `start_pending`, runs without converter stimulus and needs the RTL's probes, so it
    does not run on the netlist (`runs/trigger_at_start.md`). A trigger taken four or
    more cycles before an armed restart's strobe opens a window that the restart then
    ends, as the restart rule says (top-level case `transient/restart_readout` has a
    window in readout at an armed restart). The unit testbench holds `start_pending` by command only and
    does not model the timing unit's three cycles at each start.
43. Document figures not checked by a run: the REQUANT_SHIFT bounds of interface 6.1
    (96 and 97 array cycles) are derived from the RTL and the unit-tested latencies of
    the capture, downconverter and engine array, not measured end to end. The
    specification's bit-clock row of section 12.1 says the loss is seen within 1 ms,
    while the capture port's presence flag falls after 4 array cycles without an edge,
    and section 12.3 step 1 names the clock monitor's gate where the capture port uses
    a counter of its own. The product order of the downconverter table (section 4.2) is
    the package's, not the order in which the sequencer steps through the taps, which
    section 4.4 does not give.
44. Tests bounded by wall-clock time-outs can fail on a loaded machine without a fault,
    as the check of planted fault M010 did in CI of commit 7fe69e6 (`runs/ci_time.md`).
    That stall now ends in simulated time, and the mutation run's check time-out is
    480 s, but the other wall-clock bounds (the capture run script's 180 s per scenario
    and the per-test limits of the pytest drivers) were not each reviewed against a
    loaded machine. The check times in section 6 of `tests/mutants/README.md` are still
    those of commit 576063f.
