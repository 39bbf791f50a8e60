// Statistics SRAM model

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input [7:0] addr_in,
    input we_in,
    input [63:0] wd_in,
    input clk,
    input ce_in
);

    reg [63:0] mem [0:255];

    // Fill every word with a non-zero pattern so that stale contents show up
    integer index;

    initial begin
        for (index = 0; index < 256; index = index + 1)
            mem[index] = {32'hC3A5_5A3C ^ index, 32'h0F1E_2D4B + index};
        rd_out = 64'hDEAD_BEEF_DEAD_BEEF;
    end

    // Write replaces the word, read returns it after the edge
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
