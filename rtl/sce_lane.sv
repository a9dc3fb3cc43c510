// Encoder lane
module sce_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 2,
  parameter int ROWS  = 32
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          encode_mode,

  input  logic [3:0]                    work_valid,
  output logic [3:0]                    work_ready,
  input  logic [12:0]                   work_start,
  input  logic [13:0]                   work_length,
  input  logic [12:0]                   work_string_left,
  output logic [3:0]                    context_idle,

  output logic                          ring_read_request,
  output logic [7:0]                    ring_read_address,
  input  logic                          ring_read_grant,
  input  logic [255:0]                  ring_read_data,
  output logic                          ring_release,
  output logic [7:0]                    ring_release_address,

  output logic [3:0]                    token_valid,
  output logic [39:0]                   token_data,
  input  logic [3:0]                    token_pop,

  output logic                          line_valid,
  input  logic                          line_ready,
  output logic [$clog2(4*LANES)-1:0]    line_context,
  output logic [127:0]                  line_data,
  input  logic [3:0]                    line_freed,

  input  logic                          table_select,
  input  logic                          table_hash_ce,
  input  logic                          table_hash_we,
  input  logic [7:0]                    table_hash_address,
  input  logic [127:0]                  table_hash_wdata,
  output logic [127:0]                  table_hash_rdata,
  input  logic                          table_first_ce,
  input  logic                          table_first_we,
  input  logic [7:0]                    table_first_address,
  input  logic [63:0]                   table_first_wdata,
  output logic [63:0]                   table_first_rdata,

  input  logic                          bist_select,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_address,
  input  logic                          bist_data,
  input  logic                          bist_expect,
  input  logic                          bist_check,
  output logic [1:0]                    bist_error
);


  localparam int CW = $clog2(4 * LANES);
  localparam logic [CW-1:0] CONTEXT_BASE = CW'(4 * LANE);
  localparam logic [3:0] LINE_DEPTH = 4'd4;
  localparam logic [5:0] CREDIT_START = 6'(ROWS);

  // Long-symbol hash slot of the first three bytes
  function automatic logic [7:0] long_hash(input logic [23:0] bytes);
    return bytes[7:0] ^ {bytes[12:8], bytes[15:13]} ^ {bytes[17:16], bytes[23:18]};
  endfunction

  // Context rotation
  logic [1:0] turn;
  logic [1:0] b_context;
  logic [1:0] d_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign b_context = turn - 2'd1;
  assign d_context = turn + 2'd1;

  // Context state
  logic [3:0]   item_active;
  logic [13:0]  item_left [4];
  logic [4:0]   item_offset [4];
  logic [3:0]   waiting_valid;
  logic [12:0]  waiting_start [4];
  logic [13:0]  waiting_length [4];
  logic [13:0]  string_left [4];
  logic [12:0]  waiting_string_left [4];
  logic [3:0]   string_first;
  logic [7:0]   current_fetch_address [4];
  logic [8:0]   current_fetch_beats [4];
  logic [7:0]   waiting_fetch_address [4];
  logic [8:0]   waiting_fetch_beats [4];
  logic [3:0]   front_valid;
  logic [3:0]   back_valid;
  logic [255:0] front_data [4];
  logic [255:0] back_data [4];
  logic [7:0]   front_address [4];
  logic [7:0]   back_address [4];
  logic [1:0]   release_count [4];
  logic [7:0]   release_first [4];
  logic [7:0]   release_second [4];
  logic [2:0]   token_count [4];
  logic [1:0]   token_write [4];
  logic [1:0]   token_read [4];
  logic [9:0]   token_store [16];
  logic [3:0]   row_fill [4];
  logic [119:0] row_bytes [4];
  logic [5:0]   credits [4];

  // Line buffer state
  logic [129:0] line_store [4];
  logic [1:0]   line_write;
  logic [1:0]   line_read;
  logic [2:0]   line_count;

  // Pipeline registers
  logic         a_lookup;
  logic         a_empty;
  logic [1:0]   a_rows;
  logic [63:0]  a_window;
  logic [3:0]   a_limit;
  logic [3:0]   a_span;
  logic         a_header;
  logic [63:0]  a_passable;
  logic [5:0]   a_index;
  logic [5:0]   a_run_cap;
  logic         a_window_ready;

  logic         b_valid;
  logic         b_lookup;
  logic [1:0]   b_rows;
  logic [63:0]  b_window;
  logic [3:0]   b_limit;
  logic [3:0]   b_span;
  logic         b_header;
  logic [5:0]   b_run;
  logic         b_run_pass;

  logic         c_valid;
  logic         c_lookup;
  logic [1:0]   c_rows;
  logic [5:0]   c_advance;
  logic [8:0]   c_token;
  logic         c_active;
  logic [13:0]  c_left;
  logic         c_left_small;
  logic [4:0]   c_offset;
  logic         c_waiting;
  logic [4:0]   c_start;
  logic [13:0]  c_waiting_length;
  logic [3:0]   c_fill;
  logic         c_header;
  logic         c_string_end;
  logic [13:0]  c_header_length;
  logic [13:0]  c_string_left;
  logic [12:0]  c_waiting_string_left;

  logic         d_valid;
  logic         d_lookup;
  logic [8:0]   d_token;
  logic         d_end;
  logic         d_promote;
  logic [1:0]   d_pops;
  logic [5:0]   d_index;
  logic         d_next_active;
  logic [13:0]  d_next_left;
  logic [4:0]   d_next_offset;
  logic [3:0]   d_limit;
  logic [3:0]   d_item_limit;
  logic [3:0]   d_fill;
  logic [3:0]   d_count;
  logic         d_full;
  logic         d_spill;
  logic [3:0]   d_next_fill;
  logic         d_push_first;
  logic         d_push_second;
  logic [2:0]   d_outputs;
  logic [1:0]   d_next_rows;
  logic         d_header;
  logic         d_string_end;
  logic [13:0]  d_next_string_left;
  logic         d_next_header;

  // Work intake
  logic [3:0]  work_accept;
  logic [13:0] work_end;
  logic [8:0]  work_beats;

  assign work_ready = ~waiting_valid;
  assign work_accept = work_valid & ~waiting_valid;
  assign work_end = {9'd0, work_start[4:0]} + work_length + 14'd31;
  assign work_beats = work_length == 14'd0 ? 9'd0 : work_end[13:5];

  // Stage A: address the tables with the lookup decided in stage D
  logic a_issue_lookup;
  logic a_issue;

  assign a_issue_lookup = a_lookup && !table_select;
  assign a_issue = a_issue_lookup || a_empty;

  logic         hash_ce;
  logic         hash_we;
  logic [7:0]   hash_address;
  logic [127:0] hash_rdata;
  logic         first_ce;
  logic         first_we;
  logic [7:0]   first_address;
  logic [63:0]  first_rdata;

  assign hash_ce = table_select ? table_hash_ce : a_lookup;
  assign hash_we = table_select & table_hash_we;
  assign hash_address = table_select ? table_hash_address : long_hash(a_window[23:0]);
  assign first_ce = table_select ? table_first_ce : a_lookup;
  assign first_we = table_select & table_first_we;
  assign first_address = table_select ? table_first_address : a_window[7:0];
  assign table_hash_rdata = hash_rdata;
  assign table_first_rdata = first_rdata;

  sce_sram_256x128 u_hash_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (hash_ce),
    .we           (hash_we),
    .address      (hash_address),
    .wdata        (table_hash_wdata),
    .rdata        (hash_rdata),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[0])
  );

  sce_sram_256x64 u_first_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (first_ce),
    .we           (first_we),
    .address      (first_address),
    .wdata        (table_first_wdata),
    .rdata        (first_rdata),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error[1])
  );

  // Measure the run of empty strings from the window's start, up to one beat. A header slot passes
  // the run alone where the run reaches past its window or the window is not complete; such a slot
  // with no run passes nothing.
  logic [63:0] a_passable_ahead;
  logic [5:0]  a_run_bytes;
  logic [5:0]  a_run;
  logic        a_run_pass;

  assign a_passable_ahead = a_passable >> a_index;

  always_comb begin
    a_run_bytes = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!a_passable_ahead[i]) begin
        a_run_bytes = 6'(i);
      end
    end
  end

  assign a_run = a_run_cap < a_run_bytes ? a_run_cap : a_run_bytes;
  assign a_run_pass = a_header && (a_run > 6'd8 || !a_window_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_rows <= 2'd0;
    end else begin
      b_valid <= a_issue;
      b_rows <= a_issue ? a_rows : 2'd0;
    end
    b_lookup <= a_issue_lookup;
    b_window <= a_window;
    b_limit <= a_limit;
    b_span <= a_span;
    b_header <= a_header;
    b_run <= a_run;
    b_run_pass <= a_run_pass;
  end

  // Stage B: compare the long symbol and the two-byte slots
  logic [3:0]  b_long_length;
  logic [7:0]  b_byte_equal;
  logic [7:0]  b_byte_covered;
  logic        b_long_hit;
  logic [2:0]  b_pair_hit;
  logic [23:0] b_pair_code;

  assign b_long_length = hash_rdata[67:64];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      b_byte_equal[i] = b_window[8*i +: 8] == hash_rdata[8*i +: 8];
      b_byte_covered[i] = 4'(i) < b_long_length;
    end
    for (int q = 0; q < 3; q++) begin
      b_pair_hit[q] = first_rdata[9 + 17*q + 16] && first_rdata[9 + 17*q +: 8] == b_window[15:8] &&
                      b_limit >= 4'd2;
      b_pair_code[8*q +: 8] = first_rdata[9 + 17*q + 8 +: 8];
    end
  end

  assign b_long_hit = hash_rdata[91] && b_long_length <= b_limit && &(b_byte_equal | ~b_byte_covered);

  // Read sample string headers: from byte 0 in a header slot, and after a token that ends its string
  // where the window reaches past that end (the span). Both pass every empty string in reach and the
  // header after them, so that headers seldom take a slot and hold back the counting order. A header
  // slot whose run of empty strings reaches past the window passes the whole run measured in stage A.
  logic [3:0]  b_header_start;
  logic [8:0]  b_empty_end;
  logic [3:0]  b_header_at;
  logic [7:0]  b_header_first;
  logic [7:0]  b_header_second;
  logic        b_header_long;
  logic        b_header_fits;
  logic [3:0]  b_header_advance;
  logic [13:0] b_header_length;

  assign b_header_start = b_header ? 4'd0 : b_limit;

  // Mark each byte at which the run of empty strings may end
  always_comb begin
    for (int p = 0; p <= 8; p++) begin
      b_empty_end[p] = 4'(p) == b_header_start;
      if (p >= 1 && 4'(p) <= b_span && b_empty_end[p-1] && b_window[8*(p-1) +: 8] == 8'h00) begin
        b_empty_end[p] = 1'b1;
      end
      if (p >= 2 && 4'(p) <= b_span && b_empty_end[p-2] && b_window[8*(p-2) +: 8] == 8'h80 &&
          b_window[8*(p-1) +: 8] == 8'h00) begin
        b_empty_end[p] = 1'b1;
      end
    end
  end

  // Take the header after the run
  always_comb begin
    b_header_at = 4'd0;
    for (int p = 1; p <= 8; p++) begin
      if (b_empty_end[p]) begin
        b_header_at = 4'(p);
      end
    end
  end

  assign b_header_first = b_window[8*b_header_at[2:0] +: 8];
  assign b_header_second = b_header_at[2:0] == 3'd7 ? 8'h00 : b_window[8*(b_header_at[2:0] + 3'd1) +: 8];
  assign b_header_long = b_header_first[7] && b_header_at + 4'd2 <= b_span;

  // A header cut by the span waits for the next slot; one at the front is always taken, cut or not
  assign b_header_fits = b_header_at == 4'd0 || (b_header_at < b_span && (b_header_long || !b_header_first[7]));
  assign b_header_advance = b_header_fits ? b_header_at + (b_header_long ? 4'd2 : 4'd1) : b_header_at;

  // Saturate a length of 16,384 or more, which runs past any segment anyway
  always_comb begin
    if (!b_header_fits) begin
      b_header_length = 14'd0;
    end else if (!b_header_first[7]) begin
      b_header_length = {7'd0, b_header_first[6:0]};
    end else if (b_header_first[6]) begin
      b_header_length = 14'h3FFF;
    end else begin
      b_header_length = {b_header_first[5:0], b_header_second};
    end
  end

  // Choose the token: long symbol, two-byte slot, one-byte code, then escape
  logic [3:0] b_advance;
  logic [8:0] b_token;
  logic       b_fills_limit;
  logic       b_string_end;

  always_comb begin
    if (b_long_hit) begin
      b_advance = b_long_length;
      b_fills_limit = b_long_length == b_limit;
      b_token = {1'b0, hash_rdata[75:68]};
    end else if (b_pair_hit[0]) begin
      b_advance = 4'd2;
      b_fills_limit = b_limit == 4'd2;
      b_token = {1'b0, b_pair_code[7:0]};
    end else if (b_pair_hit[1]) begin
      b_advance = 4'd2;
      b_fills_limit = b_limit == 4'd2;
      b_token = {1'b0, b_pair_code[15:8]};
    end else if (b_pair_hit[2]) begin
      b_advance = 4'd2;
      b_fills_limit = b_limit == 4'd2;
      b_token = {1'b0, b_pair_code[23:16]};
    end else if (first_rdata[8]) begin
      b_advance = 4'd1;
      b_fills_limit = b_limit == 4'd1;
      b_token = {1'b0, first_rdata[7:0]};
    end else begin
      b_advance = 4'd1;
      b_fills_limit = b_limit == 4'd1;
      b_token = {1'b1, b_window[7:0]};
    end
  end

  // Only a string's end leaves a span beyond the limit
  assign b_string_end = !b_header && b_fills_limit && b_limit < b_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_rows <= 2'd0;
    end else begin
      c_valid <= b_valid;
      c_rows <= b_rows;
    end
    c_lookup <= b_lookup;
    if (b_run_pass) begin
      c_advance <= b_run;
    end else begin
      c_advance <= {2'b00, b_header || b_string_end ? b_header_advance : b_advance};
    end
    c_token <= b_token;
    c_header <= b_header;
    c_string_end <= b_string_end;
    c_header_length <= b_run_pass ? 14'd0 : b_header_length;
  end

  // Read the context's state a stage early; only its own stage D changes it
  always_ff @(posedge clk) begin
    c_active <= item_active[b_context];
    c_left <= item_left[b_context];
    c_left_small <= item_left[b_context][13:5] == 9'd0;
    c_offset <= item_offset[b_context];
    c_waiting <= waiting_valid[b_context];
    c_start <= waiting_start[b_context][4:0];
    c_waiting_length <= waiting_length[b_context];
    c_fill <= row_fill[b_context];
    c_string_left <= string_left[b_context];
    c_waiting_string_left <= waiting_string_left[b_context];
  end

  // Stage C: plan the context's next state
  logic [5:0]  c_step;
  logic [5:0]  c_offset_sum;
  logic        c_end;
  logic        c_finish;
  logic [4:0]  c_small_left;
  logic [3:0]  c_stay_limit;
  logic        c_stay_final;
  logic [3:0]  c_waiting_limit;
  logic        c_waiting_final;
  logic        c_promote;
  logic [1:0]  c_pops;
  logic [5:0]  c_index;
  logic        c_next_active;
  logic [13:0] c_next_left;
  logic [3:0]  c_item_limit;
  logic [3:0]  c_limit;
  logic        c_final;
  logic        c_header_turn;
  logic        c_string_turn;
  logic [13:0] c_next_string_left;
  logic        c_next_header;
  logic [3:0]  c_string_limit;

  assign c_step = c_valid && c_lookup ? c_advance : 6'd0;
  assign c_offset_sum = {1'b0, c_offset} + c_step;
  assign c_end = c_left_small && {1'b0, c_left[4:0]} == c_step;
  assign c_finish = c_valid ? !c_lookup || c_end : !c_active;

  // Bound the window by the bytes left, using only the low bits below 32
  assign c_small_left = c_left[4:0] - c_step[4:0];
  assign c_stay_limit = !c_left_small || c_small_left > 5'd8 ? 4'd8 : c_small_left[3:0];
  assign c_stay_final = c_left_small && c_small_left <= 5'd8;
  assign c_waiting_limit = c_waiting_length > 14'd8 ? 4'd8 : c_waiting_length[3:0];
  assign c_waiting_final = c_waiting_length <= 14'd8;

  always_comb begin
    if (c_finish) begin
      c_promote = c_waiting;
      c_pops = 2'd0;
      if (c_valid && c_lookup) begin
        c_pops = c_offset_sum > 6'd32 ? 2'd2 : 2'd1;
      end
      c_index = {c_valid && c_lookup, c_start};
      c_next_active = c_waiting;
      c_next_left = c_waiting_length;
      c_item_limit = c_waiting ? c_waiting_limit : 4'd0;
      c_final = c_waiting_final;
    end else begin
      c_promote = 1'b0;
      c_pops = {1'b0, c_offset_sum[5]};
      c_index = c_offset_sum;
      c_next_active = c_active;
      c_next_left = c_left - {8'd0, c_step};
      c_item_limit = c_stay_limit;
      c_final = c_stay_final;
    end
  end

  // Count the string bytes left in build mode; none left makes the next turn a header slot
  assign c_header_turn = c_valid && c_lookup && c_header;
  assign c_string_turn = c_valid && c_lookup && c_string_end;

  always_comb begin
    if (c_finish) begin
      c_next_string_left = {1'b0, c_waiting_string_left};
    end else if (c_header_turn || c_string_turn) begin
      c_next_string_left = c_header_length;
    end else begin
      c_next_string_left = c_string_left - {8'd0, c_step};
    end
  end

  assign c_next_header = !encode_mode && c_next_string_left == 14'd0;
  assign c_string_limit = c_next_string_left > 14'd8 ? 4'd8 : c_next_string_left[3:0];
  assign c_limit = encode_mode || c_next_header || c_item_limit < c_string_limit ? c_item_limit : c_string_limit;

  // Plan the segment row
  logic       c_escape;
  logic [4:0] c_total;
  logic       c_full;
  logic       c_spill;
  logic       c_append;
  logic [3:0] c_next_fill;
  logic       c_push_first;
  logic       c_push_second;
  logic [1:0] c_next_rows;
  logic [2:0] c_outputs;

  assign c_escape = c_token[8];
  assign c_total = {1'b0, c_fill} + (c_escape ? 5'd2 : 5'd1);
  assign c_full = c_total >= 5'd15;
  assign c_spill = c_total == 5'd16;
  assign c_append = encode_mode && c_valid && c_lookup;
  assign c_push_first = encode_mode && c_valid && (!c_lookup || c_full || c_end);
  assign c_push_second = c_append && c_spill && c_end;

  always_comb begin
    c_next_fill = c_fill;
    if (c_append) begin
      if (c_end) begin
        c_next_fill = 4'd0;
      end else if (c_full) begin
        c_next_fill = {3'd0, c_spill};
      end else begin
        c_next_fill = c_total[3:0];
      end
    end
  end

  // Bound the segment rows of the next lookup: two only for an escape pair that ends a full row and the item
  always_comb begin
    c_next_rows = 2'd0;
    if (encode_mode) begin
      if (c_limit == 4'd0) begin
        c_next_rows = 2'd1;
      end else if (c_final && c_next_fill == 4'd14) begin
        c_next_rows = 2'd2;
      end else if (c_final || c_next_fill >= 4'd13) begin
        c_next_rows = 2'd1;
      end
    end
  end

  assign c_outputs = {2'b00, c_push_first} + {2'b00, c_push_second} + {1'b0, c_next_rows};

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_promote <= 1'b0;
      d_next_active <= 1'b0;
      d_pops <= 2'd0;
      d_push_first <= 1'b0;
      d_push_second <= 1'b0;
      d_header <= 1'b0;
      d_string_end <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_promote <= c_promote;
      d_next_active <= c_next_active;
      d_pops <= c_pops;
      d_push_first <= c_push_first;
      d_push_second <= c_push_second;
      d_header <= c_header_turn;
      d_string_end <= c_string_turn;
    end
    d_next_string_left <= c_next_string_left;
    d_next_header <= c_next_header;
    d_lookup <= c_lookup;
    d_token <= c_token;
    d_end <= c_end;
    d_index <= c_index;
    d_next_left <= c_next_left;
    d_next_offset <= c_index[4:0];
    d_limit <= c_limit;
    d_item_limit <= c_item_limit;
    d_fill <= c_fill;
    d_count <= c_full ? 4'd15 : c_total[3:0];
    d_full <= c_full;
    d_spill <= c_spill;
    d_next_fill <= c_next_fill;
    d_outputs <= c_outputs;
    d_next_rows <= c_next_rows;
  end

  // Stage D: take the window from the two beats, zero past the end of the item
  logic [511:0] d_source;
  logic [511:0] d_shifted;
  logic [63:0]  d_window;

  assign d_source = {back_data[d_context], front_data[d_context]};
  assign d_shifted = d_source >> {d_index, 3'b000};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      d_window[8*i +: 8] = 4'(i) < d_item_limit ? d_shifted[8*i +: 8] : 8'd0;
    end
  end

  // Check that the window's bytes have arrived
  logic [6:0] d_window_end;
  logic       d_ready;

  assign d_window_end = {1'b0, d_index} + {3'b000, d_limit};
  assign d_ready = d_limit != 4'd0 && d_pops != 2'd2 && d_window_end <= 7'd64 &&
                   (d_index[5] || front_valid[d_context]) && (d_window_end <= 7'd32 || back_valid[d_context]);

  // Let stage B read on to the item's end where the string ends first and those bytes have arrived
  logic [6:0] d_tail_end;
  logic       d_tail_ready;

  assign d_tail_end = {1'b0, d_index} + {3'b000, d_item_limit};
  assign d_tail_ready = d_tail_end <= 7'd32 || (back_valid[d_context] && d_tail_end <= 7'd64);

  // Mark the bytes of the two beats that a run of empty strings may pass. A run holds only 0x00 and
  // 0x80 0x00, so it ends at the first other byte or at a 0x80 not followed by 0x00, and that byte
  // starts a header. Stage A measures the run from the next window's start. It stops at the item's
  // end, or 8 bytes before it where 32 bytes or more are left, since stage C bounds the next window
  // by the low bits of the bytes left only below 32, and two beats passed leave no run.
  logic [63:0] d_arrived;
  logic [63:0] d_zero;
  logic [63:0] d_passable;
  logic [5:0]  d_run_cap;
  logic        d_window_ready;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      d_arrived[q] = q < 32 ? front_valid[d_context] : back_valid[d_context];
      d_zero[q] = d_source[8*q +: 8] == 8'h00;
    end
    for (int q = 0; q < 64; q++) begin
      d_passable[q] = d_arrived[q] && (d_zero[q] || (q < 63 && d_source[8*q +: 8] == 8'h80 && d_arrived[(q + 1) % 64] &&
                                                     d_zero[(q + 1) % 64]));
    end
  end

  always_comb begin
    if (d_pops == 2'd2) begin
      d_run_cap = 6'd0;
    end else if (d_next_left >= 14'd40) begin
      d_run_cap = 6'd32;
    end else if (d_next_left >= 14'd32) begin
      d_run_cap = 6'(d_next_left - 14'd8);
    end else begin
      d_run_cap = d_next_left[5:0];
    end
  end

  assign d_window_ready = d_limit != 4'd0 && d_ready;

  // Fill segment rows in encode mode
  logic         d_escape;
  logic [7:0]   d_first_byte;
  logic [119:0] d_inserted;
  logic [119:0] d_masked;
  logic         d_append;
  logic [1:0]   d_pushes;
  logic [127:0] line_first;
  logic [127:0] line_second;

  assign d_escape = d_token[8];
  assign d_first_byte = d_escape ? 8'hFF : d_token[7:0];
  assign d_append = encode_mode && d_valid && d_lookup;
  assign d_pushes = {1'b0, d_push_first} + {1'b0, d_push_second};

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      if (5'(i) == {1'b0, d_fill}) begin
        d_inserted[8*i +: 8] = d_first_byte;
      end else if (d_escape && 5'(i) == {1'b0, d_fill} + 5'd1) begin
        d_inserted[8*i +: 8] = d_token[7:0];
      end else begin
        d_inserted[8*i +: 8] = row_bytes[d_context][8*i +: 8];
      end
      d_masked[8*i +: 8] = 4'(i) < d_count ? d_inserted[8*i +: 8] : 8'd0;
    end
  end

  assign line_first = d_lookup ? {d_masked, d_end && !d_spill, 3'b000, d_count} : {120'd0, 8'h80};
  assign line_second = {112'd0, d_token[7:0], 8'h81};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        row_fill[c] <= 4'd0;
      end
    end else begin
      row_fill[d_context] <= d_next_fill;
    end
    if (d_append) begin
      row_bytes[d_context] <= d_full ? {d_inserted[119:8], d_token[7:0]} : d_inserted;
    end
  end

  // Decide the context's next lookup; entries freed in this cycle are left for the next turn. A header
  // slot emits no token, so it needs no free token slot.
  logic [3:0] line_base;
  logic       next_room;

  assign line_base = {1'b0, line_count} + {2'b00, a_lookup || a_empty ? a_rows : 2'd0} + {2'b00, b_rows} +
                     {2'b00, c_rows};

  always_comb begin
    if (encode_mode) begin
      next_room = credits[d_context] >= {3'd0, d_outputs} && line_base + {1'b0, d_outputs} <= LINE_DEPTH;
    end else begin
      next_room = d_next_header || token_count[d_context] + {2'd0, d_valid && d_lookup} < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_lookup <= 1'b0;
      a_empty <= 1'b0;
      a_rows <= 2'd0;
    end else begin
      a_lookup <= d_next_active && d_limit != 4'd0 && (d_ready || d_next_header) && next_room;
      a_empty <= d_next_active && d_limit == 4'd0 && next_room;
      a_rows <= d_next_rows;
    end
    a_window <= d_window;
    a_limit <= d_limit;
    a_span <= d_tail_ready ? d_item_limit : d_limit;
    a_header <= d_next_header;
    a_passable <= d_passable;
    a_index <= d_index;
    a_run_cap <= d_run_cap;
    a_window_ready <= d_window_ready;
  end

  // Update the items
  logic [3:0] promote;

  assign promote = d_promote ? 4'd1 << d_context : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_active <= '0;
      waiting_valid <= '0;
    end else begin
      item_active[d_context] <= d_next_active;
      waiting_valid <= (waiting_valid & ~promote) | work_accept;
    end
    item_left[d_context] <= d_next_left;
    item_offset[d_context] <= d_next_offset;
    string_left[d_context] <= d_next_string_left;
    for (int c = 0; c < 4; c++) begin
      if (work_accept[c]) begin
        waiting_start[c] <= work_start;
        waiting_length[c] <= work_length;
        waiting_string_left[c] <= work_string_left;
      end
    end
  end

  // Flag the first token after a header slot
  always_ff @(posedge clk) begin
    if (rst) begin
      string_first <= '0;
    end else if (d_valid && d_lookup) begin
      string_first[d_context] <= d_header || d_string_end;
    end
  end

  // Ring fetch, one beat ahead
  logic       arrival_valid;
  logic [1:0] arrival_context;
  logic [7:0] arrival_address;
  logic [1:0] request_context;
  logic       request_granted;
  logic       request_free;
  logic [3:0] fetch_want;
  logic [3:0] fetch_wanted;
  logic [3:0] fetch_candidate;
  logic       fetch_found;
  logic [1:0] fetch_pick;
  logic [1:0] fetch_slot;
  logic [3:0] arrival;

  assign request_granted = ring_read_request && ring_read_grant;
  assign request_free = !ring_read_request || ring_read_grant;

  // A beat that stage D passes frees its place in this cycle
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      arrival[c] = arrival_valid && arrival_context == 2'(c);
      fetch_want[c] = (current_fetch_beats[c] != 9'd0 || waiting_fetch_beats[c] != 9'd0) &&
                      {2'b00, front_valid[c]} + {2'b00, back_valid[c]} + {2'b00, arrival[c]} <
                      3'd2 + (d_context == 2'(c) ? {1'b0, d_pops} : 3'd0);
    end
  end

  // Pick from the needs registered last cycle; skip the pending request and the one just granted, whose counts are behind
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_wanted <= '0;
    end else begin
      fetch_wanted <= fetch_want;
    end
  end

  assign fetch_candidate = fetch_wanted & ~(ring_read_request ? 4'd1 << request_context : 4'd0) & ~arrival;

  always_comb begin
    fetch_found = 1'b0;
    fetch_pick = request_context;
    for (int i = 4; i >= 1; i--) begin
      fetch_slot = request_context + 2'(i);
      if (fetch_candidate[fetch_slot]) begin
        fetch_found = 1'b1;
        fetch_pick = fetch_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_read_request <= 1'b0;
      request_context <= 2'd0;
      arrival_valid <= 1'b0;
    end else begin
      if (request_free) begin
        ring_read_request <= fetch_found;
      end
      if (request_free && fetch_found) begin
        request_context <= fetch_pick;
      end
      arrival_valid <= request_granted;
    end
    if (request_free && fetch_found) begin
      ring_read_address <= current_fetch_beats[fetch_pick] != 9'd0 ? current_fetch_address[fetch_pick] :
                           waiting_fetch_address[fetch_pick];
    end
    arrival_context <= request_context;
    arrival_address <= ring_read_address;
  end

  // Move the fetch pointers
  logic [3:0] take_current;
  logic [3:0] take_waiting;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      take_current[c] = request_granted && request_context == 2'(c) && current_fetch_beats[c] != 9'd0;
      take_waiting[c] = request_granted && request_context == 2'(c) && current_fetch_beats[c] == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        current_fetch_beats[c] <= 9'd0;
        waiting_fetch_beats[c] <= 9'd0;
      end else begin
        if (promote[c]) begin
          current_fetch_beats[c] <= waiting_fetch_beats[c] - {8'd0, take_waiting[c]};
        end else if (take_current[c]) begin
          current_fetch_beats[c] <= current_fetch_beats[c] - 9'd1;
        end
        if (work_accept[c]) begin
          waiting_fetch_beats[c] <= work_beats;
        end else if (promote[c]) begin
          waiting_fetch_beats[c] <= 9'd0;
        end else if (take_waiting[c]) begin
          waiting_fetch_beats[c] <= waiting_fetch_beats[c] - 9'd1;
        end
      end
      if (promote[c]) begin
        current_fetch_address[c] <= waiting_fetch_address[c] + {7'd0, take_waiting[c]};
      end else if (take_current[c]) begin
        current_fetch_address[c] <= current_fetch_address[c] + 8'd1;
      end
      if (work_accept[c]) begin
        waiting_fetch_address[c] <= work_start[12:5];
      end else if (take_waiting[c]) begin
        waiting_fetch_address[c] <= waiting_fetch_address[c] + 8'd1;
      end
    end
  end

  // Keep the front and back beats of each context
  logic [1:0] pops [4];
  logic [3:0] kept_front;
  logic [3:0] kept_back;
  logic [3:0] front_from_ring;
  logic [3:0] front_from_back;
  logic [3:0] back_from_ring;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pops[c] = d_context == 2'(c) ? d_pops : 2'd0;
      kept_front[c] = pops[c] == 2'd0 ? front_valid[c] : pops[c] == 2'd1 && back_valid[c];
      kept_back[c] = pops[c] == 2'd0 && back_valid[c];
      front_from_ring[c] = arrival[c] && !kept_front[c];
      front_from_back[c] = pops[c] == 2'd1;
      back_from_ring[c] = arrival[c] && kept_front[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= '0;
      back_valid <= '0;
    end else begin
      front_valid <= kept_front | arrival;
      back_valid <= kept_back | back_from_ring;
    end
    for (int c = 0; c < 4; c++) begin
      if (front_from_ring[c]) begin
        front_data[c] <= ring_read_data;
        front_address[c] <= arrival_address;
      end else if (front_from_back[c]) begin
        front_data[c] <= back_data[c];
        front_address[c] <= back_address[c];
      end
      if (back_from_ring[c]) begin
        back_data[c] <= ring_read_data;
        back_address[c] <= arrival_address;
      end
    end
  end

  // Queue the beats passed in encode mode for release. Two entries are enough without a room check: a context
  // drains first in the cycle after its stage D, and a lookup that passes two beats leaves no window for the next turn.
  logic       release_take;
  logic [1:0] release_pick;
  logic [1:0] release_slot;

  always_comb begin
    release_take = 1'b0;
    release_pick = turn;
    for (int i = 3; i >= 0; i--) begin
      release_slot = turn + 2'(i);
      if (release_count[release_slot] != 2'd0) begin
        release_take = 1'b1;
        release_pick = release_slot;
      end
    end
  end

  logic [1:0] release_kept [4];
  logic [1:0] release_added [4];
  logic [7:0] release_head [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      release_kept[c] = release_count[c] - {1'b0, release_take && release_pick == 2'(c)};
      release_added[c] = encode_mode ? pops[c] : 2'd0;
      release_head[c] = release_count[c] == release_kept[c] ? release_first[c] : release_second[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        release_count[c] <= 2'd0;
      end else begin
        release_count[c] <= release_kept[c] + release_added[c];
      end
      if (release_kept[c] == 2'd0) begin
        release_first[c] <= front_address[c];
        release_second[c] <= back_address[c];
      end else begin
        release_first[c] <= release_head[c];
        if (release_kept[c] == 2'd1) begin
          release_second[c] <= front_address[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_release <= 1'b0;
    end else begin
      ring_release <= release_take && encode_mode;
    end
    ring_release_address <= release_first[release_pick];
  end

  // Queue tokens in build mode
  logic [3:0] token_push;
  logic [3:0] token_take;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      token_push[c] = !encode_mode && d_valid && d_lookup && !d_header && d_context == 2'(c);
      token_take[c] = token_pop[c] && token_count[c] != 3'd0;
      token_valid[c] = token_count[c] != 3'd0;
      token_data[10*c +: 10] = token_store[{2'(c), token_read[c]}];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        token_count[c] <= 3'd0;
        token_write[c] <= 2'd0;
        token_read[c] <= 2'd0;
      end else begin
        token_count[c] <= token_count[c] + {2'd0, token_push[c]} - {2'd0, token_take[c]};
        token_write[c] <= token_write[c] + {1'b0, token_push[c]};
        token_read[c] <= token_read[c] + {1'b0, token_take[c]};
      end
      if (token_push[c]) begin
        token_store[{2'(c), token_write[c]}] <= {string_first[c], d_token};
      end
    end
  end

  // Line buffer to the packer
  logic line_take;

  assign line_valid = line_count != 3'd0;
  assign line_take = line_valid && line_ready;
  assign line_data = line_store[line_read][127:0];
  assign line_context = CONTEXT_BASE + CW'(line_store[line_read][129:128]);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_write <= 2'd0;
      line_read <= 2'd0;
      line_count <= 3'd0;
    end else begin
      line_write <= line_write + d_pushes;
      line_read <= line_read + {1'b0, line_take};
      line_count <= line_count + {1'b0, d_pushes} - {2'd0, line_take};
    end
    if (d_push_first) begin
      line_store[line_write] <= {d_context, line_first};
    end
    if (d_push_second) begin
      line_store[line_write + 2'd1] <= {d_context, line_second};
    end
  end

  // Count segment credits
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        credits[c] <= CREDIT_START;
      end else if (d_context == 2'(c)) begin
        credits[c] <= credits[c] - {4'd0, d_pushes} + {5'd0, line_freed[c]};
      end else begin
        credits[c] <= credits[c] + {5'd0, line_freed[c]};
      end
    end
  end

  // Report idle contexts; an active item covers every operation still in the pipeline
  assign context_idle = ~item_active & ~waiting_valid & {token_count[3] == 3'd0, token_count[2] == 3'd0,
                                                        token_count[1] == 3'd0, token_count[0] == 3'd0};

endmodule
