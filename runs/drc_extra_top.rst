The top's DRC with the kit's extra rules
========================================

The top's whole sign-off runs set ``extra_rules = false`` in
``[decks]``, and the release bars leave the kit's extra rules out at both
levels, because each level has over 10,000 cells. The lane's whole runs
include them (run signoff-6: ``PASS drc 3 of 3``, 2,430 s into the run).
``make drc-extra-top`` runs the top's DRC once with them, from a copy of
``signoff/pgt_top.toml`` with ``extra_rules = true`` and ``--only drc``.

Run drc-extra-1 was ``make drc-extra-top THREADS=4`` on release 1.0's
routed top (the build of run base-6, commit 2691aa8), started at 18:54 on
2026-12-20. The check split the extra rules into six parts on a copy of the
GDS, each a KLayout run:

======  ========  ========================  ===================
part    started   finished                  markers
======  ========  ========================  ===================
1       19:00     20:16 (4,569 s)           0
4       19:00     21:39                     0
5       19:55     20:33 (2,283 s)           0
0       19:00     not finished              --
2       19:00     not finished              --
3       19:15     not finished              --
======  ========  ========================  ===================

The three parts that finished found no marker. The other three had not
finished after about 5.3 hours (stopped at 00:20 on 2026-12-21), so
the check gave no verdict and the result is incomplete. Nothing was found
to fix. The parts ran beside other work on the machine (up to a load of
20 on 15 cores), which slowed them. The next attempt should run alone.
