// Register block

module ical_registers #(
    parameter EST_SLOTS = 4
) (
    input         clock,
    input         reset,
    input         test_enable,

    input         request_toggle,
    input         request_write,
    input  [9:0]  request_address,
    input  [31:0] request_data,
    input  [3:0]  request_strobe,
    input         axi_in_reset,
    output        acknowledge_toggle,
    output [31:0] response_data,
    output        response_error,

    output        freeze_inner,
    output        freeze_outer,
    output        skew_negative,
    output [15:0] window_rotations,
    output [3:0]  inner_epochs,
    output [3:0]  outer_epochs,
    output [7:0]  step_offset,
    output [7:0]  step_gain,
    output [7:0]  step_skew,
    output [31:0] deadband_offset,
    output [31:0] deadband_gain,
    output [31:0] deadband_skew,

    output        shadow_write,
    output [5:0]  shadow_index,
    output [15:0] shadow_data,
    output        copy,
    output        swap,
    output [5:0]  coefficient_index,
    input  [15:0] active_value,
    input  [15:0] shadow_value,

    input         active_set,
    input  [15:0] generation,
    input         busy,
    input         outer_phase,
    input  [3:0]  epoch,
    input         block_end,
    input         block_good,

    output        stat_read,
    output [3:0]  stat_epoch,
    output [3:0]  stat_phase,
    output [1:0]  stat_stat,
    input         stat_ready,
    input  [63:0] stat_data
);

    localparam [31:0] SLOT_COUNT = EST_SLOTS;
    localparam [31:0] WINDOW_RESET = (65536 + EST_SLOTS - 1) / EST_SLOTS;

    // Shortest window that the skew loop can use
    // Below 2,048 samples a phase the skew metric's noise exceeds one step's
    // signal, so a shorter written value is stored as this one.
    localparam [31:0] WINDOW_MIN = (128 + EST_SLOTS - 1) / EST_SLOTS;

    // Word addresses
    localparam [9:0] ADDRESS_INFO            = 10'd0;
    localparam [9:0] ADDRESS_CONTROL         = 10'd1;
    localparam [9:0] ADDRESS_COMMAND         = 10'd2;
    localparam [9:0] ADDRESS_STATUS          = 10'd3;
    localparam [9:0] ADDRESS_WINDOW          = 10'd4;
    localparam [9:0] ADDRESS_SCHEDULE        = 10'd5;
    localparam [9:0] ADDRESS_STEP            = 10'd6;
    localparam [9:0] ADDRESS_DEADBAND_OFFSET = 10'd7;
    localparam [9:0] ADDRESS_DEADBAND_GAIN   = 10'd8;
    localparam [9:0] ADDRESS_DEADBAND_SKEW   = 10'd9;
    localparam [9:0] ADDRESS_DISCARDS        = 10'd10;
    localparam [9:0] ADDRESS_STAT_SELECT     = 10'd12;
    localparam [9:0] ADDRESS_STAT_LOW        = 10'd13;
    localparam [9:0] ADDRESS_STAT_HIGH       = 10'd14;

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] DECODE    = 2'd1;
    localparam [1:0] EXECUTE   = 2'd2;
    localparam [1:0] STAT_WAIT = 2'd3;

    reg [1:0]  state;
    reg        request_seen;
    reg        answer_dropped;
    reg        access_write;
    reg [9:0]  access_address;
    reg [31:0] access_data;
    reg [3:0]  access_strobe;

    reg        decoded_error;
    reg        decoded_shadow;
    reg        decoded_command;
    reg        decoded_stat_low;
    reg [31:0] decoded_value;

    reg        acknowledge;
    reg [31:0] answer_data;
    reg        answer_error;

    reg        control_freeze_inner;
    reg        control_freeze_outer;
    reg        control_skew_negative;
    reg [15:0] window;
    reg [3:0]  schedule_inner;
    reg [3:0]  schedule_outer;
    reg [7:0]  offset_step;
    reg [7:0]  gain_step;
    reg [7:0]  skew_step;
    reg [31:0] offset_deadband;
    reg [31:0] gain_deadband;
    reg [31:0] skew_deadband;
    reg [31:0] discards;
    reg [9:0]  stat_select;
    reg [31:0] stat_high;

    wire take = (state == IDLE) && (request_toggle != request_seen) && !axi_in_reset;

    // Decode the held address
    wire in_shadow = (access_address[9:6] == 4'b0001) && (access_address[5:0] < 6'd36);
    wire in_active = (access_address[9:6] == 4'b0010) && (access_address[5:0] < 6'd36);
    wire in_table = (access_address <= ADDRESS_DISCARDS) ||
                    (access_address == ADDRESS_STAT_SELECT) ||
                    (access_address == ADDRESS_STAT_LOW) ||
                    (access_address == ADDRESS_STAT_HIGH) ||
                    in_shadow || in_active;
    wire read_only = (access_address == ADDRESS_INFO) ||
                     (access_address == ADDRESS_STATUS) ||
                     (access_address == ADDRESS_DISCARDS) ||
                     (access_address == ADDRESS_STAT_LOW) ||
                     (access_address == ADDRESS_STAT_HIGH) ||
                     in_active;
    wire is_command = access_address == ADDRESS_COMMAND;
    wire static_error = !in_table ||
                        (access_write && (read_only ||
                                          access_strobe != 4'b1111 ||
                                          (is_command && access_data[1:0] == 2'b11)));

    // Select the coefficient read value
    wire        entry_signed = (access_address[5:4] != 2'b01);
    wire [15:0] entry_value = in_active ? active_value : shadow_value;
    wire [31:0] entry_word = {{16{entry_signed & entry_value[15]}}, entry_value};

    reg [31:0] register_value;

    always @(*) begin
        case (access_address)
            ADDRESS_INFO:            register_value = {28'd0, SLOT_COUNT[3:0]};
            ADDRESS_CONTROL:         register_value = {29'd0, control_skew_negative, control_freeze_outer, control_freeze_inner};
            ADDRESS_STATUS:          register_value = {generation, 8'd0, epoch, 1'b0, active_set, outer_phase, busy};
            ADDRESS_WINDOW:          register_value = {16'd0, window};
            ADDRESS_SCHEDULE:        register_value = {20'd0, schedule_outer, 4'd0, schedule_inner};
            ADDRESS_STEP:            register_value = {8'd0, skew_step, gain_step, offset_step};
            ADDRESS_DEADBAND_OFFSET: register_value = offset_deadband;
            ADDRESS_DEADBAND_GAIN:   register_value = gain_deadband;
            ADDRESS_DEADBAND_SKEW:   register_value = skew_deadband;
            ADDRESS_DISCARDS:        register_value = discards;
            ADDRESS_STAT_SELECT:     register_value = {22'd0, stat_select};
            ADDRESS_STAT_HIGH:       register_value = stat_high;
            default:                 register_value = (in_shadow || in_active) ? entry_word : 32'd0;
        endcase
    end

    // Check ownership of the shadow set
    wire software_owns = control_freeze_inner && control_freeze_outer && !busy;
    wire execute_error = decoded_error ||
                         (access_write && (decoded_shadow || decoded_command) && !software_owns);
    wire execute_write = (state == EXECUTE) && access_write && !execute_error;
    wire execute_stat = (state == EXECUTE) && !access_write && decoded_stat_low && !execute_error;
    wire answer_now = ((state == EXECUTE) && !execute_stat) || ((state == STAT_WAIT) && stat_ready);
    wire answer_allowed = !answer_dropped && !axi_in_reset;

    // Gate the access sequencer, the settings and the discard count
    // The statistics word is captured only while a read waits, so it shares
    // the sequencer's clock.
    wire access_clock;
    wire settings_clock;
    wire discards_clock;

    ical_clock_gate u_gate_access (
        .clock(clock),
        .enable(reset | take | axi_in_reset | (state != IDLE)),
        .test_enable(test_enable),
        .gated_clock(access_clock)
    );

    ical_clock_gate u_gate_settings (
        .clock(clock),
        .enable(reset | execute_write),
        .test_enable(test_enable),
        .gated_clock(settings_clock)
    );

    ical_clock_gate u_gate_discards (
        .clock(clock),
        .enable(reset | (block_end & ~block_good)),
        .test_enable(test_enable),
        .gated_clock(discards_clock)
    );

    // Follow the request toggle
    // Either reset copies the toggle every cycle, so a toggle moved by a reset
    // is never a request.
    always @(posedge clock) begin
        if (reset || axi_in_reset || take) begin
            request_seen <= request_toggle;
        end
    end

    // Sequence each access
    always @(posedge access_clock) begin
        if (reset) begin
            state <= IDLE;
            answer_dropped <= 1'b0;
            access_write <= 1'b0;
            access_address <= 10'd0;
            access_data <= 32'd0;
            access_strobe <= 4'd0;
            decoded_error <= 1'b0;
            decoded_shadow <= 1'b0;
            decoded_command <= 1'b0;
            decoded_stat_low <= 1'b0;
            decoded_value <= 32'd0;
            acknowledge <= 1'b0;
            answer_data <= 32'd0;
            answer_error <= 1'b0;
        end else begin
            if (take) begin
                access_write <= request_write;
                access_address <= request_address;
                access_data <= request_data;
                access_strobe <= request_strobe;
                answer_dropped <= 1'b0;
                state <= DECODE;
            end else if (axi_in_reset) begin
                answer_dropped <= 1'b1;
            end

            if (state == DECODE) begin
                decoded_error <= static_error;
                decoded_shadow <= in_shadow;
                decoded_command <= is_command;
                decoded_stat_low <= access_address == ADDRESS_STAT_LOW;
                decoded_value <= register_value;
                state <= EXECUTE;
            end

            // Drop a statistics read that waits through an AXI reset
            // Its answer would otherwise reach the first access after the reset.
            if (state == EXECUTE) begin
                state <= (execute_stat && !axi_in_reset) ? STAT_WAIT : IDLE;
            end

            if (state == STAT_WAIT && (stat_ready || axi_in_reset)) begin
                state <= IDLE;
            end

            // Answer unless the AXI side was reset meanwhile
            if (answer_now && answer_allowed) begin
                acknowledge <= ~acknowledge;
                answer_error <= execute_error & (state == EXECUTE);
                if (state == STAT_WAIT) begin
                    answer_data <= stat_data[31:0];
                end else if (access_write || execute_error) begin
                    answer_data <= 32'd0;
                end else begin
                    answer_data <= decoded_value;
                end
            end
        end
    end

    // Write the registers
    always @(posedge settings_clock) begin
        if (reset) begin
            control_freeze_inner <= 1'b0;
            control_freeze_outer <= 1'b0;
            control_skew_negative <= 1'b0;
            window <= WINDOW_RESET[15:0];
            schedule_inner <= 4'd4;
            schedule_outer <= 4'd4;
            offset_step <= 8'd1;
            gain_step <= 8'd1;
            skew_step <= 8'd1;
            offset_deadband <= 32'd0;
            gain_deadband <= 32'd0;
            skew_deadband <= 32'd0;
            stat_select <= 10'd0;
        end else if (execute_write) begin
            case (access_address)
                ADDRESS_CONTROL: begin
                    control_freeze_inner <= access_data[0];
                    control_freeze_outer <= access_data[1];
                    control_skew_negative <= access_data[2];
                end
                ADDRESS_WINDOW: begin
                    window <= (access_data[15:0] < WINDOW_MIN[15:0]) ? WINDOW_MIN[15:0] : access_data[15:0];
                end
                ADDRESS_SCHEDULE: begin
                    schedule_inner <= (access_data[3:0] == 4'd0) ? 4'd1 : access_data[3:0];
                    schedule_outer <= (access_data[11:8] == 4'd0) ? 4'd1 : access_data[11:8];
                end
                ADDRESS_STEP: begin
                    offset_step <= access_data[7:0];
                    gain_step <= access_data[15:8];
                    skew_step <= access_data[23:16];
                end
                ADDRESS_DEADBAND_OFFSET: offset_deadband <= access_data;
                ADDRESS_DEADBAND_GAIN:   gain_deadband <= access_data;
                ADDRESS_DEADBAND_SKEW:   skew_deadband <= access_data;
                ADDRESS_STAT_SELECT:     stat_select <= access_data[9:0];
                default: begin
                end
            endcase
        end
    end

    // Capture the statistics word
    always @(posedge access_clock) begin
        if (reset) begin
            stat_high <= 32'd0;
        end else if (state == STAT_WAIT && stat_ready && answer_allowed) begin
            stat_high <= stat_data[63:32];
        end
    end

    // Count discarded blocks
    always @(posedge discards_clock) begin
        if (reset) begin
            discards <= 32'd0;
        end else if (block_end && !block_good) begin
            discards <= discards + 32'd1;
        end
    end

    assign acknowledge_toggle = acknowledge;
    assign response_data = answer_data;
    assign response_error = answer_error;

    assign freeze_inner = control_freeze_inner;
    assign freeze_outer = control_freeze_outer;
    assign skew_negative = control_skew_negative;
    assign window_rotations = window;
    assign inner_epochs = schedule_inner;
    assign outer_epochs = schedule_outer;
    assign step_offset = offset_step;
    assign step_gain = gain_step;
    assign step_skew = skew_step;
    assign deadband_offset = offset_deadband;
    assign deadband_gain = gain_deadband;
    assign deadband_skew = skew_deadband;

    // Drive the bank
    assign shadow_write = execute_write && decoded_shadow;
    assign shadow_index = access_address[5:0];
    assign shadow_data = access_data[15:0];
    assign copy = execute_write && decoded_command && access_data[1];
    assign swap = execute_write && decoded_command && access_data[0];
    assign coefficient_index = access_address[5:0];

    // Request the statistics word
    assign stat_read = (state == STAT_WAIT);
    assign stat_epoch = stat_select[3:0];
    assign stat_phase = stat_select[7:4];
    assign stat_stat = stat_select[9:8];

endmodule
