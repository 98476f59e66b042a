`verilator_config
// inputs that the specification leaves unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/firn_top.sv" -match "*test_scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spine/reg_if.sv" -match "*reg_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spine/reg_if.sv" -match "*reg_wdata*"
