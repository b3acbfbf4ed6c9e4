package tpr_tb_traffic_pkg;
  import tpr_ref_model_pkg::*;

  // Own generator, so that a run's traffic depends only on its +seed.
  class Prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit percent(int p);
      return int'(next() % 100) < p;
    endfunction

    function byte_queue_t bytes(int count);
      byte_queue_t b;
      for (int i = 0; i < count; i++)
        b.push_back(8'(next()));
      return b;
    endfunction
  endclass

  class Site;
    int offset;
    int length;
    int string_index;

    function new(int offset, int length, int string_index);
      this.offset = offset;
      this.length = length;
      this.string_index = string_index;
    endfunction
  endclass

  // A segment as the packet pipeline hands it over, with its descriptor group
  class Segment;
    byte_queue_t data;
    int          flow;
    Site         sites[$];
    bit          group_missing;
    string       note;

    function new(byte_queue_t data, int flow);
      this.data = data;
      this.flow = flow;
      group_missing = 0;
      note = "";
    endfunction

    function void add_site(int offset, int length, int string_index);
      Site s;
      s = new(offset, length, string_index);
      sites.push_back(s);
    endfunction
  endclass

  // IPV4 AND TCP SEGMENT BUILDER
  class SegmentBuilder;
    int          version;
    int          ihl_field;         // -1 follows the options
    int          doff_field;        // -1 follows the options
    int          protocol;
    bit          more_fragments;
    int          fragment_offset;
    int          total_field;       // -1 follows the byte count
    bit [31:0]   source;
    bit [31:0]   destination;
    bit [15:0]   source_port;
    bit [15:0]   destination_port;
    bit [31:0]   seq;
    bit [31:0]   ack;
    bit [7:0]    tcp_flags;
    bit [15:0]   window;
    bit          good_ip_checksum;
    bit          good_tcp_checksum;
    byte_queue_t ip_options;
    byte_queue_t tcp_options;
    byte_queue_t payload;

    function new();
      version = 4;
      ihl_field = -1;
      doff_field = -1;
      protocol = 6;
      more_fragments = 0;
      fragment_offset = 0;
      total_field = -1;
      source = 32'h0A00_0001;
      destination = 32'h0A00_0102;
      source_port = 16'd40000;
      destination_port = 16'd443;
      seq = 0;
      ack = 0;
      tcp_flags = 8'h18;
      window = 16'hFFFF;
      good_ip_checksum = 1;
      good_tcp_checksum = 1;
    endfunction

    function byte_queue_t build(Prng rng);
      byte_queue_t b;
      int ip_bytes;
      int ihl;
      int doff;
      int total;
      ip_bytes = 20 + ip_options.size();
      ihl = (ihl_field >= 0) ? ihl_field : ip_bytes / 4;
      doff = (doff_field >= 0) ? doff_field : (20 + tcp_options.size()) / 4;
      total = ip_bytes + 20 + tcp_options.size() + payload.size();
      b.push_back(8'((version << 4) | ihl));
      b.push_back(8'h00);
      b.push_back(8'((total_field >= 0 ? total_field : total) >> 8));
      b.push_back(8'(total_field >= 0 ? total_field : total));
      b.push_back(8'(rng.next()));
      b.push_back(8'(rng.next()));
      b.push_back(8'({1'b0, 1'b1, more_fragments, 5'(fragment_offset >> 8)}));
      b.push_back(8'(fragment_offset));
      b.push_back(8'd64);
      b.push_back(8'(protocol));
      b.push_back(8'h00);
      b.push_back(8'h00);
      for (int i = 3; i >= 0; i--)
        b.push_back(source[8 * i +: 8]);
      for (int i = 3; i >= 0; i--)
        b.push_back(destination[8 * i +: 8]);
      foreach (ip_options[i])
        b.push_back(ip_options[i]);
      b.push_back(source_port[15:8]);
      b.push_back(source_port[7:0]);
      b.push_back(destination_port[15:8]);
      b.push_back(destination_port[7:0]);
      for (int i = 3; i >= 0; i--)
        b.push_back(seq[8 * i +: 8]);
      for (int i = 3; i >= 0; i--)
        b.push_back(ack[8 * i +: 8]);
      b.push_back(8'(doff << 4));
      b.push_back(tcp_flags);
      b.push_back(window[15:8]);
      b.push_back(window[7:0]);
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'h00);
      foreach (tcp_options[i])
        b.push_back(tcp_options[i]);
      foreach (payload[i])
        b.push_back(payload[i]);
      if (good_ip_checksum)
        put16(b, 10, ip_header_checksum(b, ip_bytes));
      else
        put16(b, 10, 16'(rng.range(0, 16'hFFFE)));
      if (good_tcp_checksum && protocol == 6)
        put16(b, ip_bytes + 16, tcp_checksum(b, ip_bytes));
      else
        put16(b, ip_bytes + 16, 16'(rng.next()));
      return b;
    endfunction
  endclass

  // One end of a TCP connection, in original sequence numbering
  class FlowHost;
    int        flow;
    bit [31:0] source;
    bit [31:0] destination;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    bit [31:0] next_seq;
    bit [31:0] peer_seq;
    bit        open;

    function new(int flow, bit [31:0] isn);
      this.flow = flow;
      source = 32'h0A00_0000 | flow;
      destination = 32'hC0A8_0000 | (flow * 7);
      source_port = 16'(1024 + flow);
      destination_port = 16'd443;
      next_seq = isn;
      peer_seq = 32'h1000_0000 + flow;
      open = 0;
    endfunction

    function SegmentBuilder builder(bit [31:0] seq, int payload_length, bit [7:0] flags, Prng rng);
      SegmentBuilder b;
      b = new();
      b.source = source;
      b.destination = destination;
      b.source_port = source_port;
      b.destination_port = destination_port;
      b.seq = seq;
      b.ack = peer_seq;
      b.tcp_flags = flags;
      b.payload = rng.bytes(payload_length);
      return b;
    endfunction
  endclass

  function automatic int payload_start_of(const ref byte_queue_t b);
    int ihl;
    ihl = (b[0] & 8'h0F) * 4;
    return ihl + (b[ihl + 12] >> 4) * 4;
  endfunction

  // STREAM ITEMS, as the drivers present them
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [18:0]  user;
  } beat_t;

  typedef struct {
    int offset;
    int length;
    int string_index;
    int tag;
    bit last;
    bit nosite;
  } desc_t;

  typedef struct {
    bit [95:0] header;
    int        flow;
  } rev_t;

  // Traffic for the three input streams. Its methods stay out of line in the simulator, where module tasks would
  // be copied into every caller.
  class Stimulus;
    Prng     rng;
    Prng     driver_rng;
    TprModel model;
    int      merge_units;
    int      next_tag;
    beat_t   beats[$];
    desc_t   descs[$];
    rev_t    revs[$];

    function new(Prng rng, Prng driver_rng, TprModel model);
      this.rng = rng;
      this.driver_rng = driver_rng;
      this.model = model;
      merge_units = 1;
      next_tag = 0;
    endfunction

    function int take_tag();
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      return tag;
    endfunction

    function void send(Segment s);
      int tag;
      int n;
      tag = take_tag();
      n = s.data.size();
      for (int start = 0; start < n; start += 64) begin
        beat_t b;
        b.data = {16{driver_rng.next()}};
        b.keep = '0;
        for (int i = 0; i < 64 && start + i < n; i++) begin
          b.data[8 * i +: 8] = s.data[start + i];
          b.keep[i] = 1'b1;
        end
        b.last = (start + 64 >= n);
        b.user = {start == 0, 8'(tag), 10'(s.flow)};
        beats.push_back(b);
      end
      if (!s.group_missing)
        send_group(s.sites, tag);
    endfunction

    // A group whose segment never comes
    function void send_lone_group();
      Site none[$];
      send_group(none, take_tag());
    endfunction

    function void send_group(Site sites[$], int tag);
      desc_t d;
      if (sites.size() == 0) begin
        d.offset = driver_rng.range(0, 16383);
        d.length = driver_rng.range(0, 127);
        d.string_index = driver_rng.range(0, 63);
        d.tag = tag;
        d.last = 1;
        d.nosite = 1;
        descs.push_back(d);
        return;
      end
      foreach (sites[i]) begin
        d.offset = sites[i].offset;
        d.length = sites[i].length;
        d.string_index = sites[i].string_index;
        d.tag = tag;
        d.last = (i == sites.size() - 1);
        d.nosite = 0;
        descs.push_back(d);
      end
    endfunction

    // The input checksum is never 0xFFFF (see RFC 1624 on that value).
    function void send_reverse(int flow, bit [31:0] ack, bit ack_flag);
      rev_t r;
      bit [15:0] window;
      bit [15:0] checksum;
      window = 16'(driver_rng.range(1024, 65535));
      checksum = 16'(driver_rng.range(0, 16'hFFFE));
      r.header = {ack, 4'h5, 4'h0, 2'b00, 1'b0, ack_flag, 1'b1, 3'b000, window, checksum, 16'h0000};
      r.flow = flow;
      revs.push_back(r);
    endfunction

    function bit idle();
      return beats.size() == 0 && descs.size() == 0 && revs.size() == 0;
    endfunction

    // SEGMENTS
    function Segment tcp_segment(FlowHost host, bit [31:0] seq, int payload_length, bit [7:0] flags);
      SegmentBuilder b;
      Segment s;
      b = host.builder(seq, payload_length, flags, rng);
      s = new(b.build(rng), host.flow);
      return s;
    endfunction

    function Segment next_segment(FlowHost host, int payload_length);
      Segment s;
      s = tcp_segment(host, host.next_seq, payload_length, 8'h18);
      host.next_seq += payload_length;
      return s;
    endfunction

    function Segment syn_segment(FlowHost host);
      Segment s;
      s = tcp_segment(host, host.next_seq, 0, 8'h02);
      host.next_seq += 1;
      host.open = 1;
      return s;
    endfunction

    function Segment udp_segment(int flow, int payload_length);
      SegmentBuilder b;
      Segment s;
      b = new();
      b.protocol = 17;
      b.payload = rng.bytes(payload_length);
      s = new(b.build(rng), flow);
      s.note = "udp";
      return s;
    endfunction

    function FlowHost open_flow(int flow, bit [31:0] isn);
      FlowHost host;
      host = new(flow, isn);
      send(syn_segment(host));
      return host;
    endfunction

    // Tracked flow with a step of +5 behind it, so that D and S are not zero
    function FlowHost open_stepped_flow(int flow, bit [31:0] isn);
      FlowHost host;
      Segment s;
      host = open_flow(flow, isn);
      s = next_segment(host, 40);
      add_replacement(s, 6, 3, 8);
      send(s);
      return host;
    endfunction

    // STRINGS
    // The table that the tests load: string i is i bytes long, and string 63 is 64 bytes.
    function int string_for_length(int length);
      return (length == 64) ? 63 : length;
    endfunction

    function void add_replacement(Segment s, int offset, int match_length, int string_length);
      s.add_site(offset, match_length, string_for_length(string_length));
    endfunction

    // A committed string with a length in the range, or -1
    function int pick_string(int low, int high);
      int candidates[$];
      for (int i = 0; i < 64; i++)
        if (model.string_loaded[i] && model.string_length[i] >= low && model.string_length[i] <= high)
          candidates.push_back(i);
      if (candidates.size() == 0)
        return -1;
      return candidates[rng.range(0, candidates.size() - 1)];
    endfunction

    // Sites within the rate rules: at most MERGE_UNITS starting in a beat, and a descriptor budget of one per beat
    // with a burst of six, below the descriptor queue's eight.
    function void add_rate_sites(Segment s, int percent, bit grow_only, int max_growth, ref int tokens);
      int start;
      int payload;
      int beat_count;
      int step;
      int previous_end;
      start = payload_start_of(s.data);
      payload = s.data.size() - start;
      beat_count = (s.data.size() + 63) / 64;
      step = 0;
      previous_end = 0;
      for (int beat = 0; beat < beat_count; beat++) begin
        int lane0;
        int placed;
        tokens = (tokens + 1 > 6) ? 6 : tokens + 1;
        lane0 = 64 * beat - start;
        placed = 0;
        while (placed < merge_units && tokens > 1 && rng.percent(percent)) begin
          int offset;
          int length;
          int string_length;
          int index;
          offset = ((previous_end > lane0) ? previous_end : lane0) + rng.range(0, 10);
          if (offset >= lane0 + 64 || offset >= payload)
            break;
          length = rng.range(1, 16);
          if (offset + length > payload)
            length = payload - offset;
          index = grow_only ? pick_string(length, length + 40) : pick_string(0, 64);
          if (index < 0)
            index = pick_string(length, 64);
          string_length = model.string_length[index];
          if (step + string_length - length > max_growth || step + string_length - length < -max_growth) begin
            index = pick_string(length, length);
            if (index < 0)
              break;
            string_length = length;
          end
          s.add_site(offset, length, index);
          step += string_length - length;
          previous_end = offset + length;
          tokens--;
          placed++;
        end
      end
      if (s.sites.size() == 0)
        tokens--;
    endfunction

    function int pick_payload_length();
      int r;
      r = rng.range(0, 99);
      if (r < 15)
        return rng.range(1, 256);
      if (r < 70)
        return 1460;
      if (r < 90)
        return 8960;
      return rng.range(257, 4000);
    endfunction

    function bit [31:0] rewritten_point(int flow);
      flow_record_t r;
      r = model.record_of(flow);
      return r.point + r.delta;
    endfunction

    // The largest rewritten segment: a 9,216-byte segment grown by the whole step of 1,023 bytes, 144 beats in and
    // 160 out. Sixteen sites of +63 and one of +15 each start in a beat of their own.
    function Segment largest_growing_segment(FlowHost host);
      SegmentBuilder b;
      Segment s;
      int start;
      b = host.builder(host.next_seq, 9216 - 40, 8'h18, rng);
      s = new(b.build(rng), host.flow);
      start = payload_start_of(s.data);
      for (int k = 1; k <= 16; k++)
        add_replacement(s, 64 * k - start + 7, 1, 64);
      add_replacement(s, 64 * 17 - start + 7, 1, 16);
      host.next_seq += 9216 - 40;
      return s;
    endfunction

    // One-beat segments of a few flows, each with one descriptor. A site grows a 20-byte payload by at most 4 bytes,
    // so every segment stays one beat on fwd_out.
    function void one_beat_segments(FlowHost hosts[$], int count);
      for (int i = 0; i < count; i++) begin
        Segment s;
        s = next_segment(hosts[rng.range(0, hosts.size() - 1)], 20);
        if (rng.percent(60))
          add_replacement(s, 4, 4, rng.range(1, 8));
        send(s);
      end
    endfunction

    // MIXES
    function void mixed_traffic(FlowHost hosts[$], int count, int percent);
      int tokens;
      tokens = 6;
      for (int i = 0; i < count; i++) begin
        FlowHost h;
        Segment s;
        h = hosts[rng.range(0, hosts.size() - 1)];
        s = next_segment(h, rng.range(0, 1400));
        add_rate_sites(s, percent, 0, 1000, tokens);
        send(s);
        if (rng.percent(40))
          send_reverse(h.flow, rewritten_point(h.flow) + 32'(rng.range(-30, 30)), 1);
      end
    endfunction

    // Everything at once: SYNs, retransmits, pass-through kinds, far-ahead segments, sites that break the rules,
    // missing and lone groups, reverse headers with and without ACK
    function void random_traffic(FlowHost hosts[$], int count, int odd_percent);
      int tokens;
      tokens = 6;
      for (int i = 0; i < count; i++) begin
        FlowHost h;
        Segment s;
        int r;
        h = hosts[rng.range(0, hosts.size() - 1)];
        r = rng.range(0, 99);
        if (r < 5) begin
          s = syn_segment(h);
        end else if (r < 10) begin
          s = udp_segment(h.flow, rng.range(0, 2000));
        end else if (r < 18) begin
          int length;
          length = rng.range(1, 800);
          s = tcp_segment(h, h.next_seq - 32'(rng.range(0, 3000)), length, 8'h18);
          add_rate_sites(s, 40, 0, 1100, tokens);
        end else if (r < 18 + odd_percent) begin
          SegmentBuilder b;
          b = h.builder(h.next_seq, rng.range(0, 600), 8'h18, rng);
          b.ip_options = rng.bytes(4 * rng.range(0, 10));
          b.tcp_options = rng.bytes(4 * rng.range(0, 10));
          case (rng.range(0, 5))
            0: b.more_fragments = 1;
            1: b.version = 5;
            2: b.good_tcp_checksum = 0;
            3: b.good_ip_checksum = 0;
            4: b.seq = h.next_seq + 32'h4000_0000 + rng.next() % 32'h4000_0000;
            default: ;
          endcase
          s = new(b.build(rng), h.flow);
          if (b.payload.size() > 4)
            s.add_site(rng.range(0, b.payload.size()), rng.range(0, 70), rng.range(0, 63));
          if (rng.percent(30))
            s.add_site(rng.range(0, b.payload.size()), rng.range(1, 64), rng.range(0, 63));
        end else begin
          s = next_segment(h, rng.range(0, 3000));
          add_rate_sites(s, 40, 0, 1100, tokens);
        end
        // A segment without a group waits for the next group head, so the last one keeps its group.
        if (rng.percent(2) && i < count - 1)
          s.group_missing = 1;
        if (rng.percent(2))
          send_lone_group();
        send(s);
        if (rng.percent(50))
          send_reverse(h.flow, rewritten_point(h.flow) + 32'(rng.range(-2000, 2000)), rng.percent(90));
      end
    endfunction
  endclass


endpackage
