# Botevgrad-DEMOD

Botevgrad-DEMOD is a 16-channel Bluetooth receiver block. Each channel's
packet starts in GFSK and switches to coherent 16-QAM after a guard. The
block finds each channel's access code, estimates carrier offset, phase,
symbol timing and gain, hands these to a coherent path, trains an FFE/DFE
equalizer on a known sequence and then runs it decision-directed, and
delivers hard decisions with soft values and a report per packet. It is
hardened as one flat ASAP7 block (`demod`) at 1.125 GHz on `clk_core`, with
`clk_half` and `clk_quarter` generated inside, an AXI4-Lite register file on
`aclk`, and ten SRAM macros. The design is described in doc/ (block
specification, interface specification, floorplan and clocking,
verification, design review, integration notes and one section per unit).

![Units of the routed block](doc/layout_units.png)

The picture is the routed database of the signed-off build below, drawn by `make
picture-units`. Registers keep their unit names through synthesis, and every
other cell takes the unit of the nearest register over signal nets, with
clock, scan enable, scan mode and supply nets left out. The percentages are
shares of the logic cells, and the macros carry their instance names. The
same database with its wires is doc/layout_final.png (`make picture-final`).
It leaves out the fillers, decaps, tap cells and the M1 and M2 rails, and
shades each signal metal by the share of its tracks in use, so the macro
channels and the dense areas stand out. Its legend names the colours.

## Status

