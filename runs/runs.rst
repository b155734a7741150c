Runs
====

One line for each run that decided something. Timing is the slow corner at
6.993 ns for setup and the fast corner for hold, from OpenSTA on the flow's
database with estimated parasitics unless marked. Area is the standard-cell
area; the SRAMs add 201,957 um2.

====  ========  ==================  =========  =========  ========  ========  ===  ===========  ==========================================
Run   Commit    Stage reached       WNS (ns)   TNS (ns)   Hold      Overflow  DRC  Cells, um2   Record
====  ========  ==================  =========  =========  ========  ========  ===  ===========  ==========================================
001   f5ba982   synthesis                                                          24,259       ``001-first-synthesis.rst``
002   f5ba982   placement           -1.465     -114.5                                30,189     ``002-first-placement.rst``
003   4f0caf6   placement           -0.097     -0.31      -0.714              -    31,036,      ``003-placement-timing.rst``
                                                          (ideal)                    451,127
004   4f0caf6   global route        -0.01      -0.02      +0.05     1,334     -    516,151      ``004-first-global-route.rst``
                (failed)            (tree)                (tree)
004b  4f0caf6   global route        -0.00      -0.00      +0.05     1,240     -                 ``004-first-global-route.rst``
      + tree    (failed)            (tree)                (tree)
004c  203d33b   global route        -0.02      -0.03      +0.05     stopped   -                 ``004-first-global-route.rst``
      + pins    (not converging)    (tree)                (tree)
005   83390e9   global route        -0.07      -0.12      +0.05     689       -                 ``005-column-split.rst``
      (before   (probe only)        (tree)                (tree)    (probe)
      mouth
      limits)
006   83390e9   global route        -1.45      -24.1      +0.05     1,405     -                 ``006-mouth-density.rst``
                (probe only)        (tree)                (tree)    (probe)
007   9260e40   GDS, whole          -0.156     -0.42      -1.893    0         0    528,678      ``007-first-route.rst``
                sign-off run                              (shift)
008   27163f1   GDS after ECO,      +0.003     0          +0.003    0         0    532,924      ``008-eco.rst``
                whole sign-off run
009   27163f1   timing analysis     +0.0034    (path)     +0.0032                               ``009-flow-timing.rst``
                of run 008
010   5b76fcc   placement           -0.025     -0.055     -0.702                   454,032      ``010-flow-settings.rst``
                (settings trials)
011   fd7e604   GDS after ECO,      +0.178                -0.110    0         0    506,740      ``011-clock-tree.rst``
                whole sign-off run
012   1138bd1   GDS after ECO,      +0.222                -0.092    0         -                 ``011-clock-tree.rst``
                slack and clocks
013   1b71bb0   GDS after ECO,      pass                  pass      0         -                 ``011-clock-tree.rst``
                sign-off to LVS
014   e3d2033   bench and gatesim                                                               ``014-run-enable.rst``
015   e3d2033   glitch power                                                                    ``015-glitch-power.rst``
016   4c02dfb   GDS after ECO,      +0.152     0          +0.074    0         0    502,543      ``011-clock-tree.rst``
                whole sign-off run
017   8f4d3db   clean rebuild to    +0.152     0          +0.074    0         0    502,543      ``017-release.rst``
                sign-off (run 016
                repeated), release
                run, glitch power
018   5475e0f   rebuild to views,   +0.152     0          +0.074    0         0    502,543      ``018-release-1.1.rst``,
                whole run (full                                                                 ``018-paths.rst``
                DRC deck), release
                run
