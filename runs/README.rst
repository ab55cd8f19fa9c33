.. ======================================================================
.. README.rst   runs table of Kington-DCMP
.. ======================================================================

=====================
Kington-DCMP runs
=====================

1 Runs table
============

Each flow run that decided something is listed below. Timing is at SS with 5%
OCV, the 10% derate on the typical-only macros and 30 ps setup uncertainty,
with ideal clocks before the clock tree and propagated clocks after it. From
run L6 on, setup (SS) and hold (FF) are read on the flow's own extraction of
the routed database, and DRC is the detailed router's count. Area is the
standard-cell area without macros and fill. A dash marks a figure that the
stage does not give. A top's hold in its final stage includes the flow's
12 ps margin on the host and memory inputs; the ECO runs (E) on the routed
top are timed on the budgets alone, and their last column gives the cells
placed or resized and the nets routed again.

=====  ===========  ===================  ==========  ==========  =========  ==========  =====  ===================
Run    Level        Stage reached        WNS (ps)    TNS (ps)    Hold (ps)  Overflow    DRC    Cells, area
=====  ===========  ===================  ==========  ==========  =========  ==========  =====  ===================
L1     dcmp_lane    global placement     -584        -507,000    --         --          --     35,406 synth
L2     dcmp_lane    placement            -1.4        -1.8        --         --          --     35,756
L3     dcmp_lane    placement            +26.0       0           --         --          --     36,757
L4     dcmp_lane    placement            +38.9       0           -8         --          --     34,695
T1     dcmp         placement            -71.5       -28,200     --         0 (probe)   --     42,896, 6,426 um²
L5     dcmp_lane    placement            +37.4       0           -7.2       --          --     37,582
T2     dcmp         placement            +18.2       0           --         --          --     44,289
L6     dcmp_lane    GDS (pre-freeze)     -10.0       -62.8       +8.7       0           0      39,957
L7     dcmp_lane    GDS                  -38.0       -2,056      +9.3       0           0      39,130
L8     dcmp_lane    GDS                  -19.7       -552        +10.5      0           0      --
L9     dcmp_lane    GDS                  +28.6       0           +9.9       0           0      41,602, 5,106 um²
T3     dcmp         global route         --          --          --         stopped     --     on the lane's
                                                                            in pin                 placed views
                                                                            access
T4     dcmp         GDS (router          +20.2       0           -1.6       0           7,597  52,292, 7,078 um²
                    stopped after 10)
T5     dcmp         power grid           --          --          --         --          --     upright spine
                                                                                                   macros
T6     dcmp         detailed route       +10.1       0           +11.8      0           0      T4 synthesis,
                    (scratch)            (GRT)                   (GRT)                             upright spine
L10    dcmp_lane    GDS                  +34.3       0           +9.2       0           0      41,175, 5,006 um²
T7     dcmp         GDS                  +11.5       0           -6.7       0           0      63,601, 7,968 um²
T8     dcmp         GDS                  +7.8        0           +16.6      0           0      63,763, 7,979 um²
C1     dcmp         GDS                  +22.2       0           +7.9       0           0      5,561 repair buffers
C2     dcmp         GDS                  +34.7       0           +2.9       0           0      5,408 repair buffers
P1     dcmp_lane    placement            -76.9       -61,715     --         --          --     47,462 synth
L11    dcmp_lane    placement            -80.9       -90,418     --         --          --     55,584 synth
L12    dcmp_lane    global route         -92.5       --          +12.0      0           --     65,917 at CTS
L13    dcmp_lane    placement            -4.6        -50.4       --         --          --     59,344
L14    dcmp_lane    GDS, threshold ECO   +5.7        0           -0.7       0           0      61,622, 8,270 um²
T9     dcmp         GDS                  +29.2       0           -0.5       0           0      48,489 at CTS
T10    dcmp         GDS, threshold ECO   +8.1        0           -7.8       0           0      48,770 at CTS
T11    dcmp         GDS                  +23.0       0           +1.3       0           0      50,079 at CTS
L15    dcmp_lane    GDS, threshold ECO   +5.7        0           -0.7       0           0      61,622, 8,270 um²
T12    dcmp         GDS                  +18.3       0           +3.4       0           0      50,079 at CTS
L16    dcmp_lane    GDS, threshold ECO   +5.7        0           -0.7       0           0      as L15, from the tree
T13    dcmp         GDS                  +20.0       0           -3.1       0           0      49,648 at CTS
E1     dcmp         ECO on T13, hold     +20.0       0           +5.3       --          0      2 cells, 4 nets
E2     dcmp         ECO on T13, setup    +10.6       0           +5.3       --          0      21 cells, 42 nets
E3     dcmp         ECO on T13, setup    +30.0       0           +2.2       --          0      21 cells, 40 nets
D1     dcmp         global route, T13's  -9.7        --          +11.0      0           --     identical to T13's
                    tree, other folder
