module xbar_sizing;

  localparam int PORTS = 6;
  localparam int PARTS = 4;
  localparam int BANKS_PER_PART = 4;
  localparam int BANKS = PARTS * BANKS_PER_PART;
  localparam int ADDR_RANGE = 4096;
  localparam int ROB_DEPTH = 128;
  localparam int TAGQ_DEPTH = 32;
  localparam int SKID_DEPTH = 2;
  localparam int MAX_DEDICATED = 4;
  localparam int MAX_SHARED = 4;
  localparam int MAX_SLOTS = BANKS_PER_PART * MAX_DEDICATED + MAX_SHARED;
  localparam int MAX_EXTRA = 4;
  localparam int WARMUP = 4000;

  typedef enum int {READ8, WRITE8, MIX8, SINGLE, LENGTH1TO8, SINGLE_READ} workload_t;
  typedef enum int {FREE, WAITING, ACCESS, FINISHED} slot_state_t;

  typedef struct packed {
    bit valid;
    bit write;
    int bank;
    bit shared;
    int rob;
    int seq;
  } beat_t;

  typedef struct packed {
    bit write;
    int addr;
    int beats;
    int accepted;
  } transfer_t;

  class sizing_model;

    // run settings
    int dedicated;
    int shared_slots;
    int extra_loop;
    workload_t workload;
    bit active [PORTS];
    int weight [PORTS];
    longint unsigned rng;

    // port stations
    int dedicated_credit [PORTS][BANKS];
    int shared_credit [PORTS][PARTS];
    transfer_t skid [PORTS][SKID_DEPTH];
    int skid_count [PORTS];
    transfer_t offer [PORTS];
    int write_left [PORTS];
    int write_addr [PORTS];
    int beat_index [PORTS];
    int tagq_count [PORTS];
    bit rob_valid [PORTS][ROB_DEPTH];
    bit rob_last [PORTS][ROB_DEPTH];
    bit rob_first_read [PORTS][ROB_DEPTH];
    int rob_accepted [PORTS][ROB_DEPTH];
    int rob_head [PORTS];
    int rob_tail [PORTS];
    int rob_count [PORTS];
    beat_t release_line [PORTS][MAX_EXTRA];
    int next_seq [PORTS];

    // hub
    beat_t hub_lane [PORTS];
    beat_t take_reg [PORTS];
    int take_pointer [PORTS];

    // partitions
    slot_state_t slot_state [PARTS][PORTS][MAX_SLOTS];
    beat_t slot_beat [PARTS][PORTS][MAX_SLOTS];
    int slot_freed [PARTS][PORTS][MAX_SLOTS];
    int bank_queue [BANKS][PORTS][MAX_DEDICATED+MAX_SHARED];
    int bank_queue_count [BANKS][PORTS];
    int deficit [BANKS][PORTS];
    int rr_pointer [BANKS];
    int access_port [BANKS];
    int access_slot [BANKS];
    beat_t return_lane [PARTS][PORTS];

    // results
    longint issued [PORTS];
    longint delivered [PORTS];
    int latency_min;
    int latency_max;
    int rob_peak;
    int tagq_peak;
    int bank_wait_peak;

    function int random_below(int range);
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return int'(rng % longint'(range));
    endfunction

    function transfer_t next_transfer(int port, int cycle);
      transfer_t transfer;
      bit write;
      int beats;

      transfer.accepted = cycle;

      // rest of a write burst
      if (write_left[port] > 0) begin
        write_addr[port] = (write_addr[port] + 1) % ADDR_RANGE;
        write_left[port]--;
        transfer.write = 1;
        transfer.addr = write_addr[port];
        transfer.beats = 1;
        return transfer;
      end

      case (workload)
        READ8: begin write = 0; beats = 8; end
        WRITE8: begin write = 1; beats = 8; end
        MIX8: begin write = random_below(2) == 1; beats = 8; end
        SINGLE: begin write = random_below(2) == 1; beats = 1; end
        LENGTH1TO8: begin write = random_below(2) == 1; beats = 1 + random_below(8); end
        default: begin write = 0; beats = 1; end
      endcase

      transfer.write = write;
      transfer.addr = random_below(ADDR_RANGE);
      if (write) begin
        write_addr[port] = transfer.addr;
        write_left[port] = beats - 1;
        transfer.beats = 1;
      end else begin
        transfer.beats = beats;
      end
      return transfer;
    endfunction

    task reset_model();
      beat_t empty;

      empty = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) dedicated_credit[p][b] = dedicated;
        for (int k = 0; k < PARTS; k++) shared_credit[p][k] = shared_slots;
        skid_count[p] = 0;
        write_left[p] = 0;
        write_addr[p] = 0;
        beat_index[p] = 0;
        tagq_count[p] = 0;
        for (int i = 0; i < ROB_DEPTH; i++) rob_valid[p][i] = 0;
        rob_head[p] = 0;
        rob_tail[p] = 0;
        rob_count[p] = 0;
        for (int i = 0; i < MAX_EXTRA; i++) release_line[p][i] = empty;
        next_seq[p] = 0;
        hub_lane[p] = empty;
        take_reg[p] = empty;
        take_pointer[p] = 0;
        issued[p] = 0;
        delivered[p] = 0;
      end
      for (int k = 0; k < PARTS; k++)
        for (int p = 0; p < PORTS; p++) begin
          for (int s = 0; s < MAX_SLOTS; s++) begin
            slot_state[k][p][s] = FREE;
            slot_freed[k][p][s] = -1;
          end
          return_lane[k][p] = empty;
        end
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          bank_queue_count[b][p] = 0;
          deficit[b][p] = 0;
        end
        rr_pointer[b] = 0;
        access_slot[b] = -1;
      end
      latency_min = 1 << 30;
      latency_max = 0;
      rob_peak = 0;
      tagq_peak = 0;
      bank_wait_peak = 0;
    endtask

    // stages run from the pins backwards, so each stage still sees the registers
    // of the stage ahead of it as they were at the start of the cycle.
    task step(int cycle);
      beat_t release_now [PORTS];
      bit taken [PARTS][PORTS];
      int skid_start [PORTS];
      int rob_start [PORTS];
      int tagq_start [PORTS];

      for (int p = 0; p < PORTS; p++) begin
        skid_start[p] = skid_count[p];
        rob_start[p] = rob_count[p];
        tagq_start[p] = tagq_count[p];
      end

      // station: take register into the reorder buffer, credit release
      for (int p = 0; p < PORTS; p++) begin
        if (take_reg[p].valid) rob_valid[p][take_reg[p].rob] = 1;
        if (extra_loop == 0) begin
          release_now[p] = take_reg[p];
        end else begin
          release_now[p] = release_line[p][extra_loop-1];
          for (int i = extra_loop - 1; i > 0; i--) release_line[p][i] = release_line[p][i-1];
          release_line[p][0] = take_reg[p];
        end
      end

      // station: in-order drain, the head may bypass the reorder RAM
      for (int p = 0; p < PORTS; p++) begin
        int head;
        head = rob_head[p];
        if (rob_count[p] > 0 && rob_valid[p][head]) begin
          if (rob_first_read[p][head]) begin
            int latency;
            latency = cycle + 1 - rob_accepted[p][head];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
          if (rob_last[p][head]) tagq_count[p]--;
          rob_valid[p][head] = 0;
          rob_head[p] = (head + 1) % ROB_DEPTH;
          rob_count[p]--;
          if (cycle >= WARMUP) delivered[p]++;
        end
      end

      // hub: final return stage, one lane a port and cycle in round robin
      for (int p = 0; p < PORTS; p++) begin
        int chosen;
        chosen = -1;
        for (int k = 0; k < PARTS; k++) taken[k][p] = 0;
        for (int i = PARTS - 1; i >= 0; i--)
          if (return_lane[(take_pointer[p] + i) % PARTS][p].valid) chosen = (take_pointer[p] + i) % PARTS;
        if (chosen >= 0) begin
          take_reg[p] = return_lane[chosen][p];
          taken[chosen][p] = 1;
          take_pointer[p] = (chosen + 1) % PARTS;
        end else begin
          take_reg[p].valid = 0;
        end
      end

      // partition: first return stage, oldest finished slot of each port
      for (int k = 0; k < PARTS; k++)
        for (int p = 0; p < PORTS; p++) begin
          int oldest;
          oldest = -1;
          for (int s = 0; s < MAX_SLOTS; s++)
            if (slot_state[k][p][s] == FINISHED && (oldest < 0 || slot_beat[k][p][s].seq < slot_beat[k][p][oldest].seq))
              oldest = s;
          if (!return_lane[k][p].valid || taken[k][p]) begin
            if (oldest >= 0) begin
              return_lane[k][p] = slot_beat[k][p][oldest];
              slot_state[k][p][oldest] = FREE;
              slot_freed[k][p][oldest] = cycle;
            end else begin
              return_lane[k][p].valid = 0;
            end
          end
        end

      // bank: access finishes, then the arbiter grants one waiting beat
      for (int b = 0; b < BANKS; b++) begin
        int k;
        int grant;
        bit any_waiting;
        bit any_credit;
        k = b % PARTS;
        if (access_slot[b] >= 0) begin
          slot_state[k][access_port[b]][access_slot[b]] = FINISHED;
          access_slot[b] = -1;
        end

        any_waiting = 0;
        any_credit = 0;
        for (int p = 0; p < PORTS; p++)
          if (bank_queue_count[b][p] > 0) begin
            any_waiting = 1;
            if (deficit[b][p] > 0) any_credit = 1;
          end

        grant = -1;
        for (int i = PORTS - 1; i >= 0; i--) begin
          int p;
          p = (rr_pointer[b] + i) % PORTS;
          if (bank_queue_count[b][p] > 0 && (deficit[b][p] > 0 || !any_credit)) grant = p;
        end

        if (any_waiting) begin
          if (any_credit) begin
            deficit[b][grant]--;
          end else begin
            for (int p = 0; p < PORTS; p++) deficit[b][p] = weight[p];
            deficit[b][grant] = weight[grant] - 1;
          end
          rr_pointer[b] = (grant + 1) % PORTS;
          access_port[b] = grant;
          access_slot[b] = bank_queue[b][grant][0];
          for (int i = 1; i < bank_queue_count[b][grant]; i++) bank_queue[b][grant][i-1] = bank_queue[b][grant][i];
          bank_queue_count[b][grant]--;
          slot_state[k][grant][access_slot[b]] = ACCESS;
        end
      end

      // partition: hub lane register into a free slot of the kind spent
      for (int p = 0; p < PORTS; p++) begin
        beat_t beat;
        int k;
        int first;
        int count;
        int chosen;
        beat = hub_lane[p];
        k = beat.bank % PARTS;
        if (beat.shared) begin
          first = BANKS_PER_PART * dedicated;
          count = shared_slots;
        end else begin
          first = (beat.bank / PARTS) * dedicated;
          count = dedicated;
        end
        chosen = -1;
        for (int s = first + count - 1; s >= first; s--)
          if (slot_state[k][p][s] == FREE && slot_freed[k][p][s] < cycle) chosen = s;

        if (beat.valid) begin
          if (chosen < 0) $fatal(1, "cycle %0d port %0d bank %0d: no free slot for a spent credit", cycle, p, beat.bank);
          slot_state[k][p][chosen] = WAITING;
          slot_beat[k][p][chosen] = beat;
          bank_queue[beat.bank][p][bank_queue_count[beat.bank][p]] = chosen;
          bank_queue_count[beat.bank][p]++;
          if (bank_queue_count[beat.bank][p] > bank_wait_peak) bank_wait_peak = bank_queue_count[beat.bank][p];
        end
      end

      // station: issue one beat in order against a credit
      for (int p = 0; p < PORTS; p++) begin
        transfer_t transfer;
        beat_t beat;
        int addr;
        int k;
        beat = '0;
        if (skid_start[p] > 0 && rob_start[p] < ROB_DEPTH) begin
          transfer = skid[p][0];
          addr = (transfer.addr + beat_index[p]) % ADDR_RANGE;
          beat.write = transfer.write;
          beat.bank = addr % BANKS;
          beat.seq = next_seq[p];
          k = beat.bank % PARTS;
          if (dedicated_credit[p][beat.bank] > 0) begin
            dedicated_credit[p][beat.bank]--;
            beat.valid = 1;
          end else if (shared_credit[p][k] > 0) begin
            shared_credit[p][k]--;
            beat.valid = 1;
            beat.shared = 1;
          end
        end

        if (beat.valid) begin
          beat.rob = rob_tail[p];
          rob_valid[p][beat.rob] = 0;
          rob_last[p][beat.rob] = beat_index[p] == transfer.beats - 1;
          rob_first_read[p][beat.rob] = !transfer.write && beat_index[p] == 0;
          rob_accepted[p][beat.rob] = transfer.accepted;
          rob_tail[p] = (rob_tail[p] + 1) % ROB_DEPTH;
          rob_count[p]++;
          if (rob_count[p] > rob_peak) rob_peak = rob_count[p];
          next_seq[p]++;
          if (cycle >= WARMUP) issued[p]++;

          beat_index[p]++;
          if (beat_index[p] == transfer.beats) begin
            skid[p][0] = skid[p][1];
            skid_count[p]--;
            beat_index[p] = 0;
          end
        end
        hub_lane[p] = beat;
      end

      // station: credits come back at the end of the cycle
      for (int p = 0; p < PORTS; p++)
        if (release_now[p].valid) begin
          int b;
          b = release_now[p].bank;
          if (release_now[p].shared) begin
            shared_credit[p][b % PARTS]++;
            if (shared_credit[p][b % PARTS] > shared_slots) $fatal(1, "port %0d: shared credit above slot count", p);
          end else begin
            dedicated_credit[p][b]++;
            if (dedicated_credit[p][b] > dedicated) $fatal(1, "cycle %0d port %0d bank %0d: dedicated credit above slot count", cycle, p, b);
          end
        end

      // requesters: hold the next transfer until accepted
      for (int p = 0; p < PORTS; p++) begin
        if (active[p] && skid_start[p] < SKID_DEPTH && tagq_start[p] < TAGQ_DEPTH) begin
          offer[p].accepted = cycle;
          skid[p][skid_count[p]] = offer[p];
          skid_count[p]++;
          tagq_count[p]++;
          if (tagq_count[p] > tagq_peak) tagq_peak = tagq_count[p];
          offer[p] = next_transfer(p, cycle);
        end
      end
    endtask

    task run(int cycles, int seed, output real worst);

      rng = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
      reset_model();
      for (int p = 0; p < PORTS; p++) begin
        write_left[p] = 0;
        offer[p] = next_transfer(p, 0);
      end
      for (int cycle = 0; cycle < WARMUP + cycles; cycle++) step(cycle);

      worst = 2.0;
      for (int p = 0; p < PORTS; p++)
        if (active[p] && real'(issued[p]) / real'(cycles) < worst) worst = real'(issued[p]) / real'(cycles);
    endtask

  endclass

  sizing_model model;

  task automatic run_row(int dedicated, int shared_slots, int extra_loop, int cycles, int seed, output string line,
                         output real row_worst);
    real worst;
    int rob_peak;
    int tagq_peak;

    model.dedicated = dedicated;
    model.shared_slots = shared_slots;
    model.extra_loop = extra_loop;
    for (int p = 0; p < PORTS; p++) model.active[p] = 1;
    row_worst = 2.0;
    rob_peak = 0;
    tagq_peak = 0;
    line = "";
    for (int w = READ8; w <= LENGTH1TO8; w++) begin
      model.workload = workload_t'(w);
      model.run(cycles, seed + w, worst);
      if (worst < row_worst) row_worst = worst;
      if (model.rob_peak > rob_peak) rob_peak = model.rob_peak;
      if (model.tagq_peak > tagq_peak) tagq_peak = model.tagq_peak;
      line = {line, $sformatf(" %7.4f", worst)};
    end
    line = {line, $sformatf(" %7.4f %5d %5d", row_worst, rob_peak, tagq_peak)};
  endtask

  initial begin
    int cycles;
    int seed;
    int configs [8][2];
    string line;
    real worst;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    configs = '{'{2, 0}, '{2, 1}, '{2, 2}, '{2, 3}, '{2, 4}, '{3, 0}, '{3, 1}, '{3, 2}};
    model = new();
    for (int p = 0; p < PORTS; p++) model.weight[p] = 1;

    $display("Slot sizing model: six ports, uniform addresses, weights 1, rsp_ready high");
    $display("%0d cycles measured after %0d of warm-up, seed %0d", cycles, WARMUP, seed);
    $display("Figures are beats per cycle of the slowest port; target 0.9966");
    $display("");
    $display("dedicated shared slots/partition   read8  write8    mix8  single len1to8   worst   rob  tagq  verdict");
    for (int c = 0; c < 8; c++) begin
      run_row(configs[c][0], configs[c][1], 0, cycles, seed, line, worst);
      $display("%9d %6d %16d%s  %s", configs[c][0], configs[c][1],
               BANKS_PER_PART * PORTS * configs[c][0] + PORTS * configs[c][1], line,
               worst >= 0.9966 ? "meets" : "misses");
    end

    $display("");
    $display("Credit loop longer by whole cycles (a station added on the return path)");
    $display("dedicated shared   extra   read8  write8    mix8  single len1to8   worst   rob  tagq  verdict");
    for (int c = 1; c < 8; c++)
      for (int extra = 1; extra <= 2; extra++)
        if (c != 5) begin
          run_row(configs[c][0], configs[c][1], extra, cycles, seed, line, worst);
          $display("%9d %6d %7d%s  %s", configs[c][0], configs[c][1], extra, line,
                   worst >= 0.9966 ? "meets" : "misses");
        end

    $display("");
    $display("One port alone, one-beat reads to random banks");
    $display("dedicated shared   beats/cycle  latency min  latency max  rob peak");
    for (int c = 0; c < 8; c++) begin
      model.dedicated = configs[c][0];
      model.shared_slots = configs[c][1];
      model.extra_loop = 0;
      model.workload = SINGLE_READ;
      for (int p = 0; p < PORTS; p++) model.active[p] = p == 0;
      model.run(cycles, seed, worst);
      $display("%9d %6d %13.4f %12d %12d %9d", configs[c][0], configs[c][1], worst, model.latency_min,
               model.latency_max, model.rob_peak);
    end
    $finish;
  end

endmodule
