`timescale 1ns/1ps
// Shift test of every scan chain in a gate netlist of omolon_tpr.
module scan_bench;

  localparam CHAINS = 16;
  localparam PATTERN = 256;
  localparam MAXIMUM_EDGES = 8192;

  reg         clk = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Shift mode holds scan_en and scan_mode high, and the functional inputs are tied low.
  omolon_tpr dut (
    .clk (clk), .rst_n (1'b1), .axil_aresetn (1'b1),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .fwd_in_tdata (512'd0), .fwd_in_tkeep (64'd0), .fwd_in_tlast (1'b0), .fwd_in_tuser (19'd0),
    .fwd_in_tvalid (1'b0), .desc_valid (1'b0), .desc_offset (14'd0), .desc_length (7'd0),
    .desc_string (6'd0), .desc_tag (8'd0), .desc_last (1'b0), .desc_nosite (1'b0), .fwd_out_tready (1'b0),
    .rev_in_valid (1'b0), .rev_in_header (96'd0), .rev_in_flow (10'd0), .rev_out_ready (1'b0),
    .axil_awaddr (12'd0), .axil_awvalid (1'b0), .axil_wdata (32'd0), .axil_wstrb (4'd0), .axil_wvalid (1'b0),
    .axil_bready (1'b0), .axil_araddr (12'd0), .axil_arvalid (1'b0), .axil_rready (1'b0)
  );

  // CHAIN TABLE
  // One line per chain from the netlist trace, the inversion of scan_out in the top bit and the flop count below.
  reg [16:0] chain_table [0:CHAINS-1];
  reg [15:0] pattern [0:MAXIMUM_EDGES-1];
  integer    lengths [0:CHAINS-1];
  reg [15:0] inverted;
  integer    mismatches [0:CHAINS-1];
  integer    first_mismatch [0:CHAINS-1];
  integer    longest;
  integer    edges;
  integer    chain;
  integer    shift;
  integer    failures;
  reg        expected;
  string     chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan-shift: no +chains= file given");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) chain_table[chain] = 17'h1ffff;
    $readmemh(chain_file, chain_table);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lengths[chain] = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    edges = longest + PATTERN;
    if (longest == 0 || edges > MAXIMUM_EDGES || chain_table[0] === 17'h1ffff) begin
      $display("FAIL scan-shift: chain table %s unreadable or out of range", chain_file);
      $finish;
    end

    for (shift = 0; shift < edges; shift = shift + 1) pattern[shift] = $urandom;

    // SHIFT
    // Inputs change while clk is low. After shift + 1 edges, scan_out carries the bit taken at edge shift + 1 - n.
    for (shift = 0; shift < edges; shift = shift + 1) begin
      scan_in = pattern[shift];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shift + 1 >= lengths[chain] && shift + 1 < lengths[chain] + PATTERN) begin
          expected = pattern[shift + 1 - lengths[chain]][chain] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = shift + 1;
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end

    // RESULT
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0) begin
        failures = failures + 1;
        $display("scan-shift: chain %0d of %0d flops, %0d of %0d bits wrong from edge %0d", chain, lengths[chain],
                 mismatches[chain], PATTERN, first_mismatch[chain]);
      end else begin
        $display("scan-shift: chain %0d of %0d flops shifted %0d bits, scan_out %s", chain, lengths[chain], PATTERN,
                 inverted[chain] ? "inverted" : "true");
      end
    end
    if (failures != 0) $display("FAIL scan-shift: %0d of %0d chains shifted wrongly", failures, CHAINS);
    else $display("PASS scan-shift: %0d chains shifted %0d bits each over %0d edges", CHAINS, PATTERN, edges);
    $finish;
  end

endmodule
