`timescale 1ns/1ps

module mlfr_tb;
  import mlfr_model_pkg::*;

  logic clk;
  logic rst_n;
  logic in_clk;
  logic [7:0] in_data;
  logic in_valid;
  logic in_sof;
  logic in_eof;
  logic in_err;
  wire eg_clk;
  wire [7:0] eg_data;
  wire eg_valid;
  wire eg_sof;
  wire eg_eof;
  wire eg_err;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire irq_n;
  logic test_mode;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  // spi_miso is driven at all times and is 0 outside read data; a released
  // (high-impedance) spi_miso reads as 1 and so fails the checks below
  pullup (spi_miso);

  logic miso_level;

  always @* miso_level = spi_miso;


  mlfr_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_clk(in_clk),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eof(in_eof),
    .in_err(in_err),
    .eg_clk(eg_clk),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_sof(eg_sof),
    .eg_eof(eg_eof),
    .eg_err(eg_err),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq_n(irq_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  real in_half_ns;
  real in_stretch_ns;
  real sclk_half_ns;
  real in_hold_ns;
  real watchdog_ns;
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int links;
  int errors;
  longint cycles;
  mlfr_model model;

  initial begin
    clk = 0;
    rst_n = 1;
    in_clk = 0;
    in_data = 0;
    in_valid = 0;
    in_sof = 0;
    in_eof = 0;
    in_err = 0;
    spi_sclk = 0;
    spi_cs_n = 0;
    spi_mosi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    // rst_n falls and spi_cs_n rises before the first clk edge, so that every asynchronous reset
    // falls after a random start. A reset that is already low at time 0 never fires in simulation,
    // and the SPI shift logic sees no spi_sclk edge before its first transaction.
    #(0.1);
    rst_n = 0;
    spi_cs_n = 1;
  end

  // random numbers of the bench's own, so that a run repeats exactly
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // clocks
  real clk_phase_ns;
  real in_phase_ns;

  task automatic core_clock();
    #(clk_phase_ns);
    forever begin
      clk = 1;
      #(period_ns / 2);
      clk = 0;
      #(period_ns / 2);
    end
  endtask

  task automatic ingress_clock();
    #(in_phase_ns);
    forever begin
      in_clk = 1;
      #(in_half_ns);
      in_clk = 0;
      #(in_half_ns + in_stretch_ns);
      in_stretch_ns = 0;
    end
  endtask

  always @(posedge clk) cycles++;

  realtime clk_rise_times[$];

  always @(posedge clk) begin
    clk_rise_times.push_back($realtime);
    if (clk_rise_times.size() > 16) void'(clk_rise_times.pop_front());
  end

  realtime in_rise_times[$];

  always @(posedge in_clk) begin
    in_rise_times.push_back($realtime);
    if (in_rise_times.size() > 8) void'(in_rise_times.pop_front());
  end

  task automatic wait_ns(real t);
    if (t > 0) #(t);
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  // egress monitor
  realtime reset_release_time;
  bit monitor_on;
  bit in_frame;
  mlfr_frame current;
  int reset_epoch;
  int frame_epoch;
  realtime last_eg_rise;
  realtime previous_eg_rise;
  bit egress_held;
  bit check_round_robin;
  bit check_ack_first;
  int aborts_seen;
  realtime bundle_sof_time[BUNDLES];
  realtime sof_log_time[$];
  int sof_log_bundle[$];
  int sof_log_first[$];
  int eg_period_errors;

  always @(posedge eg_clk) begin
    previous_eg_rise = last_eg_rise;
    last_eg_rise = $realtime;
    if (monitor_on && previous_eg_rise > reset_release_time) begin
      if ($realtime - previous_eg_rise < 2 * period_ns - 0.1 || $realtime - previous_eg_rise > 2 * period_ns + 0.1) begin
        eg_period_errors++;
        if (eg_period_errors < 4) fail($sformatf("eg_clk period %0.3f ns, not twice the core clock", $realtime - previous_eg_rise));
      end
    end
  end

  always @(negedge eg_clk) if (monitor_on) monitor_sample();

  function automatic void abort_frame();
    current.aborted = 1;
    in_frame = 0;
    aborts_seen++;
    model.observe(current);
  endfunction

  bit swallow;
  int ack_log[$];

  function automatic void monitor_sample();
    if (egress_held && eg_valid) fail("eg_valid high while the egress is held in reset");
    if (!eg_valid) begin
      if (in_frame) current.gaps++;
      return;
    end
    if (eg_sof) begin
      swallow = 0;
      if (in_frame) begin
        if (frame_epoch != reset_epoch) abort_frame();
        else fail($sformatf("eg_sof inside a frame of bundle %0d", current.bundle));
      end
      current = new();
      current.bundle = eg_data;
      current.t_launch = last_eg_rise;
      in_frame = 1;
      frame_epoch = reset_epoch;
      frame_started(current);
      if (eg_eof) begin
        fail("eg_sof and eg_eof on one byte");
        in_frame = 0;
      end
      return;
    end
    if (!in_frame) begin
      if (!swallow) fail($sformatf("egress byte %02x outside a frame", eg_data));
      swallow = 1;
      return;
    end
    if (frame_epoch != reset_epoch) begin
      fail($sformatf("frame of bundle %0d goes on after EGRESS_RESET instead of being aborted", current.bundle));
      abort_frame();
      swallow = 1;
      return;
    end
    current.data.push_back(eg_data);
    if (eg_eof) begin
      current.err = eg_err;
      in_frame = 0;
      if (current.bundle == ACK_BUNDLE) ack_log.push_back(current.data[0]);
      model.observe(current);
    end
  endfunction

  function automatic void frame_started(mlfr_frame frame);
    realtime previous;
    realtime margin;
    sof_log_time.push_back(frame.t_launch);
    sof_log_bundle.push_back(frame.bundle);
    if (frame.bundle == ACK_BUNDLE) return;
    if (frame.bundle >= BUNDLES) return;
    margin = model.lag_ns + 60 * period_ns;
    if (check_ack_first) begin
      for (int l = 0; l < links; l++)
        if (model.expected_ack[l].size() != 0 && model.expected_ack[l][0].t_message + margin < frame.t_launch)
          fail($sformatf("data frame of bundle %0d starts while link %0d owes an acknowledgement since %0.1f ns", frame.bundle, l, model.expected_ack[l][0].t_message));
    end
    previous = bundle_sof_time[frame.bundle];
    if (check_round_robin && previous > 0) begin
      for (int c = 0; c < BUNDLES; c++) begin
        if (c == frame.bundle || model.expected_data[c].size() == 0) continue;
        if (model.expected_data[c][0].optional) continue;
        if (model.expected_data[c][0].t_release + model.lag_ns + 30 * period_ns < previous && bundle_sof_time[c] < previous)
          fail($sformatf("bundle %0d sends twice while bundle %0d waits with a frame released at %0.1f ns", frame.bundle, c, model.expected_data[c][0].t_release));
      end
    end
    bundle_sof_time[frame.bundle] = frame.t_launch;
  endfunction

  // a frame left open by a reset is closed as aborted
  task automatic monitor_flush();
    if (in_frame && frame_epoch != reset_epoch) abort_frame();
  endtask

  // the egress is held by then, so a frame still open is closed at once rather than by the next eg_sof
  task automatic egress_reset_seen();
    reset_epoch++;
    monitor_flush();
  endtask

  // ingress driver
  // Every pin is driven from a module-scope process, because Verilator does not carry a
  // class method's write through the pads' continuous assignments.
  int ingress_ticket;
  int ingress_serving;
  bit ingress_busy;
  realtime ingress_start;
  realtime last_t_header;
  realtime last_t_end;
  realtime last_t_first;
  realtime ingress_sample_times[$];
  byte unsigned open_frame[$];
  bit open_frame_live;
  realtime open_frame_header;
  int gap_percent;

  task automatic ingress_lock();
    int ticket;
    ticket = ingress_ticket;
    ingress_ticket++;
    while (ingress_serving != ticket) @(posedge in_clk);
  endtask

  task automatic ingress_unlock();
    ingress_serving++;
  endtask

  task automatic ingress_idle_byte();
    in_valid = 0;
    in_data = mlfr_stimulus::next();
    in_sof = mlfr_stimulus::next();
    in_eof = mlfr_stimulus::next();
    in_err = mlfr_stimulus::next();
  endtask

  // drives one byte for the next rising edge and returns the edge that sampled the previous one;
  // a call right after a frame ends takes the cycle that the frame left idle, so frames run back to back
  realtime ingress_slot;

  task automatic ingress_drive(input bit valid, input byte unsigned value, input bit sof, input bit eof, input bit err, output realtime t_previous);
    if ($realtime != ingress_slot) begin
      @(posedge in_clk);
      t_previous = $realtime;
      #(in_hold_ns);
    end else begin
      t_previous = -1;
    end
    ingress_slot = -1;
    if (!valid) begin
      ingress_idle_byte();
      return;
    end
    in_valid = 1;
    in_data = value;
    in_sof = sof;
    in_eof = eof;
    in_err = eof ? err : mlfr_stimulus::next();
  endtask

  // sends one frame; with cut_at the frame stops there and the next frame's sof closes it
  int ingress_waiting;

  task automatic ingress_sampled(realtime t);
    if (ingress_waiting < 0) return;
    if (t < 0) return;
    ingress_sample_times.push_back(t);
    ingress_waiting = -1;
    if (ingress_sample_times.size() == 1 && open_frame_live) begin
      open_frame_live = 0;
      if (open_frame_header >= reset_release_time) model.ingress_frame(open_frame, 1, open_frame_header, t);
    end
  endtask

  // requests to the ingress driver process
  byte unsigned request_frame[$];
  bit request_err;
  int request_cut_at;
  bit request_to_model;
  int request_gaps;
  int request_spacing;
  bit ingress_request;
  event ingress_go;
  event ingress_done;

  task automatic ingress_send(input byte unsigned frame[$], input bit err = 0, input int cut_at = -1, input bit to_model = 1, input int gaps = -1, input int spacing = 0);
    ingress_lock();
    request_frame = frame;
    request_err = err;
    request_cut_at = cut_at;
    request_to_model = to_model;
    request_gaps = gaps;
    request_spacing = spacing;
    ingress_request = 1;
    ->ingress_go;
    @(ingress_done);
    ingress_unlock();
  endtask

  task automatic ingress_driver();
    realtime t_previous;
    realtime t_start;
    int length;
    int percent;
    forever begin
      if (!ingress_request) @(ingress_go);
      percent = request_gaps < 0 ? gap_percent : request_gaps;
      length = request_cut_at >= 0 ? request_cut_at : request_frame.size();
      ingress_busy = 1;
      ingress_start = $realtime;
      t_start = $realtime;
      ingress_sample_times.delete();
      ingress_waiting = -1;
      for (int i = 0; i < length; i++) begin
        if (t_start < reset_release_time) break;
        if (i != 0 && percent != 0 && mlfr_stimulus::range(1, 100) <= percent) begin
          repeat (mlfr_stimulus::range(1, 3)) begin
            ingress_drive(0, 0, 0, 0, 0, t_previous);
            ingress_sampled(t_previous);
          end
        end
        if (i != 0) repeat (request_spacing) begin
          ingress_drive(0, 0, 0, 0, 0, t_previous);
          ingress_sampled(t_previous);
        end
        ingress_drive(1, request_frame[i], i == 0, i == length - 1 && request_cut_at < 0, request_err, t_previous);
        ingress_sampled(t_previous);
        ingress_waiting = i;
      end
      @(posedge in_clk);
      ingress_sampled($realtime);
      t_previous = $realtime;
      #(in_hold_ns);
      ingress_idle_byte();
      ingress_slot = $realtime;
      last_t_first = ingress_sample_times.size() != 0 ? ingress_sample_times[0] : t_previous;
      last_t_header = ingress_sample_times.size() > 2 ? ingress_sample_times[2] : t_previous;
      last_t_end = t_previous;
      if (request_cut_at >= 0) begin
        open_frame = request_frame[0:request_cut_at - 1];
        open_frame_live = 1;
        open_frame_header = last_t_header;
      end else if (request_to_model && t_start >= reset_release_time) begin
        model.ingress_frame(request_frame, request_err, last_t_header, last_t_end);
      end
      ingress_busy = 0;
      ingress_request = 0;
      ->ingress_done;
    end
  endtask

  // SPI master, mode 0
  int spi_ticket;
  int spi_serving;
  realtime spi_rise_time;
  realtime spi_edge_times[$];
  realtime spi_last_edge;
  real spi_gap_ns;
  bit spi_check_miso;
  bit release_hold;

  bit spi_request;
  bit request_mosi[$];
  bit response_miso[$];
  int request_edges;
  real request_rise;
  event spi_go;
  event spi_done;

  task automatic spi_transfer(input bit mosi_bits[$], output bit miso_bits[$], input int edges = -1, input real rise_after_ns = -1.0);
    int ticket;
    ticket = spi_ticket;
    spi_ticket++;
    while (spi_serving != ticket) #(sclk_half_ns);
    request_mosi = mosi_bits;
    request_edges = edges;
    request_rise = rise_after_ns;
    spi_request = 1;
    ->spi_go;
    @(spi_done);
    miso_bits = response_miso;
    spi_serving++;
  endtask

  task automatic spi_master();
    int count;
    real rise;
    forever begin
      if (!spi_request) @(spi_go);
      count = request_edges < 0 ? request_mosi.size() : request_edges;
      rise = request_rise < 0 ? 2 * sclk_half_ns : request_rise;
      wait_until(spi_rise_time + spi_gap_ns);
      if (miso_level !== 1'b0 && monitor_on && spi_check_miso) fail("spi_miso not driven to 0 while spi_cs_n is high");
      response_miso.delete();
      spi_edge_times.delete();
      spi_mosi = request_mosi.size() != 0 ? request_mosi[0] : 0;
      spi_cs_n = 0;
      for (int k = 0; k < count; k++) begin
        #(sclk_half_ns);
        response_miso.push_back(miso_level);
        spi_sclk = 1;
        spi_edge_times.push_back($realtime);
        spi_last_edge = $realtime;
        if (k == count - 1 && release_hold) begin
          egress_held = 0;
          release_hold = 0;
        end
        if (k == count - 1 && rise < sclk_half_ns) begin
          #(rise);
          spi_cs_n = 1;
          #(sclk_half_ns - rise);
          spi_sclk = 0;
          rise = -1;
        end else begin
          #(sclk_half_ns);
          spi_sclk = 0;
          spi_mosi = k + 1 < request_mosi.size() ? request_mosi[k + 1] : mlfr_stimulus::next();
        end
      end
      if (rise >= 0) begin
        if (count == 0) #(sclk_half_ns);
        else #(rise - sclk_half_ns);
        spi_cs_n = 1;
      end
      spi_rise_time = $realtime;
      #1;
      if (miso_level !== 1'b0 && spi_check_miso && monitor_on) fail("spi_miso not driven to 0 after spi_cs_n rose");
      spi_request = 0;
      ->spi_done;
    end
  endtask

  // rst_n clears the egress outputs without waiting for a clock edge
  always @(negedge rst_n) begin
    #(0.5);
    if (reset_release_time > 0 && (eg_valid !== 1'b0 || eg_sof !== 1'b0 || eg_eof !== 1'b0))
      fail($sformatf("eg_valid, eg_sof, eg_eof read %b%b%b 0.5 ns after rst_n fell", eg_valid, eg_sof, eg_eof));
  end

  // The egress outputs are sampled half a clk cycle before and after every falling edge of eg_clk, across
  // which they must not move. rst_n alone may clear them there.
  logic [11:0] egress_before;
  bit egress_before_taken;
  int egress_fall_errors;
  realtime egress_byte_launch;

  always @(negedge clk) begin
    if (!rst_n || reset_release_time == 0) begin
      egress_before_taken = 0;
    end else if (eg_clk) begin
      egress_before = {eg_data, eg_valid, eg_sof, eg_eof, eg_err};
      egress_before_taken = 1;
    end else if (egress_before_taken) begin
      egress_before_taken = 0;
      if ({eg_data, eg_valid, eg_sof, eg_eof, eg_err} !== egress_before) begin
        egress_fall_errors++;
        if (egress_fall_errors <= 3)
          fail($sformatf("eg_data, eg_valid, eg_sof, eg_eof, eg_err went from %02x %b%b%b%b to %02x %b%b%b%b across a falling edge of eg_clk",
                         egress_before[11:4], egress_before[3], egress_before[2], egress_before[1], egress_before[0],
                         eg_data, eg_valid, eg_sof, eg_eof, eg_err));
      end
    end
  end

  always @(negedge eg_clk) if (eg_valid === 1'b1) egress_byte_launch = last_eg_rise;

  // rst_n pulses, driven from module scope like every pin
  bit reset_request;
  real reset_low_ns;
  event reset_go;
  event reset_done;

  task automatic reset_driver();
    forever begin
      if (!reset_request) @(reset_go);
      rst_n = 0;
      #(reset_low_ns);
      rst_n = 1;
      reset_release_time = $realtime;
      reset_request = 0;
      ->reset_done;
    end
  endtask

  // The tests and the tasks they call are methods of one class. Verilator compiles a class
  // method once, where it would inline a module task at every call.
  class bench;
    function new();
      keeper_on = 0;
      keeper_mask = 0;
      background_on = 0;
      links_known = 0;
    endfunction

    task send_data(int link, int seq, bit first, bit last, int length, bit err = 0, int spacing = 0);
      byte_queue_t frame;
      frame = mlfr_stimulus::data_frame(link, seq, first, last, length);
      ingress_send(frame, err, -1, 1, -1, spacing);
    endtask

    task send_single(int link, int seq, int length = 1, bit err = 0);
      send_data(link, seq, 1, 1, length, err);
    endtask

    task send_lip(int link, int kind, int unsigned echo, int extra = 0, bit err = 0);
      byte_queue_t frame;
      frame = mlfr_stimulus::lip_frame(link, kind, echo, extra);
      ingress_send(frame, err);
    endtask

    task send_raw(byte_queue_t frame, bit err = 0);
      ingress_send(frame, err);
    endtask

    task spi_write(input int addr, input int values[$], input int edges = -1, input real rise_after_ns = -1.0);
      bit miso_bits[$];
      int k;
      realtime t_start;
      t_start = $realtime;
      spi_transfer(mlfr_stimulus::write_bits(addr, values), miso_bits, edges, rise_after_ns);
      if (reset_release_time > t_start) return;
      k = spi_check_miso ? mlfr_stimulus::first_high(miso_bits, 1, miso_bits.size()) : -1;
      if (k >= 0) fail($sformatf("spi_miso is 1 at edge %0d of a write to %03x", k, addr));
      model.spi_written(addr, values, spi_edge_times);
    endtask

    task spi_read(input int addr, input int count, output int values[$], input int edges = -1, input real rise_after_ns = -1.0);
      bit miso_bits[$];
      int k;
      spi_transfer(mlfr_stimulus::read_bits(addr, count), miso_bits, edges, rise_after_ns);
      k = mlfr_stimulus::first_high(miso_bits, 1, 24);
      if (k >= 0) fail($sformatf("spi_miso is 1 at edge %0d of a read of %03x, before the data", k, addr));
      values = mlfr_stimulus::words(miso_bits);
    endtask

    task reg_write(int addr, int value);
      int values[$];
      values.push_back(value);
      spi_write(addr, values);
    endtask

    task reg_read(input int addr, output int value);
      int values[$];
      spi_read(addr, 1, values);
      value = values[0];
    endtask

    task reg_expect(int addr, int want, string what = "");
      int value;
      reg_read(addr, value);
      if (value != want) fail($sformatf("register %03x %s reads %04x, expected %04x", addr, what, value, want));
    endtask

    task control(int value);
      reg_write(ADDR_CONTROL, value);
    endtask

    // counters against the model, in bursts
    task check_counters(int addr, int count, string what);
      int values[$];
      string text;
      spi_read(addr, count, values);
      foreach (values[i])
        if (!model.counter_ok(addr + i, values[i], text))
          fail($sformatf("%s at %03x reads %0d, expected %s", what, addr + i, values[i], text));
    endtask

    task check_all_counters(int link_count = -1, int bundle_count = BUNDLES);
      int n;
      n = link_count < 0 ? links : link_count;
      check_counters(ADDR_RUNT_FRAMES, 8, "counter");
      check_counters(ADDR_LINK_FRAGMENTS, n, "LINK_FRAGMENTS");
      check_counters(ADDR_LINK_ERRORS, model.counts_zero(ADDR_LINK_ERRORS, n) && n > 8 ? 8 : n, "LINK_ERRORS");
      check_counters(ADDR_BUNDLE_FRAMES, BUNDLES, "BUNDLE_FRAMES");
      check_counters(ADDR_BUNDLE_DROPS, model.counts_zero(ADDR_BUNDLE_DROPS, bundle_count) && bundle_count > 8 ? 8 : bundle_count, "BUNDLE_DROPS");
      check_counters(ADDR_BUNDLE_TIMEOUTS, model.counts_zero(ADDR_BUNDLE_TIMEOUTS, bundle_count) && bundle_count > 8 ? 8 : bundle_count, "BUNDLE_TIMEOUTS");
    endtask

    task check_interrupts(int known = 'h3F);
      int value;
      int want;
      reg_read(ADDR_INT_STATUS, value);
      want = model.int_set & known & ~model.int_maybe;
      if ((value & known & ~model.int_maybe) != want)
        fail($sformatf("INT_STATUS reads %02x, expected %02x in bits %02x", value, want, known & ~model.int_maybe));
      if (irq_n !== !(value & model.int_mask))
        fail($sformatf("irq_n is %b with INT_STATUS %02x and INT_MASK %02x", irq_n, value, model.int_mask));
    endtask

    // background model time, held at the start of a frame in progress
    task model_clock();
      forever begin
        #(500);
        if (model != null) begin
          model.advance(ingress_busy ? ingress_start : $realtime);
          model.match_all();
        end
      end
    endtask

    function bit safe_to_send(int b, realtime t);
      model.advance(ingress_busy ? ingress_start : $realtime);
      return model.safe_to_send(b, t);
    endfunction

    // waits until every frame the model expects has left, or the egress makes no progress
    task drain(real limit_ns = 30000.0, string what = "");
      realtime t_end;
      int seen;
      t_end = $realtime + limit_ns;
      seen = model.egress_frames_seen;
      forever begin
        while (ingress_busy) @(posedge in_clk);
        model.advance($realtime);
        model.match_all();
        if (model.outstanding() == 0 && !in_frame) break;
        if (model.egress_frames_seen != seen) begin
          seen = model.egress_frames_seen;
          t_end = $realtime + limit_ns;
        end
        if ($realtime > t_end) begin
          fail($sformatf("%0d frames still not sent, the egress idle for %0.1f us %s", model.outstanding(), limit_ns / 1000.0, what));
          model.give_up();
          break;
        end
        #(200);
      end
      #(100 * period_ns);
      model.match_all();
    endtask

    // waits for every timeout still open
    task settle(real limit_ns = 400000.0);
      realtime t;
      realtime t_end;
      t_end = $realtime + limit_ns;
      forever begin
        t = model.settle_time();
        if (t < $realtime) break;
        if (t > t_end) begin
          fail("timeouts still open at the end of the run");
          break;
        end
        wait_until(t + 100);
        model.advance($realtime);
      end
      drain();
    endtask

    task check_free_cells(int want = -1);
      int value;
      int expect_value;
      expect_value = want < 0 ? model.free_cells() : want;
      reg_read(ADDR_FREE_CELLS, value);
      if (value != expect_value) fail($sformatf("FREE_CELLS reads %0d, expected %0d", value, expect_value));
    endtask

    // bring-up
    task chip_reset(real low_ns = 150.0);
      monitor_on = 0;
      in_frame = 0;
      #(mlfr_stimulus::real_range(0.0, 3.0));
      reset_low_ns = low_ns;
      reset_request = 1;
      ->reset_go;
      @(reset_done);
      aborts_seen = 0;
      previous_eg_rise = 0;
      last_eg_rise = 0;
      open_frame_live = 0;
      if (model != null) begin
        model.close(1);
        model.reset();
      end
      spi_rise_time = $realtime + 200.0 - spi_gap_ns;
    endtask

    task wait_ready();
      int value;
      wait_until(reset_release_time + 200.0);
      reg_read(ADDR_STATUS, value);
      if (!value[0]) fail($sformatf("STATUS reads %04x, READY not set 64 core cycles after rst_n rose", value));
      monitor_on = 1;
    endtask

    task configure_timing(int divider, int reorder, int hello = 98);
      int values[$];
      values.push_back(divider);
      values.push_back(reorder);
      values.push_back(hello);
      spi_write(ADDR_TICK_DIVIDER, values);
    endtask

    task configure_links(int first, int count, int bundle_of[$], bit enabled = 1);
      int values[$];
      for (int i = 0; i < count; i++) values.push_back((enabled ? 'h8000 : 0) | bundle_of[i]);
      spi_write(ADDR_LINK_CONFIG + first, values);
    endtask

    task links_to_bundles(int first, int count, int divide = 1);
      int bundle_of[$];
      for (int i = 0; i < count; i++) bundle_of.push_back(((first + i) / divide) % BUNDLES);
      configure_links(first, count, bundle_of);
    endtask

    task final_checks(int link_count = -1, int bundle_count = BUNDLES);
      int value;
      settle();
      model.close(0);
      check_free_cells(FREE_CELLS_RESET);
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      if (value > 256) fail($sformatf("FIFO_HIGH_WATER reads %0d, above the FIFO's 256 bytes", value));
      model.count_lo[ADDR_EGRESS_ABORTS] = aborts_seen;
      model.count_hi[ADDR_EGRESS_ABORTS] = aborts_seen;
      check_all_counters(link_count, bundle_count);
      check_interrupts();
    endtask

    // test steps
    int next_seq[BUNDLES];
    bit links_known;

    task read_links();
      int value;
      reg_read(ADDR_VERSION, value);
      if (value[15:8] != 1) fail($sformatf("VERSION reads %04x, revision is not 1", value));
      if (value[7:0] < 48 || value[7:0] > 64) begin
        fail($sformatf("VERSION reads %04x, LINKS outside 48 to 64", value));
        value[7:0] = 64;
      end
      links = value[7:0];
      model.links = links;
      links_known = 1;
    endtask

    task bring_up(int link_count, int divider, int reorder, int hello = 98, int control_bits = CONTROL_ENABLE, int divide = 1);
      chip_reset();
      wait_ready();
      if (!links_known) read_links();
      configure_timing(divider, reorder, hello);
      links_to_bundles(0, link_count < links ? link_count : links, divide);
      control(control_bits);
      foreach (next_seq[b]) next_seq[b] = mlfr_stimulus::range(0, 4095);
    endtask

    task sync_bundle(int b, int link, int seq = -1);
      int s;
      s = seq < 0 ? next_seq[b] : seq;
      send_single(link, s, mlfr_stimulus::range(1, 4));
      next_seq[b] = (s + 1) % 4096;
    endtask

    function int seq_add(int seq, int n);
      return ((seq + n) % 4096 + 4096) % 4096;
    endfunction

    function realtime first_sof_after(int b, realtime t);
      foreach (sof_log_time[i]) if (sof_log_bundle[i] == b && sof_log_time[i] > t) return sof_log_time[i];
      return -1;
    endfunction

    function int count_sof_after(int b, realtime t);
      int n;
      n = 0;
      foreach (sof_log_time[i]) if (sof_log_bundle[i] == b && sof_log_time[i] > t) n++;
      return n;
    endfunction

    function realtime nth_sof_after(int b, realtime t, int index);
      foreach (sof_log_time[i])
        if (sof_log_bundle[i] == b && sof_log_time[i] > t) begin
          if (index == 0) return sof_log_time[i];
          index--;
        end
      return -1;
    endfunction

    function real cycles_between(realtime t_from, realtime t_to);
      return (t_to - t_from) / period_ns;
    endfunction

    // first eg_sof of bundle b after a header, waiting up to 20 us for it
    task wait_first_sof(int b, realtime t_header, output realtime t_sof);
      t_sof = first_sof_after(b, t_header - 1.0);
      while (t_sof < 0 && $realtime < t_header + 20000.0) begin
        #(20);
        t_sof = first_sof_after(b, t_header - 1.0);
      end
    endtask

    task check_latency(int b, realtime t_header, ref real worst, input string what);
      realtime t_sof;
      real latency;
      wait_first_sof(b, t_header, t_sof);
      if (t_sof < 0) begin
        fail($sformatf("no frame of bundle %0d after %s", b, what));
        return;
      end
      latency = cycles_between(t_header, t_sof);
      if (latency > worst) worst = latency;
      if (latency > 22.0 + 0.001) fail($sformatf("latency %0.2f core cycles for %s, above 22", latency, what));
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "throughput": test_throughput();
        "latency": test_latency();
        "reorder": test_reorder();
        "timeout": test_timeout();
        "errors": begin
          test_errors();
          test_overflow();
        end
        "lip": test_lip();
        "spi": test_spi();
        "resets": test_resets();
        "reset_steps": test_reset_steps();
        "cases": test_cases();
        "mixed": test_mixed();
        "open_join": test_open_join();
        "overflow": test_overflow();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask

    // sustained minimum fragments over every link and bundle, with reordering across links
    task test_workload();
      int stream[BUNDLES][$];
      int total;
      int count;
      int b;
      int k;
      int item;
      int link;
      int swap;
      int pick[$];
      bring_up(64, 9, 1000);
      check_round_robin = 1;

      for (b = 0; b < BUNDLES; b++) begin
        if (b % 8 == 0) next_seq[b] = 4096 - mlfr_stimulus::range(20, 40);
        sync_bundle(b, b);
      end
      drain();

      for (b = 0; b < BUNDLES; b++) begin
        count = 0;
        while (count < 36) begin
          k = mlfr_stimulus::range(1, 4);
          if (count + k > 36) k = 36 - count;
          for (int j = 0; j < k; j++)
            stream[b].push_back(seq_add(next_seq[b], count + j) | (j == 0) << 12 | (j == k - 1) << 13);
          count += k;
        end
        next_seq[b] = seq_add(next_seq[b], count);
        for (int i = 0; i + 1 < stream[b].size(); i++) begin
          if (mlfr_stimulus::range(0, 2) == 0) begin
            swap = i + mlfr_stimulus::range(1, 6);
            if (swap < stream[b].size()) begin
              item = stream[b][i];
              stream[b][i] = stream[b][swap];
              stream[b][swap] = item;
            end
          end
        end
      end

      total = 0;
      foreach (stream[i]) total += stream[i].size();
      note($sformatf("workload: %0d fragments of 4 bytes over %0d links", total, links));
      while (total > 0) begin
        pick.delete();
        for (int c = 0; c < BUNDLES; c++) if (stream[c].size() != 0) pick.push_back(c);
        b = pick[mlfr_stimulus::range(0, pick.size() - 1)];
        item = stream[b].pop_front();
        link = (b + 32 < links && mlfr_stimulus::range(0, 1)) ? b + 32 : b;
        send_data(link, item & 'hFFF, item >> 12 & 1, item >> 13 & 1, 1);
        total--;
      end
      drain();
      check_round_robin = 0;
      final_checks();
    endtask

    // release burst of stored one-byte frames, then a backlog of minimum fragments
    task test_throughput();
      int x;
      realtime times[$];
      real interval;
      int value;
      int b;
      int pick;
      bring_up(32, 9, 1000);
      check_round_robin = 1;

      x = next_seq[0];
      sync_bundle(0, 0, x);
      x = seq_add(x, 1);
      drain();
      for (int d = 1; d <= WINDOW; d++) send_single(0, seq_add(x, d), 1);
      #(1000);
      sof_log_time.delete();
      sof_log_bundle.delete();
      send_single(0, x, 1);
      drain();
      foreach (sof_log_time[i]) if (sof_log_bundle[i] == 0) times.push_back(sof_log_time[i]);
      if (times.size() != WINDOW + 1) begin
        fail($sformatf("release burst sent %0d frames, expected %0d", times.size(), WINDOW + 1));
      end else begin
        interval = cycles_between(times[1], times[WINDOW]) / (WINDOW - 1);
        $display("FIGURE fragment_interval_cycles %0.2f", interval);
        if (interval > 4.005) fail($sformatf("release burst at one eg_sof every %0.2f core cycles, above 4.0", interval));
      end
      next_seq[0] = seq_add(x, WINDOW + 1);

      reg_write(ADDR_FIFO_HIGH_WATER, 0);
      model.lag_ns = 4000.0;
      for (b = 1; b <= 8; b++) sync_bundle(b, b);
      drain();
      for (b = 1; b <= 8; b++)
        for (int d = 1; d <= WINDOW; d++) send_single(b, seq_add(next_seq[b], d), 1);
      for (b = 1; b <= 8; b++) send_single(b, next_seq[b], 1);
      for (int i = 0; i < 160; i++) begin
        pick = mlfr_stimulus::range(9, 31);
        send_single(pick, next_seq[pick], 1);
        next_seq[pick] = seq_add(next_seq[pick], 1);
      end
      for (b = 1; b <= 8; b++) next_seq[b] = seq_add(next_seq[b], WINDOW + 1);
      drain();
      model.lag_ns = 600.0;
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      $display("FIGURE fifo_high_water_bytes %0d", value);
      check_round_robin = 0;

      // the second bundle's fragment arrives while the first bundle still drains
      note("a drain of ten fragments in each bundle, followed at once by an in-order fragment of a bundle one bit away");
      for (b = 0; b < BUNDLES; b++) sync_bundle(b, b);
      drain();
      for (int bit_index = 0; bit_index < 5; bit_index++)
        for (int a = 0; a < BUNDLES; a++) begin
          int other;
          if (a & (1 << bit_index)) continue;
          other = a | (1 << bit_index);
          x = next_seq[a];
          for (int d = 1; d <= 10; d++) send_single(a, seq_add(x, d), 1);
          send_single(a, x, 1);
          send_single(other, next_seq[other], 1);
          next_seq[a] = seq_add(x, 11);
          next_seq[other] = seq_add(next_seq[other], 1);
        end
      drain();
      dropped_runs(8, 1, 9);
      dropped_frames();
      dropped_runs(15, 1, 20);
      dropped_runs(4, 65, 9);
      released_behind_drops();
      timeouts_behind_walk();
      final_checks(32, 32);
    endtask

    // stored runs of fragments without B in bundles 0 up, dropped back to back, with frames of another link behind
    // them at the full ingress rate
    task dropped_runs(int count, int length, int frame_link);
      int x[BUNDLES];
      int value;
      int overflows;
      int fragments;
      reg_read(ADDR_FIFO_OVERFLOWS, overflows);
      reg_read(ADDR_LINK_FRAGMENTS + frame_link, fragments);
      if (length > 1) reg_write(ADDR_REORDER_TIMEOUT, 30000);
      for (int b = 0; b < count; b++) sync_bundle(b, b);
      drain();
      for (int b = 0; b < count; b++) begin
        x[b] = next_seq[b];
        for (int d = WINDOW; d >= 1; d--) send_data(b, seq_add(x[b], d), 0, 0, length);
      end
      drain();
      reg_write(ADDR_FIFO_HIGH_WATER, 0);
      model.lag_ns = 4000.0;
      for (int b = 0; b < count; b++) send_data(b, x[b], 0, 0, 1);
      for (int i = 0; i < 150; i++) begin
        send_single(frame_link, next_seq[frame_link], 1);
        next_seq[frame_link] = seq_add(next_seq[frame_link], 1);
      end
      for (int b = 0; b < count; b++) next_seq[b] = seq_add(x[b], WINDOW + 1);
      drain();
      model.lag_ns = 600.0;
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      $display("FIGURE dropped_runs_%0d_%0d_fifo_high_water_bytes %0d", count, length, value);
      reg_read(ADDR_FIFO_OVERFLOWS, value);
      if (value != overflows) fail($sformatf("FIFO_OVERFLOWS rose by %0d over %0d dropped runs", value - overflows, count));
      reg_read(ADDR_LINK_FRAGMENTS + frame_link, value);
      if (value - fragments != 150)
        fail($sformatf("LINK_FRAGMENTS of link %0d rose by %0d over %0d dropped runs, not by 150", frame_link, value - fragments, count));
      if (length > 1) reg_write(ADDR_REORDER_TIMEOUT, 1000);
      check_free_cells();
    endtask

    // an open frame of 300 fragments and five of one dropped by B fragments back to back, with frames of another
    // link behind them at the full ingress rate
    task dropped_frames();
      int value;
      int overflows;
      int fragments;
      reg_read(ADDR_FIFO_OVERFLOWS, overflows);
      reg_read(ADDR_LINK_FRAGMENTS + 20, fragments);
      for (int b = 0; b < 6; b++) sync_bundle(b, b);
      drain();
      for (int d = 0; d < 300; d++) send_data(0, seq_add(next_seq[0], d), d == 0, 0, 1);
      next_seq[0] = seq_add(next_seq[0], 300);
      for (int b = 1; b < 6; b++) begin
        send_data(b, next_seq[b], 1, 0, 1);
        next_seq[b] = seq_add(next_seq[b], 1);
      end
      drain();
      reg_write(ADDR_FIFO_HIGH_WATER, 0);
      model.lag_ns = 4000.0;
      for (int b = 0; b < 6; b++) begin
        send_single(b, next_seq[b], 1);
        next_seq[b] = seq_add(next_seq[b], 1);
      end
      for (int i = 0; i < 150; i++) begin
        send_single(20, next_seq[20], 1);
        next_seq[20] = seq_add(next_seq[20], 1);
      end
      drain();
      model.lag_ns = 600.0;
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      $display("FIGURE dropped_frames_fifo_high_water_bytes %0d", value);
      reg_read(ADDR_FIFO_OVERFLOWS, value);
      if (value != overflows) fail($sformatf("FIFO_OVERFLOWS rose by %0d over six dropped frames", value - overflows));
      reg_read(ADDR_LINK_FRAGMENTS + 20, value);
      if (value - fragments != 150) fail($sformatf("LINK_FRAGMENTS of link 20 rose by %0d over six dropped frames, not by 150", value - fragments));
      check_free_cells();
    endtask

    // The interface manual's overflow rule (Ingress port): "If the FIFO is full, the bytes up to the end of the
    // current frame are lost, the frame is closed as errored, FIFO_OVERFLOWS is incremented and
    // INT_STATUS.FIFO_OVERFLOW is set." The stated rates never fill the FIFO, so this run drives in_clk at a
    // 6.0 ns period, faster than the header parse pops, and sends one frame of 1,200 payload bytes on link 31,
    // which overflows the FIFO within it. The run makes a single overflow, whose toggle stays set for the rest of
    // the run, so its crossing does not rest on in_clk being the slower clock. The frame must leave as an errored
    // prefix of itself, closed by the FIFO's close entry (one payload byte of 0) with no later sof, before
    // anything else is sent; the next frames must then leave whole at 50 MHz.
    task test_overflow();
      int value;
      int length;
      byte_queue_t frame;
      mlfr_frame partial;
      length = 1200;
      bring_up(32, 9, 600);
      sync_bundle(31, 31);
      drain();
      reg_write(ADDR_FIFO_HIGH_WATER, 0);
      reg_expect(ADDR_FIFO_OVERFLOWS, 0, "FIFO_OVERFLOWS before the overflow");

      note("in_clk at 6.0 ns: one frame of 1,200 payload bytes overflows the FIFO");
      model.lag_ns = 8000.0;
      in_half_ns = 3.0;
      in_hold_ns = 3.0;
      repeat (4) @(posedge in_clk);
      frame = mlfr_stimulus::data_frame(31, next_seq[31], 1, 1, length);
      partial = new();
      partial.bundle = 31;
      for (int i = 3; i < frame.size(); i++) partial.data.push_back(frame[i]);
      partial.err = 1;
      partial.prefix = 1;
      partial.zero_close = 1;
      partial.min_bytes = 1;
      partial.cells = (length + 1 + 63) / 64;
      partial.t_release = $realtime;
      model.expected_data[31].push_back(partial);
      model.used_cells += partial.cells;
      model.count(ADDR_LINK_FRAGMENTS + 31);
      model.count(ADDR_LINK_ERRORS + 31);
      model.count(ADDR_BUNDLE_FRAMES + 31);
      model.count(ADDR_FIFO_OVERFLOWS);
      model.raise(INT_FIFO_OVERFLOW);
      model.bundle_state[31].expected = seq_add(next_seq[31], 1);
      model.bundle_state[31].hunting = 0;
      next_seq[31] = seq_add(next_seq[31], 1);
      ingress_send(frame, 0, -1, 0);
      in_half_ns = 10.0;
      in_hold_ns = 10.0;
      repeat (4) @(posedge in_clk);
      drain(30000.0, "after the overflow, with no sof behind the overflowed frame");
      model.lag_ns = 600.0;
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      $display("FIGURE overflow_fifo_high_water_bytes %0d", value);
      // the level is the write pointer as synchronized to clk_core, which trails in_clk by the synchronizer, so
      // the register reads a few bytes under 256 at this rate
      if (value < 224 || value > 256) fail($sformatf("FIFO_HIGH_WATER reads %0d after the overflow, not 224 to 256", value));
      reg_expect(ADDR_FIFO_OVERFLOWS, 1, "FIFO_OVERFLOWS after one overflowed frame");
      check_interrupts();
      check_free_cells();

      note("frames after the overflow, at 50 MHz");
      for (int b = 0; b < 4; b++) begin
        send_single(b, next_seq[b], mlfr_stimulus::range(1, 40));
        next_seq[b] = seq_add(next_seq[b], 1);
      end
      send_single(31, next_seq[31], 20);
      next_seq[31] = seq_add(next_seq[31], 1);
      drain();
      final_checks(32, 32);
    endtask

    // one-fragment frames released by their own events while other bundles' runs are dropped
    task released_behind_drops();
      int x[4];
      int gaps;
      realtime t_start;
      for (int b = 10; b < 14; b++) sync_bundle(b, b);
      sync_bundle(14, 14);
      drain();
      for (int b = 10; b < 14; b++) begin
        x[b - 10] = next_seq[b];
        for (int d = 1; d <= WINDOW; d++) send_data(b, seq_add(x[b - 10], d), 0, 0, 1);
      end
      drain();
      for (int b = 10; b < 14; b++) begin
        t_start = $realtime;
        send_data(b, x[b - 10], 0, 0, 1);
        send_single(14, next_seq[14], 1);
        next_seq[14] = seq_add(next_seq[14], 1);
        while (!(eg_valid && eg_sof && eg_data == 14)) @(negedge eg_clk);
        #(1);
        if (count_sof_after(14, t_start) != 1) fail("the frame of bundle 14 started before its first byte was watched");
        gaps = 0;
        @(negedge eg_clk);
        while (!(eg_valid && eg_eof)) begin
          if (!eg_valid) gaps++;
          @(negedge eg_clk);
        end
        if (gaps != 0) fail($sformatf("frame of bundle 14 released behind the dropped run of bundle %0d has %0d idle cycles", b, gaps));
        next_seq[b] = seq_add(x[b - 10], WINDOW + 1);
        drain();
      end
      check_free_cells();
    endtask

    // The timeout of an open frame of 450 cells starts a walk of its chain. Four frames that time out while their
    // second fragment arrives queue frees behind that walk, and the frames behind them come at the full ingress rate
    // with no idle cycle, so the FIFO has to hold whatever the header parse cannot take meanwhile.
    task timeouts_behind_walk();
      int x;
      int value;
      int high_water;
      int disabled;
      int fragments_30;
      int fragments_disabled;
      int total_bytes;
      int values[$];
      realtime t_first;
      disabled = links - 1;
      note($sformatf("frees of frames timed out while they arrive, behind the walk of an open frame of 450 cells, at the full ingress rate (LINKS %0d)", links));
      settle();
      check_free_cells(FREE_CELLS_RESET);
      links_to_bundles(32, links - 33);
      configure_links(disabled, 1, '{0}, 0);
      configure_timing(65535, 32767);
      model.advance($realtime);
      foreach (next_seq[b]) if (!model.bundle_state[b].hunting) next_seq[b] = model.bundle_state[b].expected;
      for (int b = 20; b < 26; b++) sync_bundle(b, b);
      sync_bundle(30, 30);
      drain();

      // bundle 20's frame, held open
      x = next_seq[20];
      for (int d = 0; d < 9; d++) send_data(20, seq_add(x, d), d == 0, 0, 3200);
      next_seq[20] = seq_add(x, 9);
      drain();
      check_free_cells(FREE_CELLS_RESET - 450);
      reg_expect(ADDR_FIFO_OVERFLOWS, 0, "FIFO_OVERFLOWS before the frames behind the walk");
      reg_read(ADDR_LINK_FRAGMENTS + 30, fragments_30);
      reg_read(ADDR_LINK_FRAGMENTS + disabled, fragments_disabled);
      reg_write(ADDR_FIFO_HIGH_WATER, 0);

      // Each second fragment's header follows its B fragment's by 80 ns through the same idle pipeline, which the
      // model's default lag of 600 ns would take for a race with the timeout. The lag is narrowed to 40 ns here.
      model.lag_ns = 40.0;
      values = '{9, 3};
      spi_write(ADDR_TICK_DIVIDER, values);
      total_bytes = 0;
      for (int b = 21; b < 25; b++) begin
        send_data(b, next_seq[b], 1, 0, 1);
        if (b == 21) t_first = last_t_first;
        send_data(b, seq_add(next_seq[b], 1), 0, 0, 50);
        next_seq[b] = seq_add(next_seq[b], 2);
        total_bytes += 57;
      end
      send_data(25, next_seq[25], 1, 0, 1);
      next_seq[25] = seq_add(next_seq[25], 1);
      for (int i = 0; i < 400; i++) begin
        if (i < 64 && i % 4 == 3) begin
          send_single(30, next_seq[30], 1);
          next_seq[30] = seq_add(next_seq[30], 1);
        end else begin
          send_single(disabled, i, 1);
        end
      end
      total_bytes += 4 + 400 * 4;
      if (last_t_end - t_first > (total_bytes - 1) * 2 * in_half_ns + 0.5)
        fail($sformatf("the %0d bytes behind the walk took %0.1f ns, so the ingress left idle cycles", total_bytes, last_t_end - t_first));
      settle();
      model.lag_ns = 600.0;

      reg_read(ADDR_FIFO_HIGH_WATER, high_water);
      $display("FIGURE timeouts_behind_walk_fifo_high_water_bytes %0d", high_water);
      reg_read(ADDR_FIFO_OVERFLOWS, value);
      if (value != 0) fail($sformatf("FIFO_OVERFLOWS reads %0d after the frames behind the walk, FIFO_HIGH_WATER %0d", value, high_water));
      if (count_sof_after(30, t_first) != 16) fail($sformatf("bundle 30 sent %0d frames behind the walk, not 16", count_sof_after(30, t_first)));
      reg_read(ADDR_LINK_FRAGMENTS + 30, value);
      if (((value - fragments_30) & 'hFFFF) != 16)
        fail($sformatf("LINK_FRAGMENTS of link 30 rose by %0d behind the walk, not by 16", (value - fragments_30) & 'hFFFF));
      reg_read(ADDR_LINK_FRAGMENTS + disabled, value);
      if (((value - fragments_disabled) & 'hFFFF) != 384)
        fail($sformatf("LINK_FRAGMENTS of the disabled link %0d rose by %0d behind the walk, not by 384", disabled, (value - fragments_disabled) & 'hFFFF));
      check_free_cells(FREE_CELLS_RESET);
      configure_timing(9, 1000);
    endtask

    // latency from the completing fragment's second header byte to eg_sof
    task test_latency();
      int x;
      int lengths[3] = '{1, 12, 40};
      int singles[4] = '{1, 8, 65, 200};
      int extra;
      real worst;
      bring_up(8, 9, 1000);
      worst = 0;
      x = next_seq[2];
      sync_bundle(2, 2, x);
      x = seq_add(x, 1);
      drain();

      for (int distance = 1; distance <= WINDOW; distance++) begin
        for (int d = 1; d <= distance; d++) send_data(2, seq_add(x, d), 0, d == distance, mlfr_stimulus::range(1, 3));
        extra = distance % 4 == 0 ? mlfr_stimulus::range(1, WINDOW - distance) : 0;
        for (int d = 1; d <= extra; d++) send_single(2, seq_add(x, distance + d), mlfr_stimulus::range(1, 3));
        drain();
        #(mlfr_stimulus::real_range(10.0, 300.0));
        send_data(2, x, 1, 0, lengths[distance % 3]);
        check_latency(2, last_t_header, worst, $sformatf("a B fragment with E stored at distance %0d", distance));
        drain();
        x = seq_add(x, distance + 1 + extra);
      end

      foreach (singles[i]) begin
        #(mlfr_stimulus::real_range(10.0, 300.0));
        send_single(2, x, singles[i]);
        check_latency(2, last_t_header, worst, $sformatf("an in-order fragment of %0d bytes", singles[i]));
        drain();
        x = seq_add(x, 1);
      end

      for (int i = 0; i < 2; i++) begin
        send_data(2, x, 1, 0, mlfr_stimulus::range(1, 100));
        drain();
        #(mlfr_stimulus::real_range(10.0, 300.0));
        send_data(2, seq_add(x, 1), 0, 1, lengths[i % 3]);
        check_latency(2, last_t_header, worst, "an in-order E fragment");
        drain();
        x = seq_add(x, 2);
      end
      $display("FIGURE latency_max_cycles %0.2f", worst);
      dropped_trigger_latency();
      final_checks(8, 8);
    endtask

    // Frames of stored fragments released by the drain after a trigger without B, itself dropped, and k stored
    // fragments without B. In the dropped run "s" is a fragment of one byte and "m" one of 65 bytes (two cells).
    // Each case runs with the trigger's byte 2 sampled just after a rising edge of eg_clk, just after the clk edge
    // between two of them, and at a phase drawn from the seed.
    task dropped_trigger_latency();
      string names[9] = '{"k0_t65", "k11_m5_t8", "k25_m15", "k28_first200", "k10_t6", "k28_m3_t8_frame3",
                          "k29_m29_t300_first200", "k4_m2_first64", "k1_first65"};
      string runs[9] = '{"", "msmsmsmsmss", "mmmmmmmmmmmmmmmssssssssss", "ssssssssssssssssssssssssssss", "ssssssssss",
                         "msssssssssmsssssssssmsssssss", "mmmmmmmmmmmmmmmmmmmmmmmmmmmmm", "mmss", "s"};
      int triggers[9] = '{65, 8, 1, 1, 6, 8, 300, 1, 1};
      int frames[9][3] = '{'{1, 0, 0}, '{1, 0, 0}, '{1, 0, 0}, '{200, 0, 0}, '{1, 0, 0}, '{1, 1, 1}, '{200, 0, 0},
                           '{64, 0, 0}, '{65, 0, 0}};
      int x;
      int dropped[$];
      int frame[$];
      int bound;
      real clk_period;
      real phase_ns;
      real latency;
      real worst;
      reg_write(ADDR_REORDER_TIMEOUT, 30000);
      x = next_seq[3];
      sync_bundle(3, 3, x);
      x = seq_add(x, 1);
      sync_bundle(4, 4);
      drain();
      clk_period = clk_rise_times[$] - clk_rise_times[$ - 1];
      foreach (names[i]) begin
        dropped.delete();
        foreach (runs[i][c]) dropped.push_back(runs[i][c] == "m" ? 65 : 1);
        frame.delete();
        foreach (frames[i][f]) if (frames[i][f] != 0) frame.push_back(frames[i][f]);
        bound = dropped_trigger_bound(dropped, triggers[i], frame);
        worst = 0;
        for (int corner = 0; corner < 3; corner++) begin
          phase_ns = corner == 0 ? 0.05 : corner == 1 ? clk_period + 0.05 : mlfr_stimulus::real_range(0.05, 2 * clk_period - 0.05);
          dropped_trigger_run(x, dropped, triggers[i], frame, phase_ns, latency);
          if (latency < 0) begin
            fail($sformatf("no frame of bundle 3 after a dropped trigger, case %s", names[i]));
            continue;
          end
          if (latency > worst) worst = latency;
          if (latency > bound + 0.001)
            fail($sformatf("latency %0.2f core cycles behind a dropped trigger, case %s, trigger's byte 2 %0.2f ns after eg_clk rose, above %0d",
                           latency, names[i], phase_ns, bound));
        end
        $display("FIGURE dropped_%s_latency_cycles %0.2f", names[i], worst);
        note($sformatf("dropped trigger, case %s: worst %0.2f core cycles, bound %0d", names[i], worst, bound));
      end
      next_seq[3] = x;
      reg_write(ADDR_REORDER_TIMEOUT, 1000);
    endtask

    // the interface manual's bound, section Latency
    function int dropped_trigger_bound(int dropped[$], int trigger_length, int frame[$]);
      int bound;
      bound = 27 + dropped.size() + (trigger_length > 64 ? 3 : 0);
      foreach (dropped[d])
        if (dropped[d] > 64) begin
          bound += 4;
          if (d + 2 < dropped.size() && dropped[d + 1] <= 64 && dropped[d + 2] <= 64) bound += 3;
        end
      if (frame.size() > 1 || frame[0] > 64) bound += 9;
      else if (frame[0] > 8) bound += 5;
      return bound;
    endfunction

    task dropped_trigger_run(ref int x, input int dropped[$], input int trigger_length, input int frame[$], input real phase_ns,
                             output real latency);
      realtime rise;
      realtime t_sof;
      real clk_period;
      real stretch;
      real phase_seen;
      foreach (dropped[d]) send_data(3, seq_add(x, d + 1), 0, 0, dropped[d]);
      foreach (frame[f]) send_data(3, seq_add(x, dropped.size() + 1 + f), f == 0, f == frame.size() - 1, frame[f]);
      drain();

      // the egress last sent a frame of another bundle, so it reads the sentinel row of bundle 3
      send_single(4, next_seq[4], 1);
      next_seq[4] = seq_add(next_seq[4], 1);
      drain();
      #(mlfr_stimulus::real_range(300.0, 1000.0));

      // byte 2 of a frame sent now is sampled four in_clk periods after this edge, later by the stretch of the
      // coming low phase, which sets its phase against eg_clk
      @(posedge in_clk);
      rise = $realtime;
      clk_period = clk_rise_times[$] - clk_rise_times[$ - 1];
      stretch = last_eg_rise + phase_ns - (rise + 8 * in_half_ns);
      stretch -= 2 * clk_period * $floor(stretch / (2 * clk_period));
      in_stretch_ns = stretch;
      send_data(3, x, 0, 0, trigger_length);
      phase_seen = last_t_header - last_eg_rise;
      phase_seen -= 2 * clk_period * $floor(phase_seen / (2 * clk_period));
      if (phase_seen < phase_ns - 0.01 || phase_seen > phase_ns + 0.01)
        fail($sformatf("bench: the trigger's byte 2 is sampled %0.3f ns after eg_clk rose, not %0.3f", phase_seen, phase_ns));

      wait_first_sof(3, last_t_header, t_sof);
      // the simulated clk period, not period_ns, since the half periods round to whole picoseconds and the
      // difference reaches 0.02 cycles over 180, above the check's tolerance at the phase corners
      latency = t_sof < 0 ? -1.0 : (t_sof - last_t_header) / clk_period;
      drain();
      x = seq_add(x, dropped.size() + 1 + frame.size());
    endtask

    // window limits, wrap, multi-cell fragments in every order, recycled cells, two drains
    task test_reorder();
      int x;
      int order[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
      int sizes[4] = '{1, 2, 8, 200};
      int a_first;
      int alternations;
      int sends[$];
      bring_up(8, 9, 1000);

      note("window full, duplicates and fragments outside it");
      x = next_seq[0];
      sync_bundle(0, 0, x);
      x = seq_add(x, 1);
      for (int d = 1; d <= WINDOW; d++) send_single(0, seq_add(x, d), mlfr_stimulus::range(1, 8));
      send_single(0, seq_add(x, 32), 1);
      send_single(0, seq_add(x, 5), 1);
      send_single(0, seq_add(x, -1), 1);
      send_single(0, seq_add(x, 2047), 1);
      send_single(0, seq_add(x, 2048), 1);
      send_single(0, seq_add(x, WINDOW), 3);
      check_free_cells();
      send_single(0, x, 1);
      drain();
      check_free_cells(FREE_CELLS_RESET);

      note("sequence wrap inside the window");
      sync_bundle(1, 1, 4086);
      x = 4087;
      for (int d = 20; d >= 1; d--) send_single(1, seq_add(x, d), mlfr_stimulus::range(1, 5));
      send_single(1, x, 1);
      drain();
      next_seq[1] = seq_add(x, 21);

      note("three fragments of 500 bytes in all six orders");
      x = next_seq[2];
      sync_bundle(2, 2, x);
      x = seq_add(x, 1);
      for (int p = 0; p < 6; p++) begin
        for (int i = 0; i < 3; i++) begin
          int f;
          f = order[p][i];
          send_data(2, seq_add(x, f), f == 0, f == 2, 500);
        end
        x = seq_add(x, 3);
      end
      drain();
      check_free_cells(FREE_CELLS_RESET);

      note("in-order frames on the recycled free list");
      x = next_seq[3];
      for (int round = 0; round < 1; round++)
        foreach (sizes[i]) begin
          send_single(3, x, sizes[i]);
          x = seq_add(x, 1);
        end
      drain();

      note("two bundles draining back to back");
      check_round_robin = 1;
      sync_bundle(4, 4);
      sync_bundle(5, 5);
      drain();
      for (int d = 1; d <= WINDOW; d++) begin
        send_single(4, seq_add(next_seq[4], d), mlfr_stimulus::range(1, 16));
        send_single(5, seq_add(next_seq[5], d), mlfr_stimulus::range(1, 16));
      end
      sof_log_time.delete();
      sof_log_bundle.delete();
      send_single(4, next_seq[4], 1);
      send_single(5, next_seq[5], 1);
      drain();
      foreach (sof_log_bundle[i]) if (sof_log_bundle[i] == 4 || sof_log_bundle[i] == 5) sends.push_back(sof_log_bundle[i]);
      a_first = -1;
      alternations = 0;
      for (int i = 0; i < sends.size(); i++) if (sends[i] == 5) begin a_first = i; break; end
      if (a_first < 0) fail("bundle 5 never sent");
      else begin
        for (int i = a_first + 1; i < sends.size() && i < a_first + 50; i++) begin
          if (sends[i] == sends[i - 1]) begin
            fail($sformatf("bundles 4 and 5 both released, but bundle %0d sends twice in a row (frame %0d)", sends[i], i));
            break;
          end
          alternations++;
        end
      end
      check_round_robin = 0;
      next_seq[4] = seq_add(next_seq[4], WINDOW + 1);
      next_seq[5] = seq_add(next_seq[5], WINDOW + 1);

      note("random orders of mixed frames inside the window");
      x = next_seq[6];
      sync_bundle(6, 6, x);
      x = seq_add(x, 1);
      for (int round = 0; round < 2; round++) begin
        int items[$];
        int n;
        int k;
        int item;
        int swap;
        n = 0;
        while (n < 24) begin
          k = mlfr_stimulus::range(1, 3);
          for (int j = 0; j < k; j++) items.push_back(seq_add(x, n + j) | (j == 0) << 12 | (j == k - 1) << 13);
          n += k;
        end
        for (int i = items.size() - 1; i > 0; i--) begin
          swap = mlfr_stimulus::range(0, i);
          item = items[i];
          items[i] = items[swap];
          items[swap] = item;
        end
        foreach (items[i]) send_data(6, items[i] & 'hFFF, items[i] >> 12 & 1, items[i] >> 13 & 1, mlfr_stimulus::range(1, 40));
        drain();
        x = seq_add(x, n);
      end

      note("an open frame of 70 fragments dropped by the next B fragment, then a duplicate on another bundle");
      model.advance($realtime);
      foreach (next_seq[b]) if (!model.bundle_state[b].hunting) next_seq[b] = model.bundle_state[b].expected;
      x = next_seq[3];
      for (int d = 0; d < 70; d++) send_data(3, seq_add(x, d), d == 0, 0, 1);
      send_single(3, seq_add(x, 70), 2);
      send_single(4, seq_add(next_seq[4], -1), 1);
      send_single(4, next_seq[4], 1);
      next_seq[4] = seq_add(next_seq[4], 1);
      next_seq[3] = seq_add(x, 71);
      drain();
      check_counters(ADDR_BUNDLE_DROPS + 3, 2, "BUNDLE_DROPS after a frame of 70 fragments was dropped");
      open_join_held();
      begin_drops();
      timed_out_frames();
      held_join_behind_frees();
      final_checks(8, 8);
    endtask

    // A frame of 460 fragments is dropped by a timeout while its last fragment arrives, then three more such
    // frames and one more free follow, and a join behind an open fragment of three cells must reach that
    // fragment's tail. The frees no longer hold the command queue, so the join is taken while the fragment is
    // still open and the buffer manager's join record carries it. The free list is read 2,000 cycles after the
    // open fragment began, after the background walk of the dropped cells.
    task held_join_behind_frees();
      int x;
      realtime t_first;
      note("a join behind an open fragment, after frees of open frames, eight rounds");
      model.advance($realtime);
      foreach (next_seq[b]) if (!model.bundle_state[b].hunting) next_seq[b] = model.bundle_state[b].expected;
      settle();
      configure_timing(0, 100);
      for (int b = 1; b < 8; b++) sync_bundle(b, b);
      settle();
      for (int round = 0; round < 8; round++) begin
        x = next_seq[1];
        for (int d = 0; d < 460; d++) send_data(1, seq_add(x, d), d == 0, 0, 1);
        send_data(1, seq_add(x, 460), 0, 0, 80);
        t_first = last_t_header;
        next_seq[1] = seq_add(x, 461);
        for (int b = 2; b < 5; b++) begin
          send_data(b, next_seq[b], 1, 0, 1);
          send_data(b, seq_add(next_seq[b], 1), 0, 0, 80);
          next_seq[b] = seq_add(next_seq[b], 2);
        end
        send_data(5, next_seq[5], 1, 0, 1);
        next_seq[5] = seq_add(next_seq[5], 1);
        wait_until(last_t_header + 190 * period_ns);
        x = next_seq[6];
        send_data(6, seq_add(x, 1), 0, 1, 1);
        send_data(6, x, 1, 0, 130);
        next_seq[6] = seq_add(x, 2);
        send_single(7, next_seq[7], 1);
        next_seq[7] = seq_add(next_seq[7], 1);
        if (last_t_end + 20 * period_ns > t_first + 1480 * period_ns)
          fail($sformatf("round %0d: the last close came %0.1f core cycles after the open fragment of 460 began, after the walk may have ended", round, cycles_between(t_first, last_t_end)));
        settle();
        for (int b = 1; b < 6; b++) if (model.bundle_state[b].hunting) next_seq[b] = mlfr_stimulus::range(0, 4095);
      end
      wait_until(t_first + 2000 * period_ns);
      check_free_cells();
      configure_timing(9, 1000);
    endtask

    // frames whose last fragment still arrives when the timeout drops them, so that the free stops at it
    task timed_out_frames();
      int x;
      int lengths[3] = '{1, 65, 130};
      settle();
      configure_timing(0, 600);
      sync_bundle(7, 7);
      settle();
      foreach (lengths[i]) begin
        note($sformatf("a frame of a %0d-byte fragment and an arriving one of 400 bytes dropped by a timeout", lengths[i]));
        x = next_seq[7];
        send_data(7, x, 1, 0, lengths[i]);
        send_data(7, seq_add(x, 1), 0, 0, 400);
        next_seq[7] = seq_add(x, 2);
        settle();
        check_free_cells();
      end
      configure_timing(9, 1000);
    endtask

    // fragments and frames dropped by a B that the look-ahead finds in the stored run, of one and of two cells
    task begin_drops();
      int x;
      int lengths[2] = '{1, 65};
      model.advance($realtime);
      foreach (next_seq[b]) if (!model.bundle_state[b].hunting) next_seq[b] = model.bundle_state[b].expected;
      sync_bundle(7, 7);
      drain();
      foreach (lengths[i]) begin
        note($sformatf("a B trigger without E dropped for the B stored behind it, fragments of %0d bytes", lengths[i]));
        x = next_seq[7];
        send_data(7, seq_add(x, 1), 1, 1, lengths[i]);
        send_data(7, x, 1, 0, lengths[i]);
        drain();

        note($sformatf("a drained B fragment without E dropped for the B behind it, fragments of %0d bytes", lengths[i]));
        x = seq_add(x, 2);
        send_data(7, seq_add(x, 1), 1, 0, lengths[i]);
        send_data(7, seq_add(x, 2), 1, 1, lengths[i]);
        send_data(7, x, 0, 0, lengths[i]);
        drain();

        note($sformatf("an open frame and its next fragment dropped for a stored B, fragments of %0d bytes", lengths[i]));
        x = seq_add(x, 3);
        send_data(7, x, 1, 0, lengths[i]);
        drain();
        send_data(7, seq_add(x, 2), 0, 0, lengths[i]);
        send_data(7, seq_add(x, 3), 1, 1, lengths[i]);
        send_data(7, seq_add(x, 1), 0, 0, lengths[i]);
        drain();
        next_seq[7] = seq_add(x, 4);
        check_free_cells();
      end
    endtask

    // A stored fragment drained behind a fragment that is still arriving is joined to that fragment's head,
    // and the join must reach its tail when it closes. Five dropped frames go ahead of it, the first with 155
    // cells. Their frees no longer hold the command queue, so the join is taken while the three-cell fragment
    // is still open, and the close of a short fragment behind it follows.
    task open_join_held();
      int dropped[5] = '{0, 1, 2, 4, 5};
      model.advance($realtime);
      foreach (next_seq[b]) if (!model.bundle_state[b].hunting) next_seq[b] = model.bundle_state[b].expected;
      for (int b = 0; b < 7; b++) sync_bundle(b, b);
      drain();

      note("a drained join behind an open fragment of three cells, after five dropped frames");
      for (int round = 0; round < 8; round++) begin
        for (int d = 0; d < 155; d++) send_data(0, seq_add(next_seq[0], d), d == 0, 0, 1);
        next_seq[0] = seq_add(next_seq[0], 154);
        foreach (dropped[i]) if (dropped[i] != 0) send_data(dropped[i], next_seq[dropped[i]], 1, 0, 1);
        send_data(6, seq_add(next_seq[6], 1), 0, 1, 1);

        // back to back: the B fragments that drop the open frames, the completing fragment, one more close
        foreach (dropped[i]) begin
          next_seq[dropped[i]] = seq_add(next_seq[dropped[i]], 1);
          send_single(dropped[i], next_seq[dropped[i]], 1);
          next_seq[dropped[i]] = seq_add(next_seq[dropped[i]], 1);
        end
        send_data(6, next_seq[6], 1, 0, 130);
        next_seq[6] = seq_add(next_seq[6], 2);
        send_single(3, next_seq[3], 1);
        next_seq[3] = seq_add(next_seq[3], 1);
        drain();
      end
      check_free_cells(FREE_CELLS_RESET);
    endtask

    // Seven frames of six one-byte fragments, sent in turn, and a frame whose last fragment of several cells still
    // arrives, on eight bundles, time out in or near the same tick of 32 cycles. The frees reach the command queue
    // faster than the buffer manager appends them while it walks the cells of the first, so the free of the open
    // frame waits in the queue. Each round lengthens the arriving fragment by a byte, so that its close moves
    // across that wait.
    task timeouts_queued_at_close();
      int x;
      int value;
      note("frees of eight bundles fired together while the last of them still receives a fragment, 160 to 219 bytes");
      settle();
      configure_timing(31, 12);
      for (int b = 0; b < 8; b++) sync_bundle(b, b);
      settle();
      for (int length = 160; length < 220; length++) begin
        for (int k = 0; k < 6; k++)
          for (int b = 0; b < 7; b++) send_data(b, seq_add(next_seq[b], k), k == 0, 0, 1);
        for (int b = 0; b < 7; b++) next_seq[b] = seq_add(next_seq[b], 6);
        x = next_seq[7];
        send_data(7, x, 1, 0, 1);
        send_data(7, seq_add(x, 1), 0, 0, length);
        next_seq[7] = seq_add(x, 2);
        settle();
        reg_read(ADDR_FREE_CELLS, value);
        if (value != model.free_cells())
          fail($sformatf("FREE_CELLS reads %0d after the timeout of a frame whose last fragment had %0d bytes, expected %0d", value, length, model.free_cells()));
        for (int b = 0; b < 8; b++) if (model.bundle_state[b].hunting) next_seq[b] = mlfr_stimulus::range(0, 4095);
      end
      configure_timing(9, 60);
    endtask

    task test_open_join();
      bring_up(8, 9, 1000);
      open_join_held();
      final_checks(8, 8);
    endtask

    // lost fragment, skew after idle, hunting, a link removed in mid-frame
    task test_timeout();
      int x;
      int lost;
      int sent;
      int other;
      realtime t_loss;
      realtime t_recovered;
      realtime longest;
      realtime times[$];
      real late;
      bring_up(8, 9, 60);
      late = model.timeout_late_ns();

      note("one fragment lost from a bundle that receives every slot");
      x = next_seq[0];
      sync_bundle(0, 0, x);
      x = seq_add(x, 1);
      other = next_seq[1];
      lost = seq_add(x, 5);
      sent = 0;
      t_loss = 0;
      while (sent < 420) begin
        if (x == lost) begin
          t_loss = $realtime;
          x = seq_add(x, 1);
          continue;
        end
        if (safe_to_send(0, $realtime + 100.0)) begin
          send_single(0, x, 1);
          x = seq_add(x, 1);
          sent++;
        end else begin
          send_single(1, other, 1);
          other = seq_add(other, 1);
        end
      end
      next_seq[0] = x;
      next_seq[1] = other;
      drain();
      foreach (sof_log_time[i]) if (sof_log_bundle[i] == 0 && sof_log_time[i] > t_loss) times.push_back(sof_log_time[i]);
      longest = 0;
      t_recovered = 0;
      for (int i = 1; i < times.size(); i++)
        if (times[i] - times[i - 1] > longest) begin
          longest = times[i] - times[i - 1];
          t_recovered = times[i];
        end
      if (t_recovered == 0) fail("bundle 0 sent nothing after the lost fragment");
      else begin
        $display("FIGURE loss_recovery_ns %0.0f", t_recovered - t_loss);
      end
      settle();

      note("skew after an idle period longer than the timeout");
      x = next_seq[2];
      sync_bundle(2, 2, x);
      x = seq_add(x, 1);
      drain();
      #(3 * late);
      send_single(2, seq_add(x, 1), 5);
      #(mlfr_stimulus::real_range(100.0, 1000.0));
      send_single(2, x, 5);
      drain();
      #(3 * late);
      send_data(2, seq_add(x, 3), 0, 1, 5);
      send_data(2, seq_add(x, 2), 1, 0, 5);
      drain();
      next_seq[2] = seq_add(x, 4);

      note("an open frame with nothing stored times out and the bundle hunts");
      x = next_seq[3];
      sync_bundle(3, 3, x);
      x = seq_add(x, 1);
      send_data(3, x, 1, 0, 10);
      send_data(3, seq_add(x, 1), 0, 0, 10);
      #(late + 1000.0);
      send_single(3, seq_add(x, 1000), 7);
      send_data(3, seq_add(x, 1001), 0, 1, 7);
      send_single(3, seq_add(x, 1002), 7);
      drain();

      note("a stored fragment released by the timeout, the late one dropped after it");
      x = next_seq[4];
      sync_bundle(4, 4, x);
      x = seq_add(x, 1);
      send_data(4, seq_add(x, 1), 1, 1, 3);
      send_data(4, seq_add(x, 2), 1, 0, 3);
      send_data(4, seq_add(x, 4), 0, 1, 3);
      #(late + 1000.0);
      drain();
      send_single(4, x, 2);
      settle();
      send_single(4, seq_add(x, 5), 2);
      drain();

      timeouts_queued_at_close();

      note("a link removed in mid-frame: the partial frame goes at the timeout");
      reg_write(ADDR_LINK_CONFIG + 7, 'h8006);
      control(CONTROL_ENABLE | CONTROL_LIP_ENABLE);
      for (int l = 0; l < 8; l++) send_lip(l, MSG_ADD_LINK, mlfr_stimulus::next());
      drain();
      x = next_seq[6];
      sync_bundle(6, 6, x);
      x = seq_add(x, 1);
      drain();
      send_data(6, x, 1, 0, 40);
      send_data(6, seq_add(x, 1), 0, 0, 40);
      send_lip(6, MSG_REMOVE_LINK, mlfr_stimulus::next());
      send_data(6, seq_add(x, 2), 0, 0, 40);
      send_data(6, seq_add(x, 3), 0, 1, 40);
      #(late + 1000.0);
      drain();
      send_single(7, seq_add(x, 500), 9);
      send_single(7, seq_add(x, 501), 9);
      drain();
      final_checks(8, 8);
    endtask

    // in_err, runts, bad links, disabled links, sof inside a frame, buffer exhaustion
    task test_errors();
      int x;
      int value;
      int held;
      int bad_links[$];
      int stored[BUNDLES];
      byte_queue_t frame;
      bring_up(32, 9, 600);

      note("in_err on an early fragment, on the completing one, on a stored middle one");
      x = next_seq[0];
      sync_bundle(0, 0, x);
      x = seq_add(x, 1);
      send_data(0, x, 1, 0, 20, 1);
      send_data(0, seq_add(x, 1), 0, 0, 20);
      send_data(0, seq_add(x, 2), 0, 1, 20);
      x = seq_add(x, 3);
      send_data(0, seq_add(x, 2), 0, 1, 30);
      send_data(0, seq_add(x, 1), 0, 0, 30);
      send_data(0, x, 1, 0, 30, 1);
      x = seq_add(x, 3);
      send_data(0, x, 1, 0, 20);
      send_data(0, seq_add(x, 1), 0, 1, 20, 1);
      x = seq_add(x, 2);
      send_data(0, seq_add(x, 1), 0, 0, 70, 1);
      send_data(0, seq_add(x, 2), 0, 1, 70);
      send_data(0, x, 1, 0, 70);
      x = seq_add(x, 3);
      send_single(0, x, 9, 1);
      x = seq_add(x, 1);
      send_single(0, x, 9);
      next_seq[0] = seq_add(x, 1);
      drain();

      note("runts");
      reg_write(ADDR_INT_STATUS, 'h3F);
      for (int n = 1; n <= 3; n++) begin
        frame = mlfr_stimulus::data_frame(1, 0, 1, 1, 0);
        while (frame.size() > n) void'(frame.pop_back());
        send_raw(frame, n == 2);
      end
      frame.delete();
      frame.push_back(40);
      send_raw(frame);
      runt_pairs();
      cut_close_at_event(6);

      note("bad link numbers");
      bad_links.push_back('h40 | 1);
      bad_links.push_back('h80 | 2);
      bad_links.push_back('hC0);
      bad_links.push_back('hFF);
      if (links < 64) bad_links.push_back(links);
      bad_links.push_back(63 < links ? 'h7F : 63);
      foreach (bad_links[i]) begin
        frame = mlfr_stimulus::data_frame(0, 0, 1, 1, mlfr_stimulus::range(1, 20));
        frame[0] = bad_links[i];
        send_raw(frame);
      end
      drain();
      check_interrupts();

      note("links not enabled, and down with LIP_ENABLE set");
      reg_write(ADDR_LINK_CONFIG + 30, 0);
      send_single(30, 5, 4);
      send_single(30, 6, 4, 1);
      control(CONTROL_ENABLE | CONTROL_LIP_ENABLE);
      send_single(1, 7, 4);
      control(CONTROL_ENABLE);

      note("sof inside an open frame closes it as errored");
      x = next_seq[3];
      sync_bundle(3, 3, x);
      x = seq_add(x, 1);
      frame = mlfr_stimulus::data_frame(3, x, 1, 1, 20);
      ingress_send(frame, 0, 10);
      send_single(3, seq_add(x, 1), 12);
      frame = mlfr_stimulus::data_frame(3, seq_add(x, 2), 1, 0, 20);
      ingress_send(frame, 0, 2);
      send_single(3, seq_add(x, 2), 5);
      next_seq[3] = seq_add(x, 3);
      drain();

      note("buffer exhaustion: 478 cells held in sixteen windows, a fragment cut, one dropped");
      settle();
      reg_write(ADDR_INT_STATUS, 'h3F);
      for (int b = 10; b < 28; b++) sync_bundle(b, b);
      drain();
      held = 0;
      for (int d = 1; d <= 30; d++)
        for (int b = 10; b < 26; b++)
          if (held < 478) begin
            send_single(b, seq_add(next_seq[b], d), 1);
            stored[b] = d;
            held++;
          end
      drain();
      check_free_cells(2);
      send_single(26, seq_add(next_seq[26], 1), 150);
      check_free_cells(0);
      reg_read(ADDR_MIN_FREE_CELLS, value);
      if (value != 0) fail($sformatf("MIN_FREE_CELLS reads %0d with the buffer exhausted", value));
      send_single(27, seq_add(next_seq[27], 1), 10);
      model.count_maybe(ADDR_BUNDLE_TIMEOUTS + 27);
      model.int_maybe |= INT_TIMEOUT;
      reg_read(ADDR_INT_STATUS, value);
      if (!value[3]) fail($sformatf("INT_STATUS reads %02x, NO_BUFFER not set", value));
      settle();
      check_free_cells(FREE_CELLS_RESET);
      reg_write(ADDR_MIN_FREE_CELLS, 0);
      reg_expect(ADDR_MIN_FREE_CELLS, FREE_CELLS_RESET, "MIN_FREE_CELLS");
      for (int b = 10; b < 26; b++) next_seq[b] = seq_add(next_seq[b], stored[b] + 1);

      note("frames after recovery, on the bundles that held the buffer");
      for (int b = 10; b < 26; b++) begin
        send_single(b, next_seq[b], mlfr_stimulus::range(1, 200));
        next_seq[b] = seq_add(next_seq[b], 1);
      end
      drain();

      note("ENABLE clear drops frames after the FIFO, uncounted");
      reg_write(ADDR_FIFO_HIGH_WATER, 0);
      control(0);
      send_single(0, next_seq[0], 30);
      send_raw(frame, 1);
      send_lip(1, MSG_HELLO, 1);
      #(2000);
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      if (value == 0) fail("FIFO_HIGH_WATER reads 0 after frames with ENABLE clear");
      control(CONTROL_ENABLE);
      send_single(0, next_seq[0], 3);
      next_seq[0] = seq_add(next_seq[0], 1);
      drain();
      final_checks(32, 32);
    endtask

    // A fragment of several cells cut by in_sof closes four core cycles after the sof byte, in the cycle in which
    // the next fragment's event is presented when the next frame's bytes already wait in the FIFO. Stored runs
    // released ahead hold the header parse, so that the FIFO fills; then bundle 22's fragment is cut by bundle
    // 25's, both bundles' next fragments follow back to back, and every frame is checked against the model:
    // the cut one leaves with eg_err, the others whole and in order. Round 0 is the interface manual's example
    // input as sent (11 runs of 31, a cut fragment of 88 payload bytes, 7, 2, 2, 3, 4 and 1 bytes behind it);
    // the later rounds take 10 to 13 runs and cut fragments of 65 to 120 payload bytes.
    task cut_close_at_event(int rounds);
      int runs;
      int cut_length;
      int x22;
      int x25;
      int lengths[6] = '{1, 7, 2, 2, 3, 4};
      byte_queue_t frame;
      note("a fragment of several cells cut by in_sof while the FIFO holds the next frames, behind released runs");
      configure_timing(9, 6000);
      for (int round = 0; round < rounds; round++) begin
        runs = round == 0 ? 11 : mlfr_stimulus::range(10, 13);
        cut_length = round == 0 ? 88 : mlfr_stimulus::range(65, 120);
        model.advance($realtime);
        foreach (next_seq[b]) if (!model.bundle_state[b].hunting) next_seq[b] = model.bundle_state[b].expected;
        for (int b = 0; b < runs; b++) sync_bundle(b, b);
        sync_bundle(22, 22);
        sync_bundle(25, 25);
        drain();
        for (int b = 0; b < runs; b++)
          for (int d = WINDOW; d >= 1; d--) send_single(b, seq_add(next_seq[b], d), 1);
        #(2000);
        check_free_cells();
        for (int b = 0; b < runs; b++) begin
          send_single(b, next_seq[b], 1);
          next_seq[b] = seq_add(next_seq[b], WINDOW + 1);
        end
        x22 = next_seq[22];
        x25 = next_seq[25];
        frame = mlfr_stimulus::data_frame(22, x22, 1, 1, cut_length);
        ingress_send(frame, 0, 3 + cut_length, 1, 0);
        for (int k = 0; k < 6; k++) send_single(25, seq_add(x25, k), lengths[k]);
        send_single(22, seq_add(x22, 1), 1);
        next_seq[22] = seq_add(x22, 2);
        next_seq[25] = seq_add(x25, 6);
        drain(30000.0, $sformatf("after round %0d of fragments cut by in_sof behind released runs", round));
        check_free_cells();
      end
      configure_timing(9, 600);
    endtask

    // a runt of one or two bytes cut by a one-byte frame, back to back: both count
    task runt_pairs();
      byte_queue_t cut;
      byte_queue_t single;
      int runts_before;
      int runts_after;
      single.push_back(7);
      for (int length = 1; length <= 2; length++) begin
        cut.delete();
        cut.push_back(5);
        if (length == 2) cut.push_back('h80);
        reg_read(ADDR_RUNT_FRAMES, runts_before);
        ingress_send(cut, 0, length, 1, 0);
        ingress_send(single, 0, -1, 1, 0);
        reg_read(ADDR_RUNT_FRAMES, runts_after);
        if (runts_after - runts_before != 2)
          fail($sformatf("RUNT_FRAMES went from %0d to %0d for a %0d-byte runt cut by a one-byte frame, not by 2", runts_before, runts_after, length));
      end
    endtask

    // hello keeper: a HELLO on every link in the mask, well inside the hello timeout
    bit [63:0] keeper_mask;
    bit keeper_on;

    task hello_keeper(real every_ns);
      while (keeper_on) begin
        for (int l = 0; l < links; l++)
          if (keeper_mask[l] && keeper_on) send_lip(l, MSG_HELLO, mlfr_stimulus::next());
        #(every_ns);
      end
    endtask

    task check_link_up(int l, bit up);
      int value;
      reg_read(ADDR_LINK_STATUS + l, value);
      if (value[0] != up) fail($sformatf("LINK_STATUS of link %0d reads %04x, UP expected %0d", l, value, up));
    endtask

    // every link owed one, so round robin sends them in link order from the first one owed
    task check_ack_order(int first);
      string text;
      text = "";
      for (int i = 0; i < links; i++)
        if (i >= ack_log.size() || ack_log[i] != (first + i) % links) begin
          text = $sformatf("acknowledgement %0d went to link %0d, expected link %0d in a round from link %0d", i, i < ack_log.size() ? ack_log[i] : -1, (first + i) % links, first);
          break;
        end
      if (text != "") fail(text);
      if (ack_log.size() != links) fail($sformatf("%0d acknowledgements sent, expected %0d", ack_log.size(), links));
    endtask

    // link integrity: adds, hellos, removes, rejects, unexpected types, hello timeout
    task test_lip();
      int x;
      int values[$];
      int running;
      int starts[3] = '{5, 22, 40};
      int kinds[7] = '{2, 3, 5, 7, 0, 8, 200};
      realtime t_long;
      bring_up(12, 0, 6000, 5, CONTROL_ENABLE | CONTROL_LIP_ENABLE, 2);

      for (int l = 0; l < 12; l++) send_lip(l, MSG_ADD_LINK, mlfr_stimulus::next());
      drain();
      for (int l = 0; l < 12; l++) check_link_up(l, 1);
      keeper_mask = 'hFFF;
      keeper_on = 1;
      fork
        hello_keeper(15000.0);
      join_none

      for (int b = 0; b < 6; b++) sync_bundle(b, 2 * b);
      drain();

      note("a long frame on bundle 0 while messages arrive on several links");
      x = next_seq[0];
      for (int d = 1; d <= 3; d++) send_data(1, seq_add(x, d), 0, d == 3, 300);
      send_single(2, seq_add(next_seq[1], 1), 20);
      drain();
      send_data(0, x, 1, 0, 1);
      t_long = $realtime;
      #(400);
      keeper_mask[11] = 0;
      send_lip(5, MSG_HELLO, 'h05050505);
      send_lip(9, MSG_HELLO, 'h09090909);
      send_lip(9, MSG_ADD_LINK, 'h19191919);
      foreach (model.expected_ack[9][i])
        if (i != model.expected_ack[9].size() - 1 && model.expected_ack[9][i].t_message > t_long)
          model.expected_ack[9][i].forbidden = 1;
      send_lip(11, MSG_REMOVE_LINK, 'h0B0B0B0B);
      send_lip(20, MSG_ADD_LINK, 'h14141414);
      send_single(3, next_seq[1], 20);
      next_seq[0] = seq_add(x, 4);
      next_seq[1] = seq_add(next_seq[1], 2);
      drain();
      check_link_up(11, 0);

      note("a link that is down: HELLO is an error, data is dropped");
      send_lip(11, MSG_HELLO, 1);
      send_single(11, next_seq[5], 3);
      send_single(10, next_seq[5], 3);
      next_seq[5] = seq_add(next_seq[5], 1);

      note("unexpected types, short messages and errored messages");
      foreach (kinds[i]) send_lip(2, kinds[i], mlfr_stimulus::next());
      begin
        byte_queue_t frame;
        frame = mlfr_stimulus::lip_frame(2, MSG_HELLO, 1);
        void'(frame.pop_back());
        send_raw(frame);
      end
      send_lip(2, MSG_HELLO, mlfr_stimulus::next(), 0, 1);
      send_lip(3, MSG_HELLO, 'h33333333, 12);
      drain();

      note("ADD_LINK brings a removed link back");
      send_lip(11, MSG_ADD_LINK, 'hB1B1B1B1);
      keeper_mask[11] = 1;
      drain();
      check_link_up(11, 1);
      send_single(11, next_seq[5], 4);
      next_seq[5] = seq_add(next_seq[5], 1);

      note("hello timeout takes link 4 down");
      reg_write(ADDR_INT_STATUS, 'h3F);
      reg_write(ADDR_INT_MASK, INT_LINK_DOWN);
      keeper_mask[4] = 0;
      if (irq_n !== 1'b1) fail("irq_n low before the hello timeout");
      begin
        realtime t_down;
        t_down = model.link_state[4].hello_hi + model.hello_late_ns() + 1000.0;
        while ($realtime < t_down) begin
          send_single(5, next_seq[2], 2);
          next_seq[2] = seq_add(next_seq[2], 1);
          #(2000);
        end
      end
      model.advance($realtime);
      #(200);
      if (irq_n !== 1'b0) fail("irq_n high after the hello timeout with LINK_DOWN unmasked");
      check_link_up(4, 0);
      check_interrupts();
      send_single(4, next_seq[2], 2);
      reg_write(ADDR_INT_STATUS, INT_LINK_DOWN);
      #(100);
      if (irq_n !== 1'b1) fail("irq_n low after LINK_DOWN was cleared");

      note("disabling a link takes it down, ADD_LINK on it is rejected");
      reg_write(ADDR_LINK_CONFIG + 10, 5);
      keeper_mask[10] = 0;
      check_link_up(10, 0);
      send_lip(10, MSG_ADD_LINK, 'hAAAA0001);
      drain();
      reg_write(ADDR_LINK_CONFIG + 10, 'h8005);
      send_lip(10, MSG_ADD_LINK, 'hAAAA0002);
      keeper_mask[10] = 1;
      drain();

      note("LIP_ENABLE clear: a down link carries data");
      keeper_on = 0;
      drain();
      #(1000);
      control(CONTROL_ENABLE);
      model.int_maybe |= INT_LINK_DOWN;
      send_single(4, next_seq[2], 6);
      next_seq[2] = seq_add(next_seq[2], 1);
      drain();
      final_checks(24, 8);

      note("every link owes an acknowledgement at once, behind a stored 901-byte frame");
      bring_up(links, 0, 6000, 20, CONTROL_ENABLE | CONTROL_LIP_ENABLE, 2);
      send_lip(0, MSG_ADD_LINK, mlfr_stimulus::next());
      send_lip(1, MSG_ADD_LINK, mlfr_stimulus::next());
      drain();
      sync_bundle(0, 0);
      drain();
      x = next_seq[0];
      send_data(1, seq_add(x, 1), 0, 1, 900);
      send_data(0, x, 1, 0, 1);
      next_seq[0] = seq_add(x, 2);
      ack_log.delete();
      for (int l = 0; l < links; l++) send_lip(l, l < 2 ? MSG_HELLO : MSG_ADD_LINK, mlfr_stimulus::next());
      drain();
      check_ack_order(0);

      note("every link owes an acknowledgement at once during EGRESS_RESET, the first owed on link 5, 22 and 40");
      foreach (starts[i]) begin
        control(CONTROL_ENABLE | CONTROL_LIP_ENABLE | CONTROL_EGRESS_RESET);
        egress_held = 1;
        ack_log.delete();
        for (int k = 0; k < links; k++) send_lip((starts[i] + links - k) % links, MSG_ADD_LINK, mlfr_stimulus::next());
        release_hold = 1;
        control(CONTROL_ENABLE | CONTROL_LIP_ENABLE);
        drain();
        check_ack_order(starts[i]);
      end
      check_counters(ADDR_RUNT_FRAMES, 8, "counter");
      check_counters(ADDR_BUNDLE_FRAMES, BUNDLES, "BUNDLE_FRAMES");

      // with LIP_ENABLE clear the hello scan stands still, so only the write can change UP
      note("LINK_CONFIG with ENABLE clear takes every link down, and rst_n clears every link's state");
      control(CONTROL_ENABLE);
      values.delete();
      for (int l = 0; l < links; l++) values.push_back(l / 2);
      spi_write(ADDR_LINK_CONFIG, values);
      spi_read(ADDR_LINK_STATUS, links, values);
      running = 0;
      foreach (values[l]) begin
        if (values[l][1:0] != 0) fail($sformatf("LINK_STATUS of link %0d reads %04x after its ENABLE was cleared", l, values[l]));
        if (values[l][15:8] != 0) running++;
      end
      if (running < links - 2) fail($sformatf("bench: only %0d hello timers have moved before rst_n", running));
      chip_reset();
      wait_until(reset_release_time + 200.0);
      monitor_on = 1;
      for (int base = ADDR_LINK_CONFIG; base <= ADDR_LINK_STATUS; base += 'h40) begin
        spi_read(base, links, values);
        foreach (values[l]) if (values[l] != 0) fail($sformatf("register %03x reads %04x after rst_n", base + l, values[l]));
      end
    endtask

    // register map after reset
    task check_reset_values(int link_count, int bundle_count, bit full = 1);
      int values[$];
      int want[12];
      int unlisted[$];
      want = '{'h4D46, 'h0100 | links, 0, 1, FREE_CELLS_RESET, 0, 0, 11663, 100, 98, 0, FREE_CELLS_RESET};
      spi_read(ADDR_ID, 12, values);
      foreach (want[i])
        if (values[i] != want[i]) fail($sformatf("register %03x reads %04x after reset, expected %04x", i, values[i], want[i]));
      spi_read(ADDR_RUNT_FRAMES, 8, values);
      foreach (values[i]) if (values[i] != 0) fail($sformatf("counter %03x reads %0d after reset", ADDR_RUNT_FRAMES + i, values[i]));
      for (int base = ADDR_LINK_CONFIG; base < ADDR_BUNDLE_FRAMES; base += 'h40) begin
        spi_read(base, link_count, values);
        foreach (values[i]) if (values[i] != 0) fail($sformatf("register %03x reads %04x after reset", base + i, values[i]));
        spi_read(base + links - 1, 1, values);
        foreach (values[i]) if (values[i] != 0) fail($sformatf("register %03x reads %04x after reset", base + links - 1, values[i]));
      end
      for (int base = ADDR_BUNDLE_FRAMES; base <= ADDR_BUNDLE_TIMEOUTS; base += BUNDLES) begin
        spi_read(base, base == ADDR_BUNDLE_FRAMES ? bundle_count : 4, values);
        foreach (values[i]) if (values[i] != 0) fail($sformatf("register %03x reads %04x after reset", base + i, values[i]));
      end
      if (!full) return;
      unlisted = '{'h00C, 'h018, 'h0FF, 'h260, 'h3FF, 'hFFF};
      if (links < 64) begin
        unlisted.push_back(ADDR_LINK_CONFIG + links);
        unlisted.push_back(ADDR_LINK_FRAGMENTS + 63);
      end
      foreach (unlisted[i]) begin
        int value;
        reg_read(unlisted[i], value);
        if (value != 0) fail($sformatf("unlisted address %03x reads %04x", unlisted[i], value));
      end
    endtask

    bit traffic_on;
    realtime frame_first[$];
    realtime frame_end[$];

    // register access: widths, W1C, masks, partial transactions, live counters
    task test_spi();
      int values[$];
      int value;
      int writes[$];
      int lower;
      int upper;
      int last_value;
      chip_reset();
      wait_until(reset_release_time + 200.0);
      reg_expect(ADDR_ID, 'h4D46, "ID in the first access after reset");
      monitor_on = 1;
      read_links();
      check_reset_values(4, 8);

      note("widths and read-only registers");
      reg_write(ADDR_INT_MASK, 'hFFFF);
      reg_expect(ADDR_INT_MASK, 'h003F, "INT_MASK");
      reg_write(ADDR_REORDER_TIMEOUT, 'hFFFF);
      reg_expect(ADDR_REORDER_TIMEOUT, 'h7FFF, "REORDER_TIMEOUT");
      reg_write(ADDR_HELLO_TIMEOUT, 'hFFFF);
      reg_expect(ADDR_HELLO_TIMEOUT, 'h00FF, "HELLO_TIMEOUT");
      reg_write(ADDR_TICK_DIVIDER, 'hA5C3);
      reg_expect(ADDR_TICK_DIVIDER, 'hA5C3, "TICK_DIVIDER");
      reg_write(ADDR_LINK_CONFIG + 7, 'hFFFF);
      reg_expect(ADDR_LINK_CONFIG + 7, 'h801F, "LINK_CONFIG");
      reg_write(ADDR_CONTROL, 'hFFF3);
      reg_expect(ADDR_CONTROL, 'h0003, "CONTROL");
      reg_write(ADDR_CONTROL, 0);
      writes = '{ADDR_ID, ADDR_VERSION, ADDR_STATUS, ADDR_FREE_CELLS, ADDR_RUNT_FRAMES, ADDR_ACKS_SENT, ADDR_LINK_STATUS + 3, ADDR_LINK_FRAGMENTS + 2, ADDR_BUNDLE_TIMEOUTS + 31, 'h00D, 'h300};
      foreach (writes[i]) reg_write(writes[i], 'h5A5A);
      reg_expect(ADDR_ID, 'h4D46, "ID after a write");
      reg_expect(ADDR_VERSION, 'h0100 | links, "VERSION after a write");
      reg_expect(ADDR_STATUS, 1, "STATUS after a write");
      reg_expect(ADDR_FREE_CELLS, FREE_CELLS_RESET, "FREE_CELLS after a write");
      reg_expect(ADDR_RUNT_FRAMES, 0, "RUNT_FRAMES after a write");
      reg_expect(ADDR_ACKS_SENT, 0, "ACKS_SENT after a write");
      reg_expect(ADDR_LINK_STATUS + 3, 0, "LINK_STATUS after a write");
      reg_expect(ADDR_LINK_FRAGMENTS + 2, 0, "LINK_FRAGMENTS after a write");
      reg_expect(ADDR_BUNDLE_TIMEOUTS + 31, 0, "BUNDLE_TIMEOUTS after a write");
      reg_expect('h00D, 0, "an unlisted address after a write");

      note("bursts, back to back at the shortest spi_cs_n gap");
      writes = '{'h0015, 'h1234, 'h0321, 'h0042};
      spi_write(ADDR_INT_MASK, writes);
      spi_read(ADDR_INT_MASK, 4, values);
      foreach (writes[i]) if (values[i] != writes[i]) fail($sformatf("burst read of %03x gives %04x, written %04x", ADDR_INT_MASK + i, values[i], writes[i]));
      writes.delete();
      for (int l = 0; l < 8; l++) writes.push_back('h8000 | (l + 3) % 32);
      spi_write(ADDR_LINK_CONFIG, writes);
      spi_read(ADDR_LINK_CONFIG, 8, values);
      foreach (writes[i]) if (values[i] != writes[i]) fail($sformatf("LINK_CONFIG %0d reads %04x, written %04x", i, values[i], writes[i]));

      note("partial transactions");
      reg_write(ADDR_INT_MASK, 'h0011);
      writes = '{'h002A};
      spi_write(ADDR_INT_MASK, writes, 31);
      reg_expect(ADDR_INT_MASK, 'h0011, "INT_MASK after a write cut one bit short");
      spi_write(ADDR_INT_MASK, writes, 5);
      reg_expect(ADDR_INT_MASK, 'h0011, "INT_MASK after a five-bit transaction");
      writes = '{'h8001, 'h8002, 'h8003};
      spi_write(ADDR_LINK_CONFIG + 10, writes, 16 + 32 + 9);
      spi_read(ADDR_LINK_CONFIG + 10, 3, values);
      if (values[0] != 'h8001 || values[1] != 'h8002 || values[2] != 0)
        fail($sformatf("burst cut in its third word leaves %04x %04x %04x", values[0], values[1], values[2]));
      spi_read(ADDR_ID, 2, values, 30);
      spi_read(ADDR_TICK_DIVIDER, 1, values, 24 + 7);
      reg_expect(ADDR_ID, 'h4D46, "ID after cut reads");
      spi_read(ADDR_ID, 0, values, 0);
      reg_expect(ADDR_VERSION, 'h0100 | links, "VERSION after a transaction without clock");

      note("traffic with reads of live counters");
      configure_timing(9, 1000, 98);
      links_to_bundles(0, 8);
      control(CONTROL_ENABLE);
      traffic_on = 1;
      frame_first.delete();
      frame_end.delete();
      fork
        begin
          while (traffic_on) begin
            int b;
            b = mlfr_stimulus::range(1, 4);
            send_single(b, next_seq[b], mlfr_stimulus::range(1, 8));
            next_seq[b] = seq_add(next_seq[b], 1);
            if (b == 1) begin
              frame_first.push_back(last_t_first);
              frame_end.push_back(last_t_end);
            end
          end
        end
      join_none
      last_value = 0;
      for (int i = 0; i < 8; i++) begin
        realtime t_snapshot;
        if (i % 3 == 2) begin
          spi_read(ADDR_LINK_FRAGMENTS, 4, values);
          t_snapshot = spi_edge_times[23 + 16];
          value = values[1];
          spi_read(ADDR_BUNDLE_FRAMES + 1, 4, values);
        end else begin
          reg_read(ADDR_LINK_FRAGMENTS + 1, value);
          t_snapshot = spi_edge_times[15];
        end
        lower = 0;
        upper = 0;
        foreach (frame_end[k]) if (frame_end[k] + 2000.0 < t_snapshot) lower++;
        foreach (frame_first[k]) if (frame_first[k] < t_snapshot + 400.0) upper++;
        if (value < lower || value > upper)
          fail($sformatf("LINK_FRAGMENTS of link 1 reads %0d, between %0d and %0d expected", value, lower, upper));
        if (value < last_value) fail($sformatf("LINK_FRAGMENTS of link 1 goes back from %0d to %0d", last_value, value));
        last_value = value;
        if (i % 4 == 1) begin
          writes = '{mlfr_stimulus::range(0, 'h3F), 0, 100, 98};
          spi_write(ADDR_INT_MASK, writes);
          writes = '{9};
          spi_write(ADDR_TICK_DIVIDER, writes);
          reg_write(ADDR_RUNT_FRAMES + mlfr_stimulus::range(0, 7), 'hFFFF);
        end
      end
      traffic_on = 0;
      drain();
      reg_write(ADDR_REORDER_TIMEOUT, 1000);

      note("W1C and irq_n with each mask");
      reg_write(ADDR_INT_MASK, 0);
      reg_write(ADDR_INT_STATUS, 'h3F);
      begin
        byte_queue_t frame;
        frame = mlfr_stimulus::data_frame(2, 0, 1, 1, 0);
        void'(frame.pop_back());
        send_raw(frame);
        frame[0] = 'hC2;
        send_raw(frame);
      end
      reg_write(ADDR_REORDER_TIMEOUT, 20);
      send_data(5, next_seq[5], 1, 0, 4);
      next_seq[5] = seq_add(next_seq[5], 1);
      #(model.timeout_late_ns() + 1000.0);
      model.advance($realtime);
      control(CONTROL_ENABLE | CONTROL_LIP_ENABLE);
      send_lip(6, MSG_ADD_LINK, 'h66);
      drain();
      settle();
      control(CONTROL_ENABLE);
      model.int_maybe |= INT_LINK_DOWN;
      reg_read(ADDR_INT_STATUS, value);
      if ((value & 'h26) != 'h26) fail($sformatf("INT_STATUS reads %02x, LIP, TIMEOUT and BAD_FRAME expected", value));
      for (int k = 0; k < 6; k++) begin
        reg_write(ADDR_INT_MASK, 1 << k);
        #(100);
        if (irq_n !== !value[k]) fail($sformatf("irq_n is %b with INT_STATUS %02x and only bit %0d unmasked", irq_n, value, k));
      end
      reg_write(ADDR_INT_MASK, 'h3F & ~value);
      #(100);
      if (irq_n !== 1'b1) fail("irq_n low with every set bit masked");
      reg_write(ADDR_INT_MASK, 'h3F);
      reg_write(ADDR_INT_STATUS, 0);
      reg_expect(ADDR_INT_STATUS, value, "INT_STATUS after writing 0");
      reg_write(ADDR_INT_STATUS, value & ~'h20);
      reg_expect(ADDR_INT_STATUS, value & 'h20, "INT_STATUS after clearing all but BAD_FRAME");
      if (irq_n !== 1'b0) fail("irq_n high with BAD_FRAME set and unmasked");
      reg_write(ADDR_INT_STATUS, 'h20);
      reg_expect(ADDR_INT_STATUS, 0, "INT_STATUS after clearing BAD_FRAME");
      #(100);
      if (irq_n !== 1'b1) fail("irq_n low with INT_STATUS clear");
      model.int_maybe = 0;
      model.int_set = 0;

      note("FIFO_HIGH_WATER and MIN_FREE_CELLS writes");
      reg_write(ADDR_REORDER_TIMEOUT, 1000);
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      if (value == 0 || value > 256) fail($sformatf("FIFO_HIGH_WATER reads %0d after traffic", value));
      reg_write(ADDR_FIFO_HIGH_WATER, 'h1FF);
      reg_expect(ADDR_FIFO_HIGH_WATER, 0, "FIFO_HIGH_WATER after a write");
      send_data(3, seq_add(next_seq[3], 2), 1, 1, 130);
      check_free_cells(FREE_CELLS_RESET - 3);
      reg_write(ADDR_MIN_FREE_CELLS, 0);
      reg_expect(ADDR_MIN_FREE_CELLS, FREE_CELLS_RESET - 3, "MIN_FREE_CELLS after a write");
      send_single(3, next_seq[3], 1);
      send_single(3, seq_add(next_seq[3], 1), 1);
      next_seq[3] = seq_add(next_seq[3], 3);
      drain();
      reg_read(ADDR_MIN_FREE_CELLS, value);
      if (value < FREE_CELLS_RESET - 5 || value > FREE_CELLS_RESET - 4)
        fail($sformatf("MIN_FREE_CELLS reads %0d after two one-cell frames released a stored three-cell one, expected 475 or 476", value));

      note("the first access after a reset in mid-run");
      chip_reset(100.0);
      wait_until(reset_release_time + 200.0);
      reg_expect(ADDR_INT_MASK, 0, "INT_MASK in the first access after a reset");
      monitor_on = 1;
      reg_expect(ADDR_LINK_CONFIG + 10, 0, "LINK_CONFIG after a reset");
      control(CONTROL_ENABLE);
      links_to_bundles(0, 4);
      send_single(2, 77, 5);
      drain();
      final_checks(8, 8);
    endtask

    // each reset alone in mid-traffic, and together
    bit background_on;

    task background_traffic(int first_link, int count, int min_length, int max_length, int percent_stored);
      while (background_on) begin
        int b;
        int l;
        l = first_link + mlfr_stimulus::range(0, count - 1);
        b = model.link_state[l].bundle;
        if (mlfr_stimulus::range(1, 100) <= percent_stored && safe_to_send(b, $realtime + 200.0)) begin
          send_single(l, seq_add(next_seq[b], 1), mlfr_stimulus::range(min_length, max_length));
          if (background_on) send_single(l, next_seq[b], mlfr_stimulus::range(min_length, max_length));
          next_seq[b] = seq_add(next_seq[b], 2);
        end else begin
          send_single(l, next_seq[b], mlfr_stimulus::range(min_length, max_length));
          next_seq[b] = seq_add(next_seq[b], 1);
        end
      end
    endtask

    task stop_background();
      background_on = 0;
      while (ingress_busy) @(posedge in_clk);
      @(posedge in_clk);
      while (ingress_busy) @(posedge in_clk);
    endtask

    function int edges_between(realtime t_from, realtime t_to);
      int n;
      n = 0;
      foreach (in_rise_times[i]) if (in_rise_times[i] > t_from && in_rise_times[i] <= t_to) n++;
      return n;
    endfunction

    // a runt (one byte with in_sof and in_eof) goes on every in_clk edge from before the clearing
    // write's last bit up to the third edge after it, and the callers read RUNT_FRAMES
    task release_ingress(int link, output realtime t_clear, output real in_after, output real clk_after);
      realtime t_first_runt;
      realtime t_last_runt;
      realtime t_fifth;
      int b;
      t_first_runt = -1;
      t_last_runt = -1;
      fork
        control(CONTROL_ENABLE);
        begin
          byte_queue_t runt;
          runt.push_back(link);
          while (spi_cs_n || spi_edge_times.size() < 28) #(1);
          forever begin
            ingress_send(runt, 0, -1, 0);
            if (t_first_runt < 0) t_first_runt = last_t_first;
            t_last_runt = last_t_first;
            if (spi_edge_times.size() == 32 && edges_between(spi_last_edge, t_last_runt) >= 3) break;
          end
        end
      join
      t_clear = spi_last_edge;
      if (t_first_runt > t_clear || edges_between(t_clear, t_last_runt) != 3)
        fail($sformatf("bench: runts from %0.1f to %0.1f ns do not cover the edges around the clearing write at %0.1f ns", t_first_runt, t_last_runt, t_clear));
      in_after = -1;
      foreach (in_rise_times[i]) if (in_rise_times[i] > t_clear && in_after < 0) in_after = in_rise_times[i] - t_clear;
      clk_after = -1;
      foreach (clk_rise_times[i]) if (clk_rise_times[i] > t_clear && clk_after < 0) clk_after = clk_rise_times[i] - t_clear;
      t_fifth = t_clear + in_after + 4 * 2 * in_half_ns;

      // the fourth edge idle, the frame's sof on the fifth
      @(posedge in_clk);
      #(in_hold_ns);
      ingress_slot = $realtime;
      b = model.link_state[link].bundle;
      send_single(link, next_seq[b], 20);
      next_seq[b] = seq_add(next_seq[b], 1);
      if (last_t_first < t_fifth - 0.01 || last_t_first > t_fifth + 0.01)
        fail($sformatf("bench: the frame after INGRESS_RESET starts %0.1f ns after the clearing write, not on the fifth edge", last_t_first - t_clear));
    endtask

    // one in_clk low phase is stretched to move in_clk against clk, and the clearing write is
    // started so that its last bit comes the chosen time before an in_clk edge
    task release_ingress_at(int link, real in_after, real clk_after);
      realtime rise;
      realtime t_earliest;
      realtime t_base;
      realtime t_clear;
      real in_period;
      real clk_period;
      real stretch;
      real in_measured;
      real clk_measured;
      @(posedge in_clk);
      rise = $realtime;
      in_period = 2 * in_half_ns;
      clk_period = clk_rise_times[$] - clk_rise_times[$ - 1];
      t_earliest = spi_rise_time + spi_gap_ns > rise ? spi_rise_time + spi_gap_ns : rise;
      t_earliest += in_period + 63 * sclk_half_ns;
      t_base = rise + in_period - in_after;
      while (t_base < t_earliest) t_base += in_period;
      stretch = clk_rise_times[$] - t_base - clk_after;
      stretch -= clk_period * $floor(stretch / clk_period);
      in_stretch_ns = stretch;
      wait_until(t_base + stretch - 63 * sclk_half_ns);
      release_ingress(link, t_clear, in_measured, clk_measured);
      if (in_measured < in_after - 0.01 || in_measured > in_after + 0.01 || clk_measured < clk_after - 0.01 || clk_measured > clk_after + 0.01)
        fail($sformatf("bench: in_clk and clk rise %0.3f and %0.3f ns after the clearing write, not %0.3f and %0.3f", in_measured, clk_measured, in_after, clk_after));
    endtask

    // a long in-order frame cut by INGRESS_RESET: the bytes taken leave as an errored frame
    task ingress_reset_trial(int link, int length, int set_at_byte, real offset_ns);
      byte_queue_t frame;
      realtime t_first;
      realtime t_set;
      realtime t_clear;
      int taken;
      int b;
      real in_after;
      real clk_after;
      mlfr_frame partial;
      b = model.link_state[link].bundle;
      if (length == 0) length = (set_at_byte > 64 ? set_at_byte : 64) + 22;
      frame = mlfr_stimulus::data_frame(link, next_seq[b], 1, 1, length);
      fork
        ingress_send(frame, 0, -1, 0);
        begin
          while (!ingress_busy) @(negedge in_clk);
          t_first = $realtime;
          wait_until(t_first + (set_at_byte - 32 * 2) * 2 * in_half_ns + offset_ns);
          control(CONTROL_ENABLE | CONTROL_INGRESS_RESET);
          t_set = spi_last_edge;
          release_ingress(link + 1, t_clear, in_after, clk_after);
        end
      join
      taken = int'((t_set - t_first) / (2 * in_half_ns));
      partial = new();
      partial.bundle = b;
      for (int i = 3; i < frame.size(); i++) partial.data.push_back(frame[i]);
      partial.err = 1;
      partial.prefix = 1;
      partial.min_bytes = taken - 3 - 40 > 0 ? taken - 3 - 40 : 0;
      partial.cells = (length + 63) / 64;
      partial.t_release = t_first;
      if (taken < 12) begin
        partial.optional = 1;
        partial.delta_addr = '{-1};
        partial.delta_present = '{0};
        partial.delta_absent = '{-partial.cells};
      end
      model.expected_data[b].push_back(partial);
      model.used_cells += partial.cells;
      model.count_range(ADDR_LINK_FRAGMENTS + link, 0, 1);
      model.count_range(ADDR_LINK_ERRORS + link, 0, 1);
      model.count_range(ADDR_BUNDLE_FRAMES + b, taken < 12 ? 0 : 1, 1);
      model.count_range(ADDR_RUNT_FRAMES, 0, taken < 12 ? 1 : 0);
      if (taken < 12) model.count_range(ADDR_BUNDLE_DROPS + b, 0, 1);
      model.bundle_state[b].expected = seq_add(next_seq[b], 1);
      model.bundle_state[b].hunting = 0;
      next_seq[b] = seq_add(next_seq[b], 1);
      drain();
    endtask

    task check_runts(int runts_before, string what);
      int value;
      reg_read(ADDR_RUNT_FRAMES, value);
      if (value != runts_before) fail($sformatf("RUNT_FRAMES went from %0d to %0d: a runt sent up to the third in_clk edge after the clearing write was taken %s", runts_before, value, what));
    endtask

    task test_resets();
      int value;
      int values[$];
      realtime t_set;
      realtime t_clear;
      realtime t_sof;
      int aborts_before;
      int runts;
      bring_up(8, 9, 1000);

      note("rst_n in mid-traffic, at its minimum length");
      background_on = 1;
      fork
        background_traffic(0, 8, 1, 120, 30);
      join_none
      #(mlfr_stimulus::real_range(4000.0, 6000.0));
      background_on = 0;
      chip_reset(100.0);
      wait_until(reset_release_time + 200.0);
      reg_expect(ADDR_CONTROL, 0, "CONTROL in the first access after rst_n");
      monitor_on = 1;
      while (ingress_busy) @(posedge in_clk);
      check_reset_values(4, 8, 0);
      configure_timing(9, 1000);
      links_to_bundles(0, 8);
      control(CONTROL_ENABLE);
      foreach (next_seq[b]) next_seq[b] = mlfr_stimulus::range(0, 4095);
      for (int b = 0; b < 8; b++) sync_bundle(b, b);
      drain();

      note("INGRESS_RESET while a released frame is still arriving");
      reg_read(ADDR_RUNT_FRAMES, runts);
      for (int i = 0; i < 3; i++) ingress_reset_trial(2 * i, 0, 60 + 10 * i, mlfr_stimulus::real_range(0.0, 20.0));
      check_runts(runts, "in the three released frames");
      control(CONTROL_ENABLE | CONTROL_INGRESS_RESET);
      reg_read(ADDR_STATUS, value);
      if (value[2:0] != 3'b011) fail($sformatf("STATUS reads %04x during INGRESS_RESET", value));
      begin
        byte_queue_t frame;
        frame = mlfr_stimulus::data_frame(5, next_seq[5], 1, 1, 10);
        ingress_send(frame, 0, -1, 0);
      end
      control(CONTROL_ENABLE);
      reg_read(ADDR_STATUS, value);
      if (value[2:0] != 3'b001) fail($sformatf("STATUS reads %04x after INGRESS_RESET cleared", value));
      sync_bundle(5, 5);
      drain();

      note("EGRESS_RESET thirty times in mid-frame, with cut-through frames still arriving");
      aborts_before = aborts_seen;
      background_on = 1;
      fork
        background_traffic(3, 2, 130, 200, 0);
      join_none
      for (int trial = 0; trial < 30; trial++) begin
        realtime t_wait;
        int starts;
        t_wait = $realtime + 20000.0;
        starts = sof_log_time.size();
        while (sof_log_time.size() == starts && $realtime < t_wait) @(negedge eg_clk);
        #(mlfr_stimulus::real_range(0.0, 300.0));
        control(CONTROL_ENABLE | CONTROL_EGRESS_RESET);
        t_set = spi_last_edge;
        wait_until(t_set + 30 * period_ns);
        egress_reset_seen();
        egress_held = 1;
        release_hold = 1;
        control(CONTROL_ENABLE);
        #(100);
      end
      stop_background();
      drain();
      if (aborts_seen - aborts_before < 20) fail($sformatf("only %0d of 30 egress resets met a frame in flight", aborts_seen - aborts_before));
      note($sformatf("%0d frames aborted by EGRESS_RESET", aborts_seen - aborts_before));
      check_free_cells(FREE_CELLS_RESET);

      note("frames released while the egress is held are kept, and start within 16 cycles of the clear");
      sync_bundle(6, 6);
      drain();
      for (int d = 1; d <= 10; d++) send_single(6, seq_add(next_seq[6], d), mlfr_stimulus::range(1, 30));
      control(CONTROL_ENABLE | CONTROL_EGRESS_RESET);
      egress_held = 1;
      reg_read(ADDR_STATUS, value);
      if (value[2:0] != 3'b101) fail($sformatf("STATUS reads %04x during EGRESS_RESET", value));
      send_single(6, next_seq[6], 4);
      next_seq[6] = seq_add(next_seq[6], 11);
      #(2000);
      release_hold = 1;
      control(CONTROL_ENABLE);
      t_clear = spi_last_edge;
      drain();
      t_sof = first_sof_after(6, t_clear);
      if (t_sof < 0 || cycles_between(t_clear, t_sof) > 16.0)
        fail($sformatf("first frame after EGRESS_RESET starts %0.1f core cycles after the clearing write", cycles_between(t_clear, t_sof)));

      note("EGRESS_RESET on every byte around the end of a frame, at both phases of eg_clk");
      egress_reset_phases();

      note("spi_cs_n in mid-transaction");
      reg_write(ADDR_INT_MASK, 'h0C);
      values = '{'h33};
      spi_write(ADDR_INT_MASK, values, 20);
      reg_expect(ADDR_INT_MASK, 'h0C, "INT_MASK after a write cut by spi_cs_n");
      spi_read(ADDR_BUNDLE_FRAMES + 6, 3, values, 24 + 16 + 5);
      reg_expect(ADDR_ID, 'h4D46, "ID after a read cut by spi_cs_n");
      reg_write(ADDR_INT_MASK, 0);

      note("INGRESS_RESET and EGRESS_RESET together, then rst_n on top, with spi_cs_n cut");
      background_on = 1;
      fork
        background_traffic(0, 8, 1, 100, 20);
      join_none
      #(mlfr_stimulus::real_range(4000.0, 8000.0));
      monitor_on = 0;
      control(CONTROL_ENABLE | CONTROL_INGRESS_RESET | CONTROL_EGRESS_RESET);
      background_on = 0;
      fork
        begin
          values = '{'h0001};
          spi_check_miso = 0;
          spi_write(ADDR_INT_MASK, values, 25);
          spi_check_miso = 1;
        end
        begin
          #(500);
          chip_reset(100.0);
        end
      join
      wait_until(reset_release_time + 200.0);
      reg_expect(ADDR_CONTROL, 0, "CONTROL after rst_n over both control resets");
      monitor_on = 1;
      while (ingress_busy) @(posedge in_clk);
      reg_expect(ADDR_STATUS, 1, "STATUS after rst_n over both control resets");
      reg_expect(ADDR_INT_MASK, 0, "INT_MASK after rst_n");
      configure_timing(9, 1000);
      links_to_bundles(0, 8);
      control(CONTROL_ENABLE);
      foreach (next_seq[b]) next_seq[b] = mlfr_stimulus::range(0, 4095);
      for (int b = 0; b < 8; b++) sync_bundle(b, b);
      for (int i = 0; i < 40; i++) begin
        int b;
        b = mlfr_stimulus::range(0, 7);
        send_single(b, next_seq[b], mlfr_stimulus::range(1, 80));
        next_seq[b] = seq_add(next_seq[b], 1);
      end
      drain();
      final_checks(8, 8);
    endtask

    // EGRESS_RESET set on each clk edge from the fourth-last byte of a 300-byte frame to the edge after a
    // 4-byte frame behind it. Both are released while the egress is held, and the last byte's edge is taken
    // from the 150th, after which the long frame leaves without idle cycles.
    task egress_reset_phases();
      string outcomes[6] = '{"inside the 300-byte frame", "after its last byte, the next frame not started",
                             "on the next frame's first byte", "on its second byte", "on its third byte", "after its last byte"};
      int seen[6][2];
      realtime t_clear;
      realtime t_last;
      realtime t_target;
      realtime t_set;
      realtime t_change;
      realtime t_last_rise;
      realtime t_sof;
      real clk_period;
      real restart;
      real restart_worst;
      int aborts_before;
      int aborted_bundle;
      int aborted_bytes;
      int outcome;
      int rising;
      int edges;
      foreach (seen[i, j]) seen[i][j] = 0;
      restart_worst = 0;
      for (int step = -4; step <= 9; step++) begin
        control(CONTROL_ENABLE | CONTROL_EGRESS_RESET);
        egress_reset_seen();
        egress_held = 1;
        send_single(6, next_seq[6], 300);
        next_seq[6] = seq_add(next_seq[6], 1);
        release_hold = 1;
        control(CONTROL_ENABLE);
        send_single(7, next_seq[7], 3);
        next_seq[7] = seq_add(next_seq[7], 1);
        do begin
          @(negedge eg_clk);
          #(1);
        end while (!(in_frame && current.bundle == 6 && current.data.size() >= 150));
        clk_period = clk_rise_times[$] - clk_rise_times[$ - 1];
        t_last = egress_byte_launch + (300 - current.data.size()) * 2 * clk_period;

        // CONTROL changes on the fourth clk edge after the write's last bit
        t_target = t_last + step * clk_period;
        wait_until(t_target - 3.5 * clk_period - 63 * sclk_half_ns);
        aborts_before = aborts_seen;
        control(CONTROL_ENABLE | CONTROL_EGRESS_RESET);
        t_set = spi_last_edge;
        wait_until(t_set + 4 * clk_period);
        t_change = -1;
        edges = 0;
        foreach (clk_rise_times[i])
          if (clk_rise_times[i] > t_set) begin
            edges++;
            if (edges == 4) t_change = clk_rise_times[i];
          end
        if (t_change < t_target - clk_period / 2 || t_change > t_target + clk_period / 2)
          fail($sformatf("bench: EGRESS_RESET write ends at %0.3f ns, its fourth clk edge is not at %0.3f ns", t_set, t_target));
        rising = int'((t_change - t_last) / clk_period) % 2 == 0;
        t_last_rise = rising ? t_change : t_change - clk_period;

        // the byte launched on the last eg_clk rise up to that edge is the last one, and the next rise clears
        wait_until(t_last_rise + 2.75 * clk_period);
        if ({eg_data, eg_valid, eg_sof, eg_eof, eg_err} !== 12'd0)
          fail($sformatf("egress outputs read %02x %b%b%b%b after the first eg_clk rise once EGRESS_RESET took effect at %0.3f ns",
                         eg_data, eg_valid, eg_sof, eg_eof, eg_err, t_change));
        wait_until(t_set + 30 * clk_period);
        if ({eg_data, eg_valid, eg_sof, eg_eof, eg_err} !== 12'd0)
          fail($sformatf("egress outputs read %02x %b%b%b%b while EGRESS_RESET is set", eg_data, eg_valid, eg_sof, eg_eof, eg_err));
        egress_reset_seen();
        egress_held = 1;
        aborted_bundle = -1;
        aborted_bytes = 0;
        if (aborts_seen != aborts_before) begin
          aborted_bundle = current.bundle;
          aborted_bytes = current.data.size();
          if (egress_byte_launch < t_last_rise - 0.1 || egress_byte_launch > t_last_rise + 0.1)
            fail($sformatf("frame of bundle %0d cut by EGRESS_RESET at %0.3f ns ends with a byte launched at %0.3f ns, not on the last eg_clk rise at %0.3f ns",
                           current.bundle, t_change, egress_byte_launch, t_last_rise));
        end else if (egress_byte_launch > t_last_rise + 0.1) begin
          fail($sformatf("byte launched at %0.3f ns, after EGRESS_RESET took effect at %0.3f ns", egress_byte_launch, t_change));
        end
        release_hold = 1;
        control(CONTROL_ENABLE);
        t_clear = spi_last_edge;
        drain();

        // a frame not started before the reset leaves whole after it
        t_sof = first_sof_after(7, t_clear);
        if (aborted_bundle == 6 || (aborted_bundle < 0 && t_sof > 0)) begin
          restart = cycles_between(t_clear, t_sof);
          if (restart > restart_worst) restart_worst = restart;
          if (t_sof < 0 || restart > 16.0) fail($sformatf("frame held by EGRESS_RESET starts %0.1f core cycles after the clearing write", restart));
        end
        if (aborted_bundle == 6) outcome = 0;
        else if (aborted_bundle == 7) outcome = 2 + (aborted_bytes < 3 ? aborted_bytes : 3);
        else outcome = t_sof > 0 ? 1 : 5;
        seen[outcome][rising]++;
        model.count_lo[ADDR_EGRESS_ABORTS] = aborts_seen;
        model.count_hi[ADDR_EGRESS_ABORTS] = aborts_seen;
        check_counters(ADDR_EGRESS_ABORTS, 1, "EGRESS_ABORTS");
        check_counters(ADDR_BUNDLE_FRAMES + 6, 2, "BUNDLE_FRAMES");
      end
      foreach (seen[i, j])
        if (seen[i][j] == 0) fail($sformatf("bench: no EGRESS_RESET %s on a clk edge on which eg_clk %s", outcomes[i], j ? "rises" : "falls"));
      note($sformatf("held frames restart at most %0.1f core cycles after the clearing write", restart_worst));
    endtask

    // resets stepped across the transfers between clocks, from random states
    task restart_after_reset(int link_count);
      wait_until(reset_release_time + 200.0);
      reg_expect(ADDR_INT_MASK, 0, "INT_MASK in the first access after rst_n");
      monitor_on = 1;
      configure_timing(9, 1000);
      links_to_bundles(0, link_count);
      control(CONTROL_ENABLE);
      foreach (next_seq[b]) next_seq[b] = mlfr_stimulus::range(0, 4095);
    endtask

    task test_reset_steps();
      int value;
      int values[$];
      int pattern;
      int runts;
      bring_up(8, 9, 1000);

      note("rst_n stepped across a FIFO write, from random traffic and clock phases");
      for (int trial = 0; trial < 10; trial++) begin
        in_stretch_ns = mlfr_stimulus::real_range(0.0, 19.0);
        background_on = 1;
        fork
          background_traffic(0, 8, 1, 60, 40);
        join_none
        #(mlfr_stimulus::real_range(2000.0, 6000.0));
        @(posedge in_clk);
        #(0.3 + trial * 2.0);
        background_on = 0;
        chip_reset(100.0 + mlfr_stimulus::real_range(0.0, 2.0) * (trial % 2));
        restart_after_reset(3);
        while (ingress_busy) @(posedge in_clk);
        if (trial % 2 == 0) check_free_cells(FREE_CELLS_RESET);
        else reg_expect(ADDR_FIFO_HIGH_WATER, 0, "FIFO_HIGH_WATER after rst_n");
        for (int b = 0; b < 3; b++) begin
          sync_bundle(b, b);
          send_single(b, next_seq[b], mlfr_stimulus::range(1, 30));
          next_seq[b] = seq_add(next_seq[b], 1);
        end
        drain();
      end

      note("the first ingress byte on the fourth in_clk edge after rst_n rises, waiting in the FIFO");
      chip_reset(100.0);
      begin
        byte_queue_t frame;
        int edges;
        edges = 0;
        while (edges < 3) begin
          @(posedge in_clk);
          if ($realtime > reset_release_time) edges++;
        end
        #(in_hold_ns);
        ingress_slot = $realtime;
        frame = mlfr_stimulus::data_frame(0, 1, 1, 1, 17);
        ingress_send(frame);
      end
      restart_after_reset(8);
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      if (value < 1 || value > 20) fail($sformatf("FIFO_HIGH_WATER reads %0d after a frame sent on the fourth in_clk edge after rst_n", value));
      check_counters(ADDR_LINK_FRAGMENTS, 1, "LINK_FRAGMENTS with ENABLE clear");

      note("rst_n stepped across the hand-off of a SPI write");
      for (int trial = 0; trial < 4; trial++) begin
        fork
          reg_write(ADDR_INT_MASK, 'h3F);
          begin
            #(5);
            while (spi_edge_times.size() < 32) #(1);
            #(trial * 4.0);
            chip_reset(100.0);
          end
        join
        restart_after_reset(8);
        reg_expect(ADDR_ID, 'h4D46, "ID after rst_n across a SPI write");
      end

      note("spi_cs_n rising at each point of the hand-off after the last data bit");
      for (int trial = 0; trial < 8; trial++) begin
        pattern = mlfr_stimulus::range(1, 'h3E);
        values = '{pattern};
        spi_write(ADDR_INT_MASK, values, 32, 0.5 + trial * 3.0);
        reg_expect(ADDR_INT_MASK, pattern, $sformatf("INT_MASK with spi_cs_n rising %0.1f ns after the last bit", 0.5 + trial * 3.0));
        values = '{pattern ^ 'h3F};
        spi_write(ADDR_INT_MASK, values, 31, 0.5 + trial * 3.0);
        reg_expect(ADDR_INT_MASK, pattern, "INT_MASK after a write cut before its last bit");
      end

      note("INGRESS_RESET stepped across one in_clk cycle");
      reg_read(ADDR_RUNT_FRAMES, runts);
      for (int trial = 0; trial < 8; trial++) ingress_reset_trial(2 * (trial % 4), 0, 64 + trial, trial * 2.5);
      check_runts(runts, "in the 8 stepped trials");

      note("INGRESS_RESET cleared at 8 in_clk phases and 4 clk phases against the write's last bit");
      for (int point = 0; point < 32; point++) begin
        control(CONTROL_ENABLE | CONTROL_INGRESS_RESET);
        release_ingress_at(point % 8, 0.2 + (point % 8) * 2.5, 0.2 + (point / 8) * (period_ns - 0.4) / 3.0);
        drain();
      end
      check_runts(runts, "at the 32 phases");

      note("EGRESS_RESET stepped across the egress clock");
      for (int trial = 0; trial < 4; trial++) begin
        realtime t_set;
        sync_bundle(6, 6);
        drain();
        for (int d = 1; d <= 2; d++) send_single(6, seq_add(next_seq[6], d), 100);
        send_single(6, next_seq[6], 1);
        next_seq[6] = seq_add(next_seq[6], 3);
        while (!in_frame) @(negedge eg_clk);
        @(posedge eg_clk);
        #(200 + trial * period_ns * 2.0 / 8.0);
        control(CONTROL_ENABLE | CONTROL_EGRESS_RESET);
        t_set = spi_last_edge;
        wait_until(t_set + 30 * period_ns);
        egress_reset_seen();
        egress_held = 1;
        release_hold = 1;
        control(CONTROL_ENABLE);
        drain();
      end

      note("everything at once, at minimum lengths");
      background_on = 1;
      fork
        background_traffic(0, 8, 1, 120, 30);
      join_none
      #(mlfr_stimulus::real_range(3000.0, 5000.0));
      monitor_on = 0;
      control(CONTROL_ENABLE | CONTROL_INGRESS_RESET | CONTROL_EGRESS_RESET);
      control(CONTROL_ENABLE);
      stop_background();
      chip_reset(100.0);
      restart_after_reset(8);
      for (int b = 0; b < 8; b++) sync_bundle(b, b);
      drain();
      final_checks(8, 8);
    endtask

    // review cases: skew after idle, errored earlier fragment, link as the egress ends,
    // stale next pointer, sixteen drains back to back, timer expiry around a fragment;
    // then the counterexamples of the reorder models (Reorder model cases)
    task test_cases();
      int x;
      int value;
      int held;
      int stored[BUNDLES];
      realtime t_trigger;
      realtime t_timeout;
      int lengths[4][2] = '{'{1, 1}, '{64, 64}, '{65, 1}, '{1, 130}};
      realtime t_sof;
      realtime t_target;
      real late;
      bring_up(32, 9, 20);
      late = model.timeout_late_ns();

      note("(a) fragment 101 before 100 after an idle period longer than the timeout");
      for (int round = 0; round < 2; round++) begin
        sync_bundle(0, 0);
        drain();
        #(2 * late + mlfr_stimulus::real_range(0.0, 1000.0));
        x = next_seq[0];
        send_single(0, seq_add(x, 1), 3);
        #(mlfr_stimulus::real_range(0.0, late / 3));
        send_single(0, x, 3);
        next_seq[0] = seq_add(x, 2);
        drain();
      end

      note("(b) an errored earlier fragment makes the frame errored");
      x = next_seq[1];
      sync_bundle(1, 1, x);
      x = seq_add(x, 1);
      send_data(1, x, 1, 0, 8, 1);
      send_data(1, seq_add(x, 1), 0, 1, 8);
      send_data(1, seq_add(x, 3), 0, 1, 8);
      send_data(1, seq_add(x, 2), 1, 0, 8, 1);
      next_seq[1] = seq_add(x, 4);
      drain();

      note("(c) the next frame's first fragment arrives as the previous frame's last byte leaves");
      reg_write(ADDR_REORDER_TIMEOUT, 1000);
      sync_bundle(2, 2);
      drain();
      for (int trial = 0; trial < 10; trial++) begin
        int length;
        x = next_seq[2];
        length = mlfr_stimulus::range(100, 180);
        send_single(2, seq_add(x, 1), length);
        send_single(2, x, 1);
        t_sof = last_t_header;
        while (count_sof_after(2, t_sof) < 2) @(negedge eg_clk);
        t_sof = nth_sof_after(2, t_sof, 1);
        t_target = t_sof + 2 * period_ns * (length + 1) - 12 * period_ns + (trial - 5) * 5 * period_ns;
        wait_until(t_target - 70.0);
        if (trial % 2 == 0) send_single(2, seq_add(x, 2), mlfr_stimulus::range(1, 8));
        else begin
          send_data(2, seq_add(x, 2), 1, 0, mlfr_stimulus::range(1, 8));
          send_data(2, seq_add(x, 3), 0, 1, mlfr_stimulus::range(1, 8));
        end
        next_seq[2] = seq_add(x, trial % 2 == 0 ? 3 : 4);
        drain();
      end
      check_free_cells(FREE_CELLS_RESET);

      note("(d) a B fragment completes 10 to 12 while a one-byte frame is stored behind them");
      sync_bundle(3, 3);
      drain();
      for (int trial = 0; trial < 4; trial++) begin
        x = next_seq[3];
        send_data(3, seq_add(x, 1), 0, 0, lengths[trial % 4][0]);
        send_data(3, seq_add(x, 2), 0, 1, lengths[trial % 4][1]);
        send_single(3, seq_add(x, 3), 1);
        send_data(3, x, 1, 0, trial < 2 ? 1 : 100);
        next_seq[3] = seq_add(x, 4);
        drain();
      end
      check_free_cells(FREE_CELLS_RESET);

      note("(e) sixteen bundles of stored single-cell fragments, their missing ones back to back");
      reg_write(ADDR_FIFO_HIGH_WATER, 0);
      for (int b = 8; b < 24; b++) sync_bundle(b, b);
      drain();
      for (int d = 1; d <= 26; d++)
        for (int b = 8; b < 24; b++) send_single(b, seq_add(next_seq[b], d), mlfr_stimulus::range(1, 2));
      model.lag_ns = 6000.0;
      for (int b = 8; b < 24; b++) send_single(b, next_seq[b], 1);
      for (int i = 0; i < 150; i++) begin
        int b;
        b = 24 + i % 8;
        send_single(b, next_seq[b], 1);
        next_seq[b] = seq_add(next_seq[b], 1);
      end
      for (int b = 8; b < 24; b++) next_seq[b] = seq_add(next_seq[b], 27);
      drain();
      model.lag_ns = 600.0;
      reg_read(ADDR_FIFO_HIGH_WATER, value);
      $display("FIGURE drain_fifo_high_water_bytes %0d", value);
      reg_expect(ADDR_FIFO_OVERFLOWS, 0, "FIFO_OVERFLOWS after sixteen drains");
      check_free_cells(FREE_CELLS_RESET);

      note("timer expiry in each part of a same-bundle fragment and of a drain");
      reg_write(ADDR_REORDER_TIMEOUT, 30);
      late = model.timeout_late_ns();
      model.race_ok = 1;
      sync_bundle(4, 4);
      drain();
      for (int trial = 0; trial < 14; trial++) begin
        int stored;
        realtime t_first;
        x = next_seq[4];
        stored = trial < 10 ? 1 : 12;
        send_single(4, seq_add(x, 1), 1);
        t_first = last_t_header;
        for (int d = 2; d <= stored; d++) send_single(4, seq_add(x, d), 1);
        wait_until(t_first + model.timeout_early_ns() - 150.0 + (trial % 10) * 10 * period_ns - 70.0);
        send_single(4, x, 1);
        drain();
        while (!safe_to_send(4, $realtime + 300.0)) #(200);
        send_single(4, seq_add(x, stored + 1), 1);
        next_seq[4] = seq_add(x, stored + 2);
        drain();
      end
      model.race_ok = 0;

      note("(f) an open fragment of 400 bytes freed by a timeout while it arrives");
      settle();
      configure_timing(0, 20);
      sync_bundle(5, 5);
      drain();
      send_data(5, next_seq[5], 1, 0, 400);
      next_seq[5] = seq_add(next_seq[5], 1);
      settle();
      check_counters(ADDR_BUNDLE_DROPS + 5, 1, "BUNDLE_DROPS after an open fragment timed out");
      check_counters(ADDR_BUNDLE_TIMEOUTS + 5, 1, "BUNDLE_TIMEOUTS after an open fragment timed out");
      check_free_cells(FREE_CELLS_RESET);

      note("(g) a frame of 10 bytes linked while a frame of 200 bytes is on the egress, in order and drained");
      settle();
      configure_timing(9, 1200);
      for (int trial = 0; trial < 8; trial++) begin
        x = next_seq[0];
        if (trial < 4) begin
          send_single(0, x, 200);
          wait_ns(trial * 40.0);
          send_single(0, seq_add(x, 1), 10);
          next_seq[0] = seq_add(x, 2);
        end else begin
          send_single(0, seq_add(x, 1), 200);
          send_single(0, x, 1);
          wait_ns((trial - 4) * 1000.0);
          send_single(0, seq_add(x, 2), 10);
          next_seq[0] = seq_add(x, 3);
        end
        drain();
        check_free_cells(FREE_CELLS_RESET);
      end

      note("(h) a duplicate's head cell allocated to the next fragment, with eight cells free");
      held = 0;
      for (int d = 1; d <= 30; d++)
        for (int b = 8; b < 24; b++)
          if (held < FREE_CELLS_RESET - 8) begin
            send_single(b, seq_add(next_seq[b], d), 1);
            stored[b] = d;
            held++;
          end
      drain();
      check_free_cells(8);
      for (int trial = 0; trial < 8; trial++) begin
        x = next_seq[1];
        send_single(1, x, mlfr_stimulus::range(1, 8));
        send_single(1, seq_add(x, 1), mlfr_stimulus::range(1, 8));
        send_single(1, x, mlfr_stimulus::range(1, 8));
        repeat (trial) @(posedge in_clk);
        send_single(1, seq_add(x, 2), mlfr_stimulus::range(129, 192));
        send_single(1, seq_add(x, 3), mlfr_stimulus::range(1, 8));
        next_seq[1] = seq_add(x, 4);
        drain();
      end
      check_counters(ADDR_BUNDLE_DROPS + 1, 1, "BUNDLE_DROPS after eight duplicates");
      settle();
      check_free_cells(FREE_CELLS_RESET);
      for (int b = 8; b < 24; b++) next_seq[b] = seq_add(next_seq[b], stored[b] + 1);

      note("(i) fragment 19 on a second link taken in order after a timeout that finds nothing stored");
      settle();
      configure_timing(0, 20);
      reg_write(ADDR_LINK_CONFIG + 7, 'h8006);
      for (int round = 0; round < 2; round++) begin
        send_single(6, 20, 3);
        send_single(6, 21, 3);
        if (round == 0) send_single(7, 21, 3);
        else send_data(6, 22, 1, 0, 3);
        settle();
        send_single(7, 19, 3);
        drain();
      end
      next_seq[6] = 20;
      check_counters(ADDR_BUNDLE_TIMEOUTS + 6, 1, "BUNDLE_TIMEOUTS after two hunts");
      check_free_cells(FREE_CELLS_RESET);

      note("(j) a run of 28 stored frames drained behind a long frame, the timeout counted from the run's trigger");
      settle();
      configure_timing(0, 2000);
      reg_write(ADDR_INT_STATUS, 'h3F);
      reg_write(ADDR_INT_MASK, INT_TIMEOUT);
      x = next_seq[3];
      send_single(3, seq_add(x, 1), 600);
      send_single(3, x, 1);
      next_seq[3] = seq_add(x, 2);
      x = next_seq[2];
      for (int d = 1; d <= 28; d++) send_single(2, seq_add(x, d), 1);
      send_data(2, seq_add(x, 29), 1, 0, 1);
      if (irq_n !== 1'b1) fail("irq_n low before the run's trigger arrives");
      send_single(2, x, 1);
      t_trigger = last_t_header;
      next_seq[2] = seq_add(x, 30);
      t_target = t_trigger + model.lag_ns + model.timeout_late_ns();
      while (irq_n !== 1'b0 && $realtime < t_target + 20000.0) #(1);
      t_timeout = $realtime;
      if (irq_n !== 1'b0) fail($sformatf("no timeout of bundle 2 within %0.1f core cycles of the run's trigger", cycles_between(t_trigger, t_timeout)));
      else begin
        $display("FIGURE run_timeout_cycles %0.1f", cycles_between(t_trigger, t_timeout));
        if (t_timeout > t_target)
          fail($sformatf("bundle 2 times out %0.1f core cycles after the run's trigger arrived, later than %0.1f", cycles_between(t_trigger, t_timeout), cycles_between(t_trigger, t_target)));
        if (t_timeout < t_trigger + model.timeout_early_ns())
          fail($sformatf("bundle 2 times out %0.1f core cycles after the run's trigger arrived, before its timer reached REORDER_TIMEOUT", cycles_between(t_trigger, t_timeout)));
      end
      drain();
      settle();
      reg_write(ADDR_INT_MASK, 0);
      check_counters(ADDR_BUNDLE_DROPS + 2, 1, "BUNDLE_DROPS after the run");
      check_counters(ADDR_BUNDLE_TIMEOUTS + 2, 1, "BUNDLE_TIMEOUTS after the run");
      check_free_cells(FREE_CELLS_RESET);

      note("(k) frames of fragments of 10 to 12 cells timed out while they arrive, at one to four in_clk cycles a byte");
      settle();
      configure_timing(0, 3);
      for (int spacing = 0; spacing < 4; spacing++) begin
        x = next_seq[4];
        send_data(4, x, 1, 0, mlfr_stimulus::range(577, 768), 0, spacing);
        send_data(4, seq_add(x, 1), 0, 1, mlfr_stimulus::range(577, 768));
        send_single(4, seq_add(x, 2), mlfr_stimulus::range(129, 256));
        next_seq[4] = seq_add(x, 3);
        drain();
        check_free_cells(FREE_CELLS_RESET);
      end

      // The reorder joins a fragment that completes a stored frame to that frame about nine cycles after its header,
      // which is when a fragment of four bytes closes. The join is then written into the closed row as the egress
      // asks for that row, so the fragment's only word is read ahead of its row and must be held until the row comes.
      note("(l) a stored frame released by a fragment of four bytes whose join comes as it closes, at 8 in_clk phases");
      settle();
      configure_timing(9, 1000);
      sync_bundle(5, 5);
      drain();
      for (int trial = 0; trial < 8; trial++) begin
        x = next_seq[5];
        send_single(5, seq_add(x, 1), 1);
        send_single(5, x, 4);
        next_seq[5] = seq_add(x, 2);
        drain();
        repeat (trial) @(posedge in_clk);
      end
      check_free_cells(FREE_CELLS_RESET);
      final_checks(32, 32);
    endtask

    // random traffic of every kind with the link integrity protocol running
    task test_mixed();
      int b;
      int l;
      int kind;
      int pending[BUNDLES][$];
      int count;
      int values[$];
      bring_up(16, 9, 40, 98, CONTROL_ENABLE | CONTROL_LIP_ENABLE, 2);
      for (l = 0; l < 16; l++) send_lip(l, MSG_ADD_LINK, mlfr_stimulus::next());
      gap_percent = 10;
      for (b = 0; b < 8; b++) sync_bundle(b, 2 * b);
      drain();

      for (int step = 0; step < 150; step++) begin
        b = mlfr_stimulus::range(0, 7);
        l = 2 * b + mlfr_stimulus::range(0, 1);
        kind = mlfr_stimulus::range(0, 99);
        if (kind < 4) begin
          send_lip(l, mlfr_stimulus::range(0, 1) ? MSG_HELLO : MSG_ADD_LINK, mlfr_stimulus::next(), mlfr_stimulus::range(0, 3));
        end else if (kind < 6) begin
          byte_queue_t frame;
          frame = mlfr_stimulus::data_frame(l, 0, 1, 1, 0);
          while (frame.size() > mlfr_stimulus::range(1, 3)) void'(frame.pop_back());
          send_raw(frame, mlfr_stimulus::range(0, 1));
        end else if (kind < 7) begin
          byte_queue_t frame;
          frame = mlfr_stimulus::data_frame(l, 0, 1, 1, mlfr_stimulus::range(1, 9));
          frame[0] = mlfr_stimulus::range(0, 1) ? 'h80 | l : 64 + mlfr_stimulus::range(0, 63);
          if (frame[0] < links) frame[0] = 'h40;
          send_raw(frame);
        end else if (!safe_to_send(b, $realtime + 300.0)) begin
          send_lip(l, MSG_HELLO, mlfr_stimulus::next());
        end else if (pending[b].size() == 0) begin
          int k;
          int n;
          n = mlfr_stimulus::range(1, 6);
          count = 0;
          while (count < n) begin
            k = mlfr_stimulus::range(1, 3);
            if (count + k > n) k = n - count;
            for (int j = 0; j < k; j++) pending[b].push_back(seq_add(next_seq[b], count + j) | (j == 0) << 12 | (j == k - 1) << 13);
            count += k;
          end
          next_seq[b] = seq_add(next_seq[b], n);
          for (int i = pending[b].size() - 1; i > 0; i--) begin
            int swap;
            int item;
            swap = mlfr_stimulus::range(0, i);
            item = pending[b][i];
            pending[b][i] = pending[b][swap];
            pending[b][swap] = item;
          end
          if (mlfr_stimulus::range(0, 9) == 0) void'(pending[b].pop_back());
        end else begin
          int item;
          if (model.may_hunt_by(b, $realtime + 4000.0)) send_single(l, model.bundle_state[b].expected, 2);
          item = pending[b].pop_front();
          send_data(l, item & 'hFFF, item >> 12 & 1, item >> 13 & 1, mlfr_stimulus::range(1, 150), mlfr_stimulus::range(0, 29) == 0);
          if (mlfr_stimulus::range(0, 19) == 0 && safe_to_send(b, $realtime + 300.0) && !model.may_hunt_by(b, $realtime + 4000.0)) send_data(l, item & 'hFFF, item >> 12 & 1, item >> 13 & 1, mlfr_stimulus::range(1, 10));
        end
        if (step % 100 == 50) begin
          spi_read(ADDR_BUNDLE_FRAMES, 8, values);
          reg_write(ADDR_INT_STATUS, mlfr_stimulus::range(0, 'h3F));
          model.int_maybe = 'h3F;
        end
      end
      gap_percent = 0;
      foreach (pending[i]) while (pending[i].size() != 0) begin
        int item;
        while (!safe_to_send(i, $realtime + 300.0)) #(500);
        item = pending[i].pop_front();
        send_data(2 * i, item & 'hFFF, item >> 12 & 1, item >> 13 & 1, 2);
      end
      final_checks(16, 8);
    endtask
  endclass

  bench run;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.573;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    foreach (test_name[i]) random_state = random_state * 31 + test_name[i];
    mlfr_stimulus::seed(random_state);
    in_half_ns = 10.0;
    in_stretch_ns = 0;
    sclk_half_ns = 20.0;
    in_hold_ns = in_half_ns;
    clk_phase_ns = mlfr_stimulus::real_range(0.3, period_ns - 0.3);
    in_phase_ns = mlfr_stimulus::real_range(0.7, 19.3);
    watchdog_ns = 1500000.0;
    errors = 0;
    cycles = 0;
    monitor_on = 0;
    in_frame = 0;
    reset_epoch = 0;
    frame_epoch = 0;
    egress_held = 0;
    check_round_robin = 0;
    check_ack_first = 1;
    aborts_seen = 0;
    last_eg_rise = 0;
    previous_eg_rise = 0;
    eg_period_errors = 0;
    swallow = 0;
    foreach (bundle_sof_time[b]) bundle_sof_time[b] = 0;
    links = 64;
    reset_release_time = 0;
    reset_request = 0;
    spi_gap_ns = 40.0;
    ingress_ticket = 0;
    ingress_serving = 0;
    ingress_busy = 0;
    ingress_start = 0;
    ingress_slot = -1;
    open_frame_live = 0;
    gap_percent = 0;
    spi_ticket = 0;
    spi_serving = 0;
    spi_rise_time = 0;
    spi_check_miso = 1;
    release_hold = 0;
    spi_request = 0;
    ingress_request = 0;
    model = new(links, period_ns);
    run = new();

    fork
      core_clock();
      ingress_clock();
      run.model_clock();
      ingress_driver();
      spi_master();
      reset_driver();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    join_none

    run.run_test();
    finish_run();
  end

  task automatic finish_run();
    foreach (model.messages[i]) if (i < 40) $display("ERROR: %s", model.messages[i]);
    errors += model.error_count;
    if (model.gap_frames != 0) begin
      $display("ERROR: %0d frames with idle cycles although their fragments were all stored", model.gap_frames);
      errors++;
    end
    model.messages.delete();
    model.error_count = 0;
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

endmodule
