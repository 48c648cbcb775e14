# Scan shift simulation

This check shifts a known pattern through all 16 scan chains of the placed netlist and compares what
comes out of `scan_out` with what went into `scan_in`. It covers the chains that the flow stitches after
global placement, which sign-off does not trace.

The netlist is written from the placed database with OpenROAD. The same session follows each chain back
from its `scan_out` port through buffers, inverters and the `SI` pins of the scanned flops to its
`scan_in` port, and records the chain's length and whether it inverts. ASAP7's `SDFHx1` has only a `QN`
output, so every flop inverts, and a chain with an odd number of flops and inverters returns the pattern
inverted. The trace fails if a chain meets any other cell, reaches a flop twice or ends on an undriven
net, and if some scanned flop lies on no chain.

The testbench holds `scan_mode` and `scan_en` at 1, drives every other input to a known value and shifts at
100 MHz. Each chain gets its own pseudo-random sequence, so that crossed or merged chains show up. A bit
driven before clock edge *k* must appear at `scan_out` before edge *k* + *L*, where *L* is the chain's
length, inverted if the chain inverts. The first 256 bits that come out of each chain are compared, and any
mismatch, X or Z fails the check.

## Running it

```
make scan-shift
make scan-shift SCAN_DB=build/flow4/3_place.odb
```

`SCAN_DB` defaults to `3_place.odb` of the flow's build folder. The script simulates with Icarus Verilog,
the macro model in `sim/` and the kit's standard-cell models from
`$FLOW_HOME/platforms/asap7/verilog/stdcell/`. The kit has models for its RVT cells only, so the script
makes run-time copies for the LVT and SLVT names under `build/checks/scan/cells/`. The run takes about
four minutes, most of it in simulation. It ends with a `SCAN PASS` or `SCAN FAIL` line and exits non-zero
on a failure. Setting `SCAN_NETLIST` simulates another netlist against the chains traced in the database,
which is how a damaged copy is tried.

## Results

On `build/flow4/3_place.odb` the chains hold all 10,668 scanned flops, and every chain returned its
pattern.

| Chains | Flops each | Returns the pattern |
| --- | --- | --- |
| 0, 4, 8, 12 | 666 | as shifted in |
| 1 to 3, 5 to 7, 9 to 11, 13 to 15 | 667 | inverted |

```
SCAN PASS: 4096 bits returned through 16 chains
```

## Failing trials

We made two copies of the written netlist under `build/checks/` and damaged one chain connection in each,
at the `SI` pin of `u_load_cam.candidate_tag[0][0]` in chain 14.

In the first copy the pin was left unconnected. Chain 14 returned only X:

```
chain 14: scan_out is x at shift 667
chain 14:  667 flops,     inverting, 256 of 256 bits wrong
SCAN FAIL: 0 wrong and 256 unknown of 4096 bits
```

In the second copy the pin was moved to the net ahead of the previous flop, so that the chain skipped
`u_load_cam.fwd_squash_lq_idx[3]` and became one flop shorter:

```
chain 14: scan_out is 0 at shift 667, expected 1
chain 14:  667 flops,     inverting, 133 of 256 bits wrong
SCAN FAIL: 133 wrong and 0 unknown of 4096 bits
```

Both runs exited with status 1, and the other 15 chains passed in each.
