`timescale 1ns/1ps
// Control outputs of omolon_tpr must never be X or Z once rst_n and axil_aresetn are released.
module xprop_bench;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg axil_aresetn = 1'b1;

  always #5 clk = ~clk;

  // STIMULUS REGISTERS
  reg [511:0] fwd_in_tdata = 512'd0;
  reg [63:0]  fwd_in_tkeep = 64'd0;
  reg         fwd_in_tlast = 1'b0;
  reg [18:0]  fwd_in_tuser = 19'd0;
  reg         fwd_in_tvalid = 1'b0;
  reg         desc_valid = 1'b0;
  reg [13:0]  desc_offset = 14'd0;
  reg [6:0]   desc_length = 7'd0;
  reg [5:0]   desc_string = 6'd0;
  reg [7:0]   desc_tag = 8'd0;
  reg         desc_last = 1'b0;
  reg         desc_nosite = 1'b0;
  reg         fwd_out_tready = 1'b1;
  reg         rev_in_valid = 1'b0;
  reg [95:0]  rev_in_header = 96'd0;
  reg [9:0]   rev_in_flow = 10'd0;
  reg         rev_out_ready = 1'b1;
  reg [11:0]  axil_awaddr = 12'd0;
  reg         axil_awvalid = 1'b0;
  reg [31:0]  axil_wdata = 32'd0;
  reg [3:0]   axil_wstrb = 4'd0;
  reg         axil_wvalid = 1'b0;
  reg         axil_bready = 1'b0;
  reg [11:0]  axil_araddr = 12'd0;
  reg         axil_arvalid = 1'b0;
  reg         axil_rready = 1'b0;

  // OUTPUTS
  wire         clkdiv_phase;
  wire         irq;
  wire [15:0]  scan_out;
  wire         fwd_in_tready;
  wire         desc_ready;
  wire [511:0] fwd_out_tdata;
  wire [63:0]  fwd_out_tkeep;
  wire         fwd_out_tlast;
  wire [15:0]  fwd_out_tuser;
  wire         fwd_out_tvalid;
  wire         rev_in_ready;
  wire         rev_out_valid;
  wire [95:0]  rev_out_header;
  wire [9:0]   rev_out_flow;
  wire [1:0]   rev_out_flags;
  wire         axil_awready;
  wire         axil_wready;
  wire [1:0]   axil_bresp;
  wire         axil_bvalid;
  wire         axil_arready;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire         axil_rvalid;

  omolon_tpr dut (
    .clk (clk), .rst_n (rst_n), .axil_aresetn (axil_aresetn),
    .clkdiv_phase (clkdiv_phase), .irq (irq),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'd0), .scan_out (scan_out),
    .fwd_in_tdata (fwd_in_tdata), .fwd_in_tkeep (fwd_in_tkeep), .fwd_in_tlast (fwd_in_tlast),
    .fwd_in_tuser (fwd_in_tuser), .fwd_in_tvalid (fwd_in_tvalid), .fwd_in_tready (fwd_in_tready),
    .desc_valid (desc_valid), .desc_ready (desc_ready), .desc_offset (desc_offset), .desc_length (desc_length),
    .desc_string (desc_string), .desc_tag (desc_tag), .desc_last (desc_last), .desc_nosite (desc_nosite),
    .fwd_out_tdata (fwd_out_tdata), .fwd_out_tkeep (fwd_out_tkeep), .fwd_out_tlast (fwd_out_tlast),
    .fwd_out_tuser (fwd_out_tuser), .fwd_out_tvalid (fwd_out_tvalid), .fwd_out_tready (fwd_out_tready),
    .rev_in_valid (rev_in_valid), .rev_in_ready (rev_in_ready), .rev_in_header (rev_in_header),
    .rev_in_flow (rev_in_flow), .rev_out_valid (rev_out_valid), .rev_out_ready (rev_out_ready),
    .rev_out_header (rev_out_header), .rev_out_flow (rev_out_flow), .rev_out_flags (rev_out_flags),
    .axil_awaddr (axil_awaddr), .axil_awvalid (axil_awvalid), .axil_awready (axil_awready),
    .axil_wdata (axil_wdata), .axil_wstrb (axil_wstrb), .axil_wvalid (axil_wvalid), .axil_wready (axil_wready),
    .axil_bresp (axil_bresp), .axil_bvalid (axil_bvalid), .axil_bready (axil_bready),
    .axil_araddr (axil_araddr), .axil_arvalid (axil_arvalid), .axil_arready (axil_arready),
    .axil_rdata (axil_rdata), .axil_rresp (axil_rresp), .axil_rvalid (axil_rvalid), .axil_rready (axil_rready)
  );

  // CONTROL OUTPUTS
  // Handshakes and single-bit status are judged in every cycle. Fields that qualify a transfer (tlast, the tuser
  // flags, rev_out_flags, bresp, rresp) are judged only while their valid is 1. scan_out is tied to 0 in the RTL.
  localparam CONTROLS = 18;

  wire [CONTROLS-1:0] controls = {
    axil_rvalid & ^axil_rresp, axil_bvalid & ^axil_bresp, rev_out_valid & ^rev_out_flags,
    fwd_out_tvalid & ^fwd_out_tuser[15:10], fwd_out_tvalid & fwd_out_tlast, ^scan_out,
    axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
    rev_out_valid, rev_in_ready, fwd_out_tvalid, desc_ready, fwd_in_tready, irq, clkdiv_phase
  };

  string control_names [0:CONTROLS-1] = '{
    "clkdiv_phase", "irq", "fwd_in_tready", "desc_ready", "fwd_out_tvalid", "rev_in_ready", "rev_out_valid",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid",
    "scan_out", "fwd_out_tlast", "fwd_out_tuser[15:10]", "rev_out_flags", "axil_bresp", "axil_rresp"
  };

  localparam [CONTROLS-1:0] AXIL_CONTROLS = 18'b11_0000_1111_1000_0000;
  localparam [CONTROLS-1:0] MUST_RISE = 18'b00_0000_1111_1111_1101;

  // X AND Z WATCH
  // Sampled 0.5 ns before every rising edge. The core-domain controls are judged from the power-up release on,
  // through the later resets too. The AXI4-Lite outputs are judged from the first edge after both resets fall at
  // power-up, which covers the reset window and the first clk_axil cycle after every release, and their readies
  // and valids must be low at every edge at which axil_aresetn was already low at the edge before.
  reg         watching = 1'b0;
  reg         watching_axil = 1'b0;
  reg         power_up = 1'b1;
  wire [CONTROLS-1:0] watched = (watching ? ~AXIL_CONTROLS : {CONTROLS{1'b0}})
                                | (watching_axil ? AXIL_CONTROLS : {CONTROLS{1'b0}});
  wire [4:0]  axil_handshakes = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
  reg         axil_low_before = 1'b0;
  integer     unknown_samples = 0;
  integer     high_in_reset = 0;
  integer     samples = 0;
  realtime    release_time = 0;
  integer     index;
  reg [CONTROLS-1:0] seen_unknown_reset = 0;
  reg [CONTROLS-1:0] seen_unknown_run = 0;
  reg [CONTROLS-1:0] seen_high = 0;

  always @(negedge clk) begin
    #4.5;
    if (watching_axil) begin
      samples = samples + 1;
      seen_high = seen_high | (controls & watched);
      if (^(controls & watched) === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        for (index = 0; index < CONTROLS; index = index + 1) begin
          if (watched[index] && controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
            if (power_up && !seen_unknown_reset[index]) begin
              seen_unknown_reset[index] = 1'b1;
              $display("xprop: %0s is unknown at %0t, in the power-up reset", control_names[index], $time);
            end
            if (!power_up && !seen_unknown_run[index]) begin
              seen_unknown_run[index] = 1'b1;
              $display("xprop: %0s is unknown at %0t, %0.1f cycles after the last release", control_names[index],
                       $time, ($realtime - release_time) / 10.0);
            end
          end
        end
      end
      if (axil_low_before && axil_handshakes !== 5'b00000) begin
        if (high_in_reset == 0) begin
          $display("xprop: AXI4-Lite awready wready bvalid arready rvalid are %b at %0t, in an AXI4-Lite reset",
                   axil_handshakes, $time);
        end
        high_in_reset = high_in_reset + 1;
      end
    end
    axil_low_before = !axil_aresetn;
  end

  // First clk_axil cycle after each release of both resets, as clkdiv_phase marks it
  reg divider_held = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && !axil_aresetn) begin
      divider_held <= 1'b1;
    end else if (divider_held && clkdiv_phase === 1'b1) begin
      divider_held <= 1'b0;
      $display("xprop: first clk_axil cycle at %0t, %0.1f cycles after the release", $realtime,
               ($realtime - release_time) / 10.0);
    end
  end

  // DRIVERS
  // Inputs change on the falling edge, handshakes are judged on the rising edge.
  task wait_cycles(input integer count);
    integer step;
    begin
      for (step = 0; step < count; step = step + 1) @(negedge clk);
    end
  endtask

  task axil_write(input [11:0] address, input [31:0] data);
    integer timeout;
    reg aw_done;
    reg w_done;
    begin
      @(negedge clk);
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hf;
      axil_wvalid = 1'b1;
      axil_bready = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      for (timeout = 0; timeout < 64 && !(aw_done && w_done); timeout = timeout + 1) begin
        @(posedge clk);
        if (!clkdiv_phase && axil_awvalid && axil_awready) aw_done = 1'b1;
        if (!clkdiv_phase && axil_wvalid && axil_wready) w_done = 1'b1;
        @(negedge clk);
        if (aw_done) axil_awvalid = 1'b0;
        if (w_done) axil_wvalid = 1'b0;
      end
      for (timeout = 0; timeout < 64; timeout = timeout + 1) begin
        @(posedge clk);
        if (!clkdiv_phase && axil_bvalid) timeout = 64;
      end
      @(negedge clk);
      axil_bready = 1'b0;
    end
  endtask

  task axil_read(input [11:0] address);
    integer timeout;
    begin
      @(negedge clk);
      axil_araddr = address;
      axil_arvalid = 1'b1;
      axil_rready = 1'b1;
      for (timeout = 0; timeout < 64; timeout = timeout + 1) begin
        @(posedge clk);
        if (!clkdiv_phase && axil_arready) timeout = 64;
      end
      @(negedge clk);
      axil_arvalid = 1'b0;
      for (timeout = 0; timeout < 64; timeout = timeout + 1) begin
        @(posedge clk);
        if (!clkdiv_phase && axil_rvalid) timeout = 64;
      end
      @(negedge clk);
      axil_rready = 1'b0;
    end
  endtask

  task reverse_header(input [9:0] flow, input [31:0] ack);
    integer timeout;
    begin
      @(negedge clk);
      rev_in_valid = 1'b1;
      rev_in_flow = flow;
      rev_in_header = {ack, 16'h5010, 16'hffff, 16'h1234, 16'h0000};
      for (timeout = 0; timeout < 64; timeout = timeout + 1) begin
        @(posedge clk);
        if (rev_in_ready) timeout = 64;
      end
      @(negedge clk);
      rev_in_valid = 1'b0;
    end
  endtask

  // One descriptor group with no site, then a one-beat UDP segment that is passed through.
  task pass_segment(input [7:0] tag, input [9:0] flow);
    integer timeout;
    begin
      @(negedge clk);
      desc_valid = 1'b1;
      desc_tag = tag;
      desc_last = 1'b1;
      desc_nosite = 1'b1;
      for (timeout = 0; timeout < 64; timeout = timeout + 1) begin
        @(posedge clk);
        if (desc_ready) timeout = 64;
      end
      @(negedge clk);
      desc_valid = 1'b0;
      fwd_in_tvalid = 1'b1;
      fwd_in_tdata = 512'd0;
      fwd_in_tdata[7:0] = 8'h45;
      fwd_in_tdata[31:16] = 16'h001c;
      fwd_in_tdata[79:72] = 8'd17;
      fwd_in_tkeep = {36'd0, {28{1'b1}}};
      fwd_in_tlast = 1'b1;
      fwd_in_tuser = {1'b1, tag, flow};
      for (timeout = 0; timeout < 64; timeout = timeout + 1) begin
        @(posedge clk);
        if (fwd_in_tready) timeout = 64;
      end
      @(negedge clk);
      fwd_in_tvalid = 1'b0;
    end
  endtask

  // SEQUENCE
  integer round;

  task traffic(input integer first);
    begin
      axil_read(12'h000);
      axil_read(12'h004);
      axil_write(12'h00c, 32'h3f);
      axil_read(12'h00c);
      for (round = first; round < first + 4; round = round + 1) begin
        reverse_header(round * 3, 32'h1000 + round);
        pass_segment(round, round * 5);
      end
      axil_read(12'h008);
      axil_write(12'h008, 32'h3f);
      fwd_out_tready = 1'b0;
      rev_out_ready = 1'b0;
      wait_cycles(20);
      fwd_out_tready = 1'b1;
      rev_out_ready = 1'b1;
      wait_cycles(40);
    end
  endtask

  // An unknown clock gate latch passes an X edge at the first clock, which Icarus runs as a rising edge with known
  // inputs, and that edge alone loads the AXI4-Lite reset flops. With +gate_closed the latch starts closed, as a
  // powered-up gate can, so clk_axil has no edge until the divider runs.
  initial begin
    if ($test$plusargs("gate_closed")) begin
      #0.5;
      dut.u_clock_reset.u_axil_gate.u_icg.enable_latch = 1'b0;
      $display("xprop: clk_axil gate latch starts closed");
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Power-up, both resets asserted together with every register unknown
    #1;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    @(posedge clk);
    watching_axil = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    release_time = $realtime;
    power_up = 1'b0;
    watching = 1'b1;

    // Idle through the sweep, then traffic
    wait_cycles(160);
    traffic(0);

    // Core reset alone. Pairing starts again from tag 0.
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    release_time = $realtime;
    wait_cycles(160);
    traffic(0);

    // AXI4-Lite reset alone
    axil_aresetn = 1'b0;
    wait_cycles(8);
    axil_aresetn = 1'b1;
    release_time = $realtime;
    wait_cycles(16);
    traffic(4);

    // Both resets together from a known state
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    release_time = $realtime;
    wait_cycles(160);
    traffic(0);

    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (MUST_RISE[index] && seen_high[index] !== 1'b1) $display("xprop: %0s never rose", control_names[index]);
    end

    if (samples < 300) begin
      $display("FAIL xprop: only %0d samples taken", samples);
    end else if (unknown_samples != 0) begin
      $display("FAIL xprop: control outputs X or Z in %0d of %0d sampled cycles", unknown_samples, samples);
    end else if (high_in_reset != 0) begin
      $display("FAIL xprop: AXI4-Lite ready or valid high in %0d sampled cycles of an AXI4-Lite reset", high_in_reset);
    end else if ((seen_high & MUST_RISE) !== MUST_RISE) begin
      $display("FAIL xprop: the stimulus left some control outputs untouched");
    end else begin
      $display("PASS xprop: %0d control outputs known in all %0d sampled cycles, AXI4-Lite handshakes low in reset",
               CONTROLS, samples);
    end
    $finish;
  end

endmodule
