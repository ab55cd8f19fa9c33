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

![Routed top level of release 1.1, commit 095e333, with the four lanes, drawn without fill (run T31 after its ECO stage, run E19, from the release build of section "Status"); the header cache macros sit at the spine's east end, east of the return buffer's eight register files](doc/images/dcmp_routed.png)

The routed lane of release 1.1 (run L23 of the same build, drawn by `scripts/layout_picture.py` as `make pictures` does) is in `doc/images/dcmp_lane_routed.png`.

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

**Release 1.1 is not signed off.** Its candidate is commit 4370eae, whose
RTL adds to the earlier candidate d0165a1 the changes below (run record
"Free-list return path and command gate", sections 13 to 15). On that RTL
every goal of both levels' testbench is met (run S70), and its lane, built
on a working build at 8 threads, routes with no violation at +4.9 ps setup
and +3.8 ps hold in the flow (run L22). The whole sign-off of that lane
read SIGNOFF PASS with 29 checks and the lock (run S72, after run S71 had
failed only `record`, whose area and cell figures the input change had
moved by more than 2%, and they were recorded). That is a working build. No
fresh clone of 4370eae has been built, and the top has not been built on
L22's views. A fresh clone of 31f38e1 (runs L21, T30 and E18), whose lane
missed setup by 10.5 ps, was built as a trial of the layout (below).
- The lane's input buffer never reads the chunks between sub-blocks and
  queues three chunks behind the parser's window, so a sub-block that opens
  with tokens spanning two chunks finds both there (design specification,
  sections 4.1 and 13 e). `short_token_bytes_per_cycle` reads 8.00 again
  (7.94 on da6ff34), and the lane's frozen outline starts at 54.3% (54.6%
  with the tap cells) against 53% +/- 2 points.
- An independent review of that change found that the fetch's stop at the
  end of the held command's input could wrap the 7-bit chunk index and
  hang the lane on two long sub-blocks (design review, R14-1). The compare
  now waits until the fetch has passed the beat end, and the new lane input
  bench (`make check-lane-input`) hangs on 31f38e1 and passes on 313d77d.
- With the input change the lane's literal push from the parser into the
  literal FIFO missed setup by 10.5 ps after routing (run L21), on cells
  that were all SLVT. The FIFO now compares each byte's distance with the
  short-token and run counts apart, and the late push selects after the
  compares; the lane closes at +4.9 ps (L22), with that path still its
  worst, and starts at 54.8% of its frozen outline (53% +/- 2 allowed).
- The lane loads its next command in the cycle that ends a sub-block and
  drops the chunks of its input left in the window two a cycle, so a lane
  begins every sub-block of the bank-pair streams 128 cycles after the last
  (design specification, sections 4.1, 4.2 and 13 b). The lane's outline
  stays frozen at 183.654 by 95.04 um.
- The command gate offers a page to the lanes 7 cycles apart, first to the
  lanes that have started more lines of the page before (section 12.2).
  Without it, lanes that the gate had held level stayed level and the
  block settled at 156.6 cycles a page on the directed gate test.
- Input left over after a match that fills a sub-block now ends it
  cleanly. Before, with lines of the sub-block still held, the lane
  returned them in error with no data and sent lines that had left again
  (section 13 c). Release 1.0.2 has this defect (below).
- The top's tree stage of commit b311e56 (below), and an ECO stage that
  lets the global route of its changed nets end congested for the detailed
  router and fails on router violations left after its last pass.
- On the RTL of 4370eae all eleven testbench runs pass with every page
  figure at 128.0 (`far_aligned_page_cycles` included, 128.1 before) and
  every rate at 8.00 (run S70), and the lane restart bench
  (`make check-restart`) and the lane input bench pass. On 313d77d the
  directed bench passes all nine tests, FL2 and the gate test included, and
  the RTL checks of the sign-off command pass: top mutants 26 of 30
  by the locked testbench alone (86.7%, the release count) and 17 of 20 in
  control logic, coverage 99.2% and 98.2% (S69); lane mutants 26 of 30 and
  16 of 20, coverage 99.1% and 97.5% (S68).
- The fresh-clone trial of 31f38e1: the top on L21's views (run T30)
  routed with no violation and no overflow, and its ECO stage (E18) closed
  it in one pass at +19.4 ps setup and +5.9 ps hold in the stage's own
  timing, with no router violation. Its lane's sign-off failed setup by
  10.5 ps (run S73), and the run was stopped for this landing before the
  top's sign-off.
