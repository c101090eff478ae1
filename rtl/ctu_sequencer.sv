// ============================================================================
// ctu_sequencer.sv  CTU schedule, stream alignment and token issue
// ============================================================================

module ctu_sequencer
  import ame_pkg::*;
#(
  parameter int CAND_SLOTS = 6
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,

  output logic            motion_start_header,
  output logic            motion_accept_body,
  output logic            motion_discard,
  input  logic            motion_header_valid,
  input  header_t         header,
  input  logic            motion_body_done,
  input  logic            fit_done,

  output logic            pixel_start_header,
  output logic            pixel_accept_body,
  output logic            pixel_accept_part1,
  output logic            pixel_discard,
  input  logic            pixel_header_valid,
  input  logic [15:0]     pixel_seq,
  input  logic            pixel_body_done,
  input  logic            pixel_part1_done,

  input  cu_t [63:0]      cu_table,
  input  logic [6:0]      cu_count,

  output logic            list_build,
  output logic [5:0]      list_build_cu,
  input  logic            list_built,
  output logic            list_advance,

  output logic            slot0_read_enable,
  output logic [7:0]      slot0_read_address,
  output token_t          issue_token,

  input  logic            descriptor_full,
  input  logic            ctu_decided,
  output logic            ctu_start,
  output logic            ctu_done
);

  localparam logic [2:0] LAST_SLOT = 3'(CAND_SLOTS - 1);

  // The bank read of the last pass-0 token is at the SRAM pins three cycles
  // after its issue. The part-1 pulse waits so that the earliest write, one
  // cycle after the pulse, comes later, with one cycle to spare.
  localparam logic [2:0] DRAIN_CYCLES = 3'd3;

  typedef enum logic [2:0] {
    STATE_HEADERS,
    STATE_LOAD,
    STATE_BUILD,
    STATE_PASS,
    STATE_DRAIN,
    STATE_PART1,
    STATE_DECIDE,
    STATE_NEXT
  } state_t;

  state_t     state;
  logic       pass;
  logic       motion_seen_low;
  logic       pixel_seen_low;
  logic       decided_seen;
  logic [2:0] drain_count;

  // --------------------------------------------------------------------------
  // Picture limits and sequence compare
  // --------------------------------------------------------------------------

  logic signed [16:0] width_left;
  logic signed [16:0] height_left;
  logic [6:0]         limit_x;
  logic [6:0]         limit_y;
  logic [5:0]         last_cu;
  logic [15:0]        seq_distance;
  logic               seq_equal;
  logic               seq_pixel_behind;
  logic               headers_compared;
  logic               motion_held;
  logic               pixel_held;

  assign width_left  = $signed({1'b0, header.pic_width}) - $signed({3'b000, header.ctu_x, 6'b000000});
  assign height_left = $signed({1'b0, header.pic_height}) - $signed({3'b000, header.ctu_y, 6'b000000});

  // header and cu_count are stable through the passes
  always_ff @(posedge clk) begin
    if (width_left <= 0) begin
      limit_x <= 7'd0;
    end else if (width_left >= 64) begin
      limit_x <= 7'd64;
    end else begin
      limit_x <= width_left[6:0];
    end
    if (height_left <= 0) begin
      limit_y <= 7'd0;
    end else if (height_left >= 64) begin
      limit_y <= 7'd64;
    end else begin
      limit_y <= height_left[6:0];
    end
    last_cu <= 6'(cu_count - 7'd1);
  end

  assign seq_distance = header.seq - pixel_seq;

  // A header counts only once its valid has been seen low after the last
  // start or discard, so a level left over from the previous header is ignored.
  assign motion_held = motion_header_valid & motion_seen_low;
  assign pixel_held  = pixel_header_valid & pixel_seen_low;

  // The sequence compare is registered, which keeps the 16-bit subtract off
  // the schedule flops. Both numbers are stable while both headers are held,
  // so the registered result is used from the second held cycle on.
  always_ff @(posedge clk) begin
    seq_equal        <= seq_distance == 16'd0;
    seq_pixel_behind <= !seq_distance[15];
    if (core_reset) begin
      headers_compared <= 1'b0;
    end else begin
      headers_compared <= motion_held & pixel_held;
    end
  end

  // --------------------------------------------------------------------------
  // Token counters
  // --------------------------------------------------------------------------

  logic [5:0] cu;
  logic [7:0] entry;
  logic [7:0] upcoming;
  logic [2:0] entry_x8;
  logic [2:0] entry_y8;
  logic [1:0] entry_size_code;
  logic [2:0] slot;
  logic [3:0] sub_x;
  logic [3:0] sub_y;
  logic       cu_live;
  logic       build_after;
  logic [5:0] build_target;

  logic [3:0] sub_last;
  logic       row_end;
  logic       slot_end;
  logic       cu_end;
  logic [5:0] position_x;
  logic [5:0] position_y;
  logic [3:0] unit_x;
  logic [3:0] unit_y;
  logic       in_picture;

  assign sub_last   = {entry_size_code == 2'd3, entry_size_code >= 2'd2, entry_size_code != 2'd0, 1'b1};
  assign row_end    = sub_x == sub_last;
  assign slot_end   = row_end & (sub_y == sub_last);
  assign cu_end     = slot_end & (slot == LAST_SLOT);
  assign position_x = {entry_x8, 3'b000} + {sub_x, 2'b00};
  assign position_y = {entry_y8, 3'b000} + {sub_y, 2'b00};
  assign unit_x     = {entry_x8, 1'b0} + sub_x;
  assign unit_y     = {entry_y8, 1'b0} + sub_y;
  assign in_picture = ({1'b0, position_x} < limit_x) & ({1'b0, position_y} < limit_y);

  // cu_t without the present flag
  assign entry_x8        = entry[2:0];
  assign entry_y8        = entry[5:3];
  assign entry_size_code = entry[7:6];

  // the entry of the CU after the current one, ready before it is needed
  always_ff @(posedge clk) begin
    upcoming <= cu_table[6'(cu + 6'd1)][7:0];
  end

  // CU entry, loaded at every CU change. The gate opens in the issuing states
  // and the CU end decode selects on the data side, where it has the time.
  logic       entry_open;
  logic       entry_load;
  logic [7:0] entry_next;
  logic       entry_clk;

  assign entry_open = (state == STATE_BUILD) | (state == STATE_PART1) | (state == STATE_PASS);
  assign entry_load = (state == STATE_BUILD) | (state == STATE_PART1) | ((state == STATE_PASS) & cu_live & cu_end);
  assign entry_next = state == STATE_PASS ? upcoming : cu_table[0][7:0];

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_entry_gate (
    .clk         (clk),
    .enable      (entry_open),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (entry_load) begin
      entry <= entry_next;
    end
  end

  // token fields follow the counters, valid marks the issue cycles
  logic       issue_valid;
  logic [5:0] token_cu;
  logic [2:0] token_x8;
  logic [2:0] token_y8;
  logic [1:0] token_size_code;
  logic [2:0] token_slot;
  logic [3:0] token_sub_x;
  logic [3:0] token_sub_y;
  logic       token_first;
  logic       token_last;
  logic       token_in_picture;
  logic       token_pass;

  always_ff @(posedge clk) begin
    token_pass         <= pass;
    token_cu           <= cu;
    token_x8           <= entry_x8;
    token_y8           <= entry_y8;
    token_size_code    <= entry_size_code;
    token_slot         <= slot;
    token_sub_x        <= sub_x;
    token_sub_y        <= sub_y;
    token_first        <= (sub_x == 4'd0) & (sub_y == 4'd0);
    token_last         <= slot_end;
    token_in_picture   <= in_picture;
    slot0_read_address <= {unit_y[3], unit_x[3], unit_y[2], unit_x[2],
                           unit_y[1], unit_x[1], unit_y[0], unit_x[0]};
  end

  always_comb begin
    issue_token              = '0;
    issue_token.valid        = issue_valid;
    issue_token.pass         = token_pass;
    issue_token.cu_index     = token_cu;
    issue_token.x8           = token_x8;
    issue_token.y8           = token_y8;
    issue_token.size_code    = token_size_code;
    issue_token.slot         = token_slot;
    issue_token.sub_x        = token_sub_x;
    issue_token.sub_y        = token_sub_y;
    issue_token.first        = token_first;
    issue_token.last         = token_last;
    issue_token.in_picture   = token_in_picture;
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state               <= STATE_HEADERS;
      pass                <= 1'b0;
      // set during reset so that the first cycle out of reset carries the pulse
      motion_start_header <= 1'b1;
      pixel_start_header  <= 1'b1;
      motion_accept_body  <= 1'b0;
      pixel_accept_body   <= 1'b0;
      motion_discard      <= 1'b0;
      pixel_discard       <= 1'b0;
      pixel_accept_part1  <= 1'b0;
      motion_seen_low     <= 1'b0;
      pixel_seen_low      <= 1'b0;
      decided_seen        <= 1'b0;
      drain_count         <= 3'd0;
      ctu_start           <= 1'b0;
      ctu_done            <= 1'b0;
      list_build          <= 1'b0;
      list_build_cu       <= 6'd0;
      list_advance        <= 1'b0;
      slot0_read_enable   <= 1'b0;
      issue_valid         <= 1'b0;
      cu                  <= 6'd0;
      slot                <= 3'd0;
      sub_x               <= 4'd0;
      sub_y               <= 4'd0;
      cu_live             <= 1'b0;
      build_after         <= 1'b0;
      build_target        <= 6'd0;
    end else begin
      motion_start_header <= 1'b0;
      pixel_start_header  <= 1'b0;
      motion_accept_body  <= 1'b0;
      pixel_accept_body   <= 1'b0;
      motion_discard      <= 1'b0;
      pixel_discard       <= 1'b0;
      pixel_accept_part1  <= 1'b0;
      ctu_start           <= 1'b0;
      ctu_done            <= 1'b0;
      list_build          <= 1'b0;
      list_advance        <= 1'b0;
      slot0_read_enable   <= 1'b0;
      issue_valid         <= 1'b0;
      build_after         <= 1'b0;

      if (!motion_header_valid) begin
        motion_seen_low <= 1'b1;
      end
      if (!pixel_header_valid) begin
        pixel_seen_low <= 1'b1;
      end
      if (ctu_decided && pass) begin
        decided_seen <= 1'b1;
      end

      // list build for the CU after the one just advanced to
      if (build_after) begin
        list_build    <= 1'b1;
        list_build_cu <= build_target;
      end

      case (state)

        // header alignment
        STATE_HEADERS: begin
          if (motion_held && pixel_held && headers_compared) begin
            if (seq_equal) begin
              motion_accept_body <= 1'b1;
              pixel_accept_body  <= 1'b1;
              state              <= STATE_LOAD;
            end else if (seq_pixel_behind) begin
              pixel_discard  <= 1'b1;
              pixel_seen_low <= 1'b0;
            end else begin
              motion_discard  <= 1'b1;
              motion_seen_low <= 1'b0;
            end
          end
        end

        // body load
        STATE_LOAD: begin
          if (motion_body_done && pixel_body_done && fit_done && !descriptor_full) begin
            ctu_start <= 1'b1;
            state     <= STATE_BUILD;
          end
        end

        // first list of pass 0
        STATE_BUILD: begin
          list_build    <= 1'b1;
          list_build_cu <= 6'd0;
          pass          <= 1'b0;
          decided_seen  <= 1'b0;
          cu            <= 6'd0;
          slot          <= 3'd0;
          sub_x         <= 4'd0;
          sub_y         <= 4'd0;
          cu_live       <= 1'b0;
          state         <= STATE_PASS;
        end

        // token issue
        STATE_PASS: begin
          if (cu_live) begin
            issue_valid <= 1'b1;

            if (slot == 3'd0) begin
              slot0_read_enable <= 1'b1;
            end

            if (!row_end) begin
              sub_x <= sub_x + 4'd1;
            end else begin
              sub_x <= 4'd0;
              if (!slot_end) begin
                sub_y <= sub_y + 4'd1;
              end else begin
                sub_y <= 4'd0;
                if (!cu_end) begin
                  slot <= slot + 3'd1;
                end else begin
                  slot <= 3'd0;
                  if (cu == last_cu) begin
                    // final advance empties the candidate array
                    list_advance <= 1'b1;
                    cu_live      <= 1'b0;
                    if (pass) begin
                      state <= STATE_DECIDE;
                    end else begin
                      drain_count <= DRAIN_CYCLES;
                      state       <= STATE_DRAIN;
                    end
                  end else begin
                    cu <= cu + 6'd1;
                    // advance together with the last token when the list is ready
                    if (list_built) begin
                      list_advance <= 1'b1;
                      build_after  <= 6'(cu + 6'd1) != last_cu;
                      build_target <= cu + 6'd2;
                    end else begin
                      cu_live <= 1'b0;
                    end
                  end
                end
              end
            end
          end else if (list_built) begin
            list_advance <= 1'b1;
            cu_live      <= 1'b1;
            build_after  <= cu != last_cu;
            build_target <= cu + 6'd1;
          end
        end

        // pass-0 reads in flight
        STATE_DRAIN: begin
          if (drain_count == DRAIN_CYCLES) begin
            list_build    <= 1'b1;
            list_build_cu <= 6'd0;
          end
          if (drain_count != 3'd0) begin
            drain_count <= drain_count - 3'd1;
          end else begin
            pixel_accept_part1 <= 1'b1;
            state              <= STATE_PART1;
          end
        end

        // list-1 window load
        STATE_PART1: begin
          if (pixel_part1_done) begin
            pass    <= 1'b1;
            cu      <= 6'd0;
            slot    <= 3'd0;
            sub_x   <= 4'd0;
            sub_y   <= 4'd0;
            cu_live <= 1'b0;
            state   <= STATE_PASS;
          end
        end

        // decisions
        STATE_DECIDE: begin
          if (decided_seen) begin
            ctu_done <= 1'b1;
            state    <= STATE_NEXT;
          end
        end

        // next CTU load
        STATE_NEXT: begin
          motion_start_header <= 1'b1;
          pixel_start_header  <= 1'b1;
          motion_seen_low     <= 1'b0;
          pixel_seen_low      <= 1'b0;
          state               <= STATE_HEADERS;
        end

        default: begin
          state <= STATE_HEADERS;
        end

      endcase
    end
  end

endmodule
