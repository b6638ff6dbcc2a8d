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

The picture is the routed database of the release 1.4 build below, drawn by `make
picture-units`. Registers keep their unit names through synthesis, and every
other cell takes the unit of the nearest register over signal nets, with
clock, scan enable, scan mode and supply nets left out. The percentages are
shares of the logic cells, and the macros carry their instance names. The
same database with its wires is doc/layout_final.png (`make picture-final`).
It leaves out the fillers, decaps, tap cells and the M1 and M2 rails, and
shades each signal metal by the share of its tracks in use, so the macro
channels and the dense areas stand out. Its legend names the colours.

## Status

Release 1.4 is the release for integration. It was laid out twice. The
first layout (the build of commit 125bab7) failed two own checks and was
not signed off. The second layout, a clean build of commit 587d9bb, is
release 1.4. One `make signoff` of commit 0c7e62e on that build gave
SIGNOFF PASS with 29 checks, and every own check of the target passed
(run record "release 1.4, second layout: divider cleared from X, spare
check sum"). `signoff run --release` on the same build passed too, and
signoff/pending is empty. Release 1.3 (commit 254694d) carries the faults
that release 1.4 repairs.

Release 1.4 is a new layout of the RTL, built by the whole flow from
synthesis to the GDS. Against release 1.3 it carries these changes, each
with its test (design review, section 4):

- PACKETS saturates at 0xFFFF, and ID reads 0xB07E0D03, whose low byte is
  the layout revision (interface specification, section 5).
- A record and its report leave once when `rst_n` falls as they leave,
  because the divider now stops on the edge that asserts the modem resets
  (block specification, section 7.2). `make own-checks` runs the reset
  window test, which fails on the release 1.3 RTL.
- Neither QAM content nor the silence after a packet is found as a packet.
  The soft value that reaches the correlation history is limited to -4..+4,
  and the fill count restarts when a channel leaves BUSY (discriminator
  unit, section 4, and sync unit, sections 3 and 5). `make unit` runs the
  silence, foreign-device and refill tests, which fail on the release 1.3
  RTL.
- `make clock-figures` judges every SRAM clock pin as a clk_half sink, in
  insertion, domain skew and the skew of each crossing it takes part in.
  The SRAM clock drivers hang two tree levels above the nearest leaf, which
  puts the pins inside the register span.
- The divider count is a two-bit Johnson counter whose next state clears
  from any start value while the divider is stopped, X included, so a
  four-state simulation of the final netlist resolves the divided clocks
  (`make divider-phase-final`, block specification, section 5).

The metal-only revision 2 (the same register change delivered on the
spare cells of the release 1.3 layout) was signed off on a trial and not
released. Its scripts stay in flow/ and eco/ outside the build and CI, and
run at commit aa8949d. Release 1.3 (commit 254694d) stays buildable from
its commit.

The targets of the specification are given in the next table, with the
figures of each release. The release 1.4 figures come from `make
signoff` of commit 0c7e62e on the build of commit 587d9bb (run record
"release 1.4, second layout: divider cleared from X, spare check sum").
Those of the first layout are in its own run record.

| Target | Limit | Release 1.3 (254694d) | Release 1.4 (587d9bb) | Source |
|---|---|---|---|---|
| Bench, 12 runs against the reference model | all pass | 17 of 17 items | 17 of 17 items | `signoff run`, bench |
| Sustained throughput (`bench_msym_per_s`) | at least 32.0 | 32.0 | 32.0 | same |
| Gate-level simulation of the final netlist | all pass | 24 of 24 | 24 of 24 | `signoff run`, gatesim |
| Equivalence, synthesized and final netlist | proved | 6 of 6 | 6 of 6 | `signoff run`, equiv |
| Comparison of the final netlist with the RTL | proved | 7 of 7 items | 7 of 7 items | `signoff run`, rtl |
| Coverage of all runs together | 90% of lines and of branches | 96.7% lines, 93.9% branches | 96.8% lines, 94.0% branches | `signoff run`, coverage |
| Mutants caught, all modules and control | at least 85% and 70% | 86.7% (26 of 30) and 75% | 86.7% (26 of 30) and 75% | `signoff run`, mutants |
| Crossings | every crossing listed | 8 of 8 items | 8 of 8 items | `signoff run`, crossings |
| Port budgets and SDC limits, both modes | every port with a budget | 22 of 22 items | 22 of 22 items | `signoff run`, sdc |
| Setup, functional mode, SS | 0 ps or better | +1.7 ps | +2.3 ps | `signoff run`, slack |
| Hold, functional mode, SS, TT and FF | 0 ps or better | +27.6, +14.9, +7.7 ps | +31.6, +18.9, +10.0 ps | same |
| Hold, shift mode, SS, TT and FF | 0 ps or better | +20.9, +14.9, +7.7 ps | +17.2, +15.4, +9.7 ps | same |
| Per-pair slack, both modes, SS and FF | 0 ps or better | every pair met | every pair met | `make slack-pairs` |
| Slew and capacitance, every corner and mode | 320 ps, Liberty limits | 0 over (worst 288.6 ps) | 0 over (worst 303.0 ps) | `signoff run`, electrical |
| Clock pin slew at TT | at most 60 ps | 27.5 ps | 26.2 ps | `signoff run`, clocks |
| Clock insertion at SS, clk_core, clk_half, clk_quarter | at most 350, 420, 420 ps | 330.4, 317.4, 290.7 ps (registers only) | 317.6, 306.4, 312.3 ps (SRAM clock pins with clk_half) | `make clock-figures` |
| Clock skew in a domain and at a crossing, SS and FF | at most 80 ps | 50.7 and 72.1 ps (registers only) | 55.7 and 66.9 ps (SRAM clock pins included) | same |
| Static IR drop | at most 2% per rail | 1.88% | 1.88% | `signoff run`, ir |
| DRC | no class beyond a stock block's | 0 | 0 | `signoff run`, drc |
| LVS (metal and vias traced to cell pins) | clean | 7 of 7 items | 7 of 7 items | `signoff run`, lvs |
| Router rules on the database | clean | 0 violations | 0 violations | `signoff run`, routing |
| Power at the bench workload, TT | reported | 77.2 mW | 77.2 mW | `signoff run`, power |
| SLVT share | at most 28% of cells | 9.3% | 9.6% | `make vt-share-final` |
| Standard cells | 104,000 ceiling; 1.5 times at synthesis | 113,597 synthesized, 117,450 final (2,465 spare and tie cells) | 113,257 synthesized, 116,935 final (2,516 spare and tie cells) | `signoff run`, size |
| Die area | at most 41,618 um2 | 41,618 um2 | 41,618 um2 | `signoff run`, goals |
| Starting and final utilization | 54% starting | 54.2%, 60.7% | 54.1%, 60.7% | `make utilization` |
| Handoff latency | fixed, at most 12 clk_core cycles | 9 cycles | 9 cycles | `make own-checks` |
| Divider phase, RTL and final netlist | same clk_core edge after every reset and on leaving shift | pass (37 releases) | pass (37 releases) on the RTL and on the final netlist under Icarus and under Verilator | `make own-checks`, `make divider-phase-final` |
| Scan shift, final netlist | every chain | 16 of 16 chains | 16 of 16 chains | `make scan-shift-final` |

The release's own targets are given in the next table. Those that
`signoff run` measures are goals in signoff/demod.toml, and
`make hold-buffers` and `make check-spares` fail outside theirs.

| Release target | Target | Release 1.3 | Release 1.4 (587d9bb) | Source |
|---|---|---|---|---|
| PACKETS at 0xFFFF | saturates | wraps | saturates | `make unit` (register file) |
| ID | 0xB07E0D03 from release 1.4 | 0xB07E0D01 | 0xB07E0D03 in every bench and gate-level run | `signoff run`, bench and gatesim |
| Records and reports when `rst_n` falls | each leaves once | a record and its report leave again 4 edges later at offset 0 | each once at 18 offsets | `make own-checks` (reset window) |
| Detections in QAM content and silence | none | 10 of 1,024 foreign packets (model, SYNC 160) | 0 of 1,024 | `make unit` (sync tests) |
| SRAM clock pins in insertion and skew | judged, within the limits | not judged | 13 pins at 262.5 to 281.4 ps at SS, at most 43.9 ps from another clk_half sink; u_history 41.2 ps in clk_core - clk_half | `make clock-figures` |
| Spare cells | at least 1% of the final standard cells, clusters at most 20 um apart | 1,885 spare cells (1.60%), farthest register 14.0 um from a cluster | 148 clusters, 1,924 spare cells (1.65%), farthest register 14.0 um from a cluster; u_sync 5.498 clusters per 1000 um2 against 3.746 elsewhere | `make check-spares` |
| Power at the bench workload, TT | at most 79.0 mW | 77.2 mW | 77.2 mW | `signoff run`, goals |
| Setup at SS, functional mode | 0 ps or better | +1.7 ps | +2.3 ps | same |
| Hold at FF, both modes | +6.0 ps or better | +7.7 ps | +9.7 ps | same |
| Hold buffers in the final database | at most 3,750 | 1,457 | 1,470 | `make hold-buffers` |
| Attempts of the repair-stage route | one | one | one | eco/attempts.txt |
| CI time, clean clone | 20 min or less, or the best figure with its cause | 23.7 min at d7ee17b on the idle machine | 22.7 min at 039e45d on the idle machine | .ci/run |

### Closed

- Specification, interface specification, design review table (DR-01 to
  DR-16, SR-1 to SR-5, ER-1 to ER-5, RR-1 to RR-3, LR-1 and LR-2, each
  with its test or run), floorplan and clocking, integration notes and
  unit sections.
- Reference model, case generator, RTL, testbench and unit tests, with
  coverage in CI.
- The flow from synthesis to GDS, driven by make: synthesis with register
  names kept, floorplan at the frozen outline, scan swap with the reset
  flops off the chains, macros on the track grid, pins, power grid,
  placement with port buffers and spare cells, scan stitching (16 chains,
  one lockup latch, scan_in buffers), clock trees with BUFx6f leaves, a
  divider buffer and SRAM clock drivers two levels above the leaves,
  balanced at SS alone, scan order by clock arrival, hold repair with delay
  cells in both modes, global and detailed route, fill, extraction, a
  repair stage on the routed database and the GDS.
- `signoff run` and `signoff run --release` on the release 1.4 build:
  SIGNOFF PASS, with every class of the command passing in both modes, and
  its record in runs/signoff.csv.
- Own checks of `make signoff` on that build: chain structure on the
  stitched and final databases, scan shift through 16 of 16 chains, the
  four-state reset, the reset window, the divider phase on the RTL and on
  the final netlist under Icarus and under Verilator, per-pair slack in
  both modes at SS and FF, insertion and skew with the SRAM clock pins and
  its failing case, utilization, SLVT share, handoff latency, the unit
  tests, the hold buffer limit, the worst-path report, the spare map, the
  spare check with its bin-area self-test, and the two failing cases of
  the spare check (a missing cluster, and u_sync without its centre
  clusters).
- `make handoff` on the release 1.4 build: HANDOFF READBACK PASS.
- Spare cells with their map and check. The metal-only ECO stage and its
  configuration are kept outside the build (eco/README.rst).

### Open

- Setup at SS is +2.3 ps, on an aclk to clk_core path of the register
  request (`request_address[2]` to `response_data[28]`, under its
  maximum delay), and +3.9 ps on clk_core paths of u_sync.
- CI misses its aim of 20 minutes. A clean clone of 039e45d took 22.7
  minutes on the otherwise idle machine. Synthesis (7.0 min) and placement
  (9.6 min), which every layout check must wait for, take 16.6 minutes of
  it.
- Four mutants of the all-modules draw survive (the bar of 26 of 30 is met
  with no margin). They change only SRAM pins or when a load reaches them,
  and the bench check refuses a checker bound to the macro models
  (verification section 8.2).
- The guard carrier-offset estimate is noisy, so the cases run at 36 dB SNR
  (verification section 7).
- The SRAM views exist at the typical corner only and carry a 10% derate,
  so every figure that involves an SRAM is an estimate.
- The trees are balanced at SS. Balancing at FF would take clk_core's
  insertion at SS over its 350 ps limit (run record "hold repair recovery
  at the tree stage and in the trial").
- The repair stage judges hold with both corners loaded, where a divided
  clock takes its SS latency at FF too. The own checks load one corner a
  session.
- The spare flops are clocked from the clk_core and clk_half trees, since
  a tied clock pin fails the sign-off constrained check (run record
  "release 1.3 build", section 3).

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
the scan steps run side by side (flow/ci.mk). The whole took 21.6 minutes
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
