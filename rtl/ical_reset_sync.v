// Reset synchronizer

module ical_reset_sync (
    input  clock,
    input  reset_n_in,
    output reset_out
);

    reg stage1;
    reg stage2;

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

    assign reset_out = ~stage2;

endmodule
