Runs
====

=========  ========  ===================  =========  ========  ========  ========  ===  ==========================
Run        Commit    Stage reached        WNS ns     TNS ns    Hold      Overflow  DRC  Area (cells, um2)
=========  ========  ===================  =========  ========  ========  ========  ===  ==========================
synth-1    (tree)    synthesis            n/a        n/a       n/a       n/a       n/a  578,342, 45,459 cells
place-1    (tree)    detailed placement   -2.84      -8,851    n/a       n/a       n/a  n/a
synth-2    232fc51   synthesis            n/a        n/a       n/a       n/a       n/a  1,105,603, 77,343 cells
place-2    232fc51   detailed placement   -0.193     -0.316    n/a       n/a       n/a  1,355,796
grt-1      (tree)    global route         n/a        n/a       n/a       830       n/a  n/a
synth-3    497a6fe   synthesis            n/a        n/a       n/a       n/a       n/a  1,130,736, 78,591 cells
place-3    497a6fe   detailed placement   +0.008     0.000     n/a       n/a       n/a  1,388,452
cts-1      (tree)    clock tree           -0.549     -1,566    +0.050    n/a       n/a  n/a
cts-2      (tree)    global route         -0.359     -2.01     +0.049    33        n/a  n/a
=========  ========  ===================  =========  ========  ========  ========  ===  ==========================

Runs marked (tree) were made on the working tree before the flow was
committed, and are kept for what they decided. WNS and TNS are setup at the
slow corner in the functional mode with ideal clocks. Hold is the worst hold slack after repair at the flow's fast corner with its
0.05 ns margin. Records: synth.rst
(cell count by unit), place.rst, cts.rst, function.rst (bench, coverage, mutants).
The layout picture is place.png (place-3).
