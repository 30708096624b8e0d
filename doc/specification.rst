============================================
hualpen-bfc Station Beamformer Specification
============================================

1 Design
========

The station beamformer digitizes 32 antenna elements on one LFE5U-85F-8BG756
(ECP5, CABGA756, speed grade 8). Four octal 12-bit converters at 25 MSps feed
the device over 40 LVDS pairs. Each element is mixed to complex baseband at
fs/4 by commutation and filtered and decimated by four to 6.25 MSps. One array
of 24 complex multiply-accumulate engines forms nine beams on each beam
sample and the 528-baseline covariance matrix on one snapshot in six. Beam 8
is the interference reference. Beams are requantized to 8+8 bits and sent as
UDP over two RGMII gigabit ports, beams 0 to 3 on port A and beams 4 to 8 on
port B. Covariance dumps leave on port A. A 32-bit SDR SDRAM holds a 0.596 s
ring of all nine beams for triggered transient readout, which leaves on both
ports. The station controller reaches the register file over SPI.

The downconverter and the three-multiplier complex product follow
*Beamforming for Radar Systems on COTS Heterogeneous Computing Platforms*,
sections Digital Down Converter, Equalizer and Beamformer Module Constraints.
The plan behind this design is the *Station Beamformer Architecture*. The
ports and registers are given in the *hualpen-bfc Interface*, and the faults
found in the plan and their fixes in the *hualpen-bfc Design Review*.

The figures in this document are derived by arithmetic from the formats and
rates given here or from the assumed board figures, which are marked
"assumed". A figure taken from a synthesis, place-and-route or simulation
run names that run, and the runs themselves are kept under ``runs/``.

1.1 Release content
-------------------

This is release 2.0, the nine-beam image on the pins and clocks of release
1.0. The units below make up the design. Units marked "not built" have their
rules in this specification so that the built units leave room for them, but
no RTL or model of them exists in this release.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Unit
     - Source
     - Release status
   * - Converter capture, alignment, mailbox, converter SPI sequencer
     - ``rtl/capture/``
     - this release
   * - fs/4 downconverter, 32 elements, zero spans
     - ``rtl/ddc/``
     - this release
   * - Channel tile, snapshot, engines, engine array, collector, dump reader,
       nine beams
     - ``rtl/engine/``
     - this release
   * - Nine requantizers, beam and dump packetizers, FIFOs, MAC and RGMII
     - ``rtl/net/``
     - this release
   * - SPI slave, register file, station timing, clock monitors, resets,
       PHY management (MDIO)
     - ``rtl/regs/``
     - this release
   * - SDRAM controller
     - ``rtl/sdram/``
     - this release
   * - Transient writer of 144-bit records, trigger, metadata table and
       readout
     - ``rtl/transient/``
     - this release
   * - Murphi model of the ring protocol (``make model``)
     - ``model/murphi/``
     - this release
   * - ARP replies on the receive path
     - none
     - not built

The sizes shared by the units are set once in ``rtl/bfc_pkg.sv`` and
``model/bfc_model/constants.py`` and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Constant
     - Value
     - Meaning
   * - BEAMS
     - 9
     - beams formed, beam 8 the interference reference
   * - FRAME_PERIODS
     - 6
     - sample periods per schedule frame (96 cycles, 24 slots)
   * - PORT_A_BEAMS, PORT_B_BEAMS
     - 4, 5
     - beams 0 to 3 on port A, beams 4 to 8 on port B
   * - RECORD_BITS
     - 144
     - one ring record, 16 bits per beam
   * - BLOCK_RECORDS, BLOCK_WORDS, BLOCK_BURSTS
     - 512, 2,304, 9
     - records, 32-bit SDRAM words and 256-word bursts per block
   * - RING_BLOCKS
     - 7,281
     - blocks in the transient ring
   * - FORMAT_VERSION
     - 0x02
     - byte 9 of every packet
   * - INT_LENGTH_MAX
     - 1,041,667
     - longest integration in frames, 1 s

The engine array keeps its beam count as a parameter, BEAM_COUNT, of 8 or 9,
and its unit tests build both. Every other unit is built for nine beams only,
and the eight-beam top level of release 1.0 is not kept. Eight-beam figures
below explain that parameter or the history of a rule.

2 Timing Grid and Counts
========================

2.1 Counts
----------

All labels in the design derive from one 64-bit station sample count. The
relations below hold on all boards.

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 38

   * - Quantity
     - Symbol
     - Step
     - Relation
   * - Station sample count
     - c
     - 40 ns (one converter slot)
     - 25,000,000 per second, 4 array cycles per slot
   * - Beam sample number
     - b
     - 160 ns
     - b = c / 4, one sample period of 16 array cycles
   * - Frame number
     - f
     - 960 ns, 24 slots
     - f = b div 6, snapshot of frame f at b = 6f, slot in the frame
       c mod 24
   * - Beam packet
     - 
     - 512 beam samples, 81.92 us
     - starts at b mod 512 = 0 (c mod 2,048 = 0)
   * - Weight bank swap
     - 
     - 
     - at a b with b mod 512 = 0
   * - Integration
     - m
     - INT_LENGTH frames
     - frames m x INT_LENGTH to (m + 1) x INT_LENGTH - 1, starts at
       c = 24 x m x INT_LENGTH
   * - Ring block
     - 
     - 512 records of 18 B
     - block number b div 512, slot (b div 512) mod 7,281, epoch tag
       ((b div 512) div 7,281) mod 8
   * - Ring record address
     - 
     - 18 B record
     - b mod 3,727,872

A converter sample is labelled with the slot in which it was at the converter
pins. The capture-to-read-phase latency is a constant number of slots, and
the timing unit subtracts it. Downconverter output b is computed from the
converter samples with c = 4b - k, k = 0 to 30, so each downconverter output,
beam sample and snapshot carries the b of its newest input.

Because 6,250,000 is not a multiple of 6, frames do not line up with each
PPS, and the slot in the frame of the count at a PPS edge moves by
25,000,000 mod 24 = 16 every second. Frames and integrations are therefore
counted from the absolute count, never from a PPS edge.

2.2 Count rules
---------------

The rules below are fixed. Each is given with its reason.

1. The count c runs at 25 MSps, and the beam-rate quantities are taken from
   b = c / 4. The transient ring is addressed by b mod 3,727,872 and weight
   swaps are given as b, a multiple of 512. A ring addressed by c would fill
   one record in four and hold a quarter of its length, and a swap given as
   a count c that is a multiple of 512 would fall on a multiple of 128 in b,
   inside a packet, so one packet could carry two weight banks.

2. pps_count is kept outside the array reset and is advanced by 25,000,000 at
   each expected PPS cycle (section 2.4), also while the data path is stopped.
   After an array reset the data path restarts at the next expected PPS cycle
   with c = pps_count, and the first beam packet starts at the next multiple
   of 512 in b. Integrations start at absolute frame numbers
   (f mod INT_LENGTH = 0). A board that is reset therefore rejoins the count,
   the packet grid and the integration grid of the other boards. A packet
   grid started at the restart edge would not do this, because
   25,000,000 mod 2,048 = 64. A board restarted n seconds after another would
   have its packet edges 64n mod 2,048 slots away from the other board's, and
   the back end could not add their packets sample by sample.

3. The frame phase c mod 24, the integration phase f mod INT_LENGTH and the
   ring slot and epoch of a restart are computed during the second before
   the restart edge, from the restart count that the flywheel already holds
   (section 2.4). They are ready at the edge in whatever slot of a frame it
   falls. The divisors follow from the frame's slot count (24) and the ring's
   block count (7,281), and none is a power of two, so every reduction is a
   division. The first snapshot after any restart writes the bare product,
   because the accumulator words still hold sums from before the restart.
   The first integration after a restart is always treated as partial, and
   its dump carries the partial flag.

2.3 Reference phase and PPS sampling
------------------------------------

The station timing source changes PPS 3 to 12 ns after a reference edge
(assumed). Sampled at every array edge, such a PPS can be taken by the edge
10 ns after the reference edge on one board and by the edge 20 ns after it
on another, and the two boards then place their slot grids one array cycle
apart. PPS is therefore used at one array edge per reference period, placed
by a reference phase that the fabric takes from ``ref_clk_10m`` itself.

The reference pin drives the EHXPLLL and also a fabric register on ``clk``
(``ref_sample``) with no logic in front of it. A counter ``ref_phase`` runs
from 0 to 9 on ``clk``. After the power-on reset and at a re-acquisition
(section 2.4) it is set to 0 in the first cycle in which ``ref_sample`` is
high after being low, and it then counts freely. In every later reference
period ``ref_sample`` must rise at ``ref_phase`` 0. A rise at another phase,
or none at phase 0, is a reference phase error. It counts in PPS_ERRORS and
does not move ``ref_phase``.

The PPS input register samples ``pps_in`` at every array edge, but only its
output in the cycle with ``ref_phase`` 2 is used. A PPS edge is a used sample
that is high after a used sample that was low, and that cycle is the edge
cycle.

The I/O cell lies far from the timing unit, so the timing unit registers
the sample once more, together with the facts of its cycle (the sample is
used, the reference phase is held), and detects the edge one cycle after the
edge cycle. The flywheel then starts its second count at 2 instead of 1, and
every status output (pps_count, pps_locked, pps_missing, PPS_PERIOD and the
PPS error pulse) is taken from the next-state logic of its register. Counts,
expected cycles, latch points, restarts and every status bit therefore
change in the same cycles as with an edge detected in the edge cycle, which
the timing unit testbench checks cycle by cycle. The edge itself is formed a
cycle ahead from the inputs of those registers and held in a register of its
own, so the pin-side registers are not in series with the flywheel.

The register file registers pps_locked, pps_missing and both PPS error pulses
once more, so STATUS and PPS_ERRORS show them one array cycle after the
timing unit's outputs change. That cycle is far below the resolution of an
SPI read.

The array edge that first sees the reference high lies 0, 10 or 20 ns after
the reference edge at the pin, depending on the routed delay to
``ref_sample`` and on the phase of ``clk`` against the pin. The used PPS
sample is therefore taken 20 to 40 ns after the reference edge, where a PPS
that changes 3 to 12 ns after it is stable (section 10.4). The slot grid is
placed from the edge cycle, and that first array edge must be the same on
every board and after every power-on. This holds when the reference
transition seen at ``ref_sample`` stays at least 2.0 ns (assumed) from every
``clk`` edge, a place-and-route condition given in section 10.4.

2.4 PPS flywheel and restart
----------------------------

The first PPS edge after the power-on reset or after a re-acquisition is the
acquisition edge. It advances pps_count by 25,000,000, sets
STATUS.pps_locked, and fixes the expected cycles
E_k = E_0 + k x 100,000,000, where E_0 is its edge cycle. It takes no arm and
starts no data path.

From then on the flywheel keeps pps_count. A PPS edge in an expected cycle is
on time. An edge in any other cycle is off time and is ignored except by
PPS_PERIOD. PPS is used once in 10 cycles, so no other used sample lies
within 9 cycles of an expected cycle, and the acceptance window is that one
sample. An off-time edge counts one in PPS_ERRORS. An expected cycle without
an edge counts one and sets STATUS.pps_missing until the next on-time edge.
STATUS.pps_error is set while PPS_ERRORS is not zero. PPS_PERIOD gives the
array cycles between the last two PPS edges seen, on time or not.

The timing unit acts in each expected cycle whether or not the edge came. It
takes its inputs at the latch point L_k = E_k - 1,000 cycles: the armed flag,
TIME_LOAD and INT_LENGTH. From them it forms the restart count c0 (TIME_LOAD
when armed, otherwise pps_count + 25,000,000) and starts the restart
divider, which must finish before E_k. The divider forms the values below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Value
     - Formed as
     - Used by
   * - slot in the frame
     - c0 mod 24
     - slot grid, schedule frame
   * - frame in the integration
     - (c0 div 24) mod INT_LENGTH
     - integration grid, dump label
   * - restart block
     - m0 = c0 div 2,048
     - transient unit (restart_block, section 9.3, rule 6)
   * - ring slot of m0
     - ring_slot0 = m0 mod 7,281
     - transient writer and readout
   * - ring epoch of m0
     - ring_epoch0 = (m0 div 7,281) mod 8
     - transient writer and readout

The slot and the frame come from one reduction of c0 modulo 24 x INT_LENGTH,
so the divisor follows from the frame's slot count and never from a fixed 20.
The slot grid starts at the label of the first sample read, c0 less the pin
latency of three slots (section 2.1). The divider therefore reduces c0 itself
to r = c0 mod (24 x INT_LENGTH) and takes the phase of that label as r - 3
modulo 24 x INT_LENGTH, which is r + 24 x INT_LENGTH - 3 when r is below 3.
Count c0 then sits in slot c0 mod 24 and frame (c0 div 24) mod INT_LENGTH for
every c0. The label must not be formed as the 64-bit count c0 - 3 and
reduced, because 2^64 mod 24 = 16. For c0 = 0 to 2 that label wraps to
2^64 - 3 to 2^64 - 1, and count c would then sit in slot (c + 16) mod 24
(*hualpen-bfc Design Review*, DR-43). The ring values are formed from c0
itself, the count whose block the transient unit latches as m0. They leave
the timing unit as ``ring_slot0[12:0]`` and ``ring_epoch0[2:0]``, held from
the start strobe of their start until the next start, and the transient unit
latches them with restart_block = start_count[63:11] at its start (section
9.8).

The case below must hold. Board A runs from count 0 with INT_LENGTH 104,167
(0.1 s). Board B rejoins after an array reset at c0 = 25,000,000 with the
same INT_LENGTH. Its count c0 lies in slot 16 (c0 mod 24) of frame
1,041,666, which is frame 104,163 of integration 9, the frame that board A
has reached at that count. Its restart block is 12,207, at ring slot 4,926 in
epoch 1. A divider that reduced c0 modulo 20 x INT_LENGTH and split the
remainder by 24 would give slot 12 and frame 86,802, one sample period and
17,361 frames (16.7 ms) away from board A under the same dump labels
(*hualpen-bfc Design Review*, DR-40). Board A itself was started by an armed
TIME_LOAD of 0. Its first label, -3, lies in slot 21 of frame 104,166 of the
integration before integration 0, and count 0 lies in slot 0 of frame 0.

An arm, a TIME_LOAD write or an INT_LENGTH write after L_k applies from
E_(k+1). The actions in E_k are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Armed at L_k
     - Data path in E_k
     - Action in E_k
   * - no
     - running
     - pps_count += 25,000,000
   * - no
     - waiting (power-on or array reset released before E_k)
     - pps_count += 25,000,000, data path starts with c0 = the new
       pps_count
   * - yes
     - running or waiting
     - pps_count = TIME_LOAD, armed flag cleared, data path starts or
       restarts with c0 = TIME_LOAD
   * - either
     - array reset asserted
     - pps_count as in the rows above, armed flag cleared, no start

At a start the expected cycle E_k is phase 0 of slot c0, and the frame and
integration phases from the divider apply from that slot, so
frame_phase_valid is high from the first slot. The flywheel period and
increment are parameters of the timing unit (100,000,000 cycles and
25,000,000 slots). A testbench may shorten both, keeping the increment at a
quarter of the period.

A running board has c = pps_count in every expected cycle until an armed
load, and a missing or extra PPS pulse changes neither. A PPS that has moved
for good shows as one off-time edge and one missing edge every second. The
host then re-acquires. CONTROL.pps_acquire, written while
CONTROL.array_reset is 1, clears STATUS.pps_locked, sets ``ref_phase`` again
at the next rise of ``ref_sample`` and makes the next PPS edge an
acquisition edge. Written while the array reset is 0 it has no effect.

After power-on pps_count is 0. The acquisition edge sets it to 25,000,000 and
the data path starts one second later with c = 50,000,000, which differs
between boards powered in different seconds. Boards are therefore started by
arming the same TIME_LOAD on all boards, once all of them report
STATUS.pps_locked, before the latch point of the same expected cycle.
TIME_LOAD needs no alignment, because the grids of section 2.1 are taken
from the absolute count.

An armed restart while running abandons the open integration and the beam
packet in progress without a dump, a frame or a count. An integration whose
last snapshot lies in the frame that the restart cuts short is abandoned in
the same way, because part of that frame's covariance work is lost. The
first output of the new run is formed and opens the first packet when its b
is a multiple of 512.

Downconverter outputs whose span reaches back before a jump of the count at
the restart are zero (sections 4.3 and 12.2). A restart that keeps the count
(TIME_LOAD equal to pps_count + 25,000,000) makes no jump, so it zeroes no
output. The samples on both sides of it belong to one run of consecutive
counts and are used as they are, while the packet and the integration are
still abandoned as above. When the first output of the new run does not
come exactly 16 cycles after the last output of the old run, which needs a
jump of the count by other than a multiple of four, the engine array drops
the one or two outputs of the old run still in flight (section 5.2), and a
packet that would end with them is not sent.

3 Number Formats and Bit Growth
===============================

3.1 Formats
-----------

The formats below hold at the unit boundaries. Ranges are inclusive.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Point
     - Format
     - Range and rule
   * - Converter sample
     - 12-bit two's complement
     - -2,048 to 2,047
   * - Folded tap pair
     - 13-bit signed
     - I pair x[4b - k] - x[4b - 30 + k], -4,095 to 4,095. Q pair
       x[4b - k] + x[4b - 30 + k], -4,096 to 4,094. Centre tap alone.
   * - Downconverter coefficient
     - 18-bit signed constant
     - generated by the model
   * - Downconverter output
     - 16+16 signed
     - round half up, saturate to -32,767 to 32,767
   * - Weight (hr, hi)
     - 16+16 signed from the host
     - tile stores hr (16), hr - hi (17), hr + hi (17)
   * - Complex product
     - three MULT18X18D
     - P1 = (xr - xi) hr, P2 = xi (hr - hi), P3 = xr (hr + hi),
       re = P1 + P2, im = P3 - P1
   * - Beam partial sum and beam sum
     - 38+38 signed
     - exact, no rounding
   * - Covariance accumulator
     - 54+54 signed
     - exact, no wrap at full scale for 1,041,667 snapshots
   * - Covariance dump word
     - 64+64 signed
     - accumulator sign-extended
   * - Requantized beam
     - 8+8 signed
     - shift s = 0 to 31, round half away from zero, saturate to -127 to
       127, counted

Beam k is B_k[b] = sum over e of x_e[b] w_k,e, with the weight not
conjugated. Baseline (i, j), 0 <= i <= j <= 31, accumulates
V_ij = sum of x_i conj(x_j) over the snapshots of an integration. Baseline
index n runs over i = 0 to 31 and j = i to 31, so n = 0 is (0, 0), n = 31 is
(0, 31), n = 32 is (1, 1) and n = 527 is (31, 31). A covariance product
takes the second element conjugated as its weight operand, so hr = xr_j and
hi = -xi_j.

3.2 Beam sum width
------------------

The symmetric saturation of the downconverter bounds each sample component
to 32,767 in magnitude, and a weight component lies in -32,768 to 32,767.
Each of re = xr hr - xi hi and im = xr hi + xi hr is then at most
2 x 32,767 x 32,768 = 2,147,418,112 in magnitude, just under 2^31. The
three-multiplier terms are wider (P1 is a 17 x 16-bit product of up to 33
bits), but their combinations re and im are bounded as above, and modular
addition gives the exact result whenever the final value fits.

A beam sums 32 products, so its magnitude is at most
32 x 2,147,418,112 = 68,717,379,584 = 2^36 - 2^21. The exact worst case
therefore fits 37 bits. The bound from operand widths alone (a 33-bit
product term plus five bits for 32 terms) gives 38 bits, and the beam format
keeps 38 bits, one bit above the exact worst case. Per-engine partial sums
cover at most 12 elements and use the same 38-bit format.

3.3 Covariance accumulator width
--------------------------------

A covariance product re = xr_i xr_j + xi_i xi_j, or im = xi_i xr_j -
xr_i xi_j, is at most 2 x 32,767^2 = 2,147,352,578 in magnitude. The longest
integration is INT_LENGTH_MAX = 1,041,667 snapshots (1,041,667 frames of
0.96 us, 1 s at one snapshot in six), so a sum is at most
1,041,667 x 2,147,352,578 = 2,236,826,317,867,526, below
2^51 = 2,251,799,813,685,248. The exact worst case therefore fits 52 bits.
The operand-width bound (33-bit product term plus 20 bits for 1,041,667
terms) gives 53 bits, and the accumulator keeps 54. A 54-bit accumulator
holds 4,194,560 full-scale snapshots before it could wrap, 4.03 times the
longest integration. The engine array built with BEAM_COUNT 8 takes one
snapshot in five and up to 1,250,000 snapshots in 1 s, which needs 53 bits
and fits the same accumulator.

