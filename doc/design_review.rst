=====================
Design Review Record
=====================

1 Findings
==========

The plan was reviewed against the requirements alone before design work
started, by working concrete cases through it and recomputing its budgets.
Findings DR-01 to DR-12 come from the first review of the plan. Findings
DR-13 to DR-16 come from a second review of the plan, and their fixes are
rules of the block specification. The results of the named tests are
kept in the verification section and in runs/, and the figures of the
signed-off block in the run record "scan port budgets and shift-mode hold
in the repair stage". The
findings are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - The delay line gives one word a cycle, so reading the FFE samples in
       each of the two passes takes 16 to 18 clk_half cycles a symbol (31.25
       to 35 Msym/s) whatever the number of MAC engines, and the error
       latency adds about 5 more.
     - serious
     - Each symbol's 8 delay words are read once into one of three window
       registers that serve both passes, and passes of different channels
       interleave. 10 cycles a symbol at 4 engines, 14 at 3.
     - ``tests/unit/run_equalizer.py`` case sustained; bench run
       ``+case=workload``, ``FIGURE msym_per_s`` at least 32.0
   * - DR-02
     - A decision on an odd clk_core edge gives an odd handoff latency and
       one on an even edge an even one, and an ingest write to the bank adds
       0 or 2 more cycles.
     - serious
     - The decision is registered on the clk_core edge just before a
       clk_half edge, and the first read after a handoff wins over the write.
       Latency 9 cycles planned, at most 12.
     - ``tests/unit/coherent_test.py``, latency at both clk_half phases
       and with a colliding write
   * - DR-03
     - With the divided clocks taken from counter bits, leaving shift with
       the counter at 01 raises clk_quarter alone and gives runt pulses on
       clk_half. Resetting the counter from 10 shortens a clk_quarter low
       phase to 888.9 ps.
     - serious
     - The divided clocks are clk_core pulses passed by ICG cells. The
       divider is held with both gates closed during reset, and
       ``scan_mode`` changes only under reset with scan_clk low.
     - divider-phase simulation ``scripts/divider_phase.sh``
   * - DR-04
     - With a toggle handshake, ``aresetn`` alone after an odd number of
       writes turns the 1-to-0 step into a write of zero to address 0, and
       ``rst_n`` alone replays the last write into the reset modem.
     - serious
     - Four-phase request and acknowledge returning to zero, acting only on
       request high with acknowledge low, held request data without reset,
       registers on the modem side, ready low during either reset.
     - ``tests/unit/register_file.sh``, each reset alone mid-access;
       bench runs ``+test=reset_modem``, ``+test=reset_axi`` and
       ``+test=access_cut``
   * - DR-05
     - The clk_core domain leaves reset 16 cycles before the divided
       domains, and samples accepted at release + 1, 5, 9 and 13 reach
       clk_half logic that still holds pre-reset state.
     - serious
     - The divider runs with all three modem resets asserted, and they
       release together on one common edge.
     - ``scripts/divider_phase.sh``; four-state reset simulation
       ``scripts/reset_xcheck.sh``; bench runs ``+test=reset_both`` and
       ``+test=reset_sweep``
   * - DR-06
     - A minimum-length ``rst_n`` leaves 63 old symbols in each history
       word, so sync can fire on a packet that began before the reset, and
       after power-up the words are unknown.
     - moderate
     - Sync counts the symbols written since reset and makes no decision
       for a channel until 64 have been written.
     - ``tests/unit/run_sync.py``; bench run ``+test=reset_modem``
   * - DR-07
     - Initializing 8 delay words through the single write port ends at
       decision + 18 clk_core cycles at the earliest, while the first
       interpolated pair is ready at about decision + 16 to 20, so an
       initialization write can overwrite a new guard sample.
     - moderate
     - The delay line is never initialized. The 8 guard symbols fill all 16
       samples before the first training output. Taps are initialized at the
       handoff and the equalizer waits for it.
     - ``tests/unit/run_equalizer.py`` case train; bench run ``+case=training``
   * - DR-08
     - A channelizer that sends all 16 outputs back to back every 70.3
       cycles meets the requirements but breaks the rule of one sample every
       4 cycles, so the history needs 4 accesses a clk_half cycle.
     - moderate
     - A 16-entry FIFO drained at one sample every 4 cycles, with overflow
       counted. History reads use even and writes odd clk_half cycles.
     - ``tests/unit/ingest_test.py`` patterns burst_64 and back_to_back;
       bench run ``+case=overflow``
   * - DR-09
     - Divided clocks from counter flops start 100 to 120 ps after clk_core,
       against an 80 ps crossing skew limit, and the trees differ in size.
     - serious
     - ICG cells make the divided clocks, clk_core passes a buffer of
       matching delay, and the three trees are built to one insertion target
       and balanced at their roots.
     - ``make clock-figures`` (insertion and skew in each domain and at
       each crossing, SS and FF, one corner a session) and ``make
       slack-pairs`` on the final layout
   * - DR-10
     - Phase enables from the root-clocked counter reach tree-clocked flops
       with about 130 ps of skew (240 ps to clk_half launch flops).
     - serious
     - The divider drives only the clock gates. Each domain has its own
       phase counter, and the divider has its own synchronizer on the root
       net.
     - ``signoff run`` slack in both modes at SS, TT and FF, and ``make
       slack-pairs`` on the final layout
   * - DR-11
     - An output flop clocked after a trunk to the core centre and back
       (about 300 ps) appears to leave too little of the 461.9 ps output
       window.
     - not a fault
     - Port budgets count from the mean clock arrival at the port
       registers, so insertion cancels. The clock generation is still placed
       near the clk_core pin to shorten the trunk.
     - ``signoff run`` clocks (port skew per port clock) and slack (port
       setup and hold) on the final layout
   * - DR-12
     - The unit table added up to 55.3k cells at four engines, so the
       sizing rule always picked three engines, and the outline gave 56%
       utilization.
     - moderate
     - The unit table adds up to about 52k cells at four engines. The
       outline is 144 um by 188 um at 54% and is recomputed from the first
       synthesis.
     - ``signoff run`` size check; ``make check-floorplan`` in CI. The
       planned size became the frozen netlist's 112,373 cells (block
       specification, section 3.3)
   * - DR-13
     - The plan names the sync decision at the guard and at the handoff
       without one event, so the RTL, the model and the latency test could
       count the latency from different cycles.
     - serious
     - The decision is one event per channel after header decode and the
       guard estimation window, and the latency counts from it everywhere
       (specification, section 3.2).
     - ``tests/unit/coherent_test.py``, latency;
       ``tests/unit/run_sync.py`` against the model
   * - DR-14
     - Leaving shift with ``rst_n`` alone asserted leaves shifted state in
       the AXI side, so a stray request can write a random register once the
       modem leaves reset.
     - serious
     - ``rst_n`` and ``aresetn`` are both asserted at every ``scan_mode``
       change and held for their minimum lengths once the functional clocks
       run (specification, section 6). The reset copies, ``modem_hold`` and
       ``axi_reset`` stay off the scan chains, so shift leaves them asserted
       while ``rst_n`` is low.
     - ``scripts/divider_phase.sh`` leaving shift under reset;
       ``scripts/scan_exit.sh`` leaves shift from 8 random flop states and
       reads every register at its reset value with no unrequested response,
       with the unit assertions on from the first clk_quarter edge (passes;
       with ``aresetn`` held high across the change, 4 of the 8 states give
       a response at the first aclk edge); ``scripts/divider_phase_netlist.sh``
       requires every clk_core reset copy asserted through shift, with only
       the first three clk_core edges after power-up masked (verification,
       section 10.2)
   * - DR-15
     - With samples of one channel allowed 32 cycles apart, a 64-cycle
       window can hold 32 arrivals against 16 pops, and the 16-entry FIFO
       overflows on legal traffic.
     - serious
     - Samples of one channel are at least 64 clk_core cycles apart (70.3
       nominal), so the FIFO covers every allowed burst (specification,
       section 3.1).
     - ``tests/unit/ingest_test.py`` pattern burst_64 and bench run
       ``+case=burst``, both at exactly 64 cycles
   * - DR-16
     - A header with a payload length of 0 sends the coherent path and the
       equalizer into a packet with no payload, and the packer waits for a
       last record that never comes.
     - moderate
     - Length 0 is rejected at header decode with no handoff or symbols and
       one error report, and the channel returns to search (specification,
       section 2.1).
     - bench run ``+case=length0``; ``tests/unit/run_sync.py`` length-0
       header

