`timescale 1ns / 1ps

module feb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import feb_tb_pkg::*;

  localparam int DEPTH      = 16;
  localparam int WAIT_LIMIT = 400;

  logic        request_select [DEPTH];
  logic        request_write  [DEPTH];
  logic [31:0] request_addr   [DEPTH];
  logic [2:0]  request_size   [DEPTH];
  logic [31:0] request_wdata  [DEPTH];
  logic [31:0] result_rdata   [DEPTH];
  int          result_status  [DEPTH];
  int          result_waits   [DEPTH];
  realtime     result_sampled [DEPTH];
  realtime     request_from   [DEPTH];
  int          request_count = 0;

  bit busy = 0;
  bit reset_seen = 0;
  bit armed = 0;
  int address_count = 0;
  int transfer_count = 0;
  realtime address_time = 0;
  realtime sampled_time = 0;

  // address phases are driven on the falling hclk edge, or this long after the rising edge
  realtime drive_after = 0;

  initial begin
    drive_idle();
    hwdata = '0;
  end

  always @(negedge hresetn) begin
    if (busy) begin
      reset_seen = 1;
    end
    htrans = 2'b00;
  end

  always @(posedge hresetn) begin
    armed = 1;
  end

  // slave outputs in reset and between transfers
  always @(negedge hclk) begin
    #1;
    if (hresetn === 1'b0) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      end
    end else if (armed && !busy) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b with no transfer in progress", hreadyout, hresp));
      end
    end
  end

  task automatic wait_drive_point();
    if (drive_after > 0) begin
      @(posedge hclk);
      #(drive_after);
    end else begin
      @(negedge hclk);
    end
  endtask

  task automatic drive_idle();
    hsel      = 1'($urandom);
    htrans    = 2'b00;
    haddr     = $urandom;
    hwrite    = 1'($urandom);
    hsize     = 3'($urandom);
    hburst    = 3'($urandom);
    hprot     = 4'($urandom);
    hmastlock = 1'($urandom);
  endtask

  task automatic drive_address(input int index);
    hsel      = request_select[index];
    htrans    = 2'b10;
    haddr     = request_addr[index];
    hwrite    = request_write[index];
    hsize     = request_size[index];
    hburst    = 3'b000;
    hprot     = 4'($urandom);
    hmastlock = 1'b0;
  endtask

  task automatic acquire();
    while (busy) begin
      @(negedge hclk);
    end
    busy = 1;
    request_count = 0;
  endtask

  task automatic add(input bit select, input bit write, input logic [31:0] addr,
                     input logic [2:0] size, input logic [31:0] wdata);
    request_select[request_count] = select;
    request_write[request_count]  = write;
    request_addr[request_count]   = addr;
    request_size[request_count]   = size;
    request_wdata[request_count]  = wdata;
    request_from[request_count]   = 0;
    request_count++;
  endtask

  // the last transfer added is driven no earlier than the given time, with idle cycles before it
  task automatic hold_until(input realtime from);
    request_from[request_count - 1] = from;
  endtask

  // pipelined transfers: the address phase of one overlaps the data phase of the one before
  task automatic execute();
    int  next_address;
    int  data_phase;
    bit  driven;
    bit  error_started;
    logic ready;
    logic response;
    logic [31:0] read_data;

    reset_seen = 0;
    for (int i = 0; i < request_count; i++) begin
      result_status[i]  = AHB_ABANDONED;
      result_waits[i]   = 0;
      result_rdata[i]   = 'x;
      result_sampled[i] = 0;
    end
    next_address  = 0;
    data_phase    = -1;
    error_started = 0;

    wait_drive_point();
    while (next_address < request_count || data_phase >= 0) begin
      if (reset_seen || hresetn !== 1'b1) begin
        break;
      end
      driven = next_address < request_count && $realtime > request_from[next_address] - 0.01;
      if (driven) begin
        drive_address(next_address);
        if (next_address == 0) begin
          address_count++;
          address_time = $realtime;
        end
      end else begin
        drive_idle();
      end
      if (data_phase >= 0 && request_write[data_phase]) begin
        hwdata = request_wdata[data_phase];
      end else begin
        hwdata = $urandom;
      end

      #1;
      ready     = hreadyout;
      response  = hresp;
      read_data = hrdata;
      if (reset_seen || hresetn !== 1'b1) begin
        break;
      end
      if (data_phase >= 0) begin
        if (ready !== 1'b1) begin
          if (ready !== 1'b0) begin
            fail($sformatf("hreadyout is %b in the data phase of 0x%08h", ready, request_addr[data_phase]));
          end
          result_waits[data_phase]++;
          if (response === 1'b1) begin
            if (error_started) begin
              fail($sformatf("ERROR with hreadyout low for two cycles at 0x%08h", request_addr[data_phase]));
            end
            error_started = 1;
          end else if (error_started) begin
            fail($sformatf("ERROR response at 0x%08h not completed in the next cycle", request_addr[data_phase]));
            error_started = 0;
          end
          if (result_waits[data_phase] > WAIT_LIMIT) begin
            fail($sformatf("no response after %0d wait states at 0x%08h", WAIT_LIMIT, request_addr[data_phase]));
            result_status[data_phase] = AHB_TIMEOUT;
            break;
          end
        end else begin
          if (response === 1'b1 && !error_started) begin
            fail($sformatf("one-cycle ERROR response at 0x%08h", request_addr[data_phase]));
          end
          if (response !== 1'b1 && error_started) begin
            fail($sformatf("ERROR response at 0x%08h ended with hresp %b", request_addr[data_phase], response));
          end
        end
      end else if (ready !== 1'b1 || response !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b before the first data phase", ready, response));
      end

      @(posedge hclk);
      if (reset_seen || hresetn !== 1'b1) begin
        break;
      end
      if (ready === 1'b1) begin
        if (data_phase >= 0) begin
          result_status[data_phase] = (response === 1'b1) ? AHB_ERROR : AHB_OKAY;
          result_rdata[data_phase]  = read_data;
          error_started = 0;
          transfer_count++;
        end
        if (driven) begin
          data_phase = next_address;
          result_sampled[next_address] = $realtime;
          next_address++;
        end else begin
          data_phase = -1;
        end
      end
      if (drive_after > 0) begin
        #(drive_after);
      end else begin
        @(negedge hclk);
      end
    end

    if (hresetn === 1'b1 && !reset_seen) begin
      drive_idle();
    end else begin
      htrans = 2'b00;
    end
    busy = 0;
  endtask

  task automatic access(input bit write, input logic [31:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output int status,
                        output int waits);
    acquire();
    add(1'b1, write, addr, size, wdata);
    execute();
    rdata        = result_rdata[0];
    status       = result_status[0];
    waits        = result_waits[0];
    sampled_time = result_sampled[0];
  endtask

  task automatic read(input logic [31:0] addr, output logic [31:0] data, output int status);
    int waits;
    access(1'b0, addr, 3'd2, '0, data, status, waits);
  endtask

  task automatic write(input logic [31:0] addr, input logic [31:0] data, output int status);
    logic [31:0] unused;
    int waits;
    access(1'b1, addr, 3'd2, data, unused, status, waits);
  endtask

endmodule
