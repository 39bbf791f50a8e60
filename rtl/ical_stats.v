// Statistics memory

module ical_stats #(
    parameter EST_SLOTS = 4
) (
    input clock,
    input reset,
    input test_enable,
    input [15:0] window_rotations,
    input [15:0] generation,
    input block_end,
    input block_good,
    input rotation_end,
    input [EST_SLOTS*8-1:0] block_phase,
    input [EST_SLOTS*80-1:0] block_s1,
    input [EST_SLOTS*80-1:0] block_s2,
    input [EST_SLOTS*80-1:0] block_r,
    output [3:0] epoch,
    output epoch_closed,
    output [3:0] closed_epoch,
    input loop_read,
    input [3:0] loop_epoch,
    input [3:0] loop_phase,
    input [1:0] loop_stat,
    output loop_ready,
    output [63:0] loop_data,
    input register_read,
    input [3:0] register_epoch,
    input [3:0] register_phase,
    input [1:0] register_stat,
    output register_ready,
    output [63:0] register_data
);

    localparam SETS = 2 * EST_SLOTS;

    // Work of one phase in the update engine
    localparam [1:0] PART_IDLE = 2'd0;
    localparam [1:0] PART_UPDATE = 2'd1;
    localparam [1:0] PART_ZERO = 2'd2;
    localparam [1:0] PART_RECORD = 2'd3;

    // Blocks per phase in an epoch stay below 2^19 (65535 rotations of 8 blocks)
    localparam COUNT_WIDTH = 19;

    // Window in rotations
    reg [15:0] rotation_count;
    reg [3:0] epoch_number;
    reg closing;
    reg [15:0] epoch_generation;

    wire [16:0] rotations_done = {1'b0, rotation_count} + 17'd1;
    wire window_over = rotations_done >= {1'b0, window_rotations};
    wire close_now = rotation_end & window_over;
    wire start = block_end & (block_good | close_now);

    wire [3:0] engine_running;
    wire close_done = closing & ~|engine_running & ~block_end;

    // Gate the window and epoch registers
    // The close pulse lasts one cycle, so the gate stays open for the cycle
    // after a close to let it fall.
    reg closed_pulse;
    wire epoch_clock;

    ical_clock_gate u_gate_epoch (
        .clock(clock),
        .enable(reset | (block_end & rotation_end) | close_done | closed_pulse),
        .test_enable(test_enable),
        .gated_clock(epoch_clock)
    );

    always @(posedge epoch_clock) begin
        if (reset) begin
            rotation_count <= 16'd0;
        end else if (block_end & rotation_end) begin
            if (window_over)
                rotation_count <= 16'd0;
            else
                rotation_count <= rotations_done[15:0];
        end
    end

    // Epoch
    reg [3:0] closed_number;

    always @(posedge epoch_clock) begin
        if (reset) begin
            epoch_number <= 4'd0;
            closing <= 1'b0;
            closed_pulse <= 1'b0;
            closed_number <= 4'd0;
        end else begin
            closed_pulse <= close_done;
            if (start & close_now)
                closing <= 1'b1;
            else if (close_done)
                closing <= 1'b0;
            if (close_done) begin
                closed_number <= epoch_number;
                epoch_number <= epoch_number + 4'd1;
            end
        end
    end

    // Latch the generation as each epoch begins
    always @(posedge epoch_clock) begin
        if (reset | close_done)
            epoch_generation <= generation;
    end

    assign epoch = epoch_number;
    assign epoch_closed = closed_pulse;
    assign closed_epoch = closed_number;

    // Read ports
    reg loop_served;
    reg register_served;
    reg [1:0] loop_source;
    reg [1:0] register_source;

    wire [1:0] loop_sram = loop_phase[1:0];
    wire [1:0] register_sram = register_phase[1:0];
    wire [7:0] loop_address = {loop_epoch, loop_phase[3:2], loop_stat};
    wire [7:0] register_address = {register_epoch, register_phase[3:2], register_stat};
    wire [3:0] sram_free = ~engine_running & {4{~block_end}};

    // A requester holds its read high through the ready cycle, so a read
    // is never granted again while its ready is high.
    wire loop_grant = loop_read & ~loop_served & sram_free[loop_sram];
    wire register_grant = register_read & ~register_served & sram_free[register_sram]
                          & ~(loop_grant & (loop_sram == register_sram));

    always @(posedge clock) begin
        if (reset) begin
            loop_served <= 1'b0;
            register_served <= 1'b0;
            loop_source <= 2'd0;
            register_source <= 2'd0;
        end else begin
            loop_served <= loop_grant;
            register_served <= register_grant;
            if (loop_grant)
                loop_source <= loop_sram;
            if (register_grant)
                register_source <= register_sram;
        end
    end

    wire [255:0] sram_read_data;
    wire [3:0] sram_access;
    wire [3:0] sram_write;
    wire [31:0] sram_address;
    wire [255:0] sram_write_data;

    assign loop_ready = loop_served;
    assign register_ready = register_served;
    assign loop_data = sram_read_data[64*loop_source +: 64];
    assign register_data = sram_read_data[64*register_source +: 64];

    // Update engines, one per SRAM
    genvar t;
    genvar i;
    generate
        for (t = 0; t < 4; t = t + 1) begin : engines
            localparam [31:0] SRAM_NUMBER = t;
            localparam [1:0] SRAM = SRAM_NUMBER[1:0];

            // Find this SRAM's phases among the sum sets
            wire [4*SETS-1:0] block_match;
            wire [3:0] block_present;

            for (i = 0; i < 4*SETS; i = i + 1) begin : compare
                localparam [31:0] UNIT_NUMBER = i / SETS;
                localparam [1:0] UNIT = UNIT_NUMBER[1:0];
                assign block_match[i] = block_phase[4*(i%SETS)+3:4*(i%SETS)] == {UNIT, SRAM};
            end

            for (i = 0; i < 4; i = i + 1) begin : units
                assign block_present[i] = block_good & |block_match[SETS*i+SETS-1:SETS*i];
            end

            // Gate the block counts and the work list
            wire block_clock;

            ical_clock_gate u_gate_block (
                .clock(clock),
                .enable(reset | close_done | start),
                .test_enable(test_enable),
                .gated_clock(block_clock)
            );

            // Per-phase state of the epoch
            reg [3:0] written_mask;
            reg [COUNT_WIDTH-1:0] block_count [0:3];

            always @(posedge block_clock) begin
                if (reset | close_done)
                    written_mask <= 4'd0;
                else if (start)
                    written_mask <= written_mask | block_present;
            end

            for (i = 0; i < 4; i = i + 1) begin : counters
                always @(posedge block_clock) begin
                    if (reset | close_done)
                        block_count[i] <= {COUNT_WIDTH{1'b0}};
                    else if (start & block_present[i])
                        block_count[i] <= block_count[i] + 1'b1;
                end
            end

            // Work list of the block
            reg [4*SETS-1:0] match;
            reg [3:0] present;
            reg [3:0] written;
            reg running;
            reg priming;
            reg [1:0] unit;
            reg [1:0] part;
            reg [2:0] step;
            reg [1:0] stat;
            reg read_due;
            reg [1:0] read_stat;
            reg [39:0] addend;
            reg [53:0] read_word;

            always @(posedge block_clock) begin
                if (start) begin
                    match <= block_match;
                    present <= block_present;
                    written <= written_mask;
                end
            end

            // Step through the phases
            reg rmw;
            wire last_step = (part == PART_UPDATE) ? (step == (rmw ? 3'd5 : 3'd2)) :
                             (part == PART_ZERO) ? (step == 3'd2) : 1'b1;
            wire [1:0] unit_after = unit + 2'd1;

            reg next_running;
            reg [1:0] next_unit;
            reg [1:0] next_part;
            reg [2:0] next_step;
            reg [1:0] next_stat;

            always @(*) begin
                next_running = 1'b1;
                next_unit = unit;
                next_part = part;
                next_step = step + 3'd1;
                if (priming | last_step) begin
                    next_step = 3'd0;
                    if (priming) begin
                        next_unit = 2'd0;
                    end else if (part == PART_ZERO || (part == PART_UPDATE && closing)) begin
                        next_part = PART_RECORD;
                    end else if (unit == 2'd3) begin
                        next_running = 1'b0;
                    end else begin
                        next_unit = unit_after;
                    end
                    if (priming || (part != PART_ZERO && !(part == PART_UPDATE && closing))) begin
                        if (present[next_unit])
                            next_part = PART_UPDATE;
                        else if (closing && !written[next_unit])
                            next_part = PART_ZERO;
                        else if (closing)
                            next_part = PART_RECORD;
                        else
                            next_part = PART_IDLE;
                    end
                end

                // Read order of a read-modify-write: S1, S2, write S1, R, write S2, write R
                if (next_part == PART_RECORD)
                    next_stat = 2'd3;
                else if (next_part == PART_UPDATE && written[next_unit]) begin
                    case (next_step)
                        3'd0: next_stat = 2'd0;
                        3'd1: next_stat = 2'd1;
                        3'd2: next_stat = 2'd0;
                        3'd3: next_stat = 2'd2;
                        3'd4: next_stat = 2'd1;
                        default: next_stat = 2'd2;
                    endcase
                end else
                    next_stat = next_step[1:0];
            end

            // Pick the block sum of the next operation
            wire [SETS-1:0] next_match = match[SETS*next_unit +: SETS];
            wire [40*SETS-1:0] next_sums = (next_stat == 2'd0) ? block_s1 :
                                           (next_stat == 2'd1) ? block_s2 : block_r;
            reg [39:0] next_addend;
            integer k;

            always @(*) begin
                next_addend = 40'd0;
                for (k = 0; k < SETS; k = k + 1)
                    next_addend = next_addend | (next_sums[40*k +: 40] & {40{next_match[k]}});
            end

            always @(posedge clock) begin
                if (reset) begin
                    running <= 1'b0;
                    priming <= 1'b0;
                    rmw <= 1'b0;
                    unit <= 2'd0;
                    part <= PART_IDLE;
                    step <= 3'd0;
                    stat <= 2'd0;
                end else if (start) begin
                    running <= 1'b1;
                    priming <= 1'b1;
                    rmw <= 1'b0;
                    unit <= 2'd0;
                    part <= PART_IDLE;
                    step <= 3'd0;
                    stat <= 2'd0;
                end else if (running) begin
                    running <= next_running;
                    priming <= 1'b0;
                    rmw <= written[next_unit];
                    unit <= next_unit;
                    part <= next_part;
                    step <= next_step;
                    stat <= next_stat;
                end
            end

            always @(posedge clock) begin
                addend <= next_addend;
            end

            // Operation of this cycle
            wire active = running & ~priming & (part != PART_IDLE);
            wire is_read = active & (part == PART_UPDATE) & rmw & (step == 3'd0 || step == 3'd1 || step == 3'd3);

            always @(posedge clock) begin
                if (reset)
                    read_due <= 1'b0;
                else
                    read_due <= is_read;
                read_stat <= stat;
            end

            // Extend the word as it is captured to keep the adder path short
            wire [51:0] read_data = sram_read_data[64*t+51:64*t];
            wire read_clock;

            ical_clock_gate u_gate_read (
                .clock(clock),
                .enable(read_due),
                .test_enable(test_enable),
                .gated_clock(read_clock)
            );

            always @(posedge read_clock) begin
                if (read_due) begin
                    case (read_stat)
                        2'd0: read_word <= {{18{read_data[35]}}, read_data[35:0]};
                        2'd1: read_word <= {3'd0, read_data[50:0]};
                        default: read_word <= {{2{read_data[51]}}, read_data[51:0]};
                    endcase
                end
            end

            // Saturating add
            reg [53:0] increment;
            reg [63:0] total;

            wire [53:0] base = read_word & {54{rmw}};

            always @(*) begin
                if (stat == 2'd1)
                    increment = {14'd0, addend};
                else
                    increment = {{14{addend[39]}}, addend};
            end

            wire [53:0] sum = base + increment;

            always @(*) begin
                case (stat)
                    2'd0: begin
                        if (sum[53:35] == {19{1'b0}} || sum[53:35] == {19{1'b1}})
                            total = {{28{sum[35]}}, sum[35:0]};
                        else if (sum[53])
                            total = {{29{1'b1}}, 35'd0};
                        else
                            total = {29'd0, {35{1'b1}}};
                    end
                    2'd1: begin
                        if (sum[53:51] == 3'd0)
                            total = {13'd0, sum[50:0]};
                        else
                            total = {13'd0, {51{1'b1}}};
                    end
                    default: begin
                        if (sum[53:51] == 3'd0 || sum[53:51] == 3'd7)
                            total = {{12{sum[51]}}, sum[51:0]};
                        else if (sum[53])
                            total = {{13{1'b1}}, 51'd0};
                        else
                            total = {13'd0, {51{1'b1}}};
                    end
                endcase
            end

            wire [COUNT_WIDTH-1:0] unit_count = block_count[unit];
            wire [63:0] record = {16'd0, epoch_generation, {(28-COUNT_WIDTH){1'b0}}, unit_count, 4'd0};
            wire [63:0] engine_data = (part == PART_RECORD) ? record :
                                      (part == PART_ZERO) ? 64'd0 : total;

            // SRAM port
            wire loop_here = loop_grant & (loop_sram == SRAM);
            wire register_here = register_grant & (register_sram == SRAM);

            assign engine_running[t] = running;
            assign sram_access[t] = active | loop_here | register_here;
            assign sram_write[t] = active & ~is_read;
            assign sram_address[8*t+7:8*t] = active ? {epoch_number, unit, stat} :
                                             loop_here ? loop_address : register_address;
            assign sram_write_data[64*t+63:64*t] = engine_data;
        end
    endgenerate

    // SRAMs
    ical_sram u_sram0 (
        .clock(clock),
        .test_enable(test_enable),
        .access(sram_access[0]),
        .write(sram_write[0]),
        .address(sram_address[7:0]),
        .write_data(sram_write_data[63:0]),
        .read_data(sram_read_data[63:0])
    );

    ical_sram u_sram1 (
        .clock(clock),
        .test_enable(test_enable),
        .access(sram_access[1]),
        .write(sram_write[1]),
        .address(sram_address[15:8]),
        .write_data(sram_write_data[127:64]),
        .read_data(sram_read_data[127:64])
    );

    ical_sram u_sram2 (
        .clock(clock),
        .test_enable(test_enable),
        .access(sram_access[2]),
        .write(sram_write[2]),
        .address(sram_address[23:16]),
        .write_data(sram_write_data[191:128]),
        .read_data(sram_read_data[191:128])
    );

    ical_sram u_sram3 (
        .clock(clock),
        .test_enable(test_enable),
        .access(sram_access[3]),
        .write(sram_write[3]),
        .address(sram_address[31:24]),
        .write_data(sram_write_data[255:192]),
        .read_data(sram_read_data[255:192])
    );

endmodule
