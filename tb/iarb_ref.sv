package iarb_ref_pkg;

  // slot kinds on flit_fmt
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_REQ = 2'd1;
  localparam logic [1:0] KIND_RWD = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  localparam int CREDIT_MAX = 255;

  // ring register map
  localparam int REG_ID = 0;
  localparam int REG_STARVE_BOUND = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_CTRL = 3;
  localparam int REG_FLIT_COUNT0 = 4;
  localparam int REG_FLIT_COUNT3 = 7;
  localparam int REG_REVISION = 8;
  localparam logic [7:0] ID_VALUE = 8'h4D;
  localparam logic [7:0] STARVE_BOUND_RESET = 8'd16;
  localparam logic [7:0] REVISION_VALUE = 8'h01;

  typedef struct {
    int unsigned id;
    int channel;
    logic [95:0] header;
    logic [255:0] beat0;
    logic [255:0] beat1;
    bit write;
    bit tc;
    bit fence;
    logic [11:0] hash;
    longint accept_cycle;
    longint enqueue_cycle;
    bit complete;
    bit sent;
    bit dropped;
    longint sent_cycle;
  } request_t;

  function automatic logic [11:0] line_hash(logic [45:0] line);
    return line[11:0] ^ line[23:12] ^ line[35:24] ^ {2'b00, line[45:36]};
  endfunction

  function automatic logic [45:0] header_line(logic [95:0] header);
    return header[48:3];
  endfunction

  // the bench keeps a unique tag in the opaque field
  function automatic int unsigned header_tag(logic [95:0] header);
    return int'(header[95:72]);
  endfunction

  function automatic int queue_of(bit write, bit tc);
    return write ? (tc ? 3 : 2) : (tc ? 1 : 0);
  endfunction

  // older must leave before younger on one channel
  function automatic bit forced_order(request_t older, request_t younger);
    if (older.fence || younger.fence)
      return 1'b1;
    return older.hash == younger.hash && (older.write || younger.write);
  endfunction

  class iarb_ref;
    request_t requests[int unsigned];
    int unsigned open_ids[4][$];
    int unsigned beat_pending[4];
    int unsigned owed_data[$];
    int unsigned grant_log[$];

    // credit bounds since the last core reset
    int credit_req;
    int credit_rwd;
    longint given_req;
    longint given_rwd;
    longint sent_reads;
    longint sent_writes;
    longint accepted_reads;
    longint accepted_writes;
    longint flits;
    longint data_flits;
    longint header_flits;
    longint headers;
    bit overflow_req;
    bit overflow_rwd;

    // check counters for the summary
    longint free_pairs_seen;
    longint channel_passes;

    function new();
      reset_state();
      free_pairs_seen = 0;
      channel_passes = 0;
    endfunction

    function void reset_state();
      foreach (open_ids[c]) begin
        for (int i = 0; i < open_ids[c].size(); i++)
          if (requests.exists(open_ids[c][i]))
            requests[open_ids[c][i]].dropped = 1'b1;
        open_ids[c].delete();
        beat_pending[c] = 0;
      end
      foreach (owed_data[i])
        requests[owed_data[i]].dropped = 1'b1;
      owed_data.delete();
      credit_req = 0;
      credit_rwd = 0;
      given_req = 0;
      given_rwd = 0;
      sent_reads = 0;
      sent_writes = 0;
      accepted_reads = 0;
      accepted_writes = 0;
      flits = 0;
      data_flits = 0;
      header_flits = 0;
      headers = 0;
      overflow_req = 1'b0;
      overflow_rwd = 1'b0;
    endfunction

    // core reset drops everything in flight on both sides
    function void core_reset();
      reset_state();
    endfunction

    function int open_count();
      int total = 0;
      foreach (open_ids[c])
        total += open_ids[c].size();
      return total;
    endfunction

    function int open_of_kind(bit write);
      int total = 0;
      foreach (open_ids[c])
        for (int i = 0; i < open_ids[c].size(); i++)
          if (requests[open_ids[c][i]].write == write)
            total++;
      return total;
    endfunction

    // something the link could be offered
    function bit sendable();
      if (owed_data.size() != 0)
        return 1'b1;
      foreach (open_ids[c])
        for (int i = 0; i < open_ids[c].size(); i++)
          if (requests[open_ids[c][i]].complete)
            return 1'b1;
      return 1'b0;
    endfunction

    function bit idle();
      return open_count() == 0 && owed_data.size() == 0;
    endfunction

    function bit mid_write(int channel);
      return beat_pending[channel] != 0;
    endfunction

    // credits counted at an edge where crd_ready was 1
    function void credits(int req_count, int rwd_count);
      given_req += req_count;
      given_rwd += rwd_count;
      if (credit_req + req_count > CREDIT_MAX)
        overflow_req = 1'b1;
      if (credit_rwd + rwd_count > CREDIT_MAX)
        overflow_rwd = 1'b1;
      credit_req = credit_req + req_count > CREDIT_MAX ? CREDIT_MAX : credit_req + req_count;
      credit_rwd = credit_rwd + rwd_count > CREDIT_MAX ? CREDIT_MAX : credit_rwd + rwd_count;
    endfunction

    // a transfer seen on channel at an edge
    function string transfer(int channel, logic [95:0] header, logic [255:0] data, longint cycle);
      request_t entry;
      int unsigned id;
      if (beat_pending[channel] != 0) begin
        id = beat_pending[channel];
        requests[id].beat1 = data;
        requests[id].complete = 1'b1;
        requests[id].enqueue_cycle = cycle;
        beat_pending[channel] = 0;
        return "";
      end
      id = header_tag(header);
      if (id == 0 || requests.exists(id))
        return $sformatf("bench reused tag %0d on channel %0d", id, channel);
      entry.id = id;
      entry.channel = channel;
      entry.header = header;
      entry.beat0 = data;
      entry.beat1 = '0;
      entry.write = header[0];
      entry.tc = header[1];
      entry.fence = header[2];
      entry.hash = line_hash(header_line(header));
      entry.accept_cycle = cycle;
      entry.enqueue_cycle = cycle;
      entry.complete = !header[0];
      entry.sent = 1'b0;
      entry.dropped = 1'b0;
      entry.sent_cycle = -1;
      requests[id] = entry;
      open_ids[channel].push_back(id);
      if (entry.write) begin
        beat_pending[channel] = id;
        accepted_writes++;
      end else begin
        accepted_reads++;
      end
      return "";
    endfunction

    // one header taken from a slot, checked against every rule that names it
    function string take_header(logic [95:0] header, logic [1:0] kind, longint cycle);
      int unsigned id;
      int channel;
      int position;
      request_t entry;
      id = header_tag(header);
      if (!requests.exists(id))
        return $sformatf("header %h matches no request sent", header);
      entry = requests[id];
      if (entry.dropped)
        return $sformatf("request %0d was dropped by a core reset but is sent at cycle %0d", id, cycle);
      if (entry.sent)
        return $sformatf("request %0d sent twice (first at cycle %0d)", id, entry.sent_cycle);
      if (entry.header !== header)
        return $sformatf("request %0d header changed: expected %h seen %h", id, entry.header, header);
      if (!entry.complete)
        return $sformatf("write %0d sent before its beat 1 was accepted", id);
      if (kind != (entry.write ? KIND_RWD : KIND_REQ))
        return $sformatf("request %0d slot kind %0d, expected %0d", id, kind, entry.write ? KIND_RWD : KIND_REQ);
      channel = entry.channel;
      position = -1;
      for (int i = 0; i < open_ids[channel].size(); i++)
        if (open_ids[channel][i] == id)
          position = i;
      if (position < 0)
        return $sformatf("request %0d not open on channel %0d", id, channel);
      for (int i = 0; i < position; i++) begin
        request_t older;
        older = requests[open_ids[channel][i]];
        if (forced_order(older, entry))
          return $sformatf("request %0d (line %h write %0b fence %0b) passed older request %0d (line %h write %0b fence %0b) on channel %0d",
                           id, header_line(entry.header), entry.write, entry.fence,
                           older.id, header_line(older.header), older.write, older.fence, channel);
        if (older.hash == entry.hash)
          free_pairs_seen++;
        channel_passes++;
      end
      if (entry.write) begin
        if (credit_rwd <= 0)
          return $sformatf("write %0d sent without an RwD credit (%0d given since reset, %0d writes sent)", id, given_rwd, sent_writes);
        credit_rwd--;
        sent_writes++;
      end else begin
        if (credit_req <= 0)
          return $sformatf("read %0d sent without a Req credit (%0d given since reset, %0d reads sent)", id, given_req, sent_reads);
        credit_req--;
        sent_reads++;
      end
      open_ids[channel].delete(position);
      requests[id].sent = 1'b1;
      requests[id].sent_cycle = cycle;
      grant_log.push_back(id);
      headers++;
      return "";
    endfunction

    // a flit taken by the link
    function string flit(logic [511:0] data, logic [7:0] format, longint cycle);
      string message;
      int unsigned writes_here[$];
      int used;
      flits++;
      if (owed_data.size() != 0) begin
        int unsigned id;
        id = owed_data.pop_front();
        data_flits++;
        if (format !== 8'hFF)
          return $sformatf("data flit of write %0d expected, flit_fmt %h", id, format);
        if (data[255:0] !== requests[id].beat0)
          return $sformatf("data flit of write %0d: beat 0 differs (slots 0-1 %h, expected %h)", id, data[255:0], requests[id].beat0);
        if (data[511:256] !== requests[id].beat1)
          return $sformatf("data flit of write %0d: beat 1 differs (slots 2-3 %h, expected %h)", id, data[511:256], requests[id].beat1);
        return "";
      end
      header_flits++;
      used = 0;
      for (int s = 0; s < 4; s++) begin
        logic [1:0] kind;
        logic [127:0] slot;
        kind = format[2*s +: 2];
        slot = data[128*s +: 128];
        if (kind === KIND_EMPTY) begin
          if (slot !== '0)
            return $sformatf("empty slot %0d not zero: %h", s, slot);
          continue;
        end
        if (kind === KIND_DATA)
          return $sformatf("data slot %0d in a header flit (fmt %h) with no data owed", s, format);
        if (used != s)
          return $sformatf("header in slot %0d after an empty slot (fmt %h)", s, format);
        if (slot[127:96] !== '0)
          return $sformatf("header slot %0d upper bits not zero: %h", s, slot[127:96]);
        message = take_header(slot[95:0], kind, cycle);
        if (message != "")
          return $sformatf("slot %0d: %s", s, message);
        if (kind == KIND_RWD)
          writes_here.push_back(header_tag(slot[95:0]));
        used++;
      end
      if (used == 0)
        return $sformatf("flit with no header and no data owed (fmt %h)", format);
      foreach (writes_here[i])
        owed_data.push_back(writes_here[i]);
      return "";
    endfunction

    // grant order among prefilled queue heads, all eligible from one cycle on
    function void predict_grants(int unsigned ids[$], int bound, ref int unsigned order[$]);
      int unsigned queues[4][$];
      int rank[int unsigned];
      int passed[4];
      order.delete();
      foreach (ids[i]) begin
        rank[ids[i]] = i;
        queues[queue_of(requests[ids[i]].write, requests[ids[i]].tc)].push_back(ids[i]);
      end
      foreach (passed[q])
        passed[q] = 0;
      forever begin
        int pick;
        int best;
        pick = -1;
        if (bound > 0) begin
          best = -1;
          for (int q = 0; q < 4; q++)
            if (queues[q].size() != 0 && passed[q] >= bound && passed[q] > best) begin
              best = passed[q];
              pick = q;
            end
        end
        if (pick < 0)
          for (int q = 0; q < 4; q++)
            if (queues[q].size() != 0 && (pick < 0 || rank[queues[q][0]] < rank[queues[pick][0]]))
              pick = q;
        if (pick < 0)
          break;
        for (int q = 0; q < 4; q++)
          if (q != pick && queues[q].size() != 0 && passed[q] < 255)
            passed[q]++;
        passed[pick] = 0;
        order.push_back(queues[pick].pop_front());
      end
    endfunction

    // Prefilled queues with dependencies. A head whose last dependency was granted in the grant
    // just before may not be eligible yet (its release can take a cycle); one whose dependencies
    // were all granted earlier is eligible. Without the starvation rule the oldest eligible head
    // must win; with it, no eligible head may be passed over more than bound + 3 times.
    function string check_grant_choices(int unsigned ids[$], int unsigned observed[$], int bound);
      int unsigned queues[4][$];
      int rank[int unsigned];
      int granted_at[int unsigned];
      int passed[4];
      foreach (ids[i]) begin
        rank[ids[i]] = i;
        granted_at[ids[i]] = -1;
        queues[queue_of(requests[ids[i]].write, requests[ids[i]].tc)].push_back(ids[i]);
      end
      foreach (passed[q])
        passed[q] = 0;
      foreach (observed[k]) begin
        int state[4];
        int pick;
        if (!rank.exists(observed[k]))
          return $sformatf("grant %0d is request %0d, which was not prefilled", k, observed[k]);
        pick = queue_of(requests[observed[k]].write, requests[observed[k]].tc);
        if (queues[pick].size() == 0 || queues[pick][0] != observed[k])
          return $sformatf("grant %0d is request %0d, not the head of queue %0d", k, observed[k], pick);

        // 0 empty or blocked, 1 possibly eligible, 2 eligible
        for (int q = 0; q < 4; q++) begin
          state[q] = queues[q].size() == 0 ? 0 : 2;
          if (state[q] != 0)
            foreach (ids[i])
              if (rank[ids[i]] < rank[queues[q][0]] && requests[ids[i]].channel == requests[queues[q][0]].channel &&
                  forced_order(requests[ids[i]], requests[queues[q][0]])) begin
                if (granted_at[ids[i]] < 0)
                  state[q] = 0;
                else if (granted_at[ids[i]] == k - 1 && state[q] == 2)
                  state[q] = 1;
              end
        end
        if (state[pick] == 0)
          return $sformatf("grant %0d: queue %0d head %0d granted while it still depends on an older request", k, pick, observed[k]);
        if (bound == 0 || bound == 255)
          for (int q = 0; q < 4; q++)
            if (q != pick && state[q] == 2 && rank[queues[q][0]] < rank[observed[k]])
              return $sformatf("grant %0d went to queue %0d though the head of queue %0d was older and depended on nothing",
                               k, pick, q);
        for (int q = 0; q < 4; q++)
          if (q != pick && state[q] == 2) begin
            passed[q]++;
            if (bound > 0 && passed[q] > bound + 3)
              return $sformatf("grant %0d: the head of queue %0d was eligible and passed over %0d times", k, q, passed[q]);
          end
        passed[pick] = 0;
        granted_at[observed[k]] = k;
        void'(queues[pick].pop_front());
      end
      return "";
    endfunction
  endclass

  // ring node seen at its pins, one call per ring_clk edge
  typedef struct {
    bit valid;
    logic [7:0] data;
    int position;
    bit broken;
    bit must;
    bit early;
    logic [7:0] command;
    realtime command_time;
  } ring_byte_t;

  typedef struct {
    int register;
    logic [7:0] value;
    longint edges;
    realtime command_time;
    realtime value_time;
  } ring_read_t;

  // CTRL write performed by the node, its data byte sampled a ring cycle after command_time
  typedef struct {
    bit value;
    realtime command_time;
  } ctrl_write_t;

  class iarb_ring_ref;
    int node;
    longint edges;
    int since_release;
    ring_byte_t early;
    ring_byte_t late;
    bit frame_open;
    int frame_position;
    bit frame_broken;
    bit frame_must;
    bit frame_early;
    logic [7:0] frame_command;
    realtime frame_command_time;
    bit first_forwarded;
    logic [7:0] starve_bound_allowed[$];
    bit ctrl;
    ctrl_write_t ctrl_writes[$];
    ring_read_t reads[$];
    longint frames_forwarded;
    longint frames_dropped;
    longint foreign_frames;
    longint long_frames;

    function new(int node_id);
      node = node_id;
      edges = 0;
      since_release = 0;
      frame_open = 1'b0;
      frame_position = 0;
      frame_broken = 1'b1;
      frame_must = 1'b0;
      frame_early = 1'b0;
      frame_command = '0;
      frame_command_time = 0;
      first_forwarded = 1'b0;
      early = idle_byte();
      late = idle_byte();
      starve_bound_allowed.push_back(STARVE_BOUND_RESET);
      ctrl = 1'b0;
      frames_forwarded = 0;
      frames_dropped = 0;
      foreign_frames = 0;
      long_frames = 0;
    endfunction

    function ring_byte_t idle_byte();
      ring_byte_t b;
      b.valid = 1'b0;
      b.data = 8'h00;
      b.position = 0;
      b.broken = 1'b1;
      b.must = 1'b0;
      b.early = 1'b0;
      b.command = 8'h00;
      b.command_time = 0;
      return b;
    endfunction

    function bit starve_bound_known(output logic [7:0] value);
      value = starve_bound_allowed[0];
      return starve_bound_allowed.size() == 1;
    endfunction

    function bit ours(logic [7:0] command);
      return command[6:4] == node[2:0];
    endfunction

    // sample at one edge: reset seen low since the last edge, input, output
    function string step(bit reset_low, bit in_valid, logic [7:0] in_data,
                         bit out_valid, logic [7:0] out_data, realtime now);
      ring_byte_t incoming;
      string message;
      edges++;

      // reset: outputs gated, everything in flight lost, registers to reset values
      if (reset_low) begin
        since_release = 0;
        starve_bound_allowed.delete();
        starve_bound_allowed.push_back(STARVE_BOUND_RESET);
        ctrl = 1'b0;
        early = idle_byte();
        late = idle_byte();
        frame_open = in_valid;
        frame_broken = 1'b1;
        frame_must = 1'b0;
        if (out_valid !== 1'b0)
          return $sformatf("ring_out_valid %b at ring edge %0d while the ring is in reset", out_valid, edges);
        return "";
      end
      if (since_release < 1000)
        since_release++;

      // classify the incoming byte; frames from the fifth edge after release must be taken,
      // and frames up to the third must be dropped
      incoming = idle_byte();
      incoming.valid = in_valid;
      incoming.data = in_data;
      if (in_valid) begin
        if (!frame_open) begin
          frame_open = 1'b1;
          frame_position = 0;
          frame_broken = 1'b0;
          frame_must = since_release >= 4;
          frame_early = since_release <= 2;
          frame_command = in_data;
          frame_command_time = now;
        end else begin
          frame_position++;
        end
        incoming.position = frame_position;
        incoming.broken = frame_broken;
        incoming.must = frame_must;
        incoming.early = frame_early;
        incoming.command = frame_command;
        incoming.command_time = frame_command_time;
      end

      message = check_output(late, early, incoming, out_valid, out_data, now);

      // frame end and register writes
      if (in_valid && frame_open && !frame_broken && frame_position == 2)
        long_frames++;
      if (!in_valid) begin
        if (frame_open && !frame_broken && frame_position == 1 && (frame_must || first_forwarded))
          if (frame_command[7] && ours(frame_command) && frame_command[3:0] == REG_STARVE_BOUND) begin
            starve_bound_allowed.delete();
            starve_bound_allowed.push_back(early.data);
          end else if (frame_command[7] && ours(frame_command) && frame_command[3:0] == REG_CTRL) begin
            ctrl_write_t performed;
            ctrl = early.data[0];
            performed.value = early.data[0];
            performed.command_time = frame_command_time;
            ctrl_writes.push_back(performed);
          end
        frame_open = 1'b0;
        frame_broken = 1'b0;
      end
      late = early;
      early = incoming;
      return message;
    endfunction

    function string check_output(ring_byte_t leaving, ring_byte_t next, ring_byte_t after,
                                 bit out_valid, logic [7:0] out_data, realtime now);
      bit allowed_on;
      bit allowed_off;
      logic [7:0] expected;
      int register;
      if ($isunknown(out_valid))
        return "ring_out_valid unknown";
      if (!leaving.valid || leaving.broken) begin
        if (out_valid)
          return $sformatf("ring_out_valid at ring edge %0d with nothing to forward (data %h)", edges, out_data);
        return "";
      end

      // one byte: dropped; two: forwarded; longer: the command byte alone
      allowed_on = 1'b0;
      allowed_off = 1'b0;
      if (leaving.position == 0) begin
        if (!next.valid) begin
          allowed_off = 1'b1;
        end else begin
          allowed_on = !leaving.early;
          allowed_off = !leaving.must;
        end
      end else if (leaving.position == 1) begin
        if (!first_forwarded || next.valid) begin
          allowed_off = 1'b1;
        end else begin
          allowed_on = 1'b1;
        end
      end else begin
        allowed_off = 1'b1;
      end
      if (out_valid && !allowed_on)
        return $sformatf("ring byte %h (frame position %0d) forwarded at ring edge %0d but must be dropped",
                         leaving.data, leaving.position, edges);
      if (!out_valid && !allowed_off)
        return $sformatf("ring byte %h (frame position %0d) not forwarded at ring edge %0d",
                         leaving.data, leaving.position, edges);
      if (leaving.position == 0)
        first_forwarded = out_valid;
      if (!out_valid) begin
        if (leaving.position == 0)
          frames_dropped++;
        return "";
      end

      // command bytes, foreign frames and writes pass unchanged
      if (leaving.position == 0) begin
        if (out_data !== leaving.data)
          return $sformatf("ring command byte %h forwarded as %h", leaving.data, out_data);
        return "";
      end
      frames_forwarded++;
      if (!ours(leaving.command)) begin
        foreign_frames++;
        if (out_data !== leaving.data)
          return $sformatf("frame %h for node %0d changed by node %0d: data %h forwarded as %h",
                           leaving.command, leaving.command[6:4], node, leaving.data, out_data);
        return "";
      end
      if (leaving.command[7]) begin
        if (out_data !== leaving.data)
          return $sformatf("write data byte %h forwarded as %h", leaving.data, out_data);
        return "";
      end

      // read of this node
      register = leaving.command[3:0];
      if ($isunknown(out_data))
        return $sformatf("ring read of register %0d returned %h", register, out_data);
      case (register)
        REG_ID: expected = ID_VALUE;
        REG_STARVE_BOUND: expected = starve_bound_allowed[0];
        REG_STATUS: expected = {4'b0, out_data[3:0]};
        REG_CTRL: expected = {7'b0, ctrl};
        4, 5, 6, 7: expected = out_data;
        REG_REVISION: expected = REVISION_VALUE;
        default: expected = 8'h00;
      endcase
      if (register == REG_STARVE_BOUND) begin
        bit hit;
        hit = 1'b0;
        foreach (starve_bound_allowed[i])
          if (starve_bound_allowed[i] == out_data)
            hit = 1'b1;
        if (!hit)
          return $sformatf("STARVE_BOUND read %0d, expected %0d", out_data, starve_bound_allowed[0]);
        starve_bound_allowed.delete();
        starve_bound_allowed.push_back(out_data);
      end else if (out_data !== expected) begin
        return $sformatf("ring read of register %0d returned %h, expected %h", register, out_data, expected);
      end
      begin
        ring_read_t record;
        record.register = register;
        record.value = out_data;
        record.edges = edges;
        record.command_time = leaving.command_time;
        record.value_time = now;
        reads.push_back(record);
      end
      return "";
    endfunction
  endclass

endpackage
