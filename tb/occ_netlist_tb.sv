// ----------------------------------------------------------------------------
// occ_netlist_tb.sv
// Both OCCs of the final netlist through the tester sequence
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module occ_netlist_tb;

  localparam int  UNITS       = 2;
  localparam int  NODES       = 4;
  localparam int  ALIGNMENTS  = 8;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SCAN_HIGH   = 5.0;
  localparam real CORE_PLL    = 1.111;
  localparam real FAB_PLL     = 1.25;

  // A phase may differ from its nominal width by this much, since rise and
  // fall delays differ along the clock path
  localparam real DUTY_TOLERANCE = 0.030;

  logic       core_clk;
  logic       fab_clk;
  logic       scan_clk;
  logic       scan_en;
  logic       test_mode;
  logic       scan_in_core;
  logic       scan_in_fab;
  wire        core_out;
  wire        fab_out;
  wire        core_leaf;
  wire        fab_leaf;
  wire        core_tail;
  wire        fab_tail;

  occ_netlist u_netlist (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in_core (scan_in_core),
    .scan_in_fab  (scan_in_fab),
    .core_out     (core_out),
    .fab_out      (fab_out),
    .core_leaf    (core_leaf),
    .fab_leaf     (fab_leaf),
    .core_tail    (core_tail),
    .fab_tail     (fab_tail)
  );

`ifdef OCC_SDF
  initial begin
    $sdf_annotate(`OCC_SDF, u_netlist);
  end
