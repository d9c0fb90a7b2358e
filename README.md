# Jinjali-AMQ

Jinjali-AMQ is the active-message aggregation queue of a graph-processing NIC.
Eight compute tiles send it 64-bit active messages; it packs them into
segments by destination node and handler class and sends each segment to the
NIC transmit pipe as a burst on a 256-bit egress bus. The top level `amq`
holds four hardened slices `amq_slice` (16 destinations each, four
`fakeram_256x64` each) and four `fakeregfile_128x64` staging lanes, and is
built in the ASAP7 kit at 1.08 GHz (925.9 ps), to be raised to 1.125 GHz
(888.9 ps) by timing ECO.

![amq routed](runs/amq_routed_small.png) ![amq_slice routed](runs/amq_slice_routed_small.png)

The routed top of clean build 7 (record "Clean build, seventh run", in
[runs/](runs/runs.rst)): four slices in a row, staging register files in the
north band, ingress and broadcast registers and the clock trunk in the south
band, the AHB-Lite pins on the west edge beside the north band. Beside it,
the routed slice in the 53% outline (the same figures in clean builds 3 to
7): four SRAMs in two columns in the north half, ingress pins on the south
edge.

## Status

**Release 1.0.1 is commit `32618fd`**; the commits after it change only
documents, run records and `signoff/pending`. Against release 1.0 it
changes the top's RTL, so that a core reset clears each lane's whole egress
header at the third edge with its valid bit (in release 1.0 first, last and
length stayed set for one cycle with valid low), the global-route stage,
which now stops when a congested route leaves no report or one it cannot
parse (record "Global-route overflow count without its report"), and the
top's clock tree and repair after routing (record "Clean build, seventh
run"). The slice's RTL and its layout figures are release 1.0's.

Its figures come from clean build 7 (runs/clean_build_7.rst): one
uninterrupted `make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8` of `32618fd`
from a clean clone with an empty `build/` and an empty HOME (08:39 to
12:40, 4 h 1 min, every step passed). The 1.08 GHz base and the 1.125 GHz
ECO both give **SIGNOFF PASS** at both levels, in `make signoff` and with
`--release`, and every own check passes. Latency under load misses the
requirement's 8 cycles (mean E+9.8 under the workload at 3.5 per cycle); it
stays open in `signoff/pending` as a design limit, with the condition under
which the bound holds (see "What is closed and what is open").

* **Clean build 7**: slice 1 h 25 min, top 1 h 33 min, ECO slice 15 min,
  ECO top 38 min; **SIGNOFF PASS amq_slice** (28 checks), **amq_slice_eco**
  (29), **amq** (29; setup +8.1 ps at SS, hold +3.6 ps at FF) and
  **amq_eco** (30; setup +16.0 ps at 888.9 ps, hold +4.0 ps, 43 top cells
  resized, 0.162%); scan check, clock tree check, flat timing at both
  periods in both modes at every corner, targets at both periods, headroom,
  x-check and latency passed.
