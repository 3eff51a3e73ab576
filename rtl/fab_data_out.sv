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
  input  logic                snoop_forward,
  input  logic [SEQ_W-1:0]    snoop_seq,
  output logic [31:0]         forward_owed,
  output logic                snoop_start,
  output logic [SEQ_W-1:0]    snoop_start_seq,
  input  logic                credit_wait,
  input  logic [SEQ_W-1:0]    credit_wait_seq,

  // Writeback answered DONE or ERROR, cancelled writebacks not yet dropped
  input  logic                slot_done,
  input  logic [SLOT_W-1:0]   slot_done_slot,
  input  logic [WB_SLOTS-1:0] cancel_bits,

  // Slot state
  output logic [31:0]         line_ready,
  output logic [31:0]         writeback_pending,
  output logic [5:0]          writeback_queued,
  output logic [31:0]         slot_release,
  output logic [WB_SLOTS-1:0] line_left,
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

  localparam int SLOTS = WB_SLOTS + PROBE_N;

  // --------------------------------------------------------------------------
  // Forward table
  // --------------------------------------------------------------------------

  // A forward job names a read-buffer slot and its copy's line-ready word
  // names the write slot as well. Whichever comes first waits here under the
  // read-buffer slot, and the match moves the job to the write slot. A second
  // copy word or forward job for a slot that still waits is held back (here
  // and in snoop_result) until the first is matched, so old and new forwards
  // of a reused slot never pair up wrongly.
  logic [31:0]       forward_arrived;
  logic [SEQ_W-1:0]  forward_seq   [32];
  logic [SLOT_W-1:0] forward_wslot [32];
  logic              line_forward;
  logic              job_forward;
  logic              same_read;
  logic              line_match;
  logic              job_match;
  logic [SEQ_W-1:0]  line_seq;
  logic [31:0]       forward_lost_taken;

  assign lineq_pop    = lineq_valid & ~fence & ~(lineq_data.forward & forward_arrived[lineq_data.read_slot]);
  assign line_forward = lineq_pop & lineq_data.forward;
  assign job_forward  = snoop_job & snoop_forward;
  assign same_read    = line_forward & job_forward & (lineq_data.read_slot == snoop_slot);
  assign line_match   = line_forward & (forward_owed[lineq_data.read_slot] | same_read);
  assign job_match    = job_forward & forward_arrived[snoop_slot];
  assign line_seq     = same_read ? snoop_seq : forward_seq[lineq_data.read_slot];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      forward_owed    <= '0;
      forward_arrived <= '0;
    end else begin
      for (int r = 0; r < 32; r++) begin
        if ((line_match && lineq_data.read_slot == SLOT_W'(r)) || forward_lost_taken[r]) begin
          forward_owed[r] <= 1'b0;
        end else if (job_forward && !job_match && !same_read && snoop_slot == SLOT_W'(r)) begin
          forward_owed[r] <= 1'b1;
        end
        if (job_match && snoop_slot == SLOT_W'(r)) begin
          forward_arrived[r] <= 1'b0;
        end else if (line_forward && !line_match && lineq_data.read_slot == SLOT_W'(r)) begin
          forward_arrived[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (job_forward && snoop_slot == SLOT_W'(r)) begin
        forward_seq[r] <= snoop_seq;
      end
      if (line_forward && lineq_data.read_slot == SLOT_W'(r)) begin
        forward_wslot[r] <= lineq_data.slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [31:0]        poison;
  logic [31:0]        owed;
  logic [31:0]        lost;
  logic [31:0]        release_wanted;
  logic [SEQ_W-1:0]   owed_seq [SLOTS];
  logic [31:0]        ready_set;
  logic [31:0]        line_owed_set;
  logic [31:0]        job_owed_set;
  logic [31:0]        owed_set;
  logic [31:0]        owed_taken;
  logic [SLOT_W-1:0]  job_wslot;
  logic [31:0]        pending_set;
  logic [31:0]        pending_clear;
  logic [31:0]        wanted_set;

  assign ready_set     = lineq_pop ? (32'd1 << lineq_data.slot) : '0;
  assign job_wslot     = snoop_forward ? forward_wslot[snoop_slot] : snoop_slot;
  assign line_owed_set = line_match ? (32'd1 << lineq_data.slot) : '0;
  assign job_owed_set  = (snoop_job & (~snoop_forward | job_match)) ? (32'd1 << job_wslot) : '0;
  assign owed_set      = line_owed_set | job_owed_set;

  // A slot goes back once all its jobs are out and a cancelled writeback in
  // it has been dropped
  assign slot_release = (release_wanted | wanted_set) & ~owed & ~writeback_pending & ~32'(cancel_bits);

  // A write slot's line has left once its DONE or ERROR is taken or the
  // second row of its snoop data is read, which can come before the release
  // while a cancelled writeback waits to be dropped
  assign line_left = wanted_set[WB_SLOTS-1:0];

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

  // A job's sequence number is written a clock after its owed flag, off the
  // path from the snoop result. It is read only through a pick, which is
  // registered from the owed flags and so comes two clocks after the set.
  logic [31:0]      line_owed_q;
  logic [31:0]      job_owed_q;
  logic [SEQ_W-1:0] line_seq_q;
  logic [SEQ_W-1:0] snoop_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_owed_q <= '0;
      job_owed_q  <= '0;
    end else begin
      line_owed_q <= line_owed_set;
      job_owed_q  <= job_owed_set;
    end
  end

  always_ff @(posedge clk) begin
    line_seq_q  <= line_seq;
    snoop_seq_q <= snoop_seq;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (line_owed_q[s]) begin
        owed_seq[s] <= line_seq_q;
      end else if (job_owed_q[s]) begin
        owed_seq[s] <= snoop_seq_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rows of each write slot
  // --------------------------------------------------------------------------

  // A write slot's line is normally in its own rows. A line that the core
  // side kept over a fabric reset in a probe slot's rows is written back under
  // a write slot, whose line-ready word names those rows.
  logic [SLOT_W-1:0] data_row [WB_SLOTS];

  function automatic logic [SLOT_W-1:0] row_of(input logic [SLOT_W-1:0] slot);
    logic [SLOT_W-1:0] row;
    row = slot;
    for (int s = 0; s < WB_SLOTS; s++) begin
      if (slot == SLOT_W'(s)) begin
        row = data_row[s];
      end
    end
    return row;
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      if (lineq_pop && lineq_data.slot == SLOT_W'(s)) begin
        data_row[s] <= lineq_data.forward ? lineq_data.slot : lineq_data.read_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writeback job queue
  // --------------------------------------------------------------------------

  // One job per slot at most is queued, so the queue never fills
  logic [SLOT_W+TAG_W-1:0] job_store [32];
  logic [5:0]              job_head;
  logic [5:0]              job_tail;
  logic                    job_any;
  logic                    job_pop;

  assign job_any          = job_head != job_tail;
  assign writeback_queued = job_tail - job_head;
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
  // Job order
  // --------------------------------------------------------------------------

  // Probe-line jobs go first, the one whose result left first. Forward and
  // cancelled-writeback jobs follow in the order in which they became ready.
  // Each order is an age matrix that keeps one bit for every pair i < j,
  // set when i was listed before j. A job listed in the same clock as
  // another goes behind it when its number is higher.
  localparam int PROBE_PAIRS = PROBE_N * (PROBE_N - 1) / 2;
  localparam int WRITE_PAIRS = WB_SLOTS * (WB_SLOTS - 1) / 2;

  function automatic int pair(input int count, input int i, input int j);
    return i * (2 * count - i - 1) / 2 + j - i - 1;
  endfunction

  logic [PROBE_N-1:0]     probe_ready;
  logic [PROBE_N-1:0]     probe_insert;
  logic [PROBE_N-1:0]     probe_first;
  logic [PROBE_N-1:0]     probe_insert_q;
  logic [PROBE_PAIRS-1:0] probe_ahead_q;
  logic [PROBE_PAIRS-1:0] probe_ahead;
  logic [WB_SLOTS-1:0]    write_ready;
  logic [WB_SLOTS-1:0]    write_ready_q;
  logic [WB_SLOTS-1:0]    write_insert;
  logic [WB_SLOTS-1:0]    write_first;
  logic [WRITE_PAIRS-1:0] write_ahead;
  logic [2:0]             write_behind [WB_SLOTS];
  logic [WB_SLOTS-1:0]    write_due;

  assign probe_ready  = owed[SLOTS-1:WB_SLOTS] & (line_ready[SLOTS-1:WB_SLOTS] | lost[SLOTS-1:WB_SLOTS]);
  assign probe_insert = owed_set[SLOTS-1:WB_SLOTS];
  assign write_ready  = owed[WB_SLOTS-1:0] & (line_ready[WB_SLOTS-1:0] | lost[WB_SLOTS-1:0]);
  assign write_insert = write_ready & ~write_ready_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_ready_q <= '0;
    end else begin
      write_ready_q <= write_ready & ~owed_taken[WB_SLOTS-1:0];
    end
  end

  // The probe order takes a new job a clock late, from a register of the
  // insert flags, because the flags come from the snoop result at the end
  // of a long path. A probe job is ready at the earliest in the clock after
  // its insert, when the registered flags already correct the order.
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_insert_q <= '0;
    end else begin
      probe_insert_q <= probe_insert;
    end
  end

  always_comb begin
    for (int i = 0; i < PROBE_N; i++) begin
      for (int j = i + 1; j < PROBE_N; j++) begin
        if (probe_insert_q[j]) begin
          probe_ahead[pair(PROBE_N, i, j)] = 1'b1;
        end else if (probe_insert_q[i]) begin
          probe_ahead[pair(PROBE_N, i, j)] = 1'b0;
        end else begin
          probe_ahead[pair(PROBE_N, i, j)] = probe_ahead_q[pair(PROBE_N, i, j)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_ahead_q <= probe_ahead;
    for (int i = 0; i < WB_SLOTS; i++) begin
      for (int j = i + 1; j < WB_SLOTS; j++) begin
        if (write_insert[j]) begin
          write_ahead[pair(WB_SLOTS, i, j)] <= 1'b1;
        end else if (write_insert[i]) begin
          write_ahead[pair(WB_SLOTS, i, j)] <= 1'b0;
        end
      end
    end
  end

  // A forward or cancelled-writeback job waits for the writeback jobs queued
  // when it became ready. Those writebacks were presented already, and the
  // fabric holds every later read's DATA until their DONE.
  logic [2:0] queued_now;

  assign queued_now = (writeback_queued > 6'd7) ? 3'd7 : writeback_queued[2:0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      if (rst || flush) begin
        write_behind[s] <= '0;
      end else if (write_insert[s]) begin
        write_behind[s] <= queued_now - 3'(job_pop && queued_now != 3'd0);
      end else if (job_pop && write_behind[s] != 3'd0) begin
        write_behind[s] <= write_behind[s] - 3'd1;
      end
    end
  end

  for (genvar s = 0; s < WB_SLOTS; s++) begin : g_due
    assign write_due[s] = write_behind[s] == 3'd0;
  end

  // The first ready job is the one that no other ready job is ahead of
  always_comb begin
    for (int n = 0; n < PROBE_N; n++) begin
      probe_first[n] = probe_ready[n];
      for (int m = 0; m < n; m++) begin
        probe_first[n] = probe_first[n] & ~(probe_ready[m] & probe_ahead[pair(PROBE_N, m, n)]);
      end
      for (int m = n + 1; m < PROBE_N; m++) begin
        probe_first[n] = probe_first[n] & ~(probe_ready[m] & ~probe_ahead[pair(PROBE_N, n, m)]);
      end
    end
    for (int s = 0; s < WB_SLOTS; s++) begin
      write_first[s] = write_ready[s];
      for (int t = 0; t < s; t++) begin
        write_first[s] = write_first[s] & ~(write_ready[t] & write_ahead[pair(WB_SLOTS, t, s)]);
      end
      for (int t = s + 1; t < WB_SLOTS; t++) begin
        write_first[s] = write_first[s] & ~(write_ready[t] & ~write_ahead[pair(WB_SLOTS, s, t)]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job selection
  // --------------------------------------------------------------------------

  // The picks are registered a clock ahead. Owed flags clear only when a job
  // starts, and the clock after a start cannot start another, so a registered
  // pick is still owed whenever it is used. A forward job whose copy never
  // came before a core reset is sent as lost data from any row.
  logic [31:0]        snoop_pick;
  logic [31:0]        lost_pick;
  logic               snoop_go;
  logic               lost_go;
  logic               start;
  logic               second_q;
  logic [SLOT_W-1:0]  start_slot;
  logic [SLOT_W-1:0]  start_row;
  logic [TAG_W-1:0]   start_tag;
  logic               start_lost;
  logic [SEQ_W-1:0]   picked_seq;
  logic [SEQ_W-1:0]   lost_seq;

  assign snoop_go = |snoop_pick;
  assign lost_go  = ~snoop_go & (|lost_pick);

  // A forward or cancelled-writeback job that the next inbound credit waits
  // for goes ahead of the other write-slot jobs and of the writebacks queued
  // before it, since every clock it waits can stop the inbound requests.
  // Probe-line jobs still go first, as the probe slot count needs.
  logic [WB_SLOTS-1:0] credit_job;

  // A slot's sequence number is written a clock after its owed flag, so a
  // slot in that clock is left out.
  always_comb begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      credit_job[s] = credit_wait && write_ready[s] && !line_owed_q[s] && !job_owed_q[s] &&
                      (owed_seq[s] == credit_wait_seq);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      snoop_pick <= '0;
      lost_pick  <= '0;
    end else begin
      snoop_pick <= (|probe_first) ? {probe_first, WB_SLOTS'(0)} :
                    (|credit_job)  ? 32'(credit_job) : 32'(write_first & write_due);
      lost_pick  <= lowest(fence ? forward_owed : '0);
    end
  end

  always_comb begin
    picked_seq = '0;
    lost_seq   = '0;
    for (int s = 0; s < SLOTS; s++) begin
      picked_seq = picked_seq | (snoop_pick[s] ? owed_seq[s] : '0);
    end
    for (int r = 0; r < 32; r++) begin
      lost_seq = lost_seq | (lost_pick[r] ? forward_seq[r] : '0);
    end
  end

  // A new job starts every other clock at most, after the second row read
  assign start              = ~second_q & (snoop_go | lost_go | job_any);
  assign job_pop            = start & ~snoop_go & ~lost_go;
  assign owed_taken         = (start & snoop_go) ? snoop_pick : '0;
  assign forward_lost_taken = (start & lost_go) ? lost_pick : '0;
  assign start_slot         = snoop_go ? encode(snoop_pick) : lost_go ? '0 : job_store[job_head[4:0]][TAG_W +: SLOT_W];
  assign start_row          = lost_go ? '0 : row_of(start_slot);
  assign start_tag          = snoop_go ? picked_seq : lost_go ? lost_seq : job_store[job_head[4:0]][TAG_W-1:0];
  assign start_lost         = snoop_go ? |(snoop_pick & (lost | poison)) : lost_go | poison[start_slot];
  assign snoop_start        = start & (snoop_go | lost_go);
  assign snoop_start_seq    = start_tag;

  // --------------------------------------------------------------------------
  // Row reads
  // --------------------------------------------------------------------------

  // Stage 1 holds the job while its two rows are read. Stage 2 describes the
  // row that the macro sampled at the last edge and now shows on wb_rdata.
  logic               stage1_snoop;
  logic               stage1_owned;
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
      stage1_snoop <= snoop_go | lost_go;
      stage1_owned <= snoop_go;
      stage1_tag   <= start_tag;
      stage1_slot  <= start_slot;
      stage1_lost  <= start_lost;
    end
    wb_raddr     <= start ? {start_row, 1'b0} : {wb_raddr[ROW_W-1:1], 1'b1};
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
  assign snoop_read_done = wb_ren & wb_raddr[0] & stage1_owned;
  assign pending_clear   = (finish & ~stage2_snoop) ? finish_bit : '0;
  assign wanted_set      = (snoop_read_done ? (32'd1 << stage1_slot) : '0) | (slot_done ? (32'd1 << slot_done_slot) : '0);

  assign busy = |owed | (|forward_owed) | job_any | wb_ren | stage2_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!job_forward || !forward_owed[snoop_slot])
        else $error("fab_data_out: second forward job on read-buffer slot %0d", snoop_slot);
      assert ((owed_set & owed) == '0)
        else $error("fab_data_out: second snoop data job on a write-buffer slot");
      assert ($countones(snoop_pick) <= 1)
        else $error("fab_data_out: two snoop data jobs picked");
      assert (writeback_queued <= 6'd7)
        else $error("fab_data_out: %0d writeback jobs queued", writeback_queued);
    end
  end

endmodule
