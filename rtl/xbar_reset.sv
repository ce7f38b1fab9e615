module xbar_reset
  import xbar_pkg::*;
(
  input  logic             clk,
  input  logic             apb_pclk,
  input  logic             rst_n,
  input  logic             apb_presetn,
  output logic [PORTS-1:0] station_rst_n,
  output logic [PARTS-1:0] bank_rst_n,
  output logic             hub_rst_n,
  output logic             weights_rst_n,
  output logic             apb_rst_n
);

  localparam int STRETCH_CYCLES = 16;
  localparam int STRETCH_BITS = $clog2(STRETCH_CYCLES);
  localparam int PIPE_STAGES = 2;

  // one pipeline per unit: stations, partitions, hub, weights
  localparam int HUB_SINK = PORTS + PARTS;
  localparam int WEIGHTS_SINK = HUB_SINK + 1;
  localparam int SINKS = WEIGHTS_SINK + 1;

  logic                    core_sync_n;
  logic [STRETCH_BITS-1:0] stretch_count;
  logic                    stretch_done;
  logic                    core_rst_n;
  logic [PIPE_STAGES-1:0]  pipe [SINKS];

  // synchronizers
  xbar_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_core_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_sync_n)
  );

  xbar_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_apb_sync (
    .clk  (apb_pclk),
    .rst_n(1'b1),
    .d    (apb_presetn),
    .q    (apb_rst_n)
  );

  // stretch
  // the count restarts on every low cycle of the synchronized reset, so even a
  // one-cycle pulse holds every unit in reset long enough to drain the lanes
  assign stretch_done = stretch_count == STRETCH_BITS'(STRETCH_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      stretch_count <= '0;
      core_rst_n <= 1'b0;
    end else begin
      if (!stretch_done) begin
        stretch_count <= stretch_count + 1'b1;
      end
      core_rst_n <= stretch_done;
    end
  end

  // distribution
  // every pipeline has the same depth so that all units leave reset on the
  // same edge, and the identical stages are kept apart for placement
  (* keep *)
  always_ff @(posedge clk) begin
    for (int sink = 0; sink < SINKS; sink++) begin
      pipe[sink][0] <= core_rst_n;
      for (int stage = 1; stage < PIPE_STAGES; stage++) begin
        pipe[sink][stage] <= pipe[sink][stage-1];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      station_rst_n[port] = pipe[port][PIPE_STAGES-1];
    end
    for (int part = 0; part < PARTS; part++) begin
      bank_rst_n[part] = pipe[PORTS+part][PIPE_STAGES-1];
    end
  end

  assign hub_rst_n = pipe[HUB_SINK][PIPE_STAGES-1];
  assign weights_rst_n = pipe[WEIGHTS_SINK][PIPE_STAGES-1];

endmodule