3.4 Requantizer
---------------

Each beam component v (38 bits) is requantized with the shift s of its beam
(REQUANT_SHIFT[k], k = 0 to 8, reset value 16). For s = 0 the result is v. For
s >= 1 it is sign(v) x floor((abs(v) + 2^(s-1)) / 2^s), which rounds ties away
from zero. The result is then limited to -127 to 127, so the code -128 does
not appear. A beam sample counts once in SATURATIONS[k] when its I part, its Q
part or both were limited. The model gives the rms level and the saturation
rate for the supported gains and shifts.

4 Downconverter
===============

4.1 Commutation and folding
---------------------------

Each element is mixed by exp(-j pi n / 2), with n = c, and filtered by a
real symmetric 31-tap filter h[k] = h[30 - k]. Output b is taken at
n = 4b. Because the decimation factor equals the mixer period, the mixer
factor at tap k is exp(-j pi (4b - k) / 2) = j^k, a fixed property of the
tap:

  I[b] = sum over even k of h[k] (-1)^(k/2) x[4b - k]

  Q[b] = sum over odd k of h[k] (-1)^((k-1)/2) x[4b - k]

Taps k and 30 - k are 30 - 2k samples apart. This lag is 2 mod 4 for even k
and 0 mod 4 for odd k. A lag of 2 mod 4 turns the mixer factor to its
negative and a lag of 0 mod 4 keeps it. The eight I pairs (k, 30 - k),
k = 0, 2, ..., 14, therefore have opposite signs and are pre-subtracted, the
seven Q pairs, k = 1, 3, ..., 13, have equal signs and are pre-added, and
the centre tap k = 15 stands alone in Q. The 31 taps fold into 16 products
per output, which is one product per array cycle over a 16-cycle sample
period and one multiplier per element. Pre-adding the I pairs instead would
leave no image rejection at all (*hualpen-bfc Design Review*, DR-2).

Because the mixer phase is taken from the absolute count c, the decimation
instant and the mixer signs are the same on all boards and after each
restart.

4.2 Coefficients and output
---------------------------

The coefficients are generated by the model (``model/gen_ddc_coefficients.py``)
into ``rtl/gen/bfc_ddc_coefficients_pkg.sv``, which also holds the product
order, the operand kind of each product, the output shift DDC_OUTPUT_SHIFT
and the accumulator width DDC_ACC_WIDTH. The commutation sign of each tap is
folded into its coefficient. The generator forces an integer null of the
filter at fs/4, where a DC input lands after mixing.

The 16 products of an output are given below in the product order of the
package, in which product p takes tap k = 15 - p and its partner 30 - k.
The operand of an I pair is x[4b - k] - x[4b - 30 + k], that of a Q pair
x[4b - k] + x[4b - 30 + k], and the centre tap takes x[4b - 15] alone.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 22 44

   * - p
     - k
     - 30 - k
     - Coefficient
     - Operand
   * - 0
     - 15
     - 15
     - -123,560
     - Q centre, alone
   * - 1
     - 14
     - 16
     - -111,711
     - I pair, subtracted
   * - 2
     - 13
     - 17
     - 79,620
     - Q pair, added
   * - 3
     - 12
     - 18
     - 39,539
     - I pair, subtracted
   * - 4
     - 11
     - 19
     - -5,542
     - Q pair, added
   * - 5
     - 10
     - 20
     - 14,831
     - I pair, subtracted
   * - 6
     - 9
     - 21
     - -19,310
     - Q pair, added
   * - 7
     - 8
     - 22
     - -12,866
     - I pair, subtracted
   * - 8
     - 7
     - 23
     - 3,743
     - Q pair, added
   * - 9
     - 6
     - 24
     - -3,282
     - I pair, subtracted
   * - 10
     - 5
     - 25
     - 5,604
     - Q pair, added
   * - 11
     - 4
     - 26
     - 4,026
     - I pair, subtracted
   * - 12
     - 3
     - 27
     - -1,709
     - Q pair, added
   * - 13
     - 2
     - 28
     - 17
     - I pair, subtracted
   * - 14
     - 1
     - 29
     - -626
     - Q pair, added
   * - 15
     - 0
     - 30
     - -270
     - I pair, subtracted

The eight I products and the eight Q products are each accumulated exactly
in DDC_ACC_WIDTH bits, the exact extreme over all 12-bit inputs recorded in
the package. Each sum is rounded half up (add 2^13, shift right
arithmetically by DDC_OUTPUT_SHIFT = 14) and limited to -32,767 to 32,767.

The downconverter must meet the limits below. Their check, planned under
``make model-test``, compares the folded model with an unfolded
floating-point mixer and filter.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Limit
   * - Image rejection, real tone at fs/4 + delta, abs(delta) <= 2 MHz
     - at least 67 dB (component at -delta against +delta)
   * - DC leakage, output for a DC input over the passband gain
     - at most 0.001
   * - Passband gain, full-scale tone (amplitude 2,047) at fs/4 + delta
     - complex output amplitude close to 2,047 x 16, below saturation

The image component at -delta comes from the filter response at
fs/2 - delta, which the decimation by four folds onto -delta.

4.3 Latency and count jumps
---------------------------

The downconverter array is a fixed pipeline. The rules below hold at its
ports (sample_strobe, sample_count and converter_valid in, ddc_strobe,
ddc_count and ddc_valid out).

1. The ddc_strobe of output b comes exactly 23 array cycles after the
   sample_strobe of the converter sample with c = 4b, and carries
   ddc_count = 4b. In normal operation the strobes are 16 cycles apart.

2. Each converter keeps a run of valid samples with consecutive counts.
   Output b of a converter is valid, with ddc_valid high and its elements not
   forced to zero, only when its run covers the 31 samples c = 4b - 30 to 4b.
   A sample whose count is not the previous count + 1, and the first sample
   after a reset, start the run of every converter again at that sample.
   After a jump to count c1 the first valid output is the first b with
   4b - 30 >= c1, and the 7 or 8 outputs from the first b with 4b >= c1 up
   to it are zero.

3. Each output is computed in 16 step cycles from its starting sample, the
   sample with c mod 4 = 0. A start within 16 cycles after the previous start,
   which only a count jump can cause, abandons the earlier output, and no
   ddc_strobe is given for it. An array reset that is asserted in the cycle of
   the starting sample's sample_strobe or in any of the 21 cycles after it
   also abandons that output.

4. The element outputs (ddc_re, ddc_im), ddc_count and ddc_valid change only
   in the cycle of a ddc_strobe and hold until the next one. An array reset
   clears them within three cycles after it is asserted.

Every input of the array, the reset included, is registered on arrival, and
every output leaves from a register. A reset therefore acts one cycle later
inside the array than at its port. A reset first asserted 22 cycles after the
starting sample's strobe does not stop that output, whose ddc_strobe then
comes in the second cycle of the reset.

4.4 Pipeline
------------

The arrival registers exist once for the span tracker and the output label
and once for each converter. Each converter steps through its 16 products
from its own arrival registers and history write pointer, so its control
registers drive only its own eight elements. The count-continuity check
compares the 64-bit count with the expected count in eight registered parts
and decides one cycle later, which the 4-cycle sample slot allows.

The stages of output b are given below. Cycle 0 is the cycle of the
sample_strobe of sample 4b, and s = 0 to 15 is the step.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Registers holding output b
   * - 1
     - arrival registers, history write of sample 4b
   * - 2
     - step counter at step 0, history base address, count compare parts
   * - 3
     - span_valid of sample 4b
   * - 3 + s
     - read addresses and operand controls of step s
   * - 4 + s
     - history samples of step s
   * - 5 + s
     - folded sample and coefficient (multiplier input registers)
   * - 6 + s
     - product (multiplier output register)
   * - 7 + s
     - accumulator, through step s
   * - 18
     - pending label (count and valid flags)
   * - 23
     - element outputs, ddc_strobe, ddc_count, ddc_valid

5 Engine Array and Schedule
===========================

5.1 Work per frame
------------------

The engine array runs a fixed schedule frame of six sample periods (96
cycles) on 24 engines, 2,304 engine cycles per frame. The work divides as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Work
     - Engine cycles
     - Derivation
   * - Beams
     - 1,728
     - 6 periods x 9 beams x 32 elements
   * - Covariance of one snapshot
     - 528
     - 32 x 33 / 2 baselines, 22 per engine
   * - Idle
     - 48
     - 2.1% of 2,304, 2 per engine
   * - Total
     - 2,304
     - 24 engines x 96 cycles

One complex product takes one engine cycle on three multipliers, so the 24
engines use 72 MULT18X18D.

5.2 Runs and buses
------------------

The engines form two groups of 12, one for each 16-element half of the
array (elements 0 to 15 and 16 to 31). Within a half, the 144 (beam, element)
pairs of a sample period are listed in beam-major order and cut into 12 runs
of 12 pairs, one run per engine. A run is shorter than 16, so it does not
need an element twice, and it spans at most two beams, so an engine produces
one or two beam-tagged partial sums per sample period.

Operands reach the engines on three pipelined 32-bit broadcast buses from
the channel tile. Each of the two beam buses streams the 16 elements of its
half once per sample period, in a fixed cyclic order, past the 12 engines of
that half, and an engine takes the elements of its run as they pass. One
delivery per element therefore serves all 12 engines of a half. The
snapshot bus carries the 32 elements of the frame's snapshot once per frame
into a double-buffered 32-entry LUT-RAM store in each engine, from which
covariance operands are read during the following frame. Each bus is
registered at each engine, and the schedule absorbs the skew.

Every signal that enters the engine array from another unit is registered
where it arrives, and no input reaches logic before that register. The array
reset and the power-on reset pass one arrival register and are then copied
once for each engine, the channel tile, the collector and the dump reader. The
channel tile registers the downconverter outputs, the start strobe, the
integration settings, the weight write and the swap request. A sample stays in
the arrival registers, which the downconverter output holds for 16 cycles, for
14 cycles (HOLD) while b mod 6 is found from its own count. Its sample
register then loads from the arrival registers on copies of the delayed
strobe, one per four elements, and its control runs from a second register
stage with a strobe copy for each group of control registers. The tile
therefore streams a sample exactly 16 array cycles after its inputs, and the
element pick reads the sample register only.

Every downconverter output is streamed, the first of a run included. The
engines fetch their schedule rows four cycles ahead from the cycle count on
the bus, so the four bus cycles before a sample must count up to its first
cycle. Five cycles before each stream the tile compares its cycle count with
the one that reaches the sample's period, and acts as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle count five cycles ahead
     - Action
   * - element and period as required
     - none (every sample in normal operation)
   * - element as required, period not
     - the period is set two cycles later, at element 12. Beam rows are
       the same in every period, so the outputs in flight are kept.
   * - element not as required
     - the count is set to the last cycle of a frame for one cycle and then
       to element 12 of the period before the sample's. That bus word
       carries cleared frame flags, which the engines save for the late
       covariance slots, so the rows fetched before the jump write nothing.
       The collector drops the outputs in flight at the jump.

The first output of a run and every jump clear the frame flags at that
point, which ends the integration in progress (section 2.4). A swap is
decided from the number of the sample itself, so it can fall on the first
output of a run. Each engine takes the dump window of its group
through a register of its own, and each multiplier of an engine has its own
copy of the operand selects. These copies carry the ``keep`` attribute, so
that synthesis does not merge them, and ``flow/ooc/check_copies.py`` checks
each out-of-context netlist for them.

5.3 Covariance work and idle blocks
-----------------------------------

An engine spends 12 cycles of each sample period on its run. Its remaining
4 cycles fall in one block, because its run takes consecutive elements of the
cyclic stream. Over a frame that is 24 free cycles, of which 22 compute
baselines and 2 stay idle. Each engine computes its 22 baselines in runs that
hold one element of the pair fixed. Idle cycles carry dump-bank reads
(section 6.3) and need no multiplier.

5.4 Tile memory
---------------

Each engine owns one tile of three DP16KD in 512 x 36 pseudo-dual-port mode,
108 bits per word. Its words are used as below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Region
     - Words
     - Word content
   * - Weights, bank 0
     - 12
     - hr, hr - hi, hr + hi (16 + 17 + 17 bits)
   * - Weights, bank 1
     - 12
     - as bank 0
   * - Accumulators
     - 22
     - re and im, 54 + 54 bits
   * - Dump bank
     - 22
     - re and im of the last finished integration
   * - Total
     - 68
     - of 512 (at most 66 with BEAM_COUNT 8, 10 or 11 words per bank)

The read port reads weights in beam cycles and accumulators or the dump bank
in covariance and idle cycles. Accumulation is a read-modify-write. The word
read for a covariance slot waits for its product in a LUT RAM ring that turns
over 15 entries and is read four entries behind, through the RAM's read port
straight into one 54-bit adder per part. The sum is registered and written
back at stage 7. The first snapshot of an integration reads the sixteenth
entry instead, which is never written and holds zero from configuration, so
its sum is the bare product. Each accumulator word is touched once per frame, so
the read-modify-write latency of a few cycles cannot meet a second access to
the same word. Weight writes from the register bus use free write-port
slots, at least one per frame.

5.5 Weights and bank swap
-------------------------

Host weight writes go to the shadow bank of the engine that owns the
(beam, element) pair. The active bank swaps in all engines at the same beam
sample, the first b with b >= SWAP_AT and b mod 512 = 0. In normal use this
is SWAP_AT itself, so a beam packet does not mix banks. A weight write while a
swap is pending is refused and counted, because it would land in the old or
the new active bank depending on when it reached the engine. The weights,
the active bank and a pending swap are kept through an array reset, so a
reset board uses the same beams as the others when it rejoins.

The weight write path (the write handshake and the write into the tile) and
the pending-swap register are reset only by power-on, and the array reset
does not reach them. A weight write or a swap request during an array reset
is therefore taken as at any other time, and the rule that no port accepts
a transfer while the logic behind it is in reset still holds. While the
array is in reset the schedule is stopped and the tile write port carries
weight writes only. A swap request is refused only when its b is not a
multiple of 512, and a weight write only while a swap is pending.

weight_ready is a register that is high exactly while no write is in
progress. The array takes a write one cycle after it sees weight_valid, so
the register bus must lower weight_valid in the cycle after the one in
which it sees weight_ready, and the write is then taken exactly once.

5.6 Schedule generator
----------------------

The schedule is a table produced by ``model/gen_schedule.py``
(``model/bfc_model/schedule.py``). For eight and nine beams it proves by
enumeration that each (beam, element) pair is computed once per sample
period and each baseline once per frame, that each operand is on the
engine's bus or in its snapshot store in the cycle it is used, and that no
tile port is used twice in one cycle. The RTL reads the table as a
generated ROM and the model uses the same table. ``make schedule-check`` is
the target that runs the proofs.

5.7 Beam count parameter
------------------------

The engine array takes its beam count as the parameter BEAM_COUNT. The
production build uses 9. The unit tests of the array also build 8, the beam
count of release 1.0, which differs as below. The schedule generator builds
and proves a table for each (section 5.6), and the production ROM holds the
nine-beam table ``rtl/gen/bfc_schedule_b9.json``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - BEAM_COUNT 9 (production)
     - BEAM_COUNT 8
   * - Pairs per half per period
     - 144
     - 128
   * - Runs
     - 12 of 12
     - 8 of 11, 4 of 10
   * - Free cycles per engine per period
     - 4
     - 5 or 6
   * - Frame
     - 6 periods, 96 cycles, 24 slots
     - 5 periods, 80 cycles, 20 slots
   * - Engine cycles per frame
     - 1,728 + 528 + 48 = 2,304
     - 1,280 + 528 + 112 = 1,920
   * - Idle cycles per engine per frame
     - 2
     - 3 or 8
   * - Snapshot rate
     - one in six, 1,041,666.7/s
     - one in five, 1,250,000/s

6 Covariance Integration and Dumps
==================================

6.1 Accumulation and dump bank
------------------------------

The first snapshot of an integration writes the bare product to each
accumulator word, and later snapshots add to it, so no clearing pass is
needed. The last snapshot of an integration writes its sums to the dump bank
instead of the accumulators. The dump bank then holds a finished integration
until the next integration ends.

The first snapshot after a restart also writes the bare product, whatever
its place in the integration, because an array reset does not clear the tile
RAM and an armed restart leaves the open integration's sums in it. When that
snapshot is also the last of its integration, the bare product goes to the
dump bank.

An element of a converter whose downconverter span is invalid is zero in the
snapshot, and each integration counts, for each of the ten converter pairs
(0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3) and (3,3), the
snapshots in which both converters were valid. Baseline (i, j) belongs to
pair (i div 8, j div 8), and V_ij divided by that count estimates the mean
product over the valid snapshots.

6.2 Integration alignment
-------------------------

Integration m covers frames m x INT_LENGTH to (m + 1) x INT_LENGTH - 1, and
its dump is labelled with c of its first snapshot, 24 x m x INT_LENGTH for a
full integration. After a start or restart the first snapshot is that of the
first frame f with 6f at or above b1 = ceil((c0 - 3) / 4), the run's first
beam sample, and the partial dump that it opens is labelled 24f.
INT_LENGTH is 1 to 1,041,667 frames (0.96 us to 1 s), 104,167 frames being
0.1 s, and a new value is applied at the first restart whose latch point
follows the write (section 2.4). Lengths down to a few snapshots serve the
testbench, where an integration of 0.1 s (10^7 cycles) is too long.

6.3 Dump protocol
-----------------

The engine array presents the dump bank as an ordered stream of the 528
baselines, n = 0 to 527, with a valid and ready handshake. The first word
carries the integration's first count, the snapshots taken, INT_LENGTH, the
ten pair counts and the partial flag. dump_ready is registered where it enters
the array, so the reader learns of a take one cycle late. dump_valid is
therefore high for single cycles. A word is taken in a cycle in which
dump_valid and dump_ready are both high, and a word that was not taken is
offered again two cycles after its last offer. The stream carries at most one
word in two cycles, which is also the packetizer's rate. The dump packetizer
stages one packet of 176 baselines at a time, and only when port A has room
for the whole frame, so the stream is paced by port A's free transmit space.
Beam frames go first at each frame boundary of port A. With DUMP_CONTROL
cleared the stream is read and discarded.

Reading the dump bank uses the idle cycles of the engines, two per engine per
frame. An engine therefore needs 11 frames (10.56 us) for its 22 baselines,
and no dump is read in less. Stepping the reader's rule below over the dump
phases of the nine-beam schedule table, with the stream never held, stages the
three packets in about 6.1, 5.5 and 6.1 us (17.6 us in all), where the
eight-beam table gives 3.5 to 3.9 us per packet. That step model is not
committed, and the nine-beam staging times are not measured. On the wire the
three dump frames take 3 x 2,946 B at 1 Gb/s, 70.7 us, and port A's beam
frames (four beams) leave 59.2% of its wire free, so a dump needs at least
119.4 us of port A, 124.4 frames of 0.96 us. A dump therefore leaves well
within the shortest normal integration (0.1 s), but integrations of fewer than
about 125 frames end before the previous dump can have left (section 8.1).

The engines are read in six groups of four whose idle cycles never fall in
the same array cycle, a property the schedule generator proves. Each engine
reads its own words in stream order, each while it is among the next 16
words of its group still to be taken, and the reader puts them in stream
order through one 16-word LUT-RAM ring per group. The read-ahead is bounded,
so the dump bank stays the only full copy, and after a pause of port A the
next packet is staged at close to the packetizer's own rate of one baseline
in two cycles.

If an integration ends while the previous dump has not been read out
completely, the new dump replaces it, the unread part of the old dump is
abandoned, and DUMPS_DROPPED counts one. Packets of the old dump that were
already staged are still sent. A receiver keeps a dump only when all three
packets with the same count (bytes 0 to 7) arrive.

7 Packets
=========

7.1 Common header
-----------------

Each UDP payload starts with the 16-byte header below. Multi-byte fields in
headers and payloads are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bytes
     - Field
   * - 0-7
     - station sample count c of the first sample (beam, transient) or of
       the integration's first snapshot (dump), at the converter pins
   * - 8
     - header type, 0x01 beam, 0x02 covariance dump, 0x03 transient
   * - 9
     - format version, 0x02
   * - 10
     - beam and transient, first beam index (0 on port A, 4 on port B).
       Dump, packet index 0 to 2
   * - 11
     - beam and transient, beams in the packet (4 or 5, section 7.2 and
       7.4). Dump, baselines in the packet (176)
   * - 12
     - bits 3:0, converter mask. A bit is set when its converter was zeroed
       in at least one sample of the packet (dump, in at least one snapshot
       of the integration). Bits 7:4 are zero.
   * - 13
     - flags. Bit 0, weight bank (beam, transient). Bit 1, partial
       integration (dump). Bit 2, block incomplete (transient). Other bits
       zero.
   * - 14-15
     - station ID (register STATION_ID)