2 Findings on the release 1.3 plan
==================================

The plan for release 1.3 (spare cells, a metal-only ECO stage proven by a
neutral patch, and the findings of the release 1.2 review) was read once
against the requirements and the flow before work on it started. Its five
findings are given in the next table, with the fix built into the flow and
the check or run that shows each one closed.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - Spare scan flops placed before the stitch, with their clock pins
       tied, are taken up by the stitch, which stops on a flop with no
       clock, and are counted missing by the chain checks. The
       placed-database gate reports them as unclocked registers.
     - serious
     - Every spare and spare tie cell carries the prefix ``spare_`` and is
       inserted after the tie repair. The stitch, ``check-chains`` and
       ``check-floorplan`` leave the prefix out, each with its reason in the
       script. The spare flops hang on the clk_core and clk_half nets ahead
       of the tree, because a tied clock pin also fails the sign-off timing
       check (floorplan and clocking, section 8).
     - ``check-placed``, ``check-floorplan``, ``make early`` and the chain
       checks of the release build
   * - SR-2
     - One tie cell per spare input adds about twice the spares in tie
       cells, and one tie cell per cluster puts 30 dont_touch loads on a
       net that the electrical repair then tries to buffer.
     - serious
     - A tie cell feeds at most 8 inputs, three for the logic spares of a
       cluster and one for its two flops. The cell goal is 117,500 plus the
       fixed count of spare and tie cells (2,465).
     - ``check-spares``; the ``placed_cells`` goal of the sign-off
       configuration
   * - SR-3
     - An ECO configuration that includes the block's sign-off
       configuration cannot override its files, so it reads the unpatched
       final database and the frozen check finds no change.
     - serious
     - The ECO configuration includes the locked limits file and states its
       own design, files, goals and frozen table.
     - run record "metal-only ECO with a neutral patch" (cells added and
       nets rerouted of the frozen check)
   * - SR-4
     - The repair stage keeps 5 ps of hold margin in shift mode, so a shift
       path can end at +5.3 ps, which the flow accepts and the +6.0 ps
       target fails. A metal-only hold fix also needs a delay cell among the
       spares.
     - serious
     - Every hold repair of the flow keeps 9 ps, shift mode included, which
       leaves 3 ps for the route of the repaired nets. Each cluster holds
       one HB4xp67 delay cell.
     - ``hold_slack_ns`` goal of +6.0 ps in the sign-off configuration;
       ``check-spares``
   * - SR-5
     - The release build's record check compares with the committed
       release 1.2 figures, which the spares change.
     - moderate
     - The release commit carries the figures of a trial of the spare flow,
       so the record check compares with a layout that has spares. A second
       trial of the release commit, built beside it with every stage
       database equal to the release build's byte for byte, recorded the
       figures committed after it.
     - run record "release 1.3 build" (record check 18 of 18)

