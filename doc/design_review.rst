=========================
hualpen-bfc Design Review
=========================

1 Method
========

The plan, the *Station Beamformer Architecture*, was examined before any
design work by reviewers who had no part in it and who were given only the
customer's requirements and the plan. Concrete cases were worked through it
step by step (rates, buffer depths, clock crossings, resources and pins), its
budgets were recomputed, and only faults that could be shown with a failing
case were reported. Findings DR-1 to DR-11 come from that review. Findings
DR-12 to DR-17 were found later, also by working concrete cases through the
plan, and each of them held for the plan as written. The *hualpen-bfc
Station Beamformer Specification* carries the fix of each finding or the
reason for none, and no requirement was eased.

The fixes of DR-12 to DR-17 changed the plan. A second independent review
of the changed specification gave findings DR-18 to DR-27. A third
independent review took the transient ring against the requirements: the
specification's sections 9.1 to 9.5, the SDRAM timing of section 10.3, the
resets of section 13 and the transient packet of section 7.4, with the
fixes of DR-14, DR-15, DR-17, DR-20, DR-25 and DR-26. DR-27 was taken only
as far as the weight bank of a transient block. That review gave findings
DR-28 to DR-32, and the cases of section 1.1 held. The fixes of DR-18,
DR-19 and DR-21 to DR-24 (reference phase, PPS flywheel, converter
realignment and restart divider) and of DR-28 to DR-32 were reviewed
independently later, together with the handshakes that the pipelining
changed (section 1.3). The Murphi models of specification
section 9.6, the SDRAM controller's command sequences
(initialization, mode register, bus turnaround) and the network unit's
behaviour beyond its write rate were not examined. DR-20, DR-25, DR-26 and
DR-28 to DR-32 concern the SDRAM and transient units, which were not built
at that review, and were fixed as rules.

The network unit's per-port transient buffer and its third frame kind
(type 0x03, taken after beam and dump frames with FIFO room kept for a beam
frame) changed the architecture after that review and were reviewed
independently against the requirements. That review read the
specification's sections 7.4, 8, 9 (rules 1 to 7 of section 9.3 and section
9.8 in full), 12.4 and 13, the interface document's transient registers,
data output section and outcome tables, and the RTL of ``bfc_net``,
``bfc_transient_buffer``, ``bfc_udp_framer``, ``bfc_tx_fifo``,
``bfc_frame_losses`` and ``bfc_transient_readout`` with the readout's
connection in ``bfc_core``. It did not read the transient writer, the
metadata table, the rest of ``bfc_transient``, the SDRAM controller, the ring
model, or the beam and dump packetizers beyond their frame handshakes, and
it ran no top-level scenario, no full-size run and no nine-beam case. Its
cases were run in ``tests/net``, and ``pytest -n 4 --dist loadfile
tests/net`` gave 34 passes and 4 strict expected failures of
``test_transient_buffer_review.py`` on the RTL it read. It gave findings
DR-33 to DR-36, and the cases of section 1.2 held. After the fixes of DR-33
and DR-36 the only strict expected failure of that file is DR-34's.

Release 2.0 makes nine beams the production image, which changes the
architecture, so it had the same review. The nine-beam sections of the
specification, the interface document's register map and the frame writer
rules were reviewed independently against the requirements before the
nine-beam work, with the figures worked by hand and by stepping the frame
writer's rules. That review gave findings DR-39 to DR-42. Their failing
cases were worked again from the specification's formats when they were
entered here, and the figures of the table are the checked ones. The cases
of section 1.4 held. A further independent review of the amended nine-beam
documents gave findings DR-43 and DR-44 (section 1.4).

1.1 Transient cases that hold
-----------------------------

A window across a ring wrap and an epoch change was worked with
m_T = 65,537 (epoch 8, ring index 1), P = 3 and Q = 2. Blocks 65,534 and
65,535 sit at indexes 8,190 and 8,191 with tag 7, and blocks 65,536 to
65,538 at indexes 0 to 2 with tag 0. The readout expects
(m div 8,192) mod 8, which gives the same tags, and the headers carry
c = 2,048m, from 134,213,632 to 134,221,824. An entry at index 8,190 left
from epoch 6 carries tag 6 and is omitted.

A restart without an arm at c0 = N x 25,000,000 falls on record 16N mod 512
of its block, because 6,250,000 mod 512 = 16. With N = 3, b0 = 18,750,000,
m0 = 36,621 and the restart falls on record 48. A trigger in the first
cycle after the clearing pass has its pin count in block 36,622. With
P = 4, blocks 36,618 to 36,620 lie below m0 and block 36,621 was not written
from record 0, so all four are omitted and counted, and the blocks from
36,622 on are sent. A restart that moves the count back by 1,000 blocks
finds valid entries with matching tags at its new indexes (DR-25). The pass
clears them before the first new block is complete (8,199 cycles against
8,192), and m0 omits them as well. A restart that keeps the count (armed
TIME_LOAD equal to the flywheel count) still omits every block below m0, so
a window just after it loses up to P blocks of good records. That is the
cost of rule 6 and sends no wrong data.

A readout held off until the writer laps was worked with P = 4,096 and
Q = 0. The writer reaches the index of window block k at block
m_T + 4,096 + k, so the readout has 4,095 blocks (0.335 s) in hand. Past
that, the writer drops each frozen block whole and counts it, the window's
records keep their addresses and entries and are sent, and the new blocks
at those indexes are lost. The release clears their entries, so a later
window omits them. With the frame writer of the DR-28 fix the readout keeps
exactly the beam rate beside eight beams (DR-35), so the slack at the last
block stays at those 4,095 blocks less the readout's start; beside dumps
the rate falls (DR-34). The nine-beam case (a ring of 7,281 blocks) was
not worked again after the fix.

With port B's link down during a 100-block window, each block's port B
packet is dropped at its first byte and counted in port B's FRAMES_DROPPED,
port A's packet is sent, and each block is released after both decisions.
The window ends on time and the writer never meets a frozen block. A link
that returns in mid-window takes the packets of the blocks that follow.

Converter 2 lost at b = 512m + 300 and back early in block m + 3 leaves zero
elements in the records and mask bit 2 in the entries of blocks m to m + 3,
as in the beam packets of the same blocks. A swap at SWAP_AT = 512(m + 2)
changes the bank at record 0 of block m + 2, and a swap pending through an
array reset waits for a packet edge, so every block has one bank.

An array reset released 100 cycles before the expected cycle E_k starts
its pass there and ends it at E_k + 8,091, and an armed restart while
running ends its pass at E_k + 8,191. The last record of the first new block
reaches the writer no earlier than E_k + 8,199, so the pass clears no entry
of the new pass. An armed restart cannot fall inside a pass begun by a
reset release, because the data path waits after the release and its next
expected cycle is the start itself. A readout frame in progress at an armed
restart reads its regions of 64 records about 512 cycles apart from a start
before E_k, while a new burst to the same region lands at least
1,047 + 1,024r cycles after E_k, so the frame carries no new record.

For the SDRAM with refresh at the worst phase, every 1,024 cycles hold one
write burst (at most 262 cycles with the controller of specification
section 10.3), one read burst (262) and at most 1.32 refreshes of at most 10
cycles, 537 cycles or 52.5%. With the writer served first a write burst
waits at most 272 cycles, and a refresh is held back by at most one burst
(2.62 us), which the 64 ms refresh period allows. The read budget of section
10.3 was recomputed (valid from 14.1 ns, held to 18.1 ns, phi = 6.1 ns), and
so was the command and write budget (2.7 ns of setup and of hold against 1.5
and 0.8 ns). Whether the I/O output registers can be clocked on the falling
edge of ``clk``, as DR-20 needs, was not checked against the device.

An array reset in the middle of a write burst leaves part of a block with
undefined records. That block's entry was cleared at its record 0 and the
pass clears it again, so the block is never sent.

1.2 Network transient cases that hold
-------------------------------------

With port B's link down during a window, the readout takes port_able (port
enabled, link up and FIFO alive, registered at the source and on arrival)
once per block, drops port B's packet and counts it in
TRANSIENT_PACKETS_DROPPED and FRAMES_DROPPED, and waits only for port A's
buffer. A frame already started on port B still takes every word and is
dropped by port B's frame writer at its next frame boundary, counted in
FRAMES_DROPPED only. The MAC drains its FIFO whether the link is up or not,
so a port that can take frames always frees its buffer in the end
(``test_transient_link_down`` in ``tests/net``, ``port_cannot_take_frames``
in ``tests/transient``).

