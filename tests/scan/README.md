# Scan shift simulation

This check shifts a known pattern through all 16 scan chains of the placed netlist and compares what
comes out of `scan_out` with what went into `scan_in`. It covers the chains that the flow stitches after
global placement, which sign-off does not trace.

The netlist is written from the placed database with OpenROAD. The same session follows each chain back
from its `scan_out` port through buffers, the `HB` delay cells, inverters and the `SI` pins of the scanned flops to its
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
make scan-shift SCAN_DB=build/flow/3_place.odb
```

`SCAN_DB` defaults to `3_place.odb` of the flow's build folder. The script simulates with Icarus Verilog,
the macro model in `sim/` and the kit's standard-cell models from
`$FLOW_HOME/platforms/asap7/verilog/stdcell/`. The kit has models for its RVT cells only, so
`tests/cells.sh` makes run-time copies for the LVT and SLVT names under `build/checks/scan/cells/`, the
same copies that the memory test on the netlist uses. The copies give every flop and latch output 10 ps.
The cells otherwise have no delay, so behind a clock tree a flop could take its neighbour's new value at
the same edge and the chain would appear one flop short. The run takes about four minutes, most of it in
simulation. It ends with a `SCAN PASS` or `SCAN FAIL` line and exits non-zero on a failure. Setting
`SCAN_NETLIST` simulates another netlist against the chains traced in the database, which is how a
damaged copy is tried.

## Results

On `build/flow/3_place.odb` the chains hold all 10,668 scanned flops, and every chain returned its
pattern with the delayed cell models. The run took 3 minutes.

| Chains | Flops each | Returns the pattern |
| --- | --- | --- |
| 0, 4, 8, 12 | 666 | as shifted in |
| 1 to 3, 5 to 7, 9 to 11, 13 to 15 | 667 | inverted |

```
SCAN PASS: 4096 bits returned through 16 chains
```

## Failing trials

We repeated the trials on the netlist of `build/flow/3_place.odb` with the delayed cell models. Two copies
of the written netlist were made under `build/checks/bad/`, each with one chain connection damaged in
chain 13, and simulated against the chains traced in the database:

```
SCAN_DB=build/flow/3_place.odb SCAN_OUT=build/checks/bad/scan-short \
  SCAN_NETLIST=build/checks/bad/scan_short.v tests/scan/run.sh
```

In the first copy the `SI` pin of `cmt_ld_count_r[0]` was moved to the net ahead of the flop before it,
`u_load_cam.g_check[0].above_q[68]`, so the chain became one flop shorter than traced:

```
chain 13: scan_out is 1 at shift 669, expected 0
chain 13:  667 flops,     inverting, 128 of 256 bits wrong
SCAN FAIL: 128 wrong and 0 unknown of 4096 bits
```

In the second copy the `SI` pin of `cmt_ld_count_r[1]` was left unconnected, and chain 13 returned only X:

```
chain 13: scan_out is x at shift 667
chain 13:  667 flops,     inverting, 256 of 256 bits wrong
SCAN FAIL: 0 wrong and 256 unknown of 4096 bits
```

Both runs exited with status 1, and the other 15 chains passed in each.
