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

The routed top of clean build 1 (record "Clean build" in
[runs/](runs/runs.rst)): four slices in a row, staging register files in the
north band, ingress and broadcast registers and the clock trunk in the south
band, the AHB-Lite pins on the west edge beside the north band. Beside it,
the routed slice of clean build 2 (record "Clean build, second run") in the
53% outline: four SRAMs in two columns in the north half, ingress pins on
the south edge.

## Status

Release 1.0 is not signed off. The SIGNOFF PASS verdicts so far are the
slice and the ECO slice of the flow at this commit, in a trial of the slice
alone (below); no clean build has given SIGNOFF PASS at any level. The figures
come from two clean builds, each `make signoff` from a clean clone with an
empty `build/` and an empty HOME, on 8 threads; every figure below names its
build.

* **Clean build 2**, commit `1459ee1` (record "Clean build, second run"):
  the slice and the ECO slice, built to GDS and views and signed off. The
  top's detailed route in that run was killed by the out-of-memory killer
  while a trial and two sign-off runs shared the machine, was resumed, and
  was stopped unfinished at the end of the working session. This build has
  no top, no ECO top and none of the own checks that read them.
* **Clean build 1**, commit `e336a63`'s flow (record "Clean build"): the top
  and the ECO top, and the checks across both levels. They were built on
  that build's slice, whose stamp clock tree was changed since (record
  "Slice stamp clocks", trial 3).

