-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/pgt_clock_gate.v
rtl/common/pgt_sync.v
rtl/top/pgt_clock_ctrl.v
tests/stagger/stagger_tb.sv
