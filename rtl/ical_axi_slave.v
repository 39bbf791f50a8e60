// AXI4-Lite slave

module ical_axi_slave (
    input         aclk,
    input         reset_immediate,
    input         reset,
    input         core_reset,

    input         s_axi_awvalid,
    output        s_axi_awready,
    // verilator lint_off UNUSEDSIGNAL
    input  [11:0] s_axi_awaddr,
    // verilator lint_on UNUSEDSIGNAL
    input         s_axi_wvalid,
    output        s_axi_wready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    output        s_axi_bvalid,
    input         s_axi_bready,
    output [1:0]  s_axi_bresp,
    input         s_axi_arvalid,
    output        s_axi_arready,
    // verilator lint_off UNUSEDSIGNAL
    input  [11:0] s_axi_araddr,
    // verilator lint_on UNUSEDSIGNAL
    output        s_axi_rvalid,
    input         s_axi_rready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,

    output        request_toggle,
    output        request_write,
    output [9:0]  request_address,
    output [31:0] request_data,
    output [3:0]  request_strobe,
    input         acknowledge_toggle,
    input  [31:0] response_data,
    input         response_error
);

    localparam IDLE           = 3'd0;
    localparam WRITE_ACCEPT   = 3'd1;
    localparam READ_ACCEPT    = 3'd2;
    localparam WAIT           = 3'd3;
    localparam WRITE_RESPONSE = 3'd4;
    localparam READ_RESPONSE  = 3'd5;

    reg [2:0]  state;
    reg        write_ready;
    reg        read_ready;
    reg        write_response_valid;
    reg        read_response_valid;
    reg        response_slverr;
    reg [31:0] read_data;

    reg        toggle;
    reg        access_write;
    reg [9:0]  access_address;
    reg [31:0] access_data;
    reg [3:0]  access_strobe;
    reg        acknowledge_seen;

    wire answer = acknowledge_toggle ^ acknowledge_seen;

    // Stretch the core reset over a second aclk edge
    // The core reset is synchronous to clk and may last two clk cycles, so
    // the slave could see it on one aclk edge alone, before the core's
    // toggle has taken its reset value.
    reg core_reset_seen;

    always @(posedge aclk) begin
        core_reset_seen <= core_reset;
    end

    wire core_in_reset = core_reset | core_reset_seen;

    // Track the answer toggle
    // The copy is taken every cycle, also in either reset, and an answer is
    // only taken in WAIT, so a toggle moved by a core reset can never
    // complete a later access.
    always @(posedge aclk) begin
        acknowledge_seen <= acknowledge_toggle;
    end

    // Sequence one access at a time
    always @(posedge aclk) begin
        if (reset) begin
            state <= IDLE;
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            write_response_valid <= 1'b0;
            read_response_valid <= 1'b0;
            response_slverr <= 1'b0;
            read_data <= 32'd0;
            toggle <= 1'b0;
            access_write <= 1'b0;
            access_address <= 10'd0;
            access_data <= 32'd0;
            access_strobe <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (!core_in_reset && s_axi_awvalid && s_axi_wvalid) begin
                        write_ready <= 1'b1;
                        state <= WRITE_ACCEPT;
                    end else if (!core_in_reset && s_axi_arvalid) begin
                        read_ready <= 1'b1;
                        state <= READ_ACCEPT;
                    end
                end

                // A core reset that asserts while a ready register is high
                // still lets the handshake complete, and the access then
                // ends with SLVERR. Gating the ready outputs with the core
                // reset would leave a clk to output path of half an aclk
                // period.
                WRITE_ACCEPT: begin
                    write_ready <= 1'b0;
                    if (core_in_reset) begin
                        response_slverr <= 1'b1;
                        write_response_valid <= 1'b1;
                        state <= WRITE_RESPONSE;
                    end else begin
                        access_write <= 1'b1;
                        access_address <= s_axi_awaddr[11:2];
                        access_data <= s_axi_wdata;
                        access_strobe <= s_axi_wstrb;
                        toggle <= ~toggle;
                        state <= WAIT;
                    end
                end

                READ_ACCEPT: begin
                    read_ready <= 1'b0;
                    if (core_in_reset) begin
                        response_slverr <= 1'b1;
                        read_data <= 32'd0;
                        read_response_valid <= 1'b1;
                        state <= READ_RESPONSE;
                    end else begin
                        access_write <= 1'b0;
                        access_address <= s_axi_araddr[11:2];
                        access_data <= 32'd0;
                        access_strobe <= 4'd0;
                        toggle <= ~toggle;
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (core_in_reset || answer) begin
                        response_slverr <= core_in_reset | response_error;
                        if (access_write) begin
                            write_response_valid <= 1'b1;
                            state <= WRITE_RESPONSE;
                        end else begin
                            read_data <= core_in_reset ? 32'd0 : response_data;
                            read_response_valid <= 1'b1;
                            state <= READ_RESPONSE;
                        end
                    end
                end

                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        write_response_valid <= 1'b0;
                        state <= IDLE;
                    end
                end

                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        read_response_valid <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Drive the AXI outputs
    // The valid outputs drop as soon as s_axi_aresetn falls, ahead of the
    // synchronous reset of their registers. The ready outputs follow the
    // synchronous AXI reset alone, so the master never sees a handshake
    // that the state register missed.
    assign s_axi_awready = write_ready & ~reset;
    assign s_axi_wready = write_ready & ~reset;
    assign s_axi_arready = read_ready & ~reset;
    assign s_axi_bvalid = write_response_valid & ~reset_immediate;
    assign s_axi_rvalid = read_response_valid & ~reset_immediate;
    assign s_axi_bresp = {response_slverr, 1'b0};
    assign s_axi_rresp = {response_slverr, 1'b0};
    assign s_axi_rdata = read_data;

    // Drive the core request
    assign request_toggle = toggle;
    assign request_write = access_write;
    assign request_address = access_address;
    assign request_data = access_data;
    assign request_strobe = access_strobe;

endmodule
