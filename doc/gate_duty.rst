.. Written by scripts/gate_duty.py (make gate-duty) from the bench's test=workload run
   with scripts/gate_duty.sv bound into every clock gate.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Copies
     - Flip-flops
     - Memory clocks
     - Enabled (% of cycles)
   * - ``feb_lane``
     - ``u_bist.u_cg_pattern``
     - 4
     - 26
     - 0
     - 0.00
   * - ``feb_lane``
     - ``u_butterfly.u_cg_advance``
     - 4
     - 32
     - 0
     - 50.39
   * - ``feb_lane``
     - ``u_butterfly.u_cg_hold``
     - 4
     - 32
     - 0
     - 41.22
   * - ``feb_lane``
     - ``u_cg_bank0_data``
     - 4
     - 32
     - 0
     - 45.81
   * - ``feb_lane``
     - ``u_cg_bank1_data``
     - 4
     - 32
     - 0
     - 36.64
   * - ``feb_lane``
     - ``u_cg_bist_port``
     - 4
     - 11
     - 0
     - 0.00
   * - ``feb_lane``
     - ``u_cg_context``
     - 4
     - 125
     - 0
     - 0.11
   * - ``feb_lane``
     - ``u_cg_datapath``
     - 4
     - 293
     - 0
     - 96.10
   * - ``feb_lane``
     - ``u_cg_window_data``
     - 4
     - 32
     - 0
     - 9.16
   * - ``feb_lane``
     - ``u_cg_window_in``
     - 4
     - 39
     - 0
     - 25.17
   * - ``feb_lane``
     - ``u_ctrl.u_cg_header``
     - 4
     - 48
     - 0
     - 0.10
   * - ``feb_lane``
     - ``u_ctrl.u_cg_result``
     - 4
     - 21
     - 0
     - 0.06
   * - ``feb_lane``
     - ``u_fit.u_cg_fit``
     - 4
     - 458
     - 0
     - 0.23
   * - ``feb_lane``
     - ``u_interp.u_cg_interp``
     - 4
     - 132
     - 0
     - 0.22
   * - ``feb_lane``
     - ``u_load.u_cg_count``
     - 4
     - 10
     - 0
     - 9.22
   * - ``feb_lane``
     - ``u_load.u_cg_din``
     - 4
     - 32
     - 0
     - 9.16
   * - ``feb_lane``
     - ``u_load.u_cg_header``
     - 4
     - 39
     - 0
     - 0.02
   * - ``feb_lane``
     - ``u_search.u_cg_abs``
     - 4
     - 41
     - 0
     - 9.16
   * - ``feb_lane``
     - ``u_search.u_cg_cand``
     - 4
     - 244
     - 0
     - 2.51
   * - ``feb_lane``
     - ``u_search.u_cg_mag``
     - 4
     - 26
     - 0
     - 9.16
   * - ``feb_lane``
     - ``u_search.u_cg_neighbour``
     - 4
     - 136
     - 0
     - 9.16
   * - ``feb_lane``
     - ``u_search.u_cg_peak``
     - 4
     - 60
     - 0
     - 9.16
   * - ``feb_lane``
     - ``u_seq.u_cg_b``
     - 4
     - 41
     - 0
     - 41.22
   * - ``feb_lane``
     - ``u_seq.u_cg_chirp``
     - 4
     - 20
     - 0
     - 9.16
   * - ``feb_lane``
     - ``u_seq.u_cg_din0``
     - 4
     - 32
     - 0
     - 45.81
   * - ``feb_lane``
     - ``u_seq.u_cg_din1``
     - 4
     - 32
     - 0
     - 45.81
   * - ``feb_lane``
     - ``u_seq.u_cg_pass``
     - 4
     - 28
     - 0
     - 1.29
   * - ``feb_lane``
     - ``u_seq.u_cg_run``
     - 4
     - 104
     - 0
     - 92.72
   * - ``fornax_feb``
     - ``u_ahb_port.u_cg_rdata``
     - 1
     - 32
     - 0
     - 0.53
   * - ``fornax_feb``
     - ``u_ahb_port.u_cg_wdata``
     - 1
     - 8
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_cg_lane_settings``
     - 1
     - 92
     - 0
     - 0.04
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[0].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[0].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[0].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[10].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[10].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[10].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[11].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[11].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[11].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[12].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[12].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[12].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[1].u_cg_context``
     - 1
     - 102
     - 0
     - 0.02
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[1].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.04
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[1].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[2].u_cg_context``
     - 1
     - 102
     - 0
     - 0.02
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[2].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.05
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[2].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[3].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[3].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[3].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[4].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[4].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[4].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[5].u_cg_context``
     - 1
     - 102
     - 0
     - 0.02
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[5].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.04
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[5].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[6].u_cg_context``
     - 1
     - 102
     - 0
     - 0.02
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[6].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.04
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[6].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[7].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[7].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[7].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[8].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[8].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[8].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[9].u_cg_context``
     - 1
     - 102
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[9].u_cg_keys``
     - 1
     - 18
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_fields[9].u_cg_ts0``
     - 1
     - 23
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_claim_table.g_request[0].u_cg_request``
     - 1
     - 48
     - 0
     - 0.06
   * - ``fornax_feb``
     - ``u_claim_table.g_request[1].u_cg_request``
     - 1
     - 48
     - 0
     - 0.06
   * - ``fornax_feb``
     - ``u_claim_table.g_request[2].u_cg_request``
     - 1
     - 48
     - 0
     - 0.06
   * - ``fornax_feb``
     - ``u_claim_table.g_request[3].u_cg_request``
     - 1
     - 48
     - 0
     - 0.06
   * - ``fornax_feb``
     - ``u_claim_table.u_cg_answer``
     - 1
     - 128
     - 0
     - 0.07
   * - ``fornax_feb``
     - ``u_claim_table.u_cg_context_out``
     - 1
     - 128
     - 0
     - 0.07
   * - ``fornax_feb``
     - ``u_claim_table.u_cg_newest``
     - 1
     - 23
     - 0
     - 0.12
   * - ``fornax_feb``
     - ``u_claim_table.u_cg_return``
     - 1
     - 228
     - 0
     - 0.07
   * - ``fornax_feb``
     - ``u_claim_table.u_cg_select``
     - 1
     - 40
     - 0
     - 0.25
   * - ``fornax_feb``
     - ``u_claim_table.u_cg_window_cycles``
     - 1
     - 16
     - 0
     - 0.07
   * - ``fornax_feb``
     - ``u_core_regs.u_cg_count``
     - 1
     - 160
     - 0
     - 0.11
   * - ``fornax_feb``
     - ``u_core_regs.u_cg_serve``
     - 1
     - 43
     - 0
     - 0.25
   * - ``fornax_feb``
     - ``u_mbist.u_cg_compare``
     - 1
     - 128
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_mbist.u_cg_sequence``
     - 1
     - 53
     - 0
     - 0.04
   * - ``fornax_feb``
     - ``u_result_packer.g_store[0].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.g_store[1].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.g_store[2].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.g_store[3].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.g_store[4].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.g_store[5].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.g_store[6].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.g_store[7].u_cg_store``
     - 1
     - 103
     - 0
     - 0.00
   * - ``fornax_feb``
     - ``u_result_packer.u_cg_beat``
     - 1
     - 64
     - 0
     - 0.05
   * - ``fornax_feb``
     - ``u_ring.g_data[0].u_cg_data``
     - 1
     - 32
     - 0
     - 10.08
   * - ``fornax_feb``
     - ``u_ring.g_data[1].u_cg_data``
     - 1
     - 32
     - 0
     - 10.08
   * - ``fornax_feb``
     - ``u_ring.g_data[2].u_cg_data``
     - 1
     - 32
     - 0
     - 9.16
   * - ``fornax_feb``
     - ``u_ring.g_data[3].u_cg_data``
     - 1
     - 32
     - 0
     - 7.33
   * - ``fornax_feb``
     - ``u_ring.g_header[0].u_cg_header``
     - 1
     - 39
     - 0
     - 0.02
   * - ``fornax_feb``
     - ``u_ring.g_header[1].u_cg_header``
     - 1
     - 39
     - 0
     - 0.02
   * - ``fornax_feb``
     - ``u_ring.g_header[2].u_cg_header``
     - 1
     - 39
     - 0
     - 0.02
   * - ``fornax_feb``
     - ``u_ring.g_header[3].u_cg_header``
     - 1
     - 39
     - 0
     - 0.01
   * - ``fornax_feb``
     - ``u_ring.u_cg_order``
     - 1
     - 12
     - 0
     - 0.11
   * - ``fornax_feb``
     - ``u_ring.u_cg_read``
     - 1
     - 9
     - 0
     - 36.64
   * - ``fornax_feb``
     - ``u_ring.u_cg_write``
     - 1
     - 41
     - 0
     - 36.64
   * - ``fornax_feb``
     - ``u_ring_writer.u_cg_head``
     - 1
     - 40
     - 0
     - 36.72
   * - ``fornax_feb``
     - ``u_ring_writer.u_cg_spare``
     - 1
     - 40
     - 0
     - 0.05
   * - ``fornax_feb``
     - ``u_xbar.u_cg_out``
     - 1
     - 41
     - 0
     - 36.75
   * - ``fornax_feb``
     - ``u_xbar.u_cg_pipe``
     - 1
     - 15
     - 0
     - 36.82
   * - ``fornax_feb``
     - ``u_xbar.u_cg_stage``
     - 1
     - 43
     - 0
     - 36.72
