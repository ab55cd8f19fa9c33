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

![Routed top level with the four lanes, drawn without fill (run T13 after its ECO stage, run E3)](doc/images/dcmp_routed.png)

The routed lane (runs L15 and L16, identical) is in `doc/images/dcmp_lane_routed.png`.

## Status

**Release 1.0.1 is commit a46b6ba** (release 1.0 was commit dccb388). Every
figure below comes from a clean checkout of that commit and
`make signoff THREADS=8` on the build folder of its runs: lane run L16
(which repeats L15 exactly) with its whole sign-off run S37, top run T13
with the ECO stage's run E3 and its whole sign-off run S38, the project
checks of the same run, and the release runs S39 (lane) and S40 (top) with
`signoff run --release` (`runs/README.rst`, `runs/release_1_0_1.rst`).

- **`dcmp_lane`: SIGNOFF PASS** (S37, 28 checks passed; release run S39
  SIGNOFF PASS): setup +5.7 ps, hold +1.8 ps, static drop 0.34%, every rate
  goal at 8.00 bytes a cycle.
- **`dcmp`: SIGNOFF PASS** (S38, 29 checks passed; release run S40
  SIGNOFF PASS): setup +20.5 ps, hold +5.3 ps, static drop 0.96% on VDD and
  1.15% on VSS, 373.3 mW with the lanes (estimate).
- Project checks of the same run: `12 passed, 0 failed` (the two whole
  sign-off runs and the ten checks below), the top's scan shift simulation
  included (3,733 s).

- In the clean checkout the lock check has nothing to compare and reads N/A;
  the locked limits are the committed `signoff/*.limits.toml`, and the lock
  check passes in the working copy.

Only `SIGNOFF PASS` from the `signoff` command at every level, with the
project checks passing in the same run, is sign-off.

Since release 1.0:
- The top's clock tree feeds each SRAM's clock buffer from the branch level
  whose arrival best matches the registers' mean; the top's clock skew at SS
  fell from 80.2 ps (a 0.2 ps miss) to 71.3 ps.
- The top's sign-off, project checks and hand-off views read the ECO
  stage's database (`6_eco`). The ECO stage repairs hold on the final
  extraction and setup to 35 ps above the port budgets, because flat timing
  reads the host inputs up to about 15 ps tighter than the top's own timing
  (below, Open).

Closed:
- Specification, interface specification (every port and register, the
  outcomes where requests meet, each reset alone and its minimum length),
  design reviews, integration notes in tables, two Murphi models, the
  reference model, generated test pages and the cycle model of the history
  read schedule (`model/read_schedule.py`).
- RTL of both levels, every bench run passing; the bench covers resets at
  their minimum lengths, alone and together, in every cycle of a register
  transfer, and an access on every interface in the first cycle after reset.
- Both levels at 1.0 GHz in layout and sign-off, with no router violation,
  no overflow, no slew or capacitance miss and the static drop inside each
  level's share. The lane's history read clock is taken late as useful skew,
  and its last misses were closed by the final stage's threshold ECO; the
  top's last hold miss and its flat-timing margin by the ECO stage.
- The lane's Liberty views carry the derates, the input edge and the
  registers' clock tree path (`runs/view_correction.rst`), and flat timing
  across both levels passes.
- Hand-off views of both levels (section 5 of the integration notes).