7.2 Beam packet
---------------

A beam packet carries beam samples b = 512q to 512q + 511 of the beams of
its port. Port A carries beams 0 to 3 (byte 10 = 0, byte 11 = 4) and port B
beams 4 to 8 (byte 10 = 4, byte 11 = 5), so beam j of a packet is beam
byte10 + j. The first sample's count is c = 2,048q. With N beams in the
packet, the UDP payload is laid out as below, with s = 0 to 511 and j = 0 to
N - 1.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Payload offset
     - Bytes
     - Field
   * - 0
     - 16
     - common header, type 0x01
   * - 16 + 2Ns + 2j
     - 1
     - I of sample s, beam j (int8)
   * - 17 + 2Ns + 2j
     - 1
     - Q of sample s, beam j (int8)

The payload is 16 + 1,024 N bytes, 4,112 on port A and 5,136 on port B. A
packet is sent only when all 512 samples were formed without a gap, so after
a restart the first packet is the first whole one.

7.3 Dump packet
---------------

A dump is three packets, p = 0 to 2, with baselines n = 176p to
176p + 175. Each packet's UDP payload is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Payload offset
     - Bytes
     - Field
   * - 0
     - 16
     - common header, type 0x02, byte 10 = p
   * - 16
     - 4
     - INT_LENGTH of the integration
   * - 20
     - 4
     - snapshots taken in the integration
   * - 24
     - 40
     - ten 32-bit valid-snapshot counts, pairs in the order of section 6.1
   * - 64 + 16i
     - 8
     - re of baseline n = 176p + i, i = 0 to 175
   * - 72 + 16i
     - 8
     - im of baseline n = 176p + i

The payload is 2,880 bytes with nine beams as with eight, and only the
version byte differs from format version 1. The converter mask of a dump
sets bit n when the pair count of (n, n) is below the snapshots taken.

7.4 Transient packet
--------------------

A transient packet has the beam layout of section 7.2 with header type 0x03
and its own UDP ports (TRANSIENT_PORTS). It carries one 512-record block of
the ring. The beams are split between the ports so that each port carries
one four-beam and one five-beam stream in all (section 8).

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 12 16 18

   * - Port
     - Beams, in payload order
     - Byte 10
     - Byte 11
     - Payload
     - Payload words
   * - A
     - 0, 1, 2, 3, 8
     - 0
     - 5
     - 5,136 B
     - 1,280
   * - B
     - 4, 5, 6, 7
     - 4
     - 4
     - 4,112 B
     - 1,024

In format version 2 the fifth beam of a five-beam transient packet is beam 8,
which bytes 10 and 11 alone cannot express, so a receiver takes the beam
list from the version, the type and byte 11. The count is c = 2,048 m of the
block's first record, and the converter mask and the weight bank come from
the block's metadata entry (section 9.4). Flag bit 2 is reserved for a block
with missing records. Under the readout rules of section 9.3 such a block is
not sent, so the bit is zero in all transient packets of this format
version.

The payload is formed from the records as the ring stores them. Within a
block, halfword 9r + k holds beam k of record r as {I, Q}, I in the upper
byte (section 9.1). The readout takes the block's halfwords in order, passes
beams 0, 1, 2, 3 and 8 to port A and beams 4 to 7 to port B, and packs each
port's halfwords into 32-bit payload words, so word w of a port's frame is
{halfword 2w + 1, halfword 2w} of that port's sequence. Halfword h of the
sequence, counted from 0, holds beam j of sample r with h = N r + j for the
N beams of the port, and its bytes take the payload offsets below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Payload offset
     - Word bits
     - Field
   * - 16 + 4w
     - 15:8
     - I of halfword 2w
   * - 17 + 4w
     - 7:0
     - Q of halfword 2w
   * - 18 + 4w
     - 31:24
     - I of halfword 2w + 1
   * - 19 + 4w
     - 23:16
     - Q of halfword 2w + 1

Halfword h lands at offset 16 + 2h, which is 16 + 2Nr + 2j, the order of
section 7.2, so a receiver treats beam and transient packets alike. The
network unit keeps the words of a frame in the port's transient buffer and
writes the frame only once its last word is in (section 9.8), so the payload
does not depend on the rate at which the readout delivers the words.

7.5 Ethernet, IPv4 and UDP framing
----------------------------------

Each frame is an Ethernet II frame carrying IPv4 and UDP, with the fields
below. Header fields are held for the whole frame.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Value
   * - Preamble and SFD
     - 7 x 0x55, 0xD5
   * - Destination and source MAC
     - DST_MAC and SRC_MAC of the port
   * - Ethertype
     - 0x0800
   * - IPv4 version, IHL, DSCP and ECN
     - 4, 5, 0 (first bytes 0x45 0x00)
   * - Total length
     - 20 + UDP length
   * - Identification
     - per port, 0 for the first frame after the power-on reset and each
       array reset, then +1 for each frame taken whole into the port's
       transmit FIFO
   * - Flags and fragment offset
     - 0x4000 (DF)
   * - TTL, protocol
     - 64, 17
   * - Header checksum
     - IPv4 ones' complement sum
   * - Source and destination IP
     - SRC_IP and DST_IP of the port
   * - UDP source and destination port
     - from BEAM_PORTS, DUMP_PORTS or TRANSIENT_PORTS
   * - UDP length, checksum
     - 8 + payload, 0
   * - FCS
     - CRC-32 (IEEE 802.3)
   * - Inter-frame gap
     - at least 12 bytes

The frame sizes follow from the payload of each frame kind and port, and
every length field is formed from them. None is a fixed four-beam constant.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Frame
     - UDP payload
     - UDP length
     - IPv4 length
     - Frame with FCS
   * - Beam on port A, transient on port B (4 beams)
     - 4,112
     - 4,120
     - 4,140
     - 4,158
   * - Beam on port B, transient on port A (5 beams)
     - 5,136
     - 5,144
     - 5,164
     - 5,182
   * - Covariance dump, port A
     - 2,880
     - 2,888
     - 2,908
     - 2,926

Beam and transient frames are jumbo frames. 5,182 B is the largest frame
that the design sends, so the back end must accept frames of that size on
both ports.

8 Link Budgets
==============

Each port carries 6,250,000 / 512 = 12,207.03 beam packets per second. On
the wire a frame takes its frame with FCS plus 8 B of preamble and 12 B of
gap: 4,178 B for a four-beam frame (4,096 B of samples, 16 B beam header,
42 B of Ethernet, IPv4 and UDP headers, 4 B FCS and 20 B), which is
408.0 Mb/s, and 5,202 B for a five-beam frame, 508.0 Mb/s. A dump frame takes
2,946 B. The load per port is as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stream
     - Port A (Mb/s)
     - Port B (Mb/s)
     - Beams on the port
   * - Beams
     - 408.0
     - 508.0
     - 0 to 3, 4 to 8
   * - Transient readout at the beam rate
     - 508.0
     - 408.0
     - 0 to 3 and 8, 4 to 7
   * - Covariance dumps, 0.1 s integrations
     - 0.7
     - 0
     - 
   * - Total
     - 916.7
     - 916.0
     - 
   * - Free of 1,000 Mb/s
     - 8.3%
     - 8.4%
     - 

Each port therefore carries one four-beam and one five-beam stream. Beam
frames do not wait, so a port without room for a whole frame drops it and
counts it.

8.1 Frame writer
----------------

The framer of each port writes two bytes into its transmit FIFO in every
array cycle, 1.6 Gb/s, and the MAC reads one byte in every ``clk_tx`` cycle,
1 Gb/s, so the wire sets the rate of a port and the writer only has to stay
ahead of it. Every frame has an even length, so the FIFO stores 18-bit words
(two bytes and a last-word mark) in six 1,024 x 18 block RAMs, 6,144 words or
12,288 B per port. The FIFO holds a frame without its FCS, and a frame
leaves only once it is whole. The writer takes three kinds of frame, each
from its own source: beam frames from the packetizer's double buffer, dump
frames from the dump packetizer's staged packet (port A only), and transient
frames from the port's transient buffer (section 9.8). The framer takes the
payload length and every length field from the frame kind and the port's
beam count. The time that each frame holds the writer and the wire is given
below. The writer figure includes four set-up cycles and the five-cycle
write pipeline.

.. list-table::
   :header-rows: 1
   :widths: 32 16 16 18 18

   * - Frame
     - FIFO words
     - Writer (us)
     - Wire (us)
     - Wire share
   * - Four beams (port A beam, port B transient), every 81.92 us
     - 2,077
     - 20.9
     - 33.4
     - 40.8%
   * - Five beams (port B beam, port A transient), every 81.92 us
     - 2,589
     - 26.0
     - 41.6
     - 50.8%
   * - Three dump frames
     - 3 x 1,461
     - 3 x 14.7
     - 70.7
     - 
   * - Dumps at 160 frames (153.6 us)
     - 
     - 
     - 
     - 46.0%

At each frame boundary the writer takes a waiting beam frame first, then a
dump frame, then a transient frame, under the conditions below. A port can
take frames while it is enabled, its link is up and its transmitter is out
of reset. The take thresholds are given as the most words that the FIFO may
hold for the frame to be taken.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Frame
     - Taken when the FIFO has room for
     - Port A, words held at most
     - Port B, words held at most
     - Otherwise
   * - Beam
     - the frame (A 2,077, B 2,589 words)
     - 4,067
     - 3,555
     - dropped and counted at once
   * - Dump
     - the frame and a beam frame of the port after it,
       1,461 + 2,077 = 3,538 words
     - 2,606
     - 
     - waits, or is dropped and counted when the port cannot take frames
   * - Transient
     - the frame and a beam frame of the port after it, A 2,589 + 2,077,
       B 2,077 + 2,589 = 4,666 words
     - 1,478
     - 1,478
     - waits in its buffer, or is dropped and counted when the port cannot
       take frames

A beam block that becomes ready while a dump or transient frame is written
waits in the other half of its double buffer, for at most 26.0 us on port A
and 20.9 us on port B, and then always finds room, because the frame in the
writer was taken with room for it and a beam frame of the port. Dump and
transient traffic therefore never make a beam frame drop. Beam frames and
transient readout at the beam rate hold the writer for 46.8 us of every
81.92 us (57.2%) and the wire of each port for 75.0 us (91.6%), which is the
load of section 8.

The FIFO size is set by the transient threshold. A frame is committed whole,
so while a transient frame is written the wire sends only what the FIFO held
when the frame was taken. At 1,478 words that lasts 23.6 us, and port A's
five-beam transient frame takes 26.0 us to write, so the wire can idle for
2.3 us before it, and a packet period with one beam and one transient frame
needs 77.4 us of the 81.92 us. On port B the four-beam transient frame is
written in 20.9 us, before the FIFO runs dry. Five RAMs (5,120 words) would
leave a threshold of 454 words, 7.3 us of wire, so each transient frame
would leave the wire idle for at least 18.7 us, a period would need 93.8 us
on port A and 88.6 us on port B, and the readout would fall to at most
about 80% of the beam rate, 75% when the rules are stepped cycle by cycle
(*hualpen-bfc Design Review*, DR-39).

Beam frames leave 59.2% of the wire of port A free, so the three frames of a
dump need at least 70.7 / 0.592 = 119.4 us of port A, 124.4 frames of
0.96 us. The dump frame's threshold of 2,606 words is above the 2,077 words
that a beam frame leaves in the FIFO, so beside beam frames a staged dump
packet never waits for room, only for a beam frame in the writer. The first
packet is staged about 6.1 us after the integration ends (section 6.3) and
can then wait 20.9 us for a beam frame in the writer, so every dump has left
within about 146.4 us, 152.5 frames. The shortest integration for which
every dump leaves during full beam traffic is 160 frames (153.6 us), which
keeps 5% of margin. An integration shorter than 125 frames ends before the
previous dump has left, and the dump is replaced (section 6.3). The
dump-traffic scenario of the top-level testbench runs at this length.

Dump frames go ahead of transient frames, so while a dump leaves, the
transient readout slows down rather than the dump. A dump packet can still
find a transient frame in the writer that was taken while the packet was
staged, and that frame on the wire ahead of it, so the 160-frame figure does
not hold during transient readout. In the eight-beam runs, with transient
frames as fast as the buffers free, each dump of 240-frame integrations
(192 us) was read out in 93 to 125 us (``tests/net``,
``test_transient_saturated``), and the longest seen was 140.7 us. At nine
beams a transient frame holds port A's writer 5.1 us and its wire 8.2 us
longer, so each of the three packets can wait about 13.3 us longer, and the
longest dump is estimated at about 181 us, within the 230.4 us of a
240-frame integration. Dumps beside transient readout are therefore
specified down to 240 frames at nine beams as well. This figure rests on the
eight-beam runs and that estimate, and is to be measured by the release run.
Beside such dumps the readout runs below the beam rate, and section 9.3
gives the integrations beside which a half-ring window is read in time.

9 Transient Ring
================

The transient unit (writer, trigger logic, metadata table and readout)
records every beam sample of the running data path into the SDRAM through
the controller of section 10.3 and sends the blocks of a triggered window to
both network ports. It is tested alone with the controller and the device
model (section 9.9) and in the top-level testbench on the SDRAM pins.

9.1 Ring addressing
-------------------

The SDRAM has 512 Mbit in 4 banks of 8,192 rows of 512 columns of 32 bits,
64 MiB. It runs at 100 MHz from the array clock with CAS latency 3, bursts of
256 words within a row and at least one refresh each 7.8 us. Its contents
are used as below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Value
   * - Record
     - one beam sample of nine beams, 9 x (8+8) bits = 18 B (144 bits)
   * - Block
     - 512 records, 9,216 B, 2,304 SDRAM words, 9 bursts of 256 words,
       one transient packet per port
   * - Blocks in the ring
     - 7,281, the whole blocks in 64 MiB (67,108,864 div 9,216)
   * - Ring length
     - 3,727,872 records, 67,101,696 B, 0.596 s at 6,250,000 records/s
   * - Record address
     - b mod 3,727,872
   * - Block slot and epoch tag of block m = b div 512
     - slot m mod 7,281, tag (m div 7,281) mod 8
   * - Largest trigger window
     - P + Q at most 3,640 blocks, floor(7,281 / 2), 0.298 s

The 64 MiB would hold 67,108,864 / 112,500,000 = 0.597 s of records, and
the ring keeps the 0.596 s of whole blocks. The last 7,168 B of the SDRAM
are not used. The ring length is not a power of two, so no slot or epoch is
taken from bits of a count. The writer and the readout keep them in counters
that start at each start from the restart block of section 2.4.

Block slot s occupies SDRAM words 2,304 s to 2,304 s + 2,303, which are
bursts q = 9 s + i, i = 0 to 8, at word address 256 q. The burst number is
the controller's ``request_burst[15:0]`` and reaches 9 x 7,280 + 8 = 65,528.
Within a block the records are packed as 16-bit halfwords: halfword 9r + k
holds beam k of record r (r = 0 to 511, k = 0 to 8) as {I, Q}, I in the
upper byte, and block word w holds {halfword 2w + 1, halfword 2w}. A record
therefore starts in the middle of a word when r is odd, and every burst
holds 512 halfwords, 56.9 records.

Because the address follows from b, each record sits at the address of its
count whatever the writer dropped before, and the count of a record read
back is known from its slot and its epoch.

9.2 SDRAM bandwidth
-------------------

The SDRAM bus gives 32 bits x 100 MHz = 400 MB/s raw. The specification
allows 70% of it, 280 MB/s. The streams below use it.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Stream
     - MB/s
     - Share of raw
   * - Record writes, 18 B at 6.25 MHz
     - 112.5
     - 28.1%
   * - Readout at the beam rate
     - 112.5
     - 28.1%
   * - Total
     - 225.0
     - 56.3% (limit 70%)

A block takes 9 bursts, 2,304 words, every 8,192 cycles in each direction.
A 256-word burst occupies at most 262 cycles from its column command to the
next, 256 data cycles and 6 of read latency, precharge and turnaround
(section 10.3, with device timing assumed from a typical 100 MHz SDR SDRAM),
2.3% overhead. The device needs 8,192 refreshes in 64 ms, one each 7.8 us,
but the controller refreshes as soon as 508 cycles have passed since the
last one (section 10.3). In the eight-beam full-length run with a transient
window (commit 5496532, *Full-Length Run*, section 1) it refreshed every
5.28 us on average while the window was read, so refresh took about 1.9% of
the cycles at 10 cycles each, not the 0.9% of one 70 ns refresh each 7.8 us.
At the controller's bound of one refresh in 508 cycles it takes 1.97%. The
budget closes as below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Share of bus cycles
     - Nine beams
   * - Data, with burst overhead (2 x 9 x 262 of 8,192 cycles)
     - 57.57%
   * - Refresh, as measured at eight beams (one each 5.28 us)
     - 1.89% (nine beams to be measured by the release run)
   * - Total
     - 59.46% (limit 70%)
   * - Total with refresh at its bound (1.97%)
     - 59.54%

The controller serves the writer first. A write burst waits at most for the
read burst in progress (262 cycles) and one refresh (at most 10 cycles,
section 10.3), 272 cycles, while the next 256 words (56.9 records) take
910 cycles to arrive, so a writer buffer of two bursts (2 KiB) never
overflows. The readout takes the cycles that are left. A readout served
first could read a block's nine bursts back to back and reach its last
records before the writer has written them (section 9.3, rule 2).

9.3 Trigger, freeze, readout and release
----------------------------------------

A trigger comes from the register bus or the trigger pin (two-stage
synchronizer at the pin in ``bfc_top``, rising-edge detect in the transient
unit, both on the array clock). It takes the count c_T that labels the samples
at the converter pins in the cycle in which it is detected (section 2.1), and
its block is m_T = (c_T div 4) div 512. Its window is P blocks before m_T and
Q blocks from m_T on, with P + Q at most 3,640, half the ring. A record
reaches the writer at least 23 cycles after its count is at the pins (section
4.3), so block m_T, and block m_T - 1 when the trigger falls in the first
records of m_T, can still be in the writer at the trigger. Such a block is
frozen when it is complete, as every later block of the window is.

A window is open from the cycle after its trigger until its last block has
been released, or until an array reset, a restart or an abort ends it (rules
5 and 7). The rules are as follows.

1. The writer writes each record at b mod 3,727,872 while the data path
   runs. It decides at record 0 of each block whether the block is frozen,
   and then writes or drops the whole block. A block of a window is frozen
   from the time its records of the window's pass are complete until the
   readout releases it. A release counts for this decision from the cycle
   after it. The writer also drops a block whose slot the readout is
   reading in a frame that continues after a restart (rule 5), and it
   decides at its first record after a restart as at record 0. A dropped
   block is counted and flagged.

2. The readout reads the window's blocks in order, each only when it is
   complete. A block is complete once the writer has written its last burst
   to the SDRAM and then its metadata entry (section 9.4), and the readout
   reads the entry no earlier than the cycle after that write. A read in the
   cycle of the write can return the entry as cleared at record 0, and the
   block would be omitted. For each block the readout checks the entry and
   the restart block of rule 6, and sends the block as two packets, one per
   port, or omits it and counts it.

   It streams at up to the beam rate. It waits only while the transient
   buffer of a port that can take frames (enabled, link up, transmitter out
   of reset) is not free, because transient data cannot be recalculated. A
   buffer holds one whole frame and is free again once the port's frame
   writer has read the frame out or dropped it (section 9.8). While a port
   cannot take frames, the block's packet for that port is dropped and
   counted in the port's FRAMES_DROPPED, and the readout goes on. The array
   and the writer do not wait on the readout.

   The beam rate needs each port's frame writer to pass a beam frame and a
   transient frame in every packet period of 8,192 cycles. The writer and the
   wire both have room for that (4,684 cycles of the writer, 57.2% of the
   period, and 75.0 us of the wire, 91.6%, section 8.1), but neither is the
   bound. A transient frame is taken only when the FIFO holds at most 1,478
   of its 6,144 words (room for it and a beam frame of the port, section
   8.1), and a port's single buffer is filled again only after the frame
   writer has read it out, in at least 3,840 cycles on port A (1,280 words,
   one word in three) and 3,072 cycles on port B (1,024 words). The readout
   starts a block only when both buffers are free, so it follows the slower
   port. Stepping these rules over 200 packet periods beside beam frames
   gives exactly one transient frame per packet period on each port, the
   112.5 MB/s of section 9.2, with no margin, and 1.1 per period when a
   buffer is refilled at once. That step model is not committed, and the
   figure is to be confirmed by the step model of ``tests/net`` and the
   readout rate of the release's full-length run. With the transmit FIFO of
   release 1.0 (5,120 words) the same rules give 3 transient frames in 4
   periods on port A (DR-39). Time that the readout loses, to a dump on port
   A or to a port that holds its buffer, is not made up, and the window ends
   that much later.

