module xbar_traffic (
  input  logic         clk,
  input  logic         rst_n,
  output logic [5:0]   req_valid,
  input  logic [5:0]   req_ready,
  output logic [23:0]  req_hdr [6],
  output logic [127:0] req_data [6],
  input  logic [5:0]   rsp_valid,
  output logic [5:0]   rsp_ready,
  input  logic [5:0]   rsp_write
);

  localparam int IDLE = 0;
  localparam int RANDOM = 1;
  localparam int UNIFORM = 0;
  localparam int ONE_BANK = 1;
  localparam int WINDOW = 2;
  localparam int ROWS = 3;
  localparam int BANK_SET = 4;

  typedef struct packed {
    logic write;
    logic same_address;
    logic [11:0] addr;
    int beats;
    logic [7:0][7:0] tags;
    logic [7:0][127:0] data;
    int after_port;
    int after_count;
  } burst_t;

  // settings, one entry a port
  int mode [6];
  int read_percent [6];
  int len_min [6];
  int len_max [6];
  int address_kind [6];
  int bank [6];
  int base [6];
  int span [6];
  int row_base [6];
  int row_count [6];
  int bank_count [6];
  logic [15:0] bank_set [6];
  int gap_percent [6];
  int ready_percent [6];

  // directed bursts go ahead of random ones
  burst_t directed [int][$];

  // holds: returns still to take, and beats of a write burst to send (-1 for no limit)
  int take_left [6];
  int send_beats [6];

  // driver state
  burst_t current [6];
  bit have_current [6];
  int beat [6];
  int quiet [6];

  // counts
  longint cycle;
  int accepted [6];
  int accepted_ends [6];
  int accepted_writes [6];
  int completions [6];
  int cut [6];
  bit since_reset [6];
  longint first_accept_edge [6];
  int serial;
  int unsigned state;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (state == 0) state = 1;
    cycle = 0;
    serial = 0;
    req_valid = '0;
    rsp_ready = '0;
    for (int p = 0; p < 6; p++) begin
      req_hdr[p] = '0;
      req_data[p] = '0;
      directed[p] = {};
      mode[p] = IDLE;
      read_percent[p] = 50;
      len_min[p] = 1;
      len_max[p] = 8;
      address_kind[p] = UNIFORM;
      bank[p] = 0;
      base[p] = 0;
      span[p] = 4096;
      row_base[p] = 0;
      row_count[p] = 256;
      bank_count[p] = 1;
      bank_set[p] = 16'hffff;
      gap_percent[p] = 0;
      ready_percent[p] = 100;
      take_left[p] = -1;
      send_beats[p] = -1;
      have_current[p] = 0;
      beat[p] = 0;
      quiet[p] = 0;
      accepted[p] = 0;
      accepted_ends[p] = 0;
      accepted_writes[p] = 0;
      completions[p] = 0;
      cut[p] = 0;
      since_reset[p] = 0;
      first_accept_edge[p] = 0;
    end
  end

  // xorshift, so that a seed gives the same stimulus in every simulator.
  // Draws are made one a statement, because the order in which a call's
  // arguments are evaluated is left to the tool (Verilator takes the last
  // first, the project's simulator the first); the order kept is Verilator's.
  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] fresh_data(int p);
    int unsigned high;
    int unsigned middle;
    int unsigned low;
    serial++;
    high = random_word();
    middle = random_word();
    low = random_word();
    return {4'(p), 28'(serial), high, middle, low};
  endfunction

  function automatic burst_t make_burst(int p, bit write, logic [11:0] addr, int beats);
    burst_t b;
    b.write = write;
    b.same_address = 0;
    b.addr = addr;
    b.beats = beats;
    b.after_port = 0;
    b.after_count = 0;
    for (int k = 0; k < 8; k++) begin
      b.tags[k] = 8'(random_word());
      b.data[k] = fresh_data(p);
    end
    return b;
  endfunction

  // a bank drawn evenly from the set, on the port's rows
  function automatic logic [3:0] pick_bank(int p);
    int chosen;
    chosen = pick(0, $countones(bank_set[p]) - 1);
    for (int b = 0; b < 16; b++)
      if (bank_set[p][b]) begin
        if (chosen == 0) return 4'(b);
        chosen--;
      end
    return 4'(bank[p]);
  endfunction

  function automatic logic [11:0] pick_address(int p);
    int row;
    case (address_kind[p])
      ONE_BANK: return {8'(random_word()), 4'(bank[p])};
      WINDOW: return 12'(base[p] + pick(0, span[p] - 1));
      ROWS: begin
        row = pick(0, row_count[p] - 1);
        return {8'(row_base[p] + row), 4'(bank[p] + 4 * pick(0, bank_count[p] - 1))};
      end
      BANK_SET: begin
        row = pick(0, row_count[p] - 1);
        return {8'(row_base[p] + row), pick_bank(p)};
      end
      default: return 12'(random_word());
    endcase
  endfunction

  function automatic burst_t random_burst(int p);
    bit write;
    int beats;
    logic [11:0] addr;
    write = pick(0, 99) >= read_percent[p];
    beats = pick(len_min[p], len_max[p]);
    addr = pick_address(p);
    return make_burst(p, write, addr, beats);
  endfunction

  // directed bursts

  function automatic void push_read(int p, logic [11:0] addr, int beats);
    burst_t b;
    b = make_burst(p, 0, addr, beats);
    directed[p].push_back(b);
  endfunction

  function automatic void push_write(int p, logic [11:0] addr, int beats);
    burst_t b;
    b = make_burst(p, 1, addr, beats);
    directed[p].push_back(b);
  endfunction

  // every beat of the burst at one address
  function automatic void push_write_same(int p, logic [11:0] addr, int beats);
    burst_t b;
    b = make_burst(p, 1, addr, beats);
    b.same_address = 1;
    directed[p].push_back(b);
  endfunction

  // held back until another port has taken a given number of completions
  function automatic void push_read_after(int p, logic [11:0] addr, int beats, int other, int count);
    burst_t b;
    b = make_burst(p, 0, addr, beats);
    b.after_port = other;
    b.after_count = count;
    directed[p].push_back(b);
  endfunction

  // ahead of a burst that has not started
  function automatic void push_first_read(int p, logic [11:0] addr, int beats);
    burst_t b;
    if (have_current[p] && beat[p] == 0) begin
      directed[p].push_front(current[p]);
      have_current[p] = 0;
    end
    b = make_burst(p, 0, addr, beats);
    directed[p].push_front(b);
  endfunction

  function automatic bit idle(int p);
    return !have_current[p] && directed[p].size() == 0 && !req_valid[p];
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < 6; p++)
      if (!idle(p)) return 0;
    return 1;
  endfunction

  function automatic bit mid_write_burst(int p);
    return have_current[p] && current[p].write && beat[p] > 0;
  endfunction

  function automatic logic [23:0] header(int p);
    burst_t b;
    int k;
    b = current[p];
    k = beat[p];
    if (!b.write) return {b.tags[0], b.addr, 3'(b.beats - 1), 1'b0};
    if (b.same_address) return {b.tags[k], b.addr, 3'(b.beats - 1 - k), 1'b1};
    return {b.tags[k], b.addr + 12'(k), 3'(b.beats - 1 - k), 1'b1};
  endfunction

  function automatic bit may_send(int p);
    if (current[p].write && send_beats[p] >= 0 && beat[p] >= send_beats[p]) return 0;
    if (current[p].after_count == 0) return 1;
    return completions[current[p].after_port] >= current[p].after_count;
  endfunction

  // driver

  always @(posedge clk) begin
    bit moved;
    cycle++;

    for (int p = 0; p < 6; p++) begin
      if (rsp_valid[p] && rsp_ready[p] && rsp_write[p]) completions[p]++;
      if (rsp_valid[p] && rsp_ready[p] && take_left[p] > 0) take_left[p]--;
    end

    for (int p = 0; p < 6; p++) begin
      moved = req_valid[p] && req_ready[p];
      if (moved) begin
        accepted[p]++;
        if (current[p].write) accepted_writes[p]++;
        if (!current[p].write || beat[p] == current[p].beats - 1) accepted_ends[p]++;
        if (!since_reset[p]) begin
          since_reset[p] = 1;
          first_accept_edge[p] = cycle;
        end
        beat[p]++;
        if (!current[p].write || beat[p] == current[p].beats) begin
          have_current[p] = 0;
          beat[p] = 0;
        end
      end

      // A core reset cancels the burst in progress: its tail is never sent
      // and the whole burst goes again once the port is back.
      if (!rst_n) begin
        if (have_current[p] && beat[p] != 0) cut[p]++;
        beat[p] = 0;
        quiet[p] = 8;
        since_reset[p] = 0;
        req_valid[p] <= 0;
        rsp_ready[p] <= 0;
        continue;
      end

      // keep off the port for the 8 cycles in which its ready may still be high
      if (quiet[p] > 0) begin
        quiet[p]--;
        req_valid[p] <= 0;
        rsp_ready[p] <= 0;
        continue;
      end

      rsp_ready[p] <= pick(0, 99) < ready_percent[p] && take_left[p] != 0;

      if (!req_valid[p] || moved) begin
        if (!have_current[p]) begin
          if (directed[p].size() > 0) begin
            current[p] = directed[p][0];
            directed[p].delete(0);
            have_current[p] = 1;
          end else if (mode[p] == RANDOM) begin
            current[p] = random_burst(p);
            have_current[p] = 1;
          end
        end
        if (have_current[p] && may_send(p) && pick(0, 99) >= gap_percent[p]) begin
          req_valid[p] <= 1;
          req_hdr[p] <= header(p);
          req_data[p] <= current[p].data[beat[p]];
        end else begin
          req_valid[p] <= 0;
        end
      end
    end
  end

endmodule
