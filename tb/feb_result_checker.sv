`timescale 1ns / 1ps

module feb_result_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m_valid,
  output logic        m_ready,
  input  logic [63:0] m_data,
  input  logic        m_last
);

  import feb_tb_pkg::*;

  localparam int MAX_ESTIMATES = 256;

  // m_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;
  localparam int READY_LOW    = 3;

  logic [127:0] expected [MAX_ESTIMATES];
  int     expected_count = 0;
  int     seen [MAX_ESTIMATES];
  longint offer_cycle [MAX_ESTIMATES];

  int ready_mode    = READY_ALWAYS;
  int stall_percent = 0;
  bit withdraw_allowed = 0;
  bit armed = 0;

  longint cycle = 0;
  int     received = 0;
  int     unexpected = 0;
  longint last_offer_cycle = -1;
  int     beats_offered = 0;

  // handshake state
  bit          second_beat = 0;
  logic [63:0] first_beat;
  longint      first_offer;
  bit          offer_open = 0;
  longint      offer_start;
  bit          holding = 0;
  logic [63:0] held_data;
  logic        held_last;
  int          phase_left = 0;
  bit          phase_high = 1;

  initial begin
    m_ready = 1'b1;
  end

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge rst_n) begin
    armed = 1;
  end

  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_ESTIMATES; i++) begin
      expected[i] = 'x;
    end
    $readmemh(path, expected);
    expected_count = count;
    for (int i = 0; i < count; i++) begin
      if ($isunknown(expected[i])) begin
        fail($sformatf("%s has no estimate %0d", path, i));
        expected_count = i;
        break;
      end
    end
    new_epoch();
  endtask

  function automatic void new_epoch();
    for (int i = 0; i < MAX_ESTIMATES; i++) begin
      seen[i]        = 0;
      offer_cycle[i] = -1;
    end
    received         = 0;
    unexpected       = 0;
    last_offer_cycle = -1;
  endfunction

  function automatic void match(input logic [63:0] beat0, input logic [63:0] beat1, input longint offered);
    int found;
    found = -1;
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][127:123] == beat0[63:59] && expected[i][111:89] == beat0[47:25]) begin
        if (found < 0 || (seen[found] != 0 && seen[i] == 0)) begin
          found = i;
        end
      end
    end
    received++;
    last_offer_cycle = offered;
    if (found < 0) begin
      unexpected++;
      fail($sformatf("unexpected estimate tag %0d ts0 0x%06h: %016h %016h",
                     beat0[63:59], beat0[47:25], beat0, beat1));
      return;
    end
    if (seen[found] != 0) begin
      fail($sformatf("estimate tag %0d ts0 0x%06h delivered again", beat0[63:59], beat0[47:25]));
    end else if ({beat0, beat1} !== expected[found]) begin
      fail($sformatf("estimate tag %0d ts0 0x%06h: expected %032h seen %016h%016h",
                     beat0[63:59], beat0[47:25], expected[found], beat0, beat1));
    end
    seen[found]++;
    offer_cycle[found] = offered;
  endfunction

  // every expected estimate exactly once, nothing cut short
  function automatic int finish_epoch(input bit complete);
    int missing;
    missing = 0;
    if (complete) begin
      for (int i = 0; i < expected_count; i++) begin
        if (seen[i] == 0) begin
          missing++;
          fail($sformatf("estimate tag %0d ts0 0x%06h never delivered",
                         expected[i][127:123], expected[i][111:89]));
        end
      end
    end
    if (second_beat) begin
      fail("an estimate stopped after its first beat");
    end
    return missing;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(99) >= stall_percent;
      READY_LONG: begin
        if (phase_left <= 0) begin
          phase_high = !phase_high;
          phase_left = phase_high ? $urandom_range(1500, 20) : $urandom_range(6000, 2000);
        end
        phase_left--;
        return phase_high && ($urandom_range(99) >= stall_percent);
      end
      default: return 1'b0;
    endcase
  endfunction

  always begin
    logic        valid;
    logic [63:0] data;
    logic        last;
    logic        ready;

    @(negedge clk);
    m_ready = next_ready();
    #1;
    valid = m_valid;
    data  = m_data;
    last  = m_last;
    ready = m_ready;
    if (rst_n === 1'b0 && valid !== 1'b0) begin
      fail($sformatf("m_valid is %b while rst_n is low", valid));
    end
    @(posedge clk);

    if (rst_n !== 1'b1) begin
      second_beat = 0;
      offer_open  = 0;
      holding     = 0;
    end else begin
      if (armed && valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("m_valid is %b after reset", valid));
      end
      if (holding && !withdraw_allowed) begin
        if (valid !== 1'b1) begin
          fail("m_valid fell before m_ready was seen");
        end else if (data !== held_data || last !== held_last) begin
          fail($sformatf("result beat changed while waiting: %016h last %b became %016h last %b",
                         held_data, held_last, data, last));
        end
      end
      if (withdraw_allowed) begin
        second_beat = 0;
        offer_open  = 0;
      end
      holding   = (valid === 1'b1) && !ready;
      held_data = data;
      held_last = last;

      if (valid === 1'b1) begin
        if (!offer_open && !second_beat) begin
          offer_open  = 1;
          offer_start = cycle;
          beats_offered++;
        end
        if (ready) begin
          if (!second_beat) begin
            if (last !== 1'b0) begin
              fail($sformatf("m_last is %b on the first beat %016h", last, data));
            end
            first_beat  = data;
            first_offer = offer_start;
            offer_open  = 0;
            second_beat = 1;
          end else begin
            if (last !== 1'b1) begin
              fail($sformatf("m_last is %b on the second beat %016h", last, data));
            end
            second_beat = 0;
            match(first_beat, data, first_offer);
          end
        end
      end
    end
  end

endmodule
