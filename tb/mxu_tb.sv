module mxu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mxu_pkg::*;
  import mxu_model_pkg::*;
  import mxu_stimulus_pkg::*;

  localparam int RESET_LENGTH = 16;
  localparam int READY_AFTER_RESET = 8;
  localparam int LATENCY_LIMIT = 30;
  localparam int WRITE_AFTER_LEAVE = 10;
  localparam int MERGE_GAP = 6;
  localparam int STALL_LIMIT = 4000;

  logic mx_clk;
  logic mx_rst_n;
  logic op_valid;
  logic [2:0] op_type;
  logic [255:0] op_data;
  logic op_ready;
  logic dr_valid;
  logic [255:0] dr_data;
  logic [1:0] dr_kind;
  logic [2:0] dr_index;
  logic dr_ready;
  logic st_busy;
  logic st_error;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mxu dut (
    .mx_clk  (mx_clk),
    .mx_rst_n(mx_rst_n),
    .op_valid(op_valid),
    .op_type (op_type),
    .op_data (op_data),
    .op_ready(op_ready),
    .dr_valid(dr_valid),
    .dr_data (dr_data),
    .dr_kind (dr_kind),
    .dr_index(dr_index),
    .dr_ready(dr_ready),
    .st_busy (st_busy),
    .st_error(st_error),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    mx_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      mx_clk = ~mx_clk;
    end
  end

  // bench state
  typedef struct {
    int accept_edge;
    bit last_operand;
    int product;
  } buffer_entry_t;

  typedef struct {
    drain_beat_t beat;
    int product;
    bit final_beat;
    bit latency_beat;
    bit offered;
  } expected_t;

  string test_name;
  mxu_model model;
  mxu_stimulus stim;

  beat_t offer;
  bit offering;
  buffer_entry_t input_buffer [$];
  expected_t expected [$];
  int leave_edge [int];

  int edge_now = 0;
  int gap_until;
  int product_count;
  bit product_open;
  int active_products;
  bit error_expected;
  int restarts;
  int firsts_after_last;
  int firsts_at_held_drain;
  int last_operand_edge;
  int unopened_taken;
  int unopened_edge;
  int unopened_after_last;
  bit unopened_at_held_drain;
  int unopened_cases;
  int unknown_beats;

  int reset_edges_left;
  int reset_low_count;
  bit rst_next;
  bit awaiting_ready;
  int reset_high_edge;

  int gap_percent;
  int ready_low_percent;
  int ready_hold;
  bit ready_state;
  int reset_valid_percent;
  bit offer_after_ready;
  int last_ready_low_edge;
  int last_progress_edge;

  int latency_max;
  int latency_count;
  int first_operand_edge;
  int last_drain_edge;
  int beats_checked;
  int products_checked;

  bit last_taken_row;
  int last_taken_product;
  int max_edges;

  task automatic fail(string message);
    $display("BENCH FAIL test=%s edge=%0d time=%0t: %s", test_name, edge_now, $time, message);
    $error("%s", message);
    $finish;
  endtask

  function automatic string beat_text(bit [1:0] kind, bit [2:0] index, bit [255:0] data);
    return $sformatf("kind %0d index %0d data %064h", kind, index, data);
  endfunction

  function automatic bit [255:0] data_mask();
    bit [255:0] mask;
    mask = '0;
    for (int j = 0; j < B_ELEMS; j++) begin
      mask[32*j +: 32] = 32'hFFFF_FFFF;
    end
    return mask;
  endfunction

  // outputs after the edge just passed
  task automatic check_outputs();
    bit reset_held;
    reset_held = reset_low_count >= 2;

    if (reset_low_count == 1 || edge_now <= 1) begin
      return;
    end

    if (reset_held) begin
      if (op_ready !== 1'b0 || dr_valid !== 1'b0 || st_busy !== 1'b0 || st_error !== 1'b0) begin
        fail($sformatf("during reset op_ready %b dr_valid %b st_busy %b st_error %b, expected all low",
                       op_ready, dr_valid, st_busy, st_error));
      end
      return;
    end

    // op_ready after reset, then against the input buffer
    if (awaiting_ready) begin
      if (op_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        if (input_buffer.size() != 0) begin
          fail("beat accepted while op_ready was low after reset");
        end
      end else if (op_ready !== 1'b0) begin
        fail($sformatf("op_ready is %b after reset", op_ready));
      end else if (edge_now >= reset_high_edge + READY_AFTER_RESET) begin
        fail($sformatf("op_ready still low %0d edges after the reset ended", edge_now - reset_high_edge));
      end
    end else if (op_ready !== (input_buffer.size() < 2)) begin
      fail($sformatf("op_ready %b with %0d beats in the input buffer", op_ready, input_buffer.size()));
    end

    if (st_busy !== (active_products > 0)) begin
      fail($sformatf("st_busy %b, expected %b (%0d products open or draining)",
                     st_busy, active_products > 0, active_products));
    end
    if (st_error !== error_expected) begin
      fail($sformatf("st_error %b, expected %b", st_error, error_expected));
    end

    // drain stream
    if (dr_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected drain beat: %s", beat_text(dr_kind, dr_index, dr_data)));
      end
      if (leave_edge.exists(expected[0].product) == 0) begin
        fail($sformatf("drain beat of product %0d offered before its last operand left the input buffer",
                       expected[0].product));
      end
      if (dr_kind !== expected[0].beat.kind || dr_index !== expected[0].beat.index || (expected[0].beat.known
          && (dr_data & data_mask()) !== (expected[0].beat.data & data_mask()))) begin
        fail($sformatf("drain beat of product %0d differs\n  got      %s\n  expected %s", expected[0].product,
                       beat_text(dr_kind, dr_index, dr_data),
                       beat_text(expected[0].beat.kind, expected[0].beat.index, expected[0].beat.data)));
      end
      if (!expected[0].offered) begin
        expected[0].offered = 1'b1;
        if (expected[0].latency_beat) begin
          measure_latency(expected[0].product);
        end
      end
    end else if (dr_valid === 1'b0) begin
      if (expected.size() != 0 && expected[0].offered) begin
        fail("dr_valid fell before the offered beat was taken");
      end
      if (last_taken_row && expected.size() != 0 && expected[0].product == last_taken_product
          && expected[0].beat.kind == KIND_ROW) begin
        fail("row beats did not follow each other with dr_ready high");
      end
    end else begin
      fail($sformatf("dr_valid is %b", dr_valid));
    end
  endtask

  // cycles from the last accumulator write (X + 10) to the first offer of the column beat
  task automatic measure_latency(int product);
    int write_edge;
    int latency;
    write_edge = leave_edge[product] + WRITE_AFTER_LEAVE;
    latency = edge_now - write_edge;
    if (last_ready_low_edge >= write_edge) begin
      return;
    end
    latency_count++;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("column beat of product %0d offered %0d cycles after its last write (edge %0d), limit %0d",
                     product, latency, write_edge, LATENCY_LIMIT));
    end
  endtask

  // inputs for the next edge
  task automatic drive_inputs();
    if (reset_edges_left > 0) begin
      if (rst_next) begin
        clear_state();
      end
      rst_next = 1'b0;
      reset_edges_left--;
      op_valid = stim.chance(reset_valid_percent);
      op_type = 3'(stim.rand32());
      op_data = stim.random_data();
      dr_ready = stim.chance(50);
      return;
    end

    if (!rst_next) begin
      reset_high_edge = edge_now + 1;
      awaiting_ready = 1'b1;
    end
    rst_next = 1'b1;

    if (!offering && stim.stream.size() != 0 && !(offer_after_ready && awaiting_ready)
        && (gap_percent == 0 || !stim.chance(gap_percent))) begin
      offer = stim.stream.pop_front();
      offering = 1'b1;
    end
    op_valid = offering;
    op_type = offering ? offer.op_type : 3'(stim.rand32());
    op_data = offering ? offer.data : stim.random_data();

    if (ready_hold == 0) begin
      ready_state = !stim.chance(ready_low_percent);
      ready_hold = ready_state ? stim.rand_range(1, 24) : stim.rand_range(1, 12);
    end
    ready_hold--;
    dr_ready = ready_state;
    if (!dr_ready) begin
      last_ready_low_edge = edge_now + 1;
    end
  endtask

  task automatic clear_state();
    stim.stream.delete();
    offering = 1'b0;
    input_buffer.delete();
    expected.delete();
    leave_edge.delete();
    model.reset();
    gap_until = 0;
    product_open = 1'b0;
    active_products = 0;
    error_expected = 1'b0;
    last_taken_row = 1'b0;
  endtask

  // earliest edge at which the head of the input buffer may leave
  function automatic bit head_may_leave(int edge_next);
    if (input_buffer.size() == 0) begin
      return 1'b0;
    end
    if (input_buffer[0].accept_edge >= edge_next || edge_next < gap_until) begin
      return 1'b0;
    end
    if (input_buffer[0].last_operand && expected.size() != 0
        && expected[0].product < input_buffer[0].product) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // transfers at the next edge
  task automatic account_edge();
    int edge_next;
    bit op_take;
    bit dr_take;
    edge_next = edge_now + 1;

    if (!rst_next) begin
      return;
    end

    if (head_may_leave(edge_next)) begin
      if (input_buffer[0].last_operand) begin
        leave_edge[input_buffer[0].product] = edge_next;
        gap_until = edge_next + MERGE_GAP + 1;
      end
      void'(input_buffer.pop_front());
    end

    op_take = op_valid && op_ready === 1'b1 && !awaiting_ready;
    dr_take = dr_valid === 1'b1 && dr_ready;
    last_taken_row = 1'b0;

    if (dr_take) begin
      last_progress_edge = edge_next;
      last_drain_edge = edge_next;
      last_taken_row = expected[0].beat.kind == KIND_ROW;
      last_taken_product = expected[0].product;
      beats_checked++;
      if (!expected[0].beat.known) begin
        unknown_beats++;
      end
      if (expected[0].final_beat) begin
        active_products--;
        products_checked++;
      end
      void'(expected.pop_front());
    end

    if (op_take) begin
      last_progress_edge = edge_next;
      offering = 1'b0;
      accept_beat(offer, edge_next);
    end
  endtask

  task automatic accept_beat(beat_t beat, int edge_next);
    buffer_entry_t entry;
    int added;
    bit operand;
    bit reserved;
    expected_t item;

    operand = beat.op_type[2] == 1'b0;
    entry.accept_edge = edge_next;
    entry.last_operand = operand && beat.op_type[1];
    entry.product = product_count;

    if (operand && first_operand_edge < 0) begin
      first_operand_edge = edge_next;
    end
    if (operand && beat.op_type[0]) begin
      if (!product_open) begin
        active_products++;
      end else begin
        error_expected = 1'b1;
      end
      product_open = 1'b1;
    end else if (operand && !product_open) begin
      // not marked first with no product open: in error, and a last one still drains
      error_expected = 1'b1;
      unopened_taken++;
      unopened_edge = edge_next;
      unopened_after_last = edge_next - last_operand_edge;
      unopened_at_held_drain = dr_valid === 1'b1 && !dr_ready;
      if (entry.last_operand) begin
        active_products++;
      end
    end
    if (entry.last_operand) begin
      last_operand_edge = edge_next;
    end
    reserved = beat.op_type == 3'b110 || beat.op_type == 3'b111;
    if (reserved) begin
      error_expected = 1'b1;
    end

    added = model.accept(beat.op_type, beat.data);

    if (entry.last_operand) begin
      product_open = 1'b0;
      if (added == 0) begin
        active_products--;
        products_checked++;
      end
      for (int n = 0; n < added; n++) begin
        item.beat = model.beats.pop_front();
        item.product = product_count;
        item.final_beat = n == added - 1;
        item.latency_beat = n == added - 1 && item.beat.kind != KIND_ROW;
        item.offered = 1'b0;
        expected.push_back(item);
      end
      product_count++;
    end

    // mode packets and reserved beats are consumed when taken, so they hold no place in the input buffer
    if (!reserved && beat.op_type != OP_MODE) begin
      input_buffer.push_back(entry);
    end
  endtask

  function automatic bit idle();
    return stim.stream.size() == 0 && !offering && input_buffer.size() == 0 && expected.size() == 0;
  endfunction

  // checks and inputs, once each cycle at the falling edge; the tests wait on cycle_done.
  // A change of mx_clk from X at time 0 is also a falling edge, so only one that follows a rising edge counts.
  event cycle_done;
  bit started = 1'b0;
  int rising_edges = 0;

  always @(posedge mx_clk) begin
    rising_edges++;
  end

  always @(negedge mx_clk) begin
    if (started && rising_edges > edge_now) begin
      edge_now = rising_edges;
      reset_low_count = mx_rst_n ? 0 : reset_low_count + 1;
      check_outputs();
      if (edge_now > max_edges) begin
        fail($sformatf("watchdog: the test ran past %0d edges", max_edges));
      end
      if (!idle() && edge_now - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d edges", STALL_LIMIT));
      end
      drive_inputs();
      mx_rst_n = rst_next;
      account_edge();
      ->cycle_done;
    end
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      cycle();
    end
  endtask

  task automatic wait_sent();
    while (stim.stream.size() != 0 || offering) begin
      cycle();
    end
  endtask

  task automatic wait_idle();
    while (!idle()) begin
      cycle();
    end
    run_cycles(4);
  endtask

  task automatic apply_reset(int length);
    reset_edges_left = length;
    while (reset_edges_left > 0) begin
      cycle();
    end
  endtask

  // tests
  task automatic test_workload();
    real rate;
    int cycles;
    stim.send_mode(7);
    for (int p = 0; p < 8; p++) begin
      stim.send_product(192, PROFILE_NARROW, 0);
    end
    wait_idle();
    cycles = last_drain_edge - first_operand_edge + 1;
    rate = real'(16 * LANES_PER_TILE * 8 * 192) / real'(cycles);
    $display("workload: %0d products of 8x8x192 in %0d cycles (edges %0d to %0d)", 8, cycles,
             first_operand_edge, last_drain_edge);
    $display("FIGURE products_per_cycle %0.2f", rate);
  endtask

  task automatic test_random();
    int selection;
    for (int p = 0; p < 36; p++) begin
      if (p % 9 == 0) begin
        wait_sent();
        gap_percent = stim.rand_range(0, 50);
        ready_low_percent = stim.rand_range(0, 60);
      end
      if (stim.chance(35)) begin
        selection = stim.chance(40) ? 7 : stim.rand_range(0, 7);
        stim.send_mode(selection);
      end
      if (stim.chance(15)) begin
        stim.send(OP_SEED, stim.random_seed());
      end
      stim.send_product(stim.rand_range(1, 40), stim.random_profile(), 8);
      if (stim.chance(20)) begin
        wait_idle();
      end
    end
    // one product with the drain free of back-pressure, for the latency figure
    wait_sent();
    ready_low_percent = 0;
    stim.send_mode(7);
    stim.send_product(stim.rand_range(1, 40), PROFILE_NARROW, 0);
    wait_idle();
  endtask

  task automatic test_short();
    int selections [16];
    int current;
    selections = '{7, 2, 1, 4, 4, 6, 1, 2, 2, 3, 5, 0, 7, 6, 6, 1};
    current = 1;
    for (int round = 0; round < 4; round++) begin
      wait_sent();
      gap_percent = (round == 3) ? 30 : 0;
      for (int p = 0; p < 16; p++) begin
        if (selections[p] != current) begin
          current = selections[p];
          stim.send_mode(current);
        end
        stim.send_product(stim.rand_range(1, 3), p % 4 == 3 ? PROFILE_WIDE : PROFILE_NARROW, 0);
      end
    end
    wait_idle();
  endtask

  task automatic random_traffic(int products);
    for (int p = 0; p < products; p++) begin
      if (stim.chance(40)) begin
        stim.send_mode(stim.rand_range(0, 7));
      end
      if (stim.chance(30)) begin
        stim.send(OP_SEED, stim.random_seed());
      end
      stim.send_product(stim.rand_range(1, 12), stim.random_profile(), 5);
    end
  endtask

  // the first product after reset, offered in the first cycle that op_ready is high
  task automatic check_first_product_after_reset();
    gap_percent = 0;
    ready_low_percent = 0;
    offer_after_ready = stim.chance(50);
    stim.send_product(stim.rand_range(1, 8), stim.random_profile(), 0);
    wait_idle();
    offer_after_ready = 1'b0;
  endtask

  task automatic test_reset(int seed);
    int offset;
    for (int round = 0; round < 32; round++) begin
      gap_percent = stim.rand_range(0, 30);
      ready_low_percent = stim.rand_range(0, 50);
      reset_valid_percent = stim.rand_range(0, 100);
      random_traffic(stim.rand_range(1, 3));
      if (round < 24) begin
        // a sweep over the cycles after a last operand is taken, dr_ready high
        wait_idle();
        ready_low_percent = 0;
        stim.send_mode(7);
        stim.send_product(stim.rand_range(1, 4), PROFILE_NARROW, 0);
        wait_sent();
        offset = 2 * round + seed % 2;
        run_cycles(offset);
      end else if (round % 2 == 0) begin
        // mid-operand: a long product behind the random traffic
        offset = stim.rand_range(1, 25);
        stim.send_product(30, PROFILE_NARROW, 0);
        while (stim.stream.size() > 30 - offset) begin
          cycle();
        end
      end else begin
        // mid-drain, under back-pressure
        stim.send_mode(stim.rand_range(1, 7));
        stim.send_product(stim.rand_range(1, 6), PROFILE_NARROW, 0);
        while (dr_valid !== 1'b1) begin
          cycle();
        end
        run_cycles(stim.rand_range(0, 9));
      end
      apply_reset(RESET_LENGTH);
      check_first_product_after_reset();
    end
    stim.send_mode(7);
    stim.send_product(8, PROFILE_NARROW, 0);
    wait_idle();
  endtask

  // smallest generator value G that rounds bank + a x b up, or -1 where none does
  function automatic int round_up_threshold(bit [31:0] bank, bit [15:0] a, bit [15:0] b);
    bit [31:0] down;
    int low;
    int high;
    int middle;
    down = mxu_arith::accumulate(bank, a, b, 32'h0);
    if (mxu_arith::accumulate(bank, a, b, 32'hFFFF) == down) begin
      return -1;
    end
    low = 1;
    high = 32'hFFFF;
    while (low < high) begin
      middle = (low + high) / 2;
      if (mxu_arith::accumulate(bank, a, b, 32'(middle)) != down) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // The subtraction 2^d - (1 + 2^(i-23)) in every lane (2^d - 1 for i = 23) puts bit i of
  // the smaller operand in the last four places of the window W (d = i + 14 to i + 17) or
  // just below it (d = i + 18), where it reaches W only through the borrow. The seed sets G
  // to the threshold W + G = 2^16, or one below it for d = i + 18, so that a window one off
  // changes the result.
  task automatic sticky_trial(int i, int d, bit negative);
    bit [15:0] one;
    bit [15:0] low;
    bit [15:0] big;
    bit [31:0] bank;
    int threshold;
    bit [15:0] random_bits;
    one = mxu_stimulus::bf16_power(negative, 0);
    low = (i == 23) ? 16'h0 : mxu_stimulus::bf16_power(negative, i - 23);
    big = mxu_stimulus::bf16_power(!negative, d);
    bank = mxu_arith::accumulate(mxu_arith::accumulate(32'h0, one, 16'h3F80, 32'h0), low, 16'h3F80, 32'h0);
    threshold = round_up_threshold(bank, big, 16'h3F80);
    if (threshold < 1) begin
      fail($sformatf("sticky trial i %0d d %0d has no rounding threshold", i, d));
    end
    random_bits = 16'((d < i + 18) ? threshold : threshold - 1);
    stim.send(3'b001, mxu_stimulus::same_operand(one, 16'h3F80));
    stim.send(3'b000, '0);
    stim.send(3'b000, '0);
    stim.send(3'b000, mxu_stimulus::same_operand(low, 16'h3F80));
    stim.send(3'b000, '0);
    stim.send(3'b000, '0);
    stim.send(OP_SEED, mxu_stimulus::same_operand(16'h0001, random_bits));
    stim.send(3'b010, mxu_stimulus::same_operand(big, 16'h3F80));
  endtask

  // pair and running sums with exponents `distance` apart, in both orders
  task automatic column_gap_products(int small_exponent, int distance);
    bit [15:0] a [8];
    bit [15:0] tiny;
    bit [15:0] huge;
    tiny = mxu_stimulus::bf16_power(0, small_exponent);
    huge = mxu_stimulus::bf16_power(0, small_exponent + distance);

    // pair adders and the head tile: even rows against odd rows
    for (int order = 0; order < 2; order++) begin
      for (int i = 0; i < 8; i++) begin
        a[i] = (i % 2 == order) ? tiny : huge;
      end
      stim.send(3'b011, mxu_stimulus::ones_operand(a));
    end

    // running adders of tile rows 1 to 3: the sum from the north (pair 0, zero pairs between)
    // against the pair sum of tile row r, then a large sum from the north against small pairs
    for (int r = 1; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        a[i] = (i < 2) ? mxu_stimulus::bf16_power(0, small_exponent - 1)
             : (i / 2 == r) ? mxu_stimulus::bf16_power(0, small_exponent + distance - 1) : 16'h0;
      end
      stim.send(3'b011, mxu_stimulus::ones_operand(a));
    end
    for (int i = 0; i < 8; i++) begin
      a[i] = (i < 2) ? mxu_stimulus::bf16_power(1, small_exponent + distance - 1) : mxu_stimulus::bf16_power(1, small_exponent - 1);
    end
    stim.send(3'b011, mxu_stimulus::ones_operand(a));
  endtask

  // 1 + 2^(position-23) against -(1 + 2^(position-24)), in both orders: equal exponents
  // and significands that first differ at bit `position`, as banks 0 and 1 of every lane
  // and as the even and odd rows of every column
  task automatic equal_exponent_products(int position);
    bit [15:0] a [8];
    bit [15:0] larger [2];
    bit [15:0] smaller [2];
    // element by element: Verilator drops a function call with a computed argument
    // inside an assignment pattern
    larger[0] = mxu_stimulus::bf16_power(0, 0);
    larger[1] = mxu_stimulus::bf16_power(0, position - 23);
    smaller[0] = mxu_stimulus::bf16_power(1, 0);
    smaller[1] = mxu_stimulus::bf16_power(1, position - 24);

    for (int order = 0; order < 2; order++) begin
      // columns: rows 2r and 2r + 1
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 8; i++) begin
          a[i] = (i % 2 == order) ? larger[k] : smaller[k];
        end
        stim.send(mxu_stimulus::operand_type(k, 2), mxu_stimulus::ones_operand(a));
      end

      // lanes: bank 0 against bank 1 in the first merge add
      for (int k = 0; k < 5; k++) begin
        for (int i = 0; i < 8; i++) begin
          case (k)
            0: a[i] = order == 0 ? larger[0] : smaller[0];
            1: a[i] = order == 0 ? smaller[0] : larger[0];
            3: a[i] = order == 0 ? larger[1] : smaller[1];
            4: a[i] = order == 0 ? smaller[1] : larger[1];
            default: a[i] = 16'h0;
          endcase
        end
        stim.send(mxu_stimulus::operand_type(k, 5), mxu_stimulus::ones_operand(a));
      end
    end
  endtask

  // Column sums of row 0 and row 1 in every column, in both row orders. The first is
  // 1 + 2^-5 x (1 + 2^-19 + 2^-21), a tie but for the sticky bit of an alignment by 5.
  // The second is (2 - 2^-23) + 1.5 x 2^-24, whose round up carries into the exponent.
  task automatic column_rounding_products();
    bit [15:0] a [8];
    bit [15:0] greater [3];
    bit [15:0] lesser [3];
    for (int trial = 0; trial < 2; trial++) begin
      greater[2] = 16'h0;
      if (trial == 0) begin
        greater[0] = mxu_stimulus::bf16_power(0, 0);
        greater[1] = 16'h0;
        lesser[0] = mxu_stimulus::bf16_power(0, -5);
        lesser[1] = mxu_stimulus::bf16_power(0, -24);
        lesser[2] = mxu_stimulus::bf16_power(0, -26);
      end else begin
        greater[0] = mxu_stimulus::bf16_power(0, 1);
        greater[1] = mxu_stimulus::bf16_power(1, -23);
        lesser[0] = 16'h33C0;
        lesser[1] = 16'h0;
        lesser[2] = 16'h0;
      end

      for (int order = 0; order < 2; order++) begin
        for (int k = 0; k < 3; k++) begin
          a = '{default: 16'h0};
          a[order] = greater[k];
          a[1 - order] = lesser[k];
          stim.send(mxu_stimulus::operand_type(k, 3), mxu_stimulus::ones_operand(a));
        end
      end
    end
  endtask

  task automatic adder_cases();
    stim.send_mode(1);
    for (int i = 0; i < 24; i++) begin
      for (int d = i + 14; d <= i + 18; d++) begin
        sticky_trial(i, d, (i + d) % 2 == 1);
      end
    end

    stim.send_mode(7);
    column_gap_products(-60, 128);
    column_gap_products(-70, 140);
    column_gap_products(-100, 127);

    stim.send_mode(5);
    for (int position = 1; position < 23; position++) begin
      equal_exponent_products(position);
    end
    column_rounding_products();
    wait_idle();
  endtask

  task automatic test_special();
    bit [15:0] a [8];
    bit [15:0] b [8];
    bit [15:0] zero [8];
    bit [15:0] g [8];
    bit [15:0] fill [8];
    zero = '{default: 16'h0};
    stim.send_mode(7);

    // specials through one operand
    a = '{16'h3F80, 16'h7FC1, 16'h7F80, 16'hFF80, 16'h0000, 16'h8000, 16'h0001, 16'h807F};
    b = '{16'h3F80, 16'hBF80, 16'h0000, 16'h7F80, 16'hFFFF, 16'h1780, 16'h5F80, 16'h8000};
    stim.send(3'b011, mxu_stimulus::pack_operand(a, b));

    // overflow of single products and of banks
    a = '{16'h7F7F, 16'h7F00, 16'hFF7F, 16'h5F80, 16'h7E80, 16'h3F80, 16'h7F7F, 16'hFE80};
    b = '{16'h3F80, 16'h4000, 16'h3FC0, 16'h5F80, 16'h3F80, 16'h7F7F, 16'hBF80, 16'h4040};
    for (int k = 0; k < 6; k++) begin
      stim.send(mxu_stimulus::operand_type(k, 6), mxu_stimulus::pack_operand(a, b));
    end

    // overflow under stochastic rounding: bank 0 reaches the largest FP32 value, then gets 2^103
    g = '{16'h8000, 16'h7FFF, 16'hFFFF, 16'h0000, 16'h8001, 16'h4000, 16'hC000, 16'h7FFE};
    for (int k = 0; k < 10; k++) begin
      case (k)
        0: stim.send(3'b001, mxu_stimulus::same_operand(16'h7F7F, 16'h3F80));
        3: stim.send(3'b000, mxu_stimulus::same_operand(16'h7B7F, 16'h3F80));
        6: stim.send(3'b000, mxu_stimulus::same_operand(16'h777F, 16'h3F80));
        9: begin
          fill = '{default: 16'h1234};
          stim.send(OP_SEED, mxu_stimulus::pack_operand(fill, g));
          stim.send(3'b010, {{4{16'h3F80}}, {4{16'hBF80}}, {4{16'h7300}}, {4{16'hF300}}});
        end
        default: stim.send(3'b000, mxu_stimulus::pack_operand(zero, zero));
      endcase
    end

    // flush after rounding at 2^-126: 2^-126 - 2^-160, and the negative case in rows 4 to 7,
    // whose banks 1 and 2 hold -0 so that the sign of the flushed bank 0 survives the merge
    g = '{16'h8000, 16'h003F, 16'h0040, 16'h0000, 16'hFFFF, 16'h003E, 16'h0041, 16'h1000};
    stim.send(3'b001, {{8{16'h2000}}, {4{16'hA000}}, {4{16'h2000}}});
    stim.send(3'b000, {{8{16'h1780}}, {4{16'h9780}}, {4{16'h0000}}});
    stim.send(3'b000, {{8{16'h1780}}, {4{16'h9780}}, {4{16'h0000}}});
    fill = '{default: 16'h0001};
    stim.send(OP_SEED, mxu_stimulus::pack_operand(fill, g));
    stim.send(3'b010, {{8{16'h9780}}, {4{16'h9780}}, {4{16'h1780}}});

    // cancellation that needs the sticky bit: 1 - 2^-100 with G of 0 and 1
    g = '{16'h0000, 16'h0001, 16'hFFFF, 16'h8000, 16'h0000, 16'h0002, 16'h7FFF, 16'h0000};
    stim.send(3'b001, mxu_stimulus::same_operand(16'h3F80, 16'h3F80));
    stim.send(3'b000, mxu_stimulus::pack_operand(zero, zero));
    stim.send(3'b000, mxu_stimulus::pack_operand(zero, zero));
    fill = '{default: 16'h00FF};
    stim.send(OP_SEED, mxu_stimulus::pack_operand(fill, g));
    stim.send(3'b010, {{8{16'h2680}}, {4{16'h2680}}, {4{16'hA680}}});

    // exact cancellation in every bank, and signed zeros from flushed tiny products
    for (int k = 0; k < 6; k++) begin
      stim.send(mxu_stimulus::operand_type(k, 6), k < 3 ? mxu_stimulus::same_operand(16'h40C0, 16'hBF40) : mxu_stimulus::same_operand(16'hC0C0, 16'hBF40));
    end
    a = '{default: 16'h9780};
    b = '{16'h1780, 16'h1780, 16'h1780, 16'h1780, 16'h9780, 16'h9780, 16'h1780, 16'h9780};
    stim.send(3'b001, mxu_stimulus::pack_operand(a, b));
    stim.send(3'b000, mxu_stimulus::pack_operand(a, b));
    a = '{16'h9780, 16'h9780, 16'h9780, 16'h9780, 16'h1780, 16'h1780, 16'h1780, 16'h1780};
    stim.send(3'b010, mxu_stimulus::pack_operand(a, b));

    // every lane -0: negative tiny products in all three banks
    for (int k = 0; k < 3; k++) begin
      stim.send(mxu_stimulus::operand_type(k, 3), mxu_stimulus::same_operand(16'h9780, 16'h1780));
    end

    // column sums whose pairs flush after rounding: 2^-125 - (1 + 2^-7) x 2^-126 = 2^-127 x (2 - 2^-6)
    a = '{16'h2080, 16'hA001, 16'hA080, 16'h2001, 16'h3F80, 16'h4040, 16'h3FC0, 16'h4000};
    b = '{default: 16'h2000};
    stim.send(3'b011, mxu_stimulus::pack_operand(a, b));

    // columns of negative values only, for the maximum
    a = '{16'h3F80, 16'h4040, 16'h3FC0, 16'h4000, 16'h3F81, 16'h4041, 16'h3FC1, 16'h4001};
    b = '{16'h3F80, 16'h4000, 16'hBF80, 16'hC000, 16'hBF81, 16'h3F80, 16'hC040, 16'hBF80};
    stim.send(3'b011, mxu_stimulus::pack_operand(a, b));

    // subnormal operands
    a = '{16'h0001, 16'h807F, 16'h0040, 16'h3F80, 16'h0080, 16'h8080, 16'h4000, 16'h0010};
    b = '{16'h3F80, 16'h4000, 16'h007F, 16'h8001, 16'h0080, 16'h3F80, 16'h0000, 16'h4040};
    for (int k = 0; k < 4; k++) begin
      stim.send(mxu_stimulus::operand_type(k, 4), mxu_stimulus::pack_operand(a, b));
    end

    // products near the flush limit and over the whole exponent range
    for (int p = 0; p < 6; p++) begin
      stim.send_product(stim.rand_range(4, 30), p % 2 == 0 ? PROFILE_TINY : PROFILE_SPECIAL, 10);
      stim.send_product(stim.rand_range(4, 30), PROFILE_WIDE, 10);
    end
    wait_idle();

    adder_cases();
  endtask

  task automatic test_packets();
    int count;
    int restart;
    for (int round = 0; round < 24; round++) begin
      wait_sent();
      gap_percent = stim.rand_range(0, 40);
      ready_low_percent = (round % 4 == 3) ? 0 : stim.rand_range(0, 50);
      count = stim.rand_range(2, 20);
      restart = stim.chance(25) ? stim.rand_range(1, count - 1) : -1;
      for (int k = 0; k < count; k++) begin
        if (k > 0 && stim.chance(15)) begin
          stim.send_mode(stim.rand_range(0, 7));
        end
        if (k > 0 && stim.chance(15)) begin
          stim.send(OP_SEED, stim.random_seed());
        end
        if (round >= 4 && stim.chance(8)) begin
          stim.send(stim.chance(50) ? 3'b110 : 3'b111, stim.random_data());
        end
        // an operand marked first while the product is open restarts it
        stim.send((k == restart) ? 3'b001 : mxu_stimulus::operand_type(k, count), stim.random_operand(stim.random_profile()));
      end
      // packets that arrive while the drain is in flight
      for (int n = stim.rand_range(0, 4); n > 0; n--) begin
        case (stim.rand_range(0, 3))
          0: stim.send_mode(stim.rand_range(0, 7));
          1: stim.send(OP_SEED, stim.random_seed());
          2: stim.send(round >= 4 ? 3'b111 : OP_MODE, stim.random_data());
          default: stim.send(OP_MODE, 256'h7);
        endcase
      end
      if (stim.chance(40)) begin
        wait_idle();
      end
    end
    wait_sent();
    ready_low_percent = 0;
    stim.send_mode(6);
    stim.send_product(5, PROFILE_NARROW, 0);
    wait_idle();
  endtask

  // a beat taken with st_error checked low after the edge before and as expected after the edge that takes it
  task automatic take_checking_error(bit [2:0] kind, bit sets);
    int taken_edge;
    stim.send(kind, stim.random_operand(PROFILE_NARROW));
    wait_sent();
    taken_edge = edge_now + 1;
    if (st_error !== 1'b0) begin
      fail($sformatf("st_error %b before the beat of type %03b is taken at edge %0d", st_error, kind, taken_edge));
    end
    cycle();
    if (st_error !== sets) begin
      fail($sformatf("st_error %b after the beat of type %03b taken at edge %0d, expected %b", st_error, kind,
                     taken_edge, sets));
    end
  endtask

  // a first operand taken `offset` cycles after the product's first, with operands or idle cycles between
  task automatic restart_case(int offset, bit dense, bit [2:0] kind);
    stim.send_mode(7);
    stim.send(3'b001, stim.random_operand(PROFILE_NARROW));
    wait_sent();
    for (int k = 1; k < offset; k++) begin
      if (dense) begin
        stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
        wait_sent();
      end else begin
        cycle();
      end
    end
    take_checking_error(kind, 1'b1);
    restarts++;
    if (kind == 3'b001) begin
      stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
      stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
    end
    wait_idle();
    if (st_error !== 1'b1) begin
      fail("st_error fell before reset");
    end
    apply_reset(RESET_LENGTH);
    if (st_error !== 1'b0) begin
      fail("st_error is still high at the end of reset");
    end
  endtask

  // a first operand taken `offset` cycles after a last, with the drain held by dr_ready low
  task automatic first_after_last(int offset, bit [2:0] kind);
    ready_low_percent = 100;
    ready_hold = 0;
    stim.send_mode(7);
    stim.send(3'b001, stim.random_operand(PROFILE_NARROW));
    stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
    stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
    wait_sent();
    run_cycles(offset - 1);
    if (dr_valid === 1'b1) begin
      firsts_at_held_drain++;
    end
    take_checking_error(kind, 1'b0);
    firsts_after_last++;
    if (kind == 3'b001) begin
      stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
      stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
    end
    wait_sent();
    ready_low_percent = 0;
    ready_hold = 0;
    wait_idle();
  endtask

  task automatic test_first_while_open();
    // after a last operand, closed, draining or drained: nothing is set
    for (int offset = 1; offset <= 32; offset++) begin
      first_after_last(offset, 3'b001);
    end
    first_after_last(1, 3'b011);
    first_after_last(20, 3'b011);
    if (firsts_at_held_drain == 0) begin
      fail("no first operand met a drain beat held by dr_ready low");
    end
    stim.send_product(4, PROFILE_NARROW, 0);
    take_checking_error(3'b001, 1'b0);
    firsts_after_last++;
    stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
    wait_idle();

    // while open, in every cycle from the one after the first to the one of a last five cycles later
    for (int offset = 1; offset <= 5; offset++) begin
      restart_case(offset, 1'b1, 3'b001);
      restart_case(offset, 1'b0, 3'b001);
      restart_case(offset, 1'b1, 3'b011);
      restart_case(offset, 1'b0, 3'b011);
    end

    // a reserved beat sets it at the same edge
    take_checking_error(3'b110, 1'b1);
    apply_reset(RESET_LENGTH);

    // after the last reset, a product drained with dr_ready high for the latency
    stim.send_mode(7);
    stim.send_product(8, PROFILE_NARROW, 0);
    wait_idle();
    $display("first while open: %0d restarts set st_error, %0d firsts after a last did not (%0d at a held drain beat)",
             restarts, firsts_after_last, firsts_at_held_drain);
  endtask

  // operands not marked first, taken while no product is open
  function automatic int selected_beats(int selection);
    return 8 * (selection % 2) + (selection / 2) % 2 + selection / 4;
  endfunction

  task automatic start_unopened_case();
    apply_reset(RESET_LENGTH);
    gap_percent = 0;
    ready_low_percent = 0;
    ready_hold = 0;
    if (st_error !== 1'b0) begin
      fail("st_error is still high at the end of reset");
    end
  endtask

  task automatic take_unopened(bit [2:0] kind);
    int taken;
    taken = unopened_taken;
    take_checking_error(kind, 1'b1);
    if (unopened_taken != taken + 1) begin
      fail($sformatf("the beat of type %03b was taken while a product was open", kind));
    end
  endtask

  // every drain beat is compared but those of banks unknown since reset
  task automatic end_unopened_case(int unknown_expected);
    wait_idle();
    if (unknown_beats != unknown_expected) begin
      fail($sformatf("%0d drain beats of unknown data, expected %0d", unknown_beats, unknown_expected));
    end
    if (st_error !== 1'b1) begin
      fail("st_error fell before reset");
    end
    unopened_cases++;
  endtask

  task automatic send_closed_product(int count);
    stim.send_mode(7);
    stim.send_product(count, PROFILE_NARROW, 0);
  endtask

  task automatic report_unopened(string name);
    $display("%s: %0d cases, %0d beats taken with no product open, %0d drain beats of unknown data", name,
             unopened_cases, unopened_taken, unknown_beats);
    unopened_cases = 0;
    unopened_taken = 0;
    unknown_beats = 0;
  endtask

  // after reset, then a product whose rounding follows the generators that those beats stepped
  task automatic test_unopened_after_reset();
    int selection;
    int unknown;
    for (int round = 0; round < 16; round++) begin
      start_unopened_case();
      unknown = unknown_beats;
      if (round < 4) begin
        offer_after_ready = 1'b1;
      end else begin
        while (op_ready !== 1'b1) begin
          cycle();
        end
        run_cycles(round - 4);
      end
      selection = 1;
      case (round % 4)
        0: take_unopened(3'b000);
        1: take_unopened(3'b010);
        2: begin
          take_unopened(3'b000);
          stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
          stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
        end
        default: begin
          selection = stim.rand_range(0, 7);
          stim.send_mode(selection);
          take_unopened(3'b010);
        end
      endcase
      offer_after_ready = 1'b0;
      if (round % 4 != 0) begin
        unknown += selected_beats(selection);
      end
      send_closed_product(stim.rand_range(1, 6));
      end_unopened_case(unknown);
    end
    report_unopened("unopened after reset");
  endtask

  // at the edge after the closed product's last operand
  task automatic test_unopened_after_last();
    int unknown;
    for (int round = 0; round < 14; round++) begin
      start_unopened_case();
      unknown = unknown_beats;
      send_closed_product(round / 2 + 1);
      take_unopened((round % 2 == 0) ? 3'b000 : 3'b010);
      if (unopened_after_last != 1) begin
        fail($sformatf("the beat was taken %0d edges after the last operand", unopened_after_last));
      end
      if (round % 2 == 0) begin
        stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
      end
      end_unopened_case(unknown);
    end
    report_unopened("unopened after a last operand");
  endtask

  // from the second edge after the last operand to past the merge, before the drain
  task automatic test_unopened_while_merging();
    int unknown;
    int closed;
    int after_leave;
    int merging;
    merging = 0;
    for (int offset = 2; offset <= 18; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        start_unopened_case();
        unknown = unknown_beats;
        send_closed_product(stim.rand_range(1, 6));
        wait_sent();
        closed = product_count - 1;
        run_cycles(offset - 1);
        take_unopened((kind == 0) ? 3'b000 : 3'b010);
        if (unopened_after_last != offset || !leave_edge.exists(closed)) begin
          fail($sformatf("the beat was taken %0d edges after the last operand, expected %0d", unopened_after_last,
                         offset));
        end

        // tile column 0 starts its merge at X + 8 and tile column 3 ends it at X + 16
        after_leave = unopened_edge - leave_edge[closed];
        if (after_leave >= 8 && after_leave <= 16) begin
          merging++;
        end
        if (kind == 0) begin
          stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
        end
        end_unopened_case(unknown);
      end
    end
    if (merging < 18) begin
      fail($sformatf("%0d beats were taken while the closed product merged, expected 18", merging));
    end
    report_unopened("unopened while merging");
  endtask

  // while a drain beat of the closed product is held, from the first beat to the column sum
  task automatic test_unopened_while_held();
    int unknown;
    int taken;
    for (int round = 0; round < 20; round++) begin
      start_unopened_case();
      unknown = unknown_beats;
      send_closed_product(stim.rand_range(1, 6));
      wait_sent();
      taken = beats_checked;
      while (beats_checked < taken + round / 2) begin
        cycle();
      end
      ready_low_percent = 100;
      ready_hold = 0;
      cycle();
      while (dr_valid !== 1'b1) begin
        cycle();
      end
      run_cycles(stim.rand_range(1, 6));
      take_unopened((round % 2 == 0) ? 3'b000 : 3'b010);
      if (!unopened_at_held_drain) begin
        fail("the beat met no drain beat held by dr_ready low");
      end
      run_cycles(stim.rand_range(0, 8));
      ready_low_percent = 0;
      ready_hold = 0;
      if (round % 2 == 0) begin
        stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
      end
      end_unopened_case(unknown);
    end
    report_unopened("unopened while a drain is held");
  endtask

  // from the edge after the closed product's final drain beat, some after a seed packet
  task automatic test_unopened_after_drain();
    int unknown;
    for (int round = 0; round < 16; round++) begin
      start_unopened_case();
      unknown = unknown_beats;
      send_closed_product(stim.rand_range(1, 6));
      wait_sent();
      while (expected.size() != 0) begin
        cycle();
      end
      run_cycles(round / 2);
      if (round % 4 == 3) begin
        stim.send(OP_SEED, stim.random_seed());
      end
      take_unopened((round % 2 == 0) ? 3'b000 : 3'b010);
      if (round % 2 == 0) begin
        stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
      end
      end_unopened_case(unknown);
    end
    report_unopened("unopened after a drain");
  endtask

  // a last operand with no product open drains the banks as they stand
  task automatic test_last_unopened();
    int unknown;
    int selection;
    for (int round = 0; round < 14; round++) begin
      start_unopened_case();
      unknown = unknown_beats;
      if (round >= 12) begin
        // after reset the banks and the record of their use are unknown
        selection = (round == 12) ? 1 : 6;
        if (round == 13) begin
          stim.send_mode(selection);
        end
        take_unopened(3'b010);
        unknown += selected_beats(selection);
      end else begin
        send_closed_product((round < 7) ? round + 1 : round - 6);
        wait_idle();
        case (round)
          7, 8, 9: begin
            // no drain is selected, and the banks still take the operand
            stim.send_mode(0);
            take_unopened(3'b010);
            stim.send_mode(7);
            stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
          end
          10: begin
            stim.send_mode(6);
            take_unopened(3'b010);
          end
          11: begin
            take_unopened(3'b010);
            stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
            stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
          end
          default: take_unopened(3'b010);
        endcase
      end

      // a first operand starts the banks again
      send_closed_product(stim.rand_range(1, 6));
      end_unopened_case(unknown);
    end
    report_unopened("last operand with no product open");
  endtask

  task automatic test_error_causes();
    test_first_while_open();
    test_unopened_after_reset();
    test_unopened_after_last();
    test_unopened_while_merging();
    test_unopened_while_held();
    test_unopened_after_drain();
    test_last_unopened();
  endtask

  initial begin
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stim = new(seed);

    model = new();
    edge_now = 0;
    product_count = 0;
    latency_max = -1;
    latency_count = 0;
    first_operand_edge = -1;
    last_drain_edge = 0;
    last_progress_edge = 0;
    last_ready_low_edge = -1;
    beats_checked = 0;
    products_checked = 0;
    restarts = 0;
    firsts_after_last = 0;
    firsts_at_held_drain = 0;
    last_operand_edge = -1;
    unopened_taken = 0;
    unopened_edge = -1;
    unopened_after_last = -1;
    unopened_at_held_drain = 1'b0;
    unopened_cases = 0;
    unknown_beats = 0;
    gap_percent = 0;
    ready_low_percent = 0;
    ready_hold = 0;
    reset_valid_percent = 50;
    offer_after_ready = 1'b0;
    max_edges = 60000;
    reset_low_count = 0;

    scan_en = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_type = 3'b000;
    op_data = '0;
    dr_ready = 1'b0;
    mx_rst_n = 1'b0;
    rst_next = 1'b1;
    started = 1'b1;

    apply_reset(RESET_LENGTH);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "short": test_short();
      "reset": test_reset(seed);
      "special": test_special();
      "packets": test_packets();
      "first_while_open": test_first_while_open();
      "unopened_after_reset": test_unopened_after_reset();
      "unopened_after_last": test_unopened_after_last();
      "unopened_while_merging": test_unopened_while_merging();
      "unopened_while_held": test_unopened_while_held();
      "unopened_after_drain": test_unopened_after_drain();
      "last_unopened": test_last_unopened();
      "error_causes": test_error_causes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (latency_count == 0) begin
      fail("no column latency was measured");
    end
    $display("%0d products and %0d drain beats checked in %0d edges, %0d column latencies measured",
             products_checked, beats_checked, edge_now, latency_count);
    $display("FIGURE column_latency_cycles %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
