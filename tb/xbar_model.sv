module xbar_model (
  input logic         clk,
  input logic         rst_n,
  input logic [5:0]   req_valid,
  input logic [5:0]   req_ready,
  input logic [23:0]  req_hdr [6],
  input logic [127:0] req_data [6],
  input logic [5:0]   rsp_valid,
  input logic [5:0]   rsp_ready,
  input logic [127:0] rsp_data [6],
  input logic [7:0]   rsp_tag [6],
  input logic [5:0]   rsp_write,
  input logic [5:0]   rsp_last
);

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int TRANSFER_LIMIT = 32;
  localparam int BEAT_LIMIT = 128;
  localparam int ROUND_LIMIT = 90;

  typedef struct {
    int id;
    int port;
    longint accept;
    longint done;
    bit unknown;
    logic [127:0] data;
  } write_t;

  typedef struct {
    bit write;
    logic [7:0] tag;
    bit last;
    bit first;
    logic [11:0] addr;
    longint accept;
    int beats;
  } expect_t;

  typedef struct {
    int id;
    logic [11:0] addr;
    longint accept;
  } pending_t;

  // Queues are kept in associative arrays: Verilator 5.046 keeps only the
  // last element pushed into a fixed-size array of queues at a variable index.
  write_t history [int][$];
  expect_t expected [int][$];
  pending_t uncompleted [int][$];
  pending_t recent [int][$];
  int next_id;
  int burst_beats [6];

  // edge counter and status
  longint cycle;
  bit active;
  int errors;
  int checked_reads;
  int checked_completions;

  // reset tracking
  bit in_reset;
  longint reset_low_edge;
  longint reset_high_edge;
  bit quiet_seen;
  longint reset_exit_edge;
  logic [5:0] exit_valid;
  int resets_seen;
  int exit_min;
  int exit_max;
  longint ready_fall_edge [6];
  longint last_fall_edge [6];
  bit fall_pending [6];
  logic [5:0] ready_prev;

  // measurement hooks for the testbench
  int latency_min;
  int latency_max;
  int latency_count;
  longint window_open;
  longint window_close;
  longint window_first [6];
  longint window_last [6];
  int window_beats [6];
  int window_count [6];
  longint last_return_edge;
  int accepted [6];
  int returned [6];
  int completions [6];

  // return age
  int age_limit;
  int age_max;
  int age_test_max;
  longint last_taken [6];
  longint ready_low [6];
  bit age_reported [6];

  // STATUS, from the pins: bits 0 to 5 a port's idle state, 6 the core's running state, each 2
  // while either value is allowed, with the times at which they changed
  real status_time [int][$];
  int status_value [int][$];
  real exit_time;

  // previous return channel, for the hold check
  logic [5:0] held;
  logic [127:0] held_data [6];
  logic [7:0] held_tag [6];
  logic [5:0] held_write;
  logic [5:0] held_last;

  initial begin
    cycle = 0;
    active = 0;
    errors = 0;
    checked_reads = 0;
    checked_completions = 0;
    in_reset = 0;
    reset_low_edge = 0;
    reset_high_edge = 0;
    quiet_seen = 0;
    reset_exit_edge = 0;
    exit_valid = '0;
    resets_seen = 0;
    exit_min = 1000;
    exit_max = 0;
    ready_prev = '0;
    held = '0;
    held_write = '0;
    held_last = '0;
    next_id = 0;
    latency_min = 1000000;
    latency_max = 0;
    latency_count = 0;
    window_open = NEVER;
    window_close = NEVER;
    last_return_edge = 0;
    set_age_round(ROUND_LIMIT);
    age_max = 0;
    age_test_max = 0;
    exit_time = 0;
    for (int b = 0; b < 7; b++) begin
      status_time[b] = {0.0};
      status_value[b] = {2};
    end
    for (int a = 0; a < 4096; a++) history[a] = {};
    for (int p = 0; p < 6; p++) begin
      expected[p] = {};
      uncompleted[p] = {};
      recent[p] = {};
      burst_beats[p] = 0;
      ready_fall_edge[p] = 0;
      last_fall_edge[p] = 0;
      fall_pending[p] = 0;
      window_first[p] = -1;
      window_last[p] = -1;
      window_beats[p] = 0;
      window_count[p] = 0;
      accepted[p] = 0;
      returned[p] = 0;
      completions[p] = 0;
      held_data[p] = '0;
      held_tag[p] = '0;
      last_taken[p] = 0;
      ready_low[p] = 0;
      age_reported[p] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // ordering rules

  function automatic bit before_read(write_t w, int port, longint accept);
    return (w.port == port && w.accept < accept) || (w.done < accept);
  endfunction

  // A write is hidden from a read when a later write in the bank's order is
  // surely there first: a later write of the same port, or one accepted after
  // the hidden write's completion had been taken.
  function automatic bit read_allowed(int port, logic [11:0] addr, longint accept, logic [127:0] value);
    longint last_of_port [6];
    longint last_any;
    bit any_before;
    for (int p = 0; p < 6; p++) last_of_port[p] = -1;
    last_any = -1;
    any_before = 0;
    for (int i = 0; i < history[addr].size(); i++) begin
      write_t w;
      w = history[addr][i];
      if (before_read(w, port, accept)) begin
        any_before = 1;
        if (w.accept > last_of_port[w.port]) last_of_port[w.port] = w.accept;
        if (w.accept > last_any) last_any = w.accept;
      end
    end

    // nothing written before the read, so the old content is unknown
    if (!any_before) return 1;

    for (int i = 0; i < history[addr].size(); i++) begin
      write_t w;
      w = history[addr][i];
      if (w.accept >= cycle) continue;
      if (w.port == port && w.accept > accept) continue;
      if (last_of_port[w.port] > w.accept || w.done < last_any) continue;
      if (w.unknown || w.data === value) return 1;
    end
    return 0;
  endfunction

  function automatic longint oldest_outstanding();
    longint oldest;
    oldest = cycle + 1;
    for (int p = 0; p < 6; p++)
      if (expected[p].size() > 0 && expected[p][0].accept < oldest) oldest = expected[p][0].accept;
    return oldest;
  endfunction

  // Drop a write only when a completed later write hides it from every read
  // that is outstanding or still to come.
  function automatic void prune(logic [11:0] addr);
    longint oldest;
    longint last_of_port [6];
    longint last_any;
    oldest = oldest_outstanding();
    for (int p = 0; p < 6; p++) last_of_port[p] = -1;
    last_any = -1;
    for (int i = 0; i < history[addr].size(); i++) begin
      write_t w;
      w = history[addr][i];
      if (w.done < oldest) begin
        if (w.accept > last_of_port[w.port]) last_of_port[w.port] = w.accept;
        if (w.accept > last_any) last_any = w.accept;
      end
    end
    for (int i = history[addr].size() - 1; i >= 0; i--) begin
      write_t w;
      w = history[addr][i];
      if (last_of_port[w.port] > w.accept || w.done < last_any) history[addr].delete(i);
    end
  endfunction

  function automatic void set_done(int id, logic [11:0] addr, longint edge_number, bit unknown);
    for (int i = 0; i < history[addr].size(); i++)
      if (history[addr][i].id == id) begin
        if (history[addr][i].done > edge_number) history[addr][i].done = edge_number;
        if (unknown) history[addr][i].unknown = 1;
      end
  endfunction

  // Return age. With P_rsp_ready high, a port's next response is due from the
  // later of its acceptance and the port's previous response. Everything older
  // has then left, so the beat heads its port's queue at its bank and is
  // granted within one round of the weights, its partition's return stage
  // sends it next as the oldest finished beat of the port there, and the hub
  // takes that lane within four cycles. The limit holds for a round of 90
  // grants, the most that six four-bit weights allow, and a test may set a
  // tighter one from the weights in force.
  function automatic void set_age_round(int round);
    age_limit = 9 + round + 4;
  endfunction

  function automatic void clear_age_round();
    set_age_round(ROUND_LIMIT);
  endfunction

  function automatic longint due_edge(int p);
    longint due;
    due = expected[p][0].accept;
    if (last_taken[p] > due) due = last_taken[p];
    if (ready_low[p] > due) due = ready_low[p];
    return due;
  endfunction

  function automatic void note_age(int age);
    if (age > age_max) age_max = age;
    if (age > age_test_max) age_test_max = age;
  endfunction

  function automatic void check_age(int p);
    expect_t e;
    int age;
    string kind;
    if (expected[p].size() == 0 || age_reported[p]) return;
    e = expected[p][0];
    age = int'(cycle - due_edge(p));
    if (age > age_limit) begin
      age_reported[p] = 1;
      if (e.write) kind = "completion";
      else kind = "read beat";
      fail($sformatf("port %0d %s tag %02h (accepted at %0d) not returned %0d cycles after it was due, limit %0d",
                     p, kind, e.tag, e.accept, age, age_limit));
    end
  endfunction

  // returns

  function automatic void take_return(int p);
    expect_t e;
    if (expected[p].size() == 0) begin
      fail($sformatf("port %0d returned tag %02h with nothing outstanding", p, rsp_tag[p]));
      return;
    end
    e = expected[p][0];
    note_age(int'(cycle - due_edge(p)));
    expected[p].delete(0);
    returned[p]++;
    last_return_edge = cycle;
    last_taken[p] = cycle;
    age_reported[p] = 0;

    if (rsp_write[p] !== e.write || rsp_tag[p] !== e.tag || rsp_last[p] !== e.last) begin
      fail($sformatf("port %0d return write %b tag %02h last %b, expected write %b tag %02h last %b",
                     p, rsp_write[p], rsp_tag[p], rsp_last[p], e.write, e.tag, e.last));
    end else if (!e.write) begin
      checked_reads++;
      if (!read_allowed(p, e.addr, e.accept, rsp_data[p]))
        fail($sformatf("port %0d read of %03h (accepted at %0d) returned %032h, not an allowed value",
                       p, e.addr, e.accept, rsp_data[p]));
    end

    // a completion orders every earlier write beat of its port
    if (e.write) begin
      checked_completions++;
      completions[p]++;
      while (uncompleted[p].size() > 0 && uncompleted[p][0].accept <= e.accept) begin
        pending_t w;
        w = uncompleted[p][0];
        uncompleted[p].delete(0);
        set_done(w.id, w.addr, cycle, 0);
      end
    end

    if (e.first) begin
      int latency;
      latency = int'(cycle - e.accept);
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end

    // The first return in a window only marks its start, so a rate runs from
    // one return to another and a completion carries its whole burst.
    if (cycle >= window_open && cycle <= window_close) begin
      window_count[p]++;
      if (window_first[p] < 0) begin
        window_first[p] = cycle;
      end else begin
        window_last[p] = cycle;
        window_beats[p] += e.beats;
      end
    end
  endfunction

  // requests

  function automatic void take_request(int p);
    logic [7:0] tag;
    logic [11:0] addr;
    logic [2:0] len;
    expect_t e;
    write_t w;
    tag = req_hdr[p][23:16];
    addr = req_hdr[p][15:4];
    len = req_hdr[p][3:1];
    accepted[p]++;

    if (!req_hdr[p][0]) begin
      for (int k = 0; k <= int'(len); k++) begin
        e = '{write: 0, tag: tag, last: (k == int'(len)), first: (k == 0), addr: addr + 12'(k), accept: cycle, beats: 1};
        expected[p].push_back(e);
      end
      return;
    end

    burst_beats[p]++;
    w = '{id: next_id, port: p, accept: cycle, done: NEVER, unknown: 0, data: req_data[p]};
    next_id++;
    history[addr].push_back(w);
    uncompleted[p].push_back('{id: w.id, addr: addr, accept: cycle});
    recent[p].push_back('{id: w.id, addr: addr, accept: cycle});
    while (recent[p].size() > 0 && recent[p][0].accept < cycle - 64) recent[p].delete(0);
    if (len == 0) begin
      e = '{write: 1, tag: tag, last: 1, first: 0, addr: addr, accept: cycle, beats: burst_beats[p]};
      expected[p].push_back(e);
      burst_beats[p] = 0;
    end
    prune(addr);
  endfunction

  // Ready may be high only while a read burst of eight beats still fits. The
  // count leaves out write beats that are not last, whose release is unseen,
  // and beats that leave on this edge, so it is a lower bound of what the
  // port held when it set ready.
  function automatic void check_ready(int p);
    int transfers;
    int beats;
    transfers = 0;
    beats = expected[p].size();
    for (int i = 0; i < expected[p].size(); i++)
      if (expected[p][i].last) transfers++;
    if (transfers + 1 > TRANSFER_LIMIT || beats + 8 > BEAT_LIMIT)
      fail($sformatf("port %0d ready while holding %0d transfers and %0d beats", p, transfers, beats));
  endfunction

  // core reset

  function automatic void enter_reset();
    in_reset = 1;
    reset_low_edge = cycle;
    reset_high_edge = 0;
    quiet_seen = 0;
    for (int p = 0; p < 6; p++) begin
      expected[p].delete();
      age_reported[p] = 0;
      burst_beats[p] = 0;
      for (int i = 0; i < uncompleted[p].size(); i++) set_done(uncompleted[p][i].id, uncompleted[p][i].addr, cycle, 0);
      uncompleted[p].delete();
      if (req_ready[p]) begin
        fall_pending[p] = 1;
      end else begin
        fall_pending[p] = 0;
        ready_fall_edge[p] = last_fall_edge[p];
        spoil(p);
      end
    end
    held = '0;
  endfunction

  // words written in the last 16 cycles before the port's ready fell are undefined
  function automatic void spoil(int p);
    for (int i = 0; i < recent[p].size(); i++)
      if (recent[p][i].accept >= ready_fall_edge[p] - 16) set_done(recent[p][i].id, recent[p][i].addr, reset_low_edge, 1);
  endfunction

  function automatic void reset_checks();
    bit quiet;
    for (int p = 0; p < 6; p++)
      if (fall_pending[p] && !req_ready[p]) begin
        fall_pending[p] = 0;
        ready_fall_edge[p] = cycle;
        spoil(p);
      end

    if (!rst_n) reset_high_edge = 0;
    else if (reset_high_edge == 0) reset_high_edge = cycle;

    // ready may still be high for a few edges while the reset is synchronized
    quiet = (req_ready == 0) && (rsp_valid == 0);
    if (req_ready == 0) quiet_seen = 1;

    if (quiet_seen && reset_high_edge != 0 && req_ready != 0) begin
      int exit_cycles;
      exit_cycles = int'(cycle - reset_high_edge);
      if (req_ready != 6'h3f) fail($sformatf("req_ready rose as %b after reset, not at all ports on one edge", req_ready));
      if (exit_cycles < 18 || exit_cycles > 32) fail($sformatf("req_ready rose %0d cycles after reset ended", exit_cycles));
      if (exit_cycles < exit_min) exit_min = exit_cycles;
      if (exit_cycles > exit_max) exit_max = exit_cycles;
      in_reset = 0;
      active = 1;
      reset_exit_edge = cycle;
      exit_time = $realtime;
      exit_valid = req_valid;
      resets_seen++;
      return;
    end

    if (cycle >= reset_low_edge + 8 && !quiet)
      fail($sformatf("req_ready %b rsp_valid %b %0d cycles into reset", req_ready, rsp_valid, cycle - reset_low_edge));
  endfunction

  // main loop

  always @(posedge clk) begin
    cycle++;

    for (int p = 0; p < 6; p++)
      if (ready_prev[p] && !req_ready[p]) last_fall_edge[p] = cycle;
    ready_prev = req_ready;

    // the edge that ends a reset also takes its first transfers
    if (in_reset) reset_checks();

    if (active && !in_reset) begin
      if ($isunknown(req_ready) || $isunknown(rsp_valid)) fail($sformatf("unknown req_ready %b or rsp_valid %b", req_ready, rsp_valid));

      for (int p = 0; p < 6; p++) begin
        if (held[p]) begin
          if (!rsp_valid[p]) fail($sformatf("port %0d dropped rsp_valid before the transfer", p));
          else if (rsp_tag[p] !== held_tag[p] || rsp_write[p] !== held_write[p] || rsp_last[p] !== held_last[p] ||
                   (!held_write[p] && rsp_data[p] !== held_data[p]))
            fail($sformatf("port %0d changed its return while stalled", p));
        end
        if (rsp_valid[p] && rsp_ready[p]) take_return(p);
        if (!rsp_ready[p]) ready_low[p] = cycle;
        held[p] = rsp_valid[p] && !rsp_ready[p];
        held_data[p] = rsp_data[p];
        held_tag[p] = rsp_tag[p];
        held_write[p] = rsp_write[p];
        held_last[p] = rsp_last[p];
      end

      for (int p = 0; p < 6; p++) begin
        if (req_ready[p]) check_ready(p);
        if (req_valid[p] && req_ready[p]) take_request(p);
      end

      for (int p = 0; p < 6; p++) check_age(p);
    end

    if (!rst_n && !in_reset) enter_reset();
    note_status();
  end

  // status

  // A port is idle when every response to what it accepted has been taken and no write burst is
  // open. A core reset drops everything within 8 cycles. Running is 0 from then until rst_n is
  // sampled high, and 1 from the edge at which req_ready rises.
  function automatic void note_status();
    int value;
    for (int b = 0; b < 7; b++) begin
      if (in_reset && cycle < reset_low_edge + 8) value = 2;
      else if (b == 6) value = !in_reset ? 1 : reset_high_edge == 0 ? 0 : 2;
      else if (in_reset) value = 1;
      else value = expected[b].size() == 0 && burst_beats[b] == 0;
      if (value != status_value[b][$]) begin
        status_time[b].push_back($realtime);
        status_value[b].push_back(value);
      end
      while (status_time[b].size() > 1 && status_time[b][1] < $realtime - 200.0) begin
        status_time[b].delete(0);
        status_value[b].delete(0);
      end
    end
  endfunction

  // A read shows each bit as it was at some moment in the 4 clk cycles before the edge that starts
  // its setup phase; a change at either end of that window may go either way.
  function automatic void check_status(logic [31:0] value, real setup_start, real period);
    real from;
    int in_force;
    bit seen;
    bit allowed;
    string name;
    string states;
    from = setup_start - 4.0 * period - 0.002;
    for (int b = 0; b < 7; b++) begin
      seen = b == 6 ? value[8] : value[b];
      in_force = 2;
      allowed = 0;
      states = "";
      for (int i = 0; i < status_time[b].size(); i++)
        if (status_time[b][i] <= from) begin
          in_force = status_value[b][i];
        end else if (status_time[b][i] <= setup_start + 0.002) begin
          states = {states, $sformatf(", %0d from %0.3f ns", status_value[b][i], status_time[b][i])};
          if (status_value[b][i] == 2 || status_value[b][i] == seen) allowed = 1;
        end
      if (in_force == 2 || in_force == seen) allowed = 1;
      if (!allowed) begin
        name = b == 6 ? "RUNNING" : $sformatf("IDLE of port %0d", b);
        fail($sformatf("STATUS %08h, setup phase starting at %0.3f ns: %s reads %0d, pins give %0d%s", value,
                       setup_start, name, seen, in_force, states));
      end
    end
  endfunction

  // helpers for the testbench

  function automatic int outstanding();
    int total;
    total = 0;
    for (int p = 0; p < 6; p++) total += expected[p].size();
    return total;
  endfunction

  function automatic void open_window(longint from_edge, longint to_edge);
    window_open = from_edge;
    window_close = to_edge;
    for (int p = 0; p < 6; p++) begin
      window_first[p] = -1;
      window_last[p] = -1;
      window_beats[p] = 0;
      window_count[p] = 0;
    end
  endfunction

  function automatic real window_rate(int p);
    if (window_first[p] < 0 || window_last[p] <= window_first[p]) return 0.0;
    return real'(window_beats[p]) / real'(window_last[p] - window_first[p]);
  endfunction

  function automatic void clear_latency();
    latency_min = 1000000;
    latency_max = 0;
    latency_count = 0;
  endfunction

endmodule
