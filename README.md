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

![Routed top level with the four lanes (run T8)](doc/images/dcmp_routed.png)

The placed lane (run L10) is in `doc/images/dcmp_lane_placed.png`.

## Status

The RTL is frozen at commit 19a81ab (design specification, section 15), with
one later change for a failing test: the fetch's opening share
(`rtl/top/dcmp_fetch.sv`). Both levels have been taken to GDS and through
whole `signoff run`s. The figures come from the runs named in the tables
(runs table and records in `runs/`). The lane's database (run L10) was built
by the flow of commit 4c05c2c and the top's (run T8) by that of commit
aa8a18b, whose lane flow is the same, and `make` from this commit rebuilds
both.

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command at every level is sign-off. The lane's last whole run (S16) ends
SIGNOFF OPEN with 27 checks passed and only its decode rate goal open. The
top's last whole run (S17) ends SIGNOFF OPEN with 26 checks passed and
static drop, slew and levels open, every miss listed in `signoff/pending`.

Closed:
- Specification, interface specification, design review, integration notes,
  two Murphi models, reference model and generated test pages.
- RTL of both levels, with every macro read taken in the cycle after the
  read (the bench passes against macro models that lose their read data,
  `scripts/read_hold_sim`).
- Every bench run passes on the RTL and on both levels' netlists, with line
  and branch coverage over 98% and the mutant bars met at both levels.
- The lane closed at 1.0 GHz (run L10): setup +34.3 ps at SS, hold +10.4 ps
  at FF in sign-off, no DRC, its final netlist proved equal to its RTL,
  static drop 0.34%, and every other check of its whole run passed (S16).
- The top routed with no violation, the return buffer's macros upright, and
  closed timing with the lanes as their views: setup +16.2 ps at SS and hold
  +13.2 ps in sign-off (run T8), with routing, DRC, LVS, equivalence, slack
  and clock checks passing in its whole run (S17).
- Every scan chain of both levels shifts end to end in simulation, no
  control output is unknown after reset, the SLVT share is met at both
  levels, and both levels meet their clock targets.

Open (each is listed in `signoff/pending` or below):
- The lane's decode rate on the sustained run is 7.94 bytes a cycle against
  at least 8: four one-cycle history bank stalls in 160 sub-blocks, which a
  third word register in each bank would remove (design specification,
  section 6.3). The top's levels check stays open with it.
- The top's static drop is 2.08% on VDD and 1.53% on VSS against its 1.5%
  share, at SRAM clock buffers in the gaps between return buffer columns at
  the spine's north edge (S17).
- Seven top pins exceed the 320 ps slew limit at SS, up to 484 ps. Each
  drives a lane input pin from the spine over 18 to 27 fF of wire, and the
  repair at global route left them (S17). A repair on the routed database
  is the next step.
- Flat timing across both levels misses setup by 54 ps into a lane's input
  buffer, on those same slow lane input pins, where the lane's hold buffers
  sit ahead of its port buffer (runs L10, T8).
- The top's static drop is analysed with every M9 strap fed along its
  length; fed at bumps 50 um apart, an estimate gives about 13% (integration
  notes, section 4).
- Mutants that survive: 4 in the lane's draw (three look equivalent, one
  suppresses an early read without a visible cost) and 6 in the top's, which
  have no better test yet (run record `runs/closure_pass.rst`).
- The top's own cells are 63,763 against the plan's 15,000: 9,099 flops,
  15,948 repair and hold buffers and 26,373 other logic cells (run T8).

## Targets against measured results

