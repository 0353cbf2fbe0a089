`verilator_config
// assertions disable on the asynchronous reset, which the linter counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*rst_n'*"
// the top's own scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/fornax_feb.sv" -match "*'scan_in'[43:32]*"
// the kit's memory models
lint_off -file "*/sg13g2_sram/verilog/*"
// the waivers below cover packed vectors whose slices are loaded by per-slot, per-lane, per-entry or
// per-word always_ff blocks, each on its own gated clock, so every bit has exactly one driver
// ring slot registers, written in feb_ring and reported against the top's nets that they drive
lint_off -rule MULTIDRIVEN -file "*rtl/fornax_feb.sv" -match "*.slot_header'*"
lint_off -rule MULTIDRIVEN -file "*rtl/fornax_feb.sv" -match "*.slot_data'*"
// claim table request fields, gated by lane
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.pend_op_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.pend_tag_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.pend_down_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.pend_ts_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.pend_bin_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.pend_coarse_q'*"
// claim table entry fields, gated by entry
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.ts0_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.context_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.up_key_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/feb_claim_table.sv" -match "*.down_key_q'*"
// result store words, gated by word
lint_off -rule MULTIDRIVEN -file "*rtl/feb_result_packer.sv" -match "*.store_q'*"
// expiry reads only the top three bits of each claim's age
lint_off -rule UNUSEDSIGNAL -file "*rtl/feb_claim_table.sv" -match "*'up_age'[19:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/feb_claim_table.sv" -match "*'down_age'[19:0]*"
