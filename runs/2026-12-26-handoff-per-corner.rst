================================================================
Run record: hand-off constraints by corner and shift-mode models
================================================================

Run
===

``make handoff`` was run on the final database of the release 1.1 build,
the signed-off build of commit 135df45 (run record "scan port budgets and
shift-mode hold in the repair stage"), without rebuilding it. A build
folder held links to that build's ``eco/`` and ``signoff_own/`` folders,
and the command was::

  taskset -c 0-3 make handoff THREADS=4 -o build/demod/eco/final.odb -o build/demod/eco/final.gds

Every figure below comes from that build, either from the read-back of
this run, from the read-back of release 1.1 (the views of the run record
"hand-off views" on the release 1.1 database) or from the sign-off run of
release 1.1 in the same build. Every timing session loaded one corner.

Causes and fixes
================

Port delays at FF
-----------------

The hand-off SDC of each mode wrote every port budget as a number counted
from the clock pin, with the reference arrival at SS added or subtracted.
The early reference arrival at FF is 99.0 ps shorter on clk_core, 99.4 ps
on aclk and 95.2 ps on scan_clk, so at FF the SDC placed the outside
registers that much too late. On the flat netlist the release 1.1
read-back reported::

  Flat func ff demod.v linked, demod.spef read (188 of 121821 drivers bare), demod_func.sdc read
             worst port slack ps: input setup 160.8, input hold 108.5, output setup 293.5, output hold -44.6

The read-back only listed the figure and passed. The sign-off run of the
same database gives +54.5 ps for output hold at FF.

``flow/handoff_sdc.py`` now writes one SDC per mode and corner from the
arrivals measured at that corner alone (``demod_func_ss.sdc``,
``demod_func_ff.sdc``, ``demod_shift_ss.sdc`` and ``demod_shift_ff.sdc``).
A clock latency that carried the reference arrival was the other choice.
It was not taken because SDC sets a latency for every corner alike, so it
would need a file per corner too, while port delays leave the clocks as
sign-off read them. The reference registers of the four latency sessions
are the ones that the sign-off run chose in its own sessions, as its
``effective.sdc`` of each mode and corner shows, for example at FF::

  set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_axi_regs/request_strobe[2]_reg/CLK}] [get_ports {s_axi_araddr[0]}]

The read-back now times the flat netlist in both modes at SS and FF, each
with its own corner's SDC. Besides the port slacks it reports the worst
setup and hold over all endpoints, and it fails on any negative or missing
figure.

Scan ports in the timing models
-------------------------------

The functional models had arcs for ``scan_in[6:0]`` and ``scan_out[6:0]``
on clk_core and for ``scan_out[15]`` on aclk. The other scan ports,
``scan_en`` and ``scan_mode`` had none, and no port had an arc on
scan_clk. Two shift-mode models are now written, ``demod_shift_ss.lib`` and
``demod_shift_ff.lib``, one session each, from the shift SDC of their
corner without its driving cell.

The shift SDC holds ``scan_en`` and ``scan_mode`` by case analysis, which
leaves both without arcs. The model session therefore removes that case
analysis. ``scan_en`` then has setup and hold arcs on scan_clk from the
scan enable pins of the flops. ``scan_mode`` drives only the selects of
the four clock muxes, so the model session disables the functional clock
input of each mux in place of the case analysis, and sets a data check at
each select against the scan clock input, setup to its rise and hold to
its fall, each with zero margin. This is the check of a clock gate, and it
states the rule that ``scan_mode`` changes only while ``scan_clk`` is low.
The arcs of the two control ports in the shift models are given in the
next table, in ps (rise and fall constraint).

=============  ==============================  =============  =============
Port           Arc                             SS             FF
=============  ==============================  =============  =============
``scan_mode``  setup to the rise of scan_clk   47.3, 56.1     36.4, 41.5
``scan_mode``  hold to the fall of scan_clk    -34.7, -42.7   -28.4, -32.5
``scan_en``    setup to the rise of scan_clk   410.3, 426.5   200.9, 220.6
``scan_en``    hold to the rise of scan_clk    186.8, 209.9   163.1, 170.0
=============  ==============================  =============  =============

Note that ``scan_en`` must stay about 210 ps after the rise of scan_clk at
the pin at SS, because its buffer tree is shorter than the clock tree.
``scan_in[15]`` needs 158 ps of hold at SS for the same reason. ``scan_en`` also
has arcs on clk_core from the test enables of the two clock gates.

The read-back reads the shift models like the functional ones, with the
shift SDC of their corner, and first checks the arcs of the model. It
fails when any ``scan_in``, ``scan_en`` or ``scan_mode`` bit lacks a
setup or a hold arc on scan_clk, or any ``scan_out`` bit its
clock-to-output arc.

Read-back
=========

The read-back passed. Its flat timing with the hand-off SPEF is compared
in the next table with the read-back of release 1.1 (run 1.1) and with the
sign-off run, in ps. "All" is the worst slack over every endpoint, which
release 1.1 did not report, and a dash marks a figure that the run did not
report.

