module xbar_station_tags
  import xbar_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // first beat of a transfer issued
  input  logic                push,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic                push_write,
  input  logic [LEN_BITS-1:0] push_len,

  // beat at the drain
  input  logic                advance,
  output logic [TAG_BITS-1:0] head_tag,
  output logic                head_write,
  output logic                head_last,
  output logic                head_silent
);

  localparam int POINTER_BITS = $clog2(TAGQ_DEPTH);

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic                write;
    logic [LEN_BITS-1:0] len;
  } transfer_t;

  transfer_t                    entry [TAGQ_DEPTH];
  transfer_t                    head;
  logic      [POINTER_BITS-1:0] write_pointer;
  logic      [POINTER_BITS-1:0] read_pointer;
  logic      [LEN_BITS-1:0]     beat;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= '{tag: push_tag, write: push_write, len: push_len};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // head transfer
  assign head = entry[read_pointer];
  assign head_tag = head.tag;
  assign head_write = head.write;
  assign head_last = head.write | (beat == head.len);
  assign head_silent = head.write & (head.len != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      beat <= '0;
    end else if (advance) begin
      if (head_last) begin
        read_pointer <= read_pointer + 1'b1;
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

endmodule
