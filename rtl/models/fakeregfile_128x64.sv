module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Optional stuck cell for the memory test, off by default: +mem_fault=INSTANCE:ADDRESS:BIT[:VALUE], several
  // separated by commas, where INSTANCE is any part of this model's instance path and VALUE is 1 unless given.
  // The cell reads stuck; separators of netlist paths are taken as dots. A fifth field, INSTANCE:ADDRESS:BIT:
  // VALUE:AGGRESSOR, makes it a coupling fault instead: a write that takes bit BIT of word AGGRESSOR from 1 to 0
  // also writes VALUE into the cell, which otherwise stores and reads as any other.
  logic [6:0]  fault_address;
  logic [63:0] fault_set;
  logic [63:0] fault_clear;
  logic        coupled;
  logic [6:0]  aggressor_address;
  logic [5:0]  coupled_bit;
  logic        coupled_value;

  // INSTANCE may hold '*' for any run of characters, since netlists rename the levels between
  function automatic bit contains(string text, string pattern);
    int from;
    int start;
    string part;
    from = 0;
    start = 0;
    for (int j = 0; j <= pattern.len(); j++) begin
      if (j == pattern.len() || pattern[j] == "*") begin
        part = pattern.substr(start, j - 1);
        if (part.len() > 0) begin
          int found;
          found = -1;
          for (int i = from; i + part.len() <= text.len() && found < 0; i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
              found = i;
            end
          end
          if (found < 0) begin
            return 0;
          end
          from = found + part.len();
        end
        start = j + 1;
      end
    end
    return 1;
  endfunction

  initial begin
    string spec;
    string name;
    string path;
    string field [$];
    fault_address = '0;
    fault_set = '0;
    fault_clear = '0;
    coupled = 1'b0;
    aggressor_address = '0;
    coupled_bit = '0;
    coupled_value = 1'b0;
    name = $sformatf("%m");
    path = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "/") begin
        path = {path, "."};
      end else if (name[i] != "\\" && name[i] != " ") begin
        path = {path, name.substr(i, i)};
      end
    end
    if ($value$plusargs("mem_fault=%s", spec)) begin
      spec = {spec, ","};
      field.push_back("");
      for (int i = 0; i < spec.len(); i++) begin
        if (spec[i] == ":") begin
          field.push_back("");
        end else if (spec[i] == ",") begin
          if (field.size() >= 5 && field[0].len() > 0 && contains(path, field[0])) begin
            coupled = 1'b1;
            fault_address = field[1].atoi();
            coupled_bit = field[2].atoi();
            coupled_value = field[3] != "0";
            aggressor_address = field[4].atoi();
          end else if (field.size() >= 3 && field[0].len() > 0 && contains(path, field[0])) begin
            fault_address = field[1].atoi();
            if (field.size() > 3 && field[3] == "0") begin
              fault_clear[field[2].atoi()] = 1'b1;
            end else begin
              fault_set[field[2].atoi()] = 1'b1;
            end
          end
          field.delete();
          field.push_back("");
        end else begin
          field[field.size() - 1] = {field[field.size() - 1], spec.substr(i, i)};
        end
      end
    end
  end

  // write under mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      if (coupled && waddr_in == aggressor_address && waddr_in != fault_address && mem[waddr_in][coupled_bit] === 1'b1
          && wmask_in[coupled_bit] && !wdata_in[coupled_bit]) begin
        mem[fault_address][coupled_bit] <= coupled_value;
      end
    end
  end

  // registered read; a read of the address being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == fault_address ? (mem[raddr_in] | fault_set) & ~fault_clear : mem[raddr_in];
    end
  end

endmodule
