// ============================================================================
// result_stream.sv  Control point port and decision readout
// ============================================================================

module result_stream
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         result_last,

  output logic         cp_write_enable,
  output logic [5:0]   cp_write_address,
  output logic [255:0] cp_write_data,
  output logic         cp_read_enable,
  output logic [5:0]   cp_read_address,
  input  logic [255:0] cp_read_data,

  input  logic         merge_read_enable,
  input  logic [5:0]   merge_read_index,
  input  logic         decision_write_request,
  output logic         decision_write_grant,
  input  logic [5:0]   decision_write_index,
  input  decision_t    decision_write_data,
  input  logic         fit_write_request,
  output logic         fit_write_grant,
  input  logic [5:0]   fit_write_index,
  input  logic [255:0] fit_write_data,
  output logic [63:0]  entry_pending,

  input  logic         ctu_start,
  input  header_t      header,
  input  cu_t [63:0]   cu_table,
  input  logic [6:0]   cu_count,
  input  logic         left_lost,
  output logic         descriptor_full
);

  // --------------------------------------------------------------------------
  // Port arbiter
  // --------------------------------------------------------------------------

  // Grants are registered, so a request is masked in the cycle after its
  // write, while the requester has not yet seen the grant.
  logic decision_pending;
  logic fit_pending;
  logic do_decision;
  logic do_fit;
  logic port_free;
  logic issue_low;
  logic issue_high;
  logic beat_high;
  logic header_sent;
  logic [5:0] scan_index;
  logic [5:0] entry_index;

  assign decision_pending = decision_write_request & !decision_write_grant;
  assign fit_pending      = fit_write_request & !fit_write_grant;
  assign do_decision      = !merge_read_enable & decision_pending;
  assign do_fit           = !merge_read_enable & !decision_pending & fit_pending;
  assign port_free        = !merge_read_enable & !decision_pending & !fit_pending;

  assign cp_write_enable  = do_decision | do_fit;
  assign cp_write_address = decision_pending ? decision_write_index : fit_write_index;
  assign cp_write_data    = decision_pending ? decision_write_data : fit_write_data;
  assign cp_read_enable   = merge_read_enable | issue_low | issue_high;

  always_comb begin
    if (merge_read_enable) begin
      cp_read_address = merge_read_index;
    end else if (beat_high) begin
      cp_read_address = entry_index;
    end else begin
      cp_read_address = scan_index;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decision_write_grant <= 1'b0;
      fit_write_grant      <= 1'b0;
    end else begin
      decision_write_grant <= do_decision;
      fit_write_grant      <= do_fit;
    end
  end

  // --------------------------------------------------------------------------
  // CTU descriptors
  // --------------------------------------------------------------------------

  logic                  head;
  logic                  tail;
  logic [1:0]            slot_valid;
  logic [1:0]            slot_ready;
  logic [1:0]            slot_push;
  logic [1:0]            slot_fill;
  logic [1:0]            slot_clear;
  logic [1:0]            info_clk;
  logic [1:0]            late_clk;
  logic [1:0]            mask_clk;
  logic [1:0][7:0]       slot_ctu_x;
  logic [1:0][7:0]       slot_ctu_y;
  logic [1:0][15:0]      slot_seq;
  logic [1:0][6:0]       slot_count;
  logic [1:0]            slot_left_lost;
  logic [1:0][63:0]      slot_mask;

  logic                  fill_pending;
  logic                  fill_slot;
  logic [63:0]           present_mask;
  logic [7:0][3:0]       group_count;
  logic [7:0][3:0]       partial_count;
  logic [6:0]            present_count;
  logic                  partial_clk;
  logic                  pop;

  // present CUs of the tree, counted in groups of eight at the start
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      present_mask[k] = cu_table[k].present & (7'(k) < cu_count);
    end
    for (int g = 0; g < 8; g++) begin
      group_count[g] = (4'(present_mask[8 * g])     + 4'(present_mask[8 * g + 1]))
                     + (4'(present_mask[8 * g + 2]) + 4'(present_mask[8 * g + 3]))
                     + (4'(present_mask[8 * g + 4]) + 4'(present_mask[8 * g + 5]))
                     + (4'(present_mask[8 * g + 6]) + 4'(present_mask[8 * g + 7]));
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_partial_gate (
    .clk         (clk),
    .enable      (ctu_start),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_count <= group_count;
  end

  assign present_count = ((7'(partial_count[0]) + 7'(partial_count[1]))
                        + (7'(partial_count[2]) + 7'(partial_count[3])))
                       + ((7'(partial_count[4]) + 7'(partial_count[5]))
                        + (7'(partial_count[6]) + 7'(partial_count[7])));

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_push[s]  = ctu_start & (tail == s[0]);
    assign slot_fill[s]  = fill_pending & (fill_slot == s[0]);
    assign slot_clear[s] = issue_low & (head == s[0]);

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_info_gate (
      .clk         (clk),
      .enable      (slot_push[s]),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (info_clk[s])
    );

    logic [7:0]  ctu_x;
    logic [7:0]  ctu_y;
    logic [15:0] seq;
    logic [6:0]  count;
    logic        lost;
    logic [63:0] mask;

    always_ff @(posedge info_clk[s]) begin
      ctu_x <= header.ctu_x;
      ctu_y <= header.ctu_y;
      seq   <= header.seq;
    end

    // left_lost is valid from the cycle after ctu_start
    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_late_gate (
      .clk         (clk),
      .enable      (slot_fill[s]),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (late_clk[s])
    );

    always_ff @(posedge late_clk[s]) begin
      count <= present_count;
      lost  <= left_lost;
    end

    // The gate opens while the slot's entries may be issued and the clear
    // selects on the data side, because issue_low is too deep for an enable.
    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_mask_gate (
      .clk         (clk),
      .enable      (slot_push[s] | (head == s[0] & slot_ready[s] & header_sent & !beat_high)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (mask_clk[s])
    );

    always_ff @(posedge mask_clk[s]) begin
      if (slot_push[s]) begin
        mask <= present_mask;
      end else if (slot_clear[s]) begin
        mask <= mask & ~(64'd1 << scan_index);
      end
    end

    assign slot_ctu_x[s]     = ctu_x;
    assign slot_ctu_y[s]     = ctu_y;
    assign slot_seq[s]       = seq;
    assign slot_count[s]     = count;
    assign slot_left_lost[s] = lost;
    assign slot_mask[s]      = mask;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_valid[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
      end else if (slot_push[s]) begin
        slot_valid[s] <= 1'b1;
        slot_ready[s] <= 1'b0;
      end else if (pop & (head == s[0])) begin
        slot_valid[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
      end else if (slot_fill[s]) begin
        slot_ready[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head         <= 1'b0;
      tail         <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      head         <= head ^ pop;
      tail         <= tail ^ ctu_start;
      fill_pending <= ctu_start;
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      fill_slot <= tail;
    end
  end

  assign descriptor_full = slot_valid[0] & slot_valid[1];

  // --------------------------------------------------------------------------
  // Beat issue
  // --------------------------------------------------------------------------

  // The lowest remaining CU of the head is found one cycle ahead. A CU leaves
  // the mask when its first beat is read, two cycles before the next lookup.
  logic [63:0]  head_mask;
  logic [5:0]   lowest_present;
  logic [6:0]   entries_left;
  logic         head_open;
  logic         space;
  logic         issue_header;
  logic         return_valid;
  logic         return_header;
  logic         return_high;
  logic         return_last;
  logic [5:0]   return_index;
  logic [2:0]   queue_valid;

  assign head_mask = slot_mask[head];
  assign head_open = slot_valid[head] & slot_ready[head];

  always_comb begin
    lowest_present = 6'd0;
    for (int k = 63; k >= 0; k--) begin
      if (head_mask[k]) begin
        lowest_present = 6'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_index <= lowest_present;
  end

  // every issued beat has a queue place when it returns
  assign space = !queue_valid[2] & !(queue_valid[1] & return_valid);

  assign issue_header = head_open & !header_sent & space;
  assign issue_low    = head_open & header_sent & !beat_high & (entries_left != 7'd0)
                      & entry_pending[scan_index] & port_free & space;
  assign issue_high   = beat_high & port_free & space;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_sent <= 1'b0;
      beat_high   <= 1'b0;
    end else begin
      if (issue_header) begin
        header_sent <= 1'b1;
      end else if (pop) begin
        header_sent <= 1'b0;
      end
      beat_high <= issue_low | (beat_high & !issue_high);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      entries_left <= slot_count[head];
    end else if (issue_high) begin
      entries_left <= entries_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_low) begin
      entry_index <= scan_index;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic [127:0] header_beat;
  logic [127:0] return_beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= issue_header | issue_low | issue_high;
    end
  end

  always_ff @(posedge clk) begin
    return_header <= issue_header;
    return_high   <= issue_high;
    return_last   <= issue_header ? (slot_count[head] == 7'd0) : (issue_high & (entries_left == 7'd1));
    return_index  <= entry_index;
  end

  // the descriptor is released when its final beat returns
  assign pop = return_valid & return_last;

  always_comb begin
    header_beat          = '0;
    header_beat[7:0]     = slot_ctu_x[head];
    header_beat[15:8]    = slot_ctu_y[head];
    header_beat[31:16]   = slot_seq[head];
    header_beat[38:32]   = slot_count[head];
    header_beat[39]      = slot_left_lost[head];
  end

  always_comb begin
    if (return_header) begin
      return_beat = header_beat;
    end else if (return_high) begin
      return_beat = cp_read_data[255:128];
    end else begin
      return_beat = cp_read_data[127:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // Entry 0 drives the result port and entries 1 and 2 hold beats whose read
  // returned during a stall.
  logic                 queue_pop;
  logic [2:0]           queue_keep;
  logic [2:0]           queue_load;
  logic [2:0]           queue_shift;
  logic [2:0][127:0]    queue_data;
  logic [2:0]           queue_last;
  logic [2:0]           queue_high;
  logic [2:0][5:0]      queue_index;

  assign queue_pop = result_valid & result_ready;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (i < 2) begin
        queue_keep[i]  = queue_pop ? queue_valid[i + 1] : queue_valid[i];
        queue_shift[i] = queue_pop & queue_valid[i + 1];
      end else begin
        queue_keep[i]  = !queue_pop & queue_valid[i];
        queue_shift[i] = 1'b0;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (i == 0) begin
        queue_load[i] = return_valid & !queue_keep[i];
      end else begin
        queue_load[i] = return_valid & !queue_keep[i] & queue_keep[i - 1];
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic [127:0] data;
    logic         last;
    logic         high;
    logic [5:0]   index;

    // The queue is packed, so an entry that loads takes its neighbour above
    // when that one is valid and the returning beat otherwise. The select is a
    // flop and result_ready reaches only the load enables. Those are data
    // enables, not clock gates, since a gate would need result_ready one gate
    // latency earlier than the port budget leaves.
    if (i < 2) begin : g_shift
      always_ff @(posedge clk) begin
        if (queue_shift[i] | queue_load[i]) begin
          if (queue_valid[i + 1]) begin
            data  <= queue_data[i + 1];
            last  <= queue_last[i + 1];
            high  <= queue_high[i + 1];
            index <= queue_index[i + 1];
          end else begin
            data  <= return_beat;
            last  <= return_last;
            high  <= return_high;
            index <= return_index;
          end
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (queue_load[i]) begin
          data  <= return_beat;
          last  <= return_last;
          high  <= return_high;
          index <= return_index;
        end
      end
    end

    assign queue_data[i]  = data;
    assign queue_last[i]  = last;
    assign queue_high[i]  = high;
    assign queue_index[i] = index;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_keep | queue_load;
    end
  end

  // Valid drops with core_reset itself, since the queue clears one edge later.
  // The queue's last bits have no reset, so last is qualified by valid.
  assign result_valid = queue_valid[0] & !core_reset;
  assign result_data  = queue_data[0];
  assign result_last  = queue_valid[0] & queue_last[0];

  // --------------------------------------------------------------------------
  // Pending entries
  // --------------------------------------------------------------------------

  // An entry stays pending until its second beat is taken on the result port.
  logic        entry_sent;
  logic        pending_enable;

  assign entry_sent     = queue_pop & queue_high[0];
  assign pending_enable = do_decision | entry_sent;

  // pending_enable comes from result_ready: a data enable (see the queue)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_pending <= '0;
    end else if (pending_enable) begin
      entry_pending <= (entry_pending & ~({63'd0, entry_sent} << queue_index[0]))
                     | ({63'd0, do_decision} << decision_write_index);
    end
  end

endmodule
