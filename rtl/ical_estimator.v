// Statistics estimator

module ical_estimator #(
    parameter EST_SLOTS = 4
) (
    input clock,
    input reset,
    input test_enable,
    input [127:0] tap_data,
    input tap_valid,
    input [3:0] tap_ph0,
    output block_end,
    output block_good,
    output rotation_end,
    output [EST_SLOTS*8-1:0] block_phase,
    output [EST_SLOTS*80-1:0] block_s1,
    output [EST_SLOTS*80-1:0] block_s2,
    output [EST_SLOTS*80-1:0] block_r
);

    localparam [31:0] SLOT_COUNT = EST_SLOTS;
    localparam [2:0] SLOT_STEP = SLOT_COUNT[2:0];

    // The tap bus shows input cycle n after edge n+11, and the second tap
    // register holds it after edge n+13. The position counter names the cycle
    // in that register, so it leaves reset at -14 (mod 256).
    localparam [7:0] POSITION_RESET = 8'd242;

    // Tap registers
    reg [127:0] tap_data_1;
    reg [127:0] tap_data_2;
    reg [3:0] tap_ph0_1;
    reg [3:0] tap_ph0_2;
    reg tap_valid_1;
    reg tap_valid_2;

    always @(posedge clock) begin
        tap_data_1 <= tap_data;
        tap_data_2 <= tap_data_1;
        tap_ph0_1 <= tap_ph0;
        tap_ph0_2 <= tap_ph0_1;
    end

    always @(posedge clock) begin
        if (reset) begin
            tap_valid_1 <= 1'b0;
            tap_valid_2 <= 1'b0;
        end else begin
            tap_valid_1 <= tap_valid;
            tap_valid_2 <= tap_valid_1;
        end
    end

    // Position in the rotation
    reg [7:0] position;
    reg live;

    always @(posedge clock) begin
        if (reset) begin
            position <= POSITION_RESET;
            live <= 1'b0;
        end else begin
            position <= position + 8'd1;
            if (position == 8'd255)
                live <= 1'b1;
        end
    end

    wire [2:0] block_index = position[7:5];
    wire block_first = position[4:0] == 5'd0;

    // Block rule
    reg previous_valid;
    reg [3:0] previous_ph0;
    reg run_ok;
    reg block_live;

    wire cycle_valid = tap_valid_2 & live;
    wire step_ok = cycle_valid & previous_valid & (tap_ph0_2 == previous_ph0 + 4'd8);

    always @(posedge clock) begin
        if (reset) begin
            previous_valid <= 1'b0;
            previous_ph0 <= 4'd0;
        end else begin
            previous_valid <= cycle_valid;
            previous_ph0 <= tap_ph0_2;
        end
    end

    // Check the 34 cycles of a block as its steps arrive. The first step of
    // a block also closes the check of the block before it.
    always @(posedge clock) begin
        if (reset) begin
            run_ok <= 1'b0;
            block_live <= 1'b0;
        end else if (block_first) begin
            run_ok <= step_ok;
            block_live <= live;
        end else begin
            run_ok <= run_ok & step_ok;
        end
    end

    wire decided = block_first & block_live;
    wire decided_good = run_ok & step_ok;
    wire decided_rotation = block_index == 3'd0;

    // Lane selection
    wire [15:0] lane_sample [0:7];
    wire [15:0] lane_following [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : lanes
            assign lane_sample[s] = tap_data_2[16*s+15:16*s];
            if (s < 7) begin : neighbour
                assign lane_following[s] = tap_data_2[16*s+31:16*s+16];
            end else begin : next_cycle
                assign lane_following[s] = tap_data_1[15:0];
            end
        end
    endgenerate

    // Select stage control
    reg select_parity;
    reg select_restart;
    reg select_first;
    reg select_end;
    reg select_good;
    reg select_rotation;
    reg [3:0] select_ph0;
    reg [2:0] select_block;

    always @(posedge clock) begin
        if (reset) begin
            select_parity <= 1'b0;
            select_restart <= 1'b0;
            select_first <= 1'b0;
            select_end <= 1'b0;
            select_good <= 1'b0;
            select_rotation <= 1'b0;
            select_ph0 <= 4'd0;
            select_block <= 3'd0;
        end else begin
            select_parity <= position[0];
            select_restart <= position[4:1] == 4'd0;
            select_first <= block_first;
            select_end <= decided;
            select_good <= decided_good;
            select_rotation <= decided_rotation;
            select_ph0 <= tap_ph0_2;
            select_block <= block_index;
        end
    end

    // Partial product stage control
    reg partial_parity;
    reg partial_restart;
    reg partial_first;
    reg partial_end;
    reg partial_good;
    reg partial_rotation;
    reg [3:0] partial_ph0;
    reg [2:0] partial_block;

    always @(posedge clock) begin
        if (reset) begin
            partial_parity <= 1'b0;
            partial_restart <= 1'b0;
            partial_first <= 1'b0;
            partial_end <= 1'b0;
            partial_good <= 1'b0;
            partial_rotation <= 1'b0;
            partial_ph0 <= 4'd0;
            partial_block <= 3'd0;
        end else begin
            partial_parity <= select_parity;
            partial_restart <= select_restart;
            partial_first <= select_first;
            partial_end <= select_end;
            partial_good <= select_good;
            partial_rotation <= select_rotation;
            partial_ph0 <= select_ph0;
            partial_block <= select_block;
        end
    end

    // Product stage control
    reg product_parity;
    reg product_first;
    reg product_end;
    reg product_good;
    reg product_rotation;
    reg [3:0] product_ph0;
    reg [2:0] product_block;

    always @(posedge clock) begin
        if (reset) begin
            product_parity <= 1'b0;
            product_first <= 1'b0;
            product_end <= 1'b0;
            product_good <= 1'b0;
            product_rotation <= 1'b0;
            product_ph0 <= 4'd0;
            product_block <= 3'd0;
        end else begin
            product_parity <= partial_parity;
            product_first <= partial_first;
            product_end <= partial_end;
            product_good <= partial_good;
            product_rotation <= partial_rotation;
            product_ph0 <= partial_ph0;
            product_block <= partial_block;
        end
    end

    // Block being accumulated
    reg [3:0] accumulate_ph0;
    reg [2:0] accumulate_block;

    always @(posedge clock) begin
        if (reset) begin
            accumulate_ph0 <= 4'd0;
            accumulate_block <= 3'd0;
        end else if (product_first) begin
            accumulate_ph0 <= product_ph0;
            accumulate_block <= product_block;
        end
    end

    // Block result
    reg end_out;
    reg good_out;
    reg rotation_out;

    always @(posedge clock) begin
        if (reset) begin
            end_out <= 1'b0;
            good_out <= 1'b0;
            rotation_out <= 1'b0;
        end else begin
            end_out <= product_end;
            good_out <= product_end & product_good;
            rotation_out <= product_end & product_rotation;
        end
    end

    assign block_end = end_out;
    assign block_good = good_out;
    assign rotation_end = rotation_out;

    // Clock gates
    // Each parity's accumulators take every other cycle, and the snapshot
    // takes one cycle per block.
    wire even_clock;
    wire odd_clock;
    wire snapshot_clock;

    ical_clock_gate u_gate_even (
        .clock(clock),
        .enable(~product_parity),
        .test_enable(test_enable),
        .gated_clock(even_clock)
    );

    ical_clock_gate u_gate_odd (
        .clock(clock),
        .enable(product_parity),
        .test_enable(test_enable),
        .gated_clock(odd_clock)
    );

    ical_clock_gate u_gate_snapshot (
        .clock(clock),
        .enable(product_end),
        .test_enable(test_enable),
        .gated_clock(snapshot_clock)
    );

    genvar j;
    generate
        for (j = 0; j < EST_SLOTS; j = j + 1) begin : slots
            localparam [31:0] SLOT_NUMBER = j;
            localparam [2:0] SLOT = SLOT_NUMBER[2:0];

            // Pick the lane of this slot
            wire [2:0] lane = block_index * SLOT_STEP + SLOT;

            reg [15:0] select_sample;
            reg [15:0] select_following;

            always @(posedge clock) begin
                select_sample <= lane_sample[lane];
                select_following <= lane_following[lane];
            end

            // Multiply by the low and high bytes
            reg [15:0] partial_sample;
            reg [24:0] square_low;
            reg [23:0] square_high;
            reg [24:0] cross_low;
            reg [23:0] cross_high;

            always @(posedge clock) begin
                partial_sample <= select_sample;
                square_low <= $signed(select_sample) * $signed({1'b0, select_sample[7:0]});
                square_high <= $signed(select_sample) * $signed(select_sample[15:8]);
                cross_low <= $signed(select_sample) * $signed({1'b0, select_following[7:0]});
                cross_high <= $signed(select_sample) * $signed(select_following[15:8]);
            end

            // Add the partial products
            reg [15:0] product_sample;
            reg [31:0] product_square;
            reg [31:0] product_cross;

            // Copy the restart flag per slot to keep its load small
            reg restart;

            always @(posedge clock) begin
                if (reset)
                    restart <= 1'b0;
                else
                    restart <= partial_restart;
            end

            always @(posedge clock) begin
                product_sample <= partial_sample;
                product_square <= {square_high, 8'd0} + {{7{square_low[24]}}, square_low};
                product_cross <= {cross_high, 8'd0} + {{7{cross_low[24]}}, cross_low};
            end

            wire [39:0] add_s1 = {{24{product_sample[15]}}, product_sample};
            wire [39:0] add_s2 = {8'd0, product_square};
            wire [39:0] add_r = {{8{product_cross[31]}}, product_cross};

            // Accumulate
            reg [39:0] even_s1;
            reg [39:0] even_s2;
            reg [39:0] even_r;
            reg [39:0] odd_s1;
            reg [39:0] odd_s2;
            reg [39:0] odd_r;

            always @(posedge even_clock) begin
                if (restart) begin
                    even_s1 <= add_s1;
                    even_s2 <= add_s2;
                    even_r <= add_r;
                end else begin
                    even_s1 <= even_s1 + add_s1;
                    even_s2 <= even_s2 + add_s2;
                    even_r <= even_r + add_r;
                end
            end

            always @(posedge odd_clock) begin
                if (restart) begin
                    odd_s1 <= add_s1;
                    odd_s2 <= add_s2;
                    odd_r <= add_r;
                end else begin
                    odd_s1 <= odd_s1 + add_s1;
                    odd_s2 <= odd_s2 + add_s2;
                    odd_r <= odd_r + add_r;
                end
            end

            // Snapshot
            wire [2:0] held_lane = accumulate_block * SLOT_STEP + SLOT;
            wire [3:0] even_phase = accumulate_ph0 + {1'b0, held_lane};

            reg [3:0] snapshot_even_phase;
            reg [3:0] snapshot_odd_phase;
            reg [39:0] snapshot_even_s1;
            reg [39:0] snapshot_even_s2;
            reg [39:0] snapshot_even_r;
            reg [39:0] snapshot_odd_s1;
            reg [39:0] snapshot_odd_s2;
            reg [39:0] snapshot_odd_r;

            always @(posedge snapshot_clock) begin
                snapshot_even_phase <= even_phase;
                snapshot_odd_phase <= even_phase + 4'd8;
                snapshot_even_s1 <= even_s1;
                snapshot_even_s2 <= even_s2;
                snapshot_even_r <= even_r;
                snapshot_odd_s1 <= odd_s1;
                snapshot_odd_s2 <= odd_s2;
                snapshot_odd_r <= odd_r;
            end

            assign block_phase[8*j+3:8*j] = snapshot_even_phase;
            assign block_phase[8*j+7:8*j+4] = snapshot_odd_phase;
            assign block_s1[80*j+39:80*j] = snapshot_even_s1;
            assign block_s1[80*j+79:80*j+40] = snapshot_odd_s1;
            assign block_s2[80*j+39:80*j] = snapshot_even_s2;
            assign block_s2[80*j+79:80*j+40] = snapshot_odd_s2;
            assign block_r[80*j+39:80*j] = snapshot_even_r;
            assign block_r[80*j+79:80*j+40] = snapshot_odd_r;
        end
    endgenerate

endmodule
