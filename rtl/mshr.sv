// Requester-side miss buffer

module mshr
  import mshr_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // North: mesh ingress
  input  logic         mesh_in_valid,
  input  logic [1:0]   mesh_in_vc,
  input  logic [1:0]   mesh_in_kind,
  input  logic [287:0] mesh_in_flit,
  output logic [2:0]   mesh_in_credit,

  // North: mesh egress
  output logic         mesh_out_valid,
  output logic [1:0]   mesh_out_vc,
  output logic [1:0]   mesh_out_kind,
  output logic [287:0] mesh_out_flit,
  input  logic [2:0]   mesh_out_credit,

  // South: allocation
  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [41:0]  alloc_addr,
  input  logic [45:0]  alloc_ctx,

  // South: fill
  output logic         fill_valid,
  output logic         fill_beat,
  output logic [1:0]   fill_state,
  output logic [255:0] fill_data,
  output logic [45:0]  fill_ctx,

  // South: replay
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [3:0]   replay_type,
  output logic [41:0]  replay_addr,
  output logic [6:0]   replay_requester,
  output logic [9:0]   replay_txn,
  output logic [45:0]  replay_ctx,

  // West: AXI4-Lite control port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Resets

  logic rst;
  logic rst_seen;
  logic cfg_rst;
  logic cfg_rst_core;

  // The clk logic enters reset three edges after its synchronizer, so that the AXI4-Lite port, which sees the
  // synchronizer at once, has served its last transfer by then
  reset_sync #(.HOLD(3)) u_reset_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_seen   (rst_seen)
  );

  // Only the clk reset has a use for the synchronizer's early view
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_cfg (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .rst        (cfg_rst),
    .rst_seen   ()
  );

  reset_sync u_reset_cfg_core (
    .clk        (clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .rst        (cfg_rst_core),
    .rst_seen   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Interconnect

  logic [6:0] node_id;
  logic [6:0] home_base;
  logic [6:0] home_mask;
  logic [7:0] fill_wait;
  logic [2:0] generation;

  // Ingress to banks
  logic                  response_valid;
  logic [1:0]            response_bank;
  logic [1:0]            response_kind;
  logic                  response_exclusive;
  logic [ENTRY_BITS-1:0] response_entry;
  logic [5:0]            response_count;
  logic                  response_epoch;
  logic [BEAT_BITS-1:0]  response_data;
  logic                  forward_valid;
  logic [1:0]            forward_bank;
  logic [BANKS-1:0][1:0] forward_type;
  logic [BANKS-1:0][TAG_BITS-1:0] forward_tag;
  logic [NODE_BITS-1:0]  forward_requester;
  logic [TXN_BITS-1:0]   forward_txn;
  logic [BANKS-1:0]      forward_epoch;
  logic [5:0]            forward_count;
  logic [BANKS-1:0]      queued_hit;
  logic                  port_hit;
  logic [ADDR_BITS-1:0]  check_addr;
  logic [BANKS-1:0]      bank_replay_epoch;
  logic [BANKS-1:0][5:0] bank_replay_count;
  logic                  forward_done;
  logic                  data_incoming;
  logic                  tail_incoming;
  logic [1:0]            incoming_bank;
  logic                  tail_in_stage;
  logic [BANKS-1:0]      data_bank_busy;
  logic                  age_tick;
  logic [BANKS-1:0]      fill_overdue;
  logic                  credit_hold;
  logic                  ingress_dropped;
  logic                  ingress_error;
  logic                  ingress_idle;
  logic [2:0]            credit_reg;

  // Per bank
  logic [BANKS-1:0]                  bank_response_valid;
  logic [BANKS-1:0]                  bank_forward_valid;
  logic [BANKS-1:0]                  bank_dropped;
  logic [BANKS-1:0]                  bank_error;
  logic [BANKS-1:0]                  bank_forward_done;
  logic [BANKS-1:0]                  bank_refused;
  logic [BANKS-1:0]                  fast_fill;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  fast_fill_entry;
  logic [BANKS-1:0][1:0]             fast_fill_state;
  logic [BANKS-1:0]                  fast_fill_epoch;
  logic                              fill_busy;
  logic [BANKS-1:0]                  slow_fill;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  slow_fill_entry;
  logic [BANKS-1:0][1:0]             slow_fill_state;
  logic [BANKS-1:0]                  slow_fill_epoch;
  logic [BANKS-1:0]                  fill_read;
  logic                              fill_read_beat;
  logic [ENTRY_BITS-1:0]             fill_read_entry;
  logic [BANKS-1:0]                  fill_done;
  logic [ENTRY_BITS-1:0]             fill_done_entry;
  logic [BANKS-1:0][BEAT_BITS-1:0]   line_data;
  logic [BANKS-1:0][CTX_BITS-1:0]    context_data;
  logic [BANKS-1:0]                  bank_replay_valid;
  logic [BANKS-1:0][3:0]             bank_replay_type;
  logic [BANKS-1:0][ADDR_BITS-1:0]   bank_replay_addr;
  logic [BANKS-1:0][NODE_BITS-1:0]   bank_replay_requester;
  logic [BANKS-1:0][TXN_BITS-1:0]    bank_replay_txn;
  logic [BANKS-1:0]                  bank_replay_take;
  logic [BANKS-1:0]                  bank_replay_chained;
  logic [BANKS-1:0]                  bank_replay_sent;
  logic [BANKS-1:0][7:0]             bank_free_records;
  logic [BANKS-1:0][ENTRY_BITS:0]    bank_live_entries;
  logic [BANKS-1:0]                  bank_idle;

  // Intake to banks
  logic [TAG_BITS-1:0]               intake_tag;
  logic [BANKS-1:0]                  intake_hit;
  logic [BANKS-1:0]                  allocate;
  logic [TAG_BITS-1:0]               allocate_tag;
  logic [CTX_BITS-1:0]               allocate_ctx;
  logic [BANKS-1:0]                  entry_free;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  free_entry;
  logic [BANKS-1:0]                  record_spare;
  logic [BANKS-1:0]                  record_ready;
  logic [BANKS-1:0]                  context_busy;
  logic [BANKS-1:0]                  intake_busy;
  logic [1:0]                        intake_count;
  logic                              intake_advance;
  logic                              forward_sent;
  logic                              request_valid;
  logic                              request_ready;
  logic                              request_opcode;
  logic                              request_owned;
  logic [ADDR_BITS-1:0]              request_addr;
  logic [TXN_BITS-1:0]               request_txn;
  logic                              retry_valid;
  logic [ADDR_BITS-1:0]              retry_addr;
  logic [CTX_BITS-1:0]               retry_ctx;
  logic                              retry_take;
  logic                              retry_event;
  logic                              intake_idle;
  logic                              arbiter_idle;
  logic                              alloc_ready_reg;
  logic                              fill_valid_reg;
  logic                              replay_valid_reg;
  logic                              mesh_out_valid_reg;

  // Mesh ingress

  mesh_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .generation         (generation),
    .mesh_in_valid      (mesh_in_valid),
    .mesh_in_vc         (mesh_in_vc),
    .mesh_in_kind       (mesh_in_kind),
    .mesh_in_flit       (mesh_in_flit),
    .mesh_in_credit     (credit_reg),
    .credit_hold        (credit_hold),
    .response_valid     (response_valid),
    .response_bank      (response_bank),
    .response_kind      (response_kind),
    .response_exclusive (response_exclusive),
    .response_entry     (response_entry),
    .response_count     (response_count),
    .response_epoch     (response_epoch),
    .response_data      (response_data),
    .forward_valid      (forward_valid),
    .forward_bank       (forward_bank),
    .forward_type       (forward_type),
    .forward_tag        (forward_tag),
    .forward_requester  (forward_requester),
    .forward_txn        (forward_txn),
    .forward_epoch      (forward_epoch),
    .forward_count      (forward_count),
    .forward_done       (forward_done),
    .data_incoming      (data_incoming),
    .tail_incoming      (tail_incoming),
    .incoming_bank      (incoming_bank),
    .dropped_event      (ingress_dropped),
    .error_event        (ingress_error),
    .idle               (ingress_idle)
  );

  assign tail_in_stage = response_valid && (response_kind == KIND_TAIL);
  assign forward_done = |bank_forward_done;

  // Banks

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_response_valid[b] = response_valid && (response_bank == 2'(b));
    assign bank_forward_valid[b] = forward_valid && (forward_bank == 2'(b));
    assign data_bank_busy[b] = (bank_response_valid[b] && (response_kind != KIND_SINGLE)) || (data_incoming && (incoming_bank == 2'(b)));

    mshr_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .response_valid     (bank_response_valid[b]),
      .response_kind      (response_kind),
      .response_exclusive (response_exclusive),
      .response_entry     (response_entry),
      .response_count     (response_count),
      .response_epoch     (response_epoch),
      .response_data      (response_data),
      .fill_busy          (fill_busy),
      .response_dropped   (bank_dropped[b]),
      .response_error     (bank_error[b]),
      .fast_fill          (fast_fill[b]),
      .fast_fill_entry    (fast_fill_entry[b]),
      .fast_fill_state    (fast_fill_state[b]),
      .fast_fill_epoch    (fast_fill_epoch[b]),
      .forward_valid      (bank_forward_valid[b]),
      .forward_type       (forward_type[b]),
      .forward_tag        (forward_tag[b]),
      .forward_requester  (forward_requester),
      .forward_txn        (forward_txn),
      .forward_epoch      (forward_epoch[b]),
      .forward_count      (forward_count),
      .forward_done       (bank_forward_done[b]),
      .forward_refused    (bank_refused[b]),
      .intake_tag         (intake_tag),
      .intake_hit         (intake_hit[b]),
      .intake_count       (intake_count),
      .intake_advance     (intake_advance),
      .allocate           (allocate[b]),
      .allocate_tag       (allocate_tag),
      .allocate_ctx       (allocate_ctx),
      .entry_free         (entry_free[b]),
      .free_entry         (free_entry[b]),
      .record_spare       (record_spare[b]),
      .record_ready       (record_ready[b]),
      .context_busy       (context_busy[b]),
      .check_tag          (check_addr[ADDR_BITS-1:2]),
      .queued_hit         (queued_hit[b]),
      .slow_fill          (slow_fill[b]),
      .slow_fill_entry    (slow_fill_entry[b]),
      .slow_fill_state    (slow_fill_state[b]),
      .slow_fill_epoch    (slow_fill_epoch[b]),
      .age_tick           (age_tick),
      .fill_overdue       (fill_overdue[b]),
      .fill_read          (fill_read[b]),
      .fill_read_beat     (fill_read_beat),
      .fill_read_entry    (fill_read_entry),
      .fill_done          (fill_done[b]),
      .fill_done_entry    (fill_done_entry),
      .line_data          (line_data[b]),
      .context_data       (context_data[b]),
      .replay_valid       (bank_replay_valid[b]),
      .replay_type        (bank_replay_type[b]),
      .replay_addr        (bank_replay_addr[b]),
      .replay_requester   (bank_replay_requester[b]),
      .replay_txn         (bank_replay_txn[b]),
      .replay_epoch       (bank_replay_epoch[b]),
      .replay_count       (bank_replay_count[b]),
      .replay_chained     (bank_replay_chained[b]),
      .replay_take        (bank_replay_take[b]),
      .replay_sent        (bank_replay_sent[b]),
      .free_records       (bank_free_records[b]),
      .live_entries       (bank_live_entries[b]),
      .idle               (bank_idle[b])
    );
  end

  // Allocation intake

  alloc_intake u_intake (
    .clk            (clk),
    .rst            (rst),
    .generation     (generation),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready_reg),
    .alloc_addr     (alloc_addr),
    .alloc_ctx      (alloc_ctx),
    .intake_tag     (intake_tag),
    .intake_hit     (intake_hit),
    .allocate       (allocate),
    .allocate_tag   (allocate_tag),
    .allocate_ctx   (allocate_ctx),
    .check_addr     (check_addr),
    .entry_free     (entry_free),
    .free_entry     (free_entry),
    .record_spare   (record_spare),
    .record_ready   (record_ready),
    .context_busy   (context_busy),
    .queued_hit     (queued_hit),
    .port_hit       (port_hit),
    .forward_sent   (forward_sent),
    .forward_sent_addr (replay_addr),
    .bank_busy      (intake_busy),
    .intake_count   (intake_count),
    .intake_advance (intake_advance),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_opcode (request_opcode),
    .request_owned  (request_owned),
    .request_addr   (request_addr),
    .request_txn    (request_txn),
    .retry_valid    (retry_valid),
    .retry_addr     (retry_addr),
    .retry_ctx      (retry_ctx),
    .retry_take     (retry_take),
    .retry_event    (retry_event),
    .idle           (intake_idle)
  );

  // Mesh egress

  mesh_egress u_egress (
    .clk             (clk),
    .rst             (rst),
    .node_id         (node_id),
    .home_base       (home_base),
    .home_mask       (home_mask),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_opcode  (request_opcode),
    .request_owned   (request_owned),
    .request_addr    (request_addr),
    .request_txn     (request_txn),
    .mesh_out_credit (mesh_out_credit),
    .mesh_out_valid  (mesh_out_valid_reg),
    .mesh_out_vc     (mesh_out_vc),
    .mesh_out_kind   (mesh_out_kind),
    .mesh_out_flit   (mesh_out_flit)
  );

  // Fill and replay arbiter

  fill_replay_arb u_arbiter (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .fill_wait             (fill_wait),
    .fast_fill             (fast_fill),
    .fast_fill_entry       (fast_fill_entry),
    .fast_fill_state       (fast_fill_state),
    .fast_fill_epoch       (fast_fill_epoch),
    .response_data         (response_data),
    .fill_busy             (fill_busy),
    .slow_fill             (slow_fill),
    .slow_fill_entry       (slow_fill_entry),
    .slow_fill_state       (slow_fill_state),
    .slow_fill_epoch       (slow_fill_epoch),
    .tail_incoming         (tail_incoming),
    .tail_in_stage         (tail_in_stage),
    .data_bank_busy        (data_bank_busy),
    .intake_busy           (intake_busy),
    .fill_overdue          (fill_overdue),
    .age_tick              (age_tick),
    .fill_read             (fill_read),
    .fill_read_beat        (fill_read_beat),
    .fill_read_entry       (fill_read_entry),
    .credit_hold           (credit_hold),
    .fill_done             (fill_done),
    .fill_done_entry       (fill_done_entry),
    .line_data             (line_data),
    .context_data          (context_data),
    .fill_valid            (fill_valid_reg),
    .fill_beat             (fill_beat),
    .fill_state            (fill_state),
    .fill_data             (fill_data),
    .fill_ctx              (fill_ctx),
    .bank_replay_valid     (bank_replay_valid),
    .bank_replay_type      (bank_replay_type),
    .bank_replay_addr      (bank_replay_addr),
    .bank_replay_requester (bank_replay_requester),
    .bank_replay_txn       (bank_replay_txn),
    .bank_replay_epoch     (bank_replay_epoch),
    .bank_replay_count     (bank_replay_count),
    .bank_replay_chained   (bank_replay_chained),
    .bank_replay_take      (bank_replay_take),
    .bank_replay_sent      (bank_replay_sent),
    .retry_valid           (retry_valid),
    .retry_addr            (retry_addr),
    .retry_ctx             (retry_ctx),
    .retry_take            (retry_take),
    .replay_valid          (replay_valid_reg),
    .replay_ready          (replay_ready),
    .replay_type           (replay_type),
    .replay_addr           (replay_addr),
    .replay_requester      (replay_requester),
    .replay_txn            (replay_txn),
    .replay_ctx            (replay_ctx),
    .check_addr            (check_addr),
    .port_hit              (port_hit),
    .forward_sent          (forward_sent),
    .idle                  (arbiter_idle)
  );

  // Force the handshake outputs low from the first edge that sees the synchronized reset
  // The output registers only clear one edge later, and no port may offer a transfer while its logic is in reset.
  assign alloc_ready = alloc_ready_reg && !rst;
  assign fill_valid = fill_valid_reg && !rst;
  assign replay_valid = replay_valid_reg && !rst;
  assign mesh_out_valid = mesh_out_valid_reg && !rst;
  assign mesh_in_credit = credit_reg & {3{!rst}};

  // Status

  logic       status_idle;
  logic [7:0] status_live;
  logic [7:0] live_sum;

  always_comb begin
    live_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      live_sum = live_sum + 8'(bank_live_entries[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b1;
      status_live <= '0;
    end else begin
      status_idle <= (&bank_idle) && ingress_idle && intake_idle && arbiter_idle;
      status_live <= live_sum;
    end
  end

  // Register the counter events
  // They come from the end of stage M, and counting them one cycle later changes nothing that is visible.
  logic dropped_pulse;
  logic error_pulse;
  logic retry_pulse;
  logic refused_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_pulse <= 1'b0;
      error_pulse <= 1'b0;
      retry_pulse <= 1'b0;
      refused_pulse <= 1'b0;
    end else begin
      dropped_pulse <= ingress_dropped || (|bank_dropped);
      error_pulse <= ingress_error || (|bank_error);
      retry_pulse <= retry_event;
      refused_pulse <= |bank_refused;
    end
  end

  // Control registers

  cfg_regs u_cfg (
    .clk           (clk),
    .rst           (rst),
    .cfg_rst_core  (cfg_rst_core),
    .rst_seen      (rst_seen),
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .node_id       (node_id),
    .home_base     (home_base),
    .home_mask     (home_mask),
    .fill_wait     (fill_wait),
    .generation    (generation),
    .idle          (status_idle),
    .live_entries  (status_live),
    .dropped_event (dropped_pulse),
    .error_event   (error_pulse),
    .retry_event   (retry_pulse),
    .refused_event (refused_pulse),
    .free_records  (bank_free_records)
  );

endmodule
