// Table builder
module sce_builder #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  store_clk,    // ungated: the heap's and symbol store's gates hang on it
  input  logic                  rst,
  input  logic                  scan_en,

  output logic                  clear_done,
  output logic                  builder_busy,
  input  logic                  build_pending,
  input  logic [13:0]           sample_bytes,
  output logic                  build_done,
  output logic                  sample_malformed,

  output logic                  walk_read_request,
  output logic [7:0]            walk_read_address,
  input  logic [255:0]          ring_read_data,

  output logic [4*LANES-1:0]    segment_valid,
  input  logic [4*LANES-1:0]    segment_ready,
  output logic [12:0]           segment_start,
  output logic [13:0]           segment_length,
  output logic [12:0]           segment_string_left,
  input  logic [4*LANES-1:0]    context_idle,

  input  logic [4*LANES-1:0]    token_valid,
  input  logic [4*LANES*10-1:0] token_data,
  output logic [4*LANES-1:0]    token_pop,

  output logic                  table_select,
  output logic                  table_hash_ce,
  output logic                  table_hash_we,
  output logic [7:0]            table_hash_address,
  output logic [127:0]          table_hash_wdata,
  input  logic [127:0]          table_hash_rdata,
  output logic                  table_first_ce,
  output logic                  table_first_we,
  output logic [7:0]            table_first_address,
  output logic [63:0]           table_first_wdata,
  input  logic [63:0]           table_first_rdata,

  output logic [8:0]            symbol_count,
  output logic [1023:0]         symbol_lengths,

  input  logic                  packer_symbol_ce,
  input  logic [7:0]            packer_symbol_address,
  output logic [63:0]           symbol_rdata,
  input  logic                  packer_heap_ce,
  input  logic                  packer_heap_we,
  input  logic [7:0]            packer_heap_address,
  input  logic [127:0]          packer_heap_wdata,
  output logic [127:0]          heap_rdata,

  input  logic                  bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic                  bist_check,
  output logic [3:0]            bist_error
);

  localparam int CONTEXTS = 4 * LANES;
  localparam int CW = $clog2(CONTEXTS);
  localparam int CWIDE = CW + 1;
  localparam int SPILL_DEPTH = 4;
  localparam int SPILL_BITS = $clog2(SPILL_DEPTH);
  localparam logic [8:0] NO_TOKEN = 9'd511;
  localparam logic [9:0] SCAN_ROWS = 10'd768;
  localparam logic [2:0] LAST_ROUND = 3'd4;

  typedef enum logic [3:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_START,
    STATE_WALK,
    STATE_HANDOUT,
    STATE_COUNT,
    STATE_MERGE,
    STATE_HISTOGRAM,
    STATE_THRESHOLD,
    STATE_SELECT,
    STATE_INSTALL,
    STATE_FINISH
  } state_t;

  typedef enum logic [2:0] {
    INSTALL_READ,
    INSTALL_CAPTURE,
    INSTALL_LOOKUP,
    INSTALL_COMPARE,
    INSTALL_UPDATE
  } install_phase_t;

  // Long-symbol hash slot
  function automatic logic [7:0] long_hash(input logic [23:0] symbol);
    return symbol[7:0] ^ {symbol[12:8], symbol[15:13]} ^ {symbol[17:16], symbol[23:18]};
  endfunction

  // Pair-count set
  function automatic logic [7:0] pair_set(input logic [8:0] first, input logic [8:0] second);
    return first[7:0] ^ {second[3:0], second[7:4]} ^ (first[8] ? 8'h5A : 8'h00) ^ (second[8] ? 8'hA5 : 8'h00);
  endfunction

  // Count one pair in its set. Bit 128 of the result is set when the row changes, and only then is
  // the row written back.
  function automatic logic [128:0] pair_update(input logic [127:0] row, input logic [8:0] first,
                                               input logic [8:0] second);
    logic [127:0] result;
    logic [3:0] empty;
    logic [3:0] hit;
    logic changed;
    result = row;
    changed = 1'b0;
    for (int w = 0; w < 4; w++) begin
      empty[w] = row[32*w+18 +: 14] == 14'd0;
      hit[w] = !empty[w] && row[32*w +: 18] == {second, first};
    end
    for (int w = 0; w < 4; w++) begin
      if (hit[w]) begin
        result[32*w+18 +: 14] = row[32*w+18 +: 14] + 14'd1;
        changed = 1'b1;
      end
    end
    if (hit == 4'b0000) begin
      for (int w = 0; w < 4; w++) begin
        if (empty[w] && !changed) begin
          result[32*w +: 32] = {14'd1, second, first};
          changed = 1'b1;
        end
      end
    end
    return {changed, result};
  endfunction

  // Multiply a count by a length of 0 to 8 with at most one adder. No gain of an 8,192-byte sample
  // exceeds 16,382, so 14 bits hold every product.
  function automatic logic [13:0] scale(input logic [13:0] count, input logic [3:0] factor);
    logic [13:0] first;
    logic [13:0] second;
    logic subtract;
    first = '0;
    second = '0;
    subtract = 1'b0;
    case (factor)
      4'd1: begin
        first = count;
      end
      4'd2: begin
        first = count << 1;
      end
      4'd3: begin
        first = count << 1;
        second = count;
      end
      4'd4: begin
        first = count << 2;
      end
      4'd5: begin
        first = count << 2;
        second = count;
      end
      4'd6: begin
        first = count << 2;
        second = count << 1;
      end
      4'd7: begin
        first = count << 3;
        second = count;
        subtract = 1'b1;
      end
      4'd8: begin
        first = count << 3;
      end
      default: begin
      end
    endcase
    return subtract ? first - second : first + second;
  endfunction

  // Merge one bank 1 way
  function automatic logic [127:0] merge_way(input logic [127:0] row, input logic [31:0] way);
    logic [127:0] result;
    logic [3:0] empty;
    logic [3:0] hit;
    logic placed;
    result = row;
    placed = 1'b0;
    for (int w = 0; w < 4; w++) begin
      empty[w] = row[32*w+18 +: 14] == 14'd0;
      hit[w] = !empty[w] && row[32*w +: 18] == way[17:0];
    end
    if (way[31:18] != 14'd0) begin
      for (int w = 0; w < 4; w++) begin
        if (hit[w]) begin
          result[32*w+18 +: 14] = row[32*w+18 +: 14] + way[31:18];
        end
      end
      if (hit == 4'b0000) begin
        for (int w = 0; w < 4; w++) begin
          if (empty[w] && !placed) begin
            result[32*w +: 32] = way;
            placed = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  // Control state
  state_t state;
  logic [10:0] step;
  logic [2:0] round;
  logic [13:0] sample_size;
  logic counting;

  assign counting = state == STATE_COUNT;

  // The heap and symbol store hang on the ungated clock through their own gates, so the
  // packer reaches them while this branch is closed
  assign builder_busy = state != STATE_IDLE;

  assign table_select = state == STATE_CLEAR || state == STATE_START || state == STATE_MERGE ||
                        state == STATE_HISTOGRAM || state == STATE_THRESHOLD || state == STATE_SELECT ||
                        state == STATE_INSTALL;

  // Macro ports
  logic         pair_ce;
  logic         pair_we;
  logic [7:0]   pair_address;
  logic [127:0] pair_wdata;
  logic [127:0] pair_rdata;
  logic         heap_ce;
  logic         heap_we;
  logic [7:0]   heap_address;
  logic [127:0] heap_wdata;
  logic         single_ce;
  logic         single_we;
  logic [7:0]   single_address;
  logic [31:0]  single_wdata;
  logic [31:0]  single_rdata;
  logic         store_ce;
  logic         store_we;
  logic [7:0]   store_address;
  logic [63:0]  store_wdata;

  sce_sram_256x128 u_pair_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (pair_ce),
    .we           (pair_we),
    .address      (pair_address),
    .wdata        (pair_wdata),
    .rdata        (pair_rdata),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[0])
  );

  sce_sram_256x128 u_heap (
    .clk          (store_clk),
    .scan_en      (scan_en),
    .ce           (heap_ce),
    .we           (heap_we),
    .address      (heap_address),
    .wdata        (heap_wdata),
    .rdata        (heap_rdata),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[1])
  );

  sce_sram_256x32 u_single_count (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (single_ce),
    .we           (single_we),
    .address      (single_address),
    .wdata        (single_wdata),
    .rdata        (single_rdata),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[2])
  );

  sce_sram_256x64 u_symbol_store (
    .clk          (store_clk),
    .scan_en      (scan_en),
    .ce           (store_ce),
    .we           (store_we),
    .address      (store_address),
    .wdata        (store_wdata),
    .rdata        (symbol_rdata),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[3])
  );

  // The packer's accesses reach the heap and the symbol store only while this unit is idle or
  // finishing: check, on the ungated clock, that each one opens its macro's gate
  packer_heap_open: assert property (@(posedge store_clk) disable iff (rst)
                                     packer_heap_ce |-> heap_ce && heap_we == packer_heap_we);
  packer_symbol_open: assert property (@(posedge store_clk) disable iff (rst)
                                       packer_symbol_ce |-> store_ce && !store_we);

  // Nothing that another unit reads may stay set once this branch closes
  idle_outputs_quiet: assert property (@(posedge store_clk) disable iff (rst)
                                       state == STATE_IDLE |-> !sample_malformed && !build_done &&
                                                               segment_valid == '0 && !walk_read_request &&
                                                               token_pop == '0 && !table_select);

  // Symbol lengths
  logic [1023:0] length_table;
  logic          length_clear;
  logic          length_write;
  logic [7:0]    length_code;
  logic [3:0]    length_value;
  logic [3:0]    length_data;
  logic [8:0]    length_index_first;
  logic [8:0]    length_index_second;
  logic [3:0]    length_first;
  logic [3:0]    length_second;

  assign symbol_lengths = length_table;
  assign length_first = length_index_first[8] ? 4'd1 : length_table[4*length_index_first[7:0] +: 4];
  assign length_second = length_index_second[8] ? 4'd1 : length_table[4*length_index_second[7:0] +: 4];

  // Write one code or clear all
  assign length_data = length_clear ? 4'd0 : length_value;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 256; c++) begin
      if (length_clear || (length_write && length_code == 8'(c))) begin
        length_table[4*c +: 4] <= length_data;
      end
    end
  end

  // Low four bits of the single counts. Token r sits in bits 8r+3:8r and token 256+r in bits
  // 8r+7:8r+4, so one read gives both halves of a single-count table row.
  logic [2047:0] low_count;
  logic          low_clear;
  logic [7:0]    low_row;
  logic [7:0]    low_pair;
  logic [3:0]    low_data;

  assign low_pair = low_count[8*low_row +: 8];

  // Divide the sample size by the context count
  logic [13:0] segment_quotient;
  logic [4:0]  segment_remainder;
  logic [4:0]  division_trial;

  assign division_trial = {segment_remainder[3:0], sample_size[4'd13 - step[3:0]]};

  always_ff @(posedge clk) begin
    if (state == STATE_START && step < 11'd14) begin
      segment_quotient <= {segment_quotient[12:0], division_trial >= 5'(CONTEXTS)};
      segment_remainder <= division_trial >= 5'(CONTEXTS) ? division_trial - 5'(CONTEXTS) : division_trial;
    end else if (state == STATE_IDLE) begin
      segment_quotient <= '0;
      segment_remainder <= '0;
    end
  end

  // Walk the sample string headers once a build. Each string takes a latch cycle, which takes the
  // header bytes from the beat that the step read, a header cycle, which decodes them, and a step
  // cycle, which records the cuts inside the string one a cycle and then reads the beat of the next
  // header. A two-byte header across a beat reads one more beat and latches its low byte. The latch
  // keeps the ring read out of the header decode, which did not fit in a cycle at SS. A header cycle
  // that finds an empty string passes every empty string up to the end of its aligned eight bytes
  // at once, as one item without a cut inside.
  typedef enum logic [2:0] {
    WALK_STEP,
    WALK_LATCH,
    WALK_HEADER,
    WALK_LATCH_LOW,
    WALK_LOW
  } walk_phase_t;

  walk_phase_t      walk_phase;
  logic [13:0]      walk_position;
  logic [13:0]      walk_start;
  logic [13:0]      walk_end;
  logic [CWIDE-1:0] walk_cut_index;
  logic [13:0]      walk_cut;
  logic [4:0]       walk_accumulator;
  logic [4:0]       walk_sum;
  logic             walk_carry;
  logic             walk_cut_due;
  logic             walk_finished;
  logic             walk_last_byte;
  logic [4:0]       walk_next_index;
  logic [7:0]       walk_byte;
  logic [7:0]       walk_next_byte;
  logic             walk_split;
  logic [14:0]      walk_length;
  logic [15:0]      walk_data_start;
  logic [15:0]      walk_data_end;
  logic             walk_header_done;
  logic [63:0]      walk_group;
  logic [7:0]       walk_group_zero;
  logic [6:0]       walk_group_high;
  logic             walk_cut_in_group;
  logic [7:0]       walk_zero;
  logic [6:0]       walk_high;
  logic [8:0]       walk_empty_end;
  logic [3:0]       walk_run_end;
  logic             walk_run;
  logic [13:0]      walk_run_next;
  logic [CW-1:0]    cut_moved_index;
  logic [CONTEXTS-1:0] cut_moved;
  logic [12:0]      cut_remain [CONTEXTS];

  assign walk_sum = walk_accumulator + segment_remainder;
  assign walk_carry = walk_sum >= 5'(CONTEXTS);
  assign walk_cut_due = walk_cut_index != CWIDE'(CONTEXTS) && walk_cut < walk_end;
  assign walk_finished = state == STATE_WALK && walk_phase == WALK_STEP && !walk_cut_due &&
                         walk_end >= sample_size;

  // Read the beat of the next header, or the one after it for a header's low byte
  assign walk_read_request = state == STATE_WALK && (walk_phase == WALK_STEP ? !walk_cut_due && !walk_finished :
                                                     walk_phase == WALK_HEADER && walk_split);
  assign walk_read_address = walk_phase == WALK_STEP ? walk_end[12:5] : walk_position[12:5] + 8'd1;

  // Decode the latched header, cutting a string that runs past the sample at its end
  assign walk_last_byte = walk_position + 14'd1 >= sample_size;
  assign walk_next_index = walk_position[4:0] + 5'd1;
  assign walk_split = walk_byte[7] && walk_position[4:0] == 5'd31 && !walk_last_byte;

  always_comb begin
    if (walk_phase == WALK_LOW || walk_byte[7]) begin
      walk_length = {walk_byte[6:0], walk_next_byte};
      walk_data_start = {2'b00, walk_position} + 16'd2;
    end else begin
      walk_length = {8'd0, walk_byte[6:0]};
      walk_data_start = {2'b00, walk_position} + 16'd1;
    end
  end

  assign walk_data_end = walk_data_start + {1'b0, walk_length};
  assign walk_header_done = state == STATE_WALK &&
                            (walk_phase == WALK_LOW || (walk_phase == WALK_HEADER && !walk_split));

  // Mark each byte of the group at which a run of empty strings may end
  always_comb begin
    for (int p = 0; p <= 8; p++) begin
      walk_empty_end[p] = 3'(p) == walk_position[2:0] && p < 8;
      if (p >= 1 && walk_empty_end[p-1] && walk_zero[p-1]) begin
        walk_empty_end[p] = 1'b1;
      end
      if (p >= 2 && walk_empty_end[p-2] && walk_high[p-2] && walk_zero[p-1]) begin
        walk_empty_end[p] = 1'b1;
      end
    end
  end

  // Take the end of the run
  always_comb begin
    walk_run_end = 4'd0;
    for (int p = 1; p <= 8; p++) begin
      if (walk_empty_end[p]) begin
        walk_run_end = 4'(p);
      end
    end
  end

  assign walk_run = walk_phase == WALK_HEADER && walk_run_end > {1'b0, walk_position[2:0]};
  assign walk_run_next = walk_run_end[3] ? {walk_position[13:3] + 11'd1, 3'd0} :
                                           {walk_position[13:3], walk_run_end[2:0]};

  always_ff @(posedge clk) begin
    if (state != STATE_WALK) begin
      walk_phase <= WALK_STEP;
      walk_position <= '0;
      walk_start <= '0;
      walk_end <= '0;
      walk_cut_index <= '0;
      walk_cut <= '0;
      walk_accumulator <= '0;
    end else begin
      unique case (walk_phase)
        WALK_STEP: begin
          if (walk_cut_due) begin
            walk_cut_index <= walk_cut_index + CWIDE'(1);
            walk_cut <= walk_cut + segment_quotient + 14'(walk_carry);
            walk_accumulator <= walk_carry ? walk_sum - 5'(CONTEXTS) : walk_sum;
          end else if (!walk_finished) begin
            walk_position <= walk_end;
            walk_phase <= WALK_LATCH;
          end
        end
        WALK_LATCH: begin
          walk_phase <= WALK_HEADER;
        end
        WALK_HEADER: begin
          walk_phase <= walk_split ? WALK_LATCH_LOW : WALK_STEP;
        end
        WALK_LATCH_LOW: begin
          walk_phase <= WALK_LOW;
        end
        default: begin
          walk_phase <= WALK_STEP;
        end
      endcase
      if (walk_run) begin
        walk_start <= walk_run_next;
        walk_end <= walk_run_next;
      end else if (walk_header_done) begin
        walk_start <= walk_data_start > {2'b00, sample_size} ? sample_size : walk_data_start[13:0];
        walk_end <= walk_data_end > {2'b00, sample_size} ? sample_size : walk_data_end[13:0];
      end
    end
  end

  // Find the empty headers in the header's aligned eight bytes. The next cut bounds a run, so that
  // no cut falls inside one, and after the last cut it equals the sample size, which then bounds it.
  assign walk_group = ring_read_data[64*walk_position[4:3] +: 64];
  assign walk_cut_in_group = walk_cut[13:3] == walk_position[13:3];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      walk_group_zero[p] = walk_group[8*p +: 8] == 8'h00 && (!walk_cut_in_group || 3'(p) < walk_cut[2:0]);
    end
    for (int p = 0; p < 7; p++) begin
      walk_group_high[p] = walk_group[8*p +: 8] == 8'h80;
    end
  end

  // Latch the header bytes from the ring beat read the cycle before
  always_ff @(posedge clk) begin
    if (walk_phase == WALK_LATCH) begin
      walk_byte <= walk_group[8*walk_position[2:0] +: 8];
      walk_next_byte <= walk_last_byte ? 8'd0 : ring_read_data[8*walk_next_index +: 8];
      walk_zero <= walk_group_zero;
      walk_high <= walk_group_high;
    end
    if (walk_phase == WALK_LATCH_LOW) begin
      walk_next_byte <= ring_read_data[7:0];
    end
  end

  // Flag a string that runs past the end of the sample. Clear it while finishing, since this
  // branch takes no edge once the state is idle
  always_ff @(posedge clk) begin
    if (rst || state == STATE_IDLE || state == STATE_FINISH) begin
      sample_malformed <= 1'b0;
    end else if (walk_header_done && walk_data_end > {2'b00, sample_size}) begin
      sample_malformed <= 1'b1;
    end
  end

  // Record the string state at each cut, cut 0 included. Every cut lies below the sample size, so a
  // walk records them all, and an empty sample hands out no segment.
  assign cut_moved_index = walk_cut_index[CW-1:0];

  always_ff @(posedge clk) begin
    if (walk_cut_due) begin
      cut_moved[cut_moved_index] <= walk_cut < walk_start && walk_cut != walk_position;
      cut_remain[cut_moved_index] <= walk_cut < walk_start ? 13'd0 : 13'(walk_end - walk_cut);
    end
  end

  // Hand out the segments
  logic [CWIDE-1:0] handout_index;
  logic [13:0]      handout_start;
  logic [13:0]      handout_length;
  logic [4:0]       handout_accumulator;
  logic [4:0]       handout_sum;
  logic             handout_carry;
  logic             handout_advance;
  logic             handout_last;
  logic             handout_begin;

  assign handout_sum = handout_accumulator + segment_remainder;
  assign handout_carry = handout_sum >= 5'(CONTEXTS);
  // Move each cut that falls inside a two-byte header back by one
  logic        handout_moved;
  logic        handout_next_moved;
  logic [13:0] handout_cut;
  logic [13:0] handout_size;

  assign handout_moved = sample_size != 14'd0 && cut_moved[handout_index[CW-1:0]];
  assign handout_next_moved = sample_size != 14'd0 && handout_index != CWIDE'(CONTEXTS - 1) && cut_moved[handout_index[CW-1:0] + CW'(1)];
  assign handout_cut = handout_start - 14'(handout_moved);
  assign handout_size = handout_length + 14'(handout_moved) - 14'(handout_next_moved);

  assign handout_advance = state == STATE_HANDOUT &&
                           (handout_size == 14'd0 || segment_ready[handout_index[CW-1:0]]);
  assign handout_last = handout_advance && handout_index == CWIDE'(CONTEXTS - 1);
  assign segment_start = handout_cut[12:0];
  assign segment_length = handout_size;
  assign segment_string_left = cut_remain[handout_index[CW-1:0]];

  always_comb begin
    segment_valid = '0;
    if (state == STATE_HANDOUT && handout_size != 14'd0) begin
      segment_valid[handout_index[CW-1:0]] = 1'b1;
    end
  end

  // Step each start by the quotient, plus one when the remainder sum wraps, which gives floor(k S / C)
  always_ff @(posedge clk) begin
    if (handout_begin) begin
      handout_index <= '0;
      handout_start <= '0;
      handout_length <= segment_quotient;
      handout_accumulator <= segment_remainder;
    end else if (handout_advance) begin
      handout_index <= handout_index + CWIDE'(1);
      handout_start <= handout_start + handout_length;
      handout_length <= segment_quotient + 14'(handout_carry);
      handout_accumulator <= handout_carry ? handout_sum - 5'(CONTEXTS) : handout_sum;
    end
  end

  // Take tokens in counting order
  logic [CW-1:0]       context_pointer;
  logic [CW-1:0]       pointer_next;
  logic [CWIDE-1:0]    pointer_candidate;
  logic [CONTEXTS-1:0] context_done;
  logic [2:0]          spill_used;
  logic                spill_room;
  logic                take;
  logic                take_valid;
  logic [8:0]          take_token;
  logic                take_first;
  logic [CW-1:0]       take_context;
  logic                count_valid;
  logic [8:0]          count_token;
  logic [3:0]          count_low;
  logic [3:0]          low_current;

  assign spill_room = spill_used + 3'(take_valid) + 3'(count_valid) < 3'(SPILL_DEPTH);
  assign take = counting && token_valid[context_pointer] && spill_room;

  always_comb begin
    token_pop = '0;
    token_pop[context_pointer] = take;
  end

  // Find the next context that still has tokens
  always_comb begin
    pointer_next = context_pointer;
    pointer_candidate = '0;
    for (int i = CONTEXTS - 1; i >= 1; i--) begin
      pointer_candidate = {1'b0, context_pointer} + CWIDE'(i);
      if (pointer_candidate >= CWIDE'(CONTEXTS)) begin
        pointer_candidate = pointer_candidate - CWIDE'(CONTEXTS);
      end
      if (!context_done[pointer_candidate[CW-1:0]]) begin
        pointer_next = pointer_candidate[CW-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == STATE_HANDOUT) begin
      context_pointer <= '0;
      context_done <= '0;
    end else if (counting) begin
      if (take || context_done[context_pointer]) begin
        context_pointer <= pointer_next;
      end
      context_done <= context_done | (context_idle & ~token_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      take_valid <= take;
      count_valid <= take_valid;
    end
    take_token <= token_data[10*context_pointer +: 9];
    take_first <= token_data[10*context_pointer + 9];
    take_context <= context_pointer;
    count_token <= take_token;
    count_low <= low_current;
  end

  // Read the low count, bypassing the update one stage ahead
  assign low_current = count_valid && count_token == take_token ? count_low + 4'd1 :
                       take_token[8] ? low_pair[7:4] : low_pair[3:0];

  assign low_data = low_clear ? 4'd0 : count_low + 4'd1;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 512; t++) begin
      if (low_clear || (count_valid && count_token == 9'(t))) begin
        low_count[4*(2*(t%256) + t/256) +: 4] <= low_data;
      end
    end
  end

  // Form the pair of each token
  logic [8:0]          previous_token [CONTEXTS];
  logic [CONTEXTS-1:0] previous_valid;
  logic                pair_valid;
  logic [8:0]          pair_first;
  logic                pair_bank;

  assign pair_first = previous_token[take_context];
  assign pair_valid = take_valid && previous_valid[take_context] && !take_first;

  always_ff @(posedge clk) begin
    if (rst || state == STATE_HANDOUT) begin
      previous_valid <= '0;
      pair_bank <= 1'b0;
    end else begin
      if (take_valid) begin
        previous_valid[take_context] <= 1'b1;
      end
      if (pair_valid) begin
        pair_bank <= !pair_bank;
      end
    end
    if (take_valid) begin
      previous_token[take_context] <= take_token;
    end
  end

  // Queue the single-count carries
  logic [8:0] spill_queue [SPILL_DEPTH];
  logic [SPILL_BITS-1:0] spill_head;
  logic [SPILL_BITS-1:0] spill_tail;
  logic       spill_push;
  logic       spill_pop;
  logic [1:0] spill_phase;
  logic [8:0] spill_token;
  logic [31:0] spill_row;

  assign spill_push = count_valid && count_low == 4'hF;
  assign spill_pop = spill_phase == 2'd0 && spill_used != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_head <= '0;
      spill_tail <= '0;
      spill_used <= '0;
      spill_phase <= '0;
    end else begin
      if (spill_push) begin
        spill_tail <= spill_tail + SPILL_BITS'(1);
      end
      if (spill_pop) begin
        spill_head <= spill_head + SPILL_BITS'(1);
      end
      spill_used <= spill_used + 3'(spill_push) - 3'(spill_pop);
      if (spill_pop) begin
        spill_phase <= 2'd1;
      end else if (spill_phase != 2'd0) begin
        spill_phase <= spill_phase == 2'd2 ? 2'd0 : 2'd2;
      end
    end
    if (spill_push) begin
      spill_queue[spill_tail] <= count_token;
    end
    if (spill_pop) begin
      spill_token <= spill_queue[spill_head];
    end
    if (spill_phase == 2'd1) begin
      spill_row <= single_rdata;
    end
  end

  // Count pairs in two banks: the pair-count table and the heap memory
  logic [1:0]   request_valid;
  logic [8:0]   request_first [2];
  logic [8:0]   request_second [2];
  logic [7:0]   request_set [2];
  logic [1:0]   bank_issue;
  logic         read_valid;
  logic         read_bank;
  logic [8:0]   read_first;
  logic [8:0]   read_second;
  logic [7:0]   read_set;
  logic         update_valid;
  logic         update_bank;
  logic [8:0]   update_first;
  logic [8:0]   update_second;
  logic [7:0]   update_set;
  logic [127:0] update_row;
  logic [128:0] bank_update;
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_set;
  logic [127:0] write_row;
  logic [1:0]   bank_write;
  logic [127:0] result_row;
  logic         result_complete;
  logic         count_parity;
  logic         banks_idle;
  logic         count_finished;

  assign banks_idle = request_valid == 2'b00 && !read_valid && !update_valid && !write_valid;
  assign count_finished = &context_done && !take_valid && !count_valid && banks_idle &&
                          spill_used == 3'd0 && spill_phase == 2'd0;

  // Each bank reads on its own cycle parity and writes on the other. Both banks therefore share one
  // read-update-write pipeline, and a read never meets a write on the same macro.
  assign bank_issue[0] = request_valid[0] && !count_parity;
  assign bank_issue[1] = request_valid[1] && count_parity;
  assign bank_write[0] = write_valid && !write_bank;
  assign bank_write[1] = write_valid && write_bank;
  assign bank_update = pair_update(update_row, update_first, update_second);

  always_ff @(posedge clk) begin
    if (rst || state == STATE_HANDOUT) begin
      count_parity <= 1'b0;
    end else begin
      count_parity <= !count_parity;
    end
    if (rst) begin
      request_valid <= '0;
      read_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pair_valid && pair_bank == 1'(bank)) begin
          request_valid[bank] <= 1'b1;
        end else if (bank_issue[bank]) begin
          request_valid[bank] <= 1'b0;
        end
      end
      read_valid <= |bank_issue;
      update_valid <= read_valid;
      write_valid <= update_valid && bank_update[128];
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (pair_valid && pair_bank == 1'(bank)) begin
        request_first[bank] <= pair_first;
        request_second[bank] <= take_token;
        request_set[bank] <= pair_set(pair_first, take_token);
      end
    end
    read_bank <= count_parity;
    read_first <= request_first[count_parity];
    read_second <= request_second[count_parity];
    read_set <= request_set[count_parity];
    update_bank <= read_bank;
    update_first <= read_first;
    update_second <= read_second;
    update_set <= read_set;

    // Forward the row written this cycle, because the macro returned it before the write
    if (write_valid && write_bank == read_bank && write_set == read_set) begin
      update_row <= write_row;
    end else if (read_bank) begin
      update_row <= heap_rdata;
    end else begin
      update_row <= pair_rdata;
    end
    write_bank <= update_bank;
    write_set <= update_set;

    // Hold finished merge rows here, so that their writes fall one cycle after a read slot
    if (state == STATE_MERGE) begin
      if (result_complete) begin
        write_row <= result_row;
      end
    end else begin
      write_row <= bank_update[127:0];
    end
  end

  // Merge the banks and compute the pair gains. The merged row keeps each gain in place of the count,
  // because the selection needs only gains.
  logic         merge_read;
  logic         merge_read_valid;
  logic         merge_active;
  logic [1:0]   merge_way_index;
  logic [127:0] merge_row;
  logic [127:0] merge_other;
  logic [127:0] merge_next;
  logic         gain_active;
  logic [1:0]   gain_way_index;
  logic [127:0] gain_row;
  logic [31:0]  gain_way;
  logic         look_valid;
  logic [1:0]   look_way_index;
  logic [17:0]  look_tokens;
  logic [13:0]  look_count;
  logic [3:0]   look_length_first;
  logic [3:0]   look_length_second;
  logic         sum_valid;
  logic [1:0]   sum_way_index;
  logic [17:0]  sum_tokens;
  logic [13:0]  sum_count;
  logic [4:0]   sum_length;
  logic [13:0]  sum_gain;
  logic         result_valid;
  logic [7:0]   result_set;
  logic         merge_finished;

  assign merge_read = state == STATE_MERGE && step[1:0] == 2'd0 && !step[10];
  assign merge_next = merge_way(merge_row, merge_other[31:0]);
  assign gain_way = gain_row[31:0];
  assign sum_gain = sum_length <= 5'd8 ? scale(sum_count, sum_length[3:0]) : 14'd0;
  assign merge_finished = result_valid && result_set == 8'hFF;

  always_ff @(posedge clk) begin
    if (rst || state != STATE_MERGE) begin
      merge_read_valid <= 1'b0;
      merge_active <= 1'b0;
      gain_active <= 1'b0;
      look_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_complete <= 1'b0;
      result_valid <= 1'b0;
      result_set <= '0;
    end else begin
      merge_read_valid <= merge_read;
      if (merge_read_valid) begin
        merge_active <= 1'b1;
      end else if (merge_way_index == 2'd3) begin
        merge_active <= 1'b0;
      end
      if (merge_active && merge_way_index == 2'd3) begin
        gain_active <= 1'b1;
      end else if (gain_way_index == 2'd3) begin
        gain_active <= 1'b0;
      end
      look_valid <= gain_active;
      sum_valid <= look_valid;
      result_complete <= sum_valid && sum_way_index == 2'd3;
      result_valid <= result_complete;
      if (result_valid) begin
        result_set <= result_set + 8'd1;
      end
    end

    // Merge one way a cycle
    if (merge_read_valid) begin
      merge_way_index <= 2'd0;
    end else begin
      merge_way_index <= merge_way_index + 2'd1;
    end
    if (merge_active && merge_way_index != 2'd3) begin
      merge_row <= merge_next;
    end
    merge_other <= merge_other >> 32;
    if (merge_read_valid) begin
      merge_row <= pair_rdata;
      merge_other <= heap_rdata;
    end

    // Look up both token lengths
    if (merge_active && merge_way_index == 2'd3) begin
      gain_row <= merge_next;
      gain_way_index <= 2'd0;
    end else begin
      gain_row <= gain_row >> 32;
      gain_way_index <= gain_way_index + 2'd1;
    end
    look_way_index <= gain_way_index;
    look_tokens <= gain_way[17:0];
    look_count <= gain_way[31:18];
    look_length_first <= length_first;
    look_length_second <= length_second;

    // Scale the count by the pair length
    sum_way_index <= look_way_index;
    sum_tokens <= look_tokens;
    sum_count <= look_count;
    sum_length <= {1'b0, look_length_first} + {1'b0, look_length_second};
    for (int way = 0; way < 4; way++) begin
      if (sum_valid && sum_way_index == 2'(way)) begin
        result_row[32*way +: 32] <= {sum_gain, sum_tokens};
      end
    end
  end

  // Build the gain histograms. Each pass counts one 4-bit digit of the gains that match the digits
  // found so far.
  logic         histogram_read;
  logic         histogram_read_valid;
  logic         histogram_capture_valid;
  logic [13:0]  histogram_count [6];
  logic [3:0]   histogram_length;
  logic         histogram_scale_valid;
  logic [13:0]  histogram_gain [6];
  logic         histogram_add_valid;
  logic [2:0]   histogram_increment [16];
  logic [2:0]   increment_next [16];
  logic [7:0]   bucket [16];
  logic [1:0]   pass;
  logic [13:0]  prefix;
  logic [13:0]  prefix_mask;
  logic [8:0]   above;
  logic         select_all;
  logic [3:0]   digit [6];
  logic [5:0]   in_scope;
  logic [13:0]  single_count;
  logic [3:0]   scan_digit;
  logic [9:0]   scan_total;
  logic         threshold_found;
  logic [8:0]   bucket_sum [16];

  assign histogram_read = state == STATE_HISTOGRAM && step < 11'd256;
  assign single_count = {single_rdata[9:0], low_pair[3:0]};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      in_scope[i] = histogram_gain[i] != 14'd0 && ((histogram_gain[i] ^ prefix) & prefix_mask) == 14'd0;
      unique case (pass)
        2'd0: digit[i] = histogram_gain[i][13:10];
        2'd1: digit[i] = histogram_gain[i][9:6];
        2'd2: digit[i] = histogram_gain[i][5:2];
        default: digit[i] = {2'b00, histogram_gain[i][1:0]};
      endcase
    end
    for (int d = 0; d < 16; d++) begin
      increment_next[d] = '0;
      for (int i = 0; i < 6; i++) begin
        increment_next[d] = increment_next[d] + 3'(in_scope[i] && digit[i] == 4'(d));
      end
      bucket_sum[d] = {1'b0, bucket[d]} + {6'd0, histogram_increment[d]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != STATE_HISTOGRAM) begin
      histogram_read_valid <= 1'b0;
      histogram_capture_valid <= 1'b0;
      histogram_scale_valid <= 1'b0;
      histogram_add_valid <= 1'b0;
    end else begin
      histogram_read_valid <= histogram_read;
      histogram_capture_valid <= histogram_read_valid;
      histogram_scale_valid <= histogram_capture_valid;
      histogram_add_valid <= histogram_scale_valid;
    end

    // Capture and scale six counts
    histogram_count[0] <= single_count;
    histogram_count[1] <= {single_rdata[25:16], low_pair[7:4]};
    for (int w = 0; w < 4; w++) begin
      histogram_count[2 + w] <= pair_rdata[32*w+18 +: 14];
    end
    histogram_length <= length_first;
    histogram_gain[0] <= scale(histogram_count[0], histogram_length);
    for (int i = 1; i < 6; i++) begin
      histogram_gain[i] <= histogram_count[i];
    end

    // Count the candidates of each digit
    for (int d = 0; d < 16; d++) begin
      histogram_increment[d] <= histogram_scale_valid ? increment_next[d] : 3'd0;
      if (state == STATE_HISTOGRAM && step == 11'd0) begin
        bucket[d] <= '0;
      end else if (histogram_add_valid) begin
        bucket[d] <= bucket_sum[d] > 9'd255 ? 8'd255 : bucket_sum[d][7:0];
      end else if (state == STATE_THRESHOLD) begin
        bucket[d] <= d == 0 ? 8'd0 : bucket[d - 1];
      end
    end
  end

  // Find the threshold digit from the top. The buckets shift up one place a cycle, so the walk reads
  // bucket 15 only.
  assign scan_digit = 4'd15 - step[3:0];
  assign scan_total = {1'b0, above} + {2'b00, bucket[15]};
  assign threshold_found = scan_total >= 10'd255;

  always_ff @(posedge clk) begin
    if (state == STATE_MERGE) begin
      pass <= '0;
      prefix <= '0;
      prefix_mask <= '0;
      above <= '0;
      select_all <= 1'b0;
    end else if (state == STATE_THRESHOLD) begin
      if (threshold_found) begin
        unique case (pass)
          2'd0: begin
            prefix[13:10] <= scan_digit;
            prefix_mask[13:10] <= 4'hF;
          end
          2'd1: begin
            prefix[9:6] <= scan_digit;
            prefix_mask[9:6] <= 4'hF;
          end
          2'd2: begin
            prefix[5:2] <= scan_digit;
            prefix_mask[5:2] <= 4'hF;
          end
          default: begin
            prefix[1:0] <= scan_digit[1:0];
            prefix_mask[1:0] <= 2'b11;
          end
        endcase
        pass <= pass + 2'd1;
      end else begin
        above <= scan_total[8:0];
        if (step[3:0] == 4'd15) begin
          select_all <= 1'b1;
        end
      end
    end
  end

  // Scan the candidates in scan order: tokens 0-255, tokens 256-511, then the pair sets. A row passes
  // the capture, scale, grade and offer stages, and each stage holds its row until the next one takes
  // it. A row that arrives from a macro while capture is full is read again.
  logic [9:0]  scan_row;
  logic        scan_issued;
  logic [9:0]  scan_address;
  logic        scan_issue;
  logic        scan_accept;
  logic        scan_finished;
  logic        capture_valid;
  logic        capture_pair;
  logic [3:0]  capture_length;
  logic [13:0] capture_count [4];
  logic [17:0] capture_tokens [4];
  logic        scaled_valid;
  logic        scaled_load;
  logic        scaled_pair;
  logic [3:0]  scaled_length;
  logic [13:0] scaled_gain [4];
  logic [17:0] scaled_tokens [4];
  logic        graded_valid;
  logic        graded_load;
  logic        graded_pair;
  logic [3:0]  graded_length;
  logic [13:0] graded_gain [4];
  logic [17:0] graded_tokens [4];
  logic [3:0]  graded_above;
  logic [3:0]  graded_tie;
  logic [3:0]  offer_mask;
  logic        offer_pair;
  logic [3:0]  offer_length;
  logic [13:0] offer_gain [4];
  logic [17:0] offer_tokens [4];
  logic [1:0]  offer_way;
  logic        offer_emit;
  logic        offer_finishing;
  logic        offer_load;
  logic [3:0]  offer_tie_pick;
  logic [2:0]  tie_rank;
  logic [2:0]  tie_picked;
  logic [7:0]  quota;

  assign offer_load = graded_valid && offer_finishing;
  assign graded_load = scaled_valid && (!graded_valid || offer_load);
  assign scaled_load = capture_valid && (!scaled_valid || graded_load);
  assign scan_accept = scan_issued && (!capture_valid || scaled_load);
  assign scan_address = scan_issued && !scan_accept ? scan_row :
                        scan_issued ? scan_row + 10'd1 : scan_row;
  assign scan_issue = state == STATE_SELECT && scan_address < SCAN_ROWS;
  assign scan_finished = !scan_issued && scan_row == SCAN_ROWS;

  // Pick ties in way order while the quota lasts
  always_comb begin
    tie_rank = '0;
    for (int w = 0; w < 4; w++) begin
      offer_tie_pick[w] = graded_tie[w] && (quota[7:2] != 6'd0 || tie_rank[1:0] < quota[1:0]);
      tie_rank = tie_rank + 3'(graded_tie[w]);
    end
    tie_picked = 3'(offer_tie_pick[0]) + 3'(offer_tie_pick[1]) + 3'(offer_tie_pick[2]) + 3'(offer_tie_pick[3]);
  end

  always_comb begin
    offer_way = 2'd3;
    for (int w = 3; w >= 0; w--) begin
      if (offer_mask[w]) begin
        offer_way = 2'(w);
      end
    end
  end

  // Build the list entries. Each job reads the old symbols of its two tokens and writes one
  // selected-list row.
  logic        job_valid;
  logic        job_start;
  logic        job_ready;
  logic        job_pair;
  logic [17:0] job_tokens;
  logic [13:0] job_gain;
  logic [3:0]  job_length;
  logic        lookup_valid;
  logic        lookup_pair;
  logic [17:0] lookup_tokens;
  logic [13:0] lookup_gain;
  logic [3:0]  lookup_length_first;
  logic [3:0]  lookup_length_second;
  logic        gather_valid;
  logic        gather_pair;
  logic [17:0] gather_tokens;
  logic [13:0] gather_gain;
  logic [3:0]  gather_length_first;
  logic [3:0]  gather_length_second;
  logic [63:0] gather_symbol_first;
  logic        assemble_valid;
  logic [17:0] assemble_tokens;
  logic [13:0] assemble_gain;
  logic [3:0]  assemble_length;
  logic [63:0] assemble_symbol_first;
  logic [63:0] assemble_symbol_second;
  logic [2:0]  assemble_shift;
  logic [63:0] assemble_bytes;
  logic [8:0]  symbol_total;
  logic        select_finished;

  assign job_start = job_valid && !lookup_valid;
  assign job_ready = !job_valid || job_start;
  assign offer_emit = offer_mask != 4'd0 && job_ready;
  assign offer_finishing = offer_mask == 4'd0 || (offer_emit && (offer_mask & (offer_mask - 4'd1)) == 4'd0);
  assign assemble_bytes = assemble_symbol_first | (assemble_symbol_second << {assemble_shift, 3'b000});
  assign select_finished = scan_finished && !capture_valid && !scaled_valid && !graded_valid &&
                           offer_mask == 4'd0 && !job_valid && !lookup_valid && !gather_valid && !assemble_valid;
  assign symbol_count = symbol_total;

  always_ff @(posedge clk) begin
    if (rst || state != STATE_SELECT) begin
      scan_row <= '0;
      scan_issued <= 1'b0;
      capture_valid <= 1'b0;
      scaled_valid <= 1'b0;
      graded_valid <= 1'b0;
      offer_mask <= '0;
      job_valid <= 1'b0;
      lookup_valid <= 1'b0;
      gather_valid <= 1'b0;
      assemble_valid <= 1'b0;
    end else begin
      scan_row <= scan_address;
      scan_issued <= scan_issue;
      if (scan_accept) begin
        capture_valid <= 1'b1;
      end else if (scaled_load) begin
        capture_valid <= 1'b0;
      end
      if (scaled_load) begin
        scaled_valid <= 1'b1;
      end else if (graded_load) begin
        scaled_valid <= 1'b0;
      end
      if (graded_load) begin
        graded_valid <= 1'b1;
      end else if (offer_load) begin
        graded_valid <= 1'b0;
      end
      if (offer_load) begin
        offer_mask <= graded_above | offer_tie_pick;
      end else if (offer_emit) begin
        offer_mask[offer_way] <= 1'b0;
      end
      if (offer_emit) begin
        job_valid <= 1'b1;
      end else if (job_start) begin
        job_valid <= 1'b0;
      end
      lookup_valid <= job_start;
      gather_valid <= lookup_valid;
      assemble_valid <= gather_valid;
    end

    if (state == STATE_THRESHOLD) begin
      quota <= 8'd255 - above[7:0];
    end else if (offer_load) begin
      quota <= quota - {5'd0, tie_picked};
    end

    // Capture counts and lengths
    if (scan_accept) begin
      capture_pair <= scan_row[9];
      capture_length <= 4'd1;
      for (int w = 0; w < 4; w++) begin
        capture_count[w] <= pair_rdata[32*w+18 +: 14];
        capture_tokens[w] <= pair_rdata[32*w +: 18];
      end
      if (!scan_row[9]) begin
        for (int w = 1; w < 4; w++) begin
          capture_count[w] <= '0;
        end
        capture_tokens[0] <= {NO_TOKEN, scan_row[8:0]};
        capture_count[0] <= scan_row[8] ? {single_rdata[25:16], low_pair[7:4]} : single_count;
        capture_length <= scan_row[8] ? 4'd1 : length_first;
      end
    end

    // Scale the single count
    if (scaled_load) begin
      scaled_pair <= capture_pair;
      scaled_length <= capture_length;
      scaled_gain[0] <= scale(capture_count[0], capture_length);
      for (int w = 1; w < 4; w++) begin
        scaled_gain[w] <= capture_count[w];
      end
      for (int w = 0; w < 4; w++) begin
        scaled_tokens[w] <= capture_tokens[w];
      end
    end

    // Grade each gain against the threshold
    if (graded_load) begin
      graded_pair <= scaled_pair;
      graded_length <= scaled_length;
      for (int w = 0; w < 4; w++) begin
        graded_gain[w] <= scaled_gain[w];
        graded_tokens[w] <= scaled_tokens[w];
        graded_above[w] <= select_all ? scaled_gain[w] != 14'd0 : scaled_gain[w] > prefix;
        graded_tie[w] <= !select_all && scaled_gain[w] == prefix;
      end
    end

    if (offer_load) begin
      offer_pair <= graded_pair;
      offer_length <= graded_length;
      for (int w = 0; w < 4; w++) begin
        offer_gain[w] <= graded_gain[w];
        offer_tokens[w] <= graded_tokens[w];
      end
    end

    // Start a job for the lowest way
    if (offer_emit) begin
      job_pair <= offer_pair;
      job_tokens <= offer_tokens[offer_way];
      job_gain <= offer_gain[offer_way];
      job_length <= offer_length;
    end
    lookup_pair <= job_pair;
    lookup_tokens <= job_tokens;
    lookup_gain <= job_gain;
    lookup_length_first <= job_pair ? length_first : job_length;
    lookup_length_second <= length_second;
    gather_pair <= lookup_pair;
    gather_tokens <= lookup_tokens;
    gather_gain <= lookup_gain;
    gather_length_first <= lookup_length_first;
    gather_length_second <= lookup_length_second;
    gather_symbol_first <= lookup_tokens[8] ? {56'd0, lookup_tokens[7:0]} : symbol_rdata;
    assemble_tokens <= gather_tokens;
    assemble_gain <= gather_gain;
    assemble_shift <= gather_length_first[2:0];
    assemble_length <= gather_pair ? gather_length_first + gather_length_second : gather_length_first;
    assemble_symbol_first <= gather_symbol_first;
    if (!gather_pair) begin
      assemble_symbol_second <= '0;
    end else if (gather_tokens[17]) begin
      assemble_symbol_second <= {56'd0, gather_tokens[16:9]};
    end else begin
      assemble_symbol_second <= symbol_rdata;
    end

    if (rst) begin
      symbol_total <= '0;
    end else if (state == STATE_THRESHOLD) begin
      symbol_total <= '0;
    end else if (assemble_valid) begin
      symbol_total <= symbol_total + 9'd1;
    end
  end

  // Install the new table
  install_phase_t install_phase;
  logic [8:0]     install_code;
  logic           install_listed;
  logic           install_next_listed;
  logic           install_finished;
  logic [63:0]    entry_bytes;
  logic [3:0]     entry_length;
  logic [14:0]    entry_gain;
  logic           entry_long;
  logic           old_hash_valid;
  logic [14:0]    old_hash_gain;
  logic [63:0]    old_first;
  logic           hash_replace;
  logic [2:0]     slot_free;
  logic           slot_found;
  logic [63:0]    first_update;

  assign install_listed = install_code < symbol_total;
  assign install_next_listed = install_code + 9'd1 < symbol_total;
  assign install_finished = state == STATE_INSTALL && install_phase == INSTALL_LOOKUP && install_code == 9'd255;
  assign entry_long = entry_length >= 4'd3;
  assign hash_replace = !old_hash_valid || old_hash_gain < entry_gain;
  assign slot_free = {!old_first[59], !old_first[42], !old_first[25]};

  // Update a first-byte entry
  always_comb begin
    first_update = old_first;
    slot_found = 1'b0;
    if (entry_length == 4'd1) begin
      slot_found = !old_first[8];
      first_update[8:0] = {1'b1, install_code[7:0]};
    end else begin
      for (int q = 0; q < 3; q++) begin
        if (slot_free[q] && !slot_found) begin
          first_update[9+17*q +: 17] = {1'b1, install_code[7:0], entry_bytes[15:8]};
          slot_found = 1'b1;
        end
      end
    end
  end

  // Step through the codes: three cycles for a listed code, one for a cleared one
  always_ff @(posedge clk) begin
    if (state != STATE_INSTALL) begin
      install_phase <= INSTALL_READ;
      install_code <= '0;
    end else begin
      unique case (install_phase)
        INSTALL_READ: begin
          install_phase <= INSTALL_CAPTURE;
        end
        INSTALL_CAPTURE: begin
          install_phase <= INSTALL_LOOKUP;
        end
        INSTALL_LOOKUP: begin
          if (install_listed) begin
            install_phase <= INSTALL_COMPARE;
          end else begin
            install_code <= install_code + 9'd1;
          end
        end
        INSTALL_COMPARE: begin
          install_phase <= INSTALL_UPDATE;
        end
        default: begin
          install_phase <= INSTALL_LOOKUP;
          install_code <= install_code + 9'd1;
        end
      endcase
    end
    if ((install_phase == INSTALL_CAPTURE && install_listed) ||
        (install_phase == INSTALL_UPDATE && install_next_listed)) begin
      entry_bytes <= heap_rdata[63:0];
      entry_length <= heap_rdata[67:64];
      entry_gain <= heap_rdata[82:68];
    end
    if (install_phase == INSTALL_COMPARE) begin
      old_hash_valid <= table_hash_rdata[91];
      old_hash_gain <= table_hash_rdata[90:76];
      old_first <= table_first_rdata;
    end
  end

  assign length_write = state == STATE_INSTALL && install_phase == INSTALL_LOOKUP;
  assign length_code = install_code[7:0];
  assign length_value = install_listed ? entry_length : 4'd0;

  // Register the wide clears. Each one reaches thousands of flops, so it starts from a flop set a cycle
  // ahead.
  always_ff @(posedge clk) begin
    length_clear <= rst || (state == STATE_IDLE && build_pending);
    low_clear <= (state == STATE_IDLE && build_pending) || (state == STATE_SELECT && select_finished);
  end

  // Set the read indexes a cycle ahead, so that each wide read multiplexer starts from a flop
  always_ff @(posedge clk) begin
    unique case (state)
      STATE_COUNT: begin
        low_row <= token_data[10*context_pointer +: 8];
      end
      STATE_MERGE: begin
        if (merge_active && merge_way_index == 2'd3) begin
          length_index_first <= merge_next[8:0];
          length_index_second <= merge_next[17:9];
        end else begin
          length_index_first <= gain_row[40:32];
          length_index_second <= gain_row[49:41];
        end
      end
      STATE_HISTOGRAM: begin
        low_row <= step[7:0];
        length_index_first <= {1'b0, step[7:0]};
      end
      STATE_SELECT: begin
        low_row <= scan_address[7:0];
        if (!scan_address[9]) begin
          length_index_first <= {1'b0, scan_address[7:0]};
        end else if (offer_emit) begin
          length_index_first <= offer_tokens[offer_way][8:0];
        end
        if (offer_emit) begin
          length_index_second <= offer_tokens[offer_way][17:9];
        end
      end
      default: begin
      end
    endcase
  end

  // Pair-count table port
  always_comb begin
    pair_ce = 1'b0;
    pair_we = 1'b0;
    pair_address = step[7:0];
    pair_wdata = '0;
    unique case (state)
      STATE_START: begin
        pair_ce = 1'b1;
        pair_we = 1'b1;
      end
      STATE_COUNT: begin
        pair_ce = bank_issue[0] || bank_write[0];
        pair_we = bank_write[0];
        pair_address = bank_write[0] ? write_set : request_set[0];
        pair_wdata = write_row;
      end
      STATE_MERGE: begin
        pair_ce = merge_read || result_valid;
        pair_we = result_valid;
        pair_address = result_valid ? result_set : step[9:2];
        pair_wdata = write_row;
      end
      STATE_HISTOGRAM: begin
        pair_ce = histogram_read;
      end
      STATE_SELECT: begin
        pair_ce = scan_issue && scan_address[9];
        pair_address = scan_address[7:0];
      end
      STATE_INSTALL: begin
        pair_ce = install_phase == INSTALL_LOOKUP;
        pair_we = 1'b1;
        pair_address = install_code[7:0];
      end
      default: begin
      end
    endcase
  end

  // Heap memory port
  always_comb begin
    heap_ce = 1'b0;
    heap_we = 1'b0;
    heap_address = step[7:0];
    heap_wdata = '0;
    unique case (state)
      STATE_IDLE, STATE_FINISH: begin
        heap_ce = packer_heap_ce;
        heap_we = packer_heap_we;
        heap_address = packer_heap_address;
        heap_wdata = packer_heap_wdata;
      end
      STATE_START: begin
        heap_ce = 1'b1;
        heap_we = 1'b1;
      end
      STATE_COUNT: begin
        heap_ce = bank_issue[1] || bank_write[1];
        heap_we = bank_write[1];
        heap_address = bank_write[1] ? write_set : request_set[1];
        heap_wdata = write_row;
      end
      STATE_MERGE: begin
        heap_ce = merge_read;
        heap_address = step[9:2];
      end
      STATE_SELECT: begin
        heap_ce = assemble_valid;
        heap_we = 1'b1;
        heap_address = symbol_total[7:0];
        heap_wdata = {27'd0, assemble_tokens[17:9], assemble_tokens[8:0], 1'b0, assemble_gain,
                      assemble_length, assemble_bytes};
      end
      STATE_INSTALL: begin
        unique case (install_phase)
          INSTALL_READ: begin
            heap_ce = install_listed;
            heap_address = install_code[7:0];
          end
          INSTALL_LOOKUP: begin
            heap_ce = 1'b1;
            heap_we = 1'b1;
            heap_address = install_code[7:0];
          end
          INSTALL_COMPARE: begin
            heap_ce = install_next_listed;
            heap_address = install_code[7:0] + 8'd1;
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // Single-count table port
  always_comb begin
    single_ce = 1'b0;
    single_we = 1'b0;
    single_address = step[7:0];
    single_wdata = '0;
    unique case (state)
      STATE_START: begin
        single_ce = 1'b1;
        single_we = 1'b1;
      end
      STATE_COUNT: begin
        single_ce = spill_pop || spill_phase == 2'd2;
        single_we = spill_phase == 2'd2;
        single_address = spill_phase == 2'd2 ? spill_token[7:0] : spill_queue[spill_head][7:0];
        single_wdata = spill_row;
        if (spill_token[8]) begin
          single_wdata[31:16] = spill_row[31:16] + 16'd1;
        end else begin
          single_wdata[15:0] = spill_row[15:0] + 16'd1;
        end
      end
      STATE_HISTOGRAM: begin
        single_ce = histogram_read;
      end
      STATE_SELECT: begin
        single_ce = scan_issue && !scan_address[9];
        single_address = scan_address[7:0];
      end
      STATE_INSTALL: begin
        single_ce = install_phase == INSTALL_LOOKUP;
        single_we = 1'b1;
        single_address = install_code[7:0];
      end
      default: begin
      end
    endcase
  end

  // Symbol store port
  always_comb begin
    store_ce = 1'b0;
    store_we = 1'b0;
    store_address = step[7:0];
    store_wdata = '0;
    unique case (state)
      STATE_IDLE, STATE_FINISH: begin
        store_ce = packer_symbol_ce;
        store_address = packer_symbol_address;
      end
      STATE_CLEAR: begin
        store_ce = 1'b1;
        store_we = 1'b1;
      end
      STATE_SELECT: begin
        store_ce = (job_start && !job_tokens[8]) || (lookup_valid && lookup_pair && !lookup_tokens[17]);
        store_address = lookup_valid ? lookup_tokens[16:9] : job_tokens[7:0];
      end
      STATE_INSTALL: begin
        store_ce = install_phase == INSTALL_LOOKUP;
        store_we = 1'b1;
        store_address = install_code[7:0];
        store_wdata = install_listed ? entry_bytes : 64'd0;
      end
      default: begin
      end
    endcase
  end

  // Lane table ports
  always_comb begin
    table_hash_ce = 1'b0;
    table_hash_we = 1'b0;
    table_hash_address = step[7:0];
    table_hash_wdata = '0;
    table_first_ce = 1'b0;
    table_first_we = 1'b0;
    table_first_address = step[7:0];
    table_first_wdata = '0;
    unique case (state)
      STATE_CLEAR, STATE_START: begin
        table_hash_ce = 1'b1;
        table_hash_we = 1'b1;
        table_first_ce = 1'b1;
        table_first_we = 1'b1;
      end
      STATE_MERGE: begin
        table_hash_ce = step < 11'd256;
        table_hash_we = 1'b1;
        table_first_ce = step < 11'd256;
        table_first_we = 1'b1;
      end
      STATE_INSTALL: begin
        table_hash_address = long_hash(entry_bytes[23:0]);
        table_hash_wdata = {36'd0, 1'b1, entry_gain, install_code[7:0], entry_length, entry_bytes};
        table_first_address = entry_bytes[7:0];
        table_first_wdata = first_update;
        if (install_phase == INSTALL_LOOKUP && install_listed) begin
          table_hash_ce = entry_long;
          table_first_ce = !entry_long;
        end
        if (install_phase == INSTALL_UPDATE) begin
          table_hash_ce = entry_long && hash_replace;
          table_hash_we = 1'b1;
          table_first_ce = !entry_long && slot_found;
          table_first_we = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Phase sequence
  assign handout_begin = walk_finished ||
                         (state == STATE_INSTALL && install_finished && round != LAST_ROUND);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_CLEAR;
      step <= '0;
      round <= '0;
      clear_done <= 1'b0;
      build_done <= 1'b0;
    end else begin
      build_done <= 1'b0;
      step <= step + 11'd1;
      unique case (state)
        STATE_CLEAR: begin
          if (step == 11'd255) begin
            state <= STATE_IDLE;
            clear_done <= 1'b1;
          end
        end
        STATE_IDLE: begin
          step <= '0;
          round <= '0;
          if (build_pending) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (step == 11'd255) begin
            state <= STATE_WALK;
          end
        end
        STATE_WALK: begin
          if (walk_finished) begin
            state <= STATE_HANDOUT;
          end
        end
        STATE_HANDOUT: begin
          if (handout_last) begin
            state <= STATE_COUNT;
          end
        end
        STATE_COUNT: begin
          step <= '0;
          if (count_finished) begin
            state <= STATE_MERGE;
          end
        end
        STATE_MERGE: begin
          if (merge_finished) begin
            state <= STATE_HISTOGRAM;
            step <= '0;
          end
        end
        STATE_HISTOGRAM: begin
          if (step == 11'd259) begin
            state <= STATE_THRESHOLD;
            step <= '0;
          end
        end
        STATE_THRESHOLD: begin
          if (threshold_found && pass != 2'd3) begin
            state <= STATE_HISTOGRAM;
            step <= '0;
          end else if (threshold_found || step[3:0] == 4'd15) begin
            state <= STATE_SELECT;
          end
        end
        STATE_SELECT: begin
          if (select_finished) begin
            state <= STATE_INSTALL;
          end
        end
        STATE_INSTALL: begin
          if (install_finished) begin
            round <= round + 3'd1;
            if (round == LAST_ROUND) begin
              state <= STATE_FINISH;
              build_done <= 1'b1;
            end else begin
              state <= STATE_HANDOUT;
            end
          end
        end
        default: begin
          // Wait for build_pending to fall, so that a level still high after build_done starts nothing
          if (!build_pending) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && build_pending) begin
      sample_size <= sample_bytes;
    end
  end

endmodule
