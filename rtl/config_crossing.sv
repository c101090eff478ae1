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
  logic             commit_pending;
  logic             commit_request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             fabric_flush;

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

  // a commit written during the fabric reset flush waits for its end
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      if (commit_write && fabric_flush) begin
        commit_pending <= 1'b1;
      end else if (!fabric_flush) begin
        commit_pending <= 1'b0;
      end
      if ((commit_write || commit_pending) && !fabric_flush) begin
        commit_request <= 1'b1;
      end else if (acknowledge_sync) begin
        commit_request <= 1'b0;
      end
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

  assign handshake_open = commit_pending | commit_request | acknowledge_sync;

  // --------------------------------------------------------------------------
  // Commit, clk side
  // --------------------------------------------------------------------------

  ame_pkg::config_t staging_config;
  logic             request_sync;
  logic             request_seen;
  logic             core_flush;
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

  assign request_seen = request_sync & !core_flush;

  // commit_config is stable while the request is high
  assign staging_load = request_seen & !acknowledge & !core_reset;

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
      end else if (!request_seen) begin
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
  assign hold_load = status_dirty & !status_request & !status_acknowledge_sync & !core_flush;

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
  assign status_load = status_request_sync & !status_acknowledge & !fabric_flush;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync & !fabric_flush;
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
  // Core reset flush
  // --------------------------------------------------------------------------

  // A reset aborts a handshake whose request or acknowledge may still be in
  // the other domain's synchronizer, where it can load a register or give an
  // acknowledge a few edges later. So after its reset a side sends a flag to
  // the other side and back, and starts no transfer until the echo has fallen.

  logic core_flush_flag;
  logic core_flush_echo;
  logic core_flush_echo_sync;

  // a reset during the flush raises no new flag until the echo is low
  always_ff @(posedge clk) begin
    if (core_flush_echo_sync) begin
      core_flush_flag <= 1'b0;
    end else if (core_reset) begin
      core_flush_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_flush <= 1'b1;
    end else if (!core_flush_flag && !core_flush_echo_sync && !status_acknowledge_sync) begin
      core_flush <= 1'b0;
    end
  end

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_flush_sync (
    .clk      (hclk),
    .reset    (fabric_reset),
    .data_in  (core_flush_flag),
    .data_out (core_flush_echo)
  );

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_flush_echo_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (core_flush_echo),
    .data_out (core_flush_echo_sync)
  );

  // --------------------------------------------------------------------------
  // Fabric reset flush
  // --------------------------------------------------------------------------

  logic fabric_flush_flag;
  logic fabric_flush_echo;
  logic fabric_flush_echo_sync;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      fabric_flush_flag <= 1'b1;
      fabric_flush      <= 1'b1;
    end else begin
      if (fabric_flush_echo_sync) begin
        fabric_flush_flag <= 1'b0;
      end
      if (!fabric_flush_flag && !fabric_flush_echo_sync && !acknowledge_sync) begin
        fabric_flush <= 1'b0;
      end
    end
  end

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_fabric_flush_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (fabric_flush_flag),
    .data_out (fabric_flush_echo)
  );

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_fabric_flush_echo_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (fabric_flush_echo),
    .data_out (fabric_flush_echo_sync)
  );

  // --------------------------------------------------------------------------
  // Core reset state
  // --------------------------------------------------------------------------

  bit_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (hclk),
    .reset    (fabric_reset),
    .data_in  (core_reset),
    .data_out (core_in_reset_sync)
  );

endmodule
