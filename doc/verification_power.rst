Idle power and IR drop checks
-----------------------------

Two checks judge the routed layouts against the power rules of the
specification (Clock gating and idle power, Floorplan and clocking). Both
take their activity from the simulator, run on the routed netlists of the
top and the lane with the PDK's cell models and the SRAM models with
``FUNCTIONAL``, and their power from OpenROAD at the typical corner
(``typ_1p20V_25C``) with parasitics extracted by the PDK's OpenRCX rules.
The simulator's command line comes from ``tools/sim.mk``. Results go to
``build/power_checks/``.

===================================  ================================================  ===========================
command                              runs                                              passes when
===================================  ================================================  ===========================
``make check-idle-power``            full-load and idle windows, power of both         ``IDLE POWER PASS``: idle
                                     levels                                            at most 15% of full load
``make test-check-idle-power``       the same figures against a limit of 1%            the check fails on the
                                                                                       limit
``make check-ir-drop``               static IR drop of the top grid and of each lane   ``IR DROP PASS`` on both
                                     grid, both rails, full load and shift, at 1.25    levels
                                     times the power
``make test-check-ir-drop``          the top fed at the first of its six taps on each  the check fails on the tap
                                     rail alone                                        count and on the drop
``make test-check-watched-gates``    the idle run with the top's root gate watched     the run fails on that gate
===================================  ================================================  ===========================

The targets come from ``tests/power/power.mk`` and also run alone as
``make -f tests/power/power.mk check-idle-power`` and so on. The three
simulations run side by side with one thread each, and the two power
sessions with two threads each. A whole ``check-ir-drop`` from nothing took
about 14 minutes. A missing netlist, layout, view, model or simulator, a
simulation that fails or times out after 600 s, a window with less than 95%
of the pins on dumped nets, or a tool session that stops fails the check.

==========================  ========================================  ==========================================
variable                    default                                   meaning
==========================  ========================================  ==========================================
``TOP_NETLIST``             ``build/top/final.v``                     top netlist
``LANE_NETLIST``            ``build/lane/final.v``                    lane netlist, used for all four lanes
``TOP_DEF``, ``LANE_DEF``   ``build/top/final.def``,                  routed layouts
                            ``build/lane/final.def``
``LANE_ABSTRACT``           ``build/lane/views/pgt_lane.lef``         the lane as the top sees it
``LANE_TYP_LIB``            ``build/lane/views/pgt_lane_typ.lib``     its typical timing view
``IDLE_POWER_LIMIT_PCT``    15                                        idle against full load
``IR_SCALE``                1.25                                      power scale of the IR drop check
``IR_LEVEL_LIMIT_PCT``      0.8                                       drop of one level at nominal power
``IR_TOTAL_LIMIT_PCT``      2.0                                       drop from the taps at the scaled power
``POWER_BUILD``             ``build/power_checks``                    results
``POWER_SIM_FLAGS``         empty                                     ``--gates PATTERN`` and ``--plusarg
                                                                      NAME=VALUE`` for the three simulations
==========================  ========================================  ==========================================

The layouts must not change while a check runs, since the simulation and
the power sessions read them at different times.

Activity
~~~~~~~~

The bench ``tests/power/power_tb.sv`` drives ``pgt_top`` at its ports. It
includes the APB master, the FFT driver and the demapper monitor of the
top-level testbench (``tb/pgt_tb_apb.sv``, ``tb/pgt_tb_stream.sv``) and
reads the case files of ``tests/cases/``. clk, pclk and tck run at 8.333, 25
and 50 ns in every run. Each run writes the nets of the top and of the four
lane instances for one window and ends there.

========  ============  ==========================================================  ==============
run       case          before the window                                           window
========  ============  ==========================================================  ==============
workload  ``workload``  map and all gains loaded, armed, one symbol every 2,508     2,508 cycles
                        cycles; the window opens at the first beat of the third
                        symbol, when input, processing and output of neighbouring
                        symbols overlap
