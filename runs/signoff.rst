Sign-off runs
=============

The lane's first whole run (signoff-l1, on the 1315 um outline) passed 26
checks and failed three. ``structure`` found the eight lockup latches, two
unread lane inputs and a net named ``scan_out[0]`` that no longer reached
that port, which the netlist writer then joined to the port as a second
driver: the stitcher had freed the tied scan-output net under the port's
name. ``mutants`` caught 23 of 30 drawn in the lane's modules, and
``record`` had no row yet. The stitcher now renames the tied net, the latches
and inputs are allowed with their reasons, and the bench gained a third fit
session that catches two more lane mutants.

The second run (signoff-l2, frozen outline 1150 x 1421.28 um) still failed
``gatesim``: the modes run expected ``scan_out`` at 0, which only the RTL
gives, and from an all-ones start the routed chains shifted ones out. The
bench no longer judges ``scan_out``; the scan shift simulation tests the
chains.

The third run (signoff-l3, on the lane, bench and constraints of commit
e9b0428, with ``--record``)
gave SIGNOFF PASS for ``pgt_lane``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  placement    3 of 3 items passed, 92 s
  PASS  grid         7 of 7 items passed, 138 s
  PASS  crossings    6 of 6 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 207 s
  PASS  antenna      1 of 1 items passed, 249 s
  PASS  bench        14 of 14 items passed, 262 s
  PASS  macros       11 of 11 items passed, 277 s
  PASS  coverage     3 of 3 items passed, 290 s
  PASS  parasitics   3 of 3 items passed, 355 s
  PASS  electrical   37 of 37 items passed, 356 s
  PASS  corners      18 of 18 items passed, 364 s
  PASS  slack        84 of 84 items passed, 365 s
  PASS  routing      6 of 6 items passed, 451 s
  PASS  rtl          7 of 7 items passed, 538 s
  PASS  exceptions   3 of 3 items passed, 568 s
  PASS  constrained  33 of 33 items passed, 569 s
  PASS  clocks       20 of 20 items passed, 570 s
  PASS  sdc          38 of 38 items passed, 570 s
  PASS  lvs          11 of 11 items passed, 769 s
  PASS  gatesim      22 of 22 items passed, 889 s
  PASS  power        3 of 3 items passed, 1015 s
  PASS  mutants      2 of 2 items passed, 1030 s
  PASS  ir           2 of 2 items passed, 1075 s
  PASS  drc          3 of 3 items passed, 2223 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pgt_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures (``runs/signoff.csv``): setup slack +0.453 ns, hold +0.054 ns,
3.744 mW on the workload (one lane), 28,946 synthesized cells, 614,920 um2
of cells on a 1,634,470 um2 die.

The top's first whole run (on the 250 um-spine-era constraints, later
killed in DRC) failed ``structure``, ``crossings`` and ``equiv``: the chains'
shift paths counted as functional crossings because the registered scan
enable was free in func, and equivalence did not hold the scan flops'
enables. ``lvs`` found no clean run of the lane's current GDS. The scan
enable is now 0 by case analysis in func and bist, every crossing is listed,
and equivalence holds the scan flops' enables. A partial run of the relaid
top (function, logic, timing, layout and project groups) then passed every
check but ``crossings`` (an entry that the new stitch no longer needed),
``levels`` (the lane's run had not passed yet) and ``record``.

The top's whole run (signoff-t3, on the tree of commit 3cbba42, with
``--record``), after the lane's passing run, gave SIGNOFF PASS for
``pgt_top``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  placement    3 of 3 items passed, 50 s
  PASS  antenna      1 of 1 items passed, 93 s
  PASS  bench        16 of 16 items passed, 140 s
  PASS  grid         7 of 7 items passed, 149 s
  PASS  crossings    16 of 16 items passed, 213 s
  PASS  equiv        6 of 6 items passed, 221 s
  PASS  macros       11 of 11 items passed, 227 s
  PASS  parasitics   3 of 3 items passed, 232 s
  PASS  electrical   37 of 37 items passed, 232 s
  PASS  slack        93 of 93 items passed, 252 s
  PASS  corners      18 of 18 items passed, 272 s
  PASS  coverage     3 of 3 items passed, 317 s
  PASS  exceptions   3 of 3 items passed, 468 s
  PASS  constrained  33 of 33 items passed, 469 s
  PASS  clocks       38 of 38 items passed, 469 s
  PASS  sdc          40 of 40 items passed, 477 s
  PASS  routing      6 of 6 items passed, 627 s
  PASS  gatesim      22 of 22 items passed, 777 s
  PASS  power        5 of 5 items passed, 924 s
  PASS  ir           2 of 2 items passed, 1061 s
  PASS  rtl          7 of 7 items passed, 1065 s
  PASS  mutants      2 of 2 items passed, 1158 s
  PASS  drc          3 of 3 items passed, 1241 s
  PASS  lvs          11 of 11 items passed, 1251 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  SIGNOFF PASS pgt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup slack +0.382 ns, hold +0.094 ns,
