// Sign-LMS loop controller

module ical_loop (
    input         clock,
    input         reset,
    input         test_enable,

    input         epoch_closed,
    input  [3:0]  closed_epoch,
    input         freeze_inner,
    input         freeze_outer,
    input         skew_negative,
    input  [3:0]  inner_epochs,
    input  [3:0]  outer_epochs,
    input  [7:0]  step_offset,
    input  [7:0]  step_gain,
    input  [7:0]  step_skew,
    input  [31:0] deadband_offset,
    input  [31:0] deadband_gain,
    input  [31:0] deadband_skew,
    input  [15:0] generation,

    output        stat_read,
    output [3:0]  stat_epoch,
    output [3:0]  stat_phase,
    output [1:0]  stat_stat,
    input         stat_ready,
    input  [63:0] stat_data,

    output [5:0]  active_index,
    input  [15:0] active_value,
    output        shadow_write,
    output [5:0]  shadow_index,
    output [15:0] shadow_data,
    output        swap,

    output        busy,
    output        outer_phase
);

    localparam [4:0] IDLE           = 5'd0;
    localparam [4:0] REFERENCE_TAKE = 5'd1;
    localparam [4:0] S1_TAKE        = 5'd2;
    localparam [4:0] S2_TAKE        = 5'd3;
    localparam [4:0] RECORD_TAKE    = 5'd4;
    localparam [4:0] R_TAKE         = 5'd5;
    localparam [4:0] SKEW_METRIC    = 5'd6;
    localparam [4:0] ABOVE          = 5'd7;
    localparam [4:0] BELOW          = 5'd8;
    localparam [4:0] UPDATE         = 5'd9;
    localparam [4:0] COPY_LOAD      = 5'd10;
    localparam [4:0] COPY_WRITE     = 5'd11;
    localparam [4:0] DRAIN          = 5'd12;
    localparam [4:0] SWAP           = 5'd13;
    localparam [4:0] FINISH         = 5'd14;
    localparam [4:0] SKEW_TOTAL     = 5'd15;
    localparam [4:0] SKEW_SPAN      = 5'd16;

    localparam [1:0] KIND_OFFSET = 2'd0;
    localparam [1:0] KIND_GAIN   = 2'd1;
    localparam [1:0] KIND_SKEW   = 2'd2;

    localparam [1:0] STAT_S1     = 2'd0;
    localparam [1:0] STAT_S2     = 2'd1;
    localparam [1:0] STAT_R      = 2'd2;
    localparam [1:0] STAT_RECORD = 2'd3;

    reg [4:0]  state;
    reg        outer;
    reg [3:0]  inner_count;
    reg [3:0]  clean_count;

    reg [3:0]  run_epoch;
    reg        run_outer;
    reg        run_freeze_inner;
    reg        run_freeze_outer;
    reg        run_negative;
    reg        run_step;
    reg        run_clean;
    reg        run_even;
    reg [31:0] first_count;

    reg [15:0] generation_seen;
    reg        swapped;

    reg [3:0]  position;
    reg [1:0]  kind;
    reg [5:0]  entry;
    reg [5:0]  copy_last;

    reg [63:0] metric;
    reg [63:0] sum0;
    reg [63:0] sum1;
    reg [63:0] sum2;
    reg [63:0] sum3;
    reg [63:0] total;
    reg        move_up;
    reg        move_down;
    reg [15:0] active_latched;

    reg        write_pending;
    reg [5:0]  write_entry;
    reg [15:0] write_value;
    reg [15:0] write_reference;
    reg        changed;

    // Read unit state
    reg        fetch_active;
    reg        fetch_outer;
    reg [5:0]  fetch_count;
    reg        buffer_valid;
    reg [63:0] buffer;

    wire both_frozen = freeze_inner & freeze_outer;
    wire start = (state == IDLE) && epoch_closed && !both_frozen;
    wire rest = (state == IDLE) && epoch_closed && both_frozen;
    wire generation_moved = generation != generation_seen;

    wire taking = (state == REFERENCE_TAKE) || (state == S1_TAKE) || (state == S2_TAKE) ||
                  (state == RECORD_TAKE) || (state == R_TAKE);
    wire consume = taking && buffer_valid;

    // Walk the words of a run in the order they are used
    // Both: the records of phases 0 to 15.
    // Inner: then S2 of phase 0, then S1 and S2 of each phase.
    // Outer: then R of phases 0 to 15.
    reg  [3:0] fetch_phase;
    reg  [1:0] fetch_stat;

    always @(*) begin
        if (fetch_count < 6'd16) begin
            fetch_phase = fetch_count[3:0];
            fetch_stat = STAT_RECORD;
        end else if (fetch_outer || fetch_count < 6'd32) begin
            fetch_phase = fetch_count[3:0];
            fetch_stat = fetch_outer ? STAT_R : STAT_S2;
        end else begin
            fetch_phase = fetch_count[4:1];
            fetch_stat = fetch_count[0] ? STAT_S2 : STAT_S1;
        end
    end

    wire fetch_done = fetch_outer ? (fetch_count == 6'd31) : (fetch_count == 6'd63);

    // Gate the sequencer and the read unit
    // The sequencer's gate also opens for a swap in the outer phase, because
    // the sums are cleared then even while the loop idles. It opens for a
    // pending shadow write too, which after reset only comes outside the idle
    // state, so that the enable covers the change flag from any state.
    wire sequence_clock;
    wire fetch_clock;

    ical_clock_gate u_gate_sequence (
        .clock(clock),
        .enable(reset | (state != IDLE) | epoch_closed | (generation_moved & outer) | write_pending),
        .test_enable(test_enable),
        .gated_clock(sequence_clock)
    );

    ical_clock_gate u_gate_fetch (
        .clock(clock),
        .enable(reset | epoch_closed | fetch_active | buffer_valid),
        .test_enable(test_enable),
        .gated_clock(fetch_clock)
    );

    // Keep one word ahead of the sequencer
    // A read may be issued in the cycle its predecessor is consumed, since the
    // answer cannot arrive before the next edge.
    always @(posedge fetch_clock) begin
        if (reset) begin
            fetch_active <= 1'b0;
            fetch_outer <= 1'b0;
            fetch_count <= 6'd0;
            buffer_valid <= 1'b0;
            buffer <= 64'd0;
        end else if (start) begin
            fetch_active <= 1'b1;
            fetch_outer <= outer;
            fetch_count <= 6'd0;
            buffer_valid <= 1'b0;
        end else if (state == FINISH) begin
            fetch_active <= 1'b0;
            buffer_valid <= 1'b0;
        end else if (fetch_active && stat_ready) begin
            buffer <= stat_data;
            buffer_valid <= 1'b1;
            fetch_count <= (!fetch_outer && fetch_count == 6'd16) ? 6'd32 : fetch_count + 6'd1;
            if (fetch_done) begin
                fetch_active <= 1'b0;
            end
        end else if (consume) begin
            buffer_valid <= 1'b0;
        end
    end

    // Pick the track-and-hold sums
    reg [63:0] sum_here;
    reg [63:0] sum_before;

    always @(*) begin
        case (position[1:0])
            2'd0:    sum_here = sum0;
            2'd1:    sum_here = sum1;
            2'd2:    sum_here = sum2;
            default: sum_here = sum3;
        endcase
        case (position[1:0])
            2'd1:    sum_before = sum0;
            2'd2:    sum_before = sum1;
            2'd3:    sum_before = sum2;
            default: sum_before = sum3;
        endcase
    end

    // Select the threshold and step of the running loop
    reg [63:0] threshold;
    reg [7:0]  step;

    always @(*) begin
        case (kind)
            KIND_OFFSET: begin
                threshold = {32'd0, deadband_offset};
                step = step_offset;
            end
            KIND_GAIN: begin
                threshold = {16'd0, deadband_gain, 16'd0};
                step = step_gain;
            end
            default: begin
                threshold = {16'd0, deadband_skew, 16'd0};
                step = step_skew;
            end
        endcase
    end

    // Check each record against the current generation and the first count
    wire record_clean = run_clean & (buffer[47:32] == generation);
    wire record_even = run_even & ((position == 4'd0) | (buffer[31:0] == first_count));

    // Hold the gains in an uneven epoch
    wire loop_allowed = (kind != KIND_GAIN) | run_even;

    wire increase = (kind == KIND_GAIN || (kind == KIND_SKEW && run_negative)) ? move_down : move_up;
    wire moves = move_up | move_down;
    wire [63:0] active_extended = {{48{kind != KIND_GAIN && active_latched[15]}}, active_latched};

    // Shared adder
    reg [63:0] operand_a;
    reg [63:0] operand_b;
    reg        invert_b;
    reg        carry_in;

    always @(*) begin
        operand_a = metric;
        operand_b = threshold;
        invert_b = 1'b0;
        carry_in = 1'b0;
        case (state)
            R_TAKE: begin
                operand_a = sum_here;
                operand_b = buffer;
            end
            S2_TAKE: begin
                operand_a = buffer;
                operand_b = sum0;
                invert_b = 1'b1;
                carry_in = 1'b1;
            end
            SKEW_TOTAL: begin
                operand_a = total;
                operand_b = sum_here;
            end
            SKEW_SPAN: begin
                operand_b = total;
            end
            SKEW_METRIC: begin
                operand_b = {sum_before[61:0], 2'b00};
                invert_b = 1'b1;
                carry_in = 1'b1;
            end
            ABOVE: begin
                invert_b = 1'b1;
            end
            UPDATE: begin
                operand_a = active_extended;
                operand_b = moves ? {56'd0, step} : 64'd0;
                invert_b = moves & ~increase;
                carry_in = moves & ~increase;
            end
            default: begin
            end
        endcase
    end

    wire [63:0] adder_result = operand_a + (invert_b ? ~operand_b : operand_b) + {63'd0, carry_in};

    // Saturate the new coefficient
    wire signed_high = ~adder_result[63] & (|adder_result[62:11]);
    wire signed_low = adder_result[63] & ~(&adder_result[62:11]);
    wire gain_high = ~adder_result[63] & (|adder_result[62:16]);
    wire gain_low = adder_result[63];
    reg [15:0] saturated;

    always @(*) begin
        if (kind == KIND_GAIN) begin
            if (gain_high) begin
                saturated = 16'hffff;
            end else if (gain_low) begin
                saturated = 16'h0000;
            end else begin
                saturated = adder_result[15:0];
            end
        end else begin
            if (signed_high) begin
                saturated = 16'h07ff;
            end else if (signed_low) begin
                saturated = 16'hf800;
            end else begin
                saturated = adder_result[15:0];
            end
        end
    end

    wire [4:0] inner_next = {1'b0, inner_count} + 5'd1;
    wire [4:0] clean_next = {1'b0, clean_count} + 5'd1;

    // Follow the active entry
    always @(posedge clock) begin
        active_latched <= active_value;
    end

    // Sequence a run
    always @(posedge sequence_clock) begin
        if (reset) begin
            state <= IDLE;
            outer <= 1'b0;
            inner_count <= 4'd0;
            clean_count <= 4'd0;
            run_epoch <= 4'd0;
            run_outer <= 1'b0;
            run_freeze_inner <= 1'b0;
            run_freeze_outer <= 1'b0;
            run_negative <= 1'b0;
            run_step <= 1'b0;
            run_clean <= 1'b0;
            run_even <= 1'b0;
            first_count <= 32'd0;
            position <= 4'd0;
            kind <= KIND_OFFSET;
            entry <= 6'd0;
            copy_last <= 6'd0;
            metric <= 64'd0;
            sum0 <= 64'd0;
            sum1 <= 64'd0;
            sum2 <= 64'd0;
            sum3 <= 64'd0;
            total <= 64'd0;
            move_up <= 1'b0;
            move_down <= 1'b0;
            changed <= 1'b0;
        end else begin
            if (write_pending && write_value != write_reference) begin
                changed <= 1'b1;
            end

            case (state)
                // Start on a closed epoch unless both loops are frozen
                IDLE: begin
                    if (start) begin
                        run_epoch <= closed_epoch;
                        run_outer <= outer;
                        run_freeze_inner <= freeze_inner;
                        run_freeze_outer <= freeze_outer;
                        run_negative <= skew_negative;
                        run_step <= 1'b0;
                        run_clean <= 1'b1;
                        run_even <= 1'b1;
                        position <= 4'd0;
                        changed <= 1'b0;
                        state <= RECORD_TAKE;
                    end

                    // Count a frozen epoch without reading it
                    // An outer epoch counts as clean when no swap was seen
                    // since the previous close, where its record was taken.
                    if (rest) begin
                        if (!outer) begin
                            if (inner_next < {1'b0, inner_epochs}) begin
                                inner_count <= inner_count + 4'd1;
                            end else begin
                                inner_count <= 4'd0;
                                clean_count <= 4'd0;
                                sum0 <= 64'd0;
                                sum1 <= 64'd0;
                                sum2 <= 64'd0;
                                sum3 <= 64'd0;
                                outer <= 1'b1;
                            end
                        end else if (swapped) begin
                            sum0 <= 64'd0;
                            sum1 <= 64'd0;
                            sum2 <= 64'd0;
                            sum3 <= 64'd0;
                            clean_count <= 4'd0;
                        end else if (clean_next < {1'b0, outer_epochs}) begin
                            clean_count <= clean_count + 4'd1;
                        end else begin
                            inner_count <= 4'd0;
                            clean_count <= 4'd0;
                            outer <= 1'b0;
                        end
                    end
                end

                // Check the records of all 16 phases
                RECORD_TAKE: begin
                    if (buffer_valid) begin
                        run_clean <= record_clean;
                        run_even <= record_even;
                        if (position == 4'd0) begin
                            first_count <= buffer[31:0];
                        end
                        position <= position + 4'd1;
                        if (position == 4'd15) begin
                            if (run_outer) begin
                                if (record_clean && record_even) begin
                                    state <= R_TAKE;
                                end else begin
                                    sum0 <= 64'd0;
                                    sum1 <= 64'd0;
                                    sum2 <= 64'd0;
                                    sum3 <= 64'd0;
                                    clean_count <= 4'd0;
                                    state <= FINISH;
                                end
                            end else if (run_freeze_inner) begin
                                state <= FINISH;
                            end else begin
                                state <= REFERENCE_TAKE;
                            end
                        end
                    end
                end

                // Take S2 of phase 0 as the gain reference
                REFERENCE_TAKE: begin
                    if (buffer_valid) begin
                        sum0 <= buffer;
                        entry <= 6'd0;
                        state <= S1_TAKE;
                    end
                end

                // Offset and gain metrics of one phase
                S1_TAKE: begin
                    kind <= KIND_OFFSET;
                    if (buffer_valid) begin
                        metric <= buffer;
                        state <= ABOVE;
                    end
                end

                S2_TAKE: begin
                    kind <= KIND_GAIN;
                    if (buffer_valid) begin
                        metric <= adder_result;
                        state <= ABOVE;
                    end
                end

                // Add R into the track-and-hold sums
                R_TAKE: begin
                    if (buffer_valid) begin
                        case (position[1:0])
                            2'd0:    sum0 <= adder_result;
                            2'd1:    sum1 <= adder_result;
                            2'd2:    sum2 <= adder_result;
                            default: sum3 <= adder_result;
                        endcase
                        position <= position + 4'd1;
                        if (position != 4'd15) begin
                            state <= R_TAKE;
                        end else if (clean_next < {1'b0, outer_epochs}) begin
                            clean_count <= clean_count + 4'd1;
                            state <= FINISH;
                        end else begin
                            run_step <= 1'b1;
                            if (run_freeze_outer) begin
                                state <= FINISH;
                            end else begin
                                position <= 4'd0;
                                total <= 64'd0;
                                state <= SKEW_TOTAL;
                            end
                        end
                    end
                end

                // Add the four track-and-hold sums
                SKEW_TOTAL: begin
                    total <= adder_result;
                    position <= position + 4'd1;
                    if (position == 4'd3) begin
                        position <= 4'd1;
                        metric <= 64'd0;
                        entry <= 6'd33;
                        kind <= KIND_SKEW;
                        state <= SKEW_SPAN;
                    end
                end

                // Skew metric of one track-and-hold
                // The metric of t is that of t - 1 plus the total less four
                // times the gap sum before t, so it depends on t's skew alone.
                SKEW_SPAN: begin
                    metric <= adder_result;
                    state <= SKEW_METRIC;
                end

                SKEW_METRIC: begin
                    metric <= adder_result;
                    state <= ABOVE;
                end

                // Compare the metric with the dead band
                ABOVE: begin
                    move_up <= ~adder_result[63] & loop_allowed;
                    state <= BELOW;
                end

                BELOW: begin
                    move_down <= adder_result[63] & loop_allowed;
                    state <= UPDATE;
                end

                // Step the coefficient and move on
                UPDATE: begin
                    case (kind)
                        KIND_OFFSET: begin
                            entry <= {2'b01, position};
                            state <= S2_TAKE;
                        end
                        KIND_GAIN: begin
                            position <= position + 4'd1;
                            if (position == 4'd15) begin
                                entry <= 6'd32;
                                copy_last <= 6'd35;
                                state <= COPY_LOAD;
                            end else begin
                                entry <= {2'b00, position + 4'd1};
                                state <= S1_TAKE;
                            end
                        end
                        default: begin
                            position <= position + 4'd1;
                            if (position == 4'd3) begin
                                entry <= 6'd0;
                                copy_last <= 6'd32;
                                state <= COPY_LOAD;
                            end else begin
                                entry <= entry + 6'd1;
                                state <= SKEW_SPAN;
                            end
                        end
                    endcase
                end

                // Copy the entries no loop touched
                COPY_LOAD: begin
                    state <= COPY_WRITE;
                end

                COPY_WRITE: begin
                    entry <= entry + 6'd1;
                    state <= (entry == copy_last) ? DRAIN : COPY_LOAD;
                end

                // Wait for the last compare, then swap
                DRAIN: begin
                    state <= SWAP;
                end

                // The bank registers the request once, so the select bit and
                // the generation have moved by the time busy falls after FINISH.
                SWAP: begin
                    state <= FINISH;
                end

                // Advance the schedule
                FINISH: begin
                    if (!run_outer) begin
                        if (inner_next < {1'b0, inner_epochs}) begin
                            inner_count <= inner_count + 4'd1;
                        end else begin
                            inner_count <= 4'd0;
                            clean_count <= 4'd0;
                            sum0 <= 64'd0;
                            sum1 <= 64'd0;
                            sum2 <= 64'd0;
                            sum3 <= 64'd0;
                            outer <= 1'b1;
                        end
                    end else if (run_step) begin
                        inner_count <= 4'd0;
                        clean_count <= 4'd0;
                        outer <= 1'b0;
                    end
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            // Drop the outer sums on every swap
            // sum0 also holds the S2 total of an inner run, so the clear waits
            // for the outer phase, which starts with cleared sums anyway.
            if (generation_moved && outer) begin
                sum0 <= 64'd0;
                sum1 <= 64'd0;
                sum2 <= 64'd0;
                sum3 <= 64'd0;
                clean_count <= 4'd0;
            end
        end
    end

    // Watch the generation for swaps from either source
    always @(posedge clock) begin
        if (reset) begin
            generation_seen <= 16'd0;
            swapped <= 1'b0;
        end else begin
            generation_seen <= generation;
            swapped <= (swapped & ~epoch_closed) | generation_moved;
        end
    end

    // Register each shadow write
    always @(posedge clock) begin
        if (reset) begin
            write_pending <= 1'b0;
            write_entry <= 6'd0;
            write_value <= 16'd0;
            write_reference <= 16'd0;
        end else begin
            write_pending <= (state == UPDATE) || (state == COPY_WRITE);
            write_entry <= entry;
            write_value <= (state == UPDATE) ? saturated : active_latched;
            write_reference <= active_latched;
        end
    end

    // Drive the statistics port
    assign stat_read = fetch_active && (!buffer_valid || consume);
    assign stat_epoch = run_epoch;
    assign stat_phase = fetch_phase;
    assign stat_stat = fetch_stat;

    assign active_index = entry;
    assign shadow_write = write_pending;
    assign shadow_index = write_entry;
    assign shadow_data = write_value;
    assign swap = (state == SWAP) && changed;
    assign busy = (state != IDLE) || start;
    assign outer_phase = outer;

endmodule
