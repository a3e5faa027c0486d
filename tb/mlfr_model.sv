`timescale 1ns/1ps

package mlfr_model_pkg;

  localparam int BUNDLES = 32;
  localparam int WINDOW = 31;
  localparam int CELL_BYTES = 64;
  localparam int FREE_CELLS_RESET = 480;
  localparam int ACK_BUNDLE = 255;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_VERSION = 'h001;
  localparam int ADDR_CONTROL = 'h002;
  localparam int ADDR_STATUS = 'h003;
  localparam int ADDR_FREE_CELLS = 'h004;
  localparam int ADDR_INT_STATUS = 'h005;
  localparam int ADDR_INT_MASK = 'h006;
  localparam int ADDR_TICK_DIVIDER = 'h007;
  localparam int ADDR_REORDER_TIMEOUT = 'h008;
  localparam int ADDR_HELLO_TIMEOUT = 'h009;
  localparam int ADDR_FIFO_HIGH_WATER = 'h00A;
  localparam int ADDR_MIN_FREE_CELLS = 'h00B;
  localparam int ADDR_RUNT_FRAMES = 'h010;
  localparam int ADDR_BAD_LINK_FRAMES = 'h011;
  localparam int ADDR_FIFO_OVERFLOWS = 'h012;
  localparam int ADDR_NO_BUFFER_DROPS = 'h013;
  localparam int ADDR_LIP_ERRORS = 'h014;
  localparam int ADDR_EGRESS_ABORTS = 'h015;
  localparam int ADDR_ACKS_SENT = 'h016;
  localparam int ADDR_LINK_DOWN_DROPS = 'h017;
  localparam int ADDR_LINK_CONFIG = 'h100;
  localparam int ADDR_LINK_STATUS = 'h140;
  localparam int ADDR_LINK_FRAGMENTS = 'h180;
  localparam int ADDR_LINK_ERRORS = 'h1C0;
  localparam int ADDR_BUNDLE_FRAMES = 'h200;
  localparam int ADDR_BUNDLE_DROPS = 'h220;
  localparam int ADDR_BUNDLE_TIMEOUTS = 'h240;

  localparam int CONTROL_ENABLE = 1;
  localparam int CONTROL_LIP_ENABLE = 2;
  localparam int CONTROL_INGRESS_RESET = 4;
  localparam int CONTROL_EGRESS_RESET = 8;

  localparam int INT_LINK_DOWN = 1;
  localparam int INT_LIP = 2;
  localparam int INT_TIMEOUT = 4;
  localparam int INT_NO_BUFFER = 8;
  localparam int INT_FIFO_OVERFLOW = 16;
  localparam int INT_BAD_FRAME = 32;

  localparam int MSG_ADD_LINK = 1;
  localparam int MSG_ADD_LINK_ACK = 2;
  localparam int MSG_ADD_LINK_REJ = 3;
  localparam int MSG_HELLO = 4;
  localparam int MSG_HELLO_ACK = 5;
  localparam int MSG_REMOVE_LINK = 6;
  localparam int MSG_REMOVE_LINK_ACK = 7;

  typedef byte unsigned byte_queue_t[$];
  typedef bit bit_queue_t[$];
  typedef int int_queue_t[$];
  typedef realtime time_queue_t[$];

  function automatic string bytes_text(const ref byte unsigned data[$], input int limit = 12);
    string text;
    text = "";
    for (int i = 0; i < data.size() && i < limit; i++)
      text = {text, $sformatf("%02x ", data[i])};
    if (data.size() > limit)
      text = {text, $sformatf("... (%0d bytes)", data.size())};
    return text;
  endfunction

  // stimulus functions without timing, kept out of the bench module so that Verilator
  // compiles them once instead of inlining them at every call
  class mlfr_stimulus;
    static int unsigned state = 1;

    static function void seed(int unsigned value);
      state = value == 0 ? 1 : value;
    endfunction

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function int range(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    static function real real_range(real lo, real hi);
      return lo + (hi - lo) * (next() % 1000000) / 1000000.0;
    endfunction

    static function byte_queue_t data_frame(int link, int seq, bit first, bit last, int length);
      byte_queue_t frame;
      frame.push_back(link);
      frame.push_back({first, last, 1'b0, 1'b0, 4'(seq >> 8)});
      frame.push_back(seq & 'hFF);
      for (int i = 0; i < length; i++) frame.push_back(i == 0 ? seq & 'hFF : next());
      return frame;
    endfunction

    static function byte_queue_t lip_frame(int link, int kind, int unsigned echo, int extra = 0);
      byte_queue_t frame;
      frame.push_back(link);
      frame.push_back({1'b1, 1'b1, 1'b1, 5'(next() & 'h1F)});
      frame.push_back(next());
      frame.push_back(kind);
      frame.push_back(echo >> 24);
      frame.push_back(echo >> 16);
      frame.push_back(echo >> 8);
      frame.push_back(echo);
      for (int i = 0; i < extra; i++) frame.push_back(next());
      return frame;
    endfunction

    static function void push_bits(ref bit bits[$], input int value, input int width);
      for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
    endfunction

    static function bit_queue_t write_bits(int addr, int values[$]);
      bit_queue_t bits;
      push_bits(bits, addr >> 8 & 'hF, 8);
      push_bits(bits, addr & 'hFF, 8);
      foreach (values[i]) push_bits(bits, values[i], 16);
      return bits;
    endfunction

    static function bit_queue_t read_bits(int addr, int count);
      bit_queue_t bits;
      push_bits(bits, 'h80 | (addr >> 8 & 'hF), 8);
      push_bits(bits, addr & 'hFF, 8);
      push_bits(bits, next(), 8);
      for (int i = 0; i < count; i++) push_bits(bits, next(), 16);
      return bits;
    endfunction

    // the first edge in [from, to) at which spi_miso was not 0, or -1
    static function int first_high(bit_queue_t bits, int from, int to);
      for (int k = from; k < to && k < bits.size(); k++) if (bits[k] !== 1'b0) return k;
      return -1;
    endfunction

    static function int_queue_t words(bit_queue_t bits);
      int_queue_t values;
      int value;
      for (int i = 0; 24 + 16 * i + 15 < bits.size(); i++) begin
        value = 0;
        for (int k = 0; k < 16; k++) value = value << 1 | bits[24 + 16 * i + k];
        values.push_back(value);
      end
      return values;
    endfunction
  endclass

  class mlfr_fragment;
    int link;
    int bundle;
    int seq;
    bit first;
    bit last;
    bit err;
    int cells;
    bit stored;
    byte unsigned payload[$];
    realtime t_header;
  endclass

  class mlfr_frame;
    int bundle;
    int first_seq;
    byte unsigned data[$];
    bit err;
    int cells;
    realtime t_release;
    realtime t_message;
    bit optional;
    bit prefix;
    bit zero_close;
    int min_bytes;
    bit gapless;
    int delta_addr[$];
    int delta_present[$];
    int delta_absent[$];
    bit forbidden;
    bit aborted;
    int gaps;
    realtime t_launch;
    int egress_count;

    function new();
      bundle = 0;
      first_seq = -1;
      err = 0;
      cells = 0;
      t_release = 0;
      t_message = 0;
      optional = 0;
      prefix = 0;
      zero_close = 0;
      min_bytes = 0;
      gapless = 0;
      forbidden = 0;
      aborted = 0;
      gaps = 0;
      t_launch = 0;
      egress_count = 0;
    endfunction
  endclass

  class mlfr_bundle_state;
    bit hunting;
    int expected;
    mlfr_fragment slot[32];
    mlfr_fragment open[$];
    bit drop_pending;
    bit maybe_pending;
    bit maybe_hunting;
    realtime timer_lo;
    realtime timer_hi;

    function new();
      hunting = 1;
      expected = 0;
      foreach (slot[i]) slot[i] = null;
      drop_pending = 0;
      maybe_pending = 0;
      maybe_hunting = 0;
      timer_lo = 0;
      timer_hi = 0;
    endfunction

    function int stored_count();
      int n;
      n = 0;
      foreach (slot[i]) if (slot[i] != null) n++;
      return n;
    endfunction

    function bit pending();
      return open.size() != 0 || stored_count() != 0 || drop_pending;
    endfunction

    function mlfr_bundle_state copy();
      mlfr_bundle_state other;
      other = new();
      other.hunting = hunting;
      other.expected = expected;
      other.slot = slot;
      other.open = open;
      other.drop_pending = drop_pending;
      other.maybe_pending = maybe_pending;
      other.maybe_hunting = maybe_hunting;
      other.timer_lo = timer_lo;
      other.timer_hi = timer_hi;
      return other;
    endfunction

    function bit same(mlfr_bundle_state other);
      if (hunting != other.hunting) return 0;
      if (!hunting && expected != other.expected) return 0;
      if (open.size() != other.open.size()) return 0;
      foreach (open[i]) if (open[i] != other.open[i]) return 0;
      foreach (slot[i]) if (slot[i] != other.slot[i]) return 0;
      return 1;
    endfunction
  endclass

  class mlfr_link_state;
    bit enabled;
    int bundle;
    bit up;
    realtime hello_lo;
    realtime hello_hi;

    function new();
      enabled = 0;
      bundle = 0;
      up = 0;
      hello_lo = 0;
      hello_hi = 0;
    endfunction
  endclass

  class mlfr_model;
    int links;
    real clock_ns;
    real lag_ns;
    int tick_divider;
    int reorder_timeout;
    int hello_timeout;
    bit enable;
    bit lip_enable;
    int int_mask;
    int int_set;
    int int_maybe;
    bit race_ok;
    int used_cells;
    int min_free;

    mlfr_bundle_state bundle_state[BUNDLES];
    mlfr_link_state link_state[64];
    longint count_lo[int];
    longint count_hi[int];

    mlfr_frame expected_data[BUNDLES][$];
    mlfr_frame observed_data[BUNDLES][$];
    mlfr_frame expected_ack[64][$];
    mlfr_frame observed_ack[64][$];
    int egress_frames_seen;

    bit capture;
    longint capture_count[int];
    int capture_cells;
    int capture_int;
    mlfr_frame capture_frames[$];

    string messages[$];
    int error_count;
    int gap_frames;

    function new(int link_count, real period);
      links = link_count;
      clock_ns = period;
      lag_ns = 600.0;
      race_ok = 0;
      reset();
    endfunction

    function void error(string text);
      error_count++;
      messages.push_back(text);
    endfunction

    function void reset();
      tick_divider = 11663;
      reorder_timeout = 100;
      hello_timeout = 98;
      enable = 0;
      lip_enable = 0;
      int_mask = 0;
      int_set = 0;
      int_maybe = 0;
      used_cells = 0;
      min_free = FREE_CELLS_RESET;
      capture = 0;
      foreach (bundle_state[b]) bundle_state[b] = new();
      foreach (link_state[l]) link_state[l] = new();
      count_lo.delete();
      count_hi.delete();
      foreach (expected_data[b]) expected_data[b].delete();
      foreach (observed_data[b]) observed_data[b].delete();
      foreach (expected_ack[l]) expected_ack[l].delete();
      foreach (observed_ack[l]) observed_ack[l].delete();
    endfunction

    function real tick_ns();
      return (tick_divider + 1) * clock_ns;
    endfunction

    function real slow_tick_ns();
      return 1024.0 * tick_ns();
    endfunction

    virtual function real timeout_early_ns();
      return (reorder_timeout - 1) * tick_ns() - 2 * clock_ns;
    endfunction

    virtual function real timeout_late_ns();
      return reorder_timeout * tick_ns() + 100 * clock_ns;
    endfunction

    // side effects, held back while two outcomes of a race are compared
    function void count(int addr, int n = 1);
      if (capture) begin
        if (!capture_count.exists(addr)) capture_count[addr] = 0;
        capture_count[addr] += n;
        return;
      end
      if (!count_lo.exists(addr)) begin
        count_lo[addr] = 0;
        count_hi[addr] = 0;
      end
      count_lo[addr] += n;
      count_hi[addr] += n;
    endfunction

    function void count_maybe(int addr, int n = 1);
      if (!count_lo.exists(addr)) begin
        count_lo[addr] = 0;
        count_hi[addr] = 0;
      end
      count_hi[addr] += n;
    endfunction

    function void count_range(int addr, int lo, int hi);
      if (!count_lo.exists(addr)) begin
        count_lo[addr] = 0;
        count_hi[addr] = 0;
      end
      count_lo[addr] += lo;
      count_hi[addr] += hi;
    endfunction

    function void raise(int bits);
      if (capture) begin
        capture_int |= bits;
        return;
      end
      int_set |= bits;
    endfunction

    function void take_cells(int n);
      if (capture) begin
        capture_cells += n;
        return;
      end
      used_cells += n;
      if (FREE_CELLS_RESET - used_cells < min_free) min_free = FREE_CELLS_RESET - used_cells;
    endfunction

    function void return_cells(int n);
      if (capture) begin
        capture_cells -= n;
        return;
      end
      used_cells -= n;
      if (used_cells < 0) error($sformatf("model: cell count below zero (%0d)", used_cells));
    endfunction

    function int free_cells();
      return FREE_CELLS_RESET - used_cells - (capture ? capture_cells : 0);
    endfunction

    function void release_frame(int b, realtime t);
      mlfr_frame frame;
      mlfr_bundle_state state;
      state = bundle_state[b];
      frame = new();
      frame.bundle = b;
      frame.t_release = t;
      frame.first_seq = state.open[0].seq;
      frame.gapless = 1;
      foreach (state.open[i]) begin
        frame.gapless &= state.open[i].stored;
        foreach (state.open[i].payload[k]) frame.data.push_back(state.open[i].payload[k]);
        frame.err |= state.open[i].err;
        frame.cells += state.open[i].cells;
      end
      state.open.delete();
      count(ADDR_BUNDLE_FRAMES + b);
      if (capture) capture_frames.push_back(frame);
      else expected_data[b].push_back(frame);
    endfunction

    function void drop_fragment(int b, mlfr_fragment fragment);
      count(ADDR_BUNDLE_DROPS + b);
      return_cells(fragment.cells);
    endfunction

    function void drop_open(int b);
      mlfr_bundle_state state;
      state = bundle_state[b];
      foreach (state.open[i]) drop_fragment(b, state.open[i]);
      state.open.delete();
    endfunction

    // one fragment leaving the window in order
    function void deliver(int b, mlfr_fragment fragment, realtime t);
      mlfr_bundle_state state;
      state = bundle_state[b];
      if (fragment.first) begin
        if (state.open.size() != 0) drop_open(b);
        state.open.push_back(fragment);
      end else if (state.open.size() == 0) begin
        drop_fragment(b, fragment);
        return;
      end else begin
        state.open.push_back(fragment);
      end
      if (fragment.last) release_frame(b, t);
    endfunction

    function void drain(int b, realtime t);
      mlfr_bundle_state state;
      int index;
      state = bundle_state[b];
      forever begin
        index = state.expected % 32;
        if (state.slot[index] == null || state.slot[index].seq != state.expected) break;
        deliver(b, state.slot[index], t);
        state.slot[index] = null;
        state.expected = (state.expected + 1) % 4096;
      end
    endfunction

    function void restart_timer(int b, realtime t_lo, realtime t_hi);
      bundle_state[b].timer_lo = t_lo;
      bundle_state[b].timer_hi = t_hi;
    endfunction

    function void fire_timeout(int b, realtime t_lo, realtime t_hi);
      mlfr_bundle_state state;
      int seq;
      bit found;
      state = bundle_state[b];
      count(ADDR_BUNDLE_TIMEOUTS + b);
      raise(INT_TIMEOUT);
      drop_open(b);
      found = 0;
      for (int d = 1; d <= WINDOW && !found; d++) begin
        seq = (state.expected + d) % 4096;
        if (state.slot[seq % 32] != null && state.slot[seq % 32].seq == seq) begin
          found = 1;
          state.expected = seq;
        end
      end
      state.drop_pending = 0;
      state.maybe_pending = 0;
      if (found) begin
        drain(b, t_hi);
        restart_timer(b, t_lo, t_hi);
      end else begin
        state.hunting = 1;
      end
    endfunction

    // 0: no timeout before t, 1: a timeout certainly before t, 2: cannot tell
    function int expiry(int b, realtime t);
      mlfr_bundle_state state;
      state = bundle_state[b];
      if (!state.pending()) return 0;
      if (t + lag_ns < state.timer_lo + timeout_early_ns()) return 0;
      if (t > state.timer_hi + timeout_late_ns()) return 1;
      return 2;
    endfunction

    function void maybe_expiry(int b, realtime t);
      mlfr_bundle_state state;
      state = bundle_state[b];
      if (!state.maybe_pending || state.pending()) return;
      if (t > state.timer_hi + timeout_late_ns()) begin
        count_maybe(ADDR_BUNDLE_TIMEOUTS + b);
        int_maybe |= INT_TIMEOUT;
        state.maybe_pending = 0;
        state.maybe_hunting = 1;
      end
    endfunction

    function void advance(realtime t);
      realtime fire_lo;
      realtime fire_hi;
      for (int b = 0; b < BUNDLES; b++) begin
        while (expiry(b, t) == 1) begin
          fire_lo = bundle_state[b].timer_lo + timeout_early_ns();
          fire_hi = bundle_state[b].timer_hi + timeout_late_ns();
          fire_timeout(b, fire_lo, fire_hi);
        end
        maybe_expiry(b, t);
      end
      for (int l = 0; l < links; l++) begin
        if (link_state[l].up && lip_enable && t > link_state[l].hello_hi + hello_late_ns()) begin
          link_state[l].up = 0;
          raise(INT_LINK_DOWN);
        end
      end
    endfunction

    virtual function real hello_early_ns();
      return (hello_timeout - 1) * slow_tick_ns() - 2 * clock_ns;
    endfunction

    virtual function real hello_late_ns();
      return hello_timeout * slow_tick_ns() + 200 * clock_ns;
    endfunction

    // the latest time at which something that is still open can happen
    function realtime settle_time();
      realtime t;
      t = 0;
      for (int b = 0; b < BUNDLES; b++) begin
        if (bundle_state[b].pending() || bundle_state[b].maybe_pending)
          if (bundle_state[b].timer_hi + timeout_late_ns() > t)
            t = bundle_state[b].timer_hi + timeout_late_ns();
      end
      return t;
    endfunction

    function bit bundle_settled(int b);
      return !bundle_state[b].pending() && !bundle_state[b].maybe_pending;
    endfunction

    // whether a fragment of bundle b whose header is sampled near t has one outcome;
    // a bundle that stays pending after a timeout has a later window, which is widened each time
    function bit safe_to_send(int b, realtime t);
      mlfr_bundle_state state;
      realtime lo;
      realtime hi;
      state = bundle_state[b];
      if (!state.pending() && !state.maybe_pending) return 1;
      for (int k = 1; k <= 4; k++) begin
        lo = state.timer_lo + k * timeout_early_ns() - lag_ns - 200.0;
        hi = state.timer_hi + k * timeout_late_ns() + k * lag_ns + 200.0;
        if (t < lo) return 1;
        if (t <= hi) return 0;
      end
      return 1;
    endfunction

    // whether the bundle may be hunting by time t, under either reading of an in-order drop
    function bit may_hunt_by(int b, realtime t);
      mlfr_bundle_state state;
      state = bundle_state[b];
      if (state.maybe_hunting) return 1;
      return state.maybe_pending && !state.pending() && t > state.timer_hi + timeout_early_ns() - lag_ns;
    endfunction

    function bit link_safe(int l, realtime t);
      mlfr_link_state state;
      state = link_state[l];
      if (!state.up || !lip_enable) return 1;
      return t + lag_ns + 200.0 < state.hello_lo + hello_early_ns() || t > state.hello_hi + hello_late_ns() + 200.0;
    endfunction

    function void apply_fragment(int b, mlfr_fragment fragment, realtime t);
      mlfr_bundle_state state;
      bit was_pending;
      int d;
      int cells;
      int free_now;
      state = bundle_state[b];
      was_pending = state.pending();
      if (state.hunting) begin
        state.hunting = 0;
        state.expected = fragment.seq;
      end
      if (state.maybe_hunting) begin
        state.maybe_hunting = 0;
        if (fragment.seq != state.expected)
          error($sformatf("model: bundle %0d may be hunting and fragment %0d is not the expected %0d", b, fragment.seq, state.expected));
      end
      d = (fragment.seq - state.expected + 4096) % 4096;

      if (d > WINDOW) begin
        count(ADDR_BUNDLE_DROPS + b);
        state.drop_pending = 1;
        state.maybe_pending = 0;
      end else if (d != 0 && state.slot[fragment.seq % 32] != null) begin
        count(ADDR_BUNDLE_DROPS + b);
        state.drop_pending = 1;
        state.maybe_pending = 0;
      end else begin
        cells = (fragment.payload.size() + CELL_BYTES - 1) / CELL_BYTES;
        free_now = free_cells();
        if (free_now == 0) begin
          count(ADDR_NO_BUFFER_DROPS);
          raise(INT_NO_BUFFER);
          if (d == 0) error($sformatf("model: in-order fragment %0d of bundle %0d finds no free cell", fragment.seq, b));
          return;
        end
        if (cells > free_now) begin
          count(ADDR_NO_BUFFER_DROPS);
          raise(INT_NO_BUFFER);
          while (fragment.payload.size() > free_now * CELL_BYTES) void'(fragment.payload.pop_back());
          fragment.err = 1;
          cells = free_now;
        end
        fragment.cells = cells;
        take_cells(cells);
        if (d == 0) begin
          state.maybe_pending = 0;
          state.drop_pending = 0;
          restart_timer(b, t, t + lag_ns);
          deliver(b, fragment, t);
          state.expected = (state.expected + 1) % 4096;
          drain(b, t);
          return;
        end
        fragment.stored = 1;
        state.slot[fragment.seq % 32] = fragment;
        state.maybe_pending = 0;
      end
      if (!was_pending && state.pending()) restart_timer(b, t, t + lag_ns);
    endfunction

    function void begin_capture();
      capture = 1;
      capture_count.delete();
      capture_cells = 0;
      capture_int = 0;
      capture_frames.delete();
    endfunction

    // a fragment that meets an expiry it cannot be ordered against: both orders are
    // worked out, and where they end in one state the frames that only one of them
    // sends become optional, with the counter changes tied to whether they appear
    function void race(int b, mlfr_fragment fragment, realtime t);
      mlfr_bundle_state start;
      mlfr_bundle_state after_a;
      longint count_a[int];
      longint count_b[int];
      int cells_a;
      int cells_b;
      int int_a;
      int int_b;
      mlfr_frame frames_a[$];
      mlfr_frame frames_b[$];
      mlfr_frame longer[$];
      mlfr_frame shorter[$];
      mlfr_frame extra[$];
      bit a_longer;
      int j;
      realtime fire_lo;
      realtime fire_hi;

      start = bundle_state[b].copy();
      fire_lo = start.timer_lo + timeout_early_ns();
      fire_hi = start.timer_hi + timeout_late_ns();

      begin_capture();
      apply_fragment(b, fragment, t);
      count_a = capture_count;
      cells_a = capture_cells;
      int_a = capture_int;
      frames_a = capture_frames;
      after_a = bundle_state[b];

      bundle_state[b] = start.copy();
      begin_capture();
      fire_timeout(b, fire_lo, fire_hi);
      apply_fragment(b, fragment, t);
      count_b = capture_count;
      cells_b = capture_cells;
      int_b = capture_int;
      frames_b = capture_frames;
      capture = 0;

      if (!after_a.same(bundle_state[b])) begin
        error($sformatf("model: fragment %0d of bundle %0d meets a timeout and the two orders end in different states", fragment.seq, b));
        return;
      end
      if (after_a.timer_lo < bundle_state[b].timer_lo) bundle_state[b].timer_lo = after_a.timer_lo;
      if (after_a.timer_hi > bundle_state[b].timer_hi) bundle_state[b].timer_hi = after_a.timer_hi;
      if (after_a.pending() != bundle_state[b].pending()) begin
        bundle_state[b].drop_pending = 0;
        bundle_state[b].maybe_pending = !bundle_state[b].pending();
      end

      a_longer = frames_a.size() >= frames_b.size();
      longer = a_longer ? frames_a : frames_b;
      shorter = a_longer ? frames_b : frames_a;
      j = 0;
      foreach (longer[i]) begin
        if (j < shorter.size() && longer[i].first_seq == shorter[j].first_seq && longer[i].data == shorter[j].data && longer[i].err == shorter[j].err) begin
          expected_data[b].push_back(longer[i]);
          j++;
        end else begin
          longer[i].optional = 1;
          extra.push_back(longer[i]);
          expected_data[b].push_back(longer[i]);
        end
      end
      if (j != shorter.size()) begin
        error($sformatf("model: the two orders of fragment %0d of bundle %0d send different frames", fragment.seq, b));
        return;
      end

      used_cells += a_longer ? cells_a : cells_b;
      int_set |= int_a & int_b;
      int_maybe |= int_a ^ int_b;
      foreach (count_a[addr]) if (!count_b.exists(addr)) count_b[addr] = 0;
      foreach (count_b[addr]) if (!count_a.exists(addr)) count_a[addr] = 0;
      foreach (count_a[addr]) begin
        longint present;
        longint absent;
        present = a_longer ? count_a[addr] : count_b[addr];
        absent = a_longer ? count_b[addr] : count_a[addr];
        if (present == absent) count(addr, present);
        else if (extra.size() != 0) begin
          count(addr, absent);
          extra[0].delta_addr.push_back(addr);
          extra[0].delta_present.push_back(present - absent);
          extra[0].delta_absent.push_back(0);
        end else begin
          count_range(addr, present < absent ? present : absent, present < absent ? absent : present);
        end
      end
      if (extra.size() != 0) begin
        foreach (extra[i]) extra[i].delta_addr.push_back(-1);
        foreach (extra[i]) extra[i].delta_present.push_back(0);
        foreach (extra[i]) extra[i].delta_absent.push_back(-extra[i].cells);
      end
    endfunction

    function void bundle_fragment(int b, mlfr_fragment fragment, realtime t);
      int state;
      state = expiry(b, t);
      while (state == 1) begin
        fire_timeout(b, bundle_state[b].timer_lo + timeout_early_ns(), bundle_state[b].timer_hi + timeout_late_ns());
        state = expiry(b, t);
      end
      maybe_expiry(b, t);
      if (state == 2) begin
        if (race_ok) race(b, fragment, t);
        else error($sformatf("model: fragment %0d of bundle %0d arrives at %0.1f ns, too near its timeout (%0.1f to %0.1f ns) to tell the order", fragment.seq, b, t, bundle_state[b].timer_lo + timeout_early_ns(), bundle_state[b].timer_hi + timeout_late_ns()));
        return;
      end
      apply_fragment(b, fragment, t);
    endfunction

    function void lip_message(int l, const ref byte unsigned frame[$], input bit err, input realtime t);
      mlfr_link_state state;
      mlfr_frame ack;
      int kind;
      int reply;
      state = link_state[l];
      if (!lip_enable) return;
      if (frame.size() < 8 || err) begin
        count(ADDR_LIP_ERRORS);
        return;
      end
      if (!link_safe(l, t)) error($sformatf("model: message on link %0d at %0.1f ns is too near its hello timeout", l, t));
      advance(t);
      kind = frame[3];
      reply = -1;
      case (kind)
        MSG_ADD_LINK: begin
          if (!state.enabled) reply = MSG_ADD_LINK_REJ;
          else begin
            state.up = 1;
            state.hello_lo = t;
            state.hello_hi = t + lag_ns;
            reply = MSG_ADD_LINK_ACK;
          end
        end
        MSG_HELLO: begin
          if (state.up) begin
            state.hello_lo = t;
            state.hello_hi = t + lag_ns;
            reply = MSG_HELLO_ACK;
          end else begin
            count(ADDR_LIP_ERRORS);
          end
        end
        MSG_REMOVE_LINK: begin
          if (!state.enabled) error($sformatf("model: REMOVE_LINK on disabled link %0d has no stated outcome", l));
          if (state.up) int_maybe |= INT_LINK_DOWN;
          state.up = 0;
          reply = MSG_REMOVE_LINK_ACK;
        end
        default: count(ADDR_LIP_ERRORS);
      endcase
      if (reply < 0) return;
      raise(INT_LIP);
      ack = new();
      ack.bundle = ACK_BUNDLE;
      ack.data.push_back(l);
      ack.data.push_back(reply);
      for (int i = 4; i < 8; i++) ack.data.push_back(frame[i]);
      ack.t_message = t;
      ack.gapless = 1;
      ack.egress_count = egress_frames_seen;
      expected_ack[l].push_back(ack);
    endfunction

    // one ingress frame, as the chip takes it at the end of its last byte
    function void ingress_frame(const ref byte unsigned frame[$], input bit err, input realtime t_header, input realtime t_end);
      int link;
      int b;
      mlfr_fragment fragment;
      if (!enable) return;
      advance(t_header);
      if (frame.size() < 4) begin
        count(ADDR_RUNT_FRAMES);
        raise(INT_BAD_FRAME);
        if (frame.size() >= 1 && frame[0] < links) begin
          count_maybe(ADDR_LINK_FRAGMENTS + frame[0]);
          if (err) count_maybe(ADDR_LINK_ERRORS + frame[0]);
        end
        return;
      end
      link = frame[0];
      if (link >= links) begin
        count(ADDR_BAD_LINK_FRAMES);
        raise(INT_BAD_FRAME);
        return;
      end
      count(ADDR_LINK_FRAGMENTS + link);
      if (err) count(ADDR_LINK_ERRORS + link);
      if (frame[1][5]) begin
        lip_message(link, frame, err, t_end);
        return;
      end
      if (!link_safe(link, t_header)) error($sformatf("model: data on link %0d at %0.1f ns is too near its hello timeout", link, t_header));
      if (!link_state[link].enabled || (lip_enable && !link_state[link].up)) begin
        count(ADDR_LINK_DOWN_DROPS);
        return;
      end
      b = link_state[link].bundle;
      fragment = new();
      fragment.link = link;
      fragment.bundle = b;
      fragment.first = frame[1][7];
      fragment.last = frame[1][6];
      fragment.seq = {frame[1][3:0], frame[2]};
      fragment.err = err;
      fragment.t_header = t_header;
      for (int i = 3; i < frame.size(); i++) fragment.payload.push_back(frame[i]);
      bundle_fragment(b, fragment, t_header);
    endfunction

    function void write_register(int addr, int data, realtime t);
      advance(t);
      case (addr)
        ADDR_CONTROL: begin
          enable = data[0];
          lip_enable = data[1];
        end
        ADDR_INT_STATUS: begin
          int_set &= ~data;
          int_maybe &= ~data;
        end
        ADDR_INT_MASK: int_mask = data & 'h3F;
        ADDR_TICK_DIVIDER: tick_divider = data & 'hFFFF;
        ADDR_REORDER_TIMEOUT: reorder_timeout = data & 'h7FFF;
        ADDR_HELLO_TIMEOUT: hello_timeout = data & 'hFF;
        ADDR_MIN_FREE_CELLS: min_free = free_cells();
        default: begin
          if (addr >= ADDR_LINK_CONFIG && addr < ADDR_LINK_CONFIG + links) begin
            link_state[addr - ADDR_LINK_CONFIG].enabled = data[15];
            link_state[addr - ADDR_LINK_CONFIG].bundle = data & 'h1F;
            if (!data[15] && link_state[addr - ADDR_LINK_CONFIG].up) int_maybe |= INT_LINK_DOWN;
            if (!data[15]) link_state[addr - ADDR_LINK_CONFIG].up = 0;
          end
        end
      endcase
    endfunction

    function void spi_written(int addr, int values[$], time_queue_t edges);
      for (int i = 0; i < values.size() && 16 * i + 31 < edges.size(); i++)
        write_register(addr + i, values[i], edges[16 * i + 31]);
    endfunction

    function bit counts_zero(int base, int n);
      for (int i = 0; i < n; i++)
        if ((count_lo.exists(base + i) && count_lo[base + i] != 0) || (count_hi.exists(base + i) && count_hi[base + i] != 0)) return 0;
      return 1;
    endfunction

    function bit counter_ok(int addr, int value, output string text);
      longint lo;
      longint hi;
      longint span;
      lo = count_lo.exists(addr) ? count_lo[addr] : 0;
      hi = count_hi.exists(addr) ? count_hi[addr] : 0;
      span = ((value - lo) % 65536 + 65536) % 65536;
      if (lo == hi) text = $sformatf("%0d", lo % 65536);
      else text = $sformatf("%0d to %0d", lo % 65536, hi % 65536);
      return span <= hi - lo;
    endfunction

    function void adjust(mlfr_frame frame, bit present);
      foreach (frame.delta_addr[i]) begin
        if (frame.delta_addr[i] < 0) begin
          if (!present) used_cells += frame.delta_absent[i];
        end else begin
          count(frame.delta_addr[i], present ? frame.delta_present[i] : frame.delta_absent[i]);
        end
      end
    endfunction

    // a prefix frame is errored and carries the first bytes of the frame sent; with zero_close it ends with one
    // payload byte of 0, which the ingress FIFO's close entry adds after an overflow
    function bit frame_matches(mlfr_frame want, mlfr_frame seen);
      int kept;
      if (seen.aborted) begin
        if (seen.data.size() > want.data.size()) return 0;
        foreach (seen.data[i]) if (seen.data[i] != want.data[i]) return 0;
        return 1;
      end
      if (want.prefix) begin
        if (!seen.err) return 0;
        kept = seen.data.size();
        if (want.zero_close) begin
          if (kept == 0 || seen.data[kept - 1] != 0) return 0;
          kept--;
        end
        if (kept > want.data.size() || kept < want.min_bytes) return 0;
        for (int i = 0; i < kept; i++) if (seen.data[i] != want.data[i]) return 0;
        return 1;
      end
      return seen.err == want.err && seen.data == want.data;
    endfunction

    function string frame_text(mlfr_frame frame);
      return $sformatf("bundle %0d, %0d bytes, err %0d: %s", frame.bundle, frame.data.size(), frame.err, bytes_text(frame.data));
    endfunction

    function void settle_frame(mlfr_frame want, mlfr_frame seen);
      if (want.gapless && !seen.aborted && seen.gaps != 0) begin
        gap_frames++;
        if (gap_frames <= 3)
          messages.push_back($sformatf("egress: frame of bundle %0d at %0.1f ns has %0d idle cycles although its fragments were all stored", seen.bundle, seen.t_launch, seen.gaps));
      end
      if (want.bundle != ACK_BUNDLE) return_cells(want.cells);
      adjust(want, 1);
    endfunction

    function void match_data(int b);
      mlfr_frame want;
      mlfr_frame seen;
      while (expected_data[b].size() != 0 && observed_data[b].size() != 0) begin
        want = expected_data[b][0];
        seen = observed_data[b][0];
        if (frame_matches(want, seen)) begin
          void'(expected_data[b].pop_front());
          void'(observed_data[b].pop_front());
          settle_frame(want, seen);
          if (seen.aborted) count(ADDR_BUNDLE_FRAMES + b, -1);
        end else if (want.optional) begin
          void'(expected_data[b].pop_front());
          adjust(want, 0);
        end else begin
          error($sformatf("egress: frame mismatch at %0.1f ns, expected %s, seen %s%s", seen.t_launch, frame_text(want), frame_text(seen), seen.aborted ? " (aborted)" : ""));
          void'(expected_data[b].pop_front());
          void'(observed_data[b].pop_front());
          return_cells(want.cells);
        end
      end
    endfunction

    function bit ack_replaceable(mlfr_frame older, mlfr_frame newer);
      return newer.t_message - older.t_message < 2000.0 || newer.egress_count != older.egress_count;
    endfunction

    function void match_ack(int l);
      mlfr_frame seen;
      int hit;
      while (observed_ack[l].size() != 0 && expected_ack[l].size() != 0) begin
        seen = observed_ack[l][0];
        hit = -1;
        foreach (expected_ack[l][i]) if (hit < 0 && frame_matches(expected_ack[l][i], seen)) hit = i;
        if (hit < 0) begin
          error($sformatf("egress: acknowledgement on link %0d at %0.1f ns not expected: %s (next expected %s)", l, seen.t_launch, bytes_text(seen.data), bytes_text(expected_ack[l][0].data)));
          void'(observed_ack[l].pop_front());
          continue;
        end
        if (expected_ack[l][hit].forbidden)
          error($sformatf("egress: acknowledgement %s on link %0d sent although a later message replaced it", bytes_text(seen.data), l));
        for (int i = 0; i < hit; i++)
          if (!ack_replaceable(expected_ack[l][i], expected_ack[l][i + 1]))
            error($sformatf("egress: acknowledgement %s on link %0d skipped although nothing replaced it in time", bytes_text(expected_ack[l][i].data), l));
        for (int i = 0; i <= hit; i++) void'(expected_ack[l].pop_front());
        void'(observed_ack[l].pop_front());
        if (!seen.aborted) count(ADDR_ACKS_SENT);
        if (!seen.aborted && seen.gaps != 0) begin
          gap_frames++;
          if (gap_frames <= 3) messages.push_back($sformatf("egress: acknowledgement on link %0d at %0.1f ns has %0d idle cycles", l, seen.t_launch, seen.gaps));
        end
      end
    endfunction

    function void observe(mlfr_frame seen);
      egress_frames_seen++;
      if (seen.bundle == ACK_BUNDLE) begin
        if (seen.data.size() < 1 || seen.data[0] >= links) begin
          error($sformatf("egress: acknowledgement with link byte %s", bytes_text(seen.data)));
          return;
        end
        observed_ack[seen.data[0]].push_back(seen);
        match_ack(seen.data[0]);
        return;
      end
      if (seen.bundle >= BUNDLES) begin
        error($sformatf("egress: frame with bundle byte %0d at %0.1f ns", seen.bundle, seen.t_launch));
        return;
      end
      observed_data[seen.bundle].push_back(seen);
      match_data(seen.bundle);
    endfunction

    function void match_all();
      for (int b = 0; b < BUNDLES; b++) match_data(b);
      for (int l = 0; l < 64; l++) match_ack(l);
    endfunction

    // frames that never came are reported once and forgotten, so that later waits do not repeat
    function void give_up();
      foreach (expected_data[b]) begin
        while (expected_data[b].size() != 0 && observed_data[b].size() == 0) begin
          if (!expected_data[b][0].optional) error($sformatf("egress: frame never sent: %s", frame_text(expected_data[b][0])));
          adjust(expected_data[b][0], 0);
          if (!expected_data[b][0].optional) return_cells(expected_data[b][0].cells);
          void'(expected_data[b].pop_front());
        end
      end
      foreach (expected_ack[l]) if (expected_ack[l].size() != 0) begin
        error($sformatf("egress: acknowledgement on link %0d never sent: %s", l, bytes_text(expected_ack[l][$].data)));
        expected_ack[l].delete();
      end
    endfunction

    function int outstanding();
      int n;
      n = 0;
      foreach (expected_data[b]) foreach (expected_data[b][i]) if (!expected_data[b][i].optional) n++;
      foreach (expected_ack[l]) n += expected_ack[l].size();
      return n;
    endfunction

    // at the end of a run, or at a chip reset, where nothing more can come
    function void close(bit lost_ok);
      match_all();
      foreach (observed_data[b]) foreach (observed_data[b][i])
        error($sformatf("egress: frame not expected: %s", frame_text(observed_data[b][i])));
      foreach (observed_ack[l]) foreach (observed_ack[l][i])
        error($sformatf("egress: acknowledgement on link %0d not expected: %s", l, bytes_text(observed_ack[l][i].data)));
      foreach (expected_data[b]) foreach (expected_data[b][i]) begin
        if (expected_data[b][i].optional) begin
          adjust(expected_data[b][i], 0);
        end else if (!lost_ok) begin
          error($sformatf("egress: frame lost: %s", frame_text(expected_data[b][i])));
        end
      end
      foreach (expected_ack[l]) foreach (expected_ack[l][i]) begin
        if (!lost_ok && i == expected_ack[l].size() - 1)
          error($sformatf("egress: acknowledgement on link %0d never sent: %s", l, bytes_text(expected_ack[l][i].data)));
      end
      foreach (observed_data[b]) observed_data[b].delete();
      foreach (observed_ack[l]) observed_ack[l].delete();
      foreach (expected_ack[l]) expected_ack[l].delete();
      foreach (expected_data[b]) expected_data[b].delete();
    endfunction
  endclass

endpackage
