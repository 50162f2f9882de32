Worst paths of release 1.1
==========================

Release 1.1 was signed off at three levels in run signoff-7: the lane
(``pgt_lane``), the released top (``pgt_top``) and the ECO top
(``pgt_top_rxmer``), see ``runs/signoff.rst``. The sign-off slack check
times each level in four modes (func, shift, capture, bist) at three
corners on the routed netlist with extracted parasitics, and the tops see
the lanes through their Liberty views. This note names the worst setup and
hold path of each level in that run and says what would recover it.

The table figures come from each level's sign-off folder of signoff-7: the
slack items and figures of ``report.json`` and the timing tool's path
reports ``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``. Slow is
``slow_1p08V_125C`` and fast is ``fast_1p32V_m40C``. Slacks are given as
``report.json`` gives them, rounded to 0.1 ps.

Method
------

The sign-off path reports list output pins only, so a delay there holds a
cell and the wire ahead of it. To split wires from cells we timed each
worst path again in the project's own timing session,
``scripts/path_detail.tcl``, which reads a netlist, the level's
constraints with ``TIMING_MODE``, the kit's Liberty and the parasitics as
``scripts/handoff_timing.tcl`` does, and reports named paths with their
input pins and the slack of each. The sessions ran on the same routed
netlists as signoff-7, with the project's own extraction
(``scripts/extract_parasitics.tcl``, capacitance raised by 12% at slow and
lowered by 12% at fast). The inputs were these:

* The lane and the ECO top use the hand-off's ``netlist/pgt_lane.v`` and
  ``netlist/pgt_top.v`` (equal to ``build/lane/final.v`` and
  ``build/eco/final.v``) with its ``spef/pgt_<level>_slow.spef`` and
  ``_fast.spef``.
* The released top uses ``build/top/final.v`` with the parasitics that
  ``make timing-checks`` extracts from ``build/top``.
* The tops see the lanes through ``build/lane/views/pgt_lane_slow.lib``
  and ``_fast.lib``, as in sign-off and in the top's layout.
* The constraints are ``constraints/pgt_lane.sdc`` and
  ``constraints/pgt_top.sdc``. They and the lane views have the hashes
  that ``report.json`` lists as inputs.

One session covers one level, mode and corner. The ECO top's func session
at slow, for example::

   PATH_LEVEL=top PATH_LANES=view TIMING_MODE=func \
   LIB_FILES="<cells, map SRAM and lane view at slow>" \
   TOP_NETLIST=<hand-off>/netlist/pgt_top.v TOP_SPEF=<hand-off>/spef/pgt_top_slow.spef \
   SDC_FILE=constraints/pgt_top.sdc PATH_OUT=<folder> \
   PATH_REQUESTS='eco_setup max -from dm_ready -to u_rxmer.u_last_gate.u_cell/GATE' \
   PATH_NETS="rebuffer4718/X eco_g32294/Y eco_g32300/Y" \
   sta -threads 4 -no_splash -exit scripts/path_detail.tcl

