// ----------------------------------------------------------------------------
// llc_axi_master.sv  AXI4-Lite master on the divided clock phase
// ----------------------------------------------------------------------------
package llc_axi_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  class llc_axi_master;
    virtual llc_bench_if vif;

    int          errors;
    int          ready_delay;
    int          data_delay;
    int          address_delay;
    bit          vary_order;
    bit [63:0]   random_state;
    int          timeout_edges;
    bit          write_open;
    bit          read_open;
    bit          busy;
    realtime     write_closed;
    realtime     read_closed;
    realtime     sample_time;
    realtime     address_taken;
    realtime     data_taken;

    // Values for the slice inputs; the bench top copies them 50 ps after
    // every clk rising edge, and they change only before a clk_axi edge
    logic        drive_awvalid;
    logic [11:0] drive_awaddr;
    logic        drive_wvalid;
    logic [31:0] drive_wdata;
    logic [3:0]  drive_wstrb;
    logic        drive_bready;
    logic        drive_arvalid;
    logic [11:0] drive_araddr;
    logic        drive_rready;

    // Values seen at the last clk_axi rising edge
    logic        seen_awready;
    logic        seen_wready;
    logic        seen_bvalid;
    logic [1:0]  seen_bresp;
    logic        seen_arready;
    logic        seen_rvalid;
    logic [31:0] seen_rdata;
    logic [1:0]  seen_rresp;
    logic        seen_reset_n;

    function new(virtual llc_bench_if bus);
      vif           = bus;
      errors        = 0;
      ready_delay   = 0;
      data_delay    = 0;
      address_delay = 0;
      vary_order    = 1'b0;
      random_state  = 64'h2545_F491_4F6C_DD1D;
      timeout_edges = 400;
      write_open    = 1'b0;
      read_open     = 1'b0;
      busy          = 1'b0;
      write_closed  = -1.0;
      read_closed   = -1.0;
      drop_all();
      drive_awaddr = 12'd0;
      drive_wdata  = 32'd0;
      drive_wstrb  = 4'd0;
      drive_araddr = 12'd0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0.2f ns axi: %s", $realtime, message);
    endfunction

    function bit [63:0] random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    // A payload is free while its valid is low, so it carries noise then.
    // A slave register that samples outside its handshake picks it up.
    function void scramble_idle();
      bit [63:0] noise;
      noise = random64();
      if (!drive_awvalid) begin
        drive_awaddr = noise[11:0];
      end
      if (!drive_wvalid) begin
        drive_wdata = noise[63:32];
        drive_wstrb = noise[15:12];
      end
      if (!drive_arvalid) begin
        drive_araddr = noise[27:16];
      end
    endfunction

    function void drop_all();
      drive_awvalid = 1'b0;
      drive_wvalid  = 1'b0;
      drive_bready  = 1'b0;
      drive_arvalid = 1'b0;
      drive_rready  = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // One clk_axi rising edge
    // ------------------------------------------------------------------------
    // The clk cycle in which clk_axi_phase is high ends with a clk_axi rising
    // edge. Outputs are sampled mid-cycle before it; new inputs set here reach
    // the slice 50 ps after it, so nothing changes at a clk_axi edge.
    task axi_edge();
      do begin
        @(negedge vif.clk);
      end while (vif.clk_axi_phase !== 1'b1);
      seen_awready = vif.axi_awready;
      seen_wready  = vif.axi_wready;
      seen_bvalid  = vif.axi_bvalid;
      seen_bresp   = vif.axi_bresp;
      seen_arready = vif.axi_arready;
      seen_rvalid  = vif.axi_rvalid;
      seen_rdata   = vif.axi_rdata;
      seen_rresp   = vif.axi_rresp;
      seen_reset_n = vif.rst_axi_n;
      sample_time  = $realtime;
    endtask

    // Responses nobody asked for; called every cycle by the bench. A response
    // taken at this edge has already closed its transaction here.
    function void monitor();
      if (vif.clk_axi_phase === 1'b1) begin
        scramble_idle();
      end
      if (vif.clk_axi_phase === 1'b1 && vif.rst_axi_n === 1'b1) begin
        if (vif.axi_bvalid === 1'b1 && !write_open && write_closed != $realtime) begin
          fail("bvalid with no write outstanding");
        end
        if (vif.axi_rvalid === 1'b1 && !read_open && read_closed != $realtime) begin
          fail("rvalid with no read outstanding");
        end
      end
    endfunction

    // The slave drops the transaction in its reset, so nothing stays open
    function void abandon();
      drop_all();
      write_open = 1'b0;
      read_open  = 1'b0;
      busy       = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Transactions; ok is 0 when an AXI reset abandoned them
    // ------------------------------------------------------------------------
    task write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] resp,
               output bit ok);
      bit        address_done;
      bit        data_done;
      int        waited;
      int        address_wait;
      int        data_wait;
      bit [63:0] noise;

      while (busy) begin
        @(negedge vif.clk);
      end
      busy          = 1'b1;
      ok            = 1'b0;
      resp          = 2'd0;
      address_taken = -1.0;
      data_taken    = -1.0;
      axi_edge();
      if (vif.rst_axi_n !== 1'b1) begin
        busy = 1'b0;
        return;
      end

      // AW and W may come in either order, the later one some clk_axi
      // cycles after the first
      address_wait = address_delay;
      data_wait    = data_delay;
      if (vary_order) begin
        noise = random64();
        case (noise[2:0])
          3'd0, 3'd1, 3'd2: begin
            address_wait = 0;
            data_wait    = 0;
          end
          3'd3, 3'd4: begin
            address_wait = 0;
            data_wait    = 1 + int'(noise[4:3]);
          end
          default: begin
            address_wait = 1 + int'(noise[4:3]);
            data_wait    = 0;
          end
        endcase
      end
      write_open   = 1'b1;
      address_done = 1'b0;
      data_done    = 1'b0;
      waited       = 0;
      if (address_wait == 0) begin
        drive_awaddr  = addr;
        drive_awvalid = 1'b1;
      end
      if (data_wait == 0) begin
        drive_wdata  = data;
        drive_wstrb  = strobe;
        drive_wvalid = 1'b1;
      end
      scramble_idle();
      while (!(address_done && data_done)) begin
        axi_edge();
        if (seen_reset_n !== 1'b1) begin
          abandon();
          return;
        end
        // A handshake seen here happens at the clk_axi edge that follows
        if (drive_awvalid && seen_awready === 1'b1) begin
          address_done  = 1'b1;
          address_taken = sample_time;
          drive_awvalid = 1'b0;
        end
        if (drive_wvalid && seen_wready === 1'b1) begin
          data_done    = 1'b1;
          data_taken   = sample_time;
          drive_wvalid = 1'b0;
        end
        waited++;
        if (!address_done && !drive_awvalid && waited >= address_wait) begin
          drive_awaddr  = addr;
          drive_awvalid = 1'b1;
        end
        if (!data_done && !drive_wvalid && waited >= data_wait) begin
          drive_wdata  = data;
          drive_wstrb  = strobe;
          drive_wvalid = 1'b1;
        end
        scramble_idle();
        if (waited > timeout_edges) begin
          fail($sformatf("write 0x%03h: no awready or wready", addr));
          abandon();
          return;
        end
      end

      repeat (ready_delay) begin
        axi_edge();
      end
      drive_bready = 1'b1;
      waited       = 0;
      do begin
        axi_edge();
        if (seen_reset_n !== 1'b1) begin
          abandon();
          return;
        end
        waited++;
        if (waited > timeout_edges) begin
          fail($sformatf("write 0x%03h: no bvalid", addr));
          abandon();
          return;
        end
      end while (seen_bvalid !== 1'b1);
      resp         = seen_bresp;
      drive_bready = 1'b0;
      write_open   = 1'b0;
      write_closed = $realtime;
      ok           = 1'b1;
      busy         = 1'b0;
    endtask

    task read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit ok);
      int waited;

      while (busy) begin
        @(negedge vif.clk);
      end
      busy = 1'b1;
      ok   = 1'b0;
      data = 32'd0;
      resp = 2'd0;
      axi_edge();
      if (vif.rst_axi_n !== 1'b1) begin
        busy = 1'b0;
        return;
      end

      drive_araddr  = addr;
      drive_arvalid = 1'b1;
      read_open     = 1'b1;
      waited        = 0;
      do begin
        axi_edge();
        if (seen_reset_n !== 1'b1) begin
          abandon();
          return;
        end
        waited++;
        if (waited > timeout_edges) begin
          fail($sformatf("read 0x%03h: no arready", addr));
          abandon();
          return;
        end
      end while (seen_arready !== 1'b1);
      drive_arvalid = 1'b0;
      scramble_idle();

      repeat (ready_delay) begin
        axi_edge();
      end
      drive_rready = 1'b1;
      waited       = 0;
      do begin
        axi_edge();
        if (seen_reset_n !== 1'b1) begin
          abandon();
          return;
        end
        waited++;
        if (waited > timeout_edges) begin
          fail($sformatf("read 0x%03h: no rvalid", addr));
          abandon();
          return;
        end
      end while (seen_rvalid !== 1'b1);
      data         = seen_rdata;
      resp         = seen_rresp;
      drive_rready = 1'b0;
      read_open    = 1'b0;
      read_closed  = $realtime;
      ok           = 1'b1;
      busy         = 1'b0;
    endtask
  endclass

endpackage
