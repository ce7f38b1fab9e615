module xbar_bank_unit
  import xbar_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  input  logic [PORTS-1:0][WEIGHT_BITS-1:0]                    weight,
  input  logic [PORTS-1:0]                                     req_valid,
  input  logic [PORTS-1:0]                                     req_write,
  input  logic [PORTS-1:0][$clog2(BANKS_PER_PART)-1:0]         req_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]                       req_row,
  input  logic [PORTS-1:0]                                     req_shared,
  input  logic [PORTS-1:0][ROB_BITS-1:0]                       req_rob,
  input  logic [PORTS-1:0][DATA_BITS-1:0]                      req_data,
  input  logic [PORTS-1:0][SLOTS_SHARED-1:0]                   shared_pick,
  input  logic [PORTS-1:0][SLOTS_SHARED-1:0]                   shared_write,
  input  logic [PORTS-1:0][SLOTS_SHARED-1:0][ROW_BITS-1:0]     shared_row,
  input  logic [PORTS-1:0][SLOTS_SHARED-1:0][DATA_BITS-1:0]    shared_data,
  output logic [PORTS-1:0][SLOTS_SHARED-1:0]                   shared_grant,
  output logic [PORTS-1:0][SLOTS_SHARED-1:0]                   shared_fresh,
  output logic [DATA_BITS-1:0]                                 read_data,
  input  logic [PORTS-1:0][SLOTS_DEDICATED-1:0]                slot_free,
  output logic [PORTS-1:0][SLOTS_DEDICATED-1:0]                slot_fresh,
  output logic [PORTS-1:0][SLOTS_DEDICATED-1:0]                slot_done,
  output logic [PORTS-1:0][SLOTS_DEDICATED-1:0]                slot_write,
  output logic [PORTS-1:0][SLOTS_DEDICATED-1:0][ROB_BITS-1:0]  slot_rob,
  output logic [PORTS-1:0][SLOTS_DEDICATED-1:0][DATA_BITS-1:0] slot_data
);

  localparam int BANK_BITS = $clog2(BANKS_PER_PART);

  // a queue entry is one-hot over the port's dedicated slots here, then its shared slots
  localparam int IDS = SLOTS_DEDICATED + SLOTS_SHARED;
  localparam int DEPTH = SLOTS_DEDICATED + SLOTS_SHARED;

  // queue after a pop and a push, each entry {valid, id}
  function automatic logic [DEPTH-1:0][IDS:0] queue_next(
    input logic                       pop,
    input logic                       push,
    input logic [DEPTH-1:0]           valid,
    input logic [DEPTH-1:0][IDS-1:0]  id,
    input logic [IDS-1:0]             push_id
  );
    logic [DEPTH-1:0]          stay_valid;
    logic [DEPTH-1:0][IDS-1:0] stay_id;
    logic                      placed;
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        stay_valid[i] = valid[i] & ~pop;
        stay_id[i] = id[i];
      end else begin
        stay_valid[i] = pop ? valid[i+1] : valid[i];
        stay_id[i] = pop ? id[i+1] : id[i];
      end
    end
    placed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (push & ~stay_valid[i] & ~placed) begin
        queue_next[i] = {1'b1, push_id};
        placed = 1'b1;
      end else begin
        queue_next[i] = {stay_valid[i], stay_id[i]};
      end
    end
  endfunction

  logic [PORTS-1:0]                 waiting;
  logic [PORTS-1:0]                 grant;
  logic [PORTS-1:0]                 head_write;
  logic [PORTS-1:0][ROW_BITS-1:0]   head_row;
  logic [PORTS-1:0][DATA_BITS-1:0]  head_data;
  logic                             ram_enable;
  logic                             ram_write;
  logic [ROW_BITS-1:0]              ram_row;
  logic [DATA_BITS-1:0]             ram_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                                   arrive;
    logic [SLOTS_DEDICATED-1:0]             busy;
    logic [SLOTS_DEDICATED-1:0]             pick;
    logic [SLOTS_DEDICATED-1:0]             load;
    logic [SLOTS_DEDICATED-1:0][ROW_BITS-1:0] row;
    logic [IDS-1:0]                         push_id;
    logic                                   stage_valid;
    logic [IDS-1:0]                         stage_id;
    logic [DEPTH-1:0][IDS:0]                queue_hold;
    logic [DEPTH-1:0][IDS:0]                queue_served;
    logic [DEPTH-1:0]                       queue_valid;
    logic [DEPTH-1:0][IDS-1:0]              queue_id;
    logic [IDS-1:0]                         head;

    assign arrive = req_valid[p] & (req_bank[p] == BANK_BITS'(BANK));

    // first free dedicated slot
    always_comb begin
      logic taken;
      taken = 1'b0;
      for (int k = 0; k < SLOTS_DEDICATED; k++) begin
        pick[k] = ~busy[k] & ~taken;
        taken = taken | ~busy[k];
      end
    end

    assign load = {SLOTS_DEDICATED{arrive & ~req_shared[p]}} & pick;

    // dedicated slots
    for (genvar k = 0; k < SLOTS_DEDICATED; k++) begin : g_slot
      xbar_bank_slot #(
        .HEADER_BITS(ROW_BITS + ROB_BITS)
      ) u_slot (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (load[k]),
        .load_write (req_write[p]),
        .load_header({req_row[p], req_rob[p]}),
        .load_data  (req_data[p]),
        .grant      (grant[p] & head[k]),
        .read_data  (read_data),
        .free       (slot_free[p][k]),
        .busy       (busy[k]),
        .done       (slot_done[p][k]),
        .write      (slot_write[p][k]),
        .header     ({row[k], slot_rob[p][k]}),
        .data       (slot_data[p][k])
      );
    end

    // the beat that loaded at the last edge, so the queue sees no lane decode
    assign push_id = req_shared[p] ? {shared_pick[p], {SLOTS_DEDICATED{1'b0}}} : {{SLOTS_SHARED{1'b0}}, pick};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= arrive;
      end
    end

    always_ff @(posedge clk) begin
      stage_id <= push_id;
    end

    // older beats of the port at this bank in issue order; the staged beat is always the youngest.
    // Both outcomes of the arbitration are built from registers, and the grant picks one last.
    assign queue_hold = queue_next(1'b0, stage_valid, queue_valid, queue_id, stage_id);
    assign queue_served = queue_next(queue_valid[0], stage_valid & queue_valid[0], queue_valid, queue_id, stage_id);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_valid[i] <= 1'b0;
        end else begin
          queue_valid[i] <= grant[p] ? queue_served[i][IDS] : queue_hold[i][IDS];
        end
      end

      // an entry is written whenever it becomes valid, so it needs no reset
      always_ff @(posedge clk) begin
        queue_id[i] <= grant[p] ? queue_served[i][IDS-1:0] : queue_hold[i][IDS-1:0];
      end
    end

    assign head = queue_valid[0] ? queue_id[0] : stage_id;
    assign waiting[p] = queue_valid[0] | stage_valid;
    assign slot_fresh[p] = {SLOTS_DEDICATED{stage_valid}} & stage_id[SLOTS_DEDICATED-1:0];
    assign shared_fresh[p] = {SLOTS_SHARED{stage_valid}} & stage_id[IDS-1:SLOTS_DEDICATED];
    assign shared_grant[p] = {SLOTS_SHARED{grant[p]}} & head[IDS-1:SLOTS_DEDICATED];

    // head beat of the port, from registers only
    always_comb begin
      head_write[p] = 1'b0;
      head_row[p] = '0;
      head_data[p] = '0;
      for (int k = 0; k < SLOTS_DEDICATED; k++) begin
        head_write[p] = head_write[p] | (head[k] & slot_write[p][k]);
        head_row[p] = head_row[p] | ({ROW_BITS{head[k]}} & row[k]);
        head_data[p] = head_data[p] | ({DATA_BITS{head[k]}} & slot_data[p][k]);
      end
      for (int k = 0; k < SLOTS_SHARED; k++) begin
        head_write[p] = head_write[p] | (head[SLOTS_DEDICATED+k] & shared_write[p][k]);
        head_row[p] = head_row[p] | ({ROW_BITS{head[SLOTS_DEDICATED+k]}} & shared_row[p][k]);
        head_data[p] = head_data[p] | ({DATA_BITS{head[SLOTS_DEDICATED+k]}} & shared_data[p][k]);
      end
    end
  end

  // bank arbiter
  xbar_bank_arbiter u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(waiting),
    .weight (weight),
    .grant  (grant)
  );

  // granted beat to the bank
  assign ram_enable = |waiting;

  always_comb begin
    ram_write = 1'b0;
    ram_row = '0;
    ram_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      ram_write = ram_write | (grant[p] & head_write[p]);
      ram_row = ram_row | ({ROW_BITS{grant[p]}} & head_row[p]);
      ram_data = ram_data | ({DATA_BITS{grant[p]}} & head_data[p]);
    end
  end

  xbar_bank_ram u_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (ram_enable),
    .write     (ram_write),
    .row       (ram_row),
    .write_data(ram_data),
    .read_data (read_data)
  );

endmodule
