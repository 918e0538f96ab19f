// L2 side of the south edge

module l2_side_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [41:0]  alloc_addr,
  output logic [45:0]  alloc_ctx,
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [1:0]   fill_state,
  input  logic [255:0] fill_data,
  input  logic [45:0]  fill_ctx,
  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [3:0]   replay_type,
  input  logic [41:0]  replay_addr,
  input  logic [6:0]   replay_requester,
  input  logic [9:0]   replay_txn,
  input  logic [45:0]  replay_ctx
);

  typedef struct packed {
    int not_before;
    bit [41:0] addr;
    bit [45:0] ctx;
  } miss_item_t;

  miss_item_t queue[$];
  int cycle;
  int failures;
  int accepted;
  int ready_percent;
  int ready_low_until;
  bit presenting;
  int present_since;
  int longest_ready_low;
  int ready_low_run;

  // Previous cycle, for the hold and pairing checks
  logic held_valid;
  logic [3:0] held_type;
  logic [41:0] held_addr;
  logic [6:0] held_requester;
  logic [9:0] held_txn;
  logic [45:0] held_ctx;
  logic beat0_seen;
  logic [1:0] beat0_state;
  logic [45:0] beat0_ctx;

  initial begin
    cycle = 0;
    failures = 0;
    accepted = 0;
    ready_percent = 100;
    ready_low_until = 0;
    presenting = 0;
    present_since = 0;
    longest_ready_low = 0;
    ready_low_run = 0;
    held_valid = 0;
    beat0_seen = 0;
    alloc_valid = 1'b0;
    alloc_addr = '0;
    alloc_ctx = '0;
    replay_ready = 1'b0;
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: L2 side: %s", cycle, text);
  endfunction

  function automatic void push(bit [41:0] addr, bit [45:0] ctx, int delay);
    miss_item_t m;
    m.not_before = cycle + delay;
    m.addr = addr;
    m.ctx = ctx;
    queue.push_back(m);
  endfunction

  function automatic int backlog();
    return queue.size() + (presenting ? 1 : 0);
  endfunction

  function automatic void hold_replay(int cycles);
    ready_low_until = cycle + cycles;
  endfunction

  // Check the south outputs
  always @(posedge clk) begin
    cycle++;
    if (!rst_n || !checks_on) begin
      held_valid = 0;
      beat0_seen = 0;
      if (!rst_n) begin
        queue.delete();
        presenting = 0;
      end
    end
    else begin
      if (alloc_ready === 1'b1 && alloc_valid && presenting) begin
        accepted++;
        void'(queue.pop_front());
        presenting = 0;
      end
      if (alloc_ready === 1'b0) begin
        ready_low_run++;
        if (ready_low_run > longest_ready_low)
          longest_ready_low = ready_low_run;
      end
      else
        ready_low_run = 0;

      // Replay payload holds while valid and not ready
      if (held_valid) begin
        if (replay_valid !== 1'b1)
          fail("replay_valid fell before the item was taken");
        else if (replay_type !== held_type || replay_addr !== held_addr || replay_requester !== held_requester
                 || replay_txn !== held_txn || replay_ctx !== held_ctx)
          fail("replay payload changed before the item was taken");
      end
      held_valid = (replay_valid === 1'b1) && !replay_ready;
      held_type = replay_type;
      held_addr = replay_addr;
      held_requester = replay_requester;
      held_txn = replay_txn;
      held_ctx = replay_ctx;

      // Fill beats come in pairs
      if (beat0_seen) begin
        if (fill_valid !== 1'b1 || fill_beat !== 1'b1)
          fail("fill beat 0 not followed by beat 1");
        else if (fill_state !== beat0_state || fill_ctx !== beat0_ctx)
          fail("fill_state or fill_ctx changed between beats");
        beat0_seen = 0;
      end
      else if (fill_valid === 1'b1) begin
        if (fill_beat !== 1'b0)
          fail("fill beat 1 without beat 0");
        else begin
          beat0_seen = 1;
          beat0_state = fill_state;
          beat0_ctx = fill_ctx;
        end
      end
      if (fill_valid !== 1'b0 && fill_valid !== 1'b1)
        fail("fill_valid unknown");
      if (replay_valid !== 1'b0 && replay_valid !== 1'b1)
        fail("replay_valid unknown");
      if (alloc_ready !== 1'b0 && alloc_ready !== 1'b1)
        fail("alloc_ready unknown");
    end
  end

  // Drive the next miss and replay_ready
  always @(negedge clk) begin
    if (!rst_n) begin
      alloc_valid = 1'b0;
      replay_ready = 1'b0;
    end
    else begin
      if (!presenting && queue.size() != 0 && queue[0].not_before <= cycle)
        presenting = 1;
      if (presenting) begin
        alloc_valid = 1'b1;
        alloc_addr = queue[0].addr;
        alloc_ctx = queue[0].ctx;
      end
      else begin
        alloc_valid = 1'b0;
        alloc_addr = {10'($urandom), $urandom};
        alloc_ctx = {14'($urandom), $urandom};
      end
      if (cycle < ready_low_until)
        replay_ready = 1'b0;
      else
        replay_ready = ($urandom_range(99, 0) < ready_percent);
    end
  end

endmodule
