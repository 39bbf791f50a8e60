// Unknowns on the control outputs
`timescale 1ns/1ps

module xprop_tb;

    localparam realtime HALF_PERIOD = 0.444444;
    localparam int RESET_EDGES = 12;
    localparam int AXI_RESET_EXTRA = 6;
    localparam int RUN_EDGES = 500;
    localparam int TIMEOUT_EDGES = 200;
    localparam int ARM_EDGE = 8;

    // Ports of the design
    logic          clk = 0;
    logic          aclk = 0;
    logic          rst_n;
    logic          s_axi_aresetn;
    logic  [95:0]  adc_data;
    logic  [3:0]   adc_ph0;
    logic          adc_valid;
    wire   [127:0] ddc_data;
    wire           ddc_valid;
    logic          s_axi_awvalid;
    wire           s_axi_awready;
    logic  [11:0]  s_axi_awaddr;
    logic          s_axi_wvalid;
    wire           s_axi_wready;
    logic  [31:0]  s_axi_wdata;
    logic  [3:0]   s_axi_wstrb;
    wire           s_axi_bvalid;
    logic          s_axi_bready;
    wire   [1:0]   s_axi_bresp;
    logic          s_axi_arvalid;
    wire           s_axi_arready;
    logic  [11:0]  s_axi_araddr;
    wire           s_axi_rvalid;
    logic          s_axi_rready;
    wire   [31:0]  s_axi_rdata;
    wire   [1:0]   s_axi_rresp;
    logic          scan_en;
    logic  [15:0]  scan_in;
    wire   [15:0]  scan_out;

    ical dut (.*);

    // Clocks, every aclk rise on a clk rise
    int edge_count = 0;

    initial begin
        forever begin
            #HALF_PERIOD;
            clk = 1;
            aclk = ~aclk;
            edge_count++;
            #HALF_PERIOD;
            clk = 0;
        end
    end

    // Watched outputs
    localparam int WATCHED = 26;

    wire [WATCHED-1:0] watched = {ddc_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                                  s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, scan_out};
    string watched_names [WATCHED];

    initial begin
        watched_names[25] = "ddc_valid";
        watched_names[24] = "s_axi_awready";
        watched_names[23] = "s_axi_wready";
        watched_names[22] = "s_axi_arready";
        watched_names[21] = "s_axi_bvalid";
        watched_names[20] = "s_axi_bresp[1]";
        watched_names[19] = "s_axi_bresp[0]";
        watched_names[18] = "s_axi_rvalid";
        watched_names[17] = "s_axi_rresp[1]";
        watched_names[16] = "s_axi_rresp[0]";
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            watched_names[bit_index] = $sformatf("scan_out[%0d]", bit_index);
        end
    end

    int errors = 0;
    int unknown_events [WATCHED];
    bit armed = 0;

    task automatic fail(input string message);
        if (errors < 20) $display("xprop: FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
        errors++;
    endtask

    // Report each watched bit that is X or Z
    task automatic check_watched(input string when);
        for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
            if ($isunknown(watched[bit_index])) begin
                if (unknown_events[bit_index] == 0) begin
                    fail($sformatf("%s is %b (%s)", watched_names[bit_index], watched[bit_index], when));
                end
                unknown_events[bit_index]++;
            end
        end
    endtask

    // Watch every change once armed, and sample at each falling edge
    always @(watched) begin
        if (armed) begin
            #0 check_watched("on a change");
        end
    end

    always @(negedge clk) begin
        if (armed) check_watched("at the falling edge");
    end

    // Valid outputs must be low while their resets are held
    int reset_samples = 0;

    always @(clk) begin
        if (edge_count >= 1) begin
            if (rst_n === 1'b0) begin
                reset_samples++;
                if (ddc_valid !== 1'b0) fail($sformatf("ddc_valid is %b with rst_n low", ddc_valid));
            end
            if (s_axi_aresetn === 1'b0) begin
                if (s_axi_bvalid !== 1'b0) fail($sformatf("s_axi_bvalid is %b with s_axi_aresetn low", s_axi_bvalid));
                if (s_axi_rvalid !== 1'b0) fail($sformatf("s_axi_rvalid is %b with s_axi_aresetn low", s_axi_rvalid));
            end
        end
    end

    // Arm once both synchronous resets have acted
    // The retiming flops after each synchronizer assert the synchronous reset
    // on the second edge of their clock, and the AXI registers take it one
    // aclk edge later. Until then the ready and response outputs come from
    // flops that were never reset, which AXI allows while ARESETn is low.
    // The valid outputs are checked from the first edge above.
    initial begin
        wait (edge_count == ARM_EDGE);
        #1ps;
        armed = 1;
        $display("xprop: watching %0d output bits from edge %0d", $bits(watched), edge_count);
        check_watched("at arming");
    end

    // Converter input, data left unknown throughout
    logic [31:0] noise = 32'h1234_5678;

    always @(negedge clk) begin
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        adc_valid <= rst_n ? noise[0] : 1'b0;
        adc_ph0 <= noise[7:4];
    end

    // Park the AXI master, payloads unknown while no valid is high
    task automatic park_master();
        s_axi_awvalid = 0;
        s_axi_awaddr = 'x;
        s_axi_wvalid = 0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
        s_axi_bready = 0;
        s_axi_arvalid = 0;
        s_axi_araddr = 'x;
        s_axi_rready = 0;
    endtask

    // Write one register
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited = 0;
        @(negedge aclk);
        s_axi_awvalid = 1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'b1111;
        do begin
            @(posedge aclk);
            waited++;
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < TIMEOUT_EDGES);
        @(negedge aclk);
        park_master();
        s_axi_bready = 1;
        waited = 0;
        do begin
            @(posedge aclk);
            waited++;
        end while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT_EDGES);
        if (waited >= TIMEOUT_EDGES) begin
            fail($sformatf("write of 0x%03h got no response", address));
        end else begin
            $display("xprop: write 0x%03h = 0x%08h, bresp %b", address, data, s_axi_bresp);
        end
        @(negedge aclk);
        s_axi_bready = 0;
    endtask

    // Read one register
    task automatic axi_read(input logic [11:0] address);
        int waited = 0;
        @(negedge aclk);
        s_axi_arvalid = 1;
        s_axi_araddr = address;
        do begin
            @(posedge aclk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < TIMEOUT_EDGES);
        @(negedge aclk);
        park_master();
        s_axi_rready = 1;
        waited = 0;
        do begin
            @(posedge aclk);
            waited++;
        end while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT_EDGES);
        if (waited >= TIMEOUT_EDGES) begin
            fail($sformatf("read of 0x%03h got no response", address));
        end else begin
            $display("xprop: read 0x%03h = 0x%08h, rresp %b", address, s_axi_rdata, s_axi_rresp);
        end
        @(negedge aclk);
        s_axi_rready = 0;
    endtask

    initial begin
        // Drive every input, both resets asserted
        rst_n = 0;
        s_axi_aresetn = 0;
        adc_data = 'x;
        adc_ph0 = '0;
        adc_valid = 0;
        scan_en = 0;
        scan_in = '0;
        park_master();
        $display("xprop: both resets asserted, adc_data and idle AXI payloads unknown");

        // Release the core first, the AXI side a few edges later
        repeat (RESET_EDGES) @(negedge clk);
        rst_n = 1;
        $display("xprop: rst_n released at edge %0d", edge_count);
        repeat (AXI_RESET_EXTRA) @(negedge clk);
        s_axi_aresetn = 1;
        $display("xprop: s_axi_aresetn released at edge %0d", edge_count);

        // A few accesses, one of them refused
        repeat (20) @(negedge clk);
        axi_read(12'h000);
        axi_write(12'h004, 32'h0000_0003);
        axi_read(12'h004);
        axi_write(12'h3F0, 32'h0000_0001);
        axi_read(12'h00C);

        // Pulse rst_n again while ddc_valid is high
        for (int waited = 0; ddc_valid !== 1'b1 && waited < TIMEOUT_EDGES; waited++) @(negedge clk);
        if (ddc_valid !== 1'b1) fail("ddc_valid never rose");
        rst_n = 0;
        #1ps;
        if (ddc_valid !== 1'b0) fail("ddc_valid stayed high after rst_n fell");
        $display("xprop: rst_n pulsed at edge %0d with ddc_valid high", edge_count);
        repeat (4) @(negedge clk);
        rst_n = 1;
        repeat (40) @(negedge clk);

        // Pulse s_axi_aresetn while a read response waits
        @(negedge aclk);
        s_axi_arvalid = 1;
        s_axi_araddr = 12'h000;
        for (int waited = 0; s_axi_arready !== 1'b1 && waited < TIMEOUT_EDGES; waited++) @(posedge aclk);
        @(negedge aclk);
        park_master();
        for (int waited = 0; s_axi_rvalid !== 1'b1 && waited < TIMEOUT_EDGES; waited++) @(negedge aclk);
        if (s_axi_rvalid !== 1'b1) fail("s_axi_rvalid never rose for the held read");
        s_axi_aresetn = 0;
        #1ps;
        if (s_axi_rvalid !== 1'b0) fail("s_axi_rvalid stayed high after s_axi_aresetn fell");
        $display("xprop: s_axi_aresetn pulsed at edge %0d with s_axi_rvalid high", edge_count);
        repeat (4) @(negedge aclk);
        s_axi_aresetn = 1;
        repeat (10) @(negedge aclk);
        if (s_axi_rvalid !== 1'b0) fail("s_axi_rvalid came back after the AXI reset");

        // Run on to the end
        while (edge_count < RUN_EDGES) @(negedge clk);
        $display("xprop: %0d clk edges run, %0d samples taken in core reset", edge_count, reset_samples);

        for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
            if (unknown_events[bit_index] > 0) begin
                $display("xprop: %s unknown %0d times", watched_names[bit_index], unknown_events[bit_index]);
            end
        end
        if (reset_samples == 0) fail("no sample was taken in core reset");
        if (errors > 0) begin
            $fatal(1, "xprop: FAILED, %0d errors", errors);
        end
        $display("xprop: PASSED, %0d output bits known from edge %0d to %0d", $bits(watched), ARM_EDGE, edge_count);
        $finish;
    end

endmodule
