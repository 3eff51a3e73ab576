// ----------------------------------------------------------------------------
// fab_response.sv
// In-order responses, per-tag state, stamp and drain
// ----------------------------------------------------------------------------

module fab_response
  import kamacite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                xclear,
  input  logic                peer_hold,
  input  logic                other_busy,
  output logic                fence,
  output logic                flush,
  output logic                drain,

  // Response-in pins
  input  logic                fab_rsp_in_valid,
  input  logic [2:0]          fab_rsp_in_code,
  input  logic [TAG_W-1:0]    fab_rsp_in_tag,
  input  logic                fab_rsp_in_excl,

  // Issue, from the request pin register
  input  logic                issue_valid,
  input  logic [TAG_W-1:0]    issue_tag,
  input  logic                issue_writeback,
  input  logic [SLOT_W-1:0]   issue_slot,

  // Fill data
  input  logic                line_done,
  input  logic [TAG_W-1:0]    line_tag,
  input  logic                line_error,
  output logic [31:0]         expect_data,

  // Stamp
  input  logic [31:0]         stamp_clear,
  output logic [31:0]         stamp,

  // Fill FIFO
  output logic                fillq_push,
  output fill_word_t          fillq_data,
  input  logic                fillq_full,

  // Outcomes
  output logic                retry_push,
  output logic [TAG_W-1:0]    retry_tag,
  output logic                writeback_answered,
  output logic                release_valid,
  output logic [TAG_W-1:0]    release_tag,
  output logic                slot_done,
  output logic [SLOT_W-1:0]   slot_done_slot,
  output logic                protocol_add,
  output logic                retry_add
);

  function automatic logic [31:0] lowest(input logic [31:0] vector);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = vector[i] & ~(|(vector & ((32'd1 << i) - 32'd1)));
    end
    return result;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      index = index | (onehot[i] ? 5'(i) : 5'd0);
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic             pin_valid;
  logic [2:0]       pin_code;
  logic [TAG_W-1:0] pin_tag;
  logic             pin_excl;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fab_rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_code <= fab_rsp_in_code;
    pin_tag  <= fab_rsp_in_tag;
    pin_excl <= fab_rsp_in_excl;
  end

  // --------------------------------------------------------------------------
  // In-order queue of issued tags
  // --------------------------------------------------------------------------

  logic [TAG_W+SLOT_W:0] order_store [32];
  logic [5:0]            order_head;
  logic [5:0]            order_tail;
  logic [5:0]            order_next;
  logic                  order_any;
  logic [TAG_W+SLOT_W:0] issued;
  logic [TAG_W+SLOT_W:0] head_q;
  logic [TAG_W+SLOT_W:0] head_stay;
  logic [TAG_W+SLOT_W:0] head_step;
  logic [TAG_W-1:0]      head_tag;
  logic                  head_writeback;
  logic [SLOT_W-1:0]     head_slot;
  logic                  take;

  assign order_any  = order_head != order_tail;
  assign order_next = order_head + 6'd1;
  assign issued     = {issue_tag, issue_writeback, issue_slot};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (issue_valid) begin
        order_tail <= order_tail + 6'd1;
      end
      if (take) begin
        order_head <= order_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      order_store[order_tail[4:0]] <= issued;
    end
  end

  // The head entry is held in a register, read ahead for both outcomes of
  // this clock's response, so the decode does not wait for the store's read
  // multiplexer. An entry issued at this edge into the head's place is
  // taken straight from the issue.
  assign head_stay = (issue_valid && order_tail == order_head) ? issued : order_store[order_head[4:0]];
  assign head_step = (issue_valid && order_tail == order_next) ? issued : order_store[order_next[4:0]];

  always_ff @(posedge clk) begin
    head_q <= take ? head_step : head_stay;
  end

  assign {head_tag, head_writeback, head_slot} = head_q;

  // --------------------------------------------------------------------------
  // Response decode
  // --------------------------------------------------------------------------

  // A code that does not suit the head's kind is counted and taken as ERROR,
  // so that the transaction still completes.
  logic        reserved;
  logic        reply;
  logic        ordered;
  logic        orphan;
  logic        mismatch;
  logic        wrong_kind;
  logic        got_data;
  logic        got_defer;
  logic        got_retry;
  logic        got_end;
  logic        read_failed;
  logic        reply_ok;
  logic        reply_bad;
  logic [31:0] deferred;
  logic [31:0] taken;
  logic [31:0] excl;
  logic [31:0] fill_pending;
  logic [31:0] fill_error;
  logic [31:0] head_bit;
  logic [31:0] pin_bit;
  logic [31:0] line_bit;
  logic        line_ok;

  assign reserved    = pin_code > RSP_ERROR;
  assign reply       = pin_code == RSP_DEFER_REPLY;
  assign ordered     = pin_valid & ~reserved & ~reply;
  assign take        = ordered & order_any;
  assign orphan      = ordered & ~order_any;
  assign mismatch    = take & (pin_tag != head_tag);
  assign wrong_kind  = take & (head_writeback ? (pin_code == RSP_DATA) | (pin_code == RSP_DEFER) : (pin_code == RSP_DONE));
  assign got_data    = take & ~wrong_kind & (pin_code == RSP_DATA);
  assign got_defer   = take & ~wrong_kind & (pin_code == RSP_DEFER);
  assign got_retry   = take & (pin_code == RSP_RETRY);
  assign got_end     = take & head_writeback & ((pin_code == RSP_DONE) | (pin_code == RSP_ERROR) | wrong_kind);
  assign read_failed = take & ~head_writeback & ((pin_code == RSP_ERROR) | wrong_kind);
  assign reply_ok    = pin_valid & reply & deferred[pin_tag];
  assign reply_bad   = pin_valid & reply & ~deferred[pin_tag];

  assign head_bit = 32'd1 << head_tag;
  assign pin_bit  = 32'd1 << pin_tag;
  assign line_bit = 32'd1 << line_tag;
  assign line_ok  = line_done & taken[line_tag];

  assign protocol_add       = pin_valid & (reserved | orphan | mismatch | wrong_kind | reply_bad);
  assign retry_add          = got_retry;
  assign retry_push         = got_retry & ~fence;
  assign retry_tag          = head_tag;
  assign writeback_answered = take & head_writeback;
  assign release_valid      = got_end;
  assign release_tag        = head_tag;
  assign slot_done          = got_end;
  assign slot_done_slot     = head_slot;

  // --------------------------------------------------------------------------
  // Per-tag state
  // --------------------------------------------------------------------------

  logic [31:0] fill_pick;
  logic [4:0]  fill_tag;
  logic [31:0] stamp_issue;
  logic [31:0] stamp_set;
  logic [31:0] stamp_drop;
  logic [31:0] stamp_q;

  assign expect_data = taken;

  // A read is ordered ahead from DATA or DEFER_REPLY, a writeback from its
  // issue. RETRY clears the bit as well, because the request was not ordered.
  assign stamp_issue = (issue_valid & issue_writeback) ? (32'd1 << issue_tag) : '0;
  assign stamp_set   = stamp_issue
                     | (got_data ? head_bit : '0)
                     | (reply_ok ? pin_bit : '0);
  assign stamp_drop  = stamp_clear | (got_retry ? head_bit : '0);

  // An inbound request captured at the edge that presents a writeback is
  // ordered after it, so the writeback on the pins this clock is in the stamp
  assign stamp = stamp_q | stamp_issue;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      deferred     <= '0;
      taken        <= '0;
      excl         <= '0;
      fill_pending <= '0;
      fill_error   <= '0;
      stamp_q      <= '0;
    end else begin
      deferred     <= (deferred & ~(reply_ok ? pin_bit : '0)) | (got_defer ? head_bit : '0);
      taken        <= (taken & ~(line_ok ? line_bit : '0)) | (got_data ? head_bit : '0) | (reply_ok ? pin_bit : '0);
      if (got_data) begin
        excl[head_tag] <= pin_excl;
      end else if (reply_ok) begin
        excl[pin_tag] <= pin_excl;
      end else if (read_failed) begin
        excl[head_tag] <= 1'b0;
      end
      // Fill data of the old session is dropped
      if (fence) begin
        fill_pending <= '0;
      end else begin
        fill_pending <= (fill_pending & ~fill_pick) | (line_ok ? line_bit : '0) | (read_failed ? head_bit : '0);
      end
      if (line_ok) begin
        fill_error[line_tag] <= line_error;
      end
      if (read_failed) begin
        fill_error[head_tag] <= 1'b1;
      end
      stamp_q <= (stamp_q & ~stamp_drop) | stamp_set;
    end
  end

  // --------------------------------------------------------------------------
  // Fill FIFO
  // --------------------------------------------------------------------------

  // The pick is registered and pushed in the next clock, so the priority pick
  // and the FIFO write have a clock each. Every tag is pushed once per
  // transaction and the FIFO holds 32, so it is never full when a push is due.
  logic       fill_valid_q;
  fill_word_t fill_word_q;

  assign fill_pick = fence ? '0 : lowest(fill_pending);
  assign fill_tag  = encode(fill_pick);

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= |fill_pick;
    end
  end

  always_ff @(posedge clk) begin
    fill_word_q.tag   <= fill_tag;
    fill_word_q.error <= |(fill_pick & fill_error);
    fill_word_q.excl  <= |(fill_pick & excl & ~fill_error);
  end

  assign fillq_push = fill_valid_q & ~fence;
  assign fillq_data = fill_word_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fillq_push && fillq_full)) else $error("fill FIFO pushed while full");
    end
  end

  // --------------------------------------------------------------------------
  // Drain after a core reset
  // --------------------------------------------------------------------------

  // Nothing new starts while fenced, so the registered view of outstanding
  // work can only lag its fall by one clock.
  logic old_q;
  logic outstanding_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      old_q         <= 1'b0;
      outstanding_q <= 1'b0;
    end else begin
      old_q         <= xclear | (old_q & outstanding_q);
      outstanding_q <= order_any | (|deferred) | (|taken) | (|fill_pending) | fill_valid_q | other_busy;
    end
  end

  assign fence = xclear | peer_hold | old_q;
  assign flush = old_q & ~xclear & ~outstanding_q;
  assign drain = old_q;

endmodule