D2-D6  dcmp         tree, from T13's     +4.9        0           +9.8       --          --     26,687 or 26,688
                    placement, five                                                            cells mirrored by
                    folders                                                                    folder
T14    dcmp         GDS, from the tree   +18.8       0           -2.1       0           0      as the clean build
                    (26,688 mirrored)                                                          of release 1.0.1
E4     dcmp         ECO on T14, script   crash       --          --         --          --     signal 11 in buffer
                    of release 1.0.1                                                           removal
E5     dcmp         ECO on T14, new      +35.6       0           +3.1       --          0      38 cells, 71 nets
                    move set
E6     dcmp         ECO on T13, new      +36.3       0           +2.2       --          0      23 cells, 44 nets
                    move set
L17    dcmp_lane    GDS, threshold ECO   +5.7        0           -0.7       0           0      identical to L16;
                                                                                               release 1.0.2
T15    dcmp         GDS                  +18.8       0           -2.1       0           0      identical to T14;
                                                                                               release 1.0.2
E7     dcmp         ECO on T15           +35.6       0           +3.1       --          0      identical to E5;
                                                                                               release 1.0.2
T16    dcmp         placement, release   -157.1      -8,431      --         --          --     75% of the core;
                    1.1 RTL draft                                                              8 line registers
T17    dcmp         global route, 10     -156.6      -299        --         0           --     76%; two port gates
                    registers                                                                  only
T18    dcmp         placement, 3343af1   -93.6       -2,225      --         --          --     76%
T19    dcmp         placement, 8e55945   -62.5       -62.5       --         --          --     76%
T20    dcmp         placement, 50b3dd4   -9.4        -9.6        --         --          --     85,198 um², 76%
T20    dcmp         global route         -1,805      -135,686    -22.7      0           --     -25.9 after setup
                                                                                               repair; see record
T20    dcmp         final (routed)       -1,332.9    -74,031     -0.9       0           0      long detours near
                                                                                               the spine edge
E8     dcmp         ECO on T20           -944.4      -124,090    --         --          --     1,054 resized, 43
                                                                                               buffers; stopped
T21    dcmp         global route,        -6.0        -6.0        --         --          --     placement; routing
                    density 0.60                                                               stopped after 26
                                                                                               extra rounds
T22    dcmp         placement, header    -2.5        -5.4        --         --          --     density 0.66
                    cache at step 54
T22    dcmp         global route         -51.4       -6,141      +4.4       0           --     13,261 um², 76.6%;
                                                                                               +9.9 before hold
                                                                                               repair
T22    dcmp         final (routed)       +5.1        0           -0.8       0           0      340 LVT swaps
T23    dcmp         clock tree, BUFx16f  -0.9        --          --         --          --     register mean
                    root and in list                                                           463.5 ps (440.6)
T24    dcmp         clock tree, as T23,  +1.9        --          --         --          --     register mean
                    clusters of 30                                                             458.7 ps
E9     dcmp         ECO on T22           --          --          --         --          --     stopped at the
                                                                                               first buffer move
                                                                                               (RSZ-0074)
E10    dcmp         ECO on T22, design   --          --          --         --          --     the same
                    routed globally
                    again first
E11    dcmp         ECO on T22 without   +24.8       --          --         --          --     286 resized, 7
                    the buffer move                                                            split; no access
                                                                                               point (DRT-1231)
E12    dcmp         ECO as E11, padded   --          --          --         --          --     the same
                    legalization
E13    dcmp         ECO as E11, swaps    --          --          --         --          --     the same
                    kept in place