Open:
- Streams whose far sources keep history banks 0 and 1 busy in every cycle
  (the review's case R1) decode each sub-block in 128 cycles but take 189.8
  and 190.4 cycles a page, because lines held behind the host order find no
  idle port to be read back (design specification, section 13 b). It stands
  in `signoff/pending` as `bench_page_cycles`; no RTL change has been tried.
- Input left over after a match that fills a sub-block puts no line in error
  and is not counted, and the top reads no lane's `stat_error` pulse
  (section 13 c). Lane mutant 12 (that pulse without its reset) survives
  for that reason.
- Mutant survivors: lane 12, 25, 93, 96, 104 and 106, top 13, 15, 22 and 34.
  104, 106 and the four of the top are shown equivalent, 25 differs only from
  a start state that no run has, and 93 and 96 only change which history word
  is read early, which the read schedule model shows to make no difference
  on 20,228 streams but which is not proven (`runs/release_1_0.rst`,
  section 4). Both bars are met.
- The top's flow and its sign-off count the port budgets from the mean
  clock arrival of the top's own registers, with each lane as its view, and
  so read the top's port paths up to about 15 ps easier than flat timing,
  which counts the lanes' registers (`runs/release_1_0_1.rst`, section 5).
  The ECO stage's 35 ps setup margin and the flat timing check cover it;
  the budgets' reference itself is unchanged.

## Targets against measured results

The table compares each target of the specification with the figure
measured, and names the run that gave it, all at commit a46b6ba. The top's
database is run T13 after its ECO stage (run E3).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup at SS, extracted | WNS at least 0 | +5.7 ps, TNS 0 | L16, S37 |
| Lane hold at FF, extracted | at least 0 | +1.8 ps | L16, S37 |
| Top setup at SS, lanes as their views | at least 0 | +20.5 ps, TNS 0 | E3, S38 |
| Top hold at FF, lanes as their views | at least 0 | +5.3 ps | E3, S38 |
| Flat setup and hold across both levels | at least 0 | setup +6 ps (func, SS), hold +5 ps (FF), both modes | L16, E3 |
| Lane routing | no DRC | 0 violations, no overflow | L16, S37 |
| Top routing | no DRC | 0 violations, no overflow | E3, S38 |
| SLVT share | at most 28% of logic cells | lane 13.0%, top own 0%, flat 10.8% | L16, E3 |
| Lane clock skew and insertion at SS | 60 ps, 250 ps | 31.0 ps, 216.3 ps; history read clocks 88 to 97 ps late by design | L16 |
| Top clock skew and insertion at SS | 80 ps, 450 ps | 71.3 ps, 412.8 ps; SRAM clock pins 369.2 to 406.8 ps, registers' mean 378.3 ps | E3 |
| Top utilization, cells and macros | at most 75% | 71.3% | E3, S38 |
| Top static IR drop, top share | 1.5% | 0.96% on VDD and 1.15% on VSS (estimate) | E3, S38 |
| Static IR drop, lane share | 0.5% | 0.34% (estimate) | L16, S37 |
| Lane starting utilization | 53% | 183.654 x 95.04 um, 54.8% at placement | L16 |
| Top outline, channels between lanes | at most 12 um | 388.224 x 290.88 um, 10.458 um | T13 |
| Withdrawn 128x64 shape | in no netlist or DEF | none, checked at every stage | L16, T13, E3 |
| Page period, sustained run | at most 128 cycles | 128.0 | S38 |
| Lane decode rate, sustained run | at least 8 bytes a cycle | 8.00 | S37 |
| Short-token and far-straddle rates | at least 8 bytes a cycle | 8.00, 8.00 | S37 |
| History round trip | at most 5 cycles | 5 | S37 |
| Line and branch coverage | at least 90% | lane 99.1%, 98.1%; top 99.2%, 98.6% | S37, S38 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | lane 28 of 30, 16 of 20; top 26 of 30, 20 of 20 | S37, S38 |
| Lane cell count | limit 76,000 | 56,228 synthesized, 61,622 placed and routed | L16 |
| Top own cell count | limit 90,000 | 44,366 synthesized, 49,648 at the clock tree, 50,193 placed and routed | T13, S38 |
| Power, sustained workload at TT | reported | lane 70.4 mW, top 373.3 mW with the lanes (estimates: abstract SRAM models) | S37, S38 |

## Project checks

These scripts cover what the sign-off command does not measure. Each was
seen to fail on a bad input (in `tests/cases/` or named in its help). The
results are those of `make signoff` at commit a46b6ba (runs L16, T13 with
its ECO run E3).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make check-scan-lane check-scan-top` | pass: lane 2 chains, 7,870 scan flops, 4,918 cycles in 603 s; top 16 chains, 40,545 scan flops, only the 10 reset synchronizer flops off the chains, 3,733 s |
| Four-state simulation | `make check-four-state` | pass on the RTL, with the lane's final netlist (106 s), and on the top's final netlist with the lanes' (132 s) |
| Bench against macros that lose read data | `make check-read-hold` | pass, all 11 runs (117 s) |
| Flat timing across the hierarchy | `make check-flat-timing` | pass in `func` and `shift` at SS and FF: setup +6 ps (func, SS), hold +5 ps (FF), no unannotated net |
| SLVT share | `make check-slvt` | pass: lane 13.0%, top own 0%, flat 10.8% |
| Utilization, skew, insertion | `make check-clocks-lane check-clocks-top` | lane pass (57.7%, 31.0 ps, 216.3 ps, late read clocks 88 to 97 ps in their window of 30 to 130); top pass (utilization 71.3%, skew 71.3 ps, insertion 412.8 ps at SS; FF 64.3 ps) |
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
| `make ci` | the test command (about 30 minutes on 4 threads from a fresh clone, ending with `4 passed, 0 failed`): reference model self-test, sign-off of the RTL and testbench (lock, design, bench, coverage, mutants), the lane through placement with its checks, the early constraint checks of both levels, and the four-state simulation |
| `make` | both levels to GDS with the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/dcmp_lane/views` and `build/dcmp/views` |
| `make signoff THREADS=8` | both levels to GDS and views, a whole `signoff run` of each level and the project checks; the lane's sign-off runs beside the top's flow. From an empty build folder it takes about 3 hours on 15 cores; the flows repeat exactly only at the same thread count, and the release was built with 8 |
| `make top-eco` | the ECO stage on the routed top: slew, capacitance, setup (35 ps margin) and hold repair on the extracted parasitics, then up to three passes of the detailed router; its database `6_eco` is the top's final one |
| `make pictures` | the layout pictures in `doc/images/` |
| `make cases` | regenerates the test pages in `tests/cases/` and fails if they differ |
| `make model` | the two Murphi models (outside CI) |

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
