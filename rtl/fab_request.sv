// ----------------------------------------------------------------------------
// fab_request.sv
// In-order issue of fabric requests
// ----------------------------------------------------------------------------

module fab_request
  import kamacite_pkg::*;
#(
  parameter  int REQ_QUEUE_DEPTH = 32,
  localparam int N               = REQ_QUEUE_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     fence,

  // Request FIFO
  input  logic                     reqq_valid,
  input  request_word_t            reqq_data,
  output logic                     reqq_pop,

  // Entry and tag picks, entries
  input  logic [TAG_W-1:0]         entry_next,
  input  logic [TAG_W-1:0]         tag_next,
  input  logic                     pick_valid,
  output logic                     take,
  input  logic [N-1:0][LINE_W-1:0] entry_line,
  input  logic [N-1:0]             wb_wait,
  output logic [TAG_W-1:0]         read_entry,
  input  request_word_t            read_word,
  input  logic [TAG_W-1:0]         read_tag,

  // Retries, answered writebacks and cancels
  input  logic                     retry_push,
  input  logic [TAG_W-1:0]         retry_entry,
  input  logic                     answered,
  input  logic [TAG_W-1:0]         answered_entry,
  input  logic                     cancel_valid,
  input  logic [SLOT_W-1:0]        cancel_slot,
  output logic [WB_SLOTS-1:0]      cancel_bits,

  // Inbound requests awaiting a result
  input  logic                     pin_snoop,
  input  logic [LINE_W-1:0]        pin_line,
  input  logic                     alloc_valid,
  input  logic [3:0]               queue_tail,
  input  logic [15:0]              queue_wait,
  input  logic [16*LINE_W-1:0]     queue_line,

  // Write buffer slots and writeback data jobs
  input  logic [31:0]              line_ready,
  input  logic [31:0]              writeback_pending,
  input  logic [5:0]               writeback_queued,

  // Arbitration
  input  logic                     grant,
  input  logic [1:0]               agent,
  output logic                     want,
  output logic                     held,
  output logic                     issue,

  // Request-out pins
  output logic                     fab_req_valid,
  output logic [2:0]               fab_req_cmd,
  output logic [ADDR_W-1:0]        fab_req_addr,
  output logic [TAG_W-1:0]         fab_req_tag,
  output logic [1:0]               fab_req_agent,
  output logic [7:0]               fab_req_attr,

  // Presented or dropped request
  output logic                     issued_writeback,
  output logic [SLOT_W-1:0]        issued_slot,
  output logic [TAG_W-1:0]         issued_entry,
  output request_word_t            issued_word,
  output logic                     drop_valid,
  output logic                     drop_retried,
  output logic [TAG_W-1:0]         drop_entry,
  output logic [TAG_W-1:0]         drop_tag
);

  // Candidate places: 0 to 5 hold new requests, 6 holds a retried request
  // with its own entry and tag
  localparam int PLACES = 7;
  localparam int RETRY  = 6;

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
  logic             retry_landing;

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
      retry_store[retry_tail[4:0]] <= {retry_entry, now};
    end
  end

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  // A new request is popped straight into a free place. A retried request
  // takes a clock to read its entry and lands in the clock after, in which
  // no new request is popped, so one place lands per clock at most. The
  // registered retry_due is stale in the clock after a retry fetch, which
  // the landing then blocks.
  logic              retry_valid;
  logic [RETRY-1:0]  live;
  logic [RETRY-1:0]  free_place;
  logic              new_room;
  logic              fetch_new;

  // Lowest free place
  always_comb begin
    free_place = '0;
    for (int c = RETRY - 1; c >= 0; c--) begin
      if (!live[c]) begin
        free_place = RETRY'(1) << c;
      end
    end
  end

  // A writeback is popped into the writeback table, which has a row for
  // every write slot, so the pop never waits for it. One place lands per
  // clock, and a read that can land goes ahead of a writeback moving from
  // the table unless no place holds a writeback.
  logic              head_writeback;
  logic              fetch_writeback;
  logic              read_lands;
  logic              move;

  assign new_room        = ~(&live);
  assign head_writeback  = reqq_data.cmd == CORE_WRITEBACK;
  assign fetch_retry     = ~fence & retry_due & ~retry_valid & ~retry_landing;
  assign fetch_writeback = ~fence & reqq_valid & head_writeback;
  assign read_lands      = reqq_valid & ~head_writeback & new_room;
  assign fetch_new       = ~fence & ~retry_landing & ~move & read_lands;
  assign reqq_pop        = fetch_new | fetch_writeback;

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      retry_landing <= 1'b0;
    end else begin
      retry_landing <= fetch_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_retry) begin
      read_entry <= retry_store[retry_head[4:0]][TAG_W+3:4];
    end
  end

  // --------------------------------------------------------------------------
  // Writeback table
  // --------------------------------------------------------------------------

  // Rows are indexed by write slot and leave in acceptance order through the
  // slot list. A row stays open from its pop until its writeback is presented
  // or dropped, and each row keeps the places that held reads popped before
  // it, which are the reads it must follow. Up to three places hold
  // writebacks, so that one held by the gate for an inbound request leaves
  // others to present, and reads keep three places.
  localparam int WRITEBACK_PLACES = 3;

  logic [WB_SLOTS-1:0] table_open;
  logic [LINE_W-1:0]   table_line   [WB_SLOTS];
  logic [7:0]          table_attr   [WB_SLOTS];
  logic [RETRY-1:0]    table_before [WB_SLOTS];
  logic [SLOT_W-1:0]   order_store  [32];
  logic [5:0]          order_head;
  logic [5:0]          order_tail;
  logic [SLOT_W-1:0]   move_slot;
  request_word_t       move_word;
  logic [RETRY-1:0]    place_writeback;
  logic                places_full;
  logic [WB_SLOTS-1:0] table_closed;
  logic [RETRY-1:0]    gone;
  logic [PLACES-1:0]   writeback;
  logic                issued_retry;

  assign move_slot       = order_store[order_head[4:0]];
  assign place_writeback = live & writeback[RETRY-1:0];
  assign places_full     = $countones(place_writeback) >= WRITEBACK_PLACES;
  assign move            = ~fence & ~retry_landing & (order_head != order_tail) & new_room & ~places_full
                         & (~read_lands | ~(|place_writeback));

  assign move_word.cmd  = CORE_WRITEBACK;
  assign move_word.addr = {table_line[move_slot], 6'd0};
  assign move_word.attr = table_attr[move_slot];
  assign move_word.slot = move_slot;

  assign table_closed = (fab_req_valid & issued_writeback & ~issued_retry) | drop_valid
                      ? WB_SLOTS'(32'd1 << issued_slot) : '0;

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      order_head <= '0;
      order_tail <= '0;
      table_open <= '0;
    end else begin
      if (fetch_writeback) begin
        order_tail <= order_tail + 6'd1;
      end
      if (move) begin
        order_head <= order_head + 6'd1;
      end
      table_open <= (table_open & ~table_closed) | (fetch_writeback ? WB_SLOTS'(32'd1 << reqq_data.slot) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_writeback) begin
      order_store[order_tail[4:0]] <= reqq_data.slot;
    end
    for (int s = 0; s < WB_SLOTS; s++) begin
      if (fetch_writeback && reqq_data.slot == SLOT_W'(s)) begin
        table_line[s]   <= reqq_data.addr[ADDR_W-1:6];
        table_attr[s]   <= reqq_data.attr;
        table_before[s] <= live & ~gone;
      end else begin
        table_before[s] <= table_before[s] & ~gone;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate places
  // --------------------------------------------------------------------------

  request_word_t     place [PLACES];
  logic [TAG_W-1:0]  retry_place_entry;
  logic [TAG_W-1:0]  retry_place_tag;
  logic [PLACES-1:0] landing;
  logic [PLACES-1:0] fresh;
  logic [LINE_W-1:0] landed_line;
  logic [LINE_W-1:0] place_line [PLACES];
  logic              retry_next;
  logic [PLACES-1:0] pick;
  logic [2:0]        chosen;
  request_word_t     selected;
  logic              selected_valid;
  logic              selected_writeback;
  logic              advance;
  logic              advance_new;
  logic [RETRY-1:0]  moved;
  logic [RETRY-1:0]  landed_before;

  always_comb begin
    landing = '0;
    if (retry_landing) begin
      landing[RETRY] = 1'b1;
    end
    if (fetch_new || move) begin
      landing[RETRY-1:0] = free_place;
    end
  end

  // A place is live from its landing to its presentation or drop. Its age is
  // kept by the places themselves (below), so any free place can be refilled.
  assign gone       = advance_new ? pick[RETRY-1:0] : '0;
  assign retry_next = retry_landing | (retry_valid & ~advance);

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      retry_valid <= 1'b0;
      fresh       <= '0;
      live        <= '0;
    end else begin
      retry_valid <= retry_next;
      fresh       <= landing;
      live        <= (live & ~gone) | landing[RETRY-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < RETRY; c++) begin
      if (landing[c]) begin
        place[c] <= move ? move_word : reqq_data;
        moved[c] <= move;
      end
    end
    if (retry_landing) begin
      place[RETRY]      <= read_word;
      retry_place_entry <= read_entry;
      retry_place_tag   <= read_tag;
    end
    if (retry_landing || fetch_new || move) begin
      landed_line <= retry_landing ? read_word.addr[ADDR_W-1:6] : move ? table_line[move_slot] : reqq_data.addr[ADDR_W-1:6];
    end
    if (move) begin
      landed_before <= table_before[move_slot] & ~gone;
    end else begin
      landed_before <= landed_before & ~gone;
    end
  end

  always_comb begin
    chosen = '0;
    for (int c = 0; c < PLACES; c++) begin
      if (pick[c]) begin
        chosen = 3'(c);
      end
    end
  end

  assign selected           = place[chosen];
  assign selected_valid     = retry_valid | (|live);
  assign selected_writeback = selected.cmd == CORE_WRITEBACK;

  for (genvar c = 0; c < PLACES; c++) begin : g_kind
    assign place_line[c] = place[c].addr[ADDR_W-1:6];
    assign writeback[c]  = place[c].cmd == CORE_WRITEBACK;
  end

  // --------------------------------------------------------------------------
  // Same-line hold
  // --------------------------------------------------------------------------

  // A place records the entries of presented writebacks to its line that
  // have no answer yet: the entries at hand when it lands, compared in its
  // first clock, and every writeback presented later, compared from the
  // request pin register. Entries are written from the pin register, so a
  // writeback presented at the landing edge is found by the pin compare. A
  // place is held while it records any entry, and an answer clears the
  // entry's bit everywhere.
  logic [N-1:0]      landed_match;
  logic [N-1:0]      answered_bit;
  logic [N-1:0]      pin_entry_bit;
  logic              pin_writeback;
  logic [PLACES-1:0] pin_same_line;
  logic [N-1:0]      recorded [PLACES];
  logic [PLACES-1:0] hold;

  assign pin_writeback = fab_req_valid & issued_writeback;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      landed_match[e]  = wb_wait[e] && entry_line[e] == landed_line;
      answered_bit[e]  = answered && answered_entry == TAG_W'(e);
      pin_entry_bit[e] = issued_entry == TAG_W'(e);
    end
  end

  // A read also records the open table rows of its line, which are
  // writebacks popped before it and not yet presented, and is held until each
  // is presented or dropped. From the presentation the pin compare above
  // takes over. A moved writeback records none, since its own row is open.
  logic [WB_SLOTS-1:0] table_match;
  logic [WB_SLOTS-1:0] table_hold [PLACES];

  always_comb begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      table_match[s] = table_open[s] && table_line[s] == landed_line;
    end
  end

  for (genvar c = 0; c < PLACES; c++) begin : g_hold
    logic [N-1:0]        known;
    logic [WB_SLOTS-1:0] known_rows;

    assign pin_same_line[c] = pin_writeback & (fab_req_addr[ADDR_W-1:6] == place_line[c]);
    assign known            = fresh[c] ? landed_match : recorded[c];
    assign known_rows       = fresh[c] ? (writeback[c] ? '0 : table_match) : table_hold[c];
    assign hold[c]          = fresh[c] | (|recorded[c]) | pin_same_line[c] | (|(table_hold[c] & table_open));

    always_ff @(posedge clk) begin
      recorded[c]   <= (known & ~answered_bit) | (pin_same_line[c] ? pin_entry_bit : '0);
      table_hold[c] <= known_rows & ~table_closed;
    end
  end

  // --------------------------------------------------------------------------
  // Writeback gate
  // --------------------------------------------------------------------------

  // Each place keeps the result-queue places that hold a request to its line,
  // found by one compare in its first clock and by the inbound pin register
  // compare for later requests. The checks are registered a clock early,
  // which can only hold a writeback back. The request in the inbound pin
  // register is compared fresh.
  logic [15:0]         queue_match;
  logic [PLACES-1:0]   inbound_match;
  logic [15:0]         match [PLACES];
  logic [PLACES-1:0]   blocked;
  logic [PLACES-1:0]   slot_ok;
  logic [PLACES-1:0]   cancel_seen;
  logic [31:0]         cancel_set;
  logic [31:0]         cancel_live;
  logic [WB_SLOTS-1:0] cancel_done;

  for (genvar i = 0; i < 16; i++) begin : g_queue
    assign queue_match[i] = queue_wait[i] & (queue_line[LINE_W*i +: LINE_W] == landed_line);
  end

  for (genvar c = 0; c < PLACES; c++) begin : g_gate
    logic [15:0] known;
    logic [15:0] known_next;

    assign inbound_match[c] = pin_snoop & (pin_line == place_line[c]);
    assign known            = fresh[c] ? queue_match : match[c];

    always_comb begin
      known_next = known;
      if (alloc_valid) begin
        known_next[queue_tail] = inbound_match[c];
      end
    end

    always_ff @(posedge clk) begin
      match[c]       <= known_next;
      blocked[c]     <= (|(known & queue_wait)) | (alloc_valid & inbound_match[c]);
      slot_ok[c]     <= line_ready[place[c].slot] & ~writeback_pending[place[c].slot];
      cancel_seen[c] <= cancel_live[place[c].slot];
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // New requests wait from the clock in which a RETRY is decoded until the
  // retried request is issued again. A new request needs a free entry and
  // tag, a retried one has its own.
  logic              cancelled;
  logic              retry_waits;
  logic              ready;
  logic              drop;
  logic [PLACES-1:0] place_ok;
  logic [RETRY-1:0]  first;
  logic [RETRY-1:0]  passing;
  logic [RETRY-1:0]  candidate;
  logic [RETRY-1:0]  oldest;
  logic              first_drop;
  logic [RETRY-1:0]  older      [RETRY];
  logic [RETRY-1:0]  older_line [RETRY];

  // A writeback is presented only while fewer than three writeback data jobs
  // are queued ahead of it, counting one on the pins and one presented in
  // this clock. Its DONE then comes before the DATA of a read presented
  // after it, which the fabric's in-order answers would otherwise hold back.
  localparam int JOBS_AHEAD = 3;

  logic [6:0] jobs_ahead;
  logic       data_room;

  assign jobs_ahead = 7'(writeback_queued) + 7'(fab_req_valid & issued_writeback) + 7'(issue & selected_writeback);

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      data_room <= 1'b1;
    end else begin
      data_room <= jobs_ahead < 7'(JOBS_AHEAD);
    end
  end

  for (genvar c = 0; c < PLACES; c++) begin : g_ok
    assign place_ok[c] = ~hold[c] & (~writeback[c] | (slot_ok[c] & ~blocked[c] & ~cancel_seen[c] & ~inbound_match[c] & data_room));
  end

  // Each new place records the places that were live when it landed, and
  // those of its own line, as its elders. A request may pass elders that are
  // all writebacks of other lines, so reads keep their order and no request
  // overtakes a writeback of its line. A writeback that the gate holds for
  // an inbound request would otherwise hold every writeback behind it.
  // A moved writeback follows the reads popped before it and the
  // writebacks already in places. Every other live read records it as an
  // elder in the same clock, so the places stay in one order and exactly one
  // of them is first.
  logic [RETRY-1:0] same_line;
  logic [RETRY-1:0] elders;
  logic [RETRY-1:0] joined;

  for (genvar o = 0; o < RETRY; o++) begin : g_line
    assign same_line[o] = place_line[o] == landed_line;
  end

  assign elders = ((|(fresh[RETRY-1:0] & moved)) ? (landed_before | place_writeback) : live) & live & ~gone & ~fresh[RETRY-1:0];
  assign joined = (|(fresh[RETRY-1:0] & moved)) ? (live & ~gone & ~fresh[RETRY-1:0] & ~elders) : '0;

  for (genvar c = 0; c < RETRY; c++) begin : g_age
    always_ff @(posedge clk) begin
      if (fresh[c]) begin
        older[c]      <= elders;
        older_line[c] <= elders & same_line;
      end else begin
        older[c]      <= (older[c] & ~gone) | (joined[c] ? fresh[RETRY-1:0] : '0);
        older_line[c] <= (older_line[c] & ~gone) | (joined[c] && same_line[c] ? fresh[RETRY-1:0] : '0);
      end
    end

    assign first[c]     = live[c] & ~fresh[c] & ~(|(older[c] & live));
    assign passing[c]   = ~(|(older[c] & live & ~writeback[RETRY-1:0])) & ~(|(older_line[c] & live));
    assign candidate[c] = live[c] & place_ok[c] & (first[c] | passing[c]);
  end

  // Oldest candidate
  for (genvar c = 0; c < RETRY; c++) begin : g_oldest
    logic [RETRY-1:0] elder_candidate;

    assign elder_candidate = candidate & older[c];
    assign oldest[c]       = candidate[c] & ~(|elder_candidate);
  end

  // A cancelled writeback is dropped from the oldest place before any read
  // passes it, so the pin register holds the dropped request.
  assign first_drop = |(first & writeback[RETRY-1:0] & ~fresh[RETRY-1:0] & cancel_seen[RETRY-1:0]);

  always_comb begin
    if (retry_valid) begin
      pick = PLACES'(1) << RETRY;
    end else if (first_drop || !(|candidate)) begin
      pick = {1'b0, first};
    end else begin
      pick = {1'b0, oldest};
    end
  end

  assign retry_waits = (retry_head != retry_tail) | retry_landing | retry_push;
  assign cancelled   = |(pick & writeback & ~fresh & cancel_seen);
  assign ready       = retry_valid ? place_ok[RETRY] : (~retry_waits & pick_valid & ~first_drop & (|candidate));
  assign drop        = ~fence & selected_valid & cancelled;
  assign issue       = ~fence & ready & grant;
  assign take        = issue & ~retry_valid;
  assign advance     = issue | drop;
  assign advance_new = advance & ~retry_valid;

  assign want = ~fence & (ready
                       | (selected_valid & (|fresh))
                       | (~selected_valid & reqq_valid)
                       | (~retry_valid & (retry_due | retry_landing)));

  // A candidate held by its own checks keeps the line up. A writeback whose
  // data has not arrived does so for eight clocks at most: the fabric shows
  // no inbound request to the line of the unit's next request while the unit
  // owns the bus, and the cluster may hold that data until such a request has
  // been probed.
  logic       data_wait;
  logic [3:0] data_waited;

  assign data_wait = |(pick & writeback & ~slot_ok) & ~(|candidate);
  assign held      = ~fence & selected_valid & ~(data_wait & data_waited[3]);

  always_ff @(posedge clk) begin
    if (rst || advance || !(selected_valid && data_wait)) begin
      data_waited <= '0;
    end else if (!data_waited[3]) begin
      data_waited <= data_waited + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request pin register
  // --------------------------------------------------------------------------

  // The pin register loads the chosen request in every clock, and valid says
  // whether it was presented. After a drop it holds the dropped request.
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
      CORE_WRITEBACK: fab_req_cmd <= FAB_WRITE_LINE;
      CORE_RD_OWN:    fab_req_cmd <= FAB_READ_OWN;
      default:        fab_req_cmd <= FAB_READ_LINE;
    endcase
    fab_req_addr  <= selected_writeback ? {selected.addr[ADDR_W-1:6], 6'd0} : selected.addr;
    fab_req_tag   <= retry_valid ? retry_place_tag : tag_next;
    fab_req_agent <= agent;
    fab_req_attr  <= selected.attr;
    issued_slot   <= selected.slot;
    issued_entry  <= retry_valid ? retry_place_entry : entry_next;
    issued_retry  <= retry_valid;
  end

  // Only WRITE_LINE has bit 1 set
  assign issued_writeback = fab_req_cmd[1];

  // Entry contents, as presented
  assign issued_word.cmd  = issued_writeback ? CORE_WRITEBACK : {1'b0, fab_req_cmd[0]};
  assign issued_word.addr = fab_req_addr;
  assign issued_word.attr = fab_req_attr;
  assign issued_word.slot = issued_slot;

  assign drop_retried = issued_retry;
  assign drop_entry   = issued_entry;
  assign drop_tag     = fab_req_tag;

  // --------------------------------------------------------------------------
  // Cancels named by results
  // --------------------------------------------------------------------------

  // One bit per write slot, set as the result is taken and cleared as the
  // writeback is dropped
  assign cancel_set  = cancel_valid ? (32'd1 << cancel_slot) : '0;
  assign cancel_done = drop_valid ? WB_SLOTS'(32'd1 << issued_slot) : '0;
  assign cancel_live = 32'(cancel_bits) | cancel_set;

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      cancel_bits <= '0;
    end else begin
      cancel_bits <= (cancel_bits & ~cancel_done) | cancel_set[WB_SLOTS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && !fence) begin
      assert (!cancel_valid || cancel_slot < SLOT_W'(WB_SLOTS))
        else $error("fab_request: cancel names slot %0d, not a write slot", cancel_slot);
      assert (!issue || !selected_writeback || !cancel_live[selected.slot])
        else $error("fab_request: cancelled writeback of slot %0d presented", selected.slot);
      assert (!issue || retry_valid || !(|(older[chosen] & live & ~writeback[RETRY-1:0])) || !selected_writeback)
        else $error("fab_request: writeback of slot %0d presented ahead of an older read", selected.slot);
      assert (!issue || retry_valid || !(|(older_line[chosen] & live)))
        else $error("fab_request: request presented ahead of an older writeback of its line");
      assert (!issue || retry_valid || !(|(table_hold[chosen] & table_open)))
        else $error("fab_request: read presented ahead of a waiting writeback of its line");
      assert ($countones(first) <= 1)
        else $error("fab_request: two places are first");
      assert (!fetch_writeback || !table_open[reqq_data.slot])
        else $error("fab_request: writeback of slot %0d popped while its row is open", reqq_data.slot);
    end
  end

endmodule
