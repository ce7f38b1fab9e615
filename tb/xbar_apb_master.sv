module xbar_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int FREE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  int errors;
  int transfers;
  int aborted;
  int low_edges;

  // one request at a time from the tasks
  bit start;
  bit done;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [31:0] result_data;
  bit result_error;
  int phase;
  int waited;

  // time of the edge that ends the last setup phase
  realtime setup_end;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    errors = 0;
    transfers = 0;
    aborted = 0;
    low_edges = 0;
    start = 0;
    done = 0;
    request_write = 0;
    request_addr = '0;
    request_data = '0;
    result_data = '0;
    result_error = 0;
    phase = FREE;
    waited = 0;
    setup_end = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t apb: %s", $time, text);
  endfunction

  // Every access must take exactly one wait state. The master is reset with
  // the APB logic and drops an access in flight. Two synchronizer stages and
  // the register that drives pready leave it free for three edges of a reset.
  always @(posedge pclk) begin
    if (!presetn) low_edges++;
    else low_edges = 0;
    if (pready !== 1'b0 && low_edges >= 4) fail("pready not low in reset");

    case (phase)
      FREE:
        if (start) begin
          start = 0;
          psel <= 1;
          penable <= 0;
          pwrite <= request_write;
          paddr <= request_addr;
          pwdata <= request_data;
          phase = SETUP;
        end
      SETUP: begin
        setup_end = $realtime;
        penable <= 1;
        waited = 0;
        phase = ACCESS;
      end
      default:
        if (!presetn) begin
          aborted++;
          result_error = 1;
          psel <= 0;
          penable <= 0;
          phase = FREE;
          done = 1;
        end else if (pready === 1'b1) begin
          if (waited != 1) fail($sformatf("access to %03h took %0d wait states", request_addr, waited));
          result_data = prdata;
          result_error = pslverr;
          transfers++;
          psel <= 0;
          penable <= 0;
          phase = FREE;
          done = 1;
        end else begin
          waited++;
          if (waited > 16) begin
            fail($sformatf("no pready for access to %03h", request_addr));
            result_error = 1;
            psel <= 0;
            penable <= 0;
            phase = FREE;
            done = 1;
          end
        end
    endcase
  end

  // the setup phase starts at the next rising edge of pclk
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    request_write = write;
    request_addr = addr;
    request_data = wdata;
    done = 0;
    start = 1;
    wait (done);
    done = 0;
    rdata = result_data;
    error = result_error;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    transfer(1, addr, wdata, unused, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    transfer(0, addr, '0, rdata, error);
  endtask

endmodule
