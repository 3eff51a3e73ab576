// ----------------------------------------------------------------------------
// occ_tb.sv
// Pulse count and glitch bench of the OCC
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module occ_tb;

  localparam int    UNITS      = 2;
  localparam real   SCAN_HALF  = 5.0;
  localparam real   SLOW_PLL   = 1.25;
  localparam real   TOLERANCE  = 0.02;

  // Core and fabric PLL periods
  localparam real   CORE_PLL   = 1.111;
  localparam real   FAB_PLL    = 1.25;

  logic             scan_clk;
  logic             scan_en;
  logic             test_mode;
  logic [UNITS-1:0] pll_clk;
  logic [UNITS-1:0] ctl_si;
  logic [UNITS-1:0] ctl_so;
  logic [UNITS-1:0] clk_out;

  logic [1:0]       count    [UNITS];
  int               previous [UNITS];
  int               errors;
  int               checks;
  bit               monitor_on;

  // --------------------------------------------------------------------------
  // Clocks and units
  // --------------------------------------------------------------------------

  // Free-running PLLs, started off the scan grid
  initial begin
    pll_clk[0] = 1'b0;
    #0.173;
    forever begin
      #(CORE_PLL / 2.0);
      pll_clk[0] = ~pll_clk[0];
    end
  end

  initial begin
    pll_clk[1] = 1'b0;
    #0.411;
    forever begin
      #(FAB_PLL / 2.0);
      pll_clk[1] = ~pll_clk[1];
    end
  end

  // Monitor state per unit
  real rise_time         [UNITS];
  real fall_time         [UNITS];
  real last_capture_fall [UNITS];
  bit  rise_in_shift     [UNITS];
  int  capture_pulses    [UNITS];
  int  shift_pulses      [UNITS];
  int  func_pulses       [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit

    occ u_occ (
      .pll_clk   (pll_clk[unit]),
      .scan_clk  (scan_clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .ctl_si    (ctl_si[unit]),
      .ctl_so    (ctl_so[unit]),
      .clk_out   (clk_out[unit])
    );

    // Every phase is at least half a period of the clock in use
    always @(clk_out[unit]) begin
      if (!monitor_on) begin
        rise_time[unit] = $realtime;
        fall_time[unit] = $realtime;
      end else if (clk_out[unit] === 1'b1) begin
        rise_time[unit]     = $realtime;
        rise_in_shift[unit] = test_mode && scan_en;
        check_width(unit, "low", rise_time[unit] - fall_time[unit], rise_in_shift[unit]);
        if (!test_mode) begin
          func_pulses[unit]++;
        end else if (rise_in_shift[unit]) begin
          shift_pulses[unit]++;
        end else begin
          capture_pulses[unit]++;
        end
      end else if (clk_out[unit] === 1'b0) begin
        fall_time[unit] = $realtime;
        check_width(unit, "high", fall_time[unit] - rise_time[unit], rise_in_shift[unit]);
        if (test_mode && !rise_in_shift[unit]) begin
          last_capture_fall[unit] = fall_time[unit];
          if (fall_time[unit] - rise_time[unit] > pll_period(unit) / 2.0 + TOLERANCE) begin
            fail(unit, $sformatf("capture pulse %0.3f ns wide", fall_time[unit] - rise_time[unit]));
          end
        end
      end else begin
        fail(unit, "clk_out unknown");
      end
    end

  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic void fail(int unit, string message);
    errors++;
    $display("%t  unit %0d  ERROR  %s", $realtime, unit, message);
  endfunction

  function automatic real pll_period(int unit);
    return unit == 0 ? CORE_PLL : FAB_PLL;
  endfunction

  function automatic real half_period(int unit, bit in_shift);
    return in_shift ? SCAN_HALF : pll_period(unit) / 2.0;
  endfunction

  function automatic void check_width(int unit, string phase, real width, bit in_shift);
    checks++;
    if (width < half_period(unit, in_shift) - TOLERANCE) begin
      fail(unit, $sformatf("%s phase %0.3f ns, glitch", phase, width));
    end
  endfunction

  function automatic void expect_count(int unit, string what, int seen, int expected);
    checks++;
    if (seen != expected) begin
      fail(unit, $sformatf("%0d %s pulses, expected %0d", seen, what, expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tester steps
  // --------------------------------------------------------------------------

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #SCAN_HALF;
    scan_clk = 1'b0;
    #SCAN_HALF;
  endtask

  function automatic void clear_counts();
    for (int unit = 0; unit < UNITS; unit++) begin
      capture_pulses[unit] = 0;
      shift_pulses[unit]   = 0;
      func_pulses[unit]    = 0;
    end
  endfunction

  // Shift a count into each unit, most significant bit first
  task automatic shift();
    logic [1:0] seen [UNITS];

    scan_en = 1'b1;
    #(SCAN_HALF / 2.0);
    for (int bit_index = 1; bit_index >= 0; bit_index--) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        seen[unit][bit_index] = ctl_so[unit];
        ctl_si[unit]          = count[unit][bit_index];
      end
      #(SCAN_HALF / 2.0);
      scan_pulse();
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      expect_count(unit, "shift", shift_pulses[unit], 2);
      if (previous[unit] >= 0) begin
        checks++;
        if (seen[unit] != previous[unit][1:0]) begin
          fail(unit, $sformatf("ctl_so gave %0d, loaded %0d", seen[unit], previous[unit]));
        end
      end
    end
  endtask

  // Steps 3 to 6 of the OCC control sequence
  task automatic capture(input real skew);
    clear_counts();
    #(SCAN_HALF / 2.0 + skew);
    scan_en = 1'b0;
    #(SCAN_HALF / 2.0);
    scan_pulse();
    #(16.0 * SLOW_PLL);
    for (int unit = 0; unit < UNITS; unit++) begin
      expect_count(unit, "capture", capture_pulses[unit], int'(count[unit]));
      expect_count(unit, "shift", shift_pulses[unit], 0);
      checks++;
      if (count[unit] != 0 && $realtime - last_capture_fall[unit] < 2.0 * pll_period(unit)) begin
        fail(unit, "last pulse less than two PLL cycles before scan_en rises");
      end
    end
    scan_en = 1'b1;
    #(SCAN_HALF / 2.0);
    clear_counts();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int         capture_runs;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    errors       = 0;
    checks       = 0;
    capture_runs = 0;
    monitor_on   = 1'b0;
    scan_clk     = 1'b0;
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    ctl_si       = '0;
    previous     = '{-1, -1};
    for (int unit = 0; unit < UNITS; unit++) begin
      last_capture_fall[unit] = -100.0;
      rise_in_shift[unit]     = 1'b0;
    end

    // The first shift clears the power-up state of the counters
    #(SCAN_HALF);
    scan_pulse();
    scan_pulse();
    scan_pulse();
    #(4.0 * SLOW_PLL);
    monitor_on = 1'b1;
    clear_counts();

    // Every pair of counts at three alignments of scan_en to the PLLs
    for (int skew_index = 0; skew_index < 3; skew_index++) begin
      for (int first = 0; first < 3; first++) begin
        for (int second = 0; second < 3; second++) begin
          count[0] = 2'(first);
          count[1] = 2'(second);
          shift();
          capture(0.37 * skew_index);
          previous[0] = first;
          previous[1] = second;
          capture_runs++;
        end
      end
    end

    // Functional mode passes the PLL clocks whatever scan_en does
    #(SCAN_HALF);
    monitor_on = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    #(4.0 * SLOW_PLL);
    monitor_on = 1'b1;
    clear_counts();
    for (int half = 0; half < 2; half++) begin
      scan_en = half[0];
      fork
        begin
          scan_pulse();
          scan_pulse();
        end
        follow_pll(0);
        follow_pll(1);
      join
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      checks++;
      if (func_pulses[unit] < 60) begin
        fail(unit, $sformatf("%0d func-mode pulses, expected at least 60", func_pulses[unit]));
      end
    end

    $display("occ_tb: %0d capture runs, %0d checks, %0d errors", capture_runs, checks, errors);
    if (errors == 0 && capture_runs == 27) begin
      $display("occ_tb PASS");
    end else begin
      $display("occ_tb FAIL");
    end
    $finish;
  end

  // clk_out equals the PLL clock just after each of 64 PLL edges
  task automatic follow_pll(input int unit);
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(pll_clk[unit]);
      #0.001;
      checks++;
      if (clk_out[unit] !== pll_clk[unit]) begin
        fail(unit, "clk_out differs from the PLL clock in func mode");
      end
    end
  endtask

endmodule
