module xbar_tb;

  localparam int IDLE = 0;
  localparam int RANDOM = 1;
  localparam int UNIFORM = 0;
  localparam int ONE_BANK = 1;
  localparam int WINDOW = 2;
  localparam int ROWS = 3;
  localparam int BANK_SET = 4;

  // grants that a port's count in a share window may be off by
  localparam real GRANT_SLACK = 1.0;

  // settings
  real period_ns;
  real apb_period_ns;
  string test;
  int phase_cycles;
  longint cycle_limit;

  // pins
  logic clk;
  logic rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic [5:0] req_valid;
  logic [5:0] req_ready;
  logic [23:0] req_hdr [6];
  logic [127:0] req_data [6];
  logic [5:0] rsp_valid;
  logic [5:0] rsp_ready;
  logic [127:0] rsp_data [6];
  logic [7:0] rsp_tag [6];
  logic [5:0] rsp_write;
  logic [5:0] rsp_last;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .host_req_valid(req_valid[0]),
    .host_req_ready(req_ready[0]),
    .host_req_hdr(req_hdr[0]),
    .host_req_data(req_data[0]),
    .host_rsp_valid(rsp_valid[0]),
    .host_rsp_ready(rsp_ready[0]),
    .host_rsp_data(rsp_data[0]),
    .host_rsp_tag(rsp_tag[0]),
    .host_rsp_write(rsp_write[0]),
    .host_rsp_last(rsp_last[0]),
    .cpu_req_valid(req_valid[1]),
    .cpu_req_ready(req_ready[1]),
    .cpu_req_hdr(req_hdr[1]),
    .cpu_req_data(req_data[1]),
    .cpu_rsp_valid(rsp_valid[1]),
    .cpu_rsp_ready(rsp_ready[1]),
    .cpu_rsp_data(rsp_data[1]),
    .cpu_rsp_tag(rsp_tag[1]),
    .cpu_rsp_write(rsp_write[1]),
    .cpu_rsp_last(rsp_last[1]),
    .nand0_req_valid(req_valid[2]),
    .nand0_req_ready(req_ready[2]),
    .nand0_req_hdr(req_hdr[2]),
    .nand0_req_data(req_data[2]),
    .nand0_rsp_valid(rsp_valid[2]),
    .nand0_rsp_ready(rsp_ready[2]),
    .nand0_rsp_data(rsp_data[2]),
    .nand0_rsp_tag(rsp_tag[2]),
    .nand0_rsp_write(rsp_write[2]),
    .nand0_rsp_last(rsp_last[2]),
    .nand1_req_valid(req_valid[3]),
    .nand1_req_ready(req_ready[3]),
    .nand1_req_hdr(req_hdr[3]),
    .nand1_req_data(req_data[3]),
    .nand1_rsp_valid(rsp_valid[3]),
    .nand1_rsp_ready(rsp_ready[3]),
    .nand1_rsp_data(rsp_data[3]),
    .nand1_rsp_tag(rsp_tag[3]),
    .nand1_rsp_write(rsp_write[3]),
    .nand1_rsp_last(rsp_last[3]),
    .ldpc_req_valid(req_valid[4]),
    .ldpc_req_ready(req_ready[4]),
    .ldpc_req_hdr(req_hdr[4]),
    .ldpc_req_data(req_data[4]),
    .ldpc_rsp_valid(rsp_valid[4]),
    .ldpc_rsp_ready(rsp_ready[4]),
    .ldpc_rsp_data(rsp_data[4]),
    .ldpc_rsp_tag(rsp_tag[4]),
    .ldpc_rsp_write(rsp_write[4]),
    .ldpc_rsp_last(rsp_last[4]),
    .dram_req_valid(req_valid[5]),
    .dram_req_ready(req_ready[5]),
    .dram_req_hdr(req_hdr[5]),
    .dram_req_data(req_data[5]),
    .dram_rsp_valid(rsp_valid[5]),
    .dram_rsp_ready(rsp_ready[5]),
    .dram_rsp_data(rsp_data[5]),
    .dram_rsp_tag(rsp_tag[5]),
    .dram_rsp_write(rsp_write[5]),
    .dram_rsp_last(rsp_last[5]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  xbar_model model (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_hdr(req_hdr),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .rsp_write(rsp_write),
    .rsp_last(rsp_last)
  );

  xbar_traffic traffic (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_hdr(req_hdr),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_write(rsp_write)
  );

  xbar_apb_master apb (
    .pclk(apb_pclk),
    .presetn(apb_presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // testbench state
  int errors;
  int weights [6];
  longint weights_changed;
  longint hot_since;
  real share_error_max;
  real grant_error_max;
  bit apb_background;
  bit apb_busy;
  bit preloaded;
  int unsigned state;
  realtime pclk_edge;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t cycle %0d: %s", $time, model.cycle, text);
  endfunction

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

  task automatic tick(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic finish_run();
    int total;
    total = errors + model.errors + apb.errors;
    $display("checked %0d read beats and %0d completions, %0d core resets", model.checked_reads,
             model.checked_completions, model.resets_seen);
    $display("FIGURE cycles %0d", model.cycle);
    $display("FIGURE return_age_max %0d", model.age_max);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // clocks, watchdog and the test

  initial begin
    int seed;
    string name;
    period_ns = 0.938;
    apb_period_ns = 10.0;
    test = "random";
    seed = 1;
    phase_cycles = 4000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_cycles=%d", phase_cycles));
    cycle_limit = 100000 + 25 * longint'(phase_cycles);
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (state == 0) state = 1;
    errors = 0;
    share_error_max = 0.0;
    grant_error_max = 0.0;
    apb_background = 0;
    apb_busy = 0;
    pclk_edge = 0;
    preloaded = 0;
    name = "";
    weights_changed = 0;
    hot_since = 0;
    for (int p = 0; p < 6; p++) weights[p] = 1;
    clk = 0;
    apb_pclk = 0;
    rst_n = 0;
    apb_presetn = 0;
    scan_en = 0;
    scan_in = '0;

    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
      begin
        #(apb_period_ns * 0.37ns);
        forever #(apb_period_ns * 0.5ns) apb_pclk = ~apb_pclk;
      end
      watchdog();
    join_none

    $display("test %s, clk period %0.3f ns, seed %0d", test, period_ns, seed);
    start();
    // a run may list several tests, which follow each other in one simulation
    foreach (test[i])
      if (test[i] == ",") begin
        run_test(name);
        name = "";
      end else begin
        name = {name, string'(test[i])};
      end
    run_test(name);
    expect_status(32'h13f, "at the end of the run");
    finish_run();
  end

  always @(posedge apb_pclk) pclk_edge = $realtime;

  task automatic run_test(string name);
    int errors_before;
    errors_before = errors + model.errors + apb.errors;
    model.age_test_max = 0;
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "weights": test_weights();
      "backpressure": test_backpressure();
      "full": test_full();
      "wrap": test_wrap();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_pulse": test_reset_pulse();
      "random": test_random();
      "return_age": test_return_age();
      "return_take": test_return_take();
      "bank_slots": test_bank_slots();
      default: fail($sformatf("unknown test %s", name));
    endcase
    $display("test %s: responses at most %0d cycles after they were due", name, model.age_test_max);
    $display("test %s %s", name, errors + model.errors + apb.errors == errors_before ? "passed" : "failed");
  endtask

  // A run ends on its cycle limit, and also when returns stop for 4,000
  // cycles while anything is outstanding.
  task automatic watchdog();
    longint progress;
    progress = 0;
    forever begin
      @(posedge clk);
      if (model.outstanding() == 0 || model.in_reset || model.last_return_edge == model.cycle) progress = model.cycle;
      if (model.cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      if (model.cycle - progress > 4000) begin
        fail($sformatf("watchdog: no return for 4000 cycles with %0d beats outstanding", model.outstanding()));
        finish_run();
      end
      if (model.errors > 20 || errors > 20 || apb.errors > 20) begin
        fail("too many errors");
        finish_run();
      end
    end
  endtask

  // resets

  task automatic wait_exit();
    int seen;
    seen = model.resets_seen;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (model.resets_seen > seen) return;
    end
    fail("core did not leave reset");
    finish_run();
  endtask

  task automatic start();
    tick(12);
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    #(apb_period_ns * 0.3ns);
    apb_presetn = 1;
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1;
    wait_exit();
    tick(4);
    expect_status(32'h13f, "after the first reset");
  endtask

  // Falls between edges and rises 0.3 of a period after the given number of
  // rising edges, each of which samples it low.
  task automatic core_reset(int low_cycles);
    #(period_ns * 0.3ns);
    rst_n = 0;
    tick(low_cycles);
    #(period_ns * 0.3ns);
    rst_n = 1;
  endtask

  // the shortest low level that still spans a rising edge
  task automatic core_reset_glitch();
    @(posedge clk);
    #((period_ns - 0.1) * 1ns);
    rst_n = 0;
    #0.2ns;
    rst_n = 1;
  endtask

  task automatic check_exit_accepts();
    int ports;
    ports = 0;
    for (int p = 0; p < 6; p++)
      if (model.exit_valid[p]) begin
        ports++;
        if (traffic.first_accept_edge[p] != model.reset_exit_edge)
          fail($sformatf("port %0d valid at the first ready edge %0d but accepted at %0d", p,
                         model.reset_exit_edge, traffic.first_accept_edge[p]));
      end
    if (ports == 0) fail("no port had a transfer waiting when the reset ended");
  endtask

  task automatic wait_mid_bursts(int ports);
    int count;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      #(period_ns * 0.2ns);
      count = 0;
      for (int p = 0; p < 6; p++)
        if (traffic.mid_write_burst(p)) count++;
      if (count >= ports) return;
    end
    fail("no write burst in progress to cut");
  endtask

  // traffic set-up

  function automatic void set_random(int p, int read_percent, int len_min, int len_max, int kind, int gap, int ready);
    traffic.mode[p] = RANDOM;
    traffic.read_percent[p] = read_percent;
    traffic.len_min[p] = len_min;
    traffic.len_max[p] = len_max;
    traffic.address_kind[p] = kind;
    traffic.gap_percent[p] = gap;
    traffic.ready_percent[p] = ready;
  endfunction

  function automatic void set_all(int read_percent, int len_min, int len_max, int kind, int gap, int ready);
    for (int p = 0; p < 6; p++) set_random(p, read_percent, len_min, len_max, kind, gap, ready);
  endfunction

  function automatic void set_window(int base, int span);
    for (int p = 0; p < 6; p++) begin
      traffic.base[p] = base;
      traffic.span[p] = span;
    end
  endfunction

  // Each port keeps to four rows of its own, so that its reads check the
  // order of its beats at the bank through the data.
  function automatic void hot_bank(int bank);
    set_all(50, 1, 1, ROWS, 0, 100);
    for (int p = 0; p < 6; p++) begin
      traffic.bank[p] = bank;
      traffic.bank_count[p] = 1;
      traffic.row_base[p] = 40 * p + pick(0, 36);
      traffic.row_count[p] = 4;
    end
    hot_since = model.cycle;
  endfunction

  // all six ports on the four banks of one partition, each on rows of its own
  function automatic void hot_partition(int part, int read_percent);
    set_all(read_percent, 1, 1, ROWS, 0, 100);
    for (int p = 0; p < 6; p++) begin
      traffic.bank[p] = part;
      traffic.bank_count[p] = 4;
      traffic.row_base[p] = 40 * p + pick(0, 32);
      traffic.row_count[p] = 8;
    end
  endfunction

  task automatic drain(int limit);
    for (int p = 0; p < 6; p++) begin
      traffic.mode[p] = IDLE;
      traffic.ready_percent[p] = 100;
    end
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (traffic.all_idle() && model.outstanding() == 0) begin
        tick(20);
        if (model.outstanding() != 0) fail("returns after the ports were idle");
        return;
      end
    end
    fail($sformatf("ports not idle after %0d cycles, %0d beats outstanding", limit, model.outstanding()));
    finish_run();
  endtask

  // every beat address written once, so that reads compare exact values
  task automatic preload();
    for (int block = 0; block < 512; block++) traffic.push_write(block % 6, 12'(block * 8), 8);
    drain(8000);
    preloaded = 1;
  endtask

  // apb

  task automatic set_weight(int p, int value);
    bit error;
    apb.write(12'(4 * p), 32'(value), error);
    if (error) fail($sformatf("weight write of %0d to port %0d refused", value, p));
    else weights[p] = value;
    weights_changed = model.cycle;
  endtask

  task automatic set_weights(int w0, int w1, int w2, int w3, int w4, int w5);
    set_weight(0, w0);
    set_weight(1, w1);
    set_weight(2, w2);
    set_weight(3, w3);
    set_weight(4, w4);
    set_weight(5, w5);
  endtask

  task automatic check_registers();
    logic [31:0] value;
    bit error;
    for (int p = 0; p < 6; p++) begin
      apb.read(12'(4 * p), value, error);
      if (error || value !== 32'(weights[p]))
        fail($sformatf("weight register %0d reads %08h error %0b, expected %0d", p, value, error, weights[p]));
    end
  endtask

  task automatic expect_refused(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    bit error;
    apb.write(addr, value, error);
    if (!error) fail($sformatf("write of %08h to %03h not refused", value, addr));
    if (addr == 12'h018) begin
      read_status(data);
      if (!data[8]) fail($sformatf("STATUS reads %08h after a refused write, RUNNING 0", data));
    end else begin
      apb.read(addr, data, error);
      if (addr < 12'h018 && addr[1:0] == 0) begin
        if (error || data !== 32'(weights[addr / 4])) fail($sformatf("register %03h reads %08h after a refused write", addr, data));
      end else begin
        if (!error || data !== 0) fail($sformatf("unmapped %03h reads %08h error %0b", addr, data, error));
      end
    end
  endtask

  // STATUS: pslverr low, bits 31:9 and 7:6 zero, and each bit as the model allows
  task automatic read_status(output logic [31:0] value);
    bit error;
    apb.read(12'h018, value, error);
    if (error) fail($sformatf("STATUS read refused, data %08h", value));
    if (value[31:9] != 0 || value[7:6] != 0) fail($sformatf("STATUS reads %08h, reserved bits set", value));
    // two synchronizer stages: STATUS shows the pins as of the edge that starts the setup phase
    model.check_status(value, apb.setup_end - apb_period_ns, period_ns);
  endtask

  task automatic expect_status(logic [31:0] want, string where);
    logic [31:0] value;
    read_status(value);
    if (value !== want) fail($sformatf("STATUS reads %08h %s, expected %08h", value, where, want));
  endtask

  // Lines up a read of STATUS whose setup phase starts from lo to hi ns after clk edge T, at which
  // port p accepts a read of 8 beats (accept) or takes its waiting response.
  task automatic timed_status(int p, bit accept, real lo, real hi, logic [31:0] want, string where);
    real move;
    real setup_start;
    real setup_end;
    int count;
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      move = $realtime + 24.0 * period_ns;
      setup_start = pclk_edge;
      while (setup_start <= move + lo) setup_start += apb_period_ns;
      if (setup_start <= move + hi) break;
    end
    setup_end = setup_start + apb_period_ns;
    fork
      begin
        while ($realtime < move - 2.5 * period_ns) @(posedge clk);
        #(period_ns * 0.2ns);
        count = accept ? traffic.accepted[p] : model.returned[p];
        if (accept) traffic.push_read(p, 12'(random_word()), 8);
        else traffic.take_left[p] = 1;
        tick(2);
        #(period_ns * 0.1ns);
        if ((accept ? traffic.accepted[p] : model.returned[p]) != count + 1)
          fail($sformatf("port %0d did not %s at %0.3f ns", p, accept ? "accept" : "take", move));
      end
      begin
        while ($realtime < setup_end - 2.0 * apb_period_ns - 0.01) @(posedge apb_pclk);
        #1ns;
        read_status(value);
      end
    join
    if (value !== want) fail($sformatf("STATUS reads %08h %s at %0.3f ns, setup phase starting at %0.3f ns, expected %08h",
                                       value, where, move, apb.setup_end - apb_period_ns, want));
    if (apb.setup_end - setup_end > 0.01 || setup_end - apb.setup_end > 0.01)
      fail($sformatf("STATUS setup phase ended at %0.3f ns, not %0.3f ns", apb.setup_end, setup_end));
  endtask

  // One port's read waits on rsp_ready and another's write burst stops after its first beat.
  // STATUS shows both busy and the others idle: the read whose setup phase starts just over 4 clk
  // cycles after its acceptance, and each until its last response is taken, and idle from the
  // first read whose setup phase starts 4 clk cycles after that.
  task automatic status_held(int reader, int writer);
    logic [31:0] want;
    traffic.take_left[reader] = 0;
    traffic.take_left[writer] = 0;
    traffic.send_beats[writer] = 1;
    traffic.push_write(writer, 12'(random_word()), pick(2, 8));
    tick(150);
    if (!traffic.mid_write_burst(writer)) fail($sformatf("port %0d burst not open", writer));
    want = 32'h13f & ~(32'd1 << reader) & ~(32'd1 << writer);
    timed_status(reader, 1, 4.1 * period_ns, 5.0 * period_ns, want,
                 $sformatf("with port %0d read accepted and port %0d burst open", reader, writer));
    tick(100);
    if (!rsp_valid[reader]) fail($sformatf("port %0d read not waiting", reader));
    expect_status(want, $sformatf("with port %0d read held and port %0d burst open", reader, writer));

    traffic.take_left[reader] = 7;
    for (int i = 0; i < 200 && !(traffic.take_left[reader] == 0 && rsp_valid[reader]); i++) @(posedge clk);
    repeat (3) expect_status(want, $sformatf("with port %0d last beat withheld", reader));
    want[reader] = 1;
    timed_status(reader, 0, 4.1 * period_ns, 5.0 * period_ns, want,
                 $sformatf("after port %0d last beat taken", reader));

    traffic.send_beats[writer] = -1;
    for (int i = 0; i < 200 && !(traffic.idle(writer) && rsp_valid[writer]); i++) @(posedge clk);
    if (!rsp_valid[writer]) fail($sformatf("port %0d completion not waiting", writer));
    repeat (3) expect_status(want, $sformatf("with port %0d completion withheld", writer));
    timed_status(writer, 0, 4.1 * period_ns, 5.0 * period_ns, 32'h13f,
                 $sformatf("after port %0d completion taken", writer));
    traffic.take_left[reader] = -1;
    traffic.take_left[writer] = -1;
    drain(1000);
  endtask

  // Ends a core reset so that the edge at which req_ready should rise, as at the last exit, comes
  // a little over 4 clk cycles before a pclk edge, and reads STATUS in the transfer whose setup
  // phase starts at that pclk edge, and once more: RUNNING reads 1 from 4 cycles after the rise.
  task automatic exit_with_status();
    real rise;
    real setup_start;
    real setup_end;
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      rise = $realtime + real'(1 + model.exit_max) * period_ns;
      setup_start = pclk_edge;
      while (setup_start < rise + 4.1 * period_ns) setup_start += apb_period_ns;
      if (setup_start <= rise + 5.0 * period_ns) break;
    end
    setup_end = setup_start + apb_period_ns;
    #(period_ns * 0.3ns);
    rst_n = 1;
    fork
      wait_exit();
      begin
        while ($realtime < setup_end - 2.0 * apb_period_ns - 0.01) @(posedge apb_pclk);
        #1ns;
        read_status(value);
        if (apb.setup_end - apb_period_ns >= model.exit_time + 4.0 * period_ns && !value[8])
          fail($sformatf("STATUS reads %08h, RUNNING 0 with its setup phase starting %0.3f ns after req_ready rose",
                         value, apb.setup_end - apb_period_ns - model.exit_time));
      end
    join
    read_status(value);
    if (!value[8]) fail($sformatf("STATUS reads %08h after the core reset, RUNNING 0", value));
  endtask

  // apb reset alone, then STATUS in the first transfer, placed as in test_apb_reset
  task automatic apb_reset_status(output logic [31:0] value);
    @(posedge apb_pclk);
    #(apb_period_ns * 0.3ns);
    apb_presetn = 0;
    repeat (4) @(posedge apb_pclk);
    #(apb_period_ns * 0.4ns);
    apb_presetn = 1;
    for (int p = 0; p < 6; p++) weights[p] = 1;
    weights_changed = model.cycle;
    @(posedge apb_pclk);
    repeat (2) @(posedge apb_pclk);
    #1ns;
    read_status(value);
  endtask

  // Grants at one bank with all six ports waiting, counted from their returns.
  // The window opens 130 cycles after the last weight change (the 120 allowed
  // for the load, then the read latency) and 300 after the traffic moved to
  // the bank. It spans whole rounds of the weights, in which every port gets
  // exactly its weight. The grant order repeats from round to round, so the
  // counts come out exact wherever the window starts, and the slack only
  // covers a return that slips across an edge.
  task automatic measure_shares(string name, int length);
    int total;
    int sum;
    int window;
    real share;
    real expected;
    real worst;
    real worst_grants;
    string line;
    sum = 0;
    for (int p = 0; p < 6; p++) sum += weights[p];
    for (int p = 0; p < 6; p++)
      if (2 * weights[p] > sum) fail($sformatf("weight %0d of port %0d is more than half of %0d, beyond the reachable ratios", weights[p], p, sum));
    window = sum * ((length + sum - 1) / sum);
    while (model.cycle < weights_changed + 130 || model.cycle < hot_since + 300) @(posedge clk);
    model.open_window(model.cycle + 1, model.cycle + window);
    tick(window + 10);
    total = 0;
    for (int p = 0; p < 6; p++) total += model.window_count[p];
    if (total < window - 2) fail($sformatf("contended bank served only %0d beats in %0d cycles", total, window));
    worst = 0.0;
    worst_grants = 0.0;
    line = "";
    for (int p = 0; p < 6; p++) begin
      share = real'(model.window_count[p]) / real'(total);
      expected = real'(weights[p]) / real'(sum);
      if (share - expected > worst) worst = share - expected;
      if (expected - share > worst) worst = expected - share;
      if ((share - expected) * total > worst_grants) worst_grants = (share - expected) * total;
      if ((expected - share) * total > worst_grants) worst_grants = (expected - share) * total;
      line = {line, $sformatf(" %0d/%0.1f", model.window_count[p], expected * total)};
    end
    $display("grants %s in %0d cycles (measured/expected):%s", name, window, line);
    if (worst > share_error_max) share_error_max = worst;
    if (worst_grants > grant_error_max) grant_error_max = worst_grants;
    if (worst_grants > GRANT_SLACK) fail($sformatf("grants %s off by %0.1f", name, worst_grants));
  endtask

  function automatic int weight_sum();
    int sum;
    sum = 0;
    for (int p = 0; p < 6; p++) sum += weights[p];
    return sum;
  endfunction

  task automatic set_weight_list(int list [6]);
    for (int p = 0; p < 6; p++)
      if (list[p] != weights[p]) set_weight(p, list[p]);
  endtask

  // tests

  task automatic test_workload();
    string names [5];
    int reads [5];
    int shortest [5];
    int longest [5];
    real rate;
    real phase_min;
    real overall;
    int slowest;
    string slowest_phase;
    int slowest_port;
    names = '{"write8", "read8", "mix8", "single", "mixed"};
    reads = '{0, 100, 50, 50, 50};
    shortest = '{8, 8, 8, 1, 1};
    longest = '{8, 8, 8, 1, 8};
    overall = 1.0e9;
    $display("workload: phases of %0d cycles, each port's rate measured from cycle 300 of each", phase_cycles);
    for (int phase = 0; phase < 5; phase++) begin
      longint begin_edge;
      set_all(reads[phase], shortest[phase], longest[phase], UNIFORM, 0, 100);
      begin_edge = model.cycle;
      model.open_window(begin_edge + 300, begin_edge + phase_cycles);
      tick(phase_cycles);
      phase_min = 1.0e9;
      slowest = 0;
      for (int p = 0; p < 6; p++) begin
        rate = model.window_rate(p);
        if (rate < phase_min) begin
          phase_min = rate;
          slowest = p;
        end
      end
      drain(4000);
      $display("workload %s: slowest port %0d, %0.4f beats a cycle over %0d cycles", names[phase], slowest, phase_min,
               phase_cycles - 300);
      $display("FIGURE port_gbps_%s %0.3f", names[phase], phase_min * 16.0 / period_ns);

      // the 17.0 GB/s goal is judged from the figure, only a collapse fails here
      if (phase_min < 0.9) fail($sformatf("phase %s moved only %0.4f beats a cycle", names[phase], phase_min));
      if (phase_min < overall) begin
        overall = phase_min;
        slowest_phase = names[phase];
        slowest_port = slowest;
      end
    end
    $display("workload: slowest port %0d in phase %s", slowest_port, slowest_phase);
    $display("FIGURE port_beats_min %0.4f", overall);
    $display("FIGURE port_gbps_min %0.3f", overall * 16.0 / period_ns);
  endtask

  task automatic test_latency();
    preload();
    model.clear_latency();
    for (int p = 0; p < 6; p++)
      for (int bank = 0; bank < 16; bank++)
        for (int size = 0; size < 2; size++) begin
          traffic.push_read(p, {8'(pick(0, 255)), 4'(bank)}, size == 0 ? 1 : 8);
          for (int i = 0; i < 100; i++) begin
            @(posedge clk);
            if (traffic.idle(p) && model.outstanding() == 0) break;
          end
          tick(3);
        end
    drain(100);
    if (model.latency_count != 192) fail($sformatf("%0d of 192 latencies measured", model.latency_count));
    if (model.latency_max > 11) fail($sformatf("read latency %0d beyond the bound of 11", model.latency_max));
    if (model.latency_min != 9 || model.latency_max != 9)
      fail($sformatf("uncontended read latency %0d to %0d cycles, specified 9", model.latency_min, model.latency_max));
    $display("FIGURE read_latency_min %0d", model.latency_min);
    $display("FIGURE read_latency_max %0d", model.latency_max);
  endtask

  task automatic test_ordering();
    logic [11:0] addr;
    preload();

    // one port and one address
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 6; p++) begin
        addr = 12'(random_word());
        traffic.push_write(p, addr, 1);
        traffic.push_read(p, addr, 1);
        traffic.push_read(p, addr, 1);
        traffic.push_write(p, addr, 1);
        traffic.push_write(p, addr, 1);
        traffic.push_write(p, addr, 1);
        traffic.push_read(p, addr, 1);
        traffic.push_write_same(p, addr, 4);
        traffic.push_read(p, addr, 1);
        traffic.push_write(p, addr - 12'd3, 8);
        traffic.push_read(p, addr - 12'd5, 8);
        traffic.push_write(p, addr + 12'd16, 1);
        traffic.push_read(p, addr, 2);
        traffic.push_read(p, addr + 12'd16, 1);
      end
      drain(2000);
    end

    // a read issued on the edge after another port's completion
    for (int round = 0; round < 12; round++) begin
      int writer;
      int reader;
      writer = round % 6;
      reader = (writer + 1 + round / 6) % 6;
      addr = 12'(random_word());
      traffic.push_write(writer, addr, 1);
      traffic.push_read_after(reader, addr, 1, writer, traffic.completions[writer] + 1);
      traffic.push_read_after((reader + 1) % 6, addr - 12'd2, 8, writer, traffic.completions[writer] + 1);
      drain(500);
    end

    // writers and readers of one address at once, then a read after all completions
    for (int round = 0; round < 6; round++) begin
      addr = 12'(random_word());
      for (int p = 0; p < 6; p++)
        if ((p + round) % 2 == 0) traffic.push_write(p, addr, 1);
        else traffic.push_read(p, addr, 1);
      drain(500);
      traffic.push_read(round, addr, 1);
      traffic.push_read((round + 3) % 6, addr, 1);
      drain(500);
    end

    // random traffic on a few addresses
    set_window(pick(0, 4095), 24);
    set_all(50, 1, 8, WINDOW, 20, 80);
    tick(2500);
    drain(3000);
    set_window(pick(0, 4095), 3);
    set_all(50, 1, 2, WINDOW, 10, 90);
    tick(1500);
    drain(3000);

    // Every port on the four banks of one partition, first at equal weights.
    // Then two ports at a time weigh 1 against 15, so their beats fill all
    // their slots there and wait. The other four stop, and the waiting beats
    // are granted at all four banks within a few cycles, so that many
    // finished beats of a port queue behind the partition's return lane in
    // every order of age.
    for (int part = 0; part < 4; part++) begin
      int list [6];
      list = '{1, 1, 1, 1, 1, 1};
      set_weight_list(list);
      hot_partition(part, 50);
      tick(300);
      for (int pair = 0; pair < 3; pair++) begin
        for (int p = 0; p < 6; p++) list[p] = p / 2 == pair ? 1 : 15;
        set_weight_list(list);
        hot_partition(part, 50);
        tick(150);
        for (int p = 0; p < 6; p++)
          if (p / 2 != pair) traffic.mode[p] = IDLE;
        tick(100);
      end
    end
    drain(3000);
    set_weights(1, 1, 1, 1, 1, 1);
  endtask

  task automatic test_weights();
    logic [31:0] value;
    bit error;
    int sets [3][6];
    preload();
    hot_bank(pick(0, 15));
    tick(200);
    measure_shares("default", 1200);

    check_registers();
    apb.write(12'h004, 32'hffff_fff7, error);
    if (error) fail("write of ffff_fff7 to WEIGHT_CPU refused");
    weights[1] = 7;
    apb.read(12'h004, value, error);
    if (error || value !== 32'd7) fail($sformatf("WEIGHT_CPU reads %08h after a write of ffff_fff7", value));
    expect_refused(12'h004, 32'h0000_0000);
    expect_refused(12'h004, 32'h0000_0030);
    expect_refused(12'h004, 32'hffff_fff0);
    set_weight(2, 15);
    expect_refused(12'h018, 32'd5);
    expect_refused(12'h018, 32'd0);
    expect_refused(12'h018, 32'hffff_ffff);
    expect_refused(12'h01a, 32'd5);
    expect_refused(12'h418, 32'd5);
    expect_refused(12'h01c, 32'd5);
    expect_refused(12'h020, 32'd5);
    expect_refused(12'h100, 32'd5);
    expect_refused(12'h800, 32'd5);
    expect_refused(12'h804, 32'd5);
    expect_refused(12'hffc, 32'd5);
    expect_refused(12'h001, 32'd5);
    expect_refused(12'h006, 32'd5);
    check_registers();

    set_weights(1, 2, 3, 4, 3, 2);
    check_registers();
    // a refused STATUS write loads nothing
    expect_refused(12'h018, 32'd9);
    check_registers();
    weights_changed = model.cycle;
    measure_shares("1,2,3,4,3,2", 1200);
    set_weights(3, 1, 2, 1, 3, 2);
    measure_shares("3,1,2,1,3,2", 1200);
    set_weights(5, 10, 15, 15, 10, 5);
    measure_shares("5,10,15,15,10,5", 1200);

    // Every bank in turn under two weight sets, the large one and one of the
    // small ones. The first two are complements, so each bit of each port's
    // weight takes both values, and the large set leaves every port a deficit
    // of several grants. A stuck low bit barely moves a large weight's share,
    // so the third set is small where the large set has its low bits clear.
    sets = '{'{14, 13, 11, 7, 12, 10}, '{1, 2, 4, 8, 3, 5}, '{2, 1, 1, 1, 4, 2}};
    for (int bank = 0; bank < 16; bank++) begin
      int light;
      light = 1 + (bank / 2) % 2;
      hot_bank(bank);
      set_weight_list(sets[bank % 2 == 0 ? 0 : light]);
      measure_shares($sformatf("bank %0d", bank), 300);
      set_weight_list(sets[bank % 2 == 0 ? light : 0]);
      measure_shares($sformatf("bank %0d", bank), 300);
    end
    check_registers();
    drain(3000);
    $display("FIGURE weight_share_error_max %0.4f", share_error_max);
    $display("FIGURE weight_grant_error_max %0.1f", grant_error_max);
  endtask

  task automatic test_backpressure();
    real rate;
    real others_min;
    int held_before;
    preload();
    set_all(50, 1, 8, UNIFORM, 10, 50);
    tick(3000);
    drain(4000);

    set_all(50, 8, 8, UNIFORM, 0, 100);
    tick(300);
    traffic.ready_percent[2] = 0;
    tick(2);
    held_before = model.returned[2];
    model.open_window(model.cycle + 1, model.cycle + 1000);
    tick(1000);
    if (model.returned[2] != held_before) fail("held port returned beats with rsp_ready low");
    if (req_ready[2]) fail("held port still accepting after 1000 cycles");
    others_min = 1.0e9;
    for (int p = 0; p < 6; p++)
      if (p != 2) begin
        rate = model.window_rate(p);
        if (rate < others_min) others_min = rate;
      end
    traffic.ready_percent[2] = 100;
    tick(300);
    drain(4000);
    $display("FIGURE backpressure_others_gbps_min %0.3f", others_min * 16.0 / period_ns);
    if (others_min < 0.95) fail($sformatf("other ports moved only %0.4f beats a cycle while port 2 was held", others_min));

    expect_status(32'h13f, "after a drain");
    status_held(2, 4);
    status_held(5, 0);
    status_held(1, 3);
    status_held(4, 2);
    status_held(0, 5);
    status_held(3, 1);
  endtask

  // With its return channel stalled a port takes reads while one more burst
  // of eight beats fits in 32 transfers and 128 beats: 16 reads of 8 beats,
  // 25 of 5, and 32 of 1 or 3. Writes of one beat stop at 32 completions.
  // Longer write bursts must reach at least 32 transfers.
  task automatic test_full();
    int ends_before [6];
    int writes_before [6];
    int got;
    int limit [6];
    preload();
    set_random(0, 100, 1, 1, UNIFORM, 0, 0);
    set_random(1, 100, 8, 8, UNIFORM, 0, 0);
    set_random(2, 100, 5, 5, UNIFORM, 0, 0);
    set_random(3, 100, 3, 3, UNIFORM, 0, 0);
    set_random(4, 0, 1, 1, UNIFORM, 0, 0);
    set_random(5, 0, 8, 8, UNIFORM, 0, 0);
    limit = '{32, 16, 25, 32, 32, 0};
    for (int p = 0; p < 6; p++) begin
      ends_before[p] = traffic.accepted_ends[p];
      writes_before[p] = traffic.accepted_writes[p];
    end
    tick(600);
    for (int p = 0; p < 5; p++) begin
      got = traffic.accepted_ends[p] - ends_before[p];
      if (got != limit[p]) fail($sformatf("port %0d accepted %0d bursts with its return channel stalled, expected %0d", p, got, limit[p]));
    end
    got = traffic.accepted_writes[5] - writes_before[5];
    if (got < 32) fail($sformatf("port 5 accepted %0d write transfers with its return channel stalled, expected 32 or more", got));
    if (traffic.accepted_ends[5] - ends_before[5] > 32) fail("port 5 holds more than 32 completions");
    for (int p = 0; p < 6; p++)
      if (req_ready[p]) fail($sformatf("port %0d ready while full", p));
    $display("stalled ports accepted %0d %0d %0d %0d %0d bursts and %0d write transfers",
             traffic.accepted_ends[0] - ends_before[0], traffic.accepted_ends[1] - ends_before[1],
             traffic.accepted_ends[2] - ends_before[2], traffic.accepted_ends[3] - ends_before[3],
             traffic.accepted_ends[4] - ends_before[4], got);

    // release, then hover at the limits
    for (int p = 0; p < 6; p++) traffic.ready_percent[p] = 100;
    tick(200);
    set_all(50, 1, 8, UNIFORM, 0, 15);
    tick(2000);
    drain(6000);
  endtask

  task automatic test_wrap();
    preload();
    for (int k = 0; k < 8; k++) begin
      traffic.push_write(k % 6, 12'(4088 + k), 8);
      traffic.push_read((k + 1) % 6, 12'(4088 + k), 8);
      traffic.push_read((k + 2) % 6, 12'(4093 + k), pick(1, 8));
    end
    drain(2000);
    for (int p = 0; p < 6; p++) begin
      traffic.push_read(p, 12'd4095, 8);
      traffic.push_write(p, 12'(4090 + p), 8);
      traffic.push_read(p, 12'(4089 + p), 8);
    end
    drain(2000);
    set_window(4080, 32);
    set_all(50, 1, 8, WINDOW, 10, 90);
    tick(1500);
    drain(3000);
  endtask

  task automatic test_core_reset();
    int cuts;
    preload();
    set_weights(2, 2, 2, 2, 2, 2);

    // long reset cutting write bursts, two weight writes inside it
    set_window(0, 2048);
    set_all(40, 4, 8, WINDOW, 0, 90);
    tick(500);
    wait_mid_bursts(2);
    rst_n = 0;
    set_weight(0, 3);
    set_weight(4, 1);
    expect_status(32'h03f, "in a core reset");
    // the upper half is only preloaded, so this first read has one right answer
    traffic.push_first_read(5, 12'(2048 + pick(0, 2047)), 4);
    tick(10);
    exit_with_status();
    check_exit_accepts();
    hot_bank(pick(0, 15));
    weights_changed = model.reset_exit_edge;
    measure_shares("after a reset with two writes", 1200);

    // one-cycle reset in mid-burst
    set_all(40, 4, 8, WINDOW, 0, 90);
    tick(300);
    wait_mid_bursts(3);
    core_reset(1);
    wait_exit();
    check_exit_accepts();

    // reset with stalled return channels
    set_all(50, 1, 8, WINDOW, 0, 30);
    tick(400);
    wait_mid_bursts(1);
    fork
      core_reset(40);
      begin
        tick(10);
        expect_status(32'h03f, "in a core reset with returns stalled");
      end
    join
    wait_exit();
    check_exit_accepts();
    tick(300);
    hot_bank(pick(0, 15));
    weights_changed = model.reset_exit_edge;
    measure_shares("after two more resets", 1200);
    drain(4000);

    // a core reset drops a held read and an open burst at every port
    for (int p = 0; p < 6; p++) begin
      traffic.take_left[p] = 0;
      traffic.send_beats[p] = 1;
      traffic.push_read(p, 12'(random_word()), 8);
      traffic.push_write(p, 12'(random_word()), 4);
    end
    tick(100);
    expect_status(32'h100, "with reads held and bursts open");
    for (int p = 0; p < 6; p++) traffic.send_beats[p] = 0;
    core_reset(20);
    wait_exit();
    tick(4);
    expect_status(32'h13f, "after a core reset dropped held reads and open bursts");
    for (int p = 0; p < 6; p++) begin
      traffic.take_left[p] = -1;
      traffic.send_beats[p] = -1;
    end
    drain(2000);

    cuts = 0;
    for (int p = 0; p < 6; p++) cuts += traffic.cut[p];
    if (cuts < 3) fail($sformatf("only %0d write bursts were cut by the resets", cuts));
    $display("%0d write bursts cut and sent again", cuts);
    $display("FIGURE reset_exit_min %0d", model.exit_min);
    $display("FIGURE reset_exit_max %0d", model.exit_max);
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    longint reset_end;
    int held;
    preload();
    hot_bank(pick(0, 15));
    set_weight(0, 3);
    set_weight(2, 3);
    set_weight(5, 3);
    measure_shares("three writes", 1200);

    // reset in the middle of an access, which the master abandons
    fork
      apb.read(12'h000, value, error);
      begin
        @(posedge apb_pclk);
        #(apb_period_ns * 0.3ns);
        apb_presetn = 0;
      end
    join
    if (apb.aborted != 1) fail("access not cut by the apb reset");
    repeat (4) @(posedge apb_pclk);
    #(apb_period_ns * 0.4ns);
    apb_presetn = 1;
    for (int p = 0; p < 6; p++) weights[p] = 1;

    // The APB logic is out of reset by the third edge that samples presetn
    // high, so the setup phase is placed in the cycle after that edge.
    @(posedge apb_pclk);
    repeat (2) @(posedge apb_pclk);
    #1ns;
    reset_end = model.cycle + 11;
    apb.transfer(0, 12'h000, '0, value, error);
    if (error || value !== 32'd1) fail($sformatf("WEIGHT_HOST reads %08h error %0b after the apb reset", value, error));
    check_registers();
    weights_changed = reset_end;
    measure_shares("after the apb reset", 1200);

    set_weight(1, 2);
    measure_shares("after a write", 1200);

    // STATUS first after an apb reset, with a port held busy and then quiet
    held = pick(0, 5);
    traffic.take_left[held] = 0;
    for (int i = 0; i < 200 && model.expected[held].size() == 0; i++) @(posedge clk);
    apb_reset_status(value);
    if (value[held] || !value[8]) fail($sformatf("STATUS reads %08h first after an apb reset, port %0d held", value, held));
    traffic.take_left[held] = -1;
    drain(4000);
    apb_reset_status(value);
    if (value !== 32'h13f) fail($sformatf("STATUS reads %08h first after an apb reset, quiet", value));
    check_registers();
  endtask

  task automatic test_reset_pulse();
    preload();
    set_window(pick(0, 4095), 64);
    for (int p = 0; p < 6; p++) set_random(p, 50, 1, 8, p < 4 ? UNIFORM : WINDOW, 5, 90);
    for (int pulse = 0; pulse < 8; pulse++) begin
      tick(pick(150, 400));
      if (pulse % 4 == 1) wait_mid_bursts(2);
      if (pulse % 2 == 0) begin
        core_reset(1);
      end else begin
        core_reset_glitch();
      end
      wait_exit();
      check_exit_accepts();
    end
    tick(500);
    drain(4000);
    $display("FIGURE reset_exit_min %0d", model.exit_min);
    $display("FIGURE reset_exit_max %0d", model.exit_max);
  endtask

  task automatic apb_traffic();
    logic [31:0] value;
    bit error;
    int p;
    int w;
    apb_busy = 1;
    while (apb_background) begin
      repeat (pick(5, 40)) @(posedge apb_pclk);
      p = pick(0, 6);
      w = pick(0, 15);
      if (p == 6) begin
        apb.write(12'(pick(6, 1023) * 4), 32'(w), error);
        if (!error) fail("unmapped write not refused");
        read_status(value);
      end else begin
        apb.write(12'(4 * p), 32'(w), error);
        if (error != (w == 0)) fail($sformatf("write of %0d to weight %0d gave error %0b", w, p, error));
        if (w != 0) weights[p] = w;
        apb.read(12'(4 * p), value, error);
        if (error || value !== 32'(weights[p])) fail($sformatf("weight %0d reads %08h", p, value));
      end
    end
    apb_busy = 0;
  endtask

  task automatic test_random();
    int span;
    preload();
    apb_background = 1;
    fork
      apb_traffic();
    join_none
    for (int step = 0; step < 6; step++) begin
      // one draw a statement, in the order of Verilator's (last argument first)
      span = pick(8, 512);
      set_window(pick(0, 4095), span);
      for (int p = 0; p < 6; p++) begin
        int low;
        int ready;
        int gap;
        int kind;
        int high;
        low = pick(1, 8);
        ready = pick(10, 100);
        gap = pick(0, 50);
        kind = pick(0, 2);
        high = pick(low, 8);
        set_random(p, pick(0, 100), low, high, kind, gap, ready);
        traffic.bank[p] = pick(0, 15);
      end
      tick(800);
      if (step == 3) begin
        core_reset(pick(1, 30));
        wait_exit();
        check_exit_accepts();
      end
    end
    apb_background = 0;
    drain(6000);
    tick(200);
    wait (!apb_busy);
    $display("%0d apb accesses alongside", apb.transfers);
  endtask

  // One port at a time weighs 15 against 1 on the banks of partitions part
  // and part + 1, with a beat of each two-beat transfer in each. Its beats
  // finish in runs, several at once in a partition, in slots loaded in a
  // random order, and each return lane must still send every one of them.
  // Every beat must also leave within its bound of return age, taken from a
  // round of these weights (20 grants) once they are in force. A return stage
  // that sends a younger finished beat ahead of the oldest, or none, breaks it.
  task automatic test_return_age();
    int list [6];
    if (!preloaded) preload();
    for (int heavy = 0; heavy < 6; heavy++) begin
      for (int p = 0; p < 6; p++) list[p] = p == heavy ? 15 : 1;
      model.clear_age_round();
      set_weight_list(list);
      tick(130);
      model.set_age_round(weight_sum());
      for (int part = 0; part < 4; part++) begin
        for (int p = 0; p < 6; p++) begin
          set_random(p, 50, 1, 1, BANK_SET, 0, 100);
          traffic.row_base[p] = 40 * p;
          traffic.row_count[p] = 40;
          traffic.bank_set[p] = (16'h1111 << part) | (16'h1111 << ((part + 1) % 4));
        end
        traffic.len_min[heavy] = 2;
        traffic.len_max[heavy] = 2;
        traffic.bank_set[heavy] = 16'h1111 << part;
        tick(240);
      end
    end
    drain(3000);
    model.clear_age_round();
    set_weights(1, 1, 1, 1, 1, 1);
    for (int p = 0; p < 6; p++) traffic.bank_set[p] = 16'hffff;
  endtask

  // Two ports at a time weigh 1 against 15. The held ports send two-beat
  // reads, one beat in partition part + 2 and one in part + 3, first to two
  // banks in each that the other four keep busy, so that they wait in every
  // slot they have there. When the others stop, each held port finishes
  // about two beats a cycle, and its further reads, now spread over both
  // partitions, keep both of its return lanes there full. A one-beat read to
  // partition part every 40 cycles then finds the other two lanes always
  // waiting. The hub must still take every partition in turn, so the held
  // port, alone on its banks by then, keeps moving a beat a cycle.
  task automatic test_return_take();
    int list [6];
    logic [15:0] lanes;
    logic [15:0] starts;
    logic [15:0] busy;
    longint release_edge;
    real rate;
    real worst;
    if (!preloaded) preload();
    worst = 1.0e9;
    for (int pair = 0; pair < 3; pair++) begin
      for (int p = 0; p < 6; p++) list[p] = p / 2 == pair ? 1 : 15;
      set_weight_list(list);
      tick(130);
      for (int part = 0; part < 4; part++) begin
        lanes = 16'h1111 << ((part + 2) % 4);
        starts = lanes & 16'h00ff;
        busy = starts | {starts[14:0], starts[15]};
        for (int p = 0; p < 6; p++) begin
          set_random(p, 100, 1, 1, BANK_SET, 0, 100);
          traffic.row_base[p] = 40 * p;
          traffic.row_count[p] = 40;
          traffic.bank_set[p] = busy;
          if (p / 2 == pair) begin
            traffic.len_min[p] = 2;
            traffic.len_max[p] = 2;
            traffic.bank_set[p] = starts;
          end
        end
        tick(150);
        for (int p = 0; p < 6; p++)
          if (p / 2 != pair) traffic.mode[p] = IDLE;
          else traffic.bank_set[p] = lanes;
        release_edge = model.cycle;
        model.open_window(release_edge + 30, release_edge + 230);
        for (int step = 0; step < 4; step++) begin
          tick(40);
          for (int p = 2 * pair; p < 2 * pair + 2; p++) begin
            int row;
            row = pick(0, 39);
            traffic.push_read(p, {8'(40 * p + row), 4'(part + 4 * pick(0, 3))}, 1);
          end
        end
        tick(72);
        for (int p = 2 * pair; p < 2 * pair + 2; p++) begin
          rate = model.window_rate(p);
          $display("return_take: port %0d with lanes %0d and %0d full, %0.3f beats a cycle", p, (part + 2) % 4,
                   (part + 3) % 4, rate);
          if (rate < worst) worst = rate;
          if (rate < 0.95) fail($sformatf("port %0d moved only %0.3f beats a cycle with return lanes %0d and %0d full", p,
                                          rate, (part + 2) % 4, (part + 3) % 4));
        end
      end
    end
    drain(3000);
    set_weights(1, 1, 1, 1, 1, 1);
    for (int p = 0; p < 6; p++) traffic.bank_set[p] = 16'hffff;
    $display("FIGURE return_take_beats_min %0.4f", worst);
  endtask

  // A port alone at a bank fills its two slots there and its four shared
  // ones, each free again 8 cycles after its grant, so it moves 6 beats in
  // 8 cycles, never more. Six ports at a time on banks of their own, until
  // every port has had every bank.
  task automatic test_bank_slots();
    int bank [6];
    longint from_edge;
    real rate;
    real low;
    real high;
    if (!preloaded) preload();
    low = 1.0e9;
    high = 0.0;
    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < 6; p++) begin
        bank[p] = (round + 3 * p) % 16;
        set_random(p, 50, 1, 1, ONE_BANK, 0, 100);
        traffic.bank[p] = bank[p];
      end
      from_edge = model.cycle + 60;
      model.open_window(from_edge, from_edge + 160);
      tick(230);
      for (int p = 0; p < 6; p++) begin
        rate = model.window_rate(p);
        if (rate < low) low = rate;
        if (rate > high) high = rate;
        if (rate < 0.74 || rate > 0.76)
          fail($sformatf("port %0d alone at bank %0d moved %0.3f beats a cycle, not 6 in 8", p, bank[p], rate));
      end
    end
    drain(2000);
    $display("FIGURE bank_slots_beats_min %0.4f", low);
    $display("FIGURE bank_slots_beats_max %0.4f", high);
  endtask

endmodule
