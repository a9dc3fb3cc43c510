// Packet ingest
module sce_ingest #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [255:0]          s_axis_tdata,
  input  logic [31:0]           s_axis_tkeep,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  input  logic                  clear_done,
  output logic                  column_open,
  output logic [15:0]           column_id,
  output logic                  build_pending,
  output logic [13:0]           sample_bytes,
  input  logic                  build_done,
  input  logic                  sample_malformed,
  output logic                  encode_active,

  output logic [4*LANES-1:0]    string_valid,
  input  logic [4*LANES-1:0]    string_ready,
  input  logic [4*LANES-1:0]    context_idle,
  output logic [12:0]           string_start,
  output logic [13:0]           string_length,
  output logic                  string_assigned,
  output logic [$clog2(4*LANES)-1:0] string_assigned_context,
  input  logic                  order_space,

  output logic                  column_end_valid,
  output logic [31:0]           column_string_count,
  output logic                  column_error,
  input  logic                  column_done,

  input  logic [LANES-1:0]      ring_read_request,
  input  logic [LANES*8-1:0]    ring_read_address,
  output logic [LANES-1:0]      ring_read_grant,
  output logic [255:0]          ring_read_data,
  input  logic                  walk_read_request,
  input  logic [7:0]            walk_read_address,
  input  logic [LANES-1:0]      ring_release,
  input  logic [LANES*8-1:0]    ring_release_address,

  input  logic                  bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic                  bist_check,
  output logic [1:0]            bist_error
);

  localparam int CONTEXTS = 4 * LANES;
  localparam int CW = $clog2(CONTEXTS);
  localparam logic [8:0] RING_BEATS = 9'd256;

  localparam logic [1:0] TYPE_COLUMN = 2'd0;
  localparam logic [1:0] TYPE_SAMPLE = 2'd1;
  localparam logic [1:0] TYPE_STRING = 2'd2;
  localparam logic [1:0] TYPE_END = 2'd3;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SAMPLE,
    PHASE_BUILD,
    PHASE_ENCODE
  } phase_t;

  typedef enum logic [2:0] {
    MODE_COLUMN,
    MODE_EXTRA,
    MODE_SAMPLE,
    MODE_STRING,
    MODE_END,
    MODE_DISCARD
  } mode_t;

  // Count the bytes of a contiguous keep mask
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < 32; i++) begin
      if (keep[i] && (i == 31 || !keep[(i + 1) % 32])) begin
        count = count | 6'(i + 1);
      end
    end
    return count;
  endfunction

  // Input buffer
  logic [255:0] entry_data [2];
  logic [5:0]   entry_bytes [2];
  logic [1:0]   entry_user [2];
  logic         entry_last [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   buffer_count;
  logic         accept;
  logic         pop;

  // Two entries let s_axis_tready come from flops alone and still take a beat every cycle.
  // The reset term closes the port in the first reset cycle, before the flops have cleared.
  assign s_axis_tready = clear_done && !rst && buffer_count != 2'd2;
  assign accept = s_axis_tvalid && s_axis_tready;

  // Store the beat with its byte count
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data[write_slot] <= s_axis_tdata;
      entry_bytes[write_slot] <= keep_count(s_axis_tkeep);
      entry_user[write_slot] <= s_axis_tuser;
      entry_last[write_slot] <= s_axis_tlast;
    end
  end

  // Track the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      buffer_count <= buffer_count + {1'b0, accept} - {1'b0, pop};
    end
  end

  // Head beat
  logic         head_valid;
  logic [255:0] head_data;
  logic [5:0]   head_bytes;
  logic [1:0]   head_user;
  logic         head_last;

  assign head_valid = buffer_count != 2'd0;
  assign head_data = entry_data[read_slot];
  assign head_bytes = entry_bytes[read_slot];
  assign head_user = entry_user[read_slot];
  assign head_last = entry_last[read_slot];

  // Column and packet state
  phase_t           phase;
  mode_t            packet_mode;
  logic             in_packet;
  logic [8:0]       packet_beat;
  logic [13:0]      packet_bytes;
  logic             error_flag;
  logic             pending_error;
  logic [7:0]       start_beat;

  // Ring state
  logic [8:0]       write_pointer;
  logic [8:0]       retire_pointer;
  logic [255:0]     released;
  logic             ring_space;
  logic             retire;

  // Decode the head beat
  mode_t       first_mode;
  mode_t       beat_mode;
  logic [8:0]  beat_index;
  logic [5:0]  beat_bytes;
  logic        beat_kept;
  logic [13:0] bytes_before;
  logic [13:0] bytes_after;
  logic [7:0]  string_beat;
  logic        data_mode;
  logic        need_write;
  logic        handshake;
  logic        column_wait;
  logic        descriptor_wait;
  logic        choice_valid;
  logic [CW-1:0] choice;
  logic        string_pending;
  logic        context_found;
  logic [CW-1:0] free_context;
  logic        space_wait;
  logic        blocked;
  logic        write_request;
  logic        write_grant;

  // Classify the first beat of a packet
  always_comb begin
    first_mode = MODE_DISCARD;
    case (head_user)
      TYPE_COLUMN: begin
        if (phase == PHASE_IDLE) begin
          first_mode = MODE_COLUMN;
        end
      end
      TYPE_SAMPLE: begin
        if (phase == PHASE_SAMPLE) begin
          first_mode = MODE_SAMPLE;
        end
      end
      TYPE_STRING: begin
        if (phase == PHASE_ENCODE) begin
          first_mode = MODE_STRING;
        end
      end
      TYPE_END: begin
        if (phase == PHASE_ENCODE) begin
          first_mode = MODE_END;
        end
      end
    endcase
  end

  always_comb begin
    if (in_packet) begin
      beat_mode = packet_mode;
    end else begin
      beat_mode = first_mode;
    end
  end

  assign beat_index = in_packet ? packet_beat : 9'd0;
  assign beat_bytes = head_last ? head_bytes : 6'd32;
  assign beat_kept = beat_index < RING_BEATS;
  assign bytes_before = in_packet ? packet_bytes : 14'd0;
  assign bytes_after = bytes_before + (beat_kept ? {8'd0, beat_bytes} : 14'd0);
  assign string_beat = in_packet ? start_beat : write_pointer[7:0];
  assign data_mode = beat_mode == MODE_SAMPLE || beat_mode == MODE_STRING;
  assign need_write = data_mode && beat_kept && beat_bytes != 6'd0;
  assign handshake = |(string_valid & string_ready);

  assign column_wait = beat_mode == MODE_COLUMN && column_open;
  assign descriptor_wait = beat_mode == MODE_STRING && head_last && string_pending && !handshake;
  assign space_wait = beat_mode == MODE_STRING && need_write && !ring_space;
  assign blocked = phase == PHASE_BUILD || column_wait || descriptor_wait || space_wait;
  assign write_request = head_valid && !blocked && need_write;
  assign write_grant = write_request && !(|ring_read_request);
  assign pop = head_valid && !blocked && (!need_write || write_grant);

  // Track packets and the column
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      packet_mode <= MODE_DISCARD;
      in_packet <= 1'b0;
      column_open <= 1'b0;
      build_pending <= 1'b0;
      encode_active <= 1'b0;
      column_end_valid <= 1'b0;
      error_flag <= 1'b0;
      pending_error <= 1'b0;
    end else begin
      if (pop) begin
        in_packet <= !head_last;
        if (beat_mode == MODE_COLUMN) begin
          packet_mode <= MODE_EXTRA;
        end else begin
          packet_mode <= beat_mode;
        end
        unique case (beat_mode)
          MODE_COLUMN: begin
            column_open <= 1'b1;
            phase <= PHASE_SAMPLE;
            error_flag <= pending_error;
            pending_error <= 1'b0;
          end
          MODE_EXTRA: begin
            error_flag <= 1'b1;
          end
          MODE_SAMPLE, MODE_STRING: begin
            // Flag only bytes past the ring, because an empty last beat may follow 8,192 bytes
            if (!beat_kept && beat_bytes != 6'd0) begin
              error_flag <= 1'b1;
            end
            if (beat_mode == MODE_SAMPLE && head_last) begin
              build_pending <= 1'b1;
              phase <= PHASE_BUILD;
            end
          end
          MODE_END: begin
            if (head_last) begin
              column_end_valid <= 1'b1;
              phase <= PHASE_IDLE;
            end else begin
              error_flag <= 1'b1;
            end
          end
          default: begin
            if (!in_packet) begin
              if (phase == PHASE_IDLE) begin
                pending_error <= 1'b1;
              end else begin
                error_flag <= 1'b1;
              end
            end
          end
        endcase
      end

      if (sample_malformed) begin
        error_flag <= 1'b1;
      end

      if (build_pending && build_done) begin
        build_pending <= 1'b0;
        encode_active <= 1'b1;
        phase <= PHASE_ENCODE;
      end

      if (column_done) begin
        column_open <= 1'b0;
        encode_active <= 1'b0;
        column_end_valid <= 1'b0;
      end
    end
  end

  assign column_error = error_flag;

  // Count beats and bytes of the packet
  always_ff @(posedge clk) begin
    if (pop) begin
      packet_bytes <= bytes_after;
      if (beat_kept) begin
        packet_beat <= beat_index + 9'd1;
      end
      if (!in_packet) begin
        start_beat <= write_pointer[7:0];
      end
      if (beat_mode == MODE_COLUMN) begin
        column_id <= head_data[15:0];
      end
      if (beat_mode == MODE_SAMPLE && head_last) begin
        sample_bytes <= bytes_after;
      end
    end
  end

  // Hand each string to the first context with a free slot

  // Prefer an idle context, then one with a free waiting slot, each searched from the one after the last choice
  logic          idle_found;
  logic [CW-1:0] idle_context;
  logic [CW-1:0] ready_context;
  logic [CW-1:0] search_start;
  logic [CW-1:0] candidate;

  always_comb begin
    idle_found = 1'b0;
    context_found = 1'b0;
    idle_context = '0;
    ready_context = '0;
    for (int offset = 0; offset < CONTEXTS; offset++) begin
      candidate = CW'((int'(search_start) + offset) % CONTEXTS);
      if (!idle_found && string_ready[candidate] && context_idle[candidate]) begin
        idle_found = 1'b1;
        idle_context = candidate;
      end
      if (!context_found && string_ready[candidate]) begin
        context_found = 1'b1;
        ready_context = candidate;
      end
    end
    free_context = idle_found ? idle_context : ready_context;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_start <= '0;
    end else if (handshake) begin
      search_start <= choice == CW'(CONTEXTS - 1) ? '0 : choice + CW'(1);
    end
  end

  // Register the choice to keep the search off the hand-off path; a context taken since is checked again
  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= context_found;
    end
    choice <= free_context;
  end

  assign string_valid = string_pending && order_space && choice_valid && string_ready[choice] ? CONTEXTS'(1) << choice : '0;
  assign string_assigned = handshake;
  assign string_assigned_context = choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      string_pending <= 1'b0;
    end else begin
      if (handshake) begin
        string_pending <= 1'b0;
      end
      if (pop && beat_mode == MODE_STRING && head_last) begin
        string_pending <= 1'b1;
      end
    end
  end

  // Hold the descriptor and count the strings
  always_ff @(posedge clk) begin
    if (pop && beat_mode == MODE_COLUMN) begin
      column_string_count <= '0;
    end
    if (pop && beat_mode == MODE_STRING && head_last) begin
      string_start <= {string_beat, 5'd0};
      string_length <= bytes_after;
      column_string_count <= column_string_count + 32'd1;
    end
  end

  // Keep the ring pointers
  assign ring_space = !(write_pointer[8] != retire_pointer[8] && write_pointer[7:0] == retire_pointer[7:0]);
  assign retire = encode_active && released[retire_pointer[7:0]] && write_pointer != retire_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 9'd1;
      end
      if (pop && beat_mode == MODE_COLUMN) begin
        write_pointer <= '0;
      end
      if (build_pending && build_done) begin
        write_pointer <= '0;
        retire_pointer <= '0;
      end
    end
  end

  // Mark released beats and retire them in order
  always_ff @(posedge clk) begin
    if (rst || (build_pending && build_done)) begin
      released <= '0;
    end else begin
      if (retire) begin
        released[retire_pointer[7:0]] <= 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (encode_active && ring_release[lane]) begin
          released[ring_release_address[8*lane +: 8]] <= 1'b1;
        end
      end
    end
  end

  // Grant the ring: lanes in order, then the ingest write. The builder's header walk reads only
  // while the lanes are idle and ingest is blocked in the build.
  logic       ring_ce;
  logic       ring_we;
  logic [7:0] ring_address;

  always_comb begin
    ring_read_grant = '0;
    ring_address = walk_read_request ? walk_read_address : write_pointer[7:0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (ring_read_request[lane]) begin
        ring_read_grant = '0;
        ring_read_grant[lane] = 1'b1;
        ring_address = ring_read_address[8*lane +: 8];
      end
    end
  end

  // Drive both macros as one 32-byte ring
  assign ring_ce = |ring_read_request || walk_read_request || write_request;
  assign ring_we = write_grant;

  // Sample buffers
  sce_sram_256x128 u_sample_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (ring_ce),
    .we           (ring_we),
    .address      (ring_address),
    .wdata        (head_data[127:0]),
    .rdata        (ring_read_data[127:0]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[0])
  );

  sce_sram_256x128 u_sample_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (ring_ce),
    .we           (ring_we),
    .address      (ring_address),
    .wdata        (head_data[255:128]),
    .rdata        (ring_read_data[255:128]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[1])
  );

endmodule
