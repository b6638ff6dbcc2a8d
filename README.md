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

The block is signed off as release 1.3, declared at commit 254694d, the
commit of its `make signoff`. Release 1.4 is built and signed off on a
trial and is not yet declared: its clean-checkout `make signoff`,
`signoff run --release`, hand-off and drc draws on that build remain.

Release 1.4 is the release 1.3 layout with one functional change,
delivered by metal and via masks alone on the spare cells: PACKETS
saturates at 0xFFFF, and ID reads 0xB07E0D02, whose low byte is the layout
revision (interface specification, sections 5 and 7). The frozen RTL
(commit 61d9dbe), flow, outline, limits and locked testbench stay as they
are, so that make still rebuilds release 1.3. The change is revision 2
under eco/: a patch of the RTL, the model, the unit test and the bench's
case folder, applied to a copy in the build folder, and a gate patch on 24
spares that the metal-only ECO stage routes (eco/README.rst, section 6).
`make signoff` now builds the base layout, applies the gate patch, signs
off the patched layout with signoff/demod_eco.toml, whose design is the
patched copy, and runs every own check on the patched database.

The release 1.4 figures below come from a trial: the build folder of the
release 1.3 build, whose stage databases are those that make rebuilds from
this repository, with revision 2 derived, routed and signed off on it at
commit 31efd15 (run record "revision 2 on a trial of the release 1.3
base"). The verdicts:

- `signoff run signoff/demod_eco.toml`: SIGNOFF PASS, 29 checks passed,
  with bench, gatesim, equiv (against the resynthesized copy) and rtl
  (against the patched RTL) on the new function. Frozen passed 8 of 8
  items: no cell added, removed, resized or moved, ports, pins, outline,
  base layers and V7 to M9 unchanged, 62 nets rerouted. Its `--record`
  wrote the demod_eco rows of runs/signoff.csv.
- Every own check passed on the patched database, the spare check with the
  24 used spares and its two failing cases among them.
- The copy's register file unit test fails on the frozen RTL, and the
  regenerated cases fail on the release 1.3 final netlist (gatesim, 12 of
  12 final-netlist runs), as they must.

The release 1.3 verdicts, from one `make signoff` of commit 254694d in a
clean clone (run record "release 1.3 build"): SIGNOFF PASS with 29 checks,
every own check passed, `signoff run --release` passed, and `make handoff`
passed its read-back after the fix of commit f03f115. The neutral patch of
the metal-only ECO stage passed with the ECO configuration of that release
(run record "metal-only ECO with a neutral patch").

The targets of the specification are given in the next table, with the
figures of each release.

| Target | Limit | Release 1.2 (40d3eca) | Release 1.3 (254694d) | Release 1.4 trial (31efd15) | Source |
|---|---|---|---|---|---|
| Bench, 12 runs against the reference model | all pass | 17 of 17 items | 17 of 17 items | 17 of 17 items (revision 2 cases) | `signoff run`, bench |
| Sustained throughput (`bench_msym_per_s`) | at least 32.0 | 32.0 | 32.0 | 32.0 | same |
| Gate-level simulation of the final netlist | all pass | 24 of 24 | 24 of 24 | 24 of 24 | `signoff run`, gatesim |
| Equivalence, synthesized and final netlist | proved | 6 of 6 | 6 of 6 | 6 of 6 (resynthesized revision 2) | `signoff run`, equiv |
| Comparison of the final netlist with the RTL | proved | 7 of 7 items | 7 of 7 items | 7 of 7 items (revision 2 RTL) | `signoff run`, rtl |
| Coverage of all runs together | 90% of lines and of branches | 96.7% lines, 93.9% branches | 96.7% lines, 93.9% branches | 96.7% lines, 93.9% branches | `signoff run`, coverage |
| Mutants caught, all modules and control | at least 85% and 70% | 86.7% (26 of 30) and 75% | 86.7% (26 of 30) and 75% | 86.7% (26 of 30) and 75% | `signoff run`, mutants |
| Crossings | every crossing listed | 8 of 8 items | 8 of 8 items | 8 of 8 items | `signoff run`, crossings |
| Port budgets and SDC limits, both modes | every port with a budget | 22 of 22 items | 22 of 22 items | 22 of 22 items | `signoff run`, sdc |
| Setup, functional mode, SS | 0 ps or better | +3.3 ps | +1.7 ps | +1.7 ps | `signoff run`, slack |
| Hold, functional mode, SS, TT and FF | 0 ps or better | +25.2, +15.4, +7.7 ps | +27.6, +14.9, +7.7 ps | +27.6, +14.9, +7.7 ps | same |
| Hold, shift mode, SS, TT and FF | 0 ps or better | +16.7, +14.1, +6.6 ps | +20.9, +14.9, +7.7 ps | +20.9, +14.9, +7.7 ps | same |
| Per-pair slack, both modes, SS and FF | 0 ps or better | every pair met | every pair met | every pair met | `make slack-pairs` |
| Slew and capacitance, every corner and mode | 320 ps, Liberty limits | 0 over (worst 289.8 ps) | 0 over (worst 288.6 ps) | 0 over (worst 288.6 ps) | `signoff run`, electrical |
| Clock pin slew at TT | at most 60 ps | 27.5 ps | 27.5 ps | 27.5 ps | `signoff run`, clocks |
| Clock insertion at SS, clk_core, clk_half, clk_quarter | at most 350, 420, 420 ps | 314.1, 322.1, 288.2 ps | 330.4, 317.4, 290.7 ps | 330.4, 317.4, 290.7 ps | `make clock-figures` |
| Clock skew in a domain and at a crossing, SS and FF | at most 80 ps | 38.6 and 66.2 ps | 50.7 and 72.1 ps | 50.7 and 72.1 ps | same |
| Static IR drop | at most 2% per rail | 1.88% | 1.88% | 1.88% | `signoff run`, ir |
| DRC | no class beyond a stock block's | 0 | 0 | 0 in eleven draws (25 of the 26 windows with a rerouted wire) | `signoff run`, drc |
| LVS (metal and vias traced to cell pins) | clean | 7 of 7 items | 7 of 7 items | 7 of 7 items | `signoff run`, lvs |
| Router rules on the database | clean | 0 violations | 0 violations | 0 violations | `signoff run`, routing |
| Power at the bench workload, TT | reported | 76.2 mW | 77.2 mW | 77.2 mW | `signoff run`, power |
| SLVT share | at most 28% of cells | 9.6% | 9.3% | 9.3% | `make vt-share-final` |
| Standard cells | 104,000 ceiling; 1.5 times at synthesis | 113,597 synthesized, 114,659 final | 113,597 synthesized, 117,450 final (2,465 spare and tie cells) | 113,577 synthesized, 117,450 final (2,465 spare and tie cells) | `signoff run`, size |
| Die area | at most 41,618 um2 | 41,618 um2 | 41,618 um2 | 41,618 um2 | `signoff run`, goals |
| Starting and final utilization | 54% starting | 54.2%, 59.9% | 54.2%, 60.7% | 54.2%, 60.7% | `make utilization` |
| Handoff latency | fixed, at most 12 clk_core cycles | 9 cycles | 9 cycles | 9 cycles | `make own-checks` |
| Divider phase, RTL and final netlist | same clk_core edge after every reset and on leaving shift | pass (37 releases) | pass (37 releases) | pass (37 releases) | `make own-checks`, `make divider-phase-final` |
| Scan shift, final netlist | every chain | 16 of 16 chains | 16 of 16 chains | 16 of 16 chains | `make scan-shift-final` |

The release's own targets are given in the next table. The four that
`signoff run` measures are goals in signoff/demod.toml, and
`make hold-buffers` and `make check-spares` fail outside theirs.

| Release target | Release 1.2 | Release 1.3 target | Release 1.3 | Source |
|---|---|---|---|---|
| Spare cells | none | at least 1% of the final standard cells, clusters at most 20 um apart | 145 clusters, 1,885 spare cells (1.60%) and 580 tie cells; farthest register 14.0 um from a cluster | `make check-spares` |
| Final standard cells other than spares and their tie cells | 114,659 | at most 117,500 (goal 119,965 with the 2,465 spare and tie cells) | 114,985 (117,450 with them) | `signoff run`, goals |
| Power at the bench workload, TT | 76.2 mW | at most 79.0 mW | 77.2 mW | same |
| Setup at SS, functional mode | +3.3 ps | 0 ps or better | +1.7 ps | same |
| Hold at FF, both modes | +6.6 ps | +6.0 ps or better | +7.7 ps | same |
| Hold buffers in the final database | 1,325 | at most 3,750 | 1,457 | `make hold-buffers` |
| Attempts of the repair-stage route | three | one | one | eco/attempts.txt |
| Neutral metal-only patch, ECO configuration | none | SIGNOFF PASS, base layers unchanged | SIGNOFF PASS, 0 cells added, 12 nets rerouted, base layers unchanged | `signoff run signoff/demod_eco.toml` |
| CI time, clean clone | 25.7 and 30.0 min | toward 20 min | 31.7 min in a trial at 88bfacb on 13 cores beside the hand-off (not worked on) | .ci/run |

The targets of release 1.4 are given in the next table. Those that
`signoff run` measures are goals in signoff/demod_eco.toml.

| Release 1.4 target | Release 1.3 | Release 1.4 target | Release 1.4 trial (31efd15) | Source |
|---|---|---|---|---|
| PACKETS at 0xFFFF | wraps | saturates | saturates: unit test passes on the patched RTL and fails on the frozen one; equiv 6 of 6 with the resynthesized copy, rtl 7 of 7 | `make revision-unit`, `signoff run` |
| ID | 0xB07E0D01 | 0xB07E0D02 | 0xB07E0D02 in all 12 bench runs and 24 gate-level runs of the patched layout | `signoff run`, bench and gatesim |
| Cells added, removed, resized, moved | none (neutral patch) | 0, 0, 0, 0 | 0, 0, 0, 0 | `signoff run`, frozen |
| Ports, pins, outline, base layers, V7 to M9 | unchanged | unchanged | unchanged (frozen 8 of 8) | same |
| Setup at SS, functional mode | +1.7 ps | 0 ps or better | +1.7 ps | `signoff run`, goals |
| Hold at FF, both modes | +7.7 ps | +6.0 ps or better | +7.7 ps | same |
| Power at the bench workload, TT | 77.2 mW | at most 79.0 mW | 77.2 mW | same |
| Free spare cells | 1,885 | at least 1% of the final standard cells | 1,861 (1.58%), 24 used | `make check-spares` |
| Windows with a rerouted wire drawn by drc | none drawn on purpose | every one, 0 violations | 25 of 26 over eleven draws, 0 violations in each; 72.9% of the die; the last, crossed by one net, is left to the release build | `scripts/drc_eco_windows.py` |
| CI, clean clone, machine otherwise idle | 31.7 min (beside other runs) | 20 min or less, or the best figure with its cause | 23.7 min at d7ee17b with nothing else running (28.1 min for the old CI beside light work); synthesis and placement, the release flow, take 16.6 of it | .ci/run |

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
  share, handoff latency, the hold buffer limit, the worst-path report and
  the spare check with its failing case.
- `make handoff` writes and reads back the views for the top level, with
  SDC and timing models for each mode at SS and FF and the spare map
  (integration notes).
- Spare cells with their map and check, and a metal-only ECO stage with its
  own sign-off configuration (floorplan and clocking, section 8;
  integration notes, section 10).
- Revision 2 on the release 1.3 base, on a trial: source patch, copy,
  regenerated cases, unit test, resynthesis, cone comparison, gate patch
  on 24 spares, SIGNOFF PASS with the ECO configuration and every own check
  on the patched database (run record "revision 2 on a trial of the
  release 1.3 base"). Design review ER-1 to ER-5 each have their check.

### Open

No sign-off item is open, and signoff/pending is empty. These points
remain:

- Release 1.4 is not declared. Its clean-checkout `make signoff`,
  `signoff run --release` with the ECO configuration, `make handoff`,
  `handoff-base` and `handoff-compare`, and the drc draws over every window
  with a rerouted wire remain to be run on one build of one commit.
- Eleven drc draws on the patched GDS of the trial reached 25 of the 26
  windows that hold a rerouted wire, with 0 violations. The last, at x 50
  um and y 170 um, is crossed by one net and holds few shapes, which the
  draw seldom takes; the draws continue on the release build (run record
  "revision 2 on a trial of the release 1.3 base", section 7).
- The clock-to-output of `report_valid` is 95.8 ps shorter at SS than in
  release 1.3, because the QN net of its register no longer runs to the
  counter. Its hold at FF is +70.3 ps in the flat timing of the views
  (integration notes, section 11).
- The comparison of register cones (`make revision-cones`) covers the
  register file, the AXI registers and their outputs. Over the whole
  design the prover did not finish on the derotator's multipliers within
  half an hour. The whole design is compared by the equiv check of the
  ECO configuration.

- The spare flops are clocked from the clk_core and clk_half trees. The
  plan of the release held their clock pins inactive, but a tied clock pin
  fails the sign-off constrained check, which has no entry for it (run
  record "release 1.3 build", section 3).
- Setup at SS is +1.7 ps, closed through 13 clock pins delayed by the
  repair stage, all on the channel-record writes and the half-sum adder of
  u_sync. Placement clusters for the channel records were tried and lost
  setup at the tree stage (run record "release 1.3 build", section 5).
- CI misses its aim of 20 minutes. A clean clone of d7ee17b took 23.7
  minutes on the otherwise idle machine, against 28.1 minutes for the CI
  of release 1.3 beside light work. Synthesis (7.1 min) and placement
  (9.5 min) take 16.6 minutes before any check of the layout can start,
  and they are the release 1.3 flow, which the released layout rests on.
  The stitch (2.9 min) and then the chain check beside the shift
  simulation (3.1 min) follow. The function checks finish in about 6.5 minutes
  beside them.
- Four mutants of the all-modules draw survive (the bar of 26 of 30 is met
  with no margin). They change only SRAM pins or when a load reaches them,
  and the bench check refuses a checker bound to the macro models
  (verification section 8.2).
- The guard carrier-offset estimate is noisy, so the cases run at 36 dB SNR
  (verification section 7).
- The SRAM views exist at the typical corner only and carry a 10% derate,
  so every figure that involves an SRAM is an estimate. Their 50 ps input
  hold is what the remaining 294 hold buffers on SRAM inputs pay for.
- The trees are balanced at SS. Balancing at FF would take clk_core's
  insertion at SS over its 350 ps limit (run record "hold repair recovery
  at the tree stage and in the trial").
- The repair stage judges hold with both corners loaded, where a divided
  clock takes its SS latency at FF too, and its report then reads hold at
  FF up to 5 ps apart from the one-corner figure of sign-off. The own
  checks load one corner a session.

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
the divider-phase, four-state reset, reset-window, scan-exit and handoff-latency checks,
the flow through placement and repair, the placed-database gate
(unconstrained endpoints, SDC objects that match nothing, illegal macros,
unconnected supply pins), the floorplan check, `signoff run --early` on the
placed database, the SLVT share, and the scan stitching with its chain
check and shift simulation. The function checks run beside the layout
stages, and once placement is done its checks, `signoff run --early` and
the scan steps run side by side (flow/ci.mk). The whole took 23.7 minutes
in a clean clone on the otherwise idle machine.

The whole sign-off is

    make signoff

It builds every stage from synthesis to the GDS, runs
`signoff run signoff/demod.toml` on the final database, and then the
project's own checks on it, unit tests included (verification section 10).
It takes about three hours on 8 threads and needs about 20 GB of memory in
detailed routing.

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
| `make own-checks` | divider-phase, four-state reset, reset-window, scan-exit and handoff-latency checks on the RTL |
| `make vt-share`, `vt-share-final` | share of SLVT cells, at most 28%, placed and final |
| `make scan-shift`, `scan-shift-final` | shift simulation of every chain, stitched and final netlist |
| `make divider-phase-final` | divider-phase simulation on the final netlist |
| `make slack-pairs`, `clock-figures`, `utilization` | per-pair slack in both modes at SS and FF, insertion and skew over the registers and SRAM clock pins, utilization |
| `make clock-figures-fails` | the clock figures with one SRAM clock pin put over its insertion limit, which must fail |
| `make picture`, `picture-final`, `picture-units` | doc/layout_placed.png, doc/layout_final.png and doc/layout_units.png |
| `make hold-buffers` | count, chains and location of the hold buffers in the final database, spare cells left out; fails above 3,750 |
| `make worst-paths` | the ten worst setup paths at SS and the five worst hold paths at FF in each mode, with clock arrivals and delayed clock pins |
| `make spare-map`, `check-spares`, `check-spares-fails` | the spare map of the final database; the spare check (mix, ties, grid, share, density in the dense units, farthest register); the check run on a copy with one cluster removed, which must fail |
| `make handoff` | the views for the top level (GDS, LEF, netlist, SPEF, SS and FF Liberty models of both modes, func and shift SDC for each corner, pin order, per-pair slack, spare map with the used spares marked) of the released layout (`FINAL_DIR`) in build/demod/handoff, each read back by the tool that uses it (integration notes) |

The metal-only ECO stage, the revision 2 patch and their targets
(`make metal-eco`, `revision`, `revision-synth`, `revision-cones`,
`check-spares-used-fails`, `handoff-compare`) are kept in flow/ and eco/
outside the build and CI. They run at commit aa8949d (eco/README.rst).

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
| signoff/ | sign-off configuration of the block, locked limits, pending list, and the configuration of the metal-only ECO kept outside the build |
| eco/ | metal-only ECO guide, patches and the neutral test patch |
| runs/ | run table and run records |
| doc/ | specification and design documents |
