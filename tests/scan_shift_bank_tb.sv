`timescale 1ns / 1ps

module scan_shift_bank_tb;

  logic clk = 1'b0;
  logic scan_in;
  logic scan_out;
  logic done;
  logic passed;

  always #5 clk = !clk;

  xbar_bank dut (
    .clk     (clk),
    .rst_n   (1'b0),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  scan_chain_check #(.INDEX(0), .NAME("xbar_bank chain"), .NUMBERED(1'b0)) u_chain (
    .clock   (clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done),
    .passed  (passed)
  );

  initial begin
    wait (done);
    if (passed) begin
      $display("1 passed, 0 failed");
      $finish;
    end
    $display("0 passed, 1 failed");
    $fatal(1, "scan shift failed");
  end

endmodule
