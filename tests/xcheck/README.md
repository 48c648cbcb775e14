# Four-state reset check

This check simulates the RTL in Icarus Verilog and shows that reset leaves no control output at X or Z,
and that the AXI handshake outputs are low while the AXI registers are in reset. The testbench drives
every input to a known value, with all ready inputs low and `tap_tms` high. It holds `rst_n` and
`s_axi_aresetn` low for eight `clk` cycles and pulses `tap_trst_n` low while `tap_tck` stays parked low,
so that only the asynchronous clear can set the TAP. Both resets are then released in the same cycle
and the block is left idle for 64 cycles.

Cycle n is the `clk` cycle that begins at the n-th rising edge of `clk`, and every output is sampled in
the middle of its cycle. Both resets are sampled low at edges 1 to 8 and high from edge 9, so cycle 9 is
the first cycle in which the core accepts a transfer.

| Outputs | Check | Cycles |
| --- | --- | --- |
| `fwd_chk_valid`, `fwd_valid`, `fwd_squash_valid`, `drn_valid`, `cmt_release`, `s_axi_phase`, `tap_tdo` | Known | 9 to 72 |
| `s_axi_awready`, `s_axi_wready`, `s_axi_bvalid`, `s_axi_arready`, `s_axi_rvalid` | Exactly 0 | 3 to 8 in reset, then the restart hold up to the third `axi_clk` rising edge after the restart (9 to 14) |
| `s_axi_awready`, `s_axi_wready`, `s_axi_bvalid`, `s_axi_arready`, `s_axi_rvalid` | Known | The cycle after that third edge, found from `s_axi_phase`, to 72 (15 to 72) |

The AXI outputs are held to 0 from cycle 3 because `core_rst` is loaded at edge 1 and the second flop of
the `s_axi_aresetn` synchroniser at edge 2, so `divider_stop` is known from edge 2, and the gate's latch
takes the enable in the low phase after it, which makes edge 3 the first `axi_clk` edge that the RTL
guarantees in reset. The divider's gate is enabled while the divider is stopped, so `axi_clk` runs at the
`clk` rate during the double reset and every AXI register loads its reset value there. After the
restart the registers are held in reset for two more `axi_clk` edges.

The check fails on any unknown sample in a known window, on any sample other than 0 in a zero window,
on an output group that was checked in fewer than half of the idle cycles, on an AXI output with fewer
samples in reset than cycles 3 to 8 or with no sample in the restart hold, and on a message from an RTL
assertion.

## Power-up states

Every flop starts at X in the first run. In that run Icarus takes the else branch of the divider's gate
register while `divider_stop` is X and treats the first X edge of `axi_clk` as a rising edge, so the
AXI registers are reset in cycles 1 and 2 whatever the divider does. A divider that stops `axi_clk`
through the double reset therefore passes that run.

The second run (`+power_up=stopped`) forces the reset register, the synchroniser and the gate register
into the stopped state, with the gate closed, and the AXI handshake flops to 1, and releases them before
the first edge. The rest of the flops start at X. This is a state the silicon can power up in, and the
run fails when the AXI registers see no clock edge in reset. The force names `dut.core_rst`,
`u_clock_divider.u_aresetn_sync`, `u_clock_divider.gate_open` and the handshake flops of `u_axi_regs`,
so a rename in the RTL must be followed here.

## Running it

```
make xcheck
```

The script compiles the sources listed in `design.json` with `iverilog -g2012`, together with the macro
and clock-gate models in `sim/`, and runs both power-up states. For each it prints the known table and
the zero table and ends with an `XCHECK PASS` or `XCHECK FAIL` line. It exits non-zero when either run
fails or when Icarus cannot compile the RTL. Output goes to `XCHECK_OUT` (default
`build/checks/xcheck/`). The variable `XCHECK_RTL` names a folder whose files take the place of the RTL
files of the same name, which is how a modified copy is tried without touching `rtl/`. Note that the
"first unknown" column counts from cycle 9 as cycle 1, while the "first not 0" column uses the cycle
numbers above.

## Icarus and the RTL

Icarus Verilog 13.0 aborts during elaboration on a member select of an element of an unpacked array of
packed structures (`failed assertion base_index.size()+1 == net->packed_dimensions()`). `rtl/lsq_search.sv`
therefore copies each `held` and `slot` element into a `request_t` variable and reads the field from
that. With this, the RTL as it stands compiles in Icarus 13.0 and `make xcheck` passes on it.

## Results

| RTL | X power-up | Stopped power-up | Exit status |
| --- | --- | --- | --- |
| `rtl/` with the divider's gate enabled while stopped | PASS, 12 zero samples per AXI output, 0 not 0 | PASS, 12 zero samples per AXI output, 0 not 0 | 0 |
| Previous `lsq_clock_divider.sv`, gate closed while stopped | PASS | FAIL, all five AXI outputs at 1 in cycles 3 to 10 | 1 |
| `lsq_axi_regs.sv` without reset on the read channel | FAIL, `s_axi_arready` and `s_axi_rvalid` unknown in all 70 checked cycles | FAIL, `s_axi_rvalid` at 1 in cycles 3 to 14 | 1 |

Each known row of the passing runs has 64 samples for the core group and 58 for the AXI outputs, with 0
unknown. The two failing trials were run with `XCHECK_RTL` pointing at a copy of the changed file, and
the rest of the RTL unchanged.

With the previous divider, `axi_clk` stays low from edge 2 until the restart, and the handshake flops keep
their power-up value of 1 until the first `axi_clk` edge after it, at edge 11. The stopped run ended as
follows:

```
output                reset  restart    not 0    first not 0
s_axi_awready             6        6        8        cycle 3
s_axi_wready              6        6        8        cycle 3
s_axi_bvalid              6        6        8        cycle 3
s_axi_arready             6        6        8        cycle 3
s_axi_rvalid              6        6        8        cycle 3
XCHECK FAIL: 5 of 5 AXI outputs not 0 or not checked in reset and restart
```

The script exited with status 1. With the read-channel reset removed, `read_pending` keeps the unknown or
forced value of `s_axi_rvalid` because `s_axi_rready` is low, and the X run reported:

```
s_axi_arready            58       58        cycle 7
s_axi_rvalid             58       58        cycle 7
s_axi_arready             6        6       12        cycle 3
s_axi_rvalid              6        6       12        cycle 3
XCHECK FAIL: 2 of 12 control outputs unknown or not checked after reset
XCHECK FAIL: 2 of 5 AXI outputs not 0 or not checked in reset and restart
```

A third trial, with the zero window moved to start after reset, failed with 0 samples in reset. Note that
the X run alone cannot show a divider that stops `axi_clk` in reset, for the reason given above.