019a  3389fea   tree stage (trials  -0.01      -0.01      +0.05                                 ``019-clock-power.rst``
      + tree    A, B, C from run
      settings  016's placement)
019   5d5dfd8   GDS after ECO,      +0.237     0          +0.087    0         0    481,997      ``019-clock-power.rst``,
                whole run (full                                                                 ``019-paths.rst``
                DRC deck), release
                run, clean-clone
                make signoff
020a  -         GDS after ECO       +0.217     0          +0.094    0         -    481,083      ``020-release-1.3.rst``
                (spares), timing                                                   + 13,242
                only; tie nets                                                     spares
                named as cells,
                fixed in 9dc5f99
020   fdaece0   GDS after ECO and   +0.217     0          +0.094    0         0    481,083      ``020-release-1.3.rst``,
                fill, whole run                                                    + 13,242     ``020-paths.rst``
                (full DRC deck),                                                   spares
                release run,
                clean-clone make
                signoff
021   19f1b5e   metal-only change   +0.217     0          +0.093    0         0    481,208      ``021-release-1.4.rst``,
                on 020's GDS                                                       + 13,116     ``021-paths.rst``
                (STATUS bit 4),                                                    spares
                whole run (full
                DRC deck),
                release run,
                clean-clone make
                signoff of
                19f1b5e (one own
                check failed,
                fixed in 2e82720)
                and of fd9d909
                (all passed)

022a  75efad6   GDS after ECO and   +0.2935    0          +0.1168   0         -    500,167      ``022-release-2.0.rst``
      less its  fill, sign-off                                                     with         (rejected: 107 pins moved)
      pin       without DRC, LVS                                                   spares
      table
022b  75efad6   GDS after ECO and   +0.4205    0          +0.1466   0         0    497,478      ``022-release-2.0.rst``
                fill, whole run                                                    + 13,242     (five registers over 100 um
                (full DRC deck)                                                    spares       from a spare)
022c  5fc24e9   GDS after ECO and   +0.4125    0          +0.1433   0         0    497,478      ``022-release-2.0.rst``,
                fill, whole run                                                    + 14,695     ``022-paths.rst``
                (full DRC deck),                                                   spares
                release run,
                clean-clone make
                signoff
023a  f3b59d6   GDS after ECO and   +0.3313    0          +0.1319   0         0    498,165      ``023-release-2.1.rst``
      and the   fill, whole run                                                    + 13,564     (mutants failed: registers behind a
      leaf      (full DRC deck)                                                    spares       closed gate not reset)
      balance
023b  1869beb   GDS after ECO and   +0.108     0          +0.134    0         -    503,244      ``023-release-2.1.rst``
      and the   fill, fill timing                                                  + 13,726     (a hold cell on tap_i[0]: +0.021 with
      leaf      (sign-off stopped)                                                 spares       the grounded fill)
      balance
023c  41c2be9   ECO round again     +0.108     0          +0.134    0         -    503,244      ``023-release-2.1.rst``
      and a     with the bound,                                                    + 13,726     (unchanged)
      setup     fill timing                                                        spares
      bound
      on hold
023d  10ab773,  GDS after ECO and   +0.1876    0          +0.1344   0         0    503,244      ``023-release-2.1.rst``,
      views     fill, whole run                                                    + 13,726     ``023-paths.rst``
      7457eca   (full DRC deck),                                                   spares
                release run
024a  a301b0a,  ECO on 023d's       +0.4170    0          +0.1344   0         -    503,309      ``024-release-2.2.rst``
      views     base, fill, whole                                                  + 13,726     (routing and DRC failed: the
      ec17f17   run (full DRC                                                      spares       router's patches lost in the
                deck)                                                                           in-round extraction)
024b  3fca7d4,  GDS after ECO and   +0.4170    0          +0.1344   0         0    503,309      ``024-release-2.2.rst``,
      c62974d   fill, whole run                                                    + 13,726     ``024-paths.rst``
                (full DRC deck),                                                   spares
                release run
====  ========  ==================  =========  =========  ========  ========  ===  ===========  ==========================================

Runs 005 and 006 judged global routing with a probe of five overflow rounds
on the tree database, not the flow's stage. From run 007 on, timing is
sign-off's, on its own extraction: the slow corner at the maximum RC, hold
over both modes and all three corners. The project's own checks are recorded
in ``own_checks.rst``.
