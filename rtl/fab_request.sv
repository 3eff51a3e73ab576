// ----------------------------------------------------------------------------
// fab_request.sv
// In-order issue of fabric requests
// ----------------------------------------------------------------------------

module fab_request
  import kamacite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                fence,

  // Tag FIFO and entry storage
  input  logic                tagq_valid,
  input  logic [TAG_W-1:0]    tagq_data,
  output logic                tagq_pop,
  output logic [TAG_W-1:0]    entry_rd_tag,
  // The snoop data of a writeback cancelled before allocation follows from the
  // snoop's result, so the entry's cancel_seq is not read here.
  // verilator lint_off UNUSEDSIGNAL
  input  entry_t              entry_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  // Retries and cancels
  input  logic                retry_push,
  input  logic [TAG_W-1:0]    retry_tag,
  input  logic                cancel_valid,
  input  logic [TAG_W-1:0]    cancel_tag,

  // Inbound requests awaiting a result
  input  logic                pin_snoop,
  input  logic [39:0]         pin_line,
  input  logic [15:0]         queue_wait,
  input  logic [16*40-1:0]    queue_line,

  // Write buffer slots
  input  logic [31:0]         line_ready,
  input  logic [31:0]         writeback_pending,

  // Arbitration
  input  logic                grant,
  input  logic [1:0]          agent,
  output logic                want,
  output logic                issue,

  // Request-out pins
  output logic                fab_req_valid,
  output logic [2:0]          fab_req_cmd,
  output logic [ADDR_W-1:0]   fab_req_addr,
  output logic [TAG_W-1:0]    fab_req_tag,
  output logic [1:0]          fab_req_agent,
  output logic [7:0]          fab_req_attr,

  // Issued writeback slot, and dropped writebacks
  output logic                issued_writeback,
  output logic [SLOT_W-1:0]   issued_slot,
  output logic                drop_valid,
  output logic [TAG_W-1:0]    drop_tag
);

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [1:0]        cmd;
    logic [ADDR_W-1:0] addr;
    logic [7:0]        attr;
    logic [SLOT_W-1:0] slot;
    logic              cancel;
  } request_t;

  // --------------------------------------------------------------------------
  // Retry queue
  // --------------------------------------------------------------------------

  // Each place keeps the clock count at the RETRY. A waiting time read modulo
  // 16 can only come out short of the true one, never long, so the eight-clock
  // minimum holds.
  logic [TAG_W+3:0] retry_store [32];
  logic [5:0]       retry_head;
  logic [5:0]       retry_tail;
  logic [3:0]       now;
  logic [3:0]       waited;
  logic             retry_ready;
  logic             fetch_retry;
  logic             fetch_new;

  assign waited      = now - retry_store[retry_head[4:0]][3:0];
  assign retry_ready = (retry_head != retry_tail) & (waited >= 4'd8);

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      retry_head <= '0;
      retry_tail <= '0;
    end else begin
      if (retry_push) begin
        retry_tail <= retry_tail + 6'd1;
      end
      if (fetch_retry) begin
        retry_head <= retry_head + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_push) begin
      retry_store[retry_tail[4:0]] <= {retry_tag, now};
    end
  end

  // --------------------------------------------------------------------------
  // Fetch stage
  // --------------------------------------------------------------------------

  // The fetch register addresses the entry storage, whose word is registered
  // into a candidate at the next edge. A fetch is made only when its
  // candidate place is free, so it never waits.
  logic             fetch_valid;
  logic             fetch_is_retry;
  logic             retry_valid;
  request_t         retry_request;
  logic [1:0]       new_valid;
  request_t         new_request [2];
  logic             new_room;
  request_t         fetched;

  assign fetch_retry = ~fence & retry_ready & ~retry_valid & ~(fetch_valid & fetch_is_retry);
  assign new_room    = ~new_valid[1] & ~(new_valid[0] & fetch_valid & ~fetch_is_retry);
  assign fetch_new   = ~fence & ~fetch_retry & tagq_valid & new_room;
  assign tagq_pop    = fetch_new;

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_retry | fetch_new;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_retry | fetch_new) begin
      fetch_is_retry <= fetch_retry;
      entry_rd_tag   <= fetch_retry ? retry_store[retry_head[4:0]][TAG_W+3:4] : tagq_data;
    end
  end

  assign fetched.tag    = entry_rd_tag;
  assign fetched.cmd    = entry_rd_data.cmd;
  assign fetched.addr   = entry_rd_data.addr;
  assign fetched.attr   = entry_rd_data.attr;
  assign fetched.slot   = entry_rd_data.wb_slot;
  assign fetched.cancel = entry_rd_data.cancel;

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  // A retried request goes ahead of the new ones
  request_t    selected;
  logic        selected_valid;
  logic        selected_writeback;
  logic        cancelled;
  logic        gate_open;
  logic        issuable;
  logic        drop;
  logic        advance_new;
  logic [31:0] cancel_bits;
  logic [15:0] queue_hit;
  logic [1:0]  shifted_valid;
  request_t    shifted [2];

  assign selected           = retry_valid ? retry_request : new_request[0];
  assign selected_valid     = retry_valid | new_valid[0];
  assign selected_writeback = selected.cmd == CORE_WRITEBACK;
  assign advance_new        = ~retry_valid & (issue | drop);

  assign shifted_valid = advance_new ? {1'b0, new_valid[1]} : new_valid;
  assign shifted[0]    = advance_new ? new_request[1] : new_request[0];
  assign shifted[1]    = new_request[1];

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      retry_valid <= 1'b0;
      new_valid   <= '0;
    end else begin
      if (fetch_valid && fetch_is_retry) begin
        retry_valid <= 1'b1;
      end else if (issue || drop) begin
        retry_valid <= 1'b0;
      end
      if (fetch_valid && !fetch_is_retry) begin
        new_valid <= shifted_valid[0] ? 2'b11 : 2'b01;
      end else begin
        new_valid <= shifted_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_is_retry) begin
      retry_request <= fetched;
    end
    new_request[0] <= shifted[0];
    new_request[1] <= shifted[1];
    if (fetch_valid && !fetch_is_retry) begin
      if (shifted_valid[0]) begin
        new_request[1] <= fetched;
      end else begin
        new_request[0] <= fetched;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writeback gate
  // --------------------------------------------------------------------------

  // The line must match neither an inbound request in the result queue that
  // has no result yet nor a snoop in the inbound pin register.
  for (genvar i = 0; i < 16; i++) begin : g_gate
    assign queue_hit[i] = queue_wait[i] & (queue_line[40*i +: 40] == selected.addr[ADDR_W-1:6]);
  end

  assign gate_open = ~(|queue_hit) & ~(pin_snoop & (pin_line == selected.addr[ADDR_W-1:6]));

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  assign cancelled = selected_writeback & (selected.cancel | cancel_bits[selected.tag]);
  assign drop      = ~fence & selected_valid & cancelled;
  assign issuable  = ~fence & selected_valid & ~cancelled
                   & (~selected_writeback | (line_ready[selected.slot] & ~writeback_pending[selected.slot] & gate_open));
  assign issue     = issuable & grant;

  // The line is kept up while work is on its way, but not for a candidate
  // that is blocked, so the bus is not held idle.
  assign want = issuable | (~fence & ~selected_valid & (fetch_valid | tagq_valid | retry_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_req_valid <= 1'b0;
      drop_valid    <= 1'b0;
    end else begin
      fab_req_valid <= issue;
      drop_valid    <= drop;
    end
  end

  always_ff @(posedge clk) begin
    case (selected.cmd)
      CORE_RD_SHARED: fab_req_cmd <= FAB_READ_LINE;
      CORE_RD_OWN:    fab_req_cmd <= FAB_READ_OWN;
      default:        fab_req_cmd <= FAB_WRITE_LINE;
    endcase
    fab_req_addr     <= selected_writeback ? {selected.addr[ADDR_W-1:6], 6'd0} : selected.addr;
    fab_req_tag      <= selected.tag;
    fab_req_agent    <= agent;
    fab_req_attr     <= selected.attr;
    issued_writeback <= selected_writeback;
    issued_slot      <= selected.slot;
    drop_tag         <= selected.tag;
  end

  // --------------------------------------------------------------------------
  // Cancels named by results
  // --------------------------------------------------------------------------

  logic [31:0] cancel_set;
  logic [31:0] cancel_done;

  assign cancel_set  = cancel_valid ? (32'd1 << cancel_tag) : '0;
  assign cancel_done = (issue | drop) ? (32'd1 << selected.tag) : '0;

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      cancel_bits <= '0;
    end else begin
      cancel_bits <= (cancel_bits & ~cancel_done) | cancel_set;
    end
  end

endmodule
