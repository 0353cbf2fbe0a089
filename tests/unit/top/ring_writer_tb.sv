`timescale 1ns / 1ps

module ring_writer_tb;

  parameter int CLAIM_ENTRIES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic func_stop = 1'b0;
  logic func_clear = 1'b0;

  always #4.255 clk = ~clk;

  // sample stream
  logic        s_valid = 1'b0;
  logic        s_ready;
  logic [39:0] s_data = '0;

  // writer to ring and claim table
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

  // reader standing in for the dispatcher
  logic             send_valid = 1'b0;
  logic [1:0]       send_slot = '0;
  logic             done_valid = 1'b0;
  logic [1:0]       done_slot = '0;
  logic             rd_valid = 1'b0;
  logic [1:0]       rd_slot = '0;
  logic [8:0]       rd_addr = '0;
  logic [3:0]       slot_free;
  logic [3:0]       slot_filling;
  logic [3:0]       slot_complete;
  logic [3:0][38:0] slot_header;
  logic [3:0][3:0]  slot_older;
  logic [3:0][31:0] slot_data;
  logic [3:0][31:0] bist_rd_data;

  // claim table lane side
  logic [3:0]        clm_ack;
  logic [3:0]        clm_grant;
  logic [3:0][127:0] clm_ctx;
  logic [3:0]        est_valid = '0;
  logic [3:0][4:0]   est_tag = '0;
  logic [3:0]        est_ack;
  logic              push_valid;
  logic [102:0]      push_estimate;
  logic [5:0]        free_entries;
  logic              evt_window;
  logic [15:0]       evt_window_cycles;

  feb_ring_writer #(.CLAIM_ENTRIES(CLAIM_ENTRIES)) u_writer (.*);

  feb_ring u_ring (
    .scan_en           (1'b0),
    .ring_bist_en      (1'b0),
    .ring_bist_wr_men  (1'b0),
    .ring_bist_wr_addr ('0),
    .ring_bist_wr_data ('0),
    .ring_bist_rd_men  (1'b0),
    .ring_bist_rd_addr ('0),
    .*
  );

  feb_claim_table #(.CLAIM_ENTRIES(CLAIM_ENTRIES)) u_table (
    .cfg_claim_tol (4'd1),
    .cfg_track_tol (4'd3),
    .clm_req       ('0),
    .clm_op        ('0),
    .clm_tag       ('0),
    .clm_kind      ('0),
    .clm_ts        ('0),
    .clm_bin       ('0),
    .clm_coarse    ('0),
    .est_ctx       ('0),
    .est_final     ('0),
    .est_result    ('0),
    .est_cycles    ('0),
    .push_room     (1'b1),
    .*
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // reference: the beats, and what the interface says must come of them
  logic [39:0] beats [$];
  logic [38:0] expected_header [$];
  logic [31:0] expected_samples [$];
  int expected_drops [5];
  logic [31:0] tag_active;
  bit model_open;
  bit model_armed;
  int model_count;
  logic [38:0] model_header;
  logic [31:0] model_samples [$];

  function automatic void model_beat(input logic [39:0] beat);
    logic [4:0] tag;
    logic [1:0] kind;
    if (!beat[39]) begin
      if (model_open) begin
        model_samples.push_back(beat[31:0]);
        if (model_samples.size() == 512) begin
          model_open = 0;
          model_armed = 1;
          expected_header.push_back(model_header);
          foreach (model_samples[index]) expected_samples.push_back(model_samples[index]);
        end
      end else if (model_armed) begin
        expected_drops[4]++;
        model_armed = 0;
      end
      return;
    end
    model_armed = 0;
    if (model_open) begin
      expected_drops[3]++;
      model_open = 0;
    end
    kind = beat[38:37];
    tag = beat[36:32];
    if (32'(tag) >= CLAIM_ENTRIES) begin
      expected_drops[0]++;
    end else if (kind == 2'd3) begin
      if (tag_active[tag]) tag_active[tag] = 1'b0;
      else expected_drops[2]++;
    end else if (kind == 2'd0 && tag_active[tag]) begin
      expected_drops[1]++;
    end else if (kind != 2'd0 && !tag_active[tag]) begin
      expected_drops[2]++;
    end else begin
      tag_active[tag] = 1'b1;
      model_open = 1;
      model_header = beat[38:0];
      model_samples.delete();
    end
  endfunction

  function automatic void add(input logic [39:0] beat);
    beats.push_back(beat);
    model_beat(beat);
  endfunction

  function automatic void add_header(input int kind, input int tag, input int ts, input int coarse);
    add({1'b1, 2'(kind), 5'(tag), 23'(ts), 9'(coarse)});
  endfunction

  function automatic void add_samples(input int count);
    repeat (count) add({1'b0, 7'($urandom), 32'($urandom)});
  endfunction

  // stream driver with random gaps
  int gap_percent = 20;
  int accepted = 0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (s_valid && s_ready_seen) begin
        accepted++;
        s_valid = 1'b0;
      end
      if (!s_valid && beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
        s_data = beats.pop_front();
        s_valid = 1'b1;
      end
    end
  end

  logic s_ready_seen;
  always @(posedge clk) s_ready_seen <= s_ready;

  // reader: the oldest complete slot, 512 reads, then the window goes back to the claim table
  bit drain = 1'b1;
  int delivered = 0;

  initial begin
    forever begin
      logic [3:0] oldest;
      int slot;
      logic [38:0] header;
      logic [31:0] captured [512];
      tick();
      if (!drain || slot_complete == '0) continue;
      oldest = slot_complete;
      for (int one = 0; one < 4; one++) begin
        for (int other = 0; other < 4; other++) begin
          if (other != one && (slot_filling[other] || slot_complete[other]) && slot_older[other][one]) begin
            oldest[one] = 1'b0;
          end
        end
      end
      if (oldest == '0) continue;
      slot = 0;
      while (!oldest[slot]) slot++;
      header = slot_header[slot];
      send_valid = 1'b1;
      send_slot = 2'(slot);
      tick();
      send_valid = 1'b0;
      for (int addr = 0; addr < 512 + 3; addr++) begin
        rd_valid = addr < 512;
        rd_slot = 2'(slot);
        rd_addr = 9'(addr);
        done_valid = addr == 511;
        done_slot = 2'(slot);
        if (addr >= 3) captured[addr - 3] = slot_data[slot];
        tick();
      end
      rd_valid = 1'b0;
      done_valid = 1'b0;
      if (expected_header.size() == 0) begin
        fail("window delivered that the interface drops");
      end else begin
        logic [38:0] expected_value;
        expected_value = expected_header.pop_front();
        if (header !== expected_value) fail($sformatf("header %h, expected %h", header, expected_value));
        for (int index = 0; index < 512; index++) begin
          logic [31:0] sample;
          sample = expected_samples.pop_front();
          if (captured[index] !== sample) begin
            fail($sformatf("window %0d sample %0d is %h, expected %h", delivered, index, captured[index], sample));
          end
        end
      end
      delivered++;
      est_valid[0] = 1'b1;
      est_tag[0] = header[36:32];
      tick();
      est_valid[0] = 1'b0;
      while (!est_ack[0]) tick();
    end
  end

  // drop counters
  int drops [5];
  always @(posedge clk) begin
    drops[0] += int'(evt_drop_tag);
    drops[1] += int'(evt_drop_start);
    drops[2] += int'(evt_drop_inactive);
    drops[3] += int'(evt_drop_short);
    drops[4] += int'(evt_drop_long);
  end

  task automatic settle();
    int waited = 0;
    while ((beats.size() != 0 || s_valid || expected_header.size() != 0) && waited < 400000) begin
      tick();
      waited++;
    end
    tick(50);
    if (expected_header.size() != 0) fail($sformatf("%0d windows never delivered", expected_header.size()));
  endtask

  // every malformed case of the header table, and short and long windows
  task automatic malformed();
    add_header(0, 1, 1000, 10);
    add_samples(512);
    add_header(0, 1, 2000, 10);             // start on an active tag
    add_samples(30);                        // discarded with the dropped header
    add_header(1, 1, 1512, 11);
    add_samples(512);
    add_samples(7);                         // long, counted once
    add_header(1, 2, 1600, 5);              // window on a free tag
    add_samples(512);
    add_header(3, 2, 1700, 0);              // release on a free tag
    add_header(2, 1, 2024, 12);
    add_samples(100);                       // short
    add_header(2, 1, 2536, 13);
    add_samples(512);
    add_header(1, CLAIM_ENTRIES, 2600, 1);  // tag out of range
    add_samples(512);
    add_header(0, 31, 2700, 1);
    add_header(3, 1, 3000, 0);              // release
    add_samples(4);                         // no open window
    add_header(3, 1, 3100, 0);              // release on a release-pending or free tag
    add_header(1, 1, 3200, 0);              // window on a released tag
    add_samples(512);
    add_header(0, 1, 3300, 7);              // start again once freed
    add_samples(511);
    add_header(3, 1, 3400, 0);              // cuts the window short, then releases
    add_samples(3);
    settle();
  endtask

  // a start on a release-pending tag waits with s_ready low until the entry is freed
  int starts [32];
  always @(posedge clk) begin
    if (hdr_start) starts[hdr_tag]++;
  end

  task automatic pending_start();
    drain = 1'b0;
    add_header(0, 4, 5000, 3);
    add_samples(512);
    add_header(3, 4, 5600, 0);
    add_header(3, 4, 5700, 0);              // release on a release-pending tag
    add_header(2, 4, 5800, 3);              // window on a release-pending tag
    add_samples(512);
    add_header(0, 4, 6000, 3);
    add_samples(512);
    tick(3000);
    if (u_table.state_q[4] != 2'd2) fail("tag 4 not release-pending");
    if (starts[4] != 1) fail("start on a release-pending tag taken");
    if (s_ready) fail("s_ready high while a start waits");
    drain = 1'b1;
    settle();
    if (starts[4] != 2 || !entry_active[4]) fail("waiting start not accepted after the entry was freed");
  endtask

  // with all four slots holding windows, a header waits
  task automatic full_ring();
    drain = 1'b0;
    for (int index = 0; index < 5; index++) begin
      add_header(index == 0 ? 0 : 1, 6, 8000 + 512 * index, 9);
      add_samples(512);
    end
    tick(5000);
    if (slot_free != '0) fail("ring not full");
    if (s_ready) fail("s_ready high with a full ring and a header waiting");
    drain = 1'b1;
    add_header(3, 6, 12000, 0);
    settle();
  endtask

  // random traffic over a few tags, with drops of every kind
  task automatic random_traffic(input int items);
    int ts = 20000;
    for (int item = 0; item < items; item++) begin
      int roll;
      int tag;
      roll = $urandom_range(99);
      tag = $urandom_range(CLAIM_ENTRIES + 1);
      ts += $urandom_range(600);
      if (roll < 10) begin
        add_header(0, tag, ts, $urandom_range(511));
        add_samples(512);
      end else if (roll < 60) begin
        add_header($urandom_range(1, 2), tag, ts, $urandom_range(511));
        add_samples(512);
      end else if (roll < 68) begin
        add_header($urandom_range(2), tag, ts, $urandom_range(511));
        add_samples($urandom_range(511));
      end else if (roll < 76) begin
        add_header($urandom_range(2), tag, ts, $urandom_range(511));
        add_samples(512 + $urandom_range(1, 20));
      end else if (roll < 90) begin
        add_header(3, tag, ts, 0);
        add_samples($urandom_range(3) == 0 ? $urandom_range(5) : 0);
      end else begin
        add_samples($urandom_range(1, 4));
      end
      if (beats.size() > 20000) settle();
    end
    settle();
  endtask

  initial begin
    tag_active = '0;
    tick(3);
    rst_n = 1'b1;
    tick(3);
    malformed();
    pending_start();
    full_ring();
    gap_percent = 5;
    random_traffic(400);
    gap_percent = 50;
    random_traffic(200);
    for (int index = 0; index < 5; index++) begin
      if (drops[index] != expected_drops[index]) begin
        fail($sformatf("drop counter %0d counted %0d, expected %0d", index, drops[index], expected_drops[index]));
      end
    end
    $display("delivered %0d windows, drops tag %0d start %0d inactive %0d short %0d long %0d", delivered,
             drops[0], drops[1], drops[2], drops[3], drops[4]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
