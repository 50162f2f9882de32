# MODE
# TIMING_MODE (Tcl or environment variable) is func, shift, capture or bist, and func when unset
set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {[info exists ::TIMING_MODE]} {
  set mode $::TIMING_MODE
}
if {$mode ni {func shift capture bist}} {
  error "TIMING_MODE is $mode, not one of func, shift, capture, bist"
}

# CORE CLOCK
set clk_period 8.333
create_clock -name clk -period $clk_period [get_ports clk]

# Names that the constraints rely on must each find exactly one object.
proc single {what objects} {
  if {[llength $objects] != 1} {
    error "[llength $objects] objects found for $what, not one"
  }
  return $objects
}

# SHIFT CLOCKS
# In shift the root gates open one at a time, each for one clk pulse in five, in the order lane3,
# lane2, lane1, lane0, top. The group clocks are defined on the gate cells' outputs.
if {$mode eq "shift"} {
  # lane3 pulses in the first clk cycle of a round
  create_generated_clock -name shift_lane3 -source [get_ports clk] -edges {1 2 11} \
    [single "the lane3 root gate" [get_pins -hierarchical *u_lane3_gate*/GCLK]]
  # lane2 pulses in the second cycle
  create_generated_clock -name shift_lane2 -source [get_ports clk] -edges {3 4 13} \
    [single "the lane2 root gate" [get_pins -hierarchical *u_lane2_gate*/GCLK]]
  # lane1 pulses in the third cycle
  create_generated_clock -name shift_lane1 -source [get_ports clk] -edges {5 6 15} \
    [single "the lane1 root gate" [get_pins -hierarchical *u_lane1_gate*/GCLK]]
  # lane0 pulses in the fourth cycle
  create_generated_clock -name shift_lane0 -source [get_ports clk] -edges {7 8 17} \
    [single "the lane0 root gate" [get_pins -hierarchical *u_lane0_gate*/GCLK]]
  # the top group pulses last, in the fifth cycle
  create_generated_clock -name shift_top -source [get_ports clk] -edges {9 10 19} \
    [single "the top root gate" [get_pins -hierarchical *u_top_gate*/GCLK]]
}

# APB AND TAP CLOCKS
create_clock -name pclk -period 25.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]

# ALL CLOCKS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
if {$mode in {func bist}} {
  set test_mode 0
} else {
  set test_mode 1
}
# test_mode is static for a whole mode and selects the test clock of the pclk flops and the raw resets
set_case_analysis $test_mode [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# The sign-off procedures may lie outside what synthesis reads. Before the clock tree they give the bare clock.
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
}

# FFT AND DEMAPPER LINKS
# The tester drives the links at the shift rate in shift mode.
if {$mode eq "shift"} {
  set outside [at_mean_arrival shift_top]
  set fft_budget 20.0
  set dm_budget 20.0
} else {
  set outside [at_mean_arrival clk]
  set fft_budget 3.75
  set dm_budget 3.3
}
set fft_inputs [get_ports -filter "direction == input" fft_*]
set fft_outputs [get_ports -filter "direction == output" fft_*]
set dm_inputs [get_ports -filter "direction == input" dm_*]
set dm_outputs [get_ports -filter "direction == output" dm_*]
set_input_delay {*}$outside -max $fft_budget $fft_inputs
set_input_delay {*}$outside -min 0.0 $fft_inputs
set_output_delay {*}$outside -max $fft_budget $fft_outputs
set_output_delay {*}$outside -min 0.0 $fft_outputs
set_input_delay {*}$outside -max $dm_budget $dm_inputs
set_input_delay {*}$outside -min 0.0 $dm_inputs
set_output_delay {*}$outside -max $dm_budget $dm_outputs
set_output_delay {*}$outside -min 0.0 $dm_outputs

# APB
# In test modes the pclk flops run on the top group clock, and the bus gets half of its period.
switch $mode {
  func -
  bist {
    set outside [at_mean_arrival pclk]
    set apb_budget 12.5
  }
  shift {
    set outside [at_mean_arrival shift_top]
    set apb_budget 20.0
  }
  capture {
    set outside [at_mean_arrival clk]
    set apb_budget [expr {$clk_period / 2}]
  }
}
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max $apb_budget $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max $apb_budget $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# TAP
# The TAP runs on tck in every mode. tap_tdo is launched on the falling edge, so its delay
# counts from that edge too.
set outside [at_mean_arrival tck]
set tap_inputs [get_ports -filter "direction == input" tap_*]
set_input_delay {*}$outside -max 25.0 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -clock_fall -max 25.0 [get_ports tap_tdo]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports tap_tdo]

