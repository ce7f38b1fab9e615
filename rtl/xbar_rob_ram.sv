module xbar_rob_ram
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     read_enable,
  input  logic [ROB_BITS-1:0]      read_address,
  output logic [DATA_BITS/2-1:0]   read_data,
  input  logic                     write_enable,
  input  logic [ROB_BITS-1:0]      write_address,
  input  logic [DATA_BITS/2-1:0]   write_data
);

  logic write_clk;

  // The macro draws its clock energy on every edge of wclk, writing or not, so wclk
  // runs only in cycles with a write. The read enable is high in most cycles, and rclk stays free.
  xbar_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .rclk     (clk),
    .ren_in   (read_enable),
    .waddr_in (write_address),
    .wclk     (write_clk),
    .wdata_in (write_data),
    .wen_in   (write_enable),
    .wmask_in ({(DATA_BITS / 2){1'b1}})
  );

endmodule
