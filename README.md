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

The routed top (record "Top repair after routing" in [runs/](runs/runs.rst)):
four slices in a row, staging register files in the north band, ingress and
broadcast registers and the clock trunk in the south band, the AHB-Lite pins
on the west edge beside the north band. Beside it, the routed slice of the
53% outline (record "Slice outline at 53%"): four SRAMs in two columns in the
north half, ingress pins on the south edge.

## Status

Release 1.0 is not signed off, and no level gives SIGNOFF PASS. Two kinds of
build stand behind the figures, and each figure below names its own:

* **clean build**: `make signoff` from a clean clone of commit `2044d75`
  with an empty `build/` and an empty HOME, started at 13:24 on 8 threads.
  It built the slice to GDS and views; the slice's ECO round, sign-off
  runs and release runs were run in that clone by hand while the top was
  building. The top went through its detailed route (converged, 49 min) and
  into its repair after routing, whose full detailed route the kernel killed
  for want of memory at 16:23, in its second pass, while CI and three
  sign-off runs shared the machine; `make signoff` therefore ended with an
  error after 2 h 59 min, and the clean build has no top, ECO top, or
  sign-off of either (record "Clean build").
* **stage build**: the top's stages from its repair after routing on, and
  its ECO round, run stage by stage in one checkout with the scripts of
  commit `2044d75` (the top's repair ran with an earlier copy that has the
  same effect on the base, record "Top repair after routing"), on the slice
  of the earlier stage-by-stage build, whose repair after routing came from
  commit `7f3ff77`'s stage.

| configuration | build | verdict | open |
|---|---|---|---|
| `amq_slice` (base, 925.9 ps) | clean | SIGNOFF OPEN, 25 checks pass | slack, clocks, electrical |
| `amq_slice_eco` (888.9 ps) | clean | SIGNOFF OPEN, 26 checks pass (frozen, equiv, routing, lvs, drc among them) | slack, clocks, electrical |
| `amq` (base) | stage | SIGNOFF OPEN, 27 checks pass (slack, electrical, routing, lvs, drc, ir, macros among them; run with `--record`) | clocks, levels |
| `amq_eco` | stage | SIGNOFF OPEN, 28 checks pass (slack, frozen, equiv, routing, lvs, drc, ir, electrical among them) | clocks, levels |

Release runs (`signoff run ... --release`, nothing may be open) are in
runs/release.rst. Every open item is in `signoff/pending` with its figure,
its attempts and what limits it.

## Targets and results

Base is the 1.08 GHz build (925.9 ps), ECO its 1.125 GHz timing ECO (888.9
ps, record "Timing ECO, round 1"). "clean" and "stage" name the build (see
Status).

| target | specification | base, 925.9 ps | ECO, 888.9 ps | run |
|---|---|---|---|---|
| slice setup and hold | slack at least 0 at every corner, both modes | clean: setup -4.2 ps at SS on 4 endpoints (`rst_n` to the stamp clock counter `u_age.now[4]`), missed; hold +6.2 ps (FF) | clean: setup -5.1 ps at SS on 1 endpoint (SRAM write data), missed; hold passes | sign-off slack |
| top setup and hold | the same | stage: setup +4.4 ps at SS; hold +18.0, +14.4 and +1.1 ps at SS, TT and FF (pass) | stage: setup +17.1 ps at SS, hold +0.8 ps (pass) | sign-off slack |
| flat timing across both levels | the same, every corner and mode | stage: setup -1.1 ps at SS inside the stage build's slice (missed); hold +13.5, +1.1 and +6.5 ps at SS, FF and TT (pass) | stage: setup +23.6 ps at SS, hold +11.8, +0.8 and +3.2 ps (pass) | `make flat`, `make flat-eco` |
| throughput | 3.5 messages per cycle | 3.87 (bench `workload`), 3.82 (transaction model) | in cycles, unchanged | sign-off bench; `make model` |
| ingress to SRAM write | 8 cycles | isolated messages at most E+6; under load at 3.5 per cycle mean E+9.8, maximum E+598 (missed; the bound holds only under the condition in the interface specification, Pipeline and latency) | in cycles, unchanged | runs/latency_under_load.rst |
| slice and top cells | about 20,000 and 17,000 (locked ceilings twice that) | 20,259 and 18,701 after synthesis | unchanged netlist | sign-off size |
| ECO changes per round | at most 4% of a level's instances | n/a | clean slice: 199 of 23,876 (0.83%); stage top: 12 of 25,954 (0.046%) | `make eco-count` |
| die area | slice at most 13,300 um2, top 93,300 um2 | 13,266 um2 and 90,585 um2 | frozen | floorplan |
| slice utilization | 53% routed | 53.21% | 53.21% | `make targets` |
| SLVT share | at most 32% per level and in all | stage: slice 9.90%, top 2.74%, 8.37% in all | stage: slice 10.81%, top 2.79%, 9.10% in all | `make targets`, `make targets-eco` |
| channels between slices | at most 12 um | 10.01 um | frozen | `make targets` |
| slice clock tree | insertion 350 ps, skew 80 ps, clock pin slew 60 ps at TT | clean: port register skew 41.5 ps at SS (pass); clock pin slew 79.7 ps at TT on 16 stamp flops (missed) | clean: frozen; 80.1 ps at TT on 16 pins (missed) | sign-off clocks |
| clock tree across both levels | insertion 595 ps, skew 100 ps | stage: insertion 582.0 ps, skew 96.6 ps at SS (pass), 60.9 ps FF, 65.3 ps TT; port register skew 43.4 ps (pass); top clock pin slew 74.5 ps at TT on 13 pins (missed) | stage: insertion 582.9 ps, skew 97.4 ps (pass); clock pin slew as the base | `make flat`, sign-off clocks |
| slew | 320 ps | clean slice: 3 pins of one net over (480.1 ps at SS, missed); stage top: none over (pass) | clean slice: 1 pin (370.5 ps, missed); stage top: pass | sign-off electrical |
| static IR drop | 3% per rail (0.6% slice, 2.4% top) | clean slice 0.18% VDD, 0.24% VSS; stage top 1.45% each rail; levels added VDD 1.63%, VSS 1.69% (stage) | stage: VDD 1.69%, VSS 1.75% with both levels added | sign-off ir, `make targets` |
| routing and decks | no overflow, no DRC or LVS error | clean slice and stage top: routing, drc, lvs pass | clean slice and stage top: routing, drc, lvs, frozen and equiv pass | sign-off |
| bench, coverage, mutants | sign-off bars | all runs pass; mutants 90% (slice) and 96.7% (top) | the same | sign-off |
| scan | every flop but the synchronizer's first stage on a chain | stage: every chain shifts its full length exactly on the final databases (the top repaired after routing, on the stage build's slice; slice 4 chains of 1,259 to 1,260 flops, top 3 core chains of 1,401 to 1,402 and a fabric chain of 187), and the scan pin proof holds; not run on the clean build's slice | n/a (the ECO changes no flop) | `make scan-check` |

