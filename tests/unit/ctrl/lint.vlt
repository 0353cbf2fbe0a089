`verilator_config
// assertions disable on the asynchronous resets, which the linter counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*'rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*'hresetn'*"
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*'trst_n'*"
// the kit's cell models, read for the clock gate cell; their timing checks are not simulated
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"