E14    dcmp         ECO as E13, every    +26.6       0           +6.5       --          0      63 placed or
                    net routed again                                                           resized, 202
                                                                                               swapped
L18    dcmp_lane    GDS, threshold ECO   +5.7        0           -0.7       0           0      fresh clone of
                                                                                               d0165a1; identical
                                                                                               to L17
T25    dcmp         GDS (fresh clone     +0.5        0           +1.1       0           0      placement as T22,
                    of d0165a1)                                                                tree one mirrored
                                                                                               cell apart; global
                                                                                               route -51.7
E15    dcmp         ECO on T25           +25.5       0           +7.8       --          0      84 placed or
                                                                                               resized, 325
                                                                                               swapped
T26    dcmp         clock tree, lanes    -0.9        --          +7.5       --          --     lanes 48 ps later
                    behind two BUFx2                                                           on the placement's
                                                                                               parasitics; stopped
T27    dcmp         global route, lanes  -1.1        -1.1        -15.1      0           --     host return 14 ps
                    behind one BUFx2,                                                          later; stopped
                    SRAM feed not after
                    the mean
T28    dcmp         clock tree, lanes    -0.9        --          -31.9      --          --     port reference
                    behind one BUFx2,                                                          moved 6.7 ps
                    branch register
                    buffered
T28    dcmp         global route         -5.6        --          +1.3       0           --
T28    dcmp         final (routed)       +2.6        0           +1.1       0           0      skew 73.3 ps
E16    dcmp         ECO on T28           +26.6       0           +6.4       --          0      65 placed or
                                                                                               resized, 284
                                                                                               swapped; skew
                                                                                               73.2 ps
L19    dcmp_lane    GDS, threshold ECO   +7.7        0           +7.9       0           0      RTL of b92753c,
                    (working build)                                                            frozen outline at
                                                                                               53.5%; CTS +14.1,
                                                                                               global route +11.6
T29    dcmp         placement            +2.3        0           --          --          --     on L19's views,
                    (working build)                                                            RTL of b92753c
T29    dcmp         clock tree           -1.3        -6.0        +9.9        --          --
T29    dcmp         global route         +0.3        0           +10.1       0           --
T29    dcmp         final (routed)       +4.3        0           +2.4       0           0
E17    dcmp         ECO on T29           +26.6       0           +3.6       --          0      73 placed or
                                                                                               resized, 319
                                                                                               swapped; skew
                                                                                               67.8 ps, insertion
                                                                                               434.7 ps; first
                                                                                               try stopped at the
                                                                                               ECO's global route
                                                                                               (GRT-0116)
L20    dcmp_lane    placement            -9.8        -124.0      --          --          --     RTL of 31f38e1,
                    (working build)                                                            frozen outline at
                                                                                               54.3% (54.6% with
                                                                                               taps)
L21    dcmp_lane    placement            -9.8        -124.0      --          --          --     fresh clone of
                    (fresh clone)                                                              31f38e1, trial
L21    dcmp_lane    clock tree           -2.7        -7.5        --          --          --
L21    dcmp_lane    global route         -12.7       --          +11.9       0           --
L21    dcmp_lane    GDS, threshold ECO   -10.5       --          +6.7        0           0      literal FIFO push
                                                                                               from the parser;
                                                                                               37 swaps changed
                                                                                               nothing
T30    dcmp         clock tree           +0.5        0.0         +9.1        --          --     on L21's views
                    (fresh clone)
T30    dcmp         global route         +1.3        --          +7.8        0           --
T30    dcmp         final (routed)       +3.7        --          +6.6        0           0      -15.5 ps before
                                                                                               110 swaps
E18    dcmp         ECO on T30           +19.4       --          +5.9        --          0      83 placed or
                    (fresh clone)                                                              resized, 400
                                                                                               swapped; one pass
L22    dcmp_lane    placement            -3.0        -33.4       --          --          --     RTL of 4370eae,
                    (working build)                                                            54.5% (54.8% with
                                                                                               taps)
L22    dcmp_lane    clock tree           +10.1       0.0         --          --          --
L22    dcmp_lane    global route         +23.4       0           +11.6       0           --
L22    dcmp_lane    GDS, threshold ECO   +4.9        0           +3.8        0           0      -13.3 ps before 8
                                                                                               swaps
