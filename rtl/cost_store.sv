// ============================================================================
// cost_store.sv  Slot sums, list-0 store, rate and final cost
// ============================================================================

module cost_store
  import ame_pkg::*;
#(
  parameter int CAND_SLOTS = 6
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  config_t     active_config,
  input  token_t      sad_token,
  input  logic [11:0] sad,
  output score_t      score
);

  localparam int         SUM_BITS  = 21;
  localparam int         ROW_BITS  = CAND_SLOTS * SUM_BITS + 1;
  localparam logic [2:0] LAST_SLOT = 3'(CAND_SLOTS - 1);

  logic slot_first;

  assign slot_first = sad_token.valid & sad_token.first;

  // --------------------------------------------------------------------------
  // Rate, formed while the slot's subblocks run
  // --------------------------------------------------------------------------

  logic        rate_select;
  logic        rate_rows;
  logic        rate_split;
  logic [2:0]  kind_index;
  logic [15:0] bits_value;
  logic [15:0] lambda_value;
  logic [23:0] low_sum_row;
  logic [23:0] low_carry_row;
  logic [23:0] high_sum_row;
  logic [23:0] high_carry_row;
  logic [23:0] low_sum_register;
  logic [23:0] low_carry_register;
  logic [23:0] high_sum_register;
  logic [23:0] high_carry_register;
  logic [23:0] rate;
  logic        select_clk;
  logic        rows_clk;
  logic        split_clk;
  logic        rate_clk;

  always_comb begin
    case (sad_token.kind)
      KIND_HEVC: kind_index = 3'd0;
      KIND_FIT:  kind_index = 3'd1;
      default:   kind_index = sad_token.merge_index <= 3'd4 ? sad_token.merge_index + 3'd2 : 3'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rate_select <= 1'b0;
      rate_rows   <= 1'b0;
      rate_split  <= 1'b0;
    end else begin
      rate_select <= slot_first & sad_token.pass;
      rate_rows   <= rate_select;
      rate_split  <= rate_rows;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_select_gate (
    .clk         (clk),
    .enable      (slot_first & sad_token.pass),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    bits_value   <= active_config.bits[sad_token.size_code][kind_index];
    lambda_value <= active_config.lambda;
  end

  // Both multipliers stop at their reduced rows. The carry-propagate adds of
  // the two products and of the rate are merged into one split add below.
  dadda_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .A_SIGNED (1'b0)
  ) u_low_multiplier (
    .a          (lambda_value),
    .b          (bits_value[7:0]),
    .product    (),
    .sum_row    (low_sum_row),
    .carry_row  (low_carry_row)
  );

  dadda_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .A_SIGNED (1'b0)
  ) u_high_multiplier (
    .a          (lambda_value),
    .b          (bits_value[15:8]),
    .product    (),
    .sum_row    (high_sum_row),
    .carry_row  (high_carry_row)
  );

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_rows_gate (
    .clk         (clk),
    .enable      (rate_select),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    low_sum_register    <= low_sum_row;
    low_carry_register  <= low_carry_row;
    high_sum_register   <= high_sum_row;
    high_carry_register <= high_carry_row;
  end

  // (lambda b + 128) >> 8 is added from the four rows, with the rounding bit
  // in the empty low byte of the last row. A row pair never exceeds its 24
  // columns, because an unsigned 16 x 8 product fits them.
  logic [31:0] rate_row_a;
  logic [31:0] rate_row_b;
  logic [31:0] rate_row_c;
  logic [31:0] rate_row_d;
  logic [31:0] first_sum;
  logic [31:0] first_carry;
  logic [31:0] rate_sum;
  logic [31:0] rate_carry;
  logic [16:0] rate_low;
  logic [7:0]  rate_low_register;
  logic        rate_low_carry;
  logic [15:0] rate_sum_high;
  logic [15:0] rate_carry_high;

  assign rate_row_a  = {8'd0, low_sum_register};
  assign rate_row_b  = {8'd0, low_carry_register};
  assign rate_row_c  = {high_sum_register, 8'd0};
  assign rate_row_d  = {high_carry_register, 8'h80};
  assign first_sum   = rate_row_a ^ rate_row_b ^ rate_row_c;
  assign first_carry = {(rate_row_a[30:0] & rate_row_b[30:0]) | (rate_row_a[30:0] & rate_row_c[30:0])
                        | (rate_row_b[30:0] & rate_row_c[30:0]), 1'b0};
  assign rate_sum    = first_sum ^ first_carry ^ rate_row_d;
  assign rate_carry  = {(first_sum[30:0] & first_carry[30:0]) | (first_sum[30:0] & rate_row_d[30:0])
                        | (first_carry[30:0] & rate_row_d[30:0]), 1'b0};
  assign rate_low    = {1'b0, rate_sum[15:0]} + {1'b0, rate_carry[15:0]};

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_split_gate (
    .clk         (clk),
    .enable      (rate_rows),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    rate_low_register <= rate_low[15:8];
    rate_low_carry    <= rate_low[16];
    rate_sum_high     <= rate_sum[31:16];
    rate_carry_high   <= rate_carry[31:16];
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_rate_gate (
    .clk         (clk),
    .enable      (rate_split),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= {rate_sum_high + rate_carry_high + {15'd0, rate_low_carry}, rate_low_register};
  end

  // --------------------------------------------------------------------------
  // Stored list-0 sum, read while the slot's subblocks run
  // --------------------------------------------------------------------------

  logic [63:0][ROW_BITS-1:0]      store;
  logic [ROW_BITS-1:0]            read_row;
  logic [2:0]                     read_slot;
  logic                           read_pending;
  logic [SUM_BITS-1:0]            stored_sum;
  logic                           stored_mismatch;
  logic                           read_clk;
  logic                           stored_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= slot_first & sad_token.pass;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_read_gate (
    .clk         (clk),
    .enable      (slot_first & sad_token.pass),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row  <= store[sad_token.cu_index];
    read_slot <= sad_token.slot;
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_stored_gate (
    .clk         (clk),
    .enable      (read_pending),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  // row layout: mismatch flag on top, slot s at bits 21 s
  always_ff @(posedge stored_clk) begin
    stored_sum      <= read_row[SUM_BITS * read_slot +: SUM_BITS];
    stored_mismatch <= read_row[ROW_BITS-1];
  end

  // --------------------------------------------------------------------------
  // Stage K: slot sum
  // --------------------------------------------------------------------------

  localparam int LOW_BITS = 13;

  // The sum is kept as a low part, its carry and a high part that takes the
  // carry one cycle later, so that the loop holds a 13-bit add only. A
  // weighted SAD is below 2^13, which makes one carry a cycle enough.
  token_t                       sum_token;
  logic [LOW_BITS-1:0]          sum_low;
  logic                         sum_carry;
  logic [SUM_BITS-LOW_BITS-1:0] sum_high;
  logic [SUM_BITS-1:0]          sum;
  logic [LOW_BITS:0]            low_next;
  logic [12:0]                  weighted;
  logic                         mismatch;
  logic                         sum_clk;

  always_comb begin
    if (!sad_token.active) begin
      weighted = 13'd0;
    end else if (sad_token.weight == 2'd2) begin
      weighted = {sad, 1'b0};
    end else begin
      weighted = {1'b0, sad};
    end
  end

  always_ff @(posedge clk) begin
    sum_token <= sad_token;
    if (core_reset) begin
      sum_token.valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_sum_gate (
    .clk         (clk),
    .enable      (sad_token.valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  assign low_next = {1'b0, sum_low} + {1'b0, weighted};

  always_ff @(posedge sum_clk) begin
    if (sad_token.first) begin
      sum_low   <= weighted;
      sum_carry <= 1'b0;
      sum_high  <= '0;
      mismatch  <= sad_token.ref_mismatch;
    end else begin
      sum_low   <= low_next[LOW_BITS-1:0];
      sum_carry <= low_next[LOW_BITS];
      sum_high  <= sum_high + (SUM_BITS-LOW_BITS)'(sum_carry);
      mismatch  <= mismatch | sad_token.ref_mismatch;
    end
  end

  assign sum = {sum_high + (SUM_BITS-LOW_BITS)'(sum_carry), sum_low};

  // --------------------------------------------------------------------------
  // Pass 0: row assembly and store write
  // --------------------------------------------------------------------------

  // Every slot sum shifts into a staging bank and the CU's row is written
  // from it in the cycle after the last slot, so every row is written once and
  // the fanout to the rows stays off the sum loop.
  logic                                slot_done;
  logic                                row_write;
  logic [5:0]                          row_index;
  logic [CAND_SLOTS-1:0][SUM_BITS-1:0] staging;
  logic                                staging_mismatch;
  logic [ROW_BITS-1:0]                 row_data;
  logic                                staging_clk;

  assign slot_done = sum_token.valid & sum_token.last & !sum_token.pass;
  assign row_data  = {staging_mismatch, staging};

  always_ff @(posedge clk) begin
    row_write <= slot_done & (sum_token.slot == LAST_SLOT);
    row_index <= sum_token.cu_index;
    if (core_reset) begin
      row_write <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_staging_gate (
    .clk         (clk),
    .enable      (slot_done),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {sum, staging[CAND_SLOTS-1:1]};
    if (sum_token.slot == 3'd0) begin
      staging_mismatch <= mismatch;
    end
  end

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic row_clk;

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_row_gate (
      .clk         (clk),
      .enable      (row_write & (row_index == 6'(row))),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [ROW_BITS-1:0] row_value;

    always_ff @(posedge row_clk) begin
      row_value <= row_data;
    end

    assign store[row] = row_value;
  end

  // --------------------------------------------------------------------------
  // Stage L: mean of both passes
  // --------------------------------------------------------------------------

  // 2 (D + rate) = stored sum + sum + 1 + 2 rate, in carry-save form, of
  // which stage L adds the low 13 bits and stage Q the rest.
  logic                mean_valid;
  logic [5:0]          mean_cu_index;
  logic [2:0]          mean_slot;
  logic                mean_cand_valid;
  logic [1:0]          mean_kind;
  logic [2:0]          mean_merge_index;
  logic                mean_mismatch;
  logic                mean_clk;
  logic [25:0]         mean_row_a;
  logic [25:0]         mean_row_b;
  logic [25:0]         mean_row_c;
  logic [25:0]         mean_sum;
  logic [25:0]         mean_carry;
  logic [LOW_BITS:0]   mean_low;
  logic [LOW_BITS-1:0] total_low;
  logic                total_low_carry;
  logic [25:LOW_BITS]  total_sum_high;
  logic [25:LOW_BITS]  total_carry_high;

  assign mean_row_a = {5'd0, stored_sum};
  assign mean_row_b = {5'd0, sum};
  assign mean_row_c = {1'b0, rate, 1'b1};
  assign mean_sum   = mean_row_a ^ mean_row_b ^ mean_row_c;
  assign mean_carry = {(mean_row_a[24:0] & mean_row_b[24:0]) | (mean_row_a[24:0] & mean_row_c[24:0])
                       | (mean_row_b[24:0] & mean_row_c[24:0]), 1'b0};
  assign mean_low   = {1'b0, mean_sum[LOW_BITS-1:0]} + {1'b0, mean_carry[LOW_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= sum_token.valid & sum_token.last & sum_token.pass;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_mean_gate (
    .clk         (clk),
    .enable      (sum_token.valid & sum_token.last & sum_token.pass),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_cu_index    <= sum_token.cu_index;
    mean_slot        <= sum_token.slot;
    mean_cand_valid  <= sum_token.cand_valid;
    mean_kind        <= sum_token.kind;
    mean_merge_index <= sum_token.merge_index;
    total_low        <= mean_low[LOW_BITS-1:0];
    total_low_carry  <= mean_low[LOW_BITS];
    total_sum_high   <= mean_sum[25:LOW_BITS];
    total_carry_high <= mean_carry[25:LOW_BITS];
    mean_mismatch    <= (sum_token.slot == 3'd0) & (mismatch | stored_mismatch);
  end

  // --------------------------------------------------------------------------
  // Stage Q: high half and saturation
  // --------------------------------------------------------------------------

  logic [25:LOW_BITS] total_high;
  logic [24:0]        total;

  assign total_high = total_sum_high + total_carry_high + (26-LOW_BITS)'(total_low_carry);
  assign total      = {total_high, total_low[LOW_BITS-1:1]};

  always_ff @(posedge clk) begin
    score.valid        <= mean_valid;
    score.cu_index     <= mean_cu_index;
    score.slot         <= mean_slot;
    score.last_slot    <= mean_slot == LAST_SLOT;
    score.cand_valid   <= mean_cand_valid;
    score.kind         <= mean_kind;
    score.merge_index  <= mean_merge_index;
    score.ref_mismatch <= mean_mismatch;
    score.cost         <= total[24] ? 24'hFFFFFF : total[23:0];
    if (core_reset) begin
      score.valid <= 1'b0;
    end
  end

endmodule
