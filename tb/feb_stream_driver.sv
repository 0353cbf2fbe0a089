`timescale 1ns / 1ps

module feb_stream_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        s_valid,
  output logic [39:0] s_data,
  input  logic        s_ready
);

  import feb_tb_pkg::*;

  localparam int MAX_BEATS = 1 << 17;

  logic [39:0] beats [MAX_BEATS];
  int beat_count = 0;

  int gap_percent = 0;
  bit sending = 0;
  bit abort = 0;
  bit armed = 0;
  longint cycle = 0;

  // acceptance record of the current send
  int     accepted = 0;
  longint first_header_cycle = -1;
  longint last_accept_cycle = -1;
  logic [27:0] start_key [$];
  longint      start_cycle [$];

  // outcome of the header checks as read from the stream
  int parsed_drop_tag;
  int parsed_drop_start;
  int parsed_drop_inactive;
  int parsed_drop_short;
  int parsed_drop_long;
  int parsed_windows;
  int parsed_free;

  // fewest free entries over the stream: after beat fewest_free_at, until beat fewest_free_until
  // frees one
  int          fewest_free;
  int          fewest_free_at;
  int          fewest_free_until;
  logic [31:0] parsed_high_tags;

  initial begin
    s_valid = 1'b0;
    s_data  = '0;
  end

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge rst_n) begin
    armed = 1;
  end

  // no beat moves while the core is in reset
  always @(negedge clk) begin
    #1;
    if (rst_n === 1'b0 && s_ready !== 1'b0) begin
      fail($sformatf("s_ready is %b while rst_n is low", s_ready));
    end else if (armed && rst_n === 1'b1 && s_ready !== 1'b0 && s_ready !== 1'b1) begin
      fail($sformatf("s_ready is %b after reset", s_ready));
    end
  end

  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = 'x;
    end
    $readmemh(path, beats);
    beat_count = count;
    for (int i = 0; i < count; i++) begin
      if ($isunknown(beats[i])) begin
        fail($sformatf("%s has no beat %0d", path, i));
        beat_count = i;
        break;
      end
    end
    parse();
  endtask

  // header checks in stream order; a release-pending entry is taken as freed before a later start
  function automatic void parse();
    int          entry_state [32];
    bit          window_open;
    int          window_samples;
    bit          long_counted;
    logic [39:0] beat;
    logic [1:0]  kind;
    logic [4:0]  tag;
    int          free;

    parsed_drop_tag      = 0;
    parsed_drop_start    = 0;
    parsed_drop_inactive = 0;
    parsed_drop_short    = 0;
    parsed_drop_long     = 0;
    parsed_windows       = 0;
    for (int i = 0; i < 32; i++) begin
      entry_state[i] = 0;
    end
    window_open    = 0;
    window_samples = 0;
    long_counted   = 0;
    free              = CLAIM_ENTRIES;
    fewest_free       = CLAIM_ENTRIES;
    fewest_free_at    = -1;
    fewest_free_until = beat_count;
    parsed_high_tags  = '0;

    for (int i = 0; i < beat_count; i++) begin
      beat = beats[i];
      if (!beat[39]) begin
        if (window_open) begin
          if (window_samples < 512) begin
            window_samples++;
            if (window_samples == 512) begin
              parsed_windows++;
            end
          end else if (!long_counted) begin
            parsed_drop_long++;
            long_counted = 1;
          end
        end
        continue;
      end

      if (window_open && window_samples < 512) begin
        parsed_drop_short++;
      end
      window_open    = 0;
      window_samples = 0;
      long_counted   = 0;
      kind = beat[38:37];
      tag  = beat[36:32];
      if (int'(tag) >= CLAIM_ENTRIES) begin
        parsed_drop_tag++;
        parsed_high_tags[tag] = 1'b1;
      end else if (kind == 2'd0) begin
        if (entry_state[tag] == 1) begin
          parsed_drop_start++;
        end else begin
          entry_state[tag] = 1;
          window_open      = 1;
          free--;
          if (free < fewest_free) begin
            fewest_free       = free;
            fewest_free_at    = i;
            fewest_free_until = beat_count;
          end
        end
      end else if (entry_state[tag] != 1) begin
        parsed_drop_inactive++;
      end else if (kind == 2'd3) begin
        entry_state[tag] = 2;
        free++;
        if (fewest_free_at >= 0 && fewest_free_until == beat_count && free == fewest_free + 1) begin
          fewest_free_until = i;
        end
      end else begin
        window_open = 1;
      end
    end

    parsed_free = 0;
    for (int i = 0; i < CLAIM_ENTRIES; i++) begin
      if (entry_state[i] != 1) begin
        parsed_free++;
      end
    end
  endfunction

  function automatic void clear_record();
    accepted           = 0;
    first_header_cycle = -1;
    last_accept_cycle  = -1;
    start_key.delete();
    start_cycle.delete();
  endfunction

  function automatic longint start_of(input logic [27:0] key);
    for (int i = 0; i < start_key.size(); i++) begin
      if (start_key[i] == key) begin
        return start_cycle[i];
      end
    end
    return -1;
  endfunction

  // beats first to last - 1; a beat on offer stays until it is taken
  task automatic send(input int first, input int last);
    int   index;
    bit   offered;
    logic ready;

    sending = 1;
    abort   = 0;
    index   = first;
    offered = 0;
    clear_record();
    forever begin
      @(negedge clk);
      if (abort) begin
        break;
      end
      if (!offered) begin
        if (index >= last) begin
          break;
        end
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          s_valid = 1'b0;
          s_data  = 40'({$urandom, $urandom});
          continue;
        end
        s_valid = 1'b1;
        s_data  = beats[index];
        offered = 1;
      end
      #1;
      ready = s_ready;
      @(posedge clk);
      if (ready === 1'b1 && rst_n === 1'b1) begin
        if (beats[index][39]) begin
          if (first_header_cycle < 0) begin
            first_header_cycle = cycle;
          end
          if (beats[index][38:37] == 2'd0 && start_of({beats[index][36:32], beats[index][31:9]}) < 0) begin
            start_key.push_back({beats[index][36:32], beats[index][31:9]});
            start_cycle.push_back(cycle);
          end
        end
        last_accept_cycle = cycle;
        accepted++;
        index++;
        offered = 0;
      end
    end
    s_valid = 1'b0;
    sending = 0;
  endtask

  // stop a send at the next falling edge
  task automatic stop();
    if (sending) begin
      abort = 1;
      wait (!sending);
    end
    abort = 0;
  endtask

endmodule
