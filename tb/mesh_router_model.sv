// Router port facing the north edge

module mesh_router_model (
  input  logic         clk,
  input  logic         rst_n,
  output logic         mesh_in_valid,
  output logic [1:0]   mesh_in_vc,
  output logic [1:0]   mesh_in_kind,
  output logic [287:0] mesh_in_flit,
  input  logic [2:0]   mesh_in_credit,
  input  logic         mesh_out_valid,
  input  logic [1:0]   mesh_out_vc,
  input  logic [1:0]   mesh_out_kind,
  input  logic [287:0] mesh_out_flit,
  output logic [2:0]   mesh_out_credit
);

  typedef struct packed {
    int not_before;
    bit [1:0] vc;
    bit [1:0] kind;
    bit [287:0] flit;
  } send_t;

  localparam int DEPTH = 4;
  localparam bit [1:0] VC_REQUEST_ID = 2'd0;

  send_t queue[$];
  int cycle;
  int since_release;
  int held_in_reset;
  int credits[3];
  int first_credit_cycle[3];
  int initial_pulses[3];
  bit strict_order;
  bit paused;
  int idle_percent;
  bit egress_stall;
  int egress_depth;
  int egress_held;
  int egress_given;
  int egress_initial;
  int egress_flits;
  int ingress_flits;
  int failures;
  bit checks_on;

  initial begin
    cycle = 0;
    since_release = 0;
    held_in_reset = 0;
    strict_order = 1;
    paused = 0;
    idle_percent = 0;
    egress_stall = 0;
    egress_depth = 8;
    egress_flits = 0;
    ingress_flits = 0;
    failures = 0;
    checks_on = 0;
    clear_state();
    mesh_in_valid = 1'b0;
    mesh_in_vc = 2'd0;
    mesh_in_kind = 2'd0;
    mesh_in_flit = '0;
    mesh_out_credit = 3'd0;
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: router: %s", cycle, text);
  endfunction

  function automatic void clear_state();
    for (int v = 0; v < 3; v++) begin
      credits[v] = 0;
      first_credit_cycle[v] = -1;
      initial_pulses[v] = 0;
    end
    egress_held = 0;
    egress_given = 0;
    egress_initial = 0;
    queue.delete();
  endfunction

  function automatic void push(bit [1:0] vc, bit [1:0] kind, bit [287:0] flit, int delay);
    send_t s;
    s.not_before = cycle + delay;
    s.vc = vc;
    s.kind = kind;
    s.flit = flit;
    queue.push_back(s);
  endfunction

  // Flits driven while the router itself is held in reset, to check that the block ignores them
  // Each is sampled at the given edge of the router's reset, counted from 1 at the first edge that sees it.
  send_t reset_inject[$];

  function automatic void inject_in_reset(bit [1:0] vc, bit [1:0] kind, bit [287:0] flit, int reset_edge);
    send_t s;
    s.not_before = reset_edge;
    s.vc = vc;
    s.kind = kind;
    s.flit = flit;
    reset_inject.push_back(s);
  endfunction

  function automatic int backlog();
    return queue.size();
  endfunction

  // Sample the block's outputs
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // The block may still pulse in the five edges before its own reset acts
      held_in_reset++;
      if (checks_on && held_in_reset > 5 && mesh_in_credit !== 3'd0)
        fail("credit pulse while the router is in reset");
      clear_state();
      since_release = 0;
    end
    else begin
      if (held_in_reset > 0 && reset_inject.size() != 0) begin
        fail($sformatf("%0d flits to drive in reset left at the release", reset_inject.size()));
        reset_inject.delete();
      end
      since_release++;
      held_in_reset = 0;
      if (mesh_in_credit[0] !== 1'b0)
        fail("credit pulse on the request VC");
      for (int v = 1; v < 3; v++) begin
        if (mesh_in_credit[v] === 1'b1) begin
          credits[v]++;
          if (first_credit_cycle[v] < 0)
            first_credit_cycle[v] = since_release;
          if (credits[v] > DEPTH)
            fail($sformatf("VC %0d holds %0d credits, more than the block's %0d slots", v, credits[v], DEPTH));
        end
        else if (mesh_in_credit[v] !== 1'b0)
          fail($sformatf("credit %0d unknown", v));
      end
      if (mesh_in_valid)
        ingress_flits++;
      if (mesh_out_valid === 1'b1) begin
        egress_flits++;
        if (egress_given == 0)
          fail("request flit sent without a credit");
        else
          egress_given--;
        egress_held++;
        if (mesh_out_vc !== VC_REQUEST_ID || mesh_out_kind !== 2'd3)
          fail($sformatf("request flit on VC %0d kind %0d", mesh_out_vc, mesh_out_kind));
      end
      else if (mesh_out_valid !== 1'b0)
        fail("mesh_out_valid unknown");
    end
  end

  // Drive the next flit and the egress credits
  always @(negedge clk) begin
    mesh_in_valid = 1'b0;
    mesh_in_vc = 2'($urandom);
    mesh_in_kind = 2'($urandom);
    mesh_in_flit = {9{$urandom}};
    mesh_out_credit = 3'd0;
    if (!rst_n && reset_inject.size() != 0 && reset_inject[0].not_before <= held_in_reset + 1) begin
      send_t s;
      s = reset_inject.pop_front();
      mesh_in_valid = 1'b1;
      mesh_in_vc = s.vc;
      mesh_in_kind = s.kind;
      mesh_in_flit = s.flit;
    end
    if (rst_n) begin
      mesh_out_credit[2:1] = 2'($urandom);
      if (!paused && !($urandom_range(99, 0) < idle_percent))
        send_next();
      if (egress_initial < egress_depth) begin
        if (since_release >= 4) begin
          mesh_out_credit[0] = 1'b1;
          egress_initial++;
          egress_given++;
        end
      end
      else if (egress_held > 0 && !egress_stall) begin
        mesh_out_credit[0] = 1'b1;
        egress_held--;
        egress_given++;
      end
    end
  end

  // Pick the oldest flit that may go, keeping each VC in order
  function automatic void send_next();
    bit blocked[4];
    for (int v = 0; v < 4; v++)
      blocked[v] = 0;
    for (int i = 0; i < queue.size(); i++) begin
      send_t s;
      bit ready;
      s = queue[i];
      ready = !blocked[s.vc] && s.not_before <= cycle;
      if ((s.vc == 2'd1 || s.vc == 2'd2) && credits[s.vc] == 0)
        ready = 0;
      if (ready) begin
        mesh_in_valid = 1'b1;
        mesh_in_vc = s.vc;
        mesh_in_kind = s.kind;
        mesh_in_flit = s.flit;
        if (s.vc == 2'd1 || s.vc == 2'd2)
          credits[s.vc]--;
        queue.delete(i);
        return;
      end
      if (strict_order)
        return;
      blocked[s.vc] = 1;
    end
  endfunction

endmodule
