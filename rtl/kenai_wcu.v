module kenai_wcu #(
    parameter INFLIGHT_ENTRIES = 5
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,

    input  wire         pa_req_valid,
    output wire         pa_req_ready,
    input  wire [25:0]  pa_req_addr,
    input  wire [1:0]   pa_req_op,
    input  wire [1:0]   pa_req_beats,
    input  wire [7:0]   pa_req_tag,
    input  wire         pa_wr_valid,
    output wire         pa_wr_ready,
    input  wire [127:0] pa_wr_data,
    input  wire [15:0]  pa_wr_mask,
    output wire         pa_rsp_valid,
    output wire [127:0] pa_rsp_data,
    output wire [7:0]   pa_rsp_tag,
    output wire [1:0]   pa_rsp_status,
    output wire         pa_rsp_last,

    input  wire         pb_req_valid,
    output wire         pb_req_ready,
    input  wire [25:0]  pb_req_addr,
    input  wire [1:0]   pb_req_op,
    input  wire [1:0]   pb_req_beats,
    input  wire [7:0]   pb_req_tag,
    input  wire         pb_wr_valid,
    output wire         pb_wr_ready,
    input  wire [127:0] pb_wr_data,
    input  wire [15:0]  pb_wr_mask,
    output wire         pb_rsp_valid,
    output wire [127:0] pb_rsp_data,
    output wire [7:0]   pb_rsp_tag,
    output wire [1:0]   pb_rsp_status,
    output wire         pb_rsp_last,

    input  wire         fl_req,
    output wire         fl_valid,
    input  wire         fl_ready,
    output wire [25:0]  fl_addr,
    output wire [1:0]   fl_beat,
    output wire [127:0] fl_data,
    output wire [15:0]  fl_mask,
    output wire         fl_owner,
    output wire         fl_empty,

    input  wire         ring_in_valid,
    input  wire         ring_in_write,
    input  wire [15:0]  ring_in_addr,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_write,
    output wire [15:0]  ring_out_addr,
    output wire [31:0]  ring_out_data,

    input  wire [255:0] pt_in_data,
    input  wire [15:0]  pt_in_side,
    output wire [255:0] pt_out_data,
    output wire [15:0]  pt_out_side,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    localparam ENTRIES = INFLIGHT_ENTRIES;

    // reset synchronizers
    wire rst_core_n;
    wire rst_ring_n;
    wire rst_ring_on_core_n;
    wire rst_core_on_ring_n;

    wcu_reset_sync u_rst_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    wcu_reset_sync u_rst_ring (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_ring_n)
    );

    wcu_reset_sync u_rst_ring_on_core (
        .clk       (clk),
        .rst_n_in  (rst_ring_n),
        .test_mode (test_mode),
        .rst_n_out (rst_ring_on_core_n)
    );

    wcu_reset_sync u_rst_core_on_ring (
        .clk       (ring_clk),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_on_ring_n)
    );

    // the flow stitches the chains
    assign scan_out = 9'b0;

    // port command and beat buses
    wire         a_cmd_valid;
    wire [2:0]   a_cmd_bank;
    wire         a_cmd_write;
    wire [25:0]  a_cmd_addr;
    wire [1:0]   a_cmd_beats;
    wire [2:0]   a_cmd_entry;
    wire         a_cmd_grant;
    wire         a_cmd_held;
    wire         a_beat_valid;
    wire [2:0]   a_beat_bank;
    wire [2:0]   a_beat_entry;
    wire [1:0]   a_beat_index;
    wire         a_beat_last;
    wire         a_beat_partial;
    wire [127:0] a_beat_data;
    wire [15:0]  a_beat_mask;
    wire         a_beat_take;

    wire         b_cmd_valid;
    wire [2:0]   b_cmd_bank;
    wire         b_cmd_write;
    wire [25:0]  b_cmd_addr;
    wire [1:0]   b_cmd_beats;
    wire [2:0]   b_cmd_entry;
    wire         b_cmd_grant;
    wire         b_cmd_held;
    wire         b_beat_valid;
    wire [2:0]   b_beat_bank;
    wire [2:0]   b_beat_entry;
    wire [1:0]   b_beat_index;
    wire         b_beat_last;
    wire         b_beat_partial;
    wire [127:0] b_beat_data;
    wire [15:0]  b_beat_mask;
    wire         b_beat_take;

    // port returns
    wire         a_ret_valid;
    wire [127:0] a_ret_data;
    wire [15:0]  a_ret_mask;
    wire         a_ret_hit;
    wire         a_ret_dirty;
    wire         a_ret_error;
    wire [1:0]   a_ret_beat;
    wire         b_ret_valid;
    wire [127:0] b_ret_data;
    wire [15:0]  b_ret_mask;
    wire         b_ret_hit;
    wire         b_ret_dirty;
    wire         b_ret_error;
    wire [1:0]   b_ret_beat;

    // forwarding between the ports
    wire [25:0]          a_cmp_addr;
    wire                 a_cmp_valid;
    wire [25:0]          b_cmp_addr;
    wire                 b_cmp_valid;
    wire [ENTRIES-1:0]   a_cmp_match;
    wire [ENTRIES-1:0]   b_cmp_match;
    wire                 a_fwd_sel_valid;
    wire [2:0]           a_fwd_sel_entry;
    wire [1:0]           a_fwd_sel_beat;
    wire                 b_fwd_sel_valid;
    wire [2:0]           b_fwd_sel_entry;
    wire [1:0]           b_fwd_sel_beat;
    wire [127:0]         a_fwd_data;
    wire [15:0]          a_fwd_mask;
    wire [127:0]         b_fwd_data;
    wire [15:0]          b_fwd_mask;
    wire [ENTRIES-1:0]   a_entry_free;
    wire [ENTRIES-1:0]   b_entry_free;

    // ownership tracker
    wire [ENTRIES-1:0]         a_entry_full;
    wire [ENTRIES*26-1:0]      a_entry_addr;
    wire [ENTRIES-1:0]         b_entry_full;
    wire [ENTRIES*26-1:0]      b_entry_addr;
    wire [ENTRIES-1:0]         a_blocked;
    wire [ENTRIES-1:0]         b_blocked;
    wire [ENTRIES*ENTRIES-1:0] a_older;

    wire a_port_empty;
    wire b_port_empty;

    // bank status and command stations
    wire [7:0]     bank_lookup_ready;
    wire [31:0]    bank_read_ok;
    wire [7:0]     bank_header_ok;
    wire [7:0]     bank_take_a;
    wire [7:0]     bank_take_b;
    wire [7:0]     host_pending;
    wire [7:0]     stn_valid;
    wire [7:0]     stn_port;
    wire [7:0]     stn_write;
    wire [8*26-1:0] stn_addr;
    wire [15:0]    stn_beats;
    wire [23:0]    stn_entry;
    wire [7:0]     wd_valid;
    wire [15:0]    wd_index;
    wire [7:0]     wd_last;
    wire [7:0]     wd_partial;
    wire [8*128-1:0] wd_data;
    wire [8*16-1:0]  wd_mask;

    // accept and done
    wire [7:0]  bank_accept_valid;
    wire [7:0]  bank_accept_port;
    wire [23:0] bank_accept_entry;
    wire [7:0]  bank_done_valid;
    wire [7:0]  bank_done_port;
    wire [23:0] bank_done_entry;

    // bank returns
    wire [7:0]       bank_rsp_valid;
    wire [7:0]       bank_rsp_port;
    wire [7:0]       bank_rsp_drain;
    wire [15:0]      bank_rsp_beat;
    wire [7:0]       bank_rsp_hit;
    wire [7:0]       bank_rsp_dirty;
    wire [7:0]       bank_rsp_error;
    wire [8*128-1:0] bank_rsp_data;
    wire [8*16-1:0]  bank_rsp_mask;

    // flush
    wire [511:0]    dirty_map;
    wire [7:0]      urgent_valid;
    wire [39:0]     urgent_set;
    wire [7:0]      drain_req;
    wire [4:0]      drain_set;
    wire            drain_way;
    wire [7:0]      drain_ack;
    wire [7:0]      drain_ok;
    wire [8*18-1:0] drain_tag;
    wire [7:0]      drain_owner;
    wire [7:0]      clean_req;
    wire [4:0]      clean_set;
    wire            clean_way;
    wire [7:0]      clean_ack;
    wire [2:0]      drain_bank;
    wire            drain_ret_valid;
    wire [1:0]      drain_ret_beat;
    wire [127:0]    drain_ret_data;
    wire [15:0]     drain_ret_mask;

    // configuration and parity reports
    wire        flush_enable;
    wire [3:0]  header_limit;
    wire [3:0]  beat_limit;
    wire [7:0]  inject_arm;
    wire [7:0]  parity_event;
    wire [39:0] parity_set;
    wire [7:0]  parity_way;
    wire [7:0]  parity_lost_dirty;

    // init sweep
    wire [7:0] bank_init_busy;
    reg        init_busy;

    always @(posedge clk) begin
        if (!rst_core_n) begin
            init_busy <= 1'b1;
        end else begin
            init_busy <= |bank_init_busy;
        end
    end

    // accept and done, split by port
    wire [7:0] a_accept_valid;
    wire [7:0] b_accept_valid;
    wire [7:0] a_done_valid;
    wire [7:0] b_done_valid;

    assign a_accept_valid = bank_accept_valid & ~bank_accept_port;
    assign b_accept_valid = bank_accept_valid & bank_accept_port;
    assign a_done_valid = bank_done_valid & ~bank_done_port;
    assign b_done_valid = bank_done_valid & bank_done_port;

    wcu_port #(
        .ENTRIES (ENTRIES),
        .PORT_ID (0)
    ) u_port_a (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .req_valid         (pa_req_valid),
        .req_ready         (pa_req_ready),
        .req_addr          (pa_req_addr),
        .req_op            (pa_req_op),
        .req_beats         (pa_req_beats),
        .req_tag           (pa_req_tag),
        .wr_valid          (pa_wr_valid),
        .wr_ready          (pa_wr_ready),
        .wr_data           (pa_wr_data),
        .wr_mask           (pa_wr_mask),
        .rsp_valid         (pa_rsp_valid),
        .rsp_data          (pa_rsp_data),
        .rsp_tag           (pa_rsp_tag),
        .rsp_status        (pa_rsp_status),
        .rsp_last          (pa_rsp_last),
        .init_busy         (init_busy),
        .header_limit      (header_limit),
        .cmd_valid         (a_cmd_valid),
        .cmd_bank          (a_cmd_bank),
        .cmd_write         (a_cmd_write),
        .cmd_addr          (a_cmd_addr),
        .cmd_beats         (a_cmd_beats),
        .cmd_entry         (a_cmd_entry),
        .cmd_grant         (a_cmd_grant),
        .cmd_held          (a_cmd_held),
        .beat_valid        (a_beat_valid),
        .beat_bank         (a_beat_bank),
        .beat_entry        (a_beat_entry),
        .beat_index        (a_beat_index),
        .beat_last         (a_beat_last),
        .beat_partial      (a_beat_partial),
        .beat_data         (a_beat_data),
        .beat_mask         (a_beat_mask),
        .beat_take         (a_beat_take),
        .accept_valid      (a_accept_valid),
        .accept_entry      (bank_accept_entry),
        .done_valid        (a_done_valid),
        .done_entry        (bank_done_entry),
        .ret_valid         (a_ret_valid),
        .ret_drain         (1'b0),
        .ret_data          (a_ret_data),
        .ret_mask          (a_ret_mask),
        .ret_hit           (a_ret_hit),
        .ret_dirty         (a_ret_dirty),
        .ret_error         (a_ret_error),
        .ret_beat          (a_ret_beat),
        .cmp_addr_out      (a_cmp_addr),
        .cmp_valid_out     (a_cmp_valid),
        .cmp_addr_in       (b_cmp_addr),
        .cmp_valid_in      (b_cmp_valid),
        .cmp_match_out     (a_cmp_match),
        .cmp_match_in      (b_cmp_match),
        .fwd_sel_valid_out (a_fwd_sel_valid),
        .fwd_sel_entry_out (a_fwd_sel_entry),
        .fwd_sel_beat_out  (a_fwd_sel_beat),
        .fwd_sel_valid_in  (b_fwd_sel_valid),
        .fwd_sel_entry_in  (b_fwd_sel_entry),
        .fwd_sel_beat_in   (b_fwd_sel_beat),
        .fwd_data_out      (a_fwd_data),
        .fwd_mask_out      (a_fwd_mask),
        .fwd_data_in       (b_fwd_data),
        .fwd_mask_in       (b_fwd_mask),
        .entry_free_out    (a_entry_free),
        .entry_free_in     (b_entry_free),
        .entry_full        (a_entry_full),
        .entry_addr        (a_entry_addr),
        .blocked           (a_blocked),
        .older_in          (a_older),
        .port_empty        (a_port_empty)
    );

    wcu_port #(
        .ENTRIES (ENTRIES),
        .PORT_ID (1)
    ) u_port_b (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .req_valid         (pb_req_valid),
        .req_ready         (pb_req_ready),
        .req_addr          (pb_req_addr),
        .req_op            (pb_req_op),
        .req_beats         (pb_req_beats),
        .req_tag           (pb_req_tag),
        .wr_valid          (pb_wr_valid),
        .wr_ready          (pb_wr_ready),
        .wr_data           (pb_wr_data),
        .wr_mask           (pb_wr_mask),
        .rsp_valid         (pb_rsp_valid),
        .rsp_data          (pb_rsp_data),
        .rsp_tag           (pb_rsp_tag),
        .rsp_status        (pb_rsp_status),
        .rsp_last          (pb_rsp_last),
        .init_busy         (init_busy),
        .header_limit      (header_limit),
        .cmd_valid         (b_cmd_valid),
        .cmd_bank          (b_cmd_bank),
        .cmd_write         (b_cmd_write),
        .cmd_addr          (b_cmd_addr),
        .cmd_beats         (b_cmd_beats),
        .cmd_entry         (b_cmd_entry),
        .cmd_grant         (b_cmd_grant),
        .cmd_held          (b_cmd_held),
        .beat_valid        (b_beat_valid),
        .beat_bank         (b_beat_bank),
        .beat_entry        (b_beat_entry),
        .beat_index        (b_beat_index),
        .beat_last         (b_beat_last),
        .beat_partial      (b_beat_partial),
        .beat_data         (b_beat_data),
        .beat_mask         (b_beat_mask),
        .beat_take         (b_beat_take),
        .accept_valid      (b_accept_valid),
        .accept_entry      (bank_accept_entry),
        .done_valid        (b_done_valid),
        .done_entry        (bank_done_entry),
        .ret_valid         (b_ret_valid),
        .ret_drain         (1'b0),
        .ret_data          (b_ret_data),
        .ret_mask          (b_ret_mask),
        .ret_hit           (b_ret_hit),
        .ret_dirty         (b_ret_dirty),
        .ret_error         (b_ret_error),
        .ret_beat          (b_ret_beat),
        .cmp_addr_out      (b_cmp_addr),
        .cmp_valid_out     (b_cmp_valid),
        .cmp_addr_in       (a_cmp_addr),
        .cmp_valid_in      (a_cmp_valid),
        .cmp_match_out     (b_cmp_match),
        .cmp_match_in      (a_cmp_match),
        .fwd_sel_valid_out (b_fwd_sel_valid),
        .fwd_sel_entry_out (b_fwd_sel_entry),
        .fwd_sel_beat_out  (b_fwd_sel_beat),
        .fwd_sel_valid_in  (a_fwd_sel_valid),
        .fwd_sel_entry_in  (a_fwd_sel_entry),
        .fwd_sel_beat_in   (a_fwd_sel_beat),
        .fwd_data_out      (b_fwd_data),
        .fwd_mask_out      (b_fwd_mask),
        .fwd_data_in       (a_fwd_data),
        .fwd_mask_in       (a_fwd_mask),
        .entry_free_out    (b_entry_free),
        .entry_free_in     (a_entry_free),
        .entry_full        (b_entry_full),
        .entry_addr        (b_entry_addr),
        .blocked           (b_blocked),
        .older_in          (a_older),
        .port_empty        (b_port_empty)
    );

    wcu_owner #(
        .ENTRIES (ENTRIES)
    ) u_owner (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .a_full    (a_entry_full),
        .a_addr    (a_entry_addr),
        .b_full    (b_entry_full),
        .b_addr    (b_entry_addr),
        .a_blocked (a_blocked),
        .b_blocked (b_blocked),
        .a_older   (a_older)
    );

    wcu_req_xbar u_req_xbar (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .a_cmd_valid       (a_cmd_valid),
        .a_cmd_bank        (a_cmd_bank),
        .a_cmd_write       (a_cmd_write),
        .a_cmd_addr        (a_cmd_addr),
        .a_cmd_beats       (a_cmd_beats),
        .a_cmd_entry       (a_cmd_entry),
        .a_cmd_grant       (a_cmd_grant),
        .a_cmd_held        (a_cmd_held),
        .a_beat_index      (a_beat_index),
        .a_beat_last       (a_beat_last),
        .a_beat_partial    (a_beat_partial),
        .a_beat_data       (a_beat_data),
        .a_beat_mask       (a_beat_mask),
        .a_beat_take       (a_beat_take),
        .b_cmd_valid       (b_cmd_valid),
        .b_cmd_bank        (b_cmd_bank),
        .b_cmd_write       (b_cmd_write),
        .b_cmd_addr        (b_cmd_addr),
        .b_cmd_beats       (b_cmd_beats),
        .b_cmd_entry       (b_cmd_entry),
        .b_cmd_grant       (b_cmd_grant),
        .b_cmd_held        (b_cmd_held),
        .b_beat_index      (b_beat_index),
        .b_beat_last       (b_beat_last),
        .b_beat_partial    (b_beat_partial),
        .b_beat_data       (b_beat_data),
        .b_beat_mask       (b_beat_mask),
        .b_beat_take       (b_beat_take),
        .bank_lookup_ready (bank_lookup_ready),
        .bank_read_ok      (bank_read_ok),
        .bank_header_ok    (bank_header_ok),
        .bank_take_a       (bank_take_a),
        .bank_take_b       (bank_take_b),
        .stn_valid         (stn_valid),
        .stn_port          (stn_port),
        .stn_write         (stn_write),
        .stn_addr          (stn_addr),
        .stn_beats         (stn_beats),
        .stn_entry         (stn_entry),
        .wd_valid          (wd_valid),
        .wd_index          (wd_index),
        .wd_last           (wd_last),
        .wd_partial        (wd_partial),
        .wd_data           (wd_data),
        .wd_mask           (wd_mask),
        .host_pending      (host_pending)
    );

    wcu_bank #(
        .BANK_ID (0)
    ) u_bank0 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[0]),
        .stn_port          (stn_port[0]),
        .stn_write         (stn_write[0]),
        .stn_addr          (stn_addr[25:0]),
        .stn_beats         (stn_beats[1:0]),
        .stn_entry         (stn_entry[2:0]),
        .wd_valid          (wd_valid[0]),
        .wd_index          (wd_index[1:0]),
        .wd_last           (wd_last[0]),
        .wd_partial        (wd_partial[0]),
        .wd_data           (wd_data[127:0]),
        .wd_mask           (wd_mask[15:0]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[0]),
        .read_ok           (bank_read_ok[3:0]),
        .header_ok         (bank_header_ok[0]),
        .take_a            (bank_take_a[0]),
        .take_b            (bank_take_b[0]),
        .accept_valid      (bank_accept_valid[0]),
        .accept_port       (bank_accept_port[0]),
        .accept_entry      (bank_accept_entry[2:0]),
        .done_valid        (bank_done_valid[0]),
        .done_port         (bank_done_port[0]),
        .done_entry        (bank_done_entry[2:0]),
        .rsp_valid         (bank_rsp_valid[0]),
        .rsp_port          (bank_rsp_port[0]),
        .rsp_drain         (bank_rsp_drain[0]),
        .rsp_beat          (bank_rsp_beat[1:0]),
        .rsp_hit           (bank_rsp_hit[0]),
        .rsp_dirty         (bank_rsp_dirty[0]),
        .rsp_error         (bank_rsp_error[0]),
        .rsp_data          (bank_rsp_data[127:0]),
        .rsp_mask          (bank_rsp_mask[15:0]),
        .dirty_map         (dirty_map[63:0]),
        .urgent_valid      (urgent_valid[0]),
        .urgent_set        (urgent_set[4:0]),
        .drain_req         (drain_req[0]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[0]),
        .drain_ok          (drain_ok[0]),
        .drain_tag         (drain_tag[17:0]),
        .drain_owner       (drain_owner[0]),
        .clean_req         (clean_req[0]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[0]),
        .host_pending      (host_pending[0]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[0]),
        .parity_event      (parity_event[0]),
        .parity_set        (parity_set[4:0]),
        .parity_way        (parity_way[0]),
        .parity_lost_dirty (parity_lost_dirty[0]),
        .init_busy         (bank_init_busy[0])
    );

    wcu_bank #(
        .BANK_ID (1)
    ) u_bank1 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[1]),
        .stn_port          (stn_port[1]),
        .stn_write         (stn_write[1]),
        .stn_addr          (stn_addr[51:26]),
        .stn_beats         (stn_beats[3:2]),
        .stn_entry         (stn_entry[5:3]),
        .wd_valid          (wd_valid[1]),
        .wd_index          (wd_index[3:2]),
        .wd_last           (wd_last[1]),
        .wd_partial        (wd_partial[1]),
        .wd_data           (wd_data[255:128]),
        .wd_mask           (wd_mask[31:16]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[1]),
        .read_ok           (bank_read_ok[7:4]),
        .header_ok         (bank_header_ok[1]),
        .take_a            (bank_take_a[1]),
        .take_b            (bank_take_b[1]),
        .accept_valid      (bank_accept_valid[1]),
        .accept_port       (bank_accept_port[1]),
        .accept_entry      (bank_accept_entry[5:3]),
        .done_valid        (bank_done_valid[1]),
        .done_port         (bank_done_port[1]),
        .done_entry        (bank_done_entry[5:3]),
        .rsp_valid         (bank_rsp_valid[1]),
        .rsp_port          (bank_rsp_port[1]),
        .rsp_drain         (bank_rsp_drain[1]),
        .rsp_beat          (bank_rsp_beat[3:2]),
        .rsp_hit           (bank_rsp_hit[1]),
        .rsp_dirty         (bank_rsp_dirty[1]),
        .rsp_error         (bank_rsp_error[1]),
        .rsp_data          (bank_rsp_data[255:128]),
        .rsp_mask          (bank_rsp_mask[31:16]),
        .dirty_map         (dirty_map[127:64]),
        .urgent_valid      (urgent_valid[1]),
        .urgent_set        (urgent_set[9:5]),
        .drain_req         (drain_req[1]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[1]),
        .drain_ok          (drain_ok[1]),
        .drain_tag         (drain_tag[35:18]),
        .drain_owner       (drain_owner[1]),
        .clean_req         (clean_req[1]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[1]),
        .host_pending      (host_pending[1]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[1]),
        .parity_event      (parity_event[1]),
        .parity_set        (parity_set[9:5]),
        .parity_way        (parity_way[1]),
        .parity_lost_dirty (parity_lost_dirty[1]),
        .init_busy         (bank_init_busy[1])
    );

    wcu_bank #(
        .BANK_ID (2)
    ) u_bank2 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[2]),
        .stn_port          (stn_port[2]),
        .stn_write         (stn_write[2]),
        .stn_addr          (stn_addr[77:52]),
        .stn_beats         (stn_beats[5:4]),
        .stn_entry         (stn_entry[8:6]),
        .wd_valid          (wd_valid[2]),
        .wd_index          (wd_index[5:4]),
        .wd_last           (wd_last[2]),
        .wd_partial        (wd_partial[2]),
        .wd_data           (wd_data[383:256]),
        .wd_mask           (wd_mask[47:32]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[2]),
        .read_ok           (bank_read_ok[11:8]),
        .header_ok         (bank_header_ok[2]),
        .take_a            (bank_take_a[2]),
        .take_b            (bank_take_b[2]),
        .accept_valid      (bank_accept_valid[2]),
        .accept_port       (bank_accept_port[2]),
        .accept_entry      (bank_accept_entry[8:6]),
        .done_valid        (bank_done_valid[2]),
        .done_port         (bank_done_port[2]),
        .done_entry        (bank_done_entry[8:6]),
        .rsp_valid         (bank_rsp_valid[2]),
        .rsp_port          (bank_rsp_port[2]),
        .rsp_drain         (bank_rsp_drain[2]),
        .rsp_beat          (bank_rsp_beat[5:4]),
        .rsp_hit           (bank_rsp_hit[2]),
        .rsp_dirty         (bank_rsp_dirty[2]),
        .rsp_error         (bank_rsp_error[2]),
        .rsp_data          (bank_rsp_data[383:256]),
        .rsp_mask          (bank_rsp_mask[47:32]),
        .dirty_map         (dirty_map[191:128]),
        .urgent_valid      (urgent_valid[2]),
        .urgent_set        (urgent_set[14:10]),
        .drain_req         (drain_req[2]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[2]),
        .drain_ok          (drain_ok[2]),
        .drain_tag         (drain_tag[53:36]),
        .drain_owner       (drain_owner[2]),
        .clean_req         (clean_req[2]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[2]),
        .host_pending      (host_pending[2]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[2]),
        .parity_event      (parity_event[2]),
        .parity_set        (parity_set[14:10]),
        .parity_way        (parity_way[2]),
        .parity_lost_dirty (parity_lost_dirty[2]),
        .init_busy         (bank_init_busy[2])
    );

    wcu_bank #(
        .BANK_ID (3)
    ) u_bank3 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[3]),
        .stn_port          (stn_port[3]),
        .stn_write         (stn_write[3]),
        .stn_addr          (stn_addr[103:78]),
        .stn_beats         (stn_beats[7:6]),
        .stn_entry         (stn_entry[11:9]),
        .wd_valid          (wd_valid[3]),
        .wd_index          (wd_index[7:6]),
        .wd_last           (wd_last[3]),
        .wd_partial        (wd_partial[3]),
        .wd_data           (wd_data[511:384]),
        .wd_mask           (wd_mask[63:48]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[3]),
        .read_ok           (bank_read_ok[15:12]),
        .header_ok         (bank_header_ok[3]),
        .take_a            (bank_take_a[3]),
        .take_b            (bank_take_b[3]),
        .accept_valid      (bank_accept_valid[3]),
        .accept_port       (bank_accept_port[3]),
        .accept_entry      (bank_accept_entry[11:9]),
        .done_valid        (bank_done_valid[3]),
        .done_port         (bank_done_port[3]),
        .done_entry        (bank_done_entry[11:9]),
        .rsp_valid         (bank_rsp_valid[3]),
        .rsp_port          (bank_rsp_port[3]),
        .rsp_drain         (bank_rsp_drain[3]),
        .rsp_beat          (bank_rsp_beat[7:6]),
        .rsp_hit           (bank_rsp_hit[3]),
        .rsp_dirty         (bank_rsp_dirty[3]),
        .rsp_error         (bank_rsp_error[3]),
        .rsp_data          (bank_rsp_data[511:384]),
        .rsp_mask          (bank_rsp_mask[63:48]),
        .dirty_map         (dirty_map[255:192]),
        .urgent_valid      (urgent_valid[3]),
        .urgent_set        (urgent_set[19:15]),
        .drain_req         (drain_req[3]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[3]),
        .drain_ok          (drain_ok[3]),
        .drain_tag         (drain_tag[71:54]),
        .drain_owner       (drain_owner[3]),
        .clean_req         (clean_req[3]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[3]),
        .host_pending      (host_pending[3]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[3]),
        .parity_event      (parity_event[3]),
        .parity_set        (parity_set[19:15]),
        .parity_way        (parity_way[3]),
        .parity_lost_dirty (parity_lost_dirty[3]),
        .init_busy         (bank_init_busy[3])
    );

    wcu_bank #(
        .BANK_ID (4)
    ) u_bank4 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[4]),
        .stn_port          (stn_port[4]),
        .stn_write         (stn_write[4]),
        .stn_addr          (stn_addr[129:104]),
        .stn_beats         (stn_beats[9:8]),
        .stn_entry         (stn_entry[14:12]),
        .wd_valid          (wd_valid[4]),
        .wd_index          (wd_index[9:8]),
        .wd_last           (wd_last[4]),
        .wd_partial        (wd_partial[4]),
        .wd_data           (wd_data[639:512]),
        .wd_mask           (wd_mask[79:64]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[4]),
        .read_ok           (bank_read_ok[19:16]),
        .header_ok         (bank_header_ok[4]),
        .take_a            (bank_take_a[4]),
        .take_b            (bank_take_b[4]),
        .accept_valid      (bank_accept_valid[4]),
        .accept_port       (bank_accept_port[4]),
        .accept_entry      (bank_accept_entry[14:12]),
        .done_valid        (bank_done_valid[4]),
        .done_port         (bank_done_port[4]),
        .done_entry        (bank_done_entry[14:12]),
        .rsp_valid         (bank_rsp_valid[4]),
        .rsp_port          (bank_rsp_port[4]),
        .rsp_drain         (bank_rsp_drain[4]),
        .rsp_beat          (bank_rsp_beat[9:8]),
        .rsp_hit           (bank_rsp_hit[4]),
        .rsp_dirty         (bank_rsp_dirty[4]),
        .rsp_error         (bank_rsp_error[4]),
        .rsp_data          (bank_rsp_data[639:512]),
        .rsp_mask          (bank_rsp_mask[79:64]),
        .dirty_map         (dirty_map[319:256]),
        .urgent_valid      (urgent_valid[4]),
        .urgent_set        (urgent_set[24:20]),
        .drain_req         (drain_req[4]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[4]),
        .drain_ok          (drain_ok[4]),
        .drain_tag         (drain_tag[89:72]),
        .drain_owner       (drain_owner[4]),
        .clean_req         (clean_req[4]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[4]),
        .host_pending      (host_pending[4]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[4]),
        .parity_event      (parity_event[4]),
        .parity_set        (parity_set[24:20]),
        .parity_way        (parity_way[4]),
        .parity_lost_dirty (parity_lost_dirty[4]),
        .init_busy         (bank_init_busy[4])
    );

    wcu_bank #(
        .BANK_ID (5)
    ) u_bank5 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[5]),
        .stn_port          (stn_port[5]),
        .stn_write         (stn_write[5]),
        .stn_addr          (stn_addr[155:130]),
        .stn_beats         (stn_beats[11:10]),
        .stn_entry         (stn_entry[17:15]),
        .wd_valid          (wd_valid[5]),
        .wd_index          (wd_index[11:10]),
        .wd_last           (wd_last[5]),
        .wd_partial        (wd_partial[5]),
        .wd_data           (wd_data[767:640]),
        .wd_mask           (wd_mask[95:80]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[5]),
        .read_ok           (bank_read_ok[23:20]),
        .header_ok         (bank_header_ok[5]),
        .take_a            (bank_take_a[5]),
        .take_b            (bank_take_b[5]),
        .accept_valid      (bank_accept_valid[5]),
        .accept_port       (bank_accept_port[5]),
        .accept_entry      (bank_accept_entry[17:15]),
        .done_valid        (bank_done_valid[5]),
        .done_port         (bank_done_port[5]),
        .done_entry        (bank_done_entry[17:15]),
        .rsp_valid         (bank_rsp_valid[5]),
        .rsp_port          (bank_rsp_port[5]),
        .rsp_drain         (bank_rsp_drain[5]),
        .rsp_beat          (bank_rsp_beat[11:10]),
        .rsp_hit           (bank_rsp_hit[5]),
        .rsp_dirty         (bank_rsp_dirty[5]),
        .rsp_error         (bank_rsp_error[5]),
        .rsp_data          (bank_rsp_data[767:640]),
        .rsp_mask          (bank_rsp_mask[95:80]),
        .dirty_map         (dirty_map[383:320]),
        .urgent_valid      (urgent_valid[5]),
        .urgent_set        (urgent_set[29:25]),
        .drain_req         (drain_req[5]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[5]),
        .drain_ok          (drain_ok[5]),
        .drain_tag         (drain_tag[107:90]),
        .drain_owner       (drain_owner[5]),
        .clean_req         (clean_req[5]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[5]),
        .host_pending      (host_pending[5]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[5]),
        .parity_event      (parity_event[5]),
        .parity_set        (parity_set[29:25]),
        .parity_way        (parity_way[5]),
        .parity_lost_dirty (parity_lost_dirty[5]),
        .init_busy         (bank_init_busy[5])
    );

    wcu_bank #(
        .BANK_ID (6)
    ) u_bank6 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[6]),
        .stn_port          (stn_port[6]),
        .stn_write         (stn_write[6]),
        .stn_addr          (stn_addr[181:156]),
        .stn_beats         (stn_beats[13:12]),
        .stn_entry         (stn_entry[20:18]),
        .wd_valid          (wd_valid[6]),
        .wd_index          (wd_index[13:12]),
        .wd_last           (wd_last[6]),
        .wd_partial        (wd_partial[6]),
        .wd_data           (wd_data[895:768]),
        .wd_mask           (wd_mask[111:96]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[6]),
        .read_ok           (bank_read_ok[27:24]),
        .header_ok         (bank_header_ok[6]),
        .take_a            (bank_take_a[6]),
        .take_b            (bank_take_b[6]),
        .accept_valid      (bank_accept_valid[6]),
        .accept_port       (bank_accept_port[6]),
        .accept_entry      (bank_accept_entry[20:18]),
        .done_valid        (bank_done_valid[6]),
        .done_port         (bank_done_port[6]),
        .done_entry        (bank_done_entry[20:18]),
        .rsp_valid         (bank_rsp_valid[6]),
        .rsp_port          (bank_rsp_port[6]),
        .rsp_drain         (bank_rsp_drain[6]),
        .rsp_beat          (bank_rsp_beat[13:12]),
        .rsp_hit           (bank_rsp_hit[6]),
        .rsp_dirty         (bank_rsp_dirty[6]),
        .rsp_error         (bank_rsp_error[6]),
        .rsp_data          (bank_rsp_data[895:768]),
        .rsp_mask          (bank_rsp_mask[111:96]),
        .dirty_map         (dirty_map[447:384]),
        .urgent_valid      (urgent_valid[6]),
        .urgent_set        (urgent_set[34:30]),
        .drain_req         (drain_req[6]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[6]),
        .drain_ok          (drain_ok[6]),
        .drain_tag         (drain_tag[125:108]),
        .drain_owner       (drain_owner[6]),
        .clean_req         (clean_req[6]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[6]),
        .host_pending      (host_pending[6]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[6]),
        .parity_event      (parity_event[6]),
        .parity_set        (parity_set[34:30]),
        .parity_way        (parity_way[6]),
        .parity_lost_dirty (parity_lost_dirty[6]),
        .init_busy         (bank_init_busy[6])
    );

    wcu_bank #(
        .BANK_ID (7)
    ) u_bank7 (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stn_valid         (stn_valid[7]),
        .stn_port          (stn_port[7]),
        .stn_write         (stn_write[7]),
        .stn_addr          (stn_addr[207:182]),
        .stn_beats         (stn_beats[15:14]),
        .stn_entry         (stn_entry[23:21]),
        .wd_valid          (wd_valid[7]),
        .wd_index          (wd_index[15:14]),
        .wd_last           (wd_last[7]),
        .wd_partial        (wd_partial[7]),
        .wd_data           (wd_data[1023:896]),
        .wd_mask           (wd_mask[127:112]),
        .a_beat_valid      (a_beat_valid),
        .a_beat_bank       (a_beat_bank),
        .a_beat_entry      (a_beat_entry),
        .a_beat_partial    (a_beat_partial),
        .b_beat_valid      (b_beat_valid),
        .b_beat_bank       (b_beat_bank),
        .b_beat_entry      (b_beat_entry),
        .b_beat_partial    (b_beat_partial),
        .lookup_ready      (bank_lookup_ready[7]),
        .read_ok           (bank_read_ok[31:28]),
        .header_ok         (bank_header_ok[7]),
        .take_a            (bank_take_a[7]),
        .take_b            (bank_take_b[7]),
        .accept_valid      (bank_accept_valid[7]),
        .accept_port       (bank_accept_port[7]),
        .accept_entry      (bank_accept_entry[23:21]),
        .done_valid        (bank_done_valid[7]),
        .done_port         (bank_done_port[7]),
        .done_entry        (bank_done_entry[23:21]),
        .rsp_valid         (bank_rsp_valid[7]),
        .rsp_port          (bank_rsp_port[7]),
        .rsp_drain         (bank_rsp_drain[7]),
        .rsp_beat          (bank_rsp_beat[15:14]),
        .rsp_hit           (bank_rsp_hit[7]),
        .rsp_dirty         (bank_rsp_dirty[7]),
        .rsp_error         (bank_rsp_error[7]),
        .rsp_data          (bank_rsp_data[1023:896]),
        .rsp_mask          (bank_rsp_mask[127:112]),
        .dirty_map         (dirty_map[511:448]),
        .urgent_valid      (urgent_valid[7]),
        .urgent_set        (urgent_set[39:35]),
        .drain_req         (drain_req[7]),
        .drain_set         (drain_set),
        .drain_way         (drain_way),
        .drain_ack         (drain_ack[7]),
        .drain_ok          (drain_ok[7]),
        .drain_tag         (drain_tag[143:126]),
        .drain_owner       (drain_owner[7]),
        .clean_req         (clean_req[7]),
        .clean_set         (clean_set),
        .clean_way         (clean_way),
        .clean_ack         (clean_ack[7]),
        .host_pending      (host_pending[7]),
        .beat_limit        (beat_limit),
        .inject_arm        (inject_arm[7]),
        .parity_event      (parity_event[7]),
        .parity_set        (parity_set[39:35]),
        .parity_way        (parity_way[7]),
        .parity_lost_dirty (parity_lost_dirty[7]),
        .init_busy         (bank_init_busy[7])
    );

    wcu_rsp_xbar u_rsp_xbar (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .rsp_valid       (bank_rsp_valid),
        .rsp_port        (bank_rsp_port),
        .rsp_drain       (bank_rsp_drain),
        .rsp_beat        (bank_rsp_beat),
        .rsp_hit         (bank_rsp_hit),
        .rsp_dirty       (bank_rsp_dirty),
        .rsp_error       (bank_rsp_error),
        .rsp_data        (bank_rsp_data),
        .rsp_mask        (bank_rsp_mask),
        .a_ret_valid     (a_ret_valid),
        .a_ret_data      (a_ret_data),
        .a_ret_mask      (a_ret_mask),
        .a_ret_hit       (a_ret_hit),
        .a_ret_dirty     (a_ret_dirty),
        .a_ret_error     (a_ret_error),
        .a_ret_beat      (a_ret_beat),
        .b_ret_valid     (b_ret_valid),
        .b_ret_data      (b_ret_data),
        .b_ret_mask      (b_ret_mask),
        .b_ret_hit       (b_ret_hit),
        .b_ret_dirty     (b_ret_dirty),
        .b_ret_error     (b_ret_error),
        .b_ret_beat      (b_ret_beat),
        .drain_bank      (drain_bank),
        .drain_ret_valid (drain_ret_valid),
        .drain_ret_beat  (drain_ret_beat),
        .drain_ret_data  (drain_ret_data),
        .drain_ret_mask  (drain_ret_mask)
    );

    wcu_flush u_flush (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .dirty_map       (dirty_map),
        .urgent_valid    (urgent_valid),
        .urgent_set      (urgent_set),
        .drain_req       (drain_req),
        .drain_set       (drain_set),
        .drain_way       (drain_way),
        .drain_ack       (drain_ack),
        .drain_ok        (drain_ok),
        .drain_tag       (drain_tag),
        .drain_owner     (drain_owner),
        .clean_req       (clean_req),
        .clean_set       (clean_set),
        .clean_way       (clean_way),
        .clean_ack       (clean_ack),
        .drain_bank      (drain_bank),
        .drain_ret_valid (drain_ret_valid),
        .drain_ret_beat  (drain_ret_beat),
        .drain_ret_data  (drain_ret_data),
        .drain_ret_mask  (drain_ret_mask),
        .fl_req          (fl_req),
        .fl_valid        (fl_valid),
        .fl_ready        (fl_ready),
        .fl_addr         (fl_addr),
        .fl_beat         (fl_beat),
        .fl_data         (fl_data),
        .fl_mask         (fl_mask),
        .fl_owner        (fl_owner),
        .fl_empty        (fl_empty),
        .flush_enable    (flush_enable),
        .a_port_empty    (a_port_empty),
        .b_port_empty    (b_port_empty),
        .init_busy       (init_busy)
    );

    wcu_ring u_ring (
        .ring_clk           (ring_clk),
        .rst_ring_n         (rst_ring_n),
        .rst_core_on_ring_n (rst_core_on_ring_n),
        .clk                (clk),
        .rst_core_n         (rst_core_n),
        .rst_ring_on_core_n (rst_ring_on_core_n),
        .scan_en            (scan_en),
        .ring_in_valid      (ring_in_valid),
        .ring_in_write      (ring_in_write),
        .ring_in_addr       (ring_in_addr),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_write     (ring_out_write),
        .ring_out_addr      (ring_out_addr),
        .ring_out_data      (ring_out_data),
        .flush_enable       (flush_enable),
        .header_limit       (header_limit),
        .beat_limit         (beat_limit),
        .inject_arm         (inject_arm),
        .init_busy          (init_busy),
        .parity_event       (parity_event),
        .parity_set         (parity_set),
        .parity_way         (parity_way),
        .parity_lost_dirty  (parity_lost_dirty)
    );

    wcu_passthru u_passthru (
        .clk         (clk),
        .pt_in_data  (pt_in_data),
        .pt_in_side  (pt_in_side),
        .pt_out_data (pt_out_data),
        .pt_out_side (pt_out_side)
    );

endmodule
