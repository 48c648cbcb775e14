# Four-state reset check

This check simulates the RTL in Icarus Verilog, where every flop starts unknown, and shows that reset
leaves no control output at X or Z. The testbench drives every input to a known value, with all ready
inputs low and `tap_tms` high. It holds `rst_n` and `s_axi_aresetn` low for eight `clk` cycles and pulses
`tap_trst_n` low while `tap_tck` stays parked low, so that only the asynchronous clear can set the TAP.
Both resets are then released in the same cycle and the block is left idle for 64 cycles.

Each control output is sampled in the middle of every cycle of that window, from its first accepting
cycle on.

| Outputs | Checked from |
| --- | --- |
| `fwd_chk_valid`, `fwd_valid`, `fwd_squash_valid`, `drn_valid`, `cmt_release`, `s_axi_phase`, `tap_tdo` | The first cycle in which the core accepts a transfer, one cycle after `rst_n` is first sampled high |
| `s_axi_awready`, `s_axi_wready`, `s_axi_bvalid`, `s_axi_arready`, `s_axi_rvalid` | The cycle after the third `axi_clk` rising edge after the restart, found from `s_axi_phase` |

The AXI handshake flops are clocked by `axi_clk`, which is held low while both resets are asserted, so
they are reset only by the first `axi_clk` edges after the restart. The check fails on any unknown sample,
on an output group that was checked in fewer than half of the window's cycles, and on a message from an
RTL assertion.

## Running it

```
make xcheck
```

The script compiles the sources listed in `design.json` with `iverilog -g2012`, together with the macro
and clock-gate models in `sim/`. It prints a table of samples per output and ends with an `XCHECK PASS` or
`XCHECK FAIL` line, and it exits non-zero on a failure or when Icarus cannot compile the RTL. Output goes
to `build/checks/xcheck/`. The variable `XCHECK_RTL` names a folder whose files take the place of the RTL
files of the same name, which is how a modified copy is tried without touching `rtl/`.

## Icarus and the RTL

Icarus Verilog 13.0 aborts during elaboration on a member select of an element of an unpacked array of
packed structures. This occurs twice in `rtl/lsq_search.sv`, at `held[p].lq_idx` and `slot[s].lq_idx`:

```
rtl/lsq_search.sv:260: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
Aborted
XCHECK FAIL: Icarus cannot compile the RTL
```

`make xcheck` therefore fails on the RTL as it stands. We ran the testbench with a copy of
`lsq_search.sv` under `build/checks/` in which each element is first copied into a `request_t` variable
and the field is read from that. Everything else compiles unchanged, and that run passes.

| Output | Checked | Unknown |
| --- | --- | --- |
| `fwd_chk_valid`, `fwd_valid`, `fwd_squash_valid`, `drn_valid`, `cmt_release`, `s_axi_phase`, `tap_tdo` | 64 cycles each | 0 |
| `s_axi_awready`, `s_axi_wready`, `s_axi_bvalid`, `s_axi_arready`, `s_axi_rvalid` | 58 cycles each | 0 |

## Failing trial

We removed the reset from the read-channel flops of a copy of `rtl/lsq_axi_regs.sv` under
`build/checks/`, so that `s_axi_arready` and `s_axi_rvalid` were loaded from `read_pending` alone. With
`s_axi_rready` low, `read_pending` keeps the unknown value of `s_axi_rvalid`, and the check failed:

```
s_axi_awready            58        0              -
s_axi_wready             58        0              -
s_axi_bvalid             58        0              -
s_axi_arready            58       58        cycle 7
s_axi_rvalid             58       58        cycle 7
XCHECK FAIL: 2 of 12 control outputs unknown or not checked after reset
```

The script exited with status 1.
