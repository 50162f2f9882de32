The top's DRC with the kit's extra rules
========================================

The top's whole sign-off runs set ``extra_rules = false`` in ``[decks]``,
and the release bars leave the kit's extra rules out at both levels,
because each level has over 10,000 cells. The lane's whole runs include
them (run signoff-9: ``PASS drc`` on the spare lane). ``make drc-extra-top``
runs the top's DRC once with them, from a copy of the top's configuration
with ``extra_rules = true``, ``patience = 2`` (each part may take up to 6
hours in place of 3) and ``--only drc``, in its own output folder. It
checks the metal top of release 1.2 (``DRC_EXTRA_CONFIG=pgt_top_metal``,
the default), the ECO top of release 1.1 (``pgt_top_rxmer``) or the
released top (``pgt_top``).

The sign-off command takes a lane as a black box when it finds the lane's
passing run under ``build/signoff``; it then checks the top's own shapes
and the lane's edge, and the lane's inside rests on the lane's own run,
extra rules included. Without that run it checks the merged GDS flat,
lanes and their SRAMs included, which needs far more memory and time. With
more than two jobs it cuts the extra rules into six parts (``extra0`` to
``extra5``) and the main rules into three (``wells``, ``front``,
``back``), and runs as many parts at once as it has jobs, at most four. It
offers no way to run one part alone: three jobs is the fewest that still
cuts the extra rules, so three parts ran at a time below.

Runs drc-extra-5 and drc-flat-2 (sign-off 1.6d; release 1.2)
-------------------------------------------------------------

Both ran on the layouts of run signoff-10 (``make signoff`` in a clean
clone of 6376284 under sign-off 1.6d, ``runs/signoff.rst``), to try the
``tool:`` row of drc-extra-4 again with the installed command.

