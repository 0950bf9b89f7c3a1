// 64x28 single-port SRAM with its MBIST collar and access clock gate.
// While bist_mode is high the collar drives the macro from those bist_cmd
// commands whose address is below 64, and
// every read it issues is compared one cycle later with the word that the
// command's background and inverse flag give. The first failing read sets
// the fail flag and keeps its address. The nine status bits form a shift
// register that joins the slice's status chain.
module sre_sram_64x28 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        bist_mode,
  input  logic [13:0] bist_cmd,
  input  logic        status_shift,
  input  logic        status_in,
  output logic        status_out
);

  localparam int BITS = 28;

  // March data backgrounds, bit i of background b is bit b-1 of i
  function automatic logic [BITS-1:0] pattern(input logic [2:0] background, input logic inverse);
    logic [BITS-1:0] word;
    unique case (background)
      3'd1:    word = 28'haaa_aaaa;
      3'd2:    word = 28'hccc_cccc;
      3'd3:    word = 28'h0f0_f0f0;
      3'd4:    word = 28'hf00_ff00;
      3'd5:    word = 28'hfff_0000;
      3'd6:    word = 28'h000_0000;
      default: word = '0;
    endcase
    return inverse ? ~word : word;
  endfunction

  logic            bist_access;
  logic            bist_write;
  logic            bist_inverse;
  logic [2:0]      bist_background;
  logic [5:0]      bist_addr;

  // Commands at addresses 64 and up pass this macro by
  assign bist_access     = bist_cmd[13] & (bist_cmd[7:6] == 2'b00);
  assign bist_write      = bist_cmd[12];
  assign bist_inverse    = bist_cmd[11];
  assign bist_background = bist_cmd[10:8];
  assign bist_addr       = bist_cmd[5:0];

  // Macro pin select
  logic            macro_ce;
  logic            macro_we;
  logic [5:0]      macro_addr;
  logic [BITS-1:0] macro_wdata;
  logic            macro_clk;

  assign macro_ce    = bist_mode ? bist_access : req;
  assign macro_we    = bist_mode ? bist_write : we;
  assign macro_addr  = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? pattern(bist_background, bist_inverse) : wdata;

  sre_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (macro_ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Expected word of the read in flight. The background is kept one-hot so
  // that each expected bit is a plain OR of select bits, which keeps the
  // decode out of the path from the macro's read data.
  logic            check_pending;
  logic            check_inverse;
  logic [4:0]      check_select;
  logic [5:0]      check_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= bist_mode & bist_access & ~bist_write;
    end
  end

  always_ff @(posedge clk) begin
    check_inverse    <= bist_inverse;
    for (int k = 0; k < 5; k++) begin
      check_select[k] <= (bist_background == 3'(k + 1));
    end
    check_addr       <= bist_addr;
  end

  logic [BITS-1:0] expected;
  logic            mismatch;

  always_comb begin
    for (int i = 0; i < BITS; i++) begin
      expected[i] = check_inverse ^ (|(check_select & 5'(i)));
    end
  end

  assign mismatch = check_pending & (rdata != expected);

  // Status shift register, fail flag in bit 0
  logic [8:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      status <= '0;
    end else if (status_shift) begin
      status <= {status_in, status[8:1]};
    end else if (mismatch && !status[0]) begin
      status <= {2'b00, check_addr, 1'b1};
    end
  end

  assign status_out = status[0];

endmodule
