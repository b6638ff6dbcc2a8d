===================================
Botevgrad-DEMOD Integration Notes
===================================

1 Block
=======

Botevgrad-DEMOD is delivered as one flat hard block (``demod``) for the
combo chip, placed next to the modem controller with its long edge facing
west. It runs at 1.125 GHz on ``clk_core`` with ten SRAM macros inside, and
every port is on the west or the south edge. Release 1.4 is signed off
(section 9). Unless another run is named with a figure, every figure below
comes from the release 1.4 build of commit 587d9bb, from ``make signoff``
of commit 0c7e62e on it, or from ``make handoff`` on its final database
(run record "release 1.4, second layout: divider cleared from X, spare
check sum").

``make handoff`` builds the views below into ``build/demod/handoff/`` from
the final database of a build (``build/demod/eco``) and the build's own
sign-off reports, and then reads every view back with the tool that
consumes it. None of the views is committed. The views are given in the
next table.

=========================== ===================================================================
File                        Content
=========================== ===================================================================
``demod.gds``               sign-off GDS stream of the block, macros included
``demod.lef``               abstract written by OpenROAD ``write_abstract_lef``
``demod.v``                 final scan-inserted netlist, without power pins, fillers, decaps
                            and tap cells
``demod.spef``              parasitics of the final layout, one extraction for SS and FF
``demod_ss.lib``            timing model at SS (0.63 V, 100 C), functional mode
``demod_ff.lib``            timing model at FF, functional mode
``demod_shift_ss.lib``      timing model at SS, scan shift mode
``demod_shift_ff.lib``      timing model at FF, scan shift mode
``demod_func_ss.sdc``       functional mode constraints at SS, self-contained
``demod_func_ff.sdc``       functional mode constraints at FF, self-contained
``demod_shift_ss.sdc``      scan shift mode constraints at SS, self-contained
``demod_shift_ff.sdc``      scan shift mode constraints at FF, self-contained
``demod.pins``              pin-order file (``flow/demod.pins``)
``demod_slack_pairs.rpt``   worst slack for every clock pair, both modes, SS and FF
``demod_spares.csv``        spare map: every spare and spare tie cell with its cell, place,
                            cluster and unit (section 10)
``readback.rpt``            result of the read-back of every view
=========================== ===================================================================

2 Outline and pins
==================

The die is 179.44 um wide and 231.93 um high (41,618 um2), with a core of
175.12 um by 227.61 um inside a 2.16 um margin. The origin of the
abstract is the die's south-west corner. Pins stand on the die edge in the
order of ``demod.pins``, which lists the west edge north to south and the
south edge west to east. Their layers and pitches are given in the next
table (floorplan and clocking section, section 4).

========  =================================  ======  =====  ===========
Edge      Group, in order                    Pins    Layer  Pitch
========  =================================  ======  =====  ===========
West      sample bus                         33      M4     1.056 um
West      ``clk_core``                       1       M4     1.056 um
West      AXI4-Lite, ``aclk`` mid-group      107     M4     1.056 um
West      symbol bus                         34      M4     1.056 um
West      packet report                      33      M4     1.056 um
South     ``rst_n``, ``aresetn``             2       M5     3.216 um
South     scan clock, mode, enable, chains   35      M5     3.216 um
========  =================================  ======  =====  ===========

Signals of the block route on M2 to M7. The abstract obstructs the drawn
shapes of every layer without bloat (M1 to M9 and the threshold-voltage
implant layers), so it leaves narrow gaps between the block's own wires.
The top level should place a routing blockage over the outline on M1 to M7
and cross the block on M8 between the block's straps or above it.

3 Power
=======

The block has one supply pair, VDD and VSS, and its supply pins are the
M9 straps of its mesh. The grid of ``flow/pdn.tcl`` and the final layout
agree on the upper layers, as the next table shows. The M9 straps run the
full core height (2.151 um to 229.779 um), VSS from x = 5.36 um and VDD
from x = 16.16 um, each 1.6 um wide at a pitch of 21.6 um.

======  ================================  ========================  ============================
Layer   Grid in ``flow/pdn.tcl``          Final layout              Abstract
======  ================================  ========================  ============================
M8      1.6 um straps at 21.6 um pitch,   10 VDD and 11 VSS straps  21 obstructions
        horizontal
M9      1.6 um straps at 21.6 um pitch,   8 VDD and 8 VSS straps    8 VDD and 8 VSS pin shapes,
        vertical, block pins                                        also listed as obstructions
======  ================================  ========================  ============================

The top-level grid must reach every M9 pin shape from above (V9 to the Pad
layer) or by straps on M9 in line with them. The IR check of the sign-off
run takes ideal supplies at the 16 M9 pin shapes, so the block's static
IR-drop limit of 2% per rail is the block's share alone. The drop of the
top-level grid up to those pins adds to it, and the chip's budget for each
rail must cover both levels, so the top grid may drop at most the chip's
limit less 2%. The figures of the sign-off run are given in the next
table.

=====================================  ================================
Quantity                               Sign-off run
=====================================  ================================
Power at the bench workload, TT        77.2 mW
Static drop on VDD                     1.70% (11.9 mV) at ``u_delay``
Static drop on VSS                     1.88% (13.2 mV) at ``u_delay``
SRAM power assumed for the drop        2.0 mW each 256x64, 2.5 mW the
                                       64x256, 1.5 mW each 128x64
=====================================  ================================

4 Clocks
========

The block takes three clocks at its pins and makes two more inside, as
given in the next table (block specification, section 5). Setup
uncertainty is 3% of each period and hold uncertainty 8 ps.

============= ========================== =========== ===========================================
Clock         Source                     Period      Use
============= ========================== =========== ===========================================
clk_core      west pin, modem PLL        888.9 ps    modem, divider, port registers of the
                                                     sample, symbol and report buses
clk_half      gate ``u_half_gate``       1777.8 ps   handoff, coherent path, equalizer, SRAMs
clk_quarter   gate ``u_quarter_gate``    3555.6 ps   slicer, packer
aclk          west pin, asynchronous     1777.8 ps   AXI4-Lite slave
scan_clk      south pin, tester          10 ns       every flop in shift mode only
============= ========================== =========== ===========================================

The divider is a 2-bit Johnson counter clocked from the ``clk_core`` pin
net ahead of the trees; it clears from any start value, X included, while
the divider is stopped. It drives only the enables of two ICG cells, whose outputs
``u_clock_reset/u_half_gate/u_cell/GCLK`` and
``u_clock_reset/u_quarter_gate/u_cell/GCLK`` are the generated clocks
clk_half and clk_quarter (edges 1, 2, 5 and 1, 2, 9 of clk_core), and
``clk_core`` passes a kit buffer of matching delay. Each of the four
functional roots (``clk_core``, clk_half, clk_quarter and ``aclk``) then
passes an AO22 clock mux that selects ``scan_clk`` while ``scan_mode`` is
high. ``clk_core`` must have a clean edge at the pin, because the divider and
both gates run ahead of the trees. The crossings among clk_core, clk_half
and clk_quarter are synchronous and timed in both directions, and ``aclk``
crosses only through two-flop synchronizers and a four-phase handshake.

The register clock latencies of each clock are given in the next table,
in ps. The mean is midway between early and late over every register, and
the reference register is the one nearest the mean that the port budgets
count from. Latencies are from ``make handoff`` and insertion and skew
from ``make clock-figures``. Insertion and skew of clk_half count its 13
SRAM clock pins as sinks beside the registers.

=========== ====== ====== =============== =============== ========= ======
Clock       Mean   Mean   Reference,      Reference,      Insertion Skew
            at SS  at FF  SS early, late  FF early, late  at SS     at SS
=========== ====== ====== =============== =============== ========= ======
clk_core    296.4  194.1  271.3, 321.5    179.0, 209.2    317.6     42.1
clk_half                                                  306.4     55.7
clk_quarter                                               312.3     16.0
aclk        277.6  170.1  257.3, 297.8    158.3, 181.9    279.5     4.5
scan_clk    338.8  239.0  312.6, 365.1    221.0, 257.1
=========== ====== ====== =============== =============== ========= ======

5 Resets
========

Both resets are active low, asserted asynchronously and synchronized inside
the block, and each clock must run while its reset is asserted. Their rules
are given in the next table (block specification, section 7).

=========== =================== =======================================================================
Reset       Minimum length      Effect
=========== =================== =======================================================================
``rst_n``   16 clk_core cycles  resets the modem and every register, and holds every ``s_axi_*ready``
                                low until the modem leaves reset
``aresetn`` 8 aclk cycles       resets the AXI side only, and leaves traffic and configuration alone
=========== =================== =======================================================================

Either reset may be asserted alone or with the other. Inside the block the
modem comes out of reset in the order below, counted in clk_core rising edges
with edge 0 the first at which ``rst_n`` is sampled high (block
specification, section 7.2).

1. The modem reset rises on the fourth clk_core edge after ``rst_n`` falls.
   The divider runs up to that edge and is then held at 0 with both gates
   closed until ``rst_n`` rises.
2. The divider restarts after edge 1. The first clk_half edge is edge 3 and
   the first clk_quarter edge is edge 5.
3. The resets of the three modem domains fall together on edge 25, 25 to
   26 clk_core cycles after ``rst_n`` rises.

The sample bus accepts from the next clk_core edge, and the AXI side
accepts a handshake on the 4th to 5th aclk edge after edge 25. After
``aresetn`` alone the AXI side accepts on the 5th to 6th aclk edge after
the rise. ``rst_n`` returns every register to its reset value, so software
must program the block again. A packet in progress at ``rst_n`` is lost,
and the outcome of an AXI access in flight at each reset is given in the
interface specification (section 8).

6 Scan
======

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``
and shifts on ``scan_clk`` at 100 MHz. Chains 0 to 6 hold clk_core flops,
chains 7 to 14 clk_half flops, and chain 15 the clk_quarter flops followed
by the aclk flops behind one lockup latch (block specification, section 10).
The divider, the reset synchronizers and the first stage of every
synchronizer are not on the chains.

Shift is entered and left as below (block specification, section 6).

1. Assert ``rst_n`` and ``aresetn`` with clk_core and aclk running, and
   stop ``scan_clk`` low.
2. Change ``scan_mode`` while both resets are asserted and ``scan_clk`` is
   low, from the fourth clk_core edge after ``rst_n`` falls on.
   ``scan_mode`` is otherwise static.
3. In shift, hold ``scan_en`` at 1 and clock ``scan_clk``. Every flop then
   runs on ``scan_clk`` and the divider is bypassed.
4. To leave shift, set ``scan_mode`` to 0 under both resets, and keep both
   resets asserted for their minimum lengths counted from the first
   functional clock edge. The block then restarts through its reset
   sequence.

The reset copies, ``modem_hold`` and ``axi_reset`` are not on the chains
either. They are loaded by every ``scan_clk`` edge as by a functional edge,
so they leave shift asserted while ``rst_n`` is low (verification section,
section 10.2).

7 Port budgets
==============

The budgets of the interface specification count from the clock arrival
at a reference register near the mean of the port registers, late in a
maximum delay and early in a minimum one. The flow SDC picks that register
when it is read, at the corner of the session. The hand-off SDCs write the
budgets as numbers from the clock pin instead, so each mode has one SDC for
each corner. Each input budget adds, and each output budget subtracts, the
reference arrival of section 4 at the file's own corner. The results are
given in the next table, in ps.

================= ========== ====== ====== ======= ======= ======= =======
Ports             Clock      Budget Budget SS max  SS min  FF max  FF min
                             max    min
================= ========== ====== ====== ======= ======= ======= =======
``sample_*`` in   clk_core   355    0      676.5   271.3   564.2   179.0
``sym_*`` out     clk_core   400    0      78.5    -271.3  190.8   -179.0
``report_*`` out  clk_core   400    0      78.5    -271.3  190.8   -179.0
``s_axi_*`` in    aclk       890    0      1187.8  257.3   1071.9  158.3
``s_axi_*`` out   aclk       890    0      592.2   -257.3  708.1   -158.3
``scan_in`` in    clk_core   355    0      676.5   271.3   564.2   179.0
``scan_out`` out  clk_core   400    0      78.5    -271.3  190.8   -179.0
================= ========== ====== ====== ======= ======= ======= =======

In shift mode every data and scan port has 2,000 ps outside the block on
``scan_clk``. This gives 2,365.1 ps and 312.6 ps on the inputs and
1,634.9 ps and -312.6 ps on the outputs at SS, and 2,257.1 ps, 221.0 ps,
1,742.9 ps and -221.0 ps at FF. The scan ports carry no data in functional
mode, and their functional budgets are those of the other clk_core ports,
so that every port is timed in both modes. ``rst_n`` and ``aresetn`` are
bounded by one period of the mode's clock and have no hold check. Every
input is driven by BUFx2_ASAP7_75t_R and every output loaded with 10 fF.

Each SDC is right at its own corner only, because the reference arrival at
FF is about 100 ps shorter than at SS. The top level must read the SS files
in its slow analyses and the FF files in its fast ones, with one corner
loaded in each session, because OpenSTA with several corners loaded gives
a generated clock the latency of one corner at all of them. Port delays
were preferred to a clock latency that carries the reference arrival. SDC
sets a latency for every corner alike, so a latency would need a file per
corner as well, and the port delays leave the clocks exactly as the block
was signed off with them. On the flat netlist with the hand-off SPEF, each
SDC gives the port and endpoint slacks of the sign-off run at its mode and
corner to within 0.1 ps (section 9).

8 Timing views
==============

The Liberty models are written by OpenSTA ``write_timing_model`` from the
final database with its extracted parasitics, one mode and corner in each
session, each from the hand-off SDC of that mode and corner without its
port driving cell, which the tool would otherwise count into every arc.
Each input has setup and hold arcs and each output a clock-to-output arc,
related to the clock ports as the block sees them, clock tree included.
The arcs carry no derate, so the derates of the top level apply to them.
The arcs of the scan ports in each model are given in the next table (run
record "hand-off constraints by corner and shift-mode models").

======================= ======================= ======================= ============= =============
Models                  ``scan_in``             ``scan_out``            ``scan_en``   ``scan_mode``
======================= ======================= ======================= ============= =============
``demod_ss.lib``,       [6:0] on clk_core       [6:0] on clk_core,      none          none
``demod_ff.lib``                                [15] on aclk
``demod_shift_ss.lib``, [15:0] on scan_clk      [15:0] on scan_clk      scan_clk      scan_clk
``demod_shift_ff.lib``
======================= ======================= ======================= ============= =============

The functional models carry no arcs for ports that are unused or held in
functional mode, and none for ``scan_in[15:7]`` and ``scan_out[14:7]``,
whose chains run on clk_half and clk_quarter, which have no pin. In the
shift models every chain runs on ``scan_clk``. The shift SDC holds
``scan_en`` and ``scan_mode`` by case analysis, so the shift models are
written with both left free. ``scan_en`` is then timed against
``scan_clk``, as it is when it switches between shift and capture, and it
also has arcs on ``clk_core`` from the test enables of the two clock gates.
``scan_mode`` reaches only the selects of the four clock muxes, so each
select is checked like a clock gate, with setup to the rising edge of
``scan_clk`` and hold to its falling edge. These arcs state the rule of
section 6 that ``scan_mode`` changes only while ``scan_clk`` is low. With
``scan_en`` free, the shift models also carry the capture paths of the
data ports on ``scan_clk``. Read with the shift SDC, whose case analysis
holds both pins, the arcs of ``scan_en`` and ``scan_mode`` are not timed.

With the earlier single functional SDC, the SS model gave 148.4 ps of
setup slack on ``report_valid`` where the flat netlist gives 130.0 ps, so
the model reads that output about 18 ps optimistic (run record "hand-off
views"). That comparison was made on an earlier build and was not repeated
on the release 1.4 build.

The four SDC files are generated from ``constraints/demod_func.sdc`` and
``constraints/demod_shift.sdc`` by ``flow/handoff_sdc.py``, one mode and
corner at a time, and say so in their header, which also lists the
reference registers and their arrivals at that corner. They source no
other file, keep every exception with its written reason, create clk_half
and clk_quarter on the two gate outputs, and time every crossing among the
three related clocks. Read with the Liberty model, the two generated
clocks find no pin and are left out.

The SPEF is the one extraction of the repair stage at the rules file's
single corner, and the flow reads it for SS and FF alike.

The SRAM macros have typical-only Liberty views and carry twice the
standard derate (0.90 early, 1.10 late) at every corner. Every figure that
involves an SRAM path, and the models on those arcs, is therefore an
estimate.

9 Status
========

Release 1.4 is signed off. Its first layout (the build of commit 125bab7)
failed two own checks and was not signed off, and none of its views may be
used. The second layout is a clean build of commit 587d9bb. One ``make
signoff`` of commit 0c7e62e on that build ran every stage, found each up to
date, and ran the result through ``signoff run signoff/demod.toml``, which
ended with SIGNOFF PASS on 29 checks (frozen, antenna, rebuilt, levels and
faults are not applicable). Every own check of the target then passed, the
divider-phase simulation of the final netlist under Icarus and the spare
check among them. ``signoff run --release`` on the same build gave
SIGNOFF PASS on 29 checks as well.

Points for the top level:

* Hold at FF is +10.0 ps in functional mode and +9.7 ps in shift mode, and
  setup at SS +2.3 ps. The sign-off goal keeps at least 6 ps of hold at
  FF, because flat timing of the block inside the top can read hold 4 to
  6 ps worse than the block alone. That figure is an estimate from before
  release 1.4 and was not measured on the release 1.4 build. The top level should time the block
  flat, with its netlist and SPEF, before it relies on the models.
* Each hand-off SDC is right at its own corner only, so the SS and FF
  files must be read in sessions of their own corner (section 7).
* The SRAM views are typical only (section 8), so every SRAM path is an
  estimate.

``make handoff`` on the final database of the release 1.4 build ended
with HANDOFF READBACK PASS. It times the flat netlist with the hand-off
SPEF in both modes at SS and FF, each with its own corner's SDC, and fails
on any negative slack. Its worst slacks are given in the next table, in
ps. The output and all-endpoint figures each equal those of the sign-off
run to within 0.1 ps. The sign-off run gives no figure for the inputs
alone, so the input columns were not compared.

============ =========== ========== ============ =========== ============= ============
Mode, corner Input setup Input hold Output setup Output hold All endpoints All endpoints
                                                             setup         hold
============ =========== ========== ============ =========== ============= ============
func, SS     36.1        42.4       141.7        103.6       2.3           31.6
func, FF     260.5       16.3       226.5        47.4        226.5         10.0
shift, SS    7,117.5     17.2       7,311.2      101.8       562.6         17.2
shift, FF    7,378.1     9.6        7,464.5      47.4        711.1         9.6
============ =========== ========== ============ =========== ============= ============

10 Spare cells and metal-only fixes
===================================

The block holds 148 clusters of spare cells, each with inverters, NAND2,
NOR2, AOI22, OAI22, XOR2, a buffer, an HB4 delay cell and two scan flops,
on a grid of 20 um with a second cluster in the squares of u_equalizer,
u_coherent and u_sync (floorplan and clocking, section 8). The spare map
``demod_spares.csv`` lists each of the 2,516 spare and tie cells with its
cell, lower-left corner, orientation, cluster and unit, and its header
names the database that it was written from. The read-back finds every
row of the map in ``demod.v`` with the same cell, and every spare of the
netlist in the map.

The spare logic cells have their inputs tied low and their outputs open,
so the netlist and the timing views carry them as constant cells. The two
flops of a cluster are clocked from the clk_core and clk_half trees and
capture a constant 0, so they are sinks of the block's trees and appear in
its clock latency and power, and they are on no scan chain.

A fault found after tape-out can be fixed on the release database by a
metal-only ECO, with a patch that connects spares and nets. The stage that
does this is kept outside the build and runs at commit aa8949d (ECO guide,
"Metal-only ECOs", sections 1 to 3). It keeps every cell, filler and tap in
place, reroutes only the nets that the patch touches, on M1 to M7 and V1 to
V6, and writes a new GDS, DEF and netlist. Its own sign-off configuration
compares the patched database with the release database and requires the
same cells in the same places and M8, M9 and their vias unchanged. A top
level then takes a new GDS and netlist of the block with the same LEF, and
only the metal and via masks of the block change.

11 Release 1.4
==============

Release 1.4 is a new layout, built by the whole flow from synthesis to
GDS. Its RTL differs from that of release 1.3 at the ports and registers as
the next table gives (interface specification, sections 5, 7 and 8).

======================== ============================ ==============================================
Item                     Release 1.3                  Release 1.4
======================== ============================ ==============================================
ID (0x000)               0xB07E0D01                   0xB07E0D03 (bits 7:0 are the layout revision)
PACKETS (0x018)          wraps to 0                   stops at 0xFFFF
Records and reports when a record and its report can  every record and report leaves once
``rst_n`` falls          leave twice
QAM content and the      can be found as a packet     not found as a packet
silence after a packet
======================== ============================ ==============================================

Otherwise the records, reports and STATUS keep their format and timing.
Sync now correlates a soft value limited to -4 to 4 (discriminator unit,
section 4), which moves its timing estimate slightly, so for the same
samples the soft values of a record can differ from those of release 1.3.

Every view of release 1.4 is new, the LEF with its pin shapes and the
timing models included, and must be taken whole. Views made from the first
layout of release 1.4 (section 9) are not release 1.4 and must not be
used. None of them can be
compared with or patched against the views of release 1.3. The views are
made by ``make handoff`` from the final database of the release build
(``build/demod/eco``). The outline, the pin order, layers and pitches, and
the grid of ``flow/pdn.tcl`` are settings of the flow and stay as sections
2 and 3 give them, and every other figure of this document is that of
the release 1.4 build (section 1).
