Metal plan for STATUS.MER_READY
===============================

Release 1.2 adds STATUS bit 9, ``mer_ready``, to the spare top by a
metal-only change (Interface, "APB slave", ``STATUS``). In the patched RTL the
flag is set by the meter's copy strobe and cleared by a STATUS write with
bit 9 set, a copy in the same cycle winning::

   mer_ready <= mer_copy | (mer_ready & ~(status_write & request_wdata[9]))

``mer_copy`` is ``u_rxmer.stage2_last`` and the flag is reset with the
rest of ``u_regs``. We patch at the registers and leave the released cones
as they are. We call ``status_read`` the cycle in which a STATUS access is
answered from ``register_rdata``, that is ``take & (register_hit |
mer_hit) & (request_addr[3:0] == 3)``. The new D of ``answer_rdata[9]`` is
then ``status_read ? mer_ready : D``, where D is the released D net. The
released D is 0 in a status read, so this is also ``D | (status_read &
mer_ready)``.

``flow/metal/plan.py`` finds the released nets that the patch taps,
proves their functions, picks the spare cells and writes the plan that the
layout stage reads. The run below (plan-2) is from 2026-12-21, on the
spare top's netlist and DEF of build spare-2 (``build/spare_top/final.v``
and ``final.def``), made by ``make metal THREADS=4`` at commit d9c8a8e in
the working build folder. The term search and the bad inputs below are
those of plan-1 on build spare-1, whose netlist around the registers is the
same.

Commands
--------

``make metal-plan`` writes the spare view of the spare top and runs the
script on the spare top's netlist and DEF, the patched synthesis
(``make metal-synth``) and release 1.1's synthesis, into
``build/metal/plan.txt`` with its report in ``build/metal/reports``. It
runs in about 22 s and exits with 1 on any failure.

How the nets are found
----------------------

The script reads the netlist with the kit's Liberty functions (slow
corner). Flops, latches, clock gates, macros and ports end a cone, and a
flop's output is named after its register (``u_regs.state[0]$_DFFE_PP0P_``
gives ``u_regs.state[0]``). It collects the gate outputs in the fan-in of
40 registers of ``u_regs``: the 32 ``answer_rdata`` bits, ``core_reset``,
``gap_lost``, ``arm_refused``, ``access_refused``, ``answer``,
``answer_error`` and ``state``. That is 734 nets.

Each net is compared with the RTL terms (``take``, ``register_hit``,
``mer_hit``, the load condition, ``request_addr == 3``,
``request_addr[3:0] == 3``, ``status_read``, ``status_write`` and
``status_write & request_wdata[9]``) over the registers of the decode
(``u_regs.state``, ``u_regs.u_request_sync.second_stage``,
``u_apb.request_addr``, ``u_apb.request_write`` and
``u_apb.request_wdata[9]``). A net's cone may reach further registers, up
to 24 in all, and matches only if it does not depend on them and equals
the term, or its complement, on every assignment. The evaluation is
bit-parallel over all assignments. Where no net gives ``status_read``,
the script looks for pairs of nets whose AND does.

==================================  ===================================
term                                nets (~ for the complement)
==================================  ===================================
take                                ``_02595_``, ~``eco_n01404``
register_hit                        ~``eco_n01427``
mer_hit                             ~``eco_n01430``
load from ``register_rdata``        ``eco_n05374``
``request_addr == 3``               none
``request_addr[3:0] == 3``          ``_30358_``, ~``eco_n01415``
status_read                         ``eco_n25910``
status_write                        ``_30360_``, ~``_30359_``
status_write & request_wdata[9]     none
==================================  ===================================

``eco_n25910`` is the STATUS select of release 1.1's rebuilt answer cone
(``eco_g56588``, ``nor2b`` of the load condition and ``request_addr[3:0]
== 3``). Its cone also reaches ``u_regs.start_count``, on which it does not
depend. ``request_wdata[9]`` and ``stage2_last`` are found as their flops'
Q nets, and neither has a buffered copy. Of the 734 nets, 191 reach more
than 24 registers and were not compared.

Tapped nets
-----------

The kit's fanout limit is 8 (``default_max_fanout`` of the Liberty
files). Distances are from the centre of cluster c31 to the nearest pin of
the net.

==================  ============================  ==================  ======  ====  =====  ===
function            net                           driver              fanout  room  after  um
==================  ============================  ==================  ======  ====  =====  ===
status_read         ``eco_n25910``                eco_g56588 nor2b_1  4       4     5      144
status_write        ``_30360_``                   _60182_ inv_1       3       5     4      159
request_wdata[9]    ``u_apb.request_wdata\[9\]``  its flop, Q         4       4     5      87
copy strobe         ``u_rxmer.stage2_last``       its flop, Q         2       6     3      269
core reset          ``net9087``                   fanout9437 buf_1    4       4     5      26
released D          ``eco_n26047``                eco_g56725 inv_1    1       7     1      176
==================  ============================  ==================  ======  ====  =====  ===

