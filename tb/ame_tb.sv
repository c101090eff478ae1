// =============================================================================
// ame_tb.sv              Self-checking top-level testbench of ame
// =============================================================================

module ame_tb;

  // ===========================================================================
  // Case limits, flags and register map
  // ===========================================================================

  localparam int MaxCtus       = 64;
  localparam int MaxConfigs    = 16;
  localparam int ConfigLines   = 32;
  localparam int MotionBeats   = 292;
  localparam int PixelBeats    = 1153;
  localparam int PartZeroBeats = 641;
  localparam int MaxMotion     = MaxCtus * MotionBeats;
  localparam int MaxPixel      = MaxCtus * PixelBeats;
  localparam int MaxResult     = MaxCtus * 129;

  localparam int FlagAbandon    = 0;
  localparam int FlagAfterReset = 1;
  localparam int FlagMotionOnly = 5;

  localparam logic [31:0] NoResult = 32'hFFFF_FFFF;

  localparam logic [11:0] RegId       = 12'h000;
  localparam logic [11:0] RegControl  = 12'h004;
  localparam logic [11:0] RegStatus   = 12'h008;
  localparam logic [11:0] RegLastCtu  = 12'h00C;
  localparam logic [11:0] RegLambda   = 12'h010;
  localparam logic [11:0] RegListSize = 12'h014;
  localparam logic [11:0] RegBits     = 12'h100;

  localparam logic [31:0] IdValue = 32'h414D_0001;

  localparam logic [2:0] SizeByte = 3'd0;
  localparam logic [2:0] SizeHalf = 3'd1;
  localparam logic [2:0] SizeWord = 3'd2;

  localparam logic [1:0] TransIdle   = 2'b00;
  localparam logic [1:0] TransNonseq = 2'b10;

  localparam real HclkOffsetNs = 0.313;
  localparam real HclkHalfNs   = 1.0;

  localparam int AhbWaitLimit      = 2000;
  localparam int CommitPollLimit   = 400;
  localparam int StatusPollLimit   = 1000;
  localparam int StatusClearLimit  = 20;
  localparam int SweepClasses      = 9;
  localparam int SweepWidths       = 2;
  localparam real SweepLastNs      = 7.2;
  localparam int IdleLimit         = 30000;
  localparam int HoldCycles        = 6000;
  localparam int MotionWaitMinimum = 1000;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk;
  logic         rst_n;

  logic         motion_valid;
  logic         motion_ready;
  logic [127:0] motion_data;
  logic         motion_first;
  logic         motion_last;

  logic         pixel_valid;
  logic         pixel_ready;
  logic [255:0] pixel_data;
  logic         pixel_first;
  logic         pixel_last;

  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic         result_last;

  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ame dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .motion_valid (motion_valid),
    .motion_ready (motion_ready),
    .motion_data  (motion_data),
    .motion_first (motion_first),
    .motion_last  (motion_last),
    .pixel_valid  (pixel_valid),
    .pixel_ready  (pixel_ready),
    .pixel_data   (pixel_data),
    .pixel_first  (pixel_first),
    .pixel_last   (pixel_last),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // single slave, so the bus ready is the slave's own
  assign hready    = hreadyout;
  assign scan_en   = 1'b0;
  assign scan_in   = '0;

  // ===========================================================================
  // Run options
  // ===========================================================================

  string test_name;
  string case_name;
  int    seed;
  bit    random_traffic;
  bit    fabric_mode;
  bit    workload_mode;
  int    mismatch_limit;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real     period_ns;
  real     clk_high_ns;
  real     clk_low_ns;
  realtime clk_rise_ns = 0.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  real    hclk_fall_ns = 0.0;
  real    hclk_slip_ns = 0.0;
  longint hclk_count   = 0;

  // hclk starts on an odd offset so that its edges drift against clk. A
  // low phase is stretched once by hclk_slip_ns, which moves every later
  // edge against clk and never shortens a cycle.
  initial begin
    hclk = 1'b0;
    #(HclkOffsetNs);
    forever begin
      hclk = 1'b1;
      #(HclkHalfNs);
      hclk_fall_ns = $realtime;
      hclk = 1'b0;
      #(HclkHalfNs);
      if (hclk_slip_ns > 0.0) begin
        #(hclk_slip_ns);
        hclk_slip_ns = 0.0;
      end
    end
  end

  always @(posedge hclk)
    hclk_count <= hclk_count + 1;

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [131:0] motion_lines [0:MaxMotion-1];
  logic [259:0] pixel_lines  [0:MaxPixel-1];
  logic [131:0] result_lines [0:MaxResult-1];
  logic [127:0] ctu_lines    [0:MaxCtus-1];
  logic [31:0]  config_lines [0:MaxConfigs*ConfigLines-1];
  logic [31:0]  size_lines   [0:4];

  int ctu_count;
  int motion_count;
  int pixel_count;
  int result_count;
  int config_count;

  int motion_start   [0:MaxCtus];
  int pixel_start    [0:MaxCtus];
  int result_start   [0:MaxCtus-1];
  int config_index   [0:MaxCtus-1];
  int ctu_flags      [0:MaxCtus-1];
  int results_before [0:MaxCtus];
  int result_ctu     [0:MaxResult-1];

  // ===========================================================================
  // Failure and checks
  // ===========================================================================

  longint cycle = 0;
  longint watchdog_limit;
  int     idle_cycles = 0;
  bit     failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s (clk cycle %0d, %0t)", message, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  task automatic expect_word(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s read %h, expected %h", what, got, want));
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (motion_valid && motion_ready || pixel_valid && pixel_ready || result_valid && result_ready)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog, run exceeded %0d clk cycles", watchdog_limit));
    if (idle_cycles > IdleLimit)
      fail($sformatf("no stream progress for %0d clk cycles", IdleLimit));
  end

  // ===========================================================================
  // Stream sources
  // ===========================================================================

  int   motion_index = 0;
  int   motion_limit;
  int   motion_restart_index;
  logic motion_restart;
  logic motion_enable;
  int   motion_gap = 0;

  int   pixel_index = 0;
  int   pixel_limit;
  int   pixel_restart_index;
  logic pixel_restart;
  logic pixel_enable;
  int   pixel_gap = 0;

  // Mostly short gaps with an occasional long one, drawn between beats only,
  // so a pending beat is never withdrawn.
  function automatic int draw_gap();
    int roll;
    roll = int'($urandom_range(999, 0));
    if (roll < 4)
      return int'($urandom_range(150, 20));
    if (roll < 250)
      return int'($urandom_range(3, 1));
    return 0;
  endfunction

  assign motion_valid = motion_enable && motion_gap == 0 && motion_index < motion_limit;
  assign motion_data  = motion_lines[motion_index % MaxMotion][127:0];
  assign motion_first = motion_lines[motion_index % MaxMotion][128];
  assign motion_last  = motion_lines[motion_index % MaxMotion][129];

  assign pixel_valid = pixel_enable && pixel_gap == 0 && pixel_index < pixel_limit;
  assign pixel_data  = pixel_lines[pixel_index % MaxPixel][255:0];
  assign pixel_first = pixel_lines[pixel_index % MaxPixel][256];
  assign pixel_last  = pixel_lines[pixel_index % MaxPixel][257];

  always @(posedge clk) begin
    if (motion_restart)
      motion_index <= motion_restart_index;
    else if (motion_valid && motion_ready)
      motion_index <= motion_index + 1;

    if (!motion_enable || !random_traffic)
      motion_gap <= 0;
    else if (motion_gap > 0)
      motion_gap <= motion_gap - 1;
    else if (!(motion_valid && !motion_ready))
      motion_gap <= draw_gap();
  end

  always @(posedge clk) begin
    if (pixel_restart)
      pixel_index <= pixel_restart_index;
    else if (pixel_valid && pixel_ready)
      pixel_index <= pixel_index + 1;

    if (!pixel_enable || !random_traffic)
      pixel_gap <= 0;
    else if (pixel_gap > 0)
      pixel_gap <= pixel_gap - 1;
    else if (!(pixel_valid && !pixel_ready))
      pixel_gap <= draw_gap();
  end

  // ===========================================================================
  // Result sink and comparison
  // ===========================================================================

  int     result_index = 0;
  int     result_stop;
  int     ignore_budget;
  int     ignored_count = 0;
  int     ignored_ctu;
  int     mismatch_count = 0;
  int     completions = 0;
  longint completion_cycle [0:2*MaxCtus];
  logic   result_ready_base = 1'b1;
  int     result_stall = 0;
  logic   [128:0] previous_beat = '0;

  assign result_ready = result_ready_base && (result_index < result_stop || ignored_count < ignore_budget);

  // DR-4 decisions held in their entries over a long result stall
  int hold_ctu = -1;
  bit hold_done = 1'b0;
  int motion_wait = 0;
  int longest_motion_wait = 0;

  // the fit of the next CTU must hold the motion stream during the hold
  always @(posedge clk) begin
    if (hold_done && result_stall > 0 && motion_valid && !motion_ready)
      motion_wait <= motion_wait + 1;
    else
      motion_wait <= 0;
    if (motion_wait > longest_motion_wait)
      longest_motion_wait <= motion_wait;
  end

  // Random backpressure with stalls of hundreds of cycles while beats wait.
  // The stalls run also holds result_ready low for longer than a CTU, once,
  // from the first decision of the CTU with the most CUs, so that every
  // decision entry fills and the next CTU's fit has to wait.
  always @(posedge clk) begin
    if (!random_traffic) begin
      result_ready_base <= 1'b1;
      result_stall      <= 0;
    end else if (!hold_done && hold_ctu >= 0 && result_index == result_start[hold_ctu] + 1) begin
      result_ready_base <= 1'b0;
      result_stall      <= HoldCycles;
      hold_done         <= 1'b1;
      $display("CHECK result_ready held low for %0d cycles in CTU %0d", HoldCycles, hold_ctu);
    end else if (result_stall > 0) begin
      result_ready_base <= 1'b0;
      result_stall      <= result_stall - 1;
    end else if (result_valid && $urandom_range(63, 0) == 0) begin
      result_ready_base <= 1'b0;
      result_stall      <= int'($urandom_range(600, 100));
    end else begin
      result_ready_base <= $urandom_range(3, 0) != 0;
    end
  end

  function automatic int control_point(input logic [255:0] word, input int position);
    logic [17:0] field;
    field = word[position+:18];
    return int'($signed(field));
  endfunction

  function automatic string header_text(input logic [128:0] beat);
    return $sformatf("header ctu (%0d,%0d) seq %0d cu_count %0d left_lost %0d other %h last %0d",
                     beat[7:0], beat[15:8], beat[31:16], beat[38:32], beat[39], beat[127:40], beat[128]);
  endfunction

  function automatic string decision_text(input logic [255:0] word);
    string text;
    text = $sformatf("x8 %0d y8 %0d size %0d mode %0d merge %0d six %0d dir %0d cost %0d cp",
                     word[2:0], word[5:3], 8 << word[7:6], word[9:8], word[12:10], word[13],
                     word[15:14], word[39:16]);
    for (int list = 0; list < 2; list++) begin
      text = {text, $sformatf(" L%0d", list)};
      for (int point = 0; point < 3; point++)
        text = {text, $sformatf(" (%0d,%0d)", control_point(word, 40 + 108 * list + 36 * point),
                                control_point(word, 58 + 108 * list + 36 * point))};
    end
    return text;
  endfunction

  task automatic report_mismatch(input int index, input logic [128:0] got, input bit low_half_differs);
    logic [128:0] want;
    logic [255:0] want_word;
    logic [255:0] got_word;
    int           ctu;
    int           position;
    string        where;

    want     = result_lines[index][128:0];
    ctu      = result_ctu[index];
    position = index - result_start[ctu];
    where    = $sformatf("result line %0d, CTU %0d beat %0d", index, ctu, position);

    if (position == 0) begin
      $display("MISMATCH %s", where);
      $display("  expected %s", header_text(want));
      $display("  received %s", header_text(got));
    end else if (position % 2 == 1) begin
      $display("MISMATCH %s (decision %0d, bits 127:0): expected %h last %0d, received %h last %0d",
               where, position / 2, want[127:0], want[128], got[127:0], got[128]);
    end else begin
      want_word = {want[127:0], result_lines[index - 1][127:0]};
      got_word  = {got[127:0], previous_beat[127:0]};
      if (low_half_differs && got === want)
        $display("MISMATCH %s (decision %0d, bits 255:128 agree)", where, position / 2 - 1);
      else
        $display("MISMATCH %s (decision %0d)", where, position / 2 - 1);
      $display("  expected %s last %0d", decision_text(want_word), want[128]);
      $display("  received %s last %0d", decision_text(got_word), got[128]);
    end
  endtask

  int   beat_position;
  logic beat_differs;
  logic low_half_differs = 1'b0;
  logic core_started;

  // Outputs are not defined before the first reset has reached the core
  always @(posedge clk) begin
    if (core_started && result_valid && result_ready) begin
      previous_beat <= {result_last, result_data};

      if (result_index < result_stop) begin
        beat_position = result_index - result_start[result_ctu[result_index]];
        beat_differs  = {result_last, result_data} !== result_lines[result_index][128:0];

        // a decision is reported whole, once both of its beats are in
        if (beat_differs || beat_position % 2 == 0 && beat_position > 0 && low_half_differs)
          report_mismatch(result_index, {result_last, result_data}, low_half_differs);
        if (beat_differs)
          mismatch_count <= mismatch_count + 1;
        low_half_differs <= beat_differs && beat_position % 2 == 1;
        if (beat_position % 2 == 0 && (beat_differs || low_half_differs) &&
            mismatch_count + int'(beat_differs) >= mismatch_limit)
          fail($sformatf("result line %0d differs from the expected result", result_index));

        result_index <= result_index + 1;
        if (result_last) begin
          if (completions <= 2 * MaxCtus)
            completion_cycle[completions] <= cycle;
          completions <= completions + 1;
        end

      // beats of a CTU that is reset while its results are being sent
      end else if (ignored_count < ignore_budget) begin
        if (result_last)
          fail("abandoned CTU completed before its reset");
        if (ignored_count % 2 == 0 && result_data[31:0] !== motion_lines[motion_start[ignored_ctu]][31:0])
          fail($sformatf("result header of abandoned CTU %0d: %s", ignored_ctu, header_text({result_last, result_data})));
        ignored_count <= ignored_count + 1;

      end else begin
        fail($sformatf("result beat accepted with none expected: %h", result_data));
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  int     core_reset_edges = 0;
  int     core_run_edges   = 0;
  logic   core_quiet;
  logic   fabric_started;
  logic   result_held = 1'b0;
  logic   [128:0] result_held_beat = '0;

  // A reset may take result_valid down up to two edges after rst_n is
  // sampled low, so a stalled beat is followed only while rst_n has been
  // high for this edge and the two before it.
  assign core_quiet = rst_n && core_run_edges >= 2;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_run_edges   <= 0;
    end else begin
      core_reset_edges <= 0;
      core_run_edges   <= core_run_edges + 1;
    end

    // interface 7: ready and valid fall within two clk edges of rst_n
    if (core_reset_edges >= 2)
      assert (!motion_ready && !pixel_ready && !result_valid)
      else fail($sformatf("motion_ready %0d pixel_ready %0d result_valid %0d during core reset",
                          motion_ready, pixel_ready, result_valid));

    if (core_started)
      assert (!$isunknown({result_valid, result_last, motion_ready, pixel_ready}))
      else fail("unknown value on a stream control output");

    // offered beat held until taken
    if (result_held && core_quiet) begin
      assert (result_valid)
      else fail("result_valid fell while the beat was stalled");
      assert ({result_last, result_data} === result_held_beat)
      else fail("result beat changed while stalled");
    end

    result_held      <= result_valid && !result_ready && core_quiet;
    result_held_beat <= {result_last, result_data};
  end

  // Outside a data phase the slave must give the zero-wait OKAY of an idle
  // AHB-Lite bus, because only a COMMIT write may wait.
  logic ahb_data_phase = 1'b0;

  always @(posedge hclk) begin
    if (fabric_started)
      assert (!$isunknown({hreadyout, hresp}))
      else fail("unknown value on hreadyout or hresp");

    if (fabric_started && hresetn && !ahb_data_phase)
      assert (hreadyout && !hresp)
      else fail($sformatf("hreadyout %b hresp %b outside a transfer", hreadyout, hresp));

    if (!hresetn)
      ahb_data_phase <= 1'b0;
    else if (hready)
      ahb_data_phase <= hsel && htrans[1];
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // One single transfer. The bench drives on the falling edge and samples
  // there, which keeps it clear of the rising edge at which the slave
  // samples. The address phase waits for hready, the data phase for
  // hreadyout, and an ERROR must take its two-cycle form. Unselected write
  // lanes carry the inverse data so that a lane decode error shows.
  // hresetn low from the next falling hclk edge, sampled low at edges rising edges
  task automatic fabric_reset_low(input int edges);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = TransIdle;
    repeat (edges - 1)
      @(negedge hclk);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                             input logic [31:0] value, input bit release_fabric_reset,
                             output logic [31:0] read_data, output bit error, output int waits);
    logic [31:0] lanes;
    bit          error_first;
    int          count;

    case (size)
      SizeByte: lanes = {4{~value[7:0]}};
      SizeHalf: lanes = {2{~value[15:0]}};
      default:  lanes = value;
    endcase
    if (size == SizeByte)
      lanes[8*address[1:0]+:8] = value[7:0];
    if (size == SizeHalf)
      lanes[16*address[1]+:16] = value[15:0];

    // address phase
    @(negedge hclk);
    if (release_fabric_reset)
      hresetn = 1'b1;
    hsel   = 1'b1;
    haddr  = address;
    htrans = TransNonseq;
    hwrite = write;
    hsize  = size;
    count  = 0;
    while (!hready) begin
      count++;
      if (count > AhbWaitLimit)
        fail($sformatf("AHB address phase at %h never taken", address));
      @(negedge hclk);
    end

    // data phase
    @(negedge hclk);
    hsel        = 1'b0;
    htrans      = TransIdle;
    haddr       = 12'hFFF;
    hwrite      = 1'b0;
    hwdata      = write ? lanes : 32'hDEAD_BEEF;
    waits       = 0;
    error_first = 1'b0;
    while (!hreadyout) begin
      if (hresp)
        error_first = 1'b1;
      else if (error_first)
        fail($sformatf("AHB ERROR at %h dropped hresp before completing", address));
      waits++;
      if (waits > AhbWaitLimit)
        fail($sformatf("AHB data phase at %h held by hreadyout for %0d cycles", address, waits));
      @(negedge hclk);
    end

    read_data = hrdata;
    error     = hresp;
    if (hresp && !error_first)
      fail($sformatf("AHB ERROR at %h without its first cycle", address));
    if (!hresp && error_first)
      fail($sformatf("AHB first ERROR cycle at %h not followed by the second", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, SizeWord, 32'h0, 1'b0, value, error, waits);
    if (error)
      fail($sformatf("AHB read of %h gave ERROR", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    int          waits;
    ahb_transfer(1'b1, address, size, value, 1'b0, unused, error, waits);
    if (error)
      fail($sformatf("AHB write of %h to %h gave ERROR", value, address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_register(address, value);
    expect_word($sformatf("%s (%h)", what, address), value, want);
  endtask

  // ===========================================================================
  // Configuration and commit
  // ===========================================================================

  int current_config;
  int commit_count;

  function automatic logic [11:0] bits_address(input int size_code, input int kind);
    return RegBits + 12'(4 * (8 * size_code + kind));
  endfunction

  task automatic program_config(input int set);
    int base;
    base = set * ConfigLines;
    write_register(RegLambda, SizeWord, config_lines[base]);
    write_register(RegListSize, SizeWord, config_lines[base + 1]);
    for (int size_code = 0; size_code < 4; size_code++)
      for (int kind = 0; kind < 7; kind++) begin
        // the fabric run writes the bit counts as halfwords
        if (fabric_mode)
          write_register(bits_address(size_code, kind), SizeHalf, config_lines[base + 2 + 7 * size_code + kind]);
        else
          write_register(bits_address(size_code, kind), SizeWord, config_lines[base + 2 + 7 * size_code + kind]);
      end
  endtask

  task automatic wait_commit_closed();
    logic [31:0] status;
    for (int poll = 0; poll < CommitPollLimit; poll++) begin
      read_register(RegStatus, status);
      if (!status[0])
        return;
    end
    fail("commit handshake never closed (STATUS[0] stays high)");
  endtask

  // A second COMMIT straight after the first finds the handshake open, so it
  // must wait a few cycles with hreadyout low and then end OKAY.
  task automatic commit_config(input int set, input bit back_to_back);
    logic [31:0] unused;
    bit          error;
    int          waits;

    program_config(set);
    write_register(RegControl, SizeWord, 32'h1);
    // DR-6 commit during open handshake
    if (back_to_back) begin
      ahb_transfer(1'b1, RegControl, SizeWord, 32'h1, 1'b0, unused, error, waits);
      if (error)
        fail("back-to-back COMMIT gave ERROR");
      if (waits < 1 || waits > 100)
        fail($sformatf("back-to-back COMMIT waited %0d hclk cycles, expected a few", waits));
      commit_count++;
    end
    wait_commit_closed();
    current_config = set;
    commit_count++;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  int core_resets;
  int fabric_resets;
  int status_resets;
  bit status_count_valid;

  // The fabric reset ends with a write to LAMBDA in the first hclk cycle
  // after release, which must take effect.
  task automatic fabric_reset();
    logic [31:0] unused;
    bit          error;
    int          waits;
    logic [31:0] marker;

    marker = 32'h0000_5A00 | 32'(fabric_resets);
    fabric_reset_low(4);
    // DR-9 write in the first cycle
    ahb_transfer(1'b1, RegLambda, SizeWord, marker, 1'b1, unused, error, waits);
    if (error)
      fail("write in the first cycle after hresetn gave ERROR");
    check_register(RegLambda, marker, "LAMBDA written in the first cycle after hresetn");
    fabric_resets++;
    // the CTU count restarts or not with hresetn, so it is checked only until
    // the first fabric reset after a completion
    if (completions > 0)
      status_count_valid = 1'b0;
  endtask

  // Valid drops with rst_n, so that no beat is taken in the synchronizer
  // delay, and rises again with it, so that both streams offer a beat in the
  // first cycle after the reset.
  task automatic core_reset(input int motion_from, input int pixel_from, input int next_ctu);
    int motion_to;
    int pixel_to;
    motion_to = motion_from;
    pixel_to  = pixel_from;
    if (next_ctu < ctu_count)
      ctu_limits(next_ctu, motion_to, pixel_to);

    @(negedge clk);
    rst_n          = 1'b0;
    motion_enable  = 1'b0;
    pixel_enable   = 1'b0;
    repeat (2)
      @(negedge clk);
    motion_restart        = 1'b1;
    motion_restart_index  = motion_from;
    motion_limit          = motion_to;
    pixel_restart         = 1'b1;
    pixel_restart_index   = pixel_from;
    pixel_limit           = pixel_to;
    @(negedge clk);
    motion_restart  = 1'b0;
    pixel_restart   = 1'b0;
    repeat (6)
      @(negedge clk);
    rst_n          = 1'b1;
    motion_enable  = 1'b1;
    pixel_enable   = 1'b1;
    core_resets++;
  endtask

  // Scan mode takes rst_n past its synchronizer, so the stream readies rise
  // one clk edge after its release and fall one edge after it drops, both
  // sooner than the synchronizer allows. rst_n stays low for three more edges
  // before scan_mode falls, so the synchronizer keeps the core in reset.
  task automatic scan_reset_bypass();
    @(negedge clk);
    scan_mode = 1'b1;
    repeat (4)
      @(negedge clk);
    if (motion_ready !== 1'b0 || pixel_ready !== 1'b0 || result_valid !== 1'b0)
      fail($sformatf("motion_ready %b pixel_ready %b result_valid %b with rst_n low in scan mode",
                     motion_ready, pixel_ready, result_valid));

    rst_n = 1'b1;
    @(negedge clk);
    if (motion_ready !== 1'b1 || pixel_ready !== 1'b1)
      fail($sformatf("motion_ready %b pixel_ready %b one edge after rst_n rose in scan mode",
                     motion_ready, pixel_ready));

    rst_n = 1'b0;
    @(negedge clk);
    if (motion_ready !== 1'b0 || pixel_ready !== 1'b0 || result_valid !== 1'b0)
      fail($sformatf("motion_ready %b pixel_ready %b result_valid %b one edge after rst_n fell in scan mode",
                     motion_ready, pixel_ready, result_valid));

    repeat (3)
      @(negedge clk);
    scan_mode = 1'b0;
    $display("CHECK scan mode takes rst_n past its synchronizer");
  endtask

  // ===========================================================================
  // CTU planning
  // ===========================================================================

  function automatic bit has_flag(input int ctu, input int flag);
    return ctu < ctu_count && ctu_flags[ctu][flag];
  endfunction

  function automatic int abandon_phase(input int ctu);
    return (ctu_flags[ctu] >> 2) & 7;
  endfunction

  function automatic int first_started(input int ctu);
    return has_flag(ctu, FlagMotionOnly) ? ctu + 1 : ctu;
  endfunction

  function automatic int largest_ctu();
    int largest;
    largest = 0;
    for (int ctu = 1; ctu < ctu_count; ctu++)
      if (results_before[ctu + 1] - results_before[ctu] > results_before[largest + 1] - results_before[largest])
        largest = ctu;
    return largest;
  endfunction

  function automatic int next_stop(input int ctu);
    for (int index = ctu; index < ctu_count; index++)
      if (has_flag(index, FlagAbandon))
        return results_before[index];
    return result_count;
  endfunction

  // Stream limits for a CTU. An abandoned CTU is held at the point where
  // the bench resets it: inside the load, after part 0 (pass 0), inside the
  // list-1 window, or complete (pass 1 and result phases).
  task automatic ctu_limits(input int ctu, output int motion_to, output int pixel_to);
    motion_to = motion_start[ctu + 1];
    pixel_to  = pixel_start[ctu + 1];
    if (has_flag(ctu, FlagAbandon))
      case (abandon_phase(ctu))
        0: begin
          motion_to = motion_start[ctu] + 100;
          pixel_to  = pixel_start[ctu] + 300;
        end
        1: pixel_to = pixel_start[ctu] + PartZeroBeats;
        2: pixel_to = pixel_start[ctu] + PartZeroBeats + 200;
        default: ;
      endcase
  endtask

  task automatic open_ctu(input int ctu);
    int motion_to;
    int pixel_to;
    ctu_limits(ctu, motion_to, pixel_to);
    @(negedge clk);
    motion_limit  = motion_to;
    pixel_limit   = pixel_to;
  endtask

  task automatic wait_results(input int line);
    while (result_index < line)
      @(negedge clk);
  endtask

  // A list-1 window beat is taken only after the CTU has started, so a
  // commit from here on is staged for the next CTU.
  task automatic wait_started(input int ctu);
    wait_streams(motion_start[ctu + 1], pixel_start[ctu] + PartZeroBeats + 1);
  endtask

  task automatic wait_streams(input int motion_line, input int pixel_line);
    while (motion_index < motion_line || pixel_index < pixel_line)
      @(negedge clk);
  endtask

  // Clean core reset between CTUs, for a CTU that the case marks as the
  // first after a reset with no abandoned CTU before it.
  task automatic reset_before(input int ctu);
    int next_ctu;
    next_ctu = first_started(ctu);
    wait_results(results_before[ctu]);
    if (next_ctu < ctu_count && config_index[next_ctu] != current_config)
      commit_config(config_index[next_ctu], 1'b0);
    core_reset(motion_start[ctu], pixel_start[next_ctu], next_ctu);
  endtask

  // Reset the core in the phase that the case gives. The next CTU's
  // configuration is staged first, so that it becomes active in the reset.
  task automatic abandon(input int ctu);
    int phase;
    int next_ctu;
    int motion_to;
    int pixel_to;

    phase    = abandon_phase(ctu);
    next_ctu = first_started(ctu + 1);
    ctu_limits(ctu, motion_to, pixel_to);

    wait_results(results_before[ctu]);
    if (next_ctu < ctu_count && config_index[next_ctu] != current_config)
      commit_config(config_index[next_ctu], 1'b0);

    // DR-7 DR-8 core reset in each phase
    wait_streams(motion_to, pixel_to);
    case (phase)
      1: repeat (150) @(negedge clk);
      3: repeat (16) @(negedge clk);
      4: while (ignored_count < ignore_budget) @(negedge clk);
      default: ;
    endcase

    core_reset(motion_start[ctu + 1], pixel_start[next_ctu], next_ctu);
    @(negedge clk);
    result_stop  = next_stop(ctu + 1);
    $display("CHECK reset of CTU %0d in phase %0d", ctu, phase);
  endtask

  // ===========================================================================
  // Fabric checks
  // ===========================================================================

  logic [11:0] unmapped_addresses [0:9] = '{12'h018, 12'h01C, 12'h0FC, 12'h11C, 12'h13C, 12'h17C,
                                            12'h180, 12'h200, 12'h800, 12'hFFC};

  function automatic logic [31:0] bits_default(input int kind);
    if (kind == 0)
      return 32'd8;
    if (kind == 1)
      return 32'd40;
    return 32'(kind);
  endfunction

  task automatic check_defaults(input string when);
    check_register(RegLambda, 32'h0000_0400, {"LAMBDA ", when});
    check_register(RegListSize, 32'h0000_0005, {"LIST_SIZE ", when});
    for (int size_code = 0; size_code < 4; size_code++)
      for (int kind = 0; kind < 8; kind++)
        check_register(bits_address(size_code, kind), kind == 7 ? 32'h0 : bits_default(kind),
                       $sformatf("BITS_%0d %s", 8 * size_code + kind, when));
  endtask

  task automatic check_register_map();
    logic [31:0] value;
    bit          error;
    int          waits;

    // identity and defaults
    check_register(RegId, IdValue, "ID");
    check_register(RegLastCtu, 32'h0, "LAST_CTU after reset");
    check_defaults("after hresetn");
    write_register(RegId, SizeWord, 32'h1234_5678);
    check_register(RegId, IdValue, "ID after write");

    // CONTROL written 0 opens no commit
    write_register(RegControl, SizeWord, 32'hFFFF_FFFE);
    check_register(RegStatus, 32'h0000_0002, "STATUS after CONTROL written 0");

    // byte lanes
    write_register(RegLambda, SizeWord, 32'hFFFF_1234);
    check_register(RegLambda, 32'h0000_1234, "LAMBDA word write");
    write_register(RegLambda, SizeByte, 32'h0000_00AB);
    check_register(RegLambda, 32'h0000_12AB, "LAMBDA byte 0 write");
    write_register(RegLambda + 12'd1, SizeByte, 32'h0000_00CD);
    check_register(RegLambda, 32'h0000_CDAB, "LAMBDA byte 1 write");
    write_register(RegLambda + 12'd2, SizeHalf, 32'h0000_7777);
    check_register(RegLambda, 32'h0000_CDAB, "LAMBDA upper halfword write");
    write_register(RegLambda + 12'd3, SizeByte, 32'h0000_0011);
    check_register(RegLambda, 32'h0000_CDAB, "LAMBDA byte 3 write");
    write_register(RegLambda, SizeHalf, 32'h0000_0F0E);
    check_register(RegLambda, 32'h0000_0F0E, "LAMBDA halfword write");
    write_register(bits_address(3, 6) + 12'd1, SizeByte, 32'h0000_0042);
    check_register(bits_address(3, 6), 32'h0000_4206, "BITS_30 byte 1 write");
    write_register(bits_address(1, 1), SizeHalf, 32'h0000_BEEF);
    check_register(bits_address(1, 1), 32'h0000_BEEF, "BITS_9 halfword write");

    // list size clamping
    write_register(RegListSize, SizeWord, 32'd0);
    check_register(RegListSize, 32'd1, "LIST_SIZE written 0");
    write_register(RegListSize, SizeWord, 32'd7);
    check_register(RegListSize, 32'd5, "LIST_SIZE written 7");
    write_register(RegListSize, SizeWord, 32'd6);
    check_register(RegListSize, 32'd5, "LIST_SIZE written 6");
    write_register(RegListSize, SizeByte, 32'd3);
    check_register(RegListSize, 32'd3, "LIST_SIZE written 3");
    write_register(RegListSize, SizeWord, 32'd1);
    check_register(RegListSize, 32'd1, "LIST_SIZE written 1");

    // unmapped addresses read 0, ignore writes and answer OKAY
    foreach (unmapped_addresses[index]) begin
      ahb_transfer(1'b1, unmapped_addresses[index], SizeWord, 32'hFFFF_FFFF, 1'b0, value, error, waits);
      if (error)
        fail($sformatf("write to unmapped %h gave ERROR", unmapped_addresses[index]));
      ahb_transfer(1'b0, unmapped_addresses[index], SizeWord, 32'h0, 1'b0, value, error, waits);
      if (error)
        fail($sformatf("read of unmapped %h gave ERROR", unmapped_addresses[index]));
      expect_word($sformatf("unmapped %h", unmapped_addresses[index]), value, 32'h0);
    end
    check_register(RegLambda, 32'h0000_0F0E, "LAMBDA after unmapped writes");
    check_register(RegListSize, 32'd1, "LIST_SIZE after unmapped writes");

    // hresetn returns every RW register to its reset value
    fabric_reset();
    write_register(RegLambda, SizeWord, 32'h0000_0400);
    check_defaults("after second hresetn");
    $display("CHECK register map");
  endtask

  // The core is held in reset: the first COMMIT opens the handshake, which
  // cannot close, and the second one ends with ERROR. The open commit is
  // taken once the core leaves reset.
  task automatic commit_in_core_reset(input int set);
    logic [31:0] status;
    logic [31:0] unused;
    bit          error;
    int          waits;

    program_config(set);
    write_register(RegControl, SizeWord, 32'h1);
    repeat (20)
      @(negedge hclk);
    check_register(RegStatus, 32'h0000_0003, "STATUS with a commit open in core reset");

    // R2-4 second commit in core reset. LAMBDA is changed first, so a
    // refused commit that still loads shows in the first CTU's costs.
    write_register(RegLambda, SizeWord, ~config_lines[set * ConfigLines] & 32'hFFFF);
    ahb_transfer(1'b1, RegControl, SizeWord, 32'h1, 1'b0, unused, error, waits);
    if (!error)
      fail("COMMIT with an open handshake in core reset ended OKAY, expected ERROR");
    check_register(RegStatus, 32'h0000_0003, "STATUS after the refused COMMIT");

    @(negedge clk);
    rst_n  = 1'b1;
    wait_commit_closed();
    read_register(RegStatus, status);
    expect_word("STATUS after core reset release", status, 32'h0);
    current_config = set;
    commit_count++;
    $display("CHECK commit refused in core reset, %0d wait cycles", waits);
  endtask

  task automatic check_status(input int ctu);
    logic [31:0] status;
    logic [31:0] last_ctu;
    // A partial CTU sends its last result well before its pass 1 ends, and
    // only the end of the pass completes it, so LAST_CTU is polled.
    for (int poll = 0; poll < StatusPollLimit; poll++) begin
      read_register(RegStatus, status);
      read_register(RegLastCtu, last_ctu);
      if (last_ctu[15:0] == motion_lines[motion_start[ctu]][15:0] &&
          (!status_count_valid || status[31:16] == 16'(completions)))
        break;
    end
    if (status[1:0] != 2'b00)
      fail($sformatf("STATUS %h after CTU %0d, expected no commit open and core running", status, ctu));
    if (status_count_valid && status[31:16] != 16'(completions))
      fail($sformatf("STATUS counts %0d CTUs, %0d completed", status[31:16], completions));
    expect_word($sformatf("LAST_CTU after CTU %0d", ctu), last_ctu,
                {16'h0, motion_lines[motion_start[ctu]][15:0]});
  endtask

  // Fabric reset in one phase of a CTU, found from the streams as for the
  // core resets. The CTU's results and its status must be unaffected.
  task automatic fabric_reset_mid_traffic(input int ctu, input int phase);
    case (phase)
      0: wait_streams(motion_start[ctu] + 50, pixel_start[ctu] + 200);
      1: begin
        wait_streams(motion_start[ctu + 1], pixel_start[ctu] + PartZeroBeats);
        repeat (150) @(negedge clk);
      end
      2: wait_streams(motion_start[ctu + 1], pixel_start[ctu] + PartZeroBeats + 200);
      3: begin
        wait_streams(motion_start[ctu + 1], pixel_start[ctu + 1]);
        repeat (200) @(negedge clk);
      end
      default: wait_results(results_before[ctu + 1] - 2);
    endcase
    fabric_reset();
    check_register(RegListSize, 32'd5, "LIST_SIZE after hresetn mid-traffic");

    // a completion may be delivered straight after the reset in the last phase
    if (phase < 4) begin
      check_register(RegStatus, 32'h0, "STATUS after hresetn mid-traffic");
      check_register(RegLastCtu, 32'h0, "LAST_CTU after hresetn mid-traffic");
    end
    $display("CHECK fabric reset in phase %0d of CTU %0d", phase, ctu);
  endtask

  // The open commit carries the set already staged, so taken whole or
  // dropped, the next CTU sees the same configuration.
  task automatic fabric_reset_in_commit(input int set);
    program_config(set);
    write_register(RegControl, SizeWord, 32'h1);
    fabric_reset();
    wait_commit_closed();
    $display("CHECK fabric reset with a commit open");
  endtask

  // COMMIT as the first transfer after hresetn. It commits the RW reset
  // values, which no CTU of the case uses, and the caller must commit the
  // next CTU's set again before that CTU starts.
  task automatic commit_after_fabric_reset();
    logic [31:0] status;
    logic [31:0] unused;
    bit          error;
    int          waits;

    // fabric reset
    fabric_reset_low(4);

    // commit in the first cycle, with no handshake open to wait on
    ahb_transfer(1'b1, RegControl, SizeWord, 32'h1, 1'b1, unused, error, waits);
    if (error || waits != 0)
      fail($sformatf("COMMIT in the first cycle after hresetn gave %s after %0d wait cycles",
                     error ? "ERROR" : "OKAY", waits));

    // commit open, then closed
    read_register(RegStatus, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS %h straight after a COMMIT in the first cycle after hresetn, expected a commit open",
                     status));
    wait_commit_closed();

    fabric_resets++;
    commit_count++;
    if (completions > 0)
      status_count_valid = 1'b0;
    $display("CHECK COMMIT in the first cycle after hresetn taken and closed");
  endtask

  // hresetn low for 1 to 5 hclk edges with a CTU in flight and no status in
  // the crossing, each release followed at once by a read of STATUS
  task automatic fabric_reset_status_read();
    logic [31:0] status;
    bit          error;
    int          waits;

    for (int edges = 1; edges <= 5; edges++) begin
      fabric_reset_low(edges);
      ahb_transfer(1'b0, RegStatus, SizeWord, 32'h0, 1'b1, status, error, waits);
      if (error)
        fail("read of STATUS in the first cycle after hresetn gave ERROR");
      expect_word($sformatf("STATUS in the first hclk cycle after hresetn low for %0d edges", edges),
                  status, 32'h0);
      check_register(RegLastCtu, 32'h0, "LAST_CTU after hresetn");
      fabric_resets++;
    end
    if (completions > 0)
      status_count_valid = 1'b0;
    $display("CHECK STATUS read 0 in the first hclk cycle after hresetn low for 1 to 5 edges");
  endtask

  // Fabric reset then core reset with no commit between: the active set
  // must stay the one staged before.
  function automatic int fabric_boundary();
    for (int ctu = 1; ctu < ctu_count; ctu++)
      if (ctu_flags[ctu] == 0 && ctu_flags[ctu - 1] == 0 && !motion_lines[motion_start[ctu]][65])
        return ctu;
    return 0;
  endfunction

  // R2-6 active configuration kept
  task automatic fabric_then_core_reset(input int ctu);
    wait_results(results_before[ctu]);
    if (config_index[ctu] != current_config)
      commit_config(config_index[ctu], 1'b0);
    fabric_reset();
    core_reset(motion_start[ctu], pixel_start[ctu], ctu);
    $display("CHECK fabric reset then core reset before CTU %0d", ctu);
  endtask

  // Single-cycle core reset while the status of the previous CTU crosses to
  // hclk. The engine raises motion_ready and the status request on the same
  // clk edge, and the fabric side takes the status on the third hclk edge
  // after it. Offset 0 aims the reset at the first clk edge after that load,
  // before the acknowledge is synchronized back, and offset 1 one edge later.
  // Either way the count and LAST_CTU must come back as 0.
  task automatic status_reset_before(input int ctu, input int offset);
    realtime     request_ns;
    realtime     load_ns;
    int          edges;
    logic [31:0] status;
    logic [31:0] last_ctu;

    wait_results(results_before[ctu]);
    while (!motion_ready)
      @(negedge clk);
    request_ns = clk_rise_ns;
    load_ns    = HclkOffsetNs + 2.0 * HclkHalfNs
                 * ($floor((request_ns - HclkOffsetNs) / (2.0 * HclkHalfNs)) + 3.0);
    edges      = int'($ceil((load_ns - request_ns) / period_ns)) + offset;

    // rst_n is sampled low at one edge, so core_reset lasts one cycle
    repeat (edges - 3)
      @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    core_resets++;

    for (int poll = 0; poll < StatusPollLimit; poll++) begin
      read_register(RegStatus, status);
      read_register(RegLastCtu, last_ctu);
      if (status == 32'h0 && last_ctu == 32'h0)
        break;
    end
    expect_word($sformatf("STATUS after core reset before CTU %0d", ctu), status, 32'h0);
    expect_word($sformatf("LAST_CTU after core reset before CTU %0d", ctu), last_ctu, 32'h0);
    $display("CHECK STATUS and LAST_CTU cleared by a core reset %0d clk edges after the status request, before CTU %0d",
             edges, ctu);
  endtask

  // ===========================================================================
  // Status crossing sweep
  // ===========================================================================

  int sweep_resets  = 0;
  int sweep_longest = 0;

  function automatic longint to_ps(input real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  // The last CTU without a left CTU is sent again after every core reset,
  // so its results stay those of the case.
  function automatic int sweep_ctu();
    for (int ctu = ctu_count - 1; ctu >= 0; ctu--)
      if (ctu_flags[ctu] == 0 && !motion_lines[motion_start[ctu]][65] && ctu_lines[ctu][95:64] != NoResult)
        return ctu;
    return -1;
  endfunction

  // One replay of the CTU with hclk at phase_ps after its first clk edge, and
  // rst_n sampled low at width edges from edges after its last result beat.
  // Only clk paces the CTU, so the phase against its status request is
  // phase_ps plus a constant.
  task automatic sweep_trial(input int ctu, input int edges, input int width, input longint phase_ps);
    longint      start_ps;
    longint      fall_ps;
    longint      period_ps;
    longint      release_count;
    logic [31:0] status;
    logic [31:0] last_ctu;
    bit          cleared;

    period_ps = to_ps(period_ns);

    @(negedge hclk);
    fall_ps  = to_ps(hclk_fall_ns);
    start_ps = fall_ps + 3 * to_ps(2.0 * HclkHalfNs);
    start_ps = start_ps + (period_ps - (start_ps - to_ps(clk_low_ns)) % period_ps) % period_ps;
    hclk_slip_ns = real'((start_ps + phase_ps - fall_ps - to_ps(HclkHalfNs)) % to_ps(2.0 * HclkHalfNs)) / 1000.0;
    while (to_ps(clk_rise_ns) + period_ps != start_ps)
      @(negedge clk);

    // replay from the first beat
    motion_restart       = 1'b1;
    motion_restart_index = motion_start[ctu];
    motion_limit         = motion_start[ctu + 1];
    pixel_restart        = 1'b1;
    pixel_restart_index  = pixel_start[ctu];
    pixel_limit          = pixel_start[ctu + 1];
    result_index         = result_start[ctu];
    result_stop          = results_before[ctu + 1];
    @(negedge clk);
    motion_restart = 1'b0;
    pixel_restart  = 1'b0;
    wait_results(results_before[ctu + 1]);

    repeat (edges - 1)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (width)
      @(negedge clk);
    rst_n = 1'b1;
    release_count = hclk_count;
    core_resets++;
    sweep_resets++;

    do begin
      read_register(RegStatus, status);
      read_register(RegLastCtu, last_ctu);
      cleared = status === 32'h0 && last_ctu === 32'h0;
    end while (!cleared && hclk_count - release_count <= StatusClearLimit);
    if (!cleared)
      fail($sformatf("STATUS %h LAST_CTU %h %0d hclk cycles after rst_n low at %0d edges from %0d edges after the last result of CTU %0d, hclk phase %0d ps",
                     status, last_ctu, hclk_count - release_count, width, edges, ctu, phase_ps));
    if (int'(hclk_count - release_count) > sweep_longest)
      sweep_longest = int'(hclk_count - release_count);
  endtask

  // Every pair of reset delay and width meets hclk in each of the classes
  // that its edges fall into against clk, a ninth of hclk apart, and the place
  // within a class moves on from one pair to the next.
  task automatic status_sweep();
    int ctu;
    int first_edge;
    int last_edge;
    int pair;
    int pairs;
    int hclk_ps;

    ctu        = sweep_ctu();
    first_edge = 1;
    last_edge  = int'($floor(SweepLastNs / period_ns));
    pairs      = (last_edge - first_edge + 1) * SweepWidths;
    hclk_ps    = int'(to_ps(2.0 * HclkHalfNs));
    if (ctu < 0)
      fail($sformatf("case %s has no CTU without a left CTU for the status sweep", case_name));
    if (config_index[ctu] != current_config)
      commit_config(config_index[ctu], 1'b0);
    watchdog_limit = watchdog_limit + longint'(pairs * SweepClasses) * 12000;

    pair = 0;
    for (int edges = first_edge; edges <= last_edge; edges++)
      for (int width = 1; width <= SweepWidths; width++) begin
        for (int class_index = 0; class_index < SweepClasses; class_index++)
          sweep_trial(ctu, edges, width,
                      longint'(hclk_ps * class_index / SweepClasses + hclk_ps * pair / (SweepClasses * pairs)));
        pair++;
      end
    $display("CHECK status sweep on CTU %0d: %0d core resets at %0d to %0d edges after its last result, STATUS and LAST_CTU cleared within %0d hclk cycles",
             ctu, sweep_resets, first_edge, last_edge, sweep_longest);
  endtask

  // ===========================================================================
  // Case loading
  // ===========================================================================

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s missing", path));
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    int    line;
    folder = {"tests/cases/", case_name, "/"};
    foreach (size_lines[index])
      size_lines[index] = 32'hFFFF_FFFF;

    require_file({folder, "sizes.hex"});
    require_file({folder, "ctus.hex"});
    require_file({folder, "configs.hex"});
    require_file({folder, "motion.hex"});
    require_file({folder, "pixel.hex"});
    require_file({folder, "result.hex"});
    if (failed)
      return;
    $readmemh({folder, "sizes.hex"}, size_lines);

    ctu_count    = int'(size_lines[0]);
    motion_count = int'(size_lines[1]);
    pixel_count  = int'(size_lines[2]);
    result_count = int'(size_lines[3]);
    config_count = int'(size_lines[4]);
    if (ctu_count < 1 || ctu_count > MaxCtus || motion_count != ctu_count * MotionBeats ||
        pixel_count != ctu_count * PixelBeats || result_count > MaxResult ||
        config_count < 1 || config_count > MaxConfigs)
      fail($sformatf("case %s sizes %0d CTUs %0d motion %0d pixel %0d result %0d configs out of range",
                     case_name, ctu_count, motion_count, pixel_count, result_count, config_count));

    $readmemh({folder, "ctus.hex"}, ctu_lines, 0, ctu_count - 1);
    $readmemh({folder, "configs.hex"}, config_lines, 0, config_count * ConfigLines - 1);
    $readmemh({folder, "motion.hex"}, motion_lines, 0, motion_count - 1);
    $readmemh({folder, "pixel.hex"}, pixel_lines, 0, pixel_count - 1);
    if (result_count > 0)
      $readmemh({folder, "result.hex"}, result_lines, 0, result_count - 1);

    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      motion_start[ctu] = int'(ctu_lines[ctu][31:0]);
      pixel_start[ctu]  = int'(ctu_lines[ctu][63:32]);
      result_start[ctu] = int'(ctu_lines[ctu][95:64]);
      config_index[ctu] = int'(ctu_lines[ctu][111:96]);
      ctu_flags[ctu]    = int'(ctu_lines[ctu][127:112]);
    end
    motion_start[ctu_count] = motion_count;
    pixel_start[ctu_count]  = pixel_count;

    // consistency of the case
    results_before[ctu_count] = result_count;
    for (int ctu = ctu_count - 1; ctu >= 0; ctu--)
      results_before[ctu] = ctu_lines[ctu][95:64] == NoResult ? results_before[ctu + 1] : result_start[ctu];
    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      if (motion_start[ctu + 1] - motion_start[ctu] != MotionBeats || !motion_lines[motion_start[ctu]][128] ||
          pixel_start[ctu + 1] - pixel_start[ctu] != PixelBeats || !pixel_lines[pixel_start[ctu]][256])
        fail($sformatf("case %s CTU %0d stream lines inconsistent", case_name, ctu));
      if (config_index[ctu] >= config_count || (ctu_flags[ctu] & ~32'h3F) != 0 ||
          (has_flag(ctu, FlagAbandon) && abandon_phase(ctu) > 4))
        fail($sformatf("case %s CTU %0d configuration or flags invalid", case_name, ctu));
      if ((has_flag(ctu, FlagAbandon) || has_flag(ctu, FlagMotionOnly)) != (ctu_lines[ctu][95:64] == NoResult))
        fail($sformatf("case %s CTU %0d result start disagrees with its flags", case_name, ctu));
      if (has_flag(ctu, FlagMotionOnly) && (ctu + 1 >= ctu_count || has_flag(ctu + 1, FlagMotionOnly)))
        fail($sformatf("case %s CTU %0d motion-only without a CTU to follow", case_name, ctu));
      if (ctu_lines[ctu][95:64] != NoResult) begin
        if (results_before[ctu + 1] <= result_start[ctu] || !result_lines[results_before[ctu + 1] - 1][128])
          fail($sformatf("case %s CTU %0d result lines inconsistent", case_name, ctu));
        for (line = result_start[ctu]; line < results_before[ctu + 1]; line++)
          result_ctu[line] = ctu;
      end
    end
    $display("CHECK case %s: %0d CTUs, %0d result lines, %0d configurations",
             case_name, ctu_count, result_count, config_count);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    int     last_started;
    int     boundary;
    int     interval;
    int     longest;
    int     first_ctu;
    logic [31:0] value;

    // quiet bus and streams
    rst_n                  = 1'b0;
    scan_mode              = 1'b0;
    hresetn                = 1'b0;
    hsel                   = 1'b0;
    haddr                  = 12'h0;
    htrans                 = TransIdle;
    hwrite                 = 1'b0;
    hsize                  = SizeWord;
    hwdata                 = 32'h0;
    motion_limit           = 0;
    motion_restart         = 1'b0;
    motion_restart_index   = 0;
    motion_enable          = 1'b0;
    pixel_limit            = 0;
    pixel_restart          = 1'b0;
    pixel_restart_index    = 0;
    pixel_enable           = 1'b0;
    result_stop            = 0;
    ignore_budget          = 0;
    ignored_ctu            = 0;
    core_started           = 1'b0;
    fabric_started         = 1'b0;
    watchdog_limit         = 200000;
    current_config         = -1;
    commit_count           = 0;
    core_resets            = 0;
    fabric_resets          = 0;
    status_count_valid     = 1'b1;
    status_resets          = 0;

    // run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // DR-1 DR-2 R2-1 R2-2 review case
    // DR-3 merge indices in every case
    case (test_name)
      "workload", "stalls", "reset", "edge", "review", "align": case_name = test_name;
      "fabric", "fabric_then_core": case_name = "edge";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    random_traffic = $value$plusargs("seed=%d", seed) != 0;
    if (random_traffic)
      void'($urandom(seed));
    if (!$value$plusargs("mismatches=%d", mismatch_limit) || mismatch_limit < 1)
      mismatch_limit = 1;
    fabric_mode   = test_name == "fabric";
    workload_mode = test_name == "workload";

    load_case();
    if (failed)
      wait (1'b0);
    watchdog_limit = 40000 + longint'(ctu_count) * (random_traffic ? 24000 : 12000);
    if (test_name == "stalls")
      hold_ctu = largest_ctu();
    first_ctu      = first_started(0);
    result_stop    = next_stop(0);
    motion_restart_index = motion_start[0];
    pixel_restart_index  = pixel_start[first_ctu];
    motion_restart       = 1'b1;
    pixel_restart        = 1'b1;
    motion_limit   = motion_start[0];
    pixel_limit    = pixel_start[first_ctu];

    if (test_name == "reset")
      scan_reset_bypass();

    // ----- resets and first configuration ----------------------------------
    repeat (4)
      @(negedge hclk);
    hresetn  = 1'b1;
    @(negedge hclk);
    fabric_started = 1'b1;
    repeat (4)
      @(negedge clk);
    motion_restart  = 1'b0;
    pixel_restart   = 1'b0;
    motion_enable   = 1'b1;
    pixel_enable    = 1'b1;
    core_started = 1'b1;

    if (fabric_mode) begin
      repeat (10)
        @(negedge hclk);
      check_register(RegStatus, 32'h0000_0002, "STATUS with the core in reset");
      check_register_map();
      commit_in_core_reset(config_index[first_ctu]);
    end else begin
      repeat (8)
        @(negedge clk);
      rst_n  = 1'b1;
      check_register(RegId, IdValue, "ID");
      commit_config(config_index[first_ctu], 1'b0);
    end

    boundary = test_name == "fabric_then_core" ? fabric_boundary() : -1;
    if (boundary == 0) begin
      fabric_reset();
      core_reset(motion_start[0], pixel_start[first_ctu], first_ctu);
      $display("CHECK fabric reset then core reset before the first CTU");
    end

    // ----- CTUs ------------------------------------------------------------
    last_started = -1;
    for (int ctu = 0; ctu < ctu_count; ctu++) begin

      // R2-3 motion sent alone after reset, discarded by the engine
      if (has_flag(ctu, FlagMotionOnly)) begin
        if (last_started >= 0) begin
          reset_before(ctu);
          last_started = -1;
        end
        continue;
      end

      // R2-5 left state lost after reset
      if (has_flag(ctu, FlagAfterReset) && last_started >= 0) begin
        reset_before(ctu);
        last_started = -1;
      end

      if (ctu == boundary && boundary > 0) begin
        fabric_then_core_reset(ctu);
        last_started = -1;
      end

      // core reset during the status return, before a later CTU without a left CTU
      if (boundary > 0 && ctu > boundary + 1 && last_started == ctu - 1 && ctu_flags[ctu] == 0 &&
          !motion_lines[motion_start[ctu]][65]) begin
        status_reset_before(ctu, status_resets % 2);
        status_resets++;
        last_started = -1;
      end

      // DR-6 commit mid-CTU, active from the next
      if (config_index[ctu] != current_config) begin
        if (last_started >= 0)
          wait_started(last_started);
        commit_config(config_index[ctu], 1'b0);
      end

      if (has_flag(ctu, FlagAbandon) && abandon_phase(ctu) == 4) begin
        @(negedge clk);
        ignore_budget           = ignore_budget + 2;
        ignored_ctu             = ctu;
      end
      open_ctu(ctu);

      if (has_flag(ctu, FlagAbandon)) begin
        abandon(ctu);
        last_started = -1;
        continue;
      end
      last_started = ctu;

      if (fabric_mode) begin
        // DR-9 hresetn in each phase, write in the first cycle after it
        if (ctu >= 1 && ctu <= 5)
          fabric_reset_mid_traffic(ctu, ctu - 1);
        if (ctu == 1)
          fabric_reset_status_read();
        if (ctu + 1 < ctu_count && ctu_flags[ctu + 1] == 0) begin
          wait_started(ctu);
          if (ctu == 3)
            commit_after_fabric_reset();
          commit_config(config_index[ctu + 1], 1'b1);
          if (ctu == 2)
            fabric_reset_in_commit(config_index[ctu + 1]);
        end
        wait_results(results_before[ctu + 1]);
        check_status(ctu);
      end
    end

    // ----- end of run ------------------------------------------------------
    wait_results(result_count);
    if (test_name == "fabric_then_core")
      status_sweep();
    repeat (400) begin
      @(negedge clk);
      if (result_valid)
        fail("result_valid after the last expected result");
    end
    if (mismatch_count > 0)
      fail($sformatf("%0d result beats differ from the expected result", mismatch_count));
    $display("CHECK results: %0d CTUs completed, %0d beats compared", completions, result_index);
    if (core_resets > 0)
      $display("CHECK core resets: %0d", core_resets);
    if (test_name == "fabric_then_core" && status_resets < 2)
      fail($sformatf("%0d core resets during a status return, expected 2", status_resets));
    if (fabric_mode)
      $display("CHECK commits: %0d, fabric resets: %0d, STATUS and LAST_CTU after every CTU",
               commit_count, fabric_resets);
    $display("CHECK stream assertions held over %0d clk cycles", cycle);

    if (hold_ctu >= 0 && random_traffic) begin
      if (!hold_done)
        fail($sformatf("result hold in CTU %0d never started", hold_ctu));
      if (longest_motion_wait < MotionWaitMinimum)
        fail($sformatf("motion stream held for at most %0d cycles during the result hold, expected %0d",
                       longest_motion_wait, MotionWaitMinimum));
      $display("CHECK motion stream held for %0d cycles during the result hold", longest_motion_wait);
    end

    if (workload_mode) begin
      if (completions < 2)
        fail("workload needs two CTUs for the steady-state interval");
      longest = 0;
      for (int index = 1; index < completions; index++) begin
        interval = int'(completion_cycle[index] - completion_cycle[index - 1]);
        if (interval > longest)
          longest = interval;
      end
      $display("FIGURE ctu_cycles %0d", longest);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
