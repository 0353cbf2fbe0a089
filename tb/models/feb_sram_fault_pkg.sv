`ifndef FEB_SRAM_FAULT_PKG
`define FEB_SRAM_FAULT_PKG
`timescale 1ns / 1ps

package feb_sram_fault_pkg;

  typedef enum int {
    STUCK_AT,
    BRIDGE,
    DECODER
  } fault_kind_t;

  localparam int MAX_FAULTS = 16;

  // a fault acts on one word of every instance whose path holds the names of its site
  int          fault_count = 0;
  string       fault_site [MAX_FAULTS];
  int          fault_address [MAX_FAULTS];
  int          fault_bit [MAX_FAULTS];
  bit          fault_value [MAX_FAULTS];
  fault_kind_t fault_kind [MAX_FAULTS];
  int          fault_other [MAX_FAULTS];

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  // the cell reads as value
  function automatic void add_stuck_at(string site, int address, int bit_index, bit value);
    add_fault(STUCK_AT, site, address, bit_index, value);
  endfunction

  // a wired-AND short between cells bit_index and bit_index + 1; both read as the AND of the two
  function automatic void add_bridge(string site, int address, int bit_index);
    add_fault(BRIDGE, site, address, bit_index, 1'b0);
  endfunction

  // a write to address also writes other, whose stored word then changes before it is read
  function automatic void add_decoder(string site, int address, int other);
    if (other < 0 || other > 511 || other == address) begin
      $fatal(1, "SRAM decoder fault from address %0d reaches address %0d", address, other);
    end
    add_fault(DECODER, site, address, 0, 1'b0);
    fault_other[fault_count - 1] = other;
  endfunction

  function automatic void add_fault(fault_kind_t kind, string site, int address, int bit_index,
                                    bit value);
    if (fault_count == MAX_FAULTS) begin
      $fatal(1, "more than %0d SRAM faults", MAX_FAULTS);
    end
    if (address < 0 || address > 511 || bit_index < 0 || bit_index > (kind == BRIDGE ? 30 : 31)) begin
      $fatal(1, "SRAM fault at address %0d bit %0d lies outside the word", address, bit_index);
    end
    fault_kind[fault_count] = kind;
    fault_site[fault_count] = site;
    fault_address[fault_count] = address;
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value;
    fault_other[fault_count] = -1;
    fault_count++;
  endfunction

  // instance path without escapes, so that RTL and netlist names compare alike
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        result = {result, path.substr(index, index)};
      end
    end
    return result;
  endfunction

  // each name of the site in turn, also inside a longer name, since a flattened netlist can
  // prefix or join the names of its hierarchy ("u_lane1.u_u_bank0.u_macro")
  function automatic bit contains(string path, string site);
    int from;
    int first;
    int found;
    from = 0;
    first = 0;
    for (int last = 0; last <= site.len(); last++) begin
      if (last == site.len() || site[last] == ".") begin
        found = find(path, site.substr(first, last - 1), from);
        if (found < 0) begin
          return 1'b0;
        end
        from = found + last - first;
        first = last + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic int find(string path, string name, int from);
    for (int index = from; index + name.len() <= path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name) begin
        return index;
      end
    end
    return -1;
  endfunction

  // the word as read from a cell array with the faults of this instance
  function automatic logic [31:0] read_word(string path, int address, logic [31:0] word);
    logic [31:0] result;
    int          low;
    result = word;
    for (int index = 0; index < fault_count; index++) begin
      if (fault_address[index] == address && contains(path, fault_site[index])) begin
        low = fault_bit[index];
        if (fault_kind[index] == STUCK_AT) begin
          result[low] = fault_value[index];
        end else if (fault_kind[index] == BRIDGE) begin
          result[low] = word[low] & word[low + 1];
          result[low + 1] = word[low] & word[low + 1];
        end
      end
    end
    return result;
  endfunction

  // the second address that a write to address reaches in this instance, or -1
  function automatic int also_written(string path, int address);
    for (int index = 0; index < fault_count; index++) begin
      if (fault_kind[index] == DECODER && fault_address[index] == address
          && contains(path, fault_site[index])) begin
        return fault_other[index];
      end
    end
    return -1;
  endfunction

endpackage

`endif
