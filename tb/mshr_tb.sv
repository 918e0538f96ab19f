// Miss buffer testbench

module mshr_tb;
  import mshr_ref_pkg::*;
  import home_directory_pkg::*;

  localparam int ENTRIES = mshr_pkg::ENTRIES;
  localparam int PROGRESS_EVERY = 2000;

  // Clocks: cfg_clk is clk divided by two, rising edges aligned
  real period_ns;
  logic clk;
  logic cfg_clk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Resets of the block and of the parts that face it
  logic rst_n;
  logic cfg_rst_n;
  logic router_rst_n;
  logic l2_rst_n;

  // North
  logic mesh_in_valid;
  logic [1:0] mesh_in_vc;
  logic [1:0] mesh_in_kind;
  logic [287:0] mesh_in_flit;
  logic [2:0] mesh_in_credit;
  logic mesh_out_valid;
  logic [1:0] mesh_out_vc;
  logic [1:0] mesh_out_kind;
  logic [287:0] mesh_out_flit;
  logic [2:0] mesh_out_credit;

  // South
  logic alloc_valid;
  logic alloc_ready;
  logic [41:0] alloc_addr;
  logic [45:0] alloc_ctx;
  logic fill_valid;
  logic fill_beat;
  logic [1:0] fill_state;
  logic [255:0] fill_data;
  logic [45:0] fill_ctx;
  logic replay_valid;
  logic replay_ready;
  logic [3:0] replay_type;
  logic [41:0] replay_addr;
  logic [6:0] replay_requester;
  logic [9:0] replay_txn;
  logic [45:0] replay_ctx;

  // West
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  mshr dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_vc(mesh_in_vc),
    .mesh_in_kind(mesh_in_kind),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_vc(mesh_out_vc),
    .mesh_out_kind(mesh_out_kind),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_credit(mesh_out_credit),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_addr(alloc_addr),
    .alloc_ctx(alloc_ctx),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_state(fill_state),
    .fill_data(fill_data),
    .fill_ctx(fill_ctx),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_type(replay_type),
    .replay_addr(replay_addr),
    .replay_requester(replay_requester),
    .replay_txn(replay_txn),
    .replay_ctx(replay_ctx),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // Models of the outside
  bit checks_on;
  bit axi_quiet;

  mesh_router_model u_router (
    .clk(clk),
    .rst_n(router_rst_n),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_vc(mesh_in_vc),
    .mesh_in_kind(mesh_in_kind),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_vc(mesh_out_vc),
    .mesh_out_kind(mesh_out_kind),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_credit(mesh_out_credit)
  );

  l2_side_model u_l2 (
    .clk(clk),
    .rst_n(l2_rst_n),
    .checks_on(checks_on),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_addr(alloc_addr),
    .alloc_ctx(alloc_ctx),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_state(fill_state),
    .fill_data(fill_data),
    .fill_ctx(fill_ctx),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_type(replay_type),
    .replay_addr(replay_addr),
    .replay_requester(replay_requester),
    .replay_txn(replay_txn),
    .replay_ctx(replay_ctx)
  );

  axi_lite_master u_axi (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .checks_on(checks_on),
    .quiet_expected(axi_quiet),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  mshr_ref model;
  home_directory directory;

  // Run state
  string test_name;
  int seed;
  int cycle;
  int failures;
  int watchdog_cycles;
  int trace_from;
  int trace_to;
  bit model_on;
  int reset_fall_cycle;
  int reset_release_cycle;
  bit core_in_reset;
  int cfg_fall_cycle;
  int cfg_release_cycle;

  // Events on their way to stage M
  typedef struct packed {
    int sample;
    bit [1:0] vc;
    bit [1:0] kind;
    bit [287:0] flit;
  } seen_flit_t;

  typedef struct packed {
    int accepted;
    bit [41:0] addr;
    bit [45:0] ctx;
  } seen_miss_t;

  seen_flit_t forward_wait[$];
  seen_flit_t forward_register[$];
  seen_flit_t response_pipe[$];
  seen_miss_t alloc_pipe[$];
  int start_credits[3];
  int forward_credit_cycles[$];
  int first_accept_cycle;
  int response_credit_log[$];

  // Logs for the throughput windows and the directed checks
  int ingress_log[$];
  int egress_log[$];
  int fill_log[$];
  bit [1:0] last_fill_state[bit [41:0]];
  replay_t replay_log[$];
  int replay_log_cycle[$];
  bit fill_beat0_seen;
  bit [255:0] fill_beat0_data;
  int forwards_outstanding[bit [41:0]];
  int dup_hold[bit [41:0]];

  // Acceptance edge of each miss context and request flits by line, for the directed cases
  int accepted_at[bit [45:0]];
  int requests_to[bit [41:0]];

  initial begin
    cycle = 0;
    failures = 0;
    model_on = 0;
    checks_on = 0;
    axi_quiet = 1;
    core_in_reset = 1;
    reset_fall_cycle = 0;
    reset_release_cycle = 1 << 30;
    cfg_fall_cycle = 0;
    cfg_release_cycle = 1 << 30;
    fill_beat0_seen = 0;
    model = new(ENTRIES);
    directory = new;
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // Stage M for responses and forwards, A2 for misses, then the outputs
  always @(posedge clk) begin
    cycle++;
    if (cycle >= trace_from && cycle <= trace_to)
      trace_edge();
    check_reset_outputs();
    log_axi();
    if (model_on)
      monitor_edge();
    if (checks_on && !core_in_reset)
      check_unknowns();
    if (cycle % PROGRESS_EVERY == 0)
      $display("progress: cycle %0d, %0d requests, %0d replays, %0d fills, %0d flits in", cycle,
               model.requests_seen, model.replays_seen, model.tail_fills + model.ack_fills, ingress_log.size());
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
      finish_run();
    end
  end

  // Pin activity of one edge, for debugging a run
  function automatic void trace_edge();
    string text;
    text = $sformatf("trace %0d:", cycle);
    if (mesh_in_valid === 1'b1)
      text = {text, $sformatf(" in vc%0d k%0d op%0d txn %h addr %h", mesh_in_vc, mesh_in_kind, mesh_in_flit[287:286],
                              mesh_in_flit[271:262], mesh_in_flit[41:0])};
    if (mesh_in_credit !== 3'd0)
      text = {text, $sformatf(" credit %b", mesh_in_credit)};
    if (mesh_out_valid === 1'b1)
      text = {text, $sformatf(" out txn %h addr %h", mesh_out_flit[271:262], mesh_out_flit[41:0])};
    if (alloc_valid === 1'b1)
      text = {text, $sformatf(" alloc %h ready %b", alloc_addr, alloc_ready)};
    if (fill_valid === 1'b1)
      text = {text, $sformatf(" fill b%0d s%0d ctx %h", fill_beat, fill_state, fill_ctx)};
    if (replay_valid === 1'b1)
      text = {text, $sformatf(" replay t%0d addr %h ready %b", replay_type, replay_addr, replay_ready)};
    $display("%s", text);
  endfunction

  function automatic void check_unknowns();
    if ($isunknown({alloc_ready, fill_valid, replay_valid, mesh_out_valid, mesh_in_credit}))
      fail("a control output is unknown");
    if (fill_valid === 1'b1 && $isunknown({fill_beat, fill_state, fill_data, fill_ctx}))
      fail("fill outputs unknown while fill_valid");
    if (replay_valid === 1'b1 && $isunknown({replay_type, replay_addr, replay_requester, replay_txn, replay_ctx}))
      fail("replay outputs unknown while replay_valid");
    if (mesh_out_valid === 1'b1 && $isunknown({mesh_out_vc, mesh_out_kind, mesh_out_flit}))
      fail("request flit unknown while mesh_out_valid");
  endfunction

  // Edge a is reset_fall_cycle + 1 and edge p is reset_release_cycle + 1
  // The clk logic runs up to edge a+4, is in reset at edges a+5 to p+1 and runs again from edge r = p+2.
  function automatic bit core_held(int edge_number);
    return edge_number >= reset_fall_cycle + 6 && edge_number <= reset_release_cycle + 2;
  endfunction

  // South and north outputs low from edge a+5 to edge r
  function automatic void check_reset_outputs();
    int first;
    if (!checks_on)
      return;
    first = reset_fall_cycle + (test_mode ? 3 : 6);
    if (cycle >= first && cycle <= reset_release_cycle + (test_mode ? 1 : 3)) begin
      if (alloc_ready !== 1'b0 || fill_valid !== 1'b0 || replay_valid !== 1'b0 || mesh_out_valid !== 1'b0
          || mesh_in_credit !== 3'd0)
        fail($sformatf("south or north output high while the block is in reset (%b%b%b%b %b)", alloc_ready,
                       fill_valid, replay_valid, mesh_out_valid, mesh_in_credit));
    end

    // AXI4-Lite readies low at every cfg_clk edge from the one after the first that sees the synchronized rst_n
    // high, which is edge a+4 or a+5, to the first that sees it low again, which is edge p+2 or p+3
    if (!test_mode && cfg_clk === 1'b1 && cycle >= reset_fall_cycle + 5 && cycle <= reset_release_cycle + 4) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready high while the clk logic is in reset (aw %b w %b ar %b)", axi_awready,
                       axi_wready, axi_arready));
    end
  endfunction

  // AXI4-Lite transfers at cfg_clk edges, logged by clk edge for the reset cases
  int cfg_edge_parity;
  bit axi_log_on;
  int axi_write_taken[$];
  int axi_read_taken[$];
  int axi_write_answered[$];
  int axi_read_answered[$];

  function automatic void log_axi();
    if (cfg_clk !== 1'b1)
      return;
    cfg_edge_parity = cycle % 2;
    if (!axi_log_on)
      return;
    if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1)
      axi_write_taken.push_back(cycle);
    if (axi_arvalid && axi_arready === 1'b1)
      axi_read_taken.push_back(cycle);
    if (axi_bvalid === 1'b1 && axi_bready)
      axi_write_answered.push_back(cycle);
    if (axi_rvalid === 1'b1 && axi_rready)
      axi_read_answered.push_back(cycle);
  endfunction

  function automatic void monitor_edge();
    seen_flit_t f;
    seen_miss_t m;

    // Responses and bad VCs reach stage M two edges after the pins
    while (response_pipe.size() != 0 && response_pipe[0].sample + 3 <= cycle) begin
      f = response_pipe.pop_front();
      if (f.vc == VC_RESPONSE)
        model.response(cycle, f.sample, f.kind, f.flit);
      else
        model.bad_vc(cycle);
    end

    // A forward's credit is sampled one edge after it enters the forward register in front of stage M
    if (mesh_in_credit[1] === 1'b1) begin
      if (start_credits[1] > 0)
        start_credits[1]--;
      else if (forward_wait.size() == 0)
        fail("forward credit with no forward inside the block");
      else begin
        // The register is free again, so a forward that the model still holds has gone
        while (forward_register.size() != 0) begin
          f = forward_register.pop_front();
          model.forward_anyway(cycle, f.kind, f.flit);
        end
        f = forward_wait.pop_front();
        forward_credit_cycles.push_back(cycle - f.sample);
        if (forwards_outstanding.exists(f.flit[41:0]))
          forwards_outstanding[f.flit[41:0]]--;
        forward_register.push_back(f);
      end
    end
    if (mesh_in_credit[2] === 1'b1) begin
      if (start_credits[2] > 0)
        start_credits[2]--;
      else
        response_credit_log.push_back(cycle);
    end

    // A miss that allocates in stage A2 at this edge tightens its bank's append rule
    model.allocating_bank = -1;
    model.next_accepted = (alloc_pipe.size() > 1) ? alloc_pipe[1].accepted : 1 << 30;
    if (alloc_pipe.size() != 0 && alloc_pipe[0].accepted + 3 <= cycle
        && !model.refuses(alloc_pipe[0].addr, alloc_pipe[0].accepted, cycle))
      model.allocating_bank = alloc_pipe[0].addr[1:0];

    // The forward in the register goes once a record is there
    if (forward_register.size() != 0) begin
      f = forward_register[0];
      if (model.forward(cycle, f.kind, f.flit))
        void'(forward_register.pop_front());
    end

    // Misses reach A2 two edges after acceptance
    model.register_valid = forward_register.size() != 0;
    if (model.register_valid)
      model.register_addr = forward_register[0].flit[41:0];
    while (alloc_pipe.size() != 0 && alloc_pipe[0].accepted + 3 <= cycle) begin
      m = alloc_pipe.pop_front();
      model.next_accepted = (alloc_pipe.size() != 0) ? alloc_pipe[0].accepted : 1 << 30;
      model.miss(cycle, m.accepted, m.addr, m.ctx);
    end

    // Inputs sampled at this edge, north flits only while the clk logic runs
    if (mesh_in_valid === 1'b1 && (test_mode ? cycle > reset_release_cycle + 1 : !core_held(cycle))) begin
      f.sample = cycle;
      f.vc = mesh_in_vc;
      f.kind = mesh_in_kind;
      f.flit = mesh_in_flit;
      ingress_log.push_back(cycle);
      if (f.vc == VC_FORWARD)
        forward_wait.push_back(f);
      else
        response_pipe.push_back(f);
    end
    if (alloc_valid === 1'b1 && alloc_ready === 1'b1) begin
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      m.accepted = cycle;
      m.addr = alloc_addr;
      m.ctx = alloc_ctx;
      accepted_at[alloc_ctx] = cycle;
      alloc_pipe.push_back(m);
    end

    // Outputs sampled at this edge: requests, replays, then fills
    if (mesh_out_valid === 1'b1) begin
      answer_plan p;
      egress_log.push_back(cycle);
      model.request_out(cycle, mesh_out_flit);
      if (!requests_to.exists(mesh_out_flit[41:0]))
        requests_to[mesh_out_flit[41:0]] = 0;
      requests_to[mesh_out_flit[41:0]]++;
      p = directory.on_request(cycle, mesh_out_flit);
    end
    if (replay_valid === 1'b1 && replay_ready === 1'b1) begin
      replay_t r;
      r.kind = replay_type;
      r.addr = replay_addr;
      r.requester = replay_requester;
      r.txn = replay_txn;
      r.ctx = replay_ctx;
      replay_log.push_back(r);
      replay_log_cycle.push_back(cycle);
      model.replay_out(cycle, r);
      if (r.kind == REPLAY_RETRY && dup_hold.exists(r.addr)) begin
        dup_hold.delete(r.addr);
        directory.release_line(r.addr, cycle);
      end
    end
    if (fill_valid === 1'b1 && fill_beat === 1'b0) begin
      fill_beat0_seen = 1;
      fill_beat0_data = fill_data;
      fill_log.push_back(cycle);
    end
    else if (fill_valid === 1'b1 && fill_beat === 1'b1 && fill_beat0_seen) begin
      fill_beat0_seen = 0;
      model.last_ack_fill = null;
      model.fill_out(cycle, fill_state, fill_ctx, fill_beat0_data, fill_data);
      if (model.last_ack_fill != null)
        check_hold_back(model.last_ack_fill.complete_cycle, cycle - 1);
    end
    else
      fill_beat0_seen = 0;

    // Hand the directory's due flits to the router
    begin
      timed_flit_t due[$];
      directory.take_due(cycle, due);
      foreach (due[i])
        u_router.push(due[i].vc, due[i].kind, due[i].flit, 0);
    end
  endfunction

  // No response credit while an ack-completed fill is overdue, which is FILL_WAIT cycles after completion at the latest
  function automatic void check_hold_back(int complete, int beat0);
    int overdue;
    overdue = complete + ((model.fill_wait < 4) ? 2 : int'(model.fill_wait)) + 3;
    foreach (response_credit_log[i]) begin
      if (response_credit_log[i] > overdue && response_credit_log[i] <= beat0 - 4) begin
        fail($sformatf("response credit at edge %0d while an ack-completed fill (complete at %0d, beat 0 at %0d) was overdue",
                       response_credit_log[i], complete, beat0));
        break;
      end
    end
    while (response_credit_log.size() > 64)
      void'(response_credit_log.pop_front());
  endfunction

  // Power-on reset: both pins low, rst_n released first so that the generation starts at 0
  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    router_rst_n = 1'b0;
    l2_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    core_in_reset = 1;
    axi_quiet = 1;
    reset_fall_cycle = 0;
    reset_release_cycle = 1 << 30;
    repeat (12) @(negedge clk);
    checks_on = 1;
    u_router.checks_on = 1;
    release_core(0);
    repeat (3) @(negedge clk);
    cfg_rst_n = 1'b1;
    cfg_release_cycle = cycle;
    model.power_on(cycle);
    repeat (12) @(negedge clk);
    axi_quiet = 0;
    $display("power-on reset released at cycle %0d", reset_release_cycle);
    check_start_credits(0, 1);
  endtask

  // Start-up credits are sampled at edges r+5 to r+8, that is p+7 to p+10
  function automatic void check_start_credits(int router_delay, bit count_too);
    for (int v = 1; v < 3; v++) begin
      if (u_router.first_credit_cycle[v] != 8 - router_delay)
        fail($sformatf("start-up credit of VC %0d first sampled at edge p+%0d, expected p+7", v,
                       u_router.first_credit_cycle[v] + router_delay - 1));
      if (count_too && u_router.credits[v] != 4)
        fail($sformatf("router holds %0d credits of VC %0d after start-up, expected 4", u_router.credits[v], v));
    end
  endfunction

  // Release rst_n at a falling edge, with the router late by the given cycles
  task automatic release_core(int router_delay);
    rst_n = 1'b1;
    l2_rst_n = 1'b1;
    reset_release_cycle = cycle;
    forward_wait.delete();
    forward_register.delete();
    response_pipe.delete();
    alloc_pipe.delete();
    fill_beat0_seen = 0;
    start_credits[1] = 4;
    start_credits[2] = 4;
    first_accept_cycle = -1;
    model_on = 1;
    core_in_reset = 0;
    if (router_delay == 0)
      router_rst_n = 1'b1;
    else
      fork
        begin
          repeat (router_delay) @(negedge clk);
          router_rst_n = 1'b1;
        end
      join_none
  endtask

  // Pulse rst_n alone for the given cycles, at least 5
  task automatic core_reset(int cycles, int router_delay);
    if (cycles < 5)
      fail($sformatf("core_reset: a pulse of %0d cycles ends before the model stops at edge a+4", cycles));
    @(negedge clk);
    rst_n = 1'b0;
    router_rst_n = 1'b0;
    l2_rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_release_cycle = 1 << 30;
    core_in_reset = 1;

    // Follow the clk logic up to edge a+4, the last at which it runs
    // With test_mode the pin reaches the logic directly, so the model stops at once.
    model_on = !test_mode;
    repeat (5) @(negedge clk);
    model_on = 0;
    repeat (cycles - 5) @(negedge clk);
    if (cfg_rst_n)
      model.reset_alone(cycle);
    else
      model.power_on(cycle);
    directory_after_reset();
    release_core(router_delay);
    $display("rst_n released at cycle %0d, generation %0d", cycle, model.generation);
  endtask

  // Answers to misses of the old generation still come, and are dropped
  function automatic void directory_after_reset();
    foreach (forwards_outstanding[a])
      forwards_outstanding[a] = 0;
    foreach (dup_hold[a])
      directory.release_line(a, cycle);
    dup_hold.delete();
  endfunction

  function automatic void finish_run();
    int total;
    total = failures + model.failures + u_router.failures + u_l2.failures + u_axi.failures;
    if (model.tail_fills > 0)
      $display("FIGURE fill_latency_cycles %0d", model.max_fill_latency);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in run %s", total, test_name);
    $finish;
  endfunction

  `include "mshr_tb_steps.svh"
  `include "mshr_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    watchdog_cycles = 60000;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 1 << 30;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 200;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    router_rst_n = 1'b0;
    l2_rst_n = 1'b0;
    $display("run %s, seed %0d, clk period %0.3f ns, %0d entries a bank", test_name, seed, period_ns, ENTRIES);
    power_on_reset();
    run_test(test_name);
    finish_run();
  end

endmodule
