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

The block is signed off. Release 1.1 is declared at commit 135df45, the
commit of its `make signoff`, and replaces release 1.0 (commit c8eda4a),
which had ended in SIGNOFF FAIL.

The figures below come from that build (run record "scan port budgets and
shift-mode hold in the repair stage"). Every stage ran at 8 threads on one
empty cache folder:

- `make drt` in a clean clone of commit 27fee37 built every stage from
  synthesis to detailed route.
- The later commits change only the repair stage, the sign-off record, the
  pictures and the pending list. The content stamps therefore kept the
  earlier stages in the clones of c14daba and 135df45.
- `make signoff` in a clean clone of 135df45 ran the repair stage's
  outputs through `signoff run` and every own check.
- The commits after 135df45 change only the README, the documents and the
  run records.

The verdicts:

- `signoff run` of 135df45 (in `make signoff`): SIGNOFF PASS, 29 checks
  passed, none open. Not applicable: frozen, antenna, rebuilt, levels and
  faults, each with the command's reason.
- Every own check of `make signoff` passed, and the target ended with exit
  status 0.
- `signoff run --release` of 135df45 on the same build: SIGNOFF PASS, 29
  checks passed.
- `signoff run --record` of c14daba on the same build wrote
  runs/signoff.csv. Its only failures were the three pending rows that
  nothing failed under any more, and signoff/pending is now empty.
- The RTL is that of commit 61d9dbe, unchanged since RTL freeze.
- The outline is frozen with the RTL: a core of 175.122 um by 227.61 um in
  a die of 179.44 um by 231.93 um (41,618 um2), at 54.2% starting
  utilization.

The targets and their figures are given in the next table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, 12 runs against the reference model | all pass | 17 of 17 items pass | `signoff run`, bench |
| Sustained throughput (`bench_msym_per_s`) | at least 32.0 | 32.0 | same |
| Gate-level simulation of the final netlist | all pass | 24 of 24 | `signoff run`, gatesim |
| Equivalence, synthesized and final netlist | proved | 6 of 6 | `signoff run`, equiv |
| Comparison of the final netlist with the RTL | proved | 7 of 7 items | `signoff run`, rtl |
| Coverage of all runs together | 90% of lines and of branches | 96.7% lines, 93.9% branches | `signoff run`, coverage |
| Mutants caught, all modules and control | at least 85% and 70% | 86.7% (26 of 30) and 75% | `signoff run`, mutants |
| Crossings | every crossing listed | 8 of 8 items | `signoff run`, crossings |
| Port budgets and SDC limits, both modes | every port with a budget | 22 of 22 items (scan ports 355 ps in and 400 ps out in functional mode) | `signoff run`, sdc |
| Setup, functional mode, SS | 0 ps or better | +1.7 ps | `signoff run`, slack |
| Hold, functional mode, SS, TT and FF | 0 ps or better | +19.0, +9.1 and +4.0 ps | same |
| Hold, shift mode, SS, TT and FF | 0 ps or better | +19.0, +9.1 and +4.0 ps | same |
| Per-pair slack, both modes, SS and FF | 0 ps or better | every pair met: functional +1.7 setup and +19.0 hold at SS, +4.0 hold at FF; shift +19.0 hold at SS and +4.0 at FF | `make slack-pairs` |
| Slew and capacitance, every corner and mode | 320 ps, Liberty limits | 0 pins over (worst 290.8 ps at SS) | `signoff run`, electrical |
| Clock pin slew at TT | at most 60 ps | 28.8 ps worst of 16,583 pins | `signoff run`, clocks |
| Clock insertion at SS | at most 350 ps clk_core, 420 ps clk_half and clk_quarter | 330.4 ps clk_core, 317.2 ps clk_half, 303.4 ps clk_quarter (worst register) | `make clock-figures` |
| Clock skew in each domain and at each crossing, SS and FF | at most 80 ps | 45.1 ps in a domain (clk_quarter, SS), 72.1 ps at a crossing (clk_core to clk_quarter, SS) | same |
| Static IR drop | at most 2% per rail | 1.89% (VSS) | `signoff run`, ir |
| DRC | no class beyond a stock block's | 0 | `signoff run`, drc |
| LVS (metal and vias traced to cell pins) | clean | 7 of 7 items | `signoff run`, lvs |
| Router rules on the database | clean | 0 violations | `signoff run`, routing |
| Power at the bench workload, TT | reported | 80.5 mW | `signoff run`, power |
| SLVT share | at most 28% of cells | 9.2% of 120,581 cells | `make vt-share-final` |
| Standard cells | 104,000 ceiling; 1.5 times allowed at synthesis | 113,597 synthesized, 120,868 final | `signoff run`, size |
| Die area | at most 41,618 um2 | 41,618 um2 | `signoff run`, goals |
| Starting and final utilization | 54% starting | 54.2% starting, 61.3% final | `make utilization` |
| Handoff latency | fixed, at most 12 clk_core cycles | 9 cycles over 89 decisions | `make own-checks` |
| Divider phase, RTL and final netlist | same clk_core edge after every reset and on leaving shift | pass on both (37 releases each) | `make own-checks`, `make divider-phase-final` |
| Scan shift, final netlist | every chain | 16 of 16 chains | `make scan-shift-final` |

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
  scan_in buffers), clock trees with a divider buffer and SRAM leaf buffers,
  balanced at SS alone, shift-mode hold repair, global and detailed route,
  fill, extraction, a repair stage on the routed database and the GDS.
- `signoff run` and `signoff run --release`: SIGNOFF PASS, 29 checks,
  with every class of the command passing in both modes.
- Every own check of `make signoff`: scan shift through 16 of 16 chains, the
  four-state reset, the divider phase on the RTL and on the final netlist,
  per-pair slack in both modes at SS and FF, insertion and skew,
  utilization, SLVT share and handoff latency.
- The repair stage repairs shift-mode hold on the extracted parasitics of
  the detailed route before its functional repairs. The functional SDC
  gives the scan ports the clk_core port budgets.
- `make handoff` writes and reads back the views for the top level
  (integration notes).

### Open

No sign-off item is open, and signoff/pending is empty. These points
remain:

- Hold at FF is +4.0 ps in both modes. A top level that times the block
  flat may read hold inside the block a few ps worse than the block alone,
  so it should time the block flat (integration notes, section 9).
- Setup at SS is +1.7 ps, on a carry chain in sync whose cells are all
  SLVT and whose capture flops take a delayed clock.
- Four mutants of the all-modules draw survive (the bar of 26 of 30 is met
  with no margin). They change only SRAM pins or when a load reaches them,
  and the bench check refuses a checker bound to the macro models
  (verification section 8.2).
- The guard carrier-offset estimate is noisy, so the cases run at 36 dB SNR
  (verification section 7).
- The SRAM views exist at the typical corner only and carry a 10% derate,
  so every figure that involves an SRAM is an estimate.
- 7,509 hold buffers remain, 6.2% of the cells (`make hold-buffers`): 2,756 feed scan inputs, 1,178 feed SRAM inputs, and 3,315 feed data and other pins. Ordering the chains along the tree leaves, which could remove many of the scan-input ones, was not tried.
- CI takes 27 minutes on the whole machine (15 cores, clean clone of b2f0340) and 33 to 37 minutes when pinned to 7 cores beside a sign-off run, against an aim of 20. In the layout half, synthesis took 6 minutes and placement 11 in the sign-off build.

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
| `make cts` | clock trees, root balancing at SS alone, scan order by clock arrival, repair, shift-mode hold repair |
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
| `make hold-buffers` | count, chains and location of the hold buffers in the final database |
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