L23    dcmp_lane    placement            -3.0        -33.4       --          --          --     fresh clone of
                    (release build)                                                            095e333; placement
                                                                                               equal to L22's
L23    dcmp_lane    clock tree           +10.1       0.0         --          --          --
L23    dcmp_lane    global route         +18.3       0           +11.6       0           --     repair differs
                                                                                               from L22's
L23    dcmp_lane    GDS, threshold ECO   +0.3        0           +3.4        0           0      -1.8 ps before 13
                                                                                               swaps
T31    dcmp         placement            -1.2        -2.1        --          --          --     on L23's views,
                    (release build)                                                            76.5%
T31    dcmp         clock tree           +5.7        0.0         +8.8        --          --
T31    dcmp         global route         +4.4        --          +9.3        0           --
T31    dcmp         final (routed)       +3.6        --          +2.9        0           0      -3.1 ps before 29
                                                                                               swaps
E19    dcmp         ECO on T31           +27.4       --          +5.2        --          0      28 placed or
                    (release build)                                                            resized, 196
                                                                                               swapped; one pass
E20    dcmp         ECO on T31 with      --          --          --          --          --     setup repair as
                    SLVT libraries                                                             E19's to the cell;
                    (trial)                                                                    stopped before
                                                                                               routing
L24    dcmp_lane    placement            -3.0        -33.4       --          --          --     working build of
                    (working build)                                                            20a68c1, RTL as
                                                                                               L23
L24    dcmp_lane    clock tree           +10.1       0.0         --          --          --
L24    dcmp_lane    global route         +18.3       0           +11.6       0           --
L24    dcmp_lane    GDS, threshold ECO   +0.3        0           +3.4        0           0      as L23: -1.8 ps
                                                                                               before 13 swaps
T32    dcmp         placement            -23.4       -117.8      --          --          --     register path
                    (working build)                                                            mends (601fc28),
                                                                                               on L24's views,
                                                                                               76%
T32    dcmp         clock tree           -2.2        -3.3        +10.5       --          --
T32    dcmp         global route         +9.8        0           +12.0       0           --
T32    dcmp         final (routed)       +0.4        --          +4.8        0           0      -6.5 ps before 8
                                                                                               swaps
E21    dcmp         ECO on T32           +19.3       --          +5.1        --          0      73 placed or
                    (working build)                                                            resized, 186
                                                                                               swapped; one pass
=====  ===========  ===================  ==========  ==========  =========  ==========  =====  ===================

2 Sign-off command runs
=======================

The sign-off command's runs are listed below. Release 1.0 is commit
dccb388, signed off by runs S28 to S31, release 1.0.1 commit a46b6ba (S37
to S40), and release 1.0.2 commit daac3dc (S43 to S46).

=====  =======================================  ==========================================================
Run    Checks                                   Result
=====  =======================================  ==========================================================
S1     lock, design, bench                      all passed; 11 runs in 39 s; page_cycles 129.2,
                                                lane_bytes_per_cycle 7.82, copy_window_cycles 5
S2     lock, design, bench, coverage,           coverage passed; mutants 22 of 30 caught (73%, at least
       mutants, goals                           85% needed), control draw passed; goal page_cycles failed
S3     dcmp_lane early on run L4                lock, placement (taps), exceptions, constrained and sdc
                                                passed in both modes
S4     lock, design, bench, coverage,           bench and coverage passed; page_cycles 128.0,
       mutants                                  lane_bytes_per_cycle 7.94, copy_window_cycles 5;
                                                mutants 24 of 30 caught (80%), control 18 of 20
S5     dcmp early on the synthesis of run T2    lock, exceptions, constrained and sdc passed in both
                                                modes, with the lane's views at all three corners
S6     dcmp_lane lock, design, bench            passed, the lane tested inside the top's testbench
S7     dcmp_lane, whole, on run L7              timing, layout and deck checks pass but setup (-38.0 ps,
                                                193 endpoints) and slew (82 pins up to 402 ps over 320)
S8     dcmp_lane, whole, on run L9              slack, electrical, drc, lvs, antenna and every other
                                                layout check pass; far_pairs, rtl, ir and the rate goal
                                                open; stale pending rows made it FAIL
S9     dcmp_lane, whole, on run L9              SIGNOFF OPEN: 21 checks pass; bench, coverage, mutants,
                                                gatesim, rtl, ir and goals open
