# BIER fast-reroute replication unit

`bier_frr` replicates BIER packets for four packet pipelines of a provider router. Each pipeline feeds one
hardened slice (`bier_slice`, placed four times), which reads the packet's forwarding row from nine 64x256 SRAMs
and runs it through two replication engines. An engine emits one copy per cycle, per primary neighbor that is up,
and moves the bits of a neighbor that is down to a backup loop that emits one merged copy per tunnel. The top holds
the 256-bit liveness vector, an 8-to-4 crossbar with slot reservation, four egress streams with their adjacency and
tunnel-header tables, and an APB port for registers and table writes. The target is ASAP7 at 1.175 GHz (851 ps) at
SS, 0.63 V, 100 C with 5% OCV.

![Routed top level](doc/images/bier_frr_routed.png)

The picture (`make doc-pictures`) shows the routed top: four slices along the south, the spine along the north, the egress tables in
the east column. [doc/images/bier_slice_placed.png](doc/images/bier_slice_placed.png) shows one placed slice:
the neighbor planes west, the tunnel planes east, each with its wrapper strip, the two engines side by side with
their clock gates at the centers, and the queue under the pins; [doc/images/bier_frr_placed.png](doc/images/bier_frr_placed.png)
shows the placed top.

**Status: signed off at both levels.** The slice passes sign-off on the current layout (`SIGNOFF PASS bier_slice`,
27 checks, runs/signoff_slice_03.rst), and the top on the layout of commit 88d716f, which cleared its global-route
overflow (runs/top_route_04.rst), with the slices as hardened blocks (`SIGNOFF PASS bier_frr`, 29 checks,
runs/signoff_top_03.rst). The own checks all pass and `signoff/pending` is empty.
The functional ECO has not started.

## Targets and results

Flow figures are from the build of commit 88d716f (`make top`, THREADS=8), recorded in runs/top_route_04.rst.
The slice's DEF, GDS and views in that build are byte-identical to those of commit a50813e, whose whole sign-off
run (runs/signoff_slice_03.rst) gives the slice's sign-off figures; the top's come from its whole run on the layout
of 88d716f (runs/signoff_top_03.rst).

