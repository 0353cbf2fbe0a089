module feb_win_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // port registers
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [38:0] beat_data,

  // reads for the dechirp
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        released,

  // window memory pins
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [8:0]  mem_address,
  output logic [31:0] mem_din,

  // loaded window
  output logic        full,
  output logic [1:0]  kind,
  output logic [4:0]  tag,
  output logic [22:0] timestamp,
  output logic [8:0]  coarse,
  output logic        credit
);

  logic       loading_q;
  logic [8:0] count_q;
  logic       header;
  logic       sample;

  assign header = beat_valid && beat_first;
  assign sample = beat_valid && !beat_first && loading_q;

  // sample count, which moves only on a beat
  logic count_enable;
  logic clk_count;

  // the reset opens the gate, so that a reset that starts low with no falling edge still clears
  // the registers behind it in simulation
  assign count_enable = !rst_n || clear || beat_valid;

  feb_clock_gate u_cg_count (
    .clk     (clk),
    .en      (count_enable),
    .scan_en (scan_en),
    .gclk    (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      count_q <= '0;
    end else if (clear) begin
      loading_q <= 1'b0;
      count_q <= '0;
    end else if (header) begin
      loading_q <= 1'b1;
      count_q <= '0;
    end else if (sample) begin
      count_q <= count_q + 9'd1;
      if (count_q == 9'd511) begin
        loading_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      credit <= 1'b0;
    end else if (clear) begin
      full <= 1'b0;
      credit <= 1'b0;
    end else begin
      credit <= released;
      if (sample && count_q == 9'd511) begin
        full <= 1'b1;
      end
      if (released) begin
        full <= 1'b0;
      end
    end
  end

  // header of the loaded window
  logic clk_header;

  feb_clock_gate u_cg_header (
    .clk     (clk),
    .en      (header),
    .scan_en (scan_en),
    .gclk    (clk_header)
  );

  always_ff @(posedge clk_header) begin
    kind <= beat_data[38:37];
    tag <= beat_data[36:32];
    timestamp <= beat_data[31:9];
    coarse <= beat_data[8:0];
  end

  // memory pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else if (clear) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= sample || read;
      mem_wen <= sample;
      mem_ren <= read;
    end
  end

  // the read request is deep logic in the sequencer, so the address keeps its load enable
  always_ff @(posedge clk) begin
    if (sample || read) begin
      mem_address <= sample ? count_q : read_address;
    end
  end

  logic clk_din;

  feb_clock_gate u_cg_din (
    .clk     (clk),
    .en      (sample),
    .scan_en (scan_en),
    .gclk    (clk_din)
  );

  always_ff @(posedge clk_din) begin
    mem_din <= beat_data[31:0];
  end

endmodule
