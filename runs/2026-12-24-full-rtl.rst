===================================================
Run record: first placement of the complete RTL
===================================================

Run
===

The first synthesis of all units, followed by floorplan, scan swap, macros,
pins, power grid and global placement. The file list in ``design.json`` did
not yet name the eight new helper modules (``buffer_scheduler``,
``complex_mac``, ``correlator``, ``cosine_table``, ``derotator``,
``divider``, ``farrow``, ``round_robin``), so synthesis was given the list
with those files added ahead of ``ingest.sv``.

Synthesis
=========

Yosys took 7 minutes. The netlist is far above the plan::

  137199 2.33E+04 cells
  Chip area for module '\demod': 23268.841820
    of which used for sequential elements: 4284.478800 (18.41%)

The flops are split over the units as below, 14,693 in all.

=================  ======  ===================  ======
Unit               Flops   Unit                 Flops
=================  ======  ===================  ======
``u_sync``         3,813   ``u_ingest``         1,305
``u_equalizer``    3,274   ``u_config_regs``    1,133
``u_coherent``     2,945   ``u_discriminator``  1,093
``u_slicer``       570     ``u_packer``         362
``u_axi_regs``     93      ``u_handoff``        76
=================  ======  ===================  ======

Of the 137,189 standard cells 11.5% are SLVT, 76.4% RVT and 12.1% LVT.
The cell count is 2.6 times the planned 52,000 and above the sign-off
ceiling of 104,000.

Timing-driven placement
=======================

The first timing-driven global placement stopped making progress in its
first timing iteration (overflow 0.632). After 22 minutes of CPU it had not
reached the next iteration and was stopped::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
  [INFO GPL-0101]    Iter: 262, overflow: 0.632, keep resizer changes at: 0, HPWL: 564182354
  [INFO RSZ-0034] Found 114 slew violations.

The stage now removes the synthesis buffers first (11,738, mostly BUFx2
from ABC's fanout buffering). Timing-driven placement then finished both
timing iterations and reached an overflow of 0.0989 in about 8 minutes. Left
unbuffered, that placement read -27.9 ns of setup slack, so one
``repair_design`` (7,118 buffers, 362 resized) and a legalization follow it.
The legalization also clears the 75 cells that global placement alone left
centred inside macro halos.

Routability-only placement
==========================

A routability-only global placement of the same database finished in 5
minutes at an overflow of 0.0985. The placer raised the target density from
0.62 to 0.73, because after scan, taps and padding the cells fill 72.5% of
the free area::

  [INFO GPL-0019] Utilization:                    72.484 %
  [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.

Timing of that placement at SS (setup) and FF (hold), ideal clocks, 5% OCV,
is given below in ps.

=============  =============  =========  ===========  =========
Launch         Capture        Setup WNS  Setup TNS    Hold WNS
=============  =============  =========  ===========  =========
clk_core       clk_core       -478.9     -104,777.3   2.5
clk_core       clk_half       456.3      0.0          -9.6
clk_core       clk_quarter    450.3      0.0          29.6
clk_core       aclk           69.0       0.0          bounded
clk_half       clk_core       507.1      0.0          211.9
clk_half       clk_half       -171.4     -5,595.8     -6.8
clk_half       clk_quarter    1,218.3    0.0          52.6
clk_quarter    clk_core       169.6      0.0          27.8
clk_quarter    clk_quarter    1,618.5    0.0          15.6
aclk           clk_core       -5.5       -7.9         bounded
aclk           aclk           461.5      0.0          4.1
=============  =============  =========  ===========  =========

The clk_core paths inside the sync and discriminator logic miss by up to
479 ps before any repair. The aclk to clk_core bound of 888.9 ps misses by
5.5 ps on the held request registers.

Early sign-off on this placement gave ``SIGNOFF FAIL`` on the committed
configuration (sdc 16 of 22, for the missing port entries described in the
early-constraints record) and ``SIGNOFF PARTIAL`` with those entries added.
The floorplan check passed every item except cells centred in halos (75).

Final placed database
=====================

The committed flow (timing-driven placement, repair, legalization) gives the
figures below. The routability-only figures above are kept for comparison.

=========================  ====================  =======================
Figure                     Routability only      Timing-driven, repaired
=========================  ====================  =======================
Standard cells             137,189               132,569
Placed cell area           17,868 um2            18,205 um2
Core with macros           56.4%                 57.1%
Setup WNS at SS            -478.9 ps             -699.7 ps
Setup TNS at SS            -110.4 ns             -579.3 ns
Hold WNS at FF             -9.6 ps               -9.0 ps
Global placement overflow  0.0985                0.0989
=========================  ====================  =======================

The clk_core and clk_half domains miss, and the aclk to clk_core bound misses
by 259 ps. ``make check-floorplan`` passed all 17 items, and early sign-off
gave ``SIGNOFF FAIL`` on sdc alone with the committed configuration.

The floorplan check was also run on a copy of the routability-only database
with ``u_delay`` turned to MY and the ``clk_core`` and ``aclk`` pins swapped.
It failed six items, among them::

  FAIL  macro orientation        u_delay/u_macro MY FIRM
  FAIL  west pins                s_axi_awaddr[11] out of order, aclk out of order

Not checked
===========

No timing repair was run, so the setup figures are before any sizing for
slack. The repaired design is worse than the routability-only placement,
which was not buffered at all, so the two setup rows are not a like
comparison. No routing was attempted, and hold through the macros at the FF
corner was not confirmed (their typical-only views are read into both
corners with STA-1140 warnings).