3 Findings on the release 1.4 plan
==================================

The first plan for release 1.4 was a metal-only revision 2 of the release
1.3 layout on its spare cells, in which PACKETS saturates and ID reads
revision 0x02. It was read once against the requirements, the flow scripts
and the locked testbench before work on it started. Revision 2 was built
and signed off as a trial and was not released, and release 1.4 is a new
layout (integration notes, section 11). The five findings on the plan are
given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ER-1
     - The locked testbench opens ``tests/cases/NAME`` from the project
       root, and every ``reads.mem`` begins with the ID word 0xB07E0D01.
       With the new ID every bench run, gate-level run and clean mutant run
       fails, and cases copied over ``tests/cases`` fail the lock and the
       base configuration.
     - serious
     - The patch changes only the case folder of the copy's testbench, to
       the copy's cases, which the copy's case generator writes. The
       project's ``tb/`` and ``tests/cases`` stay equal to the locked files.
     - ``make revision`` (``cases.diff``: the ID word of six ``reads.mem``
       files); bench and gatesim of the ECO configuration; lock of both
       configurations
   * - ER-2
     - The spare check wants every spare output open and every input on a
       tie net, so each used spare fails it. Counting free spares only for
       the cluster mix fails too, because each cluster holds exactly the
       minimum mix.
     - serious
     - On a patched database the check reads the used spares from the
       stage's list, exempts them from the tie and open-output rules, counts
       the mix over every spare, takes the share over free spares and fails
       on a used spare that the list leaves out or a listed one still tied.
     - ``check-spares`` and ``check-spares-used-fails``
   * - ER-3
     - The base build, the ECO route and its sign-off, a clean-checkout
       ``make signoff``, ``--release``, the hand-off, up to 20 drc draws and
       a CI trial on the idle machine do not fit in one working session.
     - serious
     - The base is taken as a trial build, and the patch is derived, routed
       and signed off on it first. The clean-checkout release build and the
       runs on it follow as a session of their own.
     - run record "revision 2 on a trial of the release 1.3 base"
   * - ER-4
     - ``make ci`` already runs its function and layout halves side by
       side, and the time of the layout half sits in synthesis and
       placement, which are the release 1.3 flow and cannot change without
       changing the base.
     - moderate
     - Synthesis and placement stay. The steps after placement run side by
       side, and a miss of the 20-minute aim is given with its best figure
       and cause.
     - README, CI time
   * - ER-5
     - The abstract obstructs the drawn shapes of every routing layer, so
       rerouted wires change the obstructions of the LEF, and the LEFs of
       release 1.3 and revision 2 cannot compare equal.
     - minor
     - The comparison of the views covers SIZE, PIN shapes and the Liberty
       arcs, and allows obstruction changes inside the outline on M1 to M7
       only.
     - ``make handoff-compare`` and its failing case

