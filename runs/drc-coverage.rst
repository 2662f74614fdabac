DRC window coverage
===================

On ASAP7 the drc check of ``signoff`` runs the flow's KLayout deck (258 rules) on square windows of about 10 um, not on the whole GDS. The die is divided into a grid of such windows, and each run draws 36 of them or a fifth of them, whichever is more. The draw is set by the run's seed and favours the windows that hold more signal wire. Each window is cut with every shape that touches it and its 0.6 um margin kept whole, and a marker counts when it touches the window. Markers of the rules that stock blocks also break are counted apart and not judged. Every run says how many windows it checked, as the lane's sign-off run of release 1.5 did:

::

    note: the deck ran on 36 of the die's 150 windows; --seed draws others
    note: 22394 markers lie in 15 rules that stock blocks break too, and are not judged

==========  ====================  ===============================  ================================
Level       Die (um)              Windows                          Drawn by each run
==========  ====================  ===============================  ================================
lane        140.94 x 93.96        150, 15 columns by 10 rows       36
top         216.00 x 432.00       968, 22 columns by 44 rows       194
==========  ====================  ===============================  ================================

A window of the lane is 9.396 um square, and one of the top 9.818 um. Below, column 0 is the west edge and row 0 the south edge. The windows that a run checked are read from its ``drc`` folder, where ``windowN.gds`` holds the shapes cut for one window. That window is the only one of the grid whose margin every shape of the file touches, apart from the tap cell that the check adds; at the top a file also holds the whole outline of a lane that touches the window, on the die's boundary layer. ``scripts/probes/drc_windows.py`` does this count; the lane's table below was counted before that script was written, by the same rule.

Lane
----

The lane's GDS is that of release 1.5 (commit 11cf6dd, sha256 ``c5f0331f...``), whose database equals release 1.4's. Release 1.6 keeps the lane's inputs, and its run from an empty build folder built the lane again: that GDS file (sha256 ``edd795f5...``) differs from release 1.5's, and the two were not compared shape by shape, since release 1.5's file is not on the machine of that run. Its sign-off drc drew 36 windows with 22,394 stock markers in 15 rules, release 1.5's counts. The seeds below ran on release 1.5's file. The release's own sign-off run drew the windows of the default seed. Seeds 1 to 29 were then run one after another in a clone of main from commit 001dae0 on, with ``build/`` linked to release 1.5's build folder, on four cores:

::

    signoff run signoff/spmv_lane.toml --only drc --seed N -j 4 --out build/signoff/lane-drc-seed-N

