`timescale 1ns/1ps

module tpr_tb_verifier
  import tpr_ref_model_pkg::*;
  import tpr_tb_traffic_pkg::*;
(
  output logic clk,
  output logic rst_n,
  output logic axil_aresetn,
  output logic scan_en,
  output logic scan_mode,
  output logic [15:0] scan_in,
  input  wire  [15:0] scan_out,
  input  wire  clkdiv_phase,
  input  wire  irq,
  output logic [511:0] fwd_in_tdata,
  output logic [63:0] fwd_in_tkeep,
  output logic fwd_in_tlast,
  output logic [18:0] fwd_in_tuser,
  output logic fwd_in_tvalid,
  input  wire  fwd_in_tready,
  output logic desc_valid,
  input  wire  desc_ready,
  output logic [13:0] desc_offset,
  output logic [6:0] desc_length,
  output logic [5:0] desc_string,
  output logic [7:0] desc_tag,
  output logic desc_last,
  output logic desc_nosite,
  input  wire  [511:0] fwd_out_tdata,
  input  wire  [63:0] fwd_out_tkeep,
  input  wire  fwd_out_tlast,
  input  wire  [15:0] fwd_out_tuser,
  input  wire  fwd_out_tvalid,
  output logic fwd_out_tready,
  output logic rev_in_valid,
  input  wire  rev_in_ready,
  output logic [95:0] rev_in_header,
  output logic [9:0] rev_in_flow,
  input  wire  rev_out_valid,
  output logic rev_out_ready,
  input  wire  [95:0] rev_out_header,
  input  wire  [9:0] rev_out_flow,
  input  wire  [1:0] rev_out_flags,
  output logic [11:0] axil_awaddr,
  output logic axil_awvalid,
  input  wire  axil_awready,
  output logic [31:0] axil_wdata,
  output logic [3:0] axil_wstrb,
  output logic axil_wvalid,
  input  wire  axil_wready,
  input  wire  [1:0] axil_bresp,
  input  wire  axil_bvalid,
  output logic axil_bready,
  output logic [11:0] axil_araddr,
  output logic axil_arvalid,
  input  wire  axil_arready,
  input  wire  [31:0] axil_rdata,
  input  wire  [1:0] axil_rresp,
  input  wire  axil_rvalid,
  output logic axil_rready
);

  // REGISTER MAP
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam bit [11:0] REG_STRING_SELECT = 12'h010;
  localparam bit [11:0] REG_STRING_COMMIT = 12'h014;
  localparam bit [11:0] REG_STAGING       = 12'h040;
  localparam bit [11:0] REG_COUNTERS      = 12'h100;

  // FLAGS, fwd_out_tuser[15:11] and rev_out_flags
  localparam bit [4:0] OUT_FLOW_LOST   = 5'b00001;
  localparam bit [4:0] OUT_STALE       = 5'b00010;
  localparam bit [4:0] OUT_UNPAIRED    = 5'b00100;
  localparam bit [1:0] REV_FLAG_INEXACT = 2'b01;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  string counter_names[COUNTERS] = '{"SEGMENTS_IN", "SEGMENTS_OUT", "SITES_APPLIED", "SITES_REJECTED", "PASSTHROUGH",
                                     "UNPAIRED", "FLOW_LOST", "STALE", "GROUPS_DROPPED", "REV_HEADERS",
                                     "REV_INEXACT"};

  localparam real POWER_UP_FALL_NS = 0.005;   // both resets fall here in the power-up run

  // RUN STATE
  TprModel     model;
  Prng         rng;
  Prng         driver_rng;
  string       test_name;
  int          seed;
  real         period_ns;
  longint      cycle;
  int          merge_units;
  int          outside_sent;           // segments sent outside the specification on purpose
  bit          finished;

  // STREAM DRIVERS
  Stimulus stim;
  bit     fwd_in_presenting;
  bit     desc_presenting;
  bit     rev_in_presenting;
  int     fwd_in_idle_percent;
  int     desc_idle_percent;
  int     rev_in_idle_percent;
  int     fwd_out_ready_percent;
  int     rev_out_ready_percent;
  int     rev_out_period;              // rev_out_ready high in the first rev_out_on cycles of each period, 0 for off
  int     rev_out_on;
  bit     fwd_in_paused;
  bit     desc_paused;
  int     desc_budget;                 // descriptors still to present, or -1 for any number

  // RESET TRACKING
  int     core_low_edges;
  int     core_high_edges;
  int     axil_low_edges;
  int     axil_high_edges;
  bit     started;
  longint last_core_low_cycle;
  longint core_release_cycle;
  longint axil_release_cycle;
  bit [2:0] ready_seen;

  // WAITS
  bit     quiet_wanted;
  longint quiet_start;
  int     quiet_limit;
  int     quiet_settle;

  // OUTPUT MONITORS
  byte_queue_t out_bytes;
  int          out_flow;
  bit [4:0]    out_flags;
  int          out_beats_in_segment;
  longint      out_first_cycle;
  bit          out_hold;
  logic [607:0] out_held;
  bit          rev_hold;
  logic [108:0] rev_held;
  longint      out_tlast_log[$];
  longint      out_first_log[$];
  longint      in_first_log[$];
  longint      in_last_log[$];
  longint      in_stall_log[$];        // cycles with fwd_in_tvalid high and fwd_in_tready low
  longint      rev_in_log[$];
  longint      in_beat_count;
  longint      out_beat_count;
  longint      out_first_beat_cycle;
  longint      out_last_beat_cycle;
  longint      out_gap_longest;
  longint      out_gap_cycle;
  int          rev_latency_max[int];
  int          rev_latency_min[int];
  int          ack_percent;
  int          rev_held_count;         // headers taken on rev_in and not yet sent on rev_out
  int          rev_held_peak;
  longint      rev_valid_cycle;
  int          rev_stall_cycles;

  class OutRecord;
    int        flow;
    bit [31:0] seq;
    int        payload_length;
    bit        syn;
    bit [4:0]  flags;
    longint    cycle;
  endclass

  OutRecord out_log[$];

  class ReverseRecord;
    int        flow;
    bit [31:0] ack;
    bit [1:0]  flags;
  endclass

  ReverseRecord rev_log[$];

  // First ready edge and first transfer on fwd_in, desc and rev_in after a core reset
  longint first_ready_cycle[3];
  longint first_transfer_cycle[3];

  // AXI4-LITE MASTER
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        aw_delay;               // clk_axil edges before AW, and before W
    int        w_delay;
    int        id;
  } axil_request_t;

  axil_request_t axil_writes[$];
  axil_request_t axil_reads[$];
  axil_request_t write_current;
  axil_request_t read_current;
  bit            write_busy;
  bit            read_busy;
  bit            write_aw_done;
  bit            write_w_done;
  bit            write_carried;
  bit            read_ar_done;
  int            write_aw_wait;
  int            write_w_wait;
  longint        write_start_cycle;
  longint        write_address_cycle;
  longint        write_accept_cycle;
  longint        read_start_cycle;
  longint        read_address_cycle;
  bit            axil_edge;
  bit            axil_phase_known;
  bit            divider_held;           // both resets were asserted, and clkdiv_phase has not risen since
  int            both_low_edges;
  int            core_low_axil_edges;
  int            axil_low_axil_edges;
  int            axil_high_axil_edges;
  int            axil_next_id;
  bit            axil_done[int];
  bit [1:0]      axil_result_resp[int];
  bit [31:0]     axil_result_data[int];
  longint        axil_result_address_cycle[int];
  longint        axil_result_cycle[int];
  int            axil_bready_percent;
  int            axil_rready_percent;
  logic [40:0]   axil_outputs_previous;
  bit            axil_b_hold;
  bit [1:0]      axil_b_held;
  bit            axil_r_hold;
  bit [33:0]     axil_r_held;
  int            slverr_count;

  // AXI4-Lite handshake outputs through a power-up, judged at each clk_axil edge
  bit            power_up_watch;
  bit            power_up_pending;       // no reset has been asserted since time zero
  logic [4:0]    handshake_previous;     // awready, wready, bvalid, arready, rvalid at the last core edge
  bit            core_low_previous;
  bit            axil_low_previous;
  int            core_high_previous;
  int            edges_since_core_fall;  // clk_axil edges since rst_n last fell
  int            edges_since_axil_rise;  // clk_axil edges since axil_aresetn rose
  int            power_up_edges_judged;

  // Register state that the bench knows from its own writes
  byte unsigned  staging_mirror[64];
  int            select_index_mirror;
  int            select_length_mirror;
  bit [5:0]      irq_enable_mirror;
  longint        last_commit_cycle;

  // FAILURE
  function automatic void fail_now(string message);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL: %s (cycle %0d, %s)", message, cycle, test_name);
    $finish;
  endfunction

  function automatic void check_model();
    if (model.failure != "")
      fail_now(model.failure);
  endfunction

  // CLOCK
  initial begin
    real high_ns;
    real low_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // INPUTS AT TIME ZERO
  // The resets start high and fall after time zero, so that the synchronizers see an asserting edge whatever state
  // the simulator starts them in.
  initial begin
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fwd_in_tdata = '0;
    fwd_in_tkeep = '0;
    fwd_in_tlast = 1'b0;
    fwd_in_tuser = '0;
    fwd_in_tvalid = 1'b0;
    desc_valid = 1'b0;
    desc_offset = '0;
    desc_length = '0;
    desc_string = '0;
    desc_tag = '0;
    desc_last = 1'b0;
    desc_nosite = 1'b0;
    fwd_out_tready = 1'b0;
    rev_in_valid = 1'b0;
    rev_in_header = '0;
    rev_in_flow = '0;
    rev_out_ready = 1'b0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;

    cycle = 0;
    finished = 0;
    merge_units = 0;
    outside_sent = 0;
    fwd_in_presenting = 0;
    desc_presenting = 0;
    rev_in_presenting = 0;
    fwd_in_idle_percent = 0;
    desc_idle_percent = 0;
    rev_in_idle_percent = 0;
    fwd_out_ready_percent = 100;
    rev_out_ready_percent = 100;
    rev_out_period = 0;
    rev_out_on = 0;
    fwd_in_paused = 0;
    desc_paused = 0;
    desc_budget = -1;
    for (int i = 0; i < 3; i++) begin
      first_ready_cycle[i] = -1;
      first_transfer_cycle[i] = -1;
    end
    core_low_edges = 0;
    core_high_edges = 0;
    axil_low_edges = 0;
    axil_high_edges = 0;
    started = 0;
    last_core_low_cycle = 0;
    core_release_cycle = 0;
    axil_release_cycle = 0;
    ready_seen = 0;
    quiet_wanted = 0;
    quiet_start = 0;
    quiet_limit = 0;
    quiet_settle = 0;
    out_flow = 0;
    out_flags = 0;
    out_beats_in_segment = 0;
    out_first_cycle = 0;
    out_hold = 0;
    out_held = '0;
    rev_hold = 0;
    rev_held = '0;
    in_beat_count = 0;
    out_beat_count = 0;
    out_first_beat_cycle = -1;
    out_last_beat_cycle = -1;
    out_gap_longest = 0;
    out_gap_cycle = -1;
    ack_percent = 0;
    rev_held_count = 0;
    rev_held_peak = 0;
    rev_valid_cycle = -1;
    rev_stall_cycles = 0;
    write_busy = 0;
    read_busy = 0;
    write_aw_done = 0;
    write_w_done = 0;
    write_carried = 0;
    read_ar_done = 0;
    write_aw_wait = 0;
    write_w_wait = 0;
    write_start_cycle = 0;
    write_address_cycle = 0;
    write_accept_cycle = 0;
    read_start_cycle = 0;
    read_address_cycle = 0;
    axil_edge = 0;
    axil_phase_known = 0;
    divider_held = 0;
    both_low_edges = 0;
    core_low_axil_edges = 0;
    axil_low_axil_edges = 0;
    axil_high_axil_edges = 0;
    axil_next_id = 0;
    axil_bready_percent = 100;
    axil_rready_percent = 100;
    axil_outputs_previous = '0;
    axil_b_hold = 0;
    axil_b_held = 0;
    axil_r_hold = 0;
    axil_r_held = 0;
    slverr_count = 0;
    power_up_watch = 0;
    power_up_pending = 1;
    handshake_previous = '0;
    core_low_previous = 1;
    axil_low_previous = 1;
    core_high_previous = 0;
    edges_since_core_fall = 0;
    edges_since_axil_rise = 0;
    power_up_edges_judged = 0;
    for (int i = 0; i < 64; i++)
      staging_mirror[i] = 0;
    select_index_mirror = 0;
    select_length_mirror = 0;
    irq_enable_mirror = 0;
    last_commit_cycle = -1000;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 1000 + test_name.len());
    driver_rng = new(longint'(seed) * 7919 + 17);
    model = new();
    stim = new(rng, driver_rng, model);
    if ($test$plusargs("verbose"))
      model.verbose = 1;

    // The power-up run asserts both resets in a time step of their own, before the first clock edge, because the
    // simulator applies no asynchronous clear that is low from the start. A fall after #0 was an edge only on nets
    // already evaluated high in time zero, which depends on the order of the processes, so a synchronizer could keep
    // its power-up value.
    if (test_name == "power_up_reset") begin
      #(POWER_UP_FALL_NS);
      rst_n = 1'b0;
      axil_aresetn = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 150.0;
    #(limit_us * 1000.0);
    fail_now($sformatf("watchdog: the run passed %0.0f us: %s", limit_us, model.backlog()));
  end

  // PER-CYCLE MONITORS, CHECKS AND DRIVERS
  always @(posedge clk) begin
    if (!finished) begin
      cycle = cycle + 1;
      track_resets();
      follow_axil_phase();
      if (power_up_watch)
        watch_reset_handshakes();
      if (started) begin
        check_control_outputs();
        note_commit_data();
        monitor_inputs();
        monitor_fwd_out();
        monitor_rev_out();
        check_rev_held();
      end
      axil_cycle();
      drive_streams();
      if (quiet_wanted)
        quiet_step();
    end
  end

  // RESETS AS SAMPLED AT THE CLOCK
  function automatic void track_resets();
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      ready_seen = 0;
      last_core_low_cycle = cycle;
    end else begin
      if (core_low_edges > 0) begin
        core_low_edges = 0;
        core_released();
      end
      core_high_edges++;
    end
    if (!axil_aresetn) begin
      axil_low_edges++;
      axil_high_edges = 0;
    end else begin
      if (axil_low_edges > 0) begin
        axil_low_edges = 0;
        axil_released();
      end
      axil_high_edges++;
    end
  endfunction

  function automatic void core_released();
    if (out_bytes.size() > 0) begin
      model.check_cut_segment(out_bytes, out_flow);
      check_model();
    end
    out_bytes.delete();
    out_beats_in_segment = 0;
    out_hold = 0;
    rev_hold = 0;
    rev_valid_cycle = -1;
    rev_held_count = 0;
    model.reset_core(cycle);
    irq_enable_mirror = 0;
    core_release_cycle = cycle;
    for (int i = 0; i < 3; i++) begin
      first_ready_cycle[i] = -1;
      first_transfer_cycle[i] = -1;
    end
    started = 1;
  endfunction

  function automatic void axil_released();
    axil_release_cycle = cycle;
    for (int i = 0; i < 64; i++)
      staging_mirror[i] = 0;
    select_index_mirror = 0;
    select_length_mirror = 0;
  endfunction

  // No port takes a transfer while the logic behind it is in reset, and outputs hold no X.
  function automatic void check_control_outputs();
    if (core_high_edges > 4) begin
      if ($isunknown({fwd_in_tready, desc_ready, rev_in_ready, fwd_out_tvalid, rev_out_valid, irq, clkdiv_phase}))
        fail_now("a core-domain control output is X after reset");
      if (fwd_out_tvalid && $isunknown({fwd_out_tlast, fwd_out_tuser, fwd_out_tkeep}))
        fail_now("fwd_out_tlast, tuser or tkeep is X while valid");
    end
    if (axil_phase_known && axil_high_axil_edges > 4 &&
        $isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
      fail_now("an AXI4-Lite control output is X after reset");
    if (core_low_edges >= 4) begin
      if (fwd_in_tready || desc_ready || rev_in_ready)
        fail_now("a stream input is ready in a core reset");
      if (fwd_out_tvalid || rev_out_valid || irq)
        fail_now("fwd_out_tvalid, rev_out_valid or irq high in a core reset");
    end
    if (rst_n && core_high_edges < 132 && (fwd_in_tready || desc_ready || rev_in_ready))
      fail_now($sformatf("a stream input is ready %0d cycles after rst_n rose, before the sweep can end",
                         core_high_edges));
    if (rst_n && core_high_edges <= 141)
      ready_seen |= {fwd_in_tready, desc_ready, rev_in_ready};
    if (rst_n && core_high_edges == 142 && ready_seen != 3'b111)
      fail_now($sformatf("stream inputs not back 140 cycles after rst_n rose (fwd_in, desc, rev_in seen %03b)",
                         ready_seen));
  endfunction

  // AXI4-LITE HANDSHAKES THROUGH RESETS
  // No transfer is in flight when the power-up run asserts its resets, so every AXI4-Lite ready and valid output must
  // be low at each clk_axil edge while either domain is in reset, up to four edges of its clock after its port rises.
  // Only after rst_n falls mid-run may the first two clk_axil edges still show the readies. clkdiv_phase marks the
  // previous core edge as a clk_axil edge, so that edge's outputs are judged one edge late.
  function automatic void watch_reset_handshakes();
    bit core_in_reset;
    bit axil_in_reset;
    string domains;
    if (cycle >= 3 && clkdiv_phase === 1'b1) begin
      edges_since_core_fall++;
      if (axil_low_previous)
        edges_since_axil_rise = 0;
      else
        edges_since_axil_rise++;
      core_in_reset = (core_low_previous || core_high_previous <= 4) && (power_up_pending || edges_since_core_fall > 2);
      axil_in_reset = axil_low_previous || edges_since_axil_rise <= 4;
      if (core_in_reset || axil_in_reset) begin
        power_up_edges_judged++;
        domains = core_in_reset ? (axil_in_reset ? "core and AXI4-Lite" : "core") : "AXI4-Lite";
        if (handshake_previous !== 5'b0)
          fail_now($sformatf("awready, wready, bvalid, arready, rvalid %05b at a clk_axil edge in %s reset%s",
                             handshake_previous, domains, power_up_pending ? " at power-up" : ""));
      end
    end
    if ((!rst_n && !core_low_previous) || (!axil_aresetn && !axil_low_previous))
      power_up_pending = 0;
    if (!rst_n && !core_low_previous)
      edges_since_core_fall = 0;
    handshake_previous = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
    core_low_previous = !rst_n;
    axil_low_previous = !axil_aresetn;
    core_high_previous = core_high_edges;
  endfunction

  // INPUT HANDSHAKES, fed to the model unless a core reset will flush them
  function automatic void monitor_inputs();
    bit ready[3];
    bit transfer[3];
    ready = '{fwd_in_tready, desc_ready, rev_in_ready};
    transfer = '{fwd_in_tvalid && fwd_in_tready, desc_valid && desc_ready, rev_in_valid && rev_in_ready};
    for (int i = 0; i < 3; i++) begin
      if (rst_n && ready[i] && first_ready_cycle[i] < 0)
        first_ready_cycle[i] = cycle;
      if (rst_n && transfer[i] && first_transfer_cycle[i] < 0)
        first_transfer_cycle[i] = cycle;
    end
    if (fwd_in_tvalid && !fwd_in_tready && rst_n && core_high_edges > 141)
      in_stall_log.push_back(cycle);
    if (fwd_in_tvalid && fwd_in_tready) begin
      if (rst_n) begin
        model.accept_beat(fwd_in_tdata, fwd_in_tkeep, fwd_in_tlast, fwd_in_tuser, cycle);
        in_beat_count++;
        if (fwd_in_tuser[18])
          in_first_log.push_back(cycle);
        if (fwd_in_tlast)
          in_last_log.push_back(cycle);
      end
    end
    if (desc_valid && desc_ready && rst_n)
      model.accept_descriptor(desc_offset, desc_length, desc_string, desc_tag, desc_last, desc_nosite, cycle);
    if (rev_in_valid && rev_in_ready && rst_n) begin
      model.accept_reverse(rev_in_header, rev_in_flow, cycle);
      rev_in_log.push_back(cycle);
      rev_held_count++;
    end
    check_model();
  endfunction

  // FORWARD EGRESS: stream rules, then the whole segment against the model
  function automatic void monitor_fwd_out();
    logic [607:0] now;
    bit [4:0] flags;
    now = {fwd_out_tdata, fwd_out_tkeep, fwd_out_tlast, fwd_out_tuser, fwd_out_tvalid, 14'd0};
    if (out_hold && rst_n && core_high_edges > 1) begin
      if (!fwd_out_tvalid)
        fail_now("fwd_out_tvalid fell before its beat was taken");
      else if (now != out_held)
        fail_now("fwd_out changed while valid and not ready");
    end
    out_hold = fwd_out_tvalid && !fwd_out_tready;
    out_held = now;
    if (!(fwd_out_tvalid && fwd_out_tready))
      return;
    flags = fwd_out_tuser[15:11];
    if (out_beats_in_segment == 0) begin
      if (!fwd_out_tuser[10])
        fail_now("first beat of a segment on fwd_out without start of segment");
      out_flow = fwd_out_tuser[9:0];
      out_flags = flags;
      out_first_cycle = cycle;
      out_first_log.push_back(cycle);
    end else begin
      if (fwd_out_tuser[10])
        fail_now($sformatf("start of segment on beat %0d of a segment on fwd_out", out_beats_in_segment));
      if (fwd_out_tuser[9:0] != out_flow)
        fail_now("fwd_out flow index changed inside a segment");
      if (flags != out_flags)
        fail_now($sformatf("fwd_out flags changed inside a segment: %05b then %05b", out_flags, flags));
    end
    if (!fwd_out_tlast && fwd_out_tkeep != '1)
      fail_now($sformatf("fwd_out tkeep 0x%016h on a beat that is not the last", fwd_out_tkeep));
    if (fwd_out_tlast && (fwd_out_tkeep == 0 || ((fwd_out_tkeep + 64'd1) & fwd_out_tkeep) != 0))
      fail_now($sformatf("fwd_out last tkeep 0x%016h is not contiguous from byte 0", fwd_out_tkeep));
    for (int i = 0; i < 64; i++)
      if (fwd_out_tkeep[i])
        out_bytes.push_back(fwd_out_tdata[8 * i +: 8]);
    out_beats_in_segment++;
    out_beat_count++;
    if (out_first_beat_cycle < 0)
      out_first_beat_cycle = cycle;
    if (out_last_beat_cycle >= 0 && cycle - out_last_beat_cycle - 1 > out_gap_longest) begin
      out_gap_longest = cycle - out_last_beat_cycle - 1;
      out_gap_cycle = out_last_beat_cycle + 1;
    end
    out_last_beat_cycle = cycle;
    if (fwd_out_tlast) begin
      if (rst_n || core_low_edges < 4) begin
        model.check_segment(out_bytes, out_flow, out_flags, out_first_cycle, cycle);
        check_model();
        note_output(out_bytes, out_flow, out_flags);
      end
      out_tlast_log.push_back(cycle);
      out_bytes.delete();
      out_beats_in_segment = 0;
    end
  endfunction

  // Receiver side: remember what left, and acknowledge some of it on the reverse stream
  function automatic void note_output(const ref byte_queue_t b, input int flow, input bit [4:0] flags);
    OutRecord r;
    SegmentHeader h;
    h = new(b);
    if (!h.rewritable)
      return;
    r = new();
    r.flow = flow;
    r.seq = h.seq;
    r.payload_length = h.payload_length;
    r.syn = h.syn;
    r.flags = flags;
    r.cycle = cycle;
    out_log.push_back(r);
    if (ack_percent > 0 && driver_rng.percent(ack_percent))
      send_reverse(flow, r.seq + r.syn + r.payload_length, 1);
  endfunction

  function automatic void note_reverse(int flow, bit [31:0] ack, bit [1:0] flags);
    ReverseRecord r;
    r = new();
    r.flow = flow;
    r.ack = ack;
    r.flags = flags;
    rev_log.push_back(r);
  endfunction

  // REVERSE EGRESS
  function automatic void monitor_rev_out();
    logic [108:0] now;
    int latency;
    bit inexact;
    now = {rev_out_header, rev_out_flow, rev_out_flags, rev_out_valid};
    if (rev_hold && rst_n && core_high_edges > 1) begin
      if (!rev_out_valid)
        fail_now("rev_out_valid fell before its header was taken");
      else if (now != rev_held)
        fail_now("rev_out changed while valid and not ready");
    end
    rev_hold = rev_out_valid && !rev_out_ready;
    rev_held = now;
    if (!rev_out_valid)
      rev_valid_cycle = -1;
    else if (rev_valid_cycle < 0)
      rev_valid_cycle = cycle;
    if (!(rev_out_valid && rev_out_ready))
      return;
    if (rst_n || core_low_edges < 4) begin
      model.check_reverse(rev_out_header, rev_out_flow, rev_out_flags, rev_valid_cycle, latency, inexact);
      check_model();
      note_reverse(rev_out_flow, rev_out_header[95:64], rev_out_flags);
      rev_held_count--;
      if (!rev_latency_max.exists(rev_out_flow) || latency > rev_latency_max[rev_out_flow])
        rev_latency_max[rev_out_flow] = latency;
      if (!rev_latency_min.exists(rev_out_flow) || latency < rev_latency_min[rev_out_flow])
        rev_latency_min[rev_out_flow] = latency;
    end
    rev_valid_cycle = -1;
  endfunction

  // The reverse path holds at most seven headers (skid register, input stage and five behind it).
  function automatic void check_rev_held();
    if (rev_held_count > rev_held_peak)
      rev_held_peak = rev_held_count;
    if (rev_held_count > 7)
      fail_now($sformatf("the reverse path holds %0d headers, at most 7 allowed", rev_held_count));
  endfunction

  // STREAM DRIVERS: valid holds until taken, gaps only between transfers
  function automatic void drive_streams();
    beat_t b;
    desc_t d;
    rev_t r;
    if (fwd_in_presenting && fwd_in_tvalid && fwd_in_tready)
      fwd_in_presenting = 0;
    if (!fwd_in_presenting && stim.beats.size() > 0 && !fwd_in_paused &&
        !driver_rng.percent(fwd_in_idle_percent)) begin
      b = stim.beats.pop_front();
      fwd_in_tdata <= b.data;
      fwd_in_tkeep <= b.keep;
      fwd_in_tlast <= b.last;
      fwd_in_tuser <= b.user;
      fwd_in_presenting = 1;
    end
    fwd_in_tvalid <= fwd_in_presenting;

    if (desc_presenting && desc_valid && desc_ready)
      desc_presenting = 0;
    if (!desc_presenting && stim.descs.size() > 0 && !desc_paused && desc_budget != 0 &&
        !driver_rng.percent(desc_idle_percent)) begin
      if (desc_budget > 0)
        desc_budget--;
      d = stim.descs.pop_front();
      desc_offset <= 14'(d.offset);
      desc_length <= 7'(d.length);
      desc_string <= 6'(d.string_index);
      desc_tag <= 8'(d.tag);
      desc_last <= d.last;
      desc_nosite <= d.nosite;
      desc_presenting = 1;
    end
    desc_valid <= desc_presenting;

    if (rev_in_presenting && rev_in_valid && rev_in_ready)
      rev_in_presenting = 0;
    if (!rev_in_presenting && stim.revs.size() > 0 && !driver_rng.percent(rev_in_idle_percent)) begin
      r = stim.revs.pop_front();
      rev_in_header <= r.header;
      rev_in_flow <= 10'(r.flow);
      rev_in_presenting = 1;
    end
    rev_in_valid <= rev_in_presenting;

    fwd_out_tready <= driver_rng.percent(fwd_out_ready_percent);
    if (rev_stall_cycles > 0) begin
      rev_stall_cycles--;
      rev_out_ready <= 1'b0;
    end else if (rev_out_period > 0) begin
      rev_out_ready <= (cycle % rev_out_period) < rev_out_on;
    end else begin
      rev_out_ready <= driver_rng.percent(rev_out_ready_percent);
    end
  endfunction

  function automatic bit streams_idle();
    return stim.idle() && !fwd_in_presenting && !desc_presenting && !rev_in_presenting;
  endfunction

  // CLK_AXIL EDGES, as clkdiv_phase marks them
  // The divider runs through a reset of either domain alone. It is held from the first core edge after both resets
  // are asserted, and runs again once the core synchronizer releases, two or three edges after rst_n rises, whatever
  // the order of release. clkdiv_phase is then first seen high on the fifth or sixth edge.
  function automatic void follow_axil_phase();
    if (!rst_n && !axil_aresetn) begin
      both_low_edges++;
      if (both_low_edges >= 2 && clkdiv_phase !== 1'b0)
        fail_now($sformatf("clkdiv_phase is %b %0d core edges after both resets were asserted", clkdiv_phase,
                           both_low_edges));
      axil_phase_known = 0;
      axil_high_axil_edges = 0;
      divider_held = 1;
      return;
    end
    both_low_edges = 0;
    if (axil_phase_known) begin
      if (clkdiv_phase !== axil_edge)
        fail_now("clkdiv_phase does not mark every second core cycle");
      axil_edge = !axil_edge;
    end else if (divider_held) begin
      if (clkdiv_phase === 1'b1 && (!rst_n || core_high_edges < 5))
        fail_now($sformatf("clkdiv_phase rose %0d core edges after rst_n rose, before the divider was released",
                           rst_n ? core_high_edges : 0));
      if (clkdiv_phase !== 1'b1 && rst_n && core_high_edges >= 6)
        fail_now("clkdiv_phase has not risen 6 core edges after both resets ended");
      if (clkdiv_phase === 1'b1) begin
        axil_edge = 1'b0;
        axil_phase_known = 1;
        divider_held = 0;
      end
    end
  endfunction

  function automatic bit is_commit(axil_request_t q);
    return q.write && q.address == REG_STRING_COMMIT && q.strobe != 0 && q.data[0];
  endfunction

  // The string window opens at the W transfer of a commit, before this edge's descriptor is taken, since a
  // descriptor on that same edge may get either string.
  function automatic void note_commit_data();
    byte_queue_t text;
    int length;
    if (!(axil_phase_known && axil_edge && axil_aresetn && write_busy && !write_w_done && axil_wvalid &&
          axil_wready && is_commit(write_current)))
      return;
    length = (select_length_mirror > 64) ? 64 : select_length_mirror;
    for (int i = 0; i < length; i++)
      text.push_back(staging_mirror[i]);
    model.commit_begin(select_index_mirror, text, length);
  endfunction

  // AXI4-LITE MASTER AND CHECKS, on clk_axil edges
  function automatic void axil_cycle();
    logic [40:0] outputs_now;
    bit b_allowed;
    bit r_allowed;
    if (!axil_aresetn) begin
      if (write_busy) begin
        axil_done[write_current.id] = 1;
        axil_result_resp[write_current.id] = 2'b11;
        write_busy = 0;
      end
      if (read_busy) begin
        axil_done[read_current.id] = 1;
        axil_result_resp[read_current.id] = 2'b11;
        read_busy = 0;
      end
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
      axil_b_hold = 0;
      axil_r_hold = 0;
    end
    if (!axil_phase_known)
      return;

    // AXI4-Lite outputs change only on clk_axil edges, so each edge sees what the core edge before it saw.
    outputs_now = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp,
                   axil_rdata};
    if (axil_edge && axil_high_edges > 8 && outputs_now != axil_outputs_previous)
      fail_now("an AXI4-Lite output changed on a core edge that is not a clk_axil edge");
    axil_outputs_previous = outputs_now;
    if (!axil_edge)
      return;

    // Reset counts in clk_axil edges
    core_low_axil_edges = rst_n ? 0 : core_low_axil_edges + 1;
    if (!axil_aresetn) begin
      axil_low_axil_edges++;
      axil_high_axil_edges = 0;
    end else begin
      axil_low_axil_edges = 0;
      axil_high_axil_edges++;
    end
    if (core_low_axil_edges >= 3 && (axil_awready || axil_arready))
      fail_now("axil_awready or axil_arready high in a core reset");
    if (core_low_axil_edges >= 3 && axil_wvalid && axil_wready && !write_aw_done)
      fail_now("W taken in a core reset for a write whose AW was not taken before");
    if (axil_low_axil_edges >= 1 && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail_now("an AXI4-Lite ready or valid output is high in an AXI4-Lite reset");
    if (axil_high_axil_edges == 8 && !write_busy && !read_busy && (!axil_awready || !axil_arready))
      fail_now("axil_awready and axil_arready not high on the eighth clk_axil edge after AXI4-Lite reset");
    if (!axil_aresetn)
      return;

    if (axil_b_hold && (!axil_bvalid || axil_bresp != axil_b_held))
      fail_now("AXI4-Lite B response dropped or changed before BREADY");
    if (axil_r_hold && (!axil_rvalid || {axil_rresp, axil_rdata} != axil_r_held))
      fail_now("AXI4-Lite R response dropped or changed before RREADY");
    axil_b_hold = axil_bvalid && !axil_bready;
    axil_b_held = axil_bresp;
    axil_r_hold = axil_rvalid && !axil_rready;
    axil_r_held = {axil_rresp, axil_rdata};

    b_allowed = write_busy && write_aw_done && write_w_done;
    r_allowed = read_busy && read_ar_done;
    if (axil_bvalid && !b_allowed)
      fail_now("AXI4-Lite B valid without an accepted write");
    if (axil_rvalid && !r_allowed)
      fail_now("AXI4-Lite R valid without an accepted read");

    if (write_busy && cycle - write_start_cycle > 4000)
      fail_now($sformatf("AXI4-Lite write to 0x%03h got no response", write_current.address));
    if (read_busy && cycle - read_start_cycle > 4000)
      fail_now($sformatf("AXI4-Lite read of 0x%03h got no response", read_current.address));

    // WRITE ENGINE
    if (write_busy) begin
      if (axil_awvalid && axil_awready) begin
        write_aw_done = 1;
        write_address_cycle = cycle;
      end
      if (axil_wvalid && axil_wready)
        write_w_done = 1;
      if (write_aw_done && write_w_done && !write_carried) begin
        write_carried = 1;
        write_accept_cycle = cycle;
      end
      if (b_allowed && axil_bvalid && axil_bready)
        write_completed(axil_bresp);
    end
    if (!write_busy && axil_writes.size() > 0) begin
      write_current = axil_writes.pop_front();
      write_busy = 1;
      write_aw_done = 0;
      write_w_done = 0;
      write_carried = 0;
      write_aw_wait = write_current.aw_delay;
      write_w_wait = write_current.w_delay;
      write_start_cycle = cycle;
      axil_awaddr <= write_current.address;
      axil_wdata <= write_current.data;
      axil_wstrb <= write_current.strobe;
    end
    if (write_aw_wait > 0)
      write_aw_wait--;
    if (write_w_wait > 0)
      write_w_wait--;
    axil_awvalid <= write_busy && !write_aw_done && write_aw_wait == 0;
    axil_wvalid <= write_busy && !write_w_done && write_w_wait == 0;
    axil_bready <= driver_rng.percent(axil_bready_percent);

    // READ ENGINE
    if (read_busy) begin
      if (axil_arvalid && axil_arready) begin
        read_ar_done = 1;
        read_address_cycle = cycle;
      end
      if (r_allowed && axil_rvalid && axil_rready)
        read_completed(axil_rresp, axil_rdata);
    end
    if (!read_busy && axil_reads.size() > 0) begin
      read_current = axil_reads.pop_front();
      read_busy = 1;
      read_ar_done = 0;
      read_start_cycle = cycle;
      axil_araddr <= read_current.address;
    end
    axil_arvalid <= read_busy && !read_ar_done;
    axil_rready <= driver_rng.percent(axil_rready_percent);
  endfunction

  function automatic bit overlaps_core_reset(longint start);
    return last_core_low_cycle >= start - 2 || !rst_n;
  endfunction

  function automatic void write_completed(bit [1:0] resp);
    axil_request_t q;
    q = write_current;
    write_busy = 0;
    axil_done[q.id] = 1;
    axil_result_resp[q.id] = resp;
    axil_result_cycle[q.id] = cycle;
    axil_result_address_cycle[q.id] = write_address_cycle;
    if (is_commit(q)) begin
      model.commit_end(resp == RESP_OKAY);
      last_commit_cycle = cycle;
    end
    if (resp != RESP_OKAY) begin
      slverr_count++;
      if (resp != RESP_SLVERR || !overlaps_core_reset(write_start_cycle))
        fail_now($sformatf("AXI4-Lite write to 0x%03h answered %02b outside a core reset", q.address, resp));
      return;
    end
    if (q.address >= REG_STAGING && q.address < REG_STAGING + 64) begin
      int word;
      word = (q.address - REG_STAGING) >> 2;
      for (int k = 0; k < 4; k++)
        if (q.strobe[k])
          staging_mirror[4 * word + k] = q.data[8 * k +: 8];
    end else if (q.strobe != 0) begin
      case (q.address & 12'hFFC)
        REG_IRQ_ENABLE: if (q.strobe[0]) irq_enable_mirror = q.data[5:0];
        REG_IRQ_STATUS: model.note_sticky_clear(q.data[5:0], write_accept_cycle, cycle);
        REG_STRING_SELECT: begin
          select_index_mirror = q.data[5:0];
          select_length_mirror = (q.data[14:8] > 64) ? 64 : q.data[14:8];
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void read_completed(bit [1:0] resp, bit [31:0] data);
    axil_request_t q;
    bit [11:0] a;
    q = read_current;
    a = q.address & 12'hFFC;
    read_busy = 0;
    axil_done[q.id] = 1;
    axil_result_resp[q.id] = resp;
    axil_result_data[q.id] = data;
    axil_result_cycle[q.id] = cycle;
    axil_result_address_cycle[q.id] = read_address_cycle;
    if (resp != RESP_OKAY) begin
      slverr_count++;
      if (resp != RESP_SLVERR || !overlaps_core_reset(read_start_cycle))
        fail_now($sformatf("AXI4-Lite read of 0x%03h answered %02b outside a core reset", a, resp));
      if (data != 0)
        fail_now($sformatf("AXI4-Lite read of 0x%03h answered SLVERR with data 0x%08h", a, data));
      return;
    end
    if (a == REG_ID) begin
      if (data[31:4] != 28'h5450520 || data[3:0] < 1 || data[3:0] > 3)
        fail_now($sformatf("ID reads 0x%08h", data));
      if (merge_units != 0 && data[3:0] != merge_units)
        fail_now($sformatf("ID changed to 0x%08h", data));
      merge_units = data[3:0];
      stim.merge_units = merge_units;
    end else if (a == REG_STATUS) begin
      if (data[31:2] != 0)
        fail_now($sformatf("STATUS reads 0x%08h: undefined bits set", data));
      if (read_address_cycle > core_release_cycle && cycle < core_release_cycle + 100 && !data[0])
        fail_now($sformatf("STATUS 0x%08h %0d cycles after core reset: sweep not shown", data,
                           cycle - core_release_cycle));
      if (read_address_cycle > core_release_cycle + 200 && data[0])
        fail_now($sformatf("STATUS 0x%08h shows a sweep long after core reset", data));
      if (!model.commit_open && read_address_cycle > last_commit_cycle + 32 && data[1])
        fail_now($sformatf("STATUS 0x%08h shows a commit pending with none in flight", data));
    end else if (a == REG_IRQ_STATUS) begin
      if (data[31:6] != 0)
        fail_now($sformatf("IRQ_STATUS reads 0x%08h: undefined bits set", data));
      if (!overlaps_core_reset(read_start_cycle) && read_address_cycle > core_release_cycle + 8)
        model.note_sticky_read(data[5:0], read_address_cycle, cycle);
    end else if (a == REG_IRQ_ENABLE) begin
      if (data != {26'd0, irq_enable_mirror})
        fail_now($sformatf("IRQ_ENABLE reads 0x%08h, written 0x%02h", data, irq_enable_mirror));
    end else if (a == REG_STRING_SELECT) begin
      if (data != {17'd0, 7'(select_length_mirror), 2'd0, 6'(select_index_mirror)})
        fail_now($sformatf("STRING_SELECT reads 0x%08h, written index %0d length %0d", data, select_index_mirror,
                           select_length_mirror));
    end else if (a == REG_STRING_COMMIT) begin
      if (data != 0)
        fail_now($sformatf("STRING_COMMIT reads 0x%08h", data));
    end else if (a >= REG_STAGING && a < REG_STAGING + 64) begin
      int word;
      word = (a - REG_STAGING) >> 2;
      if (data != {staging_mirror[4 * word + 3], staging_mirror[4 * word + 2], staging_mirror[4 * word + 1],
                   staging_mirror[4 * word]})
        fail_now($sformatf("STAGING%0d reads 0x%08h, expected 0x%02h%02h%02h%02h", word, data,
                           staging_mirror[4 * word + 3], staging_mirror[4 * word + 2], staging_mirror[4 * word + 1],
                           staging_mirror[4 * word]));
    end else if (a >= REG_COUNTERS && a < REG_COUNTERS + 4 * COUNTERS) begin
      if (!overlaps_core_reset(read_start_cycle) && read_address_cycle > core_release_cycle + 8)
        model.note_counter_read((a - REG_COUNTERS) >> 2, data, read_address_cycle, cycle);
    end else begin
      if (data != 0)
        fail_now($sformatf("unmapped address 0x%03h reads 0x%08h", a, data));
    end
  endfunction

  // AXI4-LITE TRANSACTIONS FROM THE TESTS
  function automatic int axil_issue(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, int w_delay,
                                    int aw_delay = 0);
    axil_request_t q;
    q.write = write;
    q.address = address;
    q.data = data;
    q.strobe = strobe;
    q.w_delay = w_delay;
    q.aw_delay = aw_delay;
    q.id = axil_next_id++;
    axil_done[q.id] = 0;
    if (write)
      axil_writes.push_back(q);
    else
      axil_reads.push_back(q);
    return q.id;
  endfunction

  task automatic axil_wait(int id);
    while (!axil_done[id])
      @(posedge clk);
  endtask

  task automatic axil_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int id;
    id = axil_issue(1, address, data, strobe, 0);
    axil_wait(id);
  endtask

  task automatic axil_read(bit [11:0] address, output bit [31:0] data);
    int id;
    id = axil_issue(0, address, 0, 0, 0);
    axil_wait(id);
    data = axil_result_data[id];
  endtask

  task automatic axil_check(bit [11:0] address);
    bit [31:0] data;
    axil_read(address, data);
  endtask

  function automatic bit axil_idle();
    return !write_busy && !read_busy && axil_writes.size() == 0 && axil_reads.size() == 0;
  endfunction

  // STRINGS
  // The string table that every test loads from: string i is i bytes long, and string 63 is 64 bytes.
  function automatic int table_length(int index);
    return (index == 63) ? 64 : index;
  endfunction

  function automatic int string_for_length(int length);
    return (length == 64) ? 63 : length;
  endfunction

  task automatic load_string(int index, byte_queue_t text, int length_field);
    int length;
    length = (length_field > 64) ? 64 : length_field;
    for (int w = 0; w < (length + 3) / 4; w++) begin
      bit [31:0] word;
      for (int k = 0; k < 4; k++)
        word[8 * k +: 8] = (4 * w + k < text.size()) ? text[4 * w + k] : 8'h00;
      axil_write(REG_STAGING + 12'(4 * w), word);
    end
    axil_write(REG_STRING_SELECT, {17'd0, 7'(length_field), 2'd0, 6'(index)});
    axil_write(REG_STRING_COMMIT, 32'd1);
  endtask

  task automatic load_table(int indices[$]);
    foreach (indices[i])
      load_string(indices[i], rng.bytes(table_length(indices[i])), table_length(indices[i]));
  endtask

  task automatic load_whole_table();
    int all[$];
    for (int i = 0; i < 64; i++)
      all.push_back(i);
    load_table(all);
  endtask

  // STIMULUS, kept in the Stimulus object
  function automatic void send(Segment s);
    stim.send(s);
  endfunction

  function automatic void send_reverse(int flow, bit [31:0] ack, bit ack_flag);
    stim.send_reverse(flow, ack, ack_flag);
  endfunction

  function automatic Segment tcp_segment(FlowHost host, bit [31:0] seq, int payload_length, bit [7:0] flags);
    return stim.tcp_segment(host, seq, payload_length, flags);
  endfunction

  function automatic Segment next_segment(FlowHost host, int payload_length);
    return stim.next_segment(host, payload_length);
  endfunction

  function automatic Segment syn_segment(FlowHost host);
    return stim.syn_segment(host);
  endfunction

  function automatic Segment udp_segment(int flow, int payload_length);
    return stim.udp_segment(flow, payload_length);
  endfunction

  function automatic void add_replacement(Segment s, int offset, int match_length, int string_length);
    stim.add_replacement(s, offset, match_length, string_length);
  endfunction

  function automatic FlowHost open_flow(int flow, bit [31:0] isn);
    return stim.open_flow(flow, isn);
  endfunction

  function automatic FlowHost open_stepped_flow(int flow, bit [31:0] isn);
    return stim.open_stepped_flow(flow, isn);
  endfunction

  function automatic int pick_string(int low, int high);
    return stim.pick_string(low, high);
  endfunction

  function automatic bit [31:0] rewritten_point(int flow);
    return stim.rewritten_point(flow);
  endfunction

  // Payload offset of lane 0 of a beat, for a segment whose payload starts at byte start
  function automatic int beat_payload_offset(int start, int beat);
    return 64 * beat - start;
  endfunction

  // WAITING
  // Until every stream and transaction is done, then the register reads are judged.
  task automatic wait_quiet(int limit = 100000);
    quiet_limit = limit;
    quiet_start = cycle;
    quiet_settle = 0;
    quiet_wanted = 1;
    while (quiet_wanted)
      @(posedge clk);
  endtask

  function automatic void quiet_step();
    if (!(streams_idle() && model.idle() && axil_idle() && out_bytes.size() == 0)) begin
      quiet_settle = 0;
      if (cycle - quiet_start > quiet_limit)
        fail_now($sformatf("no progress for %0d cycles: %s", quiet_limit, model.backlog()));
      return;
    end
    quiet_settle++;
    if (quiet_settle >= 2 * EVENT_LAG) begin
      model.judge_reads(counter_names);
      check_model();
      quiet_wanted = 0;
    end
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Stream inputs come back between 132 and 140 cycles after rst_n rises.
  task automatic wait_ready();
    while (!rst_n || core_high_edges < 142 || !axil_phase_known)
      @(posedge clk);
  endtask

  task automatic read_counters();
    for (int c = 0; c < COUNTERS; c++)
      axil_check(REG_COUNTERS + 12'(4 * c));
    axil_check(REG_IRQ_STATUS);
  endtask

  task automatic check_irq_pin();
    bit [31:0] status;
    bit [31:0] enable;
    wait_quiet();
    axil_read(REG_IRQ_STATUS, status);
    axil_read(REG_IRQ_ENABLE, enable);
    wait_cycles(4);
    if (irq !== |(status[5:0] & enable[5:0]))
      fail_now($sformatf("irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", irq, status[5:0], enable[5:0]));
    wait_quiet();
  endtask

  // Inputs that waited through a core reset are taken on the first edge at which their ready is high.
  function automatic void check_first_transfers();
    string names[3] = '{"fwd_in", "desc", "rev_in"};
    for (int i = 0; i < 3; i++)
      if (first_transfer_cycle[i] < 0 || first_transfer_cycle[i] != first_ready_cycle[i])
        fail_now($sformatf("%s waited through the core reset but was not taken on its first ready edge", names[i]));
    $display("[%s] fwd_in, desc and rev_in taken on their first ready edge, %0d, %0d and %0d cycles after rst_n rose",
             test_name, first_transfer_cycle[0] - core_release_cycle, first_transfer_cycle[1] - core_release_cycle,
             first_transfer_cycle[2] - core_release_cycle);
  endfunction

  // The AXI4-Lite readies and valids fall with axil_aresetn, before any clock edge.
  function automatic void check_axil_quiet(string label);
    if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b0)
      fail_now($sformatf("awready, wready, bvalid, arready, rvalid %05b just after %s",
                         {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}, label));
  endfunction

  // RESETS
  task automatic power_up();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    wait_cycles(12);
    #(period_ns * 0.3);
    axil_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_ready();
    axil_check(REG_ID);
    wait_quiet();
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic axil_reset(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.6);
    axil_aresetn = 1'b0;
    #(period_ns * 0.1);
    check_axil_quiet("axil_aresetn fell");
    wait_cycles(low_cycles);
    #(period_ns * 0.6);
    axil_aresetn = 1'b1;
  endtask

  // Both resets, the second asserted while the first is held, and released in the reverse order
  task automatic both_resets(bit core_first, int gap_cycles, int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    if (core_first)
      rst_n = 1'b0;
    else
      axil_aresetn = 1'b0;
    #(period_ns * 0.1);
    if (!core_first)
      check_axil_quiet("axil_aresetn fell");
    wait_cycles(gap_cycles);
    #(period_ns * 0.6);
    if (core_first)
      axil_aresetn = 1'b0;
    else
      rst_n = 1'b0;
    #(period_ns * 0.1);
    check_axil_quiet("the second reset fell");
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    if (core_first)
      axil_aresetn = 1'b1;
    else
      rst_n = 1'b1;
    wait_cycles(gap_cycles);
    #(period_ns * 0.6);
    if (core_first)
      rst_n = 1'b1;
    else
      axil_aresetn = 1'b1;
  endtask

  // Whole segments on fwd_out and the checked headers, then counters and status
  task automatic finish_test();
    wait_quiet();
    read_counters();
    wait_quiet();
    if (model.segments_checked == 0)
      fail_now("no segment was checked");
    if (model.outside_segments != outside_sent)
      fail_now($sformatf("bench error: %0d segments outside the specification, %0d sent as such",
                         model.outside_segments, outside_sent));
    if (finished)
      return;
    $display("[%s] %0d segments and %0d reverse headers checked against the model, %0d register reads judged",
             test_name, model.segments_checked, model.headers_checked, model.reads_checked);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Spacing of segment ends on fwd_out in the middle of a burst of like segments. The egress buffer reads two beats
  // on alternate cycles, so one spacing may move by a cycle when the next makes up for it; the average must hold.
  function automatic void check_period(string label, int first, int count, int stride, int low, int high);
    string seen;
    longint span;
    int gaps;
    bit bad;
    seen = "";
    bad = 0;
    gaps = 0;
    for (int i = first + 2 * stride; i + stride < first + count; i += stride) begin
      longint gap;
      gap = out_tlast_log[i] - out_tlast_log[i - stride];
      seen = {seen, $sformatf(" %0d", gap)};
      if (gap < low - 1 || gap > high + 1)
        bad = 1;
      gaps++;
    end
    span = out_tlast_log[first + stride + gaps * stride] - out_tlast_log[first + stride];
    if (span < low * gaps - 1 || span > high * gaps + 1)
      bad = 1;
    if (low == high)
      $display("[%s] %s: cycles between segment ends%s, %0.2f on average (rate rules: %0d)", test_name, label, seen,
               real'(span) / gaps, low);
    else
      $display("[%s] %s: cycles between segment ends%s, %0.2f on average (rate rules: %0d to %0d)", test_name, label,
               seen, real'(span) / gaps, low, high);
    if (bad)
      fail_now($sformatf("%s: segment spacing outside the rate rules", label));
  endfunction

  // DIRECTED EXPECTATIONS, worked out from the rules by hand
  function automatic OutRecord output_since(int first, int flow, int index);
    int n;
    n = 0;
    for (int i = first; i < out_log.size(); i++)
      if (out_log[i].flow == flow) begin
        if (n == index)
          return out_log[i];
        n++;
      end
    return null;
  endfunction

  function automatic void expect_segment(string label, int first, int flow, int index, bit [31:0] seq,
                                         int payload_length, bit [4:0] flags);
    OutRecord r;
    r = output_since(first, flow, index);
    if (r == null) begin
      fail_now($sformatf("%s: flow %0d sent no segment %0d", label, flow, index));
      return;
    end
    if (r.seq != seq || r.payload_length != payload_length || r.flags != flags)
      fail_now($sformatf("%s: sequence 0x%08h, %0d payload bytes, flags %05b; expected 0x%08h, %0d, %05b", label,
                         r.seq, r.payload_length, r.flags, seq, payload_length, flags));
    else
      $display("[%s] %s: sequence 0x%08h, %0d payload bytes, flags %05b as expected", test_name, label, r.seq,
               r.payload_length, r.flags);
  endfunction

  function automatic void expect_reverse(string label, int first, int flow, int index, bit [31:0] ack,
                                         bit [1:0] flags);
    ReverseRecord r;
    int n;
    r = null;
    n = 0;
    for (int i = first; i < rev_log.size() && r == null; i++)
      if (rev_log[i].flow == flow) begin
        if (n == index)
          r = rev_log[i];
        n++;
      end
    if (r == null) begin
      fail_now($sformatf("%s: flow %0d sent no reverse header %0d", label, flow, index));
      return;
    end
    if (r.ack != ack || r.flags != flags)
      fail_now($sformatf("%s: acknowledgment 0x%08h, flags %02b; expected 0x%08h, %02b", label, r.ack, r.flags, ack,
                         flags));
    else
      $display("[%s] %s: acknowledgment 0x%08h, flags %02b as expected", test_name, label, r.ack, r.flags);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    FlowHost hosts[$];
    FlowHost first;
    SegmentBuilder b;
    Segment s;
    int tokens;
    longint beats;
    int segments;
    longint next_read;
    real gbps;
    longint cycles;
    load_whole_table();
    wait_quiet();
    ack_percent = 50;
    tokens = 6;

    // A data-carrying SYN opens, grown to the largest output segment (160 beats). The egress buffer then keeps the
    // lead of one largest segment, and no later segment makes the output wait for its checksum.
    first = new(5, rng.next());
    b = first.builder(first.next_seq, 9216 - 40, 8'h02, rng);
    s = new(b.build(rng), first.flow);
    for (int k = 0; k < 16; k++)
      add_replacement(s, beat_payload_offset(40, k + 1) + 7, 1, 64);
    first.next_seq += 1 + 9176;
    first.open = 1;
    send(s);
    hosts.push_back(first);
    beats = 144;
    segments = 1;

    while (beats < 27000) begin
      int r;
      FlowHost h;
      r = rng.range(0, 99);
      if (r < 4 || hosts.size() < 8) begin
        h = new(rng.range(0, 1023), rng.next());
        s = syn_segment(h);
        hosts.push_back(h);
        tokens--;
      end else if (r < 8) begin
        s = udp_segment(rng.range(0, 1023), rng.range(20, 1500));
        tokens--;
      end else if (r < 11) begin
        int length;
        h = hosts[rng.range(0, hosts.size() - 1)];
        length = rng.range(1, 1460);
        s = tcp_segment(h, h.next_seq - 32'(rng.range(length, 3 * length)), length, 8'h18);
        stim.add_rate_sites(s, 30, 1, 900, tokens);
      end else if (r < 16) begin
        h = hosts[rng.range(0, hosts.size() - 1)];
        s = tcp_segment(h, h.next_seq, 0, 8'h10);
        tokens--;
      end else begin
        h = hosts[rng.range(0, hosts.size() - 1)];
        s = next_segment(h, stim.pick_payload_length());
        stim.add_rate_sites(s, 30, 1, 1000, tokens);
      end
      beats += (s.data.size() + 63) / 64;
      segments++;
      send(s);
    end
    $display("[workload] %0d segments with %0d input beats queued, %0d flows", segments, beats, hosts.size());

    next_read = cycle + 2500;
    while (!streams_idle()) begin
      @(posedge clk);
      if (cycle >= next_read) begin
        next_read = cycle + 2500;
        void'(axil_issue(0, REG_COUNTERS + 12'(4 * CNT_SEGMENTS_OUT), 0, 0, 0));
        void'(axil_issue(0, REG_COUNTERS + 12'(4 * CNT_SITES_APPLIED), 0, 0, 0));
        void'(axil_issue(0, REG_COUNTERS + 12'(4 * CNT_REV_HEADERS), 0, 0, 0));
      end
    end
    wait_quiet();

    cycles = out_last_beat_cycle - out_first_beat_cycle + 1;
    gbps = 512.0 * real'(out_beat_count) / (real'(cycles) * period_ns);
    $display("[workload] %0d fwd_out beats in %0d cycles from the first to the last, %0d fwd_in beats, %0d reverse headers",
             out_beat_count, cycles, in_beat_count, model.headers_checked);
    $display("[workload] %0d idle fwd_out cycles, the longest run %0d cycles from cycle %0d", cycles - out_beat_count,
             out_gap_longest, out_gap_cycle);
    $display("FIGURE egress_gbps %0.2f", gbps);
    $display("FIGURE workload_start_ns %0.1f", real'(out_first_beat_cycle) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(out_last_beat_cycle) * period_ns);
    if (gbps < 563.0)
      fail_now($sformatf("egress_gbps %0.2f below 563.0", gbps));
    finish_test();
  endtask

  // BACK TO BACK: the tracker loop, and the reverse path beside it
  task automatic back_to_back_burst(FlowHost host, int reverse_flow, int count, string label);
    int first_in;
    int first_out;
    int first_reverse;
    longint lag;
    bit [31:0] base;
    base = rewritten_point(reverse_flow);
    first_in = in_last_log.size();
    first_out = out_tlast_log.size();
    first_reverse = rev_in_log.size();
    for (int i = 0; i < count; i++) begin
      Segment s;
      int kind;
      kind = rng.range(0, 9);
      if (kind == 0) begin
        s = tcp_segment(host, host.next_seq - 20, 20, 8'h18);
      end else begin
        s = next_segment(host, 20);
      end
      if (kind != 1)
        add_replacement(s, 4, 4, rng.range(1, 7));
      send(s);
      send_reverse(reverse_flow, base + 32'(rng.range(-40, 40)), 1);
    end
    rev_latency_max.delete();
    rev_latency_min.delete();
    wait_quiet();
    for (int i = first_in + 3; i < first_in + count; i++)
      if (in_last_log[i] - in_last_log[i - 1] != 1)
        fail_now($sformatf("%s: one-beat segment %0d taken %0d cycles after the previous one", label, i - first_in,
                           in_last_log[i] - in_last_log[i - 1]));
    check_period(label, first_out, count, 1, 1, 1);
    $display("[back_to_back] %s: reverse latency of flow %0d from %0d to %0d cycles", label, reverse_flow,
             rev_latency_min[reverse_flow], rev_latency_max[reverse_flow]);

    // Both streams start together at one item per cycle, so the reverse path keeps pace when its last header is
    // taken within a few cycles of the last segment.
    lag = rev_in_log[first_reverse + count - 1] - in_last_log[first_in + count - 1];
    $display("[back_to_back] %s: last reverse header taken %0d cycles after the last segment", label, lag);
    if (lag > 4)
      fail_now($sformatf("%s: reverse headers fell behind the segments by %0d cycles", label, lag));
  endtask

  // PB2: one-beat segments of a stepping flow mixed with another flow of its bank, and a reverse header of the
  // stepping flow in every cycle. Every step is positive, so that D rises with each record and each mapped
  // acknowledgment shows which record it used. The acknowledgments spread over the whole burst, because the reverse
  // path falls behind the segments.
  task automatic interleaved_burst(FlowHost stepping, FlowHost other, int count);
    int first_in;
    int first_out;
    int first_reverse;
    int inexact;
    int steps;
    flow_record_t r;
    bit [31:0] low;
    bit [31:0] high;
    int delta;
    string label;
    label = $sformatf("PB2, flow %0d with steps mixed with flow %0d, reverse headers of flow %0d", stepping.flow,
                      other.flow, stepping.flow);
    r = model.record_of(stepping.flow);
    delta = r.delta;
    low = r.point + delta;
    steps = 0;
    first_in = in_last_log.size();
    first_out = out_tlast_log.size();
    first_reverse = rev_log.size();
    for (int i = 0; i < count; i++) begin
      Segment s;
      int length;
      if (rng.percent(60)) begin
        length = rng.range(5, 7);
        s = next_segment(stepping, 20);
        add_replacement(s, 4, 4, length);
        delta += length - 4;
        steps++;
      end else begin
        s = next_segment(other, 20);
        if (rng.percent(50))
          add_replacement(s, 4, 4, rng.range(1, 7));
      end
      send(s);
    end
    high = stepping.next_seq - 12 + delta;
    for (int i = 0; i < count; i++)
      send_reverse(stepping.flow, low - 20 + 32'(rng.range(0, int'(high - low) + 40)), 1);
    rev_latency_max.delete();
    rev_latency_min.delete();
    wait_quiet();
    for (int i = first_in + 3; i < first_in + count; i++)
      if (in_last_log[i] - in_last_log[i - 1] != 1)
        fail_now($sformatf("%s: one-beat segment %0d taken %0d cycles after the previous one", label, i - first_in,
                           in_last_log[i] - in_last_log[i - 1]));
    check_period(label, first_out, count, 1, 1, 1);
    inexact = 0;
    for (int i = first_reverse; i < rev_log.size(); i++)
      if (rev_log[i].flags[0])
        inexact++;
    $display("[back_to_back] %s: %0d steps, %0d of %0d acknowledgments below P + D, reverse latency from %0d to %0d cycles",
             label, steps, inexact, rev_log.size() - first_reverse, rev_latency_min[stepping.flow],
             rev_latency_max[stepping.flow]);
  endtask

  // Reverse headers of flow X in every cycle beside one-beat segments of X and of flows in other banks. A reverse
  // read granted in the cycle after the loop updates X falls on the edge that writes X back to its bank, and must
  // take the written record. Every step of X is positive, so that each record gives its own acknowledgment.
  task automatic write_behind_burst(FlowHost x, FlowHost y, FlowHost z, int rounds);
    int first_in;
    int first_reverse;
    int count;
    int steps;
    flow_record_t r;
    bit [31:0] low;
    bit [31:0] high;
    int delta;
    string label;
    label = $sformatf("write-behind, flow %0d between flows %0d and %0d, reverse headers of flow %0d", x.flow, y.flow,
                      z.flow, x.flow);
    r = model.record_of(x.flow);
    delta = r.delta;
    low = r.point + delta;
    steps = 0;
    count = 0;
    first_in = in_last_log.size();
    first_reverse = rev_log.size();

    // X Y X, X Y Z, X Y Y and X Y Z Z in turn. In X Y X the second X holds the bank's read port at the write edge,
    // so the reverse read meets the written record only in the other three.
    for (int i = 0; i < rounds; i++) begin
      FlowHost pattern[$];
      case (i % 4)
        0: pattern = '{x, y, x};
        1: pattern = '{x, y, z};
        2: pattern = '{x, y, y};
        default: pattern = '{x, y, z, z};
      endcase
      foreach (pattern[k]) begin
        Segment s;
        int length;
        s = next_segment(pattern[k], 20);
        if (pattern[k] == x) begin
          length = rng.range(5, 7);
          add_replacement(s, 4, 4, length);
          delta += length - 4;
          steps++;
        end
        send(s);
        count++;
      end
    end
    high = x.next_seq + delta;
    for (int i = 0; i < count + 40; i++)
      send_reverse(x.flow, low - 20 + 32'(rng.range(0, int'(high - low) + 40)), 1);
    rev_latency_max.delete();
    rev_latency_min.delete();
    wait_quiet();

    for (int i = first_in + 3; i < first_in + count; i++)
      if (in_last_log[i] - in_last_log[i - 1] != 1)
        fail_now($sformatf("%s: one-beat segment %0d taken %0d cycles after the previous one", label, i - first_in,
                           in_last_log[i] - in_last_log[i - 1]));
    $display("[back_to_back] %s: %0d segments, %0d steps of flow %0d, %0d reverse headers, latency from %0d to %0d cycles",
             label, count, steps, x.flow, rev_log.size() - first_reverse, rev_latency_min[x.flow],
             rev_latency_max[x.flow]);
  endtask

  task automatic test_back_to_back();
    FlowHost host;
    FlowHost stepping;
    FlowHost other;
    FlowHost written;
    FlowHost beside;
    FlowHost third;
    load_table('{1, 2, 3, 4, 5, 6, 7, 8});
    host = open_flow(0, rng.next());
    void'(open_stepped_flow(8, rng.next()));
    void'(open_stepped_flow(1, rng.next()));
    stepping = open_stepped_flow(16, rng.next());
    other = open_stepped_flow(24, rng.next());
    written = open_flow(2, rng.next());
    beside = open_flow(3, rng.next());
    third = open_flow(12, rng.next());
    wait_quiet();
    // R2-4 and DR-10: one-beat segments of flow 0 at one per cycle beside reverse headers of flow 8 in every cycle
    back_to_back_burst(host, 8, 300, "flow 0 with reverse headers of flow 8 (same bank)");
    if (rev_latency_max[8] > 6)
      fail_now($sformatf("reverse latency %0d cycles beside a repeated forward flow of the same bank",
                         rev_latency_max[8]));
    back_to_back_burst(host, 1, 300, "flow 0 with reverse headers of flow 1 (other bank)");
    if (rev_latency_max[1] != 5 || rev_latency_min[1] != 5)
      fail_now($sformatf("reverse latency %0d to %0d cycles without contention, 5 expected", rev_latency_min[1],
                         rev_latency_max[1]));
    interleaved_burst(stepping, other, 300);
    write_behind_burst(written, beside, third, 60);
    finish_test();
  endtask

  // MERGE AND RATE RULES
  task automatic test_merge();
    FlowHost host;
    int first;
    int span_first;
    Segment s;
    load_table('{0, 1, 5, 6, 8, 11, 63});
    if (merge_units < 1)
      fail_now("MERGE_UNITS not read from ID");
    $display("[merge] MERGE_UNITS %0d from ID", merge_units);
    host = open_flow(33, rng.next());
    wait_quiet();

    // DR-1: running offset 4 from beat 0, then MERGE_UNITS sites with different shifts in beat 1
    for (int extra = 0; extra < 2; extra++) begin
      first = out_tlast_log.size();
      for (int n = 0; n < 12; n++) begin
        s = next_segment(host, 206);
        add_replacement(s, 2, 1, 5);
        for (int j = 0; j < merge_units + extra; j++)
          add_replacement(s, 30 + 16 * j, 8, (j == 0) ? 11 : 6);
        send(s);
      end
      wait_quiet();
      check_period($sformatf("DR-1, offset 4 and %0d sites in one beat", merge_units + extra), first, 12, 1, 4 + extra,
                   4 + extra);
    end

    // DR-2: a +63 site in every beat, then -63 in every beat, then both in turn
    first = out_tlast_log.size();
    for (int n = 0; n < 10; n++) begin
      s = next_segment(host, 460);
      add_replacement(s, 10, 1, 64);
      for (int b = 1; b < 8; b++)
        add_replacement(s, beat_payload_offset(40, b) + 10, 1, 64);
      send(s);
    end
    wait_quiet();
    check_period("DR-2, growing 8 beats to 16", first, 10, 1, 16, 16);

    first = out_tlast_log.size();
    for (int n = 0; n < 10; n++) begin
      s = next_segment(host, 512);
      for (int j = 0; j < 8; j++)
        add_replacement(s, 64 * j, 63, 0);
      send(s);
    end
    wait_quiet();
    check_period("DR-2, shrinking 9 beats to 1", first, 10, 1, 9, 9);

    first = out_tlast_log.size();
    for (int n = 0; n < 12; n++) begin
      if (n % 2 == 0) begin
        s = next_segment(host, 460);
        add_replacement(s, 10, 1, 64);
        for (int b = 1; b < 8; b++)
          add_replacement(s, beat_payload_offset(40, b) + 10, 1, 64);
      end else begin
        s = next_segment(host, 512);
        for (int j = 0; j < 8; j++)
          add_replacement(s, 64 * j, 63, 0);
      end
      send(s);
    end
    wait_quiet();
    check_period("DR-2, growing and shrinking in turn, per pair", first, 12, 2, 17, 25);

    // DR-3: two sites in every beat of a 64-beat segment
    span_first = in_first_log.size();
    s = next_segment(host, 4096 - 40);
    add_replacement(s, 2, 8, 8);
    add_replacement(s, 12, 8, 8);
    for (int b = 1; b < 64; b++) begin
      add_replacement(s, beat_payload_offset(40, b) + 4, 8, 8);
      add_replacement(s, beat_payload_offset(40, b) + 36, 8, 8);
    end
    send(s);
    wait_quiet();
    begin
      longint span;
      real sites_per_cycle;
      span = in_last_log[span_first] - in_first_log[span_first] + 1;
      sites_per_cycle = 128.0 / real'(span);
      $display("[merge] DR-3 two sites in every beat of 64 beats: taken in %0d cycles, %0.2f beats and %0.2f sites per cycle (listed limit: one site per cycle)",
               span, 64.0 / real'(span), sites_per_cycle);
      if (sites_per_cycle < 0.85 || sites_per_cycle > 1.15)
        fail_now($sformatf("DR-3: %0.2f sites per cycle, against the limit of one", sites_per_cycle));
    end
    finish_test();
  endtask

  // LIMITS, PASS-THROUGH AND SITE RULES
  task automatic test_limits();
    FlowHost host;
    SegmentBuilder b;
    Segment s;
    int flow;
    load_table('{0, 1, 2, 4, 5, 8, 10, 15, 16, 20, 63});
    flow = 100;

    // DR-8: 374 one-byte sites in a 9,216-byte segment, each replaced by 64 bytes
    host = open_flow(flow++, rng.next());
    s = next_segment(host, 9216 - 40);
    for (int i = 0; i < 374; i++)
      add_replacement(s, 24 * i + 3, 1, 64);
    send(s);
    send(next_segment(host, 100));
    wait_quiet();
    $display("[limits] DR-8 374-site segment passed: step capped at 1,008, flow lost");

    // DR-8: a 40 KB TCP segment passes as malformed
    host = open_flow(flow++, rng.next());
    s = next_segment(host, 40960 - 40);
    add_replacement(s, 100, 4, 8);
    send(s);
    send(next_segment(host, 64));
    wait_quiet();
    $display("[limits] DR-8 40,960-byte segment passed through");

    // Pass-through kinds
    for (int kind = 0; kind < 9; kind++) begin
      host = new(flow++, rng.next());
      b = host.builder(host.next_seq, rng.range(0, 300), 8'h18, rng);
      case (kind)
        0: b.version = 6;
        1: b.ihl_field = 4;
        2: b.protocol = 17;
        3: b.more_fragments = 1;
        4: b.fragment_offset = 185;
        5: b.doff_field = 4;
        6: begin
          b.payload.delete();
          b.doff_field = 15;
        end
        7: b.payload = rng.bytes(9217 - 40);
        8: b.protocol = 1;
      endcase
      s = new(b.build(rng), host.flow);
      if (s.data.size() > 60)
        add_replacement(s, 2, 2, 8);
      send(s);
    end
    host = open_flow(flow++, rng.next());
    s = next_segment(host, 9216 - 40);
    add_replacement(s, 9000, 10, 20);
    send(s);
    wait_quiet();

    // Site rules, each on a flow in tracking
    for (int rule = 0; rule < 12; rule++) begin
      host = open_stepped_flow(flow++, rng.next());
      s = next_segment(host, (rule == 7) ? 0 : 1200);
      case (rule)
        0: begin
          add_replacement(s, 50, 4, 8);
          add_replacement(s, 20, 4, 8);
        end
        1: begin
          add_replacement(s, 20, 10, 8);
          add_replacement(s, 25, 4, 8);
        end
        2: begin
          add_replacement(s, 20, 10, 8);
          add_replacement(s, 30, 4, 2);
        end
        3: begin
          add_replacement(s, 20, 4, 8);
          s.add_site(40, 0, 8);
        end
        4: s.add_site(40, 65, 8);
        5: s.add_site(40, 127, 8);
        6: begin
          add_replacement(s, 10, 4, 5);
          add_replacement(s, 1197, 4, 5);
        end
        7: add_replacement(s, 0, 1, 5);
        8: for (int i = 0; i < 17; i++)
          add_replacement(s, 20 * i, 1, 64);
        9: begin
          for (int i = 0; i < 16; i++)
            add_replacement(s, 20 * i, 1, 64);
          add_replacement(s, 400, 1, 16);
          add_replacement(s, 420, 1, 2);
        end
        10: begin
          for (int i = 0; i < 15; i++)
            add_replacement(s, 70 * i, 64, 0);
          add_replacement(s, 1100, 63, 0);
          add_replacement(s, 1170, 1, 0);
        end
        11: begin
          add_replacement(s, 1196, 4, 10);
        end
      endcase
      send(s);
      send(next_segment(host, 30));
      if (rule % 3 == 0) begin
        s = syn_segment(host);
        send(s);
        send(next_segment(host, 30));
      end
    end
    wait_quiet();

    // Header lengths from 20 to 60 bytes each, so that the patched fields reach the second beat
    for (int i = 0; i < 12; i++) begin
      host = open_stepped_flow(flow++, rng.next());
      b = host.builder(host.next_seq, rng.range(1, 400), 8'h18, rng);
      b.ip_options = rng.bytes(4 * rng.range(0, 10));
      b.tcp_options = rng.bytes(4 * rng.range(0, 10));
      b.good_ip_checksum = (i != 3);
      b.good_tcp_checksum = (i % 2 == 0);
      s = new(b.build(rng), host.flow);
      host.next_seq += b.payload.size();
      s.add_site(0, 1, pick_string(0, 20));
      if (b.payload.size() > 30)
        s.add_site(b.payload.size() - 5, 5, pick_string(0, 20));
      send(s);
    end
    wait_quiet();

    // Payloads of all ones and all zeros, with steps of +1, -1 and 0
    // A beat of 0xFF bytes in a segment grown by one byte gives the header checksum patch three zero terms.
    for (int i = 0; i < 4; i++) begin
      int match_length[4] = '{1, 2, 1, 1};
      int string_length[4] = '{2, 1, 1, 2};
      host = open_stepped_flow(flow++, rng.next());
      b = host.builder(host.next_seq, 300, 8'h18, rng);
      foreach (b.payload[k])
        b.payload[k] = (i == 3) ? 8'h00 : 8'hFF;
      s = new(b.build(rng), host.flow);
      host.next_seq += 300;
      add_replacement(s, 3, match_length[i], string_length[i]);
      send(s);
    end
    wait_quiet();

    // A segment of 600 beats whose IP total length says 1,000 bytes is outside the specification. Its output is not
    // judged, but the block must not hang on it, and the segments behind it must come out as usual. The egress
    // buffer holds 512 beats, so it has to let the segment go before its last beat.
    host = open_flow(flow++, rng.next());
    wait_quiet();
    b = host.builder(host.next_seq, 600 * 64 - 40, 8'h18, rng);
    b.total_field = 1000;
    s = new(b.build(rng), host.flow);
    send(s);
    outside_sent++;
    host = open_stepped_flow(flow++, rng.next());
    s = next_segment(host, 1400);
    add_replacement(s, 100, 4, 10);
    send(s);
    send(udp_segment(flow++, 200));
    send(next_segment(host, 600));
    wait_quiet(20000);
    $display("[limits] 600-beat segment with IP total length 1,000 left, and the segments after it were checked");
    finish_test();
  endtask

  // FLOW TRACKER
  task automatic test_tracker();
    FlowHost host;
    Segment s;
    SegmentBuilder b;
    bit [31:0] p;
    flow_record_t r;
    load_table('{0, 1, 2, 3, 4, 5, 8, 9, 10, 12, 20, 63});

    // DR-11: a flow that never sent SYN passes flagged, and its record stays empty
    host = new(200, rng.next());
    send(next_segment(host, 100));
    send(next_segment(host, 100));
    send_reverse(200, 32'h1234_5678, 1);
    wait_quiet();

    // SYN restart, and a SYN that carries data with a site
    host = open_stepped_flow(201, rng.next());
    send(next_segment(host, 50));
    send(syn_segment(host));
    send(next_segment(host, 50));
    host = new(202, rng.next());
    s = tcp_segment(host, host.next_seq, 30, 8'h02);
    add_replacement(s, 10, 3, 8);
    host.next_seq += 31;
    send(s);
    send(next_segment(host, 60));
    wait_quiet();

    // DR-6: partial retransmits of a step segment on a stepped flow, from behind its site and from before it
    host = open_stepped_flow(203, rng.next());
    begin
      bit [31:0] x;
      x = host.next_seq;
      s = next_segment(host, 100);
      add_replacement(s, 10, 2, 5);
      send(s);
      send(tcp_segment(host, x + 50, 50, 8'h18));
      send(tcp_segment(host, x + 5, 60, 8'h18));
      send(tcp_segment(host, x, 100, 8'h18));
    end
    wait_quiet();

    // R2-2: a +10 site that ends 40 bytes into a 100-byte segment sets P there, not at the segment end. A
    // re-segmented retransmit from behind the site gets the new delta, one from before the site the old.
    host = open_flow(212, rng.next());
    wait_quiet();
    begin
      bit [31:0] x;
      int first;
      first = out_log.size();
      x = host.next_seq;
      s = next_segment(host, 100);
      add_replacement(s, 30, 10, 20);
      send(s);
      send(tcp_segment(host, x + 60, 40, 8'h18));
      send(tcp_segment(host, x + 40, 60, 8'h18));
      send(tcp_segment(host, x + 20, 80, 8'h18));
      wait_quiet();
      expect_segment("R2-2 step segment", first, 212, 0, x, 110, 0);
      expect_segment("R2-2 retransmit from 20 bytes behind the site", first, 212, 1, x + 70, 40, 0);
      expect_segment("R2-2 retransmit from the end of the site", first, 212, 2, x + 50, 60, 0);
      expect_segment("R2-2 retransmit from before the site", first, 212, 3, x + 20, 80, 0);
    end

    // R2-1: a +10 step and then a +5 step before the first is acknowledged (D = 15, S = 5, state stepped). A
    // retransmit from before P gets D - S and is flagged stale. An acknowledgment below P + D has the larger of D
    // and D - S taken off and is flagged inexact.
    host = open_flow(204, rng.next());
    wait_quiet();
    begin
      bit [31:0] x;
      int first;
      first = out_log.size();
      x = host.next_seq;
      s = next_segment(host, 100);
      add_replacement(s, 20, 10, 20);
      send(s);
      s = next_segment(host, 100);
      add_replacement(s, 50, 5, 10);
      send(s);
      s = tcp_segment(host, x, 100, 8'h18);
      add_replacement(s, 20, 10, 20);
      send(s);
      send(tcp_segment(host, x + 100, 100, 8'h18));
      send(next_segment(host, 40));
      wait_quiet();
      expect_segment("R2-1 first step", first, 204, 0, x, 110, 0);
      expect_segment("R2-1 second step", first, 204, 1, x + 110, 105, 0);
      expect_segment("R2-1 retransmit from before both steps", first, 204, 2, x + 10, 110, OUT_STALE);
      expect_segment("R2-1 retransmit of the second step segment", first, 204, 3, x + 110, 100, OUT_STALE);
      expect_segment("R2-1 next new segment", first, 204, 4, x + 215, 40, 0);

      first = rev_log.size();
      send_reverse(204, x + 170, 1);
      send_reverse(204, x + 169, 1);
      send_reverse(204, x + 110, 1);
      send_reverse(204, x + 400, 1);
      send_reverse(204, x + 110, 0);
      wait_quiet();
      expect_reverse("R2-1 acknowledgment at P + D", first, 204, 0, x + 155, 0);
      expect_reverse("R2-1 acknowledgment one below P + D", first, 204, 1, x + 154, REV_FLAG_INEXACT);
      expect_reverse("R2-1 acknowledgment of the first segment", first, 204, 2, x + 95, REV_FLAG_INEXACT);
      expect_reverse("R2-1 acknowledgment past P + D", first, 204, 3, x + 385, 0);
      expect_reverse("R2-1 header without ACK", first, 204, 4, x + 110, 0);
    end

    // DR-6: far ahead moves P up, and what is then left half the space behind is stale
    host = open_stepped_flow(205, rng.next());
    wait_quiet();
    begin
      bit [31:0] old_point;
      r = model.record_of(205);
      old_point = r.point;
      send(tcp_segment(host, old_point + 32'h4000_0064, 40, 8'h18));
      send(tcp_segment(host, old_point + 32'h4000_0050, 40, 8'h18));
      send(tcp_segment(host, old_point + 32'h3FFF_FFFF, 40, 8'h18));
      send(tcp_segment(host, old_point, 40, 8'h18));
      s = tcp_segment(host, old_point + 32'h4000_0100, 40, 8'h18);
      add_replacement(s, 3, 2, 4);
      send(s);
      wait_quiet();
      r = model.record_of(205);
      send(tcp_segment(host, r.point - 32'h4000_0000, 40, 8'h18));
      send(tcp_segment(host, r.point - 32'h3FFF_FFFF, 40, 8'h18));
      send(tcp_segment(host, r.point + 32'h7FFF_FFFF, 40, 8'h18));
      send(tcp_segment(host, r.point + 32'h8000_0000, 40, 8'h18));
    end
    wait_quiet();

    // Sequence numbers through 2^32 with steps; retransmits and a stepped flow's stale retransmit
    host = open_flow(207, 32'hFFFF_FF40);
    for (int i = 0; i < 6; i++) begin
      bit [31:0] x;
      x = host.next_seq;
      s = next_segment(host, 70);
      add_replacement(s, 20, 3, (i % 2 == 0) ? 10 : 1);
      send(s);
      send(tcp_segment(host, x + 10, 30, 8'h18));
      if (i % 2 == 1) begin
        send(next_segment(host, 30));
        wait_quiet();
        send_reverse(207, rewritten_point(207) + 5, 1);
      end
    end
    wait_quiet();

    // DR-7: three shrinking steps from a TCP sender, the second lost on the way, acks from the receiver
    begin
      bit [31:0] start;
      bit [31:0] a_end;
      bit [31:0] c_end;
      host = open_flow(300, 32'hFFFF_FF00);
      start = host.next_seq;
      for (int k = 0; k < 3; k++) begin
        s = next_segment(host, 100);
        add_replacement(s, 10, 11, 1);
        send(s);
      end
      wait_quiet();
      a_end = 0;
      c_end = 0;
      foreach (out_log[i])
        if (out_log[i].flow == 300 && out_log[i].payload_length == 90) begin
          if (a_end == 0)
            a_end = out_log[i].seq + 90;
          c_end = out_log[i].seq + 90;
        end
      $display("[tracker] DR-7: A' ends at 0x%08h, C' at 0x%08h in rewritten numbering; B' dropped", a_end, c_end);
      send_reverse(300, a_end, 1);
      send_reverse(300, a_end, 1);
      send_reverse(300, a_end, 1);
      wait_quiet();
      s = tcp_segment(host, start + 100, 100, 8'h18);
      add_replacement(s, 10, 11, 1);
      send(s);
      wait_quiet();
      send_reverse(300, c_end, 1);
      wait_quiet();
    end

    // Reverse headers on the states and both sides of P + D, with S above and below zero
    host = open_stepped_flow(210, rng.next());
    s = next_segment(host, 60);
    add_replacement(s, 4, 10, 2);
    send(s);
    wait_quiet();
    p = rewritten_point(210);
    for (int d = -12; d <= 12; d += 3)
      send_reverse(210, p + 32'(d), 1);
    send_reverse(210, p - 32'h4000_0000, 1);
    send_reverse(201, rewritten_point(201) - 3, 1);
    send_reverse(201, rewritten_point(201) + 3, 1);
    send_reverse(209, 32'h5555_0000, 1);
    send_reverse(210, p, 0);
    wait_quiet();

    // D overflow: steps of +1,008 until D leaves its 19 bits, then the flow is lost
    host = open_flow(211, rng.next());
    for (int k = 0; k < 262; k++) begin
      s = next_segment(host, 16);
      for (int i = 0; i < 16; i++)
        add_replacement(s, i, 1, 64);
      send(s);
    end
    send(next_segment(host, 16));
    wait_quiet();
    r = model.record_of(211);
    if (r.state != STATE_LOST)
      fail_now("bench error: the D overflow case did not reach the lost state");
    send_reverse(211, 32'h0000_1000, 1);
    $display("[tracker] D overflow after 260 steps of +1,008: flow lost");

    // MODEL CASES
    // Each flow opens with a SYN at 1000, so P starts at 1001. A +5 site replaces 4 bytes by 9, a -5 site 9 by 4.
    begin
      int first;
      int first_reverse;

      // BC1: two +5 sites in one segment make the flow stepped
      first = out_log.size();
      host = new(220, 32'd1000);
      send(syn_segment(host));
      s = next_segment(host, 100);
      add_replacement(s, 10, 4, 9);
      add_replacement(s, 60, 4, 9);
      send(s);
      s = tcp_segment(host, 32'd1041, 60, 8'h18);
      add_replacement(s, 20, 4, 9);
      send(s);
      wait_quiet();
      expect_segment("BC1 segment with two +5 sites", first, 220, 1, 32'd1001, 110, 0);
      expect_segment("BC1 retransmit from between the sites", first, 220, 2, 32'd1041, 65, OUT_STALE);

      // BC2: a +5 and a -5 site, so T = 0, still make a step with P = 1070
      first = out_log.size();
      first_reverse = rev_log.size();
      host = new(221, 32'd1000);
      send(syn_segment(host));
      s = next_segment(host, 100);
      add_replacement(s, 10, 4, 9);
      add_replacement(s, 60, 9, 4);
      send(s);
      wait_quiet();
      send_reverse(221, 32'd1069, 1);
      send_reverse(221, 32'd1070, 1);
      s = tcp_segment(host, 32'd1041, 60, 8'h18);
      add_replacement(s, 20, 9, 4);
      send(s);
      wait_quiet();
      expect_segment("BC2 segment with a +5 and a -5 site", first, 221, 1, 32'd1001, 100, 0);
      expect_reverse("BC2 acknowledgment one below P = 1070", first_reverse, 221, 0, 32'd1069, REV_FLAG_INEXACT);
      expect_reverse("BC2 acknowledgment at P = 1070", first_reverse, 221, 1, 32'd1070, 0);
      expect_segment("BC2 retransmit from between the sites", first, 221, 2, 32'd1041, 55, OUT_STALE);

      // BC3: a later one-site step leaves the flow stepped
      first = out_log.size();
      host = new(222, 32'd1000);
      send(syn_segment(host));
      s = next_segment(host, 100);
      add_replacement(s, 10, 4, 9);
      add_replacement(s, 60, 9, 4);
      send(s);
      s = next_segment(host, 100);
      add_replacement(s, 0, 9, 4);
      send(s);
      s = tcp_segment(host, 32'd1041, 60, 8'h18);
      add_replacement(s, 20, 9, 4);
      send(s);
      wait_quiet();
      expect_segment("BC3 segment with a +5 and a -5 site", first, 222, 1, 32'd1001, 100, 0);
      expect_segment("BC3 segment with one -5 site", first, 222, 2, 32'd1101, 95, 0);
      expect_segment("BC3 retransmit from between the first two sites", first, 222, 3, 32'd1041, 55, OUT_STALE);

      // BC4: A is lost behind the block, B and C each carry a -10 site
      first = out_log.size();
      first_reverse = rev_log.size();
      host = new(223, 32'd1000);
      send(syn_segment(host));
      send(next_segment(host, 100));
      for (int k = 0; k < 2; k++) begin
        s = next_segment(host, 100);
        add_replacement(s, 0, 10, 0);
        send(s);
      end
      wait_quiet();
      send_reverse(223, 32'd1001, 1);
      wait_quiet();
      expect_segment("BC4 segment A, no site", first, 223, 1, 32'd1001, 100, 0);
      expect_segment("BC4 segment B, -10 site", first, 223, 2, 32'd1101, 90, 0);
      expect_segment("BC4 segment C, -10 site", first, 223, 3, 32'd1191, 90, 0);
      expect_reverse("BC4 acknowledgment of A's start", first_reverse, 223, 0, 32'd1011, REV_FLAG_INEXACT);

      // BC5: every retransmit of A is stale
      for (int k = 0; k < 3; k++) begin
        send(tcp_segment(host, 32'd1001, 100, 8'h18));
        wait_quiet();
      end
      for (int k = 0; k < 3; k++)
        expect_segment($sformatf("BC5 retransmit %0d of A", k + 1), first, 223, 4 + k, 32'd991, 100, OUT_STALE);

      // A segment W past P moves P up and returns the stepped flow to tracking, so a retransmit just before the new
      // P is not stale. S is then 0, and both get D = -20.
      first = out_log.size();
      send(tcp_segment(host, 32'd1211 + 32'h4000_0000 + 32'd100, 100, 8'h18));
      send(tcp_segment(host, 32'd1211 + 32'h4000_0000 + 32'd50, 40, 8'h18));
      wait_quiet();
      expect_segment("P moves up from state stepped", first, 223, 0, 32'd1191 + 32'h4000_0000 + 32'd100, 100, 0);
      expect_segment("Retransmit before the moved P", first, 223, 1, 32'd1191 + 32'h4000_0000 + 32'd50, 40, 0);

      // A SYN with data and two sites starts stepped, with P after its second site
      first = out_log.size();
      first_reverse = rev_log.size();
      host = new(224, 32'd1000);
      s = tcp_segment(host, 32'd1000, 100, 8'h02);
      add_replacement(s, 10, 4, 9);
      add_replacement(s, 60, 9, 4);
      host.next_seq = 32'd1101;
      send(s);
      wait_quiet();
      send_reverse(224, 32'd1069, 1);
      send_reverse(224, 32'd1070, 1);
      s = tcp_segment(host, 32'd1041, 60, 8'h18);
      add_replacement(s, 20, 9, 4);
      send(s);
      wait_quiet();
      expect_segment("SYN with a +5 and a -5 site", first, 224, 0, 32'd1000, 100, 0);
      expect_reverse("SYN step, acknowledgment one below P = 1070", first_reverse, 224, 0, 32'd1069,
                     REV_FLAG_INEXACT);
      expect_reverse("SYN step, acknowledgment at P = 1070", first_reverse, 224, 1, 32'd1070, 0);
      expect_segment("SYN step, retransmit from between the sites", first, 224, 1, 32'd1041, 55, OUT_STALE);
    end
    finish_test();
  endtask

  // CORE RESET
  function automatic void queue_mixed_traffic(FlowHost hosts[$], int count, int percent);
    stim.mixed_traffic(hosts, count, percent);
  endfunction

  task automatic test_core_reset();
    FlowHost hosts[$];
    FlowHost host;
    Segment s;
    bit [1:0] resp;
    bit [31:0] data;
    int id;
    load_table('{0, 1, 2, 4, 5, 8, 9, 10, 16, 20, 32, 63});
    for (int f = 0; f < 8; f++)
      hosts.push_back(open_stepped_flow(16 * f + 3, rng.next()));
    wait_quiet();

    // DR-4 and DR-11: rst_n alone mid-segment, with both streams running on
    queue_mixed_traffic(hosts, 60, 30);
    while (!(fwd_in_presenting && !fwd_in_tuser[18] && !fwd_in_tlast && in_beat_count > 60))
      @(posedge clk);
    $display("[core_reset] DR-4: rst_n asserted mid-segment at cycle %0d", cycle);
    core_reset(10);
    wait_ready();
    wait_quiet();
    foreach (hosts[i])
      if (i % 2 == 0)
        send(syn_segment(hosts[i]));
    queue_mixed_traffic(hosts, 20, 30);
    wait_quiet();

    // A segment cut on fwd_out by the reset
    for (int i = 0; i < 6; i++)
      send(next_segment(hosts[i], 3000));
    while (out_beats_in_segment < 10)
      @(posedge clk);
    $display("[core_reset] rst_n asserted in the middle of a segment on fwd_out at cycle %0d", cycle);
    core_reset(6);
    stim.beats.delete();
    stim.descs.delete();
    wait_ready();
    wait_quiet();

    // A missing descriptor group leaves its segment unpaired; a group without its segment is dropped
    foreach (hosts[i])
      send(syn_segment(hosts[i]));
    s = next_segment(hosts[0], 200);
    add_replacement(s, 10, 4, 8);
    s.group_missing = 1;
    send(s);
    s = next_segment(hosts[0], 200);
    add_replacement(s, 10, 4, 8);
    send(s);
    begin
      Site lone[$];
      Site one;
      one = new(5, 2, 8);
      lone.push_back(one);
      stim.send_group(lone, stim.take_tag());
    end
    s = next_segment(hosts[1], 200);
    add_replacement(s, 10, 4, 8);
    send(s);
    wait_quiet();
    read_counters();
    wait_quiet();

    // R2-3: groups queued ahead of their segments are flushed by a core reset. Those segments pass unpaired, and
    // the segment whose group comes after the reset pairs again. All three streams wait through the reset.
    host = open_flow(501, rng.next());
    wait_quiet();
    begin
      int first;
      bit [31:0] x;
      first = out_log.size();
      x = host.next_seq;
      fwd_in_paused = 1;
      for (int k = 0; k < 3; k++) begin
        s = next_segment(host, 100);
        add_replacement(s, 10, 4, 8);
        send(s);
      end
      while (stim.descs.size() > 0 || desc_presenting)
        @(posedge clk);
      core_reset(8);
      fwd_in_paused = 0;
      send(syn_segment(host));
      s = next_segment(host, 100);
      add_replacement(s, 10, 4, 8);
      send(s);
      send_reverse(501, x, 1);
      wait_ready();
      check_first_transfers();
      wait_quiet();
      for (int k = 0; k < 3; k++)
        expect_segment($sformatf("R2-3 segment %0d, its group flushed", k), first, 501, k, x + 32'(100 * k), 100,
                       OUT_FLOW_LOST | OUT_UNPAIRED);
      expect_segment("R2-3 SYN, its group after the reset", first, 501, 3, x + 300, 0, 0);
      expect_segment("R2-3 segment after the SYN", first, 501, 4, x + 301, 104, 0);
    end

    // R2-3: the group of a segment cut by a core reset comes after the reset. It is older than the next segment,
    // and it alone is dropped.
    begin
      int first;
      longint beats;
      bit [31:0] x;
      bit [31:0] dropped;
      first = out_log.size();
      beats = in_beat_count;
      desc_paused = 1;
      s = next_segment(host, 3000);
      add_replacement(s, 10, 4, 8);
      send(s);
      while (in_beat_count == beats)
        @(posedge clk);
      core_reset(8);
      x = host.next_seq;
      send(syn_segment(host));
      s = next_segment(host, 100);
      add_replacement(s, 10, 4, 8);
      send(s);
      desc_paused = 0;
      wait_ready();
      wait_quiet();
      expect_segment("R2-3 SYN after the cut segment", first, 501, 0, x, 0, 0);
      expect_segment("R2-3 segment after the SYN", first, 501, 1, x + 1, 104, 0);
      axil_read(REG_COUNTERS + 12'(4 * CNT_GROUPS_DROPPED), dropped);
      if (dropped != 1)
        fail_now($sformatf("R2-3: GROUPS_DROPPED reads %0d after the reset, expected 1", dropped));
    end

    // A group whose first descriptor was taken before a core reset keeps the other two, and its segment, which
    // comes after the reset, pairs with them.
    wait_quiet();
    begin
      int first;
      bit [31:0] x;
      first = out_log.size();
      x = host.next_seq;
      fwd_in_paused = 1;
      desc_paused = 1;
      s = next_segment(host, 100);
      add_replacement(s, 10, 4, 8);
      add_replacement(s, 40, 4, 2);
      add_replacement(s, 70, 4, 16);
      send(s);
      desc_budget = 1;
      desc_paused = 0;
      while (desc_budget != 0 || desc_presenting)
        @(posedge clk);
      core_reset(8);
      desc_budget = -1;
      fwd_in_paused = 0;
      wait_ready();
      wait_quiet();
      expect_segment("Group cut by the reset, its last two sites applied", first, 501, 0, x, 110, OUT_FLOW_LOST);
    end

    // DR-5: AW taken, then core reset, then W: the write ends with SLVERR and has no effect
    load_string(9, rng.bytes(9), 9);
    for (int w = 0; w < 3; w++)
      axil_write(REG_STAGING + 12'(4 * w), rng.next());
    axil_write(REG_STRING_SELECT, {17'd0, 7'd9, 2'd0, 6'd9});
    id = axil_issue(1, REG_STRING_COMMIT, 1, 4'hF, 6);
    while (!write_aw_done || !write_busy)
      @(posedge clk);
    core_reset(10);
    axil_wait(id);
    if (axil_result_resp[id] != RESP_SLVERR)
      fail_now($sformatf("DR-5: commit whose AW was taken before core reset answered %02b", axil_result_resp[id]));
    wait_ready();
    host = open_flow(500, rng.next());
    s = next_segment(host, 100);
    add_replacement(s, 10, 2, 9);
    send(s);
    wait_quiet();
    $display("[core_reset] DR-5: write with core reset between AW and W answered SLVERR, string kept");

    // DR-5: core reset at each point from the request to the response of a write and of a read
    for (int k = 0; k < 8; k++) begin
      id = axil_issue(1, REG_STAGING + 12'd20, rng.next(), 4'hF, 0);
      wait_cycles(k);
      core_reset(8);
      axil_wait(id);
      $display("[core_reset] DR-5: write with core reset %0d cycles after its request answered %02b", k,
               axil_result_resp[id]);
      id = axil_issue(0, REG_ID, 0, 0, 0);
      wait_cycles(k);
      core_reset(8);
      axil_wait(id);
      $display("[core_reset] DR-5: read with core reset %0d cycles after its request answered %02b", k,
               axil_result_resp[id]);
      wait_ready();
      axil_check(REG_STAGING + 12'd20);
    end

    // DR-5: accesses waiting through a core reset are taken on the first clk_axil edge after it
    fork
      core_reset(12);
    join_none
    wait_cycles(6);
    id = axil_issue(0, REG_STATUS, 0, 0, 0);
    axil_wait(id);
    $display("[core_reset] DR-5: STATUS read waiting through core reset taken %0d cycles after rst_n rose",
             axil_result_address_cycle[id] - core_release_cycle);
    if (axil_result_address_cycle[id] - core_release_cycle > 10)
      fail_now("DR-5: read waiting through core reset not taken on the first clk_axil edge after it");
    axil_write(REG_IRQ_ENABLE, 32'h2A);
    axil_check(REG_IRQ_ENABLE);
    read_counters();
    wait_ready();
    wait_quiet();
    $display("[core_reset] %0d SLVERR responses in all", slverr_count);

    foreach (hosts[i])
      send(syn_segment(hosts[i]));
    queue_mixed_traffic(hosts, 20, 30);
    wait_quiet();

    // PB1: the last lookup before a core reset is a SYN with a +5 site, and the first after the sweep is a data
    // segment of the same flow. The forwarded record must not survive the reset.
    begin
      int first;
      first = out_log.size();
      host = new(502, 32'd1000);
      s = tcp_segment(host, host.next_seq, 30, 8'h02);
      add_replacement(s, 10, 4, 9);
      host.next_seq += 31;
      send(s);
      wait_quiet();
      core_reset(8);
      wait_ready();
      send(next_segment(host, 50));
      wait_quiet();
      expect_segment("PB1 SYN before the core reset", first, 502, 0, 32'd1000, 35, 0);
      expect_segment("PB1 first segment after the sweep", first, 502, 1, 32'd1031, 50, OUT_FLOW_LOST);
    end
    finish_test();
  endtask

  // AXI4-LITE RESET
  task automatic test_axil_reset();
    FlowHost hosts[$];
    int id;
    load_table('{0, 1, 2, 4, 5, 8, 10, 16, 20, 63});
    for (int f = 0; f < 8; f++)
      hosts.push_back(open_stepped_flow(64 * f + 9, rng.next()));
    wait_quiet();
    for (int w = 0; w < 16; w++)
      axil_write(REG_STAGING + 12'(4 * w), rng.next());
    axil_write(REG_STRING_SELECT, {17'd0, 7'd7, 2'd0, 6'd7});
    axil_write(REG_IRQ_ENABLE, 32'h15);

    queue_mixed_traffic(hosts, 80, 30);
    ack_percent = 30;
    wait_cycles(300);
    id = axil_issue(1, REG_STAGING + 12'd8, 32'hDEAD_BEEF, 4'hF, 20);
    wait_cycles(10);
    $display("[axil_reset] axil_aresetn asserted mid-traffic at cycle %0d", cycle);
    void'(axil_issue(0, REG_ID, 0, 0, 0));
    axil_reset(24);
    axil_wait(id);
    id = axil_issue(0, REG_ID, 0, 0, 0);
    axil_wait(id);
    $display("[axil_reset] ID read presented at the release taken %0d core cycles after axil_aresetn rose",
             axil_result_address_cycle[id] - axil_release_cycle);
    if (axil_result_address_cycle[id] - axil_release_cycle > 17)
      fail_now("read presented after AXI4-Lite reset not taken by the eighth clk_axil edge");
    for (int w = 0; w < 16; w++)
      axil_check(REG_STAGING + 12'(4 * w));
    axil_check(REG_STRING_SELECT);
    axil_check(REG_IRQ_ENABLE);
    read_counters();
    wait_quiet();
    load_string(7, rng.bytes(7), 7);
    queue_mixed_traffic(hosts, 30, 30);
    wait_quiet();

    // Both resets mid-traffic. With rst_n first, the AXI4-Lite release comes while the core is still in reset, and
    // the divider must stay held until the core synchronizer releases. With axil_aresetn first, the divider runs
    // again after the core release while the AXI4-Lite domain is still in reset.
    for (int order = 0; order < 2; order++) begin
      longint release_cycle;
      string first;
      first = (order == 0) ? "rst_n" : "axil_aresetn";
      queue_mixed_traffic(hosts, 30, 30);
      wait_cycles(150);
      $display("[axil_reset] %s asserted first, then the other, at cycle %0d", first, cycle);
      void'(axil_issue(0, REG_ID, 0, 0, 0));
      both_resets(order == 0, 10, 16);
      release_cycle = cycle;
      id = axil_issue(0, REG_ID, 0, 0, 0);
      axil_wait(id);
      $display("[axil_reset] ID read presented at the last release taken %0d core cycles after it",
               axil_result_address_cycle[id] - release_cycle);
      if (axil_result_address_cycle[id] - release_cycle > 19)
        fail_now("read presented at the end of both resets not taken by the eighth clk_axil edge");
      axil_check(REG_STRING_SELECT);
      axil_check(REG_STAGING + 12'd8);
      axil_check(REG_IRQ_ENABLE);
      wait_ready();
      wait_quiet();
      foreach (hosts[i])
        send(syn_segment(hosts[i]));
      queue_mixed_traffic(hosts, 10, 30);
      wait_quiet();
    end
    read_counters();
    load_string(7, rng.bytes(7), 7);
    queue_mixed_traffic(hosts, 20, 30);
    finish_test();
  endtask

  // BACKPRESSURE
  function automatic void random_traffic(FlowHost hosts[$], int count, int odd_percent);
    stim.random_traffic(hosts, count, odd_percent);
  endfunction

  task automatic test_backpressure();
    FlowHost hosts[$];
    load_whole_table();
    for (int f = 0; f < 16; f++)
      hosts.push_back(open_stepped_flow(rng.range(0, 1023), rng.next()));
    wait_quiet();
    fwd_out_ready_percent = 50;
    rev_out_ready_percent = 40;
    fwd_in_idle_percent = 30;
    desc_idle_percent = 30;
    rev_in_idle_percent = 30;
    axil_bready_percent = 50;
    axil_rready_percent = 50;
    random_traffic(hosts, 120, 10);
    wait_cycles(1500);
    fwd_out_ready_percent = 0;
    fwd_in_idle_percent = 0;
    begin
      int stalled;
      stalled = 0;
      for (int i = 0; i < 1200; i++) begin
        @(posedge clk);
        if (fwd_in_tvalid && !fwd_in_tready)
          stalled++;
      end
      $display("[backpressure] fwd_out held off for 1,200 cycles: fwd_in stalled %0d of them", stalled);
      if (stim.beats.size() > 0 && stalled == 0)
        fail_now("egress buffer full but fwd_in_tready stayed high");
    end
    fwd_out_ready_percent = 70;
    fwd_in_idle_percent = 30;
    read_counters();
    random_traffic(hosts, 60, 10);
    wait_quiet();
    fwd_out_ready_percent = 100;
    rev_out_ready_percent = 100;

    // PB3: rev_out held off for 20 cycles while a header is offered in every cycle
    rev_in_idle_percent = 0;
    wait_quiet();
    begin
      int first;
      int refused;
      int taken;
      first = model.headers_checked;
      rev_held_peak = 0;
      rev_stall_cycles = 20;
      for (int i = 0; i < 40; i++)
        send_reverse(hosts[i % 4].flow, rewritten_point(hosts[i % 4].flow) + 32'(rng.range(-20, 20)), 1);
      @(posedge clk);
      refused = 0;
      taken = 0;
      repeat (20) begin
        @(posedge clk);
        if (rev_in_valid && !rev_in_ready)
          refused++;
        if (rev_in_valid && rev_in_ready)
          taken++;
      end
      wait_quiet();
      $display("[backpressure] PB3: rev_out held off for 20 cycles, rev_in took %0d headers and refused %0d cycles, %0d held at most",
               taken, refused, rev_held_peak);
      if (refused == 0)
        fail_now("PB3: rev_in_ready stayed high while rev_out was held off for 20 cycles");
      if (model.headers_checked - first != 40)
        fail_now($sformatf("PB3: %0d of 40 headers left on rev_out", model.headers_checked - first));
    end

    // rev_out_ready in fixed patterns while a header is offered in every cycle, so that ready falls in the cycle of
    // a transfer at each place in the stages and the queue behind them
    begin
      int periods[5] = '{2, 3, 3, 4, 7};
      int on[5] = '{1, 2, 1, 1, 4};
      foreach (periods[k]) begin
        int first;
        longint start;
        first = model.headers_checked;
        rev_out_period = periods[k];
        rev_out_on = on[k];
        for (int i = 0; i < 30; i++)
          send_reverse(hosts[i % 4].flow, rewritten_point(hosts[i % 4].flow) + 32'(driver_rng.range(-20, 20)), 1);
        start = cycle;
        wait_quiet();
        rev_out_period = 0;
        $display("[backpressure] rev_out ready %0d of every %0d cycles: 30 headers out in %0d cycles", on[k],
                 periods[k], cycle - start);
        if (model.headers_checked - first != 30)
          fail_now($sformatf("%0d of 30 headers left on rev_out with ready %0d of every %0d cycles",
                             model.headers_checked - first, on[k], periods[k]));
      end
    end

    // Older groups behind a full egress. fwd_out is held off until the egress and the descriptor queue are full, with
    // twelve groups whose segments never come queued ahead of a segment's group. Each is dropped once when that
    // segment reaches pairing, and the segment pairs with its own group. The 600 one-beat segments ahead overfill
    // the 512-beat buffer whatever the depth of its metadata.
    begin
      FlowHost host;
      Segment s;
      int first;
      bit [31:0] x;
      bit [31:0] dropped_before;
      bit [31:0] dropped_after;
      int refused;
      host = open_flow(600, rng.next());
      wait_quiet();
      axil_read(REG_COUNTERS + 12'(4 * CNT_GROUPS_DROPPED), dropped_before);
      first = out_log.size();
      fwd_out_ready_percent = 0;
      fwd_in_idle_percent = 0;
      desc_idle_percent = 0;
      for (int i = 0; i < 600; i++)
        send(udp_segment(601 + i % 8, 10));
      for (int i = 0; i < 12; i++)
        stim.send_lone_group();
      x = host.next_seq;
      s = next_segment(host, 100);
      add_replacement(s, 10, 4, 8);
      send(s);
      refused = 0;
      repeat (1200) begin
        @(posedge clk);
        if (desc_valid && !desc_ready)
          refused++;
      end
      if (refused == 0)
        fail_now("desc_ready stayed high with the egress full and groups waiting");
      fwd_out_ready_percent = 100;
      wait_quiet();
      axil_read(REG_COUNTERS + 12'(4 * CNT_GROUPS_DROPPED), dropped_after);
      $display("[backpressure] twelve older groups behind a full egress: desc_ready low %0d of 1,200 cycles, %0d dropped",
               refused, dropped_after - dropped_before);
      if (dropped_after - dropped_before != 12)
        fail_now($sformatf("GROUPS_DROPPED rose by %0d for twelve older groups, expected 12",
                           dropped_after - dropped_before));
      expect_segment("Segment behind the dropped groups", first, 600, 0, x, 104, 0);
    end
    finish_test();
  endtask

  // REGISTERS
  task automatic test_registers();
    FlowHost host;
    FlowHost hosts[$];
    Segment s;
    bit [31:0] data;
    bit [31:0] earlier;
    int flow;
    load_table('{0, 1, 2, 4, 5, 8, 10, 20, 30, 63});

    // Read-only and unmapped addresses
    axil_check(REG_ID);
    axil_write(REG_ID, 32'hFFFF_FFFF);
    axil_check(REG_ID);
    axil_check(REG_STATUS);
    axil_check(REG_STRING_COMMIT);
    begin
      bit [11:0] unmapped[7] = '{12'h018, 12'h03C, 12'h080, 12'h0FC, 12'h12C, 12'h200, 12'hFFC};
      foreach (unmapped[i]) begin
        axil_write(unmapped[i], 32'hFFFF_FFFF);
        axil_check(unmapped[i]);
      end
    end
    axil_write(REG_COUNTERS, 32'h0000_1000);
    read_counters();

    // Staging strobes and the select register
    for (int w = 0; w < 16; w++)
      axil_write(REG_STAGING + 12'(4 * w), 32'h0101_0101 * w);
    axil_write(REG_STAGING + 12'd4, 32'hAABB_CCDD, 4'b0101);
    axil_write(REG_STAGING + 12'd8, 32'h1122_3344, 4'b1000);
    axil_write(REG_STAGING + 12'd12, 32'h5566_7788, 4'b0000);
    for (int w = 0; w < 16; w++)
      axil_check(REG_STAGING + 12'(4 * w));
    axil_write(REG_STRING_SELECT, 32'hFFFF_3F2A);
    axil_check(REG_STRING_SELECT);

    // A commit write with bit 0 clear commits nothing; a length above 64 is stored as 64
    axil_write(REG_STRING_SELECT, {17'd0, 7'd100, 2'd0, 6'd40});
    axil_write(REG_STRING_COMMIT, 32'h0000_0000);
    for (int w = 0; w < 16; w++)
      axil_write(REG_STAGING + 12'(4 * w), rng.next());
    axil_write(REG_STRING_COMMIT, 32'h0000_0001);
    axil_write(REG_STRING_SELECT, {17'd0, 7'd3, 2'd0, 6'd41});
    axil_write(REG_STRING_COMMIT, 32'hFFFF_FFFE);
    axil_write(REG_STRING_COMMIT, 32'h0000_0003, 4'b0000);
    host = open_stepped_flow(600, rng.next());
    s = next_segment(host, 200);
    s.add_site(10, 4, 40);
    send(s);
    wait_quiet();

    // IRQ sources, mask, W1C and the irq pin
    axil_write(REG_IRQ_STATUS, 32'h3F);
    axil_write(REG_IRQ_ENABLE, 32'h00);
    check_irq_pin();
    flow = 610;
    host = open_stepped_flow(flow++, rng.next());
    send(udp_segment(host.flow, 100));
    s = next_segment(host, 100);
    s.group_missing = 1;
    send(s);
    send(tcp_segment(host, host.next_seq - 32'h4000_0000, 40, 8'h18));
    s = next_segment(host, 100);
    s.add_site(10, 0, 4);
    send(s);
    stim.send_lone_group();
    send(next_segment(host, 100));
    host = new(flow++, rng.next());
    send(next_segment(host, 100));
    wait_quiet();
    axil_check(REG_IRQ_STATUS);
    check_irq_pin();
    axil_write(REG_IRQ_ENABLE, 32'h3F, 4'b1110);
    check_irq_pin();
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FF04, 4'b0001);
    axil_check(REG_IRQ_ENABLE);
    check_irq_pin();
    axil_write(REG_IRQ_STATUS, 32'h04, 4'b0000);
    check_irq_pin();
    axil_write(REG_IRQ_STATUS, 32'h04);
    check_irq_pin();
    axil_write(REG_IRQ_ENABLE, 32'h3F);
    check_irq_pin();
    axil_write(REG_IRQ_STATUS, 32'h3B);
    check_irq_pin();
    read_counters();
    wait_quiet();

    // DR-13: single events on even and on odd core edges, then one event in every cycle
    for (int parity = 0; parity < 2; parity++) begin
      axil_write(REG_IRQ_STATUS, 32'h3F);
      wait_quiet();
      while (axil_edge != parity)
        @(posedge clk);
      send(udp_segment(700, 10));
      wait_quiet();
      axil_check(REG_IRQ_STATUS);
      axil_check(REG_COUNTERS + 12'(4 * CNT_PASSTHROUGH));
      axil_check(REG_COUNTERS + 12'(4 * CNT_SEGMENTS_IN));
      check_irq_pin();
    end
    for (int i = 0; i < 64; i++)
      send(udp_segment(701 + i, 10));
    wait_quiet();
    read_counters();
    wait_quiet();

    // Counters read while they count
    for (int f = 0; f < 6; f++)
      hosts.push_back(open_stepped_flow(800 + 8 * f, rng.next()));
    wait_quiet();
    for (int i = 0; i < 120; i++) begin
      if (i % 3 == 0)
        send(udp_segment(720, rng.range(10, 300)));
      else
        send(next_segment(hosts[i % 6], rng.range(0, 200)));
      send_reverse(hosts[i % 6].flow, rewritten_point(hosts[i % 6].flow), 1);
    end
    for (int i = 0; i < 24; i++) begin
      axil_check(REG_COUNTERS + 12'(4 * (i % COUNTERS)));
      axil_check(REG_IRQ_STATUS);
    end
    wait_quiet();

    // A string committed while descriptors use it: same length, then a new length
    for (int round = 0; round < 2; round++) begin
      int index;
      int new_length;
      int id;
      index = (round == 0) ? 20 : 30;
      new_length = (round == 0) ? 20 : 12;
      for (int w = 0; w < 16; w++)
        axil_write(REG_STAGING + 12'(4 * w), rng.next());
      axil_write(REG_STRING_SELECT, {17'd0, 7'(new_length), 2'd0, 6'(index)});
      for (int i = 0; i < 160; i++) begin
        host = new(((round == 0) ? 300 : 860) + i, rng.next());
        s = next_segment(host, 20);
        s.add_site(2, 4, index);
        send(s);
      end
      wait_cycles(60);
      id = axil_issue(1, REG_STRING_COMMIT, 1, 4'hF, 0);
      axil_wait(id);
      wait_quiet();
      $display("[registers] string %0d committed at cycle %0d while 160 descriptors used it", index,
               axil_result_cycle[id]);
    end

    // Commits against a burst of eight descriptors into an empty queue
    // The commit holds the string port for one core cycle. Each round starts the burst a cycle later, so that
    // some round has a descriptor waiting for the port with the next one taken behind it.
    load_string(62, rng.bytes(62), 62);
    host = open_stepped_flow(890, rng.next());
    wait_quiet();
    for (int delay = 0; delay < 16; delay++) begin
      int id;
      fwd_in_paused = 1;
      desc_paused = 1;
      s = next_segment(host, 300);
      for (int i = 0; i < 8; i++)
        add_replacement(s, 32 * i + 5, 4, 8);
      send(s);
      id = axil_issue(1, REG_STRING_COMMIT, 1, 4'hF, 0);
      wait_cycles(delay);
      desc_paused = 0;
      axil_wait(id);
      wait_cycles(20);
      fwd_in_paused = 0;
      wait_quiet();
    end
    axil_check(REG_STATUS);
    finish_test();
  endtask

  // CONSTRAINED RANDOM
  task automatic test_random();
    FlowHost hosts[$];
    int flows;
    int rounds;
    load_whole_table();
    flows = rng.range(4, 40);
    for (int f = 0; f < flows; f++)
      hosts.push_back(open_stepped_flow(rng.percent(50) ? 8 * rng.range(0, 127) : rng.range(0, 1023), rng.next()));
    wait_quiet();
    rounds = 4;
    for (int round = 0; round < rounds; round++) begin
      fwd_out_ready_percent = rng.percent(40) ? 100 : rng.range(30, 100);
      rev_out_ready_percent = rng.percent(40) ? 100 : rng.range(30, 100);
      fwd_in_idle_percent = rng.percent(40) ? 0 : rng.range(0, 60);
      desc_idle_percent = rng.percent(40) ? 0 : rng.range(0, 60);
      rev_in_idle_percent = rng.range(0, 60);
      axil_bready_percent = rng.range(30, 100);
      axil_rready_percent = rng.range(30, 100);
      ack_percent = rng.range(0, 60);
      random_traffic(hosts, 60, 15);
      if (rng.percent(30)) begin
        wait_cycles(rng.range(50, 600));
        core_reset(rng.range(3, 20));
        wait_ready();

        // A segment whose group the reset flushed waits for the next group head, so traffic goes on here.
        foreach (hosts[i])
          if (i == 0 || rng.percent(70))
            send(syn_segment(hosts[i]));
        wait_quiet();
      end else if (rng.percent(30)) begin
        wait_cycles(rng.range(50, 600));
        axil_reset(rng.range(3, 20));
      end
      while (!streams_idle()) begin
        wait_cycles(rng.range(100, 400));
        void'(axil_issue(0, REG_COUNTERS + 12'(4 * rng.range(0, COUNTERS - 1)), 0, 0, 0));
      end
      wait_quiet();
    end
    fwd_out_ready_percent = 100;
    rev_out_ready_percent = 100;
    finish_test();
  endtask

  // MIXED SEGMENTS
  // The largest rewritten segment, then one-beat segments back to back, with fwd_out always ready. The input may wait
  // only for the growth of the large segment, one cycle for each output beat beyond its input beats, and the output
  // carries one beat per cycle from the large segment's first beat to the last one-beat segment.
  task automatic test_mixed_segments();
    FlowHost hosts[$];
    Segment grown;
    int count;
    int first_in;
    int first_out;
    int first_stall;
    int step;
    int in_beats;
    int out_beats;
    int growth;
    int stalls;
    longint in_start;
    longint in_cycles;
    longint out_cycles;
    string where;
    real rate;
    count = 200;
    load_table('{1, 2, 3, 4, 5, 6, 7, 8, 16, 63});
    hosts.push_back(open_flow(40, rng.next()));
    hosts.push_back(open_flow(41, rng.next()));
    hosts.push_back(open_flow(48, rng.next()));
    hosts.push_back(open_flow(3, rng.next()));
    wait_quiet();

    grown = stim.largest_growing_segment(hosts[0]);
    step = 0;
    foreach (grown.sites[i])
      step += model.string_length[grown.sites[i].string_index] - grown.sites[i].length;
    in_beats = (grown.data.size() + 63) / 64;
    out_beats = (grown.data.size() + step + 63) / 64;
    growth = out_beats - in_beats;
    first_in = in_first_log.size();
    first_out = out_first_log.size();
    first_stall = in_stall_log.size();
    send(grown);
    stim.one_beat_segments(hosts, count);
    wait_quiet();

    // fwd_in
    in_start = in_first_log[first_in];
    in_cycles = in_last_log[first_in + count] - in_start + 1;
    stalls = in_stall_log.size() - first_stall;
    rate = real'(in_beats + count) / real'(in_cycles);
    where = "";
    for (int i = first_stall; i < in_stall_log.size(); i++)
      if (i == first_stall || in_stall_log[i] != in_stall_log[i - 1] + 1)
        where = {where, $sformatf(" +%0d", in_stall_log[i] - in_start)};
      else if (i + 1 == in_stall_log.size() || in_stall_log[i + 1] != in_stall_log[i] + 1)
        where = {where, $sformatf("..+%0d", in_stall_log[i] - in_start)};
    $display("[mixed_segments] %0d-byte segment, %0d beats in and %0d out (step %0d), then %0d one-beat segments",
             grown.data.size(), in_beats, out_beats, step, count);
    $display("[mixed_segments] fwd_in: %0d beats taken in %0d cycles, %0.3f beats per cycle; tready low in %0d cycles (growth allows %0d)%s%s",
             in_beats + count, in_cycles, rate, stalls, growth, stalls > 0 ? ", at" : "", where);

    // fwd_out
    out_cycles = out_tlast_log[first_out + count] - out_first_log[first_out] + 1;
    $display("[mixed_segments] fwd_out: %0d beats in %0d cycles from the large segment's first beat, %0d idle cycles",
             out_beats + count, out_cycles, out_cycles - (out_beats + count));
    $display("FIGURE mixed_beats_per_cycle %0.3f", rate);
    $display("FIGURE mixed_tready_low_cycles %0d", stalls);
    if (stalls > growth)
      fail_now($sformatf("fwd_in_tready low in %0d cycles behind a %0d-beat rewritten segment, its growth allows %0d",
                         stalls, out_beats, growth));
    if (out_cycles != out_beats + count)
      fail_now($sformatf("fwd_out idle in %0d cycles after the large segment began to leave",
                         out_cycles - (out_beats + count)));
    finish_test();
  endtask

  // POWER-UP RESET
  // Both resets are asserted from time zero, then released in one order, and afterwards asserted together and
  // released in the other orders. A write and a read are presented from the first clk_axil edge after each release,
  // and each must complete with OKAY soon after the last release.
  int pair_ids[$];

  // A read and a write of one register may be carried out in either order, so a pair never has both.
  function automatic void issue_pair(int number);
    bit [11:0] read_addresses[5] = '{REG_ID, REG_STATUS, REG_STRING_SELECT, REG_STAGING + 12'd60, REG_IRQ_ENABLE};
    bit [11:0] read_address;
    read_address = read_addresses[number % 5];
    if (number % 2 == 0 || read_address == REG_IRQ_ENABLE)
      pair_ids.push_back(axil_issue(1, REG_STAGING + 12'(4 * rng.range(0, 14)), rng.next(), 4'hF, 0));
    else
      pair_ids.push_back(axil_issue(1, REG_IRQ_ENABLE, {26'd0, 6'(rng.next())}, 4'hF, 0));
    pair_ids.push_back(axil_issue(0, read_address, 0, 0, 0));
  endfunction

  task automatic release_resets(bit core_first, int gap_cycles, int number);
    @(posedge clk);
    #(period_ns * 0.3);
    if (gap_cycles == 0) begin
      rst_n = 1'b1;
      axil_aresetn = 1'b1;
      issue_pair(number);
      return;
    end
    if (core_first)
      rst_n = 1'b1;
    else
      axil_aresetn = 1'b1;
    issue_pair(number);
    wait_cycles(gap_cycles);
    #(period_ns * 0.3);
    if (core_first)
      axil_aresetn = 1'b1;
    else
      rst_n = 1'b1;
    issue_pair(number + 1);
  endtask

  task automatic assert_both(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    #(period_ns * 0.1);
    check_axil_quiet("both resets fell");
    wait_cycles(low_cycles);
  endtask

  // Every pair completes with OKAY, and its AW and AR are taken within 19 core cycles of the later release.
  task automatic check_pairs(string label, longint last_release);
    foreach (pair_ids[i]) begin
      axil_wait(pair_ids[i]);
      if (axil_result_resp[pair_ids[i]] != RESP_OKAY)
        fail_now($sformatf("%s: transfer %0d after the release answered %02b", label, i, axil_result_resp[pair_ids[i]]));
      if (axil_result_address_cycle[pair_ids[i]] - last_release > 19 && i < 2)
        fail_now($sformatf("%s: address of the first transfer taken %0d core cycles after the last release", label,
                           axil_result_address_cycle[pair_ids[i]] - last_release));
    end
    $display("[power_up_reset] %s: %0d transfers presented at the releases, all OKAY, the first address taken %0d core cycles after the last release",
             label, pair_ids.size(), axil_result_address_cycle[pair_ids[0]] - last_release);
    pair_ids.delete();
  endtask

  task automatic test_power_up_reset();
    FlowHost host;
    Segment s;
    int orders[7][2] = '{'{0, 20}, '{1, 20}, '{0, 0}, '{0, 1}, '{1, 1}, '{0, 3}, '{1, 3}};
    int number;
    if (rst_n !== 1'b0 || axil_aresetn !== 1'b0 || cycle != 0)
      fail_now("the power-up resets did not fall before the first clock edge");
    check_axil_quiet("power-up, before the first clock edge");
    power_up_watch = 1;
    number = 0;
    for (int k = 0; k < 7; k++) begin
      string label;
      label = (orders[k][1] == 0) ? "released together" :
              $sformatf("%s released first, the other %0d cycles later", orders[k][0] ? "rst_n" : "axil_aresetn",
                        orders[k][1]);
      if (k == 0)
        label = {"power-up, ", label};
      else
        assert_both(16);
      release_resets(orders[k][0], orders[k][1], number);
      number += 2;
      check_pairs(label, cycle);
      wait_ready();
      wait_quiet();
      if (k == 0) begin
        $display("[power_up_reset] seed %0d, MERGE_UNITS %0d, clock period %0.3f ns", seed, merge_units, period_ns);
        for (int w = 0; w < 16; w++)
          axil_check(REG_STAGING + 12'(4 * w));
        axil_check(REG_STRING_SELECT);
        axil_check(REG_IRQ_ENABLE);
        read_counters();
        load_table('{4, 8});
      end

      // The datapath after each reset
      host = open_flow(100 + k, rng.next());
      s = next_segment(host, 300);
      add_replacement(s, 20, 4, 8);
      send(s);
      wait_quiet();
    end
    $display("[power_up_reset] %0d clk_axil edges in reset judged", power_up_edges_judged);
    finish_test();
  endtask

  // TEST SELECTION
  initial begin
    #(0.01);
    if (test_name != "power_up_reset") begin
      power_up();
      $display("[%s] seed %0d, MERGE_UNITS %0d, clock period %0.3f ns", test_name, seed, merge_units, period_ns);
    end
    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "merge": test_merge();
      "limits": test_limits();
      "tracker": test_tracker();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "random": test_random();
      "mixed_segments": test_mixed_segments();
      "power_up_reset": test_power_up_reset();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
