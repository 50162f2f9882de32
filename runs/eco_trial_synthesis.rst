Trial synthesis of the RxMER change
===================================

Change 1.1 adds the per-symbol RxMER summary to the top as an ECO. Before
any layout work we synthesize the patched top with the release's synthesis
flow and count it the way the size check does. The change asks for at least
500 cells of room under the check's 36,000 (1.5 times the planned 24,000),
measured on ``synth_cells``, and we aim at 35,400 or fewer so that
resynthesis cannot take the top past 35,500. The figures below come from
the runs of 2026-12-20 (slow corner, lane as a black box) on the second
version of ``eco/rxmer/rtl.patch``.

Commands
--------

The released RTL and the patched copy (``eco/rxmer/rtl.patch`` applied to a
copy of ``rtl/``) were synthesized into scratch folders, with the file list
in the order of the Makefile's ``TOP_RTL``::

   make BUILD=<scratch>/eco_trial_base THREADS=4 top-synth
   make BUILD=<scratch>/eco_trial2 THREADS=4 top-synth \
        TOP_RTL="<copy>/rtl/top/*.v <copy>/rtl/common/*.v <copy>/rtl/lane/pgt_lane.v"

The size check ran on each netlist with a scratch copy of
``signoff/pgt_top.toml`` whose ``[files] synth`` points at it::

   signoff run signoff/pgt_top.toml --only size --out <scratch>/eco_size_base
   signoff run <scratch>/pgt_top_trial2.toml --only size --out <scratch>/eco_size_trial2

Counts
------

The check records ``synth_cells`` (every cell but macros) and limits the
logic cells, which leave out buffers and ties as well. Cells inside
``pgt_lane`` are not counted.

==========================  ===========  ===========  =======  =====
netlist                     logic cells  synth_cells  buffers  flops
==========================  ===========  ===========  =======  =====
released top                33,397       34,359       960      4,505
first version of the patch  34,572       35,524       950      4,707
this version                34,392       35,381       987      4,667
this version, difference    +995         +1,022       +27      +162
==========================  ===========  ===========  =======  =====

The check passes on all three::

   released:      33397 cells (at most 36000), buffers and ties aside; 24000 planned
   this version:  34392 cells (at most 36000), buffers and ties aside; 24000 planned

This version leaves 619 cells of room in ``synth_cells`` (36,000 - 35,381)
and 1,608 in logic cells (36,000 - 34,392). The first version left 476 and
1,428.

Resynthesis moves the unchanged logic, mostly in buffers. Five versions of
the meter that synthesize alone to between 906 and 924 cells gave tops of
35,347 to 35,415 ``synth_cells`` (34,375 to 34,433 logic cells), and the
smallest meter did not give the smallest top. The version kept is the
smallest meter (906 cells alone), and its top is the one counted above.

Timing
------

These are synthesis estimates at the slow corner, before any layout. The
flow's layout estimate meets the 8.33 ns clock with 0.16 ns to spare (0.08
ns for the released top, 0.18 ns for the first version), and its worst
path stays in the pilot plan. No path of the meter is among the four worst
register paths of the estimate, the fourth of which has 0.22 ns.

By ideal clocks, the meter's worst path runs from ``u_rxmer.stage2_first``
through the accumulator to ``u_rxmer.acc_sum[27]`` (-0.25 ns, against -0.83
ns for the worst path of the top). ``dm_ready`` reaches the meter only
through the valid, first, last and hit flags of stage 1 and the gate
enables, with at least 3.74 ns to spare by ideal clocks. Its worst path
still ends in the output merge (1.18 ns).

Where the cells go
------------------

The meter and its arithmetic were also synthesized alone with the same
script, each part with registers around it. The parts are rough, since
synthesis in context shares and resizes differently.

=========================================================  =========
part                                                       cells
=========================================================  =========
flops (158 in the meter, 4 for ``MER_CTRL``)               162
clock gates                                                4
four squares and the two bin energies                      about 440
bin masks, beat adder and the beat's count                 about 100
28-bit accumulator and 13-bit count, restart               about 165
code match, selection, last beat, tag, enables, buffers    about 30
read multiplexer and decode in ``pgt_regs``                about 22
=========================================================  =========

The meter alone is 906 cells (1,070 in the first version), and the register
block is the same as in the first version.

Changes from the first version
------------------------------

The function, the pipeline depth and the cycle of the result copy are as
before. The changes are in what each stage holds.

