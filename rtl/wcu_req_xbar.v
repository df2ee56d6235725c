module wcu_req_xbar (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,

    input  wire              a_cmd_valid,
    input  wire [2:0]        a_cmd_bank,
    input  wire              a_cmd_write,
    input  wire [25:0]       a_cmd_addr,
    input  wire [1:0]        a_cmd_beats,
    input  wire [2:0]        a_cmd_entry,
    output wire              a_cmd_grant,
    output wire              a_cmd_held,
    input  wire [1:0]        a_beat_index,
    input  wire              a_beat_last,
    input  wire              a_beat_partial,
    input  wire [127:0]      a_beat_data,
    input  wire [15:0]       a_beat_mask,
    output wire              a_beat_take,

    input  wire              b_cmd_valid,
    input  wire [2:0]        b_cmd_bank,
    input  wire              b_cmd_write,
    input  wire [25:0]       b_cmd_addr,
    input  wire [1:0]        b_cmd_beats,
    input  wire [2:0]        b_cmd_entry,
    output wire              b_cmd_grant,
    output wire              b_cmd_held,
    input  wire [1:0]        b_beat_index,
    input  wire              b_beat_last,
    input  wire              b_beat_partial,
    input  wire [127:0]      b_beat_data,
    input  wire [15:0]       b_beat_mask,
    output wire              b_beat_take,

    input  wire [7:0]        bank_lookup_ready,
    input  wire [31:0]       bank_read_ok,
    input  wire [7:0]        bank_header_ok,
    input  wire [7:0]        bank_take_a,
    input  wire [7:0]        bank_take_b,

    output wire [7:0]        stn_valid,
    output wire [7:0]        stn_port,
    output wire [7:0]        stn_write,
    output wire [8*26-1:0]   stn_addr,
    output wire [15:0]       stn_beats,
    output wire [23:0]       stn_entry,

    output wire [7:0]        wd_valid,
    output wire [15:0]       wd_index,
    output wire [7:0]        wd_last,
    output wire [7:0]        wd_partial,
    output wire [8*128-1:0]  wd_data,
    output wire [8*16-1:0]   wd_mask,

    output wire [7:0]        host_pending
);

    wire [7:0] a_here;
    wire [7:0] b_here;
    wire [7:0] a_candidate;
    wire [7:0] b_candidate;
    wire [7:0] grant_a;
    wire [7:0] grant_b;
    wire [7:0] priority_b;

    assign a_cmd_grant = |grant_a;
    assign b_cmd_grant = |grant_b;

    // a header offered to a bank that holds headers off (an open or waiting
    // commit, a header in its station or lookup); a header refused only for
    // the lookup slot or the other port's turn is not held
    assign a_cmd_held = a_cmd_write & |(a_here & ~bank_header_ok);
    assign b_cmd_held = b_cmd_write & |(b_here & ~bank_header_ok);
    assign a_beat_take = |bank_take_a;
    assign b_beat_take = |bank_take_b;
    assign host_pending = a_here | b_here;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : lane
            wire        a_fits;
            wire        b_fits;
            reg         b_first;
            wire        cmd_capture;
            wire        cmd_clk;
            wire        beat_capture;
            wire        beat_clk;
            reg         cmd_valid;
            reg         cmd_port;
            reg         cmd_write;
            reg  [25:0] cmd_addr;
            reg  [1:0]  cmd_beats;
            reg  [2:0]  cmd_entry;
            reg         beat_valid;
            reg  [1:0]  beat_index;
            reg         beat_last;
            reg         beat_partial;
            reg [127:0] beat_data;
            reg  [15:0] beat_mask;

            // round-robin arbitration
            assign a_here[bank] = a_cmd_valid & (a_cmd_bank == bank);
            assign b_here[bank] = b_cmd_valid & (b_cmd_bank == bank);
            assign a_fits = a_cmd_write ? bank_header_ok[bank] : bank_read_ok[4*bank + a_cmd_beats];
            assign b_fits = b_cmd_write ? bank_header_ok[bank] : bank_read_ok[4*bank + b_cmd_beats];
            assign a_candidate[bank] = a_here[bank] & a_fits;
            assign b_candidate[bank] = b_here[bank] & b_fits;
            assign grant_a[bank] = bank_lookup_ready[bank] & a_candidate[bank] & ~(b_candidate[bank] & priority_b[bank]);
            assign grant_b[bank] = bank_lookup_ready[bank] & b_candidate[bank] & ~(a_candidate[bank] & ~priority_b[bank]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    b_first <= 1'b0;
                end else if (grant_a[bank]) begin
                    b_first <= 1'b1;
                end else if (grant_b[bank]) begin
                    b_first <= 1'b0;
                end
            end

            assign priority_b[bank] = b_first;

            // command station
            assign cmd_capture = grant_a[bank] | grant_b[bank];

            always @(posedge clk) begin
                if (!rst_n) begin
                    cmd_valid <= 1'b0;
                end else begin
                    cmd_valid <= cmd_capture;
                end
            end

            wcu_clock_gate u_cmd_gate (
                .clk       (clk),
                .enable    (cmd_capture),
                .scan_en   (scan_en),
                .gated_clk (cmd_clk)
            );

            always @(posedge cmd_clk) begin
                cmd_port <= grant_b[bank];
                cmd_write <= grant_b[bank] ? b_cmd_write : a_cmd_write;
                cmd_addr <= grant_b[bank] ? b_cmd_addr : a_cmd_addr;
                cmd_beats <= grant_b[bank] ? b_cmd_beats : a_cmd_beats;
                cmd_entry <= grant_b[bank] ? b_cmd_entry : a_cmd_entry;
            end

            // data station
            assign beat_capture = bank_take_a[bank] | bank_take_b[bank];

            always @(posedge clk) begin
                if (!rst_n) begin
                    beat_valid <= 1'b0;
                end else begin
                    beat_valid <= beat_capture;
                end
            end

            wcu_clock_gate u_beat_gate (
                .clk       (clk),
                .enable    (beat_capture),
                .scan_en   (scan_en),
                .gated_clk (beat_clk)
            );

            always @(posedge beat_clk) begin
                beat_index <= bank_take_b[bank] ? b_beat_index : a_beat_index;
                beat_last <= bank_take_b[bank] ? b_beat_last : a_beat_last;
                beat_partial <= bank_take_b[bank] ? b_beat_partial : a_beat_partial;
                beat_data <= bank_take_b[bank] ? b_beat_data : a_beat_data;
                beat_mask <= bank_take_b[bank] ? b_beat_mask : a_beat_mask;
            end

            // station outputs
            assign stn_valid[bank] = cmd_valid;
            assign stn_port[bank] = cmd_port;
            assign stn_write[bank] = cmd_write;
            assign stn_addr[26*bank +: 26] = cmd_addr;
            assign stn_beats[2*bank +: 2] = cmd_beats;
            assign stn_entry[3*bank +: 3] = cmd_entry;
            assign wd_valid[bank] = beat_valid;
            assign wd_index[2*bank +: 2] = beat_index;
            assign wd_last[bank] = beat_last;
            assign wd_partial[bank] = beat_partial;
            assign wd_data[128*bank +: 128] = beat_data;
            assign wd_mask[16*bank +: 16] = beat_mask;
        end
    endgenerate

endmodule
