`verilator_config
// assertions disable on the asynchronous reset, which the linter counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*rst_n'*"
// the top's own scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/fornax_feb.sv" -match "*'scan_in'[43:32]*"
// the kit's memory models
lint_off -file "*/sg13g2_sram/verilog/*"