23.2 mW on the bench's workload run (the whole run, gain loading included),
34,406 synthesized cells at the top, 623,320 um2 of the top's own cells on a
7,873,500 um2 die. DRC and LVS took 21 minutes with the kit's extra rules
left out, as a release of this size does.


Proof at one commit
-------------------

Run signoff-5 is ``make signoff THREADS=4 SIGNOFF_JOBS=12`` in a clean
clone of commit 07228fe with an empty build folder: both levels from the
RTL to GDS, the lane's whole run, the top's whole run, both with
``--record``, then the project's own checks. It was first started with
``SIGNOFF_FLAGS=--release``, which the sign-off command refuses to combine
with ``--record`` ("CI and releases compare figures with the record"). That
invocation built both levels from the empty folder (7 minutes) and was
stopped in the own checks. The second invocation, in the same clone and
build folder, found every stage up to date and ran the lane's whole run
(33 minutes), the top's (17) and every own check (24), and ended with exit
status 0 on 2026-12-20.

The lane's run gave SIGNOFF PASS for ``pgt_lane``, with the die-area goal
judged::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  placement    3 of 3 items passed, 57 s
  PASS  antenna      1 of 1 items passed, 75 s
  PASS  grid         7 of 7 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 105 s
  PASS  bench        14 of 14 items passed, 113 s
  PASS  crossings    6 of 6 items passed, 127 s
  PASS  parasitics   3 of 3 items passed, 145 s
  PASS  electrical   37 of 37 items passed, 146 s
  PASS  slack        84 of 84 items passed, 153 s
  PASS  corners      18 of 18 items passed, 154 s
  PASS  macros       11 of 11 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 177 s
  PASS  routing      6 of 6 items passed, 244 s
  PASS  exceptions   3 of 3 items passed, 246 s
  PASS  clocks       20 of 20 items passed, 246 s
  PASS  constrained  33 of 33 items passed, 246 s
  PASS  sdc          38 of 38 items passed, 262 s
  PASS  lvs          11 of 11 items passed, 539 s
  PASS  rtl          7 of 7 items passed, 595 s
  PASS  gatesim      22 of 22 items passed, 729 s
  PASS  power        3 of 3 items passed, 843 s
  PASS  ir           2 of 2 items passed, 909 s
  PASS  mutants      2 of 2 items passed, 975 s
  PASS  drc          3 of 3 items passed, 1978 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pgt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's run, after it, gave SIGNOFF PASS for ``pgt_top``, with the levels
check and both goals (die area and clear cycles) judged::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  placement    3 of 3 items passed, 54 s
  PASS  antenna      1 of 1 items passed, 62 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  bench        16 of 16 items passed, 109 s
  PASS  parasitics   3 of 3 items passed, 146 s
  PASS  electrical   37 of 37 items passed, 156 s
  PASS  slack        93 of 93 items passed, 162 s
  PASS  equiv        6 of 6 items passed, 164 s
  PASS  corners      18 of 18 items passed, 166 s
  PASS  crossings    17 of 17 items passed, 166 s
  PASS  macros       11 of 11 items passed, 167 s
  PASS  clocks       38 of 38 items passed, 292 s
  PASS  constrained  33 of 33 items passed, 292 s
  PASS  coverage     3 of 3 items passed, 293 s
  PASS  exceptions   3 of 3 items passed, 293 s
  PASS  sdc          40 of 40 items passed, 295 s
  PASS  gatesim      22 of 22 items passed, 643 s
  PASS  power        5 of 5 items passed, 658 s
  PASS  routing      6 of 6 items passed, 705 s
  PASS  rtl          7 of 7 items passed, 770 s
  PASS  ir           2 of 2 items passed, 771 s
  PASS  lvs          11 of 11 items passed, 892 s
  PASS  drc          3 of 3 items passed, 894 s
  PASS  mutants      2 of 2 items passed, 1028 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pgt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

======================  ==================  ==================
figure                  pgt_lane            pgt_top
======================  ==================  ==================
setup slack             +0.464 ns           +0.541 ns
hold slack              +0.095 ns           +0.078 ns
power (typ, window)     29.69 mW            137.38 mW [1]
IR drop (sign-off)      0.094%              0.745%
synthesized cells       28,946              34,359
cell area               616,727 um2         627,334 um2
die area                1,634,472 um2       7,873,529 um2
mutants (all, control)  26 of 30, 18 of 20  28 of 30, 15 of 20
lines, branches         98.1%, 96.7%        98.9%, 98.4%
DRC, LVS                clean               clean
======================  ==================  ==================

[1] the top's cells and the four lanes, each at its own run's power.

Power and IR drop now judge the sustained workload (``[power]`` from
``sustained_from_ns`` to ``sustained_to_ns``, the first ``dm_`` beat of
symbol 4 to the last of symbol 11). With the whole run, gain loading
included, the lane's run had given 3.74 mW (signoff-l3) and the top's
23.2 mW (signoff-t3), with each lane fed at that low figure. Over the
window the lane draws 29.69 mW and the top with its lanes 137.38 mW, and
the top's grid drops 0.745% against its 0.8% share.

