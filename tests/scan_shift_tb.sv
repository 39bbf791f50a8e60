// Scan shift flush
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 750;
    localparam int MARGIN = 64;
    localparam int EDGES = MAX_LENGTH + MARGIN;

    // Ports of the netlist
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

    // Shift clocks at 200 MHz, aclk edges on clk edges
    always #2.5 clk = ~clk;
    always #2.5 aclk = ~aclk;

    // Chain list
    int length [CHAINS];
    int parity [CHAINS];
    int listed [CHAINS];
    string clock_name [CHAINS];

    // Pattern and what came out
    logic pattern [CHAINS][EDGES];
    logic observed [CHAINS][EDGES + 1];

    int errors = 0;

    task automatic fail(input string message);
        $display("scan: FAIL %s", message);
        errors++;
    endtask

    // Read the chain list
    task automatic read_chains(input string path);
        int file;
        string line;
        int chain;
        int current = -1;
        int chain_length;
        int chain_parity;
        string clock_text;
        string in_port;
        string out_port;

        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot open chain list %s", path);
        end
        foreach (length[index]) begin
            length[index] = -1;
            listed[index] = 0;
        end
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
                continue;
            end
            if ($sscanf(line, "chain %d %s %d %d %s %s", chain, clock_text, chain_length, chain_parity, in_port, out_port) == 6) begin
                if (chain < 0 || chain >= CHAINS) begin
                    $fatal(1, "scan: chain %0d out of range in %s", chain, path);
                end
                if (length[chain] >= 0) begin
                    $fatal(1, "scan: chain %0d listed twice in %s", chain, path);
                end
                clock_name[chain] = clock_text;
                length[chain] = chain_length;
                parity[chain] = chain_parity;
                current = chain;
            end else if (line[0] == " ") begin
                if (current < 0) begin
                    $fatal(1, "scan: flop before any chain in %s", path);
                end
                listed[current]++;
            end else begin
                current = -1;
            end
        end
        $fclose(file);

        foreach (length[index]) begin
            if (length[index] < 0) begin
                fail($sformatf("chain %0d is missing from the chain list", index));
            end else if (listed[index] != length[index]) begin
                fail($sformatf("chain %0d gives length %0d but lists %0d flops", index, length[index], listed[index]));
            end else if (length[index] < 1 || length[index] > MAX_LENGTH) begin
                fail($sformatf("chain %0d length %0d outside 1 to %0d", index, length[index], MAX_LENGTH));
            end else if (parity[index] != length[index] % 2) begin
                fail($sformatf("chain %0d parity %0d does not follow its length %0d", index, parity[index], length[index]));
            end
        end
    endtask

    // Find the delay and inversion that the observed data follow
    function automatic string diagnose(input int chain);
        for (int delay = 1; delay <= EDGES; delay++) begin
            for (int invert = 0; invert < 2; invert++) begin
                bit matched = 1;
                int compared = 0;
                for (int edge_count = delay; edge_count <= EDGES && matched; edge_count++) begin
                    if ($isunknown(observed[chain][edge_count])) continue;
                    compared++;
                    if (observed[chain][edge_count] !== (pattern[chain][edge_count - delay] ^ invert[0])) begin
                        matched = 0;
                    end
                end
                if (matched && compared >= MARGIN) begin
                    return $sformatf("the data follow a length of %0d with parity %0d", delay, invert);
                end
            end
        end
        return "the data follow no single length";
    endfunction

    string chain_file;
    int seed;
    logic [31:0] state;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "scan: give the chain list with +chains=FILE");
        end
        read_chains(chain_file);
        if (errors > 0) begin
            $fatal(1, "scan: FAILED, %0d errors in the chain list %s", errors, chain_file);
        end
        foreach (length[index]) begin
            $display("scan: chain %0d on %s, %0d flops, parity %0d", index, clock_name[index], length[index], parity[index]);
        end

        // Draw a pseudo-random pattern for each chain
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        foreach (pattern[chain]) begin
            state = 32'hACE1_0000 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h0101_0101);
            if (state == 0) state = 1;
            for (int index = 0; index < EDGES; index++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][index] = state[0];
            end
        end

        // Hold both resets and the functional inputs still
        rst_n = 0;
        s_axi_aresetn = 0;
        adc_data = '0;
        adc_ph0 = '0;
        adc_valid = 0;
        s_axi_awvalid = 0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 0;
        s_axi_arvalid = 0;
        s_axi_araddr = '0;
        s_axi_rready = 0;

        // Shift from the unknown start
        scan_en = 1;
        foreach (scan_in[chain]) scan_in[chain] = pattern[chain][0];
        $display("scan: shifting %0d edges into %0d chains", EDGES, CHAINS);
        for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
            @(negedge clk);
            foreach (scan_in[chain]) begin
                observed[chain][edge_count] = scan_out[chain];
                if (edge_count < EDGES) scan_in[chain] = pattern[chain][edge_count];
            end
            if (edge_count % 200 == 0) begin
                $display("scan: %0d edges shifted", edge_count);
            end
        end

        // Compare each chain with its pattern
        for (int chain = 0; chain < CHAINS; chain++) begin
            int early;
            int unknown;
            int wrong;
            early = 0;
            unknown = 0;
            wrong = 0;
            for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
                logic expected;
                if (edge_count < length[chain]) begin
                    if (!$isunknown(observed[chain][edge_count])) early++;
                    continue;
                end
                expected = pattern[chain][edge_count - length[chain]] ^ parity[chain][0];
                if ($isunknown(observed[chain][edge_count])) begin
                    unknown++;
                end else if (observed[chain][edge_count] !== expected) begin
                    wrong++;
                end
            end
            if (early + unknown + wrong == 0) begin
                $display("scan: chain %0d flushed, %0d bits out after %0d edges", chain, EDGES - length[chain] + 1, length[chain]);
            end else begin
                fail($sformatf("chain %0d (length %0d, parity %0d): %0d known bits before the length, %0d unknown and %0d wrong after it; %s",
                               chain, length[chain], parity[chain], early, unknown, wrong, diagnose(chain)));
            end
        end

        // Leave shift mode, where every scan_out must be 0
        scan_en = 0;
        #1;
        if (scan_out !== '0) begin
            fail($sformatf("scan_out is %b with scan_en at 0", scan_out));
        end

        if (errors > 0) begin
            $fatal(1, "scan: FAILED, %0d errors", errors);
        end
        $display("scan: PASSED, %0d chains flushed", CHAINS);
        $finish;
    end

endmodule
