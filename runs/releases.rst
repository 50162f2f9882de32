Releases
========

A release is named by the commit that carries it and by the runs that
signed it off. Tags may be added for convenience, but no make rule, script
or document depends on one.

=======  ========  ============  =====================  ===========================================
release  commit    design as of  runs                   contents
=======  ========  ============  =====================  ===========================================
1.0      2691aa8   acbe9ef       signoff-5, release-1   lane and top; hand-off of 50 files
1.1      --        --            signoff-6 (failed)     lane, released top, ECO top; not signed off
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

Release 1.1 is not yet signed off. Run signoff-6 (``make signoff`` in a
clean clone of de4c2f3) passed the lane and the released top and every own
check on the ECO top, and failed the ECO top's frozen placement on one
released cell (``runs/signoff.rst``, Release 1.1). The fix is commit
59ba974. The release commit will be named here with the clean-clone run of
``make signoff`` and ``make release`` that signs it off.
