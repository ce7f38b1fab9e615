`timescale 1ns / 1ps

`define XBAR_PORT(name, index) \
    .name``_req_valid(req_valid[index]), \
    .name``_req_ready(req_ready[index]), \
    .name``_req_hdr  (req_hdr[index]), \
    .name``_req_data (req_data[index]), \
    .name``_rsp_valid(rsp_valid[index]), \
    .name``_rsp_ready(rsp_ready[index]), \
    .name``_rsp_data (rsp_data[index]), \
    .name``_rsp_tag  (rsp_tag[index]), \
    .name``_rsp_write(rsp_write[index]), \
    .name``_rsp_last (rsp_last[index]),

module reset_xcheck_tb;

  localparam int PORTS = 6;
  localparam real CLK_HALF_NS = 0.469;
  localparam real APB_HALF_NS = 5.0;

  // resets from Interface, section Resets
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 6;
  localparam int CORE_LOW_BOUND = 8;
  localparam int READY_EARLIEST = 18;
  localparam int READY_LATEST = 32;
  localparam int APB_BOUND = 3;

  localparam int WINDOW_CYCLES = 400;
  localparam int TRAFFIC_LIMIT = 300;

  // control outputs: req_ready and rsp_valid of each port, then apb_pready and apb_pslverr
  localparam int CONTROLS = 2 * PORTS + 2;
  localparam int PREADY = 2 * PORTS;
  localparam int PSLVERR = 2 * PORTS + 1;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0] req_ready;
  logic [23:0] req_hdr [PORTS];
  logic [127:0] req_data [PORTS];
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0] rsp_ready = '1;
  logic [127:0] rsp_data [PORTS];
  logic [7:0] rsp_tag [PORTS];
  logic [PORTS-1:0] rsp_write;
  logic [PORTS-1:0] rsp_last;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [4:0] scan_out;

  string port_names [PORTS] = '{"host", "cpu", "nand0", "nand1", "ldpc", "dram"};

  always #(CLK_HALF_NS) clk = !clk;
  always #(APB_HALF_NS) apb_pclk = !apb_pclk;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_hdr[port] = '0;
      req_data[port] = '0;
    end
  end

  xbar dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    `XBAR_PORT(host, 0)
    `XBAR_PORT(cpu, 1)
    `XBAR_PORT(nand0, 2)
    `XBAR_PORT(nand1, 3)
    `XBAR_PORT(ldpc, 4)
    `XBAR_PORT(dram, 5)
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (5'b0),
    .scan_out   (scan_out)
  );

  // edge counts and the edges that first sampled each reset low and high
  int core_edge = 0;
  int core_low_edge = -1;
  int core_high_edge = -1;
  int apb_edge = 0;
  int apb_high_edge = -1;

  always @(posedge clk) begin
    core_edge++;
    if (rst_n === 1'b0 && core_low_edge < 0) begin
      core_low_edge = core_edge;
    end
    if (rst_n === 1'b1 && core_high_edge < 0) begin
      core_high_edge = core_edge;
    end
  end

  always @(posedge apb_pclk) begin
    apb_edge++;
    if (apb_presetn === 1'b1 && apb_high_edge < 0) begin
      apb_high_edge = apb_edge;
    end
  end

  // results
  string control_names [CONTROLS];
  int checked [CONTROLS];
  int first_bad [CONTROLS];
  string first_message [CONTROLS];
  string first_x = "";
  int failures = 0;
  int passes = 0;
  bit traffic = 1'b0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      control_names[port] = {port_names[port], "_req_ready"};
      control_names[PORTS+port] = {port_names[port], "_rsp_valid"};
    end
    control_names[PREADY] = "apb_pready";
    control_names[PSLVERR] = "apb_pslverr";
    for (int index = 0; index < CONTROLS; index++) begin
      checked[index] = 0;
      first_bad[index] = -1;
    end
  end

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  // record a control output's value in one cycle: known always, and the expected level where one is given
  function automatic void observe(int index, logic value, logic expected, string when);
    checked[index]++;
    if (first_bad[index] >= 0) begin
      return;
    end
    if ($isunknown(value)) begin
      first_bad[index] = checked[index];
      first_message[index] = $sformatf("%s is %b %s", control_names[index], value, when);
      if (first_x == "") begin
        first_x = first_message[index];
        $display("first X: %s", first_x);
      end
    end else if (!$isunknown(expected) && value !== expected) begin
      first_bad[index] = checked[index];
      first_message[index] = $sformatf("%s is %b, expected %b, %s", control_names[index], value, expected, when);
    end
  endfunction

  // core outputs, sampled in the middle of each cycle
  int ready_edge [PORTS];
  bit ready_seen [PORTS];
  bit [3:0] data_unknown [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      ready_seen[port] = 1'b0;
      data_unknown[port] = '0;
    end
  end

  // a simulation that starts from 0 would hide every missing reset
  int unknown_at_start = -1;

  always @(negedge clk) begin
    if (unknown_at_start < 0) begin
      unknown_at_start = 0;
      for (int port = 0; port < PORTS; port++) begin
        unknown_at_start += $isunknown(req_ready[port]) + $isunknown(rsp_valid[port]);
      end
    end
  end

  always @(negedge clk) begin
    automatic int since_low = core_edge - core_low_edge;
    automatic int since_high = core_high_edge < 0 ? -1 : core_edge - core_high_edge;
    automatic string when = since_high < 0 ? $sformatf("in cycle %0d of the core reset", since_low)
                                           : $sformatf("%0d cycles after rst_n was sampled high", since_high);
    for (int port = 0; port < PORTS; port++) begin
      if (!ready_seen[port] && req_ready[port] === 1'b1) begin
        ready_seen[port] = 1'b1;
        ready_edge[port] = since_high;
      end
      if (core_low_edge > 0 && since_low >= CORE_LOW_BOUND && since_high < READY_EARLIEST) begin
        observe(port, req_ready[port], 1'b0, when);
        observe(PORTS + port, rsp_valid[port], 1'b0, when);
      end else if (since_high >= READY_EARLIEST) begin
        observe(port, req_ready[port], traffic ? 1'bx : since_high >= READY_LATEST ? 1'b1 : 1'bx, when);
        observe(PORTS + port, rsp_valid[port], traffic ? 1'bx : 1'b0, when);
        if (!traffic && since_high >= READY_LATEST && since_high < READY_LATEST + WINDOW_CYCLES) begin
          data_unknown[port] |= {$isunknown(rsp_data[port]), $isunknown(rsp_tag[port]),
                                 $isunknown(rsp_write[port]), $isunknown(rsp_last[port])};
        end
      end
    end
  end

  // apb outputs, sampled in the middle of each cycle
  bit prdata_unknown = 1'b0;
  bit apb_transfer = 1'b0;

  always @(negedge apb_pclk) begin
    automatic int since_high = apb_high_edge < 0 ? -1 : apb_edge - apb_high_edge;
    automatic string when = $sformatf("%0d apb_pclk cycles after apb_presetn was sampled high", since_high);
    if (since_high >= APB_BOUND) begin
      observe(PREADY, apb_pready, apb_transfer ? 1'bx : 1'b0, when);
      observe(PSLVERR, apb_pslverr, apb_transfer ? 1'bx : 1'b0, when);
      if (!apb_transfer) begin
        prdata_unknown |= $isunknown(apb_prdata);
      end
    end
  end

  // one write and one read of the same beat on each port; the read must return the write
  function automatic logic [23:0] header(int tag, int address, bit write);
    return {8'(tag), 12'(address), 3'd0, write};
  endfunction

  function automatic logic [127:0] beat(int port);
    return {4{32'hc0de_0000 | 32'(port)}};
  endfunction

  task automatic request(int port, logic [23:0] hdr, logic [127:0] data, output bit ok);
    automatic int waited = 0;
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_hdr[port] = hdr;
    req_data[port] = data;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[port] !== 1'b1 && waited < TRAFFIC_LIMIT);
    ok = req_ready[port] === 1'b1;
    if (!ok) begin
      fail($sformatf("%s: request not accepted in %0d cycles, req_ready %b", port_names[port], TRAFFIC_LIMIT, req_ready[port]));
    end
    @(negedge clk);
    req_valid[port] = 1'b0;
  endtask

  task automatic response(int port, int tag, bit write, logic [127:0] data, output bit ok);
    automatic int waited = 0;
    ok = 1'b0;
    do begin
      @(posedge clk);
      waited++;
    end while (rsp_valid[port] !== 1'b1 && waited < TRAFFIC_LIMIT);
    if (rsp_valid[port] !== 1'b1) begin
      fail($sformatf("%s: no %s response in %0d cycles", port_names[port], write ? "write" : "read", TRAFFIC_LIMIT));
    end else if ($isunknown({rsp_tag[port], rsp_write[port], rsp_last[port]}) || (!write && $isunknown(rsp_data[port]))) begin
      fail($sformatf("%s: %s response with tag %h, write %b, last %b, data %h", port_names[port],
                     write ? "write" : "read", rsp_tag[port], rsp_write[port], rsp_last[port], rsp_data[port]));
    end else if (rsp_tag[port] !== 8'(tag) || rsp_write[port] !== write || rsp_last[port] !== 1'b1
                 || (!write && rsp_data[port] !== data)) begin
      fail($sformatf("%s: %s response with tag %h, write %b, last %b, expected tag %h", port_names[port],
                     write ? "write" : "read", rsp_tag[port], rsp_write[port], rsp_last[port], 8'(tag)));
    end else begin
      ok = 1'b1;
    end
  endtask

  task automatic exchange(int port);
    automatic int address = 16 * port + port;
    automatic bit write_sent = 1'b0;
    automatic bit read_sent = 1'b0;
    automatic bit write_ok = 1'b0;
    automatic bit read_ok = 1'b0;
    fork
      begin
        request(port, header(8'h10 + port, address, 1'b1), beat(port), write_sent);
        if (write_sent) begin
          request(port, header(8'h20 + port, address, 1'b0), '0, read_sent);
        end
      end
      begin
        response(port, 8'h10 + port, 1'b1, '0, write_ok);
        if (write_ok) begin
          response(port, 8'h20 + port, 1'b0, beat(port), read_ok);
        end
      end
    join
    if (write_sent && read_sent && write_ok && read_ok) begin
      passes++;
      $display("PASS %s: write and read answered, handshakes known", port_names[port]);
    end
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output logic error, output bit answered);
    automatic int waited = 0;
    @(negedge apb_pclk);
    apb_transfer = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 8);
    answered = apb_pready === 1'b1;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_pclk);
    apb_transfer = 1'b0;
  endtask

  task automatic apb_exchange();
    logic [31:0] read_data;
    logic write_error;
    logic read_error;
    bit write_answered;
    bit read_answered;
    apb_access(1'b1, 12'h000, 32'd2, read_data, write_error, write_answered);
    apb_access(1'b0, 12'h000, 32'd0, read_data, read_error, read_answered);
    if (!write_answered || !read_answered) begin
      fail("apb: no apb_pready within 8 cycles");
    end else if (write_error !== 1'b0 || read_error !== 1'b0 || read_data !== 32'd2) begin
      fail($sformatf("apb: WEIGHT_HOST written 2, read %h, apb_pslverr %b and %b", read_data, write_error, read_error));
    end else begin
      passes++;
      $display("PASS apb: write and read of WEIGHT_HOST answered, handshakes known");
    end
  endtask

  // status register: every bit known, RUNNING set, and every port idle once quiet
  task automatic status_read(bit quiet);
    logic [31:0] read_data;
    logic read_error;
    bit read_answered;
    apb_access(1'b0, 12'h018, 32'd0, read_data, read_error, read_answered);
    if (!read_answered) begin
      fail("status: no apb_pready within 8 cycles");
    end else if ($isunknown(read_data) || read_error !== 1'b0) begin
      fail($sformatf("status: read %h, apb_pslverr %b", read_data, read_error));
    end else if (read_data[8] !== 1'b1 || (read_data & ~32'h13f) != 0 || (quiet && read_data !== 32'h13f)) begin
      fail($sformatf("status: read %h %s", read_data, quiet ? "with every port quiet" : "in traffic"));
    end else begin
      passes++;
      $display("PASS status: read %h %s, every bit known", read_data, quiet ? "with every port quiet" : "in traffic");
    end
  endtask

  // sequence
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  initial begin
    wait (core_high_edge > 0 && core_edge >= core_high_edge + READY_LATEST + WINDOW_CYCLES);
    wait (apb_high_edge > 0 && apb_edge >= apb_high_edge + APB_BOUND + 2);
    @(negedge clk);
    traffic = 1'b1;
    fork
      begin
        status_read(1'b0);
        apb_exchange();
      end
    join_none
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int index = port;
        exchange(index);
      join_none
    end
    wait fork;
    repeat (20) @(negedge clk);
    status_read(1'b1);
    report();
  end

  task automatic report();
    automatic string unknown [4] = '{"rsp_data", "rsp_tag", "rsp_write", "rsp_last"};

    if (unknown_at_start <= 0) begin
      fail("the simulation did not start from X: no core control output was unknown in the first cycle");
    end else begin
      $display("note: %0d of %0d core control outputs unknown in the first cycle", unknown_at_start, 2 * PORTS);
    end

    // ready rises on one edge at every port, within the bounds
    for (int port = 0; port < PORTS; port++) begin
      if (!ready_seen[port]) begin
        fail($sformatf("%s_req_ready never rose", port_names[port]));
      end else if (ready_edge[port] < READY_EARLIEST || ready_edge[port] > READY_LATEST || ready_edge[port] != ready_edge[0]) begin
        fail($sformatf("%s_req_ready rose %0d cycles after rst_n was sampled high, %s_req_ready after %0d",
                       port_names[port], ready_edge[port], port_names[0], ready_edge[0]));
      end
    end
    if (ready_seen[0]) begin
      $display("note: req_ready rose %0d cycles after rst_n was sampled high", ready_edge[0]);
    end

    if (first_x == "") begin
      $display("first X: none on a control output");
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (checked[index] == 0) begin
        fail($sformatf("%s: never checked", control_names[index]));
      end else if (first_bad[index] >= 0) begin
        fail(first_message[index]);
      end else begin
        passes++;
        $display("PASS %s: known in %0d cycles", control_names[index], checked[index]);
      end
    end

    // outputs qualified by a valid, for the record
    for (int field = 3; field >= 0; field--) begin
      automatic string ports = "";
      for (int port = 0; port < PORTS; port++) begin
        if (data_unknown[port][field]) begin
          ports = {ports, " ", port_names[port]};
        end
      end
      $display("note: %s in the window with rsp_valid low: %s", unknown[3 - field], ports == "" ? "known at every port" : {"unknown at", ports});
    end
    $display("note: apb_prdata outside a transfer: %s", prdata_unknown ? "unknown" : "known");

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
