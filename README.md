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

![Placed top level with the four lanes as abstracts (run T2)](doc/images/dcmp_placed.png)

The placed lane (run L5) is in `doc/images/dcmp_lane_placed.png`.

## Status

Figures come from the RTL and flow of commit c713a80 and the runs named in the
table (run table and records in `runs/`).

Closed:
- Specification, interface specification, design review table, integration
  notes and two Murphi models (`make model`, no error found).
- Full RTL of both levels with all 34 macros on released shapes, and a
  self-checking testbench of eleven runs that passes under the sign-off
  command's bench check, with 90% line and branch coverage met.
- Both levels through placement at 1.0 GHz, timing met at SS with ideal clocks:
  lane WNS +37.4 ps (run L5), top WNS +18.2 ps with the lanes as abstracts
  (run T2). The early sign-off runs pass on the placed lane (run S3) and on
  the synthesized top (run S5).

Open (each is listed in `signoff/pending`):
- The lane's decode rate: 7.94 bytes a cycle against at least 8.
- Mutants: 24 of 30 caught against 26 needed.
- Clock trees, routing, GDS, hand-off views and every layout, timing and deck
  check of a whole sign-off run: the flow ends at placement.
- The lanes rely on the 64x64 macro holding its read data while its read
  enable is low, which its views do not promise.
- Project scripts not written yet: scan shift simulation, four-state
  simulation, flat timing.

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command at every level is sign-off.

## Targets against measured results

The table compares each target of the specification with the figure
measured, and names the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS at least 0 | lane +37.4 ps, top +18.2 ps at placement, ideal clocks | L5, T2 |
| Hold at SS and FF | at least 0 | not measured after a clock tree; lane -7.2 ps at placement, unrepaired | L5 |
| Host, memory, register port budgets | 650, 450, 4,000 ps | constrained in both modes; the early checks pass | S3, S5 |
| SLVT share | at most 28% of cells | lane 20.8%, top 0% at placement | L5, T1 |
| Lane starting utilization | 53% | 53.2% | L5 |
| Lane pins and layers | spine-facing edge, M1 to M6 | south edge, M1 to M6, floorplan check passes | L5 |
| Top pins, layers, channels | host west, memory east, register south; M7, M8/M9 power; channels at most 12 um | as required, channels 10.152 um | T2 |
| Static IR drop | 2% per rail (1.5% top, 0.5% lane) | not analysed; lane estimate 0.59% at SS with Liberty macro power | L4 |
| Withdrawn 128x64 shape | in no netlist or DEF | none, checked at every stage | L5, T2 |
| Page period, sustained run | at most 128 cycles | 128.0 | S4 |
| Lane decode rate, sustained run | at least 8 bytes a cycle | 7.94 | S4 |
| History round trip | at most 5 cycles | 5 | S4 |
| Lane cell count | planned 25,000 (limit setting 50,000) | 37,582 at placement | L5 |
| Top own cell count | planned 15,000 (limit setting 30,000) | 44,289 at placement, with buffers | T2 |

## Open items

Known limits of the plan, measured by `+test=short_tokens`: far matches of
10 bytes whose sources straddle three words run at 5.57 bytes a cycle, and
tokens of 4 literals and a 5-byte match at 6.74, because two history banks
and a two-segment merge cannot do more (design review, later cases 1 and 2).

The top's own logic is larger than planned, mostly because the four-beat
landing FIFOs that fix the memory-burst case hold about 4,100 flops and every
wide register has an enable multiplexer. Clock gates would remove most of
those multiplexers and are not used yet.

A flow-only timing mode leaves `scan_en` free so that shift paths get hold
repair, and there paths from `scan_en` carry a multicycle of 10. The
sign-off modes hold `scan_en` at 0 (functional) or time it at 10 ns (shift),
so they contain no such exception.

## Using the repository

The repository needs the machine's EDA tools on the PATH: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, KLayout's Python module in `$PYTHON_EXE`, and the
`signoff` command, which is the project's sign-off tool. `make model` also
needs the Debian package `rumur`. The build folder `build/` is created by the
flow; it may be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 27 minutes on 4 threads from a fresh clone, ending with `3 passed, 0 failed`): reference model self-test, sign-off of the RTL and testbench (lock, design, bench, mutants), the lane flow through placement with its checks, and the early constraint checks of both levels |
| `make cases` | regenerates the test pages in `tests/cases/` from the reference model and fails if they differ from the committed ones |
| `make lane-place`, `make top-place` | each level through placement |
| `make model` | the two Murphi models of the return ordering and the header cache (outside CI) |
| `make signoff` | every level, then a whole `signoff run` of each |

## Documents

| Document | File |
|---|---|
| Kington-DCMP interface specification (ports, registers, format, transfer rules) | `doc/interface.rst` |
| Kington-DCMP design specification (units, pipelines, floorplan, clocks, power) | `doc/plan.rst` |
| Kington-DCMP design review | `doc/design_review.rst` |
| Kington-DCMP integration notes | `doc/integration.rst` |
| Runs table and run records | `runs/` |
