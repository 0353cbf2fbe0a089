module feb_fft_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic        down_chirp,

  // window memory reads, registered at the memory by the loader
  output logic        window_read,
  output logic [8:0]  window_address,
  output logic        window_released,

  // chirp and twiddle phase
  output logic [9:0]  phase,
  output logic        negate_sin,

  // datapath control
  output logic        source_window,
  output logic        source_bank1,
  output logic        round_wide,
  output logic        a_capture,
  output logic        a_advance,
  output logic        dechirp_sum,
  input  logic [31:0] butterfly_a,
  input  logic [31:0] butterfly_b,

  // bank 0 pins
  output logic        bank0_men,
  output logic        bank0_wen,
  output logic        bank0_ren,
  output logic [8:0]  bank0_address,
  output logic [31:0] bank0_din,

  // bank 1 pins
  output logic        bank1_men,
  output logic        bank1_wen,
  output logic        bank1_ren,
  output logic [8:0]  bank1_address,
  output logic [31:0] bank1_din,

  // spectrum as stage 8 writes it
  output logic        spectrum_valid
);

  // pass 0 is the dechirp, passes 1 to 9 are the stages 0 to 8
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state_q;
  logic [3:0]  pass_q;
  logic [8:0]  count_q;
  logic        dechirp_q;
  logic        read_bank1_q;
  logic        write_bank1_q;
  logic [8:0]  span_q;
  logic [7:0]  low_mask_q;
  logic [3:0]  twiddle_shift_q;
  logic [9:0]  chirp_phase_q;
  logic [9:0]  chirp_step_q;

  // pipeline tags by age, age 0 being the read on the memory pins
  logic [4:0]  tag_valid_q;
  logic [4:0]  tag_b_q;
  logic [8:0]  tag_address_q [5];

  logic        b_pending_q;
  logic [31:0] b_data_q;
  logic [8:0]  b_address_q;

  logic        pipe_empty;
  logic        begin_pass;
  logic        finish;
  logic        issue;
  logic [3:0]  issue_pass;
  logic [3:0]  next_pass;

  assign pipe_empty = !(|tag_valid_q) && !b_pending_q;
  assign next_pass = pass_q + 4'd1;
  assign begin_pass = (state_q == IDLE && start) || (state_q == DRAIN && pipe_empty && pass_q != 4'd9);
  assign finish = state_q == DRAIN && pipe_empty && pass_q == 4'd9;
  assign issue = begin_pass || state_q == RUN;
  assign issue_pass = (state_q == IDLE) ? 4'd0 : (begin_pass ? next_pass : pass_q);

  // the pipeline has drained before the sequencer returns to IDLE, so nothing of the run group
  // moves there; pass settings change only when a pass begins, from IDLE or DRAIN
  logic run_enable;
  logic pass_enable;
  logic clk_run;
  logic clk_pass;

  // the reset opens the gate, so that a reset that starts low with no falling edge still clears
  // the registers behind it in simulation
  assign run_enable = !rst_n || clear || start || state_q != IDLE;
  assign pass_enable = !rst_n || clear || start || state_q == DRAIN;

  feb_clock_gate u_cg_run (
    .clk     (clk),
    .en      (run_enable),
    .scan_en (scan_en),
    .gclk    (clk_run)
  );

  feb_clock_gate u_cg_pass (
    .clk     (clk),
    .en      (pass_enable),
    .scan_en (scan_en),
    .gclk    (clk_pass)
  );

  // pass settings
  logic       issue_dechirp;
  logic [3:0] issue_stage;

  assign issue_dechirp = issue_pass == 4'd0;
  assign issue_stage = issue_pass - 4'd1;

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= '0;
      dechirp_q <= 1'b0;
      read_bank1_q <= 1'b0;
      write_bank1_q <= 1'b0;
      span_q <= '0;
      low_mask_q <= '0;
      twiddle_shift_q <= '0;
    end else if (clear) begin
      pass_q <= '0;
    end else if (begin_pass) begin
      pass_q <= issue_pass;
      dechirp_q <= issue_dechirp;
      read_bank1_q <= !issue_dechirp && !issue_pass[0];
      write_bank1_q <= issue_pass[0];
      span_q <= 9'd1 << issue_stage;
      low_mask_q <= 8'((9'd1 << issue_stage) - 9'd1);
      twiddle_shift_q <= 4'd9 - issue_stage;
    end
  end

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
    end else if (clear) begin
      state_q <= IDLE;
      count_q <= '0;
    end else begin
      if (issue) begin
        count_q <= begin_pass ? 9'd1 : count_q + 9'd1;
      end
      if (issue && !begin_pass && count_q == 9'd511) begin
        state_q <= DRAIN;
      end else if (begin_pass) begin
        state_q <= RUN;
      end else if (finish) begin
        state_q <= IDLE;
      end
    end
  end

  // addresses; the first read of every pass is at address 0 with phase 0
  logic [7:0] butterfly;
  logic [8:0] index_a;
  logic [8:0] read_address;
  logic [8:0] write_address;
  logic [9:0] twiddle_phase;
  logic [9:0] issue_phase;
  logic       issue_b;

  assign butterfly = count_q[8:1];
  assign index_a = {butterfly & ~low_mask_q, 1'b0} | {1'b0, butterfly & low_mask_q};
  assign twiddle_phase = 10'({1'b0, butterfly & low_mask_q} << twiddle_shift_q);

  always_comb begin
    if (begin_pass) begin
      read_address = '0;
      write_address = '0;
      issue_phase = '0;
      issue_b = issue_dechirp;
    end else if (dechirp_q) begin
      read_address = count_q;
      write_address = {<<{count_q}};
      issue_phase = chirp_phase_q;
      issue_b = 1'b1;
    end else begin
      read_address = count_q[0] ? (index_a | span_q) : index_a;
      write_address = index_a;
      issue_phase = twiddle_phase;
      issue_b = count_q[0];
    end
  end

  // chirp phase (n*n + 512*n) mod 1024 by differences; it moves only in the dechirp pass, whose
  // first step comes with start
  logic chirp_enable;
  logic clk_chirp;

  assign chirp_enable = start || (state_q == RUN && dechirp_q);

  feb_clock_gate u_cg_chirp (
    .clk     (clk),
    .en      (chirp_enable),
    .scan_en (scan_en),
    .gclk    (clk_chirp)
  );

  always_ff @(posedge clk_chirp) begin
    if (issue && issue_dechirp) begin
      chirp_phase_q <= begin_pass ? 10'd513 : chirp_phase_q + chirp_step_q;
      chirp_step_q <= begin_pass ? 10'd515 : chirp_step_q + 10'd2;
    end
  end

  always_ff @(posedge clk_run) begin
    phase <= issue_phase;
    negate_sin <= !(issue_dechirp && down_chirp);
  end

  assign window_read = issue && issue_dechirp;
  assign window_address = read_address;

  // tags
  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_b_q <= '0;
    end else if (clear) begin
      tag_valid_q <= '0;
      tag_b_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[3:0], issue};
      tag_b_q <= {tag_b_q[3:0], issue && issue_b};
    end
  end

  always_ff @(posedge clk_run) begin
    tag_address_q[0] <= write_address;
    for (int age = 1; age < 5; age++) begin
      tag_address_q[age] <= tag_address_q[age - 1];
    end
  end

  assign source_window = dechirp_q;
  assign source_bank1 = read_bank1_q;
  assign round_wide = dechirp_q;
  assign a_capture = tag_valid_q[2] && !tag_b_q[2];
  assign a_advance = tag_b_q[3];
  assign dechirp_sum = dechirp_q;

  // writes: A or the dechirp sample after cycle 4, B one cycle later
  logic        write_a;
  logic        write_any;
  logic [8:0]  write_pin_address;
  logic [31:0] write_pin_data;

  assign write_a = tag_b_q[4];
  assign write_any = write_a || b_pending_q;
  assign write_pin_address = write_a ? tag_address_q[4] : b_address_q;
  assign write_pin_data = write_a ? butterfly_a : b_data_q;

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      b_pending_q <= 1'b0;
    end else if (clear) begin
      b_pending_q <= 1'b0;
    end else begin
      b_pending_q <= write_a && !dechirp_q;
    end
  end

  // B of the dechirp is never written, so the dechirp leaves it alone
  logic b_enable;
  logic clk_b;

  assign b_enable = write_a && !dechirp_q;

  feb_clock_gate u_cg_b (
    .clk     (clk),
    .en      (b_enable),
    .scan_en (scan_en),
    .gclk    (clk_b)
  );

  always_ff @(posedge clk_b) begin
    b_data_q <= butterfly_b;
    b_address_q <= tag_address_q[4] | span_q;
  end

  // bank pins, each driven straight from its own flops
  logic read0;
  logic read1;
  logic write0;
  logic write1;

  assign read0 = issue && !issue_dechirp && issue_pass[0];
  assign read1 = issue && !issue_dechirp && !issue_pass[0];
  assign write0 = write_any && !write_bank1_q;
  assign write1 = write_any && write_bank1_q;

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      bank0_men <= 1'b0;
      bank0_wen <= 1'b0;
      bank0_ren <= 1'b0;
      bank1_men <= 1'b0;
      bank1_wen <= 1'b0;
      bank1_ren <= 1'b0;
      spectrum_valid <= 1'b0;
    end else if (clear) begin
      bank0_men <= 1'b0;
      bank0_wen <= 1'b0;
      bank0_ren <= 1'b0;
      bank1_men <= 1'b0;
      bank1_wen <= 1'b0;
      bank1_ren <= 1'b0;
      spectrum_valid <= 1'b0;
    end else begin
      bank0_men <= read0 || write0;
      bank0_wen <= write0;
      bank0_ren <= read0;
      bank1_men <= read1 || write1;
      bank1_wen <= write1;
      bank1_ren <= read1;
      spectrum_valid <= write1 && pass_q == 4'd9;
    end
  end

  always_ff @(posedge clk_run) begin
    if (read0 || write0) begin
      bank0_address <= write0 ? write_pin_address : read_address;
    end
    if (read1 || write1) begin
      bank1_address <= write1 ? write_pin_address : read_address;
    end
  end

  // write data, each bank taking it in about half the passes
  logic clk_din0;
  logic clk_din1;

  feb_clock_gate u_cg_din0 (
    .clk     (clk),
    .en      (write0),
    .scan_en (scan_en),
    .gclk    (clk_din0)
  );

  feb_clock_gate u_cg_din1 (
    .clk     (clk),
    .en      (write1),
    .scan_en (scan_en),
    .gclk    (clk_din1)
  );

  always_ff @(posedge clk_din0) begin
    bank0_din <= write_pin_data;
  end

  always_ff @(posedge clk_din1) begin
    bank1_din <= write_pin_data;
  end

  // the butterfly loop, from the read of b to the write of B, takes at most six cycles
  logic       b_read;
  logic [8:0] read_pin_address;
  logic       write_pin;
  logic [8:0] written_address;

  assign b_read = tag_b_q[0] && !dechirp_q;
  assign read_pin_address = read_bank1_q ? bank1_address : bank0_address;
  assign write_pin = write_bank1_q ? (bank1_men && bank1_wen) : (bank0_men && bank0_wen);
  assign written_address = write_bank1_q ? bank1_address : bank0_address;

`ifndef SYNTHESIS
  // clk edges since the reset, so that no assertion compares with a value from before it
  logic [2:0] a_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_edges <= '0;
    end else if (a_edges != 3'd7) begin
      a_edges <= a_edges + 3'd1;
    end
  end

  a_butterfly_loop: assert property (@(posedge clk) disable iff (!rst_n || clear)
    a_edges >= 3'd6 && $past(b_read, 6) && !$past(clear, 1) && !$past(clear, 2) && !$past(clear, 3) && !$past(clear, 4) && !$past(clear, 5)
    |-> write_pin && written_address == $past(read_pin_address, 6));
`endif

  a_bank_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(read0 && write0) && !(read1 && write1));

  // window memory free after the last dechirp read
  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      window_released <= 1'b0;
    end else if (clear) begin
      window_released <= 1'b0;
    end else begin
      window_released <= issue && issue_dechirp && !begin_pass && count_q == 9'd511;
    end
  end

endmodule
