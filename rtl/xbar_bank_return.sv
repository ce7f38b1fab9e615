module xbar_bank_return
  import xbar_pkg::*;
#(
  parameter int SLOTS = BANKS_PER_PART * SLOTS_DEDICATED + SLOTS_SHARED
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic [PORTS-1:0][SLOTS-1:0]                           slot_fresh,
  input  logic [PORTS-1:0][SLOTS-1:0]                           slot_done,
  input  logic [PORTS-1:0][SLOTS-1:0]                           slot_write,
  input  logic [PORTS-1:0][SLOTS-1:0][$clog2(BANKS_PER_PART)-1:0] slot_bank,
  input  logic [PORTS-1:0][SLOTS-1:0]                           slot_shared,
  input  logic [PORTS-1:0][SLOTS-1:0][ROB_BITS-1:0]             slot_rob,
  input  logic [PORTS-1:0][SLOTS-1:0][DATA_BITS-1:0]            slot_data,
  output logic [PORTS-1:0][SLOTS-1:0]                           slot_free,
  output logic [PORTS-1:0]                                      ret_valid,
  output logic [PORTS-1:0]                                      ret_write,
  output logic [PORTS-1:0][$clog2(BANKS_PER_PART)-1:0]          ret_bank,
  output logic [PORTS-1:0]                                      ret_shared,
  output logic [PORTS-1:0][ROB_BITS-1:0]                        ret_rob,
  output logic [PORTS-1:0][DATA_BITS-1:0]                       ret_data,
  input  logic [PORTS-1:0]                                      ret_take
);

  localparam int BANK_BITS = $clog2(BANKS_PER_PART);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SLOTS-1:0][SLOTS-1:0] earlier;
    logic [SLOTS-1:0]            pick;
    logic                        any_done;
    logic                        open;
    logic                        next_write;
    logic [BANK_BITS-1:0]        next_bank;
    logic                        next_shared;
    logic [ROB_BITS-1:0]         next_rob;
    logic [DATA_BITS-1:0]        next_data;
    logic                        lane_write;
    logic [BANK_BITS-1:0]        lane_bank;
    logic                        lane_shared;
    logic [ROB_BITS-1:0]         lane_rob;
    logic [DATA_BITS-1:0]        lane_data;

    // issue order among the port's slots, from the loads of the last edge (one a cycle at most)
    for (genvar i = 0; i < SLOTS; i++) begin : g_row
      for (genvar j = 0; j < SLOTS; j++) begin : g_column
        if (i < j) begin : g_pair
          logic older;

          // no reset: written the cycle after the younger slot of the pair loads, before either is done
          always_ff @(posedge clk) begin
            if (slot_fresh[p][j]) begin
              older <= 1'b1;
            end else if (slot_fresh[p][i]) begin
              older <= 1'b0;
            end
          end

          assign earlier[i][j] = older;
          assign earlier[j][i] = ~older;
        end else if (i == j) begin : g_self
          assign earlier[i][j] = 1'b1;
        end
      end
    end

    // oldest finished slot
    for (genvar i = 0; i < SLOTS; i++) begin : g_pick
      assign pick[i] = slot_done[p][i] & (&(~slot_done[p] | earlier[i]));
    end

    assign any_done = |slot_done[p];
    assign open = ~ret_valid[p] | ret_take[p];
    assign slot_free[p] = {SLOTS{open}} & pick;

    always_comb begin
      next_write = 1'b0;
      next_bank = '0;
      next_shared = 1'b0;
      next_rob = '0;
      next_data = '0;
      for (int i = 0; i < SLOTS; i++) begin
        next_write = next_write | (pick[i] & slot_write[p][i]);
        next_bank = next_bank | ({BANK_BITS{pick[i]}} & slot_bank[p][i]);
        next_shared = next_shared | (pick[i] & slot_shared[p][i]);
        next_rob = next_rob | ({ROB_BITS{pick[i]}} & slot_rob[p][i]);
        next_data = next_data | ({DATA_BITS{pick[i]}} & slot_data[p][i]);
      end
    end

    // return lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_valid[p] <= 1'b0;
      end else if (open) begin
        ret_valid[p] <= any_done;
      end
    end

    // a load enable, not a clock gate: ret_take arrives late in the cycle, and a gate's early
    // clock and setup time left the take path no room
    always_ff @(posedge clk) begin
      if (open && any_done) begin
        lane_write <= next_write;
        lane_bank <= next_bank;
        lane_shared <= next_shared;
        lane_rob <= next_rob;
        lane_data <= next_data;
      end
    end

    assign ret_write[p] = lane_write;
    assign ret_bank[p] = lane_bank;
    assign ret_shared[p] = lane_shared;
    assign ret_rob[p] = lane_rob;
    assign ret_data[p] = lane_data;
  end

endmodule
