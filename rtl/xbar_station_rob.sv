module xbar_station_rob
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // returns from the hub
  input  logic                 take_valid,
  input  logic                 take_write,
  input  logic [ROB_BITS-1:0]  take_rob,
  input  logic [DATA_BITS-1:0] take_data,

  // transfer of the beat at the drain
  input  logic [TAG_BITS-1:0]  head_tag,
  input  logic                 head_write,
  input  logic                 head_last,
  input  logic                 head_silent,
  output logic                 head_advance,

  // reorder RAM
  output logic                 ram_write_enable,
  output logic [ROB_BITS-1:0]  ram_write_address,
  output logic [DATA_BITS-1:0] ram_write_data,
  output logic                 ram_read_enable,
  output logic [ROB_BITS-1:0]  ram_read_address,
  input  logic [DATA_BITS-1:0] ram_read_data,

  // output FIFO
  input  logic                 fifo_almost_full,
  input  logic                 fifo_full,
  output logic                 push_valid,
  output logic                 push_load,
  output logic [DATA_BITS-1:0] push_data,
  output logic [TAG_BITS-1:0]  push_tag,
  output logic                 push_write,
  output logic                 push_last,

  output logic                 silent_left
);

  logic [ROB_DEPTH-1:0] stored;
  logic [ROB_BITS-1:0]  drain;
  logic [ROB_BITS-1:0]  drain_step;
  logic                 drain_stored;
  logic                 take_head;
  logic                 room_now;
  logic                 room_later;
  logic                 from_ram;
  logic                 bypass;
  logic                 bypassed;
  logic [ROB_BITS-1:0]  bypassed_entry;
  logic                 read_start;
  logic                 reading;
  logic [TAG_BITS-1:0]  reading_tag;
  logic                 reading_write;
  logic                 reading_last;

  // drain in request order
  assign drain_stored = stored[drain];
  assign drain_step = drain + 1'b1;
  assign take_head = take_valid & (take_rob == drain);

  // room is judged without rsp_ready, knowing that a RAM read lands a cycle after it starts
  // and that the FIFO takes one beat a cycle
  assign room_now = ~fifo_full & ~reading;
  assign room_later = ~fifo_full & ~(fifo_almost_full & reading);

  assign from_ram = drain_stored & (head_silent | room_later);
  assign bypass = take_head & (head_silent | room_now);
  assign head_advance = from_ram | bypass;
  assign read_start = from_ram & ~head_silent;

  // write every returned read beat, since a bypassed entry is never read
  assign ram_write_enable = take_valid & ~take_write;
  assign ram_write_address = take_rob;
  assign ram_write_data = take_data;
  // read whenever the drain entry holds a beat: the tag queue's head is too deep for the macro's
  // enable, and a read that nobody uses is harmless
  assign ram_read_enable = drain_stored;
  assign ram_read_address = drain;

  // a retired write beat leaves the port's count a cycle later, off the drain's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
      reading <= 1'b0;
      bypassed <= 1'b0;
      silent_left <= 1'b0;
    end else begin
      drain <= head_advance ? drain_step : drain;
      reading <= read_start;
      bypassed <= bypass;
      silent_left <= head_advance & head_silent;
    end
  end

  always_ff @(posedge clk) begin
    bypassed_entry <= drain;
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      reading_tag <= head_tag;
      reading_write <= head_write;
      reading_last <= head_last;
    end
  end

  // returned beats waiting in the buffer
  // every take marks its entry, bypassed or not, to keep the bypass decision off this path,
  // and a bypassed entry is cleared a cycle later, once the drain has moved past it
  for (genvar e = 0; e < ROB_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored[e] <= 1'b0;
      end else if (take_valid && take_rob == e) begin
        stored[e] <= 1'b1;
      end else if ((from_ram && drain == e) || (bypassed && bypassed_entry == e)) begin
        stored[e] <= 1'b0;
      end
    end
  end

  // to the output FIFO
  // push_load lets the FIFO fill its free entry before the bypass is decided
  assign push_valid = reading | (bypass & ~head_silent);
  assign push_load = reading | take_valid;
  assign push_data = reading ? ram_read_data : take_data;
  assign push_tag = reading ? reading_tag : head_tag;
  assign push_write = reading ? reading_write : head_write;
  assign push_last = reading ? reading_last : head_last;

endmodule
