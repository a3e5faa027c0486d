module mlfr_buffer_manager (
    input  wire        clock,
    input  wire        reset_n,
    output reg         ready,
    output reg  [9:0]  free_cells,

    output wire [8:0]  free_head,
    output wire        free_ok,
    input  wire        allocate,

    input  wire        row_write,
    input  wire [8:0]  row_write_cell,
    input  wire [31:0] row_write_data,
    input  wire [31:0] row_write_mask,
    input  wire        word_write,
    input  wire [8:0]  word_write_cell,
    input  wire [2:0]  word_write_index,
    input  wire [63:0] word_write_data,

    input  wire        packer_free_valid,
    output wire        packer_free_ready,
    input  wire [8:0]  packer_free_first,
    input  wire [8:0]  packer_free_last,
    input  wire [9:0]  packer_free_count,

    input  wire        open_held,
    input  wire [8:0]  open_head,
    output wire        open_join,
    output wire [8:0]  open_join_cell,
    output wire        open_cut,
    output wire        open_discard,
    input  wire        close_valid,
    input  wire [8:0]  close_head,
    input  wire [8:0]  close_tail,

    input  wire        command_valid,
    output wire        command_ready,
    input  wire [2:0]  command_kind,
    input  wire [8:0]  command_first,
    input  wire [8:0]  command_second,
    output wire        tail_valid,
    output wire [8:0]  tail_cell,
    output wire        tail_single,

    input  wire        row_request,
    output wire        row_grant,
    input  wire [8:0]  row_cell,
    output wire        row_valid,
    output wire [31:0] row_data,
    input  wire        word_request,
    output wire        word_grant,
    input  wire [8:0]  word_cell,
    input  wire [2:0]  word_index,
    output wire        word_valid,
    output wire [63:0] word_data,
    input  wire        return_valid,
    output wire        return_ready,
    input  wire [8:0]  return_first,
    input  wire [8:0]  return_last,
    input  wire [9:0]  return_count,
    output reg         written_a,
    output reg  [8:0]  written_a_cell,
    output reg         written_b,
    output reg  [8:0]  written_b_cell,
    output reg  [9:0]  written_b_link
);

    localparam KIND_JOIN      = 3'd0;
    localparam KIND_READ_TAIL = 3'd1;
    localparam KIND_CUT       = 3'd2;
    localparam KIND_FREE      = 3'd3;
    localparam KIND_DISCARD   = 3'd4;
    localparam KIND_DROP_CELL = 3'd5;
    localparam KIND_DROP      = 3'd6;

    integer queue_index;
    integer macro_index;

    // initialization of the sentinel rows
    reg  [5:0]  init_cell;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            init_cell <= 6'd0;
            ready <= 1'b0;
        end else if (!ready) begin
            init_cell <= init_cell + 6'd1;
            if (init_cell == 6'd31) begin
                ready <= 1'b1;
            end
        end
    end

    // free list state
    reg  [8:0]  front_cell_0;
    reg  [8:0]  front_cell_1;
    reg  [1:0]  front_count;
    reg  [9:0]  allocation_counter;
    reg  [8:0]  list_head;
    reg         list_head_valid;
    reg  [8:0]  list_tail;
    reg  [9:0]  list_count;

    assign free_head = front_cell_0;
    assign free_ok = (front_count != 2'd0);

    wire        counter_left = !allocation_counter[9];
    wire [1:0]  front_after_pop = front_count - {1'b0, allocate};
    wire        front_room = (front_after_pop != 2'd2);

    // pending list walk
    reg         walk_active;
    reg  [8:0]  walk_first;
    reg  [8:0]  walk_cell;
    reg  [8:0]  walk_last;
    reg  [9:0]  walk_count;
    reg         walk_read_pending;
    reg         walk_splice_valid;
    reg  [8:0]  walk_splice_last;
    reg  [9:0]  walk_splice_count;

    // drop queue for closed fragments of known tail
    reg         drop_queue_valid [0:1];
    reg  [8:0]  drop_queue_first [0:1];
    reg  [8:0]  drop_queue_last [0:1];
    reg         drop_queue_chain [0:1];
    reg         drop_queue_find [0:1];
    wire        drop_queue_room = !drop_queue_valid[1];

    reg         drop_read_pending;
    reg         drop_splice_valid;
    reg  [8:0]  drop_splice_first;
    reg  [8:0]  drop_splice_last;
    reg  [9:0]  drop_splice_count;

    // frees of closed chains, appended unwalked to a list of their own that the walk counts later
    reg         append_valid;
    reg  [8:0]  append_first;
    reg  [8:0]  append_last;
    reg         pending_valid;
    reg  [8:0]  pending_head;
    reg  [8:0]  pending_tail;

    // The cell joined ahead of the open fragment is kept, so that a free ending at that fragment is appended as
    // a closed chain that ends at this cell and is never walked to find it. The record is dropped when its head
    // cell is handed out again.
    reg         link_valid;
    reg  [8:0]  link_head;
    reg  [8:0]  link_tail;

    // splice selection, packer first, then walk, egress and drop. A drop waits while the front queue is short of
    // a list cell, so that a run of drops never holds back the refill; the test uses flops alone, to keep the
    // allocation out of splice_go.
    wire        splice_other = packer_free_valid || walk_splice_valid || return_valid;
    wire        refill_due = (front_count != 2'd2) && !counter_left && list_head_valid;
    wire        splice_request = splice_other || (drop_splice_valid && !refill_due);
    wire        list_empty = (list_count == 10'd0);
    wire        splice_go = ready && splice_request && (list_empty || !row_write);
    wire        splice_packer = splice_go && packer_free_valid;
    wire        splice_walk = splice_go && !packer_free_valid && walk_splice_valid;
    wire        splice_return = splice_go && !packer_free_valid && !walk_splice_valid && return_valid;
    wire        splice_drop = splice_go && !splice_other;

    reg  [8:0]  splice_first;
    reg  [8:0]  splice_last;
    reg  [9:0]  splice_count;

    always @(*) begin
        if (packer_free_valid) begin
            splice_first = packer_free_first;
            splice_last = packer_free_last;
            splice_count = packer_free_count;
        end else if (walk_splice_valid) begin
            splice_first = walk_first;
            splice_last = walk_splice_last;
            splice_count = walk_splice_count;
        end else if (return_valid) begin
            splice_first = return_first;
            splice_last = return_last;
            splice_count = return_count;
        end else begin
            splice_first = drop_splice_first;
            splice_last = drop_splice_last;
            splice_count = drop_splice_count;
        end
    end

    assign packer_free_ready = splice_packer;
    assign return_ready = splice_return;

    // port A schedule
    wire        a_init = !ready;
    wire        a_packer = ready && row_write;
    wire        a_splice = splice_go && !list_empty;
    wire        transfer_allowed = ready && !splice_go && front_room && !counter_left && list_head_valid;
    wire        a_transfer = transfer_allowed && !row_write && (list_count > 10'd1);
    wire        transfer_single = transfer_allowed && (list_count == 10'd1);
    wire        walk_wants = walk_active && !walk_read_pending && !walk_splice_valid;
    wire        a_walk = ready && !row_write && !a_splice && !a_transfer && walk_wants;
    wire        drop_wants = drop_queue_valid[0] && (drop_queue_chain[0] || drop_queue_find[0]) && !drop_read_pending
                             && !drop_splice_valid;
    wire        a_drop = ready && !row_write && !a_splice && !a_transfer && !walk_wants && drop_wants;
    wire        append_wants = append_valid && pending_valid;
    wire        a_append = ready && !row_write && !a_splice && !a_transfer && !walk_wants && !drop_wants
                           && append_wants;

    reg         a_enable;
    reg         a_write;
    reg  [8:0]  a_address;
    reg  [31:0] a_write_data;
    reg  [31:0] a_write_mask;

    always @(*) begin
        a_enable = 1'b1;
        a_write = 1'b1;
        a_address = {3'd0, init_cell};
        a_write_data = 32'd0;
        a_write_mask = 32'hffff_ffff;
        if (a_packer) begin
            a_address = row_write_cell;
            a_write_data = row_write_data;
            a_write_mask = row_write_mask;
        end else if (a_splice) begin
            a_address = list_tail;
            a_write_data = {22'd0, 1'b1, splice_first};
            a_write_mask = 32'h0000_03ff;
        end else if (a_transfer) begin
            a_write = 1'b0;
            a_address = list_head;
        end else if (a_walk) begin
            a_write = 1'b0;
            a_address = walk_cell;
        end else if (ready && drop_wants) begin
            // the legs above leave a_drop and a_append equal to these selects, which stay on flops and off the
            // refill's late path
            a_write = 1'b0;
            a_address = drop_queue_find[0] ? drop_queue_first[0] : drop_queue_last[0];
        end else if (ready && append_wants) begin
            a_address = pending_tail;
            a_write_data = {22'd0, 1'b1, append_first};
            a_write_mask = 32'h0000_03ff;
        end else if (!a_init) begin
            a_enable = 1'b0;
            a_write = 1'b0;
        end
    end

    // reorder command decode
    wire        command_join = (command_kind == KIND_JOIN);
    wire        command_cut = (command_kind == KIND_CUT);
    wire        command_read = (command_kind == KIND_READ_TAIL);
    wire        command_free = (command_kind == KIND_FREE);
    wire        command_discard = (command_kind == KIND_DISCARD);
    wire        command_drop = (command_kind == KIND_DROP_CELL) || (command_kind == KIND_DROP);

    reg         last_valid;
    reg  [8:0]  last_head;
    reg  [8:0]  last_tail;

    // a join or cut that names a fragment's head is a join or cut of its tail
    wire        first_open = open_held && (command_first == open_head);
    wire        second_open = open_held && (command_second == open_head);
    wire        first_last = last_valid && (command_first == last_head);
    wire [8:0]  target = first_last ? last_tail : command_first;

    wire        needs_b = (command_join || command_cut) ? !first_open : command_read;
    wire        needs_append = command_free && !first_open;
    wire        needs_drop = (command_drop || command_discard) && !first_open;
    wire        collision_command = a_enable && (a_address == (command_read ? command_first : target));
    wire        collision_row = a_enable && (a_address == row_cell);

    // egress row reads go first, so that a drain cannot hold back the walk of a released frame
    wire        b_egress = ready && row_request && !collision_row;
    wire        b_command = ready && command_valid && needs_b && !collision_command && !b_egress;

    assign command_ready = ready && (needs_b ? (!collision_command && !b_egress)
                                     : needs_append ? !append_valid
                                     : needs_drop ? drop_queue_room
                                     : 1'b1);
    wire        command_take = command_valid && command_ready;

    assign open_join = command_take && command_join && first_open;
    assign open_join_cell = command_second;
    assign open_cut = command_take && command_cut && first_open;
    assign open_discard = command_take && ((command_free && (first_open || second_open))
                                           || ((command_discard || command_drop) && first_open));
    wire        drop_enqueue = command_take && needs_drop;
    wire        append_enqueue = command_take && needs_append;
    wire        link_record = command_take && command_join && !first_open && second_open;

    assign row_grant = b_egress;

    // port B schedule
    reg         b_enable;
    reg         b_write;
    reg  [8:0]  b_address;
    reg  [31:0] b_write_data;
    reg  [31:0] b_write_mask;

    always @(*) begin
        b_enable = b_command || b_egress;
        b_write = b_command && !command_read;
        b_address = row_cell;
        b_write_data = {22'd0, command_join, command_second};
        b_write_mask = command_join ? 32'h0000_03ff : 32'h0000_0200;
        if (b_command) begin
            b_address = command_read ? command_first : target;
        end
    end

    wire [31:0] a_read_data;
    wire [31:0] b_read_data;

    mlfr_sram_2p_512x32 u_descriptor (
        .clock        (clock),
        .a_enable     (a_enable),
        .a_write      (a_write),
        .a_address    (a_address),
        .a_write_data (a_write_data),
        .a_write_mask (a_write_mask),
        .a_read_data  (a_read_data),
        .b_enable     (b_enable),
        .b_write      (b_write),
        .b_address    (b_address),
        .b_write_data (b_write_data),
        .b_write_mask (b_write_mask),
        .b_read_data  (b_read_data)
    );

    // descriptor read registers beside the macro
    reg  [31:0] a_read_register;
    reg  [31:0] b_read_register;
    reg         a_transfer_1;
    reg         a_transfer_2;
    reg         a_walk_1;
    reg         a_walk_2;
    reg         a_drop_1;
    reg         a_drop_2;
    reg         b_tail_1;
    reg         b_tail_2;
    reg         b_row_1;
    reg         b_row_2;

    always @(posedge clock) begin
        a_read_register <= a_read_data;
        b_read_register <= b_read_data;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            a_transfer_1 <= 1'b0;
            a_transfer_2 <= 1'b0;
            a_walk_1 <= 1'b0;
            a_walk_2 <= 1'b0;
            a_drop_1 <= 1'b0;
            a_drop_2 <= 1'b0;
            b_tail_1 <= 1'b0;
            b_tail_2 <= 1'b0;
            b_row_1 <= 1'b0;
            b_row_2 <= 1'b0;
            written_a <= 1'b0;
            written_a_cell <= 9'd0;
            written_b <= 1'b0;
            written_b_cell <= 9'd0;
            written_b_link <= 10'd0;
        end else begin
            a_transfer_1 <= a_transfer;
            a_transfer_2 <= a_transfer_1;
            a_walk_1 <= a_walk;
            a_walk_2 <= a_walk_1;
            a_drop_1 <= a_drop;
            a_drop_2 <= a_drop_1;
            b_tail_1 <= b_command && command_read;
            b_tail_2 <= b_tail_1;
            b_row_1 <= b_egress;
            b_row_2 <= b_row_1;
            written_a <= a_enable && a_write;
            written_a_cell <= a_address;
            written_b <= b_enable && b_write;
            written_b_cell <= b_address;
            written_b_link <= b_write_data[9:0];
        end
    end

    assign tail_valid = b_tail_2;
    assign tail_cell = b_read_register[27:19];
    assign tail_single = b_read_register[28];
    assign row_valid = b_row_2;
    assign row_data = b_read_register;

    // last closed fragment, for joins that still name its head
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            last_valid <= 1'b0;
            last_head <= 9'd0;
            last_tail <= 9'd0;
        end else if (close_valid) begin
            last_valid <= 1'b1;
            last_head <= close_head;
            last_tail <= close_tail;
        end
    end

    // free list update
    wire        front_push_counter = ready && front_room && counter_left;
    wire        front_push_list = a_transfer || transfer_single;
    wire        front_push = front_push_counter || front_push_list;
    wire [8:0]  front_push_cell = counter_left ? allocation_counter[8:0] : list_head;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            front_cell_0 <= 9'd0;
            front_cell_1 <= 9'd0;
            front_count <= 2'd0;
            allocation_counter <= 10'd32;
            list_head <= 9'd0;
            list_head_valid <= 1'b0;
            list_tail <= 9'd0;
            list_count <= 10'd0;
            free_cells <= 10'd480;
        end else begin
            if (allocate) begin
                front_cell_0 <= front_cell_1;
                if (front_push && (front_count == 2'd1)) begin
                    front_cell_0 <= front_push_cell;
                end
                if (front_push && (front_count == 2'd2)) begin
                    front_cell_1 <= front_push_cell;
                end
            end else if (front_push) begin
                if (front_count == 2'd0) begin
                    front_cell_0 <= front_push_cell;
                end else begin
                    front_cell_1 <= front_push_cell;
                end
            end
            front_count <= front_count - {1'b0, allocate} + {1'b0, front_push};

            if (front_push_counter) begin
                allocation_counter <= allocation_counter + 10'd1;
            end

            if (splice_go) begin
                if (list_empty) begin
                    list_head <= splice_first;
                    list_head_valid <= 1'b1;
                    list_tail <= splice_last;
                    list_count <= splice_count;
                end else begin
                    list_tail <= splice_last;
                    list_count <= list_count + splice_count;
                end
            end else if (a_transfer) begin
                list_head_valid <= 1'b0;
                list_count <= list_count - 10'd1;
            end else if (transfer_single) begin
                list_head_valid <= 1'b0;
                list_count <= 10'd0;
            end

            if (a_transfer_2) begin
                list_head <= a_read_register[8:0];
                list_head_valid <= 1'b1;
            end

            free_cells <= free_cells - {9'd0, allocate} + (splice_go ? splice_count : 10'd0);
        end
    end

    // walk of the pending list, once the append register is empty
    wire        walk_load_pending = !walk_active && !walk_splice_valid && pending_valid && !append_valid;
    wire        append_go = append_valid && (!pending_valid || a_append);

    // appended frees, each linked behind the pending list's tail, which the walk takes whole when it is idle
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            append_valid <= 1'b0;
            append_first <= 9'd0;
            append_last <= 9'd0;
            link_valid <= 1'b0;
            link_head <= 9'd0;
            link_tail <= 9'd0;
            pending_valid <= 1'b0;
            pending_head <= 9'd0;
            pending_tail <= 9'd0;
        end else begin
            if (append_go) begin
                append_valid <= 1'b0;
                pending_valid <= 1'b1;
                pending_tail <= append_last;
                if (!pending_valid) begin
                    pending_head <= append_first;
                end
            end
            if (append_enqueue) begin
                append_valid <= 1'b1;
                append_first <= command_first;
                append_last <= second_open ? link_tail : command_second;
            end

            if (link_record) begin
                link_valid <= 1'b1;
                link_head <= command_second;
                link_tail <= target;
            end else if (allocate && (free_head == link_head)) begin
                link_valid <= 1'b0;
            end
            if (walk_load_pending) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // chain walk on port A, counting the cells it returns
    wire [9:0]  walk_count_next = walk_count + 10'd1;
    wire        walk_end = (walk_cell == walk_last);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            walk_active <= 1'b0;
            walk_first <= 9'd0;
            walk_cell <= 9'd0;
            walk_last <= 9'd0;
            walk_count <= 10'd0;
            walk_read_pending <= 1'b0;
            walk_splice_valid <= 1'b0;
            walk_splice_last <= 9'd0;
            walk_splice_count <= 10'd0;
        end else begin
            if (walk_load_pending) begin
                walk_active <= 1'b1;
                walk_first <= pending_head;
                walk_cell <= pending_head;
                walk_last <= pending_tail;
                walk_count <= 10'd0;
            end

            if (a_walk) begin
                walk_read_pending <= 1'b1;
            end

            if (a_walk_2) begin
                walk_read_pending <= 1'b0;
                walk_count <= walk_count_next;
                if (walk_end) begin
                    walk_active <= 1'b0;
                    walk_splice_valid <= 1'b1;
                    walk_splice_last <= walk_cell;
                    walk_splice_count <= walk_count_next;
                end else begin
                    walk_cell <= a_read_register[8:0];
                end
            end

            if (splice_walk) begin
                walk_splice_valid <= 1'b0;
            end
        end
    end

    // drops: a one-cell fragment is spliced at once, a longer one after the read of its last row, which holds
    // the cell count. A discard first reads its head row for the tail and the single flag.
    wire        drop_found_single = a_drop_2 && drop_queue_find[0] && a_read_register[28];
    wire        drop_found_chain = a_drop_2 && drop_queue_find[0] && !a_read_register[28];
    wire        drop_counted = a_drop_2 && !drop_queue_find[0];
    wire        drop_load_cell = drop_queue_valid[0] && !drop_queue_chain[0] && !drop_queue_find[0]
                                 && (!drop_splice_valid || splice_drop);
    wire        drop_pop = drop_load_cell || drop_found_single || drop_counted;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (queue_index = 0; queue_index < 2; queue_index = queue_index + 1) begin
                drop_queue_valid[queue_index] <= 1'b0;
                drop_queue_first[queue_index] <= 9'd0;
                drop_queue_last[queue_index] <= 9'd0;
                drop_queue_chain[queue_index] <= 1'b0;
                drop_queue_find[queue_index] <= 1'b0;
            end
            drop_read_pending <= 1'b0;
            drop_splice_valid <= 1'b0;
            drop_splice_first <= 9'd0;
            drop_splice_last <= 9'd0;
            drop_splice_count <= 10'd0;
        end else begin
            if (drop_pop) begin
                drop_queue_valid[0] <= drop_queue_valid[1];
                drop_queue_first[0] <= drop_queue_first[1];
                drop_queue_last[0] <= drop_queue_last[1];
                drop_queue_chain[0] <= drop_queue_chain[1];
                drop_queue_find[0] <= drop_queue_find[1];
                drop_queue_valid[1] <= 1'b0;
            end
            if (drop_enqueue) begin
                if (drop_pop ? !drop_queue_valid[1] : !drop_queue_valid[0]) begin
                    drop_queue_valid[0] <= 1'b1;
                    drop_queue_first[0] <= command_first;
                    drop_queue_last[0] <= command_second;
                    drop_queue_chain[0] <= (command_kind == KIND_DROP);
                    drop_queue_find[0] <= command_discard;
                end else begin
                    drop_queue_valid[1] <= 1'b1;
                    drop_queue_first[1] <= command_first;
                    drop_queue_last[1] <= command_second;
                    drop_queue_chain[1] <= (command_kind == KIND_DROP);
                    drop_queue_find[1] <= command_discard;
                end
            end

            if (a_drop) begin
                drop_read_pending <= 1'b1;
            end
            if (a_drop_2) begin
                drop_read_pending <= 1'b0;
            end

            if (splice_drop) begin
                drop_splice_valid <= 1'b0;
            end
            if (drop_load_cell || drop_found_single) begin
                drop_splice_valid <= 1'b1;
                drop_splice_first <= drop_queue_first[0];
                drop_splice_last <= drop_queue_first[0];
                drop_splice_count <= 10'd1;
            end else if (drop_counted) begin
                drop_splice_valid <= 1'b1;
                drop_splice_first <= drop_queue_first[0];
                drop_splice_last <= drop_queue_last[0];
                drop_splice_count <= {1'b0, a_read_register[27:19]};
            end

            // a discard of several cells goes on as a drop of its head to the tail just read
            if (drop_found_chain) begin
                drop_queue_last[0] <= a_read_register[27:19];
                drop_queue_chain[0] <= 1'b1;
                drop_queue_find[0] <= 1'b0;
            end
        end
    end

    // checks
    always @(posedge clock) begin
        if (reset_n && ready) begin
            assert (!(append_enqueue && second_open && !(link_valid && (link_head == command_second))));
        end
    end

    // data SRAMs, one access per cycle, packer writes first
    assign word_grant = ready && word_request && !word_write;

    wire [8:0]  data_address = word_write ? word_write_cell : word_cell;
    wire [2:0]  data_index = word_write ? word_write_index : word_index;
    wire        data_enable = word_write || word_grant;
    wire [63:0] data_read [0:7];
    reg  [63:0] data_read_register [0:7];
    wire [7:0]  data_select = {7'd0, data_enable} << data_index;

    mlfr_sram_512x64 u_data_0 (
        .clock      (clock),
        .enable     (data_select[0]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[0])
    );

    mlfr_sram_512x64 u_data_1 (
        .clock      (clock),
        .enable     (data_select[1]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[1])
    );

    mlfr_sram_512x64 u_data_2 (
        .clock      (clock),
        .enable     (data_select[2]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[2])
    );

    mlfr_sram_512x64 u_data_3 (
        .clock      (clock),
        .enable     (data_select[3]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[3])
    );

    mlfr_sram_512x64 u_data_4 (
        .clock      (clock),
        .enable     (data_select[4]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[4])
    );

    mlfr_sram_512x64 u_data_5 (
        .clock      (clock),
        .enable     (data_select[5]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[5])
    );

    mlfr_sram_512x64 u_data_6 (
        .clock      (clock),
        .enable     (data_select[6]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[6])
    );

    mlfr_sram_512x64 u_data_7 (
        .clock      (clock),
        .enable     (data_select[7]),
        .write      (word_write),
        .address    (data_address),
        .write_data (word_write_data),
        .write_mask (64'hffff_ffff_ffff_ffff),
        .read_data  (data_read[7])
    );

    always @(posedge clock) begin
        for (macro_index = 0; macro_index < 8; macro_index = macro_index + 1) begin
            data_read_register[macro_index] <= data_read[macro_index];
        end
    end

    reg         word_read_1;
    reg         word_read_2;
    reg  [2:0]  word_index_1;
    reg  [2:0]  word_index_2;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_read_1 <= 1'b0;
            word_read_2 <= 1'b0;
            word_index_1 <= 3'd0;
            word_index_2 <= 3'd0;
        end else begin
            word_read_1 <= word_grant;
            word_read_2 <= word_read_1;
            word_index_1 <= word_index;
            word_index_2 <= word_index_1;
        end
    end

    assign word_valid = word_read_2;
    assign word_data = data_read_register[word_index_2];

endmodule
