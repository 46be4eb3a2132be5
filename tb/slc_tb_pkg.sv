// Types, line data and shared failure count of the slice testbench
`timescale 1ns/1ps
package slc_tb_pkg;

  typedef logic [45:0]  line_addr_t;
  typedef logic [255:0] beat_t;
  typedef logic [511:0] line_t;

  // Run-wide state
  int unsigned errors = 0;
  int unsigned error_limit = 20;
  longint unsigned cycle = 0;
  bit checks_on = 0;
  longint unsigned core_reset_cycle = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Fill buffer entries: mesh write data, then each bank's read misses in turn
  localparam int WRITE_ENTRIES = 12;
  localparam int BANK_FILL_ENTRIES = 5;

  // Line data from a seed
  function automatic line_t line_of_seed(input logic [31:0] seed);
    line_t line;
    for (int w = 0; w < 8; w++) begin
      line[64*w +: 32] = seed + w;
      line[64*w+32 +: 32] = seed ^ 32'hA5A5_0000 ^ w;
    end
    return line;
  endfunction

  function automatic logic [31:0] seed_of_line(input line_t line);
    return line[31:0];
  endfunction

  function automatic bit line_is_seeded(input line_t line);
    return line == line_of_seed(line[31:0]);
  endfunction

  // Address fields
  function automatic int bank_of(input line_addr_t addr);
    return int'(addr[1:0]);
  endfunction

  function automatic int set_of(input line_addr_t addr);
    return int'(addr[7:2]);
  endfunction

  function automatic logic [37:0] tag_of(input line_addr_t addr);
    return addr[45:8];
  endfunction

  function automatic line_addr_t line_address(input int bank, input int set, input logic [37:0] tag);
    return {tag, 6'(set), 2'(bank)};
  endfunction

  // Tree pseudo-LRU of sixteen ways
  function automatic logic [14:0] plru_touch(input logic [14:0] bits, input int way);
    int node = 0;
    for (int level = 3; level >= 0; level--) begin
      bit right = way[level];
      bits[node] = !right;
      node = 2 * node + 1 + int'(right);
    end
    return bits;
  endfunction

  function automatic int plru_pick(input logic [14:0] bits, input logic [15:0] candidates);
    int node = 0;
    int low = 0;
    int size = 16;
    while (size > 1) begin
      int half = size / 2;
      bit left_has = 0;
      bit right_has = 0;
      bit right;
      for (int w = 0; w < half; w++) begin
        left_has |= candidates[low + w];
        right_has |= candidates[low + half + w];
      end
      right = bits[node];
      if (right && !right_has)
        right = 0;
      else if (!right && !left_has)
        right = 1;
      if (right)
        low += half;
      node = 2 * node + 1 + int'(right);
      size = half;
    end
    return low;
  endfunction

endpackage
