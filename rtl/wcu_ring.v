module wcu_ring (
    input  wire        ring_clk,
    input  wire        rst_ring_n,
    input  wire        rst_core_on_ring_n,
    input  wire        clk,
    input  wire        rst_core_n,
    input  wire        rst_ring_on_core_n,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire        ring_in_write,
    input  wire [15:0] ring_in_addr,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg         ring_out_write,
    output reg  [15:0] ring_out_addr,
    output reg  [31:0] ring_out_data,

    output reg         flush_enable,
    output reg  [3:0]  header_limit,
    output reg  [3:0]  beat_limit,
    output reg  [7:0]  inject_arm,
    input  wire        init_busy,
    input  wire [7:0]  parity_event,
    input  wire [39:0] parity_set,
    input  wire [7:0]  parity_way,
    input  wire [7:0]  parity_lost_dirty
);

    localparam ID_VALUE       = 32'h5743_0001;
    localparam TARGET_CONFIG  = 2'd0;
    localparam TARGET_CLEAR   = 2'd1;
    localparam TARGET_INJECT  = 2'd2;
    localparam STATUS_RESET   = 12'h001;
    localparam CONFIG_RESET   = 12'h881;

    // registers that cross between the domains
    reg         write_request;
    reg  [1:0]  write_hold_target;
    reg  [11:0] write_hold_data;
    reg         write_ack;
    reg         mirror_request;
    reg  [11:0] mirror_hold_status;
    reg  [11:0] mirror_hold_config;
    reg         mirror_ack;
    reg         core_idle;

    // both sides of each handshake reset from either domain
    // a core reset can end before the next ring_clk edge, so the core side stays in reset until the ring side
    // has seen it and the ring side's copy has come back through two flops on clk
    wire ring_side_n;
    wire core_side_n;
    wire core_reset_returned_n;

    wcu_sync u_core_reset_return (
        .clk   (clk),
        .rst_n (rst_core_n),
        .d     (rst_core_on_ring_n),
        .q     (core_reset_returned_n)
    );

    assign ring_side_n = rst_ring_n & rst_core_on_ring_n;
    assign core_side_n = rst_core_n & rst_ring_on_core_n & core_reset_returned_n;

    // ring side: message decode
    wire in_node;
    wire hit_id;
    wire hit_status;
    wire hit_clear;
    wire hit_inject;
    wire hit_config;
    wire hit_scratch;
    wire write_message;
    wire read_message;

    assign in_node = ring_in_addr[15:8] == 8'h57;
    assign hit_id = ring_in_addr == 16'h5700;
    assign hit_status = ring_in_addr == 16'h5704;
    assign hit_clear = ring_in_addr == 16'h5708;
    assign hit_inject = ring_in_addr == 16'h570C;
    assign hit_config = ring_in_addr == 16'h5710;
    assign hit_scratch = ring_in_addr == 16'h5714;
    assign write_message = ring_in_valid & ring_in_write;
    assign read_message = ring_in_valid & ~ring_in_write & in_node;

    // ring side: core register writes
    reg         dropped_write;
    reg  [11:0] mirror_status;
    reg  [11:0] mirror_config;
    wire        write_ack_synced;
    wire        write_pending;
    wire        core_idle_synced;
    wire        core_ready;
    wire        core_write;
    wire        write_accept;
    wire        write_drop;
    wire        write_hold_clk;

    wcu_sync u_write_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_side_n),
        .d     (write_ack),
        .q     (write_ack_synced)
    );

    // the core's busy state has its own synchronizer, which a ring reset leaves alone: a status copy still in
    // flight when the ring is reset would otherwise leave the node with a stale busy bit
    wcu_sync u_core_idle_sync (
        .clk   (ring_clk),
        .rst_n (rst_core_on_ring_n),
        .d     (core_idle),
        .q     (core_idle_synced)
    );

    assign write_pending = write_request ^ write_ack_synced;
    assign core_ready = rst_core_on_ring_n & core_idle_synced;
    assign core_write = write_message & (hit_config | (hit_clear & ring_in_data[0]) | (hit_inject & ring_in_data[0]));
    assign write_accept = core_write & core_ready & ~write_pending;
    assign write_drop = core_write & ~write_accept;

    always @(posedge ring_clk) begin
        if (!ring_side_n) begin
            write_request <= 1'b0;
        end else if (write_accept) begin
            write_request <= ~write_request;
        end
    end

    wcu_clock_gate u_write_hold_gate (
        .clk       (ring_clk),
        .enable    (write_accept | ~ring_side_n),
        .scan_en   (scan_en),
        .gated_clk (write_hold_clk)
    );

    always @(posedge write_hold_clk) begin
        if (!ring_side_n) begin
            write_hold_target <= TARGET_CONFIG;
            write_hold_data <= 12'd0;
        end else begin
            write_hold_target <= hit_config ? TARGET_CONFIG : (hit_clear ? TARGET_CLEAR : TARGET_INJECT);
            write_hold_data <= ring_in_data[11:0];
        end
    end

    // a drop in the same message as a clear wins, so the failed write is still reported
    always @(posedge ring_clk) begin
        if (!rst_ring_n) begin
            dropped_write <= 1'b0;
        end else if (write_drop) begin
            dropped_write <= 1'b1;
        end else if (write_message && hit_clear && ring_in_data[1]) begin
            dropped_write <= 1'b0;
        end
    end

    // ring side: status and configuration mirrors
    wire        mirror_request_synced;
    wire        mirror_load;
    wire        mirror_clk;

    wcu_sync u_mirror_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_side_n),
        .d     (mirror_request),
        .q     (mirror_request_synced)
    );

    assign mirror_load = mirror_request_synced ^ mirror_ack;

    always @(posedge ring_clk) begin
        if (!ring_side_n) begin
            mirror_ack <= 1'b0;
        end else begin
            mirror_ack <= mirror_request_synced;
        end
    end

    // a copy is taken only with the ring side out of reset: a reset of either domain stops a copy in flight, and
    // the core sends it again once both sides are out of reset
    wcu_clock_gate u_mirror_gate (
        .clk       (ring_clk),
        .enable    ((mirror_load & ring_side_n) | ~rst_core_on_ring_n),
        .scan_en   (scan_en),
        .gated_clk (mirror_clk)
    );

    // the mirrors follow the core's reset only, so that a ring reset alone keeps the last copy
    always @(posedge mirror_clk) begin
        if (!rst_core_on_ring_n) begin
            mirror_status <= STATUS_RESET;
            mirror_config <= CONFIG_RESET;
        end else begin
            mirror_status <= mirror_hold_status;
            mirror_config <= mirror_hold_config;
        end
    end

    // ring side: scratch register
    reg  [31:0] scratch;
    wire        scratch_write;
    wire        scratch_clk;

    assign scratch_write = write_message & hit_scratch;

    wcu_clock_gate u_scratch_gate (
        .clk       (ring_clk),
        .enable    (scratch_write | ~rst_ring_n),
        .scan_en   (scan_en),
        .gated_clk (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (!rst_ring_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= ring_in_data;
        end
    end

    // ring side: read data and forwarding
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (hit_id) begin
            read_value = ID_VALUE;
        end
        if (hit_status) begin
            read_value = {19'd0, dropped_write, mirror_status};
        end
        if (hit_config) begin
            read_value = {20'd0, mirror_config};
        end
        if (hit_scratch) begin
            read_value = scratch;
        end
    end

    always @(posedge ring_clk) begin
        if (!rst_ring_n) begin
            ring_out_valid <= 1'b0;
            ring_out_write <= 1'b0;
            ring_out_addr <= 16'd0;
            ring_out_data <= 32'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_write <= ring_in_write;
            ring_out_addr <= ring_in_addr;
            ring_out_data <= read_message ? read_value : ring_in_data;
        end
    end

    // core side: idle flag for the ring side
    always @(posedge clk) begin
        if (!rst_core_n) begin
            core_idle <= 1'b0;
        end else begin
            core_idle <= ~init_busy;
        end
    end

    // core side: write capture
    reg         write_apply;
    reg  [1:0]  write_capture_target;
    reg  [11:0] write_capture_data;
    wire        write_request_synced;
    wire        write_arrival;
    wire        write_capture_clk;

    wcu_sync u_write_request_sync (
        .clk   (clk),
        .rst_n (core_side_n),
        .d     (write_request),
        .q     (write_request_synced)
    );

    assign write_arrival = write_request_synced ^ write_ack;

    always @(posedge clk) begin
        if (!core_side_n) begin
            write_ack <= 1'b0;
            write_apply <= 1'b0;
        end else begin
            write_ack <= write_request_synced;
            write_apply <= write_arrival;
        end
    end

    // a write is captured only with the core side out of reset, like its apply flag
    wcu_clock_gate u_write_capture_gate (
        .clk       (clk),
        .enable    (write_arrival & core_side_n),
        .scan_en   (scan_en),
        .gated_clk (write_capture_clk)
    );

    always @(posedge write_capture_clk) begin
        write_capture_target <= write_hold_target;
        write_capture_data <= write_hold_data;
    end

    // core side: registers
    wire apply_config;
    wire apply_clear;
    wire apply_inject;

    assign apply_config = write_apply & (write_capture_target == TARGET_CONFIG);
    assign apply_clear = write_apply & (write_capture_target == TARGET_CLEAR);
    assign apply_inject = write_apply & (write_capture_target == TARGET_INJECT);

    always @(posedge clk) begin
        if (!rst_core_n) begin
            flush_enable <= CONFIG_RESET[0];
            header_limit <= CONFIG_RESET[7:4];
            beat_limit <= CONFIG_RESET[11:8];
        end else if (apply_config) begin
            flush_enable <= write_capture_data[0];
            header_limit <= write_capture_data[7:4];
            beat_limit <= write_capture_data[11:8];
        end
    end

    always @(posedge clk) begin
        if (!rst_core_n) begin
            inject_arm <= 8'd0;
        end else if (apply_inject) begin
            inject_arm <= 8'd1 << write_capture_data[3:1];
        end else begin
            inject_arm <= 8'd0;
        end
    end

    // core side: parity reports, first location kept
    reg        parity_flag;
    reg        lost_dirty_flag;
    reg  [2:0] error_bank;
    reg  [4:0] error_set;
    reg        error_way;
    reg  [2:0] event_bank;
    wire       any_event;
    wire       any_lost;
    integer    bank;

    assign any_event = |parity_event;
    assign any_lost = |(parity_event & parity_lost_dirty);

    always @(*) begin
        event_bank = 3'd0;
        for (bank = 7; bank >= 0; bank = bank - 1) begin
            if (parity_event[bank]) begin
                event_bank = bank[2:0];
            end
        end
    end

    wire clear_errors;
    wire keep_location;

    assign clear_errors = apply_clear & write_capture_data[0];
    assign keep_location = parity_flag & ~clear_errors;

    always @(posedge clk) begin
        if (!rst_core_n) begin
            parity_flag <= 1'b0;
            lost_dirty_flag <= 1'b0;
        end else begin
            parity_flag <= any_event | keep_location;
            lost_dirty_flag <= any_lost | (lost_dirty_flag & ~clear_errors);
        end
    end

    always @(posedge clk) begin
        if (!rst_core_n) begin
            error_bank <= 3'd0;
            error_set <= 5'd0;
            error_way <= 1'b0;
        end else if (any_event && !keep_location) begin
            error_bank <= event_bank;
            error_set <= parity_set[5*event_bank +: 5];
            error_way <= parity_way[event_bank];
        end else if (clear_errors) begin
            error_bank <= 3'd0;
            error_set <= 5'd0;
            error_way <= 1'b0;
        end
    end

    // core side: mirror updates
    reg         mirror_stale;
    wire [11:0] status_now;
    wire [11:0] config_now;
    wire        mirror_ack_synced;
    wire        mirror_idle;
    wire        mirror_send;
    wire        mirror_hold_clk;

    assign status_now = {error_way, error_set, error_bank, lost_dirty_flag, parity_flag, init_busy};
    assign config_now = {beat_limit, header_limit, 3'd0, flush_enable};

    wcu_sync u_mirror_ack_sync (
        .clk   (clk),
        .rst_n (core_side_n),
        .d     (mirror_ack),
        .q     (mirror_ack_synced)
    );

    assign mirror_idle = mirror_request == mirror_ack_synced;
    assign mirror_send = mirror_idle & (mirror_stale | (status_now != mirror_hold_status) | (config_now != mirror_hold_config));

    always @(posedge clk) begin
        if (!core_side_n) begin
            mirror_request <= 1'b0;
            mirror_stale <= 1'b1;
        end else if (mirror_send) begin
            mirror_request <= ~mirror_request;
            mirror_stale <= 1'b0;
        end
    end

    // the hold registers follow the core reset only and stand still while the core side is held in reset, so a
    // ring reset never changes them under a copy that the ring side may still take
    wcu_clock_gate u_mirror_hold_gate (
        .clk       (clk),
        .enable    ((mirror_send & core_side_n) | ~rst_core_n),
        .scan_en   (scan_en),
        .gated_clk (mirror_hold_clk)
    );

    always @(posedge mirror_hold_clk) begin
        if (!rst_core_n) begin
            mirror_hold_status <= STATUS_RESET;
            mirror_hold_config <= CONFIG_RESET;
        end else begin
            mirror_hold_status <= status_now;
            mirror_hold_config <= config_now;
        end
    end

endmodule
