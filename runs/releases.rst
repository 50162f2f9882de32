Releases
========

A release is named by the commit that carries it and by the runs that
signed it off. Tags may be added for convenience, but no make rule, script
or document depends on one.

=======  ========  ============  =====================  ===========================================
release  commit    design as of  runs                   contents
=======  ========  ============  =====================  ===========================================
1.0      2691aa8   acbe9ef       signoff-5, release-1   lane and top; hand-off of 50 files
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
