.. ============================================================================
.. index.rst
.. Table of Kotare-CMP implementation runs
.. ============================================================================

====================
Kotare-CMP Run Table
====================

1. Runs
=======

Each run is named by its number and the commit it was made from. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup uncertainty and
5% on-chip variation. Before the clock tree, clocks are ideal and parasitics
are placement estimates. Hold is given only once a clock tree exists. The
table lists every run that decided something, and each has a record in this
folder.

=====  =======  ==========  ============  ===========  ========  ========  ========  =====  ==============================
Run    Commit   Level       Stage         Worst slack  TNS       Hold      Overflow  DRC    Area or result
=====  =======  ==========  ============  ===========  ========  ========  ========  =====  ==============================
R001   9531608  cmp_lane    synthesis     +1 ps (est)  0         n/a       n/a       n/a    2,785 um2, 19,575 cells
R001   9531608  kotare_cmp  synthesis     +9 ps (est)  0         n/a       n/a       n/a    3,312 um2, 20,599 cells
R002   8f5cc66  cmp_lane    placement     +96.9 ps     0         n/a       n/a       n/a    52.1% utilization
R002   8f5cc66  kotare_cmp  placement     +125.0 ps    0         n/a       n/a       n/a    4,470 um2 of cells
R003   f8d88cd  both        function      n/a          n/a       n/a       n/a       n/a    bench, coverage, mutants pass
R004   f2b7ace  cmp_lane    clock tree    +47.6 ps     0         +7.9 ps   n/a       n/a    52.6% utilization
R004   f2b7ace  cmp_lane    global route  +33.9 ps     0         +10.6 ps  0         n/a    52.8% utilization
R004   f2b7ace  cmp_lane    sign-off      +44.7 ps     0         +9.6 ps   0         0      3,298 um2, 52.8%
R005   44d1f77  kotare_cmp  sign-off      +83.7 ps     0         +9.1 ps   0         0      IR drop 7.0%, 5 checks failed
R006   6d63a85  both        own checks    n/a          n/a       n/a       n/a       n/a    layer RC fitted to OpenRCX
R007   6d63a85  cmp_lane    sign-off      +71.9 ps     0         +7.8 ps   0         0      SIGNOFF PASS, 53.0%
R008   6d63a85  kotare_cmp  sign-off      +91.8 ps     0         +11.4 ps  0         71     IR drop 5.8%, ir and drc fail
R009   0d8024d  kotare_cmp  IR and DRC    n/a          n/a       n/a       0         0      IR drop 0.77%, new mesh
R010   0d8024d  cmp_lane    sign-off      +61.7 ps     0         +7.9 ps   0         0      SIGNOFF PASS, 54.2%
R010   0d8024d  kotare_cmp  sign-off      +78.1 ps     0         +10.7 ps  0         0      SIGNOFF PASS, 53,985 um2 die
R011   4e1b147  cmp_lane    sign-off      +39.6 ps     0         +8.6 ps   0         0      SIGNOFF PASS, 53.8%, recorded
R011   4e1b147  kotare_cmp  sign-off      +88.7 ps     0         +12.2 ps  0         0      SIGNOFF PASS, recorded
R012   6d63a85  cmp_lane    RC trials     n/a          n/a       n/a       n/a       n/a    fit and timer setting kept
R013   4a481a9  both        release run   +39.6 ps     0         +8.6 ps   0         0      make signoff, same DEFs
R013   a58786a  cmp_lane    sign-off      +39.6 ps     0         +8.6 ps   0         0      SIGNOFF PASS, last bench
R013   a58786a  kotare_cmp  sign-off      +88.7 ps     0         +12.2 ps  0         0      SIGNOFF PASS, last bench
R014   cb88cc6  cmp_lane    sign-off      +49.2 ps     0         +8.7 ps   0         0      SIGNOFF PASS, port budgets
R014   cb88cc6  kotare_cmp  sign-off      +87.8 ps     0         +11.8 ps  0         0      slew fails on scan enable net
R014   e508bc8  cmp_lane    sign-off      +48.8 ps     0         +10.7 ps  0         0      SIGNOFF PASS, 1 endpoint off
R014   e508bc8  kotare_cmp  sign-off      +82.9 ps     0         +9.6 ps   0         0      SIGNOFF PASS, 1 endpoint off
R015   1eb5994  both        ECO stage     +39.6 ps     0         +8.6 ps   0         0      nothing to do, same DEFs
R015   1eb5994  cmp_lane    ECO demo      +19.5 ps     0         +9.1 ps   n/a       0      copy broken to -39.8, -6.4 ps
R016   1eb5994  cmp_lane    RC trial      +33.5 ps     0         +8.7 ps   0         0      long-net rule, not kept
R017   1eb5994  both        RC studies    n/a          n/a       n/a       n/a       n/a    M6 split and trees, none kept
R018   7ad4b39  cmp_lane    release run   +48.8 ps     0         +10.7 ps  0         0      SIGNOFF PASS --release, same DEF
R018   7ad4b39  kotare_cmp  release run   +82.9 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, 4 own misses
R019   cdb887f  1.1 top     ECO trials    +82.4 ps     0         +9.6 ps   0         0      7 forms, 1,098 added, 14 removed
R020   67be353  cmp_lane    release run   +48.8 ps     0         +10.7 ps  0         0      SIGNOFF PASS --release, same DEF
R020   67be353  kotare_cmp  release run   +82.9 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, same DEF
R020   67be353  1.1 top     release run   +82.4 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, 5 own misses
R021   65e76dd  1.2 top     sign-off      +59.1 ps     0         +11.0 ps  0         0      SIGNOFF PASS, recorded, 24 chains
R022   d24e1cd  cmp_lane    release run   +48.8 ps     0         +10.7 ps  0         0      SIGNOFF PASS --release, same DEF
R022   d24e1cd  kotare_cmp  release run   +82.9 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, same DEF
R022   d24e1cd  1.1 top     release run   +82.4 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, same DEF
R022   d24e1cd  1.2 top     release run   +59.1 ps     0         +11.0 ps  0         0      SIGNOFF PASS --release, 3 own misses
R023   5d9a8e4  1.3 top     sign-off      +66.3 ps     0         +11.4 ps  0         0      SIGNOFF PASS, recorded, 650 spares
R024   185f784  cmp_lane    release run   +48.8 ps     0         +10.7 ps  0         0      SIGNOFF PASS --release, same DEF
R024   185f784  kotare_cmp  release run   +82.9 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, same DEF
R024   185f784  1.1 top     release run   +82.4 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, same DEF
R024   185f784  1.2 top     release run   +59.1 ps     0         +11.0 ps  0         0      SIGNOFF PASS --release, same DEF
R024   185f784  1.3 top     release run   +66.3 ps     0         +11.4 ps  0         0      SIGNOFF PASS --release, 3 own misses
R025   f649864  1.4 top     metal ECO     +65.1 ps     0         +11.4 ps  0         0      SIGNOFF PASS, recorded, 46 spares
R026   d2db995  cmp_lane    release run   +48.8 ps     0         +10.7 ps  0         0      SIGNOFF PASS --release, same DEF
R026   d2db995  kotare_cmp  release run   +82.9 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, same DEF
R026   d2db995  1.1 top     release run   +82.4 ps     0         +9.6 ps   0         0      SIGNOFF PASS --release, same DEF
R026   d2db995  1.2 top     release run   +59.1 ps     0         +11.0 ps  0         0      SIGNOFF PASS --release, same DEF
R026   d2db995  1.3 top     release run   +66.3 ps     0         +11.4 ps  0         0      SIGNOFF PASS --release, same DEF
R026   d2db995  1.4 top     release run   +65.1 ps     0         +11.4 ps  0         0      SIGNOFF PASS --release, 1 own miss
R027   c0fc8b2  1.4 top     checks        n/a          n/a       n/a       n/a       n/a    scan gaps closed, model misses
R028   fcf3283  2.0 lane    trial         +52.8 ps     0         +8.7 ps   0         n/a    1.4 RTL at 833.3 ps, timing only
R028   fcf3283  2.0 top     trial         +31.8 ps     0         +9.3 ps   0         n/a    hold budgets mended, timing only
R029   34571b1  2.0 lane    sign-off      +51.8 ps     0         +8.7 ps   0         0      SIGNOFF PASS, recorded, 54.5%
R029   34571b1  2.0 top     sign-off      +35.1 ps     0         +11.0 ps  0         0      SIGNOFF PASS, recorded, 3 own misses
R030   25275b0  2.0 lane    release bars  +51.8 ps     0         +8.7 ps   0         0      SIGNOFF PASS --release, same DEF
R030   25275b0  2.0 top     release bars  +35.1 ps     0         +11.0 ps  0         0      SIGNOFF PASS --release, same DEF
R031   none     2.0 top     global route  +18.6 ps     0         n/a       0         n/a    last-beat form, 1,036-flop chains
R031   d5996bd  2.0 top     global route  +26.2 ps     0         +11.6 ps  0         n/a    committed read, 82.7%
R031   d5996bd  2.0 lane    release bars  +51.8 ps     0         +8.7 ps   0         0      SIGNOFF PASS --release, same DEF
R031   d5996bd  2.0 top     sign-off      +31.3 ps     0         +10.4 ps  0         0      SIGNOFF PASS, recorded
R031   d5996bd  2.0 top     release bars  +31.3 ps     0         +10.4 ps  0         0      SIGNOFF PASS --release
R031   c3512b4  2.0 top     release bars  +31.3 ps     0         +10.4 ps  0         0      SIGNOFF PASS, held-beat bench
R032   4ee1cc3  2.0 top     final         +28.4 ps     0         +9.3 ps   0         n/a    first form, hwdata held 126.7 ps
R032   d2db3bd  2.0 top     placement     +52.7 ps     0         n/a       n/a       n/a    stage margin 60 ps missed
R032   d2db3bd  2.0 top     global route  +41.3 ps     0         +11.2 ps  0         n/a    LOAD before SEND, 82.8%
R032   d2db3bd  2.0 top     sign-off      +32.9 ps     0         +11.1 ps  0         0      recorded, levels failed
R032   c1c2251  2.0 lane    release bars  +51.8 ps     0         +8.7 ps   0         0      SIGNOFF PASS --release, same DEF
R032   c1c2251  2.0 top     release bars  +32.9 ps     0         +11.1 ps  0         0      SIGNOFF PASS --release
R032   27311f9  2.0 lane    release bars  +51.8 ps     0         +8.7 ps   0         0      SIGNOFF PASS, final bench
R032   27311f9  2.0 top     release bars  +32.9 ps     0         +11.1 ps  0         0      SIGNOFF PASS, final bench
R033   b73d664  2.0 top     placement     +57.4 ps     0         n/a       n/a       n/a    fields off the pin, R032 settings
R033   b73d664  2.0 top     sign-off      +26.0 ps     0         +9.7 ps   0         n/a    timing only, 2 endpoints >25 ps
R033   506a88b  2.0 top     placement     +70.7 ps     0         n/a       n/a       n/a    worst 20% reweighted
R033   506a88b  2.0 top     global route  +39.8 ps     0         +11.5 ps  0         n/a    82.5%, 9 endpoints >25 ps
R033   32930da  2.0 lane    release bars  +51.8 ps     0         +8.7 ps   0         0      SIGNOFF PASS --release, same DEF
R033   32930da  2.0 top     sign-off      +44.6 ps     0         +8.3 ps   0         0      SIGNOFF PASS, recorded
R033   78cec6a  2.0 top     release bars  +44.6 ps     0         +8.3 ps   0         0      SIGNOFF PASS --release
R034   7fe661b  all         release run   +44.6 ps     0         +8.3 ps   0         0      8 SIGNOFF PASS, same DEFs
=====  =======  ==========  ============  ===========  ========  ========  ========  =====  ==============================

2. RTL Freeze
=============

The RTL is frozen at commit ``4e1b147`` (R011). The outline that 54% lane
utilization gives is a lane of 87.264 by 95.04 um and a die of 517.992 by
104.22 um, 53,985 um2, derived in the design specification, section 8.
Later RTL changes need a reason from a report, a review or a failing test.
