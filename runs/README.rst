Runs
====

===========  =======  ====================  ======  ======  ======  ========  ===  =========================
Run          Commit   Stage reached         WNS ns  TNS ns  Hold    Overflow  DRC  Area (cells, um2)
===========  =======  ====================  ======  ======  ======  ========  ===  =========================
synth-1      (tree)   synthesis             n/a     n/a     n/a     n/a       n/a  578,342, 45,459 cells
place-1      (tree)   detailed placement    -2.84   -8,851  n/a     n/a       n/a  n/a
synth-2      232fc51  synthesis             n/a     n/a     n/a     n/a       n/a  1,105,603, 77,343 cells
place-2      232fc51  detailed placement    -0.193  -0.316  n/a     n/a       n/a  1,355,796
grt-1        (tree)   global route          n/a     n/a     n/a     830       n/a  n/a
synth-3      497a6fe  synthesis             n/a     n/a     n/a     n/a       n/a  1,130,736, 78,591 cells
place-3      497a6fe  detailed placement    +0.008  0.000   n/a     n/a       n/a  1,388,452
cts-1        (tree)   clock tree            -0.549  -1,566  +0.050  n/a       n/a  n/a
cts-2        (tree)   global route          -0.359  -2.01   +0.049  33        n/a  n/a
grt-2        bcaebbc  global route          0.000   0.000   +0.050  0         n/a  n/a
route-1      (tree)   GDS, sign-off         -3.120  -152.9  +0.001  0         0    1,528,545
eco-1        (tree)   timing ECO            -5.378  -734    n/a     n/a       n/a  n/a
route-2      86349c7  GDS, sign-off part    -0.609  -3.38   -0.051  0         n/a  1,538,700
mut-1        633b096  function checks       n/a     n/a     n/a     n/a       n/a  n/a
eco-2        (tree)   ECO route trial       n/a     n/a     n/a     n/a       n/a  n/a
eco-3        (tree)   ECO route trial       n/a     n/a     n/a     n/a       n/a  n/a
eco-4        (tree)   timing ECO, routed    -0.435  -1.715  +0.112  n/a       n/a  1,555,620
place-4      f2642c9  detailed placement    -0.066  -0.323  n/a     n/a       n/a  1,394,321
cts-3        f2642c9  clock tree            +0.001  0.000   +0.050  n/a       n/a  n/a
grt-3        f2642c9  global route          +0.439  0.000   +0.050  0         n/a  n/a
route-3      f2642c9  GDS, sign-off timing  +0.721  0.000   -0.071  0         n/a  1,533,562
route-4      1142404  GDS, sign-off part    met     0.000   -0.049  0         n/a  1,534,966
place-5      10b282d  global placement      n/a     n/a     n/a     n/a       n/a  n/a (fence failed twice)
place-5      f2d3c1b  detailed placement    +0.158  0.000   n/a     n/a       n/a  1,397,046
route-5      f2d3c1b  GDS, sign-off part    +0.288  0.000   -0.023  0         n/a  1,541,489
eco-b        6973916  revision B, sign-off  +0.289  0.000   -0.022  n/a       n/a  n/a (67 cells added)
route-5e     fcc21bf  timing ECO, sign-off  +0.278  0.000   +0.029  n/a       n/a  n/a (29 added, 7 resized)
record-a     acd4d10  sign-off figures      +0.278  0.000   +0.029  n/a       n/a  1,541,946
signoff-a    21060a2  whole sign-off, PASS  +0.278  0.000   +0.029  0         0    1,541,946
eco-b2       acd4d10  revision B, routed    n/a     n/a     n/a     n/a       n/a  n/a (67 cells added)
record-b     dd58112  B sign-off figures    +0.278  0.000   +0.029  n/a       n/a  1,543,115
signoff-b    dd58112  B whole, PASS         +0.278  0.000   +0.029  0         0    1,543,115
clean-1      30de4c2  A and B rebuilt       n/a     n/a     n/a     n/a       n/a  n/a (equal to route-5e, eco-b2)
clean-2      5877ed4  make signoff, A PASS  +0.278  0.000   +0.029  0         0    1,541,946 (B part stopped)
release-a    deb6136  whole sign-off, PASS  +0.278  0.000   +0.029  0         0    1,541,946
release-b    deb6136  B whole, PASS         +0.278  0.000   +0.029  0         0    1,543,115
density-a    deb6136  kit's density rules   n/a     n/a     n/a     n/a       13   n/a (minimums, no fill)
density-b    deb6136  kit's density rules   n/a     n/a     n/a     n/a       13   n/a (minimums, no fill)
antenna-a    deb6136  strict antenna deck   n/a     n/a     n/a     n/a       1    n/a (one net at 204.7)
antenna-b    deb6136  strict antenna deck   n/a     n/a     n/a     n/a       1    n/a (the same net)
antkit-a     deb6136  kit's antenna deck    n/a     n/a     n/a     n/a       0    n/a
clean-3      deb6136  A, B rebuilt; checks  n/a     n/a     n/a     n/a       n/a  n/a (equal; B sign-off out of memory)
clean-3b     deb6136  B whole, PASS         +0.278  0.000   +0.029  0         0    1,543,115
clean-4      209489f  make signoff, A PASS  +0.278  0.000   +0.029  0         0    1,541,946
clean-4      209489f  make signoff, B PASS  +0.278  0.000   +0.029  0         0    1,543,115 (67 added, 0 moved)
release-4a   209489f  whole sign-off, PASS  +0.278  0.000   +0.029  0         0    1,541,946
release-4b   209489f  B whole, PASS         +0.278  0.000   +0.029  0         0    1,543,115
drc-extra-a  209489f  drc with extra rules  n/a     n/a     n/a     n/a       0    n/a
ci-3         b49b7db  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 14 min 45 s)
views-4      209489f  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (view check passed)
power-1      a5fb970  power of 1.0          n/a     n/a     n/a     n/a       n/a  n/a (107.96 mW, clock 78.1)
mut-2        2946b59  function checks       n/a     n/a     n/a     n/a       n/a  n/a (mutants 24 of 30, failed)
tree-1       638f27f  clock tree trials     n/a     n/a     n/a     n/a       n/a  n/a (mean latency 2.97 ns)
tree-2       638f27f  clock tree            n/a     n/a     n/a     n/a       n/a  n/a (mean latency 3.68 ns)
place-6      cb7e129  detailed placement    +0.262  0.000   n/a     n/a       n/a  1,313,722 (die too small)
tree-3       cb7e129  clock tree            n/a     n/a     +0.146  n/a       n/a  n/a (die too small)
place-7      ef754f8  detailed placement    n/a     n/a     n/a     n/a       n/a  n/a
tree-4       ef754f8  clock tree            n/a     n/a     n/a     n/a       n/a  n/a (port registers 0.46 ns late)
place-8      67297b9  detailed placement    +0.217  0.000   n/a     n/a       n/a  n/a (52.3% with buffers)
tree-5       67297b9  clock tree            n/a     n/a     -0.084  n/a       n/a  n/a (mean latency 3.12 ns)
grt-4        476c5d4  global route          +0.018  0.000   +0.114  0         n/a  n/a (92,053 cells)
route-6      476c5d4  detailed route        n/a     n/a     n/a     0         0    n/a (20 clock fanouts over 8)
tree-6       660321f  clock tree            n/a     n/a     -0.084  n/a       n/a  n/a (mean latency 3.12 ns)
grt-5        660321f  global route          +0.020  0.000   +0.119  0         n/a  n/a (gating +1.309 ns)
route-7      660321f  GDS, timing ECO       +0.320  0.000   +0.037  0         0    1,443,362
signoff-11a  660321f  A whole, FAIL record  +0.320  0.000   +0.037  0         0    1,443,362 (67.65 mW)
power-2      660321f  power of 1.1          n/a     n/a     n/a     n/a       n/a  n/a (67.65 mW, clock 38.1)
eco-b3       660321f  B ECO on route-7      +0.320  0.000   +0.037  0         0    1,444,674 (71 added, 0 moved)
signoff-11b  660321f  B whole, FAIL record  +0.320  0.000   +0.037  0         0    1,444,674 (67.66 mW)
record-11a   72dddcf  A whole, OPEN         +0.320  0.000   +0.037  0         0    1,443,362 (recorded)
antenna-11a  72dddcf  strict antenna, A     n/a     n/a     n/a     n/a       0    n/a (no marker)
record-11b   5509bb3  B whole, OPEN         +0.320  0.000   +0.037  0         0    1,444,674 (recorded)
antenna-11b  5509bb3  strict antenna, B     n/a     n/a     n/a     n/a       0    n/a (no marker)
ci-4         5509bb3  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 15 min 26 s)
ci-5         282c9d9  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 14 min 22 s)
tree-7       282c9d9  clock tree trials     +0.029  0.000   +0.102  0         n/a  n/a (every 300 um: 2.86 ns at grt)
route-8      2abda3b  GDS, timing ECO       +0.424  0.000   +0.053  0         0    1,434,160
signoff-12a  2abda3b  A whole, FAIL record  +0.424  0.000   +0.053  0         0    1,434,160 (66.51 mW)
power-3      2abda3b  power of 1.1, 300 um  n/a     n/a     n/a     n/a       n/a  n/a (66.51 mW, clock 37.1)
eco-b4       2abda3b  B ECO on route-8      +0.424  0.000   +0.053  0         0    1,435,488 (71 added, 0 moved)
signoff-12b  2abda3b  B whole, FAIL record  +0.424  0.000   +0.053  0         0    1,435,488 (66.51 mW)
record-12a   ba959c8  A whole, OPEN         +0.424  0.000   +0.053  0         0    1,434,160 (recorded)
record-12b   ba959c8  B whole, OPEN         +0.424  0.000   +0.053  0         0    1,435,488 (recorded)
views-5      ba959c8  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (view check passed)
release-12a  9c53b0f  A release, FAIL       +0.424  0.000   +0.053  0         0    1,434,160 (mutants only)
release-12b  9c53b0f  B release, FAIL       +0.424  0.000   +0.053  0         0    1,435,488 (mutants only)
antenna-12a  9c53b0f  strict antenna, A     n/a     n/a     n/a     n/a       0    n/a (no marker)
antenna-12b  9c53b0f  strict antenna, B     n/a     n/a     n/a     n/a       0    n/a (no marker)
drcx-12a     9c53b0f  drc with extra rules  n/a     n/a     n/a     n/a       n/a  n/a (stopped, extra4 unfinished)
mut-3        7fbd1c0  function checks       n/a     n/a     n/a     n/a       n/a  n/a (patience 16, 24 of 30)
mut-4        bf13394  function checks       n/a     n/a     n/a     n/a       n/a  n/a (two benches, 28 of 30)
clean-5      bf13394  make signoff, A PASS  +0.424  0.000   +0.053  0         0    1,434,160 (equal to route-8)
clean-5      bf13394  make signoff, B PASS  +0.424  0.000   +0.053  0         0    1,435,488 (71 added, 0 moved)
release-13a  bf13394  A release, FAIL       +0.424  0.000   +0.053  0         0    1,434,160 (mutants only)
release-13b  bf13394  B release, FAIL       +0.424  0.000   +0.053  0         0    1,435,488 (mutants only)
drcx-13a     7fbd1c0  drc with extra rules  n/a     n/a     n/a     n/a       0    n/a (862 rules)
drcx-13b     7fbd1c0  drc with extra rules  n/a     n/a     n/a     n/a       0    n/a (862 rules)
ci-6         fa388f7  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 31 min, busy)
views-6      bf13394  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (view check passed)
density-14a  f18445a  kit's density rules   n/a     n/a     n/a     n/a       14   n/a (minimums, no fill)
density-14b  f18445a  kit's density rules   n/a     n/a     n/a     n/a       14   n/a (minimums, no fill)
ci-7         8ff99ca  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 13 min, busy)
mut-5s2      8ff99ca  review draw           n/a     n/a     n/a     n/a       n/a  n/a (FAIL, 22 of 30)
clean-6      f18445a  make signoff, A PASS  +0.424  0.000   +0.053  0         0    1,434,160 (lock passed)
clean-6      f18445a  make signoff, B PASS  +0.424  0.000   +0.053  0         0    1,435,488 (71 added, 0 moved)
mut-6        cbeef56  function checks       n/a     n/a     n/a     n/a       n/a  n/a (eight runs, 28 of 30)
mut-6s2      cbeef56  review draw           n/a     n/a     n/a     n/a       n/a  n/a (26 of 30, 19 of 20)
ci-8         8409046  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 14 min, busy)
mut-7        a91c0ee  function checks       n/a     n/a     n/a     n/a       n/a  n/a (seeded bench, 28 of 30)
mut-7s2      a91c0ee  review draw           n/a     n/a     n/a     n/a       n/a  n/a (26 of 30, 19 of 20)
release-14a  f18445a  A release, FAIL       +0.424  0.000   +0.053  0         0    1,434,160 (mutants only)
release-14b  f18445a  B release, FAIL       +0.424  0.000   +0.053  0         0    1,435,488 (mutants only)
fn-1         17d85bc  function checks       n/a     n/a     n/a     n/a       n/a  n/a (one bench, 28 of 30)
seeds-1      17d85bc  bench at seeds 1-4    n/a     n/a     n/a     n/a       n/a  n/a (44 runs passed)
faults-1     17d85bc  make bench-faults     n/a     n/a     n/a     n/a       n/a  n/a (152 faults caught)
mut-8s2      17d85bc  review draw           n/a     n/a     n/a     n/a       n/a  n/a (26 of 30, 19 of 20)
ci-9         17d85bc  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 16 min, busy)
clean-7      17d85bc  make signoff, A PASS  +0.424  0.000   +0.053  0         0    1,434,160 (lock passed)
clean-7      17d85bc  make signoff, B PASS  +0.424  0.000   +0.053  0         0    1,435,488 (71 added, 0 moved)
release-15a  17d85bc  A release, PASS       +0.424  0.000   +0.053  0         0    1,434,160 (28 of 30)
release-15b  17d85bc  B release, PASS       +0.424  0.000   +0.053  0         0    1,435,488 (28 of 30)
views-7      17d85bc  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (view check passed)
before-1     17d85bc  timing at 8.138 ns    +0.052  0.000   +0.053  n/a       n/a  n/a (route-8 timed, 5 under +0.15)
formal-12    07049c3  accumulator proof     n/a     n/a     n/a     n/a       n/a  n/a (passed, 9 s)
unit-12      07049c3  make unit             n/a     n/a     n/a     n/a       n/a  n/a (passed)
bench-12     07049c3  bench at 8.138 ns     n/a     n/a     n/a     n/a       n/a  n/a (16 of 16, 263)
flow-18      07049c3  detailed placement    +0.350  0.000   n/a     n/a       n/a  1,311,053 (52.3%)
flow-18      07049c3  global route          +0.023  0.000   n/a     0         n/a  n/a (gating +1.427 ns)
flow-18      07049c3  GDS, timing ECO       +0.395  0.000   +0.054  0         n/a  1,432,237 (check-18a)
check-18a    07049c3  sign-off part, FAIL   +0.395  0.000   +0.054  0         n/a  n/a (clock-pin slew 190.59 ps)
check-18b    447855c  sign-off part, PASS   +0.395  0.000   +0.052  0         n/a  n/a (69.703 mW)
fn-2         07049c3  function checks       n/a     n/a     n/a     n/a       n/a  n/a (28 of 30, 16 of 20)
signoff-18a  447855c  A whole, FAIL record  +0.395  0.000   +0.052  0         0    1,432,378 (old record)
grade-117    447855c  timing at 8.51 ns     +0.767  0.000   +0.052  n/a       n/a  n/a (8 of 8 timing checks)
power-4      447855c  power of 1.2          n/a     n/a     n/a     n/a       n/a  n/a (69.70 mW, clock 39.0)
eco-b-18     447855c  B ECO on flow-18      n/a     n/a     n/a     n/a       n/a  n/a (67 added, 0 moved)
record-18a   447855c  A whole, PASS record  +0.395  0.000   +0.052  0         0    1,432,378 (recorded)
record-18b   447855c  B whole, PASS record  +0.395  0.000   +0.052  0         0    1,433,645 (recorded)
clean-8      447855c  A rebuilt, stopped    n/a     n/a     n/a     n/a       n/a  n/a (A equal to flow-18)
views-8      447855c  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (view check passed)
ci-10        8bebf9c  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 11 min)
density-16a  447855c  kit's density rules   n/a     n/a     n/a     n/a       14   n/a (minimums, no fill)
density-16b  447855c  kit's density rules   n/a     n/a     n/a     n/a       14   n/a (minimums, no fill)
antenna-16a  447855c  strict antenna, A     n/a     n/a     n/a     n/a       1    n/a (grant_data[15], 201.5)
antenna-16b  447855c  strict antenna, B     n/a     n/a     n/a     n/a       1    n/a (the same net)
drcx-16a     6d2601a  drc with extra rules  n/a     n/a     n/a     n/a       0    n/a (862 rules)
drcx-16b     6d2601a  drc with extra rules  n/a     n/a     n/a     n/a       0    n/a (862 rules)
clean-9      6d2601a  make signoff, A PASS  +0.395  0.000   +0.052  0         0    1,432,378 (record compared)
clean-9      6d2601a  make signoff, B PASS  +0.395  0.000   +0.052  0         0    1,433,645 (67 added, 0 moved)
release-16a  6d2601a  A release, PASS       +0.395  0.000   +0.052  0         0    1,432,378 (28 of 30)
release-16b  6d2601a  B release, PASS       +0.395  0.000   +0.052  0         0    1,433,645 (28 of 30)
views-9      6d2601a  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (view check passed)
ci-11        8ab61d0  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 11 min)
unit-19      987c239  unit benches          n/a     n/a     n/a     n/a       n/a  n/a (six benches pass)
bench-r1     5678f52  bench, repaired RTL   n/a     n/a     n/a     n/a       n/a  n/a (12 runs pass)
fn-19        8cdd819  function checks       n/a     n/a     n/a     n/a       n/a  n/a (lock failed: bench changed)
unit-19b     8c64512  unit benches          n/a     n/a     n/a     n/a       n/a  n/a (seven benches pass)
ci-12        4ec614c  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 26 min 43 s)
flow-19      5678f52  timing ECO            +0.069  0.000   +0.039  0         n/a  1,495,300, 76,446 cells
record-19a   4ec614c  A figures recorded    +0.069  0.000   +0.039  n/a       n/a  1,495,300
release-19a  bf166bc  A release, FAIL       +0.069  0.000   +0.039  0         0    1,495,300 (one cap 303.9 fF)
eco-b-19     5678f52  revision B ECO        n/a     n/a     n/a     n/a       n/a  n/a (99 added, 0 moved)
eco-20       ad5726b  timing ECO, routed    +0.080  0.000   +0.040  0         n/a  n/a (55 added, 5 sized for load)
record-20a   305320b  A figures recorded    +0.080  0.000   +0.040  n/a       n/a  1,495,370
release-20a  305320b  A release, PASS       +0.080  0.000   +0.040  0         0    1,495,370 (30 passed)
checks-20a   305320b  make checks           n/a     n/a     n/a     n/a       n/a  n/a (passed, 12 chains)
eco-b-20     305320b  revision B ECO        n/a     n/a     n/a     n/a       n/a  n/a (100 added, 0 moved)
record-20b   305320b  B figures recorded    +0.080  0.000   +0.040  n/a       n/a  1,496,520
checks-b-20  305320b  make checks-b         n/a     n/a     n/a     n/a       n/a  n/a (passed)
release-20b  27b6717  B release, lost       n/a     n/a     n/a     n/a       n/a  n/a (machine replaced mid-run)
views-10     27b6717  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (failed at check-views-b)
ci-13        06f03b6  make ci               n/a     n/a     n/a     n/a       n/a  n/a (passed, 24 min 28 s)
flow-21      06f03b6  A rebuilt, timing ECO +0.080  0.000   +0.040  0         n/a  1,495,367 (as eco-20)
release-21a  d12fa09  A release, PASS       +0.080  0.000   +0.040  0         0    1,495,367 (30 passed)
checks-21a   d12fa09  make checks           n/a     n/a     n/a     n/a       n/a  n/a (passed, 12 chains)
eco-b-21     d12fa09  revision B ECO        n/a     n/a     n/a     n/a       n/a  n/a (100 added, 0 moved)
release-21b  d12fa09  B release, PASS       +0.080  0.000   +0.040  0         0    1,496,521 (31 passed)
checks-b-21  d12fa09  make checks-b         n/a     n/a     n/a     n/a       n/a  n/a (passed, 12 chains)
views-11     d12fa09  views of A and B      n/a     n/a     n/a     n/a       n/a  n/a (view check passed)
===========  =======  ====================  ======  ======  ======  ========  ===  =========================

