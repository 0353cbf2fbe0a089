`timescale 1ns / 1ps

module feb_tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  import feb_tb_pkg::*;

  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE    = 1;
  localparam int SELECT_DR        = 2;
  localparam int CAPTURE_DR       = 3;
  localparam int SHIFT_DR         = 4;
  localparam int EXIT1_DR         = 5;
  localparam int PAUSE_DR         = 6;
  localparam int EXIT2_DR         = 7;
  localparam int UPDATE_DR        = 8;
  localparam int SELECT_IR        = 9;
  localparam int CAPTURE_IR       = 10;
  localparam int SHIFT_IR         = 11;
  localparam int EXIT1_IR         = 12;
  localparam int PAUSE_IR         = 13;
  localparam int EXIT2_IR         = 14;
  localparam int UPDATE_IR        = 15;

  int state = TEST_LOGIC_RESET;
  bit known = 0;
  int ones = 0;
  bit busy = 0;
  bit abort = 0;
  int capture_dr_count = 0;
  int exit1_dr_count = 0;
  realtime exit1_dr_time = 0;
  int update_dr_count = 0;
  realtime update_dr_time = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic int next_state(int current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // controller model and tdo_en check
  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      state = TEST_LOGIC_RESET;
      known = 1;
      ones = 0;
    end else begin
      if (known && tdo_en !== ((state == SHIFT_DR) || (state == SHIFT_IR))) begin
        fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, state));
      end
      ones = tms ? ones + 1 : 0;
      if (ones >= 5) begin
        known = 1;
      end
      state = next_state(state, tms);
      if (state == CAPTURE_DR) begin
        capture_dr_count++;
      end
      if (state == EXIT1_DR) begin
        exit1_dr_count++;
        exit1_dr_time = $realtime;
      end
    end
  end

  always @(posedge tck) begin
    if (trst_n === 1'b0 && tdo_en !== 1'b0) begin
      fail($sformatf("tdo_en is %b while trst_n is low", tdo_en));
    end
  end

  always @(negedge tck) begin
    if (trst_n === 1'b1 && state == UPDATE_DR) begin
      update_dr_time = $realtime;
      update_dr_count++;
    end
  end

  // trst_n acts at once
  always @(negedge trst_n) begin
    if (busy) begin
      abort = 1;
    end
    tms = 1'b1;
    #1;
    if (tdo_en !== 1'b0) begin
      fail($sformatf("tdo_en is %b 1 ns after trst_n fell", tdo_en));
    end
  end

  // one TCK cycle: drive after the falling edge, sample tdo before the rising edge
  task automatic step(input bit mode, input bit data_in, output bit data_out);
    data_out = 1'b0;
    if (abort) begin
      return;
    end
    @(negedge tck);
    if (abort) begin
      return;
    end
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    #1;
  endtask

  task automatic move(input bit mode);
    bit unused;
    step(mode, 1'b0, unused);
  endtask

  // drive at once, for the first edge after trst_n rises
  task automatic step_now(input bit mode);
    tms = mode;
    tdi = 1'b0;
    @(posedge tck);
    #1;
  endtask

  task automatic reset_by_tms();
    busy = 1;
    repeat (5) move(1'b1);
    busy = 0;
  endtask

  task automatic go_idle();
    busy = 1;
    if (state == TEST_LOGIC_RESET) begin
      move(1'b0);
    end else if (state != RUN_TEST_IDLE) begin
      repeat (5) move(1'b1);
      move(1'b0);
    end
    busy = 0;
  endtask

  // scan a register from Run-Test/Idle back to Run-Test/Idle; pause_after > 0 takes a
  // detour through Pause after that many bits
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      input int pause_after, output logic [63:0] data_out);
    bit bit_out;
    busy = 1;
    data_out = '0;
    if (state != RUN_TEST_IDLE && !abort) begin
      fail($sformatf("TAP scan started in state %0d", state));
    end
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step((i == length - 1) || (i == pause_after - 1), data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
    busy = 0;
  endtask

  // any TMS sequence, bit 0 first, with tdo sampled before every rising edge
  task automatic walk(input int length, input logic [63:0] modes, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    bit bit_out;
    busy = 1;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(modes[i], data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    busy = 0;
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] data_out;
    scan(1'b1, 4, {60'b0, code}, 0, data_out);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, 0, data_out);
  endtask

endmodule
