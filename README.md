# Harpenden-LSQ

Harpenden-LSQ is the load-store queue of one out-of-order core, built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts. Each cycle it takes three load addresses, two store addresses and two store-data
words, forwards store data to loads, checks memory ordering, and drains two committed stores to the L1 data
cache. A counting signature (four partitions of 64 saturating counters) lets most loads skip the search of
the store queue. Store addresses and data sit in eight 64x64 two-port register-file macros.

![Routed layout of release 1.2 (run release4), which releases 1.3 and 1.4 keep wire for wire: the eight register files in the north-east, logic to the west and south, the clock pin at the south-west corner](runs/release4_layout.png)

**Release 1.4 is signed off as run release8 (`runs/release8.rst`), the revised flow with the AXI reset
mend.** A clean clone of commit f34ef85 with an empty build folder and an empty `HOME` built the design to
its final database with `make swap`. Fast-forwarded to commit 549ef3b, which adds only the record of run
power8 (`runs/signoff.csv` among it), the clone ran `make signoff` (exit 0, full run `SIGNOFF PASS lsq: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, then `make checks`, `make xcheck`,
`make scan-shift` and `make mbist-netlist`), `signoff run signoff/lsq.toml --release` on the same build
(the same verdict), `make views` (exit 0, 25 min), `make model-compare` (`PASS model-compare: every port group within 5 ps`) and `make model-compare-fault` (the check failed on the moved arc, as it must). Its routed and final databases are bit for bit run
power8's. The earlier release 1.4, run release7 at commit c6230fc, carries the AXI reset weakness below.
Release 1.3 was run release6 (commit 34fc67e), and release 1.2 run release4 (commit 0b46575). To rebuild a
release, check out its commit.

A weakness of release 1.4 as first signed off (run release7) was found by a probe and is mended in
commit 5752f32. While both resets were asserted, the clock divider held `axi_clk` stopped, so the AXI
registers, which are reset synchronously on `axi_clk`, kept their power-up values, and `s_axi_arready` or
`s_axi_rvalid` could stay high through the reset. The sign-off build's RTL bench, run by hand with
Verilator's random initial values over 30 seeds, failed 48 of its 360 runs with `AXI valid or ready high
in reset`, and release7's own final database with 504 unconnected tie cells added failed sign-off's
gate-level simulation the same way; release7's pass had rested on the start states that its netlist
happened to get. The divider's gate is now also enabled while both resets stop the divider, so the AXI
registers load their reset values at the `clk` rate (specification, section Resets). With the mend the
same 360 runs pass, and `make xcheck` holds the five AXI handshake outputs at 0 from the third `clk` edge
of the double reset, failing on the old divider from a stopped power-up state (`tests/xcheck/README.md`).

Run power8 (`runs/power8.rst`) is the flow of commit f34ef85, built in a clone of its own before the
release. Its full sign-off run ended `SIGNOFF PASS lsq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record` (the clone had no lock folder beside it, and the run recorded `runs/signoff.csv`), with
setup +25.6 ps at SS, hold +5.1 ps at FF, clock slew 57.0 ps at TT, 72,629 cells of which 3,362 hold
cells, and 26.70 mW of standard-cell power at TT in the `workload` run. Against release7 that is 1.42 mW
less power and 3,138 fewer cells, on a die of 24,397.3 um2 instead of 25,281.7 um2. Runs power3 to power7
(`runs/`) led there: power7 failed on one collapsed clock branch of 56 um with 75.7 ps of clock slew,
and the power step's hold session was found never to have given anything back.

The timing models are written from the flat block's own timing over a grid of drivers and loads, one
corner a session (integration notes, section Timing models). On release7's database `make model-compare`
passes at SS and at FF: at the interface specification's driver and load every port figure agrees with the
flat block within 0.05 ps, and at another driver and load (BUFx3, 10 fF) within 1.4 ps. `make
model-compare-fault` shows the check failing on a model with one hold arc moved 10 ps. Both ran again on
release8's database with the same verdicts (`runs/release8.rst`). `signoff/pending`
holds only the three targets of release 1.4 that are not met and the revised flow's smaller outline (next
paragraphs), under keys of their own that the sign-off command does not judge. The RTL is frozen (section RTL freeze
below). The specification and the interface specification are in `doc/`, with the design review in
`doc/design_review.rst`, the power grid in `doc/grid.rst` and the integration notes in
`doc/integration.rst`. Sign-off is the installed `signoff` command, which the project needs as a tool; only
its `SIGNOFF PASS` counts as signed off.

Release 1.4 takes power out of the block and keeps every target of the specification and the margins
that release 1.4 sets (setup at least +20 ps at SS, hold no worse than +4.3 ps at FF). As released, a
power-recovery step in the threshold-voltage ECO (run power2, `runs/power2.rst`) gives registers, data
cells and early clock-tree leaves with timing to spare their RVT or LVT twins: the standard cells' power
at TT in the `workload` run falls from 29.55 mW to 28.12 mW, with setup +27.6 ps at SS and hold +8.5 ps
at FF, and the cells stay at 75,767.

The revised flow changes the clock tree and the hold repair at their causes (run power1's analysis): no
dummy loads, one leaf for small gated branches (within 50 um), smaller leaf buffers balanced by arrival,
delay cells on scan inputs, scan flops that repair may size up, one tie cell for each register file's
mask pins, a 15 ps routing allowance in the hold repair of port and `clk`-to-`axi_clk` paths, slew
guards in the power step, and a core of 163 steps, which keeps the smaller design at the specification's
54% (die 24,397.3 um2 against 25,281.7). The power target of 26.6 mW (best signed-off figure 26.70 mW,
run power8), the cell target of 71,000 (72,629) and the hold-buffer target of 2,464 (3,362) stand in
`signoff/pending` with what limits them, as does the smaller outline, since the limits file says that
later releases keep release 1.2's.

## Targets and measured results

Bench figures come from the runs of `make test`. The table has not yet been written again for run release8, whose figures are in `runs/power8.rst` and `runs/release8.rst`; apart from the power and cell rows, which give both, its layout figures come from run release7, built from commit
c6230fc by `make signoff` on an empty build folder: sign-off's figures from its full run on the final
database (its record group matched `runs/signoff.csv`), and the project's own checks from `make checks`,
`make xcheck`, `make scan-shift`, `make mbist-netlist` and `make model-compare` on the same database. Run
power2 gave the same figures. Release 1.2's figures (runs release4 to release6) are given where release 1.4
changed them.

| target | specification | measured | run |
| --- | --- | --- | --- |
| stores drained | at least 1950 per 1000 cycles | 1999 | bench `workload` |
| searches | at least 950 per 1000 cycles | 980 | bench `workload` |
| forwarding latency | at most 7 cycles | 7 | bench `latency` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99.7% branches; 30 of 30 and 20 of 20 | `make test` |
| core clock | 1111 ps at SS, 0.63 V, 100 C | setup +27.6 ps (func, SS); shift +713.9 ps. Release 1.2: +46.0 ps and +755.0 ps | release7, sign-off |
| hold | clean at every corner | func +32.4 ps SS, +20.7 ps TT, +8.5 ps FF; shift +32.9 ps SS, +20.7 ps TT, +8.5 ps FF. Release 1.2: +4.3 ps FF in both modes | release7, sign-off |
| slew | Liberty's and 0.32 ns | no pin over in either mode at any corner | release7, sign-off |
| clock slew | 60 ps | 40.5 ps at TT, the worst of 10,731 clock pins (release 1.2: 39.4 ps) | release7, sign-off |
| port registers near the mean clock arrival | within 55.6 ps | 27.1 ps at SS, 18.9 ps at TT, 16.2 ps at FF | release7, sign-off |
| skew | at most 80 ps per clock | `clk` 52.6 ps at SS, 35.9 ps at FF, register-file clock pins included; `axi_clk` 1.9 ps. Sign-off's `clock_skew_ns`, 75.5 ps, spans the registers of both clocks together (integration notes, section Clocks) | release7, `make check-clock` |
| insertion delay | 350 ps, 420 ps through the divider | 323.9 ps (`clk`), 346.8 ps (`axi_clk`) at SS | release7, `make check-clock` |
| static IR drop | 2.4% per rail | VDD 1.47%, VSS 1.33% | release7, sign-off |
| DRC, LVS, routing | clean | clean (no router marker, deck clean, LVS by tracing) | release7, sign-off |
| cells | about 50,000 (the plan's estimate) | 75,767 routed at `SQ_DEPTH` 64, the smallest allowed depth; the load CAM and the signature, whose sizes the requirements fix, hold 58% of the synthesised cells (specification, section Cell count) | release7 |
| utilisation | 54%, 4:3 outline | 53.92% on 179.28 x 134.46 um; die 183.60 x 137.70 um | release7, `make check-outline` |
| die area | at most 25,300 um2 | 25,281.7 um2 | release7, sign-off |
| SLVT share | at most 35% of cells | 2.04% (release 1.2: 12.48%) | release7, `make check-slvt` |
| grid track share | at most 20% of each of M5 to M7 | 9.47%, 15.68%, 7.92% | release7, `make check-grid-tracks` |
| bumps | 50 um, VDD and VSS checkerboard | 12 pads of 16 um, 108 feed points | release7, `make check-bumps` |
| full scan | chains through every scanned flop | 16 chains of 666 or 667 flops, 4096 bits shifted through | release7 final netlist, `make scan-shift` |
| memory test | March C- on all eight macros through the TAP | status 006, no failure | release7 final netlist, `make mbist-netlist` |
| known outputs after reset | no control output unknown | all 12 control outputs known | release7, `make xcheck` |
| power | reported | 45.3 mW at TT in the `workload` run, 17.2 mW of it the macros (release 1.2: 46.8 mW) | release7, sign-off |
| power without the register files (release 1.4) | at most 26.6 mW | 28.12 mW; release 1.2 29.55 mW (run release4, commit 0b46575). Revised flow, not signed off: 26.18 mW (run power3, an earlier state of the revised flow), 26.88 mW (run power6, the flow of commit c664cd0); release8 and power8 (commit f34ef85): 26.70 mW. Not met, in `signoff/pending` | release7 (commit c6230fc), power3, power6 and power8, sign-off's `power_mw` less `macro_power_mw` |
| routed cells (release 1.4) | at most 71,000, hold buffers at most 2,464 | 75,767 cells and 4,928 hold buffers, as release 1.2 (run release4). Revised flow, not signed off: 71,789 and 1,933 (run power3), 72,076 and 3,083 (run power6); release8 and power8: 72,629 and 3,362. Not met, in `signoff/pending` | release7 (commit c6230fc), power3, power6 and power8, sign-off's `placed_cells` |
| timing models | within 5 ps of the flat block | within 0.05 ps at the specification's driver and load, within 1.4 ps at BUFx3 and 10 fF, at SS and FF; pass | release7, `make model-compare` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in the full run inside `make signoff` (29 groups) and in the `--release` run on the same build | release7 |

## RTL freeze

The RTL is frozen from this version on. The full run on route6 found nothing in the RTL to change: the
bench, coverage, mutants, gate simulation of both netlists, equivalence, the RTL match and the crossings
pass, and every open item is physical. An RTL change now needs a reason from a report, a review or a
failing test, stated in its commit.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/lsq.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | what `.ci/run` runs: the test command, beside it the flow through global placement (without its routability passes), then `signoff run --early` and the floorplan rules on that database |
| `make synth floorplan place cts grt route final` | the flow stages, each saving its database under `build/flow/` and timing it in both modes, one corner a session; the tree stage repairs hold again one corner a session |
| `make swap` | the threshold-voltage ECO on the routed database: slower twins of the same size on the hold paths below a 5 ps margin at FF, then SLVT twins on the setup paths below a 25 ps margin at SS (10 ps up to commit c6230fc), then RVT or LVT twins for power wherever setup keeps 25 ps at SS, no register arrives after its clock's latest and hold keeps 5 ps at FF, then the flow's final report and GDS in `build/flow/swap/`, the final database |
| `make signoff` | the whole flow if needed, the full `signoff run` on the final database, then the project's own checks |
| `make checks` | SLVT share, outline, clock insertion and skew, grid track share and bump pattern (`CHECK_DB`, default the final database) |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty timing models per corner written from the flat block's own timing, netlists, SPEF and SDC per mode |
| `make xcheck` | four-state simulation in Icarus: no control output is unknown after reset |
| `make scan-shift` | a pattern shifted through all 16 scan chains of a netlist (`SCAN_DB`) |
| `make mbist-netlist` | March C- through the TAP on a netlist (`MBIST_DB`) |
| `make bumps` | writes the bump pads into `signoff/lsq_bumps.toml` from a database |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI; needs the Debian package `rumur`) |
| `make early check-floorplan` | `signoff run --early` and the floorplan rules on a placed database (`PLACED_DB`, by default the global placement) |
| `make model-compare` | each timing model set against the flat block at its corner, port by port, at the constraints' boundary and at a second driver and load |
| `make model-compare-fault` | the same check on the SS model with one hold arc moved 10 ps earlier, which must fail |
| `make axi-reset` | the bench check of `s_axi_aresetn` seen to count its changes and to fail two runs that move the port against its rule |
| `make cell-count` | the RTL synthesised again with its units kept apart, and its cells counted per unit |

CI (`.ci/run`, that is `make ci`) took 21 min 36 s in a clean clone with an empty HOME on an otherwise idle
15-core machine, at commit 130e074, and 61 minutes before its flow was cut to global placement. At commit
ce3194b it passed in 27 min 49 s beside the release run. On the 166-step core the routability passes of
global placement ran 26 rounds, so CI's global placement leaves them out: at commit 62f1793, with them, CI
passed in 32 min 14 s (global placement 14 min 16 s), and at commit 3b614ff, without them, in 30 min 30 s
(global placement 9 min 30 s), both beside flow runs on the same machine. At commit 5e5a684 it passed in
22 min 21 s on the otherwise idle machine (global placement 6 min 54 s), and at commit 47a1f0e in 20 min
47 s. At commit 51f034f, on the machine of run release5 and beside its release run, it passed in 12 min 9 s. At commit c6230fc, beside run release7's flow and a `make views` run, it passed in 11 min 12 s. At commit c664cd0 its floorplan check failed (the cells of the revised flow grow less than the check's range allowed), and at commit 1a2e209, beside run power6's detailed route, it passed in 21 min 57 s. At commit ae5f9dc, beside gate-level probe runs, it passed in 17 min 26 s. At commit f01637d, beside run release8's detailed route, it passed in 19 min 33 s.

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
| `tests/` | directed cases from the model counterexamples (`cases/`), and the four-state reset, scan shift and memory test simulations (`xcheck/`, `scan/`, `mbist/`) with the cell model copies they use (`cells.sh`) |
