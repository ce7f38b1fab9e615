module xbar_station_output
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // beat from the reorder buffer
  input  logic                 push_valid,
  input  logic                 push_load,
  input  logic [DATA_BITS-1:0] push_data,
  input  logic [TAG_BITS-1:0]  push_tag,
  input  logic                 push_write,
  input  logic                 push_last,
  output logic                 fifo_almost_full,
  output logic                 fifo_full,

  // return pins
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [DATA_BITS-1:0] rsp_data,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic                 rsp_write,
  output logic                 rsp_last,

  // beat taken at the pins, a cycle later
  output logic                 left,
  output logic                 left_last
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [TAG_BITS-1:0]  tag;
    logic                 write;
    logic                 last;
  } beat_t;

  beat_t             entry [DEPTH];
  beat_t             incoming;
  logic  [DEPTH-1:0] valid;
  logic  [DEPTH-1:0] valid_upper;
  logic  [DEPTH-1:0] free;
  logic  [DEPTH-1:0] landing;
  logic              pop;

  assign incoming = '{data: push_data, tag: push_tag, write: push_write, last: push_last};
  assign pop = valid[0] & rsp_ready;
  assign valid_upper = {1'b0, valid[DEPTH-1:1]};

  // entries fill from 0 up and shift down on a pop
  // the first free entry after the pop loads whenever a beat may come, since nothing reads it otherwise
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic below;

    if (i == 0) begin : g_bottom
      assign below = 1'b1;
    end else begin : g_upper
      assign below = valid[i-1];
    end

    assign free[i] = pop ? valid[i] & ~valid_upper[i] : below & ~valid[i];
    assign landing[i] = push_valid & free[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= (pop ? valid_upper[i] : valid[i]) | landing[i];
      end
    end

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push_load && free[i]) begin
          entry[i] <= incoming;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (push_load && free[i]) begin
          entry[i] <= incoming;
        end
      end
    end
  end

  assign fifo_almost_full = valid[1];
  assign fifo_full = valid[2];

  assign rsp_valid = valid[0];
  assign rsp_data = entry[0].data;
  assign rsp_tag = entry[0].tag;
  assign rsp_write = entry[0].write;
  assign rsp_last = entry[0].last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= 1'b0;
      left_last <= 1'b0;
    end else begin
      left <= pop;
      left_last <= pop & rsp_last;
    end
  end

endmodule
