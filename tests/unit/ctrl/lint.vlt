`verilator_config
// assertions disable on the asynchronous resets, which the linter counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*'rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*'hresetn'*"
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*'trst_n'*"
