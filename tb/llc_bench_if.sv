// ----------------------------------------------------------------------------
// llc_bench_if.sv  Signals between the testbench classes and the slice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

interface llc_bench_if;

  // Clock, resets and status
  logic         clk;
  logic         rst_n;
  logic         rst_axi_n;
  logic         clk_axi_phase;

  // Request port
  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_op;
  logic [39:0]  req_addr;
  logic [7:0]   req_id;

  // Fill channel
  logic         fill_valid;
  logic [255:0] fill_data;
  logic [1:0]   fill_poison;
  logic         fill_last;
  logic         fill_credit;

  // Write channel
  logic         wr_valid;
  logic [255:0] wr_data;
  logic [31:0]  wr_mask;
  logic [1:0]   wr_poison;
  logic         wr_last;
  logic         wr_credit;

  // Read channel
  logic         rd_valid;
  logic [255:0] rd_data;
  logic [1:0]   rd_poison;
  logic [7:0]   rd_id;
  logic [1:0]   rd_status;
  logic         rd_last;
  logic         rd_credit;

  // Victim channel
  logic         vic_valid;
  logic [255:0] vic_data;
  logic [31:0]  vic_check;
  logic [1:0]   vic_poison;
  logic [39:0]  vic_addr;
  logic         vic_last;
  logic         vic_credit;

  // AXI4-Lite; the valids and readies of the master are gated by its reset in the top
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

endinterface
