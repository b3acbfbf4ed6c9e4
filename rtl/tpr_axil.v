// AXI4-Lite register slave on clk_axil with string staging, commit and register access.
module tpr_axil #(
  parameter MERGE_UNITS = 2
) (
  input  wire         clk_axil,
  input  wire         axil_reset,
  input  wire         axil_sync_reset,  // synchronizer output, asserted without a clock edge
  input  wire         axil_strobe_hold, // core domain
  input  wire         core_reset,       // core domain, sampled on clk_axil
  input  wire         clkdiv_phase,
  input  wire         test_enable,

  // AXI4-LITE
  input  wire [11:0]  axil_awaddr,
  input  wire         axil_awvalid,
  output wire         axil_awready,
  input  wire [31:0]  axil_wdata,
  input  wire [3:0]   axil_wstrb,
  input  wire         axil_wvalid,
  output wire         axil_wready,
  output wire [1:0]   axil_bresp,
  output wire         axil_bvalid,
  input  wire         axil_bready,
  input  wire [11:0]  axil_araddr,
  input  wire         axil_arvalid,
  output wire         axil_arready,
  output wire [31:0]  axil_rdata,
  output wire [1:0]   axil_rresp,
  output wire         axil_rvalid,
  input  wire         axil_rready,

  // STRING COMMIT, CORE DOMAIN
  output wire         commit_valid,
  output wire [5:0]   commit_index,
  output wire [6:0]   commit_length,
  output wire [511:0] commit_data,

  // CORE REGISTERS
  output wire         register_write_valid,
  output wire [9:0]   register_write_address,
  output wire [31:0]  register_write_data,
  output wire [3:0]   register_write_strobe,
  output wire [9:0]   register_read_address,
  input  wire [31:0]  register_read_data
);

  localparam [9:0] ADDRESS_ID            = 10'h000;
  localparam [9:0] ADDRESS_STATUS        = 10'h001;
  localparam [9:0] ADDRESS_STRING_SELECT = 10'h004;
  localparam [9:0] ADDRESS_STRING_COMMIT = 10'h005;

  localparam [3:0] MERGE_COUNT = MERGE_UNITS;

  localparam [1:0] RESPONSE_OKAY   = 2'b00;
  localparam [1:0] RESPONSE_SLVERR = 2'b10;

  // WRITE CHANNELS
  reg         aw_held_reg;
  reg         w_held_reg;
  reg         write_hit_reg;            // core reset seen during the write
  reg         awready_reg;
  reg         wready_reg;
  reg         bvalid_reg;
  reg  [1:0]  bresp_reg;
  reg  [9:0]  write_address_reg;
  reg  [31:0] write_data_reg;
  reg  [3:0]  write_strobe_reg;

  wire aw_accept = axil_awvalid & axil_awready;
  wire w_accept = axil_wvalid & axil_wready;
  wire b_accept = bvalid_reg & axil_bready;
  wire write_execute = aw_held_reg & w_held_reg;
  wire write_error = write_hit_reg | core_reset;
  wire write_apply = write_execute & ~write_error;
  wire write_any_strobe = |write_strobe_reg;

  wire aw_held_next = (aw_held_reg | aw_accept) & ~write_execute;
  wire w_held_next = (w_held_reg | w_accept) & ~write_execute;
  wire bvalid_next = write_execute | (bvalid_reg & ~axil_bready);

  always @(posedge clk_axil) begin
    if (axil_reset) begin
      aw_held_reg <= 1'b0;
      w_held_reg <= 1'b0;
      write_hit_reg <= 1'b0;
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      bvalid_reg <= 1'b0;
      bresp_reg <= RESPONSE_OKAY;
    end else begin
      aw_held_reg <= aw_held_next;
      w_held_reg <= w_held_next;
      bvalid_reg <= bvalid_next;

      if (write_execute) begin
        bresp_reg <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end

      if (write_execute) begin
        write_hit_reg <= 1'b0;
      end else if (aw_held_next | w_held_next) begin
        write_hit_reg <= write_hit_reg | core_reset;
      end

      // A data beat is still taken in core reset when its address is already held, so the write ends with SLVERR
      // instead of waiting for the reset to end.
      awready_reg <= ~aw_held_next & ~bvalid_next & ~core_reset;
      wready_reg <= ~w_held_next & ~bvalid_next & (aw_held_next | ~core_reset);
    end
  end

  always @(posedge clk_axil) begin
    if (aw_accept) begin
      write_address_reg <= axil_awaddr[11:2];
    end
    if (w_accept) begin
      write_data_reg <= axil_wdata;
      write_strobe_reg <= axil_wstrb;
    end
  end

  // The handshake flops are unknown at power-up until clk_axil runs, so the outputs are also held by the
  // synchronizer output, which needs no clock.
  wire axil_quiet = axil_reset | axil_sync_reset;

  assign axil_awready = awready_reg & ~axil_quiet;
  assign axil_wready = wready_reg & ~axil_quiet;
  assign axil_bvalid = bvalid_reg & ~axil_quiet;
  assign axil_bresp = bresp_reg;

  // STAGING BUFFER AND STRING SELECT
  wire [511:0] staging;
  reg  [5:0]  select_index_reg;
  reg  [6:0]  select_length_reg;
  reg         commit_request_reg;
  reg         register_write_request_reg;

  wire staging_write = write_apply & (write_address_reg[9:4] == 6'h01);
  wire [6:0] length_written = write_data_reg[14:8];
  wire [6:0] length_limited = (length_written > 7'd64) ? 7'd64 : length_written;

  // One clock gate per staging byte, opened by its strobe or by the reset.
  genvar staging_word;
  genvar lane;
  generate
    for (staging_word = 0; staging_word < 16; staging_word = staging_word + 1) begin : staging_words
      for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
        wire      byte_write = staging_write & (write_address_reg[3:0] == staging_word) & write_strobe_reg[lane];
        wire      byte_clock;
        reg [7:0] byte_value;

        tpr_clock_gate u_byte_gate (
          .clk         (clk_axil),
          .enable      (axil_reset | byte_write),
          .test_enable (test_enable),
          .gated_clock (byte_clock)
        );

        always @(posedge byte_clock) begin
          byte_value <= axil_reset ? 8'd0 : write_data_reg[8*lane +: 8];
        end

        assign staging[32*staging_word + 8*lane +: 8] = byte_value;
      end
    end
  endgenerate

  always @(posedge clk_axil) begin
    if (axil_reset) begin
      select_index_reg <= 6'd0;
      select_length_reg <= 7'd0;
    end else begin
      if (write_apply & write_any_strobe & (write_address_reg == ADDRESS_STRING_SELECT)) begin
        select_index_reg <= write_data_reg[5:0];
        select_length_reg <= length_limited;
      end
    end
  end

  // CORE-DOMAIN STROBES
  // Requests stay up for a whole clk_axil cycle, two core cycles; the divider phase lets the core act in the
  // first of them only.
  always @(posedge clk_axil) begin
    if (axil_reset) begin
      commit_request_reg <= 1'b0;
      register_write_request_reg <= 1'b0;
    end else begin
      commit_request_reg <= write_apply & write_any_strobe & write_data_reg[0]
                            & (write_address_reg == ADDRESS_STRING_COMMIT);
      register_write_request_reg <= write_apply;
    end
  end

  assign commit_valid = commit_request_reg & clkdiv_phase & ~axil_strobe_hold;
  assign commit_index = select_index_reg;
  assign commit_length = select_length_reg;

  assign commit_data = staging;

  assign register_write_valid = register_write_request_reg & clkdiv_phase & ~axil_strobe_hold;
  assign register_write_address = write_address_reg;
  assign register_write_data = write_data_reg;
  assign register_write_strobe = write_strobe_reg;

  wire commit_pending = commit_request_reg
                        | (write_execute & write_any_strobe & write_data_reg[0]
                           & (write_address_reg == ADDRESS_STRING_COMMIT));

  // READ CHANNELS
  reg         ar_held_reg;
  reg         read_hit_reg;             // core reset seen at the address handshake
  reg         arready_reg;
  reg         rvalid_reg;
  reg  [1:0]  rresp_reg;
  reg  [31:0] rdata_reg;
  reg  [9:0]  read_address_reg;
  reg  [31:0] local_data;

  wire ar_accept = axil_arvalid & axil_arready;
  wire ar_held_next = ar_accept;
  wire rvalid_next = ar_held_reg | (rvalid_reg & ~axil_rready);
  wire read_error = read_hit_reg | core_reset;

  always @(*) begin
    local_data = 32'd0;
    if (read_address_reg == ADDRESS_ID) begin
      local_data = {24'h545052, 4'd0, MERGE_COUNT};
    end
    if (read_address_reg == ADDRESS_STATUS) begin
      local_data[1] = commit_pending;
    end
    if (read_address_reg == ADDRESS_STRING_SELECT) begin
      local_data[5:0] = select_index_reg;
      local_data[14:8] = select_length_reg;
    end
    if (read_address_reg[9:4] == 6'h01) begin
      local_data = staging[32*read_address_reg[3:0] +: 32];
    end
  end

  always @(posedge clk_axil) begin
    if (axil_reset) begin
      ar_held_reg <= 1'b0;
      read_hit_reg <= 1'b0;
      arready_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      rresp_reg <= RESPONSE_OKAY;
      rdata_reg <= 32'd0;
    end else begin
      ar_held_reg <= ar_held_next;
      rvalid_reg <= rvalid_next;
      if (ar_accept) begin
        read_hit_reg <= core_reset;
      end
      if (ar_held_reg) begin
        rresp_reg <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        rdata_reg <= read_error ? 32'd0 : (local_data | register_read_data);
      end
      arready_reg <= ~ar_held_next & ~rvalid_next & ~core_reset;
    end
  end

  always @(posedge clk_axil) begin
    if (ar_accept) begin
      read_address_reg <= axil_araddr[11:2];
    end
  end

  assign register_read_address = read_address_reg;

  assign axil_arready = arready_reg & ~axil_quiet;
  assign axil_rvalid = rvalid_reg & ~axil_quiet;
  assign axil_rresp = rresp_reg;
  assign axil_rdata = rdata_reg;

endmodule
