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

![Routed top level of the build of commit 20a68c1 (not signed off, section "Status"), with the four lanes, drawn without fill (run T32 after its ECO stage, run E21); the header cache macros sit at the spine's east end, east of the return buffer's eight register files](doc/images/dcmp_routed.png)

The routed lane of that build (run L24, drawn by `scripts/layout_picture.py` as `make pictures` does) is in `doc/images/dcmp_lane_routed.png`.

## Status

**The design is not signed off.** The top's RTL was mended for two defects
of its register path at commit 601fc28 (design review, R16-1 and R16-2):
the register port could hang, or acknowledge with read data part old and
part new, when `rst_n` fell close to a `reg_clk` edge during a transfer, and
`COPY_WINDOW` lost the far copies of a sub-block that ended in a decode
error. The lane's RTL did not change. Both levels were built again from an
empty build folder with `make signoff THREADS=8` in the working checkout at
commit 20a68c1 (lane run L24, top run T32 with its ECO stage's run E21,
sign-off runs S78 and S79 and the project checks), and the top's sign-off
was run again as S81 at commit 317cbe1 on the same build, once two extra
benches answered two survivors of S79 (run record "Register path mends").
This is a working checkout and not the fresh clone that a release needs.
Every figure in this file comes from that build unless it names another.
**Release 1.0.2, commit daac3dc, stays the last signed-off release** and
buildable from its commit (release 1.0.1 was commit a46b6ba, release 1.0
commit dccb388). Release 1.1's build of commit 095e333 (runs L23, T31, E19,
S74 to S77) passed the sign-off command at both levels, whole and at the
release bar, but failed four project checks of the same run, so release
1.1 is not signed off (run record "Free-list return path and command
gate", section 16).

- **`dcmp_lane`: SIGNOFF PASS** (S78, 29 checks with the lock): setup
  +0.3 ps, hold +3.4 ps, static drop 0.34%, 70.8 mW (estimate), every rate
  goal at 8.00 bytes a cycle, mutants 26 of 30 and 16 of 20.
- **`dcmp`: SIGNOFF PASS** (S81, 30 checks with the lock). The whole run of `make signoff` (S79) passed 29
  checks and failed the mutant check with 24 of 30 caught (80% against 85%)
  and 17 of 20 in control logic. Two survivors were answered by extra
  benches of the top's configuration (`tests/register_reset/reset_timing_tb.sv`
  for survivor 12, `core_ready_q` held at 1, and `tests/copy_window` for
  survivor 29, lane 1's `stat_error` held by the error flag). S80 could
  not build the second of them in the mutant check, which gives `dcmp`
  without parameters; the bench now passes them only in its own runner,
  and the top's whole sign-off ran again on the same build as S81:
  `SIGNOFF PASS dcmp: 30 passed`, mutants 26 of 30 (86.7%) and 17 of 20
  with the three extra benches. By the locked testbench alone the top
  catches 23 of 30 (76.7%), short of the release bar of 85% (below).
  Setup +19.3 ps, hold +5.1 ps, static drop 0.95% on VDD and 1.16% on
  VSS, 392.6 mW with the lanes (estimate), both bank-pair goals at 128.0,
  every page figure at 128.0 and every rate at 8.00.
- Project checks of the same build: `15 passed, 2 failed` in `make signoff` (3 hours 30 minutes after the lane's flow, which ran first on its own). The two failed steps are the top's sign-off run S79 (above) and the four-state simulation with the lane's netlist, which did not end within its 1,800 s limit (design review, R15-4). Every other check passes, flat timing by 0.2 ps at SS (section "Project checks").

Only `SIGNOFF PASS` from the `signoff` command at every level, with the
project checks passing in the same run of a fresh clone, is sign-off.

What commit 20a68c1 changes over release 1.1's build of 095e333 (design
review, section 8; run record "Register path mends"):
- The register port takes the core's reset through one `reg_clk` flop
  (`core_ready_q`), and only its acknowledge flop also takes the
  synchronizer's output, so that `reg_ack` never rises while `rst_n` is
  low. A waiting transfer is withdrawn on the second `reg_clk` edge after
  `rst_n` falls, and a held transfer is passed to the core on the fourth
  edge after release, one edge later than before (interface specification,
  sections 2.1, 2.3, 2.4 and 7.5).
- `COPY_WINDOW` takes a lane's figure at the end of every sub-block, also
  one that ends in a decode error.
- New checks: `make check-register-reset` (every flop of the register port
  split at random on the edge that `rst_n` falls at) and `make
  check-copy-window`, both also in `make ci`, and two extra benches of the
  top's sign-off (above).
- The interface and design specifications state what was left open: decode
  times held at 2047 and taken only for sub-blocks without a decode error,
  what `COPY_WINDOW` holds, written bits that no field names, the host
  request before its transfer, the bound of 2 cycles on `mem_rsp_ready`
  low, requests during a page rewrite and the lane rates under reordered
  memory beats.

What release 1.1's RTL (commit 095e333) changes over release 1.0.2 (run record "Free-list return
path and command gate"; design specification, sections 12, 13 and 15):
- The page period on the two bank-pair streams of the design review's
  case R1 is 128.0 cycles a page (189.8 and 190.4 at release 1.0.2), and
  known limit (b) of the design specification is removed. Return buffer
  slots come from a free list of 74 (64 register-file words and ten line
  registers at the column pairs); next-page lines are granted within the
  free slots in the next page's host order; a command gate offers a lane
  page N+1 once every lane has started 10 lines of page N, the lanes 7
  cycles apart, first those that have started more lines of the page
  before (design specification, section 12.2).
- The lane loads its next command in the cycle that ends a sub-block and
  drops the chunks left in its window two a cycle, so it begins every
  sub-block of the bank-pair streams 128 cycles after the last; its input
  buffer never reads the chunks between sub-blocks and queues three chunks
  behind the parser's window (sections 4.1, 4.2, 13 b and 13 e). The
  literal FIFO compares each byte's distance with the short-token and run
  counts apart and selects the late push after the compares (section 15).
  The lane's outline stays frozen at 183.654 by 95.04 um.
- Input left over after a match that fills a sub-block now ends it
  cleanly (section 13 c; release 1.0.2's defect below).
- The top's header cache macros moved from the return buffer's east side to
  the spine's east end, its placement density target from 0.75 to 0.66,
  and its utilization target to 78% (75% up to release 1.0.2), since the
  frozen outline now holds about 15,600 register sinks instead of 9,075
  (sections 7.2 and 8.1; design review, R11-5). Each lane's `clk` pin is
  taken through one BUFx2, and a register that the tree hung on a branch
  net gets a leaf buffer (section 8.1).
- The ECO stage routes every signal net again from its guide, keeps
  threshold swaps in place, lets the global route of its changed nets end
  congested for the detailed router and fails on router violations left
  after its last pass.
- New checks: the return path model with each lane's parser restart
  (`make model-test`, 115 cases), a fourth Murphi model of the grant
  pipeline (`make model`), the directed return bench (`make
  check-directed`), the lane restart bench (`make check-restart`), the lane
  input bench (`make check-lane-input`) and an extra bench of the top's
  sign-off for the requested line (`tests/critical_line`).

**Release 1.0.2 defect.** When input is left over after a match that fills
a sub-block while lines of that sub-block are held for want of a return
buffer slot, release 1.0.2 returns those lines with `host_rsp_error` set
and no data, and sends lines that had already left a second time, and the
lane drain's assertions fire. The lane restart bench's `held_end` pages
fail on its RTL (run record "Free-list return path and command gate",
section 13). Valid pages have no input left over, so the defect shows only
on pages that break the format.

Earlier candidates of release 1.1 (d0165a1, whose top release run failed
on its mutant count, and the trials of 31f38e1 and 4370eae) are in the
runs table and the run record, sections 11 to 15.

Closed:
- Specification, interface specification (every port and register, the
  outcomes where requests meet, each reset alone and its minimum length),
  design reviews, integration notes in tables, four Murphi models, the
  reference model, generated test pages and the cycle models of the history
  read schedule and of the return path (`model/`).
- RTL of both levels, every bench run passing; the bench covers resets at
  their minimum lengths, alone and together, in every cycle of a register
  transfer, and an access on every interface in the first cycle after reset.
- Both levels at 1.0 GHz in layout and sign-off, with no router violation,
  no overflow, no slew or capacitance miss and the static drop inside each
  level's share. The lane's history read clock is taken late as useful skew,
  and its last misses were closed by the final stage's threshold ECO; the
  top's by its ECO stage.
- The lane's Liberty views carry the derates, the input edge and the
  registers' clock tree path (run record "Lane views and top closure").
- Hand-off views of both levels (section 5 of the integration notes).
- 128 cycles a page on both bank-pair streams, in the locked testbench and
  on long runs of the directed bench (FL2 and the gate test), and the
  left-over input defect of release 1.0.2 fixed and covered by the lane
  restart bench.
- Both levels of release 1.1's build pass the sign-off command's whole and
  release runs (S74 to S77), with both bank-pair goals met.
- The register port's split on a `reg_clk` edge when `rst_n` falls, and
  `COPY_WINDOW` after sub-blocks that end in a decode error (design review,
  R16-1 and R16-2), each with a bench that fails on the RTL before the
  mend.

Open:
- The design is not signed off: the four-state simulation with the lane's netlist fails,
  the top's mutant count by the locked testbench alone (23 of 30) is below
  the release bar, and the build is a working checkout's, not a fresh
  clone's. A fresh-clone `make signoff
  THREADS=8` (about 5 hours) and the release runs (about 50 minutes) then
  decide a release.
- Flat timing passes on this build by 0.2 ps at SS in `func`, on the
  host inputs. The top's flow and sign-off count the port budgets from the
  mean clock arrival of the top's own registers, and flat timing from that
  of every register, the lanes' included, which read 27.5 ps later on E19.
  The ECO stage's 35 ps setup margin covers that only where it reaches the
  whole margin, which E21 did and E19 did not (26.6 ps, flat timing
  -3.8 ps). A flow-only setup margin on the host and memory inputs, as the
  constraints already give the flow for their hold
  (`FLOW_PORT_HOLD_MARGIN`), would let the earlier stages build for it; it
  is untried (design review, R15-1).
- The four-state simulation with the lane's netlist cannot pass as the
  check stands: unwritten planner entries without reset keep their
  power-up unknown, and gates where an unknown splits and meets again turn
  it into an unknown planner position that is constant for every value of
  those entries (design review, R15-4). Loading the flops that are still
  unknown during reset with 0, with 1 or with random values is the planned
  change to the check; it is not made.
- The lane closes with 0.3 ps of setup (S78, as S74). Its clock tree stage now
  depends on the checkout's folder as the top's does (one cell's
  orientation), and the same RTL built in a working build closed with
  4.9 ps (L22). The worst path, the literal push from the parser into the
  literal FIFO, is all low threshold already; another checkout can give a
  tree whose lane misses (run record "Free-list return path and command
  gate", sections 15 and 16). The lane's utilization at the floorplan is
  0.2 points inside the target of 53% +/- 2.
- The top's clock tree stage takes each lane's clock pin through one BUFx2,
  which puts the lanes about 25 ps later than would centre them; a smaller
  delay cell is untried. E21 meets the top's skew with 63.5 ps against
  80 ps and its insertion with 425.8 ps against 450 ps at SS, where E19
  read 79.1 and 446.5 ps, so the margin depends on the tree that a run
  gets.
- The top's mutant bar at a release is not met: in S81 the locked
  testbench alone catches 23 of 30 (76.7% against 85%), and 26 of 30 with
  the three extra benches, which count only outside a release. The draw
  moved with the register path's RTL (S75 had 26 of 30 by the locked
  testbench alone). Survivors 15, 18, 25 and 33 are not answered by a
  test: by reading of the RTL, 18 and 33 change only a macro's read or chip
  enable while its data is unused (earlier runs set 33 aside after a short
  proof), which is not a proof, and 15 and 25 are not studied. In control
  logic 17 of 20 are caught (survivors 97, 98 and 100).
- The gate's stagger can offer the lane of the next page's requested line
  its command up to 14 cycles after the gate opens when it is one line
  behind lanes that have finished, and lanes level at the gate's opening
  start up to 21 cycles apart (design review, R13-4). The page rate is not
  changed; the requested line's return can be a few cycles later.
- The bound check of the lane's input (`bound_stop`) reaches the input
  buffer's bank read enable by a long path (+132 ps at placement, design
  review R14-2); it has margin but no register.
- The locked testbench's `+test=resets` can sample the ports in the very
  time step in which `rst_n` falls. One RTL variant of release 1.1 failed on
  it (run S47); the RTL as released passes, but any change of the block's
  cycle timing can meet it again.
- The directed reset test RST resets the core at four points of a page
  only (Kington-DCMP directed return tests, section 4.1); the directed
  stimuli D3 and D4 are not reached.
- The extra bench's check is relative (requests of one page and lane,
  first returns within 3 cycles of each other), since the specifications
  give no latency bound for the requested line, and it rests on lines in
  error being held lines, which the interface specification does not say
  in words (Kington-DCMP requested line bench, section 1).
- The top's tree stage does not repeat across checkouts. The ECO stage has
  closed every tree seen on release 1.1's placement (E14 to E19); another
  checkout may give another tree.
- Input left over after a match that fills a sub-block puts no line in error
  and is not counted (section 13 c). The top reads a lane's `stat_error`
  pulse only to take its `COPY_WINDOW` figure, so a lane mutant of that
  pulse's reset, which adds a take after reset, still survives.
- The memory skid raises its ready while its spare entry is full and its
  head is held, which would lose a beat; it holds only because a lane
  never holds the skid's head two cycles in a row (design review, R16-3).
- Mutant survivors of the lane (S78, as S74): 9 and 16 in lane 0's requested-line
  FIFO, 13 (the status pulse above) and 25 (a constant of the planner's
  first-entry memory), and 93, 96, 105 and 108 in control logic. 93 and 96
  only change which history word is read early, which the read schedule
  model shows to make no difference on 20,228 streams but which is not
  proven (run record "Clean rebuild and release 1.0", section 4); the
  others are not studied further. Both bars are met.

## Targets against measured results

The table compares each target of the specification with the figure
measured on the build of commit 20a68c1 (lane run L24, top run T32 after
its ECO stage's run E21, sign-off runs S78, S79 and S81), and names the run
that gave it. The last column gives release 1.0.2's figure from the build of
daac3dc (runs L17, T15, E7, S43, S44) where it differs.

| Target | Limit | Build of 20a68c1 | Run | Release 1.0.2 |
|---|---|---|---|---|
| Lane setup at SS, extracted | WNS at least 0 | +0.3 ps, TNS 0 | L24, S78 | +5.7 ps |
| Lane hold at FF, extracted | at least 0 | +3.4 ps | L24, S78 | +1.8 ps |
| Top setup at SS, lanes as their views | at least 0 | +19.3 ps, TNS 0 | E21, S79 | +18.6 ps |
| Top hold at FF, lanes as their views | at least 0 | +5.1 ps | E21, S79 | +3.1 ps |
| Flat setup and hold across both levels | at least 0 | pass: setup +0.2 ps (func, SS), hold +3 ps (func, FF); `shift` setup +740 ps, hold +26 ps (SS) | L24, E21 | +4 ps, +3 ps |
| Lane routing | no DRC | 0 violations, no overflow | L24, S78 | same |
| Top routing | no DRC | 0 violations, no overflow | E21, S79 | same |
| SLVT share | at most 28% of logic cells | lane 12.6%, top own 0%, flat 9.2% | L24, E21 | 13.0%, 0%, 10.8% |
| Lane clock skew and insertion at SS | 60 ps, 250 ps | 26.1 ps, 212.3 ps; history read clocks late by design | L24 | 31.0 ps, 216.3 ps |
| Top clock skew and insertion at SS | 80 ps, 450 ps | 63.5 ps, 425.8 ps (FF: skew 40.1 ps) | E21 | 68.0 ps, 413.8 ps |
| Top utilization, cells and macros | at most 78% (75% up to release 1.0.2) | 76.6% | E21 | 71.4% |
| Top static IR drop, top share | 1.5% | 0.95% on VDD and 1.16% on VSS (estimate) | E21, S79 | 0.96%, 1.15% |
| Static IR drop, lane share | 0.5% | 0.34% (estimate) | L24, S78 | 0.34% |
| Lane starting utilization | 53% +/- 2 | 183.654 x 95.04 um (frozen), 54.5% (54.8% with taps) at the floorplan | L24 | 54.8% at placement |
| Top outline, channels between lanes | at most 12 um | 388.224 x 290.88 um (frozen), 10.458 um | E21 | 10.458 um |
| Withdrawn 128x64 shape | in no netlist or DEF | none, checked at every stage | L24, T32, E21 | none |
| Page period, sustained run | at most 128 cycles | 128.0 | S79 | 128.0 |
| Page period, bank-pair streams of the review's case R1 | at most 128 cycles (32 bytes a cycle) | 128.0 and 128.0 (goals of the top's configuration, met) | S79 | 189.8 and 190.4 |
| Page period, far-aligned stream | at most 128 cycles | 128.0 | S79 | 128.1 |
| Lane decode rate, sustained run | at least 8 bytes a cycle | 8.00 | S78 | 8.00 |
| Short-token and far-straddle rates | at least 8 bytes a cycle | 8.00, 8.00 | S78 | 8.00, 8.00 |
| History round trip | at most 5 cycles | 5 | S78 | 5 |
| Line and branch coverage | at least 90% | lane 99.1%, 97.6%; top 99.2%, 98.2% | S78, S81 | lane 99.1%, 98.1%; top 99.2%, 98.6% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | lane 26 of 30, 16 of 20; top 26 of 30 and 17 of 20 with the three extra benches (S79, without the two newest: 24 of 30); 23 of 30 by the locked testbench alone (76.7%, below the release bar) | S78, S79, S81 | lane 28 of 30, 16 of 20; top 26 of 30, 20 of 20 |
| Lane cell count | limit 76,000 | 58,186 synthesized, 62,712 placed and routed | L24 | 56,228, 61,622 |
| Top own cell count | limit 90,000 | 86,167 synthesized, 93,778 placed and routed | T32, E21 | 44,366, 50,241 |
| Power, sustained workload at TT | reported | lane 70.8 mW, top 392.6 mW with the lanes (estimates: abstract SRAM models) | S78, S79 | 70.4 mW, 373.3 mW |

## Project checks

These scripts cover what the sign-off command does not measure. Each was
seen to fail on a bad input (in `tests/cases/` or named in its help or
README). The results are those of `make signoff THREADS=8` on the build of
commit 20a68c1 (runs L24, T32 with its ECO run E21): `15 passed, 2 failed`. The two failed steps are the top's sign-off run S79 (mutants, section "Status") and the four-state simulation with the lane's netlist.

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make check-scan-lane check-scan-top` | lane pass: 2 chains, 8,017 scan flops, 5,011 cycles, 446 s; top pass: 16 chains, 47,768 scan flops, only the 10 reset synchronizer flops off the chains, 5,011 cycles, 4,428 s |
| Four-state simulation | `make check-four-state` | FAIL: passes on the RTL (3 s); with the lane's final netlist in place of its RTL the run did not end within its 1,800 s limit, so the top's netlist was not simulated. Unwritten planner entries without reset keep their power-up unknown, and gate pessimism turns it into an unknown planner position that is constant for every value of those entries (design review, R15-4) |
| Bench against macros that lose read data | `make check-read-hold` | pass, all 11 runs (512 s) |
| Directed tests of the return path | `make check-directed` | pass: 9 passed, 0 failed, D3 and D4 stimuli unreached (84 s); FL2 and the gate test with no batch above 128.5 cycles a page |
| Lane restart bench | `make check-restart` | pass: 3 runs (373 s) |
| Lane input bench | `make check-lane-input` | pass: 203 runs (97 s) |
| Register port split at the core reset | `make check-register-reset` | pass: 6 checks, 1,600 trials in each of three phases, no hang and no mixed read data (124 s) |
| `COPY_WINDOW` after decode errors | `make check-copy-window` | pass: both parameter sets, 16 trials each (98 s) |
| Flat timing across the hierarchy | `make check-flat-timing` | pass: `func` at SS setup +0.2 ps, hold +26 ps; `func` at FF setup +132 ps, hold +3 ps; `shift` at SS setup +740 ps, hold +26 ps; no unannotated net |
| SLVT share | `make check-slvt` | pass: lane 12.6%, top own 0%, flat 9.2% |
| Utilization, skew, insertion | `make check-clocks-lane check-clocks-top` | lane pass (58.8%, skew 26.1 ps, insertion 212.3 ps at SS, history read clocks late within their window of 30 to 130 ps; FF 19.7 ps); top pass (utilization 76.6% against 78%, skew 63.5 ps, insertion 425.8 ps at SS; FF 40.1 ps) |
| Channel widths | `make check-channels` | pass: 10.458 um between the lanes |
| Macro shapes in every netlist and DEF | `make check-shapes` | pass: 38 netlists and DEFs of both levels, none with the withdrawn shape |

## Using the repository

The repository needs the machine's EDA tools on the PATH: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3,
and the `signoff` command, which is the project's sign-off tool. `make model`
also needs the Debian package `rumur`. The build folder `build/` is created by
the flow; it may be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command, ending with `5 passed, 0 failed`: the reference and cycle models' self-tests, the four-state simulation and the register reset and copy window benches (about 4 minutes together at 4 threads, beside the steps that follow), then side by side the sign-off of the top's RTL and testbench (lock, design, bench, coverage, mutants), that of the lane (lock, design, bench), and the lane through placement with its checks and the early constraint checks of both levels. From a fresh clone of commit 0258f2b with 4 threads a step it took 26 minutes 13 seconds (models 27 s, four-state 4 s, top 1,573 s, flow 1,329 s, lane 349 s), on a machine that also ran two single-thread simulations; release 1.0.2's measurement was 21 minutes. The top's step sets the time: its checks run side by side and the last to end is the sign-off command's mutant check (at 1,571 s; coverage at 1,249 s, the bench at 516 s), which the project does not change. The aim of 20 minutes is not met; more threads for that step are the way left untried. The two benches were added after that measurement, and `make ci` has not been timed with them |
| `make` | both levels to GDS with the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/dcmp_lane/views` and `build/dcmp/views` |
| `make signoff THREADS=8` | both levels to GDS and views, a whole `signoff run` of each level and the project checks; the lane's sign-off runs beside the top's flow. From an empty build folder it took 2 hours 41 minutes on 15 cores for release 1.0.2, 5 hours 15 minutes for release 1.1's build, and about 4 hours 26 minutes for the working build of 20a68c1 (its lane's flow, 57 minutes, run first with `make lane-views THREADS=8`, then `make signoff THREADS=8`, 3 hours 29 minutes); the flows repeat exactly only at the same thread count, and the releases were built with 8. The clock tree stages of both levels also depend on the checkout's folder (run record "Divergence at the tree stage and release 1.0.2", section 2, and "Free-list return path and command gate", section 16) |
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
| Kington-DCMP register reset edge test | `tests/register_reset/README.rst` |
| Kington-DCMP copy window test | `tests/copy_window/README.rst` |
