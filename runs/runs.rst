Runs
====

One row for each run that decided something. Slack is at the slow corner for setup and the fast corner for hold, in ps. The SRAM views are typical only, so every slack is an estimate. The DRC count is that of the windows that the run's drc check drew, not of the whole die (*DRC window coverage*).

===================================  ===============  ========  ======  =======  ========  =====  ==============  ===========================
Run                                  Stage reached    WNS       TNS     Hold     Overflow  DRC    Area (um2)      Record
===================================  ===============  ========  ======  =======  ========  =====  ==============  ===========================
lane, FIFO depth 8                   placement        +224      0       -12      n/a       n/a    die 13,243      placement.rst
lane, FIFO depth 16                  synthesis        n/a       n/a     n/a      n/a       n/a    cells 6,494     first-synthesis.rst
top, first floorplan                 placement        +102      0       -13      n/a       n/a    die 99,955      placement.rst
top, lane at depth 16                placement        +110      0       -13      n/a       n/a    die 93,312      placement.rst
lane, clock tree variants            clock tree       +192      0       n/a      n/a       n/a    die 13,243      lane-clock-tree.rst
lane, first route and sign-off       GDS, sign-off    +209      0       +7.5     0         0      die 13,243      lane-ir-drop.rst
lane, wider M6 and buffer straps     GDS, sign-off    +241      0       +5.4     0         0      die 13,243      lane-ir-drop.rst
top, clock tree, placed lane views   clock tree       -283      n/a     -59738   n/a       n/a    die 93,312      top-cts.rst
top, root and lane clocks aligned    clock tree       -155      n/a     +5       n/a       n/a    die 93,312      top-cts.rst
top, final lane views                clock tree       -168      n/a     +5       n/a       n/a    die 93,312      top-cts.rst
lane, frozen RTL                     GDS, sign-off    +149      0       +7.2     0         0      die 13,243      rtl-freeze.rst
top, first route, RTL before freeze  GDS, sign-off    -4918     n/a     -52      0         n/a    die 93,312      top-first-route.rst
top, input registers ahead of gates  clock tree       +0.8      0       -99      n/a       n/a    die 93,312      top-first-route.rst
top, frozen RTL, groups aligned      clock tree       +2.2      0       +5.0     n/a       n/a    die 93,312      top-first-route.rst
top, GRT repair trial, old lane      global route     -25.8     -40     -29.8    0         n/a    die 93,312      top-route-hold.rst
lane, slow nets split at GRT         GDS, sign-off    +157.5    0       +0.7     0         0      die 13,243      top-route-hold.rst
top, frozen RTL, routed              GDS, sign-off    -19.9     -79     -6.4     0         8      die 93,312      top-route-hold.rst
top, trunks, builder on listed nets  clock tree       n/a       n/a     n/a      n/a       n/a    die 93,312      top-clock-trunk.rst
top, trunks, stock builder           clock tree       -180.4    n/a     -122.5   n/a       n/a    die 93,312      top-clock-trunk.rst
top, trunks, leaves levelled         clock tree       -179.8    n/a     -123.8   n/a       n/a    die 93,312      top-clock-trunk.rst
top, trunks, flopped gate enables    global route     -30.9     -175    -9.0     0         n/a    die 93,312      top-clock-trunk.rst
top, frozen RTL, flavour-swap ECO    ECO              +1.1      0       +2.8     n/a       n/a    die 93,312      top-eco.rst
top, trunks, routed, swap ECO        GDS, sign-off    -5.4      -5.4    -18.6    0         0      die 93,312      top-eco.rst
top, one-round ECO trial, f2b116f    ECO, sign-off    -9.5      -9.5    -8.9     0         n/a    die 93,312      top-eco.rst
same, second round (swaps)           ECO, sign-off    +2.3      0       -7.8     0         n/a    die 93,312      top-eco.rst
top, release attempt, 3371e2d        GDS, sign-off    met       0       -1.9     0         n/a    die 93,312      release-1.0.rst
release 1.0, top, d902eda            GDS, sign-off    +3.5      0       -1.5     0         0      die 93,312      release-1.0.rst
top, routed over the lanes, 5e9ce17  detailed route   -0.6      -0.6    +8.4     0         22     die 93,312      top-route-over-lanes.rst
release 1.1, top, c53b1df            GDS, sign-off    met       0       -5.9     0         0      die 93,312      release-1.1.rst
top, 1.1's first round, new second   ECO              +6.1      0       +5.4     n/a       n/a    die 93,312      top-eco.rst
release 1.2, top, f4c51f4            GDS, sign-off    +6.1      0       +5.4     0         0      die 93,312      release-1.2.rst
top, sink groups levelled            clock tree       +23.6     0       +5.0     n/a       n/a    die 93,312      flat-sink-skew.rst
top, levelled at shared drivers      global route     +4.3      0       -32.9    0         n/a    die 93,312      flat-sink-skew.rst
release 1.3, top, e27b3e3            GDS, sign-off    +18.9     0       +0.9     0         0      die 93,312      release-1.3.rst
top, one-round levelling, f7c7e74    ECO, flat        +16.1     0       +0.7     n/a       n/a    die 93,312      flat-sink-skew.rst
top, clock repeaters, 2b7fdc6        global route     -5.0      -5.0    +5.5     0         n/a    die 93,312      flat-sink-skew.rst
release 1.4, top, 2b7fdc6            GDS, sign-off    +4.3      0       +5.4     0         0      die 93,312      release-1.4.rst
top, trunk spacing rule trial        ECO, flat        +4.4      0       +0.7     0         n/a    die 93,312      top-clock-trunk.rst
release 1.5, top, 11cf6dd            GDS, sign-off    +4.4      0       +4.8     0         0      die 93,312      release-1.5.rst
release 1.6 bench, release 1.5 RTL   bench, 4 fail    n/a       n/a     n/a      n/a       n/a    n/a             nonfinite-bench.rst
release 1.6 bench and mutants        bench, mutants   n/a       n/a     n/a      n/a       n/a    n/a             nonfinite-bench.rst
lane, DRC seeds 1 to 29, 11cf6dd     DRC only         n/a       n/a     n/a      n/a       0      die 13,243      drc-coverage.rst
top, functional ECO 1, f0786eb       ECO, sign-off    n/a       n/a     n/a      0         n/a    die 93,312      top-eco-func.rst
top, functional ECO 2, 87d6e58       ECO, sign-off    +4.4      0       +3.3     0         n/a    die 93,312      top-eco-func.rst
release 1.6, lane, 9bba34e           GDS, sign-off    +157.5    0       +0.7     0         0      die 13,243      release-1.6.rst
release 1.6, top, 9bba34e            GDS, sign-off    +4.4      0       +5.0     0         0      die 93,312      release-1.6.rst
release 1.5 top rebuilt, 11cf6dd     ECO rounds       +4.4      0       +3.4     n/a       n/a    die 93,312      release-1.6.rst
lane, DRC seeds 1 to 8, 9bba34e      DRC only         n/a       n/a     n/a      n/a       0      die 13,243      drc-coverage.rst
top, DRC seeds 1 to 6, 9bba34e       DRC only         n/a       n/a     n/a      n/a       0      die 93,312      drc-coverage.rst
release 1.7 bench, both RTLs         bench, goals     n/a       n/a     n/a      n/a       n/a    n/a             release-1.7.rst
release 1.7, lane, ccfddb0           GDS, sign-off    +99.8     0       +6.5     0         0      die 13,243      release-1.7.rst
lane, DRC seeds 1 to 13, ccfddb0     DRC only         n/a       n/a     n/a      n/a       0      die 13,243      drc-coverage.rst
top, grid probe on base, 9eca104     IR probe         n/a       n/a     n/a      n/a       n/a    die 93,312      release-1.7.rst
release 1.7, top ECO 1-2, 9eca104    ECO, flat        +6.3      0       +2.6     0         n/a    die 93,312      release-1.7.rst
release 1.7, top, ae8d603            GDS, sign-off    +5.6      0       +2.9     0         0      die 93,312      release-1.7.rst
===================================  ===============  ========  ======  =======  ========  =====  ==============  ===========================
