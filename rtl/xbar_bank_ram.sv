module xbar_bank_ram
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  row,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data
);

  logic ram_clk;

  // The macro draws its clock energy on every edge, enabled or not, and does nothing
  // without ce_in, so its clock runs only in cycles with an access.
  xbar_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (ram_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out (read_data),
    .addr_in(row),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (ram_clk),
    .ce_in  (enable)
  );

endmodule
