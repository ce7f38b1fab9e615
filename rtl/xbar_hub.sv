module xbar_hub
  import xbar_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int PART_BITS = $clog2(PARTS),
  localparam int LOCAL_BITS = $clog2(BANKS_PER_PART)
) (
  input  logic                                                clk,
  input  logic                                                rst_n,

  // issue from the stations
  input  logic [PORTS-1:0]                                    issue_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0]                     issue_bank,
  input  logic [PORTS-1:0]                                    issue_write,
  input  logic [PORTS-1:0][ROW_BITS-1:0]                      issue_row,
  input  logic [PORTS-1:0]                                    issue_shared,
  input  logic [PORTS-1:0][ROB_BITS-1:0]                      issue_rob,
  input  logic [PORTS-1:0][DATA_BITS-1:0]                     issue_data,

  // lanes to the partitions
  output logic [PARTS-1:0][PORTS-1:0]                         lane_valid,
  output logic [PORTS-1:0]                                    lane_write,
  output logic [PORTS-1:0][LOCAL_BITS-1:0]                    lane_bank,
  output logic [PORTS-1:0][ROW_BITS-1:0]                      lane_row,
  output logic [PORTS-1:0]                                    lane_shared,
  output logic [PORTS-1:0][ROB_BITS-1:0]                      lane_rob,
  output logic [PORTS-1:0][DATA_BITS-1:0]                     lane_data,

  // returns from the partitions
  input  logic [PARTS-1:0][PORTS-1:0]                         ret_valid,
  input  logic [PARTS-1:0][PORTS-1:0]                         ret_write,
  input  logic [PARTS-1:0][PORTS-1:0][LOCAL_BITS-1:0]         ret_bank,
  input  logic [PARTS-1:0][PORTS-1:0]                         ret_shared,
  input  logic [PARTS-1:0][PORTS-1:0][ROB_BITS-1:0]           ret_rob,
  input  logic [PARTS-1:0][PORTS-1:0][DATA_BITS-1:0]          ret_data,
  output logic [PARTS-1:0][PORTS-1:0]                         ret_take,

  // take registers to the stations
  output logic [PORTS-1:0]                                    take_valid,
  output logic [PORTS-1:0][BANK_BITS-1:0]                     take_bank,
  output logic [PORTS-1:0]                                    take_write,
  output logic [PORTS-1:0]                                    take_shared,
  output logic [PORTS-1:0][ROB_BITS-1:0]                      take_rob,
  output logic [PORTS-1:0][DATA_BITS-1:0]                     take_data
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // lane registers
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int part = 0; part < PARTS; part++) begin
        if (!reset_n) begin
          lane_valid[part][port] <= 1'b0;
        end else begin
          lane_valid[part][port] <= issue_valid[port] && issue_bank[port][PART_BITS-1:0] == PART_BITS'(part);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      lane_write[port] <= issue_write[port];
      lane_bank[port] <= issue_bank[port][BANK_BITS-1:PART_BITS];
      lane_row[port] <= issue_row[port];
      lane_shared[port] <= issue_shared[port];
      lane_rob[port] <= issue_rob[port];
      lane_data[port] <= issue_data[port];
    end
  end

  // final return stage
  for (genvar port = 0; port < PORTS; port++) begin : g_return
    logic [PARTS-1:0]      waiting;
    logic [PARTS-1:0]      chosen;
    logic [PART_BITS-1:0]  chosen_part;
    logic [PART_BITS-1:0]  pointer;
    logic                  next_write;
    logic [LOCAL_BITS-1:0] next_bank;
    logic                  next_shared;
    logic [ROB_BITS-1:0]   next_rob;
    logic [DATA_BITS-1:0]  next_data;
    logic                  valid_q;
    logic [BANK_BITS-1:0]  bank_q;
    logic                  write_q;
    logic                  shared_q;
    logic [ROB_BITS-1:0]   rob_q;
    logic [DATA_BITS-1:0]  data_q;

    for (genvar part = 0; part < PARTS; part++) begin : g_part
      assign waiting[part] = ret_valid[part][port];
      assign ret_take[part][port] = chosen[part];
    end

    // round robin from the pointer
    always_comb begin
      chosen = '0;
      chosen_part = '0;
      for (int offset = PARTS - 1; offset >= 0; offset--) begin
        for (int part = 0; part < PARTS; part++) begin
          if (part == (int'(pointer) + offset) % PARTS && waiting[part]) begin
            chosen = '0;
            chosen[part] = 1'b1;
            chosen_part = PART_BITS'(part);
          end
        end
      end
    end

    // one-hot select
    always_comb begin
      next_write = 1'b0;
      next_bank = '0;
      next_shared = 1'b0;
      next_rob = '0;
      next_data = '0;
      for (int part = 0; part < PARTS; part++) begin
        next_write = next_write | (chosen[part] & ret_write[part][port]);
        next_bank = next_bank | ({LOCAL_BITS{chosen[part]}} & ret_bank[part][port]);
        next_shared = next_shared | (chosen[part] & ret_shared[part][port]);
        next_rob = next_rob | ({ROB_BITS{chosen[part]}} & ret_rob[part][port]);
        next_data = next_data | ({DATA_BITS{chosen[part]}} & ret_data[part][port]);
      end
    end

    // take register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        pointer <= '0;
      end else begin
        valid_q <= |waiting;
        if (|waiting) begin
          pointer <= chosen_part == PART_BITS'(PARTS - 1) ? '0 : chosen_part + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_q <= {next_bank, chosen_part};
      write_q <= next_write;
      shared_q <= next_shared;
      rob_q <= next_rob;
      data_q <= next_data;
    end

    assign take_valid[port] = valid_q;
    assign take_bank[port] = bank_q;
    assign take_write[port] = write_q;
    assign take_shared[port] = shared_q;
    assign take_rob[port] = rob_q;
    assign take_data[port] = data_q;
  end

endmodule