# SCAN
# The chains enter in the top segment and leave from lane3. Outside shift the scan inputs are
# static and get half a clk period, so that no path from them goes untimed. The scan outputs
# are not sampled outside shift and come from lane3's lockup latch, which opens on the falling
# edge, so they get 1 ns.
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival shift_top] -max 20.0 [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival shift_top] -min 0.0 [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival shift_lane3] -max 20.0 [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival shift_lane3] -min 0.0 [get_ports scan_out*]
} else {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports scan_in*]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}

# RESETS
# The resets are asserted asynchronously. In func and bist rst_n and presetn reach only their
# synchronizers, and trst_n resets the TAP directly in every mode.
if {$mode in {func bist}} {
  set resets [get_ports {rst_n presetn trst_n}]
} else {
  set resets [get_ports trst_n]
}
if {$mode eq "shift"} {
  # The tester holds rst_n and presetn inactive while the chains shift, as the scan protocol
  # requires, so they are constant in this mode.
  set_case_analysis 1 [get_ports {rst_n presetn}]
}
if {$mode eq "capture"} {
  # In capture the raw rst_n and presetn reach every reset pin of their domain, the lanes'
  # included, and the tester drives them like its other inputs. It holds them through a
  # capture, where a tenth of the period keeps the paths timed.
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max [expr {$clk_period / 10}] [get_ports {rst_n presetn}]
  set_input_delay {*}$outside -min 0.0 [get_ports {rst_n presetn}]
}
# Asynchronous resets are bounded to one clk period from their ports.
set_max_delay -ignore_clock_latency $clk_period -from $resets
# The resets are asynchronous to every clock, so removal has no edge to be checked against.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# pclk and clk exchange the APB request and answer through two-stage synchronizers, with the
# address, data and CONFIG held while the qualifier crosses. In test modes the pclk flops run on
# the top group clock.
if {$mode in {func bist}} {
  # The held request data is bounded to one clk period, which keeps it ahead of its qualifier.
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
  # The held answer is bounded likewise, ahead of its qualifier.
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
  # Hold does not apply between asynchronous clocks, and the bound above keeps the paths timed.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # Hold does not apply between asynchronous clocks, and the bound above keeps the paths timed.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# The TAP hands the MBIST request to clk and reads the acknowledge and the held MBIST results of
# the top and the lanes back, all through two-stage synchronizers. In shift the clk side runs on
# the group clocks.
if {$mode eq "shift"} {
  set core_clock [get_clocks shift_*]
} else {
  set core_clock [get_clocks clk]
}
# The MBIST request is a level held until acknowledged, and one clk period bounds it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to $core_clock
# The acknowledge and the MBIST results are held while they cross, and one clk period bounds them.
set_max_delay -ignore_clock_latency $clk_period -from $core_clock -to [get_clocks tck]
# Hold does not apply between asynchronous clocks, and the bound above keeps the paths timed.
set_false_path -hold -from [get_clocks tck] -to $core_clock
# Hold does not apply between asynchronous clocks, and the bound above keeps the paths timed.
set_false_path -hold -from $core_clock -to [get_clocks tck]

# SCAN ENABLE
# test_se changes on the tester's own strobe, asynchronous to clk, in every mode, and reaches only the
# first stage of the two-stage synchronizer in the clock control. One clk period bounds that path.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports test_se]
# Hold does not apply to an asynchronous input, and the bound above keeps the path timed.
set_false_path -hold -from [get_ports test_se]

set scan_enable_register [single "the scan enable register" [get_cells -hierarchical *u_clock_ctrl?scan_enable*]]
if {$mode in {func bist}} {
  # The register follows the synchronized test_se, which is 0 in these modes, and it resets to 0, so
  # it stays 0 and the chains' shift paths are no functional paths here.
  set_case_analysis 0 [get_pins -of_objects $scan_enable_register -filter "direction == output"]
}
set scan_enable_pins [concat [get_pins -hierarchical */SCE] [get_pins u_lane*/test_se]]
# The registered scan enable may take five clk cycles to reach every scan flop, fine-grain gate
# and lane. It changes only with the synchronized test_se, and at that same edge the stagger logic
# starts to hold all five root gates closed for five clk edges and restarts the round at lane3, so
# no group clock edge comes sooner. The stagger check (tests/stagger) fails on any group edge inside
# that guard and on a clock control that lets the raw test_se reach more than its synchronizer.
set_multicycle_path -setup -start 5 -from $scan_enable_register -to $scan_enable_pins
# Hold stays at the launching edge, which is the last group edge before the guard.
set_multicycle_path -hold -start 4 -from $scan_enable_register -to $scan_enable_pins