idle      ``small``     ``gap_limit`` raised to its maximum, two symbols, output    2,508 cycles
                        complete, ``STATUS`` armed and drained, 200 more cycles;
                        APB idle through the window
shift     none          ``test_mode`` 1, TAP in reset, ``test_se`` 1, a random      2,500 cycles
                        byte on ``scan_in`` every clk cycle, 16,000 cycles to fill
                        every chain (3,106 flops at most)
========  ============  ==========================================================  ==============

The bench counts the rising edges of the five root gates in the netlist.
The idle run fails if a lane gate opens or a ``dm_`` beat leaves in its
window, the workload run if fewer than 2,048 beats leave, and the shift run
unless every group shifts once every five cycles.

``--gates PATTERN`` adds the clock gating cells of the top netlist whose
names match, which ``scripts/power_idle.py`` lists for the bench in
``watched_gates.svh``. Their edges are counted in every window, and the idle
run fails if one of them opens. A check fails if no gate matches.
``--plusarg rxmer_select=N`` writes ``MER_CTRL`` before arming, which only
the top of release 1.1 has. The monitor compares
every ``dm_`` beat with ``expect.hex`` in both traffic runs.

OpenSTA reads activity on pins, not nets, so ``scripts/power_idle.py``
lists every one-bit net of the dump again under the names of the pins on
it, taken from the netlists, and writes one file for each level and lane.
Pins on bits of a bus port get their activity from the port through
OpenSTA's propagation. 99.0% of the lane's pins and 99.2% of the top's
are on dumped nets.

Idle power
~~~~~~~~~~

``scripts/power_idle.tcl`` runs once for the lane, with the four lane
windows in turn, and once for the top, with the lanes as macros. The clock
is virtual. With a clock on the ``clk`` port, OpenSTA gives every pin of
the clock network the full clock rate whatever the simulation shows, and a
closed root gate would still count. Inputs are driven by ``sg13g2_buf_4``
and outputs carry 10 fF, as in the constraints.

Each instance is counted in one group:

* macro, an SRAM (or a lane at the top, which has no power of its own)
* clock, a cell that drives a clock net of the routed layout (buffers,
  inverters and gating cells of the trees)
* sequential, a flop or latch
* combinational, every other cell

Standard-cell power is the sum of the last three over the top and the
four lanes. The check passes when idle is at most ``IDLE_POWER_LIMIT_PCT``
of full load.

IR drop
~~~~~~~

``scripts/ir_drop.tcl`` reads the layouts without Liberty and gives every
instance ``IR_SCALE`` times the power that the power session found for it
in the workload and shift windows, with ``set_pdnsim_inst_power``. Each
lane instance at the top draws its whole power (cells and SRAMs). The
resistances are the technology LEF's, which are the PDK's.

#. The taps are the top's supply pins on TopMetal2, written as source
   files for ``analyze_power_grid -vsrc``. The check needs six a rail.
#. The top grid is solved for each rail and window from the taps. Its
   worst drop, at any cell or lane pin, is its level's figure.
#. Each lane is fed where the top's TopVia2 cuts land on its TopMetal1
   pins (529 or 552 points a rail), in the lane's own coordinates. Its grid is
   solved for each lane instance, rail and window with those points at full
   supply.
#. The total for a lane adds the top grid's worst drop to the lane's. No
   landing drops more than the top's worst, so the sum bounds the drop from
   the taps to any cell.

================  ========================  ========================
figure            limit at 1.25 times       the same at nominal
================  ========================  ========================
top grid          1.0% (12.0 mV)            0.8%
lane grid         1.0% (12.0 mV)            0.8%
total             2.0% (24.0 mV)            1.6%
================  ========================  ========================

Static drop is linear in the current, so a drop at 1.25 times is 1.25
times the drop at nominal power.

Status
~~~~~~

The tables below record the runs made while the check was written, on
earlier layouts. The same check passed again in run signoff-5 (``make
signoff`` on a clean clone of commit 07228fe), whose figures are in
``runs/signoff.rst``.

