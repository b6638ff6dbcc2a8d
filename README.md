# Botevgrad-DEMOD

Botevgrad-DEMOD is a 16-channel Bluetooth receiver block. Each channel's
packet starts in GFSK and switches to coherent 16-QAM after a guard: the
block finds each channel's access code, estimates carrier offset, phase,
symbol timing and gain, hands these to a coherent path, trains an FFE/DFE
equalizer on a known sequence and then runs it decision-directed, and
delivers hard decisions with soft values and a report per packet. It is
hardened as one flat ASAP7 block (`demod`) at 1.125 GHz on `clk_core`, with
`clk_half` and `clk_quarter` generated inside, an AXI4-Lite register file on
`aclk`, and ten SRAM macros. The design is described in doc/ (block
specification, interface specification, floorplan and clocking,
verification, design review, integration notes and one section per unit).

![Routed database](doc/layout_final.png)

The picture is the final, routed database of the sign-off run below (history
SRAM at the north edge, two columns of three buffer banks on the east edge,
the delay and tap register files at the south-east corner, pins on the west
and south edges), drawn with its wires by `make picture-final`. The placed
database is in doc/layout_placed.png.

## Status

RTL freeze is declared. The frozen RTL is that of commit 61d9dbe, unchanged
since, and a change to it now needs a reason from a report, a review or a
failing test, named in its commit. Coverage is part of CI from the freeze
on. At the frozen netlist the 54% starting utilization gives a core of
175.12 um by 227.61 um and a die of 179.44 um by 231.93 um (die area
41,618 um2, core area 39,860 um2).

