The top's DRC with the kit's extra rules
========================================

The top's whole sign-off runs set ``extra_rules = false`` in ``[decks]``,
and the release bars leave the kit's extra rules out at both levels,
because each level has over 10,000 cells. The lane's whole runs include
them (run signoff-7: ``PASS drc 3 of 3``). ``make drc-extra-top`` runs the
top's DRC once with them, from a copy of the top's configuration with
``extra_rules = true`` and ``--only drc``, in its own output folder. It
checks the ECO top of release 1.1 (``DRC_EXTRA_CONFIG=pgt_top_rxmer``, the
default) or the released top (``DRC_EXTRA_CONFIG=pgt_top``).

The sign-off command takes a lane as a black box when it finds the lane's
passing run in ``build/signoff/pgt_lane``; it then checks the top's own
shapes and the lane's edge, and the lane's inside rests on the lane's own
run, extra rules included. Without that run it checks the merged GDS
flat, lanes and their SRAMs included, which needs far more memory and time.

Run drc-extra-3 (the verdict)
-----------------------------

``make drc-extra-top THREADS=4`` in the clone and build folder of run
signoff-7 (commit 0fec276, the design of release 1.1), after that run's
lane had passed, on 2026-12-21 from 03:11 to 03:41, at low priority beside
run release-2::

  PASS  drc          3 of 3 items passed, 1782 s
          note: black boxes, not checked inside: pgt_lane (passed in <build>/signoff/pgt_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL pgt_top_rxmer_extra_rules (not signed off): 1 passed; not run: ...

The six parts of the extra rules took 254 to 1,045 s each, at most 2.2 GB.
The part with the minimum-area rules left 16 markers of ``M3.d`` (Metal3
area under 0.144 um2) in its report, which the check did not count: each is
a 0.52 x 0.20 um Metal3 patch of the top's router over a lane pin, 3.2 um
inside a lane's edge, four to a lane at the same places, so inside the black
box where the lane's own pin shape joins it. On the merged GDS checked flat
(run drc-extra-2 below) the same part found no marker, so the joined shapes
meet the rule.

Earlier runs
------------

Run drc-extra-1 was ``make drc-extra-top THREADS=4`` on release 1.0's
routed top (the build of run base-6, commit 2691aa8), started at 18:54 on
2026-12-20. That build held no passing lane run, so the check read the
merged GDS flat. The kernel stopped three of its six KLayout parts (0, 2
and 3) for lack of memory, at 8.3 to 14.5 GB each, between 19:15 and 20:04,
while layout runs shared the machine; parts 1, 4 and 5 finished with no
marker. The check
ended at 21:40 with ``ERROR drc 2 of 3 items passed, 10081 s`` (``klayout
exited with -9``), so it gave no verdict. This record first said that the
three parts had not finished after 5.3 hours; the run's log and the
kernel's log show that they were stopped for memory within 65 minutes of
their start.

Run drc-extra-2 ran the same check on the ECO top of run signoff-7, started
at 00:51 on 2026-12-21 beside that run, before its lane had passed, so
again flat. Its main rules' parts found no marker except 4,096
``metal1_pin_Offgrid`` markers inside the kit's SRAM (cell
``RM_IHPSG13_1P_BLDRV`` in ``RM_IHPSG13_1P_512x32_c2_bm_bist``), which the
sign-off command takes as the kit's black box; extra parts 1, 2 and 5
finished with no marker. The kernel stopped part 0 for memory at 17.7 GB,
and the run was stopped at 03:11 for drc-extra-3, so it gives no verdict.
