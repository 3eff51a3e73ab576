// ----------------------------------------------------------------------------
// snoop_result.sv
// Snoop results in inbound order, credits and snoop data jobs
// ----------------------------------------------------------------------------

module snoop_result
  import kamacite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                fence,
  input  logic                peer_hold,
  input  logic                credit_hold,

  // Place for every inbound request
  input  logic                alloc_valid,
  input  logic [SEQ_W-1:0]    alloc_seq,
  input  logic [ADDR_W-1:0]   alloc_addr,
  input  logic                alloc_own,
  input  logic [STAMP_W-1:0]  alloc_stamp,
  input  logic                alloc_wait,
  input  logic                alloc_stage,

  // Snoops staged while the snoop FIFO was full
  output logic                staged_valid,
  output snoop_word_t         staged_word,
  input  logic                staged_pop,

  // Result FIFO
  input  logic                resq_valid,
  input  result_word_t        resq_data,
  output logic                resq_pop,

  // Lines awaiting a result, for the writeback gate
  output logic [3:0]          queue_tail,
  output logic [15:0]         queue_wait,
  output logic [16*40-1:0]    queue_line,

  // Writeback cancelled by a result
  output logic                cancel_valid,
  output logic [SLOT_W-1:0]   cancel_slot,

  // Snoop data job, as its result leaves
  output logic                job_valid,
  output logic [SLOT_W-1:0]   job_slot,
  output logic                job_forward,
  output logic [SEQ_W-1:0]    job_seq,
  input  logic [31:0]         forward_owed,
  input  logic                snoop_start,
  input  logic [SEQ_W-1:0]    snoop_start_seq,
  output logic                credit_wait,
  output logic [SEQ_W-1:0]    credit_wait_seq,
  output logic                hitm_busy,

  // Snoop result pins and credits
  output logic                fab_snr_valid,
  output logic                fab_snr_hit,
  output logic                fab_snr_hitm,
  output logic                fab_snp_credit
);

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------

  // The fabric holds 16 credits, so the 16 places never overflow
  logic [15:0]         valid;
  logic [15:0]         waiting;
  logic [15:0]         hit;
  logic [15:0]         hitm;
  logic [15:0]         forward;
  logic [SLOT_W-1:0]   slot    [16];
  logic [SEQ_W-1:0]    seq     [16];
  logic [ADDR_W-1:0]   address [16];
  logic                own     [16];
  logic [STAMP_W-1:0]  stamp   [16];
  logic [3:0]          head;
  logic [3:0]          tail;
  logic                depart;
  logic                forward_busy;
  logic [15:0]         matched;
  logic [15:0]         alloc_bit;
  logic [15:0]         head_bit;

  // A forward result waits while the forward table still owes a job on its
  // read-buffer slot, so the old job is matched with the old copy first.
  assign forward_busy = hitm[head] & forward[head] & forward_owed[slot[head]];
  assign depart       = valid[head] & ~waiting[head] & ~forward_busy;
  assign alloc_bit    = alloc_valid ? (16'd1 << tail) : '0;
  assign head_bit     = depart ? (16'd1 << head) : '0;
  assign resq_pop     = resq_valid & ~fence;
  assign queue_tail   = tail;

  // Results come back in inbound order among the snoops; the sequence number
  // finds the place.
  for (genvar i = 0; i < 16; i++) begin : g_match
    assign matched[i]             = resq_pop & valid[i] & waiting[i] & (seq[i] == resq_data.seq);
    assign queue_wait[i]          = valid[i] & waiting[i];
    assign queue_line[40*i +: 40] = address[i][ADDR_W-1:6];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= '0;
      waiting <= '0;
      head    <= '0;
      tail    <= '0;
    end else begin
      valid <= (valid & ~head_bit) | alloc_bit;
      // While the core side is down every open place is answered as a miss
      if (fence) begin
        waiting <= '0;
      end else begin
        waiting <= (waiting & ~matched) | (alloc_wait ? alloc_bit : '0);
      end
      if (alloc_valid) begin
        tail <= tail + 4'd1;
      end
      if (depart) begin
        head <= head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (alloc_bit[i]) begin
        hit[i]     <= 1'b0;
        hitm[i]    <= 1'b0;
        seq[i]     <= alloc_seq;
        address[i] <= alloc_addr;
        own[i]     <= alloc_own;
        stamp[i]   <= alloc_stamp;
      end else if (matched[i]) begin
        hit[i]     <= resq_data.hit;
        hitm[i]    <= resq_data.hitm;
        forward[i] <= resq_data.forward;
        slot[i]    <= resq_data.slot;
      end
    end
  end

  assign cancel_valid = resq_pop & resq_data.cancel;
  assign cancel_slot  = resq_data.slot;
  assign hitm_busy    = |(valid & hitm);

  // --------------------------------------------------------------------------
  // Staged snoops
  // --------------------------------------------------------------------------

  // Places whose snoop word still waits for room, in inbound order
  logic [3:0] stage_store [16];
  logic [4:0] stage_head;
  logic [4:0] stage_tail;
  logic [3:0] staged_place;

  assign staged_valid = stage_head != stage_tail;
  assign staged_place = stage_store[stage_head[3:0]];

  always_ff @(posedge clk) begin
    if (rst || fence) begin
      stage_head <= '0;
      stage_tail <= '0;
    end else begin
      if (alloc_valid && alloc_stage) begin
        stage_tail <= stage_tail + 5'd1;
      end
      if (staged_pop) begin
        stage_head <= stage_head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_stage) begin
      stage_store[stage_tail[3:0]] <= tail;
    end
  end

  assign staged_word.marker = 1'b0;
  assign staged_word.seq    = seq[staged_place];
  assign staged_word.own    = own[staged_place];
  assign staged_word.addr   = address[staged_place];
  assign staged_word.stamp  = stamp[staged_place];

  // --------------------------------------------------------------------------
  // Result pins and snoop data jobs
  // --------------------------------------------------------------------------

  assign job_valid   = depart & hitm[head];
  assign job_slot    = slot[head];
  assign job_forward = forward[head];
  assign job_seq     = seq[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_snr_valid <= 1'b0;
    end else begin
      fab_snr_valid <= depart;
    end
  end

  always_ff @(posedge clk) begin
    fab_snr_hit  <= hit[head];
    fab_snr_hitm <= hitm[head];
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // 16 credits are owed after reset, and one more for each result that
  // leaves. The credit counted by returned lets the fabric send the inbound
  // request whose sequence number equals returned, so it is held back while
  // snoop data with that sequence number is still owed. Two owed lines then
  // never share a number on fab_dout_tag. A job is owed 16 returns at least
  // before its number comes round, so the registered view is in time.
  logic [4:0]       owed;
  logic [SEQ_W-1:0] returned;
  logic [31:0]      seq_owed;
  logic             give;
  logic             session_open;

  assign give = session_open & (owed != 5'd0) & ~seq_owed[returned];

  // The next credit waits for the job of this sequence number, which
  // fab_data_out then starts ahead of every other job
  assign credit_wait     = seq_owed[returned];
  assign credit_wait_seq = returned;

  // After a fabric reset no credit is given until the core side's hold has
  // fallen and no line is pinned in a probe slot. The cluster keeps its lines
  // over a fabric reset, so a snoop answered as a miss during the core side's
  // drain would be wrong. A core reset leaves the register set, because the
  // cluster loses its lines then.
  always_ff @(posedge clk) begin
    if (rst) begin
      session_open <= 1'b0;
    end else if (!peer_hold && !credit_hold) begin
      session_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed           <= 5'd16;
      returned       <= '0;
      fab_snp_credit <= 1'b0;
    end else begin
      owed           <= owed + 5'(depart) - 5'(give);
      returned       <= returned + SEQ_W'(give);
      fab_snp_credit <= give;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_owed <= '0;
    end else begin
      seq_owed <= (seq_owed & ~(snoop_start ? 32'd1 << snoop_start_seq : '0)) | (job_valid ? 32'd1 << job_seq : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!job_valid || !seq_owed[job_seq])
        else $error("snoop_result: snoop data of sequence number %0d owed twice", job_seq);
      assert (!snoop_start || seq_owed[snoop_start_seq])
        else $error("snoop_result: snoop data of sequence number %0d started but not owed", snoop_start_seq);
    end
  end

endmodule
