module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] word [128];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      word[waddr_in] <= (word[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read and a write of one address at one edge give the word from before the write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word[raddr_in];
    end
  end

endmodule
