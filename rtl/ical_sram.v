// Statistics SRAM

module ical_sram (
    input clock,
    input test_enable,
    input access,
    input write,
    input [7:0] address,
    input [63:0] write_data,
    output [63:0] read_data
);

    wire sram_clock;

    ical_clock_gate u_gate (
        .clock(clock),
        .enable(access),
        .test_enable(test_enable),
        .gated_clock(sram_clock)
    );

    fakeram_256x64 u_ram (
        .rd_out(read_data),
        .addr_in(address),
        .we_in(write),
        .wd_in(write_data),
        .clk(sram_clock),
        .ce_in(access)
    );

endmodule
