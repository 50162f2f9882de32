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

From release 1.1 the top also sums the slicer error of one QAM order over
every symbol (`MER_CTRL`, `MER_SUM`, `MER_BINS`), so that the meter's host
can show the channel's RxMER. That change is an ECO on the released top's
routed database. Release 1.2 adds spare cells to both levels and, by a
metal-only change on them, `STATUS.mer_ready`, which tells the host that a
new result is there.

## Release 1.2

Release 1.2 is commit 8b11072, which records run release-3 (`runs/releases.rst`).
It puts spare cells into the lane and the top, and makes the first
metal-only change with them: `STATUS.mer_ready` (bit 9), a sticky flag that
tells the host that the RxMER summary holds a new result (interface,
`STATUS`). Its design, flow, constraints and checks are those of commit
e0cbd12; the commits after it add run records, document fixes and layout
pictures.

- Run signoff-9, `make signoff THREADS=4 SIGNOFF_JOBS=8` in a clean clone of
  e0cbd12 with an empty build folder and an empty HOME (178 minutes), built
  the lane, the released top and the ECO top of release 1.1 as starts, then
  the spare lane, the spare top and the metal top to GDS, the hand-off (54
  files and a manifest), and gave `SIGNOFF PASS` for `pgt_lane_spares` (30
  checks), `pgt_top_spares` (31) and `pgt_top_metal` (31, frozen 11 of 11
  with the base layers and Metal5 to TopMetal2 held, goals 0 cells added,
  removed, moved or resized and 16 nets rerouted). Every own check on the
  three levels passed in the same run, the spare spread included, and make
  exited 0. `runs/signoff.csv` is its record (`runs/signoff.rst`, Release
  1.2: run signoff-9).
- Run release-3, `make release THREADS=4 SIGNOFF_JOBS=8` in the same clone
  after signoff-9, on 2026-12-21 from 19:28 to 20:31, exited 0: SIGNOFF
  PASS under `--release` for `pgt_lane_spares` (31 checks), `pgt_top_spares`
  (32) and `pgt_top_metal` (32), the record within 2% of signoff-9's, and
  the 1.2 hand-off (54 files and a manifest naming e0cbd12 and release-3;
  the manifest marks the tree dirty, since signoff-9 had rewritten
  `runs/signoff.csv` there, which is committed as it was written).
