// Descriptor intake, string read and the ring of queued sites.
module tpr_desc_queue (
    input  wire           clk,
    input  wire           core_reset,
    input  wire           hold_next,          // hold the input from the next edge
    input  wire           test_enable,

    // DESCRIPTOR INPUT
    input  wire           desc_valid,
    output wire           desc_ready,
    input  wire [13:0]    desc_offset,
    input  wire [6:0]     desc_length,
    input  wire [5:0]     desc_string,
    input  wire [7:0]     desc_tag,
    input  wire           desc_last,
    input  wire           desc_nosite,

    // STRING STORE READ PORT
    output wire           string_read_valid,
    output wire [5:0]     string_read_index,
    input  wire           string_read_grant,
    input  wire [511:0]   string_read_data,
    input  wire [6:0]     string_read_length,

    // GROUP HEAD TO THE INGRESS
    output wire           group_valid,
    output wire [7:0]     group_tag,
    input  wire           group_pop,

    // SITE RING TO THE MERGE
    output wire [3:0]     queue_write_pointer,
    input  wire [3:0]     queue_read_pointer,
    input  wire [2:0]     queue_release,
    output wire [8*47-1:0]  queue_sites,        // per slot: nosite, last, bad, string length, delta, end, offset
    output wire [8*512-1:0] queue_strings
);

    // INPUT SKID, TWO DESCRIPTORS
    // Fields: nosite, last, string, length, offset.
    reg        input_ready;
    reg [1:0]  skid_count;
    reg [28:0] skid_head;
    reg [28:0] skid_tail;

    wire        accept = desc_valid & desc_ready;
    wire [28:0] accept_fields = {desc_nosite, desc_last, desc_string, desc_length, desc_offset};

    reg         hold_input;

    always @(posedge clk) begin
        hold_input <= hold_next;
    end

    assign desc_ready = input_ready & ~hold_input;

    // SITE RING SPACE
    // A descriptor is taken only while the ring and the read stage keep a place for it, so its string is read in
    // the cycle after it is taken and a later commit cannot change it. The read stage holds its string on the
    // macro outputs while the ring is full.
    reg  [3:0] write_pointer;
    reg        read_valid;                  // descriptor in the string read stage
    wire [3:0] ring_count = write_pointer - queue_read_pointer;
    wire       ring_write = read_valid & (ring_count != 4'd8);
    wire       read_free = ~read_valid | ring_write;
    wire [4:0] sites_held = {1'b0, ring_count} + {4'd0, read_valid} + {3'd0, skid_count} + {4'd0, accept}
                          - {2'd0, queue_release};

    // STRING READ REQUEST
    wire       head_valid = (skid_count != 2'd0);
    wire       head_nosite = skid_head[28];
    wire       issue = head_valid & read_free & (head_nosite | string_read_grant);

    assign string_read_valid = head_valid & read_free & ~head_nosite;
    assign string_read_index = skid_head[26:21];

    reg [1:0] skid_count_next;

    always @* begin
        skid_count_next = skid_count + {1'b0, accept} - {1'b0, issue};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            if (skid_count == 2'd2) begin
                skid_head <= skid_tail;
            end else begin
                skid_head <= accept_fields;
            end
        end else if (accept & (skid_count == 2'd0)) begin
            skid_head <= accept_fields;
        end

        if (accept & (skid_count_next == 2'd2)) begin
            skid_tail <= accept_fields;
        end
    end

    // GROUP HEADS
    // A descriptor that follows a last descriptor opens a group; its tag is queued for pairing.
    reg        group_open;
    reg [3:0]  group_count;
    reg [7:0]  group_entry [0:7];

    wire       group_push = accept & ~group_open;
    wire [3:0] group_count_next = group_count + {3'd0, group_push} - {3'd0, group_pop};

    assign group_valid = (group_count != 4'd0);
    assign group_tag = group_entry[0];

    always @(posedge clk) begin
        if (core_reset) begin
            group_open <= 1'b0;
            group_count <= 4'd0;
        end else begin
            if (accept) begin
                group_open <= ~desc_last;
            end
            group_count <= group_count_next;
        end
    end

    always @(posedge clk) begin : group_shift
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            if (group_push & ({1'b0, i[2:0]} == group_count - {3'd0, group_pop})) begin
                group_entry[i] <= desc_tag;
            end else if (group_pop & (i < 7)) begin
                group_entry[i] <= group_entry[(i + 1) % 8];
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            input_ready <= 1'b0;
        end else begin
            input_ready <= (skid_count_next != 2'd2) & (group_count_next != 4'd8) & (sites_held < 5'd9);
        end
    end

    // STRING READ STAGE
    reg [13:0] read_offset;
    reg [6:0]  read_length;
    reg        read_last;
    reg        read_nosite;

    always @(posedge clk) begin
        if (core_reset) begin
            read_valid <= 1'b0;
        end else if (read_free) begin
            read_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_offset <= skid_head[13:0];
            read_length <= skid_head[20:14];
            read_last <= skid_head[27];
            read_nosite <= head_nosite;
        end
    end

    // RING WRITE
    wire [6:0]  string_length = read_nosite ? 7'd0 : string_read_length;
    wire [14:0] site_end = {1'b0, read_offset} + {8'd0, read_length};
    wire [7:0]  site_delta = {1'b0, string_length} - {1'b0, read_length};
    wire        site_bad = (read_length == 7'd0) | (read_length > 7'd64);
    wire [46:0] site_fields = {read_nosite, read_last, site_bad, string_length, site_delta, site_end, read_offset};

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 4'd0;
        end else if (ring_write) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    assign queue_write_pointer = write_pointer;

    // Each slot has its own clock gates, so the 4,500 ring flops need no hold multiplexers.
    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : slot
            wire        slot_write = ring_write & (write_pointer[2:0] == s);
            wire        site_clock;
            wire        string_clock;
            reg [46:0]  site;
            reg [511:0] string_bytes;

            tpr_clock_gate u_site_gate (
                .clk         (clk),
                .enable      (slot_write),
                .test_enable (test_enable),
                .gated_clock (site_clock)
            );

            tpr_clock_gate u_string_gate (
                .clk         (clk),
                .enable      (slot_write & ~read_nosite),
                .test_enable (test_enable),
                .gated_clock (string_clock)
            );

            always @(posedge site_clock) begin
                site <= site_fields;
            end

            always @(posedge string_clock) begin
                string_bytes <= string_read_data;
            end

            assign queue_sites[47*s +: 47] = site;
            assign queue_strings[512*s +: 512] = string_bytes;
        end
    endgenerate

endmodule