The FIFO room rule was worked at its worst interleaving. Every dump and
transient decision keeps a beam frame of room behind the frame (1,461 +
2,077 and 2,077 + 2,077 words of the 5,120), and the free count is taken
from committed words against a read pointer that can only be late, so it
never shows more room than there is. A non-beam frame holds the writer for
at most 2,086 cycles and beam frames come 8,192 cycles apart, so at most one
beam frame waits behind it. A transient frame taken at 966 words and the
beam frame written after it fill exactly 5,120 words, and the beam frame
fits. No frame was dropped in any run below. With nine beams the largest
pair on either port is a five-beam frame and a four-beam frame, 2,589 +
2,077 = 4,666 words, so the FIFO keeps the rule, but the frame writer takes
a transient frame to be the size of the port's beam frame, which then no
longer holds, and the nine-beam release must size the two apart (DR-42).
In a FIFO of 5,120 words that pair also leaves a take threshold of 454
words, too low to keep the wire busy (DR-39).

At full beam load with dumps of 0.1 s integrations each dump takes 70.7 us
of port A in 0.1 s, and the readout loses about one packet period per dump
(DR-35), three or four in a window of 0.336 s against its slack of 4,095
blocks.
Beside a readout as fast as the buffers free, one dump at eight phases of
the packet grid was read out in 45.6 to 107.5 us
(``test_dump_leaves_beside_saturated_readout``), and in at most 116.0 us
over 240 runs of the same bench with 32 dump phases, three word spacings
and five start phases (a sweep that is not committed), against the 192 us
of a 240-frame integration. The same check fails at 434.4 us when the frame
writer takes transient frames ahead of dumps
(``test_dump_check_rejects_transient_first``). This bounds the dump in the
runs only, and no worst-case derivation of the 240-frame figure exists.

An array reset while port A's frame writer writes a transient frame into
its FIFO resets the writer and gates its FIFO writes, so the open frame is
discarded at the next first word. The buffer, reset only by power-on, keeps
the frame, which is written again whole after the release with an IPv4
identification that restarts from zero, and it is counted once
(``test_array_reset_cuts_transient_write``). A transmit reset during the
same write ends the frame when the FIFO reports itself dead, frees the
buffer and counts the frame once in FRAMES_DROPPED
(``test_tx_reset_cuts_transient_write``), and one during the fill drops the
full buffer at the next frame boundary (``test_transient_tx_reset``). A
receive reset makes the link read down. A transient frame that is being
written is then finished and sent, and the MAC counts it in FRAMES_DROPPED.
One that fills is dropped at the frame boundary. The receive reset case was
read in the RTL and not run.

An array reset while a buffer fills lets the readout finish the frame, and
the buffer keeps filling, waits while the frame writer is in reset and is
sent after the release (``test_transient_array_reset`` in ``tests/net``,
``array_reset_during_readout`` in ``tests/transient``). A restart or an
array reset in the first cycle after a frame start lets the frame in
progress finish, and both buffers are free afterwards
(``test_stop_after_frame_start``). A stop one cycle earlier does not hold
(DR-33).

1.3 Later fixes and pipelined handshakes
----------------------------------------

The fixes of DR-18, DR-19, DR-21 to DR-24 and DR-28 to DR-32, and the three
handshakes that the pipelining changed (``dump_ready`` and ``weight_ready``
registered, and the port write side between the transient unit and the
network unit), were reviewed independently against the requirements. The
review read the specification's sections 2.2 to 2.4, 5.5, 6.3, 9.1 to 9.4,
9.8, the controller of section 10.3, 12.3 and 13, the interface document's
sections 5 and 6, and the RTL of ``bfc_timing``, ``bfc_capture_port``, the
sequence and mailbox of ``bfc_capture_align``, ``bfc_adc_spi``, the four
modules of ``rtl/transient``, ``bfc_sdram_controller``, the weight path and
bank swap of ``bfc_channel_tile``, ``bfc_dump_reader``, the intake of
``bfc_dump_packetizer``, the weight handshake of ``bfc_register_file``, the
port side of ``bfc_net``, ``bfc_transient_buffer`` and the arrival registers
of ``bfc_core``. It did not read ``bfc_sdram``, ``bfc_sdram_io`` and the I/O
registers of DR-20, the budgets of sections 10.3 and 10.4 beyond the PPS and
reference rows, the Murphi models, the engines and the schedule beyond their
dump and weight ports, or the frame writer of the network unit. It ran no
top-level scenario, no full-size run and no nine-beam case, so the
place-and-route condition of DR-18 (section 10.4) was not checked. It gave
findings DR-37 and DR-38. The cases that hold are given in the table below, each with
the test that reaches it. The new tests are in
``tests/transient/test_fix_review.py``,
``tests/engine/test_handshake_review.py`` and
``tests/capture/test_realign_review.py``, and they passed with the runs of
``tests/capture``, the timing testbenches of ``tests/regs``, the scenarios of
``tests/transient`` and the readout tests of
``test_transient_buffer_review.py`` on the same RTL, where DR-37 and DR-38
were strict expected failures. Both are fixed since, and their tests pass.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Fix
     - Case worked
     - Reached by
   * - DR-18
     - ``ref_sample`` first high in cycle R gives ``ref_phase`` 1 in R + 1,
       and PPS is used only in R + 2 + 10k, 20 to 40 ns after the reference
       edge. A rise at another phase counts an error and leaves
       ``ref_phase``. After a re-acquisition no PPS sample is used before the
       next rise, and a PPS that is already high is not an edge.
     - ``tb_bfc_timing`` (cycle-level model), ``tb_bfc_timing_boards``
       (PPS at 3 and 12 ns)
   * - DR-19
     - The acquisition edge, seen a cycle late, starts ``second_phase`` at 2,
       so every E_k falls on reference phase 2. A missing edge in E_k loads
       the count latched at L_k and counts one error. An armed E_k during an
       array reset sets pps_count to TIME_LOAD and uses the arm, and the
       board starts at E_(k+1) with TIME_LOAD + 25,000,000 like the others.
       A release in E_k - 1 starts in E_k, and a release in E_k waits a
       second.
     - ``tb_bfc_timing``
   * - DR-21
     - Two lost pattern writes fail every lane check. The failure returns
       through the edge clock start to a new 1 ms gate and new test-mode
       writes. A clock absent for the wait limit in any later step does the
       same.
     - ``tests/capture``: ``lane_retry``, ``clock_return``
   * - DR-22
     - The guard runs 280 cycles from the chip select rise of the transfer.
       The 64th sample after it is at the pins 2,560 ns later and read at
       most 170 ns after that (simulated), inside the guard, and 16 good
       reads follow. Converter 1 of the nominal run with seed 1 has its
       first valid sample 3,336.6 ns after test mode off.
     - ``tests/capture``, and ``tail_beyond_guard`` fails
   * - DR-23
     - The 12 rotations of 0xB54 were computed and are distinct, so a slip
       of 1 to 11 bits reads another word.
     - ``tests/capture``
   * - DR-24
     - The divider ends 93 cycles after L_k at the latest, 907 cycles
       before E_k. INT_LENGTH 0 is refused by the register file, so the
       divisor is never zero.
     - ``tb_bfc_timing``
   * - DR-28
     - One transient frame per packet period on each port beside beam
       frames, as in DR-35.
     - ``test_readout_keeps_beam_rate_beside_beams``
   * - DR-29
     - The entry is written one cycle after the last fetch of a block's last
       burst, ``complete_block`` moves a cycle later and the readout's test
       is registered, so the entry is read two cycles after its write. The
       read request comes after that fetch, and the controller issues its
       column at least 258 cycles after the write column, after the
       terminate and the precharge, so the last record is in the SDRAM.
       In the first cycles after a start that follows an array reset the
       rule did not hold (DR-38, fixed since).
     - ``window_bit_exact`` and the table port check of ``tb_transient``,
       ``test_trigger_at_record_0_of_its_block``
   * - DR-30
     - An abort in the cycle after the trigger acts on its window. An abort
       in CHECK or PORTS goes to the walk before any release or frame start.
       A block whose entry the writer sets while the walk passes it leaves
       without a clear and stays valid, which names complete records.
     - ``host_abort``, ``test_abort_in_the_cycle_after_the_trigger``
   * - DR-31
     - window_open is the readout's flag or the registered trigger, so a
       trigger in the cycle of the last release is ignored and one in the
       next cycle is taken. A trigger with an abort, a restart or a release
       in one cycle is ignored and counted.
     - ``ignored_triggers``
   * - DR-32
     - With the pins at record 0 of block 3 and the writer in record 509 of
       block 2, P = 1 and Q = 1 send blocks 2 and 3, and P = 0 and Q = 1
       send block 3. A restart on record 0 of block 40 makes that block
       whole.
     - ``test_trigger_at_record_0_of_its_block`` (both cases),
       ``test_restart_on_record_0_of_its_block``
   * - ``dump_ready``
     - The reader and the packetizer both judge a word by ``dump_valid`` and
       ``dump_ready`` of the same cycle, each through one register. A ready
       that falls in the cycle after an offer refuses that offer on both
       sides, and the word is offered again two cycles later. The queue
       keeps room for four words in flight against at most two. An array
       reset abandons the dump on both sides, and the packetizer discards
       words until a first word.
     - ``test_stalled_dump_and_weights`` (ready low in half the cycles,
       with an array reset or packet pauses), and
       ``test_stalled_run_rejects_reader_without_ready``
   * - ``weight_ready``
     - The register file raises ``weight_valid`` in h + 1, sees ready in
       h + 1 and lowers valid in h + 2, and the tile takes the write in
       h + 2. Ready falls only after a take, so a ready seen high is still
       high in the taking cycle, and the second cycle of valid meets ready
       low. Both sides are reset by power-on only. A request whose toggle
       reaches the register bus in the first cycle R after the power-on
       release raises ``weight_valid`` in R + 3, and the tile leaves its
       reset in R + 2, one cycle ahead. The wait limit of 64 cycles is
       never reached, because ready is low for about 48 cycles after a take
       and writes are an SPI frame apart.
     - ``tests/regs``, ``test_stalled_dump_and_weights``
   * - Port write side
     - A start at the network unit in cycle t gives ready from t + 2. A word
       offered by the readout in s passes when ``transient_ready`` was high
       in s - 1 (one arrival register in ``bfc_core``), and the buffer takes
       it in s + 1 against the same ready, two of its own registers late.
       Ready falls two cycles after the last word, and no word follows it.
       A free flag can be stale only within three cycles of a start.
     - ``tests/net`` (first word held four times on each port),
       ``test_stop_after_frame_start``

