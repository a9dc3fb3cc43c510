// Output packer
module sce_packer #(
  parameter int LANES = 2,
  parameter int ROWS  = 32
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic [15:0]                    column_id,
  input  logic                           build_done,
  input  logic                           column_end_valid,
  input  logic [31:0]                    column_string_count,
  input  logic                           column_error,
  output logic                           column_done,
  output logic                           packer_busy,

  input  logic [LANES-1:0]               line_valid,
  output logic [LANES-1:0]               line_ready,
  input  logic [LANES*$clog2(4*LANES)-1:0] line_context,
  input  logic [LANES*128-1:0]           line_data,
  output logic [4*LANES-1:0]             line_freed,
  input  logic                           string_assigned,
  input  logic [$clog2(4*LANES)-1:0]     string_assigned_context,
  output logic                           order_space,

  input  logic [8:0]                     symbol_count,
  input  logic [1023:0]                  symbol_lengths,
  output logic                           symbol_ce,
  output logic [7:0]                     symbol_address,
  input  logic [63:0]                    symbol_rdata,
  output logic                           heap_ce,
  output logic                           heap_we,
  output logic [7:0]                     heap_address,
  output logic [127:0]                   heap_wdata,
  input  logic [127:0]                   heap_rdata,

  output logic [255:0]                   m_axis_tdata,
  output logic [31:0]                    m_axis_tkeep,
  output logic [1:0]                     m_axis_tuser,
  output logic                           m_axis_tlast,
  output logic                           m_axis_tvalid,
  input  logic                           m_axis_tready
);

  localparam int CONTEXTS = 4 * LANES;
  localparam int CW = $clog2(CONTEXTS);
  localparam int LW = LANES > 1 ? $clog2(LANES) : 1;
  localparam int RW = $clog2(ROWS);
  localparam int OW = $clog2(ROWS + 1);
  localparam int ORDER_DEPTH = 32;
  localparam logic [RW-1:0] LAST_ROW = RW'(ROWS - 1);

  localparam logic [1:0] RECORD_TABLE = 2'd0;
  localparam logic [1:0] RECORD_CODE = 2'd1;
  localparam logic [1:0] RECORD_END = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_LENGTHS,
    STATE_SYMBOLS,
    STATE_CODE,
    STATE_FLUSH,
    STATE_END,
    STATE_DRAIN
  } state_t;

  // Reorder store row of a context
  function automatic logic [7:0] store_row(input logic [CW-1:0] owner, input logic [RW-1:0] row);
    return 8'(owner * ROWS) + 8'(row);
  endfunction

  state_t state;
  logic [8:0] step;

  // Output queue
  logic         push;
  logic         output_valid;
  logic [255:0] push_data;
  logic [31:0]  push_keep;
  logic [1:0]   push_user;
  logic         push_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic [1:0]   skid_user;
  logic         skid_last;
  logic         take;
  logic         head_load;
  logic [1:0]   queue_count;

  // The queue has two entries, m_axis and one behind it, because a segment read is still in flight
  // when the next one is issued. The reset term drops m_axis_tvalid in the first reset cycle.
  assign m_axis_tvalid = output_valid && !rst;

  // Hold the record type and last flag at 0 with no beat, so that they are never unknown
  logic [1:0] head_user;
  logic       head_last;

  assign m_axis_tuser = m_axis_tvalid ? head_user : RECORD_TABLE;
  assign m_axis_tlast = m_axis_tvalid && head_last;
  assign take = m_axis_tvalid && m_axis_tready;
  assign head_load = !output_valid || take;
  assign queue_count = {1'b0, output_valid} + {1'b0, skid_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        output_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Load the entries
  always_ff @(posedge clk) begin
    if (head_load && skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tkeep <= skid_keep;
      head_user <= skid_user;
      head_last <= skid_last;
    end else if (head_load && push) begin
      m_axis_tdata <= push_data;
      m_axis_tkeep <= push_keep;
      head_user <= push_user;
      head_last <= push_last;
    end
    if (push && (skid_valid || !head_load)) begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_user <= push_user;
      skid_last <= push_last;
    end
  end

  // Reorder store bookkeeping
  logic [RW-1:0]     write_row [CONTEXTS];
  logic [RW-1:0]     read_row [CONTEXTS];
  logic [OW-1:0]     occupancy [CONTEXTS];
  logic [255:0]      row_last;
  logic [CONTEXTS-1:0] stored;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      stored[k] = occupancy[k] != '0;
    end
  end

  // Oldest string
  logic [31:0]   string_index;
  logic          index_reached;
  logic [CW-1:0] string_context;
  logic [CW-1:0] order_context [ORDER_DEPTH];
  logic [4:0]    order_write;
  logic [4:0]    order_read;
  logic [5:0]    order_count;
  logic          order_valid;
  logic          strings_left;
  logic          issue_allowed;
  logic          merge_valid;
  logic          read_issued;

  // Compare the string count late to keep the count off the issue path. The stale cycles are
  // harmless, since no context holds a segment of a string past the count.
  always_ff @(posedge clk) begin
    index_reached <= string_index == column_string_count;
  end

  assign strings_left = !(column_end_valid && index_reached);
  // A read pushes two cycles after its grant, and of two reads in a row at most one fills a beat,
  // so with one beat queued a read may issue only while no earlier read is about to push
  assign issue_allowed = state == STATE_CODE && strings_left
                         && (queue_count == 2'd0 || (queue_count == 2'd1 && !merge_valid));

  // Choose the store read or a lane write
  logic [LANES-1:0] write_request;
  logic             read_request;
  logic             write_found;
  logic [LW-1:0]    write_lane;
  logic [LW-1:0]    lane_turn;
  logic             grant_read;
  logic             grant_write;
  logic [CW-1:0]    write_context;
  logic [127:0]     write_line;
  logic [7:0]       read_address;

  assign write_request = packer_busy ? line_valid : '0;
  assign read_request = issue_allowed && order_valid && stored[string_context] && !read_issued;

  // Pick a lane, round robin
  always_comb begin
    write_found = 1'b0;
    write_lane = lane_turn;
    for (int offset = 0; offset < LANES; offset++) begin
      if (!write_found && write_request[(int'(lane_turn) + offset) % LANES]) begin
        write_found = 1'b1;
        write_lane = LW'((int'(lane_turn) + offset) % LANES);
      end
    end
  end

  // Give the port to the read whenever it may issue. A read never follows a read, so a waiting
  // write still gets every other cycle.
  assign grant_read = read_request;
  assign grant_write = write_found && !grant_read;
  assign write_context = line_context[CW*write_lane +: CW];
  assign write_line = line_data[128*write_lane +: 128];
  assign read_address = store_row(string_context, read_row[string_context]);

  // Take the lane's line
  always_comb begin
    line_ready = '0;
    if (grant_write) begin
      line_ready[write_lane] = 1'b1;
    end
  end

  // Register the heap port, because the macro is reached through the builder's port mux

  always_ff @(posedge clk) begin
    if (rst) begin
      heap_ce <= 1'b0;
      heap_we <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      heap_ce <= grant_read || grant_write;
      heap_we <= grant_write;
      read_issued <= grant_read;
    end
  end

  always_ff @(posedge clk) begin
    heap_address <= grant_read ? read_address : store_row(write_context, write_row[write_context]);
    heap_wdata <= write_line;
  end

  // Alternate the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_turn <= '0;
    end else begin
      if (grant_write) begin
        lane_turn <= write_lane == LW'(LANES - 1) ? '0 : write_lane + LW'(1);
      end
    end
  end

  // Update the context rows
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        write_row[k] <= '0;
        read_row[k] <= '0;
        occupancy[k] <= '0;
      end
    end else begin
      if (grant_write) begin
        write_row[write_context] <= write_row[write_context] == LAST_ROW ? '0 : write_row[write_context] + RW'(1);
        occupancy[write_context] <= occupancy[write_context] + OW'(1);
      end
      if (grant_read) begin
        read_row[string_context] <= read_row[string_context] == LAST_ROW ? '0 : read_row[string_context] + RW'(1);
        occupancy[string_context] <= occupancy[string_context] - OW'(1);
      end
    end
  end

  // Check that no write lands in a full region
  region_space: assert property (@(posedge clk) disable iff (rst)
                                 grant_write |-> occupancy[write_context] != OW'(ROWS));

  // Note which rows end a string
  always_ff @(posedge clk) begin
    if (grant_write) begin
      row_last[store_row(write_context, write_row[write_context])] <= write_line[7];
    end
  end

  // Return a credit for each segment taken
  always_ff @(posedge clk) begin
    if (rst) begin
      line_freed <= '0;
    end else begin
      line_freed <= grant_read ? CONTEXTS'(1) << string_context : '0;
    end
  end

  // Move to the next string a cycle after its last segment is read. No read issues in that
  // cycle, so the head's context is settled by the next one.
  logic string_advance;

  always_ff @(posedge clk) begin
    if (rst || build_done) begin
      string_advance <= 1'b0;
    end else begin
      string_advance <= grant_read && row_last[read_address];
    end
  end

  // Keep the context of every string in input order, since any free context may take a string

  always_ff @(posedge clk) begin
    if (string_assigned) begin
      order_context[order_write] <= string_assigned_context;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || build_done) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (string_assigned) begin
        order_write <= order_write + 5'd1;
      end
      if (string_advance) begin
        order_read <= order_read + 5'd1;
      end
      order_count <= order_count + {5'd0, string_assigned} - {5'd0, string_advance};
    end
  end

  assign order_space = order_count != 6'(ORDER_DEPTH);
  assign order_valid = order_count != '0;

  // Hold the head's context in a register, loaded from the entry that will be at the head next.
  // An entry written in this cycle is taken from the write port.
  logic [4:0]    order_next;
  logic [CW-1:0] head_candidate;
  logic [CW-1:0] next_candidate;

  assign order_next = order_read + 5'd1;
  assign head_candidate = string_assigned && order_write == order_read ? string_assigned_context
                                                                       : order_context[order_read];
  assign next_candidate = string_assigned && order_write == order_next ? string_assigned_context
                                                                       : order_context[order_next];

  always_ff @(posedge clk) begin
    if (rst || build_done) begin
      string_context <= '0;
    end else begin
      string_context <= string_advance ? next_candidate : head_candidate;
    end
  end

  // Count the strings sent
  always_ff @(posedge clk) begin
    if (rst || build_done) begin
      string_index <= '0;
    end else begin
      if (string_advance) begin
        string_index <= string_index + 32'd1;
      end
    end
  end

  // Segment in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_issued;
    end
  end

  // Append the segment to the byte stream
  logic [255:0] pack_bytes;
  logic [5:0]   pack_fill;
  logic [5:0]   emit_count;
  logic [3:0]   segment_count;
  logic [127:0] segment_masked;
  logic [383:0] combined;
  logic [6:0]   pack_total;
  logic         pack_emit;

  assign segment_count = heap_rdata[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      segment_masked[8*i +: 8] = 4'(i) <= segment_count ? heap_rdata[8*i +: 8] : 8'd0;
    end
  end

  // Compare the late header count with a bound taken from the fill alone, which is ready before the read data.
  assign emit_count = 6'd32 - pack_fill;
  assign pack_emit = {2'b00, segment_count} >= emit_count;
  assign combined = {128'd0, pack_bytes} | (384'(segment_masked) << {pack_fill, 3'b000});
  assign pack_total = {1'b0, pack_fill} + {3'b000, segment_count} + 7'd1;

  // Collect symbol rows into a beat
  logic       symbol_valid;
  logic [1:0] symbol_lane;
  logic       group_ready;

  assign symbol_ce = state == STATE_SYMBOLS && !step[8] && (step[1:0] != 2'd0 || queue_count == 2'd0);
  assign symbol_address = step[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      group_ready <= 1'b0;
    end else begin
      symbol_valid <= symbol_ce;
      group_ready <= symbol_valid && symbol_lane == 2'd3;
    end
  end

  // Remember the lane of the row in flight
  always_ff @(posedge clk) begin
    if (symbol_ce) begin
      symbol_lane <= step[1:0];
    end
  end

  // Select the beat to queue
  logic [31:0] fill_keep;

  assign fill_keep = pack_fill[5] ? '1 : (32'd1 << pack_fill[4:0]) - 32'd1;

  always_comb begin
    push = 1'b0;
    push_data = pack_bytes;
    push_keep = '1;
    push_user = RECORD_TABLE;
    push_last = 1'b0;
    unique case (state)
      STATE_HEADER: begin
        push = queue_count != 2'd2;
        push_data = {232'd0, symbol_count[7:0], column_id};
      end
      STATE_LENGTHS: begin
        push = queue_count != 2'd2;
        push_data = symbol_lengths[256*step[1:0] +: 256];
      end
      STATE_SYMBOLS: begin
        push = group_ready;
        push_last = step[8];
      end
      STATE_CODE: begin
        push = merge_valid && pack_emit;
        push_data = combined[255:0];
        push_user = RECORD_CODE;
      end
      STATE_FLUSH: begin
        push = pack_fill != 6'd0 && queue_count != 2'd2;
        push_keep = fill_keep;
        push_user = RECORD_CODE;
        push_last = 1'b1;
      end
      STATE_END: begin
        push = queue_count != 2'd2;
        push_data = {207'd0, column_error, column_string_count, column_id};
        push_user = RECORD_END;
        push_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Hold the partial beat
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (state == STATE_SYMBOLS && symbol_valid && symbol_lane == 2'(lane)) begin
        pack_bytes[64*lane +: 64] <= symbol_rdata;
      end
    end
    if (state == STATE_SYMBOLS && group_ready && step[8]) begin
      pack_bytes <= '0;
      pack_fill <= '0;
    end
    if (state == STATE_CODE && merge_valid) begin
      if (pack_emit) begin
        pack_bytes <= {128'd0, combined[383:256]};
        pack_fill <= 6'(pack_total - 7'd32);
      end else begin
        pack_bytes <= combined[255:0];
        pack_fill <= pack_total[5:0];
      end
    end
  end

  // Sequence the records
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      step <= '0;
      packer_busy <= 1'b0;
      column_done <= 1'b0;
    end else begin
      column_done <= 1'b0;
      unique case (state)
        STATE_IDLE: begin
          if (build_done) begin
            state <= STATE_HEADER;
            packer_busy <= 1'b1;
          end
        end
        STATE_HEADER: begin
          step <= '0;
          if (push) begin
            state <= STATE_LENGTHS;
          end
        end
        STATE_LENGTHS: begin
          if (push) begin
            step <= step + 9'd1;
            if (step[1:0] == 2'd3) begin
              state <= STATE_SYMBOLS;
              step <= '0;
            end
          end
        end
        STATE_SYMBOLS: begin
          if (symbol_ce) begin
            step <= step + 9'd1;
          end
          if (group_ready && step[8]) begin
            state <= STATE_CODE;
          end
        end
        STATE_CODE: begin
          if (!strings_left && !read_issued && !merge_valid) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (push || pack_fill == 6'd0) begin
            state <= STATE_END;
          end
        end
        STATE_END: begin
          if (push) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (take && m_axis_tuser == RECORD_END) begin
            state <= STATE_IDLE;
            packer_busy <= 1'b0;
            column_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
