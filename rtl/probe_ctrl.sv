// ----------------------------------------------------------------------------
// probe_ctrl.sv
// Probe slots, results, fill delivery, forwards and write data
// ----------------------------------------------------------------------------

module probe_ctrl
  import kamacite_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  // Compare and its outcome one clock later
  input  logic                     take,
  input  logic                     take_own,
  input  logic [SEQ_W-1:0]         take_seq,
  input  logic                     outcome_valid,
  input  logic                     out_read_hit,
  input  logic                     out_forward,
  input  logic                     out_wb_hit,
  input  logic [SLOT_W-1:0]        out_wb_slot,
  input  logic                     out_cancel,
  input  logic [TAG_W-1:0]         out_cancel_tag,
  input  logic                     late_hit,
  input  logic [SLOT_W-1:0]        req_slot,
  output logic                     can_take,
  output logic [2:0]               take_probe,
  output logic                     late_enable,
  input  logic [PROBE_N-1:0]       probe_free,

  // Probe register
  input  logic                     probe_valid,
  input  logic                     probe_taken,
  input  logic [2:0]               probe_id,
  output logic                     probe_show,

  // Probe response register
  input  logic                     prs_valid,
  input  logic [1:0]               prs_result,
  input  logic [2:0]               prs_id,

  // Result FIFO
  output logic                     resq_push,
  output result_word_t             resq_data,
  input  logic                     resq_full,

  // Write data into the write buffer
  input  logic                     wd_valid,
  input  logic                     wd_kind,
  input  logic                     wd_beat,
  input  logic [DATA_W-1:0]        wd_data,
  input  logic                     req_wb,
  output logic                     wd_block,
  output logic                     wb_line_done,
  output logic [SLOT_W-1:0]        wb_line_slot,
  output logic                     wb_wen,
  output logic [ROW_W-1:0]         wb_waddr,
  output logic [DATA_W-1:0]        wb_wdata,
  output logic                     lineq_push,
  output line_word_t               lineq_data,
  input  logic                     lineq_full,

  // Fill delivery from the read buffer
  input  logic                     fillq_valid,
  input  fill_word_t               fillq_data,
  output logic                     fillq_pop,
  output logic                     rb_ren,
  output logic [ROW_W-1:0]         rb_raddr,
  input  logic [DATA_W-1:0]        rb_rdata,
  output logic [TAG_W-1:0]         dl_tag,
  output logic                     dl_start,
  output logic                     dl_done,
  input  logic                     dl_cap_shared,
  input  logic                     dl_cap_invalid,
  input  logic                     dl_forward,
  input  logic [2:0]               dl_forward_probe,
  input  logic                     error_valid,
  input  logic [TAG_W-1:0]         error_tag,
  output logic                     relq_push,
  output logic [TAG_W-1:0]         relq_data,
  input  logic                     relq_full,

  // Read data register loads
  output logic                     rd_load,
  output logic                     rd_beat,
  output logic [1:0]               rd_state,
  output logic                     rd_error,

  output logic                     busy
);

  // --------------------------------------------------------------------------
  // Probe slot free list
  // --------------------------------------------------------------------------

  logic [PROBE_N-1:0] slot_busy;
  logic [PROBE_N-1:0] slot_free;
  logic [PROBE_N-1:0] slot_free_next;
  logic [PROBE_N-1:0] slot_release;
  logic [2:0]         probe_next;
  logic               probe_next_valid;
  logic [2:0]         probe_pick;
  logic               probe_pick_valid;

  // The lowest free slot is picked from the next state of the free set, so a
  // slot released at an edge can be taken in the clock after it. A slot whose
  // toggle arrives while none is picked is taken straight from the toggle,
  // which saves the clock of the pick. Each bit is qualified by an OR of the
  // bits below it, and the index is an OR of the one-hot result.
  logic [PROBE_N-1:0]      probe_first;
  logic [2:0][PROBE_N-1:0] probe_plane;
  logic [PROBE_N-1:0]      toggle_first;
  logic [2:0][PROBE_N-1:0] toggle_plane;
  logic [2:0]              toggle_pick;
  logic                    probe_ready;

  always_comb begin
    for (int s = 0; s < PROBE_N; s++) begin
      toggle_first[s] = probe_free[s] && !(|(probe_free & ((PROBE_N'(1) << s) - PROBE_N'(1))));
    end
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < PROBE_N; s++) begin
        toggle_plane[b][s] = toggle_first[s] && ((s >> b) & 1) == 1;
      end
      toggle_pick[b] = |toggle_plane[b];
    end
  end

  assign probe_ready = probe_next_valid || (|probe_free);
  assign take_probe  = probe_next_valid ? probe_next : toggle_pick;

  always_comb begin
    for (int s = 0; s < PROBE_N; s++) begin
      slot_free_next[s] = (slot_release[s] || slot_free[s]) && !(take && take_probe == 3'(s));
    end
    for (int s = 0; s < PROBE_N; s++) begin
      probe_first[s] = slot_free_next[s] && !(|(slot_free_next & ((PROBE_N'(1) << s) - PROBE_N'(1))));
    end
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < PROBE_N; s++) begin
        probe_plane[b][s] = probe_first[s] && ((s >> b) & 1) == 1;
      end
      probe_pick[b] = |probe_plane[b];
    end
    probe_pick_valid = |slot_free_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free        <= '1;
      probe_next_valid <= 1'b0;
      probe_next       <= '0;
    end else begin
      slot_free        <= slot_free_next;
      probe_next_valid <= probe_pick_valid;
      probe_next       <= probe_pick;
    end
  end

  // --------------------------------------------------------------------------
  // Probe presentation
  // --------------------------------------------------------------------------

  // The probe register is held until acceptance is seen, one clock after the
  // edge. A probe not taken is shown again after one idle clock, and an
  // unshown probe is dropped when the fabric side goes down. The request pin
  // register is compared late in every clock up to the one after the
  // transfer edge, since the cluster applies a writeback captured at that
  // edge before the probe. A probe that already forwards a fill is not
  // compared late, since its snoop can name only one line as its data.
  logic probe_held;
  logic probe_held_next;
  logic probe_forward;
  logic probe_forward_now;

  assign can_take          = probe_ready && (!probe_held || probe_taken);
  assign probe_held_next   = take || (probe_held && !probe_taken && !(flush && !probe_valid));
  assign probe_show        = probe_held_next && !probe_valid && !flush;
  assign probe_forward_now = outcome_valid ? out_forward : probe_forward;
  assign late_enable       = probe_held && !flush && !probe_forward_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_held <= 1'b0;
    end else begin
      probe_held <= probe_held_next;
    end
  end

  always_ff @(posedge clk) begin
    probe_forward <= probe_forward_now;
  end

  // --------------------------------------------------------------------------
  // Probe slot records
  // --------------------------------------------------------------------------

  logic [SEQ_W-1:0]   rec_seq        [PROBE_N];
  logic [PROBE_N-1:0] rec_own;
  logic [PROBE_N-1:0] rec_read_hit;
  logic [PROBE_N-1:0] rec_forward;
  logic [PROBE_N-1:0] rec_wb_hit;
  logic [SLOT_W-1:0]  rec_wb_slot    [PROBE_N];
  logic [PROBE_N-1:0] rec_cancel;
  logic [TAG_W-1:0]   rec_cancel_tag [PROBE_N];
  logic [PROBE_N-1:0] rec_taken;
  logic [PROBE_N-1:0] rec_answered;
  logic [1:0]         rec_result     [PROBE_N];
  logic [PROBE_N-1:0] rec_data_owed;

  logic               mod_line_done;
  logic [2:0]         mod_head;
  logic               result_push;
  logic [2:0]         result_slot;
  logic               result_modified;

  always_ff @(posedge clk) begin
    for (int s = 0; s < PROBE_N; s++) begin
      if (take && take_probe == 3'(s)) begin
        rec_seq[s] <= take_seq;
        rec_own[s] <= take_own;
      end

      // The probe register names the slot in the clock after the compare
      if (outcome_valid && probe_id == 3'(s)) begin
        rec_read_hit[s]   <= out_read_hit;
        rec_forward[s]    <= out_forward;
        rec_wb_hit[s]     <= out_wb_hit || late_hit;
        rec_wb_slot[s]    <= late_hit ? req_slot : out_wb_slot;
        rec_cancel[s]     <= out_cancel;
        rec_cancel_tag[s] <= out_cancel_tag;
      end else if (late_hit && probe_id == 3'(s)) begin
        rec_wb_hit[s]     <= 1'b1;
        rec_wb_slot[s]    <= req_slot;
      end
      if (prs_valid && prs_id == 3'(s)) begin
        rec_result[s] <= prs_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy     <= '0;
      rec_taken     <= '0;
      rec_answered  <= '0;
      rec_data_owed <= '0;
    end else begin
      for (int s = 0; s < PROBE_N; s++) begin
        if (take && take_probe == 3'(s)) begin
          slot_busy[s]     <= 1'b1;
          rec_taken[s]     <= 1'b0;
          rec_answered[s]  <= 1'b0;
          rec_data_owed[s] <= 1'b0;
        end else if (slot_release[s]) begin
          slot_busy[s]     <= 1'b0;
        end else begin
          if (probe_held && probe_taken && probe_id == 3'(s)) begin
            rec_taken[s] <= 1'b1;
          end
          if (prs_valid && prs_id == 3'(s)) begin
            rec_answered[s]  <= 1'b1;
            rec_data_owed[s] <= prs_result == PRS_MODIFIED;
          end else if (mod_line_done && mod_head == 3'(s)) begin
            rec_data_owed[s] <= 1'b0;
          end
        end
      end
    end
  end

  // A slot whose write-buffer slot carries the line is freed by its toggle.
  // While the fabric side is down a slot ends once its probe is answered
  // and any modified line has been taken.
  always_comb begin
    for (int s = 0; s < PROBE_N; s++) begin
      slot_release[s] = (result_push && result_slot == 3'(s) &&
                         !(result_modified || rec_forward[s])) ||
                        probe_free[s] ||
                        (flush && slot_busy[s] && !(probe_held && probe_id == 3'(s)) &&
                         (!rec_taken[s] || rec_answered[s]) && !rec_data_owed[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Results in probe order
  // --------------------------------------------------------------------------

  logic [2:0] order_slot [PROBE_N];
  logic [2:0] order_wr;
  logic [2:0] order_rd;
  logic [3:0] order_count;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      order_wr    <= '0;
      order_rd    <= '0;
      order_count <= '0;
    end else begin
      order_wr    <= order_wr + 3'(take);
      order_rd    <= order_rd + 3'(result_push);
      order_count <= order_count + 4'(take) - 4'(result_push);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      order_slot[order_wr] <= take_probe;
    end
  end

  // A response for the oldest open probe is pushed straight from the
  // probe response register, so the result leaves one clock after capture
  logic       result_now;
  logic [1:0] result_code;

  assign result_slot     = order_slot[order_rd];
  assign result_now      = prs_valid && prs_id == result_slot;
  assign result_code     = rec_answered[result_slot] ? rec_result[result_slot] : prs_result;
  assign result_modified = result_code == PRS_MODIFIED;
  assign result_push     = !flush && order_count != 4'd0 && (rec_answered[result_slot] || result_now) &&
                           !resq_full;
  assign resq_push       = result_push;

  always_comb begin
    resq_data.seq        = rec_seq[result_slot];
    resq_data.hit        = !rec_own[result_slot] &&
                           (result_code == PRS_CLEAN || result_modified || rec_read_hit[result_slot]);
    resq_data.hitm       = result_modified || rec_forward[result_slot] || rec_wb_hit[result_slot];
    resq_data.data_slot  = rec_wb_hit[result_slot] ? rec_wb_slot[result_slot] : {2'b11, result_slot};
    resq_data.cancel     = rec_cancel[result_slot];
    resq_data.cancel_tag = rec_cancel_tag[result_slot];
  end

  // --------------------------------------------------------------------------
  // Write data order
  // --------------------------------------------------------------------------

  // Writeback slots in acceptance order, probe slots in the order of
  // modified responses. A beat that arrives with its request or response
  // takes the slot straight from the pin register.
  logic [SLOT_W-1:0] wb_order     [32];
  logic [4:0]        wb_order_wr;
  logic [4:0]        wb_order_rd;
  logic [5:0]        wb_order_count;
  logic [SLOT_W-1:0] wb_head;

  logic [2:0]        mod_order    [PROBE_N];
  logic [2:0]        mod_order_wr;
  logic [2:0]        mod_order_rd;
  logic [3:0]        mod_order_count;
  logic              mod_push;

  logic              wd_line_end;
  logic              wb_pop;
  logic              mod_pop;

  assign wd_line_end = wd_valid && wd_beat;
  assign wb_pop      = wd_line_end && !wd_kind;
  assign mod_pop     = wd_line_end && wd_kind;
  assign mod_push    = prs_valid && prs_result == PRS_MODIFIED;

  assign wb_head  = (wb_order_count == 6'd0) ? req_slot : wb_order[wb_order_rd];
  assign mod_head = (mod_order_count == 4'd0) ? prs_id : mod_order[mod_order_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_order_wr     <= '0;
      wb_order_rd     <= '0;
      wb_order_count  <= '0;
      mod_order_wr    <= '0;
      mod_order_rd    <= '0;
      mod_order_count <= '0;
    end else begin
      wb_order_wr     <= wb_order_wr + 5'(req_wb);
      wb_order_rd     <= wb_order_rd + 5'(wb_pop);
      wb_order_count  <= wb_order_count + 6'(req_wb) - 6'(wb_pop);
      mod_order_wr    <= mod_order_wr + 3'(mod_push);
      mod_order_rd    <= mod_order_rd + 3'(mod_pop);
      mod_order_count <= mod_order_count + 4'(mod_push) - 4'(mod_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (req_wb) begin
      wb_order[wb_order_wr] <= req_slot;
    end
    if (mod_push) begin
      mod_order[mod_order_wr] <= prs_id;
    end
  end

  assign mod_line_done = mod_pop;
  assign wb_line_done  = wb_pop;
  assign wb_line_slot  = wb_head;

  // --------------------------------------------------------------------------
  // Fill pipeline
  // --------------------------------------------------------------------------

  // One row is read per clock. The row stage below holds the row whose data
  // the read buffer returns in the current clock.
  logic              row_valid;
  logic              row_beat;
  logic              row_forward;
  logic [TAG_W-1:0]  row_tag;
  logic              row_excl;
  logic              row_error;
  logic [2:0]        row_probe;

  logic              forward_wait;
  logic              forward_issue;
  logic [TAG_W-1:0]  forward_tag;
  logic [2:0]        forward_probe;
  logic              forward_error;
  logic              forward_create;

  logic              issue_second;
  logic              issue_forward;
  logic              issue_fill;
  logic              issue_error;

  assign issue_second  = row_valid && !row_beat;
  assign issue_forward = forward_issue && !flush;
  assign issue_fill    = !issue_second && !forward_wait && !forward_issue && !flush && fillq_valid;
  assign issue_error   = flush && !row_valid && error_valid;

  assign fillq_pop = issue_fill;
  assign rb_ren    = issue_second || issue_forward || issue_fill || issue_error;

  always_comb begin
    if (issue_second) begin
      rb_raddr = {row_tag, 1'b1};
    end else if (issue_forward) begin
      rb_raddr = {forward_tag, 1'b0};
    end else if (issue_fill) begin
      rb_raddr = {fillq_data.tag, 1'b0};
    end else begin
      rb_raddr = {error_tag, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= rb_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_second) begin
      row_beat <= 1'b1;
    end else if (issue_forward) begin
      row_beat    <= 1'b0;
      row_forward <= 1'b1;
      row_tag     <= forward_tag;
      row_error   <= forward_error;
      row_probe   <= forward_probe;
    end else if (issue_fill) begin
      row_beat    <= 1'b0;
      row_forward <= 1'b0;
      row_tag     <= fillq_data.tag;
      row_excl    <= fillq_data.excl;
      row_error   <= fillq_data.error;
    end else if (issue_error) begin
      row_beat    <= 1'b0;
      row_forward <= 1'b0;
      row_tag     <= error_tag;
      row_excl    <= 1'b0;
      row_error   <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Delivery
  // --------------------------------------------------------------------------

  logic deliver;

  assign deliver  = row_valid && !row_forward;
  assign dl_tag   = row_tag;
  assign dl_start = deliver && !row_beat;
  assign dl_done  = deliver && row_beat;

  assign rd_load  = deliver;
  assign rd_beat  = row_beat;
  assign rd_error = row_error;

  // Beat 1 carries the granted state capped by the snoops that hit the entry
  always_comb begin
    if (!row_beat || row_error || dl_cap_invalid) begin
      rd_state = STATE_INVALID;
    end else if (dl_cap_shared || !row_excl) begin
      rd_state = STATE_SHARED;
    end else begin
      rd_state = STATE_EXCLUSIVE;
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // The forward decision is final once beat 0 has loaded core_rd, so the
  // line is read again from the read buffer after delivery. core_wd_ready
  // drops at the two edges that would write the buffer in those clocks.
  logic forward_write;
  logic forward_line_end;

  assign forward_create = dl_done && dl_forward && !flush;
  assign wd_block       = forward_wait || forward_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_wait  <= 1'b0;
      forward_issue <= 1'b0;
    end else begin
      forward_wait  <= forward_create;
      forward_issue <= forward_wait && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_create) begin
      forward_tag   <= row_tag;
      forward_probe <= dl_forward_probe;
      forward_error <= row_error;
    end
  end

  assign forward_write    = row_valid && row_forward;
  assign forward_line_end = forward_write && row_beat;

  // --------------------------------------------------------------------------
  // Write buffer port and crossing pushes
  // --------------------------------------------------------------------------

  logic [SLOT_W-1:0] wd_slot;

  assign wd_slot = wd_kind ? {2'b11, mod_head} : wb_head;

  always_comb begin
    wb_wen = wd_valid || forward_write;
    if (forward_write) begin
      wb_waddr = {2'b11, row_probe, row_beat};
      wb_wdata = rb_rdata;
    end else begin
      wb_waddr = {wd_slot, wd_beat};
      wb_wdata = wd_data;
    end
  end

  assign lineq_push        = !flush && (wd_line_end || forward_line_end);
  assign lineq_data.slot   = forward_line_end ? {2'b11, row_probe} : wd_slot;
  assign lineq_data.poison = forward_line_end && row_error;

  assign relq_push = !flush && ((dl_done && !dl_forward) || forward_line_end);
  assign relq_data = row_tag;

  assign busy = (|slot_busy) || row_valid || forward_wait || forward_issue || probe_held;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (prs_valid) begin
        assert (slot_busy[prs_id] && rec_taken[prs_id] && !rec_answered[prs_id])
          else $error("probe_ctrl: response for probe slot %0d with no open probe", prs_id);
        assert (!(prs_result == PRS_MODIFIED && rec_wb_hit[prs_id]))
          else $error("probe_ctrl: modified response and writeback hit for slot %0d", prs_id);
        assert (!(prs_result == PRS_MODIFIED && rec_forward[prs_id]))
          else $error("probe_ctrl: modified response and forwarded fill for slot %0d", prs_id);
      end
      if (late_hit) begin
        assert (!(outcome_valid ? out_wb_hit : rec_wb_hit[probe_id]))
          else $error("probe_ctrl: two writeback hits for probe slot %0d", probe_id);
      end
      if (wd_valid && !wd_kind) begin
        assert (wb_order_count != 6'd0 || req_wb)
          else $error("probe_ctrl: writeback data with no writeback accepted");
      end
      if (wd_valid && wd_kind) begin
        assert (mod_order_count != 4'd0 || mod_push)
          else $error("probe_ctrl: probe data with no modified response");
      end
      assert (!(wd_valid && forward_write))
        else $error("probe_ctrl: write data and forward in one clock");
      assert (!(forward_create && forward_wait))
        else $error("probe_ctrl: forward requested while one waits");
      assert (!(issue_forward && issue_second))
        else $error("probe_ctrl: forward read collides with a fill");
      assert (!(lineq_push && lineq_full))
        else $error("probe_ctrl: line-ready FIFO full");
      assert (!(relq_push && relq_full))
        else $error("probe_ctrl: release FIFO full");
      for (int s = 0; s < PROBE_N; s++) begin
        if (probe_free[s]) begin
          assert (slot_busy[s] && !rec_data_owed[s])
            else $error("probe_ctrl: toggle releases probe slot %0d not in use", s);
        end
      end
    end
  end

endmodule
