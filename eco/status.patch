diff -ruN a/rtl/xbar.sv b/rtl/xbar.sv
--- a/rtl/xbar.sv
+++ b/rtl/xbar.sv
@@ -113,6 +113,7 @@
   logic                                         load_req;
   logic                                         load_ack;
   logic                                         running;
+  logic [PORTS-1:0]                             port_idle;
   logic [PORTS-1:0][WEIGHT_BITS-1:0]            weight_hold;
   logic [PORTS-1:0][WEIGHT_BITS-1:0]            weight;
 
@@ -180,6 +181,7 @@
     .pslverr    (apb_pslverr),
     .load_ack   (load_ack),
     .running    (running),
+    .port_idle  (port_idle),
     .load_req   (load_req),
     .weight_hold(weight_hold)
   );
@@ -221,7 +223,8 @@
     .take_write  (take_write[0]),
     .take_shared (take_shared[0]),
     .take_rob    (take_rob[0]),
-    .take_data   (take_data[0])
+    .take_data   (take_data[0]),
+    .idle        (port_idle[0])
   );
 
   xbar_station u_cpu (
@@ -250,7 +253,8 @@
     .take_write  (take_write[1]),
     .take_shared (take_shared[1]),
     .take_rob    (take_rob[1]),
-    .take_data   (take_data[1])
+    .take_data   (take_data[1]),
+    .idle        (port_idle[1])
   );
 
   xbar_station u_nand0 (
@@ -279,7 +283,8 @@
     .take_write  (take_write[2]),
     .take_shared (take_shared[2]),
     .take_rob    (take_rob[2]),
-    .take_data   (take_data[2])
+    .take_data   (take_data[2]),
+    .idle        (port_idle[2])
   );
 
   xbar_station u_nand1 (
@@ -308,7 +313,8 @@
     .take_write  (take_write[3]),
     .take_shared (take_shared[3]),
     .take_rob    (take_rob[3]),
-    .take_data   (take_data[3])
+    .take_data   (take_data[3]),
+    .idle        (port_idle[3])
   );
 
   xbar_station u_ldpc (
@@ -337,7 +343,8 @@
     .take_write  (take_write[4]),
     .take_shared (take_shared[4]),
     .take_rob    (take_rob[4]),
-    .take_data   (take_data[4])
+    .take_data   (take_data[4]),
+    .idle        (port_idle[4])
   );
 
   xbar_station u_dram (
@@ -366,7 +373,8 @@
     .take_write  (take_write[5]),
     .take_shared (take_shared[5]),
     .take_rob    (take_rob[5]),
-    .take_data   (take_data[5])
+    .take_data   (take_data[5]),
+    .idle        (port_idle[5])
   );
 
   // hub
diff -ruN a/rtl/xbar_apb.sv b/rtl/xbar_apb.sv
--- a/rtl/xbar_apb.sv
+++ b/rtl/xbar_apb.sv
@@ -21,10 +21,15 @@
   input  logic                                load_ack,
   input  logic                                running,
   output logic                                load_req,
+
+  // port idle flags, core side in clk
+  input  logic [PORTS-1:0]                    port_idle,
   output logic [PORTS-1:0][WEIGHT_BITS-1:0]   weight_hold
 );
 
   localparam int INDEX_BITS = $clog2(PORTS);