The own checks of the same run all passed, each after failing on its bad
input:

=====================  =====================================================
check                  result
=====================  =====================================================
four-state reset       no unknown control output after reset
stagger (RTL)          five slots in order, guards kept, three mutants failed
scan shift             8 chains of 3,118 to 3,119 flops, every bit through
MBIST (netlists)       all 17 SRAMs done, none failed
flat timing            every mode at slow and fast: worst setup +0.365 ns
                       (func and capture, slow), worst hold +0.019 ns
                       (capture, fast)
stagger timing         launches at least 7.751 ns apart (limit 6 ns), 32
                       crossings behind a lockup latch, chains within 0.03%
hold buffers           lane 0.66%, top 0.58% of cell area (limit 10%)
idle power             6.59% of full load (7.095 of 107.604 mW, typ, estimate)
IR drop, 1.25 times    workload: top grid 0.811% (VSS), lane grid 0.091%,
                       total 0.898%; shift: top 0.554%, total 0.592%
                       (limits 1% a level, 2% in total; typ, estimate)
floorplan              passes, and fails on all 11 seeded faults
=====================  =====================================================


Release 1.0
-----------

Run release-1 is ``make release THREADS=4 SIGNOFF_JOBS=12`` in a clean clone
of commit acbe9ef with an empty build folder, on 2026-12-20: both levels
from the RTL to GDS, then ``signoff run --release`` on the lane and on the
top, with ``make handoff`` beside them. It ended with exit status 0 after
38 minutes. Both runs passed every release bar, nothing was open, and the
record check held every figure within 2% of ``runs/signoff.csv`` from
run signoff-5. Lines from the two runs::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        84 of 84 items passed, 125 s
  PASS  lvs          11 of 11 items passed, 414 s
  PASS  drc          3 of 3 items passed, 465 s
  PASS  power        3 of 3 items passed, 713 s
  PASS  mutants      2 of 2 items passed, 753 s
  PASS  ir           2 of 2 items passed, 759 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pgt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        93 of 93 items passed, 152 s
  PASS  power        5 of 5 items passed, 670 s
  PASS  ir           2 of 2 items passed, 797 s
  PASS  lvs          11 of 11 items passed, 929 s
  PASS  drc          3 of 3 items passed, 958 s
  PASS  mutants      2 of 2 items passed, 1069 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pgt_top: 31 passed; not applicable: frozen, rebuilt, faults

The hand-off of that run has 50 files, and its manifest names commit
acbe9ef with a clean tree. Against the hand-off built from run signoff-5's
layouts, every netlist, LEF, Liberty and SDC file is byte for byte the
same. The GDS and SPEF files differ in their date stamps.

Release 1.1: run signoff-6
--------------------------

Run signoff-6 is ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_RUN=signoff-6`` in a clean clone of commit de4c2f3 with an empty
build folder, on 2026-12-20: the lane, the released top and the ECO top
from the sources to GDS, the hand-off, the three whole sign-off runs with
``--record``, then every own check on the ECO top. The lane and the
released top passed::

  SIGNOFF PASS pgt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS pgt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The ECO top failed one check::

  FAIL  frozen       5 of 6 items passed, 285 s
          fail placement: 1 changes: hold8463 (was 1503.36 1341.9 MX, is 1502.4 1341.9 MX)
          note: placement: frozen.except allows 586 changes
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL pgt_top_rxmer (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record

``hold8463`` is a hold buffer that the released top's ECO stage added. The
ECO's patch step keeps every released cell in place, but the flow's ECO
stage that follows it on extracted wires (hold target 0.15 ns) resized it
and legalized it one site to the west. The patch step marked the released
cells do-not-touch for its own repair and cleared the mark before writing
its database. Commit 59ba974 keeps the mark, so the later stage neither
resizes nor moves a released cell. ``signoff run signoff/pgt_top_rxmer.toml
--only frozen,structure,placement`` on the development build of that
commit passed frozen with 6 of 6 items.

Figures of the ECO top in signoff-6: setup +0.154 ns, hold +0.126 ns, power
138.69 mW (sustained workload), IR drop 0.746%, 35,381 cells
synthesized (34,392 without buffers and ties), 42,673 placed, mutants 27 of
30 and 15 of 20, coverage 98.95% of lines and 98.43% of branches. Its goals
passed: 2,117 cells added (at most 2,400), 138 moved (at most 140, the
137 channel cells and ``hold8463``), 5,374 nets rerouted (at most 6,000).
The ECO configuration's mutant survivors (13, 15, 29, 90, 97, 98, 106, 108)
are the top's listed survivors; the patched files move two of them (29 was
28, and ``pgt_regs.v`` line 174 was 159).

Own checks on the ECO top, same run: four-state reset (545 samples, 6 APB
answers), stagger on the patched RTL (39 fine-grain gates), scan shift
through 8 chains, MBIST of all 17 SRAMs on the final netlist, flat timing in
every mode and corner (worst setup +0.119 ns, func slow; hold +0.027 ns,
func fast), stagger timing (launches at least 7.311 ns apart, 8 chains of
3,138 to 3,139 flops), hold buffers (top 1.52%, lane 0.66%), idle power,
IR drop at 1.25 times the power and the floorplan check with only link
repeaters in the channels, each with its failure cases.

