Layout of the mended RTL
========================

Six faults of release 1.2 were mended in the RTL (a held first beat dropped
by a disarm, the derotator's CORDIC, the APB crossing under a one-sided
reset, the lane's map port in reset, the gain store's arbitration at
MULTS = 8, and the raw ``test_se`` starting the stagger guard). The RTL also
carries the RxMER summary and ``STATUS.mer_ready``, which release 1.1 and
1.2 added by an ECO and a metal-only change. Both levels were therefore laid
out again from the RTL, and the spare stage runs on the new routed lane and
top. The ECO and metal-change stages are no longer part of the build.

Before the whole sign-off run, trial builds (``make all spares THREADS=4``
in clean clones, build folders under ``/var/cache``) and sign-off runs of
every group but the bench, coverage, mutants, DRC and LVS (``signoff run
... --only size,equiv,...,goals``) were made on the spare levels. Each
found a fault of the flow that the old, ECO-based starts had not met. The
trials are named mend-1 to mend-9 in ``runs/README.rst``.

Size of the mended lane
-----------------------

The new CORDIC (specification, Derotator) has a quarter turn and 20 steps
on 24-bit x, y and z, in place of 14 steps on 20 bits. Synthesis counts
32,997 cells (28,946 before) and 983,544 um2 with the SRAMs (943,460 before).
After routing the lane's cells take 660,480 um2 against 616,727, so the
lane's utilization rises from 53.2% to 57.0%, and to 58.0% with its spares.
The die is held at 1150 x 1421.28 um by the limit file (``die_area_um2`` at
most 1,634,500 um2), so the outline cannot grow back to 53%. The flow's
floorplan check allows 5 points around 53% and fails the spare lane at
58.04% (``signoff/pending``, ``lane_utilization``).

Faults of the flow found by the trials
--------------------------------------

=========  =================================================  ============================================
trial      what failed                                        fix
=========  =================================================  ============================================
mend-1     spare top views: ``spare_c05_tielo1_net`` read as  the finish stage reads its DEF back as the
           two RC trees by the views' extraction, though      views and sign-off do, and routes again any
           its layout is connected                            net that the extractor would split
mend-2     spare top floorplan check: 7 cells (5 port         before each legalization, cells other than
           registers, a gate, a repair buffer) at the         link repeaters move from the channels into
           channels' mouths; power checks: the power bench    the spine, with hard copies of the channel
           did not compile (``mer_ready`` undeclared)         blockages; the power bench declares it
mend-3     finish stage: its read-back got no LEF files       the LEF list is spelled out per level
mend-3     sign-off ``clocks``: six spare flops of the lane   a cluster's leaf buffer takes a register
           0.73 ns early at the port registers (leaf          leaf (anywhere in the lane, within 300 um
           buffers on nets near the root)                     at the top, else a net that clocks no SRAM)
mend-3     sign-off ``frozen``: two routed cells of the       the ECO stage sets do-not-touch cells back
           spare top moved by a site in its ECO stage         where they were before legalizing
mend-3     sign-off ``electrical``: spare flops driving       each spare flop enters its segment before
           553 and 458 fF of scan wire (limit 300)            the segment's flop nearest to it, the flops
                                                              shared out to keep the longest such hop short
mend-4     top placement: 181 repeaters off the site grid     the channel legalization runs in two passes
mend-6     sign-off ``electrical``: ``u_lane*/test_mode``     top placement repair cuts nets over 1,000 um
           slew 2.8 ns (limit 2.5), a constant net that the   (``MAX_WIRE_LENGTH``)
           flow's timer does not slew
=========  =================================================  ============================================

The longest hop from a spare flop to the segment flop that it enters before
went from 2,518 um (nearest pairs first) to 515 um at the top and from
704 um to 141 um in the lane.
