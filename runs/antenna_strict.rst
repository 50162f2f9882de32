Antenna check with the stricter reading on the ECO top
=======================================================

The sign-off command's ``antenna`` check and its DRC run the kit's antenna
deck, which decides once for each net whether a diode is joined to it over
the whole metal stack. A gate whose only diode (a driver's diffusion) is
joined by a higher metal is then held to the protected limit (Ant.e,
20,000) at every stage, although its lower metals charge it unprotected. At
the top this matters for the nets that enter a lane: the lane's abstract
carries no antenna values, so the top's router does not see the gates inside
the lane, and the flow's ``repair_antennas`` cannot judge those nets.

``make check-antenna-strict`` (``tests/antenna/antenna_strict.py``) writes a
copy of the kit's deck into the build folder at run time, in which each
stage's ratio counts only while no diode is joined at that stage, and every
net is held to the unprotected limits (Ant.b, Ant.d: 200). It runs on the
merged GDS (top, lanes and SRAMs) and fails on any marker, on a kit deck
whose text no longer matches the edit, on a crash, a time-out or a report
without the rule categories.

``make test-check-antenna-strict`` writes a bad input: a gate of 0.2 um2 on
a Metal1 plate of 900 um2 (ratio 4,500) with no diode, and the same gate
whose diode is joined only through Metal2. The check failed and marked both
gates at every metal stage (14 markers). The kit's deck, run on the same
input, marked only the first gate: the second is the case that the stricter
reading exists for.

Run antenna-strict-1: ``make check-antenna-strict
ANTENNA_GDS=<build of signoff-7>/eco/final.gds`` on 2026-12-21, on the ECO
top that run signoff-7 built from commit 0fec276 (merged GDS of the top,
four lanes and 17 SRAMs), beside the sign-off run at low priority:
``ANTENNA PASS`` with no marker in any of the deck's 31 rule categories,
in 30 minutes (one thread).
