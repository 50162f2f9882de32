# LINK INPUTS, HOLD GUARD OF THE TOP'S ECO STAGE
# Flat timing refers the input budgets to the mean clock arrival over every register of the block,
# which comes 0.11 ns before the mean over the top's own registers at the fast corner (run
# signoff-12), and the FFT inputs then missed hold by 0.026 ns. The top's ECO stage alone reads this
# file after constraints/pgt_top.sdc, so that its hold repair keeps 0.15 ns more on these paths.
# Sign-off and the hand-off read the constraints without it. The scan inputs are left out: in func
# their first flops include pclk flops under a crossing's maximum delay, which the guard's delay
# cells broke by 0.015 ns (run signoff-13).
if {$::TIMING_MODE ne "shift"} {
  set_input_delay {*}[at_mean_arrival clk] -min -0.15 [get_ports -filter "direction == input" {fft_* dm_*}]
}
