include = "signoff/pgt_lane.limits.toml"
design = "designs/pgt_lane.json"

# The spare lane: the routed lane with spare clusters in place of filler, taken in by flow/spares
# (spares.mk). The RTL and its synthesized netlist are the lane's; spares hold no function.
[files]
synth = "build/lane/synth/pgt_lane.v"
def = "build/spare_lane/final.def"
gds = "build/spare_lane/final.gds"

# The start is the routed lane before fill, as the spare stage read it; fill cells are not
# compared.
[frozen]
start = "build/spare_lane/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the spare stage adds spare cells in free sites of the routed lane and moves, resizes or removes none of its cells"

# Goals from the spare plan (runs/spares.rst, Plan): 42 clusters of 16 spares and 5 tie cells (882
# cells), at most one leaf buffer a cluster and two hold buffers a spare flop (1,092 in all); rerouted
# nets are the plan's new and joined nets with a quarter more for neighbours that the router moves.
# Seven rows of clusters in place of six keep every site within reach on the 1,496.88 um lane.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1170

# Power and IR drop judge the sustained workload: from the first symbol after the gains are loaded
# and tracking has settled to the end of the last symbol, as the bench prints them.
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the map SRAM of the top, which the bench of this level simulates around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pgt_lane.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pgt_lane.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/pgt_lane.sdc"]
vars = { TIMING_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/pgt_lane.sdc"]
vars = { TIMING_MODE = "bist" }

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties the scan outputs"

# Lane port budgets, derived from the top's paths in doc/constraints.rst
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 25]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 65]
output_pct = [0, 15]

[[timing.port]]
name = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "test_se"
modes = ["capture"]
input_pct = [0, 50]

[[timing.port]]
name = "lane_id*"
input_pct = [0, 5]

[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 35]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, transparent while its group clock is low, ends every scan segment that feeds another shift group"

[[allow]]
what = "unread_input"
names = ["lin_code[0]", "test_mode"]
reason = "the input side only tells pilots (codes 14 and 15) from other bins, so the code's lowest bit is not needed there, the processing codes coming from the map stream; test_mode reaches the partition for its scan insertion and no lane logic depends on it"
