module scan_chain_check #(
  parameter int INDEX = 0,
  parameter string NAME = "chain",
  parameter bit NUMBERED = 1'b1
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  // zeros, a walking one, alternating bits, ones with a walking zero, zeros
  localparam int ONE_AT = 16;
  localparam int ALTERNATING_FROM = 48;
  localparam int ONES_FROM = 112;
  localparam int ZERO_AT = 128;
  localparam int ONES_TO = 144;
  localparam int PATTERN_BITS = 160;

  function automatic logic pattern(int shift);
    if (shift == ONE_AT || (shift >= ONES_FROM && shift < ONES_TO && shift != ZERO_AT)) begin
      return 1'b1;
    end else if (shift >= ALTERNATING_FROM && shift < ONES_FROM) begin
      return shift[0];
    end
    return 1'b0;
  endfunction

  int length;
  int inversions;
  bit traced;
  logic parity;
  int shift;
  int mismatches;
  int first_mismatch;
  logic first_seen;
  logic first_expected;
  int one_seen;
  string label;

  initial begin
    label = NUMBERED ? $sformatf("%s %0d", NAME, INDEX) : NAME;
    traced = $value$plusargs($sformatf("scan_length_%0d=%%d", INDEX), length)
           && $value$plusargs($sformatf("scan_inversions_%0d=%%d", INDEX), inversions);
    parity = traced ? inversions[0] : 1'b0;
    shift = 0;
    mismatches = 0;
    first_mismatch = -1;
    one_seen = -1;
    scan_in = 1'b0;
    done = !traced;
    passed = 1'b0;
    if (!traced) begin
      $display("%s: length unknown, inversions unknown, FAIL (not traced)", label);
    end
  end

  // sample what the last edge shifted out, then drive the next bit
  always @(negedge clock) begin
    if (traced && !done) begin
      if (shift > ONE_AT && one_seen < 0 && (scan_out ^ parity) === 1'b1) begin
        one_seen = shift - ONE_AT;
      end
      if (shift >= length) begin
        if (scan_out !== (pattern(shift - length) ^ parity)) begin
          if (mismatches == 0) begin
            first_mismatch = shift;
            first_seen = scan_out;
            first_expected = pattern(shift - length) ^ parity;
          end
          mismatches++;
        end
      end
      if (shift == length + PATTERN_BITS) begin
        passed = mismatches == 0;
        if (passed) begin
          $display("%s: length %0d, inversions %0d, PASS", label, length, inversions);
        end else begin
          $display("%s: length %0d, inversions %0d, FAIL: %0d of %0d bits wrong, the first after %0d shifts (%b, expected %b), %s",
                   label, length, inversions, mismatches, PATTERN_BITS + 1, first_mismatch, first_seen, first_expected,
                   one_seen < 0 ? "walking one not seen" : $sformatf("walking one seen after %0d shifts", one_seen));
        end
        done = 1'b1;
      end
      scan_in = pattern(shift);
      shift++;
    end
  end

endmodule