No commit in that span changes an input of the check (the lane's GDS and database and ``designs/spmv_lane.json``), and every ``report.json`` names the same GDS. Each run ended SIGNOFF PARTIAL with the drc check passed, for example seed 1:

::

    PASS  drc          3 of 3 items passed, 271 s
            note: the deck ran on 36 of the die's 150 windows; --seed draws others
            note: 23443 markers lie in 16 rules that stock blocks break too, and are not judged

The minutes are the wall time of each command. The release run's drc took 685 s inside the whole sign-off run, beside the other checks. "New" counts the windows that no earlier row checked, and "Together" the windows checked by that row and every row above it. The stock markers are given with the number of stock rules that they fall in.

======  ========  =======  ===  ==========  =============  ======
Seed    Minutes   Windows  New  Together    Stock markers  Judged
======  ========  =======  ===  ==========  =============  ======
none    11.4           36   36  36, 24.0%   22,394 (15)         0
1       4.5            36   22  58, 38.7%   23,443 (16)         0
2       4.7            36   18  76, 50.7%   23,923 (14)         0
3       4.7            36    6  82, 54.7%   24,397 (16)         0
4       4.5            36    5  87, 58.0%   22,685 (15)         0
5       4.5            36    5  92, 61.3%   23,032 (15)         0
6       4.4            36    6  98, 65.3%   24,151 (14)         0
7       4.7            36    2  100, 66.7%  22,693 (15)         0
8       4.3            36    1  101, 67.3%  23,226 (15)         0
9       4.7            36    1  102, 68.0%  22,979 (14)         0
10      4.4            36    0  102, 68.0%  22,578 (13)         0
11      4.6            36    0  102, 68.0%  23,146 (15)         0
12      4.8            36    1  103, 68.7%  23,580 (16)         0
13      4.8            36    0  103, 68.7%  22,541 (14)         0
14      4.5            36    0  103, 68.7%  23,021 (16)         0
15      4.8            36    1  104, 69.3%  22,816 (14)         0
16      4.8            36    1  105, 70.0%  22,384 (15)         0
17      4.8            36    0  105, 70.0%  22,670 (15)         0
18      4.9            36    0  105, 70.0%  23,190 (15)         0
19      4.8            36    0  105, 70.0%  22,694 (15)         0
20      4.8            36    1  106, 70.7%  22,271 (15)         0
21      5.1            36    1  107, 71.3%  23,348 (13)         0
22      4.9            36    2  109, 72.7%  23,815 (14)         0
23      4.5            36    2  111, 74.0%  23,234 (14)         0
24      4.6            36    2  113, 75.3%  22,962 (14)         0
25      4.5            36    0  113, 75.3%  22,469 (14)         0
26      4.7            36    1  114, 76.0%  22,564 (15)         0
27      5.0            36    2  116, 77.3%  23,253 (15)         0
28      4.9            36    0  116, 77.3%  23,556 (15)         0
29      4.5            36    0  116, 77.3%  23,005 (15)         0
======  ========  =======  ===  ==========  =============  ======

The release run and seeds 1 to 29 together checked 116 of the lane's 150 windows, 77.3%, and no run found a marker outside the stock rules. The stock markers fall in 16 rules in all, most of them in the via arrays under the supply straps (``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V2.M3.AUX.2``) and in the kit's cells (``M1.S.2``, ``LIG.S.4-5``). In the map below, ``#`` is a window that at least one run checked and ``.`` one that none did. Row 9 is at the top.

::

    row 9   ....##.#######.
    row 8   #.#...########.
    row 7   .##...########.
    row 6   ..#.###########
    row 5   ###############
    row 4   ##############.
    row 3   ..#..#########.
    row 2   ..#..##########
    row 1   .#############.
    row 0   ###..######.###

The draw favours wire, so the first two seeds added 40 windows and the last 20 seeds added 14. Of the 34 windows that no run checked, 23 lie over the four window macros (columns 0, 1, 3 and 4), 3 over the partial buffer in the north-east corner (column 14, rows 7 to 9), 2 beside the north-east corner of ``u_bank3`` (column 5, rows 7 and 8) and 6 along the edges (columns 2 and 6 in row 9, column 11 in row 0, and column 14 in rows 1, 3 and 4). The memories have no layout in the kit and are checked as their LEF pins, so those windows hold mostly the wires over them and the straps. The 34 windows are not checked by any run, and their DRC is unknown.

Release 1.6's lane GDS
~~~~~~~~~~~~~~~~~~~~~~

Seeds 1 to 8 ran again on the lane's GDS from release 1.6's run from an empty build folder (sha256 ``edd795f5...``), in that run's clone at 9bba34e, from 10:12 to 10:51 UTC on 27 December, in two chains of three cores each (about ten minutes a seed), and were counted with ``scripts/probes/drc_windows.py`` after its fix, with the release run's own sign-off folder first. Each run drew as many new windows, and found as many stock markers in as many rules, as the run of the same seed on release 1.5's file in the table above: 36, 22, 18, 6, 5, 5, 6, 2 and 1 new windows, 101 of 150 together, and from 22,394 to 24,397 markers; none found a judged marker. The rest of the table's seeds ran on release 1.5's file only. They count for release 1.6 as far as the two files hold the same shapes, which these nine runs agree with but do not prove, since release 1.5's file was not on the machine of release 1.6's run.

Release 1.7's lane GDS
~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 changes the lane's RTL, so its lane GDS (sha256 ``c069728b...``, from its run from an empty build folder) is new. Its recorded sign-off run drew the default seed's windows, and seeds 1 to 13 then ran in that run's clone, two at a time on three cores each, beside the top's detailed routing and ECO round (12 to 16 minutes a seed). Each ended SIGNOFF PARTIAL with the drc check passed and no judged marker:

======  =======  ===  ========  =====================
Seed    Windows  New  Together  Stock markers
======  =======  ===  ========  =====================
0       36       36   36        22,683 in 16 rules
1       36       23   59        23,184 in 15 rules
2       36       17   76        23,998 in 13 rules
3       36       6    82        24,259 in 16 rules
4       36       5    87        23,044 in 15 rules
5       36       3    90        23,301 in 14 rules
6       36       4    94        23,890 in 13 rules
7       36       2    96        22,623 in 12 rules
8       36       3    99        23,099 in 15 rules
9       36       2    101       22,930 in 15 rules
10      36       0    101       22,794 in 14 rules
11      36       0    101       23,049 in 14 rules
12      36       2    103       23,293 in 16 rules
13      36       0    103       22,460 in 15 rules
14      36       0    103       22,798 in 16 rules
15      36       2    105       22,836 in 14 rules
16      36       0    105       22,553 in 14 rules
17      36       0    105       23,067 in 15 rules
18      36       1    106       22,736 in 14 rules
19      36       0    106       22,723 in 16 rules
20      36       1    107       22,168 in 14 rules
21      36       1    108       23,506 in 13 rules
22      36       2    110       23,411 in 15 rules
23      36       1    111       23,535 in 15 rules
24      36       2    113       22,915 in 15 rules
25      36       0    113       22,567 in 15 rules
======  =======  ===  ========  =====================

Seed 0 is the recorded sign-off run. Seeds 14 to 25 ran later in a clone of main at commit d29d47e, with ``build/`` linked to the same build folder, one after another on three cores beside the top's seeds (14 to 20 minutes a seed), and every ``report.json`` names the same lane GDS. The windows were counted with ``scripts/probes/drc_windows.py`` on the 26 ``drc`` folders in this order. Together they checked 113 of the 150 windows of release 1.7's lane, 75.3%, and no run found a judged marker. Seeds 10, 11, 13, 14, 16, 17, 19 and 25 drew no new window. The other 37 are not checked on this GDS:

::

    row 9   ....##.#######.
    row 8   #.#...########.
    row 7   .##...########.
    row 6   ..#.###########
    row 5   #############.#
    row 4   ##############.
    row 3   ..#..#########.
    row 2   ..#..##########
    row 1   .#############.
    row 0   ##...######.#.#

Top
---

The top's sign-off run of release 1.5 checked 194 of its 968 windows and found no marker outside 19 stock rules (270,632 markers, not judged). Release 1.6 changes the top's GDS, so its seeds ran on release 1.6's top, the GDS of its run from an empty build folder (*Release 1.6*, sha256 ``372510c0...``), in that run's clone at 9bba34e with ``build/`` linked to its folder. The recorded sign-off run drew the windows of the default seed, and its ``signoff run --release`` drew 194 window files of the same names and sizes. Seeds 1 to 6 then ran in two chains side by side, from 06:43, beside the top's sign-off runs, the target scripts and a build of release 1.5's top, on three cores each and each with an output folder of its own:

::

    signoff run signoff/spmv_top.toml --only drc --seed N -j 3 --out OUT_N

Each ended SIGNOFF PARTIAL with the drc check passed, for example seed 1:

::

    PASS  drc          3 of 3 items passed, 4022 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 269242 markers lie in 19 rules that stock blocks break too, and are not judged

The minutes are the wall time of each command, and for the default seed the drc check's own time inside the recorded sign-off run. The windows were counted with ``scripts/probes/drc_windows.py`` on the seven ``drc`` folders in the order of the table, after its fix for the top's windows (a lane's outline on the boundary layer, and shapes that end on a window's margin):

======  ========  =======  ===  ==========  =============  ======
Seed    Minutes   Windows  New  Together    Stock markers  Judged
======  ========  =======  ===  ==========  =============  ======
none    76.2          194  194  194, 20.0%  270,654 (19)        0
1       67.1          194   67  261, 27.0%  269,242 (19)        0
2       66.0          194   50  311, 32.1%  270,931 (19)        0
3       61.9          194   37  348, 36.0%  269,832 (19)        0
4       60.3          194   36  384, 39.7%  271,155 (19)        0
5       59.0          194   35  419, 43.3%  267,975 (19)        0
6       60.5          194   29  448, 46.3%  270,263 (19)        0
======  ========  =======  ===  ==========  =============  ======

The release run and seeds 1 to 6 together checked 448 of the top's 968 windows, 46.3%, and no run found a marker outside the 19 stock rules. Seeds 7 to 29 were not run, for want of time: each took about an hour on three cores. In the map below, ``#`` is a window that at least one run checked and ``.`` one that none did. Row 43 is at the top.

::

    row 43  ..#...#....##....###..
    row 42  .#..#....#.....#......
    row 41  ..#######.....#.#..#..
    row 40  .#.###..#....#.##..#..
    row 39  #.###...#.#.....#..#..
    row 38  #.####....#.#....###.#
    row 37  #.###....#.....#...#..
    row 36  ..####......#..#.#...#
    row 35  #..##.#...#.##.#.#...#
    row 34  .##.#...#.#.#....#.##.
    row 33  #.#.#.....#.####.#####
    row 32  ###..###....#...#####.
    row 31  #.###.##..........####
    row 30  .#.##.#...#......#.###
    row 29  #..###..#.##..#.#.####
    row 28  ...###...#....#.#.####
    row 27  #.###.#.......#.#####.
    row 26  #####..##..####....###
    row 25  ..#.#.#.#...##..#..###
    row 24  .#.###.##.#.#....#####
    row 23  ##..##....##......####
    row 22  ######.......#########
    row 21  ##########..##########
    row 20  #####........#.....###
    row 19  ########.#....#...####
    row 18  #####..##.......#.####
    row 17  ...###..##..#..#######
    row 16  #####.........#...####
    row 15  #.###..#.......#..####
    row 14  ..###..###..##....####
    row 13  ..####.....#.....#.##.
    row 12  ..####........##..###.
    row 11  ##########.#.########.
    row 10  ###.#.....#..#######..
    row 9   ..###......##.........
    row 8   ...##.......#.....##..
    row 7   #.###.....#.......#..#
    row 6   ..####...#.#.#.#..#...
    row 5   ######.#....#.....#..#
    row 4   #####..#...##.......#.
    row 3   .#......#..##..#.#....
    row 2   .#..##...#...#...###..
    row 1   #.#.....##..#.....#...
    row 0   ###..#########........

The draw favours the top's own signal wire, which over the lanes is mostly the M7 crossings. Of the 570 windows whose centre lies over a lane, 202 were checked, and of the 398 others, 246. The 520 windows that no run checked are not checked at the top, and their DRC is unknown; inside a lane's outline the lane's own layout is checked by the lane's runs above, but the top's wires over the lanes and the lane's edges against the top's cells are not.

Release 1.7's top GDS
~~~~~~~~~~~~~~~~~~~~~

Release 1.7's top GDS (sha256 ``24a46bc1...``, the third ECO round's ``skew/6_final.gds``) is new. Its recorded sign-off run and its ``--release`` run drew the default seed's windows. Seeds 1 to 4 then ran in that run's clone at commit d29d47e, with ``build/`` linked to the same build folder, in two chains of four cores each beside the lane's seeds and CI, and every ``report.json`` names the same top and lane GDS::

    signoff run signoff/spmv_top.toml --only drc --seed N -j 4 --out build/signoff/top-drc-seed-N