1.4 Nine-beam cases that hold
-----------------------------

The engine budget of a six-period frame is 1,728 beam, 528 covariance and 48
idle engine cycles, 2,304 in all, and a tile holds 68 of its 512 words. The
longest integration of 1,041,667 snapshots needs 52 bits, below the 54-bit
accumulator. The wire frame of five beams is 5,202 B, 508.0 Mb/s, so port A
carries 408.0 + 508.0 + 0.7 = 916.7 Mb/s and port B 916.0 Mb/s. Records of
18 B take 112.5 MB/s each way, and the SDRAM share with refresh as measured
at eight beams is 59.46% against 70%. The ring of 7,281 blocks of 9,216 B
fills 67,101,696 B of the 67,108,864 and holds 0.596 s, and its largest burst
number, 9 x 7,280 + 8 = 65,528, fits the 16-bit burst request.

A window across a ring wrap and an epoch change was worked with
m_T = 58,249 (slot 1, tag 0), P = 3 and Q = 2. Blocks 58,246 and 58,247 sit at
slots 7,279 and 7,280 with tag 7, and blocks 58,248 to 58,250 at slots 0 to
2 with tag 0, since 58,248 = 8 x 7,281. The headers carry c = 2,048m, from
119,287,808 to 119,296,000. A ring sliced from bits of the block number
would have put block 58,248 at slot 58,248 mod 8,192 = 896.

A restart without an arm at c0 = N x 25,000,000 falls on record 16N mod 512
of its block as before, and its block is m0 = 12,207N. For N = 1 to 3 the
ring slots are 4,926, 2,571 and 216 with epochs 1, 3 and 5, the values that
the timing unit's divider hands to the transient unit (specification section
2.4). A readout held off with P = 3,640 and Q = 0 has the writer reach the
slot of window block k at block m_T + 3,641 + k, so the readout has 3,640
blocks (0.298 s) in hand.

