// ============================================================================
// config_crossing.sv  Configuration and status between hclk and clk
// ============================================================================

module config_crossing (
  input  logic             hclk,
  input  logic             fabric_reset,
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  ame_pkg::config_t shadow_config,
  input  logic             commit_write,
  output logic             handshake_open,
  output logic             core_in_reset_sync,
  output ame_pkg::status_t status_sync,
  input  logic             ctu_boundary,
  input  logic             ctu_done,
  input  logic [7:0]       ctu_done_x,
  input  logic [7:0]       ctu_done_y,
  output ame_pkg::config_t active_config
);

  // --------------------------------------------------------------------------
  // Commit, hclk side
  // --------------------------------------------------------------------------

  ame_pkg::config_t commit_config;
  logic             commit_clk;
  logic             commit_request;
  logic             acknowledge;
  logic             acknowledge_sync;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_commit_gate (
    .clk         (hclk),
    .enable      (commit_write),
    .reset       (fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_config <= shadow_config;
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end else if (acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .reset    (fabric_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign handshake_open = commit_request | acknowledge_sync;

  // --------------------------------------------------------------------------
  // Commit, clk side
  // --------------------------------------------------------------------------

  ame_pkg::config_t staging_config;
  logic             request_sync;
  logic             staging_load;
  logic             staging_clk;
  logic             staging_pending;
  logic             active_load;
  logic             active_clk;

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (commit_request),
    .data_out (request_sync)
  );

  // commit_config is stable while the request is high
  assign staging_load = request_sync & !acknowledge & !core_reset;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_config <= commit_config;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge     <= 1'b0;
      staging_pending <= 1'b0;
    end else begin
      if (staging_load) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (staging_load) begin
        staging_pending <= 1'b1;
      end else if (ctu_boundary) begin
        staging_pending <= 1'b0;
      end
    end
  end

  // A pending commit is applied at the next CTU boundary, or at once when the
  // core enters reset, because no CTU is in flight then and a delivered commit
  // must not be lost.
  assign active_load = staging_pending & (ctu_boundary | core_reset);

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_config <= staging_config;
  end

  // --------------------------------------------------------------------------
  // Status, clk side
  // --------------------------------------------------------------------------

  logic             progress_clk;
  logic [15:0]      ctu_count;
  logic [7:0]       last_ctu_x;
  logic [7:0]       last_ctu_y;
  logic             status_dirty;
  logic             status_request;
  logic             status_acknowledge;
  logic             status_acknowledge_sync;
  logic             hold_load;
  logic             hold_clk;
  ame_pkg::status_t status_hold;

  clock_gate #(
    .OPEN_IN_RESET (1'b1)
  ) u_progress_gate (
    .clk         (clk),
    .enable      (ctu_done),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (core_reset) begin
      ctu_count  <= '0;
      last_ctu_x <= '0;
      last_ctu_y <= '0;
    end else begin
      ctu_count  <= ctu_count + 16'd1;
      last_ctu_x <= ctu_done_x;
      last_ctu_y <= ctu_done_y;
    end
  end

  // Reset leaves the status dirty, so the cleared count is sent after a core reset.
  assign hold_load = status_dirty & !status_request & !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_dirty   <= 1'b1;
      status_request <= 1'b0;
    end else begin
      if (ctu_done) begin
        status_dirty <= 1'b1;
      end else if (hold_load) begin
        status_dirty <= 1'b0;
      end
      if (hold_load) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold.ctu_count  <= ctu_count;
    status_hold.last_ctu_x <= last_ctu_x;
    status_hold.last_ctu_y <= last_ctu_y;
  end

  // Reset to 1 so that after a core reset no new status starts before the
  // acknowledge of an earlier one has been seen low.
  bit_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_status_acknowledge_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Status, hclk side
  // --------------------------------------------------------------------------

  logic status_request_sync;
  logic status_load;
  logic status_clk;

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_status_request_sync (
    .clk      (hclk),
    .reset    (fabric_reset),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  // status_hold is stable while the request is high
  assign status_load = status_request_sync & !status_acknowledge;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b1)
  ) u_status_gate (
    .clk         (hclk),
    .enable      (status_load),
    .reset       (fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (fabric_reset) begin
      status_sync <= '0;
    end else begin
      status_sync <= status_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset state
  // --------------------------------------------------------------------------

  bit_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .reset    (fabric_reset),
    .data_in  (core_reset),
    .data_out (core_in_reset_sync)
  );

endmodule
