// OMOLON-TPR, TCP payload rewrite slice for one 400GbE port.
module omolon_tpr #(
  parameter MERGE_UNITS = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axil_aresetn,
  output wire         clkdiv_phase,
  output wire         irq,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // FORWARD INPUT
  input  wire [511:0] fwd_in_tdata,
  input  wire [63:0]  fwd_in_tkeep,
  input  wire         fwd_in_tlast,
  input  wire [18:0]  fwd_in_tuser,
  input  wire         fwd_in_tvalid,
  output wire         fwd_in_tready,

  // DESCRIPTORS
  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [13:0]  desc_offset,
  input  wire [6:0]   desc_length,
  input  wire [5:0]   desc_string,
  input  wire [7:0]   desc_tag,
  input  wire         desc_last,
  input  wire         desc_nosite,

  // FORWARD OUTPUT
  output wire [511:0] fwd_out_tdata,
  output wire [63:0]  fwd_out_tkeep,
  output wire         fwd_out_tlast,
  output wire [15:0]  fwd_out_tuser,
  output wire         fwd_out_tvalid,
  input  wire         fwd_out_tready,

  // REVERSE HEADERS
  input  wire         rev_in_valid,
  output wire         rev_in_ready,
  input  wire [95:0]  rev_in_header,
  input  wire [9:0]   rev_in_flow,
  output wire         rev_out_valid,
  input  wire         rev_out_ready,
  output wire [95:0]  rev_out_header,
  output wire [9:0]   rev_out_flow,
  output wire [1:0]   rev_out_flags,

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
  input  wire         axil_rready
);

  // Scan chains are stitched in layout.
  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  wire clk_axil;
  wire core_reset_next;
  wire [8:0] core_reset;       // ingress, descriptors, merge, checksum, tracker, reverse, egress, AXI4-Lite, counters
  wire axil_reset;
  wire axil_sync_reset;
  wire axil_strobe_hold;
  wire test_enable;

  tpr_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_aresetn     (axil_aresetn),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .clk_axil         (clk_axil),
    .clkdiv_phase     (clkdiv_phase),
    .core_reset_next  (core_reset_next),
    .core_reset       (core_reset),
    .axil_reset       (axil_reset),
    .axil_sync_reset  (axil_sync_reset),
    .axil_strobe_hold (axil_strobe_hold),
    .test_enable      (test_enable)
  );

  // FRONT
  wire         sweep_busy;
  wire         hold_next;
  wire         group_valid;
  wire [7:0]   group_tag;
  wire         group_pop;
  wire         fate_valid;
  wire         fate_drop;
  wire         fate_pop;
  wire         beat_valid;
  wire         beat_ready;
  wire [511:0] beat_data;
  wire [6:0]   beat_count;
  wire         beat_first;
  wire         beat_last;
  wire [9:0]   beat_flow;
  wire [15:0]  beat_offset;
  wire         beat_paired;
  wire         beat_rewritable;
  wire [13:0]  beat_payload_length;
  wire [31:0]  beat_seq;
  wire         beat_syn;
  wire [3:0]   beat_ihl;
  wire         string_read_valid;
  wire [5:0]   string_read_index;
  wire         string_read_grant;
  wire [511:0] string_read_data;
  wire [6:0]   string_read_length;
  wire [3:0]   queue_write_pointer;
  wire [3:0]   queue_read_pointer;
  wire [2:0]   queue_release;
  wire [8*47-1:0]  queue_sites;
  wire [8*512-1:0] queue_strings;
  wire         commit_valid;
  wire [5:0]   commit_index;
  wire [6:0]   commit_length;
  wire [511:0] commit_data;
  wire         event_segment_in;
  wire         event_group_dropped;
  wire [1:0]   event_sites_applied;

  tpr_ingress u_ingress (
    .clk                 (clk),
    .core_reset          (core_reset[0]),
    .hold_next           (hold_next),
    .test_enable         (test_enable),
    .fwd_in_tdata        (fwd_in_tdata),
    .fwd_in_tkeep        (fwd_in_tkeep),
    .fwd_in_tlast        (fwd_in_tlast),
    .fwd_in_tuser        (fwd_in_tuser),
    .fwd_in_tvalid       (fwd_in_tvalid),
    .fwd_in_tready       (fwd_in_tready),
    .group_valid         (group_valid),
    .group_tag           (group_tag),
    .group_pop           (group_pop),
    .fate_valid          (fate_valid),
    .fate_drop           (fate_drop),
    .fate_pop            (fate_pop),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_count          (beat_count),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_flow           (beat_flow),
    .beat_offset         (beat_offset),
    .beat_paired         (beat_paired),
    .beat_rewritable     (beat_rewritable),
    .beat_payload_length (beat_payload_length),
    .beat_seq            (beat_seq),
    .beat_syn            (beat_syn),
    .beat_ihl            (beat_ihl),
    .event_segment_in    (event_segment_in),
    .event_group_dropped (event_group_dropped)
  );

  tpr_desc_queue u_desc_queue (
    .clk                 (clk),
    .core_reset          (core_reset[1]),
    .hold_next           (hold_next),
    .test_enable         (test_enable),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_offset         (desc_offset),
    .desc_length         (desc_length),
    .desc_string         (desc_string),
    .desc_tag            (desc_tag),
    .desc_last           (desc_last),
    .desc_nosite         (desc_nosite),
    .string_read_valid   (string_read_valid),
    .string_read_index   (string_read_index),
    .string_read_grant   (string_read_grant),
    .string_read_data    (string_read_data),
    .string_read_length  (string_read_length),
    .group_valid         (group_valid),
    .group_tag           (group_tag),
    .group_pop           (group_pop),
    .queue_write_pointer (queue_write_pointer),
    .queue_read_pointer  (queue_read_pointer),
    .queue_release       (queue_release),
    .queue_sites         (queue_sites),
    .queue_strings       (queue_strings)
  );

  tpr_strings u_strings (
    .clk                (clk),
    .test_enable        (test_enable),
    .commit_valid       (commit_valid),
    .commit_index       (commit_index),
    .commit_length      (commit_length),
    .commit_data        (commit_data),
    .string_read_valid  (string_read_valid),
    .string_read_index  (string_read_index),
    .string_read_grant  (string_read_grant),
    .string_read_data   (string_read_data),
    .string_read_length (string_read_length)
  );

  wire         merge_valid;
  wire         merge_ready;
  wire [511:0] merge_data;
  wire [6:0]   merge_count;
  wire         merge_first;
  wire         merge_last;
  wire [9:0]   merge_flow;
  wire         merge_passthrough;
  wire [3:0]   merge_ihl;
  wire         merge_unpaired;
  wire         merge_rejected;
  wire         merge_rewritable;
  wire         merge_syn;
  wire [31:0]  merge_seq;
  wire [10:0]  merge_step;
  wire         merge_several;
  wire [31:0]  merge_point;

  tpr_merge #(
    .MERGE_UNITS (MERGE_UNITS)
  ) u_merge (
    .clk                 (clk),
    .core_reset          (core_reset[2]),
    .test_enable         (test_enable),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_count          (beat_count),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_flow           (beat_flow),
    .beat_offset         (beat_offset),
    .beat_paired         (beat_paired),
    .beat_rewritable     (beat_rewritable),
    .beat_payload_length (beat_payload_length),
    .beat_seq            (beat_seq),
    .beat_syn            (beat_syn),
    .beat_ihl            (beat_ihl),
    .fate_valid          (fate_valid),
    .fate_drop           (fate_drop),
    .fate_pop            (fate_pop),
    .queue_write_pointer (queue_write_pointer),
    .queue_read_pointer  (queue_read_pointer),
    .queue_release       (queue_release),
    .queue_sites         (queue_sites),
    .queue_strings       (queue_strings),
    .out_valid           (merge_valid),
    .out_ready           (merge_ready),
    .out_data            (merge_data),
    .out_count           (merge_count),
    .out_first           (merge_first),
    .out_last            (merge_last),
    .out_flow            (merge_flow),
    .out_passthrough     (merge_passthrough),
    .out_ihl             (merge_ihl),
    .out_unpaired        (merge_unpaired),
    .out_rejected        (merge_rejected),
    .out_rewritable      (merge_rewritable),
    .out_syn             (merge_syn),
    .out_seq             (merge_seq),
    .out_step            (merge_step),
    .out_several         (merge_several),
    .out_point           (merge_point),
    .event_sites_applied (event_sites_applied)
  );

  // CHECKSUM
  wire         lookup_valid;
  wire         lookup_ready;
  wire [9:0]   lookup_flow;
  wire [31:0]  lookup_seq;
  wire         lookup_syn;
  wire [10:0]  lookup_step;
  wire         lookup_several;
  wire [31:0]  lookup_point;
  wire         lookup_rejected;
  wire         summed_valid;
  wire         summed_ready;
  wire [511:0] summed_data;
  wire [6:0]   summed_count;
  wire         summed_first;
  wire         summed_last;
  wire [9:0]   summed_flow;
  wire         summed_passthrough;
  wire         summed_unpaired;
  wire         summed_rejected;
  wire         summed_rewritable;
  wire [31:0]  summed_seq;
  wire [10:0]  summed_step;
  wire [15:0]  summed_sum;

  tpr_checksum u_checksum (
    .clk             (clk),
    .core_reset      (core_reset[3]),
    .test_enable     (test_enable),
    .in_valid        (merge_valid),
    .in_ready        (merge_ready),
    .in_data         (merge_data),
    .in_count        (merge_count),
    .in_first        (merge_first),
    .in_last         (merge_last),
    .in_flow         (merge_flow),
    .in_passthrough  (merge_passthrough),
    .in_ihl          (merge_ihl),
    .in_unpaired     (merge_unpaired),
    .in_rejected     (merge_rejected),
    .in_rewritable   (merge_rewritable),
    .in_syn          (merge_syn),
    .in_seq          (merge_seq),
    .in_step         (merge_step),
    .in_several      (merge_several),
    .in_point        (merge_point),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_flow     (lookup_flow),
    .lookup_seq      (lookup_seq),
    .lookup_syn      (lookup_syn),
    .lookup_step     (lookup_step),
    .lookup_several  (lookup_several),
    .lookup_point    (lookup_point),
    .lookup_rejected (lookup_rejected),
    .out_valid       (summed_valid),
    .out_ready       (summed_ready),
    .out_data        (summed_data),
    .out_count       (summed_count),
    .out_first       (summed_first),
    .out_last        (summed_last),
    .out_flow        (summed_flow),
    .out_passthrough (summed_passthrough),
    .out_unpaired    (summed_unpaired),
    .out_rejected    (summed_rejected),
    .out_rewritable  (summed_rewritable),
    .out_seq         (summed_seq),
    .out_step        (summed_step),
    .out_sum         (summed_sum)
  );

  // FLOW TRACKER AND REVERSE PATH
  wire        result_valid;
  wire [31:0] result_offset;
  wire        result_lost;
  wire        result_stale;
  wire        reverse_request;
  wire [9:0]  reverse_flow;
  wire [7:0]  reverse_bank;
  wire        reverse_grant;
  wire        reverse_record_valid;
  wire [63:0] reverse_record;
  wire        event_rev_header;
  wire        event_rev_inexact;

  tpr_tracker u_tracker (
    .clk                  (clk),
    .core_reset           (core_reset[4]),
    .core_reset_next      (core_reset_next),
    .test_enable          (test_enable),
    .sweep_busy           (sweep_busy),
    .hold_next            (hold_next),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup_flow          (lookup_flow),
    .lookup_seq           (lookup_seq),
    .lookup_syn           (lookup_syn),
    .lookup_step          (lookup_step),
    .lookup_several       (lookup_several),
    .lookup_point         (lookup_point),
    .lookup_rejected      (lookup_rejected),
    .result_valid         (result_valid),
    .result_offset        (result_offset),
    .result_lost          (result_lost),
    .result_stale         (result_stale),
    .reverse_request      (reverse_request),
    .reverse_flow         (reverse_flow),
    .reverse_bank         (reverse_bank),
    .reverse_grant        (reverse_grant),
    .reverse_record_valid (reverse_record_valid),
    .reverse_record       (reverse_record)
  );

  tpr_reverse u_reverse (
    .clk                  (clk),
    .core_reset           (core_reset[5]),
    .test_enable          (test_enable),
    .hold_next            (hold_next),
    .rev_in_valid         (rev_in_valid),
    .rev_in_ready         (rev_in_ready),
    .rev_in_header        (rev_in_header),
    .rev_in_flow          (rev_in_flow),
    .rev_out_valid        (rev_out_valid),
    .rev_out_ready        (rev_out_ready),
    .rev_out_header       (rev_out_header),
    .rev_out_flow         (rev_out_flow),
    .rev_out_flags        (rev_out_flags),
    .reverse_request      (reverse_request),
    .reverse_flow         (reverse_flow),
    .reverse_bank         (reverse_bank),
    .reverse_grant        (reverse_grant),
    .reverse_record_valid (reverse_record_valid),
    .reverse_record       (reverse_record),
    .event_rev_header     (event_rev_header),
    .event_rev_inexact    (event_rev_inexact)
  );

  // EGRESS
  wire event_segment_out;
  wire event_flow_lost;
  wire event_stale;
  wire event_unpaired;
  wire event_passthrough;
  wire event_site_rejected;

  tpr_egress u_egress (
    .clk                 (clk),
    .core_reset          (core_reset[6]),
    .test_enable         (test_enable),
    .in_valid            (summed_valid),
    .in_ready            (summed_ready),
    .in_data             (summed_data),
    .in_count            (summed_count),
    .in_first            (summed_first),
    .in_last             (summed_last),
    .in_flow             (summed_flow),
    .in_passthrough      (summed_passthrough),
    .in_unpaired         (summed_unpaired),
    .in_rejected         (summed_rejected),
    .in_rewritable       (summed_rewritable),
    .in_seq              (summed_seq),
    .in_step             (summed_step),
    .in_sum              (summed_sum),
    .result_valid        (result_valid),
    .result_offset       (result_offset),
    .result_lost         (result_lost),
    .result_stale        (result_stale),
    .fwd_out_tdata       (fwd_out_tdata),
    .fwd_out_tkeep       (fwd_out_tkeep),
    .fwd_out_tlast       (fwd_out_tlast),
    .fwd_out_tuser       (fwd_out_tuser),
    .fwd_out_tvalid      (fwd_out_tvalid),
    .fwd_out_tready      (fwd_out_tready),
    .event_segment_out   (event_segment_out),
    .event_flow_lost     (event_flow_lost),
    .event_stale         (event_stale),
    .event_unpaired      (event_unpaired),
    .event_passthrough   (event_passthrough),
    .event_site_rejected (event_site_rejected)
  );

  // AXI4-LITE AND REGISTERS
  wire        register_write_valid;
  wire [9:0]  register_write_address;
  wire [31:0] register_write_data;
  wire [3:0]  register_write_strobe;
  wire [9:0]  register_read_address;
  wire [31:0] register_read_data;

  tpr_axil #(
    .MERGE_UNITS (MERGE_UNITS)
  ) u_axil (
    .clk_axil               (clk_axil),
    .axil_reset             (axil_reset),
    .axil_sync_reset        (axil_sync_reset),
    .axil_strobe_hold       (axil_strobe_hold),
    .core_reset             (core_reset[7]),
    .clkdiv_phase           (clkdiv_phase),
    .test_enable            (test_enable),
    .axil_awaddr            (axil_awaddr),
    .axil_awvalid           (axil_awvalid),
    .axil_awready           (axil_awready),
    .axil_wdata             (axil_wdata),
    .axil_wstrb             (axil_wstrb),
    .axil_wvalid            (axil_wvalid),
    .axil_wready            (axil_wready),
    .axil_bresp             (axil_bresp),
    .axil_bvalid            (axil_bvalid),
    .axil_bready            (axil_bready),
    .axil_araddr            (axil_araddr),
    .axil_arvalid           (axil_arvalid),
    .axil_arready           (axil_arready),
    .axil_rdata             (axil_rdata),
    .axil_rresp             (axil_rresp),
    .axil_rvalid            (axil_rvalid),
    .axil_rready            (axil_rready),
    .commit_valid           (commit_valid),
    .commit_index           (commit_index),
    .commit_length          (commit_length),
    .commit_data            (commit_data),
    .register_write_valid   (register_write_valid),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .register_write_strobe  (register_write_strobe),
    .register_read_address  (register_read_address),
    .register_read_data     (register_read_data)
  );

  tpr_counters u_counters (
    .clk                    (clk),
    .core_reset             (core_reset[8]),
    .sweep_busy             (sweep_busy),
    .event_segment_in       (event_segment_in),
    .event_sites_applied    (event_sites_applied),
    .event_group_dropped    (event_group_dropped),
    .event_segment_out      (event_segment_out),
    .event_flow_lost        (event_flow_lost),
    .event_stale            (event_stale),
    .event_unpaired         (event_unpaired),
    .event_passthrough      (event_passthrough),
    .event_site_rejected    (event_site_rejected),
    .event_rev_header       (event_rev_header),
    .event_rev_inexact      (event_rev_inexact),
    .register_write_valid   (register_write_valid),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .register_write_strobe  (register_write_strobe),
    .register_read_address  (register_read_address),
    .register_read_data     (register_read_data),
    .irq                    (irq)
  );

endmodule
