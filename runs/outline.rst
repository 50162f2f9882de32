Outline for the mended lane
===========================

The mended CORDIC (``runs/mend.rst``) added about 4,000 cells to the lane,
and the lane stayed in the outline frozen for the RTL before the mend, 1150
x 1421.28 um. Its routed cells took 660,480 um2 in run signoff-11, so the
lane's utilization after routing was 57.02%, and 58.05% with its spares,
against the partition target of 53%. The die-area goals of the limit files
now allow a lane of 1,725,000 um2 and a top of 8,320,000 um2.

Sizing
------

At 53%, 660,480 um2 of routed cells need 1,246,189 um2 of core beside the
four macros (460,740 um2), and with the rows' losses a core about 1,493 um
tall at the lane's width of 1,146 um. The lane die is therefore 1150 x
1496.88 um (396 rows of 3.78 um), the tallest whole number of rows under
the limit; 397 rows would give 1,725,759 um2. The top follows from the
lanes (specification, Floorplan and clocking): 2708.64 x 3058.02 um
(8,283,075 um2) with the 400 um spine and 49.14 um channels.

Run signoff-12
--------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-12`` in a clean
clone of b064d70 (the new outline alone), with an empty build folder and
an empty HOME. The lane came to 53.24% after routing (662,818 um2) and the
spare lane to 54.20%, and ``SIGNOFF PASS pgt_lane_spares`` (30 checks). The
spare top failed two groups, and three own checks failed::

  FAIL  crossings    16 of 18 items passed, 160 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_0 (pclk) to u_lane0.scan_in[0] (clk).
  FAIL  ir           0 of 2 items passed, 698 s
        fail drop/VDD: 0.81717 % (at most 0.8), 9.81 mV at _58222_ (1542.24, 1235.64)
        fail drop/VSS: 0.808 % (at most 0.8), 9.7 mV at _58022_ (1494.46, 1398.86)
  SPARE SPREAD FAIL: 1 of 649332 sites have a kind beyond 200 um (worst flop 200.0 um at ROW_142 site 0)
  FLAT TIMING FAIL func fast_1p32V_m40C: hold slack under 0.0 ns; ... hold worst -0.026 ns, TNS -0.087 ns

Causes and fixes:

* Crossing. The stitcher ended top segment 0 on a flop of the APB block,
  which a test clock mux clocks from ``pclk`` in func, so its lockup latch
  took ``pclk`` too, and the path into lane 0's scan input became a pclk to
  clk crossing. No top segment now ends on a flop whose clock passes that
  mux (``SCAN_TAIL_CLOCK_MUX``), traced through buffers and clock gates.
* IR drop. The worst point lies in the spine below the middle taps, and the
  current from the edge taps reaches it along the TopMetal2 straps, which
  carry no signal at the top. They are 16 um wide in place of 10.
* Spare spread. The lane's grid of six rows now spans 1,493 um, and one
  site lay 200.04 um from the nearest free spare flop. The lane takes seven
  rows of clusters (42 clusters), and its spare goals follow (at most 1,100
  cells added and 1,170 nets rerouted).
* Flat hold. The FFT inputs missed hold by 0.026 ns at the fast corner.
  Flat timing refers the input budgets to the mean clock arrival over all
  25,485 registers (1.027 ns at fast), and the top alone to the mean over
  its own 4,509 (1.136 ns), so the top's repair saw 0.11 ns more slack on
  these paths than flat timing does. The top's ECO stage reads
  ``constraints/pgt_top_hold_guard.sdc`` after the constraints, which lowers
  the minimum input delay of the link and scan inputs by 0.15 ns for that
  stage alone.

Trials outline-1 and outline-2 ran in the clone of signoff-12, with
``make spares THREADS=4``, the sign-off groups ``crossings`` and ``ir`` of
the spare top, and the own checks of both spare levels:

===========  =========================================  =========================================
trial        what failed                                fix
===========  =========================================  =========================================
outline-1    a hold target of 0.25 ns on every path of  the guard on the input ports alone, the
             the top's ECO stage: 5,083 endpoints,      target back at 0.15 ns
             4,171 hold buffers, then RSZ-0060 (buffer
             limit)
outline-2    crossings: segment 0 ended behind the      the tail rule traces through clock gates;
             APB request gate, whose clock is the       the check's fault cases find a cell by its
             mux's; the scan shift check's own test     bare name (a spare flop is written
             found no scan pin of ``spare_c24_flop0``   unescaped)
===========  =========================================  =========================================

In outline-2 the IR drop passed (sign-off ``ir`` 2 of 2), flat timing gave
setup +0.097 ns and hold +0.060 ns in every mode, and both spare spreads
passed.

Run signoff-13
--------------

``make signoff`` in a clean clone of 689d3ab, with the fixes above, passed
the spare lane and every own check, and failed two groups of the spare top
(``runs/signoff.rst`` gives the lines):

* ``slack``: setup -0.015 ns at the slow corner in func, from ``scan_in[1]``
  to a pclk flop's scan input, under the crossing's maximum delay of
  8.333 ns. The hold guard had put three delay cells (0.82 ns) on that
  input. The guard now covers the FFT and demapper inputs only.
* ``drc``: two ``TM2.bR`` markers, 4.44 um between the 16 um VSS strap and
  a 4 um VDD strap that the layout tool added in the channel, because no
  VDD strap lay wholly inside it. The TopMetal2 offset now follows the
  channel, and the power stage stops when a rail has no whole strap there.
  With the 10 um straps of signoff-12 that gap is 7.44 um, above the rule,
  and signoff-12 passed ``drc``.

Run signoff-14
--------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RUN=signoff-14`` in a clean
clone of bbd5fe1, with an empty build folder and an empty HOME, on
2026-12-23 from 07:21 to 08:26 (65 minutes). The power stage put the
TopMetal2 straps at an offset of 36.45 um, so that the VSS strap at y
1,514.01 um and the VDD strap at 1,544.01 um lie inside the channel, and no
strap was added. Both levels passed and make exited 0::

  SIGNOFF PASS pgt_lane_spares: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS pgt_top_spares: 31 passed; not applicable: rebuilt, faults, record

==========================================  =======================  =======================
figure                                      signoff-11               signoff-14
==========================================  =======================  =======================
lane die                                    1150 x 1421.28 um        1150 x 1496.88 um
top die                                     2708.64 x 2906.82 um     2708.64 x 3058.02 um
lane utilization after routing              57.02%                   53.24%
spare lane utilization                      58.05%                   54.36%
lane cells after routing, without fill      39,490                   39,773
spare lane clusters, cells added            36, 821                  42, 948
spare lane setup / hold (sign-off)          +0.551 / +0.097 ns       +0.530 / +0.096 ns
spare top setup / hold (sign-off)           +0.276 / +0.071 ns       +0.261 / +0.124 ns
flat timing setup / hold                    +0.298 / +0.042 ns       +0.465 / +0.044 ns
IR drop of the top (sign-off)               0.792%                   0.600%
IR drop at 1.25 times, top / total          0.861% / 0.956%          0.654% / 0.747%
stagger launch separation                   6.434 ns                 6.756 ns
chains                                      3,201 to 3,202 flops     3,207 to 3,208 flops
hold buffers, lane / top                    0.93% / 2.61%            0.82% / 2.41%
idle power against full load (estimate)     7.22%                    7.25%
==========================================  =======================  =======================

Nothing failed or went unchecked in the run. The kit's extra DRC rules
were run on the lane only, as in every whole run.