S10    dcmp, whole, on run T4                   slack passes in both modes at every corner; routing, drc,
                                                lvs (one short), ir (3.0%), far_pairs and electrical open;
                                                a stale crossing entry and pending rows made it FAIL
S11    dcmp, whole, on run T4                   SIGNOFF OPEN: 19 checks pass; bench, coverage, mutants,
                                                gatesim, routing, ir, drc, lvs, electrical and levels open
S12    dcmp_lane, whole, on run L10, fetch      bench, coverage, rtl, ir and gatesim pass; mutants 9 of 20
       change in progress                       in control logic; stale pending rows made it FAIL
S13    dcmp_lane, whole, on run L10             26 checks pass, mutants 17 of 20 in control logic; gatesim
                                                failed one slow-memory check from one start; FAIL
S14    dcmp_lane, whole, on run L10             SIGNOFF OPEN: 27 checks pass; the decode rate goal open
S15    dcmp, whole, on run T7                   23 pass; hold -2.3 ps on one scan input, 9 slew pins up to
                                                368 ps, ir 1.58% and 1.69%, 1,012 M7.W.5 at split stacks,
                                                gatesim of the synthesized netlist from one start; FAIL
S16    dcmp_lane, whole, on run L10             SIGNOFF OPEN: 27 checks pass; the decode rate goal open
S17    dcmp, whole, on run T8                   SIGNOFF OPEN: 26 checks pass (setup +16.2 ps, hold +13.2 ps,
                                                drc, lvs, routing); ir 2.08%, 7 slew pins and levels open
S19    dcmp_lane, whole, on run L14 before its  26 pass, rate goals met (8.00); setup -3.38 ps on 7 endpoints,
       threshold ECO (scratch paths)            hold -1.93 ps on scan_in[0], two tied-off outputs unlisted; FAIL
S20    dcmp, whole, on run T9 (scratch paths)   24 pass; one slew pin at 320.7 ps, hold -0.34 ps, one clock
                                                pin at 67 ps at TT, lane had no run of its own; FAIL
S21    dcmp_lane, whole, on run L14, recorded   SIGNOFF PASS: 28 checks pass; setup +5.7 ps, hold +1.8 ps,
                                                drop 0.34%, rates 8.00, mutants 26 of 30 and 16 of 20
S22    dcmp, whole, on run T10, recorded        27 pass, slack open (hold -0.87 ps); levels failed since it
                                                started before S21 ended, and the lanes had no power; FAIL
S23    dcmp, whole, on run T10, recorded        SIGNOFF OPEN: 28 checks pass, slack open (hold -0.87 ps at
                                                FF on 2 port paths); drop 0.95% and 1.15%, 373.4 mW
S24    dcmp, timing checks on run T11           slack, clocks, electrical, sdc, constrained, corners and
                                                parasitics pass; setup +34.3 ps, hold +1.3 ps
S25    dcmp_lane, whole, on run L15 from        SIGNOFF PASS: 28 checks pass; every figure as in S21
       ``make signoff`` at 0c4310a
S26    dcmp, whole, on run T12 from             28 pass (setup +33.0 ps, hold +3.4 ps, drop 1.15%);
       ``make signoff`` at 0c4310a              record failed on T10's setup slack; FAIL
S27    dcmp, whole, on run T12 at c23a249,      SIGNOFF PASS: 28 checks pass; figures of S26 recorded
       recorded
S28    dcmp_lane, whole, from ``make signoff``  SIGNOFF PASS: 28 checks pass; mutants 28 of 30 and 16 of 20
       at dccb388 (release 1.0)
S29    dcmp, whole, from ``make signoff`` at    SIGNOFF PASS: 29 checks pass; setup +33.0 ps, hold +3.4 ps,
       dccb388 (release 1.0)                    drop 0.96% and 1.15%, 373.3 mW
S30    dcmp_lane, ``--release`` at dccb388      SIGNOFF PASS: 28 checks pass, figures as S28
S31    dcmp, ``--release`` at dccb388           SIGNOFF PASS: 29 checks pass, figures as S29
S32    dcmp_lane, whole, from ``make signoff``  SIGNOFF PASS: 28 checks pass, figures as S28
       at 40ea24a
