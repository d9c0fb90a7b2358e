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

The routed top of the clean build (record "Clean build" in
[runs/](runs/runs.rst)): four slices in a row, staging register files in the
north band, ingress and broadcast registers and the clock trunk in the south
band, the AHB-Lite pins on the west edge beside the north band. Beside it,
the routed slice of the 53% outline (record "Slice outline at 53%"): four
SRAMs in two columns in the north half, ingress pins on the south edge.

## Status

Release 1.0 is not signed off, and no level gives SIGNOFF PASS. Every figure
below comes from the **clean build**: `make signoff` from a clean clone with
an empty `build/` and an empty HOME, on 8 threads. It ran in two parts in one
clone (record "Clean build"). The first, at commit `2044d75` (13:24 to 16:23),
built the slice and its ECO to GDS and views and the top through its detailed
route, until the kernel's out-of-memory killer ended the top's repair after
routing while CI and sign-off runs shared the machine. The second, with the
clone fast-forwarded to commit `e336a63` (the same flow, constraints and ECO
scripts; `make signoff` now runs its steps side by side), ran `make signoff`
again from 17:54 to 20:04: every stage decides by the content of its inputs,
so make went on from the top's repair after routing, built the top and the
ECO top, and ran `signoff` on the four configurations and every own check.
Its build steps all passed; `make signoff` exits 1 because of the checks
marked below. The sign-off verdicts in the table are those of the runs with
`--record` made afterwards in the same clone on the same databases, with the
pending rows of commit `fcf32bf`; the earlier stage-by-stage figures are gone
from this README.

**The flow at this commit is not the clean build's flow.** After the clean
build, the slice's clock tree stage takes the segment stamps' clock subtrees
out and drives each stamp's 17 flops from an `ICGx8DC` clock gate (record
"Slice stamp clocks", trial 3). Built from the clean build's placement as a
trial of the slice alone, that slice passes slack (setup +35.7 ps, hold
+7.0 ps) and electrical in sign-off and still misses clock pin slew (78.3 ps
at TT on 45 pins); the top, the ECO and the own checks have not been built
on it, and a clean build of this commit has not run. The tables below are
the clean build's, at commit `e336a63`'s flow.

| configuration | verdict (`signoff run ... --record`, clean build) | open |
|---|---|---|
| `amq_slice` (base, 925.9 ps) | SIGNOFF OPEN, 24 checks pass (routing, drc, lvs, equiv, ir, die area among them) | slack, clocks, electrical |
| `amq_slice_eco` (888.9 ps) | SIGNOFF OPEN, 25 checks pass (frozen and equiv among them) | slack, clocks, electrical |
| `amq` (base) | SIGNOFF OPEN, 27 checks pass (slack, clocks, electrical, routing, lvs, drc, ir, macros among them) | levels |
| `amq_eco` | SIGNOFF OPEN, 27 checks pass (slack, clocks, electrical, frozen, equiv, routing, lvs, drc, ir among them) | macros, levels |

