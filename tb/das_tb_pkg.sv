// Constants, pixel rule, random numbers and error reporting of the top testbench
`timescale 1ns/1ps

package das_tb_pkg;

  localparam int HEADS = 8;
  localparam int LANES = 4;
  localparam int ERROR_LIMIT = 25;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_APPLY = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h00C;
  localparam logic [11:0] REG_HIT_COUNT = 12'h010;
  localparam logic [11:0] REG_MISS_COUNT = 12'h014;
  localparam logic [11:0] REG_LEVEL = 12'h100;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FLUSH = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_APPLY_PENDING = 1;
  localparam int STATUS_ENABLED = 2;
  localparam int STATUS_READ_ERROR = 3;
  localparam int STATUS_STRAY_RESPONSE = 4;
  localparam int STATUS_TLAST_ERROR = 5;

  int unsigned error_count = 0;
  string first_error = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  // Run's own random numbers, seeded by +seed, so a rerun repeats its traffic
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(input int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic bit random_percent(input int unsigned percent);
    return random_word() % 100 < percent;
  endfunction

  // Pixel rule, the same as the reference model's
  function automatic logic [31:0] mix32(input logic [31:0] value);
    value ^= value >> 16;
    value = value * 32'h045D9F3B;
    value ^= value >> 16;
    value = value * 32'h045D9F3B;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [7:0] pixel_byte(input logic [31:0] address);
    case (address[31:28])
      4'h7: return 8'h7F;
      4'h8: return 8'h80;
      4'h9: return (address[4] ^ address[0]) ? 8'h7F : 8'h80;
      default: return mix32(address)[7:0];
    endcase
  endfunction

  function automatic logic [127:0] pixel(input logic [31:0] address);
    logic [127:0] data;
    for (int channel = 0; channel < 16; channel++)
      data[8*channel +: 8] = pixel_byte(address + channel);
    return data;
  endfunction

endpackage
