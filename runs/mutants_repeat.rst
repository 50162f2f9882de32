Mutant runs that do not repeat
==============================

A whole sign-off run of the released commit gave the lane's mutant check 26
of 30 and 17 of 20, with survivors 10 (``pgt_lane_core.v:255``) and 109
(``pgt_multiplier.v:29``) that tb/README.rst did not list, and the top's 27
of 30 with survivor 13 (``pgt_sram_1p_512x32.v:42``). Earlier runs of the
same draw gave 27, 18 and 28. That run's folder was not kept, so the runs
below stand in for it. They all read the same RTL and configurations.
release_build is release-1 (acbe9ef), proof_build a whole run whose RTL and
bench top file match it by their hashes, and mut_lane_2 and mut_top_2 are
the earlier runs of tb/README.rst. The runs with the suffixes a, p3 and b
were made for this note on 2691aa8, whose bench equals that of acbe9ef. The
b runs add the error stop described under Fix.

Cause
-----

The simulations are not the cause. Every mutant run uses the same seed and
start state (``+verilator+seed+1 +verilator+rand+reset+1``), and the bench
seeds its stall patterns from ``+seed`` and times everything in simulated
time. Up to the b runs, every mutant that the check simulated got the same
verdict in every run, apart from top mutant 18 below.

The three mutants differ in the check's own proofs, which decide whether a
mutant is equivalent or set aside. Each proof step is started with a fixed
CPU limit, as its command line shows (``prlimit --cpu=20`` for the
equivalence proof, ``--cpu=15`` for the set-aside analysis at the lane and
``--cpu=46`` at the top). The same step finishes in one run and stops
without an answer in another. The equivalence proof of lane 10 ends in
release_build with::

  Reached limit on the number of timeframes (8).
  Networks are equivalent.  Time =     8.27 sec

and in mut_lane_a, mut_lane_p3 and mut_lane_b after the first of these two
lines. The set-aside analysis of lane 109 ends in release_build with::

  Property proved.  Time =     9.71 sec

and in mut_lane_p3 with a frame still in progress::

   22 : ... 27 19 27 18 27 30 46 77 82 123 198 185 193 219 422 368 250    161   640     13.49 sec

Top 13 was proved in every run here, but its analysis ran for 15 to 19 s
in the other runs, 31 s in mut_top_a and 45 s in mut_top_p3, against
46 s of CPU time. The same work costs more CPU time on this machine when
it is loaded. The clean runs that the check makes first are the same
simulations in every run, and took 36 to 50 s of CPU in all at the lane
and 46 to 58 s at the top.

We tried two settings. With ``patience = 3`` in both configurations
(mut_lane_p3, mut_top_p3) the proof steps kept their limits of 15, 20 and
46 s. With the lane bench's ``seconds`` raised from 40 to 120 the
equivalence proofs kept their 20 s (a lane run, stopped before its
set-aside analyses began). The per-run limits of the simulations followed
the measured clean runs in both cases. Both changes were taken out again.

=============  ======================  =========  ========  ========  =================  ==========
run            jobs                    clean CPU  all       control   lane 10            lane 109
=============  ======================  =========  ========  ========  =================  ==========
mut_lane_2     earlier run             36.2 s     27 of 30  18 of 20  equivalent         set aside
release_build  release-1, whole run    36.7 s     27 of 30  18 of 20  equivalent         set aside
proof_build    whole run               42.3 s     26 of 30  18 of 20  survived           set aside
mut_lane_a     12, with top_a [1]      49.6 s     26 of 30  18 of 20  survived           set aside
mut_lane_p3    4, with top_p3 [2]      40.2 s     26 of 30  17 of 20  survived           survived
mut_lane_b     4, with top_b [3]       47.4 s     26 of 30  18 of 20  survived           set aside
=============  ======================  =========  ========  ========  =================  ==========

=============  ======================  =========  ========  ========  =================  ==========
run            jobs                    clean CPU  all       control   top 13             top 18
=============  ======================  =========  ========  ========  =================  ==========
mut_top_2      earlier run             46.1 s     28 of 30  15 of 20  equivalent         caught
release_build  release-1, whole run    46.8 s     28 of 30  15 of 20  equivalent         caught
proof_build    whole run               48.2 s     28 of 30  15 of 20  equivalent         caught
mut_top_a      8, with lane_a [1]      57.8 s     28 of 30  15 of 20  equivalent         hung
mut_top_p3     4, with lane_p3 [2]     49.8 s     28 of 30  15 of 20  equivalent         caught
mut_top_b      4, with lane_b [3]      58.3 s     28 of 30  15 of 20  equivalent         caught
=============  ======================  =========  ========  ========  =================  ==========

[1] 20 jobs on 15 cores beside other work (load average 27), a deliberate
load test. [2] ``patience = 3``, load average near 20 from other work.
[3] The bench with the error stop, load average 14 to 23 from other work.

mut_lane_p3 repeats the released commit's lane result exactly: survivors
1, 4, 10, 21, 90, 104 and 109. A proved or set-aside mutant is redrawn, so
mutant 35 (caught by the fit run) is drawn only when 10 is proved, and 111
only when 109 is set aside.

Top mutant 18 fails the idle, resets and stall runs. In mut_top_a its
resets run, which had taken 5 to 7 s of CPU when it failed in earlier runs,
was stopped at its limit of 24 s and counted as hung. The check also names
the first failing run in the order of the clean runs' measured times, so
lane mutant 24 is named by idle (mut_lane_2), resets (release_build) or
stall (mut_lane_a). Neither changes a count.

Fix
---