3. After a block's packets have been taken or dropped on both ports, or the
   block was omitted, the readout clears the block's valid bit and releases
   the block in the same cycle. The writer writes it again on its next pass.
   A packet counts as taken once all its words (1,280 on port A, 1,024 on
   port B) are in the port's transient buffer, which holds its own copy, so
   the window can close while the buffers still hold its last frames. The
   frame writer reads them out no earlier than 20.9 us later on port B and
   26.0 us later on port A, and more than 100 us later behind beam and dump
   frames. TRANSIENT_STATUS.buffered reads 1 while either buffer holds
   a frame (section 9.8), and the window's frames have all left the buffers
   once it and window_open both read 0.

4. A trigger while a window is open, while the data path is stopped, between
   a start or restart and its start strobe, while a clearing pass of rule 5
   runs, or in the same cycle as an abort, a restart or an array reset
   release, is ignored and counted.

5. An array reset ends the window, stops the writer and clears all valid
   bits of the metadata table in a pass of 8,192 cycles that starts at the
   reset release. The power-on reset holds the array reset, so the same pass
   follows every power-on reset (section 13). An armed restart while running
   ends the window and starts the same pass at the restart. The readout then
   stops after the frame in progress and makes no further access to the table.
   Every start of the data path from the stopped state, the first after
   power-on included, starts the same pass again at its start strobe. The
   strobe comes three cycles after the start (section 9.8, rule 6), so a
   trigger from the start to the end of the pass is ignored and counted, at
   a start from the stopped state and at an armed restart alike. A block
   takes 512 records of 16 cycles, and its last record reaches the writer at
   least 8,176 + 23 cycles after the start or restart, so the first block
   that can become valid is complete after the pass has ended, and the pass
   never clears an entry of the new pass. The SDRAM controller is reset only
   by power-on and keeps refreshing through an array reset.

6. At each restart the transient unit latches the absolute block number
   m0 = b0 div 512 of the restart, with b0 = c0 div 4 (m0 = c0 div 2,048), and
   the ring slot and epoch of m0 from the timing unit's divider (section 2.4).
   Its slot and epoch counters advance from them. The readout omits and counts
   every window block m < m0. Such a block holds records from before the
   restart, which after a count jump can carry a valid entry and a matching
   epoch tag. Block m0 becomes valid only when the restart falls on its record
   0.

7. A host abort bit, in a transient control register whose address is fixed
   with the transient unit, ends the window. A write of 1 acts once, in the
   cycle of the write, and has no effect while no window is open. The readout
   stops after the frame in progress and counts every unsent block as
   omitted. It clears the valid bits of the unsent blocks that are complete,
   one per cycle, and releases each in the cycle of its clear. Unsent blocks
   that are not yet complete leave the window without a clear, because they
   are not frozen and the writer writes their entries itself. The window
   stays open until the last clear.

A pre-trigger window of half the ring (P = 3,640, 0.298 s) read from the
trigger at the beam rate stays ahead of the writer's next pass, because its
first block is read at the trigger and the writer returns to it 3,641 blocks
later. Readout that is held off by full FIFOs lets the writer reach frozen
blocks, and those records are dropped while all other records keep their
address. Because the readout has no margin beside beam frames (rule 2),
every packet period that it loses to a dump or a held port comes off the
writer's lead of 3,640 blocks for good.

Beside dumps the readout runs slower. Port A carries its beam frames and the
dump ahead of transient frames, and the readout waits for both ports, so it
follows port A. Block k of a window (k = 0 for its first block) is read
about k / r packet periods after the trigger at a readout rate r of the beam
rate, and the writer returns to its slot 7,281 - P + k periods after the
trigger, so a window is read whole before the writer returns when r exceeds
about (P + Q) / (7,281 + Q), which is one half for a pre-trigger window of
half the ring.

The rate beside dumps comes from runs. In the eight-beam runs, with
transient frames offered as fast as the buffers free, port A sent 3
transient frames against 7.0 beam frames over three integrations of 240
frames (43% of the beam rate) and 6 against 9.4 at 320 frames (64%)
(``tests/net``, ``test_transient_buffer_review.py``), so a half-ring window
was read in time beside 320-frame integrations and not beside 240-frame
ones. At nine beams these rates are to be measured by the release run. By
the wire shares alone, a 320-frame integration (307.2 us) leaves port A
36.2% of its wire for transient frames against the 50.8% that the beam
rate needs, 71% of the beam rate, and the eight-beam runs reached 83% of
the same estimate (64% against 77.4%), which would give about 59%, above the
half that a
half-ring window needs. Beside dumps of 320-frame integrations and longer a
half-ring window is therefore specified to be read in time at nine beams,
an estimate that the release run must confirm. Beside shorter integrations
the writer can reach the last blocks of a half-ring window before their
release and drop the new records of those blocks, counted and flagged by
rule 1, while the window itself is sent whole.

9.4 Block metadata table
------------------------

A block-RAM table of 7,281 entries, one per block slot, is written together
with the records. An entry is 9 bits, so the table fills four DP16KD in
2,048 x 9 mode, whose 8,192 addresses leave 911 unused. Entry s belongs to
slot s.

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Bits
     - Field
     - Written
   * - 8
     - valid
     - cleared when the writer writes its first record into the block
       (record 0, or the first record after a restart). Set after the
       block's last burst has been written to the SDRAM, only if every
       record 0 to 511 of the block was written in this pass. Cleared by the
       readout at release and abort and by the clearing pass (section 9.3,
       rules 3, 5 and 7).
   * - 7:5
     - epoch tag
     - ((b div 512) div 7,281) mod 8 of the block, written with valid
   * - 4:1
     - converter mask
     - OR of the converter masks of the block's 512 records
   * - 0
     - weight bank
     - bank of the block's records (constant within a block, section 5.5)

The readout sends block m (b = 512m to 512m + 511) only when its entry is
valid, its tag equals (m div 7,281) mod 8 and m is not below the restart block
m0 (section 9.3, rule 6). Otherwise the block is invalid or stale and is
omitted and counted. The tag tells the readout that a block still holds
samples one or more ring passes (0.596 s) older. A three-bit tag would alias
after eight passes, but the clear at release and the clearing pass after each
restart leave no valid block that is older than one pass outside an open
window; a window whose readout is held off keeps its own entries valid for
longer, and their tags are checked against the window's own blocks. The
transient header takes its converter mask and weight bank from the entry.

Each DP16KD of the table has two ports. Port A carries the writer's entry
writes and the clearing pass, and port B the readout's entry reads and its
clears. While a clearing pass runs, it alone writes the table. The writer's
clears at record 0 are then not needed, because no entry can be set before
the pass ends. No access on port B meets a write on port A to the same
entry in one cycle. The writer does not write the entry of a frozen block,
it sees a release only from the next cycle, and the readout reads an entry
only from the cycle after the write that completes the block (section 9.3,
rules 1 and 2).

9.5 Slot and epoch counters
---------------------------

A ring of 7,281 blocks has no slot or epoch in the bits of a count, so the
writer and the readout each keep the slot and epoch of the block they work
on in a pair of counters. The slot counts 0 to 7,280 and then returns to 0
while the epoch counts up by one modulo 8. At each start the transient unit
latches restart_block = start_count[63:11] and the timing unit's
``ring_slot0`` and ``ring_epoch0`` (section 2.4), and the writer's counters
start from them. Every later block steps them once. The slot and tag of any
block m at or after m0 follow from the latched pair and the distance m - m0
by counting, never by dividing the count, and window blocks below m0 are
omitted without a table access (section 9.3, rule 6). In the case of section 2.4
(c0 = 25,000,000) the writer starts at block 12,207, slot 4,926, epoch 1,
and block 14,562 is the first of epoch 2 at slot 0.

A count jump at a restart never steps the counters, because every restart
seeds them again from the divider. A counter that stepped from the old pass
would put the records of the new count at the slot of the old one, against
rule 1 of section 9.3 (*hualpen-bfc Design Review*, DR-40).

9.6 Model checking
------------------

The write, freeze, readout and release rules of sections 9.3 and 9.4 are
model-checked in Murphi before the transient RTL is written. The model is
``model/murphi/transient_ring.m``. ``make model`` installs rumur from the
Debian packages when it is missing, generates the checker, compiles it with
``-O2 -mcx16`` and runs it on two threads. The run must end without an error
within five minutes. It is not part of CI.

The model uses a small ring in which the rules still collide. Its window is
half the ring, its tag aliases within the counts it covers, and its blocks
hold more than one record, so that a restart can fall inside a block. Its
sizes are compared with the design's below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Model
     - Design
   * - Blocks in the ring
     - 4
     - 7,281
   * - Records per block
     - 2
     - 512
   * - Epoch tag
     - 1 bit
     - 3 bits
   * - Largest window
     - 2 blocks, half the ring
     - 3,640 blocks
   * - Counts covered
     - records 0 to 23, three ring passes
     - 64-bit count
   * - Restarts (array reset or armed restart) per run
     - 1, to any count
     - any
   * - Host aborts per run
     - 1
     - any

Every record holds the count it was written with, so the data checks compare
counts. The converter mask of record b is set when b mod 3 = 0 and the weight
bank of block m is (m div 2) mod 2, so a mask or a bank taken from another
block is seen. The one-bit tag aliases after two passes, which the three
passes of counts reach.

Each rule of the model is one event of the protocol: a record taken by the
writer, the controller's write of a record handed to it, a step of the
clearing pass, a trigger, a host abort, a start, an armed restart, an array
reset, and the readout's block check, frame start, frame end, release and
abort step. An event that finds its receiver in a state that cannot take it
is an error, for example a trigger that finds the readout busy or a release
out of order. The properties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Checked as
   * - Ownership: the writer never writes a frozen block, nor the block
       whose frame the readout is sending
     - assertion at every SDRAM write
   * - Ownership: the readout sends only a complete block whose entry was
       written for it in this pass
     - assertion at the block check
   * - Data: a sent block holds exactly the records of its count, with the
       mask and bank of its entry
     - assertion at the frame start
   * - Order: the blocks of a window leave in order, each at most once
     - release order check, and a sent flag per entry that only a new
       write of the block clears
   * - A valid entry describes the records in its slot, outside a clearing
       pass
     - invariant ``ValidEntryMatchesRecords``
   * - Outside an open window and a clearing pass, no valid entry is more
       than one ring pass behind the writer, so a short tag stands for the
       epoch
     - invariant ``NoStaleEntry``
   * - An open window has a readout that is not stopping
     - invariant ``WindowHasReadout``
   * - Deadlock: from every state the readout can close its window
     - liveness ``ReadoutFinishes``
   * - The writer never waits on the readout
     - liveness ``WriterAdvances``. The writer's rule is enabled whatever
       the readout's state.

rumur checks that a state satisfying a liveness property can be reached
from every state. The environment can give up its remaining aborts and
restarts in any state, so an abort or a restart alone never meets the
property. Deadlock detection is off, because a run that has used all its
counts has no enabled rule.

Timing that an interleaving model cannot see enters as the guards below.

1. No block of the new pass completes while the clearing pass runs, because
   its last record reaches the writer at least 8,199 cycles after the
   restart (section 9.3, rule 5).
2. A burst handed to the controller before a restart is written before the
   clearing pass ends, because a write burst waits at most 272 cycles
   (section 9.2).
3. The frame in progress at a restart ends before the clearing pass ends,
   because a frame takes about 4,160 cycles (section 9.3, rule 2).
4. The readout's wait for FIFO room is left to the interleaving, and a port
   that can take frames gives room in the end.

The model leaves out the counters (dropped blocks, omitted blocks, ignored
triggers) and the triggers that are ignored, which change no other state. A
block's two packets are one frame that is either taken by at least one port
or dropped on both, and a port's link does not change during a frame. A
release, a window end and an abort act in one event, as in one cycle in the
design. Same-cycle accesses to the two table ports (section 9.4) are not
modelled, because every event is atomic. The record width, the ring's
block count, windows of more than two blocks, and more than one restart and
one abort per run are not checked. The model takes a block's slot as the
block number modulo its ring, which the design forms with the counters of
section 9.5, and the counters and their seeding at a restart are not
modelled.

The run below is ``make model`` on commit 814bfed, whose model is the one
described here. Runs of the model of commit dafc939, the same but for the
invariant ``NoStaleEntry``, took 145 to 164 s on the shared machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Model
     - Result
     - States
     - Time (2 threads)
   * - ``transient_ring``
     - no error
     - 6,935,010
     - 157 s

``make model-plants`` builds the model with each planted protocol error of
the table below and passes only when the checker reports the listed error.
The runs use one thread, so that the first error found is the same in every
run, except PLANT=6, whose liveness check needs the whole state space and
uses two.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Setting
     - Planted error
     - Reported
   * - PLANT=1
     - the writer looks only at the window, not at the frame that the
       readout finishes after a restart (rules 1 and 5 of section 9.3 as
       written)
     - writer overwrote the block in readout
   * - PLANT=2
     - a block counts as complete once the writer has passed its last
       record, before its last burst is written
     - writer overwrote a frozen block
   * - PLANT=3
     - the readout releases a block when its frame starts
     - release out of order
   * - PLANT=4
     - the writer sets the valid bit of a block that it began after its
       record 0
     - invariant ``ValidEntryMatchesRecords`` failed
   * - PLANT=5
     - an abort leaves the valid bits of the unsent blocks set
     - invariant ``NoStaleEntry`` failed
   * - PLANT=6
     - the readout also waits for a block to become valid
     - liveness ``ReadoutFinishes`` violated
   * - PLANT=7
     - the writer looks at the frame in readout at record 0 only, not at
       its first record after a restart
     - writer overwrote the block in readout

The SDRAM controller chooses every command from registers of bank state and
timers that it updates in the cycle of the choice, and its delay line to the
pins delays every command alike (section 10.3). No stage reads bank state
and writes it later, so no cycle model of its pipeline is needed. The ring
model relies on one property of the controller: bursts are served in the
order of their requests, so a read requested after the write of the same
burst returns the new words.

9.7 Model findings
------------------

The runs of the ring model gave the counterexamples below. Each is kept as a
case of ``tests/cases/transient_ring.json`` for the testbench of the
transient unit, and the rule that removes it is given with it.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Counterexample
     - Case
     - Rule
   * - A window [0, 1] sends block 0 when an armed restart to count 0
       ends the window. The readout finishes the frame, and the writer,
       which looks only at the window, writes record 0 of the new pass
       into the slot being read.
     - ``restart_during_frame``
     - The writer also drops a block whose slot the readout is reading.
   * - The same with the restart at record 1 of block 0. The writer
       decides only at record 0, so its first record after the restart is
       written into the slot being read.
     - ``restart_mid_block_during_frame``
     - The writer decides at its first record after a restart as it does
       at record 0.
   * - A port that can take frames has no FIFO room for two ring passes,
       and the writer drops the frozen blocks 4, 5 and 8. An abort that
       leaves the entries of blocks 0 and 1 set lets a later window send
       block 8 with the records of block 0 under a matching tag.
     - ``abort_after_held_readout``
     - The abort clears the entries of the unsent complete blocks (section
       9.3, rule 7).
   * - An abort while the last record of the trigger block is still in the
       writer. With the abort step releasing no block until the window
       ended, block 3 became valid afterwards, stayed frozen, and was
       dropped over twice before a later window sent it as block 11.
     - ``abort_with_trigger_block_in_writer``
     - The abort step releases every block as it passes it (section 9.3,
       rule 7).
   * - The readout takes block 1 as complete when the writer has passed
       its last record, and the controller then writes that record into
       the frozen block.
     - ``last_burst_held``
     - A block is complete when its last burst is written (section 9.3,
       rule 2).
   * - A restart right after the writer hands the last burst of block 0
       to the controller. With its table update written after the
       clearing pass, block 0 is valid after a forward jump to count 18,
       and the window [8, 9] would send it as block 8 without the
       restart block check.
     - ``burst_in_flight_at_restart``
     - The clearing pass alone writes the table while it runs, and the
       burst is written within it (section 9.4).
   * - An armed restart during a frame and a trigger right after it. The
       trigger finds the readout still sending the frame, and is kept
       off only because the clearing pass outlasts the frame.
     - ``trigger_while_frame_finishes``
     - A trigger during the clearing pass is ignored (section 9.3,
       rule 4).
   * - A window [5, 6] after a restart at block 6. A readout that waits
       for block 5 to become valid never closes the window.
     - ``window_below_restart_block``
     - The readout omits a block below the restart block at once
       (section 9.3, rule 6).

The rules of the first two rows are part of rule 1 of section 9.3. A frame
in progress at a restart reads one block, so the writer drops at most the
blocks of that slot that it reaches before the frame ends, and counts them
as dropped.

Two variants of the model of commit dafc939 were run with
``model/murphi/check.sh`` to see what each restart rule contributes. With
``RESTART_BLOCK_CHECK=false`` the readout does not omit blocks below m0, and
the model finds no error (6,935,010 states), so with the clearing pass of rule
5 and the table rule of section 9.4 the check of rule 6 never changes an
outcome in the model. It is kept, because it does not rest on the timing
guards above. With ``CLEARING_AT_RESTART=false`` an armed restart starts no
pass, and the model fails at once because a trigger finds the readout still
sending its frame, so the pass also keeps triggers away from a stopping
readout.

Section 9.4 argues that the clears leave no valid block older than one
pass. That holds only outside an open window. In the case
``abort_after_held_readout`` the readout waits for FIFO room while the
writer passes the window twice, and the entries of blocks 0 and 1 are still
valid with the writer at block 8. They are the window's own blocks, and the
readout checks each against its own tag, so nothing is misread while the
window is open. The abort and the releases then clear them, which
``NoStaleEntry`` checks.

The model also fixed the following points, which the rules leave open.

1. A release, the end of a window and an abort act in the cycle in which
   they happen. An earlier form of the model, in which the freeze took them
   as later messages, found tag aliases that came only from the freeze
   outliving the readout by two ring passes.
2. The controller's write of a block's last record and the table update
   that sets its valid bit are one event, so the readout never sees the
   entry before the records.
3. A burst handed to the controller before a restart is written after it
   into its own slot and no longer counts for completion.
4. Counts repeat after a backward restart, so the at-most-once check is
   kept per entry and cleared by a new write of the block, not per count.
5. The trigger block is that of the count at the pins and can lead the
   writer by a record, so the trigger block can still be in the writer.

Each case of ``tests/cases/transient_ring.json`` gives the ring it assumes
(4 blocks of 2 records, a one-bit tag) and a list of events with the
expected outcome, with the fields below. Block numbers are absolute, and
counts are record counts b.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``at``
     - the event happens when the writer has taken every record below this
       count and not this one
   * - ``during_frame_of``
     - the event happens while the frame of this block is being sent
   * - ``after_request_of``
     - the event happens in the cycle after the controller takes the write
       request holding this record
   * - ``request_of``, ``until_at``
     - the controller holds the write request holding this record until
       the writer reaches ``until_at``
   * - ``kind``
     - ``start``, ``trigger`` (``block``, ``before``, ``after``),
       ``armed_restart`` (``count``), ``abort``, ``fifo_room`` (``port``,
       ``room``) or ``sdram_hold``
   * - ``after_clearing_pass``
     - the trigger comes after the clearing pass has ended
   * - ``sent``, ``sent_counts``
     - blocks whose packets are taken, and the counts of their records
   * - ``omitted``, ``dropped``
     - blocks counted as omitted by the readout and as dropped by the
       writer
   * - ``triggers_ignored``, ``window_ends_at_restart``,
       ``readout_finishes``
     - further outcomes the testbench checks

9.8 Transient unit
------------------