We ran seven sessions this way: the lane's func at slow and at fast, the
released top's func at slow and capture at fast, and the ECO top's func
and capture at slow and shift at fast. Six of them were repeated on the
nominal extraction (the hand-off's ``_typ.spef`` files and the released
top's ``views/pgt_top_typ.spef``) to see how much the 12% moves each path.
Our session gives every path less slack than sign-off:

.. list-table:: Slack of the worst paths, signoff-7 and our session
   :header-rows: 1
   :widths: 14 40 14 10 10 10

   * - level
     - path
     - mode, corner
     - signoff-7
     - our session
     - difference
   * - lane
     - setup, ``B_DOUT[17]`` to ``b_dout[17]``
     - func, slow
     - +0.4638
     - +0.4294
     - -34.4 ps
   * - lane
     - hold, ``access_wdata[29]`` to ``A_DIN[29]``
     - func, fast
     - +0.0952
     - +0.0796
     - -15.6 ps
   * - released top
     - setup, ``u_lane1/scan_out[5]`` to ``u_lane2/scan_in[5]``
     - func, slow
     - +0.6445
     - +0.6279
     - -16.6 ps
   * - released top
     - hold, ``sym_4[0]`` to ``release_sym[0]``
     - capture, fast
     - +0.1416
     - +0.1258
     - -15.8 ps
   * - ECO top
     - setup, ``dm_ready`` to ``u_last_gate`` enable
     - func, slow
     - +0.1542
     - +0.0840
     - -70.2 ps
   * - ECO top
     - setup, ``dm_ready`` to ``u_last_gate`` enable
     - capture, slow
     - +0.1538
     - +0.0842
     - -69.6 ps
   * - ECO top
     - hold, ``mu_2[3]`` to ``mer_select[3]``
     - shift, fast
     - +0.1264
     - +0.1069
     - -19.5 ps
   * - ECO top
     - setup, ``stage2_first`` to ``acc_sum[27]``
     - func, slow
     - +0.3751
     - +0.1175
     - -257.6 ps

Each session reports the same cells on the path as sign-off's path
report. The difference is 16 to 70 ps on the worst paths. The netlists,
views and constraints are the same, so it lies in the parasitics and in
what follows from them: the clock tree delays, the reconvergence credit
and the mean clock arrival that the port budgets count from. Small
differences per stage add up on the ECO top's accumulator path, which has
38 stages. We did not trace the difference further. All excerpts and
stage figures below are our session's, so their times differ from
sign-off's path reports by as much.

We also timed both top setup paths flat, with the lane netlist and its
parasitics at every lane, as ``scripts/handoff_timing.tcl`` does. The
released top's path then gives +0.6277 ns, within 0.2 ps of the view. The
ECO top's ``dm_ready`` path gives +0.3015 ns, because the flat mean clock
arrival also counts the lanes' registers (2.602 ns against 2.820 ns), so
the port budget starts 0.22 ns earlier. The view sessions are the ones
that time the tops as sign-off does, and the figures below come from them.

``scripts/worst_paths.py`` makes the table of one level from a sign-off
folder, so that later releases name their paths the same way::

   make worst-paths SIGNOFF_DIR=<sign-off folder> WORST_PATHS_OUT=<file>

It takes the smallest setup and hold item of ``report.json``, finds that
path in the mode's path report and names the largest single term: the
port's budget (boundary), one stage of the data path (cell or wire), the
capture clock arriving early for setup or late for hold (clock), or the
endpoint's own setup or hold time (cell). It fails on a missing file,
section or path and on any report line that it does not recognise.
``make test-worst-paths`` runs it on a sign-off folder and then on a copy
of its ``report.json`` without the slack section, where it must fail. Both
targets are in ``tests/worst_paths/worst_paths.mk``. The recovery column
below is our reading and does not come from the script.

Lane
----

.. list-table:: pgt_lane, signoff-7
   :header-rows: 1
   :widths: 8 30 12 9 20 21

   * - check
     - path
     - mode, corner
     - slack
     - dominant stage
     - recovery
   * - setup
     - ``u_store.u_bank1.u_macro/B_DOUT[17]`` to
       ``u_store.u_bank1.b_dout[17]$_DFF_PN0_/D``
     - func, slow (capture and bist the same)
     - +0.4638 ns
     - cell: the symbol store's two-port SRAM, 6.972 ns from ``B_CLK`` to
       ``B_DOUT``
     - up to 0.2 ns of useful skew at the read register, otherwise a read
       a cycle later
   * - hold
     - ``u_core.u_gain_store.access_wdata[29]$_DFFE_PN0P_/Q`` to
       ``u_core.u_gain_store.g_bank[1].u_sram.u_macro/A_DIN[29]``
     - func, fast (capture and bist the same, shift 0.03 ps more)
     - +0.0952 ns
     - cell: the gain SRAM's hold time on ``A_DIN``, 0.338 ns
     - one more delay cell per data bit

The read of the symbol store takes 84% of the period at slow. After it
only two ``sg13g2_inv_8`` (0.142 ns) and 22 ps of wire reach the read
register, and the register's clock arrives 0.226 ns before the macro's
(our session, func, slow)::

     1.4413 ^ u_store.u_bank1.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     8.4196 ^ u_store.u_bank1.u_macro/B_DOUT[17] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     8.4205 ^ rebuffer4951/A (sg13g2_inv_8)
     8.4910 v rebuffer4951/Y (sg13g2_inv_8)
     8.5019 v rebuffer4952/A (sg13g2_inv_8)
     8.5730 ^ rebuffer4952/Y (sg13g2_inv_8)
     8.5836 ^ u_store.u_bank1.b_dout[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     9.5484 ^ u_store.u_bank1.b_dout[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    -0.2500    9.2984   clock uncertainty
     0.0403    9.3387   clock reconvergence pessimism
    -0.3256    9.0131   library setup time
               0.4294   slack (MET)

The access time is the macro's, so the layout can give back at most the
clock difference, by a later clock at the 32 read registers. More would
need the read taken a cycle later, which changes the store's latency.
Neither is needed at +0.464 ns.

The hold path into the gain SRAM already carries a hold buffer
(``hold8052``) behind an ``sg13g2_a22oi_1``, an inverter and a slew buffer,
and reaches ``A_DIN`` 0.495 ns after the register's clock. The macro asks
for 0.338 ns of hold, and its clock arrives 0.072 ns after the register's
(our session, func, fast)::

     0.5291 ^ u_core.u_gain_store.access_wdata[29]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     0.6900 ^ u_core.u_gain_store.access_wdata[29]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     0.9602 ^ hold8052/A (sg13g2_buf_1)
     1.0239 ^ hold8052/X (sg13g2_buf_1)
     1.0240 ^ u_core.u_gain_store.g_bank[1].u_sram.u_macro/A_DIN[29] (RM_IHPSG13_1P_512x32_c2_bm_bist)
     0.6015 ^ u_core.u_gain_store.g_bank[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
     0.0500    0.6515   clock uncertainty
    -0.0455    0.6060   clock reconvergence pessimism
     0.3384    0.9444   library hold time
               0.0796   slack (MET)

A higher hold target on the macro inputs in the lane's repair would add a
delay cell to each such bit.

Released top
------------

.. list-table:: pgt_top, signoff-7
   :header-rows: 1
   :widths: 8 30 12 9 20 21

   * - check
     - path
     - mode, corner
     - slack
     - dominant stage
     - recovery
   * - setup
     - ``u_lane1/scan_out[5]`` to ``u_lane2/scan_in[5]``
     - func, slow (capture and bist the same)
     - +0.6445 ns
     - cell: lane1's view from the falling ``clk`` edge to
       ``scan_out[5]``, 2.849 ns
     - none needed; a lockup latch or a stronger buffer at the lane's
       ``scan_out`` ports would shorten the arc
   * - hold
     - ``u_dp.u_fit.sym_4[0]$_DFF_PP0_/Q`` to
       ``u_dp.u_fit.release_sym[0]$_DFF_PP0_/D``
     - capture, fast (func, shift and bist within 0.02 ps)
     - +0.1416 ns
     - clock: the capture register's clock arrives 0.138 ns after the
       launch register's
     - a delay cell on ``release_sym[0]/D``

The setup path joins chain 5 from lane1 to lane2. Lane1's chain ends in
its lockup latch (``scan_lockup_5``), which opens on the falling edge, so
the path has half a period, and the scan ports stay timed outside shift
(``doc/constraints.rst``, Top port budgets). The lane's view takes
2.851 ns of the 3.511 ns data path. The top adds one repeater (0.407 ns)
and 0.254 ns of wire, most of it (0.226 ns) to lane2's port (our session,
func, slow)::

     5.3044 v u_lane1/clk (pgt_lane)
     8.1552 ^ u_lane1/scan_out[5] (pgt_lane)
     8.1826 ^ rebuffer6886/A (sg13g2_buf_8)
     8.5891 ^ rebuffer6886/X (sg13g2_buf_8)
     8.8155 ^ u_lane2/scan_in[5] (pgt_lane)
     9.4699 ^ u_lane2/clk (pgt_lane)
    -0.2500    9.2199   clock uncertainty
     0.0628    9.2827   clock reconvergence pessimism
     0.1607    9.4434   library setup time
               0.6279   slack (MET)

The flat session shows what the view's arc holds. Lane1's clock tree
reaches ``scan_lockup_5`` 1.262 ns after the top's last clock buffer, the
latch takes 0.437 ns, and two buffers drive the port. The last of them
(``output103``, an ``sg13g2_buf_1`` with 119 fF of load) takes 0.767 ns
with its input wire. The path carries data only in shift. Shortening the
arc would need a lane change (each chain's lockup latch placed at its
port, or a stronger port buffer), and nothing needs it.

The hold path is a direct ``Q`` to ``D`` of 0.156 ns. The launch register
sits behind ``u_dp.u_fit.u_stage_4_gate`` at 1.012 ns and the capture
register on a deeper branch at 1.186 ns, 0.174 ns later, of which the
reconvergence credit gives back 0.092 ns (our session, capture, fast)::

     1.0121 ^ u_dp.u_fit.sym_4[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     1.1665 v u_dp.u_fit.sym_4[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     1.1683 v u_dp.u_fit.release_sym[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
     1.1858 ^ u_dp.u_fit.release_sym[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     0.0500    1.2358   clock uncertainty
    -0.0915    1.1443   clock reconvergence pessimism
    -0.1018    1.0425   library hold time
               0.1258   slack (MET)

The top's ECO stage repairs hold to 0.15 ns on the flow's own extraction.
Sign-off leaves this path 8 ps below that target and our session 24 ps.
One delay cell would recover it.

ECO top
-------

.. list-table:: pgt_top_rxmer, signoff-7
   :header-rows: 1
   :widths: 8 30 12 9 20 21

   * - check
     - path
     - mode, corner
     - slack
     - dominant stage
     - recovery
   * - setup
     - ``dm_ready`` to ``u_rxmer.u_last_gate.u_cell/GATE``
     - capture, slow (func and bist +0.1542 ns)
     - +0.1538 ns
     - boundary: the demapper link's 3.3 ns input budget, with the gate's
       setup due before the rising edge
     - enable the gate from a register (see below)
   * - hold
     - ``u_dp.u_fit.mu_2[3]$_DFF_PP0_/Q`` to
       ``u_regs.mer_select[3]$_DFFE_PP0P_/SCD``
     - shift, fast (func, capture and bist within 0.02 ps)
     - +0.1264 ns
     - clock: the capture register's clock arrives 0.139 ns after the
       launch register's
     - a second delay cell on the ``SCD`` net

The ECO top's setup slack fell from the released top's +0.644 ns to
+0.154 ns because the change brought a new kind of path: a link input
that drives a clock gate's enable in the same cycle. ``dm_ready`` forms
``take = dm_valid & dm_ready`` in ``pgt_rxmer``, and ``take & last``
enables ``u_last_gate``, which copies the finishing symbol's selection.
The gate is the kit's latch-based cell (``sg13g2_slgcp_1``), so its enable
must settle a setup time before the rising edge. The func path at slow,
in our session::

     2.8198 ^ u_dp.u_fit.partial[206]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     3.3000    6.1198 ^ input external delay
     6.1557 ^ dm_ready (in)
     6.1557 ^ rebuffer4718/A (sg13g2_buf_4)
     6.4958 ^ rebuffer4718/X (sg13g2_buf_4)
     6.5880 ^ eco_g32294/A (sg13g2_nand2_1)
     7.4139 v eco_g32294/Y (sg13g2_nand2_1)
     7.4178 v eco_g32300/D (sg13g2_nor4_1)
     9.0484 ^ eco_g32300/Y (sg13g2_nor4_1)
     9.0587 ^ u_rxmer.u_last_gate.u_cell/GATE (sg13g2_slgcp_1)
     9.9005 ^ u_rxmer.u_last_gate.u_cell/CLK (sg13g2_slgcp_1)
    -0.2500    9.6505   clock uncertainty
    -0.5078    9.1427   library setup time
               0.0840   slack (MET)

The cycle is spent as follows (our session, func, slow):

=========================================================  =======  =======
stage                                                      ns       at
=========================================================  =======  =======
clock at the port register that the budget counts from     2.820    2.820
(``u_dp.u_fit.partial[206]``, mean arrival)
demapper link's input budget                               3.300    6.120
port and ``rebuffer4718`` (``sg13g2_buf_4``, 207 fF, of    0.376    6.496
which 202 fF wire to the spine)
wire to ``eco_g32294``                                     0.092    6.588
``eco_g32294`` (``sg13g2_nand2_1``, take, 83 fF of which   0.826    7.414
68 fF wire)
wire to ``eco_g32300``                                     0.004    7.418
``eco_g32300`` (``sg13g2_nor4_1``, take and last, 62 fF    1.631    9.048
of which 57 fF wire, 1.68 ns slew)
wire to ``GATE``                                           0.010    9.059
next rising edge plus the gate's clock (1.567 ns)                   9.901
clock uncertainty                                          -0.250   9.651
gate setup at 1.68 ns input slew                           -0.508   9.143
slack                                                      +0.084
=========================================================  =======  =======

The budget takes 3.3 ns of the 8.333 ns period and is the largest term.
Two more costs come with the gate. Its clock taps the top's gated tree at
1.567 ns, 1.252 ns ahead of the port register that the budget counts from.
Its setup is 0.508 ns, because the ``sg13g2_nor4_1`` reaches it with a
1.68 ns slew: it drives 57 fF of wire to the gate and to
``u_rxmer.stage1_last``, about 180 um west and 140 um north of it. Of the
top's own 2.939 ns, cells take 2.833 ns and wires 0.106 ns, but both small
cells are slow because their loads are mostly wire. Against sign-off's
report (+0.1542 ns) the budget starts 28 ps later, the data path is 23 ps
longer, the gate's clock arrives 18 ps earlier and its setup is 1.5 ps
longer. On the nominal extraction, without the 12% raise, our session
gives this path +0.392 ns, so its margin depends strongly on the wire
capacitance. The capture path at slow is the same path. Sign-off counts
its budget from ``skid_data[53]`` at 2.7921 ns, which gives +0.1538 ns,
and our session from ``u_dp.u_fit.partial[72]`` at 2.8196 ns, which gives
+0.0842 ns.

The same ``take & last`` net also reaches ``u_rxmer.stage1_last``, a
flop beside the gate, with +0.928 ns (our session, func, slow), so a flop
input costs 0.84 ns less than the gate's enable here. The other endpoints
of ``dm_ready`` in that session are ``u_rxmer.u_symbol_gate`` at +1.20 ns
and ``u_rxmer.u_acc_gate`` at +1.42 ns. The ECO top's next setup path in
sign-off's reports is ``u_rxmer.stage2_first`` to ``u_rxmer.acc_sum[27]``
at +0.375 ns (func and capture, slow). Our session gives the same path
+0.118 ns, only 34 ps above the ``dm_ready`` path.

Ways to recover it, for a later release (none was tried or simulated):

* Enable ``u_last_gate`` from ``stage1_last``, the registered
  ``take & last``. By reading ``pgt_rxmer.v``, that flag is high for
  exactly the cycle after the last beat, so ``last_select`` would load one
  edge later, still one edge before the result copy that ``stage2_last``
  opens. A dm_ready-to-gate path is then left only at the symbol and
  accumulator gates (+1.20 and +1.42 ns in our session), and the top's
  worst setup would be the accumulator path, at +0.375 ns in sign-off's
  reports but +0.118 ns in our session. On our extraction the change
  would gain only 34 ps. It costs no flop and no latency in the result,
  only a cycle in ``last_select``. It needs the bench's ``rxmer`` run to
  confirm it.
* Register ``dm_ready`` at the meter's input and take the link a cycle
  late, with ``dm_sop``, the last-beat flag, ``dm_err`` and ``dm_map``
  (about 43 flops). No port then reaches a gate enable. It costs a cycle
  of latency in the summary's take, so every result arrives a cycle
  later.
* A latch-free enable path: hold multiplexers on ``symbol_select`` and
  ``last_select`` in place of their gates. The trial synthesis tried this
  at 18 cells more alone and 35,415 cells at the top
  (``runs/eco_trial_synthesis.rst``). ``dm_ready`` then ends at flop
  inputs, where it arrives with +0.93 ns today (our session) less the
  multiplexer.
* Without an RTL change, stronger drivers for ``eco_g32294`` and
  ``eco_g32300`` in the ECO's repair would shorten the 2.46 ns that they
  take (our session) and the gate's setup with them. No latency, a few cells' area,
  and the margin stays tied to the layout.

The hold path runs down chain stitching from ``u_dp.u_fit.mu_2[3]`` into
``u_regs.mer_select[3]``, a ``MER_CTRL`` bit that the ECO added, through
one hold buffer (``hold9590``). The capture register's clock arrives
0.173 ns after the launch register's, of which the reconvergence credit
gives back 0.071 ns, and the data path takes 0.175 ns (our session, shift,
fast)::

    34.3356 ^ u_dp.u_fit.mu_2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    34.4673 v u_dp.u_fit.mu_2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    34.4678 v hold9590/A (sg13g2_buf_1)
    34.5101 v hold9590/X (sg13g2_buf_1)
    34.5103 v u_regs.mer_select[3]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
    34.5086 ^ u_regs.mer_select[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     0.0500   34.5586   clock uncertainty
    -0.0711   34.4875   clock reconvergence pessimism
    -0.0841   34.4034   library hold time
               0.1069   slack (MET)

A second delay cell on the ``SCD`` net would recover it. Like the top's,
the path is below the ECO stage's 0.15 ns target, by 24 ps in sign-off and
by 43 ps in our session.

Not done
--------

* The recovery options were not built, timed or simulated. The effect of
  the first one on ``last_select`` is read from the RTL only.
* Our sessions cover the seven mode and corner pairs named in Method. The
  other pairs rest on the sign-off reports, which do not split wires from
  cells.
* Our session gives every worst path 16 to 70 ps less slack than
  sign-off, and the ECO top's accumulator path 258 ps less. We did not
  trace the difference beyond the parts named above. On the nominal
  extraction our session does not match sign-off either (lane setup
  +0.434 ns, ECO top setup +0.392 ns), so the 12% raise alone does not
  explain it.
* The dominant stage is the largest single term of a path, a simple rule.
  It names the port budget for ``dm_ready``, although the early gate clock
  (1.252 ns in our session) and the two small cells (2.46 ns) together
  cost more.
* ``scripts/path_detail.tcl`` has no make target. Its sessions were
  started from the command line with the settings of Method, and their
  reports are not committed. It was seen to fail on a missing parasitics
  file, an unknown pin, a request without a path and a request that it
  does not understand. Unlike ``scripts/flat_timing.tcl`` it does not
  list nets without parasitics. The nets of these paths show wire
  capacitance in its reports.

Release 1.2
-----------

The three levels of release 1.2 were signed off in run signoff-9
(``runs/signoff.rst``). The tables below are written by
``scripts/worst_paths.py`` from their sign-off folders and were not
edited. The spare lane's worst setup is the scan enable port into a
spare flop in capture, against the port's budget of half the period; the
spare top and the metal top keep the ECO top's ``dm_ready`` path to
``u_last_gate``, 29 and 30 ps lower than in signoff-7, and their worst hold
is a scan path into the register block, whose capture clock is late by
0.161 ns. The metal top's worst setup is 0.5 ps below the spare top's and
its worst hold equals it, so the change's own paths are not the worst. The
spare lane's setup path would recover by joining that spare flop's scan
enable to a net of the enable's tree nearer its root: the spare stage takes
the nearest net with room, and this one is late in capture. The
``dm_ready`` path recovers as above. (In signoff-8, before the spare flops
of the north-east band and the change in c31, the two tops gave +0.1318 ns
setup on the same path and +0.1064 ns hold on a scan path into
``u_dp.u_in_dist.gap_timer[7]``.)

pgt_lane_spares
~~~~~~~~~~~~~~~

=====  ==================================  ======================================  =======================  ==========  =============================================================  ====================================================================
check  start                               end                                     mode, corner             slack (ns)  dominant stage                                                 same path within 1 ps
=====  ==================================  ======================================  =======================  ==========  =============================================================  ====================================================================
setup  test_se                             spare_c03_flop1/SCE                     capture slow_1p08V_125C  +0.2836     boundary: port budget (4.167 ns)                               none
hold   u_mbist.bist_addr[0]$_DFFE_PN0P_/Q  u_store.u_bank0.u_macro/A_BIST_ADDR[0]  func fast_1p32V_m40C     +0.0919     cell: hold time of RM_IHPSG13_2P_512x32_c2_bm_bist (0.305 ns)  shift fast_1p32V_m40C, capture fast_1p32V_m40C, bist fast_1p32V_m40C
=====  ==================================  ======================================  =======================  ==========  =============================================================  ====================================================================

pgt_top_spares
~~~~~~~~~~~~~~

=====  ==============================  ====================================  =======================  ==========  =================================================  ===================================================================
check  start                           end                                   mode, corner             slack (ns)  dominant stage                                     same path within 1 ps
=====  ==============================  ====================================  =======================  ==========  =================================================  ===================================================================
setup  dm_ready                        u_rxmer.u_last_gate.u_cell/GATE       capture slow_1p08V_125C  +0.1249     boundary: port budget (3.300 ns)                   func slow_1p08V_125C, bist slow_1p08V_125C
hold   u_dp.u_fit.mu_2[3]$_DFF_PP0_/Q  u_regs.mer_select[3]$_DFFE_PP0P_/SCD  shift fast_1p32V_m40C    +0.1046     clock: capture clock later than launch (0.161 ns)  func fast_1p32V_m40C, capture fast_1p32V_m40C, bist fast_1p32V_m40C
=====  ==============================  ====================================  =======================  ==========  =================================================  ===================================================================

pgt_top_metal
~~~~~~~~~~~~~

=====  ==============================  ====================================  =======================  ==========  =================================================  ===================================================================
check  start                           end                                   mode, corner             slack (ns)  dominant stage                                     same path within 1 ps
=====  ==============================  ====================================  =======================  ==========  =================================================  ===================================================================
setup  dm_ready                        u_rxmer.u_last_gate.u_cell/GATE       capture slow_1p08V_125C  +0.1245     boundary: port budget (3.300 ns)                   func slow_1p08V_125C, bist slow_1p08V_125C
hold   u_dp.u_fit.mu_2[3]$_DFF_PP0_/Q  u_regs.mer_select[3]$_DFFE_PP0P_/SCD  shift fast_1p32V_m40C    +0.1046     clock: capture clock later than launch (0.161 ns)  func fast_1p32V_m40C, capture fast_1p32V_m40C, bist fast_1p32V_m40C
=====  ==============================  ====================================  =======================  ==========  =================================================  ===================================================================
