Integration notes
=================

``pgt_top`` is delivered as a hard block: the top with its four lane
instances, routed up to TopMetal1, with its own supply grid on TopMetal1 and
TopMetal2. These notes give what the chip team needs to place it, supply
it, clock it and close its timing and test. Ports and registers are
described in "Interface", the constraints and their derivation in "Timing
constraints". Figures name the run that gave them.

Hand-off files
--------------

``make handoff`` builds both levels if needed, runs the idle-power and
IR-drop checks, and writes the following to ``build/handoff/``. The rules
are in ``handoff.mk``.

====================================  ====================================================
file                                  contents
====================================  ====================================================
``gds/pgt_top.gds``                   the top with its four lane instances and the kit's
                                      cell and SRAM layouts
``gds/pgt_lane.gds``                  the lane alone
``lef/pgt_top.lef``                   abstract of the top: outline, pins, supply taps,
                                      obstructions
``lef/pgt_lane.lef``                  abstract of the lane as the top's flow used it
``lib/pgt_top_{corner}.lib``          timing views of the top in func, one corner each
``lib/pgt_lane_{corner}.lib``         timing views of the lane in capture, as the top's
                                      flow used them
``netlist/pgt_top.v``                 final netlist of the top, with the top segments of
                                      the chains and their lockup latches, and four
                                      instances of ``pgt_lane``
``netlist/pgt_lane.v``                final netlist of the lane, with its segments and
                                      lockup latches
``spef/pgt_{level}_{corner}.spef``    parasitics of each level at each corner
``sdc/pgt_{level}_{mode}.sdc``        plain constraints of each level for func, shift,
                                      capture and bist
``scan/chains.txt``                   chain definitions and the shift protocol
``scan/cells.txt``                    every scan cell in chain order
``reports/timing_func_{corner}.txt``  clock insertion delay and port slack in func
``reports/pins.txt``                  every pin shape with its coordinates
``reports/pins.rst``                  the pin table of these notes
``power/ir_drop.txt``                 IR drop of both levels, both rails, workload and
                                      shift, with the tap positions
``power/idle_power.txt``              idle against full-load power
``spares/spare_view_{level}.txt``     every spare cell of the level: name, kind, master,
                                      place, cluster, clock net and leaf driver of the
                                      flops, free or used
``logs/``                             logs of the extraction and timing sessions
``MANIFEST.txt``                      sha256 of every file, the commit and the make target
                                      that made it
====================================  ====================================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C for the cells and -55 C for the SRAMs, the kit's fast SRAM corner).
The parasitics are extracted from the routed DEF of each level with the
platform's OpenRCX rules (``scripts/extract_parasitics.tcl``). The slow
files have the capacitance raised by 12% and the fast files lowered by 12%,
as in the flat timing check, and the typ files are nominal. Each Liberty
view is written in a session of its own from the same extraction at its
own corner, so a view and the SPEF of its corner agree.

The SDC files are written by OpenSTA's ``write_sdc`` from
``constraints/pgt_top.sdc`` and ``constraints/pgt_lane.sdc`` with
``TIMING_MODE`` set, in a session that reads the hand-off netlists and the
slow parasitics (``scripts/handoff_timing.tcl``). Clocks are propagated, and
the port delays refer to the register clock pin nearest the mean clock
arrival (``-reference_pin``). The top's files are written for the flat
netlist, the top with the lane netlist in each lane instance, and name pins
inside the lanes. The rule fails if a written file holds an environment
variable, a Tcl procedure or a path of the build machine.

The hand-off is the spare top with the spare lane: each level laid out from
the RTL, with spare cells put in place of filler after routing.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells in place of filler
(specification, Spare cells): 42 in a lane and 48 in the top's spine, each
of 16 spares (two-input NAND and NOR, inverters, AOI and OAI, a
multiplexer, an XOR, a strong buffer, delay cells and two scan flops) held
by their own tie cells. A later fix can take them by rewiring Metal1 to
Metal4 only. The spare-cell views list what is free. A spare flop keeps
its place in the chains and its clock leaf, so it can be taken without a
scan or clock change; the view names its leaf, and a flop on a spare leaf
buffer that hangs on a net above the registers' leaves is clocked earlier
than the registers, which a change must allow for in hold. The stage that
made the metal-only change of release 1.2 (``flow/metal``, ``runs/metal.rst``,
run at commit 6d1b3b3) holds every other net's wires and can serve as the
start of the next one.

Outline and pins
----------------

