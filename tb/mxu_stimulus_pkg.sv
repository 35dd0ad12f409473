package mxu_stimulus_pkg;

  import mxu_pkg::*;

  localparam int PROFILE_NARROW = 0;
  localparam int PROFILE_WIDE = 1;
  localparam int PROFILE_CANCEL = 2;
  localparam int PROFILE_SPECIAL = 3;
  localparam int PROFILE_TINY = 4;

  typedef struct {
    bit [2:0] op_type;
    bit [255:0] data;
  } beat_t;

  // stimulus, with its own random numbers so that every simulator sees the same beats
  class mxu_stimulus;
    longint unsigned rng_state;
    beat_t stream [$];

    function new(int seed);
      rng_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
      void'(rand32());
    endfunction

    function bit [31:0] rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    // one draw for each word: a replicated call is evaluated once by some simulators and eight times by others
    function bit [255:0] random_data();
      bit [255:0] data;
      for (int n = 0; n < 8; n++) begin
        data[32*n +: 32] = rand32();
      end
      return data;
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    // operand beats
    function bit [15:0] special_bf16();
      bit [15:0] choices [12];
      choices = '{16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFFF, 16'h0001, 16'h807F,
                  16'h7F7F, 16'hFF7F, 16'h0080, 16'h8080};
      return choices[rand_range(0, 11)];
    endfunction

    function bit [15:0] random_bf16(int profile);
      bit [31:0] r;
      int exponent;
      r = rand32();
      case (profile)
        PROFILE_WIDE: exponent = rand_range(1, 254);
        PROFILE_TINY: exponent = rand_range(58, 70);
        default: exponent = rand_range(121, 133);
      endcase
      if (profile == PROFILE_SPECIAL && r[31:28] == 0) begin
        return special_bf16();
      end
      if (profile != PROFILE_NARROW && r[27:25] == 0) begin
        return {r[0], 15'h0};
      end
      return {r[0], 8'(exponent), r[7:1]};
    endfunction

    function bit [255:0] random_operand(int profile);
      bit [255:0] data;
      for (int n = 0; n < 16; n++) begin
        data[16*n +: 16] = random_bf16(profile);
      end
      return data;
    endfunction

    function bit [255:0] random_seed();
      bit [255:0] data;
      data = random_data();
      // some lanes get the all-zero seed, which is replaced
      if (chance(50)) begin
        data[16*rand_range(0, 7) +: 16] = 16'h0;
        data[128 + 16*rand_range(0, 7) +: 16] = 16'h0;
      end
      return data;
    endfunction

    static function bit [2:0] operand_type(int k, int count);
      return {1'b0, k == count - 1, k == 0};
    endfunction

    function void send(bit [2:0] kind, bit [255:0] data);
      beat_t beat;
      beat.op_type = kind;
      beat.data = data;
      stream.push_back(beat);
    endfunction

    function void send_mode(int selection);
      send(OP_MODE, 256'(selection));
    endfunction

    // one product; a cancel product repeats operand k - 3 with A negated and a few low bits changed
    function void send_product(int count, int profile, int seed_percent);
      bit [255:0] history [$];
      bit [255:0] data;
      for (int k = 0; k < count; k++) begin
        if (profile == PROFILE_CANCEL && k >= 3 && chance(70)) begin
          data = history[k - 3];
          for (int i = 0; i < 8; i++) begin
            data[16*i + 15] = ~data[16*i + 15];
            if (chance(40)) begin
              data[16*i +: 3] = 3'(rand32());
            end
          end
        end else begin
          data = random_operand(profile == PROFILE_CANCEL ? PROFILE_NARROW : profile);
        end
        history.push_back(data);
        if (k > 0 && chance(seed_percent)) begin
          send(OP_SEED, random_seed());
        end
        send(operand_type(k, count), data);
      end
    endfunction

    function int random_profile();
      int r;
      r = rand_range(0, 99);
      if (r < 50) return PROFILE_NARROW;
      if (r < 65) return PROFILE_WIDE;
      if (r < 82) return PROFILE_CANCEL;
      if (r < 92) return PROFILE_SPECIAL;
      return PROFILE_TINY;
    endfunction

    static function bit [255:0] pack_operand(bit [15:0] a [8], bit [15:0] b [8]);
      bit [255:0] data;
      for (int n = 0; n < 8; n++) begin
        data[16*n +: 16] = a[n];
        data[128 + 16*n +: 16] = b[n];
      end
      return data;
    endfunction

    static function bit [255:0] same_operand(bit [15:0] a, bit [15:0] b);
      return {{8{b}}, {8{a}}};
    endfunction

    static function bit [15:0] bf16_power(bit sign, int exponent);
      return {sign, 8'(127 + exponent), 7'h0};
    endfunction

    static function bit [255:0] ones_operand(bit [15:0] a [8]);
      bit [15:0] b [8];
      b = '{default: 16'h3F80};
      return pack_operand(a, b);
    endfunction

  endclass

endpackage