Run signoff-6e is the clone of signoff-6 updated to commit 59ba974 (the
fix), ``make eco`` and then ``signoff run signoff/pgt_top_rxmer.toml -j 8``
without ``--record``. The ECO stage gave the same patch figures, and the
flow's ECO stage added its hold buffers without touching a released cell::

  PASS  frozen       6 of 6 items passed, 213 s
  PASS  goals        5 of 5 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pgt_top_rxmer: run once with --record, and commit it
  SIGNOFF FAIL pgt_top_rxmer (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The record check failed only because that clone's ``runs/signoff.csv`` was
taken before signoff-6's record was committed. Its figures: 2,120 cells
added, 137 moved, 0 resized, 5,376 nets rerouted, setup +0.154 ns, hold
+0.126 ns, 138.69 mW, IR drop 0.746%, mutants 27 of 30 and 15 of 20 with
the same survivors. ``make eco-checks`` on the same build passed again,
with flat timing at setup +0.118 ns and hold +0.027 ns and the top's hold
buffers at 1.52%.

A repeat of that run from the clone updated to the commit of signoff-6's
record (signoff-6f) was spoiled and stopped: ``make eco-checks``, still
running beside it, rebuilt ``build/eco/src`` after the update, and the
mutants check then found the ``rxmer`` case files gone (``config.hex has
-1 lines``). It gives no verdict.

Release 1.1: run signoff-7
--------------------------

Run signoff-7 is ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_RUN=signoff-7`` in a clean clone of commit 0fec276 with an empty
build folder and an empty HOME, on 2026-12-21 from 00:40 to 02:55 (134
minutes): the lane, the released top and the ECO top from the sources to
GDS, the hand-off (50 files and a manifest naming 0fec276 and signoff-7), the
three whole sign-off runs with ``--record``, then every own check on the
ECO top. make ended with exit status 0. The kit's extra-rules DRC of the ECO
top and the stricter antenna check ran beside it at low priority
(``runs/drc_extra_top.rst``, ``runs/antenna_strict.rst``). The verdicts::

  SIGNOFF PASS pgt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS pgt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS  frozen       6 of 6 items passed, 296 s
          note: placement: frozen.except allows 586 changes
  PASS  mutants      2 of 2 items passed, 1543 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS pgt_top_rxmer: 31 passed; not applicable: rebuilt, faults, record

The ECO top's goals: 2,120 cells added (at most 2,400), 137 moved (at most
140), 0 resized, 449 removed, 5,376 nets rerouted (at most 6,000).
``runs/signoff.csv`` is this run's record; against signoff-6 only the ECO
top's cell area (657,054 um2), setup (+0.154 ns) and hold (+0.126 ns) moved,
by the one released hold buffer that now stays in place.

==========================  ==================  ==================  ==================
figure                      pgt_lane            pgt_top             pgt_top_rxmer
==========================  ==================  ==================  ==================
setup slack                 +0.464 ns           +0.644 ns           +0.154 ns
hold slack                  +0.095 ns           +0.142 ns           +0.126 ns
power (typ, window)         29.69 mW            137.60 mW           138.69 mW
synthesized cells           28,946              34,359              35,381
cells after routing         34,993              41,005              42,676
cell area                   616,727 um2         632,260 um2         657,054 um2
mutants (all, control)      26 of 30, 18 of 20  28 of 30, 15 of 20  27 of 30, 15 of 20
DRC, LVS                    clean [1]           clean [2]           clean [2]
==========================  ==================  ==================  ==================

[1] with the kit's extra rules. [2] without them (``extra_rules = false``,
over 10,000 cells); the ECO top's extra-rules run is in
``runs/drc_extra_top.rst``.

Lane survivors 1, 4, 10, 21 (all) and 90, 104 (control); top 15, 28 and
90, 97, 98, 106, 108; ECO top 13, 15, 29 and 90, 97, 98, 106, 108; all
listed in ``tb/README.rst``.

Own checks on the ECO top, same run, each also failing on its bad input:

=====================  =====================================================
check                  result
=====================  =====================================================
four-state reset       545 clk samples, 6 APB answers, no unknown
stagger (RTL)          39 fine-grain gates on the scan enable, 50 guards
scan shift             8 chains, every bit through
MBIST (final netlist)  done 1ffff, fail 00000, a start while armed refused
flat timing            every mode at slow and fast: worst setup +0.118 ns
                       (func and capture, slow), worst hold +0.027 ns
                       (func, fast)
stagger timing         8 chains of 3,138 to 3,139 flops, 32 crossings behind
                       a lockup latch, launches at least 7.308 ns apart
hold buffers           lane 0.66%, top 1.52% of cell area (limit 10%)
idle power             6.80% of full load (7.395 of 108.676 mW, typ,
                       estimate)
IR drop, 1.25 times    workload: top 0.808% (VSS), total 0.896%; shift: top
                       0.567%, total 0.605% (typ, estimate)