The block is 2,708.64 um wide and 3,058.02 um tall (the LEF's ``SIZE``),
with its origin at the lower left corner. It holds two columns of lanes
with a 400 um spine between them and a 49.14 um channel between the rows.

========  ===========  ====================  ==================
instance  orientation  lower left (um)       size (um)
========  ===========  ====================  ==================
u_lane0   R0           4.32, 1,553.58        1,150 x 1,496.88
u_lane1   MY           1,554.32, 1,553.58    1,150 x 1,496.88
u_lane2   R0           4.32, 7.56            1,150 x 1,496.88
u_lane3   MY           1,554.32, 7.56        1,150 x 1,496.88
========  ===========  ====================  ==================

The FFT link enters on the west edge and the demapper link leaves on the
east edge, both within the channel (y 1,504.44 to 1,553.58 um). Every other
signal enters on the south edge within the spine (x 1,154.32 to 1,554.32
um), ``clk`` at the middle. Pins on the west and east edges are on Metal3
and Metal5, and pins on the south edge on Metal2 and Metal4. The table
below was generated by ``scripts/lef_pins.py --rst`` from the hand-off LEF.
``reports/pins.txt`` gives every pin shape.

====================  ======  =====  ==============  ====================
port                  dir     side   layers          centres (um)
====================  ======  =====  ==============  ====================
``dm_data[63:0]``     output  east   Metal3, Metal5  y 1504.44 to 1553.58
``dm_err[31:0]``      output  east   Metal3, Metal5  y 1510.32 to 1523.76
``dm_index[11:0]``    output  east   Metal3, Metal5  y 1524.18 to 1551.06
``dm_map[7:0]``       output  east   Metal3, Metal5  y 1525.86 to 1528.80
``dm_ready``          input   east   Metal5          y 1529.22
``dm_valid``          output  east   Metal5          y 1529.64
``dm_sop``            output  east   Metal3          y 1530.06
``scan_in[7:0]``      input   south  Metal2, Metal4  x 1154.40 to 1155.84
``apb_paddr[15:0]``   input   south  Metal2, Metal4  x 1156.32 to 1505.76
``apb_penable``       input   south  Metal2          x 1156.80
``apb_pprot[2:0]``    input   south  Metal2, Metal4  x 1156.80 to 1157.28
``clk``               input   south  Metal2          x 1354.56
``test_se``           input   south  Metal2          x 1358.88
``trst_n``            input   south  Metal2          x 1388.64
``tck``               input   south  Metal2          x 1392.96
``tap_tms``           input   south  Metal2          x 1403.52
``tap_tdi``           input   south  Metal2          x 1414.08
``test_mode``         input   south  Metal2          x 1425.12
``tap_tdo``           output  south  Metal2          x 1433.76
``rst_n``             input   south  Metal2          x 1438.56
``apb_prdata[31:0]``  output  south  Metal2, Metal4  x 1446.72 to 1510.08
``pclk``              input   south  Metal2          x 1450.08
``apb_pwdata[31:0]``  input   south  Metal2, Metal4  x 1452.96 to 1490.88
``apb_pstrb[3:0]``    input   south  Metal2, Metal4  x 1454.88 to 1485.60
``apb_pwrite``        input   south  Metal4          x 1498.08
``apb_psel``          input   south  Metal2          x 1512.96
``presetn``           input   south  Metal2          x 1517.28
``apb_pready``        output  south  Metal2          x 1518.72
``apb_pslverr``       output  south  Metal2          x 1521.60
``scan_out[7:0]``     output  south  Metal2, Metal4  x 1552.80 to 1554.24
``fft_ready``         output  west   Metal3          y 1504.86
``fft_sop``           input   west   Metal5          y 1505.28
``fft_index[11:0]``   input   west   Metal3, Metal5  y 1506.12 to 1512.84
``fft_data[63:0]``    input   west   Metal3, Metal5  y 1513.26 to 1553.16
``fft_valid``         input   west   Metal5          y 1514.10
====================  ======  =====  ==============  ====================

Keep-outs and routing over the block
------------------------------------

The LEF obstructs the whole outline on every layer from Metal1 to
TopMetal2, because the block routes signals up to TopMetal1 and runs its
supply straps on TopMetal1 and TopMetal2 across its full width. The chip
must therefore route over the block on no layer. The block needs no halo of
its own, since its cells stand at least 4.32 um inside the outline, but the
chip should leave room in front of the three pin spans above to reach the
pins on their own layers.

Metal fill and density
----------------------

The block's GDS holds filler cells in every free site but no metal or
Activ fill, and the kit's density rules were not run on it (sign-off's
``density`` setting is off at both levels). Fill to the kit's density
rules is left to chip assembly, over the whole die; the block's timing
views and SPEF do not include the coupling that fill adds.

