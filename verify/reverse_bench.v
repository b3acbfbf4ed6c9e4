`timescale 1ns/1ps
// Latency of the reverse path from the rev_in transfer to rev_out, with no forward traffic.
module reverse_bench;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  reg         rev_in_valid = 1'b0;
  reg [95:0]  rev_in_header = 96'd0;
  reg [9:0]   rev_in_flow = 10'd0;
  wire        rev_in_ready;
  wire        rev_out_valid;
  wire [95:0] rev_out_header;
  wire [9:0]  rev_out_flow;
  wire [1:0]  rev_out_flags;

  omolon_tpr dut (
    .clk (clk), .rst_n (rst_n), .axil_aresetn (rst_n),
    .clkdiv_phase (), .irq (),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'd0), .scan_out (),
    .fwd_in_tdata (512'd0), .fwd_in_tkeep (64'd0), .fwd_in_tlast (1'b0), .fwd_in_tuser (19'd0),
    .fwd_in_tvalid (1'b0), .fwd_in_tready (),
    .desc_valid (1'b0), .desc_ready (), .desc_offset (14'd0), .desc_length (7'd0), .desc_string (6'd0),
    .desc_tag (8'd0), .desc_last (1'b0), .desc_nosite (1'b0),
    .fwd_out_tdata (), .fwd_out_tkeep (), .fwd_out_tlast (), .fwd_out_tuser (), .fwd_out_tvalid (),
    .fwd_out_tready (1'b1),
    .rev_in_valid (rev_in_valid), .rev_in_ready (rev_in_ready), .rev_in_header (rev_in_header),
    .rev_in_flow (rev_in_flow), .rev_out_valid (rev_out_valid), .rev_out_ready (1'b1),
    .rev_out_header (rev_out_header), .rev_out_flow (rev_out_flow), .rev_out_flags (rev_out_flags),
    .axil_awaddr (12'd0), .axil_awvalid (1'b0), .axil_awready (), .axil_wdata (32'd0), .axil_wstrb (4'd0),
    .axil_wvalid (1'b0), .axil_wready (), .axil_bresp (), .axil_bvalid (), .axil_bready (1'b1),
    .axil_araddr (12'd0), .axil_arvalid (1'b0), .axil_arready (), .axil_rdata (), .axil_rresp (),
    .axil_rvalid (), .axil_rready (1'b1)
  );

  // EDGE SAMPLING
  // Each rising edge is numbered, and the ports are sampled 0.5 ns before it. rev_out_ready is tied high, so every
  // cycle of rev_out_valid carries a new header.
  integer edge_count = 0;
  reg     released = 1'b0;
  integer accepted = 0;
  integer delivered = 0;
  integer errors = 0;
  integer worst = 0;
  integer best = 1000;
  integer latency;
  integer accept_edge [0:255];
  reg [9:0] accept_flow [0:255];

  always @(negedge clk) begin
    #4.5;
    edge_count = edge_count + 1;
    if (rev_in_valid === 1'b1 && rev_in_ready === 1'b1) begin
      accept_edge[accepted] = edge_count;
      accept_flow[accepted] = rev_in_flow;
      accepted = accepted + 1;
    end
    if (rev_out_valid !== 1'b0 && released) begin
      if (rev_out_valid !== 1'b1) begin
        $display("reverse-latency: rev_out_valid is %b before edge %0d", rev_out_valid, edge_count);
        errors = errors + 1;
      end else if (delivered >= accepted) begin
        $display("reverse-latency: rev_out_valid with no header outstanding before edge %0d", edge_count);
        errors = errors + 1;
      end else begin
        latency = edge_count - accept_edge[delivered];
        if (rev_out_flow !== accept_flow[delivered]) begin
          $display("reverse-latency: header %0d left with flow %0d, expected %0d", delivered, rev_out_flow,
                   accept_flow[delivered]);
          errors = errors + 1;
        end
        if (latency > worst) worst = latency;
        if (latency < best) best = latency;
        delivered = delivered + 1;
      end
    end
  end

  // STIMULUS
  // Drives one header from a falling edge and returns at the falling edge after its transfer.
  task send(input [9:0] flow);
    integer accepted_before;
    integer wait_count;
    begin
      accepted_before = accepted;
      rev_in_valid = 1'b1;
      rev_in_flow = flow;
      rev_in_header = {22'd0, flow, 16'h5010, 16'hffff, 16'h0000, 16'h0000};
      wait_count = 0;
      @(negedge clk);
      while (accepted == accepted_before && wait_count < 32) begin
        @(negedge clk);
        wait_count = wait_count + 1;
      end
      if (accepted == accepted_before) begin
        $display("reverse-latency: rev_in_ready stayed low for flow %0d", flow);
        errors = errors + 1;
      end
    end
  endtask

  integer round;
  integer timeout;

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;

    // Wait out the sweep
    timeout = 0;
    while (rev_in_ready !== 1'b1 && timeout < 400) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    repeat (4) @(negedge clk);

    // Single headers, one bank after another
    for (round = 0; round < 16; round = round + 1) begin
      send(round * 37);
      rev_in_valid = 1'b0;
      repeat (12) @(negedge clk);
    end

    // Back to back over every bank
    for (round = 0; round < 32; round = round + 1) begin
      send(round * 5 + 1);
    end
    rev_in_valid = 1'b0;
    repeat (20) @(negedge clk);

    if (accepted != 48 || delivered != accepted) begin
      $display("FAIL reverse-latency: %0d headers sent, %0d accepted, %0d delivered", 48, accepted, delivered);
    end else if (errors != 0) begin
      $display("FAIL reverse-latency: %0d errors", errors);
    end else begin
      $display("reverse-latency: directed bench, %0d headers without forward traffic, latency %0d to %0d cycles",
               accepted, best, worst);
    end
    $finish;
  end

endmodule