`endif

  // --------------------------------------------------------------------------
  // PLL clocks
  // --------------------------------------------------------------------------

  // Free-running, started off the scan grid
  initial begin
    core_clk = 1'b0;
    #0.173;
    forever begin
      #(CORE_PLL / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.411;
    forever begin
      #(FAB_PLL / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  string node_names [NODES] = '{"core_out", "fab_out", "core_leaf", "fab_leaf"};
  wire [NODES-1:0] node = {fab_leaf, core_leaf, fab_out, core_out};
  wire [UNITS-1:0] tail = {fab_tail, core_tail};

  int  errors;
  int  checks;
  bit  monitor_on;
  real launch_time;

  real rise_time      [NODES];
  real fall_time      [NODES];
  bit  rise_in_shift  [NODES];
  int  capture_pulses [NODES];
  int  shift_pulses   [NODES];
  int  func_pulses    [NODES];
  real last_capture   [NODES];
  real high_min       [NODES];
  real high_max       [NODES];
  real low_min        [NODES];
  real latency_min    [NODES];
  real latency_max    [NODES];
  real quiet_min      [NODES];
  real insertion      [NODES];

  function automatic void fail(int index, string message);
    errors++;
    $display("%t  %-9s  ERROR  %s", $realtime, node_names[index], message);
  endfunction

  function automatic real pll_period(int index);
    return index % UNITS == 0 ? CORE_PLL : FAB_PLL;
  endfunction

  function automatic void check_low(int index, real width, bit in_shift);
    real nominal = in_shift ? SCAN_PERIOD - SCAN_HIGH : pll_period(index) / 2.0;
    checks++;
    if (in_shift || !test_mode) begin
    end else if (width < low_min[index]) begin
      low_min[index] = width;
    end
    if (width < nominal - DUTY_TOLERANCE) begin
      fail(index, $sformatf("low phase %0.3f ns, glitch", width));
    end
  endfunction

  // Capture pulses are full PLL high phases; shift and functional pulses
  // are no narrower than their clock's high phase
  function automatic void check_high(int index, real width, bit in_shift);
    real nominal = in_shift ? SCAN_HIGH : pll_period(index) / 2.0;
    checks++;
    if (width < nominal - DUTY_TOLERANCE) begin
      fail(index, $sformatf("high phase %0.3f ns, glitch", width));
    end else if (test_mode && !in_shift) begin
      high_min[index] = width < high_min[index] ? width : high_min[index];
      high_max[index] = width > high_max[index] ? width : high_max[index];
      if (width > nominal + DUTY_TOLERANCE) begin
        fail(index, $sformatf("capture pulse %0.3f ns wide", width));
      end
    end
  endfunction

  for (genvar index = 0; index < NODES; index++) begin : g_node
    always @(node[index]) begin
      if (!monitor_on) begin
        rise_time[index] = $realtime;
        fall_time[index] = $realtime;
      end else if (node[index] === 1'b1) begin
        rise_time[index]     = $realtime;
        rise_in_shift[index] = test_mode && scan_en;
        check_low(index, rise_time[index] - fall_time[index], rise_in_shift[index]);
        if (!test_mode) begin
          func_pulses[index]++;
        end else if (rise_in_shift[index]) begin
          shift_pulses[index]++;
        end else begin
          if (capture_pulses[index] == 0) begin
            note_latency(index, ($realtime - launch_time) / pll_period(index));
          end
          capture_pulses[index]++;
        end
      end else if (node[index] === 1'b0) begin
        fall_time[index] = $realtime;
        check_high(index, fall_time[index] - rise_time[index], rise_in_shift[index]);
        if (test_mode && !rise_in_shift[index]) begin
          last_capture[index] = fall_time[index];
        end
      end else begin
        fail(index, "unknown");
      end
    end
  end

  function automatic void note_latency(int index, real latency);
    latency_min[index] = latency < latency_min[index] ? latency : latency_min[index];
    latency_max[index] = latency > latency_max[index] ? latency : latency_max[index];
  endfunction

  function automatic void expect_count(int index, string what, int seen, int expected);
    checks++;
    if (seen != expected) begin
      fail(index, $sformatf("%0d %s pulses, expected %0d", seen, what, expected));
    end
  endfunction

  function automatic void clear_counts();
    for (int index = 0; index < NODES; index++) begin
      capture_pulses[index] = 0;
      shift_pulses[index]   = 0;
      func_pulses[index]    = 0;
      last_capture[index]   = -1.0e6;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tester
  // --------------------------------------------------------------------------

  // Three bits per count from 3 down to 0: scan_in for the last but one
  // shift, scan_in for the last shift, and the farther control bit's QN
  logic [11:0] core_codes;
  logic [11:0] fab_codes;
  logic [11:0] codes [UNITS];
  int          count [UNITS];
  int          capture_runs;
  string       corner;
  bit          early_scan_en;

  function automatic logic code_bit(int unit, int value, int offset);
    return codes[unit][3 * value + offset];
  endfunction

  // One tester cycle: scan_clk pulses in the first half where asked, and
  // scan_in moves as scan_clk falls
  task automatic cycle(input bit pulse, input logic [UNITS-1:0] next_scan_in);
    scan_clk = pulse;
    #SCAN_HIGH;
    scan_clk = 1'b0;
    {scan_in_fab, scan_in_core} = next_scan_in;
    #(SCAN_PERIOD - SCAN_HIGH);
  endtask

  // A tester fault for the fault test: scan_en falls while scan_clk is high
  task automatic shift_then_stop();
    scan_clk = 1'b1;
    #(SCAN_HIGH / 2.0);
    scan_en = 1'b0;
    #(SCAN_HIGH / 2.0);
    scan_clk = 1'b0;
    {scan_in_fab, scan_in_core} = '0;
    #(SCAN_PERIOD - SCAN_HIGH);
  endtask

  // The step delays the load after scan_en rises, which moves the tester's
  // grid against the PLL clocks
  task automatic load_and_capture(input real step);
    logic [UNITS-1:0] first;
    logic [UNITS-1:0] second;
    logic [UNITS-1:0] loaded;

    for (int unit = 0; unit < UNITS; unit++) begin
      first[unit]  = code_bit(unit, count[unit], 2);
      second[unit] = code_bit(unit, count[unit], 1);
    end

    // Load: scan_en rises in a cycle without a pulse, then two shifts
    clear_counts();
    scan_en = 1'b1;
    #step;
    cycle(1'b0, first);
    cycle(1'b1, second);
    if (early_scan_en) begin
      shift_then_stop();
    end else begin
      cycle(1'b1, '0);
    end
    loaded = tail;
    for (int index = 0; index < NODES; index++) begin
      expect_count(index, "shift", shift_pulses[index], 2);
      expect_count(index, "capture", capture_pulses[index], 0);
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      checks++;
      if (loaded[unit] !== code_bit(unit, count[unit], 0)) begin
        fail(unit, $sformatf("control bits hold %b after loading count %0d", loaded[unit], count[unit]));
      end
    end

    // Capture: scan_en falls in a cycle without a pulse, the next pulse
    // registers it, and scan_en rises two cycles later
    clear_counts();
    scan_en = 1'b0;
    cycle(1'b0, '0);
    launch_time = $realtime;
    cycle(1'b1, '0);
    cycle(1'b0, '0);
    for (int index = 0; index < NODES; index++) begin
      expect_count(index, "capture", capture_pulses[index], count[index % UNITS]);
      expect_count(index, "shift", shift_pulses[index], 0);
      if (count[index % UNITS] != 0) begin
        real quiet = ($realtime - last_capture[index]) / pll_period(index);
        quiet_min[index] = quiet < quiet_min[index] ? quiet : quiet_min[index];
        checks++;
        if (quiet < 2.0) begin
          fail(index, $sformatf("last pulse %0.2f PLL cycles before scan_en rises", quiet));
        end
      end
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      checks++;
      if (tail[unit] !== loaded[unit]) begin
        fail(unit, "control bits changed while scan_en was low");
      end
    end
    capture_runs++;
  endtask

  // --------------------------------------------------------------------------
  // Functional mode
  // --------------------------------------------------------------------------

  function automatic void expect_func(int index, int expected);
    checks++;
    if (func_pulses[index] < expected - 1 || func_pulses[index] > expected + 1) begin
      fail(index, $sformatf("%0d func-mode pulses in %0.0f ns, expected %0d", func_pulses[index],
                            4.0 * SCAN_PERIOD, expected));
    end
  endfunction

  // Insertion of each node from its PLL port, on rising edges
  task automatic measure_insertion(input int index);
    real start;
    if (index % UNITS == 0) begin
      @(posedge core_clk);
    end else begin
      @(posedge fab_clk);
    end
    start = $realtime;
    @(posedge node[index]);
    insertion[index] = $realtime - start;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 12);
    errors       = 0;
    checks       = 0;
    capture_runs = 0;
    monitor_on   = 1'b0;
    launch_time  = 0.0;
    scan_clk     = 1'b0;
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    scan_in_core = 1'b0;
    scan_in_fab  = 1'b0;
    if (!$value$plusargs("core_codes=%b", core_codes) || !$value$plusargs("fab_codes=%b", fab_codes)) begin
      $display("occ_netlist_tb: ERROR +core_codes and +fab_codes are required");
      $finish;
    end
    codes[0] = core_codes;
    codes[1] = fab_codes;
    early_scan_en = $test$plusargs("early_scan_en");
    if (!$value$plusargs("corner=%s", corner)) begin
      corner = "none";
    end
    for (int index = 0; index < NODES; index++) begin
      high_min[index]    = 1.0e6;
      high_max[index]    = 0.0;
      low_min[index]     = 1.0e6;
      latency_min[index] = 1.0e6;
      latency_max[index] = 0.0;
      quiet_min[index]   = 1.0e6;
    end

    // The first shift clears the counters' power-up state
    repeat (3) begin
      cycle(1'b1, '0);
    end
    cycle(1'b0, '0);
    monitor_on = 1'b1;

    // Every pair of counts at eight phases of the fabric PLL
    for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
      for (int core_count = 0; core_count < 4; core_count++) begin
        for (int fab_count = 0; fab_count < 4; fab_count++) begin
          count[0] = core_count;
          count[1] = fab_count;
          load_and_capture(FAB_PLL / ALIGNMENTS);
        end
      end
    end

    // Functional mode passes the PLL clocks whatever scan_en and scan_clk do
    monitor_on = 1'b0;
    scan_en    = 1'b1;
    cycle(1'b0, '0);
    test_mode  = 1'b0;
    cycle(1'b0, '0);
    monitor_on = 1'b1;
    clear_counts();
    for (int half = 0; half < 2; half++) begin
      scan_en = half[0];
      cycle(1'b1, '0);
      cycle(1'b1, '0);
    end
    for (int index = 0; index < NODES; index++) begin
      expect_func(index, int'(4.0 * SCAN_PERIOD / pll_period(index)));
    end
    for (int index = 0; index < NODES; index++) begin
      measure_insertion(index);
    end

`ifdef OCC_SDF
    // An annotation that took no delays would pass every other check
    for (int index = 0; index < NODES; index++) begin
      checks++;
      if (insertion[index] < 0.05) begin
        fail(index, $sformatf("insertion %0.3f ns, delays not annotated", insertion[index]));
      end
    end
`endif

    for (int index = 0; index < NODES; index++) begin
      $display("  %-9s  capture high %0.3f to %0.3f ns, capture low from %0.3f ns, first pulse %0.2f to %0.2f PLL cycles after the scan_clk edge, last pulse %0.2f cycles or more before scan_en rises, func insertion %0.3f ns",
               node_names[index], high_min[index], high_max[index], low_min[index], latency_min[index],
               latency_max[index], quiet_min[index], insertion[index]);
    end
    $display("occ_netlist_tb: corner %s, %0d capture runs, %0d checks, %0d failed", corner, capture_runs, checks,
             errors);
    if (errors == 0 && capture_runs == 4 * 4 * ALIGNMENTS) begin
      $display("occ_netlist_tb PASS");
    end else begin
      $display("occ_netlist_tb FAIL");
    end
    $finish;
  end

endmodule