The amended nine-beam documents had a further independent review against the
requirements, which gave DR-43 and DR-44 and found the cases below to hold.
The frames with FCS are 4,158, 5,182 and 2,926 B, with UDP lengths of 4,120,
5,144 and 2,888 and IPv4 lengths of 4,140, 5,164 and 2,908, and every payload
offset of specification sections 7.2 to 7.4 ends on the last byte of its
payload (5,135 for I and Q of sample 511 of beam 8 on port B, 1,280 words of
port A's transient packet). The FIFO words of 2,077, 2,589 and 1,461, the
writer times of 20.9, 26.0 and 14.7 us and the take thresholds of 4,067,
3,555, 2,606 and 1,478 words follow from the 6,144-word FIFO, and 5,120 words
leave 454.

A step model of one port's frame writer was run with two bytes per array
cycle and nine set-up and pipeline cycles per frame, the wire at one byte in
8 ns with 24 B of preamble, FCS and gap per frame, the transient buffers
refilled at one word in three cycles, and four beam-frame phases over 200
packet periods. With 6,144 words it sent 199 or 200 transient frames in the
200 periods on either port and dropped no beam frame, with 5,120 words 150
frames on port A and 160 or 161 on port B, and with an instant refill 221 to
222 on port A, the figures of DR-39. The same model of port A with dumps
staged after 6.1, 5.5 and 6.1 us had every dump leave within 130.1 us beside
beam frames at integrations of 160, 240 and 320 frames, against the 146.4 us
of specification section 8.1. Beside transient readout at 240 frames the
longest dump took 211.1 us over six phases, more than the estimate of about
181 us in section 8.1 but within the 230.4 us of the integration, and the
readout ran at 53% of the beam rate there and 68% at 320 frames. The model is
not committed.

With c0 of 3 or more the timing grid holds. 25,000,000 mod 24 = 16, the case
of specification section 2.4 gives slot 16, frame 104,163 and restart block
12,207 at slot 4,926 in epoch 1, 24 x 1,041,667 = 25,000,008 fits 25 bits,
and the longest integration at full scale, 2,236,826,317,867,526, is below
2^51 in a 54-bit accumulator that holds 4,194,560 snapshots. The ring of
7,281 blocks ends 7,168 B below 64 MiB, a burst carries 142 or 143 payload
words of port A and 113 or 114 of port B, and a write burst waits at most 272
cycles against the 910 in which its next 256 words arrive. The register
blocks 0x000 to 0x00B, 0x010 to 0x016, 0x020 to 0x026, 0x038 to 0x03A, 0x040
to 0x05D, 0x060 to 0x067, 0x080 to 0x091, 0x0A0 to 0x0B1, 0x0C0 to 0x0C8,
0x0D0 to 0x0D8 and 0x400 to 0x51F do not overlap, and INT_LENGTH[20:0] and
the 13-bit window fields hold 1,041,667 and 3,640. The clearing pass of 8,192
cycles covers the 7,281 entries and ends before the first block of the new
pass is complete.

That review did not examine the RTL beyond the restart divider of
``bfc_timing``, which it read for DR-43, nor the Murphi model, the schedule
tables, the dump reader's staging times, or the clock crossings and interface
budgets of specification section 10. It ran no simulation of the design.

2 Findings
==========

The table below keeps each finding with its failing case, its severity, the
fix or the reason for none, and the test or run that covers it. A serious
finding gives wrong data, breaks coherence between boards, stops a function
until a power-on reset or makes the design unbuildable, and a minor one
costs margin or format. A row without a landed test says "not yet
covered".

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Three beam buses each served a third of the engines with beam-major
       runs. Engines 0 to 7 held beams 0 and 1 and part of beam 2, so they
       needed all 32 elements in each 16-cycle period on one 32-bit bus,
       twice its capacity. With nine beams no cut fits three such buses (64
       deliveries needed, 48 available).
     - serious
     - Two beam buses, one per 16-element half, each streams its 16 elements
       once per period past the 12 engines of the half. Runs of 10 or 11
       pairs (12 with nine beams) stay within the half. The schedule
       generator proves bus deliveries and tile port use as well as coverage.
     - ``make schedule-check`` (enumeration for eight and nine beams, and a self-
       test whose corrupted tables are each rejected) and
       ``tests/model/test_schedule.py``, an independent proof that rejects
       an operand moved off its bus cycle.
   * - DR-2
     - The I tap pairs were pre-added. For output b, taps k and 30 - k are
       30 - 2k samples apart, 2 mod 4 for even k, so their mixer signs are
       opposite. Pre-adding gave 0 dB image rejection and 0.29 DC leakage
       against the limits of 67 dB and 0.001, and a bit-exact model built
       the same way would still have matched the RTL.
     - serious
     - Pre-subtract the eight I pairs, pre-add the seven Q pairs, centre tap
       alone. The generated coefficient package records the operand kind of
       each product.
     - ``make model-test``: ``tests/model/test_ddc.py`` compares the folded model
       with an unfolded floating-point mixer and filter, checks 67 dB and
       0.001, and shows that the pre-added folding fails all three.
   * - DR-3
     - The read phase was measured once and held, and a later armed PPS
       moved the slot grid. Converters aligned at power-on arrived at 1, 1,
       2 and 2 against the free-running counter. The armed PPS cleared the
       counter at another phase mod 4, and the held read phase then read two
       converters in their arrival cycle, giving sample n or n - 1 (90
       degrees at the band centre) until the next power cycle. A missing
       converter also moved the median by one.
     - serious
     - The read phase is a constant cycle of the PPS-cleared slot at the
       centre of the arrival window. Arrivals only check the window.
     - ``make tb``: ``test_phase_sweep_reset`` passes (four slot phases through
       array resets and a realignment), and so do the two
       ``test_phase_sweep_keeps_pin_to_beam_delay`` runs, whose restarts
       at E2 and E4 are armed while the data path runs.
   * - DR-4
     - PPS went through an untimed two-stage synchronizer. PPS changes only
       near reference edges but was sampled at all ten array edges of a
       reference period. A PPS launched 3 to 12 ns after the reference edge
       crosses the sample at +10 ns, so two boards cleared their counters one
       cycle apart and counted one pin sample as n and n + 1.
     - serious
     - PPS is registered in its I/O cell on the array clock, with a setup
       and hold budget against one array edge. The budget allows a 6.5 ns
       transition window (assumed figures), which a 3 to 12 ns PPS does not
       meet, so the station timing source must be narrower. This stays open
       until the board figures are known. Replaced by the fix of DR-18.
     - Replaced by DR-18. ``make tb`` runs PPS at 3 and 12 ns after the reference
       edge; zero-delay simulation cannot check the pin setup and hold,
       which rest on the interface budget and its assumed figures.
   * - DR-5
     - A converter clock 50 ppm off walks its arrival one array cycle per
       0.2 ms while the bit clock, frame pattern and lanes stay perfect. The
       read sat 1 to 2 cycles from the arrival, so a word was skipped or read
       twice before the 75 MHz edge counter could resolve the error, and the
       converter then ran one sample off.
     - serious
     - A converter whose arrival leaves the window is lost at once and
       rejoins only when its arrival is back inside.
     - ``make tb``: ``test_drifting_converter_zeroed_before_misindexing``, and
       the drift scenario of ``tests/capture``.
   * - DR-6
     - A writer that stopped at a frozen window broke the ring's address rule.
       A half-ring pre-trigger window read at the beam rate is released
       0.336 s + L after the trigger, and the writer reaches it at 0.336 s.
       With L = 50 ms the writer stopped at address A and resumed there
       312,500 samples later, so later windows spanning A were labelled
       50 ms wrong on one side.
     - serious
     - The record of beam sample b is always at b mod 4,194,304. A blocked
       writer drops whole frozen blocks and counts them, and the readout
       releases each block once it has been sent.
     - ``tests/transient``: ``readout_held_off``, ``ring_wrap_full_size``;
       ``make tb``: ``test_invalid_blocks_omitted_and_counted``; ``make model``
       (Murphi ring model).
   * - DR-7
     - A covariance dump frame of 264 baselines was 4,318 B against the
       largest frame of 4,158 B given to the back end.
     - minor
     - Three dump packets of 176 baselines, 2,926 B frames.
     - ``make model-test`` (frame lengths 4,158 and 2,926 bytes in
       ``tests/model/test_packets.py``) and every frame parsed by ``make
       tb`` and ``tests/net``.
   * - DR-8
     - Draining the dump bank in 6.4 us put 8.6 KB into a path that drains
       800 B in that time, and no buffer held it.
     - minor
     - Dump reads are paced by port A's free transmit space, one staged
       packet at a time.
     - ``tests/net``: a dump during full beam traffic with no frame dropped.
       ``tests/engine``: a packet of 176 baselines staged within 4.5 us after
       a pause. At the top level ``test_dump_during_full_beam_traffic``
       passes at 160-frame integrations since the frame writer takes two
       bytes per array cycle.
   * - DR-9
     - With nine beams port B carried five beams (508 Mb/s) and their
       transient readout (508 Mb/s).
     - minor
     - The fifth beam's readout goes to port A, 917 Mb/s on port A and
       916 Mb/s on port B.
     - Not yet covered. The readout rate of the full-length run of release
       2.0, which also covers DR-39.
   * - DR-10
     - Nine beams shrink the 64 MB ring below 0.67 s, to 0.597 s at
       112.5 MB/s.
     - minor
     - None possible on the board. Its 64 MB stands and the specification
       records the arithmetic (sections 9.1 and 15).
     - No test applies. Specification sections 9.1 and 15 give the ring of
       7,281 blocks, 0.596 s.
   * - DR-11
     - Lesser points. A swap at a count that is not a multiple of 512 mixed
       banks in one packet. Six-period frames do not divide 6,250,000. The
       SDRAM pins do not fit the bottom bank. An engine may need 900 to 950
       LUTs rather than 800. A 0.1 s integration is 10^7 cycles, too long
       for CI.
     - minor
     - Swaps fall on packet edges and other requests are refused and
       counted. Nine-beam integrations are counted in frames. The SDRAM uses
       21 pins in bank 4 and 36 in bank 3. The LUT excess costs margin only.
       INT_LENGTH goes down to one snapshot.
     - ``make tb``: ``test_weight_swap_at_packet_edge`` and short integrations
       through INT_LENGTH. Pins: ``make constraints-check``. Engine size:
       ``runs/ooc_engine.md`` (927 packed LUT sites per engine).
   * - DR-12
     - The station count runs at 25 MSps, but ring addresses and swaps
       treated it as a 6.25 MSps count. A ring at c mod 4,194,304 fills one
       record in four and holds 0.168 s, and a swap at a count c that is a
       multiple of 512 falls on a multiple of 128 in b, inside a packet.
     - serious
     - The ring and swaps use the beam sample number b = c / 4. Swaps are
       given as b, a multiple of 512, and the ring address is
       b mod 4,194,304.
     - ``make model-test``: ``tests/model/test_station_counts.py`` (b = c/4,
       packet grid, swaps refused off the grid). ``make tb``:
       ``test_weight_swap_at_packet_edge``. Ring addressing is not built.
   * - DR-13
     - An array reset on one board broke its count or packet grid against
       the other boards. A restart that cleared the count lost it, and a
       packet grid started at the restart PPS lands 64n mod 2,048 slots away
       from another board's after n seconds, since 25,000,000 mod 2,048 =
       64. Integrations started at the restart were misaligned in the same
       way.
     - serious
     - pps_count is kept outside the array reset and advanced by 25,000,000
       at every PPS. The restart loads c = pps_count at the next PPS edge.
       Packets start at absolute multiples of 512 in b, and integrations at
       f mod INT_LENGTH = 0, computed by a sequential divider at the
       restart. The first integration after a restart is flagged partial.
       The flywheel of DR-19 and the phase timing of DR-24 refine it.
     - ``make tb``: the array-reset run of ``test_reset_alone_in_traffic`` and
       ``test_phase_sweep_reset``, with counts, packet edges and dumps
       compared with the model. ``tests/regs``: restart after an array
       reset lands on the flywheel count.
   * - DR-14
     - After dropped writes a later trigger sent old transient data under
       new counts. A block dropped while frozen keeps samples one ring pass
       (0.671 s) older, and a later trigger that covers its address read
       them and labelled them with the new count.
     - serious
     - A block-RAM table of 8,192 entries keeps a valid bit and an epoch tag
       per 512-record block. The readout omits invalid or stale blocks and
       counts them, clears a block's valid bit when it releases it, and an
       array reset clears the table.
     - ``tests/transient``: ``readout_held_off``, ``blocks_below_start``;
       ``make tb``: ``test_invalid_blocks_omitted_and_counted``;
       ``make model`` and ``make model-plants``.
   * - DR-15
     - Transient packets need a converter mask and a weight bank, but the
       ring stored only beam samples, so a block read out later could not
       say which converters were zeroed or which bank formed it.
     - serious
     - The metadata table keeps the OR of the converter masks and the
       weight bank of each block, and transient headers take both from it.
     - ``tests/transient``: ``mask_and_bank_in_window``; ``make tb``:
       ``test_stored_mask_and_bank_in_headers``.
   * - DR-16
     - Data lanes cannot be eye-scanned or checked on antenna data, which
       has no known pattern. Alignment by eye scan and lane check on live
       data had no reference, so a converter could rejoin with a lane off
       centre or slipped.
     - serious
     - A converter SPI sequencer selects the converter's test pattern,
       scans and checks all eight lanes and the frame lane, and restores
       normal data before the converter rejoins. The converter register
       addresses are assumed. Between realignments only the frame lane and
       the bit clock are watched, so a fault on one data lane goes
       undetected until the next realignment (specification section 12.3).
       The sequence was corrected by DR-21 to DR-23.
     - ``tests/capture``: lane scan and check on the test pattern, with a stuck
       lane and a dead lane failing. Every ``make tb`` scenario aligns
       through the pattern.
   * - DR-17
     - The SDRAM read-data crossing from the capture clock into the array
       clock was missing from the crossing list and unchecked. nextpnr
       checks each clock alone, so neither the setup nor the hold of that
       transfer was checked, and a capture phase near 0 or 360 degrees fails
       one of them without a report.
     - serious
     - The crossing is listed as a synchronous crossing between related
       clocks, with setup and hold limits derived from the capture phase and
       the clock skew (specification section 10.3). A project script checks
       the routed delays against both.
     - ``flow/check_crossings.py`` checks the shortest path from the SDF and
       the longest from the timing report against MIN..MAX bounds, and
       ``flow/test_check_crossings.py`` fails it at phases of 9.0 and
       0.25 ns. Met out of context at 133 MHz on two seeds
       (``runs/ooc_sdram.md``), and at full size on every seed of R44
       (``runs/full_size_pnr.md``, section 14.7).
   * - DR-18
     - PPS was still sampled at every array edge. It changes 3 to 12 ns
       after a reference edge (assumed), so the edge 10 ns after the
       reference edge sees it on one board and misses it on another. The
       two boards take the same PPS one array cycle apart and place their
       slot grids a quarter slot apart, and no placement of a 6.5 ns window
       in the 10 ns period covers a 9 ns spread.
     - serious
     - ``ref_clk_10m`` is also registered in the fabric on ``clk``
       (``ref_sample``), a counter ``ref_phase`` is set from its first rise
       and checked in every reference period, and PPS is used only at
       ``ref_phase`` 2, 20 to 40 ns after the reference edge. Setup slack is
       at least 6 ns and hold slack 61 ns (assumed figures). The first edge
       that sees the reference must be the same on every board, a
       place-and-route condition (specification sections 2.3 and 10.4).
     - ``tests/regs``: two simulated boards with PPS at 3 and 12 ns give the same
       count. ``make tb``: ``test_pps_at_window_edges`` at 3 and 12 ns.
   * - DR-19
     - pps_count was advanced at every PPS edge seen. A missing pulse left
       it 25,000,000 behind c and a glitch put it 25,000,000 ahead, and a
       board reset later restarted with that count. A glitch while the data
       path waited also started it at a cycle off the other boards' slot
       grid. PPS_PERIOD showed only the last period, so a fault in an
       earlier second left no trace.
     - serious
     - A flywheel advances pps_count by 25,000,000 every 100,000,000 array
       cycles from the acquisition edge. Edges are taken only in the
       expected cycle, also for restarts and armed loads, and every action
       happens there whether or not the edge came. Off-time and missing
       edges and reference phase errors count in PPS_ERRORS (0x00B), with
       STATUS.pps_missing, pps_error and pps_locked (bits 12 to 14).
       CONTROL.pps_acquire, taken only during an array reset, re-acquires a
       PPS that has moved for good.
     - ``tests/regs``: cycle-level timing testbench with a missing, an extra and
       an early PPS and a restart after a missing PPS.
   * - DR-20
     - SDRAM commands, address and write data were launched on the rising
       edge of ``clk``, the same edge that launches ``sdram_clk``. With 4.3
       to 6.6 ns from ``clk`` to the SDRAM for both (assumed), a command can
       arrive 2.3 ns after the clock edge that takes it, against 1.5 ns of
       setup (assumed). The budget covered reads only.
     - serious
     - Commands, address, DQM, DQ and the DQ enable leave through output
       registers on the falling edge of ``clk``, which gives 2.7 ns of setup
       and of hold at the SDRAM against 1.5 and 0.8 ns needed (assumed).
       The command and write budget is in specification section 10.3.
     - ``tests/sdram`` (bursts) and ``make tb`` (power-up and refresh)
       against the setup and hold checks of the SDRAM model at the pins.
       DQ and its enable run on
       ``clk_sdram_capture`` at 5.25 ns instead of the falling edge, because
       an ECP5 I/O cell has one clock for all its registers (specification
       section 10.3).
   * - DR-21
     - A lane-check error returned the realignment to the frame-lane step.
       When the test-mode write of the first step had not been applied (the
       converter's clock absent at the write, assumed to lose the transfer,
       or a converter that reset itself), every check failed and the loop
       never wrote the mode again, so the converter did not rejoin without
       the host.
     - serious
     - Any failure in the scan, boundary or check steps returns to the
       first step, which repeats the test-mode writes. The first step waits
       for a full 1 ms gate, begun after the loss, with the geared clock
       within 1% of 75 MHz.
     - ``tests/capture``: the lane_retry and clock_return scenarios.
   * - DR-22
     - The converter can still send pattern words for some samples after
       the test-mode-off transfer (assumed). The converter was marked valid
       from its next sample once its arrival was in the window, so pattern
       words could reach beams and snapshots as antenna data.
     - minor
     - The converter stays invalid for at least 64 samples after the chip
       select of the transfer write rises.
     - ``tests/capture``: no valid sample within 64 samples of test mode off in
       every scenario, and the tail_beyond_guard scenario must fail.
   * - DR-23
     - The rule asked for a word with 12 distinct rotations alternating with
       its complement. The alternation has no known phase against the frame
       clock (assumed), so the check must accept either phase, and then
       0x0F0 alternating with 0xF0F, which meets the rule, passes a lane
       slipped by 4 or 8 bits.
     - minor
     - Single-word mode with 0xB54, whose 12 rotations are distinct, so a
       lane slipped by 1 to 11 bits reads another word. Whole-word slips are
       excluded by the two-bit search range around the frame lane.
     - ``tests/capture``: rotation check of 0xB54 and the search of plus or minus
       two bits.
   * - DR-24
     - The restart phases were computed by a sequential divider after the
       restart edge, with no deadline. A 64-bit restoring divide takes more
       than 64 cycles, and a restart at c0 mod 20 = 16 reaches its first
       frame boundary 16 cycles after the edge. The first snapshot after a
       restart in mid-integration also added to accumulator words still
       holding sums from before the restart.
     - minor
     - c0 mod 20 and (c0 div 20) mod INT_LENGTH are computed from the
       restart count known 1,000 cycles before the expected edge (pps_count
       + 25,000,000, or TIME_LOAD when armed). The first snapshot after any
       restart writes the bare product.
     - ``tests/regs``: all 20 frame slots, arming around the latch point and the
       divider bound (93 cycles at worst) in the cycle-level timing
       testbench.
   * - DR-25
     - An armed restart while running starts no clearing pass. After a jump
       of the count back by less than one ring pass, blocks below the new
       write position keep valid entries with a matching epoch tag, and a
       pre-trigger window reaching into them sends records from before the
       jump under the new counts. A trigger during the clearing pass after
       an array reset meets entries not yet cleared.
     - minor
     - Each restart latches its absolute block number m0, the readout omits
       and counts window blocks below m0, every restart starts the clearing
       pass, and triggers are ignored and counted until it ends.
     - ``tests/transient``: ``blocks_below_start``, ``restart_during_readout``,
       ``ignored_triggers``; ``make tb``:
       ``test_array_reset_and_restart_during_readout``, ``test_ignored_triggers``.
   * - DR-26
     - The transient readout waited while a port could not take a frame.
       With port B's link down it waited for good, the window stayed
       frozen, the writer dropped those blocks on every pass, and later
       triggers were ignored until an array reset.
     - minor
     - The readout waits only for the transient buffer of a port that can
       take frames. Packets for a port that cannot are dropped and counted,
       and a host abort bit ends the window and releases its blocks.
     - ``tests/transient``: ``port_cannot_take_frames``, ``host_abort``;
       ``make tb``: ``test_readout_with_port_b_link_down``, ``test_host_abort``.
   * - DR-27
     - Swap requests and weight writes were refused during an array reset.
       A host that sends the same weights and SWAP_AT to all boards while
       one is in reset saw them refused there, and that board rejoined with
       the old bank while the others swapped.
     - minor
     - The weight write path and the pending-swap register are reset only
       by power-on, so both requests are taken during an array reset as at
       any other time. The tile write port carries only weight writes while
       the array is in reset.
     - ``tests/regs``: swaps and weights accepted during an array reset. ``make
       tb``: ``test_phase_sweep_reset`` keeps the weights and bank through
       three array resets.
   * - DR-28
     - Transient readout at the beam rate passes through each port's
       transmit FIFO, whose write side takes one byte per array cycle. A
       beam frame and a transient frame need 2 x 4,154 bytes in every packet
       period of 8,192 cycles (101.4%), and 9,332 bytes (113.9%) with nine
       beams. Beside the beam frames the readout reaches about 97% of the
       beam rate and cannot give the specification's 800 Mb/s of readout.
       Beam frames win every frame boundary, so none is lost.
     - minor
     - The frame writer writes two bytes per array cycle, and each port
       holds a whole transient frame in a buffer of its own that the
       readout fills at its own pace (specification sections 8.1 and 9.8).
       A beam frame and a transient frame hold the writer 4,172 cycles of
       the 8,192 and the wire 81.6% of the period, and neither is the
       bound. The bound is the FIFO room rule, which takes a transient
       frame only while the FIFO holds at most 966 words, together with the
       refill of the single buffer after the frame writer has read it. Beside
       beam frames they allow exactly one transient frame per packet period
       (DR-35, specification section 9.3, rule 2).
     - ``tests/net``: ``test_readout_keeps_beam_rate_beside_beams``, one
       transient frame per packet period on each port at a word every
       three cycles, ``test_transient_at_load``, beams, transient frames
       at a word every eight cycles and two dumps with no frame dropped,
       and ``test_transient_saturated``. At the top level,
       ``test_beams_dumps_and_readout_at_240_frames`` reads a four-block
       window out beside beams and dumps of 240 frames with no frame
       dropped.
   * - DR-29
     - Completion of a block was tied neither to its table write nor to the
       SDRAM. A readout that takes a block after the trigger as complete at
       record 511 reads its entry in the cycle in which the writer sets it,
       sees the entry as cleared at record 0 (or an undefined one) and omits
       every such block. A readout served first that reads a block's eight
       bursts back to back reads records 448 to 511 before the writer's last
       burst and sends 64 records of the previous pass under the new count.
     - serious
     - A block is complete once its last burst is in the SDRAM and its entry
       has then been written, and the readout reads the entry from the next
       cycle. The controller serves the writer first. Port A of the table
       takes the writer and the clearing pass, port B the readout, and a
       release counts for the writer from the next cycle (specification
       sections 9.2 to 9.4).
     - ``tests/transient``: ``window_bit_exact``, the check in every run
       that the two table ports never meet on one entry in a cycle, and
       ``test_trigger_at_record_0_of_its_block`` (the readout waits for a
       block still in the writer).
   * - DR-30
     - A host abort cleared the valid bits of every unsent block, written or
       not, and closed the window at once. With P = 4,000, Q = 96 and an
       abort at record 500 of block m_T + 5, the writer sets that block
       valid 176 cycles later, and the clears of 4,091 entries, one per cycle
       in window order, reach it about 4,000 cycles after the abort. A later
       window then omits a complete block. A trigger just after the abort
       was taken while the clears ran and lost the blocks they reached. The
       effect of the bit with no window open, or left at 1, was not given.
     - minor
     - The abort clears only the complete unsent blocks and releases each as
       it is cleared. Blocks not yet complete leave the window without a
       clear, and the window stays open until the last clear. A write of 1
       acts once and has no effect with no window open (specification
       section 9.3, rule 7).
     - ``tests/transient``: ``host_abort`` and
       ``test_abort_in_the_cycle_after_the_trigger``.
   * - DR-31
     - Triggers were ignored only while a window was frozen, but a block is
       frozen only once it is complete. With P = 0 a second trigger 100
       cycles after the first meets no frozen block and is taken, and so is
       a trigger between the release of one block and the completion of the
       next. Two windows are then open and the single readout has no rule
       for them. The order of a trigger against an abort, a restart or an
       array reset release in the same cycle was not given either.
     - minor
     - A window is open from the cycle after its trigger until its last
       release, or until an array reset, a restart or an abort ends it. A
       trigger while a window is open, or in the same cycle as an abort, a
       restart or an array reset release, is ignored and counted
       (specification section 9.3, rule 4).
     - ``tests/transient``: ``ignored_triggers``.
   * - DR-32
     - The block of a trigger was not defined. A record reaches the writer
       at least 23 cycles after its count is at the pins, so a trigger whose
       pin count lies in record 0 of block w finds the writer still in block
       w - 1. A window with P = 0 and Q = 1 taken from the writer's position
       holds block w - 1 only and misses the samples at the trigger.
     - minor
     - The trigger takes the count c_T at the pins in the cycle of its
       detection, its block is m_T = (c_T div 4) div 512, and blocks m_T - 1
       and m_T are frozen when complete like every later block of the window
       (specification section 9.3).
     - ``tests/transient``: ``test_trigger_at_record_0_of_its_block``, and
       every trigger of the bench is checked against the block of its case.
   * - DR-33
     - An array reset or an armed restart reaches the readout in the cycle
       in which it leaves PORTS to start a frame. The PORTS branch sets
       ``frame_start`` (and ``packet_dropped`` for a port that cannot take
       frames), and the stop branch sends the readout to IDLE, because no
       frame was in progress. The network buffers take the start and wait
       for words that never come, and being reset only by power-on they
       never become free. The next window waits in PORTS for those ports
       until an abort, and so does every later window, so transient readout
       is lost until a power-on reset. The chance is one in a packet period
       (8,192 cycles) per stop during readout. A stop in a CHECK cycle that
       omits a block also counts that block in TRANSIENT_OMITTED, against
       the interface outcome that the other blocks are neither sent nor
       counted.
     - serious
     - Proposed, in the RTL: the PORTS and CHECK actions of
       ``bfc_transient_readout`` are taken only without ``stop``, so a stop
       in that cycle starts no frame and counts nothing. Fixed so in the
       RTL, together with the abort walk, which counts no block in the cycle
       of a stop either.
     - ``test_stop_in_frame_start_cycle``, for a one-cycle restart and a
       20-cycle array reset (before the fix both buffers were still filling
       500 cycles later and the next window was not closed after 40,000
       cycles), beside ``test_stop_after_frame_start`` with the stop one
       cycle later. The CHECK-cycle count has no test.
   * - DR-34
     - Beside dumps of 240-frame integrations, the shortest that the
       interface document allows beside transient frames, port A's wire
       carries beams (78.3 us in 192 us) and the dump (70.7 us) ahead of
       transient frames, which leaves 43.0 us, 1.3 frames, against the 2.3
       frames of the beam rate. The run gives 3 transient frames on port A against
       7.0 beam frames, one per integration or 43% of the beam rate, and
       the readout waits for port A, so port B's readout follows. A
       pre-trigger window of half the ring needs more than half the beam
       rate. At 43% the writer reaches the slot of window block k before its
       release for k above about 3,090 and drops about 1,000 blocks of new
       records (counted and flagged), while the window is sent whole.
       Section 9.3 gives the pre-trigger argument at the beam rate only, and
       section 5 of the interface document and section 8.1 of the
       specification give the 240-frame figure without the readout rate. The required
       integrations of 0.1 s and longer do not meet the case.
     - minor
     - Documented, RTL unchanged. Specification section 9.3 gives the
       readout rate beside dumps from runs at 240 and 320 frames (43% and
       64% of the beam rate), the rule that a window is
       read before the writer returns when the rate exceeds about
       (P + Q) / (8,192 + Q), and 320-frame integrations as the shortest
       beside which a half-ring window is read in time; section 8.1 and
       section 5 of the interface document refer to it.
     - ``test_readout_rate_beside_shortest_dumps`` (strict expected failure:
       3 transient frames against 7.0 beam frames, the 240-frame case the
       rule excludes) and ``test_readout_rate_beside_320_frame_dumps``
       (passes, 6 against 9.4).
   * - DR-35
     - Beside beam frames the readout is held to exactly the beam rate and
       has no margin. A transient frame fits only once the FIFO holds at
       most 966 words, which is 17.8 us after a beam frame commits, and the
       one-frame buffer is refilled only after the frame writer has read it,
       in 30.7 us at a word every three cycles. Each port therefore sends
       one transient frame per packet period (8 in 8 periods), and time lost
       to a dump or a held port is never made up. DR-28 names the wire
       (81.6%) as the bound, and it cites ``test_transient_at_load`` as
       readout at the beam rate, but that test offers a word every eight
       cycles, which fills a buffer in a whole packet period. In its run the
       frames start 102.8 to 176.3 us apart, and at that spacing 6 transient frames
       leave in 8 periods.
     - minor
     - Documents corrected. DR-28 now names the FIFO room rule and the
       refill of the single buffer as the bound and cites the test at a
       word every three cycles. Section 9.3, rule 2, states that beside
       beam frames the readout runs at exactly the beam rate with no
       margin and that time lost to a dump or a held port is not made up,
       and the end of section 9.3 says that such time comes off the
       writer's lead. Section 9.2 gives the refresh share that the
       full-length run measured (one refresh each 5.28 us, 1.9% of the
       cycles) beside the 0.9% of one refresh each 7.8 us, and the budget
       closes at 53.8% with eight beams and 60.3% with nine. The RTL is
       not changed. A second frame buffer per port (two more DP16KD each)
       would let the fill overlap the write and give the readout a margin.
       ``test_transient_at_load`` still offers a word every eight cycles.
     - ``test_readout_keeps_beam_rate_beside_beams`` (8 frames in 8 periods
       on each port) and ``test_beam_rate_check_rejects_slower_words``
       (6 in 8 at a word every eight cycles).
   * - DR-36
     - The readout releases a block, and with the last one closes the
       window, once both ports have taken its 1,024 words into their
       buffers. Both buffers then still hold the last frame, which the frame
       writer reads out no earlier than 20.9 us later, and more than 100 us
       later behind beam and dump frames. TRANSIENT_STATUS.window_open reads
       0 while frames of the window are still to leave, against the interface outcome that a
       window is open until its last block has been sent or omitted. A host
       that disables a port or resets the transmitter on seeing the window
       closed loses those frames, counted in FRAMES_DROPPED only. The early
       release itself is safe, because each buffer holds its own copy.
     - minor
     - window_open is kept as it is. TRANSIENT_STATUS bit 3 (buffered)
       reads 1 while the transient buffer of either port holds a frame that
       its frame writer has not read out or dropped. The network unit
       registers it from both buffers, and it passes one arrival register
       in ``bfc_core`` and the register file's own. The interface document
       and section 9.3, rule 3, state that a block counts as taken once its
       words are in the buffers, that window_open can fall while they hold
       its frames, and that every frame of the window has left once
       window_open and buffered both read 0.
     - ``tests/net``: ``test_window_frames_left_when_status_clear`` (port A
       holds each frame 20,000 cycles, window_open falls with both buffers
       full, buffered is 1 in every cycle in which a buffer holds a frame
       and 0 after), ``test_frames_left_check_rejects_fill_only_bit`` (the
       same check fails on a buffer whose busy state leaves out the full
       frame), and the bit against the buffers' free flags in every run of
       ``tb_net``. ``tests/regs``: TRANSIENT_STATUS with all 16 values of
       its four bits, and a planted fault that drops bit 3.
   * - DR-37
     - Step 5 of the realignment writes test mode off, and nothing after it
       looks at the data lanes. The guard of step 6 and the 16 reads of
       step 7 test only the frame lane, the arrival window and the lock.
       When the converter does not apply the off-write, the case that DR-21
       fixed for the on-write (for example a frame sent while its sample
       clock is absent), it keeps sending 0xB54 on every lane, and the
       converter joins with that word as its samples, with no loss, no
       flag and no mask bit, until the host forces a realignment. In the
       capture bench with the frame 0x00D = 0x00 of converter 1 dropped
       once, all 2,536 valid samples of converter 1 in 200 us read 0xB54 on
       all eight lanes.
     - serious
     - Fixed in ``bfc_capture_port``. After the guard of step 6, a run of
       16 reads before the join with all eight data lanes at 0xB54 holds
       the join back and returns the converter to step 1 like a failed
       alignment, which repeats the test-mode writes. The run is counted
       on the reads of step 7, one read behind the count of good reads,
       and is complete before the read that would join, so the good case
       joins as before (first valid sample 3,336.6 ns after test mode off
       for converter 1 of the nominal run with seed 1, unchanged). A
       converter input at rest reads near code 0, far from 0xB54 (-1,196),
       so antenna data does not meet the rule. Section 12.3 states the
       rule.
     - ``tests/capture/test_realign_review.py``:
       ``test_lost_pattern_off_write_keeps_converter_out`` (passes: the
       converter joins after the second test-mode-off write and none of
       its 68 valid samples up to 200 us is the pattern word, where before
       the fix 2,536 of 2,536 were) beside
       ``test_converter_data_after_realignment`` (2,536 valid samples, no
       pattern sample), and ``tests/capture`` (15 passed).
   * - DR-38
     - The writer keeps ``complete_block`` from the pass before an array
       reset until the first record of the new pass reaches it. When the
       data path starts with a count below the old one (an armed TIME_LOAD
       below the count before the reset), a trigger in those first cycles
       finds every window block up to the old ``complete_block`` complete.
       The readout reads their entries, which the clearing pass has
       cleared, and omits and counts the blocks, which the writer then
       writes. In the unit bench, with the count moved back from block 10
       to block 3, a trigger two cycles after the start omits blocks 3 and
       4, and the same trigger 200 cycles after the start sends both. The
       exposure lasts until the first record reaches the writer (24 cycles
       in the unit bench, longer in the design, where the record passes the
       downconverter, the engines and the requantizer).
     - minor
     - Fixed in ``bfc_transient_writer``. An array reset or a restart sets
       ``complete_block`` below every block and drops a completion still
       on its way, and the first record of the new pass sets it to the
       block before its own, m0 - 1. No block of the new pass counts as
       complete before the writer completes it, and a trigger before the
       first record waits for it. The writer needs neither the start
       strobe nor m0 for this. Section 9.8, point 6, states the rule.
     - ``tests/transient/test_fix_review.py``:
       ``test_trigger_in_first_cycles_after_start`` (passes: blocks 3 and
       4 sent, none omitted, where before the fix both were omitted) beside
       ``test_trigger_after_start_with_first_record_in`` (passes), and
       ``tests/transient`` (46 passed).
   * - DR-39
     - A transient frame is taken only when the transmit FIFO has room for
       it and a beam frame of its port, and a frame leaves only once it is
       whole. With the FIFOs of release 1.0 (five RAMs, 5,120 words,
       10,240 B), port A's five-beam transient frame (2,589 words) beside
       its four-beam beam frame (2,077 words) may be taken only while the
       FIFO holds at most 454 words, which the wire sends in 7.3 us, and
       the frame takes 2,598 cycles (26.0 us) to write. Each transient frame
       therefore leaves port A's wire idle for at least 18.7 us, and a
       packet period with one beam frame (33.4 us on the wire) and one
       transient frame (41.6 us) needs 93.8 us of the 81.92 us. Port B, whose
       four-beam transient frame is written in 20.9 us beside its five-beam
       beam frame, needs 88.6 us. The readout waits for both ports, so it
       runs at most at about 80% of the beam rate. Stepping the rules over
       200 packet periods gives 3 transient frames in 4 periods on port A
       (75%) and 4 in 5 on port B, so port A carries about 789 Mb/s instead
       of 916.7 Mb/s, and the readout rate of the requirements is not met.
     - minor
     - Each port's FIFO has six 1,024 x 18 RAMs, 6,144 words or 12,288 B.
       A transient frame is then taken with up to 1,478 words in the FIFO
       on either port (4,666 words of frames), which the wire sends in
       23.6 us, so port A's wire idles at most 2.3 us before its 26.0 us
       frame and port B's not at all, and a period needs 77.4 us. Stepped
       over 200 periods beside beam frames the readout keeps exactly one
       transient frame per period on each port with the buffers refilled at
       a word every three cycles (1.1 with an instant refill), the refill
       bound of DR-35. Specification section 8.1 states the take thresholds
       of each frame kind on each port (beam 4,067 and 3,555 words, dump
       2,606, transient 1,478) and section 9.3, rule 2, the rate. The fix
       costs two DP16KD.
     - ``tests/net/test_writer_model.py``: the writer rules stepped over 200
       packet periods on both ports; with 10,240 B port A sends 151 transient
       frames and port B 161, with 12,288 B both send 200
       (``test_old_fifo_falls_below_beam_rate``, ``test_fifo_keeps_beam_rate``).
       ``tests/net``, ``test_readout_keeps_beam_rate_beside_beams``: one
       transient frame in each of 10 packet periods on both ports. The
       readout rate on both ports in the full-length run of release 2.0.
   * - DR-40
     - The restart divider reduced the restart count modulo
       20 x INT_LENGTH, a fixed 20 from the eight-beam frame, and split the
       remainder by the frame's slot count. Board A runs from count 0 with
       INT_LENGTH 104,167 (0.1 s) and board B rejoins after an array reset
       at c0 = 25,000,000. Board B must put c0 in slot c0 mod 24 = 16 of
       frame c0 div 24 = 1,041,666, frame 104,163 of its integration. The
       divider gives 25,000,000 mod 2,083,340 = 2,083,260, so slot 12 and
       frame 86,802. Board B's snapshots then sit one sample period (four
       slots) from board A's, and its integrations end 17,361 frames
       (16.7 ms) from A's under the same dump labels. The ring of 7,281
       blocks needs the same division after a jump: restart block 12,207
       is slot 4,926 in epoch 1, where the bits of the block number give
       slot 12,207 mod 8,192 = 4,015.
     - serious
     - The frame's slot count (24) and the ring's block count come from the
       package. The divider reduces the count modulo 24 x INT_LENGTH and
       forms c0 mod 24, (c0 div 24) mod INT_LENGTH, and from
       m0 = c0 div 2,048 the ring slot m0 mod 7,281 and epoch
       (m0 div 7,281) mod 8, all before the expected cycle. The timing unit
       holds ``ring_slot0`` and ``ring_epoch0`` for the transient unit,
       which seeds its slot and epoch counters from them at each start.
       Specification sections 2.1, 2.2, 2.4, 6.2 and 9.5 state c mod 24,
       the labels 24 x m x INT_LENGTH and this case.
     - ``tests/regs``: ``tb_bfc_timing`` checks the divider over 320
       restarts against integer arithmetic, this case among them, and
       ``test_rejoin.py`` runs two boards with board B rejoining after an
       array reset (short second in CI, c0 = 25,000,000 with INT_LENGTH
       104,167 under ``make timing-second``). ``tests/top``,
       ``test_two_boards_rejoin_on_grid``: two boards at the top level on one
       scene, with equal snapshots and dump labels.
   * - DR-41
     - The register map has no room for beam 8. REQUANT_SHIFT[0-7] sits at
       0x028 to 0x02F, SATURATIONS[0-7] at 0x030 to 0x037 and DUMP_CONTROL
       at 0x038. With nine beams the shift decode covers 0x028 to 0x02F
       only, so beam 8's shift is never decoded and stays at 16. Beam 8's
       shift and SATURATIONS[8] fall on 0x030 and 0x038: a read of 0x030
       returns beam 8's shift instead of SATURATIONS[0], a write to 0x030
       meant for beam 8 clears SATURATIONS[0], a read of 0x038 returns
       DUMP_CONTROL, and every write of DUMP_CONTROL clears SATURATIONS[8],
       which no read can see.
     - serious
     - REQUANT_SHIFT[0-8] moves to 0x0C0 to 0x0C8 (block 0x0C0 to 0x0CF) and
       SATURATIONS[0-8] to 0x0D0 to 0x0D8 (block 0x0D0 to 0x0DF). 0x028 to
       0x037 are unmapped, and DUMP_CONTROL, DUMPS_SENT and DUMPS_DROPPED
       stay at 0x038 to 0x03A. The register file checks at elaboration that
       no two address blocks overlap, and VERSION reads 0x00020000
       (interface document section 4.2).
     - ``tests/regs``: every beam's shift written and read back and every
       beam's saturation count raised and cleared over SPI, 0x028 to 0x037
       reading 0; ``test_overlapping_blocks_fail_elaboration`` (a map with
       overlapping blocks is refused by Verilator, Icarus and Yosys).
       ``tests/top``, saturation scenario: nine SATURATIONS registers against
       the model.
   * - DR-42
     - Frame and buffer sizes assumed four beams. The UDP framer fixed the
       payload at 4,112 B and took a transient frame to be a beam frame of
       that size, the transient reserve was two four-beam frames
       (2 x 2,077 words), each port's transient buffer held 1,024 words and
       the records to the transient unit were 128 bits. Port B's five-beam
       beam frame (5,178 B in the FIFO) would leave with UDP length 4,120
       and IPv4 length 4,140 and be cut after 4,154 B, inside sample 409 of
       512. Port A's five-beam transient frame (1,280 words) would run past
       its buffer onto the frame's first 256 words, and beam 8 had no bits
       in a record.
     - serious
     - Frame words per port and kind follow from the beam counts of the
       package: beam frames of 2,077 words on port A and 2,589 on port B,
       transient frames of 2,589 on port A and 2,077 on port B, dump frames
       of 1,461. Every length field comes from the frame's payload (4,112,
       5,136 or 2,880 B), and the reserve behind a dump or transient frame
       is the port's own beam frame. Port A's transient buffer holds 1,280
       words in three DP16KD, and records are 144 bits (specification
       sections 7.2, 7.4, 7.5, 8.1 and 9.8).
     - ``tests/top/test_top_checks.py``,
       ``test_length_fields_of_every_frame_kind``: every frame kind on each
       port checked for its IPv4 total and UDP lengths, and every frame of
       the nine-beam scenarios against the model. ``tests/net``,
       ``test_checker_rejects_wrong_lengths``.
   * - DR-43
     - The slot grid starts at the label of the first sample read, c0 less
       the pin latency of three slots, and the restart divider reduced that
       label as a 64-bit count. A board started by an armed TIME_LOAD of 0
       (board A of specification section 2.4), INT_LENGTH 104,167, has the
       label 2^64 - 3. Because 2^64 mod 24 = 16, the divider gives slot 13
       and frame 100,408 of the integration, where label -3 lies in slot 21
       of frame 104,166. Count 0 then sits in slot 16, and every count c in
       slot (c + 16) mod 24, so the board's snapshots fall at b mod 6 = 2.
       At c = 25,000,000 that board is in slot 8 of frame 100,405, while
       board B, rejoined there after an array reset, is in slot 16 of frame
       104,163. The two boards' snapshots are two sample periods apart and
       their integrations end 3,758 frames (3.6 ms) apart. TIME_LOAD 1 and
       2 fail the same way. A set of boards all started at 0 agrees with
       itself, but each board that is later reset rejoins on the other
       grid. Release 1.0 had the same fault on 20 slots (2^64 mod 20 = 16).
     - serious
     - Fixed. The divider reduces c0 itself, r = c0 mod (24 x INT_LENGTH),
       and takes the phase of the first label as r - 3 modulo
       24 x INT_LENGTH (r + 24 x INT_LENGTH - 3 for r below 3), so count c0
       sits in slot c0 mod 24 and frame (c0 div 24) mod INT_LENGTH for every
       c0. Specification section 2.4 states the rule and the case of a start
       at 0. ``bfc_timing`` divides c0 and steps the result back by the pin
       latency.
     - ``tests/regs``: ``test_rejoin_short_second`` (board A started at count
       0, board B rejoined) and ``test_wrapped_label_fails_rejoin`` (a planted
       copy of the old rule fails it), and the divider check of
       ``tb_bfc_timing`` over 320 restarts.
   * - DR-44
     - Specification section 10.3 still closed the SDRAM budget of eight
       beams. It gave nine beams at most 58.8% of the bus cycles and called
       that within the 53.14% of section 9.2, but section 9.2 gives 59.46%,
       and 59.54% with refresh at its bound, and 58.8% is above 53.14%.
       Recomputed, 2 x 9 bursts of at most 262 cycles in 8,192 cycles are
       57.57% and a refresh of 10 cycles once in 508 cycles is 1.97%, 59.54%.
       The section's own formula, 56.25% / (256/262 x (1 - 10/508)), gives
       58.7%, 0.8 points low, because it charges refresh to the busy cycles
       only. The section also said that the eight bursts of a 512-record
       block share one row, while the block in slot 0 is bursts 0 to 8, of
       which burst 8 lies in row 1 of bank 0. No budget fails, since both
       figures are below 70% and every burst precharges its bank.
     - minor
     - Documents corrected. Section 10.3 closes the nine-beam budget at
       59.54% as section 9.2 does, says why the divided figure is low, and
       states that a block of nine bursts spans two rows at no cost.
     - No test applies. The arithmetic is in specification sections 9.2 and
       10.3.
