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
