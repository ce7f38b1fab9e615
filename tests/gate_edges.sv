package gate_edges;

  localparam int BANK = 0;
  localparam int ROB = 1;
  localparam string NAMES [2] = '{"bank sram clk", "reorder wclk"};
  localparam int EXPECTED_PINS [2] = '{16, 12};

  int pins [2];
  int active_pins [2];
  longint judged [2];
  longint gated [2];
  longint unknown [2];
  longint without_enable [2];
  longint without_edge [2];

endpackage

module gate_edge_monitor #(
  parameter int KIND = gate_edges::BANK
) (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic gated_clk
);

  logic functional;
  logic enable_at_edge;
  logic gated_rose;
  logic settled;
  longint edges;

  initial begin
    gate_edges::pins[KIND]++;
    gated_rose = 0;
    settled = 0;
    edges = 0;
  end

  always @(posedge gated_clk) gated_rose = 1;

  // enable and scan_en are taken in the active region of the clk edge, before any flop
  // that drives them updates, which is the value that the macro and the ICG latch see
  always @(posedge clk) begin
    functional = scan_en === 1'b0;
    enable_at_edge = enable;
  end

  // judged half a cycle later, so the gated edge of the same time step is in whatever
  // order the simulator ran the two processes. The edges before the first known enable
  // come before reset and are left out, and an unknown enable after it fails.
  always @(negedge clk) begin
    if (enable_at_edge === 1'b0 || enable_at_edge === 1'b1) settled = 1;
    if (functional && settled) begin
      gate_edges::judged[KIND]++;
      if (gated_rose) begin
        gate_edges::gated[KIND]++;
        if (edges == 0) gate_edges::active_pins[KIND]++;
        edges++;
      end
      if (enable_at_edge === 1'b1 && !gated_rose) gate_edges::without_edge[KIND]++;
      else if (enable_at_edge === 1'b0 && gated_rose) gate_edges::without_enable[KIND]++;
      else if (enable_at_edge !== 1'b0 && enable_at_edge !== 1'b1) gate_edges::unknown[KIND]++;
    end
    gated_rose = 0;
  end

  final if (edges == 0) $display("gate edges: no gated edge at %m");

endmodule

module gate_edges_summary;

  int failures;

  function automatic void fault(int kind, bit condition, string text);
    if (!condition) return;
    failures++;
    $display("gate edges fault: %s, %s", gate_edges::NAMES[kind], text);
  endfunction

  final begin
    failures = 0;
    for (int kind = 0; kind < 2; kind++) begin
      $display("gate edges %s: %0d of %0d pins, %0d with edges, %0d clk edges judged, %0d gated edges, %0d gated without enable, %0d enabled without gated edge, %0d with the enable unknown after reset",
               gate_edges::NAMES[kind], gate_edges::pins[kind], gate_edges::EXPECTED_PINS[kind],
               gate_edges::active_pins[kind], gate_edges::judged[kind], gate_edges::gated[kind],
               gate_edges::without_enable[kind], gate_edges::without_edge[kind], gate_edges::unknown[kind]);
      fault(kind, gate_edges::pins[kind] != gate_edges::EXPECTED_PINS[kind],
            $sformatf("%0d pins found, not %0d", gate_edges::pins[kind], gate_edges::EXPECTED_PINS[kind]));
      fault(kind, gate_edges::active_pins[kind] != gate_edges::pins[kind],
            $sformatf("%0d pins without a gated edge", gate_edges::pins[kind] - gate_edges::active_pins[kind]));
      fault(kind, gate_edges::without_enable[kind] != 0,
            $sformatf("%0d gated edges without enable", gate_edges::without_enable[kind]));
      fault(kind, gate_edges::without_edge[kind] != 0,
            $sformatf("%0d enabled edges without a gated edge", gate_edges::without_edge[kind]));
      fault(kind, gate_edges::unknown[kind] != 0,
            $sformatf("%0d edges with the enable unknown after reset", gate_edges::unknown[kind]));
    end
    if (failures == 0) begin
      $display("gate edges PASS");
    end else begin
      $display("gate edges FAIL");
      $error("gate edges: %0d faults", failures);
    end
  end

endmodule

bind xbar_bank_ram gate_edge_monitor #(.KIND(gate_edges::BANK)) u_gate_edges (
  .clk      (clk),
  .scan_en  (scan_en),
  .enable   (u_macro.ce_in),
  .gated_clk(u_macro.clk)
);

bind xbar_rob_ram gate_edge_monitor #(.KIND(gate_edges::ROB)) u_gate_edges (
  .clk      (clk),
  .scan_en  (scan_en),
  .enable   (u_macro.wen_in),
  .gated_clk(u_macro.wclk)
);

bind xbar_tb gate_edges_summary u_gate_edges ();
