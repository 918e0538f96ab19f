// Miss buffer reference model

package mshr_ref_pkg;

  localparam int BANKS = 4;
  localparam int RECORDS = 128;
  localparam int MAX_ENTRIES = 32;
  localparam int FILL_BOUND = 6;
  localparam int FILL_EDGES = 5;

  // Flit fields
  localparam bit [1:0] VC_REQUEST = 2'd0;
  localparam bit [1:0] VC_FORWARD = 2'd1;
  localparam bit [1:0] VC_RESPONSE = 2'd2;
  localparam bit [1:0] KIND_HEAD = 2'd0;
  localparam bit [1:0] KIND_BODY = 2'd1;
  localparam bit [1:0] KIND_TAIL = 2'd2;
  localparam bit [1:0] KIND_SINGLE = 2'd3;

  localparam bit [1:0] OP_GETS = 2'd0;
  localparam bit [1:0] OP_GETM = 2'd1;
  localparam bit [1:0] OP_FWDGETS = 2'd0;
  localparam bit [1:0] OP_FWDGETM = 2'd1;
  localparam bit [1:0] OP_INV = 2'd2;
  localparam bit [1:0] OP_DATAS = 2'd0;
  localparam bit [1:0] OP_DATAE = 2'd1;
  localparam bit [1:0] OP_INVACK = 2'd2;

  // Replay types
  localparam bit [3:0] REPLAY_FWDGETS = 4'd0;
  localparam bit [3:0] REPLAY_FWDGETM = 4'd1;
  localparam bit [3:0] REPLAY_INV = 4'd2;
  localparam bit [3:0] REPLAY_RETRY = 4'd3;
  localparam bit [3:0] REPLAY_REFUSED = 4'd4;

  // Fill states
  localparam bit [1:0] FILL_SHARED = 2'd0;
  localparam bit [1:0] FILL_EXCLUSIVE = 2'd1;
  localparam bit [1:0] FILL_USE_ONCE = 2'd2;

  // Entry states
  localparam int ST_FREE = 0;
  localparam int ST_WAIT = 1;
  localparam int ST_FILL = 2;
  localparam int ST_DRAIN = 3;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_DROPPED = 12'h00C;
  localparam bit [11:0] REG_ERRORS = 12'h010;
  localparam bit [11:0] REG_RETRIES = 12'h014;
  localparam bit [11:0] REG_REFUSED = 12'h018;
  localparam bit [11:0] REG_FREE01 = 12'h01C;
  localparam bit [11:0] REG_FREE23 = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h4D534852;

  typedef bit [287:0] flit_t;

  typedef struct packed {
    bit [3:0] kind;
    bit [41:0] addr;
    bit [6:0] requester;
    bit [9:0] txn;
    bit [45:0] ctx;
  } replay_t;

  typedef struct packed {
    bit [41:0] addr;
    bit [45:0] ctx;
  } miss_t;

  // Flit builders
  function automatic flit_t header(bit [1:0] opcode, bit [6:0] dest, bit [6:0] source, bit [9:0] txn, bit [5:0] acks);
    flit_t f;
    f = '0;
    f[287:286] = opcode;
    f[285:279] = dest;
    f[278:272] = source;
    f[271:262] = txn;
    f[261:256] = acks;
    return f;
  endfunction

  function automatic flit_t forward_flit(bit [1:0] opcode, bit [41:0] addr, bit [6:0] requester, bit [9:0] txn,
                                         bit epoch, bit [6:0] dest, bit [5:0] acks = 6'd0);
    flit_t f;
    f = header(opcode, dest, 7'h55, txn, (opcode == OP_FWDGETM) ? acks : 6'd0);
    f[41:0] = addr;
    f[48:42] = requester;
    f[49] = epoch;
    return f;
  endfunction

  function automatic flit_t data_flit(bit exclusive, bit [9:0] txn, bit [5:0] acks, bit epoch, bit [255:0] beat);
    flit_t f;
    f = header(exclusive ? OP_DATAE : OP_DATAS, 7'h00, {epoch, 6'd0}, txn, acks);
    f[255:0] = beat;
    return f;
  endfunction

  function automatic flit_t ack_flit(bit [9:0] txn, bit [255:0] junk);
    flit_t f;
    f = header(OP_INVACK, 7'h00, 7'h00, txn, 6'd0);
    f[255:0] = junk;
    return f;
  endfunction

  function automatic string replay_text(replay_t r);
    return $sformatf("type %0d addr %h requester %h txn %h ctx %h", r.kind, r.addr, r.requester, r.txn, r.ctx);
  endfunction

  // One entry of the model
  class ref_entry;
    int bank;
    int index;
    int state;
    bit [41:0] addr;
    bit [45:0] ctx;
    int accept_cycle;
    int acks;
    bit beat0;
    bit beat1;
    bit [255:0] data0;
    bit [255:0] data1;
    bit exclusive;
    bit use_once;
    bit granted_epoch;
    bit fwdm_chained;
    bit held_owner;
    bit [5:0] fwdm_acks;
    replay_t chain[$];
    int released;
    bit by_tail;
    int tail_sample;
    int complete_cycle;
    int fill_cycle;

    function new(int bank_number, bit [41:0] line_addr, bit [45:0] line_ctx, int cycle);
      bank = bank_number;
      index = -1;
      state = ST_WAIT;
      addr = line_addr;
      ctx = line_ctx;
      accept_cycle = cycle;
      acks = 0;
      beat0 = 0;
      beat1 = 0;
      data0 = '0;
      data1 = '0;
      exclusive = 0;
      use_once = 0;
      granted_epoch = 0;
      fwdm_chained = 0;
      held_owner = line_ctx[1];
      fwdm_acks = 6'd0;
      released = 0;
      by_tail = 0;
      tail_sample = 0;
      complete_cycle = 0;
      fill_cycle = 0;
    endfunction

    function bit [1:0] fill_state();
      if (exclusive)
        return FILL_EXCLUSIVE;
      if (use_once)
        return FILL_USE_ONCE;
      return FILL_SHARED;
    endfunction

    function bit [45:0] fill_ctx();
      bit [45:0] c;
      c = ctx;
      c[2] = granted_epoch;
      return c;
    endfunction
  endclass

  // A replay item that the model expects
  class ref_replay;
    replay_t item;
    ref_entry owner;
    int decided;
    int held_bank;
    int held_index;

    function new(replay_t r, ref_entry e, int cycle);
      item = r;
      owner = e;
      decided = cycle;
      held_bank = -1;
      held_index = -1;
    endfunction
  endclass

  class mshr_ref;
    int entries;
    int free_margin;

    // Configuration and status
    bit [6:0] node_id;
    bit [6:0] home_base;
    bit [6:0] home_mask;
    bit [7:0] fill_wait;
    bit [2:0] generation;
    int dropped;
    int errors;
    int retries;
    int refused;

    // Entries and queues
    ref_entry slot[BANKS][MAX_ENTRIES];
    int freed_cycle[BANKS][MAX_ENTRIES];
    int release_edge_of[BANKS][MAX_ENTRIES];
    ref_entry live[bit [41:0]];
    int live_count[BANKS];
    int records_used[BANKS];
    ref_entry pending_request[$];
    miss_t retry_expect[$];
    ref_replay replay_expect[$];
    ref_entry fill_expect[$];
    int freed_at[bit [41:0]];
    int freed_slot[bit [41:0]];
    bit [41:0] freed_lines[$];
    bit [1:0] filled_state[bit [41:0]];
    int filled_at[bit [41:0]];

    // Release edge of a line's last entry, and the last edge at which a queued forward of the line left the port
    int released_at[bit [41:0]];
    int forward_sent_at[bit [41:0]];

    // Results
    int failures;
    int max_fill_latency;
    int tail_fills;
    int ack_fills;
    ref_entry last_ack_fill;
    int requests_seen;
    int replays_seen;
    int retries_seen;
    bit quiet_log;

    function new(int entries_per_bank);
      entries = entries_per_bank;
      free_margin = 6;
      failures = 0;
      max_fill_latency = 0;
      tail_fills = 0;
      ack_fills = 0;
      last_ack_fill = null;
      requests_seen = 0;
      replays_seen = 0;
      retries_seen = 0;
      quiet_log = 0;
      generation = 0;
      reset_core(0);
    endfunction

    function void fail(int cycle, string text);
      failures++;
      if (failures <= 30)
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endfunction

    // Clear what rst_n clears
    function void reset_core(int cycle);
      node_id = 7'd0;
      home_base = 7'd0;
      home_mask = 7'h3F;
      fill_wait = 8'd16;
      dropped = 0;
      errors = 0;
      retries = 0;
      refused = 0;
      for (int b = 0; b < BANKS; b++) begin
        live_count[b] = 0;
        records_used[b] = 0;
        for (int i = 0; i < MAX_ENTRIES; i++) begin
          slot[b][i] = null;
          freed_cycle[b][i] = cycle - 1000;
          release_edge_of[b][i] = cycle - 1000;
        end
      end
      live.delete();
      freed_lines.delete();
      released_at.delete();
      forward_sent_at.delete();
      pending_request.delete();
      retry_expect.delete();
      replay_expect.delete();
      fill_expect.delete();
    endfunction

    function void power_on(int cycle);
      generation = 3'd0;
      reset_core(cycle);
    endfunction

    function void reset_alone(int cycle);
      generation = generation + 3'd1;
      reset_core(cycle);
    endfunction

    function int saturate(int value);
      return (value > 65535) ? 65535 : value;
    endfunction

    function bit [6:0] home_node(bit [41:0] addr);
      return (addr[8:2] & home_mask) | home_base;
    endfunction

    function int free_records(int bank);
      return RECORDS - records_used[bank];
    endfunction

    function int reserved(int bank);
      int count;
      count = 0;
      foreach (live[a]) begin
        if (live[a].bank == bank && live[a].state == ST_WAIT && !live[a].fwdm_chained)
          count++;
      end
      return count;
    endfunction

    function bit idle();
      if (live.num() != 0 || pending_request.size() != 0 || retry_expect.size() != 0)
        return 0;
      if (replay_expect.size() != 0 || fill_expect.size() != 0)
        return 0;
      return 1;
    endfunction

    function int total_live();
      return live.num();
    endfunction

    function int line_state(bit [41:0] addr);
      if (!live.exists(addr))
        return ST_FREE;
      return live[addr].state;
    endfunction

    // Outstanding work, for the bench's waits
    function int outstanding();
      return pending_request.size() + retry_expect.size() + replay_expect.size() + fill_expect.size();
    endfunction

    // The forward in the register in front of stage M
    bit register_valid;
    bit [41:0] register_addr;

    // Bank in which stage A2 allocates in this cycle, or -1
    int allocating_bank = -1;

    // Acceptance edge of the first miss behind the one in A2, if any
    int next_accepted = 1 << 30;

    // Line and acceptance edge of the miss decided last
    bit [41:0] last_miss_addr;
    int last_miss_accepted = -1000;

    // Entries that a miss in A2 can take
    // A released entry is taken only from the cycle after its release edge, and not while a miss accepted up to
    // that edge waits behind the miss in A2.
    function int open_entries(int bank, int cycle);
      int count;
      count = entries - live_count[bank];
      for (int i = 0; i < entries; i++)
        if (slot[bank][i] == null
            && (release_edge_of[bank][i] >= cycle - 1 || next_accepted <= release_edge_of[bank][i]))
          count--;
      return count;
    endfunction

    // Refusal rules of a miss in stage A2, for a miss accepted at edge accepted
    // A line's entry stays in the intake compare up to its release edge, a miss accepted right behind one of the same
    // line meets it in A2 whatever its outcome, and a forward of the line that left the port after the miss was
    // accepted refuses it as if it were still queued.
    function bit refuses(bit [41:0] addr, int accepted, int cycle);
      int bank;
      bank = addr[1:0];
      if (live.exists(addr))
        return 1;
      if (released_at.exists(addr) && released_at[addr] >= accepted)
        return 1;
      if (addr == last_miss_addr && accepted <= last_miss_accepted + 1)
        return 1;
      if (forward_sent_at.exists(addr) && forward_sent_at[addr] >= accepted)
        return 1;
      if (open_entries(bank, cycle) <= 0)
        return 1;
      if (free_records(bank) < reserved(bank) + 2)
        return 1;
      foreach (replay_expect[i])
        if (replay_expect[i].item.addr == addr && replay_expect[i].item.kind != REPLAY_RETRY)
          return 1;
      if (register_valid && register_addr == addr)
        return 1;
      return 0;
    endfunction

    // Miss in stage A2
    function void miss(int cycle, int accepted, bit [41:0] addr, bit [45:0] ctx);
      int bank;
      bit refuse;
      ref_entry e;
      bank = addr[1:0];
      refuse = refuses(addr, accepted, cycle);
      last_miss_addr = addr;
      last_miss_accepted = accepted;
      if (refuse) begin
        retry_expect.push_back('{addr: addr, ctx: ctx});
        retries = saturate(retries + 1);
        return;
      end
      e = new(bank, addr, ctx, cycle);
      live[addr] = e;
      live_count[bank]++;
      records_used[bank]++;
      pending_request.push_back(e);
    endfunction

    // Request flit seen on mesh egress
    function void request_out(int cycle, flit_t f);
      ref_entry e;
      bit [9:0] txn;
      int index;
      flit_t expected;
      requests_seen++;
      if (pending_request.size() == 0) begin
        fail(cycle, $sformatf("request flit with no allocated miss: %h", f));
        return;
      end
      e = pending_request.pop_front();
      txn = f[271:262];
      index = txn[4:0];
      expected = header({1'b0, e.ctx[0]}, home_node(e.addr), node_id, {generation, e.bank[1:0], txn[4:0]}, 6'd0);
      expected[41:0] = e.addr;
      expected[42] = e.ctx[1];
      if (f !== expected) begin
        fail(cycle, $sformatf("request flit %h, expected %h", f, expected));
        return;
      end
      if (index >= entries) begin
        fail(cycle, $sformatf("request names entry %0d beyond the bank", index));
        return;
      end
      if (slot[e.bank][index] != null) begin
        fail(cycle, $sformatf("request for line %h takes entry %0d.%0d, held by line %h",
                              e.addr, e.bank, index, slot[e.bank][index].addr));
        return;
      end
      for (int j = 0; j < index; j++) begin
        if (slot[e.bank][j] == null && freed_cycle[e.bank][j] + free_margin < e.accept_cycle)
          fail(cycle, $sformatf("line %h took entry %0d.%0d while entry %0d was free", e.addr, e.bank, index, j));
      end
      e.index = index;
      slot[e.bank][index] = e;
    endfunction

    function void count_error();
      errors = saturate(errors + 1);
    endfunction

    function void count_dropped();
      dropped = saturate(dropped + 1);
    endfunction

    // Flit on VC 0 or 3, dropped without a credit
    function void bad_vc(int cycle);
      count_error();
    endfunction

    // Response in stage M
    function void response(int cycle, int sample, bit [1:0] kind, flit_t f);
      bit [1:0] opcode;
      bit [9:0] txn;
      ref_entry e;
      bit is_tail;
      opcode = f[287:286];
      txn = f[271:262];
      is_tail = 0;
      if (opcode == 2'd3) begin
        count_error();
        return;
      end
      if (opcode == OP_INVACK && kind != KIND_SINGLE) begin
        count_error();
        return;
      end
      if (opcode != OP_INVACK && kind != KIND_HEAD && kind != KIND_TAIL) begin
        count_error();
        return;
      end
      if (txn[9:7] != generation) begin
        count_dropped();
        return;
      end
      e = slot[txn[6:5]][txn[4:0]];
      if (e == null || e.state != ST_WAIT) begin
        count_dropped();
        return;
      end
      if (opcode == OP_INVACK) begin
        e.acks = e.acks - 1;
      end
      else if (kind == KIND_HEAD) begin
        if (e.beat0) begin
          count_error();
          return;
        end
        e.beat0 = 1;
        e.data0 = f[255:0];
        e.acks = e.acks + int'(f[261:256]);
        e.exclusive = (opcode == OP_DATAE);
        if (e.exclusive)
          e.use_once = 0;
        e.granted_epoch = f[278];
      end
      else begin
        if (!e.beat0 || e.beat1) begin
          count_error();
          return;
        end
        e.beat1 = 1;
        e.data1 = f[255:0];
        is_tail = 1;
      end
      if (e.beat0 && e.beat1 && e.acks == 0) begin
        e.state = ST_FILL;
        e.by_tail = is_tail;
        e.tail_sample = sample;
        e.complete_cycle = cycle;
        fill_expect.push_back(e);
      end
    endfunction

    function void queue_replay(int cycle, replay_t r);
      ref_replay item;
      item = new(r, null, cycle);
      replay_expect.push_back(item);
    endfunction

    // The entry keeps the ack count of its one FwdGetM
    function void release_record(int cycle, ref_entry e, replay_t r);
      ref_replay item;
      if (r.kind == REPLAY_FWDGETM)
        r.ctx[8:3] = e.fwdm_acks;
      item = new(r, e, cycle);
      replay_expect.push_back(item);
      e.released++;
    endfunction

    // Forward in stage M; returns 0 when the forward has to wait for a record
    function bit forward(int cycle, bit [1:0] kind, flit_t f);
      bit [1:0] opcode;
      replay_t r;
      ref_entry e;
      bit may_append;
      int margin;
      opcode = f[287:286];
      if (opcode == 2'd3 || kind != KIND_SINGLE) begin
        count_error();
        return 1;
      end
      r.kind = {2'b00, opcode};
      r.addr = f[41:0];
      r.requester = f[48:42];
      r.txn = f[271:262];
      r.ctx = forward_ctx(f);
      if (!live.exists(r.addr)) begin
        queue_replay(cycle, r);
        // The design may still have appended it to the entry that just left DRAIN
        if (freed_at.exists(r.addr) && freed_at[r.addr] + 3 >= cycle && freed_slot[r.addr] >= 0) begin
          replay_expect[$].held_bank = freed_slot[r.addr] / MAX_ENTRIES;
          replay_expect[$].held_index = freed_slot[r.addr] % MAX_ENTRIES;
          freed_cycle[replay_expect[$].held_bank][replay_expect[$].held_index] = 1 << 30;
        end
        return 1;
      end
      e = live[r.addr];

      // An allocation in the same cycle takes a record and adds a reservation
      margin = (allocating_bank == e.bank) ? 2 : 0;
      if (e.state == ST_WAIT) begin
        if (opcode == OP_INV) begin
          if (e.ctx[0] == 1'b0)
            e.use_once = 1;
          queue_replay(cycle, r);
          return 1;
        end
        if (e.held_owner && f[49] == e.ctx[2]) begin
          if (opcode == OP_FWDGETM)
            e.held_owner = 0;
          queue_replay(cycle, r);
          return 1;
        end
        if (opcode == OP_FWDGETM && !e.fwdm_chained) begin
          e.fwdm_chained = 1;
          append(cycle, e, r);
          return 1;
        end
        may_append = free_records(e.bank) > reserved(e.bank) + margin;
        if (may_append) begin
          append(cycle, e, r);
          return 1;
        end
        if (opcode == OP_FWDGETS) begin
          r.kind = REPLAY_REFUSED;
          refused = saturate(refused + 1);
          queue_replay(cycle, r);
          return 1;
        end
        return 0;
      end
      if (free_records(e.bank) <= reserved(e.bank) + margin)
        return 0;
      append(cycle, e, r);
      return 1;
    endfunction

    // Replay context of a forward: its epoch, and a FwdGetM's ack count
    function bit [45:0] forward_ctx(flit_t f);
      bit [45:0] c;
      c = '0;
      c[2] = f[49];
      if (f[287:286] == OP_FWDGETM)
        c[8:3] = f[261:256];
      return c;
    endfunction

    function void append(int cycle, ref_entry e, replay_t r);
      if (r.kind == REPLAY_FWDGETM)
        e.fwdm_acks = r.ctx[8:3];
      records_used[e.bank]++;
      if (e.state == ST_DRAIN)
        release_record(cycle, e, r);
      else
        e.chain.push_back(r);
    endfunction

    // Forward that the model would hold but the design took; the design frees records a little earlier
    function void forward_anyway(int cycle, bit [1:0] kind, flit_t f);
      replay_t r;
      ref_entry e;
      r.kind = {2'b00, f[287:286]};
      r.addr = f[41:0];
      r.requester = f[48:42];
      r.txn = f[271:262];
      r.ctx = forward_ctx(f);
      e = live[r.addr];
      if (e.state == ST_WAIT && r.kind == REPLAY_FWDGETM)
        e.fwdm_chained = 1;
      append(cycle, e, r);
    endfunction

    // A miss accepted up to the release edge still finds the entry in its intake compare
    function void free_entry(int cycle, ref_entry e, int release_edge);
      e.state = ST_FREE;
      live.delete(e.addr);
      freed_at[e.addr] = cycle;
      released_at[e.addr] = release_edge;
      freed_slot[e.addr] = e.bank * MAX_ENTRIES + e.index;
      freed_lines.push_back(e.addr);
      live_count[e.bank]--;
      records_used[e.bank]--;
      if (e.index >= 0) begin
        slot[e.bank][e.index] = null;
        freed_cycle[e.bank][e.index] = cycle;
        release_edge_of[e.bank][e.index] = release_edge;
      end
    endfunction

    // Replay transfer on the south edge
    function void replay_out(int cycle, replay_t r);
      int found;
      ref_replay item;
      replays_seen++;
      if (r.kind == REPLAY_RETRY) begin
        miss_t m;
        replay_t expected;
        retries_seen++;
        found = -1;
        for (int i = 0; i < retry_expect.size(); i++) begin
          if (retry_expect[i].ctx == r.ctx) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail(cycle, $sformatf("retry with no refused miss: %s", replay_text(r)));
          return;
        end
        if (found > 0)
          fail(cycle, $sformatf("retry of line %h before the retry of line %h, accepted earlier", r.addr,
                                retry_expect[0].addr));
        m = retry_expect[found];
        retry_expect.delete(found);
        expected.kind = REPLAY_RETRY;
        expected.addr = m.addr;
        expected.requester = m.ctx[9:3];
        expected.txn = m.ctx[19:10];
        expected.ctx = m.ctx;
        if (r !== expected)
          fail(cycle, $sformatf("retry %s, expected %s", replay_text(r), replay_text(expected)));
        return;
      end
      found = -1;
      for (int i = 0; i < replay_expect.size(); i++) begin
        if (replay_expect[i].item.addr == r.addr && replay_expect[i].item.kind != REPLAY_RETRY) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail(cycle, $sformatf("unexpected replay: %s", replay_text(r)));
        return;
      end
      item = replay_expect[found];
      replay_expect.delete(found);
      if (r !== item.item)
        fail(cycle, $sformatf("replay %s, expected %s", replay_text(r), replay_text(item.item)));
      if (item.held_bank >= 0) begin
        freed_cycle[item.held_bank][item.held_index] = cycle;
        freed_at[item.item.addr] = cycle;
      end
      if (item.owner == null)
        forward_sent_at[item.item.addr] = cycle;
      if (item.owner != null) begin
        item.owner.released--;
        records_used[item.owner.bank]--;
        if (item.owner.state == ST_DRAIN && item.owner.released == 0)
          free_entry(cycle, item.owner, cycle + 1);
      end
    endfunction

    // Fill seen on the south edge: beat 1 sampled at cycle
    function void fill_out(int cycle, bit [1:0] state, bit [45:0] ctx, bit [255:0] data0, bit [255:0] data1);
      int found;
      ref_entry e;
      int latency;
      found = -1;
      for (int i = 0; i < fill_expect.size(); i++) begin
        if (fill_expect[i].fill_ctx() == ctx) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail(cycle, $sformatf("unexpected fill, ctx %h state %0d", ctx, state));
        return;
      end
      e = fill_expect[found];
      fill_expect.delete(found);
      if (state !== e.fill_state())
        fail(cycle, $sformatf("fill of line %h has state %0d, expected %0d", e.addr, state, e.fill_state()));
      if (data0 !== e.data0 || data1 !== e.data1)
        fail(cycle, $sformatf("fill data of line %h differs", e.addr));
      if (e.by_tail) begin
        latency = cycle - e.tail_sample;
        tail_fills++;
        if (latency > max_fill_latency)
          max_fill_latency = latency;
        if (latency > FILL_BOUND)
          fail(cycle, $sformatf("fill of line %h took %0d cycles from its tail, beyond the bound", e.addr, latency));
        else if (latency != FILL_EDGES)
          fail(cycle, $sformatf("fill of line %h took %0d cycles from its tail; beat 1 is due at edge 5", e.addr, latency));
      end
      else begin
        ack_fills++;
        last_ack_fill = e;
        latency = cycle - e.complete_cycle;
        if (latency > int'(fill_wait) + 32)
          fail(cycle, $sformatf("ack-completed fill of line %h (entry %0d.%0d, complete at %0d) waited %0d cycles",
                                e.addr, e.bank, e.index, e.complete_cycle, latency));
      end
      e.fill_cycle = cycle;
      filled_state[e.addr] = state;
      filled_at[e.addr] = cycle;
      e.state = ST_DRAIN;
      while (e.chain.size() != 0)
        release_record(cycle, e, e.chain.pop_front());
      if (e.released == 0)
        free_entry(cycle, e, cycle);
    endfunction

    // Register contents
    function bit [31:0] config_value();
      return {fill_wait, 1'b0, home_mask, 1'b0, home_base, 1'b0, node_id};
    endfunction

    function void write_config(bit [31:0] value);
      node_id = value[6:0];
      home_base = value[14:8];
      home_mask = value[22:16];
      fill_wait = value[31:24];
    endfunction

    function bit [31:0] free_pair(int low_bank);
      bit [31:0] value;
      value = '0;
      value[7:0] = free_records(low_bank);
      value[23:16] = free_records(low_bank + 1);
      return value;
    endfunction

    function bit [31:0] status_value();
      bit [31:0] value;
      value = '0;
      value[2:0] = generation;
      value[3] = idle();
      value[15:8] = total_live();
      return value;
    endfunction

    // Expected read data; returns 0 for an unmapped address
    function bit read_value(bit [11:0] addr, output bit [31:0] value);
      value = '0;
      case (addr)
        REG_ID: value = ID_VALUE;
        REG_CONFIG: value = config_value();
        REG_STATUS: value = status_value();
        REG_DROPPED: value = dropped;
        REG_ERRORS: value = errors;
        REG_RETRIES: value = retries;
        REG_REFUSED: value = refused;
        REG_FREE01: value = free_pair(0);
        REG_FREE23: value = free_pair(2);
        default: return 0;
      endcase
      return 1;
    endfunction

    // Register write; returns 0 for an unmapped address
    function bit write_register(bit [11:0] addr, bit [31:0] value);
      case (addr)
        REG_ID, REG_STATUS, REG_FREE01, REG_FREE23: ;
        REG_CONFIG: write_config(value);
        REG_DROPPED: dropped = 0;
        REG_ERRORS: errors = 0;
        REG_RETRIES: retries = 0;
        REG_REFUSED: refused = 0;
        default: return 0;
      endcase
      return 1;
    endfunction

    // Forget what is still expected, so that later cases are judged on their own
    function void resync();
      retry_expect.delete();
      replay_expect.delete();
      fill_expect.delete();
      pending_request.delete();
    endfunction

    function bit replay_pending(bit [41:0] addr);
      foreach (replay_expect[i])
        if (replay_expect[i].item.addr == addr)
          return 1;
      return 0;
    endfunction

    function void report_left(int cycle);
      foreach (replay_expect[i])
        fail(cycle, $sformatf("replay never seen: %s", replay_text(replay_expect[i].item)));
      foreach (retry_expect[i])
        fail(cycle, $sformatf("retry never seen for line %h", retry_expect[i].addr));
      foreach (fill_expect[i])
        fail(cycle, $sformatf("fill never seen for line %h", fill_expect[i].addr));
      foreach (pending_request[i])
        fail(cycle, $sformatf("request never seen for line %h", pending_request[i].addr));
    endfunction
  endclass

endpackage