The transient unit (``rtl/transient``) runs on the array clock. Its writer
takes the 144-bit records of nine beams, packs them into halfwords, gathers
them into a burst buffer and writes whole bursts,
the metadata table holds the entries of section 9.4, and the readout sends
the window's blocks to both network ports. The trigger logic, the clearing
pass, the restart block m0 and the counters sit in ``bfc_transient``. The
SDRAM controller serves the writer's requests before the readout's. The
unit's inputs from the data path are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Bits
     - Meaning
   * - ``record_valid``
     - 1
     - one record, at least eight cycles after the one before (16 at the
       beam rate)
   * - ``record_data``
     - 144
     - beam k in bits 16k + 15 to 16k as {I, Q}, I in the upper byte,
       k = 0 to 8
   * - ``record_count``
     - 62
     - record count b
   * - ``record_mask``, ``record_bank``
     - 4, 1
     - converter mask and weight bank of the record
   * - ``running``, ``start_strobe``, ``start_count``
     - 1, 1, 64
     - data path state. A start strobe while running is an armed restart.
       m0 = start_count[63:11] is latched at every start strobe.
   * - ``start_pending``
     - 1
     - high in the cycles between a start or armed restart and its start
       strobe (three with the read phase of ``bfc_core``)
   * - ``ring_slot0``, ``ring_epoch0``
     - 13, 3
     - slot and epoch of m0 from the timing unit's divider (section 2.4),
       held from the start strobe of their start until the next start and
       latched with m0
   * - ``pin_count``
     - 64
     - count c at the converter pins, which gives m_T
   * - ``trigger_level``
     - 1
     - trigger pin after its synchronizer, taken on its rising edge
   * - ``trigger_write``, ``abort_write``
     - 1, 1
     - TRANSIENT_CONTROL bits 0 and 1, one cycle each
   * - ``blocks_before``, ``blocks_after``
     - 13, 13
     - P and Q of TRANSIENT_WINDOW
   * - ``array_reset``
     - 1
     - array reset, a level on the array clock

The writer stores the records of a block as the halfwords of section 9.1,
halfword 9r + k holding bits 16k + 15 to 16k of record r, and block word w
holding halfwords 2w and 2w + 1 in its bits 15:0 and 31:16. The burst buffer
holds two bursts of 256 words in one block RAM. The records of the block in
slot s go to bursts 9s to 9s + 8, and a burst ends inside a record whenever
its last halfword is not that of beam 8. The readout reads the nine bursts
of a block in order, splits each word into its two halfwords, passes beams
0, 1, 2, 3 and 8 to port A and beams 4 to 7 to port B, and packs each
port's halfwords into 32-bit payload words in order (section 7.4).

The port interface to the network is given below, once per port (A = 0,
B = 1), with the name of each signal at the network unit (``bfc_net``). The
header fields are shared by both ports and are valid with ``frame_start``.

.. list-table::
   :header-rows: 1
   :widths: 26 24 8 42

   * - Transient unit
     - Network unit
     - Bits
     - Meaning
   * - ``port_able`` (in)
     - ``transient_able``
     - 1
     - the port can take frames (enabled, link up, transmitter out of
       reset)
   * - ``port_free`` (in)
     - ``transient_free``
     - 1
     - the port's transient buffer is empty and takes a ``frame_start`` in
       this cycle
   * - ``frame_start`` (out)
     - ``transient_start``
     - 1
     - one cycle, the start of a frame, only while ``port_free`` is 1
   * - ``frame_count``, ``frame_mask``, ``frame_bank`` (out)
     - ``transient_count``, ``transient_mask``, ``transient_bank``
     - 64, 4, 1
     - c = 2,048 m of the block's first record, and the converter mask and
       weight bank of its entry
   * - ``payload_valid`` (out)
     - ``transient_valid``
     - 1
     - one payload word, 1,280 per frame on port A and 1,024 on port B, at
       most one in three cycles. A word is held until it passes.
   * - ``payload_data`` (out)
     - ``transient_data``
     - 32
     - word w is {halfword 2w + 1, halfword 2w} of the port's halfword
       sequence, beams 0, 1, 2, 3 and 8 of each record on port A and beams
       4 to 7 on port B (section 7.4)
   * - ``payload_last`` (out)
     - ``transient_last``
     - 1
     - with the last word, 1,279 on port A and 1,023 on port B
   * - ``payload_ready`` (in)
     - ``transient_ready``
     - 1
     - 1 while the buffer fills. A word passes in a cycle in which
       ``payload_valid`` and ``payload_ready`` are both high at the
       transient unit.
   * - ``packet_dropped`` (out)
     - ``transient_dropped``
     - 1
     - one cycle for each packet dropped because the port could not take
       frames, counted in the port's FRAMES_DROPPED
   * - ``record_*`` (in)
     - ``record_*``
     - 
     - the records of the table above, from the requantizer outputs of both
       ports, registered once in the network unit

Every signal of the interface is registered in the unit that drives it and
again on arrival, so each crosses between the units in one register to
register path. The UDP ports of transient frames come from TRANSIENT_PORTS.

The readout waits until every port that can take frames is free, then
starts the frame on those ports and drops the packet of each other port.
Whether a port can take frames is decided once per block, at that point. A
port that loses its link during a frame still takes the frame's words, and
drops the frame itself.

Each port of the network unit holds one whole frame of its port in its
transient buffer, with the header fields: 1,280 words of 32 bits in three
DP16KD on port A and 1,024 words in two DP16KD on port B. A
start taken while the buffer is empty latches the header and makes the
buffer fill. The word with ``payload_last`` makes the buffer full. The
frame writer then sends the frame under the rules of section 8.1, or drops
and counts it when the port cannot take frames at that boundary. Either way
the buffer is free again once the writer has read it out.

The payload words pass with a valid and ready handshake that is made at the
transient unit. ``payload_ready`` there is ``transient_ready`` one arrival
register late. The readout holds a word until it has offered it in a cycle
with ``payload_ready`` high, and the buffer writes exactly the words offered
in such cycles. Because the word reaches the buffer one arrival register
late as well, the buffer tests it against its own ready of two cycles
before, which is the copy that the readout saw with it. Ready is low only
before the start has been taken and after the last word, so a frame's first
word can be held for a few cycles and no later word is held. The readout
therefore still sets the word rate. The cycles below are counted at the
ports of the network unit.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Effect
   * - ``transient_start`` in cycle t
     - ``transient_free`` low and ``transient_ready`` high from t + 2
   * - ``transient_valid`` in cycle t, ``transient_ready`` in t - 1
     - the word is written in t + 1. A word with ``transient_ready`` low
       in t - 1 is not taken and is offered again.
   * - ``transient_last`` in cycle t
     - the buffer is full and ``transient_ready`` low from t + 2. The
       writer can take the frame at its next frame boundary.
   * - writer ends or drops the frame in cycle t
     - ``transient_free`` high from t + 2
   * - ``transient_dropped`` in cycle t
     - a loss pulse of the port a few cycles later, counted in
       FRAMES_DROPPED as the losses of section 12.4
   * - ``transient_free`` of both ports in cycle t
     - ``transient_buffered`` in t + 1 is 1 unless both are high, except
       in the power-on reset

Only a start can make a buffer busy, so a ``port_free`` that is one or two
registers old can show a free buffer as busy but never a busy one as free,
except in the cycles right after a start. The unit never starts twice on
one port within a frame, and a frame takes at least 3,072 cycles of words
(port B, 3,840 on port A), so those cycles are never used.

The buffers and their fill state are reset only by the power-on reset,
because the readout finishes its frame in progress through an array reset.
A frame being filled at an array reset keeps filling, and a full buffer
waits while the frame writer is held in reset and is sent after the
release. A frame that the array reset cuts in the writer has not been
released, so it is written again whole. During a transmit reset the port
cannot take frames, and a full buffer is dropped and counted.

``transient_buffered`` is a single output of the network unit for both
ports. It is 0 during the power-on reset, where ``transient_free`` is also
low, and otherwise 1 while either buffer fills or holds a frame. In
``bfc_core`` it takes one arrival register and goes to the register file,
which registers it on arrival like every status bit, as
TRANSIENT_STATUS.buffered (section 9.3, rule 3).

The RTL decides the points below, which sections 9.3 and 9.4 leave open or
which the model does not cover.

1. The writer decides at record 0, at its first record after a restart or
   an array reset, at its first record at or above b0 = c0 div 4, and at
   any record whose count does not follow the one before. A block is whole
   only when that decision fell on its record 0.
2. The freeze test is made on slots. A block is dropped when an unreleased
   window block below it shares its slot, whether or not that window
   block is complete, or when a frame in progress reads its slot. Because a
   window is at most half the ring, this drops more than rule 1 only when
   the readout has been held off for most of a ring pass.
3. The decision is made four cycles after the record arrives, from window
   state three cycles old. A release therefore counts from the third cycle
   after it, later than rule 1 requires, which can only drop more. A
   trigger freezes nothing within these cycles, because the writer is then
   within one block of m_T and no window block below m_T - 3,640 exists.
   The readout's clear of a released entry reaches the table in the cycle
   after the release, before any writer access that the release allows.
4. When a burst begins and the buffer half it needs is still waiting for
   the controller, the rest of the block is dropped and counted once, and
   its entry stays cleared. The test of the half is one cycle old, so a
   half freed in the cycle before also counts as busy. At the rates of
   section 9.2 neither happens. A block that begins before the
   controller's ``init_done`` is dropped.
5. The writer's table write at completion comes one cycle before
   ``complete_block`` moves, and the readout's test of ``complete_block``
   is registered, so an entry is read no earlier than two cycles after the
   write that completed it. The entry arrives two cycles after its read
   and is tested in the third.
6. At an array reset the readout finishes the frame in progress, as at an
   armed restart, and makes no further table access. Write bursts already
   gathered are still written, and bursts of an earlier pass neither write an
   entry nor count as complete. An array reset or a restart also sets
   ``complete_block`` below every block, and the first record of the new pass
   sets it to the block before its own. That record reaches the writer while
   the clearing pass of its start or restart still runs. After an array reset
   every trigger is ignored until then. The transient unit sees ``running``,
   or at an armed restart the new slot grid, three cycles before the start
   strobe, and a window taken in those cycles would end at the strobe before
   the readout took it. The unit therefore takes no trigger while
   ``start_pending`` is high, and counts each as ignored. No window
   therefore finds ``complete_block`` below every block. The last records of the old run reach the writer after
   an armed restart's start strobe. The writer keeps the old run's block,
   slot and epoch for them and writes them at their own slot, and their
   bursts carry the old pass, so they neither complete a block nor move
   ``complete_block``. At most the record in the writer at the strobe and one
   arriving in its cycle go unwritten and uncounted, and their block can
   never become valid.
7. A window counts as open from the cycle after its trigger. An abort in
   that cycle acts on it.
8. P is cut to 3,640 and Q to 3,640 - P. The cut sizes are registered in
   two steps, so a new TRANSIENT_WINDOW applies to triggers from the third
   cycle after it changes. A trigger with P + Q = 0 opens a window that
   closes in the next cycle with nothing sent or counted.
9. A block below m0 is cleared at its release like any other omitted block.
10. The drop flag is set by every dropped block and cleared by the next
    trigger that opens a window.

The counters and status bits of the unit are listed in the interface
document, register map. The unit out of context is reported in
``runs/ooc_transient.md``.

In ``bfc_core`` the unit is connected as below. Each signal leaves its
source from a register and passes one more register on arrival, the rule for
every signal between units. The timing signals and the records take one
arrival register each, so their order is kept. The SDRAM request port is
wired directly, because the controller and the unit form one unit, and the
controller keeps its power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Unit input
     - Source
   * - ``record_*``
     - the network unit's record outputs, the requantizer outputs registered
       once there (one record every 16 cycles)
   * - ``running``, ``start_strobe``, ``start_pending``, ``ring_slot0``,
       ``ring_epoch0``
     - the timing unit
   * - ``pin_count``, ``start_count``
     - ``slot_count`` plus the pin latency of three slots, registered. The
       start strobe comes with the first count read, c0 - 3, so the value in
       its cycle is c0, which gives m0 (section 9.3, rule 6).
   * - ``trigger_level``
     - the synchronizer of ``trigger_in`` in ``bfc_top``
   * - ``trigger_write``, ``abort_write``, ``blocks_before``,
       ``blocks_after``, ``counter_clear``
     - the register file (TRANSIENT_CONTROL, TRANSIENT_WINDOW and the
       clearing writes of the counters)
   * - ``port_able``, ``port_free``, ``payload_ready``
     - the network unit's ``transient_able``, ``transient_free`` and
       ``transient_ready``
   * - ``rst_n``, ``array_reset``
     - the unit's own copies of the power-on and array resets

The unit's frame and payload outputs go to the network unit's
``transient_start``, ``transient_count``, ``transient_mask``,
``transient_bank``, ``transient_valid``, ``transient_data``,
``transient_last`` and ``transient_dropped``, and its status and counters to
the register file, which registers them on arrival. A counter or status bit
read over SPI is one cycle older in the register file than in the unit, a
clearing write reaches its counter two cycles after the register file
decodes it, and a trigger or an abort acts three cycles after it.

9.9 Unit testbench
------------------

``tests/transient`` runs the unit with the SDRAM controller of section 10.3
and the SDRAM device model in Verilator, with a power-up of 200 cycles. The
bench writes one record every 16 cycles whose 144 bits depend on its count
and on the start that produced it, and the count at the pins leads the
writer by two records. Its ports take a payload word one cycle in four. It
checks every payload word, the header of every frame against the block's
records, the frame handshake, and that the two table ports never meet on
one entry in a cycle. The scenarios below run on a ring of 8 blocks with a
three-bit tag unless noted.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Scenario
     - Checked
   * - ``window_bit_exact``
     - a window of blocks 2 to 7 with P = Q = 3 is sent whole and bit-exact
   * - ``readout_held_off``
     - a port with no room holds the readout until the writer drops blocks
       8 to 10, a later window omits them
   * - ``blocks_below_start``
     - blocks below the start block are omitted at once
   * - ``port_cannot_take_frames``
     - port B's packets are dropped and counted while its link is down, and
       taken again once it returns mid-window
   * - ``mask_and_bank_in_window``
     - a converter lost and back inside a block, and a bank swap at a block
       boundary, reach the headers
   * - ``array_reset_during_readout``, ``restart_during_readout``
     - the frame in progress ends, the window ends, and a window after the
       clearing pass omits the blocks below m0
   * - ``ignored_triggers``
     - triggers while stopped, in the clearing pass, while a window is open
       and in the cycle of an abort are ignored and counted, and one from
       the pin is taken
   * - ``host_abort``
     - an abort clears only the complete unsent blocks, has no effect with
       no window open, and lets a frame in progress end
   * - ``buffer_overflow``
     - the controller holds a write burst until both buffer halves are
       full, and the rest of the block is dropped, counted and later omitted
   * - ``ring_wrap_full_size``
     - the design's ring of 7,281 blocks and three-bit tag, with a window
       across a ring wrap and an epoch change (block 58,248 = 8 x 7,281 is
       slot 0 with tag 0)

Every case of ``tests/cases/transient_ring.json`` is replayed on a ring of 4
blocks with a one-bit tag. A model record stands for half a block, 256
records. A trigger that the model places after the clearing pass lands a
block later in the unit, because the pass outlasts a block, and opens the
same blocks with a larger P. A held write burst is released 16 records into
the block named by ``until_at``, because the burst buffer holds two bursts, and
the bench checks that the burst was requested while held.

``test_transient_plants.py`` builds the unit with each of thirteen planted
faults and passes only when each listed scenario or case fails on it. Every
scenario and every model case fails on at least one fault. One fault
(``restart_rules_removed``) removes three restart rules at once, because
with any one of them left the case ``burst_in_flight_at_restart`` still
passes, as the model found for the restart block check.

10 Clocks and Crossings
=======================

10.1 Clocks
-----------

The design has the clocks below. Only the station reference is trusted for
frequency. The board locks the converter clocks to it, and the RGMII receive
clocks are free-running.

.. list-table::
   :header-rows: 1
   :widths: 24 20 32 24

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``ref_clk_10m``
     - 10 MHz
     - pin AD1 (LLC_GPLL0T_IN, bank 6)
     - EHXPLLL, and ``ref_sample`` as data (section 2.3)
   * - ``clk`` (array)
     - 100 MHz
     - EHXPLLL CLKOP, VCO 500 MHz, CLKOP_DIV 5, feedback CLKOP, CLKFB_DIV 10
     - data path, register file, timing, SDRAM controller
   * - ``clk_tx``, ``clk_tx90``
     - 125 MHz, 125 MHz at 90 degrees
     - EHXPLLL CLKOS, CLKOS2
     - both MAC transmitters, TXC output cells
   * - ``clk_sdram_capture``
     - 100 MHz, 5.25 ns after ``clk`` (section 10.3)
     - EHXPLLL CLKOS3, CPHASE 6, FPHASE 5
     - SDRAM DQ input, output and enable registers
   * - ``adc_eclk[n]``
     - 150 MHz, 4
     - ``adc_dco[n]`` PCLK pin, ECLKSYNCB
     - IDDRX2F edge clocks
   * - ``adc_sclk[n]``
     - 75 MHz, 4
     - CLKDIVF divide by 2
     - capture, alignment, mailbox write side
   * - ``eth_a_rxc``, ``eth_b_rxc``
     - 125 MHz, 2
     - PCLK pins
     - receive status and frame count
   * - ``spi_sck``
     - up to 25 MHz
     - station controller
     - SPI slave shift registers

10.2 Clock crossings
--------------------

The crossings between clocks are listed below. nextpnr ignores false
paths and times each clock alone, so ``flow/check_crossings.py`` takes the
worst routed path of each clock pair from the nextpnr timing report and
fails on a pair that is not listed or exceeds its bound. The script bounds
the worst path of a pair, so a pair with several crossings is held to the
tightest of their bounds.

.. list-table::
   :header-rows: 1
   :widths: 20 17 27 20 16

   * - Crossing
     - Clocks
     - Method
     - Synchronizer
     - Routed bound
   * - Samples
     - ``adc_sclk[n]`` to ``clk``
     - mailbox with toggle, read at the common read phase (section 11)
     - two flops on the toggle
     - 10.0 ns
   * - Capture status (aligned, lost, bitslip, delays, counts)
     - ``adc_sclk[n]`` to ``clk``
     - levels, and multi-bit fields with a toggle handshake
     - two flops
     - 10.0 ns
   * - Capture reset, realign request, delay control
     - ``clk`` to ``adc_sclk[n]``
     - reset synchronizer, toggle handshake
     - two flops
     - 10.0 ns
   * - Frames
     - ``clk`` to ``clk_tx``
     - asynchronous FIFO of two-byte words, Gray pointers, frames committed
       whole
     - two flops per pointer bit
     - 8.0 ns
   * - Link state into the MAC
     - ``clk`` to ``clk_tx``
     - level, sampled through each frame
     - two flops
     - 8.0 ns
   * - FIFO read pointer, transmitter alive, frames sent and lost
     - ``clk_tx`` to ``clk``
     - Gray pointer, level, Gray-coded counters
     - two flops
     - 8.0 ns
   * - Link status, RX frame count
     - ``eth_*_rxc`` to ``clk``
     - levels, Gray-coded counter, reset release level
     - two flops
     - 8.0 ns
   * - Register access
     - ``spi_sck`` to ``clk``
     - word handshake framed by chip select, fields held 24 SCK periods
     - two flops on the request toggle
     - 10.0 ns
   * - Read data
     - ``clk`` to ``spi_sck``
     - word held stable from 8 array cycles after the request to the end of
       the frame, taken 8 SCK periods after the request
     - none, held by protocol
     - 10.0 ns
   * - Clock rate monitors
     - ``adc_sclk[n]``, ``eth_*_rxc``, ``clk_tx`` to ``clk``
     - Gray-coded edge counters read once per 1 ms gate
     - two flops
     - 8.0 ns, 10.0 ns for ``adc_sclk[n]``
   * - Resets
     - ``clk`` to each domain
     - asynchronous assertion, synchronous release
     - two flops in the destination
     - shorter period of the pair
   * - SDRAM read data
     - ``clk_sdram_capture`` to ``clk``
     - synchronous, same frequency, fixed phase (section 10.3)
     - none
     - -4.75 to 4.25 ns (section 10.3)
   * - SDRAM write data, bus release
     - ``clk`` to ``clk_sdram_capture``
     - synchronous, same frequency, fixed phase (section 10.3)
     - none
     - -4.25 to 4.75 ns (section 10.3)
   * - PPS
     - pin to ``clk``
     - input register in the I/O cell, used at ``ref_phase`` 2 only
       (sections 2.3 and 10.4)
     - none
     - interface budget
   * - Reference phase
     - ``ref_clk_10m`` pin to ``clk``
     - fabric register ``ref_sample``, rise checked at ``ref_phase`` 0 in
       each reference period (section 2.3)
     - none, the PLL locks ``clk`` to the reference
     - place-and-route condition of section 10.4
   * - Trigger pin
     - pin to ``clk``
     - two-stage synchronizer in ``bfc_top`` and edge detect in the
       transient unit
     - two flops
     - pin to first flop, interface budget (section 10.4)
   * - PHY management data
     - ``eth_*_mdio`` pin to ``clk``
     - read data driven by the PHY after a rising MDC edge made from ``clk``,
       taken 380 ns after that edge
     - two flops
     - none, held by protocol