Run drc-extra-5 is ``make drc-extra-top THREADS=3`` in signoff-10's clone
and build folder, after its three whole runs had passed, on 2026-12-22
from 02:39:34 to 03:07:53 (28 min), beside signoff-10's own checks and
run drc-flat-1 below. It found the spare lane's passing run and read the
lanes as black boxes::

  PASS  drc          3 of 3 items passed, 1696 s
          note: black boxes, not checked inside: pgt_lane (passed in <build>/signoff/pgt_lane_spares/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
          note: density was not checked
          note: nothing fails under the pending row pgt_top_metal_extra_rules:drc:rule/metal1_pin_Offgrid
                in signoff 1.6d: remove the row if its fault is mended
  SIGNOFF PARTIAL pgt_top_metal_extra_rules (not signed off): 1 passed; not run: ...

``scripts/peak_rss.py --where drc_extra_pgt_top_metal`` sampled its parts
(seconds, peak GB): extra0 851 s 2.57, extra1 276 s 1.12, extra2 401 s
1.64, extra3 406 s 1.84, extra4 902 s 1.59, extra5 245 s 1.72, wells
195 s 1.06, front about 170 s 2.14, back about 170 s 1.64 (the last two
from the sampler's last sample, 10 s apart); ``/usr/bin/time`` gave 3.9 GB
as the largest process. So the metal top of release 1.2 passes the kit's
extra rules as the sign-off command reads a top, with each lane resting on
its own passing run (``PASS drc`` in signoff-10's ``pgt_lane_spares``, extra
rules included).

Run drc-flat-2 is ``make drc-flat-top THREADS=3`` in a clean clone of
53eb319 with HOME empty, in a build folder that held only signoff-10's
``metal/`` and ``spare_lane/`` (files linked, not rebuilt) and no sign-off
run, on 2026-12-22 from 03:15:43 to 04:04:55 (49 min), beside nothing but
its memory sampler after 03:27. It runs the top's own configuration with
``--only drc``: the main rules, read flat::

  FAIL  drc          3 of 4 items passed, 2949 s
          fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
               (All features are on a drawing grid of 5 nm)' at (1937.49, 2737.74) in pgt_top, ...
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  SIGNOFF FAIL pgt_top_metal (not signed off): 0 passed; failed: drc; not run: ...

Parts: wells 621 s (2.17 GB), front 2,193 s (14.05 GB, two threads), back
1,697 s (9.24 GB); the machine kept 21.5 GB free at its lowest, and
``/usr/bin/time`` gave 14.7 GB as the largest process. ``make
check-drc-extra-markers DRC_EXTRA_OUT=<build>/signoff/drc_flat_pgt_top_metal``
on this run::

  FLAT DRC MARKERS PASS: 4096 markers of metal1_pin_Offgrid, every one an off-grid vertex of the kit's own layout on layer 8/2
    RM_IHPSG13_1P_512x32_c2_bm_bist: 512 off-grid vertices in the kit's GDS, in RM_IHPSG13_1P_BLDRV (128 shapes); 8 places, 4096 markers

and its test, moving one marker, failed as it should. Run drc-flat-1 was
the same command typed by hand (``--out`` ``drc_flat_main``) in a clean
clone of 6376284, from 02:02:40 to 02:54:27 beside signoff-10's last
whole run, with the same verdict and the same 4,096 markers (the marker
check passed on it too); ``make drc-flat-top`` was written after it so that
the run repeats from one make command.

So under sign-off 1.6d the flat reading still checks the kit's SRAM inside
the lanes as drawn, while the kit's SRAM that stands in the top is a black
box, and the row stays open: its fault is in the command's flat reading,
which drc-flat-2 shows unchanged. The flat run with the extra rules (3 h
28 min alone in drc-extra-4) was not repeated under 1.6d.

Run drc-extra-4 (flat, alone; release 1.2)
------------------------------------------

Release 1.2's hand-off GDS checked flat, with the extra rules, alone on the
machine (15 cores, 47 GB, nothing else running but the memory sampler).
``make drc-extra-top THREADS=3`` in a clean clone of commit af422ec, on
2026-12-21 from 20:55:53 to 00:24:21 UTC (3 h 28 min), with a build folder
that held only the routed metal top and spare lane of run signoff-9 (the
clone of e0cbd12, files linked, not rebuilt) and no sign-off run, so no
lane was a black box. The run's inputs, by SHA-256 in its report, are the
hand-off's two GDS files (``build/metal/final.gds`` 553b4038...,
``build/spare_lane/final.gds`` fba79e9c..., as in the release-3 manifest).
``scripts/peak_rss.py`` sampled each KLayout part every 5 s::

  part    rules                                   started  seconds  peak GB
  extra0  extra, front end (NW to pSD, 181 outputs)  21:02    8,779   18.4
  extra1  extra, LU.a                              21:02    3,203    6.4
  extra4  extra, LU.c and LU.c1                    21:02    6,030   10.4
  extra2  extra, LU.d                              21:56    4,243   10.4
  extra3  extra, LU.d1                             22:43    4,333   12.3
  extra5  extra, metals, vias and fill (c, d)      23:07    1,749    9.4
  wells   main, wells                              23:29      506    2.2
  front   main, front end                          23:36    1,851   14.1
  back    main, back end, grid, angle, pins        23:55    1,721   10.5

The parts front and back ran on two threads each, the others on one. The
machine's free memory fell to 8.3 GB at its lowest (extra0, extra3 and
extra5 side by side), and every part finished; ``/usr/bin/time`` on make
gave 20.6 GB as the largest process's peak (the sampler, at 5 s, saw
18.4 GB) and 267% CPU. Every part of the extra rules found no marker. The
verdict::

  FAIL  drc          3 of 4 items passed, 12506 s
          fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
               (All features are on a drawing grid of 5 nm)' at (1937.49, 2737.74) in pgt_top, ...
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF FAIL pgt_top_metal_extra_rules (not signed off): 0 passed; failed: drc; not run: ...