+  localparam logic [APB_ADDR_BITS-1:0] STATUS_ADDRESS = APB_ADDR_BITS'('h018);
+  localparam int RUNNING_BIT = 8;
   localparam logic [PORTS-1:0][WEIGHT_BITS-1:0] DEFAULT_WEIGHTS = {PORTS{WEIGHT_BITS'(1)}};
 
   logic                              reset_n;
@@ -33,12 +38,16 @@
   logic                              write;
   logic [APB_ADDR_BITS-1:0]          address;
   logic [WEIGHT_BITS-1:0]            write_data;
-  logic [WEIGHT_BITS-1:0]            read_data;
+  logic [PORTS-1:0]                  read_data;
+  logic                              read_running;
   logic [WEIGHT_BITS-1:0]            selected;
   logic [PORTS-1:0][WEIGHT_BITS-1:0] weight_reg;
   logic [INDEX_BITS-1:0]             index;
   logic                              setup;
   logic                              hit;
+  logic                              status_hit;
+  logic [PORTS-1:0]                  idle_seen;
+  logic                              status_running;
   logic                              refused;
   logic                              accepted;
   logic                              ack_seen;
@@ -73,7 +82,8 @@
   assign setup = select && !enable;
   assign index = address[2+:INDEX_BITS];
   assign hit = address[1:0] == 2'b00 && address[APB_ADDR_BITS-1:2] < (APB_ADDR_BITS-2)'(PORTS);
-  assign refused = !hit || (write && write_data == '0);
+  assign status_hit = address == STATUS_ADDRESS;
+  assign refused = !(hit || status_hit) || (write && (status_hit || write_data == '0));
   assign accepted = setup && write && !refused;
 
   always_comb begin
@@ -91,18 +101,26 @@
       pready <= 1'b0;
       pslverr <= 1'b0;
       read_data <= '0;
+      read_running <= 1'b0;
     end else begin
       pready <= setup;
       pslverr <= setup && refused;
       if (setup && !write && hit) begin
-        read_data <= selected;
+        read_data <= PORTS'(selected);
+      end else if (setup && !write && status_hit) begin
+        read_data <= idle_seen;
       end else begin
         read_data <= '0;
       end
+      read_running <= setup && !write && status_hit && status_running;
     end
   end
 
-  assign prdata = APB_DATA_BITS'(read_data);
+  always_comb begin
+    prdata = '0;
+    prdata[PORTS-1:0] = read_data;
+    prdata[RUNNING_BIT] = read_running;
+  end
 
   // weight registers
   always_ff @(posedge pclk) begin
@@ -138,6 +156,29 @@
     .q    (running_seen)
   );
 
+  // status
+  // these synchronizers have no reset, because apb_pclk runs through an apb reset and the
+  // first read after it must see the present state
+  xbar_sync #(
+    .WIDTH      (PORTS),
+    .RESET_VALUE('0)
+  ) u_idle_sync (
+    .clk  (pclk),
+    .rst_n(1'b1),
+    .d    (port_idle),
+    .q    (idle_seen)
+  );
+
+  xbar_sync #(
+    .WIDTH      (1),
+    .RESET_VALUE(1'b0)
+  ) u_status_running_sync (
+    .clk  (pclk),
+    .rst_n(1'b1),
+    .d    (running),
+    .q    (status_running)
+  );
+
   // a load starts only with the previous handshake closed and the core out of
   // reset, so the held copy changes at least two cycles after the request
   // fell, when the core no longer samples it
diff -ruN a/rtl/xbar_station.sv b/rtl/xbar_station.sv
--- a/rtl/xbar_station.sv
+++ b/rtl/xbar_station.sv
@@ -30,7 +30,9 @@
   input  logic                     take_write,
   input  logic                     take_shared,
   input  logic [ROB_BITS-1:0]      take_rob,
-  input  logic [DATA_BITS-1:0]     take_data
+  input  logic [DATA_BITS-1:0]     take_data,
+
+  output logic                     idle
 );
 
   localparam int HALF_BITS = DATA_BITS / 2;
@@ -92,7 +94,8 @@
     .tags_len     (tags_len),
     .rsp_left     (rsp_left),
     .rsp_left_last(rsp_left_last),
-    .silent_left  (silent_left)
+    .silent_left  (silent_left),
+    .idle         (idle)
   );
 
   xbar_station_tags u_tags (
diff -ruN a/rtl/xbar_station_issue.sv b/rtl/xbar_station_issue.sv
--- a/rtl/xbar_station_issue.sv
+++ b/rtl/xbar_station_issue.sv
@@ -34,7 +34,10 @@
   // beats and transfers that have left the port
   input  logic                     rsp_left,
   input  logic                     rsp_left_last,
-  input  logic                     silent_left
+  input  logic                     silent_left,
+
+  // nothing held, for the status register
+  output logic                     idle
 );
 
   localparam int BANK_BITS = $clog2(BANKS);
@@ -98,6 +101,9 @@
   logic    [LEN_BITS+1:0]                  skid_beats;
   logic                                    skid_full;
   logic                                    ready_next;
+  logic                                    burst_open;
+  logic                                    burst_open_next;
+  logic                                    idle_next;
 
   assign request = header_t'(req_hdr);
   assign accept = req_valid & req_ready;
@@ -297,4 +303,27 @@
     end
   end
 
+  // port idle status
+  // a write burst is open from its first beat in the head register until its last beat is
+  // there, so the port never reads idle between two beats of one burst
+  always_comb begin
+    if (head_valid && head.write) begin
+      burst_open_next = head.len != '0;
+    end else begin
+      burst_open_next = burst_open;
+    end
+  end
+
+  assign idle_next = ~head_valid & ~spare_valid & ~burst_open & (transfer_count == '0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      burst_open <= 1'b0;
+      idle <= 1'b1;
+    end else begin
+      burst_open <= burst_open_next;
+      idle <= idle_next;
+    end
+  end
+
 endmodule
diff -ruN a/tb/xbar_apb_master.sv b/tb/xbar_apb_master.sv
--- a/tb/xbar_apb_master.sv
+++ b/tb/xbar_apb_master.sv
@@ -31,6 +31,9 @@
   int phase;
   int waited;
 
+  // time of the edge that ends the last setup phase
+  realtime setup_end;
+
   initial begin
     psel = 0;
     penable = 0;
@@ -50,6 +53,7 @@
     result_error = 0;
     phase = FREE;
     waited = 0;
+    setup_end = 0;
   end
 
   function automatic void fail(string text);
@@ -77,6 +81,7 @@
           phase = SETUP;
         end
       SETUP: begin
+        setup_end = $realtime;
         penable <= 1;
         waited = 0;
         phase = ACCESS;
diff -ruN a/tb/xbar_model.sv b/tb/xbar_model.sv
--- a/tb/xbar_model.sv
+++ b/tb/xbar_model.sv
@@ -97,6 +97,12 @@
   longint ready_low [6];
   bit age_reported [6];
 
+  // STATUS, from the pins: bits 0 to 5 a port's idle state, 6 the core's running state, each 2
+  // while either value is allowed, with the times at which they changed
+  real status_time [int][$];
+  int status_value [int][$];
+  real exit_time;
+
   // previous return channel, for the hold check
   logic [5:0] held;
   logic [127:0] held_data [6];
@@ -133,6 +139,11 @@
     set_age_round(ROUND_LIMIT);
     age_max = 0;
     age_test_max = 0;
+    exit_time = 0;
+    for (int b = 0; b < 7; b++) begin
+      status_time[b] = {0.0};
+      status_value[b] = {2};
+    end
     for (int a = 0; a < 4096; a++) history[a] = {};
     for (int p = 0; p < 6; p++) begin
       expected[p] = {};
@@ -453,6 +464,7 @@
       in_reset = 0;
       active = 1;
       reset_exit_edge = cycle;
+      exit_time = $realtime;
       exit_valid = req_valid;
       resets_seen++;
       return;
@@ -502,8 +514,63 @@
     end
 
     if (!rst_n && !in_reset) enter_reset();
+    note_status();
   end
 
+  // status
+
+  // A port is idle when every response to what it accepted has been taken and no write burst is
+  // open. A core reset drops everything within 8 cycles. Running is 0 from then until rst_n is
+  // sampled high, and 1 from the edge at which req_ready rises.
+  function automatic void note_status();
+    int value;
+    for (int b = 0; b < 7; b++) begin
+      if (in_reset && cycle < reset_low_edge + 8) value = 2;
+      else if (b == 6) value = !in_reset ? 1 : reset_high_edge == 0 ? 0 : 2;
+      else if (in_reset) value = 1;
+      else value = expected[b].size() == 0 && burst_beats[b] == 0;
+      if (value != status_value[b][$]) begin
+        status_time[b].push_back($realtime);
+        status_value[b].push_back(value);
+      end
+      while (status_time[b].size() > 1 && status_time[b][1] < $realtime - 200.0) begin
+        status_time[b].delete(0);
+        status_value[b].delete(0);
+      end
+    end
+  endfunction
+
+  // A read shows each bit as it was at some moment in the 4 clk cycles before the edge that starts
+  // its setup phase; a change at either end of that window may go either way.
+  function automatic void check_status(logic [31:0] value, real setup_start, real period);
+    real from;
+    int in_force;
+    bit seen;
+    bit allowed;
+    string name;
+    string states;
+    from = setup_start - 4.0 * period - 0.002;
+    for (int b = 0; b < 7; b++) begin
+      seen = b == 6 ? value[8] : value[b];
+      in_force = 2;
+      allowed = 0;
+      states = "";
+      for (int i = 0; i < status_time[b].size(); i++)
+        if (status_time[b][i] <= from) begin
+          in_force = status_value[b][i];
+        end else if (status_time[b][i] <= setup_start + 0.002) begin
+          states = {states, $sformatf(", %0d from %0.3f ns", status_value[b][i], status_time[b][i])};
+          if (status_value[b][i] == 2 || status_value[b][i] == seen) allowed = 1;
+        end
+      if (in_force == 2 || in_force == seen) allowed = 1;
+      if (!allowed) begin
+        name = b == 6 ? "RUNNING" : $sformatf("IDLE of port %0d", b);
+        fail($sformatf("STATUS %08h, setup phase starting at %0.3f ns: %s reads %0d, pins give %0d%s", value,
+                       setup_start, name, seen, in_force, states));
+      end
+    end
+  endfunction
+
   // helpers for the testbench
 
   function automatic int outstanding();
diff -ruN a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -171,8 +171,10 @@
   real share_error_max;
   real grant_error_max;
   bit apb_background;
+  bit apb_busy;
   bit preloaded;
   int unsigned state;
+  realtime pclk_edge;
 
   function automatic void fail(string text);
     errors++;
@@ -230,6 +232,8 @@
     share_error_max = 0.0;
     grant_error_max = 0.0;
     apb_background = 0;
+    apb_busy = 0;
+    pclk_edge = 0;
     preloaded = 0;
     name = "";
     weights_changed = 0;
@@ -262,9 +266,12 @@
         name = {name, string'(test[i])};
       end
     run_test(name);
+    expect_status(32'h13f, "at the end of the run");
     finish_run();
   end
 
+  always @(posedge apb_pclk) pclk_edge = $realtime;
+
   task automatic run_test(string name);
     int errors_before;
     errors_before = errors + model.errors + apb.errors;
@@ -337,6 +344,7 @@
     rst_n = 1;
     wait_exit();
     tick(4);
+    expect_status(32'h13f, "after the first reset");
   endtask
 
   // Falls between edges and rises 0.3 of a period after the given number of
@@ -489,12 +497,159 @@
     bit error;
     apb.write(addr, value, error);
     if (!error) fail($sformatf("write of %08h to %03h not refused", value, addr));
-    apb.read(addr, data, error);
-    if (addr < 12'h018 && addr[1:0] == 0) begin
-      if (error || data !== 32'(weights[addr / 4])) fail($sformatf("register %03h reads %08h after a refused write", addr, data));
+    if (addr == 12'h018) begin
+      read_status(data);
+      if (!data[8]) fail($sformatf("STATUS reads %08h after a refused write, RUNNING 0", data));
     end else begin
-      if (!error || data !== 0) fail($sformatf("unmapped %03h reads %08h error %0b", addr, data, error));
+      apb.read(addr, data, error);
+      if (addr < 12'h018 && addr[1:0] == 0) begin
+        if (error || data !== 32'(weights[addr / 4])) fail($sformatf("register %03h reads %08h after a refused write", addr, data));
+      end else begin
+        if (!error || data !== 0) fail($sformatf("unmapped %03h reads %08h error %0b", addr, data, error));
+      end
+    end
+  endtask
+
+  // STATUS: pslverr low, bits 31:9 and 7:6 zero, and each bit as the model allows
+  task automatic read_status(output logic [31:0] value);
+    bit error;
+    apb.read(12'h018, value, error);
+    if (error) fail($sformatf("STATUS read refused, data %08h", value));
+    if (value[31:9] != 0 || value[7:6] != 0) fail($sformatf("STATUS reads %08h, reserved bits set", value));
+    // two synchronizer stages: STATUS shows the pins as of the edge that starts the setup phase
+    model.check_status(value, apb.setup_end - apb_period_ns, period_ns);
+  endtask
+
+  task automatic expect_status(logic [31:0] want, string where);
+    logic [31:0] value;
+    read_status(value);
+    if (value !== want) fail($sformatf("STATUS reads %08h %s, expected %08h", value, where, want));
+  endtask
+
+  // Lines up a read of STATUS whose setup phase starts from lo to hi ns after clk edge T, at which
+  // port p accepts a read of 8 beats (accept) or takes its waiting response.
+  task automatic timed_status(int p, bit accept, real lo, real hi, logic [31:0] want, string where);
+    real move;
+    real setup_start;
+    real setup_end;
+    int count;
+    logic [31:0] value;
+    for (int i = 0; i < 40; i++) begin
+      @(posedge clk);
+      move = $realtime + 24.0 * period_ns;
+      setup_start = pclk_edge;
+      while (setup_start <= move + lo) setup_start += apb_period_ns;
+      if (setup_start <= move + hi) break;
+    end
+    setup_end = setup_start + apb_period_ns;
+    fork
+      begin
+        while ($realtime < move - 2.5 * period_ns) @(posedge clk);
+        #(period_ns * 0.2ns);
+        count = accept ? traffic.accepted[p] : model.returned[p];
+        if (accept) traffic.push_read(p, 12'(random_word()), 8);
+        else traffic.take_left[p] = 1;
+        tick(2);
+        #(period_ns * 0.1ns);
+        if ((accept ? traffic.accepted[p] : model.returned[p]) != count + 1)
+          fail($sformatf("port %0d did not %s at %0.3f ns", p, accept ? "accept" : "take", move));
+      end
+      begin
+        while ($realtime < setup_end - 2.0 * apb_period_ns - 0.01) @(posedge apb_pclk);
+        #1ns;
+        read_status(value);
+      end
+    join
+    if (value !== want) fail($sformatf("STATUS reads %08h %s at %0.3f ns, setup phase starting at %0.3f ns, expected %08h",
+                                       value, where, move, apb.setup_end - apb_period_ns, want));
+    if (apb.setup_end - setup_end > 0.01 || setup_end - apb.setup_end > 0.01)
+      fail($sformatf("STATUS setup phase ended at %0.3f ns, not %0.3f ns", apb.setup_end, setup_end));
+  endtask
+
+  // One port's read waits on rsp_ready and another's write burst stops after its first beat.
+  // STATUS shows both busy and the others idle: the read whose setup phase starts just over 4 clk
+  // cycles after its acceptance, and each until its last response is taken, and idle from the
+  // first read whose setup phase starts 4 clk cycles after that.
+  task automatic status_held(int reader, int writer);
+    logic [31:0] want;
+    traffic.take_left[reader] = 0;
+    traffic.take_left[writer] = 0;
+    traffic.send_beats[writer] = 1;
+    traffic.push_write(writer, 12'(random_word()), pick(2, 8));
+    tick(150);
+    if (!traffic.mid_write_burst(writer)) fail($sformatf("port %0d burst not open", writer));
+    want = 32'h13f & ~(32'd1 << reader) & ~(32'd1 << writer);
+    timed_status(reader, 1, 4.1 * period_ns, 5.0 * period_ns, want,
+                 $sformatf("with port %0d read accepted and port %0d burst open", reader, writer));
+    tick(100);
+    if (!rsp_valid[reader]) fail($sformatf("port %0d read not waiting", reader));
+    expect_status(want, $sformatf("with port %0d read held and port %0d burst open", reader, writer));
+
+    traffic.take_left[reader] = 7;
+    for (int i = 0; i < 200 && !(traffic.take_left[reader] == 0 && rsp_valid[reader]); i++) @(posedge clk);
+    repeat (3) expect_status(want, $sformatf("with port %0d last beat withheld", reader));
+    want[reader] = 1;
+    timed_status(reader, 0, 4.1 * period_ns, 5.0 * period_ns, want,
+                 $sformatf("after port %0d last beat taken", reader));
+
+    traffic.send_beats[writer] = -1;
+    for (int i = 0; i < 200 && !(traffic.idle(writer) && rsp_valid[writer]); i++) @(posedge clk);
+    if (!rsp_valid[writer]) fail($sformatf("port %0d completion not waiting", writer));
+    repeat (3) expect_status(want, $sformatf("with port %0d completion withheld", writer));
+    timed_status(writer, 0, 4.1 * period_ns, 5.0 * period_ns, 32'h13f,
+                 $sformatf("after port %0d completion taken", writer));
+    traffic.take_left[reader] = -1;
+    traffic.take_left[writer] = -1;
+    drain(1000);
+  endtask
+
+  // Ends a core reset so that the edge at which req_ready should rise, as at the last exit, comes
+  // a little over 4 clk cycles before a pclk edge, and reads STATUS in the transfer whose setup
+  // phase starts at that pclk edge, and once more: RUNNING reads 1 from 4 cycles after the rise.
+  task automatic exit_with_status();
+    real rise;
+    real setup_start;
+    real setup_end;
+    logic [31:0] value;
+    for (int i = 0; i < 40; i++) begin
+      @(posedge clk);
+      rise = $realtime + real'(1 + model.exit_max) * period_ns;
+      setup_start = pclk_edge;
+      while (setup_start < rise + 4.1 * period_ns) setup_start += apb_period_ns;
+      if (setup_start <= rise + 5.0 * period_ns) break;
     end
+    setup_end = setup_start + apb_period_ns;
+    #(period_ns * 0.3ns);
+    rst_n = 1;
+    fork
+      wait_exit();
+      begin
+        while ($realtime < setup_end - 2.0 * apb_period_ns - 0.01) @(posedge apb_pclk);
+        #1ns;
+        read_status(value);
+        if (apb.setup_end - apb_period_ns >= model.exit_time + 4.0 * period_ns && !value[8])
+          fail($sformatf("STATUS reads %08h, RUNNING 0 with its setup phase starting %0.3f ns after req_ready rose",
+                         value, apb.setup_end - apb_period_ns - model.exit_time));
+      end
+    join
+    read_status(value);
+    if (!value[8]) fail($sformatf("STATUS reads %08h after the core reset, RUNNING 0", value));
+  endtask
+
+  // apb reset alone, then STATUS in the first transfer, placed as in test_apb_reset
+  task automatic apb_reset_status(output logic [31:0] value);
+    @(posedge apb_pclk);
+    #(apb_period_ns * 0.3ns);
+    apb_presetn = 0;
+    repeat (4) @(posedge apb_pclk);
+    #(apb_period_ns * 0.4ns);
+    apb_presetn = 1;
+    for (int p = 0; p < 6; p++) weights[p] = 1;
+    weights_changed = model.cycle;
+    @(posedge apb_pclk);
+    repeat (2) @(posedge apb_pclk);
+    #1ns;
+    read_status(value);
   endtask
 
   // Grants at one bank with all six ports waiting, counted from their returns.
@@ -735,6 +890,10 @@
     expect_refused(12'h004, 32'hffff_fff0);
     set_weight(2, 15);
     expect_refused(12'h018, 32'd5);
+    expect_refused(12'h018, 32'd0);
+    expect_refused(12'h018, 32'hffff_ffff);
+    expect_refused(12'h01a, 32'd5);
+    expect_refused(12'h418, 32'd5);
     expect_refused(12'h01c, 32'd5);
     expect_refused(12'h020, 32'd5);
     expect_refused(12'h100, 32'd5);
@@ -747,6 +906,10 @@
 
     set_weights(1, 2, 3, 4, 3, 2);
     check_registers();
+    // a refused STATUS write loads nothing
+    expect_refused(12'h018, 32'd9);
+    check_registers();
+    weights_changed = model.cycle;
     measure_shares("1,2,3,4,3,2", 1200);
     set_weights(3, 1, 2, 1, 3, 2);
     measure_shares("3,1,2,1,3,2", 1200);
@@ -803,6 +966,14 @@
     drain(4000);
     $display("FIGURE backpressure_others_gbps_min %0.3f", others_min * 16.0 / period_ns);
     if (others_min < 0.95) fail($sformatf("other ports moved only %0.4f beats a cycle while port 2 was held", others_min));
+
+    expect_status(32'h13f, "after a drain");
+    status_held(2, 4);
+    status_held(5, 0);
+    status_held(1, 3);
+    status_held(4, 2);
+    status_held(0, 5);
+    status_held(3, 1);
   endtask
 
   // With its return channel stalled a port takes reads while one more burst
@@ -882,12 +1053,11 @@
     rst_n = 0;
     set_weight(0, 3);
     set_weight(4, 1);
+    expect_status(32'h03f, "in a core reset");
     // the upper half is only preloaded, so this first read has one right answer
     traffic.push_first_read(5, 12'(2048 + pick(0, 2047)), 4);
     tick(10);
-    #(period_ns * 0.3ns);
-    rst_n = 1;
-    wait_exit();
+    exit_with_status();
     check_exit_accepts();
     hot_bank(pick(0, 15));
     weights_changed = model.reset_exit_edge;
@@ -905,7 +1075,13 @@
     set_all(50, 1, 8, WINDOW, 0, 30);
     tick(400);
     wait_mid_bursts(1);
-    core_reset(40);
+    fork
+      core_reset(40);
+      begin
+        tick(10);
+        expect_status(32'h03f, "in a core reset with returns stalled");
+      end
+    join
     wait_exit();
     check_exit_accepts();
     tick(300);
@@ -914,6 +1090,26 @@
     measure_shares("after two more resets", 1200);
     drain(4000);
 
+    // a core reset drops a held read and an open burst at every port
+    for (int p = 0; p < 6; p++) begin
+      traffic.take_left[p] = 0;
+      traffic.send_beats[p] = 1;
+      traffic.push_read(p, 12'(random_word()), 8);
+      traffic.push_write(p, 12'(random_word()), 4);
+    end
+    tick(100);
+    expect_status(32'h100, "with reads held and bursts open");
+    for (int p = 0; p < 6; p++) traffic.send_beats[p] = 0;
+    core_reset(20);
+    wait_exit();
+    tick(4);
+    expect_status(32'h13f, "after a core reset dropped held reads and open bursts");
+    for (int p = 0; p < 6; p++) begin
+      traffic.take_left[p] = -1;
+      traffic.send_beats[p] = -1;
+    end
+    drain(2000);
+
     cuts = 0;
     for (int p = 0; p < 6; p++) cuts += traffic.cut[p];
     if (cuts < 3) fail($sformatf("only %0d write bursts were cut by the resets", cuts));
@@ -926,6 +1122,7 @@
     logic [31:0] value;
     bit error;
     longint reset_end;
+    int held;
     preload();
     hot_bank(pick(0, 15));
     set_weight(0, 3);
@@ -962,7 +1159,18 @@
 
     set_weight(1, 2);
     measure_shares("after a write", 1200);
+
+    // STATUS first after an apb reset, with a port held busy and then quiet
+    held = pick(0, 5);
+    traffic.take_left[held] = 0;
+    for (int i = 0; i < 200 && model.expected[held].size() == 0; i++) @(posedge clk);
+    apb_reset_status(value);
+    if (value[held] || !value[8]) fail($sformatf("STATUS reads %08h first after an apb reset, port %0d held", value, held));
+    traffic.take_left[held] = -1;
     drain(4000);
+    apb_reset_status(value);
+    if (value !== 32'h13f) fail($sformatf("STATUS reads %08h first after an apb reset, quiet", value));
+    check_registers();
   endtask
 
   task automatic test_reset_pulse();
@@ -991,6 +1199,7 @@
     bit error;
     int p;
     int w;
+    apb_busy = 1;
     while (apb_background) begin
       repeat (pick(5, 40)) @(posedge apb_pclk);
       p = pick(0, 6);
@@ -998,6 +1207,7 @@
       if (p == 6) begin
         apb.write(12'(pick(6, 1023) * 4), 32'(w), error);
         if (!error) fail("unmapped write not refused");
+        read_status(value);
       end else begin
         apb.write(12'(4 * p), 32'(w), error);
         if (error != (w == 0)) fail($sformatf("write of %0d to weight %0d gave error %0b", w, p, error));
@@ -1006,6 +1216,7 @@
         if (error || value !== 32'(weights[p])) fail($sformatf("weight %0d reads %08h", p, value));
       end
     end
+    apb_busy = 0;
   endtask
 
   task automatic test_random();
@@ -1043,6 +1254,7 @@
     apb_background = 0;
     drain(6000);
     tick(200);
+    wait (!apb_busy);
     $display("%0d apb accesses alongside", apb.transfers);
   endtask
 
diff -ruN a/tb/xbar_traffic.sv b/tb/xbar_traffic.sv
--- a/tb/xbar_traffic.sv
+++ b/tb/xbar_traffic.sv
@@ -48,6 +48,10 @@
   // directed bursts go ahead of random ones
   burst_t directed [int][$];
 
+  // holds: returns still to take, and beats of a write burst to send (-1 for no limit)
+  int take_left [6];
+  int send_beats [6];
+
   // driver state
   burst_t current [6];
   bit have_current [6];
@@ -94,6 +98,8 @@
       bank_set[p] = 16'hffff;
       gap_percent[p] = 0;
       ready_percent[p] = 100;
+      take_left[p] = -1;
+      send_beats[p] = -1;
       have_current[p] = 0;
       beat[p] = 0;
       quiet[p] = 0;
@@ -255,6 +261,7 @@
   endfunction
 
   function automatic bit may_send(int p);
+    if (current[p].write && send_beats[p] >= 0 && beat[p] >= send_beats[p]) return 0;
     if (current[p].after_count == 0) return 1;
     return completions[current[p].after_port] >= current[p].after_count;
   endfunction
@@ -265,8 +272,10 @@
     bit moved;
     cycle++;
 
-    for (int p = 0; p < 6; p++)
+    for (int p = 0; p < 6; p++) begin
       if (rsp_valid[p] && rsp_ready[p] && rsp_write[p]) completions[p]++;
+      if (rsp_valid[p] && rsp_ready[p] && take_left[p] > 0) take_left[p]--;
+    end
 
     for (int p = 0; p < 6; p++) begin
       moved = req_valid[p] && req_ready[p];
@@ -305,7 +314,7 @@
         continue;
       end
 
-      rsp_ready[p] <= pick(0, 99) < ready_percent[p];
+      rsp_ready[p] <= pick(0, 99) < ready_percent[p] && take_left[p] != 0;
 
       if (!req_valid[p] || moved) begin
         if (!have_current[p]) begin
diff -ruN a/tests/reset_xcheck_tb.sv b/tests/reset_xcheck_tb.sv
--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -348,6 +348,24 @@
     end
   endtask
 
+  // status register: every bit known, RUNNING set, and every port idle once quiet
+  task automatic status_read(bit quiet);
+    logic [31:0] read_data;
+    logic read_error;
+    bit read_answered;
+    apb_access(1'b0, 12'h018, 32'd0, read_data, read_error, read_answered);
+    if (!read_answered) begin
+      fail("status: no apb_pready within 8 cycles");
+    end else if ($isunknown(read_data) || read_error !== 1'b0) begin
+      fail($sformatf("status: read %h, apb_pslverr %b", read_data, read_error));
+    end else if (read_data[8] !== 1'b1 || (read_data & ~32'h13f) != 0 || (quiet && read_data !== 32'h13f)) begin
+      fail($sformatf("status: read %h %s", read_data, quiet ? "with every port quiet" : "in traffic"));
+    end else begin
+      passes++;
+      $display("PASS status: read %h %s, every bit known", read_data, quiet ? "with every port quiet" : "in traffic");
+    end
+  endtask
+
   // sequence
   initial begin
     repeat (CORE_RESET_CYCLES) @(negedge clk);
@@ -365,7 +383,10 @@
     @(negedge clk);
     traffic = 1'b1;
     fork
-      apb_exchange();
+      begin
+        status_read(1'b0);
+        apb_exchange();
+      end
     join_none
     for (int port = 0; port < PORTS; port++) begin
       fork
@@ -375,6 +396,7 @@
     end
     wait fork;
     repeat (20) @(negedge clk);
+    status_read(1'b1);
     report();
   end
 
