// March C- memory test
module sce_mbist #(
  parameter int MACROS = 10
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_select,
  input  logic              bist_run,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_address,
  output logic              bist_data,
  output logic              bist_expect,
  output logic              bist_check,
  input  logic [MACROS-1:0] bist_error,
  output logic              bist_done,
  output logic [MACROS-1:0] bist_fail
);

  // March elements in test order
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic       clear;
  logic       start;
  logic [2:0] element;
  logic       second;
  logic       ending;

  logic       paired;
  logic       down;
  logic       address_done;
  logic       element_done;
  logic       last_access;
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_address;
  logic       next_paired;
  logic       next_we;
  logic       next_data;

  logic [MACROS-1:0] fail_next;

  // Run only while the TAP holds select and run
  assign clear = rst | ~bist_select | ~bist_run;
  assign start = ~bist_ce & ~ending & ~bist_done;

  // Decode the current access
  assign paired = (element >= UP_R0_W1) & (element <= DOWN_R1_W0);
  assign down = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign address_done = ~paired | second;
  assign element_done = address_done & (bist_address == (down ? 8'h00 : 8'hFF));
  assign last_access = (element == UP_R0) & element_done;

  // Step to the next access
  always_comb begin
    next_element = element;
    next_second = paired & ~second;
    next_address = bist_address;
    if (element_done) begin
      next_element = element + 3'd1;
      next_address = ((element == UP_R1_W0) | (element == DOWN_R0_W1)) ? 8'hFF : 8'h00;
    end else if (address_done) begin
      next_address = down ? bist_address - 8'd1 : bist_address + 8'd1;
    end
  end

  // Decode the next operation
  // A paired element reads the value the previous element wrote and then
  // writes its complement. For reads, bist_data carries the expected value.
  assign next_paired = (next_element >= UP_R0_W1) & (next_element <= DOWN_R1_W0);
  assign next_we = (next_element == UP_W0) | (next_paired & next_second);
  assign next_data = next_paired & (next_element[0] ~^ next_second);

  // Sequence the accesses
  always_ff @(posedge clk) begin
    if (clear) begin
      bist_ce <= 1'b0;
      ending <= 1'b0;
    end else if (bist_ce) begin
      bist_ce <= ~last_access;
      ending <= last_access;
    end else begin
      bist_ce <= start;
      ending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~bist_ce) begin
      element <= UP_W0;
      second <= 1'b0;
      bist_address <= 8'h00;
      bist_we <= 1'b1;
      bist_data <= 1'b0;
    end else begin
      element <= next_element;
      second <= next_second;
      bist_address <= next_address;
      bist_we <= next_we;
      bist_data <= next_data;
    end
  end

  // Compare in the cycle after each read
  always_ff @(posedge clk) begin
    if (clear) begin
      bist_check <= 1'b0;
    end else begin
      bist_check <= bist_ce & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
  end

  // Collect mismatches per macro
  assign fail_next = bist_fail | bist_error;

  always_ff @(posedge clk) begin
    if (clear) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= fail_next;
      if (ending) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
