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
trials are named mend-1 to mend-9 in ``runs/README.rst`` (mend-5 was stopped
at its top routing, once mend-3 had shown the stitching fault).

Faults mended in the RTL
------------------------

Each mend has a test that fails on the RTL of release 1.2 and passes on the
mended RTL.

=====================================  ===========================================  =========================================
fault                                  mend                                         test
=====================================  ===========================================  =========================================
a disarm dropped a symbol whose        a held sop sets the pending disarm, and the  bench apb run (disarm after arming and
``fft_sop`` was already taken          symbol leaves whole; a held sop also stops   after a cut symbol), gap run (sop around
                                       the lost-symbol event                        the limit)
the 14-step CORDIC drifted the stored  a quarter turn and 20 steps at 2^-22 rad     model checks ``test_cordic_accuracy``,
gains on a static channel until        with eight guard bits: (16384, 0) at phi =   ``test_cordic_small_angles``,
4096-QAM bins were sliced wrong        0, worst error 0.548 LSB                     ``test_static_channel``; bench fit run
                                                                                    over phi of -24,440 to 24,439
a reset of one side cleared the data   request data and answer are not reset by     bench apb run (rst_n sweep, presetn cuts
of the APB crossing                    the other side's reset; the pclk side        of a CTRL write, CONFIG after presetn),
                                       trusts an answer only while its request      tap run (rst_n around MBIST_RUN)
                                       stands
the lane took map words in reset       ``mapq_ready`` resets to 0                   lane-alone bench
at MULTS = 8 a lane cleared 1.59       a queued gain write waits behind reads       lane-alone bench at MULTS 5 to 8
cycles a bin                           unless its queue is full (1.499 cycles)
the raw ``test_se`` started the        ``test_se`` passes a two-stage               stagger check's raw-port and latency
stagger guard                          synchronizer first                           rules; bench modes run
=====================================  ===========================================  =========================================

Size of the mended lane
-----------------------

The new CORDIC (specification, Derotator) has a quarter turn and 20 steps
on 24-bit x, y and z, in place of 14 steps on 20 bits. Synthesis counts
32,993 cells in run signoff-11 (28,946 before) and 983,544 um2 with the SRAMs (943,460 before).
After routing the lane's cells take 660,480 um2 against 616,727, so the
lane's utilization rises from 53.2% to 57.0%, and to 58.0% with its spares.
The die is held at 1150 x 1421.28 um by the limit file (``die_area_um2`` at
most 1,634,500 um2), so the outline cannot grow back to 53%. The flow's
floorplan check allows 5 points around 53% and fails the spare lane at
58.05% in run signoff-11 (``signoff/pending``, ``lane_utilization``).

Faults of the flow found by the trials
--------------------------------------

=========  =================================================  ============================================
trial      what failed                                        fix
=========  =================================================  ============================================
mend-1     spare top views: ``spare_c05_tielo1_net`` read as  the finish stage reads its DEF back as the
           two RC trees by the views' extraction, though      views and sign-off do, and routes again any
           its layout is connected                            net that the extractor would split
mend-2     own checks: 7 cells (5 port registers, a gate, a   before each legalization, cells other than
           repair buffer) at the channels' mouths; the power  link repeaters move from the channels into
           bench did not compile (``mer_ready`` undeclared);  the spine, with hard copies of the channel
           spare lane utilization 58.01%                      blockages; the power bench declares it;
                                                              utilization listed as pending
mend-3     finish stage: its read-back got no LEF files;      LEF list spelled out per level; the ECO
           sign-off subset: six spare flops of the lane       stage sets do-not-touch cells back; spare
           0.73 ns early at the port registers, two routed    flops enter their segments before the
           cells of the spare top moved a site, spare flops   nearest flop, shared out to keep the longest
           driving 553 and 458 fF of scan wire (limit 300)    hop short
mend-4     top placement: 181 repeaters off the site grid     channel legalization in two passes
mend-6     no register leaf with room for a top cluster;      leaf buffer on a register leaf where one is
           leaf buffers on upper tree nets still 0.505 ns     near (anywhere in the lane, within 300 um at
           early in the lane; ``u_lane*/test_mode`` slew      the top), else on a net that clocks no SRAM;
           2.8 ns (limit 2.5), a net that case analysis       top placement repair cuts nets over
           holds constant, so the flow's timer gives it no    1,000 um (``MAX_WIRE_LENGTH``)
           slew
mend-7     lane only: a register leaf within 300 um left      (the lane takes a register leaf anywhere)
           c06 on a net near the root, 0.546 ns early
mend-8     lane subset: every group passed, clocks included   --
mend-9     top subset: every group passed but the goals       goals moved with their reasons
           (1,337 cells added, 1,883 nets rerouted)           (``signoff/pgt_top_spares.toml``)
=========  =================================================  ============================================

The longest hop from a spare flop to the segment flop that it enters before
went from 2,518 um (nearest pairs first) to 515 um at the top and from
704 um to 141 um in the lane. Run signoff-11 then built both levels again
from a clean clone and signed them off (``runs/signoff.rst``).
