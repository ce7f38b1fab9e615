`timescale 1ns / 1ps

module reset_xcheck_bank_tb;

  localparam int PORTS = 6;
  localparam int BANKS = 4;
  localparam real CLK_HALF_NS = 0.469;

  // rst_n is registered once inside (Plan, section Partition), so ret_valid is low from the
  // second edge that samples it low
  localparam int BANK_RESET_CYCLES = 24;
  localparam int LOW_BOUND = 2;

  localparam int WINDOW_CYCLES = 400;
  localparam int TRAFFIC_LIMIT = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // lane fields are unknown outside a beat. ret_take stays low until the traffic, because with it
  // high each ret_valid reloads from the slots every cycle and would hide a missing reset of its own
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0] req_write;
  logic [PORTS-1:0][1:0] req_bank;
  logic [PORTS-1:0][7:0] req_row;
  logic [PORTS-1:0] req_shared;
  logic [PORTS-1:0][6:0] req_rob;
  logic [PORTS-1:0][127:0] req_data;
  logic [PORTS-1:0][3:0] weight = {PORTS{4'd1}};
  logic [PORTS-1:0] ret_valid;
  logic [PORTS-1:0] ret_write;
  logic [PORTS-1:0][1:0] ret_bank;
  logic [PORTS-1:0] ret_shared;
  logic [PORTS-1:0][6:0] ret_rob;
  logic [PORTS-1:0][127:0] ret_data;
  logic [PORTS-1:0] ret_take = '0;
  logic scan_out;

  string port_names [PORTS] = '{"host", "cpu", "nand0", "nand1", "ldpc", "dram"};

  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_write[port] = 1'bx;
      req_bank[port] = 'x;
      req_row[port] = 'x;
      req_shared[port] = 1'bx;
      req_rob[port] = 'x;
      req_data[port] = 'x;
    end
  end

  xbar_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (1'b0),
    .scan_out  (scan_out),
    .weight    (weight),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_bank  (req_bank),
    .req_row   (req_row),
    .req_shared(req_shared),
    .req_rob   (req_rob),
    .req_data  (req_data),
    .ret_valid (ret_valid),
    .ret_write (ret_write),
    .ret_bank  (ret_bank),
    .ret_shared(ret_shared),
    .ret_rob   (ret_rob),
    .ret_data  (ret_data),
    .ret_take  (ret_take)
  );

  // edge count and the edges that first sampled rst_n low and high
  int core_edge = 0;
  int core_low_edge = -1;
  int core_high_edge = -1;

  always @(posedge clk) begin
    core_edge++;
    if (rst_n === 1'b0 && core_low_edge < 0) begin
      core_low_edge = core_edge;
    end
    if (rst_n === 1'b1 && core_high_edge < 0) begin
      core_high_edge = core_edge;
    end
  end

  // results, one a control output: ret_valid of each port
  int checked [PORTS];
  int first_bad [PORTS];
  string first_message [PORTS];
  string first_x = "";
  int failures = 0;
  int passes = 0;
  bit traffic = 1'b0;
  bit [4:0] data_unknown [PORTS];
  int unknown_at_start = -1;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      checked[port] = 0;
      first_bad[port] = -1;
      data_unknown[port] = '0;
    end
  end

  function automatic string control_name(int port);
    return $sformatf("ret_valid[%0d]", port);
  endfunction

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  // record a control output's value in one cycle: known always, and the expected level where one is given
  function automatic void observe(int port, logic value, logic expected, string when);
    checked[port]++;
    if (first_bad[port] >= 0) begin
      return;
    end
    if ($isunknown(value)) begin
      first_bad[port] = checked[port];
      first_message[port] = $sformatf("%s is %b %s", control_name(port), value, when);
      if (first_x == "") begin
        first_x = first_message[port];
        $display("first X: %s", first_x);
      end
    end else if (!$isunknown(expected) && value !== expected) begin
      first_bad[port] = checked[port];
      first_message[port] = $sformatf("%s is %b, expected %b, %s", control_name(port), value, expected, when);
    end
  endfunction

  // a simulation that starts from 0 would hide every missing reset
  always @(negedge clk) begin
    if (unknown_at_start < 0) begin
      unknown_at_start = 0;
      for (int port = 0; port < PORTS; port++) begin
        unknown_at_start += $isunknown(ret_valid[port]);
      end
    end
  end

  // outputs sampled in the middle of each cycle
  always @(negedge clk) begin
    automatic int since_low = core_edge - core_low_edge;
    automatic int since_high = core_high_edge < 0 ? -1 : core_edge - core_high_edge;
    automatic string when = since_high < 0 ? $sformatf("in cycle %0d of the reset", since_low)
                                           : $sformatf("%0d cycles after rst_n was sampled high", since_high);
    if (core_low_edge > 0 && since_low + 1 >= LOW_BOUND) begin
      for (int port = 0; port < PORTS; port++) begin
        observe(port, ret_valid[port], traffic ? 1'bx : 1'b0, when);
        if (!traffic && since_high >= 0) begin
          data_unknown[port] |= {$isunknown(ret_write[port]), $isunknown(ret_bank[port]), $isunknown(ret_shared[port]),
                                 $isunknown(ret_rob[port]), $isunknown(ret_data[port])};
        end
      end
    end
  end

  // returned beats, one a cycle while ret_valid is high, since ret_take is high in the traffic
  int returned [PORTS];
  logic returned_write [PORTS][$];
  logic [1:0] returned_bank [PORTS][$];
  logic returned_shared [PORTS][$];
  logic [6:0] returned_rob [PORTS][$];
  logic [127:0] returned_data [PORTS][$];

  always @(negedge clk) begin
    if (traffic) begin
      for (int port = 0; port < PORTS; port++) begin
        if (ret_valid[port] === 1'b1 && ret_take[port] === 1'b1) begin
          returned_write[port].push_back(ret_write[port]);
          returned_bank[port].push_back(ret_bank[port]);
          returned_shared[port].push_back(ret_shared[port]);
          returned_rob[port].push_back(ret_rob[port]);
          returned_data[port].push_back(ret_data[port]);
        end
      end
    end
  end

  function automatic logic [127:0] beat(int port);
    return {4{32'hc0de_0000 | 32'(port)}};
  endfunction

  // one beat in port's lane for one cycle; the fields are unknown again after it
  task automatic send(int port, bit write, int bank, int row, bit shared, int rob, logic [127:0] data);
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_write[port] = write;
    req_bank[port] = 2'(bank);
    req_row[port] = 8'(row);
    req_shared[port] = shared;
    req_rob[port] = 7'(rob);
    req_data[port] = data;
    @(negedge clk);
    req_valid[port] = 1'b0;
    req_write[port] = 1'bx;
    req_bank[port] = 'x;
    req_row[port] = 'x;
    req_shared[port] = 1'bx;
    req_rob[port] = 'x;
    req_data[port] = 'x;
  endtask

  task automatic receive(int port, bit write, int bank, bit shared, int rob, logic [127:0] data, output bit ok);
    automatic int waited = 0;
    automatic string kind = write ? "write" : "read";
    ok = 1'b0;
    while (returned_rob[port].size() == 0 && waited < TRAFFIC_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (returned_rob[port].size() == 0) begin
      fail($sformatf("%s: no %s return in %0d cycles", port_names[port], kind, TRAFFIC_LIMIT));
      return;
    end
    begin
      automatic logic got_write = returned_write[port].pop_front();
      automatic logic [1:0] got_bank = returned_bank[port].pop_front();
      automatic logic got_shared = returned_shared[port].pop_front();
      automatic logic [6:0] got_rob = returned_rob[port].pop_front();
      automatic logic [127:0] got_data = returned_data[port].pop_front();
      if ($isunknown({got_write, got_bank, got_shared, got_rob}) || (!write && $isunknown(got_data))) begin
        fail($sformatf("%s: %s return with write %b, bank %b, shared %b, rob %h, data %h", port_names[port], kind,
                       got_write, got_bank, got_shared, got_rob, got_data));
      end else if (got_write !== write || got_bank !== 2'(bank) || got_shared !== shared || got_rob !== 7'(rob)
                   || (!write && got_data !== data)) begin
        fail($sformatf("%s: %s return with write %b, bank %0d, shared %b, rob %h, expected write %b, bank %0d, shared %b, rob %h%s",
                       port_names[port], kind, got_write, got_bank, got_shared, got_rob, write, bank, shared, 7'(rob),
                       !write && got_data !== data ? ", and other data" : ""));
      end else begin
        ok = 1'b1;
      end
    end
  endtask

  // a write through a dedicated slot of one bank, then a read of it through a shared slot
  task automatic exchange(int port);
    automatic int bank = port % BANKS;
    automatic int row = 16 + port;
    automatic bit write_ok;
    automatic bit read_ok;
    send(port, 1'b1, bank, row, 1'b0, 8'h10 + port, beat(port));
    receive(port, 1'b1, bank, 1'b0, 8'h10 + port, '0, write_ok);
    if (!write_ok) begin
      return;
    end
    send(port, 1'b0, bank, row, 1'b1, 8'h20 + port, '0);
    receive(port, 1'b0, bank, 1'b1, 8'h20 + port, beat(port), read_ok);
    if (read_ok) begin
      passes++;
      $display("PASS %s: write and read answered, handshakes known", port_names[port]);
    end
  endtask

  // sequence
  initial begin
    repeat (BANK_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (core_high_edge > 0 && core_edge >= core_high_edge + WINDOW_CYCLES);
    @(negedge clk);
    traffic = 1'b1;
    ret_take = '1;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int index = port;
        exchange(index);
      join_none
    end
    wait fork;
    repeat (20) @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      if (returned_rob[port].size() != 0) begin
        fail($sformatf("%s: %0d returns more than requested", port_names[port], returned_rob[port].size()));
      end
    end
    report();
  end

  task automatic report();
    automatic string unknown [5] = '{"ret_write", "ret_bank", "ret_shared", "ret_rob", "ret_data"};

    if (unknown_at_start <= 0) begin
      fail("the simulation did not start from X: no ret_valid was unknown in the first cycle");
    end else begin
      $display("note: %0d of %0d ret_valid unknown in the first cycle", unknown_at_start, PORTS);
    end

    if (first_x == "") begin
      $display("first X: none on a control output");
    end
    for (int port = 0; port < PORTS; port++) begin
      if (checked[port] == 0) begin
        fail($sformatf("%s: never checked", control_name(port)));
      end else if (first_bad[port] >= 0) begin
        fail(first_message[port]);
      end else begin
        passes++;
        $display("PASS %s: known in %0d cycles", control_name(port), checked[port]);
      end
    end

    // outputs qualified by ret_valid, for the record
    for (int field = 4; field >= 0; field--) begin
      automatic string ports = "";
      for (int port = 0; port < PORTS; port++) begin
        if (data_unknown[port][field]) begin
          ports = {ports, " ", port_names[port]};
        end
      end
      $display("note: %s in the window with ret_valid low: %s", unknown[4 - field], ports == "" ? "known at every port" : {"unknown at", ports});
    end

    $display("%0d passed, %0d failed", passes, failures);
    if (failures > 0 || passes == 0) begin
      $fatal(1, "reset check failed");
    end
    $finish;
  endtask

  initial begin
    #(20_000);
    fail("time-out at 20 us");
    $fatal(1, "reset check timed out");
  end

endmodule
