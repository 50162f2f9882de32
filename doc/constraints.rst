Timing constraints
==================

The top runs on three clocks that are asynchronous to each other: ``clk``
for the datapath and the lanes, ``pclk`` for the APB slave and ``tck`` for
the TAP. The lanes are hardened once and placed four times, so each lane is
closed against its own budgets and the top is timed with the lane's views.
Two files hold the constraints, ``constraints/pgt_top.sdc`` and
``constraints/pgt_lane.sdc``. Each serves all four modes of the
specification, is read by synthesis, layout and sign-off alike, and names only
ports and leaf pins.

Clocks and modes
----------------

========================  =========  ======================  ==================
clock                     period ns  source                  modes
========================  =========  ======================  ==================
``clk``                   8.333      port ``clk``            all
``pclk``                  25         port ``pclk``           all
``tck``                   50         port ``tck``            all
``shift_lane3``           41.665     lane3 root gate output  shift
``shift_lane2``           41.665     lane2 root gate output  shift
``shift_lane1``           41.665     lane1 root gate output  shift
``shift_lane0``           41.665     lane0 root gate output  shift
``shift_top``             41.665     top root gate output    shift
========================  =========  ======================  ==================

The shift clocks are generated from ``clk`` on the GCLK pins of the five
root gates. Each is high for one ``clk`` high phase in five periods, and
they follow one another by one ``clk`` period in the order lane3, lane2,
lane1, lane0, top (edges 1-2-11, 3-4-13, 5-6-15, 7-8-17 and 9-10-19 of
``clk``). The gating cell has timing arcs from its clock pin only, so their
latency is traced through the gate's clock arc and never through the enable
register, and they need no combinational master. In shift the ``clk`` port still clocks the
stagger logic, and ``pclk`` reaches no register, since the test clock mux
gives the pclk flops the top group clock.

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty. Cells and
nets are derated by 5% early and late. Once the clock tree is built
(``clock_tree_built`` is 1) all clocks are propagated.

The mode is chosen by the variable ``TIMING_MODE``, read as a Tcl global or
from the environment. Without it the files give ``func``, which is what
synthesis and the layout flow read.

=========  =============  ===========  ==========================================
mode       ``test_mode``  ``test_se``  what is timed
=========  =============  ===========  ==========================================
func       0              0            the function at 120 MHz
bist       0              0            as func, with MBIST at speed on ``clk``
capture    1              0            one at-speed capture, pclk flops on ``clk``
shift      1              1            the chains at ``clk`` / 5 in stagger
=========  =============  ===========  ==========================================

``test_mode`` is held by case analysis. It also selects the pclk flops' test
clock and the raw resets, so each mode sees exactly one clock on every
register. ``test_se`` is not held, because the tester changes it within a
test on its own strobe. It is asynchronous to ``clk`` and reaches only the
first stage of a two-stage synchronizer in the clock control, so it is
bounded like the resets (see Resets and clock crossings). In func and bist
the registered scan enable is held at 0, since ``test_se`` is 0 there and the
register resets to 0. In shift and capture it is not held, because its
changes are what the shift and capture transitions time.

In the lane, ``test_se`` is held low in func and bist and high in shift. In
capture it is timed like an input, since it falls before the capture edge.
The lane has a single clock ``clk`` of 8.333 ns, and of 41.667 ns with a
4.1665 ns high phase in shift.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``sg13g2_buf_4``, and every output
carries 10 fF. The fan-out limit is 8, as in the kit's Liberty. The layout
flow drops the driving cells when it writes the lane's timing views, so that
the clock port's driver does not enter every arc.

Top port budgets
----------------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). Minimum delays are 0 throughout.

==============  =============  =============  =============  ==================
ports           func           bist           capture        shift
==============  =============  =============  =============  ==================
``fft_*``       3.75 ``clk``   3.75 ``clk``   3.75 ``clk``   20 ``shift_top``
``dm_*``        3.3 ``clk``    3.3 ``clk``    3.3 ``clk``    20 ``shift_top``
``apb_*``       12.5 ``pclk``  12.5 ``pclk``  4.167 ``clk``  20 ``shift_top``
``tap_*``       25 ``tck``     25 ``tck``     25 ``tck``     25 ``tck``
``scan_in``     4.167 ``clk``  4.167 ``clk``  4.167 ``clk``  20 ``shift_top``
``scan_out``    1.0 ``clk``    1.0 ``clk``    1.0 ``clk``    20 ``shift_lane3``
==============  =============  =============  =============  ==================

The link, APB, TAP and shift scan budgets are the specification's limits. The
other entries keep every port timed in every mode:

* In shift the tester drives all ports at the shift rate, so the links and
  the APB get the scan ports' 20 ns against the top group clock.