The block is signed off as release 1.2, declared at commit 40d3eca, the
commit of its `make signoff`. Release 1.2 replaces release 1.1 (commit
135df45). It keeps the RTL (commit 61d9dbe, unchanged since RTL freeze),
the outline and every limit of the specification, and recovers most of the
cells, area and power that hold repair and the clock tree spent in release
1.1 (run records "power and hold buffers of release 1.1 by cause" and "hold
repair recovery at the tree stage and in the trial"):

- Hold repair uses the HB delay cells, which the platform's dont-use list
  had barred.
- Each SRAM clock driver hangs three tree levels above its leaf, so the
  SRAMs are clocked ahead of the registers that write them.
- The scan chains are ordered after the clock tree by leaf buffer and clock
  arrival.
- The leaf buffers of the clock tree are BUFx6f in place of BUFx12f.
- The repair stage keeps 4 ps of setup and 8 ps of hold margin.

The hand-off views now give one SDC for each mode and corner and timing
models of shift mode (integration notes, sections 7 to 9).

The figures below come from one `make signoff` of commit 40d3eca, started
in a clean clone on an empty build folder at 8 threads and not touched
while it ran (run record "release 1.2 build"). The verdicts:

- `signoff run` (in `make signoff`): SIGNOFF PASS, 29 checks passed.
  Not applicable: frozen, antenna, rebuilt, levels and faults, each with
  the command's reason.
- runs/signoff.csv was recorded (`--record`) on the trial build of the
  same flow before this build started, so that this build's record check
  could compare with it. Every stage database of the two builds is the same
  byte for byte, and every figure of their sign-off reports is equal.
- Every own check of `make signoff` passed, and the target ended with exit
  status 0.
- `signoff run --release` on the same build: SIGNOFF PASS.
- `make handoff` on the same build: HANDOFF READBACK PASS.
- The drc check was run again with four other draws of windows on the same
  GDS (`--seed 1` to `4`), which with the sign-off run's draw covered 267 of
  the die's 432 windows, all clean. Five more draws on the trial build,
  whose final DEF is the same, took it to 323 (`scripts/drc_windows.py`).

The targets of the specification are given in the next table, with the
figures of both releases.

| Target | Limit | Release 1.1 (135df45) | Release 1.2 (40d3eca) | Source |
|---|---|---|---|---|
| Bench, 12 runs against the reference model | all pass | 17 of 17 items | 17 of 17 items | `signoff run`, bench |
| Sustained throughput (`bench_msym_per_s`) | at least 32.0 | 32.0 | 32.0 | same |
| Gate-level simulation of the final netlist | all pass | 24 of 24 | 24 of 24 | `signoff run`, gatesim |
| Equivalence, synthesized and final netlist | proved | 6 of 6 | 6 of 6 | `signoff run`, equiv |
| Comparison of the final netlist with the RTL | proved | 7 of 7 items | 7 of 7 items | `signoff run`, rtl |
| Coverage of all runs together | 90% of lines and of branches | 96.7% lines, 93.9% branches | 96.7% lines, 93.9% branches | `signoff run`, coverage |
| Mutants caught, all modules and control | at least 85% and 70% | 86.7% (26 of 30) and 75% | 86.7% (26 of 30) and 75% | `signoff run`, mutants |
| Crossings | every crossing listed | 8 of 8 items | 8 of 8 items | `signoff run`, crossings |
| Port budgets and SDC limits, both modes | every port with a budget | 22 of 22 items | 22 of 22 items | `signoff run`, sdc |
| Setup, functional mode, SS | 0 ps or better | +1.7 ps | +3.3 ps | `signoff run`, slack |
| Hold, functional mode, SS, TT and FF | 0 ps or better | +19.0, +9.1, +4.0 ps | +25.2, +15.4, +7.7 ps | same |
| Hold, shift mode, SS, TT and FF | 0 ps or better | +19.0, +9.1, +4.0 ps | +16.7, +14.1, +6.6 ps | same |
| Per-pair slack, both modes, SS and FF | 0 ps or better | every pair met | every pair met | `make slack-pairs` |
| Slew and capacitance, every corner and mode | 320 ps, Liberty limits | 0 over (worst 290.8 ps) | 0 over (worst 289.8 ps) | `signoff run`, electrical |
| Clock pin slew at TT | at most 60 ps | 28.8 ps | 27.5 ps | `signoff run`, clocks |
| Clock insertion at SS, clk_core, clk_half, clk_quarter | at most 350, 420, 420 ps | 330.4, 317.2, 303.4 ps | 314.1, 322.1, 288.2 ps | `make clock-figures` |
| Clock skew in a domain and at a crossing, SS and FF | at most 80 ps | 45.1 and 72.1 ps | 38.6 and 66.2 ps | same |
| Static IR drop | at most 2% per rail | 1.89% | 1.88% | `signoff run`, ir |
| DRC | no class beyond a stock block's | 0 | 0 | `signoff run`, drc |
| LVS (metal and vias traced to cell pins) | clean | 7 of 7 items | 7 of 7 items | `signoff run`, lvs |
| Router rules on the database | clean | 0 violations | 0 violations | `signoff run`, routing |
| Power at the bench workload, TT | reported | 80.5 mW | 76.2 mW | `signoff run`, power |
| SLVT share | at most 28% of cells | 9.2% | 9.6% | `make vt-share-final` |
| Standard cells | 104,000 ceiling; 1.5 times at synthesis | 113,597 synthesized, 120,868 final | 113,597 synthesized, 114,659 final | `signoff run`, size |
| Die area | at most 41,618 um2 | 41,618 um2 | 41,618 um2 | `signoff run`, goals |
| Starting and final utilization | 54% starting | 54.2%, 61.3% | 54.2%, 59.9% | `make utilization` |
| Handoff latency | fixed, at most 12 clk_core cycles | 9 cycles | 9 cycles | `make own-checks` |
| Divider phase, RTL and final netlist | same clk_core edge after every reset and on leaving shift | pass (37 releases) | pass (37 releases) | `make own-checks`, `make divider-phase-final` |
| Scan shift, final netlist | every chain | 16 of 16 chains | 16 of 16 chains | `make scan-shift-final` |

The release's own targets are given in the next table. The four that
`signoff run` measures are goals in signoff/demod.toml, and
`make hold-buffers` fails above its limit.

| Release target | Release 1.1 | Release 1.2 target | Release 1.2 | Source |
|---|---|---|---|---|
| Hold buffers in the final database | 7,509 | at most 3,750 | 1,325 | `make hold-buffers` |
| Final standard cells | 120,868 | at most 117,500 | 114,659 | `signoff run`, goals |
| Power at the bench workload, TT | 80.5 mW | at most 79.0 mW | 76.2 mW | same |
| Setup at SS and hold at FF, both modes | +1.7 ps, +4.0 ps | 0 ps or better and no worse than 1.1 | +3.3 ps, +6.6 ps | same |
| CI time, clean clone | 27 min on 15 cores | toward 20 min | 25.7 and 30.0 min in two trials (not worked on) | .ci/run |

### Closed

- Specification, interface specification, design review table (DR-01 to
  DR-16, each with its test or run), floorplan and clocking, integration
  notes and unit sections.
- Reference model, case generator, RTL, testbench and unit tests, with
  coverage in CI.
- The flow from synthesis to GDS, driven by make: synthesis with register
  names kept, floorplan at the frozen outline, scan swap with the reset
  flops off the chains, macros on the track grid, pins, power grid,
  placement with port buffers, scan stitching (16 chains, one lockup latch,
  scan_in buffers), clock trees with BUFx6f leaves, a divider buffer and
  SRAM clock drivers above the leaves, balanced at SS alone, scan order by
  clock arrival, hold repair with delay cells in both modes, global and
  detailed route, fill, extraction, a repair stage on the routed database
  and the GDS.
- `signoff run` and `signoff run --release`: SIGNOFF PASS, with every
  class of the command passing in both modes.
- Every own check of `make signoff`: chain structure on the stitched and
  final databases, scan shift through 16 of 16 chains, the four-state
  reset, the divider phase on the RTL and on the final netlist, per-pair
  slack in both modes at SS and FF, insertion and skew, utilization, SLVT
  share, handoff latency and the hold buffer limit.
- `make handoff` writes and reads back the views for the top level, with
  SDC and timing models for each mode at SS and FF (integration notes).

### Open

No sign-off item is open, and signoff/pending is empty. These points
remain:

- CI time: .ci/run passed on a clean clone of 40d3eca in 25.7 minutes on
  7 cores beside the release build, and on a clean clone of d5dda6b in
  30.0 minutes on 14 cores. The layout half (synthesis and
  placement) is the longer one, and the aim of 20 minutes was not worked
  on in this release.
- Four mutants of the all-modules draw survive (the bar of 26 of 30 is met
  with no margin). They change only SRAM pins or when a load reaches them,
  and the bench check refuses a checker bound to the macro models
  (verification section 8.2).
- The guard carrier-offset estimate is noisy, so the cases run at 36 dB SNR
  (verification section 7).
- The SRAM views exist at the typical corner only and carry a 10% derate,
  so every figure that involves an SRAM is an estimate. Their 50 ps input
  hold is what the remaining 300 hold buffers on SRAM inputs pay for.
- The trees are balanced at SS. At FF clk_half arrives about 10 ps after
  clk_core on average, which the crossing hold repair pays for. Balancing
  at FF would take clk_core's insertion at SS over its 350 ps limit
  (run record "hold repair recovery at the tree stage and in the trial").
- Hold at FF is +6.6 ps. A top level that times the block flat may read
  hold inside the block a few ps worse than the block alone, so it should
  time the block flat (integration notes, section 9).
- `make slack-pairs` reads its SDC before the parasitics, so its port
  paths may count from another reference register than the sign-off run's
  and read 2 to 5 ps apart from it.

## Tools

The project needs these tools on the path:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, placement, timing, checks |
| Yosys with `read_slang` | synthesis |
| Verilator | the bench, through `signoff` |
| Icarus Verilog | unit tests and own simulations |
| KLayout Python module with NumPy (`$PYTHON_EXE`) | the layout pictures |
| Python 3 with NumPy | the reference model and case generator |
| ASAP7 platform (`$FLOW_HOME/platforms/asap7`) | cells, macros, technology |

`signoff` is run as delivered. The checks it makes are not repeated,
wrapped or edited here.

## Use

The test command, which CI runs from a clean checkout through .ci/run, is

    make ci

It checks the committed cases against the generator, runs
`signoff run signoff/demod.toml --only lock,design,bench,mutants,coverage`,
the divider-phase, four-state reset, scan-exit and handoff-latency checks,
the flow through placement and repair, the placed-database gate
(unconstrained endpoints, SDC objects that match nothing, illegal macros,
unconnected supply pins), the floorplan check, `signoff run --early` on the
placed database, the SLVT share, and the scan stitching with its chain
check and shift simulation. The function checks and the layout stages run
side by side, and the whole takes about 27 minutes on 15 cores.

The whole sign-off is

    make signoff

It builds every stage from synthesis to the GDS, runs
`signoff run signoff/demod.toml`, and then the project's own checks on the
same build (verification section 10). It takes about three hours on 8
threads and needs about 18 GB of memory in detailed routing.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `macros`, `pins`, `pdn`, `place` | one flow stage each, with its checkpoint under build/demod |
| `make stitch`, `make check-chains` | scan chains stitched by location, and their structure traced from scan_in to scan_out |
| `make check-chains-cts`, `make check-chains-final` | chains as re-ordered after the tree, traced through hold buffers on the tree stage's and the final database |
| `make cts` | clock trees with BUFx6f leaves and SRAM clock drivers above the leaves, root balancing at SS alone, scan order by clock arrival, repair, shift-mode hold repair |
| `make grt`, `drt` | global route with repair, detailed route with fill and extraction |
| `make eco` | repair on the routed database (shift-mode hold in a session of its own, scan_mode repeaters, useful skew for the last setup misses, functional hold, threshold-voltage swaps in a last session); its outputs in build/demod/eco are the final views |
| `make gds` | GDS of the final views, streamed by KLayout |
| `make reports` | placed timing per clock pair (setup at SS, hold at FF) |
| `make unit` | unit tests against the model |
| `make own-checks` | divider-phase, four-state reset, scan-exit and handoff-latency checks on the RTL |
| `make vt-share`, `vt-share-final` | share of SLVT cells, at most 28%, placed and final |
| `make scan-shift`, `scan-shift-final` | shift simulation of every chain, stitched and final netlist |
| `make divider-phase-final` | divider-phase simulation on the final netlist |
| `make slack-pairs`, `clock-figures`, `utilization` | per-pair slack in both modes at SS and FF, insertion and skew, utilization |
| `make picture`, `picture-final`, `picture-units` | doc/layout_placed.png, doc/layout_final.png and doc/layout_units.png |
| `make hold-buffers` | count, chains and location of the hold buffers in the final database; fails above 3,750 |
| `make handoff` | the views for the top level (GDS, LEF, netlist, SPEF, SS and FF Liberty models of both modes, func and shift SDC for each corner, pin order, per-pair slack) in build/demod/handoff, each read back by the tool that uses it (integration notes) |

A stage is redone only when the content of its inputs or its own settings
change. build/ may be a link to a cache folder. `signoff run` takes
`-D build=FOLDER` to read another build folder.

The block is signed off flat as one level, so there is no hierarchy to time
separately.

## Layout

| Folder | Content |
|---|---|
| rtl/ | the design, one module per file; `demod` is the top |
| sim/ | simulation models of the three SRAM macros |
| model/ | reference model and case generator |
| tests/ | generated cases and unit tests |
| tb/ | top-level testbench and own simulations |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, settings and the pin order |
| scripts/ | own checks and the picture |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |
| doc/ | specification and design documents |
