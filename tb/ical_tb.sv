// ical testbench

module ical_tb;

  import ical_tb_pkg::*;

  localparam int RING = 4096;
  localparam int RING_MASK = RING - 1;
  localparam int POOL = 1024;
  localparam int CHECK_LAG = 600;
  localparam longint NEVER = 64'sd1 <<< 60;

  // rising clk edges after rst_n rises: input cycle 0, and the first edge at which ddc_valid follows it
  localparam int CYCLE_ZERO_EDGE = 5;
  localparam int DDC_VALID_EDGE = 16;

  // ports
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [95:0]  adc_data = '0;
  logic [3:0]   adc_ph0 = '0;
  logic         adc_valid = 1'b0;
  wire  [127:0] ddc_data;
  wire          ddc_valid;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h5A3C;
  wire  [15:0]  scan_out;

  ical dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .adc_ph0       (adc_ph0),
    .adc_valid     (adc_valid),
    .ddc_data      (ddc_data),
    .ddc_valid     (ddc_valid),
    .aclk          (aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int axi_violations;
  int axi_handshakes;

  axi_checker u_axi_checker (
    .clk        (clk),
    .aclk       (aclk),
    .aresetn    (s_axi_aresetn),
    .core_rst_n (rst_n),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .violations (axi_violations),
    .handshakes (axi_handshakes)
  );

  // clocks, edge count and the bench's view of the reset synchronizers
  longint edge_total = 0;
  int     core_run = 0;
  int     axi_run = 0;
  int     core_aclk_run = 0;
  int     hist_n [RING];

  initial begin : clock_generator
    real next_time;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    next_time = period_ns / 2.0;
    forever begin
      #(next_time - $realtime);
      next_time = next_time + period_ns / 2.0;
      clk = 1'b1;
      aclk = ~aclk;
      edge_total++;
      core_run = rst_n ? core_run + 1 : 0;
      if (aclk) begin
        axi_run = s_axi_aresetn ? axi_run + 1 : 0;
        core_aclk_run = rst_n ? core_aclk_run + 1 : 0;
      end
      hist_n[edge_total & RING_MASK] = rst_n ? core_run - CYCLE_ZERO_EDGE : -1000;
      #(next_time - $realtime);
      next_time = next_time + period_ns / 2.0;
      clk = 1'b0;
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // drive resets a quarter period after a falling edge, away from every sampling point
  task automatic quarter_after_fall();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // run settings and results
  string  test_name = "workload";
  string  part_name = "workload";
  bit     full_depth = 1'b0;
  longint part_start_edge = 0;
  real    period_ns = 0.888889;
  int     est_slots = 4;
  int     errors = 0;
  int     notes = 0;
  longint checked_cycles = 0;
  longint checked_samples = 0;
  localparam logic [31:0] RANDOM_SEED = 32'h2545F491;
  logic [31:0] random_state = RANDOM_SEED;

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // draw unit normal noise by the Box-Muller transform
  function automatic real random_normal();
    real radius, angle;
    radius = $sqrt(-2.0 * $ln((real'(random32() >> 8) + 1.0) / 16777216.0));
    angle = 2.0 * 3.14159265358979 * real'(random32() >> 8) / 16777216.0;
    return radius * $cos(angle);
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_total, what);
    else if (errors == 41)
      $display("ERROR further errors are not printed");
  endfunction

  function automatic void note(string what);
    notes++;
    $display("NOTE edge %0d: %s", edge_total, what);
  endfunction

  // ------------------------------------------------------------------
  // coefficient pool and the bench's model of the bank
  // ------------------------------------------------------------------

  logic signed [31:0] pool [POOL][ENTRIES];
  int                 pool_next = 1;
  logic signed [31:0] bank_active [ENTRIES];
  logic signed [31:0] bank_shadow [ENTRIES];
  int                 generation = 0;
  int                 active_select = 0;
  int                 current_set = 0;
  longint             unknown_until = 4;

  function automatic int pool_store(logic signed [31:0] entries [ENTRIES]);
    int id;
    id = pool_next;
    pool_next = (pool_next + 1) % POOL;
    if (pool_next == 0)
      pool_next = 1;
    for (int i = 0; i < ENTRIES; i++)
      pool[id][i] = entries[i];
    return id;
  endfunction

  function automatic void bank_reset();
    for (int i = 0; i < ENTRIES; i++) begin
      bank_active[i] = entry_default(i);
      bank_shadow[i] = entry_default(i);
      pool[0][i] = entry_default(i);
    end
    generation = 0;
    active_select = 0;
  endfunction

  // ------------------------------------------------------------------
  // input and output history
  // ------------------------------------------------------------------

  logic [95:0]  hist_data [RING];
  logic [3:0]   hist_ph0 [RING];
  logic         hist_valid [RING];
  int           hist_set [RING];
  logic [127:0] obs_data [RING];
  logic         obs_valid [RING];
  logic         obs_gate [RING];

  // stimulus sources
  typedef enum int {STIM_RANDOM, STIM_XORSHIFT, STIM_CONST, STIM_FILE, STIM_NOISE, STIM_TONES, STIM_PATTERN} stim_kind_t;

  stim_kind_t  stim_kind = STIM_RANDOM;
  int          gap_per_mille = 0;
  int          jump_per_mille = 0;
  logic [3:0]  ph0_start = 4'd0;
  logic [3:0]  last_ph0 = 4'd0;
  logic [11:0] const_sample = 12'h800;
  int          hold_pattern [4] = '{0, 0, 0, 0};
  longint      valid_cycle_limit = NEVER;
  logic [31:0] xorshift_state;
  longint      xorshift_cycle = -1;
  int          noise_offset_phase = 5;
  int          noise_gain_phase = 10;
  real         noise_gain = 1.02;
  int          noise_amplitude = 1000;
  int          noise_dc_phase = -1;
  real         noise_dc = 0.0;
  int          noise_sign [2][8];
  int          tone_count = 0;
  real         tone_frequency [8];
  real         tone_amplitude [8];
  real         tone_phase [8];
  longint      tone_origin = 0;
  real         tone_noise = 0.0;
  real         hold_delay [4];
  int          gap_rotation_cycle = -1;
  int          gap_rotation_cycle_second = -1;
  bit          valid_held_low = 1'b0;

  // lanes vectors
  localparam int FILE_LINES = 8192;
  logic [15:0]  coef_lines [ENTRIES];
  logic [103:0] stim_lines [FILE_LINES];
  logic [135:0] expect_lines [FILE_LINES];
  int           file_length = 0;
  int           file_position = 0;
  longint       file_first_edge = NEVER;
  int           file_compared = 0;
  int           file_mismatches = 0;
  int           file_reference_disagreements = 0;

  function automatic logic [11:0] clamp12(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded[11:0];
  endfunction

  // choose the sample cycle for the next edge
  task automatic drive_next(longint edge_number);
    logic [95:0] data;
    logic [3:0]  ph0;
    logic        valid;
    longint      cycle;
    cycle = rst_n ? longint'(core_run + 1 - CYCLE_ZERO_EDGE) : -1000;
    data = '0;
    ph0 = last_ph0 + 4'd8;
    valid = 1'b1;

    case (stim_kind)
      STIM_RANDOM: begin
        for (int s = 0; s < 8; s++)
          data[12*s +: 12] = random32() >> 20;
        if (jump_per_mille > 0 && random_below(1000) < jump_per_mille)
          ph0 = random32() >> 28;
        if (gap_per_mille > 0 && random_below(1000) < gap_per_mille)
          valid = 1'b0;
      end
      STIM_XORSHIFT: begin
        ph0 = ph0_start + 4'(8 * cycle);
        valid = cycle >= 0 && cycle <= valid_cycle_limit;
        if (cycle >= 0 && cycle == xorshift_cycle + 1) begin
          for (int s = 0; s < 8; s++) begin
            xorshift_state = xorshift(xorshift_state);
            data[12*s +: 12] = xorshift_state[31:20];
          end
          xorshift_cycle = cycle;
        end else if (cycle >= 0 && cycle != xorshift_cycle + 1) begin
          fail($sformatf("xorshift stream lost its place at cycle %0d", cycle));
        end
      end
      STIM_CONST: begin
        ph0 = ph0_start + 4'(8 * cycle);
        for (int s = 0; s < 8; s++)
          data[12*s +: 12] = const_sample;
      end
      STIM_PATTERN: begin
        ph0 = ph0_start + 4'(8 * cycle);
        for (int s = 0; s < 8; s++)
          data[12*s +: 12] = 12'(hold_pattern[(int'(ph0) + s) % 4]);
      end
      STIM_FILE: begin
        if (file_position < file_length) begin
          if (file_position == 0)
            file_first_edge = edge_number;
          {valid, ph0, data} = stim_lines[file_position][100:0];
          file_position++;
        end else begin
          for (int s = 0; s < 8; s++)
            data[12*s +: 12] = random32() >> 20;
          if (random_below(1000) < 30)
            ph0 = random32() >> 28;
          if (random_below(1000) < 50)
            valid = 1'b0;
        end
      end
      STIM_NOISE: begin
        int group;
        ph0 = ph0_start + 4'(8 * cycle);
        group = int'(((cycle % 8) + 8) % 8);
        for (int s = 0; s < 8; s++) begin
          int  phase;
          real sample;
          phase = (int'(ph0) + s) % 16;
          if (group % 4 < 2)
            noise_sign[group % 2][s] = random32() >> 31 ? 1 : -1;
          sample = (group % 4 < 2 ? 1.0 : -1.0) * noise_sign[group % 2][s] * noise_amplitude;
          if (phase == noise_gain_phase)
            sample = sample * noise_gain;
          if (phase == noise_offset_phase && group < 4)
            sample = sample + 1.0;
          if (phase == noise_dc_phase)
            sample = sample + noise_dc;
          data[12*s +: 12] = clamp12(sample);
        end
      end
      STIM_TONES: begin
        for (int s = 0; s < 8; s++) begin
          real t;
          real sample;
          t = real'(8 * (edge_number - tone_origin) + s) + hold_delay[(int'(ph0) + s) % 4];
          sample = 0.0;
          for (int k = 0; k < tone_count; k++)
            sample = sample + tone_amplitude[k] * $cos(2.0 * 3.14159265358979 * tone_frequency[k] * t + tone_phase[k]);
          if (tone_noise > 0.0)
            sample = sample + tone_noise * random_normal();
          data[12*s +: 12] = clamp12(sample);
        end
      end
      default: ;
    endcase
    if (cycle >= 0 && (cycle % 256 == gap_rotation_cycle || cycle % 256 == gap_rotation_cycle_second))
      valid = 1'b0;
    if (valid_held_low)
      valid = 1'b0;

    adc_data = data;
    adc_ph0 = ph0;
    adc_valid = valid;
    last_ph0 = ph0;
    hist_data[edge_number & RING_MASK] = data;
    hist_ph0[edge_number & RING_MASK] = ph0;
    hist_valid[edge_number & RING_MASK] = valid;
    hist_set[edge_number & RING_MASK] = edge_number <= unknown_until ? -1 : current_set;
  endtask

  // ------------------------------------------------------------------
  // reference of the correction lane
  // ------------------------------------------------------------------

  // pending swap, found at the outputs between switch_low and switch_high
  bit     switch_pending = 1'b0;
  int     switch_new_set = -1;
  longint switch_low = 0;
  longint switch_high = NEVER;
  longint last_switch_edge = -1;
  int     switches_resolved = 0;

  longint rounding_ties = 0;

  function automatic int set_at(longint capture, longint switch_edge, int new_set);
    if (capture >= switch_edge)
      return new_set;
    return hist_set[capture & RING_MASK];
  endfunction

  function automatic logic [127:0] expected_cycle(longint capture, longint switch_edge, int new_set);
    longint y [24];
    logic [127:0] result;
    int centre_set;
    for (int c = 0; c < 3; c++) begin
      longint edge_c;
      int id;
      edge_c = capture - 1 + c;
      id = set_at(edge_c, switch_edge, new_set);
      for (int s = 0; s < 8; s++) begin
        int phase;
        phase = (int'(hist_ph0[edge_c & RING_MASK]) + s) % 16;
        y[8*c + s] = lane_y(hist_data[edge_c & RING_MASK][12*s +: 12], pool[id][phase], pool[id][16 + phase]);
      end
    end
    centre_set = set_at(capture, switch_edge, new_set);
    for (int s = 0; s < 8; s++) begin
      longint d1, d2, d3, e, m, z, skew;
      int phase;
      phase = (int'(hist_ph0[capture & RING_MASK]) + s) % 16;
      skew = longint'(pool[centre_set][32 + phase % 4]);
      d1 = y[8 + s + 1] - y[8 + s - 1];
      d2 = y[8 + s + 2] - y[8 + s - 2];
      d3 = y[8 + s + 3] - y[8 + s - 3];
      e = 96 * d1 - 19 * d2 + 2 * d3;
      m = skew * e;
      z = (y[8 + s] <<< 22) - m;
      if ((z & ((64'sd1 <<< 36) - 1)) == (64'sd1 <<< 35))
        rounding_ties++;
      result[16*s +: 16] = round_saturate(z);
    end
    return result;
  endfunction

  function automatic bit sets_known(longint capture);
    for (longint c = capture - 1; c <= capture + 1; c++)
      if (hist_set[c & RING_MASK] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // estimator model
  // ------------------------------------------------------------------

  bit     est_on = 1'b0;
  int     est_blocks_per_epoch = 128;
  longint est_prev_cycle = -2000;
  bit     est_prev_valid = 1'b0;
  logic [3:0] est_prev_ph0;
  logic [127:0] est_prev_out;
  int     est_good = 0;
  longint est_block_s1 [16];
  longint est_block_s2 [16];
  longint est_block_r [16];
  int     est_block_count [16];
  bit     est_mask [16];
  longint est_count [16];
  int     est_epoch_generation = 0;
  int     est_epoch = 0;
  int     est_discards = 0;
  int     est_closed = 0;
  logic [63:0] est_ring [16][16][4];
  bit     est_ring_known [16];

  function automatic void est_clear_block();
    for (int p = 0; p < 16; p++) begin
      est_block_s1[p] = 0;
      est_block_s2[p] = 0;
      est_block_r[p] = 0;
      est_block_count[p] = 0;
    end
  endfunction

  function automatic void est_restart();
    est_clear_block();
    for (int p = 0; p < 16; p++) begin
      est_mask[p] = 1'b0;
      est_count[p] = 0;
    end
    est_good = 0;
    est_epoch = 0;
    est_discards = 0;
    est_closed = 0;
    est_epoch_generation = 0;
    est_prev_cycle = -2000;
  endfunction

  function automatic longint out_sample(logic [127:0] out, int lane);
    return longint'($signed(out[16*lane +: 16]));
  endfunction

  function automatic void est_step(longint cycle, bit valid, logic [3:0] ph0, logic [127:0] out);
    bit v;
    v = valid && cycle >= 0;
    if (cycle == 0)
      est_restart();
    if (cycle > 0 && est_prev_cycle != cycle - 1)
      return;

    // finish the previous cycle now that lane 0 of this one is known
    if (est_prev_cycle >= 0 && est_prev_cycle == cycle - 1) begin
      int block;
      block = int'(est_prev_cycle / 32) % 8;
      for (int j = 0; j < est_slots; j++) begin
        int lane, phase;
        longint x, next;
        lane = (block * est_slots + j) % 8;
        phase = (int'(est_prev_ph0) + lane) % 16;
        x = out_sample(est_prev_out, lane);
        next = lane < 7 ? out_sample(est_prev_out, lane + 1) : out_sample(out, 0);
        est_block_s1[phase] += x;
        est_block_s2[phase] += x * x;
        est_block_r[phase] += x * next;
        est_block_count[phase]++;
      end
    end

    // chain of valid cycles advancing by 8
    if (!v)
      est_good = 0;
    else if (est_prev_cycle == cycle - 1 && est_prev_valid && ph0 == est_prev_ph0 + 4'd8)
      est_good++;
    else
      est_good = 1;

    // block decision
    if (cycle >= 32 && cycle % 32 == 0) begin
      longint block;
      int slot;
      block = cycle / 32 - 1;
      slot = est_epoch % 16;
      if (est_good >= 34) begin
        for (int p = 0; p < 16; p++) begin
          if (est_block_count[p] == 0)
            continue;
          if (!est_mask[p]) begin
            est_ring[slot][p][0] = est_block_s1[p];
            est_ring[slot][p][1] = est_block_s2[p];
            est_ring[slot][p][2] = est_block_r[p];
            est_mask[p] = 1'b1;
          end else begin
            est_ring[slot][p][0] = saturate_signed(longint'(est_ring[slot][p][0]) + est_block_s1[p], 36);
            est_ring[slot][p][1] = saturate_unsigned(longint'(est_ring[slot][p][1]) + est_block_s2[p], 51);
            est_ring[slot][p][2] = saturate_signed(longint'(est_ring[slot][p][2]) + est_block_r[p], 52);
          end
          est_count[p] += est_block_count[p];
        end
      end else begin
        est_discards++;
      end
      est_clear_block();
      if ((block + 1) % est_blocks_per_epoch == 0) begin
        for (int p = 0; p < 16; p++) begin
          if (!est_mask[p]) begin
            est_ring[slot][p][0] = 0;
            est_ring[slot][p][1] = 0;
            est_ring[slot][p][2] = 0;
          end
          est_ring[slot][p][3] = {16'd0, 16'(est_epoch_generation), 32'(est_count[p])};
          est_mask[p] = 1'b0;
          est_count[p] = 0;
        end
        est_ring_known[slot] = 1'b1;
        est_epoch++;
        est_closed++;
        est_epoch_generation = generation;
      end
    end

    est_prev_cycle = cycle;
    est_prev_valid = v;
    est_prev_ph0 = ph0;
    est_prev_out = out;
  endfunction

  // ------------------------------------------------------------------
  // output checks, run a fixed lag behind the outputs
  // ------------------------------------------------------------------

  longint check_next = 8;
  longint marker_capture = -1;
  int     latency_seen = -1;
  bit     throughput_on = 1'b0;
  longint throughput_cycles = 0;
  longint throughput_valid = 0;
  longint mismatch_prints = 0;

  function automatic void report_mismatch(longint capture, logic [127:0] expected, logic [127:0] seen);
    mismatch_prints++;
    if (mismatch_prints <= 8)
      fail($sformatf("capture edge %0d: ddc_data %h, expected %h (ph0 %0d, set %0d)", capture, seen, expected,
                     hist_ph0[capture & RING_MASK], hist_set[capture & RING_MASK]));
    else
      errors++;
  endfunction

  // narrow the swap point with this output, then commit it once it is fixed
  function automatic bit check_switch(longint capture, logic [127:0] seen);
    bit match_all_new, match_at, match_next, match_old;
    bit any_new, any_at, any_next, any_old;
    longint low, high;
    any_new = switch_low <= capture - 1 && switch_low <= switch_high;
    any_at = switch_low <= capture && capture <= switch_high;
    any_next = switch_low <= capture + 1 && capture + 1 <= switch_high;
    any_old = switch_high >= capture + 2;
    match_all_new = any_new && expected_cycle(capture, capture - 1, switch_new_set) == seen;
    match_at = any_at && expected_cycle(capture, capture, switch_new_set) == seen;
    match_next = any_next && expected_cycle(capture, capture + 1, switch_new_set) == seen;
    match_old = any_old && expected_cycle(capture, NEVER, switch_new_set) == seen;
    if (!(match_all_new || match_at || match_next || match_old)) begin
      report_mismatch(capture, expected_cycle(capture, NEVER, switch_new_set), seen);
      $display("       after a swap the output matches neither the old set, the new set nor one switch point");
      return 1'b0;
    end
    low = NEVER;
    high = -1;
    if (match_all_new) begin
      low = switch_low;
      high = capture - 1;
    end
    if (match_at) begin
      if (capture < low) low = capture;
      if (capture > high) high = capture;
    end
    if (match_next) begin
      if (capture + 1 < low) low = capture + 1;
      if (capture + 1 > high) high = capture + 1;
    end
    if (match_old) begin
      if (capture + 2 < low) low = capture + 2;
      high = switch_high;
    end
    switch_low = low;
    switch_high = high;
    return 1'b1;
  endfunction

  function automatic void commit_switch(longint upto);
    for (longint c = switch_low; c <= upto; c++)
      if (hist_set[c & RING_MASK] >= 0)
        hist_set[c & RING_MASK] = switch_new_set;
    current_set = switch_new_set;
    last_switch_edge = switch_low;
    switches_resolved++;
    switch_pending = 1'b0;
  endfunction

  function automatic void check_capture(longint capture, longint now);
    int out_edge;
    logic expect_valid;
    logic [127:0] expected;
    logic [127:0] seen;
    bit known;
    out_edge = int'((capture + 11) & RING_MASK);
    expect_valid = obs_gate[out_edge] && hist_valid[capture & RING_MASK];
    seen = obs_data[out_edge];
    if (obs_valid[out_edge] !== expect_valid) begin
      mismatch_prints++;
      if (mismatch_prints <= 8)
        fail($sformatf("capture edge %0d: ddc_valid %b, expected %b", capture, obs_valid[out_edge], expect_valid));
      else
        errors++;
    end

    known = sets_known(capture);
    if (switch_pending && capture + 1 >= switch_low) begin
      if (!known)
        return;
      void'(check_switch(capture, seen));
      if (switch_pending && capture >= switch_high + 1)
        commit_switch(now + 1);
      expected = seen;
    end else if (known) begin
      expected = expected_cycle(capture, NEVER, -1);
      if (expected !== seen)
        report_mismatch(capture, expected, seen);
    end else begin
      est_prev_cycle = -2000;
      return;
    end
    checked_cycles++;
    if (expect_valid)
      checked_samples += 8;

    // lanes vectors
    if (file_length > 0 && capture >= file_first_edge && capture < file_first_edge + file_length) begin
      int line;
      logic [127:0] model_data;
      logic model_valid;
      line = int'(capture - file_first_edge);
      model_data = expect_lines[line][127:0];
      model_valid = expect_lines[line][128];
      if (expect_lines[line][132]) begin
        file_compared++;
        if (model_valid !== obs_valid[out_edge] || model_data !== seen) begin
          file_mismatches++;
          if (file_mismatches <= 5)
            fail($sformatf("lanes line %0d: ddc_valid %b ddc_data %h, vector %b %h", line, obs_valid[out_edge], seen,
                           model_valid, model_data));
        end
        if (model_data !== expected || model_valid !== expect_valid) begin
          file_reference_disagreements++;
          if (file_reference_disagreements <= 5)
            fail($sformatf("lanes line %0d: the bench reference gives %b %h, the vector %b %h", line, expect_valid,
                           expected, model_valid, model_data));
        end
      end
    end

    // estimator model
    if (est_on)
      est_step(longint'(hist_n[capture & RING_MASK]), hist_valid[capture & RING_MASK], hist_ph0[capture & RING_MASK],
               expected);

    // latency on a marker sample
    if (capture == marker_capture) begin
      latency_seen = -1;
      for (int l = 1; l <= 24; l++) begin
        if (obs_data[(capture + l) & RING_MASK] === expected) begin
          latency_seen = l;
          break;
        end
      end
      $display("MARKER capture edge %0d, corrected sample seen after %0d edges", capture, latency_seen);
      if (latency_seen != 11)
        fail($sformatf("latency is %0d edges, expected 11", latency_seen));
    end
  endfunction

  // per-cycle work on every falling clk edge
  always @(negedge clk) begin : cycle_work
    longint now;
    now = edge_total;
    obs_data[now & RING_MASK] = ddc_data;
    obs_valid[now & RING_MASK] = ddc_valid;
    obs_gate[now & RING_MASK] = rst_n && core_run >= DDC_VALID_EDGE;
    if (scan_out !== 16'd0)
      fail($sformatf("scan_out is %h with scan_en low", scan_out));
    if (throughput_on) begin
      throughput_cycles++;
      if (ddc_valid)
        throughput_valid += 8;
    end

    drive_next(now + 1);

    while (check_next + 11 + CHECK_LAG <= now) begin
      if (switch_pending && switch_new_set < 0 && check_next + 1 >= switch_low)
        break;
      check_capture(check_next, now);
      check_next++;
    end
    if (now - check_next > RING - 64)
      fail("output checks fell too far behind");
  end

  // let the checks catch up with everything driven so far
  task automatic drain_checks();
    longint target;
    target = edge_total;
    while (check_next < target - 16 && edge_total < target + 3 * RING)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  int axi_timeout = 400;
  int accesses_since_axi_reset = 0;
  int answers_since_core_reset = 0;
  int bready_delay_max = 0;

  // just after and just before an aclk rising edge
  task automatic to_drive();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic to_sample();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic run_issue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output bit accepted);
    bit address_done, data_done;
    int guard;
    to_drive();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    guard = 0;
    accepted = 1'b1;
    while (!(address_done && data_done)) begin
      to_sample();
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      to_drive();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      guard++;
      if (guard > axi_timeout) begin
        fail($sformatf("write to %h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        accepted = 1'b0;
        return;
      end
    end
    accesses_since_axi_reset++;
  endtask

  task automatic run_take_write_response(output logic [1:0] response, output bit answered);
    int guard;
    int delay;
    bit taken;
    delay = bready_delay_max > 0 ? random_below(bready_delay_max + 1) : 0;
    s_axi_bready = delay == 0;
    guard = 0;
    taken = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    while (!taken) begin
      to_sample();
      if (s_axi_bvalid && s_axi_bready) begin
        taken = 1'b1;
        response = s_axi_bresp;
        answers_since_core_reset++;
      end
      to_drive();
      if (taken) s_axi_bready = 1'b0;
      else if (delay > 0) begin
        delay--;
        s_axi_bready = delay == 0;
      end
      guard++;
      if (guard > axi_timeout) begin
        fail("write response missing");
        s_axi_bready = 1'b0;
        return;
      end
    end
    answered = 1'b1;
  endtask

  task automatic run_issue_read(input logic [11:0] address, output bit accepted);
    int guard;
    bit done;
    to_drive();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    guard = 0;
    done = 1'b0;
    accepted = 1'b1;
    while (!done) begin
      to_sample();
      if (s_axi_arvalid && s_axi_arready) done = 1'b1;
      to_drive();
      if (done) s_axi_arvalid = 1'b0;
      guard++;
      if (guard > axi_timeout) begin
        fail($sformatf("read of %h not accepted", address));
        s_axi_arvalid = 1'b0;
        accepted = 1'b0;
        return;
      end
    end
    accesses_since_axi_reset++;
  endtask

  task automatic run_take_read_response(output logic [31:0] data, output logic [1:0] response, output bit answered);
    int guard;
    int delay;
    bit taken;
    delay = bready_delay_max > 0 ? random_below(bready_delay_max + 1) : 0;
    s_axi_rready = delay == 0;
    guard = 0;
    taken = 1'b0;
    answered = 1'b0;
    data = 'x;
    response = 2'bxx;
    while (!taken) begin
      to_sample();
      if (s_axi_rvalid && s_axi_rready) begin
        taken = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
        answers_since_core_reset++;
      end
      to_drive();
      if (taken) s_axi_rready = 1'b0;
      else if (delay > 0) begin
        delay--;
        s_axi_rready = delay == 0;
      end
      guard++;
      if (guard > axi_timeout) begin
        fail("read response missing");
        s_axi_rready = 1'b0;
        return;
      end
    end
    answered = 1'b1;
  endtask

  // One process drives the master's handshakes, so the simulator builds them once and not at every call site.
  // A call hands its arguments over and waits for that process to finish, with no change of timing.
  typedef enum int {MASTER_WRITE, MASTER_WRITE_RESPONSE, MASTER_READ, MASTER_READ_RESPONSE} master_step_t;

  master_step_t master_step;
  logic [11:0]  master_address;
  logic [31:0]  master_data;
  logic [3:0]   master_strobe;
  logic [1:0]   master_response;
  bit           master_flag;
  int           master_requests = 0;
  int           master_served = 0;

  initial forever begin : axi_master
    wait (master_requests != master_served);
    case (master_step)
      MASTER_WRITE:          run_issue_write(master_address, master_data, master_strobe, master_flag);
      MASTER_WRITE_RESPONSE: run_take_write_response(master_response, master_flag);
      MASTER_READ:           run_issue_read(master_address, master_flag);
      default:               run_take_read_response(master_data, master_response, master_flag);
    endcase
    master_served++;
  end

  task automatic master_run(master_step_t step);
    master_step = step;
    master_requests++;
    wait (master_served == master_requests);
  endtask

  task automatic issue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output bit accepted);
    master_address = address;
    master_data = data;
    master_strobe = strobe;
    master_run(MASTER_WRITE);
    accepted = master_flag;
  endtask

  task automatic take_write_response(output logic [1:0] response, output bit answered);
    master_run(MASTER_WRITE_RESPONSE);
    response = master_response;
    answered = master_flag;
  endtask

  task automatic issue_read(input logic [11:0] address, output bit accepted);
    master_address = address;
    master_run(MASTER_READ);
    accepted = master_flag;
  endtask

  task automatic take_read_response(output logic [31:0] data, output logic [1:0] response, output bit answered);
    master_run(MASTER_READ_RESPONSE);
    data = master_data;
    response = master_response;
    answered = master_flag;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    bit accepted, answered;
    response = 2'bxx;
    issue_write(address, data, strobe, accepted);
    if (accepted)
      take_write_response(response, answered);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted, answered;
    data = 'x;
    response = 2'bxx;
    issue_read(address, accepted);
    if (accepted)
      take_read_response(data, response, answered);
  endtask

  // checked accesses
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write %h to %h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, response, strobe);
    if (response !== RESP_SLVERR)
      fail($sformatf("write %h to %h (strobe %b) answered %0d, expected SLVERR", data, address, strobe, response));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h answered %0d, expected OKAY", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected)
      fail($sformatf("read of %h %s gave %h, expected %h", address, what, data, expected));
  endtask

  task automatic read_error(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_SLVERR)
      fail($sformatf("read of %h answered %0d, expected SLVERR", address, response));
  endtask

  // ------------------------------------------------------------------
  // coefficient programming through the shadow set
  // ------------------------------------------------------------------

  task automatic write_shadow(int entry, logic [31:0] value);
    write_ok(REG_SHADOW + 12'(4 * entry), value);
    bank_shadow[entry] = entry_stored(entry, value);
  endtask

  // a swap is expected to show at the outputs after this access
  task automatic expect_swap_start();
    logic signed [31:0] swapped [ENTRIES];
    for (int i = 0; i < ENTRIES; i++) begin
      swapped[i] = bank_shadow[i];
      bank_shadow[i] = bank_active[i];
      bank_active[i] = swapped[i];
    end
    switch_new_set = pool_store(bank_active);
    switch_low = edge_total - 2;
    switch_high = NEVER;
    switch_pending = 1'b1;
    generation = (generation + 1) % 65536;
    active_select ^= 1;
    clear_outer_sums();
  endtask

  task automatic software_swap();
    logic [1:0] response;
    bit accepted, answered;
    logic [31:0] status;
    issue_write(REG_COMMAND, 32'h1, 4'hF, accepted);
    expect_swap_start();
    take_write_response(response, answered);
    if (response !== RESP_OKAY)
      fail($sformatf("swap command answered %0d", response));
    switch_high = edge_total + 8;
    read_ok(REG_STATUS, status);
    if (status[2] !== 1'(active_select) || status[31:16] !== 16'(generation))
      fail($sformatf("STATUS after a swap is %h, expected ACTIVE_SET %0d GENERATION %0d", status, active_select,
                     generation));
  endtask

  task automatic software_copy();
    write_ok(REG_COMMAND, 32'h2);
    for (int i = 0; i < ENTRIES; i++)
      bank_shadow[i] = bank_active[i];
  endtask

  task automatic wait_switch_resolved();
    int guard;
    guard = 0;
    while (switch_pending && guard < 2 * RING) begin
      @(negedge clk);
      guard++;
    end
    if (switch_pending)
      fail("swap point never resolved");
  endtask

  task automatic program_shadow(logic signed [31:0] entries [ENTRIES]);
    for (int i = 0; i < ENTRIES; i++)
      write_shadow(i, entries[i]);
  endtask

  task automatic check_bank_readback(string label);
    logic [31:0] data;
    for (int i = 0; i < ENTRIES; i++) begin
      read_ok(REG_ACTIVE + 12'(4 * i), data);
      if (data !== bank_active[i])
        fail($sformatf("%s: ACTIVE[%0d] reads %h, expected %h", label, i, data, bank_active[i]));
      read_ok(REG_SHADOW + 12'(4 * i), data);
      if (data !== bank_shadow[i])
        fail($sformatf("%s: SHADOW[%0d] reads %h, expected %h", label, i, data, bank_shadow[i]));
    end
  endtask

  function automatic void random_set(output logic signed [31:0] entries [ENTRIES], input int style);
    for (int i = 0; i < 16; i++) begin
      case (style)
        0: entries[i] = $signed(random_below(601)) - 300;
        default: entries[i] = $signed(random_below(4096)) - 2048;
      endcase
    end
    for (int i = 16; i < 32; i++) begin
      case (style)
        0: entries[i] = 16384 + $signed(random_below(4001)) - 2000;
        default: entries[i] = random_below(65536);
      endcase
    end
    for (int i = 32; i < 36; i++)
      entries[i] = $signed(random_below(4096)) - 2048;

    // odd offsets and gains of an odd multiple of 2^13 with no skew land exactly on rounding ties
    if (style == 2)
      for (int i = 0; i < 16; i++) begin
        entries[i] = 2 * ($signed(random_below(1024)) - 512) + 1;
        entries[16 + i] = 8192 * (2 * random_below(4) + 1);
        if (i < 4) entries[32 + i] = 0;
      end
  endfunction

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  task automatic assert_core_reset(bit immediate);
    if (switch_pending)
      wait_switch_resolved();
    if (immediate)
      #(period_ns / 4.0);
    else
      quarter_after_fall();
    drop_core_reset();
  endtask

  // take rst_n low now and forget what the reset makes unknown
  task automatic drop_core_reset();
    longint edge_now;
    rst_n = 1'b0;
    answers_since_core_reset = 0;
    edge_now = edge_total;
    switch_pending = 1'b0;
    for (longint c = edge_now - 1; c <= edge_now + 1; c++)
      hist_set[c & RING_MASK] = -1;
    unknown_until = edge_now + 3;
    current_set = 0;
    bank_reset();
    #0.01;
    if (ddc_valid !== 1'b0)
      fail("ddc_valid did not drop at once when rst_n fell");
  endtask

  task automatic release_core_reset();
    quarter_after_fall();
    rst_n = 1'b1;
  endtask

  task automatic assert_axi_reset();
    quarter_after_fall();
    s_axi_aresetn = 1'b0;
    accesses_since_axi_reset = 0;
    #0.01;
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail("BVALID or RVALID did not drop at once when s_axi_aresetn fell");
  endtask

  task automatic release_axi_reset();
    quarter_after_fall();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic start_run();
    bank_reset();
    controller_model_reset();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_edges(20);
    quarter_after_fall();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_edges(2);
  endtask

  task automatic read_info();
    logic [31:0] data;
    read_ok(REG_INFO, data);
    est_slots = int'(data[3:0]);
    if (data[31:4] !== 0 || est_slots < 2 || est_slots > 8)
      fail($sformatf("INFO reads %h, EST_SLOTS must be 2 to 8", data));
    if (est_slots < 2 || est_slots > 8)
      est_slots = 4;
    $display("INFO reads %h, EST_SLOTS %0d", data, est_slots);
  endtask

  function automatic int window_reset_value();
    return (65536 + est_slots - 1) / est_slots;
  endfunction

  function automatic int window_min();
    return (128 + est_slots - 1) / est_slots;
  endfunction

  task automatic measure_latency();
    marker_capture = edge_total + 2;
  endtask

  // ------------------------------------------------------------------
  // status and statistics helpers
  // ------------------------------------------------------------------

  task automatic read_status(output logic [31:0] status);
    read_ok(REG_STATUS, status);
  endtask

  task automatic read_stat_word(int slot, int phase, int stat, output logic [63:0] word);
    logic [31:0] low, high;
    write_ok(REG_STAT_SELECT, {22'd0, 2'(stat), 4'(phase), 4'(slot)});
    read_ok(REG_STAT_LOW, low);
    read_ok(REG_STAT_HIGH, high);
    word = {high, low};
  endtask

  longint epoch_seen_cycle = 0;

  // wait until STATUS.EPOCH leaves the given value
  task automatic wait_epoch_change(input int from_epoch, input int limit_edges, output int epoch, output bit seen);
    logic [31:0] status;
    longint deadline;
    deadline = edge_total + limit_edges;
    seen = 1'b0;
    epoch = from_epoch;
    while (edge_total < deadline) begin
      read_status(status);
      if (int'(status[7:4]) != from_epoch) begin
        epoch = int'(status[7:4]);
        epoch_seen_cycle = longint'(hist_n[edge_total & RING_MASK]);
        seen = 1'b1;
        return;
      end
      wait_edges(8);
    end
  endtask

  // wait for the controller's run on the epoch that just closed
  task automatic wait_run_done(output int busy_edges, output bit was_busy);
    logic [31:0] status;
    longint start, first_busy;
    start = edge_total;
    was_busy = 1'b0;
    busy_edges = 0;
    first_busy = -1;
    while (edge_total < start + 900) begin
      read_status(status);
      if (status[0]) begin
        if (!was_busy) first_busy = edge_total;
        was_busy = 1'b1;
      end else if (was_busy) begin
        busy_edges = int'(edge_total - start);
        return;
      end
    end
    if (was_busy)
      fail("controller still busy 900 cycles after the epoch closed");
  endtask

  // ------------------------------------------------------------------
  // tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    logic signed [31:0] entries [ENTRIES];
    logic [31:0] data;
    stim_kind = STIM_RANDOM;
    start_run();
    read_info();
    measure_latency();
    bready_delay_max = 2;
    write_ok(REG_CONTROL, 32'h3);
    throughput_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      $display("workload: coefficient set %0d", round);
      random_set(entries, round == 3 ? 2 : round % 2);
      if (round == 2) begin
        software_copy();
        for (int i = 0; i < 8; i++)
          write_shadow(random_below(ENTRIES), random32());
      end else begin
        program_shadow(entries);
      end
      software_swap();
      wait_switch_resolved();
      $display("workload: swap %0d took effect from capture edge %0d", round, last_switch_edge);
    end
    while (throughput_cycles < 4000)
      wait_edges(16);
    throughput_on = 1'b0;
    check_bank_readback("workload");
    $display("FIGURE samples_per_cycle %0.4f", real'(throughput_valid) / real'(throughput_cycles));
    $display("workload: %0d valid samples in %0d cycles", throughput_valid, throughput_cycles);
    if (throughput_valid != 8 * throughput_cycles)
      fail("the output did not carry eight valid samples on every cycle");
  endtask

  task automatic load_lanes_vectors(output bit ok);
    int fd;
    ok = 1'b0;
    foreach (stim_lines[i]) stim_lines[i] = {104{1'b1}};
    foreach (expect_lines[i]) expect_lines[i] = {136{1'b1}};
    foreach (coef_lines[i]) coef_lines[i] = 'x;
    fd = $fopen("tests/cases/lanes.coef.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/lanes.coef.hex is missing");
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/lanes.coef.hex", coef_lines);
    $readmemh("tests/cases/lanes.stim.hex", stim_lines);
    $readmemh("tests/cases/lanes.expect.hex", expect_lines);
    file_length = 0;
    while (file_length < FILE_LINES && stim_lines[file_length][103:101] == 3'b000)
      file_length++;
    for (int i = 0; i < file_length; i++)
      if (expect_lines[i][135:133] != 3'b000 || expect_lines[i][131:129] != 3'b000) begin
        fail($sformatf("lanes.expect.hex line %0d is malformed", i));
        return;
      end
    $display("lanes: %0d vector lines", file_length);
    ok = file_length > 0;
  endtask

  task automatic test_lanes();
    logic signed [31:0] entries [ENTRIES];
    bit ok;
    load_lanes_vectors(ok);
    stim_kind = STIM_RANDOM;
    start_run();
    read_info();
    measure_latency();
    write_ok(REG_CONTROL, 32'h3);
    for (int i = 0; i < ENTRIES; i++)
      entries[i] = entry_is_gain(i) ? {16'd0, coef_lines[i]} : {{16{coef_lines[i][15]}}, coef_lines[i]};
    program_shadow(entries);
    software_swap();
    wait_switch_resolved();
    if (!ok)
      return;
    file_position = 0;
    stim_kind = STIM_FILE;
    while (file_position < file_length)
      wait_edges(64);
    $display("lanes: vectors driven from capture edge %0d, now random with valid gaps and ph0 jumps", file_first_edge);
    wait_edges(2000);
    drain_checks();
    $display("lanes: %0d vector lines compared, %0d mismatches", file_compared, file_mismatches);
  endtask

  task automatic test_swap();
    logic signed [31:0] entries [ENTRIES];
    logic signed [31:0] kept [ENTRIES];
    logic [31:0] status;
    logic [31:0] data;
    stim_kind = STIM_RANDOM;
    valid_held_low = 1'b1;
    start_run();
    read_info();
    measure_latency();
    wait_edges(200);
    freeze_without_samples("from reset with adc_valid low");
    valid_held_low = 1'b0;

    // DR-3 with two very different sets
    for (int i = 0; i < 16; i++) entries[i] = (i % 2) ? 32'sd1500 : -32'sd1500;
    for (int i = 16; i < 32; i++) entries[i] = (i % 2) ? 32'sd32768 : 32'sd8192;
    for (int i = 32; i < 36; i++) entries[i] = (i % 2) ? 32'sd2047 : -32'sd2048;
    program_shadow(entries);
    read_status(status);
    software_swap();
    wait_switch_resolved();
    $display("swap: set B active from capture edge %0d on all eight lanes", last_switch_edge);
    for (int i = 0; i < 16; i++) entries[i] = (i % 2) ? -32'sd900 : 32'sd1900;
    for (int i = 16; i < 32; i++) entries[i] = (i % 2) ? 32'sd12000 : 32'sd50000;
    for (int i = 32; i < 36; i++) entries[i] = (i % 2) ? -32'sd1200 : 32'sd700;
    program_shadow(entries);
    software_swap();
    wait_switch_resolved();
    $display("swap: set A active again from capture edge %0d", last_switch_edge);

    // DR-11 copy, edit one entry, swap, read back
    software_copy();
    check_bank_readback("after copy");
    write_shadow(20, 32'h0000_6A5C);
    software_swap();
    wait_switch_resolved();
    check_bank_readback("after copy, edit and swap");

    // shadow writes and commands refused unless both loops are frozen
    for (int control = 0; control < 3; control++) begin
      write_ok(REG_CONTROL, control);
      write_error(REG_SHADOW + 12'(4 * 3), 32'h0000_0123);
      write_error(REG_SHADOW + 12'(4 * 33), 32'h0000_0321);
      write_error(REG_COMMAND, 32'h1);
      write_error(REG_COMMAND, 32'h2);
      read_status(status);
      if (status[31:16] !== 16'(generation) || status[2] !== 1'(active_select))
        fail($sformatf("STATUS %h changed after refused commands with CONTROL %0d", status, control));
    end
    write_ok(REG_CONTROL, 32'h3);
    check_bank_readback("after refused writes");

    // loops running on valid samples, then no samples at all
    wait_switch_resolved();
    write_ok(REG_CONTROL, 32'h0);
    wait_edges(600);
    valid_held_low = 1'b1;
    wait_edges(300);
    freeze_without_samples("after the loops ran, with adc_valid low");
    valid_held_low = 1'b0;
    wait_edges(300);
    drain_checks();
  endtask

  // With no epoch closing, setting both freeze bits hands the shadow set to software at once
  task automatic freeze_without_samples(string label);
    logic [31:0] status;
    read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: STATUS.BUSY is set with no epoch closing", label));
    write_ok(REG_CONTROL, 32'h3);
    write_shadow(6, 32'h0000_0A5A);
    software_copy();
    write_shadow(6, 32'h0000_05A5);
    write_shadow(22, 32'h0000_4567);
    software_swap();
    wait_switch_resolved();
    check_bank_readback(label);
    $display("swap: %s, both freeze bits set, then a shadow write, COPY and SWAP answered OKAY", label);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    bit accepted, answered;
    longint offered;
    logic [11:0] unmapped [11] = '{12'h02C, 12'h03C, 12'h040, 12'h0FC, 12'h190, 12'h1FC, 12'h290, 12'h2FC, 12'h300,
                                   12'h800, 12'hFFC};
    stim_kind = STIM_RANDOM;
    est_on = 1'b1;
    est_blocks_per_epoch = 1 << 30;
    bank_reset();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_edges(20);
    quarter_after_fall();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // reset values, the first access in the first aclk cycle after reset
    read_info();
    read_expect(REG_DISCARDS, 32'h0, "(reset value)");
    read_expect(REG_CONTROL, 32'h0, "(reset value)");
    read_expect(REG_COMMAND, 32'h0, "(reads 0)");
    read_expect(REG_STATUS, 32'h0, "(reset value)");
    read_expect(REG_WINDOW, window_reset_value(), "(DR-17 reset value)");
    read_expect(REG_SCHEDULE, 32'h0000_0404, "(reset value)");
    read_expect(REG_STEP, 32'h0001_0101, "(reset value)");
    read_expect(REG_DEADBAND_OFFSET, 32'h0, "(reset value)");
    read_expect(REG_DEADBAND_GAIN, 32'h0, "(reset value)");
    read_expect(REG_DEADBAND_SKEW, 32'h0, "(reset value)");
    read_expect(REG_STAT_SELECT, 32'h0, "(reset value)");
    read_expect(REG_STAT_HIGH, 32'h0, "(reset value)");
    check_bank_readback("reset values");
    measure_latency();

    // read and write with field masks and clamps
    bready_delay_max = 3;
    write_ok(REG_CONTROL, 32'hFFFF_FFF8);
    read_expect(REG_CONTROL, 32'h0, "(unlisted bits)");
    write_ok(REG_CONTROL, 32'h0000_0005);
    read_expect(REG_CONTROL, 32'h5);
    write_ok(REG_CONTROL, 32'hFFFF_FFFF);
    read_expect(REG_CONTROL, 32'h7);
    write_ok(REG_WINDOW, 32'hABCD_1234);
    read_expect(REG_WINDOW, 32'h1234);
    write_ok(REG_WINDOW, 32'd15);
    read_expect(REG_WINDOW, window_min(), "(DR-12 clamp of 15)");
    write_ok(REG_WINDOW, 32'd16);
    read_expect(REG_WINDOW, window_min(), "(DR-12 clamp of 16)");
    write_ok(REG_WINDOW, 32'd0);
    read_expect(REG_WINDOW, window_min(), "(DR-12 clamp of 0)");
    write_ok(REG_WINDOW, 32'h0001_0001);
    read_expect(REG_WINDOW, window_min(), "(DR-12 clamp of 1 in the low bits)");
    write_ok(REG_WINDOW, 32'(window_min() - 1));
    read_expect(REG_WINDOW, window_min(), "(DR-12 clamp of one below the shortest window)");
    write_ok(REG_WINDOW, 32'(window_min()));
    read_expect(REG_WINDOW, window_min(), "(DR-12 shortest window)");
    write_ok(REG_WINDOW, 32'(window_min() + 1));
    read_expect(REG_WINDOW, window_min() + 1, "(DR-12 one above the shortest window)");
    write_ok(REG_WINDOW, 32'hFFFF);
    read_expect(REG_WINDOW, 32'hFFFF);
    write_ok(REG_SCHEDULE, 32'hFFFF_FFFF);
    read_expect(REG_SCHEDULE, 32'h0F0F);
    write_ok(REG_SCHEDULE, 32'h0);
    read_expect(REG_SCHEDULE, 32'h0101, "(DR-12 P and N written 0)");
    write_ok(REG_SCHEDULE, 32'h0000_0A00);
    read_expect(REG_SCHEDULE, 32'h0A01, "(DR-12 P written 0)");
    write_ok(REG_SCHEDULE, 32'h0000_F0F6);
    read_expect(REG_SCHEDULE, 32'h0106, "(DR-12 N written 0)");
    write_ok(REG_SCHEDULE, 32'h0000_0C03);
    read_expect(REG_SCHEDULE, 32'h0C03);
    write_ok(REG_STEP, 32'hFFFF_FFFF);
    read_expect(REG_STEP, 32'h00FF_FFFF);
    write_ok(REG_STEP, 32'h5A3C_C35A);
    read_expect(REG_STEP, 32'h003C_C35A);
    for (int r = 0; r < 3; r++) begin
      logic [11:0] address;
      address = r == 0 ? REG_DEADBAND_OFFSET : r == 1 ? REG_DEADBAND_GAIN : REG_DEADBAND_SKEW;
      write_ok(address, 32'hFFFF_FFFF);
      read_expect(address, 32'hFFFF_FFFF);
      write_ok(address, 32'hA5C3_3C5A ^ r);
      read_expect(address, 32'hA5C3_3C5A ^ r);
    end
    write_ok(REG_STAT_SELECT, 32'hFFFF_FFFF);
    read_expect(REG_STAT_SELECT, 32'h3FF);
    write_ok(REG_STAT_SELECT, 32'h0000_0256);
    read_expect(REG_STAT_SELECT, 32'h256);

    // the low two address bits are ignored
    read_expect(REG_CONTROL | 12'h3, 32'h7, "(address low bits 3)");
    write_ok(REG_WINDOW | 12'h2, 32'd300);
    read_expect(REG_WINDOW | 12'h1, 32'd300, "(address low bits 1 and 2)");

    // shadow entries keep their low bits and sign-extend offsets and skews
    write_ok(REG_CONTROL, 32'h3);
    for (int i = 0; i < ENTRIES; i++) begin
      logic [31:0] pattern;
      pattern = random32();
      pattern[11:0] = 12'(i * 113 + 2048 * (i % 2));
      write_shadow(i, pattern);
    end
    check_bank_readback("shadow patterns");

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_error(unmapped[i]);
      write_error(unmapped[i], 32'h0000_0003);
    end

    // read-only registers
    write_error(REG_INFO, 32'h0000_0007);
    write_error(REG_STATUS, 32'hFFFF_FFFF);
    write_error(REG_DISCARDS, 32'h0);
    write_error(REG_STAT_LOW, 32'h1234_5678);
    write_error(REG_STAT_HIGH, 32'h1234_5678);
    write_error(REG_ACTIVE, 32'h0000_0011);
    write_error(REG_ACTIVE + 12'(4 * 17), 32'h0000_1111);
    write_error(REG_ACTIVE + 12'(4 * 35), 32'h0000_0111);
    read_expect(REG_INFO, est_slots, "(after a refused write)");
    read_expect(REG_STAT_HIGH, 32'h0, "(after a refused write)");

    // write strobes
    write_error(REG_CONTROL, 32'h0, 4'b0111);
    write_error(REG_CONTROL, 32'h0, 4'b0000);
    write_error(REG_WINDOW, 32'd99, 4'b0001);
    write_error(REG_STEP, 32'h0, 4'b1110);
    write_error(REG_SHADOW + 12'(4 * 5), 32'h0, 4'b0011);
    write_error(REG_COMMAND, 32'h1, 4'b0001);
    read_expect(REG_CONTROL, 32'h3, "(after refused strobes)");
    read_expect(REG_WINDOW, 32'd300, "(after refused strobes)");
    read_expect(REG_STEP, 32'h003C_C35A, "(after refused strobes)");

    // both command bits, and no command bit
    write_error(REG_COMMAND, 32'h3);
    write_ok(REG_COMMAND, 32'h0);
    write_ok(REG_COMMAND, 32'hFFFF_FFFC);
    read_status(status);
    if (status[31:16] !== 16'd0 || status[2] !== 1'b0)
      fail($sformatf("STATUS %h after refused and empty commands", status));
    check_bank_readback("after refused commands");

    // not frozen
    for (int control = 0; control < 3; control++) begin
      write_ok(REG_CONTROL, control);
      write_error(REG_SHADOW + 12'(4 * 7), 32'h0000_0777);
      write_error(REG_COMMAND, 32'h1);
      write_error(REG_COMMAND, 32'h2);
    end
    write_ok(REG_CONTROL, 32'h3);
    check_bank_readback("after writes while not frozen");

    // address waits for data, data waits for address
    lone_channel_write(1'b1, REG_DEADBAND_GAIN, 32'h1111_2222);
    read_expect(REG_DEADBAND_GAIN, 32'h1111_2222, "(address offered before its data)");
    lone_channel_write(1'b0, REG_DEADBAND_GAIN, 32'h3333_4444);
    read_expect(REG_DEADBAND_GAIN, 32'h3333_4444, "(data offered before its address)");

    // a write and a read offered together: the write goes first
    begin
      bit write_done, read_done, read_first;
      int guard;
      to_drive();
      s_axi_awaddr = REG_DEADBAND_OFFSET;
      s_axi_wdata = 32'h0BAD_F00D;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = REG_DEADBAND_OFFSET;
      s_axi_arvalid = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      write_done = 1'b0;
      read_done = 1'b0;
      read_first = 1'b0;
      guard = 0;
      while (!(write_done && read_done) && guard < 200) begin
        bit aw_hit, ar_hit;
        to_sample();
        aw_hit = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
        ar_hit = s_axi_arvalid && s_axi_arready;
        if (ar_hit && !write_done)
          read_first = 1'b1;
        if (s_axi_rvalid && s_axi_rready && s_axi_rdata !== 32'h0BAD_F00D)
          fail($sformatf("read offered with a write returned %h, expected the written value", s_axi_rdata));
        if (s_axi_bvalid && s_axi_bready && s_axi_bresp !== RESP_OKAY)
          fail("write offered with a read answered SLVERR");
        to_drive();
        if (aw_hit) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          write_done = 1'b1;
        end
        if (ar_hit) begin
          s_axi_arvalid = 1'b0;
          read_done = 1'b1;
        end
        guard++;
      end
      repeat (30) to_drive();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (read_first)
        fail("a read offered with a write was accepted first");
      if (!(write_done && read_done))
        fail("a write and a read offered together did not both complete");
    end

    // one access at a time: a read waits while a write response is held
    issue_write(REG_DEADBAND_SKEW, 32'h7777_0000, 4'hF, accepted);
    s_axi_bready = 1'b0;
    to_drive();
    s_axi_araddr = REG_DEADBAND_SKEW;
    s_axi_arvalid = 1'b1;
    repeat (40) begin
      to_sample();
      if (s_axi_arready)
        fail("a read was accepted while a write response was held");
    end
    take_write_response(response, answered);
    while (!(s_axi_arvalid && s_axi_arready)) begin
      to_sample();
      if (s_axi_arready) begin
        to_drive();
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    take_read_response(data, response, answered);
    if (data !== 32'h7777_0000)
      fail($sformatf("read after a held write returned %h", data));

    // DISCARDS after a few blocks of steady traffic is one, then counts gaps
    read_expect(REG_DISCARDS, 32'd1, "(first block after reset)");
    gap_per_mille = 1000;
    wait_edges(3);
    gap_per_mille = 0;
    wait_edges(150);
    read_ok(REG_DISCARDS, data);
    if (data < 2 || data > 3)
      fail($sformatf("DISCARDS is %0d after a gap of three cycles, expected 2 or 3", data));
    wait_edges(300);
    drain_checks();
    read_ok(REG_DISCARDS, data);
    if (data !== est_discards)
      fail($sformatf("DISCARDS is %0d, the bench model counts %0d", data, est_discards));
  endtask

  // offer one write channel alone for a while, then the other
  task automatic lone_channel_write(bit address_first, logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    bit answered;
    int guard;
    to_drive();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    if (address_first) s_axi_awvalid = 1'b1;
    else s_axi_wvalid = 1'b1;
    repeat (6) begin
      to_sample();
      if (s_axi_awready || s_axi_wready)
        fail($sformatf("write %s accepted alone", address_first ? "address" : "data"));
    end
    to_drive();
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    guard = 0;
    do begin
      to_sample();
      guard++;
    end while (!(s_axi_awready && s_axi_wready) && guard < axi_timeout);
    to_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    accesses_since_axi_reset++;
    take_write_response(response, answered);
    if (response !== RESP_OKAY)
      fail("write offered one channel at a time answered SLVERR");
  endtask

  typedef enum int {REFUSED, READY_AT_RESET, IN_FLIGHT, ANSWERED} reset_outcome_t;

  int reset_outcomes [2][4];

  task automatic test_resets();
    logic signed [31:0] entries [ENTRIES];
    logic [31:0] data, status;
    logic [1:0] response;
    bit accepted, answered;
    int waited;
    stim_kind = STIM_RANDOM;
    start_run();
    read_info();
    measure_latency();
    write_ok(REG_CONTROL, 32'h3);
    random_set(entries, 0);
    program_shadow(entries);
    software_swap();
    wait_switch_resolved();

    for (int episode = 0; episode < 2; episode++) begin
      // AXI reset alone with a write response held, odd and even request counts
      $display("resets: AXI reset with a swap response held (%0d accesses since AXI reset)",
               accesses_since_axi_reset);
      if ((accesses_since_axi_reset % 2) != episode)
        read_ok(REG_STATUS, status);
      random_set(entries, 0);
      program_shadow(entries);
      issue_write(REG_COMMAND, 32'h1, 4'hF, accepted);
      expect_swap_start();
      s_axi_bready = 1'b0;
      waited = 0;
      while (!s_axi_bvalid && waited < 200) begin
        to_sample();
        waited++;
      end
      if (!s_axi_bvalid) fail("swap response did not arrive");
      if (s_axi_bresp !== RESP_OKAY) fail("swap answered SLVERR");
      switch_high = edge_total + 8;
      assert_axi_reset();
      repeat (10) begin
        to_sample();
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI outputs active while s_axi_aresetn is low");
      end
      release_axi_reset();
      read_first_after_reset(REG_STATUS, data, "AXI");
      if (data[31:16] !== 16'(generation) || data[2] !== 1'(active_select))
        fail($sformatf("STATUS %h after the AXI reset, expected GENERATION %0d", data, generation));
      wait_switch_resolved();
      wait_edges(100);
      read_status(status);
      if (status[31:16] !== 16'(generation))
        fail($sformatf("GENERATION %0d after the AXI reset, expected %0d: an access was invented",
                       status[31:16], generation));
    end

    // AXI reset alone with a read response held
    $display("resets: AXI reset with a read response held");
    issue_read(REG_SHADOW + 12'(4 * 21), accepted);
    s_axi_rready = 1'b0;
    waited = 0;
    while (!s_axi_rvalid && waited < 200) begin
      to_sample();
      waited++;
    end
    if (!s_axi_rvalid) fail("read response did not arrive");
    assert_axi_reset();
    wait_edges(16);
    release_axi_reset();
    read_first_after_reset(REG_DEADBAND_GAIN, data, "AXI");
    if (data !== 32'h0) fail($sformatf("DEADBAND_GAIN %h after the AXI reset", data));
    write_ok(REG_DEADBAND_GAIN, 32'h0000_4444);
    read_expect(REG_DEADBAND_GAIN, 32'h0000_4444);

    // AXI reset alone while a request waits on the core side
    $display("resets: AXI reset while a write waits on the core side");
    issue_write(REG_DEADBAND_OFFSET, 32'h0000_5151, 4'hF, accepted);
    assert_axi_reset();
    wait_edges(12);
    release_axi_reset();
    read_first_after_reset(REG_DEADBAND_OFFSET, data, "AXI");
    if (data !== 32'h0000_5151 && data !== 32'h0)
      fail($sformatf("DEADBAND_OFFSET %h after the AXI reset, expected the old or the new value", data));
    else
      $display("resets: the write waiting at the AXI reset %s", data == 32'h5151 ? "completed" : "was dropped");
    read_status(status);
    if (status[31:16] !== 16'(generation))
      fail("GENERATION changed after an AXI reset with a write waiting");

    // core reset alone with a write in flight, odd and even request counts
    for (int episode = 0; episode < 2; episode++) begin
      $display("resets: core reset with a write in flight (%0d accesses since AXI reset)", accesses_since_axi_reset);
      write_ok(REG_WINDOW, 32'd300);
      write_ok(REG_CONTROL, 32'h3);
      if ((accesses_since_axi_reset % 2) != episode)
        read_ok(REG_STATUS, status);
      issue_write(REG_STEP, 32'h0003_0201, 4'hF, accepted);
      assert_core_reset(1'b1);
      take_write_response(response, answered);
      if (response !== RESP_SLVERR)
        fail($sformatf("write in flight at the core reset answered %0d, expected SLVERR", response));
      offer_read_in_core_reset(REG_WINDOW, data);
      if (data !== window_reset_value())
        fail($sformatf("WINDOW %h in the first access after the core reset, expected its reset value", data));
      read_expect(REG_STEP, 32'h0001_0101, "(after the core reset)");
      read_expect(REG_CONTROL, 32'h0, "(after the core reset)");
      read_expect(REG_STATUS, 32'h0, "(after the core reset)");
    end

    // core reset with a response held, then with a read in flight
    $display("resets: core reset with a write response held");
    issue_write(REG_DEADBAND_SKEW, 32'h0000_0099, 4'hF, accepted);
    s_axi_bready = 1'b0;
    waited = 0;
    while (!s_axi_bvalid && waited < 200) begin
      to_sample();
      waited++;
    end
    assert_core_reset(1'b0);
    wait_edges(20);
    if (!s_axi_bvalid || s_axi_bresp !== RESP_OKAY)
      fail("a write response held before the core reset was lost or changed");
    take_write_response(response, answered);
    release_core_reset();
    wait_edges(4);
    $display("resets: core reset with a read in flight");
    issue_read(REG_CONTROL, accepted);
    assert_core_reset(1'b1);
    take_read_response(data, response, answered);
    if (response !== RESP_SLVERR)
      fail($sformatf("read in flight at the core reset answered %0d, expected SLVERR", response));
    wait_edges(10);
    release_core_reset();
    wait_edges(30);
    read_expect(REG_DEADBAND_SKEW, 32'h0, "(after the core reset)");

    // rst_n falls off the clock edges around the aclk edge at which the ready outputs rise
    $display("resets: core reset around a write and a read handshake");
    begin
      real offsets [16] = '{-4.3, -2.9, -2.45, -2.02, -1.98, -1.55, -1.1, -0.9, -0.45, -0.1, 0.03, 0.45, 1.45,
                            1.97, 4.9, 9.1};
      for (int kind = 0; kind < 2; kind++) begin
        foreach (offsets[k])
          core_reset_at_ready(kind == 0, offsets[k], 32'h0040_5060 + 32'(k));
        $display("resets: %0s: %0d refused and taken after the release, %0d SLVERR at the handshake, %0d SLVERR in flight, %0d answered before the reset",
                 kind == 0 ? "write" : "read", reset_outcomes[kind][REFUSED], reset_outcomes[kind][READY_AT_RESET],
                 reset_outcomes[kind][IN_FLIGHT], reset_outcomes[kind][ANSWERED]);
        if (reset_outcomes[kind][READY_AT_RESET] == 0)
          fail($sformatf("no %0s met the core reset with its ready output high", kind == 0 ? "write" : "read"));
      end
    end

    abandoned_stat_reads();
    axi_reset_at_answers();
    write_ok(REG_CONTROL, 32'h3);
    random_set(entries, 1);
    program_shadow(entries);
    software_swap();
    wait_switch_resolved();
    wait_edges(300);
    drain_checks();
  endtask

  // Offer a write or a read of STEP and take rst_n low at an offset, in clk periods, from the aclk edge at which
  // the ready outputs rise. The slave sees the core reset from the first aclk edge after the second clk edge
  // that follows the fall, and that edge against the handshake decides what the access must get.
  task automatic core_reset_at_ready(input bit write, input real offset, input logic [31:0] value);
    localparam logic [31:0] STEP_RESET = 32'h0001_0101;
    logic [31:0] data, expected;
    logic [1:0] response;
    longint fall_edge, seen_edge, handshake_edge, response_edge;
    int handed, answers, handshake_run, quiet, guard;
    bit released;
    reset_outcome_t outcome;
    string kind, label;
    kind = write ? "write" : "read";
    if (!write)
      write_ok(REG_STEP, value);

    // the reset, eight clk periods long; ready would rise 5.5 clk periods after this point
    to_drive();
    released = 1'b0;
    fall_edge = -1;
    fork
      begin
        #((5.5 + offset) * period_ns);
        fall_edge = edge_total;
        drop_core_reset();
        #(8.0 * period_ns);
        quarter_after_fall();
        rst_n = 1'b1;
        released = 1'b1;
      end
    join_none

    // offer the access two aclk cycles later, with the response channel ready
    to_drive();
    to_drive();
    if (write) begin
      s_axi_awaddr = REG_STEP;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = REG_STEP;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end

    // sample just before each aclk edge until the release, the answer and 16 quiet cycles have passed
    handed = 0;
    answers = 0;
    handshake_edge = -1;
    handshake_run = -1;
    response_edge = -1;
    response = 2'bxx;
    data = 'x;
    quiet = 0;
    guard = 0;
    while (!(released && answers > 0 && quiet >= 16) && guard < 200) begin
      bit address_taken, data_taken, read_taken, write_answered, read_answered;
      to_sample();
      #(period_ns / 2.0 - 0.005);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      read_taken = s_axi_arvalid && s_axi_arready;
      write_answered = s_axi_bvalid && s_axi_bready;
      read_answered = s_axi_rvalid && s_axi_rready;
      if (address_taken != data_taken)
        fail($sformatf("rst_n fell at %0.2f: write address and data were taken at different edges", offset));
      if (address_taken || read_taken) begin
        handed++;
        handshake_edge = edge_total + 1;
        handshake_run = released ? core_aclk_run + 1 : -1;
        accesses_since_axi_reset++;
      end
      if (s_axi_bvalid !== 1'b0 && !write || s_axi_rvalid !== 1'b0 && write)
        fail($sformatf("rst_n fell at %0.2f: a %0s response came for a %0s", offset, write ? "read" : "write", kind));
      if (write_answered || read_answered) begin
        answers++;
        if (answers > handed)
          fail($sformatf("rst_n fell at %0.2f: response %0d to the %0s, which the master handed over %0d times",
                         offset, answers, kind, handed));
        response_edge = edge_total + 1;
        response = write ? s_axi_bresp : s_axi_rresp;
        data = s_axi_rdata;
        answers_since_core_reset++;
      end
      if (answers > 0)
        quiet++;
      guard++;

      // drop the request once taken
      to_drive();
      if (handed > 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait (released);
    if (handed != 1 || answers != 1) begin
      fail($sformatf("rst_n fell at %0.2f: the %0s was handed over %0d times and answered %0d times, expected once each",
                     offset, kind, handed, answers));
      return;
    end

    // classify by the aclk edge at which the slave first sees the core reset (odd edge numbers are aclk edges)
    seen_edge = (fall_edge % 2 == 0) ? fall_edge + 3 : fall_edge + 4;
    if (handshake_edge > seen_edge)
      outcome = REFUSED;
    else if (handshake_edge == seen_edge)
      outcome = READY_AT_RESET;
    else if (response_edge - 2 >= seen_edge)
      outcome = IN_FLIGHT;
    else
      outcome = ANSWERED;
    reset_outcomes[write ? 0 : 1][outcome]++;

    // the answer each outcome must get
    case (outcome)
      REFUSED: begin
        label = "refused, taken after the release";
        expected = STEP_RESET;
        if (handshake_run != 5)
          fail($sformatf("rst_n fell at %0.2f: the %0s waiting through the reset was taken at aclk edge %0d after the release, expected 5",
                         offset, kind, handshake_run));
        if (response !== RESP_OKAY || !write && data !== expected)
          fail($sformatf("rst_n fell at %0.2f: the %0s taken after the release answered %0d with %h, expected OKAY with %h",
                         offset, kind, response, data, expected));
      end
      READY_AT_RESET, IN_FLIGHT: begin
        label = outcome == READY_AT_RESET ? "ready high when the core reset arrived, SLVERR" : "SLVERR in flight";
        if (response !== RESP_SLVERR || !write && data !== 32'h0)
          fail($sformatf("rst_n fell at %0.2f: the %0s taken at edge %0d, with the core reset seen from edge %0d, answered %0d with %h, expected SLVERR with 0",
                         offset, kind, handshake_edge, seen_edge, response, data));
      end
      default: begin
        label = "answered before the reset";
        if (response !== RESP_OKAY || !write && data !== value)
          fail($sformatf("rst_n fell at %0.2f: the %0s answered before the reset gave %0d with %h, expected OKAY with %h",
                         offset, kind, response, data, value));
      end
    endcase
    $display("resets: %0s, rst_n fell %0.2f clk periods from the ready edge: %0s", kind, offset, label);

    // only a write taken after the release may leave its value
    if (write) begin
      expected = outcome == REFUSED ? value : STEP_RESET;
      read_expect(REG_STEP, expected, $sformatf("after a write that met the core reset at %0.2f", offset));
    end
  endtask

  // Abandon a STAT_LOW read that waits behind the block updates with a one-cycle AXI reset, then read STEP.
  // The read is started at every aclk offset in the 64 cycles between the updates of its SRAM, once with an
  // even and once with an odd number of answered accesses before the AXI reset.
  task automatic abandoned_stat_reads();
    logic [31:0] data;
    logic [3:0]  phase;
    int latency [32];
    int fastest, slowest, waiting, odd_answers, even_answers;
    longint base;
    bit accepted;
    $display("resets: AXI reset with a statistics read waiting behind the block updates");
    assert_core_reset(1'b0);
    wait_edges(6);
    release_core_reset();
    wait_edges(100);
    write_ok(REG_STEP, 32'h0011_2233);

    // phase of lane 0 in even cycles: its SRAM takes the updates of every even block
    base = edge_total - longint'(hist_n[edge_total & RING_MASK]);
    phase = hist_ph0[base & RING_MASK];
    write_ok(REG_STAT_SELECT, {22'd0, 2'd0, phase, 4'd0});

    // latency of the read at each offset, with no reset
    fastest = 1000;
    slowest = 0;
    for (int k = 0; k < 32; k++) begin
      logic [1:0] response;
      bit answered;
      wait_stat_offset(k);
      issue_read(REG_STAT_LOW, accepted);
      latency[k] = 0;
      while (!s_axi_rvalid && latency[k] < 400) begin
        to_sample();
        latency[k]++;
      end
      to_drive();
      take_read_response(data, response, answered);
      if (latency[k] < fastest)
        fastest = latency[k];
      if (latency[k] > slowest)
        slowest = latency[k];
    end
    waiting = 0;
    for (int k = 0; k < 32; k++)
      if (latency[k] >= fastest + 2)
        waiting++;
    $display("resets: STAT_LOW answered after %0d to %0d aclk cycles; %0d of 32 offsets wait two or more cycles for the SRAM",
             fastest, slowest, waiting);
    if (waiting == 0)
      fail("no STAT_LOW read waited for the SRAM, so the AXI reset never met a waiting read");

    // the same reads, abandoned
    odd_answers = 0;
    even_answers = 0;
    for (int k = 0; k < 32; k++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if ((answers_since_core_reset + 1) % 2 != parity)
          read_ok(REG_STATUS, data);
        write_ok(REG_STAT_SELECT, {22'd0, 2'd0, phase, 4'd0});
        if (answers_since_core_reset % 2) odd_answers++;
        else even_answers++;
        wait_stat_offset(k);
        issue_read(REG_STAT_LOW, accepted);
        #(period_ns / 4.0);
        s_axi_aresetn = 1'b0;
        accesses_since_axi_reset = 0;
        #0.01;
        if (s_axi_rvalid !== 1'b0)
          fail("RVALID did not drop at once when s_axi_aresetn fell");
        #(2.0 * period_ns - 0.01);
        s_axi_aresetn = 1'b1;
        read_across_release(REG_STEP, "AXI", data);
        if (data !== 32'h0011_2233)
          fail($sformatf("offset %0d (answered after %0d aclk cycles without a reset), %0s answers before the AXI reset: STEP read %h, expected 00112233",
                         k, latency[k], parity ? "an odd number of" : "an even number of", data));
      end
    end
    $display("resets: 64 abandoned STAT_LOW reads, %0d after an odd and %0d after an even number of answers; STEP read back each time",
             odd_answers, even_answers);
    if (odd_answers == 0 || even_answers == 0)
      fail("the abandoned reads did not meet both toggle values");
  endtask

  // Pulse the AXI reset at each clk cycle from the handshake of a read of STEP, a read of STAT_LOW or a write of
  // STEP to two cycles after its answer first shows on RVALID or BVALID. The access after the release must get its
  // own answer. The STAT_LOW read starts where it waits longest for the SRAM.
  task automatic axi_reset_at_answers();
    logic [31:0] data;
    logic [63:0] word;
    logic [1:0] response;
    logic [3:0] phase;
    bit accepted, answered;
    int latency, checked, slowest, slowest_offset;
    string kinds [3] = '{"STEP read", "STAT_LOW read", "STEP write"};
    $display("resets: AXI reset around the cycle in which an answer returns");
    checked = 0;
    write_ok(REG_STEP, 32'h0011_2233);

    // a record word in the SRAM that takes the updates of every even block, and the offset of its slowest read
    phase = hist_ph0[(edge_total - longint'(hist_n[edge_total & RING_MASK])) & RING_MASK];
    read_stat_word(0, int'(phase), 3, word);
    slowest = 0;
    slowest_offset = 0;
    for (int k = 0; k < 32; k++) begin
      wait_stat_offset(k);
      issue_read(REG_STAT_LOW, accepted);
      latency = 0;
      while (!s_axi_rvalid && latency < 800) begin
        @(negedge clk);
        latency++;
      end
      take_read_response(data, response, answered);
      if (latency > slowest) begin
        slowest = latency;
        slowest_offset = k;
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      latency = 0;
      for (int delay = -1; delay <= latency + 2; delay++) begin
        // the first pass measures the answer's latency in clk cycles, with no reset
        wait_stat_offset(slowest_offset);
        if (kind == 2)
          issue_write(REG_STEP, 32'h0011_2233, 4'hF, accepted);
        else
          issue_read(kind == 0 ? REG_STEP : REG_STAT_LOW, accepted);
        if (delay < 0) begin
          while (!(s_axi_rvalid || s_axi_bvalid) && latency < 800) begin
            @(negedge clk);
            latency++;
          end
          if (kind == 2)
            take_write_response(response, answered);
          else
            take_read_response(data, response, answered);
          continue;
        end
        repeat (delay)
          @(negedge clk);
        #(period_ns / 4.0);
        s_axi_aresetn = 1'b0;
        accesses_since_axi_reset = 0;
        #(2.0 * period_ns);
        s_axi_aresetn = 1'b1;
        read_across_release(REG_STEP, "AXI", data);
        checked++;
        if (data !== 32'h0011_2233)
          fail($sformatf("AXI reset %0d clk cycles after the handshake of a %s answered in %0d: the next read of STEP gave %h",
                         delay, kinds[kind], latency, data));
        read_expect(REG_STAT_LOW, word[31:0], $sformatf("(after an AXI reset %0d cycles after the handshake of a %s)",
                                                       delay, kinds[kind]));
      end
      $display("resets: %s answered %0d clk cycles after its handshake, AXI reset pulsed from 0 to %0d cycles after it",
               kinds[kind], latency, latency + 2);
    end
    $display("resets: %0d AXI resets pulsed around an answer, each followed by reads of STEP and STAT_LOW", checked);
  endtask

  // wait until the next read issued starts at the given aclk offset in the 64-cycle period of the updates
  task automatic wait_stat_offset(int k);
    int guard;
    guard = 0;
    do begin
      to_drive();
      guard++;
    end while (((hist_n[edge_total & RING_MASK] % 64) + 64) % 64 / 2 != k && guard < 100);
  endtask

  // offer a read while the core is in reset; it must wait, then be accepted right after
  task automatic offer_read_in_core_reset(input logic [11:0] address, output logic [31:0] data);
    to_drive();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    repeat (8) begin
      to_sample();
      if (s_axi_arready || s_axi_awready || s_axi_wready)
        fail("a READY output is high while the core is in reset");
    end
    release_core_reset();
    read_across_release(address, "core", data);
  endtask

  // a read offered at the release of a reset is accepted as early as the reset allows
  task automatic read_first_after_reset(input logic [11:0] address, output logic [31:0] data, input string which);
    read_across_release(address, which, data);
  endtask

  // hold ARVALID across a reset release; ARREADY first rises at aclk edge 4 after rst_n rises, 5 after s_axi_aresetn
  task automatic read_across_release(input logic [11:0] address, input string which, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    int rise_edge, first_edge, guard;
    first_edge = which == "core" ? 4 : 5;
    if (!s_axi_arvalid) begin
      to_drive();
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    rise_edge = -1;
    guard = 0;
    while (rise_edge < 0 && guard < 24) begin
      @(posedge aclk);
      #(period_ns / 4.0);
      if (s_axi_arready)
        rise_edge = which == "core" ? core_aclk_run : axi_run;
      guard++;
    end
    if (rise_edge < 0) begin
      fail($sformatf("read offered across the %s reset release not accepted within 24 aclk cycles", which));
      s_axi_arvalid = 1'b0;
      return;
    end
    if (rise_edge != first_edge)
      fail($sformatf("ARREADY first rose at aclk edge %0d after the %s reset released, expected %0d", rise_edge,
                     which, first_edge));
    @(posedge aclk);
    to_drive();
    s_axi_arvalid = 1'b0;
    accesses_since_axi_reset++;
    $display("resets: ARREADY rose at aclk edge %0d after the %s reset released", rise_edge, which);
    take_read_response(data, response, answered);
    if (response !== RESP_OKAY)
      fail($sformatf("first access after the %s reset answered %0d, expected OKAY", which, response));
  endtask

  // statistics words: the DUT against the model and an expect file
  task automatic compare_ring(string file_name, int first_slot, int slot_count, output int compared);
    logic [79:0] lines [1024];
    logic [63:0] dut_word;
    logic [63:0] file_word [16][16][4];
    bit          file_has [16][16][4];
    int          fd;
    int          file_errors, model_errors;
    compared = 0;
    file_errors = 0;
    model_errors = 0;
    foreach (file_has[i, j, k]) file_has[i][j][k] = 1'b0;
    foreach (lines[i]) lines[i] = {80{1'b1}};
    fd = 0;
    if (file_name.len() > 0)
      fd = $fopen(file_name, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(file_name, lines);
      foreach (lines[i]) begin
        if (lines[i][71:66] != 6'd0) continue;
        file_has[lines[i][79:76]][lines[i][75:72]][lines[i][65:64]] = 1'b1;
        file_word[lines[i][79:76]][lines[i][75:72]][lines[i][65:64]] = lines[i][63:0];
      end
    end else if (file_name.len() > 0) begin
      fail($sformatf("%s is missing", file_name));
    end
    for (int e = first_slot; e < first_slot + slot_count; e++) begin
      for (int p = 0; p < 16; p++) begin
        for (int stat = 0; stat < 4; stat++) begin
          read_stat_word(e % 16, p, stat, dut_word);
          compared++;
          if (file_has[e % 16][p][stat] && dut_word !== file_word[e % 16][p][stat]) begin
            file_errors++;
            if (file_errors <= 6)
              fail($sformatf("slot %0d phase %0d stat %0d: read %h, %s has %h", e % 16, p, stat, dut_word,
                             file_name, file_word[e % 16][p][stat]));
          end
          if (est_ring_known[e % 16] && dut_word !== est_ring[e % 16][p][stat]) begin
            model_errors++;
            if (model_errors <= 6)
              fail($sformatf("slot %0d phase %0d stat %0d: read %h, bench model has %h", e % 16, p, stat, dut_word,
                             est_ring[e % 16][p][stat]));
          end
          if (file_has[e % 16][p][stat] && est_ring_known[e % 16] &&
              file_word[e % 16][p][stat] !== est_ring[e % 16][p][stat] && model_errors + file_errors == 0)
            note($sformatf("slot %0d phase %0d stat %0d: %s and the bench model disagree", e % 16, p, stat,
                           file_name));
        end
      end
    end
    $display("statistics: %0d words read, %0d differ from %s, %0d from the bench model", compared, file_errors,
             file_name.len() > 0 ? file_name : "(no file)", model_errors);
  endtask

  // Offer a STAT_SELECT write and a STAT_LOW read on the two channels in the same aclk cycle, and with either one
  // or two cycles ahead. Each pair of words lies in two different SRAMs, and the read returns the word selected
  // when it is served: the new one unless the read was taken before the write.
  task automatic select_with_reads();
    int leads [5] = '{0, 1, -1, 2, -2};
    int served_new, served_old;
    served_new = 0;
    served_old = 0;
    for (int pair = 0; pair < 8; pair++)
      foreach (leads[i]) begin
        logic [9:0] first, second;
        logic [63:0] word;
        logic [31:0] data, low;
        bit read_first, write_taken, read_taken, write_answered, read_answered;
        int write_at, read_at, cycle;
        string order;
        first = {2'(pair % 4), 4'(pair * 5 % 16), 4'(pair * 3 % 16)};
        second = {2'((pair + 1) % 4), 4'((pair * 5 + 1 + i % 3) % 16), 4'((pair * 7 + i) % 16)};
        read_stat_word(int'(first[3:0]), int'(first[7:4]), int'(first[9:8]), word);
        write_at = leads[i] > 0 ? leads[i] : 0;
        read_at = leads[i] < 0 ? -leads[i] : 0;

        // drive both channels from the same aclk edge count
        to_drive();
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        s_axi_awaddr = REG_STAT_SELECT;
        s_axi_wdata = {22'd0, second};
        s_axi_wstrb = 4'hF;
        s_axi_araddr = REG_STAT_LOW;
        write_taken = 1'b0;
        read_taken = 1'b0;
        write_answered = 1'b0;
        read_answered = 1'b0;
        read_first = 1'b0;
        cycle = 0;
        low = 'x;
        while (!(write_answered && read_answered) && cycle < 400) begin
          if (cycle == write_at) begin
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
          end
          if (cycle == read_at)
            s_axi_arvalid = 1'b1;
          to_sample();
          if (s_axi_arvalid && s_axi_arready) begin
            read_taken = 1'b1;
            read_first = !write_taken;
          end
          if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
            write_taken = 1'b1;
          if (s_axi_bvalid) begin
            write_answered = 1'b1;
            if (s_axi_bresp !== RESP_OKAY)
              fail("STAT_SELECT write offered with a STAT_LOW read answered SLVERR");
          end
          if (s_axi_rvalid) begin
            read_answered = 1'b1;
            low = s_axi_rdata;
            if (s_axi_rresp !== RESP_OKAY)
              fail("STAT_LOW read offered with a STAT_SELECT write answered SLVERR");
          end
          to_drive();
          if (write_taken) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
          end
          if (read_taken)
            s_axi_arvalid = 1'b0;
          cycle++;
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        accesses_since_axi_reset += 2;
        if (!(write_answered && read_answered)) begin
          fail("a STAT_SELECT write and a STAT_LOW read offered together did not both complete");
          continue;
        end
        order = read_first ? "before" : "after";
        if (read_first != (leads[i] > 0))
          fail($sformatf("STAT_LOW read offered %0d aclk cycles ahead of a STAT_SELECT write was served %s it",
                         leads[i], order));

        // the captured word, both halves
        word = est_ring[read_first ? first[3:0] : second[3:0]][read_first ? first[7:4] : second[7:4]]
                       [read_first ? first[9:8] : second[9:8]];
        if (low !== word[31:0])
          fail($sformatf("STAT_LOW served %s the write of STAT_SELECT %h (read %0d cycles ahead) gave %h, expected %h",
                         order, second, leads[i], low, word[31:0]));
        read_ok(REG_STAT_HIGH, data);
        if (data !== word[63:32])
          fail($sformatf("STAT_HIGH after STAT_LOW with STAT_SELECT %h offered beside it gave %h, expected %h", second,
                         data, word[63:32]));
        if (read_first) served_old++;
        else served_new++;
      end
    $display("stats_ring: STAT_SELECT writes offered with STAT_LOW reads, %0d reads served the new word and %0d the old",
             served_new, served_old);
  endtask

  // wait until a number of epochs have closed since reset
  task automatic wait_epochs_closed(int target, int limit_edges);
    int epoch, closed;
    bit seen;
    closed = 0;
    epoch = 0;
    while (closed < target) begin
      wait_epoch_change(epoch, limit_edges, epoch, seen);
      if (!seen) begin
        fail($sformatf("epoch %0d did not close", closed));
        return;
      end
      closed++;
    end
  endtask

  task automatic test_stats_ring();
    logic [31:0] data;
    logic [31:0] discards_before;
    int compared;
    stim_kind = STIM_XORSHIFT;
    xorshift_state = 32'h1CA1_0001;
    xorshift_cycle = -1;
    ph0_start = 4'd3;
    est_blocks_per_epoch = 128;
    est_on = 1'b1;
    start_run();
    read_info();
    write_ok(REG_CONTROL, 32'h3);
    write_window(16);
    est_blocks_per_epoch = 8 * window_rotations;
    measure_latency();

    // stop after the cycle that follows the last block of epoch 16, so epoch 17 stores nothing
    valid_cycle_limit = 17 * 256 * window_rotations;
    wait_epochs_closed(17, close_wait_edges);
    write_ok(REG_WINDOW, 32'hFFFF);
    wait_edges(400);
    drain_checks();
    est_blocks_per_epoch = 1 << 30;
    $display("stats_ring: 17 epochs closed, the model closed %0d, reading the ring", est_closed);
    compare_ring("tests/cases/stats_ring.expect.hex", 0, 16, compared);
    select_with_reads();

    // DR-13: a core reset, then an invalid cycle inside a block and one right after a block
    $display("stats_ring: DR-13 discards");
    stim_kind = STIM_RANDOM;
    gap_per_mille = 0;
    assert_core_reset(1'b0);
    est_blocks_per_epoch = 128;
    wait_edges(8);
    release_core_reset();
    wait_edges(2);
    write_ok(REG_CONTROL, 32'h3);
    write_window(16);
    est_blocks_per_epoch = 8 * window_rotations;
    dr13_base = edge_total - longint'(hist_n[edge_total & RING_MASK]);
    inject_gap_at_cycle(32 * 42 + 1);
    inject_gap_at_cycle(32 * (est_blocks_per_epoch + 71));
    wait_epochs_closed(2, close_wait_edges);
    wait_edges(400);
    drain_checks();
    read_ok(REG_DISCARDS, data);
    $display("stats_ring: DISCARDS %0d, model %0d (first block, one block, then two blocks)", data, est_discards);
    if (data !== est_discards || est_discards != 4)
      fail($sformatf("DISCARDS %0d, expected %0d", data, est_discards));
    compare_ring("", 0, 2, compared);

    // the gap inside block 42 costs its own lanes, the gap right after block 70 of epoch 1 costs both blocks
    begin
      logic [63:0] word;
      int full, lane, expected_count [2];
      full = 16 * est_slots * window_rotations;
      for (int p = 0; p < 16; p++) begin
        lane = (p - int'(hist_ph0[dr13_base & RING_MASK]) + 16) % 8;
        expected_count[0] = full - 16 * (block_takes_lane(0, lane) + block_takes_lane(42, lane));
        expected_count[1] = full - 16 * (block_takes_lane(70, lane) + block_takes_lane(71, lane));
        for (int e = 0; e < 2; e++) begin
          read_stat_word(e, p, 3, word);
          if (word[31:0] != expected_count[e])
            fail($sformatf("DR-13: epoch %0d phase %0d (lane %0d) holds %0d samples, expected %0d", e, p, lane,
                           word[31:0], expected_count[e]));
        end
      end
      $display("stats_ring: record sample counts of epochs 0 and 1 checked against the discarded blocks");
    end

    periodic_gap_run();
  endtask

  // One invalid cycle inside block 5 of every rotation. The block counter runs on, so block 5 never counts and
  // its lanes 2 and 3 keep only what block 1 takes of them. A second gap in block 1 then leaves their four
  // phases with no samples at all. Both make the epochs uneven while the loops run.
  task automatic periodic_gap_run();
    logic signed [31:0] entries [ENTRIES];
    logic signed [31:0] lost_offsets [16];
    logic [31:0] status;
    logic [63:0] word;
    logic [3:0] ph0_even;
    bit lost [16];
    longint base;
    int epoch, full, lost_words;
    bit swapped, offsets_moved;
    $display("stats_ring: one invalid cycle in block 5 of every rotation, loops running");
    assert_core_reset(1'b0);
    controller_model_reset();
    est_blocks_per_epoch = 128;
    gap_free = 1'b0;
    wait_edges(8);
    release_core_reset();
    wait_edges(2);
    gap_rotation_cycle = 5 * 32 + 13;
    write_window(16);
    est_blocks_per_epoch = 8 * window_rotations;
    if (est_slots != 2)
      fail($sformatf("the periodic gap run expects EST_SLOTS 2, INFO reads %0d", est_slots));
    full = 16 * est_slots * window_rotations;

    // blocks 1 and 5 take lanes 2 and 3, which carry these four phases
    base = edge_total - longint'(hist_n[edge_total & RING_MASK]);
    ph0_even = hist_ph0[base & RING_MASK];
    foreach (lost[p]) lost[p] = 1'b0;
    for (int lane = 2; lane < 4; lane++) begin
      lost[(int'(ph0_even) + lane) % 16] = 1'b1;
      lost[(int'(ph0_even) + lane + 8) % 16] = 1'b1;
    end

    // one gap a rotation, epochs 0 and 1
    epoch = 0;
    count_discards(1, 2, epoch);

    // two gaps a rotation, epochs 2 and 3
    $display("stats_ring: a second invalid cycle, in block 1 of every rotation");
    gap_rotation_cycle_second = 1 * 32 + 13;
    count_discards(2, 1, epoch);
    for (int p = 0; p < 16; p++) lost_offsets[p] = bank_active[p];
    count_discards(2, 1, epoch);

    // freeze the loops so that nothing swaps while the records are read
    set_control(3);
    offsets_moved = 1'b0;
    for (int p = 0; p < 16; p++) begin
      if (bank_active[16 + p] != GAIN_ONE)
        fail($sformatf("gain of phase %0d moved to %0d in uneven epochs", p, bank_active[16 + p]));
      if (lost[p] && bank_active[p] != lost_offsets[p])
        fail($sformatf("offset of phase %0d moved from %0d to %0d on an epoch with no samples of it", p,
                       lost_offsets[p], bank_active[p]));
      if (!lost[p] && bank_active[p] != 0)
        offsets_moved = 1'b1;
    end
    if (!offsets_moved)
      fail("no offset moved in four inner epochs with samples on twelve phases");

    // records: half the samples on the four phases in epoch 1, none in epoch 3 and their totals written as 0
    lost_words = 0;
    for (int slot = 1; slot < 4; slot += 2)
      for (int p = 0; p < 16; p++) begin
        int expected;
        expected = !lost[p] ? full : slot == 1 ? full / 2 : 0;
        read_stat_word(slot, p, 3, word);
        if (word[31:0] != expected)
          fail($sformatf("slot %0d phase %0d holds %0d samples, expected %0d", slot, p, word[31:0], expected));
        if (expected != 0)
          continue;
        for (int stat = 0; stat < 3; stat++) begin
          read_stat_word(slot, p, stat, word);
          lost_words++;
          if (word !== 64'd0)
            fail($sformatf("slot %0d phase %0d stat %0d of a phase with no samples reads %h, expected 0", slot, p,
                           stat, word));
        end
      end
    $display("stats_ring: record counts of epochs 1 and 3 checked, %0d totals of phases without samples read 0",
             lost_words);
    gap_rotation_cycle = -1;
    gap_rotation_cycle_second = -1;
    wait_edges(300);
    drain_checks();
    read_ok(REG_DISCARDS, status);
    if (status !== est_discards)
      fail($sformatf("DISCARDS is %0d, the bench model counts %0d", status, est_discards));
  endtask

  // follow epoch closes with the loops running, and check that DISCARDS rises by the gaps in each rotation
  task automatic count_discards(int per_rotation, int closes, inout int epoch);
    logic signed [31:0] entries [ENTRIES];
    logic [31:0] status;
    logic [31:0] first, last;
    longint first_cycle, last_cycle;
    bit swapped;
    wait_rotation_position(40);
    first_cycle = longint'(hist_n[edge_total & RING_MASK]);
    read_ok(REG_DISCARDS, first);
    for (int close = 0; close < closes; close++) begin
      follow_epoch(epoch, epoch, swapped, entries, status);
      $display("stats_ring: close %0d %s, offsets %0d %0d %0d %0d, gains %0d %0d", model_closes - 1, last_action,
               entries[0], entries[1], entries[2], entries[3], entries[16], entries[17]);
      if (last_action != "inner, offsets only")
        fail($sformatf("close %0d with gaps in every rotation was %s, expected inner, offsets only", model_closes - 1,
                       last_action));
    end
    wait_rotation_position(40);
    last_cycle = longint'(hist_n[edge_total & RING_MASK]);
    read_ok(REG_DISCARDS, last);
    if (last - first != per_rotation * (last_cycle - first_cycle) / 256)
      fail($sformatf("DISCARDS rose by %0d over %0d rotations, expected %0d a rotation", last - first,
                     (last_cycle - first_cycle) / 256, per_rotation));
    $display("stats_ring: DISCARDS went from %0d to %0d over %0d rotations", first, last,
             (last_cycle - first_cycle) / 256);
  endtask

  // wait until the input cycle is at the given position in a rotation after the first
  task automatic wait_rotation_position(int position);
    int guard;
    guard = 0;
    while ((hist_n[edge_total & RING_MASK] < 256 || hist_n[edge_total & RING_MASK] % 256 != position) && guard < 600)
    begin
      @(negedge clk);
      guard++;
    end
  endtask

  longint dr13_base = 0;

  function automatic int block_takes_lane(int block, int lane);
    for (int j = 0; j < est_slots; j++)
      if (((block % 8) * est_slots + j) % 8 == lane)
        return 1;
    return 0;
  endfunction

  // make one input cycle invalid, by its index after the last core reset
  task automatic inject_gap_at_cycle(longint cycle);
    fork
      begin
        longint base;
        base = edge_total - longint'(hist_n[edge_total & RING_MASK]);
        while (edge_total + 1 < base + cycle)
          @(negedge clk);
        #(period_ns / 8.0);
        adc_valid = 1'b0;
        hist_valid[(edge_total + 1) & RING_MASK] = 1'b0;
      end
    join_none
  endtask

  task automatic test_full_scale();
    int compared;
    stim_kind = STIM_CONST;
    const_sample = 12'h800;
    ph0_start = 4'd0;
    est_blocks_per_epoch = 128;
    est_on = 1'b1;
    start_run();
    read_info();
    write_ok(REG_CONTROL, 32'h3);
    write_window(16);
    est_blocks_per_epoch = 8 * window_rotations;
    wait_epochs_closed(1, close_wait_edges);
    wait_edges(200);
    drain_checks();
    compare_ring("tests/cases/full_scale.expect.hex", 0, 1, compared);
    stim_kind = STIM_RANDOM;
    wait_edges(40);
    measure_latency();
    wait_edges(100);
    drain_checks();
  endtask

  // one epoch's outcome in the closed-loop tests
  task automatic read_active(output logic signed [31:0] entries [ENTRIES]);
    logic [31:0] data;
    for (int i = 0; i < ENTRIES; i++) begin
      read_ok(REG_ACTIVE + 12'(4 * i), data);
      entries[i] = $signed(data);
    end
  endtask

  // the bench's model of the loop controller
  int     loop_p = 4;
  int     loop_n = 4;
  int     loop_control = 0;
  int     step_offset = 1;
  int     step_gain = 1;
  int     step_skew = 1;
  longint deadband_offset = 0;
  longint deadband_gain = 0;
  longint deadband_skew = 0;
  bit     model_outer = 1'b0;
  int     model_inner_count = 0;
  int     model_outer_count = 0;
  longint model_sums [4];
  int     model_epoch_generation = 0;
  int     model_closes = 0;
  bit     gap_free = 1'b1;
  int     runs_checked = 0;
  int     uneven_epochs = 0;
  int     idle_epochs = 0;
  string  last_action = "";
  longint last_skew_metrics [4];
  int     close_wait_edges = 6000;
  int     window_rotations = 0;

  // write WINDOW and follow the value it stores
  task automatic write_window(int rotations);
    write_ok(REG_WINDOW, 32'(rotations));
    window_rotations = rotations < window_min() ? window_min() : rotations;
    close_wait_edges = 256 * window_rotations + 2000;
  endtask

  // R3-5: STEP and one DEADBAND register written while a run is busy, each from an old value to a new one
  bit     split_on = 1'b0;
  int     split_band = 0;
  int     split_old_step [3];
  int     split_new_step [3];
  longint split_old_band [3];
  longint split_new_band [3];
  int     split_runs [2] = '{0, 0};
  int     split_step_inside [2] = '{0, 0};
  int     split_band_inside [2] = '{0, 0};

  // one entry stepped with the given step and dead band, as the update table gives it
  function automatic logic signed [31:0] split_update(int kind, longint metric, logic signed [31:0] value, int step,
                                                      longint band, bit negative);
    longint direction;
    if (magnitude(metric) <= band)
      return value;
    direction = kind == 1 ? -sign_of(metric) : (kind == 2 && negative) ? -sign_of(metric) : sign_of(metric);
    if (kind == 1)
      return clamp_entry(longint'(value) + direction * step, 0, 65535);
    return clamp_entry(longint'(value) + direction * step, -2048, 2047);
  endfunction

  // Find where the writes split the run. Entries are decided in order, offset then gain of phases 0 to 15, or
  // the skews of track-and-holds 1 to 3. Entries from step_split on take the new step, and those from band_split
  // on take the new dead band. The step was written first, so step_split can be no later than band_split.
  function automatic void check_split(int slot, bit inner_run, bit gain_run, bit negative, longint s1 [16],
                                      longint s2 [16], longint skew_metrics [4], logic signed [31:0] run_start [ENTRIES],
                                      logic signed [31:0] run_end [ENTRIES], inout logic signed [31:0] expected [ENTRIES]);
    int     order [32];
    int     kinds [32];
    longint metrics [32];
    int     count, run, step_low, step_high, band_low, band_high;
    bit     found, all_old, all_new, band_all_old, band_all_new;
    string  label;
    count = 0;
    if (inner_run) begin
      for (int p = 0; p < 16; p++) begin
        order[count] = p;
        kinds[count] = 0;
        metrics[count] = s1[p];
        count++;
        if (gain_run) begin
          order[count] = 16 + p;
          kinds[count] = 1;
          metrics[count] = s2[p] - s2[0];
          count++;
        end
      end
    end else begin
      for (int t = 1; t < 4; t++) begin
        order[count] = 32 + t;
        kinds[count] = 2;
        metrics[count] = skew_metrics[t];
        count++;
      end
    end
    run = inner_run ? 0 : 1;
    label = inner_run ? "inner" : "outer";

    // try every pair of split points
    found = 1'b0;
    step_low = count + 1;
    step_high = -1;
    band_low = count + 1;
    band_high = -1;
    all_old = 1'b0;
    all_new = 1'b0;
    band_all_old = 1'b0;
    band_all_new = 1'b0;
    for (int step_split = 0; step_split <= count; step_split++)
      for (int band_split = step_split; band_split <= count; band_split++) begin
        bit fits;
        fits = 1'b1;
        for (int j = 0; j < count && fits; j++) begin
          int step;
          longint band;
          step = j >= step_split ? split_new_step[kinds[j]] : split_old_step[kinds[j]];
          band = (kinds[j] == split_band && j >= band_split) ? split_new_band[kinds[j]] : split_old_band[kinds[j]];
          if (split_update(kinds[j], metrics[j], run_start[order[j]], step, band, negative) != run_end[order[j]])
            fits = 1'b0;
        end
        if (!fits)
          continue;
        found = 1'b1;
        if (step_split < step_low) step_low = step_split;
        if (step_split > step_high) step_high = step_split;
        if (band_split < band_low) band_low = band_split;
        if (band_split > band_high) band_high = band_split;
        if (step_split == count) all_old = 1'b1;
        if (step_split == 0) all_new = 1'b1;
        if (band_split == count) band_all_old = 1'b1;
        if (band_split == 0) band_all_new = 1'b1;
      end

    split_runs[run]++;
    if (!found) begin
      fail($sformatf("R3-5: the %s run on slot %0d after STEP and a dead band were written while busy fits no split of old and new values",
                     label, slot));
      for (int j = 0; j < count; j++)
        $display("       entry %0d: metric %0d, %0d to %0d", order[j], metrics[j], run_start[order[j]], run_end[order[j]]);
    end else begin
      if (!all_old && !all_new) split_step_inside[run]++;
      if (!band_all_old && !band_all_new) split_band_inside[run]++;
      $display("R3-5: %s run on slot %0d: new step from decision %0d to %0d, new dead band from decision %0d to %0d, of %0d",
               label, slot, step_low, step_high, band_low, band_high, count);
    end
    for (int j = 0; j < count; j++)
      expected[order[j]] = run_end[order[j]];
  endfunction

  function automatic void controller_model_reset();
    loop_p = 4;
    loop_n = 4;
    loop_control = 0;
    step_offset = 1;
    step_gain = 1;
    step_skew = 1;
    deadband_offset = 0;
    deadband_gain = 0;
    deadband_skew = 0;
    model_outer = 1'b0;
    model_inner_count = 0;
    model_outer_count = 0;
    for (int t = 0; t < 4; t++) model_sums[t] = 0;
    model_epoch_generation = 0;
    model_closes = 0;
  endfunction

  // a swap from either source restarts the outer sums
  function automatic void clear_outer_sums();
    model_outer_count = 0;
    for (int t = 0; t < 4; t++) model_sums[t] = 0;
  endfunction

  // count one epoch of the phase the controller is in
  function automatic void advance_inner();
    model_inner_count++;
    if (model_inner_count >= loop_p) begin
      model_outer = 1'b1;
      model_inner_count = 0;
      clear_outer_sums();
    end
  endfunction

  function automatic bit advance_outer();
    model_outer_count++;
    if (model_outer_count >= loop_n) begin
      model_outer = 1'b0;
      model_inner_count = 0;
      clear_outer_sums();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic set_loop_registers(int schedule, int step, int control);
    write_ok(REG_SCHEDULE, schedule);
    write_ok(REG_STEP, step);
    write_ok(REG_CONTROL, control);
    loop_p = (schedule & 15) == 0 ? 1 : schedule & 15;
    loop_n = ((schedule >> 8) & 15) == 0 ? 1 : (schedule >> 8) & 15;
    step_offset = step & 255;
    step_gain = (step >> 8) & 255;
    step_skew = (step >> 16) & 255;
    loop_control = control;
  endtask

  task automatic set_control(int control);
    write_ok(REG_CONTROL, control);
    loop_control = control;
  endtask

  task automatic set_deadbands(longint offset, longint gain, longint skew);
    write_ok(REG_DEADBAND_OFFSET, 32'(offset));
    write_ok(REG_DEADBAND_GAIN, 32'(gain));
    write_ok(REG_DEADBAND_SKEW, 32'(skew));
    deadband_offset = offset;
    deadband_gain = gain;
    deadband_skew = skew;
  endtask

  function automatic longint sign_of(longint value);
    return value > 0 ? 1 : value < 0 ? -1 : 0;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic signed [31:0] clamp_entry(longint value, longint low, longint high);
    if (value < low) return 32'(low);
    if (value > high) return 32'(high);
    return 32'(value);
  endfunction

  // follow one epoch close: predict the controller's run from the statistics it read, then compare
  task automatic follow_epoch(input int from_epoch, output int epoch, output bit swapped,
                              output logic signed [31:0] entries [ENTRIES], output logic [31:0] status);
    logic signed [31:0] expected [ENTRIES];
    logic [63:0] word;
    longint s1 [16];
    longint s2 [16];
    longint r [16];
    longint counts [16];
    longint step_sums [4];
    longint gap_total, gaps_before;
    longint skew_metrics [4];
    longint metric;
    logic signed [31:0] run_start [ENTRIES];
    bit seen, was_busy, clean, even, idle, inner_run, gain_run, outer_step, frozen_inner, frozen_outer;
    int busy_edges, slot, closing_generation, record_generation;
    string action;
    closing_generation = generation;
    wait_epoch_change(from_epoch, close_wait_edges, epoch, seen);
    swapped = 1'b0;
    if (!seen) begin
      fail("epoch did not close");
      return;
    end
    switch_new_set = -1;
    switch_low = edge_total - 300;
    switch_high = NEVER;
    switch_pending = 1'b1;
    wait_run_done(busy_edges, was_busy);
    slot = (epoch + 15) % 16;
    frozen_inner = loop_control[0];
    frozen_outer = loop_control[1];
    idle = frozen_inner && frozen_outer;

    // record words decide clean and even
    even = 1'b1;
    clean = 1'b1;
    for (int p = 0; p < 16; p++) begin
      read_stat_word(slot, p, 3, word);
      counts[p] = longint'(word[31:0]);
      record_generation = int'(word[47:32]);
      if (record_generation != model_epoch_generation || word[63:48] != 0)
        fail($sformatf("record of slot %0d phase %0d is %h, expected generation %0d", slot, p, word,
                       model_epoch_generation));
      if (counts[p] != counts[0])
        even = 1'b0;
    end
    clean = closing_generation == model_epoch_generation;
    if (gap_free && even != (model_closes > 0))
      fail($sformatf("epoch %0d after reset is %s with gap-free input", model_closes, even ? "even" : "uneven"));
    if (!even)
      uneven_epochs++;

    // statistics of the closed epoch
    inner_run = !idle && !model_outer && !frozen_inner;
    gain_run = inner_run && even;
    for (int p = 0; p < 16; p++) begin
      s1[p] = 0;
      s2[p] = 0;
      r[p] = 0;
      if (inner_run) begin
        read_stat_word(slot, p, 0, word);
        s1[p] = longint'($signed(word));
        read_stat_word(slot, p, 1, word);
        s2[p] = longint'(word);
      end
      if (!idle && model_outer && clean && even) begin
        read_stat_word(slot, p, 2, word);
        r[p] = longint'($signed(word));
        // the R total is 52 bits signed, sign-extended; the skew metric's range below relies on it
        if (word[63:51] != '0 && word[63:51] != '1)
          fail($sformatf("R total of slot %0d phase %0d is %h, not a sign-extended 52-bit value", slot, p, word));
      end
    end

    // expected run
    for (int i = 0; i < ENTRIES; i++) expected[i] = bank_active[i];
    run_start = expected;
    outer_step = 1'b0;
    if (idle) begin
      action = "idle";
      idle_epochs++;
      if (!model_outer)
        advance_inner();
      else if (clean)
        void'(advance_outer());
      else
        clear_outer_sums();
    end else if (!model_outer) begin
      action = gain_run ? "inner" : inner_run ? "inner, offsets only" : "inner, frozen";
      if (inner_run) begin
        for (int p = 0; p < 16; p++) begin
          if (magnitude(s1[p]) > deadband_offset)
            expected[p] = clamp_entry(longint'(bank_active[p]) + step_offset * sign_of(s1[p]), -2048, 2047);
          metric = s2[p] - s2[0];
          if (gain_run && magnitude(metric) > (deadband_gain <<< 16))
            expected[16 + p] = clamp_entry(longint'(bank_active[16 + p]) - step_gain * sign_of(metric), 0, 65535);
        end
      end
      advance_inner();
    end else if (clean && even) begin
      action = "clean";
      for (int p = 0; p < 16; p++) model_sums[p % 4] += r[p];
      step_sums = model_sums;
      if (advance_outer()) begin
        action = "outer step";
        outer_step = 1'b1;
        // The metrics are formed as the specification gives them. With 52-bit R totals over at most
        // 15 epochs every term stays below 2^62, so longint holds them.
        gap_total = step_sums[0] + step_sums[1] + step_sums[2] + step_sums[3];
        skew_metrics[0] = 0;
        for (int t = 1; t < 4; t++) begin
          gaps_before = 0;
          for (int a = 0; a < t; a++) gaps_before += step_sums[a];
          skew_metrics[t] = longint'(t) * gap_total - 4 * gaps_before;
        end
        last_skew_metrics = skew_metrics;
        if (!frozen_outer)
          for (int t = 1; t < 4; t++) begin
            metric = skew_metrics[t];
            if (magnitude(metric) > (deadband_skew <<< 16))
              expected[32 + t] = clamp_entry(longint'(bank_active[32 + t]) +
                                             (loop_control[2] ? -1 : 1) * step_skew * sign_of(metric), -2048, 2047);
          end
      end
    end else begin
      action = clean ? "uneven" : "unclean";
      clear_outer_sums();
    end
    model_epoch_generation = closing_generation;
    model_closes++;
    last_action = action;

    // the run as seen through the registers
    read_status(status);
    swapped = int'(status[31:16]) != generation;
    if (swapped) begin
      if (int'(status[31:16]) != (generation + 1) % 65536)
        fail($sformatf("GENERATION went from %0d to %0d in one run", generation, status[31:16]));
      generation = int'(status[31:16]);
      active_select ^= 1;
      clear_outer_sums();
      for (int i = 0; i < ENTRIES; i++)
        bank_shadow[i] = bank_active[i];
      read_active(entries);
      for (int i = 0; i < ENTRIES; i++)
        bank_active[i] = entries[i];
      switch_new_set = pool_store(entries);
      switch_high = edge_total;
    end else begin
      if (inner_run || (outer_step && !frozen_outer))
        for (int i = 0; i < ENTRIES; i++)
          bank_shadow[i] = bank_active[i];
      for (int i = 0; i < ENTRIES; i++)
        entries[i] = bank_active[i];
      switch_pending = 1'b0;
    end
    if (status[2] !== 1'(active_select))
      fail($sformatf("STATUS.ACTIVE_SET %b, expected %0d", status[2], active_select));
    if (status[1] !== model_outer)
      fail($sformatf("STATUS.OUTER %b after the %s epoch in slot %0d, the model is in the %s phase", status[1], action,
                     slot, model_outer ? "outer" : "inner"));
    if (split_on && (inner_run || (outer_step && !frozen_outer)))
      check_split(slot, inner_run, gain_run, loop_control[2], s1, s2, skew_metrics, run_start, entries, expected);
    runs_checked++;
    for (int i = 0; i < ENTRIES; i++)
      if (entries[i] != expected[i]) begin
        fail($sformatf("run on slot %0d (%s): entry %0d is %0d, the update rule gives %0d", slot, action, i,
                       entries[i], expected[i]));
        if (inner_run && i < 32)
          $display("       phase %0d: S1 %0d, S2 %0d, S2 of phase 0 %0d, gain metric %0d", i % 16,
                   s1[i % 16], s2[i % 16], s2[0], s2[i % 16] - s2[0]);
        if (outer_step && i >= 32)
          $display("       R sums over the clean epochs: %0d %0d %0d %0d, skew metrics %0d %0d %0d", step_sums[0],
                   step_sums[1], step_sums[2], step_sums[3], skew_metrics[1], skew_metrics[2], skew_metrics[3]);
      end
    if (idle && was_busy)
      fail($sformatf("the controller went busy after slot %0d closed with both loops frozen", slot));
    if (!was_busy && !idle)
      note("the controller was not seen busy after the epoch closed");
    if (busy_edges > 480)
      fail($sformatf("the controller was busy for %0d cycles after the close", busy_edges));
  endtask

  task automatic test_loop_offset();
    logic signed [31:0] entries [ENTRIES];
    logic signed [31:0] previous [ENTRIES];
    logic [31:0] status;
    int epoch, inner_runs, outer_steps, offset_step;
    bit swapped;
    stim_kind = STIM_NOISE;
    ph0_start = 4'd0;
    noise_offset_phase = 5;
    noise_gain_phase = 10;
    noise_gain = 1.02;
    noise_amplitude = 1000;
    start_run();
    read_info();
    write_window(16);
    offset_step = 2;
    set_loop_registers(32'h0000_0104, 32'h0001_0100 | offset_step, 0);
    measure_latency();
    for (int i = 0; i < ENTRIES; i++) previous[i] = entry_default(i);
    epoch = 0;
    inner_runs = 0;
    outer_steps = 0;
    for (int e = 0; e < 12; e++) begin
      bit offsets_moved, skews_moved, expect_outer;
      int kind;
      follow_epoch(epoch, epoch, swapped, entries, status);
      kind = e % 6;
      offsets_moved = 1'b0;
      skews_moved = 1'b0;
      for (int i = 0; i < 32; i++) if (entries[i] != previous[i]) offsets_moved = 1'b1;
      for (int i = 32; i < 36; i++) if (entries[i] != previous[i]) skews_moved = 1'b1;
      if (entries[32] != 0) fail("the skew of track-and-hold 0 moved");
      if (kind < 4) begin
        inner_runs++;
        if (skews_moved) fail($sformatf("epoch %0d: skews moved in an inner run", e));
      end else begin
        if (offsets_moved) fail($sformatf("epoch %0d: offsets or gains moved in the outer phase", e));
        if (kind == 4 && skews_moved) fail($sformatf("epoch %0d: the outer loop stepped on an unclean epoch", e));
        if (kind == 5 && skews_moved) outer_steps++;
        if (kind == 5 && !skews_moved) note($sformatf("epoch %0d: outer step left every skew unchanged", e));
      end
      expect_outer = (e + 1) % 6 >= 4;
      if (status[1] !== expect_outer)
        fail($sformatf("epoch %0d closed: STATUS.OUTER %b, expected %b", e, status[1], expect_outer));
      if (swapped != (offsets_moved || skews_moved))
        fail($sformatf("epoch %0d: swap %0d but entries changed %0d", e, swapped, offsets_moved || skews_moved));
      $display("loop_offset: epoch %0d %-7s offset[%0d] %0d gain[%0d] %0d skews %0d %0d %0d generation %0d", e,
               kind < 4 ? "inner" : kind == 5 ? "outer" : "unclean", noise_offset_phase, entries[noise_offset_phase],
               noise_gain_phase, entries[16 + noise_gain_phase], entries[33], entries[34], entries[35], generation);
      if (kind < 4 && inner_runs <= 4 && entries[noise_offset_phase] != offset_step * inner_runs)
        fail($sformatf("epoch %0d: offset %0d, expected %0d while converging", e, entries[noise_offset_phase],
                       offset_step * inner_runs));
      if (inner_runs >= 4 && (entries[noise_offset_phase] < 8 - offset_step || entries[noise_offset_phase] > 8 + offset_step))
        fail($sformatf("epoch %0d: offset %0d outside 8 plus or minus one step", e, entries[noise_offset_phase]));
      for (int i = 0; i < ENTRIES; i++) previous[i] = entries[i];
    end
    if (outer_steps == 0)
      fail("no outer step seen at the epochs P + N + 1 apart");
    for (int p = 0; p < 16; p++)
      if (p != noise_gain_phase && entries[16 + p] <= entries[16 + noise_gain_phase])
        fail($sformatf("gain of phase %0d (%0d) not above the high-gain phase (%0d)", p, entries[16 + p],
                       entries[16 + noise_gain_phase]));

    // writes while the controller is busy are refused even with both loops frozen
    begin
      logic [31:0] data;
      logic [1:0] shadow_response, swap_response;
      bit seen, busy_seen;
      int guard;
      wait_epoch_change(epoch, close_wait_edges, epoch, seen);
      busy_seen = 1'b0;
      guard = 0;
      switch_new_set = -1;
      switch_low = edge_total - 300;
      switch_high = NEVER;
      switch_pending = 1'b1;
      while (!busy_seen && guard < 20) begin
        read_status(status);
        busy_seen = status[0];
        guard++;
      end
      write_ok(REG_CONTROL, 32'h3);
      axi_write(REG_SHADOW, 32'h0000_0055, shadow_response);
      axi_write(REG_COMMAND, 32'h1, swap_response);
      read_status(status);
      if (status[0]) begin
        if (shadow_response !== RESP_SLVERR || swap_response !== RESP_SLVERR)
          fail($sformatf("shadow write %0d and swap %0d while BUSY, expected SLVERR", shadow_response, swap_response));
        else
          $display("loop_offset: shadow write and swap refused while the controller was busy");
      end else begin
        note("the controller finished before the probe: BUSY refusal not checked");
      end
      guard = 0;
      do begin
        read_status(status);
        guard++;
      end while (status[0] && guard < 100);
      read_active(entries);
      if (int'(status[31:16]) != generation) begin
        generation = int'(status[31:16]);
        active_select ^= 1;
        switch_new_set = pool_store(entries);
        switch_high = edge_total;
      end else begin
        switch_pending = 1'b0;
      end
      wait_epoch_change(epoch, close_wait_edges, epoch, seen);
      wait_edges(600);
      read_status(status);
      if (status[0] || int'(status[31:16]) != generation)
        fail($sformatf("STATUS %h: the controller ran with both loops frozen", status));
    end

    // SR-3: an AXI reset while a statistics read waits behind the controller's run
    begin
      logic [31:0] data;
      bit seen, accepted;
      int guard;
      set_control(0);
      write_ok(REG_STAT_SELECT, 32'h0000_0013);
      wait_epoch_change(epoch, close_wait_edges, epoch, seen);
      switch_new_set = -1;
      switch_low = edge_total - 300;
      switch_high = NEVER;
      switch_pending = 1'b1;
      issue_read(REG_STAT_LOW, accepted);
      assert_axi_reset();
      wait_edges(6);
      release_axi_reset();
      read_first_after_reset(REG_WINDOW, data, "AXI");
      if (data !== window_rotations)
        fail($sformatf("WINDOW read after an AXI reset during a controller run gave %0d, expected %0d", data,
                       window_rotations));
      read_expect(REG_STAT_SELECT, 32'h13, "(after an AXI reset during a controller run)");
      guard = 0;
      do begin
        read_status(status);
        guard++;
      end while (status[0] && guard < 100);
      read_active(entries);
      if (int'(status[31:16]) != generation) begin
        generation = int'(status[31:16]);
        active_select ^= 1;
        switch_new_set = pool_store(entries);
        switch_high = edge_total;
      end else begin
        switch_pending = 1'b0;
      end
    end
    gain_reference_run();
    drain_checks();
  endtask

  // R3-5: STEP and a dead band written while the controller is busy, in inner runs and outer steps
  task automatic test_busy_write();
    localparam logic [31:0] STEP_OLD = 32'h0003_0201;
    localparam logic [31:0] STEP_NEW = 32'h000B_0705;
    logic signed [31:0] entries [ENTRIES];
    logic [31:0] status;
    int epoch, target, delay;
    bit swapped, busy_first, busy_last, inner;

    // Input cycles after the epoch boundary at which the writes start. A run starts about 37 cycles after the
    // boundary, and the writes take effect some 20 and 32 cycles after this point. The inner delays land them
    // among the 32 decisions of an inner run, and the outer ones between the three skew decisions, which lie
    // five cycles apart about 130 cycles after the boundary.
    int inner_delays [3] = '{90, 150, 200};
    int outer_delays [3] = '{102, 107, 115};
    stim_kind = STIM_RANDOM;
    start_run();
    read_info();
    measure_latency();
    write_window(16);
    set_loop_registers(32'h0000_0101, STEP_OLD, 0);
    split_old_step = '{1, 2, 3};
    split_new_step = '{5, 7, 11};
    split_old_band = '{0, 0, 0};
    split_new_band = '{64'hFFFF_FFFF, 64'hFFFF_FFFF <<< 16, 64'hFFFF_FFFF <<< 16};
    split_runs = '{0, 0};
    split_step_inside = '{0, 0};
    split_band_inside = '{0, 0};

    // closes 2, 5 and 8 are outer steps and closes 3, 6 and 9 inner runs with even epochs
    epoch = 0;
    for (int close = 0; close < 10; close++) begin
      inner = close % 3 == 0;
      if (close >= 2 && close % 3 != 1) begin
        delay = inner ? inner_delays[(close - 3) / 3] : outer_delays[(close - 2) / 3];
        split_band = inner ? 0 : 2;
        target = (close + 1) * 256 * window_rotations + delay;
        while (hist_n[edge_total & RING_MASK] < target)
          @(negedge clk);

        // both writes lie between two reads that see the controller busy
        read_status(status);
        busy_first = status[0];
        write_ok(REG_STEP, STEP_NEW);
        write_ok(inner ? REG_DEADBAND_OFFSET : REG_DEADBAND_SKEW, 32'hFFFF_FFFF);
        read_status(status);
        busy_last = status[0];
        $display("loop_busy_write: close %0d, writes from input cycle %0d of the epoch, BUSY %b before and %b after", close,
                 delay, busy_first, busy_last);
        if (busy_first && busy_last)
          split_on = 1'b1;
        else
          fail($sformatf("close %0d: the writes of STEP and a dead band did not fall within STATUS.BUSY", close));
      end
      follow_epoch(epoch, epoch, swapped, entries, status);
      split_on = 1'b0;
      $display("loop_busy_write: close %0d %s, offsets %0d %0d gains %0d %0d skews %0d %0d %0d", close, last_action,
               entries[0], entries[15], entries[17], entries[31], entries[33], entries[34], entries[35]);

      // put the old values back while the controller is idle
      if (close >= 2 && close % 3 != 1) begin
        write_ok(REG_STEP, STEP_OLD);
        write_ok(inner ? REG_DEADBAND_OFFSET : REG_DEADBAND_SKEW, 32'h0);
      end
    end
    $display("loop_busy_write: %0d inner and %0d outer runs checked, step split inside %0d and %0d, dead band split inside %0d and %0d",
             split_runs[0], split_runs[1], split_step_inside[0], split_step_inside[1], split_band_inside[0],
             split_band_inside[1]);

    // a run that every write missed proves nothing, so each register must have split an inner and an outer run
    if (split_runs[0] != 3 || split_runs[1] != 3)
      fail($sformatf("R3-5: %0d inner and %0d outer runs checked, expected 3 of each", split_runs[0], split_runs[1]));
    for (int run = 0; run < 2; run++) begin
      string run_label, register_label;
      run_label = run == 0 ? "inner" : "outer";
      register_label = split_step_inside[run] == 0 ? "STEP" : "dead band";
      if (split_step_inside[run] == 0 || split_band_inside[run] == 0)
        fail($sformatf("R3-5: no %s run was split inside by the %s write, so the delays no longer reach its decisions",
                       run_label, register_label));
    end
    drain_checks();
  endtask

  // Sub-ADC 0 reads 8% high and the other 15 are matched: gain 0 holds and the others climb to it
  task automatic gain_reference_run();
    logic signed [31:0] entries [ENTRIES];
    logic [31:0] status;
    int epoch, step;
    real target;
    longint previous;
    bit swapped;
    $display("loop_offset: sub-ADC 0 8%% high, gain loop running with STEP.GAIN 255");
    assert_core_reset(1'b0);
    controller_model_reset();
    noise_offset_phase = -1;
    noise_gain_phase = 0;
    noise_gain = 1.08;
    wait_edges(8);
    release_core_reset();
    wait_edges(4);
    write_window(16);
    step = 255;
    set_loop_registers(32'h0000_010F, 32'h0001_0001 | (step << 8), 32'h2);
    target = 1.08 * 16384.0;
    previous = 16384;
    epoch = 0;
    for (int e = 0; e < 8; e++) begin
      follow_epoch(epoch, epoch, swapped, entries, status);
      $display("loop_offset: gain epoch %0d %-20s gain[0] %0d gain[1] %0d gain[15] %0d", e, last_action, entries[16],
               entries[17], entries[31]);
      if (entries[16] != GAIN_ONE)
        fail($sformatf("gain epoch %0d: gain of the reference sub-ADC 0 moved to %0d", e, entries[16]));
      for (int p = 2; p < 16; p++)
        if (entries[16 + p] != entries[17])
          fail($sformatf("gain epoch %0d: gain of phase %0d is %0d, phase 1 has %0d", e, p, entries[16 + p],
                         entries[17]));

      // the first epoch holds the discarded first block, so it is uneven and leaves the gains alone
      if (e == 0 && longint'(entries[17]) != previous)
        fail($sformatf("gain epoch 0 is uneven, yet the gains moved to %0d", entries[17]));
      if (e > 0 && real'(previous) < target - 40.0 && longint'(entries[17]) != previous + step)
        fail($sformatf("gain epoch %0d: gain of phase 1 went from %0d to %0d, expected one step up towards %0.1f", e,
                       previous, entries[17], target));
      if (e > 0 && real'(previous) > target + 40.0 && longint'(entries[17]) != previous - step)
        fail($sformatf("gain epoch %0d: gain of phase 1 went from %0d to %0d, expected one step down towards %0.1f", e,
                       previous, entries[17], target));
      previous = longint'(entries[17]);
    end
    if (real'(previous) < target - step || real'(previous) > target + step)
      fail($sformatf("gains 1 to 15 ended at %0d, not within one step of %0.1f", previous, target));
  endtask

  // SR-4 uneven epochs and the counts of frozen loops, and SR-9 with a software swap while idle
  task automatic test_loop_schedule(bit swap_while_idle);
    logic signed [31:0] entries [ENTRIES];
    logic signed [31:0] gains_before [16];
    logic [31:0] status;
    int epoch;
    bit swapped;
    string plan [20] = '{"inner, offsets only", "inner, offsets only", "unclean", "uneven", "uneven", "uneven", "clean",
                         "clean", "outer step", "inner", "inner", "unclean", "clean", "idle", "idle", "idle", "idle",
                         "clean", "clean", "outer step"};
    if (swap_while_idle)
      plan[15:19] = '{"clean", "clean", "outer step", "inner", "inner"};
    stim_kind = STIM_NOISE;
    ph0_start = 4'd0;
    noise_offset_phase = 5;
    noise_gain_phase = 10;
    noise_gain = 1.02;
    noise_amplitude = 1000;
    gap_rotation_cycle = 100;
    gap_free = 1'b0;

    // hold phase 12 above the offset range, so its offset saturates once set near 2047
    noise_dc_phase = swap_while_idle ? 12 : -1;
    noise_dc = 150.0;
    start_run();
    read_info();
    measure_latency();
    write_window(16);
    set_loop_registers(32'h0000_0302, 32'h0003_0402, 0);
    set_deadbands(0, 0, 32'hFFFF_FFFF);
    epoch = 0;
    for (int close = 0; close < 20; close++) begin
      // set up what the next close is to show
      case (close)
        5: begin
          for (int p = 0; p < 16; p++)
            if (bank_active[16 + p] != GAIN_ONE)
              fail($sformatf("gain of phase %0d moved to %0d in uneven epochs", p, bank_active[16 + p]));
          if (bank_active[5] == 0)
            fail("the offset loop did not run in uneven epochs");
          gap_rotation_cycle = -1;
        end
        9: begin
          set_deadbands(0, 30000, 0);
          for (int p = 0; p < 16; p++) gains_before[p] = bank_active[16 + p];
        end
        // Discard the first block of epoch 11 while the controller reads the records of
        // epoch 10. The stall it leaves must not change the even verdict of epoch 10.
        10:
          inject_gap_at_cycle(epoch_seen_cycle / 256 * 256 + window_rotations * 256 + 16);
        11:
          if (bank_active[16 + noise_gain_phase] >= gains_before[noise_gain_phase])
            fail("the gain of the high-gain phase did not fall in even inner epochs");
        13: set_control(3);
        14:
          if (swap_while_idle) begin
            wait_switch_resolved();
            software_copy();
            write_shadow(32 + 1, 32'h0000_0040);
            write_shadow(noise_dc_phase, 32'd2046);
            software_swap();
            wait_switch_resolved();
          end
        15: if (swap_while_idle) set_control(0);
        17: if (!swap_while_idle) set_control(0);
        default: ;
      endcase

      follow_epoch(epoch, epoch, swapped, entries, status);
      $display("loop_schedule: close %0d %-20s outer %b swap %b offset[5] %0d gain[10] %0d skews %0d %0d %0d", close,
               last_action, status[1], swapped, entries[5], entries[26], entries[33], entries[34], entries[35]);
      if (last_action != plan[close])
        fail($sformatf("close %0d was %s, the schedule calls for %s", close, last_action, plan[close]));
      if (close == 8 && swapped)
        fail("an outer step that changed nothing swapped");
      if (swap_while_idle && close >= 18 && entries[noise_dc_phase] != 2047)
        fail($sformatf("close %0d: offset of phase %0d is %0d, it must hold at 2047", close, noise_dc_phase,
                       entries[noise_dc_phase]));
    end
    $display("loop_schedule: %0d uneven and %0d idle epochs followed", uneven_epochs, idle_epochs);
    drain_checks();
  endtask

  // closed skew loop with one track-and-hold late; returns the skews after each outer step
  task automatic skew_experiment(input int control, input int schedule, input int late_hold, input int steps_late,
                                 input int step_size, input int outer_steps, input int window,
                                 output int skews [16][4]);
    logic signed [31:0] entries [ENTRIES];
    logic [31:0] status;
    int epoch, step;
    longint start_edge, cycle_limit;
    bit swapped;
    for (int t = 0; t < 4; t++) hold_delay[t] = 0.0;
    hold_delay[late_hold] = real'(steps_late * step_size) / 32768.0;
    write_window(window);
    set_loop_registers(schedule, {8'd0, 8'(step_size), 16'h0101}, control);
    epoch = 0;
    step = 0;
    start_edge = edge_total;
    cycle_limit = longint'(outer_steps + 1) * longint'((schedule & 15) + ((schedule >> 8) & 15) + 2) * 256 *
                  window_rotations;
    while (step < outer_steps) begin
      follow_epoch(epoch, epoch, swapped, entries, status);
      for (int i = 0; i < 32; i++)
        if (entries[i] != entry_default(i))
          fail($sformatf("entry %0d moved with the inner loop frozen", i));
      if (last_action == "outer step") begin
        for (int t = 0; t < 4; t++) skews[step][t] = entries[32 + t] / step_size;
        $display("skew: outer step %0d, skews in steps %0d %0d %0d %0d", step + 1, skews[step][0], skews[step][1],
                 skews[step][2], skews[step][3]);
        step++;
      end else if (swapped) begin
        fail("a swap happened outside an outer step");
      end
      if (edge_total - start_edge > cycle_limit) begin
        fail($sformatf("%0d of %0d outer steps in %0d cycles", step, outer_steps, cycle_limit));
        return;
      end
    end
  endtask

  function automatic void set_tone(int index, real frequency, real amplitude, real phase);
    tone_frequency[index] = frequency;
    tone_amplitude[index] = amplitude;
    tone_phase[index] = phase;
    if (index >= tone_count)
      tone_count = index + 1;
  endfunction

  // skew coefficient that cancels a delay of the given steps for a first-zone tone, with the bench's differentiator
  function automatic real skew_null(real frequency, int steps_late);
    real omega, slope;
    omega = 2.0 * 3.14159265358979 * frequency;
    slope = (96.0 * $sin(omega) - 19.0 * $sin(2.0 * omega) + 2.0 * $sin(3.0 * omega)) / 64.0;
    return real'(steps_late) * omega / slope;
  endfunction

  // outer steps with the default polarity settle on the null of the tone
  function automatic void check_polarity_convergence(string tone, real null_steps, int steps, int skews [16][4]);
    // The neighbours of the late track-and-hold may stray three steps in the first five outer
    // steps and two after. The bound dates from the neighbour-difference metric, with which
    // they moved by up to three steps depending on the tone's phase against the blocks; with
    // the gap-total metric they moved by one step at most in these runs.
    for (int s = 0; s < steps; s++) begin
      if (skews[s][1] < -3 || skews[s][1] > 3 || skews[s][3] < -3 || skews[s][3] > 3 || skews[s][2] < -3 ||
          real'(skews[s][2]) > null_steps + 3.0)
        fail($sformatf("DR-10 at %s: outer step %0d left the skews at %0d %0d %0d, outside the bound", tone, s + 1,
                       skews[s][1], skews[s][2], skews[s][3]));
      if (s >= 5 && (real'(skews[s][2]) < null_steps - 2.0 || real'(skews[s][2]) > null_steps + 2.0 ||
                     skews[s][1] < -2 || skews[s][1] > 2 || skews[s][3] < -2 || skews[s][3] > 2))
        fail($sformatf("DR-10 at %s: after outer step %0d the skews are %0d %0d %0d, not within two steps of 0 %0.2f 0",
                       tone, s + 1, skews[s][1], skews[s][2], skews[s][3], null_steps));
    end
  endfunction

  // the late track-and-hold moves one step toward its null at each of the first outer steps
  function automatic void check_approach(string label, int steps, int skews [16][4]);
    for (int s = 0; s < steps; s++)
      if (skews[s][2] != s + 1)
        fail($sformatf("%s: outer step %0d left the late track-and-hold at %0d steps, expected %0d, one step further toward its null",
                       label, s + 1, skews[s][2], s + 1));
  endfunction

  // phase of a tone that starts the given number of input cycles later
  function automatic real delayed_phase(real frequency, real phase, int cycles);
    return phase - 2.0 * 3.14159265358979 * frequency * real'(8 * cycles);
  endfunction

  // DR-5: the skews stay within one step of 0 0 3 0 over the given outer steps
  function automatic void check_skews_near_null(string label, int first, int last, int skews [16][4]);
    for (int s = first; s <= last; s++)
      if (skews[s][2] < 2 || skews[s][2] > 4 || skews[s][1] < -1 || skews[s][1] > 1 || skews[s][3] < -1 ||
          skews[s][3] > 1 || skews[s][0] != 0)
        fail($sformatf("DR-5%s: after outer step %0d the skews %0d %0d %0d %0d are not within one step of 0 0 3 0",
                       label, s + 1, skews[s][0], skews[s][1], skews[s][2], skews[s][3]));
  endfunction

  // closed skew loop runs: DR-5 with eight random tones at two windows and with three fixed tones,
  // DR-10 at 0.37 and at exactly a third of the sample rate, and DR-10's listed miss with SKEW_NEGATIVE
  task automatic test_skew(string name);
    int skews [16][4];
    int negative [16][4];
    int positive [16][4];
    int control, schedule, step_size, outer_steps, passes, errors_before, window, approach_steps;
    int tone_delays [4] = '{0, 2, -2, 1};
    string delay_labels [4] = '{"tones on time", "tones two cycles late", "tones two cycles early", "tones one cycle late"};
    real third_phases [4] = '{0.3, 1.0, 2.0, 5.0};
    real noisy_phases [2] = '{0.3, 5.0};
    real null_steps;
    longint anchor;
    string label, failed_sets, outcome;
    bit phase_sets;
    stim_kind = STIM_TONES;
    tone_count = 0;
    ph0_start = 4'd0;
    passes = 1;
    control = 32'h1;
    schedule = 32'h0F01;
    window = 16;
    approach_steps = 0;
    label = "";
    failed_sets = "";
    phase_sets = name inside {"loop_skew_tones", "loop_polarity_third", "loop_polarity_third_noise"};

    // loop settings
    case (name)
      "loop_skew_tones": begin
        step_size = 128;
        outer_steps = 4;
        passes = 4;
        approach_steps = 3;
      end
      "loop_skew_noise", "loop_skew_window": begin
        // the eight random tones from 0.02 to 0.15 of the sample rate, 500 LSB rms, of the model's DR-5 test
        set_tone(0, 0.10126241065860671, 250.0, 5.008134923536883);
        set_tone(1, 0.13663779412604482, 250.0, 2.940122020423439);
        set_tone(2, 0.12083913973187517, 250.0, 1.904008891790084);
        set_tone(3, 0.04927693469877695, 250.0, 1.7493997150940617);
        set_tone(4, 0.059021617038459304, 250.0, 1.6013928483953153);
        set_tone(5, 0.13356194790151404, 250.0, 2.796496905695612);
        set_tone(6, 0.020684489593524716, 250.0, 3.1701702074476534);
        set_tone(7, 0.12675969438975962, 250.0, 3.4777264301172575);
        step_size = 64;
        outer_steps = full_depth ? 6 : 4;
        approach_steps = 3;
        window = name == "loop_skew_window" ? 64 : 16;
      end
      "loop_polarity": begin
        set_tone(0, 0.37, 990.0, 0.3);
        schedule = 32'h0201;
        step_size = 64;
        passes = 2;
      end
      "loop_polarity_third", "loop_polarity_third_noise": begin
        // Run the first phase set of each part to outer step 7, two steps into the tight bound.
        // The other sets and steps 8 to 12 take about 2.9 M cycles, which +full adds.
        schedule = 32'h0201;
        step_size = 64;
        outer_steps = full_depth ? 12 : 7;
        if (name == "loop_polarity_third") begin
          passes = full_depth ? 4 : 1;
          approach_steps = $rtoi(skew_null(1.0 / 3.0, 3));
        end else begin
          passes = full_depth ? 2 : 1;
        end
        tone_noise = name == "loop_polarity_third" ? 0.0 : 1.0;
      end
      default: begin
        set_tone(0, 0.3613, 1500.0, 0.7);
        control = 32'h5;
        schedule = 32'h0101;
        step_size = 128;
        outer_steps = 6;
      end
    endcase
    start_run();
    read_info();
    measure_latency();
    anchor = edge_total - core_run - tone_origin;

    // passes: phase sets of the fixed-tone and third-rate runs, whose outcome depends on where
    // the tones fall against the estimator blocks, or SKEW_NEGATIVE and then the default polarity
    for (int pass = 0; pass < passes; pass++) begin
      case (name)
        "loop_skew_tones": begin
          set_tone(0, 0.0713, 600.0, delayed_phase(0.0713, 0.3, tone_delays[pass]));
          set_tone(1, 0.1377, 500.0, delayed_phase(0.1377, 1.7, tone_delays[pass]));
          set_tone(2, 0.1931, 400.0, delayed_phase(0.1931, 4.1, tone_delays[pass]));
          label = delay_labels[pass];
        end
        "loop_polarity": begin
          control = pass == 0 ? 32'h5 : 32'h1;
          outer_steps = pass == 0 ? 1 : 12;
        end
        "loop_polarity_third": begin
          set_tone(0, 1.0 / 3.0, 990.0, third_phases[pass]);
          label = $sformatf("1/3, phase %0.1f", third_phases[pass]);
        end
        "loop_polarity_third_noise": begin
          set_tone(0, 1.0 / 3.0, 990.0, noisy_phases[pass]);
          label = $sformatf("1/3 with 1 LSB rms noise, phase %0.1f", noisy_phases[pass]);
        end
        default: ;
      endcase

      // restart the core and time the tones from its new cycle 0 as in the first pass
      if (pass > 0) begin
        assert_core_reset(1'b0);
        controller_model_reset();
        wait_edges(8);
        release_core_reset();
        tone_origin = edge_total - core_run - anchor;
        wait_edges(4);
      end

      errors_before = errors;
      skew_experiment(control, schedule, 2, 3, step_size, outer_steps, window, skews);
      if (name == "loop_skew_noise")
        read_expect(REG_WINDOW, window_min(), "(R3-2, written as 16)");
      if (pass == 0)
        negative = skews;
      positive = skews;

      // verdict of each phase set
      check_approach(label == "" ? name : $sformatf("%s, %s", name, label), approach_steps, skews);
      if (name == "loop_skew_tones")
        check_skews_near_null($sformatf(" with %s", label), 2, 3, skews);
      if (name == "loop_polarity_third" || name == "loop_polarity_third_noise")
        check_polarity_convergence(label, skew_null(1.0 / 3.0, 3), outer_steps, skews);
      if (phase_sets) begin
        outcome = "met";
        if (errors != errors_before) begin
          outcome = "missed";
          failed_sets = {failed_sets, $sformatf(" %0d", pass + 1)};
        end
        $display("%s: phase set %0d, %s: final skews %0d %0d %0d %0d, %s", name, pass + 1, label,
                 skews[outer_steps - 1][0], skews[outer_steps - 1][1], skews[outer_steps - 1][2],
                 skews[outer_steps - 1][3], outcome);
      end
    end

    // verdict
    case (name)
      "loop_skew_tones", "loop_polarity_third", "loop_polarity_third_noise":
        if (failed_sets == "")
          $display("%s: all %0d phase sets within the bounds", name, passes);
        else
          $display("%s: phase sets%s of %0d outside the bounds", name, failed_sets, passes);
      "loop_skew_noise", "loop_skew_window": begin
        check_skews_near_null($sformatf(" at a window written as %0d rotations", window), 2, outer_steps - 1, skews);
        $display("%s: window written as %0d and stored as %0d rotations, skews checked within one step of 0 0 3 0 from outer step 3 to %0d, final %0d %0d %0d %0d",
                 name, window, window_rotations, outer_steps, skews[outer_steps - 1][0], skews[outer_steps - 1][1],
                 skews[outer_steps - 1][2], skews[outer_steps - 1][3]);
      end
      "loop_polarity": begin
        null_steps = skew_null(0.37, 3);
        $display("loop_polarity: first outer step %0d %0d %0d with SKEW_NEGATIVE, %0d %0d %0d without; null at %0.2f steps",
                 negative[0][1], negative[0][2], negative[0][3], positive[0][1], positive[0][2], positive[0][3],
                 null_steps);
        if (positive[0][2] != 1)
          fail($sformatf("first outer step moved the late track-and-hold by %0d steps, expected +1", positive[0][2]));
        for (int t = 1; t < 4; t++)
          if (negative[0][t] != -positive[0][t])
            fail($sformatf("first outer step of track-and-hold %0d: %0d with SKEW_NEGATIVE, %0d without", t,
                           negative[0][t], positive[0][t]));
        check_polarity_convergence("0.37", null_steps, 12, positive);
      end
      default: begin
        bit negative_ok;
        negative_ok = 1'b1;
        for (int s = 4; s < 6; s++)
          if (negative[s][2] < 2 || negative[s][2] > 4 || negative[s][1] < -1 || negative[s][1] > 1 ||
              negative[s][3] < -1 || negative[s][3] > 1)
            negative_ok = 1'b0;
        if (!negative_ok)
          fail($sformatf("DR-10: with SKEW_NEGATIVE the skews end at %0d %0d %0d %0d steps, not within one step of 0 0 3 0",
                         negative[5][0], negative[5][1], negative[5][2], negative[5][3]));
      end
    endcase
    drain_checks();
  endtask

  // skew dead band set at the magnitude of one metric, then one below it
  task automatic test_skew_deadband();
    int skews [16][4];
    int moves [2][4] = '{'{0, 1, 0, 0}, '{0, 1, 1, 0}};
    longint gaps [4];
    longint predicted [4];
    longint samples, total, gaps_before, threshold;
    stim_kind = STIM_RANDOM;
    ph0_start = 4'd0;
    start_run();
    read_info();

    // measure the latency on random samples, since the pattern repeats every cycle
    measure_latency();
    wait_edges(40);
    hold_pattern = '{100, 300, 200, 400};
    stim_kind = STIM_PATTERN;

    // predict the metrics of one clean epoch of the shortest window, every output being 16 times its input
    samples = 4 * 16 * est_slots * window_min();
    total = 0;
    for (int a = 0; a < 4; a++) begin
      gaps[a] = samples * 256 * hold_pattern[a] * hold_pattern[(a + 1) % 4];
      total += gaps[a];
    end
    gaps_before = 0;
    predicted[0] = 0;
    for (int t = 1; t < 4; t++) begin
      gaps_before += gaps[t - 1];
      predicted[t] = t * total - 4 * gaps_before;
    end
    threshold = predicted[2] / 65536;
    if (predicted[2] % 65536 != 0)
      fail($sformatf("metric %0d of track-and-hold 2 is not a multiple of 2^16", predicted[2]));
    $display("loop_skew_deadband: predicted metrics %0d %0d %0d, DEADBAND_SKEW %0d and %0d", predicted[1],
             predicted[2], predicted[3], threshold, threshold - 1);

    // One outer step at each setting, from a core reset. The metric is a multiple of 2^16 only
    // while every skew is zero, because the correction then leaves the pattern exact.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        assert_core_reset(1'b0);
        controller_model_reset();
        wait_edges(8);
        release_core_reset();
        wait_edges(4);
      end
      set_deadbands(0, 0, threshold - pass);
      skew_experiment(32'h1, 32'h0101, 0, 0, 64, 1, 16, skews);
      for (int t = 1; t < 4; t++)
        if (last_skew_metrics[t] != predicted[t])
          fail($sformatf("skew metric of track-and-hold %0d is %0d, the pattern gives %0d", t, last_skew_metrics[t],
                         predicted[t]));
      for (int t = 0; t < 4; t++)
        if (skews[0][t] != moves[pass][t])
          fail($sformatf("DEADBAND_SKEW %0d: track-and-hold %0d moved %0d steps, expected %0d", threshold - pass, t,
                         skews[0][t], moves[pass][t]));
      $display("loop_skew_deadband: DEADBAND_SKEW %0d, skews in steps %0d %0d %0d %0d", threshold - pass, skews[0][0],
               skews[0][1], skews[0][2], skews[0][3]);
    end
    drain_checks();
  endtask

  // ------------------------------------------------------------------
  // run selection, watchdog and verdict
  // ------------------------------------------------------------------

  longint watchdog_edges = 400_000;

  initial begin : watchdog
    wait (edge_total > 10);
    while (edge_total < watchdog_edges)
      @(negedge clk);
    $display("ERROR watchdog: run %s, part %s, passed cycle %0d", test_name, part_name, watchdog_edges);
    $display("BENCH FAIL");
    $finish;
  end

  // cycles allowed to each part
  function automatic longint part_edges(string part);
    case (part)
      "stats_ring": return 700_000;
      "loop_offset": return 600_000;
      "loop_schedule", "loop_schedule_swap": return 500_000;
      "loop_polarity", "loop_polarity_negative": return 1_800_000;
      "loop_skew_window": return 1_800_000;
      "loop_skew_noise": return full_depth ? 1_800_000 : 1_250_000;
      "loop_skew_deadband": return 200_000;
      "loop_busy_write": return 250_000;
      "loop_skew_tones": return 5_000_000;
      "loop_polarity_third", "loop_polarity_third_noise": return full_depth ? 5_000_000 : 450_000;
      "full_scale": return 60_000;
      default: return 40_000;
    endcase
  endfunction

  task automatic run_part(string part);
    case (part)
      "workload":   fork test_workload(); join
      "lanes":      fork test_lanes(); join
      "swap":       fork test_swap(); join
      "registers":  fork test_registers(); join
      "resets":     fork test_resets(); join
      "stats_ring": fork test_stats_ring(); join
      "full_scale": fork test_full_scale(); join
      "loop_offset": fork test_loop_offset(); join
      "loop_schedule", "loop_schedule_swap": fork test_loop_schedule(part == "loop_schedule_swap"); join
      "loop_skew_deadband": fork test_skew_deadband(); join
      "loop_busy_write": fork test_busy_write(); join
      "loop_skew_noise", "loop_skew_window", "loop_skew_tones", "loop_polarity", "loop_polarity_negative",
      "loop_polarity_third", "loop_polarity_third_noise":
        fork test_skew(part); join
      default: fail($sformatf("unknown test %s", part));
    endcase
  endtask

  // Bring the bench back to its time-0 state and hold both resets, so the part that follows
  // drives the same stimulus as a run of its own. The core reset falls after an even edge to
  // keep aclk in its time-0 phase against the core's cycles.
  task automatic restart_bench();
    // Stop checking the outputs where a run of the last part alone would have ended. Its loops
    // can still swap after the last epoch it followed, and the bench no longer tracks them.
    for (longint c = check_next; c <= edge_total + 1; c++)
      hist_set[c & RING_MASK] = -1;
    unknown_until = NEVER;
    switch_pending = 1'b0;

    // hold both resets
    assert_axi_reset();
    if (edge_total % 2 == 0)
      wait_edges(1);
    assert_core_reset(1'b0);

    // restore the stimulus
    stim_kind = STIM_RANDOM;
    gap_per_mille = 0;
    ph0_start = 4'd0;
    last_ph0 = 4'd0;
    const_sample = 12'h800;
    hold_pattern = '{0, 0, 0, 0};
    valid_cycle_limit = NEVER;
    xorshift_cycle = -1;
    noise_offset_phase = 5;
    noise_gain_phase = 10;
    noise_gain = 1.02;
    noise_amplitude = 1000;
    noise_dc_phase = -1;
    noise_dc = 0.0;
    tone_count = 0;
    tone_noise = 0.0;
    for (int t = 0; t < 4; t++) hold_delay[t] = 0.0;
    gap_rotation_cycle = -1;
    gap_rotation_cycle_second = -1;
    valid_held_low = 1'b0;
    file_length = 0;
    file_position = 0;
    file_first_edge = NEVER;
    throughput_on = 1'b0;
    bready_delay_max = 0;

    // restore the models and the loop bookkeeping
    est_on = 1'b0;
    est_blocks_per_epoch = 128;
    est_restart();
    est_slots = 4;
    gap_free = 1'b1;
    uneven_epochs = 0;
    idle_epochs = 0;
    last_action = "";
    close_wait_edges = 6000;

    // restart the random stream and the tone time base here, as at time 0
    random_state = RANDOM_SEED;
    tone_origin = edge_total;
    part_start_edge = edge_total;
  endtask

  initial begin : main
    string parts [$];
    int errors_before;
    bank_reset();
    for (int c = 0; c < RING; c++) begin
      hist_set[c] = -1;
      hist_n[c] = -1000;
    end
    void'($value$plusargs("test=%s", test_name));
    full_depth = $test$plusargs("full");
    if (full_depth)
      $display("RUN %s, full depth", test_name);
    else
      $display("RUN %s", test_name);

    // signed-off runs made of several parts, each from a fresh start, and with +full the depth
    // of release 1.0, whose further outer steps and phase sets are too long for the signed-off list
    case (test_name)
      "loop_offset":         parts = '{"loop_offset", "loop_skew_deadband", "loop_busy_write"};
      "loop_schedule":       parts = '{"loop_schedule", "loop_schedule_swap"};
      "loop_skew":           if (full_depth) parts = '{"loop_skew_noise", "loop_skew_tones"};
                             else parts = '{"loop_skew_noise"};
      "loop_polarity_third": parts = '{"loop_polarity_third", "loop_polarity_third_noise"};
      default:               parts = '{test_name};
    endcase

    foreach (parts[i]) begin
      part_name = parts[i];
      watchdog_edges = edge_total + part_edges(part_name);
      if (i > 0)
        restart_bench();
      if (parts.size() > 1)
        $display("PART %s", part_name);
      errors_before = errors;
      run_part(part_name);
      if (parts.size() > 1) begin
        drain_checks();
        $display("PART %s: %s, %0d errors", part_name, errors == errors_before ? "passed" : "failed",
                 errors - errors_before);
      end
    end
    drain_checks();
    wait_edges(4);
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE cycles %0d", edge_total);
    $display("SUMMARY run %s: %0d cycles checked, %0d valid samples, %0d swaps found at the outputs, %0d AXI responses, %0d controller runs checked, %0d rounding ties",
             test_name, checked_cycles, checked_samples, switches_resolved, axi_handshakes, runs_checked, rounding_ties);
    if (latency_seen != 11)
      fail("no latency measurement of 11 edges");
    if (axi_violations != 0)
      fail($sformatf("%0d AXI protocol violations", axi_violations));
    if (checked_cycles == 0)
      fail("no output was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d notes)", errors, notes);
    $finish;
  end

endmodule
