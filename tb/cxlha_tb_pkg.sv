// -----------------------------------------------------------------------------
// cxlha_tb_pkg.sv : bench-wide data patterns, golden lines and reporting
// -----------------------------------------------------------------------------

package cxlha_tb_pkg;

  // ---------------------------------------------------------------- run state
  longint      cycle;
  int unsigned fail_count;
  int unsigned fail_printed;

  localparam int FAIL_PRINT_MAX = 40;

  function automatic void fail(string who, string message);
    fail_count++;
    if (fail_printed < FAIL_PRINT_MAX) begin
      fail_printed++;
      $display("BENCH FAIL cycle %0d %s: %s", cycle, who, message);
    end
  endfunction

  function automatic void note(string who, string message);
    $display("NOTE cycle %0d %s: %s", cycle, who, message);
  endfunction

  // ---------------------------------------------------------------- fabric encodings
  // fab_srsp RspVFwdV, a V response with a line behind it. The bench keeps its
  // own name for it, so that it builds whether or not cxlha_pkg defines
  // FAB_RSPVFWDV.
  localparam logic [2:0] TB_FAB_RSPVFWDV = 3'd5;

  // ---------------------------------------------------------------- line patterns
  // Every version of every line gets its own 512-bit pattern, so a line that
  // arrives on the wrong tag or in the wrong version is seen at once.
  function automatic logic [511:0] line_pattern(logic [39:0] line, int unsigned version);
    logic [511:0] data;
    logic [31:0]  x;
    x = line[31:0] ^ {line[39:32], line[39:32], line[39:32], line[39:32]};
    x = x ^ (version * 32'h9E37_79B9) ^ 32'h5A5A_1234;
    for (int i = 0; i < 16; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      data[i*32 +: 32] = x + i;
    end
    return data;
  endfunction

  // ---------------------------------------------------------------- golden lines
  // The newest value of each line in the system, wherever it lives. The device
  // model moves it on when it writes a line, and the fabric model compares its
  // memory with it.
  logic [511:0] golden [logic [39:0]];
  int unsigned  golden_version [logic [39:0]];

  function automatic logic [511:0] golden_line(logic [39:0] line);
    if (golden.exists(line))
      return golden[line];
    return line_pattern(line, 0);
  endfunction

  function automatic logic [511:0] golden_write(logic [39:0] line);
    int unsigned version;
    version = golden_version.exists(line) ? golden_version[line] + 1 : 1;
    golden_version[line] = version;
    golden[line] = line_pattern(line, version);
    return golden[line];
  endfunction

  // ---------------------------------------------------------------- seeded random
  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // ---------------------------------------------------------------- names
  function automatic string d2h_req_name(logic [4:0] opcode);
    case (opcode)
      5'h01:   return "RdCurr";
      5'h02:   return "RdOwn";
      5'h03:   return "RdShared";
      5'h04:   return "RdAny";
      5'h05:   return "RdOwnNoData";
      5'h09:   return "CleanEvict";
      5'h0A:   return "DirtyEvict";
      5'h0B:   return "CleanEvictNoData";
      default: return $sformatf("opcode_%02h", opcode);
    endcase
  endfunction

endpackage
