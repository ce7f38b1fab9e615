module xbar_station
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [HDR_BITS-1:0]      req_hdr,
  input  logic [DATA_BITS-1:0]     req_data,

  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [DATA_BITS-1:0]     rsp_data,
  output logic [TAG_BITS-1:0]      rsp_tag,
  output logic                     rsp_write,
  output logic                     rsp_last,

  output logic                     issue_valid,
  output logic [$clog2(BANKS)-1:0] issue_bank,
  output logic                     issue_write,
  output logic [ROW_BITS-1:0]      issue_row,
  output logic                     issue_shared,
  output logic [ROB_BITS-1:0]      issue_rob,
  output logic [DATA_BITS-1:0]     issue_data,

  input  logic                     take_valid,
  input  logic [$clog2(BANKS)-1:0] take_bank,
  input  logic                     take_write,
  input  logic                     take_shared,
  input  logic [ROB_BITS-1:0]      take_rob,
  input  logic [DATA_BITS-1:0]     take_data,

  output logic                     idle
);

  localparam int HALF_BITS = DATA_BITS / 2;

  logic                 reset_n;
  logic                 tags_push;
  logic [TAG_BITS-1:0]  tags_tag;
  logic                 tags_write;
  logic [LEN_BITS-1:0]  tags_len;
  logic [TAG_BITS-1:0]  head_tag;
  logic                 head_write;
  logic                 head_last;
  logic                 head_silent;
  logic                 head_advance;
  logic                 ram_write_enable;
  logic [ROB_BITS-1:0]  ram_write_address;
  logic [DATA_BITS-1:0] ram_write_data;
  logic                 ram_read_enable;
  logic [ROB_BITS-1:0]  ram_read_address;
  logic [DATA_BITS-1:0] ram_read_data;
  logic                 fifo_almost_full;
  logic                 fifo_full;
  logic                 push_valid;
  logic                 push_load;
  logic [DATA_BITS-1:0] push_data;
  logic [TAG_BITS-1:0]  push_tag;
  logic                 push_write;
  logic                 push_last;
  logic                 rsp_left;
  logic                 rsp_left_last;
  logic                 silent_left;

  // reset stage
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  xbar_station_issue u_issue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_hdr      (req_hdr),
    .req_data     (req_data),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_write  (issue_write),
    .issue_row    (issue_row),
    .issue_shared (issue_shared),
    .issue_rob    (issue_rob),
    .issue_data   (issue_data),
    .take_valid   (take_valid),
    .take_bank    (take_bank),
    .take_shared  (take_shared),
    .tags_push    (tags_push),
    .tags_tag     (tags_tag),
    .tags_write   (tags_write),
    .tags_len     (tags_len),
    .rsp_left     (rsp_left),
    .rsp_left_last(rsp_left_last),
    .silent_left  (silent_left),
    .idle         (idle)
  );

  xbar_station_tags u_tags (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (tags_push),
    .push_tag   (tags_tag),
    .push_write (tags_write),
    .push_len   (tags_len),
    .advance    (head_advance),
    .head_tag   (head_tag),
    .head_write (head_write),
    .head_last  (head_last),
    .head_silent(head_silent)
  );

  xbar_station_rob u_rob (
    .clk              (clk),
    .rst_n            (reset_n),
    .take_valid       (take_valid),
    .take_write       (take_write),
    .take_rob         (take_rob),
    .take_data        (take_data),
    .head_tag         (head_tag),
    .head_write       (head_write),
    .head_last        (head_last),
    .head_silent      (head_silent),
    .head_advance     (head_advance),
    .ram_write_enable (ram_write_enable),
    .ram_write_address(ram_write_address),
    .ram_write_data   (ram_write_data),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .fifo_almost_full (fifo_almost_full),
    .fifo_full        (fifo_full),
    .push_valid       (push_valid),
    .push_load        (push_load),
    .push_data        (push_data),
    .push_tag         (push_tag),
    .push_write       (push_write),
    .push_last        (push_last),
    .silent_left      (silent_left)
  );

  // reorder RAM, low and high halves of the beat
  xbar_rob_ram u_rob_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable),
    .read_address (ram_read_address),
    .read_data    (ram_read_data[HALF_BITS-1:0]),
    .write_enable (ram_write_enable),
    .write_address(ram_write_address),
    .write_data   (ram_write_data[HALF_BITS-1:0])
  );

  xbar_rob_ram u_rob_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable),
    .read_address (ram_read_address),
    .read_data    (ram_read_data[DATA_BITS-1:HALF_BITS]),
    .write_enable (ram_write_enable),
    .write_address(ram_write_address),
    .write_data   (ram_write_data[DATA_BITS-1:HALF_BITS])
  );

  xbar_station_output u_output (
    .clk             (clk),
    .rst_n           (reset_n),
    .push_valid      (push_valid),
    .push_load       (push_load),
    .push_data       (push_data),
    .push_tag        (push_tag),
    .push_write      (push_write),
    .push_last       (push_last),
    .fifo_almost_full(fifo_almost_full),
    .fifo_full       (fifo_full),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .rsp_tag         (rsp_tag),
    .rsp_write       (rsp_write),
    .rsp_last        (rsp_last),
    .left            (rsp_left),
    .left_last       (rsp_left_last)
  );

endmodule