- Layout on working builds only: the lane of b92753c (run L19) routed with
  no violation at +7.7 ps setup and +7.9 ps hold in the flow, and the top on
  its views (run T29) routed with no violation. Its ECO stage (E17) closed
  it at +26.6 ps setup and +3.6 ps hold with no router violation, clock
  skew 67.8 ps and insertion 434.7 ps at SS, 76.6% utilization, and flat
  timing across L19 and E17 passes in `func` at +8 ps setup (SS) and +4 ps
  hold (FF). E17 first stopped at the global route of its changed nets
  (GRT-0116), which the ECO stage change above answers.

**Release 1.0.2 defect.** When input is left over after a match that fills
a sub-block while lines of that sub-block are held for want of a return
buffer slot, release 1.0.2 returns those lines with `host_rsp_error` set
and no data, and sends lines that had already left a second time, and the
lane drain's assertions fire. The lane restart bench's `held_end` pages
fail on its RTL (run record "Free-list return path and command gate",
section 13). Valid pages have no input left over, so the defect shows only
on pages that break the format.

**The earlier candidate d0165a1.** A fresh clone of that commit with an
empty build folder ran `make signoff THREADS=8` in one go (lane run L18,
top run T25 with its ECO stage's run E15), followed by `signoff run
--release` at both levels (run record, section 11):
- **`dcmp_lane`: SIGNOFF PASS** (S55, 29 checks with the lock; release
  run S56 SIGNOFF PASS). L18 is identical to release 1.0.2's L17 in every
  netlist and DEF.
- **`dcmp`: SIGNOFF PASS** (S57, 30 checks with the lock): setup +26.2 ps,
  hold +7.7 ps, static drop 0.95% on VDD and 1.15% on VSS, 391.8 mW with
  the lanes (estimate), coverage 99.2% and 98.6%, both bank-pair goals at
  128, mutants 26 of 30 and 17 of 20 with the extra bench.
- **Release run of `dcmp` (S58): SIGNOFF FAIL**, 29 checks passed and the
  mutant check failed: the locked testbench alone catches 25 of 30 (83.3%
  against 85%; 17 of 20 in control logic passes).
- Project checks of the same run: `12 passed, 1 failed`. Flat timing, scan
  shift through every chain, four-state, read-hold, SLVT, the clocks of
  both levels (top skew 78.6 ps against 80 ps), channels and shapes pass;
  the directed bench fails on its listed misses FL2 and the gate test
  (section 13 b of the design specification).

So d0165a1 failed its release bar on the top's mutants and its directed
tests of long bank-pair runs. What release 1.1 adds over release 1.0.2 (run
record "Free-list return path and command gate"):
- Return buffer slots from a free list of 74 (64 register-file words and
  ten line registers at the column pairs), grants of next-page lines within
  the free slots, and a command gate that offers a lane page N+1 once every
  lane has started 10 lines of page N (design specification, section 12.2).
- All eleven testbench runs pass on d0165a1's RTL with the two bank-pair figures
  at 128.0 and 128.0 (189.8 and 190.4 at release 1.0.2), the sustained run
  at 128.0 and every rate at 8.00 (S57).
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
  release 1.1 the earlier floorplan routed at -1,332.9 ps (run T20). The
  ECO stage routes every signal net again and keeps threshold swaps in
  place (runs E9 to E14). It has now closed three trees of this placement:
  T22 (E14, working build), T25 (E15, fresh clone) and T28 (E16, below).
- The top's utilization target is 78% for release 1.1, up from 75%, since
  the frozen outline now holds 15,603 register sinks instead of 9,075
  (design specification, section 8.1).
- Release 1.0.2 stays buildable from commit daac3dc.

**Tree stage:** commit b311e56 changes the top's tree stage to
give the clock skew margin (the candidate's tree met the 80 ps target by
1.4 ps, the working build's tree of the same placement missed it by 2.3
ps): each lane's `clk` pin is taken
through one BUFx2 (RVT), and a register that the tree hung on a branch net
gets a leaf buffer (design specification, section 8.1). Built by hand from
T22's placement in a working build (trial T28 and its ECO stage E16), it
reads skew 73.2 ps and insertion 423.5 ps at SS, setup +26.6 ps and hold
+6.4 ps in the flow's extraction, with no router violation. No fresh clone
of that commit has been built, and the sign-off command has not judged
T28/E16.

Earlier working-build runs of release 1.1 (S51 to S54 on T22/E14) are in
the runs table.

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
- On the RTL: 128 cycles a page on long runs of both bank-pair streams
  (known limit (b) of the design specification is removed; directed tests
  FL2 and GATE pass), and the left-over input defect of release 1.0.2 is
  fixed and covered by the lane restart bench.

Open:
- Release 1.1 is not signed off. A fresh-clone `make signoff THREADS=8` of
  4370eae or later (about 4.5 hours) and the release runs (about 45
  minutes) decide it. The mutant and coverage checks were last run on
  313d77d, whose RTL differs from 4370eae only in the literal FIFO's write.
- The lane's worst path, the literal push into the FIFO, closes with 4.9 ps
  in the flow (L22), and its utilization at the floorplan is 0.2 points
  inside the target.
- The top's mutant bar at a release: on d0165a1 the locked testbench alone
  caught 25 of 30, so its release run failed (S58). On this landing's RTL
  it catches 26 of 30 (S62), because the command now sets survivor 33
  (the tag RAM's enable held high) aside after a 0.36 s proof whose search
  stopped undecided at its 86 s limit on the earlier RTL. That margin rests
  on the proof tool; survivors 13, 16 and 23 are not answered by a test,
  and survivor 5 (lane 3's requested-line FIFO) is caught only by the extra
  bench. By reading, 13, 16 and 23 change nothing that any test could see
  (run record, section 7); none is a completed proof.
- The top's clock skew meets its 80 ps target in the candidate's
  fresh-clone run with 1.4 ps to spare (78.6 ps, E15) and missed it on the
  working build's tree of the same placement (82.3 ps, E14). The later tree
  stage of commit b311e56 reads 73.2 ps (E16) and 67.8 ps on the
  trial of the lane change (E17), but takes the lanes about 25 ps later than would
  centre them, and E17's largest insertion delay, a lane's, is 434.7 ps
  against the 450 ps target; a smaller delay cell is untried.
- The gate's stagger can offer the lane of the next page's requested line
  its command up to 14 cycles after the gate opens when it is one line
  behind lanes that have finished, and lanes level at the gate's opening
  start up to 21 cycles apart (design review, R13-4). The page rate is not
  changed; the requested line's return can be a few cycles later.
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
- The top's tree stage does not repeat across checkouts (above). The ECO
  stage has closed the three trees seen on release 1.1's placement (E14,
  E15, E16) and the trial of the lane change (E17); another checkout may
  give another tree.
- Input left over after a match that fills a sub-block puts no line in error
  and is not counted (section 13 c); this landing's lane ends such a
  sub-block cleanly. The top reads no lane's `stat_error` pulse, and lane
  mutant 12 (that pulse without its reset) survives for that reason.
- Mutant survivors of release 1.0.2: lane 12, 25, 93, 96, 104 and 106,
  top 13, 15, 22 and 34. 104, 106 and the four of the top are shown
  equivalent, 25 differs only from a start state that no run has, and 93
  and 96 only change which history word is read early, which the read
  schedule model shows to make no difference on 20,228 streams but which is
  not proven (run record "Clean rebuild and release 1.0", section 4). Both
  bars were met. On d0165a1's RTL the lane's bench (the top's testbench
  around lane 0) also left lane mutants 10 and 16 in lane 0's
  requested-line FIFO (26 of 30, bar met, S52 and S55), presumably for the
  cause of the top's mutant 5. On this landing's RTL the lane's survivors
  are 9, 12, 16 and 25, and 93, 95, 96, 104 and 106 in control logic
  (S63); this is not studied further.
- The top's flow and its sign-off count the port budgets from the mean
  clock arrival of the top's own registers, with each lane as its view, and
  so read the top's port paths up to about 15 ps easier than flat timing,
  which counts the lanes' registers (run record "Top clock balance and release 1.0.1", section 5).
  The ECO stage's 35 ps setup margin and the flat timing check cover it;
  the budgets' reference itself is unchanged. That reference is the one
  register closest to the mean at both corners, so a change anywhere in the
  tree can move it: on T28 it moved by 6.7 ps at SS and the tree stage read
  -31.9 ps of hold at the host inputs, which global route repaired.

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

## Release 1.1 candidate figures

The figures below come from the fresh-clone run of the candidate commit
d0165a1 (`make signoff THREADS=8`: lane run L18, top run T25 with its ECO
stage's run E15, sign-off runs S55 and S57, project checks of the same
run). The lane's figures equal release 1.0.2's above, since L18 is
identical to L17. The last rows give the trial of the later tree stage
(commit b311e56, runs T28 and E16 on a working build).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top setup at SS, lanes as their views | at least 0 | +26.2 ps, TNS 0 (flow: +25.5 ps) | E15, S57 |
| Top hold at FF, lanes as their views | at least 0 | +7.7 ps (flow: +7.8 ps) | E15, S57 |
| Top static IR drop, top share | 1.5% | 0.95% on VDD and 1.15% on VSS (estimate) | E15, S57 |
| Flat setup and hold across both levels | at least 0 | setup +6 ps (func, SS), hold +8 ps (FF), both modes | L18, E15 |
| Top routing | no DRC | 0 violations, no overflow | T25, E15, S57 |
| Top clock skew and insertion at SS | 80 ps, 450 ps | 78.6 ps, 407.8 ps (FF: 58.9 ps) | E15 |
| Top utilization, cells and macros | at most 78% (75% up to release 1.0.2) | 76.6% | E15 |
| SLVT share | at most 28% of logic cells | lane 13.0%, top own 0%, flat 9.4% | L18, E15 |
| Page period, bank-pair streams of case R1 | at most 128 cycles | 128.0 and 128.0 (129 and 130 on long runs, section 13 b) | S57 |
| Page period, sustained run | at most 128 cycles | 128.0 | S57 |
| Lane decode rate and other rates | at least 8 bytes a cycle | 8.00 in every run | S55, S57 |
| Line and branch coverage, top | at least 90% | 99.2%, 98.6% | S57 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30 and 17 of 20 with the extra bench; 25 of 30 and 17 of 20 with the locked testbench alone (the release count) | S57, S58 |
| Mutants caught, lane | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | S55 |
| Top own cell count | limit 90,000 (sign-off: at most 1.5 times) | 85,415 synthesized, 76,716 placed and routed without buffers and ties | S57 |
| Power, sustained workload at TT | reported | 391.8 mW with the lanes (estimate: abstract SRAM models) | S57 |
| Top clock skew and insertion at SS, later tree stage | 80 ps, 450 ps | 73.2 ps, 423.5 ps; setup +26.6 ps, hold +6.4 ps in the flow (not judged by the sign-off command) | T28, E16 |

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

The same checks in the fresh-clone run of release 1.1's candidate, commit
d0165a1 (runs L18, T25, E15): `12 passed, 1 failed`, the failure being the
directed bench's two listed misses.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: lane 7,870 scan flops, 4,918 cycles, 612 s; top 47,143 scan flops, only the 10 reset synchronizer flops off the chains, 3,519 s |
| Four-state simulation | pass on the RTL (3 s), with the lane's final netlist (94 s), and on the top's final netlist with the lanes' (139 s) |
| Bench against macros that lose read data | pass, all 11 runs (328 s) |
| Flat timing across the hierarchy | pass in `func` and `shift` at SS and FF: setup +6 ps (func, SS), hold +8 ps (FF), no unannotated net |
| SLVT share | pass: lane 13.0%, top own 0%, flat 9.4% |
| Utilization, skew, insertion | lane pass (57.7%, 31.0 ps, 216.3 ps); top pass (76.6% against 78%, skew 78.6 ps, insertion 407.8 ps at SS; FF 58.9 ps) |
| Channel widths | pass: 10.458 um between the lanes |
| Macro shapes in every netlist and DEF | pass: 38 netlists and DEFs |
| Directed tests of the return path | FAIL (listed misses): 7 passed, 2 failed (FL2: 5 of 8 batches above 128.5 cycles a page; the gate test: 3 of 5), 2 stimuli unreached (D3, D4), 77 s |

On the RTL of this landing (that of da6ff34, working build):
`check-directed` 9 passed with D3 and D4 unreached (146 s), the new
`check-restart` 3 runs passed (284 s), and the four-state simulation of the
RTL passes. On the trial layout L19 and E17 (RTL of b92753c) the top's
clocks pass (skew 67.8 ps, insertion 434.7 ps, utilization 76.6%) and flat
timing passes in `func`. The other checks of netlists and layout have not
been run.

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
| Kington-DCMP lane restart tests | `tests/restart/README.rst` |
| Kington-DCMP lane input bench | `tests/lane_input/README.rst` |
