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

  // Retries, answered writebacks and cancels
  input  logic                retry_push,
  input  logic [TAG_W-1:0]    retry_tag,
  input  logic                writeback_answered,
  input  logic                cancel_valid,
  input  logic [TAG_W-1:0]    cancel_tag,

  // Inbound requests awaiting a result
  input  logic                pin_snoop,
  input  logic [39:0]         pin_line,
  input  logic                alloc_valid,
  input  logic [3:0]          queue_tail,
  input  logic [15:0]         queue_wait,
  input  logic [16*40-1:0]    queue_line,

  // Write buffer slots
  input  logic [31:0]         line_ready,
  input  logic [31:0]         writeback_pending,

  // Arbitration
  input  logic                grant,
  input  logic [1:0]          agent,
  output logic                want,
  output logic                held,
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

  // Candidate places: 0 to 3 hold new requests in a circular order, 4 holds
  // a retried request
  localparam int PLACES = 5;
  localparam int RETRY  = 4;

  // --------------------------------------------------------------------------
  // Retry queue
  // --------------------------------------------------------------------------

  // Each place keeps the clock count at the RETRY. A waiting time read modulo
  // 16 can only come out short of the true one, never long, so the eight-clock
  // minimum holds. The head's wait is registered, which adds one clock.
  logic [TAG_W+3:0] retry_store [32];
  logic [5:0]       retry_head;
  logic [5:0]       retry_tail;
  logic [3:0]       now;
  logic [3:0]       waited;
  logic             retry_due;
  logic             fetch_retry;
  logic             fetch_new;

  assign waited = now - retry_store[retry_head[4:0]][3:0];

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      retry_head <= '0;
      retry_tail <= '0;
      retry_due  <= 1'b0;
    end else begin
      if (retry_push) begin
        retry_tail <= retry_tail + 6'd1;
      end
      if (fetch_retry) begin
        retry_head <= retry_head + 6'd1;
      end
      retry_due <= (retry_head != retry_tail) & (waited >= 4'd8);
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

  // A fetch is made only when its place is free, so it never waits. The
  // registered retry_due is stale in the clock after a retry fetch, which the
  // fetch in flight blocks.
  logic             fetch_valid;
  logic             fetch_is_retry;
  logic             retry_valid;
  logic [2:0]       new_head;
  logic [2:0]       new_tail;
  logic [2:0]       new_used;
  logic             new_room;
  request_t         fetched;

  assign new_used    = new_tail - new_head;
  assign new_room    = (new_used + {2'd0, fetch_valid & ~fetch_is_retry}) < 3'd4;
  assign fetch_retry = ~fence & retry_due & ~retry_valid & ~(fetch_valid & fetch_is_retry);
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
  // Candidate places
  // --------------------------------------------------------------------------

  request_t          place [PLACES];
  logic [2:0]        land_place;
  logic              landed;
  logic [2:0]        landed_place;
  logic [39:0]       landed_line;
  logic              retry_next;
  logic [2:0]        head_next;
  logic [PLACES-1:0] pick;
  logic [2:0]        chosen;
  // The cancel flag is checked in each place, not in the selected request
  // verilator lint_off UNUSEDSIGNAL
  request_t          selected;
  // verilator lint_on UNUSEDSIGNAL
  logic              selected_valid;
  logic              selected_writeback;
  logic [PLACES-1:0] writeback;
  logic              pick_writeback;
  logic              advance;
  logic              advance_new;

  assign land_place = fetch_is_retry ? 3'(RETRY) : {1'b0, new_tail[1:0]};
  assign retry_next = (fetch_valid & fetch_is_retry) | (retry_valid & ~advance);
  assign head_next  = new_head + {2'd0, advance_new};

  // The choice is also kept one-hot, which keeps the issue checks off the
  // heavily loaded select of the request fields.
  always_ff @(posedge clk) begin
    if (rst || fence) begin
      retry_valid <= 1'b0;
      new_head    <= '0;
      new_tail    <= '0;
      landed      <= 1'b0;
      pick        <= PLACES'(1);
    end else begin
      retry_valid <= retry_next;
      new_head    <= head_next;
      if (fetch_valid && !fetch_is_retry) begin
        new_tail <= new_tail + 3'd1;
      end
      landed <= fetch_valid;
      pick   <= retry_next ? PLACES'(1) << RETRY : PLACES'(1) << head_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      place[land_place] <= fetched;
      landed_place      <= land_place;
      landed_line       <= fetched.addr[ADDR_W-1:6];
    end
  end

  // Retried request first
  assign chosen             = retry_valid ? 3'(RETRY) : {1'b0, new_head[1:0]};
  assign selected           = place[chosen];
  assign selected_valid     = retry_valid | (new_head != new_tail);
  assign selected_writeback = selected.cmd == CORE_WRITEBACK;
  assign pick_writeback     = |(pick & writeback);

  // --------------------------------------------------------------------------
  // Writeback checks
  // --------------------------------------------------------------------------

  // Each place keeps the result-queue places that hold a request to its line,
  // found by one compare after it lands and by the pin register compare for
  // later requests. The checks are registered a clock early, which can only
  // hold a writeback back. The request in the pin register is compared fresh.
  logic [15:0]        landed_match;
  logic [PLACES-1:0]  pin_match;
  logic [15:0]        match [PLACES];
  logic [PLACES-1:0]  checked;
  logic [PLACES-1:0]  blocked;
  logic [PLACES-1:0]  slot_ok;
  logic [PLACES-1:0]  cancel_seen;
  logic [31:0]        cancel_bits;
  logic [31:0]        cancel_set;
  logic [31:0]        cancel_done;

  for (genvar i = 0; i < 16; i++) begin : g_landed
    assign landed_match[i] = queue_wait[i] & (queue_line[40*i +: 40] == landed_line);
  end

  for (genvar c = 0; c < PLACES; c++) begin : g_place
    logic [15:0] known;
    logic [15:0] known_next;

    assign pin_match[c] = pin_snoop & (pin_line == place[c].addr[ADDR_W-1:6]);
    assign writeback[c] = place[c].cmd == CORE_WRITEBACK;
    assign known        = (landed && landed_place == 3'(c)) ? landed_match : match[c];

    always_comb begin
      known_next = known;
      if (alloc_valid) begin
        known_next[queue_tail] = pin_match[c];
      end
    end

    always_ff @(posedge clk) begin
      match[c]       <= known_next;
      blocked[c]     <= (|(known & queue_wait)) | (alloc_valid & pin_match[c]);
      slot_ok[c]     <= line_ready[place[c].slot] & ~writeback_pending[place[c].slot];
      cancel_seen[c] <= place[c].cancel | cancel_bits[place[c].tag] | cancel_set[place[c].tag];
      checked[c]     <= ~(fetch_valid && land_place == 3'(c));
    end
  end

  // --------------------------------------------------------------------------
  // Writebacks awaiting their response
  // --------------------------------------------------------------------------

  // No request is presented to a line whose writeback is presented and not
  // answered, since a RETRY would leave a later read with stale memory.
  // Writebacks are counted per group of lines (a fold of the line number), so
  // a request may also wait for another line of its group.
  function automatic logic [5:0] group(input logic [ADDR_W-1:0] addr);
    logic [5:0] folded;
    folded = '0;
    for (int i = 6; i < ADDR_W; i++) begin
      folded[(i - 6) % 6] = folded[(i - 6) % 6] ^ addr[i];
    end
    return folded;
  endfunction

  logic [4:0]        group_count [64];
  logic [63:0]       group_busy;
  logic [5:0]        answer_store [32];
  logic [5:0]        answer_head;
  logic [5:0]        answer_tail;
  logic [5:0]        chosen_group;
  logic [5:0]        presented_group;
  logic [5:0]        answered_group;
  logic              writeback_presented;
  logic [5:0]        place_group [PLACES];
  logic [PLACES-1:0] behind;

  // Group of each place and of the chosen one
  always_comb begin
    chosen_group = '0;
    for (int c = 0; c < PLACES; c++) begin
      place_group[c] = group(place[c].addr);
      chosen_group   = chosen_group | (pick[c] ? place_group[c] : 6'd0);
    end
  end

  assign writeback_presented = fab_req_valid & issued_writeback;
  assign answered_group      = answer_store[answer_head[4:0]];

  always_ff @(posedge clk) begin
    presented_group <= chosen_group;
  end

  // Group FIFO in issue order, written from the request pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_head <= '0;
      answer_tail <= '0;
    end else begin
      if (writeback_presented) begin
        answer_tail <= answer_tail + 6'd1;
      end
      if (writeback_answered) begin
        answer_head <= answer_head + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_presented) begin
      answer_store[answer_tail[4:0]] <= presented_group;
    end
  end

  // A group stays busy after this edge unless its last writeback is
  // answered now, so a held request may go in the clock after the answer.
  // A writeback is counted from the clock after its issue.
  for (genvar g = 0; g < 64; g++) begin : g_group
    logic up;
    logic down;

    assign up            = writeback_presented & (presented_group == 6'(g));
    assign down          = writeback_answered & (answered_group == 6'(g));
    assign group_busy[g] = (|group_count[g][4:1]) | (group_count[g][0] & ~down) | up;

    always_ff @(posedge clk) begin
      if (rst) begin
        group_count[g] <= '0;
      end else if (up != down) begin
        group_count[g] <= up ? group_count[g] + 5'd1 : group_count[g] - 5'd1;
      end
    end
  end

  // The chosen writeback holds the other places of its group whether or not
  // it issues now, which keeps the late issue decision off this path. One
  // that does not issue holds them for a clock at most.
  for (genvar c = 0; c < PLACES; c++) begin : g_behind
    always_ff @(posedge clk) begin
      behind[c] <= group_busy[place_group[c]] | (~pick[c] & pick_writeback & (chosen_group == place_group[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!writeback_answered || answer_head != answer_tail) else $error("fab_request: writeback answered but none issued");
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // New requests wait from the clock in which a RETRY is decoded until the
  // retried request is issued again.
  logic cancelled;
  logic gate_open;
  logic retry_waits;
  logic ready;
  logic drop;

  assign retry_waits = (retry_head != retry_tail) | (fetch_valid & fetch_is_retry) | retry_push;
  assign cancelled   = |(pick & writeback & checked & cancel_seen);
  assign gate_open   = |(pick & checked & slot_ok & ~blocked & ~cancel_seen & ~pin_match);
  assign ready       = selected_valid & (retry_valid | ~retry_waits) & ~(|(pick & behind)) & (~pick_writeback | gate_open);
  assign drop        = ~fence & selected_valid & cancelled;
  assign issue       = ~fence & ready & grant;
  assign advance     = issue | drop;
  assign advance_new = advance & ~retry_valid;

  assign want = ~fence & (ready
                       | (selected_valid & (|(pick & writeback & ~checked)))
                       | (~selected_valid & (fetch_valid | tagq_valid))
                       | (~retry_valid & (retry_due | (fetch_valid & fetch_is_retry))));

  // A candidate held by its own checks keeps the line up. A writeback whose
  // data has not arrived does so for eight clocks at most: the fabric shows
  // no inbound request to the line of the unit's next request while the unit
  // owns the bus, and the cluster may hold that data until such a request has
  // been probed.
  logic       data_wait;
  logic [3:0] data_waited;

  assign data_wait = |(pick & writeback & ~slot_ok);
  assign held      = ~fence & selected_valid & ~(data_wait & data_waited[3]);

  always_ff @(posedge clk) begin
    if (rst || advance || !(selected_valid && data_wait)) begin
      data_waited <= '0;
    end else if (!data_waited[3]) begin
      data_waited <= data_waited + 4'd1;
    end
  end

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
  end

  // A dropped writeback's tag is the one in the request pin register
  assign drop_tag = fab_req_tag;

  // --------------------------------------------------------------------------
  // Cancels named by results
  // --------------------------------------------------------------------------

  assign cancel_set  = cancel_valid ? (32'd1 << cancel_tag) : '0;
  // The bit of an issued or dropped tag is cleared a clock later, from the
  // pin register, which is early enough because the tag is not reused sooner
  assign cancel_done = (fab_req_valid | drop_valid) ? (32'd1 << fab_req_tag) : '0;

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      cancel_bits <= '0;
    end else begin
      cancel_bits <= (cancel_bits & ~cancel_done) | cancel_set;
    end
  end

endmodule
