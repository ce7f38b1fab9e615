module xbar_apb
  import xbar_pkg::*;
#(
  localparam int APB_ADDR_BITS = 12,
  localparam int APB_DATA_BITS = 32
) (
  input  logic                                pclk,
  input  logic                                rst_n,

  // apb
  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  input  logic [APB_ADDR_BITS-1:0]            paddr,
  input  logic [APB_DATA_BITS-1:0]            pwdata,
  output logic [APB_DATA_BITS-1:0]            prdata,
  output logic                                pready,
  output logic                                pslverr,

  // weight load, core side in clk
  input  logic                                load_ack,
  input  logic                                running,
  output logic                                load_req,

  // port idle flags, core side in clk
  input  logic [PORTS-1:0]                    port_idle,
  output logic [PORTS-1:0][WEIGHT_BITS-1:0]   weight_hold
);

  localparam int INDEX_BITS = $clog2(PORTS);
  localparam logic [APB_ADDR_BITS-1:0] STATUS_ADDRESS = APB_ADDR_BITS'('h018);
  localparam int RUNNING_BIT = 8;
  localparam logic [PORTS-1:0][WEIGHT_BITS-1:0] DEFAULT_WEIGHTS = {PORTS{WEIGHT_BITS'(1)}};

  logic                              reset_n;
  logic                              select;
  logic                              enable;
  logic                              write;
  logic [APB_ADDR_BITS-1:0]          address;
  logic [WEIGHT_BITS-1:0]            write_data;
  logic [PORTS-1:0]                  read_data;
  logic                              read_running;
  logic [WEIGHT_BITS-1:0]            selected;
  logic [PORTS-1:0][WEIGHT_BITS-1:0] weight_reg;
  logic [INDEX_BITS-1:0]             index;
  logic                              setup;
  logic                              hit;
  logic                              status_hit;
  logic [PORTS-1:0]                  idle_seen;
  logic                              status_running;
  logic                              refused;
  logic                              accepted;
  logic                              ack_seen;
  logic                              running_seen;
  logic                              load_pending;
  logic                              load_start;

  always_ff @(posedge pclk) begin
    reset_n <= rst_n;
  end

  // pin registers
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= psel;
      enable <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    write <= pwrite;
    address <= paddr;
    write_data <= pwdata[WEIGHT_BITS-1:0];
  end

  // decode
  // the registered setup phase is answered in the first access cycle, which
  // gives the single wait state
  assign setup = select && !enable;
  assign index = address[2+:INDEX_BITS];
  assign hit = address[1:0] == 2'b00 && address[APB_ADDR_BITS-1:2] < (APB_ADDR_BITS-2)'(PORTS);
  assign status_hit = address == STATUS_ADDRESS;
  assign refused = !(hit || status_hit) || (write && (status_hit || write_data == '0));
  assign accepted = setup && write && !refused;

  always_comb begin
    selected = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (index == INDEX_BITS'(port)) begin
        selected = weight_reg[port];
      end
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      read_data <= '0;
      read_running <= 1'b0;
    end else begin
      pready <= setup;
      pslverr <= setup && refused;
      if (setup && !write && hit) begin
        read_data <= PORTS'(selected);
      end else if (setup && !write && status_hit) begin
        read_data <= idle_seen;
      end else begin
        read_data <= '0;
      end
      read_running <= setup && !write && status_hit && status_running;
    end
  end

  always_comb begin
    prdata = '0;
    prdata[PORTS-1:0] = read_data;
    prdata[RUNNING_BIT] = read_running;
  end

  // weight registers
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      weight_reg <= DEFAULT_WEIGHTS;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (accepted && index == INDEX_BITS'(port)) begin
          weight_reg[port] <= write_data;
        end
      end
    end
  end

  // load handshake
  xbar_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(reset_n),
    .d    (load_ack),
    .q    (ack_seen)
  );

  xbar_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_running_sync (
    .clk  (pclk),
    .rst_n(reset_n),
    .d    (running),
    .q    (running_seen)
  );

  // status
  // these synchronizers have no reset, because apb_pclk runs through an apb reset and the
  // first read after it must see the present state
  xbar_sync #(
    .WIDTH      (PORTS),
    .RESET_VALUE('0)
  ) u_idle_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (port_idle),
    .q    (idle_seen)
  );

  xbar_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_status_running_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (running),
    .q    (status_running)
  );

  // a load starts only with the previous handshake closed and the core out of
  // reset, so the held copy changes at least two cycles after the request
  // fell, when the core no longer samples it
  assign load_start = load_pending && !load_req && !ack_seen && running_seen;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      load_pending <= 1'b1;
      load_req <= 1'b0;
    end else begin
      load_pending <= (load_pending && !load_start) || accepted || !running_seen;
      if (load_start) begin
        load_req <= 1'b1;
      end else if (ack_seen) begin
        load_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (load_start) begin
      weight_hold <= weight_reg;
    end
  end

endmodule
