Runs
====

One line for each run that reached a stage worth recording. Setup is the
worst slack at the slow corner (1.08 V, 125 C) and hold the worst at the
fast corner, each over the modes that the stage times. Overflow counts
global-route tracks over the reduced capacity. Cell area excludes fill.
Figures before routing rest on estimated wires and are estimates.

===========  =====  ===========  =======  =======  ======  ========  =====  ===========  =================================
run          level  stage        WNS ns   TNS ns   hold    overflow  DRC    cell um2     record
===========  =====  ===========  =======  =======  ======  ========  =====  ===========  =================================
synth-1      lane   synthesis    --       --       --      --        --     476,700      first_synthesis.rst
synth-1      top    synthesis    --       --       --      --        --     537,448 [1]  first_synthesis.rst
place-1      lane   placed       +0.445   0        --      --        --     --           placement.rst
place-1      top    placed       -1.861   -14.63   --      --        --     --           placement.rst
place-2      top    placed       +0.573   0        --      --        --     --           placement.rst
route-1      lane   routed       +0.588   0        +0.055  23        0      614,635      routing.rst
route-1      top    routed       -16.156  -215.8   +0.081  1942      0      616,981      routing.rst
route-2      top    routed       +0.597   0        +0.080  2719      0      620,579      routing.rst
signoff-t1   lane   slack only   +0.606   0        +0.027  --        --     --           routing.rst
signoff-t2   top    slack only   +0.764   0        +0.097  --        --     --           routing.rst
route-3      lane   routed       +0.440   0        +0.068  18        0      614,917      routing.rst
route-3      top    routed       +0.547   0        +0.084  2944      0      621,880      routing.rst
signoff-l2   lane   whole run    +0.453   0        +0.054  --        0 [2]  614,920      signoff.rst
signoff-l3   lane   whole run    +0.453   0        +0.054  --        0 [2]  614,920      signoff.rst
signoff-t3   top    whole run    +0.382   0        +0.094  --        0 [2]  623,320      signoff.rst
route-4      lane   routed       +0.440   0        +0.068  18        0      614,917      congestion.rst
route-4      top    routed       +0.452   0        +0.092  2702      0      620,724      congestion.rst
gr-16        lane   routed       +0.410   0        +0.100  0         0      616,727      congestion.rst
gr-16        top    routed       +0.453   0        +0.061  1 [3]     0      627,334      congestion.rst
signoff-5    lane   whole run    +0.464   0        +0.095  0         0 [2]  616,727      signoff.rst
signoff-5    top    whole run    +0.541   0        +0.078  1 [3]     0 [2]  627,334      signoff.rst
release-1    lane   release      +0.464   0        +0.095  0         0 [2]  616,727      signoff.rst
release-1    top    release      +0.541   0        +0.078  1 [3]     0 [2]  627,334      signoff.rst
base-6       lane   routed       +0.410   0        +0.100  0         0      616,727      releases.rst
base-6       top    routed       +0.453   0        +0.061  1 [3]     0      627,334      releases.rst
views-2      top    routed       +0.609   0        +0.084  --        0      --           views_per_corner.rst
views-3      top    routed       +0.608   0        +0.150  0         0      632,260      views_per_corner.rst
ECO-1        eco    routed       +0.244   0        +0.059  0         0      --           eco.rst
ECO-h        eco    routed       +0.177   0        +0.151  0         0      680,150      eco.rst
ECO-2        eco    routed       +0.247   0        +0.150  0         0      657,041      eco.rst
signoff-6    lane   whole run    +0.464   0        +0.095  0         0 [2]  616,727      signoff.rst
signoff-6    top    whole run    +0.644   0        +0.142  1 [3]     0 [2]  632,260      signoff.rst
signoff-6    eco    whole run    +0.154   0        +0.126  0         0 [2]  657,041      signoff.rst
signoff-7    lane   whole run    +0.464   0        +0.095  0         0 [2]  616,727      signoff.rst
signoff-7    top    whole run    +0.644   0        +0.142  1 [3]     0 [2]  632,260      signoff.rst
signoff-7    eco    whole run    +0.154   0        +0.126  0         0 [2]  657,054      signoff.rst
release-2    lane   release      +0.464   0        +0.095  0         0 [2]  616,727      signoff.rst
release-2    top    release      +0.644   0        +0.142  1 [3]     0 [2]  632,260      signoff.rst
release-2    eco    release      +0.154   0        +0.126  0         0 [2]  657,054      signoff.rst
spare-1      slane  routed       +0.287   0        +0.103  0         0      628,223      spares.rst
spare-1      stop   routed       +0.231   0        +0.150  1 [3]     0      673,783      spares.rst
metal-2      metal  routed       +0.231   0        +0.150  --        0      673,783      metal.rst
signoff-8    slane  whole run    +0.284   0        +0.092  0         0 [2]  628,223      signoff.rst
signoff-8    stop   whole run    +0.132   0        +0.106  1 [3]     0 [2]  673,783      signoff.rst
signoff-8    metal  whole run    +0.132   0        +0.106  --        0 [2]  673,783      signoff.rst
spare-2      stop   routed       +0.226   0        +0.150  1 [3]     0      673,874      spares.rst
metal-3      metal  routed       +0.212   0        +0.150  --        0      673,874      metal.rst
signoff-9    slane  whole run    +0.284   0        +0.092  0         0 [2]  628,223      signoff.rst
signoff-9    stop   whole run    +0.125   0        +0.105  1 [3]     0 [2]  673,874      signoff.rst
signoff-9    metal  whole run    +0.124   0        +0.105  --        0 [2]  673,874      signoff.rst
release-3    slane  release      +0.284   0        +0.092  0         0 [2]  628,223      signoff.rst
release-3    stop   release      +0.125   0        +0.105  1 [3]     0 [2]  673,874      signoff.rst
release-3    metal  release      +0.124   0        +0.105  --        0 [2]  673,874      signoff.rst
drc-extra-4  metal  flat DRC     --       --       --      --        [4]    --           drc_extra_top.rst
signoff-10   slane  whole run    +0.284   0        +0.092  0         0 [2]  628,223      signoff.rst
signoff-10   stop   whole run    +0.125   0        +0.105  1 [3]     0 [2]  673,874      signoff.rst
signoff-10   metal  whole run    +0.124   0        +0.105  --        0 [2]  673,874      signoff.rst
drc-flat-1   metal  flat DRC     --       --       --      --        [5]    --           drc_extra_top.rst
drc-extra-5  metal  DRC, extra   --       --       --      --        0 [6]  --           drc_extra_top.rst
drc-flat-2   metal  flat DRC     --       --       --      --        [5]    --           drc_extra_top.rst
mend-2       lane   routed       +0.521   0        +0.105  0         0      660,480      mend.rst
mend-2       top    routed       +0.554   0        +0.138  --        0      658,778      mend.rst
mend-3       slane  subset       +0.536   0        +0.098  --        --     672,000      mend.rst
mend-3       stop   subset       +0.572   0        +0.035  --        --     676,280      mend.rst
mend-8       slane  subset       +0.549   0        +0.098  --        --     672,280      mend.rst
mend-9       stop   subset       +0.276   0        +0.071  --        --     676,590      mend.rst
signoff-11   lane   routed       +0.521   0        +0.105  0         0      660,480      signoff.rst
signoff-11   top    routed       +0.251   0        +0.148  2 [3]     0      657,989      signoff.rst
signoff-11   slane  whole run    +0.551   0        +0.097  --        0 [2]  672,402      signoff.rst
signoff-11   stop   whole run    +0.276   0        +0.071  --        0 [2]  676,588      signoff.rst
drc-flat-3   stop   flat DRC     --       --       --      --        [5]    --           drc_extra_top.rst
signoff-12   lane   routed       +0.513   0        +0.107  0         0      662,818      outline.rst
signoff-12   slane  whole run    +0.530   0        +0.094  --        0 [2]  674,730      outline.rst
signoff-12   stop   whole run    +0.208   0        +0.071  --        0 [2]  663,695      outline.rst
outline-1    top    ECO          --       --       --      --        --     --           outline.rst
outline-2    stop   subset       --       --       --      --        --     --           outline.rst
signoff-13   slane  whole run    +0.530   0        +0.096  --        0 [2]  676,769      outline.rst
signoff-13   stop   whole run    -0.015   -0.015   +0.124  --        2 [7]  676,372      outline.rst
signoff-14   lane   routed       +0.513   0        +0.107  0         0      662,818      outline.rst
signoff-14   top    routed       +0.387   0        +0.148  3 [3]     0      663,958      outline.rst
signoff-14   slane  whole run    +0.530   0        +0.096  --        0 [2]  676,769      outline.rst
signoff-14   stop   whole run    +0.261   0        +0.124  --        0 [2]  681,173      outline.rst
drc-flat-4   stop   flat DRC     --       --       --      --        [5]    --           drc_extra_top.rst
signoff-15   slane  whole run    +0.530   0        +0.096  --        0 [2]  676,769      signoff.rst
signoff-15   stop   whole run    +0.261   0        +0.124  --        0 [2]  681,173      signoff.rst
===========  =====  ===========  =======  =======  ======  ========  =====  ===========  =================================

