module xbar_bank
  import xbar_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         scan_in,
  output logic                                         scan_out,
  input  logic [PORTS-1:0][WEIGHT_BITS-1:0]            weight,
  input  logic [PORTS-1:0]                             req_valid,
  input  logic [PORTS-1:0]                             req_write,
  input  logic [PORTS-1:0][$clog2(BANKS_PER_PART)-1:0] req_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]               req_row,
  input  logic [PORTS-1:0]                             req_shared,
  input  logic [PORTS-1:0][ROB_BITS-1:0]               req_rob,
  input  logic [PORTS-1:0][DATA_BITS-1:0]              req_data,
  output logic [PORTS-1:0]                             ret_valid,
  output logic [PORTS-1:0]                             ret_write,
  output logic [PORTS-1:0][$clog2(BANKS_PER_PART)-1:0] ret_bank,
  output logic [PORTS-1:0]                             ret_shared,
  output logic [PORTS-1:0][ROB_BITS-1:0]               ret_rob,
  output logic [PORTS-1:0][DATA_BITS-1:0]              ret_data,
  input  logic [PORTS-1:0]                             ret_take
);

  localparam int BANK_BITS = $clog2(BANKS_PER_PART);
  localparam int SLOTS = BANKS_PER_PART * SLOTS_DEDICATED + SLOTS_SHARED;
  localparam int FIRST_SHARED = BANKS_PER_PART * SLOTS_DEDICATED;

  logic                                                          rst_n_q;
  logic [PORTS-1:0]                                              lane_valid;
  logic [PORTS-1:0]                                              lane_write;
  logic [PORTS-1:0][BANK_BITS-1:0]                               lane_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]                                lane_row;
  logic [PORTS-1:0]                                              lane_shared;
  logic [PORTS-1:0][ROB_BITS-1:0]                                lane_rob;
  logic [PORTS-1:0][DATA_BITS-1:0]                               lane_data;
  logic [PORTS-1:0][WEIGHT_BITS-1:0]                             weight_q;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_SHARED-1:0]        unit_shared_grant;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_SHARED-1:0]        unit_shared_fresh;
  logic [BANKS_PER_PART-1:0][DATA_BITS-1:0]                      unit_read_data;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_DEDICATED-1:0]     unit_free;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_DEDICATED-1:0]     unit_fresh;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_DEDICATED-1:0]     unit_done;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_DEDICATED-1:0]     unit_write;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_DEDICATED-1:0][ROB_BITS-1:0]  unit_rob;
  logic [BANKS_PER_PART-1:0][PORTS-1:0][SLOTS_DEDICATED-1:0][DATA_BITS-1:0] unit_data;
  logic [PORTS-1:0][SLOTS_SHARED-1:0]                            shared_pick;
  logic [PORTS-1:0][SLOTS_SHARED-1:0]                            shared_write;
  logic [PORTS-1:0][SLOTS_SHARED-1:0][BANK_BITS-1:0]             shared_bank;
  logic [PORTS-1:0][SLOTS_SHARED-1:0][ROW_BITS-1:0]              shared_row;
  logic [PORTS-1:0][SLOTS_SHARED-1:0][DATA_BITS-1:0]             shared_data;
  logic [PORTS-1:0][SLOTS-1:0]                                   slot_fresh;
  logic [PORTS-1:0][SLOTS-1:0]                                   slot_done;
  logic [PORTS-1:0][SLOTS-1:0]                                   slot_write;
  logic [PORTS-1:0][SLOTS-1:0][BANK_BITS-1:0]                    slot_bank;
  logic [PORTS-1:0][SLOTS-1:0]                                   slot_shared;
  logic [PORTS-1:0][SLOTS-1:0][ROB_BITS-1:0]                     slot_rob;
  logic [PORTS-1:0][SLOTS-1:0][DATA_BITS-1:0]                    slot_data;
  logic [PORTS-1:0][SLOTS-1:0]                                   slot_free;

  // chains are stitched in layout
  assign scan_out = 1'b0;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // weights change rarely, so a cycle here keeps the spine's wire off the deficit update
  always_ff @(posedge clk) begin
    weight_q <= weight;
  end

  // request lanes land in flops at the pins, so the slot decode and its clock gate enables
  // get a whole cycle instead of what the hub's hop leaves of it
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_write <= req_write;
    lane_bank <= req_bank;
    lane_row <= req_row;
    lane_shared <= req_shared;
    lane_rob <= req_rob;
    lane_data <= req_data;
  end

  // banks
  xbar_bank_unit #(
    .BANK(0)
  ) u_unit0 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .weight      (weight_q),
    .req_valid   (lane_valid),
    .req_write   (lane_write),
    .req_bank    (lane_bank),
    .req_row     (lane_row),
    .req_shared  (lane_shared),
    .req_rob     (lane_rob),
    .req_data    (lane_data),
    .shared_pick (shared_pick),
    .shared_write(shared_write),
    .shared_row  (shared_row),
    .shared_data (shared_data),
    .shared_grant(unit_shared_grant[0]),
    .shared_fresh(unit_shared_fresh[0]),
    .read_data   (unit_read_data[0]),
    .slot_free   (unit_free[0]),
    .slot_fresh  (unit_fresh[0]),
    .slot_done   (unit_done[0]),
    .slot_write  (unit_write[0]),
    .slot_rob    (unit_rob[0]),
    .slot_data   (unit_data[0])
  );

  xbar_bank_unit #(
    .BANK(1)
  ) u_unit1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .weight      (weight_q),
    .req_valid   (lane_valid),
    .req_write   (lane_write),
    .req_bank    (lane_bank),
    .req_row     (lane_row),
    .req_shared  (lane_shared),
    .req_rob     (lane_rob),
    .req_data    (lane_data),
    .shared_pick (shared_pick),
    .shared_write(shared_write),
    .shared_row  (shared_row),
    .shared_data (shared_data),
    .shared_grant(unit_shared_grant[1]),
    .shared_fresh(unit_shared_fresh[1]),
    .read_data   (unit_read_data[1]),
    .slot_free   (unit_free[1]),
    .slot_fresh  (unit_fresh[1]),
    .slot_done   (unit_done[1]),
    .slot_write  (unit_write[1]),
    .slot_rob    (unit_rob[1]),
    .slot_data   (unit_data[1])
  );

  xbar_bank_unit #(
    .BANK(2)
  ) u_unit2 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .weight      (weight_q),
    .req_valid   (lane_valid),
    .req_write   (lane_write),
    .req_bank    (lane_bank),
    .req_row     (lane_row),
    .req_shared  (lane_shared),
    .req_rob     (lane_rob),
    .req_data    (lane_data),
    .shared_pick (shared_pick),
    .shared_write(shared_write),
    .shared_row  (shared_row),
    .shared_data (shared_data),
    .shared_grant(unit_shared_grant[2]),
    .shared_fresh(unit_shared_fresh[2]),
    .read_data   (unit_read_data[2]),
    .slot_free   (unit_free[2]),
    .slot_fresh  (unit_fresh[2]),
    .slot_done   (unit_done[2]),
    .slot_write  (unit_write[2]),
    .slot_rob    (unit_rob[2]),
    .slot_data   (unit_data[2])
  );

  xbar_bank_unit #(
    .BANK(3)
  ) u_unit3 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .weight      (weight_q),
    .req_valid   (lane_valid),
    .req_write   (lane_write),
    .req_bank    (lane_bank),
    .req_row     (lane_row),
    .req_shared  (lane_shared),
    .req_rob     (lane_rob),
    .req_data    (lane_data),
    .shared_pick (shared_pick),
    .shared_write(shared_write),
    .shared_row  (shared_row),
    .shared_data (shared_data),
    .shared_grant(unit_shared_grant[3]),
    .shared_fresh(unit_shared_fresh[3]),
    .read_data   (unit_read_data[3]),
    .slot_free   (unit_free[3]),
    .slot_fresh  (unit_fresh[3]),
    .slot_done   (unit_done[3]),
    .slot_write  (unit_write[3]),
    .slot_rob    (unit_rob[3]),
    .slot_data   (unit_data[3])
  );

  // shared slots, any bank of the partition
  for (genvar p = 0; p < PORTS; p++) begin : g_shared
    logic [SLOTS_SHARED-1:0] busy;

    always_comb begin
      logic taken;
      taken = 1'b0;
      for (int k = 0; k < SLOTS_SHARED; k++) begin
        shared_pick[p][k] = ~busy[k] & ~taken;
        taken = taken | ~busy[k];
      end
    end

    for (genvar k = 0; k < SLOTS_SHARED; k++) begin : g_slot
      logic                 load;
      logic                 grant;
      logic                 fresh;
      logic [DATA_BITS-1:0] read_data;

      assign load = lane_valid[p] & lane_shared[p] & shared_pick[p][k];

      always_comb begin
        grant = 1'b0;
        fresh = 1'b0;
        for (int b = 0; b < BANKS_PER_PART; b++) begin
          grant = grant | unit_shared_grant[b][p][k];
          fresh = fresh | unit_shared_fresh[b][p][k];
        end
      end

      assign read_data = unit_read_data[shared_bank[p][k]];

      xbar_bank_slot #(
        .HEADER_BITS(BANK_BITS + ROW_BITS + ROB_BITS)
      ) u_slot (
        .clk        (clk),
        .rst_n      (rst_n_q),
        .scan_en    (scan_en),
        .load       (load),
        .load_write (lane_write[p]),
        .load_header({lane_bank[p], lane_row[p], lane_rob[p]}),
        .load_data  (lane_data[p]),
        .grant      (grant),
        .read_data  (read_data),
        .free       (slot_free[p][FIRST_SHARED+k]),
        .busy       (busy[k]),
        .done       (slot_done[p][FIRST_SHARED+k]),
        .write      (shared_write[p][k]),
        .header     ({shared_bank[p][k], shared_row[p][k], slot_rob[p][FIRST_SHARED+k]}),
        .data       (shared_data[p][k])
      );

      assign slot_fresh[p][FIRST_SHARED+k] = fresh;
      assign slot_write[p][FIRST_SHARED+k] = shared_write[p][k];
      assign slot_bank[p][FIRST_SHARED+k] = shared_bank[p][k];
      assign slot_shared[p][FIRST_SHARED+k] = 1'b1;
      assign slot_data[p][FIRST_SHARED+k] = shared_data[p][k];
    end
  end

  // dedicated slots in return order
  for (genvar p = 0; p < PORTS; p++) begin : g_dedicated
    for (genvar b = 0; b < BANKS_PER_PART; b++) begin : g_bank
      for (genvar k = 0; k < SLOTS_DEDICATED; k++) begin : g_slot
        assign slot_fresh[p][b*SLOTS_DEDICATED+k] = unit_fresh[b][p][k];
        assign slot_done[p][b*SLOTS_DEDICATED+k] = unit_done[b][p][k];
        assign slot_write[p][b*SLOTS_DEDICATED+k] = unit_write[b][p][k];
        assign slot_bank[p][b*SLOTS_DEDICATED+k] = BANK_BITS'(b);
        assign slot_shared[p][b*SLOTS_DEDICATED+k] = 1'b0;
        assign slot_rob[p][b*SLOTS_DEDICATED+k] = unit_rob[b][p][k];
        assign slot_data[p][b*SLOTS_DEDICATED+k] = unit_data[b][p][k];
        assign unit_free[b][p][k] = slot_free[p][b*SLOTS_DEDICATED+k];
      end
    end
  end

  // first return stage
  xbar_bank_return u_return (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .slot_fresh (slot_fresh),
    .slot_done  (slot_done),
    .slot_write (slot_write),
    .slot_bank  (slot_bank),
    .slot_shared(slot_shared),
    .slot_rob   (slot_rob),
    .slot_data  (slot_data),
    .slot_free  (slot_free),
    .ret_valid  (ret_valid),
    .ret_write  (ret_write),
    .ret_bank   (ret_bank),
    .ret_shared (ret_shared),
    .ret_rob    (ret_rob),
    .ret_data   (ret_data),
    .ret_take   (ret_take)
  );

endmodule
