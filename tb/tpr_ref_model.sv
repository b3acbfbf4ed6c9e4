package tpr_ref_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  // RECORD STATES
  localparam int STATE_EMPTY    = 0;
  localparam int STATE_TRACKING = 1;
  localparam int STATE_LOST     = 2;
  localparam int STATE_STEPPED  = 3;

  // FORWARD FLAGS, fwd_out_tuser[15:11]
  localparam int FLAG_LOST        = 0;
  localparam int FLAG_STALE       = 1;
  localparam int FLAG_UNPAIRED    = 2;
  localparam int FLAG_PASSTHROUGH = 3;
  localparam int FLAG_REJECTED    = 4;

  // REVERSE FLAGS, rev_out_flags
  localparam int REV_INEXACT   = 0;
  localparam int REV_UNTRACKED = 1;

  // COUNTERS, in register order from 0x100
  localparam int CNT_SEGMENTS_IN     = 0;
  localparam int CNT_SEGMENTS_OUT    = 1;
  localparam int CNT_SITES_APPLIED   = 2;
  localparam int CNT_SITES_REJECTED  = 3;
  localparam int CNT_PASSTHROUGH     = 4;
  localparam int CNT_UNPAIRED        = 5;
  localparam int CNT_FLOW_LOST       = 6;
  localparam int CNT_STALE           = 7;
  localparam int CNT_GROUPS_DROPPED  = 8;
  localparam int CNT_REV_HEADERS     = 9;
  localparam int CNT_REV_INEXACT     = 10;
  localparam int COUNTERS            = 11;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Cycles that a counter or status bit may trail the port event that the bench sees.
  localparam int EVENT_LAG = 8;

  localparam int MAX_SEGMENT_BYTES = 9216;
  localparam int STEP_LIMIT        = 1023;
  localparam int DELTA_MAX         = 262143;
  localparam int DELTA_MIN         = -262144;

  typedef struct {
    int        state;
    int        step;
    int        delta;
    bit [31:0] point;
  } flow_record_t;

  function automatic flow_record_t empty_record();
    flow_record_t r;
    r.state = STATE_EMPTY;
    r.step = 0;
    r.delta = 0;
    r.point = 0;
    return r;
  endfunction

  function automatic bit same_record(flow_record_t a, flow_record_t b);
    if (a.state != b.state)
      return 0;
    if (a.state == STATE_EMPTY || a.state == STATE_LOST)
      return 1;
    return a.step == b.step && a.delta == b.delta && a.point == b.point;
  endfunction

  function automatic string record_text(flow_record_t r);
    string names[4] = '{"empty", "tracking", "lost", "stepped"};
    return $sformatf("%s S=%0d D=%0d P=0x%08h", names[r.state], r.step, r.delta, r.point);
  endfunction

  // ONES' COMPLEMENT ARITHMETIC
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[15:0] + {15'd0, s[16]};
  endfunction

  function automatic bit [15:0] ones_fold(longint unsigned x);
    while (x >> 16 != 0)
      x = (x & 64'hFFFF) + (x >> 16);
    return x[15:0];
  endfunction

  // RFC 1624 equation 3 for one changed 16-bit word
  function automatic bit [15:0] checksum_update16(bit [15:0] checksum, bit [15:0] old_word, bit [15:0] new_word);
    return ~ones_add(ones_add(~checksum, ~old_word), new_word);
  endfunction

  function automatic bit [15:0] checksum_update32(bit [15:0] checksum, bit [31:0] old_word, bit [31:0] new_word);
    bit [15:0] sum;
    sum = ones_add(~checksum, ~old_word[31:16]);
    sum = ones_add(sum, ~old_word[15:0]);
    sum = ones_add(sum, new_word[31:16]);
    sum = ones_add(sum, new_word[15:0]);
    return ~sum;
  endfunction

  function automatic bit [15:0] get16(const ref byte_queue_t b, input int at);
    return {b[at], b[at + 1]};
  endfunction

  function automatic bit [31:0] get32(const ref byte_queue_t b, input int at);
    return {b[at], b[at + 1], b[at + 2], b[at + 3]};
  endfunction

  function automatic void put16(ref byte_queue_t b, input int at, input bit [15:0] v);
    b[at] = v[15:8];
    b[at + 1] = v[7:0];
  endfunction

  function automatic void put32(ref byte_queue_t b, input int at, input bit [31:0] v);
    b[at] = v[31:24];
    b[at + 1] = v[23:16];
    b[at + 2] = v[15:8];
    b[at + 3] = v[7:0];
  endfunction

  function automatic bit [15:0] ip_header_checksum(const ref byte_queue_t b, input int header_bytes);
    longint unsigned acc;
    acc = 0;
    for (int i = 0; i < header_bytes; i += 2)
      if (i != 10)
        acc += {b[i], b[i + 1]};
    return ~ones_fold(acc);
  endfunction

  // TCP checksum over the pseudo-header, TCP header and payload; the checksum field counts as zero
  function automatic bit [15:0] tcp_checksum(const ref byte_queue_t b, input int ip_header_bytes);
    longint unsigned acc;
    int total;
    total = b.size();
    acc = 0;
    for (int i = 12; i < 20; i += 2)
      acc += {b[i], b[i + 1]};
    acc += 6;
    acc += total - ip_header_bytes;
    for (int i = ip_header_bytes; i < total; i += 2) begin
      if (i == ip_header_bytes + 16)
        continue;
      if (i + 1 < total)
        acc += {b[i], b[i + 1]};
      else
        acc += {b[i], 8'h00};
    end
    return ~ones_fold(acc);
  endfunction

  function automatic int signed32(bit [31:0] v);
    return int'(v);
  endfunction

  // HEADER PARSE
  class SegmentHeader;
    bit        rewritable;
    string     reason;
    int        ihl_bytes;
    int        tcp_bytes;
    int        total;
    int        payload_start;
    int        payload_length;
    bit [31:0] seq;
    bit        syn;

    function new(const ref byte_queue_t b);
      int version;
      int protocol;
      bit more_fragments;
      int fragment_offset;
      int doff;
      rewritable = 0;
      reason = "";
      total = 0;
      if (b.size() < 20) begin
        reason = "shorter than an IPv4 header";
        return;
      end
      version = b[0] >> 4;
      ihl_bytes = (b[0] & 8'h0F) * 4;
      total = get16(b, 2);
      more_fragments = b[6][5];
      fragment_offset = {b[6][4:0], b[7]};
      protocol = b[9];
      if (version != 4) begin
        reason = "not IPv4";
        return;
      end
      if (ihl_bytes < 20) begin
        reason = "IHL below 5";
        return;
      end
      if (protocol != 6) begin
        reason = "not TCP";
        return;
      end
      if (more_fragments || fragment_offset != 0) begin
        reason = "fragment";
        return;
      end
      if (total > MAX_SEGMENT_BYTES) begin
        reason = "oversized";
        return;
      end
      if (ihl_bytes + 20 > total || ihl_bytes + 13 >= b.size()) begin
        reason = "headers longer than the total length";
        return;
      end
      doff = b[ihl_bytes + 12] >> 4;
      tcp_bytes = doff * 4;
      if (doff < 5) begin
        reason = "TCP data offset below 5";
        return;
      end
      if (ihl_bytes + tcp_bytes > total) begin
        reason = "headers longer than the total length";
        return;
      end
      payload_start = ihl_bytes + tcp_bytes;
      payload_length = total - payload_start;
      seq = get32(b, ihl_bytes + 4);
      syn = b[ihl_bytes + 13][1];
      rewritable = 1;
      reason = "rewritable";
    endfunction
  endclass

  // STRINGS AND DESCRIPTORS
  class Descriptor;
    int          offset;
    int          length;
    int          string_index;
    int          tag;
    bit          last;
    bit          nosite;
    longint      cycle;
    int          versions;           // 2 when a commit of its string was between its W and B handshakes
    byte_queue_t text[2];
    int          text_length[2];
    bit          loaded;
  endclass

  class DescriptorGroup;
    int        tag;
    Descriptor sites[$];
    bit        complete;
    longint    first_cycle;
  endclass

  class InputSegment;
    byte_queue_t data;
    int          flow;
    int          tag;
    longint      first_cycle;
    longint      last_cycle;
    bit          complete;
    int          number;
  endclass

  class CounterEvent;
    int     counter;
    longint earliest;
    longint latest;
    bit     definite;
  endclass

  // Events of one counter. Add through the method: Verilator 5.046 pushes into a copy when a queue in an array
  // element is changed through a variable index, and the event is lost.
  class CounterLog;
    CounterEvent items[$];

    function void add(CounterEvent e);
      items.push_back(e);
    endfunction
  endclass

  class LookupEntry;
    flow_record_t record;
    longint       last_in;
    longint       first_out;
    bit           uncertain;
  endclass

  class ExpectedAlternative;
    byte_queue_t data;
    bit [4:0]    flags;
    int          offset;
    int          step;
    int          sites_applied;
  endclass

  class ExpectedSegment;
    int                 number;
    int                 flow;
    string              kind;
    ExpectedAlternative alternatives[$];
    LookupEntry         lookup;
    CounterEvent        events[$];
    InputSegment        source;
    flow_record_t       record_before;
    bit                 outside;             // output undefined, only its framing is judged
    int                 sites_given;
  endclass

  class ReverseEntry;
    bit [95:0] header;
    int        flow;
    longint    cycle;
    int        number;
  endclass

  class CounterRead;
    int          counter;
    bit [31:0]   value;
    longint      address_cycle;
    longint      data_cycle;
  endclass

  class StickyRead;
    bit [5:0]  value;
    longint    address_cycle;
    longint    data_cycle;
  endclass

  // SITE REWRITE
  class RewriteResult;
    byte_queue_t payload;
    int          step;
    int          end_offset;
    bit          rejected;
    int          applied;
    string       note;
  endclass

  function automatic RewriteResult rewrite_payload(const ref byte_queue_t data, input SegmentHeader h,
                                                   input Descriptor sites[$], input int choice);
    RewriteResult r;
    int previous_end;
    int position;
    int ambiguous;
    r = new();
    r.step = 0;
    r.end_offset = 0;
    r.rejected = 0;
    r.applied = 0;
    r.note = "";
    previous_end = 0;
    position = 0;
    ambiguous = 0;
    foreach (sites[i]) begin
      Descriptor d;
      int version;
      int string_length;
      d = sites[i];
      if (d.nosite)
        continue;
      version = 0;
      if (d.versions == 2) begin
        version = (choice >> ambiguous) & 1;
        ambiguous++;
      end
      string_length = d.text_length[version];
      if (d.length < 1 || d.length > 64)
        r.note = $sformatf("site %0d: matched length %0d outside 1 to 64", i, d.length);
      else if (d.offset < previous_end)
        r.note = $sformatf("site %0d: offset %0d before the previous site's end %0d", i, d.offset, previous_end);
      else if (d.offset + d.length > h.payload_length)
        r.note = $sformatf("site %0d: ends at %0d past the payload of %0d bytes", i, d.offset + d.length,
                           h.payload_length);
      else if (!d.loaded)
        $fatal(1, "BENCH FAIL: bench error, a site uses string %0d that was never committed", d.string_index);
      else if (r.step + string_length - d.length > STEP_LIMIT || r.step + string_length - d.length < -STEP_LIMIT)
        r.note = $sformatf("site %0d: step would reach %0d", i, r.step + string_length - d.length);
      if (r.note != "") begin
        r.rejected = 1;
        break;
      end
      for (int p = position; p < d.offset; p++)
        r.payload.push_back(data[h.payload_start + p]);
      for (int k = 0; k < string_length; k++)
        r.payload.push_back(d.text[version][k]);
      position = d.offset + d.length;
      previous_end = position;
      r.step += string_length - d.length;
      r.end_offset = position;
      r.applied++;
    end
    for (int p = position; p < h.payload_length; p++)
      r.payload.push_back(data[h.payload_start + p]);
    return r;
  endfunction

  // FLOW TRACKER LOOKUP
  class TrackerResult;
    int           offset;
    bit           lost;
    bit           stale;
    flow_record_t next;
    string        rule;
  endclass

  // Several applied sites make a step even at T = 0, and the flow stepped, since a retransmit that starts between
  // them cannot be renumbered exactly. Only a SYN or the move of P leaves that state.
  function automatic TrackerResult track(flow_record_t r, bit [31:0] s, bit syn, int step, bit several_sites,
                                         bit [31:0] e, bit rejected, int payload_length);
    TrackerResult t;
    int distance;
    t = new();
    t.offset = 0;
    t.lost = 0;
    t.stale = 0;
    t.next = r;
    distance = signed32(s - r.point);
    if (syn) begin
      t.rule = several_sites ? "SYN restart with several sites" : "SYN restart";
      t.next.state = several_sites ? STATE_STEPPED : STATE_TRACKING;
      t.next.step = step;
      t.next.delta = step;
      t.next.point = (step != 0 || several_sites) ? e : s + 1 + payload_length;
      if (rejected) begin
        t.next.state = STATE_LOST;
        t.lost = 1;
        t.rule = "SYN with a rejected site";
      end
      return t;
    end
    if (r.state == STATE_EMPTY || r.state == STATE_LOST) begin
      t.rule = (r.state == STATE_EMPTY) ? "empty record" : "lost flow";
      t.lost = 1;
      return t;
    end
    if (distance >= 0) begin
      t.offset = r.delta;
      if (step != 0 || several_sites) begin
        int delta;
        delta = r.delta + step;
        if (delta > DELTA_MAX || delta < DELTA_MIN) begin
          t.rule = "delta overflow";
          t.next.state = STATE_LOST;
          t.lost = 1;
        end else begin
          t.rule = several_sites ? "step of several sites" : "step";
          t.next.state = (r.step != 0 || r.state == STATE_STEPPED || several_sites) ? STATE_STEPPED : STATE_TRACKING;
          t.next.step = step;
          t.next.delta = delta;
          t.next.point = e;
        end
      end else if (distance >= 32'h4000_0000) begin
        t.rule = "far ahead, point moves";
        t.next.state = STATE_TRACKING;
        t.next.point = s;
        t.next.step = 0;
      end else begin
        t.rule = "in order";
      end
    end else if (distance > -32'sh4000_0000) begin
      t.rule = "retransmit";
      t.offset = r.delta - r.step;
      t.stale = (r.state == STATE_STEPPED);
    end else begin
      t.rule = "older than any retransmit";
      t.offset = r.delta - r.step;
      t.stale = 1;
    end
    if (rejected) begin
      t.rule = {t.rule, ", site rejected"};
      t.next = r;
      t.next.state = STATE_LOST;
      t.lost = 1;
    end
    return t;
  endfunction

  // REVERSE PATH
  function automatic void reverse_header(flow_record_t r, bit [95:0] header_in, output bit [95:0] header_out,
                                         output bit [1:0] flags);
    bit [31:0] ack;
    bit [31:0] ack_out;
    bit [31:0] base;
    int below;
    header_out = header_in;
    flags = 0;
    ack = header_in[95:64];
    if (!header_in[52])
      return;
    if (r.state == STATE_EMPTY || r.state == STATE_LOST) begin
      flags[REV_UNTRACKED] = 1;
      return;
    end
    base = r.point + r.delta;
    below = signed32(ack - base);
    if (below >= 0) begin
      ack_out = ack - r.delta;
    end else begin
      int larger;
      larger = (r.delta > r.delta - r.step) ? r.delta : r.delta - r.step;
      ack_out = ack - larger;
      flags[REV_INEXACT] = 1;
    end
    header_out[95:64] = ack_out;
    header_out[31:16] = checksum_update32(header_in[31:16], ack, ack_out);
  endfunction

  // REFERENCE MODEL
  class TprModel;
    // strings as the string store holds them
    byte_queue_t string_text[64];
    int          string_length[64];
    bit          string_loaded[64];
    bit          commit_open;
    int          commit_index;
    byte_queue_t commit_text;
    int          commit_length;

    flow_record_t records[1024];
    bit           record_unknown[int];   // flows looked up by a segment outside the specification
    LookupEntry   versions[int][$];
    int           reverse_floor[int];    // oldest record a flow's next reverse header may use

    InputSegment    pending[$];
    InputSegment    assembling;
    bit             drop_until_start;
    DescriptorGroup groups[$];
    DescriptorGroup assembling_group;
    ExpectedSegment expected[$];
    ReverseEntry    reverse_pending[$];
    CounterEvent    pending_drop_events[$];
    int             segment_number;
    int             reverse_number;

    CounterLog      events[COUNTERS];
    CounterRead     counter_reads[$];
    StickyRead      sticky_reads[$];
    longint         sticky_clear_start[6];
    longint         sticky_clear_done[6];
    int             reads_checked;
    longint         last_counter_value[COUNTERS];

    string          failure;
    int             segments_checked;
    int             headers_checked;
    int             max_reverse_latency;
    int             verbose;
    int             outside_segments;

    function new();
      for (int i = 0; i < 64; i++) begin
        string_loaded[i] = 0;
        string_length[i] = 0;
      end
      commit_open = 0;
      segment_number = 0;
      reverse_number = 0;
      failure = "";
      segments_checked = 0;
      headers_checked = 0;
      max_reverse_latency = 0;
      reads_checked = 0;
      verbose = 0;
      outside_segments = 0;
      reset_core(0);
    endfunction

    function void fail(string message);
      if (failure == "")
        failure = message;
    endfunction

    // Core reset: datapath, pairing, tracker and counters start afresh; strings stay.
    function void reset_core(longint cycle);
      for (int f = 0; f < 1024; f++)
        records[f] = empty_record();
      versions.delete();
      record_unknown.delete();
      reverse_floor.delete();
      pending.delete();
      pending_drop_events.delete();
      assembling = null;
      drop_until_start = 1;
      groups.delete();
      assembling_group = null;
      expected.delete();
      reverse_pending.delete();
      for (int c = 0; c < COUNTERS; c++) begin
        events[c] = new();
        last_counter_value[c] = 0;
      end
      counter_reads.delete();
      sticky_reads.delete();
      for (int b = 0; b < 6; b++) begin
        sticky_clear_start[b] = cycle;
        sticky_clear_done[b] = cycle;
      end
    endfunction

    function CounterEvent add_event(int counter, longint earliest, longint latest, bit definite);
      CounterEvent e;
      e = new();
      e.counter = counter;
      e.earliest = earliest;
      e.latest = latest;
      e.definite = definite;
      events[counter].add(e);
      return e;
    endfunction

    // STRING STORE
    function void commit_begin(int index, byte_queue_t text, int length);
      commit_open = 1;
      commit_index = index;
      commit_text = text;
      commit_length = length;
    endfunction

    function void commit_end(bit applied);
      if (commit_open && applied) begin
        string_text[commit_index] = commit_text;
        string_length[commit_index] = commit_length;
        string_loaded[commit_index] = 1;
      end
      commit_open = 0;
    endfunction

    // INPUT STREAMS
    function void accept_beat(bit [511:0] data, bit [63:0] keep, bit last, bit [18:0] user, longint cycle);
      if (drop_until_start && !user[18])
        return;
      drop_until_start = 0;
      if (user[18]) begin
        if (assembling != null)
          fail("bench error: start of segment inside a segment");
        assembling = new();
        assembling.flow = user[9:0];
        assembling.tag = user[17:10];
        assembling.first_cycle = cycle;
        assembling.complete = 0;
        assembling.number = segment_number++;
        pending.push_back(assembling);
      end
      if (assembling == null) begin
        fail("bench error: beat outside a segment");
        return;
      end
      for (int i = 0; i < 64; i++)
        if (keep[i])
          assembling.data.push_back(data[8 * i +: 8]);
      if (last) begin
        assembling.complete = 1;
        assembling.last_cycle = cycle;
        void'(add_event(CNT_SEGMENTS_IN, cycle, cycle + EVENT_LAG, 1));
        assembling = null;
        advance();
      end
    endfunction

    function void accept_descriptor(int offset, int length, int string_index, int tag, bit last, bit nosite,
                                    longint cycle);
      Descriptor d;
      d = new();
      d.offset = offset;
      d.length = length;
      d.string_index = string_index;
      d.tag = tag;
      d.last = last;
      d.nosite = nosite;
      d.cycle = cycle;
      d.versions = 1;
      d.loaded = 1;
      if (!nosite) begin
        d.loaded = string_loaded[string_index];
        d.text[0] = string_text[string_index];
        d.text_length[0] = string_length[string_index];
        if (commit_open && commit_index == string_index) begin
          d.versions = 2;
          d.text[1] = commit_text;
          d.text_length[1] = commit_length;
          d.loaded = 1;
        end
      end
      if (assembling_group == null) begin
        assembling_group = new();
        assembling_group.tag = tag;
        assembling_group.complete = 0;
        assembling_group.first_cycle = cycle;
        groups.push_back(assembling_group);
      end
      assembling_group.sites.push_back(d);
      if (last) begin
        assembling_group.complete = 1;
        assembling_group = null;
      end
      advance();
    endfunction

    function void accept_reverse(bit [95:0] header, int flow, longint cycle);
      ReverseEntry r;
      r = new();
      r.header = header;
      r.flow = flow;
      r.cycle = cycle;
      r.number = reverse_number++;
      if (record_unknown.exists(flow))
        fail($sformatf("bench error: reverse header of flow %0d after a segment outside the specification", flow));
      reverse_pending.push_back(r);
    endfunction

    // PAIRING AND SEGMENT PROCESSING, in segment order
    function void advance();
      while (pending.size() > 0 && pending[0].complete) begin
        InputSegment seg;
        SegmentHeader h;
        DescriptorGroup group;
        int distance;
        bit paired;
        seg = pending[0];
        group = null;
        paired = 0;
        while (1) begin
          if (groups.size() == 0)
            return;
          distance = int'($signed(8'(groups[0].tag - seg.tag)));
          if (distance < 0) begin
            pending_drop_events.push_back(add_event(CNT_GROUPS_DROPPED, groups[0].first_cycle, NEVER, 1));
            groups.pop_front();
            continue;
          end
          break;
        end
        paired = (distance == 0);
        h = new(seg.data);
        if (paired && h.rewritable && !groups[0].complete)
          return;
        if (paired) begin
          group = groups[0];
          groups.pop_front();
        end
        process_segment(seg, h, group);
        pending.pop_front();
      end
    endfunction

    function void process_segment(InputSegment seg, SegmentHeader h, DescriptorGroup group);
      ExpectedSegment x;
      x = new();
      x.number = seg.number;
      x.flow = seg.flow;
      x.source = seg;
      x.lookup = null;
      foreach (pending_drop_events[i])
        x.events.push_back(pending_drop_events[i]);
      pending_drop_events.delete();

      // A byte count other than the IP total length puts the segment outside the specification. Its flow's record
      // is then unknown until a SYN.
      if (seg.data.size() < 4 || get16(seg.data, 2) != seg.data.size()) begin
        x.outside = 1;
        x.sites_given = (group != null) ? group.sites.size() : 0;
        x.kind = $sformatf("outside the specification, %0d bytes with IP total length %0d", seg.data.size(),
                           (seg.data.size() < 4) ? 0 : get16(seg.data, 2));
        record_unknown[seg.flow] = 1;
        outside_segments++;
        expected.push_back(x);
        return;
      end
      if (h.rewritable && record_unknown.exists(seg.flow)) begin
        if (!h.syn)
          fail($sformatf("bench error: flow %0d looked up after a segment outside the specification", seg.flow));
        record_unknown.delete(seg.flow);
      end

      if (!h.rewritable) begin
        ExpectedAlternative a;
        a = new();
        a.data = seg.data;
        a.flags = 0;
        a.flags[FLAG_PASSTHROUGH] = 1;
        a.flags[FLAG_UNPAIRED] = (group == null);
        a.sites_applied = 0;
        x.kind = $sformatf("pass-through (%s)", h.reason);
        x.alternatives.push_back(a);
      end else begin
        Descriptor sites[$];
        int ambiguous;
        flow_record_t prior;
        flow_record_t after;
        bit uncertain;
        if (group != null)
          sites = group.sites;
        ambiguous = 0;
        foreach (sites[i])
          if (sites[i].versions == 2)
            ambiguous++;
        if (ambiguous > 6)
          fail("bench error: more than 6 sites meet a string commit in one segment");
        prior = records[seg.flow];
        x.record_before = prior;
        uncertain = 0;
        if (versions.exists(seg.flow) && versions[seg.flow].size() > 0 && versions[seg.flow][$].uncertain && !h.syn)
          fail($sformatf("bench error: flow %0d looked up after an ambiguous step", seg.flow));
        for (int choice = 0; choice < (1 << ambiguous); choice++) begin
          RewriteResult w;
          TrackerResult t;
          ExpectedAlternative a;
          bit [31:0] e;
          w = rewrite_payload(seg.data, h, sites, choice);
          e = h.seq + h.syn + w.end_offset;
          t = track(prior, h.seq, h.syn, w.step, w.applied > 1, e, w.rejected, h.payload_length);
          a = new();
          a.data = build_rewritten(seg.data, h, w, t.offset);
          a.flags = 0;
          a.flags[FLAG_LOST] = t.lost;
          a.flags[FLAG_STALE] = t.stale;
          a.flags[FLAG_UNPAIRED] = (group == null);
          a.flags[FLAG_REJECTED] = w.rejected;
          a.offset = t.offset;
          a.step = w.step;
          a.sites_applied = w.applied;
          x.alternatives.push_back(a);
          if (choice == 0) begin
            after = t.next;
            x.kind = $sformatf("rewritten, %0d site(s) applied, step %0d, offset %0d, %s%s%s", w.applied, w.step,
                               t.offset, t.rule, (group == null) ? ", unpaired" : "",
                               w.rejected ? {", ", w.note} : "");
          end else if (!same_record(after, t.next)) begin
            uncertain = 1;
          end
        end
        records[seg.flow] = after;
        x.lookup = new();
        x.lookup.record = after;
        x.lookup.last_in = seg.last_cycle;
        x.lookup.first_out = -1;
        x.lookup.uncertain = uncertain;
        versions[seg.flow].push_back(x.lookup);
        if (verbose > 1)
          $display("[model] segment %0d flow %0d: %s; record %s -> %s", seg.number, seg.flow, x.kind,
                   record_text(prior), record_text(after));
      end
      expected.push_back(x);
    endfunction

    function byte_queue_t build_rewritten(const ref byte_queue_t data, input SegmentHeader h,
                                          input RewriteResult w, input int offset);
      byte_queue_t out;
      bit [15:0] new_total;
      for (int i = 0; i < h.payload_start; i++)
        out.push_back(data[i]);
      foreach (w.payload[i])
        out.push_back(w.payload[i]);
      new_total = 16'(h.total + w.step);
      put16(out, 2, new_total);
      put16(out, 10, checksum_update16(get16(data, 10), 16'(h.total), new_total));
      put32(out, h.ihl_bytes + 4, h.seq + offset);
      put16(out, h.ihl_bytes + 16, tcp_checksum(out, h.ihl_bytes));
      return out;
    endfunction

    // FORWARD OUTPUT CHECK, one whole segment
    function void check_segment(byte_queue_t data, int flow, bit [4:0] flags, longint first_cycle,
                                longint last_cycle);
      ExpectedSegment x;
      int match;
      advance();
      if (expected.size() == 0) begin
        fail($sformatf("fwd_out sent a segment of %0d bytes, flow %0d, flags %05b, that no input explains",
                       data.size(), flow, flags));
        return;
      end
      x = expected[0];
      if (x.outside) begin
        expected.pop_front();
        count_outside(x, flags, last_cycle);
        if (verbose > 0)
          $display("[check] segment %0d flow %0d, %0d bytes: %s", x.number, flow, data.size(), x.kind);
        return;
      end
      if (flow != x.flow) begin
        fail($sformatf("segment %0d: fwd_out flow %0d, expected %0d (%s)", x.number, flow, x.flow, x.kind));
        return;
      end
      match = -1;
      foreach (x.alternatives[i]) begin
        ExpectedAlternative a;
        a = x.alternatives[i];
        if (a.data.size() == data.size() && a.data == data && a.flags == flags) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        fail(describe_mismatch(x, data, flags));
        return;
      end
      expected.pop_front();
      segments_checked++;
      if (x.lookup != null)
        x.lookup.first_out = first_cycle;
      foreach (x.events[i])
        if (x.events[i].latest == NEVER)
          x.events[i].latest = last_cycle + EVENT_LAG;
      count_segment(x, x.alternatives[match], flags, last_cycle);
      if (verbose > 0)
        $display("[check] segment %0d flow %0d, %0d bytes: %s", x.number, flow, data.size(), x.kind);
    endfunction

    function void count_segment(ExpectedSegment x, ExpectedAlternative a, bit [4:0] flags, longint last_cycle);
      longint earliest;
      int fewest;
      int most;
      int counter_of_flag[5] = '{CNT_FLOW_LOST, CNT_STALE, CNT_UNPAIRED, CNT_PASSTHROUGH, CNT_SITES_REJECTED};
      earliest = x.source.first_cycle;
      void'(add_event(CNT_SEGMENTS_OUT, last_cycle, last_cycle + EVENT_LAG, 1));
      for (int f = 0; f < 5; f++)
        if (flags[f])
          void'(add_event(counter_of_flag[f], last_cycle, last_cycle + EVENT_LAG, 1));
      fewest = a.sites_applied;
      most = a.sites_applied;
      foreach (x.alternatives[i]) begin
        if (x.alternatives[i].sites_applied < fewest)
          fewest = x.alternatives[i].sites_applied;
        if (x.alternatives[i].sites_applied > most)
          most = x.alternatives[i].sites_applied;
      end
      for (int i = 0; i < most; i++)
        void'(add_event(CNT_SITES_APPLIED, earliest, last_cycle + EVENT_LAG, i < fewest));
    endfunction

    // Counters follow the flags that the segment left with. Its sites may or may not have been applied.
    function void count_outside(ExpectedSegment x, bit [4:0] flags, longint last_cycle);
      ExpectedAlternative a;
      a = new();
      a.sites_applied = 0;
      foreach (x.events[i])
        if (x.events[i].latest == NEVER)
          x.events[i].latest = last_cycle + EVENT_LAG;
      count_segment(x, a, flags, last_cycle);
      for (int i = 0; i < x.sites_given; i++)
        void'(add_event(CNT_SITES_APPLIED, x.source.first_cycle, last_cycle + EVENT_LAG, 0));
    endfunction

    function string describe_mismatch(ExpectedSegment x, byte_queue_t data, bit [4:0] flags);
      ExpectedAlternative a;
      string s;
      int first;
      a = x.alternatives[0];
      s = $sformatf("segment %0d flow %0d (%s): ", x.number, x.flow, x.kind);
      if (a.flags != flags)
        s = {s, $sformatf("flags [15:11] %05b, expected %05b; ", flags, a.flags)};
      if (data.size() != a.data.size())
        s = {s, $sformatf("%0d bytes, expected %0d; ", data.size(), a.data.size())};
      first = -1;
      for (int i = 0; i < data.size() && i < a.data.size(); i++)
        if (data[i] != a.data[i]) begin
          first = i;
          break;
        end
      if (first >= 0) begin
        s = {s, $sformatf("first byte difference at byte %0d (beat %0d lane %0d): 0x%02h, expected 0x%02h", first,
                          first / 64, first % 64, data[first], a.data[first])};
        s = {s, field_name(x, first)};
      end
      if (x.alternatives.size() > 1)
        s = {s, $sformatf(" (%0d alternatives tried)", x.alternatives.size())};
      if (x.lookup != null)
        s = {s, $sformatf("; record before %s", record_text(x.record_before))};
      return s;
    endfunction

    function string field_name(ExpectedSegment x, int at);
      SegmentHeader h;
      h = new(x.source.data);
      if (at == 2 || at == 3)
        return " in the IP total length";
      if (at == 10 || at == 11)
        return " in the IP header checksum";
      if (!h.rewritable)
        return "";
      if (at >= h.ihl_bytes + 4 && at < h.ihl_bytes + 8)
        return " in the sequence number";
      if (at == h.ihl_bytes + 16 || at == h.ihl_bytes + 17)
        return " in the TCP checksum";
      if (at >= h.payload_start)
        return $sformatf(" at payload byte %0d", at - h.payload_start);
      return " in the headers";
    endfunction

    // A segment cut by a core reset: what left must be the start of what was due.
    function void check_cut_segment(byte_queue_t data, int flow);
      byte_queue_t due;
      if (data.size() == 0)
        return;
      advance();
      if (expected.size() > 0 && expected[0].outside) begin
        return;
      end else if (expected.size() > 0) begin
        if (flow != expected[0].flow) begin
          fail($sformatf("cut segment on flow %0d, expected flow %0d", flow, expected[0].flow));
          return;
        end
        foreach (expected[0].alternatives[k]) begin
          due = expected[0].alternatives[k].data;
          if (prefix_of(data, due))
            return;
        end
        fail($sformatf("segment %0d cut by the core reset: its %0d bytes that left are not the start of %s",
                       expected[0].number, data.size(), expected[0].kind));
      end else if (pending.size() > 0) begin
        due = pending[0].data;
        if (!prefix_of(data, due))
          fail($sformatf("segment %0d cut by the core reset: its %0d bytes that left are not its input",
                         pending[0].number, data.size()));
      end else begin
        fail($sformatf("fwd_out sent %0d bytes of flow %0d before the core reset that no input explains",
                       data.size(), flow));
      end
    endfunction

    function bit prefix_of(byte_queue_t part, byte_queue_t whole);
      if (part.size() > whole.size())
        return 0;
      foreach (part[i])
        if (part[i] != whole[i])
          return 0;
      return 1;
    endfunction

    // REVERSE OUTPUT CHECK
    function void check_reverse(bit [95:0] header, int flow, bit [1:0] flags, longint cycle, output int latency,
                                output bit inexact);
      ReverseEntry r;
      int definite;
      int possible;
      int count;
      bit matched;
      bit [95:0] due_header;
      bit [1:0] due_flags;
      string tried;
      latency = 0;
      inexact = flags[REV_INEXACT];
      advance();
      if (reverse_pending.size() == 0) begin
        fail($sformatf("rev_out sent a header for flow %0d that no rev_in header explains", flow));
        return;
      end
      r = reverse_pending.pop_front();
      latency = int'(cycle - r.cycle);
      if (latency > max_reverse_latency)
        max_reverse_latency = latency;
      if (flow != r.flow) begin
        fail($sformatf("reverse header %0d: rev_out_flow %0d, expected %0d", r.number, flow, r.flow));
        return;
      end
      count = versions.exists(flow) ? versions[flow].size() : 0;
      definite = 0;
      while (definite < count && versions[flow][definite].first_out >= 0 &&
             versions[flow][definite].first_out <= r.cycle)
        definite++;
      possible = definite;
      while (possible < count && versions[flow][possible].last_in < cycle)
        possible++;

      // Reverse reads are made in acceptance order and each sees every update written up to its own cycle, so a
      // header never uses an older record than an earlier header of its flow, even where the port rule allows both.
      if (reverse_floor.exists(flow) && reverse_floor[flow] > definite)
        definite = reverse_floor[flow];
      matched = 0;
      tried = "";
      for (int v = definite; v <= possible; v++) begin
        flow_record_t rec;
        rec = (v == 0) ? empty_record() : versions[flow][v - 1].record;
        if (v > 0 && versions[flow][v - 1].uncertain)
          fail($sformatf("bench error: reverse header of flow %0d meets an ambiguous record", flow));
        reverse_header(rec, r.header, due_header, due_flags);
        if (due_header == header && due_flags == flags) begin
          matched = 1;
          reverse_floor[flow] = v;
          break;
        end
        tried = {tried, $sformatf("\n    record %s gives ack 0x%08h checksum 0x%04h flags %02b", record_text(rec),
                                  due_header[95:64], due_header[31:16], due_flags)};
      end
      if (!matched) begin
        string notes;
        notes = "";
        if (header[63:32] != r.header[63:32] || header[15:0] != r.header[15:0])
          notes = " (other header bytes changed)";
        if (reverse_floor.exists(flow) && reverse_floor[flow] == definite && definite > 0)
          notes = {notes, $sformatf(" (an earlier header used record %0d of the flow)", definite)};
        fail($sformatf("reverse header %0d flow %0d: rev_out ack 0x%08h checksum 0x%04h flags %02b for ack 0x%08h checksum 0x%04h%s%s",
                       r.number, flow, header[95:64], header[31:16], flags, r.header[95:64], r.header[31:16], notes,
                       tried));
        return;
      end
      headers_checked++;
      void'(add_event(CNT_REV_HEADERS, r.cycle, cycle + EVENT_LAG, 1));
      if (flags[REV_INEXACT])
        void'(add_event(CNT_REV_INEXACT, r.cycle, cycle + EVENT_LAG, 1));
    endfunction

    // COUNTER AND STATUS READS, judged once every event before them is known
    function void note_counter_read(int counter, bit [31:0] value, longint address_cycle, longint data_cycle);
      CounterRead c;
      c = new();
      c.counter = counter;
      c.value = value;
      c.address_cycle = address_cycle;
      c.data_cycle = data_cycle;
      counter_reads.push_back(c);
    endfunction

    function void note_sticky_read(bit [5:0] value, longint address_cycle, longint data_cycle);
      StickyRead s;
      s = new();
      s.value = value;
      s.address_cycle = address_cycle;
      s.data_cycle = data_cycle;
      sticky_reads.push_back(s);
    endfunction

    function void note_sticky_clear(bit [5:0] bits, longint write_cycle, longint response_cycle);
      for (int b = 0; b < 6; b++)
        if (bits[b]) begin
          sticky_clear_start[b] = write_cycle;
          sticky_clear_done[b] = response_cycle + EVENT_LAG;
        end
    endfunction

    function void counter_bounds(int counter, longint address_cycle, longint data_cycle, output longint low,
                                 output longint high);
      low = 0;
      high = 0;
      for (int i = 0; i < events[counter].items.size(); i++) begin
        CounterEvent e;
        e = events[counter].items[i];
        if (e.definite && e.latest < address_cycle)
          low++;
        if (e.earliest <= data_cycle)
          high++;
      end
    endfunction

    function void judge_reads(string names[COUNTERS]);
      int sticky_counter[6] = '{CNT_FLOW_LOST, CNT_UNPAIRED, CNT_PASSTHROUGH, CNT_STALE, CNT_SITES_REJECTED,
                                CNT_GROUPS_DROPPED};
      advance();
      foreach (counter_reads[i]) begin
        CounterRead c;
        longint low;
        longint high;
        c = counter_reads[i];
        counter_bounds(c.counter, c.address_cycle, c.data_cycle, low, high);
        if (longint'(c.value) < low || longint'(c.value) > high)
          fail($sformatf("%s read %0d at cycle %0d, expected %0d%s", names[c.counter], c.value, c.data_cycle, low,
                         (high != low) ? $sformatf(" to %0d", high) : ""));
        if (c.value < last_counter_value[c.counter])
          fail($sformatf("%s read %0d at cycle %0d after %0d", names[c.counter], c.value, c.data_cycle,
                         last_counter_value[c.counter]));
        last_counter_value[c.counter] = c.value;
        reads_checked++;
      end
      counter_reads.delete();
      foreach (sticky_reads[i]) begin
        StickyRead s;
        s = sticky_reads[i];
        for (int b = 0; b < 6; b++) begin
          bit must;
          bit may;
          must = 0;
          may = 0;
          for (int k = 0; k < events[sticky_counter[b]].items.size(); k++) begin
            CounterEvent e;
            e = events[sticky_counter[b]].items[k];
            if (e.definite && e.earliest > sticky_clear_done[b] && e.latest < s.address_cycle)
              must = 1;
            if (e.latest >= sticky_clear_start[b] && e.earliest <= s.data_cycle)
              may = 1;
          end
          if (must && !s.value[b])
            fail($sformatf("IRQ_STATUS bit %0d read 0 at cycle %0d after its event", b, s.data_cycle));
          if (!may && s.value[b])
            fail($sformatf("IRQ_STATUS bit %0d read 1 at cycle %0d with no event since it was cleared", b,
                           s.data_cycle));
        end
        reads_checked++;
      end
      sticky_reads.delete();
    endfunction

    function bit idle();
      advance();
      return pending.size() == 0 && expected.size() == 0 && reverse_pending.size() == 0;
    endfunction

    function string backlog();
      return $sformatf("%0d input segment(s) unprocessed, %0d segment(s) due on fwd_out, %0d header(s) due on rev_out, %0d group(s) queued",
                       pending.size(), expected.size(), reverse_pending.size(), groups.size());
    endfunction

    function flow_record_t record_of(int flow);
      return records[flow];
    endfunction
  endclass

endpackage
