Netlist scan and MBIST checks
-----------------------------

Two benches run the test features on the netlists that layout writes:
the top netlist, with the lane netlist standing for all four lane
instances, the PDK's standard-cell models and the SRAM models with
``FUNCTIONAL``. The runs are four-state and zero-delay, with the simulator's
command line from ``tools/sim.mk``. A flat run of about 160,000 cells
takes well under a minute, so neither check needs a two-state mode.

===============================  =========================================  ============================
command                          runs                                       passes when
===============================  =========================================  ============================
``make check-scan-shift``        ``scan_shift_tb`` on the netlists, five    ``SCAN SHIFT PASS``
                                 data phases of 94,190 shift edges
``make test-check-scan-shift``   copies of the netlists with scan links     all three runs fail on the
                                 swapped, two cells reordered and a cell    named chains
                                 tied to 1
``make check-mbist-gate``        ``mbist_gate_tb``: a start while armed,    ``MBIST GATE PASS``: the
                                 then a full March C- run from the TAP,     clean run passes, and each
                                 then 17 runs with a data output bit of     fault run ends with all 17
                                 one SRAM held at 0                         done bits and that SRAM's
                                                                            fail bit alone
``make test-check-mbist-gate``   the fault of SRAM 15 judged as SRAM 16's,  both are refused for their
                                 and a clean run judged as SRAM 15's        fail bits
===============================  =========================================  ============================

The targets come from ``tests/scan_shift/scan_shift.mk`` and
``tests/mbist_gate/mbist_gate.mk`` and run alone as
``make -f tests/scan_shift/scan_shift.mk check-scan-shift`` and so on.
Results go to ``build/checks/scan_shift/`` and ``build/checks/mbist_gate/``.
A missing netlist, chain file, model or simulator, a run longer than 300 s
or a log without a verdict fails the check.

=================  ==================================  ====================================
variable           default                             meaning
=================  ==================================  ====================================
``TOP_NETLIST``    ``build/top/final.v``               top netlist
``LANE_NETLIST``   ``build/lane/final.v``              lane netlist, used for all four lanes
``TOP_CHAINS``     ``scan_chains.txt`` beside the top  top segments and whole chains
``LANE_CHAINS``    ``scan_chains.txt`` beside the      lane segments
                   lane
``MBIST_JOBS``     4                                   MBIST simulations at a time, 1 to 4
=================  ==================================  ====================================

The defaults are the routed netlists of the released top and the lane.

Scan shift check
~~~~~~~~~~~~~~~~

``scripts/check_scan_shift.py`` takes the length of chain i from the
chain files as the top segment i plus four times the lane segment i, and
checks the sum against the chain summary in the top file. The bench
``tests/scan_shift/scan_shift_tb.sv`` holds ``test_mode`` at 1 and the TAP
in reset, releases ``rst_n`` and ``presetn`` after four clk cycles, and
lets clk run at 8.333 ns.

The bench watches the outputs of the five root gates in the netlist
(``u_clock_ctrl.u_*_gate.u_cell``) and the registered scan enable, and
checks every clk edge as the stagger check does:

* in shift, exactly one group per edge in the order lane3, lane2, lane1,
  lane0, top, starting at lane3 after every guard
* five edges without a gated edge after every change of the registered
  scan enable
* whole rounds from each guard to the next change
* all five groups on every capture edge

Each shift of the top takes the bit on ``scan_in``, and the bench then
drives a new pseudo-random byte, so every chain gets its own sequence. The
bit on ``scan_out`` is taken before each shift of lane3. A data phase runs
from a rise of ``test_se`` to the next capture edge. Within it, the bit
before lane3's shift k must equal the ``scan_in`` bit of the top's shift
k - L for every k above L, where L is the chain length. A lost or doubled
bit anywhere in a chain shifts every later bit and fails this.

There are five data phases. Phase p rises at counter slot p and falls at
slot p + 1, so every slot sees one rise and one fall that end in capture.
A slot here is that of the edge that takes ``test_se`` into its
synchronizer.
Each phase also holds two pauses, at slots p and p + 2: ``test_se`` falls,
and rises again once the registered enable has followed, inside the
guard. No capture edge follows, so the data must run on across the pause
with no bit lost or doubled. The first phase lasts twice the longest chain
plus 40 shifts, the others the longest chain plus 40.

The bench also writes every bit to ``shift.trace``. The script finds, for
each ``scan_out``, which ``scan_in`` its last 48 bits of the first data
phase repeat and after how many shifts, and reports these as the chain
lengths seen. They must equal the chain file lengths.

