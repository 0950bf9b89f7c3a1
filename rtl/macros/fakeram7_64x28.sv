// Behavioural model of the kit's fakeram7_64x28 single-port SRAM.
// A write replaces the word and returns the old one, a read returns the
// word at the sampled address after the edge, and a cycle without ce_in
// leaves rd_out as it was. Contents start unknown. The plusargs
// sram_stuck_path, sram_stuck_addr, sram_stuck_bit and sram_stuck_value hold
// one bit of one word at a fixed value in every instance that sram_stuck_path
// names, so that a run can show memory BIST finding it.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 64;
  localparam int BITS = 28;

  logic [BITS-1:0] mem [WORDS];

  // Stuck-at fault from the command line
  bit    stuck;
  int    stuck_addr;
  int    stuck_bit;
  int    stuck_value;
  string stuck_path;
  string own_path;

  // Each dot-separated name of the pattern must occur in the path, in order,
  // so u_slice3.u_trie_level2 also finds u_slice3.u_trie.u_trie_level2.
  function automatic bit path_matches(input string path, input string pattern);
    int    from;
    int    start;
    string name;
    from  = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ".") begin
        name = pattern.substr(start, i - 1);
        start = i + 1;
        while (from + name.len() <= path.len() && path.substr(from, from + name.len() - 1) != name) begin
          from++;
        end
        if (from + name.len() > path.len()) begin
          return 1'b0;
        end
        from += name.len();
      end
    end
    return 1'b1;
  endfunction

  initial begin
    stuck       = 1'b0;
    stuck_addr  = 0;
    stuck_bit   = 0;
    stuck_value = 0;
    own_path    = $sformatf("%m");
    if ($value$plusargs("sram_stuck_path=%s", stuck_path)) begin
      void'($value$plusargs("sram_stuck_addr=%d", stuck_addr));
      void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("sram_stuck_value=%d", stuck_value));
      stuck = path_matches(own_path, stuck_path);
      if (stuck) begin
        $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);
      end
    end
  end

  function automatic logic [BITS-1:0] with_fault(input logic [BITS-1:0] word, input int address);
    logic [BITS-1:0] result;
    result = word;
    if (stuck && address == stuck_addr) begin
      result[stuck_bit] = stuck_value[0];
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int j = 0; j < WORDS; j++) begin
          mem[j] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= with_fault(mem[addr_in], int'(addr_in));
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
