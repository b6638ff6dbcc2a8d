===============================
Run record: release 1.2 build
===============================

1 Runs
======

Release 1.2 was built by one ``make signoff`` of commit 40d3eca, started at
8 threads in a clean clone on an empty build folder and not touched while
it ran. The same build was then read by ``signoff run --release``, by
``make handoff``, by the layout pictures and by further draws of the drc
check, each with an output folder of its own.

The flow changes of the release are described in the run records "power
and hold buffers of release 1.1 by cause", "scan order after the clock
tree", "hold repair recovery at the tree stage and in the trial" and
"hand-off constraints by corner and shift-mode models". Two commits were
started as the release build before this one and stopped. The first
(5def607) held a runs/signoff.csv with the release 1.1 figures, so its
record check could not have passed. The second (587f330) held a chain check
that did not look through the HB delay cells, found by the own checks of
the trial. Neither got past the tree stage.

@RESULTS@
