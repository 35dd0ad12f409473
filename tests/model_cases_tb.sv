module model_cases_tb;

  import mxu_model_pkg::*;

  string tokens [$];
  bit [31:0] values [$];
  int checked;
  int failed;
  longint unsigned rng_state;

  function automatic void split_line(string line);
    string token;
    tokens.delete();
    token = "";
    for (int n = 0; n < line.len(); n++) begin
      if (line[n] == "#") begin
        break;
      end
      // white space by code: one simulator reads the escape for carriage return as the letter r
      if (line[n] == 8'd32 || line[n] == 8'd9 || line[n] == 8'd10 || line[n] == 8'd13) begin
        if (token.len() > 0) begin
          tokens.push_back(token);
        end
        token = "";
      end else begin
        token = {token, string'(line[n])};
      end
    end
    if (token.len() > 0) begin
      tokens.push_back(token);
    end
  endfunction

  function automatic bit [31:0] hex_value(string token);
    bit [31:0] value;
    void'($sscanf(token, "%h", value));
    return value;
  endfunction

  // one lane through a product: seed, then operand pairs in order
  function automatic bit [31:0] lane_result(bit [31:0] seed, int count);
    bit [31:0] bank [3];
    bit [31:0] generator;
    generator = mxu_arith::seed_value(seed[31:16], seed[15:0]);
    bank[0] = 32'h0;
    bank[1] = 32'h0;
    bank[2] = 32'h0;
    for (int k = 0; k < count; k++) begin
      bank[k % 3] = mxu_arith::accumulate(bank[k % 3], values[1 + 2*k][15:0], values[2 + 2*k][15:0], generator);
      generator = mxu_arith::xorshift_step(generator);
    end
    return mxu_arith::merge(bank[0], bank[1], bank[2]);
  endfunction

  function automatic bit [31:0] evaluate(string operation, output bit known);
    bit [7:0][31:0] column;
    known = 1'b1;
    case (operation)
      "acc": return mxu_arith::accumulate(values[0], values[1][15:0], values[2][15:0], {16'h0, values[3][15:0]});
      "add": return mxu_arith::add_rne(values[0], values[1]);
      "step": return mxu_arith::xorshift_step(values[0]);
      "seed": return mxu_arith::seed_value(values[0][15:0], values[1][15:0]);
      "merge": return mxu_arith::merge(values[0], values[1], values[2]);
      "max", "sum": begin
        for (int r = 0; r < 8; r++) begin
          column[r] = values[r];
        end
        return (operation == "max") ? mxu_arith::column_max(column) : mxu_arith::column_sum(column);
      end
      "lane": return lane_result(values[0], (values.size() - 2) / 2);
      default: begin
        known = 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  task automatic run_file(string path);
    int file;
    int line_number;
    string line;
    bit [31:0] expected;
    bit [31:0] got;
    bit known;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CASES FAIL cannot open %s", path);
      $fatal(1, "missing case file");
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0) begin
        continue;
      end
      values.delete();
      for (int n = 1; n < tokens.size(); n++) begin
        values.push_back(hex_value(tokens[n]));
      end
      expected = values[values.size() - 1];
      got = evaluate(tokens[0], known);
      checked++;
      if (!known) begin
        failed++;
        $display("%s:%0d: unknown operation %s", path, line_number, tokens[0]);
      end else if (got !== expected) begin
        failed++;
        $display("%s:%0d: %s expected %08h got %08h", path, line_number, tokens[0], expected, got);
      end
    end
    $fclose(file);
  endtask

  // random cases, printed for the independent check
  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic bit [15:0] random_bf16();
    bit [31:0] r;
    r = rand32();
    case (r[31:29])
      3'd0: return {r[0], 8'(r[15:8] % 254 + 1), r[22:16]};
      3'd1: return {r[0], 8'(118 + r[11:8]), r[22:16]};
      3'd2: return (r[4:2] == 0) ? {r[0], 8'hFF, 7'(r[1])} : {r[0], 8'h00, r[22:16]};
      default: return {r[0], 8'(100 + r[13:8] % 56), r[22:16]};
    endcase
  endfunction

  // a bank value near the product, so that the sum cancels or aligns far apart
  function automatic bit [31:0] random_bank(bit [15:0] a, bit [15:0] b);
    bit [31:0] r;
    bit [31:0] low;
    int exponent;
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    r = rand32();
    low = rand32();
    case (r[31:29])
      3'd0: return {r[0], 8'(r[15:8] % 254 + 1), low[22:0]};
      3'd1, 3'd2: exponent = exponent + int'(r[10:8]) - 4;
      3'd3: exponent = exponent + int'(r[13:8]) - 32;
      3'd4: exponent = exponent + int'(r[14:8]) % 100 - 50;
      3'd5: return (r[4:2] == 0) ? {r[0], 8'hFF, 23'(r[1])} : {r[0], 8'h00, low[22:0]};
      default: begin
        // the negated product with some low bits changed: deep cancellation
        bit [15:0] significand;
        bit [22:0] fraction;
        significand = {8'h00, 1'b1, a[6:0]} * {8'h00, 1'b1, b[6:0]};
        if (significand[15]) begin
          exponent = exponent + 1;
          fraction = {significand[14:0], 8'h00};
        end else begin
          fraction = {significand[13:0], 9'h000};
        end
        fraction = fraction ^ (low[22:0] & ((23'h1 << r[4:0]) - 23'h1));
        if (exponent >= 1 && exponent <= 254) begin
          return {~(a[15] ^ b[15]), 8'(exponent), fraction};
        end
      end
    endcase
    if (exponent < 1) begin
      exponent = 1 + int'(r[3:0]);
    end
    if (exponent > 254) begin
      exponent = 254 - int'(r[3:0]);
    end
    return {r[1], 8'(exponent), low[22:0]};
  endfunction

  task automatic print_random(int count);
    bit [15:0] a;
    bit [15:0] b;
    bit [31:0] bank;
    bit [31:0] x;
    bit [31:0] y;
    bit [15:0] random_bits;
    for (int n = 0; n < count; n++) begin
      a = random_bf16();
      b = random_bf16();
      bank = random_bank(a, b);
      random_bits = 16'(rand32());
      if (n % 5 == 0) begin
        random_bits = (n % 10 == 0) ? 16'h0000 : 16'hFFFF;
      end
      $display("acc %08h %04h %04h %04h %08h", bank, a, b, random_bits,
               mxu_arith::accumulate(bank, a, b, {16'h0, random_bits}));
      x = random_bank(a, b);
      y = random_bank(a, b);
      if (y[0]) begin
        y = {~x[31], x[30:0] ^ (31'(rand32()) & ((31'h1 << y[5:1]) - 31'h1))};
      end
      $display("add %08h %08h %08h", x, y, mxu_arith::add_rne(x, y));
    end
  endtask

  initial begin
    string path;
    int count;
    int seed;
    checked = 0;
    failed = 0;

    if ($value$plusargs("random=%d", count)) begin
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
      print_random(count);
      $finish;
    end

    for (int n = 0; ; n++) begin
      string name;
      name = $sformatf("case%0d=%%s", n);
      if (!$value$plusargs(name, path)) begin
        break;
      end
      run_file(path);
    end

    if (checked == 0) begin
      $display("CASES FAIL no case was read");
      $fatal(1, "no cases");
    end
    if (failed != 0) begin
      $display("CASES FAIL %0d of %0d", failed, checked);
      $fatal(1, "case mismatch");
    end
    $display("CASES PASS %0d", checked);
    $finish;
  end

endmodule
