Releases
========

A release is named by the commit that carries it and by the runs that
signed it off. Tags may be added for convenience, but no make rule, script
or document depends on one.

=======  ========  ============  =====================  ===========================================
release  commit    design as of  runs                   contents
=======  ========  ============  =====================  ===========================================
1.0      2691aa8   acbe9ef       signoff-5, release-1   lane and top; hand-off of 50 files
1.1      c010690   0fec276       signoff-7, release-2   lane, released top, ECO top; hand-off of 50 files
1.2      8b11072   e0cbd12       signoff-9, release-3   spare lane, spare top, metal top; hand-off of 54 files
=======  ========  ============  =====================  ===========================================

Release 1.0 is commit 2691aa8. Its design, flow, constraints and checks are
those of commit acbe9ef, and the commits between them change only documents
and run records (``git diff --stat acbe9ef 2691aa8``). Run signoff-5 was
``make signoff`` in a clean clone of 07228fe, whose layouts are those of
acbe9ef, and run release-1 was ``make release`` in a clean clone of acbe9ef
(``runs/signoff.rst``). To rebuild it, check out 2691aa8 and run ``make all``
or ``make release``.

Run base-6 is ``make all THREADS=4`` on commit 2691aa8, in the build folder
of the development machine, on 2026-12-20. Its stages repeat those of
signoff-5 (same flow figures at both levels), and the cell counts of the
corrected plan in the specification (Size) were taken from its DEF files.

Release 1.1 is commit c010690. Its design, flow, constraints and checks are
those of commit 0fec276; the commits between them add the stricter antenna
check (``make check-antenna-strict``, run on the release's ECO top, not
part of ``make signoff``), let ``make drc-extra-top`` take a configuration,
and record run signoff-7 (``git diff --stat 0fec276 c010690``). Run
signoff-7 was ``make signoff`` in a clean clone of 0fec276 and gave SIGNOFF
PASS for the lane, the released top and the ECO top, with every own check
on the ECO top passing; run release-2 was ``make release`` in a clean clone
of c010690 with an empty build folder and passed the release bars at all
three, with the hand-off (``runs/signoff.rst``). Runs signoff-6 and
signoff-6e came before and did not sign it off (frozen placement of one
released cell, fixed in 59ba974). To rebuild it, check out c010690 and run
``make all eco`` or ``make release``. Release 1.0 still builds from its own
commit, 2691aa8.

Release 1.2 is commit 8b11072, which adds this paragraph and the release-3
record. Its design, flow, constraints and checks are those of commit
e0cbd12; the commits after it add run records, the README's release
section, document fixes and layout pictures. Run signoff-9 was ``make
signoff`` in a clean clone of e0cbd12 with an empty build folder and an
empty HOME, and gave SIGNOFF PASS for the spare lane, the spare top and the
metal top, with every own check on the three passing and make exiting 0.
Run release-3 was ``make release`` in the same clone and build folder right
after it, and passed the release bars at all three (lane mutants 27 of 30
and 18 of 20 there, 26 of 30 in signoff-9: mutant 10 was proved equivalent
within the time limit this time), with the hand-off built from the metal
top and the spare lane (``runs/signoff.rst``). Runs signoff-8 (68b5cbf)
came before and did not sign it off (the spare spread failed on both tops).
To rebuild it, check out the release commit and run ``make all eco spares
metal`` or ``make release``. Releases 1.0 and 1.1 still build from their
own commits, 2691aa8 and c010690.

Run signoff-10 was ``make signoff`` in a clean clone of 6376284 (release
1.2's design with the later checks and records) under sign-off 1.6d on a
freshly installed machine, and gave SIGNOFF PASS for the three levels with
``runs/signoff.csv`` byte for byte as release 1.2's record and every own
check at signoff-9's figures (``runs/signoff.rst``).

Top figures by release
----------------------

Release 1.0 (signoff-5) against release 1.1 (signoff-7, ECO top):

========================================================  =========================  =========================
figure                                                    release 1.0                release 1.1
========================================================  =========================  =========================
sign-off setup / hold slack                               +0.541 / +0.078 ns         +0.154 / +0.126 ns
flat timing with the lanes, setup / hold                  +0.365 / +0.019 ns         +0.118 / +0.027 ns
synthesized cells (all / without buffers and ties)        34,359 / 33,397            35,381 / 34,392
cells after routing, without fill                         40,389                     42,676
cell area                                                 627,334 um2                657,054 um2
power, sustained workload (sign-off)                      137.38 mW                  138.69 mW
IR drop (sign-off)                                        0.745%                     0.746%
IR drop at 1.25 times, total workload / shift (estimate)  0.898% / 0.592%            0.896% / 0.605%
idle power against full load (estimate)                   6.59%                      6.80%
chains                                                    8 of 3,118 to 3,119 flops  8 of 3,138 to 3,139 flops
stagger launch separation                                 7.751 ns                   7.308 ns
hold buffers, top                                         0.58%                      1.52%
mutants (all, control)                                    28 of 30, 15 of 20         27 of 30, 15 of 20
coverage (lines, branches)                                98.9%, 98.4%               98.95%, 98.43%
die                                                       2708.64 x 2906.82 um       same
========================================================  =========================  =========================

Release 1.1 (signoff-7, ECO top) against release 1.2 (signoff-9, metal top):

============================================================  =========================  =========================================================
figure                                                        release 1.1                release 1.2
============================================================  =========================  =========================================================
sign-off setup / hold slack                                   +0.154 / +0.126 ns         +0.124 / +0.105 ns
flat timing with the lanes, setup / hold                      +0.118 / +0.027 ns         +0.075 / +0.012 ns
synthesized cells (all / without buffers and ties)            35,381 / 34,392            35,416 / 34,461
cells after routing, without fill                             42,676                     43,849, of which 1,011 spares, scan multiplexers and ties
cells added, moved, removed, resized by the stage (sign-off)  2,120, 137, 449, 0 (ECO)   spare top 1,173, 0, 0, 0; metal top 0, 0, 0, 0
nets rerouted by the stage (sign-off)                         5,376 (ECO)                spare top 1,531; metal top 16
cell area (spares, scan multiplexers and ties)                657,054 um2                673,874 um2 (14,729 um2)
power, sustained workload (sign-off)                          138.69 mW                  142.47 mW
IR drop (sign-off)                                            0.746%                     0.764%
IR drop at 1.25 times, total workload / shift (estimate)      0.896% / 0.605%            0.918% / 0.612%
idle power against full load (estimate)                       6.80%                      7.52%
chains                                                        8 of 3,138 to 3,139 flops  8 of 3,186 to 3,187 flops
stagger launch separation                                     7.308 ns                   6.646 ns
hold buffers, top                                             1.52%                      1.87%
masks that differ from the start                              all (new base layers)      Metal1 to Metal4, Via1 to Via3 (from the spare top)
mutants (all, control)                                        27 of 30, 15 of 20         27 of 30, 15 of 20
coverage (lines, branches)                                    98.95%, 98.43%             98.96%, 98.43%
die                                                           2708.64 x 2906.82 um       same
============================================================  =========================  =========================================================
