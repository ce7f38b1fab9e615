module xbar_station_issue
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // request pins
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [HDR_BITS-1:0]      req_hdr,
  input  logic [DATA_BITS-1:0]     req_data,

  // beats to the hub
  output logic                     issue_valid,
  output logic [$clog2(BANKS)-1:0] issue_bank,
  output logic                     issue_write,
  output logic [ROW_BITS-1:0]      issue_row,
  output logic                     issue_shared,
  output logic [ROB_BITS-1:0]      issue_rob,
  output logic [DATA_BITS-1:0]     issue_data,

  // slot releases
  input  logic                     take_valid,
  input  logic [$clog2(BANKS)-1:0] take_bank,
  input  logic                     take_shared,

  // new transfer for the tag queue
  output logic                     tags_push,
  output logic [TAG_BITS-1:0]      tags_tag,
  output logic                     tags_write,
  output logic [LEN_BITS-1:0]      tags_len,

  // beats and transfers that have left the port
  input  logic                     rsp_left,
  input  logic                     rsp_left_last,
  input  logic                     silent_left,

  // nothing held, for the status register
  output logic                     idle
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int PART_BITS = $clog2(PARTS);
  localparam int DEDICATED_BITS = $clog2(SLOTS_DEDICATED + 1);
  localparam int SHARED_BITS = $clog2(SLOTS_SHARED + 1);
  localparam int TRANSFER_BITS = $clog2(TAGQ_DEPTH + 1);
  localparam int BEAT_BITS = $clog2(ROB_DEPTH + 1);
  localparam int BURST_BEATS = 1 << LEN_BITS;

  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [ADDR_BITS-1:0] addr;
    logic [LEN_BITS-1:0]  len;
    logic                 write;
  } header_t;

  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [LEN_BITS-1:0]  len;
    logic                 write;
    logic [DATA_BITS-1:0] data;
  } head_t;

  header_t                                 request;
  header_t                                 spare_header;
  header_t                                 source_header;
  logic    [DATA_BITS-1:0]                 spare_data;
  logic    [DATA_BITS-1:0]                 source_data;
  logic                                    spare_valid;
  logic                                    spare_fill;
  logic                                    spare_clk;
  head_t                                   head;
  logic                                    head_valid;
  logic                                    head_first;
  logic    [LEN_BITS-1:0]                  head_left;
  logic    [ADDR_BITS-1:0]                 beat_addr;
  logic    [ADDR_BITS-1:0]                 beat_addr_next;
  logic                                    head_load;
  logic                                    head_fill;
  logic                                    head_clk;
  logic                                    accept;

  logic    [BANKS-1:0][DEDICATED_BITS-1:0] dedicated;
  logic    [BANKS-1:0][DEDICATED_BITS-1:0] dedicated_next;
  logic    [PARTS-1:0][SHARED_BITS-1:0]    shared;
  logic    [PARTS-1:0][SHARED_BITS-1:0]    shared_next;
  logic    [BANK_BITS-1:0]                 beat_bank;
  logic    [PART_BITS-1:0]                 beat_part;
  logic                                    use_dedicated;
  logic                                    use_shared;
  logic                                    issue;
  logic                                    consume;
  logic    [ROB_BITS-1:0]                  rob_next;

  logic    [TRANSFER_BITS-1:0]             transfer_count;
  logic    [BEAT_BITS-1:0]                 beat_count;
  logic    [TRANSFER_BITS:0]               transfers_held;
  logic    [BEAT_BITS:0]                   beats_held;
  logic    [LEN_BITS:0]                    head_beats;
  logic    [LEN_BITS+1:0]                  skid_beats;
  logic                                    skid_full;
  logic                                    ready_next;
  logic                                    burst_open;
  logic                                    burst_open_next;
  logic                                    idle_next;

  assign request = header_t'(req_hdr);
  assign accept = req_valid & req_ready;

  // issue decision
  // the credit check reads only registers, so no input pin reaches it before its flop
  assign beat_bank = beat_addr[BANK_BITS-1:0];
  assign beat_part = beat_bank[PART_BITS-1:0];
  assign use_dedicated = dedicated[beat_bank] != '0;
  assign use_shared = shared[beat_part] != '0;
  assign issue = head_valid & (use_dedicated | use_shared);
  assign consume = issue & (head_left == '0);

  assign issue_valid = issue;
  assign issue_bank = beat_bank;
  assign issue_row = beat_addr[ADDR_BITS-1:BANK_BITS];
  assign issue_write = head.write;
  assign issue_shared = ~use_dedicated;
  assign issue_rob = rob_next;
  assign issue_data = head.data;

  // skid buffer
  assign head_load = ~head_valid | consume;
  assign head_fill = head_load & (spare_valid | accept);
  assign spare_fill = head_valid & ~consume & accept;
  assign source_header = spare_valid ? spare_header : request;
  assign source_data = spare_valid ? spare_data : req_data;

  xbar_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_fill),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  xbar_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_fill),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_header <= request;
    spare_data <= req_data;
  end

  always_ff @(posedge head_clk) begin
    head.tag <= source_header.tag;
    head.len <= source_header.len;
    head.write <= source_header.write;
    head.data <= source_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= ~consume;
    end else begin
      spare_valid <= spare_fill;
    end
  end

  // burst split
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_left <= '0;
    end else if (head_load) begin
      head_valid <= spare_valid | accept;
      head_first <= 1'b1;
      head_left <= source_header.write ? '0 : source_header.len;
    end else if (issue) begin
      head_first <= 1'b0;
      head_left <= head_left - 1'b1;
    end
  end

  always_comb begin
    if (head_load) begin
      beat_addr_next = source_header.addr;
    end else if (issue) begin
      beat_addr_next = beat_addr + 1'b1;
    end else begin
      beat_addr_next = beat_addr;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr <= beat_addr_next;
  end

  // slot credits
  for (genvar b = 0; b < BANKS; b++) begin : g_dedicated
    logic spend;
    logic release_slot;

    assign spend = issue & use_dedicated & (beat_bank == b);
    assign release_slot = take_valid & ~take_shared & (take_bank == b);

    always_comb begin
      if (spend == release_slot) begin
        dedicated_next[b] = dedicated[b];
      end else if (release_slot) begin
        dedicated_next[b] = dedicated[b] + 1'b1;
      end else begin
        dedicated_next[b] = dedicated[b] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dedicated[b] <= DEDICATED_BITS'(SLOTS_DEDICATED);
      end else begin
        dedicated[b] <= dedicated_next[b];
      end
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_shared
    logic spend;
    logic release_slot;

    assign spend = issue & ~use_dedicated & (beat_part == p);
    assign release_slot = take_valid & take_shared & (take_bank[PART_BITS-1:0] == p);

    always_comb begin
      if (spend == release_slot) begin
        shared_next[p] = shared[p];
      end else if (release_slot) begin
        shared_next[p] = shared[p] + 1'b1;
      end else begin
        shared_next[p] = shared[p] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shared[p] <= SHARED_BITS'(SLOTS_SHARED);
      end else begin
        shared[p] <= shared_next[p];
      end
    end
  end

  // reorder entry and tag queue allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_next <= '0;
    end else if (issue) begin
      rob_next <= rob_next + 1'b1;
    end
  end

  assign tags_push = issue & head_first;
  assign tags_tag = head.tag;
  assign tags_write = head.write;
  assign tags_len = head.len;

  // transfers and beats held by the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_count <= '0;
      beat_count <= '0;
    end else begin
      transfer_count <= transfer_count
                      + TRANSFER_BITS'(consume)
                      - TRANSFER_BITS'(rsp_left & rsp_left_last)
                      - TRANSFER_BITS'(silent_left);
      beat_count <= beat_count + BEAT_BITS'(issue) - BEAT_BITS'(rsp_left) - BEAT_BITS'(silent_left);
    end
  end

  // req_ready is decided without the input pins, so a transfer is counted as arriving whenever
  // req_ready is high, and one waiting in the spare register as a full burst
  assign head_beats = head_valid ? {1'b0, head_left} + 1'b1 : '0;
  assign skid_beats = (LEN_BITS + 2)'(head_beats) + (spare_valid ? (LEN_BITS + 2)'(BURST_BEATS) : '0);
  assign transfers_held = (TRANSFER_BITS + 1)'(transfer_count)
                        + (TRANSFER_BITS + 1)'(head_valid)
                        + (TRANSFER_BITS + 1)'(spare_valid)
                        + (TRANSFER_BITS + 1)'(req_ready);
  assign beats_held = (BEAT_BITS + 1)'(beat_count)
                    + (BEAT_BITS + 1)'(skid_beats)
                    + (req_ready ? (BEAT_BITS + 1)'(BURST_BEATS) : '0);
  assign skid_full = head_valid & ~consume & (spare_valid | req_ready);
  assign ready_next = ~skid_full
                    & (transfers_held < (TRANSFER_BITS + 1)'(TAGQ_DEPTH))
                    & (beats_held <= (BEAT_BITS + 1)'(ROB_DEPTH - BURST_BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // port idle status
  // a write burst is open from its first beat in the head register until its last beat is
  // there, so the port never reads idle between two beats of one burst
  always_comb begin
    if (head_valid && head.write) begin
      burst_open_next = head.len != '0;
    end else begin
      burst_open_next = burst_open;
    end
  end

  assign idle_next = ~head_valid & ~spare_valid & ~burst_open & (transfer_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      idle <= 1'b1;
    end else begin
      burst_open <= burst_open_next;
      idle <= idle_next;
    end
  end

endmodule
