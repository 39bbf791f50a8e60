// AXI4-Lite protocol checker

module axi_checker (
    input  logic        clk,
    input  logic        aclk,
    input  logic        aresetn,
    input  logic        core_rst_n,
    input  logic        awvalid,
    input  logic        awready,
    input  logic [11:0] awaddr,
    input  logic        wvalid,
    input  logic        wready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  logic        bvalid,
    input  logic        bready,
    input  logic [1:0]  bresp,
    input  logic        arvalid,
    input  logic        arready,
    input  logic [11:0] araddr,
    input  logic        rvalid,
    input  logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    output int          violations,
    output int          handshakes
);

  logic        last_awvalid, last_awready, last_wvalid, last_wready;
  logic        last_bvalid, last_bready, last_arvalid, last_arready;
  logic        last_rvalid, last_rready;
  logic [11:0] last_awaddr, last_araddr;
  logic [31:0] last_wdata, last_rdata;
  logic [3:0]  last_wstrb;
  logic [1:0]  last_bresp, last_rresp;
  logic        was_in_reset;
  int          edges_seen;
  int          aw_count, w_count, b_count, ar_count, r_count;

  // synchronous resets of both domains, built as the specification describes them
  // The design's retiming flops power up in any state, so each modelled reset
  // counts only from the second edge of its clock.
  logic core_sync1 = 1'b0, core_sync2 = 1'b0, core_hold1 = 1'b0, core_hold2 = 1'b0;
  logic axi_sync1 = 1'b0, axi_sync2 = 1'b0, axi_hold1 = 1'b0, axi_hold2 = 1'b0;
  int   clk_edges_total = 0;
  int   aclk_edges_total = 0;

  always @(posedge clk) clk_edges_total <= clk_edges_total + 1;
  always @(posedge aclk) aclk_edges_total <= aclk_edges_total + 1;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end

  always @(posedge clk) begin
    core_hold1 <= core_sync2;
    core_hold2 <= core_hold1;
  end

  always @(posedge aclk or negedge aresetn)
    if (!aresetn) begin
      axi_sync1 <= 1'b0;
      axi_sync2 <= 1'b0;
    end else begin
      axi_sync1 <= 1'b1;
      axi_sync2 <= axi_sync1;
    end

  always @(posedge aclk) begin
    axi_hold1 <= axi_sync2;
    axi_hold2 <= axi_hold1;
  end

  wire core_reset = clk_edges_total >= 2 && !core_hold2;
  wire axi_reset = aclk_edges_total >= 2 && !axi_hold2;

  int      core_release_edges = 0;
  bit      ready_low_required = 1'b0;
  string   ready_low_reason = "";
  realtime ready_changes [$];
  realtime valid_changes [$];
  int      stability_checks = 0;

  initial begin
    violations = 0;
    handshakes = 0;
    was_in_reset = 1'b1;
    edges_seen = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  end

  task automatic report(string what);
    violations++;
    $display("AXI CHECK %0t: %s", $time, what);
  endtask

  // check the responses just after ARESETn falls
  always @(negedge aresetn) begin
    #0.01;
    if (!aresetn && (bvalid || rvalid))
      report("BVALID or RVALID still high just after ARESETn fell");
  end

  // note every change of the ready and valid outputs; a valid output may fall at once in AXI reset
  always @(awready or wready or arready)
    if (edges_seen >= 4)
      ready_changes.push_back($realtime);

  always @(bvalid or rvalid)
    if (edges_seen >= 4 && !(aresetn === 1'b0 && !bvalid && !rvalid))
      valid_changes.push_back($realtime);

  // just after each aclk edge, check that nothing changed since the last one and that a reset holds READY low
  initial forever begin
    realtime edge_time;
    @(posedge aclk);
    edge_time = $realtime;
    #0.01;
    foreach (ready_changes[i])
      if (ready_changes[i] != edge_time)
        report($sformatf("a READY output changed at %0.3f ns, off the aclk edges (next edge %0.3f ns); after that edge AWREADY %b WREADY %b ARREADY %b",
                         ready_changes[i], edge_time, awready, wready, arready));
    foreach (valid_changes[i])
      if (valid_changes[i] != edge_time)
        report($sformatf("BVALID or RVALID changed at %0.3f ns, off the aclk edges (next edge %0.3f ns); after that edge BVALID %b RVALID %b",
                         valid_changes[i], edge_time, bvalid, rvalid));
    ready_changes.delete();
    valid_changes.delete();
    if (axi_reset && edges_seen >= 4) begin
      ready_low_required = 1'b1;
      ready_low_reason = "the AXI reset";
    end
    if (ready_low_required && (awready || wready || arready))
      report($sformatf("a READY output is high after the aclk edge at %0.3f ns, in %s", edge_time, ready_low_reason));
    stability_checks++;
  end

  // judge nothing until the reset synchronizers have seen a few edges
  always @(posedge aclk) begin
    edges_seen++;
    core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
    ready_low_required = 1'b0;
    if (axi_reset) begin
      ready_low_required = 1'b1;
      ready_low_reason = "the AXI reset";
    end else if (core_reset) begin
      ready_low_required = 1'b1;
      ready_low_reason = "the core reset";
    end else if (core_rst_n && core_release_edges <= 3) begin
      ready_low_required = 1'b1;
      ready_low_reason = $sformatf("aclk edge %0d after rst_n rose", core_release_edges);
    end
    if (edges_seen < 4) begin
      was_in_reset = 1'b1;
    end else if (!aresetn || axi_reset) begin
      if (!aresetn && (bvalid || rvalid))
        report("BVALID or RVALID high while ARESETn is low");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      was_in_reset = 1'b1;
    end else begin
      // held until ready, stable while waiting
      if (!was_in_reset) begin
        if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr))
          report("AWVALID dropped or AWADDR changed before AWREADY");
        if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata || wstrb != last_wstrb))
          report("WVALID dropped or W payload changed before WREADY");
        if (last_arvalid && !last_arready && (!arvalid || araddr != last_araddr))
          report("ARVALID dropped or ARADDR changed before ARREADY");
        if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp))
          report("BVALID dropped or BRESP changed before BREADY");
        if (last_rvalid && !last_rready && (!rvalid || rdata != last_rdata || rresp != last_rresp))
          report("RVALID dropped or R payload changed before RREADY");
      end

      // response codes
      if (bvalid && bresp != 2'd0 && bresp != 2'd2)
        report($sformatf("BRESP %0d is neither OKAY nor SLVERR", bresp));
      if (rvalid && rresp != 2'd0 && rresp != 2'd2)
        report($sformatf("RRESP %0d is neither OKAY nor SLVERR", rresp));

      // no response without a request
      if (bvalid && (aw_count <= b_count || w_count <= b_count))
        report("BVALID without an accepted write");
      if (rvalid && ar_count <= r_count)
        report("RVALID without an accepted read");

      // one access at a time
      if ((awvalid && awready) || (arvalid && arready)) begin
        if (aw_count > b_count || w_count > b_count || ar_count > r_count)
          report("a new access was accepted while another is outstanding");
        if (awvalid && awready && arvalid && arready)
          report("a write and a read were accepted in the same cycle");
      end
      if ((awvalid && awready) != (wvalid && wready))
        report("write address and write data were not accepted together");

      // count handshakes
      if (awvalid && awready) aw_count++;
      if (wvalid && wready) w_count++;
      if (bvalid && bready) begin
        b_count++;
        handshakes++;
      end
      if (arvalid && arready) ar_count++;
      if (rvalid && rready) begin
        r_count++;
        handshakes++;
      end
      was_in_reset = 1'b0;
    end

    last_awvalid = awvalid;
    last_awready = awready;
    last_awaddr = awaddr;
    last_wvalid = wvalid;
    last_wready = wready;
    last_wdata = wdata;
    last_wstrb = wstrb;
    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_arvalid = arvalid;
    last_arready = arready;
    last_araddr = araddr;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
  end

endmodule
