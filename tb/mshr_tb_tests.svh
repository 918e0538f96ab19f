// Runs of the testbench

  // Sustained workload with the throughput windows
  task automatic run_workload();
    bit [41:0] lines[$];
    int count;
    int start;
    int first;
    int waited;
    real rate;

    // Fill the request FIFO while the router holds VC 0, then release it
    $display("workload: egress window");
    directory.automatic_answers = 0;
    u_router.egress_stall = 1;
    count = 4 * ENTRIES - 4;
    if (count > 92)
      count = 92;
    for (int i = 0; i < count; i++) begin
      bit [41:0] addr;
      bit getm;
      addr = fresh_line(i % 4);
      getm = pick(0, 1);
      lines.push_back(addr);
      miss(addr, new_ctx(getm, getm && pick(0, 3) == 0, pick(0, 1)), 0);
    end
    waited = 0;
    while (egress_log.size() < 8 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    start = cycle;
    u_router.egress_stall = 0;
    waited = 0;
    while (egress_log.size() < count && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    rate = window_rate(egress_log, start, 64, first);
    $display("FIGURE egress_flits_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("egress window from cycle %0d carried %0.3f flits a cycle", first, rate));

    // Answer every line with back-to-back data, completing by the tail
    $display("workload: ingress and fill window");
    u_router.strict_order = 1;
    start = cycle;
    foreach (lines[i]) begin
      answer_plan p;
      if (!directory.plans.exists(lines[i])) begin
        fail($sformatf("no request seen for line %h", lines[i]));
        continue;
      end
      p = directory.plans[lines[i]];
      send_data(p.txn, p.exclusive, 0, p.epoch, 0);
    end
    directory.clear();
    wait_quiet("workload windows", 2000);
    rate = window_rate(ingress_log, start, 64, first);
    $display("FIGURE ingress_flits_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("ingress window from cycle %0d carried %0.3f flits a cycle", first, rate));
    rate = window_rate(fill_log, start, 64, first);
    $display("FIGURE fill_lines_per_cycle %0.3f", rate);
    if (rate < 0.5)
      fail($sformatf("fill window from cycle %0d carried %0.3f lines a cycle", first, rate));
    check_idle("workload after windows");

    // Random traffic
    $display("workload: random traffic");
    random_traffic(5000, 45, 30, 4);
    check_idle("workload end");
  endtask

  // Every register, reset values, write-to-clear and SLVERR
  task automatic run_registers();
    bit [31:0] data;
    bit [1:0] resp;
    bit [41:0] addr;
    bit [9:0] txn;

    $display("registers: reset values");
    for (int a = 0; a <= 'h20; a += 4)
      check_register(12'(a), "reset value");

    // CONFIG fields and the request header they build
    $display("registers: CONFIG");
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    check_register(REG_CONFIG, "CONFIG all ones");
    reg_write(REG_CONFIG, 32'h2A15_4C33);
    check_register(REG_CONFIG, "CONFIG pattern");
    for (int i = 0; i < 8; i++) begin
      addr = fresh_line(i % 4);
      miss(addr, new_ctx(i[0], i[1], i[2]), 0);
    end
    wait_quiet("requests with CONFIG", 500);
    reg_write(REG_CONFIG, 32'h0C00_0000);
    check_register(REG_CONFIG, "FILL_WAIT 12");

    // Read-only registers ignore writes; bits [1:0] of the address are ignored
    $display("registers: read-only and address bits");
    reg_write(REG_ID, 32'h1234_5678);
    check_register(REG_ID, "ID after write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_register(REG_STATUS, "STATUS after write");
    reg_write(REG_FREE01, 32'h0);
    check_register(REG_FREE01, "FREE01 after write");
    reg_write(REG_FREE23, 32'h0);
    check_register(REG_FREE23, "FREE23 after write");
    u_axi.read(REG_ID | 12'd3, data, resp);
    if (data !== ID_VALUE || resp !== 2'd0)
      fail($sformatf("ID at address 0x003 reads %h resp %0d", data, resp));

    // Unmapped addresses
    $display("registers: unmapped addresses");
    for (int k = 0; k < 5; k++) begin
      bit [11:0] a;
      a = (k == 0) ? 12'h024 : (k == 1) ? 12'h040 : (k == 2) ? 12'h100 : (k == 3) ? 12'h800 : 12'hFFC;
      u_axi.read(a, data, resp);
      if (resp !== 2'd2 || data !== 32'd0)
        fail($sformatf("read of unmapped %h gave resp %0d data %h", a, resp, data));
      u_axi.write(a, 32'hFFFF_FFFF, resp);
      if (resp !== 2'd2)
        fail($sformatf("write to unmapped %h gave resp %0d", a, resp));
    end
    check_register(REG_CONFIG, "CONFIG after unmapped writes");

    // Counters count, saturate nowhere near here, and clear on write
    $display("registers: counters");
    addr = fresh_line(1);
    miss(addr, new_ctx(0, 0, 0), 0);
    miss(addr, new_ctx(1, 0, 0), 0);
    wait_request(addr, txn);
    send_forward(OP_FWDGETS, addr, 0, 0);
    send(2'd3, KIND_SINGLE, ack_flit(txn, '0), 0);
    send_ack({txn[9:7] + 3'd1, txn[6:0]}, 0);
    send_data(txn, 0, 0, 0, 0);
    wait_quiet("counter events", 500);
    check_counters("counters set");
    reg_write(REG_DROPPED, 32'h0);
    check_counters("DROPPED cleared");
    reg_write(REG_ERRORS, 32'h5);
    check_counters("ERRORS cleared");
    reg_write(REG_RETRIES, 32'hFFFF_FFFF);
    check_counters("RETRIES cleared");
    reg_write(REG_REFUSED, 32'h1);
    check_counters("REFUSED cleared");
    check_idle("registers end");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "registers": run_registers();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask
