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

The top also sums the slicer error of one QAM order over every symbol
(`MER_CTRL`, `MER_SUM`, `MER_BINS`, and `STATUS.mer_ready` when a new result
is there), so that the meter's host can show the channel's RxMER, and both
levels carry spare cells for metal-only changes. Releases 1.1 and 1.2 added
the RxMER summary and `mer_ready` by an ECO and a metal-only change on the
released databases; the RTL now carries both, and both levels are laid out
from it. The flow and tools are described in `tools/README.rst`.

## Mended design (after release 1.2)

Six faults of release 1.2 are mended in the RTL, each with a test that
fails on the released RTL and passes on the mended one:

| fault | mend | test |
|---|---|---|
| a disarm dropped a symbol whose `fft_sop` was already taken | a held sop sets the pending disarm, and the symbol leaves whole; a held sop also stops the lost-symbol event | bench apb run (disarm after arming and after a cut symbol), gap run (sop around the limit) |
| the 14-step CORDIC drifted the stored gains on a static channel until 4096-QAM bins were sliced wrong | a quarter turn and 20 steps at 2^-22 rad with eight guard bits: (16384, 0) at phi = 0, worst error 0.548 LSB (specification, Derotator) | model checks `test_cordic_accuracy`, `test_cordic_small_angles`, `test_static_channel` (600 symbols in `make model-long`); bench fit run over phi of -24,440 to 24,439 |
| a reset of one side cleared the data of the APB crossing (OKAY with data 0, or a cut write taken as another access) | request data and answer are not reset by the other side's reset, the pclk side trusts an answer only while its request stands, the MBIST request and `CONFIG` after `presetn` are held the same way | bench apb run (rst_n sweep of STATUS reads and MER_CTRL writes, presetn cuts of a CTRL write, CONFIG after presetn), tap run (rst_n around MBIST_RUN) |
| the lane took map words in reset | `mapq_ready` resets to 0 | lane-alone bench (`make bench-lane-alone`) |
| at MULTS = 8 a lane cleared 1.59 cycles a bin | a queued gain write waits behind reads unless its queue is full: 1.499 cycles a bin | lane-alone bench at MULTS 5 to 8 |
| the raw `test_se` started the stagger guard | `test_se` passes a two-stage synchronizer first, and every scan enable follows it (specification, Full scan and stagger; integration notes) | stagger check's raw-port and latency rules; bench modes run |

Both levels were then laid out from the mended RTL, and the spare stage runs
on the new routed lane and top. Trials mend-1 to mend-9 found faults of the
flow that the old ECO-based starts had hidden (a net that the views'
extractor read in pieces, cells at the channel mouths, spare flops clocked
early and stitched with long hops, an unbuffered constant net), each mended
in the flow (`runs/mend.rst`).

- Run signoff-11, `make signoff THREADS=4 SIGNOFF_JOBS=8` in a clean clone
  of 8c7c8fe with an empty build folder and an empty HOME (71 minutes), gave
  `SIGNOFF PASS pgt_lane_spares` (30 checks) and `SIGNOFF PASS
  pgt_top_spares` (31 checks, frozen 5 of 5, goals 7 of 7), built the
  hand-off (52 files and a manifest), and every own check passed but one:
  the spare lane's utilization is 58.05% against 53 +- 5 (`signoff/pending`,
  `lane_utilization`), since the mended CORDIC adds 4,000 cells and the die
  is held by its limit. make therefore exited 2 (`runs/signoff.rst`).
- Run drc-flat-3 read the new spare top flat with the main rules: the same
  4,096 `metal1_pin_Offgrid` markers in the kit's own SRAM as in release
  1.2, and nothing else (`runs/drc_extra_top.rst`; the `tool:` row stays).
- After signoff-11, the bench's fit run got 256 data bins over nearly the
  whole range of phi (commit 69eeea0) and the mutant answers were updated;
  the landing checks run that bench, not the whole sign-off.
- No release has been cut from the mended design; release 1.2 stays commit
  8b11072.
- The ECO of release 1.1 and the metal-only change of release 1.2 (`eco/`,
  `eco.mk`, `metal.mk`, `flow/eco/`, `flow/metal/`,
  `signoff/pgt_top_rxmer*.toml`, `signoff/pgt_top_metal.toml`) stay in the
  tree outside the build and CI; they run at commit 6d1b3b3.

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

Every figure below comes from run signoff-11 on commit 8c7c8fe (the mended
RTL, spare lane and spare top) unless the last column names another run;
"sign-off" means the installed `signoff` command.

