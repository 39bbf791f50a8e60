// ical testbench package

package ical_tb_pkg;

  // register map
  localparam logic [11:0] REG_INFO            = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_COMMAND         = 12'h008;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_WINDOW          = 12'h010;
  localparam logic [11:0] REG_SCHEDULE        = 12'h014;
  localparam logic [11:0] REG_STEP            = 12'h018;
  localparam logic [11:0] REG_DEADBAND_OFFSET = 12'h01C;
  localparam logic [11:0] REG_DEADBAND_GAIN   = 12'h020;
  localparam logic [11:0] REG_DEADBAND_SKEW   = 12'h024;
  localparam logic [11:0] REG_DISCARDS        = 12'h028;
  localparam logic [11:0] REG_STAT_SELECT     = 12'h030;
  localparam logic [11:0] REG_STAT_LOW        = 12'h034;
  localparam logic [11:0] REG_STAT_HIGH       = 12'h038;
  localparam logic [11:0] REG_SHADOW          = 12'h100;
  localparam logic [11:0] REG_ACTIVE          = 12'h200;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int ENTRIES = 36;
  localparam logic [31:0] GAIN_ONE = 32'd16384;

  // coefficient entry helpers
  function automatic bit entry_is_gain(int entry);
    return entry >= 16 && entry < 32;
  endfunction

  function automatic logic signed [31:0] entry_stored(int entry, logic [31:0] written);
    if (entry_is_gain(entry))
      return {16'd0, written[15:0]};
    return {{20{written[11]}}, written[11:0]};
  endfunction

  function automatic logic signed [31:0] entry_default(int entry);
    return entry_is_gain(entry) ? GAIN_ONE : 32'sd0;
  endfunction

  function automatic longint sign12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  // offset removed and gain applied, in 2^-18 LSB
  function automatic longint lane_y(logic [11:0] x, logic signed [31:0] offset, logic signed [31:0] gain);
    longint v;
    v = 16 * sign12(x) - longint'(offset);
    return v * longint'(gain);
  endfunction

  // round half to even at 2^36, then saturate to 16 bits
  function automatic logic [15:0] round_saturate(longint z);
    longint q;
    longint r;
    q = z >>> 36;
    r = z - (q <<< 36);
    if (r > (64'sd1 <<< 35) || (r == (64'sd1 <<< 35) && q[0]))
      q = q + 1;
    if (q > 32767)
      q = 32767;
    if (q < -32768)
      q = -32768;
    return q[15:0];
  endfunction

  // xorshift32 stimulus
  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // saturating window totals
  function automatic longint saturate_signed(longint value, int width);
    longint top;
    top = (64'sd1 <<< (width - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint saturate_unsigned(longint value, int width);
    longint top;
    top = (64'sd1 <<< width) - 1;
    if (value > top)
      return top;
    if (value < 0)
      return 0;
    return value;
  endfunction

endpackage