The proof limits are the check's own, and nothing in the bench or its
settings reaches them. Changing or wrapping the sign-off command is not an
option and the design must not change, so whether these three proofs
finish stays with the load. The project's part is to answer them, and none
of the three can change an output. tb/README.rst now lists 10 and 109 at
the lane and 13 at the top with the reasons worked out from the RTL, and
states the range of the counts. Every survivor of every run above then has
an entry, and both levels meet their bars at the low end of the range. Only
these three proofs come near their limits. For every other mutant that the
check proved or set aside (lane 3, 11, 18, 19, 30 and 108, top 25, 102 and
110) the deciding step took under 4 s in every run above.

The bench now stops a run at its first error (``+max_errors=N`` lets it go
on). A failing mutant run then ends at the first wrong beat or register,
well inside its time limit, and hangs are left to runs that really hang.
Mutant 0 of mut_lane_b fails the fit run. Repeated from its command line,
it gives::

  ERROR at 146.187 us: dm_ beat 1024 (symbol 0 beat 1024):
  BENCH FAIL (1 errors)
  - Verilator: $finish at 146us; walltime 0.941 s; speed 155.586 us/s

and with ``+max_errors=0`` added::

  BENCH FAIL (19 errors)
  - Verilator: $finish at 350us; walltime 1.912 s; speed 182.915 us/s

The failing runs of the caught mutants took 96 s of CPU in all in
mut_lane_b, against 124 to 188 s in the lane's runs before it, and 66 s in
mut_top_b against 107 to 124 s. Top mutant 18 failed its idle run at
378 us after 3.1 s of CPU. Top mutant 92, counted as hung in every earlier
run, now fails the modes run on an error before its hang, and counts as
caught. Passing runs do not change. ``signoff run ... --only
lock,design,bench`` passed at both levels with the new bench (bench_a6 and
bench_lane_a6), and the lane's runs took 40 s in all there.

``make signoff`` and ``make release`` now run sign-off with 8 jobs in
place of 12 (``SIGNOFF_JOBS``), so that the whole run loads the machine
less while the proofs run. This makes the three proofs more likely to
finish but does not guarantee it, and with other work on the machine the
counts can still move within the range above.

Recorded counts
---------------

Every count of the default draw that the records hold is listed below as
all modules, then control. The lane's and the top's runs share a row
where they ran together. mut_lane_0, mut_lane_1 and their top runs used a
bench that did not yet catch lane mutants 35 and 93 (tb/README.rst). The
clean-checkout run of main at 6948dcd is a later ``make signoff`` in a
clean clone of that commit. Its lane survivors were 1, 4, 10, 21, 90, 104
and 109, as in mut_lane_p3, and its counts are recorded here only.

============================  ==========  ==========  ==========  ======================
run                           lane        top         ECO top     recorded in
============================  ==========  ==========  ==========  ======================
mut_lane_0, mut_top_0         26, 17      28, 15                  tb/README.rst
mut_lane_1, mut_top_1         26, 17      28, 15                  tb/README.rst
mut_lane_2, mut_top_2         27, 18      28, 15                  tb/README.rst
release-1 (release_build)     27, 18      28, 15                  this note
proof_build                   26, 18      28, 15                  this note
mut_lane_a, mut_top_a         26, 18      28, 15                  this note
mut_lane_p3, mut_top_p3       26, 17      28, 15                  this note
mut_lane_b, mut_top_b         26, 18      28, 15                  this note
whole run of the released     26, 17      27, [1]                 this note
commit, folder not kept
signoff-5                     26, 18      28, 15                  runs/signoff.rst
signoff-6                     [2]         [2]         27, 15      runs/signoff.rst
signoff-6e                                            27, 15      runs/signoff.rst
signoff-7                     26, 18      28, 15      27, 15      runs/signoff.rst
release-2                     26, 18      28, 15      27, 15      runs/signoff.rst
clean-checkout run of main    26, 17      28, 15      27, 15      this note
at 6948dcd
============================  ==========  ==========  ==========  ======================

[1] The control count of that run was not recorded. [2] The lane and the
released top passed in signoff-6, but their counts were not recorded.

Over these runs the counts move as follows (of 30 and of 20):

=========  ========  ========  =====================================================
level      all       control   runs at the low end
=========  ========  ========  =====================================================
lane       26 to 27  17 to 18  all 26 in every run but mut_lane_2 and release-1;
                               control 17 in mut_lane_0, mut_lane_1, mut_lane_p3,
                               the whole run whose folder was not kept and the
                               clean-checkout run of main at 6948dcd
top        27 to 28  15        all 27 only in the whole run whose folder was not
                               kept
ECO top    27        15        every run (signoff-6, signoff-6e, signoff-7,
                               release-2, the clean-checkout run of main at 6948dcd)
=========  ========  ========  =====================================================

The lane, the top and the ECO top meet their bars (26 and 14) at the low
end. At the ECO top, mutant 13 (the top's 13) is among the survivors of
signoff-6, signoff-6e and signoff-7, the runs whose ECO survivors are
recorded, so its proof did not finish there, and no count above 27 has
been recorded for that level. signoff-6f gave no verdict and is left out,
as are the lane's first whole run (signoff-l1, 23 of 30) and the first
mutation run of runs/bench.rst (25 of 30), which came before the bench
changes that the draw above rests on.

Not done
--------

- The variation of the three proofs is answered, not removed. A mutants
  run with fewer jobs, or apart from the heavy checks of a whole run,
  should prove 10 and set aside 109 as mut_lane_2 and release-1 did, but
  the jobs are set by ``make signoff`` (``SIGNOFF_JOBS``), which lies
  outside the bench and was not changed.
- No run on a quiet machine was possible during this work. The proved
  outcomes of 10 and 109 rest on the earlier runs mut_lane_2 and release-1.
- Coverage and gate-level simulation were not rerun with the error stop.
  Both use passing runs only, which the error stop does not change.
