# Kington-DCMP

Kington-DCMP is the critical-line-first page decompressor of one DDR5 channel
of a CXL memory expander. A host request names a compressed 4 KB page and one
64-byte line of it. The block reads the page header through a 256-set header
cache, fetches the four independently coded 1 KB sub-blocks, decodes them on
four decoder lanes in parallel at 8 bytes a cycle each, and returns all 64
lines, the requested line first. It is built on ASAP7 at 1.0 GHz as the top
level `dcmp` with four instances of the hardened partition `dcmp_lane` and 34
SRAM macros, all on the 64x64 two-port shape and the two single-port header
cache shapes, since the memory release withdrew the 128x64 two-port shape.

![Routed top level of release 1.1 with the four lanes, drawn without fill (run T22 after its ECO stage, run E14, in the working build of section "Status"); release 1.0.2 had the header cache macros just east of the return buffer](doc/images/dcmp_routed.png)

The routed lane (runs L15 to L17, identical) is in `doc/images/dcmp_lane_routed.png`.

## Status

**Release 1.0.2 is commit daac3dc** (release 1.0.1 was commit a46b6ba, release
1.0 commit dccb388). Every figure below comes from one build of that commit:
a fresh clone with an empty build folder and `make signoff THREADS=8`, which
made lane run L17, top run T15 with its ECO stage's run E7, the whole
sign-off runs S43 (lane) and S44 (top) and the project checks, followed by
the release runs S45 (lane) and S46 (top) with `signoff run --release`
(Kington-DCMP runs, and the run record "Divergence at the tree stage and
release 1.0.2").

- **`dcmp_lane`: SIGNOFF PASS** (S43, 28 checks passed; release run S45
  SIGNOFF PASS): setup +5.7 ps, hold +1.8 ps, static drop 0.34%, every rate
  goal at 8.00 bytes a cycle. L17 is identical to L16 at every stage.
- **`dcmp`: SIGNOFF PASS** (S44, 29 checks passed; release run S46
  SIGNOFF PASS): setup +18.6 ps, hold +3.1 ps, static drop 0.96% on VDD and
  1.15% on VSS, 373.3 mW with the lanes (estimate).
- Project checks of the same run: `12 passed, 0 failed` (the two whole
  sign-off runs and the ten checks below).
- In the clean checkout the lock check has nothing to compare and reads N/A;
  the locked limits are the committed `signoff/*.limits.toml`, and the lock
  check passes in the working copy.

Only `SIGNOFF PASS` from the `signoff` command at every level, with the
project checks passing in the same run, is sign-off.

Since release 1.0.1:
- The top's tree stage does not repeat across checkouts: its mirroring
  visits cells of nets of equal length in the order of the nets' addresses
  in memory, which move with the lengths of the build folder's paths. Two
  results have been seen, one cell's orientation apart; global route
  repairs them to -9.7 ps (run T13) and -14.2 ps (T14 and the release
  build's T15, identical). A given checkout repeats its databases exactly.
- The ECO stage's setup repair now uses only threshold swaps, sizing and
  net-splitting buffers, routes again every net whose pins change, and
  fails on a removed cell. The earlier move set crashed in the tool's
  buffer removal on the T14 result (run E4). The stage closes both results
  (E5 on T14, E6 on T13), and the release build's E7 is identical to E5.
- The design specification's floorplan sections describe the final
  outlines, and it gives the synthesized cells and flops of every unit of
  both levels (sections 3.9, 4.6, 7.1, 7.2).

**Release 1.1 is not signed off.** The current commit carries its RTL and a
top that routes and closes on it, and the sign-off command's whole runs of
both levels read as listed below, but those runs were made on a working
build, not by `make signoff` from a fresh clone, and no release run was made.
What release 1.1 adds (run record "Free-list return path and command gate"):
- Return buffer slots from a free list of 74 (64 register-file words and
  ten line registers at the column pairs), grants of next-page lines within
  the free slots, and a command gate that offers a lane page N+1 once every
  lane has started 10 lines of page N (design specification, section 12.2).
  The lane is unchanged.
- All eleven testbench runs pass on that RTL with the two bank-pair figures
  at 128.0 and 128.0 (189.8 and 190.4 at release 1.0.2), the sustained run
  at 128.0 and every rate at 8.00 (runs S48, S50, and the bench check of
  S51 and S53).
- The return path model, now with each lane's parser restart, reproduces
  the testbench's figures and meets all 115 cases against the lanes' own
  bound (`make model-test`); a fourth Murphi model checks the grant pipeline
  cycle by cycle (`make model`); a directed bench (`make check-directed`)
  checks slot ownership, the grant rules, the gate and a reset while lines
  are held in the line registers (test RST); an extra bench of the top's
  sign-off (`tests/critical_line`) checks the requested line first from a
  lane whose lines are all held in error.
- The top's header cache macros moved from the return buffer's east side to
  the spine's east end, and its placement density target from 0.75 to 0.66
  (design specification, section 7.2; design review, R11-5). On the RTL of
  release 1.1 the earlier floorplan routed at -1,332.9 ps from nets that
  detoured around the macros (run T20). Run T22 routed with no violation,
  and its ECO stage (run E14) closed it at +26.6 ps setup and +6.5 ps hold
  in the flow's own extraction. The ECO stage needed three changes on the
  way (runs E9 to E13): no buffer move (RSZ-0074), threshold swaps kept in
  place, and every net routed again (DRT-1231 at a scan flop's SE pin).
- Sign-off of that build: run S51 (top, at commit 4834aa9) passed 26 checks,
  with setup +23.3 ps, hold +7.6 ps, static drop within its share, 391.6 mW
  with the lanes (estimate) and both bank-pair goals at 128; it failed only
  `levels`, because the lane's report was that of release 1.0.2, and its
  mutants stood at 25 of 30 (open). Run S52 (lane, commit 9347949) reads
  SIGNOFF PASS, 27 checks passed (setup +5.7 ps, hold +1.8 ps, static drop
  0.34%, as at release 1.0.2). Run S53 (top, commit 9347949) caught 26 of
  30 and 17 of 20 mutants with the extra bench and passed 27 checks, but
  failed `levels` and with it `record` (109.9 mW without the lanes' power),
  since S52 had emptied the lane's report folder when S53 started a minute
  later. Run S54 (top, commit 3dfd636, the lane's report in place) reads
  SIGNOFF PASS, 29 checks passed: setup +23.3 ps, hold +7.6 ps, static
  drop 1.15% against the top's 1.5% share, 391.8 mW with the lanes
  (estimate), coverage 99.2% and 98.6%, mutants 26 of 30 and 17 of 20 with
  the extra bench, both bank-pair goals at 128. With S52 this is SIGNOFF
  PASS at both levels on the working build, but not the fresh-clone run in
  one go that the release needs, and `check-clocks-top` fails (below).
- Project checks on the same build: flat timing, scan shift through every
  chain (top: 47,143 scan flops, 4,918 cycles, 4,315 s), four-state, read
  hold, SLVT (flat 9.4%), channels and macro shapes pass; the top's clock
  check fails on skew (82.3 ps at SS against 80 ps; utilization 76.6%
  against the 78% now planned, insertion 410.7 ps against 450 ps), and the
  directed bench on FL2 and the gate test (129 and 130 cycles a page,
  section 13 b).
- How the build was made: its stages through the final one ran by `make`
  in a worktree whose flow files equal those of commit 3cf734a apart from
  comments, and the ECO stage E14 and the GDS ran by hand with the command
  lines and settings of the make rules at commit 5c9163e (the stage's
  pass loop not needed, since E14 left no violation). The sign-off runs
  and checks ran in the same worktree checked out at the commits named.
  A `make signoff` from a fresh clone of 5c9163e was started and stopped
  to stay within the session; it had rebuilt the lane to global route with
  netlists identical to release 1.0.2's.
- The top's design specification targets for release 1.1: utilization at
  most 78% of the core, up from 75%, since the frozen outline now holds
  15,603 register sinks instead of 9,075 (section 8.1). Insertion delay and
  skew targets are unchanged.
- Release 1.0.2 stays buildable from commit daac3dc.

Closed:
- Specification, interface specification (every port and register, the
  outcomes where requests meet, each reset alone and its minimum length),
  design reviews, integration notes in tables, three Murphi models, the
  reference model, generated test pages and the cycle models of the history
  read schedule and of the return path (`model/`).
- RTL of both levels, every bench run passing; the bench covers resets at
  their minimum lengths, alone and together, in every cycle of a register
  transfer, and an access on every interface in the first cycle after reset.
- Both levels at 1.0 GHz in layout and sign-off, with no router violation,
  no overflow, no slew or capacitance miss and the static drop inside each
  level's share. The lane's history read clock is taken late as useful skew,
  and its last misses were closed by the final stage's threshold ECO; the
  top's last hold miss and its flat-timing margin by the ECO stage.
- The lane's Liberty views carry the derates, the input edge and the
  registers' clock tree path (run record "Lane views and top closure"), and flat timing
  across both levels passes.
- Hand-off views of both levels (section 5 of the integration notes).

Open:
- Release 1.1: `make signoff THREADS=8` from a fresh clone in one go and
  the release runs of both levels. The tree stage does not repeat across
  checkouts (below), so a fresh clone will build another tree than T22's,
  which its ECO stage has not yet been shown to close.
- The top's mutant bar at a release: the locked testbench alone catches 25
  of 30 (survivor 5 is caught only by the extra bench, which the release
  check does not count), so `signoff run --release` of the top cannot pass
  on the current tests. Survivors 13, 16, 23 and 33 (control: 99, 100,
  102, within their bar) are not answered by a test; mutant 33 was set
  aside by the command at 3343af1 after a 0.3 s proof that no longer
  finishes within its 86 s limit.
- The top's clock skew: 82.3 ps at SS against 80 ps (E14), between the
  return buffer's pair 3 macros (410.7 ps) and lane 1's earliest register
  (328.4 ps).
- On long runs of the bank-pair streams the block returns a page every 129
  or 130 cycles, because those lanes' parsers begin each sub-block two or
  three cycles after the last (design specification, section 13 b). The
  directed tests FL2 and the gate test fail on it and are listed as misses;
  the testbench's six-page batches read 128.0. The lane is unchanged.
- The locked testbench's `+test=resets` can sample the ports in the very
  time step in which `rst_n` falls. One RTL variant of release 1.1 failed on
  it (run S47); the RTL as committed passes, but any change of the block's
  cycle timing can meet it again.
- The top covers 76.6% of its core, over the 75% of release 1.0.2's plan;
  the design specification now plans 78% (above).
- The directed reset test RST resets the core at four points of a page
  only (Kington-DCMP directed return tests, section 4.1).
- The extra bench's check is relative (requests of one page and lane,
  first returns within 3 cycles of each other), since the specifications
  give no latency bound for the requested line, and it rests on lines in
  error being held lines, which the interface specification does not say
  in words (Kington-DCMP requested line bench, section 1).
- The top's tree stage does not repeat across checkouts (above). Only the
  two results seen have been closed through the ECO stage; another checkout
  may give a third, which the ECO stage has not been shown to close.
- Input left over after a match that fills a sub-block puts no line in error
  and is not counted, and the top reads no lane's `stat_error` pulse
  (section 13 c). Lane mutant 12 (that pulse without its reset) survives
  for that reason.
- Mutant survivors: lane 12, 25, 93, 96, 104 and 106, top 13, 15, 22 and 34.
  104, 106 and the four of the top are shown equivalent, 25 differs only from
  a start state that no run has, and 93 and 96 only change which history word
  is read early, which the read schedule model shows to make no difference
  on 20,228 streams but which is not proven (run record "Clean rebuild
  and release 1.0", section 4). Both bars are met.
- The top's flow and its sign-off count the port budgets from the mean
  clock arrival of the top's own registers, with each lane as its view, and
  so read the top's port paths up to about 15 ps easier than flat timing,
  which counts the lanes' registers (run record "Top clock balance and release 1.0.1", section 5).
  The ECO stage's 35 ps setup margin and the flat timing check cover it;
  the budgets' reference itself is unchanged.

## Targets against measured results

The table compares each target of the specification with the figure
measured, and names the run that gave it, all from the build of release
1.0.2 at commit daac3dc. The top's database is run T15 after its ECO stage
(run E7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup at SS, extracted | WNS at least 0 | +5.7 ps, TNS 0 | L17, S43 |
| Lane hold at FF, extracted | at least 0 | +1.8 ps | L17, S43 |
| Top setup at SS, lanes as their views | at least 0 | +18.6 ps, TNS 0 | E7, S44 |
| Top hold at FF, lanes as their views | at least 0 | +3.1 ps | E7, S44 |
| Flat setup and hold across both levels | at least 0 | setup +4 ps (func, SS), hold +3 ps (FF), both modes | L17, E7 |
| Lane routing | no DRC | 0 violations, no overflow | L17, S43 |
| Top routing | no DRC | 0 violations, no overflow | E7, S44 |
| SLVT share | at most 28% of logic cells | lane 13.0%, top own 0%, flat 10.8% | L17, E7 |
| Lane clock skew and insertion at SS | 60 ps, 250 ps | 31.0 ps, 216.3 ps; history read clocks 88 to 97 ps late by design | L17 |
| Top clock skew and insertion at SS | 80 ps, 450 ps | 68.0 ps, 413.8 ps; SRAM clock pins 369.3 to 412.5 ps, registers' mean 379.7 ps | E7 |
| Top utilization, cells and macros | at most 75% | 71.4% | E7 |
| Top static IR drop, top share | 1.5% | 0.96% on VDD and 1.15% on VSS (estimate) | E7, S44 |
| Static IR drop, lane share | 0.5% | 0.34% (estimate) | L17, S43 |
| Lane starting utilization | 53% | 183.654 x 95.04 um (17,454.5 um2 against the frozen 17,455), 54.8% at placement | L17, S43 |
| Top outline, channels between lanes | at most 12 um | 388.224 x 290.88 um (112,926.6 um2 against the frozen 112,927), 10.458 um | T15, S44 |
| Withdrawn 128x64 shape | in no netlist or DEF | none, checked at every stage | L17, T15, E7 |
| Page period, sustained run | at most 128 cycles | 128.0 | S44 |
| Page period, bank-pair streams of the review's case R1 | at most 128 cycles (32 bytes a cycle) | 189.8 and 190.4 at release 1.0.2; 128.0 and 128.0 on the RTL of release 1.1, not signed off (129 and 130 on long runs, section 13 b) | S44; S48, S50 |
| Lane decode rate, sustained run | at least 8 bytes a cycle | 8.00 | S43 |
| Short-token and far-straddle rates | at least 8 bytes a cycle | 8.00, 8.00 | S43 |
| History round trip | at most 5 cycles | 5 | S43 |
| Line and branch coverage | at least 90% | lane 99.1%, 98.1%; top 99.2%, 98.6% | S43, S44 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | lane 28 of 30, 16 of 20; top 26 of 30, 20 of 20 | S43, S44 |
| Lane cell count | limit 76,000 | 56,228 synthesized, 61,622 placed and routed | L17 |
| Top own cell count | limit 90,000 | 44,366 synthesized, 49,648 at the clock tree, 50,241 placed and routed | T15, E7, S44 |
| Power, sustained workload at TT | reported | lane 70.4 mW, top 373.3 mW with the lanes (estimates: abstract SRAM models) | S43, S44 |

## Release 1.1 figures on the working build

The figures of release 1.1 below come from the working build described in
section "Status" (top runs T22 and E14 on the lane of release 1.0.2, sign-off
runs S51 to S54, project checks at commit 9347949). They are not yet those
of a fresh-clone run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top setup at SS, lanes as their views | at least 0 | +23.3 ps, TNS 0 (flow: +26.6 ps) | E14, S54 |
| Top hold at FF, lanes as their views | at least 0 | +7.6 ps (flow: +6.5 ps) | E14, S54 |
| Top static IR drop, top share | 1.5% | 1.15% (estimate) | E14, S54 |
| Flat setup and hold across both levels | at least 0 | setup +6 ps (func, SS), hold +8 ps (FF), both modes | E14 |
| Top routing | no DRC | 0 violations, no overflow | T22, E14 |
| Top clock skew and insertion at SS | 80 ps, 450 ps | 82.3 ps (over), 410.7 ps | E14 |
| Top utilization, cells and macros | at most 78% (75% up to release 1.0.2) | 76.6% | E14 |
| SLVT share | at most 28% of logic cells | lane 13.0%, top own 0%, flat 9.4% | E14 |
| Page period, bank-pair streams of case R1 | at most 128 cycles | 128.0 and 128.0 (129 and 130 on long runs, section 13 b) | S51, S53 |
| Page period, sustained run | at most 128 cycles | 128.0 | S51, S53 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30 and 17 of 20 with the extra bench; 25 of 30 with the locked testbench alone (the release count) | S54, S51 |
| Top own cell count | limit 90,000 (size at most 1.5 times) | 85,415 synthesized | S51 |
| Power, sustained workload at TT | reported | 391.8 mW with the lanes (estimate: abstract SRAM models) | S54 |

## Project checks

These scripts cover what the sign-off command does not measure. Each was
seen to fail on a bad input (in `tests/cases/` or named in its help). The
results are those of the build of release 1.0.2, `make signoff` on a fresh
clone of commit daac3dc (runs L17, T15 with its ECO run E7).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make check-scan-lane check-scan-top` | pass: lane 2 chains, 7,870 scan flops, 4,918 cycles in 450 s; top 16 chains, 40,545 scan flops, only the 10 reset synchronizer flops off the chains, 3,210 s |
| Four-state simulation | `make check-four-state` | pass on the RTL, with the lane's final netlist (92 s), and on the top's final netlist with the lanes' (121 s) |
| Bench against macros that lose read data | `make check-read-hold` | pass, all 11 runs (312 s) |
| Flat timing across the hierarchy | `make check-flat-timing` | pass in `func` and `shift` at SS and FF: setup +4 ps (func, SS), hold +3 ps (FF), no unannotated net |
| SLVT share | `make check-slvt` | pass: lane 13.0%, top own 0%, flat 10.8% |
| Utilization, skew, insertion | `make check-clocks-lane check-clocks-top` | lane pass (57.7%, 31.0 ps, 216.3 ps, late read clocks 88 to 97 ps in their window of 30 to 130); top pass (utilization 71.4%, skew 68.0 ps, insertion 413.8 ps at SS; FF 62.9 ps) |
| Channel widths | `make check-channels` | pass: 10.458 um between the lanes |
| Macro shapes in every netlist and DEF | `make check-shapes` | pass: 38 netlists and DEFs of both levels, none with the withdrawn shape |
| Directed tests of the release 1.1 return path | `make check-directed` | added after release 1.0.2, not in its run; on the working build of release 1.1 at 9347949: 7 passed, 2 failed (FL2 and the gate test at 129 to 130 cycles a page, section 13 b), D3 and D4 stimuli unreached, 107 s |

## Using the repository

The repository needs the machine's EDA tools on the PATH: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3,
and the `signoff` command, which is the project's sign-off tool. `make model`
also needs the Debian package `rumur`. The build folder `build/` is created by
the flow; it may be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 21 minutes from a fresh clone with 4 threads a step, ending with `5 passed, 0 failed`): the reference and cycle models' self-tests and the four-state simulation, then side by side the sign-off of the top's RTL and testbench (lock, design, bench, coverage, mutants), that of the lane (lock, design, bench), and the lane through placement with its checks and the early constraint checks of both levels. The top's mutants take 1,273 of its 1,274 s and set the time |
| `make` | both levels to GDS with the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/dcmp_lane/views` and `build/dcmp/views` |
| `make signoff THREADS=8` | both levels to GDS and views, a whole `signoff run` of each level and the project checks; the lane's sign-off runs beside the top's flow. From an empty build folder it took 2 hours 41 minutes on 15 cores for release 1.0.2; the flows repeat exactly only at the same thread count, and the release was built with 8. The top's tree stage also depends on the checkout's folder (run record "Divergence at the tree stage and release 1.0.2", section 2) |
| `make top-eco` | the ECO stage on the routed top: slew, capacitance, setup (35 ps margin, by threshold swaps, sizing and load splitting only) and hold repair on the extracted parasitics, then up to three passes of the detailed router, which routes every signal net again from its guide (since release 1.1's runs E11 to E13); its database `6_eco` is the top's final one |
| `make pictures` | the layout pictures in `doc/images/` |
| `make cases` | regenerates the test pages in `tests/cases/` and fails if they differ |
| `make model` | the four Murphi models, the free-list model's three failing variants and the grant pipeline model's three (outside CI; about 25 minutes at 2 threads) |

A stage is redone when the content of its inputs changes, not their dates.
`DRT_END_ITER` stops the detailed router after that many rounds.

## Documents

| Document | File |
|---|---|
| Kington-DCMP interface specification | `doc/interface.rst` |
| Kington-DCMP design specification | `doc/plan.rst` |
| Kington-DCMP design review | `doc/design_review.rst` |
| Kington-DCMP integration notes | `doc/integration.rst` |
| Runs table and run records | `runs/` |
| Kington-DCMP directed return tests | `tests/directed/README.rst` |
| Kington-DCMP requested line bench (extra bench of the top's sign-off) | `tests/critical_line/README.rst` |