Supply
------

VDD and VSS each have six taps, 10 x 16 um on TopMetal2 at the ends
of three full-width straps, three on the west edge (x 0 to 10 um) and three
on the east edge (x 2,698.64 to 2,708.64 um).

======  =============================================
rail    tap centres, y (um), on both edges
======  =============================================
VDD     554.01, 1,574.01, 2,534.01
VSS     524.01, 1,544.01, 2,564.01
======  =============================================

The chip's core ring must reach every tap on TopMetal2, for example by
continuing the straps from its west and east ring segments. The straps are
16 um wide at a 60 um pitch, and each lane takes its supply from them
through TopVia2 onto its own TopMetal1 straps.

The specification limits static IR drop to 2% of 1.2 V at 1.25 times the
workload's or the shift power, shared as 1.0% for the top grid and 1.0%
inside a lane at that scale. The analysis holds every tap at exactly 1.2 V
and 0 V, so the chip's drop from its pads to the taps comes on top of the
figures below, which ``make check-ir-drop`` gives in ``power/ir_drop.txt``.

=========  ===============  ==============  ==============  ==============
window     power x 1.25     top grid (%)    lane grid (%)   total (%)
=========  ===============  ==============  ==============  ==============
workload   156.5 mW         0.654           0.093           0.747
shift      115.1 mW         0.449           0.041           0.490
=========  ===============  ==============  ==============  ==============

The power is the typical corner's with activity from zero-delay
simulation of the routed netlists, so the figures are estimates (run
signoff-14, commit bbd5fe1).

Clocks
------

``clk`` (120 MHz), ``pclk`` (40 MHz) and ``tck`` (20 MHz) are asynchronous
to each other, and every crossing between them is synchronized inside the
block. ``clk`` runs from its pin up the spine to five root gates
(``u_clock_ctrl.u_{lane2,lane0,top,lane1,lane3}_gate.u_cell``, latch-based
gates) that stand in one row at x 1,317.12 to 1,357.44 um and y 1,527.12
um, the middle of the die. Each lane's root gate feeds that lane's ``clk``
pin at the middle of its port edge, and the top's root gate feeds the top's
registers. In func and bist a lane's gate opens only while the lane has
work, and the top's gate is always open.

The Liberty views carry the insertion delay of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so that the chip's
clock tree can be balanced against them. The flat figures below are from
``reports/timing_func_{corner}.txt``, as the earliest, mean and latest
latency from the clock pin to the register clock pins, with the
constraints' 5% derates. The mean is the reference from which the port
budgets count.

==========  ==========  ===================  ===================  ===================
clock       registers   slow (ns)            typ (ns)             fast (ns)
==========  ==========  ===================  ===================  ===================
``clk``     top         1.115, 2.563, 2.963  0.701, 1.616, 1.863  0.462, 1.080, 1.258
``clk``     lanes       2.060, 2.290, 2.735  1.300, 1.454, 1.744  0.868, 0.976, 1.181
``pclk``    top         1.026, 1.109, 1.189  0.636, 0.688, 0.741  0.419, 0.454, 0.490
``tck``     top         0.600, 0.645, 0.690  0.382, 0.411, 0.442  0.260, 0.283, 0.305
==========  ==========  ===================  ===================  ===================

The lane row spans all four lanes (5,256 registers each), and its mean is
the mean of the four lanes' means. Figures from run signoff-14's layouts
(commit bbd5fe1), by ``make handoff``.

In test mode the clocks change as follows:

* In shift the root gates open one at a time, each for one ``clk`` pulse,
  in the order lane3, lane2, lane1, lane0, top. Each group therefore
  shifts at ``clk`` / 5 (24 MHz), one ``clk`` period after the group
  downstream of it. The constraints define these as the generated clocks
  ``shift_lane3`` to ``shift_top`` on the gates' ``GCLK`` pins.
* In capture all five gates open together at the full ``clk`` rate.
* When ``test_mode`` is 1, a clock mux gives the pclk flops the top group's
  clock, so they shift and capture with the top segment. ``pclk`` then
  reaches no register.
* ``tck`` clocks the TAP in every mode. The TAP's flops are on no chain.

