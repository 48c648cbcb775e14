# Harpenden-LSQ

Harpenden-LSQ is the load-store queue of one out-of-order core, built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts. Each cycle it takes three load addresses, two store addresses and two store-data
words, forwards store data to loads, checks memory ordering, and drains two committed stores to the L1 data
cache. A counting signature (four partitions of 64 saturating counters) lets most loads skip the search of
the store queue. Store addresses and data sit in eight 64x64 two-port register-file macros.

![Placed layout of run place4: the eight macros in the north-east, logic to the west and south](runs/place4_layout.png)

**Status: not signed off.** The RTL, its testbench and reference model, the Murphi models
(`make model`, `doc/models.rst`), the constraints by mode and the flow through detailed placement are in
place and run, and so are the project's four-state reset check (`make xcheck`) and scan shift simulation
(`make scan-shift`, on the placed netlist). A clock tree and global route exist (run cts5); no detailed route, GDS or whole `signoff run` has
been made yet, so every layout, power and IR target below is still open, and RTL freeze is not declared. The
specification and the interface specification are in `doc/`, with the design review in
`doc/design_review.rst`.

## Targets and measured results

Figures name the run that made them: bench runs are those of `make test` (`signoff run --only
lock,design,bench`), and flow runs are recorded in `runs/`. Placed slack uses ideal clocks and the
typical-only macro view, so it is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| stores drained | at least 1950 per 1000 cycles | 1990 | bench `workload` |
| searches | at least 950 per 1000 cycles | 979 | bench `workload` |
| forwarding latency | at most 7 cycles | 7 | bench `latency` |
| core clock | 1111 ps at SS, 0.63 V, 100 C | worst setup -45.4 ps placed (func), +987.5 ps (shift) | place4 |
| placed cells | about 50,000 | 70,341 at `SQ_DEPTH` 64, the smallest allowed depth | place4 |
| utilisation | 54%, 4:3 outline | 47.83% placed (51.0 to 57.4% projected once routed), core 184.68 x 138.51 um | place4 |
| SLVT share | at most 35% of cells | 7.8% of placed cells | place4 |
| full scan | chains through every scanned flop | 16 chains of 666 or 667 flops, 10,668 flops; 4096 bits shifted through and returned | place4, `make scan-shift` |
| known outputs after reset | no control output unknown | all 12 control outputs known in every cycle of the idle window | `make xcheck` |
| pin sides, layers, macro orientation | as the floorplan | all 996 pins on their edges, signals M2 to M7, macros MY | place4 (`scripts/check_floorplan.tcl`) |
| constraints | locked budgets, uncertainty, derates | `sdc`, `constrained`, `exceptions` pass | `signoff run --early` on place3 |
| skew, insertion delay | 80 ps, 350 ps (420 ps through the divider) | 66 ps among `clk` registers; insertion 365 ps (`clk`) and 847 ps (`axi_clk`) at SS, from the flow's timing, not the project's script | cts5 |
| hold | clean at both corners | func -485.2 ps (slow), -287.0 ps (fast), from `clk` into `axi_clk` registers; setup -13.7 ps after global route | cts5 |
| static IR drop | 2.4% per rail at the workload's power | not measured | none |
| sign-off | SIGNOFF PASS | not run in full | none |

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/lsq.toml --only lock,design,bench,mutants` |
| `make ci` | what `.ci/run` runs: the test command, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan rules |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI; needs the Debian package `rumur`) |
| `make xcheck` | four-state simulation in Icarus: no control output is unknown after reset |
| `make scan-shift` | a pattern shifted through all 16 scan chains of the placed netlist |
| `make synth floorplan place` | the flow stages, each saving its database under `build/flow/` |
| `make early check-floorplan` | `signoff run --early` on the placed database, and the floorplan rules |

Tools: the installed `signoff` command (version 1.6d) is the project's sign-off and is needed for `make test`;
Verilator, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the ASAP7
platform of the flow. Only `SIGNOFF PASS` from a whole `signoff run` counts as signed off.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the macro and of the kit's clock gate, for simulation only |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models |
| `flow/` | flow settings, hook scripts and constraints by mode |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks of what the sign-off command does not measure |
| `doc/` | specification, interface specification, design review, integration notes, model notes |
| `runs/` | the table of runs, run records and the layout picture |
| `tests/` | test inputs written here (`cases/`) and deliberate faults (`faults/`) |
