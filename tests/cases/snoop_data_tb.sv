// ----------------------------------------------------------------------------
// snoop_data_tb.sv
// Snoop data job order, forward matching and credit hold
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module snoop_data_tb;
  import kamacite_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and units
  // --------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst   = 1'b1;
  logic fence = 1'b0;

  always #0.625 clk = ~clk;

  logic                alloc_valid = 1'b0;
  logic [SEQ_W-1:0]    alloc_seq   = '0;
  logic [ADDR_W-1:0]   alloc_addr  = '0;
  logic                resq_valid  = 1'b0;
  result_word_t        resq_data   = '0;
  logic                resq_pop;
  logic                staged_valid;
  snoop_word_t         staged_word;
  logic [3:0]          queue_tail;
  logic [15:0]         queue_wait;
  logic [16*40-1:0]    queue_line;
  logic                cancel_valid;
  logic [SLOT_W-1:0]   cancel_slot;
  logic                job_valid;
  logic [SLOT_W-1:0]   job_slot;
  logic                job_forward;
  logic [SEQ_W-1:0]    job_seq;
  logic [31:0]         forward_owed;
  logic                snoop_start;
  logic [SEQ_W-1:0]    snoop_start_seq;
  logic                credit_wait;
  logic [SEQ_W-1:0]    credit_wait_seq;
  logic                hitm_busy;
  logic                fab_snr_valid;
  logic                fab_snr_hit;
  logic                fab_snr_hitm;
  logic                fab_snp_credit;

  logic                lineq_valid = 1'b0;
  line_word_t          lineq_data  = '0;
  logic                lineq_pop;
  logic [31:0]         line_ready;
  logic [31:0]         writeback_pending;
  logic [31:0]         slot_release;
  logic                busy;
  logic                wb_ren;
  logic [ROW_W-1:0]    wb_raddr;
  logic [DATA_W-1:0]   wb_rdata;
  logic                fab_dout_valid;
  logic                fab_dout_snoop;
  logic [TAG_W-1:0]    fab_dout_tag;
  logic                fab_dout_beat;
  logic [DATA_W-1:0]   fab_dout_data;
  logic [CHECK_W-1:0]  fab_dout_check;

  snoop_result u_snoop_result (
    .clk             (clk),
    .rst             (rst),
    .fence           (fence),
    .alloc_valid     (alloc_valid),
    .alloc_seq       (alloc_seq),
    .alloc_addr      (alloc_addr),
    .alloc_own       (1'b1),
    .alloc_stamp     ('0),
    .alloc_wait      (alloc_valid),
    .alloc_stage     (1'b0),
    .staged_valid    (staged_valid),
    .staged_word     (staged_word),
    .staged_pop      (1'b0),
    .resq_valid      (resq_valid),
    .resq_data       (resq_data),
    .resq_pop        (resq_pop),
    .queue_tail      (queue_tail),
    .queue_wait      (queue_wait),
    .queue_line      (queue_line),
    .cancel_valid    (cancel_valid),
    .cancel_slot     (cancel_slot),
    .job_valid       (job_valid),
    .job_slot        (job_slot),
    .job_forward     (job_forward),
    .job_seq         (job_seq),
    .forward_owed    (forward_owed),
    .snoop_start     (snoop_start),
    .snoop_start_seq (snoop_start_seq),
    .credit_wait     (credit_wait),
    .credit_wait_seq (credit_wait_seq),
    .hitm_busy       (hitm_busy),
    .fab_snr_valid   (fab_snr_valid),
    .fab_snr_hit     (fab_snr_hit),
    .fab_snr_hitm    (fab_snr_hitm),
    .fab_snp_credit  (fab_snp_credit)
  );

  fab_data_out u_fab_data_out (
    .clk               (clk),
    .rst               (rst),
    .fence             (fence),
    .flush             (1'b0),
    .lineq_valid       (lineq_valid),
    .lineq_data        (lineq_data),
    .lineq_pop         (lineq_pop),
    .writeback_job     (1'b0),
    .writeback_slot    ('0),
    .writeback_tag     ('0),
    .snoop_job         (job_valid),
    .snoop_slot        (job_slot),
    .snoop_forward     (job_forward),
    .snoop_seq         (job_seq),
    .forward_owed      (forward_owed),
    .snoop_start       (snoop_start),
    .snoop_start_seq   (snoop_start_seq),
    .credit_wait       (credit_wait),
    .credit_wait_seq   (credit_wait_seq),
    .slot_done         (1'b0),
    .slot_done_slot    ('0),
    .cancel_bits       ('0),
    .line_ready        (line_ready),
    .writeback_pending (writeback_pending),
    .slot_release      (slot_release),
    .busy              (busy),
    .wb_ren            (wb_ren),
    .wb_raddr          (wb_raddr),
    .wb_rdata          (wb_rdata),
    .fab_dout_valid    (fab_dout_valid),
    .fab_dout_snoop    (fab_dout_snoop),
    .fab_dout_tag      (fab_dout_tag),
    .fab_dout_beat     (fab_dout_beat),
    .fab_dout_data     (fab_dout_data),
    .fab_dout_check    (fab_dout_check)
  );

  // Each row of the write buffer holds its own row address
  always_ff @(posedge clk) begin
    if (wb_ren) begin
      wb_rdata <= DATA_W'(wb_raddr);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $display("ERROR at %0t ps: %s", $time, what);
  endtask

  // Snoop lines in the order they leave, with their slot and lost mark
  int                 sent_seq [$];
  int                 sent_slot [$];
  int                 sent_lost [$];
  logic [CHECK_W-1:0] good_check;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    ecc_encode u_encode (
      .data  (fab_dout_data[64*k +: 64]),
      .check (good_check[8*k +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst && fab_dout_valid && fab_dout_snoop && fab_dout_beat) begin
      sent_seq.push_back(int'(fab_dout_tag));
      sent_slot.push_back(int'(fab_dout_data[ROW_W-1:1]));
      sent_lost.push_back(int'((fab_dout_check ^ good_check) == {4{8'h03}}));
    end
  end

  task automatic expect_lines(string what, int seqs [$], int slots [$]);
    if (sent_seq.size() != seqs.size()) begin
      fail($sformatf("%s: %0d lines sent, %0d expected", what, sent_seq.size(), seqs.size()));
    end
    for (int i = 0; i < seqs.size() && i < sent_seq.size(); i++) begin
      if (sent_lost[i] != 0) begin
        fail($sformatf("%s: line %0d sent as lost data", what, i));
      end
      if (sent_seq[i] != seqs[i] || sent_slot[i] != slots[i]) begin
        fail($sformatf("%s: line %0d is sequence %0d from slot %0d, expected %0d from slot %0d",
                       what, i, sent_seq[i], sent_slot[i], seqs[i], slots[i]));
      end
    end
    $display("snoop_data_tb %s: %0d lines", what, seqs.size());
    sent_seq.delete();
    sent_slot.delete();
    sent_lost.delete();
  endtask

  // --------------------------------------------------------------------------
  // Inbound requests, results and line-ready words
  // --------------------------------------------------------------------------

  int           credits  = 0;
  int           pulses   = 0;
  int           sent     = 0;
  int           answered = 0;
  result_word_t planned [int];

  always_ff @(posedge clk) begin
    if (!rst && fab_snp_credit) begin
      credits++;
      pulses++;
    end
  end

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Requests in consecutive clocks
  task automatic inbound(int count = 1);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.1;
      if (i > 0) begin
        sent++;
      end
      alloc_valid = 1'b1;
      alloc_seq   = SEQ_W'(sent);
      alloc_addr  = ADDR_W'(sent) << 6;
      credits--;
    end
    @(posedge clk);
    #0.1;
    alloc_valid = 1'b0;
    sent++;
  endtask

  // One result per clock in inbound order, a miss unless one is planned
  always @(posedge clk) begin
    if (!rst) begin
      #0.2;
      if (resq_valid && resq_pop) begin
        resq_valid = 1'b0;
        answered++;
      end
      if (!resq_valid && answered < sent) begin
        resq_data     = planned.exists(answered) ? planned[answered] : '0;
        resq_data.seq = SEQ_W'(answered);
        resq_valid    = 1'b1;
      end
    end
  end

  function automatic result_word_t hitm(int slot, logic cancel, logic forward);
    result_word_t word;
    word         = '0;
    word.hitm    = 1'b1;
    word.slot    = SLOT_W'(slot);
    word.cancel  = cancel;
    word.forward = forward;
    return word;
  endfunction

  task automatic line(int slot, logic forward = 1'b0, int read_slot = 0);
    @(posedge clk);
    #0.1;
    lineq_valid          = 1'b1;
    lineq_data.slot      = SLOT_W'(slot);
    lineq_data.poison    = 1'b0;
    lineq_data.forward   = forward;
    // A writeback's word names the rows of its line, its own slot's here
    lineq_data.read_slot = SLOT_W'(forward ? read_slot : slot);
    do @(posedge clk); while (!lineq_pop);
    #0.1;
    lineq_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int owed_request;
  int limit;

  initial begin
    clocks(4);
    #0.1;
    rst = 1'b0;
    clocks(20);

    // Probe lines in result order
    for (int n = 31; n >= 26; n--) begin
      line(n);
    end
    for (int i = 0; i < 6; i++) begin
      planned[i] = hitm(31 - i, 1'b0, 1'b0);
    end
    inbound(6);
    clocks(30);
    expect_lines("probe lines in result order", '{0, 1, 2, 3, 4, 5}, '{31, 30, 29, 28, 27, 26});

    // A late probe line holds back no ready one
    planned[6] = hitm(22, 1'b0, 1'b0);
    planned[7] = hitm(23, 1'b0, 1'b0);
    planned[8] = hitm(24, 1'b0, 1'b0);
    line(24);
    inbound(3);
    clocks(20);
    line(23);
    clocks(2);
    line(22);
    clocks(20);
    expect_lines("late probe lines", '{8, 7, 6}, '{24, 23, 22});

    // Cancelled and forward lines in ready order, behind probe lines
    planned[9]  = hitm(9, 1'b1, 1'b0);
    planned[10] = hitm(8, 1'b1, 1'b0);
    planned[11] = hitm(7, 1'b0, 1'b1);
    inbound(3);
    clocks(10);
    for (int n = 31; n >= 26; n--) begin
      line(n);
    end
    for (int i = 12; i < 18; i++) begin
      planned[i] = hitm(43 - i, 1'b0, 1'b0);
    end
    fork
      inbound(6);
      begin
        clocks(3);
        line(9);
        line(11, 1'b1, 7);
        line(8);
      end
    join
    clocks(40);
    expect_lines("ready order", '{12, 13, 14, 15, 16, 17, 9, 11, 10}, '{31, 30, 29, 28, 27, 26, 9, 11, 8});

    // Copy before its result
    line(12, 1'b1, 9);
    planned[18] = hitm(9, 1'b0, 1'b1);
    inbound();
    clocks(20);
    expect_lines("copy first", '{18}, '{12});

    // A second copy of one read slot waits for the first match
    line(13, 1'b1, 4);
    fork
      line(14, 1'b1, 4);
      begin
        clocks(10);
        planned[19] = hitm(4, 1'b0, 1'b1);
        planned[20] = hitm(4, 1'b0, 1'b1);
        inbound();
        inbound();
      end
    join
    clocks(30);
    expect_lines("second copy of a read slot", '{19, 20}, '{13, 14});

    // A second forward result of one read slot waits for the first match
    planned[21] = hitm(6, 1'b0, 1'b1);
    planned[22] = hitm(6, 1'b0, 1'b1);
    inbound();
    inbound();
    clocks(20);
    if (sent_seq.size() != 0) begin
      fail("forward line sent before its copy");
    end
    line(15, 1'b1, 6);
    clocks(6);
    line(16, 1'b1, 6);
    clocks(30);
    expect_lines("second result of a read slot", '{21, 22}, '{15, 16});

    // A line owed without a copy holds the credit of its sequence number
    owed_request          = sent;
    limit                 = owed_request + 32;
    planned[owed_request] = hitm(3, 1'b0, 1'b1);
    fork
      begin
        while (pulses <= limit + 4) begin
          if (credits > 0) begin
            inbound();
          end else begin
            @(posedge clk);
          end
        end
      end
      begin
        clocks(400);
        if (pulses != limit) begin
          fail($sformatf("%0d credits returned while the line of request %0d is owed, %0d expected", pulses, owed_request, limit));
        end
        $display("snoop_data_tb credit hold: %0d credits returned with the line of request %0d owed", pulses, owed_request);
        line(17, 1'b1, 3);
        clocks(100);
        if (pulses <= limit) begin
          fail("credits not returned after the owed line was sent");
        end
      end
    join
    clocks(60);
    expect_lines("owed line", '{owed_request % 32}, '{17});

    // A forward without its copy is sent as lost data in a core reset
    planned[sent] = hitm(8, 1'b0, 1'b1);
    inbound();
    clocks(20);
    #0.1;
    fence = 1'b1;
    clocks(20);
    if (sent_lost.size() != 1 || sent_lost[0] != 1) begin
      fail($sformatf("forward without its copy not sent as lost data, %0d lines sent", sent_seq.size()));
    end
    fence = 1'b0;
    sent_seq.delete();
    sent_slot.delete();
    sent_lost.delete();
    clocks(10);

    if (errors == 0) begin
      $display("snoop_data_tb PASS");
    end else begin
      $display("snoop_data_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("snoop_data_tb FAIL: watchdog");
    $finish;
  end

endmodule