The chain files are also checked cell by cell. The script writes
``scan_cells.svh``, which gives the bench the output of every scan cell in
chain order, the top segment first and then the lane segments of
``u_lane0`` to ``u_lane3``. After top shift n of the first data phase the
cell at place p must hold the ``scan_in`` bit of shift n + 1 - p. The
bench writes all cells after top shifts L + 20 to L + 23, with L the
longest chain, so two neighbours in each other's place differ in at least
one of the four with a probability of 15 in 16.

The faults of ``test-check-scan-shift`` are copies of the netlists under
test:

================  ============================================  ==========================
fault             change                                        must fail
================  ============================================  ==========================
swapped-links     scan data of cell 100 of lane segment 7 and   wrong bits, or cells out
                  cell 300 of lane segment 3 swapped            of place, on chains 3
                                                                and 7
reordered-cells   cells 200 and 201 of lane segment 5 change    both cells out of place
                  places                                        in ``u_lane0``
stuck-cell        output net of cell 200 of top segment 7       wrong bits on chain 7
                  driven by a tie-high cell
================  ============================================  ==========================

The reordered cells keep every chain length, so only the cell check sees
them. So do the swapped links when the two lane segments are equally long,
as in the spare lane of release 1.2 (652 cells each): the data crosses
between the chains in each of the four lanes and leaves them as long as
before, so ``scan_out`` stays right and the cells out of place show the
fault (1,225 on each chain).

MBIST check
~~~~~~~~~~~

The bench ``tests/mbist_gate/mbist_gate_tb.sv`` runs clk, pclk and tck at
8.333, 25 and 50 ns with ``test_mode`` at 0. After the three resets it
checks that ``STATUS`` shows the datapath disarmed and drained, then:

#. writes ``CTRL`` = 0x0003_0001 (``map_loaded``, ``gains_loaded`` and
   ``enable``), reads ``STATUS.armed`` = 1, loads MBIST_RUN and checks
   that MBIST_STATUS shows ``refused`` with busy, done and fail at 0
#. writes ``CTRL`` = 0 and waits for ``STATUS`` to show disarmed and
   drained
#. loads MBIST_RUN again, checks busy at the first MBIST_STATUS read, and
   reads MBIST_STATUS every 100 tck cycles until busy falls
#. checks all 17 done bits, no fail bit, ``refused`` at 0, and
   ``map_loaded``, ``gains_loaded`` and ``mbist_busy`` at 0 in ``STATUS``

The bench counts the clk cycles while the run register in the netlist
(``u_regs.mbist_run``) is set. ``+stuck=N`` forces bit 5 of the data output
of SRAM N to 0 through the model's read register. The SRAMs are numbered as
their bits in MBIST_STATUS, where SRAM N has done bit N and fail bit 17 + N:

==============  ======================================
SRAM            instance
==============  ======================================
0               map SRAM of the top
4L + 1, 4L + 2  symbol store banks 0 and 1 of lane L
4L + 3, 4L + 4  gain banks 0 and 1 of lane L
==============  ======================================

``scripts/check_mbist_gate.py`` runs the bench once without a fault, then
once with ``+stuck=N`` for each of the 17 SRAMs, four runs at a time. A
fault run passes when:

* the log names SRAM N as the planted fault
* the last MBIST_STATUS read shows busy and ``refused`` at 0, all 17 done
  bits and fail bit N alone, and no earlier read shows another fail bit
* the bench's only failure is its check for no fail bit, so it exits with 1

The script prints one line per SRAM and a summary, and passes only when the
clean run and all 17 fault runs pass. The fault runs show that every fail
flag rises on a bad read word and reaches its own bit of MBIST_STATUS
through the TAP, which the clean run cannot show. Each fault run also fails
the clean run's verdict, since the bench exits with 1.

``make test-check-mbist-gate`` judges two runs against the wrong SRAM:

* a stuck bit in SRAM 15 judged as SRAM 16's, as for a fault reported
  under a neighbour's flag