The project's own checks in that `make signoff`: `make targets`,
`make targets-eco`, `make eco-count`, `make x-check` and the latency harness
pass (the harness passes the isolated bound; the loaded figures are its
report); `make scan-check` fails on the top's scan pin proof, `make
clock-check` on the slice's stamp flops, `make flat` and `make flat-eco` on
the slices' SRAM write data; the headroom report ran. Inside `make signoff`
the top's two sign-off runs ended SIGNOFF FAIL, on pending rows that had
nothing left under them (the top's clock pin slew now passes: rows removed)
and on the record of the stage build's figures (recorded again); their
other checks are as above.

Release runs (`signoff run ... --release`, nothing may be open) are in
runs/release.rst. Every open item is in `signoff/pending` with its figure,
its attempts and what limits it.

## Targets and results

Base is the 1.08 GHz build (925.9 ps), ECO its 1.125 GHz timing ECO (888.9
ps, record "Timing ECO, round 1"). All figures are the clean build's (see
Status).

| target | specification | base, 925.9 ps | ECO, 888.9 ps | run |
|---|---|---|---|---|
| slice setup and hold | slack at least 0 at every corner, both modes | setup -4.2 ps at SS on 4 endpoints (`rst_n` to the stamp clock counter `u_age.now[4]`), missed; hold +6.2 ps (FF) | setup -5.1 ps at SS on 1 endpoint (SRAM write data), missed; hold passes | sign-off slack |
| top setup and hold | the same | setup +29.3 ps at SS, hold +2.2 ps (pass) | setup +27.5 ps at SS, hold +0.05 ps (pass) | sign-off slack |
| flat timing across both levels | the same, every corner and mode | setup -4.1 ps at SS on the write data of one SRAM in each slice (missed); hold +11.1, +6.1 and +11.8 ps at SS, FF and TT (pass) | setup -5.1 ps at SS (missed); hold +11.0, +4.7 and +9.5 ps (pass) | `make flat`, `make flat-eco` |
| throughput | 3.5 messages per cycle | 3.87 (bench `workload`), 3.82 (transaction model) | in cycles, unchanged | sign-off bench; `make model` |
| ingress to SRAM write | 8 cycles | isolated messages at most E+6; under load at 3.5 per cycle mean E+9.8, maximum E+598 (missed; the bound holds only under the condition in the interface specification, Pipeline and latency) | in cycles, unchanged | runs/latency_under_load.rst |
| slice and top cells | about 20,000 and 17,000 (locked ceilings twice that) | 20,259 and 18,701 after synthesis | unchanged netlist | sign-off size |
| ECO changes per round | at most 4% of a level's instances | n/a | slice 199 of 23,876 (0.83%); top 2 of 25,675 (0.008%) | `make eco-count` |
| die area | slice at most 13,300 um2, top 93,300 um2 | 13,266 um2 and 90,584 um2 | frozen | floorplan |
| slice utilization | 53% routed | 53.21% | 53.21% | `make targets` |
| SLVT share | at most 32% per level and in all | slice 9.90%, top 2.81%, 8.40% in all | slice 10.73%, top 2.82% | `make targets`, `make targets-eco` |
| channels between slices | at most 12 um | 10.01 um | frozen | `make targets` |
| slice clock tree | insertion 350 ps, skew 80 ps, clock pin slew 60 ps at TT | insertion 339.0 ps, skew 69.1 ps at SS (pass); port register skew 41.5 ps (pass); clock pin slew 79.7 ps at TT on 16 stamp flops (missed) | frozen; 80.1 ps at TT on 16 pins (missed) | `make clock-check`, sign-off clocks |
| clock tree across both levels | insertion 595 ps, skew 100 ps | insertion 563.3 ps, skew 74.1 ps at SS (pass); top clock pin slew at most 50.2 ps at TT (pass); port register skew 29.0 ps (pass) | insertion 564.3 ps, skew 74.0 ps (pass); clock pin slew passes | `make flat`, `make clock-check`, sign-off clocks |
| slew | 320 ps | slice: 3 pins of one net over (480.1 ps at SS, missed); top: none over (pass) | slice: 1 pin (370.5 ps, missed); top: pass | sign-off electrical |
| static IR drop | 3% per rail (0.6% slice, 2.4% top) | slice 0.19% VDD, 0.25% VSS; both levels added VDD 1.64%, VSS 1.69% | both levels added VDD 1.68%, VSS 1.75% | sign-off ir, `make targets` |
| routing and decks | no overflow, no DRC or LVS error | routing, drc, lvs pass at both levels | routing, drc, lvs, frozen and equiv pass at both levels | sign-off |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC | built at both levels | built at both levels; the ECO top's database carries the base slice's abstract (sign-off macros fails) | `make views` |
| bench, coverage, mutants | sign-off bars | all runs pass; mutants 90% (slice) and 96.7% (top) | the same | sign-off |
| scan | every flop but the synchronizer's first stage on a chain | every chain of both levels shifts its full length exactly (slice 4 chains of 1,259 to 1,260 flops, top 3 core chains of 1,401 to 1,402 and a fabric chain of 187); the scan pin proof passes at the slice and fails at the top on `scan_out[17]`, whose path shares a net with a functional load (missed) | n/a (the ECO changes no flop) | `make scan-check` |

## What is closed and what is open

Closed: the specification, the models, the RTL of both levels (frozen at
`d6c815f`), the testbench with coverage in CI, the constraints of both levels
and modes, the flow of both levels to GDS and views, the outline goals of
both levels, the top's supply drop (record "Top IR drop"), the repair on
extracted parasitics after routing at both levels (record "Top repair after
routing"), the ECO flow (record "Timing ECO, round 1"), and one `make
signoff` from a clean clone through every step (record "Clean build"). The
top meets setup, hold, slew, its clock tree targets and the skew across the
hierarchy in both revisions. Also closed: the integration notes
(doc/integration.rst) and the project's own checks (scan shift and the scan
pin proof, the four-state reset check, the latency harness and its wait
accounting, the clock tree check, flat timing, the target checks, the ECO
change count), each seen to fail on a bad input.

Open, each with its figure and attempts in `signoff/pending`:

* slice: setup -4.2 ps at SS on the synchronous reset into the stamp clock
  counter; slew on three pins of one detoured net; clock pin slew 79.7 ps at
  TT on the segment stamps' gated flops (three attempts each). Their cause
  is now known: one patch of the channel between the SRAM columns, filled to
  91% of its cell area by the tree under the 64 stamp clock gates, round
  which the global router takes nets 60 um and more out of their way (record
  "Slice stamp clocks"). The fourth attempt, now in the flow, passed slack
  and slew in a trial of the slice alone and left the clock pin slew at
  78.3 ps; it awaits a clean build of both levels;
* across the hierarchy: flat setup -4.1 ps (base) and -5.1 ps (ECO) on the
  slices' SRAM write data, through that detoured net;
* top: the levels check, which needs a signed-off slice; the top's scan pin
  proof (a repair buffer shares `scan_out[17]`'s path with a functional
  load; every chain still shifts correctly);
* ECO: the ECO slice misses setup by 5.1 ps and slew on one pin, and carries
  the base's clock pin slew; the ECO top's database carries the base slice's
  abstract, which differs from the ECO slice's on the extent of one
  obstruction per layer (sign-off macros); the levels check;
* latency under load (the 8-cycle bound holds only under the condition in the
  interface specification).

Surviving mutants: the clean build's sign-off runs left 3 of 30 "all" and 5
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
clean build ran in two parts, resumed by content, not as one uninterrupted
`make signoff` (its part two took 2 h 9 min for the top, the ECO top and
every check; the slice's part took 84 min in the first).

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | bench, coverage and mutants at both levels, the latency harness, the four-state reset check, the slice flow through global placement with its floorplan and constraint checks, and `signoff run --early` at both levels |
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