The bound of a crossing is the shorter period of its two clocks. For a
toggle or Gray-coded word it keeps all bits of one change within one sampling
interval, and for held data it is at least one destination cycle shorter than
the time the protocol holds the data stable. The read-data word of the SPI
slave is a held word without a synchronizer, and a testbench assertion checks
that it is stable when the SCK domain takes it. No data path crosses between
``clk_tx`` and ``clk_tx90``, because ``clk_tx90`` drives only the TXC output
cells with constant data. The IDDRX2F cells move data from ``adc_eclk[n]`` to
``adc_sclk[n]`` inside the primitive, which ECLKSYNCB and CLKDIVF keep
aligned.

nextpnr-ecp5 gives every sink of a global clock network a route delay of
zero, so no clock skew can be taken from a routed design, and no skew
figure of the ECP5 and ECP5-5G Family Data Sheet is cited here yet. The two
skew figures of the timing checks are therefore assumed. Within one global
network 0.3 ns is assumed, a round planning figure of the order of the
primary clock skew of an FPGA of this size. ``flow/check_hold.py`` charges
it to every same-clock hold check and reports the skew that each clock
tolerates, so a confirmed figure can be judged without a new run. Between
two global networks fed by the same PLL 0.5 ns is assumed, which is the
0.3 ns of one network and 0.2 ns for the phase offset between two PLL
outputs. The SDRAM crossing limits of section 10.3 and the RGMII transmit
budget of section 10.4 use it. Both figures must be confirmed against the
device data sheet before the design is deployed.

10.3 SDRAM controller and timing
--------------------------------

The SDRAM controller (``rtl/sdram/``) runs on ``clk`` and is reset by the
power-on reset only, so it keeps refreshing through an array reset. It serves
the transient unit in whole bursts of 256 words within one row and keeps one
further request waiting while a burst runs. Burst n goes to bank n[2:1],
row n[15:3] and columns 256 n[0] to 256 n[0] + 255, so eight consecutive
bursts share one row in all four banks. The block in ring slot s takes bursts
9s to 9s + 8 (section 9.1) and so always spans two rows, which costs no
cycles, because every burst precharges its bank. Bursts are served in the
order of their requests, so a read that follows a write of the same burst
returns the new words.

The ports to the transient unit are given below. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Signal
     - Dir
     - Meaning
   * - ``init_done``
     - out
     - power-up sequence finished, low during the power-on reset
   * - ``request_valid``, ``request_ready``
     - in, out
     - one burst request, taken in a cycle in which both are high.
       ``request_ready`` is low until ``init_done`` and while a request
       waits.
   * - ``request_write``
     - in
     - 1 for a write burst, 0 for a read burst
   * - ``request_burst[15:0]``
     - in
     - burst number n, 256 words from word address 256 n
   * - ``write_fetch``
     - out
     - asks for the next word of a write burst, high for 256 consecutive
       cycles per burst
   * - ``write_data[31:0]``
     - in
     - the word asked for, exactly two cycles after its ``write_fetch``
       (block RAM with output register)
   * - ``read_valid``, ``read_data[31:0]``, ``read_last``
     - out
     - the 256 words of a read burst in order on consecutive cycles,
       ``read_last`` with word 255

After the power-on reset the controller raises CKE with NOP and holds both
for ``INIT_CYCLES`` + 1 SDRAM clock edges (20,101, or 201.01 us, shortened in
simulation), counted from the first edge that takes CKE high to the edge
before PRECHARGE ALL. The edge beyond ``INIT_CYCLES`` is the cycle in which
the wait timer reads zero, and ``tests/sdram/test_sdram_power_up.py`` checks
the count exactly. The controller then issues the sequence below before it
raises ``init_done``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Next command after
   * - PRECHARGE ALL
     - 3 cycles (tRP)
   * - AUTO REFRESH, eight times
     - 8 cycles each (tRFC)
   * - LOAD MODE REGISTER 0x037: full page, sequential, CAS latency 3,
       programmed write burst
     - 4 cycles (tMRD)

A burst takes the commands below, in cycles from its column command. Data
cycles are the SDRAM clock edges that take or give the words.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Command or event
     - Read burst
     - Write burst
   * - ACTIVE of the burst's bank and row
     - -2 (tRCD)
     - -2 (tRCD)
   * - READ or WRITE at column 256 n[0], no auto precharge
     - 0
     - 0
   * - Data words 0 to 255
     - 3 to 258
     - 0 to 255
   * - BURST TERMINATE
     - none
     - 256
   * - PRECHARGE of the bank, which also cuts a read burst after word 255
     - 256
     - 257 (tWR)
   * - Next column command, for a read
     - 257
     - 258
   * - Next column command, for a write
     - 262
     - 258

The ACTIVE of the next burst is issued during the current burst, tRCD
before the next column command, when its bank differs from the current one.
A burst to the same bank waits for the precharge and tRP, and its column
command comes at 260 after a read or 261 after a write. A write waits until
262 after a read because the SDRAM drives DQ until tHZ (5.4 ns, assumed)
after the edge of the last read word, and the DQ output cells switch on
5.25 ns after a ``clk`` edge. Cycle 262 leaves one cycle more than the
turnaround needs.

Every AUTO REFRESH follows the one before within ``REFRESH_LIMIT`` cycles
(770, 7.7 us). From 508 cycles after a refresh, which is ``REFRESH_LIMIT``
less the 262 cycles from an ACTIVE to the idle bank of its burst, no ACTIVE
is issued. The running burst finishes, and the refresh goes out once every
bank has been precharged for tRP. Refresh therefore wins over requests, and
a request taken during a refresh waits until tRFC has passed.

A burst occupies at most 262 cycles from column command to column command,
and a refresh adds at most 10 cycles once in 508 cycles, whatever the load.
The record writes and the readout of nine beams, 2 x 9 bursts in every 8,192
cycles, therefore take at most 57.57% of the bus cycles for bursts and 1.97%
for refresh, 59.54% in all, the bound of section 9.2 and within the 70%
limit. The 56.25% of data cycles divided by a data share of
256/262 x (1 - 10/508) = 95.8% gives only 58.7%, because it charges refresh
to the busy cycles alone.

Every command is chosen from registers of bank state and timers that are
updated in the cycle that chooses it, and no choice depends on a command
still on its way to the pins. A delay line of three cycles between the
scheduler and the pin cells delays every command, the fetch window and the
bus enable alike. It matches the two cycles of the write source and one
register, and it neither reorders nor drops a command.

The pin cells are listed below. Every register sits in the I/O cell of its
pin, and CS_n, RAS_n, CAS_n, WE_n and DQM start high with CKE low, so the
SDRAM sees an inhibit until the power-up sequence starts.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Pins
     - Cell
     - Clock
     - Power-on reset
   * - ``sdram_clk``
     - output DDR cell (ODDRX1F), high in the first half of each cycle
     - ``clk``
     - none
   * - ``sdram_cke``
     - output register with asynchronous clear
     - falling edge of ``clk``
     - low
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
       ``sdram_dqm``
     - output register with asynchronous preset
     - falling edge of ``clk``
     - high
   * - ``sdram_ba``, ``sdram_a``
     - output register
     - falling edge of ``clk``
     - none, last value kept
   * - ``sdram_dq`` out and enable
     - output and tristate registers
     - ``clk_sdram_capture``
     - none
   * - ``sdram_dq`` in
     - input register, then a fabric register on ``clk``
     - ``clk_sdram_capture``
     - none

The power-on reset that follows a loss of PLL lock is asserted while ``clk``
may be stopped, and a pin register that changed only on clock edges would
keep the command of the interrupted burst with CKE high and DQM low. The
first SDRAM clock edge after the PLL locks again would then take it inside
the reset. The CKE, command and DQM registers are therefore cleared or
preset by the controller's power-on reset without a clock edge, and they
hold CKE low and the device deselected until the reset ends. BA and A are
ignored while CS_n is high and need no reset.

Every step of that reset is asynchronous in assertion. PLL LOCK clears the
lock synchronizer of ``bfc_reset_control`` (``bfc_reset_sync``), whose
output clears the controller's power-on reset copy (``sdram_por_n``). That
copy clears a second copy in ``bfc_sdram_io``, which drives the set/reset
input of the nine pin registers. The second copy is released one ``clk``
cycle after ``sdram_por_n`` and can be placed near the pins, because its
release must reach the falling-edge registers within half a cycle. The
controller's own registers still take ``sdram_por_n`` synchronously, so
they reach their reset state on the first edges after the clock returns.
Their first command after the release passes the command register and the
delay line of three, so it reaches the pin registers four cycles after the
release, three after the pin registers leave their reset.

The DQ output and enable registers take no reset. After a loss of lock
inside a write burst the FPGA keeps driving DQ until the synchronous reset
of the controller has reached the bus release at the second rising edge of
``clk`` after the clock returns, and the enable register has taken it
5.25 ns later. The SDRAM does not drive DQ at that
time, because CKE is low and it has been sent no READ, so the bus has no
contention.

An ECP5 I/O cell has one clock for its input, output and tristate registers,
and nextpnr-ecp5 stops with "IOLOGIC ... has conflicting clocks" when they
differ. The DQ output and enable registers therefore run on
``clk_sdram_capture`` with the input register, and its phase phi after
``clk`` must suit the reads and the writes.

The read data is captured on ``clk_sdram_capture`` (CLKOS3) and passed to
``clk`` at the next array edge. Both clocks come from one PLL, so this is a
synchronous crossing between related clocks, but nextpnr does not relate
them and checks each domain alone. Its limits are therefore derived here and
checked by a project script on the routed delays. The read data timing is
given below. All figures are assumed until the fitted part and the board fix
them.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Term
     - Minimum (ns)
     - Maximum (ns)
   * - ``clk`` edge to ``sdram_clk`` at the SDRAM (assumed)
     - 4.3
     - 6.6
   * - SDRAM clock to data valid, tAC at CL 3 (assumed)
     - 
     - 5.4
   * - SDRAM data hold after clock, tOH (assumed)
     - 2.7
     - 
   * - Board trace back and input cell to the capture register (assumed)
     - 1.1
     - 2.1
   * - Data valid at the capture register, after the launching ``clk``
       edge
     - 
     - 14.1
   * - Same data held at the capture register, after the launching
       ``clk`` edge (next SDRAM clock edge 10 ns later)
     - 18.1
     - 

The data is valid from 14.1 ns to 18.1 ns after the launching edge, a 4.0 ns
eye centred on 16.1 ns. A capture at 10 ns + phi leaves phi - 4.1 ns of
setup and 8.1 ns - phi of hold for the input register and the PLL phase
error. A DQ word launched at phi reaches the SDRAM 4.3 to 6.6 ns later and
is taken by the SDRAM clock edge of the next ``clk`` edge. That leaves
7.7 ns - phi of setup and phi - 2.3 ns of hold against tDS of 1.5 ns and tDH
of 0.8 ns (assumed). The margins at the phases near the eye centre are given
below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - phi (ns)
     - Read setup (ns)
     - Read hold (ns)
     - Write setup margin (ns)
     - Write hold margin (ns)
   * - 5.00
     - 0.90
     - 3.10
     - 1.20
     - 1.90
   * - 5.25
     - 1.15
     - 2.85
     - 0.95
     - 2.15
   * - 5.50
     - 1.40
     - 2.60
     - 0.70
     - 2.40
   * - 6.00
     - 1.90
     - 2.10
     - 0.20
     - 2.90

The capture clock is set to phi = 5.25 ns (189 degrees), the step of the
0.25 ns PLL grid with the largest smallest margin. With CLKOS3_DIV 5 on the
500 MHz VCO this is CLKOS3_CPHASE 6 and CLKOS3_FPHASE 5, two VCO cycles and
five eighths after zero phase. The read eye centre alone, 6.1 ns or 6.0 ns
on the grid, would leave 0.2 ns of DQ setup at the SDRAM.

Two paths cross between the clocks, each from a fabric or input register to
the register that takes it. With the routed delay d, the period T = 10 ns
and a skew s between the two clock networks, the limits are as follows.

- Read word, ``clk_sdram_capture`` to ``clk``, launched at phi and taken
  T - phi later: d_max <= T - phi - s and d_min >= s - phi.
- Write word and bus release, ``clk`` to ``clk_sdram_capture``, launched at
  the ``clk`` edge and taken phi later: d_max <= phi - s and
  d_min >= s - (T - phi).

d_max is the path as nextpnr reports it, from clock to output to the setup
of the capture register. d_min is taken from the SDF, clock to output,
routing and logic, less the hold of the capture register. The skew s is
0.5 ns (assumed), the 0.3 ns margin of the same-clock hold check between two
global networks and 0.2 ns of PLL output phase offset. At phi = 5.25 ns the
limits are -4.75 to 4.25 ns for the read word and -4.25 to 4.75 ns for the
write word. ``flow/crossings.tsv`` lists both as MIN..MAX bounds, and
``flow/check_crossings.py`` checks them with ``--sdf`` and ``--routed``.
The out-of-context run at 133 MHz scales T to 7.5 ns and phi to 3.94 ns,
which gives -3.44 to 3.06 ns and -3.06 to 3.44 ns
(``flow/ooc/sdram_crossings.tsv``).

The commands, address and DQM leave through output registers clocked on
the falling edge of ``clk``, 5.0 ns before the rising edge that launches the
SDRAM clock edge which takes them. Launched on the rising edge together with
the SDRAM clock, they could reach the SDRAM 2.3 ns (6.6 - 4.3 ns) after that
clock edge, against a setup time of 1.5 ns (assumed). The budget below takes
the output delay of the read budget for every SDRAM output (assumed).

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Term
     - Minimum (ns)
     - Maximum (ns)
   * - ``clk`` rising edge to ``sdram_clk`` at the SDRAM (assumed)
     - 4.3
     - 6.6
   * - ``clk`` falling edge to a command pin at the SDRAM (assumed)
     - 4.3
     - 6.6
   * - Command valid at the SDRAM, after the rising edge that
       launches the taking clock edge
     - -0.7
     - 1.6
   * - Next change at the SDRAM, after the same rising edge
     - 9.3
     - 11.6
   * - Setup at the SDRAM (4.3 - 1.6)
     - 2.7
     - 
   * - Hold at the SDRAM (9.3 - 6.6)
     - 2.7
     - 
   * - Setup needed, tIS (assumed)
     - 1.5
     - 
   * - Hold needed, tIH (assumed)
     - 0.8
     - 

This leaves 1.2 ns of setup and 1.9 ns of hold margin. Each value for a
falling-edge output register is formed by rising-edge logic and has half a
cycle (5.0 ns) to reach it, which nextpnr times within ``clk``.

The device figures below are assumed from a typical -6 speed grade part run
at 100 MHz until the fitted part is chosen. The testbench SDRAM model
(``tb/bfc_sdram_model.sv``) takes them, with the board terms of the two
budgets above, as its parameters and fails a run that breaks one of them.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure (assumed)
     - Value
   * - tRCD, ACTIVE to READ or WRITE
     - 18 ns
   * - tRP, PRECHARGE to ACTIVE, AUTO REFRESH or LOAD MODE REGISTER
     - 18 ns
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns to 100 us
   * - tRC, ACTIVE to ACTIVE in one bank
     - 60 ns
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 12 ns
   * - tWR, last write data to PRECHARGE
     - 12 ns
   * - tRFC, AUTO REFRESH to the next command
     - 66 ns
   * - tMRD, LOAD MODE REGISTER to the next command
     - 2 cycles
   * - tLZ and tHZ, DQ driven and released after the clock
     - 1.0 ns and 5.4 ns
   * - Refresh
     - 8,192 in 64 ms, one each 7.8125 us, at most 8 postponed or pulled in
   * - Power-up
     - 100 us of stable clock with NOP, then PRECHARGE ALL, 2 AUTO REFRESH
       and LOAD MODE REGISTER before the first ACTIVE

The allowance of eight postponed refreshes is the one the JEDEC DDR SDRAM
standards give. SDR data sheets usually state only the total in 64 ms. Because
the SDRAM drives DQ until tHZ after the edge that takes the last read word,
write data may be taken no earlier than the second edge after it.

10.4 External interface budgets
-------------------------------

Every term of an external interface budget has one of three sources. A
routed figure is a delay of a named place-and-route run, read from its SDF
and routed netlist by ``flow/check_io.py`` against the bounds of
``flow/io_budget.tsv``, and ``make release-checks`` runs that check after
the hold check. The routed figures of the tables of this section come from
run R59, ``make release`` of commit 88c3031, seeds 1 to 4. They are
written into the tables by ``flow/io_tables.py`` with
``make io-tables RUN=R59 SEEDS="1 2 3 4" WRITE=1`` in the checkout of that
run, which reads the ``io.txt`` of each seed from ``build/pnr/seedN``. The
same command without ``WRITE=1`` fails when a table differs from the run it
names. A figure of a published standard is cited by title and clause. Every
other board, part or device figure is assumed, is marked so, and is listed
with what must be confirmed before deployment at the end of this section. No
figure of the ECP5 and ECP5-5G Family Data Sheet is cited yet, so the pad
buffer delays, the I/O register set-up and hold times, the PLL phase offset
and the clock network insertion delay and skew of the device are all
assumed.

nextpnr-ecp5 models the routes and cells of the fabric and of the I/O logic,
but not the pad buffers, and it gives every sink of a global clock network a
route delay of zero. A routed input delay therefore runs from the O output
of the pad cell to the data, enable or reset input of each register it
reaches, or to the input of the pin's I/O logic. A routed output delay runs
from the clock of each register that reaches the pin, clock to output
included, to the I or T input of the pad cell or to an input of the I/O
logic. Where a difference of two routed delays is bounded, the shortest of
one is taken against the longest of the other. For every register that the
budget places in an I/O cell, the check also reads the routed netlist for
the cell, its mode and its clock, and it fails if the register has been
moved into the fabric.

The routed checks are given below with their range over the seeds of the
run. A range outside its bound is a finding, and the bound is not changed
for it.

.. Generated by flow/io_tables.py (summary) from the io.txt of each seed.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 16 12

   * - Interface
     - Routed figure
     - Bound (ns)
     - R59, seeds 1 to 4 (ns)
     - Result
   * - Converter lanes and frame
     - IDDRX2F with its DELAYF in the I/O logic of each of the 36 pins, on
       ``adc_eclk[n]`` and ``adc_sclk[n]``
     - cell
     - all 36 pins
     - met
   * - Converter lanes and frame
     - pad to I/O logic
     - at most 0.50
     - 0.050
     - met
   * - Reference
     - pad to ``ref_sample`` less pad to the EHXPLLL input
     - 2.00 to 8.00
     - 3.531 to 5.537
     - met
   * - PPS
     - input register in the I/O cell on ``clk``
     - cell
     - present
     - met
   * - PPS
     - pad to I/O logic
     - at most 0.50
     - 0.050
     - met
   * - Trigger
     - pad to the first synchronizer flop
     - at most 10.00
     - 3.872 to 5.252
     - met
   * - Station SPI
     - ``spi_mosi`` and ``spi_cs_n`` pads to every register
     - at most 10.80
     - 2.037 to 4.871
     - met
   * - Station SPI
     - ``spi_miso``, clock to pad
     - at most 6.00
     - 3.405 to 4.367
     - met
   * - RGMII transmit
     - ODDRX1F in the I/O cell, on ``clk_tx`` for TXD and TX_CTL and on
       ``clk_tx90`` for TXC
     - cell
     - all 12 pins
     - met
   * - RGMII receive
     - IDDRX1F in the I/O cell on the port's RXC
     - cell
     - all 10 pins
     - met
   * - RGMII receive
     - pad to I/O logic
     - at most 0.50
     - 0.050
     - met
   * - MDIO read data
     - MDC clock to pad plus MDIO pad to synchronizer
     - at most 30.00
     - 5.271 to 7.822
     - met
   * - MDIO write data
     - MDIO data less MDC, both clock to pad
     - -170.00 to 170.00
     - -0.961 to 0.823
     - met
   * - MDIO release
     - MDIO enable less MDC, both clock to pad
     - at least -10.00
     - -0.186 to 1.664
     - met
   * - SDRAM command, address and DQM
     - falling-edge output register in the I/O cell on ``clk``, with the
       clear or preset of section 10.3 on CKE, command and DQM
     - cell
     - all 24 pins
     - met
   * - SDRAM command, address and DQM
     - last fabric register to the I/O register input
     - at most 4.60
     - 0.883 to 2.387
     - met
   * - SDRAM pin reset release
     - ``pin_reset`` to the reset input of the nine pin registers
     - at most 4.60
     - 0.684 to 2.204
     - met
   * - SDRAM clock
     - ODDRX1F in the I/O cell on ``clk``
     - cell
     - present
     - met
   * - SDRAM DQ
     - output, tristate and input registers in the I/O cell on
       ``clk_sdram_capture``
     - cell
     - all 32 pins
     - met

