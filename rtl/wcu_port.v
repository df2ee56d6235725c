module wcu_port #(
    parameter ENTRIES = 5,
    parameter PORT_ID = 0
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         init_busy,
    input  wire [3:0]                   header_limit,

    // host request and write data
    input  wire                         req_valid,
    output wire                         req_ready,
    input  wire [25:0]                  req_addr,
    input  wire [1:0]                   req_op,
    input  wire [1:0]                   req_beats,
    input  wire [7:0]                   req_tag,
    input  wire                         wr_valid,
    output wire                         wr_ready,
    input  wire [127:0]                 wr_data,
    input  wire [15:0]                  wr_mask,

    // host response
    output wire                         rsp_valid,
    output wire [127:0]                 rsp_data,
    output wire [7:0]                   rsp_tag,
    output wire [1:0]                   rsp_status,
    output wire                         rsp_last,

    // command bus
    output wire                         cmd_valid,
    output wire [2:0]                   cmd_bank,
    output wire                         cmd_write,
    output wire [25:0]                  cmd_addr,
    output wire [1:0]                   cmd_beats,
    output wire [2:0]                   cmd_entry,
    input  wire                         cmd_grant,
    input  wire                         cmd_held,

    // beat bus
    output wire                         beat_valid,
    output wire [2:0]                   beat_bank,
    output wire [2:0]                   beat_entry,
    output wire [1:0]                   beat_index,
    output wire                         beat_last,
    output wire                         beat_partial,
    output wire [127:0]                 beat_data,
    output wire [15:0]                  beat_mask,
    input  wire                         beat_take,

    // commit progress from the banks
    input  wire [7:0]                   accept_valid,
    input  wire [23:0]                  accept_entry,
    input  wire [7:0]                   done_valid,
    input  wire [23:0]                  done_entry,

    // read return
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                         ret_valid,
    input  wire                         ret_drain,
    input  wire [1:0]                   ret_beat,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0]                 ret_data,
    input  wire [15:0]                  ret_mask,
    input  wire                         ret_hit,
    input  wire                         ret_dirty,
    input  wire                         ret_error,

    // forwarding between the ports
    output wire [25:0]                  cmp_addr_out,
    output wire                         cmp_valid_out,
    input  wire [25:0]                  cmp_addr_in,
    input  wire                         cmp_valid_in,
    output wire [ENTRIES-1:0]           cmp_match_out,
    input  wire [ENTRIES-1:0]           cmp_match_in,
    output wire                         fwd_sel_valid_out,
    output wire [2:0]                   fwd_sel_entry_out,
    output wire [1:0]                   fwd_sel_beat_out,
    input  wire                         fwd_sel_valid_in,
    input  wire [2:0]                   fwd_sel_entry_in,
    input  wire [1:0]                   fwd_sel_beat_in,
    output wire [127:0]                 fwd_data_out,
    output wire [15:0]                  fwd_mask_out,
    input  wire [127:0]                 fwd_data_in,
    input  wire [15:0]                  fwd_mask_in,
    output wire [ENTRIES-1:0]           entry_free_out,
    input  wire [ENTRIES-1:0]           entry_free_in,

    // ownership tracker
    output wire [ENTRIES-1:0]           entry_full,
    output wire [ENTRIES*26-1:0]        entry_addr,
    input  wire [ENTRIES-1:0]           blocked,
    input  wire [ENTRIES*ENTRIES-1:0]   older_in,

    output wire                         port_empty
);

    localparam BEATS = ENTRIES * 4;
    localparam SLOTS = 8;
    localparam ANSWER_DEPTH = 4;
    localparam [3:0] ANSWER_LIMIT = 4'd8;

    localparam [1:0] STATUS_OKAY = 2'd0;
    localparam [1:0] STATUS_MISS = 2'd1;
    localparam [1:0] STATUS_ERROR = 2'd2;
    localparam [1:0] STATUS_RETRY = 2'd3;

    // input stage, two requests in order
    reg                 head_valid;
    reg [25:0]          head_addr;
    reg [1:0]           head_op;
    reg [1:0]           head_beats;
    reg [7:0]           head_tag;
    reg [ENTRIES-1:0]   head_line;
    reg                 back_valid;
    reg [25:0]          back_addr;
    reg [1:0]           back_op;
    reg [1:0]           back_beats;
    reg [7:0]           back_tag;
    reg [ENTRIES-1:0]   back_line;
    reg                 req_ready_q;
    reg [1:0]           read_hold;

    // write data stage
    reg                 wbuf_head_valid;
    reg [127:0]         wbuf_head_data;
    reg [15:0]          wbuf_head_mask;
    reg                 wbuf_back_valid;
    reg [127:0]         wbuf_back_data;
    reg [15:0]          wbuf_back_mask;
    reg                 wr_ready_q;

    // entry state
    reg [ENTRIES-1:0]   entry_valid;
    reg [ENTRIES-1:0]   entry_full_q;
    reg [ENTRIES-1:0]   entry_full_d1;
    reg [ENTRIES-1:0]   entry_full_d2;
    reg [ENTRIES-1:0]   entry_header;
    reg [ENTRIES-1:0]   entry_accepted;
    reg [ENTRIES-1:0]   entry_streamed;
    reg [ENTRIES-1:0]   entry_free_q;
    reg [ENTRIES*26-1:0] entry_addr_q;
    reg [ENTRIES*2-1:0] entry_beats;

    // entry being filled
    reg                 fill_active;
    reg [2:0]           fill_entry;
    reg [1:0]           fill_index;
    reg [1:0]           fill_beats;
    reg [7:0]           fill_tag;

    // command register
    reg                 cmd_valid_q;
    reg                 cmd_write_q;
    reg [25:0]          cmd_addr_q;
    reg [1:0]           cmd_beats_q;
    reg [2:0]           cmd_entry_q;
    reg [3:0]           cmd_entry_low;
    wire [ENTRIES-1:0]  cmd_entry_onehot;
    reg [3:0]           header_wait;

    // beat bus register
    reg                 beat_valid_q;
    reg [2:0]           beat_entry_q;
    reg [1:0]           beat_index_q;
    reg                 beat_last_q;
    reg                 beat_partial_q;
    reg [2:0]           beat_bank_q;
    reg [ENTRIES-1:0]   beat_entry_onehot;
    reg [127:0]         beat_data_q;
    reg [15:0]          beat_mask_q;

    // next beat for the beat bus, for a taken and for a held bus
    reg                 beat_taken;
    reg                 next_taken_valid;
    reg [2:0]           next_taken_entry;
    reg [1:0]           next_taken_index;
    reg                 next_taken_last;
    reg                 next_taken_partial;
    reg [2:0]           next_taken_bank;
    reg [BEATS-1:0]     next_taken_sel;
    reg [127:0]         next_taken_data;
    reg [15:0]          next_taken_mask;
    reg                 next_held_valid;
    reg [2:0]           next_held_entry;
    reg [1:0]           next_held_index;
    reg                 next_held_last;
    reg                 next_held_partial;
    reg [2:0]           next_held_bank;
    reg [BEATS-1:0]     next_held_sel;
    reg [127:0]         next_held_data;
    reg [15:0]          next_held_mask;

    // return schedule, slot p merges p cycles from now
    reg [SLOTS-1:0]         slot_valid;
    reg [SLOTS*8-1:0]       slot_tag;
    reg [SLOTS*2-1:0]       slot_beat;
    reg [SLOTS-1:0]         slot_last;
    reg [SLOTS*ENTRIES-1:0] slot_own;
    reg [SLOTS*ENTRIES-1:0] slot_other;

    // preselect for the merge
    reg [BEATS-1:0]     own_sel;
    reg [BEATS-1:0]     fwd_sel;
    reg [ENTRIES-1:0]   own_merge;
    reg [ENTRIES-1:0]   other_merge;
    reg                 fwd_sel_valid_q;
    reg [2:0]           fwd_sel_entry_q;
    reg [1:0]           fwd_sel_beat_q;
    reg [127:0]         own_pre_data;
    reg [15:0]          own_pre_mask;
    reg                 own_over;
    reg [127:0]         fwd_data_q;
    reg [15:0]          fwd_mask_q;

    // write and error answers
    reg [ANSWER_DEPTH*8-1:0] answer_tag;
    reg [ANSWER_DEPTH-1:0]   answer_error;
    reg [1:0]           answer_read_ptr;
    reg [1:0]           answer_write_ptr;
    reg [2:0]           answer_count;
    reg [3:0]           answer_wait;

    // output register
    reg                 rsp_valid_q;
    reg [127:0]         rsp_data_q;
    reg [7:0]           rsp_tag_q;
    reg [1:0]           rsp_status_q;
    reg                 rsp_last_q;
    reg                 port_empty_q;

    // entry storage
    wire [BEATS*128-1:0] store_data;
    wire [BEATS*16-1:0]  store_mask;
    wire [BEATS-1:0]     store_partial;

    // handshakes
    wire request_fire = req_valid & req_ready;
    wire data_fire = wr_valid & wr_ready;

    wire head_write = head_valid & (head_op == 2'd1);
    wire head_reserved = head_valid & head_op[1];
    wire back_write = back_valid & (back_op == 2'd1);

    wire read_command = cmd_valid_q & ~cmd_write_q;
    wire header_command = cmd_valid_q & cmd_write_q;
    wire read_grant = read_command & cmd_grant;
    wire header_grant = header_command & cmd_grant;

    // bank accept and done
    reg [ENTRIES-1:0] accept_set;
    reg [ENTRIES-1:0] done_set;
    always @(*) begin : commit_decode
        integer k;
        integer bank;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            accept_set[k] = 1'b0;
            done_set[k] = 1'b0;
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (accept_valid[bank] && accept_entry[bank*3 +: 3] == k[2:0])
                    accept_set[k] = 1'b1;
                if (done_valid[bank] && done_entry[bank*3 +: 3] == k[2:0])
                    done_set[k] = 1'b1;
            end
        end
    end

    // the entry is freed at the edge where the bank's done pulse is first seen
    wire [ENTRIES-1:0] free_now = done_set;

    // lowest free entry
    // entry_valid is still set at the free edge, so an entry is reused one edge
    // later at the earliest; the other port's late match clear relies on that
    reg [2:0] free_index;
    reg       free_any;
    always @(*) begin : pick_free
        integer k;
        free_index = 3'd0;
        free_any = 1'b0;
        for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
            if (!entry_valid[k]) begin
                free_index = k[2:0];
                free_any = 1'b1;
            end
        end
    end

    // allocation and fill
    wire fill_last_now = fill_active & wbuf_head_valid & (fill_index == fill_beats);
    wire fill_open = ~fill_active | fill_last_now;
    wire answer_room = (answer_count <= ANSWER_DEPTH - 2);
    wire allocate = head_write & ~(|head_line) & free_any & fill_open & answer_room;

    wire       store_write = wbuf_head_valid & (fill_active | allocate);
    wire [2:0] store_entry = fill_active ? fill_entry : free_index;
    wire [1:0] store_index = fill_active ? fill_index : 2'd0;
    wire [1:0] store_beats = fill_active ? fill_beats : head_beats;
    wire [7:0] store_tag = fill_active ? fill_tag : head_tag;
    wire       store_last = (store_index == store_beats);
    wire       answer_push_write = store_write & store_last;

    // a reserved op answers only after the write ahead of it has filled its entry and answered
    wire error_pop = head_reserved & ~fill_active & answer_room;

    // A read on the command bus is always the head, so it cannot allocate or
    // pop as an error. cmd_grant then only selects between the two outcomes.
    wire head_leave = allocate | error_pop;
    wire head_pop = read_command ? cmd_grant : head_leave;

    reg [ENTRIES-1:0] allocate_onehot;
    reg [ENTRIES-1:0] store_onehot;
    always @(*) begin : entry_decode
        integer k;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            allocate_onehot[k] = allocate & (free_index == k[2:0]);
            store_onehot[k] = store_write & (store_entry == k[2:0]);
        end
    end

    // same-line entries of a request entering the input stage
    reg [ENTRIES-1:0] arrive_line;
    always @(*) begin : arrive_compare
        integer k;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (allocate_onehot[k])
                arrive_line[k] = (req_addr == head_addr);
            else
                arrive_line[k] = entry_valid[k] & ~free_now[k] & (req_addr == entry_addr_q[k*26 +: 26]);
        end
    end

    wire [ENTRIES-1:0] back_line_next = (back_line & ~free_now) | (allocate_onehot & {ENTRIES{back_addr == head_addr}});

    // reads stop being offered once an answer has waited ANSWER_LIMIT cycles,
    // so back-to-back one-beat reads cannot starve write and error answers
    wire answer_hold = (answer_wait >= ANSWER_LIMIT);

    // the tracker's blocked output lags a new full entry by two edges
    wire [ENTRIES-1:0] header_waiting = entry_full_d2 & ~entry_header & ~blocked;

    // next command for both outcomes of cmd_grant
    wire [1:0]           option_valid;
    wire [1:0]           option_write;
    wire [2*26-1:0]      option_addr;
    wire [2*2-1:0]       option_beats;
    wire [2*3-1:0]       option_entry;
    wire [2*ENTRIES-1:0] option_entry_onehot;

    genvar outcome;
    generate
        for (outcome = 0; outcome < 2; outcome = outcome + 1) begin : g_option
            wire granted = (outcome == 1);
            wire pop = read_command ? granted : head_leave;

            // next head of the input stage
            reg        next_valid;
            reg [25:0] next_addr;
            reg [1:0]  next_op;
            reg [1:0]  next_beats;
            always @(*) begin
                if (pop & back_valid) begin
                    next_valid = 1'b1;
                    next_addr = back_addr;
                    next_op = back_op;
                    next_beats = back_beats;
                end else if (pop | ~head_valid) begin
                    next_valid = request_fire;
                    next_addr = req_addr;
                    next_op = req_op;
                    next_beats = req_beats;
                end else begin
                    next_valid = 1'b1;
                    next_addr = head_addr;
                    next_op = head_op;
                    next_beats = head_beats;
                end
            end

            // output cycles of a read offered next cycle
            wire read_shadow = granted & read_command & (cmd_beats_q != 2'd0);
            wire booking_busy = slot_valid[6] | ((next_beats != 2'd0) & slot_valid[7]);
            wire read_offer = next_valid & (next_op == 2'd0) & ~read_shadow & ~booking_busy & ~answer_hold;

            // lowest ready header
            wire [ENTRIES-1:0] header_ready = header_waiting & ~({ENTRIES{granted & header_command}} & cmd_entry_onehot);
            reg [ENTRIES-1:0] header_pick;
            reg [2:0]         header_index;
            always @(*) begin : pick_header
                integer k;
                header_pick = {ENTRIES{1'b0}};
                header_index = 3'd0;
                for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
                    if (header_ready[k]) begin
                        header_pick = {ENTRIES{1'b0}};
                        header_pick[k] = 1'b1;
                        header_index = k[2:0];
                    end
                end
            end

            reg [25:0] header_addr;
            reg [1:0]  header_beats;
            always @(*) begin : header_fields
                integer k;
                header_addr = 26'd0;
                header_beats = 2'd0;
                for (k = 0; k < ENTRIES; k = k + 1) begin
                    header_addr = header_addr | (entry_addr_q[k*26 +: 26] & {26{header_pick[k]}});
                    header_beats = header_beats | (entry_beats[k*2 +: 2] & {2{header_pick[k]}});
                end
            end

            // a header that was offered and not taken because its bank holds headers
            // off yields the next cycle, so that bank does not stop this port's reads
            // elsewhere; one refused only for the lookup slot or the other port's turn
            // is offered again, so the port's own reads cannot keep it out
            wire header_any = |header_ready;
            wire header_first = (header_wait >= header_limit) & ~(~granted & header_command & cmd_held);
            wire choose_read = read_offer & ~(header_first & header_any);
            wire choose_header = ~choose_read & header_any;

            assign option_valid[outcome] = choose_read | choose_header;
            assign option_write[outcome] = choose_header;
            assign option_addr[outcome*26 +: 26] = choose_header ? header_addr : next_addr;
            assign option_beats[outcome*2 +: 2] = choose_header ? header_beats : next_beats;
            assign option_entry[outcome*3 +: 3] = choose_header ? header_index : 3'd0;
            assign option_entry_onehot[outcome*ENTRIES +: ENTRIES] = header_pick & {ENTRIES{choose_header}};
        end
    endgenerate

    // beat bus and prefetch
    // The prefetch is the beat the bus shows after its next load. Both of its
    // outcomes are registered and chosen by last cycle's beat_take, so beat_take
    // itself only drives the hold or load choice of the bus register.
    wire               prefetch_valid = beat_taken ? next_taken_valid : next_held_valid;
    wire [2:0]         prefetch_entry = beat_taken ? next_taken_entry : next_held_entry;
    wire [1:0]         prefetch_index = beat_taken ? next_taken_index : next_held_index;
    wire               prefetch_last = beat_taken ? next_taken_last : next_held_last;
    wire               prefetch_partial = beat_taken ? next_taken_partial : next_held_partial;
    wire [2:0]         prefetch_bank = beat_taken ? next_taken_bank : next_held_bank;
    wire [BEATS-1:0]   prefetch_sel = beat_taken ? next_taken_sel : next_held_sel;
    wire [127:0]       prefetch_data = beat_taken ? next_taken_data : next_held_data;
    wire [15:0]        prefetch_mask = beat_taken ? next_taken_mask : next_held_mask;

    wire [ENTRIES-1:0] prefetch_onehot;
    genvar group;
    generate
        for (group = 0; group < ENTRIES; group = group + 1) begin : g_prefetch_onehot
            assign prefetch_onehot[group] = |prefetch_sel[group*4 +: 4];
        end
    endgenerate

    wire [ENTRIES-1:0] accepted_next = (entry_accepted | accept_set) & ~free_now;
    wire [ENTRIES-1:0] streamed_held = entry_streamed & ~free_now;
    wire [ENTRIES-1:0] streamed_taken = (entry_streamed | (beat_entry_onehot & {ENTRIES{beat_last_q}})) & ~free_now;

    // waiting entries once the bus has loaded the prefetch, and while it holds
    wire [ENTRIES-1:0] loaded_waiting = accepted_next & ~streamed_taken & ~prefetch_onehot;
    wire [ENTRIES-1:0] held_waiting = accepted_next & ~streamed_held & ~beat_entry_onehot;

    reg [ENTRIES-1:0] loaded_pick;
    reg [2:0]         loaded_pick_index;
    reg [ENTRIES-1:0] held_pick;
    reg [2:0]         held_pick_index;
    always @(*) begin : pick_stream
        integer k;
        loaded_pick = {ENTRIES{1'b0}};
        loaded_pick_index = 3'd0;
        held_pick = {ENTRIES{1'b0}};
        held_pick_index = 3'd0;
        for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
            if (loaded_waiting[k]) begin
                loaded_pick = {ENTRIES{1'b0}};
                loaded_pick[k] = 1'b1;
                loaded_pick_index = k[2:0];
            end
            if (held_waiting[k]) begin
                held_pick = {ENTRIES{1'b0}};
                held_pick[k] = 1'b1;
                held_pick_index = k[2:0];
            end
        end
    end

    // beat after the prefetched one
    wire               loaded_more = prefetch_valid & ~prefetch_last;
    wire               loaded_valid = loaded_more | (|loaded_waiting);
    wire [ENTRIES-1:0] loaded_onehot = loaded_more ? prefetch_onehot : loaded_pick;
    wire [2:0]         loaded_entry = loaded_more ? prefetch_entry : loaded_pick_index;
    wire [1:0]         loaded_index = loaded_more ? prefetch_index + 2'd1 : 2'd0;

    reg [BEATS-1:0] loaded_sel;
    always @(*) begin : loaded_decode
        integer k;
        for (k = 0; k < BEATS; k = k + 1) begin
            if (k % 4 == 0)
                loaded_sel[k] = ~loaded_more & loaded_pick[k / 4];
            else
                loaded_sel[k] = loaded_more & prefetch_sel[k - 1];
        end
    end

    reg [127:0] loaded_data;
    reg [15:0]  loaded_mask;
    reg         loaded_partial;
    reg [1:0]   loaded_beats;
    reg [2:0]   loaded_bank;
    always @(*) begin : loaded_select
        integer k;
        loaded_data = 128'd0;
        loaded_mask = 16'd0;
        loaded_partial = 1'b0;
        loaded_beats = 2'd0;
        loaded_bank = 3'd0;
        for (k = 0; k < BEATS; k = k + 1) begin
            loaded_data = loaded_data | (store_data[k*128 +: 128] & {128{loaded_sel[k]}});
            loaded_mask = loaded_mask | (store_mask[k*16 +: 16] & {16{loaded_sel[k]}});
            loaded_partial = loaded_partial | (store_partial[k] & loaded_sel[k]);
        end
        for (k = 0; k < ENTRIES; k = k + 1) begin
            loaded_beats = loaded_beats | (entry_beats[k*2 +: 2] & {2{loaded_onehot[k]}});
            loaded_bank = loaded_bank | (entry_addr_q[k*26 +: 3] & {3{loaded_onehot[k]}});
        end
    end

    // first beat of the next entry while the bus holds a last beat
    reg [BEATS-1:0] held_sel;
    reg [127:0]     held_data;
    reg [15:0]      held_mask;
    reg             held_partial;
    reg [1:0]       held_beats;
    reg [2:0]       held_bank;
    always @(*) begin : held_select
        integer k;
        held_sel = {BEATS{1'b0}};
        held_data = 128'd0;
        held_mask = 16'd0;
        held_partial = 1'b0;
        held_beats = 2'd0;
        held_bank = 3'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            held_sel[k*4] = held_pick[k];
            held_data = held_data | (store_data[k*4*128 +: 128] & {128{held_pick[k]}});
            held_mask = held_mask | (store_mask[k*4*16 +: 16] & {16{held_pick[k]}});
            held_partial = held_partial | (store_partial[k*4] & held_pick[k]);
            held_beats = held_beats | (entry_beats[k*2 +: 2] & {2{held_pick[k]}});
            held_bank = held_bank | (entry_addr_q[k*26 +: 3] & {3{held_pick[k]}});
        end
    end

    // prefetch while the bus holds, renewed after a last beat
    wire hold_renew = beat_valid_q & beat_last_q;
    wire hold_keep = beat_valid_q & ~beat_last_q;

    wire               kept_valid = hold_keep ? prefetch_valid : (hold_renew ? (|held_waiting) : loaded_valid);
    wire [2:0]         kept_entry = hold_keep ? prefetch_entry : (hold_renew ? held_pick_index : loaded_entry);
    wire [1:0]         kept_index = hold_keep ? prefetch_index : (hold_renew ? 2'd0 : loaded_index);
    wire               kept_last = hold_keep ? prefetch_last : (hold_renew ? (held_beats == 2'd0) : (loaded_index == loaded_beats));
    wire               kept_partial = hold_keep ? prefetch_partial : (hold_renew ? held_partial : loaded_partial);
    wire [2:0]         kept_bank = hold_keep ? prefetch_bank : (hold_renew ? held_bank : loaded_bank);
    wire [BEATS-1:0]   kept_sel = hold_keep ? prefetch_sel : (hold_renew ? held_sel : loaded_sel);
    wire [127:0]       kept_data = hold_keep ? prefetch_data : (hold_renew ? held_data : loaded_data);
    wire [15:0]        kept_mask = hold_keep ? prefetch_mask : (hold_renew ? held_mask : loaded_mask);

    // forwarding request to the other port, three cycles ahead of the merge
    wire [ENTRIES-1:0] request_other = slot_other[3*ENTRIES +: ENTRIES] & ~entry_free_in;
    reg [2:0] request_other_entry;
    always @(*) begin : request_encode
        integer k;
        request_other_entry = 3'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (request_other[k])
                request_other_entry = request_other_entry | k[2:0];
        end
    end

    // entries of the next merge, taken from slot 2 before the shift
    wire [ENTRIES-1:0] next_own = slot_own[2*ENTRIES +: ENTRIES] & ~free_now & {ENTRIES{slot_valid[2]}};
    wire [ENTRIES-1:0] next_other = slot_other[2*ENTRIES +: ENTRIES] & ~entry_free_in & {ENTRIES{slot_valid[2]}};

    // one-hot beat selects, empty for beats the write did not cover
    reg [BEATS-1:0] own_sel_next;
    reg [BEATS-1:0] fwd_sel_next;
    always @(*) begin : preselect_decode
        integer k;
        reg [2:0] index;
        reg [1:0] line_beat;
        for (k = 0; k < BEATS; k = k + 1) begin
            index = k[4:2];
            line_beat = k[1:0];
            own_sel_next[k] = next_own[index] & (slot_beat[5:4] == line_beat) & (line_beat <= entry_beats[index*2 +: 2]);
            fwd_sel_next[k] = fwd_sel_valid_in & (fwd_sel_entry_in == index) & (fwd_sel_beat_in == line_beat) & (line_beat <= entry_beats[index*2 +: 2]);
        end
    end

    // preselected entry beats, one edge ahead of the merge
    reg [127:0] own_pick_data;
    reg [15:0]  own_pick_mask;
    reg [127:0] fwd_pick_data;
    reg [15:0]  fwd_pick_mask;
    always @(*) begin : preselect
        integer k;
        own_pick_data = 128'd0;
        own_pick_mask = 16'd0;
        fwd_pick_data = 128'd0;
        fwd_pick_mask = 16'd0;
        for (k = 0; k < BEATS; k = k + 1) begin
            own_pick_data = own_pick_data | (store_data[k*128 +: 128] & {128{own_sel[k]}});
            own_pick_mask = own_pick_mask | (store_mask[k*16 +: 16] & {16{own_sel[k]}});
            fwd_pick_data = fwd_pick_data | (store_data[k*128 +: 128] & {128{fwd_sel[k]}});
            fwd_pick_mask = fwd_pick_mask | (store_mask[k*16 +: 16] & {16{fwd_sel[k]}});
        end
    end

    // own entry newer than the other port's, from the A-side matrix
    reg own_newer;
    always @(*) begin : rank_select
        integer i;
        integer j;
        own_newer = (PORT_ID == 0);
        for (i = 0; i < ENTRIES; i = i + 1) begin
            for (j = 0; j < ENTRIES; j = j + 1) begin
                if (own_merge[i] & other_merge[j]) begin
                    if (PORT_ID == 0)
                        own_newer = ~older_in[i*ENTRIES+j];
                    else
                        own_newer = older_in[j*ENTRIES+i];
                end
            end
        end
    end

    // byte merge and status
    wire own_use = |slot_own[ENTRIES-1:0];
    wire other_use = |slot_other[ENTRIES-1:0];
    wire [15:0] own_bytes = own_pre_mask & {16{own_use}};
    wire [15:0] other_bytes = fwd_mask_in & {16{other_use}};
    wire [15:0] take_own = own_bytes & ({16{own_over}} | ~other_bytes);
    wire [15:0] take_other = other_bytes & ~take_own;
    wire [15:0] bank_bytes = ret_mask & {16{ret_hit}};
    wire        line_valid = &(bank_bytes | own_bytes | other_bytes);

    reg [127:0] merge_data;
    always @(*) begin : byte_merge
        integer b;
        for (b = 0; b < 16; b = b + 1) begin
            if (take_own[b])
                merge_data[b*8 +: 8] = own_pre_data[b*8 +: 8];
            else if (take_other[b])
                merge_data[b*8 +: 8] = fwd_data_in[b*8 +: 8];
            else
                merge_data[b*8 +: 8] = ret_data[b*8 +: 8];
        end
    end

    reg [1:0] merge_status;
    always @(*) begin
        if (ret_error)
            merge_status = STATUS_ERROR;
        else if (line_valid)
            merge_status = STATUS_OKAY;
        else if ((ret_hit & ret_dirty) | own_use | other_use)
            merge_status = STATUS_RETRY;
        else
            merge_status = STATUS_MISS;
    end

    wire answer_pop = ~slot_valid[0] & (answer_count != 3'd0);
    wire answer_push = answer_push_write | error_pop;

    // input stage
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_line <= {ENTRIES{1'b0}};
            back_valid <= 1'b0;
            back_line <= {ENTRIES{1'b0}};
        end else if (head_pop & back_valid) begin
            head_valid <= 1'b1;
            head_line <= back_line_next;
            back_valid <= request_fire;
            back_line <= arrive_line;
        end else if (head_pop | ~head_valid) begin
            head_valid <= request_fire;
            head_line <= arrive_line;
            back_valid <= 1'b0;
            back_line <= {ENTRIES{1'b0}};
        end else begin
            head_line <= head_line & ~free_now;
            if (!back_valid) begin
                back_valid <= request_fire;
                back_line <= arrive_line;
            end else begin
                back_line <= back_line_next;
            end
        end
    end

    always @(posedge clk) begin
        if (head_pop & back_valid) begin
            head_addr <= back_addr;
            head_op <= back_op;
            head_beats <= back_beats;
            head_tag <= back_tag;
        end else if (head_pop | ~head_valid) begin
            head_addr <= req_addr;
            head_op <= req_op;
            head_beats <= req_beats;
            head_tag <= req_tag;
        end
        if (request_fire & (head_pop ? back_valid : (head_valid & ~back_valid))) begin
            back_addr <= req_addr;
            back_op <= req_op;
            back_beats <= req_beats;
            back_tag <= req_tag;
        end
    end

    // request ready, held low after a read for its extra beats
    wire [1:0] queue_count = {1'b0, head_valid} + {1'b0, back_valid};
    wire [2:0] queue_stay = {1'b0, queue_count} + {2'b0, request_fire};
    wire [1:0] read_hold_next = (request_fire & (req_op == 2'd0)) ? req_beats : ((read_hold != 2'd0) ? read_hold - 2'd1 : 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            req_ready_q <= 1'b0;
            read_hold <= 2'd0;
        end else begin
            if (head_pop)
                req_ready_q <= (queue_stay <= 3'd2) & (read_hold_next == 2'd0);
            else
                req_ready_q <= (queue_stay <= 3'd1) & (read_hold_next == 2'd0);
            read_hold <= read_hold_next;
        end
    end

    // write data stage
    wire [1:0] wbuf_count = {1'b0, wbuf_head_valid} + {1'b0, wbuf_back_valid};
    wire [2:0] wbuf_next = {1'b0, wbuf_count} + {2'b0, data_fire} - {2'b0, store_write};

    always @(posedge clk) begin
        if (!rst_n) begin
            wbuf_head_valid <= 1'b0;
            wbuf_back_valid <= 1'b0;
            wr_ready_q <= 1'b0;
        end else begin
            if (store_write & wbuf_back_valid) begin
                wbuf_head_valid <= 1'b1;
                wbuf_back_valid <= data_fire;
            end else if (store_write | ~wbuf_head_valid) begin
                wbuf_head_valid <= data_fire;
                wbuf_back_valid <= 1'b0;
            end else if (!wbuf_back_valid) begin
                wbuf_back_valid <= data_fire;
            end
            wr_ready_q <= (wbuf_next <= 3'd1);
        end
    end

    always @(posedge clk) begin
        if (store_write & wbuf_back_valid) begin
            wbuf_head_data <= wbuf_back_data;
            wbuf_head_mask <= wbuf_back_mask;
        end else if (store_write | ~wbuf_head_valid) begin
            wbuf_head_data <= wr_data;
            wbuf_head_mask <= wr_mask;
        end
        if (data_fire & (store_write ? wbuf_back_valid : (wbuf_head_valid & ~wbuf_back_valid))) begin
            wbuf_back_data <= wr_data;
            wbuf_back_mask <= wr_mask;
        end
    end

    // entry storage, one clock gate per beat
    genvar entry;
    genvar beat;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            for (beat = 0; beat < 4; beat = beat + 1) begin : g_beat
                localparam [1:0] INDEX = beat;
                wire        gated_clk;
                reg [127:0] data;
                reg [15:0]  mask;
                reg         partial;

                wcu_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (store_onehot[entry] & (store_index == INDEX)),
                    .scan_en   (scan_en),
                    .gated_clk (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= wbuf_head_data;
                    mask <= wbuf_head_mask;
                    partial <= ~&wbuf_head_mask;
                end

                assign store_data[(entry*4+beat)*128 +: 128] = data;
                assign store_mask[(entry*4+beat)*16 +: 16] = mask;
                assign store_partial[entry*4+beat] = partial;
            end
        end
    endgenerate

    always @(posedge clk) begin : entry_fields
        integer k;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (allocate_onehot[k]) begin
                entry_addr_q[k*26 +: 26] <= head_addr;
                entry_beats[k*2 +: 2] <= head_beats;
            end
        end
    end

    // entry life
    always @(posedge clk) begin : entry_state
        integer k;
        if (!rst_n) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_full_q <= {ENTRIES{1'b0}};
            entry_full_d1 <= {ENTRIES{1'b0}};
            entry_full_d2 <= {ENTRIES{1'b0}};
            entry_header <= {ENTRIES{1'b0}};
            entry_accepted <= {ENTRIES{1'b0}};
            entry_free_q <= {ENTRIES{1'b0}};
        end else begin
            for (k = 0; k < ENTRIES; k = k + 1) begin
                if (free_now[k]) begin
                    entry_valid[k] <= 1'b0;
                    entry_full_q[k] <= 1'b0;
                    entry_full_d1[k] <= 1'b0;
                    entry_full_d2[k] <= 1'b0;
                    entry_header[k] <= 1'b0;
                    entry_accepted[k] <= 1'b0;
                end else begin
                    if (allocate_onehot[k])
                        entry_valid[k] <= 1'b1;
                    if (store_onehot[k] & store_last)
                        entry_full_q[k] <= 1'b1;
                    entry_full_d1[k] <= entry_full_q[k];
                    entry_full_d2[k] <= entry_full_d1[k];
                    if (header_grant & cmd_entry_onehot[k])
                        entry_header[k] <= 1'b1;
                    if (accept_set[k])
                        entry_accepted[k] <= 1'b1;
                end
            end
            entry_free_q <= free_now;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            entry_streamed <= {ENTRIES{1'b0}};
        else if (beat_take)
            entry_streamed <= streamed_taken;
        else
            entry_streamed <= streamed_held;
    end

    // fill pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_active <= 1'b0;
            fill_entry <= 3'd0;
            fill_index <= 2'd0;
            fill_beats <= 2'd0;
            fill_tag <= 8'd0;
        end else if (fill_active) begin
            if (store_write & store_last & allocate) begin
                fill_entry <= free_index;
                fill_index <= 2'd0;
                fill_beats <= head_beats;
                fill_tag <= head_tag;
            end else if (store_write & store_last) begin
                fill_active <= 1'b0;
            end else if (store_write) begin
                fill_index <= fill_index + 2'd1;
            end
        end else if (allocate) begin
            fill_entry <= free_index;
            fill_beats <= head_beats;
            fill_tag <= head_tag;
            fill_active <= ~(store_write & store_last);
            fill_index <= {1'b0, store_write};
        end
    end

    // command register
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid_q <= 1'b0;
            cmd_write_q <= 1'b0;
            cmd_addr_q <= 26'd0;
            cmd_beats_q <= 2'd0;
            cmd_entry_q <= 3'd0;
            cmd_entry_low <= 4'd0;
            header_wait <= 4'd0;
        end else begin
            if (cmd_grant) begin
                cmd_valid_q <= option_valid[1];
                cmd_write_q <= option_write[1];
                cmd_addr_q <= option_addr[26 +: 26];
                cmd_beats_q <= option_beats[2 +: 2];
                cmd_entry_q <= option_entry[3 +: 3];
                cmd_entry_low <= option_entry_onehot[ENTRIES +: 4];
            end else begin
                cmd_valid_q <= option_valid[0];
                cmd_write_q <= option_write[0];
                cmd_addr_q <= option_addr[0 +: 26];
                cmd_beats_q <= option_beats[0 +: 2];
                cmd_entry_q <= option_entry[0 +: 3];
                cmd_entry_low <= option_entry_onehot[0 +: 4];
            end
            if (header_grant | ~(|header_waiting))
                header_wait <= 4'd0;
            else if (header_wait != 4'hf)
                header_wait <= header_wait + 4'd1;
        end
    end

    // entries above 3 decode the index instead of holding a onehot flop, which would only copy an index bit
    genvar high_entry;
    generate
        for (high_entry = 4; high_entry < ENTRIES; high_entry = high_entry + 1) begin : command_entry_decode
            assign cmd_entry_onehot[high_entry] = (cmd_entry_q == high_entry);
        end
    endgenerate
    assign cmd_entry_onehot[3:0] = cmd_entry_low;

    // beat bus
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            beat_entry_q <= 3'd0;
            beat_index_q <= 2'd0;
            beat_last_q <= 1'b0;
            beat_partial_q <= 1'b0;
            beat_bank_q <= 3'd0;
            beat_entry_onehot <= {ENTRIES{1'b0}};
        end else if (beat_take | ~beat_valid_q) begin
            beat_valid_q <= prefetch_valid;
            beat_entry_q <= prefetch_entry;
            beat_index_q <= prefetch_index;
            beat_last_q <= prefetch_last;
            beat_partial_q <= prefetch_partial;
            beat_bank_q <= prefetch_bank;
            beat_entry_onehot <= prefetch_onehot;
        end
    end

    always @(posedge clk) begin
        if (beat_take | ~beat_valid_q) begin
            beat_data_q <= prefetch_data;
            beat_mask_q <= prefetch_mask;
        end
    end

    // reset value is the empty bus pick, which is a last beat
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_taken <= 1'b0;
            next_taken_valid <= 1'b0;
            next_taken_entry <= 3'd0;
            next_taken_index <= 2'd0;
            next_taken_last <= 1'b1;
            next_taken_partial <= 1'b0;
            next_taken_bank <= 3'd0;
            next_taken_sel <= {BEATS{1'b0}};
            next_held_valid <= 1'b0;
            next_held_entry <= 3'd0;
            next_held_index <= 2'd0;
            next_held_last <= 1'b1;
            next_held_partial <= 1'b0;
            next_held_bank <= 3'd0;
            next_held_sel <= {BEATS{1'b0}};
        end else begin
            beat_taken <= beat_take;
            next_taken_valid <= loaded_valid;
            next_taken_entry <= loaded_entry;
            next_taken_index <= loaded_index;
            next_taken_last <= (loaded_index == loaded_beats);
            next_taken_partial <= loaded_partial;
            next_taken_bank <= loaded_bank;
            next_taken_sel <= loaded_sel;
            next_held_valid <= kept_valid;
            next_held_entry <= kept_entry;
            next_held_index <= kept_index;
            next_held_last <= kept_last;
            next_held_partial <= kept_partial;
            next_held_bank <= kept_bank;
            next_held_sel <= kept_sel;
        end
    end

    always @(posedge clk) begin
        next_taken_data <= loaded_data;
        next_taken_mask <= loaded_mask;
        next_held_data <= kept_data;
        next_held_mask <= kept_mask;
    end

    // return schedule
    // own matches clear at the free edge, the other port's one edge later from
    // its registered pulse, still before a reused entry's data reaches a preselect
    always @(posedge clk) begin : schedule
        integer p;
        if (!rst_n) begin
            slot_valid <= {SLOTS{1'b0}};
            slot_own <= {SLOTS*ENTRIES{1'b0}};
            slot_other <= {SLOTS*ENTRIES{1'b0}};
        end else begin
            for (p = 0; p < SLOTS; p = p + 1) begin
                if (read_grant && p >= 4 && p[1:0] <= cmd_beats_q) begin
                    slot_valid[p] <= 1'b1;
                    slot_own[p*ENTRIES +: ENTRIES] <= head_line & entry_full_q & ~free_now;
                    slot_other[p*ENTRIES +: ENTRIES] <= cmp_match_in & ~entry_free_in;
                end else if (p == SLOTS - 1) begin
                    slot_valid[p] <= 1'b0;
                    slot_own[p*ENTRIES +: ENTRIES] <= {ENTRIES{1'b0}};
                    slot_other[p*ENTRIES +: ENTRIES] <= {ENTRIES{1'b0}};
                end else begin
                    slot_valid[p] <= slot_valid[p+1];
                    slot_own[p*ENTRIES +: ENTRIES] <= slot_own[(p+1)*ENTRIES +: ENTRIES] & ~free_now;
                    slot_other[p*ENTRIES +: ENTRIES] <= slot_other[(p+1)*ENTRIES +: ENTRIES] & ~entry_free_in;
                end
            end
        end
    end

    always @(posedge clk) begin : schedule_fields
        integer p;
        for (p = 0; p < SLOTS; p = p + 1) begin
            if (read_grant && p >= 4 && p[1:0] <= cmd_beats_q) begin
                slot_tag[p*8 +: 8] <= head_tag;
                slot_last[p] <= (p[1:0] == cmd_beats_q);
            end else if (p < SLOTS - 1) begin
                slot_tag[p*8 +: 8] <= slot_tag[(p+1)*8 +: 8];
                slot_last[p] <= slot_last[p+1];
            end
        end
    end

    // the top slots' beat bits only ever load a one, so they are reset to start defined
    always @(posedge clk) begin : schedule_beats
        integer p;
        for (p = 0; p < SLOTS; p = p + 1) begin
            if (!rst_n)
                slot_beat[p*2 +: 2] <= 2'd0;
            else if (read_grant && p >= 4 && p[1:0] <= cmd_beats_q)
                slot_beat[p*2 +: 2] <= p[1:0];
            else if (p < SLOTS - 1)
                slot_beat[p*2 +: 2] <= slot_beat[(p+1)*2 +: 2];
        end
    end

    // preselect registers
    always @(posedge clk) begin
        if (!rst_n) begin
            own_sel <= {BEATS{1'b0}};
            fwd_sel <= {BEATS{1'b0}};
            own_merge <= {ENTRIES{1'b0}};
            other_merge <= {ENTRIES{1'b0}};
            fwd_sel_valid_q <= 1'b0;
            fwd_sel_entry_q <= 3'd0;
            fwd_sel_beat_q <= 2'd0;
        end else begin
            own_sel <= own_sel_next;
            fwd_sel <= fwd_sel_next;
            own_merge <= next_own;
            other_merge <= next_other;
            fwd_sel_valid_q <= slot_valid[3] & (|request_other);
            fwd_sel_entry_q <= request_other_entry;
            fwd_sel_beat_q <= slot_beat[7:6];
        end
    end

    always @(posedge clk) begin
        own_pre_data <= own_pick_data;
        own_pre_mask <= own_pick_mask;
        own_over <= own_newer;
        fwd_data_q <= fwd_pick_data;
        fwd_mask_q <= fwd_pick_mask;
    end

    // answer queue
    always @(posedge clk) begin : answer_queue
        integer k;
        if (!rst_n) begin
            answer_read_ptr <= 2'd0;
            answer_write_ptr <= 2'd0;
            answer_count <= 3'd0;
            answer_wait <= 4'd0;
            answer_tag <= {ANSWER_DEPTH*8{1'b0}};
            answer_error <= {ANSWER_DEPTH{1'b0}};
        end else begin
            if (answer_push)
                answer_write_ptr <= answer_write_ptr + 2'd1;
            if (answer_pop)
                answer_read_ptr <= answer_read_ptr + 2'd1;
            answer_count <= answer_count + {2'b0, answer_push} - {2'b0, answer_pop};
            if (answer_pop | (answer_count == 3'd0))
                answer_wait <= 4'd0;
            else if (!answer_hold)
                answer_wait <= answer_wait + 4'd1;
            // decode the write slot. A variable part-select here becomes a shift in the
            // netlist that selects below bit 0, and simulation then drops slots 1 to 3.
            for (k = 0; k < ANSWER_DEPTH; k = k + 1) begin
                if (answer_push && answer_write_ptr == k[1:0]) begin
                    answer_tag[k*8 +: 8] <= answer_push_write ? store_tag : head_tag;
                    answer_error[k] <= ~answer_push_write;
                end
            end
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q <= 1'b0;
            rsp_tag_q <= 8'd0;
            rsp_status_q <= STATUS_OKAY;
            rsp_last_q <= 1'b0;
        end else if (slot_valid[0]) begin
            rsp_valid_q <= 1'b1;
            rsp_tag_q <= slot_tag[7:0];
            rsp_status_q <= merge_status;
            rsp_last_q <= slot_last[0];
        end else begin
            rsp_valid_q <= answer_count != 3'd0;
            rsp_tag_q <= answer_tag[answer_read_ptr*8 +: 8];
            rsp_status_q <= answer_error[answer_read_ptr] ? STATUS_ERROR : STATUS_OKAY;
            rsp_last_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        rsp_data_q <= merge_data & {128{slot_valid[0] & ~ret_error}};
    end

    always @(posedge clk) begin
        if (!rst_n)
            port_empty_q <= 1'b1;
        else
            port_empty_q <= ~(|entry_valid) & ~head_write & ~back_write & ~(request_fire & (req_op == 2'd1));
    end

    // other port's view
    reg [ENTRIES-1:0] cmp_match;
    always @(*) begin : other_compare
        integer k;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            cmp_match[k] = cmp_valid_in & entry_full_q[k] & (entry_addr_q[k*26 +: 26] == cmp_addr_in);
        end
    end

    // outputs
    wire port_live = rst_n & ~init_busy;

    assign req_ready = req_ready_q & port_live;
    assign wr_ready = wr_ready_q & port_live;
    assign rsp_valid = rsp_valid_q & port_live;
    assign rsp_data = rsp_data_q;
    assign rsp_tag = rsp_tag_q;
    assign rsp_status = rsp_status_q;
    assign rsp_last = rsp_last_q;

    assign cmd_valid = cmd_valid_q;
    assign cmd_bank = cmd_addr_q[2:0];
    assign cmd_write = cmd_write_q;
    assign cmd_addr = cmd_addr_q;
    assign cmd_beats = cmd_beats_q;
    assign cmd_entry = cmd_entry_q;

    assign beat_valid = beat_valid_q;
    assign beat_bank = beat_bank_q;
    assign beat_entry = beat_entry_q;
    assign beat_index = beat_index_q;
    assign beat_last = beat_last_q;
    assign beat_partial = beat_partial_q;
    assign beat_data = beat_data_q;
    assign beat_mask = beat_mask_q;

    assign cmp_addr_out = cmd_addr_q;
    assign cmp_valid_out = cmd_valid_q & ~cmd_write_q;
    assign cmp_match_out = cmp_match;
    assign fwd_sel_valid_out = fwd_sel_valid_q;
    assign fwd_sel_entry_out = fwd_sel_entry_q;
    assign fwd_sel_beat_out = fwd_sel_beat_q;
    assign fwd_data_out = fwd_data_q;
    assign fwd_mask_out = fwd_mask_q;
    assign entry_free_out = entry_free_q;

    assign entry_full = entry_full_q;
    assign entry_addr = entry_addr_q;
    assign port_empty = port_empty_q;

endmodule