Resets
------

``rst_n`` (clk), ``presetn`` (pclk) and ``trst_n`` (tck) are independent
and asserted asynchronously. ``rst_n`` and ``presetn`` are released through
two-stage synchronizers, so their clocks must run for a release to take
effect, and ``fft_ready`` rises at the third ``clk`` edge after the release
of ``rst_n``. ``trst_n`` resets the TAP directly. We recommend this order at
power-up:

#. Assert all three resets with the clocks running.
#. Release ``rst_n`` and ``presetn``, in either order. An APB access to a
   clk-domain register or SRAM while ``rst_n`` is asserted ends with
   ``pslverr``.
#. Release ``trst_n`` before the first TAP access.
#. Load the map and the gains, set ``CTRL.map_loaded`` and
   ``CTRL.gains_loaded``, and arm the datapath. After every core reset,
   lost symbol or MBIST run, software repeats this step.

In test mode (``test_mode`` = 1) the raw ``rst_n`` and ``presetn`` reach
every reset pin of their domain, the lanes' included. The tester asserts
them before a scan load, so that the ``test_se`` synchronizer, the stagger
counter and the registered scan enable start from their reset state, and
holds them inactive through shift and capture.

Port timing
-----------

Every top port is registered, and no path runs from an input to an output.
The constraints give each port group a budget outside the block, counted
from the mean clock arrival at the block's registers, and the block was
closed against these budgets. With the Liberty views the chip times the
ports directly. The slack is the block's own margin on the inside, worst
over the group, setup at slow and hold at fast (``reports/timing_func_slow``
and ``_fast`` of run signoff-14).

============  =========  ============  ============================  ============================
ports         direction  budget (ns)   setup slack, slow (ns)        hold slack, fast (ns)
============  =========  ============  ============================  ============================
``fft_*``     in         3.75 clk      1.920                         0.151
``fft_*``     out        3.75 clk      0.947                         0.900
``dm_*``      in         3.3 clk       1.475                         0.192
``dm_*``      out        3.3 clk       1.257                         0.505
``apb_*``     in         12.5 pclk     9.091                         0.218
``apb_*``     out        12.5 pclk     10.966                        0.235
``tap_*``     in         25 tck        22.769                        0.256
``tap_tdo``   out        25 tck, fall  23.663                        0.269
``scan_in``   in         4.167 clk     0.465                         0.044
``scan_out``  out        1.0 clk       1.037                         4.452
resets        in         8.333 max     6.719                         cut
============  =========  ============  ============================  ============================

Minimum delays are 0 throughout, so the chip must not change an input
before the block's clock edge. The scan ports are static outside shift and
keep these budgets only so that their paths stay timed. In shift the links,
the APB and ``scan_in`` get 20 ns against the top group's clock, and
``scan_out`` 20 ns against lane3's. ``test_mode`` and ``trst_n`` have no
budget. ``test_se`` is asynchronous to ``clk`` and reaches only the first
stage of its synchronizer, with one ``clk`` period (8.333 ns) allowed inside
the block.

Scan test
---------

There are eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, each
through a top segment and then segment i of ``u_lane0`` to ``u_lane3``, of
3,207 to 3,208 flops. Each segment ends in a lockup latch, transparent while
its group's clock is low. ``scan/chains.txt`` lists, for every chain, its
ports, its segments with their groups and lengths, and the instance name of
every lockup latch, and ``scan/cells.txt`` every scan cell in shift order.
Both are generated by ``scripts/chain_definitions.py`` from the chain
records of the stitched layouts, and the script checks every cell and latch
against the hand-off netlists.

A scan test runs as follows, with ``clk`` free-running at 8.333 ns and the
TAP held in reset (``trst_n`` = 0):

#. Set ``test_mode`` to 1, assert ``rst_n`` and ``presetn`` for four
   ``clk`` cycles, then hold them at 1.
#. Raise ``test_se``. The next ``clk`` edge (S) takes it into the
   synchronizer and edge S + 2 registers it. Edges S + 3 to S + 7 clock no
   group, and the rounds start with lane3 at S + 8, so the top's first
   shift is at S + 12. One round of five ``clk`` edges (41.665 ns) moves
   every chain by one place.
#. Drive each ``scan_in`` bit after the top's edge and within 20 ns of it.
   The top takes it at its edge of the next round. ``scan_out`` is valid
   from 21.665 ns after a lane3 edge until the next lane3 edge, and before
   lane3's edge of round k it shows the ``scan_in`` bit of round k minus the
   chain length. A full load takes 3,208 rounds, about 134 us.
