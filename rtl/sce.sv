// Qazvin-SCE top level
module sce #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  localparam int CONTEXTS = 4 * LANES;
  localparam int CW = $clog2(CONTEXTS);
  localparam int MACROS = 6 + 2 * LANES;

  // Reorder store rows of a context, which are also its segment credits. Cap them at 32, because
  // the 64 rows of one lane would overflow the lane's six-bit credit counter.
  localparam int CONTEXT_ROWS = 256 / CONTEXTS < 32 ? 256 / CONTEXTS : 32;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset and test-mode control
  logic rst;
  logic bist_select_tck;
  logic bist_run_tck;
  logic bist_active;
  logic bist_run;
  logic func_rst;

  sce_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  sce_sync u_sync_bist_select (
    .clk (clk),
    .d   (bist_select_tck),
    .q   (bist_active)
  );

  sce_sync u_sync_bist_run (
    .clk (clk),
    .d   (bist_run_tck),
    .q   (bist_run)
  );

  // The engine stays in reset while the macros belong to MBIST
  assign func_rst = rst | bist_active;

  // MBIST macro access
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_address;
  logic              bist_data;
  logic              bist_expect;
  logic              bist_check;
  logic [MACROS-1:0] bist_error;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;

  // Unit clock gates
  logic column_open;
  logic build_pending;
  logic builder_busy;
  logic packer_busy;
  logic table_select;
  logic ingest_clock_on;
  logic builder_clock_on;
  logic lane_clock_on;
  logic packer_clock_on;
  logic mbist_clock_on;
  logic clk_ingest;
  logic clk_builder;
  logic clk_packer;
  logic clk_mbist;
  logic [LANES-1:0] clk_lane;

  // Each enable also takes every access and pulse that another unit sends into the branch
  // in the same cycle; the assertions at the end check them
  assign ingest_clock_on = s_axis_tvalid | column_open | func_rst;
  assign builder_clock_on = build_pending | builder_busy | func_rst;
  assign lane_clock_on = column_open | table_select | func_rst;
  assign packer_clock_on = column_open | packer_busy | func_rst;
  // Keep MBIST clocked until it has seen select and run fall, or a later run resumes a frozen one
  assign mbist_clock_on = bist_active | rst | bist_ce | bist_check | bist_done;

  sce_clock_gate u_gate_ingest (
    .clk         (clk),
    .enable      (ingest_clock_on),
    .test_enable (scan_en),
    .gated_clock (clk_ingest)
  );

  sce_clock_gate u_gate_builder (
    .clk         (clk),
    .enable      (builder_clock_on),
    .test_enable (scan_en),
    .gated_clock (clk_builder)
  );

  sce_clock_gate u_gate_packer (
    .clk         (clk),
    .enable      (packer_clock_on),
    .test_enable (scan_en),
    .gated_clock (clk_packer)
  );

  sce_clock_gate u_gate_mbist (
    .clk         (clk),
    .enable      (mbist_clock_on),
    .test_enable (scan_en),
    .gated_clock (clk_mbist)
  );

  // MBIST engine

  sce_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (clk_mbist),
    .rst          (rst),
    .bist_select  (bist_active),
    .bist_run     (bist_run),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_check   (bist_check),
    .bist_error   (bist_error),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // TAP and its crossings
  logic bist_done_tck;

  sce_sync u_sync_bist_done (
    .clk (tck),
    .d   (bist_done),
    .q   (bist_done_tck)
  );

  sce_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_select (bist_select_tck),
    .bist_run    (bist_run_tck),
    .bist_done   (bist_done_tck),
    .bist_fail   (bist_fail)
  );

  // Work for the contexts and the builder's ports
  logic [CONTEXTS-1:0]   segment_valid;
  logic [12:0]           segment_start;
  logic [13:0]           segment_length;
  logic [12:0]           segment_string_left;
  logic [CONTEXTS-1:0]   work_valid;
  logic [CONTEXTS-1:0]   work_ready;
  logic [12:0]           work_start;
  logic [13:0]           work_length;
  logic [CONTEXTS-1:0]   context_idle;
  logic [CONTEXTS-1:0]   token_valid;
  logic [CONTEXTS*10-1:0] token_data;
  logic [CONTEXTS-1:0]   token_pop;
  logic                  table_hash_ce;
  logic                  table_hash_we;
  logic [7:0]            table_hash_address;
  logic [127:0]          table_hash_wdata;
  logic [127:0]          table_hash_rdata [LANES];
  logic                  table_first_ce;
  logic                  table_first_we;
  logic [7:0]            table_first_address;
  logic [63:0]           table_first_wdata;
  logic [63:0]           table_first_rdata [LANES];
  logic [8:0]            symbol_count;
  logic [1023:0]         symbol_lengths;
  logic                  packer_symbol_ce;
  logic [7:0]            packer_symbol_address;
  logic [63:0]           symbol_rdata;
  logic                  packer_heap_ce;
  logic                  packer_heap_we;
  logic [7:0]            packer_heap_address;
  logic [127:0]          packer_heap_wdata;
  logic [127:0]          heap_rdata;

  // Ingest
  logic                  clear_done;
  logic [15:0]           column_id;
  logic [13:0]           sample_bytes;
  logic                  build_done;
  logic                  encode_active;
  logic [CONTEXTS-1:0]   string_valid;
  logic [12:0]           string_start;
  logic [13:0]           string_length;
  logic                  string_assigned;
  logic [CW-1:0]         string_assigned_context;
  logic                  order_space;
  logic                  column_end_valid;
  logic [31:0]           column_string_count;
  logic                  column_error;
  logic                  column_done;
  logic [LANES-1:0]      ring_read_request;
  logic [LANES*8-1:0]    ring_read_address;
  logic [LANES-1:0]      ring_read_grant;
  logic [255:0]          ring_read_data;
  logic                  walk_read_request;
  logic [7:0]            walk_read_address;
  logic                  sample_malformed;
  logic [LANES-1:0]      ring_release;
  logic [LANES*8-1:0]    ring_release_address;

  sce_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk                  (clk_ingest),
    .rst                  (func_rst),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .clear_done           (clear_done),
    .column_open          (column_open),
    .column_id            (column_id),
    .build_pending        (build_pending),
    .sample_bytes         (sample_bytes),
    .build_done           (build_done),
    .sample_malformed     (sample_malformed),
    .encode_active        (encode_active),
    .string_valid         (string_valid),
    .string_ready         (work_ready),
    .context_idle         (context_idle),
    .string_start         (string_start),
    .string_length        (string_length),
    .string_assigned      (string_assigned),
    .string_assigned_context (string_assigned_context),
    .order_space          (order_space),
    .column_end_valid     (column_end_valid),
    .column_string_count  (column_string_count),
    .column_error         (column_error),
    .column_done          (column_done),
    .ring_read_request    (ring_read_request),
    .ring_read_address    (ring_read_address),
    .ring_read_grant      (ring_read_grant),
    .ring_read_data       (ring_read_data),
    .walk_read_request    (walk_read_request),
    .walk_read_address    (walk_read_address),
    .ring_release         (ring_release),
    .ring_release_address (ring_release_address),
    .bist_select          (bist_active),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .bist_expect          (bist_expect),
    .bist_check           (bist_check),
    .bist_error           (bist_error[1:0])
  );

  // Builder
  sce_builder #(
    .LANES (LANES)
  ) u_builder (
    .clk                   (clk_builder),
    .store_clk             (clk),
    .rst                   (func_rst),
    .scan_en               (scan_en),
    .clear_done            (clear_done),
    .builder_busy          (builder_busy),
    .build_pending         (build_pending),
    .sample_bytes          (sample_bytes),
    .build_done            (build_done),
    .sample_malformed      (sample_malformed),
    .walk_read_request     (walk_read_request),
    .walk_read_address     (walk_read_address),
    .ring_read_data        (ring_read_data),
    .segment_valid         (segment_valid),
    .segment_ready         (work_ready),
    .segment_start         (segment_start),
    .segment_length        (segment_length),
    .segment_string_left   (segment_string_left),
    .context_idle          (context_idle),
    .token_valid           (token_valid),
    .token_data            (token_data),
    .token_pop             (token_pop),
    .table_select          (table_select),
    .table_hash_ce         (table_hash_ce),
    .table_hash_we         (table_hash_we),
    .table_hash_address    (table_hash_address),
    .table_hash_wdata      (table_hash_wdata),
    .table_hash_rdata      (table_hash_rdata[0]),
    .table_first_ce        (table_first_ce),
    .table_first_we        (table_first_we),
    .table_first_address   (table_first_address),
    .table_first_wdata     (table_first_wdata),
    .table_first_rdata     (table_first_rdata[0]),
    .symbol_count          (symbol_count),
    .symbol_lengths        (symbol_lengths),
    .packer_symbol_ce      (packer_symbol_ce),
    .packer_symbol_address (packer_symbol_address),
    .symbol_rdata          (symbol_rdata),
    .packer_heap_ce        (packer_heap_ce),
    .packer_heap_we        (packer_heap_we),
    .packer_heap_address   (packer_heap_address),
    .packer_heap_wdata     (packer_heap_wdata),
    .heap_rdata            (heap_rdata),
    .bist_select           (bist_active),
    .bist_ce               (bist_ce),
    .bist_we               (bist_we),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_expect           (bist_expect),
    .bist_check            (bist_check),
    .bist_error            (bist_error[MACROS-1:MACROS-4])
  );

  // Work for the contexts: segments while building, strings while encoding
  assign work_valid = encode_active ? string_valid : segment_valid;
  assign work_start = encode_active ? string_start : segment_start;
  assign work_length = encode_active ? string_length : segment_length;

  // Encoder lanes
  logic [LANES-1:0]       line_valid;
  logic [LANES-1:0]       line_ready;
  logic [LANES*CW-1:0]    line_context;
  logic [LANES*128-1:0]   line_data;
  logic [CONTEXTS-1:0]    line_freed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sce_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (lane_clock_on),
      .test_enable (scan_en),
      .gated_clock (clk_lane[lane])
    );

    sce_lane #(
      .LANE  (lane),
      .LANES (LANES),
      .ROWS  (CONTEXT_ROWS)
    ) u_lane (
      .clk                  (clk_lane[lane]),
      .rst                  (func_rst),
      .scan_en              (scan_en),
      .encode_mode          (encode_active),
      .work_valid           (work_valid[4*lane +: 4]),
      .work_ready           (work_ready[4*lane +: 4]),
      .work_start           (work_start),
      .work_length          (work_length),
      .work_string_left     (segment_string_left),
      .context_idle         (context_idle[4*lane +: 4]),
      .ring_read_request    (ring_read_request[lane]),
      .ring_read_address    (ring_read_address[8*lane +: 8]),
      .ring_read_grant      (ring_read_grant[lane]),
      .ring_read_data       (ring_read_data),
      .ring_release         (ring_release[lane]),
      .ring_release_address (ring_release_address[8*lane +: 8]),
      .token_valid          (token_valid[4*lane +: 4]),
      .token_data           (token_data[40*lane +: 40]),
      .token_pop            (token_pop[4*lane +: 4]),
      .line_valid           (line_valid[lane]),
      .line_ready           (line_ready[lane]),
      .line_context         (line_context[CW*lane +: CW]),
      .line_data            (line_data[128*lane +: 128]),
      .line_freed           (line_freed[4*lane +: 4]),
      .table_select         (table_select),
      .table_hash_ce        (table_hash_ce),
      .table_hash_we        (table_hash_we),
      .table_hash_address   (table_hash_address),
      .table_hash_wdata     (table_hash_wdata),
      .table_hash_rdata     (table_hash_rdata[lane]),
      .table_first_ce       (table_first_ce),
      .table_first_we       (table_first_we),
      .table_first_address  (table_first_address),
      .table_first_wdata    (table_first_wdata),
      .table_first_rdata    (table_first_rdata[lane]),
      .bist_select          (bist_active),
      .bist_ce              (bist_ce),
      .bist_we              (bist_we),
      .bist_address         (bist_address),
      .bist_data            (bist_data),
      .bist_expect          (bist_expect),
      .bist_check           (bist_check),
      .bist_error           (bist_error[2+2*lane +: 2])
    );
  end

  // Output packer
  sce_packer #(
    .LANES (LANES),
    .ROWS  (CONTEXT_ROWS)
  ) u_packer (
    .clk                 (clk_packer),
    .rst                 (func_rst),
    .column_id           (column_id),
    .build_done          (build_done),
    .column_end_valid    (column_end_valid),
    .column_string_count (column_string_count),
    .column_error        (column_error),
    .column_done         (column_done),
    .packer_busy         (packer_busy),
    .line_valid          (line_valid),
    .line_ready          (line_ready),
    .line_context        (line_context),
    .line_data           (line_data),
    .line_freed          (line_freed),
    .string_assigned     (string_assigned),
    .string_assigned_context (string_assigned_context),
    .order_space         (order_space),
    .symbol_count        (symbol_count),
    .symbol_lengths      (symbol_lengths),
    .symbol_ce           (packer_symbol_ce),
    .symbol_address      (packer_symbol_address),
    .symbol_rdata        (symbol_rdata),
    .heap_ce             (packer_heap_ce),
    .heap_we             (packer_heap_we),
    .heap_address        (packer_heap_address),
    .heap_wdata          (packer_heap_wdata),
    .heap_rdata          (heap_rdata),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready)
  );

  // Cross-branch accesses and pulses, checked on the ungated clock: whenever a unit reaches
  // into another unit's branch, that branch's gate is enabled in the same cycle
  ring_reads_open: assert property (@(posedge clk) disable iff (func_rst)
                                    |ring_read_request || walk_read_request |-> ingest_clock_on);
  ring_releases_open: assert property (@(posedge clk) disable iff (func_rst)
                                       |ring_release |-> ingest_clock_on);
  lane_tables_open: assert property (@(posedge clk)
                                     table_select && (table_hash_ce || table_first_ce) |-> lane_clock_on);
  lane_work_open: assert property (@(posedge clk) disable iff (func_rst)
                                   |work_valid || |token_pop |-> lane_clock_on);
  lines_open: assert property (@(posedge clk) disable iff (func_rst)
                               |line_freed || (|line_valid && packer_busy) |-> lane_clock_on && packer_clock_on);
  build_done_open: assert property (@(posedge clk) disable iff (func_rst)
                                    build_done |-> packer_clock_on && ingest_clock_on);
  strings_open: assert property (@(posedge clk) disable iff (func_rst)
                                 string_assigned || column_end_valid |-> packer_clock_on);
  column_done_open: assert property (@(posedge clk) disable iff (func_rst)
                                     column_done |-> ingest_clock_on);
  table_access_selected: assert property (@(posedge clk) disable iff (func_rst)
                                          table_hash_ce || table_first_ce |-> table_select);
  bist_access_open: assert property (@(posedge clk)
                                     bist_active && bist_ce |-> ingest_clock_on && builder_clock_on && lane_clock_on &&
                                                                packer_clock_on && mbist_clock_on);

endmodule
