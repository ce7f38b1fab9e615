module xbar_bank_ram
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  row,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out (read_data),
    .addr_in(row),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
