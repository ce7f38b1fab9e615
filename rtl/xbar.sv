module xbar
  import xbar_pkg::*;
#(
  localparam int APB_ADDR_BITS = 12,
  localparam int APB_DATA_BITS = 32,
  localparam int SCAN_CHAINS = PARTS + 1
) (
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     apb_pclk,
  input  logic                     apb_presetn,

  // host
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  input  logic [HDR_BITS-1:0]      host_req_hdr,
  input  logic [DATA_BITS-1:0]     host_req_data,
  output logic                     host_rsp_valid,
  input  logic                     host_rsp_ready,
  output logic [DATA_BITS-1:0]     host_rsp_data,
  output logic [TAG_BITS-1:0]      host_rsp_tag,
  output logic                     host_rsp_write,
  output logic                     host_rsp_last,

  // cpu
  input  logic                     cpu_req_valid,
  output logic                     cpu_req_ready,
  input  logic [HDR_BITS-1:0]      cpu_req_hdr,
  input  logic [DATA_BITS-1:0]     cpu_req_data,
  output logic                     cpu_rsp_valid,
  input  logic                     cpu_rsp_ready,
  output logic [DATA_BITS-1:0]     cpu_rsp_data,
  output logic [TAG_BITS-1:0]      cpu_rsp_tag,
  output logic                     cpu_rsp_write,
  output logic                     cpu_rsp_last,

  // nand0
  input  logic                     nand0_req_valid,
  output logic                     nand0_req_ready,
  input  logic [HDR_BITS-1:0]      nand0_req_hdr,
  input  logic [DATA_BITS-1:0]     nand0_req_data,
  output logic                     nand0_rsp_valid,
  input  logic                     nand0_rsp_ready,
  output logic [DATA_BITS-1:0]     nand0_rsp_data,
  output logic [TAG_BITS-1:0]      nand0_rsp_tag,
  output logic                     nand0_rsp_write,
  output logic                     nand0_rsp_last,

  // nand1
  input  logic                     nand1_req_valid,
  output logic                     nand1_req_ready,
  input  logic [HDR_BITS-1:0]      nand1_req_hdr,
  input  logic [DATA_BITS-1:0]     nand1_req_data,
  output logic                     nand1_rsp_valid,
  input  logic                     nand1_rsp_ready,
  output logic [DATA_BITS-1:0]     nand1_rsp_data,
  output logic [TAG_BITS-1:0]      nand1_rsp_tag,
  output logic                     nand1_rsp_write,
  output logic                     nand1_rsp_last,

  // ldpc
  input  logic                     ldpc_req_valid,
  output logic                     ldpc_req_ready,
  input  logic [HDR_BITS-1:0]      ldpc_req_hdr,
  input  logic [DATA_BITS-1:0]     ldpc_req_data,
  output logic                     ldpc_rsp_valid,
  input  logic                     ldpc_rsp_ready,
  output logic [DATA_BITS-1:0]     ldpc_rsp_data,
  output logic [TAG_BITS-1:0]      ldpc_rsp_tag,
  output logic                     ldpc_rsp_write,
  output logic                     ldpc_rsp_last,

  // dram
  input  logic                     dram_req_valid,
  output logic                     dram_req_ready,
  input  logic [HDR_BITS-1:0]      dram_req_hdr,
  input  logic [DATA_BITS-1:0]     dram_req_data,
  output logic                     dram_rsp_valid,
  input  logic                     dram_rsp_ready,
  output logic [DATA_BITS-1:0]     dram_rsp_data,
  output logic [TAG_BITS-1:0]      dram_rsp_tag,
  output logic                     dram_rsp_write,
  output logic                     dram_rsp_last,

  // apb
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // test
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LOCAL_BITS = $clog2(BANKS_PER_PART);

  // resets
  logic [PORTS-1:0]                             station_rst_n;
  logic [PARTS-1:0]                             bank_rst_n;
  logic                                         hub_rst_n;
  logic                                         weights_rst_n;
  logic                                         apb_rst_n;

  // weights
  logic                                         load_req;
  logic                                         load_ack;
  logic                                         running;
  logic [PORTS-1:0]                             port_idle;
  logic [PORTS-1:0][WEIGHT_BITS-1:0]            weight_hold;
  logic [PORTS-1:0][WEIGHT_BITS-1:0]            weight;

  // stations to hub
  logic [PORTS-1:0]                             issue_valid;
  logic [PORTS-1:0][BANK_BITS-1:0]              issue_bank;
  logic [PORTS-1:0]                             issue_write;
  logic [PORTS-1:0][ROW_BITS-1:0]               issue_row;
  logic [PORTS-1:0]                             issue_shared;
  logic [PORTS-1:0][ROB_BITS-1:0]               issue_rob;
  logic [PORTS-1:0][DATA_BITS-1:0]              issue_data;

  // hub to stations
  logic [PORTS-1:0]                             take_valid;
  logic [PORTS-1:0][BANK_BITS-1:0]              take_bank;
  logic [PORTS-1:0]                             take_write;
  logic [PORTS-1:0]                             take_shared;
  logic [PORTS-1:0][ROB_BITS-1:0]               take_rob;
  logic [PORTS-1:0][DATA_BITS-1:0]              take_data;

  // hub to partitions
  logic [PARTS-1:0][PORTS-1:0]                  lane_valid;
  logic [PORTS-1:0]                             lane_write;
  logic [PORTS-1:0][LOCAL_BITS-1:0]             lane_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]               lane_row;
  logic [PORTS-1:0]                             lane_shared;
  logic [PORTS-1:0][ROB_BITS-1:0]               lane_rob;
  logic [PORTS-1:0][DATA_BITS-1:0]              lane_data;

  // partitions to hub
  logic [PARTS-1:0][PORTS-1:0]                  ret_valid;
  logic [PARTS-1:0][PORTS-1:0]                  ret_write;
  logic [PARTS-1:0][PORTS-1:0][LOCAL_BITS-1:0]  ret_bank;
  logic [PARTS-1:0][PORTS-1:0]                  ret_shared;
  logic [PARTS-1:0][PORTS-1:0][ROB_BITS-1:0]    ret_rob;
  logic [PARTS-1:0][PORTS-1:0][DATA_BITS-1:0]   ret_data;
  logic [PARTS-1:0][PORTS-1:0]                  ret_take;

  // chains are stitched in layout
  assign scan_out = '0;

  // reset and apb
  xbar_reset u_reset (
    .clk          (clk),
    .apb_pclk     (apb_pclk),
    .rst_n        (rst_n),
    .apb_presetn  (apb_presetn),
    .station_rst_n(station_rst_n),
    .bank_rst_n   (bank_rst_n),
    .hub_rst_n    (hub_rst_n),
    .weights_rst_n(weights_rst_n),
    .apb_rst_n    (apb_rst_n)
  );

  xbar_apb u_apb (
    .pclk       (apb_pclk),
    .rst_n      (apb_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .load_ack   (load_ack),
    .running    (running),
    .port_idle  (port_idle),
    .load_req   (load_req),
    .weight_hold(weight_hold)
  );

  xbar_weights u_weights (
    .clk        (clk),
    .rst_n      (weights_rst_n),
    .load_req   (load_req),
    .weight_hold(weight_hold),
    .load_ack   (load_ack),
    .running    (running),
    .weight     (weight)
  );

  // port stations
  xbar_station u_host (
    .clk         (clk),
    .rst_n       (station_rst_n[0]),
    .scan_en     (scan_en),
    .req_valid   (host_req_valid),
    .req_ready   (host_req_ready),
    .req_hdr     (host_req_hdr),
    .req_data    (host_req_data),
    .rsp_valid   (host_rsp_valid),
    .rsp_ready   (host_rsp_ready),
    .rsp_data    (host_rsp_data),
    .rsp_tag     (host_rsp_tag),
    .rsp_write   (host_rsp_write),
    .rsp_last    (host_rsp_last),
    .issue_valid (issue_valid[0]),
    .issue_bank  (issue_bank[0]),
    .issue_write (issue_write[0]),
    .issue_row   (issue_row[0]),
    .issue_shared(issue_shared[0]),
    .issue_rob   (issue_rob[0]),
    .issue_data  (issue_data[0]),
    .take_valid  (take_valid[0]),
    .take_bank   (take_bank[0]),
    .take_write  (take_write[0]),
    .take_shared (take_shared[0]),
    .take_rob    (take_rob[0]),
    .take_data   (take_data[0]),
    .idle        (port_idle[0])
  );

  xbar_station u_cpu (
    .clk         (clk),
    .rst_n       (station_rst_n[1]),
    .scan_en     (scan_en),
    .req_valid   (cpu_req_valid),
    .req_ready   (cpu_req_ready),
    .req_hdr     (cpu_req_hdr),
    .req_data    (cpu_req_data),
    .rsp_valid   (cpu_rsp_valid),
    .rsp_ready   (cpu_rsp_ready),
    .rsp_data    (cpu_rsp_data),
    .rsp_tag     (cpu_rsp_tag),
    .rsp_write   (cpu_rsp_write),
    .rsp_last    (cpu_rsp_last),
    .issue_valid (issue_valid[1]),
    .issue_bank  (issue_bank[1]),
    .issue_write (issue_write[1]),
    .issue_row   (issue_row[1]),
    .issue_shared(issue_shared[1]),
    .issue_rob   (issue_rob[1]),
    .issue_data  (issue_data[1]),
    .take_valid  (take_valid[1]),
    .take_bank   (take_bank[1]),
    .take_write  (take_write[1]),
    .take_shared (take_shared[1]),
    .take_rob    (take_rob[1]),
    .take_data   (take_data[1]),
    .idle        (port_idle[1])
  );

  xbar_station u_nand0 (
    .clk         (clk),
    .rst_n       (station_rst_n[2]),
    .scan_en     (scan_en),
    .req_valid   (nand0_req_valid),
    .req_ready   (nand0_req_ready),
    .req_hdr     (nand0_req_hdr),
    .req_data    (nand0_req_data),
    .rsp_valid   (nand0_rsp_valid),
    .rsp_ready   (nand0_rsp_ready),
    .rsp_data    (nand0_rsp_data),
    .rsp_tag     (nand0_rsp_tag),
    .rsp_write   (nand0_rsp_write),
    .rsp_last    (nand0_rsp_last),
    .issue_valid (issue_valid[2]),
    .issue_bank  (issue_bank[2]),
    .issue_write (issue_write[2]),
    .issue_row   (issue_row[2]),
    .issue_shared(issue_shared[2]),
    .issue_rob   (issue_rob[2]),
    .issue_data  (issue_data[2]),
    .take_valid  (take_valid[2]),
    .take_bank   (take_bank[2]),
    .take_write  (take_write[2]),
    .take_shared (take_shared[2]),
    .take_rob    (take_rob[2]),
    .take_data   (take_data[2]),
    .idle        (port_idle[2])
  );

  xbar_station u_nand1 (
    .clk         (clk),
    .rst_n       (station_rst_n[3]),
    .scan_en     (scan_en),
    .req_valid   (nand1_req_valid),
    .req_ready   (nand1_req_ready),
    .req_hdr     (nand1_req_hdr),
    .req_data    (nand1_req_data),
    .rsp_valid   (nand1_rsp_valid),
    .rsp_ready   (nand1_rsp_ready),
    .rsp_data    (nand1_rsp_data),
    .rsp_tag     (nand1_rsp_tag),
    .rsp_write   (nand1_rsp_write),
    .rsp_last    (nand1_rsp_last),
    .issue_valid (issue_valid[3]),
    .issue_bank  (issue_bank[3]),
    .issue_write (issue_write[3]),
    .issue_row   (issue_row[3]),
    .issue_shared(issue_shared[3]),
    .issue_rob   (issue_rob[3]),
    .issue_data  (issue_data[3]),
    .take_valid  (take_valid[3]),
    .take_bank   (take_bank[3]),
    .take_write  (take_write[3]),
    .take_shared (take_shared[3]),
    .take_rob    (take_rob[3]),
    .take_data   (take_data[3]),
    .idle        (port_idle[3])
  );

  xbar_station u_ldpc (
    .clk         (clk),
    .rst_n       (station_rst_n[4]),
    .scan_en     (scan_en),
    .req_valid   (ldpc_req_valid),
    .req_ready   (ldpc_req_ready),
    .req_hdr     (ldpc_req_hdr),
    .req_data    (ldpc_req_data),
    .rsp_valid   (ldpc_rsp_valid),
    .rsp_ready   (ldpc_rsp_ready),
    .rsp_data    (ldpc_rsp_data),
    .rsp_tag     (ldpc_rsp_tag),
    .rsp_write   (ldpc_rsp_write),
    .rsp_last    (ldpc_rsp_last),
    .issue_valid (issue_valid[4]),
    .issue_bank  (issue_bank[4]),
    .issue_write (issue_write[4]),
    .issue_row   (issue_row[4]),
    .issue_shared(issue_shared[4]),
    .issue_rob   (issue_rob[4]),
    .issue_data  (issue_data[4]),
    .take_valid  (take_valid[4]),
    .take_bank   (take_bank[4]),
    .take_write  (take_write[4]),
    .take_shared (take_shared[4]),
    .take_rob    (take_rob[4]),
    .take_data   (take_data[4]),
    .idle        (port_idle[4])
  );

  xbar_station u_dram (
    .clk         (clk),
    .rst_n       (station_rst_n[5]),
    .scan_en     (scan_en),
    .req_valid   (dram_req_valid),
    .req_ready   (dram_req_ready),
    .req_hdr     (dram_req_hdr),
    .req_data    (dram_req_data),
    .rsp_valid   (dram_rsp_valid),
    .rsp_ready   (dram_rsp_ready),
    .rsp_data    (dram_rsp_data),
    .rsp_tag     (dram_rsp_tag),
    .rsp_write   (dram_rsp_write),
    .rsp_last    (dram_rsp_last),
    .issue_valid (issue_valid[5]),
    .issue_bank  (issue_bank[5]),
    .issue_write (issue_write[5]),
    .issue_row   (issue_row[5]),
    .issue_shared(issue_shared[5]),
    .issue_rob   (issue_rob[5]),
    .issue_data  (issue_data[5]),
    .take_valid  (take_valid[5]),
    .take_bank   (take_bank[5]),
    .take_write  (take_write[5]),
    .take_shared (take_shared[5]),
    .take_rob    (take_rob[5]),
    .take_data   (take_data[5]),
    .idle        (port_idle[5])
  );

  // hub
  xbar_hub u_hub (
    .clk         (clk),
    .rst_n       (hub_rst_n),
    .issue_valid (issue_valid),
    .issue_bank  (issue_bank),
    .issue_write (issue_write),
    .issue_row   (issue_row),
    .issue_shared(issue_shared),
    .issue_rob   (issue_rob),
    .issue_data  (issue_data),
    .lane_valid  (lane_valid),
    .lane_write  (lane_write),
    .lane_bank   (lane_bank),
    .lane_row    (lane_row),
    .lane_shared (lane_shared),
    .lane_rob    (lane_rob),
    .lane_data   (lane_data),
    .ret_valid   (ret_valid),
    .ret_write   (ret_write),
    .ret_bank    (ret_bank),
    .ret_shared  (ret_shared),
    .ret_rob     (ret_rob),
    .ret_data    (ret_data),
    .ret_take    (ret_take),
    .take_valid  (take_valid),
    .take_bank   (take_bank),
    .take_write  (take_write),
    .take_shared (take_shared),
    .take_rob    (take_rob),
    .take_data   (take_data)
  );

  // partitions
  xbar_bank u_bank0 (
    .clk       (clk),
    .rst_n     (bank_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (),
    .weight    (weight),
    .req_valid (lane_valid[0]),
    .req_write (lane_write),
    .req_bank  (lane_bank),
    .req_row   (lane_row),
    .req_shared(lane_shared),
    .req_rob   (lane_rob),
    .req_data  (lane_data),
    .ret_valid (ret_valid[0]),
    .ret_write (ret_write[0]),
    .ret_bank  (ret_bank[0]),
    .ret_shared(ret_shared[0]),
    .ret_rob   (ret_rob[0]),
    .ret_data  (ret_data[0]),
    .ret_take  (ret_take[0])
  );

  xbar_bank u_bank1 (
    .clk       (clk),
    .rst_n     (bank_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1]),
    .scan_out  (),
    .weight    (weight),
    .req_valid (lane_valid[1]),
    .req_write (lane_write),
    .req_bank  (lane_bank),
    .req_row   (lane_row),
    .req_shared(lane_shared),
    .req_rob   (lane_rob),
    .req_data  (lane_data),
    .ret_valid (ret_valid[1]),
    .ret_write (ret_write[1]),
    .ret_bank  (ret_bank[1]),
    .ret_shared(ret_shared[1]),
    .ret_rob   (ret_rob[1]),
    .ret_data  (ret_data[1]),
    .ret_take  (ret_take[1])
  );

  xbar_bank u_bank2 (
    .clk       (clk),
    .rst_n     (bank_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2]),
    .scan_out  (),
    .weight    (weight),
    .req_valid (lane_valid[2]),
    .req_write (lane_write),
    .req_bank  (lane_bank),
    .req_row   (lane_row),
    .req_shared(lane_shared),
    .req_rob   (lane_rob),
    .req_data  (lane_data),
    .ret_valid (ret_valid[2]),
    .ret_write (ret_write[2]),
    .ret_bank  (ret_bank[2]),
    .ret_shared(ret_shared[2]),
    .ret_rob   (ret_rob[2]),
    .ret_data  (ret_data[2]),
    .ret_take  (ret_take[2])
  );

  xbar_bank u_bank3 (
    .clk       (clk),
    .rst_n     (bank_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3]),
    .scan_out  (),
    .weight    (weight),
    .req_valid (lane_valid[3]),
    .req_write (lane_write),
    .req_bank  (lane_bank),
    .req_row   (lane_row),
    .req_shared(lane_shared),
    .req_rob   (lane_rob),
    .req_data  (lane_data),
    .ret_valid (ret_valid[3]),
    .ret_write (ret_write[3]),
    .ret_bank  (ret_bank[3]),
    .ret_shared(ret_shared[3]),
    .ret_rob   (ret_rob[3]),
    .ret_data  (ret_data[3]),
    .ret_take  (ret_take[3])
  );

endmodule
