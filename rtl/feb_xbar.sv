module feb_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             func_stop,
  input  logic             func_clear,
  // dispatcher beats, in the cycle the read is issued
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic [1:0]       beat_slot,
  input  logic [1:0]       beat_lane,
  // ring
  input  logic [3:0][38:0] slot_header,
  input  logic [3:0][31:0] slot_data,
  // lanes
  output logic [3:0]       win_valid,
  output logic [3:0]       win_first,
  output logic [3:0][39:0] win_data
);

  // the read data reaches slot_data three cycles after the read is issued
  localparam int DELAY = 3;

  logic [DELAY-1:0]      valid_q;
  logic [DELAY-1:0]      first_q;
  logic [DELAY-1:0][1:0] slot_q;
  logic [DELAY-1:0][1:0] lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (func_stop || func_clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DELAY-2:0], beat_valid};
    end
  end

  // the beat fields shift only while a beat is in the pipeline; a stage that holds no beat is
  // never read
  logic clk_pipe;

  feb_clock_gate u_cg_pipe (
    .clk     (clk),
    .en      (beat_valid | valid_q[0] | valid_q[1]),
    .scan_en (scan_en),
    .gclk    (clk_pipe)
  );

  always_ff @(posedge clk_pipe) begin
    first_q <= {first_q[DELAY-2:0], beat_first};
    slot_q <= {slot_q[DELAY-2:0], beat_slot};
    lane_q <= {lane_q[DELAY-2:0], beat_lane};
  end

  // beat select
  logic        stage_valid_q;
  logic        stage_first_q;
  logic [1:0]  stage_lane_q;
  logic [39:0] stage_data_q;
  logic        aligned_first;
  logic [1:0]  aligned_slot;

  assign aligned_first = first_q[DELAY-1];
  assign aligned_slot = slot_q[DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (func_stop || func_clear) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= valid_q[DELAY-1];
    end
  end

  logic clk_stage;

  feb_clock_gate u_cg_stage (
    .clk     (clk),
    .en      (valid_q[DELAY-1]),
    .scan_en (scan_en),
    .gclk    (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_first_q <= aligned_first;
    stage_lane_q <= lane_q[DELAY-1];
    if (aligned_first) begin
      stage_data_q <= {1'b1, slot_header[aligned_slot]};
    end else begin
      stage_data_q <= {8'd0, slot_data[aligned_slot]};
    end
  end

  // lane-facing registers; data and first drive all four lanes, valid only the addressed one
  logic        first_out_q;
  logic [39:0] data_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        win_valid[lane] <= stage_valid_q && stage_lane_q == 2'(lane) && !func_stop && !func_clear;
      end
    end
  end

  logic clk_out;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_out (
    .clk     (clk),
    .en      (stage_valid_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clk_out)
  );

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      first_out_q <= 1'b0;
    end else begin
      first_out_q <= stage_first_q;
    end
  end

  always_ff @(posedge clk_out) begin
    data_out_q <= stage_data_q;
  end

  assign win_first = {4{first_out_q}};
  assign win_data = {4{data_out_q}};

endmodule