Runs marked (tree) were made on the working tree before the flow was
committed, and are kept for what they decided. Up to grt-2, WNS and TNS are
the flow's setup at the slow corner in the functional mode (ideal clocks
before the tree), and hold is the flow's worst hold slack after repair at the
fast corner with its 0.05 ns margin. From route-1 on, WNS, TNS, hold and the
DRC count are sign-off's (extracted parasitics, propagated clocks, every
mode and corner for hold), and the area is the standard cells' without fill.
eco-2 to eco-4 were made on copies of route-2, and eco-4's figures come from
the ECO stage's own extraction with scan_en free, not from sign-off. Records: synth.rst
(cell count by unit), place.rst, cts.rst, route.rst (route-1, the timing ECO
attempts, the global router over the SRAMs, DRC), function.rst (bench,
coverage, mutants), floorplan_check.rst (the floorplan check on route-2 and
place-4, planted faults), corner.rst (place-4 to route-5e and signoff-a on the
corner floorplan), cap_ratio.rst (extracted against estimated capacitance),
power.rst (power-1 to power-3), signoff_1_1.rst (route-7, signoff-11a, eco-b3, signoff-11b, record-11a and b, antenna-11a and b, ci-4; route-8, signoff-12a, eco-b4, signoff-12b, record-12a and b, release-12a and b, antenna-12a and b, drcx-12a, ci-5; clean-5, release-13a and b, drcx-13a and b, views-6, ci-6; clean-6, release-14a and b, ci-7, ci-8), release.rst (clean-7, release-15a and b, views-7, ci-9, and the worst paths in worst_paths.rst), speed_grade.rst (release 1.2 at 8.138 ns: before-1 and its path list, formal-12, unit-12, bench-12, flow-18, check-18a and b, fn-2, signoff-18a, grade-117, power-4, eco-b-18, record-18a and b, clean-8, ci-10; views-8 in views.rst), layout_probes.rst (density-16a and b, antenna-16a and b), release.rst (release 1.2: clean-9, release-16a and b, drcx-16a and b, ci-11; views-9 in views.rst; worst paths in release_1_2/worst_paths.rst), repair_1_2_1.rst (release 1.2.1: unit-19, unit-19b, bench-r1, fn-19, ci-12, flow-19, record-19a, release-19a, eco-b-19, eco-20, record-20a, release-20a, checks-20a, eco-b-20, record-20b, checks-b-20, release-20b, views-10, ci-13, flow-21, release-21a, checks-21a, eco-b-21, release-21b, checks-b-21, views-11, worst paths in release_1_2_1/worst_paths.rst; picture route_1_2_1.png of eco-20), clock_tree.rst (tree-1 to tree-7, route-8), function.rst (mut-2 to mut-7s2, fn-1, seeds-1, faults-1, mut-8s2), eco_route.rst (incremental routing on the routed database, eco-2 to eco-4),
revision_b.rst (the trials, eco-b, eco-b2 and signoff-b), views.rst and
release.rst (releases 1.0 and 1.1: their verdicts, what each changes and
leaves open, what the checks leave out, and 1.0's runs of make signoff from
a clean checkout, clean-1 to clean-4, with its release runs). The layout pictures are
place.png (place-5) and route.png (route-5e), drawn by flow/layout_image.py
at 800 pixels. record-a and record-b wrote runs/signoff.csv with ``--record``
and every check that gives a figure. signoff-a and signoff-b are whole runs
with the release bars, and release-a and release-b repeat them at the
release commit. density-a, density-b, density-14a, density-14b, density-16a
and density-16b (the kit's density rules, whose DRC column counts failing
rules) and antenna-a, antenna-b, antenna-16a and antenna-16b (a stricter
copy of the kit's antenna deck, whose column counts nets over 200) and antkit-a
(the kit's antenna deck itself) are recorded in layout_probes.rst.