The table compares each target of the specification with the figure
measured, and names the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup at SS, extracted | WNS at least 0 | +34.3 ps, TNS 0 | L10, S16 |
| Lane hold at FF, extracted | at least 0 | +10.4 ps | L10, S16 |
| Top setup and hold, extracted, lanes as their views | at least 0 | +16.2 ps setup, +13.2 ps hold | T8, S17 |
| Flat setup and hold across both levels | at least 0 | -54 ps setup (4 paths into `u_lane2`), +10 ps hold | L10, T8 |
| Lane routing | no DRC | 0 violations, no overflow | L10 |
| Top routing | no DRC | 0 violations, no overflow | T8 |
| SLVT share | at most 28% of logic cells | lane 16.1%, top own 0%, flat 11.7% | L10, T8 |
| Lane clock skew and insertion at SS | 60 ps, 250 ps | 24.4 ps, 188.8 ps | L10 |
| Top clock skew and insertion at SS | 80 ps, 450 ps | 59.9 ps, 375.1 ps | T8 |
| Top utilization, cells and macros | at most 75% | 74.6% | T8 |
| Top static IR drop, top share | 1.5% | 2.08% on VDD, 1.53% on VSS | S17 |
| Static IR drop, lane share | 0.5% | 0.34% on VDD and VSS | S16 |
| Lane starting utilization | 53% | 53.4% with taps, 124.308 x 95.04 um | L10 |
| Top outline, channels between lanes | at most 12 um | 269.568 x 290.88 um, 10.476 um | T8 |
| Withdrawn 128x64 shape | in no netlist or DEF | none, checked at every stage | L10, T8 |
| Page period, sustained run | at most 128 cycles | 128.0 | S16 |
| Lane decode rate, sustained run | at least 8 bytes a cycle | 7.94 | S16 |
| History round trip | at most 5 cycles | 5 | S16 |
| Line and branch coverage | at least 90% | lane 99.2%, 98.2%; top 99.3%, 98.7% | S16, S17 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | lane 29 of 30, 17 of 20; top 26 of 30, 18 of 20 | S16, S17 |
| Lane cell count | planned 25,000 (limit setting 50,000) | 41,175 routed, 37,304 synthesized | L10 |
| Top own cell count | planned 15,000 (limit setting 30,000) | 63,763 routed, 44,710 synthesized | T8 |

## Project checks

These scripts cover what the sign-off command does not measure. Each was
seen to fail on a bad input (in `tests/cases/` or named in its help).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make check-scan-lane check-scan-top` | pass: lane 2 chains of 2,084 flops (L10); top 16 chains, 25,761 scan flops, only the 10 reset synchronizer flops off the chains (T8) |
| Four-state simulation | `make check-four-state` | pass on the RTL and with the lane's final netlist (L10) |
| Bench against macros that lose read data | `make check-read-hold` | pass on all 11 runs (commit 7c99da4) |
| Flat timing across the hierarchy | `make check-flat-timing` | fails: -54 ps setup on 4 paths into `u_lane2`'s input buffer at SS in func mode; hold +10 ps; every driver with a load annotated (L10, T8) |
| SLVT share | `make check-slvt` | pass: lane 16.1%, top own 0%, flat 11.7% (L10, T8) |
| Utilization, skew, insertion | `make check-clocks-lane check-clocks-top` | pass: lane 56.5%, 24.4 ps, 188.8 ps (L10); top 74.6%, 59.9 ps, 375.1 ps (T8) |
| Channel widths | `make check-channels` | pass: 10.476 um between the lanes; the 90.432 um spine is reported, not judged (T8) |
| Macro shapes in every netlist and DEF | `make check-shapes` | pass |

## Using the repository

The repository needs the machine's EDA tools on the PATH: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3,
and the `signoff` command, which is the project's sign-off tool. `make model`
also needs the Debian package `rumur`. The build folder `build/` is created by
the flow; it may be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command (16 to 23 minutes on 4 threads from a fresh clone, ending with `4 passed, 0 failed`): reference model self-test, sign-off of the RTL and testbench (lock, design, bench, coverage, mutants), the lane through placement with its checks, the early constraint checks of both levels, and the four-state simulation |
| `make` | both levels to GDS with the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/dcmp_lane/views` and `build/dcmp/views` |
| `make signoff` | everything `make` builds, a whole `signoff run` of each level, then the project checks |
| `make cases` | regenerates the test pages in `tests/cases/` and fails if they differ |
| `make model` | the two Murphi models (outside CI) |

`DRT_END_ITER` stops the detailed router after that many rounds; run T4 was
routed with 10, runs L10 and T8 to the router's end.

## Documents

| Document | File |
|---|---|
| Kington-DCMP interface specification | `doc/interface.rst` |
| Kington-DCMP design specification | `doc/plan.rst` |
| Kington-DCMP design review | `doc/design_review.rst` |
| Kington-DCMP integration notes | `doc/integration.rst` |
| Runs table and run records | `runs/` |