* In capture the pclk flops run on the top group clock, and the APB gets half
  of the ``clk`` period, as it has half of ``pclk`` in func.
* Outside shift the scan ports are static. ``scan_in`` gets half a ``clk``
  period so that the scan paths stay timed. ``scan_out`` is not sampled
  outside shift and comes from lane3's lockup latch, which opens on the
  falling edge, so it gets 1 ns.
* The TAP runs on ``tck`` in every mode. ``tap_tdo`` is launched on the
  falling edge, so its output delay is referenced to the falling edge too.

* In shift the tester holds ``rst_n`` and ``presetn`` inactive, so they are
  set to 1 by case analysis. A first layout gave them 20 ns against
  ``shift_top``, and the routed top then missed by 13 to 16 ns into the
  free-running stagger flops and the lanes' reset pins.
* In capture the raw ``rst_n`` and ``presetn`` reach every reset pin of
  their domain, the lanes' included, and the tester drives them like its
  other inputs, with a nominal tenth of the ``clk`` period (0.833 ns).

``trst_n`` and ``test_mode`` have no budget, nor do ``rst_n`` and
``presetn`` in func and bist. ``test_se`` is bounded as an asynchronous
input instead of a budget.

Lane port budgets
-----------------

Lane inputs come from top registers in the spine and lane outputs go to top
registers, so each budget is what the top side of the path uses, as a share
of the lane clock's period. The figures below are for the slow corner
(1.08 V, 125 C) and the first outline of the lane, 1150 um by 1315 um
beside a 400 um spine, which put the farthest lane pin about 1.2 mm from
the middle of the spine. The frozen lane is 1,496.88 um tall, so that pin
moves about 0.18 mm further away. At 0.5 ns per mm this adds about 0.09 ns
to the longest link, which the 0.3 ns margin of each budget covers, so the
budgets were kept.

* A register's clock to output is 0.36 ns into 29 fF, and about 0.40 ns with
  the late derate and a heavier load. Setup is 0.20 ns.
* A wire of the platform's signal RC (2.07 ohm and 0.173 fF per um) with a
  ``sg13g2_buf_8`` every 500 um takes about 0.5 ns per mm, so 0.6 ns for
  1.2 mm.
* The skew between top and lane registers is taken as 0.3 ns, and each
  budget keeps a margin of about 0.3 ns on top.

==================  =========  ================================================  ========
ports               direction  top side of the path                              budget
==================  =========  ================================================  ========
links               in         clock to output 0.40, wire 0.60, fan-out to       25%
                               four lanes 0.30, skew 0.30, margin 0.30 = 1.90    2.083 ns
links               out        wire 0.60, up to five gates of top logic 1.20,    35%
                               setup 0.21, skew 0.30, margin 0.30 = 2.61         2.917 ns
``rst_n``,          in         clock to output 0.40, tree over the die (2.2 mm   50%
``test_se``                    and five buffer levels) 2.40, skew 0.30,          4.167 ns
                               margin 0.50 = 3.60
``lane_id``         in         tie cell, taken as a register's clock to output   5%
                                                                                 0.417 ns
``scan_in``         in         neighbour's lockup latch opens at the falling     65%
                               edge 4.17, latch 0.30, wire 0.60, margin 0.30     5.417 ns
                               = 5.37
``scan_out``        out        wire 0.60, setup 0.21, skew 0.30, margin 0.14     15%
                               = 1.25                                            1.250 ns
==================  =========  ================================================  ========

The links are the ports ``lin_*``, ``mapq_*``, ``sum_*``, ``ramp_*``,
``lout_*``, ``gacc_*``, ``mbist_*`` and ``lane_busy``. The fit-latency path
of the specification counts one cycle each for the lane output register to
the top input register (``sum_*``) and for the top output register to the
lane input register (``ramp_*``), so these ports get no multicycle. The ramp
bus is the longest of the links, one register at the middle of the spine
feeding all four lanes, and it sets the input share. The lane then has 6.0 ns
from an input pin to its register and 5.2 ns from its register to an output
pin, where it needs well under 1 ns.

In shift the same shares apply to the 41.667 ns period, except for the scan
ports. A downstream group clocks one ``clk`` period ahead of its upstream
neighbour:

* ``scan_out`` must reach the downstream lane 33.3 ns after its own edge, so
  it needs 8.333 + 0.60 + 0.21 + 0.30 = 9.45 ns outside: 25%, 10.417 ns.
* ``scan_in`` changes when the upstream latch opens, 8.333 + 4.167 ns after
  the lane's own edge, and arrives by about 13.7 ns: 50%, 20.833 ns.