The GDS held to the database (``gds/wires``, ``gds/cells`` pass) and the
deck ran 862 rules. The one failing rule is in the main rules' grid table
(part ``back``), not in the extra rules; run drc-extra-2 below found the
same 4,096 markers. Its 4,096 markers are all in the kit's
SRAM ``RM_IHPSG13_1P_512x32_c2_bm_bist``: the kit's GDS of that SRAM
draws 128 Metal1 pin shapes (layer 8/2) off the 5 nm grid in its cell
``RM_IHPSG13_1P_BLDRV`` (for example x = 235.351 um), 512 vertices, and
each lane places the SRAM twice, so 8 places x 512 = 4,096.
``make check-drc-extra-markers`` (``scripts/check_flat_drc_markers.py``)
reads the run's report and marker files, the top's and the lane's DEF and
the kit's SRAM GDS and LEF, and passes only if every marker is a single
point at one of those vertices, placed through the lane's and the SRAM's
orientations, and every such vertex outside a black box has its marker::

  FLAT DRC MARKERS PASS: 4096 markers of metal1_pin_Offgrid, every one an off-grid vertex of the kit's own layout on layer 8/2
    RM_IHPSG13_1P_512x32_c2_bm_bist: 512 off-grid vertices in the kit's GDS, in RM_IHPSG13_1P_BLDRV (128 shapes); 8 places, 4096 markers
    RM_IHPSG13_1P_256x64_c2_bm_bist: 1024 off-grid vertices in the kit's GDS; 1 places, no marker (a black box in the run)
    RM_IHPSG13_2P_512x32_c2_bm_bist: 0 off-grid vertices in the kit's GDS; 8 places, no marker (no marker expected)

Its test (``make test-check-drc-extra-markers``) moves one marker by 1 um
and is seen to fail: ``FLAT DRC MARKERS FAIL: 1 of 4096 markers are not at
an off-grid vertex of the kit's own SRAM layout``.

So no marker lies in the project's own shapes, and none can be fixed at
its cause in the project: the shapes are the kit's SRAM layout, which the
project neither changes nor copies. The top's own SRAM of the same family
(``RM_IHPSG13_1P_256x64_c2_bm_bist``, 1,024 such vertices) is not checked
inside in the same run, because the command takes the kit's macros as
black boxes where they stand in the top; it does not do so for the kit's
SRAMs inside a partition read flat. That is listed as an open item of the
command in ``signoff/pending`` (row
``pgt_top_metal_extra_rules:drc:rule/metal1_pin_Offgrid``, reason starting
``tool:``), and the marker check above stands in for it. The row was
written after run drc-extra-4; the flat check was not run again with it.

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

Run drc-flat-3 (the spare top of signoff-11)
--------------------------------------------

``make drc-flat-top THREADS=3`` in a clean clone of e7f014c whose build
folder held only copies of signoff-11's routed spare top and spare lane
(no sign-off run), on 2026-12-23 from 01:24 to 01:53 (29 minutes)::

  FAIL  drc          3 of 4 items passed, 1757 s
          fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: ...'

``make check-drc-extra-markers`` with ``DRC_EXTRA_OUT`` on that run put
every one of the 4,096 markers at an off-grid vertex of the kit's own
``RM_IHPSG13_1P_512x32_c2_bm_bist``, and its test, with one marker moved
1 um, failed as expected. The layout laid out from the mended RTL so shows
the same markers as release 1.2, and nothing else under the main rules.
The flat run with the extra rules was not repeated on this layout.

Run drc-flat-4 (the spare top of signoff-14)
--------------------------------------------

``make drc-flat-top THREADS=3`` in a clean clone of bbd5fe1 whose build
folder held only copies of signoff-14's routed spare top and spare lane
(no sign-off run), on 2026-12-23 from 08:29 to 09:09 (40 minutes), under
sign-off 1.6d::

  FAIL  drc          3 of 4 items passed, 1639 s
          fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: ...' at (1937.49, 2888.94) in pgt_top, ...

``make check-drc-extra-markers`` with ``DRC_EXTRA_OUT`` on that run put
every one of the 4,096 markers at an off-grid vertex of the kit's own
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (cell ``RM_IHPSG13_1P_BLDRV``, 8
places), and its test, with one marker moved 1 um, failed as expected. On
the new outlines the flat reading again shows these markers and nothing
else under the main rules, so the ``tool:`` row stays. The flat run with
the extra rules was not repeated on this layout.
