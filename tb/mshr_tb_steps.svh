// Testbench steps shared by the runs

  int line_counter = 0;
  int ctx_counter = 0;
  bit traffic_stop = 0;
  int fwdm_sent[bit [41:0]];
  int last_live_forward = 0;

  function automatic int pick(int low, int high);
    return $urandom_range(high, low);
  endfunction

  // Fresh line of a bank; miss lines have bits [41:40] = 0
  function automatic bit [41:0] fresh_line(int bank);
    bit [41:0] addr;
    line_counter++;
    addr = {2'b00, 14'($urandom), 24'(line_counter), 2'(bank)};
    return addr;
  endfunction

  // Lines that only forwards name have bits [41:40] = 3
  function automatic bit [41:0] forward_line(int bank, int number);
    return {2'b11, 14'h2A5, 24'(number), 2'(bank)};
  endfunction

  // Allocation context with a unique private field
  function automatic bit [45:0] new_ctx(bit getm, bit owned, bit epoch);
    bit [45:0] ctx;
    ctx_counter++;
    ctx[45:20] = {6'($urandom), 20'(ctx_counter)};
    ctx[19:10] = 10'($urandom);
    ctx[9:3] = 7'($urandom);
    ctx[2] = epoch;
    ctx[1] = owned;
    ctx[0] = getm;
    return ctx;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void miss(bit [41:0] addr, bit [45:0] ctx, int delay);
    u_l2.push(addr, ctx, delay);
  endfunction

  function automatic void send(bit [1:0] vc, bit [1:0] kind, flit_t flit, int delay);
    if (vc == VC_FORWARD) begin
      if (!forwards_outstanding.exists(flit[41:0]))
        forwards_outstanding[flit[41:0]] = 0;
      forwards_outstanding[flit[41:0]]++;
    end
    u_router.push(vc, kind, flit, delay);
  endfunction

  // Send at an absolute cycle (the flit is sampled at the edge after it)
  function automatic void send_at(int at, bit [1:0] vc, bit [1:0] kind, flit_t flit);
    send(vc, kind, flit, at - cycle);
  endfunction

  function automatic flit_t some_forward(bit [1:0] opcode, bit [41:0] addr, bit epoch);
    return forward_flit(opcode, addr, 7'($urandom), 10'($urandom), epoch, 7'($urandom));
  endfunction

  function automatic void send_forward(bit [1:0] opcode, bit [41:0] addr, bit epoch, int delay, int acks = 0);
    send(VC_FORWARD, KIND_SINGLE, forward_flit(opcode, addr, 7'($urandom), 10'($urandom), epoch, 7'($urandom), 6'(acks)),
         delay);
  endfunction

  function automatic void send_data(bit [9:0] txn, bit exclusive, int acks, bit epoch, int delay);
    bit [255:0] beat0;
    bit [255:0] beat1;
    beat0 = home_directory::random_beat();
    beat1 = home_directory::random_beat();
    send(VC_RESPONSE, KIND_HEAD, data_flit(exclusive, txn, 6'(acks), epoch, beat0), delay);
    send(VC_RESPONSE, KIND_TAIL, data_flit(exclusive, txn, 6'(acks), epoch, beat1), 0);
  endfunction

  function automatic void send_head(bit [9:0] txn, bit exclusive, int acks, bit epoch, int delay);
    send(VC_RESPONSE, KIND_HEAD, data_flit(exclusive, txn, 6'(acks), epoch, home_directory::random_beat()), delay);
  endfunction

  function automatic void send_tail(bit [9:0] txn, bit exclusive, int acks, bit epoch, int delay);
    send(VC_RESPONSE, KIND_TAIL, data_flit(exclusive, txn, 6'(acks), epoch, home_directory::random_beat()), delay);
  endfunction

  function automatic void send_ack(bit [9:0] txn, int delay);
    send(VC_RESPONSE, KIND_SINGLE, ack_flit(txn, home_directory::random_beat()), delay);
  endfunction

  // Allocate a line and wait for its request
  task automatic open_line(int bank, bit getm, bit owned, bit epoch, output bit [41:0] addr, output bit [9:0] txn);
    bit automatic_before;
    automatic_before = directory.automatic_answers;
    directory.automatic_answers = 0;
    addr = fresh_line(bank);
    miss(addr, new_ctx(getm, owned, epoch), 0);
    wait_request(addr, txn);
    directory.automatic_answers = automatic_before;
    directory.plans.delete(addr);
  endtask

  // Transaction ID that the block gave a line's request
  task automatic wait_request(bit [41:0] addr, output bit [9:0] txn);
    int waited;
    waited = 0;
    txn = '0;
    while (!directory.plans.exists(addr) && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    if (!directory.plans.exists(addr))
      fail($sformatf("no request for line %h", addr));
    else
      txn = directory.plans[addr].txn;
  endtask

  function automatic bit block_busy();
    if (u_router.backlog() != 0 || u_l2.backlog() != 0 || directory.pending() != 0)
      return 1;
    if (forward_wait.size() != 0 || forward_register.size() != 0 || response_pipe.size() != 0 || alloc_pipe.size() != 0)
      return 1;
    return model.outstanding() != 0;
  endfunction

  // Wait until nothing moves; the model must then have seen every output it expects
  task automatic wait_quiet(string where, int limit);
    int waited;
    int still;
    waited = 0;
    still = 0;
    while (still < 16 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (block_busy())
        still = 0;
      else begin
        still++;
        if (still == 8 && alloc_ready !== 1'b1 && !core_in_reset)
          fail($sformatf("%s: alloc_ready low while the block is quiet", where));
      end
    end
    if (still < 16) begin
      fail($sformatf("%s: block not quiet after %0d cycles (%0d requests, %0d retries, %0d replays, %0d fills awaited, %0d forwards inside)",
                     where, limit, model.pending_request.size(), model.retry_expect.size(),
                     model.replay_expect.size(), model.fill_expect.size(), forward_wait.size()));
      model.report_left(cycle);
      model.resync();
    end
  endtask

  // Wait until every miss offered has its outcome, answers held or not
  task automatic wait_requests(string where, int limit);
    int waited;
    waited = 0;
    while ((u_l2.backlog() != 0 || alloc_pipe.size() != 0 || model.pending_request.size() != 0
            || model.retry_expect.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: misses without an outcome after %0d cycles", where, limit));
    wait_cycles(4);
  endtask

  // Registers
  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp !== 2'd0)
      fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [1:0] resp;
    u_axi.write(addr, data, resp);
    if (resp !== 2'd0)
      fail($sformatf("write to %h answered %0d", addr, resp));
    void'(model.write_register(addr, data));
  endtask

  task automatic check_register(bit [11:0] addr, string where);
    bit [31:0] data;
    bit [31:0] expected;
    reg_read(addr, data);
    void'(model.read_value(addr, expected));
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, addr, data, expected));
  endtask

  task automatic check_counters(string where);
    check_register(REG_DROPPED, where);
    check_register(REG_ERRORS, where);
    check_register(REG_RETRIES, where);
    check_register(REG_REFUSED, where);
  endtask

  // Idle invariant: no live entry, 128 free records a bank, every credit home
  task automatic check_idle(string where);
    wait_quiet(where, 3000);
    if (!model.idle())
      fail($sformatf("%s: model not idle", where));
    for (int v = 1; v < 3; v++)
      if (u_router.credits[v] != 4)
        fail($sformatf("%s: router holds %0d credits of VC %0d, expected 4", where, u_router.credits[v], v));
    check_register(REG_STATUS, where);
    check_register(REG_FREE01, where);
    check_register(REG_FREE23, where);
    check_counters(where);
    $display("%s: idle, free records %0d %0d %0d %0d, dropped %0d, errors %0d, retries %0d, refused %0d", where,
             model.free_records(0), model.free_records(1), model.free_records(2), model.free_records(3),
             model.dropped, model.errors, model.retries, model.refused);
  endtask

  // Count log entries in a window of cycles that starts at the first entry at or after start
  function automatic real window_rate(ref int log[$], input int start, input int length, output int first);
    int count;
    first = -1;
    count = 0;
    foreach (log[i]) begin
      if (first < 0 && log[i] >= start)
        first = log[i];
      if (first >= 0 && log[i] < first + length)
        count++;
    end
    return real'(count) / real'(length);
  endfunction

  // Replay types seen for a line since a cycle
  function automatic string replays_of(bit [41:0] addr, int since);
    string text;
    text = "";
    foreach (replay_log[i])
      if (replay_log[i].addr == addr && replay_log_cycle[i] >= since)
        text = {text, $sformatf("%0d", replay_log[i].kind)};
    return text;
  endfunction

  // Edge at which a line's first replay of a type since a cycle transferred, or -1
  function automatic int replayed_at(bit [41:0] addr, int since, bit [3:0] kind);
    foreach (replay_log[i])
      if (replay_log[i].addr == addr && replay_log_cycle[i] >= since && replay_log[i].kind == kind)
        return replay_log_cycle[i];
    return -1;
  endfunction

  // Replay types in ascending order, for items whose order is free
  function automatic string sorted_types(string types);
    string text;
    text = "";
    for (byte digit = "0"; digit <= "9"; digit++)
      foreach (types[i])
        if (types[i] == digit)
          text = {text, string'(digit)};
    return text;
  endfunction

  function automatic int request_count(bit [41:0] addr);
    return requests_to.exists(addr) ? requests_to[addr] : 0;
  endfunction

  function automatic void expect_replays(bit [41:0] addr, int since, string expected, string where);
    string seen;
    seen = replays_of(addr, since);
    if (seen != expected)
      fail($sformatf("%s: line %h replayed types %s, expected %s", where, addr, seen, expected));
  endfunction

  function automatic void expect_fill_state(bit [41:0] addr, bit [1:0] state, string where);
    if (!model.filled_state.exists(addr))
      fail($sformatf("%s: line %h never filled", where, addr));
    else if (model.filled_state[addr] != state)
      fail($sformatf("%s: line %h filled with state %0d, expected %0d", where, addr, model.filled_state[addr], state));
  endfunction

  // A random live line whose request has left; returns 0 when there is none
  function automatic bit pick_live(output bit [41:0] addr, input int want_state);
    int count;
    int choice;
    bit [41:0] candidates[$];
    foreach (model.live[a])
      if (model.live[a].index >= 0 && (want_state < 0 || model.live[a].state == want_state))
        candidates.push_back(a);
    count = candidates.size();
    if (count == 0)
      return 0;
    choice = pick(0, count - 1);
    addr = candidates[choice];
    return 1;
  endfunction

  function automatic int busy_in_bank(int bank);
    int count;
    count = model.live_count[bank] + u_l2.backlog() + alloc_pipe.size();
    return count;
  endfunction

  // One random miss of the workload
  function automatic void random_miss();
    int bank;
    int choice;
    bit [41:0] addr;
    bit getm;
    bank = pick(0, 3);
    if (busy_in_bank(bank) + 3 >= ENTRIES)
      return;
    getm = pick(0, 1);
    choice = pick(0, 99);
    if (choice < 70) begin
      miss(fresh_line(bank), new_ctx(getm, getm && pick(0, 2) == 0, pick(0, 1)), pick(0, 2));
    end
    else if (choice < 78) begin
      addr = fresh_line(bank);
      miss(addr, new_ctx(getm, 0, pick(0, 1)), 0);
      miss(addr, new_ctx(pick(0, 1), 0, pick(0, 1)), 0);
    end
    else if (choice < 88) begin
      if (pick_live(addr, ST_WAIT) && !dup_hold.exists(addr) && directory.hold_line(addr, cycle)) begin
        dup_hold[addr] = cycle;
        miss(addr, new_ctx(getm, 0, pick(0, 1)), 0);
      end
    end
    else if (model.freed_lines.size() != 0) begin
      addr = model.freed_lines[0];
      if (model.freed_at[addr] + 40 < cycle) begin
        void'(model.freed_lines.pop_front());
        if (model.line_state(addr) == ST_FREE && !model.replay_pending(addr)
            && (!forwards_outstanding.exists(addr) || forwards_outstanding[addr] == 0))
          miss(addr, new_ctx(getm, getm && pick(0, 1) == 0, pick(0, 1)), 0);
      end
    end
  endfunction

  // One random forward of the workload
  function automatic void random_forward();
    bit [41:0] addr;
    bit [1:0] opcode;
    bit epoch;
    opcode = 2'(pick(0, 2));
    epoch = pick(0, 1);
    if (pick(0, 99) < 55 && u_l2.ready_low_until + 40 < cycle && pick_live(addr, -1)) begin
      last_live_forward = cycle;
      if (model.live[addr].ctx[1] && pick(0, 1) == 0)
        epoch = model.live[addr].ctx[2];

      // After a FwdGetM the node no longer owns the line, so an entry sees at most one
      if (opcode == OP_FWDGETM) begin
        if (fwdm_sent.exists(addr) && fwdm_sent[addr] == model.live[addr].accept_cycle)
          opcode = OP_FWDGETS;
        else
          fwdm_sent[addr] = model.live[addr].accept_cycle;
      end
      send_forward(opcode, addr, epoch, pick(0, 2), pick(0, 63));
    end
    else
      send_forward(opcode, forward_line(pick(0, 3), pick(0, 15)), epoch, pick(0, 2), pick(0, 63));
  endfunction


  // Random traffic for a number of cycles, or until traffic_stop
  task automatic random_traffic(int cycles, int miss_percent, int forward_percent, int hold_permille);
    u_router.strict_order = 0;
    directory.automatic_answers = 1;
    traffic_stop = 0;
    for (int i = 0; i < cycles && !traffic_stop; i++) begin
      @(negedge clk);
      if (pick(0, 99) < miss_percent && u_l2.backlog() < 3)
        random_miss();
      if (pick(0, 99) < forward_percent && u_router.backlog() < 6)
        random_forward();
      // A forward that waits for a full replay queue reaches stage M late, so holds avoid forwards to live lines
      if (pick(0, 999) < hold_permille && last_live_forward + 30 < cycle)
        u_l2.hold_replay(pick(5, 40));
    end
  endtask
