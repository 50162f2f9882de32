Timing views at their own corners
=================================

The lane's Liberty views (``pgt_lane_slow``, ``_typ`` and ``_fast``) are
written by ``flow/common/views.tcl`` from the routed lane, one session a
corner. The top's flow reads the slow view at every stage and the fast one
from the clock tree on, sign-off times the top with all three
(``[[macro]] pgt_lane``), and the hand-off passes them to the chip's timing.
The top's own views come from the same script.

Cause
-----

Each view session extracted the routed layout with the platform's nominal
rules, so the slow, typ and fast views rested on the same parasitics. The
hand-off's SPEF, the flat timing check and sign-off's own extraction raise
the capacitance by 1.12 at slow and lower it by 0.88 at fast
(``scripts/extract_parasitics.tcl``). The slow view was therefore
optimistic and the fast view pessimistic against every other file of the
same hand-off. The session also used the router's own extractor, while
all the other files come from OpenRCX.

Fix
---

* Before each view session, the view rule extracts the routed DEF with
  ``scripts/extract_parasitics.tcl`` at that corner's scale (1.12 at slow,
  1.0 at typ, 0.88 at fast). The result is kept as the view's SPEF
  (``pgt_lane_slow.spef`` and so on), which the session used to write.
* ``views.tcl`` reads that SPEF in place of its own extraction. The
  router has no command that scales extracted capacitance, so the scaling
  stays in OpenROAD, as for the hand-off and the flat check.
* The session stops when a driver with loads has no parasitics, because
  such a net would enter the view as a bare pin load. A copy of the slow
  SPEF without the net ``_05158_`` stopped it with
  ``1 loaded drivers without parasitics ...: _28852_/Y``, and no Liberty
  was written.
* The top's views get the same rule, with the top's DEF and the lane's
  abstract.

The lane's slow and fast view SPEF equal ``lane_max.spef`` and
``lane_min.spef`` of the flat timing check, apart from the date line and
one value that differs in its last digit. The extraction takes 13 s a
corner, and the lane's abstract and netlist did not change.

Runs
----

* views-before: the flow of commit 2691aa8 from ``make all``, with
  ``make check-flat-timing`` and ``signoff run signoff/pgt_top.toml --only
  timing`` on the same layouts.
* views-1: the fix, then ``make lane-views`` and ``make top``. The top
  reran its floorplan, whose result did not change, and then every stage
  from the clock tree on.
* views-2: views-1 with the top's placement stage run again. It reads the
  lane's slow view in its setup repair, but its inputs do not list the view,
  so ``make top`` kept the placement of views-before. The same stage
  with the old views gave the old ``placed.odb`` again byte for byte, so
  the new placement comes from the views alone. This is what a build from
  an empty folder gives.

Lane boundary arcs
------------------

``scripts/compare_views.py`` compares each timing table of a view with the
same arc of the other view. It evaluates both tables on the points of the
views-before table and averages the difference. The table gives the median
and the extremes of that change over the arcs, views-1 against
views-before. Clock to output counts the early and the late arcs of every
output (624), setup and hold every constrained input (327), and clock tree
the lane's clock latency (4 arcs). Positive is later.

======  ===============  ==============  ================
corner  arcs             median (ps)     range (ps)
======  ===============  ==============  ================
slow    clock to output  +156            +98 to +222
slow    setup            -19             -68 to +121
slow    hold             +40             -37 to +78
slow    clock tree       +84             +62 to +106
typ     clock to output  +51             +25 to +80
typ     setup            -34             -61 to +8
typ     hold             +41             +6 to +53
typ     clock tree       +51             +44 to +67
fast    clock to output  +8              -19 to +35
fast    setup            -36             -80 to +7
fast    hold             +42             +11 to +54
fast    clock tree       +41             +21 to +49
======  ===============  ==============  ================

Output transitions changed by 2 ps at most, and the input pin loads by at
most 0.2 fF, apart from ``clk`` (+6.9 fF at slow, -9.1 fF at fast).

The change has two parts. To separate them, two further sessions wrote the
slow and the fast view from the nominal OpenRCX SPEF, outside the build
folder. The extractor alone moves every corner by about the same amount as
typ does, and the scaling then adds the corner's own share:

======  ===============  ================  ================
corner  arcs             extractor (ps)    scaling (ps)
======  ===============  ================  ================
slow    clock to output  +52               +104
slow    hold             +36               +3
slow    clock tree       +48               +35
fast    clock to output  +51               -45
fast    hold             +46               -4
fast    clock tree       +58               -16
======  ===============  ================  ================

So the lanes now give their outputs about 0.16 ns later at slow, and ask
for about 40 ps more hold at every corner.

Top
---

The flow's final reports (``build/top/reports``): setup is the worst at the
slow corner and hold the worst at the fast corner, as the reports print
them. The worst over the modes comes from ``final_timing.txt``.

==============  ==========  ==========  ==========
figure          before      views-1     views-2
==============  ==========  ==========  ==========
setup func      +0.45       +0.47       +0.74
setup shift     +2.56       +2.82       +2.47
setup capture   +0.45       +0.43       +0.61
hold func       +0.08       +0.07       +0.08
hold shift      +0.08       +0.07       +0.08
hold capture    +0.06       +0.07       +0.08
setup worst     +0.453      +0.432      +0.609
hold worst      +0.061      +0.075      +0.084
hold at slow    +0.183      +0.203      +0.193
cell area um2   627,334     622,038     626,897
==============  ==========  ==========  ==========

