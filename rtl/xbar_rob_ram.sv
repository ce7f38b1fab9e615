module xbar_rob_ram
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [ROB_BITS-1:0]      read_address,
  output logic [DATA_BITS/2-1:0]   read_data,
  input  logic                     write_enable,
  input  logic [ROB_BITS-1:0]      write_address,
  input  logic [DATA_BITS/2-1:0]   write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .rclk     (clk),
    .ren_in   (read_enable),
    .waddr_in (write_address),
    .wclk     (clk),
    .wdata_in (write_data),
    .wen_in   (write_enable),
    .wmask_in ({(DATA_BITS / 2){1'b1}})
  );

endmodule