The figures that differ between seeds are given below, per seed.

.. Generated by flow/io_tables.py (seeds) from the io.txt of each seed.

.. list-table::
   :header-rows: 1
   :widths: 48 13 13 13 13

   * - Routed figure (ns)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - Reference phase, shortest
     - 4.234
     - 4.640
     - 3.531
     - 4.945
   * - Reference phase, longest
     - 4.706
     - 5.167
     - 3.921
     - 5.537
   * - Trigger, longest
     - 4.235
     - 4.633
     - 5.252
     - 4.746
   * - MOSI and chip select, longest
     - 4.871
     - 4.715
     - 4.310
     - 4.587
   * - MISO, longest
     - 3.804
     - 4.367
     - 4.096
     - 4.252
   * - MDIO read data plus MDC, longest
     - 6.671
     - 7.655
     - 7.700
     - 7.822
   * - MDIO release less MDC, port A
     - 0.155
     - -0.163
     - -0.184
     - -0.063
   * - MDIO release less MDC, port B
     - 0.310
     - 0.144
     - -0.186
     - 0.363
   * - SDRAM command path into the I/O cell, longest
     - 2.073
     - 2.387
     - 2.012
     - 2.063
   * - SDRAM pin reset release, longest
     - 2.006
     - 2.204
     - 1.832
     - 1.505

The budget of each interface is given below. Routed terms name the run,
and terms marked "assumed" are listed again at the end of this section.

.. Generated by flow/io_tables.py (budget) in its routed rows, from the io.txt of each seed.

.. list-table::
   :header-rows: 1
   :widths: 16 46 16 22

   * - Interface
     - Term
     - Value (ns)
     - Source
   * - Converter lanes
     - unit interval at 300 Mb/s
     - 3.333
     - section 2
   * - Converter lanes
     - converter data to DCO uncertainty, both edges together
     - 0.60
     - assumed
   * - Converter lanes
     - IDDRX2F set-up plus hold window
     - 0.40
     - assumed
   * - Converter lanes
     - DELAYF step, the centring error of the eye scan
     - 0.025
     - assumed
   * - Converter lanes
     - drift between realignments
     - 0.20
     - assumed
   * - Converter lanes
     - pad to I/O logic, equal on every lane
     - 0.050
     - routed, R59
   * - Reference
     - reference transition at ``ref_sample`` after the ``clk`` edge
       aligned with the reference at the EHXPLLL input
     - 3.531 to 5.537
     - routed, R59
   * - Reference
     - clearance needed from each ``clk`` edge, for the PLL static phase
       offset, the clock network difference between the PLL feedback and
       ``ref_sample``, the input buffer difference between the PLL input
       and the fabric path, and the set-up and hold of ``ref_sample``
     - 2.0
     - assumed
   * - PPS
     - PPS change after the reference edge at the pins
     - 3 to 12
     - assumed
   * - PPS
     - ``clk`` at the PPS register against the reference at the pin
     - within 2.0
     - assumed
   * - PPS
     - I/O register set-up plus hold at the pin
     - 1.5
     - assumed
   * - PPS
     - pad to I/O logic
     - 0.050
     - routed, R59
   * - Trigger
     - pad to the first synchronizer flop
     - 3.872 to 5.252
     - routed, R59
   * - Station SPI
     - half an SCK period at 25 MHz
     - 20.0
     - section 10.1
   * - Station SPI
     - station controller MOSI and chip select valid after the falling
       SCK edge
     - 8.0
     - assumed
   * - Station SPI
     - board skew between SCK and the other lines
     - 1.0
     - assumed
   * - Station SPI
     - fabric register set-up
     - 0.2
     - assumed
   * - Station SPI
     - SCK pad to the clock of a fabric register
     - 0 to 5.0
     - assumed
   * - Station SPI
     - MISO output buffer
     - 3.0
     - assumed
   * - Station SPI
     - station controller MISO set-up
     - 5.0
     - assumed
   * - Station SPI
     - MOSI and chip select pads to registers, MISO clock to pad
     - 4.871 and 4.367 at most
     - routed, R59
   * - RGMII transmit
     - TXC edge after a data edge, 90 degrees of 125 MHz
     - 2.0
     - section 10.1
   * - RGMII transmit
     - skew between the ``clk_tx`` and ``clk_tx90`` networks and the
       output buffers of one bank
     - 0.5
     - assumed
   * - RGMII transmit
     - board mismatch between TXC and TXD
     - 0.1
     - assumed
   * - RGMII transmit
     - PHY set-up and hold at TXC, each
     - 1.0
     - assumed
   * - RGMII receive
     - RXC delay added by the PHY, strapped
     - 2.0
     - assumed
   * - RGMII receive
     - IDDRX1F set-up and hold against RXC through its PCLK pin
     - within the PHY's output window
     - assumed
   * - RGMII receive
     - pad to I/O logic
     - 0.050
     - routed, R59
   * - MDIO
     - MDIO set-up and hold needed at the PHY, each
     - 10
     - IEEE 802.3, clause 22.3.4
   * - MDIO
     - PHY read data valid after the rising MDC edge
     - 0 to 300
     - IEEE 802.3, clause 22.3.4
   * - MDIO
     - board delay of MDC and of MDIO, each way
     - up to 20
     - assumed
   * - MDIO
     - MDC and MDIO clock to pad, MDIO pad to synchronizer
     - see the tables above
     - routed, R59
   * - SDRAM
     - board and device terms of section 10.3
     - section 10.3
     - assumed
   * - SDRAM
     - command path into the falling-edge I/O register, longest
     - 2.387
     - routed, R59
   * - SDRAM
     - reset release into the falling-edge I/O registers, longest
     - 2.204
     - routed, R59
   * - SDRAM
     - skew within the ``clk`` network
     - 0.3
     - assumed
   * - SDRAM
     - set-up and reset recovery of the I/O register
     - 0.1
     - routed, R59 (cell model of the SDF)
   * - SDRAM
     - DQ write word, bus release and read word
     - crossing bounds of section 10.3
     - routed, ``flow/check_crossings.py``

Converter lanes. Each lane and the frame lane are centred in their eye by
the delay scan (section 12.3), so a fixed skew between a lane and its DCO,
on the board or in the device, moves the centre and costs no margin. The
margin is the unit interval less the converter's data uncertainty, the
IDDRX2F window, one DELAYF step and the drift, 3.333 - 0.60 - 0.40 - 0.025 -
0.20 = 2.108 ns, or 1.05 ns on each side of the sampling point. nextpnr
gives no delay for the edge clock network, so the routed check covers the
cells and the lane wires only.

Reference and PPS. On every seed of R59 pin AD1 drives the EHXPLLL input
(0.25 ns) and ``ref_sample`` together. With ``CLKOP`` fed back through the
``clk`` network, the PLL places the ``clk`` edges at the registers at the
reference edge at its input, within the terms of the 2.0 ns clearance. On
R59 the reference transition reaches ``ref_sample`` 3.531 to 5.537 ns after
that ``clk`` edge, at least 3.53 ns from either edge, which is 1.53 ns more
than the clearance. The array edge that first sees the reference high is
therefore the one 10 ns after the reference edge on every seed, and the used
PPS sample (section 2.3) is taken 30 ns after the reference edge. A PPS that
changes 12 ns after the reference edge leaves 30 - 12 - 2.0 = 16.0 ns of
set-up, and the used sample of the period before, 70 ns ahead of the
reference edge, leaves 70 + 3 - 2.0 = 71.0 ns of hold. Both exceed the 1.5
ns that the I/O register needs.

Trigger. The trigger pin is asynchronous and must stay high and low for at
least two array cycles (``doc/interface.rst``, section 2.6). The route in
front of the synchronizer only delays the first sampling edge, and the bound
of one ``clk`` cycle keeps the count that a trigger takes within one array
cycle of the count at the pin edge.

Station SPI. The station controller changes MOSI on the falling SCK edge
and the slave takes it on the next rising edge, half a period later.
Taking the SCK insertion delay at its shortest, MOSI and chip select must
reach their registers within 20.0 - 8.0 - 1.0 - 0.2 = 10.8 ns. Their hold
is the rest of the period less the insertion delay at its longest, more
than 10 ns. MISO is launched on the falling SCK edge and taken by the
controller on the next rising edge, so its clock-to-pad delay must stay
within 20.0 - 5.0 - 3.0 - 1.0 - 5.0 = 6.0 ns. Read data is needed eight SCK
periods (320 ns) after the last address bit and is ready eight array
cycles (80 ns) after the request toggle.

RGMII. TXC from ``clk_tx90`` puts the data edges 2.0 ns from the clock
edges. Less 0.5 ns of network and output skew and 0.1 ns of board mismatch,
1.4 ns of set-up and of hold remain at the PHY against 1.0 ns needed. Every
transmit pin is driven from its own ODDRX1F, so no fabric route lies in the
output path. The PHYs add the RXC delay, and the receive inputs carry only
in-band status and frame starts.

MDIO. MDC runs at 2.5 MHz from ``clk``, and the master drives MDIO 200 ns
around each rising MDC edge against the 10 ns needed. Less 20 ns of board
skew, 170 ns remain on each side for the difference of the two routed
output delays. In a read the master releases MDIO four array cycles after
the rising MDC edge of the last address bit. At the PHY this holds the bit
for 40 ns plus the routed enable delay less the routed MDC delay, less up
to 20 ns of board skew, against the 10 ns needed, so the enable may be up
to 10 ns faster than MDC. Read data is taken 380 ns after the rising edge, and
the PHY's 300 ns, 20 ns of board delay each way and one synchronizer cycle
leave 30 ns for the routed MDC output and MDIO input delays together.

SDRAM. The command, address and DQM registers run on the falling edge of
``clk``, and their data and the release of their power-on reset come from
rising-edge registers, so both must arrive within half a cycle less 0.3 ns
of skew within the ``clk`` network (section 10.2) and 0.1 ns of set-up or
recovery of the I/O register, 4.6 ns. The nextpnr reports of R44 have no path
that ends on a falling edge of ``clk``, so nextpnr times the data path as a
rising-edge one, against a whole cycle, and it reports no path into the
reset input. The check therefore bounds both from the SDF. The DQ registers
sit in the I/O cells on ``clk_sdram_capture``, and their transfers to and
from ``clk`` are the two SDRAM crossings of section 10.3.

Two routed figures broke their bounds on R44. The release of the SDRAM pin
registers' power-on reset took up to 4.989, 5.366 and 5.023 ns on seeds 1,
3 and 6 against 4.6 ns. Its source register, then active low behind an
inverter LUT, was placed up to 60 tiles from the pins (X57/Y69 on seed 3),
because nextpnr does not time the path and nothing else pulled it there.
The source is now an active-high register (``pin_reset`` of
``bfc_sdram_io``) that drives the reset inputs directly, and the floorplan
keeps it in a region beside the pins (section 14.1). The MDIO enable was
faster than MDC on one port on every seed, by up to 0.909 ns (port B, seed
2), against the three-cycle release of that time, which had no margin. The
master now releases MDIO a cycle later, as stated above.

The assumed figures of the budgets above are listed below with what must
be confirmed before the design is deployed.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Assumed figure
     - Value
     - To be confirmed against
   * - Converter data to DCO uncertainty, both edges
     - 0.60 ns
     - converter data sheet, at 300 Mb/s
   * - IDDRX2F set-up plus hold window, DELAYF step
     - 0.40 ns, 0.025 ns
     - device data sheet, for speed grade 8
   * - Lane drift between realignments
     - 0.20 ns
     - converter and device data sheets over temperature, or a board
       measurement of the eye scan
   * - Reference clearance from the ``clk`` edges
     - 2.0 ns
     - device data sheet (PLL static phase offset, clock network
       insertion, register set-up and hold)
   * - PPS change after the reference edge
     - 3 to 12 ns
     - station timing source specification and board routing
   * - ``clk`` against the reference pin, PPS register set-up plus hold
     - 2.0 ns, 1.5 ns
     - device data sheet
   * - Station controller MOSI and chip select valid, MISO set-up
     - 8.0 ns, 5.0 ns
     - station controller data sheet at 25 MHz
   * - SPI board skew, fabric register set-up
     - 1.0 ns, 0.2 ns
     - board layout, device data sheet
   * - SCK pad to fabric register clock, MISO output buffer
     - 0 to 5.0 ns, 3.0 ns
     - device data sheet (primary clock insertion, LVCMOS33 output buffer)
   * - Network and output skew of the RGMII transmit pins, board mismatch
     - 0.5 ns, 0.1 ns
     - device data sheet, board layout
   * - PHY set-up and hold at TXC, RXC delay added by the PHY
     - 1.0 ns, 2.0 ns
     - PHY data sheet and its strapping
   * - IDDRX1F set-up and hold against RXC
     - inside the PHY's output window
     - device and PHY data sheets
   * - MDC and MDIO board delay, each way
     - up to 20 ns
     - board layout
   * - Skew within one global network, and between two fed by one PLL
     - 0.3 ns, 0.5 ns
     - device data sheet (section 10.2)
   * - SDRAM board and device terms
     - section 10.3
     - SDRAM data sheet and board layout

11 Sample Timing
================

The timing unit keeps a slot grid of four array cycles that starts at the
restart cycle (section 2.4), so the slot grid, the decimation phase and the
schedule frame are fixed against PPS. Each converter writes each 12-bit word
into a mailbox in its ``adc_sclk[n]`` domain and flips a toggle. The array
domain synchronizes each toggle and records the cycle of the slot in which it
was seen, the arrival phase. All four mailboxes are read at one common read
phase R, a constant cycle of the slot. The read phase is not moved by
arrivals. Arrivals only check the window.

The arrival window is 1 to 3 array cycles before R, centred on 2 cycles
before R. The board sets the nominal arrival through the phase of the
converter clocks against PPS, and R is chosen so that this nominal arrival
sits at the centre. The window, 3 array cycles or 30 ns of arrival time,
must hold the terms below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ns
     - Source
   * - One 75 MHz capture cycle (the word can complete anywhere in it)
     - 13.3
     - design
   * - One synchronizer cycle (a toggle near an edge is seen one cycle late)
     - 10.0
     - design
   * - Skew between converters at the pins, with toggle routing
     - 3.0
     - assumed
   * - Drift of the converter clock phase against the reference
     - 2.0
     - assumed
   * - Total
     - 28.3
     - 
   * - Margin within 30 ns
     - 1.7
     - 

A word read at R has been in its mailbox for at least one array cycle after
its toggle was seen, so its data is settled, and it is read before the next
word of the same converter overwrites it. After the mailbox all paths are
fixed pipelines, so the delay from pin to beam output is the same for all
elements, after any reset and after any realignment. The engine array gives
the beam_strobe of a sample exactly 54 array cycles after the ddc_strobe
that carries its count. Sixteen of these cycles are spent in the channel
tile before the sample is streamed (section 5.2). An arrival outside
the window marks the converter lost at once (section 12.1), so the budget
decides how often a converter is available, not which sample is used.

A converter joins only after 16 consecutive reads with their arrival inside
the window. The first read after a start from a stopped data path (at
power-on or after an array reset) has no previous arrival to judge, so each
converter joins at its 18th read, and the samples c0 - 3 to c0 + 13 are
invalid (c0 - 3 is the first sample read after the start, section 2.1). The
downconverter outputs whose span holds them are zero and flagged, which are
the 11 or 12 outputs with 4b from c0 - 3 to c0 + 43. A restart while
running keeps every converter joined.

12 Faults
=========

12.1 Converter loss
-------------------

A converter is lost when any of the conditions below occurs. Its samples are
then marked invalid from a sample before the first corrupt one until it
rejoins, so no corrupt sample reaches a beam or a snapshot. The detection
latency must stay below the depth of the capture delay line that holds
samples before they are marked.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - Detection
   * - Bit clock lost
     - no mailbox toggle in a slot (seen at once), and no edges at the
       geared clock monitor (seen within 1 ms)
   * - Frame pattern wrong
     - the frame lane word differs from six ones and six zeros
   * - Lane check failed
     - during realignment only, a data lane differs from the test pattern
       (section 12.3)
   * - Arrival outside the window
     - arrival phase not 1 to 3 cycles before R, for example a converter
       clock 50 ppm off, which walks one array cycle per 0.2 ms
   * - Capture reset
     - CONTROL.capture_reset[n] set

A loss event is a read of the running data path that finds any of these
conditions on a joined converter (section 11). It counts in CONV_LOSSES[n],
latches the count c of the first invalid sample in CONV_DROP[n], and the
count of the first valid sample after it in CONV_REJOIN[n]. The other
converters run on. A converter that is not joined counts no loss, so a
condition during its alignment or before its join after a start adds nothing.
The power-on reset and the array reset stop the data path and leave every
converter unjoined without a loss event, and each converter joins again after
the next start.

12.2 Zero spans
---------------

A downconverter output whose 31-sample span holds an invalid sample of its
converter is forced to zero for all eight elements of that converter, and
ddc_valid of that converter is low. The span rule also applies across a
restart or a jump of the count, where the samples before the jump do not
belong to the new labels (section 4.3). Zeroed elements contribute nothing to
beams and snapshots. Beam and transient packets set the converter's mask bit,
and the dump's pair counts leave out the snapshots in which either converter
of the pair was zeroed.

12.3 Realignment without the host
---------------------------------

Data lanes cannot be checked on live antenna data, which has no known
pattern. Alignment therefore uses the converter's test pattern, selected
over the converter SPI by a sequencer in the capture unit. At power-on and
after every loss of a converter the steps below run for that converter, with
its samples invalid throughout. SPI accesses to different converters take
turns on the common bus.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Action
     - Converter writes (all assumed)
   * - 1
     - wait for a complete 1 ms gate of the clock monitor, begun after the
       loss, in which CLOCK_RATE[n] is within 1% of 75,000, then select the
       single-word user pattern 0xB54
     - 0x019 = 0x54, 0x01A = 0x0B, test mode 0x00D = 0x08, transfer
       0x0FF = 0x01
   * - 2
     - train the frame lane on its six-ones, six-zeros pattern, centre it by
       a DELAYF scan and find the word boundary by bitslip
     - 
   * - 3
     - centre each of the eight data lanes by a DELAYF scan and align its
       word to the frame lane by bitslip, within two bits either way
     - 
   * - 4
     - check all eight data lanes against 0xB54 and the frame lane against
       its pattern over a run of words
     - 
   * - 5
     - restore normal data
     - test mode 0x00D = 0x00, transfer 0x0FF = 0x01
   * - 6
     - keep the converter invalid for at least 64 converter samples
       (2.56 us) after ``adc_spi_cs_n[n]`` of the transfer write rises
     - 
   * - 7
     - wait for 16 consecutive reads whose arrival is inside the window,
       then mark the converter valid from the next such read, unless all
       eight data lanes read 0xB54 in each of the 16
     - 

Any failure in steps 2 to 4 (no eye, no word boundary, a check error)
returns to step 1. Step 1 repeats the test-mode writes, so a write that the
converter did not apply, for example while its clock was absent or after it
reset itself, is made again. It waits for the clock because the converter
needs its sample clock to apply a transfer (assumed). The guard of step 6
covers the converter's output pipeline, which can still deliver pattern
words for some samples after the transfer (assumed fewer than 64).

A converter that did not apply the test-mode-off write of step 5 keeps
sending 0xB54 on every data lane, with a good frame lane and good arrivals.
Step 7 therefore also counts its reads in which all eight data lanes read
0xB54. A run of 16 such reads holds the converter invalid and returns it to
step 1 like a failure of steps 2 to 4, which writes test mode on and off
again. The run is counted on the reads that step 7 makes anyway, one read
behind the count of good reads, and is complete before the read that would
mark the converter valid. A converter that applied the write therefore
becomes valid exactly as without the check. A converter input at rest reads
near code 0, far from 0xB54 (-1,196), so sampled data does not meet the
rule. In the capture testbench (nominal scenario, seed 1) converter 1 has
its first valid sample 3,336.6 ns after test mode off with the check, as
without it. With its test-mode-off frame lost once, test mode is written
again, the first valid sample comes 3,336.6 ns after the second
test-mode-off write, and none of the 68 valid samples up to 200 us is the
pattern word (``tests/capture/test_realign_review.py``).

