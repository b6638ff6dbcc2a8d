======================================
Botevgrad-DEMOD Floorplan and Clocking
======================================

1 Outline
=========

The block is one flat ASAP7 core, a rectangle whose north-south height is
1.3 times its east-west width, so the west edge that carries the ports is the
long one. The core is sized by the flow (``flow/floorplan.tcl``) from the
synthesized netlist at a starting utilization of 54%, counted as the area of
the synthesized standard cells plus the area of the ten SRAM macros over the
core area. Taps, end caps, scan flops and later repair buffers are not
counted in that figure.

The synthesized netlist gives the figures below, at the first synthesis of
the complete RTL and at the current one (run record "placed timing within
the 5% figures"). The specification's planning estimate was 8,000 um2 of
cells (about 52,000 cells) and a core of 144 by 188 um, so the synthesized
logic is about twice the estimate and the outline grows with it.

=============================  ================  ===================  ==================
Quantity                       Plan estimate     First synthesis      Current
=============================  ================  ===================  ==================
Standard cells                 about 52,000      137,189              112,373
Standard-cell area             8,000 um2         16,798 um2           14,867 um2
Macro area                     6,612 um2         6,612 um2            6,612 um2
Core area at 54%               27,060 um2        43,352 um2           39,860 um2
Core width by height           144 by 188 um     182.79 by 237.60 um  175.12 by 227.61 um
=============================  ================  ===================  ==================

The core height is the square root of 1.3 times the core area, rounded up to
a whole number of 0.27 um rows, and the width is the height over 1.3, rounded
up to the 0.054 um site. The die adds 2.16 um (eight rows) on every side for
the pins. The core is never made lower than the bank columns need
(55 um + 3 x 42 um + 2 um = 183 um), which only binds while the RTL is far
below its planned size.

The frozen netlist of 112,373 cells is the block's planned size (block
specification, section 3.3). It lies above the sign-off ceiling of 104,000
cells but inside the 1.5 times that synthesis is allowed, and the outline is
frozen with it.

2 Macros
========

The macros are found by instance name and placed by ``flow/macros.tcl``. All
ten are in R0, which puts every SRAM pin on the macro's west edge (M4), facing
the logic that uses it. Positions are given from the core's south-west
corner. Every macro corner is snapped to the 0.054 um site grid in x and,
rounding down, to a 2.16 um grid in y. That step is eight rows and 45 M4
tracks, and it puts the SRAM pins, which stand on every M4 track of the west
face, exactly on the M4 tracks of the core. The macro stage stops if any
macro pin is off its track.

=========================  =================================  ============================
Instances                  Place                              Reason
=========================  =================================  ============================
``u_history``              north edge, west edge 40 um in     next to ingest and sync in the
                                                              north-west corner
``u_buffer_bank[0..2]``    inner column, 12 um west of the    written by ingest, read by the
                           outer column                       coherent path in front of them
``u_buffer_bank[3..5]``    outer column on the east edge      as above
``u_taps[0..1]``,          south edge at the east end, each   read and written by the
``u_delay``                with an 8 um channel to its west   equalizer in the south centre
=========================  =================================  ============================

The banks stand three high from 54.00 um (the grid step at or below 55 um)
to 182.40 um. A bank is 42 um high, which is no whole number of steps, so
each bank starts on the first step above the one below it (43.2 um pitch).
The history SRAM's north edge lies 1.53 um below the core edge for the same
reason. The channel between the columns is 12 um wide because the outer
column's pins face into it. The south row leaves 20.4 um between its top
(33.6 um) and the lowest bank for the coherent path's connections to the
outer column.

3 Keep-outs
===========

Every macro has a hard placement blockage of 2 um around it, and the rows are
cut with the same halo when the tap cells are inserted. Soft blockages keep
the global placer out of the places where logic would crowd the routing but
leave them open to later buffering, as listed below.

===============================  ============================================
Soft blockage                    Extent
===============================  ============================================
Buffer strip                     4 um wide, west of each macro's halo, the
                                 full macro height
Bank channel                     between the two bank columns, the full
                                 height of the columns
South channels                   8 um west of each south macro, the full
                                 macro height
