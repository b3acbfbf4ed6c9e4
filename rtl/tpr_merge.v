// Merge: site selection, the write pointer, the residue and beat emission.
module tpr_merge #(
    parameter MERGE_UNITS = 2
) (
    input  wire           clk,
    input  wire           core_reset,
    input  wire           test_enable,

    // BEATS FROM THE INGRESS
    input  wire           beat_valid,
    output wire           beat_ready,
    input  wire [511:0]   beat_data,
    input  wire [6:0]     beat_count,
    input  wire           beat_first,
    input  wire           beat_last,
    input  wire [9:0]     beat_flow,
    input  wire [15:0]    beat_offset,
    input  wire           beat_paired,
    input  wire           beat_rewritable,
    input  wire [13:0]    beat_payload_length,
    input  wire [31:0]    beat_seq,
    input  wire           beat_syn,
    input  wire [3:0]     beat_ihl,

    // GROUP DECISIONS FROM THE INGRESS
    input  wire           fate_valid,
    input  wire           fate_drop,
    output wire           fate_pop,

    // SITE RING
    input  wire [3:0]     queue_write_pointer,
    output wire [3:0]     queue_read_pointer,
    output wire [2:0]     queue_release,      // slots freed at this edge
    input  wire [8*47-1:0]  queue_sites,
    input  wire [8*512-1:0] queue_strings,

    // OUTPUT TO THE CHECKSUM UNIT
    output reg            out_valid,
    input  wire           out_ready,
    output reg  [511:0]   out_data,
    output reg  [6:0]     out_count,          // bytes in the beat, 1 to 64
    output reg            out_first,
    output reg            out_last,
    output reg  [9:0]     out_flow,
    output reg            out_passthrough,
    output reg  [3:0]     out_ihl,
    output reg            out_unpaired,
    output reg            out_rejected,
    output reg            out_rewritable,
    output reg            out_syn,
    output reg  [31:0]    out_seq,
    output reg  [10:0]    out_step,
    output reg            out_several,        // more than one site applied
    output reg  [31:0]    out_point,

    // EVENTS
    output reg  [1:0]     event_sites_applied
);

    localparam UNITS = MERGE_UNITS;
    localparam NCAND = MERGE_UNITS + 1;
    localparam NWORDS = MERGE_UNITS + 2;

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_APPLY = 2'd1;
    localparam [1:0] MODE_DISCARD = 2'd2;

    // Rotate a one-hot residue word select by a small amount.
    function automatic [NWORDS-1:0] word_rotate;
        input [NWORDS-1:0] word;
        input [3:0]        amount;
        integer a;
        integer w;
        begin
            word_rotate = {NWORDS{1'b0}};
            for (a = 0; a < 16; a = a + 1) begin
                if ({28'd0, amount} == a) begin
                    for (w = 0; w < NWORDS; w = w + 1) begin
                        word_rotate[(w + a) % NWORDS] = word[w];
                    end
                end
            end
        end
    endfunction

    // Rotate a one-hot ring slot select.
    function automatic [7:0] slot_rotate;
        input [7:0] slot;
        input [2:0] amount;
        integer a;
        integer s;
        begin
            slot_rotate = 8'd0;
            for (a = 0; a < 8; a = a + 1) begin
                if ({29'd0, amount} == a) begin
                    for (s = 0; s < 8; s = s + 1) begin
                        slot_rotate[(s + a) % 8] = slot[s];
                    end
                end
            end
        end
    endfunction

    // Bytes from one beat position to a later one, zero when the order is reversed.
    function automatic [6:0] byte_span;
        input [7:0] from;
        input [7:0] to;
        reg   [7:0] span;
        begin
            span = to - from;
            byte_span = (to > from) ? span[6:0] : 7'd0;
        end
    endfunction

    // Input cursor in the next beat, from a position that may pass the beat's end.
    function automatic [6:0] wrap_cursor;
        input [7:0] position;
        begin
            wrap_cursor = (position > 8'd64) ? position[6:0] - 7'd64 : 7'd0;
        end
    endfunction

    // PIPELINE CONTROL
    wire m2_free;
    wire m3_free;
    wire m3_write;

    // Terms without out_ready, which arrives late from the checksum unit. They are kept as nets
    // so that synthesis does not fold out_ready back into the middle of the logic.
    (* keep = "true" *) wire write_now;           // m3_write alone
    (* keep = "true" *) wire write_on_ready;      // m3_write with out_ready
    (* keep = "true" *) wire write_after_emit;    // m3_free with out_ready
    (* keep = "true" *) wire m3_free_now;
    (* keep = "true" *) wire m2_free_now;
    (* keep = "true" *) wire write_room;          // room for stage 3 without out_ready
    wire emit;

    // =====================================================================================
    // STAGE 1: SITE SELECTION AND PIECE BOUNDS
    // =====================================================================================

    reg [3:0]  view_pointer;                // next ring slot for this stage
    reg [7:0]  view_slot;                   // the same, one-hot
    reg [1:0]  mode;
    reg        group_own;                   // the group in progress belongs to the head segment
    reg        in_segment;
    reg        first_pending;
    reg        own_done;
    reg [6:0]  cursor;                      // next input byte of the held beat
    reg [14:0] next_offset;                 // lowest payload offset a site may start at
    reg [10:0] step;
    reg [14:0] last_end;
    reg        several;                     // more than one site applied so far
    reg        rejected;

    // CANDIDATE SITES
    wire [3:0]        available = queue_write_pointer - view_pointer;
    wire [NCAND*47-1:0] candidate_fields;

    genvar c;

    generate
        for (c = 0; c < NCAND; c = c + 1) begin : candidate
            wire [7:0] slot = slot_rotate(view_slot, c[2:0]);
            reg  [46:0] fields;
            integer s;

            always @* begin
                fields = 47'd0;
                for (s = 0; s < 8; s = s + 1) begin
                    fields = fields | ({47{slot[s]}} & queue_sites[47*s +: 47]);
                end
            end

            assign candidate_fields[47*c +: 47] = fields;
        end
    endgenerate

    reg [13:0] site_offset [0:NCAND-1];
    reg [14:0] site_end [0:NCAND-1];
    reg [7:0]  site_delta [0:NCAND-1];
    reg [6:0]  site_string_length [0:NCAND-1];
    reg        site_bad [0:NCAND-1];
    reg        site_last [0:NCAND-1];
    reg        site_nosite [0:NCAND-1];
    reg        present [0:NCAND-1];

    reg        segment_start;
    reg [6:0]  current_cursor;
    reg [14:0] current_next_offset;
    reg [10:0] current_step;
    reg [14:0] current_last_end;
    reg        current_several;
    reg        current_rejected;
    reg        current_own_done;
    reg        current_first_pending;

    reg        bind_now;
    reg        drop_start;
    reg        blocked;
    reg        beat_active;
    reg [1:0]  effective_mode;
    reg        effective_own;

    reg        in_group [0:NCAND];
    reg        candidate_ok [0:NCAND];
    reg        starts_here [0:NCAND-1];
    reg [5:0]  site_byte [0:NCAND-1];       // start byte in the beat
    reg [7:0]  site_stop [0:NCAND-1];       // end byte in the beat, may pass 64
    reg [9:0]  delta_sum [0:NCAND-1];
    reg [11:0] step_sum [0:NCAND-1];
    reg        rule_ok [0:NCAND-1];
    reg        applied [0:NCAND];

    reg        apply_mode;
    reg [2:0]  discard_pops;
    reg        discard_end;
    reg [2:0]  site_count;
    reg        nosite_pop;
    reg        apply_end;
    reg        unknown;
    reg        more_here;
    reg        reject_here;
    reg        own_finished;
    reg        final_pass;
    reg        bytes_pass;
    reg [2:0]  pops;
    reg [1:0]  mode_next;

    reg [6:0]  in_end;
    reg [7:0]  held_cursor;
    reg [14:0] held_offset;
    reg [6:0]  wrapped_cursor;
    reg        offset_raise;
    reg [6:0]  cursor_next;
    reg [14:0] next_offset_next;
    reg [10:0] step_next;
    reg [14:0] last_end_next;
    reg        several_next;

    reg [6:0]  base_count;
    reg [5:0]  base_shift;
    reg [9:0]  string_position [0:UNITS-1];
    reg [6:0]  string_count [0:UNITS-1];
    reg [9:0]  piece_position [0:UNITS-1];
    reg [5:0]  piece_shift [0:UNITS-1];
    reg [6:0]  piece_count [0:UNITS-1];
    reg [9:0]  total_final [0:UNITS];
    reg [9:0]  total_open [0:UNITS];
    reg [9:0]  pass_total;

    always @* begin : selection
        integer i;
        integer j;

        // Candidate fields
        for (i = 0; i < NCAND; i = i + 1) begin
            site_offset[i] = candidate_fields[47*i +: 14];
            site_end[i] = candidate_fields[47*i + 14 +: 15];
            site_delta[i] = candidate_fields[47*i + 29 +: 8];
            site_string_length[i] = candidate_fields[47*i + 37 +: 7];
            site_bad[i] = candidate_fields[47*i + 44];
            site_last[i] = candidate_fields[47*i + 45];
            site_nosite[i] = candidate_fields[47*i + 46];
            present[i] = ({28'd0, available} > i);
        end

        // Segment state, fresh at a segment's first beat
        segment_start = beat_valid & beat_first & ~in_segment;
        current_cursor = segment_start ? 7'd0 : cursor;
        current_next_offset = segment_start ? 15'd0 : next_offset;
        current_step = segment_start ? 11'd0 : step;
        current_last_end = segment_start ? 15'd0 : last_end;
        current_several = segment_start ? 1'b0 : several;
        current_rejected = segment_start ? 1'b0 : rejected;
        current_own_done = segment_start ? ~beat_paired : own_done;
        current_first_pending = segment_start | first_pending;

        // Group engine: a paired segment binds its group once the groups dropped before it
        // have been discarded.
        bind_now = segment_start & beat_paired & (mode == MODE_IDLE) & fate_valid & ~fate_drop;
        drop_start = (mode == MODE_IDLE) & fate_valid & fate_drop;
        blocked = segment_start & beat_paired & ~bind_now;
        beat_active = beat_valid & ~blocked;

        if (bind_now) begin
            effective_mode = beat_rewritable ? MODE_APPLY : MODE_DISCARD;
            effective_own = 1'b1;
        end else if (drop_start) begin
            effective_mode = MODE_DISCARD;
            effective_own = 1'b0;
        end else begin
            effective_mode = mode;
            effective_own = group_own;
        end

        in_group[0] = (effective_mode != MODE_IDLE);
        for (i = 0; i < NCAND; i = i + 1) begin
            in_group[i+1] = in_group[i] & ~site_last[i];
            candidate_ok[i] = present[i] & in_group[i];
        end
        candidate_ok[NCAND] = 1'b0;

        // Discarded groups
        discard_pops = 3'd0;
        discard_end = 1'b0;
        for (i = 0; i < NCAND; i = i + 1) begin
            if (candidate_ok[i]) begin
                discard_pops = discard_pops + 3'd1;
                if (site_last[i]) begin
                    discard_end = 1'b1;
                end
            end
        end

        // Site rules, positions in the beat and running step
        for (i = 0; i < NCAND; i = i + 1) begin
            starts_here[i] = ({2'b00, site_offset[i]} ^ 16'h8000) < (beat_offset ^ 16'h8000);
            site_byte[i] = site_offset[i][5:0] - beat_offset[5:0];
            site_stop[i] = site_end[i][7:0] - beat_offset[7:0] + 8'd64;
            if (i == 0) begin
                delta_sum[i] = {{2{site_delta[i][7]}}, site_delta[i]};
            end else begin
                delta_sum[i] = delta_sum[i-1] + {{2{site_delta[i][7]}}, site_delta[i]};
            end
            step_sum[i] = {current_step[10], current_step} + {{2{delta_sum[i][9]}}, delta_sum[i]};
            rule_ok[i] = ~site_bad[i]
                       & ({1'b0, site_offset[i]} >= ((i == 0) ? current_next_offset : site_end[(i + NCAND - 1) % NCAND]))
                       & (site_end[i] <= {1'b0, beat_payload_length})
                       & ((step_sum[i] ^ 12'h800) >= 12'h401)
                       & ((step_sum[i] ^ 12'h800) <= 12'hBFF);
        end

        apply_mode = beat_active & (effective_mode == MODE_APPLY);
        applied[0] = apply_mode & candidate_ok[0] & ~site_nosite[0] & starts_here[0] & rule_ok[0];
        for (i = 1; i < UNITS; i = i + 1) begin
            applied[i] = applied[i-1] & candidate_ok[i] & ~site_nosite[i] & starts_here[i] & rule_ok[i];
        end
        for (i = UNITS; i <= NCAND; i = i + 1) begin
            applied[i] = 1'b0;
        end

        site_count = 3'd0;
        for (i = 0; i < UNITS; i = i + 1) begin
            if (applied[i]) begin
                site_count = site_count + 3'd1;
            end
        end

        // What follows the applied sites
        nosite_pop = apply_mode & candidate_ok[0] & site_nosite[0];
        apply_end = nosite_pop & site_last[0];
        unknown = nosite_pop & ~site_last[0];
        more_here = 1'b0;
        reject_here = 1'b0;
        for (i = 0; i < NCAND; i = i + 1) begin
            if (apply_mode & ~nosite_pop & ({29'd0, site_count} == i)) begin
                if (i > 0) begin
                    apply_end = site_last[(i + NCAND - 1) % NCAND];
                end
                unknown = ~((i > 0) & site_last[(i + NCAND - 1) % NCAND])
                        & ((~present[i] & in_group[i]) | (candidate_ok[i] & site_nosite[i]));
                if (candidate_ok[i] & ~site_nosite[i]) begin
                    if (i == UNITS) begin
                        more_here = starts_here[i];
                        reject_here = ~starts_here[i] & beat_last;
                    end else begin
                        reject_here = (starts_here[i] & ~rule_ok[i]) | (~starts_here[i] & beat_last);
                    end
                end
            end
        end

        own_finished = current_own_done
                     | (effective_own & (effective_mode == MODE_APPLY) & apply_end)
                     | (effective_own & (effective_mode == MODE_DISCARD) & discard_end);
        final_pass = beat_active & ~unknown & ~more_here & (~beat_last | own_finished);
        bytes_pass = beat_active & ((site_count != 3'd0) | final_pass);

        if (effective_mode == MODE_APPLY) begin
            pops = site_count + {2'b00, nosite_pop};
        end else if (effective_mode == MODE_DISCARD) begin
            pops = discard_pops;
        end else begin
            pops = 3'd0;
        end

        if ((effective_mode == MODE_APPLY) & (apply_end | reject_here)) begin
            mode_next = apply_end ? MODE_IDLE : MODE_DISCARD;
        end else if ((effective_mode == MODE_DISCARD) & discard_end) begin
            mode_next = MODE_IDLE;
        end else begin
            mode_next = effective_mode;
        end

        // Segment state after the pass
        // Each candidate for the held cursor and offset is wrapped and compared with the beat's end before the
        // site count picks one, since the count comes late.
        in_end = beat_last ? beat_count : 7'd64;
        held_cursor = {1'b0, current_cursor};
        held_offset = current_next_offset;
        wrapped_cursor = wrap_cursor({1'b0, current_cursor});
        offset_raise = ~beat_offset[15] & (beat_offset[14:0] > current_next_offset);
        step_next = current_step;
        last_end_next = current_last_end;
        for (i = 0; i < UNITS; i = i + 1) begin
            if ({29'd0, site_count} == i + 1) begin
                held_cursor = site_stop[i];
                held_offset = site_end[i];
                wrapped_cursor = wrap_cursor(site_stop[i]);
                offset_raise = ~beat_offset[15] & (beat_offset[14:0] > site_end[i]);
                step_next = step_sum[i][10:0];
                last_end_next = site_end[i];
            end
        end

        // Sites apply in order, so applied[1] means two in this pass. An earlier site leaves last_end above 0.
        several_next = current_several | applied[1] | (applied[0] & (current_last_end != 15'd0));

        cursor_next = final_pass ? wrapped_cursor : held_cursor[6:0];
        next_offset_next = (final_pass & offset_raise) ? beat_offset[14:0] : held_offset;

        // Pieces: the base piece up to the first site, then string and following piece per site
        base_shift = 6'd0 - current_cursor[5:0];
        if (site_count != 3'd0) begin
            base_count = byte_span({1'b0, current_cursor}, {2'b00, site_byte[0]});
        end else if (final_pass) begin
            base_count = byte_span({1'b0, current_cursor}, {1'b0, in_end});
        end else begin
            base_count = 7'd0;
        end

        for (j = 0; j < UNITS; j = j + 1) begin
            string_position[j] = {4'd0, site_byte[j]} - {3'd0, current_cursor}
                               + ((j == 0) ? 10'd0 : delta_sum[(j + NCAND - 1) % NCAND]);
            piece_position[j] = {2'd0, site_stop[j]} - {3'd0, current_cursor} + delta_sum[j];
            piece_shift[j] = delta_sum[j][5:0] - current_cursor[5:0];
            string_count[j] = applied[j] ? site_string_length[j] : 7'd0;
            if (~applied[j]) begin
                piece_count[j] = 7'd0;
            end else if (applied[j+1]) begin
                piece_count[j] = byte_span(site_stop[j], {2'b00, site_byte[j+1]});
            end else if (final_pass) begin
                piece_count[j] = byte_span(site_stop[j], {1'b0, in_end});
            end else begin
                piece_count[j] = 7'd0;
            end
        end

        total_final[0] = {3'd0, byte_span({1'b0, current_cursor}, {1'b0, in_end})};
        total_open[0] = 10'd0;
        for (j = 1; j <= UNITS; j = j + 1) begin
            total_open[j] = piece_position[j-1];
            total_final[j] = piece_position[j-1] + {3'd0, byte_span(site_stop[j-1], {1'b0, in_end})};
        end
        pass_total = 10'd0;
        for (j = 0; j <= UNITS; j = j + 1) begin
            if ({29'd0, site_count} == j) begin
                pass_total = final_pass ? total_final[j] : total_open[j];
            end
        end
        if (~bytes_pass) begin
            pass_total = 10'd0;
        end
    end

    // STAGE 1 STATE
    always @(posedge clk) begin
        if (core_reset) begin
            view_pointer <= 4'd0;
            view_slot <= 8'd1;
            mode <= MODE_IDLE;
            group_own <= 1'b0;
            in_segment <= 1'b0;
            first_pending <= 1'b0;
            own_done <= 1'b1;
        end else if (m2_free) begin
            view_pointer <= view_pointer + {1'b0, pops};
            view_slot <= slot_rotate(view_slot, pops);
            mode <= mode_next;
            group_own <= effective_own;
            own_done <= own_finished;
            if (beat_active) begin
                in_segment <= ~(final_pass & beat_last);
                first_pending <= current_first_pending & ~bytes_pass;
            end
        end
    end

    always @(posedge clk) begin
        if (m2_free & beat_active) begin
            cursor <= cursor_next;
            next_offset <= next_offset_next;
            step <= step_next;
            last_end <= last_end_next;
            several <= several_next;
            rejected <= current_rejected | reject_here;
        end
    end

    assign beat_ready = m2_free & final_pass;
    assign fate_pop = m2_free & (bind_now | drop_start);

    always @(posedge clk) begin
        if (core_reset) begin
            event_sites_applied <= 2'd0;
        end else begin
            event_sites_applied <= m2_free ? site_count[1:0] : 2'd0;
        end
    end

    // =====================================================================================
    // STAGE 2: POSITIONS AND SHIFTS
    // =====================================================================================

    reg         m2_valid;
    reg         m2_bytes;
    reg         m2_segment_end;
    reg         m2_first;
    reg [511:0] m2_data;
    reg [2:0]   m2_pops;
    reg [5:0]   m2_base_shift;
    reg [6:0]   m2_base_count;
    reg [9:0]   m2_string_position [0:UNITS-1];
    reg [6:0]   m2_string_count [0:UNITS-1];
    reg [9:0]   m2_piece_position [0:UNITS-1];
    reg [5:0]   m2_piece_shift [0:UNITS-1];
    reg [6:0]   m2_piece_count [0:UNITS-1];
    reg [7:0]   m2_string_slot [0:UNITS-1];   // one-hot ring slot of the unit's string
    reg [9:0]   m2_total;
    reg [9:0]   m2_flow;
    reg         m2_passthrough;
    reg [3:0]   m2_ihl;
    reg         m2_unpaired;
    reg         m2_rejected;
    reg         m2_rewritable;
    reg         m2_syn;
    reg [31:0]  m2_seq;
    reg [10:0]  m2_step;
    reg [14:0]  m2_last_end;
    reg         m2_several;
    reg [13:0]  m2_payload_length;

    always @(posedge clk) begin
        if (core_reset) begin
            m2_valid <= 1'b0;
        end else if (m2_free) begin
            m2_valid <= bytes_pass | (pops != 3'd0);
        end
    end

    // A copy of m2_valid drives the stage 2 clock gate alone, so that the gate's enable does not wait
    // for the buffers of m2_free, which holds the whole of stage 1. Like every copy here it keeps
    // its process, since a keep on the register alone does not stop synthesis from merging it.
    (* keep = "true" *) reg m2_valid_gate;

    (* keep *) always @(posedge clk) begin
        if (core_reset) begin
            m2_valid_gate <= 1'b0;
        end else if (m2_free) begin
            m2_valid_gate <= bytes_pass | (pops != 3'd0);
        end
    end

    wire m2_clock;

    tpr_clock_gate u_m2_gate (
        .clk         (clk),
        .enable      (~m2_valid_gate | m3_free_now | (write_after_emit & out_ready)),
        .test_enable (test_enable),
        .gated_clock (m2_clock)
    );

    always @(posedge m2_clock) begin : stage_two_fields
        integer unit_index;
        m2_bytes <= bytes_pass;
        m2_segment_end <= bytes_pass & final_pass & beat_last;
        m2_first <= bytes_pass & current_first_pending;
        m2_data <= beat_data;
        m2_pops <= pops;
        m2_base_shift <= base_shift;
        m2_base_count <= base_count;
        for (unit_index = 0; unit_index < UNITS; unit_index = unit_index + 1) begin
            m2_string_position[unit_index] <= string_position[unit_index];
            m2_string_count[unit_index] <= string_count[unit_index];
            m2_piece_position[unit_index] <= piece_position[unit_index];
            m2_piece_shift[unit_index] <= piece_shift[unit_index];
            m2_piece_count[unit_index] <= piece_count[unit_index];
            m2_string_slot[unit_index] <= slot_rotate(view_slot, unit_index[2:0]);
        end
        m2_total <= pass_total;
        m2_flow <= beat_flow;
        m2_passthrough <= ~beat_rewritable;
        m2_ihl <= beat_ihl;
        m2_unpaired <= ~beat_paired;
        m2_rejected <= current_rejected | reject_here;
        m2_rewritable <= beat_rewritable;
        m2_syn <= beat_syn;
        m2_seq <= beat_seq;
        m2_step <= step_next;
        m2_last_end <= last_end_next;
        m2_several <= several_next;
        m2_payload_length <= beat_payload_length;
    end

    assign m2_free = m2_free_now | (write_after_emit & out_ready);

    // WRITE POINTER
    // The only loop of the merge: the byte write pointer, kept as a one-hot word and a lane.
    // A segment's end rounds it up to the next word.
    reg [NWORDS-1:0] write_word;
    reg [5:0]        write_lane;

    wire             m2_advance = m2_valid & m3_free;
    wire [9:0]       pass_end = {4'd0, write_lane} + m2_total;
    wire [3:0]       end_words = m2_segment_end ? pass_end[9:6] + {3'd0, (pass_end[5:0] != 6'd0)} : pass_end[9:6];
    wire [5:0]       write_lane_next = m2_segment_end ? 6'd0 : pass_end[5:0];
    wire [9:0]       occupancy_step = {end_words, 6'd0} + {4'd0, write_lane_next} - {4'd0, write_lane};
    wire [9:0]       last_byte = pass_end - 10'd1;
    wire [NWORDS-1:0] end_word = (pass_end == 10'd0) ? word_rotate(write_word, NWORDS - 1)
                                                     : word_rotate(write_word, last_byte[9:6]);
    wire [6:0]       end_count = (pass_end == 10'd0) ? 7'd64 : {1'b0, last_byte[5:0]} + 7'd1;

    always @(posedge clk) begin
        if (core_reset) begin
            write_word <= {{(NWORDS-1){1'b0}}, 1'b1};
            write_lane <= 6'd0;
        end else if (m2_advance) begin
            write_word <= word_rotate(write_word, end_words);
            write_lane <= write_lane_next;
        end
    end

    // Words whose lane 0 this pass writes take the segment's per-beat fields.
    reg [NWORDS-1:0] started_words;
    always @* begin : started
        integer m;

        started_words = {NWORDS{1'b0}};
        for (m = 0; m < NWORDS; m = m + 1) begin
            if (((m != 0) | (write_lane == 6'd0)) & ({m[3:0], 6'd0} < pass_end)) begin
                started_words = started_words | word_rotate(write_word, m[3:0]);
            end
        end
    end

    wire [31:0] point = m2_seq + {31'd0, m2_syn}
                      + (((m2_step != 11'd0) | m2_several) ? {17'd0, m2_last_end} : {18'd0, m2_payload_length});

    // PIECE PLACEMENT
    reg  [NWORDS-1:0] string_word [0:UNITS-1];
    reg  [5:0]        string_lane [0:UNITS-1];
    reg  [NWORDS-1:0] piece_word [0:UNITS-1];
    reg  [5:0]        piece_lane [0:UNITS-1];
    reg  [5:0]        piece_rotation [0:UNITS-1];
    reg  [9:0]        string_at [0:UNITS-1];
    reg  [9:0]        piece_at [0:UNITS-1];

    always @* begin : placement
        integer unit_index;
        for (unit_index = 0; unit_index < UNITS; unit_index = unit_index + 1) begin
            string_at[unit_index] = {4'd0, write_lane} + m2_string_position[unit_index];
            piece_at[unit_index] = {4'd0, write_lane} + m2_piece_position[unit_index];
            string_word[unit_index] = word_rotate(write_word, string_at[unit_index][9:6]);
            string_lane[unit_index] = string_at[unit_index][5:0];
            piece_word[unit_index] = word_rotate(write_word, piece_at[unit_index][9:6]);
            piece_lane[unit_index] = piece_at[unit_index][5:0];
            piece_rotation[unit_index] = write_lane + m2_piece_shift[unit_index];
        end
    end

    // =====================================================================================
    // STAGE 3: ROTATE AND WRITE
    // =====================================================================================

    reg              m3_valid;
    reg              m3_bytes;
    reg              m3_segment_end;
    reg [2:0]        m3_pops;
    reg [511:0]      m3_data;
    reg [9:0]        m3_occupancy_step;
    reg              m3_adds_bytes;
    reg [NWORDS-1:0] m3_started_words;
    reg [NWORDS-1:0] m3_first_word;
    reg [NWORDS-1:0] m3_end_word;
    reg [6:0]        m3_end_count;
    reg [9:0]        m3_flow;
    reg              m3_passthrough;
    reg [3:0]        m3_ihl;
    reg              m3_unpaired;
    reg              m3_rejected;
    reg              m3_rewritable;
    reg              m3_syn;
    reg [31:0]       m3_seq;
    reg [10:0]       m3_step;
    reg              m3_several;
    reg [31:0]       m3_point;

    reg  [3:0] read_pointer;

    always @(posedge clk) begin
        if (core_reset) begin
            m3_valid <= 1'b0;
        end else if (m3_free) begin
            m3_valid <= m2_valid;
        end
    end

    wire m3_clock;

    tpr_clock_gate u_m3_gate (
        .clk         (clk),
        .enable      (m3_free),
        .test_enable (test_enable),
        .gated_clock (m3_clock)
    );

    always @(posedge m3_clock) begin
        m3_bytes <= m2_bytes;
        m3_segment_end <= m2_segment_end;
        m3_pops <= m2_pops;
        m3_data <= m2_data;
        m3_occupancy_step <= m2_bytes ? occupancy_step : 10'd0;
        m3_adds_bytes <= m2_bytes & (occupancy_step != 10'd0);
        m3_started_words <= m2_bytes ? started_words : {NWORDS{1'b0}};
        m3_first_word <= m2_first ? write_word : {NWORDS{1'b0}};
        m3_end_word <= m2_segment_end ? end_word : {NWORDS{1'b0}};
        m3_end_count <= end_count;
        m3_flow <= m2_flow;
        m3_passthrough <= m2_passthrough;
        m3_ihl <= m2_ihl;
        m3_unpaired <= m2_unpaired;
        m3_rejected <= m2_rejected;
        m3_rewritable <= m2_rewritable;
        m3_syn <= m2_syn;
        m3_seq <= m2_seq;
        m3_step <= m2_step;
        m3_several <= m2_several;
        m3_point <= point;
    end

    // BASE PIECE
    wire [511:0]          base_rotated;
    wire [NWORDS*64-1:0]  base_enable;

    tpr_rotator u_base_rotator (
        .clk         (clk),
        .load        (m3_free),
        .test_enable (test_enable),
        .shift_next  (write_lane + m2_base_shift),
        .data_in     (m3_data),
        .data_out    (base_rotated)
    );

    tpr_merge_lanes #(.NWORDS(NWORDS)) u_base_lanes (
        .clk         (clk),
        .load        (m3_free),
        .test_enable (test_enable),
        .lane_next   (write_lane),
        .count_next  (m2_base_count),
        .word_next   (write_word),
        .lane_enable (base_enable)
    );

    // MERGE UNITS
    wire [UNITS*NWORDS*64-1:0]  unit_enable;
    wire [UNITS*NWORDS*512-1:0] unit_data;

    genvar u;

    generate
        for (u = 0; u < UNITS; u = u + 1) begin : unit
            tpr_merge_unit #(.NWORDS(NWORDS)) u_unit (
                .clk                (clk),
                .load               (m3_free),
                .test_enable        (test_enable),
                .queue_strings      (queue_strings),
                .string_slot_next   (m2_string_slot[u]),
                .string_shift_next  (string_lane[u]),
                .string_lane_next   (string_lane[u]),
                .string_count_next  (m2_string_count[u]),
                .string_word_next   (string_word[u]),
                .payload_data       (m3_data),
                .payload_shift_next (piece_rotation[u]),
                .payload_lane_next  (piece_lane[u]),
                .payload_count_next (m2_piece_count[u]),
                .payload_word_next  (piece_word[u]),
                .write_enable       (unit_enable[NWORDS*64*u +: NWORDS*64]),
                .write_data         (unit_data[NWORDS*512*u +: NWORDS*512])
            );
        end
    endgenerate

    // RESIDUE
    // NWORDS words of 64 byte lanes. Pieces of one pass cover consecutive bytes, so every
    // byte written in a cycle has exactly one source.
    wire [NWORDS*512-1:0] residue;
    reg  [NWORDS*64-1:0]  byte_enable;
    reg  [NWORDS*512-1:0] byte_data;

    always @* begin : byte_sources
        integer word_index;
        integer lane_index;
        integer unit_index;
        byte_enable = base_enable;
        for (word_index = 0; word_index < NWORDS; word_index = word_index + 1) begin
            for (lane_index = 0; lane_index < 64; lane_index = lane_index + 1) begin
                byte_data[512*word_index + 8*lane_index +: 8] = {8{base_enable[64*word_index + lane_index]}} & base_rotated[8*lane_index +: 8];
            end
        end
        for (unit_index = 0; unit_index < UNITS; unit_index = unit_index + 1) begin
            byte_enable = byte_enable | unit_enable[NWORDS*64*unit_index +: NWORDS*64];
            byte_data = byte_data | unit_data[NWORDS*512*unit_index +: NWORDS*512];
        end
    end

    genvar w;
    genvar l;

    // BYTE WRITE ENABLES
    // Each 4-lane group has its own copy of m3_valid, so that out_ready reaches 16 gates, each of
    // which drives the residue bytes of its four lanes in every word. Without the copies synthesis
    // merges them into one net of 192 loads.
    wire [15:0] group_write;

    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : lane_group
            (* keep = "true" *) reg valid_copy;

            (* keep *) always @(posedge clk) begin
                if (core_reset) begin
                    valid_copy <= 1'b0;
                end else if (m3_free) begin
                    valid_copy <= m2_valid;
                end
            end

            assign group_write[g] = valid_copy & (write_room | (write_after_emit & out_ready));
        end
    endgenerate

    // One clock gate per residue byte replaces the byte's hold multiplexers.
    generate
        for (w = 0; w < NWORDS; w = w + 1) begin : word
            for (l = 0; l < 64; l = l + 1) begin : lane
                wire      byte_clock;
                reg [7:0] residue_byte;

                tpr_clock_gate u_byte_gate (
                    .clk         (clk),
                    .enable      (group_write[l/4] & byte_enable[64*w + l]),
                    .test_enable (test_enable),
                    .gated_clock (byte_clock)
                );

                always @(posedge byte_clock) begin
                    residue_byte <= byte_data[512*w + 8*l +: 8];
                end

                assign residue[512*w + 8*l +: 8] = residue_byte;
            end
        end
    endgenerate

    // PER-WORD SEGMENT FIELDS
    reg        word_first [0:NWORDS-1];
    reg        word_last [0:NWORDS-1];
    reg [6:0]  word_count [0:NWORDS-1];
    reg [9:0]  word_flow [0:NWORDS-1];
    reg        word_passthrough [0:NWORDS-1];
    reg [3:0]  word_ihl [0:NWORDS-1];
    reg        word_unpaired [0:NWORDS-1];
    reg        word_rejected [0:NWORDS-1];
    reg        word_rewritable [0:NWORDS-1];
    reg        word_syn [0:NWORDS-1];
    reg [31:0] word_seq [0:NWORDS-1];
    reg [10:0] word_step [0:NWORDS-1];
    reg        word_several [0:NWORDS-1];
    reg [31:0] word_point [0:NWORDS-1];

    always @(posedge clk) begin : word_fields
        integer word_index;
        for (word_index = 0; word_index < NWORDS; word_index = word_index + 1) begin
            if (m3_write & (m3_started_words[word_index] | m3_end_word[word_index])) begin
                word_last[word_index] <= m3_end_word[word_index];
            end
            if (m3_write & m3_started_words[word_index]) begin
                word_first[word_index] <= m3_first_word[word_index];
                word_flow[word_index] <= m3_flow;
                word_passthrough[word_index] <= m3_passthrough;
                word_ihl[word_index] <= m3_ihl;
                word_unpaired[word_index] <= m3_unpaired;
            end
            if (m3_write & m3_end_word[word_index]) begin
                word_count[word_index] <= m3_end_count;
                word_rejected[word_index] <= m3_rejected;
                word_rewritable[word_index] <= m3_rewritable;
                word_syn[word_index] <= m3_syn;
                word_seq[word_index] <= m3_seq;
                word_step[word_index] <= m3_step;
                word_several[word_index] <= m3_several;
                word_point[word_index] <= m3_point;
            end
        end
    end

    // OCCUPANCY AND EMISSION
    // Bytes written and not yet sent, counted from the start of the read word. The last
    // written word waits while it may still be the last word of an unfinished segment, since
    // a later pass of that segment can close it without adding bytes; a pass with bytes in
    // stage 3 settles it.
    reg  [9:0]        occupancy;
    reg               closed;
    reg  [NWORDS-1:0] read_word;

    wire word_ready = (occupancy > 10'd64)
                    | ((occupancy == 10'd64) & (closed | (m3_valid & m3_adds_bytes)));

    // Each control term is split into what this unit's flops decide alone and what waits for
    // out_ready, which enters last.
    (* keep = "true" *) wire emit_now = word_ready & ~out_valid;

    assign write_room = (occupancy <= 10'd64) | (emit_now & (occupancy <= 10'd128));

    assign m3_free_now = ~m3_valid | write_room;
    assign m2_free_now = ~m2_valid | m3_free_now;
    assign write_after_emit = word_ready & (occupancy <= 10'd128);
    assign write_now = m3_valid & write_room;
    assign write_on_ready = m3_valid & write_after_emit;

    assign emit = emit_now | (word_ready & out_ready);
    assign m3_write = write_now | (write_on_ready & out_ready);
    assign m3_free = m3_free_now | (write_after_emit & out_ready);

    always @(posedge clk) begin
        if (core_reset) begin
            occupancy <= 10'd0;
            closed <= 1'b1;
            read_word <= {{(NWORDS-1){1'b0}}, 1'b1};
            read_pointer <= 4'd0;
        end else begin
            occupancy <= occupancy + (m3_write ? m3_occupancy_step : 10'd0) - (emit ? 10'd64 : 10'd0);
            if (m3_write & m3_bytes) begin
                closed <= m3_segment_end;
            end
            if (emit) begin
                read_word <= word_rotate(read_word, 4'd1);
            end
            if (m3_write) begin
                read_pointer <= read_pointer + {1'b0, m3_pops};
            end
        end
    end

    assign queue_read_pointer = read_pointer;
    assign queue_release = m3_write ? m3_pops : 3'd0;

    // OUTPUT REGISTER
    reg [511:0] emit_data;
    reg         emit_first;
    reg         emit_last;
    reg [6:0]   emit_count;
    reg [9:0]   emit_flow;
    reg         emit_passthrough;
    reg [3:0]   emit_ihl;
    reg         emit_unpaired;
    reg         emit_rejected;
    reg         emit_rewritable;
    reg         emit_syn;
    reg [31:0]  emit_seq;
    reg [10:0]  emit_step;
    reg         emit_several;
    reg [31:0]  emit_point;

    always @* begin : emit_select
        integer word_index;
        integer lane_index;
        emit_data = 512'd0;
        emit_first = 1'b0;
        emit_last = 1'b0;
        emit_count = 7'd0;
        emit_flow = 10'd0;
        emit_passthrough = 1'b0;
        emit_ihl = 4'd0;
        emit_unpaired = 1'b0;
        emit_rejected = 1'b0;
        emit_rewritable = 1'b0;
        emit_syn = 1'b0;
        emit_seq = 32'd0;
        emit_step = 11'd0;
        emit_several = 1'b0;
        emit_point = 32'd0;
        for (word_index = 0; word_index < NWORDS; word_index = word_index + 1) begin
            if (read_word[word_index]) begin
                emit_data = emit_data | residue[512*word_index +: 512];
                emit_first = emit_first | word_first[word_index];
                emit_last = emit_last | word_last[word_index];
                emit_count = emit_count | word_count[word_index];
                emit_flow = emit_flow | word_flow[word_index];
                emit_passthrough = emit_passthrough | word_passthrough[word_index];
                emit_ihl = emit_ihl | word_ihl[word_index];
                emit_unpaired = emit_unpaired | word_unpaired[word_index];
                emit_rejected = emit_rejected | word_rejected[word_index];
                emit_rewritable = emit_rewritable | word_rewritable[word_index];
                emit_syn = emit_syn | word_syn[word_index];
                emit_seq = emit_seq | word_seq[word_index];
                emit_step = emit_step | word_step[word_index];
                emit_several = emit_several | word_several[word_index];
                emit_point = emit_point | word_point[word_index];
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
        end else begin
            if (emit) begin
                out_valid <= 1'b1;
                out_first <= emit_first;
                out_last <= emit_last;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    wire out_clock;

    tpr_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (test_enable),
        .gated_clock (out_clock)
    );

    always @(posedge out_clock) begin
        out_data <= emit_data;
        out_count <= emit_last ? emit_count : 7'd64;
        out_flow <= emit_flow;
        out_passthrough <= emit_passthrough;
        out_ihl <= emit_ihl;
        out_unpaired <= emit_unpaired;
        out_rejected <= emit_rejected;
        out_rewritable <= emit_rewritable;
        out_syn <= emit_syn;
        out_seq <= emit_seq;
        out_step <= emit_step;
        out_several <= emit_several;
        out_point <= emit_point;
    end

endmodule
