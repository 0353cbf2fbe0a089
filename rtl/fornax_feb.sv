module fornax_feb #(
  parameter int CLAIM_ENTRIES = 13
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,
  // sample stream
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [39:0] s_data,
  // result stream
  output logic        m_valid,
  input  logic        m_ready,
  output logic [63:0] m_data,
  output logic        m_last,
  // register port
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // test access port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [43:0] scan_in,
  output logic [43:0] scan_out
);

  // core reset
  logic core_rst_n;

  feb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // memory bist control
  logic func_stop;
  logic func_clear;

  // ring writer
  logic                     alloc_valid;
  logic [1:0]               alloc_slot;
  logic [38:0]              alloc_header;
  logic                     wr_valid;
  logic [1:0]               wr_slot;
  logic [8:0]               wr_addr;
  logic [31:0]              wr_data;
  logic                     complete_valid;
  logic [1:0]               complete_slot;
  logic                     drop_valid;
  logic [1:0]               drop_slot;
  logic [CLAIM_ENTRIES-1:0] entry_free;
  logic [CLAIM_ENTRIES-1:0] entry_active;
  logic                     hdr_start;
  logic                     hdr_window;
  logic                     hdr_release;
  logic [4:0]               hdr_tag;
  logic [22:0]              hdr_ts;
  logic                     short_drop;
  logic [4:0]               short_tag;
  logic                     evt_drop_tag;
  logic                     evt_drop_start;
  logic                     evt_drop_inactive;
  logic                     evt_drop_short;
  logic                     evt_drop_long;

  // ring and dispatch
  logic             send_valid;
  logic [1:0]       send_slot;
  logic             done_valid;
  logic [1:0]       done_slot;
  logic             rd_valid;
  logic [1:0]       rd_slot;
  logic [8:0]       rd_addr;
  logic [3:0]       slot_free;
  logic [3:0]       slot_filling;
  logic [3:0]       slot_complete;
  logic [3:0][38:0] slot_header;
  logic [3:0][4:0]  slot_tag;
  logic [3:0][3:0]  slot_older;
  logic [3:0][31:0] slot_data;
  logic             beat_valid;
  logic             beat_first;
  logic [1:0]       beat_slot;
  logic [1:0]       beat_lane;
  logic             ring_bist_en;
  logic             ring_bist_wr_men;
  logic [8:0]       ring_bist_wr_addr;
  logic [31:0]      ring_bist_wr_data;
  logic             ring_bist_rd_men;
  logic [8:0]       ring_bist_rd_addr;

  // lanes
  logic [3:0]        win_valid;
  logic [3:0]        win_first;
  logic [3:0][39:0]  win_data;
  logic [3:0]        win_credit;
  logic [3:0]        clm_req;
  logic [3:0]        clm_op;
  logic [3:0][4:0]   clm_tag;
  logic [3:0][1:0]   clm_kind;
  logic [3:0][22:0]  clm_ts;
  logic [3:0][8:0]   clm_bin;
  logic [3:0][8:0]   clm_coarse;
  logic [3:0]        clm_ack;
  logic [3:0]        clm_grant;
  logic [3:0][127:0] clm_ctx;
  logic [3:0]        est_valid;
  logic [3:0][4:0]   est_tag;
  logic [3:0][127:0] est_ctx;
  logic [3:0]        est_final;
  logic [3:0][127:0] est_result;
  logic [3:0][15:0]  est_cycles;
  logic [3:0]        est_ack;

  // results and registers
  logic         push_room;
  logic         push_valid;
  logic [102:0] push_estimate;
  logic [5:0]   free_entries;
  logic         evt_window;
  logic [15:0]  evt_window_cycles;
  logic         evt_estimate;
  logic         reg_req;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_ready;
  logic [31:0]  reg_rdata;
  logic [3:0]   cfg_claim_tol;
  logic [3:0]   cfg_track_tol;
  logic [2:0]   cfg_cand_max;

  // test
  logic        bist_req;
  logic        bist_background;
  logic        bist_ack;
  logic        bist_run;
  logic        bist_refused;
  logic [15:0] bist_result;
  logic        lane_bist_mode;
  logic        lane_bist_men;
  logic        lane_bist_wen;
  logic        lane_bist_ren;
  logic [8:0]  lane_bist_addr;
  logic [1:0]  lane_bist_pattern;
  logic        lane_bist_check;
  logic        lane_bist_clear;
  logic [11:0] lane_bist_fail;

  feb_ring_writer #(
    .CLAIM_ENTRIES (CLAIM_ENTRIES)
  ) u_ring_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .func_stop         (func_stop),
    .func_clear        (func_clear),
    .s_valid           (s_valid),
    .s_ready           (s_ready),
    .s_data            (s_data),
    .slot_free         (slot_free),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_header      (alloc_header),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .complete_valid    (complete_valid),
    .complete_slot     (complete_slot),
    .drop_valid        (drop_valid),
    .drop_slot         (drop_slot),
    .entry_free        (entry_free),
    .entry_active      (entry_active),
    .hdr_start         (hdr_start),
    .hdr_window        (hdr_window),
    .hdr_release       (hdr_release),
    .hdr_tag           (hdr_tag),
    .hdr_ts            (hdr_ts),
    .short_drop        (short_drop),
    .short_tag         (short_tag),
    .evt_drop_tag      (evt_drop_tag),
    .evt_drop_start    (evt_drop_start),
    .evt_drop_inactive (evt_drop_inactive),
    .evt_drop_short    (evt_drop_short),
    .evt_drop_long     (evt_drop_long)
  );

  feb_ring u_ring (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .func_stop         (func_stop),
    .func_clear        (func_clear),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_header      (alloc_header),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .complete_valid    (complete_valid),
    .complete_slot     (complete_slot),
    .drop_valid        (drop_valid),
    .drop_slot         (drop_slot),
    .send_valid        (send_valid),
    .send_slot         (send_slot),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_addr           (rd_addr),
    .slot_free         (slot_free),
    .slot_filling      (slot_filling),
    .slot_complete     (slot_complete),
    .slot_header       (slot_header),
    .slot_older        (slot_older),
    .slot_data         (slot_data),
    .ring_bist_en      (ring_bist_en),
    .ring_bist_wr_men  (ring_bist_wr_men),
    .ring_bist_wr_addr (ring_bist_wr_addr),
    .ring_bist_wr_data (ring_bist_wr_data),
    .ring_bist_rd_men  (ring_bist_rd_men),
    .ring_bist_rd_addr (ring_bist_rd_addr)
  );

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_tag[slot] = slot_header[slot][36:32];
    end
  end

  feb_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .func_stop     (func_stop),
    .func_clear    (func_clear),
    .slot_filling  (slot_filling),
    .slot_complete (slot_complete),
    .slot_tag      (slot_tag),
    .slot_older    (slot_older),
    .win_credit    (win_credit),
    .window_done   (est_ack),
    .send_valid    (send_valid),
    .send_slot     (send_slot),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_addr       (rd_addr),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_slot     (beat_slot),
    .beat_lane     (beat_lane)
  );

  feb_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .func_stop   (func_stop),
    .func_clear  (func_clear),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_slot   (beat_slot),
    .beat_lane   (beat_lane),
    .slot_header (slot_header),
    .slot_data   (slot_data),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_data    (win_data)
  );

  feb_claim_table #(
    .CLAIM_ENTRIES (CLAIM_ENTRIES)
  ) u_claim_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .func_stop         (func_stop),
    .func_clear        (func_clear),
    .cfg_claim_tol     (cfg_claim_tol),
    .cfg_track_tol     (cfg_track_tol),
    .entry_free        (entry_free),
    .entry_active      (entry_active),
    .hdr_start         (hdr_start),
    .hdr_window        (hdr_window),
    .hdr_release       (hdr_release),
    .hdr_tag           (hdr_tag),
    .hdr_ts            (hdr_ts),
    .short_drop        (short_drop),
    .short_tag         (short_tag),
    .clm_req           (clm_req),
    .clm_op            (clm_op),
    .clm_tag           (clm_tag),
    .clm_kind          (clm_kind),
    .clm_ts            (clm_ts),
    .clm_bin           (clm_bin),
    .clm_coarse        (clm_coarse),
    .clm_ack           (clm_ack),
    .clm_grant         (clm_grant),
    .clm_ctx           (clm_ctx),
    .est_valid         (est_valid),
    .est_tag           (est_tag),
    .est_ctx           (est_ctx),
    .est_final         (est_final),
    .est_result        (est_result),
    .est_cycles        (est_cycles),
    .est_ack           (est_ack),
    .push_room         (push_room),
    .push_valid        (push_valid),
    .push_estimate     (push_estimate),
    .free_entries      (free_entries),
    .evt_window        (evt_window),
    .evt_window_cycles (evt_window_cycles)
  );

  feb_result_packer u_result_packer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .func_stop     (func_stop),
    .func_clear    (func_clear),
    .push_valid    (push_valid),
    .push_estimate (push_estimate),
    .push_room     (push_room),
    .m_valid       (m_valid),
    .m_ready       (m_ready),
    .m_data        (m_data),
    .m_last        (m_last),
    .evt_estimate  (evt_estimate)
  );

  // lane-facing settings and bist registers, one set at each lane
  logic [3:0][2:0] lane_cand_max_q;
  logic [3:0]      lane_mode_q;
  logic [3:0]      lane_men_q;
  logic [3:0]      lane_wen_q;
  logic [3:0]      lane_ren_q;
  logic [3:0][8:0] lane_addr_q;
  logic [3:0][1:0] lane_pattern_q;
  logic [3:0]      lane_check_q;
  logic [3:0]      lane_clear_q;
  logic [3:0][2:0] lane_fail;
  logic [11:0]     lane_fail_q;
  logic            lane_settings_load;
  logic            clk_lane_settings;

  // The bist commands change only while the function is stopped, and the fail flags are read only
  // then, so the set is clocked while the function is stopped, after a new candidate limit, and in
  // reset.
  assign lane_settings_load = func_stop | (cfg_cand_max != lane_cand_max_q[0]) | ~core_rst_n;

  feb_clock_gate u_cg_lane_settings (
    .clk     (clk),
    .en      (lane_settings_load),
    .scan_en (scan_en),
    .gclk    (clk_lane_settings)
  );

  always_ff @(posedge clk_lane_settings or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_cand_max_q <= {4{3'd4}};
      lane_mode_q <= '0;
      lane_men_q <= '0;
      lane_wen_q <= '0;
      lane_ren_q <= '0;
      lane_addr_q <= '0;
      lane_pattern_q <= '0;
      lane_check_q <= '0;
      lane_clear_q <= '0;
      lane_fail_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_cand_max_q[lane] <= cfg_cand_max;
        lane_mode_q[lane] <= lane_bist_mode;
        lane_men_q[lane] <= lane_bist_men;
        lane_wen_q[lane] <= lane_bist_wen;
        lane_ren_q[lane] <= lane_bist_ren;
        lane_addr_q[lane] <= lane_bist_addr;
        lane_pattern_q[lane] <= lane_bist_pattern;
        lane_check_q[lane] <= lane_bist_check;
        lane_clear_q[lane] <= lane_bist_clear;
      end
      lane_fail_q <= lane_fail;
    end
  end

  assign lane_bist_fail = lane_fail_q;

  // lanes, west to east
  feb_lane u_lane0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .win_valid    (win_valid[0]),
    .win_first    (win_first[0]),
    .win_data     (win_data[0]),
    .win_credit   (win_credit[0]),
    .clm_req      (clm_req[0]),
    .clm_op       (clm_op[0]),
    .clm_tag      (clm_tag[0]),
    .clm_kind     (clm_kind[0]),
    .clm_ts       (clm_ts[0]),
    .clm_bin      (clm_bin[0]),
    .clm_coarse   (clm_coarse[0]),
    .clm_ack      (clm_ack[0]),
    .clm_grant    (clm_grant[0]),
    .clm_ctx      (clm_ctx[0]),
    .est_valid    (est_valid[0]),
    .est_tag      (est_tag[0]),
    .est_ctx      (est_ctx[0]),
    .est_final    (est_final[0]),
    .est_result   (est_result[0]),
    .est_cycles   (est_cycles[0]),
    .est_ack      (est_ack[0]),
    .cfg_cand_max (lane_cand_max_q[0]),
    .bist_mode    (lane_mode_q[0]),
    .bist_men     (lane_men_q[0]),
    .bist_wen     (lane_wen_q[0]),
    .bist_ren     (lane_ren_q[0]),
    .bist_addr    (lane_addr_q[0]),
    .bist_pattern (lane_pattern_q[0]),
    .bist_check   (lane_check_q[0]),
    .bist_clear   (lane_clear_q[0]),
    .bist_fail    (lane_fail[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  feb_lane u_lane1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .win_valid    (win_valid[1]),
    .win_first    (win_first[1]),
    .win_data     (win_data[1]),
    .win_credit   (win_credit[1]),
    .clm_req      (clm_req[1]),
    .clm_op       (clm_op[1]),
    .clm_tag      (clm_tag[1]),
    .clm_kind     (clm_kind[1]),
    .clm_ts       (clm_ts[1]),
    .clm_bin      (clm_bin[1]),
    .clm_coarse   (clm_coarse[1]),
    .clm_ack      (clm_ack[1]),
    .clm_grant    (clm_grant[1]),
    .clm_ctx      (clm_ctx[1]),
    .est_valid    (est_valid[1]),
    .est_tag      (est_tag[1]),
    .est_ctx      (est_ctx[1]),
    .est_final    (est_final[1]),
    .est_result   (est_result[1]),
    .est_cycles   (est_cycles[1]),
    .est_ack      (est_ack[1]),
    .cfg_cand_max (lane_cand_max_q[1]),
    .bist_mode    (lane_mode_q[1]),
    .bist_men     (lane_men_q[1]),
    .bist_wen     (lane_wen_q[1]),
    .bist_ren     (lane_ren_q[1]),
    .bist_addr    (lane_addr_q[1]),
    .bist_pattern (lane_pattern_q[1]),
    .bist_check   (lane_check_q[1]),
    .bist_clear   (lane_clear_q[1]),
    .bist_fail    (lane_fail[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  feb_lane u_lane2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .win_valid    (win_valid[2]),
    .win_first    (win_first[2]),
    .win_data     (win_data[2]),
    .win_credit   (win_credit[2]),
    .clm_req      (clm_req[2]),
    .clm_op       (clm_op[2]),
    .clm_tag      (clm_tag[2]),
    .clm_kind     (clm_kind[2]),
    .clm_ts       (clm_ts[2]),
    .clm_bin      (clm_bin[2]),
    .clm_coarse   (clm_coarse[2]),
    .clm_ack      (clm_ack[2]),
    .clm_grant    (clm_grant[2]),
    .clm_ctx      (clm_ctx[2]),
    .est_valid    (est_valid[2]),
    .est_tag      (est_tag[2]),
    .est_ctx      (est_ctx[2]),
    .est_final    (est_final[2]),
    .est_result   (est_result[2]),
    .est_cycles   (est_cycles[2]),
    .est_ack      (est_ack[2]),
    .cfg_cand_max (lane_cand_max_q[2]),
    .bist_mode    (lane_mode_q[2]),
    .bist_men     (lane_men_q[2]),
    .bist_wen     (lane_wen_q[2]),
    .bist_ren     (lane_ren_q[2]),
    .bist_addr    (lane_addr_q[2]),
    .bist_pattern (lane_pattern_q[2]),
    .bist_check   (lane_check_q[2]),
    .bist_clear   (lane_clear_q[2]),
    .bist_fail    (lane_fail[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  feb_lane u_lane3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .win_valid    (win_valid[3]),
    .win_first    (win_first[3]),
    .win_data     (win_data[3]),
    .win_credit   (win_credit[3]),
    .clm_req      (clm_req[3]),
    .clm_op       (clm_op[3]),
    .clm_tag      (clm_tag[3]),
    .clm_kind     (clm_kind[3]),
    .clm_ts       (clm_ts[3]),
    .clm_bin      (clm_bin[3]),
    .clm_coarse   (clm_coarse[3]),
    .clm_ack      (clm_ack[3]),
    .clm_grant    (clm_grant[3]),
    .clm_ctx      (clm_ctx[3]),
    .est_valid    (est_valid[3]),
    .est_tag      (est_tag[3]),
    .est_ctx      (est_ctx[3]),
    .est_final    (est_final[3]),
    .est_result   (est_result[3]),
    .est_cycles   (est_cycles[3]),
    .est_ack      (est_ack[3]),
    .cfg_cand_max (lane_cand_max_q[3]),
    .bist_mode    (lane_mode_q[3]),
    .bist_men     (lane_men_q[3]),
    .bist_wen     (lane_wen_q[3]),
    .bist_ren     (lane_ren_q[3]),
    .bist_addr    (lane_addr_q[3]),
    .bist_pattern (lane_pattern_q[3]),
    .bist_check   (lane_check_q[3]),
    .bist_clear   (lane_clear_q[3]),
    .bist_fail    (lane_fail[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[43:32] = '0;

  // register port and core registers
  feb_ahb_port u_ahb_port (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_ready (reg_ready),
    .reg_rdata (reg_rdata)
  );

  feb_core_regs #(
    .CLAIM_ENTRIES (CLAIM_ENTRIES)
  ) u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_ready         (reg_ready),
    .reg_rdata         (reg_rdata),
    .cfg_claim_tol     (cfg_claim_tol),
    .cfg_track_tol     (cfg_track_tol),
    .cfg_cand_max      (cfg_cand_max),
    .free_entries      (free_entries),
    .evt_drop_tag      (evt_drop_tag),
    .evt_drop_start    (evt_drop_start),
    .evt_drop_inactive (evt_drop_inactive),
    .evt_drop_short    (evt_drop_short),
    .evt_drop_long     (evt_drop_long),
    .evt_window        (evt_window),
    .evt_window_cycles (evt_window_cycles),
    .evt_estimate      (evt_estimate)
  );

  // test access port and memory bist
  feb_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .test_mode       (test_mode),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .bist_req        (bist_req),
    .bist_background (bist_background),
    .bist_ack        (bist_ack),
    .bist_run        (bist_run),
    .bist_refused    (bist_refused),
    .bist_result     (bist_result)
  );

  feb_mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_req          (bist_req),
    .bist_background   (bist_background),
    .bist_ack          (bist_ack),
    .bist_run          (bist_run),
    .bist_refused      (bist_refused),
    .bist_result       (bist_result),
    .func_stop         (func_stop),
    .func_clear        (func_clear),
    .ring_bist_en      (ring_bist_en),
    .ring_bist_wr_men  (ring_bist_wr_men),
    .ring_bist_wr_addr (ring_bist_wr_addr),
    .ring_bist_wr_data (ring_bist_wr_data),
    .ring_bist_rd_men  (ring_bist_rd_men),
    .ring_bist_rd_addr (ring_bist_rd_addr),
    .ring_rd_data      (slot_data),
    .lane_bist_mode    (lane_bist_mode),
    .lane_bist_men     (lane_bist_men),
    .lane_bist_wen     (lane_bist_wen),
    .lane_bist_ren     (lane_bist_ren),
    .lane_bist_addr    (lane_bist_addr),
    .lane_bist_pattern (lane_bist_pattern),
    .lane_bist_check   (lane_bist_check),
    .lane_bist_clear   (lane_bist_clear),
    .lane_bist_fail    (lane_bist_fail)
  );

endmodule
