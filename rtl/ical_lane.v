// Interleave correction lane

module ical_lane #(
    parameter LANE = 0
) (
    input clock,
    input [11:0] sample_in,
    input [3:0] ph0_in,
    input set_select,
    input [191:0] offset_a,
    input [255:0] gain_a,
    input [47:0] skew_a,
    input [191:0] offset_b,
    input [255:0] gain_b,
    input [47:0] skew_b,
    output [32:0] y_gain,
    output [32:0] y_hold,
    output [32:0] y_prev,
    input [98:0] y_later,
    input [98:0] y_earlier,
    output [15:0] sample_out
);

    // A register's name ends in the number of the edge that loads it.
    localparam [31:0] LANE_NUMBER = LANE;
    localparam [3:0] LANE_PHASE = LANE_NUMBER[3:0];

    // Capture the sample and phase
    reg [11:0] sample_0;
    reg [3:0] ph0_0;

    always @(posedge clock) begin
        sample_0 <= sample_in;
        ph0_0 <= ph0_in;
    end

    // Look up the coefficients of this phase
    wire [3:0] phase = ph0_0 + LANE_PHASE;
    wire [1:0] track = phase[1:0];

    wire [11:0] offset_lookup = set_select ? offset_b[12 * phase +: 12] : offset_a[12 * phase +: 12];
    wire [15:0] gain_lookup = set_select ? gain_b[16 * phase +: 16] : gain_a[16 * phase +: 16];
    wire [11:0] skew_lookup = set_select ? skew_b[12 * track +: 12] : skew_a[12 * track +: 12];

    reg [11:0] sample_1;
    reg [11:0] offset_1;
    reg [15:0] gain_1;
    reg [11:0] skew_1;

    always @(posedge clock) begin
        sample_1 <= sample_0;
        offset_1 <= offset_lookup;
        gain_1 <= gain_lookup;
        skew_1 <= skew_lookup;
    end

    // Remove the offset
    wire [16:0] corrected = {sample_1[11], sample_1, 4'b0000} - {{5{offset_1[11]}}, offset_1};

    reg [16:0] corrected_2;
    reg [15:0] gain_2;
    reg [11:0] skew_2;

    always @(posedge clock) begin
        corrected_2 <= corrected;
        gain_2 <= gain_1;
        skew_2 <= skew_1;
    end

    // Form the gain partial products
    wire signed [24:0] corrected_wide = {{8{corrected_2[16]}}, corrected_2};
    wire signed [24:0] gain_low_wide = {17'd0, gain_2[7:0]};
    wire signed [24:0] gain_high_wide = {17'd0, gain_2[15:8]};
    wire signed [24:0] product_low = corrected_wide * gain_low_wide;
    wire signed [24:0] product_high = corrected_wide * gain_high_wide;

    reg [24:0] product_low_3;
    reg [24:0] product_high_3;
    reg [11:0] skew_3;

    always @(posedge clock) begin
        product_low_3 <= product_low;
        product_high_3 <= product_high;
        skew_3 <= skew_2;
    end

    // Add the partial products
    wire [32:0] gained = {{8{product_low_3[24]}}, product_low_3} + {product_high_3, 8'd0};

    reg [32:0] y_4;
    reg [11:0] skew_4;

    always @(posedge clock) begin
        y_4 <= gained;
        skew_4 <= skew_3;
    end

    assign y_gain = y_4;

    // Hold y while the next cycle's y arrives
    reg [32:0] y_5;
    reg [11:0] skew_5;

    always @(posedge clock) begin
        y_5 <= y_4;
        skew_5 <= skew_4;
    end

    assign y_hold = y_5;

    // Take the neighbour differences
    wire [33:0] difference_1 = {y_later[32], y_later[32:0]} - {y_earlier[32], y_earlier[32:0]};
    wire [33:0] difference_2 = {y_later[65], y_later[65:33]} - {y_earlier[65], y_earlier[65:33]};
    wire [33:0] difference_3 = {y_later[98], y_later[98:66]} - {y_earlier[98], y_earlier[98:66]};

    reg [33:0] difference_1_6;
    reg [33:0] difference_2_6;
    reg [33:0] difference_3_6;
    reg [32:0] y_6;
    reg [11:0] skew_6;

    always @(posedge clock) begin
        difference_1_6 <= difference_1;
        difference_2_6 <= difference_2;
        difference_3_6 <= difference_3;
        y_6 <= y_5;
        skew_6 <= skew_5;
    end

    assign y_prev = y_6;

    // Weight the differences by 96 = 128 - 32, -19 = -16 - 4 + 1 and 2
    wire [40:0] tap_1 = {{7{difference_1_6[33]}}, difference_1_6};
    wire [40:0] tap_2 = {{7{difference_2_6[33]}}, difference_2_6};
    wire [40:0] tap_3 = {{7{difference_3_6[33]}}, difference_3_6};
    wire [40:0] slope = (tap_1 << 7) - (tap_1 << 5) - (tap_2 << 4) - (tap_2 << 2) + tap_2 + (tap_3 << 1);

    reg [40:0] slope_7;
    reg [32:0] y_7;
    reg [11:0] skew_7;

    always @(posedge clock) begin
        slope_7 <= slope;
        y_7 <= y_6;
        skew_7 <= skew_6;
    end

    // Form the skew partial products, low digit unsigned and high digit signed
    wire signed [46:0] slope_wide = {{6{slope_7[40]}}, slope_7};
    wire signed [46:0] skew_low_wide = {41'd0, skew_7[5:0]};
    wire signed [46:0] skew_high_wide = {{41{skew_7[11]}}, skew_7[11:6]};
    wire signed [46:0] skew_product_low = slope_wide * skew_low_wide;
    wire signed [46:0] skew_product_high = slope_wide * skew_high_wide;

    reg [46:0] skew_product_low_8;
    reg [46:0] skew_product_high_8;
    reg [32:0] y_8;

    always @(posedge clock) begin
        skew_product_low_8 <= skew_product_low;
        skew_product_high_8 <= skew_product_high;
        y_8 <= y_7;
    end

    // Subtract the skew term at full precision
    wire [55:0] aligned = {y_8[32], y_8, 22'd0};
    wire [55:0] skew_low_aligned = {{9{skew_product_low_8[46]}}, skew_product_low_8};
    wire [55:0] skew_high_aligned = {{3{skew_product_high_8[46]}}, skew_product_high_8, 6'd0};
    wire [55:0] full = aligned - skew_low_aligned - skew_high_aligned;

    reg [55:0] full_9;

    always @(posedge clock) begin
        full_9 <= full;
    end

    // Round half to even
    wire round_up = full_9[35] & (full_9[36] | (|full_9[34:0]));
    wire [20:0] rounded = {full_9[55], full_9[55:36]} + {20'd0, round_up};

    reg [20:0] rounded_10;

    always @(posedge clock) begin
        rounded_10 <= rounded;
    end

    // Saturate to 16 bits
    wire in_range = (rounded_10[20:15] == {6{rounded_10[15]}});
    wire [15:0] limited = in_range ? rounded_10[15:0] : {rounded_10[20], {15{~rounded_10[20]}}};

    reg [15:0] sample_11;

    always @(posedge clock) begin
        sample_11 <= limited;
    end

    assign sample_out = sample_11;

endmodule