[1] includes the map SRAM; the lanes are black boxes at this level.

[2] the kit's DRC deck; the router's checker found none either.

[3] at the first global route; none was left when detailed routing started.

[4] the merged GDS read flat with the kit's extra rules, alone on the machine:
no marker of the extra rules; 4,096 ``metal1_pin_Offgrid`` markers, all in
the kit's own SRAM layout inside the lanes (open as a ``tool:`` row).

[5] the merged GDS read flat with the kit's main rules, under sign-off
1.6d: the same 4,096 ``metal1_pin_Offgrid`` markers in the kit's SRAM and
no other.

[6] the kit's extra rules with the lanes as black boxes on their passing
run of signoff-10, under sign-off 1.6d.

[7] the kit's deck: two ``TM2.bR`` markers beside a TopMetal2 strap that
the layout tool added in the channel.

Run signoff-10 is signoff-9 repeated under sign-off 1.6d, with the same
record. The mend trials and signoff-11 lay out the mended RTL; their lane
and top rows give the flow's own final figures (setup at slow, hold at
fast), the spare rows sign-off's; a subset is a sign-off run without the
bench, coverage, mutants, DRC and LVS. The worst setup and hold paths of signoff-7 and signoff-9 at each level are
named in ``worst_paths.rst``. In release 1.2, slane is the spare lane, stop
the spare top and metal the metal top (``spares.rst``, ``metal.rst``).

Layout pictures: ``lane_placed.png`` and ``top_placed.png`` (run place-2), ``lane_routed.png`` and ``top_routed.png`` (run signoff-14), ``top_congestion_before.png`` (route-4) and ``top_congestion_after.png`` (gr-16), ``spare_lane.png`` and ``spare_top.png`` (run signoff-14) and ``metal_top.png`` (metal-3).