===============================  ============================================

Each fakeram input needs about 50 ps of hold repair at every corner, which is
about five buffers an input. A 256x64 bank has 74 inputs, so about 370
buffers of 0.07 um2 (27 um2) go into its 168 um2 strip.

4 Pins
======

Pins are placed by ``flow/pins.tcl`` exactly in the order of the committed
pin-order file ``flow/demod.pins``. The west edge lists its pins north to
south on M4 and the south edge lists them west to east on M5. All pins of an
edge stand on one pitch, a whole number of routing tracks (0.048 um), with
four empty pitches between groups.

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

The south pins start at the west end of the core and stop 8 um short of the
south macro row.

5 Clock generation
==================

The divider, the two clock gates, the clock buffer that matches the gate
delay, the four scan clock muxes and the divider's synchronizer are placed as
one group by ``flow/place.tcl``, on legal sites within a 12 um square, and
held fixed through global placement. The group is centred at the height of
the ``clk_core`` pin, so the clock enters the core on a short horizontal
trunk, and starts a third of the core width in from the west edge. At that
height the sync history covers the third-width point, so the group is moved
west until it clears the history, its halo and its buffer strip. The three
related trees and the ``aclk`` tree all start from this group.

The divided clocks are defined in the constraints as generated clocks on the
gate outputs (``u_clock_reset/u_half_gate/u_cell/GCLK`` and
``u_clock_reset/u_quarter_gate/u_cell/GCLK``), with ``clk_core`` as their
source and edges 1, 2, 5 and 1, 2, 9.

6 Power grid
============

The grid is built by ``flow/pdn.tcl`` in one pass. Its layers are given in the
next table. VDD and VSS straps alternate at half the pitch on each layer.

======  ===========  ===========  ==================================
Layer   Width        Pitch        Use
======  ===========  ===========  ==================================
M1, M2  0.018 um     0.54 um      followpins on every row
M5      0.12 um      5.4 um       straps, also over the macros
M6      0.288 um     5.4 um       straps
M7      0.544 um     10.8 um      straps
M8      1.6 um       21.6 um      mesh
M9      1.6 um       21.6 um      mesh and block supply pins
======  ===========  ===========  ==================================

The SRAM supplies are M4 rails across each macro. The macro grid connects
them to the M5 straps that cross the macro. The M6 to M7 and M7 to M8 vias
are set to a cut pitch of 0.078 um and the M8 to M9 vias to 0.114 um, because
the grid generator's default via arrays break the cut spacing of the kit's
rules on those layers. Signals route on M2 to M7 only, and M8 and M9 carry
supply alone.

7 Flow and checks
=================

Each stage reads the previous stage's database and writes its own under
``build/demod/<stage>/``. A stage runs again only when the checksum of its
inputs changes.

==============  =============================================  ======================
Stage           Work                                           Database
==============  =============================================  ======================
``synth``       Yosys on the SS libraries, flops to DFFHQN     ``demod.v``
``floorplan``   outline and tracks                             ``floorplan.odb``
``scan``        DFFHQN to SDFH of the same drive and flavour   ``scan.odb``
``macros``      macros, halos, soft blockages, tap cells       ``macros.odb``
``pins``        pins from ``flow/demod.pins``                  ``pins.odb``
``pdn``         power grid                                     ``pdn.odb``
``place``       clock group, timing-driven global placement,   ``placed.odb``
                electrical repair, legalization
``stitch``      16 scan chains by location, one lockup latch   ``stitched.odb``
``cts``         SLVT trees after the scan clock muxes, root    ``cts.odb``
                balancing at SS alone, scan order by clock
                arrival, repair, shift-mode hold
``grt``         global route, repair on its parasitics         ``grt.odb``
``drt``         detailed route, fill, extraction               ``final.odb``
``eco``         shift-mode hold on extracted parasitics,       ``eco/final.odb``
                scan_mode repeaters, useful skew, functional
                hold, reroute of touched nets, SLVT swaps
``gds``         KLayout stream of the repaired DEF             ``eco/final.gds``
``reports``     setup at SS and hold at FF by clock pair       ``timing.rpt``
==============  =============================================  ======================