4 Faults found in release 1.3
=============================

Three faults of release 1.3 were found after its sign-off. They are given
in the next table with the repair that release 1.4 carries and the check
that shows each one closed.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RR-1
     - A record and its report leave twice when ``rst_n`` falls just after
       the clk_core edge k that launches the record. The record leaves
       again on edge k + 4, and for the last record of a packet the report
       and ``packet_pulse`` leave again as well.
     - serious
     - The divider stops on the edge that asserts the modem resets, so
       every clk_core register sees each divided edge up to the edge on
       which its own reset rises (block specification, section 7.2).
     - ``scripts/reset_window.sh``, 18 resets at offsets -3 to +5 from the
       launch edge. It fails on the release 1.3 RTL at offset 0 with 5
       errors.
   * - RR-2
     - A packet is found in QAM content and in the silence after a packet.
       On channel 8, a packet of length 40 followed by silence gives a
       second header and a decision of length 1,023. A packet of another
       device with 172 QAM payload symbols gives a header and a decision on
       channel 13.
     - serious
     - The discriminator limits the soft value to -4 to 4, and sync
       restarts the fill count when a channel leaves BUSY (discriminator
       unit, section 4, and sync unit, sections 3 and 5).
     - ``tests/unit/sync_silence_test.py``,
       ``tests/unit/sync_foreign_test.py`` and
       ``tests/unit/sync_refill_test.py``, each of which fails on the
       release 1.3 RTL
   * - RR-3
     - The clock-figures check left the 13 SRAM clock pins of clk_half
       unjudged.
     - moderate
     - Every SRAM clock pin is judged as a clk_half sink, in insertion, in
       the skew of the domain and in the skew of each crossing in which it
       takes part (verification, section 10). The SRAM clock drivers hang
       two tree levels above the nearest leaf, which puts the pins inside
       the register span of clk_half.
     - ``make clock-figures`` and ``make clock-figures-fails``; run record
       "release 1.4: three repairs in one new layout"

5 Faults found in the first layout of release 1.4
=================================================

Two own checks failed on the first layout of release 1.4, which was
therefore not signed off. They are given in the next table with the
change that the second layout carries.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - LR-1
     - In a four-state simulation of the final netlist the divider count
       stays X through reset, so the clk_quarter pulses are X (1,228
       errors). Synthesis built the next state of ``divider_count[1]``
       from the flop's own output on two paths that meet again.
     - moderate
     - The count is a two-bit Johnson counter, each next-state bit the
       AND of the run signal and one literal of the other bit (block
       specification, section 5). The enables and the phases are those of
       the binary count.
     - ``make divider-phase-final`` (Icarus, every flop from X); run
       record "release 1.4, second layout: divider cleared from X, spare
       check sum", section 1
   * - LR-2
     - The spare check failed u_sync on its cluster density. Its bin sum
       kept the area of a unit's first cell in each bin only, so a bin
       went to the unit of its largest first cell.
     - minor
     - The sum and the owner of a bin are procs of
       ``scripts/unit_bins.tcl``. With them the first layout passes the
       rule, and the placement rule of the spares is unchanged.
     - ``scripts/unit_bins_test.tcl``, which fails on the old sum, and
       ``make check-spares-density-fails``