**The flow at this commit is not clean build 2's flow.** It adds trial 4 of
record "Slice stamp clocks": each segment stamp's clock gate is cloned, and
the gate and its clone each drive about half of the stamp's 17 flops. Built
from clean build 2's placement as a trial of the slice alone, that slice
passes every check of sign-off but record (27 pass; its power, 29.2 mW, is
2.1% above clean build 2's figure): clock pin slew 54.3 ps at TT, setup
+31.8 ps, hold +6.1 ps, and the own clock tree check within its targets at
every corner. Its run with `--record` gives **SIGNOFF PASS amq_slice**, 27
checks pass (runs/excerpts/amq_slice_clone_trial_record.txt). The ECO round
on that slice resized 240 cells (1.0%) and its run with `--record` gives
**SIGNOFF PASS amq_slice_eco**, 28 checks pass (setup +14.0 ps at 888.9 ps,
hold +6.0 ps, clock pin slew 54.5 ps;
runs/excerpts/amq_slice_eco_clone_trial_record.txt). `runs/signoff.csv`
holds both runs' slice figures. The top, the ECO top and the checks across both
levels have not been built on it, and no clean build of this commit has run.
Because the flow's slice meets the clock pin slew, `signoff/pending` at this
commit has no clock row for either slice configuration; clean build 2's
databases still miss it (table below).

| configuration | build | verdict (`signoff run ... --record`) | open |
|---|---|---|---|
| `amq_slice` (base, 925.9 ps) | 2 | SIGNOFF OPEN, 26 checks pass (slack, electrical, routing, drc, lvs, equiv, ir, die area among them) | clocks |
| `amq_slice_eco` (888.9 ps) | 2 | SIGNOFF OPEN, 27 checks pass (slack, electrical, frozen, equiv among them) | clocks |
| `amq` (base) | 1 | SIGNOFF OPEN, 27 checks pass (slack, clocks, electrical, routing, lvs, drc, ir, macros among them) | levels |
| `amq_eco` | 1 | SIGNOFF OPEN, 27 checks pass (slack, clocks, electrical, frozen, equiv, routing, lvs, drc, ir among them) | macros, levels |

Inside `make signoff` of clean build 2 the two slice runs ended SIGNOFF
FAIL, on the record of clean build 1's figures and, for the ECO slice, on
two pending rows that had nothing left under them (slack and slew now pass);
both were recorded again and the rows removed. The verdicts above are those
of the record runs on the same databases. Release runs (`--release`, nothing
may be open) are in runs/release.rst: both slice configurations of clean build 2 FAIL on clocks alone; the top and the ECO
top of clean build 1 FAIL on levels, and on macros for the ECO top.

Own checks: in clean build 2, `make x-check` and the latency harness pass,
and the slice's clock tree check is within its insertion and skew targets at
every corner but misses clock pin slew at TT (the same 45 pins). In clean
build 1, `make targets`, `make targets-eco` and `make eco-count` pass; `make
scan-check` failed on the top's scan pin proof, `make flat` and `make
flat-eco` on the slices' SRAM write data (through a net that clean build 2's
slice no longer detours). The scan pin fix was shown on clean build 1's top
(record "Scan-out paths and the ECO top's abstract"), not yet in a build.

CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
`77e4ee7` in 27 min 51 s, with trial runs sharing the machine.

## Targets and results

Base is the 1.08 GHz build (925.9 ps), ECO its 1.125 GHz timing ECO (888.9
ps, record "Timing ECO, round 1"). The build column says which clean build a
figure comes from (see Status).

| target | specification | base, 925.9 ps | ECO, 888.9 ps | build, run |
|---|---|---|---|---|
| slice setup and hold | slack at least 0 at every corner, both modes | setup +35.7 ps at SS, hold +7.0 ps at FF (pass) | setup +22.0 ps at SS, hold +7.3 ps (pass) | 2, sign-off slack |
| top setup and hold | the same | setup +29.3 ps at SS, hold +2.2 ps (pass) | setup +27.5 ps at SS, hold +0.05 ps (pass) | 1, sign-off slack |
| flat timing across both levels | the same, every corner and mode | setup -4.1 ps at SS on the write data of one SRAM in each slice (missed, through the detoured net of build 1's slice); hold +11.1, +6.1 and +11.8 ps at SS, FF and TT (pass) | setup -5.1 ps at SS (missed); hold +11.0, +4.7 and +9.5 ps (pass) | 1, `make flat`, `make flat-eco` |
| throughput | 3.5 messages per cycle | 3.87 (bench `workload`), 3.82 (transaction model) | in cycles, unchanged | 2, sign-off bench; `make model` |
| ingress to SRAM write | 8 cycles | isolated messages at most E+6; under load at 3.5 per cycle mean E+9.8, maximum E+598 (missed; the bound holds only under the condition in the interface specification, Pipeline and latency) | in cycles, unchanged | 2, runs/latency_under_load.rst |
| slice and top cells | about 20,000 and 17,000 (locked ceilings twice that) | 20,259 and 18,701 after synthesis | unchanged netlist | 2 and 1, sign-off size |
| ECO changes per round | at most 4% of a level's instances | n/a | slice 238 of 23,532 (1.0%, sign-off frozen); top 2 of 25,675 (0.008%, build 1) | 2 and 1 |
| die area | slice at most 13,300 um2, top 93,300 um2 | 13,266 um2 and 90,584 um2 | frozen | 2 and 1, sign-off goals |
| slice utilization | 53% routed | 52.90% (sign-off), 53.21% (`make targets`, build 1) | the same | 2 and 1 |
| SLVT share | at most 32% per level and in all | slice 9.90%, top 2.81%, 8.40% in all | slice 10.73%, top 2.82% | 1, `make targets`, `make targets-eco` |
| channels between slices | at most 12 um | 10.01 um | frozen | 1, `make targets` |
| slice clock tree | insertion 350 ps, skew 80 ps, clock pin slew 60 ps at TT | insertion 345.6 ps, skew 77.2 ps at SS (pass); port register skew 22.3 ps (pass); clock pin slew 78.3 ps at TT on 45 stamp flops (missed); the flow at this commit, in a trial of the slice alone: insertion 329.9 ps, skew 60.7 ps, clock pin slew 54.3 ps (pass) | frozen; the same 78.3 ps (missed) | 2 and trial 4, `make -C flow check-clock-amq_slice`, sign-off clocks |
| clock tree across both levels | insertion 595 ps, skew 100 ps | insertion 563.3 ps, skew 74.1 ps at SS (pass); top clock pin slew at most 50.2 ps at TT (pass); port register skew 29.0 ps (pass) | insertion 564.3 ps, skew 74.0 ps (pass); clock pin slew passes | 1, `make flat`, `make clock-check`, sign-off clocks |
| slew | 320 ps | slice: none over (pass); top: none over (pass) | slice: pass; top: pass | 2 (slice), 1 (top), sign-off electrical |
| static IR drop | 3% per rail (0.6% slice, 2.4% top) | slice 0.24%; both levels added VDD 1.64%, VSS 1.69% (build 1) | slice 0.25%; both levels added VDD 1.68%, VSS 1.75% (build 1) | sign-off ir, `make targets` |
| routing and decks | no overflow, no DRC or LVS error | routing, drc, lvs pass at both levels | routing, drc, lvs, frozen and equiv pass at both levels | 2 (slice), 1 (top), sign-off |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC | built at both levels | built at both levels; build 1's ECO top carries the base slice's abstract (sign-off macros fails; the flow now starts the ECO top on the ECO slice's abstract) | 2 (slice), 1 (top), `make views` |
| bench, coverage, mutants | sign-off bars | all runs pass; mutants 90% (slice) and 96.7% (top) in the builds; with the bench at this commit 100% and 96.7% (control 90% and 100%) | the same | builds 2 and 1; `--only bench,coverage,mutants` at commit `7fd7828` |
| scan | every flop but the synchronizer's first stage on a chain | every chain of both levels shifts its full length exactly (slice 4 chains of 1,259 to 1,260 flops, top 3 core chains of 1,401 to 1,402 and a fabric chain of 187); the scan pin proof passes at the slice and failed at the top on `scan_out[17]`, whose path shared a net with a functional load (missed in build 1; the flow's fix passed on a copy of that top) | n/a (the ECO changes no flop) | 1, `make scan-check` |

## What is closed and what is open

Closed: the specification, the models, the RTL of both levels (frozen at
`d6c815f`), the testbench with coverage in CI, the constraints of both levels
and modes, the flow of both levels to GDS and views, the outline goals of
both levels, the top's supply drop (record "Top IR drop"), the repair on
extracted parasitics after routing at both levels (record "Top repair after
routing"), the ECO flow (record "Timing ECO, round 1"). The slice meets
setup, hold and slew in both revisions (clean build 2), and the top meets
setup, hold, slew, its clock tree targets and the skew across the hierarchy
in both revisions (clean build 1). Also closed: the integration notes
(doc/integration.rst) and the project's own checks (scan shift and the scan
pin proof, the four-state reset check, the latency harness and its wait
accounting, the clock tree check, flat timing, the target checks, the ECO
change count), each seen to fail on a bad input.

Open, each with its figure and attempts in `signoff/pending`:

* slice: clock pin slew 78.3 ps at TT on 45 segment stamp flops (limit 60),
  in both revisions. Each stamp gate drives its 17 flops over 55 to 63 um of
  the channel between the SRAM columns (record "Slice stamp clocks").
  The flow at this commit clones each stamp gate (trial 4): in a trial of
  the slice alone the clock pin slew is 54.3 ps and sign-off passes every
  other check; it awaits a clean build of both levels, and so does the top's
  levels check;
* the top's levels check in both revisions, which needs a signed-off slice;
* across the hierarchy: flat setup -4.1 ps (base) and -5.1 ps (ECO) in clean
  build 1, through a detoured net that clean build 2's slice no longer has;
  not run on clean build 2;
* the top's scan pin proof and the ECO top's slice abstract: fixed in the
  flow and shown on copies of clean build 1's databases, not yet in a build;
* latency under load (the 8-cycle bound holds only under the condition in the
  interface specification);
* one `make signoff` that runs through every step: clean build 2 stopped at
  the top (out of memory, then out of time), and clean build 1 ran in two
  parts.

Surviving mutants: the clean builds' sign-off runs left 3 of 30 "all" and 5
of 20 control mutants alive in the slice and 1 of 30 in the top. The bench
now has `+test=segments` and a stronger pick-order check (record "Surviving
mutants"); with it, `signoff run ... --only bench,coverage,mutants` gives
30 of 30 and 18 of 20 in the slice and 29 of 30 and 20 of 20 in the top
(runs/excerpts/bench_mutants.txt). Still alive: the top's lane stream slot
reset value and the slice's intake entry 15 clock gate enable, both
equivalent at `amq` (record "Surviving mutants" gives the argument), and the
slice's `restamp[10]` stuck at 0, which only the 131,521-cycle
`make long-bench` run shows, over the bench's budget of a run.

Known weaknesses: the global-route stage reads overflow from the report of its
last incremental route, which the router did not write although it ended
congested (record "Slice outline at 53%"); the tree, global-route and view
stages still read the constraints before their parasitics, so their port
budgets count from a reference register chosen without wires (the repair
after routing, which sign-off follows, does not); the register block sits by
its pins in the north-west corner, not inside the 12 um west strip; the
slice's clock tree stage now takes about 1.5 hours, most of it in the search
for each SRAM's clock feed, which times every candidate net with a full
parasitic estimate; a top detailed route (about 20 GB) beside other large
runs exceeds the machine's 48 GB.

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
| `make signoff` | both levels to GDS and views, the ECO of both, `signoff` on the four configurations, then every own check and the headroom report, two steps at a time (`SIGNOFF_JOBS`); each step's times and status in `build/status` (hours; outside CI) |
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
