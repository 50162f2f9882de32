# Pilot phase and gain tracker

`pgt_top` is the pilot phase and subcarrier gain tracker of a DOCSIS 3.1
downstream OFDM receiver (4K FFT, 50 kHz spacing, up to 3,800 active
subcarriers). It sits between the FFT and the demapper. For every symbol it
fits the common phase and the phase slope of the pilots, turns every stored
subcarrier back by that ramp, equalizes it with a stored inverse gain,
slices it to its QAM order (BPSK to 4096-QAM) and moves the gain a small
step toward the decision. It is built in IHP SG13G2 at 120 MHz as four
hardened lane partitions (`pgt_lane`) under a top, with 17 SRAMs, full scan
with a staggered shift, and MBIST from a TAP.

![Routed top: four lanes beside the 400 um spine](runs/top_routed.png)

**Both levels pass the sign-off command at one commit.** Run signoff-5,
`make signoff` in a clean clone of commit 07228fe with an empty build
folder, gave `SIGNOFF PASS pgt_lane` and `SIGNOFF PASS pgt_top` with the
die-area goals judged, and every own check passed: four-state reset,
stagger, scan shift through all eight chains, MBIST on the routed netlists,
flat timing in every mode and corner, stagger timing, hold buffers, idle
power, IR drop for the workload and for shift, and the floorplan
(`runs/signoff.rst`). Nothing is pending in `signoff/`.

## Release 1.0

Release 1.0 is commit 2691aa8, signed off by runs signoff-5 and release-1.
Its design, flow, constraints and checks are those of commit acbe9ef, and
the commits between them change only documents and run records
(`git diff --stat acbe9ef 2691aa8`). Releases are named by commit and run
in `runs/releases.rst`; nothing depends on a tag.

- Sign-off with the release bars: run release-1, `make release` in a clean
  clone of acbe9ef with an empty build folder, gave `SIGNOFF PASS pgt_lane`
  (30 checks) and `SIGNOFF PASS pgt_top` (31 checks) under
  `signoff run --release`, with nothing open and every recorded figure
  within 2% of `runs/signoff.csv` (`runs/signoff.rst`, Release 1.0).
- The table below shows run signoff-5, `make signoff` in a clean clone of
  07228fe, whose layouts release-1 rebuilt: the netlists, LEF, Liberty and
  SDC of the two hand-offs are byte for byte the same.
- `make handoff` built the 50 hand-off files of release-1 from its clean
  clone; `doc/integration.rst` says how to use them.
- Closed in this release: the APB short-reset window (design review R6),
  the fit-latency measurement, the sign-off power window, global-route
  overflow at both levels, the mutant survivor list and the ECO stage.
- Open: the items listed at the end of this page, none of which fails a
  limit or a release bar.

## Targets and results

Every figure below comes from run signoff-5 on commit 07228fe unless the
last column names another run; "sign-off" means the installed `signoff`
command.

