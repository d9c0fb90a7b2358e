# Jinjali-AMQ

Jinjali-AMQ is the active-message aggregation queue of a graph-processing NIC.
Eight compute tiles send it 64-bit active messages; it packs them into
segments by destination node and handler class and sends each segment to the
NIC transmit pipe as a burst on a 256-bit egress bus. The top level `amq`
holds four hardened slices `amq_slice` (16 destinations each, four
`fakeram_256x64` each) and four `fakeregfile_128x64` staging lanes, and is
built in the ASAP7 kit at 1.08 GHz (925.9 ps), to be raised to 1.125 GHz
(888.9 ps) by timing ECO.

![amq placed](runs/amq_placed_small.png)

The placed top (run "top, current RTL" in [runs/runs.rst](runs/runs.rst)):
four slices in a row, staging register files in the north band, ingress and
broadcast registers in the south band.

## Targets and results

Figures come from commit `ed00191` (placement, bench, models; the top's
placement was rebuilt with the same figures at `b2a62b2`) and `5fa32ba` (slice
clock tree) as each row says. No level is signed off: the slice does not
route yet, and no full `signoff` run has been made.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 925.9 ps | placed, ideal clocks: slice WNS +40.0 ps, top +41.1 ps, TNS 0 | runs.rst, "slice, current RTL", "top, current RTL" |
| core clock, ECO | 888.9 ps | not started | |
| throughput | 3.5 messages per cycle | 3.87 (bench `workload`), 3.82 (transaction model, depth 4) | `signoff --only bench`; `make model` |
| ingress to SRAM write | 8 cycles | isolated messages at most E+6; under the workload offered at 3.5 per cycle mean 9.8, maximum 598 cycles | `tests/latency/run` |
| slice cells | about 20,000 | 20,263 after synthesis, 21,832 after repair | runs.rst, cell counts |
| top cells | about 17,000 | 18,701 after synthesis, 20,060 after repair | runs.rst, cell counts |
| SLVT share | at most 32% | slice 7.1%, top 3.7% (placed) | `build/*/reports/place_summary.txt` |
| slice utilization | 53% routed | 43.9% placed, 48.2% after the clock tree and hold repair (`5fa32ba`) | runs.rst |
| channels between slices | at most 12 um | 9.99 um | floorplan |
| top aspect ratio | about 1.3:1 | 362.34 x 278.91 um, 1.30:1 | floorplan |
| slice insertion delay, skew | 350 ps, 80 ps | slow corner 288.5 to 349.6 ps, skew 61.1 ps; fast 163.8 to 222.1 ps, skew 58.3 ps (`5fa32ba`) | runs/slice_clock_tree.rst |
| slice after the clock tree | 925.9 ps | setup -14.0 ps, hold -8.3 ps at the slow corner (`5fa32ba`) | runs/slice_clock_tree.rst |
| top insertion delay, skew | 595 ps, 100 ps | not measured (needs the routed slice's views) | |
| slice routing | no overflow, no DRC | global route leaves 60 gcells of overflow at producer 7's pins (`5fa32ba`) | runs/slice_route_congestion.rst |
| static IR drop | 3% (0.6% slice + 2.4% top) | not run yet | |
| port budgets, constraints | locked limits | `signoff run --early` passes at both levels (SIGNOFF PARTIAL, no failed item) | CI |
| bench, coverage, mutants | signoff bars | all 11 runs pass; coverage 100% lines, 98.5% branches; mutants 29 of 30 and 20 of 20 (`9a09c01`) | `signoff --only design,bench,coverage,mutants` |
| scan chains | every flop but the reset synchronizer on a chain | slice 4 chains of 1259 to 1260 flops, top 3 core chains of 1401 to 1402 and a fabric chain of 187; every chain shifts exactly (`6fcccb9`) | `make scan-check` |
| no unknown control output after reset | Icarus, four-state | passes, 612 core and 228 fabric cycles (`6fcccb9`) | `make x-check` |

## What is closed and what is open

Closed: the specification (Jinjali-AMQ interface and Jinjali-AMQ implementation
plan, in `doc/`), the models (`make model`, described in Jinjali-AMQ models), the RTL of both levels, the self-checking
testbench, the constraints of both levels and modes, and the flow of both
levels through placement with scan flops stitched into chains.

Open: slice routing (global route overflows where producer 7's pins end
1 um from the south-east corner; the pin stage must end the last slot short of
the corner or spread the ingress flops), the slice's setup and hold after the
tree, the top's clock tree and routing, GDS, hand-off views, the full sign-off
runs, RTL freeze, coverage in CI and the 888.9 ps ECO. The flow's route, fill,
GDS and view stages are written but have not produced a routed database.
`signoff/pending` lists what is open against the locked limits; no full
`signoff` run has been made yet.
One mutant survives: it changes the reset value of a lane's stream slot
register, which is written at every stream's first word before it is read, so
no test at the pins can see it.

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | bench and mutants at both levels, the latency harness, the slice flow through global placement with its floorplan and constraint checks, and `signoff run --early` at both levels |
| `make model` | the Murphi models and the transaction model (outside CI, about 5 minutes) |
| `make place` | both levels from RTL to placement, the top against views of the placed slice |
| `make scan-check`, `make x-check` | scan shift through every chain of the placed netlists; unknowns after reset |

The project needs these tools: `signoff` (the machine's sign-off command,
which judges every level), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, rumur (installed by `make model` from Debian if missing), and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and can be removed; `make` rebuilds it from the
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `amq_pkg.sv` holds `INTAKE_DEPTH` |
| `sim/` | simulation models of the two memory macros |
| `tb/` | the top-level testbench |
| `tests/` | the latency harness and the project's own checks |
| `model/` | Murphi models and the transaction model |
| `constraints/` | SDC of each level, with the mode from `SIGNOFF_MODE` |
| `flow/` | synthesis and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, models and design review |
| `runs/` | table of runs, run records and layout pictures |
