// AXI4-Lite clock divider, reset synchronizers and the clkdiv_phase register.
module tpr_clock_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire axil_aresetn,
  input  wire scan_en,
  input  wire scan_mode,
  output wire clk_axil,
  output wire clkdiv_phase,
  output wire core_reset_next,  // the core reset one edge ahead
  output wire [8:0] core_reset,  // one copy for each unit
  output wire axil_reset,
  output wire axil_sync_reset,  // asserted with axil_aresetn, without a clock edge
  output wire axil_strobe_hold, // axil_sync_reset through a two-flop core synchronizer
  output wire test_enable       // opens the register gates in shift
);

  wire core_sync_n;
  wire axil_sync_n;

  reg  divider_reg;
  reg  clkdiv_phase_reg;
  reg  core_reset_stage_reg;
  reg  axil_reset_stage_reg;
  reg  axil_reset_reg;

  // RESET SYNCHRONIZERS
  tpr_sync u_core_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .sync_reset_n  (core_sync_n)
  );

  tpr_sync u_axil_sync (
    .clk           (clk_axil),
    .async_reset_n (axil_aresetn),
    .scan_mode     (scan_mode),
    .sync_reset_n  (axil_sync_n)
  );

  // CORE RESET
  always @(posedge clk) begin
    core_reset_stage_reg <= ~core_sync_n;
  end

  assign core_reset_next = core_reset_stage_reg;

  // The second plain flop is repeated for every unit, so that each copy can sit among its own loads. All copies
  // take the same input and switch on the same edge, and keep stops synthesis from merging them.
  genvar copy;
  generate
    for (copy = 0; copy < 9; copy = copy + 1) begin : core_reset_copy
      (* keep *) reg core_reset_reg;

      (* keep *) always @(posedge clk) begin
        core_reset_reg <= core_reset_stage_reg;
      end

      assign core_reset[copy] = core_reset_reg;
    end
  endgenerate

  // AXI4-LITE RESET
  always @(posedge clk_axil) begin
    axil_reset_stage_reg <= ~axil_sync_n;
    axil_reset_reg <= axil_reset_stage_reg;
  end

  assign axil_reset = axil_reset_reg;

  // At power-up clk_axil is stopped for the whole reset, so axil_reset and the flops behind it keep their power-up
  // values until the divider runs. The synchronizer output asserts without a clock, so it holds the AXI4-Lite
  // handshake outputs low until axil_reset has been clocked. The same output, taken through a two-flop core
  // synchronizer, holds the strobes into the core: its assertion is asynchronous to clk, so the first core flop
  // may go metastable, and only the second, which had a whole cycle to settle, reaches the strobes. The hold
  // thus equals the synchronizer output two core edges earlier.
  assign axil_sync_reset = ~axil_sync_n;

  tpr_sync_level u_axil_hold_sync (
    .clk       (clk),
    .level_in  (~axil_sync_n),
    .level_out (axil_strobe_hold)
  );

  // STROBE HOLD CHECK
  // The comparison waits for two core edges after time zero and for a known history.
  reg [1:0] core_edges_seen = 2'b00;
  reg [1:0] axil_sync_reset_seen;

  always @(posedge clk) begin
    core_edges_seen <= {core_edges_seen[0], 1'b1};
    axil_sync_reset_seen <= {axil_sync_reset_seen[0], axil_sync_reset};
    if (core_edges_seen[1] && (axil_sync_reset_seen[1] === 1'b0 || axil_sync_reset_seen[1] === 1'b1))
      assert (axil_strobe_hold === axil_sync_reset_seen[1]);
  end

  // DIVIDER
  // The divider is cleared from the synchronizer outputs rather than the plain flops after them, because the
  // AXI4-Lite plain flops only clock once clk_axil runs, and at power-up clk_axil depends on this divider.
  wire divider_reset = ~core_sync_n & ~axil_sync_n;

  always @(posedge clk) begin
    if (divider_reset) begin
      divider_reg <= 1'b0;
      clkdiv_phase_reg <= 1'b0;
    end else begin
      divider_reg <= ~divider_reg;
      clkdiv_phase_reg <= divider_reg;
    end
  end

  assign clkdiv_phase = clkdiv_phase_reg;

  // REGISTER GATES
  // The register gates open on scan_en alone, so that capture still exercises their enables.
  assign test_enable = scan_en;

  // AXI4-LITE CLOCK
  // In scan_mode clk_axil runs at the core rate, so that both domains capture on every test clock.
  tpr_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (divider_reg),
    .test_enable (scan_en | scan_mode),
    .gated_clock (clk_axil)
  );

endmodule
