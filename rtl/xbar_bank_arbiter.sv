module xbar_bank_arbiter
  import xbar_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    request,
  input  logic [PORTS-1:0][WEIGHT_BITS-1:0]   weight,
  output logic [PORTS-1:0]                    grant
);

  logic [PORTS-1:0][WEIGHT_BITS-1:0] deficit;
  logic [PORTS-1:0][WEIGHT_BITS-1:0] deficit_next;
  logic [PORTS-1:0]                  credit_next;
  logic [PORTS-1:0]                  credit;
  logic [PORTS-1:0][PORTS-1:0]       ahead;
  logic [PORTS-1:0]                  eligible;
  logic                              any_request;
  logic                              any_eligible;
  logic                              refill;
  logic [PORTS-1:0]                  grant_eligible;
  logic [PORTS-1:0]                  grant_request;

  // grants after which port q comes before port p, the round robin starting after the granted port
  function automatic logic [PORTS-1:0] order_after(input int p, input int q);
    for (int g = 0; g < PORTS; g++) begin
      order_after[g] = (q - g - 1 + PORTS) % PORTS < (p - g - 1 + PORTS) % PORTS;
    end
  endfunction

  // grant
  assign eligible = request & credit;
  assign any_request = |request;
  assign any_eligible = |eligible;
  assign refill = any_request & ~any_eligible;

  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    assign grant_eligible[p] = eligible[p] & ~|(eligible & ahead[p]);
    assign grant_request[p] = request[p] & ~|(request & ahead[p]);
  end

  assign grant = any_eligible ? grant_eligible : grant_request;

  // deficits, with a flag for a deficit above zero; the compares come from registers, ahead of the grant
  for (genvar p = 0; p < PORTS; p++) begin : g_deficit
    always_comb begin
      if (grant[p]) begin
        deficit_next[p] = refill ? weight[p] - 1'b1 : deficit[p] - 1'b1;
        credit_next[p] = refill ? weight[p] > 1 : deficit[p] > 1;
      end else if (refill) begin
        deficit_next[p] = weight[p];
        credit_next[p] = |weight[p];
      end else begin
        deficit_next[p] = deficit[p];
        credit_next[p] = credit[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deficit[p] <= '0;
        credit[p] <= 1'b0;
      end else begin
        deficit[p] <= deficit_next[p];
        credit[p] <= credit_next[p];
      end
    end
  end

  // round-robin order, one flop a pair of ports that is set while the lower port comes first; port 0 leads after reset
  for (genvar p = 0; p < PORTS; p++) begin : g_order
    assign ahead[p][p] = 1'b0;

    for (genvar q = 0; q < p; q++) begin : g_pair
      logic first;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first <= 1'b1;
        end else if (any_request) begin
          first <= |(grant & order_after(p, q));
        end
      end

      assign ahead[p][q] = first;
      assign ahead[q][p] = ~first;
    end
  end

endmodule
