// Home directory and peers

package home_directory_pkg;
  import mshr_ref_pkg::*;

  typedef struct packed {
    int due;
    bit [1:0] vc;
    bit [1:0] kind;
    bit [287:0] flit;
  } timed_flit_t;

  // Answer plan for one request
  class answer_plan;
    bit [41:0] addr;
    bit [9:0] txn;
    bit getm;
    bit owned;
    bit exclusive;
    bit epoch;
    int acks;
    bit [255:0] beat0;
    bit [255:0] beat1;
    timed_flit_t flits[$];
    int seen;
    bit held;
    bit started;
  endclass

  class home_directory;
    bit automatic_answers;
    int min_delay;
    int max_delay;
    int ack_percent;
    answer_plan plans[bit [41:0]];
    answer_plan by_txn[bit [9:0]];
    timed_flit_t due_list[$];
    int requests;

    function new();
      automatic_answers = 1;
      min_delay = 2;
      max_delay = 40;
      ack_percent = 40;
      requests = 0;
    endfunction

    function void clear();
      plans.delete();
      by_txn.delete();
      due_list.delete();
    endfunction

    static function bit [255:0] random_beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[i*32 +: 32] = $urandom;
      return value;
    endfunction

    // Build the answer to a request seen at cycle
    function answer_plan on_request(int cycle, bit [287:0] f);
      answer_plan p;
      int order[$];
      int at;
      int ack_count;
      requests++;
      p = new;
      p.addr = f[41:0];
      p.txn = f[271:262];
      p.getm = f[286];
      p.owned = f[42];
      p.exclusive = p.getm ? 1'b1 : ($urandom_range(3, 0) == 0);
      p.epoch = $urandom_range(1, 0);
      ack_count = 0;
      if ($urandom_range(99, 0) < ack_percent)
        ack_count = ($urandom_range(9, 0) == 0) ? $urandom_range(12, 4) : $urandom_range(3, 1);
      p.acks = ack_count;
      p.beat0 = random_beat();
      p.beat1 = random_beat();
      p.seen = cycle;
      p.held = !automatic_answers;
      p.started = 0;

      // Place the data message and the acks in a random order; the tail follows its head at once
      for (int i = 0; i < ack_count; i++)
        order.push_back(2);
      order.insert($urandom_range(order.size(), 0), 0);
      at = cycle + $urandom_range(max_delay, min_delay);
      foreach (order[i]) begin
        timed_flit_t t;
        t.due = at;
        t.vc = VC_RESPONSE;
        if (order[i] == 0) begin
          t.kind = KIND_HEAD;
          t.flit = data_flit(p.exclusive, p.txn, ack_count[5:0], p.epoch, p.beat0);
          p.flits.push_back(t);
          t.kind = KIND_TAIL;
          t.flit = data_flit(p.exclusive, p.txn, ack_count[5:0], p.epoch, p.beat1);
        end
        else begin
          t.kind = KIND_SINGLE;
          t.flit = ack_flit(p.txn, random_beat());
        end
        p.flits.push_back(t);
        at = at + $urandom_range(3, 0);
      end
      plans[p.addr] = p;
      by_txn[p.txn] = p;
      if (!p.held)
        schedule(p, 0);
      return p;
    endfunction

    // Move a plan's flits to the due list, shifted by the given cycles
    function void schedule(answer_plan p, int shift);
      p.held = 0;
      foreach (p.flits[i]) begin
        timed_flit_t t;
        t = p.flits[i];
        t.due = t.due + shift;
        due_list.push_back(t);
      end
      p.flits.delete();
    endfunction

    function void release_line(bit [41:0] addr, int cycle);
      answer_plan p;
      int shift;
      if (!plans.exists(addr))
        return;
      p = plans[addr];
      if (!p.held || p.flits.size() == 0)
        return;
      shift = cycle + 1 - p.flits[0].due;
      if (shift < 0)
        shift = 0;
      schedule(p, shift);
    endfunction

    // Hold a line whose answer has not started; returns 1 when held
    function bit hold_line(bit [41:0] addr, int cycle);
      answer_plan p;
      if (!plans.exists(addr))
        return 0;
      p = plans[addr];
      if (p.held)
        return 1;
      if (p.started)
        return 0;
      // pull the plan's flits back out of the due list
      for (int i = due_list.size() - 1; i >= 0; i--) begin
        if (due_list[i].vc == VC_RESPONSE && due_list[i].flit[271:262] == p.txn && due_list[i].flit[287:286] != 2'd3) begin
          p.flits.push_front(due_list[i]);
          due_list.delete(i);
        end
      end
      p.held = 1;
      return 1;
    endfunction

    // Flits due at this cycle, in due order
    function void take_due(int cycle, ref timed_flit_t out[$]);
      for (int i = 0; i < due_list.size(); i++) begin
        if (due_list[i].due <= cycle) begin
          out.push_back(due_list[i]);
          if (by_txn.exists(due_list[i].flit[271:262]))
            by_txn[due_list[i].flit[271:262]].started = 1;
          due_list.delete(i);
          i--;
        end
      end
    endfunction

    // An exclusive grant may already be on its way
    function bit exclusive_started(bit [41:0] addr);
      if (!plans.exists(addr))
        return 0;
      return plans[addr].exclusive && plans[addr].started;
    endfunction

    function int pending();
      int count;
      count = due_list.size();
      foreach (plans[a])
        count += plans[a].flits.size();
      return count;
    endfunction
  endclass

endpackage
