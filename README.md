# Harpenden-LSQ

Harpenden-LSQ is the load-store queue of one out-of-order core, built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts. Each cycle it takes three load addresses, two store addresses and two store-data
words, forwards store data to loads, checks memory ordering, and drains two committed stores to the L1 data
cache. A counting signature (four partitions of 64 saturating counters) lets most loads skip the search of
the store queue. Store addresses and data sit in eight 64x64 two-port register-file macros.

![Routed layout of release 1.4 as handed off (run release10): the eight register files in the north-east, logic to the west and south, the clock pin at the south-west corner](runs/release10_layout.png)

## Release status

**Release 1.4 is signed off as run release10 (`runs/release10.rst`).** A clean clone of commit ab2ec43
with an empty build folder and an empty `HOME` built the final database with `make swap`. After a
fast-forward to commit 4b3fb18, which changes only documents, `runs/` and the bump list that sign-off
reads (no flow stage ran again), `make signoff` ran the full sign-off (`SIGNOFF PASS lsq: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`) and the project's checks (`make checks`, `make
xcheck`, `make scan-shift`, `make mbist-netlist`), which all passed, and `signoff run signoff/lsq.toml
--release` on the same build gave the same verdict. `make views` wrote the hand-off views from that database, `make model-compare` passed (`PASS model-compare: every port group within 5 ps`) and `make model-compare-fault` failed on the moved arc, as it must. To rebuild release10, check out commit
ab2ec43 and run `make signoff`.

Run release9 (`runs/release9.rst`) laid out the same RTL on the 163-step core and passed both full
sign-off runs, but its 54.52% utilisation failed the project's outline check, so the flow takes the
164-step core from commit ab2ec43.

Release 1.4 as handed off carries the RTL of commit f937e65, which mends two faults of every earlier
release (release8, run at commit f34ef85, and before):

- An AXI4-Lite write whose address and data transferred at different edges was lost, and the master
  waited for `BVALID` for ever. The write address and write data channels are now independent, as the
  AMBA protocol requires (interface specification, section AXI4-Lite registers, Handshake).
- A store-address reuse that took a bank's removal port made the walk skip the entry that it had picked,
  so that entry was subtracted a cycle or more after the bound of the interface specification (section
  Signature, Removal). Only extra searches followed, and the filter never missed a store.

The bench runs `+test=axi_tap +axi_split` and `+test=model_cases +removal_reuse` hold both repairs, and
each fails on the RTL before the mend. `signoff/pending` lists what is not met: the power, cell,
hold-cell and `clk` insertion targets of release 1.4 and its outline, which is not release 1.2's, under
keys of their own that the sign-off command does not judge. Sign-off is the installed `signoff` command,
which the project needs as a tool, and only its `SIGNOFF PASS` together with the project's own checks
counts as signed off. The specification and the interface specification are in `doc/`, with the design
review in `doc/design_review.rst`, the power grid in `doc/grid.rst` and the integration notes in
`doc/integration.rst`.

Release 1.4 takes power out of the block. A power-recovery step in the threshold-voltage ECO gives
registers, data cells and early clock-tree leaves with timing to spare their RVT or LVT twins, and the
flow's clock tree and hold repair have no dummy loads, one leaf for small gated branches, smaller leaf
buffers balanced by arrival and delay cells on scan inputs. Release 1.4's margins (setup at least +20 ps
at SS, hold no worse than +4.3 ps at FF) are kept. Its targets of 26.6 mW of standard-cell power, 71,000
cells and 2,464 hold cells are not met (26.88 mW, 73,075 and 3,843 in release10).

## Known weaknesses

- The locked reference model accepts a reuse that delays every other removal of its bank by one edge,
  so it alone does not catch the first form of the removal fault. The `removal_reuse` cases compute the
  bound from the specification and do.
- The bench's AXI checker, in a locked file, takes a write only when both channels transfer together.
  The `axi_split` master stands it down while it owns the port and checks the port itself, and the
  bench's own AXI traffic presents the address and data together. No bench run applies an AXI reset
  while one channel waits for the other.
- The `axi_split` and `removal_reuse` modules drive and sample the ports at fixed times within the
  `clk` cycle, so they hold only for the 1.111 ns period that every bench run uses.
- Register clock slew at TT is 59.6 ps on release10 against sign-off's 60 ps limit, so a small change
  of the tree or of the power step's leaf buffers can break it.
- The four-state run of `make xcheck` from a stopped power-up state forces internal RTL names, so
  renaming them breaks it.
- `flow/scripts/eco_hold_swap.tcl` and `flow/scripts/eco_swap.tcl` look cells up by their timing names
  without the escapes that database names of bracketed instances carry, so such cells are skipped
  (mostly registers, which the steps leave out anyway).
- The power step cannot mend input-port paths that lose setup when the RVT leaves move the registers'
  mean clock arrival.

## Targets and measured results

Bench figures come from the runs of `make test`. Layout figures come from run release10: sign-off's from
its full run inside `make signoff`, and the project's own checks from `make checks`, `make xcheck`,
`make scan-shift`, `make mbist-netlist` and `make model-compare` on the same final database.

| target | specification | measured | run |
| --- | --- | --- | --- |
| stores drained | at least 1950 per 1000 cycles | 1999 | bench `workload` |
| searches | at least 950 per 1000 cycles | 980 | bench `workload` |
| forwarding latency | at most 7 cycles | 7 | bench `latency` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99.7% branches; 30 of 30 and 20 of 20 | `make test` |
| core clock | 1111 ps at SS, 0.63 V, 100 C | setup +20.7 ps (func, SS); shift +698.8 ps | release10, sign-off |
| hold | clean at every corner | +7.8 ps SS, +7.6 ps TT, +6.0 ps FF in both modes | release10, sign-off |
| slew | Liberty's and 0.32 ns | no pin over in either mode at any corner (worst 297.2 ps at SS) | release10, sign-off |
| clock slew | 60 ps | 59.6 ps at TT, the worst of 10,745 register clock pins | release10, sign-off |
| port registers near the mean clock arrival | within 55.6 ps | 28.4 ps at SS, 23.2 ps at TT, 23.6 ps at FF | release10, sign-off |
| skew | at most 80 ps per clock | `clk` 55.7 ps at SS, 42.3 ps at FF, register-file clock pins included; `axi_clk` 3.2 ps at SS. Sign-off's `clock_skew_ns`, 93.1 ps, spans the registers of both clocks together (integration notes, section Clocks) | release10, `make check-clock` |
| insertion delay | 350 ps, 420 ps through the divider | 333.5 ps (`clk`), 370.9 ps (`axi_clk`) at SS; release 1.4 keeps 330 ps for `clk`, not met | release10, `make check-clock` |
| static IR drop | 2.4% per rail | VDD 1.19%, VSS 1.34% | release10, sign-off |
| DRC, LVS, routing | clean | clean (no router marker, deck clean, LVS by tracing) | release10, sign-off |
| cells | about 50,000 (the plan's estimate) | 73,075 routed at `SQ_DEPTH` 64, the smallest allowed depth; the load CAM and the signature, whose sizes the requirements fix, hold 58% of the synthesised cells (specification, section Cell count) | release10, sign-off |
| utilisation | 54% (within 0.5 points), 4:3 outline | 53.86% on 177.12 x 132.84 um; die 181.44 x 136.08 um | release10, `make check-outline` |
| die area | at most 25,300 um2 | 24,690.4 um2 | release10, sign-off |
| SLVT share | at most 35% of cells | 2.11% | release10, `make check-slvt` |
| grid track share | at most 20% of each of M5 to M7 | 9.32%, 15.69%, 7.98% | release10, `make check-grid-tracks` |
| bumps | 50 um, VDD and VSS checkerboard | 12 pads of 16 um, 99 feed points | release10, `make check-bumps` |
| full scan | chains through every scanned flop | 16 chains of 667 or 668 flops, 4096 bits shifted through | release10 final netlist, `make scan-shift` |
| memory test | March C- on all eight macros through the TAP | status 006, no failure | release10 final netlist, `make mbist-netlist` |
| known outputs after reset | no control output unknown | all 12 control outputs known, the 5 AXI handshake outputs at 0 through the reset | release10, `make xcheck` |
| power | reported | 44.1 mW at TT in the `workload` run, 17.2 mW of it the macros | release10, sign-off |
| power without the register files (release 1.4) | at most 26.6 mW | 26.88 mW, not met (release 1.2: 29.55 mW; best signed-off 26.70 mW in run power8, on the RTL before the repair) | release10, sign-off's `power_mw` less `macro_power_mw` |
| routed cells (release 1.4) | at most 71,000, hold cells at most 2,464 | 73,075 cells and 3,843 hold cells, not met (run power8: 72,629 and 3,362) | release10, sign-off's `placed_cells`; hold cells counted on the final database |
| timing models | within 5 ps of the flat block | within 0.05 ps at the specification's driver and load, within 1.3 ps at BUFx3 and 10 fF, at SS and FF; pass. `make model-compare-fault` fails on the model with one hold arc moved 10 ps, as it must | release10, `make model-compare` |
| sign-off | SIGNOFF PASS and the project's checks | SIGNOFF PASS in the full run inside `make signoff` (29 groups) and in the `--release` run; the project's checks pass | release10 |

## RTL freeze

The RTL is frozen. Since the freeze it has changed for failing tests only: commit 5752f32 lets the AXI
registers load their reset values while both resets stop the clock divider, and commit f937e65 mends the
write channel and the removal walk. An RTL change needs a reason from a report, a review or a failing
test, stated in its commit.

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

CI (`.ci/run`, that is `make ci`) runs in a clean clone with an empty `HOME`. Its global placement
leaves out the routability passes, which only spread cells against congestion and took 26 rounds on the
166-step core. At commit 5cbd67f, beside a flow run, it passed in 20 min 26 s, and at commit 9f7bb86,
beside a sign-off run, in 18 min 30 s, both with global placement on the 164-step core.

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
