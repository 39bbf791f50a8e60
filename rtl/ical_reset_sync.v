// Reset synchronizer

module ical_reset_sync (
    input  clock,
    input  reset_n_in,
    output reset_immediate,
    output reset_out
);

    reg stage1;
    reg stage2;
    reg hold1;
    reg hold2;

    // Assert at once, release on the second rising edge
    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Retime the assertion as well
    // The synchronizer asserts at an arbitrary time, so only these plain
    // flops may feed synchronous resets and the other clock domain.
    always @(posedge clock) begin
        hold1 <= stage2;
        hold2 <= hold1;
    end

    assign reset_immediate = ~stage2;
    assign reset_out = ~hold2;

endmodule