============  =======  ===========  ==========  ============  ===========  =========  ========
Mode, corner  Run      Input setup  Input hold  Output setup  Output hold  All setup  All hold
============  =======  ===========  ==========  ============  ===========  =========  ========
func, SS      1.1      149.5        25.7        90.6          110.7        -          -
func, SS      now      149.5        25.7        90.6          110.7        1.7        19.0
func, SS      signoff  -            -           90.6          110.7        1.7        19.0
func, FF      1.1      160.8        108.5       293.5         -44.6        -          -
func, FF      now      280.8        9.1         173.5         54.4         173.5      4.0
func, FF      signoff  280.7        -           173.6         54.5         173.6      4.0
shift, SS     1.1      7,171.6      23.2        7,326.1       106.2        -          -
shift, SS     now      7,171.6      23.2        7,326.1       106.2        626.2      19.0
shift, SS     signoff  -            -           7,326.2       106.2        626.2      19.0
shift, FF     1.1      -            -           -             -            -          -
shift, FF     now      7,424.4      11.5        7,415.9       51.2         743.1      4.0
shift, FF     signoff  -            -           7,415.9       51.2         743.1      4.0
============  =======  ===========  ==========  ============  ===========  =========  ========

The sign-off figures are the items of its slack check (for example
``output_hold/func/FF``: 0.054452 ns, ``sym_channel[2]``) and its figures
``setup_slack_func_FF_ns`` and ``hold_slack_func_FF_ns``. The sign-off
input setup at FF is its ``setup/func/FF`` item, whose worst path starts at
``scan_in[15]``. Every figure of the read-back agrees with sign-off to
within 0.1 ps, although sign-off extracts its own parasitics. The FF input
hold of release 1.1 was 99.4 ps optimistic, and it now reads 9.1 ps.

The sample slacks of the models are given in the next table, in ps.

============================  ===========  ======
Model, figure                 Release 1.1  Now
============================  ===========  ======
FF, sample_valid setup        273.0        393.0
FF, sample_valid hold         144.0        45.0
FF, sym_valid setup           504.8        384.8
FF, sym_valid hold            -28.4        70.6
FF, s_axi_rvalid hold         25.5         124.9
shift SS, scan_in[15] hold    no model     131.4
shift FF, scan_in[15] hold    no model     58.5
============================  ===========  ======

The SS functional model is unchanged, because its SDC is. Lines of the
read-back report::

  Model shift ff read_liberty demod_shift_ff.lib, wrapper linked, demod_shift_ff.sdc read
             every one of the 34 scan_in, scan_out, scan_en and scan_mode bits has its arcs on scan_clk
             112 inputs and 111 outputs timed; slack ps: scan_in[0] setup 7576.1, scan_in[15] hold 58.5, scan_out[0] setup 7531.4, scan_out[15] hold 118.2
  Flat func ff demod.v linked, demod.spef read (188 of 121821 drivers bare), demod_func_ff.sdc read
             worst port slack ps: input setup 280.8, input hold 9.1, output setup 173.5, output hold 54.4
             worst slack of all endpoints ps: setup 173.5, hold 4.0
  HANDOFF READBACK PASS

The flow SDC itself was also read on the final database with the same
SPEF, one session for each mode and corner, outside the target. Read after
the SPEF, as sign-off reads it, it gave the port slacks of the hand-off
SDCs to within 0.1 ps (functional FF: input setup 280.7, input hold 9.1,
output setup 173.6 and output hold 54.5 ps). Read before the SPEF, the
register that ``at_mean_arrival`` picks is chosen without wire parasitics,
and the port slacks moved by 2 ps to 5 ps (input hold 6.9 ps at FF).
``make slack-pairs`` reads its SDC before the SPEF, so its port paths may
count from another register than those of sign-off.

Seen to fail
============

The flat step was run on the release 1.1 functional SDC, copied in as
``demod_func_ff.sdc`` beside links to this run's netlist and SPEF::

  handoff_check: Flat func ff demod.v linked, demod.spef read (188 of 121821 drivers bare), demod_func_ff.sdc read
  handoff_check:            worst port slack ps: input setup 160.8, input hold 108.5, output setup 293.5, output hold -44.6
  handoff_check:            worst slack of all endpoints ps: setup 160.8, hold -44.6
  handoff_check: flat: with demod_func_ff.sdc: output hold -44.6 ps, hold -44.6 ps
  HANDOFF READBACK FAIL

The model step in shift mode was run with the functional SS model linked
in as ``demod_shift_ss.lib``::

  handoff_check: model: 34 of 34 scan ports without their arcs on scan_clk: scan_en, scan_in[0], scan_in[1], ...
  HANDOFF READBACK FAIL

Both ended with exit status 1.

Run time
========

On four cores at four threads, ``make handoff`` took 11 min 55 s from an
empty hand-off folder, with its 20 sessions run one at a time. Each
latency measurement took about 1 min, each model about 50 s, each flat
read-back step about 55 s and each model read-back step about 5 s. The
read-back report and every view of that run were equal to those of the
first run.

Not done or not checked
=======================

* No top-level design was built, so the SDCs and models were not read by a
  top-level tool or in a chip.
* The ``scan_mode`` arcs come from data checks of zero margin that the
  model session sets. A tool that infers clock gating checks at the muxes
  may give other values.
* With ``scan_en`` free, the shift models also hold the capture paths of
  the data ports on scan_clk. No capture-mode SDC exists to compare them
  with.
* The model steps report sample slacks and do not fail on a negative one.
  The functional FF model gave -28.4 ps on ``sym_valid`` with the old SDC.
* The arcs of the models were not compared with flat timing beyond the
  sample slacks.
* There are no hand-off views at TT, as before.
* The per-pair slack report was copied from release 1.1 and not run again.