| target | limit | result | source |
|---|---|---|---|
| core clock, every mode, slow and fast | 8.333 ns, 5% OCV, 250 ps | lane setup +0.464 ns, hold +0.095 ns; top +0.541 ns, +0.078 ns | sign-off slack |
| flat timing across the hierarchy | no negative slack | setup +0.365 ns (func, slow), hold +0.019 ns (capture, fast), every mode | `make check-flat-timing` |
| symbol clear time (`bench_clear_cycles`) | 2,508 cycles | 2,047 | sign-off bench, goal |
| fit latency at the ports | 20 cycles inside: L_IN 1 + 20 + L_OUT 23 + offset | 98 of 99 cycles (workload), 99 of 100 (drift), every symbol | bench `+test=workload`, `+test=drift` |
| bit-exact output | model | every beat of eleven runs, RTL and netlists | sign-off bench, gatesim |
| lane cells (MULTS = 6) | first estimate 17,000; corrected plan 28,946 synthesized, 34,993 routed; size check at most 51,000 | 28,946 synthesized (27,996 without buffers and ties), 34,993 routed | sign-off size; run base-6 DEF |
| top cells (lanes as blocks) | first estimate 12,000; corrected plan 34,359 synthesized, 40,389 routed; size check at most 36,000 | 34,359 synthesized (33,397 without buffers and ties), 40,389 routed | sign-off size; run base-6 DEF |
| placed cells, four lanes and the top | first estimate 80,000; corrected plan 180,361 routed | 168,221 placed, 180,361 routed | run base-6 DEF |
| die area | lane 1,634,500 um2, top 7,873,600 um2 | 1,634,472 um2 and 7,873,529 um2 | sign-off goals |
| lane utilization after routing | 53% | 53.2% | routing stage |
| global-route overflow | none | lane 0; top 1 track at the first global route, 0 when detailed routing starts | routing stage, `runs/congestion.rst` |
| plain channels | at most 50 um | 49.14 um | floorplan check |
| top supply taps | six per rail on TopMetal2 | six per rail | floorplan check |
| chains | 8, lengths within 5% | 8 chains of 3,118 to 3,119 flops (0.03%) | `make check-stagger-timing` |
| stagger launch separation | at least 6 ns | 7.751 ns (worst pair and corner) | `make check-stagger-timing` |
| hold buffers | under 10% of cell area | lane 0.66%, top 0.58% | `make check-hold-buffers` |
| scan shift, MBIST on routed netlists | every bit, all 17 SRAMs | pass | `make check-scan-shift check-mbist-gate` |
| four-state reset | no unknown control output | pass | `make check-reset-x` |
| mutants (all, control) | 26 of 30, 14 of 20 | top 28 and 15; lane 26 and 18 | sign-off mutants |
| coverage (lines, branches) | 90%, 90% | top 98.9%, 98.4%; lane 98.1%, 96.7% | sign-off coverage |
| DRC, LVS, antenna, routing | clean | clean at both levels | sign-off |
| static IR drop (sign-off, sustained workload) | 0.8% a level | lane 0.094%, top 0.745% | sign-off ir |
| static IR drop, 1.25 times power | 1% a level, 2% in total | workload: top 0.811%, lane 0.091%, total 0.898%; shift: total 0.592% | `make check-ir-drop` (estimate, typ) |
| idle power | 15% of full load | 6.59% (7.095 of 107.604 mW) | `make check-idle-power` (estimate, typ) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, constraints, design review, integration notes, verification notes |
| `rtl/` | hand-written Verilog: `common/` wrappers, `lane/`, `top/` |
| `model/` | bit-exact reference model, channel and case generator |
| `tb/` | self-checking top-level testbench (eleven runs) |
| `tests/` | generated cases and the project's own checks |
| `constraints/` | SDC of both levels, every mode (`TIMING_MODE`) |
| `flow/`, `scripts/` | layout scripts and own checks |
| `tools/` | the make include and scripts that name the synthesis, layout, equivalence and simulation tools; versions and steps in `tools/README.rst` |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The tools needed are the installed `signoff` command (the project's
sign-off), the synthesis, layout, equivalence and simulation tools listed in
`tools/README.rst`, Verilator, OpenROAD and KLayout (pictures, GDS), Python 3
with numpy, and the IHP SG13G2 kit under `/opt/pdk`.

```
make ci              # the landing checks: model, own checks, bench, coverage and mutants
                     # under sign-off, lane flow to placement with equivalence, early sign-off
make all             # both levels to routed GDS and views
make handoff         # hand-off views, constraints, chains, IR reports and manifest in build/handoff
make signoff         # both levels from the sources, both whole sign-off runs with --record, every own check
make release         # both levels from the sources, both whole runs under the release bars, the hand-off
make netlist-checks  # scan shift, MBIST, flat timing, stagger and hold on the routed netlists
make model           # reference model self-checks
```

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. The RTL is frozen from commit 7d7ea35: the lane outline is fixed
at 1150 x 1421.28 um and the top at 2708.64 x 2906.82 um, and a later RTL
change needs a reason from a report, a review or a failing test. One such
change followed: commit fd90d64 clears the APB request at the assertion of
a core reset (design review R6, after the bench run apb failed).

## Open items

- Power and IR drop rest on the typical corner and on activity without cell
  delays, so they are estimates.
- Top mutant 108 (a shorter hold after an APB access cut by `rst_n`)
  survives, because it changes only timing that the interface leaves free
  (`tb/README.rst`, Mutant survivors).
