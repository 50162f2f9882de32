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
levels carry spare cells for metal-only changes. The flow and tools are
described in `tools/README.rst`.

## State of the design

Both levels are laid out from the RTL, the lane at 1150 x 1496.88 um (53%
utilization after routing) and the top at 2708.64 x 3058.02 um, each with
its spare cells. Run signoff-14, `make signoff` in a clean clone of commit
bbd5fe1, gave SIGNOFF PASS for the spare lane and the spare top, every own
check passed, and make exited 0 (`runs/signoff.rst`, `runs/outline.rst`).
Run signoff-15 repeated it on commit 4aab9fd, with the bench's checks for
three faults that had passed it (`tb/README.rst`), and gave the same
verdicts and figures.

The ECO stage of release 1.1 and the metal-only stage of release 1.2
(`eco/`, `eco.mk`, `metal.mk`, `flow/eco/`, `flow/metal/`,
`signoff/pgt_top_rxmer*.toml`, `signoff/pgt_top_metal.toml`) stay in the
tree outside the build and CI, since the RTL now carries both changes; they
run at commit 6d1b3b3.

## Releases

| release | commit | runs | contents |
|---|---|---|---|
| 1.0 | 2691aa8 | signoff-5, release-1 | lane and top |
| 1.1 | c010690 | signoff-7, release-2 | the RxMER summary as an ECO on the released top |
| 1.2 | 8b11072 | signoff-9, release-3 | spare cells in both levels, `STATUS.mer_ready` as a metal-only change |

`runs/releases.rst` says how each release is built and signed off and gives
its figures. No release has been cut from the current design.

## Targets and results

Every figure below comes from run signoff-14 on commit bbd5fe1 (lane,
top, spare lane and spare top) unless the last column names another run;
"sign-off" means the installed `signoff` command.

