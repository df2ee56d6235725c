package kenai_wcu_tb_pkg;

  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (rng_state == 0) rng_state = 1;
  endfunction

  // own generator, so a run depends on +seed alone
  function automatic int unsigned random_word();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  class host_req;
    int                id;
    int                port;
    int                op;
    logic [25:0]       addr;
    int                beats;
    logic [3:0][127:0] data;
    logic [3:0][15:0]  mask;
    int                gap[4];
    int                idle;
    bit                hold;
    bit                nocheck;
    longint            not_before;
    longint            beats_from;
    int                tag;
    int                fixed_tag;
    bit                accepted;
    bit                done;
    longint            t_req;
    longint            t_data;
    longint            t_first_beat;
    longint            t_first;
    longint            t_done;
    longint            answer_span;
    longint            write_quiet;
    longint            next_beat_at;
    int                wr_sent;
    int                got;
    int                status[4];
    logic [127:0]      rdata[4];
    int                model_id;

    function new();
      fixed_tag = -1;
      t_req = -1;
      t_data = -1;
      t_first_beat = -1;
      t_first = -1;
      t_done = -1;
      answer_span = -1;
      write_quiet = -1;
      model_id = -1;
    endfunction
  endclass

  class ring_msg;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    bit          sent;
    bit          returned;
    bit          lost;
    bit          check_data;
    logic [31:0] expect_data;
    logic [31:0] rdata;
    longint      at;
  endclass

endpackage

