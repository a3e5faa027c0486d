module mlfr_reorder (
    input  wire        clock,
    input  wire        reset_n,
    output reg         ready,
    input  wire        tick,
    input  wire [14:0] reorder_timeout,
    input  wire        event_valid,
    output wire        event_ready,
    input  wire [4:0]  event_bundle,
    input  wire [11:0] event_sequence,
    input  wire        event_begin,
    input  wire        event_end,
    input  wire [8:0]  event_head,
    input  wire        close_valid,
    input  wire [8:0]  close_head,
    input  wire [8:0]  close_tail,
    input  wire        close_single,
    input  wire        close_error,
    output wire        command_valid,
    input  wire        command_ready,
    output wire [2:0]  command_kind,
    output wire [8:0]  command_first,
    output wire [8:0]  command_second,
    input  wire        tail_valid,
    input  wire [8:0]  tail_cell,
    input  wire        tail_single,
    output reg         release_valid,
    output reg  [4:0]  release_bundle,
    output reg  [5:0]  release_count,
    output reg         bundle_drop,
    output reg  [4:0]  bundle_drop_index,
    output reg  [5:0]  bundle_drop_count,
    output reg         bundle_timeout,
    output reg  [4:0]  bundle_timeout_index
);

    localparam OP_EVENT   = 3'd1;
    localparam OP_DRAIN   = 3'd2;
    localparam OP_TIMEOUT = 3'd3;
    localparam OP_RESTART = 3'd4;

    localparam KIND_JOIN      = 3'd0;
    localparam KIND_READ_TAIL = 3'd1;
    localparam KIND_FREE      = 3'd3;
    localparam KIND_DISCARD   = 3'd4;
    localparam KIND_DROP_CELL = 3'd5;
    localparam KIND_DROP      = 3'd6;

    localparam QUEUE_DEPTH = 4'd8;

    integer i;
    integer k;
    integer m;

    // lowest set bit of a 32-bit vector, 32 when none
    function [5:0] first_one;
        input [31:0] value;
        reg   [15:0] half;
        reg   [7:0]  quarter;
        reg   [3:0]  eighth;
        reg   [1:0]  pair;
        begin
            first_one[4] = (value[15:0] == 16'd0);
            half = first_one[4] ? value[31:16] : value[15:0];
            first_one[3] = (half[7:0] == 8'd0);
            quarter = first_one[3] ? half[15:8] : half[7:0];
            first_one[2] = (quarter[3:0] == 4'd0);
            eighth = first_one[2] ? quarter[7:4] : quarter[3:0];
            first_one[1] = (eighth[1:0] == 2'd0);
            pair = first_one[1] ? eighth[3:2] : eighth[1:0];
            first_one[0] = !pair[0];
            first_one[5] = (value == 32'd0);
            if (first_one[5]) begin
                first_one[4:0] = 5'd0;
            end
        end
    endfunction

    // look-ahead over the run from bit 0: bit 1 when its first fragment with B or E has B, bit 0 when it has E and not B
    function [1:0] look_ahead;
        input [31:0] stored;
        input [31:0] ends;
        input [31:0] begins;
        reg   [31:0] plain;
        reg   [31:0] first_begin;
        reg   [31:0] first_end;
        integer      span;
        integer      n;
        begin
            plain = stored & ~ends & ~begins;
            first_begin = stored & begins;
            first_end = stored & ends & ~begins;
            // pairs of neighbouring spans are merged, the lower one deciding unless it is all plain
            for (span = 1; span < 32; span = span * 2) begin
                for (n = 0; n < 32; n = n + 2 * span) begin
                    first_begin[n] = plain[n] ? first_begin[n + span] : first_begin[n];
                    first_end[n] = plain[n] ? first_end[n + span] : first_end[n];
                    plain[n] = plain[n] && plain[n + span];
                end
            end
            look_ahead = {first_begin[0], first_end[0]};
        end
    endfunction

    // time base
    reg  [15:0] now;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            now <= 16'd0;
        end else if (tick) begin
            now <= now + 16'd1;
        end
    end

    // row initialization
    reg  [4:0]  init_bundle;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            init_bundle <= 5'd0;
            ready <= 1'b0;
        end else if (!ready) begin
            init_bundle <= init_bundle + 5'd1;
            if (init_bundle == 5'd31) begin
                ready <= 1'b1;
            end
        end
    end

    // a hunting row whose released tail is the bundle's sentinel cell
    wire [63:0] init_row = {3'd0, 1'b0, 4'd0, init_bundle, 1'b0, 9'd0, 9'd0, 1'b0, 1'b0, 1'b0, 1'b1, 16'd0, 12'd0};

    // per-bundle masks and counts, relative to the expected sequence number
    reg  [31:0] stored_mask [0:31];
    reg  [31:0] end_mask [0:31];
    reg  [31:0] begin_mask [0:31];
    reg  [8:0]  frame_count [0:31];
    reg  [31:0] resolved;
    reg  [8:0]  resolved_tail [0:31];
    reg  [31:0] long_frame;
    reg  [31:0] stored_any;

    wire [31:0] ready_vector;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : ready_bits
            assign ready_vector[g] = stored_mask[g][0];
        end
    endgenerate

    // bundle state memory
    wire        row_enable;
    wire        row_write;
    wire [5:0]  row_address;
    wire [63:0] row_write_data;
    wire [63:0] row_read_data;

    mlfr_sram_64x64 u_state (
        .clock      (clock),
        .enable     (row_enable),
        .write      (row_write),
        .address    (row_address),
        .write_data (row_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (row_read_data)
    );

    // window memories, even and odd slots
    wire        even_enable;
    wire        even_write;
    wire [8:0]  even_address;
    wire [15:0] even_write_data;
    wire [15:0] even_write_mask;
    wire [15:0] even_read_data;
    wire        odd_enable;
    wire        odd_write;
    wire [8:0]  odd_address;
    wire [15:0] odd_write_data;
    wire [15:0] odd_write_mask;
    wire [15:0] odd_read_data;

    mlfr_sram_512x16 u_window_even (
        .clock      (clock),
        .enable     (even_enable),
        .write      (even_write),
        .address    (even_address),
        .write_data (even_write_data),
        .write_mask (even_write_mask),
        .read_data  (even_read_data)
    );

    mlfr_sram_512x16 u_window_odd (
        .clock      (clock),
        .enable     (odd_enable),
        .write      (odd_write),
        .address    (odd_address),
        .write_data (odd_write_data),
        .write_mask (odd_write_mask),
        .read_data  (odd_read_data)
    );

    // pipeline registers
    reg         s3_valid;
    reg  [2:0]  s3_op;
    reg  [4:0]  s3_bundle;
    reg         s3_reads;
    reg         s3_long;
    reg  [11:0] s3_sequence;
    reg         s3_begin;
    reg         s3_end;
    reg  [8:0]  s3_head;
    reg  [8:0]  s3_ref_cell;
    reg         s3_ref_open;
    reg  [4:0]  s3_pointer;

    reg         s4_valid;
    reg  [2:0]  s4_op;
    reg  [4:0]  s4_bundle;
    reg         s4_long;
    reg  [63:0] s4_row;
    reg  [31:0] s4_stored;
    reg  [31:0] s4_ends;
    reg  [31:0] s4_begins;
    reg         s4_begin_first;
    reg         s4_end_first;
    reg  [8:0]  s4_count;
    reg         s4_resolved;
    reg  [8:0]  s4_resolved_tail;
    reg  [11:0] s4_sequence;
    reg         s4_begin;
    reg         s4_end;
    reg  [8:0]  s4_head;
    reg  [8:0]  s4_ref_cell;
    reg         s4_ref_open;
    reg  [4:0]  s4_pointer;

    reg         s5_valid;
    reg  [4:0]  s5_bundle;
    reg  [63:0] s5_row;
    reg         s5_dirty;
    reg         s5_long;

    reg         s6_valid;
    reg  [4:0]  s6_bundle;
    reg  [63:0] s6_row;

    // open fragment record, the fragment of the latest accepted event while it is open
    reg         record_valid;
    reg  [8:0]  record_head;
    reg  [4:0]  record_bundle;
    reg         record_stored;
    reg  [4:0]  record_slot;
    reg         record_framed;
    reg         record_successor_valid;
    reg  [8:0]  record_successor;

    reg         last_close_valid;
    reg  [8:0]  last_close_head;
    reg  [8:0]  last_close_tail;

    reg         presented_closed;
    reg  [8:0]  presented_tail;
    reg  [8:0]  accepted_head;

    // a close belongs to the presented event when it names that event's head cell, and otherwise to the latest
    // accepted event: a fragment cut by in_sof can close while the next fragment's event is presented
    wire        close_presented = close_valid && event_valid && (close_head == event_head);
    wire        close_now = close_valid && !close_presented;
    wire        close_record = close_now && record_valid;

    // update stage
    reg  [63:0] next_row;
    reg  [31:0] next_stored;
    reg  [31:0] next_ends;
    reg  [31:0] next_begins;
    reg  [8:0]  next_count;
    reg         next_resolved;
    reg         op_release;
    reg  [9:0]  op_drops;
    reg         op_timeout;
    reg         op_store;
    reg         op_arm;
    reg  [5:0]  op_run;
    reg         op_own_open;
    reg         op_framed;
    reg         op_frame_continues;
    reg         command_a_valid;
    reg  [2:0]  command_a_kind;
    reg  [8:0]  command_a_first;
    reg  [8:0]  command_a_second;
    reg         command_a_open;
    reg         command_b_valid;
    reg  [2:0]  command_b_kind;
    reg  [8:0]  command_b_first;
    reg  [8:0]  command_b_second;
    reg         command_b_open;

    wire [11:0] row_expected = s4_row[11:0];
    wire [15:0] row_time = s4_row[27:12];
    wire        row_hunting = s4_row[28];
    wire        row_in_frame = s4_row[29];
    wire        row_drop_pending = s4_row[30];
    wire        row_linked = s4_row[31];
    wire [8:0]  row_frame_head = s4_row[40:32];

    // a reference left open by a fragment that has since closed takes its tail
    wire        fix_now = close_record && (record_bundle == s4_bundle);
    wire        fix_valid = fix_now || s4_resolved;
    wire [8:0]  fix_tail = fix_now ? close_tail : s4_resolved_tail;
    wire        frame_tail_open = s4_row[50] && !fix_valid;
    wire [8:0]  frame_tail = (s4_row[50] && fix_valid) ? fix_tail : s4_row[49:41];
    wire        released_open = s4_row[60] && !fix_valid;
    wire [8:0]  released = (s4_row[60] && fix_valid) ? fix_tail : s4_row[59:51];

    wire        own_closing = s4_ref_open && close_now && (close_head == s4_ref_cell);
    wire        own_open = s4_ref_open && !own_closing;
    wire [8:0]  own_cell = own_closing ? close_tail : s4_ref_cell;
    wire        own_single = !own_open && (own_cell == s4_head);

    // a dropped fragment that has closed is returned by head and tail without a walk
    wire [2:0]  drop_kind = own_open ? KIND_DISCARD : own_single ? KIND_DROP_CELL : KIND_DROP;

    // sequence check, the borrow out of bits 4:0 choosing between two compares of bits 11:5
    wire [11:0] expected_now = row_hunting ? s4_sequence : row_expected;
    wire [5:0]  distance_low = {1'b0, s4_sequence[4:0]} - {1'b0, row_expected[4:0]};
    wire        sequence_equal = (s4_sequence == row_expected);
    wire        upper_equal = (s4_sequence[11:5] == row_expected[11:5]);
    wire        upper_next = (s4_sequence[11:5] == row_expected[11:5] + 7'd1);
    wire        distance_zero = row_hunting || sequence_equal;
    wire        distance_window = !row_hunting && !sequence_equal && (distance_low[5] ? upper_next : upper_equal);
    wire        slot_taken = s4_stored[distance_low[4:0]];

    wire        any_stored = (s4_stored != 32'd0);
    wire        pending = row_in_frame || row_drop_pending || any_stored;
    wire [15:0] elapsed = now - row_time;
    wire        expired = (elapsed >= {1'b0, reorder_timeout});

    wire        event_op = s4_valid && (s4_op == OP_EVENT);
    wire        drain_op = s4_valid && (s4_op == OP_DRAIN);
    wire        timeout_op = s4_valid && (s4_op == OP_TIMEOUT);
    wire        restart_op = s4_valid && (s4_op == OP_RESTART);
    wire        event_in_order = event_op && distance_zero;
    wire        event_store = event_op && distance_window && !slot_taken;
    wire        event_drop = event_op && !distance_zero && !event_store;
    wire        timeout_fires = timeout_op && !s4_stored[0] && !row_hunting && pending && expired;
    wire        in_order = event_in_order || drain_op;

    // the run behind the fragment in order, relative to the next expected number
    wire [31:0] shifted_stored = {1'b0, s4_stored[31:1]};
    wire [31:0] shifted_ends = {1'b0, s4_ends[31:1]};
    wire [31:0] shifted_begins = {1'b0, s4_begins[31:1]};

    // the look-ahead of the run is registered with the masks, and here taken for the masks after the shift
    wire [1:0]  look_after_order = look_ahead(s4_stored >> 2, s4_ends >> 2, s4_begins >> 2);

    // run lengths for the drain engine
    wire [5:0]  run_after_order = first_one(~shifted_stored);
    wire [5:0]  run_at_expected = first_one(~s4_stored);

    // first stored fragment for a timeout
    wire [5:0]  first_search = first_one(s4_stored);
    wire [4:0]  first_stored = first_search[4:0];

    wire [31:0] skip_stored = s4_stored >> first_stored;
    wire [31:0] skip_ends = s4_ends >> first_stored;
    wire [31:0] skip_begins = s4_begins >> first_stored;

    // the open fragment sits inside the frame that a timeout drops
    wire        frame_holds_open = record_valid && !close_now && record_framed && (record_bundle == s4_bundle);

    wire [31:0] store_bit = 32'd1 << distance_low[4:0];

    always @(*) begin
        next_row = s4_row;
        next_row[50] = frame_tail_open;
        next_row[49:41] = frame_tail;
        next_row[60] = released_open;
        next_row[59:51] = released;
        next_stored = s4_stored;
        next_ends = s4_ends;
        next_begins = s4_begins;
        next_count = s4_count;
        next_resolved = s4_resolved || fix_now;
        op_release = 1'b0;
        op_drops = 10'd0;
        op_timeout = 1'b0;
        op_store = 1'b0;
        op_arm = 1'b0;
        op_run = 6'd0;
        op_own_open = 1'b0;
        op_framed = 1'b0;
        op_frame_continues = 1'b1;
        command_a_valid = 1'b0;
        command_a_kind = KIND_JOIN;
        command_a_first = 9'd0;
        command_a_second = 9'd0;
        command_a_open = 1'b0;
        command_b_valid = 1'b0;
        command_b_kind = KIND_JOIN;
        command_b_first = 9'd0;
        command_b_second = 9'd0;
        command_b_open = 1'b0;

        // fragment in order, from the event or from the window
        if (in_order) begin
            op_frame_continues = 1'b0;
            next_row[11:0] = expected_now + 12'd1;
            next_row[28] = 1'b0;
            next_row[30] = 1'b0;
            if (event_op) begin
                next_row[27:12] = now;
            end
            next_stored = shifted_stored;
            next_ends = shifted_ends;
            next_begins = shifted_begins;
            op_own_open = own_open;
            if (s4_begin) begin
                if (row_in_frame) begin
                    command_a_valid = 1'b1;
                    command_a_kind = KIND_FREE;
                    command_a_first = row_frame_head;
                    command_a_second = frame_tail;
                    command_a_open = frame_tail_open;
                    op_drops = {1'b0, s4_count};
                end
                if (s4_end) begin
                    command_b_valid = 1'b1;
                    command_b_first = released;
                    command_b_second = s4_head;
                    command_b_open = released_open;
                    op_release = 1'b1;
                    next_row[29] = 1'b0;
                    next_row[31] = 1'b0;
                    next_row[59:51] = own_cell;
                    next_row[60] = own_open;
                    next_count = 9'd0;
                end else if (s4_begin_first) begin
                    command_b_valid = 1'b1;
                    command_b_kind = drop_kind;
                    command_b_first = s4_head;
                    command_b_second = own_cell;
                    op_drops = op_drops + 10'd1;
                    next_row[29] = 1'b0;
                    next_row[31] = 1'b0;
                    next_count = 9'd0;
                end else begin
                    next_row[29] = 1'b1;
                    next_row[31] = s4_end_first;
                    next_row[40:32] = s4_head;
                    next_row[49:41] = own_cell;
                    next_row[50] = own_open;
                    next_count = 9'd1;
                    op_framed = own_open;
                    if (s4_end_first) begin
                        command_b_valid = 1'b1;
                        command_b_first = released;
                        command_b_second = s4_head;
                        command_b_open = released_open;
                        op_release = 1'b1;
                    end
                end
            end else if (row_in_frame) begin
                if (s4_end) begin
                    command_a_valid = 1'b1;
                    command_a_first = frame_tail;
                    command_a_second = s4_head;
                    command_a_open = frame_tail_open;
                    if (!row_linked) begin
                        command_b_valid = 1'b1;
                        command_b_first = released;
                        command_b_second = row_frame_head;
                        command_b_open = released_open;
                        op_release = 1'b1;
                    end
                    next_row[29] = 1'b0;
                    next_row[31] = 1'b0;
                    next_row[59:51] = own_cell;
                    next_row[60] = own_open;
                    next_count = 9'd0;
                end else if (s4_begin_first) begin
                    command_a_valid = 1'b1;
                    command_a_kind = KIND_FREE;
                    command_a_first = row_frame_head;
                    command_a_second = frame_tail;
                    command_a_open = frame_tail_open;
                    command_b_valid = 1'b1;
                    command_b_kind = drop_kind;
                    command_b_first = s4_head;
                    command_b_second = own_cell;
                    op_drops = {1'b0, s4_count} + 10'd1;
                    next_row[29] = 1'b0;
                    next_count = 9'd0;
                end else begin
                    command_a_valid = 1'b1;
                    command_a_first = frame_tail;
                    command_a_second = s4_head;
                    command_a_open = frame_tail_open;
                    next_row[49:41] = own_cell;
                    next_row[50] = own_open;
                    next_count = s4_count + 9'd1;
                    op_framed = own_open;
                    op_frame_continues = 1'b1;
                    if (s4_end_first && !row_linked) begin
                        command_b_valid = 1'b1;
                        command_b_first = released;
                        command_b_second = row_frame_head;
                        command_b_open = released_open;
                        op_release = 1'b1;
                        next_row[31] = 1'b1;
                    end
                end
            end else begin
                command_a_valid = 1'b1;
                command_a_kind = drop_kind;
                command_a_first = s4_head;
                command_a_second = own_cell;
                op_drops = 10'd1;
            end
            if (own_open) begin
                next_resolved = 1'b0;
            end
            if (event_op) begin
                op_arm = (run_after_order != 6'd0);
                op_run = run_after_order;
            end
        end

        // stored in the window
        if (event_store) begin
            op_store = 1'b1;
            op_own_open = own_open;
            next_stored = s4_stored | store_bit;
            next_ends = s4_end ? (s4_ends | store_bit) : (s4_ends & ~store_bit);
            next_begins = s4_begin ? (s4_begins | store_bit) : (s4_begins & ~store_bit);
            next_row[11:0] = expected_now;
            next_row[28] = 1'b0;
            if (!pending) begin
                next_row[27:12] = now;
            end
        end

        // duplicate or out of window
        if (event_drop) begin
            command_a_valid = 1'b1;
            command_a_kind = drop_kind;
            command_a_first = s4_head;
            command_a_second = own_cell;
            op_drops = 10'd1;
            next_row[30] = 1'b1;
            if (!pending) begin
                next_row[27:12] = now;
            end
        end

        // timeout
        if (timeout_fires) begin
            op_timeout = 1'b1;
            op_frame_continues = 1'b0;
            if (row_in_frame) begin
                op_drops = {1'b0, s4_count};
                command_a_valid = 1'b1;
                command_a_kind = KIND_FREE;
                command_a_first = row_frame_head;
                if (frame_holds_open) begin
                    command_a_second = record_head;
                    command_a_open = 1'b1;
                    command_b_valid = record_successor_valid;
                    command_b_kind = KIND_FREE;
                    command_b_first = record_successor;
                    command_b_second = frame_tail;
                    command_b_open = frame_tail_open;
                end else begin
                    command_a_second = frame_tail;
                    command_a_open = frame_tail_open;
                end
            end
            next_row[29] = 1'b0;
            next_row[30] = 1'b0;
            next_row[31] = 1'b0;
            next_row[27:12] = now;
            next_count = 9'd0;
            if (any_stored) begin
                next_row[11:0] = row_expected + {7'd0, first_stored};
                next_stored = skip_stored;
                next_ends = skip_ends;
                next_begins = skip_begins;
            end else begin
                next_row[28] = 1'b1;
            end
        end

        // restart of the drain engine
        if (restart_op) begin
            op_arm = s4_stored[0];
            op_run = run_at_expected;
        end
    end

    wire        op_commit = s4_valid;
    // The row changes exactly when one of these holds: a fragment in order or a timeout (the expected number
    // moves), a store into an idle row (its time stamp is set), the first drop (its flag is set), or a fix of an
    // open tail or release reference. Taken from the operation's outcome rather than by comparing next_row with
    // s4_row, since the comparison through the row's multiplexers set the block's worst setup path (run r22:
    // s4_stored to s5_dirty, -1.41 ns at the slow corner). The two forms are equal for every register state and
    // input; the proof is scripts/prove_reorder_terms.ys.
    wire        row_changed = in_order || timeout_fires || (event_store && !pending && (now != row_time))
                              || (event_drop && !row_drop_pending) || (fix_valid && (s4_row[50] || s4_row[60]));
    // stored_any follows next_stored != 0: a fragment in order shifts the mask down by one, a store sets a bit and
    // a timeout skips to the first stored fragment, which stays set; otherwise the mask is unchanged. Taken from the
    // operation rather than from next_stored (run r22: s4_stored to stored_any, -1.21 ns at the slow corner);
    // proved equal in the same script.
    wire        next_stored_any = in_order ? (s4_stored[31:1] != 31'd0) : (event_store || any_stored);
    wire        op_join_open_a = command_a_valid && (command_a_kind == KIND_JOIN) && command_a_open;
    wire        op_join_open_b = command_b_valid && (command_b_kind == KIND_JOIN) && command_b_open;

    // drain engine
    reg         armed;
    reg  [4:0]  drain_bundle;
    reg  [4:0]  fetch_pointer;
    reg  [5:0]  fetch_left;
    reg         fetch_pending;
    reg  [4:0]  fetch_slot;
    reg  [1:0]  slot_count;
    reg  [4:0]  slot_pointer [0:1];
    reg  [11:0] slot_data [0:1];
    reg         slot_tail_got [0:1];
    reg  [8:0]  slot_tail [0:1];
    reg         slot_read_index;
    reg         slot_write_index;

    reg         tail_request;
    reg         tail_wait;

    wire [11:0] slot_head_data = slot_data[slot_read_index];
    wire [4:0]  slot_head_pointer = slot_pointer[slot_read_index];
    wire [8:0]  slot_cell = slot_head_data[8:0];
    wire        slot_single = slot_head_data[9];
    wire        slot_owned = record_valid && record_stored && (record_bundle == drain_bundle)
                             && (record_slot == slot_head_pointer) && (record_head == slot_cell);
    wire        slot_closing = close_now && (close_head == slot_cell);
    wire        slot_last = last_close_valid && (last_close_head == slot_cell);
    wire        slot_tail_known = slot_closing || slot_owned || slot_single || slot_last || slot_tail_got[slot_read_index];
    wire [8:0]  slot_ref_cell = slot_closing ? close_tail
                                : slot_owned ? slot_cell
                                : slot_single ? slot_cell
                                : slot_last ? last_close_tail
                                : slot_tail[slot_read_index];
    wire        slot_ref_open = slot_owned && !slot_closing;
    wire        slot_ready = (slot_count != 2'd0) && slot_tail_known && !tail_request && !tail_wait;
    wire        slot_needs_tail = (slot_count != 2'd0) && !slot_tail_known;

    // issue stage
    wire        row_write_back = s5_valid && s5_dirty && !(s4_valid && (s4_bundle == s5_bundle));
    wire        port_free = ready && !row_write_back;

    wire [31:0] in_flight;
    wire [31:0] bypassed;

    generate
        for (g = 0; g < 32; g = g + 1) begin : flight_bits
            assign in_flight[g] = (s3_valid && (s3_bundle == g)) || (s4_valid && (s4_bundle == g));
            assign bypassed[g] = in_flight[g] || (s5_valid && (s5_bundle == g));
        end
    endgenerate

    // bundles found expired by the scan, waiting for their timeout operation
    reg  [31:0] expired_found;
    reg         candidate_valid;
    reg  [4:0]  candidate;

    reg  [3:0]  queue_count;
    reg  [1:0]  s5_push_count;
    reg  [4:0]  backlog_bundle;
    reg  [9:0]  backlog;
    wire [5:0]  queue_need = {2'd0, queue_count} + {4'd0, s5_push_count}
                             + {4'd0, s3_valid, 1'b0} + {4'd0, s4_valid, 1'b0} + 6'd2;
    wire        room = (queue_need <= {2'd0, QUEUE_DEPTH});
    wire        long_in_flight = (s3_valid && s3_long) || (s4_valid && s4_long) || (s5_valid && s5_long);
    wire        issue_allowed = ready && room && !long_in_flight && (backlog == 10'd0);

    // the restart and timeout candidates are chosen a cycle ahead, to keep the search out of the issue path
    reg         restart_found;
    reg  [4:0]  restart_bundle;

    wire        timeout_bypassed = bypassed[candidate];
    wire        drain_bypassed = bypassed[drain_bundle];
    wire        event_bypassed = bypassed[event_bundle];
    wire        restart_bypassed = bypassed[restart_bundle];

    wire        issue_timeout = issue_allowed && candidate_valid && expired_found[candidate] && (timeout_bypassed || port_free);
    wire        issue_drain = issue_allowed && !issue_timeout && armed && slot_ready
                              && (drain_bypassed || port_free);
    wire        event_eligible = !in_flight[event_bundle] && !ready_vector[event_bundle]
                                 && (event_bypassed || port_free);
    wire        issue_event = issue_allowed && !issue_timeout && !issue_drain && event_valid && event_eligible;
    wire        issue_restart = issue_allowed && !issue_timeout && !issue_drain && !issue_event
                                && !armed && restart_found && !in_flight[restart_bundle] && (restart_bypassed || port_free);
    wire        issue = issue_timeout || issue_drain || issue_event || issue_restart;

    wire [4:0]  issue_bundle = issue_timeout ? candidate
                               : issue_drain ? drain_bundle
                               : issue_event ? event_bundle
                               : restart_bundle;
    wire        issue_reads = issue_timeout ? !timeout_bypassed
                              : issue_drain ? !drain_bypassed
                              : issue_event ? !event_bypassed
                              : (issue_restart && !restart_bypassed);

    wire [5:0]  restart_search = first_one(ready_vector & ~in_flight);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            restart_found <= 1'b0;
            restart_bundle <= 5'd0;
        end else begin
            restart_found <= !restart_search[5];
            restart_bundle <= restart_search[4:0];
        end
    end

    assign event_ready = issue_event;

    // scan of every row in free port cycles
    reg  [4:0]  scan_pointer;
    reg         scan_read;
    reg  [4:0]  scan_read_bundle;
    reg         scan_check;
    reg  [4:0]  scan_bundle;
    reg  [30:12] scan_row;

    wire        scan_now = port_free && !issue_reads;

    // the check runs a cycle after the read, since the row leaves the macro late in the cycle
    wire [15:0] scan_elapsed = now - scan_row[27:12];
    wire        scan_expired = (scan_elapsed >= {1'b0, reorder_timeout});
    wire        scan_pending = scan_row[29] || scan_row[30] || stored_any[scan_bundle];
    wire        scan_hit = scan_check && scan_expired && scan_pending && !scan_row[28] && !ready_vector[scan_bundle];

    reg  [31:0] expired_next;

    always @(*) begin
        for (m = 0; m < 32; m = m + 1) begin
            if (scan_hit && (scan_bundle == m)) begin
                expired_next[m] = 1'b1;
            end else if (issue_timeout && (candidate == m)) begin
                expired_next[m] = 1'b0;
            end else begin
                expired_next[m] = expired_found[m];
            end
        end
    end

    wire [5:0]  expired_search = first_one(expired_found);

    // bundle state memory port
    assign row_enable = !ready || row_write_back || issue_reads || scan_now;
    assign row_write = !ready || row_write_back;
    assign row_address = !ready ? {1'b0, init_bundle}
                         : row_write_back ? {1'b0, s5_bundle}
                         : issue_reads ? {1'b0, issue_bundle}
                         : {1'b0, scan_pointer};
    assign row_write_data = !ready ? init_row : s5_row;

    // row assembly, newest source first
    wire        s3_from_s4 = s4_valid && (s4_bundle == s3_bundle);
    wire        s3_from_s5 = s5_valid && (s5_bundle == s3_bundle);
    wire        s3_from_s6 = s6_valid && (s6_bundle == s3_bundle);
    wire [63:0] s3_row = s3_from_s4 ? next_row
                         : s3_from_s5 ? s5_row
                         : s3_from_s6 ? s6_row
                         : row_read_data;

    wire        s3_resolved_flop = s3_from_s4 ? next_resolved : resolved[s3_bundle];
    wire [8:0]  s3_resolved_tail_flop = (s3_from_s4 && fix_now) ? close_tail : resolved_tail[s3_bundle];
    wire        s3_fix = close_record && (record_bundle == s3_bundle);
    wire        s3_closing = s3_ref_open && close_now && (close_head == s3_ref_cell);

    // masks bypassed from the update stage are shifted by an operation in order or else unchanged, except after a store
    // or a timeout that fires, which no operation in order of that bundle follows through the bypass (checked below)
    wire [1:0]  s3_look = s3_from_s4 ? (in_order ? look_after_order : {s4_begin_first, s4_end_first})
                          : look_ahead(stored_mask[s3_bundle] >> 1, end_mask[s3_bundle] >> 1, begin_mask[s3_bundle] >> 1);

    // window writes: the store at the write-back, and the single flag of a stored fragment at its close
    reg         store_valid;
    reg  [4:0]  store_bundle;
    reg  [4:0]  store_slot;
    reg  [11:0] store_data;
    reg         single_valid;
    reg  [4:0]  single_bundle;
    reg  [4:0]  single_slot;

    wire        even_store = store_valid && !store_slot[0];
    wire        odd_store = store_valid && store_slot[0];
    wire        even_single = single_valid && !single_slot[0];
    wire        odd_single = single_valid && single_slot[0];
    wire [1:0]  fetch_held = slot_count + {1'b0, fetch_pending} - {1'b0, issue_drain};
    wire        fetch_room = (fetch_held < 2'd2);
    wire        fetch_blocked = fetch_pointer[0] ? (odd_store || odd_single) : (even_store || even_single);
    wire        fetch = armed && (fetch_left != 6'd0) && fetch_room && !fetch_blocked;

    assign even_enable = even_store || even_single || (fetch && !fetch_pointer[0]);
    assign even_write = even_store || even_single;
    assign even_address = even_store ? {store_bundle, store_slot[4:1]}
                          : even_single ? {single_bundle, single_slot[4:1]}
                          : {drain_bundle, fetch_pointer[4:1]};
    assign even_write_data = even_store ? {4'd0, store_data} : 16'h0200;
    assign even_write_mask = even_store ? 16'hffff : 16'h0200;
    assign odd_enable = odd_store || odd_single || (fetch && fetch_pointer[0]);
    assign odd_write = odd_store || odd_single;
    assign odd_address = odd_store ? {store_bundle, store_slot[4:1]}
                         : odd_single ? {single_bundle, single_slot[4:1]}
                         : {drain_bundle, fetch_pointer[4:1]};
    assign odd_write_data = odd_store ? {4'd0, store_data} : 16'h0200;
    assign odd_write_mask = odd_store ? 16'hffff : 16'h0200;

    wire [15:0] fetch_data = fetch_slot[0] ? odd_read_data : even_read_data;

    // issue into the assembly stage
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            s3_valid <= 1'b0;
            s3_op <= 3'd0;
            s3_bundle <= 5'd0;
            s3_reads <= 1'b0;
            s3_long <= 1'b0;
            s3_sequence <= 12'd0;
            s3_begin <= 1'b0;
            s3_end <= 1'b0;
            s3_head <= 9'd0;
            s3_ref_cell <= 9'd0;
            s3_ref_open <= 1'b0;
            s3_pointer <= 5'd0;
        end else begin
            s3_valid <= issue;
            if (issue) begin
                s3_bundle <= issue_bundle;
                s3_reads <= issue_reads;
                s3_long <= long_frame[issue_bundle];
            end
            if (issue_timeout) begin
                s3_op <= OP_TIMEOUT;
            end else if (issue_drain) begin
                s3_op <= OP_DRAIN;
                s3_begin <= slot_head_data[11];
                s3_end <= slot_head_data[10];
                s3_head <= slot_cell;
                s3_ref_cell <= slot_ref_cell;
                s3_ref_open <= slot_ref_open;
                s3_pointer <= slot_head_pointer;
            end else if (issue_event) begin
                s3_op <= OP_EVENT;
                s3_sequence <= event_sequence;
                s3_begin <= event_begin;
                s3_end <= event_end;
                s3_head <= event_head;
                s3_ref_cell <= (presented_closed || close_presented) ? (presented_closed ? presented_tail : close_tail) : event_head;
                s3_ref_open <= !(presented_closed || close_presented);
            end else if (issue_restart) begin
                s3_op <= OP_RESTART;
            end
        end
    end

    // assembly into the update stage
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            s4_valid <= 1'b0;
            s4_op <= 3'd0;
            s4_bundle <= 5'd0;
            s4_long <= 1'b0;
            s4_row <= 64'd0;
            s4_stored <= 32'd0;
            s4_ends <= 32'd0;
            s4_begins <= 32'd0;
            s4_begin_first <= 1'b0;
            s4_end_first <= 1'b0;
            s4_count <= 9'd0;
            s4_resolved <= 1'b0;
            s4_resolved_tail <= 9'd0;
            s4_sequence <= 12'd0;
            s4_begin <= 1'b0;
            s4_end <= 1'b0;
            s4_head <= 9'd0;
            s4_ref_cell <= 9'd0;
            s4_ref_open <= 1'b0;
            s4_pointer <= 5'd0;
        end else begin
            s4_valid <= s3_valid;
            if (s3_valid) begin
                s4_op <= s3_op;
                s4_bundle <= s3_bundle;
                s4_long <= s3_long;
                s4_row <= s3_row;
                s4_stored <= s3_from_s4 ? next_stored : stored_mask[s3_bundle];
                s4_ends <= s3_from_s4 ? next_ends : end_mask[s3_bundle];
                s4_begins <= s3_from_s4 ? next_begins : begin_mask[s3_bundle];
                s4_begin_first <= s3_look[1];
                s4_end_first <= s3_look[0];
                s4_count <= s3_from_s4 ? next_count : frame_count[s3_bundle];
                s4_resolved <= s3_resolved_flop || s3_fix;
                s4_resolved_tail <= s3_fix ? close_tail : s3_resolved_tail_flop;
                s4_sequence <= s3_sequence;
                s4_begin <= s3_begin;
                s4_end <= s3_end;
                s4_head <= s3_head;
                s4_ref_cell <= s3_closing ? close_tail : s3_ref_cell;
                s4_ref_open <= s3_ref_open && !s3_closing;
                s4_pointer <= s3_pointer;
            end
        end
    end

    // masks and counts, written at the end of the update
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 32; i = i + 1) begin
                stored_mask[i] <= 32'd0;
                end_mask[i] <= 32'd0;
                begin_mask[i] <= 32'd0;
                frame_count[i] <= 9'd0;
                resolved_tail[i] <= 9'd0;
            end
            resolved <= 32'd0;
            long_frame <= 32'd0;
            stored_any <= 32'd0;
        end else begin
            if (op_commit) begin
                stored_mask[s4_bundle] <= next_stored;
                end_mask[s4_bundle] <= next_ends;
                begin_mask[s4_bundle] <= next_begins;
                frame_count[s4_bundle] <= next_count;
                resolved[s4_bundle] <= next_resolved;
                if (fix_now) begin
                    resolved_tail[s4_bundle] <= close_tail;
                end
                long_frame[s4_bundle] <= (next_count >= 9'd56);
                stored_any[s4_bundle] <= next_stored_any;
            end
            if (close_record) begin
                resolved[record_bundle] <= 1'b1;
                resolved_tail[record_bundle] <= close_tail;
            end
        end
    end

    // write-back, release and counting pulses
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            s5_valid <= 1'b0;
            s5_bundle <= 5'd0;
            s5_row <= 64'd0;
            s5_dirty <= 1'b0;
            s5_long <= 1'b0;
            s6_valid <= 1'b0;
            s6_bundle <= 5'd0;
            s6_row <= 64'd0;
            release_valid <= 1'b0;
            release_bundle <= 5'd0;
            release_count <= 6'd0;
            bundle_timeout <= 1'b0;
            bundle_timeout_index <= 5'd0;
            bundle_drop <= 1'b0;
            bundle_drop_index <= 5'd0;
            bundle_drop_count <= 6'd0;
            backlog_bundle <= 5'd0;
            backlog <= 10'd0;
            store_valid <= 1'b0;
            store_bundle <= 5'd0;
            store_slot <= 5'd0;
            store_data <= 12'd0;
        end else begin
            s6_valid <= s5_valid;
            s6_bundle <= s5_bundle;
            s6_row <= s5_row;
            s5_valid <= op_commit;
            s5_long <= s4_long;
            if (op_commit) begin
                s5_bundle <= s4_bundle;
                s5_row <= next_row;
                s5_dirty <= row_changed || (s5_valid && s5_dirty && (s5_bundle == s4_bundle));
            end else begin
                s5_dirty <= 1'b0;
            end

            release_valid <= op_commit && op_release;
            release_bundle <= s4_bundle;
            release_count <= 6'd1;
            bundle_timeout <= op_commit && op_timeout;
            bundle_timeout_index <= s4_bundle;

            // a drop of more than 63 fragments leaves as several pulses
            if (backlog != 10'd0) begin
                bundle_drop <= 1'b1;
                bundle_drop_index <= backlog_bundle;
                bundle_drop_count <= (backlog > 10'd63) ? 6'd63 : backlog[5:0];
                backlog <= (backlog > 10'd63) ? backlog - 10'd63 : 10'd0;
            end else if (op_commit && (op_drops != 10'd0)) begin
                bundle_drop <= 1'b1;
                bundle_drop_index <= s4_bundle;
                bundle_drop_count <= (op_drops > 10'd63) ? 6'd63 : op_drops[5:0];
                backlog <= (op_drops > 10'd63) ? op_drops - 10'd63 : 10'd0;
                backlog_bundle <= s4_bundle;
            end else begin
                bundle_drop <= 1'b0;
            end

            store_valid <= op_commit && op_store;
            store_bundle <= s4_bundle;
            store_slot <= s4_sequence[4:0];
            store_data <= {s4_begin, s4_end, own_single, s4_head};
        end
    end

    // open fragment record
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
            record_head <= 9'd0;
            record_bundle <= 5'd0;
            record_stored <= 1'b0;
            record_slot <= 5'd0;
            record_framed <= 1'b0;
            record_successor_valid <= 1'b0;
            record_successor <= 9'd0;
            last_close_valid <= 1'b0;
            last_close_head <= 9'd0;
            last_close_tail <= 9'd0;
            presented_closed <= 1'b0;
            presented_tail <= 9'd0;
            accepted_head <= 9'd0;
            single_valid <= 1'b0;
            single_bundle <= 5'd0;
            single_slot <= 5'd0;
        end else begin
            if (close_valid) begin
                last_close_valid <= 1'b1;
                last_close_head <= close_head;
                last_close_tail <= close_tail;
            end

            if (event_valid && event_ready) begin
                presented_closed <= 1'b0;
                accepted_head <= event_head;
            end else if (close_presented) begin
                presented_closed <= 1'b1;
                presented_tail <= close_tail;
            end

            single_valid <= close_record && record_stored && close_single;
            single_bundle <= record_bundle;
            single_slot <= record_slot;

            if (op_commit && event_op) begin
                record_valid <= op_own_open;
                record_head <= s4_head;
                record_bundle <= s4_bundle;
                record_stored <= op_store;
                record_slot <= s4_sequence[4:0];
                record_framed <= op_framed;
                record_successor_valid <= 1'b0;
            end else begin
                if (op_commit && (record_bundle == s4_bundle)) begin
                    if (drain_op && op_own_open) begin
                        record_stored <= 1'b0;
                        record_framed <= op_framed;
                    end else if (!op_frame_continues) begin
                        record_framed <= 1'b0;
                    end
                    if (op_join_open_a) begin
                        record_successor_valid <= 1'b1;
                        record_successor <= command_a_second;
                    end else if (op_join_open_b) begin
                        record_successor_valid <= 1'b1;
                        record_successor <= command_b_second;
                    end
                end
                if (close_record) begin
                    record_valid <= 1'b0;
                end
            end
        end
    end

    // drain engine
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            armed <= 1'b0;
            drain_bundle <= 5'd0;
            fetch_pointer <= 5'd0;
            fetch_left <= 6'd0;
            fetch_pending <= 1'b0;
            fetch_slot <= 5'd0;
            slot_count <= 2'd0;
            slot_read_index <= 1'b0;
            slot_write_index <= 1'b0;
            for (k = 0; k < 2; k = k + 1) begin
                slot_pointer[k] <= 5'd0;
                slot_data[k] <= 12'd0;
                slot_tail_got[k] <= 1'b0;
                slot_tail[k] <= 9'd0;
            end
            tail_request <= 1'b0;
            tail_wait <= 1'b0;
        end else begin
            fetch_pending <= fetch;
            fetch_slot <= fetch_pointer;
            if (fetch) begin
                fetch_pointer <= fetch_pointer + 5'd1;
                fetch_left <= fetch_left - 6'd1;
            end

            if (fetch_pending) begin
                slot_pointer[slot_write_index] <= fetch_slot;
                slot_data[slot_write_index] <= fetch_data[11:0];
                slot_tail_got[slot_write_index] <= 1'b0;
                slot_write_index <= !slot_write_index;
            end
            slot_count <= slot_count + {1'b0, fetch_pending} - {1'b0, issue_drain};
            if (issue_drain) begin
                slot_read_index <= !slot_read_index;
            end

            // a multi-cell fragment needs its tail before it is linked
            if (slot_needs_tail && !tail_request && !tail_wait) begin
                tail_request <= 1'b1;
            end else if (tail_request && command_ready) begin
                tail_request <= 1'b0;
                tail_wait <= 1'b1;
            end
            if (tail_valid) begin
                tail_wait <= 1'b0;
                slot_tail_got[slot_read_index] <= 1'b1;
                slot_tail[slot_read_index] <= tail_cell;
            end

            if (armed && (fetch_left == 6'd0) && !fetch_pending && (slot_count == 2'd0)) begin
                armed <= 1'b0;
            end
            if (op_commit && op_arm && !armed) begin
                armed <= 1'b1;
                drain_bundle <= s4_bundle;
                fetch_pointer <= next_row[4:0];
                fetch_left <= op_run;
            end
        end
    end

    // scan
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            scan_pointer <= 5'd0;
            scan_read <= 1'b0;
            scan_read_bundle <= 5'd0;
            scan_check <= 1'b0;
            scan_bundle <= 5'd0;
            scan_row <= 19'd0;
            expired_found <= 32'd0;
            candidate_valid <= 1'b0;
            candidate <= 5'd0;
        end else begin
            candidate_valid <= !expired_search[5];
            candidate <= expired_search[4:0];
            scan_read <= ready && scan_now;
            scan_read_bundle <= scan_pointer;
            if (ready && scan_now) begin
                scan_pointer <= scan_pointer + 5'd1;
            end
            scan_check <= scan_read;
            scan_bundle <= scan_read_bundle;
            scan_row <= row_read_data[30:12];

            expired_found <= expired_next;
        end
    end

    // command queue
    reg  [2:0]  queue_kind [0:7];
    reg  [8:0]  queue_first [0:7];
    reg  [8:0]  queue_second [0:7];
    reg         queue_open [0:7];
    reg  [2:0]  queue_read;
    reg  [2:0]  queue_write;

    reg         push_a_valid;
    reg  [2:0]  push_a_kind;
    reg  [8:0]  push_a_first;
    reg  [8:0]  push_a_second;
    reg         push_a_open;
    reg         push_b_valid;
    reg  [2:0]  push_b_kind;
    reg  [8:0]  push_b_first;
    reg  [8:0]  push_b_second;
    reg         push_b_open;

    wire        queue_head_valid = (queue_count != 4'd0);
    wire        queue_pop = !tail_request && queue_head_valid && command_ready;
    wire [2:0]  queue_write_b = queue_write + {2'd0, push_a_valid};
    wire [3:0]  push_count = {3'd0, push_a_valid} + {3'd0, push_b_valid};

    // the head entry takes the tail already in the cycle of its fragment's close
    wire [2:0]  head_kind = queue_kind[queue_read];
    wire [8:0]  head_first = queue_first[queue_read];
    wire [8:0]  head_second = queue_second[queue_read];
    wire        head_join = (head_kind == KIND_JOIN);
    wire        head_fix = queue_open[queue_read] && close_now && (close_head == (head_join ? head_first : head_second));

    assign command_valid = tail_request || queue_head_valid;
    assign command_kind = tail_request ? KIND_READ_TAIL : head_kind;
    assign command_first = tail_request ? slot_cell : ((head_fix && head_join) ? close_tail : head_first);
    assign command_second = tail_request ? 9'd0 : ((head_fix && !head_join) ? close_tail : head_second);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            push_a_valid <= 1'b0;
            push_a_kind <= 3'd0;
            push_a_first <= 9'd0;
            push_a_second <= 9'd0;
            push_a_open <= 1'b0;
            push_b_valid <= 1'b0;
            push_b_kind <= 3'd0;
            push_b_first <= 9'd0;
            push_b_second <= 9'd0;
            push_b_open <= 1'b0;
            s5_push_count <= 2'd0;
        end else begin
            push_a_valid <= op_commit && (command_a_valid || command_b_valid);
            push_a_kind <= command_a_valid ? command_a_kind : command_b_kind;
            push_a_first <= command_a_valid ? command_a_first : command_b_first;
            push_a_second <= command_a_valid ? command_a_second : command_b_second;
            push_a_open <= command_a_valid ? command_a_open : command_b_open;
            push_b_valid <= op_commit && command_a_valid && command_b_valid;
            push_b_kind <= command_b_kind;
            push_b_first <= command_b_first;
            push_b_second <= command_b_second;
            push_b_open <= command_b_open;
            s5_push_count <= {1'b0, op_commit && (command_a_valid || command_b_valid)} + {1'b0, op_commit && command_a_valid && command_b_valid};
        end
    end

    // an open reference in the queue takes the tail when its fragment closes
    wire        push_a_fix = push_a_open && close_now && (close_head == ((push_a_kind == KIND_JOIN) ? push_a_first : push_a_second));
    wire        push_b_fix = push_b_open && close_now && (close_head == ((push_b_kind == KIND_JOIN) ? push_b_first : push_b_second));

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                queue_kind[i] <= 3'd0;
                queue_first[i] <= 9'd0;
                queue_second[i] <= 9'd0;
                queue_open[i] <= 1'b0;
            end
            queue_read <= 3'd0;
            queue_write <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (queue_open[i] && close_now) begin
                    if ((queue_kind[i] == KIND_JOIN) && (queue_first[i] == close_head)) begin
                        queue_first[i] <= close_tail;
                        queue_open[i] <= 1'b0;
                    end
                    if ((queue_kind[i] != KIND_JOIN) && (queue_second[i] == close_head)) begin
                        queue_second[i] <= close_tail;
                        queue_open[i] <= 1'b0;
                    end
                end
            end
            if (push_a_valid) begin
                queue_kind[queue_write] <= push_a_kind;
                queue_first[queue_write] <= (push_a_fix && (push_a_kind == KIND_JOIN)) ? close_tail : push_a_first;
                queue_second[queue_write] <= (push_a_fix && (push_a_kind != KIND_JOIN)) ? close_tail : push_a_second;
                queue_open[queue_write] <= push_a_open && !push_a_fix;
            end
            if (push_b_valid) begin
                queue_kind[queue_write_b] <= push_b_kind;
                queue_first[queue_write_b] <= (push_b_fix && (push_b_kind == KIND_JOIN)) ? close_tail : push_b_first;
                queue_second[queue_write_b] <= (push_b_fix && (push_b_kind != KIND_JOIN)) ? close_tail : push_b_second;
                queue_open[queue_write_b] <= push_b_open && !push_b_fix;
            end
            queue_write <= queue_write + push_count[2:0];
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_count <= queue_count + push_count - {3'd0, queue_pop};
        end
    end

    // checks
    always @(posedge clock) begin
        if (reset_n && ready) begin
            assert (!(close_now && (close_head != accepted_head)));
            assert (!(tail_valid && !tail_wait));
            assert ({1'b0, queue_count} + {1'b0, push_count} <= {1'b0, QUEUE_DEPTH});
            assert (!(event_op && s4_stored[0]));
            assert (!(drain_op && !(s4_stored[0] && (s4_pointer == row_expected[4:0]))));
            assert (!(in_order && ({s4_begin_first, s4_end_first} != look_ahead(shifted_stored, shifted_ends, shifted_begins))));
            assert (!(s3_valid && !s3_reads && !s3_from_s4 && !s3_from_s5 && !s3_from_s6));
            assert (!(op_commit && row_linked && row_in_frame && (command_a_kind == KIND_FREE) && command_a_valid));
            assert (!(store_valid && single_valid && (store_slot[0] == single_slot[0])));
            assert (!(op_commit && !s4_long && (op_drops > 10'd63)));
            assert (!(op_commit && (backlog != 10'd0)));
        end
    end

`ifdef MLFR_REORDER_TERMS
    // for the proof in scripts/prove_reorder_terms.ys only: each term against the comparison it stands for
    (* keep *) wire terms_equal = (row_changed == (next_row != s4_row))
                                  && (next_stored_any == (next_stored != 32'd0));
`endif
endmodule
