// Miss buffer entry

module mshr_entry
  import mshr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Tag compares
  input  logic [TAG_BITS-1:0]    forward_tag,
  input  logic [TAG_BITS-1:0]    intake_tag,
  output logic                   forward_hit,
  output logic                   intake_hit,
  input  logic [1:0]             intake_count,
  input  logic                   intake_advance,

  // Allocation
  input  logic                   allocate,
  input  logic [TAG_BITS-1:0]    allocate_tag,
  input  logic                   allocate_opcode,
  input  logic                   allocate_owned,
  input  logic                   allocate_epoch,
  input  logic [RECORD_BITS-1:0] allocate_record,

  // Responses
  input  logic                   response_hit,
  input  logic [1:0]             response_kind,
  input  logic [5:0]             response_count,
  input  logic                   response_exclusive,
  input  logic                   response_epoch,
  input  logic                   fill_busy,

  // Forwards
  input  logic                   forward_select,
  input  logic                   forward_append,
  input  logic                   forward_getm,
  input  logic                   forward_mark,
  input  logic                   forward_disown,
  input  logic                   forward_is_getm,
  input  logic [5:0]             forward_count,
  input  logic [RECORD_BITS-1:0] append_record,

  // Fill and drain
  input  logic                   fill_start,
  input  logic                   age_tick,
  input  logic                   fill_done,
  input  logic                   accept,
  input  logic [RECORD_BITS-1:0] accept_next,
  input  logic                   release_entry,

  // Entry fields
  output logic [1:0]             state,
  output logic                   lingering,
  output logic [TAG_BITS-1:0]    tag,
  output logic                   opcode,
  output logic                   owned,
  output logic                   epoch,
  output logic [6:0]             ack,
  output logic                   beat0,
  output logic                   beat1,
  output logic                   exclusive,
  output logic                   use_once,
  output logic                   granted,
  output logic                   getm_chained,
  output logic [5:0]             getm_count,
  output logic                   fill_pending,
  output logic                   fill_overdue,
  output logic [RECORD_BITS-1:0] head,
  output logic [RECORD_BITS-1:0] tail
);

  logic update;
  logic gate_enable;
  logic gated_clk;
  logic live;
  logic response_ok;
  logic response_select;
  logic response_complete;
  logic response_slow;
  logic aging;
  logic [1:0] fill_age;
  logic [1:0] linger;

  // Check the response against this entry's own flags
  // The bank makes the same checks for its counters and SRAMs; doing them here keeps the entry index mux off
  // the update path.
  always_comb begin
    case (response_kind)
      KIND_HEAD: response_ok = !beat0;
      KIND_TAIL: response_ok = beat0 && !beat1;
      default:   response_ok = 1'b1;
    endcase
  end

  assign response_select = response_hit && (state == STATE_WAIT) && response_ok;
  assign response_complete = ((response_kind == KIND_TAIL) && (ack == 7'd0)) || ((response_kind == KIND_SINGLE) && beat0 && beat1 && (ack == 7'd1));
  assign response_slow = (response_kind == KIND_SINGLE) || fill_busy;

  // Open the gate on any change and throughout reset
  assign aging = age_tick && fill_pending && (state == STATE_FILL) && (fill_age != 2'd2);
  assign update = allocate | response_select | forward_select | fill_start | aging | fill_done | accept | release_entry
                | (lingering & intake_advance);
  assign gate_enable = update | rst;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Compare tags
  assign live = state != STATE_FREE;
  assign forward_hit = live && (tag == forward_tag);
  assign intake_hit = (live || lingering) && (tag == intake_tag);

  // Stay in the intake compare after release until the misses then in the skid buffer have left stage A1
  // They were accepted while the line was live, so each of them gets the entry's outcome and not a new entry.
  assign lingering = linger != 2'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      linger <= '0;
    end else if (release_entry) begin
      linger <= intake_count;
    end else if (lingering && intake_advance) begin
      linger <= linger - 2'd1;
    end
  end

  // Update state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= STATE_FREE;
      fill_pending <= 1'b0;
    end else begin
      if (allocate) begin
        state <= STATE_WAIT;
        fill_pending <= 1'b0;
      end
      if (response_select && response_complete) begin
        state <= STATE_FILL;
        fill_pending <= response_slow;
      end
      if (fill_start) begin
        fill_pending <= 1'b0;
      end
      if (fill_done) begin
        state <= STATE_DRAIN;
      end
      if (release_entry) begin
        state <= STATE_FREE;
      end
    end
  end

  // Age an ack-completed fill that waits for the fill port
  always_ff @(posedge gated_clk) begin
    if (response_select && response_complete) begin
      fill_age <= '0;
    end
    if (aging) begin
      fill_age <= fill_age + 2'd1;
    end
  end

  assign fill_overdue = fill_pending && (state == STATE_FILL) && (fill_age == 2'd2);

  // Load the request fields
  // A FwdGetM for the held ownership, replayed at once, gives that ownership away.
  always_ff @(posedge gated_clk) begin
    if (allocate) begin
      tag <= allocate_tag;
      opcode <= allocate_opcode;
      owned <= allocate_owned;
      epoch <= allocate_epoch;
    end
    if (forward_select && forward_disown) begin
      owned <= 1'b0;
    end
  end

  // Count acks and note beats
  always_ff @(posedge gated_clk) begin
    if (allocate) begin
      ack <= '0;
      beat0 <= 1'b0;
      beat1 <= 1'b0;
      exclusive <= 1'b0;
      use_once <= 1'b0;
      granted <= 1'b0;
    end
    if (response_select) begin
      if (response_kind == KIND_HEAD) begin
        ack <= ack + {1'b0, response_count};
        beat0 <= 1'b1;
        exclusive <= response_exclusive;
        granted <= response_epoch;
        if (response_exclusive) begin
          use_once <= 1'b0;
        end
      end
      if (response_kind == KIND_TAIL) begin
        beat1 <= 1'b1;
      end
      if (response_kind == KIND_SINGLE) begin
        ack <= ack - 7'd1;
      end
    end
    if (forward_select && forward_mark) begin
      use_once <= 1'b1;
    end
  end

  // Move the chain pointers
  always_ff @(posedge gated_clk) begin
    if (allocate) begin
      head <= allocate_record;
      tail <= allocate_record;
      getm_chained <= 1'b0;
    end
    if (forward_select && forward_append) begin
      tail <= append_record;
      if (forward_getm) begin
        getm_chained <= 1'b1;
      end
    end
    if (accept) begin
      head <= accept_next;
    end
  end

  // Keep the ack count of the chained FwdGetM for its replay
  always_ff @(posedge gated_clk) begin
    if (forward_select && forward_append && forward_is_getm) begin
      getm_count <= forward_count;
    end
  end

endmodule
