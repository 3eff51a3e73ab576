// ----------------------------------------------------------------------------
// req_queue.sv
// In-order queue entries, entry and tag free lists
// ----------------------------------------------------------------------------

module req_queue
  import kamacite_pkg::*;
#(
  parameter  int REQ_QUEUE_DEPTH = 32,
  localparam int N               = REQ_QUEUE_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  // Picks for the next new request
  output logic [TAG_W-1:0]         entry_next,
  output logic [TAG_W-1:0]         tag_next,
  output logic                     pick_valid,
  input  logic                     take,

  // Presented request, from the request pin register
  input  logic                     write,
  input  logic [TAG_W-1:0]         write_entry,
  input  logic [TAG_W-1:0]         write_tag,
  input  request_word_t            write_word,

  // Frees
  input  logic                     entry_done,
  input  logic [TAG_W-1:0]         entry_done_entry,
  input  logic                     tag_done,
  input  logic [TAG_W-1:0]         tag_done_tag,
  input  logic                     beat_done,
  input  logic [TAG_W-1:0]         beat_done_tag,
  input  logic                     drop_done,
  input  logic [TAG_W-1:0]         drop_done_entry,
  input  logic [TAG_W-1:0]         drop_done_tag,

  // Writebacks presented and not answered
  input  logic                     answered,
  input  logic [TAG_W-1:0]         answered_entry,
  output logic [N-1:0][LINE_W-1:0] entry_line,
  output logic [N-1:0]             wb_wait,

  // Retry fetch
  input  logic [TAG_W-1:0]         read_entry,
  output request_word_t            read_word,
  output logic [TAG_W-1:0]         read_tag
);

  // --------------------------------------------------------------------------
  // Lowest set bit
  // --------------------------------------------------------------------------

  // Each bit is qualified by an OR tree of the bits below it and the index is
  // an OR of the one-hot result, so the depth grows with log2 of the width.
  function automatic logic [TAG_W:0] lowest_set(input logic [31:0] bits);
    logic [31:0]      first;
    logic [31:0]      plane;
    logic [TAG_W-1:0] index;
    for (int i = 0; i < 32; i++) begin
      first[i] = bits[i] && !(|(bits & ((32'd1 << i) - 32'd1)));
    end
    for (int b = 0; b < TAG_W; b++) begin
      for (int i = 0; i < 32; i++) begin
        plane[i] = first[i] && ((i >> b) & 1) == 1;
      end
      index[b] = |plane;
    end
    return {|bits, index};
  endfunction

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------

  request_word_t    word [N];
  logic [TAG_W-1:0] tag  [N];

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (write && write_entry == TAG_W'(e)) begin
        word[e] <= write_word;
        tag[e]  <= write_tag;
      end
    end
  end

  // A writeback waits from the clock after it is presented until its answer
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wb_wait <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (write && write_entry == TAG_W'(e)) begin
          wb_wait[e] <= write_word.cmd == CORE_WRITEBACK;
        end else if (answered && answered_entry == TAG_W'(e)) begin
          wb_wait[e] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_line[e] = word[e].addr[ADDR_W-1:6];
    end
  end

  assign read_word = word[read_entry];
  assign read_tag  = tag[read_entry];

  // --------------------------------------------------------------------------
  // Free lists
  // --------------------------------------------------------------------------

  // The lowest free entry and tag are picked a clock ahead, so a presentation
  // never waits on a pick. A pick leaves its free list when it is loaded. The
  // drain ends with nothing of the old session in flight, so its end frees
  // every entry and tag, those of dropped retried requests included.
  logic [N-1:0]        entry_free;
  logic [FAB_TAGS-1:0] tag_free;
  logic                entry_next_valid;
  logic                tag_next_valid;
  logic [TAG_W-1:0]    entry_pick;
  logic [TAG_W-1:0]    tag_pick;
  logic                entry_pick_valid;
  logic                tag_pick_valid;
  logic                entry_refill;
  logic                tag_refill;
  logic [N-1:0]        entry_freed;
  logic [FAB_TAGS-1:0] tag_freed;

  assign {entry_pick_valid, entry_pick} = lowest_set(32'(entry_free));
  assign {tag_pick_valid, tag_pick}     = lowest_set(tag_free);

  assign entry_refill = !entry_next_valid || take;
  assign tag_refill   = !tag_next_valid || take;
  assign pick_valid   = entry_next_valid && tag_next_valid;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_freed[e] = (entry_done && entry_done_entry == TAG_W'(e)) ||
                       (drop_done && drop_done_entry == TAG_W'(e));
    end
    for (int t = 0; t < FAB_TAGS; t++) begin
      tag_freed[t] = (tag_done && tag_done_tag == TAG_W'(t)) ||
                     (beat_done && beat_done_tag == TAG_W'(t)) ||
                     (drop_done && drop_done_tag == TAG_W'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_next_valid <= 1'b0;
      tag_next_valid   <= 1'b0;
    end else begin
      if (entry_refill) begin
        entry_next_valid <= entry_pick_valid;
      end
      if (tag_refill) begin
        tag_next_valid <= tag_pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_refill) begin
      entry_next <= entry_pick;
    end
    if (tag_refill) begin
      tag_next <= tag_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_free <= '1;
      tag_free   <= '1;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (entry_freed[e]) begin
          entry_free[e] <= 1'b1;
        end else if (entry_refill && entry_pick_valid && entry_pick == TAG_W'(e)) begin
          entry_free[e] <= 1'b0;
        end
      end
      for (int t = 0; t < FAB_TAGS; t++) begin
        if (tag_freed[t]) begin
          tag_free[t] <= 1'b1;
        end else if (tag_refill && tag_pick_valid && tag_pick == TAG_W'(t)) begin
          tag_free[t] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!take || pick_valid)
        else $error("req_queue: request presented without a free entry and tag");
      for (int e = 0; e < N; e++) begin
        if (entry_freed[e]) begin
          assert (!entry_free[e] && !(entry_next_valid && entry_next == TAG_W'(e)))
            else $error("req_queue: entry %0d freed twice", e);
        end
      end
      for (int t = 0; t < FAB_TAGS; t++) begin
        if (tag_freed[t]) begin
          assert (!tag_free[t] && !(tag_next_valid && tag_next == TAG_W'(t)))
            else $error("req_queue: tag %0d freed twice", t);
        end
      end
    end
  end

endmodule