* a clean run judged as SRAM 15's, as for a fail flag that never rises
  (top mutant 15 in ``tb/README.rst`` holds bit 32, SRAM 15's fail bit, at 0)

Both must be refused for their fail bits. A refusal counts only when the
run itself finished with all 17 done bits, so a run that did not start or
cannot be read fails the target.

Status
~~~~~~

The tables below record the runs made while the check was written, on
earlier layouts. The same check passed again in run signoff-5 (``make
signoff`` on a clean clone of commit 07228fe), whose figures are in
``runs/signoff.rst``.

Runs on this machine, one simulator thread each, on the placed netlists
of the current RTL. About a third of the scan check's time is the compilation
of the cell list.

================================  ===========================  ======  ========================================
run                               netlists                     time    result
================================  ===========================  ======  ========================================
``make check-scan-shift``         placed                       30 s    fail: ``scan_out[0]`` to ``[6]`` repeat
                                                                       ``scan_in[7]`` after 3106 shifts
``make check-scan-shift``         placed top, lane with its    34 s    pass, lengths seen 3106 3106 3105 3106
                                  scan outputs reconnected             3106 3106 3105 3106, every cell in
                                                                       place, 18,838 shift edges per group
``make test-check-scan-shift``    the same                     117 s   all three faults fail on their chains
``make check-mbist-gate``         placed                       4 s     pass, run of 5,128 clk cycles, start
                                                                       while armed refused
``make test-check-mbist-gate``    placed                       4 s     fails with done 1ffff, fail 01000 (the
                                                                       test then held SRAM 12 alone)
================================  ===========================  ======  ========================================

Runs of the check with one stuck bit per SRAM, four simulations at a time
with one simulator thread each. Release 1.1 stands for the routed netlists
of that release (``TOP_NETLIST=build/eco/final.v`` and
``LANE_NETLIST=build/lane/final.v``), and the other inputs are copies of
them:

================================  ===========================  ======  ========================================
run                               input                        time    result
================================  ===========================  ======  ========================================
``make check-mbist-gate``         release 1.1                  12.6 s  pass: clean run of 5,128 clk cycles in
                                                                       1.8 s, 17 fault runs of 1.9 to 2.7 s
                                                                       in 10.7 s, each with its own fail bit
                                                                       alone
``make test-check-mbist-gate``    release 1.1                  1.7 s   both bad inputs refused: fail 08000
                                                                       where 10000 was expected, fail 00000
                                                                       where 08000 was expected
``make check-mbist-gate``         ECO top with the TAP's       11.7 s  fail: SRAM 15 shows fail 00000, the
                                  capture of MBIST_STATUS              other 16 SRAMs and the clean run pass
                                  bit 32 tied to 0
``scripts/check_mbist_gate.py``   release 1.1, bench with      12.6 s  fail: SRAM 15 shows fail 10000, the
                                  ``+stuck=15`` forcing gain           other 16 SRAMs and the clean run pass
                                  bank 1 of lane 3
================================  ===========================  ======  ========================================

The copy of the ECO top is the netlist form of top mutant 15. The check
that ran before the fault runs, a clean run and a fault in SRAM 12, passes
it.

In the lane netlist all eight ``scan_out`` ports are driven from the
lockup latch of segment 7, and the latches of segments 0 to 6 have no
output. Synthesis drives the eight ports from one tie net through eight
buffers, and once the buffers are removed ahead of global placement the
eight ports share that net. The stitch step then frees the port net for
each segment in turn, which takes the previous segment's latch off it, so
only the last one stays. In the top chains, segments 0 to 6 of lanes 1 to
3 are fed from segment 7 of the lane before, and the check reports the
first misplaced cell of each chain at the start of ``u_lane1``. The pass
above was run on a copy of the lane netlist with the eight latch outputs
wired to their own ports.

An earlier placed top, synthesized before the clock control held a fall of
``test_se`` to the end of the round, failed the clock rules: at the first
pause the groups had 21, 20, 20, 20 and 20 shift edges, and the chain 7
data came out after 3085 shifts instead of 3083.

Note the following limits:

* The runs are zero-delay. They show the chain order and the clock
  sequence, not setup or hold. A copy of the lane netlist with twelve
  buffers in front of one scan cell's clock still passed, so a deeper clock
  tree in the routed netlist does not by itself disturb the run.
* Capture is run but its values are not checked, and the bits shifted in
  before a capture are not followed through it.
* The MBIST run is checked at its done and fail flags. The SRAM models have
  no fault of their own, so a detection is shown only with a forced
  output.
* Each SRAM gets one fault, bit 5 of its read data stuck at 0. Address,
  control and write faults, and the compare of the other data bits, are not
  exercised.
* The fault runs use the netlists, not a mutated RTL, so they kill no RTL
  mutant of the sign-off mutant check.
