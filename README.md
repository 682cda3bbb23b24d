# BIER fast-reroute replication unit

`bier_frr` replicates BIER packets for four packet pipelines of a provider router. Each pipeline feeds one
hardened slice (`bier_slice`, placed four times), which reads the packet's forwarding row from nine 64x256 SRAMs
and runs it through two replication engines. An engine emits one copy per cycle, per primary neighbor that is up,
and moves the bits of a neighbor that is down to a backup loop that emits one merged copy per tunnel. The top holds
the 256-bit liveness vector, an 8-to-4 crossbar with slot reservation, four egress streams with their adjacency and
tunnel-header tables, and an APB port for registers and table writes. The target is ASAP7 at 1.175 GHz (851 ps) at
SS, 0.63 V, 100 C with 5% OCV.

![Routed top level](doc/images/bier_frr_routed.png)

The picture (`make doc-pictures`, on the layout of runs/top_route_05.rst) shows the routed top: four slices along the south, the spine along the north, the egress tables in
the east column. [doc/images/bier_slice_placed.png](doc/images/bier_slice_placed.png) shows one placed slice:
the neighbor planes west, the tunnel planes east, each with its wrapper strip, the two engines side by side with
their clock gates at the centers, and the queue under the pins; [doc/images/bier_frr_placed.png](doc/images/bier_frr_placed.png)
shows the placed top.

**Status: the slice is signed off on the present layout; the top's sign-off on it is still to be run; the ECO
revision is built, proved equivalent and checked, and its slice is signed off.** `make signoff` on a clean
checkout of commit 4d8f825 (runs/signoff_build_01.rst) gave `SIGNOFF PASS bier_slice` (27 checks, outline goal
met) and every own check passed, but its top run was ended by the kernel's out-of-memory killer after 39 minutes,
when a second sign-off run was started beside it, so that build gives no verdict for the top. The top's last
whole pass (runs/signoff_top_03.rst) is on the layout of 88d716f, before the late write-data change and the
frozen outlines. The ECO revision (suppression of primary copies to the ingress adjacency, runs/eco_01.rst) is
patched into both routed databases (28 cells added in the slice, 2 resized at the top), both routed ECO
netlists are proved equivalent to the patched RTL, its bench, coverage, mutants and own checks pass, and
`signoff/bier_slice_eco.toml` passes its whole run. The ECO top's whole run, `--release` on the four
configurations and release 1.0 are still to come.

## Targets and results

The base's figures come from the clean build of commit 4d8f825: `make signoff SIGNOFF_ARGS=--record` in a fresh
clone with an empty `build/`, THREADS=8 (runs/signoff_build_01.rst). Flow figures are the stages' own reports
in that build (runs/top_route_05.rst has the same layout). The top's sign-off figures on this layout come from a
run of some checks alone (`--only`), named where given. The ECO figures come from `make eco` on the same base
(runs/eco_01.rst).