## What is closed and what is open

Closed: the specification, the models, the RTL of both levels (frozen at
`d6c815f`), the testbench with coverage in CI, the constraints of both levels
and modes, the flow of both levels to GDS and views, the outline goals of
both levels, the top's supply drop (record "Top IR drop"), the repair on
extracted parasitics after routing at both levels, which now reads the
constraints after the parasitics and routes every net again (record "Top
repair after routing"): with it the top's hold at its inputs, its slew, its
port register skew and the skew across the hierarchy pass. The ECO flow
reads the base's extraction from its views and keeps hold delay cells out of
its swaps, and the ECO top passes setup and hold at 888.9 ps (record "Timing
ECO, round 1"). Also closed: the integration notes (doc/integration.rst) and
the project's own checks (scan shift and the scan pin proof, the four-state
reset check, the latency harness and its wait accounting, the clock tree
check, flat timing, the target checks, the ECO change count), each seen to
fail on a bad input.

Open, each with its figure and attempts in `signoff/pending`:

* slice: setup -4.2 ps at SS on the synchronous reset into the stamp clock
  counter (clean build; -1.1 ps was the best figure, from a stage that does
  not rebuild from a clean clone); slew on three pins of one detoured net;
  clock pin slew 79.7 ps at TT on the segment stamps' gated leaves (three
  attempts each);
* top: clock pin slew 74.5 ps at TT in the ingress band; the levels check,
  which needs a signed-off slice;
* across the hierarchy: flat setup inside the stage build's slice (-1.1 ps);
* ECO: the ECO slice misses setup by 5.1 ps and slew on one pin, and carries
  the base's clock pin slew; the ECO top is built on the ECO slice of the
  earlier stage-by-stage build, not on the clean one;
* `make signoff` has not run to its end from a clean clone: the clean build's
  top was killed for want of memory in its repair after routing (see
  Status), so the top's figures come from the stage build;
* latency under load (the 8-cycle bound holds only under the condition in the
  interface specification).

Surviving mutants (sign-off mutants passes at both levels, 90% and 96.7%;
better tests for these are not written yet): at the top, a lane's stream slot
reset value, which is written at every stream's first word before it is read;
at the slice, `value == 5'd14` stuck at 0 in the append's `seg_last_next`
(`rtl/amq_slice_append.sv` line 58), `~take_aged` stuck at 1 in the picker's
`take_full` (`rtl/amq_slice_picker.sv` line 97) and `u_age.fetched[1]` stuck
at 1 (`rtl/amq_slice_age.sv` line 88), with two control mutants in the intake's
clock gate enable and the age check's restamp.

Known weaknesses: the global-route stage reads overflow from the report of its
last incremental route, which the router did not write although it ended
congested (record "Slice outline at 53%"); the stage build's top and ECO top
stand on a slice built with an earlier repair stage, so their figures would
move slightly on the clean slice (not checked); the tree, global-route and
view stages still read the constraints before their parasitics, so their
port budgets count from a reference register chosen without wires (the
repair after routing, which sign-off follows, does not); the register block
sits by its pins in the north-west corner, not inside the 12 um west strip.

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
| `make signoff` | both levels to GDS and views, the ECO of both, `signoff` on the four configurations, then every own check and the headroom report (hours; outside CI) |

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
