# Trigger at a start of the data path

## Cause

The timing unit starts the slot grid at the expected PPS cycle and sends the
start strobe, which carries the first count read, three array cycles later.
At a start from the stopped state `running` rises with the grid, at an armed
restart the grid is re-phased under a `running` that stays high. The
transient unit began its clearing pass, and ended every window, only at the
strobe. A trigger seen in the three cycles before it was therefore taken: it
cleared the drop flag, showed an opening window, and the strobe ended the
window before the readout took it. Nothing was sent, omitted or counted in
TRIGGERS_IGNORED, against interface 6.1.

## Fix

Commit a803406 brings the timing unit's `start_pending` register, high in
exactly the cycles between a start and its strobe, out of `bfc_timing` and
`bfc_regs`. `bfc_core` passes it through one arrival register beside the
start strobe, and `bfc_transient` takes no trigger while it is high, so each
such trigger is counted as ignored. `tb_bfc_timing` checks the new output
against its cycle model (planted fault `start_pending_only_at_restarts` in
`tests/regs/test_regs.py`), and `tests/transient/test_start_pending.py`
checks the unit's response.

## Runs

`tests/top/test_top_trigger_at_start.py` (case `trigger_at_start`,
`tb/README.md` 5.6) sweeps pin edges across three starts from the stopped
state (E1, E3, E5) and three armed restarts (E2, E4, E6), with one edge in
each of the three cycles before the strobe for each kind. Its test file was
copied, uncommitted, into a checkout of d156721 and run there, and run on
a803406 as committed.

| Start | d156721 | a803406 |
|---|---|---|
| E1, E3, E5 | TRIGGERS_IGNORED advanced by 2 over 3 rising edges, TRANSIENT_STATUS 0x2 | advanced by 3 |
| E2, E4 | advanced by 1 over 2 rising edges, TRANSIENT_STATUS 0x2 | advanced by 2 |
| E6 (count jump) | run stopped at 1,988.56 us by the unit's window-start check | advanced by 2 |

Lines of the run on d156721:

```
[1988560000] %Error: bfc_transient.sv:405: Assertion failed in bfc_tb_top.dut.u_core.u_transient: transient: window start 36593 blocks from the tracked block
E1 (start from the stopped state): TRIGGERS_IGNORED advanced by 2 over 3 rising edges in cycles -6 (stopped), 1 (pending), 11 (clearing)
E2 (armed restart): TRIGGERS_IGNORED advanced by 1 over 2 rising edges in cycles 3 (pending), 11 (clearing)
```

At the count jump of E6 the trigger taken on d156721 also named a window
start 36,593 blocks from the writer's tracked block, which the unit's own
simulation check stops on. On a803406 the run passed in 46 to 61 s of test
time on a shared machine. The unit test failed once with `!start_pending`
removed from `trigger_taken` (the first trigger inside the pending cycles
opened a window).

## Not checked

The sweep places its edges from the planned start cycle (the array edge
20 ns after the reference edge, `tb/README.md` 4.2) and checks them against
the unit's trigger probe, but no probe of `running` or `start_pending` is
read. It runs without converter stimulus, so no block is valid, and it does
not cover a window that is already open at an armed restart. The test needs
the RTL's probes and does not run on the netlist.
