module xbar_weights
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // apb_pclk side, held while load_req is high
  input  logic                              load_req,
  input  logic [PORTS-1:0][WEIGHT_BITS-1:0] weight_hold,
  output logic                              load_ack,
  output logic                              running,

  // weights in force
  output logic [PORTS-1:0][WEIGHT_BITS-1:0] weight
);

  localparam logic [PORTS-1:0][WEIGHT_BITS-1:0] DEFAULT_WEIGHTS = {PORTS{WEIGHT_BITS'(1)}};

  logic reset_n;
  logic request;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  xbar_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(reset_n),
    .d    (load_req),
    .q    (request)
  );

  // core copy
  // the held copy is sampled on the rising edge of the synchronized request,
  // and the acknowledge rises on the same edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight <= DEFAULT_WEIGHTS;
      load_ack <= 1'b0;
      running <= 1'b0;
    end else begin
      if (request && !load_ack) begin
        weight <= weight_hold;
      end
      load_ack <= request;
      running <= 1'b1;
    end
  end

endmodule
