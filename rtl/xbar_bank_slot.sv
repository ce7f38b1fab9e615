module xbar_bank_slot
  import xbar_pkg::*;
#(
  parameter int HEADER_BITS = ROW_BITS + ROB_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic                   load_write,
  input  logic [HEADER_BITS-1:0] load_header,
  input  logic [DATA_BITS-1:0]   load_data,
  input  logic                   grant,
  input  logic [DATA_BITS-1:0]   read_data,
  input  logic                   free,
  output logic                   busy,
  output logic                   done,
  output logic                   write,
  output logic [HEADER_BITS-1:0] header,
  output logic [DATA_BITS-1:0]   data
);

  logic issued;
  logic header_clk;
  logic data_enable;
  logic data_clk;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issued <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= load | (busy & ~free);
      issued <= grant;
      done <= issued | (done & ~free);
    end
  end

  // beat header
  xbar_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    write <= load_write;
    header <= load_header;
  end

  // write data from the lane, then read data from the bank
  assign data_enable = load | (issued & ~write);

  xbar_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= issued ? read_data : load_data;
  end

endmodule
