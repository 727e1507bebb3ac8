`timescale 1ns/1ps

typedef struct {
  logic [95:0] header;
  logic [255:0] data;
  int gap;
  int unsigned id;
  int kind;
} transfer_t;

typedef struct {
  bit on;
  int budget;
  int valid_pct;
  int write_pct;
  int tc1_pct;
  int fence_pct;
  int reuse_pct;
  int alias_pct;
  int beat_gap_pct;
  bit distinct;
} traffic_t;

// requests offered to the four channels, with the bench's own random numbers so that
// a seed gives one run on every simulator
class iarb_stimulus;
  longint unsigned state;
  traffic_t traffic [4];
  transfer_t channel_queue [4][$];
  transfer_t current [4];
  bit presenting [4];
  int gap_left [4];
  int unsigned next_id;
  logic [45:0] recent_lines [4][64];
  int recent_next [4];
  int recent_count [4];

  function new(longint unsigned seed);
    state = seed;
    next_id = 1;
    for (int c = 0; c < 4; c++) begin
      presenting[c] = 1'b0;
      gap_left[c] = -1;
      recent_next[c] = 0;
      recent_count[c] = 0;
      set_traffic(c, 1'b0, 100, 50, 50, 0, 0, 0, 0, 1'b1);
    end
    void'(random32());
  endfunction

  function int unsigned random32();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function logic [95:0] random96();
    return {random32(), random32(), random32()};
  endfunction

  function logic [45:0] random_line();
    return {random32(), random32()};
  endfunction

  function bit hash_recent(int channel, logic [11:0] hash);
    for (int i = 0; i < recent_count[channel]; i++)
      if (iarb_ref_pkg::line_hash(recent_lines[channel][i]) == hash)
        return 1'b1;
    return 1'b0;
  endfunction

  function void remember_line(int channel, logic [45:0] line);
    recent_lines[channel][recent_next[channel]] = line;
    recent_next[channel] = (recent_next[channel] + 1) % 64;
    if (recent_count[channel] < 64)
      recent_count[channel]++;
  endfunction

  function logic [45:0] recent_line(int channel);
    int depth;
    int index;
    depth = recent_count[channel] < 6 ? recent_count[channel] : 6;
    index = (recent_next[channel] + 64 - 1 - below(depth)) % 64;
    return recent_lines[channel][index];
  endfunction

  // a line whose hash no recent request of the channel has
  function logic [45:0] fresh_line(int channel);
    logic [45:0] line;
    int attempt;
    attempt = 0;
    do begin
      line = random_line();
      attempt++;
    end while (attempt < 64 && hash_recent(channel, iarb_ref_pkg::line_hash(line)));
    return line;
  endfunction

  // another line with the same hash
  function logic [45:0] alias_line(logic [45:0] line);
    logic [11:0] flip;
    flip = 12'(random32()) | 12'h001;
    return line ^ {22'b0, flip, flip};
  endfunction

  function logic [45:0] pick_line(int channel);
    if (recent_count[channel] != 0 && chance(traffic[channel].reuse_pct))
      return recent_line(channel);
    if (recent_count[channel] != 0 && chance(traffic[channel].alias_pct))
      return alias_line(recent_line(channel));
    if (traffic[channel].distinct)
      return fresh_line(channel);
    return random_line();
  endfunction

  function int draw_gap(int valid_pct);
    int gap;
    gap = 0;
    while (gap < 24 && !chance(valid_pct))
      gap++;
    return gap;
  endfunction

  // the header carries a unique tag in its opaque bits; beat 1's header field is random
  function int unsigned send_request(int channel, bit write, bit tc, bit fence,
                                     logic [45:0] line, int gap, int beat_gap);
    transfer_t first;
    transfer_t second;
    int unsigned id;
    id = next_id++;
    first.header = {id[23:0], 23'(random32()), line, fence, tc, write};
    first.data = random256();
    first.gap = gap;
    first.id = id;
    first.kind = write ? 1 : 0;
    channel_queue[channel].push_back(first);
    if (write) begin
      second.header = random96();
      second.data = random256();
      second.gap = beat_gap;
      second.id = id;
      second.kind = 2;
      channel_queue[channel].push_back(second);
    end
    remember_line(channel, line);
    return id;
  endfunction

  function void generate_request(int channel);
    bit write;
    bit tc;
    bit fence;
    logic [45:0] line;
    write = chance(traffic[channel].write_pct);
    tc = chance(traffic[channel].tc1_pct);
    fence = chance(traffic[channel].fence_pct);
    line = pick_line(channel);
    void'(send_request(channel, write, tc, fence, line, draw_gap(traffic[channel].valid_pct),
                       chance(traffic[channel].beat_gap_pct) ? 1 + below(3) : 0));
    if (traffic[channel].budget > 0)
      traffic[channel].budget--;
  endfunction

  function void set_traffic(int channel, bit on, int valid_pct, int write_pct, int tc1_pct,
                            int fence_pct, int reuse_pct, int alias_pct, int beat_gap_pct, bit distinct);
    traffic[channel].on = on;
    traffic[channel].budget = -1;
    traffic[channel].valid_pct = valid_pct;
    traffic[channel].write_pct = write_pct;
    traffic[channel].tc1_pct = tc1_pct;
    traffic[channel].fence_pct = fence_pct;
    traffic[channel].reuse_pct = reuse_pct;
    traffic[channel].alias_pct = alias_pct;
    traffic[channel].beat_gap_pct = beat_gap_pct;
    traffic[channel].distinct = distinct;
  endfunction

  function void traffic_stop();
    for (int c = 0; c < 4; c++)
      traffic[c].on = 1'b0;
  endfunction

  function bit channels_empty();
    for (int c = 0; c < 4; c++)
      if (presenting[c] || channel_queue[c].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function void flush();
    for (int c = 0; c < 4; c++) begin
      channel_queue[c].delete();
      presenting[c] = 1'b0;
      gap_left[c] = -1;
    end
  endfunction

  // the next transfer, after its gap; returns 1 when a new one starts
  function bit advance(int channel);
    if (presenting[channel])
      return 1'b0;
    if (channel_queue[channel].size() == 0 && traffic[channel].on && traffic[channel].budget != 0)
      generate_request(channel);
    if (channel_queue[channel].size() == 0)
      return 1'b0;
    if (gap_left[channel] < 0)
      gap_left[channel] = channel_queue[channel][0].gap;
    if (gap_left[channel] != 0) begin
      gap_left[channel]--;
      return 1'b0;
    end
    current[channel] = channel_queue[channel].pop_front();
    presenting[channel] = 1'b1;
    gap_left[channel] = -1;
    return 1'b1;
  endfunction
endclass

module iarb_tb;
  import iarb_ref_pkg::*;

  // sizes the capacity checks rest on; the tracker depth is measured
  localparam int DEPTH_MIN = 24;
  localparam int DEPTH_MAX = 36;
  localparam int QUEUE_ENTRIES = 67;
  localparam int POOL_LINES = 128;
  localparam int CHANNEL_BUFFER = 2;
  localparam int HISTORY = 16384;

  // link and credit behaviour
  localparam int CREDIT_PLENTY = 0;
  localparam int CREDIT_EXACT = 1;
  localparam int CREDIT_NONE = 2;
  localparam int CREDIT_MANUAL = 3;
  localparam int CREDIT_RANDOM = 4;
  localparam int CREDIT_TRICKLE = 5;
  localparam int LINK_ALWAYS = 0;
  localparam int LINK_STALL = 1;
  localparam int LINK_ALTERNATE = 2;
  localparam int LINK_RANDOM = 3;
  localparam int CREDIT_CEILING = 240;

  // reset timing seen at the pins
  localparam int SYNC_EDGES = 2;
  localparam int READY_RISE_LIMIT = 5;
  localparam int RING_LAG_EDGES = 16;
  localparam int RING_FRESH_EDGES = 2;

  typedef struct {
    bit valid;
    logic [7:0] data;
  } ring_slot_t;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [3:0] req_valid = '0;
  wire [3:0] req_ready;
  logic [95:0] req_hdr [4];
  logic [255:0] req_data [4];
  logic [3:0] crd_req = '0;
  logic [3:0] crd_rwd = '0;
  wire crd_ready;
  wire flit_valid;
  logic flit_ready = 1'b0;
  wire [511:0] flit_data;
  wire [7:0] flit_fmt;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic [2:0] ring_node_id = '0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  iarb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_hdr(req_hdr[0]),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_hdr(req_hdr[1]),
    .req1_data(req_data[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_hdr(req_hdr[2]),
    .req2_data(req_data[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_hdr(req_hdr[3]),
    .req3_data(req_data[3]),
    .crd_req(crd_req),
    .crd_rwd(crd_rwd),
    .crd_ready(crd_ready),
    .flit_valid(flit_valid),
    .flit_ready(flit_ready),
    .flit_data(flit_data),
    .flit_fmt(flit_fmt),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.176;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.3;
  real guard_ns = 0.002;
  bit started = 1'b0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  longint ring_edge = 0;
  int errors = 0;

  iarb_ref model;
  iarb_ring_ref ring_model;

  // request side
  iarb_stimulus stimulus;

  // link side
  int credit_mode_req = CREDIT_PLENTY;
  int credit_mode_rwd = CREDIT_PLENTY;
  int manual_req [$];
  int manual_rwd [$];
  int link_mode = LINK_ALWAYS;
  int link_pct = 100;
  int regime_period = 0;
  int regime_left = 0;

  // observations
  longint pin_flits = 0;
  longint total_flits = 0;
  longint last_flit_cycle = 0;
  longint last_empty_cycle = 0;
  bit held_valid = 1'b0;
  logic [511:0] held_data = '0;
  logic [7:0] held_fmt = '0;
  int core_since_release = 0;
  bit core_low_seen = 1'b0;
  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;
  realtime overflow_req_time = -1.0;
  realtime overflow_rwd_time = -1.0;
  bit stall_expected = 1'b0;
  longint count_history [HISTORY];
  realtime time_history [HISTORY];
  longint release_cycle = 0;
  bit rise_pending = 1'b0;
  int rise_edges [$];
  longint transfers_total = 0;
  int idle_cycles = 0;
  longint idle_transfers = 0;
  realtime last_flit_time = -1.0;

  // core's copy of QUIESCE, known once the crossing has surely finished
  localparam byte IDLE_LOW = 0;
  localparam byte IDLE_HIGH = 1;
  localparam byte IDLE_EITHER = 2;
  bit quiesce_target = 1'b0;
  realtime quiesce_stable_after = 0.0;
  realtime ctrl_write_time = -1.0;
  int unsigned ctrl_writes_seen = 0;
  byte idle_history [HISTORY];
  bit accept_armed [4];
  realtime first_accept [4];

  // measurement window
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint window_flits = 0;
  longint window_ready = 0;
  longint window_ready_hits = 0;

  // enqueue fairness at the pins
  longint accepts [4];
  longint accepts_kind [4][3];
  int wait_count [4];
  int wait_max [4];

  // ring side
  ring_slot_t ring_queue [$];
  bit ring_low_seen = 1'b0;
  int node = 0;

  // stimulus tasks, thin so that every call site stays small
  function automatic int unsigned random32();
    return stimulus.random32();
  endfunction

  function automatic int below(int limit);
    return stimulus.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic logic [95:0] random96();
    return stimulus.random96();
  endfunction

  function automatic logic [255:0] random256();
    return stimulus.random256();
  endfunction

  function automatic logic [45:0] random_line();
    return stimulus.random_line();
  endfunction

  function automatic logic [45:0] fresh_line(int channel);
    return stimulus.fresh_line(channel);
  endfunction

  function automatic logic [45:0] alias_line(logic [45:0] line);
    return stimulus.alias_line(line);
  endfunction

  function automatic int unsigned send_request(int channel, bit write, bit tc, bit fence,
                                               logic [45:0] line, int gap, int beat_gap);
    return stimulus.send_request(channel, write, tc, fence, line, gap, beat_gap);
  endfunction

  function automatic void set_traffic(int channel, bit on, int valid_pct, int write_pct, int tc1_pct,
                                      int fence_pct, int reuse_pct, int alias_pct, int beat_gap_pct, bit distinct);
    stimulus.set_traffic(channel, on, valid_pct, write_pct, tc1_pct, fence_pct, reuse_pct, alias_pct, beat_gap_pct, distinct);
  endfunction

  function automatic void traffic_all(bit on, int valid_pct, int write_pct, int tc1_pct, int fence_pct,
                                      int reuse_pct, int alias_pct, int beat_gap_pct, bit distinct);
    for (int c = 0; c < 4; c++)
      stimulus.set_traffic(c, on, valid_pct, write_pct, tc1_pct, fence_pct, reuse_pct, alias_pct, beat_gap_pct, distinct);
  endfunction

  function automatic void traffic_stop();
    stimulus.traffic_stop();
  endfunction

  function automatic bit channels_empty();
    return stimulus.channels_empty();
  endfunction

  function automatic void flush_channels();
    stimulus.flush();
    for (int c = 0; c < 4; c++)
      wait_count[c] = 0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 30)
      $display("BENCH ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  // drive after each edge
  function automatic void drive_channel(int channel);
    if (stimulus.advance(channel))
      wait_count[channel] = 0;
    if (stimulus.presenting[channel]) begin
      req_valid[channel] = 1'b1;
      req_hdr[channel] = stimulus.current[channel].header;
      req_data[channel] = stimulus.current[channel].data;
    end else begin
      req_valid[channel] = 1'b0;
      req_hdr[channel] = stimulus.random96();
      req_data[channel] = stimulus.random256();
    end
  endfunction

  function automatic int credit_amount(int mode, int bound, longint need, ref int manual[$]);
    int amount;
    case (mode)
      CREDIT_PLENTY: amount = CREDIT_CEILING - bound;
      CREDIT_EXACT: amount = int'(need);
      CREDIT_NONE: amount = 0;
      CREDIT_MANUAL: amount = manual.size() != 0 ? manual.pop_front() : 0;
      CREDIT_RANDOM: amount = chance(30) ? below(16) : 0;
      CREDIT_TRICKLE: amount = bound < 4 ? below(4) : 0;
      default: amount = 0;
    endcase
    if (mode == CREDIT_RANDOM && bound + amount > CREDIT_CEILING)
      amount = CREDIT_CEILING - bound;
    if (amount < 0)
      amount = 0;
    if (amount > 15)
      amount = 15;
    return amount;
  endfunction

  function automatic void drive_credits();
    if (crd_ready !== 1'b1) begin
      crd_req = 4'(random32());
      crd_rwd = 4'(random32());
      return;
    end
    crd_req = 4'(credit_amount(credit_mode_req, model.credit_req, model.accepted_reads - model.given_req, manual_req));
    crd_rwd = 4'(credit_amount(credit_mode_rwd, model.credit_rwd, model.accepted_writes - model.given_rwd, manual_rwd));
  endfunction

  function automatic void drive_link();
    case (link_mode)
      LINK_ALWAYS: flit_ready = 1'b1;
      LINK_STALL: flit_ready = 1'b0;
      LINK_ALTERNATE: flit_ready = !flit_ready;
      default: flit_ready = chance(link_pct);
    endcase
  endfunction

  // one kind of credit at a time, so requests of the other kind wait behind their dependencies
  function automatic void next_regime();
    int regime;
    regime_left = regime_period / 2 + below(regime_period);
    regime = below(4);
    credit_mode_req = regime == 1 ? CREDIT_NONE : CREDIT_TRICKLE;
    credit_mode_rwd = regime == 0 ? CREDIT_NONE : CREDIT_TRICKLE;
  endfunction

  function automatic void core_drive();
    if (regime_period > 0) begin
      if (regime_left <= 0)
        next_regime();
      regime_left--;
    end
    for (int c = 0; c < 4; c++)
      drive_channel(c);
    drive_credits();
    drive_link();
    scan_en = 1'b0;
    scan_in = 17'(random32());
  endfunction

  // sample just before each edge
  function automatic void see_transfer(int channel);
    string message;
    int kind;
    message = model.transfer(channel, req_hdr[channel], req_data[channel], cycle);
    if (message != "")
      fail(message);
    kind = stimulus.current[channel].kind;
    if (stimulus.current[channel].header !== req_hdr[channel])
      fail($sformatf("bench driver out of step on channel %0d", channel));
    stimulus.presenting[channel] = 1'b0;
    if (accept_armed[channel]) begin
      accept_armed[channel] = 1'b0;
      first_accept[channel] = $realtime;
    end
    accepts[channel]++;
    accepts_kind[channel][kind]++;
    transfers_total++;
    if (wait_count[channel] > wait_max[channel])
      wait_max[channel] = wait_count[channel];
    wait_count[channel] = 0;
    for (int other = 0; other < 4; other++)
      if (other != channel && stimulus.presenting[other] && stimulus.current[other].kind == kind && req_valid[other] === 1'b1)
        wait_count[other]++;
  endfunction

  function automatic void core_sample();
    bit reset_seen;
    bit flit_taken;
    byte idle_code;
    string message;
    cycle++;
    reset_seen = !rst_n || core_low_seen;
    core_low_seen = 1'b0;
    if (reset_seen)
      core_since_release = 0;
    else if (core_since_release < 1000000)
      core_since_release++;

    // IDLE in the cycle before this edge
    if (reset_seen || req_ready !== 4'b0 || !model.idle())
      idle_code = IDLE_LOW;
    else if (!quiesce_settled())
      idle_code = IDLE_EITHER;
    else
      idle_code = quiesce_target ? IDLE_HIGH : IDLE_LOW;

    // every edge: reset gating, known outputs
    if (checks_on) begin
      if (reset_seen || core_since_release < SYNC_EDGES) begin
        if (req_ready !== 4'b0 || crd_ready !== 1'b0 || flit_valid !== 1'b0)
          fail($sformatf("handshake output high in core reset: req_ready %b crd_ready %b flit_valid %b",
                         req_ready, crd_ready, flit_valid));
      end else begin
        if ($isunknown({req_ready, crd_ready, flit_valid}))
          fail($sformatf("control output unknown: req_ready %b crd_ready %b flit_valid %b", req_ready, crd_ready, flit_valid));
        if (core_since_release >= READY_RISE_LIMIT - 1 && crd_ready !== 1'b1)
          fail("crd_ready low out of reset");
      end

      // every ready and crd_ready rise together, by the fifth edge after the release
      if (rise_pending && !reset_seen) begin
        if ({req_ready, crd_ready} === 5'b11111) begin
          rise_pending = 1'b0;
          rise_edges.push_back(int'(cycle - release_cycle + 1));
        end else if ({req_ready, crd_ready} !== 5'b00000) begin
          fail($sformatf("after the core reset req_ready %b and crd_ready %b rose at different edges", req_ready, crd_ready));
          rise_pending = 1'b0;
        end else if (cycle - release_cycle + 1 >= READY_RISE_LIMIT) begin
          fail($sformatf("req_ready and crd_ready still 0 at edge %0d after the core reset", cycle - release_cycle + 1));
          rise_pending = 1'b0;
        end
      end

      // while QUIESCE is in effect only a channel between the two transfers of a write may be ready
      if (!reset_seen && quiesce_target && quiesce_settled())
        for (int c = 0; c < 4; c++)
          if (req_ready[c] !== 1'b0 && !model.mid_write(c))
            fail($sformatf("req%0d_ready %b while QUIESCE is in effect and the channel holds no half-taken write",
                           c, req_ready[c]));
    end

    // link
    flit_taken = flit_valid === 1'b1 && flit_ready === 1'b1 && !reset_seen;
    if (flit_taken) begin
      if ($isunknown(flit_fmt))
        fail($sformatf("flit_fmt unknown: %b", flit_fmt));
      message = model.flit(flit_data, flit_fmt, cycle);
      if (message != "")
        fail(message);
      pin_flits++;
      total_flits++;
      last_flit_cycle = cycle;
      last_flit_time = $realtime;
    end
    if (held_valid && !reset_seen) begin
      if (flit_valid !== 1'b1)
        fail("flit_valid fell while the link held the flit");
      else if (flit_data !== held_data || flit_fmt !== held_fmt)
        fail("held flit changed before the link took it");
    end
    held_valid = flit_valid === 1'b1 && flit_ready !== 1'b1 && !reset_seen;
    held_data = flit_data;
    held_fmt = flit_fmt;

    // requests
    if (!reset_seen)
      for (int c = 0; c < 4; c++)
        if (req_valid[c] === 1'b1 && req_ready[c] === 1'b1)
          see_transfer(c);

    // credits
    if (crd_ready === 1'b1 && !reset_seen) begin
      model.credits(crd_req, crd_rwd);
      if (model.overflow_req && overflow_req_time < 0)
        overflow_req_time = $realtime;
      if (model.overflow_rwd && overflow_rwd_time < 0)
        overflow_rwd_time = $realtime;
    end

    // nothing inside: no flit offered, every channel ready
    if (checks_on && !reset_seen && core_since_release >= READY_RISE_LIMIT) begin
      if (flit_valid === 1'b1 && !flit_taken && !model.sendable())
        fail("flit_valid with nothing granted or owed");
      if (model.idle() && transfers_total == idle_transfers)
        idle_cycles++;
      else
        idle_cycles = 0;
      idle_transfers = transfers_total;
      if (idle_cycles >= 4 && req_ready !== 4'b1111 && !quiesce_target && quiesce_settled())
        fail($sformatf("req_ready %b with nothing inside the block and QUIESCE clear", req_ready));
    end else begin
      idle_cycles = 0;
    end

    // history and windows
    count_history[cycle % HISTORY] = pin_flits;
    time_history[cycle % HISTORY] = $realtime;
    idle_history[cycle % HISTORY] = idle_code;
    if (window_on) begin
      window_cycles++;
      if (flit_taken)
        window_flits++;
      if (flit_ready === 1'b1) begin
        window_ready++;
        if (flit_valid === 1'b1)
          window_ready_hits++;
      end
    end

    // progress, counted from the last flit or the last cycle the block was empty
    if (model.idle())
      last_empty_cycle = cycle;
    if (checks_on && !stall_expected && !reset_seen && !model.idle() && cycle - last_flit_cycle > 3000 &&
        cycle - last_empty_cycle > 3000) begin
      fail($sformatf("no flit for 3000 cycles with %0d requests open", model.open_count()));
      last_flit_cycle = cycle;
    end
  endfunction

  // clocks: sample just before the edge, drive a little after it
  initial begin : core_clock
    real half_ns;
    real skew_ns;
    wait (started);
    half_ns = period_ns / 2.0;
    skew_ns = period_ns / 8.0;
    forever begin
      #(half_ns - guard_ns);
      core_sample();
      #(guard_ns);
      clk = 1'b1;
      #(skew_ns);
      core_drive();
      #(half_ns - skew_ns);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock
    real half_ns;
    real skew_ns;
    wait (started);
    half_ns = ring_period_ns / 2.0;
    skew_ns = ring_period_ns / 5.0;
    #(ring_phase_ns);
    forever begin
      #(half_ns - guard_ns);
      ring_sample();
      #(guard_ns);
      ring_clk = 1'b1;
      #(skew_ns);
      ring_drive();
      #(half_ns - skew_ns);
      ring_clk = 1'b0;
    end
  end

  // core reset seen at once by the bench, the bridge and the link
  always @(negedge rst_n) begin
    if (started) begin
      core_low_seen = 1'b1;
      core_fall_time = $realtime;
      quiesce_target = 1'b0;
      quiesce_stable_after = $realtime;
      model.core_reset();
      flush_channels();
      pin_flits = 0;
      overflow_req_time = -1.0;
      overflow_rwd_time = -1.0;
      held_valid = 1'b0;
      #(0.02);
      if (checks_on && (req_ready !== 4'b0 || crd_ready !== 1'b0 || flit_valid !== 1'b0))
        fail($sformatf("core reset did not gate the handshakes at once: req_ready %b crd_ready %b flit_valid %b",
                       req_ready, crd_ready, flit_valid));
    end
  end

  // the core takes CTRL again after its reset, and QUIESCE 0 after a ring reset
  always @(posedge rst_n) begin
    core_low_seen = 1'b1;
    core_rise_time = $realtime;
    release_cycle = cycle + 1;
    rise_pending = started;
    if (started)
      quiesce_change(ring_rst_n === 1'b1 && ring_model.ctrl, $realtime);
  end

  always @(posedge ring_rst_n) begin
    ring_low_seen = 1'b1;
    if (started)
      quiesce_change(1'b0, $realtime);
  end

  always @(negedge ring_rst_n) begin
    if (started) begin
      ring_low_seen = 1'b1;
      #(0.02);
      if (checks_on && ring_out_valid !== 1'b0)
        fail("ring reset did not gate ring_out_valid at once");
    end
  end

  function automatic void ring_sample();
    bit reset_seen;
    string message;
    int reads_seen;
    ring_edge++;
    reset_seen = !ring_rst_n || ring_low_seen;
    ring_low_seen = 1'b0;
    reads_seen = ring_model.reads.size();
    message = ring_model.step(reset_seen, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, $realtime);
    if (checks_on && message != "")
      fail(message);
    while (ring_model.ctrl_writes.size() != 0) begin
      ctrl_write_t performed;
      performed = ring_model.ctrl_writes.pop_front();
      ctrl_write_time = performed.command_time + ring_period_ns;
      ctrl_writes_seen++;
      quiesce_change(performed.value, ctrl_write_time);
    end
    if (ring_model.reads.size() > reads_seen && ring_model.reads[reads_seen].register == REG_STATUS)
      check_status(ring_model.reads[reads_seen].value, ring_model.reads[reads_seen]);
  endfunction

  // a change reaches the core within 16 ring cycles, and the channels act on it a clk cycle later
  function automatic void quiesce_change(bit value, realtime from);
    realtime settled;
    settled = from + RING_LAG_EDGES * ring_period_ns + 2.0 * period_ns;
    quiesce_target = value;
    if (settled > quiesce_stable_after)
      quiesce_stable_after = settled;
  endfunction

  function automatic bit quiesce_settled();
    return $realtime > quiesce_stable_after;
  endfunction

  function automatic void ring_drive();
    ring_slot_t slot;
    if (ring_queue.size() != 0) begin
      slot = ring_queue.pop_front();
      ring_in_valid = slot.valid;
      ring_in_data = slot.valid ? slot.data : 8'(random32());
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random32());
    end
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic drain(int timeout, string label);
    int waited;
    waited = 0;
    traffic_stop();
    while (!(channels_empty() && model.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d requests and %0d data flits still open after %0d cycles",
                       label, model.open_count(), model.owed_data.size(), timeout));
        for (int c = 0; c < 4; c++)
          if (model.open_ids[c].size() != 0)
            note($sformatf("channel %0d oldest open request %0d (write %0b)", c, model.open_ids[c][0],
                           model.requests[model.open_ids[c][0]].write));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int unsigned id, int timeout, string label);
    int waited;
    waited = 0;
    while (!(model.requests.exists(id) && model.requests[id].complete)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: request %0d not accepted in %0d cycles", label, id, timeout));
        return;
      end
    end
  endtask

  task automatic wait_accepted_first(int unsigned id, int timeout, string label);
    int waited;
    waited = 0;
    while (!model.requests.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: first transfer of request %0d not accepted in %0d cycles", label, id, timeout));
        return;
      end
    end
  endtask

  task automatic wait_sent(int unsigned id, int timeout, string label);
    int waited;
    waited = 0;
    while (!(model.requests.exists(id) && model.requests[id].sent)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: request %0d not sent in %0d cycles", label, id, timeout));
        return;
      end
    end
  endtask

  // core reset: asserted a fraction of a period after an edge
  task automatic core_reset_assert(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int hold, real fraction);
    core_reset_assert(fraction);
    wait_cycles(hold);
    core_reset_release(0.3);
    wait_cycles(READY_RISE_LIMIT + 2);
  endtask

  task automatic ring_reset_pulse(int hold, real fraction);
    @(posedge ring_clk);
    #(ring_period_ns * fraction);
    ring_rst_n = 1'b0;
    wait_ring(hold);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
    wait_ring(4);
  endtask

  // ring access
  function automatic logic [7:0] command_byte(bit write, int node_id, int register);
    return {write, 3'(node_id), 4'(register)};
  endfunction

  task automatic ring_idle();
    int waited;
    waited = 0;
    while (ring_queue.size() != 0 && waited < 1000) begin
      @(posedge ring_clk);
      waited++;
    end
    wait_ring(4);
  endtask

  task automatic ring_frame(logic [7:0] command, logic [7:0] data);
    ring_queue.push_back('{valid: 1'b1, data: command});
    ring_queue.push_back('{valid: 1'b1, data: data});
    ring_queue.push_back('{valid: 1'b0, data: 8'h00});
  endtask

  task automatic ring_write(int register, logic [7:0] value);
    ring_idle();
    ring_frame(command_byte(1'b1, node, register), value);
    ring_idle();
  endtask

  task automatic ring_read(int register, output logic [7:0] value, output ring_read_t record, output bit ok);
    int read_base;
    ring_idle();
    read_base = ring_model.reads.size();
    ring_frame(command_byte(1'b0, node, register), 8'(random32()));
    ok = 1'b0;
    value = 8'h00;
    for (int i = 0; i < 40 && !ok; i++) begin
      @(posedge ring_clk);
      if (ring_model.reads.size() > read_base)
        ok = 1'b1;
    end
    if (ok) begin
      record = ring_model.reads[read_base];
      value = record.value;
      if (record.register != register)
        fail($sformatf("ring read of register %0d recorded as register %0d", register, record.register));
    end
  endtask

  task automatic ring_read_checked(int register, output logic [7:0] value);
    ring_read_t record;
    bit ok;
    ring_read(register, value, record, ok);
    if (!ok)
      fail($sformatf("ring read of register %0d was not answered", register));
  endtask

  task automatic set_starve_bound(int bound);
    logic [7:0] value;
    ring_write(REG_STARVE_BOUND, 8'(bound));
    ring_read_checked(REG_STARVE_BOUND, value);
    wait_ring(12);
  endtask

  // STATUS against the pins' history; the ring reads the core's state of up to 16 ring cycles before
  function automatic void check_status(logic [7:0] value, ring_read_t record);
    realtime sampled;
    realtime oldest;
    sampled = record.command_time + ring_period_ns;
    oldest = sampled - RING_LAG_EDGES * ring_period_ns - 2.0 * period_ns;
    if (value[7:4] !== 4'b0)
      fail($sformatf("STATUS %h: bits 7:4 not zero", value));
    if (value[0] === 1'b1 && value[2:1] !== 2'b00)
      fail($sformatf("STATUS %h: overflow bits set while bit 0 says the core is in reset", value));
    if (value[0] === 1'b1 && value[3] !== 1'b0)
      fail($sformatf("STATUS %h: IDLE set while bit 0 says the core is in reset", value));
    check_idle_bit(value, oldest, sampled);
    if (!rst_n && core_fall_time >= 0 && core_fall_time < record.command_time) begin
      if (value[0] !== 1'b1)
        fail($sformatf("STATUS %h: bit 0 clear while the core has been in reset since %0t", value, core_fall_time));
    end else if (core_fall_time < 0 || (rst_n && core_fall_time < core_rise_time && core_rise_time <= record.command_time - 4.0 * ring_period_ns)) begin
      if (value[0] !== 1'b0)
        fail($sformatf("STATUS %h: bit 0 set though the core left reset at %0t", value, core_rise_time));
      check_overflow_bit(value[1], overflow_req_time, oldest, "Req", value);
      check_overflow_bit(value[2], overflow_rwd_time, oldest, "RwD", value);
    end
  endfunction

  // IDLE must be a value that it held in the 16 ring cycles before the data byte was sampled, the
  // cycle around that edge included
  function automatic void check_idle_bit(logic [7:0] value, realtime oldest, realtime sampled);
    bit low;
    bit high;
    bit either;
    low = 1'b0;
    high = 1'b0;
    either = 1'b0;
    for (longint index = cycle; index > 0 && index > cycle - HISTORY + 1; index--) begin
      realtime at;
      at = time_history[index % HISTORY];
      if (at < oldest)
        break;
      if (at > sampled + period_ns)
        continue;
      case (idle_history[index % HISTORY])
        IDLE_LOW: low = 1'b1;
        IDLE_HIGH: high = 1'b1;
        default: either = 1'b1;
      endcase
    end
    if (either || (low && high))
      return;
    if (low && value[3] !== 1'b0)
      fail($sformatf("STATUS %h: IDLE set though over the 16 ring cycles before the read the block held a request, a channel was ready or QUIESCE was clear",
                     value));
    if (high && value[3] !== 1'b1)
      fail($sformatf("STATUS %h: IDLE clear though the block was quiesced and empty over the 16 ring cycles before the read", value));
  endfunction

  function automatic void check_overflow_bit(logic seen, realtime overflow_time, realtime oldest,
                                             string kind, logic [7:0] value);
    if (core_fall_time > oldest)
      return;
    if (overflow_time >= 0 && overflow_time <= oldest && seen !== 1'b1)
      fail($sformatf("STATUS %h: %s overflow bit clear after an overflow at %0t", value, kind, overflow_time));
    if (overflow_time < 0 && seen !== 1'b0)
      fail($sformatf("STATUS %h: %s overflow bit set with no overflow since the core reset", value, kind));
  endfunction

  // range of the pins' flit count over a time window
  function automatic void count_range(realtime from_time, realtime to_time, output longint low, output longint high);
    longint index;
    low = -1;
    high = -1;
    for (index = cycle; index > 0 && index > cycle - HISTORY + 1; index--) begin
      realtime at;
      at = time_history[index % HISTORY];
      if (at < from_time)
        break;
      if (at > to_time)
        continue;
      if (low < 0 || count_history[index % HISTORY] < low)
        low = count_history[index % HISTORY];
      if (high < 0 || count_history[index % HISTORY] > high)
        high = count_history[index % HISTORY];
    end
  endfunction

  // FLIT_COUNT read as software does it, byte 0 first; the count is one that the pins showed
  // between 16 and 2 ring cycles before the edge that samples the frame's data byte
  task automatic read_flit_count(output longint value, output longint low, output longint high);
    logic [7:0] bytes [4];
    ring_read_t records [4];
    bit ok;
    for (int i = 0; i < 4; i++) begin
      ring_read(REG_FLIT_COUNT0 + i, bytes[i], records[i], ok);
      if (!ok)
        fail($sformatf("FLIT_COUNT%0d read not answered", i));
    end
    value = {bytes[3], bytes[2], bytes[1], bytes[0]};
    count_range(records[0].command_time + ring_period_ns - RING_LAG_EDGES * ring_period_ns,
                records[0].command_time + ring_period_ns - RING_FRESH_EDGES * ring_period_ns, low, high);
  endtask

  // prefilled queues, then every head eligible at once
  int unsigned prefilled [$];

  // one request at a time, so every entry has its own stamp
  task automatic prefill_requests(int counts[4], int first_queue, int conflict_pct = 0);
    int plan[$];
    int per_channel[4];
    logic [45:0] pool_lines[4][3];
    link_mode = LINK_ALWAYS;
    drain(4000, "before prefill");
    if (model.credit_req != 0)
      spend_req_credits();
    if (model.credit_rwd != 0)
      spend_credits();
    credit_mode_req = CREDIT_NONE;
    credit_mode_rwd = CREDIT_NONE;
    wait_cycles(10);
    if (model.credit_req != 0 || model.credit_rwd != 0)
      fail($sformatf("credits left before prefill (Req %0d RwD %0d)", model.credit_req, model.credit_rwd));
    stall_expected = 1'b1;
    prefilled.delete();

    for (int i = 0; i < counts[first_queue]; i++)
      plan.push_back(first_queue);
    for (int q = 0; q < 4; q++)
      if (q != first_queue)
        for (int i = 0; i < counts[q]; i++)
          plan.insert(counts[first_queue] + below(plan.size() - counts[first_queue] + 1), q);
    foreach (per_channel[c]) begin
      per_channel[c] = 0;
      pool_lines[c][0] = fresh_line(c);
      pool_lines[c][1] = alias_line(pool_lines[c][0]);
      pool_lines[c][2] = fresh_line(c);
    end

    foreach (plan[i]) begin
      int channel;
      int unsigned id;
      logic [45:0] line;
      do
        channel = below(4);
      while (per_channel[channel] >= DEPTH_MIN - 4);
      per_channel[channel]++;
      line = chance(conflict_pct) ? pool_lines[channel][below(3)] : fresh_line(channel);
      id = send_request(channel, plan[i] >= 2, plan[i] % 2, conflict_pct > 0 && chance(4), line, 0, 0);
      wait_accepted(id, 200, "prefill");
      wait_cycles(2);
      prefilled.push_back(id);
    end
    wait_cycles(20);
    stall_expected = 1'b0;
  endtask

  task automatic prefill_and_check(int bound, int counts[4], int first_queue, string label, int conflict_pct = 0);
    int unsigned order_ids[$];
    int unsigned expected[$];
    int unsigned observed[$];
    int log_start;
    int remaining[4];
    int waited[4];
    int worst;
    int mismatch;

    prefill_requests(counts, first_queue, conflict_pct);
    order_ids = prefilled;
    if (model.headers != model.sent_reads + model.sent_writes)
      fail($sformatf("%s: headers counted twice", label));
    if (model.open_count() != order_ids.size())
      fail($sformatf("%s: %0d of %0d prefilled requests left before credits returned",
                     label, model.open_count(), order_ids.size()));

    log_start = model.grant_log.size();
    credit_mode_req = CREDIT_EXACT;
    credit_mode_rwd = CREDIT_EXACT;
    drain(4000, label);
    for (int i = log_start; i < model.grant_log.size(); i++)
      observed.push_back(model.grant_log[i]);
    if (conflict_pct > 0) begin
      string message;
      message = model.check_grant_choices(order_ids, observed, bound);
      if (message != "")
        fail($sformatf("%s: %s", label, message));
      $display("RESULT %s: STARVE_BOUND %0d, %0d grants with dependencies, every choice allowed: %s",
               label, bound, observed.size(), message == "" ? "yes" : "no");
      return;
    end
    model.predict_grants(order_ids, bound, expected);

    mismatch = -1;
    foreach (expected[i])
      if (mismatch < 0 && (i >= observed.size() || observed[i] != expected[i]))
        mismatch = i;
    if (observed.size() != expected.size() && mismatch < 0)
      mismatch = expected.size();
    if (mismatch >= 0) begin
      string seen_text;
      string expected_text;
      seen_text = "";
      expected_text = "";
      for (int i = (mismatch > 4 ? mismatch - 4 : 0); i < mismatch + 8 && i < expected.size(); i++) begin
        expected_text = {expected_text, $sformatf(" q%0d", queue_of(model.requests[expected[i]].write, model.requests[expected[i]].tc))};
        if (i < observed.size())
          seen_text = {seen_text, $sformatf(" q%0d", queue_of(model.requests[observed[i]].write, model.requests[observed[i]].tc))};
      end
      fail($sformatf("%s: grant %0d of %0d differs from oldest-first with STARVE_BOUND %0d; expected queues%s, seen%s",
                     label, mismatch, expected.size(), bound, expected_text, seen_text));
    end

    // wait bound, counted in grants while a queue holds work
    foreach (remaining[q]) begin
      remaining[q] = counts[q];
      waited[q] = 0;
    end
    worst = 0;
    foreach (observed[i]) begin
      int q;
      q = queue_of(model.requests[observed[i]].write, model.requests[observed[i]].tc);
      for (int p = 0; p < 4; p++)
        if (p != q && remaining[p] > 0) begin
          waited[p]++;
          if (waited[p] > worst)
            worst = waited[p];
        end
      waited[q] = 0;
      remaining[q]--;
    end
    if (bound > 0 && worst > bound + 3)
      fail($sformatf("%s: a head waited %0d grants with STARVE_BOUND %0d (limit %0d)", label, worst, bound, bound + 3));
    $display("RESULT %s: STARVE_BOUND %0d, %0d grants in the predicted order %s, longest wait %0d grants",
             label, bound, observed.size(), mismatch < 0 ? "yes" : "no", worst);
  endtask

  // measured flit rate over a window
  task automatic measure(int length, output real rate, output real ready_rate);
    window_cycles = 0;
    window_flits = 0;
    window_ready = 0;
    window_ready_hits = 0;
    window_on = 1'b1;
    wait_cycles(length);
    window_on = 1'b0;
    rate = 100.0 * real'(window_flits) / real'(window_cycles);
    ready_rate = window_ready == 0 ? 0.0 : 100.0 * real'(window_ready_hits) / real'(window_ready);
  endtask

  task automatic expect_full_rate(string label, int warmup, int length, bit per_ready);
    real rate;
    real ready_rate;
    wait_cycles(warmup);
    measure(length, rate, ready_rate);
    if (per_ready) begin
      $display("RESULT %s: flit_valid in %0.2f%% of the %0d cycles the link was ready", label, ready_rate, window_ready);
      if (window_ready_hits != window_ready)
        fail($sformatf("%s: link ready in %0d cycles but a flit was offered in only %0d", label, window_ready, window_ready_hits));
    end else begin
      $display("RESULT %s: %0d flits in %0d cycles, %0.2f%%", label, window_flits, window_cycles, rate);
      if (window_flits != window_cycles)
        fail($sformatf("%s: %0d flits in %0d cycles with the link always ready", label, window_flits, window_cycles));
    end
  endtask

  // tests

  task automatic test_workload();
    real rate;
    real ready_rate;
    longint value;
    longint low;
    longint high;

    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    traffic_all(1'b1, 100, 50, 50, 0, 0, 0, 0, 1'b1);
    wait_cycles(400);
    measure(3000, rate, ready_rate);
    $display("RESULT workload: %0d flits in %0d cycles, %0d headers and %0d data flits so far",
             window_flits, window_cycles, model.headers, model.data_flits);
    $display("FIGURE flit_rate_pct %0.2f", rate);
    if (window_flits != window_cycles)
      fail($sformatf("workload: %0d flits in a %0d-cycle window with the link always ready", window_flits, window_cycles));

    // conflicts, fences, stalls and bubbles
    traffic_all(1'b1, 80, 50, 50, 3, 25, 10, 15, 1'b0);
    link_mode = LINK_RANDOM;
    link_pct = 85;
    regime_period = 150;
    wait_cycles(2500);
    regime_period = 0;
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(5000, "workload");

    wait_ring(40);
    read_flit_count(value, low, high);
    if (value != pin_flits)
      fail($sformatf("FLIT_COUNT %0d after traffic stopped, %0d flits seen at the pins", value, pin_flits));
    $display("RESULT workload: FLIT_COUNT %0d, pins %0d", value, pin_flits);
  endtask

  task automatic test_latency();
    int worst;
    int latency;
    int unsigned id;
    worst = 0;
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    wait_cycles(30);
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++)
        for (int tc = 0; tc < 2; tc++) begin
          wait_cycles(12 + below(5));
          id = send_request(c, 1'b0, tc[0], round == 1 && c == 3, fresh_line(c), 0, 0);
          wait_sent(id, 100, "latency");
          if (!model.requests.exists(id) || !model.requests[id].sent)
            continue;
          latency = int'(model.requests[id].sent_cycle - model.requests[id].accept_cycle);
          $display("RESULT latency: channel %0d tc %0d read %0d edges", c, tc, latency);
          if (latency > worst)
            worst = latency;
        end
    for (int c = 0; c < 4; c++) begin
      wait_cycles(12);
      id = send_request(c, 1'b1, c[0], 1'b0, fresh_line(c), 0, 0);
      wait_sent(id, 100, "latency");
      $display("RESULT latency: channel %0d write header %0d edges after beat 1", c,
               model.requests[id].sent_cycle - model.requests[id].enqueue_cycle);
    end
    drain(200, "latency");
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 7)
      fail($sformatf("uncontended read latency %0d edges, the specification's limit is 7", worst));
  endtask

  // same-line write then read, beat 1 header field random
  task automatic write_then_read(int channel, bit spaced);
    logic [45:0] line;
    int unsigned write_id;
    int unsigned read_id;
    line = random_line();
    write_id = send_request(channel, 1'b1, below(2), 1'b0, line, 0, spaced ? below(3) : 0);
    read_id = send_request(channel, 1'b0, below(2), 1'b0, line, 0, 0);
    if (chance(50))
      void'(send_request(channel, 1'b1, below(2), 1'b0, line, 0, 0));
    if (chance(50))
      void'(send_request(channel, 1'b0, below(2), 1'b0, alias_line(line), 0, 0));
  endtask

  // send writes until the RwD counter is empty
  task automatic spend_credits();
    credit_mode_rwd = CREDIT_NONE;
    while (model.credit_rwd > 0) begin
      for (int i = 0; i < model.credit_rwd; i++)
        void'(send_request(i % 4, 1'b1, below(2), 1'b0, fresh_line(i % 4), 0, 0));
      drain(1000, "spending RwD credits");
    end
  endtask

  // a line of the given hash
  function automatic logic [45:0] line_of_hash(logic [11:0] hash);
    logic [45:0] line;
    line = random_line();
    line[11:0] = line[11:0] ^ line_hash(line) ^ hash;
    return line;
  endfunction

  task automatic wait_all_sent(int unsigned ids[$], int timeout, string label);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      foreach (ids[i])
        if (!(model.requests.exists(ids[i]) && model.requests[ids[i]].sent))
          done = 1'b0;
      if (!done)
        @(posedge clk);
      waited++;
    end while (!done && waited < timeout);
    foreach (ids[i])
      if (!(model.requests.exists(ids[i]) && model.requests[ids[i]].sent)) begin
        fail($sformatf("%s: request %0d (line %h) not sent in %0d cycles though it depends on nothing",
                       label, ids[i], model.requests.exists(ids[i]) ? header_line(model.requests[ids[i]].header) : 46'h0, timeout));
        return;
      end
  endtask

  // an older request held by its credits; younger ones on lines one bit away must go, aliases must wait
  task automatic hash_probe(int channel, bit older_write, logic [11:0] hash, bit older_fence);
    logic [45:0] line;
    int unsigned older;
    int unsigned probes[$];
    string label;
    label = $sformatf("hash probe channel %0d, older %s, hash %h", channel, older_write ? "write" : "read", hash);
    if (older_fence)
      label = {label, ", fence"};
    drain(3000, label);
    if (older_write) begin
      spend_credits();
      credit_mode_rwd = CREDIT_NONE;
      credit_mode_req = CREDIT_PLENTY;
    end else begin
      spend_req_credits();
      credit_mode_req = CREDIT_NONE;
      credit_mode_rwd = CREDIT_PLENTY;
    end
    line = line_of_hash(hash);
    older = send_request(channel, older_write, below(2), older_fence, line, 0, 0);
    wait_accepted(older, 100, label);
    for (int bit_index = 0; bit_index < 46; bit_index++)
      if (older_write || bit_index % 4 == below(4))
        probes.push_back(send_request(channel, !older_write, 1'b0, 1'b0, line ^ (46'd1 << bit_index), 0, 0));
    if (older_fence) begin
      wait_cycles(80);
    end else begin
      wait_all_sent(probes, 300, label);
      void'(send_request(channel, !older_write, 1'b1, 1'b0, alias_line(line), 0, 0));
      void'(send_request(channel, !older_write, 1'b1, 1'b0, line, 0, 0));
      void'(send_request(channel, !older_write, 1'b1, 1'b1, random_line(), 0, 0));
      wait_cycles(60);
    end
    if (model.requests[older].sent)
      fail($sformatf("%s: the older request was sent without a credit", label));
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(1000, label);
  endtask

  task automatic spend_req_credits();
    credit_mode_req = CREDIT_NONE;
    while (model.credit_req > 0) begin
      for (int i = 0; i < model.credit_req; i++)
        void'(send_request(i % 4, 1'b0, below(2), 1'b0, fresh_line(i % 4), 0, 0));
      drain(1000, "spending Req credits");
    end
  endtask

  // all entries but one hold blocked writes; the j-th is a fence, or has a same-line read in the
  // last entry; stepping j reaches every entry the writes occupy, in whatever order they are taken
  task automatic entry_fill_rounds(int channel, int depth);
    string label;
    label = $sformatf("entry fill channel %0d", channel);
    for (int j = 0; j < depth - 1; j++) begin
      logic [45:0] lines[$];
      bit fence;
      drain(3000, label);
      spend_credits();
      credit_mode_req = CREDIT_PLENTY;
      fence = j % 2 == 1;
      for (int i = 0; i < depth - 1; i++) begin
        lines.push_back(fresh_line(channel));
        void'(send_request(channel, 1'b1, below(2), fence && i == j, lines[i], 0, 0));
      end
      if (!fence)
        void'(send_request(channel, 1'b0, below(2), 1'b0, lines[j], 0, 0));
      wait_cycles(2 * depth + 20);
      credit_mode_rwd = CREDIT_TRICKLE;
      drain(3000, label);
    end
    credit_mode_rwd = CREDIT_PLENTY;
  endtask

  // one blocked write or fence and a younger request that must wait for it, round after round, so
  // that the blocked one passes through every tracker entry whatever order entries are taken in
  task automatic entry_rounds(int channel, int rounds);
    string label;
    label = $sformatf("entry rounds channel %0d", channel);
    drain(3000, label);
    spend_credits();
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_MANUAL;
    manual_rwd.delete();
    for (int round = 0; round < rounds; round++) begin
      logic [45:0] line;
      int unsigned older;
      int unsigned younger;
      bit fence;
      for (int i = below(3); i > 0; i--)
        void'(send_request(channel, 1'b0, below(2), 1'b0, fresh_line(channel), 0, 0));
      fence = round % 3 == 2;
      line = fresh_line(channel);
      older = send_request(channel, 1'b1, below(2), fence, line, 0, 0);
      younger = send_request(channel, 1'b0, below(2), 1'b0, fence ? fresh_line(channel) : line, 0, 0);
      if (fence)
        younger = send_request(channel, 1'b0, below(2), 1'b0, fresh_line(channel), 0, 0);
      wait_accepted(younger, 100, label);
      wait_cycles(12);
      if (model.requests[younger].sent)
        fail($sformatf("%s: request %0d sent before the blocked %s %0d", label, younger, fence ? "fence" : "write", older));
      manual_rwd.push_back(1);
      wait_sent(younger, 100, label);
    end
    credit_mode_rwd = CREDIT_PLENTY;
    drain(1000, label);
  endtask

  // chains on one or two lines of one channel: each request waits for the one before and for nothing else
  task automatic line_chain(int channel, int length);
    logic [45:0] lines[3];
    int unsigned ids[$];
    string label;
    label = $sformatf("line chain channel %0d", channel);
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    link_mode = LINK_ALWAYS;
    drain(3000, label);
    lines[0] = random_line();
    lines[1] = alias_line(lines[0]);
    lines[2] = random_line();
    for (int i = 0; i < length; i++)
      ids.push_back(send_request(channel, chance(50), below(2), chance(5), lines[below(i % 16 < 8 ? 1 : 3)],
                                 chance(60) ? 0 : below(7), chance(20) ? below(3) : 0));
    wait_all_sent(ids, 12 * length + 100, label);
    drain(1000, label);
  endtask

  // Reads of one channel fill its tracker, queued behind a queue 1 head that waits on another
  // channel's write. A younger read of each of their lines depends on nothing and must be sent,
  // so no read entry may look like a write. With lead_write the channel's own write holds the
  // first entry during the fill and leaves before the probes, so the reads also take the last.
  task automatic read_entry_probes(int channel, int depth, bit lead_write);
    int other;
    int unsigned lead;
    int unsigned blocker;
    int unsigned head;
    int unsigned probes[$];
    logic [45:0] lines[$];
    logic [45:0] line;
    string label;
    label = $sformatf("read entry probes channel %0d%s", channel, lead_write ? " after a write" : "");
    other = (channel + 1) % 4;
    drain(3000, label);
    spend_credits();
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_MANUAL;
    manual_rwd.delete();

    if (lead_write) begin
      lead = send_request(channel, 1'b1, below(2), 1'b0, fresh_line(channel), 0, 0);
      wait_accepted(lead, 100, label);
      wait_cycles(2);
    end
    line = fresh_line(other);
    blocker = send_request(other, 1'b1, below(2), 1'b0, line, 0, 0);
    head = send_request(other, 1'b0, 1'b1, 1'b0, line, 0, 0);
    wait_accepted(head, 100, label);
    wait_cycles(2);
    for (int i = 0; i < depth - 1; i++) begin
      lines.push_back(fresh_line(channel));
      void'(send_request(channel, 1'b0, 1'b1, 1'b0, lines[i], 0, 0));
    end
    wait_cycles(depth + 20);
    if (lead_write) begin
      manual_rwd.push_back(1);
      wait_sent(lead, 100, label);
    end

    foreach (lines[i])
      probes.push_back(send_request(channel, 1'b0, 1'b0, 1'b0, lines[i], 0, 0));
    wait_all_sent(probes, 20 * depth + 100, label);
    if (model.requests[head].sent)
      fail($sformatf("%s: read %0d sent before the write it depends on", label, head));
    $display("RESULT ordering: %s, %0d reads queued behind a blocked head, each passed by a read of its line",
             label, lines.size());
    credit_mode_rwd = CREDIT_PLENTY;
    drain(3000, label);
  endtask

  // requests one channel alone can hold with Req credits withheld
  task automatic measure_depth(int channel, output int depth);
    longint accepted;
    longint transfers;
    drain(3000, "depth");
    spend_req_credits();
    set_traffic(channel, 1'b1, 100, 0, 0, 0, 0, 0, 0, 1'b1);
    fill_until_stuck("depth", 1, accepted, transfers);
    depth = int'(accepted) - CHANNEL_BUFFER;
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_PLENTY;
    drain(3000, "depth");
  endtask

  task automatic test_ordering();
    link_mode = LINK_RANDOM;
    link_pct = 70;
    regime_period = 120;
    traffic_all(1'b1, 80, 50, 50, 2, 20, 8, 20, 1'b0);
    wait_cycles(3000);

    // same-line pairs behind withheld RwD credits, none left in the counter
    regime_period = 0;
    credit_mode_req = CREDIT_TRICKLE;
    credit_mode_rwd = CREDIT_TRICKLE;
    drain(4000, "ordering");
    spend_credits();
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_NONE;
    for (int round = 0; round < 40; round++) begin
      write_then_read(below(4), round % 3 == 0);
      if (round % 8 == 7) begin
        wait_cycles(60);
        credit_mode_rwd = CREDIT_RANDOM;
        wait_cycles(40);
        credit_mode_rwd = CREDIT_NONE;
      end
    end
    wait_cycles(100);
    credit_mode_rwd = CREDIT_PLENTY;
    link_mode = LINK_ALWAYS;
    drain(4000, "ordering pairs");

    // link stalls under conflicts
    traffic_all(1'b1, 90, 50, 50, 4, 40, 15, 10, 1'b0);
    regime_period = 80;
    stall_expected = 1'b1;
    link_mode = LINK_STALL;
    wait_cycles(300);
    link_mode = LINK_RANDOM;
    link_pct = 60;
    stall_expected = 1'b0;
    wait_cycles(2500);
    regime_period = 0;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    link_mode = LINK_ALWAYS;
    drain(5000, "ordering");
    $display("RESULT ordering: %0d headers, %0d passes of an older request checked, %0d of them by a read over a same-hash read",
             model.headers, model.channel_passes, model.free_pairs_seen);

    // every hash bit and tracker entry of every channel
    for (int c = 0; c < 4; c++) begin
      logic [11:0] hash;
      hash = 12'(random32());
      hash_probe(c, 1'b1, hash, 1'b0);
      hash_probe(c, 1'b1, ~hash, 1'b0);
      hash_probe(c, 1'b0, 12'(random32()), 1'b0);
      hash_probe(c, 1'b1, 12'(random32()), 1'b1);
    end
    for (int c = 0; c < 4; c++)
      line_chain(c, 120);

    // prefilled queues with conflicts: the exact grant order shows every dependency, needed or not
    for (int round = 0; round < 8; round++) begin
      int counts[4];
      int bound;
      bound = round % 4 == 0 ? 0 : round % 4 == 1 ? 255 : round % 4 == 2 ? 2 : 16;
      set_starve_bound(bound);
      foreach (counts[q])
        counts[q] = 8 + below(10);
      prefill_and_check(bound, counts, below(4), $sformatf("conflicts round %0d", round), 45);
    end
    begin
      int depth;
      measure_depth(1, depth);
      $display("RESULT ordering: tracker probes done, one channel holds %0d requests", depth);
      for (int c = 0; c < 4; c++) begin
        entry_fill_rounds(c, depth);
        entry_rounds(c, 2 * depth + 4);
      end
      for (int c = 0; c < 4; c++) begin
        read_entry_probes(c, depth, 1'b0);
        read_entry_probes(c, depth, 1'b1);
      end
    end
  endtask

  task automatic test_flit_rate();
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;

    // one class at a time
    traffic_all(1'b1, 100, 0, 0, 0, 0, 0, 0, 1'b1);
    expect_full_rate("read TC0 only", 300, 1500, 1'b0);
    drain(2000, "read TC0 only");
    traffic_all(1'b1, 100, 0, 100, 0, 0, 0, 0, 1'b1);
    expect_full_rate("read TC1 only", 300, 1000, 1'b0);
    drain(2000, "read TC1 only");
    traffic_all(1'b1, 100, 100, 100, 0, 0, 0, 0, 1'b1);
    expect_full_rate("write TC1 only", 300, 1500, 1'b0);

    // writes of both classes, then after a link stall
    traffic_all(1'b1, 100, 100, 50, 0, 0, 0, 0, 1'b1);
    expect_full_rate("write only", 300, 1500, 1'b0);
    stall_expected = 1'b1;
    link_mode = LINK_STALL;
    wait_cycles(400);
    stall_expected = 1'b0;
    link_mode = LINK_ALWAYS;
    expect_full_rate("write only after a 400-cycle link stall", 0, 1000, 1'b0);

    // link ready one cycle in two
    link_mode = LINK_ALTERNATE;
    expect_full_rate("write only, link ready every other cycle", 200, 2000, 1'b1);
    traffic_all(1'b1, 100, 50, 50, 0, 0, 0, 0, 1'b1);
    expect_full_rate("mixed, link ready every other cycle", 200, 1000, 1'b1);
    link_mode = LINK_ALWAYS;
    drain(3000, "flit rate");
  endtask

  // fill a resource with credits withheld, then check nothing was lost
  task automatic fill_until_stuck(string label, int channels, output longint accepted, output longint transfers);
    longint start_transfers;
    longint start_reads;
    longint start_writes;
    longint last;
    int quiet;
    start_transfers = transfers_total;
    start_reads = model.accepted_reads;
    start_writes = model.accepted_writes;
    stall_expected = 1'b1;
    quiet = 0;
    last = transfers_total;
    while (quiet < 300) begin
      @(posedge clk);
      if (transfers_total != last)
        quiet = 0;
      else
        quiet++;
      last = transfers_total;
      if (cycle > 2000000)
        break;
    end
    traffic_stop();
    accepted = model.accepted_reads - start_reads + model.accepted_writes - start_writes;
    transfers = transfers_total - start_transfers;
    for (int c = 4 - channels; c < 4; c++)
      if (!stimulus.presenting[c] && channels == 4)
        fail($sformatf("%s: channel %0d had nothing left to offer", label, c));
  endtask

  // Pairs of tracker entries (waiting, awaited), grouped into rounds. The tracker hands out the
  // lowest free entry, so the pairs of a round keep one order on both sides and use each entry
  // once. Every ordered pair of entries is in exactly one round, and the rounds whose waiting
  // entry lies below the awaited one mirror those above.
  localparam int PAIR_ROUNDS_MAX = 128;
  int pair_wait [PAIR_ROUNDS_MAX][DEPTH_MAX];
  int pair_awaited [PAIR_ROUNDS_MAX][DEPTH_MAX];
  int pair_count [PAIR_ROUNDS_MAX];
  int pair_rounds = 0;

  function automatic void plan_pairs(int depth);
    bit covered [DEPTH_MAX][DEPTH_MAX];
    int half;
    foreach (covered[i, j])
      covered[i][j] = 1'b0;
    pair_rounds = 0;
    while (pair_rounds < PAIR_ROUNDS_MAX / 2) begin
      bit used [DEPTH_MAX];
      int size;
      size = 0;
      foreach (used[i])
        used[i] = 1'b0;
      for (int span = 1; span < depth; span++)
        for (int awaited = 0; awaited + span < depth; awaited++) begin
          int waiting;
          bit fits;
          waiting = awaited + span;
          fits = !covered[waiting][awaited] && !used[waiting] && !used[awaited];
          for (int k = 0; k < size && fits; k++)
            if ((waiting < pair_wait[pair_rounds][k]) != (awaited < pair_awaited[pair_rounds][k]))
              fits = 1'b0;
          if (fits) begin
            // insert in order
            int at;
            at = size;
            while (at > 0 && pair_awaited[pair_rounds][at - 1] > awaited) begin
              pair_wait[pair_rounds][at] = pair_wait[pair_rounds][at - 1];
              pair_awaited[pair_rounds][at] = pair_awaited[pair_rounds][at - 1];
              at--;
            end
            pair_wait[pair_rounds][at] = waiting;
            pair_awaited[pair_rounds][at] = awaited;
            size++;
            used[waiting] = 1'b1;
            used[awaited] = 1'b1;
            covered[waiting][awaited] = 1'b1;
          end
        end
      if (size == 0)
        break;
      pair_count[pair_rounds] = size;
      pair_rounds++;
    end

    half = pair_rounds;
    for (int r = 0; r < half; r++) begin
      pair_count[half + r] = pair_count[r];
      for (int k = 0; k < pair_count[r]; k++) begin
        pair_wait[half + r][pair_count[r] - 1 - k] = depth - 1 - pair_wait[r][k];
        pair_awaited[half + r][pair_count[r] - 1 - k] = depth - 1 - pair_awaited[r][k];
      end
    end
    pair_rounds = 2 * half;
  endfunction

  // a line whose hash no other line of the round has
  function automatic logic [45:0] distinct_line(int channel, ref bit hashes [4096]);
    logic [45:0] line;
    do
      line = fresh_line(channel);
    while (hashes[line_hash(line)]);
    hashes[line_hash(line)] = 1'b1;
    return line;
  endfunction

  // One round on one channel. Writes of class 0 take the awaited entries and wait for RwD
  // credits, and reads of their lines take the waiting entries, in both read queues by turns so
  // that each read is at the head of its queue when its write is granted. The other entries hold
  // reads ahead of every waiting read of their queue, or else more writes, so that no other read
  // competes for a waiting read's grant. Where the reads must sit below their writes, placeholder
  // reads keep the entries until the writes are in. One RwD credit every third cycle then grants
  // the writes in order, and each read must be sent exactly two cycles after its write: earlier,
  // it did not wait, and later, the release reached its row late.
  task automatic pair_round(int channel, int round, int depth, ref int late);
    int kind [DEPTH_MAX];
    int pair_at [DEPTH_MAX];
    int read_class [DEPTH_MAX];
    logic [45:0] line [DEPTH_MAX];
    int first_wait [2];
    int unsigned write_ids [$];
    int unsigned front_ids [$];
    int unsigned read_id [DEPTH_MAX];
    int unsigned awaited_id [DEPTH_MAX];
    int unsigned last;
    bit hashes [4096];
    bit below;
    string label;
    label = $sformatf("tracker pairs channel %0d round %0d", channel, round);
    below = pair_wait[round][0] < pair_awaited[round][0];

    // entry kinds: 0 read that waits on nothing, 1 write, 2 write with a waiting read, 3 waiting read
    foreach (kind[e]) begin
      kind[e] = 0;
      pair_at[e] = -1;
      read_class[e] = 0;
    end
    first_wait = '{DEPTH_MAX, DEPTH_MAX};
    for (int k = 0; k < pair_count[round]; k++) begin
      int waiting;
      waiting = pair_wait[round][k];
      kind[pair_awaited[round][k]] = 2;
      kind[waiting] = 3;
      pair_at[waiting] = k;
      pair_at[pair_awaited[round][k]] = k;
      read_class[waiting] = k % 2;
      if (first_wait[k % 2] == DEPTH_MAX)
        first_wait[k % 2] = waiting;
    end
    for (int e = 0; e < depth; e++)
      if (kind[e] == 0) begin
        if (e < first_wait[0])
          read_class[e] = 0;
        else if (e < first_wait[1])
          read_class[e] = 1;
        else
          kind[e] = 1;
      end

    // fill in entry order, nothing granted
    credit_mode_req = CREDIT_NONE;
    credit_mode_rwd = CREDIT_NONE;
    for (int e = 0; e < depth; e++) begin
      line[e] = distinct_line(channel, hashes);
      if (kind[e] == 1 || kind[e] == 2) begin
        last = send_request(channel, 1'b1, 1'b0, 1'b0, line[e], 0, 0);
        write_ids.push_back(last);
        awaited_id[e] = last;
      end else if (below) begin
        last = send_request(channel, 1'b0, e[0], 1'b0, distinct_line(channel, hashes), 0, 0);
        front_ids.push_back(last);
      end else begin
        last = send_request(channel, 1'b0, read_class[e][0], 1'b0,
                            kind[e] == 3 ? line[pair_awaited[round][pair_at[e]]] : line[e], 0, 0);
        read_id[e] = last;
      end
    end
    wait_accepted(last, 200, label);
    wait_cycles(4);

    // placeholders leave, and the reads take their entries in order
    if (below) begin
      credit_mode_req = CREDIT_EXACT;
      wait_all_sent(front_ids, 400, label);
      credit_mode_req = CREDIT_NONE;
      front_ids.delete();
      wait_cycles(4);
      for (int e = 0; e < depth; e++)
        if (kind[e] == 0 || kind[e] == 3) begin
          last = send_request(channel, 1'b0, read_class[e][0], 1'b0,
                              kind[e] == 3 ? line[pair_awaited[round][pair_at[e]]] : line[e], 0, 0);
          read_id[e] = last;
        end
      wait_accepted(last, 200, label);
      wait_cycles(4);
    end

    // reads ahead of the first waiting read of their queue go first
    for (int e = 0; e < depth; e++)
      if (kind[e] == 0 && e < first_wait[read_class[e]])
        front_ids.push_back(read_id[e]);
    credit_mode_req = CREDIT_EXACT;
    wait_all_sent(front_ids, 400, label);
    wait_cycles(3);

    credit_mode_rwd = CREDIT_MANUAL;
    manual_rwd.delete();
    foreach (write_ids[i]) begin
      manual_rwd.push_back(1);
      manual_rwd.push_back(0);
      manual_rwd.push_back(0);
    end
    drain(1000, label);
    credit_mode_rwd = CREDIT_NONE;

    for (int e = 0; e < depth; e++)
      if (kind[e] == 3) begin
        int unsigned awaited;
        longint gap;
        awaited = awaited_id[pair_awaited[round][pair_at[e]]];
        if (!model.requests[read_id[e]].sent || !model.requests[awaited].sent)
          continue;
        gap = model.requests[read_id[e]].sent_cycle - model.requests[awaited].sent_cycle;
        if (gap != 2) begin
          late++;
          fail($sformatf("%s: the read in entry %0d was sent %0d cycles after the write in entry %0d it waited on, expected 2",
                         label, e, gap, pair_awaited[round][pair_at[e]]));
        end
      end
  endtask

  // every entry of every tracker waits on every other entry once
  task automatic tracker_pairs(int depth);
    int late;
    int pairs;
    if (errors != 0)
      return;
    late = 0;
    pairs = 0;
    plan_pairs(depth);
    for (int r = 0; r < pair_rounds; r++)
      pairs += pair_count[r];
    drain(3000, "tracker pairs");
    spend_credits();
    spend_req_credits();
    link_mode = LINK_ALWAYS;
    stall_expected = 1'b1;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < pair_rounds && errors == 0; r++)
        pair_round(c, r, depth, late);
    stall_expected = 1'b0;
    $display("RESULT fill: tracker pairs, %0d rounds of %0d pairs on each channel, %0d reads off the two-cycle release",
             pair_rounds, pairs, late);
    if (pairs != depth * (depth - 1))
      fail($sformatf("tracker pairs: %0d pairs planned for %0d entries", pairs, depth));
  endtask

  // A fenced write waits for its credit in one entry of two channels at once, and a write and a
  // read of other lines follow it on each channel, the read at the head of queue 0 on the first
  // channel and of queue 1 on the second. Reads ahead of the fence fill the entries below it and
  // leave once the fence is in. The read must wait for the fence whatever the fence's entry and
  // whatever header the port register held in between.
  task automatic fence_round(int first, int entry);
    int unsigned fences [2];
    int unsigned reads [2];
    int unsigned ahead [$];
    string label;
    label = $sformatf("fence in entry %0d of channels %0d and %0d", entry, first, first + 1);
    credit_mode_req = CREDIT_NONE;
    credit_mode_rwd = CREDIT_NONE;
    for (int k = 0; k < 2; k++) begin
      int channel;
      channel = first + k;
      for (int i = 0; i < entry; i++)
        ahead.push_back(send_request(channel, 1'b0, k[0], 1'b0, fresh_line(channel), 0, 0));
      fences[k] = send_request(channel, 1'b1, below(2), 1'b1, fresh_line(channel), 0, 0);
      void'(send_request(channel, 1'b1, below(2), 1'b0, fresh_line(channel), 0, 0));
      reads[k] = send_request(channel, 1'b0, k[0], 1'b0, fresh_line(channel), 0, 0);
    end
    wait_accepted(reads[0], 200, label);
    wait_accepted(reads[1], 200, label);
    credit_mode_req = CREDIT_EXACT;
    wait_all_sent(ahead, 400, label);
    wait_cycles(20);
    for (int k = 0; k < 2; k++)
      if (model.requests[reads[k]].sent)
        fail($sformatf("%s: read %0d sent while the fence %0d waited", label, reads[k], fences[k]));
    credit_mode_rwd = CREDIT_EXACT;
    drain(1000, label);
  endtask

  // a fence in every entry of every tracker
  task automatic fence_entries(int depth);
    if (errors != 0)
      return;
    drain(3000, "fence entries");
    spend_credits();
    spend_req_credits();
    link_mode = LINK_ALWAYS;
    stall_expected = 1'b1;
    for (int first = 0; first < 4; first += 2)
      for (int entry = 0; entry < depth && errors == 0; entry++)
        fence_round(first, entry);
    stall_expected = 1'b0;
    $display("RESULT fill: a fence in each of the %0d entries of every tracker held the reads behind it", depth);
  endtask

  // pool and trackers: channels 0-1 write TC0, 2-3 write TC1; with fewer than 128 tracker
  // entries each channel also holds one write's beat 0 in a pool line
  task automatic pool_fill(longint depth, longint buffer, string label);
    longint accepted;
    longint transfers;
    longint expected;
    longint lines;
    credit_mode_rwd = CREDIT_NONE;
    for (int c = 0; c < 4; c++)
      set_traffic(c, 1'b1, 100, 100, c >= 2 ? 100 : 0, 0, 0, 0, 0, 1'b1);
    fill_until_stuck(label, 4, accepted, transfers);
    expected = 4 * depth >= POOL_LINES ? 2 * POOL_LINES + 4 * buffer : 8 * depth + 4 + 4 * buffer;
    lines = 4 * depth >= POOL_LINES ? POOL_LINES : 4 * depth + 4;
    $display("RESULT fill: %s: %0d transfers (%0d writes) held with RwD credits withheld, %0d of %0d pool lines in use",
             label, transfers, accepted, lines, POOL_LINES);
    if (transfers != expected)
      fail($sformatf("%s fill took %0d transfers, expected %0d", label, transfers, expected));
    stall_expected = 1'b0;
    credit_mode_rwd = CREDIT_EXACT;
    drain(4000, label);
  endtask

  // The free list chooses the next line a cycle ahead and keeps it until a write takes it. For
  // every line, writes first take all the lines below it and leave again, and one more write then
  // takes the chosen line while every line below it is free. No line below may be marked as taken
  // with it, so the pool holds all its lines afterwards.
  task automatic line_ladder();
    if (errors != 0)
      return;
    drain(3000, "line ladder");
    spend_credits();
    credit_mode_req = CREDIT_EXACT;
    credit_mode_rwd = CREDIT_NONE;
    link_mode = LINK_ALWAYS;
    stall_expected = 1'b1;
    for (int top = 1; top < POOL_LINES && errors == 0; top++) begin
      int unsigned last [4];
      string label;
      label = $sformatf("line ladder at line %0d", top);
      for (int k = 0; k < top; k++)
        last[k % 4] = send_request(k % 4, 1'b1, k[1], 1'b0, fresh_line(k % 4), 0, 0);
      for (int c = 0; c < 4 && c < top; c++)
        wait_accepted(last[c], 400, label);
      wait_cycles(4);
      credit_mode_rwd = CREDIT_EXACT;
      drain(1000, label);
      credit_mode_rwd = CREDIT_NONE;
      void'(send_request(top % 4, 1'b1, below(2), 1'b0, fresh_line(top % 4), 0, 0));
      credit_mode_rwd = CREDIT_EXACT;
      drain(1000, label);
      credit_mode_rwd = CREDIT_NONE;
    end
    stall_expected = 1'b0;
    $display("RESULT fill: line ladder, lines 1 to %0d each taken while every line below was free", POOL_LINES - 1);
  endtask

  task automatic test_fill();
    longint accepted;
    longint transfers;
    longint three;
    longint buffer;
    longint capacity;
    longint depth;
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_EXACT;
    credit_mode_rwd = CREDIT_EXACT;
    core_reset_pulse(4, 0.5);

    // read queue TC0 from three, then four channels: the difference is what one channel holds
    credit_mode_req = CREDIT_NONE;
    for (int c = 0; c < 3; c++)
      set_traffic(c, 1'b1, 100, 0, 0, 0, 0, 0, 0, 1'b1);
    fill_until_stuck("read TC0 queue, three channels", 3, three, transfers);
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_EXACT;
    drain(3000, "read TC0 queue, three channels");
    credit_mode_req = CREDIT_NONE;
    traffic_all(1'b1, 100, 0, 0, 0, 0, 0, 0, 1'b1);
    fill_until_stuck("read TC0 queue", 4, accepted, transfers);
    buffer = accepted - three;
    capacity = accepted - 4 * buffer;
    $display("RESULT fill: read TC0 queue took %0d reads from three channels and %0d from four: %0d entries, %0d held in each channel",
             three, accepted, capacity, buffer);
    if (capacity != QUEUE_ENTRIES || buffer < 1 || buffer > CHANNEL_BUFFER)
      fail($sformatf("read TC0 queue holds %0d entries with %0d per channel in front, expected %0d and 1 to %0d",
                     capacity, buffer, QUEUE_ENTRIES, CHANNEL_BUFFER));
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_EXACT;
    drain(3000, "read TC0 queue");

    // read queue TC1
    credit_mode_req = CREDIT_NONE;
    traffic_all(1'b1, 100, 0, 100, 0, 0, 0, 0, 1'b1);
    fill_until_stuck("read TC1 queue", 4, accepted, transfers);
    $display("RESULT fill: read TC1 queue took %0d reads", accepted);
    if (accepted != QUEUE_ENTRIES + 4 * buffer)
      fail($sformatf("read TC1 queue took %0d reads, expected %0d", accepted, QUEUE_ENTRIES + 4 * buffer));
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_EXACT;
    drain(3000, "read TC1 queue");

    // one channel alone fills its tracker: depth plus what the channel holds
    credit_mode_req = CREDIT_NONE;
    set_traffic(2, 1'b1, 100, 0, 0, 0, 0, 0, 0, 1'b1);
    fill_until_stuck("one channel's tracker", 1, accepted, transfers);
    depth = accepted - buffer;
    $display("RESULT fill: channel 2 alone took %0d reads: TRACKER_DEPTH %0d", accepted, depth);
    if (depth < DEPTH_MIN || depth > DEPTH_MAX)
      fail($sformatf("one channel took %0d reads, a tracker depth of %0d", accepted, depth));
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_EXACT;
    drain(3000, "one channel's tracker");

    pool_fill(depth, buffer, "pool");

    // write queue TC0
    credit_mode_rwd = CREDIT_NONE;
    traffic_all(1'b1, 100, 100, 0, 0, 0, 0, 0, 1'b1);
    fill_until_stuck("write TC0 queue", 4, accepted, transfers);
    $display("RESULT fill: write TC0 queue took %0d writes", accepted);
    if (accepted != QUEUE_ENTRIES + 4 * buffer)
      fail($sformatf("write TC0 queue took %0d writes, expected %0d", accepted, QUEUE_ENTRIES + 4 * buffer));
    stall_expected = 1'b0;
    credit_mode_rwd = CREDIT_EXACT;
    drain(4000, "write TC0 queue");

    // write queue TC1 from three channels
    credit_mode_rwd = CREDIT_NONE;
    for (int c = 1; c < 4; c++)
      set_traffic(c, 1'b1, 100, 100, 100, 0, 0, 0, 0, 1'b1);
    fill_until_stuck("write TC1 queue", 3, accepted, transfers);
    $display("RESULT fill: write TC1 queue took %0d writes from three channels", accepted);
    if (accepted != QUEUE_ENTRIES + 3 * buffer)
      fail($sformatf("write TC1 queue took %0d writes, expected %0d", accepted, QUEUE_ENTRIES + 3 * buffer));
    stall_expected = 1'b0;
    credit_mode_rwd = CREDIT_EXACT;
    drain(4000, "write TC1 queue");

    // everything at once with conflicts, then both credits released
    credit_mode_req = CREDIT_NONE;
    credit_mode_rwd = CREDIT_NONE;
    traffic_all(1'b1, 100, 50, 50, 5, 30, 10, 10, 1'b0);
    fill_until_stuck("mixed", 4, accepted, transfers);
    $display("RESULT fill: %0d requests held with both credits withheld", accepted);
    if (accepted > 4 * depth + 4 * buffer)
      fail($sformatf("%0d requests held, more than the trackers allow", accepted));
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_EXACT;
    credit_mode_rwd = CREDIT_EXACT;
    drain(5000, "mixed fill");

    // pool lines reused after the fills
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    traffic_all(1'b1, 100, 70, 50, 0, 10, 0, 10, 1'b0);
    wait_cycles(1500);
    drain(4000, "fill reuse");

    line_ladder();
    pool_fill(depth, buffer, "pool after the line ladder");
    tracker_pairs(int'(depth));
    fence_entries(int'(depth));
  endtask

  task automatic test_starve();
    int counts[4];
    int bound;
    int first;
    string label;
    logic [7:0] value;
    credit_mode_req = CREDIT_EXACT;
    credit_mode_rwd = CREDIT_EXACT;
    link_mode = LINK_ALWAYS;
    core_reset_pulse(4, 0.5);

    for (int step = 0; step < 9; step++) begin
      first = 0;
      case (step)
        0: begin
          // bounds 0, 1, 2 and 255
          label = "bound 0";
          bound = 0;
          counts = '{20, 12, 16, 14};
          set_starve_bound(bound);
        end
        1: begin
          label = "bound 1";
          bound = 1;
          first = 2;
          set_starve_bound(bound);
        end
        2: begin
          label = "bound 2";
          bound = 2;
          first = 3;
          counts = '{14, 18, 12, 20};
          set_starve_bound(bound);
        end
        3: begin
          label = "bound 255";
          bound = 255;
          counts = '{24, 10, 12, 12};
          set_starve_bound(bound);
        end
        4: begin
          // a core reset in the middle of starvation clears every passed-over count
          passed_then_reset(0);
          label = "bound 2 after a core reset in mid-starvation";
          bound = 2;
          counts = '{20, 8, 8, 8};
        end
        5: begin
          passed_then_reset(3);
          label = "bound 2 after a core reset with queues 0 to 2 passed over";
          bound = 2;
          first = 3;
          counts = '{8, 8, 8, 20};
        end
        6: begin
          // written twice before a core reset: the core takes the ring's value
          set_starve_bound(5);
          ring_write(REG_STARVE_BOUND, 8'd1);
          ring_read_checked(REG_STARVE_BOUND, value);
          core_reset_pulse(20, 0.4);
          wait_ring(30);
          label = "bound 1 written twice before a core reset";
          bound = 1;
          counts = '{24, 12, 12, 14};
        end
        7: begin
          // written three times, the last during the reset
          set_starve_bound(0);
          ring_write(REG_STARVE_BOUND, 8'd7);
          core_reset_assert(0.6);
          wait_ring(6);
          ring_write(REG_STARVE_BOUND, 8'd2);
          ring_read_checked(REG_STARVE_BOUND, value);
          ring_read_checked(REG_STATUS, value);
          core_reset_release(0.2);
          wait_ring(30);
          label = "bound 2 written three times around a core reset";
          bound = 2;
          first = 1;
          counts = '{10, 22, 14, 12};
        end
        default: begin
          // ring reset alone returns the core to 16
          set_starve_bound(0);
          ring_reset_pulse(8, 0.3);
          ring_read_checked(REG_STARVE_BOUND, value);
          wait_ring(30);
          label = "bound 16 after a ring reset";
          bound = 16;
          counts = '{26, 10, 12, 10};
        end
      endcase
      prefill_and_check(bound, counts, first, label);
    end
    bound_write_timing(6);
  endtask

  // A STARVE_BOUND write that finds the crossing idle is sent at the second ring_clk edge after
  // the edge that samples its data byte, and the arbiter uses it from the third clk edge after
  // the send. Queue 0 holds the older reads and queue 1 is passed over at each grant, so when
  // the bound goes from 0 to 1, the first grant to queue 1 is the first one made with the new
  // value, and its flit is sent at the sixth clk edge after the send.
  task automatic bound_write_timing(int trials);
    int checked;
    checked = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int counts[4];
      realtime write_time;
      realtime send_time;
      realtime margin;
      longint send_edge;
      longint switch_cycle;
      int log_start;
      int before_switch;
      counts = '{24, 24, 0, 0};
      set_starve_bound(0);
      prefill_requests(counts, 0);
      credit_mode_req = CREDIT_MANUAL;
      manual_req.delete();
      log_start = model.grant_log.size();

      // the frame's data byte is sampled at the second ring_clk edge from here
      ring_idle();
      @(posedge ring_clk);
      write_time = $realtime;
      ring_frame(command_byte(1'b1, node, REG_STARVE_BOUND), 8'd1);
      send_time = write_time + 4.0 * ring_period_ns;

      // credits for about eight grants to queue 0 before the switch
      #(send_time - write_time - 8.0 * period_ns);
      for (int i = 0; i < 3; i++)
        manual_req.push_back(15);
      manual_req.push_back(3);
      #(send_time - $realtime);
      @(posedge clk);
      send_edge = cycle;
      margin = $realtime - send_time;
      drain(2000, "bound timing");

      switch_cycle = -1;
      before_switch = 0;
      for (int i = log_start; i < model.grant_log.size() && switch_cycle < 0; i++)
        if (model.requests[model.grant_log[i]].tc)
          switch_cycle = model.requests[model.grant_log[i]].sent_cycle;
        else
          before_switch++;
      if (margin < 0.05 || margin > period_ns - 0.05) begin
        note($sformatf("bound timing trial %0d: send %0.3f ns before a clk edge, not judged", trial, margin));
        continue;
      end
      checked++;
      $display("RESULT starve: bound 1 written, first grant to queue 1 after %0d to queue 0, sent at edge %0d after the send (%0.3f ns before a clk edge)",
               before_switch, switch_cycle - send_edge + 1, margin);
      if (before_switch < 2 || switch_cycle != send_edge + 5)
        fail($sformatf("bound timing trial %0d: first grant to queue 1 sent at edge %0d after the send, after %0d to queue 0; expected edge 6",
                       trial, switch_cycle - send_edge + 1, before_switch));
    end
    if (checked < trials / 2)
      fail($sformatf("bound timing: only %0d of %0d trials away from a clk edge", checked, trials));
  endtask

  // The oldest heads fill one queue, so the other three heads are passed over at every grant.
  // A core reset in the middle of that must leave their counts at 0.
  task automatic passed_then_reset(int oldest);
    int counts[4];
    int grants;
    set_starve_bound(255);
    foreach (counts[q])
      counts[q] = q == oldest ? 20 : 6;
    prefill_requests(counts, oldest);
    credit_mode_req = CREDIT_EXACT;
    credit_mode_rwd = CREDIT_EXACT;
    grants = model.grant_log.size();
    while (model.grant_log.size() < grants + 12)
      @(posedge clk);
    for (int i = grants; i < model.grant_log.size(); i++)
      if (queue_of(model.requests[model.grant_log[i]].write, model.requests[model.grant_log[i]].tc) != oldest)
        fail($sformatf("before the core reset, grant %0d left queue %0d, which held the oldest heads", i - grants, oldest));
    core_reset_assert(0.3);
    set_starve_bound(2);
    core_reset_release(0.6);
    wait_ring(30);
  endtask

  task automatic test_age();
    int unsigned arrival[$];
    int unsigned observed[$];
    int unsigned write_id;
    int unsigned second_id;
    int log_start;
    int reads_between;
    longint credit_cycle;
    longint reads_before;
    longint quiet_reads;
    longint held_reads;
    int index;
    bit write_class;

    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    link_mode = LINK_ALWAYS;
    set_starve_bound(0);

    // link stalled past a 12-bit cycle count, arrivals spread across it
    wait_cycles(30);
    stall_expected = 1'b1;
    link_mode = LINK_STALL;
    log_start = model.grant_log.size();
    begin
      int per_channel[4];
      per_channel = '{0, 0, 0, 0};
      for (int i = 0; i < 72; i++) begin
        int channel;
        int q;
        int unsigned id;
        do
          channel = below(4);
        while (per_channel[channel] >= DEPTH_MIN - 6);
        per_channel[channel]++;
        q = below(4);
        id = send_request(channel, q >= 2, q % 2, 1'b0, fresh_line(channel), 0, 0);
        wait_accepted(id, 400, "long stall");
        arrival.push_back(id);
        wait_cycles(56 + below(6));
      end
    end
    wait_cycles(200);
    $display("RESULT age: link stalled for %0d cycles with %0d requests waiting", cycle - model.requests[arrival[0]].accept_cycle, model.open_count());
    if (cycle - model.requests[arrival[0]].accept_cycle <= 4096)
      fail("long stall shorter than a 12-bit cycle count");
    link_mode = LINK_ALWAYS;
    stall_expected = 1'b0;
    drain(3000, "long stall");
    for (int i = log_start; i < model.grant_log.size(); i++)
      observed.push_back(model.grant_log[i]);
    index = -1;
    foreach (arrival[i])
      if (index < 0 && (i >= observed.size() || observed[i] != arrival[i]))
        index = i;
    if (index >= 0)
      fail($sformatf("long stall: grant %0d is request %0d, the oldest waiting was %0d", index,
                     index < observed.size() ? observed[index] : 0, arrival[index]));
    $display("RESULT age: %0d grants after the stall in age order: %s", observed.size(), index < 0 ? "yes" : "no");

    // write blocked on RwD credits under read traffic, released after 1,000 cycles
    credit_mode_rwd = CREDIT_MANUAL;
    manual_rwd.delete();
    wait_cycles(10);
    if (model.credit_rwd != 0) begin
      for (int i = 0; i < model.credit_rwd; i++)
        void'(send_request(0, 1'b1, 1'b0, 1'b0, fresh_line(0), 0, 0));
      drain(500, "spend RwD credits");
    end
    write_class = below(2);
    write_id = send_request(0, 1'b1, write_class, 1'b0, fresh_line(0), 0, 0);
    second_id = send_request(0, 1'b1, write_class, 1'b0, fresh_line(0), 0, 0);
    wait_accepted(second_id, 100, "blocked write");
    for (int c = 1; c < 4; c++)
      set_traffic(c, 1'b1, 100, 0, 50, 0, 0, 0, 0, 1'b1);
    wait_cycles(1000);
    manual_rwd.push_back(1);
    wait_cycles(2);
    credit_cycle = cycle;
    log_start = model.grant_log.size();
    wait_sent(write_id, 200, "blocked write");
    reads_between = 0;
    for (int i = log_start; i < model.grant_log.size() && model.grant_log[i] != write_id; i++)
      reads_between++;
    $display("RESULT age: write waited behind %0d reads after its credit returned (1,000 cycles of reads)", reads_between);
    if (reads_between > 6)
      fail($sformatf("blocked write lost to %0d younger reads after its credit returned", reads_between));
    wait_cycles(300);
    manual_rwd.push_back(1);
    log_start = model.grant_log.size();
    wait_sent(second_id, 200, "second blocked write");
    reads_between = 0;
    for (int i = log_start; i < model.grant_log.size() && model.grant_log[i] != second_id; i++)
      reads_between++;
    if (reads_between > 6)
      fail($sformatf("write queued behind the blocked write lost to %0d younger reads", reads_between));
    drain(3000, "blocked write");

    // stall long enough to wrap the stamp: enqueues must be held
    write_id = send_request(0, 1'b1, below(2), 1'b0, fresh_line(0), 0, 0);
    wait_accepted(write_id, 100, "wrap write");
    wait_cycles(10);
    reads_before = model.sent_reads;
    stall_expected = 1'b1;
    set_traffic(1, 1'b1, 100, 0, 50, 0, 0, 0, 0, 1'b1);
    wait_cycles(3500);
    quiet_reads = model.sent_reads;
    wait_cycles(1000);
    held_reads = model.sent_reads - reads_before;
    $display("RESULT age: %0d reads from one channel sent while the write waited 4,500 cycles, %0d in the last 1,000",
             held_reads, model.sent_reads - quiet_reads);
    if (model.sent_reads != quiet_reads)
      fail("reads still enqueued 3,500 cycles after a write stalled on credits: the age hold-off did not act");
    if (held_reads < 2038 || held_reads > 2047)
      fail($sformatf("%0d reads entered behind a stalled write, one per enqueue cycle; the hold-off allows 2,039 to 2,047", held_reads));
    manual_rwd.push_back(1);
    log_start = model.grant_log.size();
    wait_sent(write_id, 200, "wrap write");
    reads_between = 0;
    for (int i = log_start; i < model.grant_log.size() && model.grant_log[i] != write_id; i++)
      reads_between++;
    $display("RESULT age: after the hold-off the write went after %0d reads", reads_between);
    if (reads_between > 6)
      fail($sformatf("write lost to %0d reads after the stamp wrapped", reads_between));
    stall_expected = 1'b0;
    credit_mode_rwd = CREDIT_PLENTY;
    wait_cycles(500);
    drain(5000, "age");

    hold_off_pair(1'b0);
    hold_off_pair(1'b1);
  endtask

  // One head of each queue of a kind waits on its credits while the other kind enters. The
  // counter stops exactly 2,040 ahead of the older head, and once that head is granted the
  // younger one stops it again after one more enqueue cycle.
  task automatic hold_off_pair(bit stalled_write);
    int unsigned first_id;
    int unsigned second_id;
    bit first_class;
    longint counted;
    longint quiet;
    longint entered;
    string label;
    label = stalled_write ? "hold-off on the write queues" : "hold-off on the read queues";

    drain(3000, label);
    if (stalled_write) begin
      spend_credits();
      credit_mode_rwd = CREDIT_MANUAL;
      manual_rwd.delete();
    end else begin
      spend_req_credits();
      credit_mode_req = CREDIT_MANUAL;
      manual_req.delete();
    end
    first_class = below(2);
    first_id = send_request(0, stalled_write, first_class, 1'b0, fresh_line(0), 0, 0);
    second_id = send_request(0, stalled_write, !first_class, 1'b0, fresh_line(0), 0, 0);
    wait_accepted(second_id, 100, label);
    wait_cycles(10);

    // one enqueue per cycle at most: reads from one channel, or writes of one class
    counted = flowing_sent(stalled_write);
    stall_expected = 1'b1;
    if (stalled_write) begin
      set_traffic(1, 1'b1, 100, 0, 50, 0, 0, 0, 0, 1'b1);
    end else begin
      set_traffic(1, 1'b1, 100, 100, 0, 0, 0, 0, 0, 1'b1);
      set_traffic(2, 1'b1, 100, 100, 0, 0, 0, 0, 0, 1'b1);
    end
    wait_cycles(3500);
    quiet = flowing_sent(stalled_write);
    wait_cycles(1000);
    entered = flowing_sent(stalled_write) - counted;
    $display("RESULT age: %s, %0d requests entered behind queue %0d's head, %0d in the last 1,000 cycles",
             label, entered, queue_of(stalled_write, first_class), flowing_sent(stalled_write) - quiet);
    if (flowing_sent(stalled_write) != quiet)
      fail($sformatf("%s: requests still enqueued 3,500 cycles after the stall began", label));
    if (entered != 2038)
      fail($sformatf("%s: %0d requests entered after the second stalled head, expected 2,038", label, entered));

    // the older head goes, the younger one holds
    if (stalled_write)
      manual_rwd.push_back(1);
    else
      manual_req.push_back(1);
    wait_sent(first_id, 200, label);
    counted = flowing_sent(stalled_write);
    wait_cycles(300);
    entered = flowing_sent(stalled_write) - counted;
    $display("RESULT age: %s, %0d requests entered after the older head left, queue %0d's still waiting",
             label, entered, queue_of(stalled_write, !first_class));
    if (entered != 1)
      fail($sformatf("%s: %0d requests entered while queue %0d's head was 2,039 behind, expected exactly 1", label, entered,
                     queue_of(stalled_write, !first_class)));
    if (stalled_write)
      manual_rwd.push_back(1);
    else
      manual_req.push_back(1);
    wait_sent(second_id, 200, label);

    stall_expected = 1'b0;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(5000, label);
  endtask

  function automatic longint flowing_sent(bit stalled_write);
    return stalled_write ? model.sent_reads : model.sent_writes;
  endfunction

  task automatic test_credits();
    logic [7:0] value;
    link_mode = LINK_ALWAYS;

    // returns in the first crd_ready cycle count, returns before it are dropped
    for (int round = 0; round < 3; round++) begin
      int first_req;
      int first_rwd;
      first_req = 1 + below(4);
      first_rwd = 1 + below(3);
      if (round == 2) begin
        credit_mode_req = CREDIT_RANDOM;
        credit_mode_rwd = CREDIT_RANDOM;
        traffic_all(1'b1, 90, 50, 50, 0, 10, 0, 10, 1'b0);
        wait_cycles(400);
      end
      core_reset_assert(0.35);
      traffic_stop();
      credit_mode_req = CREDIT_MANUAL;
      credit_mode_rwd = CREDIT_MANUAL;
      manual_req.delete();
      manual_rwd.delete();
      wait_cycles(10);
      manual_req.push_back(first_req);
      manual_rwd.push_back(first_rwd);
      core_reset_release(0.25);
      wait_cycles(READY_RISE_LIMIT + 4);
      if (model.given_req != first_req || model.given_rwd != first_rwd)
        fail($sformatf("credits counted after reset: Req %0d RwD %0d, expected %0d and %0d",
                       model.given_req, model.given_rwd, first_req, first_rwd));
      stall_expected = 1'b1;
      for (int i = 0; i < 6; i++)
        void'(send_request(i % 4, 1'b0, below(2), 1'b0, fresh_line(i % 4), 0, 0));
      for (int i = 0; i < 5; i++)
        void'(send_request((i + 1) % 4, 1'b1, below(2), 1'b0, fresh_line((i + 1) % 4), 0, 0));
      wait_cycles(300);
      if (model.sent_reads != first_req || model.sent_writes != first_rwd)
        fail($sformatf("after reset with %0d Req and %0d RwD credits, %0d reads and %0d writes were sent",
                       first_req, first_rwd, model.sent_reads, model.sent_writes));
      $display("RESULT credits: %0d Req and %0d RwD credits in the first crd_ready cycle sent %0d reads and %0d writes",
               first_req, first_rwd, model.sent_reads, model.sent_writes);
      manual_req.push_back(6 - first_req);
      manual_rwd.push_back(5 - first_rwd);
      wait_cycles(200);
      if (model.sent_reads != 6 || model.sent_writes != 5)
        fail($sformatf("with credits for all, %0d of 6 reads and %0d of 5 writes were sent", model.sent_reads, model.sent_writes));
      stall_expected = 1'b0;
    end

    // RwD saturates at 255, Req reaches exactly 255
    drain(1000, "credits");
    core_reset_pulse(5, 0.5);
    ring_read_checked(REG_STATUS, value);
    for (int i = 0; i < 20; i++) begin
      manual_req.push_back(i < 17 ? 15 : 0);
      manual_rwd.push_back(15);
    end
    wait_cycles(30);
    if (model.overflow_req || !model.overflow_rwd)
      fail("bench did not reach the credit counts it meant to");
    wait_ring(45);
    ring_read_checked(REG_STATUS, value);
    $display("RESULT credits: STATUS %h after 255 Req and 300 RwD credits", value);
    stall_expected = 1'b1;
    for (int i = 0; i < 258; i++)
      void'(send_request(i % 4, 1'b0, below(2), 1'b0, fresh_line(i % 4), 0, 0));
    for (int i = 0; i < 257; i++)
      void'(send_request((i + 2) % 4, 1'b1, below(2), 1'b0, fresh_line((i + 2) % 4), 0, 0));
    wait_cycles(1400);
    if (model.sent_reads != 255 || model.sent_writes != 255)
      fail($sformatf("counters at 255 sent %0d reads and %0d writes, expected 255 each", model.sent_reads, model.sent_writes));
    $display("RESULT credits: counters at 255 sent %0d reads and %0d writes", model.sent_reads, model.sent_writes);
    ring_read_checked(REG_STATUS, value);
    manual_req.push_back(3);
    manual_rwd.push_back(2);
    stall_expected = 1'b0;
    drain(400, "saturation");
    wait_ring(20);
    ring_read_checked(REG_STATUS, value);

    // the sticky bits clear only with a core reset
    core_reset_pulse(6, 0.7);
    wait_ring(45);
    ring_read_checked(REG_STATUS, value);
    $display("RESULT credits: STATUS %h after the core reset", value);

    // Req overflows, RwD reaches exactly 255
    for (int i = 0; i < 18; i++) begin
      manual_req.push_back(15);
      manual_rwd.push_back(i < 17 ? 15 : 0);
    end
    wait_cycles(30);
    if (!model.overflow_req || model.overflow_rwd)
      fail("bench did not reach the credit counts it meant to");
    wait_ring(45);
    ring_read_checked(REG_STATUS, value);
    $display("RESULT credits: STATUS %h after 270 Req and 255 RwD credits", value);

    // plentiful traffic on the remaining credits
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    traffic_all(1'b1, 90, 50, 50, 2, 20, 5, 10, 1'b0);
    wait_cycles(800);
    drain(3000, "credits");
    ring_read_checked(REG_STATUS, value);
  endtask

  // requests held across the release are taken as soon as ready rises
  int unsigned first_ids [4];

  function automatic void first_access_prepare();
    traffic_stop();
    flush_channels();
    for (int c = 0; c < 4; c++) begin
      first_ids[c] = send_request(c, chance(50), below(2), 1'b0, fresh_line(c), 0, 0);
    end
  endfunction

  task automatic first_access_check(string label);
    wait_cycles(READY_RISE_LIMIT + 4);
    for (int c = 0; c < 4; c++) begin
      longint edges;
      if (!model.requests.exists(first_ids[c])) begin
        fail($sformatf("%s: channel %0d took nothing after the reset release", label, c));
        continue;
      end
      edges = model.requests[first_ids[c]].accept_cycle - release_cycle + 1;
      if (c == 0)
        $display("RESULT %s: first transfer taken at edge %0d after the release", label, edges);
      if (edges > READY_RISE_LIMIT)
        fail($sformatf("%s: channel %0d ready only at edge %0d after the reset release", label, c, edges));
    end
  endtask

  task automatic test_core_reset();
    logic [7:0] value;
    longint count;
    longint low;
    longint high;
    link_mode = LINK_RANDOM;
    link_pct = 80;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    traffic_all(1'b1, 90, 50, 50, 3, 25, 5, 20, 1'b0);
    regime_period = 100;
    wait_cycles(600);

    for (int round = 0; round < 14; round++) begin
      int kind;
      int waited;
      kind = round % 7;
      waited = 0;
      case (kind)
        0: begin
          wait_cycles(below(40));
          core_reset_assert(0.1 + 0.8 * real'(below(100)) / 100.0);
        end
        1: begin
          // between the beats of a write
          while (waited < 2000 && !(model.mid_write(0) || model.mid_write(1) || model.mid_write(2) || model.mid_write(3))) begin
            @(posedge clk);
            waited++;
          end
          #(period_ns * 0.2);
          rst_n = 1'b0;
        end
        2: begin
          // between a header flit and its data flits
          while (waited < 2000 && model.owed_data.size() == 0) begin
            @(posedge clk);
            waited++;
          end
          #(period_ns * 0.1);
          rst_n = 1'b0;
        end
        3: begin
          // during a link stall with a flit held
          link_mode = LINK_STALL;
          stall_expected = 1'b1;
          while (waited < 500 && flit_valid !== 1'b1) begin
            @(posedge clk);
            waited++;
          end
          wait_cycles(3);
          #(period_ns * 0.05);
          rst_n = 1'b0;
        end
        4: begin
          // shorter than a cycle
          @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
        5: begin
          core_reset_assert(0.5);
        end
        default: begin
          // ring reset overlapping the core reset
          core_reset_assert(0.45);
          fork
            ring_reset_pulse(5, 0.5);
          join_none
        end
      endcase

      if (kind != 4) begin
        if (kind == 5) begin
          // long reset: the ring keeps working
          wait_ring(4);
          ring_read_checked(REG_STATUS, value);
          $display("RESULT core reset: STATUS %h during the reset", value);
          ring_read_checked(REG_ID, value);
          set_starve_bound(3 + round);
          ring_read_checked(REG_STATUS, value);
        end else begin
          wait_cycles(3 + below(20));
        end
        link_mode = LINK_RANDOM;
        stall_expected = 1'b0;
        first_access_prepare();
        core_reset_release(0.15 + 0.7 * real'(below(100)) / 100.0);
      end else begin
        first_access_prepare();
      end
      first_access_check($sformatf("reset %0d kind %0d", round, kind));
      traffic_all(1'b1, 90, 50, 50, 3, 25, 5, 20, 1'b0);
      wait_cycles(100 + below(200));
      if (kind == 5) begin
        wait_ring(10);
        ring_read_checked(REG_STATUS, value);
      end
    end

    // flit count restarts at the reset
    regime_period = 0;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(4000, "core reset");
    core_reset_pulse(8, 0.5);
    traffic_all(1'b1, 90, 50, 50, 0, 10, 0, 10, 1'b0);
    wait_cycles(300);
    drain(3000, "after the last reset");
    wait_ring(40);
    read_flit_count(count, low, high);
    if (count != pin_flits)
      fail($sformatf("FLIT_COUNT %0d after a core reset, %0d flits seen since", count, pin_flits));
    $display("RESULT core reset: FLIT_COUNT %0d and %0d flits at the pins since the last reset", count, pin_flits);
  endtask

  // frames a node must drop or may cut short
  task automatic odd_frames();
    logic [7:0] value;
    logic [7:0] earlier;
    logic [7:0] command;
    command = command_byte(1'b1, node, REG_STARVE_BOUND);

    // one byte
    ring_read_checked(REG_STARVE_BOUND, earlier);
    ring_idle();
    ring_queue.push_back('{valid: 1'b1, data: command});
    ring_queue.push_back('{valid: 1'b0, data: 8'h00});
    ring_read_checked(REG_STARVE_BOUND, value);
    if (value !== earlier)
      fail($sformatf("a one-byte frame changed STARVE_BOUND from %0d to %0d", earlier, value));

    // three bytes: the data byte looks like a write command
    ring_idle();
    ring_queue.push_back('{valid: 1'b1, data: command});
    ring_queue.push_back('{valid: 1'b1, data: command});
    ring_queue.push_back('{valid: 1'b1, data: 8'h77});
    ring_queue.push_back('{valid: 1'b0, data: 8'h00});
    ring_read_checked(REG_STARVE_BOUND, value);
    if (value !== earlier)
      fail($sformatf("a three-byte frame changed STARVE_BOUND from %0d to %0d", earlier, value));

    // two frames with no idle between
    ring_idle();
    ring_queue.push_back('{valid: 1'b1, data: command});
    ring_queue.push_back('{valid: 1'b1, data: 8'd9});
    ring_queue.push_back('{valid: 1'b1, data: command});
    ring_queue.push_back('{valid: 1'b1, data: 8'd11});
    ring_queue.push_back('{valid: 1'b0, data: 8'h00});
    ring_read_checked(REG_STARVE_BOUND, value);
    if (value !== earlier)
      fail($sformatf("two frames without an idle between them changed STARVE_BOUND from %0d to %0d", earlier, value));

    // a long read frame, then a good one
    ring_idle();
    ring_queue.push_back('{valid: 1'b1, data: command_byte(1'b0, node, REG_ID)});
    for (int i = 0; i < 4; i++)
      ring_queue.push_back('{valid: 1'b1, data: 8'(random32())});
    ring_queue.push_back('{valid: 1'b0, data: 8'h00});
    ring_read_checked(REG_ID, value);
  endtask

  // ring reset released at every phase of a stream of frames
  task automatic ring_release_sweep();
    logic [7:0] value;
    for (int phase = 0; phase < 8; phase++) begin
      ring_idle();
      @(posedge ring_clk);
      #(ring_period_ns * 0.3);
      ring_rst_n = 1'b0;
      for (int i = 0; i < 6; i++)
        ring_frame(command_byte(1'b0, i % 2 ? node : (node + 1) % 8, i % 2 ? REG_ID : REG_STARVE_BOUND), 8'(random32()));
      wait_ring(3 + phase / 2);
      #(ring_period_ns * (phase % 2 ? 0.7 : 0.2));
      ring_rst_n = 1'b1;
      ring_idle();
      ring_read_checked(REG_STARVE_BOUND, value);
      if (value !== STARVE_BOUND_RESET)
        fail($sformatf("STARVE_BOUND %0d after a ring reset, expected 16", value));
    end

    // frame started in the first cycles after the synchronizer lets go
    for (int start = 1; start <= 5; start++) begin
      int read_base;
      ring_idle();
      @(posedge ring_clk);
      #(ring_period_ns * 0.3);
      ring_rst_n = 1'b0;
      wait_ring(3);
      #(ring_period_ns * 0.5);
      ring_rst_n = 1'b1;
      repeat (start)
        ring_queue.push_back('{valid: 1'b0, data: 8'h00});
      read_base = ring_model.reads.size();
      ring_frame(command_byte(1'b0, node, REG_ID), 8'h00);
      ring_idle();
      $display("RESULT ring: frame starting at edge %0d after the ring reset release %s", start + 2,
               ring_model.reads.size() > read_base ? "answered" : "dropped");
      if (start >= 3 && ring_model.reads.size() == read_base)
        fail($sformatf("frame starting at edge %0d after the ring reset release was not answered", start + 2));
      if (start == 1 && ring_model.reads.size() != read_base)
        fail("frame starting at the third edge after the ring reset release was answered");
    end
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] earlier;
    longint count;
    longint low;
    longint high;
    longint previous;
    int straddles;
    logic [7:0] bound_values [5];
    bound_values = '{8'd0, 8'd1, 8'd255, 8'd128, 8'd16};

    link_mode = LINK_RANDOM;
    link_pct = 55;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    traffic_all(1'b1, 80, 40, 50, 2, 20, 5, 10, 1'b0);
    wait_ring(10);

    // registers
    ring_read_checked(REG_ID, value);
    ring_read_checked(REG_STARVE_BOUND, value);
    ring_read_checked(REG_STATUS, value);
    for (int i = 0; i < 6; i++) begin
      ring_write(REG_STARVE_BOUND, i == 5 ? 8'(random32()) : bound_values[i]);
      ring_read_checked(REG_STARVE_BOUND, value);
    end
    for (int register = 3; register < 16; register++)
      if (register < 4 || register > 7) begin
        ring_write(register, 8'hA5);
        ring_read_checked(register, value);
      end

    // CTRL back to 0 with bits 7:1 set, so the traffic goes on
    ring_write(REG_CTRL, 8'hFE);
    ring_read_checked(REG_CTRL, value);
    ring_read_checked(REG_STARVE_BOUND, earlier);
    ring_write(REG_ID, 8'h12);
    ring_read_checked(REG_ID, value);
    ring_write(REG_STATUS, 8'hFF);
    ring_read_checked(REG_STATUS, value);
    for (int register = 4; register < 8; register++)
      ring_write(register, 8'h5A);

    // frames for other nodes pass unchanged and do nothing here
    for (int other = 0; other < 8; other++)
      if (other != node)
        for (int register = 0; register < 4; register++) begin
          ring_frame(command_byte(1'b1, other, register), 8'(random32()));
          ring_frame(command_byte(1'b0, other, register), 8'(random32()));
        end
    ring_idle();
    ring_read_checked(REG_STARVE_BOUND, value);
    if (value !== earlier)
      fail($sformatf("a frame for another node changed STARVE_BOUND from %0d to %0d", earlier, value));
    ring_read_checked(REG_CTRL, value);
    if (value !== 8'h00)
      fail($sformatf("a frame for another node changed CTRL to %h", value));

    odd_frames();

    // ring reset alone: traffic goes on
    link_mode = LINK_ALWAYS;
    traffic_all(1'b1, 100, 50, 50, 0, 0, 0, 0, 1'b1);
    ring_write(REG_STARVE_BOUND, 8'd5);
    wait_cycles(200);
    begin
      longint flits_before;
      longint cycles_before;
      flits_before = total_flits;
      cycles_before = cycle;
      @(posedge ring_clk);
      #(ring_period_ns * 0.6);
      ring_rst_n = 1'b0;
      ring_frame(command_byte(1'b1, node, REG_STARVE_BOUND), 8'd9);
      wait_ring(20);
      ring_rst_n = 1'b1;
      wait_ring(6);
      $display("RESULT ring: %0d flits in the %0d cycles around a ring reset", total_flits - flits_before, cycle - cycles_before);
      if (total_flits - flits_before != cycle - cycles_before)
        fail($sformatf("core traffic slowed during a ring reset: %0d flits in %0d cycles", total_flits - flits_before, cycle - cycles_before));
    end
    ring_read_checked(REG_STARVE_BOUND, value);
    link_mode = LINK_RANDOM;
    link_pct = 55;
    traffic_all(1'b1, 80, 40, 50, 2, 20, 5, 10, 1'b0);

    ring_release_sweep();

    // flit count read byte by byte while traffic runs
    previous = -1;
    straddles = 0;
    for (int i = 0; i < 40; i++) begin
      logic [7:0] again;
      read_flit_count(count, low, high);
      if (low < 0 || count < low || count > high)
        fail($sformatf("FLIT_COUNT read as %0d (%h); the pins counted %0d to %0d over the read", count, count, low, high));
      if (count < previous)
        fail($sformatf("FLIT_COUNT went back from %0d to %0d", previous, count));
      if ((high >> 8) != (low >> 8))
        straddles++;
      previous = count;
      ring_read_checked(REG_FLIT_COUNT0 + 1, again);
      if (again !== count[15:8])
        fail($sformatf("FLIT_COUNT1 read again gave %h, the held byte was %h", again, count[15:8]));
    end
    $display("RESULT ring: 40 flit count reads under traffic, %0d across a carry of bit 8, last %0d", straddles, previous);
    if (straddles == 0)
      fail("no flit count read crossed a byte carry");

    // the holding register survives a core reset and clears with a ring reset
    begin
      logic [7:0] held [3];
      logic [7:0] again;
      ring_read_checked(REG_FLIT_COUNT0, value);
      for (int i = 0; i < 3; i++)
        ring_read_checked(REG_FLIT_COUNT0 + 1 + i, held[i]);
      core_reset_pulse(30, 0.4);
      traffic_all(1'b1, 80, 40, 50, 2, 20, 5, 10, 1'b0);
      for (int i = 0; i < 3; i++) begin
        ring_read_checked(REG_FLIT_COUNT0 + 1 + i, again);
        if (again !== held[i])
          fail($sformatf("FLIT_COUNT%0d changed from %h to %h across a core reset", i + 1, held[i], again));
      end
      ring_reset_pulse(6, 0.5);
      for (int i = 0; i < 3; i++) begin
        ring_read_checked(REG_FLIT_COUNT0 + 1 + i, again);
        if (again !== 8'h00)
          fail($sformatf("FLIT_COUNT%0d read %h after a ring reset, the holding register should be clear", i + 1, again));
      end
      $display("RESULT ring: holding register %h%h%h kept through a core reset and cleared by a ring reset", held[2], held[1], held[0]);
    end
    drain(4000, "ring");
    wait_ring(40);
    read_flit_count(count, low, high);
    if (count != pin_flits)
      fail($sformatf("FLIT_COUNT %0d at rest, %0d flits at the pins", count, pin_flits));

    // the bound the core uses after each kind of reset, seen in the grant order
    for (int step = 0; step < 4; step++) begin
      int counts[4];
      int bound;
      string label;
      counts = '{24, 10, 12, 10};
      if (step != 0) begin
        credit_mode_req = CREDIT_PLENTY;
        credit_mode_rwd = CREDIT_PLENTY;
        traffic_all(1'b1, 100, 50, 50, 0, 0, 0, 0, 1'b1);
        wait_cycles(100);
      end
      case (step)
        0: begin
          label = "ring run, bound 1 written";
          bound = 1;
          set_starve_bound(bound);
        end
        1: begin
          label = "ring run, ring reset under traffic";
          bound = 16;
          ring_reset_pulse(10, 0.5);
        end
        2: begin
          label = "ring run, ring reset inside a core reset";
          bound = 16;
          set_starve_bound(3);
          core_reset_assert(0.5);
          wait_ring(4);
          ring_reset_pulse(6, 0.2);
          core_reset_release(0.3);
        end
        default: begin
          label = "ring run, core reset under traffic";
          bound = 2;
          set_starve_bound(bound);
          core_reset_pulse(12, 0.7);
        end
      endcase
      wait_ring(20);
      prefill_and_check(bound, counts, 0, label);
    end
  endtask

  // the pointer rests after the first channel, from the pointer, that took its resources
  task automatic rotation_check(int trials);
    int pointer;
    int mismatches;
    mismatches = 0;
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    for (int trial = 0; trial < trials; trial++) begin
      int unsigned ids[4];
      int unsigned single;
      int log_start;
      int expected;
      bit same_edge;
      drain(2000, "rotation");
      single = send_request(below(4), 1'b0, 1'b0, 1'b0, random_line(), 0, 0);
      wait_sent(single, 100, "rotation");
      pointer = (model.requests[single].channel + 1) % 4;

      // two channels on different queues in one cycle: the first from the pointer decides
      if (trial % 2 == 1) begin
        int first;
        int second;
        int unsigned pair[2];
        first = below(4);
        second = (first + 1 + below(3)) % 4;
        wait_cycles(2 + below(6));
        pair[0] = send_request(first, 1'b0, 1'b1, 1'b0, random_line(), 0, 0);
        pair[1] = send_request(second, 1'b0, 1'b0, 1'b0, random_line(), 0, 0);
        wait_sent(pair[0], 100, "rotation");
        wait_sent(pair[1], 100, "rotation");
        if (model.requests[pair[0]].accept_cycle == model.requests[pair[1]].accept_cycle)
          pointer = ((first - pointer + 4) % 4 < (second - pointer + 4) % 4 ? first : second) + 1;
        else
          pointer = (model.requests[pair[0]].accept_cycle > model.requests[pair[1]].accept_cycle ? first : second) + 1;
        pointer = pointer % 4;
      end

      // every channel at once into one queue
      wait_cycles(2 + below(12));
      log_start = model.grant_log.size();
      for (int c = 0; c < 4; c++)
        ids[c] = send_request(c, 1'b0, 1'b0, 1'b0, random_line(), 0, 0);
      for (int c = 0; c < 4; c++)
        wait_sent(ids[c], 100, "rotation");
      same_edge = 1'b1;
      for (int c = 1; c < 4; c++)
        if (model.requests[ids[c]].accept_cycle != model.requests[ids[0]].accept_cycle)
          same_edge = 1'b0;
      if (!same_edge) begin
        fail("rotation: the four channels were not taken at one edge while the block was empty");
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        expected = (pointer + k) % 4;
        if (model.requests[model.grant_log[log_start + k]].channel != expected) begin
          fail($sformatf("rotation trial %0d: request %0d in the queue came from channel %0d, expected channel %0d (pointer at %0d)",
                         trial, k, model.requests[model.grant_log[log_start + k]].channel, expected, pointer));
          mismatches++;
          break;
        end
      end
    end
    $display("RESULT fairness: %0d rotation trials, %0d out of order", trials, mismatches);
  endtask

  task automatic test_fairness();
    int worst;
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    for (int phase = 0; phase < 3; phase++) begin
      int log_start;
      longint start [4];
      longint total;
      string label;
      case (phase)
        0: begin
          label = "read TC0 from every channel";
          traffic_all(1'b1, 100, 0, 0, 0, 0, 0, 0, 1'b1);
        end
        1: begin
          label = "write TC1 from every channel";
          traffic_all(1'b1, 100, 100, 100, 0, 0, 0, 0, 1'b1);
        end
        default: begin
          label = "reads and writes of both classes";
          traffic_all(1'b1, 100, 50, 50, 0, 0, 0, 0, 1'b1);
        end
      endcase
      wait_cycles(300);
      for (int c = 0; c < 4; c++) begin
        start[c] = accepts[c];
        wait_max[c] = 0;
      end
      log_start = model.grant_log.size();
      wait_cycles(3000);

      // one queue takes the channels in turn
      if (phase < 2) begin
        int others [4];
        int stream_worst;
        stream_worst = 0;
        foreach (others[c])
          others[c] = -1;
        for (int i = log_start; i < model.grant_log.size(); i++) begin
          int channel;
          channel = model.requests[model.grant_log[i]].channel;
          for (int c = 0; c < 4; c++)
            if (c != channel && others[c] >= 0)
              others[c]++;
          if (others[channel] > stream_worst)
            stream_worst = others[channel];
          others[channel] = 0;
        end
        $display("RESULT fairness %s: at most %0d requests of other channels between two of one channel in the flit stream", label, stream_worst);
        if (stream_worst > 3)
          fail($sformatf("fairness %s: %0d requests of other channels between two of one channel", label, stream_worst));
      end
      total = 0;
      worst = 0;
      for (int c = 0; c < 4; c++) begin
        total += accepts[c] - start[c];
        if (wait_max[c] > worst)
          worst = wait_max[c];
      end
      for (int c = 0; c < 4; c++) begin
        real share;
        share = 100.0 * real'(accepts[c] - start[c]) / real'(total);
        $display("RESULT fairness %s: channel %0d %0d transfers (%0.1f%%), waited at most %0d transfers of others",
                 label, c, accepts[c] - start[c], share, wait_max[c]);
        if (share < 20.0)
          fail($sformatf("fairness %s: channel %0d got %0.1f%% of the transfers", label, c, share));
      end
      // with one resource, a waiting channel sees its own buffered transfers go first, each after
      // at most three others, and the other channels' buffers fill no further
      if (phase == 0 && worst > 3 * (1 + CHANNEL_BUFFER) + 2)
        fail($sformatf("fairness %s: a channel waited %0d transfers of others", label, worst));
    end
    drain(4000, "fairness");
    rotation_check(16);
  endtask

  // quiesce

  task automatic write_ctrl(logic [7:0] value, output realtime sampled);
    int unsigned seen;
    seen = ctrl_writes_seen;
    ring_write(REG_CTRL, value);
    if (ctrl_writes_seen != seen + 1)
      fail($sformatf("CTRL write of %h not performed", value));
    sampled = ctrl_write_time;
  endtask

  // bits 7:1 are random, and the register must ignore them
  task automatic set_quiesce(bit value, output realtime sampled);
    write_ctrl({7'(random32()), value}, sampled);
  endtask

  task automatic settle_quiesce();
    while (!quiesce_settled())
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic read_idle(output logic idle, output realtime sampled);
    logic [7:0] value;
    ring_read_t record;
    bit ok;
    ring_read(REG_STATUS, value, record, ok);
    idle = value[3];
    sampled = record.command_time + ring_period_ns;
    if (!ok) begin
      fail("STATUS read not answered");
      idle = 1'bx;
      sampled = $realtime;
    end
  endtask

  // STATUS polled until IDLE reads 1, which it may only do after the last flit
  task automatic await_idle(string label, int reads);
    logic idle;
    realtime sampled;
    for (int i = 0; i < reads; i++) begin
      read_idle(idle, sampled);
      if (idle === 1'b1) begin
        if (sampled <= last_flit_time)
          fail($sformatf("%s: IDLE read 1 from a data byte sampled at %0t, before the last flit at %0t", label, sampled, last_flit_time));
        if (!model.idle())
          fail($sformatf("%s: IDLE read 1 with %0d requests open", label, model.open_count()));
        $display("RESULT quiesce: %s, IDLE read 1 at STATUS read %0d, %0.1f ring cycles after the last flit",
                 label, i + 1, (sampled - last_flit_time) / ring_period_ns);
        return;
      end
    end
    fail($sformatf("%s: IDLE still 0 after %0d STATUS reads, %0d requests and %0d data flits open",
                   label, reads, model.open_count(), model.owed_data.size()));
  endtask

  // STATUS reads while the block holds a request
  task automatic expect_busy(string label, int reads);
    logic idle;
    realtime sampled;
    for (int i = 0; i < reads; i++) begin
      read_idle(idle, sampled);
      if (model.idle())
        fail($sformatf("%s: the block emptied while IDLE was meant to stay 0", label));
      if (idle !== 1'b0)
        fail($sformatf("%s: IDLE read %b with %0d requests and %0d data flits open", label, idle,
                       model.open_count(), model.owed_data.size()));
    end
  endtask

  function automatic int channels_offering();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++)
      if (stimulus.presenting[c] && req_valid[c] === 1'b1)
        count++;
    return count;
  endfunction

  function automatic longint requests_taken();
    return model.accepted_reads + model.accepted_writes;
  endfunction

  function automatic void arm_accepts();
    for (int c = 0; c < 4; c++) begin
      accept_armed[c] = 1'b1;
      first_accept[c] = -1.0;
    end
  endfunction

  // after QUIESCE is cleared, each offering channel with room takes a transfer within 16 ring cycles
  task automatic check_reopen(realtime from, int first, int last, string label);
    realtime limit;
    limit = from + RING_LAG_EDGES * ring_period_ns + 2.0 * period_ns + 0.01;
    while ($realtime < limit + 4.0 * period_ns)
      @(posedge clk);
    for (int c = first; c <= last; c++) begin
      if (first_accept[c] < 0.0)
        fail($sformatf("%s: channel %0d took nothing in the 16 ring cycles after QUIESCE was cleared", label, c));
      else if (first_accept[c] > limit)
        fail($sformatf("%s: channel %0d took its first transfer %0.1f ring cycles after QUIESCE was cleared", label, c,
                       (first_accept[c] - from) / ring_period_ns));
    end
    for (int c = 0; c < 4; c++)
      accept_armed[c] = 1'b0;
  endtask

  // CTRL keeps bit 0 alone, REVISION ignores writes, and neither touches another register
  task automatic quiesce_registers();
    logic [7:0] value;
    logic [7:0] bound;
    logic [7:0] writes [$];
    realtime sampled;
    ring_read_checked(REG_CTRL, value);
    if (value !== 8'h00)
      fail($sformatf("CTRL read %h after the ring reset, expected 00", value));
    ring_read_checked(REG_REVISION, value);
    if (value !== REVISION_VALUE)
      fail($sformatf("REVISION read %h, expected %h", value, REVISION_VALUE));
    bound = 8'(2 + below(200));
    set_starve_bound(bound);

    writes = {8'hFE, 8'h01, 8'hFF, 8'h00, 8'h80, 8'h7F};
    for (int i = 0; i < 4; i++)
      writes.push_back(8'(random32()));
    writes.push_back(8'hAA);
    foreach (writes[i]) begin
      write_ctrl(writes[i], sampled);
      ring_read_checked(REG_CTRL, value);
      if (value !== {7'b0, writes[i][0]})
        fail($sformatf("CTRL read %h after a write of %h", value, writes[i]));
    end
    foreach (writes[i]) begin
      ring_write(REG_REVISION, writes[i]);
      ring_read_checked(REG_REVISION, value);
      if (value !== REVISION_VALUE)
        fail($sformatf("REVISION read %h after a write of %h", value, writes[i]));
    end

    ring_read_checked(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %h after CTRL and REVISION writes", value));
    ring_read_checked(REG_STARVE_BOUND, value);
    if (value !== bound)
      fail($sformatf("STARVE_BOUND read %0d after CTRL and REVISION writes, %0d was written", value, bound));
    ring_read_checked(REG_STATUS, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("STATUS %h after CTRL and REVISION writes", value));
    write_ctrl(8'h01, sampled);
    ring_write(REG_STARVE_BOUND, STARVE_BOUND_RESET);
    ring_read_checked(REG_CTRL, value);
    if (value !== 8'h01)
      fail($sformatf("CTRL read %h after a STARVE_BOUND write, 01 before", value));

    // frames for other nodes leave CTRL alone, set or clear
    for (int round = 0; round < 2; round++) begin
      for (int other = 0; other < 8; other++)
        if (other != node)
          ring_frame(command_byte(1'b1, other, REG_CTRL), round == 0 ? 8'h00 : 8'hFF);
      ring_idle();
      ring_read_checked(REG_CTRL, value);
      if (value !== (round == 0 ? 8'h01 : 8'h00))
        fail($sformatf("CTRL read %h after writes to other nodes", value));
      if (round == 0)
        write_ctrl(8'h00, sampled);
    end
    for (int register = 9; register < 16; register++) begin
      ring_write(register, 8'hFF);
      ring_read_checked(register, value);
    end
    settle_quiesce();
    $display("RESULT quiesce: CTRL kept bit 0 of %0d writes, REVISION read %h after %0d writes, ID and STARVE_BOUND unchanged",
             writes.size() + 3, REVISION_VALUE, writes.size());
  endtask

  // STATUS read right behind a CTRL write may show the old IDLE, but not 32 ring cycles on
  task automatic quiesce_status_race();
    string label;
    drain(2000, "status race");
    for (int round = 0; round < 4; round++) begin
      bit value;
      int read_base;
      int first_new;
      int reliable;
      realtime written;
      value = round % 2 == 0;
      label = $sformatf("STATUS race, CTRL %0d, round %0d", value, round);
      ring_idle();
      read_base = ring_model.reads.size();
      ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), value});
      for (int i = 0; i < 16; i++) begin
        if (round >= 2 && i % 4 == 1)
          ring_queue.push_back('{valid: 1'b0, data: 8'h00});
        ring_frame(command_byte(1'b0, node, REG_STATUS), 8'(random32()));
      end
      ring_idle();
      written = ctrl_write_time;
      first_new = -1;
      reliable = 0;
      for (int i = read_base; i < ring_model.reads.size(); i++) begin
        realtime sampled;
        real after;
        sampled = ring_model.reads[i].command_time + ring_period_ns;
        after = (sampled - written) / ring_period_ns;
        if (ring_model.reads[i].value[3] === value && first_new < 0)
          first_new = int'(after);
        if (after > 32.01) begin
          reliable++;
          if (ring_model.reads[i].value[3] !== value)
            fail($sformatf("%s: STATUS read %0.0f ring cycles after the CTRL write returned IDLE %b",
                           label, after, ring_model.reads[i].value[3]));
        end
      end
      if (ring_model.reads.size() - read_base != 16)
        fail($sformatf("%s: %0d of 16 STATUS reads answered", label, ring_model.reads.size() - read_base));
      if (reliable < 2)
        fail($sformatf("%s: only %0d reads came 32 ring cycles after the write", label, reliable));
      $display("RESULT quiesce: %s, IDLE first read as %b %0d ring cycles after the write", label, value, first_new);
      settle_quiesce();
    end
  endtask

  // CTRL written in mid-traffic, so that nothing new is taken, all taken before is sent and IDLE follows the last flit
  task automatic quiesce_mid_traffic(int round);
    string label;
    realtime written;
    longint taken;
    longint headers;
    logic idle;
    realtime sampled;
    int waited;
    label = $sformatf("quiesce in traffic, round %0d", round);
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    link_mode = round == 0 ? LINK_RANDOM : LINK_ALWAYS;
    link_pct = 70;
    traffic_all(1'b1, 100, 50, 50, 3, 25, 10, 15, 1'b0);
    wait_cycles(150 + below(200));
    headers = model.headers;
    set_quiesce(1'b1, written);
    settle_quiesce();
    taken = requests_taken();
    waited = 0;
    while (!model.idle() && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!model.idle())
      fail($sformatf("%s: %0d requests still open 3000 cycles after QUIESCE took effect", label, model.open_count()));
    if (channels_offering() != 4)
      fail($sformatf("%s: only %0d channels offered a request while quiesced", label, channels_offering()));
    await_idle(label, 30);
    wait_cycles(60);
    if (requests_taken() != taken)
      fail($sformatf("%s: %0d requests accepted while QUIESCE was in effect", label, requests_taken() - taken));
    $display("RESULT quiesce: %s, %0d headers sent after the CTRL write, none accepted while in effect, 4 channels offering",
             label, model.headers - headers);

    // cleared after IDLE, the channels open again and IDLE reads 0 once the clear is back
    arm_accepts();
    set_quiesce(1'b0, written);
    check_reopen(written, 0, 3, label);
    while ($realtime < written + 33.0 * ring_period_ns)
      @(posedge ring_clk);
    read_idle(idle, sampled);
    if (idle !== 1'b0)
      fail($sformatf("%s: IDLE read %b more than 32 ring cycles after QUIESCE was cleared under traffic", label, idle));
    wait_cycles(200);
    link_mode = LINK_ALWAYS;
    drain(4000, label);
  endtask

  // QUIESCE between the two transfers of a write takes the second and nothing after it
  task automatic quiesce_mid_write();
    string label;
    int unsigned writes [4];
    int unsigned followers [4];
    int delays [4];
    realtime written;
    label = "quiesce between the transfers of a write";
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    link_mode = LINK_ALWAYS;
    drain(2000, label);
    stall_expected = 1'b1;
    delays = '{0, 1 + below(3), 8 + below(10), 40 + below(40)};
    for (int c = 0; c < 4; c++) begin
      writes[c] = send_request(c, 1'b1, below(2), 1'b0, fresh_line(c), 0, 1000000);
      followers[c] = send_request(c, chance(50), below(2), 1'b0, fresh_line(c), 0, 0);
    end
    for (int c = 0; c < 4; c++) begin
      int waited;
      waited = 0;
      while (!model.requests.exists(writes[c]) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (!model.mid_write(c))
        fail($sformatf("%s: channel %0d did not take the first transfer of its write", label, c));
    end
    set_quiesce(1'b1, written);
    settle_quiesce();

    // beat 1 offered at once or up to 80 cycles after QUIESCE took effect
    for (int c = 0; c < 4; c++)
      stimulus.gap_left[c] = delays[c];
    for (int c = 0; c < 4; c++)
      wait_accepted(writes[c], 200, $sformatf("%s, beat 1 of channel %0d offered %0d cycles in", label, c, delays[c]));
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      if (model.requests.exists(followers[c]))
        fail($sformatf("%s: channel %0d took the request behind its write", label, c));
      if (!stimulus.presenting[c])
        fail($sformatf("%s: channel %0d offered nothing behind its write", label, c));
    end
    await_idle(label, 20);
    $display("RESULT quiesce: %s, beat 1 taken on every channel with delays %0d %0d %0d %0d, the requests behind held",
             label, delays[0], delays[1], delays[2], delays[3]);
    stall_expected = 1'b0;
    set_quiesce(1'b0, written);
    for (int c = 0; c < 4; c++)
      wait_accepted(followers[c], 200, label);
    drain(2000, label);
  endtask

  // IDLE stays 0 while a request waits for a credit, for flit_ready or for its data flit
  task automatic quiesce_held_idle();
    string label;
    int unsigned read_id;
    int unsigned write_id;
    int unsigned ids [$];
    realtime written;
    int waited;
    label = "IDLE with credits withheld";
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(2000, label);
    spend_req_credits();
    spend_credits();
    credit_mode_req = CREDIT_MANUAL;
    credit_mode_rwd = CREDIT_MANUAL;
    manual_req.delete();
    manual_rwd.delete();
    stall_expected = 1'b1;
    read_id = send_request(below(4), 1'b0, below(2), 1'b0, random_line(), 0, 0);
    write_id = send_request(below(4), 1'b1, below(2), below(2), random_line(), 0, 0);
    wait_accepted(read_id, 100, label);
    wait_accepted(write_id, 100, label);
    set_quiesce(1'b1, written);
    settle_quiesce();
    expect_busy({label, ", both waiting"}, 3);
    manual_req.push_back(1);
    wait_sent(read_id, 100, label);
    expect_busy({label, ", the write waiting"}, 3);
    manual_rwd.push_back(1);
    wait_sent(write_id, 100, label);
    await_idle(label, 20);
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;

    // the link holds a header flit, then a data flit
    label = "IDLE with flit_ready low";
    set_quiesce(1'b0, written);
    settle_quiesce();
    stall_expected = 1'b1;
    link_mode = LINK_STALL;
    for (int c = 0; c < 4; c++)
      ids.push_back(send_request(c, 1'b1, below(2), 1'b0, fresh_line(c), 0, 0));
    ids.push_back(send_request(below(4), 1'b0, below(2), 1'b0, random_line(), 0, 0));
    foreach (ids[i])
      wait_accepted(ids[i], 100, label);
    set_quiesce(1'b1, written);
    settle_quiesce();
    if (flit_valid !== 1'b1)
      fail($sformatf("%s: no flit offered to the stalled link", label));
    expect_busy({label, ", a header flit held"}, 3);
    link_mode = LINK_ALWAYS;
    waited = 0;
    while (model.owed_data.size() == 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    link_mode = LINK_STALL;
    wait_cycles(4);
    if (model.owed_data.size() == 0)
      fail($sformatf("%s: no data flit owed after the header flit", label));
    expect_busy({label, ", a data flit owed"}, 3);
    link_mode = LINK_ALWAYS;
    wait_all_sent(ids, 100, label);
    await_idle(label, 20);
    stall_expected = 1'b0;
    set_quiesce(1'b0, written);
    settle_quiesce();
  endtask

  // QUIESCE cleared while writes wait for RwD credits, then reads flow again and the order holds
  task automatic quiesce_clear_early();
    string label;
    realtime written;
    longint taken;
    int held;
    label = "quiesce cleared before IDLE";
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(2000, label);
    spend_credits();
    credit_mode_rwd = CREDIT_NONE;
    stall_expected = 1'b1;
    for (int c = 0; c < 2; c++)
      set_traffic(c, 1'b1, 100, 100, 50, 4, 25, 15, 20, 1'b0);
    for (int c = 2; c < 4; c++)
      set_traffic(c, 1'b1, 100, 0, 50, 0, 10, 10, 0, 1'b0);
    wait_cycles(100 + below(100));
    set_quiesce(1'b1, written);
    settle_quiesce();
    taken = requests_taken();
    expect_busy(label, 2);
    held = model.open_of_kind(1'b1);
    if (held == 0)
      fail($sformatf("%s: no write held by its credits", label));
    if (requests_taken() != taken)
      fail($sformatf("%s: %0d requests accepted while QUIESCE was in effect", label, requests_taken() - taken));
    arm_accepts();
    set_quiesce(1'b0, written);
    check_reopen(written, 2, 3, label);
    wait_cycles(200);
    credit_mode_rwd = CREDIT_TRICKLE;
    wait_cycles(300);
    stall_expected = 1'b0;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(4000, label);
    $display("RESULT quiesce: %s, %0d writes waited on credits across the clear, reads taken again, all sent in order",
             label, held);
  endtask

  // CTRL written several times in a row, the core ending with the last value
  task automatic quiesce_rapid_writes();
    for (int round = 0; round < 4; round++) begin
      string label;
      bit last;
      int count;
      int unsigned seen;
      longint taken;
      logic [7:0] value;
      realtime written;
      last = round % 2 == 0;
      count = 2 + below(5);
      label = $sformatf("%0d CTRL writes back to back, the last %0d", count, last);
      link_mode = LINK_ALWAYS;
      credit_mode_req = CREDIT_PLENTY;
      credit_mode_rwd = CREDIT_PLENTY;
      traffic_all(1'b1, 100, 50, 50, 0, 10, 0, 10, 1'b1);
      wait_cycles(60 + below(60));
      ring_idle();
      seen = ctrl_writes_seen;
      for (int i = 0; i < count; i++)
        ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), 1'((last + count - 1 - i) % 2)});
      ring_idle();
      if (ctrl_writes_seen != seen + count)
        fail($sformatf("%s: %0d of the writes performed", label, ctrl_writes_seen - seen));
      settle_quiesce();
      ring_read_checked(REG_CTRL, value);
      if (value !== {7'b0, last})
        fail($sformatf("%s: CTRL read %h", label, value));
      taken = requests_taken();
      wait_cycles(300);
      if (last && requests_taken() != taken)
        fail($sformatf("%s: %0d requests accepted after the last write reached the core", label, requests_taken() - taken));
      if (!last && requests_taken() == taken)
        fail($sformatf("%s: no request accepted after the last write reached the core", label));
      $display("RESULT quiesce: %s, %0d requests accepted in the 300 cycles after", label, requests_taken() - taken);
      if (last) begin
        await_idle(label, 20);
        set_quiesce(1'b0, written);
        settle_quiesce();
      end
    end
    drain(3000, "rapid CTRL writes");
  endtask

  // core reset during quiesce, after which ready rises as ever and transfers are taken until CTRL is back in the core
  task automatic quiesce_core_reset();
    string label;
    logic [7:0] value;
    realtime written;
    longint taken;
    label = "core reset during quiesce";
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(2000, label);
    spend_req_credits();
    spend_credits();
    credit_mode_req = CREDIT_NONE;
    credit_mode_rwd = CREDIT_NONE;
    stall_expected = 1'b1;
    traffic_all(1'b1, 100, 50, 50, 0, 10, 0, 10, 1'b1);
    wait_cycles(80);
    set_quiesce(1'b1, written);
    settle_quiesce();
    if (model.open_count() == 0)
      fail($sformatf("%s: nothing held by credits before the reset", label));
    expect_busy(label, 1);

    core_reset_assert(0.2 + 0.6 * real'(below(100)) / 100.0);
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    wait_ring(4);
    ring_read_checked(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[3] !== 1'b0)
      fail($sformatf("%s: STATUS %h during the reset, expected bit 0 set and IDLE clear", label, value));
    ring_read_checked(REG_CTRL, value);
    if (value !== 8'h01)
      fail($sformatf("%s: CTRL read %h during the core reset, the ring keeps 01", label, value));

    // one request on each channel across the release, more behind it
    first_access_prepare();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 100; i++)
        void'(send_request(c, chance(50), below(2), 1'b0, fresh_line(c), 0, 0));
    core_reset_release(0.15 + 0.7 * real'(below(100)) / 100.0);
    first_access_check(label);
    for (int c = 0; c < 4; c++)
      if (model.requests.exists(first_ids[c]) && rise_edges.size() != 0 &&
          model.requests[first_ids[c]].accept_cycle - release_cycle + 1 != rise_edges[rise_edges.size() - 1])
        fail($sformatf("%s: channel %0d took its first transfer at edge %0d after the release, ready rose at edge %0d",
                       label, c, model.requests[first_ids[c]].accept_cycle - release_cycle + 1,
                       rise_edges[rise_edges.size() - 1]));
    settle_quiesce();
    taken = requests_taken();
    wait_cycles(200);
    if (requests_taken() != taken)
      fail($sformatf("%s: %0d requests accepted after CTRL reached the core again", label, requests_taken() - taken));
    if (channels_offering() != 4)
      fail($sformatf("%s: only %0d channels offered a request while quiesced", label, channels_offering()));
    if (taken < 4)
      fail($sformatf("%s: only %0d requests taken after the release", label, taken));
    $display("RESULT quiesce: %s, %0d requests taken between the release and QUIESCE reaching the core", label, taken);
    await_idle(label, 30);
    arm_accepts();
    set_quiesce(1'b0, written);
    check_reopen(written, 0, 3, label);
    drain(3000, label);
  endtask

  // ring reset released, then a frame whose command byte lands on the fifth ring edge
  task automatic ring_release_frame(logic [7:0] command, logic [7:0] data, output realtime released);
    ring_idle();
    @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    wait_ring(10);
    #(ring_period_ns * 0.5);
    ring_rst_n = 1'b1;
    released = $realtime;
    repeat (3)
      ring_queue.push_back('{valid: 1'b0, data: 8'h00});
    ring_frame(command, data);
  endtask

  // ring reset during quiesce, the channels closed while it lasts and open again after it
  task automatic quiesce_ring_reset();
    string label;
    realtime written;
    longint taken;
    int read_base;
    int unsigned seen;
    logic [7:0] value;
    realtime released;
    label = "ring reset during quiesce";
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(2000, label);
    set_quiesce(1'b1, written);
    settle_quiesce();
    await_idle(label, 10);
    traffic_all(1'b1, 100, 50, 50, 0, 10, 0, 10, 1'b1);
    wait_cycles(40);
    taken = requests_taken();
    arm_accepts();
    read_base = ring_model.reads.size();
    ring_release_frame(command_byte(1'b0, node, REG_CTRL), 8'(random32()), released);
    if (requests_taken() != taken)
      fail($sformatf("%s: %0d requests accepted while the ring was in reset", label, requests_taken() - taken));
    check_reopen(released, 0, 3, label);
    if (ring_model.reads.size() == read_base)
      fail($sformatf("%s: CTRL read at the fifth ring edge after the release not answered", label));
    else if (ring_model.reads[read_base].register != REG_CTRL || ring_model.reads[read_base].value !== 8'h00)
      fail($sformatf("%s: register %0d read %h at the fifth ring edge after the release, expected CTRL 00", label,
                     ring_model.reads[read_base].register, ring_model.reads[read_base].value));
    $display("RESULT quiesce: %s, channels open again %0.1f ring cycles after the release", label,
             (first_accept[0] - released) / ring_period_ns);

    // a CTRL write at the first frame the node must take after a ring reset
    label = "CTRL write at the fifth ring edge after a ring reset";
    wait_cycles(100);
    seen = ctrl_writes_seen;
    ring_release_frame(command_byte(1'b1, node, REG_CTRL), 8'h01, released);
    ring_idle();
    if (ctrl_writes_seen != seen + 1)
      fail($sformatf("%s: not performed", label));
    ring_read_checked(REG_CTRL, value);
    if (value !== 8'h01)
      fail($sformatf("%s: CTRL read %h", label, value));
    settle_quiesce();
    taken = requests_taken();
    wait_cycles(200);
    if (requests_taken() != taken)
      fail($sformatf("%s: %0d requests accepted after the write reached the core", label, requests_taken() - taken));
    await_idle(label, 30);
    set_quiesce(1'b0, written);
    settle_quiesce();
    drain(3000, label);
  endtask

  // CTRL written without the idle ring cycles of ring_write, to keep the trials below short
  task automatic quick_quiesce(bit value);
    int unsigned seen;
    int waited;
    seen = ctrl_writes_seen;
    ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), value});
    waited = 0;
    while (ctrl_writes_seen == seen && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ctrl_writes_seen == seen)
      fail($sformatf("CTRL write of %0d not performed", value));
  endtask

  // A write's beat 1 taken under quiesce passes through the port register of its channel while the
  // block holds nothing else, and waits in its queue for an RwD credit. IDLE must read 0 throughout,
  // so STATUS is read back to back around the transfer, one channel at a time.
  task automatic quiesce_beat_trials(int trials);
    string label;
    realtime written;
    label = "beat 1 under quiesce";
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(2000, label);
    spend_credits();
    credit_mode_rwd = CREDIT_MANUAL;
    manual_rwd.delete();
    stall_expected = 1'b1;
    for (int trial = 0; trial < trials; trial++) begin
      int channel;
      int unsigned id;
      channel = trial % 4;
      quick_quiesce(1'b0);
      id = send_request(channel, 1'b1, below(2), 1'b0, fresh_line(channel), 0, 1000000);
      wait_accepted_first(id, 200, label);
      quick_quiesce(1'b1);
      settle_quiesce();
      for (int i = 0; i < 4; i++)
        ring_frame(command_byte(1'b0, node, REG_STATUS), 8'(random32()));
      wait_cycles(1 + below(6));
      stimulus.gap_left[channel] = 0;
      wait_accepted(id, 100, label);
      while (ring_queue.size() != 0)
        @(posedge ring_clk);
      wait_ring(3);
      if (model.requests[id].sent)
        fail($sformatf("%s: write %0d sent without an RwD credit", label, id));
      manual_rwd.push_back(1);
      wait_sent(id, 100, label);
    end
    stall_expected = 1'b0;
    credit_mode_rwd = CREDIT_PLENTY;
    set_quiesce(1'b0, written);
    settle_quiesce();
    $display("RESULT quiesce: %s, %0d writes with STATUS read around beat 1", label, trials);
  endtask

  // A read offered in the clk cycle in which the core's copy of QUIESCE becomes 1 is taken, and sits in
  // the port register while the block holds nothing else. Without a Req credit it then stays open, so
  // IDLE must read 0 in the STATUS reads queued behind the CTRL write. The cycle is aimed at from the
  // fall of reqN_ready in the trial before, since the crossing's lag is known only to 16 ring cycles.
  task automatic quiesce_edge_trials(int trials);
    string label;
    realtime written;
    int lag;
    int hits;
    int early;
    int late;
    label = "read taken as QUIESCE takes effect";
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(2000, label);
    spend_req_credits();
    credit_mode_req = CREDIT_MANUAL;
    manual_req.delete();
    stall_expected = 1'b1;
    lag = 8;
    hits = 0;
    early = 0;
    late = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int channel;
      int unsigned id;
      int unsigned seen;
      longint start;
      longint fall;
      bit offered;
      channel = trial % 4;
      quick_quiesce(1'b0);
      settle_quiesce();
      if (!model.idle() || req_ready !== 4'b1111)
        fail($sformatf("%s, trial %0d: block not empty and open before the CTRL write", label, trial));

      seen = ctrl_writes_seen;
      ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), 1'b1});
      for (int i = 0; i < 8; i++)
        ring_frame(command_byte(1'b0, node, REG_STATUS), 8'(random32()));
      while (ctrl_writes_seen == seen)
        @(posedge ring_clk);
      start = cycle;

      // the read is offered after the edge before the one at which ready fell last time
      offered = 1'b0;
      fall = -1;
      for (int waited = 0; waited < 200 && (fall < 0 || !offered); waited++) begin
        @(posedge clk);
        if (!offered && cycle >= start + lag - 1) begin
          id = send_request(channel, 1'b0, below(2), 1'b0, fresh_line(channel), 0, 0);
          offered = 1'b1;
        end
        @(negedge clk);
        if (fall < 0 && req_ready === 4'b0000)
          fall = cycle;
      end
      if (fall < 0 || !offered) begin
        fail($sformatf("%s, trial %0d: ready did not fall in 200 cycles after the CTRL write", label, trial));
        break;
      end
      lag = int'(fall - start);

      while (ring_queue.size() != 0)
        @(posedge ring_clk);
      wait_ring(3);
      if (model.requests.exists(id)) begin
        if (model.requests[id].accept_cycle == fall)
          hits++;
        else
          early++;
        if (model.requests[id].sent)
          fail($sformatf("%s, trial %0d: read %0d sent without a Req credit", label, trial, id));
      end else begin
        late++;
        quick_quiesce(1'b0);
        wait_accepted(id, 200, label);
      end
      manual_req.push_back(1);
      wait_sent(id, 100, label);
    end
    stall_expected = 1'b0;
    credit_mode_req = CREDIT_PLENTY;
    set_quiesce(1'b0, written);
    settle_quiesce();
    if (hits < trials / 4)
      fail($sformatf("%s: only %0d of %0d reads taken at the edge at which ready fell", label, hits, trials));
    $display("RESULT quiesce: %s, %0d of %0d reads taken at the edge, %0d before it, %0d after",
             label, hits, trials, early, late);
  endtask

  // A write's header flit is taken and the link holds off its data flit, which is then the only thing
  // in the block that keeps IDLE at 0.
  task automatic quiesce_data_owed();
    string label;
    realtime written;
    label = "IDLE with only a data flit owed";
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    drain(2000, label);
    stall_expected = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      int unsigned id;
      int waited;
      link_mode = LINK_STALL;
      id = send_request(channel, 1'b1, below(2), 1'b0, fresh_line(channel), 0, 0);
      wait_accepted(id, 100, label);
      set_quiesce(1'b1, written);
      settle_quiesce();
      link_mode = LINK_ALWAYS;
      waited = 0;
      while (model.owed_data.size() == 0 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      link_mode = LINK_STALL;
      wait_cycles(4);
      if (model.owed_data.size() != 1 || model.open_count() != 0)
        fail($sformatf("%s: %0d data flits owed and %0d requests open, expected the data flit of write %0d alone",
                       label, model.owed_data.size(), model.open_count(), id));
      expect_busy($sformatf("%s, channel %0d", label, channel), 3);
      link_mode = LINK_ALWAYS;
      await_idle(label, 20);
      set_quiesce(1'b0, written);
      settle_quiesce();
    end
    stall_expected = 1'b0;
    $display("RESULT quiesce: %s, IDLE read 0 with the data flit held and 1 after it, on every channel", label);
  endtask

  task automatic test_quiesce();
    link_mode = LINK_ALWAYS;
    credit_mode_req = CREDIT_PLENTY;
    credit_mode_rwd = CREDIT_PLENTY;
    quiesce_registers();
    quiesce_status_race();
    for (int round = 0; round < 2; round++)
      quiesce_mid_traffic(round);
    quiesce_mid_write();
    quiesce_beat_trials(128);
    quiesce_edge_trials(64);
    quiesce_held_idle();
    quiesce_data_owed();
    quiesce_clear_early();
    quiesce_rapid_writes();
    quiesce_core_reset();
    quiesce_ring_reset();
  endtask

  // watchdog
  initial begin : watchdog
    wait (started);
    #(2.0e6);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("iarb_tb watchdog");
    $finish;
  end

  initial begin : main
    string name;
    longint unsigned start;
    for (int c = 0; c < 4; c++) begin
      req_hdr[c] = '0;
      req_data[c] = '0;
      accepts[c] = 0;
      wait_count[c] = 0;
      wait_max[c] = 0;
      for (int k = 0; k < 3; k++)
        accepts_kind[c][k] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      count_history[i] = 0;
      time_history[i] = 0.0;
    end

    if ($value$plusargs("test=%s", name))
      test_name = name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    start = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    foreach (test_name[i])
      start = (start ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    stimulus = new(start);
    node = below(8);
    ring_node_id = 3'(node);
    ring_phase_ns = 0.5 + 0.01 * real'(below(300));
    model = new();
    ring_model = new(node);
    $display("iarb_tb: test %s seed %0d clk %0.3f ns ring_clk %0.1f ns node %0d", test_name, seed, period_ns, ring_period_ns, node);

    // both resets from time zero
    started = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(3);
    checks_on = 1'b1;
    wait_cycles(7);
    wait_ring(2);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
    core_reset_release(0.4);
    wait_cycles(READY_RISE_LIMIT + 2);
    wait_ring(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "flit_rate": test_flit_rate();
      "fill": test_fill();
      "starve": test_starve();
      "age": test_age();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "fairness": test_fairness();
      "quiesce": test_quiesce();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(5000, "end of run");
    wait_cycles(20);
    $display("RESULT %s: %0d flits, %0d transfers, %0d ring frames forwarded, %0d dropped, %0d for other nodes",
             test_name, total_flits, transfers_total,
             ring_model.frames_forwarded, ring_model.frames_dropped, ring_model.foreign_frames);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $error("iarb_tb %s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

endmodule
