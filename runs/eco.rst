ECO of release 1.1 on the released top
======================================

The RxMER summary (specification, "Modulation error summary") goes into
the released top as an ECO: ``make eco`` synthesizes the patched sources
with the release's script, ``flow/eco/cones.py`` compares the two netlists
register by register, and ``flow/eco/patch.tcl`` takes the new and changed
cones into the released top's routed database (``build/top/eco.odb``).
The flow's own ECO, finish, GDS and view steps then run on ``build/eco``.
Every run below is on the development machine's build folder, 2026-12-20,
with four threads.

Cone plan
---------

Synthesis restructures the unchanged logic, so 3,172 register inputs
differ in structure between the two netlists. A miter proof in yosys-abc
settles each of them: 3,139 are equal and 33 differ (the 32 answer data
bits and the answer error of ``u_regs``), with none undecided. The plan
adds 166 registers (162 new ones and four ``MER_CTRL`` bits) and 1,222
gates, reuses 40 gates of the released layout, and sweeps the 449 cells of
the replaced cones.

Channels and overflow
---------------------

The floorplan check, given ``--channel-links``, found 137 cells other than
link repeaters in the released top's channels: output merge and input
distributor registers, merge logic, repair and clock buffers. The released
flow keeps its channels clear with soft blockages, which detailed placement
and repair do not honour (design review E4). The ECO places the released
cells of the channels in the spine under hard blockages over both channels,
with every other released cell locked, and lists them as moved. They moved
10 to 1,221 um (median 794 um).

The first incremental global route overflowed on a line along the
channels' north edge across the spine, where the lanes' buses take the
vertical tracks. The new cells are now fenced north of that line and the
moved cells south of it for their first legalization, the top's routing
reserves (0.25, 0.25, 0.10) stay, nets without wires are routed again with
more congestion rounds, and where overflow remains the released nets
through the crowded cells lose their wires for another round. This ends
with no overflow at the first global route and when detailed routing
starts, at the cost of rerouting about 1,200 released nets.

Runs
----

==========  ==============================================  ======  =======  =====  ========  ======  ======
run         change                                          added   removed  moved  rerouted  setup   hold
==========  ==============================================  ======  =======  =====  ========  ======  ======
ECO-1       real patch, channel cells moved, overflow 0     2,066   449      137    4,383     +0.244  +0.059
ECO-h       patch repairs hold to 0.2 ns on global routes   5,021   449      137    9,752     +0.177  +0.151
ECO-2       the ECO stage on extracted wires to 0.15 ns     2,066   449      137    4,383     +0.247  +0.150
==========  ==============================================  ======  =======  =====  ========  ======  ======

Counts are the patch report's (``build/eco/reports/eco_patch.txt``). In
ECO-2 the ECO stage on extracted wires then added 55 cells and routed 109
nets again. Slack is the flow's on
extracted wires, setup at slow and hold at fast, over all four modes.
Sign-off counts more rerouted nets than the patch report (5,269 against
4,383 in ECO-1), since it also counts nets whose wires moved when their
neighbours were routed again.

ECO-1 passed sign-off's frozen, equiv, structure, placement, routing,
slack, electrical and clocks checks (``--only`` runs), and missed the first
goals on cells added, moved and rerouted, which had left out the rebuilt
cones, the channel cells and the stripped nets (``runs/
eco_trial_synthesis.rst``, Goals). The second goal on rerouted nets, 6,000
in place of the first 1,800, was set from this run. The project's own
checks on ECO-1 all passed except flat timing, which failed hold at fast by
0.019 ns on three inputs from ``fft_data`` into
``u_dp.u_in_dist.skid_data``, two of whose registers had moved out of the
west channel. The released top's ECO stage
already holds its hold target at 0.15 ns for flat timing
(``runs/views_per_corner.rst``, views-3). ECO-h raised the patch's own hold
target instead, which on global routes repaired far more paths than needed
(hold buffers 4.8% of the cell area), so it was dropped. ECO-2 keeps the
patch's target and gives the ECO stage on extracted wires the released
top's target: it added 55 cells and passed the floorplan check with only
link repeaters in the channels (307 repeaters and 9 diodes on link nets),
eight chains of 3,138 to 3,139 flops, and ``make eco-frozen``.

What was not done
-----------------

* The ECO stage stops on a change that removes a scan flop or changes the
  logic in front of an output port. Neither occurs in this change.
* The moved registers drive long wires to the channels' repeaters, for
  example ``dm_sop`` about 1,200 um to its port buffer. Timing is met, but
  no repeater can be added inside the channels.
* The moved cells and the stripped nets depend on the released top's
  layout, so they change when the released top is rebuilt. The generated
  ``[frozen]`` list follows, and ``make eco-frozen`` fails on a stale copy.
