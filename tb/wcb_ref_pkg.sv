// Reference model of the line code and the map rules, and the bench models of DRAM, schedulers, receivers and mesh senders
package wcb_ref_pkg;

  typedef logic [7:0] byte_t;

  // Line data: byte k at [8k+7:8k]. Coded line: half h at [320h+319:320h], device d at position 4h+q at [32d+8q+7:32d+8q] of that half.
  typedef logic [511:0] line_data_t;
  typedef logic [319:0] coded_beat_t;
  typedef logic [639:0] coded_line_t;

  typedef struct packed {
    logic [3:0] mark0;
    logic [3:0] mark1;
  } map_t;

  // Outcome of one codeword
  typedef struct packed {
    logic [9:0][7:0] corrected;
    logic            nonzero;
    logic            uncorrectable;
    logic [9:0]      devices;
  } codeword_result_t;

  // Outcome of one return beat (four codewords)
  typedef struct packed {
    coded_beat_t beat;
    logic        nonzero;
    logic [3:0]  uncorrectable;
    logic [9:0]  devices;
    logic        two_mark;
  } beat_result_t;

  localparam map_t NO_MARKS = '{mark0: 4'hF, mark1: 4'hF};

  // Field arithmetic by antilog and log tables, which the bench model builds when it starts

  byte_t gf_exp [512];
  int    gf_log [256];

  function automatic void gf_tables();
    byte_t x;
    x = 8'h01;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 255] = x;
      gf_log[x] = i;
      x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;
  endfunction

  function automatic byte_t gf_mul(byte_t left, byte_t right);
    if (left == 8'h00 || right == 8'h00) begin
      return 8'h00;
    end
    return gf_exp[gf_log[left] + gf_log[right]];
  endfunction

  function automatic byte_t gf_pow_alpha(int exponent);
    return gf_exp[exponent % 255];
  endfunction

  // divisor must not be zero
  function automatic byte_t gf_div(byte_t dividend, byte_t divisor);
    if (dividend == 8'h00) begin
      return 8'h00;
    end
    return gf_exp[gf_log[dividend] + 255 - gf_log[divisor]];
  endfunction

  // Syndromes and check bytes of one codeword

  function automatic logic [15:0] syndromes(logic [9:0][7:0] c);
    byte_t s0;
    byte_t s1;
    s0 = 8'h00;
    s1 = 8'h00;
    for (int d = 0; d < 10; d++) begin
      s0 = s0 ^ c[d];
      s1 = s1 ^ gf_mul(c[d], gf_pow_alpha(d));
    end
    return {s1, s0};
  endfunction

  function automatic logic [15:0] check_bytes(logic [7:0][7:0] data);
    byte_t a;
    byte_t b;
    byte_t c8;
    byte_t c9;
    a = 8'h00;
    b = 8'h00;
    for (int d = 0; d < 8; d++) begin
      a = a ^ data[d];
      b = b ^ gf_mul(data[d], gf_pow_alpha(d));
    end
    // c8 + c9 = a and c8*alpha^8 + c9*alpha^9 = b
    c8 = gf_div(b ^ gf_mul(a, gf_pow_alpha(9)), gf_pow_alpha(8) ^ gf_pow_alpha(9));
    c9 = a ^ c8;
    return {c9, c8};
  endfunction

  // Map rules: codes 10 to 15 name no device, equal marks count once

  function automatic int mark_count(map_t map);
    logic valid0;
    logic valid1;
    valid0 = map.mark0 < 4'd10;
    valid1 = map.mark1 < 4'd10;
    if (valid0 && valid1 && map.mark0 != map.mark1) begin
      return 2;
    end
    return (valid0 || valid1) ? 1 : 0;
  endfunction

  function automatic codeword_result_t decode_codeword(logic [9:0][7:0] c, map_t map);
    codeword_result_t result;
    logic [15:0] s;
    byte_t s0;
    byte_t s1;
    byte_t ea;
    byte_t eb;
    int a;
    int b;
    result.corrected = c;
    result.devices = '0;
    result.uncorrectable = 1'b0;
    s = syndromes(c);
    s0 = s[7:0];
    s1 = s[15:8];
    result.nonzero = (s0 != 8'h00) || (s1 != 8'h00);
    if (mark_count(map) == 2) begin
      a = int'(map.mark0);
      b = int'(map.mark1);
      ea = gf_div(s1 ^ gf_mul(s0, gf_pow_alpha(b)), gf_pow_alpha(a) ^ gf_pow_alpha(b));
      eb = s0 ^ ea;
      result.corrected[a] = c[a] ^ ea;
      result.corrected[b] = c[b] ^ eb;
      result.devices[a] = ea != 8'h00;
      result.devices[b] = eb != 8'h00;
      return result;
    end
    if (!result.nonzero) begin
      return result;
    end
    if (s0 != 8'h00) begin
      for (int j = 0; j < 10; j++) begin
        if (s1 == gf_mul(s0, gf_pow_alpha(j))) begin
          result.corrected[j] = c[j] ^ s0;
          result.devices[j] = 1'b1;
          return result;
        end
      end
    end
    result.uncorrectable = 1'b1;
    return result;
  endfunction

  // Codeword access in the coded layout

  function automatic logic [9:0][7:0] get_codeword(coded_line_t line, int i);
    logic [9:0][7:0] c;
    int h;
    int q;
    h = i / 4;
    q = i % 4;
    for (int d = 0; d < 10; d++) begin
      c[d] = line[320 * h + 32 * d + 8 * q +: 8];
    end
    return c;
  endfunction

  function automatic coded_line_t put_codeword(coded_line_t line, int i, logic [9:0][7:0] c);
    coded_line_t result;
    int h;
    int q;
    result = line;
    h = i / 4;
    q = i % 4;
    for (int d = 0; d < 10; d++) begin
      result[320 * h + 32 * d + 8 * q +: 8] = c[d];
    end
    return result;
  endfunction

  // Line byte k is device k mod 8 at position k div 8
  function automatic line_data_t line_data(coded_line_t line);
    line_data_t data;
    logic [9:0][7:0] c;
    for (int i = 0; i < 8; i++) begin
      c = get_codeword(line, i);
      for (int d = 0; d < 8; d++) begin
        data[8 * (8 * i + d) +: 8] = c[d];
      end
    end
    return data;
  endfunction

  function automatic logic [7:0][7:0] codeword_data(line_data_t data, int i);
    logic [7:0][7:0] c;
    for (int d = 0; d < 8; d++) begin
      c[d] = data[8 * (8 * i + d) +: 8];
    end
    return c;
  endfunction

  // poison selects the codewords whose check bytes are inverted
  function automatic coded_line_t encode_line(line_data_t data, logic [7:0] poison);
    coded_line_t line;
    logic [9:0][7:0] c;
    logic [15:0] check;
    line = '0;
    for (int i = 0; i < 8; i++) begin
      c[7:0] = codeword_data(data, i);
      check = check_bytes(c[7:0]);
      if (poison[i]) begin
        check = ~check;
      end
      c[8] = check[7:0];
      c[9] = check[15:8];
      line = put_codeword(line, i, c);
    end
    return line;
  endfunction

  // 0: clean, 1: poisoned, 2: neither
  function automatic int codeword_state(coded_line_t line, int i);
    logic [9:0][7:0] c;
    logic [15:0] check;
    c = get_codeword(line, i);
    check = check_bytes(c[7:0]);
    if ({c[9], c[8]} == check) begin
      return 0;
    end
    if ({c[9], c[8]} == ~check) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic beat_result_t decode_beat(coded_beat_t beat, map_t map);
    beat_result_t result;
    coded_line_t line;
    codeword_result_t cw;
    line = '0;
    line[319:0] = beat;
    result.nonzero = 1'b0;
    result.uncorrectable = '0;
    result.devices = '0;
    result.two_mark = mark_count(map) == 2;
    for (int q = 0; q < 4; q++) begin
      cw = decode_codeword(get_codeword(line, q), map);
      line = put_codeword(line, q, cw.corrected);
      result.nonzero = result.nonzero | cw.nonzero;
      result.uncorrectable[q] = cw.uncorrectable;
      result.devices = result.devices | cw.devices;
    end
    result.beat = line[319:0];
    return result;
  endfunction

  // Bench types

  typedef logic [33:0] key_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic [34:0]  addr;
    logic [255:0] data;
    logic [31:0]  be;
    logic [7:0]   id;
    logic [15:0]  gap;
  } mesh_beat_t;

  // Expected state of a line: the golden image that the DRAM must hold after the final flush, and request counts
  typedef struct packed {
    line_data_t      data;
    line_data_t      alt;
    logic [63:0]     alt_valid;
    logic [7:0]      poison;
    logic [63:0]     mask_since_write;
    logic [15:0]     beats_since_write;
    logic [7:0][7:0] recent_ids;
    logic [3:0]      recent_count;
    logic [31:0]     beats_total;
    logic [31:0]     reads_total;
    logic [31:0]     writes_total;
    longint          last_read_cycle;
    longint          last_write_cycle;
  } golden_t;

  typedef struct packed {
    logic        write;
    key_t        key;
    logic [5:0]  tag;
    longint      arrival;
    int          write_index;
    logic [63:0] written;
  } sched_request_t;

  typedef struct packed {
    longint      due;
    logic        beat;
    logic [5:0]  tag;
    coded_beat_t data;
    logic        stale;
  } return_beat_t;

  typedef struct {
    bit           valid;
    key_t         key;
    coded_line_t  stored;
    coded_line_t  returned;
    logic [1:0]   delivered;
    beat_result_t result [2];
    longint       request_cycle;
  } read_t;

  typedef struct {
    coded_line_t  stored;
    coded_line_t  decoded;
    logic [7:0]   uncorrectable;
  } merge_t;

  typedef struct packed {
    int              slice;
    logic [30:0]     tag;
    logic [9:0]      devices;
    logic            uncorrectable;
    logic [7:0][7:0] ids;
    logic [3:0]      id_count;
  } event_t;

  // Reporting, time and PRNG are package functions, so that no loop calls a class method. Release 5.046 of the
  // simulator drops a store made in a loop whose body also calls a method (a fault of its V3Life pass), so methods
  // call each other only outside loops, and the module's loops keep no count across such a call.

  real             bench_period_ns = 1.0;
  bit              bench_verbose = 1'b0;
  int              bench_failures = 0;
  string           bench_first_failure = "";
  longint unsigned prng_state = 64'h9E37_79B9_7F4A_7C15;

  // Index of the clk edge at this time, or of the next one between edges
  function automatic longint now_cycle();
    return longint'($realtime / bench_period_ns - 0.25);
  endfunction

  function automatic void fail(string message);
    bench_failures++;
    if (bench_failures == 1) begin
      bench_first_failure = message;
    end
    if (bench_failures <= 40) begin
      $display("[%0d] MISMATCH %s", now_cycle(), message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now_cycle(), message);
  endfunction

  // Instance names
  function automatic int find(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++) begin
      if (text.substr(i, i + word.len() - 1) == word) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string text, string word);
    return find(text, word) >= 0;
  endfunction

  // The digit that follows word in an instance name, or -1
  function automatic int digit_after(string text, string word);
    int at;
    byte digit;
    at = find(text, word);
    if (at < 0 || at + word.len() >= text.len()) begin
      return -1;
    end
    digit = text.getc(at + word.len());
    return digit >= "0" && digit <= "9" ? int'(digit - "0") : -1;
  endfunction

  // xorshift64*, seeded from a plusarg so that every run repeats on any simulator
  function automatic void prng_seed(int unsigned value);
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hBF58_476D_1CE4_E5B9);
    if (prng_state == 0) begin
      prng_state = 64'h1;
    end
  endfunction

  function automatic int unsigned prng();
    longint unsigned x;
    x = prng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    prng_state = x;
    return int'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned prng_range(int unsigned low, int unsigned high);
    return low + (prng() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32 * w +: 32] = prng();
    end
    return data;
  endfunction

  // Enabled bytes of a partial beat, never all or none
  function automatic logic [31:0] random_partial_be();
    logic [31:0] be;
    be = prng() & prng();
    if (be == 32'hFFFF_FFFF || be == 32'h0) begin
      be = 32'h0000_F00F;
    end
    return be;
  endfunction

  // Keys and addresses

  function automatic key_t key_of(int slice, logic [30:0] tag);
    return {slice[2:0], tag};
  endfunction

  function automatic int slice_of(key_t key);
    return int'(key[33:31]);
  endfunction

  function automatic logic [34:0] addr_of(key_t key, int half);
    return {key[30:0], key[33:31], half[0]};
  endfunction

  // Fresh tags: the low bits count, the port owns bit 0, and the high bits are random
  int tag_counter [2];

  function automatic logic [30:0] fresh_tag(int port);
    logic [30:0] tag;
    tag_counter[port]++;
    tag = 31'(prng()) & 31'h7FFF_E000;
    tag[12:0] = {12'(tag_counter[port]), port[0]};
    return tag;
  endfunction

  // Tags from a small pool, so that beats of one port combine; each port keeps its own lines
  function automatic logic [30:0] pool_tag(int port, int pool);
    return 31'h0100_0000 | 31'({prng_range(0, pool - 1), port[0]});
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Old contents of a line that no drain has written yet
  function automatic coded_line_t initial_line(key_t key);
    line_data_t data;
    for (int w = 0; w < 8; w++) begin
      data[64 * w +: 64] = mix64({30'd0, key} * 64'd16 + 64'(w));
    end
    return encode_line(data, 8'h00);
  endfunction

  function automatic coded_line_t error_at(int codeword, int device, byte_t value);
    coded_line_t pattern;
    pattern = '0;
    pattern[320 * (codeword / 4) + 32 * device + 8 * (codeword % 4) +: 8] = value;
    return pattern;
  endfunction

  // Models of the DRAM, the schedulers, the drain receivers and the mesh senders, with the scoreboard.
  // The module feeds it the pins each cycle; its methods stay out of line, which keeps the simulator's build small.
  class wcb_bench_model;

    coded_line_t    dram [key_t];
    golden_t        golden [key_t];

    mesh_beat_t     mesh_queue [2][$];
    longint         mesh_taken [2];
    longint         mesh_first_taken_cycle [2];
    longint         mesh_last_taken_cycle [2];
    longint         mesh_stall_cycles [2];
    logic [7:0]     next_id = 8'd0;

    sched_request_t sched_queue [8][$];
    return_beat_t   return_queue [8][$];
    coded_line_t    drained_lines [8][int];
    longint         drained_beat0_cycle [8][int];
    int             write_requests [8];
    int             drained_count [8];
    read_t          reads [8][64];
    int             reads_outstanding = 0;
    merge_t         merges [key_t];
    merge_t         merge_by_write [8][int];
    event_t         expected_events [$];
    int             expected_event_total = 0;
    int             expected_two_mark = 0;
    int             expected_stale = 0;
    int             held_reads_behind_writes = 0;
    int             requests_seen [8];
    logic [5:0]     read_tag [key_t];
    int             read_requests_seen [8];
    int             dram_writes = 0;
    int             merged_writes = 0;

    // Bank writes due since the core logic last left reset: a data bank takes every beat and every merged return
    // beat, the valid bank every beat
    longint          data_writes_due [8];
    longint          valid_writes_due [8];
    longint unsigned bank_writes_at_reset [$];

    // Scheduler knobs
    bit             sched_reads_first [8];
    int             sched_stall_percent [8];
    bit             sched_hold [8];
    int             write_service_delay [8];
    int             read_latency_min [8];
    int             read_latency_max [8];
    bit             hold_returns [8];
    int             return_first [8];

    // Error knobs: percent of codewords hit in each read, on any device or on the two marked ones
    int             error_percent [8];
    bit             error_on_marks [8];
    coded_line_t    directed_errors [key_t];

    // Failed-device map as the bench knows it, and the returns it holds while a map write settles
    map_t           map_now [8];
    bit             map_busy [8];
    longint         map_quiet_cycle [8];

    // Drain receivers
    int             free_buffers [8];
    longint         buffer_release [8][$];
    bit             hold_credits [8];
    int             credit_delay_min [8];
    int             credit_delay_max [8];
    bit             credit_rate_limit [8];
    int             credit_budget [8];
    bit             drain_expect_beat1 [8];
    coded_beat_t    drain_first_half [8];
    longint         drain_beats [8];
    longint         drain_lines [8];

    // Merge-to-drain bound
    longint         merge_watch_deadline [8];
    key_t           merge_watch_key [8];
    int             merge_watch_index [8];
    bit             merge_watch_drained [8];
    int             bound_checks = 0;

    function new(real period);
      bench_period_ns = period;
      gf_tables();
      for (int p = 0; p < 2; p++) begin
        mesh_taken[p] = 0;
        mesh_first_taken_cycle[p] = NEVER;
        mesh_last_taken_cycle[p] = NEVER;
        mesh_stall_cycles[p] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        drain_beats[s] = 0;
        drain_lines[s] = 0;
        requests_seen[s] = 0;
        read_requests_seen[s] = 0;
      end
      default_knobs();
      models_reset();
    endfunction

    // DRAM and golden image

    function coded_line_t dram_get(key_t key);
      if (dram.exists(key)) begin
        return dram[key];
      end
      return initial_line(key);
    endfunction

    function void golden_touch(key_t key);
      golden_t g;
      coded_line_t line;
      if (golden.exists(key)) begin
        return;
      end
      line = dram_get(key);
      g = '0;
      g.data = line_data(line);
      for (int i = 0; i < 8; i++) begin
        g.poison[i] = codeword_state(line, i) == 1;
      end
      golden[key] = g;
    endfunction

    // A beat taken at a mesh port; other_be and other_data are the beat that the other port wrote to the same half
    // in the same cycle, whose bytes may be the ones that remain
    function void golden_write(logic [34:0] addr, logic [255:0] data, logic [31:0] be, logic [7:0] id,
                               logic [31:0] other_be, logic [255:0] other_data);
      golden_t g;
      key_t key;
      int half;
      int k;
      key = key_of(int'(addr[3:1]), addr[34:4]);
      half = int'(addr[0]);
      data_writes_due[addr[3:1]]++;
      valid_writes_due[addr[3:1]]++;
      golden_touch(key);
      g = golden[key];
      for (int j = 0; j < 32; j++) begin
        k = 32 * half + j;
        if (be[j]) begin
          g.data[8 * k +: 8] = data[8 * j +: 8];
          g.alt_valid[k] = 1'b0;
          g.mask_since_write[k] = 1'b1;
          if (other_be[j]) begin
            g.alt[8 * k +: 8] = other_data[8 * j +: 8];
            g.alt_valid[k] = 1'b1;
          end
        end
      end
      g.beats_since_write = g.beats_since_write + 16'd1;
      g.beats_total = g.beats_total + 32'd1;
      g.recent_ids = {g.recent_ids[6:0], id};
      if (g.recent_count < 4'd8) begin
        g.recent_count = g.recent_count + 4'd1;
      end
      golden[key] = g;
    endfunction

    // Stored errors: the line in DRAM itself is damaged, so a merge takes the damaged bytes as read
    function void damage_line(key_t key, coded_line_t pattern);
      golden_t g;
      line_data_t data;
      golden_touch(key);
      dram[key] = dram_get(key) ^ pattern;
      data = line_data(dram[key]);
      g = golden[key];
      for (int k = 0; k < 64; k++) begin
        if (!g.mask_since_write[k]) begin
          g.data[8 * k +: 8] = data[8 * k +: 8];
        end
      end
      golden[key] = g;
    endfunction

    // Mesh senders

    function void send_beat(int port, key_t key, int half, logic [255:0] data, logic [31:0] be, int gap = 0);
      mesh_beat_t beat;
      beat.addr = addr_of(key, half);
      beat.data = data;
      beat.be = be;
      beat.id = next_id;
      beat.gap = 16'(gap);
      next_id = next_id + 8'd1;
      mesh_queue[port].push_back(beat);
    endfunction

    function void send_line(int port, key_t key, int gap = 0);
      send_beat(port, key, 0, random_data(), 32'hFFFF_FFFF, gap);
      send_beat(port, key, 1, random_data(), 32'hFFFF_FFFF, 0);
    endfunction

    function void send_partial(int port, key_t key, int gap = 0);
      send_beat(port, key, int'(prng() % 2), random_data(), random_partial_be(), gap);
    endfunction

    // Background traffic of partial and whole lines on every slice; it builds the beats itself, since a loop must
    // not call a method
    function void background_traffic(int beats_per_port, int pool, int whole_percent);
      key_t key;
      mesh_beat_t beat;
      bit whole;
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < beats_per_port; n++) begin
          key = key_of(int'(prng() % 8), pool_tag(p, pool));
          whole = int'(prng() % 100) < whole_percent;
          beat.gap = '0;
          for (int half = 0; half < 2; half++) begin
            if (whole || half == 0) begin
              beat.addr = addr_of(key, whole ? half : int'(prng() % 2));
              beat.data = random_data();
              beat.be = whole ? 32'hFFFF_FFFF : random_partial_be();
              beat.id = next_id;
              next_id = next_id + 8'd1;
              mesh_queue[p].push_back(beat);
            end
          end
        end
      end
    endfunction

    // Knobs and resets

    function void default_knobs();
      for (int s = 0; s < 8; s++) begin
        sched_reads_first[s] = 1'b0;
        sched_stall_percent[s] = 0;
        sched_hold[s] = 1'b0;
        write_service_delay[s] = 0;
        read_latency_min[s] = 20;
        read_latency_max[s] = 60;
        hold_returns[s] = 1'b0;
        return_first[s] = -1;
        error_percent[s] = 0;
        error_on_marks[s] = 1'b0;
        hold_credits[s] = 1'b0;
        credit_delay_min[s] = 2;
        credit_delay_max[s] = 6;
        credit_rate_limit[s] = 1'b0;
      end
    endfunction

    // The schedulers and receivers share rst_n: they drop requests, returns and credits, and the map clears
    function void models_reset();
      for (int s = 0; s < 8; s++) begin
        sched_queue[s].delete();
        return_queue[s].delete();
        drained_lines[s].delete();
        drained_beat0_cycle[s].delete();
        merge_by_write[s].delete();
        write_requests[s] = 0;
        drained_count[s] = 0;
        for (int t = 0; t < 64; t++) begin
          reads[s][t].valid = 1'b0;
        end
        free_buffers[s] = 8;
        buffer_release[s].delete();
        credit_budget[s] = 0;
        drain_expect_beat1[s] = 1'b0;
        merge_watch_deadline[s] = NEVER;
        merge_watch_index[s] = -1;
        merge_watch_drained[s] = 1'b0;
        map_now[s] = NO_MARKS;
        map_busy[s] = 1'b0;
        map_quiet_cycle[s] = 0;
      end
      reads_outstanding = 0;
      merges.delete();
    endfunction

    // After a core reset the lines hold what the DRAM holds, and beats that had not drained are lost
    function void golden_rebase();
      key_t key;
      coded_line_t line;
      golden_t g;
      if (golden.first(key) != 0) begin
        do begin
          line = dram_get(key);
          g = golden[key];
          g.data = line_data(line);
          g.alt_valid = '0;
          g.mask_since_write = '0;
          g.beats_since_write = '0;
          for (int i = 0; i < 8; i++) begin
            g.poison[i] = codeword_state(line, i) == 1;
          end
          g.beats_total = '0;
          g.reads_total = '0;
          g.writes_total = '0;
          golden[key] = g;
        end while (golden.next(key) != 0);
      end
      expected_events.delete();
      expected_event_total = 0;
      expected_two_mark = 0;
      expected_stale = 0;
      for (int s = 0; s < 8; s++) begin
        data_writes_due[s] = 0;
        valid_writes_due[s] = 0;
      end
    endfunction

    // Scheduler and DRAM

    // Errors added to a line on its way back from DRAM
    function coded_line_t read_errors(int slice, key_t key, coded_line_t line);
      coded_line_t result;
      logic [9:0][7:0] c;
      int device;
      result = line;
      if (directed_errors.exists(key)) begin
        result = result ^ directed_errors[key];
        directed_errors.delete(key);
        return result;
      end
      if (error_percent[slice] == 0) begin
        return result;
      end
      for (int i = 0; i < 8; i++) begin
        if (int'(prng() % 100) < error_percent[slice]) begin
          c = get_codeword(result, i);
          if (error_on_marks[slice] && mark_count(map_now[slice]) == 2) begin
            c[map_now[slice].mark0] = c[map_now[slice].mark0] ^ byte_t'(prng());
            c[map_now[slice].mark1] = c[map_now[slice].mark1] ^ byte_t'(prng());
          end else begin
            device = int'(prng() % 10);
            c[device] = c[device] ^ byte_t'(prng_range(1, 255));
          end
          result = put_codeword(result, i, c);
        end
      end
      return result;
    endfunction

    function void serve_read(int slice, sched_request_t request);
      coded_line_t stored;
      coded_line_t returned;
      return_beat_t beat;
      int first;
      stored = dram_get(request.key);
      returned = read_errors(slice, request.key, stored);
      if (bench_verbose) begin
        note($sformatf("DRAM read of line %h for entry %0d of slice %0d", request.key, request.tag, slice));
      end
      reads[slice][request.tag].stored = stored;
      reads[slice][request.tag].returned = returned;
      first = int'(prng() % 2);
      if (return_first[slice] >= 0) begin
        first = return_first[slice];
      end
      for (int n = 0; n < 2; n++) begin
        beat.beat = 1'(n == 0 ? first : 1 - first);
        beat.tag = request.tag;
        beat.data = returned[320 * beat.beat +: 320];
        beat.stale = 1'b0;
        beat.due = now_cycle() + longint'(prng_range(read_latency_min[slice], read_latency_max[slice]));
        return_queue[slice].push_back(beat);
      end
    endfunction

    // A drained line reaches DRAM; a merged line's failed codewords must be poisoned unless beats rewrote them
    function void serve_write(int slice, sched_request_t request);
      coded_line_t line;
      golden_t g;
      merge_t m;
      int state;
      line_data_t stored_data;
      line_data_t decoded_data;
      logic [7:0] expected_poison;
      line = drained_lines[slice][request.write_index];
      drained_lines[slice].delete(request.write_index);
      golden_touch(request.key);
      g = golden[request.key];
      expected_poison = '0;
      if (merge_by_write[slice].exists(request.write_index)) begin
        m = merge_by_write[slice][request.write_index];
        merge_by_write[slice].delete(request.write_index);
        merged_writes++;
        stored_data = line_data(m.stored);
        decoded_data = line_data(m.decoded);
        // Bytes that no beat rewrote take the decoded old value; only a miscorrection or a failed decode changes them.
        // The entry's bytes are those written before its write request; later beats belong to the next entry.
        for (int k = 0; k < 64; k++) begin
          if (!request.written[k] && !g.mask_since_write[k] && decoded_data[8 * k +: 8] != stored_data[8 * k +: 8]) begin
            g.data[8 * k +: 8] = decoded_data[8 * k +: 8];
            g.alt_valid[k] = 1'b0;
          end
        end
        for (int i = 0; i < 8; i++) begin
          expected_poison[i] = m.uncorrectable[i] && !(&request.written[8 * i +: 8]);
        end
      end
      for (int i = 0; i < 8; i++) begin
        state = codeword_state(line, i);
        if (state == 2) begin
          fail($sformatf("slice %0d line %h codeword %0d drained with check bytes that are neither good nor poisoned",
                         slice, request.key, i));
        end else if ((state == 1) != expected_poison[i]) begin
          fail($sformatf("slice %0d line %h codeword %0d drained %s, expected %s", slice, request.key, i,
                         state == 1 ? "poisoned" : "good", expected_poison[i] ? "poisoned" : "good"));
        end
      end
      g.poison = expected_poison;
      golden[request.key] = g;
      dram[request.key] = line;
      dram_writes++;
      if (bench_verbose) begin
        note($sformatf("DRAM write of line %h, drained line %0d of slice %0d", request.key, request.write_index, slice));
      end
    endfunction

    // Requests must keep to invariants that hold under any timing: an entry holds at least one beat, sends at most
    // one read and writes once, and a read follows the write of the line's previous entry
    function void take_request(int slice, logic write, logic [30:0] addr, logic [5:0] tag);
      sched_request_t request;
      key_t key;
      golden_t g;
      key = key_of(slice, addr);
      request.write = write;
      request.key = key;
      request.tag = tag;
      request.arrival = now_cycle();
      request.write_index = -1;
      request.written = '0;
      requests_seen[slice]++;
      if (!golden.exists(key)) begin
        fail($sformatf("slice %0d %s request for line %h, which no beat has written", slice,
                       write ? "write" : "read", key));
        golden_touch(key);
      end
      g = golden[key];
      if (write) begin
        request.write_index = write_requests[slice];
        write_requests[slice]++;
        if (g.writes_total >= g.beats_total) begin
          fail($sformatf("slice %0d write %0d of line %h, which has had only %0d beats", slice, g.writes_total + 1,
                         key, g.beats_total));
        end
        if (g.reads_total > g.writes_total + 1) begin
          fail($sformatf("slice %0d line %h has %0d reads for %0d writes", slice, key, g.reads_total,
                         g.writes_total + 1));
        end
        for (int t = 0; t < 64; t++) begin
          if (reads[slice][t].valid && reads[slice][t].key == key) begin
            fail($sformatf("slice %0d write of line %h before its merge (tag %0d) ended", slice, key, t));
            reads[slice][t].valid = 1'b0;
            reads_outstanding--;
          end
        end
        if (merge_watch_key[slice] == key && merge_watch_deadline[slice] != NEVER) begin
          merge_watch_index[slice] = request.write_index;
          if (drained_beat0_cycle[slice].exists(request.write_index)) begin
            merge_bound_judge(slice, drained_beat0_cycle[slice][request.write_index]);
          end
        end
        g.writes_total = g.writes_total + 32'd1;
        request.written = g.mask_since_write;
        if (merges.exists(key)) begin
          merge_by_write[slice][request.write_index] = merges[key];
          merges.delete(key);
        end
        g.mask_since_write = '0;
        g.beats_since_write = '0;
        g.last_write_cycle = now_cycle();
      end else begin
        read_requests_seen[slice]++;
        if (g.reads_total > g.writes_total) begin
          fail($sformatf("slice %0d read of line %h before the write of its previous entry (%0d reads, %0d writes)",
                         slice, key, g.reads_total + 1, g.writes_total));
        end
        if (g.writes_total >= g.beats_total) begin
          fail($sformatf("slice %0d read of line %h, which has no beat since its last write", slice, key));
        end
        if (reads[slice][tag].valid) begin
          fail($sformatf("slice %0d read with tag %0d while that tag's read of line %h is outstanding", slice,
                         tag, reads[slice][tag].key));
        end else begin
          reads_outstanding++;
        end
        if (merges.exists(key)) begin
          fail($sformatf("slice %0d read of line %h, whose merged line has not drained", slice, key));
        end
        g.reads_total = g.reads_total + 32'd1;
        g.last_read_cycle = now_cycle();
        reads[slice][tag].valid = 1'b1;
        reads[slice][tag].key = key;
        reads[slice][tag].delivered = 2'b00;
        reads[slice][tag].request_cycle = now_cycle();
        read_tag[key] = tag;
      end
      golden[key] = g;
      sched_queue[slice].push_back(request);
    endfunction

    // A merged line that waits alone, with credits free, must start to drain within 16 cycles of its last return
    function void merge_bound_judge(int slice, longint beat0_cycle);
      if (beat0_cycle > merge_watch_deadline[slice]) begin
        fail($sformatf("slice %0d merged line %h started to drain %0d cycles after its last return, bound 16", slice,
                       merge_watch_key[slice], beat0_cycle - (merge_watch_deadline[slice] - 16)));
      end
      bound_checks++;
      merge_watch_deadline[slice] = NEVER;
      merge_watch_index[slice] = -1;
    endfunction

    // One request served per cycle, in order or reads first. A request is eligible when no earlier request of its
    // line waits and a write has its data.
    function void scheduler_service(int slice);
      int chosen;
      int size;
      bit eligible [$];
      sched_request_t request;
      longint now;
      now = now_cycle();
      size = sched_queue[slice].size();
      if (size == 0) begin
        return;
      end
      for (int n = 0; n < size; n++) begin
        request = sched_queue[slice][n];
        eligible.push_back(1'b1);
        for (int m = 0; m < n; m++) begin
          if (sched_queue[slice][m].key == request.key) begin
            eligible[n] = 1'b0;
            if (!request.write && sched_queue[slice][m].write) begin
              held_reads_behind_writes++;
            end
          end
        end
        if (request.write && (!drained_lines[slice].exists(request.write_index)
                              || now < request.arrival + longint'(write_service_delay[slice]))) begin
          eligible[n] = 1'b0;
        end
      end
      chosen = -1;
      if (!sched_reads_first[slice]) begin
        chosen = eligible[0] ? 0 : -1;
      end else begin
        for (int n = size - 1; n >= 0; n--) begin
          if (eligible[n] && sched_queue[slice][n].write) begin
            chosen = n;
          end
        end
        for (int n = size - 1; n >= 0; n--) begin
          if (eligible[n] && !sched_queue[slice][n].write) begin
            chosen = n;
          end
        end
      end
      if (chosen < 0) begin
        return;
      end
      request = sched_queue[slice][chosen];
      sched_queue[slice].delete(chosen);
      if (request.write) begin
        serve_write(slice, request);
      end else begin
        serve_read(slice, request);
      end
    endfunction

    // The return beat to drive in the next cycle, if one is due; returns wait while a map write settles
    function bit pick_return(int slice, output return_beat_t beat);
      int index;
      longint now;
      now = now_cycle();
      index = -1;
      if (hold_returns[slice] || map_busy[slice] || now < map_quiet_cycle[slice]) begin
        return 1'b0;
      end
      for (int n = 0; n < return_queue[slice].size(); n++) begin
        if (return_queue[slice][n].due <= now
            && (index < 0 || return_queue[slice][n].due < return_queue[slice][index].due)) begin
          index = n;
        end
      end
      if (index < 0) begin
        return 1'b0;
      end
      beat = return_queue[slice][index];
      return_queue[slice].delete(index);
      return 1'b1;
    endfunction

    // A return beat is decoded with the map in force when it arrives
    function void deliver_return(int slice, return_beat_t beat);
      read_t r;
      merge_t m;
      event_t e;
      golden_t g;
      beat_result_t result;
      bit other_waiting;
      key_t other;
      if (beat.stale) begin
        expected_stale++;
        return;
      end
      data_writes_due[slice]++;
      r = reads[slice][beat.tag];
      result = decode_beat(beat.data, map_now[slice]);
      if (result.two_mark) begin
        expected_two_mark++;
      end
      r.result[beat.beat] = result;
      r.delivered[beat.beat] = 1'b1;
      reads[slice][beat.tag] = r;
      if (r.delivered != 2'b11) begin
        return;
      end
      reads[slice][beat.tag].valid = 1'b0;
      reads_outstanding--;
      m.stored = r.stored;
      m.decoded = {r.result[1].beat, r.result[0].beat};
      m.uncorrectable = {r.result[1].uncorrectable, r.result[0].uncorrectable};
      other_waiting = 1'b0;
      if (merges.first(other) != 0) begin
        do begin
          if (slice_of(other) == slice) begin
            other_waiting = 1'b1;
          end
        end while (merges.next(other) != 0);
      end
      merges[r.key] = m;
      if (r.result[0].nonzero || r.result[1].nonzero) begin
        g = golden[r.key];
        e.slice = slice;
        e.tag = r.key[30:0];
        e.devices = r.result[0].devices | r.result[1].devices;
        e.uncorrectable = |m.uncorrectable;
        e.ids = g.recent_ids;
        e.id_count = g.recent_count;
        expected_events.push_back(e);
        expected_event_total++;
      end
      // The merge goes first at the read port, so the bound holds only while no other return beat comes
      foreach (return_queue[slice][n]) begin
        if (return_queue[slice][n].due <= now_cycle() + 16) begin
          other_waiting = 1'b1;
        end
      end
      if (!other_waiting && merge_watch_deadline[slice] == NEVER && free_buffers[slice] >= 1 && !sched_hold[slice]
          && sched_stall_percent[slice] == 0 && !hold_credits[slice] && !drain_expect_beat1[slice]
          && read_latency_min[slice] > 16) begin
        merge_watch_deadline[slice] = now_cycle() + 16;
        merge_watch_key[slice] = r.key;
        merge_watch_index[slice] = -1;
        merge_watch_drained[slice] = 1'b0;
      end
    endfunction

    // Drain receiver: a line arrives as beat 0 then beat 1, takes a buffer, and waits for its write request
    function void drain_monitor(int slice, logic valid, logic beat, coded_beat_t data);
      longint now;
      now = now_cycle();
      if (drain_expect_beat1[slice]) begin
        drain_expect_beat1[slice] = 1'b0;
        if (!valid || beat != 1'b1) begin
          fail($sformatf("slice %0d drain beat 1 did not follow beat 0", slice));
          return;
        end
        drained_lines[slice][drained_count[slice]] = {data, drain_first_half[slice]};
        drained_count[slice]++;
        drain_beats[slice]++;
        drain_lines[slice]++;
        buffer_release[slice].push_back(now + longint'(prng_range(credit_delay_min[slice], credit_delay_max[slice])));
        return;
      end
      if (!valid) begin
        return;
      end
      if (beat != 1'b0) begin
        fail($sformatf("slice %0d drain beat 1 without beat 0", slice));
        return;
      end
      if (free_buffers[slice] == 0) begin
        fail($sformatf("slice %0d drained a line without a drain credit", slice));
      end else begin
        free_buffers[slice]--;
      end
      drain_first_half[slice] = data;
      drain_expect_beat1[slice] = 1'b1;
      drain_beats[slice]++;
      drained_beat0_cycle[slice][drained_count[slice]] = now;
      if (merge_watch_deadline[slice] != NEVER) begin
        merge_watch_drained[slice] = 1'b1;
        if (merge_watch_index[slice] == drained_count[slice]) begin
          merge_bound_judge(slice, now);
        end
      end
    endfunction

    function void merge_watch_timeout(int slice);
      if (merge_watch_deadline[slice] != NEVER && now_cycle() > merge_watch_deadline[slice]
          && !merge_watch_drained[slice]) begin
        fail($sformatf("slice %0d merged line %h did not start to drain within 16 cycles of its last return", slice,
                       merge_watch_key[slice]));
        merge_watch_deadline[slice] = NEVER;
      end
    endfunction

    // Credit pulse for the next cycle: one freed buffer, at most the rate the knobs allow
    function bit credit_step(int slice);
      if (credit_rate_limit[slice] && credit_budget[slice] < 5) begin
        credit_budget[slice] += 2;
      end
      if (hold_credits[slice] || buffer_release[slice].size() == 0 || buffer_release[slice][0] > now_cycle()) begin
        return 1'b0;
      end
      if (credit_rate_limit[slice] && credit_budget[slice] < 5) begin
        return 1'b0;
      end
      void'(buffer_release[slice].pop_front());
      free_buffers[slice]++;
      if (credit_rate_limit[slice]) begin
        credit_budget[slice] -= 5;
      end
      return 1'b1;
    endfunction

    // A map write that changes how returns decode: hold the slice's returns until 8 cycles after its B transfer
    function void map_write_started(int slice);
      map_busy[slice] = 1'b1;
    endfunction

    function void map_write_done(int slice, bit written, map_t value);
      if (written) begin
        map_now[slice] = value;
      end
      map_busy[slice] = 1'b0;
      map_quiet_cycle[slice] = now_cycle() + 9;
    endfunction

    function bit idle();
      for (int s = 0; s < 8; s++) begin
        if (sched_queue[s].size() > 0 || return_queue[s].size() > 0 || buffer_release[s].size() > 0) begin
          return 1'b0;
        end
        if (drained_lines[s].num() > 0 || drain_expect_beat1[s]) begin
          return 1'b0;
        end
      end
      return reads_outstanding == 0 && merges.num() == 0;
    endfunction

    // Lines with beats taken after their last write request
    function int pending_lines();
      key_t key;
      int count;
      count = 0;
      if (golden.first(key) != 0) begin
        do begin
          if (golden[key].beats_since_write != 0) begin
            count++;
          end
        end while (golden.next(key) != 0);
      end
      return count;
    endfunction

    function void report_busy();
      for (int s = 0; s < 8; s++) begin
        if (sched_queue[s].size() > 0 || return_queue[s].size() > 0 || drained_lines[s].num() > 0) begin
          note($sformatf("slice %0d: %0d requests queued, %0d returns queued, %0d drained lines without a request",
                         s, sched_queue[s].size(), return_queue[s].size(), drained_lines[s].num()));
        end
        for (int t = 0; t < 64; t++) begin
          if (reads[s][t].valid) begin
            note($sformatf("slice %0d: read of line %h with tag %0d has returns %b", s, reads[s][t].key, t,
                           reads[s][t].delivered));
          end
        end
      end
      if (merges.num() > 0) begin
        note($sformatf("%0d merged lines have not reached DRAM", merges.num()));
      end
    endfunction

    // After the final flush every touched line must decode as the golden image says
    function void final_check();
      key_t key;
      golden_t g;
      coded_line_t line;
      line_data_t data;
      int state;
      int lines;
      int bad;
      lines = 0;
      bad = 0;
      if (golden.first(key) != 0) begin
        do begin
          g = golden[key];
          line = dram_get(key);
          data = line_data(line);
          lines++;
          if (g.beats_since_write != 0) begin
            fail($sformatf("line %h holds %0d beats that were never drained", key, g.beats_since_write));
          end
          for (int i = 0; i < 8; i++) begin
            state = codeword_state(line, i);
            if (state == 2 || (state == 1) != g.poison[i]) begin
              if (bad < 10) begin
                fail($sformatf("line %h codeword %0d is %s in DRAM, expected %s", key, i,
                               state == 2 ? "corrupt" : (state == 1 ? "poisoned" : "good"),
                               g.poison[i] ? "poisoned" : "good"));
              end
              bad++;
            end
          end
          for (int k = 0; k < 64; k++) begin
            if (data[8 * k +: 8] != g.data[8 * k +: 8]
                && !(g.alt_valid[k] && data[8 * k +: 8] == g.alt[8 * k +: 8])) begin
              if (bad < 10) begin
                fail($sformatf("line %h byte %0d is %h in DRAM, expected %h", key, k, data[8 * k +: 8],
                               g.data[8 * k +: 8]));
              end
              bad++;
            end
          end
        end while (golden.next(key) != 0);
      end
      for (int s = 0; s < 8; s++) begin
        for (int t = 0; t < 64; t++) begin
          if (reads[s][t].valid) begin
            fail($sformatf("slice %0d read of line %h (tag %0d) never got its returns", s, reads[s][t].key, t));
          end
        end
      end
      note($sformatf("final check: %0d lines, %0d DRAM writes (%0d merged), %0d wrong bytes or codewords", lines,
                     dram_writes, merged_writes, bad));
    endfunction

    // A bank is written only in a cycle in which a beat or a merge writes, so its writes must equal those due. The
    // memory models count the writes under their instance names, and bank 8 stands for the valid bank.
    function void bank_write_check(string names [$], longint unsigned counts [$]);
      int slice;
      int bank;
      longint written;
      longint due;
      longint total;
      bit seen [8][9];
      for (int s = 0; s < 8; s++) begin
        for (int b = 0; b < 9; b++) begin
          seen[s][b] = 1'b0;
        end
      end
      total = 0;
      for (int m = 0; m < names.size(); m++) begin
        slice = digit_after(names[m], "u_slice");
        bank = digit_after(names[m], "g_bank[");
        if (bank < 0 && contains(names[m], "u_valid_bank")) begin
          bank = 8;
        end
        written = longint'(counts[m] - (m < bank_writes_at_reset.size() ? bank_writes_at_reset[m] : 0));
        total += written;
        if (slice < 0 || bank < 0) begin
          fail($sformatf("memory %s is no bank of a slice", names[m]));
        end else begin
          seen[slice][bank] = 1'b1;
          due = bank == 8 ? valid_writes_due[slice] : data_writes_due[slice];
          if (written != due) begin
            fail($sformatf("slice %0d %s bank wrote %0d times since the last core reset, expected %0d (%s)", slice,
                           bank == 8 ? "valid" : $sformatf("data %0d", bank), written, due, names[m]));
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        for (int b = 0; b < 9; b++) begin
          if (!seen[s][b] && (b == 8 ? valid_writes_due[s] : data_writes_due[s]) != 0) begin
            fail($sformatf("slice %0d bank %0d wrote nothing since the last core reset", s, b));
          end
        end
      end
      note($sformatf("bank writes: %0d since the last core reset, in %0d memories", total, names.size()));
    endfunction

    // A logged event must be one that the reference decoder expected; exact_ids asks for the last beat's ID
    function void match_event(logic [31:0] info, logic [31:0] tag, bit exact_ids);
      bit found;
      bit id_ok;
      event_t e;
      if (!info[0]) begin
        fail($sformatf("LOG_INFO %h has VALID low while LOG_COUNT is not zero", info));
        return;
      end
      if (info[31:23] != 0 || tag[31] != 1'b0) begin
        fail($sformatf("LOG_INFO %h or LOG_TAG %h sets a bit outside its fields", info, tag));
      end
      found = 1'b0;
      for (int m = 0; m < expected_events.size() && !found; m++) begin
        e = expected_events[m];
        id_ok = 1'b0;
        for (int i = 0; i < int'(e.id_count); i++) begin
          if (e.ids[i] == info[11:4] && (!exact_ids || i == 0)) begin
            id_ok = 1'b1;
          end
        end
        if (e.slice == int'(info[3:1]) && e.tag == tag[30:0] && e.devices == info[21:12]
            && e.uncorrectable == info[22] && id_ok) begin
          found = 1'b1;
          expected_events.delete(m);
        end
      end
      if (!found) begin
        fail($sformatf("logged event slice %0d tag %h id %h devices %b uncorrectable %b matches no merge",
                       info[3:1], tag[30:0], info[11:4], info[21:12], info[22]));
      end
    endfunction

    function void report_unlogged();
      foreach (expected_events[m]) begin
        if (m < 4) begin
          note($sformatf("unlogged: slice %0d tag %h devices %b uncorrectable %b", expected_events[m].slice,
                         expected_events[m].tag, expected_events[m].devices, expected_events[m].uncorrectable));
        end
      end
    endfunction

  endclass

endpackage