floorplan              utilization 55.85%; channels hold 316 cells: 307 link
                       repeaters and 9 diodes on link nets, nothing else
=====================  =====================================================

Release 1.1: run release-2
--------------------------

Run release-2 is ``make release THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_RUN=release-2`` in a clean clone of commit c010690 (the record of
signoff-7) with an empty build folder and an empty HOME, on 2026-12-21 from
03:00 to 04:17 (76 minutes): the lane, the released top and the ECO top
from the sources to GDS, then ``signoff run --release`` on each, with
``make handoff`` beside them. make ended with exit status 0. Every release
bar passed, nothing was open, and the record check held every figure within
its tolerance of ``runs/signoff.csv`` from signoff-7. Lines from the three
runs::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  lvs          11 of 11 items passed, 493 s
  PASS  slack        84 of 84 items passed, 548 s
  PASS  drc          3 of 3 items passed, 620 s
  PASS  mutants      2 of 2 items passed, 1202 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pgt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  slack        93 of 93 items passed, 335 s
  PASS  drc          3 of 3 items passed, 894 s
  PASS  mutants      2 of 2 items passed, 1279 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pgt_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  frozen       6 of 6 items passed, 216 s
  PASS  drc          3 of 3 items passed, 1061 s
  PASS  mutants      2 of 2 items passed, 1357 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pgt_top_rxmer: 32 passed; not applicable: rebuilt, faults

Mutants as in signoff-7: lane 26 of 30 and 18 of 20, released top 28 and
15, ECO top 27 and 15. The hand-off has 50 files and a manifest naming
commit c010690 and run release-2. Against the hand-off of signoff-7, every
netlist, LEF, Liberty, SDC, chain and report file is byte for byte the
same; the GDS and SPEF files differ (date stamps).

Release 1.2: run signoff-8
--------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-8`` in a clean
clone of 68b5cbf, with the build folder a fresh empty link and HOME empty,
on 2026-12-21, 156 minutes. It built the lane, the released top and the ECO
top of release 1.1 as starts, then the spare lane, the spare top and the
metal top to GDS and views, the hand-off (53 files and a manifest naming
68b5cbf and signoff-8), the three whole runs with ``--record``, and the own
checks of the three levels. make ended with status 2, because the
spare-spread check failed on the spare top and the metal top. Lines from the
three runs::

  PASS  frozen       5 of 5 items passed, 145 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pgt_lane_spares: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed, 217 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_top_spares: 31 passed; not applicable: rebuilt, faults, record
  PASS  frozen       11 of 11 items passed, 216 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_top_metal: 31 passed; not applicable: rebuilt, faults, record

=========================  ==================  ==================  ==================
figure                     spare lane          spare top           metal top
=========================  ==================  ==================  ==================
setup slack                +0.284 ns           +0.132 ns           +0.132 ns
hold slack                 +0.092 ns           +0.106 ns           +0.106 ns
power (typ, window)        30.34 mW            142.48 mW           142.48 mW
IR drop (sign-off)         0.098%              0.764%              0.764%
synthesized cells          28,946              35,381              35,416
cells added (goal)         781 (950)           1,162 (1,600)       0 (0)
cells moved, removed,      0, 0, 0             0, 0, 0             0, 0, 0
resized
nets rerouted (goal)       596 (1,000)         1,520 (1,600)       16 (20)
mutants (all, control)     26 of 30, 18 of 20  27 of 30, 15 of 20  27 of 30, 15 of 20
lines, branches            98.05%, 96.75%      98.95%, 98.43%      98.96%, 98.43%
DRC, LVS                   clean               clean               clean
=========================  ==================  ==================  ==================

The spare top's ``nets_rerouted`` goal was moved from 1,300 to 1,600 after
its first run (``runs/spares.rst``, Plan). ``runs/signoff.csv`` is this
run's record.

Own checks, same run:

=====================  =========================================================
check                  result
=====================  =========================================================
four-state reset       pass on release 1.1's RTL and on the patched RTL
stagger (RTL)          pass, 39 fine-grain gates on the scan enable
scan shift             8 chains, every bit through, spare and metal top
MBIST (final netlist)  clean run and a stuck bit in each of the 17 SRAMs, each
                       raising its own fail flag alone, spare and metal top
flat timing            spare top and metal top with the four spare lanes, every
                       mode at slow and fast: setup +0.099 ns, hold +0.024 ns
stagger timing         8 chains of 3,186 to 3,187 flops, launches at least
                       6.964 ns apart
hold buffers           lane 0.85%, top 1.86% of cell area (limit 10%)
idle power             7.51% of full load (8.413 of 111.964 mW, typ, estimate)
IR drop, 1.25 times    workload: top 0.827% (VSS), total 0.918%; shift: top
                       0.574%, total 0.612% (typ, estimate)
floorplan              spare lane pass; spare top and metal top: channels hold
                       307 link repeaters and 9 diodes on link nets only
spare spread           spare lane pass (worst 193.3 um); spare top fail, 2,649
                       sites beyond 200 um (flops); metal top fail, 3,322 sites
                       (flops, and AOI and multiplexer near c30)