- Run signoff-8 (commit 68b5cbf) came before and did not sign it off: the
  spare-spread check failed on the spare top (2,649 sites without a free
  spare flop within 200 um in the spine's north-east band) and on the metal
  top (also AOI and multiplexer near cluster c30). The fixes are a spare
  flop built from a plain flop and a scan multiplexer where no gap takes a
  scan flop near its grid point (`runs/spares.rst`), and a metal plan that
  weighs every arrangement in each cluster, with whole branches of the tie
  nets taken off at the cut pins (`runs/metal_plan.rst`, `runs/metal.rst`).

What changed, against release 1.1:

- Spare cells (specification, Spare cells; `runs/spares.rst`): clusters of
  16 spares and 5 tie cells on a 6 by 6 grid over the lane's rows and a 3 by
  16 grid over the spine, in place of filler with every released cell
  locked. Lane: 576 spares, 180 ties, 15 leaf buffers and 10 hold cells
  (781 cells added, 0 moved, resized or removed). Top: 768 spares (three of
  their flops each a plain flop with a scan multiplexer), 240 ties, 45 leaf
  buffers and 117 hold cells on the scan paths (1,173 cells added by
  sign-off's count, 0 moved, resized or removed). Spare flops sit on
  register leaves of their level's own tree or on a leaf buffer of their
  cluster, and are stitched into the chains (lane segments 652 to 653,
  chains 3,186 to 3,187). Every row site of the lane and the spine has a
  free spare of each kind within 200 um, before and after the metal
  change. The spare-cell views are part of the hand-off.
- The metal-only change (`runs/metal_plan.rst`, `runs/metal.rst`): four
  spare gates and a spare flop of cluster c31, found and proved by
  `flow/metal/plan.py`, joined by rewiring only: 0 cells added, removed,
  moved or resized, 16 nets rerouted, and only Metal1 to Metal4 and Via1 to
  Via3 differ from the spare top (`masks/changed_masks.txt` in the
  hand-off). Every other net's wires are held while the change is routed.
  Patches in `eco/mer_ready/` (RTL, model, bench) on top of release 1.1's;
  the bench run `rxmer_mer_ready` checks the flag against the model's steps.
- The netlist MBIST check plants a stuck bit in each of the 17 SRAMs in
  turn; the worst setup and hold paths of each level are named in
  `runs/worst_paths.rst`; findings M1 to M8 of the review of the change are
  in `doc/design_review.rst`.

After the release (the release's design and GDS unchanged):

- Run drc-extra-4 checked release 1.2's hand-off GDS flat with the kit's
  extra rules, alone on the machine: `make drc-extra-top THREADS=3` in a
  clean clone of af422ec, 3 h 28 min, every one of the nine parts finished
  (peak 18.4 GB for the largest part, 8.3 GB of the 47 GB left free at the
  lowest). The extra rules found no marker. One main rule failed:
  `metal1_pin_Offgrid`, 4,096 markers, every one a vertex of the 128 Metal1
  pin shapes that the kit's own SRAM `RM_IHPSG13_1P_512x32_c2_bm_bist`
  draws off the 5 nm grid, at the SRAM's 8 places inside the lanes
  (`make check-drc-extra-markers` shows this and fails when a marker is
  moved). The project can't change the kit's layout; the sign-off command
  takes the kit's SRAMs as black boxes in the top but not inside a lane
  read flat, so the item stays open as a `tool:` row in `signoff/pending`
  (`runs/drc_extra_top.rst`).
- Run signoff-10 repeated run signoff-9 under sign-off 1.6d on a freshly
  installed machine: `make signoff THREADS=4 SIGNOFF_JOBS=8` in a clean
  clone of 6376284 with an empty build folder and an empty HOME (166
  minutes, make exited 0), `SIGNOFF PASS` for the spare lane (30 checks),
  the spare top (31) and the metal top (31), `runs/signoff.csv` byte for
  byte as committed, and every own check at signoff-9's figures
  (`runs/signoff.rst`).
- The `tool:` row was tried again under sign-off 1.6d in two runs on
  signoff-10's layouts. Read flat with the main rules (run drc-flat-2,
  `make drc-flat-top THREADS=3`, a build folder holding only the routed
  metal top and spare lane), the top again gives the same 4,096
  `metal1_pin_Offgrid` markers in the kit's SRAM and no other, so the
  command still checks the kit's SRAMs inside a lane read flat. Read as
  sign-off reads a top, with the lanes as black boxes on their passing
  run (run drc-extra-5, `make drc-extra-top THREADS=3` after signoff-10's
  runs, 28 minutes), the metal top passes `drc` with the kit's extra rules
  (`PASS drc 3 of 3`). The row stays, since its fault is in the flat
  reading and that is unchanged.
- The stagger timing check now fails with its own message where a spare
  scan multiplexer does not feed its flop's D alone, and its test unhooks
  one on the metal top and is seen to fail (`spare_c26_scan1`).

Top figures, release 1.1 (signoff-7, ECO top) against release 1.2 (signoff-9,
metal top):

| figure | release 1.1 | release 1.2 |
|---|---|---|
| sign-off setup / hold slack | +0.154 / +0.126 ns | +0.124 / +0.105 ns |
| flat timing with the lanes, setup / hold | +0.118 / +0.027 ns | +0.075 / +0.012 ns |
| synthesized cells (all / without buffers and ties) | 35,381 / 34,392 | 35,416 / 34,461 |
| cells after routing, without fill | 42,676 | 43,849, of which 1,011 spares, scan multiplexers and ties |
| cells added, moved, removed, resized by the stage (sign-off) | 2,120, 137, 449, 0 (ECO) | spare top 1,173, 0, 0, 0; metal top 0, 0, 0, 0 |
| nets rerouted by the stage (sign-off) | 5,376 (ECO) | spare top 1,531; metal top 16 |
| cell area (spares, scan multiplexers and ties) | 657,054 um2 | 673,874 um2 (14,729 um2) |
| power, sustained workload (sign-off) | 138.69 mW | 142.47 mW |
| IR drop (sign-off) | 0.746% | 0.764% |
| IR drop at 1.25 times, total workload / shift (estimate) | 0.896% / 0.605% | 0.918% / 0.612% |
| idle power against full load (estimate) | 6.80% | 7.52% |
| chains | 8 of 3,138 to 3,139 flops | 8 of 3,186 to 3,187 flops |
| stagger launch separation | 7.308 ns | 6.646 ns |
| hold buffers, top | 1.52% | 1.87% |
| masks that differ from the start | all (new base layers) | Metal1 to Metal4, Via1 to Via3 (from the spare top) |
| mutants (all, control) | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 |
| coverage (lines, branches) | 98.95%, 98.43% | 98.96%, 98.43% |
| die | 2708.64 x 2906.82 um | same |

![Routed spare top: spare clusters orange](runs/spare_top.png)

## Release 1.1

Release 1.1 is commit c010690, signed off by runs signoff-7 and release-2.
It holds the hand-off corrections of release 1.0 and the RxMER summary as
an ECO on the released top. Its design, flow, constraints and checks are
those of commit 0fec276; the commits between them add the stricter antenna
check, let `make drc-extra-top` take a configuration, and record runs.

- Run signoff-7, `make signoff THREADS=4 SIGNOFF_JOBS=8` in a clean clone of
  0fec276 with an empty build folder and an empty HOME (134 minutes), built
  the lane, the released top and the ECO top from the sources to GDS, the
  hand-off, and gave `SIGNOFF PASS` for `pgt_lane` (29 checks), `pgt_top`
  (30 checks) and `pgt_top_rxmer` (31 checks, frozen 6 of 6 and its goals
  judged: 2,120 cells added, 137 moved, 5,376 nets rerouted). Every own
  check on the ECO top passed in the same run. `runs/signoff.csv` is its
  record (`runs/signoff.rst`, Release 1.1: run signoff-7).
- Run release-2, `make release THREADS=4 SIGNOFF_JOBS=8` in a clean clone
  of c010690 with an empty build folder, rebuilt all three and passed the
  release bars at all three, with the hand-off of the ECO top and the
  unchanged lane beside them (`runs/signoff.rst`, Release 1.1: run
  release-2).
- Runs signoff-6 and signoff-6e came before: signoff-6 failed the ECO top's
  frozen placement on one released hold buffer, which the flow's ECO stage
  had resized and moved one site; commit 59ba974 keeps released cells
  do-not-touch through that stage (`runs/signoff.rst`).

What changed, against release 1.0:

- The RxMER summary (specification, "Modulation error summary";
  interface, `MER_CTRL`, `MER_SUM`, `MER_BINS`), as patches in `eco/rxmer/`
  (RTL, model, bench) applied to a copy of the released sources, and an
  ECO stage on the released top (`runs/eco.rst`): 2,066 cells added and 449
  removed by the patch, 55 hold buffers added after routing, 137 released
  cells moved out of the channels into the spine, and 4,383 nets rerouted
  by the patch (sign-off counted 2,117 added, 138 moved and 5,374 rerouted
  in signoff-6, where the later stage also moved one released cell; 2,120,
  137 and 5,376 in signoff-7, with that cell held). Trial synthesis 35,381
  cells against the size check's 36,000 (`runs/eco_trial_synthesis.rst`).
  Findings E1 to E8 of its review are in `doc/design_review.rst`.
- Each corner's Liberty view of the lane and the top is written from that
  corner's parasitics; the top's stages rerun when the lane's views change,
  and the top's ECO stage holds hold to 0.15 ns for flat timing
  (`runs/views_per_corner.rst`).
- Release naming by commit and run (`runs/releases.rst`), the floorplan
  figures and the corrected planned size in the specification, the mutant
  survivors whose verdicts follow the machine's load
  (`runs/mutants_repeat.rst`), the top's DRC with the kit's extra rules
  (`make drc-extra-top`), and a stricter reading of the antenna rules on the
  merged GDS (`make check-antenna-strict`).

Top figures, release 1.0 (signoff-5) against release 1.1 (signoff-7, ECO
top):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| sign-off setup / hold slack | +0.541 / +0.078 ns | +0.154 / +0.126 ns |
| flat timing with the lanes, setup / hold | +0.365 / +0.019 ns | +0.118 / +0.027 ns |
| synthesized cells (all / without buffers and ties) | 34,359 / 33,397 | 35,381 / 34,392 |
| cells after routing, without fill | 40,389 | 42,676 |
| cell area | 627,334 um2 | 657,054 um2 |
| power, sustained workload (sign-off) | 137.38 mW | 138.69 mW |
| IR drop (sign-off) | 0.745% | 0.746% |
| IR drop at 1.25 times, total workload / shift (estimate) | 0.898% / 0.592% | 0.896% / 0.605% |
| idle power against full load (estimate) | 6.59% | 6.80% |
| chains | 8 of 3,118 to 3,119 flops | 8 of 3,138 to 3,139 flops |
| stagger launch separation | 7.751 ns | 7.308 ns |
| hold buffers, top | 0.58% | 1.52% |
| mutants (all, control) | 28 of 30, 15 of 20 | 27 of 30, 15 of 20 |
| coverage (lines, branches) | 98.9%, 98.4% | 98.95%, 98.43% |
| die | 2708.64 x 2906.82 um | same |

![Routed ECO top: new cells orange, moved cells red, channels outlined](runs/eco_routed.png)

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
| core clock, every mode, slow and fast | 8.333 ns, 5% OCV, 250 ps | lane setup +0.464 ns, hold +0.095 ns; released top +0.644 ns, +0.142 ns; ECO top +0.154 ns, +0.126 ns | sign-off slack, signoff-7; worst paths in `runs/worst_paths.rst` |
| flat timing across the hierarchy | no negative slack | ECO top with the four lanes: setup +0.118 ns (func and capture, slow), hold +0.027 ns (func, fast), every mode | `make eco-checks`, signoff-7 |
| symbol clear time (`bench_clear_cycles`) | 2,508 cycles | 2,047 | sign-off bench, goal |
| fit latency at the ports | 20 cycles inside: L_IN 1 + 20 + L_OUT 23 + offset | 98 of 99 cycles (workload), 99 of 100 (drift), every symbol | bench `+test=workload`, `+test=drift` |
| bit-exact output | model | every beat of eleven runs, RTL and netlists | sign-off bench, gatesim |
| lane cells (MULTS = 6) | first estimate 17,000; corrected plan (specification, Size) 28,946 synthesized, 34,993 routed; size check at most 51,000 without buffers and ties | 28,946 synthesized (27,996 without buffers and ties), 34,993 routed | signoff-6, size check and DEF |
| top cells (lanes as blocks), release 1.1 | first estimate 12,000; corrected plan 35,381 synthesized, 42,673 routed; size check at most 36,000 without buffers and ties | 35,381 synthesized (34,392 without buffers and ties), 42,676 routed (signoff-7) | signoff-6 and signoff-7, size check and DEF |
| cells of the block, four lanes and the top | first estimate 80,000 placed; corrected plan 182,645 routed | 168,167 placed (with the released top's placement), 182,645 routed | signoff-6 DEF |
| die area | lane 1,634,500 um2, top 7,873,600 um2 | 1,634,472 um2 and 7,873,529 um2 | sign-off goals |
| lane utilization after routing | 53% | 53.2% | routing stage |
| global-route overflow | none | lane 0; top 1 track at the first global route, 0 when detailed routing starts | routing stage, `runs/congestion.rst` |
| plain channels | at most 50 um | 49.14 um | floorplan check |
| top supply taps | six per rail on TopMetal2 | six per rail | floorplan check |
| chains | 8, lengths within 5% | ECO top: 8 chains of 3,138 to 3,139 flops (0.03%) | `make eco-checks`, signoff-7 |
| stagger launch separation | at least 6 ns | ECO top: 7.308 ns (worst pair and corner) | `make eco-checks`, signoff-7 |
| hold buffers | under 10% of cell area | lane 0.66%, ECO top 1.52% | `make eco-checks`, signoff-7 |
| scan shift, MBIST on routed netlists | every bit, all 17 SRAMs | pass (ECO top and lane) | `make eco-checks`, signoff-7 |
| four-state reset | no unknown control output | pass (patched RTL) | `make eco-checks`, signoff-7 |
| mutants (all, control) | 26 of 30, 14 of 20 | ECO top 27 and 15; released top 28 and 15; lane 26 and 18. Over every recorded run: lane 26 to 27 and 17 to 18, released top 27 to 28 and 15, ECO top 27 and 15 (Open items) | sign-off mutants, signoff-7; range from `runs/mutants_repeat.rst` |
| coverage (lines, branches) | 90%, 90% | ECO top 98.95%, 98.43%; released top 98.9%, 98.4%; lane 98.1%, 96.7% | sign-off coverage, signoff-7 |
| DRC, LVS, antenna, routing | clean | clean at all three levels with the kit's deck (signoff-7). The lane's whole runs include the kit's extra rules; the tops' whole runs and the release bars leave them out (over 10,000 cells). The ECO top's DRC with the extra rules, lanes as black boxes on their own passing run: PASS (drc-extra-3). The metal top's merged GDS read flat with the extra rules: no marker of the extra rules; 4,096 `metal1_pin_Offgrid` markers, all in the kit's own SRAM layout inside the lanes (drc-extra-4; the same markers with the main rules under sign-off 1.6d, drc-flat-2; open as a `tool:` row, `runs/drc_extra_top.rst`). The metal top's DRC with the extra rules, lanes as black boxes on their passing run: PASS (drc-extra-5, sign-off 1.6d). Antenna rules read stage by stage on the merged GDS: no marker (antenna-strict-1, `runs/antenna_strict.rst`) | sign-off; `make drc-extra-top`, `make drc-flat-top`, `make check-drc-extra-markers`, `make check-antenna-strict` |
| static IR drop (sign-off, sustained workload) | 0.8% a level | lane 0.094%, released top 0.730%, ECO top 0.746% | sign-off ir, signoff-7 |
| static IR drop, 1.25 times power | 1% a level, 2% in total | ECO top, workload: top 0.808%, lane 0.091%, total 0.896%; shift: top 0.567%, total 0.605% | `make eco-checks`, signoff-7 (estimate, typ) |
| idle power | 15% of full load | ECO top: 6.80% (7.395 of 108.676 mW) | `make eco-checks`, signoff-7 (estimate, typ) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, constraints, design review, integration notes, verification notes |
| `rtl/` | hand-written Verilog: `common/` wrappers, `lane/`, `top/` |
| `model/` | bit-exact reference model, channel and case generator |
| `tb/` | self-checking top-level testbench (twelve runs) and the lane-alone bench |
| `tests/` | generated cases and the project's own checks |
| `constraints/` | SDC of both levels, every mode (`TIMING_MODE`) |
| `flow/`, `scripts/` | layout scripts (`flow/spares/` for the spare cells) and own checks |
| `eco/`, `eco.mk`, `metal.mk`, `flow/eco/`, `flow/metal/` | the ECO of release 1.1 and the metal-only change of release 1.2, as they ran on the released databases: patches, stages, plan and checks, with `signoff/pgt_top_rxmer*.toml` and `signoff/pgt_top_metal.toml`. The RTL now carries both changes, so the Makefile includes neither; they run at commit 6d1b3b3 |
| `tools/` | the make include and scripts that name the synthesis, layout, equivalence and simulation tools; versions and steps in `tools/README.rst` |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The tools needed are the installed `signoff` command (the project's
sign-off), the synthesis, layout, equivalence and simulation tools listed in
`tools/README.rst`, Verilator, OpenROAD and KLayout (pictures, GDS), Python 3
with numpy, and the IHP SG13G2 kit under `/opt/pdk`.

```
make ci              # the landing checks: model, own checks, lane-alone bench, bench, coverage and mutants
                     # under sign-off, lane flow to placement with equivalence, early sign-off
make all             # both levels to routed GDS and views
make spares          # spare cells into the lane and the top (spare lane, spare top), GDS and views
make top-checks      # every own check on the routed top with the lane
make spare-checks    # every own check on the spare lane and the spare top
make handoff         # hand-off (spare top, spare lane): views, constraints, chains, spare views, manifest
make signoff         # both levels from the sources, the two whole sign-off runs with --record, their own checks
make release         # both levels from the sources, the two whole runs under the release bars, the hand-off
make bench-lane-alone  # the lane-alone bench at MULTS 5 to 8 (MULTS=N for one)
make drc-extra-top   # the kit's extra DRC rules on the routed spare top (DRC_EXTRA_CONFIG=pgt_top for the top before spares)
make drc-flat-top    # the main DRC rules on the merged top GDS read flat, in a build folder without sign-off runs
make check-drc-extra-markers  # every marker of a flat run (drc-extra-top, or drc-flat-top with DRC_EXTRA_OUT) is in the kit's own SRAM layout (and its test)
make check-antenna-strict  # antenna rules read stage by stage on the merged GDS of the spare top (30 minutes)
make netlist-checks  # scan shift, MBIST, flat timing, stagger and hold on the routed netlists
make model           # reference model self-checks; make model-long adds the 600-symbol static channel
```

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. The RTL is frozen from commit 7d7ea35: the lane outline is fixed
at 1150 x 1421.28 um and the top at 2708.64 x 2906.82 um, and a later RTL
change needs a reason from a report, a review or a failing test. One such
change followed: commit fd90d64 clears the APB request at the assertion of
a core reset (design review R6, after the bench run apb failed).

## Open items

- `tool:` row in `signoff/pending`: read flat (no passing lane run found),
  the merged top GDS has the kit's SRAMs inside the lanes checked as drawn,
  while the sign-off command takes the kit's macros as black boxes where
  they stand in the top. Run drc-extra-4 (release 1.2's hand-off GDS, flat,
  extra rules, alone on the machine, every part finished) failed only on
  `metal1_pin_Offgrid`, whose 4,096 markers are the off-grid Metal1 pin
  vertices of the kit's `RM_IHPSG13_1P_512x32_c2_bm_bist` at its 8 places.
  `make check-drc-extra-markers` stands in for the verdict of the flat
  reading. Tried again under sign-off 1.6d: the flat reading with the main
  rules (drc-flat-2) gives the same 4,096 markers, and the top read with
  its lanes as black boxes passes with the extra rules (drc-extra-5); the
  flat run with the extra rules (3 h 28 min) was not repeated under 1.6d
  nor with the row in place (`runs/drc_extra_top.rst`). The whole runs
  check the tops with the kit's main rules, with the lanes as black boxes on
  their own passing runs, which include the extra rules. The kit's density
  rules were not run: the block carries no metal fill, which is left
  to chip assembly (`doc/integration.rst`, Metal fill and density).
- Three mutant proofs (lane 10 and 109, top 13) finish inside the sign-off
  command's fixed CPU limits only on a lightly loaded machine, so the
  counts move from run to run. Over the recorded runs the lane gave 26 to
  27 of 30 and 17 to 18 of 20 (27 only in mut_lane_2 and release-1, 17 in
  five runs, among them the clean-checkout run of main at 6948dcd with
  survivor 109), the released top 27 to 28 of 30 (27 only in a whole run
  whose folder was not kept) and 15 of 20, and the ECO top 27 of 30 and 15
  of 20 in every run (signoff-6, signoff-6e, signoff-7, release-2 and the
  run at 6948dcd). Every level meets its bars at the low end. None of the
  three mutants can change an output (`tb/README.rst`;
  `runs/mutants_repeat.rst`, Recorded counts, lists every run).
- The released top's placed utilization is 50.4%, below the flow's own
  band of 53 to 60% that the floorplan check applies to a placed DEF; after
  routing it is 55% (ECO top 55.2%). The requirements set no utilization
  for the top.

- Power and IR drop rest on the typical corner and on activity without cell
  delays, so they are estimates. No crosstalk or dynamic IR analysis was
  run.
- Top mutant 108 (a shorter hold after an APB access cut by `rst_n`)
  survives, because it changes only timing that the interface leaves free
  (`tb/README.rst`, Mutant survivors).
