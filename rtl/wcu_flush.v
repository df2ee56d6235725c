module wcu_flush (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire [511:0]     dirty_map,
    input  wire [7:0]       urgent_valid,
    input  wire [39:0]      urgent_set,

    output reg  [7:0]       drain_req,
    output wire [4:0]       drain_set,
    output wire             drain_way,
    input  wire [7:0]       drain_ack,
    input  wire [7:0]       drain_ok,
    input  wire [8*18-1:0]  drain_tag,
    input  wire [7:0]       drain_owner,
    output reg  [7:0]       clean_req,
    output wire [4:0]       clean_set,
    output wire             clean_way,
    input  wire [7:0]       clean_ack,

    output wire [2:0]       drain_bank,
    input  wire             drain_ret_valid,
    input  wire [1:0]       drain_ret_beat,
    input  wire [127:0]     drain_ret_data,
    input  wire [15:0]      drain_ret_mask,

    input  wire             fl_req,
    output wire             fl_valid,
    input  wire             fl_ready,
    output reg  [25:0]      fl_addr,
    output reg  [1:0]       fl_beat,
    output reg  [127:0]     fl_data,
    output reg  [15:0]      fl_mask,
    output reg              fl_owner,
    output reg              fl_empty,

    input  wire             flush_enable,
    input  wire             a_port_empty,
    input  wire             b_port_empty,
    input  wire             init_busy
);

    localparam IDLE    = 3'd0;
    localparam PICK    = 3'd1;
    localparam REQUEST = 3'd2;
    localparam MOVE    = 3'd3;
    localparam CLEAN   = 3'd4;

    reg [2:0]  state;
    reg [2:0]  line_bank;
    reg        line_urgent;
    reg [4:0]  urgent_line_set;
    reg [63:0] line_map;
    reg [5:0]  line_index;
    reg [5:0]  pointer;

    assign drain_bank = line_bank;
    assign drain_set = line_index[5:1];
    assign drain_way = line_index[0];
    assign clean_set = line_index[5:1];
    assign clean_way = line_index[0];

    // bank choice
    wire [7:0] bank_dirty;
    reg  [2:0] dirty_bank;
    reg  [2:0] urgent_bank;
    wire       any_dirty;
    wire       any_urgent;
    wire       start_ordinary;
    wire [2:0] chosen_bank;
    integer    bank;

    genvar map_bank;
    generate
        for (map_bank = 0; map_bank < 8; map_bank = map_bank + 1) begin : reduce
            assign bank_dirty[map_bank] = |dirty_map[64*map_bank +: 64];
        end
    endgenerate

    always @(*) begin
        dirty_bank = 3'd0;
        urgent_bank = 3'd0;
        for (bank = 7; bank >= 0; bank = bank - 1) begin
            if (bank_dirty[bank]) begin
                dirty_bank = bank[2:0];
            end
            if (urgent_valid[bank]) begin
                urgent_bank = bank[2:0];
            end
        end
    end

    assign any_dirty = |bank_dirty;
    assign any_urgent = |urgent_valid;
    assign start_ordinary = fl_req & flush_enable & any_dirty;
    assign chosen_bank = any_urgent ? urgent_bank : dirty_bank;

    // line choice, from the map taken in IDLE
    wire [63:0] map_above;
    reg  [5:0]  first_above;
    reg  [5:0]  first_any;
    wire        urgent_way0_dirty;
    wire        urgent_way1_dirty;
    wire        urgent_dirty;
    wire [5:0]  urgent_index;
    wire [5:0]  ordinary_index;
    wire        line_found;
    integer     bit_index;

    assign map_above = line_map & ({64{1'b1}} << pointer);

    always @(*) begin
        first_above = 6'd0;
        first_any = 6'd0;
        for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
            if (map_above[bit_index]) begin
                first_above = bit_index[5:0];
            end
            if (line_map[bit_index]) begin
                first_any = bit_index[5:0];
            end
        end
    end

    assign urgent_way0_dirty = line_map[{urgent_line_set, 1'b0}];
    assign urgent_way1_dirty = line_map[{urgent_line_set, 1'b1}];
    // an urgent pick made while the last drain's clean is pending sees that way free, and the
    // waiting commit takes it, so a second line of the set is not drained
    assign urgent_dirty = urgent_way0_dirty & urgent_way1_dirty;
    assign urgent_index = {urgent_line_set, 1'b0};
    assign ordinary_index = (|map_above) ? first_above : first_any;
    assign line_found = line_urgent ? urgent_dirty : (|line_map);

    // handshakes with the bank
    wire [7:0] bank_select;
    wire       ack;
    wire       ack_ok;
    wire       cleaned;
    wire       taken;
    wire       last_taken;

    assign bank_select = 8'd1 << line_bank;
    assign ack = |(drain_ack & bank_select);
    assign ack_ok = |(drain_ok & bank_select);
    assign cleaned = |(clean_ack & clean_req);
    assign taken = fl_valid & fl_ready;
    assign last_taken = taken & (fl_beat == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            drain_req <= 8'd0;
            clean_req <= 8'd0;
            pointer <= 6'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (!init_busy && (any_urgent || start_ordinary)) begin
                        state <= PICK;
                    end
                end
                PICK: begin
                    if (line_found) begin
                        state <= REQUEST;
                        drain_req <= bank_select;
                    end else begin
                        state <= IDLE;
                    end
                end
                REQUEST: begin
                    if (ack) begin
                        drain_req <= 8'd0;
                        if (ack_ok) begin
                            state <= MOVE;
                        end else begin
                            state <= IDLE;
                        end
                    end
                    // step past a line the bank refused, so an open commit is not asked for again
                    if (ack && !ack_ok && !line_urgent) begin
                        pointer <= line_index + 6'd1;
                    end
                end
                MOVE: begin
                    if (last_taken) begin
                        state <= CLEAN;
                        clean_req <= bank_select;
                    end
                    if (last_taken && !line_urgent) begin
                        pointer <= line_index + 6'd1;
                    end
                end
                CLEAN: begin
                    if (cleaned) begin
                        clean_req <= 8'd0;
                    end
                    if (cleaned && !init_busy && (any_urgent || start_ordinary)) begin
                        state <= PICK;
                    end else if (cleaned) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // choice registers, also loaded while the previous line is cleaned
    wire [63:0] cleaning_line;

    assign cleaning_line = clean_req[chosen_bank] ? (64'd1 << line_index) : 64'd0;

    always @(posedge clk) begin
        if (state == IDLE || state == CLEAN) begin
            line_bank <= chosen_bank;
            line_urgent <= any_urgent;
            urgent_line_set <= urgent_set[5*chosen_bank +: 5];
            line_map <= dirty_map[64*chosen_bank +: 64] & ~cleaning_line;
        end
        if (state == PICK) begin
            line_index <= line_urgent ? urgent_index : ordinary_index;
        end
    end

    // line address and owner, held for the whole drain
    wire line_capture;
    wire line_clk;

    assign line_capture = (state == REQUEST) & ack & ack_ok;

    wcu_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (line_capture | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always @(posedge line_clk) begin
        if (!rst_n) begin
            fl_addr <= 26'd0;
            fl_owner <= 1'b0;
        end else begin
            fl_addr <= {drain_tag[18*line_bank +: 18], line_index[5:1], line_bank};
            fl_owner <= drain_owner[line_bank];
        end
    end

    // beat buffer
    reg  [3:0]   filled;
    wire [4*144-1:0] buffer_word;
    wire         beat_capture;

    assign beat_capture = (state == MOVE) & drain_ret_valid;

    always @(posedge clk) begin
        if (!rst_n || state != MOVE) begin
            filled <= 4'd0;
        end else if (beat_capture) begin
            filled[drain_ret_beat] <= 1'b1;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : buffer
            reg  [143:0] word;
            wire         slot_clk;

            wcu_clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (beat_capture && drain_ret_beat == slot),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= {drain_ret_mask, drain_ret_data};
            end

            assign buffer_word[144*slot +: 144] = word;
        end
    endgenerate

    // output register
    reg  [1:0] send_beat;
    reg        sent_all;
    reg        valid_out;
    wire       load;
    wire       load_clk;

    assign load = (state == MOVE) & ~sent_all & filled[send_beat] & (~valid_out | taken);

    always @(posedge clk) begin
        if (!rst_n || state != MOVE) begin
            send_beat <= 2'd0;
            sent_all <= 1'b0;
            valid_out <= 1'b0;
        end else if (load) begin
            send_beat <= send_beat + 2'd1;
            sent_all <= (send_beat == 2'd3);
            valid_out <= 1'b1;
        end else if (taken) begin
            valid_out <= 1'b0;
        end
    end

    wcu_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            fl_beat <= 2'd0;
        end else if (load) begin
            fl_beat <= send_beat;
        end
    end

    always @(posedge load_clk) begin
        fl_data <= buffer_word[144*send_beat +: 128];
        fl_mask <= buffer_word[144*send_beat + 128 +: 16];
    end

    // no beat may complete at an edge that resets the unit behind it
    assign fl_valid = valid_out & rst_n & ~init_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            fl_empty <= 1'b1;
        end else begin
            fl_empty <= init_busy | (~any_dirty & a_port_empty & b_port_empty & (state == IDLE));
        end
    end

endmodule
