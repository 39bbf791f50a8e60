// Coefficient bank

module ical_coef_bank (
    input clock,
    input reset,
    input test_enable,
    input write_enable,
    input [5:0] write_index,
    input [15:0] write_data,
    input copy,
    input swap,
    output [191:0] offset_a,
    output [255:0] gain_a,
    output [47:0] skew_a,
    output [191:0] offset_b,
    output [255:0] gain_b,
    output [47:0] skew_b,
    output [7:0] lane_select,
    output active_set,
    output [15:0] generation,
    input [5:0] loop_index,
    output [15:0] loop_active,
    input [5:0] register_index,
    output [15:0] register_active,
    output [15:0] register_shadow
);

    localparam [15:0] UNITY_GAIN = 16'd16384;

    integer index_a;
    integer index_b;

    // Hold sets A and B
    reg [191:0] offset_a_value;
    reg [255:0] gain_a_value;
    reg [47:0] skew_a_value;
    reg [191:0] offset_b_value;
    reg [255:0] gain_b_value;
    reg [47:0] skew_b_value;

    // Toggle the select bit and its lane copies together. The copies are
    // separate flops that share the load of the lanes, so synthesis must keep them.
    reg swap_pending;
    reg select;
    reg [7:0] lane_select_copy;
    reg [15:0] generation_count;

    always @(posedge clock) begin
        if (reset) begin
            swap_pending <= 1'b0;
            select <= 1'b0;
            lane_select_copy <= 8'd0;
            generation_count <= 16'd0;
        end else begin
            swap_pending <= swap;
            if (swap_pending) begin
                select <= ~select;
                lane_select_copy <= ~lane_select_copy;
                generation_count <= generation_count + 16'd1;
            end
        end
    end

    assign active_set = select;
    assign lane_select = lane_select_copy;
    assign generation = generation_count;

    // Decode the shadow write. The target follows the select bit of this
    // cycle, also when a registered swap toggles it at the same edge.
    wire [63:0] write_hit = 64'd1 << write_index;

    wire copy_into_a = copy & select;
    wire copy_into_b = copy & ~select;
    wire write_into_a = write_enable & ~copy & select;
    wire write_into_b = write_enable & ~copy & ~select;

    // Gate each set's clock. The gate is also opened during reset, so the
    // synchronous reset reaches the set.
    wire clock_a;
    wire clock_b;

    ical_clock_gate u_gate_a (
        .clock(clock),
        .enable(reset | copy_into_a | write_into_a),
        .test_enable(test_enable),
        .gated_clock(clock_a)
    );

    ical_clock_gate u_gate_b (
        .clock(clock),
        .enable(reset | copy_into_b | write_into_b),
        .test_enable(test_enable),
        .gated_clock(clock_b)
    );

    // Load set A
    always @(posedge clock_a) begin
        if (reset) begin
            offset_a_value <= 192'd0;
            gain_a_value <= {16{UNITY_GAIN}};
            skew_a_value <= 48'd0;
        end else if (copy_into_a) begin
            offset_a_value <= offset_b_value;
            gain_a_value <= gain_b_value;
            skew_a_value <= skew_b_value;
        end else if (write_into_a) begin
            for (index_a = 0; index_a < 16; index_a = index_a + 1) begin
                if (write_hit[index_a])
                    offset_a_value[12 * index_a +: 12] <= write_data[11:0];
                if (write_hit[16 + index_a])
                    gain_a_value[16 * index_a +: 16] <= write_data;
            end
            for (index_a = 0; index_a < 4; index_a = index_a + 1) begin
                if (write_hit[32 + index_a])
                    skew_a_value[12 * index_a +: 12] <= write_data[11:0];
            end
        end
    end

    // Load set B
    always @(posedge clock_b) begin
        if (reset) begin
            offset_b_value <= 192'd0;
            gain_b_value <= {16{UNITY_GAIN}};
            skew_b_value <= 48'd0;
        end else if (copy_into_b) begin
            offset_b_value <= offset_a_value;
            gain_b_value <= gain_a_value;
            skew_b_value <= skew_a_value;
        end else if (write_into_b) begin
            for (index_b = 0; index_b < 16; index_b = index_b + 1) begin
                if (write_hit[index_b])
                    offset_b_value[12 * index_b +: 12] <= write_data[11:0];
                if (write_hit[16 + index_b])
                    gain_b_value[16 * index_b +: 16] <= write_data;
            end
            for (index_b = 0; index_b < 4; index_b = index_b + 1) begin
                if (write_hit[32 + index_b])
                    skew_b_value[12 * index_b +: 12] <= write_data[11:0];
            end
        end
    end

    assign offset_a = offset_a_value;
    assign gain_a = gain_a_value;
    assign skew_a = skew_a_value;
    assign offset_b = offset_b_value;
    assign gain_b = gain_b_value;
    assign skew_b = skew_b_value;

    // Read one entry of a set, offsets and skews sign-extended
    function [15:0] entry;
        input [191:0] offsets;
        input [255:0] gains;
        input [47:0] skews;
        input [5:0] index;
        reg [11:0] offset;
        reg [11:0] skew;
        begin
            offset = offsets[12 * index[3:0] +: 12];
            skew = skews[12 * index[1:0] +: 12];
            case (index[5:4])
                2'd0: entry = {{4{offset[11]}}, offset};
                2'd1: entry = gains[16 * index[3:0] +: 16];
                2'd2: entry = (index[3:2] == 2'd0) ? {{4{skew[11]}}, skew} : 16'd0;
                default: entry = 16'd0;
            endcase
        end
    endfunction

    // Choose the active and shadow entries
    wire [15:0] loop_a = entry(offset_a_value, gain_a_value, skew_a_value, loop_index);
    wire [15:0] loop_b = entry(offset_b_value, gain_b_value, skew_b_value, loop_index);
    wire [15:0] register_a = entry(offset_a_value, gain_a_value, skew_a_value, register_index);
    wire [15:0] register_b = entry(offset_b_value, gain_b_value, skew_b_value, register_index);

    assign loop_active = select ? loop_b : loop_a;
    assign register_active = select ? register_b : register_a;
    assign register_shadow = select ? register_a : register_b;

endmodule
