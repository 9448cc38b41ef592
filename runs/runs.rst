.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

===================
Implementation runs
===================

Each run that decided something has its own record in this folder. Times are
in ps at the slow corner with the 5% and 10% derates, and area is the cell
area with the register files. The runs are given in the following table.

===  ====================================  ============  ======  =======  =====  ===========  ===  ==========
Run  Change                                Stage         WNS     TNS      Hold   Overflow     DRC  Area (um2)
===  ====================================  ============  ======  =======  =====  ===========  ===  ==========
001  first synthesis, SLVT offered         synthesis     \-      \-       \-     \-           \-   14,649
001  SLVT barred in synthesis              synthesis     \-      \-       \-     \-           \-   14,349
002  M7 at 10.8 um pitch                   floorplan     \-      \-       \-     \-           \-   15,159
002  M7 at 5.4 um pitch                    floorplan     \-      \-       \-     \-           \-   15,159
003  first placement, no chains            placement     -118.7  -18,948  +24.4  19.2 (est.)  \-   15,568
003  chains stitched, M7 fixed             placement     -80.1   -14,176  +20.0  24.8 (est.)  \-   15,959
004  floorplan check, in_* on the east     placement     \-      \-       \-     \-           \-   15,959
005  make place, 16 taps (run A)           placement     -43.5   -1,332   +20.1  19.7 (est.)  \-   15,546
005  make place, 8 taps (run B)            placement     -42.4   -666     +20.2  30.4 (est.)  \-   12,815
005  outline sized for 8 taps (run C)      placement     -11.8   -42      +20.1  19.6 (est.)  \-   13,039
006  port register regions                 detail pl.    \-      \-       \-     \-           \-   \-
007  own checks on a stock clock tree      cts           \-      \-       \-     \-           \-   \-
008  shift clocks check, port held at 1    placement     \-      \-       \-     \-           \-   13,070
009  CI from a clean checkout, 15bf009     placement     -22.9   -344     +20.0  \-           \-   13,070
012  trunk, regional trees, hold pads      clock tree    +0.1    0        +17.2  \-           \-   13,822
013  global route, repair, both corners    global rt.    +0.1    0        +20.0  0            \-   13,889
013  detailed route, fill, GDS             routed        +11.1   0        +3.0   0            0    13,889
015  first whole sign-off run              sign-off      +11.1   0        -11.1  0            0    13,889
016  ECO: macro clock buffers, reset hold  routed        +11.1   0        +0.7   0            0    13,890
017  sign-off run after the ECO            sign-off      +11.1   0        +0.7   0            0    13,890
018  register-file grid, supply only       sign-off ir   \-      \-       \-     \-           \-   \-
019  hold margin, two views compared       routed (016)  \-      \-       +2.6   \-           \-   \-
020  port registers in edge bands          placement     -28.9   -144     +0.8   \-           \-   \-
020  no repeater near the last tap         clock tree    -10.4   -10      +20.0  \-           \-   \-
021  fresh clone, d197147                  global rt.    +0.1    0        +18.1  0            \-   \-
021  fresh clone, d197147                  routed        +6.6    0        +8.7   0            0    \-
021  first whole sign-off run              sign-off      +6.6    0        -1.0   0            4    13,777
022  ECO a: slew, ports, clock, rule       sign-off      +6.8    0        +6.9   0            0    \-
022  ECO c: slow pins split, 3243dc6       sign-off      +6.8    0        +1.3   0            0    13,780
023  ECO d, release 1.0, 205566e           sign-off      +6.8    0        +6.5   0            0    13,780
024  hold cells of 1.0 by cause            routed (023)  \-      \-       \-     \-           \-   \-
025  try 3: HB hold cells, shift view      clock tree    \-      \-       \-     \-           \-   13,507
025  try 6: file branches, chains by leaf  clock tree    \-      \-       \-     \-           \-   13,348
025  try 6                                 global rt.    +0.0    0        +20.0  0            \-   13,387
025  try 6, 6_final                        routed        -10.7   -24      -5.2   0            0    13,387
025  try 7: chains by position, splits     global rt.    +15.0   0        +20.0  0            \-   13,397
025  try 7, 6_final                        routed        +26.8   0        +11.5  0            0    13,397
025  try 7, ECO: 162 hold cells out        sign-off      +26.8   0        +11.2  0            0    13,388
026  release 1.1, d6ef646                  global rt.    +15.3   0        +20.0  0            \-   13,427
026  release 1.1, 6_final                  routed        +29.1   0        +8.4   0            0    13,427
026  release 1.1, ECO, SIGNOFF PASS        sign-off      +28.4   0        +8.4   0            0    13,416
027  SE leaves sized for their pins        global rt.    +10.8   0        +20.0  0            \-   13,402
028  spare cells and SE leaves (a)         global rt.    +15.0   0        +20.0  0            \-   13,469
028  (a), 6_final                          routed        +28.5   0        +11.9  0            0    13,469
028  (a), after the ECO stage              routed        \-      \-       \-     \-           \-   13,458
028  SDFH sizing allowed (b)               global rt.    +15.0   0        +20.0  0            \-   13,451
028  committed flow, 1367632 (c)           global rt.    +15.1   0        +20.0  0            \-   13,465
028  (c), 6_final                          routed        +28.2   0        +10.3  0            0    \-
030  release 1.2, 67b6c73, SIGNOFF PASS    sign-off      +28.1   0        +10.3  0            0    13,453
031  1.3 metal change, try 1: one OAI21    sign-off      -6.5    -47      +10.3  0            0    13,453
031  try 3: two e' gates, M6 and M7 held   sign-off      +28.1   0        +10.3  0            0    13,453
032  release 1.2 base again, f99f68c       sign-off      +28.1   0        +10.3  0            0    13,453
032  release 1.3, f99f68c, SIGNOFF PASS    sign-off      +28.1   0        +10.3  0            0    13,453
033  6,233 scan flops to RVT (power)       sign-off      +25.3   0        +15.9  0            0    13,453
033  1.3 change on 7_pwr (slack only)      sign-off      -24.0   -190     +15.9  0            \-   13,453
034  mends, first RTL (reference adder)    placement     -127.3  -6,753   +21.3  \-           \-   \-
034  mends, x_k first, one-hot reference   placement     -3.6    -8       +20.9  \-           \-   \-
034  mends, 6_final                        routed        +17.1   0        +14.0  0            0    13,445
034  mends, 7_pwr, SIGNOFF FAIL (sdc)      sign-off      +16.4   0        +19.0  0            0    13,434
034  false path, SIGNOFF OPEN (skew)       sign-off      +16.4   0        +19.0  0            0    13,434
035  release 1.4, 5811068, FAIL (plan)     sign-off      +13.4   0        +11.3  0            0    13,290
035  release 1.4, 174564e, SIGNOFF PASS    sign-off      +13.4   0        +11.3  0            0    13,290
036  tie-break, placed (ideal clocks)      placement     -41.4   -1,213   \-     \-           \-   \-
036  tie-break, 6_final                    routed        +23.0   0        +12.3  \-           0    \-
036  7_pwr, no leaf trim (skew 87.8)       own check     \-      \-       \-     \-           \-   \-
036  release 1.5, 51e2909, FAIL (runs)     sign-off      +4.4    0        +11.5  0            0    13,321
036  release 1.5, 027f1cd, SIGNOFF PASS    sign-off      +4.4    0        +11.5  0            0    13,321
===  ====================================  ============  ======  =======  =====  ===========  ===  ==========

Placement figures use ideal clocks and placement parasitics, and overflow
there is the global placer's estimate. From the clock tree on, WNS and TNS
are setup at SS and hold is the worse of SS and FF, each corner read in a
session of its own with constraints/func.sdc. The global-route row is the
flow's own figure, with both corners in one session.