The block is not signed off. The figures below come from one `make
signoff` in a clean clone of main, started at commit 8f18f15 and brought to
commit 0312c24 by `git pull` before its placement, repair stage and sign-off
(run record "detailed route, repair and GDS"). The commits in between change
only the stages after stitching, so the earlier stages equal those of a
clean checkout of 0312c24. The verdict of that `signoff run` is SIGNOFF
FAIL with 19 checks passed. Every failed item is listed in signoff/pending
with its figure and cause. A second `signoff run --record` on the same
build wrote runs/signoff.csv; in it every failed check was open under its
pending row, and only the record check failed, because the file did not
exist before. Sign-off reads 78.4 mW of power at the bench workload and
576 mm of wire. The commits after 0312c24 change only documents, the
picture script, the pending list and the bench, whose power-up in scan mode
brings the mutation test to 26 of 30 (run record "mutant survivors and the
scan-mode power-up").

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, 12 runs against the reference model | all pass | 17 of 17 items pass | `signoff run`, bench |
| Sustained throughput (`bench_msym_per_s`) | at least 32.0 | 32.0 | same |
| Gate-level simulation of the final netlist | all pass | 24 of 24 | `signoff run`, gatesim |
| Equivalence, synthesized and final netlist | proved | 6 of 6 | `signoff run`, equiv |
| Coverage of all runs together | 90% of lines and of branches | 96.7% lines, 93.9% branches | `signoff run`, coverage |
| Mutants caught, all modules and control | at least 85% and 70% | 86.7% (26 of 30) and 75% | `signoff run`, mutants, after the scan-mode power-up (run record "mutant survivors and the scan-mode power-up") |
| Crossings and structure | every crossing and exception listed | 7 of 7 each | `signoff run` |
| Setup, functional mode, SS, FF and TT | 0 ps or better | met | `signoff run`, slack |
| Hold, functional mode, SS, FF and TT | 0 ps or better | met | same |
| Hold, shift mode | 0 ps or better | -26.7 ps at SS on one scan input (listed miss) | same |
| Per-pair slack, both modes, SS and FF | 0 ps or better | every functional pair met; shift hold -22.3 ps at SS (listed miss) | `make slack-pairs` |
| Slew | at most 320 ps | 13 pins over at SS (326.5 ps), 18 at FF (340.9 ps), listed miss | `signoff run`, electrical |
| Clock pin slew at TT | at most 60 ps | 24 of 16,588 pins over (104 ps), listed miss | `signoff run`, clocks |
| Clock insertion at SS | at most 350 ps clk_core, 420 ps clk_half and clk_quarter | 313.7 ps clk_core, 333.1 ps clk_half, 304.8 ps clk_quarter | `make clock-figures` |
| Clock skew in each domain and at each crossing, SS and FF | at most 80 ps | 60.2 ps worst (clk_half, and clk_core to clk_half, at SS) | same |
| Static IR drop | at most 2% per rail | passes | `signoff run`, ir |
| DRC | no class beyond a stock block's | four classes (28,118 V1.M2.EN.2 the largest), listed miss | `signoff run`, drc |
| LVS (metal and vias traced to cell pins) | clean | 16 M2 shapes missing from the GDS, listed miss | `signoff run`, lvs |
| SLVT share | at most 28% of cells | 8.6% of 120,282 cells | `make vt-share-final` |
| Standard cells | 104,000 ceiling; 1.5 times allowed at synthesis | 112,373 synthesized, 120,569 final | `signoff run`, size (passes) |
| Starting and final utilization | 54% starting | 53.9% starting, 61.0% final | `make utilization` |
| Handoff latency | fixed, at most 12 clk_core cycles | 9 cycles over 89 decisions | `make own-checks` |
| Divider phase, RTL and final netlist | same clk_core edge after every reset and on leaving shift | pass on both (37 releases each) | `make own-checks`, `make divider-phase-final` |
| Scan shift, final netlist | every chain | 16 of 16 chains | `make scan-shift-final` |

### Closed

- Specification, interface specification, design review table (DR-01 to
  DR-16), floorplan and clocking, integration notes and unit sections.
- Reference model, case generator, RTL, testbench and unit tests, with
  coverage in CI.
- The flow from synthesis to GDS, driven by make: synthesis, floorplan, scan
  swap, macros on the track grid, pins, power grid, placement, scan
  stitching (16 chains, one lockup latch), clock trees balanced at SS alone,
  shift-mode hold repair, global and detailed route, fill, extraction, a
  repair stage on the routed database and the GDS.
- Setup and hold in functional mode at every corner, IR drop, power,
  crossings, structure, equivalence and gate-level simulation pass in
  `signoff run`.
- Own checks on the final layout (verification section 10).

### Open

- The DRC classes V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3, the database rule
  misses and the 16 M2 shapes missing from the GDS came from the repair
  stage, which wrote its views after extraction had dropped the router's
  patches (run record "layout misses of the repaired database"). The flow
  now writes them ahead of extraction. The figures above are those of the
  sign-off build before that change, and a rebuild from the repair stage on
  is needed to show it.
- One shift-mode hold path from a scan input, 13 to 18 slew misses on one
  net of 90 loads, 24 clock pins over the 60 ps transition at TT, and the
  four divider flops on the clk_core port net without a tree buffer.
- The functional SDC of the sign-off build set no delay on the scan ports.
  The SDC now does, and on the same build it gives a functional hold miss
  of 12.9 ps at SS on scan_in[11] (run record "hand-off views").
- The sign-off layout predates the synthesis that keeps register names, so
  its RTL comparison still fails. On the scan-stage database of the new
  synthesis the comparison passes, with 36 of 51,419 points left to the
  random runs.
- The reset copies and `modem_hold` are on the scan chains, so they can
  read deasserted for one cycle after shift or power-up (verification
  section 10.2).
- The guard carrier-offset estimate is noisy, so the cases run at 36 dB SNR
  (verification section 7).
- The SRAM views exist at the typical corner only and carry a 10% derate,
  so every figure that involves an SRAM is an estimate.

## Tools

The project needs these tools on the path:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, placement, timing, checks |
| Yosys with `read_slang` | synthesis |
| Verilator | the bench, through `signoff` |
| Icarus Verilog | unit tests and own simulations |
| KLayout Python module (`$PYTHON_EXE`) | the layout picture |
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
check and shift simulation. It takes about 40 minutes on 8 threads.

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
| `make cts` | clock trees, root balancing at SS alone, repair, shift-mode hold repair |
| `make grt`, `drt` | global route with repair, detailed route with fill and extraction |
| `make eco` | repair on the routed database (port buffers, hold, threshold-voltage swaps); its outputs in build/demod/eco are the final views |
| `make gds` | GDS of the final views, streamed by KLayout |
| `make reports` | placed timing per clock pair (setup at SS, hold at FF) |
| `make unit` | unit tests against the model |
| `make own-checks` | divider-phase, four-state reset, scan-exit and handoff-latency checks on the RTL |
| `make vt-share`, `vt-share-final` | share of SLVT cells, at most 28%, placed and final |
| `make scan-shift`, `scan-shift-final` | shift simulation of every chain, stitched and final netlist |
| `make divider-phase-final` | divider-phase simulation on the final netlist |
| `make slack-pairs`, `clock-figures`, `utilization` | per-pair slack in both modes at SS and FF, insertion and skew, utilization |
| `make picture`, `picture-final` | doc/layout_placed.png and doc/layout_final.png |
| `make handoff` | the views for the top level (GDS, LEF, netlist, SPEF, SS and FF Liberty models, func and shift SDC, pin order, per-pair slack) in build/demod/handoff, each read back by the tool that uses it (integration notes) |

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