#. Lower ``test_se`` after a top edge and within 20 ns of it, as for
   ``scan_in``. The synchronizer takes it by the third ``clk`` edge after
   that top edge, so the next top edge (F) registers it and the last round
   is whole. Edges F + 1
   to F + 5 clock no group, and from F + 6 on every ``clk`` edge captures
   in all five groups until ``test_se`` is registered high again, that edge
   included. For a single capture, raise ``test_se`` after edge F + 3 and
   before F + 4, so that F + 4 takes it and F + 6 registers it.
#. Unload while the next pattern loads.

In general a change is taken at edge S, a rise is registered at S + 2 and a
fall at the first top edge from S + 2 on. A change that falls inside the
setup and hold window of a ``clk`` edge is taken at that edge or the next,
and every later edge moves with it. A rise that the synchronizer takes by
F + 3 is registered inside the five closed edges, leaves no capture, and the
data run on across it. The netlist scan check
(``make check-scan-shift``) runs exactly this on the routed netlists and
checks every chain bit by bit and every cell in place.

MBIST
-----

March C- runs at speed on ``clk`` over all 17 SRAMs, by one engine in each
lane and one at the top, and is driven from the TAP (4-bit instruction
register, IDCODE 0x1504_7001). It runs in bist, with ``test_mode`` at 0 and
the func constraints.

#. Release ``rst_n``, disarm the datapath (``CTRL.enable`` = 0) and wait for
   ``STATUS.drained``. A run requested while armed or not drained is
   refused.
#. Load instruction MBIST_RUN (1000) and shift a 1 into its 1-bit data
   register. Update-DR starts the run.
#. Load MBIST_STATUS (1001) and read its 36 bits, bit 0 first, until busy
   (bit 34) is 0. The run passes when done (bits 16:0) are all 1 and fail
   (bits 33:17) and refused (bit 35) are all 0.
#. Reload the map and the gains, since a run clears ``map_loaded`` and
   ``gains_loaded``.

SRAM 0 is the map, and SRAMs 1 + 4L to 4 + 4L are lane L's symbol store
banks 0 and 1 and gain banks 0 and 1. A whole run took 5,128 ``clk`` cycles
(43 us) in the MBIST check on the placed netlists.

Test-mode timing at chip level
------------------------------

The top's Liberty views hold func only, so the chip times the test modes on
the netlists. A chip session reads the kit's Liberty of the corner (cells
and the three SRAMs), ``netlist/pgt_lane.v`` and ``netlist/pgt_top.v``
beside the chip's own netlist, then ``spef/pgt_top_{corner}.spef`` at the
block instance and ``spef/pgt_lane_{corner}.spef`` at each of its four lane
instances (``read_spef -path``). From ``sdc/pgt_top_{mode}.sdc`` it takes,
with the block's instance path put before every object:

* the five generated shift clocks, with ``-source`` set to the chip net that
  drives the block's ``clk`` pin
* the case analysis on ``test_mode``, and the bound of one ``clk`` period
  on ``test_se`` with its hold cut
* the multicycle paths of 5 (setup) and 4 (hold) from the scan enable
  register to every ``SCE`` pin, the lanes' included
* the maximum delays on the resets and the crossings, with their hold cuts

The port delays in the file stand for the chip's side and are replaced by
the chip's own paths. The block was timed this way on its own. ``make
check-flat-timing`` reads the same netlists and the same constraints with
parasitics from the same extraction, in func, shift and capture at slow and
fast (bist has the constraints of func), and sign-off times the flat layout
in every mode.

What is not signed off
----------------------

* The hand-off files themselves are made after sign-off from the same
  layouts. The SDC files, the SPEF files and the flat timing reports are
  not read by the sign-off command.
* The Liberty views were compared with flat timing only through the top's
  slack and the flat timing check (``runs/views_per_corner.rst``), not arc
  by arc against the flat netlist.
* IR drop is static and idle power an estimate at the typical corner from
  zero-delay activity. Dynamic drop and electromigration were not analysed.
* No crosstalk analysis was run, and the router was not asked for
  crosstalk repair.
* The netlist scan check runs zero-delay and does not check the values
  captured. It does not count capture edges either, so the single-capture
  timing of ``test_se`` above rests on the clock control's RTL.
* The chip's ring, its connection to the taps and the pin edges were not
  checked for DRC together with the block.
