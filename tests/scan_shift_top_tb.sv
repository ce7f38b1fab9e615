`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 5;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;
  int chains;

  // both clocks at 100 MHz, apb_pclk offset since the two are asynchronous
  always #5 clk = !clk;
  initial begin
    #3;
    forever #5 apb_pclk = !apb_pclk;
  end

  xbar dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .apb_pclk   (apb_pclk),
    .apb_presetn(1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.INDEX(chain), .NAME("xbar chain")) u_check (
      .clock   (chain < 4 ? clk : apb_pclk),
      .scan_in (scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done    (done[chain]),
      .passed  (passed[chain])
    );
  end

  initial begin
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $display("xbar: the netlist has %0d chains, %0d expected", chains, CHAINS);
    end
    wait (&done);
    $display("%0d passed, %0d failed", $countones(passed), CHAINS - $countones(passed));
    if (&passed && chains == CHAINS) begin
      $finish;
    end
    $fatal(1, "scan shift failed");
  end

endmodule