S33    dcmp, whole, on T13's final database,    27 pass; hold -1.44 ps at FF on one scan stitch, setup
       from ``make signoff`` at 40ea24a         +11.5 ps against the recorded +33.0; FAIL
S34    dcmp, slack only, on ECO run E1,         setup +11.5 ps, hold +5.3 ps; slack figures recorded;
       recorded                                 PARTIAL
S35    dcmp, slack only, on ECO run E2          setup -5.8 ps (host input behind a new hold buffer); FAIL
S36    dcmp, slack only, on ECO run E3          setup +20.5 ps, hold +5.3 ps; PARTIAL
S37    dcmp_lane, whole, from ``make signoff``  SIGNOFF PASS: 28 checks pass, figures as S28
       at a46b6ba (release 1.0.1)
S38    dcmp, whole, on E3, from ``make          SIGNOFF PASS: 29 checks pass; setup +20.5 ps, hold +5.3 ps,
       signoff`` at a46b6ba (release 1.0.1)     drop 0.96% and 1.15%, 373.3 mW
S39    dcmp_lane, ``--release`` at a46b6ba      SIGNOFF PASS: 28 checks pass, figures as S37
S40    dcmp, ``--release`` at a46b6ba           SIGNOFF PASS: 29 checks pass, figures as S38
S41    dcmp, slack only, on ECO run E6          setup +20.5 ps, hold +5.3 ps; PARTIAL
S42    dcmp, slack only, on ECO run E5          setup +18.6 ps, hold +3.1 ps; PARTIAL
S43    dcmp_lane, whole, release 1.0.2 build    SIGNOFF PASS: 28 checks pass, figures as S37
S44    dcmp, whole, on E7, release 1.0.2        SIGNOFF PASS: 29 checks pass; setup +18.6 ps, hold +3.1 ps,
       build                                    drop 0.96% and 1.15%, 373.3 mW
S45    dcmp_lane, ``--release`` at daac3dc      SIGNOFF PASS: 28 checks pass, figures as S43
S46    dcmp, ``--release`` at daac3dc           SIGNOFF PASS: 29 checks pass, figures as S44
S47    dcmp, lock, design and bench, 10         FAIL: ``+test=resets`` at 56495.5 ns, a testbench race
       registers and gate of 10 lines, gate     (run record "Free-list return path and command gate",
       in two registers                         section 3); bank-pair figures 128.0 and 128.0
S48    dcmp, lock, design and bench, RTL of     PARTIAL (3 pass): all 11 runs pass; bank-pair 128.0 and
       3343af1                                  128.0, far_aligned 128.1
