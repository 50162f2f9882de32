Metal-only change of release 1.2
================================

Release 1.2 adds ``STATUS.mer_ready`` (interface, ``STATUS``) to the spare
top by rewiring spare cells of cluster c31 only. The plan
(``runs/metal_plan.rst``) names the taps, the spares and the edits; this
note covers the layout stage (``flow/metal``, run by ``metal.mk``) and what
it gave.

Stage
-----

The stage starts from the spare top's final database, fill included. One
make step (``$(M)/held.def`` in ``metal.mk``) makes the plan, applies it and
routes it, and goes round again when a spare's pin cannot be reached:

#. ``plan.py`` chooses the cluster and the arrangement of gates: the
   nearest cluster within 250 um of the answer register, and in it the
   arrangement with the fewest gates, whose spares are free and which keeps
   every spine site within reach of a free spare of each kind it gives up
   (``runs/metal_plan.rst``, Arrangements). Where no
   cluster within 250 um keeps the reach, it takes the nearest and reports
   the loss (``REACH LOSS`` in ``build/metal/logs/plan.log``).
#. ``metal.tcl`` applies the plan's edits (cuts from tie nets and joins).
   A net that only gained pins keeps its wires. A net that only lost pins
   and has wires above Metal4 keeps them but for the branch that served a
   cut pin, taken off element by element from the pin to the first point
   where other wiring of the net meets it (``trim.py``). Every other
   changed net loses its wires.
#. ``route_held.tcl`` reads the patched DEF in a scratch session. Every
   other routed net becomes a special net with its own shapes as special
   wiring, so that the router can neither move nor reroute it. The changed
   nets are routed with Metal2 to Metal4 as their range, and Via4 is
   obstructed over their reach in 4 um tiles with a hole round each
   existing cut (0.32 um clear, past the adjacent-cut rule, too small for
   a new cut), so that no new wire reaches Metal5.
#. Where the router finds no way into a spare's pin (DRT-0073), held wires
   of neighbours having shut it in, the plan is made again without that
   spare, up to six times. ``reports/avoided.txt`` lists the spares
   passed over.
#. ``splice.py`` takes the changed nets' wiring into the patched DEF and
   checks that every component and every other net reads exactly as in the
   spare top's DEF, that the new wiring lies on Metal1 to Metal4 and their
   vias only, and that a kept net lost no wiring on a held layer.
#. ``finish.tcl`` reads the spliced DEF, checks it (router violations,
   antennas, wiring), writes the database, DEF and netlist, and times it on
   extracted wires.

``make metal-masks`` then compares the spare top's GDS with the metal top's
layer by layer (``scripts/compare_masks.py``, cell by cell without
flattening) and fails if a layer other than Metal1 to Metal4 and Via1 to
Via3 differs. Its bad input, the ECO top of release 1.1 against the spare
top, fails on the base layers (``make test-metal-masks``).

How it got there
----------------

* An incremental route on the whole database (every net's wires kept, the
  changed nets given Metal2 to Metal4) rerouted 16 nets but moved 78
  neighbours, and the mask comparison found 33 Metal5 shapes and Via4
  changed. The router moves neighbours to make way on any layer, as the
  flow notes warn. Holding every other net as special wiring cured that.
* Rerouting ``u_apb.request_wdata[9]`` from scratch removes its one Metal5
  segment and two Via4 cuts, so nets that only gain pins keep their wires.
  A routing range alone let branches onto Metal5 all the same, hence the
  Via4 obstruction. Holes of 0.5 um round existing vias left room for new
  cuts beside them, and holes of 0.3 um still met the adjacent-cut rule of
  the supply arrays (1,112 markers); 0.32 um gives none.
* The first plan took c30. After the change 170 spine sites had no free
  AOI within 200 um and 673 no free multiplexer, since the west column's
  cluster there was used up. The plan then weighed the reach, and took c36
  (470 um away, the nearest that keeps it): sign-off found the tap of
  ``eco_n25910`` over the slew limit (2.567 ns against 2.507) and setup
  short by 0.325 ns in capture at slow, because a ``nor2b_1`` drove the
  branch to c36 and back. Hence the 250 um limit. Within it only c31 keeps
  the reach, and in build metal-2 its AOI's pin could not be reached with
  the neighbours held, so the stage took c30 and reported the reach loss.
* The pin was shut in by the change itself. ``trim.py`` then took off only
  the paths that touched a cut pin, so each tie net that lost pins kept the
  rest of the branch to it: a via and a few short wires ending in the air
  beside the cluster's pins. Taking c31 with the OAI form instead left
  four such Metal2 stubs under the minimum area (the held routing's
  markers), and with the AOI form a dead end on Metal3 (the finish's
  wiring check). ``trim.py`` now takes off the whole branch, up to the
  first junction; with that, c31's AOI is reached in the first attempt and
  the wiring check finds nothing (build metal-3). ``splice.py`` also reran
  only when the held routing changed, not the trimmed DEF; it now depends
  on both.

Results
-------

Figures from build metal-3 (``make metal THREADS=4`` in the working build
folder on the spare top of build spare-2, at commit d9c8a8e):

=========================================  ==========================
figure                                     metal top
=========================================  ==========================
cells added, removed, moved, resized       0, 0, 0, 0
nets rerouted                              16 (goal 20)
changed nets' layers                       Metal1 to Metal4
masks that differ from the spare top       Metal1 to Metal4, Via1 to
                                           Via3 (7)
router, antenna and wiring faults          0, 0, 0
worst setup and hold in the flow           +0.212 ns, +0.150 ns
=========================================  ==========================

The flow's worst setup fell from the spare top's +0.226 ns to +0.212 ns.
After the change every spine site keeps a free spare of each kind within
200 um (``make metal-checks``: worst flop 196.4 um). Every own check of
the metal top passed in that target (reset X, stagger, scan shift, MBIST
per SRAM, flat timing +0.075 / +0.012 ns, stagger timing 6.646 ns, hold
buffers 1.87%, idle 7.52%, IR at 1.25 times 0.918% / 0.612% (estimates),
floorplan, spread). Sign-off's frozen and goals on it (``--only``): frozen
11 of 11, 0 cells added, removed, moved or resized, 16 nets rerouted. The
whole sign-off runs are in ``runs/signoff.rst`` and the README.