======  ========  =======  ===  ==========  =============  ======
Seed    Minutes   Windows  New  Together    Stock markers  Judged
======  ========  =======  ===  ==========  =============  ======
none    51.2          194  194  194, 20.0%  294,082 (19)        0
1       93.3          194   69  263, 27.2%  293,024 (19)        0
2       93.3          194   58  321, 33.2%  297,284 (19)        0
3       84.6          194   43  364, 37.6%  289,772 (19)        0
4       83.5          194   38  402, 41.5%  293,354 (19)        0
======  ========  =======  ===  ==========  =============  ======

The minutes of the default seed are the drc check's own time inside the recorded sign-off run. The windows were counted with ``scripts/probes/drc_windows.py`` on the recorded run's, the ``--release`` run's (no new window) and the four seeds' ``drc`` folders. Together they checked 402 of the top's 968 windows, 41.5%, and no run found a judged marker. Seeds 5 and 6 were still running at the time of this record and are not counted. The other 566 are not checked on this GDS, and their DRC is unknown:

::

    row 43  ..#...#....##.....##..
    row 42  .#..#....#.....#......
    row 41  ..#.#.###..#..#.#.....
    row 40  .#.##...#....#.#......
    row 39  ..###.....#...#.#..#..
    row 38  #.#.#.....#.#....###.#
    row 37  #.###....#.....#...#.#
    row 36  ..###..........#.#...#
    row 35  #..##.#...#.##.#.....#
    row 34  .#......#.#.#......##.
    row 33  ..#.#.......##.#..###.
    row 32  ###..#.#....#...######
    row 31  #.###.##.#...#.....###
    row 30  .#.##.#...#......#.###
    row 29  ##.###..#.##..#.#..###
    row 28  ...###...#....#.#.####
    row 27  #.###.#.......#.#####.
    row 26  #####..##..#.#.....###
    row 25  ...##.#.#...##..#.###.
    row 24  .#.###..#.#.#....#####
    row 23  .#...#............####
    row 22  #.##.##......#########
    row 21  ##########..#.########
    row 20  #####..#.....#.....###
    row 19  ########.#........####
    row 18  #####..##......##.####
    row 17  ..####.###..#...##.###
    row 16  #.###.........#....###
    row 15  #.###..#.......##.###.
    row 14  .####..##...##.....###
    row 13  ..####.....#.....#.##.
    row 12  ..####.........#..###.
    row 11  ######..##.#.########.
    row 10  #.#.#........#.#####..
    row 9   #.#.#.................
    row 8   ...##.......#.....##..
    row 7   #.###.#.#.#.......#...
    row 6   ..#.##.....#.#.#.....#
    row 5   #.###..#..........#...
    row 4   ###.#..#...###........
    row 3   .#......#..##..#......
    row 2   .#..##...........#.#.#
    row 1   #.......#####.........
    row 0   ###..#########........