Sign-off's timing group (``signoff run signoff/pgt_top.toml --only
timing``), slack in ns, passed every item in all three runs. bist has
func's figures in each run.

=============  ==========  ==========  ==========
figure         before      views-1     views-2
=============  ==========  ==========  ==========
setup func     +0.657      +0.655      +0.645
setup shift    +2.353      +2.787      +2.310
setup capture  +0.541      +0.444      +0.645
hold at slow   +0.227      +0.254      +0.245
hold at fast   +0.078      +0.088      +0.082
=============  ==========  ==========  ==========

Setup is at slow. Hold is the same in every mode to 1 ps, and its worst
path (into the map SRAM's ``A_DIN``) lies in the top in all three runs.
Setup at fast moved by 0.051 ns at most.

Flat timing
-----------

``make check-flat-timing`` times the routed lane and top as one netlist
and does not read the views. Its figures change only through the top's
layout, which the views steer. Setup is at slow and hold at fast unless
the row says otherwise, in ns.

=================  ==========  ==========  ==========
figure             before      views-1     views-2
=================  ==========  ==========  ==========
setup func         +0.365      +0.355      +0.430
setup shift        +2.242      +2.704      +2.269
setup capture      +0.365      +0.355      +0.430
hold func          +0.051      +0.012      **-0.009**
hold shift         +0.069      +0.071      +0.074
hold capture       +0.019      +0.014      **-0.007**
hold at slow       +0.212      +0.239      +0.150
=================  ==========  ==========  ==========

views-2 fails the flat check by 9 ps of hold at fast, in func and capture,
from ``fft_data[19]`` to ``u_dp.u_in_dist.skid_data[19]``. The next paths
are other ``fft_data`` inputs into the same skid registers (0 and +3 ps).
These inputs have a minimum delay of 0 from the mean clock arrival at the
registers, and the flat check takes that mean over the registers of both
levels. The skid registers were clocked at 1.176 to 1.179 ns in all three
runs, while the flat mean fell from 0.975 ns (before) to 0.958 (views-1)
and 0.945 (views-2). The fast view now gives the lane 41 ps more clock
latency, so the top's tree reaches the lanes' ``clk`` pins earlier, and
the lanes' registers, which make up most of the mean, follow (the first
lane register in the flat func reports at fast: 0.956 ns before in
``u_lane3``, 0.910 ns in views-2 in ``u_lane1``).

An OpenSTA session on the top with the fast views and the same top
parasitics put the mean at 1.005 ns before and 1.021 ns in views-2, and
gave the worst flat path of each run (``fft_data[31]`` before,
``fft_data[19]`` in views-2) +0.080 and +0.067 ns of hold. The flow and
sign-off therefore do not see this miss. The two references differed by
30 ps before and by 76 ps in views-2. The miss is left open here.

What failed and what was not run
--------------------------------

* The flat timing check fails views-2 on hold at fast (above). It passed
  before and in views-1.
* The first attempt at views-2 was stopped in the clock tree stage by the
  kernel's out-of-memory killer (8.8 GB, with the machine's memory taken by
  other jobs). The second attempt ran through unchanged.
* No whole sign-off run, and no run of the lane's sign-off, whose layout did
  not change. ``make handoff`` was not run, so the hand-off's Liberty copies
  and its timing reports are those of views-before.
* The stagger and hold buffer checks and the failure cases of the flat
  check were not run.
* The flow's own stage timing still extracts with the router's nominal
  rules at both corners. Only the views changed.
* The top's views changed with the re-routed top as well as with the
  parasitics, and their change was not split between the two.

Follow-up: views-3
------------------

Two fixes followed in the Makefile. Every stage of the top now lists the
lane's views among its inputs, so ``make top`` after a change of the views
reruns the whole top, as a build from an empty folder does. The top's ECO
after routing raises its hold target from 0.05 to 0.15 ns
(``TOP_ECO_HOLD_MARGIN`` = 0.1), because flat timing references the input
budgets to a clock arrival up to 0.08 ns earlier than the top's own
registers see through the views. The setting is private to the top's ECO
stage. A first attempt without ``private`` passed the margin down to the
lane's ECO stage through make's inheritance of target variables, which
added hold buffers to the lane, so that run was discarded and the lane was
rebuilt to its released layout (its ECO stage is again a copy of
``route.odb``).

Run views-3 is ``make all`` and ``make check-flat-timing`` on the
development machine's build folder with both fixes:

=============================  ==================  ==================
figure                         views-2             views-3
=============================  ==================  ==================
top flow, setup / hold (ns)    +0.609 / +0.084     +0.608 / +0.150
top hold buffers               --                  953 (1.44% of area)
flat, setup (func, slow)       +0.430              +0.430
flat, hold (func, fast)        -0.009              +0.035
flat, hold (capture, fast)     -0.007              +0.035
flat, hold (shift, fast)       +0.074              +0.074
=============================  ==================  ==================

Every mode and corner of the flat check passes in views-3. The hand-off
and sign-off runs on these layouts are part of the release 1.1 runs.