| target | limit | result | source |
|---|---|---|---|
| core clock, every mode, slow and fast | 8.333 ns, 5% OCV, 250 ps | spare lane setup +0.551 ns, hold +0.097 ns; spare top +0.276 ns, +0.071 ns | sign-off slack |
| flat timing across the hierarchy | no negative slack | spare top with the four spare lanes: setup +0.298 ns, hold +0.042 ns, every mode | `make spare-top-checks` |
| symbol clear time (`bench_clear_cycles`) | 2,508 cycles | 2,047 | sign-off bench, goal |
| lane throughput, MULTS 5 to 8 | 12 / MULTS cycles a bin | 2.400, 2.000, 1.714, 1.499 | `make bench-lane-alone` |
| fit latency at the ports | 20 cycles inside: L_IN 1 + 20 + L_OUT 23 + offset | 98 of 99 cycles (workload), 99 of 100 (drift), every symbol | bench `+test=workload`, `+test=drift` |
| bit-exact output | model | every beat of twelve runs, RTL and netlists | sign-off bench, gatesim |
| lane cells (MULTS = 6) | first estimate 17,000; size check at most 51,000 without buffers and ties | 32,993 synthesized (31,895 without buffers and ties), 39,490 routed without fill | size check and DEF |
| top cells (lanes as blocks) | first estimate 12,000; size check at most 36,000 without buffers and ties | 35,358 synthesized (34,402 without buffers and ties), 42,541 routed | size check and DEF |
| cells of the block, four lanes and the top | first estimate 80,000 placed | 186,274 placed, 200,501 routed (205,122 with spares) | DEF |
| die area | lane 1,634,500 um2, top 7,873,600 um2 | 1,634,472 um2 and 7,873,529 um2 | sign-off goals |
| lane utilization after routing | 53% | 57.02%, 58.05% with spares: not met (`signoff/pending`) | routing stage, floorplan check |
| global-route overflow | none | lane 0; top 2 tracks, reported after incremental routing; 0 router violations | routing stage |
| plain channels | at most 50 um | 49.14 um; 322 link repeaters and 3 link diodes, no other cell | floorplan check |
| top supply taps | six per rail on TopMetal2 | six per rail | floorplan check |
| chains | 8, lengths within 5% | 8 chains of 3,201 to 3,202 flops (0.03%) | `make spare-top-checks` |
| stagger launch separation | at least 6 ns | 6.434 ns (worst pair and corner) | `make spare-top-checks` |
| hold buffers | under 10% of cell area | lane 0.93%, top 2.61% | `make spare-top-checks` |
| scan shift, MBIST on routed netlists | every bit, all 17 SRAMs | pass, with a stuck bit in each SRAM | `make spare-top-checks` |
| four-state reset | no unknown control output | pass | `make spare-top-checks` |
| mutants (all, control) | 26 of 30, 14 of 20 | spare lane 26 and 17; spare top 27 and 16 | sign-off mutants |
| coverage (lines, branches) | 90%, 90% | spare lane 98.55%, 97.41%; spare top 99.11%, 98.57% | sign-off coverage |
| DRC, LVS, antenna, routing | clean | clean at both levels with the kit's deck; the lane's run includes the extra rules, the top's leaves them out (over 10,000 cells). The spare top read flat with the main rules: 4,096 `metal1_pin_Offgrid` markers, all in the kit's own SRAM layout (drc-flat-3; open as a `tool:` row) | sign-off; `make drc-flat-top`, `make check-drc-extra-markers` |
| static IR drop (sign-off, sustained workload) | 0.8% a level | lane 0.094%, top 0.792% | sign-off ir |
| static IR drop, 1.25 times power | 1% a level, 2% in total | workload: top 0.861%, total 0.956%; shift: top 0.608%, total 0.647% | `make spare-top-checks` (estimate, typ) |
| idle power | 15% of full load | 7.22% (8.198 of 113.577 mW) | `make spare-top-checks` (estimate, typ) |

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
a core reset (design review R6, after the bench run apb failed). The RTL
then took in the RxMER summary and `mer_ready` (commit ab89780) and the six
mends of the faults in "Mended design" above, each with its failing test;
the outlines stayed as frozen.

## Open items

- `lane_utilization` in `signoff/pending`: the lane's utilization after
  routing is 57.02% (58.05% with spares) against the specification's 53%.
  The mended CORDIC adds 4,000 cells, and the lane's die cannot grow past
  the limit file's `die_area_um2` (1,634,500 um2, set at RTL freeze for 53%
  of the RTL before the mends), so the floorplan check of the spare lane
  fails (53 +- 5) and `make signoff` exits 2. Both limits stay as they are.
- `tool:` row in `signoff/pending`: read flat (no passing lane run found),
  the merged top GDS has the kit's SRAMs inside the lanes checked as drawn,
  while the sign-off command takes the kit's macros as black boxes where
  they stand in the top. Every flat run (drc-extra-4 with the extra rules
  and drc-flat-2 on release 1.2, drc-flat-3 on the mended spare top) failed
  only on `metal1_pin_Offgrid`, whose 4,096 markers are the off-grid Metal1
  pin vertices of the kit's `RM_IHPSG13_1P_512x32_c2_bm_bist` at its 8
  places. `make check-drc-extra-markers` stands in for the verdict of the
  flat reading. The flat run with the extra rules (3 h 28 min) was not
  repeated on the mended layout (`runs/drc_extra_top.rst`). The kit's
  density rules were not run: the block carries no metal fill, which is
  left to chip assembly (`doc/integration.rst`, Metal fill and density).
- Mutant counts move from run to run, since some proofs finish inside the
  sign-off command's fixed CPU limits only on a lightly loaded machine
  (`runs/mutants_repeat.rst`). In signoff-11 the spare lane caught 26 of 30
  and 17 of 20 and the spare top 27 of 30 and 16 of 20, both at or above
  their bars. The survivors and their answers are in `tb/README.rst`; top
  survivor 106 (the second entry of a gain write queue) has no answer on
  the mended gain store yet.
- Power and IR drop rest on the typical corner and on activity without cell
  delays, so they are estimates. No crosstalk or dynamic IR analysis was
  run.
- No release has been cut from the mended design.