| target | limit | measured | from |
|---|---|---|---|
| outline | slice 48,113 um2, top 315,918 um2 (fixed at RTL freeze) | 171.342 x 280.800 um, 794.880 x 397.440 um | sign-off `goals` |
| placed setup at SS, 5% OCV | within 43 ps of 0 | slice -25.2 ps, top -1.2 ps | flow `place_wns.rpt` |
| setup at SS, 5% OCV, 851 ps | 0 ps | slice +9.3 ps, top +31.3 ps after extraction; flat across the hierarchy +13.4 ps | flow `final_wns.rpt`; `make flat-timing` |
| hold at FF and SS, both modes | 0 ps | slice +8.7 ps, top +8.2 ps; flat +8.2 ps (func, FF), +6.6 ps (shift, FF) | flow; `make flat-timing` |
| sign-off slack | 0 ps | slice setup +26.3 ps, hold +3.8 ps; top setup +39.6 ps, hold +7.7 ps (func), +6.4 ps (shift), from the slack check of a run of the timing and power checks alone on this layout | whole sign-off runs; `--only` for the top |
| global route overflow | none | 0 gcell edges over capacity in the route for detailed routing at both levels | `route_overflow.rpt` |
| router violations | 0 | 0 at both levels | `route_drc.rpt`, `eco_drc.rpt` |
| engine_copy_rate | 1.0 | 1.000 | bench run `workload` |
| copies per cycle, four slices loaded | 4 streams | 4.000 | bench run `workload` |
| liveness to first honouring copy | 6 cycles | 6 cycles in every run with primary copies | bench, all runs |
| cells per slice (synthesized) | 144,000 ceiling, 72,000 estimate | 92,050 (97,675 standard cells after routing) | sign-off `size`, `make vt-share` |
| top own cells (synthesized) | 52,000 ceiling, 26,000 estimate | 24,909 (50,476 after routing; runs/top_cell_growth.rst breaks the growth down) | `scripts/cell_breakdown.py` |
| slice utilization | 56% at freeze | 56.4% at the floorplan with the late write-data change, 57.4% placed | floorplan stage; sign-off `placement` |
| die aspect, channels | 2:1, at most 12 um | 2:1, 11.97 um | top floorplan log |
| insertion delay at SS | 650 ps | 554.9 ps (the slice's own tree 255.8 ps) | `make clocks-top`, `make clocks-slice` |
| skew within a slice, across the block | 60 ps, 120 ps | 32.2 ps, 50.3 ps at SS | `make clocks-top` |
| SLVT share | 28% of cells | 8.3% of the whole block; the top's own cells 24.0%, each slice 6.3% | `make vt-share` |
| static IR drop | 3% per rail, shared 1% slice and 2% top | slice 0.42% (VDD), 0.46% (VSS); top not yet judged on this layout and workload (1.20% on those of 88d716f) | sign-off `ir` |
| power over the workload's traffic, TT | no limit | slice 103.3 mW; block: the top's power check passes over the traffic, its figure not yet recorded | sign-off `power` |
| power of a 64x256 SRAM over that traffic, TT (estimate: typical-only view) | 3.5 mW assumed in the drop analysis | 3.54 to 3.59 mW | slice sign-off `power` |
| RTL line and branch coverage | 90% | slice 100% and 100%; top 100% and 99.2% (the reset synchronizers' `test_mode` bypass is not taken by the functional bench) | sign-off `coverage` |
| mutants caught | 85% and 70% | slice 100% and 95%; top 93.3% and 95% | sign-off `mutants` |
| equivalence, routed netlists | proved | base slice and top EQUIVALENT; ECO slice and top EQUIVALENT to the patched RTL (scan_en and test_mode at 0) | `make equivalence-slice equivalence-top eco-equivalence-slice eco-equivalence-top`; sign-off `equiv`, `rtl` |
| scan shift through every chain | all pass | 8 slice chains (1,922 shift cycles), 9 top chains through the slices (8,547); ECO 1,923 and 8,547 | `make scan-slice scan-top eco-scan-slice eco-scan-top` |
| control outputs after reset | known | known in every sample, top RTL and slice netlist, both revisions | `make reset-x-top reset-x-slice`, `eco-reset-x-*` |
| ECO size, slice | at most 150 cells added or resized, 400 moved | 28 added, 0 resized, 0 moved, 73 nets rerouted | ECO sign-off `frozen` |
| ECO size, top | at most 30 cells | 0 added, 2 resized (to SLVT) | `flow/eco_top.tcl` log |

## What is closed and what is open

RTL freeze: commit c52e8a0 (the function is unchanged since da8b50a), with one late change for the power of the
SRAM pins (review finding E1): each plane's write data is 0 outside writes. The outlines fixed at freeze are
goals of both levels, and the floorplan scripts take them as given (specification, "RTL freeze").

Closed: the specification, interface and review documents; the cycle-accurate model and its vectors; the
self-checking testbench (twelve runs, mutants above both bars), with the SRAM model failing on write data that
changes outside writes and on a chip enable at idle edges; full-size synthesis, floorplans, power grids, scan,
placement, clock trees, routing, extraction and GDS at both levels with 0 router violations and no global-route
overflow; the slice's LEF and per-corner Liberty views; equivalence of both levels' routed netlists to the RTL;
flat timing across the hierarchy; the SLVT share; scan shift through every chain; the four-state check after
reset; CI in two lanes; one clean build that passes sign-off at both levels; the ECO revision's RTL and model
patches, its directed tests, its scripted patch of both routed databases, its equivalence proofs and own
checks; `make handoff` and the pin-order files (doc/pin_order_*.csv); the integration notes
(doc/integration.rst).

Open:
- Three mutants survive in the base and in the ECO copy: slice 93, shown by a proof to reach no port of the top
  (its register differs at the slice); top 14 and 97, an engine's clock gate open while idle, which changes
  only the engine's liveness stage, a register that the bench cannot see. Sign-off also counts top 12 of the
  base as a survivor, which our own proof shows equivalent at every output and register of the arbiter
  (runs/bench_mutants_02.rst).
- The top's whole sign-off run on the present layout (the clean build's was ended by the out-of-memory killer),
  the ECO top's whole run, `signoff run --release` on the four configurations and release 1.0.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, its file list and behavioural models of the SRAM macros and the clock gate |
| `model/` | the cycle-accurate reference model and the vector generator |
| `tests/` | vector files in `tests/cases/`, generated by `model/gen_cases.py` and committed with it; test inputs and the project's own pytest checks |
| `constraints/` | SDC of each level; `SIGNOFF_MODE` selects `func` or `shift` |
| `flow/` | one layout script per stage, the flat timing and clock scripts, the ECO patch of each level (`flow/eco.mk`), the hand-off (`flow/handoff.mk`) and the CI steps (`flow/ci.mk`) |
| `eco/` | the ECO revision's RTL and model changes as patches, applied to a copy of the sources under `build/eco/src` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review, integration notes, pin-order files, pictures |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | bench runner and the own checks (scan shift, reset four-state, SLVT share, floorplan, flow results) |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels of both revisions, the layout flow
at full size through detailed routing and GDS at both levels, the ECO revision's patch of both, `signoff run --early` on each placed DEF, the floorplan check, the check
of routed slack, global-route overflow and router violations against `signoff/pending`, the equivalence proof of each level's newest
netlist and of both ECO netlists, and the pytest checks, and ends with a `N passed, N failed` line. The steps run in two lanes that start
together, each on a fixed number of cores (`flow/ci.mk`). The top's bench, mutants and coverage of both revisions have 7
cores to themselves. The other lane has 8 and runs the rest in order, each level's checks after its flow and the top's flow
after the slice's, with the layout at the 8 threads of the signed-off build. Each step prints its lane, start and
time in seconds, keeps its log in `build/ci/` and has a time limit, and all of them together must end within
160 minutes. On a fresh clone of commit 5890f0c, with an empty `HOME`, `.ci/run` took 39 minutes in lanes
(18 passed, 0 failed), beside a sign-off run of the top that held one to two cores; the layout lane ended at
33 minutes and the bench lane at 39. The twelve bench runs took 24 to 33 s together as sign-off measures them
on that loaded machine, against its limit of 40 s.
`tests/test_ci_schedule.py` runs the lanes on stand-in steps, among them one that fails and one that outlasts
its limit.

`make slice` and `make top` build each level to GDS under `build/` (one stage a database, redone when the content
of its inputs changes). `make eco` builds the ECO revision from the base's routed databases: the patched sources
in `build/eco/src`, whose bench vectors the patched model writes, the patched slice's synthesis, the patch of
each level (`flow/eco_slice.tcl`, `flow/eco_top.tcl`), GDS and the slice's views. `make signoff` builds both
revisions and runs, in one lane, the sign-off command on the base slice, the ECO slice, the base top and the ECO
top, one after another since a top's run takes about a third of the machine's memory, and in the other lane the
own checks of both revisions: `scan-slice`, `scan-top`,
`reset-x-top`, `reset-x-slice`, `vt-share`, `flat-timing`, `clocks-slice`, `clocks-top`, `equivalence-slice`,
`equivalence-top`, `eco-checks`, `eco-equivalence-slice` and `eco-equivalence-top`, each also a target of its
own. `make handoff` packs both revisions' views from a finished build into `build/handoff/` and never starts a
layout stage; `make pin-order` writes `doc/pin_order_*.csv` from the final DEFs. `make eco-margin` reads the
slack on the engines' copy-valid term in the routed slice.
`scripts/run_bench.sh` runs the twelve bench runs in the simulator alone.

Required tools: the sign-off command `signoff`, which is the project's sign-off and whose checks the project does not
repeat; the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`; OpenROAD for pictures;
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` for the GDS merge; Verilator; Python 3.11
with pytest; ImageMagick for the pictures in `doc/images`.