S49    dcmp, lock, design, bench, coverage,     PARTIAL (5 pass): lines 99.2%, branches 98.6%, mutants
       mutants at 3343af1 (``make ci``'s set)   26/30 and 17/20
S50    dcmp, lock, design and bench at 8e55945  PARTIAL (3 pass): figures as S48
S51    dcmp, whole run at 4834aa9 on T22/E14    FAIL: 26 passed; levels failed (the lane's report was
       (working build, ``--record``)            release 1.0.2's, older than the top's RTL); mutants
                                                open, 25 of 30; setup +23.3 ps, hold +7.6 ps, 391.6 mW
S52    dcmp_lane, whole run at 9347949          PASS, 27 passed: setup +5.7 ps, hold +1.8 ps, static
       (working build, ``--record``)            drop 0.34%, 70.5 mW
S53    dcmp, whole run at 9347949 on T22/E14    FAIL: 27 passed, mutants 26 of 30 and 17 of 20 with the
       (working build)                          extra bench; levels failed ("no run of its own has
                                                judged this GDS") and record with it (109.9 mW without
                                                the lanes' power): S52 had emptied the lane's report
                                                folder when S53 started a minute later
S54    dcmp, whole run at 3dfd636 on T22/E14    PASS, 29 passed: setup +23.3 ps, hold +7.6 ps, static
       (working build)                          drop 1.15%, 391.8 mW with the lanes, mutants 26 of 30
                                                and 17 of 20, coverage 99.2% and 98.6%
S55    dcmp_lane, whole run at d0165a1 in       PASS, 29 passed (lock included): setup +5.7 ps, hold
       ``make signoff`` from a fresh clone      +1.8 ps, static drop 0.34%, 70.5 mW, mutants 26 of 30
       (L18)                                    and 16 of 20
S56    dcmp_lane, ``--release`` after S55       PASS, 29 passed: figures as S55
S57    dcmp, whole run at d0165a1 in            PASS, 30 passed (lock included): setup +26.2 ps, hold
       ``make signoff`` from a fresh clone      +7.7 ps, static drop 0.95% and 1.15%, 391.8 mW with the
       (T25/E15)                                lanes, mutants 26 of 30 and 17 of 20 with the extra
                                                bench, coverage 99.2% and 98.6%, both bank-pair goals
                                                at 128
S58    dcmp, ``--release`` after S57            FAIL (not signed off), 29 passed; mutants failed: 25 of 30
                                                with the locked testbench alone (83.3% against 85%),
                                                17 of 20 in control logic
S59    dcmp, ``--only mutants`` at d0165a1      PARTIAL, mutants passed: 83.3% by the locked testbench
       with ``patience`` 32 (trial, not         alone as in S57; the proof limits stay at 20 s and 86 s
       committed)                               of CPU, so survivor 33's search again stops undecided
S60    dcmp, ``--only design,bench,coverage,    PARTIAL, 4 passed: every page figure 128.0,
       mutants`` at b92753c (working build)     ``short_token_bytes_per_cycle`` 7.94; mutants 83.3% by
                                                the locked testbench alone, 85% in control logic
S61    dcmp_lane, the same at b92753c           PARTIAL, 4 passed: mutants 26 of 30 (survivors 9, 12,
                                                16, 25) and 16 of 20; coverage 99.1% and 97.9%
S62    dcmp, the same at da6ff34                PARTIAL, 4 passed: mutants 86.7% by the locked testbench
                                                alone (survivor 33 set aside after a 0.36 s proof), 85%
                                                in control logic; coverage 99.2% and 98.4%
S63    dcmp_lane, the same at da6ff34           PARTIAL, 4 passed: mutants 26 of 30 and 15 of 20
                                                (control survivor 95 in the parser's extension step)
S64    dcmp, the same at c5a07d7, whose         PARTIAL, 4 passed: every figure 128.0 and 8.00;
       input queue of four was later            mutants 86.7% by the locked testbench alone (33 set
       taken back                               aside), 85% in control logic; coverage 99.2% and 98.3%
S65    dcmp_lane, the same at c5a07d7           PARTIAL, 4 passed: every figure 128.0 and 8.00;
                                                mutants 26 of 30 and 16 of 20; coverage 99.1% and 97.7%
S66    dcmp, ``--only lock,design,bench`` at    PARTIAL, 2 passed (lock N/A in the worktree): every page
       31f38e1, working build                   figure 128.0 and every rate 8.00, ``short_token`` included
S67    dcmp, ``--only lock,design,bench`` at    PARTIAL, 3 passed: every page figure 128.0 and every rate
       313d77d                                  8.00
S68    dcmp_lane, ``--only lock,design,bench,   PARTIAL, 5 passed: mutants 26 of 30 (survivors 9, 12, 16,
       coverage,mutants`` at 313d77d            25) and 16 of 20 (93, 96, 104, 106); coverage 99.1% and
                                                97.5%; the same survivors on 31f38e1
S69    dcmp, the same at 313d77d                PARTIAL, 5 passed: mutants 86.7% by the locked testbench
                                                alone (survivors 13, 16, 23; 33 set aside by rule), 90.0%
                                                with the extra bench, control 17 of 20; coverage 99.2% and
                                                98.2%
S70    dcmp, ``--only lock,design,bench`` at    PARTIAL, 3 passed: every page figure 128.0 and every rate
       4370eae                                  8.00
S71    dcmp_lane, whole, on L22 (RTL of         FAIL, 28 passed and ``record``: cell area 8,458.8 um²
       4370eae, working build)                  against 8,269.5 recorded, synthesized cells 58,186
                                                against 56,228; setup +4.9 ps, hold +3.8 ps, 70.8 mW,
                                                drop 0.34%, mutants 26 of 30 and 16 of 20, coverage
                                                99.1% and 97.6%. Both figures then recorded with
                                                ``--record --only size,structure`` and ``--only
                                                placement``
S72    dcmp_lane, whole, on L22 (RTL of         SIGNOFF PASS, 29 checks with the lock: setup +4.9 ps,
       4370eae, working build), after the       hold +3.8 ps, 70.8 mW, drop 0.34%, mutants 26 of 30 and
       figures were recorded                    16 of 20, coverage 99.1% and 97.6%, every goal met
S73    dcmp_lane, whole, on L21 (fresh clone    FAIL, 27 passed: ``slack`` (setup -10.5 ps) and
       of 31f38e1, trial)                       ``record`` failed
S74    dcmp_lane, whole run at 095e333 in       SIGNOFF PASS, 29 passed (lock included): setup +0.3 ps,
       ``make signoff`` from a fresh clone      hold +3.4 ps, static drop 0.34%, 70.8 mW, mutants 26
       (L23, release build)                     of 30 and 16 of 20, coverage 99.1% and 97.6%
S75    dcmp, whole run at 095e333 in            SIGNOFF PASS, 30 passed (lock included): setup +23.7 ps,
       ``make signoff`` from a fresh clone      hold +5.2 ps, static drop 0.95% and 1.16%, 392.7 mW with
       (T31/E19, release build)                 the lanes, mutants 27 of 30 with the extra bench (26 of
                                                30 by the locked testbench alone) and 17 of 20, coverage
                                                99.2% and 98.2%, both bank-pair goals at 128
S76    dcmp_lane, ``--release`` after S74       SIGNOFF PASS, 29 passed: figures as S74
S77    dcmp, ``--release`` after S75            SIGNOFF PASS, 30 passed: figures as S75; mutants 26 of 30
                                                by the locked testbench alone (86.7%) and 17 of 20
S78    dcmp_lane, whole run in ``make           SIGNOFF PASS, 29 passed (lock included): figures as S74
       signoff`` at 20a68c1, working build
       (L24)
S79    dcmp, whole run in ``make signoff`` at   FAIL, 29 passed: setup +19.3 ps, hold +5.1 ps, drop 0.95%
       20a68c1, working build (T32/E21)         and 1.16%, 392.6 mW, coverage 99.2% and 98.2%; mutants
                                                24 of 30 (80%) with the extra bench, 17 of 20
S80    dcmp, whole run at a339cc3 on the       FAIL, 29 passed: the mutant check could not build the
       build of 20a68c1, with two more          copy window bench, which passed parameters to ``dcmp``
       extra benches
S81    dcmp, whole run at 317cbe1 on the       SIGNOFF PASS, 30 passed (lock included): figures as
       build of 20a68c1                         S79; mutants 26 of 30 with the three extra benches (23
                                                of 30 by the locked testbench alone) and 17 of 20
=====  =======================================  ==========================================================

3 Run records
=============

Each run that decided something has a short record beside this table: the
first synthesis and placement of the lane (runs L1 to L4), the first
placement of the top (run T1), the rate and timing fixes that led to runs
L5, T2 and S4, the first pass to GDS and whole sign-off (runs L6 to L9,
T3 to T5, S7 to S11), and the second pass with the upright spine macros,
the grid and the fetch fix (runs T6 to T8, L10, S12 to S17), the top closure
runs C1 and C2, the rebanked lane (run P1 and after), and the closure of
the rebanked lane and its top (runs L13 to T10, S19 to S22,
``rebank_closure.rst``), with the worst paths and the congestion of both
levels in ``excerpts_l14_t10.rst``, the corrected lane views and the
top's closure (run T11, ``view_correction.rst``), and the clean rebuild
and release 1.0 (runs L15, T12, S24 to S31, ``release_1_0.rst``), and the
top's clock balance, its ECO database and release 1.0.1 (runs L16, T13,
S32 to S40, ``release_1_0_1.rst``), and the tree stage's divergence, the
ECO stage's move set and release 1.0.2 (runs D1 to D6, T14, E4 on, S41 on,
``release_1_0_2.rst``), and the free-list return path and command gate of
release 1.1 (runs T16 on, S47 on, ``release_1_1.rst``), and the register
path mends after release 1.1's build (runs L24, T32, E21, S78 on,
``register_path.rst``).
``signoff.csv`` is written by the sign-off command's ``--record`` option.