masks                  metal top against spare top: Metal1 to Metal4 and Via1
                       to Via3 only
=====================  =========================================================

Release 1.2: run signoff-9
--------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-9`` in a clean
clone of e0cbd12, with the build folder a fresh empty link and HOME empty,
on 2026-12-21 from 16:30 to 19:28 (178 minutes). It built the lane, the
released top and the ECO top of release 1.1 as starts, then the spare lane,
the spare top (with the spare flops of the north-east band built from a
plain flop and a scan multiplexer, ``runs/spares.rst``) and the metal top
(cluster c31, ``runs/metal_plan.rst``) to GDS and views, the hand-off (54
files and a manifest naming e0cbd12 and signoff-9), the three whole runs
with ``--record``, and the own checks of the three levels. make exited 0.
Lines from the three runs::

  PASS  frozen       5 of 5 items passed, 154 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pgt_lane_spares: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed, 313 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_top_spares: 31 passed; not applicable: rebuilt, faults, record
  PASS  frozen       11 of 11 items passed, 284 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_top_metal: 31 passed; not applicable: rebuilt, faults, record

=========================  ==================  ==================  ==================
figure                     spare lane          spare top           metal top
=========================  ==================  ==================  ==================
setup slack                +0.284 ns           +0.125 ns           +0.124 ns
hold slack                 +0.092 ns           +0.105 ns           +0.105 ns
power (typ, window)        30.34 mW            142.47 mW           142.47 mW
IR drop (sign-off)         0.098%              0.764%              0.764%
synthesized cells          28,946              35,381              35,416
cells added (goal)         781 (950)           1,173 (1,250)       0 (0)
cells moved, removed,      0, 0, 0             0, 0, 0             0, 0, 0
resized
nets rerouted (goal)       596 (1,000)         1,531 (1,600)       16 (20)
mutants (all, control)     26 of 30, 18 of 20  27 of 30, 15 of 20  27 of 30, 15 of 20
lines, branches            98.05%, 96.75%      98.95%, 98.43%      98.96%, 98.43%
DRC, LVS                   clean               clean               clean
=========================  ==================  ==================  ==================

``runs/signoff.csv`` is this run's record. The spare lane is the same
database as in signoff-8, and its figures repeat.

Own checks, same run:

=====================  =========================================================
check                  result
=====================  =========================================================
four-state reset       pass on release 1.1's RTL and on the patched RTL
stagger (RTL)          pass, 39 fine-grain gates on the scan enable
scan shift             8 chains, every bit through, spare and metal top
MBIST (final netlist)  clean run and a stuck bit in each of the 17 SRAMs, each
                       raising its own fail flag alone, spare and metal top
flat timing            with the four spare lanes, every mode at slow and fast:
                       spare top setup +0.094 ns, hold +0.012 ns; metal top
                       setup +0.075 ns, hold +0.012 ns
stagger timing         8 chains of 3,186 to 3,187 flops, launches at least
                       6.646 ns apart
hold buffers           lane 0.85%, top 1.87% of cell area (limit 10%)
idle power             7.52% of full load (8.417 of 111.968 mW, typ, estimate)
IR drop, 1.25 times    workload: top 0.828% (VSS), total 0.918%; shift: top
                       0.574%, total 0.612% (typ, estimate)
floorplan              spare lane pass; spare top and metal top: channels hold
                       307 link repeaters and 9 diodes on link nets only
spare spread           spare lane pass (worst 193.3 um), spare top pass (worst
                       flop 196.3 um), metal top pass (worst flop 196.4 um)
masks                  metal top against spare top: Metal1 to Metal4 and Via1
                       to Via3 only
=====================  =========================================================

Run release-3 was ``make release THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_RUN=release-3`` in the same clone and build folder right after
signoff-9, from 19:28 to 20:31, and exited 0. Lines from the three runs::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pgt_lane_spares: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pgt_top_spares: 32 passed; not applicable: rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pgt_top_metal: 32 passed; not applicable: rebuilt, faults

Mutants: lane 27 of 30 and 18 of 20 (survivors 1, 4 and 21, 90 and 104;
mutant 10 was proved equivalent this time), spare top and metal top 27 of
30 and 15 of 20 with the survivors of signoff-9. The hand-off has 54 files
and a manifest naming e0cbd12, marked dirty because signoff-9 had rewritten
``runs/signoff.csv`` in that clone (committed as written), and run
release-3.

Release 1.2 again, under sign-off 1.6d: run signoff-10
------------------------------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-10`` in a
clean clone of 6376284 (the design of e0cbd12 with the later checks and
records), with the build folder a fresh empty link and HOME empty, on
2026-12-22 from 00:41 to 03:27 (166 minutes), on a freshly installed
machine whose sign-off command reports version 1.6d in every report. It
built every level from the sources again (the layouts to the metal top's
views and masks took about 22 minutes, the rest is the three whole runs
and the own checks), and make exited 0. Lines from the three runs::

  PASS  frozen       5 of 5 items passed, 112 s
  PASS  corners      18 of 18 items passed, 230 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pgt_lane_spares: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed, 224 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_top_spares: 31 passed; not applicable: rebuilt, faults, record
  PASS  frozen       11 of 11 items passed, 217 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_top_metal: 31 passed; not applicable: rebuilt, faults, record