* Stage 1 holds the two bins' energies, eI^2 + eQ^2 in 16 bits each, in
  place of four 14-bit squares (24 flops fewer). The squares are signed
  products of the error itself. Alone, such a square took 80 cells, against
  88 for the 7 x 7 product of the magnitude plus its negation, and a
  lookup table took about twice as many. A square is 0 or 1 modulo 4, so
  the two low bits of an energy need no adder.
* The squares are no longer masked. The code match of a taken beat is
  registered with the beat and masks the two energies in stage 2, which
  also removes the valid mask on the beat sum. ``dm_ready`` still reaches
  no adder.
* The tag is the result register itself, which counts its copies. The
  tag counter and its copies in stages 1 and 2 are gone (12 flops).
* The selection of the finishing symbol is taken once, when its last beat
  is taken (``last_select``), in place of a copy in each stage (4 flops
  fewer). It is needed because the next ``dm_sop`` can be taken before the
  copy. The selection used for the result is still the one taken at the
  symbol's ``dm_sop``.
* ``symbol_select`` and ``last_select`` each load through a clock gate of
  their own in place of hold multiplexers. The pipeline and accumulator
  gate keeps its enable (a taken beat, or stage 1 or stage 2 holding a
  beat), and the result gate still opens for the copy.

Tried and not kept: the sum and count as one 41-bit adder (1 cell more
alone), the restart as a multiplexer in place of the mask (12 more), and
hold multiplexers on the selection registers (18 more alone, 35,415 at the
top).

Checks outside the project bench
--------------------------------

The full ``pgt_top`` file set was linted with all warnings on. The only
new warnings are the latch of the gating cell's lint stub, once for each
of the four gate instances. The meter was simulated alone for 60 symbols
(stalls of ``dm_ready``, back-to-back symbols, gaps long enough to close
the gate, selection writes in ``dm_sop`` cycles, errors of -128 and +127,
a reset inside a symbol), with every output compared to the first version
in every cycle. No output differed in 192,564 cycles, and a copy whose
gate opened only on a taken beat differed in 186,489. The earlier test
against an inline reference also passed.

Not checked
-----------

The project's bench and model for the change were not run on this version,
nor equivalence, layout or the ECO's own sign-off. Timing rests on the
synthesis estimates above. The ECO now has four new clock gates to join
to the clk tree instead of two, and the four gates and 158 new flops are
still to be placed and stitched.

Goals of the ECO
----------------

The ECO's sign-off configuration (``signoff/pgt_top_rxmer.toml``) carries
goals on the cells added and moved and the nets rerouted. The first goals,
set from the synthesized counts alone, were 1,550 cells added, none moved
and 1,800 nets rerouted. The first layout run of the ECO (ECO-1) missed all
three (2,066, 137 and 5,269), for causes that the first goals left out:

* The ECO rebuilds the next-state cones of the 33 changed answer registers
  in place. The cone plan, which ``flow/eco/cones.py`` makes from the two
  synthesized netlists before any layout, adds 166 registers and 1,222
  gates and sweeps 449 cells of the released cones.
* The released top has 137 cells other than link repeaters in its
  channels (the floorplan check with ``--channel-links`` on its DEF), and
  E4 requires the channels clear, so these cells move into the spine.
* Clearing global-route overflow along the channels' north edge strips
  the wires of about 1,200 released nets there, which are then rerouted.

The goals were set again after ECO-1, ahead of the release run. The goal
on moved cells and the planned part of the goal on added cells rest on
figures known before layout. The goal on rerouted nets rests on ECO-1:

=================  =====  ===========  ======  ==========================================
goal               first  from         second  from
=================  =====  ===========  ======  ==========================================
``cells_added``    1,550  synthesized  2,400   the cone plan's 1,388 cells (before
                          counts               layout) plus clock, repair and hold
                                               buffers
``cells_moved``    0      synthesized  140     the 137 channel cells of the released
                          counts               top's DEF (before layout)
``nets_rerouted``  1,800  synthesized  6,000   ECO-1: about 1,200 released nets stripped
                          counts               to clear the overflow, 5,269 rerouted nets
                                               counted by sign-off
=================  =====  ===========  ======  ==========================================

The first value of ``nets_rerouted``, 1,800, came from the synthesized
counts alone. It was raised to 6,000 because ECO-1 stripped about 1,200
released nets to clear the overflow of its first global route and sign-off
counted 5,269 rerouted nets. Neither figure could be known before that
run. The allowance for buffers in ``cells_added`` is not derived in these
records, so it cannot be said whether ECO-1's 2,066 added cells set it.