The sign-off configuration has to repeat these shares as
``[[timing.port]]`` entries, since the lane's limits give none.

Resets and clock crossings
--------------------------

``rst_n``, ``presetn`` and ``trst_n`` are asserted asynchronously. In func
and bist ``rst_n`` and ``presetn`` reach only their synchronizers, and
``trst_n`` resets the TAP directly in every mode. These asynchronous inputs
are bounded to one ``clk`` period (8.333 ns) from their ports with
``set_max_delay -ignore_clock_latency``, and their hold (removal) paths are
cut. In capture ``rst_n`` and ``presetn`` get port budgets instead, and in
shift they are held by case analysis (see above). The lanes' views check their ``rst_n`` pin as a setup, which a reset
that only ``set_max_delay`` bounds would leave unconstrained.

``test_se`` is bounded the same way in every mode, to one ``clk`` period
from its port to the first stage of its synchronizer, with hold cut. The
registered scan enable, the guard counter, the stagger counter and the gate
enables follow only the synchronizer's second stage, so every path from it
is an ordinary single-cycle ``clk`` path.

=================  ===========  ================================================
between            modes        what crosses
=================  ===========  ================================================
pclk and clk       func, bist   APB request and answer through two-stage
                                synchronizers, address, data and CONFIG held
tck and clk        all          MBIST request, acknowledge and results
                                through two-stage synchronizers, results held
``test_se`` and    all          scan enable request through a two-stage
clk                             synchronizer
=================  ===========  ================================================

Each direction is bounded to one ``clk`` period with
``set_max_delay -ignore_clock_latency``, which keeps held data ahead of its
synchronized qualifier, and hold is cut between the two clocks. In shift the
clk side of the TAP crossing runs on the group clocks, and the pclk flops run
on ``shift_top``, so the APB crossing is a path within one clock there. No
clock group and no full false path is used.

Exceptions
----------

==================================  ==========  ===========================================
exception                           modes       reason
==================================  ==========  ===========================================
case analysis on ``test_mode``,     all         static for the whole of a mode (in the
in the lane also on ``test_se``                 lane, ``test_se`` is timed in capture)
case analysis 0 on the scan enable  func, bist  ``test_se`` is 0 in these modes and the
register's output                               register resets to 0
shift clocks on the root gates'     shift       the group clocks of the stagger
GCLK pins
``set_max_delay`` 8.333 from        all         asynchronous to ``clk``, taken only by the
``test_se``, hold cut                           first stage of its synchronizer
``set_max_delay`` 8.333 from the    all         asynchronous assertion, bounded from the
resets, hold cut (``trst_n`` only               port
in shift and capture)
``set_max_delay`` 8.333 between     func, bist  synchronized APB handshake with held data
pclk and clk, hold cut
``set_max_delay`` 8.333 between     all         synchronized MBIST handshake with held
tck and clk (shift: group clocks),              results
hold cut
multicycle 5 (setup) and 4 (hold)   all         scan enable guard, below
from the scan enable register to
every ``SCE`` pin and the lanes'
``test_se``
==================================  ==========  ===========================================

The multicycle path lies inside one clock, so it rests on the design.
The registered scan enable (``u_clock_ctrl.scan_enable``) fans out to every
scan flop, fine-grain gate and lane. It changes only with the synchronized
``test_se``, and the same edge starts the guard, so the stagger logic holds
all five root gates closed for five ``clk`` edges after every change and
restarts the round at lane3. The first group edge after a change therefore
comes at least five periods after the launching edge, and six in the RTL as
written. Hold stays at the launching edge, the last group edge before the
guard. The stagger check (``tests/stagger``) fails on any group edge inside
the guard and on a ``test_se`` port that reaches more than the first stage
of its synchronizer, and it does fail on a clock control whose guard is one
edge shorter and on one that takes the raw port.

What is checked where
---------------------

* Synthesis reads both files in func. It warns on a line it cannot run. The
  sign-off procedures (``at_mean_arrival``) lie outside the project, so where
  synthesis cannot read them, the files fall back to the bare clock, which is
  what those procedures give before the clock tree anyway.
* The layout flow reads both files in func at every stage, and again after the
  clock tree with ``clock_tree_built`` set, so that port budgets follow the
  built tree.
* The lane's timing views are written from the capture constraints
  (``TIMING_MODE=capture``). In func ``test_se`` is held by case analysis,
  and a view written there has no check on that pin, so the top could not
  time the scan enable into the lanes.
* Sign-off reads them once for each ``[[mode]]``, with ``TIMING_MODE`` set to
  the mode's name, on the flat layout with clocks propagated.
* Names that the constraints rely on (the five root gate outputs and the scan
  enable register) must each match exactly one object, or reading stops with
  an error.
