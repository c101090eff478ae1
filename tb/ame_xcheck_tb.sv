// =============================================================================
// ame_xcheck_tb.sv       Four-state output check of ame after reset
// =============================================================================

`timescale 1ns/1ps

module ame_xcheck_tb;

  // ===========================================================================
  // Case layout, limits and register map
  // ===========================================================================

  localparam int MotionBeats = 292;
  localparam int PixelBeats  = 1153;
  localparam int ConfigLines = 32;
  localparam int MaxResult   = 129;
  localparam int MaxCtus     = 16;
  localparam int ResetCycles = 16;
  localparam int CycleLimit  = 20000;
  localparam int ReportLimit = 10;

  localparam logic [11:0] RegId       = 12'h000;
  localparam logic [11:0] RegControl  = 12'h004;
  localparam logic [11:0] RegStatus   = 12'h008;
  localparam logic [11:0] RegLambda   = 12'h010;
  localparam logic [11:0] RegListSize = 12'h014;
  localparam logic [11:0] RegBits     = 12'h100;

  localparam logic [31:0] IdValue = 32'h414D_0001;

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

  assign hready    = hreadyout;
  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts on an odd offset so that its edges drift against clk
  initial begin
    hclk = 1'b0;
    #0.313;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #1.0;
    end
  end

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [131:0] motion_lines [0:MaxCtus*MotionBeats-1];
  logic [259:0] pixel_lines  [0:MaxCtus*PixelBeats-1];
  logic [131:0] result_lines [0:MaxCtus*MaxResult-1];
  logic [127:0] ctu_lines    [0:MaxCtus-1];
  logic [31:0]  config_lines [0:MaxCtus*ConfigLines-1];
  logic [31:0]  size_lines   [0:4];

  int result_count;

  // Only the first CTU is sent, so the files are read whole and their first
  // lines used
  task automatic load_case(input string folder);
    $readmemh({folder, "sizes.hex"}, size_lines);
    if (size_lines[0] < 2 || size_lines[0] > MaxCtus || size_lines[3] > MaxCtus * MaxResult ||
        size_lines[4] < 1 || size_lines[4] > MaxCtus)
      fail($sformatf("case %s sizes out of range", folder));
    $readmemh({folder, "ctus.hex"}, ctu_lines, 0, size_lines[0] - 1);
    $readmemh({folder, "configs.hex"}, config_lines, 0, size_lines[4] * ConfigLines - 1);
    $readmemh({folder, "motion.hex"}, motion_lines, 0, size_lines[1] - 1);
    $readmemh({folder, "pixel.hex"}, pixel_lines, 0, size_lines[2] - 1);
    $readmemh({folder, "result.hex"}, result_lines, 0, size_lines[3] - 1);
    result_count = int'(ctu_lines[1][95:64]) - int'(ctu_lines[0][95:64]);
    if (ctu_lines[0][31:0] !== 32'd0 || ctu_lines[0][63:32] !== 32'd0 || ctu_lines[0][95:64] !== 32'd0 ||
        ctu_lines[0][111:96] !== 16'd0 || result_count < 3 || result_count > MaxResult)
      fail($sformatf("case %s does not start with a complete CTU on configuration 0", folder));
  endtask

  // ===========================================================================
  // Sampled outputs and failure
  // ===========================================================================

  typedef enum int {
    MotionReady, PixelReady, ResultValid, ResultLast, ResultData, ScanOut, HReadyOut, HResp, HRData, PortCount
  } port_t;

  string port_names [PortCount] = '{"motion_ready", "pixel_ready", "result_valid", "result_last",
                                    "result_data (valid beat)", "scan_out", "hreadyout", "hresp",
                                    "hrdata (read data phase)"};

  longint cycle = 0;
  bit     checking = 1'b0;
  bit     failed = 1'b0;
  int     clk_samples = 0;
  int     hclk_samples = 0;
  int     unknown_samples [PortCount];
  longint first_unknown [PortCount];
  longint last_unknown [PortCount];
  string  first_value [PortCount];

  task automatic report_unknowns();
    for (int port = 0; port < PortCount; port++)
      if (unknown_samples[port] > 0)
        $display("UNKNOWN %-26s %6d samples, clk cycles %0d to %0d, first %s", port_names[port],
                 unknown_samples[port], first_unknown[port], last_unknown[port], first_value[port]);
  endtask

  task automatic fail(input string message);
    if (!failed) begin
      report_unknowns();
      $display("XCHECK FAIL %s (clk cycle %0d, %0t)", message, cycle, $realtime);
    end
    failed = 1'b1;
    $finish;
  endtask

  // Every unknown sample is counted, so that the report shows how long it lasts
  task automatic note_unknown(input port_t port, input string value);
    if (unknown_samples[port] == 0) begin
      first_unknown[port] = cycle;
      first_value[port]   = value;
      $display("UNKNOWN %s = %s at clk cycle %0d (%0t)", port_names[port], value, cycle, $realtime);
    end
    unknown_samples[port]++;
    last_unknown[port] = cycle;
  endtask

  // ===========================================================================
  // Output sampling
  // ===========================================================================

  // Sampled on the rising edge, as the receiving register would take them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CycleLimit)
      fail($sformatf("watchdog, run exceeded %0d clk cycles", CycleLimit));
    if (checking) begin
      clk_samples <= clk_samples + 1;
      if ($isunknown(motion_ready))
        note_unknown(MotionReady, $sformatf("%b", motion_ready));
      if ($isunknown(pixel_ready))
        note_unknown(PixelReady, $sformatf("%b", pixel_ready));
      if ($isunknown(result_valid))
        note_unknown(ResultValid, $sformatf("%b", result_valid));
      if ($isunknown(result_last))
        note_unknown(ResultLast, $sformatf("%b", result_last));
      if (result_valid === 1'b1 && $isunknown(result_data))
        note_unknown(ResultData, $sformatf("%h", result_data));
      if ($isunknown(scan_out))
        note_unknown(ScanOut, $sformatf("%b", scan_out));
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      hclk_samples <= hclk_samples + 1;
      if ($isunknown(hreadyout))
        note_unknown(HReadyOut, $sformatf("%b", hreadyout));
      if ($isunknown(hresp))
        note_unknown(HResp, $sformatf("%b", hresp));
    end
  end

  // ===========================================================================
  // Streams
  // ===========================================================================

  int motion_index = 0;
  int motion_limit = 0;
  int pixel_index  = 0;
  int pixel_limit  = 0;
  int result_index = 0;
  int mismatches   = 0;

  assign motion_valid = motion_index < motion_limit;
  assign motion_data  = motion_lines[motion_index % MotionBeats][127:0];
  assign motion_first = motion_valid & motion_lines[motion_index % MotionBeats][128];
  assign motion_last  = motion_valid & motion_lines[motion_index % MotionBeats][129];

  assign pixel_valid = pixel_index < pixel_limit;
  assign pixel_data  = pixel_lines[pixel_index % PixelBeats][255:0];
  assign pixel_first = pixel_valid & pixel_lines[pixel_index % PixelBeats][256];
  assign pixel_last  = pixel_valid & pixel_lines[pixel_index % PixelBeats][257];

  // one stalled cycle in four on the result port
  assign result_ready = cycle[1:0] != 2'd3;

  always @(posedge clk) begin
    if (motion_valid && motion_ready === 1'b1)
      motion_index <= motion_index + 1;
    if (pixel_valid && pixel_ready === 1'b1)
      pixel_index <= pixel_index + 1;
    if (result_valid === 1'b1 && result_ready) begin
      if (result_index >= result_count)
        fail("result beat beyond the expected CTU");
      else if ({result_last, result_data} !== result_lines[result_index][128:0]) begin
        if (mismatches < ReportLimit)
          $display("MISMATCH result line %0d: expected %h, received %h", result_index,
                   result_lines[result_index][128:0], {result_last, result_data});
        mismatches <= mismatches + 1;
      end
      result_index <= result_index + 1;
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // Driven and sampled on the falling edge, clear of the slave's rising edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_data);
    int waits;

    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    waits  = 0;
    while (hready !== 1'b1) begin
      if (++waits > 1000)
        fail($sformatf("AHB address phase at %h never taken", address));
      @(negedge hclk);
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? value : 32'h0;
    waits  = 0;
    while (hreadyout !== 1'b1) begin
      if (++waits > 1000)
        fail($sformatf("AHB data phase at %h held by hreadyout", address));
      @(negedge hclk);
    end
    if (hresp !== 1'b0)
      fail($sformatf("AHB %s at %h ended with hresp %b", write ? "write" : "read", address, hresp));
    read_data = hrdata;
    if (!write && $isunknown(read_data))
      note_unknown(HRData, $sformatf("%h at %h", read_data, address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'h0, value);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    string       folder;
    logic [31:0] value;
    int          polls;

    rst_n   = 1'b0;
    hresetn = 1'b0;
    hsel    = 1'b0;
    haddr   = 12'h0;
    htrans  = 2'b00;
    hwrite  = 1'b0;
    hsize   = 3'd2;
    hwdata  = 32'h0;

    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload/";
    load_case(folder);

    // both resets, released on their own clocks
    repeat (ResetCycles)
      @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;

    // identity, configuration 0 and commit
    read_register(RegId, value);
    if (value !== IdValue)
      fail($sformatf("ID read %h, expected %h", value, IdValue));
    write_register(RegLambda, config_lines[0]);
    write_register(RegListSize, config_lines[1]);
    for (int size_code = 0; size_code < 4; size_code++)
      for (int kind = 0; kind < 7; kind++)
        write_register(RegBits + 12'(4 * (8 * size_code + kind)), config_lines[2 + 7 * size_code + kind]);
    write_register(RegControl, 32'h1);
    polls = 0;
    do begin
      read_register(RegStatus, value);
      if (++polls > 200)
        fail("commit handshake never closed");
    end while (value[0] !== 1'b0);

    // one CTU through both streams
    @(negedge clk);
    motion_limit = MotionBeats;
    pixel_limit  = PixelBeats;
    while (result_index < result_count)
      @(negedge clk);
    repeat (200)
      @(negedge clk);

    read_register(RegStatus, value);
    if (value[31:16] !== 16'd1)
      fail($sformatf("STATUS read %h, expected one completed CTU", value));
    if (mismatches > 0)
      fail($sformatf("%0d of %0d result beats differ from the case", mismatches, result_count));

    $display("XCHECK samples %0d clk, %0d hclk, %0d result beats", clk_samples, hclk_samples, result_index);
    report_unknowns();
    for (int port = 0; port < PortCount; port++)
      if (unknown_samples[port] > 0)
        failed = 1'b1;
    if (failed)
      $display("XCHECK FAIL unknown values on outputs after reset");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