module kenai_wcu_tb;
  import wcu_ref_pkg::*;
  import kenai_wcu_tb_pkg::*;

  localparam int OP_READ  = 0;
  localparam int OP_WRITE = 1;

  localparam logic [15:0] REG_ID      = 16'h5700;
  localparam logic [15:0] REG_STATUS  = 16'h5704;
  localparam logic [15:0] REG_CLEAR   = 16'h5708;
  localparam logic [15:0] REG_INJECT  = 16'h570C;
  localparam logic [15:0] REG_CONFIG  = 16'h5710;
  localparam logic [15:0] REG_SCRATCH = 16'h5714;
  localparam logic [31:0] ID_VALUE    = 32'h5743_0001;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0881;
  localparam logic [31:0] CONFIG_BITS  = 32'h0000_0ff1;

  // clocks and resets
  real  clk_period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) ;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // odd phase against clk
  initial begin
    #3.71;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // host ports, index 0 is port A
  logic         host_req_valid [2];
  logic [25:0]  host_req_addr  [2];
  logic [1:0]   host_req_op    [2];
  logic [1:0]   host_req_beats [2];
  logic [7:0]   host_req_tag   [2];
  logic         host_wr_valid  [2];
  logic [127:0] host_wr_data   [2];
  logic [15:0]  host_wr_mask   [2];
  wire          pa_req_ready, pb_req_ready, pa_wr_ready, pb_wr_ready;
  wire          pa_rsp_valid, pb_rsp_valid, pa_rsp_last, pb_rsp_last;
  wire [127:0]  pa_rsp_data, pb_rsp_data;
  wire [7:0]    pa_rsp_tag, pb_rsp_tag;
  wire [1:0]    pa_rsp_status, pb_rsp_status;

  logic         fl_req = 1'b0;
  logic         fl_ready = 1'b0;
  wire          fl_valid, fl_owner, fl_empty;
  wire [25:0]   fl_addr;
  wire [1:0]    fl_beat;
  wire [127:0]  fl_data;
  wire [15:0]   fl_mask;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid, ring_out_write;
  wire [15:0]   ring_out_addr;
  wire [31:0]   ring_out_data;

  logic [255:0] pt_in_data = '0;
  logic [15:0]  pt_in_side = '0;
  wire [255:0]  pt_out_data;
  wire [15:0]   pt_out_side;
  wire [8:0]    scan_out;

  kenai_wcu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .pa_req_valid   (host_req_valid[0]),
    .pa_req_ready   (pa_req_ready),
    .pa_req_addr    (host_req_addr[0]),
    .pa_req_op      (host_req_op[0]),
    .pa_req_beats   (host_req_beats[0]),
    .pa_req_tag     (host_req_tag[0]),
    .pa_wr_valid    (host_wr_valid[0]),
    .pa_wr_ready    (pa_wr_ready),
    .pa_wr_data     (host_wr_data[0]),
    .pa_wr_mask     (host_wr_mask[0]),
    .pa_rsp_valid   (pa_rsp_valid),
    .pa_rsp_data    (pa_rsp_data),
    .pa_rsp_tag     (pa_rsp_tag),
    .pa_rsp_status  (pa_rsp_status),
    .pa_rsp_last    (pa_rsp_last),
    .pb_req_valid   (host_req_valid[1]),
    .pb_req_ready   (pb_req_ready),
    .pb_req_addr    (host_req_addr[1]),
    .pb_req_op      (host_req_op[1]),
    .pb_req_beats   (host_req_beats[1]),
    .pb_req_tag     (host_req_tag[1]),
    .pb_wr_valid    (host_wr_valid[1]),
    .pb_wr_ready    (pb_wr_ready),
    .pb_wr_data     (host_wr_data[1]),
    .pb_wr_mask     (host_wr_mask[1]),
    .pb_rsp_valid   (pb_rsp_valid),
    .pb_rsp_data    (pb_rsp_data),
    .pb_rsp_tag     (pb_rsp_tag),
    .pb_rsp_status  (pb_rsp_status),
    .pb_rsp_last    (pb_rsp_last),
    .fl_req         (fl_req),
    .fl_valid       (fl_valid),
    .fl_ready       (fl_ready),
    .fl_addr        (fl_addr),
    .fl_beat        (fl_beat),
    .fl_data        (fl_data),
    .fl_mask        (fl_mask),
    .fl_owner       (fl_owner),
    .fl_empty       (fl_empty),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .pt_in_data     (pt_in_data),
    .pt_in_side     (pt_in_side),
    .pt_out_data    (pt_out_data),
    .pt_out_side    (pt_out_side),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  function automatic bit req_ready(int p);
    return p == 0 ? pa_req_ready : pb_req_ready;
  endfunction

  function automatic bit wr_ready(int p);
    return p == 0 ? pa_wr_ready : pb_wr_ready;
  endfunction

  function automatic bit rsp_valid(int p);
    return p == 0 ? pa_rsp_valid : pb_rsp_valid;
  endfunction

  function automatic logic [127:0] rsp_data(int p);
    return p == 0 ? pa_rsp_data : pb_rsp_data;
  endfunction

  function automatic logic [7:0] rsp_tag(int p);
    return p == 0 ? pa_rsp_tag : pb_rsp_tag;
  endfunction

  function automatic logic [1:0] rsp_status(int p);
    return p == 0 ? pa_rsp_status : pb_rsp_status;
  endfunction

  function automatic bit rsp_last(int p);
    return p == 0 ? pa_rsp_last : pb_rsp_last;
  endfunction

  // bench state
  wcu_ref_model model = new;
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint ring_cycle = 0;
  int     fail_count = 0;
  longint last_progress = 0;
  longint cycle_limit = 60000;
  int     next_req_id = 0;

  host_req req_q      [2][$];
  host_req beat_q     [2][$];
  host_req read_order [2][$];
  host_req write_order[2][$];
  host_req present    [2];
  host_req active_read[2];
  host_req outstanding[2][256];
  int      next_tag   [2];
  int      read_block [2];
  longint  last_accept[2];
  longint  last_write_answer = -1;
  longint  first_take_after_answer = -1;

  int      fl_stall_pct = 0;
  int      fl_ready_force = -1;
  int      flush_beat = 0;
  logic [25:0]       flush_addr;
  int                flush_owner;
  longint            flush_first;
  logic [3:0][127:0] flush_data;
  logic [3:0][15:0]  flush_mask;
  bit                flush_hold = 0;
  logic [25:0]       hold_addr;
  logic [1:0]        hold_beat;
  logic [127:0]      hold_data;
  logic [15:0]       hold_mask;
  bit                hold_owner;
  longint            drain_count = 0;
  longint            last_drain_at = -1;
  longint            empty_rose_at = -1;
  bit                empty_before = 0;
  int                empty_rise_worst = -1;
  bit                streaming = 0;
  bit                write_now = 0;
  bit [1:0]          write_history = '0;

  longint core_up = 1000;
  bit     in_init = 0;
  bit     core_reset_hit = 0;

  logic [271:0] pass_history [2];
  int           pass_count = 0;
  bit           shifting = 0;

  longint write_beats = 0;
  longint read_beats = 0;

  ring_msg ring_q[$];
  ring_msg ring_present;
  ring_msg ring_prev;
  bit      ring_check_armed = 0;
  bit      ring_reset_hit = 0;
  longint  ring_up = 0;
  logic [31:0] scratch_value = '0;

  // the design default, since a netlist carries no parameters
  localparam int INFLIGHT_ENTRIES = 5;
  localparam int WRITE_QUIET = 38 * INFLIGHT_ENTRIES;

  int hit_latency [8];
  int forward_latency = -1;
  int conflict_latency = -1;
  int copy_worst = -1;

  // failures

  function automatic void fail(string message);
    $display("FAIL %s cycle %0d: %s", test_name, cycle, message);
    fail_count++;
    if (fail_count >= 12) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // request building

  function automatic logic [25:0] line_addr(int tag, int set, int bank);
    return {18'(tag), 5'(set), 3'(bank)};
  endfunction

  function automatic host_req make_req(int port, int op, logic [25:0] addr, int beats);
    host_req r = new;
    r.id = next_req_id++;
    r.port = port;
    r.op = op;
    r.addr = addr;
    r.beats = beats;
    for (int k = 0; k < 4; k++) begin
      r.data[k] = random_beat();
      r.mask[k] = 16'hffff;
      r.gap[k] = 0;
    end
    return r;
  endfunction

  // the progress watchdog counts from the first request after an idle time
  function automatic void issue(host_req r);
    if (hosts_idle()) last_progress = cycle;
    req_q[r.port].push_back(r);
  endfunction

  function automatic host_req write_line(int port, logic [25:0] addr, int beats);
    host_req r = make_req(port, OP_WRITE, addr, beats);
    issue(r);
    return r;
  endfunction

  function automatic host_req read_line(int port, logic [25:0] addr, int beats);
    host_req r = make_req(port, OP_READ, addr, beats);
    issue(r);
    return r;
  endfunction

  function automatic bit hosts_idle();
    for (int p = 0; p < 2; p++) begin
      if (req_q[p].size() != 0 || beat_q[p].size() != 0 || present[p] != null) return 0;
      for (int t = 0; t < 256; t++)
        if (outstanding[p][t] != null) return 0;
    end
    return 1;
  endfunction

  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_done(host_req r, int limit, string what);
    int waited = 0;
    while (!r.done) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: request %0d (port %0d op %0d line %07h) not answered within %0d cycles",
                       what, r.id, r.port, r.op, r.addr, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (!hosts_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("hosts not idle after %0d cycles", limit));
        return;
      end
    end
  endtask

  // host drivers

  function automatic int free_tag(int p);
    for (int i = 0; i < 256; i++) begin
      int t = (next_tag[p] + i) % 256;
      if (outstanding[p][t] == null) begin
        next_tag[p] = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void drive_host(int p);
    host_req r;
    if (present[p] == null && req_q[p].size() > 0 && req_q[p][0].not_before <= cycle &&
        cycle >= last_accept[p] + req_q[p][0].idle) begin
      int tag = free_tag(p);
      if (req_q[p][0].fixed_tag >= 0)
        tag = outstanding[p][req_q[p][0].fixed_tag] == null ? req_q[p][0].fixed_tag : -1;
      if (tag >= 0) begin
        r = req_q[p].pop_front();
        r.tag = tag;
        present[p] = r;
        if (r.op == OP_WRITE) begin
          r.next_beat_at = cycle + r.gap[0];
          if (r.next_beat_at < r.beats_from) r.next_beat_at = r.beats_from;
          beat_q[p].push_back(r);
        end
      end
    end

    if (present[p] != null) begin
      r = present[p];
      host_req_valid[p] = 1'b1;
      host_req_addr[p]  = r.addr;
      host_req_op[p]    = 2'(r.op);
      host_req_beats[p] = 2'(r.beats - 1);
      host_req_tag[p]   = 8'(r.tag);
    end else begin
      host_req_valid[p] = 1'b0;
      host_req_addr[p]  = 26'(random_word());
      host_req_op[p]    = 2'(random_word());
      host_req_beats[p] = 2'(random_word());
      host_req_tag[p]   = 8'(random_word());
    end

    // a beat goes with its request at the earliest, never before it
    host_wr_valid[p] = 1'b0;
    host_wr_data[p]  = random_beat();
    host_wr_mask[p]  = 16'(random_word());
    if (beat_q[p].size() > 0) begin
      r = beat_q[p][0];
      if (!r.hold && cycle >= r.next_beat_at &&
          (r.accepted || (present[p] == r && req_ready(p) && rst_n))) begin
        host_wr_valid[p] = 1'b1;
        host_wr_data[p]  = r.data[r.wr_sent];
        host_wr_mask[p]  = r.mask[r.wr_sent];
      end
    end
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) drive_host(p);
    if (fl_ready_force >= 0) fl_ready = fl_ready_force[0];
    else fl_ready = random_below(100) >= fl_stall_pct;
    pt_in_data = {random_beat(), random_beat()};
    pt_in_side = 16'(random_word());
  end

  // response and handshake monitors

  function automatic void finish_req(int p, host_req r);
    r.done = 1;
    r.t_done = cycle;
    outstanding[p][r.tag] = null;
  endfunction

  function automatic string answer_kind(host_req r);
    return r.op == OP_WRITE ? "OKAY answer of write" : "ERROR answer of reserved op";
  endfunction

  // write and ERROR answers share one order per port
  function automatic void check_answer_order(int p, host_req r);
    host_req first;
    if (write_order[p].size() > 0 && write_order[p][0] == r) begin
      void'(write_order[p].pop_front());
      return;
    end
    if (write_order[p].size() == 0) begin
      fail($sformatf("port %0d: %s tag %0d that is not queued", p, answer_kind(r), r.tag));
      return;
    end
    first = write_order[p][0];
    fail($sformatf("port %0d: %s tag %0d (taken in cycle %0d) came before the %s tag %0d taken in cycle %0d",
                   p, answer_kind(r), r.tag, r.t_req, answer_kind(first), first.tag, first.t_req));
    foreach (write_order[p][i]) begin
      if (write_order[p][i] == r) begin
        write_order[p].delete(i);
        break;
      end
    end
  endfunction

  function automatic void sample_response(int p);
    host_req r;
    int status = int'(rsp_status(p));
    logic [127:0] data = rsp_data(p);
    string message;

    if (!rsp_valid(p)) begin
      if (active_read[p] != null) begin
        fail($sformatf("port %0d read tag %0d: gap after beat %0d", p, active_read[p].tag, active_read[p].got - 1));
        active_read[p] = null;
      end
      return;
    end
    last_progress = cycle;
    if (active_read[p] != null && rsp_tag(p) != 8'(active_read[p].tag))
      fail($sformatf("port %0d: tag %0d interrupts read tag %0d", p, rsp_tag(p), active_read[p].tag));
    r = outstanding[p][rsp_tag(p)];
    if (r == null) begin
      fail($sformatf("port %0d: response with tag %0d that is not outstanding", p, rsp_tag(p)));
      return;
    end
    if (status == STATUS_ERROR && data != '0)
      fail($sformatf("port %0d tag %0d: ERROR beat with nonzero data", p, r.tag));

    if (r.op == OP_WRITE) begin
      if (status != STATUS_OKAY || !rsp_last(p) || data != '0)
        fail($sformatf("port %0d write tag %0d: answer status %0d last %0d, expected OKAY, last, zero data",
                       p, r.tag, status, rsp_last(p)));
      if (r.t_data < 0 || cycle <= r.t_data)
        fail($sformatf("port %0d write tag %0d answered before its last beat", p, r.tag));
      check_answer_order(p, r);
      model.answer(r.model_id, cycle);
      last_write_answer = cycle;
      first_take_after_answer = last_accept[0] == cycle || last_accept[1] == cycle ? cycle : -1;
      finish_req(p, r);
    end else if (r.op == OP_READ) begin
      int k = r.got;
      if (read_order[p].size() == 0 || read_order[p][0] != r)
        fail($sformatf("port %0d read tag %0d answered out of request order", p, r.tag));
      if (rsp_last(p) != (k == r.beats - 1))
        fail($sformatf("port %0d read tag %0d beat %0d: last=%0d for %0d beats", p, r.tag, k, rsp_last(p), r.beats));
      if (!r.nocheck) begin
        message = model.check_read_beat(r.addr, k, r.t_req, cycle, status, data);
        if (message != "")
          fail($sformatf("port %0d read tag %0d line %07h beat %0d status %0d: %s",
                         p, r.tag, r.addr, k, status, message));
      end
      r.status[k] = status;
      r.rdata[k] = data;
      if (k == 0) r.t_first = cycle;
      r.got++;
      if (r.got >= r.beats) begin
        if (read_order[p].size() > 0 && read_order[p][0] == r) void'(read_order[p].pop_front());
        active_read[p] = null;
        finish_req(p, r);
      end else begin
        active_read[p] = r;
      end
    end else begin
      if (status != STATUS_ERROR || !rsp_last(p))
        fail($sformatf("port %0d reserved op tag %0d: status %0d last %0d, expected ERROR and last",
                       p, r.tag, status, rsp_last(p)));
      check_answer_order(p, r);
      finish_req(p, r);
    end
  endfunction

  // write_quiet is -1 while a write taken earlier is unanswered
  function automatic void note_write_quiet(host_req r);
    bit open = 0;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < write_order[p].size(); i++)
        if (write_order[p][i].op == OP_WRITE) open = 1;
    if (last_write_answer < 0) begin
      r.answer_span = cycle;
      r.write_quiet = open ? -1 : cycle;
    end else begin
      r.answer_span = cycle - last_write_answer;
      r.write_quiet = open ? -1 : first_take_after_answer - last_write_answer;
    end
  endfunction

  function automatic void sample_host(int p);
    host_req r;
    bit request_ready = req_ready(p);
    bit beat_ready = wr_ready(p);

    if (read_block[p] > 0) begin
      if (request_ready)
        fail($sformatf("port %0d req_ready high within the cycles booked by a read", p));
      read_block[p]--;
    end

    if (host_req_valid[p] && request_ready) begin
      r = present[p];
      present[p] = null;
      r.accepted = 1;
      r.t_req = cycle;
      outstanding[p][r.tag] = r;
      last_accept[p] = cycle;
      last_progress = cycle;
      if (first_take_after_answer < 0) first_take_after_answer = cycle;
      if (r.op == OP_WRITE) begin
        r.model_id = model.add_write(p, r.addr, r.beats, cycle);
        write_order[p].push_back(r);
        write_now = 1'b1;
      end else if (r.op == OP_READ) begin
        note_write_quiet(r);
        read_order[p].push_back(r);
        read_block[p] = r.beats - 1;
        read_beats += r.beats;
      end else begin
        write_order[p].push_back(r);
      end
    end

    if (host_wr_valid[p] && beat_ready) begin
      r = beat_q[p][0];
      if (!r.accepted) fail($sformatf("port %0d: bench handed a beat over before its request", p));
      model.add_beat(r.model_id, r.wr_sent, host_wr_data[p], host_wr_mask[p], cycle);
      if (r.wr_sent == 0) r.t_first_beat = cycle;
      r.wr_sent++;
      write_beats++;
      last_progress = cycle;
      if (r.wr_sent == r.beats) begin
        r.t_data = cycle;
        void'(beat_q[p].pop_front());
        if (beat_q[p].size() > 0 && beat_q[p][0].next_beat_at < cycle + beat_q[p][0].gap[0])
          beat_q[p][0].next_beat_at = cycle + beat_q[p][0].gap[0];
      end else begin
        r.next_beat_at = cycle + r.gap[r.wr_sent];
      end
    end

    sample_response(p);
  endfunction

  // flush back end

  function automatic void sample_flush();
    string message;
    if (flush_hold && rst_n && !core_reset_hit) begin
      if (!fl_valid)
        fail("fl_valid dropped before fl_ready");
      else if (fl_addr != hold_addr || fl_beat != hold_beat || fl_data != hold_data ||
               fl_mask != hold_mask || fl_owner != hold_owner)
        fail("flush beat changed while waiting for fl_ready");
    end
    flush_hold = 0;
    if (!rst_n) return;

    if (fl_valid && fl_ready) begin
      last_progress = cycle;
      if (int'(fl_beat) != flush_beat) begin
        fail($sformatf("flush beat %0d arrived, expected beat %0d", fl_beat, flush_beat));
        flush_beat = 0;
        return;
      end
      if (flush_beat == 0) begin
        flush_addr = fl_addr;
        flush_owner = fl_owner;
        flush_first = cycle;
      end else if (fl_addr != flush_addr || fl_owner != 1'(flush_owner)) begin
        fail("flush address or owner changed within a line");
      end
      flush_data[flush_beat] = fl_data;
      flush_mask[flush_beat] = fl_mask;
      flush_beat++;
      if (flush_beat == 4) begin
        message = model.note_drain(flush_addr, flush_first, cycle, flush_data, flush_mask, flush_owner);
        if (message != "") fail($sformatf("flush of line %07h: %s", flush_addr, message));
        drain_count++;
        last_drain_at = cycle;
        flush_beat = 0;
      end
    end else if (fl_valid) begin
      flush_hold = 1;
      hold_addr = fl_addr;
      hold_beat = fl_beat;
      hold_data = fl_data;
      hold_mask = fl_mask;
      hold_owner = fl_owner;
    end
  endfunction

  function automatic void check_empty();
    string message;
    bit write_two_ago = write_history[1];
    write_history = {write_history[0], write_now};
    write_now = 0;
    if (!rst_n || core_reset_hit) return;
    if (in_init) begin
      if (core_up >= 4 && !fl_empty) fail("fl_empty low during the tag sweep");
      return;
    end
    if (write_two_ago && fl_empty) fail("fl_empty still high two cycles after a write request");
    model.note_empty(fl_empty, cycle);
    if (fl_empty) begin
      message = model.check_empty(cycle);
      if (message != "") fail(message);
    end
  endfunction

  // no transfer while in reset or in the tag sweep

  // the first edges are skipped because a netlist that starts from random
  // state is only cleared by the first edge in reset
  function automatic void check_quiet_ports();
    bit quiet = !rst_n || (in_init && core_up < 32);
    if (!rst_n) core_up = 0;
    else core_up++;
    if (cycle <= 2) return;
    if (in_init && rst_n && (pa_req_ready || pb_req_ready)) in_init = 0;
    if (quiet && (pa_req_ready || pb_req_ready || pa_wr_ready || pb_wr_ready ||
                  pa_rsp_valid || pb_rsp_valid || fl_valid))
      fail($sformatf("a port is ready or valid %s", rst_n ? "during the tag sweep" : "in reset"));
  endfunction

  // pass-through stations

  // the stations are on the scan chains, so the check starts again after a shift
  function automatic void sample_passthru();
    if (shifting) pass_count = 0;
    if (pass_count >= 2 && {pt_out_data, pt_out_side} != pass_history[1])
      fail("pass-through bus is not the west input of two cycles before");
    pass_history[1] = pass_history[0];
    pass_history[0] = {pt_in_data, pt_in_side};
    if (pass_count < 2) pass_count++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_quiet_ports();
    if (rst_n) begin
      for (int p = 0; p < 2; p++) sample_host(p);
    end
    sample_flush();
    sample_passthru();
    check_empty();
    if (fl_empty && !empty_before) empty_rose_at = cycle;
    empty_before = fl_empty;
    core_reset_hit = 0;

    if (!hosts_idle() && cycle - last_progress > 3000) begin
      fail("no handshake or response for 3000 cycles with requests outstanding");
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // register ring

  always @(negedge ring_clk) begin
    if (ring_present == null && ring_q.size() > 0) ring_present = ring_q.pop_front();
    if (ring_present != null && ring_rst_n && ring_up >= 4) begin
      ring_in_valid = 1'b1;
      ring_in_write = ring_present.write;
      ring_in_addr  = ring_present.addr;
      ring_in_data  = ring_present.data;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_write = 1'(random_word());
      ring_in_addr  = 16'(random_word());
      ring_in_data  = random_word();
    end
  end

  always @(negedge ring_rst_n) ring_reset_hit = 1;

  function automatic void check_ring_out();
    ring_msg m = ring_prev;
    if (m == null) begin
      if (ring_out_valid) fail("ring_out_valid without a message one ring cycle before");
      return;
    end
    if (!ring_out_valid) begin
      fail($sformatf("ring message to %04h not forwarded", m.addr));
      m.lost = 1;
    end else if (ring_out_write != m.write || ring_out_addr != m.addr) begin
      fail($sformatf("ring message to %04h forwarded as write=%0d addr %04h", m.addr, ring_out_write, ring_out_addr));
    end else if (m.check_data && ring_out_data != m.expect_data) begin
      fail($sformatf("ring message to %04h (write=%0d) left with data %08h, expected %08h",
                     m.addr, m.write, ring_out_data, m.expect_data));
    end
    m.rdata = ring_out_data;
    m.returned = 1;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_check_armed && !ring_reset_hit) check_ring_out();
    else if (ring_prev != null) begin
      ring_prev.lost = 1;
      ring_prev.returned = 1;
    end
    ring_prev = null;

    if (!ring_rst_n) begin
      ring_up = 0;
      scratch_value = '0;
      ring_check_armed = 0;
    end else begin
      if (ring_in_valid && ring_up < 4)
        fail($sformatf("ring message sent in ring cycle r+%0d after the rise of ring_rst_n, before r+4", ring_up));
      ring_up++;
      if (ring_in_valid && ring_present != null) begin
        ring_msg m;
        m = ring_present;
        ring_present = null;
        m.sent = 1;
        m.at = ring_cycle;
        m.check_data = 1;
        m.expect_data = m.data;
        if (!m.write && m.addr[15:8] == 8'h57) begin
          case (m.addr)
            REG_ID:      m.expect_data = ID_VALUE;
            REG_SCRATCH: m.expect_data = scratch_value;
            REG_STATUS, REG_CONFIG, REG_CLEAR, REG_INJECT: m.check_data = 0;
            default:     m.expect_data = '0;
          endcase
        end
        if (m.write && m.addr == REG_SCRATCH) scratch_value = m.data;
        ring_prev = m;
      end
      ring_check_armed = !ring_reset_hit;
    end
    ring_reset_hit = 0;
  end

  task automatic ring_send(ring_msg m);
    int waited = 0;
    ring_q.push_back(m);
    while (!m.returned) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("ring message to %04h never came back", m.addr));
        m.lost = 1;
        break;
      end
    end
  endtask

  task automatic ring_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    ring_msg m = make_ring(write, addr, data);
    ring_send(m);
    rdata = m.rdata;
  endtask

  task automatic ring_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, addr, data, unused);
  endtask

  task automatic ring_read(logic [15:0] addr, output logic [31:0] data);
    ring_access(1'b0, addr, 32'(random_word()), data);
  endtask

  // a message cut off by a ring reset is not judged
  task automatic ring_expect(logic [15:0] addr, logic [31:0] bits, logic [31:0] value, string what);
    ring_msg m = make_ring(1'b0, addr, 32'(random_word()));
    ring_send(m);
    if (!m.lost && (m.rdata & bits) != (value & bits))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr, m.rdata, value, bits));
  endtask

  function automatic ring_msg make_ring(bit write, logic [15:0] addr, logic [31:0] data);
    ring_msg m = new;
    m.write = write;
    m.addr = addr;
    m.data = data;
    return m;
  endfunction

  task automatic ring_wait(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // node copies of STATUS and CONFIG

  localparam int COPY_BOUND = 16;
  localparam int CONFIG_COPY_BOUND = 4;

  // one read of the register in each ring cycle from now on
  task automatic copy_reads(logic [15:0] addr, int count, ref ring_msg reads[$]);
    int waited = 0;
    reads.delete();
    for (int i = 0; i < count; i++) begin
      ring_msg m = make_ring(1'b0, addr, 32'(random_word()));
      reads.push_back(m);
      ring_q.push_back(m);
    end
    while (!reads[count - 1].returned && waited < count + 200) begin
      @(posedge ring_clk);
      waited++;
    end
  endtask

  // The first read showing the value must come at most bound ring cycles
  // after ring cycle from, and every later read must show it too.
  function automatic void copy_check(ring_msg reads[$], logic [15:0] addr, logic [31:0] bits, logic [31:0] value,
                                     longint from, int bound, string what);
    int first = -1;
    longint late;
    foreach (reads[i]) begin
      if (!reads[i].returned || reads[i].lost) begin
        fail($sformatf("%s: read %0d of register %04h did not come back", what, i, addr));
        return;
      end
      if ((reads[i].rdata & bits) == (value & bits)) begin
        if (first < 0) first = i;
      end else if (first >= 0) begin
        fail($sformatf("%s: register %04h reads %08h in ring cycle %0d, after %08h in ring cycle %0d",
                       what, addr, reads[i].rdata, reads[i].at - from, reads[first].rdata, reads[first].at - from));
        return;
      end
    end
    if (first < 0) begin
      fail($sformatf("%s: register %04h never reads %08h under mask %08h within %0d ring cycles",
                     what, addr, value, bits, reads[reads.size() - 1].at - from));
      return;
    end
    late = reads[first].at - from;
    if (late > bound)
      fail($sformatf("%s: register %04h shows the new value %0d ring cycles after the change, bound %0d",
                     what, addr, late, bound));
    if (late > copy_worst) copy_worst = int'(late);
  endfunction

  // a core register write, then the copy read in every ring cycle after it
  task automatic copy_after_write(logic [15:0] addr, logic [31:0] data, logic [15:0] read_addr,
                                  logic [31:0] bits, logic [31:0] value, string what);
    ring_msg write = make_ring(1'b1, addr, data);
    ring_msg reads[$];
    int bound = addr == REG_CONFIG && read_addr == REG_CONFIG ? CONFIG_COPY_BOUND : COPY_BOUND;
    ring_q.push_back(write);
    copy_reads(read_addr, 24, reads);
    copy_check(reads, read_addr, bits, value, write.at, bound, what);
  endtask

  // CONFIG writes three or five to twelve ring cycles apart, with a CONFIG
  // read in every ring cycle between them. No gap is four ring cycles, so
  // every write is followed by a read in ring cycle w + CONFIG_COPY_BOUND.
  task automatic config_copy_sweep(int count);
    ring_msg writes[$];
    ring_msg reads[$];
    bit used[logic [31:0]];
    int first[$];
    int shown = -1;
    int earliest = -1;
    int latest = -1;
    int late_count = 0;
    int late_first = -1;
    int tally[int];
    string spread = "";
    int waited = 0;

    // writes and reads
    used[CONFIG_RESET] = 1;
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      int gap = random_below(9);
      gap = gap == 0 ? 3 : gap + 4;
      do value = random_word() & CONFIG_BITS; while (used.exists(value));
      used[value] = 1;
      writes.push_back(make_ring(1'b1, REG_CONFIG, value));
      ring_q.push_back(writes[i]);
      first.push_back(-1);
      for (int k = 1; k < (i == count - 1 ? 24 : gap); k++) begin
        ring_msg m = make_ring(1'b0, REG_CONFIG, 32'(random_word()));
        reads.push_back(m);
        ring_q.push_back(m);
      end
    end
    while (!reads[reads.size() - 1].returned && waited < 40 * count) begin
      @(posedge ring_clk);
      waited++;
    end

    // values appear in write order
    foreach (reads[r]) begin
      logic [31:0] value = reads[r].rdata & CONFIG_BITS;
      int j = -1;
      if (!reads[r].returned || reads[r].lost) begin
        fail($sformatf("CONFIG copy sweep: read %0d did not come back", r));
        return;
      end
      foreach (writes[i]) if (writes[i].data == value) j = i;
      if (j < 0 && !(shown < 0 && value == CONFIG_RESET)) begin
        fail($sformatf("CONFIG copy sweep: CONFIG reads %08h in ring cycle %0d, not a written value",
                       value, reads[r].at));
        return;
      end
      if (j >= 0 && (j < shown || reads[r].at <= writes[j].at)) begin
        fail($sformatf("CONFIG copy sweep: CONFIG reads %08h in ring cycle %0d, written in ring cycle %0d, after write %0d showed",
                       value, reads[r].at, writes[j].at, shown));
        return;
      end
      if (j > shown) begin
        first[j] = int'(reads[r].at - writes[j].at);
        shown = j;
      end
    end

    // first readable ring cycle of each write
    foreach (writes[i]) begin
      if (first[i] < 0) begin
        fail($sformatf("CONFIG copy sweep: value %08h written in ring cycle %0d never read back",
                       writes[i].data, writes[i].at));
        return;
      end
      if (first[i] > CONFIG_COPY_BOUND) begin
        if (late_count == 0) late_first = i;
        late_count++;
      end
      if (earliest < 0 || first[i] < earliest) earliest = first[i];
      if (first[i] > latest) latest = first[i];
      tally[first[i]]++;
    end
    if (late_count > 0)
      fail($sformatf("CONFIG copy sweep: %0d of %0d writes read back after ring cycle w+%0d, first value %08h written in ring cycle %0d and read back in w+%0d",
                     late_count, count, CONFIG_COPY_BOUND, writes[late_first].data, writes[late_first].at,
                     first[late_first]));
    foreach (tally[late]) spread = {spread, $sformatf(" w+%0d:%0d", late, tally[late])};
    $display("CONFIG copy sweep: %0d writes, first read back in ring cycle w+%0d to w+%0d,%s",
             count, earliest, latest, spread);
    if (latest > copy_worst) copy_worst = latest;

    // back to the reset value
    copy_after_write(REG_CONFIG, CONFIG_RESET, REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG copy after the sweep");
  endtask

  // resets

  function automatic void drop_core_state();
    model.reset();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (outstanding[p][t] != null) outstanding[p][t].done = 1;
        outstanding[p][t] = null;
      end
      beat_q[p].delete();
      read_order[p].delete();
      write_order[p].delete();
      active_read[p] = null;
      read_block[p] = 0;
      if (present[p] != null && present[p].op == OP_WRITE) beat_q[p].push_back(present[p]);
    end
    flush_beat = 0;
    flush_hold = 0;
    write_now = 0;
    write_history = '0;
  endfunction

  task automatic wait_init();
    int waited = 0;
    while (in_init || !rst_n) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail("host ports never became ready after reset");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic core_reset_pulse(int low_cycles);
    rst_n = 1'b0;
    core_reset_hit = 1;
    in_init = 1;
    drop_core_state();
    #(clk_period_ns * real'(low_cycles));
    rst_n = 1'b1;
  endtask

  // assert somewhere inside a cycle, not on an edge
  task automatic core_reset(int low_cycles);
    #(clk_period_ns * (0.13 + 0.7 * real'(random_below(100)) / 100.0));
    core_reset_pulse(low_cycles);
  endtask

  // Assert a quarter of a clk period after the given number of clk half
  // periods from a ring_clk edge, so that the pulse covers exactly its clk
  // edges while its phase steps across the ring period.
  task automatic core_reset_ring_phase(int low_cycles, int half_periods);
    @(posedge ring_clk);
    @(negedge clk);
    repeat (half_periods) @(clk);
    #(clk_period_ns * 0.25);
    core_reset_pulse(low_cycles);
  endtask

  // both resets stay low through the shift and the first functional edges after it
  task automatic scan_shift(int shift_cycles);
    real functional_period = clk_period_ns;
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_hit = 1;
    in_init = 1;
    drop_core_state();
    step(4);
    ring_wait(2);

    shifting = 1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk_period_ns = 10.0;
    step(shift_cycles);
    scan_en = 1'b0;
    test_mode = 1'b0;
    clk_period_ns = functional_period;
    step(4);
    ring_wait(2);
    shifting = 0;

    rst_n = 1'b1;
    #(23.0);
    ring_rst_n = 1'b1;
    wait_init();
    ring_wait(4);
  endtask

  task automatic ring_reset(int low_cycles);
    #(10.0 * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    ring_rst_n = 1'b0;
    #(10.0 * real'(low_cycles));
    ring_rst_n = 1'b1;
  endtask

  // flush control

  task automatic drain_all(int limit);
    int waited = 0;
    int high = 0;
    fl_req = 1'b1;
    while (high < 8) begin
      @(negedge clk);
      waited++;
      if (fl_empty && hosts_idle() && flush_beat == 0) high++;
      else high = 0;
      if (waited > limit) begin
        fail($sformatf("fl_empty did not rise within %0d cycles of fl_req", limit));
        return;
      end
    end
  endtask

  // A drain step is taken at most 10 cycles after the bank is asked for it,
  // and its row reads end at most 25 cycles after its lookup. The closing
  // lookup of a drain comes at most 11 cycles after its fourth beat, so a
  // drain that follows it shows its first beat within about 50 cycles.
  localparam int DRAIN_QUIET = 60;

  task automatic wait_flush_quiet(int limit);
    longint stop = cycle + limit;
    longint quiet_from;
    wait_idle(limit);
    quiet_from = cycle;
    while (cycle < quiet_from + DRAIN_QUIET && cycle < stop) begin
      step(1);
      if (fl_valid || flush_beat != 0) quiet_from = cycle;
    end
  endtask

  // a drain that is still sending counts
  function automatic int drains_since(longint start_count);
    return int'(drain_count - start_count) + int'(fl_valid || flush_beat != 0);
  endfunction

  // final drain and read-back
  task automatic final_checks(int readback);
    string message;
    logic [25:0] lines[$];
    host_req reads[$];
    wait_idle(6000);
    fl_ready_force = -1;
    drain_all(20000);
    message = model.check_final_all();
    if (message != "") fail({"final drain: ", message});
    model.written_lines(lines);
    for (int i = 0; i < lines.size() && i < readback; i++) begin
      reads.push_back(read_line(i % 2, lines[i], 4));
      reads.push_back(read_line(1 - i % 2, lines[i], 4));
    end
    wait_idle(4000);
  endtask

  // random traffic

  function automatic host_req random_req(int port, logic [25:0] pool[$], int read_pct, int reserved_pct);
    int choice = random_below(100);
    int op = choice < read_pct ? OP_READ : choice < read_pct + reserved_pct ? 2 + random_below(2) : OP_WRITE;
    host_req r = make_req(port, op, pool[random_below(pool.size())], 1 + random_below(4));
    for (int k = 0; k < 4; k++) begin
      int kind = random_below(100);
      if (kind >= 95) r.mask[k] = '0;
      else if (kind >= 55) r.mask[k] = 16'(random_word());
      r.gap[k] = random_below(100) < 80 ? 0 : random_below(6);
    end
    r.idle = random_below(100) < 60 ? 0 : random_below(5);
    return r;
  endfunction

  task automatic random_traffic(int port, int count, logic [25:0] pool[$], int read_pct, int reserved_pct);
    for (int i = 0; i < count; i++) issue(random_req(port, pool, read_pct, reserved_pct));
  endtask

  task automatic random_ring_traffic(int count);
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      case (random_below(5))
        0: ring_write(REG_SCRATCH, random_word());
        1: ring_read(REG_SCRATCH, data);
        2: ring_expect(REG_ID, '1, ID_VALUE, "ID");
        3: ring_access(random_below(2), 16'h3000 + 16'(random_below(4096)), random_word(), data);
        default: ring_read(16'h5780 + 16'(4 * random_below(16)), data);
      endcase
      ring_wait(random_below(3));
    end
  endtask

  function automatic void make_pool(ref logic [25:0] pool[$], input int count, input int tag_base);
    pool.delete();
    while (pool.size() < count) begin
      logic [25:0] a = line_addr(tag_base + random_below(5), random_below(3), random_below(8));
      bit fresh = 1;
      foreach (pool[i]) if (pool[i] == a) fresh = 0;
      if (fresh) pool.push_back(a);
    end
  endfunction

  // runs

  task automatic test_workload();
    int lines = 180;
    longint window_start;
    longint beats_start;
    real write_rate;
    real read_rate;
    real single_rate;
    logic [25:0] pool[$];
    host_req last[2];

    fl_req = 1'b0;
    fl_stall_pct = 0;

    // full-rate 4-beat writes
    for (int i = 0; i < lines; i++) begin
      last[0] = write_line(0, line_addr(1, (i / 8) % 32, i % 8), 4);
      last[1] = write_line(1, line_addr(2, (i / 8) % 32, (i + 4) % 8), 4);
    end
    while (write_beats < 200) step(1);
    window_start = cycle;
    beats_start = write_beats;
    step(480);
    write_rate = real'(write_beats - beats_start) / real'(cycle - window_start);
    if (last[0].accepted && last[1].accepted && last[0].t_data >= 0 && last[1].t_data >= 0)
      fail("write stream ran dry inside the measuring window");
    wait_idle(4000);
    step(30);

    // full-rate 4-beat reads
    for (int i = 0; i < 120; i++) begin
      last[0] = read_line(0, line_addr(1, (i / 8) % 32, i % 8), 4);
      last[1] = read_line(1, line_addr(2, (i / 8) % 32, (i + 4) % 8), 4);
    end
    beats_start = read_beats;
    while (read_beats < beats_start + 64) step(1);
    window_start = cycle;
    beats_start = read_beats;
    step(320);
    read_rate = real'(read_beats - beats_start) / real'(cycle - window_start);
    if (last[0].accepted && last[1].accepted)
      fail("read stream ran dry inside the measuring window");
    wait_idle(4000);

    // one-beat writes
    for (int i = 0; i < 200; i++) begin
      void'(write_line(0, line_addr(4, 28 + (i / 8) % 4, i % 8), 1));
      void'(write_line(1, line_addr(5, 28 + (i / 8) % 4, (i + 4) % 8), 1));
    end
    beats_start = write_beats;
    while (write_beats < beats_start + 40) step(1);
    window_start = cycle;
    beats_start = write_beats;
    step(150);
    single_rate = real'(write_beats - beats_start) / real'(cycle - window_start);
    if (hosts_idle()) fail("one-beat write stream ran dry inside the measuring window");
    wait_idle(4000);

    // mixed traffic with draining
    fl_req = 1'b1;
    fl_stall_pct = 20;
    for (int i = 0; i < 24; i++) pool.push_back(line_addr(1 + i % 2, (i / 8) % 32, i % 8));
    for (int i = 0; i < 60; i++) begin
      host_req r = make_req(0, random_below(2), pool[random_below(pool.size())], 4);
      issue(r);
      r = make_req(1, random_below(2), pool[random_below(pool.size())], 4);
      issue(r);
    end
    final_checks(16);

    $display("write stream %0.3f beats per cycle, read stream %0.3f beats per cycle", write_rate, read_rate);
    $display("FIGURE beats_per_cycle %0.3f", write_rate < read_rate ? write_rate : read_rate);
    $display("FIGURE one_beat_writes_per_cycle %0.3f", single_rate);
  endtask

  task automatic test_latency();
    host_req r;
    host_req lines[8];
    host_req others[8];
    int offset_latency[2][4];
    longint shortest_span = -1;
    fl_req = 1'b0;
    fl_ready_force = 1;
    for (int k = 0; k < 8; k++) hit_latency[k] = -1;

    // two resident lines per bank
    for (int k = 0; k < 8; k++) lines[k] = write_line(k % 2, line_addr(3, 1, k), 4);
    for (int k = 0; k < 8; k++) others[k] = write_line(1 - k % 2, line_addr(3, 6, k), 4);
    wait_idle(2000);
    while (cycle < last_write_answer + WRITE_QUIET) step(1);

    // conflict-free hits, one bank and one port at a time
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 2; p++) begin
        for (int beats = 1; beats <= 4; beats += 3) begin
          r = read_line(p, lines[k].addr, beats);
          wait_done(r, 200, "hit read");
          step(6);
          if (shortest_span < 0 || r.answer_span < shortest_span) shortest_span = r.answer_span;
          if (r.write_quiet < 0)
            fail($sformatf("hit read of bank %0d taken while a write was unanswered", k));
          else if (r.write_quiet <= WRITE_QUIET)
            fail($sformatf("hit read of bank %0d: a request was taken %0d cycles after the last write answer, within %0d",
                           k, r.write_quiet, WRITE_QUIET));
          else if (r.status[0] != STATUS_OKAY) fail($sformatf("hit read of bank %0d is not OKAY", k));
          else if (r.t_first - r.t_req > hit_latency[k]) hit_latency[k] = int'(r.t_first - r.t_req);
        end
      end
    end
    $display("conflict-free hit reads: shortest span from the last write answer to a read %0d cycles, more than %0d needed",
             shortest_span, WRITE_QUIET);

    // Both ports read one bank, the second 0 to 3 cycles after the first, on
    // one line or on two, with one or four beats each. Only the worst latency
    // is kept.
    for (int wide = 0; wide < 2; wide++)
      for (int offset = 0; offset < 4; offset++) offset_latency[wide][offset] = -1;
    for (int k = 0; k < 8; k++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int same = 0; same < 2; same++) begin
          int wide = (k + same) % 2;
          int lead = (k + offset) % 2;
          longint base = cycle + 4;
          host_req pair[2];
          pair[0] = make_req(lead, OP_READ, lines[k].addr, wide ? 4 : 1);
          pair[1] = make_req(1 - lead, OP_READ, same == 1 ? lines[k].addr : others[k].addr, wide ? 4 : 1);
          pair[0].not_before = base;
          pair[1].not_before = base + offset;
          issue(pair[0]);
          issue(pair[1]);
          wait_done(pair[0], 200, "read under a bank conflict");
          wait_done(pair[1], 200, "read under a bank conflict");
          step(12);
          if (pair[1].t_req - pair[0].t_req != offset)
            fail($sformatf("reads of bank %0d taken %0d cycles apart, planned %0d",
                           k, pair[1].t_req - pair[0].t_req, offset));
          foreach (pair[i]) begin
            if (pair[i].status[0] != STATUS_OKAY) fail($sformatf("hit read of bank %0d under a conflict is not OKAY", k));
            else if (pair[i].t_first - pair[i].t_req > offset_latency[wide][offset])
              offset_latency[wide][offset] = int'(pair[i].t_first - pair[i].t_req);
          end
        end
      end
    end
    for (int wide = 0; wide < 2; wide++) begin
      for (int offset = 0; offset < 4; offset++)
        if (offset_latency[wide][offset] > conflict_latency) conflict_latency = offset_latency[wide][offset];
      $display("%0d-beat read-hit latency with the other port's read 0, 1, 2, 3 cycles later in the bank: %0d %0d %0d %0d",
               wide ? 4 : 1, offset_latency[wide][0], offset_latency[wide][1], offset_latency[wide][2],
               offset_latency[wide][3]);
    end

    // Forwarded reads. The writer's commit waits on a set of two dirty ways
    // while the back end stalls, so its entry stays full for the other port.
    for (int k = 0; k < 8; k++) begin
      int writer = k % 2;
      host_req x = write_line(writer, line_addr(4, 2, k), 4);
      host_req y = write_line(writer, line_addr(5, 2, k), 4);
      host_req z;
      wait_idle(500);
      step(30);
      fl_ready_force = 0;
      z = write_line(writer, line_addr(6, 2, k), 4);
      model.set_strict(z.addr);
      wait_done(z, 200, "blocked write");
      step(16);
      r = read_line(1 - writer, z.addr, 4);
      wait_done(r, 200, "forwarded read");
      if (r.status[0] != STATUS_OKAY || r.status[3] != STATUS_OKAY)
        fail($sformatf("read of port %0d entry in bank %0d is not OKAY", writer, k));
      else if (r.t_first - r.t_req > forward_latency) forward_latency = int'(r.t_first - r.t_req);
      r = read_line(writer, z.addr, 4);
      wait_done(r, 200, "own-entry read");
      fl_ready_force = 1;
      wait_idle(1000);
      step(10);
    end

    fl_ready_force = -1;
    final_checks(8);
  endtask

  // The older and newer write of one line take the given entry indices in
  // their ports. Entries below them hold writes that wait for the same bank.
  task automatic age_case(int older, int older_index, int newer_index, int round);
    int bank = 6;
    int newer = 1 - older;
    int stuck_port = older_index > 0 ? older : newer;
    int slot = round % 23;
    logic [25:0] shared = line_addr(66 + round / 23, slot < 14 ? slot : slot == 14 ? 15 : slot + 9, bank);
    host_req stuck;
    host_req first;
    host_req second;
    host_req again;
    model.set_strict(shared);
    fl_ready_force = 0;
    stuck = write_line(stuck_port, line_addr(100 + round, 14, bank), 1);
    wait_done(stuck, 300, "write to a set of two dirty ways");
    for (int f = 0; f < older_index - (stuck_port == older ? 1 : 0); f++)
      void'(write_line(older, line_addr(64 + older, 16 + f, bank), 1));
    for (int f = 0; f < newer_index - (stuck_port == newer ? 1 : 0); f++)
      void'(write_line(newer, line_addr(64 + newer, 20 + f, bank), 1));
    wait_idle(300);
    first = write_line(older, shared, 4);
    wait_done(first, 300, "older write behind a waiting commit");
    second = make_req(newer, OP_WRITE, shared, 3);
    for (int k = 0; k < 4; k++) second.mask[k] = 16'h3c3c;
    issue(second);
    wait_done(second, 300, "newer write behind a waiting commit");
    step(10);
    void'(read_line(older, shared, 4));
    step(20);
    fl_ready_force = 1;
    again = write_line(older, shared, 1);
    wait_done(again, 400, $sformatf("write after port %0d entry %0d and port %0d entry %0d of its line",
                                    older, older_index, newer, newer_index));
    wait_idle(500);
    step(40);
    void'(read_line(0, shared, 4));
    void'(read_line(1, shared, 4));
    wait_idle(500);
  endtask

  task automatic test_sameline();
    host_req a;
    host_req b;
    host_req x;
    host_req y;
    host_req a1;
    host_req a2;
    host_req held;
    host_req later;
    logic [25:0] line;
    fl_req = 1'b0;
    fl_stall_pct = 0;

    // same-cycle and staggered writes
    for (int stagger = 0; stagger < 6; stagger++) begin
      line = line_addr(7, 3 + stagger, stagger % 8);
      a = make_req(0, OP_WRITE, line, 4);
      b = make_req(1, OP_WRITE, line, 4);
      if (stagger >= 3) begin
        for (int k = 0; k < 4; k++) begin
          a.mask[k] = 16'h00ff;
          b.mask[k] = 16'hfff0;
        end
      end
      a.not_before = cycle + 2;
      b.not_before = cycle + 2 + stagger % 3;
      issue(a);
      issue(b);
      wait_done(a, 300, "same-line write");
      wait_done(b, 300, "same-line write");
      x = read_line(0, line, 4);
      y = read_line(1, line, 4);
      step(3);
      void'(read_line(0, line, 4));
      wait_idle(500);
      step(20);
      void'(read_line(1, line, 4));
      void'(read_line(0, line, 4));
      wait_idle(500);
    end

    // write headers of both ports in consecutive lookup slots of one bank
    for (int skew = -2; skew <= 2; skew++) begin
      int bank = skew + 3;
      logic [25:0] pair[2];
      logic [127:0] expected[2];
      pair[0] = line_addr(37, 16 + 2 * (skew + 2), bank);
      pair[1] = line_addr(38, 17 + 2 * (skew + 2), bank);
      for (int kind = 0; kind < 3; kind++) begin
        host_req writes[2];
        host_req reads[$];
        longint base = cycle + 2;
        for (int p = 0; p < 2; p++) begin
          writes[p] = make_req(p, OP_WRITE, pair[p], 1);
          if (kind == 2) writes[p].mask[0] = (16'(random_word()) | 16'h0001) & 16'h7fff;
          writes[p].not_before = base + (p == 0 ? (skew > 0 ? skew : 0) : (skew < 0 ? -skew : 0));
          issue(writes[p]);
          for (int n = 0; n < 16; n++)
            if (writes[p].mask[0][n]) expected[p][8*n +: 8] = writes[p].data[0][8*n +: 8];
        end
        for (int p = 0; p < 2; p++) wait_done(writes[p], 300, "write header in the next lookup slot");
        for (int p = 0; p < 2; p++) begin
          reads.push_back(read_line(p, pair[0], 1));
          reads.push_back(read_line(p, pair[1], 1));
        end
        wait_idle(500);
        foreach (reads[i]) begin
          int p = reads[i].addr == pair[0] ? 0 : 1;
          string beat_kind = kind == 0 ? "full beat, new line" : kind == 1 ? "full beat" : "partial beat";
          if (reads[i].status[0] != STATUS_OKAY || reads[i].rdata[0] !== expected[p])
            fail($sformatf("line %07h written by port %0d with port A %0d cycles behind port B (%s): port %0d reads status %0d data %h, expected OKAY %h",
                           pair[p], p, skew, beat_kind, reads[i].port, reads[i].status[0], reads[i].rdata[0], expected[p]));
        end
        step(20);
      end
    end

    // Port A's commit waits on a set of two dirty ways while port B writes the
    // line. Port A's next write must wait for a new entry instead of merging.
    x = write_line(0, line_addr(8, 9, 5), 4);
    y = write_line(0, line_addr(9, 9, 5), 4);
    wait_idle(500);
    step(30);
    fl_ready_force = 0;
    line = line_addr(10, 9, 5);
    model.set_strict(line);
    a1 = write_line(0, line, 4);
    wait_done(a1, 300, "blocked write");
    b = make_req(1, OP_WRITE, line, 4);
    for (int k = 0; k < 4; k++) b.mask[k] = 16'h0f0f;
    issue(b);
    wait_done(b, 300, "newer write from the other port");
    a2 = make_req(0, OP_WRITE, line, 4);
    for (int k = 0; k < 4; k++) a2.mask[k] = 16'h3c3c;
    issue(a2);
    later = read_line(0, line_addr(11, 9, 6), 1);
    step(3);
    void'(read_line(1, line, 4));
    step(100);
    if (a2.done) fail("port A write to a line it still holds was answered while its older entry waits");
    if (later.done) fail("port A request behind a waiting write was answered first");
    void'(read_line(1, line, 4));
    fl_ready_force = 1;
    wait_done(a2, 600, "write behind the blocked entry");
    wait_idle(1000);
    void'(read_line(0, line, 4));
    void'(read_line(1, line, 4));
    wait_idle(500);

    // entry age behind a waiting commit
    void'(write_line(0, line_addr(60, 14, 6), 4));
    void'(write_line(1, line_addr(61, 14, 6), 4));
    wait_idle(500);
    step(30);
    for (int older_index = 0; older_index < 5; older_index++)
      for (int newer_index = 0; newer_index < 5; newer_index++)
        if (older_index > 0 || newer_index > 0) age_case(0, older_index, newer_index, 5 * older_index + newer_index);
    age_case(1, 1, 0, 25);
    age_case(1, 0, 2, 26);
    fl_ready_force = -1;

    // port A withholds its write data
    line = line_addr(12, 4, 2);
    held = make_req(0, OP_WRITE, line, 4);
    held.hold = 1;
    issue(held);
    step(4);
    for (int i = 0; i < 16; i++) begin
      host_req r;
      if (i % 3 == 2) r = read_line(1, line, 4);
      else begin
        r = make_req(1, OP_WRITE, i % 2 ? line : line_addr(12, 4, 2 + i % 4), 1 + i % 4);
        if (i % 4 == 1) r.mask[0] = 16'h00ff;
        issue(r);
      end
      wait_done(r, 300, "port B while port A withholds data");
    end
    begin
      host_req r = read_line(0, line, 4);
      wait_done(r, 300, "port A read while its own write data is withheld");
    end
    if (held.done) fail("write answered before its data arrived");
    held.hold = 0;
    wait_done(held, 300, "withheld write once its data arrives");
    void'(read_line(1, line, 4));
    void'(read_line(0, line, 4));
    wait_idle(500);

    final_checks(32);
  endtask

  task automatic test_partial();
    int neighbour_sets[5] = '{24, 9, 19, 6, 12};
    host_req r;
    host_req w;
    logic [25:0] line;
    fl_req = 1'b0;
    fl_stall_pct = 0;

    // never-written line
    r = read_line(0, line_addr(13, 0, 0), 4);
    wait_done(r, 200, "read of an empty line");
    for (int k = 0; k < 4; k++)
      if (r.status[k] != STATUS_MISS) fail("read of a never-written line is not MISS");

    // sets one bit apart in consecutive lookup slots
    for (int bank = 0; bank < 8; bank++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        void'(write_line(bank % 2, line_addr(16, neighbour_sets[bit_index], bank), 1));
        void'(write_line(1 - bank % 2, line_addr(17, neighbour_sets[bit_index] | (1 << bit_index), bank), 1));
      end
    end
    wait_idle(2000);
    step(20);
    for (int bank = 0; bank < 8; bank++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        host_req reads[3];
        logic [25:0] low = line_addr(16, neighbour_sets[bit_index], bank);
        logic [25:0] high = line_addr(17, neighbour_sets[bit_index] | (1 << bit_index), bank);
        reads[0] = read_line(bit_index % 2, low, 1);
        reads[1] = read_line(bit_index % 2, high, 1);
        reads[2] = read_line(bit_index % 2, low, 1);
        wait_idle(300);
        foreach (reads[i])
          if (reads[i].status[0] != STATUS_OKAY)
            fail($sformatf("sets %0d and %0d of bank %0d looked up in turn: line %07h reads status %0d",
                           low[7:3], high[7:3], bank, reads[i].addr, reads[i].status[0]));
      end
    end

    // a partial beat in flight gives RETRY, not MISS, to the other port
    line = line_addr(13, 1, 1);
    w = make_req(0, OP_WRITE, line, 1);
    w.mask[0] = 16'h00f0;
    issue(w);
    wait_done(w, 200, "partial write");
    r = read_line(1, line, 4);
    void'(read_line(0, line, 4));
    wait_done(r, 200, "read of a partly written line");
    for (int k = 0; k < 4; k++)
      if (r.status[k] != STATUS_RETRY) fail("read of a partly written dirty line is not RETRY");

    // complementary partial write
    w = make_req(1, OP_WRITE, line, 1);
    w.mask[0] = 16'hff0f;
    issue(w);
    wait_done(w, 200, "complementary write");
    r = read_line(0, line, 4);
    wait_done(r, 200, "read of the completed beat");
    if (r.status[0] != STATUS_OKAY) fail("beat completed by two partial writes is not OKAY");
    step(20);
    void'(read_line(1, line, 4));

    // partial masks with racing reads
    for (int i = 0; i < 24; i++) begin
      w = make_req(i % 2, OP_WRITE, line_addr(14, i / 8, i % 8), 1 + random_below(4));
      for (int k = 0; k < 4; k++) begin
        w.mask[k] = 16'(random_word());
        w.gap[k] = random_below(3);
      end
      if (i % 5 == 0) w.mask[1] = '0;
      issue(w);
      void'(read_line(1 - i % 2, w.addr, 4));
    end
    wait_idle(2000);
    for (int i = 0; i < 24; i++) begin
      w = make_req(i % 2, OP_WRITE, line_addr(14, i / 8, i % 8), 4);
      for (int k = 0; k < 4; k++) w.mask[k] = k == i % 4 ? 16'hffff : 16'(random_word());
      issue(w);
      void'(read_line(i % 2, w.addr, 4));
      void'(read_line(1 - i % 2, w.addr, 4));
    end
    wait_idle(2000);

    // read-modify-write
    for (int k = 0; k < 8; k++) void'(write_line(k % 2, line_addr(15, 2, k), 4));
    wait_idle(1000);
    step(40);
    for (int k = 0; k < 8; k++) begin
      w = make_req(1 - k % 2, OP_WRITE, line_addr(15, 2, k), 4);
      for (int n = 0; n < 4; n++) w.mask[n] = 16'(random_word());
      issue(w);
      void'(read_line(k % 2, w.addr, 4));
    end
    wait_idle(1000);
    step(30);
    for (int k = 0; k < 8; k++) void'(read_line(k % 2, line_addr(15, 2, k), 4));
    wait_idle(1000);

    // clean partly valid line
    drain_all(3000);
    fl_req = 1'b0;
    step(10);
    r = read_line(1, line, 4);
    wait_done(r, 200, "read of a clean partly valid line");
    if (r.status[0] != STATUS_OKAY) fail("fully valid beat of a clean line is not OKAY");
    for (int k = 1; k < 4; k++)
      if (r.status[k] != STATUS_MISS) fail("invalid beat of a clean line is not MISS");
    for (int i = 0; i < 24; i++) void'(read_line(i % 2, line_addr(14, i / 8, i % 8), 4));
    wait_idle(1000);

    // rewritten line
    w = make_req(0, OP_WRITE, line, 2);
    w.mask[1] = 16'h0001;
    issue(w);
    wait_done(w, 200, "rewrite");
    r = read_line(1, line, 4);
    wait_done(r, 200, "read after rewrite");
    for (int k = 1; k < 4; k++)
      if (r.status[k] != STATUS_RETRY) fail("invalid beat of a rewritten line is not RETRY");

    final_checks(40);
  endtask

  localparam int URGENT_BOUND = 64;
  localparam int EMPTY_BOUND = 16;

  // every write has been drained since its last beat
  function automatic bit all_drained(host_req writes[$]);
    foreach (writes[i])
      if (model.drains_after(writes[i].addr, writes[i].t_data) == 0) return 0;
    return 1;
  endfunction

  // fl_empty after the back end took the last beat of the last dirty line
  task automatic empty_rise(string what);
    longint from = last_drain_at;
    int delay;
    while (!(fl_empty && empty_rose_at > from) && cycle < from + 400) step(1);
    if (!(fl_empty && empty_rose_at > from)) begin
      fail($sformatf("%s: fl_empty still low %0d cycles after the back end took the last beat of the last dirty line",
                     what, cycle - from));
      return;
    end
    delay = int'(empty_rose_at - from);
    if (delay > EMPTY_BOUND)
      fail($sformatf("%s: fl_empty rose %0d cycles after the back end took the last beat of the last dirty line, bound %0d",
                     what, delay, EMPTY_BOUND));
    if (delay > empty_rise_worst) empty_rise_worst = delay;
  endtask

  // a check beside the read stream is void once the stream has stopped
  function automatic void check_stream(string what);
    if (!streaming || cycle - last_accept[1] > 32)
      fail($sformatf("%s: the read stream of bank 2 has taken no read for %0d cycles", what, cycle - last_accept[1]));
  endfunction

  // Port B keeps bank 2 busy with reads, with 4-beat reads or one-beat reads
  // in every cycle, while an ordinary drain of bank 2 is open. A write that
  // waits on the full set 29 of bank 5 must still get its urgent drain.
  task automatic urgent_beside_busy_bank(bit single);
    logic [25:0] full_set[3] = '{26'h006_00ed, 26'h006_01ed, 26'h006_02ed};
    string what = single ? "one-beat reads of bank 2" : "4-beat reads of bank 2";
    host_req writes[$];
    host_req waiting;
    longint t;
    bit urgent = 0;

    drain_all(2000);
    fl_req = 1'b0;
    fl_ready_force = 1;
    writes.push_back(write_line(0, 26'h005_003a, 4));
    wait_idle(300);
    step(10);

    // fl_req rises just before the read stream, so the ordinary drain of
    // bank 2 is open when the stream takes the bank
    fl_req = 1'b1;
    step(2);

    // read stream until the checks are done, each read in the first cycle that ready allows
    streaming = 1;
    fork
      for (int i = 0; streaming; i++) begin
        while (req_q[1].size() < 4) void'(read_line(1, line_addr(96 + i % 3, 8 + i % 16, 2), single ? 1 : 4));
        step(1);
      end
    join_none
    t = cycle;
    while (!all_drained(writes) && cycle < t + 100) step(1);
    check_stream({what, ", ordinary drain"});
    if (!all_drained(writes))
      fail($sformatf("%s: line 005003a not drained within 100 cycles of fl_req", what));
    else
      empty_rise({what, ", line 005003a drained"});
    fl_req = 1'b0;

    // full set in bank 5
    for (int i = 0; i < 3; i++) writes.push_back(write_line(0, full_set[i], i < 2 ? 4 : 1));
    waiting = writes[3];
    wait_done(waiting, 300, "write to a set of two dirty ways beside a busy bank");
    t = cycle;

    // The bank 2 drain can have its four beats and its clean-up left, each
    // held by the read stream for a bounded time, and the urgent line then
    // needs its own lookup and first data read.
    while (!urgent && cycle < t + 1500) begin
      step(1);
      if (fl_valid && (fl_addr == full_set[0] || fl_addr == full_set[1])) urgent = 1;
    end
    check_stream({what, ", urgent drain"});
    if (!urgent)
      fail($sformatf("%s: no urgent drain of set 29 in bank 5 within 1500 cycles of the waiting write's answer", what));
    else if (cycle - t > URGENT_BOUND)
      fail($sformatf("%s: urgent drain of set 29 in bank 5 starts %0d cycles after the waiting write's answer, bound %0d",
                     what, cycle - t, URGENT_BOUND));
    else
      $display("%s: urgent drain %0d cycles after the waiting write's answer", what, cycle - t);

    // every line drained, then fl_empty
    fl_req = 1'b1;
    t = cycle;
    while (!all_drained(writes) && cycle < t + 400) step(1);
    if (!all_drained(writes))
      fail($sformatf("%s: dirty lines not drained within 400 cycles of fl_req", what));
    else
      empty_rise({what, ", every line drained"});
    check_stream({what, ", last drain"});
    fl_req = 1'b0;

    streaming = 0;
    wait_idle(3000);
    fl_ready_force = -1;
  endtask

  localparam int DRAIN_SLOT_BOUND = 9;

  // A drain step gives way to host traffic until it has waited 7 cycles, and
  // a lone read holds it up for far fewer. Such a read can therefore lose only
  // the lookup slot that the drain took before it came, two cycles at most,
  // and never waits for the drain's row reads.
  task automatic read_beside_drain(int port, int bank);
    host_req resident = write_line(1 - port, line_addr(82, 11, bank), 4);
    string what = $sformatf("port %0d one-beat read of bank %0d", port, bank);
    int met = 0;
    int worst = -1;
    drain_all(1000);
    fl_ready_force = 1;
    for (int offset = -2; offset <= 10; offset++) begin
      host_req dirty;
      host_req r;
      longint rise;
      longint first_beat;
      int latency;

      // dirty line in another set of the bank
      fl_req = 1'b0;
      dirty = write_line(1 - port, line_addr(83, 12, bank), 4);
      wait_idle(300);
      step(30);

      // fl_req rises, the read comes some cycles before or after
      r = make_req(port, OP_READ, resident.addr, 1);
      r.not_before = cycle + 8 + offset;
      issue(r);
      step(8);
      fl_req = 1'b1;
      rise = cycle + 1;
      wait_done(r, 200, {what, " beside an ordinary drain"});
      while (model.drains_after(dirty.addr, dirty.t_data) == 0 && cycle < rise + 200) step(1);
      if (model.drains_after(dirty.addr, dirty.t_data) == 0) begin
        fail($sformatf("%s: dirty line %07h not drained within 200 cycles of fl_req", what, dirty.addr));
        continue;
      end
      first_beat = model.get_line(dirty.addr).drain_start;

      latency = int'(r.t_first - r.t_req);
      if (r.status[0] != STATUS_OKAY)
        fail($sformatf("%s beside an ordinary drain: status %0d for a resident clean line", what, r.status[0]));
      else if (latency > DRAIN_SLOT_BOUND)
        fail($sformatf("%s taken %0d cycles after fl_req rose and %0d before the drain's first beat: first beat in cycle %0d, bound %0d",
                       what, r.t_req - rise, first_beat - r.t_req, latency, DRAIN_SLOT_BOUND));
      if (latency > worst) worst = latency;
      if (r.t_req >= rise && r.t_req <= first_beat) met++;
    end
    if (met == 0) fail($sformatf("%s: no read taken between the rise of fl_req and the drain's first beat", what));
    $display("%s beside an ordinary drain: first beat in cycle %0d at the latest, %0d reads taken while the drain ran",
             what, worst, met);
    fl_ready_force = -1;
  endtask

  task automatic test_flush();
    host_req r;
    host_req z;
    logic [25:0] pool[$];
    longint t;
    longint drains;

    // slow beats, eager back end
    fl_req = 1'b1;
    fl_stall_pct = 30;
    for (int i = 0; i < 8; i++) pool.push_back(line_addr(16 + i % 2, 5, 2 * (i / 2)));
    for (int i = 0; i < 70; i++) begin
      r = make_req(i % 2, i % 5 == 4 ? OP_READ : OP_WRITE, pool[random_below(8)], 1 + random_below(4));
      for (int k = 0; k < 4; k++) begin
        r.gap[k] = random_below(100) < 50 ? random_below(14) : 0;
        if (random_below(3) == 0) r.mask[k] = 16'(random_word());
      end
      issue(r);
    end
    wait_idle(5000);
    drain_all(3000);
    if (model.check_final_all() != "") fail({"after slow beats: ", model.check_final_all()});

    // fl_empty against a held-back line
    fl_req = 1'b0;
    step(10);
    if (!fl_empty) fail("fl_empty low with nothing dirty");
    r = write_line(0, line_addr(18, 6, 3), 1);
    wait_done(r, 200, "write after empty");
    for (int i = 0; i < 100; i++) begin
      step(1);
      if (fl_empty) begin
        fail("fl_empty rose while a dirty line is held back by fl_req");
        break;
      end
    end
    drain_all(500);

    // write waiting for its beats
    fl_req = 1'b0;
    r = make_req(1, OP_WRITE, line_addr(18, 6, 4), 2);
    r.hold = 1;
    issue(r);
    step(40);
    if (fl_empty) fail("fl_empty high while a write waits for its beats");
    r.hold = 0;
    wait_done(r, 200, "released write");
    drain_all(500);

    // urgent drain with fl_req low
    fl_req = 1'b0;
    for (int i = 0; i < 2; i++) void'(write_line(i, line_addr(19 + i, 20, 6), 4));
    wait_idle(500);
    step(30);
    drains = drain_count;
    z = write_line(0, line_addr(21, 20, 6), 4);
    model.set_strict(z.addr);
    wait_done(z, 300, "write to a full set");
    t = cycle;
    while (drain_count == drains && cycle < t + 300) step(1);
    if (drain_count == drains) fail("no urgent drain for a commit waiting on a set of dirty ways");
    r = write_line(0, z.addr, 2);
    wait_done(r, 400, "second write to the line behind the urgent drain");
    void'(read_line(1, z.addr, 4));
    wait_flush_quiet(500);
    if (drains_since(drains) > 1)
      fail($sformatf("%0d lines drained with fl_req low for a commit waiting on a set of dirty ways, expected one",
                     drains_since(drains)));

    // waiting commit in every bank
    fl_req = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      int writer = bank % 2;
      host_req waiting;
      host_req resident;
      host_req later;
      resident = write_line(1 - writer, line_addr(70, 27, bank), 4);
      void'(write_line(0, line_addr(71, 26, bank), 4));
      void'(write_line(1, line_addr(72, 26, bank), 4));
      wait_idle(500);
      step(30);
      fl_ready_force = 0;
      waiting = write_line(writer, line_addr(73, 26, bank), 1 + bank % 3);
      model.set_strict(waiting.addr);
      wait_done(waiting, 300, "write to a set of two dirty ways");
      void'(read_line(1 - writer, resident.addr, 4));
      void'(read_line(1 - writer, line_addr(74, 26, bank), 4));
      later = write_line(1 - writer, line_addr(75, 28, bank), 2);
      model.set_strict(later.addr);
      wait_idle(300);
      step(40);
      fl_ready_force = 1;
      r = write_line(writer, waiting.addr, 1);
      wait_done(r, 400, "second write to the line of a commit that waited");
      wait_idle(500);
      step(20);
      for (int p = 0; p < 2; p++) begin
        void'(read_line(p, waiting.addr, 4));
        void'(read_line(p, later.addr, 2));
        void'(read_line(p, resident.addr, 4));
      end
      wait_idle(500);
    end
    fl_ready_force = -1;

    // write behind a waiting read
    for (int offset = 0; offset < 6; offset++) begin
      drain_all(2000);
      fl_req = 1'b0;
      for (int i = 0; i < 6; i++) void'(read_line(1, line_addr(76, 5, 3), 4));
      step(6 + offset);
      void'(read_line(0, line_addr(76, 6, 3), 1));
      void'(write_line(0, line_addr(77, 7, 6), 1));
      wait_idle(300);
    end

    // drain rate with an eager back end
    drain_all(1000);
    fl_req = 1'b0;
    fl_ready_force = 1;
    for (int i = 0; i < 32; i++) void'(write_line(i % 2, line_addr(37, 24 + i / 8, i % 8), 4));
    wait_idle(1000);
    step(30);
    drains = drain_count;
    t = cycle;
    fl_req = 1'b1;
    while (drain_count < drains + 32 && cycle < t + 3000) step(1);
    if (drain_count < drains + 32) fail("32 dirty lines not drained within 3000 cycles");
    else $display("FIGURE flush_cycles_per_line %0.2f", real'(cycle - t) / 32.0);
    fl_ready_force = -1;

    // lone reads beside an ordinary drain
    for (int bank = 0; bank < 8; bank++) read_beside_drain(bank % 2, bank);

    // urgent drain beside a busy bank
    urgent_beside_busy_bank(1'b0);
    urgent_beside_busy_bank(1'b1);
    if (empty_rise_worst >= 0)
      $display("fl_empty rose at most %0d cycles after the last dirty line was drained under a read stream",
               empty_rise_worst);

    // toggling fl_req
    fl_stall_pct = 50;
    for (int i = 0; i < 60; i++) begin
      r = make_req(i % 2, random_below(3) == 0 ? OP_READ : OP_WRITE, pool[random_below(8)], 1 + random_below(4));
      for (int k = 0; k < 4; k++) r.gap[k] = random_below(4);
      issue(r);
    end
    for (int i = 0; i < 20; i++) begin
      fl_req = random_below(2);
      step(15);
    end
    final_checks(16);
  endtask

  task automatic check_parity_status(int bank, int set, string what);
    logic [31:0] value;
    ring_wait(6);
    ring_read(REG_STATUS, value);
    if (!value[1] || !value[2] || value[5:3] != 3'(bank) || value[10:6] != 5'(set) || value[11] != 1'b0 ||
        value[0] || value[12])
      fail($sformatf("%s: STATUS %08h, expected parity and lost-dirty flags at bank %0d set %0d way 0",
                     what, value, bank, set));
    if (bank % 2 == 0) begin
      copy_after_write(REG_CLEAR, 32'h1, REG_STATUS, 32'h1fff, 32'h0, "STATUS copy after CLEAR");
    end else begin
      // CONFIG written while the cleared STATUS is on its way to the node, in
      // the first ring cycle in which the node takes a second core write
      ring_q.push_back(make_ring(1'b1, REG_CLEAR, 32'h1));
      ring_q.push_back(make_ring(1'b0, REG_ID, 32'h0));
      ring_q.push_back(make_ring(1'b0, REG_ID, 32'h0));
      copy_after_write(REG_CONFIG, 32'h0000_0771, REG_CONFIG, CONFIG_BITS, 32'h0000_0771,
                       "CONFIG copy behind a STATUS copy");
      ring_expect(REG_STATUS, 32'h1fff, 32'h0, "STATUS after CLEAR");
      copy_after_write(REG_CONFIG, CONFIG_RESET, REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG copy after a write");
    end
  endtask

  // INJECT arms the bank, and its next lookup, a read of the trigger line,
  // writes way 0 back with bad parity.
  task automatic inject(int bank, logic [25:0] trigger, output longint t);
    host_req r;
    ring_write(REG_INJECT, 32'(1 | (bank << 1)));
    ring_wait(10);
    r = read_line(0, trigger, 1);
    wait_done(r, 200, "read that takes the injected parity fault");
    t = cycle;
    step(10);
  endtask

  task automatic parity_read(int bank, int set, int tag);
    host_req r;
    host_req lines[2];
    host_req reads[2];
    longint t;
    int lost;
    lines[0] = write_line(0, line_addr(tag, set, bank), 4);
    lines[1] = write_line(1, line_addr(tag + 1, set, bank), 4);
    wait_idle(500);
    step(30);
    inject(bank, lines[0].addr, t);
    r = read_line(1, lines[0].addr, 4);
    r.nocheck = 1;
    wait_done(r, 200, "read of a set with a parity fault");
    for (int k = 0; k < 4; k++)
      if (r.status[k] != STATUS_ERROR)
        fail($sformatf("beat %0d of a read meeting bad parity in bank %0d set %0d is not ERROR", k, bank, set));
    for (int i = 0; i < 2; i++) begin
      reads[i] = read_line(i, lines[i].addr, 4);
      reads[i].nocheck = 1;
    end
    wait_idle(300);
    lost = -1;
    for (int i = 0; i < 2; i++) begin
      if (reads[i].status[0] == STATUS_MISS && reads[i].status[3] == STATUS_MISS) begin
        if (lost >= 0) fail("both ways lost after one parity fault");
        lost = i;
      end
    end
    if (lost < 0) fail("no line lost after a parity fault on a dirty way");
    else model.lose_line(lines[lost].addr, t);
    void'(read_line(0, lines[0].addr, 4));
    void'(read_line(1, lines[1].addr, 4));
    wait_idle(300);
    check_parity_status(bank, set, "read");
  endtask

  // A reserved op taken while the write before it still takes its beats must
  // be answered after that write.
  task automatic reserved_after_write();
    for (int p = 0; p < 2; p++) begin
      for (int delay = 1; delay <= 6; delay++) begin
        longint base = cycle + 4;
        host_req w = make_req(p, OP_WRITE, 26'h000_0040, 4);
        host_req r = make_req(p, 2 + (delay + 1) % 2, 26'h000_0040, 1);
        w.fixed_tag = 163;
        w.not_before = base;
        r.fixed_tag = 1;
        r.not_before = base + delay;
        issue(w);
        issue(r);
        wait_idle(200);
        if (r.t_req - w.t_req != delay || w.t_data - w.t_req != 3)
          fail($sformatf("port %0d: reserved op taken %0d cycles after the write, planned %0d, write beats over %0d cycles",
                         p, r.t_req - w.t_req, delay, w.t_data - w.t_req + 1));
        step(10);
      end
    end
  endtask

  task automatic test_errors();
    host_req r;
    host_req w;
    host_req lines[2];
    longint t;
    int drained;
    fl_req = 1'b0;
    fl_stall_pct = 0;

    reserved_after_write();

    // reserved opcodes
    for (int i = 0; i < 8; i++) begin
      w = make_req(i % 2, OP_WRITE, line_addr(22, 0, i), 4);
      for (int k = 0; k < 4; k++) w.gap[k] = 3;
      issue(w);
      r = make_req(i % 2, 2 + i % 2, line_addr(22, 0, i), 1 + i % 4);
      issue(r);
      r = make_req(1 - i % 2, 2 + (i + 1) % 2, line_addr(22, 1, i), 4);
      issue(r);
      void'(read_line(i % 2, line_addr(22, 0, i), 4));
      void'(read_line(1 - i % 2, line_addr(22, 1, i), 4));
    end
    wait_idle(1000);
    step(20);

    // read meeting a bad way, lower and upper sets
    ring_expect(REG_STATUS, 32'h1fff, 32'h0, "STATUS before injection");
    parity_read(3, 7, 23);
    parity_read(2, 21, 46);
    parity_read(0, 16, 48);
    parity_read(5, 31, 50);
    parity_read(7, 26, 52);

    // flush skipping a bad way
    lines[0] = write_line(0, line_addr(25, 12, 4), 4);
    lines[1] = write_line(1, line_addr(26, 12, 4), 4);
    wait_idle(500);
    step(30);
    model.set_exempt(lines[0].addr, 1);
    model.set_exempt(lines[1].addr, 1);
    inject(4, lines[0].addr, t);
    drain_all(1000);
    fl_req = 1'b0;
    drained = model.drains_after(lines[0].addr, t) + model.drains_after(lines[1].addr, t);
    if (drained != 1) fail($sformatf("%0d lines drained from a set with one bad way, expected 1", drained));
    for (int i = 0; i < 2; i++) begin
      model.set_exempt(lines[i].addr, 0);
      if (model.drains_after(lines[i].addr, t) == 0) model.lose_line(lines[i].addr, t);
    end
    void'(read_line(0, lines[0].addr, 4));
    void'(read_line(1, lines[1].addr, 4));
    wait_idle(300);
    check_parity_status(4, 12, "flush");

    // commit meeting a bad way
    lines[0] = write_line(0, line_addr(27, 3, 6), 4);
    lines[1] = write_line(1, line_addr(28, 3, 6), 4);
    wait_idle(500);
    step(30);
    model.set_exempt(lines[0].addr, 1);
    inject(6, lines[0].addr, t);
    w = write_line(1, lines[1].addr, 4);
    wait_done(w, 300, "commit into a set with a bad way");
    step(30);
    r = read_line(0, lines[1].addr, 4);
    wait_done(r, 200, "read of the line written over a bad way");
    for (int k = 0; k < 4; k++)
      if (r.status[k] != STATUS_OKAY) fail("line written over a parity fault is not readable");
    r = read_line(1, lines[0].addr, 4);
    r.nocheck = 1;
    wait_done(r, 200, "read of the other line of the faulty set");
    model.set_exempt(lines[0].addr, 0);
    if (r.status[0] == STATUS_MISS) model.lose_line(lines[0].addr, t);
    void'(read_line(1, lines[0].addr, 4));
    wait_idle(300);
    check_parity_status(6, 3, "commit");

    final_checks(24);
  endtask

  // Core resets of 3 and 4 cycles at phases across a ring period. CONFIG must
  // come back at its reset value and drains must follow fl_req. In the
  // second round INJECT is the last core register write before the reset,
  // and the armed fault must not reach a lookup after the sweep.
  task automatic short_reset_sweep();
    host_req w;
    host_req r;
    logic [31:0] value;
    for (int low = 3; low <= 4; low++) begin
      for (int half = 0; half < 18; half++) begin
        string what = $sformatf("%0d-cycle core reset %0d clk half periods after a ring edge", low, half);
        longint t;

        // CONFIG and drains
        fl_req = 1'b0;
        fl_ready_force = 1;
        ring_write(REG_CONFIG, 32'h0000_0b71);
        ring_wait(6);
        ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0b71, {"CONFIG before a ", what});
        core_reset_ring_phase(low, half);
        wait_init();
        ring_wait(20);
        ring_expect(REG_CONFIG, CONFIG_BITS, CONFIG_RESET, {"CONFIG after a ", what});
        ring_expect(REG_STATUS, 32'h1fff, 32'h0, {"STATUS after a ", what});
        w = write_line(half % 2, line_addr(90, half, 1), 4);
        wait_done(w, 200, {"write after a ", what});
        fl_req = 1'b1;
        t = cycle;
        while (model.drains_after(w.addr, w.t_data) == 0 && cycle < t + 400) step(1);
        if (model.drains_after(w.addr, w.t_data) == 0)
          fail($sformatf("dirty line %07h not drained within 400 cycles of fl_req after a %s", w.addr, what));
        fl_req = 1'b0;

        // INJECT of bank 3 before the reset
        ring_write(REG_INJECT, 32'h0000_0007);
        ring_wait(6);
        core_reset_ring_phase(low, half);
        wait_init();
        ring_wait(4);
        w = write_line(0, line_addr(91, half, 3), 4);
        wait_done(w, 200, {"write to bank 3 after INJECT and a ", what});
        // the line is lost if the fault fires, so it is judged here
        model.set_exempt(w.addr, 1);
        r = read_line(1, w.addr, 4);
        r.nocheck = 1;
        wait_done(r, 200, {"read of bank 3 after INJECT and a ", what});
        if (r.status[0] == STATUS_ERROR) model.lose_line(w.addr, cycle);
        model.set_exempt(w.addr, 0);
        ring_wait(6);
        ring_read(REG_STATUS, value);
        if (r.status[0] != STATUS_OKAY || value[2:1] != 2'b00) begin
          fail($sformatf("INJECT of bank 3 before a %s: read of line %07h answers status %0d, STATUS %08h",
                         what, w.addr, r.status[0], value));
          ring_write(REG_CLEAR, 32'h1);
        end else begin
          for (int k = 0; k < 4; k++)
            if (r.status[k] != STATUS_OKAY || r.rdata[k] !== w.data[k])
              fail($sformatf("INJECT of bank 3 before a %s: beat %0d of line %07h reads status %0d", what, k, w.addr,
                             r.status[k]));
        end
      end
    end
    fl_ready_force = -1;
  endtask

  task automatic test_core_reset();
    logic [25:0] pool[$];
    host_req r;
    host_req first[2];
    ring_msg message;
    logic [31:0] value;
    make_pool(pool, 16, 40);
    short_reset_sweep();
    fl_req = 1'b1;
    fl_stall_pct = 30;

    // short reset in mid-traffic
    random_traffic(0, 120, pool, 35, 5);
    random_traffic(1, 120, pool, 35, 5);
    fork
      random_ring_traffic(12);
    join_none
    step(250);
    core_reset(5);
    wait_init();
    wait_idle(3000);
    for (int i = 0; i < pool.size(); i++) void'(read_line(i % 2, pool[i], 4));
    wait_idle(1000);

    // long reset with the ring running
    for (int i = 0; i < 8; i++) void'(write_line(i % 2, pool[i], 4));
    step(20);
    fl_ready_force = 0;
    step(30);
    fork
      core_reset(100);
    join_none
    step(10);
    ring_expect(REG_ID, '1, ID_VALUE, "ID during core reset");
    ring_expect(REG_STATUS, 32'h1, 32'h1, "STATUS during core reset");
    ring_write(REG_CONFIG, 32'h0000_0440);
    wait (rst_n == 1'b1);
    fl_ready_force = -1;

    // first access after the sweep
    first[0] = write_line(0, pool[0], 4);
    first[1] = read_line(1, pool[0], 4);
    wait_init();
    wait_done(first[0], 100, "first write after reset");
    wait_done(first[1], 100, "first read after reset");
    ring_wait(8);
    ring_expect(REG_STATUS, 32'h1001, 32'h1000, "STATUS after the write dropped in reset");
    ring_expect(REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG after core reset");
    ring_write(REG_CLEAR, 32'h2);
    ring_wait(8);
    ring_expect(REG_STATUS, 32'h1001, 32'h0, "STATUS after CLEAR");

    // reset during a ring write
    message = make_ring(1'b1, REG_CONFIG, 32'h0000_0551);
    ring_q.push_back(message);
    wait (message.sent);
    step(2);
    core_reset(8);
    wait_init();
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG after a reset in mid-handshake");
    ring_write(REG_CONFIG, 32'h0000_0661);
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0661, "CONFIG written after reset");
    ring_read(REG_STATUS, value);

    // reset with a flush beat waiting
    fl_req = 1'b1;
    for (int i = 0; i < 4; i++) void'(write_line(i % 2, pool[i + 4], 4));
    wait_idle(500);
    fl_ready_force = 0;
    for (int i = 0; i < 200 && !fl_valid; i++) step(1);
    if (!fl_valid) fail("no flush beat offered with dirty lines and fl_req");
    core_reset(3);
    fl_ready_force = -1;
    wait_init();
    random_traffic(0, 40, pool, 40, 0);
    random_traffic(1, 40, pool, 40, 0);
    final_checks(16);

    // STATUS copy once the tag sweep ends
    begin
      ring_msg reads[$];
      longint ready_at = -1;
      core_reset(4);
      fork
        copy_reads(REG_STATUS, 24, reads);
        for (int i = 0; i < 400 && ready_at < 0; i++) begin
          @(negedge clk);
          if (pa_req_ready) ready_at = ring_cycle + 1;
        end
      join
      wait_init();
      if (ready_at < 0) fail("ports not ready after a short core reset");
      else copy_check(reads, REG_STATUS, 32'h1, 32'h0, ready_at, COPY_BOUND, "STATUS copy after the tag sweep");
    end

    // scan shift, then a functional start
    ring_write(REG_SCRATCH, 32'h5a5a_0f0f);
    ring_write(REG_CONFIG, 32'h0000_0331);
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0331, "CONFIG before scan shift");
    void'(write_line(0, pool[8], 4));
    void'(write_line(1, pool[9], 2));
    step(3);
    scan_shift(40);
    ring_expect(REG_ID, '1, ID_VALUE, "ID after scan shift");
    ring_expect(REG_SCRATCH, '1, 32'h0, "SCRATCH after scan shift");
    ring_wait(16);
    ring_expect(REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG after scan shift");
    ring_expect(REG_STATUS, 32'h1fff, 32'h0, "STATUS after scan shift");
    random_traffic(0, 30, pool, 40, 0);
    random_traffic(1, 30, pool, 40, 0);
    final_checks(8);
  endtask

  // A ring reset that begins 0 to 3 ring cycles after the end of the tag
  // sweep. The ring sends nothing in the ring cycle in which ring_rst_n rises
  // and the three after it, and a CONFIG write in the fourth must be applied.
  task automatic write_after_sweep_and_ring_reset();
    real offsets[3] = '{1.5, 4.0, 7.0};
    for (int delay = 0; delay < 4; delay++) begin
      foreach (offsets[i]) begin
        string what = $sformatf("CONFIG write in the fourth ring cycle after a ring reset begun %0d ring cycles after the tag sweep (%0.1f ns after the edge)",
                                delay, offsets[i]);
        ring_msg write;
        longint rise;
        core_reset(8);
        wait_init();
        ring_wait(delay);
        #(offsets[i]);
        ring_rst_n = 1'b0;
        #(20.0);
        ring_rst_n = 1'b1;
        rise = ring_cycle;
        ring_wait(4);
        write = make_ring(1'b1, REG_CONFIG, 32'h0000_0251);
        ring_q.push_back(write);
        ring_wait(2);
        if (!write.sent || write.at != rise + 5)
          fail($sformatf("%s: write sent=%0d at ring edge %0d after the rise, planned 5", what, write.sent, write.at - rise));
        ring_wait(10);
        ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0251, what);
        ring_expect(REG_STATUS, 32'h1000, 32'h0, what);
        ring_write(REG_CLEAR, 32'h2);
        ring_wait(4);
      end
    end
  endtask

  // A ring reset asserted 0.35 to 29.75 ns after the ring edge at which the
  // node takes a CONFIG write, across the copy that the core sends back.
  // The first value has flush_enable clear, so a dirty line shows whether
  // the core applied the write or lost it to the reset.
  task automatic ring_reset_after_config_write();
    logic [31:0] kept = 32'h0000_0e20;
    logic [31:0] written = 32'h0000_0f91;
    host_req dirty = null;
    int tag = 200;
    int cases = 0;
    int bad[2] = '{0, 0};
    int applied = 0;
    fl_req = 1'b1;
    fl_ready_force = 1;
    for (int order = 0; order < 2; order++) begin
      for (int i = 0; i < 43; i++) begin
        real delay = 0.35 + 0.7 * real'(i);
        string what = $sformatf("ring reset %0.2f ns after the node took CONFIG %08h over %08h, %s read first",
                                delay, written, kept, order == 0 ? "STATUS" : "CONFIG");
        string problem = "";
        ring_msg write;
        ring_msg status;
        ring_msg first;
        ring_msg reads[$];
        longint rise;
        logic [31:0] held;
        bit seen_written = 0;

        // first value settled, line held dirty by it
        ring_write(REG_CONFIG, kept);
        ring_wait(6);
        ring_expect(REG_CONFIG, '1, kept, {what, ", before the write"});
        if (dirty == null || model.drains_after(dirty.addr, dirty.t_data) > 0) begin
          dirty = write_line(0, line_addr(tag++, 4, 5), 1);
          wait_done(dirty, 200, {what, ", write of the dirty line"});
        end

        // write, then the reset for two ring cycles
        write = make_ring(1'b1, REG_CONFIG, written);
        ring_q.push_back(write);
        wait (write.sent);
        #(delay);
        ring_rst_n = 1'b0;
        #(20.0);
        ring_rst_n = 1'b1;
        rise = ring_cycle;

        // two reads in ring cycles r + 4 and r + 5, then CONFIG up to r + 17
        ring_wait(4);
        for (int k = 0; k < 14; k++) begin
          ring_msg m = make_ring(1'b0, k == order ? REG_STATUS : REG_CONFIG, 32'(random_word()));
          if (k == order) status = m;
          else reads.push_back(m);
          if (k == 0) first = m;
          ring_q.push_back(m);
        end
        for (int k = 0; k < 40 && !reads[reads.size() - 1].returned; k++) ring_wait(1);

        // the core holds the written value exactly when the line was drained
        held = model.drains_after(dirty.addr, dirty.t_data) > 0 ? written : kept;
        if (held == written) applied++;

        if (!first.sent || first.at != rise + 5)
          problem = $sformatf("first read sent=%0d at ring edge %0d after the rise, planned 5", first.sent, first.at - rise);
        else if (!status.returned || status.lost)
          problem = "STATUS read did not come back";
        else if (status.rdata !== 32'h0)
          problem = $sformatf("STATUS reads %08h in ring cycle r+%0d, expected 00000000", status.rdata,
                              status.at - rise - 1);
        foreach (reads[k]) begin
          int at = int'(reads[k].at - rise - 1);
          if (problem != "") break;
          if (!reads[k].returned || reads[k].lost)
            problem = $sformatf("CONFIG read %0d did not come back", k);
          else if (reads[k].rdata !== kept && reads[k].rdata !== written)
            problem = $sformatf("CONFIG reads %08h in ring cycle r+%0d, expected %08h or %08h", reads[k].rdata, at,
                                kept, written);
          else if (reads[k].rdata === kept && seen_written)
            problem = $sformatf("CONFIG reads %08h in ring cycle r+%0d, after %08h", kept, at, written);
          else if (at >= COPY_BOUND && reads[k].rdata !== held)
            problem = $sformatf("CONFIG reads %08h in ring cycle r+%0d, but the core holds %08h", reads[k].rdata, at,
                                held);
          if (reads[k].rdata === written) seen_written = 1;
        end
        cases++;
        if (problem != "") begin
          bad[order]++;
          if (bad[order] <= 3) fail({what, ": ", problem});
        end
      end
    end
    if (bad[0] + bad[1] > 0)
      fail($sformatf("%0d of %0d ring resets after a CONFIG write read a wrong copy, %0d with STATUS read first and %0d with CONFIG first",
                     bad[0] + bad[1], cases, bad[0], bad[1]));
    $display("ring reset after a CONFIG write: %0d cases, the core applied the write in %0d", cases, applied);

    ring_write(REG_CONFIG, CONFIG_RESET);
    ring_wait(10);
    fl_ready_force = -1;
  endtask

  task automatic test_ring_reset();
    logic [25:0] pool[$];
    logic [31:0] value;
    longint drains;
    make_pool(pool, 16, 50);

    // core register write soon after a ring reset
    write_after_sweep_and_ring_reset();

    fl_req = 1'b1;
    fl_stall_pct = 20;

    ring_write(REG_CONFIG, 32'h0000_0551);
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0551, "CONFIG before ring reset");
    ring_write(REG_SCRATCH, 32'hdead_beef);

    // ring reset after an odd number of core writes
    random_traffic(0, 150, pool, 35, 5);
    random_traffic(1, 150, pool, 35, 5);
    fork
      random_ring_traffic(6);
    join_none
    step(60);
    ring_reset(2);
    ring_expect(REG_ID, '1, ID_VALUE, "ID in the first ring cycle allowed after reset");
    ring_read(REG_SCRATCH, value);
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0551, "CONFIG kept through a ring reset");
    ring_expect(REG_STATUS, 32'h1, 32'h0, "STATUS after ring reset");
    drains = drain_count;
    wait_idle(4000);
    step(200);
    if (drain_count == drains) fail("no drain after ring reset, flush_enable lost");

    // ring reset during a core write
    fork
      ring_write(REG_CONFIG, 32'h0000_0440);
    join_none
    ring_wait(1);
    @(negedge ring_clk);
    ring_reset(3);
    ring_wait(12);
    ring_read(REG_CONFIG, value);
    if ((value & CONFIG_BITS) != 32'h551 && (value & CONFIG_BITS) != 32'h440)
      fail($sformatf("CONFIG %08h after a ring reset in mid-handshake", value));
    ring_write(REG_CONFIG, 32'h0000_0331);
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0331, "CONFIG written after ring reset");

    // Copies kept through a ring reset and read in the first ring cycle
    // allowed after it. The core sends them again after the reset, so the
    // second round meets the copy handshake at the other phase from the third.
    for (int round = 0; round < 3; round++) begin
      logic [31:0] kept = round == 2 ? 32'h0000_0331 : 32'h0000_0221;
      if (round != 1) begin
        ring_write(REG_CONFIG, kept);
        ring_wait(10);
        ring_expect(REG_CONFIG, CONFIG_BITS, kept, "CONFIG before a ring reset");
      end
      ring_wait(16);
      @(posedge ring_clk);
      #(2.0);
      ring_rst_n = 1'b0;
      #(20.0);
      ring_rst_n = 1'b1;
      ring_expect(REG_CONFIG, CONFIG_BITS, kept, "CONFIG in the first ring cycle after a ring reset");
      ring_expect(REG_STATUS, 32'h1fff, 32'h0, "STATUS in the second ring cycle after a ring reset");
    end
    ring_wait(16);
    ring_write(REG_CONFIG, CONFIG_RESET);
    ring_wait(10);

    // ring reset during the copy of a CONFIG write
    ring_reset_after_config_write();

    random_traffic(0, 40, pool, 40, 0);
    random_traffic(1, 40, pool, 40, 0);
    final_checks(16);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    host_req r;
    longint drains;
    fl_req = 1'b0;

    ring_expect(REG_ID, '1, ID_VALUE, "ID");
    ring_expect(REG_SCRATCH, '1, 32'h0, "SCRATCH at reset");
    ring_expect(REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG at reset");
    ring_expect(REG_STATUS, 32'h1fff, 32'h0, "STATUS at reset");
    for (int i = 0; i < 6; i++) begin
      logic [31:0] pattern = random_word();
      ring_write(REG_SCRATCH, pattern);
      ring_expect(REG_SCRATCH, '1, pattern, "SCRATCH");
    end

    // unused and foreign addresses
    for (int i = 0; i < 8; i++) begin
      ring_read(16'h5718 + 16'(4 * i), value);
      ring_access(1'b0, 16'h1200 + 16'(i), random_word(), value);
      ring_access(1'b1, i % 2 ? 16'h56fc + 16'(i) : 16'h5800 + 16'(i), random_word(), value);
    end
    ring_write(16'h5720, 32'h1234_5678);

    // back-to-back messages
    for (int i = 0; i < 12; i++) begin
      ring_msg m = new;
      m.write = i % 3 == 0;
      m.addr = i % 2 ? REG_SCRATCH : REG_ID;
      m.data = random_word();
      ring_q.push_back(m);
    end
    ring_wait(20);

    // CONFIG copy after writes at several phases of clk
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value = (32'(8 + i) << 8) | (32'(1 + i) << 4) | 32'(i % 2);
      copy_after_write(REG_CONFIG, value, REG_CONFIG, CONFIG_BITS, value, "CONFIG copy after a write");
      ring_wait(random_below(3));
    end
    copy_after_write(REG_CONFIG, CONFIG_RESET, REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG copy after a write");

    // CONFIG copy over the clk phases
    config_copy_sweep(160);

    // flush_enable through CONFIG
    ring_write(REG_CONFIG, 32'h0000_0a50);
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0a50, "CONFIG written");
    r = write_line(0, line_addr(29, 0, 0), 4);
    wait_done(r, 200, "write with flush disabled");
    fl_req = 1'b1;
    drains = drain_count;
    step(300);
    if (drain_count != drains || fl_empty) fail("line drained with flush_enable off");
    ring_write(REG_CONFIG, 32'h0000_0a51);
    ring_wait(10);
    drain_all(500);

    // dropped second write
    ring_expect(REG_STATUS, 32'h1000, 32'h0, "dropped-write flag before");
    ring_q.push_back(make_ring(1'b1, REG_CONFIG, 32'h0000_0771));
    ring_q.push_back(make_ring(1'b1, REG_CONFIG, 32'h0000_0330));
    ring_wait(12);
    ring_expect(REG_STATUS, 32'h1000, 32'h1000, "dropped-write flag");
    ring_expect(REG_CONFIG, CONFIG_BITS, 32'h0000_0771, "CONFIG after a dropped write");
    ring_write(REG_CLEAR, 32'h2);
    ring_wait(8);
    ring_expect(REG_STATUS, 32'h1fff, 32'h0, "STATUS after CLEAR");
    ring_write(REG_CONFIG, CONFIG_RESET);
    ring_wait(10);
    ring_expect(REG_CONFIG, CONFIG_BITS, CONFIG_RESET, "CONFIG restored");

    final_checks(4);
  endtask

  // Every OKAY byte of the read is the line's own data, from its write w or,
  // for a handshake up to w's answer, from before it.
  function automatic void check_reuse_read(host_req r, host_req w, host_req reuse, logic [3:0][127:0] previous);
    int offset = int'(r.t_req - w.t_done);
    for (int k = 0; k < r.beats; k++) begin
      if (r.status[k] != STATUS_OKAY) begin
        fail($sformatf("port %0d read of line %07h at %0d cycles from the answer: beat %0d status %0d for a fully written line",
                       r.port, r.addr, offset, k, r.status[k]));
        continue;
      end
      for (int n = 0; n < 16; n++) begin
        logic [7:0] value = r.rdata[k][8*n +: 8];
        bit current = k == 0 && value === w.data[0][8*n +: 8];
        bit older = value === previous[k][8*n +: 8] && (k > 0 || offset <= 0);
        if (!current && !older) begin
          fail($sformatf("port %0d read of line %07h at %0d cycles from the answer (reusing write %07h, first beat at %0d): beat %0d byte %0d is %02h, expected %02h%s",
                         r.port, r.addr, offset, reuse.addr, reuse.t_first_beat - w.t_done, k, n, value,
                         k == 0 ? w.data[0][8*n +: 8] : previous[k][8*n +: 8],
                         value === reuse.data[k][8*n +: 8] ? ", the reusing write's byte" : ""));
          break;
        end
      end
    end
  endfunction

  // Port B's other entries hold commits that wait on a stalled urgent drain.
  // Every write of port B then takes the one entry left, so the write that
  // follows line L gets the entry that L frees.
  task automatic reuse_sweep();
    logic [25:0] lines[16];
    logic [3:0][127:0] previous[16];
    logic [25:0] others[2];
    int stuck_banks[4] = '{0, 5, 6, 7};
    bit [18:0] reached[2][2][4];
    host_req w;
    host_req r;
    host_req reuse;
    longint base;
    int answer_at;
    int fill_at;
    int turn = 0;
    int rounds = 0;

    // resident lines in bank 1
    fl_req = 1'b0;
    fl_ready_force = 1;
    for (int j = 0; j < 16; j++) begin
      lines[j] = line_addr(44, 16 + j, 1);
      w = write_line(j % 2, lines[j], 4);
      previous[j] = w.data;
    end
    for (int i = 0; i < 2; i++) begin
      others[i] = line_addr(45, 8 + i, 1);
      void'(write_line(1, others[i], 2));
    end

    // four commits of port B waiting
    for (int b = 0; b < 4; b++) begin
      void'(write_line(0, line_addr(41, 30, stuck_banks[b]), 1));
      void'(write_line(0, line_addr(42, 30, stuck_banks[b]), 1));
    end
    wait_idle(1000);
    step(30);
    fl_ready_force = 0;
    for (int b = 0; b < 4; b++) begin
      w = write_line(1, line_addr(43, 30, stuck_banks[b]), 1);
      model.set_strict(w.addr);
    end
    wait_idle(500);
    step(30);

    // Undisturbed round for timing. The port can take the beats of a write
    // that waits for its entry, so the fill of the entry is estimated from
    // the write's answer instead of its beat handshakes.
    base = cycle + 8;
    w = make_req(1, OP_WRITE, lines[0], 1);
    w.not_before = base;
    issue(w);
    reuse = make_req(1, OP_WRITE, others[0], 2);
    issue(reuse);
    wait_idle(300);
    step(24);
    previous[0][0] = w.data[0];
    answer_at = int'(w.t_done - w.t_req);
    fill_at = int'(reuse.t_done - 3 - w.t_req);
    if (reuse.t_done < reuse.t_data + 6)
      fail("write after line L did not wait for an entry, so the reuse sweep tests nothing");

    // read handshake from 6 before to 12 after the answer of L
    for (int reader = 0; reader < 2; reader++) begin
      for (int beats = 1; beats <= 2; beats++) begin
        for (int delay = 0; delay < 4; delay++) begin
          for (int offset = -6; offset <= 12; offset++) begin
            int j = turn % 16;
            int reached_offset;
            turn++;
            base = cycle + 8;
            w = make_req(1, OP_WRITE, lines[j], 1);
            w.not_before = base;
            reuse = make_req(1, OP_WRITE, others[turn % 2], 2);
            // delay 0 sends the first beat with its request
            if (delay > 0) reuse.beats_from = base + fill_at + delay - 1;
            r = make_req(reader, OP_READ, lines[j], beats);
            r.not_before = base + answer_at + offset;
            issue(w);
            if (reader == 1) issue(r);
            issue(reuse);
            if (reader == 0) issue(r);
            wait_idle(400);
            step(24);
            reached_offset = int'(r.t_req - w.t_done);
            if (reached_offset >= -6 && reached_offset <= 12) reached[reader][beats-1][delay][reached_offset + 6] = 1;
            check_reuse_read(r, w, reuse, previous[j]);
            previous[j][0] = w.data[0];
            rounds++;
          end
        end
      end
    end

    // port A must reach every offset, port B those after its own write
    for (int reader = 0; reader < 2; reader++)
      for (int beats = 1; beats <= 2; beats++)
        for (int delay = 0; delay < 4; delay++)
          for (int offset = reader == 0 ? -6 : 0; offset <= 12; offset++)
            if (!reached[reader][beats-1][delay][offset + 6])
              fail($sformatf("reuse sweep never placed a %0d-beat read of port %0d at %0d cycles from the answer (reusing beat delay %0d)",
                             beats, reader, offset, delay));
    $display("reuse sweep: %0d rounds, answer of L %0d and fill of the reusing write about %0d cycles after its request",
             rounds, answer_at, fill_at);
    fl_ready_force = -1;
  endtask

  // Port B writes one beat into the bank and then the same line again. The
  // second write takes its entry only once the first has been written and
  // released, so its answer follows that write by a fixed delay. With stream
  // set, port A keeps the bank's data macro busy in every cycle with 4-beat
  // reads from before the first write until after the second is answered.
  task automatic guard_span(int bank, bit stream, output longint span);
    logic [25:0] target = line_addr(81, 2, bank);
    host_req reads[$];
    host_req first;
    host_req second;
    if (stream) begin
      for (int i = 0; i < 28; i++) reads.push_back(read_line(0, line_addr(80, 1, bank), 4));
      for (int i = 0; i < 200 && !reads[2].accepted; i++) step(1);
      step(8);
    end
    first = make_req(1, OP_WRITE, target, 1);
    issue(first);
    second = make_req(1, OP_WRITE, target, 1);
    issue(second);
    wait_done(second, 400, "second write of a line in a bank streamed by reads");
    span = second.t_done - first.t_done;
    wait_idle(1000);
    if (stream && reads[reads.size() - 1].t_req <= second.t_done)
      fail($sformatf("read stream in bank %0d ended before the second write was answered", bank));
    step(20);
  endtask

  localparam int STREAM_LEAD = 40;

  // Line D is the only dirty line and target is present and clean. Port A
  // writes one beat of target in cycle 0 and then target again, and span is
  // the time between their answers. With busy set, port B streams 4-beat
  // reads into the bank from lead cycles before cycle 0 until a read after
  // the second answer, and fl_req rises in the given cycle, so that an
  // ordinary drain of D runs beside the commit. The task returns once the
  // drain of target has begun, or nothing is left to drain.
  task automatic guard_drain_case(int bank, logic [25:0] target, logic [25:0] drained, logic [15:0] mask, bit busy,
                                  int lead, int offset, output longint span, output string problem);
    logic [25:0] stream_lines[2];
    host_req dirty;
    host_req first;
    host_req second;
    longint zero;
    longint rise = -1;
    bit streamed_at_zero = 0;
    bit stream_after = 0;
    span = -1;
    problem = "";
    stream_lines[0] = line_addr(88, 24, bank);
    stream_lines[1] = line_addr(89, 25, bank);

    // D with four full beats, written into the bank
    fl_req = 1'b0;
    dirty = write_line(1, drained, 4);
    wait_done(dirty, 200, "write of the line to drain");
    step(12);

    zero = cycle + lead + 2;
    if (busy) begin
      streaming = 1;
      fork
        for (int n = 0; streaming; ) begin
          while (req_q[1].size() < 2) begin
            void'(read_line(1, stream_lines[n % 2], 4));
            n++;
          end
          step(1);
        end
      join_none
    end
    first = make_req(0, OP_WRITE, target, 1);
    first.mask[0] = mask;
    first.not_before = zero - 1;
    second = make_req(0, OP_WRITE, target, 1);
    issue(first);
    issue(second);

    while (cycle < zero + 400) begin
      if (busy && cycle == zero + offset - 1) begin
        fl_req = 1'b1;
        rise = zero + offset;
      end
      if (cycle == zero && cycle - last_accept[1] <= 8) streamed_at_zero = 1;
      if (streaming && second.done && last_accept[1] > second.t_done) begin
        streaming = 0;
        stream_after = 1;
        req_q[1].delete();
      end
      if (second.done && (!busy || (stream_after && rise >= 0 && model.drains_after(drained, rise) > 0)))
        break;
      step(1);
    end
    streaming = 0;
    req_q[1].delete();

    if (!second.done)
      problem = "second write not answered within 400 cycles";
    else if (first.t_req != zero)
      problem = $sformatf("first write taken in cycle %0d, planned 0", first.t_req - zero);
    else if (busy && !streamed_at_zero)
      problem = "read stream took no read in the 8 cycles before cycle 0";
    else if (busy && !stream_after)
      problem = "read stream took no read after the second write was answered";
    else if (busy && (rise < 0 || model.drains_after(drained, rise) == 0))
      problem = $sformatf("line %07h not drained within 400 cycles", drained);
    else
      span = second.t_done - first.t_done;

    // The next case writes its D at once, beside the drain of this target.
    // Without the stream D is still dirty, so everything is drained first.
    fl_req = 1'b1;
    for (int i = 0; i < 300; i++) begin
      if (busy && fl_valid && fl_addr == target) break;
      if (fl_empty && hosts_idle() && flush_beat == 0) break;
      step(1);
    end
    if (!(busy && fl_valid && fl_addr == target) && !fl_empty)
      fail($sformatf("bank %0d: line %07h not drained after a write beside a drain", bank, target));
    fl_req = 1'b0;
  endtask

  // The bound of a read stream alone holds beside an ordinary drain, because
  // commit beats go ahead of the drain's row reads. Banks 0 and 7, both
  // masks, and fl_req from 30 cycles before to 40 after the first write.
  // The stream starts 40 to 43 cycles ahead, a different phase of its
  // 4-cycle reads for each bank and mask, because the cases in which a
  // drain can hold a beat back shift with that phase. Partial beats at 40
  // cycles meet the bound exactly.
  // Each D is a new line in one of sets 20 to 22, and the drained D of one
  // case is the target of the next, since the model's work on a line grows
  // with the number of its writes.
  task automatic guard_beside_drain(int limit, ref int tag);
    int banks[2] = '{0, 7};
    logic [15:0] masks[2] = '{16'hffff, 16'h0ff0};
    int cases = 0;
    int bad = 0;
    int least = 1000;
    int most = -1;
    fl_req = 1'b0;
    fl_ready_force = 1;
    ring_write(REG_CONFIG, (32'(limit) << 8) | 32'h81);
    ring_wait(10);

    // one limit takes about 35000 cycles
    cycle_limit = cycle + 80000;
    foreach (banks[b]) begin
      int bank = banks[b];
      logic [25:0] target = line_addr(tag++, 20, bank);
      int set = 21;

      // resident clean lines
      void'(write_line(0, target, 4));
      void'(write_line(0, line_addr(88, 24, bank), 4));
      void'(write_line(1, line_addr(89, 25, bank), 4));
      wait_idle(500);
      drain_all(4000);
      fl_req = 1'b0;

      foreach (masks[m]) begin
        int lead = STREAM_LEAD + 2 * b + 1 - m;
        int held = 0;
        longint quiet;
        string problem;
        logic [25:0] drained = line_addr(tag++, set, bank);
        set = set == 22 ? 20 : set + 1;
        guard_drain_case(bank, target, drained, masks[m], 1'b0, lead, 0, quiet, problem);
        target = drained;
        if (problem != "") begin
          fail($sformatf("bank %0d, beat_limit %0d, mask %04h, no stream: %s", bank, limit, masks[m], problem));
          continue;
        end
        for (int offset = -30; offset <= 40; offset++) begin
          string what = $sformatf("bank %0d, beat_limit %0d, mask %04h, stream %0d cycles ahead, fl_req %0d cycles from the first write",
                                  bank, limit, masks[m], lead, offset);
          longint busy;
          int extra;
          drained = line_addr(tag++, set, bank);
          set = set == 22 ? 20 : set + 1;
          guard_drain_case(bank, target, drained, masks[m], 1'b1, lead, offset, busy, problem);
          target = drained;
          cases++;
          if (problem != "") begin
            bad++;
            if (bad <= 2) fail({what, ": ", problem});
            continue;
          end
          extra = int'(busy - quiet);
          if (extra > limit + 6) begin
            bad++;
            if (bad <= 2)
              fail($sformatf("%s: a read stream beside the drain of line %07h delays a one-beat commit by %0d cycles, bound %0d",
                             what, drained, extra, limit + 6));
          end
          if (extra >= limit) held++;
          if (extra < least) least = extra;
          if (extra > most) most = extra;
        end
        if (held == 0)
          fail($sformatf("bank %0d, beat_limit %0d, mask %04h: the read stream never held the beat for the limit",
                         bank, limit, masks[m]));
      end
      wait_idle(300);
      drain_all(1000);
      fl_req = 1'b0;
    end
    if (bad > 0)
      fail($sformatf("beat_limit %0d: %0d of %0d writes beside a drain failed", limit, bad, cases));
    $display("beat_limit %0d beside an ordinary drain: a read stream delays a one-beat commit by %0d to %0d cycles in %0d cases, bound %0d",
             limit, least, most, cases, limit + 6);
    fl_ready_force = -1;
  endtask

  // The extra time that the stream gives the first write is the wait of its
  // beat, plus one cycle by which a read station can delay the header's
  // lookup. A read stream holds the beat at least beat_limit cycles, and the
  // guard lets it in at most five cycles after that.
  task automatic guard_bound();
    int limits[3] = '{8, 1, 15};
    int tag = 1000;
    fl_req = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      void'(write_line(0, line_addr(80, 1, bank), 4));
      void'(write_line(1, line_addr(81, 2, bank), 1));
    end
    wait_idle(1000);
    step(20);
    foreach (limits[i]) begin
      int limit = limits[i];
      int least = 1000;
      int most = -1;
      ring_write(REG_CONFIG, (32'(limit) << 8) | 32'h81);
      ring_wait(10);
      for (int bank = 0; bank < 8; bank++) begin
        longint quiet;
        longint busy;
        int extra;
        guard_span(bank, 1'b0, quiet);
        guard_span(bank, 1'b1, busy);
        extra = int'(busy - quiet);
        if (extra > limit + 6)
          fail($sformatf("bank %0d, beat_limit %0d: a read stream delays a one-beat commit by %0d cycles, bound %0d",
                         bank, limit, extra, limit + 6));
        if (extra < limit)
          fail($sformatf("bank %0d, beat_limit %0d: a one-beat commit passes a read stream after %0d cycles, before the limit",
                         bank, limit, extra));
        if (extra < least) least = extra;
        if (extra > most) most = extra;
      end
      $display("beat_limit %0d: a read stream delays a one-beat commit by %0d to %0d cycles", limit, least, most);
      $display("FIGURE guard_delay_limit%0d %0d", limit, most);
    end

    // the same bound with an ordinary drain beside the stream
    foreach (limits[i]) guard_beside_drain(limits[i], tag);
    ring_write(REG_CONFIG, CONFIG_RESET);
    ring_wait(10);
  endtask

  // header priority over the port's reads
  localparam int PRIORITY_STREAM = 300;

  // The read becomes the head of port B's input stage when the write ahead
  // of it takes its entry, at least two cycles before that write's answer.
  // Its bank is idle, so its first beat comes at most 7 cycles later, as for
  // a read without conflict taken then, and one lost lookup slot adds two.
  localparam int FAR_READ_BOUND = 7;

  // Port A writes line P of bank X in cycle 0 and streams reads of other
  // lines of the bank from cycle 1. Port B writes P in cycles 10 and 11 with
  // disjoint masks and reads a line of bank Y in cycle 12. Port B's second
  // write takes its entry only once its first has been written into the
  // bank, and that one waits for port A's older write of P, so both wait on
  // port A's header getting ahead of the stream.
  task automatic priority_case(int bank, int other, int beats, output longint answer, output longint first_beat,
                               output longint stream_last, output string problem);
    logic [25:0] target = line_addr(50, 12, bank);
    longint zero = cycle + 4;
    host_req own;
    host_req first;
    host_req second;
    host_req far;
    int n = 0;
    answer = -1;
    first_beat = -1;
    stream_last = -1;
    problem = "";

    own = make_req(0, OP_WRITE, target, 1);
    own.not_before = zero - 1;
    first = make_req(1, OP_WRITE, target, 1);
    first.mask[0] = 16'h00ff;
    first.not_before = zero + 9;
    second = make_req(1, OP_WRITE, target, 1);
    second.mask[0] = 16'hff00;
    second.not_before = zero + 10;
    far = make_req(1, OP_READ, line_addr(51, 13, other), 1);
    far.not_before = zero + 11;
    issue(own);
    issue(first);
    issue(second);
    issue(far);

    // reads taken as soon as pa_req_ready allows
    while (cycle < zero + PRIORITY_STREAM) begin
      while (req_q[0].size() < 2) begin
        void'(read_line(0, line_addr(51, 13 + n % 4, bank), beats));
        n++;
      end
      step(1);
    end
    req_q[0].delete();
    stream_last = last_accept[0] - zero;
    wait_idle(3000);

    if (own.t_req != zero)
      problem = $sformatf("port A's write taken in cycle %0d, planned 0", own.t_req - zero);
    else if (first.t_req != zero + 10 || second.t_req != zero + 11 || far.t_req != zero + 12)
      problem = $sformatf("port B's requests taken in cycles %0d, %0d and %0d, planned 10, 11 and 12",
                          first.t_req - zero, second.t_req - zero, far.t_req - zero);
    else begin
      answer = second.t_done - zero;
      first_beat = far.t_first - zero;
    end

    // merged line back through the model
    void'(read_line(1, target, 1));
    wait_idle(200);
    step(30);
  endtask

  task automatic header_priority();
    int bad = 0;
    int cases = 0;
    fl_req = 1'b0;
    fl_ready_force = 1;

    // about 23000 cycles
    cycle_limit = cycle + 60000;

    // resident lines of every bank
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < 4; k++) void'(write_line(k % 2, line_addr(51, 13 + k, bank), 4));
    wait_idle(1000);
    step(30);

    for (int limit = 1; limit <= 15; limit++) begin
      int bank = (limit - 1) % 8;
      int other = (bank + 4) % 8;
      // Port B's second write takes its entry once port A's commit of the
      // line and then port B's first have been written. Port A's header is
      // ready two cycles after its answer in cycle 3 and, once it has waited
      // header_limit cycles, loses at most one lookup slot (two cycles) to
      // the reads. Each commit then takes at most 19 cycles without other
      // traffic, the reads hold its beat at most beat_limit + 5 more, and the
      // answer comes within 4 cycles of the release of the entry.
      int bound = 3 + 2 + limit + 2 + 2 * (19 + 8 + 5) + 4;
      string answers = "";
      string reads = "";
      ring_write(REG_CONFIG, (32'(limit) << 4) | 32'h801);
      ring_wait(10);
      for (int beats = 1; beats <= 4; beats++) begin
        longint answer;
        longint first_beat;
        longint stream_last;
        string problem;
        string what = $sformatf("header_limit %0d, %0d-beat reads of bank %0d", limit, beats, bank);
        priority_case(bank, other, beats, answer, first_beat, stream_last, problem);
        cases++;
        answers = {answers, $sformatf(" %0d", answer)};
        reads = {reads, $sformatf(" %0d", first_beat)};
        if (problem == "" && stream_last <= bound)
          problem = $sformatf("read stream took its last read in cycle %0d, not after the bound %0d", stream_last, bound);
        if (problem != "") begin
          bad++;
          if (bad <= 4) fail({what, ": ", problem});
          continue;
        end
        if (answer > bound) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: port B's second write of the line answered in cycle %0d, bound %0d (stream of reads to cycle %0d)",
                           what, answer, bound, stream_last));
        end else if (first_beat > answer + FAR_READ_BOUND) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: port B's read of bank %0d has its first beat in cycle %0d, %0d after its write's answer, bound %0d",
                           what, other, first_beat, first_beat - answer, FAR_READ_BOUND));
        end
      end
      $display("header_limit %0d: port B's second write answered in cycles%s, its read's first beat in cycles%s (reads of 1 to 4 beats, bound %0d)",
               limit, answers, reads, bound);
    end
    if (bad > 0)
      fail($sformatf("header priority: %0d of %0d cases failed", bad, cases));
    ring_write(REG_CONFIG, CONFIG_RESET);
    ring_wait(10);
    fl_ready_force = -1;
  endtask

  localparam int YIELD_READS = 6;
  localparam int YIELD_SPACING = 16;
  localparam int YIELD_HOLD = 240;

  // The reads are 16 cycles apart, so bank Y has no other request. A header
  // refused by a bank that holds headers off yields the next cycle, so a read
  // loses at most one lookup slot to it, two cycles on top of the 7 of a read
  // without conflict.
  localparam int YIELD_READ_BOUND = 9;

  // Port B writes a third line into a set of bank X whose two ways are dirty,
  // which makes a waiting commit. Its drain cannot end while the back end
  // takes no beat, so the bank holds every header off. Port A then has a
  // ready header to bank X that has waited header_limit cycles when it reads
  // lines of bank Y, one at a time.
  task automatic yield_case(int bank, int other, int set, int beats, int limit,
                            output int worst, output int served, output string problem);
    host_req stuck;
    host_req held;
    host_req reads[$];
    longint release_at;
    longint drains;
    longint count_start;
    int drained;
    worst = -1;
    served = 0;
    problem = "";

    // two dirty ways
    fl_ready_force = 1;
    void'(write_line(0, line_addr(56, set, bank), 1));
    void'(write_line(1, line_addr(57, set, bank), 1));
    wait_flush_quiet(500);
    drains = drain_count;
    count_start = cycle;

    fl_ready_force = 0;
    stuck = write_line(1, line_addr(58, set, bank), 1);
    model.set_strict(stuck.addr);
    wait_done(stuck, 200, "write of a set with two dirty ways");
    for (int i = 0; i < 100 && !fl_valid; i++) step(1);
    if (!fl_valid) begin
      problem = "no drain offered for the waiting commit";
      fl_ready_force = 1;
      wait_idle(1000);
      return;
    end
    held = write_line(0, line_addr(55, 30, bank), 1);
    wait_done(held, 200, "write to a bank with a waiting commit");

    // header offered two cycles after the answer, then held past the limit
    step(limit + 4);

    for (int i = 0; i < YIELD_READS; i++) begin
      host_req r = make_req(0, OP_READ, line_addr(51, 13 + i % 4, other), beats);
      r.idle = YIELD_SPACING;
      issue(r);
      reads.push_back(r);
    end
    release_at = cycle + YIELD_HOLD;
    while (cycle < release_at && !reads[YIELD_READS - 1].done) step(1);
    if (!fl_valid || flush_beat != 0)
      problem = "the waiting commit's drain moved while the back end took nothing";
    release_at = cycle;
    fl_ready_force = 1;
    wait_idle(1000);

    foreach (reads[i]) begin
      if (reads[i].t_done >= 0 && reads[i].t_done <= release_at) served++;
      if (reads[i].t_first - reads[i].t_req > worst) worst = int'(reads[i].t_first - reads[i].t_req);
    end

    // both commits back through the model
    void'(read_line(1, stuck.addr, 1));
    void'(read_line(1, held.addr, 1));

    // one line drained for the waiting commit
    wait_flush_quiet(500);
    drained = drains_since(drains);
    if (problem == "" && drained != 1)
      problem = $sformatf("%0d lines drained with fl_req low for the waiting commit of line %07h (lines %07h and %07h drained %0d and %0d times), expected exactly one",
                          drained, stuck.addr, line_addr(56, set, bank), line_addr(57, set, bank),
                          model.drains_after(line_addr(56, set, bank), count_start),
                          model.drains_after(line_addr(57, set, bank), count_start));
  endtask

  // Each case takes a set of its own, because the waiting commit leaves its
  // set with two dirty ways.
  task automatic header_yield();
    int bad = 0;
    int cases = 0;
    fl_req = 1'b0;

    // about 18000 cycles, and the final checks after them
    cycle_limit = cycle + 60000;

    for (int limit = 1; limit <= 15; limit++) begin
      int bank = limit % 8;
      int other = (bank + 3) % 8;
      string figures = "";
      ring_write(REG_CONFIG, (32'(limit) << 4) | 32'h801);
      ring_wait(10);
      for (int beats = 1; beats <= 4; beats++) begin
        int set = 16 + beats + 4 * (limit / 8);
        int worst;
        int served;
        string problem;
        string what = $sformatf("header_limit %0d, %0d-beat reads of bank %0d beside a held header to bank %0d",
                                limit, beats, other, bank);
        yield_case(bank, other, set, beats, limit, worst, served, problem);
        cases++;
        figures = {figures, $sformatf(" %0d", worst)};
        if (problem == "" && served < YIELD_READS)
          problem = $sformatf("%0d of %0d reads answered while the bank held headers off for %0d cycles, worst latency %0d, bound %0d",
                              served, YIELD_READS, YIELD_HOLD, worst, YIELD_READ_BOUND);
        else if (problem == "" && worst > YIELD_READ_BOUND)
          problem = $sformatf("read first beat %0d cycles after its handshake, bound %0d", worst, YIELD_READ_BOUND);
        if (problem != "") begin
          bad++;
          if (bad <= 4) fail({what, ": ", problem});
        end
      end
      $display("header_limit %0d: worst read latency beside a held header%s (reads of 1 to 4 beats, bound %0d)",
               limit, figures, YIELD_READ_BOUND);
    end
    if (bad > 0)
      fail($sformatf("header yield: %0d of %0d cases failed", bad, cases));
    ring_write(REG_CONFIG, CONFIG_RESET);
    ring_wait(10);
    fl_ready_force = -1;
  endtask

  task automatic test_starve();
    host_req r;
    host_req w;
    logic [25:0] target;
    fl_req = 1'b0;
    fl_stall_pct = 0;

    // write into a bank streamed by reads
    for (int i = 0; i < 4; i++) void'(write_line(0, line_addr(30, i, 3), 4));
    target = line_addr(31, 5, 3);
    void'(write_line(1, target, 4));
    wait_idle(500);
    step(30);
    for (int i = 0; i < 140; i++) void'(read_line(0, line_addr(30, i % 4, 3), 4));
    step(20);
    for (int i = 0; i < 5; i++) begin
      w = make_req(1, OP_WRITE, i == 4 ? line_addr(30, 1, 3) : target, 4);
      for (int k = 0; k < 4; k++) if (i % 2 == 0) w.mask[k] = 16'(random_word());
      issue(w);
      wait_done(w, 300, "write into a bank streamed by reads");
    end
    if (req_q[0].size() == 0) fail("read stream ended before the writes were tested");
    void'(read_line(1, target, 4));
    wait_idle(2000);
    void'(read_line(0, target, 4));
    wait_idle(200);

    // other port rewriting the dirty ways
    fl_req = 1'b0;
    fl_stall_pct = 20;
    w = write_line(0, line_addr(34, 11, 4), 4);
    r = write_line(0, line_addr(35, 11, 4), 4);
    wait_idle(500);
    step(30);
    for (int i = 0; i < 12; i++) void'(write_line(1, line_addr(34 + i % 2, 11, 4), 1 + i % 4));
    step(6);

    // Line 36 can leave the set, so it is not marked strict. Port B's writes
    // after its commit can meet two dirty ways again, and which line their
    // urgent drain takes is free (the interface, Meeting cases).
    target = line_addr(36, 11, 4);
    w = write_line(0, target, 4);
    wait_done(w, 300, "write to a set whose dirty ways the other port keeps rewriting");
    w = write_line(0, target, 2);
    wait_done(w, 600, "second write once the waiting commit has its way");
    wait_idle(2000);
    fl_stall_pct = 0;

    // Write answers under a stream of reads of their port. The beats come
    // late, so the answer is queued while every response cycle is booked.
    for (int delay = 12; delay <= 36; delay += 12) begin
      host_req answered = make_req(0, OP_WRITE, line_addr(38, 9, 0), 2);
      answered.gap[0] = delay;
      for (int i = 0; i < 60; i++) begin
        if (i == 20) issue(answered);
        void'(read_line(0, line_addr(39, 10, i % 8), 4));
      end
      wait_done(answered, 400, "write answer under a read stream");
      if (answered.t_done - answered.t_data > 30)
        fail($sformatf("write answer %0d cycles after its last beat under a read stream",
                       answered.t_done - answered.t_data));
      if (req_q[0].size() == 0) fail("read stream ended before the write answer went out");
      wait_idle(1000);
    end

    // entry freed and reused before the merge
    for (int early = 0; early < 8; early++) begin
      for (int late = 0; late < 8; late++) begin
        logic [25:0] line = line_addr(32, early, 1);
        logic [25:0] other = line_addr(33, 8 * (early % 4) + late, 2 + late % 4);
        longint t;
        w = write_line(1, line, 4);
        wait_done(w, 200, "write before reuse");
        t = cycle;
        r = make_req(0, OP_READ, line, 4);
        r.not_before = t + early;
        issue(r);
        w = make_req(1, OP_WRITE, other, 1);
        w.not_before = t + 2 + late;
        issue(w);
        wait_idle(300);
      end
    end
    reuse_sweep();
    guard_bound();
    header_priority();
    header_yield();
    final_checks(16);
  endtask

  task automatic test_random();
    logic [25:0] pool[$];
    make_pool(pool, 20, 60);
    fl_req = 1'b1;
    fl_stall_pct = 25;
    random_traffic(0, 500, pool, 40, 4);
    random_traffic(1, 500, pool, 40, 4);
    fork
      random_ring_traffic(40);
    join_none
    while (!hosts_idle()) begin
      fl_req = random_below(4) != 0;
      fl_stall_pct = random_below(60);
      step(40);
    end
    final_checks(20);
  endtask

  // run control

  initial begin
    for (int p = 0; p < 2; p++) begin
      host_req_valid[p] = 1'b0;
      host_req_addr[p] = '0;
      host_req_op[p] = '0;
      host_req_beats[p] = '0;
      host_req_tag[p] = '0;
      host_wr_valid[p] = 1'b0;
      host_wr_data[p] = '0;
      host_wr_mask[p] = '0;
      present[p] = null;
      active_read[p] = null;
      next_tag[p] = 0;
      read_block[p] = 0;
      last_accept[p] = 0;
    end
    ring_present = null;
    ring_prev = null;
    pass_history[0] = '0;
    pass_history[1] = '0;
    for (int k = 0; k < 8; k++) hit_latency[k] = -1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    // resets released apart
    in_init = 1;
    #(clk_period_ns * 6.3);
    rst_n = 1'b1;
    #(23.0);
    ring_rst_n = 1'b1;
    wait_init();
    ring_wait(4);
    step(5);
    last_progress = cycle;

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "sameline":   test_sameline();
      "partial":    test_partial();
      "flush":      test_flush();
      "errors":     test_errors();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring":       test_ring();
      "starve":     test_starve();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (copy_worst >= 0) $display("FIGURE ring_copy_cycles %0d", copy_worst);

    if (test_name == "latency") begin
      for (int k = 0; k < 8; k++) begin
        if (hit_latency[k] < 0) fail($sformatf("no read-hit latency measured on bank %0d", k));
        else $display("FIGURE read_hit_bank%0d %0d", k, hit_latency[k]);
      end
      if (forward_latency < 0) fail("no forwarded read measured");
      else $display("FIGURE read_forward %0d", forward_latency);
      if (conflict_latency < 0) fail("no read measured under a bank conflict");
      else $display("FIGURE read_hit_conflict %0d", conflict_latency);
    end

    $display("run %s: %0d cycles, %0d write beats, %0d read beats, %0d lines drained",
             test_name, cycle, write_beats, read_beats, drain_count);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
