Timing checks on the routed layouts
-----------------------------------

Sign-off times the top with the lane's timing views, so a path that runs
into or out of a lane is counted once at each level, against the lane
port budgets of the timing constraints document. Three checks of our own
look at the routed result as one design. The flat timing check links the top netlist to the lane netlist at
all four instances, and times every mode at the slow and the fast corner
with each level's extracted parasitics. The stagger check takes the group
clock arrivals of that run in shift, and traces the scan chains through both
netlists. The hold buffer check counts the cells that hold repair added.

All three read the results of the layout flow as they stand
(``build/lane`` and ``build/top``: ``final.def``, ``final.v`` and
``scan_chains.txt``, and the lane's abstract). None of them starts a layout
step, and a missing file fails them. Results go to
``build/timing_checks/``.

==================================  ==========================================  ===========================
command                             runs                                        passes when
==================================  ==========================================  ===========================
``make check-flat-timing``          extraction of both levels, then one         every session prints
                                    timing session for each mode and corner     ``FLAT TIMING PASS``
``make test-check-flat-timing``     a session without the top's parasitics,     both sessions fail
                                    and one that asks for 2 ns of hold slack
``make check-stagger-timing``       the chain trace and the group clock         ``STAGGER TIMING PASS``
                                    arrivals of the shift sessions
``make test-check-stagger-timing``  a lane netlist with lockup latch 3          every run fails
                                    bridged, a top netlist whose first spare
                                    scan multiplexer feeds nothing (a top
                                    with one), and a separation limit of 9 ns
``make check-hold-buffers``         the hold buffer share of each level         ``HOLD BUFFERS PASS``
                                                                                for lane and top
``make test-check-hold-buffers``    the lane against a limit of 0.1%            the run fails
==================================  ==========================================  ===========================

The targets come from ``tests/timing/timing.mk`` and run alone as
``make -f tests/timing/timing.mk check-flat-timing`` and so on.
``timing-checks`` and ``test-timing-checks`` run all three of each kind.

======================  =================  ==============================================
variable                default            meaning
======================  =================  ==============================================
``TIMING_LANE``         ``build/lane``     folder of the routed lane and its views
``TIMING_TOP``          ``build/top``      folder of the routed top
``FLAT_MODES``          func shift         modes timed
                        capture
``FLAT_CORNERS``        slow fast          corners timed
``FLAT_THREADS``        4                  threads of a timing session
``RC_MAX_SCALE``        1.12               capacitance of the slow corner over nominal
``RC_MIN_SCALE``        0.88               capacitance of the fast corner over nominal
``STAGGER_MIN_NS``      6.0                least separation of two group launches
``STAGGER_CHAINS``      8                  number of chains
``STAGGER_SPREAD_PCT``  5                  largest spread of the chain lengths
``HOLD_LIMIT_PCT``      10                 hold buffer area limit, share of cell area
======================  =================  ==============================================

Flat timing
~~~~~~~~~~~

Each level's ``final.def`` is extracted once in OpenROAD with the
platform's rules (``rcx_patterns.rules``), and written twice. The slow
corner gets the capacitance scaled by 1.12 and the fast corner by 0.88,
with resistance as extracted, as in the parasitics that sign-off writes.
The top is extracted with the lane's abstract, so top wires over a lane
see its obstructions and not its wires.

A timing session in OpenSTA reads one corner's Liberty, the lane netlist
and the top netlist, and links ``pgt_top``. It reads the top's parasitics
and the lane's for each of ``u_lane0`` to ``u_lane3`` with
``-path``. It then sets ``clock_tree_built`` and ``TIMING_MODE`` and reads
``constraints/pgt_top.sdc``, so clocks are propagated and the port budgets
count from the mean arrival over the registers of both levels. The
parasitics are read again after the constraints, because the output loads
that they set reach the port nets only then. The top file is read first
each time, since a net that enters a lane takes its lane part from the
lane file.

=======  ================  ===========================  ======================
corner   Liberty           SRAM views                   parasitics
=======  ================  ===========================  ======================
slow     slow_1p08V_125C   slow_1p08V_125C              capacitance x 1.12
fast     fast_1p32V_m40C   fast_1p32V_m55C              capacitance x 0.88
=======  ================  ===========================  ======================

One corner is loaded in each session, since a session with several
corners mixes them in the latency of the generated group clocks. The
derates (5% early and late) and the uncertainty (0.25 ns setup, 0.05 ns
hold) are the constraint file's. bist has the same constraints as func, so
func stands for it.

A session fails on:

* a setup or hold slack under 0 (``FLAT_SETUP_LIMIT``, ``FLAT_HOLD_LIMIT``),
  recovery and removal included
* any unconstrained endpoint that ``check_setup`` reports
* any net with a load and without parasitics. Drivers without a load, such
  as the unused A outputs of the symbol store, are left out.
* a missing input file, or a session that ends without a verdict

Each session writes ``timing.txt`` with its figures, the ten worst paths of
each group in ``setup.rpt`` and ``hold.rpt``, and the full ``check_setup``
report. A shift session also writes ``registers.txt``, every register
clock pin with its clocks and its earliest and latest rising arrival, and
``clocks.txt`` with the clock waveforms.

Note that the multicycle path of the scan enable names the lanes'
``test_se`` pins. In the flat design these are hierarchical pins, which
OpenSTA does not take as endpoints and reports with a warning. The scan
flops and fine-grain gates inside the lanes are still covered, because the
same exception names every ``SCE`` pin.

Stagger and lockup latches
~~~~~~~~~~~~~~~~~~~~~~~~~~

The five groups launch on clk edges one period apart, lane3 first and the
top last, and lane3 again one round (41.665 ns) after its previous launch.
Group g launches its flops at its edge plus the clock arrival at each flop,
so the separation from group a to the next group b is 8.333 ns less the
latest arrival in a and plus the earliest arrival in b. The check takes the
arrivals from ``registers.txt`` (the late one with the late derate, the
early one with the early derate), over every flop whose only clock is the
group clock, SRAMs and latches left out. It works out the separation for
every ordered pair of groups at both corners, and the smallest must be at
least 6 ns.

The chains are traced in ``scripts/check_stagger_timing.py`` from the two
netlists, with the lane netlist at each lane instance and the nets joined
through the lane ports. From each ``scan_in`` bit the trace follows the
net through buffers, inverters and delay cells to the next scan data pin
(``SCD``), latch data pin or ``scan_out`` port, and from there on from the
cell's ``Q``. A chain that branches, breaks or loops fails. Then:

* there must be 8 chains, each to its own ``scan_out``
* their lengths must lie within 5% of each other
* every scan flop must lie on a chain
* the flops of each chain must come in the order of the chain files, the
  top segment followed by the same segment of ``u_lane0`` to ``u_lane3``
* every scan flop must be clocked by its own group's clock in shift
  (``shift_top`` for top cells, ``shift_laneN`` for cells of ``u_laneN``)
* where two neighbouring flops of a chain belong to different groups, a
  latch must lie between them that sits in the launching group, is clocked
  by the launching group's clock and is transparent while that clock is
  low

Hold buffers
~~~~~~~~~~~~

Hold repair names its buffers ``hold`` and a number. Delay cells
(``sg13g2_dlygate*``) serve only hold, so those that later repairs renamed
count as well. The check reads each level's ``final.def`` in OpenROAD and
divides their area by the cell area, which leaves out fill, SRAMs and the
lane instances. The share must stay under 10%. The layout flow's databases
have a newer revision than the installed OpenROAD reads, so the DEF is
read instead, here and for the extraction.

Status
~~~~~~

The tables below record the runs made while the check was written, on
earlier layouts. The same check passed again in run signoff-5 (``make
signoff`` on a clean clone of commit 07228fe), whose figures are in
``runs/signoff.rst``.

Runs on one routed lane and the top that was laid out with that lane's
views, four threads a session. The func sessions ran before the
constraints held the scan enable register at 0 in func and bist. That
case analysis only removes paths, so their figures are a bound. The other
sessions ran with it.

Flat timing, worst slack in ns over every path group (setup includes
recovery, hold includes removal). No endpoint was unconstrained and every
loaded net was annotated.

=======  ======  ==========  =========  =========  ========
mode     corner  setup       setup TNS  hold       hold TNS
=======  ======  ==========  =========  =========  ========
func     slow    0.415       0          0.187      0
func     fast    2.235       0          0.043      0
shift    slow    2.137       0          0.187      0
shift    fast    3.623       0          0.043      0
capture  slow    0.415       0          0.187      0
capture  fast    2.235       0          0.043      0
=======  ======  ==========  =========  =========  ========

In func and capture the worst setup path at the slow corner is the read of
a lane's symbol store into its output register, with the SRAM's clock to
output of 6.4 to 6.6 ns. The worst hold paths end at SRAM data inputs: the
lanes' symbol stores at the fast corner and the map SRAM at the slow one.
In shift the worst setup path is the ramp valid flag from the fit into
lane3's derotator, which is timed at the shift period.

Stagger check, earliest and latest rising arrival of the group clocks at
their flops, with the edge time included:

===============  ======  ==================  ==================
clock            flops   slow ns             fast ns
===============  ======  ==================  ==================
``shift_lane3``  5,145   2.369 to 2.825      0.984 to 1.210
``shift_lane2``  5,145   10.695 to 11.150    9.314 to 9.539
``shift_lane1``  5,145   19.021 to 19.478    17.651 to 17.878
``shift_lane0``  5,145   27.370 to 27.826    25.987 to 26.213
``shift_top``    4,362   35.766 to 36.281    34.324 to 34.548
===============  ======  ==================  ==================

The closest launches are the top's and lane3's in the next round: 7.753 ns
apart at the slow corner and 8.101 ns at the fast one, against 6 ns. The
top's latest arrival is 0.58 ns later than lane3's earliest, from the clk
edge of each. The 8
chains hold 3,117 or 3,118 flops, and each crosses four group boundaries,
every one behind a lockup latch of the launching group (32 in all).

Hold buffers:

=====  =======  ============  ==========  ============  ======
level  buffers  delay cells   area um2    cell um2      share
=====  =======  ============  ==========  ============  ======
lane   235      43            2,756.1     614,916.5     0.45%
top    404      5             4,799.1     626,098.6     0.77%
=====  =======  ============  ==========  ============  ======

Each failure case failed as expected: the session without the top's
parasitics stopped on the missing file, the one with a 2 ns hold limit
failed on hold (worst 0.043 ns), the bridged lockup latch failed in lanes 0 to
2 (lane3's segment ends at ``scan_out``), the 9 ns limit failed on the
top and lane3 pair, and the lane failed a 0.1% hold buffer limit.

A session takes 2.5 to 3 minutes with four threads and about 2 GB, and the
extraction of both levels about one minute.

Note the following limits:

* Minimum pulse width, slew, capacitance and fanout are not judged here.
  Sign-off judges them level by level.
* Coupling between top wires over a lane and the lane's own wires is not
  extracted at either level.
* ``check_setup`` reports 129 register pins with more than one clock in
  every mode: the pclk flops behind the test clock mux and the top's lockup
  latch of segment 2. The report is kept, not judged. In shift their only
  clock is ``shift_top``, as the stagger check confirms.
* bist is not run on its own. Its constraints equal func's by the switch in
  ``constraints/pgt_top.sdc``.