The pattern word 0xB54 (1011 0101 0100) has 12 distinct rotations. In
single-word mode every word on a lane is the same, so a lane that is s bits
off its word boundary, s = 1 to 11, reads the rotation of 0xB54 by s bits and
fails the check. An alternating pattern does not give this. Its phase
against the frame clock is not known (assumed), and a check that accepts
either phase passes some words at a slip of 4 or 8 bits, for example 0x0F0
alternating with 0xF0F. A slip of a whole word cannot be seen with a constant
word, and none can occur, because a data lane is searched only within two
bits of the frame lane.

The sequencer writes one register per frame and never reads. A frame is 24
bits, MSB first, in SPI mode 0 at 10 MHz (``clk`` / 10), framed by
``adc_spi_cs_n[n]`` low, with at least one SCLK period high between frames.
A frame to converter n that is in progress when its capture reset asserts
or the converter returns to step 1 (a loss of its clock, for example) is
cut, and ``adc_spi_cs_n[n]`` rises after fewer than 24 bits. The converter
is assumed to discard such a frame, and step 1 writes it again. The fields
of a frame are as below.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Bits
     - Field
     - Value
   * - 23
     - R/W
     - 0, write
   * - 22:21
     - W1, W0, data bytes less one
     - 00, one byte
   * - 20:8
     - register address
     - 13 bits
   * - 7:0
     - data
     - one byte

The channel index registers are left at their power-on value, which
selects all eight channels. The register addresses and values, the
single-word mode, the placement of the 12-bit word in the two pattern
registers (right-justified), the discard of a frame cut short and the
converter behaviour noted above are assumptions from a typical octal 12-bit converter with a three-wire SPI, and
must be confirmed against the data sheet of the fitted part. The sequencer
drives ``adc_spi_sclk`` and ``adc_spi_sdio`` for all converters and selects
one with ``adc_spi_cs_n[n]``.

Between realignments only the frame lane and the bit clock are watched. A
fault on a single data lane is therefore not detected while the frame lane
and the bit clock stay good. Such faults are a lane drifting out of its eye,
a lane gaining a bit slip, a stuck or open lane, and bit errors on one lane.
The element of that lane is then wrong in beams and covariance without a
flag. The covariance dumps show it at the back end (for example a step in the
element's power), and the host can force a realignment at any time with
CONTROL.capture_reset[n], which costs the converter's samples for the
duration and is counted as a loss.

12.4 Ethernet link loss
-----------------------

A port takes a frame only while it is enabled (NET_CONTROL), its link is up
at 1,000 Mb/s full duplex by the in-band RGMII status, its receive clock is
present, its transmitter is out of reset and its FIFO has room for the whole
frame. The decision is made once per frame at its first byte. The link and
the receive clock's presence are those of STATUS.link_a and link_b
(*hualpen-bfc Interface*, section 4.3): the port's view
rises in the same array cycle as STATUS and falls one cycle after it. A beam frame
that cannot be taken is dropped whole at the packetizer and counted in
FRAMES_DROPPED. A dump frame or a full transient buffer waits for room but
is dropped and counted when the port is unavailable. A transient frame that
the link loses while its buffer fills still takes every word and is dropped
when the buffer is full (section 9.8). The array never waits on a port.

A frame already taken is sent whole on the RGMII pins even if the link drops
while it waits in the FIFO or while it is sent, and only a transmitter reset
can cut a frame on the wire. The PHY discards a frame sent while its link is
down, so the MAC counts a frame as sent only when the link was up from its
preamble to its FCS, and counts it in FRAMES_DROPPED otherwise. The link
state reaches the MAC through a two-flop synchronizer.

Every frame offered to a port is therefore either sent or counted in
FRAMES_DROPPED. The losses are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Loss
     - Counted
   * - Frame offered while the port cannot take it
     - at the framer, in the cycle of the decision
   * - Frame cut in the FIFO write by a transmit reset
     - at the framer, in the cycle the FIFO reports itself dead
   * - Frames in the FIFO or on the wire at a transmit reset
     - once the reset has been seen for 12 array cycles
   * - Beam blocks and the staged dump packet waiting at an array reset
     - in the first cycle of the reset
   * - Frame sent while the link was down
     - when its FCS leaves, after the count crosses into the array clock
   * - Transient packet that the readout dropped (``packet_dropped``)
     - a few cycles after its pulse

Losses other than the framer's reach the register file as a second drop
pulse of the port, one per cycle, so those of a reset are all counted within
24 array cycles of its assertion. A reset written through CONTROL lasts at
least one SPI frame, so a read in the first cycle after it ends includes
them.

13 Resets
=========

The power-on reset comes from PLL lock and a start-up counter, with no pin.
The register file, the timing unit's pps_count, flywheel and ``ref_phase``,
the weight write path, the pending-swap register, the PHY management masters,
the SDRAM controller and the converter SPI sequencer are reset only by it.
Every unit takes its own copy of the power-on and array resets, one flop per
unit at the source, kept apart in synthesis. CONTROL gives the level resets
below, each asserted asynchronously and released synchronously in its domain.
No port accepts a transfer while the logic behind it is in reset. What each
reset does alone is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Clears
     - Keeps
     - While asserted, and at release
   * - Power-on
     - everything, registers to their reset values, metadata valid bits (by
       the clearing pass at release)
     - nothing
     - SPI frames have no effect and reads return 0. CKE is low and the
       SDRAM deselected from the assertion on, without a clock edge
       (section 10.3). At release the SDRAM power-up sequence runs, the
       converters align, the first PPS edge is the acquisition edge, and the
       data path starts at the expected cycle one second later (section 2.4).
       The array reset copies are released within four cycles of the
       power-on reset, and the clearing pass of 8,192 cycles follows.
   * - Array, CONTROL[0]
     - timing (running, c, slot grid), downconverters, tile, snapshot,
       engines, accumulators (by the first-snapshot rule of section 6.1),
       collector, requantizers, packetizers, open integration, unsent dump,
       transient writer and readout, open window, metadata valid bits (by
       the clearing pass at release)
     - registers, pps_count, flywheel and ``ref_phase``, weights, weight
       write path, active bank, pending swap, capture and alignment,
       transmitters, receivers, SDRAM controller and its refresh, SDRAM
       contents, transient counters
     - no beam or dump frames, and no transient frame after the one in
       progress, which is finished (section 9.3, rule 5). Weight writes and
       swap requests are taken as when running (section 5.5). Frames already
       in a transmit FIFO are sent. At release the data path waits for the
       next expected PPS cycle (section 2.4), and the clearing pass runs for
       8,192 cycles, in which a trigger is ignored and counted.
   * - Capture n, CONTROL[4+n]
     - converter n's capture, delays, bitslip and mailbox
     - the other converters
     - converter n is lost (elements zero, mask set, one loss counted). At
       release it realigns by itself (section 12.3).
   * - Transmit, CONTROL[8]
     - both MAC transmitters, RGMII transmit cells, FIFO read sides and FIFO
       contents
     - receivers, array
     - a frame on the wire is cut, any frame offered is dropped and
       counted, TX_CTL is low. Frames are taken again once the transmit side
       reports itself alive, a few array cycles after release.
   * - Receive A or B, CONTROL[9] or [10]
     - that port's link status and RX frame count
     - transmitters
     - the link reads down, so frames to that port are dropped and counted.
       At release the link reads up at the next in-band status.
   * - SPI, ``spi_cs_n`` high
     - the frame in progress
     - a request already launched
     - a frame cut short has no effect. The first rising SCK edge after
       ``spi_cs_n`` falls is bit 1 of a new frame.

A transmit or receive reset makes a port unable to take frames, so the
transient readout drops that port's packet of each block it decides on and
counts it in TRANSIENT_PACKETS_DROPPED as well as FRAMES_DROPPED, and goes on
with the other port. A transient frame that the readout started before the
port became unable is still taken word by word, then dropped by the port
and counted in FRAMES_DROPPED only. The transient unit and the SDRAM
controller take no part in the capture, transmit, receive and SPI resets.

The power-on reset holds every array reset copy asserted, and the release
of the copies within four cycles of it starts the clearing pass of section 9.3,
rule 5, so TRANSIENT_STATUS.clearing is 1 for 8,192 cycles after every
power-on reset, as after an array reset. The pass is kept, and the interface
document states it, rather than a reset value of 0 being kept by the RTL.
The metadata table is block RAM, which no reset clears. After configuration
it holds zeros, but after a loss of PLL lock it still holds the valid bits
and tags of the blocks written before the reset, while the SDRAM contents
behind them are lost with the new power-up. A station restarted with the
same counts would find those entries valid with matching tags, and its
first window would send words that the SDRAM no longer holds. Hiding the
pass behind a reset value of 0 would leave the host unable to tell why a
trigger in that time is ignored.

13.1 Start values
-----------------

Configuration leaves every flip-flop of the device, in the fabric and in the
I/O cells, at the value of its set/reset type (REGSET), which the global
set/reset loads at the end of configuration. The design assumes this for
every flip-flop, whether or not its GSR input is enabled, and it has not been
confirmed on a board. The design places no GSR primitive and has no global
reset after configuration. Yosys sets REGSET from the set or reset value of
a flip-flop that has one and from its initial value otherwise, so an initial
value written in the RTL becomes a configuration value. A flip-flop with
neither is configured to 0, and the design does not rely on that value.

The flip-flops below declare their start values, each equal to their reset
value, because they act or drive a pin before their reset can reach them.
PLL LOCK is low from configuration and the array and transmit clocks run only
from lock, so an asynchronous reset that is asserted from the start has no
edge that a simulator could act on.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Flip-flops
     - Start value
     - Effect
   * - reset synchronizers, start-up counter, power-on reset copies, reset
       requests and array reset copies (``bfc_reset_control``)
     - asserted
     - every reset is asserted from configuration until the power-on reset
       ends
   * - reset copies in the network unit and its receive status, and in the
       engine array
     - asserted
     - no block acts in the cycles before its reset copy follows the source
   * - SDRAM command line and DQ release (``bfc_sdram``), command pin
       registers and their reset copy (``bfc_sdram_io``)
     - CKE low, COMMAND INHIBIT, DQM high, DQ released, reset asserted
     - the SDRAM pins are idle from configuration until the power-up
       sequence of section 10.3. The CKE, command and DQM registers take
       the same values again from the power-on reset, without a clock
       edge.
   * - state and outputs of the transmit MAC
     - idle
     - the RGMII output registers take them at the first ``clk_tx`` edge,
       which comes before the reset has acted in simulation

Every other flip-flop may hold any value until its reset. Each unit is held
in reset from configuration until the power-on reset ends, so it does not act
on those values. The exception is the downconverter array, whose reset
arrival registers declare no start value, so it can act on its start values
in the first two array cycles, before the asserted reset reaches it. A
converter whose clock never runs keeps its alignment flag at its start value,
so the register file reports a converter as aligned only while its clock is
present.

The top-level testbench starts every flip-flop without a start value at a
random value, and the start-up scenario runs on four seeds of it.

14 Resources
============

The budget below is the plan's, written for eight beams. The figures are
planning estimates, not targets to pad or cut to. The device has 83,640
LUTs, 208 DP16KD and 156 MULT18X18D.

.. list-table::
   :header-rows: 1
   :widths: 46 8 16 10 10

   * - Unit
     - Count
     - LUTs
     - RAMs
     - Mults
   * - Converter capture, alignment, deskew
     - 4
     - 3,200
     - 0
     - 0
   * - fs/4 downconverter and decimating filter
     - 32
     - 11,200
     - 16
     - 32
   * - Channel-tile snapshot and scheduler
     - 1
     - 2,500
     - 16
     - 0
   * - Complex MAC engine with weight and covariance tiles
     - 24
     - 19,200
     - 72
     - 72
   * - Requantizer and UDP packetizer
     - 2
     - 3,000
     - 8
     - 0
   * - Gigabit MAC with FIFOs
     - 2
     - 4,000
     - 12
     - 0
   * - SDRAM controller and transient DMA
     - 1
     - 2,700
     - 8
     - 0
   * - Register bus, PPS timestamps, clock monitors
     - 1
     - 1,500
     - 0
     - 0
   * - Total
     - 
     - 47,300
     - 132
     - 104
   * - Share of the device
     - 
     - 57%
     - 63%
     - 67%

An engine may need 900 to 950 LUTs rather than 800, which costs margin only.

The ninth beam uses the same engines, multipliers and tile RAMs, and adds
the block RAMs below, each derived from the size of its store.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Store
     - Size at nine beams
     - DP16KD at eight beams
     - DP16KD at nine beams
   * - Transmit FIFO, each port
     - 6,144 x 18 bits
     - 5
     - 6
   * - Beam payload double buffer, port B
     - 2 x 512 x 80 bits, 81,920 bits
     - at least 4 (64-bit words)
     - at least 5
   * - Transient buffer, port A
     - 1,280 x 32 bits
     - 2
     - 3
   * - Transient buffer, port B
     - 1,024 x 32 bits
     - 2
     - 2
   * - Metadata table
     - 7,281 x 9 bits
     - 4
     - 4
   * - Transient burst buffer
     - 512 x 32 bits
     - 1
     - 1

The ninth beam therefore costs at least four DP16KD, two for the FIFOs and
one each for port B's payload buffer and port A's transient buffer.
``make synth`` of release 1.0 (commit 792afde) gives 104 DP16KD, 104
MULT18X18D, 32,521 LUT4, 7,472 CCU2C, 1,611 TRELLIS_DPR16X4 and 59,623
flip-flops, so release 2.0 needs at least 108 DP16KD of the 208. The
synthesized and routed figures of release 2.0 (cells, block RAMs, clock
rates and slack) are to be measured by the release run.

The design uses 180 of the 365 user pins of the package: 80 LVDS pins (40
pairs), 57 SDRAM pins, 28 Ethernet pins and 15 pins for the reference, PPS,
trigger, station SPI, converter SPI and PHY resets.

14.1 Floorplan
--------------

The multipliers of the device lie in three rows (Y10, Y34, Y58) and its block
RAMs in four (Y22, Y46, Y70, Y82), each row spanning the die. Rows are counted
from the top and sites from the left edge; X and Y below are tile coordinates.
The hard blocks are bound to sites before placement (``flow/floorplan.py``,
run by nextpnr with ``--pre-place``), and the fabric logic follows them.
Engine p of a half takes three neighbouring sites of its rows, starting at
site first + count x p / 12, so each chain runs in order across the die.
Both halves span their whole rows. Half 0 kept clear of the capture columns
crowded its engines into the top third of the die, which then held most of
the router's overuse. The 16 downconverter elements of each side are spread
over half the middle row (element i = 8 (converter mod 2) + lane), because on
consecutive sites they made the corner beside the capture logic the most
congested part of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Blocks
     - Multiplier row
     - Block RAM row
     - Sites (first, count)
   * - Engines of half 0
     - 1 (Y10)
     - 1 (Y22)
     - 0, 52
   * - Engines of half 1
     - 3 (Y58)
     - 3 (Y70)
     - 0, 52
   * - Downconverters 0 and 1
     - 2 (Y34)
     - none
     - 0 to 24, element i at 26 i / 16
   * - Downconverters 2 and 3
     - 2 (Y34)
     - none
     - 26 to 50, element i at 26 + 26 i / 16
   * - Network and transient unit block RAMs
     - none
     - 4 (Y82)
     - consecutive, centred, in name order
   * - Other block RAMs (dump reader)
     - none
     - 2 (Y46)
     - consecutive, centred, in name order

The static placer spreads logic that has no hard block of its own evenly over
the die, so the register unit, the network and the channel tile each covered
half the die in the first full-size runs. The floorplan script therefore
carries the logic regions below, each sized so that its flip-flops and LUTs
fill about two thirds of its sites, and assigns flip-flops only, because the
packer pairs a LUT with the flip-flop it feeds across units and nextpnr cannot
legalise a pair whose two cells name different regions. The regions are not
applied in this release (``APPLY_REGIONS``): on the netlists tried they cost a
third more wire and router2 diverged, while the same netlists without them
routed further. Every inter-unit signal is registered at both ends instead, so
the distance between units costs a register stage and not the clock period.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Region
     - Columns
     - Rows
     - Units
   * - upper
     - X13 to X113
     - Y1 to Y31
     - engines of half 0
   * - centre
     - X13 to X113
     - Y32 to Y56
     - downconverters, channel tile, collector, dump reader and the engine
       array's input and control registers
   * - lower
     - X1 to X125
     - Y57 to Y94
     - engines of half 1, network, register unit, SDRAM controller and
       transient unit
   * - capture left
     - X1 to X12
     - Y4 to Y60
     - capture of converters 0 and 1, converter SPI
   * - capture right
     - X114 to X125
     - Y4 to Y60
     - capture of converters 2 and 3
   * - PHY status
     - X44 to X90
     - Y1 to Y8
     - RGMII in-band status and transmit pin registers of both ports

The picture shows the planned regions and the hard-block rows
(``doc/floorplan.png``, drawn by ``flow/floorplan_png.py`` from the floorplan
script).

.. image:: floorplan.png
   :alt: Floorplan regions of the LFE5U-85F

The PHY banks are on the top edge, but the network is placed in the lower
region with its block RAMs in the bottom row. The top block RAM row holds
half 0, and with the network's block RAMs in the top row of a floorplan that
had moved half 0 down, the route without timing-driven placement had 6,594
overused wires at iteration 75 where the same floorplan without that move
routed (R30), because the network's 11,000 cells then compete with the
capture corners for the top third of the die. The
RGMII in-band status and the transmit pin registers connect to the pins and
not to the block RAMs, so they can sit beside the PHY banks. The network's
array-side inputs and the transmit path to the pins are registered at both
ends. The SDRAM controller and the transient unit are in the lower region
beside banks 3 and 4, with their block RAMs in the bottom row, and the
register unit in the lower region, which is the least filled. The register
read path is registered in every unit, so its distance to the units it reads
costs latency and not timing.

Release 2.0 applies the binding of every multiplier and block RAM given in the
first table, and one region of its own: the active-high register that
releases the SDRAM pin registers' asynchronous reset is kept in X116 to X124,
Y84 to Y92, beside the command and DQM pins, because nextpnr does not time
that release and nothing else pulls the register there (section 10.4). The
unit regions of the second table are not applied. The picture below is the
placement of the released seed, seed 4 of the release run
(``doc/release_placement.png``, drawn by ``flow/placement_png.py`` from the
routed design). The engine halves (red) fill the top and bottom thirds of the
die, the downconverters (yellow) the band of the middle multiplier row with
the register unit (blue) below them, the network (green) the lower third
beside the engines, and the transient unit (purple) and the SDRAM controller
lie in the lower right beside their pins.

.. image:: release_placement.png
   :alt: Placement of the released seed

15 Reconciled Figures
=====================

Where two figures disagree, the external one stands and the arithmetic is
recorded below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figures
     - Arithmetic and outcome
   * - Ring of 0.67 s of all beams in 64 MB, and nine beams
     - 64 MiB at 100 MB/s holds 0.671 s, so the 0.67 s figure holds for
       eight beams. At nine beams 64 MiB at 112.5 MB/s holds 0.597 s, and
       0.596 s in whole blocks (7,281 blocks of 9,216 B). The board memory is
       fixed, so the nine-beam ring holds 0.596 s.
   * - 800 Mb/s written plus 800 Mb/s read, 2.24 Gb/s usable
     - Nine beams write 112.5 MB/s (900 Mb/s) and read as much at the beam
       rate, 1.8 Gb/s or 56.3% of the raw 3.2 Gb/s, within the 70%
       (section 9.2).
   * - SDRAM on the bottom of the board, and 57 SDRAM pins
     - The bottom edge of the package has only bank 4 (24 pins) besides the
       configuration bank 8, so the 21 address, command and clock pins use
       bank 4 and the 36 data and mask pins the lower part of bank 3, both at
       3.3 V.
   * - Beam sum of 38 bits and accumulator of 54 bits
     - The exact worst cases need 37 and 52 bits at nine beams (53 bits
       with BEAM_COUNT 8), sections 3.2 and 3.3. The formats keep 38 and 54
       bits.
   * - Four beams per port at about 410 Mb/s with headers, and nine beams
     - 12,207 frames/s of 4,178 B on the wire are 408.0 Mb/s. The ninth beam
       goes to port B, whose beam frames carry five beams, 5,202 B on the
       wire and 508.0 Mb/s. Its transient readout goes to port A, so each
       port carries 916 to 917 Mb/s at full load (section 8).
   * - Covariance on at least one sample in five, and one in six with nine
       beams
     - The nine-beam schedule takes one snapshot in six (section 5.1), as
       the requirement for the ninth beam states. An integration of 0.1 s
       is 104,167 frames and 1 s is 1,041,667 frames of 0.96 us.