| target | limit | result | source |
|---|---|---|---|
| core clock, every mode, slow and fast | 8.333 ns, 5% OCV, 250 ps | spare lane setup +0.530 ns, hold +0.096 ns; spare top +0.261 ns, +0.124 ns | sign-off slack |
| flat timing across the hierarchy | no negative slack | spare top with the four spare lanes: setup +0.465 ns, hold +0.044 ns, every mode | `make spare-top-checks` |
| symbol clear time (`bench_clear_cycles`) | 2,508 cycles | 2,047 | sign-off bench, goal |
| lane throughput, MULTS 5 to 8 | 12 / MULTS cycles a bin | 2.400, 2.000, 1.714, 1.499 | `make bench-lane-alone` |
| fit latency at the ports | 20 cycles inside: L_IN 1 + 20 + L_OUT 23 + offset | 98 of 99 cycles (workload), 99 of 100 (drift), every symbol | bench `+test=workload`, `+test=drift` |
| bit-exact output | model | every beat of twelve runs, RTL and netlists | sign-off bench, gatesim |
| lane cells (MULTS = 6) | first estimate 17,000; size check at most 51,000 without buffers and ties | 32,993 synthesized (31,895 without buffers and ties), 39,773 routed without fill | size check and DEF |
| top cells (lanes as blocks) | first estimate 12,000; size check at most 36,000 without buffers and ties | 35,358 synthesized (34,402 without buffers and ties), 42,746 routed | size check and DEF |
| cells of the block, four lanes and the top | first estimate 80,000 placed | 186,643 placed, 201,838 routed (206,826 with spares) | DEF |
| die area | lane 1,725,000 um2, top 8,320,000 um2 | 1,721,412 um2 (1150 x 1496.88 um) and 8,283,075 um2 (2708.64 x 3058.02 um) | sign-off goals |
| lane utilization after routing | 53% | 53.24%, 54.36% with spares | routing stage, floorplan check |
| global-route overflow | none | lane 0; top 3 tracks at the first global route, none when detailed routing started; 0 router violations | routing stage |
| plain channels | at most 50 um | 49.14 um; 328 link repeaters and 10 link diodes, no other cell | floorplan check |
| top supply taps | six per rail on TopMetal2 | six per rail | floorplan check |
| chains | 8, lengths within 5% | 8 chains of 3,207 to 3,208 flops (0.03%) | `make spare-top-checks` |
| stagger launch separation | at least 6 ns | 6.756 ns (worst pair and corner) | `make spare-top-checks` |
| hold buffers | under 10% of cell area | lane 0.82%, top 2.41% | `make spare-top-checks` |
| scan shift, MBIST on routed netlists | every bit, all 17 SRAMs | pass, with a stuck bit in each SRAM | `make spare-top-checks` |
| four-state reset | no unknown control output | pass | `make spare-top-checks` |
| mutants (all, control) | 26 of 30, 14 of 20 | spare lane 26 and 17; spare top 27 and 16 | sign-off mutants |
| coverage (lines, branches) | 90%, 90% | spare lane 98.55%, 97.41%; spare top 99.11%, 98.57% | sign-off coverage |
| DRC, LVS, antenna, routing | clean | clean at both levels with the kit's deck; the lane's run includes the extra rules, the top's leaves them out (over 10,000 cells). The spare top read flat with the main rules: 4,096 `metal1_pin_Offgrid` markers, all in the kit's own SRAM layout (drc-flat-4; open as a `tool:` row) | sign-off; `make drc-flat-top`, `make check-drc-extra-markers` |
| static IR drop (sign-off, sustained workload) | 0.8% a level | lane 0.090%, top 0.600% | sign-off ir |
| static IR drop, 1.25 times power | 1% a level, 2% in total | workload: top 0.654%, total 0.747%; shift: top 0.449%, total 0.490% | `make spare-top-checks` (estimate, typ) |
| idle power | 15% of full load | 7.25% (8.298 of 114.533 mW) | `make spare-top-checks` (estimate, typ) |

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
it needs. The RTL is frozen from commit 7d7ea35, and a later RTL change
needs a reason from a report, a review or a failing test (`git log -- rtl`
lists them). The outlines are held by the die-area goals of the limit
files: the lane at 1150 x 1496.88 um, 53% utilization for its routed cells,
and the top at 2708.64 x 3058.02 um around four lanes.

## Open items

- `tool:` row in `signoff/pending`: read flat (no passing lane run found),
  the merged top GDS has the kit's SRAMs inside the lanes checked as drawn,
  while the sign-off command takes the kit's macros as black boxes where
  they stand in the top. Every flat run (drc-extra-4 with the extra rules
  and drc-flat-2 on release 1.2, drc-flat-3 on the mended spare top of
  signoff-11, drc-flat-4 on that of signoff-14) failed only on
  `metal1_pin_Offgrid`, whose 4,096 markers are the off-grid Metal1 pin
  vertices of the kit's `RM_IHPSG13_1P_512x32_c2_bm_bist` at its 8 places.
  `make check-drc-extra-markers` stands in for the verdict of the flat
  reading. The flat run with the kit's extra
  rules (3 h 28 min on release 1.2) was not repeated on the current layout
  (`runs/drc_extra_top.rst`). The kit's density rules were not run: the
  block carries no metal fill, which is left to chip assembly
  (`doc/integration.rst`, Metal fill and density).
- Mutant counts move from run to run, since some proofs finish inside the
  sign-off command's fixed CPU limits only on a lightly loaded machine
  (`runs/mutants_repeat.rst`). In signoff-14 the spare lane caught 26 of 30
  and 17 of 20 and the spare top 27 of 30 and 16 of 20, both at or above
  their bars. The survivors and their answers are in `tb/README.rst`; top
  survivor 106 (the second entry of a gain write queue) has no answer on
  the mended gain store yet.
- Power and IR drop rest on the typical corner and on activity without cell
  delays, so they are estimates. No crosstalk or dynamic IR analysis was
  run.
- No release has been cut from the current design.