The synthesis buffers (about 11,700) are removed ahead of timing-driven
global placement, and the netlist is buffered again by one electrical repair
on the final placement. The divider counter, the reset synchronizers and the
first stage of every synchronizer stay off the scan chains. Until the
chains are stitched each scan flop's SI is looped to its own QN. Each tie
load gets a tie cell of its own after global placement.

The tree builder builds only the nets after the four scan clock muxes, with
BUFx12f SLVT buffers above the leaves and BUFx6f SLVT leaf buffers of at
most 16 flops within 25 um, and the clock buffer, gates and muxes of the
group are swapped to SLVT. The BUFx6f leaves draw about half the internal
power of BUFx12f ones at a worst clock pin slew near 30 ps at TT. Each SRAM
clock pin gets a BUFx12f of its own beside the macro, driven from two tree
levels above the nearest leaf. That puts the SRAM clock pins among the
clk_half registers, and they are judged as sinks of clk_half for insertion
and skew. Driven from the leaf's parent they came 40 to 56 ps after the
registers and their 50 ps input hold took more buffers, and from three
levels above they came up to 23 ps ahead of every register of the domain. Hold repair, and only hold repair, may use the HB2xp67 to HB4xp67
delay cells, which give about 2.6 times the delay of a BUFx2 at FF for 1.4
times its area (run record "hold repair recovery at the tree stage and in
the trial"). The root delays that balance clk_half, clk_quarter and aclk
to the largest mean register latency are set in a session with only the SS
corner loaded, because with both corners loaded OpenSTA gave the divided
clocks about 15 ps less latency at SS than sign-off reads. aclk is balanced
too, because scan_clk clocks every register in shift mode. The repair stage
after routing swaps cells on failing paths to SLVT, which keeps the wires and
the extracted parasitics, and reroutes only the nets of the cells that it
adds. Every database and DEF of the routed block is written ahead of
extraction, because extract_parasitics rewrites each wire as ordered paths
and drops the router's patches. The swaps therefore run in a second session
on the database written before extraction, with the SPEF of the first.

The chains are stitched by location before the tree exists, so the scan
chains are ordered again once the trees are balanced
(``flow/scan_order.tcl``). The arrivals are measured at FF in shift mode on
placement parasitics, in a session with the FF corner alone. Each domain
keeps its chain count, and its flops are split into regions of equal count
(within one flop) by bisection over the leaf buffers, one region a chain.
Each chain is walked back from its ``scan_out`` pin, one leaf buffer at a
time and nearest first, so that the clock arrival never rises by more than
``SCAN_ORDER_TOLERANCE_PS`` from a launching flop to the next flop, except
inside one leaf. The chain ends near its port because the output port paths
carry the tight budget in functional mode. The lockup latch of chain 15 and
every output buffer are moved beside the new last flop they follow and
legalized, and the latch takes that flop's leaf. No cell is added or
removed, and only the scan-input pins are reconnected. The step writes
``chains.rpt`` and ``scan_order.rpt`` in the stage folder. On the balanced
trees of release 1.1 it took the tree stage's hold buffers feeding scan
inputs from 2,756 to 294 (run record "scan order after the clock tree").

``make check-chains`` traces the chains of the stitched database.
``make check-chains-cts`` and ``make check-chains-final`` trace them on the
tree stage's and the repair stage's databases, looking through the hold
buffers ahead of scan inputs, and compare each trace with the tree stage's
``chains.rpt``.

``make check-floorplan`` holds the placed database and the flow settings to
the targets above: starting utilization within 2 points of 54%, the aspect
within 0.05 of 1.3, macro count, orientation and positions, halos, channels
and buffer strips, every pin on its edge and layer in file order, signal
layers M2 to M7, supply pins on M9, the scan flop swap and the clock
generation group. It does not trace scan chains.

8 Spare cells
=============

Spare cells allow a fault found after tape-out to be fixed by changing only
metal and via masks. They are inserted by ``flow/spares.tcl`` in the place
stage, after global placement, the tie repair and the port buffers, and
before the electrical repair and legalization. Legalization then moves the
placed logic off them, and neither the tie repair nor the scan stitch can
take them up.

One cluster contains the cells given in the next table. Together they make
an inversion, an AND, OR, XOR or multiplexer function of two to four inputs
(a multiplexer is the AOI22 with an inverter), a buffer or a hold delay,
and a missing register stage or register bit in clk_core, clk_half or
clk_quarter. The two flops of a cluster are clocked from the clk_core and
clk_half trees, and a fix that needs the other domain moves the clock pin
to the nearest leaf buffer of that tree.

==========  =========  ======================  ===========================
Kind        Count      Cell                    Typical use
==========  =========  ======================  ===========================
``inv``     2          INVx2_ASAP7_75t_L       inversion, mux select
``nand``    2          NAND2x1_ASAP7_75t_L     AND, OR with inverted inputs
``nor``     2          NOR2x1_ASAP7_75t_L      OR, AND with inverted inputs
``aoi``     1          AOI22x1_ASAP7_75t_L     2:1 mux, AND-OR of four inputs
``oai``     1          OAI22x1_ASAP7_75t_L     OR-AND of four inputs
``xor``     1          XOR2x1_ASAP7_75t_L      XOR, XNOR with an inverter
``buf``     1          BUFx2_ASAP7_75t_L       repeater, setup fix
``delay``   1          HB4xp67_ASAP7_75t_R     hold fix
``flop``    2          SDFHx1_ASAP7_75t_L      register stage or bit
==========  =========  ======================  ===========================

The clusters lie on a grid of 20 um pitch that covers the core in whole
pitches and is centred on it, so no edge strip lies more than half a pitch
from a grid line. A grid point that falls inside a macro, its 2 um halo or
a soft blockage (the bank channel, the south channels and the strips in
front of the macro pins) gives its cluster to the nearest point of its
square, on a 1 um lattice, around which a 3 um square is clear, and a
square with no such point gets no cluster. The centre of four grid points
gets a second cluster when at least 30% of the registers in its square
belong to u_equalizer, u_coherent or u_sync, the units with the densest
logic, where most fixes are expected. The cells of a cluster are packed in
rows 3 um long around its point, nearest rows first, on sites clear of tap
cells, port buffers and the clock generation group. The release 1.4
layout holds 148 clusters, with 1,924 spare cells and 592 tie cells (run
record "release 1.4, second layout: divider cleared from X, spare check
sum").

Every data input of a spare is tied low through TIELOx1 cells of at most
eight inputs each, three for the logic spares of a cluster and one for the
D, SI and SE pins of its two flops, inside the cluster, so no tie net needs
a buffer. Outputs are open. The flops are hung on the clock nets ahead of
the tree, so the tree builder balances them with the registers around
them, and each captures a constant 0. A flop with its clock pin tied
instead leaves a register clock pin with no clock, which the sign-off
timing check does not accept (run record "release 1.3 build").

A cluster is named ``spare_xCCyRR`` after its column and row on a lattice
of half a pitch, so grid points have even indices and the second clusters
odd ones. Its
cells are named after the cluster and their kind (``spare_x03y07_nand1``),
the tie cells ``_tieN`` and the tie nets ``_lowN``. Every spare and spare
tie cell carries the prefix ``spare_``, which the flow and its checks use as
follows.

- Spares and their tie cells are placed FIRM, which every later
  legalization treats as fixed.
- The logic spares, their tie cells and tie nets are dont_touch, which
  keeps sizing, buffering and removal off them. The flops and their tie
  cells are not, because the tree builder stops on a dont_touch flop
  (ODB-0370). They are on no timing path, so no repair sizes or buffers
  them.
- The scan stitch, ``check-chains`` and ``check-floorplan`` leave the
  prefix out, because a spare flop holds its scan enable low and is on no
  chain until a metal fix uses it. ``make hold-buffers`` leaves the delay
  cells out.

``make spare-map`` writes the spare map from the final database, which
ships with the hand-off views, and ``make check-spares`` counts the spares
on it (verification). A metal fix finds the nearest unused spare of a kind
through the metal-only ECO stage, which is kept outside the build and runs
at commit aa8949d (integration notes, section 10).
