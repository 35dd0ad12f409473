package mxu_model_pkg;

  import mxu_pkg::*;

  // exact values are held as a magnitude in fixed point with bit 0 worth 2^-330,
  // which covers every BF16 product (down to 2^-266) and every FP32 value with
  // 64 spare bits below, so the 24-bit significand and the 16-bit window of any
  // nonzero sum always lie inside the vector
  localparam int MAG_W = 600;
  localparam int MAG_LSB = 330;

  typedef enum bit [1:0] {
    VALUE_ZERO,
    VALUE_FINITE,
    VALUE_INF,
    VALUE_NAN
  } value_kind_t;

  typedef struct packed {
    value_kind_t kind;
    bit sign;
    bit [MAG_W-1:0] magnitude;
  } exact_t;

  typedef struct packed {
    bit known;
    bit [1:0] kind;
    bit [2:0] index;
    bit [255:0] data;
  } drain_beat_t;

  // lane arithmetic, as class methods so that each is compiled once
  virtual class mxu_arith;

    static function bit is_nan32(bit [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    // operand decoding
    static function exact_t fp32_value(bit [31:0] x);
      exact_t v;
      v.sign = x[31];
      v.magnitude = '0;
      if (x[30:23] == 8'h00) begin
        v.kind = VALUE_ZERO;
      end else if (x[30:23] == 8'hFF) begin
        v.kind = (x[22:0] != 0) ? VALUE_NAN : VALUE_INF;
      end else begin
        v.kind = VALUE_FINITE;
        v.magnitude = MAG_W'({1'b1, x[22:0]}) << (int'(x[30:23]) - 150 + MAG_LSB);
      end
      return v;
    endfunction

    static function exact_t bf16_multiply(bit [15:0] a, bit [15:0] b);
      exact_t p;
      bit a_zero;
      bit b_zero;
      bit a_inf;
      bit b_inf;
      bit a_nan;
      bit b_nan;
      bit [15:0] significand;

      a_zero = a[14:7] == 8'h00;
      b_zero = b[14:7] == 8'h00;
      a_inf = a[14:7] == 8'hFF && a[6:0] == 0;
      b_inf = b[14:7] == 8'hFF && b[6:0] == 0;
      a_nan = a[14:7] == 8'hFF && a[6:0] != 0;
      b_nan = b[14:7] == 8'hFF && b[6:0] != 0;

      p.sign = a[15] ^ b[15];
      p.magnitude = '0;
      if (a_nan || b_nan || (a_zero && b_inf) || (a_inf && b_zero)) begin
        p.kind = VALUE_NAN;
        p.sign = 1'b0;
      end else if (a_inf || b_inf) begin
        p.kind = VALUE_INF;
      end else if (a_zero || b_zero) begin
        p.kind = VALUE_ZERO;
      end else begin
        // ma x 2^(ea-134) times mb x 2^(eb-134), placed at bit ea+eb-268+330
        p.kind = VALUE_FINITE;
        significand = {8'h00, 1'b1, a[6:0]} * {8'h00, 1'b1, b[6:0]};
        p.magnitude = MAG_W'(significand) << (int'(a[14:7]) + int'(b[14:7]) - 268 + MAG_LSB);
      end
      return p;
    endfunction

    // exact sum with the special cases of the adder
    static function exact_t exact_sum(exact_t x, exact_t y);
      exact_t s;
      s.kind = VALUE_FINITE;
      s.sign = 1'b0;
      s.magnitude = '0;

      if (x.kind == VALUE_NAN || y.kind == VALUE_NAN) begin
        s.kind = VALUE_NAN;
      end else if (x.kind == VALUE_INF && y.kind == VALUE_INF && x.sign != y.sign) begin
        s.kind = VALUE_NAN;
      end else if (x.kind == VALUE_INF) begin
        s = x;
      end else if (y.kind == VALUE_INF) begin
        s = y;
      end else if (x.kind == VALUE_ZERO && y.kind == VALUE_ZERO) begin
        s.kind = VALUE_ZERO;
        s.sign = x.sign & y.sign;
      end else if (x.kind == VALUE_ZERO) begin
        s = y;
      end else if (y.kind == VALUE_ZERO) begin
        s = x;
      end else if (x.sign == y.sign) begin
        s.sign = x.sign;
        s.magnitude = x.magnitude + y.magnitude;
      end else if (x.magnitude > y.magnitude) begin
        s.sign = x.sign;
        s.magnitude = x.magnitude - y.magnitude;
      end else if (y.magnitude > x.magnitude) begin
        s.sign = y.sign;
        s.magnitude = y.magnitude - x.magnitude;
      end else begin
        s.kind = VALUE_ZERO;
      end
      return s;
    endfunction

    static function int leading_one(bit [MAG_W-1:0] magnitude);
      int position;
      position = 0;
      for (int step = 512; step >= 1; step = step / 2) begin
        if (position + step < MAG_W && (magnitude >> (position + step)) != 0) begin
          position = position + step;
        end
      end
      return position;
    endfunction

    // rounding to FP32: stochastic with the generator's low half, or nearest even
    static function bit [31:0] round_fp32(exact_t s, bit stochastic, bit [15:0] random_bits);
      int top;
      int exponent;
      bit [MAG_W-1:0] shifted;
      bit [24:0] significand;
      bit [15:0] window;
      bit below_window;
      bit round_up;

      case (s.kind)
        VALUE_NAN: return FP32_QNAN;
        VALUE_INF: return {s.sign, 8'hFF, 23'h0};
        VALUE_ZERO: return {s.sign, 31'h0};
        default: ;
      endcase

      top = leading_one(s.magnitude);
      exponent = top - MAG_LSB;
      shifted = s.magnitude >> (top - 23);
      significand = {1'b0, shifted[23:0]};
      shifted = s.magnitude >> (top - 39);
      window = shifted[15:0];
      below_window = (s.magnitude << (MAG_W - (top - 39))) != 0;

      if (stochastic) begin
        round_up = ({1'b0, window} + {1'b0, random_bits}) >= 17'h10000;
      end else begin
        round_up = window[15] && (window[14:0] != 0 || below_window || significand[0]);
      end

      if (round_up) begin
        significand = significand + 1;
        if (significand[24]) begin
          significand = 25'h0800000;
          exponent = exponent + 1;
        end
      end

      if (exponent > 127) begin
        return {s.sign, 8'hFF, 23'h0};
      end
      if (exponent < -126) begin
        return {s.sign, 31'h0};
      end
      return {s.sign, 8'(exponent + 127), significand[22:0]};
    endfunction

    // lane operations
    static function bit [31:0] accumulate(bit [31:0] bank, bit [15:0] a, bit [15:0] b,
                                             bit [31:0] generator);
      return round_fp32(exact_sum(fp32_value(bank), bf16_multiply(a, b)), 1'b1, generator[15:0]);
    endfunction

    static function bit [31:0] add_rne(bit [31:0] x, bit [31:0] y);
      return round_fp32(exact_sum(fp32_value(x), fp32_value(y)), 1'b0, 16'h0);
    endfunction

    static function bit [31:0] xorshift_step(bit [31:0] x);
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      return x;
    endfunction

    static function bit [31:0] seed_value(bit [15:0] a, bit [15:0] b);
      return ({a, b} == 32'h0) ? SEED_DEFAULT : {a, b};
    endfunction

    static function bit [31:0] merge(bit [31:0] bank0, bit [31:0] bank1, bit [31:0] bank2);
      return add_rne(add_rne(bank0, bank1), bank2);
    endfunction

    // column results over C[0][j] to C[7][j]
    static function bit [31:0] order_key(bit [31:0] x);
      return x[31] ? ~x : (x | 32'h8000_0000);
    endfunction

    static function bit [31:0] max2(bit [31:0] x, bit [31:0] y);
      if (is_nan32(x) || is_nan32(y)) begin
        return FP32_QNAN;
      end
      return (order_key(y) > order_key(x)) ? y : x;
    endfunction

    static function bit [31:0] column_max(bit [7:0][31:0] column);
      bit [31:0] result;
      result = column[0];
      for (int r = 1; r < 8; r++) begin
        result = max2(result, column[r]);
      end
      if (is_nan32(result)) begin
        result = FP32_QNAN;
      end
      return result;
    endfunction

    static function bit [31:0] column_sum(bit [7:0][31:0] column);
      bit [3:0][31:0] pair;
      for (int r = 0; r < 4; r++) begin
        pair[r] = add_rne(column[2*r], column[2*r+1]);
      end
      return add_rne(add_rne(add_rne(pair[0], pair[1]), pair[2]), pair[3]);
    endfunction

  endclass

  // product-level model of the whole unit, one call per accepted beat
  class mxu_model;
    bit [31:0] generator [A_ELEMS][B_ELEMS];
    bit [31:0] bank [3][A_ELEMS][B_ELEMS];
    bit [31:0] result [A_ELEMS][B_ELEMS];
    bit [2:0] selection;
    bit banks_known;
    int operand_index;
    drain_beat_t beats [$];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (generator[i, j]) begin
        generator[i][j] = SEED_DEFAULT;
      end
      selection = 3'b001;
      banks_known = 1'b0;
      operand_index = 0;
      beats.delete();
    endfunction

    function void seed(bit [255:0] data);
      foreach (generator[i, j]) begin
        generator[i][j] = mxu_arith::seed_value(data[16*i +: 16], data[128 + 16*j +: 16]);
      end
    endfunction

    // Banks are known from a first operand until reset. An operand not marked first
    // after a last adds into the banks of the closed product, as if it were still open.
    function void operand(bit first, bit last, bit [255:0] data);
      int k;
      bit [15:0] a;
      bit [15:0] b;

      if (first) begin
        foreach (bank[n, i, j]) begin
          bank[n][i][j] = 32'h0;
        end
        operand_index = 0;
        banks_known = 1'b1;
      end

      k = operand_index % 3;
      foreach (generator[i, j]) begin
        a = data[16*i +: 16];
        b = data[128 + 16*j +: 16];
        bank[k][i][j] = mxu_arith::accumulate(bank[k][i][j], a, b, generator[i][j]);
        generator[i][j] = mxu_arith::xorshift_step(generator[i][j]);
      end
      operand_index++;

      if (last) begin
        foreach (result[i, j]) begin
          result[i][j] = mxu_arith::merge(bank[0][i][j], bank[1][i][j], bank[2][i][j]);
        end
        add_drain();
      end
    endfunction

    function void add_drain();
      drain_beat_t beat;
      bit [7:0][31:0] column;

      beat.known = banks_known;
      if (selection[SEL_ROWS]) begin
        for (int i = 0; i < A_ELEMS; i++) begin
          beat.kind = KIND_ROW;
          beat.index = 3'(i);
          beat.data = '0;
          for (int j = 0; j < B_ELEMS; j++) begin
            beat.data[32*j +: 32] = result[i][j];
          end
          beats.push_back(beat);
        end
      end
      for (int kind = 1; kind <= 2; kind++) begin
        if ((kind == 1 && selection[SEL_MAX]) || (kind == 2 && selection[SEL_SUM])) begin
          beat.kind = 2'(kind);
          beat.index = 3'd0;
          beat.data = '0;
          for (int j = 0; j < B_ELEMS; j++) begin
            for (int i = 0; i < 8; i++) begin
              column[i] = result[i][j];
            end
            beat.data[32*j +: 32] = (kind == 1) ? mxu_arith::column_max(column) : mxu_arith::column_sum(column);
          end
          beats.push_back(beat);
        end
      end
    endfunction

    // beats in stream order; returns how many drain beats the beat added
    function int accept(bit [2:0] op_type, bit [255:0] data);
      int beats_before;
      beats_before = beats.size();
      case (op_type)
        3'b000, 3'b001, 3'b010, 3'b011: operand(op_type[0], op_type[1], data);
        OP_SEED: seed(data);
        OP_MODE: selection = data[2:0];
        default: ;
      endcase
      return beats.size() - beats_before;
    endfunction
  endclass

endpackage