The released D net loses the D pin of ``answer_rdata[9]`` and gains the
mux input, so its fanout stays at 1.

For the flag's reset, the script takes the RESET_B nets of every ``u_regs``
register and keeps those equal to the RESET_B net of ``answer_rdata[9]``
and of ``core_reset`` as functions of ``rst_n``, ``test_mode`` and
``u_core_reset_sync.second_stage``. These are 93 nets of the buffered
core reset, 87 of them below 8 sinks. The nearest to c31 are ``net9087``
(4 sinks, 26 um), ``net7811`` (4, 30 um), ``net9127`` (5, 30 um),
``net3900`` (4, 33 um) and ``net7767`` (6, 35 um).

Arrangements
------------

The script searches every circuit of one or two spare gates (with the tie
levels as inputs) for each side, in both orders, because a cluster has one
mux.

* With the mux on the answer side, the answer needs one gate, and no
  circuit of one or two of the remaining gates gives the flag's next state
  from the copy strobe, the flag, ``_30359_``, ``_30360_`` and
  ``request_wdata[9]``.
* With the mux on the flag side, two gates give the flag, and no circuit of
  one or two of the remaining gates then gives the answer.

The flag then takes one of three written forms, each proved with the rest
of the patch:

* the AOI form, three gates: ``g1 = nand2(status_write, request_wdata[9])``,
  ``g2 = a21oi(flag, g1, copy)``, ``g3 = inv(g2)``;
* the OAI form, four gates without the AOI: ``g1`` as above,
  ``g2 = nand2(flag, g1)``, ``g3 = inv(copy)``, ``g4 = o21ai(g3, 0, g2)``
  (A2 stays on its tie);
* the NOR form, five gates with neither: ``g1`` and ``g2`` as above,
  ``g3 = inv(g2)``, ``g4 = nor2(copy, g3)``, ``g5 = inv(g4)``.

With the mux on the answer side these make arrangements of 4, 5 and 6
gates and a flop. Circuits of three or more gates other than these were not
searched.

Cluster and spare cells
-----------------------

``answer_rdata[9]`` is placed at (1256.2, 1835.2) um. No cluster with
flops on a register leaf of the top's tree lies within 300 um (the
nearest, c26, is 504 um away). The script goes through the clusters within
250 um, nearest first, and in each through the arrangements, fewest gates
first, and takes the first whose spares are free and which keeps every
spine site within reach of a free spare of each kind that it gives up,
measured as the spread check does. Before the change no site is beyond
reach for any kind.

* c30 (112 um): every arrangement takes its one mux (673 more sites
  beyond reach), and the AOI form its one AOI (170); the OAI form also
  loses OAI (42) and NAND (8) reach.
* c27 (143 um): the same, with 1,023 mux sites.
* c31 (176 um): the AOI form keeps the reach of every kind. Taken.

Its flops are on ``spare_c31_clk`` from the spare leaf buffer
``spare_c31_clkbuf`` (``buf_8``), fed by ``clknet_11_4__f__00707_``;
``clkbuf_leaf_58__00707_``, the leaf of ``answer_rdata[9]``, is a ``buf_8``
fed by ``clknet_11_3__f__00707_``, a net of the same level of the tree.

================  =========  ================  ======================
spare             master     at (um)           output net
================  =========  ================  ======================
spare_c31_mux20   mux2_1     1363.2, 1891.9    ``mer_ready_rdata``
spare_c31_nand20  nand2_1    1335.8, 1918.3    ``mer_ready_clear_n``
spare_c31_aoi210  a21oi_1    1345.2, 1907.0    ``mer_ready_next_n``
spare_c31_inv0    inv_1      1337.5, 1918.3    ``mer_ready_next``
spare_c31_flop0   sdfrbpq_1  1337.0, 1994.0    ``spare_c31_flop0_Q``
================  =========  ================  ======================

Their inputs are joined as follows.

* The mux takes ``eco_n26047`` on A0, ``spare_c31_flop0_Q`` on A1 and
  ``eco_n25910`` on S.
* The NAND takes ``_30360_`` on A and ``u_apb.request_wdata\[9\]`` on B.
* The AOI takes ``spare_c31_flop0_Q`` on A1, ``mer_ready_clear_n`` on A2
  and ``u_rxmer.stage2_last`` on B1.
* The inverter takes ``mer_ready_next_n``.
* The flop takes ``mer_ready_next`` on D and ``net9087`` on RESET_B.

The held routing reached every pin in the first attempt
(``reports/avoided.txt`` is empty). The plans of build signoff-8 took c30
with a reach loss, after the held routing had found no way into
``spare_c31_aoi210``'s pin: the tie nets' wires that lost pins then kept
their branches to the cut pins up to the last via, and those stubs shut the
pin in (``runs/metal.rst``).

