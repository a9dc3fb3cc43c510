// 256x128 single-port SRAM with BIST access
module sce_sram_256x128 (
  input  logic         clk,          // the branch that the macro's gate hangs on
  input  logic         scan_en,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [128-1:0] wdata,
  output logic [128-1:0] rdata,

  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_check,
  output logic         bist_error
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_address;
  logic [128-1:0] macro_wdata;
  logic         macro_clock;

  // Select the port; scan shift keeps the macro idle
  assign macro_ce = ~scan_en & (bist_select ? bist_ce : ce);
  assign macro_we = bist_select ? bist_we : we;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_wdata = bist_select ? {128{bist_data}} : wdata;

  // Clock the macro only in the cycles that use it: an edge with chip enable low
  // costs a full cycle's clock-pin power and does nothing
  sce_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_address),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Compare the word read in the previous cycle
  assign bist_error = bist_check & (rdata != {128{bist_expect}});

endmodule
