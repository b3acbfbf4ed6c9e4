`timescale 1ns/1ps

module omolon_tpr_tb;

  // CLOCK, RESETS, TEST PORTS
  wire          clk;
  wire          rst_n;
  wire          axil_aresetn;
  wire          scan_en;
  wire          scan_mode;
  wire  [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire          clkdiv_phase;
  wire          irq;

  // FORWARD INGRESS
  wire  [511:0] fwd_in_tdata;
  wire  [63:0]  fwd_in_tkeep;
  wire          fwd_in_tlast;
  wire  [18:0]  fwd_in_tuser;
  wire          fwd_in_tvalid;
  wire          fwd_in_tready;

  // DESCRIPTORS
  wire          desc_valid;
  wire          desc_ready;
  wire  [13:0]  desc_offset;
  wire  [6:0]   desc_length;
  wire  [5:0]   desc_string;
  wire  [7:0]   desc_tag;
  wire          desc_last;
  wire          desc_nosite;

  // FORWARD EGRESS
  wire  [511:0] fwd_out_tdata;
  wire  [63:0]  fwd_out_tkeep;
  wire          fwd_out_tlast;
  wire  [15:0]  fwd_out_tuser;
  wire          fwd_out_tvalid;
  wire          fwd_out_tready;

  // REVERSE HEADERS
  wire          rev_in_valid;
  wire          rev_in_ready;
  wire  [95:0]  rev_in_header;
  wire  [9:0]   rev_in_flow;
  wire          rev_out_valid;
  wire          rev_out_ready;
  wire  [95:0]  rev_out_header;
  wire  [9:0]   rev_out_flow;
  wire  [1:0]   rev_out_flags;

  // AXI4-LITE
  wire  [11:0]  axil_awaddr;
  wire          axil_awvalid;
  wire          axil_awready;
  wire  [31:0]  axil_wdata;
  wire  [3:0]   axil_wstrb;
  wire          axil_wvalid;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  wire          axil_bready;
  wire  [11:0]  axil_araddr;
  wire          axil_arvalid;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  wire          axil_rready;

  omolon_tpr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_aresetn   (axil_aresetn),
    .clkdiv_phase   (clkdiv_phase),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fwd_in_tdata   (fwd_in_tdata),
    .fwd_in_tkeep   (fwd_in_tkeep),
    .fwd_in_tlast   (fwd_in_tlast),
    .fwd_in_tuser   (fwd_in_tuser),
    .fwd_in_tvalid  (fwd_in_tvalid),
    .fwd_in_tready  (fwd_in_tready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_offset    (desc_offset),
    .desc_length    (desc_length),
    .desc_string    (desc_string),
    .desc_tag       (desc_tag),
    .desc_last      (desc_last),
    .desc_nosite    (desc_nosite),
    .fwd_out_tdata  (fwd_out_tdata),
    .fwd_out_tkeep  (fwd_out_tkeep),
    .fwd_out_tlast  (fwd_out_tlast),
    .fwd_out_tuser  (fwd_out_tuser),
    .fwd_out_tvalid (fwd_out_tvalid),
    .fwd_out_tready (fwd_out_tready),
    .rev_in_valid   (rev_in_valid),
    .rev_in_ready   (rev_in_ready),
    .rev_in_header  (rev_in_header),
    .rev_in_flow    (rev_in_flow),
    .rev_out_valid  (rev_out_valid),
    .rev_out_ready  (rev_out_ready),
    .rev_out_header (rev_out_header),
    .rev_out_flow   (rev_out_flow),
    .rev_out_flags  (rev_out_flags),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready)
  );

  tpr_tb_verifier verifier (.*);

endmodule
