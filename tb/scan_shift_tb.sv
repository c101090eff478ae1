// =============================================================================
// scan_shift_tb.sv       Scan shift through every chain of the ame netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ===========================================================================
  // Chains and shift timing
  // ===========================================================================

  localparam int  Chains      = 16;
  localparam int  PatternBits = 512;
  localparam int  MaxWindow   = 16384;
  localparam real HalfPeriod  = 5.0;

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

  // shift mode, with every functional input quiet
  assign scan_en      = 1'b1;
  assign scan_mode    = 1'b1;
  assign rst_n        = 1'b1;
  assign hresetn      = 1'b1;
  assign motion_valid = 1'b0;
  assign motion_data  = '0;
  assign motion_first = 1'b0;
  assign motion_last  = 1'b0;
  assign pixel_valid  = 1'b0;
  assign pixel_data   = '0;
  assign pixel_first  = 1'b0;
  assign pixel_last   = 1'b0;
  assign result_ready = 1'b0;
  assign hsel         = 1'b0;
  assign haddr        = '0;
  assign htrans       = '0;
  assign hwrite       = 1'b0;
  assign hsize        = '0;
  assign hwdata       = '0;
  assign hready       = 1'b1;

  // Both clocks shift together, as a tester drives them in shift mode
  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    forever begin
      #(HalfPeriod);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // ===========================================================================
  // Expected chains
  // ===========================================================================

  // One line a chain from the database trace: 2 x length + inversion parity
  logic [31:0] traced [Chains];
  int          window;

  task automatic load_chains();
    string path;
    int    longest;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains= file given");
    for (int chain = 0; chain < Chains; chain++)
      traced[chain] = '1;
    $readmemh(path, traced);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (traced[chain] == '1 || traced[chain][31:1] == 0)
        $fatal(1, "SCAN FAIL chain %0d has no traced length in %s", chain, path);
      longest = longest > int'(traced[chain][31:1]) ? longest : int'(traced[chain][31:1]);
    end
    window = 2 * longest + 64;
    if (window + PatternBits > MaxWindow)
      $fatal(1, "SCAN FAIL longest chain %0d exceeds the bench window", longest);
  endtask

  // ===========================================================================
  // Patterns
  // ===========================================================================

  logic [Chains-1:0] sent [MaxWindow];
  logic [Chains-1:0] seen [MaxWindow];
  logic [31:0]       state [Chains];

  // xorshift32 from a seed of its own for each chain, so that two chains
  // swapped or merged show as a mismatch
  function automatic logic next_bit(input int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  int   found_length [Chains];
  logic found_parity [Chains];
  int   failures = 0;
  int   errors;

  initial begin
    load_chains();
    for (int chain = 0; chain < Chains; chain++)
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);

    // flush every chain with zeros
    scan_in = '0;
    repeat (window)
      @(negedge clk);

    // a one, then the pattern; sampled before each new bit is driven
    for (int cycle = 0; cycle < window + PatternBits; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < Chains; chain++)
        sent[cycle][chain] = cycle == 0 ? 1'b1 : cycle < PatternBits ? next_bit(chain) : 1'b0;
      scan_in = sent[cycle];
      @(negedge clk);
    end

    // length from the first change at the output, then the pattern behind it
    for (int chain = 0; chain < Chains; chain++) begin
      found_parity[chain] = seen[0][chain];
      found_length[chain] = -1;
      for (int cycle = 1; cycle < window && found_length[chain] < 0; cycle++)
        if (seen[cycle][chain] != found_parity[chain])
          found_length[chain] = cycle;

      if (found_length[chain] < 0) begin
        $display("FAIL chain %2d: the leading one never came out in %0d cycles", chain, window);
        failures++;
        continue;
      end

      errors = 0;
      for (int bit_index = 0; bit_index < PatternBits; bit_index++)
        if ((seen[found_length[chain] + bit_index][chain] ^ found_parity[chain]) != sent[bit_index][chain])
          errors++;

      $display("chain %2d  %5d flops  parity %0d  %4d of %0d pattern bits wrong", chain,
               found_length[chain], found_parity[chain], errors, PatternBits);
      if (found_length[chain] != int'(traced[chain][31:1])) begin
        $display("FAIL chain %2d: %0d flops shift, the database traces %0d", chain, found_length[chain],
                 traced[chain][31:1]);
        failures++;
      end
      if (found_parity[chain] != traced[chain][0]) begin
        $display("FAIL chain %2d: inversion parity %0d, the database traces %0d", chain,
                 found_parity[chain], traced[chain][0]);
        failures++;
      end
      if (errors > 0) begin
        $display("FAIL chain %2d: %0d pattern bits wrong", chain, errors);
        failures++;
      end
    end

    if (failures > 0)
      $display("SCAN FAIL %0d problems", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
