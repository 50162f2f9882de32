Global-route congestion
=======================

Run route-4 (the flow of commit bb2fd1e with the APB reset fix, whose
layouts are those of 4869a8d too) reached detailed routing at both levels
with no router violation, but the global router reported overflow against
its reduced capacity: 18 tracks on 12 gcell edges in the lane and 2,702
tracks on 2,093 edges at the top. Overflow here
is counted against the capacity that is left after the flow's reserves
(Metal2 65%, Metal3 50%, the layers above 15%), so every edge still had free
tracks, but the global routes no longer told where the detailed router
would have to work.

.. image:: top_congestion_before.png
   :width: 45%
.. image:: top_congestion_after.png
   :width: 45%

Red marks vertical and blue horizontal overflow, brighter for more tracks;
the grey boxes are the lanes and the map SRAM. Left route-4, right trial
gr-16 (below), whose settings the flow now has. Both show the first global
route.
The pictures come from ``scripts/congestion_picture.py`` on the placed DEF
and the router's congestion report.

Where and why
-------------

* Top, vertical (1,973 of the tracks left after the repairs). The whole width of the spine overflows from
  about 600 to 1,100 um and from 1,400 to 1,750 um. The nets through those
  gcells are the distributor's messages to lanes 2 and 3, the lane sums into
  the fit, the fit's ramp bus, the APB access data to the lanes' gain stores
  and the TAP clock. A lane's pins spread over 243 to 1,172 um of its port
  edge, so these buses run up to 1,000 um north and south along the spine,
  past the top's own logic. That logic is densest in the spine's south half
  (1,700 to 2,250 cells per 100 um of height, against 1,000 to 1,400 north of
  the middle, where the map SRAM takes the west side). With the lane's
  reserves a 7.2 um gcell offers about 18 vertical tracks.
* Top, horizontal (728 tracks), at the mouth of the east channel. The placer
  had put merge registers and their clock gates into the channel next to the
  spine, beside the 119 wires of the ``dm_`` link. The link pins were
  bunched as well: 51 of the 79 ``fft_`` pins sat in the upper 13 um of the
  channel.
* Lane, 18 tracks, at the middle of the port edge, where the port nets of
  the pins around the clock pin run along the edge to their buffers, and in
  gcells under the TopMetal1 straps. Each strap joined the Metal1 rails
  through via stacks seven cuts wide in every row, which closes about seven
  Metal2 and seven Metal4 tracks along the whole strap (capacity 8 to 10
  against 17 beside it).

Trials
------

Each trial ran from synthesis or placement to global routing; the figures
are the tracks of overflow at the first global route. After the repairs on
global routes the router reroutes, and what is left there is what detailed
routing starts from: gr-15 left 3 tracks at the spine's west edge beside
lane 0, gr-16 none.

======  ==================================================================  =====  ======
trial   change                                                              lane   top
======  ==================================================================  =====  ======
gr-1    top: routability-driven placement, channel reserves 0.15            18     3,918
gr-2    top: placement density 0.52 (from 0.60)                             18     6,937
gr-3    top: reserves Metal2 0.35, Metal3 0.3, above 0.1                    18     390
gr-4    top: placement density 0.70                                         18     3,727
gr-5    lane: pins six tracks apart (from two)                              4      --
gr-6    gr-3 and soft placement blockages over both channels                --     59
gr-7    gr-5 and routability-driven placement                               4      --
gr-8    gr-7 and placement density 0.56                                     2      --
gr-9    gr-8 and via stacks at most two cuts wide                           0      --
gr-10   gr-6 and narrow via stacks, with the lane's reserves                --     2,899
gr-11   gr-6 and narrow via stacks                                          --     70
gr-12   gr-11 and link pins spread evenly over the channel                  --     25
gr-13   gr-12 with channel reserves of 0.05 on Metal3 and Metal5            --     252
gr-14   gr-12 without channel reserves                                      --     1
gr-15   gr-14 with Metal2 0.30 and Metal3 0.25                              0      0
gr-16   gr-15 with Metal2 0.25                                              0      1
======  ==================================================================  =====  ======

Spreading the spine's logic made it worse (gr-1, gr-2): the overflow comes
from the long buses, and spreading only lengthens them. Smaller reserves in
the channels drew the spine's wires into them (gr-13). The top's
congestion follows its reserves (gr-10 against gr-11): the spine needs the
Metal2 and Metal3 tracks that the lane keeps free to speed its detailed
route.

Fix
---

* Top floorplan: soft placement blockages over both channels, so only
  repeaters go there, and the ``fft_`` and ``dm_`` pins spread evenly over
  the channel height in the placer's order, alternating Metal3 and Metal5.
* Top routing: reserves of 0.25 on Metal2 and Metal3 and 0.10 above.
  The top's detailed route takes about a minute, so its speed does not
  need the lane's reserves.
* Both grids: the Metal1 to TopMetal1 via stacks are at most two cuts wide.
* Lane floorplan and placement: pins at least six tracks apart,
  routability-driven global placement at a density of 0.56.
* Routing: where the incremental pass after repair leaves overflow, every
  net is routed again. The flow now also reports the overflow that detailed
  routing starts from.

Results
-------

Trial gr-16 ran the committed flow, the lane from an empty build folder.

=====  ========  =========  ===============  ==========  =========  ===
level  run       overflow   before detailed  setup (ns)  hold (ns)  DRC
=====  ========  =========  ===============  ==========  =========  ===
lane   route-4   18         14               +0.440      +0.068     0
lane   gr-16     0          0                +0.410      +0.100     0
top    route-4   2,702      2,701            +0.452      +0.092     0
top    gr-16     1          0                +0.453      +0.061     0
=====  ========  =========  ===============  ==========  =========  ===

Setup is at the slow corner and hold at the fast corner after repair on
extracted wires, as the routing stage reports them. The narrow via stacks
raise the grids' resistance; the IR-drop checks of the sign-off run judge
that.
