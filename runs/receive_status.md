# Receive Status and Register Reads

Three faults of release 2.0 (commit 086a210) were found on the pins of the nine-beam
top level against the interface document. None corrupted beam or covariance data. They
were mended in one RTL change (commit f0ec891), and `tests/top/test_top_link_and_reads.py`
(`tb/README.md`, section 5.5) checks each of them from the documents.

## 1 Faults and Causes

| Fault | Cause | Mend |
|---|---|---|
| RX_FRAMES[p] kept its count through the receive reset and counted on from it | the Gray frame counter of `bfc_rgmii_rx_status` took only the power-on reset on both sides | both sides take the receive reset, and the array side stays in reset until the receive side has left its own |
| a port took frames for about 10 us after its receive clock stopped, while STATUS.link read 0 after 4 array cycles | `bfc_rgmii_rx_status` kept a watchdog of its own, 1,024 array cycles on a heartbeat bit, for the frame decision, the transient readout and the MAC's link view | the watchdog is removed and the register block's clock monitor presence, the rule of STATUS.link, drives the port |
| SPI reads returned the last word read while the PLL was unlocked | the register bus cleared its read word in a synchronous reset, and a loss of lock stops the array clock as it asserts the power-on reset | the read word clears asynchronously with por_n |

The read word is the only array-clock register that the SCK domain samples, so no other
path of that kind exists. The change removed 36 flip-flops (57,881 after synthesis).

## 2 Testbench Runs

`python3 -m pytest -n 3 tests/top/test_top_link_and_reads.py` was run on commit 086a210
with the new tests and on the mended design. On 086a210 every design run failed, as
below, and the three design-free tests of the checks passed. On commit 0eb3903 all 11
tests passed in 3 min 9 s.

| Test | Reported on 086a210 |
|---|---|
| `test_receive_reset_clears_rx_frames` (4 runs) | RX_FRAMES[p] read 3 at 2 us and 22 us into the reset and after the release, and 5 after two new frames. With RXC stopped it also read 3 at 10 us after the release and with RXC running again. |
| `test_frame_decision_follows_status_link[packet_after_stop]` | port B's packet of count 75,005,952, formed 5.5 us after the stop, was sent, and started on the wire 31.85 us after the stop |
| `test_frame_decision_follows_status_link[frame_on_wire]` | FRAMES_SENT[A] read 4 where 3 frames left whole with the link up, FRAMES_DROPPED[A] read 1 where 2 were not sent whole |
| `test_reads_return_zero_while_pll_unlocked` | ID, INT_LENGTH and STATUS read 0x000047F3 2 us after the stop, the STATUS word read before it |

The unit testbench of the network unit (`tests/net`) had expected the old count through
a receive reset. It now gives the clock monitor's presence to the unit and expects the
count to restart, and `tests/net` and `tests/regs` passed on the mended design.

## 3 Layout

The mended RTL was placed and routed by `make release` (run R58,
`runs/full_size_pnr.md`, section 18).
