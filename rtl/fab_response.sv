// ----------------------------------------------------------------------------
// fab_response.sv
// In-order responses, per-tag state, stamp, fills and drain
// ----------------------------------------------------------------------------

module fab_response
  import kamacite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    xclear,
  input  logic                    peer_hold,
  input  logic                    other_busy,
  output logic                    fence,
  output logic                    flush,
  output logic                    drain,

  // Response-in pins
  input  logic                    fab_rsp_in_valid,
  input  logic [2:0]              fab_rsp_in_code,
  input  logic [TAG_W-1:0]        fab_rsp_in_tag,
  input  logic                    fab_rsp_in_excl,

  // Presentation, from the request pin register
  input  logic                    issue_valid,
  input  logic [TAG_W-1:0]        issue_entry,
  input  logic [TAG_W-1:0]        issue_tag,
  input  logic                    issue_writeback,
  input  logic [SLOT_W-1:0]       issue_slot,

  // Per-tag state for the fill path
  output logic [31:0]             tag_taken,
  output logic [31:0]             tag_excl,
  output logic [31:0][SLOT_W-1:0] tag_slot,
  input  logic                    beat_done,
  input  logic [TAG_W-1:0]        beat_done_tag,

  // Both beats of a read written
  input  logic                    line_done,
  input  logic [SLOT_W-1:0]       line_slot,
  input  logic                    line_excl,
  input  logic                    line_error,

  // Stamp
  input  logic [STAMP_W-1:0]      stamp_clear,
  output logic [STAMP_W-1:0]      stamp,

  // Fill FIFO
  output logic                    fillq_push,
  output fill_word_t              fillq_data,
  input  logic                    fillq_full,

  // Outcomes
  output logic                    entry_done,
  output logic [TAG_W-1:0]        entry_done_entry,
  output logic                    tag_done,
  output logic [TAG_W-1:0]        tag_done_tag,
  output logic                    retry_push,
  output logic [TAG_W-1:0]        retry_entry,
  output logic                    answered,
  output logic [TAG_W-1:0]        answered_entry,
  output logic                    slot_done,
  output logic [SLOT_W-1:0]       slot_done_slot,
  output logic                    protocol_add,
  output logic                    retry_add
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
  // In-order queue of presentations
  // --------------------------------------------------------------------------

  localparam int ORDER_W = 2 * TAG_W + 1 + SLOT_W;

  logic [ORDER_W-1:0] order_store [32];
  logic [5:0]         order_head;
  logic [5:0]         order_tail;
  logic [5:0]         order_next;
  logic               order_any;
  logic [ORDER_W-1:0] issued;
  logic [ORDER_W-1:0] head_q;
  logic [ORDER_W-1:0] head_stay;
  logic [ORDER_W-1:0] head_step;
  logic [TAG_W-1:0]   head_entry;
  logic [TAG_W-1:0]   head_tag;
  logic               head_writeback;
  logic [SLOT_W-1:0]  head_slot;
  logic               take;

  assign order_any  = order_head != order_tail;
  assign order_next = order_head + 6'd1;
  assign issued     = {issue_entry, issue_tag, issue_writeback, issue_slot};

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

  // The head is held in a register, read ahead for both outcomes of this
  // clock's response, so the decode does not wait for the store's read
  // multiplexer. A presentation written at this edge into the head's place is
  // taken straight from the pin register.
  assign head_stay = (issue_valid && order_tail == order_head) ? issued : order_store[order_head[4:0]];
  assign head_step = (issue_valid && order_tail == order_next) ? issued : order_store[order_next[4:0]];

  always_ff @(posedge clk) begin
    head_q <= take ? head_step : head_stay;
  end

  assign {head_entry, head_tag, head_writeback, head_slot} = head_q;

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
  logic [31:0] head_bit;
  logic [31:0] pin_bit;
  logic [31:0] beat_bit;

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
  assign beat_bit = beat_done ? (32'd1 << beat_done_tag) : '0;

  assign protocol_add     = pin_valid & (reserved | orphan | mismatch | wrong_kind | reply_bad);
  assign retry_add        = got_retry;
  assign retry_push       = got_retry & ~fence;
  assign retry_entry      = head_entry;
  assign answered         = take & head_writeback;
  assign answered_entry   = head_entry;
  assign entry_done       = take & ~got_retry;
  assign entry_done_entry = head_entry;
  assign tag_done         = got_end | read_failed;
  assign tag_done_tag     = head_tag;
  assign slot_done        = got_end;
  assign slot_done_slot   = head_slot;

  // --------------------------------------------------------------------------
  // Per-tag state
  // --------------------------------------------------------------------------

  // A read's tag is taken from DATA or DEFER_REPLY until its second beat
  // reaches the syndrome stage, where the beat carries the slot and the
  // granted state on, so the tag can be presented again at once.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      tag_slot[issue_tag] <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      deferred  <= '0;
      tag_taken <= '0;
    end else begin
      deferred  <= (deferred & ~(reply_ok ? pin_bit : '0)) | (got_defer ? head_bit : '0);
      tag_taken <= (tag_taken & ~beat_bit) | (got_data ? head_bit : '0) | (reply_ok ? pin_bit : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (got_data) begin
      tag_excl[head_tag] <= pin_excl;
    end else if (reply_ok) begin
      tag_excl[pin_tag] <= pin_excl;
    end
  end

  // --------------------------------------------------------------------------
  // Stamp
  // --------------------------------------------------------------------------

  // Read-buffer slot s is stamped from its DATA or DEFER_REPLY until the
  // marker that announces it, write slot s (bit 32 + s) from the clock in
  // which its writeback is on the pins until a RETRY or the releasing
  // marker. An inbound request captured at the edge that presents a
  // writeback is ordered after it, so that writeback is in the stamp at once.
  logic [STAMP_W-1:0] stamp_q;
  logic [STAMP_W-1:0] stamp_issue;
  logic [STAMP_W-1:0] stamp_set;
  logic [STAMP_W-1:0] stamp_drop;

  assign stamp_issue = (issue_valid & issue_writeback) ? (STAMP_W'(1) << (32 + int'(issue_slot))) : '0;
  assign stamp_set   = stamp_issue
                     | (got_data ? STAMP_W'(1) << head_slot : '0)
                     | (reply_ok ? STAMP_W'(1) << tag_slot[pin_tag] : '0);
  assign stamp_drop  = stamp_clear | ((got_retry & head_writeback) ? (STAMP_W'(1) << (32 + int'(head_slot))) : '0);
  assign stamp       = stamp_q | stamp_issue;

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= (stamp_q & ~stamp_drop) | stamp_set;
    end
  end

  // --------------------------------------------------------------------------
  // Fills by slot
  // --------------------------------------------------------------------------

  // A fill is pending in its read-buffer slot from the write of its second
  // beat, or from its ERROR. The pick is registered and pushed in the next
  // clock. Each slot holds one read at a time and the FIFO holds 32, so it is
  // never full when a push is due.
  logic [31:0] fill_pending;
  logic [31:0] fill_excl;
  logic [31:0] fill_error;
  logic [31:0] fill_failed;
  logic [31:0] fill_pick;
  logic [31:0] line_bit;
  logic [31:0] failed_bit;
  logic        fill_valid_q;
  fill_word_t  fill_word_q;

  assign line_bit   = line_done ? (32'd1 << line_slot) : '0;
  assign failed_bit = read_failed ? (32'd1 << head_slot) : '0;

  // Fill data of the old session is dropped
  always_ff @(posedge clk) begin
    if (rst || fence) begin
      fill_pending <= '0;
    end else begin
      fill_pending <= (fill_pending & ~fill_pick) | line_bit | failed_bit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (line_bit[s]) begin
        fill_excl[s]   <= line_excl & ~line_error;
        fill_error[s]  <= line_error;
        fill_failed[s] <= 1'b0;
      end else if (failed_bit[s]) begin
        fill_excl[s]   <= 1'b0;
        fill_error[s]  <= 1'b1;
        fill_failed[s] <= 1'b1;
      end
    end
  end

  assign fill_pick = fence ? '0 : lowest(fill_pending);

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= |fill_pick;
    end
  end

  always_ff @(posedge clk) begin
    fill_word_q.slot    <= encode(fill_pick);
    fill_word_q.excl    <= |(fill_pick & fill_excl);
    fill_word_q.error   <= |(fill_pick & fill_error);
    fill_word_q.ordered <= ~(|(fill_pick & fill_failed));
  end

  // No fill word is pushed after the edge at which the reset takes effect,
  // so the core side sees the last one by the time it sees the reset
  assign fillq_push = fill_valid_q & ~fence & ~rst;
  assign fillq_data = fill_word_q;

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
      outstanding_q <= order_any | (|deferred) | (|tag_taken) | (|fill_pending) | fill_valid_q | other_busy;
    end
  end

  assign fence = xclear | peer_hold | old_q;
  assign flush = old_q & ~xclear & ~outstanding_q;
  assign drain = old_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fillq_push && fillq_full)) else $error("fab_response: fill FIFO pushed while full");
      assert (!line_done || !fill_pending[line_slot])
        else $error("fab_response: second fill pending in read slot %0d", line_slot);
    end
  end

endmodule