The flop's SCD, SCE and CLK stay as they are. The flag stays on the
flop's own Q net, ``spare_c31_flop0_Q``, which keeps its name, its wiring
and its scan link to ``spare_c31_flop1/SCD`` and goes from 1 to 3 sinks.
The four new nets are ``mer_ready_rdata``, ``mer_ready_clear_n``,
``mer_ready_next_n`` and ``mer_ready_next``. The D pin of
``u_regs.answer_rdata[9]$_DFFE_PP0P_`` moves from ``eco_n26047`` to
``mer_ready_rdata``. Every spare input above is cut from its tie net.

Flops that the spare stage built from a plain flop and a scan multiplexer
(``runs/spares.rst``) are not taken: the script does not wire the
multiplexer.

Proofs
------

The script applies the plan to a copy of the netlist and proves on it:

* ``spare_c31_flop0/D`` equals the RTL's next state of ``mer_ready`` over
  the 21 registers of its cone (2,097,152 assignments).
* The new D of ``answer_rdata[9]`` equals ``status_read ? mer_ready : D``
  with the released D net as a free variable, over 21 variables
  (2,097,152 assignments).
* The released D is 0 in the one assignment of the decode registers that
  makes ``status_read`` true, whatever the other 27 leaves of its cone
  (44 in all) hold, so the new D is also ``D | (status_read & mer_ready)``.

As a check of the terms themselves, in the resynthesized patched top
(``build/metal/synth/pgt_top.v``) the D of ``u_regs.mer_ready`` equals the
planned next state, and the D of ``answer_rdata[9]`` in a status read is
``mer_ready``. The script also checks that the pin counts of the tapped
nets agree between the netlist and the DEF, that every spare input it cuts
sits on a tie net, that no pin is left open, and that no net goes over 8
sinks.

Size and routing
----------------

The script counts the two synthesized tops the way the size check does
(every cell but macros, and the logic cells without buffers and ties), and
its counts equal the synthesis's own ``synth_counts.txt``.

==============================  ===========  ===========  =======  ====
netlist                         synth_cells  logic cells  buffers  ties
==============================  ===========  ===========  =======  ====
release 1.1, build/eco/synth    35,381       34,392       987      2
release 1.2, build/metal/synth  35,416       34,461       953      2
difference                      +35          +69          -34      0
==============================  ===========  ===========  =======  ====

The size check on the patched synthesis (``signoff run --only size`` with
a scratch copy of ``signoff/pgt_top.toml`` pointing at it) passed::

   34461 cells (at most 36000), buffers and ties aside; 24000 planned
   figures: synth_cells=35416

This leaves 584 cells of room in ``synth_cells`` below 36,000, above the
500 that a change to the top must keep.

The plan reroutes 4 new nets, the flag's net, 6 tapped nets and the
5 tie nets that lose pins (``spare_c31_tielo0_net`` to ``tielo3_net`` and
``spare_c31_tiehi0_net``), 16 in all. With a quarter more for neighbours
that the router moves, we plan for 20.

Plan file
---------

The plan is tab-separated in the layout database's names (brackets of
escaped names escaped), with a comment header that defines its three kinds
of line: ``net`` (new net), ``cut`` (instance and pin leave their net) and
``conn`` (instance, pin and net). New nets come first and cuts ahead of
joins. The cluster and the spares taken are listed in comments. Every
instance pin and released net that the plan names was looked up in the
spare top's routed database (``build/spare_top/final.odb``) and found.

Bad inputs
----------

Each check below ran on a copy of the netlist in the build folder, and
each exited with 1 and wrote no plan.

* ``eco_g56588``'s inputs swapped, and ``eco_g56638`` and ``eco_g36052``
  made ``nand2``, so that neither a net nor a pair of nets gives
  ``status_read``. The script stops with "no net or pair of nets gives the
  status read within two spare gates and the fanout limit, or the flag has
  no circuit".
* ``eco_g56725``, the inverter that drives the released D, made a buffer.
  The proofs of the patch pass, since they leave the released D free, and
  the script then stops with "the released answer_rdata[9] D is not 0 in a
  status read".
* The flag and the copy strobe swapped on the AOI, with the plan altered
  in memory by a scratch wrapper around the script. It stops with "the
  patched flag D differs from the RTL's next state".

With only ``eco_g56588``'s inputs swapped, no net gives ``status_read``
and the script falls back to a pair (``nand2`` of ``eco_n05374`` and
``eco_n25960`` into the mux), which makes five gates, and passes.

Open points
-----------

* The timing of the change is given in ``runs/metal.rst``: the layout's
  own extraction after routing, and the sign-off runs. Nothing here was
  timed.
* The written forms of the flag were not compared with other circuits of
  three or more gates.
* Nets whose cones reach more than 24 registers (191 of 734) were not
  compared with the targets.
