// Testbench arithmetic

package trb_tb_pkg;

  import trb_pkg::*;

  localparam int LANES = 8;
  localparam int LEVEL_LOW = 19;
  localparam int LEVEL_HIGH = 57;

  // pilot shift register
  function automatic logic [511:0] pilot_bits(logic [9:0] seed);
    logic [9:0] state;
    logic [511:0] bits;
    state = seed;
    for (int step = 0; step < 512; step++) begin
      bits[step] = state[0];
      state = {state[0] ^ state[3], state[9:1]};
    end
    return bits;
  endfunction

  // integer hash for the random symbols and noise
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned seed);
    int unsigned hash;
    hash = a * 32'h9e3779b1 + b * 32'h85ebca77 + c * 32'hc2b2ae3d + seed * 32'h27d4eb2f;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7feb352d;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846ca68b;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  function automatic int floor_div(int value, int divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int frame_of(int value);
    return value & (PERIOD - 1);
  endfunction

  // 16QAM level of two random bits
  function automatic int level_of(int unsigned bits);
    case (bits & 3)
      0: return -LEVEL_HIGH;
      1: return -LEVEL_LOW;
      2: return LEVEL_LOW;
      default: return LEVEL_HIGH;
    endcase
  endfunction

  // quotient rounded half away from zero
  function automatic int rounded_quotient(longint numerator, longint denominator);
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    if (numerator >= 0)
      return int'((2 * numerator + denominator) / (2 * denominator));
    return -int'((-2 * numerator + denominator) / (2 * denominator));
  endfunction

  // cubic Lagrange weights for nodes -2 to 1 at -f/32
  function automatic int coefficient(int fraction, int tap);
    longint u;
    u = -fraction;
    case (tap)
      0: return rounded_quotient((u + 32) * u * (u - 32), -1536);
      1: return rounded_quotient((u + 64) * u * (u - 32), 512);
      2: return rounded_quotient(-(u + 64) * (u + 32) * (u - 32), 512);
      default: return rounded_quotient((u + 64) * (u + 32) * u, 1536);
    endcase
  endfunction

  function automatic int saturate8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic string state_name(int state);
    case (state)
      0: return "ACQUIRE";
      1: return "CONFIRM";
      2: return "TRACK";
      default: return "IDLE";
    endcase
  endfunction

endpackage
