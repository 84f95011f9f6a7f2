module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  // Optional stuck cell for the memory test, off by default: +mem_fault=INSTANCE:ADDRESS:BIT[:VALUE], several
  // separated by commas, where INSTANCE is any part of this model's instance path and VALUE is 1 unless given.
  // The cell reads stuck; separators of netlist paths are taken as dots.
  logic [5:0]   fault_address;
  logic [255:0] fault_set;
  logic [255:0] fault_clear;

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
          if (field.size() >= 3 && field[0].len() > 0 && contains(path, field[0])) begin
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

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // the read port returns the old word, also in a write cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= addr_in == fault_address ? (mem[addr_in] | fault_set) & ~fault_clear : mem[addr_in];
    end
  end

endmodule