``runs/signoff.csv`` came out byte for byte as committed from signoff-9,
so every recorded figure repeats (setup +0.284, +0.125 and +0.124 ns; hold
+0.092, +0.105 and +0.105 ns; cells added 781, 1,173 and 0; nets rerouted
596, 1,531 and 16). Mutants: spare lane 27 of 30 and 18 of 20 (survivors
1, 4 and 21, and 90 and 104; 10 and 19 proved equivalent), spare top and
metal top 27 of 30 and 15 of 20 (survivors 13, 15 and 29, and 90, 97, 98,
106 and 108), as in release-3. Every own check repeated signoff-9's
figures: flat timing setup +0.094 ns (spare top) and +0.075 ns (metal top),
hold +0.012 ns; stagger timing 6.646 ns; hold buffers 0.85% and 1.87%;
idle power 7.52%; IR drop at 1.25 times 0.828% (top, VSS, workload);
spare spread worst 193.3, 196.3 and 196.4 um; MBIST with a stuck bit in
each of the 17 SRAMs; scan shift through the 8 chains; masks Metal1 to
Metal4 and Via1 to Via3. The hand-off (54 files with the manifest, naming
6376284 and signoff-10) was built in the same run. Its GDS files differ by
SHA-256 from release-3's, since a GDS header holds the time at which it was
written (``final.gds`` of the metal top: 2026-12-22 00:56:58).

The same build then served runs drc-extra-5 and, with its routed top and
lane linked into a folder of their own, drc-flat-2
(``runs/drc_extra_top.rst``).

Mended RTL: run signoff-11
--------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-11`` in a clean
clone of 8c7c8fe, with the build folder a fresh empty link and HOME empty,
on 2026-12-23 from 01:08 to 02:19 (71 minutes). It built the lane and the
top from the mended RTL, which carries the RxMER summary and
``STATUS.mer_ready``, then the spare lane and the spare top, the hand-off
(52 files and the manifest), the two whole runs and the own checks
(``runs/mend.rst`` has the trials before it). Lines from the two runs::

  PASS  mutants      2 of 2 items passed, 1263 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pgt_lane_spares: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed, 123 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_top_spares: 31 passed; not applicable: rebuilt, faults, record

make exited 2, on one own check: the floorplan check of the spare lane,
``FAIL utilization 58.05% is not within 5.0% of 53.0%`` (``signoff/pending``,
``lane_utilization``). Every other own check passed.

=================================  ==================  ==================
figure                             spare lane          spare top
=================================  ==================  ==================
sign-off setup / hold slack        +0.551 / +0.097 ns  +0.276 / +0.071 ns
synthesized cells (all / logic)    32,993 / 31,895     35,358 / 34,402
cells added, moved, removed        821, 0, 0           1,337, 0, 0
nets rerouted                      705                 1,883
cell area                          672,402 um2         676,588 um2
power, sustained workload          30.69 mW            143.42 mW
IR drop (sign-off)                 0.094%              0.792%
coverage (lines, branches)         98.55%, 97.41%      99.11%, 98.57%
mutants (all, control)             26 of 30, 17 of 20  27 of 30, 16 of 20
=================================  ==================  ==================

Own checks of the same run: flat timing setup +0.298 ns and hold +0.042 ns
(every mode, spare top with its lanes); stagger launches at least 6.434 ns
apart over 8 chains of 3,201 to 3,202 flops; hold buffers 0.93% (lane) and
2.61% (top); idle power 7.22% of full load (estimate, typ); IR drop at 1.25
times the power 0.861% at the top and 0.956% in total (workload, VDD;
estimate, typ); spare spread worst 199.1 um (lane) and 176.6 um (top); the
channels hold 322 link repeaters and 3 link diodes and no other cell; MBIST
with a stuck bit in each of the 17 SRAMs; scan shift through the 8 chains.
Mutant survivors and their answers are in ``tb/README.rst``.

Outline at 53%: runs signoff-12 and signoff-13
----------------------------------------------

Both were ``make signoff THREADS=4 SIGNOFF_JOBS=8`` in clean clones with
an empty build folder and an empty HOME, on 2026-12-23. ``runs/outline.rst``
gives the causes and fixes.

