// =============================================================================
// config_crossing_tb.sv  Status crossing against core resets at every phase
// =============================================================================

`timescale 1ps/1ps

module config_crossing_tb;

  // ===========================================================================
  // Timing and sweep
  // ===========================================================================

  localparam longint ClkHighPs  = 444;
  localparam longint ClkLowPs   = 445;
  localparam longint ClkPs      = ClkHighPs + ClkLowPs;
  localparam longint HclkHalfPs = 1000;
  localparam longint HclkPs     = 2 * HclkHalfPs;

  localparam int FirstOffset = 1;
  localparam int LastOffset  = 12;
  localparam int WidestReset = 2;
  localparam int ClearLimit  = 20;
  localparam int SettleHclk  = 40;
  localparam int ReportLimit = 10;

  localparam logic [7:0] FirstX = 8'd5;
  localparam logic [7:0] FirstY = 8'd1;
  localparam logic [7:0] LastX  = 8'd11;
  localparam logic [7:0] LastY  = 8'd2;

  // ===========================================================================
  // Instance
  // ===========================================================================

  logic                clk;
  logic                hclk;
  logic                core_reset;
  logic                fabric_reset;
  logic                ctu_done;
  logic [7:0]          ctu_done_x;
  logic [7:0]          ctu_done_y;
  logic                handshake_open;
  logic                core_in_reset_sync;
  ame_pkg::status_t    status_sync;
  ame_pkg::config_t    active_config;

  config_crossing dut (
    .hclk               (hclk),
    .fabric_reset       (fabric_reset),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .shadow_config      ('0),
    .commit_write       (1'b0),
    .handshake_open     (handshake_open),
    .core_in_reset_sync (core_in_reset_sync),
    .status_sync        (status_sync),
    .ctu_boundary       (1'b0),
    .ctu_done           (ctu_done),
    .ctu_done_x         (ctu_done_x),
    .ctu_done_y         (ctu_done_y),
    .active_config      (active_config)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  longint hclk_slip_ps = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(ClkLowPs);
      clk = 1'b1;
      #(ClkHighPs);
      clk = 1'b0;
    end
  end

  // The low phase is stretched once by hclk_slip_ps, which moves every later
  // edge against clk without ever shortening a cycle.
  initial begin
    hclk = 1'b0;
    #(313);
    forever begin
      hclk = 1'b1;
      #(HclkHalfPs);
      hclk = 1'b0;
      #(HclkHalfPs);
      if (hclk_slip_ps > 0) begin
        #(hclk_slip_ps);
        hclk_slip_ps = 0;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int trials   = 0;
  int failures = 0;
  int longest  = 0;

  function automatic logic [31:0] status_word(input logic [15:0] count, input logic [7:0] x, input logic [7:0] y);
    return {y, x, count};
  endfunction

  task automatic core_reset_cycles(input int edges);
    @(negedge clk);
    core_reset = 1'b1;
    repeat (edges)
      @(negedge clk);
    core_reset = 1'b0;
  endtask

  task automatic complete_ctu(input logic [7:0] x, input logic [7:0] y);
    ctu_done   = 1'b1;
    ctu_done_x = x;
    ctu_done_y = y;
    @(negedge clk);
    ctu_done   = 1'b0;
    ctu_done_x = '0;
    ctu_done_y = '0;
  endtask

  // One CTU is delivered in full, then a second completes with hclk at the
  // given phase after its clk edge, and the core is reset for width edges
  // from offset edges later. The cleared status must arrive within
  // ClearLimit hclk cycles of the first clk edge out of reset.
  task automatic trial(input longint phase_ps, input int offset, input int width);
    longint done_ps;
    longint rise_ps;
    int     cycles;

    core_reset_cycles(2);
    repeat (SettleHclk)
      @(posedge hclk);
    @(negedge clk);
    complete_ctu(FirstX, FirstY);
    repeat (SettleHclk)
      @(posedge hclk);
    if (status_sync !== status_word(16'd1, FirstX, FirstY)) begin
      $display("CROSSING FAIL status %h after a single CTU, expected %h (%0t ps)",
               status_sync, status_word(16'd1, FirstX, FirstY), $time);
      $finish;
    end

    // hclk phase against the completion edge
    @(negedge hclk);
    done_ps   = $time + 3 * HclkPs;
    done_ps   = done_ps + (ClkPs - (done_ps - ClkLowPs) % ClkPs) % ClkPs;
    rise_ps   = $time + HclkHalfPs;
    hclk_slip_ps = (done_ps + phase_ps - rise_ps) % HclkPs;

    while ($time + ClkLowPs != done_ps)
      @(negedge clk);
    complete_ctu(LastX, LastY);
    repeat (offset - 1)
      @(negedge clk);
    core_reset = 1'b1;
    repeat (width)
      @(negedge clk);
    core_reset = 1'b0;

    // clear time from the release
    cycles = 0;
    while (status_sync !== '0 && cycles <= ClearLimit) begin
      @(posedge hclk);
      cycles++;
    end
    trials++;
    if (status_sync !== '0) begin
      failures++;
      if (failures <= ReportLimit)
        $display("STALE status %h %0d hclk cycles after a core reset of %0d edges at %0d edges after ctu_done, hclk phase %0d ps",
                 status_sync, ClearLimit, width, offset, phase_ps);
    end else if (cycles > longest) begin
      longest = cycles;
    end
  endtask

  // ===========================================================================
  // Sweep
  // ===========================================================================

  initial begin
    core_reset   = 1'b1;
    fabric_reset = 1'b1;
    ctu_done     = 1'b0;
    ctu_done_x   = '0;
    ctu_done_y   = '0;
    repeat (4)
      @(negedge hclk);
    fabric_reset = 1'b0;
    core_reset_cycles(4);

    for (int width = 1; width <= WidestReset; width++)
      for (int offset = FirstOffset; offset <= LastOffset; offset++)
        for (longint phase = 0; phase < HclkPs; phase++)
          trial(phase, offset, width);

    $display("CHECK %0d trials, hclk phases 0 to %0d ps, resets of 1 to %0d edges at %0d to %0d edges after ctu_done",
             trials, HclkPs - 1, WidestReset, FirstOffset, LastOffset);
    $display("CHECK status cleared within %0d hclk cycles of the reset, %0d at most", ClearLimit, longest);
    if (failures > 0)
      $display("CROSSING FAIL %0d of %0d trials left a stale status", failures, trials);
    else
      $display("CROSSING PASS");
    $finish;
  end

endmodule
