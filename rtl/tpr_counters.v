// Event counters, sticky interrupt status and the irq register, all in the core domain.
module tpr_counters (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        sweep_busy,

  // EVENTS
  input  wire        event_segment_in,
  input  wire [1:0]  event_sites_applied,
  input  wire        event_group_dropped,
  input  wire        event_segment_out,
  input  wire        event_flow_lost,
  input  wire        event_stale,
  input  wire        event_unpaired,
  input  wire        event_passthrough,
  input  wire        event_site_rejected,
  input  wire        event_rev_header,
  input  wire        event_rev_inexact,

  // REGISTER ACCESS
  input  wire        register_write_valid,
  input  wire [9:0]  register_write_address,
  input  wire [31:0] register_write_data,
  input  wire [3:0]  register_write_strobe,
  input  wire [9:0]  register_read_address,
  output wire [31:0] register_read_data,

  output wire        irq
);

  localparam [9:0] ADDRESS_STATUS         = 10'h001;
  localparam [9:0] ADDRESS_IRQ_STATUS     = 10'h002;
  localparam [9:0] ADDRESS_IRQ_ENABLE     = 10'h003;
  localparam [9:0] ADDRESS_SEGMENTS_IN    = 10'h040;
  localparam [9:0] ADDRESS_SEGMENTS_OUT   = 10'h041;
  localparam [9:0] ADDRESS_SITES_APPLIED  = 10'h042;
  localparam [9:0] ADDRESS_SITES_REJECTED = 10'h043;
  localparam [9:0] ADDRESS_PASSTHROUGH    = 10'h044;
  localparam [9:0] ADDRESS_UNPAIRED       = 10'h045;
  localparam [9:0] ADDRESS_FLOW_LOST      = 10'h046;
  localparam [9:0] ADDRESS_STALE          = 10'h047;
  localparam [9:0] ADDRESS_GROUPS_DROPPED = 10'h048;
  localparam [9:0] ADDRESS_REV_HEADERS    = 10'h049;
  localparam [9:0] ADDRESS_REV_INEXACT    = 10'h04A;

  // EVENT REGISTERS
  reg        segment_in_reg;
  reg [1:0]  sites_applied_reg;
  reg        group_dropped_reg;
  reg        segment_out_reg;
  reg        flow_lost_reg;
  reg        stale_reg;
  reg        unpaired_reg;
  reg        passthrough_reg;
  reg        site_rejected_reg;
  reg        rev_header_reg;
  reg        rev_inexact_reg;

  always @(posedge clk) begin
    if (core_reset) begin
      segment_in_reg <= 1'b0;
      sites_applied_reg <= 2'd0;
      group_dropped_reg <= 1'b0;
      segment_out_reg <= 1'b0;
      flow_lost_reg <= 1'b0;
      stale_reg <= 1'b0;
      unpaired_reg <= 1'b0;
      passthrough_reg <= 1'b0;
      site_rejected_reg <= 1'b0;
      rev_header_reg <= 1'b0;
      rev_inexact_reg <= 1'b0;
    end else begin
      segment_in_reg <= event_segment_in;
      sites_applied_reg <= event_sites_applied;
      group_dropped_reg <= event_group_dropped;
      segment_out_reg <= event_segment_out;
      flow_lost_reg <= event_flow_lost;
      stale_reg <= event_stale;
      unpaired_reg <= event_unpaired;
      passthrough_reg <= event_passthrough;
      site_rejected_reg <= event_site_rejected;
      rev_header_reg <= event_rev_header;
      rev_inexact_reg <= event_rev_inexact;
    end
  end

  // COUNTERS
  reg [31:0] segments_in_reg;
  reg [31:0] segments_out_reg;
  reg [31:0] sites_applied_count_reg;
  reg [31:0] sites_rejected_reg;
  reg [31:0] passthrough_count_reg;
  reg [31:0] unpaired_count_reg;
  reg [31:0] flow_lost_count_reg;
  reg [31:0] stale_count_reg;
  reg [31:0] groups_dropped_reg;
  reg [31:0] rev_headers_reg;
  reg [31:0] rev_inexact_count_reg;

  always @(posedge clk) begin
    if (core_reset) begin
      segments_in_reg <= 32'd0;
      segments_out_reg <= 32'd0;
      sites_applied_count_reg <= 32'd0;
      sites_rejected_reg <= 32'd0;
      passthrough_count_reg <= 32'd0;
      unpaired_count_reg <= 32'd0;
      flow_lost_count_reg <= 32'd0;
      stale_count_reg <= 32'd0;
      groups_dropped_reg <= 32'd0;
      rev_headers_reg <= 32'd0;
      rev_inexact_count_reg <= 32'd0;
    end else begin
      segments_in_reg <= segments_in_reg + {31'd0, segment_in_reg};
      segments_out_reg <= segments_out_reg + {31'd0, segment_out_reg};
      sites_applied_count_reg <= sites_applied_count_reg + {30'd0, sites_applied_reg};
      sites_rejected_reg <= sites_rejected_reg + {31'd0, site_rejected_reg};
      passthrough_count_reg <= passthrough_count_reg + {31'd0, passthrough_reg};
      unpaired_count_reg <= unpaired_count_reg + {31'd0, unpaired_reg};
      flow_lost_count_reg <= flow_lost_count_reg + {31'd0, flow_lost_reg};
      stale_count_reg <= stale_count_reg + {31'd0, stale_reg};
      groups_dropped_reg <= groups_dropped_reg + {31'd0, group_dropped_reg};
      rev_headers_reg <= rev_headers_reg + {31'd0, rev_header_reg};
      rev_inexact_count_reg <= rev_inexact_count_reg + {31'd0, rev_inexact_reg};
    end
  end

  // INTERRUPT STATUS AND ENABLE
  reg [5:0] irq_status_reg;
  reg [5:0] irq_enable_reg;
  reg       irq_reg;

  wire [5:0] irq_events = {group_dropped_reg, site_rejected_reg, stale_reg, passthrough_reg, unpaired_reg,
                           flow_lost_reg};
  wire write_irq_status = register_write_valid & (|register_write_strobe)
                          & (register_write_address == ADDRESS_IRQ_STATUS);
  wire write_irq_enable = register_write_valid & register_write_strobe[0]
                          & (register_write_address == ADDRESS_IRQ_ENABLE);
  wire [5:0] irq_cleared = write_irq_status ? register_write_data[5:0] : 6'd0;

  always @(posedge clk) begin
    if (core_reset) begin
      irq_status_reg <= 6'd0;
      irq_enable_reg <= 6'd0;
      irq_reg <= 1'b0;
    end else begin
      irq_status_reg <= (irq_status_reg & ~irq_cleared) | irq_events;
      if (write_irq_enable) begin
        irq_enable_reg <= register_write_data[5:0];
      end
      irq_reg <= |(irq_status_reg & irq_enable_reg);
    end
  end

  assign irq = irq_reg;

  // READ MUX
  reg [31:0] read_value;
  reg [31:0] read_data_reg;

  always @(*) begin
    case (register_read_address)
      ADDRESS_STATUS:         read_value = {31'd0, sweep_busy};
      ADDRESS_IRQ_STATUS:     read_value = {26'd0, irq_status_reg};
      ADDRESS_IRQ_ENABLE:     read_value = {26'd0, irq_enable_reg};
      ADDRESS_SEGMENTS_IN:    read_value = segments_in_reg;
      ADDRESS_SEGMENTS_OUT:   read_value = segments_out_reg;
      ADDRESS_SITES_APPLIED:  read_value = sites_applied_count_reg;
      ADDRESS_SITES_REJECTED: read_value = sites_rejected_reg;
      ADDRESS_PASSTHROUGH:    read_value = passthrough_count_reg;
      ADDRESS_UNPAIRED:       read_value = unpaired_count_reg;
      ADDRESS_FLOW_LOST:      read_value = flow_lost_count_reg;
      ADDRESS_STALE:          read_value = stale_count_reg;
      ADDRESS_GROUPS_DROPPED: read_value = groups_dropped_reg;
      ADDRESS_REV_HEADERS:    read_value = rev_headers_reg;
      ADDRESS_REV_INEXACT:    read_value = rev_inexact_count_reg;
      default:                read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    read_data_reg <= read_value;
  end

  assign register_read_data = read_data_reg;

endmodule