* **Release runs** (`signoff run CONFIG --release` in the project's
  checkout, so that the lock is judged too, on clean build 7's databases):
  **SIGNOFF PASS** `amq_slice` (29 checks), `amq_slice_eco` (30), `amq`
  (30) and `amq_eco` (31) (runs/release.rst).
* `runs/signoff.csv` holds release 1.0's recorded figures; the record check
  passes against them at all four configurations of clean build 7, whose
  top figures are in its record.

| configuration | build | verdict | open |
|---|---|---|---|
| `amq_slice` (base, 925.9 ps) | clean build 7 | SIGNOFF PASS, 28 checks; `--release` PASS, 29 with the lock | none |
| `amq_slice_eco` (888.9 ps) | clean build 7 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 | none |
| `amq` (base) | clean build 7 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 | none |
| `amq_eco` | clean build 7 | SIGNOFF PASS, 30 checks; `--release` PASS, 31 | none |

Release 1.0 (commit `5e964e0`, clean build 5, runs/release.rst) is
superseded: its top shows the one-cycle header fault at a core reset.

CI (`.ci/run` from a clean clone with an empty HOME, run on this machine)
passed on commit `32618fd` in 901 s beside the build, and on `008fcdd`, the
last commit with run records, in 788 s.

## Targets and results

Base is the 1.08 GHz build (925.9 ps), ECO its 1.125 GHz timing ECO (888.9
ps, record "Timing ECO, round 1"). Every figure comes from clean build 7 of
commit `32618fd` (see Status) and the run or check named in the last column;
"model" figures come from the transaction model.

| target | specification | base, 925.9 ps | ECO, 888.9 ps | build, run |
|---|---|---|---|---|
| slice setup and hold | slack at least 0 at every corner, both modes | setup +31.8 ps at SS, hold +6.1 ps at FF (pass) | setup +14.0 ps at SS, hold +6.0 ps (pass) | 7, sign-off slack |
| top setup and hold | the same | setup +8.1 ps at SS, hold +3.6 ps at FF (pass) | setup +16.0 ps at SS, hold +4.0 ps (pass) | 7, sign-off slack |
| flat timing across both levels | the same, every corner and mode | setup +25.9 ps at SS, hold +14.4, +3.6 and +11.1 ps at SS, FF and TT in func mode; shift passes at every corner (pass) | setup +14.0 ps at SS, hold +15.4, +4.0 and +11.1 ps at SS, FF and TT in func mode; shift passes at every corner (pass) | 7, `make flat`, `make flat-eco` |
| throughput | 3.5 messages per cycle | 3.87 (bench `workload`), 3.82 (transaction model) | in cycles, unchanged | 7, sign-off bench; `make model` |
| ingress to SRAM write | 8 cycles | isolated messages at most E+6; under load at 3.5 per cycle mean E+9.8, maximum E+598 (missed; the bound holds only under the condition in the interface specification, Pipeline and latency) | in cycles, unchanged | 7, `make latency`; runs/latency_under_load.rst |
| slice and top cells | about 20,000 and 17,000 (locked ceilings twice that) | 20,259 and 18,683 after synthesis | unchanged netlist | 7, sign-off size |
| ECO changes per round | at most 4% of a level's instances | n/a | slice 240, 1.01% (limit 951 cells); top 43 (0.162%, limit 1,059 cells) | 7, `make eco-count` |
| die area | slice at most 13,300 um2, top 93,300 um2 | 13,266 um2 and 90,584 um2 | frozen | 7, sign-off goals |
| slice utilization | 53% routed | 53.33% (`make targets`) | the same | 7, `make targets` |
| SLVT share | at most 32% per level and in all | slice 10.15%, top 2.92%, 8.58% in all | slice 11.16%, top 3.08%, 9.40% in all | 7, `make targets`, `make targets-eco` |
| channels between slices | at most 12 um | 10.01 um | frozen | 7, `make targets` |
| slice clock tree | insertion 350 ps, skew 80 ps, clock pin slew 60 ps at TT | insertion 329.9 ps, skew 60.7 ps at SS, clock pin slew 54.3 ps at TT (pass) | frozen; sign-off clocks pass | 7, `make clock-check`, sign-off clocks |
| clock tree across both levels | insertion 595 ps, skew 100 ps | insertion 565.9 ps, skew 77.6 ps at SS, flat (pass); the top's own check within targets at every corner (clock pin slew 30.3 ps at TT); sign-off clocks pass, port register skew included; the top pin to slice clock pin segment 251.8 to 253.7 ps against the plan's 245 ps share | insertion 566.1 ps, skew 76.2 ps at SS, flat (pass); sign-off clocks pass | 7, `make flat`, `make flat-eco`, `make clock-check`, sign-off clocks |
| slew | 320 ps | slice: none over (pass); top: none over (pass) | slice: pass; top: pass | 7, sign-off electrical |
| static IR drop | 3% per rail (0.6% slice, 2.4% top) | top 1.50%, slice 0.28% (worse rail); both levels added VDD 1.76%, VSS 1.72% | top 1.55%, slice 0.29%; both levels added VDD 1.82%, VSS 1.78% | 7, sign-off ir, `make targets`, `make targets-eco` |
| routing and decks | no overflow, no DRC or LVS error | routing, drc, lvs pass at both levels | routing, drc, lvs, frozen and equiv pass at both levels | 7, sign-off |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC | built at both levels | built at both levels, the ECO top on the ECO slice's abstract (sign-off macros passes) | 7, `make signoff`'s build steps (`make views`) |
| bench, coverage, mutants | sign-off bars | all runs pass; mutants 100% (slice, control 90%) and 96.7% (top, control 100%) | the same | 7, sign-off bench, coverage, mutants |
| scan | every flop but the synchronizer's first stage on a chain | every chain of both levels shifts its full length exactly (slice 4 chains of 1,259 to 1,260 flops, top 3 core chains of 1,401 to 1,402 and a fabric chain of 187), and the scan pin proof holds at both levels (pass) | n/a (the ECO changes no flop) | 7, `make scan-check` |

## What is closed and what is open

Closed: the specification, the models, the RTL of both levels (the slice's
frozen at `d6c815f`, the top's last changed in `0947bce`, where a core reset
clears the whole egress header with its valid bit), the testbench with coverage in CI, the constraints of both levels
and modes, the flow of both levels to GDS and views, the outline goals of
both levels, the top's supply drop (record "Top IR drop"), the repair on
extracted parasitics after routing at both levels (record "Top repair after
routing"), the ECO flow (record "Timing ECO, round 1"), the global-route
stage's overflow count (it stops on a missing, stale or unparsed report).
Both levels in both revisions are built by one uninterrupted `make signoff`
from a clean checkout and signed off, with `--release` too (clean build 7,
release 1.0.1). Also closed: the integration notes (doc/integration.rst) and the
project's own checks (scan shift and the scan pin proof, the four-state reset
check, the latency harness and its wait accounting, the clock tree check,
flat timing, the target checks, the ECO change count), each seen to fail on a
bad input.

Open, with its figure in `signoff/pending`, as the one requirement that
release 1.0.1 does not meet:

* latency under load: under the workload at 3.5 messages per cycle the mean
  from acceptance to SRAM write is E+9.8 and the maximum E+598, against the
  requirement's 8 cycles; the 8-cycle bound holds only under the condition in
  the interface specification (Pipeline and latency); most messages wait at
  the merge, which appends one message per slice per cycle, and the tail
  waits on full segments behind the flush (runs/latency_under_load.rst).

Surviving mutants: clean builds 1 and 2 left 3 of 30 "all" and 5 of 20
control mutants alive in the slice and 1 of 30 in the top. With the bench's
`+test=segments` and stronger pick-order check (record "Surviving mutants"),
clean build 3's slice runs killed 30 of 30 and 18 of 20, and the trial top's
29 of 30 (clean builds 4 and 5, on the same databases: the same) (runs/excerpts/bench_mutants.txt has the runs of `--only
bench,coverage,mutants`, which also gave 20 of 20 control at the top). Still
alive: the top's lane stream slot
reset value and the slice's intake entry 15 clock gate enable, both
equivalent at `amq` (record "Surviving mutants" gives the argument), and the
slice's `restamp[10]` stuck at 0, which only the 131,521-cycle
`make long-bench` run shows, over the bench's budget of a run.

Known weaknesses: the routed trunk reaches the four slice clock pins at
251.8 to 253.7 ps at SS, 6.8 to 8.7 ps after the plan's 245 ps share for
that segment (release 1.0: 243.1 to 246.9 ps), within the 595 ps of the
whole insertion (565.9 ps flat, clean build 7); the top's tree stage left
one leaf 55.5 ps after its aim in its last round, which follows a second
pass of leaf buffers beside far clock pins (the cause is not yet read); the
rebalance after routing moves late groups back by whole delay stages (the
latest, 48.8 ps late, by two), and the top's registers end at 520.4 to
565.9 ps at SS; the tree, global-route and view
stages still read the constraints before their parasitics, so their port
budgets count from a reference register chosen without wires (the repair
after routing, which sign-off follows, does not); the register block sits by
its pins in the north-west corner, not inside the 12 um west strip; a
`make signoff` takes about 4 hours on an idle machine (clean build 7: 4 h
1 min; slice 1 h 25 min, top 1 h 33 min, ECO top 38 min, the top's sign-off
runs 17 to 22 min) and writes about 12 GB into `build/`; a top detailed
route or ECO round (about 20 GB) beside another large run exceeds the
machine's 48 GB; the top's tree stage still aims its delay chains on
placement estimates, and the post-route stage corrects what routing moved
by more than 20 ps (record "Top port register skew").

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | bench, coverage and mutants at both levels, the latency harness, the four-state reset check, the slice flow through global placement with its floorplan and constraint checks, and `signoff run --early` at both levels |
| `make long-bench` | bench runs too long for the sign-off bench's budget of a run: the 131,521-cycle age counter wrap (about a minute with its build; outside CI) |
| `make model` | the Murphi models and the transaction model (outside CI, about 5 minutes) |
| `make place` | both levels from RTL to placement, the top against views of the placed slice |
| `make scan-check`, `make x-check` | scan shift through every chain and the scan pin proof (final databases by default); unknowns after reset |
| `make flat`, `make targets` | flat timing across the hierarchy from the sign-off outputs; SLVT share, slice utilization, channel width and the IR split |
| `python3 flow/route_map.py guides FILE` or `drc FILE` | maps of a level's global-route demand by layer (from its guides) and of the detailed router's violations (from a report it wrote) |
| `make -C flow headroom-amq_slice`, `headroom-amq` | setup of a routed level at the ECO's 888.9 ps, slow corner, with the failing endpoints and the instances on their paths |
| `make views` | hand-off views of both levels: the base in `build/LEVEL/views/`, the 888.9 ps ECO's in `build/eco/build/LEVEL/views/` (through `eco/Makefile`) |
| `make eco` | the 888.9 ps ECO of both levels from their routed base databases (`eco/Makefile`) |
| `make eco-count` | cells that each ECO round changed, from its sign-off report, against 4% of the level's instances |
| `make flat-eco`, `make targets-eco` | flat timing and the target checks on the ECO's sign-off outputs |
| `make signoff` | both levels to GDS and views, the ECO of both, `signoff` on the four configurations, then every own check and the headroom report, two steps at a time (`SIGNOFF_JOBS`); each step's times and status in `build/status` (4 h 1 min in clean build 7; outside CI) |
| `openroad -python -exit flow/route_detours.py DB.odb` | nets whose global-route guides run far beyond their pins' half perimeter (a report) |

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
| `eco/` | the timing ECO at 888.9 ps: its round script and `eco/Makefile`, which runs the flow's stages in `build/eco` on the routed base databases |
| `signoff/` | sign-off configurations of both levels, base and ECO, locked limits and open items |
| `doc/` | specification, plan, models, design review and the integration notes |
| `runs/` | table of runs, run records and layout pictures |
