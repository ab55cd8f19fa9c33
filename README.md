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

![Routed top level with the four lanes (run T4)](doc/images/dcmp_routed.png)

The placed lane (run L9) is in `doc/images/dcmp_lane_placed.png`.

## Status

The RTL is frozen at commit 19a81ab (design specification, section 15). Both
levels have been taken to GDS and through a whole `signoff run`. The figures
come from the runs named in the tables (runs table and records in `runs/`).
The lane's database (run L9) is built by the flow of commit 9995940. The
top's (run T4) was built by the same flow on the views of the earlier lane
run L7, with the detailed router stopped after 10 rounds
(`DRT_END_ITER=10`), and its GDS was streamed by the script of commit 2f9dcad
with the lane of run L9 merged in. `make` from this commit builds the top on
the views of run L9 and lets the router run to its end, so its top will not
equal run T4 in every cell.

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command at every level is sign-off. The lane's last whole run (S9) ends
SIGNOFF OPEN, and so does the top's (S11), every miss listed in
`signoff/pending`.

Closed:
- Specification, interface specification, design review, integration notes,
  two Murphi models, reference model and generated test pages.
- RTL of both levels, frozen, with every macro read taken in the cycle after
  the read (the bench passes against macro models that lose their read data,
  `scripts/read_hold_sim`).
- The lane routed and closed at 1.0 GHz on the flow's extraction (run L9):
  setup +28.6 ps at SS, hold +9.9 ps at FF, no DRC from the router, and its
  whole sign-off run passes every layout, timing and deck check (run S9).
- Every scan chain of both levels shifts end to end in simulation, no
  control output is unknown after reset, the SLVT share is met at both
  levels, and the lane meets its clock targets.

Open (each is listed in `signoff/pending` or below):
- The testbench's far-pair rate check fails: lane 2 takes 129 cycles on a
  page of 8-byte far-match pairs, where the specification expects 128. With
  one run failing, coverage and mutants are not measured, and gatesim fails
  on that run alone.
- The lane's decode rate on the sustained run: 7.94 bytes a cycle against at
  least 8.
- The lane's final netlist is not proved equal to its RTL for 1,043 registers
  and the history banks' read ports, although it is proved equal to the
  synthesized netlist and the bench passes on both. The cause is not known.
- The lane's static drop is 0.58% against its 0.5% share.
- The top's return buffer macros lie on their side, and the router left
  7,597 M4 violations (one a short) at their pins (run T4). Upright macros
  need a power grid that reaches them, which two tries did not give (run
  T5, `runs/first_full_pass.rst`).
- The top's static drop is 3.0% against its 1.5% share, and the deck finds
  170 M6 and M7 shapes over the maximum width in the top.
- Flat timing across both levels misses setup by 23 ps on paths into a
  lane's input buffer, through the lane's own hold buffers.
- The top's own cells are 52,292 against the plan's 15,000.

## Targets against measured results

The table compares each target of the specification with the figure
measured, and names the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup at SS, extracted | WNS at least 0 | +28.6 ps, TNS 0 | L9, S9 |
| Lane hold at FF, extracted | at least 0 | +9.9 ps | L9, S9 |
| Top setup and hold, extracted, lanes as their views | at least 0 | +11.4 ps setup, +5.2 ps hold | T4, S11 |
| Flat setup and hold across both levels | at least 0 | -23 ps setup (5 paths into `u_lane2`), +5 ps hold | L9, T4 |
| Lane routing | no DRC | 0 violations, no overflow | L9 |
| Top routing | no DRC | 7,597 M4 violations after 10 router rounds | T4 |
| SLVT share | at most 28% of logic cells | lane 16.7%, top own 0% | L9, T4 |
| Lane clock skew and insertion at SS | 60 ps, 250 ps | 35.1 ps, 197.7 ps | L9 |
| Top clock skew and insertion at SS | 80 ps, 450 ps | 86.7 ps, 373.0 ps | T4 |
| Top static IR drop, top share | 1.5% | 3.0% on VDD, 2.9% on VSS | S11 |
| Lane starting utilization | 53% | 53.3% with taps, 126.468 x 95.04 um | L9 |
| Top outline, channels between lanes | at most 12 um | 273.6 x 272.448 um, 10.044 um | T4 |
| Static IR drop, lane share | 0.5% | 0.58% on VDD and VSS | S9 |
| Withdrawn 128x64 shape | in no netlist or DEF | none, checked at every stage | L9, T4 |
| Page period, sustained run | at most 128 cycles | 128.0 | S8 |
| Lane decode rate, sustained run | at least 8 bytes a cycle | 7.94 | S8 |
| History round trip | at most 5 cycles | 5 | S8 |
| Lane cell count | planned 25,000 (limit setting 50,000) | 41,602 routed, 37,750 synthesized | L9 |
| Top own cell count | planned 15,000 (limit setting 30,000) | 52,292 routed | T4 |

## Project checks

These scripts cover what the sign-off command does not measure. Each was
seen to fail on a bad input (in `tests/cases/` or named in its help).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make check-scan-lane check-scan-top` | pass: lane 2 chains of 2,087 flops (L9); top 16 chains, 25,773 scan flops, only the 10 reset synchronizer flops off the chains (T4) |
| Four-state simulation | `make check-four-state` | pass on the RTL and with the lane's final netlist (L9) |
| Bench against macros that lose read data | `make check-read-hold` | fails on the far_pairs run only, as the plain bench does |
| Flat timing across the hierarchy | `make check-flat-timing` | fails: -23 ps setup on 5 paths into `u_lane2`, and 2,460 drivers without parasitics (L9, T4) |
| SLVT share | `make check-slvt` | pass: lane 16.7%, top own 0%, flat 12.8% |
| Utilization, skew, insertion | `make check-clocks-lane check-clocks-top` | lane pass (L9); top fails on skew (86.7 ps) and utilization (78.5%) (T4) |
| Channel widths | `make check-channels` | fails: it counts the spine beside the upright header macros (14.4 and 15.6 um) as a channel, which the specification does not |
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
| `make ci` | the test command (about 16 minutes on 4 threads from a fresh clone, ending with `4 passed, 0 failed`): reference model self-test, sign-off of the RTL and testbench (lock, design, bench, coverage, mutants), the lane through placement with its checks, the early constraint checks of both levels, and the four-state simulation |
| `make` | both levels to GDS with the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) in `build/dcmp_lane/views` and `build/dcmp/views` |
| `make signoff` | everything `make` builds, a whole `signoff run` of each level, then the project checks |
| `make cases` | regenerates the test pages in `tests/cases/` and fails if they differ |
| `make model` | the two Murphi models (outside CI) |

`DRT_END_ITER` stops the detailed router after that many rounds; run T4 was
routed with 10.

## Documents

| Document | File |
|---|---|
| Kington-DCMP interface specification | `doc/interface.rst` |
| Kington-DCMP design specification | `doc/plan.rst` |
| Kington-DCMP design review | `doc/design_review.rst` |
| Kington-DCMP integration notes | `doc/integration.rst` |
| Runs table and run records | `runs/` |
