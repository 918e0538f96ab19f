// Runs of the testbench

  // Sustained workload with the throughput windows
  task automatic run_workload();
    bit [41:0] lines[$];
    int count;
    int start;
    int first;
    int waited;
    real rate;

    // One miss per entry back to back; requests leave one a cycle from the first
    $display("workload: egress window");
    directory.automatic_answers = 0;
    count = 4 * ENTRIES;
    start = cycle;
    for (int i = 0; i < count; i++) begin
      bit [41:0] addr;
      bit getm;
      addr = fresh_line(i % 4);
      getm = pick(0, 1);
      lines.push_back(addr);
      miss(addr, new_ctx(getm, getm && pick(0, 3) == 0, pick(0, 1)), 0);
    end
    wait_requests("workload requests", 1000);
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

  // Data beats, acks and forwards to one line in every order, the Inv cases and the epoch rule
  task automatic run_ordering();
    bit [41:0] a;
    bit [9:0] t;
    int base;
    int since;

    u_router.strict_order = 1;
    u_l2.ready_percent = 100;

    // Acks before, between and after the data, back to back and spaced
    $display("case data_acks_orders");
    for (int order = 0; order < 6; order++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        open_line(order % 4, order[0], 0, 0, a, t);
        base = cycle + 2;
        case (order)
          0: begin
            send_at(base, VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
            send_at(base + 1 + spacing, VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
            send_at(base + 2 + 2 * spacing, VC_RESPONSE, KIND_HEAD, data_flit(1, t, 6'd2, 1, home_directory::random_beat()));
            send_at(base + 3 + 2 * spacing, VC_RESPONSE, KIND_TAIL, data_flit(1, t, 6'd2, 1, home_directory::random_beat()));
          end
          1: begin
            send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd2, 0, home_directory::random_beat()));
            send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd2, 0, home_directory::random_beat()));
            send_at(base + 2 + spacing, VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
            send_at(base + 3 + 2 * spacing, VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
          end
          2: begin
            send_at(base, VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
            send_at(base + 1 + spacing, VC_RESPONSE, KIND_HEAD, data_flit(1, t, 6'd2, 0, home_directory::random_beat()));
            send_at(base + 2 + spacing, VC_RESPONSE, KIND_TAIL, data_flit(1, t, 6'd2, 0, home_directory::random_beat()));
            send_at(base + 3 + 2 * spacing, VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
          end
          3: begin
            send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 1, home_directory::random_beat()));
            send_at(base + 1 + spacing, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 1, home_directory::random_beat()));
          end
          4: begin
            for (int k = 0; k < 5; k++)
              send_at(base + k * (spacing + 1), VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
            send_at(base + 5 * (spacing + 1), VC_RESPONSE, KIND_HEAD, data_flit(1, t, 6'd5, 1, home_directory::random_beat()));
            send_at(base + 5 * (spacing + 1) + 1, VC_RESPONSE, KIND_TAIL, data_flit(1, t, 6'd5, 1, home_directory::random_beat()));
          end
          5: begin
            send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd63, 0, home_directory::random_beat()));
            send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd63, 0, home_directory::random_beat()));
            for (int k = 0; k < 63; k++)
              send_at(base + 2 + k * (spacing % 2 + 1), VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
          end
        endcase
        wait_quiet("data_acks_orders", 500);
      end
    end

    // Two lines of one bank answered back to back, flits interleaved where the link allows
    $display("case two_lines_back_to_back");
    for (int bank = 0; bank < 4; bank++) begin
      bit [41:0] b;
      bit [9:0] u;
      open_line(bank, 0, 0, 0, a, t);
      open_line(bank, 1, 0, 0, b, u);
      base = cycle + 2;
      send_at(base, VC_RESPONSE, KIND_SINGLE, ack_flit(u, '0));
      send_at(base + 1, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 2, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 3, VC_RESPONSE, KIND_HEAD, data_flit(1, u, 6'd1, 1, home_directory::random_beat()));
      send_at(base + 4, VC_RESPONSE, KIND_TAIL, data_flit(1, u, 6'd1, 1, home_directory::random_beat()));
      wait_quiet("two_lines_back_to_back", 500);
    end

    // Forwards against the completing flit, in each order, with no gap and with gaps
    $display("case forward_and_completion");
    for (int order = 0; order < 4; order++) begin
      for (int opcode = 0; opcode < 3; opcode++) begin
        for (int spacing = 0; spacing < 2; spacing++) begin
          flit_t fwd;
          open_line(opcode, 0, 0, 0, a, t);
          since = cycle;
          fwd = some_forward(2'(opcode), a, 1);
          base = cycle + 2;
          case (order)
            0: begin
              send_at(base, VC_FORWARD, KIND_SINGLE, fwd);
              send_at(base + 1 + spacing, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
              send_at(base + 2 + spacing, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
            end
            1: begin
              send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
              send_at(base + 1 + spacing, VC_FORWARD, KIND_SINGLE, fwd);
              send_at(base + 2 + spacing, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
            end
            2: begin
              send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
              send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
              send_at(base + 2 + spacing, VC_FORWARD, KIND_SINGLE, fwd);
            end
            3: begin
              send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd1, 0, home_directory::random_beat()));
              send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd1, 0, home_directory::random_beat()));
              send_at(base + 2 + spacing, VC_FORWARD, KIND_SINGLE, fwd);
              send_at(base + 3 + spacing, VC_RESPONSE, KIND_SINGLE, ack_flit(t, '0));
            end
          endcase
          wait_quiet("forward_and_completion", 500);
          if (opcode == 2 && (order == 0 || order == 1 || order == 3))
            expect_fill_state(a, FILL_USE_ONCE, "Inv before completion of a GetS");
          else
            expect_fill_state(a, FILL_SHARED, "forward around completion");
        end
      end
    end

    // An Inv against each entry state
    $display("case inv_no_entry");
    since = cycle;
    a = forward_line(1, 1);
    send_forward(OP_INV, a, 0, 2);
    wait_quiet("inv_no_entry", 200);
    expect_replays(a, since, "2", "inv_no_entry");

    $display("case inv_wait_gets");
    open_line(2, 0, 0, 0, a, t);
    since = cycle;
    send_forward(OP_INV, a, 0, 2);
    send_data(t, 0, 0, 1, 4);
    wait_quiet("inv_wait_gets", 200);
    expect_fill_state(a, FILL_USE_ONCE, "inv_wait_gets");
    expect_replays(a, since, "2", "inv_wait_gets");

    $display("case inv_wait_gets_datae_in");
    open_line(3, 0, 0, 0, a, t);
    send_head(t, 1, 1, 0, 2);
    send_forward(OP_INV, a, 0, 3);
    send_tail(t, 1, 1, 0, 4);
    send_ack(t, 6);
    wait_quiet("inv_wait_gets_datae_in", 200);
    expect_fill_state(a, FILL_EXCLUSIVE, "inv_wait_gets_datae_in");

    $display("case inv_wait_gets_datae_later");
    open_line(0, 0, 0, 0, a, t);
    send_forward(OP_INV, a, 0, 2);
    send_data(t, 1, 0, 1, 5);
    wait_quiet("inv_wait_gets_datae_later", 200);
    expect_fill_state(a, FILL_EXCLUSIVE, "inv_wait_gets_datae_later");

    $display("case inv_wait_getm");
    open_line(1, 1, 0, 0, a, t);
    send_forward(OP_INV, a, 0, 2);
    send_data(t, 0, 0, 0, 5);
    wait_quiet("inv_wait_getm", 200);
    expect_fill_state(a, FILL_SHARED, "inv_wait_getm");

    $display("case inv_fill_and_drain");
    for (int gap = 0; gap < 8; gap++) begin
      open_line(gap % 4, 0, 0, 0, a, t);
      since = cycle;
      base = cycle + 2;
      send_at(base, VC_FORWARD, KIND_SINGLE, some_forward(OP_FWDGETM, a, 0));
      send_at(base + 1, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 2, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 3 + gap, VC_FORWARD, KIND_SINGLE, some_forward(OP_INV, a, 0));
      send_at(base + 4 + gap, VC_FORWARD, KIND_SINGLE, some_forward(OP_FWDGETS, a, 0));
      wait_quiet("inv_fill_and_drain", 200);
      expect_replays(a, since, "120", "inv_fill_and_drain");
      expect_fill_state(a, FILL_SHARED, "inv_fill_and_drain");
    end

    // Ownership epoch of an owned upgrade
    $display("case epoch_rule");
    for (int held = 0; held < 2; held++) begin
      open_line(held + 1, 1, 1, held[0], a, t);
      since = cycle;
      send_forward(OP_FWDGETS, a, held[0], 2);
      send_forward(OP_FWDGETM, a, !held[0], 3);
      send_forward(OP_FWDGETM, a, held[0], 4);
      send_data(t, 1, 0, !held[0], 6);
      send_forward(OP_FWDGETS, a, held[0], 9);
      wait_quiet("epoch_rule", 200);
      expect_replays(a, since, "0110", "epoch_rule");
      expect_fill_state(a, FILL_EXCLUSIVE, "epoch_rule");
    end
    $display("case epoch_not_owned");
    open_line(3, 1, 0, 1, a, t);
    since = cycle;
    send_forward(OP_FWDGETS, a, 1, 2);
    send_data(t, 1, 0, 0, 4);
    wait_quiet("epoch_not_owned", 200);
    expect_replays(a, since, "0", "epoch_not_owned");

    // Forward fields on the replay port: the epoch and a FwdGetM's ack count
    $display("case forward_fields");
    open_line(1, 1, 0, 1, a, t);
    since = cycle;
    send_forward(OP_FWDGETM, a, 1, 2, 37);
    send_forward(OP_FWDGETS, forward_line(2, 3), 1, 3);
    send_forward(OP_FWDGETM, forward_line(3, 3), 0, 4, 63);
    send_forward(OP_INV, forward_line(0, 3), 1, 5);
    send_data(t, 1, 0, 0, 8);
    wait_quiet("forward_fields", 200);
    expect_replays(a, since, "1", "forward_fields");

    // In every bank and for both epochs, a FwdGetM for the held ownership clears the owned flag and later forwards are appended
    $display("case owned_cleared");
    for (int k = 0; k < 8; k++) begin
      bit held;
      held = k >= 4;
      open_line(k % 4, 1, 1, held, a, t);
      since = cycle;
      send_forward(OP_FWDGETM, a, held, 2, 3);
      send_forward(OP_FWDGETS, a, held, 3);
      send_forward(OP_INV, a, held, 4);
      send_data(t, 1, 0, !held, 7);
      wait_quiet("owned_cleared", 200);
      expect_replays(a, since, "120", "owned_cleared");
    end

    epoch_every_entry();

    // Every entry of every bank in six rounds, so that each takes both opcodes, both epochs and the Inv and epoch rules
    // In the last two rounds each owned entry first takes a FwdGetM for its held ownership and gives it away.
    $display("case entry_sweep");
    for (int round = 0; round < 6; round++) begin
      bit [41:0] lines[$];
      bit [9:0] txns[$];
      bit disown;
      disown = round >= 4;
      directory.automatic_answers = 0;
      for (int k = 0; k < 4 * ENTRIES; k++) begin
        bit getm;
        getm = round[0] ^ k[2];
        a = fresh_line(k % 4);
        lines.push_back(a);
        miss(a, new_ctx(getm, getm, round[1] ^ k[3]), 0);
      end
      wait_requests("entry_sweep requests", 600);
      foreach (lines[i]) begin
        bit [45:0] ctx;
        if (!directory.plans.exists(lines[i]) || !model.live.exists(lines[i]))
          continue;
        t = directory.plans[lines[i]].txn;
        ctx = model.live[lines[i]].ctx;
        send_forward(disown ? OP_FWDGETM : OP_FWDGETS, lines[i], ctx[2], 0);
        send_forward(OP_INV, lines[i], 0, 0);
        send_forward(disown ? OP_FWDGETS : OP_FWDGETM, lines[i], disown ? ctx[2] : !ctx[2], 0);
        send_data(t, i[4] & ctx[0], (i % 3 == 0) ? 1 : 0, i[3], 0);
        if (i % 3 == 0)
          send_ack(t, 0);
      end
      directory.clear();
      directory.automatic_answers = 1;
      wait_quiet("entry_sweep", 1500);
    end

    // Several chains of one bank wait for the replay port, then drain in fill order
    $display("case drain_order");
    for (int bank = 0; bank < 4; bank++) begin
      bit [41:0] lines[$];
      bit [9:0] txns[$];
      lines.delete();
      txns.delete();
      for (int k = 0; k < 6; k++) begin
        open_line(bank, k[0], 0, 0, a, t);
        lines.push_back(a);
        txns.push_back(t);
        send_forward(OP_FWDGETS, a, 0, 1);
        send_forward(OP_FWDGETM, a, 1, 2, k);
      end
      wait_cycles(12);
      u_l2.hold_replay(80);
      foreach (lines[i])
        send_data(txns[5 - i], i[0], 0, 0, 0);
      wait_cycles(30);
      send_forward(OP_INV, lines[2], 0, 0);
      send_forward(OP_FWDGETS, forward_line(bank, 9), 0, 0);
      u_l2.ready_percent = 50;
      wait_quiet("drain_order", 600);
      u_l2.ready_percent = 100;
    end

    // A forward in the cycle that the last record of a chain is accepted, and while it waits on replay_ready
    $display("case r2_accept_append");
    for (int offset = -6; offset <= 4; offset++) begin
      int release_at;
      open_line((offset + 8) % 4, 0, 0, 0, a, t);
      since = cycle;
      send_forward(OP_FWDGETS, a, 0, 1);
      wait_cycles(8);
      u_l2.hold_replay(40);
      send_data(t, 0, 0, 0, 1);
      wait_cycles(20);
      release_at = cycle + 10;
      u_l2.ready_low_until = release_at;
      send_at(release_at + offset, VC_FORWARD, KIND_SINGLE, some_forward(OP_FWDGETM, a, 0));
      send_at(release_at + offset + 1, VC_FORWARD, KIND_SINGLE, some_forward(OP_INV, a, 0));
      wait_quiet("r2_accept_append", 300);
      expect_replays(a, since, "012", "r2_accept_append");
    end

    // The bank hands the last record to the port soon after the fill; sweep a forward across that cycle
    $display("case r2_take_append");
    for (int offset = 0; offset <= 10; offset++) begin
      open_line(offset % 4, 1, 0, 0, a, t);
      since = cycle;
      send_forward(OP_FWDGETS, a, 1, 1);
      wait_cycles(8);
      base = cycle + 2;
      send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(1, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(1, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 2 + offset, VC_FORWARD, KIND_SINGLE, some_forward(OP_INV, a, 0));
      wait_quiet("r2_take_append", 300);
      expect_replays(a, since, "02", "r2_take_append");
    end

    $display("case r2_empty_chain");
    for (int offset = 0; offset <= 9; offset++) begin
      open_line(offset % 4, 0, 0, 0, a, t);
      since = cycle;
      base = cycle + 2;
      send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 2 + offset, VC_FORWARD, KIND_SINGLE, some_forward(OP_FWDGETS, a, 0));
      wait_quiet("r2_empty_chain", 300);
      expect_replays(a, since, "0", "r2_empty_chain");
    end

    $display("case r2_wait_ready");
    open_line(2, 1, 0, 0, a, t);
    since = cycle;
    send_forward(OP_FWDGETS, a, 0, 1);
    send_forward(OP_FWDGETM, a, 0, 2);
    wait_cycles(6);
    u_l2.hold_replay(60);
    send_data(t, 1, 0, 0, 1);
    wait_cycles(25);
    send_forward(OP_FWDGETS, a, 0, 0);
    send_forward(OP_INV, a, 0, 3);
    send_forward(OP_FWDGETM, a, 0, 9);
    wait_quiet("r2_wait_ready", 300);
    expect_replays(a, since, "01021", "r2_wait_ready");

    // Forwards queued in one bank ahead of a drain, while replay_ready is low, then the port opens for good
    // They stand one behind the other before the chain in the bank's replay order, and nothing else offers a replay,
    // so they transfer at consecutive edges and the chain's record after the last of them.
    $display("case queued_forwards_back_to_back");
    for (int depth = 1; depth <= 6; depth++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int edges[$];
        int chain_at;
        open_line(bank, 0, 0, 0, a, t);
        since = cycle;
        send_forward(OP_FWDGETS, a, 0, 1);
        wait_cycles(8);
        u_l2.hold_replay(60);
        for (int k = 0; k < depth; k++)
          send_forward(OP_INV, forward_line(bank, 40 + k), 0, k);
        send_data(t, 0, 0, 0, depth + 8);
        wait_quiet("queued_forwards_back_to_back", 300);
        expect_replays(a, since, "0", "queued_forwards_back_to_back");
        edges.delete();
        for (int k = 0; k < depth; k++)
          edges.push_back(replayed_at(forward_line(bank, 40 + k), since, REPLAY_INV));
        chain_at = replayed_at(a, since, REPLAY_FWDGETS);
        for (int k = 0; k < depth; k++)
          if (edges[k] < 0 || (k > 0 && edges[k] != edges[k - 1] + 1))
            fail($sformatf("queued_forwards_back_to_back: bank %0d, %0d forwards queued: forward %0d transferred at edge %0d, the one before at %0d",
                           bank, depth, k, edges[k], (k > 0) ? edges[k - 1] : -1));
        if (chain_at <= edges[depth - 1])
          fail($sformatf("queued_forwards_back_to_back: bank %0d, %0d forwards queued: chain record at edge %0d, last forward at %0d",
                         bank, depth, chain_at, edges[depth - 1]));
      end
    end
    check_idle("ordering end");
  endtask

  // Every entry of every bank holds an owned upgrade of each epoch in turn
  // The data is held back until every forward has reached its entry, so that each meets a WAIT entry.
  task automatic epoch_every_entry();
    bit [41:0] a;
    int since;

    $display("case epoch_every_entry");
    for (int held = 0; held < 2; held++) begin
      bit [41:0] lines[$];
      int waited;
      directory.automatic_answers = 0;
      for (int k = 0; k < 4 * ENTRIES; k++) begin
        a = fresh_line(k % 4);
        lines.push_back(a);
        miss(a, new_ctx(1, 1, held[0]), 0);
      end
      wait_requests("epoch_every_entry requests", 600);
      foreach (lines[i])
        if (!directory.plans.exists(lines[i]))
          fail($sformatf("epoch_every_entry: line %h of bank %0d got no entry in an empty block", lines[i], i % 4));

      // Send the other epoch first, appended, then the held one, replayed at once
      since = cycle;
      foreach (lines[i]) begin
        send_forward(OP_FWDGETM, lines[i], !held[0], 0, 2);
        send_forward(OP_FWDGETS, lines[i], held[0], 0);
      end
      waited = 0;
      while ((u_router.backlog() != 0 || forward_wait.size() != 0 || forward_register.size() != 0) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(8);
      $display("epoch_every_entry: epoch %0d, %0d forwards in after %0d cycles", held, 2 * lines.size(), cycle - since);

      // Answer every line with the new epoch
      foreach (lines[i])
        if (directory.plans.exists(lines[i]))
          send_data(directory.plans[lines[i]].txn, 1, 0, !held[0], 0);
      directory.clear();
      directory.automatic_answers = 1;
      wait_quiet("epoch_every_entry", 1500);
      foreach (lines[i]) begin
        expect_replays(lines[i], since, "01", $sformatf("epoch_every_entry epoch %0d bank %0d", held, i % 4));
        expect_fill_state(lines[i], FILL_EXCLUSIVE, "epoch_every_entry");
      end
    end
  endtask

  // A second miss around the release edge of its line's entry
  // An entry with an empty chain is released at the edge at which the L2 samples its last fill beat, and one that
  // drains a chained FwdGetS at the edge after that record's handshake. A miss accepted up to that edge gets a
  // Retry and a later one a new entry. The Retry and the chained record may leave in either order.
  task automatic release_sweep(string where);
    bit [41:0] a;
    bit [9:0] t;
    int base;
    int since;
    int reached;

    for (int chain = 0; chain < 2; chain++) begin
      reached = 0;
      for (int offset = 3 + 3 * chain; offset <= 9 + 5 * chain; offset++) begin
        bit [45:0] ctx;
        int release_edge;
        int edge_from_release;
        int requests;
        string seen;
        string expected;
        open_line(offset % 4, 1, 0, 0, a, t);
        since = cycle;
        base = cycle + 4;
        if (chain)
          send_forward(OP_FWDGETS, a, 0, 0);
        send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(1, t, 6'd0, 1, home_directory::random_beat()));
        send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(1, t, 6'd0, 1, home_directory::random_beat()));
        ctx = new_ctx(1, 0, 0);
        miss(a, ctx, base + offset - cycle);

        // Take the release edge of the first entry, before a second entry of the line can be released
        while (!(model.released_at.exists(a) && model.released_at[a] >= since) && cycle < since + 100)
          @(negedge clk);
        release_edge = chain ? replayed_at(a, since, REPLAY_FWDGETS) + 1 : model.filled_at[a];
        wait_quiet(where, 300);
        edge_from_release = accepted_at[ctx] - release_edge;
        requests = request_count(a) - 1;
        seen = replays_of(a, since);
        expected = {chain ? "0" : "", (edge_from_release <= 0) ? "3" : ""};
        $display("%s: chain of %0d, miss accepted %0d edges after the release, replays %s, %0d requests", where,
                 chain, edge_from_release, seen, requests);
        if (edge_from_release >= -1 && edge_from_release <= 1)
          reached |= 1 << (edge_from_release + 1);
        if (sorted_types(seen) != expected || requests != ((edge_from_release <= 0) ? 0 : 1))
          fail($sformatf("%s: chain of %0d, miss accepted %0d edges after the release got replays %s and %0d requests, expected %s and %0d",
                         where, chain, edge_from_release, seen, requests, expected, (edge_from_release <= 0) ? 0 : 1));
      end
      if (reached != 7)
        fail($sformatf("%s: chain of %0d, misses accepted -1 to 1 edges after the release not all reached (%b)",
                       where, chain, reached));
    end
  endtask

  // Allocation against live and in-flight entries, entry choice, full bank, and R3
  task automatic run_alloc();
    bit [41:0] a;
    bit [41:0] b;
    bit [9:0] t;
    bit [9:0] u;
    bit [41:0] opened[$];
    bit [9:0] txns[$];
    int base;
    int since;
    int reached;

    u_router.strict_order = 1;
    u_l2.ready_percent = 100;

    $display("case alloc_live_wait");
    open_line(0, 0, 0, 0, a, t);
    miss(a, new_ctx(1, 0, 0), 0);
    miss(a, new_ctx(0, 0, 1), 3);
    wait_quiet("alloc_live_wait", 200);
    send_data(t, 0, 0, 0, 0);
    wait_quiet("alloc_live_wait", 200);

    $display("case alloc_live_drain");
    for (int bank = 0; bank < 4; bank++) begin
      open_line(bank, 0, 0, 0, a, t);
      send_forward(OP_FWDGETS, a, 0, 1);
      wait_cycles(6);
      u_l2.hold_replay(60);
      send_data(t, 0, 0, 0, 0);
      wait_cycles(20);
      miss(a, new_ctx(1, 0, 0), 0);
      wait_quiet("alloc_live_drain", 300);
      miss(a, new_ctx(1, 0, 0), 0);
      wait_quiet("alloc_live_drain again", 300);
      send_data(model.live.exists(a) ? directory.plans[a].txn : 10'd0, 1, 0, 0, 0);
      wait_quiet("alloc_live_drain again", 300);
    end

    // A forward that waits in the replay queue or at the port refuses a miss to its line
    $display("case alloc_behind_queued_forward");
    for (int bank = 0; bank < 4; bank++) begin
      a = fresh_line(bank);
      u_l2.hold_replay(60);
      send_forward(OP_FWDGETM, a, 0, 1, 9);
      send_forward(OP_FWDGETS, fresh_line(bank), 0, 2);
      wait_cycles(20);
      miss(a, new_ctx(1, 1, 0), 0);
      wait_quiet("alloc_behind_queued_forward", 300);
      miss(a, new_ctx(1, 1, 0), 0);
      wait_quiet("alloc_after_queued_forward", 300);
    end

    // A miss around the cycle in which a forward of its line enters the replay queue
    $display("case alloc_beside_queued_forward");
    // The L2 model presents a miss about six cycles after the router model sends a flit queued for the same cycle,
    // so these offsets put the miss from three cycles before the forward to nine after it.
    for (int offset = -9; offset <= 3; offset++) begin
      a = fresh_line((offset + 9) % 4);
      base = cycle + 12;
      u_l2.hold_replay(40);
      send_at(base, VC_FORWARD, KIND_SINGLE, some_forward(OP_FWDGETM, a, 0));
      miss(a, new_ctx(1, 1, 0), base + offset - cycle);
      wait_quiet("alloc_beside_queued_forward", 300);
    end
    check_counters("alloc_beside_queued_forward");

    // An owned upgrade around the edge at which a FwdGetM of its held epoch, which found no entry, transfers
    // The L2 offered the miss before it saw the forward, so a forward that transfers from the acceptance edge to
    // the decision edge two edges later must refuse the miss like one still queued.
    $display("case alloc_upgrade_beside_sent_forward");
    reached = 0;
    for (int offset = -2; offset <= 8; offset++) begin
      bit [45:0] ctx;
      int spacing;
      string seen;
      a = fresh_line((offset + 2) % 4);
      ctx = new_ctx(1, 1, offset[0]);
      since = cycle;
      base = cycle + 12;
      send_at(base, VC_FORWARD, KIND_SINGLE, some_forward(OP_FWDGETM, a, offset[0]));
      miss(a, ctx, base + offset - cycle);
      wait_quiet("alloc_upgrade_beside_sent_forward", 300);
      spacing = replayed_at(a, since, REPLAY_FWDGETM) - accepted_at[ctx];
      seen = replays_of(a, since);
      $display("alloc_upgrade_beside_sent_forward: FwdGetM sent %0d edges after the acceptance, replays %s, %0d requests",
               spacing, seen, request_count(a));
      if (spacing >= 0 && spacing <= 2) begin
        reached |= 1 << spacing;
        if (seen != "13" || request_count(a) != 0)
          fail($sformatf("alloc_upgrade_beside_sent_forward: FwdGetM sent %0d edges after the acceptance, replays %s and %0d requests, expected 13 and none",
                         spacing, seen, request_count(a)));
      end
    end
    if (reached != 7)
      fail($sformatf("alloc_upgrade_beside_sent_forward: FwdGetM sent 0 to 2 edges after the acceptance not all reached (%b)", reached));

    // A miss refused for a queued forward waits in A2 for the retry queue while that forward transfers
    // The FwdGetM waits in the port's output register, and three GetM misses onto a GetS entry fill the buffer and the
    // retry queue. Such misses are refused in every revision.
    $display("case alloc_refused_past_sent_forward");
    for (int bank = 0; bank < 4; bank++) begin
      open_line(bank, 0, 0, 0, a, t);
      b = fresh_line((bank + 1) % 4);
      since = cycle;
      u_l2.hold_replay(60);
      send_forward(OP_FWDGETM, b, 0, 0);
      wait_cycles(12);
      for (int k = 0; k < 3; k++)
        miss(a, new_ctx(1, 0, 0), 0);
      miss(b, new_ctx(1, 1, 0), 0);
      wait_quiet("alloc_refused_past_sent_forward", 300);
      expect_replays(b, since, "13", "alloc_refused_past_sent_forward");
      if (request_count(b) != 0)
        fail($sformatf("alloc_refused_past_sent_forward: request for line %h after its refusal", b));
      send_data(t, 0, 0, 0, 0);
      wait_quiet("alloc_refused_past_sent_forward drain", 300);
    end

    $display("case alloc_around_completion");
    for (int offset = -3; offset <= 3; offset++) begin
      open_line(2, 1, 0, 0, a, t);
      send_forward(OP_FWDGETS, a, 0, 1);
      wait_cycles(6);
      base = cycle + 4;
      send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(1, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(1, t, 6'd0, 0, home_directory::random_beat()));
      u_l2.hold_replay(base + 30 - cycle);
      miss(a, new_ctx(0, 0, 0), base + 1 + offset - cycle);
      wait_quiet("alloc_around_completion", 300);
    end

    $display("case alloc_at_release");
    release_sweep("alloc_at_release");

    // Two misses wait in the skid buffer across the release edge while A2 holds a refusal for the retry queue
    // Every miss is a GetM onto a GetS entry, so each gets a Retry in every revision.
    $display("case alloc_skid_at_release");
    for (int bank = 0; bank < 4; bank++) begin
      bit [41:0] x;
      bit [9:0] tx;
      open_line(bank, 0, 0, 0, a, t);
      open_line((bank + 2) % 4, 0, 0, 0, x, tx);
      since = cycle;
      u_l2.hold_replay(80);
      for (int k = 0; k < 5; k++)
        miss(a, new_ctx(1, 0, 0), 0);
      miss(x, new_ctx(1, 0, 0), 0);
      miss(x, new_ctx(1, 0, 1), 0);
      wait_cycles(30);
      if (u_l2.backlog() != 0 || alloc_ready !== 1'b0)
        fail("alloc_skid_at_release: the skid buffer does not hold both misses");
      send_data(tx, 1, 0, 1, 0);
      wait_cycles(20);
      if (!model.filled_at.exists(x) || model.filled_at[x] < since || model.filled_at[x] >= u_l2.ready_low_until)
        fail("alloc_skid_at_release: the line was not filled while A2 held");
      wait_quiet("alloc_skid_at_release", 300);
      expect_replays(x, since, "33", "alloc_skid_at_release");
      if (request_count(x) != 1)
        fail($sformatf("alloc_skid_at_release: %0d requests for line %h, expected its first alone", request_count(x), x));
      send_data(t, 0, 0, 0, 0);
      wait_quiet("alloc_skid_at_release drain", 300);
    end

    $display("case alloc_back_to_back");
    for (int between = 0; between < 4; between++) begin
      a = fresh_line(3);
      miss(a, new_ctx(0, 0, 0), 0);
      for (int k = 0; k < between; k++)
        miss(fresh_line(k), new_ctx(1, 0, 0), 0);
      miss(a, new_ctx(1, 0, 0), 0);
      wait_quiet("alloc_back_to_back", 300);
    end

    // Lowest FREE entry
    $display("case alloc_lowest_free");
    directory.automatic_answers = 0;
    opened.delete();
    for (int k = 0; k < 6; k++) begin
      a = fresh_line(0);
      opened.push_back(a);
      miss(a, new_ctx(0, 0, 0), 0);
    end
    wait_requests("alloc_lowest_free open", 300);
    txns.delete();
    foreach (opened[k])
      txns.push_back(directory.plans[opened[k]].txn);
    send_data(txns[4], 0, 0, 0, 0);
    send_data(txns[1], 0, 0, 0, 2);
    wait_requests("alloc_lowest_free complete", 300);
    wait_cycles(30);
    wait_cycles(10);
    for (int k = 0; k < 3; k++)
      miss(fresh_line(0), new_ctx(1, 0, 0), 0);
    wait_requests("alloc_lowest_free reuse", 300);
    directory.automatic_answers = 1;
    foreach (directory.plans[p])
      directory.release_line(p, cycle);
    wait_quiet("alloc_lowest_free drain", 300);

    // A bank with no FREE entry
    $display("case alloc_no_entry");
    directory.automatic_answers = 0;
    for (int k = 0; k < ENTRIES + 2; k++)
      miss(fresh_line(2), new_ctx(k[0], 0, 0), 0);
    miss(fresh_line(1), new_ctx(0, 0, 0), 0);
    wait_requests("alloc_no_entry", 500);
    check_register(REG_STATUS, "alloc_no_entry");
    check_register(REG_FREE23, "alloc_no_entry");
    directory.automatic_answers = 1;
    foreach (directory.plans[p])
      directory.release_line(p, cycle);
    wait_quiet("alloc_no_entry drain", 500);

    // A completing tail and an allocation in one bank and cycle
    $display("case r3_fill_alloc");
    for (int offset = -3; offset <= 3; offset++) begin
      open_line(1, 0, 0, 0, a, t);
      wait_cycles(4);
      u_l2.longest_ready_low = 0;
      base = cycle + 4;
      send_at(base, VC_RESPONSE, KIND_HEAD, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      send_at(base + 1, VC_RESPONSE, KIND_TAIL, data_flit(0, t, 6'd0, 0, home_directory::random_beat()));
      miss(fresh_line(1), new_ctx(1, 0, 0), base + 1 + offset - cycle);
      miss(fresh_line(1), new_ctx(0, 0, 0), base + 1 + offset - cycle);
      wait_quiet("r3_fill_alloc", 300);
      if (u_l2.longest_ready_low > 1)
        fail($sformatf("r3_fill_alloc: alloc_ready low for %0d cycles", u_l2.longest_ready_low));
    end
    directory.automatic_answers = 1;

    // Retry queue full while replay_ready is low
    $display("case retry_queue_full");
    open_line(3, 0, 0, 0, a, t);
    u_l2.hold_replay(80);
    for (int k = 0; k < 8; k++)
      miss(a, new_ctx(k[0], 0, 0), 0);
    wait_cycles(40);
    if (u_l2.backlog() == 0)
      fail("retry_queue_full: eight refused misses taken while replay_ready was low");
    wait_quiet("retry_queue_full", 400);
    send_data(t, 0, 0, 0, 0);
    wait_quiet("retry_queue_full", 200);

    // Egress credits exhausted
    $display("case egress_exhausted");
    u_router.egress_stall = 1;
    for (int k = 0; k < 24; k++)
      miss(fresh_line(k % 4), new_ctx(k[0], 0, 0), 0);
    wait_cycles(60);
    if (u_l2.backlog() == 0)
      fail("egress_exhausted: every miss was taken with the request FIFO full");
    u_router.egress_stall = 0;
    wait_quiet("egress_exhausted", 600);
    check_idle("alloc end");
  endtask

  // Chain records, the reservation, the forward buffer and replay_ready held low
  task automatic run_resources();
    bit [41:0] a;
    bit [41:0] b;
    bit [41:0] c;
    bit [9:0] ta;
    bit [9:0] tb;
    bit [9:0] tc;
    int since;
    int credit_before;

    u_router.strict_order = 1;
    u_l2.ready_percent = 100;

    // In each bank in turn, two WAIT entries reserve two records while a chain takes the rest
    for (int bank = 0; bank < 4; bank++) begin
      $display("case record_fill bank %0d", bank);
      open_line(bank, 1, 0, 0, a, ta);
      open_line(bank, 1, 0, 0, b, tb);
      since = cycle;
      for (int k = 0; k < RECORDS - 4; k++)
        send_forward(OP_FWDGETS, a, 0, 0);
      wait_quiet("record_fill", 600);
      check_register(bank < 2 ? REG_FREE01 : REG_FREE23, "record_fill");
      check_register(REG_STATUS, "record_fill");

      $display("case refused_fwdgets bank %0d", bank);
      send_forward(OP_FWDGETS, a, 0, 0);
      send_forward(OP_FWDGETS, b, 0, 1);
      wait_quiet("refused_fwdgets", 200);
      check_register(REG_REFUSED, "refused_fwdgets");

      $display("case alloc_no_record bank %0d", bank);
      miss(fresh_line(bank), new_ctx(0, 0, 0), 0);
      miss(fresh_line((bank + 1) % 4), new_ctx(0, 0, 0), 0);
      wait_quiet("alloc_no_record", 200);
      check_register(REG_RETRIES, "alloc_no_record");

      $display("case fwdgetm_reservation bank %0d", bank);
      send_forward(OP_FWDGETM, b, 0, 0);
      send_forward(OP_FWDGETS, b, 0, 1);
      send_forward(OP_FWDGETM, a, 0, 2);
      wait_quiet("fwdgetm_reservation", 200);
      check_register(bank < 2 ? REG_FREE01 : REG_FREE23, "fwdgetm_reservation");
      check_register(REG_REFUSED, "fwdgetm_reservation");

      // An append with no record waits in the forward register and holds the forwards behind it. A second
      // FwdGetM to one entry is outside the protocol, so it carries an ack count of 0 like the first.
      $display("case forward_waits bank %0d", bank);
      send_forward(OP_FWDGETM, a, 0, 0);
      c = forward_line(bank, 7);
      send_forward(OP_FWDGETS, c, 0, 1);
      send_forward(OP_INV, forward_line((bank + 1) % 4, 7), 0, 2);
      wait_cycles(40);
      if (forward_wait.size() + forward_register.size() != 3)
        fail($sformatf("forward_waits: %0d forwards inside the block, expected 3 waiting",
                       forward_wait.size() + forward_register.size()));
      if (replays_of(c, since) != "")
        fail("forward_waits: a forward behind a waiting one was replayed");

      // Responses overtake the waiting forwards; completing b frees its records
      $display("case response_overtakes bank %0d", bank);
      send_data(tb, 1, 0, 0, 0);
      wait_quiet("response_overtakes", 600);
      expect_replays(b, since, "441", "response_overtakes");

      // Complete a, whose long chain drains with replay_ready toggling
      $display("case long_chain_drain bank %0d", bank);
      u_l2.ready_percent = 40 + 20 * bank;
      send_data(ta, 1, 0, 1, 0);
      wait_quiet("long_chain_drain", 2000);
      u_l2.ready_percent = 100;
      check_idle("resources records");
    end

    // An append and an allocation around one cycle, with free = reserved + 2: only one of them gets a record
    $display("case alloc_beside_append");
    directory.automatic_answers = 1;
    for (int offset = -9; offset <= 3; offset++) begin
      int bank;
      int base;
      bank = (offset + 9) % 4;
      open_line(bank, 0, 0, 0, a, ta);
      open_line(bank, 0, 0, 0, b, tb);
      for (int k = 0; k < RECORDS - 6; k++)
        send_forward(OP_FWDGETS, a, 0, 0);
      wait_quiet("alloc_beside_append chain", 600);
      c = fresh_line(bank);
      base = cycle + 12;
      send_at(base, VC_FORWARD, KIND_SINGLE, some_forward(OP_FWDGETS, b, 0));
      miss(c, new_ctx(0, 0, 0), base + offset - cycle);
      wait_quiet("alloc_beside_append", 300);
      check_counters("alloc_beside_append");
      send_data(tb, 0, 0, 0, 0);
      send_data(ta, 0, 0, 0, 0);
      wait_quiet("alloc_beside_append drain", 2000);
    end
    check_idle("alloc_beside_append");

    // Fill every entry of a bank with replay_ready low, so that a drain token waits for each
    // The lines complete in a stride order, so the token order differs from the entry order.
    // The first pass chains one or two forwards on every entry, the second leaves every third chain empty.
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bit [41:0] lines[$];
        bit [9:0] txns[$];
        int forwards[$];
        string expected;
        $display("case drain_queue pass %0d bank %0d", pass, bank);
        for (int k = 0; k < ENTRIES; k++) begin
          open_line(bank, 0, 0, 0, a, ta);
          lines.push_back(a);
          txns.push_back(ta);
          forwards.push_back((pass == 0) ? 1 + k % 2 : k % 3);
        end
        since = cycle;
        foreach (lines[k])
          for (int n = 0; n < forwards[k]; n++)
            send_forward(OP_FWDGETS, lines[k], 0, 0);
        wait_cycles(60);
        u_l2.hold_replay(200);
        for (int k = 0; k < ENTRIES; k++)
          send_data(txns[(k * (5 + 2 * pass) + bank) % ENTRIES], 0, 0, 0, 0);

        // With every fill done and the replay port still held, only the entries with a chain are live
        wait_cycles(80);
        check_register(REG_STATUS, "drain_queue");
        wait_quiet("drain_queue", 2000);
        foreach (lines[k]) begin
          expected = "";
          for (int n = 0; n < forwards[k]; n++)
            expected = {expected, "0"};
          expect_replays(lines[k], since, expected, "drain_queue");
        end
      end
    end
    check_idle("drain_queue");

    // replay_ready held low fills the replay queues and then the forward buffer
    $display("case replay_ready_low");
    since = cycle;
    u_l2.hold_replay(120);
    for (int k = 0; k < 16; k++)
      send_forward(2'(k % 3), forward_line(2, k), k[0], 0);
    wait_cycles(60);
    if (u_router.backlog() == 0)
      fail("replay_ready_low: every forward was taken with the replay port held");
    if (replay_valid !== 1'b1)
      fail("replay_ready_low: nothing offered on the replay port");
    open_line(1, 0, 0, 0, a, ta);
    send_data(ta, 0, 0, 0, 0);
    wait_quiet("replay_ready_low", 600);

    // Alternating replay_ready with forwards to every bank
    $display("case replay_ready_pattern");
    u_l2.ready_percent = 30;
    for (int k = 0; k < 40; k++)
      send_forward(2'(k % 3), forward_line(k % 4, k % 5), 0, 0);
    wait_quiet("replay_ready_pattern", 800);
    u_l2.ready_percent = 100;
    check_idle("resources end");
  endtask

  // Protocol errors and unexpected responses, each counted once
  task automatic run_errors();
    bit [41:0] a;
    bit [9:0] t;
    bit [41:0] b;
    bit [9:0] u;

    u_router.strict_order = 1;
    u_l2.ready_percent = 100;
    open_line(0, 1, 0, 0, a, t);
    open_line(1, 0, 0, 0, b, u);

    $display("case bad_vc");
    send(2'd0, KIND_SINGLE, ack_flit(t, '0), 0);
    send(2'd3, KIND_SINGLE, ack_flit(t, '0), 1);
    send(2'd0, KIND_HEAD, data_flit(0, t, 6'd0, 0, '1), 2);
    send(2'd3, KIND_TAIL, data_flit(0, t, 6'd0, 0, '1), 3);
    wait_quiet("bad_vc", 200);
    check_counters("bad_vc");

    $display("case bad_opcode");
    send(VC_FORWARD, KIND_SINGLE, forward_flit(2'd3, a, 7'h11, 10'h22, 0, 0), 0);
    send(VC_RESPONSE, KIND_SINGLE, header(2'd3, 0, 0, t, 0), 1);
    send(VC_RESPONSE, KIND_HEAD, header(2'd3, 0, 0, t, 0), 2);
    wait_quiet("bad_opcode", 200);
    check_counters("bad_opcode");

    $display("case bad_kind");
    send(VC_FORWARD, KIND_HEAD, some_forward(OP_FWDGETS, a, 0), 0);
    send(VC_FORWARD, KIND_BODY, some_forward(OP_INV, a, 0), 1);
    send(VC_RESPONSE, KIND_HEAD, ack_flit(t, '0), 2);
    send(VC_RESPONSE, KIND_BODY, data_flit(0, t, 6'd0, 0, '0), 3);
    send(VC_RESPONSE, KIND_SINGLE, data_flit(1, t, 6'd0, 0, '0), 4);
    wait_quiet("bad_kind", 200);
    check_counters("bad_kind");

    $display("case stale_generation");
    send_ack({t[9:7] + 3'd1, t[6:0]}, 0);
    send_data({t[9:7] + 3'd5, t[6:0]}, 0, 0, 0, 1);
    wait_quiet("stale_generation", 200);
    check_counters("stale_generation");

    $display("case not_waiting");
    send_ack({t[9:7], 2'd2, 5'd20}, 0);
    send_ack({t[9:7], 2'd3, 5'd30}, 1);
    send_data({t[9:7], 2'd1, 5'd31}, 0, 0, 0, 2);
    wait_quiet("not_waiting", 200);
    check_counters("not_waiting");

    $display("case beat_errors");
    send_tail(u, 0, 0, 0, 0);
    send_head(u, 0, 1, 0, 1);
    send_head(u, 0, 0, 0, 2);
    send_tail(u, 0, 0, 0, 3);
    send_tail(u, 0, 0, 0, 4);
    send_ack(u, 5);
    wait_quiet("beat_errors", 200);
    check_counters("beat_errors");

    $display("case after_completion");
    send_data(t, 1, 0, 0, 0);
    send_ack(t, 1);
    send_ack(t, 8);
    send_data(t, 1, 0, 0, 10);
    send_ack(u, 12);
    wait_quiet("after_completion", 200);
    check_counters("after_completion");
    check_idle("errors end");
  endtask

  // A reset of rst_n alone in mid-traffic, stale answers after release, and accesses in the first cycle
  task automatic run_reset_core();
    bit [9:0] stale[$];
    bit [41:0] a;
    bit [9:0] t;
    bit [31:0] data;
    int first_accept;

    reg_write(REG_CONFIG, 32'h1820_3A05);
    $display("case rst_mid_traffic");
    directory.min_delay = 30;
    directory.max_delay = 80;
    fork
      random_traffic(600, 50, 25, 2);
    join_none
    wait_cycles(400);
    stale.delete();
    foreach (model.live[x])
      if (model.live[x].index >= 0 && model.live[x].state == ST_WAIT)
        stale.push_back({model.generation, model.live[x].bank[1:0], model.live[x].index[4:0]});
    $display("rst_mid_traffic: %0d entries waiting at reset", stale.size());

    // Drive a flit on VC 0 at edge a+5 and a stale ack at edge p+1, the first and last edges that ignore flits
    // The router leaves reset two cycles after the block, so that its reset still covers edge p+1.
    u_router.inject_in_reset(2'd0, KIND_SINGLE, ack_flit(10'h0, '0), 6);
    u_router.inject_in_reset(VC_RESPONSE, KIND_SINGLE, ack_flit(stale.size() ? stale[0] : 10'h0, '0), 8);
    traffic_stop = 1;
    core_reset(6, 2);

    // A miss offered in the first cycle after release
    $display("case rst_first_cycle");
    a = fresh_line(2);
    miss(a, new_ctx(0, 0, 0), 0);
    wait_cycles(10);
    first_accept = first_accept_cycle - reset_release_cycle;
    $display("rst_first_cycle: first miss accepted at edge p+%0d", first_accept - 1);
    if (first_accept != 4)
      fail($sformatf("rst_first_cycle: first miss accepted at edge p+%0d, expected r+1 = p+3", first_accept - 1));
    wait_request(a, t);
    wait_cycles(12);
    check_start_credits(2, 0);
    wait_quiet("after rst_n", 1500);
    check_register(REG_CONFIG, "after rst_n");
    check_register(REG_STATUS, "after rst_n");
    check_counters("after rst_n");

    // Stale data and acks of the old generation reach entries that were allocated again
    $display("case r4_stale_answers");
    for (int k = 0; k < 8; k++)
      miss(fresh_line(k % 4), new_ctx(k[0], 0, 0), 0);
    directory.automatic_answers = 0;
    wait_cycles(30);
    foreach (stale[i]) begin
      send_ack(stale[i], 0);
      send_data(stale[i], 0, 0, 0, 0);
      send_ack(stale[i], 0);
    end
    directory.automatic_answers = 1;
    foreach (directory.plans[p])
      directory.release_line(p, cycle);
    directory.min_delay = 2;
    directory.max_delay = 40;
    wait_quiet("r4_stale_answers", 1500);
    check_counters("r4_stale_answers");

    reset_first_miss_sweep();

    // An AXI read in flight when rst_n falls is answered, and its response waits through the reset
    $display("case rst_axi_answered");
    begin
      bit ok;
      bit [1:0] resp;
      u_axi.start_read(REG_ID, ok);
      core_reset(8, 1);
      wait_cycles(10);
      if (axi_rvalid !== 1'b1)
        fail("rst_axi_answered: no response waits for the read in flight at rst_n");
      u_axi.wait_r(data, resp, ok);
      if (!ok || data !== ID_VALUE || resp !== 2'd0)
        fail($sformatf("rst_axi_answered: the read in flight at rst_n returned %h resp %0d", data, resp));
    end
    reg_read(REG_STATUS, data);
    if (data[2:0] != model.generation)
      fail($sformatf("generation %0d after the second reset, expected %0d", data[2:0], model.generation));
    check_idle("reset_core after two resets");
    axi_reset_sweep();

    // With test_mode the pins bypass the synchronizers, so the south and north outputs drop with rst_n
    $display("case rst_test_mode");
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    if (alloc_ready !== 1'b1)
      fail("rst_test_mode: alloc_ready low before the reset");
    fork
      core_reset(6, 0);
      begin
        @(negedge clk);
        #0.1;
        if (alloc_ready !== 1'b0)
          fail("rst_test_mode: alloc_ready still high with rst_n low");
      end
    join
    wait_cycles(12);
    for (int v = 1; v < 3; v++)
      if (u_router.credits[v] != 4)
        fail($sformatf("rst_test_mode: router holds %0d credits of VC %0d after start-up", u_router.credits[v], v));
    @(negedge clk);
    test_mode = 1'b0;
    random_traffic(300, 40, 20, 0);
    check_idle("reset_core end");
  endtask

  // Every entry of a bank is live at a reset, and the first miss after the release goes to one of their lines
  // A fresh set of lines fills the bank before each reset, so that the k-th line lands in the same entry each
  // time and every entry is probed once.
  task automatic reset_first_miss_sweep();
    bit [41:0] a;
    bit [9:0] t;

    $display("case rst_first_miss_stale");
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        bit [41:0] lines[$];
        directory.automatic_answers = 0;
        for (int i = 0; i < ENTRIES; i++) begin
          a = fresh_line(bank);
          lines.push_back(a);
          miss(a, new_ctx(i[0], 0, 0), 0);
        end
        wait_requests("rst_first_miss_stale requests", 400);
        foreach (lines[i])
          if (!directory.plans.exists(lines[i]))
            fail($sformatf("rst_first_miss_stale: line %h of bank %0d got no entry in an empty bank", lines[i], bank));
        directory.clear();
        directory.automatic_answers = 1;
        core_reset(5, 0);

        // Offer the probe from the release
        a = lines[k];
        miss(a, new_ctx(k[0], 0, 0), 0);
        wait_request(a, t);
        wait_quiet("rst_first_miss_stale", 400);
      end
      $display("rst_first_miss_stale: bank %0d, %0d resets", bank, ENTRIES);
    end
    check_counters("rst_first_miss_stale");
  endtask

  // Edge name relative to edge a of the last reset
  function automatic string from_a(int edge_number);
    int offset;
    offset = edge_number - reset_fall_cycle - 1;
    return (offset < 0) ? $sformatf("a-%0d", -offset) : $sformatf("a+%0d", offset);
  endfunction

  // AXI4-Lite transfers kept offered while rst_n alone falls, over both cfg_clk phases
  // A handshake may fall at the first cfg_clk edge at or after a+2, edge g, and no later until the release. Each
  // one is answered, and a write taken before the reset is read back before the reset where the port has room.
  task automatic axi_reset_sweep();
    localparam int PULSE = 8;
    int offers;
    int at_g[2];
    int earlier;
    int later;

    $display("case rst_axi_sweep");
    offers = 0;
    at_g = '{0, 0};
    earlier = 0;
    later = 0;
    axi_log_on = 1;
    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int lead = -3; lead <= 9; lead++) begin
          bit write;
          bit [31:0] value;
          bit [31:0] data;
          bit [31:0] expected;
          bit [1:0] resp;
          bit taken;
          bit answered;
          bit read_taken;
          bit read_answered;
          int g;
          int handshake;
          int read_handshake;
          string where;

          // Let the last release settle, then give CONFIG a value of its own, with bit 7 clear
          wait_cycles(12);
          write = (kind == 0);
          taken = 0;
          answered = 0;
          read_taken = 0;
          read_answered = 0;
          data = '0;
          value = {8'(40 + offers), 1'b0, 7'(offers), 1'b0, 7'(3 * offers), 1'b0, 7'(offers + 1)};
          if (!write)
            reg_write(REG_CONFIG, value);
          axi_write_taken.delete();
          axi_read_taken.delete();
          axi_write_answered.delete();
          axi_read_answered.delete();

          // Start both at a known cfg_clk phase, rst_n lead cycles after the offer
          @(posedge cfg_clk);
          repeat (phase) @(negedge clk);
          fork
            begin
              wait_cycles(lead > 0 ? lead : 0);
              core_reset(PULSE, 0);
            end
            begin
              wait_cycles(lead < 0 ? -lead : 0);
              if (write) begin
                u_axi.start_write(REG_CONFIG, value, taken);
                if (taken)
                  u_axi.wait_b(resp, answered);
              end
              else
                taken = 1;
              u_axi.start_read(REG_CONFIG, read_taken);
              if (read_taken)
                u_axi.wait_r(data, resp, read_answered);
            end
          join
          offers++;

          // Edge g is a+2 or a+3, whichever is a cfg_clk edge
          g = reset_fall_cycle + 3 + (((reset_fall_cycle + 3) % 2 == cfg_edge_parity) ? 0 : 1);
          where = $sformatf("rst_axi_sweep %s lead %0d phase %0d", write ? "write" : "read", lead, phase);
          handshake = write ? (axi_write_taken.size() ? axi_write_taken[0] : -1) : -1;
          read_handshake = axi_read_taken.size() ? axi_read_taken[0] : -1;

          // Every handshake is answered
          if (write && (!taken || axi_write_taken.size() != 1))
            fail($sformatf("%s: %0d write handshakes", where, axi_write_taken.size()));
          else if (write && (!answered || axi_write_answered.size() != 1 || axi_write_answered[0] <= handshake))
            fail($sformatf("%s: write taken at edge %s never answered", where, from_a(handshake)));
          if (!read_taken || axi_read_taken.size() != 1)
            fail($sformatf("%s: %0d read handshakes", where, axi_read_taken.size()));
          else if (!read_answered || axi_read_answered.size() != 1 || axi_read_answered[0] <= read_handshake)
            fail($sformatf("%s: read taken at edge %s never answered", where, from_a(read_handshake)));

          // No handshake while the clk logic is in reset
          if (write && handshake >= 0 && core_held(handshake))
            fail($sformatf("%s: write taken at edge %s, in reset", where, from_a(handshake)));
          if (read_handshake >= 0 && core_held(read_handshake))
            fail($sformatf("%s: read taken at edge %s, in reset", where, from_a(read_handshake)));

          // A write served after the release stays in CONFIG
          if (write && handshake > reset_release_cycle)
            void'(model.write_register(REG_CONFIG, value));

          // The read is served at the clk edge after its handshake and returns CONFIG as it stood then
          if (read_handshake >= 0 && read_handshake < reset_fall_cycle + 5)
            expected = value;
          else
            void'(model.read_value(REG_CONFIG, expected));
          if (read_answered && (data !== expected || resp !== 2'd0))
            fail($sformatf("%s: read taken at edge %s returned %h resp %0d, expected %h", where,
                           from_a(read_handshake), data, resp, expected));

          // Count the handshakes at edge g, before it and after the release
          for (int k = 0; k < 2; k++) begin
            int edge_number;
            edge_number = (k == 0) ? handshake : read_handshake;
            if (edge_number < 0)
              continue;
            if (edge_number == g)
              at_g[k]++;
            else if (edge_number < g)
              earlier++;
            else if (edge_number > reset_release_cycle)
              later++;
          end
          if (write)
            $display("%s: g = %s, p = %s, write taken at %s, answered at %s, read taken at %s", where,
                     from_a(g), from_a(reset_release_cycle + 1), from_a(handshake),
                     axi_write_answered.size() ? from_a(axi_write_answered[0]) : "none",
                     from_a(read_handshake));
          else
            $display("%s: g = %s, p = %s, read taken at %s, answered at %s", where, from_a(g),
                     from_a(reset_release_cycle + 1), from_a(read_handshake),
                     axi_read_answered.size() ? from_a(axi_read_answered[0]) : "none");
        end
      end
    end
    axi_log_on = 0;

    // The sweep must reach edge g with both kinds, or it shows nothing
    $display("rst_axi_sweep: %0d offers, %0d writes and %0d reads taken at edge g, %0d before it, %0d after the release",
             offers, at_g[0], at_g[1], earlier, later);
    if (at_g[0] == 0 || at_g[1] == 0)
      fail("rst_axi_sweep: no write or no read was taken at edge g");
    check_idle("rst_axi_sweep end");
  endtask

  // A reset of cfg_rst_n alone: traffic and configuration go on, the AXI transfer is dropped
  task automatic run_reset_cfg();
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;

    reg_write(REG_CONFIG, 32'h1011_3F22);
    $display("case cfg_rst_mid_traffic");
    fork
      random_traffic(800, 50, 25, 2);
    join_none
    wait_cycles(200);
    u_axi.start_write(REG_CONFIG, 32'h1011_3F22, ok);
    if (!ok)
      fail("cfg_rst_mid_traffic: write not accepted");
    cfg_rst_n = 1'b0;
    cfg_fall_cycle = cycle;
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    axi_quiet = 1;
    wait_cycles(8);
    u_axi.axi_bready = 1'b1;
    @(negedge clk);
    cfg_rst_n = 1'b1;
    cfg_release_cycle = cycle;
    $display("cfg_rst_n released at cycle %0d", cycle);

    // The AXI side runs at the third cfg_clk edge that samples cfg_rst_n high
    $display("case cfg_first_cycle");
    repeat (2) @(posedge cfg_clk);
    fork
      begin
        @(posedge cfg_clk);
        @(negedge clk);
        axi_quiet = 0;
      end
    join_none
    if (axi_bvalid === 1'b1)
      fail("cfg_first_cycle: the dropped write was answered after cfg_rst_n");
    u_axi.axi_bready = 1'b0;
    u_axi.read(REG_CONFIG, data, resp);
    if (resp !== 2'd0 || data !== model.config_value())
      fail($sformatf("cfg_first_cycle: CONFIG reads %h resp %0d, expected %h", data, resp, model.config_value()));
    u_axi.read(REG_STATUS, data, resp);
    if (data[2:0] != model.generation)
      fail($sformatf("generation %0d after cfg_rst_n, expected %0d", data[2:0], model.generation));
    wait_cycles(400);
    traffic_stop = 1;
    check_idle("reset_cfg traffic");

    // With test_mode the cfg_clk logic sees cfg_rst_n directly, so a waiting read response drops with the pin
    $display("case cfg_rst_test_mode");
    @(negedge clk);
    test_mode = 1'b1;
    u_axi.start_read(REG_ID, ok);
    if (!ok)
      fail("cfg_rst_test_mode: read not accepted");
    repeat (6) @(posedge cfg_clk);
    if (axi_rvalid !== 1'b1)
      fail("cfg_rst_test_mode: no read response waits for rready");
    @(negedge clk);
    cfg_rst_n = 1'b0;
    #0.1;
    if (axi_rvalid !== 1'b0)
      fail("cfg_rst_test_mode: read response still valid with cfg_rst_n low");
    axi_quiet = 1;
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    @(negedge clk);
    axi_quiet = 0;
    repeat (4) @(posedge cfg_clk);
    if (axi_rvalid === 1'b1)
      fail("cfg_rst_test_mode: the dropped read was answered");
    @(negedge clk);
    test_mode = 1'b0;
    u_axi.read(REG_CONFIG, data, resp);
    if (resp !== 2'd0 || data !== model.config_value())
      fail($sformatf("cfg_rst_test_mode: CONFIG reads %h resp %0d, expected %h", data, resp, model.config_value()));
    check_idle("reset_cfg end");
  endtask

  // The router leaves reset two cycles after the block, then the throughput windows
  task automatic run_router_late();
    bit [41:0] lines[$];
    int start;
    int first;
    real rate;

    $display("case r7_router_late");
    core_reset(6, 2);
    wait_cycles(14);
    check_start_credits(2, 1);

    // Forward VC alone: forwards to lines with no entry, one a cycle
    $display("case r7_forward_window");
    u_router.strict_order = 1;
    u_l2.ready_percent = 100;
    start = cycle;
    for (int k = 0; k < 96; k++)
      send_forward(2'(k % 3), forward_line(k % 4, k), k[1], 0);
    wait_quiet("r7_forward_window", 600);
    rate = window_rate(ingress_log, start, 64, first);
    $display("FIGURE ingress_flits_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("forward window from cycle %0d carried %0.3f flits a cycle", first, rate));

    // Response VC: data to lines that wait
    $display("case r7_response_window");
    directory.automatic_answers = 0;
    for (int k = 0; k < 40; k++) begin
      bit [41:0] addr;
      addr = fresh_line(k % 4);
      lines.push_back(addr);
      miss(addr, new_ctx(k[0], 0, 0), 0);
    end
    wait_requests("r7 requests", 400);
    start = cycle;
    foreach (lines[i])
      send_data(directory.plans[lines[i]].txn, i[0], 0, i[1], 0);
    directory.clear();
    directory.automatic_answers = 1;
    wait_quiet("r7_response_window", 600);
    rate = window_rate(ingress_log, start, 64, first);
    $display("FIGURE ingress_flits_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("response window from cycle %0d carried %0.3f flits a cycle", first, rate));
    rate = window_rate(fill_log, start, 64, first);
    if (rate < 0.5)
      fail($sformatf("fill window from cycle %0d carried %0.3f lines a cycle", first, rate));
    check_idle("router_late end");
  endtask

  // Ack-completed fills against a stream of latency-bound fills, and FILL_WAIT
  // Open every entry, then complete one line in every few by its ack within a stream of lines completed by their tail
  task automatic ack_fill_round(int wait_value, int every, int phase);
    bit [41:0] lines[$];
    bit [9:0] txns[$];

    reg_write(REG_CONFIG, {8'(wait_value), 24'h3F0000});
    directory.automatic_answers = 0;
    for (int k = 0; k < 4 * ENTRIES; k++) begin
      bit [41:0] addr;
      addr = fresh_line(k % 4);
      lines.push_back(addr);
      miss(addr, new_ctx(0, 0, 0), 0);
    end
    wait_requests("fill_wait requests", 600);
    foreach (lines[i]) begin
      if (!directory.plans.exists(lines[i]))
        fail($sformatf("no request for line %h", lines[i]));
      else
        txns.push_back(directory.plans[lines[i]].txn);
    end
    directory.clear();
    directory.automatic_answers = 1;

    for (int i = 0; i < txns.size(); i++) begin
      if (i % every == phase) begin
        send_data(txns[i], 0, 1, 0, 0);
        send_ack(txns[i], 0);
      end
      else
        send_data(txns[i], i[0], 0, 0, 0);
    end
    wait_quiet("ack_fill", 1200);
  endtask

  // An ack-completed fill of bank 1 while stage A2 holds a miss of the bank
  // The held miss is a refusal that waits for the retry queue with replay_ready low, or an allocation that waits for
  // the request FIFO with no VC 0 credit coming back. Neither uses an SRAM, so the fill must not wait for it.
  task automatic ack_fill_behind_a2(bit fifo_full, string where);
    bit [41:0] a;
    bit [41:0] refused_line;
    bit [9:0] t;
    bit [9:0] u;
    int sent;
    int deadline;
    int replays_before;
    int requests_before;

    reg_write(REG_CONFIG, {8'd16, 24'h3F0000});
    open_line(1, 1, 0, 0, a, t);
    send_data(t, 1, 1, 0, 0);
    wait_cycles(12);

    // Hold a miss of bank 1 in stage A2
    // With the router's eight VC 0 credits spent, sixteen misses of the other banks leave or fill the request FIFO.
    if (fifo_full) begin
      u_router.egress_stall = 1;
      directory.automatic_answers = 0;
      for (int k = 0; k < 16; k++)
        miss(fresh_line((k % 3 == 0) ? 0 : k % 3 + 1), new_ctx(k[0], 0, 0), 0);
      for (int k = 0; k < 3; k++)
        miss(fresh_line(1), new_ctx(k[0], 0, 0), 0);
    end
    else begin
      u_l2.hold_replay(1000);
      open_line(1, 0, 0, 0, refused_line, u);
      for (int k = 0; k < 7; k++)
        miss(refused_line, new_ctx(1, 0, 0), 0);
    end
    wait_cycles(40);
    if (alloc_ready !== 1'b0)
      fail($sformatf("%s: alloc_ready high, so stage A2 holds no miss", where));

    // Complete the line by its ack and wait for the fill
    replays_before = replay_log.size();
    requests_before = egress_log.size();
    sent = cycle;
    deadline = cycle + int'(model.fill_wait) + 40;
    send_ack(t, 0);
    while (!model.filled_at.exists(a) && cycle < deadline)
      @(negedge clk);
    if (!model.filled_at.exists(a))
      fail($sformatf("%s: no fill of line %h within %0d cycles of its last ack", where, a, deadline - sent));
    else
      $display("%s: fill of line %h sampled %0d cycles after its last ack was sent", where, a,
               model.filled_at[a] - sent);
    if (!fifo_full && replay_log.size() != replays_before)
      fail($sformatf("%s: a replay transferred while replay_ready was held low", where));
    if (fifo_full && egress_log.size() != requests_before)
      fail($sformatf("%s: a request flit left with no VC 0 credit returned", where));

    // Let the held misses go
    if (fifo_full) begin
      u_router.egress_stall = 0;
      directory.automatic_answers = 1;
      wait_requests(where, 300);
      foreach (directory.plans[p])
        directory.release_line(p, cycle);
    end
    else begin
      u_l2.ready_low_until = cycle;
      send_data(u, 0, 0, 0, 0);
    end
    wait_quiet(where, 1500);
  endtask

  task automatic run_fill_wait();
    int wait_values[3] = '{16, 4, 60};

    u_router.strict_order = 1;
    u_l2.ready_percent = 100;
    foreach (wait_values[w]) begin
      $display("case ack_fill_fill_wait_%0d", wait_values[w]);
      ack_fill_round(wait_values[w], 3, w);
    end

    // Each entry in turn waits long enough to become overdue
    for (int phase = 0; phase < 6; phase++) begin
      $display("case ack_fill_overdue phase %0d", phase);
      ack_fill_round(4, 6, phase);
    end

    // An ack-completed fill on an idle port goes at once
    $display("case ack_fill_idle");
    for (int bank = 0; bank < 4; bank++) begin
      bit [41:0] a;
      bit [9:0] t;
      open_line(bank, 1, 0, 0, a, t);
      send_data(t, 1, 2, 0, 0);
      send_ack(t, 3);
      send_ack(t, 5);
      wait_quiet("ack_fill_idle", 200);
    end

    // An ack-completed fill does not wait for a miss that stage A2 holds
    $display("case ack_fill_behind_refusal");
    ack_fill_behind_a2(0, "ack_fill_behind_refusal");
    $display("case ack_fill_behind_full_fifo");
    ack_fill_behind_a2(1, "ack_fill_behind_full_fifo");
    check_idle("fill_wait end");
  endtask

  // Random traffic with heavy forwards and replay_ready held low often
  task automatic run_random();
    $display("case random_mixed");
    directory.ack_percent = 60;
    random_traffic(6000, 40, 45, 10);
    check_idle("random mixed");
    $display("case random_light");
    directory.ack_percent = 20;
    directory.max_delay = 10;
    random_traffic(4000, 25, 15, 2);
    check_idle("random end");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "registers": run_registers();
      "ordering": run_ordering();
      "alloc": run_alloc();
      "resources": run_resources();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "router_late": run_router_late();
      "fill_wait": run_fill_wait();
      "random": run_random();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask
