module wcu_bank #(
    parameter BANK_ID = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         stn_valid,
    input  wire         stn_port,
    input  wire         stn_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [25:0]  stn_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]   stn_beats,
    input  wire [2:0]   stn_entry,

    // beats arrive in order, so the bank counts rows itself
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         wd_valid,
    input  wire [1:0]   wd_index,
    input  wire         wd_last,
    input  wire         wd_partial,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0] wd_data,
    input  wire [15:0]  wd_mask,

    input  wire         a_beat_valid,
    input  wire [2:0]   a_beat_bank,
    input  wire [2:0]   a_beat_entry,
    input  wire         a_beat_partial,
    input  wire         b_beat_valid,
    input  wire [2:0]   b_beat_bank,
    input  wire [2:0]   b_beat_entry,
    input  wire         b_beat_partial,

    output wire         lookup_ready,
    output reg  [3:0]   read_ok,
    output reg          header_ok,
    output wire         take_a,
    output wire         take_b,

    output reg          accept_valid,
    output reg          accept_port,
    output reg  [2:0]   accept_entry,
    output reg          done_valid,
    output reg          done_port,
    output reg  [2:0]   done_entry,

    output reg          rsp_valid,
    output reg          rsp_port,
    output reg          rsp_drain,
    output reg  [1:0]   rsp_beat,
    output reg          rsp_hit,
    output reg          rsp_dirty,
    output reg          rsp_error,
    output wire [127:0] rsp_data,
    output wire [15:0]  rsp_mask,

    output reg  [63:0]  dirty_map,
    output wire         urgent_valid,
    output wire [4:0]   urgent_set,
    input  wire         drain_req,
    input  wire [4:0]   drain_set,
    input  wire         drain_way,
    output reg          drain_ack,
    output reg          drain_ok,
    output reg  [17:0]  drain_tag,
    output reg          drain_owner,
    input  wire         clean_req,
    input  wire [4:0]   clean_set,
    input  wire         clean_way,
    output reg          clean_ack,
    input  wire         host_pending,

    input  wire [3:0]   beat_limit,
    input  wire         inject_arm,
    output reg          parity_event,
    output reg  [4:0]   parity_set,
    output reg          parity_way,
    output reg          parity_lost_dirty,

    output reg          init_busy
);

    localparam [1:0] KIND_READ   = 2'd0;
    localparam [1:0] KIND_HEADER = 2'd1;
    localparam [1:0] KIND_DRAIN  = 2'd2;
    localparam [1:0] KIND_CLEAN  = 2'd3;
    localparam [2:0] BANK        = BANK_ID;

    // tag way: parity, pending, owner, dirty, valid, tag[17:0]
    localparam PARITY  = 22;
    localparam PENDING = 21;
    localparam OWNER   = 20;
    localparam DIRTY   = 19;
    localparam VALID   = 18;

    wire [45:0]  tag_rdata;
    wire [63:0]  mask_rdata;
    wire [127:0] data_rdata;

    reg          tag_ce;
    reg          tag_we;
    reg  [4:0]   tag_addr;
    wire [45:0]  tag_wdata;

    reg  [4:0]   sweep_row;

    reg          lookup_valid;
    reg  [1:0]   lookup_kind;
    reg  [4:0]   lookup_set;
    reg  [17:0]  lookup_tag;
    reg          lookup_port;
    reg  [2:0]   lookup_entry;
    reg  [1:0]   lookup_beats;
    reg          lookup_way;
    reg          lookup_check;
    reg          lookup_bypass;

    reg          bypass_valid;
    reg  [4:0]   bypass_set;
    reg  [45:0]  bypass_data;

    reg          inject_pending;
    reg          claim;
    reg          lookup_ready_reg;

    reg          wait_valid;
    reg  [4:0]   wait_set;
    reg  [17:0]  wait_tag;
    reg          wait_port;
    reg  [2:0]   wait_entry;
    reg  [1:0]   wait_beats;

    reg          commit_open;
    reg          commit_taking;
    reg  [4:0]   commit_set;
    reg          commit_way;
    reg          commit_port;
    reg  [2:0]   commit_entry;
    reg  [1:0]   commit_beats;
    reg  [1:0]   commit_next_beat;
    reg  [3:0]   beat_wait;

    // the dirty map follows the tag write one cycle later, off the tag loop
    reg          dirty_update;
    reg  [4:0]   dirty_update_set;
    reg  [1:0]   dirty_update_ways;

    reg          mask_clear;
    reg  [5:0]   mask_clear_row;

    reg  [5:2]   reserved;
    reg  [4:0]   read_set;
    reg          read_way;
    reg  [1:0]   read_beat;
    reg          read_port;
    reg          read_hit;
    reg          read_dirty;
    reg          read_error;

    reg          drain_active;
    reg  [4:0]   drain_row_set;
    reg          drain_row_way;
    reg  [1:0]   drain_beat;

    reg          rmw_pending;
    reg          data_ce;
    reg          data_we;
    reg          data_merge;
    reg          data_respond;
    reg          data_drain;
    reg          data_last;
    reg  [7:0]   data_addr;
    reg          data_port;
    reg          data_hit;
    reg          data_dirty;
    reg          data_error;
    reg          done_pending;

    // drain guard
    // a drain step that has waited seven cycles goes ahead of host lookups and reads, so a drain in flight ends in
    // bounded time and an urgent drain of another bank never waits on this bank's host traffic. Commit beats still go
    // ahead of drain row reads: a commit has at most four beats and the next one needs a new header, so the rows
    // find free data macro cycles between commits
    reg  [2:0]   drain_wait;
    wire         drain_due = &drain_wait;

    // lookup requests
    wire clean_want = clean_req & ~clean_ack & ~init_busy & ~(lookup_valid & (lookup_kind == KIND_CLEAN));
    wire drain_want = drain_req & ~drain_ack & ~init_busy & ~(lookup_valid & (lookup_kind == KIND_DRAIN));
    wire wait_way_free = ~(dirty_map[{wait_set, 1'b0}] & dirty_map[{wait_set, 1'b1}]);
    wire retry_want = wait_valid & wait_way_free & ~(lookup_valid & (lookup_kind == KIND_HEADER));
    wire internal_want = clean_want | drain_want | retry_want;
    wire urgent_want = wait_valid & internal_want;
    wire normal_want = ~wait_valid & internal_want & (~host_pending | drain_due);
    wire start = claim & internal_want & ~stn_valid & ~lookup_valid;
    wire claim_next = (urgent_want | normal_want) & ~start;

    assign lookup_ready = lookup_ready_reg & ~stn_valid;

    // lookup source
    reg  [1:0]  source_kind;
    reg  [4:0]  source_set;
    reg  [17:0] source_tag;
    reg         source_port;
    reg  [2:0]  source_entry;
    reg  [1:0]  source_beats;
    reg         source_way;

    always @(*) begin
        source_kind = KIND_HEADER;
        source_set = wait_set;
        source_tag = wait_tag;
        source_port = wait_port;
        source_entry = wait_entry;
        source_beats = wait_beats;
        source_way = 1'b0;
        if (stn_valid) begin
            source_kind = stn_write ? KIND_HEADER : KIND_READ;
            source_set = stn_addr[7:3];
            source_tag = stn_addr[25:8];
            source_port = stn_port;
            source_entry = stn_entry;
            source_beats = stn_beats;
        end else if (clean_want) begin
            source_kind = KIND_CLEAN;
            source_set = clean_set;
            source_way = clean_way;
        end else if (drain_want) begin
            source_kind = KIND_DRAIN;
            source_set = drain_set;
            source_way = drain_way;
        end
    end

    // a lookup of the last written set takes its state from the bypass register and skips the macro read
    wire        source_bypass = bypass_valid & (bypass_set == source_set);

    // a fresh way is the looked-up tag and port with its constant state bits, so only the check bit is registered
    wire        source_check = ^source_tag ^ source_port;
    wire [22:0] lookup_fresh = {lookup_check, 1'b0, lookup_port, 1'b1, 1'b1, lookup_tag};

    // tag read and compare
    wire [45:0] stored = lookup_bypass ? bypass_data : tag_rdata;
    wire [22:0] way0 = stored[22:0];
    wire [22:0] way1 = stored[45:23];

    wire bad0 = ^way0;
    wire bad1 = ^way1;
    wire match0 = way0[VALID] & (way0[17:0] == lookup_tag) & ~bad0;
    wire match1 = way1[VALID] & (way1[17:0] == lookup_tag) & ~bad1;
    wire free0 = ~way0[VALID] | bad0;
    wire free1 = ~way1[VALID] | bad1;
    wire hit = match0 | match1;
    wire hit_dirty = match0 ? way0[DIRTY] : way1[DIRTY];

    wire header_wait = ~hit & ~free0 & ~free1 & way0[DIRTY] & way1[DIRTY];
    wire pick0 = match0 | (~match1 & (free0 | (~free1 & ~way0[DIRTY])));
    wire pick1 = ~pick0 & ~header_wait;

    wire [22:0] keep0 = bad0 ? 23'd0 : way0;
    wire [22:0] keep1 = bad1 ? 23'd0 : way1;

    wire [22:0] chosen = lookup_way ? way1 : way0;
    wire        chosen_bad = lookup_way ? bad1 : bad0;
    wire        open_line = commit_open & (commit_set == lookup_set) & (commit_way == lookup_way);
    wire        drainable = chosen[VALID] & chosen[DIRTY] & ~chosen_bad & ~open_line;
    wire        cleanable = chosen[VALID] & chosen[PENDING] & ~chosen_bad;
    wire [22:0] drain_marked = {chosen[PARITY] ^ chosen[PENDING] ^ 1'b1, 1'b1, chosen[20:0]};
    wire [22:0] clean_marked = {chosen[PARITY] ^ chosen[PENDING] ^ chosen[DIRTY], 1'b0, chosen[OWNER], 1'b0, chosen[18:0]};

    // new tag state
    reg [22:0] new_way0;
    reg [22:0] new_way1;

    always @(*) begin
        new_way0 = keep0;
        new_way1 = keep1;
        case (lookup_kind)
            KIND_HEADER: begin
                if (pick0) begin
                    new_way0 = lookup_fresh;
                end
                if (pick1) begin
                    new_way1 = lookup_fresh;
                end
            end
            KIND_DRAIN: begin
                if (drainable & ~lookup_way) begin
                    new_way0 = drain_marked;
                end
                if (drainable & lookup_way) begin
                    new_way1 = drain_marked;
                end
            end
            KIND_CLEAN: begin
                if (cleanable & ~lookup_way) begin
                    new_way0 = clean_marked;
                end
                if (cleanable & lookup_way) begin
                    new_way1 = clean_marked;
                end
            end
            default: begin
            end
        endcase
        new_way0[PARITY] = new_way0[PARITY] ^ inject_pending;
    end

    assign tag_wdata = {46{~init_busy}} & {new_way1, new_way0};

    // tag macro port
    always @(*) begin
        tag_ce = 1'b0;
        tag_we = 1'b0;
        tag_addr = source_set;
        if (init_busy) begin
            tag_ce = 1'b1;
            tag_we = 1'b1;
            tag_addr = sweep_row;
        end else if (lookup_valid) begin
            tag_ce = 1'b1;
            tag_we = 1'b1;
            tag_addr = lookup_set;
        end else if (stn_valid | start) begin
            tag_ce = ~source_bypass;
        end
    end

    wire lookup_header = lookup_valid & (lookup_kind == KIND_HEADER);
    wire lookup_read = lookup_valid & (lookup_kind == KIND_READ);
    wire lookup_drain = lookup_valid & (lookup_kind == KIND_DRAIN);
    wire lookup_clean = lookup_valid & (lookup_kind == KIND_CLEAN);
    wire header_placed = lookup_header & ~header_wait;

    // beat take
    wire a_head = a_beat_valid & (a_beat_bank == BANK) & (a_beat_entry == commit_entry);
    wire b_head = b_beat_valid & (b_beat_bank == BANK) & (b_beat_entry == commit_entry);
    wire head_valid = commit_port ? b_head : a_head;
    wire head_partial = commit_port ? b_beat_partial : a_beat_partial;

    wire station_read = stn_valid & ~stn_write;
    wire slot_free = ~rmw_pending & ~reserved[2];
    wire next_free = ~reserved[3] & ~station_read;
    wire take = commit_taking & head_valid & slot_free & (~head_partial | next_free);
    wire drain_read = drain_active & slot_free & ~take;

    assign take_a = take & ~commit_port;
    assign take_b = take & commit_port;

    // starvation guard
    wire       beat_stalled = commit_taking & head_valid & ~take;
    wire [3:0] beat_wait_next = beat_stalled ? beat_wait + {3'd0, beat_wait != 4'd15} : 4'd0;
    wire       starve = beat_stalled & (beat_wait_next >= beat_limit);

    // data macro reservation, bit k is the edge k cycles ahead
    wire [6:3] booking = {4{station_read}} & {stn_beats == 2'd3, stn_beats[1], stn_beats != 2'd0, 1'b1};
    wire       busy5 = reserved[5] | booking[5];
    wire       busy6 = booking[6];
    wire       read_block = init_busy | starve | ((wait_valid | drain_due) & drain_active);

    wire drain_step = drain_want | clean_want | drain_active;

    always @(posedge clk) begin
        if (!rst_n || !drain_step) begin
            drain_wait <= 3'd0;
        end else if (!drain_due) begin
            drain_wait <= drain_wait + 3'd1;
        end
    end

    // init sweep
    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy <= 1'b1;
            sweep_row <= 5'd0;
        end else if (init_busy) begin
            sweep_row <= sweep_row + 5'd1;
            if (sweep_row == 5'd31) begin
                init_busy <= 1'b0;
            end
        end
    end

    // lookup slot
    always @(posedge clk) begin
        if (!rst_n) begin
            claim <= 1'b0;
            lookup_ready_reg <= 1'b0;
            header_ok <= 1'b0;
            read_ok <= 4'd0;
            lookup_valid <= 1'b0;
            inject_pending <= 1'b0;
            bypass_valid <= 1'b0;
        end else begin
            claim <= claim_next & ~init_busy;
            lookup_ready_reg <= ~init_busy & ~claim_next;
            header_ok <= ~init_busy & ~commit_open & ~wait_valid & ~(stn_valid & stn_write) & ~lookup_header;
            if (read_block) begin
                read_ok <= 4'd0;
            end else begin
                read_ok <= {3'b000, ~busy5} | {{3{~busy5 & ~busy6}}, 1'b0};
            end
            lookup_valid <= stn_valid | start;
            inject_pending <= (inject_pending & ~lookup_valid) | inject_arm;
            if (init_busy) begin
                bypass_valid <= 1'b0;
            end else if (lookup_valid) begin
                bypass_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (stn_valid | start) begin
            lookup_kind <= source_kind;
            lookup_set <= source_set;
            lookup_tag <= source_tag;
            lookup_port <= source_port;
            lookup_entry <= source_entry;
            lookup_beats <= source_beats;
            lookup_way <= source_way;
            lookup_check <= source_check;
            lookup_bypass <= source_bypass;
        end
        if (lookup_valid) begin
            bypass_set <= lookup_set;
            bypass_data <= tag_wdata;
        end
    end

    // lookup results
    always @(posedge clk) begin
        if (!rst_n) begin
            accept_valid <= 1'b0;
            drain_ack <= 1'b0;
            clean_ack <= 1'b0;
            parity_event <= 1'b0;
            wait_valid <= 1'b0;
            mask_clear <= 1'b0;
            dirty_update <= 1'b0;
            dirty_map <= 64'd0;
        end else begin
            accept_valid <= header_placed;
            drain_ack <= lookup_drain;
            clean_ack <= lookup_clean;
            parity_event <= lookup_valid & (bad0 | bad1);
            mask_clear <= header_placed & ~hit;
            if (lookup_header) begin
                wait_valid <= header_wait;
            end
            dirty_update <= lookup_valid;
            if (dirty_update) begin
                dirty_map[{dirty_update_set, 1'b0}] <= dirty_update_ways[0];
                dirty_map[{dirty_update_set, 1'b1}] <= dirty_update_ways[1];
            end
        end
    end

    always @(posedge clk) begin
        accept_port <= lookup_port;
        accept_entry <= lookup_entry;
        drain_ok <= drainable;
        drain_tag <= chosen[17:0];
        drain_owner <= chosen[OWNER];
        parity_set <= lookup_set;
        parity_way <= ~bad0;
        parity_lost_dirty <= (bad0 & way0[DIRTY]) | (bad1 & way1[DIRTY]);
        mask_clear_row <= {lookup_set, pick1};
        dirty_update_set <= lookup_set;
        dirty_update_ways <= {new_way1[VALID] & new_way1[DIRTY], new_way0[VALID] & new_way0[DIRTY]};
        if (lookup_header & header_wait) begin
            wait_set <= lookup_set;
            wait_tag <= lookup_tag;
            wait_port <= lookup_port;
            wait_entry <= lookup_entry;
            wait_beats <= lookup_beats;
        end
    end

    assign urgent_valid = wait_valid;
    assign urgent_set = wait_set;

    // open commit
    always @(posedge clk) begin
        if (!rst_n) begin
            commit_open <= 1'b0;
            commit_taking <= 1'b0;
            beat_wait <= 4'd0;
        end else begin
            beat_wait <= beat_wait_next;
            if (header_placed) begin
                commit_open <= 1'b1;
                commit_taking <= 1'b1;
            end else begin
                if (data_ce & data_we & data_last) begin
                    commit_open <= 1'b0;
                end
                if (take & (commit_next_beat == commit_beats)) begin
                    commit_taking <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (header_placed) begin
            commit_set <= lookup_set;
            commit_way <= pick1;
            commit_port <= lookup_port;
            commit_entry <= lookup_entry;
            commit_beats <= lookup_beats;
            commit_next_beat <= 2'd0;
        end else if (take) begin
            commit_next_beat <= commit_next_beat + 2'd1;
        end
    end

    // reservation and row sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 4'd0;
            drain_active <= 1'b0;
        end else begin
            reserved <= {booking[6], reserved[5] | booking[5], reserved[4] | booking[4], reserved[3] | booking[3]};
            if (lookup_drain) begin
                drain_active <= drainable;
            end else if (drain_read & (drain_beat == 2'd3)) begin
                drain_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (lookup_read) begin
            read_set <= lookup_set;
            read_way <= ~match0 & match1;
            read_beat <= 2'd1;
            read_port <= lookup_port;
            read_hit <= hit;
            read_dirty <= hit_dirty;
            read_error <= bad0 | bad1;
        end else if (reserved[2]) begin
            read_beat <= read_beat + 2'd1;
        end
        if (lookup_drain) begin
            drain_row_set <= lookup_set;
            drain_row_way <= lookup_way;
            drain_beat <= 2'd0;
        end else if (drain_read) begin
            drain_beat <= drain_beat + 2'd1;
        end
    end

    // data macro operation two edges ahead
    always @(posedge clk) begin
        if (!rst_n) begin
            rmw_pending <= 1'b0;
            data_ce <= 1'b0;
            data_we <= 1'b0;
            data_merge <= 1'b0;
            data_respond <= 1'b0;
            data_drain <= 1'b0;
            data_last <= 1'b0;
        end else begin
            rmw_pending <= take & head_partial;
            data_ce <= rmw_pending | reserved[2] | take | drain_read;
            data_merge <= rmw_pending;
            if (rmw_pending) begin
                data_we <= 1'b1;
                data_respond <= 1'b0;
                data_drain <= 1'b0;
            end else if (reserved[2]) begin
                data_we <= 1'b0;
                data_respond <= 1'b1;
                data_drain <= 1'b0;
                data_last <= 1'b0;
            end else if (take) begin
                data_we <= ~head_partial;
                data_respond <= 1'b0;
                data_drain <= 1'b0;
                data_last <= commit_next_beat == commit_beats;
            end else begin
                data_we <= 1'b0;
                data_respond <= drain_read;
                data_drain <= drain_read;
                data_last <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (lookup_read) begin
            data_addr <= {lookup_set, ~match0 & match1, 2'b00};
            data_port <= lookup_port;
            data_hit <= hit;
            data_dirty <= hit_dirty;
            data_error <= bad0 | bad1;
        end else if (reserved[2]) begin
            data_addr <= {read_set, read_way, read_beat};
            data_port <= read_port;
            data_hit <= read_hit;
            data_dirty <= read_dirty;
            data_error <= read_error;
        end else if (take) begin
            data_addr <= {commit_set, commit_way, commit_next_beat};
        end else if (~rmw_pending) begin
            data_addr <= {drain_row_set, drain_row_way, drain_beat};
            data_hit <= 1'b1;
        end
    end

    // return to the station
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_hit <= 1'b0;
            done_pending <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            rsp_valid <= data_ce & data_respond;
            rsp_hit <= data_ce & data_respond & data_hit;
            done_pending <= data_ce & data_we & data_last;
            done_valid <= done_pending;
        end
    end

    always @(posedge clk) begin
        rsp_port <= data_port;
        rsp_drain <= data_drain;
        rsp_beat <= data_addr[1:0];
        rsp_dirty <= data_dirty;
        rsp_error <= data_error;
        done_port <= commit_port;
        done_entry <= commit_entry;
    end

    assign rsp_data = data_rdata;
    assign rsp_mask = {16{rsp_hit}} & mask_rdata[16 * rsp_beat +: 16];

    // partial beat merge
    wire [127:0] merged;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_merge
            assign merged[8 * byte_index +: 8] = wd_mask[byte_index] ? wd_data[8 * byte_index +: 8] : data_rdata[8 * byte_index +: 8];
        end
    endgenerate

    // mask macro write port
    wire        mask_wen = mask_clear | (data_ce & data_we);
    wire [5:0]  mask_waddr = mask_clear ? mask_clear_row : data_addr[7:2];
    wire [63:0] beat_bits = {48'd0, wd_mask} << {data_addr[1:0], 4'd0};
    wire [63:0] mask_wmask = mask_clear ? {64{1'b1}} : beat_bits;
    wire [63:0] mask_wdata = {64{~mask_clear}};

    // macros
    wcu_tag_ram u_tag_ram (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    wcu_data_ram u_data_ram (
        .clk   (clk),
        .ce    (data_ce),
        .we    (data_we),
        .addr  (data_addr),
        .wdata (data_merge ? merged : wd_data),
        .rdata (data_rdata)
    );

    wcu_mask_ram u_mask_ram (
        .clk   (clk),
        .ren   (data_ce & data_respond),
        .raddr (data_addr[7:2]),
        .rdata (mask_rdata),
        .wen   (mask_wen),
        .waddr (mask_waddr),
        .wmask (mask_wmask),
        .wdata (mask_wdata)
    );

endmodule
