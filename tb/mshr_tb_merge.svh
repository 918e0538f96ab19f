// Secondary-miss merge cases

  // One round of a case: a line, its merges, a forward, further misses, the data and the replay port
  typedef struct {
    string name;
    int bank;
    bit getm;
    bit owned;
    bit epoch;
    int merges;
    bit [7:0] merge_getm;
    int spacing;
    int hold;
    int forward;
    bit forward_epoch;
    int forward_at;
    int probes;
    bit [1:0] probe_getm;
    int probe_at;
    bit other_line;
    int release_at;
    int data_at;
    bit exclusive;
    int acks;
    bit data_epoch;
    string items;
    int retries;
    bit either;
    int fill_state;
  } merge_plan_t;

  localparam int NONE = -1000;

  // Sweeps and rounds take their length from a plusarg, so that the simulator keeps each case as a loop
  int merge_rounds;
  int merged_rounds;
  int refused_rounds;

  // Replay types of a line since a cycle, Retries left out, since their order against the banks is free
  function automatic string items_of(bit [41:0] addr, int since);
    string text;
    text = "";
    foreach (replay_log[i])
      if (replay_log[i].addr == addr && replay_log_cycle[i] >= since && replay_log[i].kind != REPLAY_RETRY)
        text = {text, $sformatf("%0d", replay_log[i].kind)};
    return text;
  endfunction

  function automatic int retries_of(bit [41:0] addr, int since);
    int count;
    count = 0;
    foreach (replay_log[i])
      if (replay_log[i].addr == addr && replay_log_cycle[i] >= since && replay_log[i].kind == REPLAY_RETRY)
        count++;
    return count;
  endfunction

  // Check a round: exactly its outcome, or in a race the merged record first or a Retry instead of it
  function automatic void expect_outcome(bit [41:0] addr, int since, string items, int retries, bit either,
                                         string where);
    string seen;
    int seen_retries;
    seen = items_of(addr, since);
    seen_retries = retries_of(addr, since);
    if (either && seen == {"5", items} && seen_retries == retries)
      merged_rounds++;
    else if (either && seen == items && seen_retries == retries + 1)
      refused_rounds++;
    else if (either)
      fail($sformatf("%s: line %h replayed %s with %0d Retries, expected 5%s with %0d, or %s with %0d", where, addr,
                     seen, seen_retries, items, retries, items, retries + 1));
    else if (seen != items || seen_retries != retries)
      fail($sformatf("%s: line %h replayed %s with %0d Retries, expected %s with %0d", where, addr, seen,
                     seen_retries, items, retries));
  endfunction

  // Rounds of each case
  function automatic int rounds_of(string name);
    case (name)
      "merge_recheck_dropped", "merge_against_fwdgetm": return 2 * merge_rounds + 1;
      "merge_when_use_once", "stale_fwdgets_downgrades", "last_decided_at_read": return merge_rounds / 2;
      "exit_only_on_accept": return merge_rounds - 1;
      default: return merge_rounds;
    endcase
  endfunction

  // The plan of one round of a case
  function automatic merge_plan_t plan_of(string name, int k);
    merge_plan_t p;
    int offset;
    p.name = name;
    p.bank = k % 4;
    p.getm = 0;
    p.owned = 0;
    p.epoch = 0;
    p.merges = 0;
    p.merge_getm = '0;
    p.spacing = 0;
    p.hold = 0;
    p.forward = NONE;
    p.forward_epoch = 1;
    p.forward_at = 0;
    p.probes = 0;
    p.probe_getm = '0;
    p.probe_at = 0;
    p.other_line = 0;
    p.release_at = NONE;
    p.data_at = NONE;
    p.exclusive = 0;
    p.acks = 0;
    p.data_epoch = 0;
    p.items = "";
    p.retries = 0;
    p.either = 0;
    p.fill_state = -1;
    case (name)
      // A GetS merges onto any entry, a GetM onto a GetM entry only
      "merge_compatible": begin
        p.getm = k[0];
        p.epoch = k[1];
        p.merges = 3;
        p.merge_getm = 8'b010;
        p.spacing = 2;
        p.exclusive = k[0] || k[2];
        p.data_epoch = k[1];
        p.items = k[0] ? "555" : "55";
        p.retries = k[0] ? 0 : 1;
        p.fill_state = p.exclusive ? FILL_EXCLUSIVE : FILL_SHARED;
      end

      // The fifth merge onto one entry gets a Retry, back to back and spaced, filled by the tail or by an ack
      "merge_fourth_limit": begin
        p.getm = k[2];
        p.merges = 5;
        p.merge_getm = k[2] ? 8'h1F : 8'h00;
        p.spacing = k[0] ? 3 : 0;
        p.exclusive = k[2];
        p.acks = k[1];
        p.items = "5555";
        p.retries = 1;
      end

      // R1: once a forward is chained on the entry, every secondary miss gets a Retry
      "merge_after_forward": begin
        p.getm = k[0];
        p.merges = k[1];
        p.merge_getm = {7'd0, k[0]};
        p.forward = k[0] ? OP_FWDGETM : OP_FWDGETS;
        p.forward_at = -12;
        p.probes = 2;
        p.probe_getm = {k[0], 1'b0};
        p.exclusive = k[0];
        p.items = {k[1] ? "5" : "", k[0] ? "1" : "0"};
        p.retries = 2;
      end

      // An Inv marks a GetS entry use-once, so a later secondary miss gets a Retry
      "merge_when_use_once": begin
        p.forward = OP_INV;
        p.forward_epoch = 0;
        p.forward_at = -12;
        p.probes = 1;
        p.items = "2";
        p.retries = 1;
        p.fill_state = FILL_USE_ONCE;
      end

      // S3: an Inv after merges holds the fill (state 3) until the type 6 record, and a DataE clears the mark;
      // the replay port is held for some lines, so that the Inv reaches the L2 after the fill
      "held_fill_dropped": begin
        p.merges = 1 + k[0] + k[1];
        p.spacing = 2;
        p.hold = k[1] ? 40 : 0;
        p.forward = OP_INV;
        p.forward_epoch = 0;
        p.forward_at = -12;
        p.probes = 1;
        p.exclusive = k[2];
        p.data_epoch = 1;
        p.items = (p.merges == 1) ? "2" : (p.merges == 2) ? "25" : "255";
        p.items = {p.items, k[2] ? "5" : "6"};
        p.retries = 1;
        p.fill_state = k[2] ? FILL_EXCLUSIVE : FILL_HELD;
      end

      // M4: a FwdGetS for the held epoch of an owned upgrade must not downgrade the line that a merged GetM needs
      "stale_fwdgets_downgrades": begin
        p.getm = 1;
        p.owned = 1;
        p.epoch = k[0];
        p.merges = 1;
        p.merge_getm = 8'h01;
        p.hold = 40;
        p.forward = OP_FWDGETS;
        p.forward_epoch = k[0];
        p.data_at = 6;
        p.exclusive = 1;
        p.data_epoch = !k[0];
        p.items = "05";
      end

      // S4: a forward to the entry from before to after the merge, FwdGetS onto GetS or FwdGetM onto GetM
      "merge_recheck_dropped", "merge_against_fwdgetm": begin
        offset = k - merge_rounds;
        p.bank = (k + 4) % 4;
        p.getm = (name == "merge_against_fwdgetm");
        p.forward = p.getm ? OP_FWDGETM : OP_FWDGETS;
        p.forward_at = offset;
        p.probes = 1;
        p.probe_getm = {1'b0, p.getm};
        p.exclusive = p.getm;
        p.items = p.getm ? "1" : "0";
        p.either = 1;
      end

      // The last record transfers and the entry leaves DRAIN around the merge, and a miss to another line
      // of the bank follows it and may take the freed entry
      "exit_despite_append": begin
        p.merges = 1;
        p.hold = 60;
        p.data_at = 0;
        p.probes = 1;
        p.probe_at = 24;
        p.other_line = 1;
        p.release_at = 24 + k;
        p.items = "5";
        p.either = 1;
      end

      // A merge while the entry's last record waits at the port is replayed after it
      "last_decided_at_read": begin
        p.merges = 1;
        p.hold = 60;
        p.data_at = 0;
        p.probes = 1;
        p.probe_at = 20;
        p.items = "55";
      end

      // A merge around the fill of an entry whose chain is empty; the bank must then go idle
      "exit_only_on_accept": begin
        p.data_at = 0;
        p.probes = 1;
        p.probe_at = k - 2;
        p.items = "";
        p.either = 1;
      end
      default: fail($sformatf("no merge case named %s", name));
    endcase
    return p;
  endfunction

  // Run one round
  task automatic merge_round(merge_plan_t p);
    bit [41:0] a;
    bit [9:0] t;
    int since;
    int base;
    open_line(p.bank, p.getm, p.owned, p.epoch, a, t);
    since = cycle;
    for (int n = 0; n < p.merges; n++)
      miss(a, new_ctx(p.merge_getm[n], 0, 0), n * p.spacing);
    if (p.merges > 0)
      wait_requests(p.name, 300);
    if (p.hold > 0)
      u_l2.hold_replay(p.hold);

    // Forward, data and further misses at fixed cycles from base
    base = cycle + 16;
    if (p.forward != NONE)
      send_at(base + p.forward_at, VC_FORWARD, KIND_SINGLE,
              forward_flit(2'(p.forward), a, 7'($urandom), 10'($urandom), p.forward_epoch, 7'($urandom)));
    if (p.data_at != NONE) begin
      send_at(base + p.data_at, VC_RESPONSE, KIND_HEAD,
              data_flit(p.exclusive, t, 6'(p.acks), p.data_epoch, home_directory::random_beat()));
      send_at(base + p.data_at + 1, VC_RESPONSE, KIND_TAIL,
              data_flit(p.exclusive, t, 6'(p.acks), p.data_epoch, home_directory::random_beat()));
    end
    for (int n = 0; n < p.probes; n++)
      miss(a, new_ctx(p.probe_getm[n], 0, 0), base + p.probe_at - cycle);
    if (p.other_line)
      miss(fresh_line(p.bank), new_ctx(1, 0, 0), base + p.probe_at - cycle);
    if (p.release_at != NONE)
      u_l2.ready_low_until = base + p.release_at;
    wait_requests(p.name, 300);
    if (p.data_at == NONE) begin
      send_data(t, p.exclusive, p.acks, p.data_epoch, 4);
      for (int n = 0; n < p.acks; n++)
        send_ack(t, 8);
    end
    wait_quiet(p.name, 400);

    expect_outcome(a, since, p.items, p.retries, p.either, p.name);
    if (p.fill_state >= 0)
      expect_fill_state(a, 2'(p.fill_state), p.name);
  endtask

  task automatic merge_forward_burst();
    bit [41:0] lines[$];
    bit [9:0] txns[$];
    bit [41:0] f;
    bit [9:0] u;
    int since;
    for (int bank = 0; bank < merge_rounds / 2; bank++) begin
      lines.delete();
      txns.delete();
      open_line(bank, 0, 0, 0, f, u);
      for (int k = 0; k < merge_rounds / 2; k++) begin
        bit [41:0] a;
        bit [9:0] t;
        open_line(bank, k[0], 0, 0, a, t);
        lines.push_back(a);
        txns.push_back(t);
      end
      since = cycle;
      u_l2.longest_ready_low = 0;
      for (int k = 0; k < 8 * merge_rounds; k++)
        send_forward(OP_FWDGETS, f, 0, 0);
      for (int k = 0; k < 3 * lines.size(); k++)
        miss(lines[k % lines.size()], new_ctx(0, 0, 0), 6);
      wait_requests("merge_forward_burst", 300);
      $display("merge_forward_burst: bank %0d, alloc_ready low for at most %0d cycles", bank, u_l2.longest_ready_low);
      if (u_l2.longest_ready_low > 2)
        fail($sformatf("merge_forward_burst: alloc_ready low for %0d cycles under the burst, bound 2",
                       u_l2.longest_ready_low));
      send_data(u, 0, 0, 0, 0);
      foreach (txns[k])
        send_data(txns[k], k[0], 0, 0, 2 * k);
      wait_quiet("merge_forward_burst", 1500);
      foreach (lines[k])
        expect_outcome(lines[k], since, "555", 0, 0, "merge_forward_burst");
    end
  endtask

  // rst_n alone while merges are in the allocation pipeline, then a miss and a read in the first cycle
  task automatic merge_reset_core();
    bit [41:0] a;
    bit [9:0] t;
    bit [9:0] stale;
    bit [31:0] data;
    bit [1:0] resp;
    int first_accept;
    open_line(1, 0, 0, 0, a, t);
    stale = t;
    for (int n = 0; n < 6; n++)
      miss(a, new_ctx(0, 0, 0), 0);
    wait_cycles(3);
    core_reset(6, 0);

    // A miss offered from the release is accepted at edge r+1, and a read in the first cfg_clk cycle is served
    fork
      open_line(1, 0, 0, 0, a, t);
      u_axi.read(REG_STATUS, data, resp);
    join
    first_accept = first_accept_cycle - reset_release_cycle;
    if (first_accept != 4)
      fail($sformatf("merge_reset_core: first miss accepted at edge p+%0d, expected r+1 = p+3", first_accept - 1));
    if (resp !== 2'd0 || data[2:0] != model.generation)
      fail($sformatf("merge_reset_core: STATUS reads %h resp %0d", data, resp));
    $display("merge_reset_core: read accepted after %0d cfg_clk cycles", u_axi.accept_waited);

    // The old generation's answer is dropped and the new entry's merge is answered
    miss(a, new_ctx(0, 0, 0), 2);
    send_data(stale, 0, 0, 0, 0);
    send_data(t, 0, 0, 0, 16);
    wait_quiet("merge_reset_core", 300);
    expect_outcome(a, reset_release_cycle, "5", 0, 0, "merge_reset_core");
  endtask

  // cfg_rst_n alone while merges go on, then a merge and a read in the first cycle after it
  task automatic merge_reset_cfg();
    bit [41:0] a;
    bit [9:0] t;
    bit [31:0] data;
    bit [1:0] resp;
    int since;
    open_line(2, 0, 0, 0, a, t);
    since = cycle;
    miss(a, new_ctx(0, 0, 0), 0);
    miss(a, new_ctx(0, 0, 0), 2);
    @(negedge clk);
    cfg_rst_n = 1'b0;
    cfg_fall_cycle = cycle;
    axi_quiet = 1;
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    cfg_release_cycle = cycle;

    // The AXI side runs at the third cfg_clk edge that samples cfg_rst_n high
    repeat (2) @(posedge cfg_clk);
    fork
      begin
        @(posedge cfg_clk);
        @(negedge clk);
        axi_quiet = 0;
      end
    join_none
    miss(a, new_ctx(0, 0, 0), 0);
    u_axi.read(REG_CONFIG, data, resp);
    if (resp !== 2'd0 || data !== model.config_value())
      fail($sformatf("merge_reset_cfg: CONFIG reads %h resp %0d, expected %h", data, resp, model.config_value()));
    send_data(t, 0, 0, 0, 16);
    wait_quiet("merge_reset_cfg", 300);
    expect_outcome(a, since, "555", 0, 0, "merge_reset_cfg");
  endtask

  task automatic run_merge();
    string names[$];
    merge_plan_t plan;
    if (!$value$plusargs("merge_rounds=%d", merge_rounds))
      merge_rounds = 8;
    if (!model.final_revision)
      fail("the merge run needs +revision=final");
    u_router.strict_order = 1;
    u_l2.ready_percent = 100;
    u_l2.line_checks = 1;

    // Every case ends with the counters checked, from this one place
    names = '{"merge_compatible", "merge_fourth_limit", "merge_after_forward", "merge_when_use_once",
              "held_fill_dropped", "stale_fwdgets_downgrades", "merge_recheck_dropped", "merge_against_fwdgetm",
              "exit_despite_append", "last_decided_at_read", "exit_only_on_accept", "merge_forward_burst",
              "merge_reset_core", "merge_reset_cfg"};
    foreach (names[i]) begin
      $display("case %s", names[i]);
      merged_rounds = 0;
      refused_rounds = 0;
      if (names[i] == "merge_forward_burst")
        merge_forward_burst();
      else if (names[i] == "merge_reset_core")
        merge_reset_core();
      else if (names[i] == "merge_reset_cfg")
        merge_reset_cfg();
      else begin
        for (int k = 0; k < rounds_of(names[i]); k++) begin
          plan = plan_of(names[i], k);
          merge_round(plan);
        end
      end
      if (merged_rounds + refused_rounds > 0)
        $display("%s: %0d rounds merged, %0d refused", names[i], merged_rounds, refused_rounds);

      // A sweep across a forward must see both outcomes, or it never crossed the race
      if (names[i] == "merge_recheck_dropped" || names[i] == "merge_against_fwdgetm")
        if (merged_rounds == 0 || refused_rounds == 0)
          fail($sformatf("%s: the sweep never crossed the race", names[i]));
      check_counters(names[i]);
    end
    check_idle("merge end");
    $display("merge: %0d merged records answered at the L2, %0d secondary misses", u_l2.merged_answered,
             model.secondary_misses);
  endtask