Runs on this machine from copies of the routed lane (``final`` of 08:00)
and the routed top built on it (08:03), taken so that a rebuild during the
runs could not mix layouts. All figures rest on typical-corner Liberty
and the typical extraction rules, so they are estimates.

================================  ======  ===============================================
run                               time    result
================================  ======  ===============================================
``make check-idle-power``         525 s   pass, idle 6.39% of full load
``make test-check-idle-power``    0.4 s   fails on the 1% limit, as it must
``make check-ir-drop``            323 s   fail: the top grid at full load, both rails
``make test-check-ir-drop``       106 s   fails on the tap count and a 94 mV drop, as it
                                          must
================================  ======  ===============================================

The simulations took 153 s (full load), 123 s (idle) and 349 s (shift),
side by side on a busy machine (96 to 273 s on a quieter one). In the
full-load window all five root gates open on every cycle and 2,048 beats
leave. In the idle window the four lane gates stay
closed, the top's opens on every cycle and no beat leaves. Every beat of
both runs matched ``expect.hex`` (4,609 and 4,096).

Standard-cell power, typ_1p20V_25C, in mW:

================  =========  =========  =======  ========  ===============  =====  =====
window            internal   switching  leakage  total     clock network    lanes  top
================  =========  =========  =======  ========  ===============  =====  =====
full load         86.68      21.89      0.040    108.61    21.32            95.40  13.21
idle              6.11       0.79       0.040    6.94      2.54             0.03   6.91
================  =========  =========  =======  ========  ===============  =====  =====

The clock network column is part of the total. The SRAMs add 2.25 to
2.29 mW a lane and 1.64 mW at the top under full load. Idle power is 6.39% of full
load, against the limit of 15%.

Nearly all idle power is at the top, where the root gate of the top group
stays open. The largest shares are the top's clock tree buffers (2.5 mW),
the flops of the map reader (2.0 mW), the register block (0.8 mW) and the
input distributor (0.5 mW), whose clocks are not gated while no symbol
arrives. Each lane draws 8 uW of leakage.

Power that the IR drop check applies, before the scale of 1.25, in mW
(cells and SRAMs):

================  ======  ======  ======  ======  ======  ======
window            lane0   lane1   lane2   lane3   top     all
================  ======  ======  ======  ======  ======  ======
full load         25.99   26.04   26.02   26.40   14.86   119.31
shift             17.86   17.68   17.93   17.66   16.25   87.37
================  ======  ======  ======  ======  ======  ======

Worst static drop at 1.25 times the power, in mV (percent of 1.2 V):

=========  ====  ===============  ===============  ===============
window     rail  top grid         lane grid        total
=========  ====  ===============  ===============  ===============
full load  VDD   12.95 (1.079%)   0.45 (0.037%)    13.39 (1.116%)
full load  VSS   12.59 (1.049%)   0.39 (0.033%)    12.98 (1.082%)
shift      VDD   9.43 (0.786%)    0.19 (0.016%)    9.62 (0.802%)
shift      VSS   9.04 (0.753%)    0.18 (0.015%)    9.22 (0.769%)
=========  ====  ===============  ===============  ===============

The lane figures are the worst of the four instances. The total passes
with a wide margin and so does each lane, but the top grid exceeds its
share of 1.0% under full load on both rails (0.86% and 0.84% at nominal
power, against 0.8%). The worst VDD drop is at an output buffer in the
east channel between lanes 1 and 3 (2682, 1448), the worst VSS drop in the
spine (1543, 1829). The lanes' own pins see 10.1 to 12.3 mV on VDD.

Note the following limits:

* The runs are zero-delay, so glitches are not counted.
* The lanes' outputs drive 10 fF in the lane session, and the wires that
  they drive at the top are left out there, since the top counts a lane's
  pins as a macro's.
* The top model joins all TopMetal1 pins of a lane at one node, so the
  top grid sees a lane as one load spread over its landings.
* The check takes the full-load window. Sign-off's power figure averages
  its whole workload run unless ``[power]`` gives a window, and that run
  spends most of its time loading the gains over APB.
