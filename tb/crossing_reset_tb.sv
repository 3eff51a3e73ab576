// ----------------------------------------------------------------------------
// crossing_reset_tb.sv
// Unit bench of the crossing reset handshake
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module crossing_reset_tb;

  localparam int  WIDTH       = 32;
  localparam int  DEPTH       = 16;
  localparam real DRIVE_DELAY = 0.1;
  localparam int  RESET_MIN   = 16;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  core_period;
  real  fab_period;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  initial begin
    core_clk = 1'b0;
    #0.173;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.411;
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake and one crossing FIFO, core to fabric
  // --------------------------------------------------------------------------

  logic             core_rst_sync;
  logic             core_active;
  logic             core_request;
  logic             core_acknowledge;
  logic             core_clear;
  logic             core_hold;
  logic             core_peer_hold;
  logic             fab_rst_sync;
  logic             fab_active;
  logic             fab_request;
  logic             fab_acknowledge;
  logic             fab_clear;
  logic             fab_hold;
  logic             fab_peer_hold;

  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             full;
  logic [$clog2(DEPTH):0] used;
  logic             pop;
  logic             valid;
  logic [WIDTH-1:0] pop_data;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_sync)
  );

  reset_sync u_fab_reset_sync (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_n),
    .rst_out  (fab_rst_sync)
  );

  crossing_reset u_core_crossing_reset (
    .clk                 (core_clk),
    .rst_sync            (core_rst_sync),
    .drain               (1'b0),
    .peer_request_in     (fab_request),
    .peer_acknowledge_in (fab_acknowledge),
    .peer_hold_in        (fab_hold),
    .peer_wait           (1'b0),
    .active              (core_active),
    .request             (core_request),
    .acknowledge         (core_acknowledge),
    .clear               (core_clear),
    .own_clear           (),
    .peer_clear          (),
    .hold                (core_hold),
    .peer_hold           (core_peer_hold)
  );

  crossing_reset u_fab_crossing_reset (
    .clk                 (fab_clk),
    .rst_sync            (fab_rst_sync),
    .drain               (1'b0),
    .peer_request_in     (core_request),
    .peer_acknowledge_in (core_acknowledge),
    .peer_hold_in        (core_hold),
    .peer_wait           (1'b0),
    .active              (fab_active),
    .request             (fab_request),
    .acknowledge         (fab_acknowledge),
    .clear               (fab_clear),
    .own_clear           (),
    .peer_clear          (),
    .hold                (fab_hold),
    .peer_hold           (fab_peer_hold)
  );

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .wr_clk   (core_clk),
    .wr_clear (core_clear),
    .wr_push  (push),
    .wr_data  (push_data),
    .wr_full  (full),
    .wr_used  (used),
    .rd_clk   (fab_clk),
    .rd_clear (fab_clear),
    .rd_pop   (pop),
    .rd_valid (valid),
    .rd_data  (pop_data)
  );

  // Each side works as the unit's sides do: held by its own reset, and
  // flushed while it clears its ends or the peer holds
  logic writer_up;
  logic reader_up;

  assign writer_up = !core_active && !core_clear && !core_peer_hold;
  assign reader_up = !fab_active && !fab_clear && !fab_peer_hold;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // A word written after the last reset had completed on both sides is
  // settled and must be read exactly once, in order, until the next reset
  // starts. Any other word may be cleared with the FIFO.
  typedef struct {
    int unsigned serial;
    bit          settled;
  } word_t;

  word_t       written [$];
  int unsigned serial;
  int          errors;
  int          words_written;
  int          words_read;
  int          words_cleared;
  int          resets;
  bit          window_open;
  bit          traffic;
  bit          eager;
  bit          went_down;
  bit          core_resetting;
  bit          fab_resetting;
  bit          core_peer_cleared;
  bit          fab_peer_cleared;
  realtime     core_fall;
  realtime     core_rise;
  realtime     fab_fall;
  realtime     fab_rise;
  bit          first_arm;
  bit          writer_was_up;
  bit          first_due;
  bit          first_sent;
  int unsigned first_serial;
  realtime     first_pushed;
  realtime     settled_at;
  string       where;

  function automatic void error(string text);
    errors++;
    if (errors <= 200) $display("ERROR %0.3f ns %s: %s", $realtime, where, text);
  endfunction

  function automatic void word_read(int unsigned value);
    int index;
    int skipped_settled;
    index = -1;
    foreach (written[i]) begin
      if (index < 0 && written[i].serial == value) index = i;
    end
    if (index < 0) begin
      error($sformatf("word %0d read but not written, or read twice", value));
      return;
    end
    skipped_settled = 0;
    for (int i = 0; i < index; i++) begin
      if (written[i].settled) skipped_settled++;
    end
    if (skipped_settled > 0) error($sformatf("%0d settled words lost ahead of word %0d", skipped_settled, value));
    words_cleared += index - skipped_settled;
    for (int i = 0; i <= index; i++) void'(written.pop_front());
    words_read++;
    if (first_sent && value == first_serial) first_sent = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Writer, core domain
  // --------------------------------------------------------------------------

  // A push driven in a clock is taken at the next edge, since the writer is
  // up only with its ends out of clear. Each time the writer comes up it
  // pushes in its first clock, and the last such word before both sides are
  // up is the first word after the reset.
  initial begin
    push      = 1'b0;
    push_data = '0;
    serial    = 0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      push = 1'b0;
      if (!writer_up) first_arm = 0;
      if (writer_up && !writer_was_up) first_due = 1;
      writer_was_up = writer_up;
      if (writer_up && !full && (first_due || (traffic && ($urandom_range(0, 99) < 70)))) begin
        push      = 1'b1;
        push_data = serial;
        written.push_back('{serial: serial, settled: !window_open});
        if (first_due) begin
          first_due    = 0;
          first_sent   = 1;
          first_serial = serial;
          first_pushed = $realtime;
        end
        serial++;
        words_written++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill level, core domain
  // --------------------------------------------------------------------------

  // The writer's level uses the synchronised read pointer, so it may lag pops
  // but never shows fewer words than are in the FIFO. Counts restart with
  // every clear, and the check waits until both ends have left it.
  int unsigned level_pushed;
  int unsigned level_popped;
  int          level_clean;

  always @(posedge core_clk) begin
    if (core_clear || fab_clear) begin
      level_pushed = 0;
      level_popped = 0;
      level_clean  = 0;
    end else begin
      if (push && !full) level_pushed++;
      level_clean++;
    end
    #(DRIVE_DELAY);
    if (level_clean > 8) begin
      if (used > DEPTH) error($sformatf("fill level %0d above the depth %0d", used, DEPTH));
      if (full != (used == DEPTH)) error($sformatf("fill level %0d with wr_full %0d", used, full));
      if (int'(used) < int'(level_pushed - level_popped))
        error($sformatf("fill level %0d below the %0d words in the FIFO", used, level_pushed - level_popped));
    end
  end

  always @(posedge fab_clk) begin
    if (!(core_clear || fab_clear) && pop && valid) level_popped++;
  end

  // --------------------------------------------------------------------------
  // Reader, fabric domain
  // --------------------------------------------------------------------------

  initial begin
    pop = 1'b0;
    forever begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
      pop = reader_up && (eager || first_sent || ($urandom_range(0, 99) < 70));
      if (pop && valid) word_read(pop_data);
    end
  end

  // The first word after a reset meets an empty FIFO, so it is read within
  // one pass through the synchroniser once both sides are up
  always @(posedge fab_clk) begin
    realtime limit;
    limit = (first_pushed > settled_at ? first_pushed : settled_at) + 2.0 * core_period + 4.0 * fab_period;
    if (first_sent && !window_open && $realtime > limit) begin
      error($sformatf("first word %0d after the reset not read by %0.3f ns", first_serial, limit));
      first_sent = 0;
    end
  end

  // Latest end of a reset of one domain, own clock c and other clock p, from
  // the fall and the rise of its reset pin
  function automatic realtime exit_limit(realtime fall, realtime rise, real c, real p);
    realtime asked;
    asked = fall + 8.0 * c + 5.0 * p;
    if (rise + 5.0 * c > asked) asked = rise + 5.0 * c;
    return asked + 5.0 * p + 4.0 * c;
  endfunction

  // A domain leaves its reset only after the other side has cleared its ends
  // for it, and within the limit above
  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    if (fab_resetting && core_clear) fab_peer_cleared = 1;
    if (core_resetting && core_rst_n && !core_active) begin
      core_resetting = 0;
      if (!core_peer_cleared) error("the core domain left its reset before the fabric side had cleared its ends");
      if ($realtime > exit_limit(core_fall, core_rise, core_period, fab_period) + DRIVE_DELAY)
        error($sformatf("the core domain left its reset %0.3f ns after the limit",
                        $realtime - exit_limit(core_fall, core_rise, core_period, fab_period)));
    end
  end

  always @(posedge fab_clk) begin
    #(DRIVE_DELAY);
    if (core_resetting && fab_clear) core_peer_cleared = 1;
    if (fab_resetting && fab_rst_n && !fab_active) begin
      fab_resetting = 0;
      if (!fab_peer_cleared) error("the fabric domain left its reset before the core side had cleared its ends");
      if ($realtime > exit_limit(fab_fall, fab_rise, fab_period, core_period) + DRIVE_DELAY)
        error($sformatf("the fabric domain left its reset %0.3f ns after the limit",
                        $realtime - exit_limit(fab_fall, fab_rise, fab_period, core_period)));
    end
  end

  // Once both sides are up after a reset, neither goes down before the next
  always @(posedge core_clk or posedge fab_clk) begin
    #(DRIVE_DELAY);
    if (!window_open && !(writer_up && reader_up) && !went_down) begin
      went_down = 1;
      error("a side went down again after the reset had completed");
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  task automatic core_clocks(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fab_clocks(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic slow_clocks(int count);
    if (core_period > fab_period) core_clocks(count);
    else fab_clocks(count);
  endtask

  // Both sides up again closes the window of the reset
  task automatic wait_settled();
    realtime limit;
    limit = $realtime + 400.0 * (core_period > fab_period ? core_period : fab_period);
    while (!(writer_up && reader_up) && $realtime < limit) @(posedge core_clk or posedge fab_clk);
    if (!(writer_up && reader_up)) error("the reset did not complete");
    window_open = 0;
    settled_at  = $realtime;
    if (first_arm) error("the writer never went down for the reset");
  endtask

  task automatic open_window();
    window_open = 1;
    went_down   = 0;
    first_arm   = 1;
    first_due   = 0;
    first_sent  = 0;
    foreach (written[i]) written[i].settled = 0;
  endtask

  task automatic reset_core(int length);
    open_window();
    resets++;
    core_rst_n        = 1'b0;
    core_resetting    = 1;
    core_peer_cleared = 0;
    core_fall         = $realtime;
    core_clocks(length);
    core_rst_n = 1'b1;
    core_rise  = $realtime;
  endtask

  task automatic reset_fab(int length);
    open_window();
    resets++;
    fab_rst_n        = 1'b0;
    fab_resetting    = 1;
    fab_peer_cleared = 0;
    fab_fall         = $realtime;
    fab_clocks(length);
    fab_rst_n = 1'b1;
    fab_rise  = $realtime;
  endtask

  // A reset of one side that starts a given time after the other side has
  // left its own
  task automatic reset_after_peer(bit core_first, real delay);
    if (core_first) begin
      reset_core(RESET_MIN);
      while (core_active) @(posedge core_clk);
      #(delay);
      reset_fab(RESET_MIN);
    end else begin
      reset_fab(RESET_MIN);
      while (fab_active) @(posedge fab_clk);
      #(delay);
      reset_core(RESET_MIN);
    end
    wait_settled();
  endtask

  // Every settled word is read once the writer stops
  task automatic drain();
    traffic = 0;
    eager   = 1;
    slow_clocks(2 * DEPTH + 8);
    foreach (written[i]) begin
      if (written[i].settled) error($sformatf("settled word %0d never read", written[i].serial));
      else words_cleared++;
    end
    written.delete();
    eager   = 0;
    traffic = 1;
  endtask

  task automatic run_ratio(string name, real core_ns, real fab_ns);
    real slow;
    int  errors_before;
    int  written_before;
    int  read_before;
    int  resets_before;
    errors_before  = errors;
    written_before = words_written;
    read_before    = words_read;
    resets_before  = resets;
    where          = name;
    core_period    = core_ns;
    fab_period     = fab_ns;
    slow           = core_ns > fab_ns ? core_ns : fab_ns;

    // Both resets together, as at power-up
    open_window();
    resets++;
    core_rst_n        = 1'b0;
    fab_rst_n         = 1'b0;
    core_resetting    = 1;
    fab_resetting     = 1;
    core_peer_cleared = 0;
    fab_peer_cleared  = 0;
    core_fall         = $realtime;
    fab_fall          = $realtime;
    slow_clocks(RESET_MIN + 4);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    core_rise  = $realtime;
    fab_rise   = $realtime;
    wait_settled();
    traffic = 1;
    slow_clocks(40);

    // Each domain alone, in traffic, at several phases
    where = {name, " alone"};
    for (int i = 0; i < 6; i++) begin
      #($urandom_range(0, 1000) * slow / 1000.0);
      reset_core(RESET_MIN + $urandom_range(0, 8));
      wait_settled();
      slow_clocks(30);
      #($urandom_range(0, 1000) * slow / 1000.0);
      reset_fab(RESET_MIN + $urandom_range(0, 8));
      wait_settled();
      slow_clocks(30);
    end
    drain();

    // A reset that starts as the other domain leaves its own
    for (int step = 0; step <= 24; step++) begin
      where = $sformatf("%s core reset %0.3f ns after the fabric's", name, step * slow / 8.0);
      reset_after_peer(1'b0, step * slow / 8.0);
      slow_clocks(30);
      where = $sformatf("%s fabric reset %0.3f ns after the core's", name, step * slow / 8.0);
      reset_after_peer(1'b1, step * slow / 8.0);
      slow_clocks(30);
    end
    drain();

    $display("crossing_reset_tb %s: core %0.3f ns, fabric %0.3f ns, %0d resets, %0d words written, %0d read, %0d errors",
             name, core_ns, fab_ns, resets - resets_before, words_written - written_before, words_read - read_before,
             errors - errors_before);
  endtask

  initial begin
    core_period   = 1.111;
    fab_period    = 1.25;
    core_rst_n    = 1'b0;
    fab_rst_n     = 1'b0;
    errors        = 0;
    words_written = 0;
    words_read    = 0;
    words_cleared = 0;
    resets        = 0;
    window_open   = 1;
    traffic       = 0;
    eager         = 0;
    went_down         = 0;
    core_resetting    = 0;
    fab_resetting     = 0;
    core_peer_cleared = 0;
    fab_peer_cleared  = 0;
    core_fall         = 0;
    core_rise         = 0;
    fab_fall          = 0;
    fab_rise          = 0;
    first_arm     = 0;
    writer_was_up = 0;
    first_due     = 0;
    first_sent    = 0;
    first_pushed  = 0;
    settled_at    = 0;
    where         = "start";

    run_ratio("1:1", 1.111, 1.25);
    run_ratio("8:1", 8.888, 1.25);
    run_ratio("1:8", 1.111, 10.0);

    $display("crossing_reset_tb: %0d words cleared with the FIFO at resets", words_cleared);
    if (errors == 0) $display("crossing_reset_tb PASS");
    else $display("crossing_reset_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
