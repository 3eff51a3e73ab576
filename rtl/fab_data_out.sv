// ----------------------------------------------------------------------------
// fab_data_out.sv
// Writeback and snoop data jobs to the data-out pins
// ----------------------------------------------------------------------------

module fab_data_out
  import kamacite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                fence,
  input  logic                flush,

  // Line-ready FIFO
  input  logic                lineq_valid,
  input  line_word_t          lineq_data,
  output logic                lineq_pop,

  // Writeback data job, at issue
  input  logic                writeback_job,
  input  logic [SLOT_W-1:0]   writeback_slot,
  input  logic [TAG_W-1:0]    writeback_tag,

  // Snoop data job, when its hitm result leaves
  input  logic                snoop_job,
  input  logic [SLOT_W-1:0]   snoop_slot,
  input  logic [SEQ_W-1:0]    snoop_seq,

  // Writeback answered DONE or ERROR
  input  logic                slot_done,
  input  logic [SLOT_W-1:0]   slot_done_slot,

  // Slot state
  output logic [31:0]         line_ready,
  output logic [31:0]         writeback_pending,
  output logic [31:0]         slot_release,
  output logic                busy,

  // Write buffer read port
  output logic                wb_ren,
  output logic [ROW_W-1:0]    wb_raddr,
  input  logic [DATA_W-1:0]   wb_rdata,

  // Data-out pins
  output logic                fab_dout_valid,
  output logic                fab_dout_snoop,
  output logic [TAG_W-1:0]    fab_dout_tag,
  output logic                fab_dout_beat,
  output logic [DATA_W-1:0]   fab_dout_data,
  output logic [CHECK_W-1:0]  fab_dout_check
);

  // Lowest set bit, as one-hot, without a ripple chain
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
  // Slot state
  // --------------------------------------------------------------------------

  localparam int SLOTS = WB_SLOTS + PROBE_N;

  logic [31:0]        poison;
  logic [31:0]        owed;
  logic [31:0]        lost;
  logic [31:0]        release_wanted;
  logic [SEQ_W-1:0]   owed_seq [SLOTS];
  logic [31:0]        ready_set;
  logic [31:0]        owed_set;
  logic [31:0]        owed_taken;
  logic [31:0]        pending_set;
  logic [31:0]        pending_clear;
  logic [31:0]        wanted_set;

  assign lineq_pop = lineq_valid & ~fence;
  assign ready_set = lineq_pop ? (32'd1 << lineq_data.slot) : '0;
  assign owed_set  = snoop_job ? (32'd1 << snoop_slot) : '0;

  // A slot goes back once all its jobs are out
  assign slot_release = (release_wanted | wanted_set) & ~owed & ~writeback_pending;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      line_ready        <= '0;
      poison            <= '0;
      owed              <= '0;
      lost              <= '0;
      writeback_pending <= '0;
      release_wanted    <= '0;
    end else begin
      line_ready        <= (line_ready & ~slot_release) | ready_set;
      poison            <= (poison & ~slot_release & ~ready_set) | (lineq_data.poison ? ready_set : '0);
      owed              <= (owed & ~owed_taken) | owed_set;
      // Owed data that the core side can no longer supply goes out as lost data
      lost              <= ((lost & ~owed_taken) | (fence ? owed & ~line_ready : '0)) & ~owed_set;
      writeback_pending <= (writeback_pending & ~pending_clear) | pending_set;
      release_wanted    <= (release_wanted | wanted_set) & ~slot_release;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (owed_set[s]) begin
        owed_seq[s] <= snoop_seq;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writeback job queue
  // --------------------------------------------------------------------------

  // One job per slot at most is queued, so the queue never fills
  logic [SLOT_W+TAG_W-1:0] job_store [SLOTS];
  logic [5:0]              job_head;
  logic [5:0]              job_tail;
  logic                    job_any;
  logic                    job_pop;

  assign job_any     = job_head != job_tail;
  assign pending_set = writeback_job ? (32'd1 << writeback_slot) : '0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      job_head <= '0;
      job_tail <= '0;
    end else begin
      if (writeback_job) begin
        job_tail <= job_tail + 6'd1;
      end
      if (job_pop) begin
        job_head <= job_head + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_job) begin
      job_store[job_tail[4:0]] <= {writeback_slot, writeback_tag};
    end
  end

  // --------------------------------------------------------------------------
  // Job selection, snoop data first
  // --------------------------------------------------------------------------

  logic [31:0]        snoop_eligible;
  logic [31:0]        snoop_pick;
  logic               snoop_go;
  logic               start;
  logic               second_q;
  logic [SLOT_W-1:0]  start_slot;
  logic [TAG_W-1:0]   start_tag;
  logic               start_lost;
  logic [SEQ_W-1:0]   picked_seq;

  // The pick is registered a clock ahead. Owed bits clear only when a job
  // starts, and the clock after a start cannot start another, so a registered
  // pick is still eligible whenever it is used.
  assign snoop_eligible = owed & (line_ready | lost);
  assign snoop_go       = |snoop_pick;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      snoop_pick <= '0;
    end else begin
      snoop_pick <= lowest(snoop_eligible);
    end
  end

  always_comb begin
    picked_seq = '0;
    for (int s = 0; s < SLOTS; s++) begin
      picked_seq = picked_seq | (snoop_pick[s] ? owed_seq[s] : '0);
    end
  end

  // A new job starts every other clock at most, after the second row read
  assign start      = ~second_q & (snoop_go | job_any);
  assign job_pop    = start & ~snoop_go;
  assign owed_taken = (start & snoop_go) ? snoop_pick : '0;
  assign start_slot = snoop_go ? encode(snoop_pick) : job_store[job_head[4:0]][TAG_W +: SLOT_W];
  assign start_tag  = snoop_go ? picked_seq : job_store[job_head[4:0]][TAG_W-1:0];
  assign start_lost = snoop_go ? |(snoop_pick & (lost | poison)) : poison[start_slot];

  // --------------------------------------------------------------------------
  // Row reads
  // --------------------------------------------------------------------------

  // Stage 1 holds the job while its two rows are read. Stage 2 describes the
  // row that the macro sampled at the last edge and now shows on wb_rdata.
  logic               stage1_snoop;
  logic [TAG_W-1:0]   stage1_tag;
  logic [SLOT_W-1:0]  stage1_slot;
  logic               stage1_lost;
  logic               stage2_valid;
  logic               stage2_snoop;
  logic [TAG_W-1:0]   stage2_tag;
  logic [SLOT_W-1:0]  stage2_slot;
  logic               stage2_lost;
  logic               stage2_beat;
  logic               finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ren       <= 1'b0;
      second_q     <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      wb_ren       <= start | second_q;
      second_q     <= start;
      stage2_valid <= wb_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage1_snoop <= snoop_go;
      stage1_tag   <= start_tag;
      stage1_slot  <= start_slot;
      stage1_lost  <= start_lost;
    end
    wb_raddr     <= start ? {start_slot, 1'b0} : {stage1_slot, 1'b1};
    stage2_snoop <= stage1_snoop;
    stage2_tag   <= stage1_tag;
    stage2_slot  <= stage1_slot;
    stage2_lost  <= stage1_lost;
    stage2_beat  <= wb_raddr[0];
  end

  // --------------------------------------------------------------------------
  // Encode and present
  // --------------------------------------------------------------------------

  logic [CHECK_W-1:0] fresh;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    ecc_encode u_encode (
      .data  (wb_rdata[64*k +: 64]),
      .check (fresh[8*k +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_dout_valid <= 1'b0;
    end else begin
      fab_dout_valid <= stage2_valid;
    end
  end

  // Lost data: check bits 0 and 1 of each lane inverted, a double-bit error
  always_ff @(posedge clk) begin
    fab_dout_snoop <= stage2_snoop;
    fab_dout_tag   <= stage2_tag;
    fab_dout_beat  <= stage2_beat;
    fab_dout_data  <= wb_rdata;
    fab_dout_check <= fresh ^ (stage2_lost ? {4{8'h03}} : '0);
  end

  // --------------------------------------------------------------------------
  // Job end
  // --------------------------------------------------------------------------

  // A snoop job releases its slot at the edge at which the macro samples its
  // second row, since a later write cannot change a read already sampled
  logic [31:0] finish_bit;
  logic        snoop_read_done;

  assign finish          = stage2_valid & stage2_beat;
  assign finish_bit      = 32'd1 << stage2_slot;
  assign snoop_read_done = wb_ren & wb_raddr[0] & stage1_snoop;
  assign pending_clear   = (finish & ~stage2_snoop) ? finish_bit : '0;
  assign wanted_set      = (snoop_read_done ? (32'd1 << stage1_slot) : '0) | (slot_done ? (32'd1 << slot_done_slot) : '0);

  assign busy = |owed | job_any | wb_ren | stage2_valid;

endmodule