| target | limit | measured | from |
|---|---|---|---|
| placed setup at SS, 5% OCV | within 43 ps of 0 | slice +29.1 ps, top +6.8 ps | flow `place_wns.rpt` |
| setup at SS, 5% OCV, 851 ps | 0 ps | slice +33.3 ps, top +24.8 ps after extraction; flat across the hierarchy +25.0 ps | flow `final_wns.rpt`; `make flat-timing` |
| hold at FF and SS, both modes | 0 ps | slice +7.2 ps, top +8.6 ps; flat +8.6 ps (func, FF), +5.5 ps (shift, FF) | flow; `make flat-timing` |
| sign-off slack | 0 ps | slice setup +60.8 ps, hold +8.9 ps; top setup +37.8 ps, hold +8.6 ps (func), +4.4 ps (shift, the APB scan input) | whole sign-off runs |
| slack left on the engines' copy-valid term for the ECO | about 40 ps | +222.5 ps and +234.3 ps, routed slice at SS | `make eco-margin` |
| global route overflow | none | 0 gcell edges over capacity in the route for detailed routing at both levels (the top's repair update left 1, and the repaired netlist was routed again in full) | `route_overflow.rpt` |
| router violations | 0 | 0 at both levels | `route_drc.rpt`, `eco_drc.rpt` |
| engine_copy_rate | 1.0 | 1.000 | bench run `workload` |
| copies per cycle, four slices loaded | 4 streams | 4.000 | bench run `workload` |
| liveness to first honouring copy | 6 cycles | 6 cycles in every run with primary copies | bench, all runs |
| cells per slice (synthesized) | 144,000 ceiling, 72,000 estimate | 89,488 (95,429 standard cells after routing) | `synth_cells.rpt`, `make vt-share` |
| top own cells (synthesized) | 52,000 ceiling, 26,000 estimate | 24,786 (50,146 after routing, port, repair and hold buffers included) | `synth_cells.rpt`, `make vt-share` |
| slice utilization | 56% at the floorplan | 56.0% at the floorplan, 57% routed | floorplan check; `final_area.rpt` |
| die aspect, channels | 2:1, at most 12 um | 794.9 x 397.4 um, 11.97 um | top floorplan log |
| insertion delay at SS | 650 ps | 568.8 ps (the slice's own tree 265.7 ps) | `make clocks-top`, `make clocks-slice` |
| skew within a slice, across the block | 60 ps, 120 ps | 19.8 ps, 42.9 ps at SS | `make clocks-top` |
| SLVT share | 28% of cells | 13.4% of the whole block; the top's own cells 24.0%, each slice 12.0% | `make vt-share` |
| static IR drop | 3% per rail, shared 1% slice and 2% top | slice 0.52%; top 1.20% (VDD), 1.14% (VSS) | sign-off `ir` |
| power on the workload | no limit | slice 61.9 mW; block 303.7 mW at TT | sign-off `power` |
| RTL line and branch coverage | 90% | slice 100% and 100%; top 100% and 99.2% (the reset synchronizers' `test_mode` bypass is not taken by the functional bench) | sign-off `coverage` |
| mutants caught | 85% and 70% | slice 96.7% and 95%, top 93.3% and 95% | sign-off `mutants` |
| equivalence, routed netlists | proved | slice and top EQUIVALENT (scan_en and test_mode at 0) | `make equivalence-slice equivalence-top`; sign-off `equiv`, `rtl` |
| scan shift through every chain | all pass | 8 slice chains (1,826 shift cycles), 9 top chains through the slices (8,547) | `make scan-slice scan-top` |
| control outputs after reset | known | known in every sample, top RTL and slice netlist | `make reset-x-top reset-x-slice` |

## What is closed and what is open

RTL freeze: commit c52e8a0 (the function is unchanged since da8b50a; the last change links the slices' scan
chains in the top's RTL); at 56% utilization the slice outline is 171.342 x 280.800 um and the die
794.880 x 397.440 um (specification, "RTL freeze").

Closed: the specification, interface and review documents; the cycle-accurate model and its vectors; the
self-checking testbench (twelve runs in Verilator and the four-state simulator, mutants above both bars); full-size
synthesis, floorplans, power grids, scan, placement (both levels within the placed-slack goal), clock trees within
the insertion and skew limits, routing, extraction and GDS at both levels with 0 router violations; the slice's LEF
and per-corner Liberty views, each corner written in a session of its own; equivalence of both levels' routed
netlists to the RTL; flat timing across the hierarchy met in both modes; the SLVT share at every level; scan shift
through every chain; the four-state check after reset; CI through detailed routing and GDS at full size; the
whole sign-off runs of the slice and of the top; a global route with no gcell edge over capacity at both levels
ahead of detailed routing.

Open:
- Five mutants survive (runs/bench_mutants_01.rst), each judged from the RTL to change no output that the bench
  can reach, without a proof.
- Review finding E1 (doc/design_review.rst): the SRAM wrappers' write data follow the read data, which puts a
  plane at about 4.3 mW under varied rows against the 3.5 mW of the drop analysis; not mended, since the RTL is
  frozen.
- The ECO (suppression of copies to the ingress adjacency) has not started.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, its file list and behavioural models of the SRAM macros and the clock gate |
| `model/` | the cycle-accurate reference model and the vector generator |
| `tests/` | vector files in `tests/cases/`, generated by `model/gen_cases.py` and committed with it; test inputs and the project's own pytest checks |
| `constraints/` | SDC of each level; `SIGNOFF_MODE` selects `func` or `shift` |
| `flow/` | one layout script per stage, the flat timing and clock scripts, and the CI steps (`flow/ci.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review, pictures |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | bench runner and the own checks (scan shift, reset four-state, SLVT share, floorplan, flow results) |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the layout flow at full size through
detailed routing and GDS at both levels, `signoff run --early` on each placed DEF, the floorplan check, the check
of routed slack, global-route overflow and router violations against `signoff/pending`, the equivalence proof of each level's newest
netlist, and the pytest checks, and ends with a `N passed, N failed` line. The steps run in two lanes that start
together, each on a fixed number of cores (`flow/ci.mk`). The top's bench, mutants and coverage have 7 cores to
themselves. The other lane has 8 and runs the rest in order, each level's checks after its flow and the top's flow
after the slice's, with the layout at the 8 threads of the signed-off build. Each step prints its lane, start and
time in seconds, keeps its log in `build/ci/` and has a time limit, and all of them together must end within
160 minutes. On a fresh clone here the whole run of commit b50ac8a, with the steps one after another, took
39 minutes (13 passed, 0 failed, with `CI_JOBS=4` beside a sign-off run) and rebuilt both levels to DEF files
byte-identical to those of the signed-off build. No whole run in lanes has been made yet.
`tests/test_ci_schedule.py` runs the lanes on stand-in steps, among them one that fails and one that outlasts
its limit.

`make slice` and `make top` build each level to GDS under `build/` (one stage a database, redone when the content
of its inputs changes). `make signoff` builds both levels, runs the sign-off command on each and then the own
checks: `scan-slice`, `scan-top`, `reset-x-top`, `reset-x-slice`, `vt-share`, `flat-timing`, `clocks-slice`,
`clocks-top`, `equivalence-slice` and `equivalence-top`, each also a target of its own; `make eco-margin` reads
the slack on the engines' copy-valid term in the routed slice.
`scripts/run_bench.sh` runs the twelve bench runs in the simulator alone.

Required tools: the sign-off command `signoff`, which is the project's sign-off and whose checks the project does not
repeat; the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`; OpenROAD for pictures;
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` for the GDS merge; Verilator; Python 3.11
with pytest; ImageMagick for the pictures in `doc/images`.
