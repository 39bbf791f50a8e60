// Interleave calibrator top

module ical #(
    parameter EST_SLOTS = 2
) (
    input          clk,
    input          rst_n,
    input  [95:0]  adc_data,
    input  [3:0]   adc_ph0,
    input          adc_valid,
    output [127:0] ddc_data,
    output         ddc_valid,

    input          aclk,
    input          s_axi_aresetn,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_wvalid,
    output         s_axi_wready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    output         s_axi_bvalid,
    input          s_axi_bready,
    output [1:0]   s_axi_bresp,
    input          s_axi_arvalid,
    output         s_axi_arready,
    input  [11:0]  s_axi_araddr,
    output         s_axi_rvalid,
    input          s_axi_rready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,

    input          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [15:0]  scan_out
);

    wire core_reset_immediate;
    wire core_reset;
    wire axi_reset_immediate;
    wire axi_reset;

    // Reset synchronizers
    ical_reset_sync u_core_reset (
        .clock           (clk),
        .reset_n_in      (rst_n),
        .reset_immediate (core_reset_immediate),
        .reset_out       (core_reset)
    );

    ical_reset_sync u_axi_reset (
        .clock           (aclk),
        .reset_n_in      (s_axi_aresetn),
        .reset_immediate (axi_reset_immediate),
        .reset_out       (axi_reset)
    );

    // Valid and phase beside the lanes
    reg [11:0] valid_pipe;
    reg [47:0] ph0_pipe;

    always @(posedge clk) begin
        if (core_reset) begin
            valid_pipe <= 12'd0;
        end else begin
            valid_pipe <= {valid_pipe[10:0], adc_valid};
        end
    end

    always @(posedge clk) begin
        ph0_pipe <= {ph0_pipe[43:0], adc_ph0};
    end

    assign ddc_valid = valid_pipe[11] & ~core_reset_immediate;

    // Coefficient bank
    wire [191:0] offset_a;
    wire [255:0] gain_a;
    wire [47:0]  skew_a;
    wire [191:0] offset_b;
    wire [255:0] gain_b;
    wire [47:0]  skew_b;
    wire [7:0]   lane_select;
    wire         active_set;
    wire [15:0]  generation;

    wire         loop_busy;
    wire         loop_write;
    wire [5:0]   loop_write_index;
    wire [15:0]  loop_write_data;
    wire         loop_swap;
    wire [5:0]   loop_index;
    wire [15:0]  loop_active;

    wire         register_write;
    wire [5:0]   register_write_index;
    wire [15:0]  register_write_data;
    wire         register_copy;
    wire         register_swap;
    wire [5:0]   register_index;
    wire [15:0]  register_active;
    wire [15:0]  register_shadow;

    // Give the write port to the loop while it runs
    wire         bank_write = loop_busy ? loop_write : register_write;
    wire [5:0]   bank_write_index = loop_busy ? loop_write_index : register_write_index;
    wire [15:0]  bank_write_data = loop_busy ? loop_write_data : register_write_data;

    ical_coef_bank u_bank (
        .clock           (clk),
        .reset           (core_reset),
        .test_enable     (scan_en),
        .write_enable    (bank_write),
        .write_index     (bank_write_index),
        .write_data      (bank_write_data),
        .copy            (register_copy),
        .swap            (loop_swap | register_swap),
        .offset_a        (offset_a),
        .gain_a          (gain_a),
        .skew_a          (skew_a),
        .offset_b        (offset_b),
        .gain_b          (gain_b),
        .skew_b          (skew_b),
        .lane_select     (lane_select),
        .active_set      (active_set),
        .generation      (generation),
        .loop_index      (loop_index),
        .loop_active     (loop_active),
        .register_index  (register_index),
        .register_active (register_active),
        .register_shadow (register_shadow)
    );

    // Correction lanes
    // Only the lanes next to the cycle boundary read the edge-4 and edge-6
    // registers of their neighbours, so the other slices stay unloaded.
    wire [263:0] y_hold_bus;
    // verilator lint_off UNUSEDSIGNAL
    wire [263:0] y_gain_bus;
    wire [263:0] y_prev_bus;
    // verilator lint_on UNUSEDSIGNAL

    genvar s;
    genvar k;

    generate
        for (s = 0; s < 8; s = s + 1) begin : lanes
            wire [98:0] y_later;
            wire [98:0] y_earlier;

            // Wire the neighbours from their registers
            for (k = 1; k <= 3; k = k + 1) begin : taps
                if (s + k <= 7) begin : later_same
                    assign y_later[33*k-1:33*(k-1)] = y_hold_bus[33*(s+k)+32:33*(s+k)];
                end else begin : later_next
                    assign y_later[33*k-1:33*(k-1)] = y_gain_bus[33*(s+k-8)+32:33*(s+k-8)];
                end
                if (s - k >= 0) begin : earlier_same
                    assign y_earlier[33*k-1:33*(k-1)] = y_hold_bus[33*(s-k)+32:33*(s-k)];
                end else begin : earlier_previous
                    assign y_earlier[33*k-1:33*(k-1)] = y_prev_bus[33*(s-k+8)+32:33*(s-k+8)];
                end
            end

            ical_lane #(
                .LANE (s)
            ) u_lane (
                .clock      (clk),
                .sample_in  (adc_data[12*s+11:12*s]),
                .ph0_in     (adc_ph0),
                .set_select (lane_select[s]),
                .offset_a   (offset_a),
                .gain_a     (gain_a),
                .skew_a     (skew_a),
                .offset_b   (offset_b),
                .gain_b     (gain_b),
                .skew_b     (skew_b),
                .y_gain     (y_gain_bus[33*s+32:33*s]),
                .y_hold     (y_hold_bus[33*s+32:33*s]),
                .y_prev     (y_prev_bus[33*s+32:33*s]),
                .y_later    (y_later),
                .y_earlier  (y_earlier),
                .sample_out (ddc_data[16*s+15:16*s])
            );
        end
    endgenerate

    // Estimator
    wire                     block_end;
    wire                     block_good;
    wire                     rotation_end;
    wire [EST_SLOTS*8-1:0]   block_phase;
    wire [EST_SLOTS*80-1:0]  block_s1;
    wire [EST_SLOTS*80-1:0]  block_s2;
    wire [EST_SLOTS*80-1:0]  block_r;

    ical_estimator #(
        .EST_SLOTS (EST_SLOTS)
    ) u_estimator (
        .clock        (clk),
        .reset        (core_reset),
        .test_enable  (scan_en),
        .tap_data     (ddc_data),
        .tap_valid    (valid_pipe[11]),
        .tap_ph0      (ph0_pipe[47:44]),
        .block_end    (block_end),
        .block_good   (block_good),
        .rotation_end (rotation_end),
        .block_phase  (block_phase),
        .block_s1     (block_s1),
        .block_s2     (block_s2),
        .block_r      (block_r)
    );

    // Statistics memory
    wire [15:0] window_rotations;
    wire [3:0]  epoch;
    wire        epoch_closed;
    wire [3:0]  closed_epoch;

    wire        loop_stat_read;
    wire [3:0]  loop_stat_epoch;
    wire [3:0]  loop_stat_phase;
    wire [1:0]  loop_stat_stat;
    wire        loop_stat_ready;
    wire [63:0] loop_stat_data;

    wire        register_stat_read;
    wire [3:0]  register_stat_epoch;
    wire [3:0]  register_stat_phase;
    wire [1:0]  register_stat_stat;
    wire        register_stat_ready;
    wire [63:0] register_stat_data;

    ical_stats #(
        .EST_SLOTS (EST_SLOTS)
    ) u_stats (
        .clock            (clk),
        .reset            (core_reset),
        .test_enable      (scan_en),
        .window_rotations (window_rotations),
        .generation       (generation),
        .block_end        (block_end),
        .block_good       (block_good),
        .rotation_end     (rotation_end),
        .block_phase      (block_phase),
        .block_s1         (block_s1),
        .block_s2         (block_s2),
        .block_r          (block_r),
        .epoch            (epoch),
        .epoch_closed     (epoch_closed),
        .closed_epoch     (closed_epoch),
        .loop_read        (loop_stat_read),
        .loop_epoch       (loop_stat_epoch),
        .loop_phase       (loop_stat_phase),
        .loop_stat        (loop_stat_stat),
        .loop_ready       (loop_stat_ready),
        .loop_data        (loop_stat_data),
        .register_read    (register_stat_read),
        .register_epoch   (register_stat_epoch),
        .register_phase   (register_stat_phase),
        .register_stat    (register_stat_stat),
        .register_ready   (register_stat_ready),
        .register_data    (register_stat_data)
    );

    // Loop controller
    wire        freeze_inner;
    wire        freeze_outer;
    wire        skew_negative;
    wire [3:0]  inner_epochs;
    wire [3:0]  outer_epochs;
    wire [7:0]  step_offset;
    wire [7:0]  step_gain;
    wire [7:0]  step_skew;
    wire [31:0] deadband_offset;
    wire [31:0] deadband_gain;
    wire [31:0] deadband_skew;
    wire        outer_phase;

    ical_loop u_loop (
        .clock           (clk),
        .reset           (core_reset),
        .test_enable     (scan_en),
        .epoch_closed    (epoch_closed),
        .closed_epoch    (closed_epoch),
        .freeze_inner    (freeze_inner),
        .freeze_outer    (freeze_outer),
        .skew_negative   (skew_negative),
        .inner_epochs    (inner_epochs),
        .outer_epochs    (outer_epochs),
        .step_offset     (step_offset),
        .step_gain       (step_gain),
        .step_skew       (step_skew),
        .deadband_offset (deadband_offset),
        .deadband_gain   (deadband_gain),
        .deadband_skew   (deadband_skew),
        .generation      (generation),
        .stat_read       (loop_stat_read),
        .stat_epoch      (loop_stat_epoch),
        .stat_phase      (loop_stat_phase),
        .stat_stat       (loop_stat_stat),
        .stat_ready      (loop_stat_ready),
        .stat_data       (loop_stat_data),
        .active_index    (loop_index),
        .active_value    (loop_active),
        .shadow_write    (loop_write),
        .shadow_index    (loop_write_index),
        .shadow_data     (loop_write_data),
        .swap            (loop_swap),
        .busy            (loop_busy),
        .outer_phase     (outer_phase)
    );

    // Registers and AXI slave
    wire        request_toggle;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire [3:0]  request_strobe;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_error;

    ical_registers #(
        .EST_SLOTS (EST_SLOTS)
    ) u_registers (
        .clock              (clk),
        .reset              (core_reset),
        .test_enable        (scan_en),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .request_strobe     (request_strobe),
        .axi_in_reset       (axi_reset),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .freeze_inner       (freeze_inner),
        .freeze_outer       (freeze_outer),
        .skew_negative      (skew_negative),
        .window_rotations   (window_rotations),
        .inner_epochs       (inner_epochs),
        .outer_epochs       (outer_epochs),
        .step_offset        (step_offset),
        .step_gain          (step_gain),
        .step_skew          (step_skew),
        .deadband_offset    (deadband_offset),
        .deadband_gain      (deadband_gain),
        .deadband_skew      (deadband_skew),
        .shadow_write       (register_write),
        .shadow_index       (register_write_index),
        .shadow_data        (register_write_data),
        .copy               (register_copy),
        .swap               (register_swap),
        .coefficient_index  (register_index),
        .active_value       (register_active),
        .shadow_value       (register_shadow),
        .active_set         (active_set),
        .generation         (generation),
        .busy               (loop_busy),
        .outer_phase        (outer_phase),
        .epoch              (epoch),
        .block_end          (block_end),
        .block_good         (block_good),
        .stat_read          (register_stat_read),
        .stat_epoch         (register_stat_epoch),
        .stat_phase         (register_stat_phase),
        .stat_stat          (register_stat_stat),
        .stat_ready         (register_stat_ready),
        .stat_data          (register_stat_data)
    );

    ical_axi_slave u_axi (
        .aclk               (aclk),
        .reset_immediate    (axi_reset_immediate),
        .reset              (axi_reset),
        .core_reset         (core_reset),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .request_strobe     (request_strobe),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