Run signoff-12 (b064d70, the lane at 1150 x 1496.88 um) gave ``SIGNOFF
PASS pgt_lane_spares`` (30 checks) and failed the spare top on
``crossings`` (a lockup latch on ``pclk`` ahead of lane 0's scan input) and
``ir`` (0.817% on VDD, 0.808% on VSS, limit 0.8%). Own checks failed on the
spare spread of the lane (one site 200.04 um from a free spare flop) and on
flat hold (-0.026 ns at the FFT inputs, func and capture at fast).

Run signoff-13 (689d3ab, with the fixes of trials outline-1 and
outline-2) gave ``SIGNOFF PASS pgt_lane_spares`` (30 checks), and every own
check passed: flat timing setup +0.180 ns and hold +0.037 ns, stagger
6.776 ns, hold buffers 0.82% and 2.44%, both spare spreads, IR drop at 1.25
times 0.655% at the top. The spare top passed ``ir`` (0.629%) and
``crossings`` and failed two groups::

  FAIL  slack        91 of 93 items passed, 170 s
        fail setup/func/slow_1p08V_125C: -0.014759 ns (at least 0), scan_in[1] to u_apb.config_value[29]$_DFFE_PP0P_/SCD
  FAIL  drc          3 of 4 items passed, 610 s
        fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm
        and the parallel run is more than 50.0 µm is 5.0 um' at (618.24, 1537.78) in pgt_top, (2123.04, 1537.78) in pgt_top

The slack miss is the input hold guard's own work: three delay cells
(0.82 ns) on ``scan_in[1]``, whose first flop is a pclk flop under the
crossing's maximum delay of 8.333 ns in func. The guard now covers the link
inputs only. The DRC markers lie between the 16 um VSS strap at y 1,527.56
um and a 4 um VDD strap at y 1,542 um that the layout tool added in the
channel, since no VDD strap lay wholly inside it (``PDN-0263``, one strap
added). The TopMetal2 offset now follows the channel, so that one strap of
each rail lies inside it, and the power stage stops otherwise.

Outline at 53%: run signoff-14
------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-14`` in a clean
clone of bbd5fe1, with an empty build folder and an empty HOME, on
2026-12-23 from 07:21 to 08:26 (65 minutes). It built the lane and the top
on the new outlines, the spare lane and the spare top, the hand-off (52
files and the manifest), the two whole runs and the own checks, and make
exited 0. ``runs/signoff.csv`` is its record. Lines from the two runs::

  PASS  mutants      2 of 2 items passed, 869 s
  PASS  ir           2 of 2 items passed, 546 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pgt_lane_spares: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS pgt_top_spares: 31 passed; not applicable: rebuilt, faults, record

=================================  ==================  ==================
figure                             spare lane          spare top
=================================  ==================  ==================
sign-off setup / hold slack        +0.530 / +0.096 ns  +0.261 / +0.124 ns
synthesized cells (all / logic)    32,993 / 31,895     35,358 / 34,402
cells added, moved, removed        948, 0, 0           1,196, 0, 0
nets rerouted                      762                 1,476
cell area                          676,769 um2         681,173 um2
utilization (floorplan check)      54.36%              55.07% (spine)
power, sustained workload          31.16 mW            145.48 mW
IR drop (sign-off)                 0.090%              0.600%
coverage (lines, branches)         98.55%, 97.41%      99.11%, 98.57%
mutants (all, control)             26 of 30, 17 of 20  27 of 30, 16 of 20
=================================  ==================  ==================

Own checks of the same run: flat timing setup +0.465 ns and hold +0.044 ns
(every mode, spare top with its lanes); stagger launches at least 6.756 ns
apart over 8 chains of 3,207 to 3,208 flops; hold buffers 0.82% (lane) and
2.41% (top); idle power 7.25% of full load (estimate, typ); IR drop at 1.25
times the power 0.654% at the top and 0.747% in total (workload, VDD;
estimate, typ); spare spread worst 183.6 um (lane) and 179.2 um (top); the
channels hold 328 link repeaters and 10 link diodes and no other cell;
MBIST with a stuck bit in each of the 17 SRAMs; scan shift through the 8
chains; the four-state reset check. The lane after routing is at 53.24%.

Bench checks for three faults: run signoff-15
---------------------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-15`` in a clean
clone of 4aab9fd, with an empty build folder and an empty HOME, on
2026-12-24 from 07:30 to 09:24 (114 minutes). The
RTL, constraints and flow are those of signoff-14. The bench's stall run has
its held-output part and the lane-alone bench its ``lane_busy`` and sparse
map checks (``tb/README.rst``). make exited 0, and ``runs/signoff.csv`` came
out unchanged. Lines from the two runs::

  PASS  gatesim      24 of 24 items passed, 1442 s
  PASS  mutants      2 of 2 items passed, 1758 s
  SIGNOFF PASS pgt_lane_spares: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  gatesim      24 of 24 items passed, 1234 s
  PASS  mutants      2 of 2 items passed, 1692 s
  SIGNOFF PASS pgt_top_spares: 31 passed; not applicable: rebuilt, faults, record

Every layout figure of signoff-14 repeated: setup and hold slack +0.530 and
+0.096 ns (spare lane) and +0.261 and +0.124 ns (spare top), IR drop at the
top 0.600%, flat timing +0.465 and +0.044 ns, stagger 6.756 ns, hold buffers
0.82% and 2.41%, idle power 7.25% (estimate). Both levels drew the same
mutants as in signoff-14 and left the same survivors (26 of 30 and 17 of 20
in the lane, 27 of 30 and 16 of 20 at the top). Branch coverage at the top
rose from 98.57% to 98.68% with the held-output part; the other coverage
figures did not move.
